// Slot checks, hit select and the overflow pass
//
// Each request travels down a record pipeline from edge 2 while its buckets are read. The compare
// inputs of both ways load at edge 8, syndromes at edge 9, corrected slots are compared with the
// key at edge 10, and at edge 11 the first-pass outcome goes to the reorder buffer. A lookup that
// missed with a hinted slot is then reissued to the overflow table, which configuration beats
// and the reset sweep also reach from here, and its outcome leaves at edge 18.
module emt_probe
  import emt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,
  input  control_t                             issue_control,
  input  request_t                             issue,
  input  logic [103:0]                         issue_key,
  input  logic [23:0]                          issue_upper,
  input  logic [WAY_INDEX_BITS-1:0]            bucket0,
  input  logic [WAY_INDEX_BITS-1:0]            bucket1,
  input  logic [OVERFLOW_INDEX_BITS-1:0]       bucket2,
  output logic                                 way_load,
  input  logic [1:0][SLOTS-1:0][127:0]         way_word,
  output logic [1:0][7:0]                      overflow_row,
  output logic [1:0][1:0]                      overflow_enable,
  output logic                                 overflow_write,
  output logic [127:0]                         overflow_word,
  output logic                                 overflow_load,
  input  logic [SLOTS-1:0][127:0]              overflow_compare_word,
  output logic                                 first_valid,
  output logic [2:0]                           first_tag,
  output logic [127:0]                         first_beat,
  output logic                                 second_valid,
  output logic [2:0]                           second_tag,
  output logic                                 second_merge,
  output logic [1:0]                           second_status,
  output logic [119:0]                         second_payload
);

  // first-pass record, edges 2 to 10
  control_t                         control [2:10];
  request_t                         request [2:10];
  logic [103:0]                     key [2:10];
  logic [23:0]                      upper [2:10];
  logic [WAY_INDEX_BITS-1:0]        way0_bucket [2:10];
  logic [WAY_INDEX_BITS-1:0]        way1_bucket [2:10];
  logic [OVERFLOW_INDEX_BITS-1:0]   overflow_bucket [2:10];
  logic [10:7]                      probe;

  assign control[2] = issue_control;
  assign request[2] = issue;
  assign key[2] = issue_key;
  assign upper[2] = issue_upper;
  assign way0_bucket[2] = bucket0;
  assign way1_bucket[2] = bucket1;
  assign overflow_bucket[2] = bucket2;

  for (genvar stage = 3; stage <= 10; stage++) begin : record
    logic request_clk;
    logic key_clk;

    always_ff @(posedge clk) begin
      control[stage] <= control[stage - 1];
      if (!reset_n) begin
        control[stage].valid <= 1'b0;
        control[stage].lookup <= 1'b0;
        control[stage].write <= 1'b0;
        control[stage].read <= 1'b0;
        control[stage].seed <= 1'b0;
      end
    end

    emt_clock_gate u_request_gate (
      .clk      (clk),
      .enable   (control[stage - 1].valid | control[stage - 1].sweep),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .gated_clk(request_clk)
    );

    request_t                       request_q;
    logic [WAY_INDEX_BITS-1:0]      way0_bucket_q;
    logic [WAY_INDEX_BITS-1:0]      way1_bucket_q;
    logic [OVERFLOW_INDEX_BITS-1:0] overflow_bucket_q;
    logic [103:0]                   key_q;
    logic [23:0]                    upper_q;

    always_ff @(posedge request_clk) begin
      request_q <= request[stage - 1];
      way0_bucket_q <= way0_bucket[stage - 1];
      way1_bucket_q <= way1_bucket[stage - 1];
      overflow_bucket_q <= overflow_bucket[stage - 1];
    end

    assign request[stage] = request_q;
    assign way0_bucket[stage] = way0_bucket_q;
    assign way1_bucket[stage] = way1_bucket_q;
    assign overflow_bucket[stage] = overflow_bucket_q;

    emt_clock_gate u_key_gate (
      .clk      (clk),
      .enable   (control[stage - 1].lookup | control[stage - 1].write | control[stage - 1].sweep),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .gated_clk(key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= key[stage - 1];
      upper_q <= upper[stage - 1];
    end

    assign key[stage] = key_q;
    assign upper[stage] = upper_q;
  end

  // A way probe reads both ways for a lookup, and one slot of one way for a READ.
  always_comb begin
    for (int stage = 7; stage <= 10; stage++) begin
      probe[stage] = control[stage].lookup | (control[stage].read & (request[stage].table_code != TABLE_OVERFLOW));
    end
  end

  assign way_load = probe[7];

  // edges 9 and 10, first-pass slot checks
  logic [PROBE_SLOTS-1:0]          match;
  logic [PROBE_SLOTS-1:0]          hinted;
  logic [PROBE_SLOTS-1:0]          corrected;
  logic [PROBE_SLOTS-1:0]          uncorrectable;
  logic [PROBE_SLOTS-1:0][119:0]   corrected_data;

  for (genvar index = 0; index < PROBE_SLOTS; index++) begin : way_slot
    emt_secded_dec u_decoder (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .load         (probe[8]),
      .word         (way_word[index / SLOTS][index % SLOTS]),
      .data         (corrected_data[index]),
      .corrected    (corrected[index]),
      .uncorrectable(uncorrectable[index])
    );

    emt_slot_compare u_compare (
      .valid        (corrected_data[index][118]),
      .hint         (corrected_data[index][119]),
      .stored_key   (corrected_data[index][103:0]),
      .uncorrectable(uncorrectable[index]),
      .key          (key[9]),
      .match        (match[index]),
      .hinted       (hinted[index])
    );
  end

  // Slots that were not read arrive as all-zero words, which are clean and invalid. The OR of
  // all corrected words is therefore the data of the one slot that a READ reads.
  logic [119:0]                     read_data_next;
  logic [PROBE_SLOTS-1:0]           slot_match;
  logic [PROBE_SLOTS-1:0]           slot_hinted;
  logic [PROBE_SLOTS-1:0]           slot_corrected;
  logic [PROBE_SLOTS-1:0]           slot_uncorrectable;
  logic [PROBE_SLOTS-1:0][13:0]     slot_index;
  logic [119:0]                     read_data;
  logic                             status_clk;
  logic                             read_clk;

  always_comb begin
    read_data_next = '0;
    for (int index = 0; index < PROBE_SLOTS; index++) begin
      read_data_next = read_data_next | corrected_data[index];
    end
  end

  emt_clock_gate u_status_gate (
    .clk      (clk),
    .enable   (probe[9]),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    slot_match <= match;
    slot_hinted <= hinted;
    slot_corrected <= corrected;
    slot_uncorrectable <= uncorrectable;
    for (int index = 0; index < PROBE_SLOTS; index++) begin
      slot_index[index] <= corrected_data[index][117:104];
    end
  end

  emt_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (probe[9] & control[9].read),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_data_next;
  end

  // edge 11, hit select and reissue
  logic [PROBE_SLOTS-1:0]    winner;
  logic                      hit;
  logic                      hit_way;
  logic [1:0]                hit_slot;
  logic [13:0]               hit_index;
  logic [11:0]               hit_bucket;
  logic                      reissue;
  logic                      overflow_access;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int index = 0; index < PROBE_SLOTS; index++) begin
      winner[index] = slot_match[index] & ~seen;
      seen = seen | slot_match[index];
    end
  end

  always_comb begin
    hit_slot = 2'd0;
    hit_index = 14'd0;
    for (int index = 0; index < PROBE_SLOTS; index++) begin
      hit_slot = hit_slot | (2'(index % SLOTS) & {2{winner[index]}});
      hit_index = hit_index | (slot_index[index] & {14{winner[index]}});
    end
  end

  assign hit = |slot_match;
  assign hit_way = ~(|slot_match[SLOTS-1:0]);
  assign hit_bucket = hit_way ? 12'(way1_bucket[10]) : 12'(way0_bucket[10]);
  assign reissue = control[10].lookup & ~hit & (|slot_hinted);

  // first-pass outcome
  logic [119:0] first_payload;
  logic         first_corrected;
  logic         first_uncorrectable;

  always_comb begin
    first_payload = '0;
    if (request[10].error) begin
      first_payload[3:0] = {1'b0, request[10].code};
    end
    else if (control[10].lookup) begin
      first_payload[119] = hit;
      first_payload[118] = reissue;
      if (hit) begin
        first_payload[117:116] = {1'b0, hit_way};
        first_payload[115:104] = hit_bucket;
        first_payload[103:102] = hit_slot;
        first_payload[13:0] = hit_index;
      end
    end
    else if (control[10].write) begin
      first_payload[117:116] = request[10].table_code;
      first_payload[115:104] = request[10].bucket;
      first_payload[103:102] = request[10].slot;
    end
    else if (control[10].seed) begin
      first_payload[117:116] = request[10].table_code;
    end
    else if (probe[10]) begin
      first_payload = read_data;
    end
  end

  assign first_corrected = probe[10] & (|slot_corrected);
  assign first_uncorrectable = probe[10] & (|slot_uncorrectable);
  assign first_valid = control[10].valid;
  assign first_tag = request[10].tag;
  assign first_beat = {request[10].op, request[10].error, request[10].discarded, first_uncorrectable,
                       first_corrected, first_payload};

  // edge 11, overflow issue
  // A configuration beat never reissues, so it owns the overflow access of its own slot.
  logic                            overflow_single;
  logic                            overflow_all_slots;
  logic [7:0]                      overflow_access_row;
  logic [OVERFLOW_INDEX_BITS-1:0]  overflow_access_bucket;
  logic [1:0][1:0]                 overflow_enable_next;
  logic                            overflow_control_clk;
  logic                            overflow_word_clk;

  assign overflow_single = (control[10].read | control[10].write) & (request[10].table_code == TABLE_OVERFLOW);
  assign overflow_access = reissue | overflow_single | control[10].sweep;
  assign overflow_all_slots = reissue | control[10].sweep;
  assign overflow_access_bucket = reissue ? overflow_bucket[10] : request[10].bucket[OVERFLOW_INDEX_BITS-1:0];
  assign overflow_access_row = overflow_access_bucket[7:0];

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int side = 0; side < 2; side++) begin
        overflow_enable_next[row][side] = overflow_access
            & (control[10].sweep | (OVERFLOW_GROUPS == 1)
               | (overflow_access_bucket[OVERFLOW_INDEX_BITS-1] == 1'(overflow_pair_group(row))))
            & (overflow_all_slots | (request[10].slot == 2'(overflow_pair_slot(row, side))));
      end
    end
  end

  always_ff @(posedge clk) begin
    overflow_enable <= overflow_enable_next;
  end

  emt_clock_gate u_overflow_control_gate (
    .clk      (clk),
    .enable   (overflow_access),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(overflow_control_clk)
  );

  always_ff @(posedge overflow_control_clk) begin
    overflow_row <= {2{overflow_access_row}};
    overflow_write <= control[10].write | control[10].sweep;
  end

  emt_clock_gate u_overflow_word_gate (
    .clk      (clk),
    .enable   (overflow_access & (control[10].write | control[10].sweep)),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(overflow_word_clk)
  );

  always_ff @(posedge overflow_word_clk) begin
    overflow_word <= {upper[10], key[10]};
  end

  // overflow record, edges 11 to 17
  logic [17:11]                   pass_valid;
  logic [17:11]                   pass_lookup;
  logic [17:11]                   pass_read;
  logic [2:0]                     pass_tag [11:17];
  logic [103:0]                   pass_key [11:17];
  logic [OVERFLOW_INDEX_BITS-1:0] pass_bucket [11:17];
  logic [17:14]                   pass_probe;
  logic                           pass_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_valid[11] <= 1'b0;
      pass_lookup[11] <= 1'b0;
      pass_read[11] <= 1'b0;
    end
    else begin
      pass_valid[11] <= control[10].valid;
      pass_lookup[11] <= reissue;
      pass_read[11] <= control[10].read & (request[10].table_code == TABLE_OVERFLOW);
    end
  end

  emt_clock_gate u_pass_gate (
    .clk      (clk),
    .enable   (control[10].valid),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(pass_clk)
  );

  logic [2:0] entry_tag;

  always_ff @(posedge pass_clk) begin
    entry_tag <= request[10].tag;
  end

  assign pass_tag[11] = entry_tag;

  logic pass_key_clk;

  emt_clock_gate u_pass_key_gate (
    .clk      (clk),
    .enable   (reissue),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(pass_key_clk)
  );

  logic [103:0]                   entry_key;
  logic [OVERFLOW_INDEX_BITS-1:0] entry_bucket;

  always_ff @(posedge pass_key_clk) begin
    entry_key <= key[10];
    entry_bucket <= overflow_bucket[10];
  end

  assign pass_key[11] = entry_key;
  assign pass_bucket[11] = entry_bucket;

  for (genvar stage = 12; stage <= 17; stage++) begin : pass
    logic tag_clk;
    logic key_clk;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pass_valid[stage] <= 1'b0;
        pass_lookup[stage] <= 1'b0;
        pass_read[stage] <= 1'b0;
      end
      else begin
        pass_valid[stage] <= pass_valid[stage - 1];
        pass_lookup[stage] <= pass_lookup[stage - 1];
        pass_read[stage] <= pass_read[stage - 1];
      end
    end

    emt_clock_gate u_tag_gate (
      .clk      (clk),
      .enable   (pass_valid[stage - 1]),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .gated_clk(tag_clk)
    );

    logic [2:0]                     tag_q;
    logic [103:0]                   key_q;
    logic [OVERFLOW_INDEX_BITS-1:0] bucket_q;

    always_ff @(posedge tag_clk) begin
      tag_q <= pass_tag[stage - 1];
    end

    assign pass_tag[stage] = tag_q;

    emt_clock_gate u_key_gate (
      .clk      (clk),
      .enable   (pass_lookup[stage - 1]),
      .scan_en  (scan_en),
      .reset_n  (reset_n),
      .gated_clk(key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= pass_key[stage - 1];
      bucket_q <= pass_bucket[stage - 1];
    end

    assign pass_key[stage] = key_q;
    assign pass_bucket[stage] = bucket_q;
  end

  always_comb begin
    for (int stage = 14; stage <= 17; stage++) begin
      pass_probe[stage] = pass_lookup[stage] | pass_read[stage];
    end
  end

  assign overflow_load = pass_probe[14];

  // edges 16 and 17, overflow slot checks
  logic [SLOTS-1:0]          overflow_match;
  logic [SLOTS-1:0]          overflow_corrected;
  logic [SLOTS-1:0]          overflow_uncorrectable;
  logic [SLOTS-1:0][119:0]   overflow_data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : overflow_slot
    emt_secded_dec u_decoder (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .load         (pass_probe[15]),
      .word         (overflow_compare_word[slot]),
      .data         (overflow_data[slot]),
      .corrected    (overflow_corrected[slot]),
      .uncorrectable(overflow_uncorrectable[slot])
    );

    emt_slot_compare u_compare (
      .valid        (overflow_data[slot][118]),
      .hint         (overflow_data[slot][119]),
      .stored_key   (overflow_data[slot][103:0]),
      .uncorrectable(overflow_uncorrectable[slot]),
      .key          (pass_key[16]),
      .match        (overflow_match[slot]),
      .hinted       ()
    );
  end

  logic [119:0]              overflow_read_next;
  logic [SLOTS-1:0]          pass_match;
  logic [SLOTS-1:0]          pass_corrected;
  logic [SLOTS-1:0]          pass_uncorrectable;
  logic [SLOTS-1:0][13:0]    pass_index;
  logic [119:0]              pass_read_data;
  logic                      pass_status_clk;
  logic                      pass_read_clk;

  always_comb begin
    overflow_read_next = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      overflow_read_next = overflow_read_next | overflow_data[slot];
    end
  end

  emt_clock_gate u_pass_status_gate (
    .clk      (clk),
    .enable   (pass_probe[16]),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(pass_status_clk)
  );

  always_ff @(posedge pass_status_clk) begin
    pass_match <= overflow_match;
    pass_corrected <= overflow_corrected;
    pass_uncorrectable <= overflow_uncorrectable;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pass_index[slot] <= overflow_data[slot][117:104];
    end
  end

  emt_clock_gate u_pass_read_gate (
    .clk      (clk),
    .enable   (pass_read[16]),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(pass_read_clk)
  );

  always_ff @(posedge pass_read_clk) begin
    pass_read_data <= overflow_read_next;
  end

  // edge 18, overflow outcome
  logic [SLOTS-1:0]   pass_winner;
  logic               pass_hit;
  logic [1:0]         pass_slot;
  logic [13:0]        pass_hit_index;
  logic [119:0]       second_payload_next;
  logic               second_clk;

  always_comb begin
    logic seen;
    seen = 1'b0;
    pass_slot = 2'd0;
    pass_hit_index = 14'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pass_winner[slot] = pass_match[slot] & ~seen;
      seen = seen | pass_match[slot];
      pass_slot = pass_slot | (2'(slot) & {2{pass_winner[slot]}});
      pass_hit_index = pass_hit_index | (pass_index[slot] & {14{pass_winner[slot]}});
    end
  end

  assign pass_hit = |pass_match;

  always_comb begin
    second_payload_next = '0;
    if (pass_lookup[17]) begin
      second_payload_next[119] = pass_hit;
      second_payload_next[118] = 1'b1;
      if (pass_hit) begin
        second_payload_next[117:116] = TABLE_OVERFLOW;
        second_payload_next[115:104] = 12'(pass_bucket[17]);
        second_payload_next[103:102] = pass_slot;
        second_payload_next[13:0] = pass_hit_index;
      end
    end
    else begin
      second_payload_next = pass_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
      second_merge <= 1'b0;
    end
    else begin
      second_valid <= pass_valid[17];
      second_merge <= pass_probe[17];
    end
  end

  emt_clock_gate u_second_gate (
    .clk      (clk),
    .enable   (pass_valid[17]),
    .scan_en  (scan_en),
    .reset_n  (reset_n),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_tag <= pass_tag[17];
    second_status <= {|pass_uncorrectable, |pass_corrected} & {2{pass_probe[17]}};
    second_payload <= second_payload_next;
  end

endmodule
