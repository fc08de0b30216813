// Syndrome, correction and status of one slot word
module emt_secded_dec
  import emt_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [127:0] word,
  output logic [119:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  logic [6:0]   syndrome_next;
  logic         gated_clk;
  logic [119:0] stored;
  logic [6:0]   syndrome;
  logic [1:0]   parity_halves;
  logic         parity;
  logic [119:0] flip;

  // syndrome stage
  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      syndrome_next[bit_index] = word[120 + bit_index] ^ (^(word[119:0] & CHECK_MASKS[bit_index]));
    end
  end

  emt_clock_gate u_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    stored <= word[119:0];
    syndrome <= syndrome_next;
    parity_halves <= {^word[127:64], ^word[63:0]};
  end

  // The word parity is registered in two halves and joined here, which takes one XOR level out
  // of the syndrome stage and puts it beside the syndrome decode.
  assign parity = ^parity_halves;

  // correction
  always_comb begin
    for (int index = 0; index < 120; index++) begin
      flip[index] = parity & (syndrome == DATA_POSITIONS[index]);
    end
  end

  assign data = stored ^ flip;
  assign corrected = parity;
  assign uncorrectable = ~parity & (syndrome != 7'd0);

endmodule
