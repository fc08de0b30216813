// Input registers, decode, write staging, seeds and the reset sweep
//
// A beat is captured at edge 0, decoded and checked at edge 1, where the write stage and the
// seed registers also change, and leaves at edge 2 with its write word and check bits. While
// reset is held every cycle issues a clear write in place of a beat, at the row of a counter that
// runs only then, so that the sweep reaches every macro through the normal write path.
module emt_request
  import emt_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          req_valid,
  input  logic [127:0]                  req_data,
  output logic [103:0]                  capture_key,
  output logic [WAY_SEED_BITS-1:0]      seed0,
  output logic [WAY_SEED_BITS-1:0]      seed1,
  output logic [OVERFLOW_SEED_BITS-1:0] seed2,
  output logic                          capture_lookup,
  output logic                          decode_lookup,
  output control_t                      issue_control,
  output request_t                      issue,
  output logic [103:0]                  issue_key,
  output logic [23:0]                   issue_upper
);

  // edge 0, input registers
  logic         capture_valid;
  logic         input_clk;
  logic [127:0] beat;

  always_ff @(posedge clk) begin
    capture_valid <= req_valid & rst_n;
  end

  emt_clock_gate u_input_gate (
    .clk      (clk),
    .enable   (req_valid),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat <= req_data;
  end

  assign capture_key = beat[103:0];

  // beat fields
  logic [3:0]  op;
  logic [1:0]  table_code;
  logic [11:0] bucket;
  logic [1:0]  slot;

  assign op = beat[127:124];
  assign table_code = beat[123:122];
  assign bucket = beat[121:110];
  assign slot = beat[109:108];

  logic is_lookup;
  logic is_head;
  logic is_key;
  logic is_read;
  logic is_seed;

  assign is_lookup = op == OP_LOOKUP;
  assign is_head = op == OP_WRITE_HEAD;
  assign is_key = op == OP_WRITE_KEY;
  assign is_read = op == OP_READ;
  assign is_seed = op == OP_SEED;
  assign capture_lookup = capture_valid & is_lookup;

  // staged head
  logic                 staged;
  logic [1:0]           staged_table;
  logic [11:0]          staged_bucket;
  logic [1:0]           staged_slot;
  logic [15:0]          staged_fields;

  // checks, in the order of the error codes
  logic bucket_in_range;
  logic slot_in_range;
  logic addressed;
  logic [2:0] code;

  always_comb begin
    if (table_code == TABLE_OVERFLOW) begin
      bucket_in_range = (bucket >> OVERFLOW_INDEX_BITS) == 12'd0;
    end
    else begin
      bucket_in_range = (bucket >> WAY_INDEX_BITS) == 12'd0;
    end
  end

  assign slot_in_range = (slot >> SLOT_BITS) == 2'd0;
  assign addressed = is_head | is_read;

  always_comb begin
    if (!(is_lookup | is_head | is_key | is_read | is_seed)) begin
      code = ERROR_OPCODE;
    end
    else if (is_key & ~staged) begin
      code = ERROR_NOT_STAGED;
    end
    else if (addressed & (table_code == 2'd3)) begin
      code = ERROR_TABLE;
    end
    else if (addressed & ~bucket_in_range) begin
      code = ERROR_BUCKET;
    end
    else if (addressed & ~slot_in_range) begin
      code = ERROR_SLOT;
    end
    else if (is_seed & (table_code == 2'd3)) begin
      code = ERROR_SELECT;
    end
    else begin
      code = 3'd0;
    end
  end

  logic accepted;
  logic head_accepted;
  logic key_accepted;
  logic seed_accepted;

  assign accepted = capture_valid & (code == 3'd0);
  assign head_accepted = accepted & is_head;
  assign key_accepted = accepted & is_key;
  assign seed_accepted = accepted & is_seed;

  // edge 1, write stage
  // Every WRITE_HEAD drops a staged head, a malformed one included, and a WRITE_KEY that
  // writes it empties the stage.
  logic stage_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged <= 1'b0;
    end
    else if (capture_valid & is_head) begin
      staged <= code == 3'd0;
    end
    else if (key_accepted) begin
      staged <= 1'b0;
    end
  end

  emt_clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (head_accepted),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_table <= table_code;
    staged_bucket <= bucket;
    staged_slot <= slot;
    staged_fields <= beat[15:0];
  end

  // edge 1, seed registers
  logic [2:0] seed_clk;

  for (genvar select = 0; select < 3; select++) begin : seed_gate
    emt_clock_gate u_gate (
      .clk      (clk),
      .enable   (seed_accepted & (table_code == 2'(select))),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .gated_clk(seed_clk[select])
    );
  end

  always_ff @(posedge seed_clk[0]) begin
    if (!reset_n) begin
      seed0 <= SEED0_DEFAULT[WAY_SEED_BITS-1:0];
    end
    else begin
      seed0 <= beat[WAY_SEED_BITS-1:0];
    end
  end

  always_ff @(posedge seed_clk[1]) begin
    if (!reset_n) begin
      seed1 <= SEED1_DEFAULT[WAY_SEED_BITS-1:0];
    end
    else begin
      seed1 <= beat[WAY_SEED_BITS-1:0];
    end
  end

  always_ff @(posedge seed_clk[2]) begin
    if (!reset_n) begin
      seed2 <= SEED2_DEFAULT[OVERFLOW_SEED_BITS-1:0];
    end
    else begin
      seed2 <= beat[OVERFLOW_SEED_BITS-1:0];
    end
  end

  // sweep row counter
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      sweep_row <= 8'd0;
    end
    else begin
      sweep_row <= sweep_row + 8'd1;
    end
  end

  // capture tag
  logic [2:0] tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag <= 3'd0;
    end
    else begin
      tag <= tag + 3'd1;
    end
  end

  // edge 1, decoded request
  control_t decoded_control;
  request_t decoded_next;
  request_t decoded;
  logic [103:0] decoded_key;
  logic [15:0] decoded_fields;
  logic decode_active;
  logic decode_clk;

  always_ff @(posedge clk) begin
    decoded_control.valid <= capture_valid & reset_n;
    decoded_control.sweep <= ~reset_n;
    decoded_control.lookup <= accepted & is_lookup & reset_n;
    decoded_control.write <= key_accepted & reset_n;
    decoded_control.read <= accepted & is_read & reset_n;
    decoded_control.seed <= seed_accepted & reset_n;
  end

  always_comb begin
    decoded_next.tag = tag;
    decoded_next.op = op;
    decoded_next.error = code != 3'd0;
    decoded_next.code = code;
    decoded_next.discarded = is_head & staged;
    decoded_next.table_code = table_code;
    decoded_next.bucket = bucket;
    decoded_next.slot = slot;
    if (is_key) begin
      decoded_next.table_code = staged_table;
      decoded_next.bucket = staged_bucket;
      decoded_next.slot = staged_slot;
    end
    if (!reset_n) begin
      decoded_next.bucket = {4'd0, sweep_row};
    end
  end

  emt_clock_gate u_decode_gate (
    .clk      (clk),
    .enable   (capture_valid),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(decode_clk)
  );

  // A sweep slot carries its row in the bucket field, and an all-zero key and fields, so that
  // its write word is the all-zero codeword.
  always_ff @(posedge decode_clk) begin
    decoded <= decoded_next;
    decoded_key <= beat[103:0] & {104{reset_n}};
    decoded_fields <= staged_fields & {16{reset_n}};
  end

  assign decode_active = decoded_control.valid | decoded_control.sweep;
  assign decode_lookup = decoded_control.lookup;

  // edge 2, check bits and issue
  logic [7:0] check;
  logic issue_clk;
  logic word_clk;

  emt_secded_enc u_encoder (
    .data ({decoded_fields, decoded_key}),
    .check(check)
  );

  always_ff @(posedge clk) begin
    issue_control <= decoded_control;
    if (!reset_n) begin
      issue_control.valid <= 1'b0;
      issue_control.lookup <= 1'b0;
      issue_control.write <= 1'b0;
      issue_control.read <= 1'b0;
      issue_control.seed <= 1'b0;
    end
  end

  emt_clock_gate u_issue_gate (
    .clk      (clk),
    .enable   (decode_active),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue <= decoded;
    issue_key <= decoded_key;
  end

  emt_clock_gate u_word_gate (
    .clk      (clk),
    .enable   (decoded_control.write | decoded_control.sweep),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(word_clk)
  );

  // The key half of the write word is issue_key, so only check bits, hint, valid and result
  // index are held here.
  always_ff @(posedge word_clk) begin
    issue_upper <= {check, decoded_fields};
  end

endmodule
