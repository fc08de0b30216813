// emt_status as it is spliced into the routed 1.0 block, on the inverted nets that it meets there
//
// In the 1.0 block each result register's D input is a NOR2 of a last transport stage QN (the
// beat inverted) and the inverted present signal. The splice takes the QN nets of the transport
// stage, beat and valid alike, and gives the NOR2 inputs the inverted override, so no inverter is
// added on either side. Only the bits that emt_status reads or replaces are ports.
module emt_status_splice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_n,
  input  logic [3:0]  op_n,
  input  logic        error_n,
  input  logic [1:0]  flags_n,
  input  logic [31:0] payload_n,
  output logic        status_error_n,
  output logic [31:0] status_payload_n
);

  logic [127:0] beat;
  logic [127:0] status_beat;

  always_comb begin
    beat = '0;
    beat[127:124] = ~op_n;
    beat[123] = ~error_n;
    beat[121:120] = ~flags_n;
    beat[31:0] = ~payload_n;
  end

  emt_status u_status (
    .clk         (clk),
    .rst_n       (rst_n),
    .result_valid(~valid_n),
    .result_beat (beat),
    .status_beat (status_beat)
  );

  assign status_error_n = ~status_beat[123];
  assign status_payload_n = ~status_beat[31:0];

endmodule
