// Check bits of a slot word
module emt_secded_enc
  import emt_pkg::*;
(
  input  logic [119:0] data,
  output logic [7:0]   check
);

  logic [6:0] hamming;

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      hamming[bit_index] = ^(data & CHECK_MASKS[bit_index]);
    end
  end

  assign check = {^{data, hamming}, hamming};

endmodule
