// Reorder buffer and transport to the east edge
//
// The buffer has one entry for each of the eight capture tags. A request writes its first-pass
// result into its entry at edge 11, and the entry is read back by the same tag when the request
// leaves the overflow pass, where a reissued lookup or an overflow READ merges its own outcome.
// Transport registers then carry the result towards the result registers.
module emt_reorder (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               first_valid,
  input  logic [2:0]         first_tag,
  input  logic [127:0]       first_beat,
  input  logic               second_valid,
  input  logic [2:0]         second_tag,
  input  logic               second_merge,
  input  logic [1:0]         second_status,
  input  logic [119:0]       second_payload,
  output logic               result_valid,
  output logic [127:0]       result_beat
);

  localparam int TRANSPORT = 9;

  // buffer entries
  logic [7:0][127:0] entry;

  for (genvar tag = 0; tag < 8; tag++) begin : buffer
    logic entry_clk;

    emt_clock_gate u_gate (
      .clk      (clk),
      .enable   (first_valid & (first_tag == 3'(tag))),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .gated_clk(entry_clk)
    );

    logic [127:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= first_beat;
    end

    assign entry[tag] = entry_q;
  end

  // merge by tag
  logic [127:0] stored;
  logic [127:0] merged;

  assign stored = entry[second_tag];

  always_comb begin
    merged = stored;
    if (second_merge) begin
      merged[121:120] = stored[121:120] | second_status;
      merged[119:0] = second_payload;
    end
  end

  // transport, edges 19 to 27
  logic [TRANSPORT-1:0]        valid;
  logic [TRANSPORT-1:0][127:0] beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[TRANSPORT-2:0], second_valid};
    end
  end

  for (genvar stage = 0; stage < TRANSPORT; stage++) begin : transport
    logic stage_clk;
    logic load;

    if (stage == 0) begin : head
      assign load = second_valid;
    end
    else begin : follow
      assign load = valid[stage - 1];
    end

    emt_clock_gate u_gate (
      .clk      (clk),
      .enable   (load),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .gated_clk(stage_clk)
    );

    logic [127:0] beat_in;
    logic [127:0] beat_q;

    if (stage == 0) begin : first
      assign beat_in = merged;
    end
    else begin : next
      assign beat_in = beat[stage - 1];
    end

    always_ff @(posedge stage_clk) begin
      beat_q <= beat_in;
    end

    assign beat[stage] = beat_q;
  end

  assign result_valid = valid[TRANSPORT-1];
  assign result_beat = beat[TRANSPORT-1];

endmodule
