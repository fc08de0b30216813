// Check bits of a slot word
module emt_secded_enc
  import emt_pkg::*;
(
  input  logic [119:0] data,
  output logic [7:0]   check
);

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      check[bit_index] = ^(data & CHECK_MASKS[bit_index]);
    end
  end

  assign check[7] = ^{data, check[6:0]};

endmodule
