// Clock gates open in reset, checked at every gate cell
`timescale 1ns / 1ps

package emt_gate_check;

  logic rst_n = 1'b1;

endpackage

// reset at the design's port
module emt_reset_tap (
  input logic rst_n
);

  // The copy waits on rst_n itself, because Verilator did not rerun an always_comb that wrote
  // the package.
  always @(rst_n) begin
    emt_gate_check::rst_n = rst_n;
  end

endmodule

module emt_clock_gate_check (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  // The gates take the registered reset, one edge behind rst_n. We therefore judge an edge when
  // rst_n was low at the edge before, which includes the first edge after rst_n rises.
  logic held = 1'b0;

  always @(posedge clk) begin
    if (held && enable !== 1'b1 && scan_en !== 1'b1) begin
      $display("BENCH FAIL: clock gate %m shut at an edge with reset held");
      $error("clock gate shut in reset");
      $finish;
    end
    held <= !emt_gate_check::rst_n;
  end

endmodule

// bindings
bind cedar_emt emt_reset_tap reset_tap (.rst_n(rst_n));

// The check is bound to the cell and not to emt_clock_gate, because the mutant builds and the
// netlists are flat and keep only the cells. Where the netlist runs flatten the cells as well,
// the check has no instance and those runs are unchanged.
bind ICGx1_ASAP7_75t_L emt_clock_gate_check reset_check (
  .clk    (CLK),
  .enable (ENA),
  .scan_en(SE)
);
