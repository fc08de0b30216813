// Fault injection and access counts of the fakeram_256x128 model, shared with testbenches
package emt_sram_fault;

  // A write whose key field equals key while armed stores its word XOR mask, so that a test can
  // plant single and double errors in chosen fields without reaching into the design.
  logic         armed = 1'b0;
  logic [103:0] key = '0;
  logic [127:0] mask = '0;

  // Every macro adds its access at a rising edge, and the testbench reads and clears the counts
  // between edges. An access with an unknown enable counts as unknown.
  int reads = 0;
  int writes = 0;
  int unknown = 0;

endpackage
