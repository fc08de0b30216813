// Return crossbar of one table, from the captured words to the compare inputs
//
// Every group passes its words ANDed with their select flags, so that a group that was not read
// adds nothing to the OR. For a way, each half ORs its own groups first (one edge after capture)
// and the two halves meet at the centre one edge later. The overflow groups sit at the centre
// and are ORed straight into the compare inputs.
module emt_return
  import emt_pkg::*;
#(
  parameter int GROUPS = WAY_GROUPS,
  parameter bit HALVES = 1'b1
) (
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   scan_en,
  input  logic [GROUPS-1:0][SLOTS-1:0][127:0]    read_data,
  input  logic [GROUPS-1:0][SLOTS-1:0]           select,
  input  logic                                   load,
  output logic [SLOTS-1:0][127:0]                compare_word
);

  logic [SLOTS-1:0][127:0] merged;
  logic                    compare_clk;

  if (HALVES) begin : halves
    localparam int HALF = GROUPS / 2;

    logic [1:0][SLOTS-1:0][127:0] half_next;
    logic [1:0][SLOTS-1:0]        half_select_next;
    logic [1:0][SLOTS-1:0][127:0] half_data;
    logic [1:0][SLOTS-1:0]        half_select;

    // first stage, each half
    always_comb begin
      half_next = '0;
      half_select_next = '0;
      for (int half = 0; half < 2; half++) begin
        for (int group = half * HALF; group < (half + 1) * HALF; group++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            half_next[half][slot] = half_next[half][slot] | (read_data[group][slot] & {128{select[group][slot]}});
            half_select_next[half][slot] = half_select_next[half][slot] | select[group][slot];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        half_select <= '0;
      end
      else begin
        half_select <= half_select_next;
      end
    end

    for (genvar half = 0; half < 2; half++) begin : half_stage
      logic half_clk;

      emt_clock_gate u_gate (
        .clk      (clk),
        .enable   (|half_select_next[half]),
        .scan_en  (scan_en),
        .reset_n  (reset_n),
        .gated_clk(half_clk)
      );

      logic [SLOTS-1:0][127:0] data_q;

      always_ff @(posedge half_clk) begin
        data_q <= half_next[half];
      end

      assign half_data[half] = data_q;
    end

    // centre merge
    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        merged[slot] = (half_data[0][slot] & {128{half_select[0][slot]}})
                     | (half_data[1][slot] & {128{half_select[1][slot]}});
      end
    end
  end
  else begin : direct
    always_comb begin
      merged = '0;
      for (int group = 0; group < GROUPS; group++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          merged[slot] = merged[slot] | (read_data[group][slot] & {128{select[group][slot]}});
        end
      end
    end
  end

  // compare inputs
  emt_clock_gate u_compare_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_word <= merged;
  end

endmodule
