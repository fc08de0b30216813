// Address, control and write-data distribution to the way pairs
//
// The issue registers of edge 2 are decoded into one enable per macro, and two copies of stage A
// (edge 3) on the spine carry them with the rows and the write word, one copy for the four
// pairs of each half. Stage B, at each pair's mouth, loads from them at edge 4 and drives the
// macro pins, so that the macros sample their access at edge 5.
module emt_fanout
  import emt_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  control_t                  issue_control,
  input  request_t                  issue,
  input  logic [103:0]              issue_key,
  input  logic [23:0]               issue_upper,
  input  logic [WAY_INDEX_BITS-1:0] bucket0,
  input  logic [WAY_INDEX_BITS-1:0] bucket1,
  output logic [1:0][7:0][7:0]      pair_row,
  output logic [1:0][7:0][1:0]      pair_enable,
  output logic [1:0][7:0]           pair_write,
  output logic [1:0][7:0][127:0]    pair_word
);

  // Outputs are indexed by the pair's place among the eight way pairs of its row, which skips
  // pair 4.

  // access of each way
  logic [1:0]                          way_access;
  logic [1:0][7:0]                     way_row;
  logic [1:0][WAY_GROUP_BITS-1:0]      way_group;
  logic                                single;
  logic                                all_slots;
  logic                                write;

  assign single = issue_control.read | issue_control.write;
  assign all_slots = issue_control.lookup | issue_control.sweep;
  assign write = issue_control.write | issue_control.sweep;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_access[way] = issue_control.sweep | issue_control.lookup | (single & (issue.table_code == 2'(way)));
      way_row[way] = issue.bucket[7:0];
      way_group[way] = issue.bucket[8 +: WAY_GROUP_BITS];
    end
    if (issue_control.lookup) begin
      way_row[0] = bucket0[7:0];
      way_row[1] = bucket1[7:0];
      way_group[0] = bucket0[8 +: WAY_GROUP_BITS];
      way_group[1] = bucket1[8 +: WAY_GROUP_BITS];
    end
  end

  // macro enables
  logic [1:0][8:0][1:0] enable_next;

  always_comb begin
    enable_next = '0;
    for (int way = 0; way < 2; way++) begin
      for (int pair = 0; pair < 9; pair++) begin
        for (int side = 0; side < 2; side++) begin
          if (pair != 4) begin
            enable_next[way][pair][side] = way_access[way]
                & (issue_control.sweep | (way_group[way] == WAY_GROUP_BITS'(way_pair_group(pair))))
                & (all_slots | (issue.slot == 2'(way_pair_slot(pair, side))));
          end
        end
      end
    end
  end

  // stage A, one copy for each half
  for (genvar half = 0; half < 2; half++) begin : stage_a
    localparam int FIRST = (half == 0) ? 0 : 5;
    localparam int PLACE = (half == 0) ? 0 : 4;

    logic [1:0][3:0][1:0] enable;
    logic [1:0][3:0][1:0] enable_in;
    logic [1:0][7:0]      row;
    logic                 row_write;
    logic [127:0]         word;
    logic                 control_clk;
    logic                 word_clk;

    always_comb begin
      for (int way = 0; way < 2; way++) begin
        for (int pair = 0; pair < 4; pair++) begin
          enable_in[way][pair] = enable_next[way][FIRST + pair];
        end
      end
    end

    always_ff @(posedge clk) begin
      enable <= enable_in;
    end

    emt_clock_gate u_control_gate (
      .clk      (clk),
      .enable   (|enable_in),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk) begin
      row <= way_row;
      row_write <= write;
    end

    emt_clock_gate u_word_gate (
      .clk      (clk),
      .enable   (write & (|enable_in)),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {issue_upper, issue_key};
    end

    for (genvar way = 0; way < 2; way++) begin : way_out
      for (genvar pair = 0; pair < 4; pair++) begin : pair_out
        assign pair_row[way][PLACE + pair] = row[way];
        assign pair_enable[way][PLACE + pair] = enable[way][pair];
        assign pair_write[way][PLACE + pair] = row_write;
        assign pair_word[way][PLACE + pair] = word;
      end
    end
  end

endmodule
