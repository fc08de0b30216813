// Four-state run of Cedar-EMT from an unknown start, checking the outputs after reset
`timescale 1ns / 10fs

module xcheck_tb;

  localparam logic [3:0] LOOKUP = 4'd1;
  localparam logic [3:0] WRITE_HEAD = 4'd2;
  localparam logic [3:0] WRITE_KEY = 4'd3;
  localparam logic [3:0] READ = 4'd4;
  localparam logic [3:0] SEED = 4'd5;
  localparam int DRAIN_EDGES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [127:0] req_data = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic res_valid;
  logic [127:0] res_data;
  logic [15:0] scan_out;

  cedar_emt dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock, 740.7 ps
  // The time precision is 10 fs, so that the half period of 370.35 ps is not rounded.
  initial begin
    forever begin
      #0.37035 clk = 1'b1;
      #0.37035 clk = 1'b0;
    end
  end

  // output checks
  // Outputs change just after the rising edge, so they are sampled at the falling edge. The
  // checks start at the first edge, because res_valid takes rst_n without a stage between.
  int edges = 0;
  int failures = 0;
  int results = 0;
  int unknown_results = 0;
  int unknown_bits = 0;
  bit checking = 1'b0;
  logic [127:0] beats [$];

  // Only the first failures are printed, since a design that starts wrong fails on every edge.
  function automatic void fail(string message);
    failures++;
    if (failures <= 10) begin
      $error("xcheck: %s at edge %0d", message, edges);
    end
  endfunction

  realtime last_edge = 0.0;
  realtime period = 0.0;

  always @(posedge clk) begin
    edges++;
    checking = 1'b1;
    period = $realtime - last_edge;
    last_edge = $realtime;
  end

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(res_valid)) begin
        fail($sformatf("res_valid is %b", res_valid));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %h", scan_out));
      end
      if (res_valid === 1'b0 && res_data !== '0) begin
        fail($sformatf("res_data is %h while res_valid is low", res_data));
      end
      if (res_valid === 1'b1) begin
        results++;
        beats.push_back(res_data);
        if ($isunknown(res_data)) begin
          unknown_results++;
          unknown_bits += $countbits(res_data, 1'bx, 1'bz);
          $display("xcheck: note: result at edge %0d is %h, unknown bits %h", edges, res_data,
                   unknown_mask(res_data));
        end
      end
    end
  end

  function automatic logic [127:0] unknown_mask(logic [127:0] value);
    logic [127:0] mask;
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      mask[bit_index] = $isunknown(value[bit_index]);
    end
    return mask;
  endfunction

  // requests
  int requests = 0;
  int lost = 0;

  task automatic hold_reset(int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic send(logic [127:0] beat);
    req_valid <= 1'b1;
    req_data <= beat;
    requests++;
    @(posedge clk);
    req_valid <= 1'b0;
    req_data <= '0;
  endtask

  function automatic logic [127:0] head(logic [1:0] table_code, logic [11:0] bucket,
                                        logic [1:0] slot, logic hint, logic valid,
                                        logic [13:0] index);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = WRITE_HEAD;
    beat[123:122] = table_code;
    beat[121:110] = bucket;
    beat[109:108] = slot;
    beat[15] = hint;
    beat[14] = valid;
    beat[13:0] = index;
    return beat;
  endfunction

  function automatic logic [127:0] keyed(logic [3:0] op, logic [103:0] key);
    return {op, 20'd0, key};
  endfunction

  function automatic logic [127:0] located(logic [3:0] op, logic [1:0] table_code,
                                           logic [11:0] bucket, logic [1:0] slot);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = op;
    beat[123:122] = table_code;
    beat[121:110] = bucket;
    beat[109:108] = slot;
    return beat;
  endfunction

  // stimulus
  // +reset_cycles=N shortens the reset, to show that the check catches a bad start.
  int reset_cycles = 300;
  logic [103:0] key_a = 104'h11_2233_4455_6677_8899_aabb_ccdd;
  logic [103:0] key_b = 104'h0a_0b0c_0d0e_0f10_1112_1314_1516;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    hold_reset(reset_cycles);

    send(keyed(LOOKUP, key_a));
    send(keyed(LOOKUP, key_b));
    send(located(READ, 2'd1, 12'd9, 2'd0));
    send(head(2'd0, 12'd5, 2'd1, 1'b0, 1'b1, 14'h123));
    send(keyed(WRITE_KEY, key_a));
    send(located(READ, 2'd0, 12'd5, 2'd1));
    send(keyed(LOOKUP, key_a));
    send({SEED, 2'd1, 8'd0, 114'h2_5555_aaaa_5555_aaaa_5555_aaaa_5555});
    send(keyed(LOOKUP, key_a));
    send(head(2'd2, 12'd7, 2'd3, 1'b1, 1'b1, 14'h2bc));
    send(keyed(WRITE_KEY, key_b));
    send(located(READ, 2'd2, 12'd7, 2'd3));
    send(keyed(LOOKUP, key_b));
    repeat (DRAIN_EDGES) @(posedge clk);

    // reset in mid-traffic
    // The four beats in flight when rst_n falls give no result, and the head that the last of
    // them staged is dropped, so the WRITE_KEY after the reset gets error 2.
    send(keyed(LOOKUP, key_a));
    send(keyed(LOOKUP, key_b));
    send(keyed(SEED, 104'd0));
    send(head(2'd1, 12'd3, 2'd2, 1'b0, 1'b1, 14'h77));
    lost = 4;
    hold_reset(reset_cycles);
    send(keyed(WRITE_KEY, key_b));
    send(keyed(LOOKUP, key_b));
    repeat (DRAIN_EDGES) @(posedge clk);
    @(negedge clk);

    // summary
    $display("xcheck: SLOTS %0d, reset %0d cycles, %0d requests, %0d results, %0d edges checked",
             emt_pkg::SLOTS, reset_cycles, requests, results, edges);
    $display("xcheck: clock period %.1f ps", 1000.0 * period);
    $display("xcheck: res_data unknown in %0d of %0d results (%0d bits), reported only",
             unknown_results, results, unknown_bits);
    if (results != requests - lost) begin
      fail($sformatf("%0d results for %0d requests, %0d of them lost in reset", results,
                     requests, lost));
    end
    else if (beats[results - 2][127:123] !== {WRITE_KEY, 1'b1}
             || beats[results - 2][3:0] !== 4'd2) begin
      fail($sformatf("WRITE_KEY after reset gave %h", beats[results - 2]));
    end
    if (failures == 0) begin
      $display("xcheck: PASS, res_valid and scan_out known and res_data zero while idle");
    end
    else begin
      $display("xcheck: FAIL, %0d failures", failures);
    end
    $finish;
  end

endmodule
