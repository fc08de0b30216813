// Scan shift through every chain of the stitched netlist at 100 MHz
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAXIMUM_LENGTH = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic req_valid = 1'b0;
  logic [127:0] req_data = '0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic res_valid;
  logic [127:0] res_data;
  logic [CHAINS-1:0] scan_out;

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

  // clock, 10 ns
  initial begin
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
  end

  // chain table
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  task automatic read_table();
    string path;
    string line;
    int handle;
    int chain;
    int chain_length;
    int inversion;
    int rows;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift: cannot open %s", path);
    end
    rows = 0;
    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "/" || line[0] == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", chain, chain_length, inversion) != 3 || chain != rows
          || chain_length < 1 || chain_length > MAXIMUM_LENGTH) begin
        $fatal(1, "scan_shift: bad table line %0d: %s", rows, line);
      end
      length[chain] = chain_length;
      inverted[chain] = inversion != 0;
      if (chain_length > longest) begin
        longest = chain_length;
      end
      rows++;
    end
    $fclose(handle);
    if (rows != CHAINS) begin
      $fatal(1, "scan_shift: %0d chains in %s", rows, path);
    end
  endtask

  // patterns
  // Each chain gets its own pseudo-random stream, so that a chain that ends on another one's
  // scan_out, or a bit that is lost or doubled, shows as a mismatch.
  logic [31:0] state [CHAINS];
  logic shifted [CHAINS][$];

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // checks
  // After edge n, scan_out[k] shows the bit that entered at edge n - length[k] + 1, or X while
  // the chain still holds its power-up state. A known value earlier than that means a short
  // chain.
  int failures [CHAINS];
  int first_known [CHAINS];
  int total_failures = 0;

  function automatic void fail(int chain, int cycle, string message);
    failures[chain]++;
    total_failures++;
    if (failures[chain] <= 3) begin
      $error("scan_shift: chain %0d, edge %0d: %s", chain, cycle, message);
    end
  endfunction

  initial begin
    int cycles;
    logic expected;
    read_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b) ^ 32'h1;
      first_known[chain] = -1;
    end

    cycles = 2 * longest + 16;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      if (cycle > 1) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_in;
        bit_in = next_bit(chain);
        scan_in[chain] = bit_in;
        shifted[chain].push_back(bit_in);
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            fail(chain, cycle, $sformatf("known (%b) before %0d edges", scan_out[chain],
                                         length[chain]));
          end
        end
        else begin
          expected = shifted[chain][cycle - length[chain]] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            fail(chain, cycle, $sformatf("scan_out %b, expected %b", scan_out[chain], expected));
          end
        end
      end
    end

    // summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d inverted %0d, first known at edge %0d, %0d bits, %s",
               chain, length[chain], inverted[chain], first_known[chain],
               cycles - length[chain] + 1, failures[chain] == 0 ? "ok" : "FAIL");
    end
    if (total_failures == 0) begin
      $display("scan_shift: PASS, %0d chains over %0d edges", CHAINS, cycles);
    end
    else begin
      $display("scan_shift: FAIL, %0d mismatches", total_failures);
    end
    $finish;
  end

endmodule
