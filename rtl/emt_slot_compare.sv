// Key compare of one corrected slot
module emt_slot_compare (
  input  logic         valid,
  input  logic         hint,
  input  logic [103:0] stored_key,
  input  logic         uncorrectable,
  input  logic [103:0] key,
  output logic         match,
  output logic         hinted
);

  // A word with an uncorrectable error never matches, and its hint bit can't be trusted, so it
  // counts as hinted.
  assign match = valid & ~uncorrectable & (stored_key == key);
  assign hinted = hint | uncorrectable;

endmodule
