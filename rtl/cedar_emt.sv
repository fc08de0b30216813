// Cedar-EMT exact-match lookup engine
module cedar_emt
  import emt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [127:0] req_data,
  output logic         res_valid,
  output logic [127:0] res_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The chains are stitched in the netlist.
  assign scan_out = 16'd0;

  // Reset is registered once before it fans out. Only the input valid and the result registers
  // take the port itself.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // request, edges 0 to 2
  logic                          capture_lookup;
  logic [103:0]                  capture_key;
  logic [WAY_SEED_BITS-1:0]      seed0;
  logic [WAY_SEED_BITS-1:0]      seed1;
  logic [OVERFLOW_SEED_BITS-1:0] seed2;
  logic                          decode_lookup;
  control_t                      issue_control;
  request_t                      issue;
  logic [103:0]                  issue_key;
  logic [23:0]                   issue_upper;

  emt_request u_request (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .capture_key   (capture_key),
    .seed0         (seed0),
    .seed1         (seed1),
    .seed2         (seed2),
    .capture_lookup(capture_lookup),
    .decode_lookup (decode_lookup),
    .issue_control (issue_control),
    .issue         (issue),
    .issue_key     (issue_key),
    .issue_upper   (issue_upper)
  );

  logic [WAY_INDEX_BITS-1:0]      bucket0;
  logic [WAY_INDEX_BITS-1:0]      bucket1;
  logic [OVERFLOW_INDEX_BITS-1:0] bucket2;

  emt_hash u_hash (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .capture_lookup(capture_lookup),
    .decode_lookup (decode_lookup),
    .key           (capture_key),
    .seed0         (seed0),
    .seed1         (seed1),
    .seed2         (seed2),
    .bucket0       (bucket0),
    .bucket1       (bucket1),
    .bucket2       (bucket2)
  );

  // fan-out, edge 3
  logic [1:0][7:0][7:0]   fanout_row;
  logic [1:0][7:0][1:0]   fanout_enable;
  logic [1:0][7:0]        fanout_write;
  logic [1:0][7:0][127:0] fanout_word;

  emt_fanout u_fanout (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .issue_control(issue_control),
    .issue        (issue),
    .issue_key    (issue_key),
    .issue_upper  (issue_upper),
    .bucket0      (bucket0),
    .bucket1      (bucket1),
    .pair_row     (fanout_row),
    .pair_enable  (fanout_enable),
    .pair_write   (fanout_write),
    .pair_word    (fanout_word)
  );

  // overflow issue, edge 11
  logic [1:0][7:0]  overflow_row;
  logic [1:0][1:0]  overflow_enable;
  logic             overflow_write;
  logic [127:0]     overflow_word;

  // pair inputs, by row and pair
  logic [1:0][8:0][7:0]         pair_row;
  logic [1:0][8:0][1:0]         pair_enable;
  logic [1:0][8:0]              pair_write;
  logic [1:0][8:0][127:0]       pair_word;
  logic [1:0][8:0][1:0][127:0]  pair_data;
  logic [1:0][8:0][1:0]         pair_select;

  for (genvar row = 0; row < 2; row++) begin : feed
    for (genvar pair = 0; pair < 9; pair++) begin : column
      if (pair == 4) begin : overflow
        assign pair_row[row][pair] = overflow_row[row];
        assign pair_enable[row][pair] = overflow_enable[row];
        assign pair_write[row][pair] = overflow_write;
        assign pair_word[row][pair] = overflow_word;
      end
      else begin : way
        localparam int PLACE = (pair < 4) ? pair : pair - 1;

        assign pair_row[row][pair] = fanout_row[row][PLACE];
        assign pair_enable[row][pair] = fanout_enable[row][PLACE];
        assign pair_write[row][pair] = fanout_write[row][PLACE];
        assign pair_word[row][pair] = fanout_word[row][PLACE];
      end
    end
  end

  // macro rows, way 0 north and way 1 south
  for (genvar pair = 0; pair < 9; pair++) begin : north
    emt_bank_pair u_pair (
      .clk      (clk),
      .reset_n  (reset_n),
      .scan_en  (scan_en),
      .row      (pair_row[0][pair]),
      .enable   (pair_enable[0][pair]),
      .write    (pair_write[0][pair]),
      .word     (pair_word[0][pair]),
      .read_data(pair_data[0][pair]),
      .select   (pair_select[0][pair])
    );
  end

  for (genvar pair = 0; pair < 9; pair++) begin : south
    emt_bank_pair u_pair (
      .clk      (clk),
      .reset_n  (reset_n),
      .scan_en  (scan_en),
      .row      (pair_row[1][pair]),
      .enable   (pair_enable[1][pair]),
      .write    (pair_write[1][pair]),
      .word     (pair_word[1][pair]),
      .read_data(pair_data[1][pair]),
      .select   (pair_select[1][pair])
    );
  end

  // captured words, by group and slot
  logic [1:0][WAY_GROUPS-1:0][SLOTS-1:0][127:0]   way_data;
  logic [1:0][WAY_GROUPS-1:0][SLOTS-1:0]          way_select;
  logic [OVERFLOW_GROUPS-1:0][SLOTS-1:0][127:0]   overflow_data;
  logic [OVERFLOW_GROUPS-1:0][SLOTS-1:0]          overflow_select;

  for (genvar row = 0; row < 2; row++) begin : gather
    for (genvar pair = 0; pair < 9; pair++) begin : column
      for (genvar side = 0; side < 2; side++) begin : macro
        if (pair == 4) begin : overflow
          localparam int GROUP = overflow_pair_group(row);
          localparam int SLOT = overflow_pair_slot(row, side);

          assign overflow_data[GROUP][SLOT] = pair_data[row][pair][side];
          assign overflow_select[GROUP][SLOT] = pair_select[row][pair][side];
        end
        else begin : way
          localparam int GROUP = way_pair_group(pair);
          localparam int SLOT = way_pair_slot(pair, side);

          assign way_data[row][GROUP][SLOT] = pair_data[row][pair][side];
          assign way_select[row][GROUP][SLOT] = pair_select[row][pair][side];
        end
      end
    end
  end

  // return crossbar, edges 7 and 8 for the ways and 15 for the overflow table
  logic                              way_load;
  logic [1:0][SLOTS-1:0][127:0]      way_word;
  logic                              overflow_load;
  logic [SLOTS-1:0][127:0]           overflow_compare_word;

  for (genvar way = 0; way < 2; way++) begin : way_return
    emt_return #(
      .GROUPS(WAY_GROUPS),
      .HALVES(1'b1)
    ) u_return (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .read_data   (way_data[way]),
      .select      (way_select[way]),
      .load        (way_load),
      .compare_word(way_word[way])
    );
  end

  emt_return #(
    .GROUPS(OVERFLOW_GROUPS),
    .HALVES(1'b0)
  ) u_overflow_return (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .read_data   (overflow_data),
    .select      (overflow_select),
    .load        (overflow_load),
    .compare_word(overflow_compare_word)
  );

  // probe, edges 3 to 18
  logic         first_valid;
  logic [2:0]   first_tag;
  logic [127:0] first_beat;
  logic         second_valid;
  logic [2:0]   second_tag;
  logic         second_merge;
  logic [1:0]   second_status;
  logic [119:0] second_payload;

  emt_probe u_probe (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .issue_control        (issue_control),
    .issue                (issue),
    .issue_key            (issue_key),
    .issue_upper          (issue_upper),
    .bucket0              (bucket0),
    .bucket1              (bucket1),
    .bucket2              (bucket2),
    .way_load             (way_load),
    .way_word             (way_word),
    .overflow_row         (overflow_row),
    .overflow_enable      (overflow_enable),
    .overflow_write       (overflow_write),
    .overflow_word        (overflow_word),
    .overflow_load        (overflow_load),
    .overflow_compare_word(overflow_compare_word),
    .first_valid          (first_valid),
    .first_tag            (first_tag),
    .first_beat           (first_beat),
    .second_valid         (second_valid),
    .second_tag           (second_tag),
    .second_merge         (second_merge),
    .second_status        (second_status),
    .second_payload       (second_payload)
  );

  // reorder buffer and transport, edges 11 to 27
  logic         result_valid;
  logic [127:0] result_beat;

  emt_reorder u_reorder (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .first_valid   (first_valid),
    .first_tag     (first_tag),
    .first_beat    (first_beat),
    .second_valid  (second_valid),
    .second_tag    (second_tag),
    .second_merge  (second_merge),
    .second_status (second_status),
    .second_payload(second_payload),
    .result_valid  (result_valid),
    .result_beat   (result_beat)
  );

  // result registers, edge 28
  emt_result u_result (
    .clk         (clk),
    .rst_n       (rst_n),
    .result_valid(result_valid),
    .result_beat (result_beat),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

endmodule
