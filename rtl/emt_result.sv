// Result registers at the east edge
module emt_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         result_valid,
  input  logic [127:0] result_beat,
  output logic         res_valid,
  output logic [127:0] res_data
);

  // These registers take the reset port itself, so that no result leaves in the first cycle of a
  // reset, and res_data is all zero whenever res_valid is low.
  logic present;

  assign present = rst_n & result_valid;

  always_ff @(posedge clk) begin
    res_valid <= present;
    res_data <= result_beat & {128{present}};
  end

endmodule
