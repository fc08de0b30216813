// Behavioural model of the kit's fakeram_256x128 for every simulation, RTL and netlist
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // power-up contents
  // +sram_random fills every row with random words, as a stand-in for an unknown start state.
  initial begin
    if ($test$plusargs("sram_random")) begin
      for (int row = 0; row < 256; row++) begin
        mem[row] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // A write replaces the whole word, where the kit's model ORs it into the old one. Reads return
  // the old word on a write, and the output holds while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        if (emt_sram_fault::armed && wd_in[103:0] == emt_sram_fault::key) begin
          mem[addr_in] <= wd_in ^ emt_sram_fault::mask;
        end
        else begin
          mem[addr_in] <= wd_in;
        end
      end
    end
  end

  // access counts
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      emt_sram_fault::writes++;
    end
    else if (ce_in === 1'b1 && we_in === 1'b0) begin
      emt_sram_fault::reads++;
    end
    else if (ce_in !== 1'b0) begin
      emt_sram_fault::unknown++;
    end
  end

endmodule
