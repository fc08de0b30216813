// Toeplitz hashes of the request key
//
// Output bit j of a hash is the XOR over the 104 key bits i of key[i] AND seed[i + j]. We AND
// and XOR each quarter of the key at edge 1 and join the four quarters at edge 2, which gives
// the two way buckets and the overflow bucket.
module emt_hash
  import emt_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic                           capture_lookup,
  input  logic                           decode_lookup,
  input  logic [103:0]                   key,
  input  logic [WAY_SEED_BITS-1:0]       seed0,
  input  logic [WAY_SEED_BITS-1:0]       seed1,
  input  logic [OVERFLOW_SEED_BITS-1:0]  seed2,
  output logic [WAY_INDEX_BITS-1:0]      bucket0,
  output logic [WAY_INDEX_BITS-1:0]      bucket1,
  output logic [OVERFLOW_INDEX_BITS-1:0] bucket2
);

  localparam int QUARTER = 26;

  // edge 1, quarter sums
  logic [3:0][WAY_INDEX_BITS-1:0]      quarter0;
  logic [3:0][WAY_INDEX_BITS-1:0]      quarter1;
  logic [3:0][OVERFLOW_INDEX_BITS-1:0] quarter2;
  logic [3:0][WAY_INDEX_BITS-1:0]      quarter0_next;
  logic [3:0][WAY_INDEX_BITS-1:0]      quarter1_next;
  logic [3:0][OVERFLOW_INDEX_BITS-1:0] quarter2_next;
  logic                                quarter_clk;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      for (int j = 0; j < WAY_INDEX_BITS; j++) begin
        quarter0_next[part][j] = ^(key[part*QUARTER +: QUARTER] & seed0[part*QUARTER + j +: QUARTER]);
        quarter1_next[part][j] = ^(key[part*QUARTER +: QUARTER] & seed1[part*QUARTER + j +: QUARTER]);
      end
      for (int j = 0; j < OVERFLOW_INDEX_BITS; j++) begin
        quarter2_next[part][j] = ^(key[part*QUARTER +: QUARTER] & seed2[part*QUARTER + j +: QUARTER]);
      end
    end
  end

  emt_clock_gate u_quarter_gate (
    .clk      (clk),
    .enable   (capture_lookup),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    quarter0 <= quarter0_next;
    quarter1 <= quarter1_next;
    quarter2 <= quarter2_next;
  end

  // edge 2, buckets
  logic bucket_clk;

  emt_clock_gate u_bucket_gate (
    .clk      (clk),
    .enable   (decode_lookup),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    bucket0 <= quarter0[0] ^ quarter0[1] ^ quarter0[2] ^ quarter0[3];
    bucket1 <= quarter1[0] ^ quarter1[1] ^ quarter1[2] ^ quarter1[3];
    bucket2 <= quarter2[0] ^ quarter2[1] ^ quarter2[2] ^ quarter2[3];
  end

endmodule
