// Clock gate of one register group, open in reset and in scan shift
module emt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic reset_n,
  output logic gated_clk
);

  // The gate opens while reset is held, so that a synchronous reset reaches every register
  // behind it.
  ICGx1_ASAP7_75t_L u_cell (
    .CLK (clk),
    .ENA (enable | ~reset_n),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
