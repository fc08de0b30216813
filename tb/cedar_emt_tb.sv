// Self-checking top-level testbench of Cedar-EMT
`timescale 1ns / 1ps

module cedar_emt_tb;

  localparam int SLOTS = emt_pkg::SLOTS;
  localparam int LATENCY = 28;
  localparam int MINIMUM_RESET = 300;
  localparam int WAY_BITS = (SLOTS == 4) ? 10 : 11;
  localparam int OVERFLOW_BITS = WAY_BITS - 2;
  localparam int WAY_BUCKETS = 1 << WAY_BITS;
  localparam int OVERFLOW_BUCKETS = 1 << OVERFLOW_BITS;
  localparam int ROWS = 256;
  localparam int WATCHDOG_EDGES = 40000;
  localparam int WAY_EDGE = 5;
  localparam int OVERFLOW_EDGE = 13;
  localparam int WAY_MACROS = 32;
  localparam int OVERFLOW_MACROS = 4;

  localparam logic [3:0] LOOKUP = 4'd1;
  localparam logic [3:0] WRITE_HEAD = 4'd2;
  localparam logic [3:0] WRITE_KEY = 4'd3;
  localparam logic [3:0] READ = 4'd4;
  localparam logic [3:0] SEED = 4'd5;

  localparam logic [127:0] DEFAULT_SEED [3] = '{
    128'h6d5a56da255b0ec24167253d43a38fb0,
    128'hd0ca2bcbae7b30b477cb2da38030f20c,
    128'h6a42b73bbeac01fa9e3779b97f4a7c15
  };

  // result fields
  localparam logic [127:0] ERROR_FLAG = 128'b1 << 123;
  localparam logic [127:0] DISCARDED_FLAG = 128'b1 << 122;
  localparam logic [127:0] UNCORRECTABLE_FLAG = 128'b1 << 121;
  localparam logic [127:0] CORRECTED_FLAG = 128'b1 << 120;
  localparam logic [127:0] HIT_FLAG = 128'b1 << 119;
  localparam logic [127:0] REISSUED_FLAG = 128'b1 << 118;
  localparam logic [127:0] CODE_FIELD = 128'hf;
  localparam logic [127:0] TABLE_FIELD = 128'h3 << 116;
  localparam logic [127:0] LOCATION_FIELD = ((128'b1 << 16) - 1) << 102;
  localparam logic [127:0] INDEX_FIELD = 128'h3fff;
  localparam logic [127:0] PAYLOAD_FIELD = (128'b1 << 120) - 1;

  // vector entry kinds
  localparam logic [7:0] VECTOR_END = 8'd0;
  localparam logic [7:0] VECTOR_REQUEST = 8'd1;
  localparam logic [7:0] VECTOR_RESET = 8'd2;
  localparam logic [7:0] VECTOR_FAULT_KEY = 8'd3;
  localparam logic [7:0] VECTOR_FAULT_ARM = 8'd4;
  localparam logic [7:0] VECTOR_FAULT_OFF = 8'd5;
  localparam logic [7:0] VECTOR_CASE = 8'd6;
  localparam int VECTOR_DEPTH = 4096;

  // design under test
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic req_valid = 1'b0;
  logic [127:0] req_data = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic res_valid;
  logic [127:0] res_data;
  logic [15:0] scan_out;

  cedar_emt dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns = 0.7407;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  int unsigned edge_count = 0;
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      reset_acted = 1'b1;
    end
  end

  // failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at edge %0d: %s", edge_count, message);
    $error("%s", message);
    if (errors >= 10) begin
      $finish;
    end
  endfunction

  // random numbers
  // The bench draws from its own generator so that a seed gives the same traffic in every
  // simulator.
  class random_source;
    logic [63:0] state = 64'h2545f4914f6cdd1d;

    function void mix_seed(int seed);
      state ^= 64'(seed) * 64'h9e3779b97f4a7c15;
    endfunction

    function logic [31:0] random32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int random_below(int limit);
      return int'(random32() % limit);
    endfunction

    // Simulators evaluate a concatenation of four draws in different orders, so each draw has a
    // statement of its own.
    function logic [127:0] random128();
      logic [127:0] value;
      for (int word = 3; word >= 0; word--) begin
        value[word * 32 +: 32] = random32();
      end
      return value;
    endfunction

    function logic [103:0] random_key();
      logic [103:0] key;
      key = random128();
      key[0] = key[0] | (key == '0);
      return key;
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction
  endclass

  // check code
  function automatic logic [119:0][6:0] make_positions();
    logic [119:0][6:0] positions;
    int index;
    index = 0;
    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index] = 7'(position);
        index++;
      end
    end
    return positions;
  endfunction

  localparam logic [119:0][6:0] POSITION = make_positions();

  // XOR of the positions of the set data bits, which is c[6:0]
  function automatic logic [6:0] hamming(logic [119:0] data);
    /* verilator no_inline_task */
    logic [6:0] sum;
    sum = '0;
    for (int index = 0; index < 120; index++) begin
      if (data[index]) begin
        sum ^= POSITION[index];
      end
    end
    return sum;
  endfunction

  function automatic logic [127:0] encode(logic [119:0] data);
    /* verilator no_inline_task */
    logic [6:0] check;
    check = hamming(data);
    return {^{data, check}, check, data};
  endfunction

  function automatic void decode(input logic [127:0] word, output logic [119:0] data,
                                 output logic corrected, output logic uncorrectable);
    /* verilator no_inline_task */
    logic [6:0] syndrome;
    syndrome = word[126:120] ^ hamming(word[119:0]);
    data = word[119:0];
    corrected = ^word;
    uncorrectable = !corrected && syndrome != 0;
    if (corrected) begin
      for (int index = 0; index < 120; index++) begin
        if (POSITION[index] == syndrome) begin
          data[index] = !data[index];
        end
      end
    end
  endfunction

  function automatic logic [127:0] slot_word(logic [103:0] key, logic [13:0] index, logic valid,
                                             logic hint);
    /* verilator no_inline_task */
    return encode({hint, valid, index, key});
  endfunction

  // hashes
  function automatic int hash_bits(int select);
    /* verilator no_inline_task */
    return (select == 2) ? OVERFLOW_BITS : WAY_BITS;
  endfunction

  function automatic int toeplitz(logic [103:0] key, logic [113:0] seed, int bits);
    /* verilator no_inline_task */
    int hash;
    hash = 0;
    for (int j = 0; j < bits; j++) begin
      hash |= int'(^(key & seed[j +: 104])) << j;
    end
    return hash;
  endfunction

  function automatic int buckets_of(int table_code);
    /* verilator no_inline_task */
    return (table_code == 2) ? OVERFLOW_BUCKETS : WAY_BUCKETS;
  endfunction

  // scoreboard state
  logic [127:0] table_words [3][WAY_BUCKETS * SLOTS];
  logic [113:0] seeds [3];
  bit staged = 1'b0;
  logic [127:0] staged_beat = '0;

  function automatic int bucket_of(logic [103:0] key, int select);
    return toeplitz(key, seeds[select], hash_bits(select));
  endfunction

  function automatic logic [127:0] stored(int table_code, int bucket, int slot);
    return table_words[table_code][bucket * SLOTS + slot];
  endfunction

  function automatic void model_clear();
    for (int table_code = 0; table_code < 3; table_code++) begin
      seeds[table_code] = DEFAULT_SEED[table_code][113:0];
      for (int entry = 0; entry < WAY_BUCKETS * SLOTS; entry++) begin
        table_words[table_code][entry] = '0;
      end
    end
    staged = 1'b0;
    staged_beat = '0;
  endfunction

  function automatic logic [3:0] address_error(logic [127:0] beat);
    /* verilator no_inline_task */
    if (beat[123:122] == 2'd3) begin
      return 4'd3;
    end
    if (int'(beat[121:110]) >= buckets_of(int'(beat[123:122]))) begin
      return 4'd4;
    end
    if (int'(beat[109:108]) >= SLOTS) begin
      return 4'd5;
    end
    return 4'd0;
  endfunction

  function automatic void probe(input logic [103:0] key, input int first, input int last,
                                inout logic [127:0] outcome, inout logic hinted);
    logic [119:0] data;
    logic corrected;
    logic uncorrectable;
    int bucket;
    for (int table_code = first; table_code <= last; table_code++) begin
      bucket = bucket_of(key, table_code);
      for (int slot = 0; slot < SLOTS; slot++) begin
        decode(stored(table_code, bucket, slot), data, corrected, uncorrectable);
        outcome[120] |= corrected;
        outcome[121] |= uncorrectable;
        hinted |= uncorrectable || data[119];
        if (!outcome[119] && !uncorrectable && data[118] && data[103:0] == key) begin
          outcome[119] = 1'b1;
          outcome[117:116] = 2'(table_code);
          outcome[115:104] = 12'(bucket);
          outcome[103:102] = 2'(slot);
          outcome[13:0] = data[117:104];
        end
      end
    end
  endfunction

  function automatic logic [127:0] model_lookup(logic [103:0] key);
    logic [127:0] outcome;
    logic hinted;
    outcome = {LOOKUP, 124'b0};
    hinted = 1'b0;
    probe(key, 0, 1, outcome, hinted);
    if (!outcome[119] && hinted) begin
      outcome[118] = 1'b1;
      probe(key, 2, 2, outcome, hinted);
    end
    return outcome;
  endfunction

  function automatic logic [127:0] model_request(logic [127:0] beat);
    logic [127:0] outcome;
    logic [3:0] code;
    logic [127:0] word;
    logic [119:0] data;
    logic corrected;
    logic uncorrectable;
    int table_code;
    int bucket;
    int slot;
    outcome = {beat[127:124], 124'b0};
    case (beat[127:124])
      LOOKUP: begin
        outcome = model_lookup(beat[103:0]);
      end

      WRITE_HEAD: begin
        outcome[122] = staged;
        staged = 1'b0;
        code = address_error(beat);
        if (code != 0) begin
          outcome[123] = 1'b1;
          outcome[3:0] = code;
        end
        else begin
          staged = 1'b1;
          staged_beat = beat;
        end
      end

      WRITE_KEY: begin
        if (!staged) begin
          outcome[123] = 1'b1;
          outcome[3:0] = 4'd2;
        end
        else begin
          table_code = int'(staged_beat[123:122]);
          bucket = int'(staged_beat[121:110]);
          slot = int'(staged_beat[109:108]);
          word = slot_word(beat[103:0], staged_beat[13:0], staged_beat[14], staged_beat[15]);
          if (emt_sram_fault::armed && beat[103:0] == emt_sram_fault::key) begin
            word ^= emt_sram_fault::mask;
          end
          table_words[table_code][bucket * SLOTS + slot] = word;
          staged = 1'b0;
          outcome[117:102] = staged_beat[123:108];
        end
      end

      READ: begin
        code = address_error(beat);
        if (code != 0) begin
          outcome[123] = 1'b1;
          outcome[3:0] = code;
        end
        else begin
          decode(stored(int'(beat[123:122]), int'(beat[121:110]), int'(beat[109:108])), data,
                 corrected, uncorrectable);
          outcome[121] = uncorrectable;
          outcome[120] = corrected;
          outcome[119:0] = data;
        end
      end

      SEED: begin
        if (beat[123:122] == 2'd3) begin
          outcome[123] = 1'b1;
          outcome[3:0] = 4'd6;
        end
        else begin
          seeds[beat[123:122]] = beat[113:0];
          outcome[117:116] = beat[123:122];
        end
      end

      default: begin
        outcome[123] = 1'b1;
        outcome[3:0] = 4'd1;
      end
    endcase
    return outcome;
  endfunction

  // results in flight
  typedef struct packed {
    logic [31:0] capture;
    logic [127:0] request;
    logic [127:0] result;
    logic measured;
  } expected_t;

  expected_t expected_queue [$];
  int results_checked = 0;
  logic [127:0] predicted = '0;
  bit measuring = 1'b0;
  int measured_lookups = 0;
  realtime first_measured = 0.0;
  realtime last_measured = 0.0;

  // vectors
  logic [159:0] stimulus [VECTOR_DEPTH];
  logic [159:0] vector_results [VECTOR_DEPTH];
  bit vectors_active = 1'b0;
  int unsigned vector_base = 0;
  int vector_pointer = 0;
  int vector_case = 0;

  function automatic void check_vector(int unsigned cycle);
    logic [159:0] entry;
    while (vector_pointer < VECTOR_DEPTH && vector_results[vector_pointer][159:128] < cycle) begin
      fail($sformatf("case %0d: vector result %h due at cycle %0d never appeared", vector_case,
                     vector_results[vector_pointer][127:0],
                     vector_results[vector_pointer][159:128]));
      vector_pointer++;
    end
    if (res_valid !== 1'b1) begin
      return;
    end
    entry = (vector_pointer < VECTOR_DEPTH) ? vector_results[vector_pointer] : '1;
    if (entry[159:128] != cycle) begin
      fail($sformatf("case %0d: result %h at cycle %0d is in no vector", vector_case, res_data,
                     cycle));
    end
    else begin
      if (res_data !== entry[127:0]) begin
        fail($sformatf("case %0d: cycle %0d vector expects %h, seen %h", vector_case, cycle,
                       entry[127:0], res_data));
      end
      vector_pointer++;
    end
  endfunction

  // The bench's own scoreboard must agree with every vector result, so that the two models
  // check each other even where the design agrees with one of them.
  int prediction_pointer = 0;

  function automatic void check_prediction(int unsigned cycle);
    while (prediction_pointer < VECTOR_DEPTH
           && vector_results[prediction_pointer][159:128] < cycle + LATENCY) begin
      prediction_pointer++;
    end
    if (prediction_pointer < VECTOR_DEPTH
        && vector_results[prediction_pointer][159:128] == cycle + LATENCY
        && vector_results[prediction_pointer][127:0] !== predicted) begin
      fail($sformatf("case %0d: cycle %0d scoreboard predicts %h, vector has %h", vector_case,
                     cycle, predicted, vector_results[prediction_pointer][127:0]));
    end
  endfunction

  // output monitor
  function automatic void check_outputs();
    expected_t front;
    while (expected_queue.size() > 0 && expected_queue[0].capture + LATENCY < edge_count) begin
      front = expected_queue.pop_front();
      fail($sformatf("result of request %h captured at edge %0d never appeared", front.request,
                     front.capture));
    end

    if (res_valid === 1'b1) begin
      if (expected_queue.size() > 0 && expected_queue[0].capture + LATENCY == edge_count) begin
        front = expected_queue.pop_front();
        results_checked++;
        if (res_data !== front.result) begin
          fail($sformatf("request %h captured at edge %0d: expected %h, seen %h", front.request,
                         front.capture, front.result, res_data));
        end
        if (front.measured && front.request[127:124] == LOOKUP) begin
          if (measured_lookups == 0) begin
            first_measured = $realtime;
          end
          last_measured = $realtime;
          measured_lookups++;
        end
      end
      else begin
        fail($sformatf("result %h seen with no request captured %0d cycles before", res_data,
                       LATENCY));
      end
    end
    else if (res_valid === 1'b0) begin
      if (res_data !== '0) begin
        fail($sformatf("res_data is %h while res_valid is low", res_data));
      end
    end
    else begin
      fail("res_valid is unknown");
    end

    if (vectors_active) begin
      check_vector(edge_count - vector_base);
    end
  endfunction

  always @(negedge clk) begin
    if (reset_acted) begin
      check_outputs();
    end
  end

  // macro accesses
  // The reads and writes due at each coming edge are kept by edge number modulo the window. An
  // edge is judged only once reset has started, and not in the 13 edges after a reset begins,
  // where requests in flight may or may not reach the macros.
  localparam int ACCESS_WINDOW = 32;
  int access_reads [ACCESS_WINDOW] = '{default: 0};
  int access_writes [ACCESS_WINDOW] = '{default: 0};
  bit access_judged [ACCESS_WINDOW] = '{default: 1'b0};
  bit reset_started = 1'b0;
  bit reset_driven = 1'b0;
  int access_edges = 0;

  function automatic void expect_access(int unsigned edge_number, int reads, int writes);
    access_reads[edge_number % ACCESS_WINDOW] += reads;
    access_writes[edge_number % ACCESS_WINDOW] += writes;
  endfunction

  function automatic void plan_accesses(int unsigned capture, logic valid, logic [127:0] beat,
                                        logic in_reset);
    int unsigned farthest;
    reset_started |= in_reset;
    farthest = (capture + OVERFLOW_EDGE) % ACCESS_WINDOW;
    access_reads[farthest] = 0;
    access_writes[farthest] = 0;
    access_judged[farthest] = reset_started;

    if (in_reset && !reset_driven) begin
      for (int unsigned late = capture; late < capture + OVERFLOW_EDGE; late++) begin
        access_judged[late % ACCESS_WINDOW] = 1'b0;
      end
    end
    reset_driven = in_reset;

    // reset sweep
    if (in_reset) begin
      expect_access(capture + WAY_EDGE, 0, WAY_MACROS);
      expect_access(capture + OVERFLOW_EDGE, 0, OVERFLOW_MACROS);
      return;
    end

    // accepted requests
    if (!valid || predicted[123]) begin
      return;
    end
    case (beat[127:124])
      LOOKUP: begin
        expect_access(capture + WAY_EDGE, 2 * SLOTS, 0);
        if (predicted[118]) begin
          expect_access(capture + OVERFLOW_EDGE, SLOTS, 0);
        end
      end
      READ: begin
        expect_access(capture + ((beat[123:122] == 2'd2) ? OVERFLOW_EDGE : WAY_EDGE), 1, 0);
      end
      WRITE_KEY: begin
        expect_access(capture + ((predicted[117:116] == 2'd2) ? OVERFLOW_EDGE : WAY_EDGE), 0, 1);
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void check_accesses();
    int slot;
    slot = edge_count % ACCESS_WINDOW;
    if (access_judged[slot]) begin
      access_edges++;
      if (emt_sram_fault::reads != access_reads[slot]
          || emt_sram_fault::writes != access_writes[slot] || emt_sram_fault::unknown != 0) begin
        fail($sformatf("macros made %0d reads, %0d writes and %0d unknown accesses, %0d %s",
                       emt_sram_fault::reads, emt_sram_fault::writes, emt_sram_fault::unknown,
                       access_reads[slot], $sformatf("reads and %0d writes due",
                                                     access_writes[slot])));
      end
    end
    emt_sram_fault::reads = 0;
    emt_sram_fault::writes = 0;
    emt_sram_fault::unknown = 0;
  endfunction

  always @(negedge clk) begin
    check_accesses();
  end

  // driving one cycle
  int unsigned driven_edge = 0;

  task automatic drive(input logic valid, input logic [127:0] beat, input logic in_reset);
    int unsigned capture;
    capture = edge_count + 1;
    rst_n = !in_reset;
    req_valid = valid;
    req_data = beat;
    if (in_reset) begin
      while (expected_queue.size() > 0
             && expected_queue[expected_queue.size() - 1].capture + LATENCY >= capture) begin
        void'(expected_queue.pop_back());
      end
      model_clear();
    end
    else if (valid) begin
      predicted = model_request(beat);
      expected_queue.push_back('{capture: capture, request: beat, result: predicted,
                                 measured: measuring});
    end
    plan_accesses(capture, valid, beat, in_reset);
    driven_edge = capture;
  endtask

  // The tests hand one action a cycle to the driver process, which alone drives the bus and runs
  // the scoreboard. Verilator would otherwise inline the scoreboard at every call site.
  localparam int ACTION_IDLE = 0;
  localparam int ACTION_BEAT = 1;
  localparam int ACTION_RESET = 2;
  int next_action = ACTION_IDLE;
  logic [127:0] next_beat = '0;
  event cycle_done;

  // The test code is kept in a class because Verilator compiles a class method once but inlines
  // a module task with timing controls into each caller. As module tasks the runs became
  // coroutines of over a million characters of C++, which the sign-off build cannot compile.
  // The driver draws its idle beats from the same object, so one seed sets all traffic.
  class test_sequences extends random_source;

    task send(input logic [127:0] beat);
      next_beat = beat;
      next_action = ACTION_BEAT;
      @(cycle_done);
    endtask

    task idle(input int cycles);
      repeat (cycles) begin
        @(cycle_done);
      end
    endtask

    task hold_reset(input int cycles);
      repeat (cycles) begin
        next_action = ACTION_RESET;
        @(cycle_done);
      end
    endtask

    task finish_run();
      idle(LATENCY + 4);
      if (expected_queue.size() != 0) begin
        fail($sformatf("%0d results never appeared", expected_queue.size()));
      end
      $display("%0d results checked at edge %0d, macro accesses at %0d edges", results_checked,
               edge_count, access_edges);
      if (errors == 0) begin
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL with %0d errors", errors);
      end
      $finish;
    endtask

    // Directed steps also check the scoreboard's outcome, so that a step that no longer sets up
    // its case fails instead of passing quietly.
    function void intend(logic [127:0] care, logic [127:0] want, string what);
      if ((predicted & care) !== want) begin
        fail($sformatf("bench step '%s' is not what it means to test, the model gives %h", what,
                       predicted));
      end
    endfunction

    function logic [127:0] hit_at(int table_code, int bucket, int slot);
      return HIT_FLAG | {10'b0, 2'(table_code), 12'(bucket), 2'(slot), 102'b0};
    endfunction

    // request beats, with random values in every bit that the opcode leaves unread
    function logic [127:0] lookup_beat(logic [103:0] key);
      logic [127:0] noise;
      noise = random128();
      return {LOOKUP, noise[19:0], key};
    endfunction

    function logic [127:0] key_beat(logic [103:0] key);
      logic [127:0] noise;
      noise = random128();
      return {WRITE_KEY, noise[19:0], key};
    endfunction

    function logic [127:0] head_beat(int table_code, int bucket, int slot, logic [13:0] index,
                                     logic valid, logic hint);
      logic [127:0] noise;
      noise = random128();
      return {WRITE_HEAD, 2'(table_code), 12'(bucket), 2'(slot), noise[91:0], hint, valid, index};
    endfunction

    function logic [127:0] read_beat(int table_code, int bucket, int slot);
      logic [127:0] noise;
      noise = random128();
      return {READ, 2'(table_code), 12'(bucket), 2'(slot), noise[107:0]};
    endfunction

    function logic [127:0] seed_beat(int select, logic [113:0] seed);
      logic [127:0] noise;
      logic [113:0] used;
      noise = random128();
      used = (114'b1 << (104 + hash_bits(select) - 1)) - 1;
      return {SEED, 2'(select), noise[7:0], seed & used | noise[113:0] & ~used};
    endfunction

    function logic [127:0] random_read(int table_code);
      int bucket;
      int slot;
      bucket = random_below(buckets_of(table_code));
      slot = random_below(SLOTS);
      return read_beat(table_code, bucket, slot);
    endfunction

    // entry writes
    task write_entry(input int table_code, input int bucket, input int slot,
                     input logic [103:0] key, input logic [13:0] index, input logic valid,
                     input logic hint);
      send(head_beat(table_code, bucket, slot, index, valid, hint));
      send(key_beat(key));
      intend(~CORRECTED_FLAG & ~UNCORRECTABLE_FLAG, {WRITE_KEY, 6'b0, 2'(table_code), 12'(bucket),
                                                    2'(slot), 102'b0}, "entry write");
    endtask

    // a hint without an entry, in a free slot of one way bucket of the key when there is one
    task place_hint(input logic [103:0] key, input int table_code);
      int bucket;
      int slot;
      logic [127:0] word;
      logic [103:0] other;
      logic [13:0] index;
      bucket = bucket_of(key, table_code);
      slot = random_below(SLOTS);
      for (int candidate = 0; candidate < SLOTS; candidate++) begin
        word = stored(table_code, bucket, candidate);
        if (!word[118]) begin
          slot = candidate;
        end
      end
      other = random_key();
      index = 14'(random32());
      write_entry(table_code, bucket, slot, other, index, 1'b0, 1'b1);
    endtask

    // a valid entry in a random slot of the key's bucket, with a random result index
    task write_anywhere(input int table_code, input logic [103:0] key, input logic hint);
      int slot;
      logic [13:0] index;
      slot = random_below(SLOTS);
      index = 14'(random32());
      write_entry(table_code, bucket_of(key, table_code), slot, key, index, 1'b1, hint);
    endtask

    // known entries, for lookups that hit
    logic [103:0] known_keys [$];

    task install(input logic [103:0] key, input int table_code);
      write_anywhere(table_code, key, chance(10));
      known_keys.push_back(key);
    endtask

    function logic [103:0] known_key();
      if (known_keys.size() == 0) begin
        return random_key();
      end
      return known_keys[random_below(known_keys.size())];
    endfunction

    // A conditional operator wider than 64 bits has both of its arms evaluated in Verilator, so
    // a choice between two draws is written as an if statement.
    function logic [103:0] pick_key(int percent);
      if (chance(percent)) begin
        return known_key();
      end
      return random_key();
    endfunction

    task lookups(input int count);
      for (int lookup = 0; lookup < count; lookup++) begin
        send(lookup_beat(pick_key(80)));
      end
    endtask

    // a key whose way buckets hold no hint and no uncorrectable slot
    function logic [103:0] unhinted_key();
      logic [103:0] key;
      logic [127:0] outcome;
      logic hinted;
      do begin
        key = random_key();
        outcome = '0;
        hinted = 1'b0;
        probe(key, 0, 1, outcome, hinted);
      end while (hinted);
      return key;
    endfunction

    function logic [103:0] key_in_group(int table_code, int group);
      logic [103:0] key;
      do begin
        key = random_key();
      end while (bucket_of(key, table_code) / ROWS != group);
      return key;
    endfunction

    // fault injection through the macro model
    // A write reaches its macro at a fixed edge within the latency, so 32 cycles after the last
    // faulty write the fault setting can change without racing it.
    int unsigned last_write_edge = 0;

    task settle_writes();
      while (edge_count < last_write_edge + 32) begin
        lookups(1);
      end
    endtask

    task arm_fault(input logic [103:0] key, input logic [127:0] mask);
      settle_writes();
      emt_sram_fault::key = key;
      emt_sram_fault::mask = mask;
      emt_sram_fault::armed = 1'b1;
    endtask

    task disarm_fault();
      settle_writes();
      emt_sram_fault::armed = 1'b0;
    endtask

    // random traffic of every kind, keeping the seeds at their defaults most of the time
    task random_request();
      int choice;
      int table_code;
      int bucket;
      int slot;
      logic [13:0] index;
      logic valid;
      logic [103:0] key;
      logic [113:0] seed;
      choice = random_below(100);
      if (choice < 45) begin
        lookups(1);
      end
      else if (choice < 60) begin
        table_code = random_below(3);
        if (table_code == 2) begin
          key = known_key();
          place_hint(key, random_below(2));
        end
        install(random_key(), table_code);
      end
      else if (choice < 66) begin
        table_code = random_below(3);
        bucket = random_below(buckets_of(table_code));
        slot = random_below(SLOTS);
        index = 14'(random32());
        valid = chance(70);
        send(head_beat(table_code, bucket, slot, index, valid, chance(20)));
      end
      else if (choice < 72) begin
        send(key_beat(pick_key(50)));
      end
      else if (choice < 82) begin
        table_code = random_below(3);
        send(random_read(table_code));
      end
      else if (choice < 86) begin
        table_code = random_below(3);
        seed = DEFAULT_SEED[table_code][113:0];
        if (chance(50)) begin
          seed = random128();
        end
        send(seed_beat(table_code, seed));
        lookups(2);
        send(seed_beat(table_code, DEFAULT_SEED[table_code][113:0]));
      end
      else if (choice < 94) begin
        send(random_malformed());
      end
      else begin
        idle(1 + random_below(3));
      end
    endtask

    function logic [127:0] random_malformed();
      logic [127:0] beat;
      beat = random128();
      case (random_below(6))
        0: beat[127:124] = chance(20) ? 4'd0 : 4'(6 + random_below(10));
        1: begin
          beat[127:124] = chance(50) ? WRITE_HEAD : READ;
          beat[123:122] = 2'd3;
        end
        2: begin
          beat[127:124] = chance(50) ? WRITE_HEAD : READ;
          beat[123:122] = 2'(random_below(3));
          beat[121:110] = 12'(buckets_of(int'(beat[123:122])) + random_below(4096 -
                              buckets_of(int'(beat[123:122]))));
        end
        3: begin
          beat[127:124] = chance(50) ? WRITE_HEAD : READ;
          beat[123:122] = (SLOTS == 2) ? 2'(random_below(3)) : 2'd3;
          beat[121:110] = 12'(random_below(buckets_of(int'(beat[123:122]))));
          beat[109:108] = 2'(2 + random_below(2));
        end
        4: begin
          beat[127:124] = SEED;
          beat[123:122] = 2'd3;
        end
        default: begin
          beat[127:124] = staged ? 4'd0 : WRITE_KEY;
        end
      endcase
      return beat;
    endfunction

    // every row 0, 255 and one more of every macro
    task read_corners(input string when);
      int row;
      for (int table_code = 0; table_code < 3; table_code++) begin
        for (int group = 0; group < buckets_of(table_code) / ROWS; group++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            for (int pick = 0; pick < 3; pick++) begin
              row = (pick == 0) ? 0 : (pick == 1) ? ROWS - 1 : 1 + random_below(ROWS - 2);
              send(read_beat(table_code, group * ROWS + row, slot));
              intend('1, {READ, 124'b0}, $sformatf("READ of a cleared row %s", when));
            end
          end
        end
      end
    endtask

    // run: workload
    task run_workload();
      logic [103:0] way_keys [$];
      logic [103:0] overflow_keys [$];
      logic [103:0] hinted_keys [$];
      logic [103:0] key;
      int choice;
      int table_code;
      real rate;

      hold_reset(MINIMUM_RESET);

      // table setup
      for (int entry = 0; entry < 160; entry++) begin
        key = random_key();
        install(key, entry % 2);
        way_keys.push_back(key);
      end
      for (int entry = 0; entry < 48; entry++) begin
        key = random_key();
        place_hint(key, entry % 2);
        install(key, 2);
        overflow_keys.push_back(key);
      end
      for (int entry = 0; entry < 24; entry++) begin
        key = random_key();
        place_hint(key, entry % 2);
        hinted_keys.push_back(key);
      end
      idle(LATENCY);

      // sustained lookups, with a configuration beat now and then
      measuring = 1'b1;
      for (int beat = 0; beat < 4000; beat++) begin
        choice = random_below(1000);
        if (choice < 350) begin
          send(lookup_beat(way_keys[random_below(way_keys.size())]));
        end
        else if (choice < 520) begin
          send(lookup_beat(overflow_keys[random_below(overflow_keys.size())]));
        end
        else if (choice < 620) begin
          send(lookup_beat(hinted_keys[random_below(hinted_keys.size())]));
        end
        else if (choice < 980) begin
          send(lookup_beat(random_key()));
        end
        else if (choice < 988) begin
          table_code = random_below(3);
          send(random_read(table_code));
        end
        else if (choice < 996) begin
          key = way_keys[random_below(way_keys.size())];
          table_code = random_below(2);
          write_anywhere(table_code, key, 1'b0);
        end
        else begin
          table_code = random_below(3);
          send(seed_beat(table_code, DEFAULT_SEED[table_code][113:0]));
        end
      end
      measuring = 1'b0;
      idle(LATENCY + 2);

      rate = measured_lookups * 1000.0 / (last_measured - first_measured + period_ns);
      $display("workload: %0d lookups between %0.1f ns and %0.1f ns", measured_lookups,
               first_measured, last_measured);
      $display("FIGURE lookups_per_us %0d", int'(rate));
      finish_run();
    endtask

    // run: configuration beats in mid-traffic
    task run_config();
      logic [103:0] key;
      logic [103:0] other;
      logic [113:0] seed;
      int table_code;
      int bucket;
      int slot;
      int source_bucket;
      int source_slot;
      logic [13:0] index;

      hold_reset(MINIMUM_RESET);
      for (int entry = 0; entry < 48; entry++) begin
        install(random_key(), entry % 3 == 2 ? 1 : 0);
      end

      for (int round = 0; round < 12; round++) begin
        // WRITE_KEY then LOOKUP or READ in the next cycle
        key = random_key();
        table_code = random_below(2);
        bucket = bucket_of(key, table_code);
        slot = random_below(SLOTS);
        index = 14'(random32());
        write_entry(table_code, bucket, slot, key, index, 1'b1, 1'b0);
        send(lookup_beat(key));
        intend(HIT_FLAG | TABLE_FIELD | LOCATION_FIELD | INDEX_FIELD,
               hit_at(table_code, bucket, slot) | 128'(index), "lookup after write");
        send(head_beat(table_code, bucket, slot, index + 1, 1'b1, 1'b1));
        send(key_beat(key));
        send(read_beat(table_code, bucket, slot));
        intend(PAYLOAD_FIELD, 128'({1'b1, 1'b1, index + 14'd1, key}), "read after write");
        known_keys.push_back(key);
        lookups(3);

        // LOOKUP or READ then WRITE_KEY in the next cycle
        other = random_key();
        send(head_beat(table_code, bucket, slot, index, 1'b1, 1'b0));
        send(lookup_beat(key));
        intend(HIT_FLAG | TABLE_FIELD | LOCATION_FIELD, hit_at(table_code, bucket, slot),
               "lookup before overwrite");
        send(key_beat(other));
        send(lookup_beat(key));
        intend(HIT_FLAG, '0, "lookup after overwrite");
        send(head_beat(table_code, bucket, slot, index, 1'b0, 1'b0));
        send(read_beat(table_code, bucket, slot));
        intend(PAYLOAD_FIELD, 128'({2'b01, index, other}), "read before delete");
        send(key_beat(other));
        send(read_beat(table_code, bucket, slot));
        intend(PAYLOAD_FIELD, 128'({2'b00, index, other}), "read after delete");
        lookups(2);

        // WRITE_KEY to the overflow table then a reissued LOOKUP, and the other way round
        key = random_key();
        place_hint(key, random_below(2));
        bucket = bucket_of(key, 2);
        slot = random_below(SLOTS);
        send(head_beat(2, bucket, slot, index, 1'b1, 1'b0));
        send(lookup_beat(key));
        intend(HIT_FLAG | REISSUED_FLAG, REISSUED_FLAG, "reissued lookup before overflow write");
        send(key_beat(key));
        send(lookup_beat(key));
        intend(HIT_FLAG | REISSUED_FLAG | TABLE_FIELD | LOCATION_FIELD,
               REISSUED_FLAG | hit_at(2, bucket, slot), "reissued lookup after overflow write");
        known_keys.push_back(key);
        lookups(2);

        // SEED then LOOKUP, and LOOKUP then SEED in the next cycle
        table_code = random_below(3);
        key = known_key();
        seed = random128();
        send(lookup_beat(key));
        send(seed_beat(table_code, seed));
        send(lookup_beat(key));
        send(lookup_beat(key));
        send(seed_beat(table_code, DEFAULT_SEED[table_code][113:0]));
        send(lookup_beat(key));
        lookups(2);

        // WRITE_HEAD, WRITE_HEAD, WRITE_KEY, WRITE_KEY
        key = random_key();
        send(head_beat(0, bucket_of(key, 0), random_below(SLOTS), index, 1'b1, 1'b0));
        lookups(1);
        bucket = bucket_of(key, 1);
        slot = random_below(SLOTS);
        send(head_beat(1, bucket, slot, index, 1'b1, 1'b0));
        intend(DISCARDED_FLAG | ERROR_FLAG, DISCARDED_FLAG, "second head");
        send(key_beat(key));
        intend('1, {WRITE_KEY, 6'b0, 2'd1, 12'(bucket), 2'(slot), 102'b0}, "first key");
        send(key_beat(key));
        intend(ERROR_FLAG | CODE_FIELD, ERROR_FLAG | 128'd2, "second key");
        send(lookup_beat(key));
        intend(HIT_FLAG | TABLE_FIELD, hit_at(1, 0, 0) & (HIT_FLAG | TABLE_FIELD),
               "lookup of the second head");
        known_keys.push_back(key);

        // a malformed WRITE_HEAD then WRITE_KEY
        other = random_key();
        send(head_beat(0, bucket_of(other, 0), 0, index, 1'b1, 1'b0));
        send(head_beat(random_below(3), 4095, 0, index, 1'b1, 1'b0));
        intend(ERROR_FLAG | DISCARDED_FLAG | CODE_FIELD, ERROR_FLAG | DISCARDED_FLAG | 128'd4,
               "malformed head");
        lookups(1);
        send(key_beat(other));
        intend(ERROR_FLAG | CODE_FIELD, ERROR_FLAG | 128'd2, "key after a malformed head");
        send(lookup_beat(other));

        // a move between the ways with a lookup in every cycle, copy first
        key = random_key();
        source_bucket = bucket_of(key, 0);
        source_slot = random_below(SLOTS);
        write_entry(0, source_bucket, source_slot, key, index, 1'b1, 1'b0);
        bucket = bucket_of(key, 1);
        slot = random_below(SLOTS);
        send(head_beat(1, bucket, slot, index, 1'b1, 1'b0));
        send(lookup_beat(key));
        send(key_beat(key));
        send(lookup_beat(key));
        intend(HIT_FLAG | TABLE_FIELD, hit_at(0, 0, 0) & (HIT_FLAG | TABLE_FIELD),
               "lookup with the entry in both ways");
        send(head_beat(0, source_bucket, source_slot, index, 1'b0, 1'b0));
        send(lookup_beat(key));
        send(key_beat(key));
        send(lookup_beat(key));
        intend(HIT_FLAG | TABLE_FIELD | LOCATION_FIELD, hit_at(1, bucket, slot),
               "lookup after the move");

        // and back again, delete first
        send(head_beat(1, bucket, slot, index, 1'b0, 1'b0));
        send(lookup_beat(key));
        send(key_beat(key));
        send(lookup_beat(key));
        intend(HIT_FLAG, '0, "lookup with the entry in neither way");
        send(head_beat(0, source_bucket, source_slot, index, 1'b1, 1'b0));
        send(lookup_beat(key));
        send(key_beat(key));
        send(lookup_beat(key));
        intend(HIT_FLAG | TABLE_FIELD | LOCATION_FIELD, hit_at(0, source_bucket, source_slot),
               "lookup after the move back");
        known_keys.push_back(key);

        // hint set then cleared
        key = random_key();
        bucket = bucket_of(key, 0);
        slot = random_below(SLOTS);
        other = random_key();
        write_entry(0, bucket, slot, other, index, 1'b0, 1'b1);
        send(lookup_beat(key));
        write_entry(0, bucket, slot, other, index, 1'b0, 1'b0);
        send(lookup_beat(key));

        for (int beat = 0; beat < 40; beat++) begin
          random_request();
        end
      end
      finish_run();
    endtask

    // run: ECC
    localparam int SINGLE_ERRORS [15] = '{0, 103, 104, 117, 118, 119, 120, 121, 122, 123, 124, 125,
                                          126, 127, 51};
    logic [103:0] faulty_keys [$];

    task inject(input int table_code, input logic [127:0] mask);
      logic [103:0] key;
      int bucket;
      int slot;
      bit single;
      single = $countones(mask) == 1;
      key = random_key();
      if (table_code == 2) begin
        place_hint(key, random_below(2));
      end
      bucket = bucket_of(key, table_code);
      slot = random_below(SLOTS);
      arm_fault(key, mask);
      write_entry(table_code, bucket, slot, key, 14'(random32()), 1'b1, 1'b0);
      last_write_edge = driven_edge;
      disarm_fault();

      send(lookup_beat(key));
      if (single) begin
        intend(HIT_FLAG | TABLE_FIELD | LOCATION_FIELD | CORRECTED_FLAG,
               hit_at(table_code, bucket, slot) | CORRECTED_FLAG, "lookup of a single error");
      end
      else begin
        intend(HIT_FLAG | UNCORRECTABLE_FLAG | REISSUED_FLAG, UNCORRECTABLE_FLAG | REISSUED_FLAG,
               "lookup of a double error");
      end
      send(read_beat(table_code, bucket, slot));
      intend(CORRECTED_FLAG | UNCORRECTABLE_FLAG, single ? CORRECTED_FLAG : UNCORRECTABLE_FLAG,
             "read of an injected error");
      faulty_keys.push_back(key);
    endtask

    // Each slot of each table has a decoder of its own, so every bit position is tried in every
    // slot. One armed fault covers all slots, and their reads fill the wait before the next.
    task sweep_single_errors();
      logic [103:0] key;
      int bucket [3];
      logic [13:0] index;
      logic valid;
      key = random_key();
      for (int position = 0; position < 128; position++) begin
        arm_fault(key, 128'b1 << position);
        for (int table_code = 0; table_code < 3; table_code++) begin
          bucket[table_code] = random_below(buckets_of(table_code));
          for (int slot = 0; slot < SLOTS; slot++) begin
            index = 14'(random32());
            valid = chance(50);
            write_entry(table_code, bucket[table_code], slot, key, index, valid, chance(50));
          end
        end
        last_write_edge = driven_edge;

        for (int table_code = 0; table_code < 3; table_code++) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            send(read_beat(table_code, bucket[table_code], slot));
            intend(CORRECTED_FLAG | UNCORRECTABLE_FLAG, CORRECTED_FLAG, "read of a swept error");
          end
        end
      end
      disarm_fault();
    endtask

    task run_ecc();
      logic [127:0] masks [$];
      logic [103:0] key;
      logic [103:0] hint_key;
      int position;
      int bucket;
      int slot;

      hold_reset(MINIMUM_RESET);
      for (int entry = 0; entry < 32; entry++) begin
        install(random_key(), entry % 2);
      end

      // single errors in every field, then double errors
      foreach (SINGLE_ERRORS[entry]) begin
        masks.push_back(128'b1 << SINGLE_ERRORS[entry]);
      end
      masks.push_back(128'b1 << (1 + random_below(102)));
      masks.push_back(128'b1 << (105 + random_below(12)));
      masks.push_back(128'b11);
      masks.push_back(128'b1 << 50 | 128'b1 << 110);
      masks.push_back(128'b11 << 118);
      masks.push_back(128'b11 << 120);
      masks.push_back(128'b1 << 126 | 128'b1 << 127);
      masks.push_back(128'b1 << 7 | 128'b1 << 127);
      masks.push_back(128'b1 << 118 | 128'b1 << 125);
      position = random_below(127);
      masks.push_back(128'b11 << position);
      for (int table_code = 0; table_code < 3; table_code++) begin
        foreach (masks[mask]) begin
          inject(table_code, masks[mask]);
        end
      end

      // every injected entry again, among other traffic
      foreach (faulty_keys[entry]) begin
        send(lookup_beat(faulty_keys[entry]));
        if (entry % 4 == 0) begin
          lookups(1);
        end
      end

      // a corrected error in the only hint slot still sends the lookup on
      key = unhinted_key();
      bucket = bucket_of(key, 0);
      slot = random_below(SLOTS);
      hint_key = random_key();
      write_entry(2, bucket_of(key, 2), random_below(SLOTS), key, 14'h1234, 1'b1, 1'b0);
      arm_fault(hint_key, 128'b1 << 119);
      write_entry(0, bucket, slot, hint_key, 14'h0, 1'b1, 1'b1);
      last_write_edge = driven_edge;
      disarm_fault();
      send(lookup_beat(key));
      intend(HIT_FLAG | REISSUED_FLAG | TABLE_FIELD | CORRECTED_FLAG | UNCORRECTABLE_FLAG,
             HIT_FLAG | REISSUED_FLAG | 128'h2 << 116 | CORRECTED_FLAG,
             "lookup behind a corrected hint");

      // a double error that covers the only hint
      key = unhinted_key();
      bucket = bucket_of(key, 0);
      slot = random_below(SLOTS);
      hint_key = random_key();
      write_entry(2, bucket_of(key, 2), random_below(SLOTS), key, 14'h2345, 1'b1, 1'b0);
      arm_fault(hint_key, 128'b1 << 119 | 128'b1 << random_below(119));
      write_entry(0, bucket, slot, hint_key, 14'h0, 1'b1, 1'b1);
      last_write_edge = driven_edge;
      disarm_fault();
      send(lookup_beat(key));
      intend(HIT_FLAG | REISSUED_FLAG | TABLE_FIELD | CORRECTED_FLAG | UNCORRECTABLE_FLAG,
             HIT_FLAG | REISSUED_FLAG | 128'h2 << 116 | UNCORRECTABLE_FLAG,
             "lookup behind a hidden hint");
      send(read_beat(0, bucket, slot));
      intend(UNCORRECTABLE_FLAG | PAYLOAD_FIELD,
             UNCORRECTABLE_FLAG | (stored(0, bucket, slot) & PAYLOAD_FIELD), "read of the hint");

      // flags from a slot that is not the hit
      key = random_key();
      hint_key = random_key();
      arm_fault(hint_key, 128'b1 << 60);
      write_entry(1, bucket_of(key, 1), 0, hint_key, 14'h1, 1'b1, 1'b0);
      last_write_edge = driven_edge;
      disarm_fault();
      write_entry(0, bucket_of(key, 0), SLOTS - 1, key, 14'h3, 1'b1, 1'b0);
      send(lookup_beat(key));
      intend(HIT_FLAG | CORRECTED_FLAG | UNCORRECTABLE_FLAG, HIT_FLAG | CORRECTED_FLAG,
             "hit beside a corrected slot");
      arm_fault(hint_key, 128'b101 << 60);
      write_entry(1, bucket_of(key, 1), 0, hint_key, 14'h1, 1'b1, 1'b0);
      last_write_edge = driven_edge;
      disarm_fault();
      send(lookup_beat(key));
      intend(HIT_FLAG | CORRECTED_FLAG | UNCORRECTABLE_FLAG | REISSUED_FLAG,
             HIT_FLAG | UNCORRECTABLE_FLAG, "hit beside an uncorrectable slot");

      sweep_single_errors();
      finish_run();
    endtask

    // run: malformed beats
    task run_malformed();
      logic [103:0] key;
      logic [127:0] beat;
      int table_code;
      int bucket;
      int slot;

      hold_reset(MINIMUM_RESET);
      for (int entry = 0; entry < 24; entry++) begin
        install(random_key(), entry % 2);
      end

      // unknown opcodes
      for (int op = 0; op < 16; op++) begin
        if (op >= 1 && op <= 5) begin
          continue;
        end
        for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
          beat = random128();
          beat[127:124] = 4'(op);
          send(beat);
          intend('1, {4'(op), 1'b1, 123'b0} | 128'd1, "unknown opcode");
        end
        lookups(1);
      end

      // WRITE_KEY with nothing staged
      send(key_beat(random_key()));
      intend('1, {WRITE_KEY, 1'b1, 123'b0} | 128'd2, "key with nothing staged");

      // table code 3, ahead of a bad bucket and slot
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        bucket = random_below(4096);
        slot = random_below(4);
        beat = head_beat(3, bucket, slot, 14'(random32()), 1'b1, 1'b1);
        send(beat);
        intend('1, {WRITE_HEAD, 1'b1, 123'b0} | 128'd3, "head to table 3");
        send(read_beat(3, repeat_count == 0 ? 4095 : random_below(4096), 3));
        intend('1, {READ, 1'b1, 123'b0} | 128'd3, "read of table 3");
      end

      // buckets at and past the end of each table, with a bad slot as well where there is one
      for (table_code = 0; table_code < 3; table_code++) begin
        for (int pick = 0; pick < 4; pick++) begin
          bucket = (pick == 0) ? buckets_of(table_code) : (pick == 1) ? 4095
                 : (pick == 2) ? buckets_of(table_code) + 1
                 : buckets_of(table_code) + random_below(4096 - buckets_of(table_code));
          slot = random_below(SLOTS);
          key = random_key();
          send(head_beat(table_code, bucket, pick == 3 ? 3 : slot, 14'(random32()), 1'b1, 1'b0));
          intend('1, {WRITE_HEAD, 1'b1, 123'b0} | 128'd4, "head past the end");
          send(key_beat(key));
          intend('1, {WRITE_KEY, 1'b1, 123'b0} | 128'd2, "key after a head past the end");
          send(read_beat(table_code, bucket, slot));
          intend('1, {READ, 1'b1, 123'b0} | 128'd4, "read past the end");
          send(read_beat(table_code, bucket % buckets_of(table_code), slot));
          send(lookup_beat(key));
        end

        // the last bucket and slot are writable
        key = random_key();
        write_entry(table_code, buckets_of(table_code) - 1, SLOTS - 1, key, 14'h3fff, 1'b1, 1'b1);
        send(read_beat(table_code, buckets_of(table_code) - 1, SLOTS - 1));
        intend(PAYLOAD_FIELD, 128'({2'b11, 14'h3fff, key}), "read of the last slot");
      end

      // slots that do not exist
      if (SLOTS == 2) begin
        for (table_code = 0; table_code < 3; table_code++) begin
          for (slot = 2; slot < 4; slot++) begin
            bucket = (slot == 2) ? 0 : buckets_of(table_code) - 1;
            send(head_beat(table_code, bucket, slot, 14'(random32()), 1'b1, 1'b0));
            intend('1, {WRITE_HEAD, 1'b1, 123'b0} | 128'd5, "head to a missing slot");
            send(key_beat(random_key()));
            intend(ERROR_FLAG | CODE_FIELD, ERROR_FLAG | 128'd2, "key after a missing slot");
            send(read_beat(table_code, bucket, slot));
            intend('1, {READ, 1'b1, 123'b0} | 128'd5, "read of a missing slot");
            send(read_beat(table_code, bucket, slot - 2));
          end
        end
      end

      // hash select 3, with the seeds checked by lookups of known keys
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        beat = random128();
        beat[127:122] = {SEED, 2'd3};
        send(beat);
        intend('1, {SEED, 1'b1, 123'b0} | 128'd6, "seed select 3");
        foreach (known_keys[entry]) begin
          if (entry % 6 == repeat_count) begin
            send(lookup_beat(known_keys[entry]));
            intend(HIT_FLAG, HIT_FLAG, "lookup after seed select 3");
          end
        end
      end

      // staged heads next to malformed beats
      key = random_key();
      bucket = bucket_of(key, 0);
      send(head_beat(0, bucket, 0, 14'h0101, 1'b1, 1'b0));
      send(random_malformed() & ~(128'hf << 124) | 128'h7 << 124);
      send(seed_beat(3, random128()) | 128'h3 << 122);
      send(read_beat(3, 0, 0));
      send(key_beat(key));
      intend('1, {WRITE_KEY, 6'b0, 2'd0, 12'(bucket), 2'd0, 102'b0}, "key after other errors");
      send(head_beat(1, bucket_of(key, 1), 0, 14'h0102, 1'b1, 1'b0));
      send(head_beat(1, bucket_of(key, 1), 1, 14'h0103, 1'b1, 1'b0));
      intend('1, {WRITE_HEAD, 2'b01, 122'b0}, "second head");
      send(key_beat(key));
      send(key_beat(key));
      intend(ERROR_FLAG | CODE_FIELD, ERROR_FLAG | 128'd2, "second key");
      send(head_beat(2, 0, 0, 14'h0104, 1'b1, 1'b0));
      send(head_beat(3, 0, 0, 14'h0105, 1'b1, 1'b0));
      intend('1, {WRITE_HEAD, 2'b11, 122'b0} | 128'd3, "malformed second head");
      send(key_beat(key));
      intend(ERROR_FLAG | CODE_FIELD, ERROR_FLAG | 128'd2, "key after the malformed head");
      send(read_beat(2, 0, 0));

      // every known entry still hits, and random rows read back
      foreach (known_keys[entry]) begin
        send(lookup_beat(known_keys[entry]));
        intend(HIT_FLAG, HIT_FLAG, "final lookup");
      end
      for (table_code = 0; table_code < 3; table_code++) begin
        for (int pick = 0; pick < 8; pick++) begin
          send(random_read(table_code));
        end
      end
      for (int beat_count = 0; beat_count < 200; beat_count++) begin
        if (chance(40)) begin
          send(random_malformed());
        end
        else begin
          random_request();
        end
      end
      finish_run();
    endtask

    // run: reset
    task run_reset();
      logic [103:0] key;
      int bucket;

      // from random macro contents, a reset of exactly the minimum
      hold_reset(MINIMUM_RESET);
      send(lookup_beat(random_key()));
      intend('1, {LOOKUP, 124'b0}, "lookup in the first cycle after reset");
      read_corners("after power-up");

      for (int round = 0; round < 3; round++) begin
        // busy pipeline, then a staged head and new seeds
        for (int beat = 0; beat < 250; beat++) begin
          random_request();
        end
        for (int select = 0; select < 3; select++) begin
          send(seed_beat(select, random128()));
        end
        key = random_key();
        send(head_beat(0, bucket_of(key, 0), 0, 14'h0042, 1'b1, 1'b0));
        for (int beat = 0; beat < LATENCY + 2; beat++) begin
          if (chance(50)) begin
            send(lookup_beat(known_key()));
          end
          else begin
            send(random_read(random_below(2)));
          end
        end

        // reset mid-traffic, then LOOKUP and WRITE_KEY in the first cycles after it
        hold_reset(round == 0 ? MINIMUM_RESET : MINIMUM_RESET + random_below(40));
        send(lookup_beat(known_key()));
        intend('1, {LOOKUP, 124'b0}, "lookup in the first cycle after reset");
        send(key_beat(key));
        intend('1, {WRITE_KEY, 1'b1, 123'b0} | 128'd2, "key in the second cycle after reset");
        bucket = toeplitz(key, DEFAULT_SEED[0][113:0], WAY_BITS);
        write_entry(0, bucket, 1, key, 14'h0043, 1'b1, 1'b0);
        send(lookup_beat(key));
        intend(HIT_FLAG | LOCATION_FIELD, hit_at(0, bucket, 1), "lookup with the default seed");
        key = random_key();
        place_hint(key, 1);
        bucket = toeplitz(key, DEFAULT_SEED[2][113:0], OVERFLOW_BITS);
        write_entry(2, bucket, 0, key, 14'h0044, 1'b1, 1'b0);
        send(lookup_beat(key));
        intend(HIT_FLAG | LOCATION_FIELD, hit_at(2, bucket, 0), "overflow lookup after reset");
        read_corners("after reset in mid-traffic");
        known_keys.delete();
      end

      // a reset that starts in a reissue-heavy stretch
      for (int entry = 0; entry < 8; entry++) begin
        key = random_key();
        place_hint(key, entry % 2);
        install(key, 2);
      end
      for (int beat = 0; beat < 60; beat++) begin
        send(lookup_beat(known_key()));
      end
      hold_reset(MINIMUM_RESET);
      send(lookup_beat(known_key()));
      intend('1, {LOOKUP, 124'b0}, "lookup after the reissue stretch");
      finish_run();
    endtask

    // run: back-to-back lookups to different groups
    task run_groups();
      logic [103:0] hit_keys [3][8];
      logic [103:0] miss_keys [3][8];
      logic [103:0] key;
      logic [103:0] other;
      int groups;
      int bucket;
      bit hit;
      int chosen_group;

      hold_reset(MINIMUM_RESET);

      // groups never read since reset
      for (int table_code = 0; table_code < 2; table_code++) begin
        for (int group = 0; group < WAY_BUCKETS / ROWS; group++) begin
          send(lookup_beat(key_in_group(table_code, group)));
          intend('1, {LOOKUP, 124'b0}, "lookup of an untouched group");
        end
      end

      // one hit key and one miss key per group, the miss key's bucket full of other keys
      for (int table_code = 0; table_code < 3; table_code++) begin
        groups = buckets_of(table_code) / ROWS;
        for (int group = 0; group < groups; group++) begin
          key = key_in_group(table_code, group);
          if (table_code == 2) begin
            place_hint(key, 0);
          end
          write_anywhere(table_code, key, 1'b0);
          hit_keys[table_code][group] = key;
          key = key_in_group(table_code, group);
          if (table_code == 2) begin
            place_hint(key, 1);
          end
          bucket = bucket_of(key, table_code);
          for (int slot = 0; slot < SLOTS; slot++) begin
            other = random_key();
            write_entry(table_code, bucket, slot, other, 14'(random32()), 1'b1, 1'b0);
          end
          miss_keys[table_code][group] = key;
        end
      end
      idle(LATENCY);

      // every ordered pair of groups, directly one after the other
      for (int table_code = 0; table_code < 3; table_code++) begin
        groups = buckets_of(table_code) / ROWS;
        for (int first = 0; first < groups; first++) begin
          for (int second = 0; second < groups; second++) begin
            if (first == second && groups > 1) begin
              continue;
            end
            send(lookup_beat(hit_keys[table_code][first]));
            intend(HIT_FLAG | TABLE_FIELD | UNCORRECTABLE_FLAG,
                   HIT_FLAG | 128'(table_code) << 116, "first hit");
            send(lookup_beat(miss_keys[table_code][second]));
            intend(HIT_FLAG | UNCORRECTABLE_FLAG | CORRECTED_FLAG, '0, "miss after a hit");
            send(lookup_beat(hit_keys[table_code][second]));
            intend(HIT_FLAG | TABLE_FIELD | UNCORRECTABLE_FLAG,
                   HIT_FLAG | 128'(table_code) << 116, "hit after a miss");
            send(lookup_beat(hit_keys[table_code][first]));
            send(lookup_beat(miss_keys[table_code][first]));
            send(read_beat(table_code, bucket_of(hit_keys[table_code][second], table_code),
                           random_below(SLOTS)));
          end
        end
      end

      // all groups in turn, one lookup a cycle
      for (int beat = 0; beat < 400; beat++) begin
        hit = chance(50);
        chosen_group = random_below(buckets_of(beat % 3) / ROWS);
        key = hit ? hit_keys[beat % 3][chosen_group] : miss_keys[beat % 3][chosen_group];
        send(lookup_beat(key));
      end
      finish_run();
    endtask

    // run: directed vectors
    task run_vectors();
      logic [159:0] entry;
      int index;
      int unsigned reset_end;
      logic valid;
      logic [127:0] beat;
      logic done;

      for (int entry_index = 0; entry_index < VECTOR_DEPTH; entry_index++) begin
        stimulus[entry_index] = '1;
        vector_results[entry_index] = '1;
      end
      if (SLOTS == 4) begin
        $readmemh("tb/vectors/cases_slots4.stim.hex", stimulus);
        $readmemh("tb/vectors/cases_slots4.expect.hex", vector_results);
      end
      else begin
        $readmemh("tb/vectors/cases_slots2.stim.hex", stimulus);
        $readmemh("tb/vectors/cases_slots2.expect.hex", vector_results);
      end
      if (stimulus[0][159:152] != VECTOR_CASE || vector_results[0] === '1) begin
        fail("the vector files could not be read");
        finish_run();
      end

      vectors_active = 1'b0;
      index = 0;
      reset_end = 0;
      done = 1'b0;
      for (int unsigned cycle = 0; !done; cycle++) begin
        valid = 1'b0;
        beat = '0;
        while (stimulus[index][151:128] == cycle[23:0]) begin
          entry = stimulus[index];
          case (entry[159:152])
            VECTOR_CASE: vector_case = int'(entry[31:0]);
            VECTOR_REQUEST: begin
              valid = 1'b1;
              beat = entry[127:0];
            end
            VECTOR_RESET: reset_end = cycle + entry[31:0];
            VECTOR_FAULT_KEY: emt_sram_fault::key = entry[103:0];
            VECTOR_FAULT_ARM: begin
              emt_sram_fault::mask = entry[127:0];
              emt_sram_fault::armed = 1'b1;
            end
            VECTOR_FAULT_OFF: emt_sram_fault::armed = 1'b0;
            VECTOR_END: done = 1'b1;
            default: begin
              fail($sformatf("unknown vector entry %h", entry));
              done = 1'b1;
            end
          endcase
          index++;
          if (done) begin
            break;
          end
        end
        if (cycle < reset_end) begin
          hold_reset(1);
        end
        else if (valid) begin
          send(beat);
          check_prediction(cycle);
        end
        else begin
          idle(1);
        end
        if (cycle == 0) begin
          vector_base = driven_edge;
          vectors_active = 1'b1;
        end
      end
      idle(LATENCY + 2);
      if (vector_results[vector_pointer][159:128] != 32'hffffffff) begin
        fail($sformatf("vectors stopped at result %0d", vector_pointer));
      end
      $display("vectors: %0d cases, %0d results", vector_case, vector_pointer);
      vectors_active = 1'b0;
      finish_run();
    endtask

    // run: random traffic
    task run_random();
      logic [103:0] key;
      hold_reset(MINIMUM_RESET);
      for (int entry = 0; entry < 32; entry++) begin
        key = random_key();
        install(key, random_below(2));
      end
      for (int beat = 0; beat < 3000; beat++) begin
        random_request();
        if (beat % 1000 == 999) begin
          hold_reset(MINIMUM_RESET + random_below(8));
          known_keys.delete();
          send(lookup_beat(random_key()));
        end
      end
      finish_run();
    endtask

  endclass

  // driver
  test_sequences sequences = new;

  // Idle cycles drive random data, and reset cycles random valids as well, so that a beat that
  // must not be captured is on the bus.
  always @(negedge clk) begin
    logic valid;
    logic [127:0] beat;
    valid = next_action == ACTION_BEAT;
    if (next_action == ACTION_RESET) begin
      valid = sequences.random32() % 2 == 0;
    end
    beat = next_beat;
    if (next_action != ACTION_BEAT) begin
      beat = sequences.random128();
    end
    drive(valid, beat, next_action == ACTION_RESET);
    next_action = ACTION_IDLE;
    -> cycle_done;
  end

  // test selection

  initial begin
    string test;
    int seed;
    test = "";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    sequences.mix_seed(seed);
    model_clear();
    $display("cedar_emt_tb: test %s, SLOTS %0d, seed %0d, period %0.4f ns", test, SLOTS, seed,
             period_ns);
    case (test)
      "workload": sequences.run_workload();
      "config": sequences.run_config();
      "ecc": sequences.run_ecc();
      "malformed": sequences.run_malformed();
      "reset": sequences.run_reset();
      "groups": sequences.run_groups();
      "vectors": sequences.run_vectors();
      "random": sequences.run_random();
      default: begin
        fail($sformatf("unknown test '%s'", test));
        sequences.finish_run();
      end
    endcase
  end

  // watchdog
  always @(posedge clk) begin
    if (edge_count == WATCHDOG_EDGES) begin
      $display("BENCH FAIL: watchdog, no end after %0d cycles", WATCHDOG_EDGES);
      $error("watchdog");
      $finish;
    end
  end

endmodule
