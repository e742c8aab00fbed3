`timescale 1ns/1ps

// Top-level testbench of rgr. It drives the request link and the register ring, and a reference
// model of the interface rules checks every response beat and every ring answer as it leaves.
module rgr_tb;

  // clocks and resets
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  real period_ns = 1.111;
  real clk_high_ns;
  real clk_low_ns;

  // request link
  logic req_valid = 0;
  wire req_ready;
  logic req_first = 0;
  logic [27:0] req_hdr = 0;
  logic [255:0] req_data = 0;
  logic req_last = 0;

  // response link
  wire rsp_valid;
  logic rsp_ready = 1;
  wire [14:0] rsp_hdr;
  wire [255:0] rsp_data;
  wire rsp_last;

  // register ring
  logic ring_in_valid = 0;
  logic ring_in_resp = 0;
  logic ring_in_write = 0;
  logic ring_in_error = 0;
  logic [7:0] ring_in_hops = 0;
  logic [7:0] ring_in_addr = 0;
  logic [31:0] ring_in_data = 0;
  wire ring_out_valid;
  wire ring_out_resp;
  wire ring_out_write;
  wire ring_out_error;
  wire [7:0] ring_out_hops;
  wire [7:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire [16:0] scan_out;

  rgr dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_first(req_first),
    .req_hdr(req_hdr),
    .req_data(req_data),
    .req_last(req_last),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_hdr(rsp_hdr),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .ring_in_valid(ring_in_valid),
    .ring_in_resp(ring_in_resp),
    .ring_in_write(ring_in_write),
    .ring_in_error(ring_in_error),
    .ring_in_hops(ring_in_hops),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_resp(ring_out_resp),
    .ring_out_write(ring_out_write),
    .ring_out_error(ring_out_error),
    .ring_out_hops(ring_out_hops),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  localparam int GRANULES = 2048;
  localparam int SOURCES = 16;
  localparam logic [1:0] OP_GET = 2'd0;
  localparam logic [1:0] OP_PUT = 2'd1;
  localparam logic [1:0] OP_FENCE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // register word addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_BIST_FAIL = 8'h03;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h04;
  localparam logic [7:0] REG_PUT_COUNT = 8'h05;
  localparam logic [7:0] REG_GET_COUNT = 8'h06;
  localparam logic [7:0] REG_FENCE_COUNT = 8'h07;
  localparam logic [7:0] REG_SCRATCH = 8'h08;
  localparam logic [31:0] ID_VALUE = 32'h5247_5201;

  string test_name = "stream";
  int seed = 1;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint watchdog_limit = 100000;

  // The first failure ends the run. Code of the same time step still runs after $finish, so
  // later failures stay quiet and the pass line is never printed.
  bit failed = 0;

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (clk cycle %0d, %0t ns)", test_name, reason, cycle, $realtime);
    failed = 1;
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // Request driver
  // ------------------------------------------------------------------

  typedef struct {
    logic [27:0] hdr;
    int beats;
    logic [1023:0] data;
    int gap;
    int beat_gap;
    int wait_for;
    bit no_first;
    bit no_last;
  } message_t;

  message_t send_queue[$];
  message_t drive_message;
  int drive_beat = -1;
  int drive_delay = 0;
  bit toggle_idle = 0;
  logic [31:0] ready_state = 32'h2;

  // message answers, by acceptance order
  int next_id = 0;
  int lowest_unanswered = 0;
  bit answered[int];

  // Stimulus construction lives in a class because Verilator copies a module task or function
  // into every place that calls it, and the tests call these from hundreds of places.
  class stimulus;
    static logic [31:0] prng_state = 32'h1;
    static logic [31:0] fresh_count = 0;
    static logic [31:0] fresh_key = 0;
    static logic [127:0] virus_pattern = {64{2'b01}};
    static logic [15:0] virus_tag = 0;

    static function logic [31:0] xorshift(input logic [31:0] x);
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      return x;
    endfunction

    static function void set_seed(input int seed);
      prng_state = mix32(32'(seed) ^ 32'h5eed_0001);
      fresh_key = 32'hfeed0000 ^ 32'(seed);
    endfunction

    static function int random_below(input int limit);
      prng_state = xorshift(prng_state);
      return int'(prng_state % 32'(limit));
    endfunction

    // same data function as model/rgr_ref.py
    static function logic [31:0] mix32(input logic [31:0] x);
      x = x ^ (x >> 16);
      x = x * 32'h7feb352d;
      x = x ^ (x >> 15);
      x = x * 32'h846ca68b;
      x = x ^ (x >> 16);
      return x;
    endfunction

    static function logic [127:0] granule_value(input logic [31:0] key, input logic [31:0] message, input int granule);
      logic [127:0] value;
      logic [31:0] word;
      for (int i = 0; i < 4; i++) begin
        word = (key * 32'h9e3779b9) ^ (message * 32'h85ebca6b) ^ (32'(granule) * 32'hc2b2ae35) ^ 32'(i);
        value[32*i +: 32] = mix32(word);
      end
      return value;
    endfunction

    // Fresh put data never repeats within a run, so a stale read cannot match by chance.
    static function logic [127:0] fresh_value();
      fresh_count++;
      return granule_value(fresh_key, fresh_count, 0);
    endfunction

    static function logic [1023:0] junk_data();
      logic [1023:0] data;
      for (int i = 0; i < 8; i++)
        data[128*i +: 128] = granule_value(32'h6a756e6b, 32'(random_below(1 << 30)), i);
      return data;
    endfunction

    static function logic [27:0] make_hdr(input logic [1:0] opcode, input int source, input int tag, input int addr, input int granules);
      return {opcode, 4'(source), 8'(tag), 11'(addr), 3'(granules - 1)};
    endfunction

    static function message_t make_get(input int source, input int tag, input int addr, input int granules);
      message_t message;
      message.hdr = make_hdr(OP_GET, source, tag, addr, granules);
      message.beats = 1;
      message.data = junk_data();
      message.gap = 0;
      message.beat_gap = 0;
      message.wait_for = -1;
      return message;
    endfunction

    static function message_t make_fence(input int source, input int tag);
      message_t message;
      message = make_get(source, tag, random_below(GRANULES), 1 + random_below(8));
      message.hdr[27:26] = OP_FENCE;
      return message;
    endfunction

    static function message_t make_put(input int source, input int tag, input int addr, input int granules);
      message_t message;
      message = make_get(source, tag, addr, granules);
      message.hdr[27:26] = OP_PUT;
      message.beats = (granules + 1) / 2;
      for (int i = 0; i < granules; i++)
        message.data[128*i +: 128] = fresh_value();
      return message;
    endfunction

    static function message_t make_reserved(input int source, input int tag, input int beats);
      message_t message;
      message = make_get(source, tag, random_below(GRANULES), 1 + random_below(8));
      message.hdr[27:26] = OP_RESERVED;
      message.beats = beats;
      return message;
    endfunction

    // Random mixed traffic inside [base, base + span), without range errors.
    static function message_t random_message(input int base, input int span);
      int granules = 1 + random_below(8);
      int addr = base + random_below(span - granules + 1);
      int source = random_below(SOURCES);
      int tag = random_below(256);
      int kind = random_below(10);
      message_t message;
      if (kind < 4)
        message = make_put(source, tag, addr, granules);
      else if (kind < 9)
        message = make_get(source, tag, addr, granules);
      else
        message = make_fence(source, tag);
      message.gap = random_below(4) == 0 ? random_below(3) : 0;
      return message;
    endfunction

    // Every virus put inverts the previous one, with a small tag in the low bits so that stale
    // data can still be told apart.
    static function message_t virus_put(input int source, input int addr);
      message_t message = make_put(source, virus_tag[7:0], addr, 2);
      virus_pattern = ~virus_pattern;
      virus_tag++;
      message.data[127:0] = virus_pattern ^ {112'd0, virus_tag};
      message.data[255:128] = virus_pattern ^ {112'd0, ~virus_tag};
      return message;
    endfunction
  endclass

  function automatic int random_below(input int limit);
    return stimulus::random_below(limit);
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] x);
    return stimulus::mix32(x);
  endfunction

  function automatic logic [27:0] make_hdr(input logic [1:0] opcode, input int source, input int tag, input int addr, input int granules);
    return stimulus::make_hdr(opcode, source, tag, addr, granules);
  endfunction

  function automatic message_t make_get(input int source, input int tag, input int addr, input int granules);
    return stimulus::make_get(source, tag, addr, granules);
  endfunction

  function automatic message_t make_put(input int source, input int tag, input int addr, input int granules);
    return stimulus::make_put(source, tag, addr, granules);
  endfunction

  function automatic message_t make_fence(input int source, input int tag);
    return stimulus::make_fence(source, tag);
  endfunction

  function automatic message_t make_reserved(input int source, input int tag, input int beats);
    return stimulus::make_reserved(source, tag, beats);
  endfunction

  function automatic message_t random_message(input int base, input int span);
    return stimulus::random_message(base, span);
  endfunction

  function automatic void send(input message_t message);
    send_queue.push_back(message);
  endfunction

  function automatic bit driver_idle();
    return send_queue.size() == 0 && drive_beat < 0 && !req_valid;
  endfunction

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      drive_beat++;
      drive_delay = drive_message.beat_gap;
      if (drive_beat == drive_message.beats)
        drive_beat = -1;
    end
    if (drive_beat < 0 && send_queue.size() != 0) begin
      drive_message = send_queue.pop_front();
      drive_beat = 0;
      drive_delay = drive_message.gap;
    end

    // A presented beat stays on the link until it is taken.
    if (req_valid && !req_ready) begin
    end else if (drive_beat >= 0 && drive_delay == 0
                 && (drive_beat > 0 || drive_message.wait_for < lowest_unanswered)) begin
      req_valid <= 1;
      req_first <= drive_beat == 0 && !drive_message.no_first;
      req_hdr <= drive_beat == 0 ? drive_message.hdr : ~drive_message.hdr;
      req_data <= drive_message.data[256*drive_beat +: 256];
      req_last <= drive_beat == drive_message.beats - 1 && !drive_message.no_last;
    end else begin
      if (drive_delay > 0)
        drive_delay--;
      toggle_idle = !toggle_idle;
      req_valid <= 0;
      req_first <= toggle_idle;
      req_last <= toggle_idle;
      req_hdr <= ~req_hdr;
      req_data <= ~req_data;
    end
  end

  // ------------------------------------------------------------------
  // Response ready
  // ------------------------------------------------------------------

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_QUARTER = 2;
  localparam int READY_LOW = 3;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;

  always @(posedge clk) begin
    ready_state = stimulus::xorshift(ready_state);
    case (ready_mode)
      READY_ALWAYS: rsp_ready <= 1;
      READY_RANDOM: rsp_ready <= int'(ready_state % 100) < ready_percent;
      READY_QUARTER: rsp_ready <= cycle % 4 == 3;
      default: rsp_ready <= 0;
    endcase
  end

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------

  // Each granule keeps the writes that an outstanding get may still return. A get must return the
  // last write that arrived before it, or any write that arrived after it, granule by granule.
  // Writes that share one sequence number are alternatives, as left by a core reset.
  typedef struct {
    int seq;
    bit known;
    logic [127:0] value;
  } write_t;

  typedef struct {
    int seq;
    int id;
    logic [1:0] kind;
    bit error;
    int source;
    logic [7:0] tag;
    int addr;
    int granules;
    int beats;
    longint hdr_cycle;
  } expect_t;

  typedef struct {
    int seq;
    int source;
    int addr;
    int granules;
  } put_record_t;

  write_t history[GRANULES][$];
  expect_t expected[SOURCES][$];
  put_record_t unfenced[$];
  bit sticky[SOURCES];
  int seq_count = 0;

  // ingress parse
  localparam int PARSE_HEADER = 0;
  localparam int PARSE_PUT = 1;
  localparam int PARSE_DROP_PUT = 2;
  localparam int PARSE_DROP_RESERVED = 3;
  int parse_state = PARSE_HEADER;
  int parse_beats_left = 0;
  int parse_beat = 0;
  put_record_t parse_put;
  logic [127:0] parse_values[8];

  // counters as the ring reports them
  int count_error = 0;
  int count_put = 0;
  int count_get = 0;
  int count_fence = 0;
  int discarded_beats = 0;

  // response side
  expect_t rsp_current;
  bit rsp_in_message = 0;
  int rsp_beat = 0;
  int answered_per_source[SOURCES];
  int last_latency = 0;
  int unchecked_granules = 0;
  int checked_granules = 0;
  longint rsp_beat_count = 0;
  real rsp_beat_time[4096];
  longint req_beat_count = 0;
  longint get_granules_read = 0;
  longint put_granules_written = 0;

  // first answer to a range of messages
  int watch_first_id = -1;
  int watch_last_id = -1;
  longint watch_header_cycles[$];
  longint watch_answer_cycle = -1;

  // BIST as seen at the request port
  bit bist_expected = 0;
  int ready_low_run = 0;
  int bist_runs_seen = 0;
  logic ready_before = 0;
  longint ready_fell_at = 0;
  longint ready_rose_at = 0;

  function automatic void mark_answered(input int id);
    answered[id] = 1;
    while (answered.exists(lowest_unanswered)) begin
      answered.delete(lowest_unanswered);
      lowest_unanswered++;
    end
  endfunction

  function automatic int oldest_outstanding();
    int oldest = seq_count + 1;
    for (int s = 0; s < SOURCES; s++)
      if (expected[s].size() != 0 && expected[s][0].seq < oldest)
        oldest = expected[s][0].seq;
    if (rsp_in_message && rsp_current.seq < oldest)
      oldest = rsp_current.seq;
    return oldest;
  endfunction

  function automatic int group_start(input int granule, input int index);
    while (index > 0 && history[granule][index - 1].seq == history[granule][index].seq)
      index--;
    return index;
  endfunction

  function automatic int last_before(input int granule, input int seq);
    for (int i = history[granule].size() - 1; i >= 0; i--)
      if (history[granule][i].seq < seq)
        return i;
    return -1;
  endfunction

  function automatic void record_write(input int granule, input int seq, input bit known, input logic [127:0] value, input int oldest);
    write_t entry;
    int keep;
    entry.seq = seq;
    entry.known = known;
    entry.value = value;
    history[granule].push_back(entry);
    keep = last_before(granule, oldest);
    if (keep > 0) begin
      keep = group_start(granule, keep);
      repeat (keep)
        void'(history[granule].pop_front());
    end
  endfunction

  function automatic void forget_all();
    int seq = seq_count++;
    int oldest = oldest_outstanding();
    for (int g = 0; g < GRANULES; g++)
      record_write(g, seq, 0, '0, oldest);
    unfenced.delete();
  endfunction

  // A granule of a put in flight at a core reset holds its old or its new data. Every value
  // from the last write before the first such put onwards becomes an alternative.
  function automatic void forget_unfenced();
    int seq = seq_count++;
    int oldest = oldest_outstanding();
    int first_put[int];
    int base;
    write_t alternatives[$];
    foreach (unfenced[i])
      for (int k = 0; k < unfenced[i].granules; k++)
        if (!first_put.exists(unfenced[i].addr + k) || unfenced[i].seq < first_put[unfenced[i].addr + k])
          first_put[unfenced[i].addr + k] = unfenced[i].seq;
    foreach (first_put[g]) begin
      base = last_before(g, first_put[g]);
      alternatives.delete();
      if (base < 0)
        alternatives.push_back('{seq: seq, known: 0, value: '0});
      else
        for (int i = group_start(g, base); i < history[g].size(); i++)
          alternatives.push_back(history[g][i]);
      foreach (alternatives[i])
        record_write(g, seq, alternatives[i].known, alternatives[i].value, oldest);
    end
    unfenced.delete();
  endfunction

  function automatic void complete_put();
    int oldest = oldest_outstanding();
    for (int k = 0; k < parse_put.granules; k++)
      record_write(parse_put.addr + k, parse_put.seq, 1, parse_values[k], oldest);
    put_granules_written += parse_put.granules;
  endfunction

  function automatic void model_header(input logic [27:0] hdr, input logic [255:0] data, input bit last);
    logic [1:0] opcode = hdr[27:26];
    int source = hdr[25:22];
    int addr = hdr[13:3];
    int granules = hdr[2:0] + 1;
    bit range_error = addr + granules - 1 > GRANULES - 1;
    int id = next_id++;
    int seq = seq_count++;
    expect_t entry;

    // A header that follows a long ingress stall during a BIST request is the first after BIST.
    if (bist_expected && ready_low_run >= 1500) begin
      for (int s = 0; s < SOURCES; s++)
        if (expected[s].size() != 0)
          fail($sformatf("BIST ran with source %0d still owed %0d answers", s, expected[s].size()));
      if (rsp_in_message)
        fail("BIST ran in the middle of a response message");
      forget_all();
      seq = seq_count++;
      bist_expected = 0;
      bist_runs_seen++;
    end

    entry.seq = seq;
    entry.id = id;
    entry.source = source;
    entry.tag = hdr[21:14];
    entry.addr = addr;
    entry.granules = granules;
    entry.hdr_cycle = cycle;
    if (id >= watch_first_id && id <= watch_last_id)
      watch_header_cycles.push_back(cycle);

    case (opcode)
      OP_GET: begin
        entry.kind = 0;
        entry.error = range_error;
        entry.beats = range_error ? 1 : (granules + 1) / 2;
        expected[source].push_back(entry);
        if (range_error)
          count_error++;
        else
          count_get++;
      end
      OP_FENCE: begin
        entry.kind = 1;
        entry.error = sticky[source];
        entry.beats = 1;
        sticky[source] = 0;
        expected[source].push_back(entry);
        count_fence++;
      end
      OP_PUT: begin
        mark_answered(id);
        if (range_error) begin
          count_error++;
          sticky[source] = 1;
          parse_beats_left = (granules + 1) / 2 - 1;
          if (parse_beats_left != 0)
            parse_state = PARSE_DROP_PUT;
        end else begin
          count_put++;
          parse_put.seq = seq;
          parse_put.source = source;
          parse_put.addr = addr;
          parse_put.granules = granules;
          unfenced.push_back(parse_put);
          parse_values[0] = data[127:0];
          parse_values[1] = data[255:128];
          parse_beat = 1;
          parse_beats_left = (granules + 1) / 2 - 1;
          if (parse_beats_left == 0)
            complete_put();
          else
            parse_state = PARSE_PUT;
        end
      end
      default: begin
        mark_answered(id);
        count_error++;
        sticky[source] = 1;
        if (!last)
          parse_state = PARSE_DROP_RESERVED;
      end
    endcase
  endfunction

  function automatic void model_request_beat(input bit first, input logic [27:0] hdr, input logic [255:0] data, input bit last);
    req_beat_count++;
    case (parse_state)
      PARSE_HEADER: begin
        if (first)
          model_header(hdr, data, last);
        else
          discarded_beats++;
      end
      PARSE_PUT: begin
        parse_values[2*parse_beat] = data[127:0];
        parse_values[2*parse_beat + 1] = data[255:128];
        parse_beat++;
        parse_beats_left--;
        if (parse_beats_left == 0) begin
          complete_put();
          parse_state = PARSE_HEADER;
        end
      end
      PARSE_DROP_PUT: begin
        parse_beats_left--;
        if (parse_beats_left == 0)
          parse_state = PARSE_HEADER;
      end
      default: begin
        if (last)
          parse_state = PARSE_HEADER;
      end
    endcase
  endfunction

  function automatic void check_granule(input int granule, input int seq, input logic [127:0] seen, input int source, input int tag);
    int base = last_before(granule, seq);
    if (base < 0) begin
      unchecked_granules++;
      return;
    end
    for (int i = group_start(granule, base); i < history[granule].size(); i++)
      if (!history[granule][i].known) begin
        unchecked_granules++;
        return;
      end else if (seen === history[granule][i].value) begin
        checked_granules++;
        return;
      end
    fail($sformatf("get source %0d tag %0d granule %0d: expected %h, seen %h",
                   source, tag, granule, history[granule][base].value, seen));
  endfunction

  function automatic void confirm_fence(input int source, input int seq);
    put_record_t kept[$];
    foreach (unfenced[i])
      if (unfenced[i].source != source || unfenced[i].seq > seq)
        kept.push_back(unfenced[i]);
    unfenced = kept;
  endfunction

  // file comparison for the random runs
  bit file_check = 0;
  int file_base_id = 0;
  logic [303:0] case_responses[0:16383];
  int file_expected[SOURCES][$];

  function automatic void file_response_beat(input logic [14:0] hdr, input logic [255:0] data, input bit last);
    int source = hdr[11:8];
    int index;
    logic [303:0] word;
    if (file_expected[source].size() == 0)
      fail($sformatf("source %0d answered beyond the reference model's responses", source));
    index = file_expected[source].pop_front();
    word = case_responses[index];
    if (word[303:288] != 16'(rsp_current.id - file_base_id))
      fail($sformatf("source %0d: reference file expects message %0d, bench model message %0d",
                     source, word[303:288], rsp_current.id - file_base_id));
    if (hdr !== word[270:256] || last !== word[272])
      fail($sformatf("source %0d message %0d: reference header %h last %0d, seen %h last %0d",
                     source, word[303:288], word[270:256], word[272], hdr, last));
    if (word[273] && data[127:0] !== word[127:0])
      fail($sformatf("source %0d message %0d slot 0: reference %h, seen %h", source, word[303:288], word[127:0], data[127:0]));
    if (word[274] && data[255:128] !== word[255:128])
      fail($sformatf("source %0d message %0d slot 1: reference %h, seen %h", source, word[303:288], word[255:128], data[255:128]));
  endfunction

  function automatic void model_response_beat(input logic [14:0] hdr, input logic [255:0] data, input bit last);
    int source = hdr[11:8];
    int beat;
    logic [127:0] slot;
    int granule;

    if (!rsp_in_message) begin
      if (expected[source].size() == 0)
        fail($sformatf("response for source %0d tag %0d without a request", source, hdr[7:0]));
      rsp_current = expected[source].pop_front();
      rsp_beat = 0;
      rsp_in_message = 1;
      if (rsp_current.id >= watch_first_id && rsp_current.id <= watch_last_id && watch_answer_cycle < 0)
        watch_answer_cycle = cycle;
      if (rsp_current.kind == 0 && !rsp_current.error)
        last_latency = int'(cycle - rsp_current.hdr_cycle);
    end else if (source != rsp_current.source) begin
      fail($sformatf("source %0d beat inside the message of source %0d tag %0d", source, rsp_current.source, rsp_current.tag));
    end
    beat = rsp_beat;

    if (hdr[14:13] !== rsp_current.kind || hdr[7:0] !== rsp_current.tag)
      fail($sformatf("source %0d: expected kind %0d tag %0d, seen kind %0d tag %0d",
                     source, rsp_current.kind, rsp_current.tag, hdr[14:13], hdr[7:0]));
    if (hdr[12] !== rsp_current.error)
      fail($sformatf("source %0d tag %0d kind %0d: expected error %0d, seen %0d",
                     source, rsp_current.tag, rsp_current.kind, rsp_current.error, hdr[12]));
    if (last !== (beat == rsp_current.beats - 1))
      fail($sformatf("source %0d tag %0d beat %0d of %0d: rsp_last %0d",
                     source, rsp_current.tag, beat, rsp_current.beats, last));

    for (int half = 0; half < 2; half++) begin
      slot = data[128*half +: 128];
      granule = 2 * beat + half;
      if (rsp_current.kind == 0 && !rsp_current.error && granule < rsp_current.granules) begin
        check_granule(rsp_current.addr + granule, rsp_current.seq, slot, source, rsp_current.tag);
        get_granules_read++;
      end else if (slot !== '0) begin
        fail($sformatf("source %0d tag %0d beat %0d slot %0d must be zero, seen %h",
                       source, rsp_current.tag, beat, half, slot));
      end
    end

    if (file_check)
      file_response_beat(hdr, data, last);

    rsp_beat_time[rsp_beat_count % 4096] = $realtime;
    rsp_beat_count++;
    rsp_beat++;
    if (last) begin
      rsp_in_message = 0;
      answered_per_source[source]++;
      if (rsp_current.kind == 1)
        confirm_fence(source, rsp_current.seq);
      mark_answered(rsp_current.id);
    end
  endfunction

  // Called once the synchronized core reset is certainly active: every owed answer is lost, and
  // granules of puts that no fence confirmed may hold anything. With BIST requested the march may
  // have begun, which the ports do not show, so then the whole segment is unknown.
  function automatic void model_core_reset();
    expect_t lost;
    for (int s = 0; s < SOURCES; s++) begin
      while (expected[s].size() != 0) begin
        lost = expected[s].pop_front();
        mark_answered(lost.id);
      end
      sticky[s] = 0;
    end
    count_error = 0;
    count_put = 0;
    count_get = 0;
    count_fence = 0;
    if (rsp_in_message)
      mark_answered(rsp_current.id);
    rsp_in_message = 0;
    forget_unfenced();
    if (bist_expected)
      forget_all();
    parse_state = PARSE_HEADER;
    bist_expected = 0;
  endfunction

  function automatic int outstanding();
    int total = rsp_in_message;
    for (int s = 0; s < SOURCES; s++)
      total += expected[s].size();
    return total;
  endfunction

  // ------------------------------------------------------------------
  // Port monitor
  // ------------------------------------------------------------------

  int reset_low_cycles = 0;
  bit reset_seen = 0;
  bit rsp_held = 0;
  logic [14:0] held_hdr;
  logic held_last;
  logic [255:0] held_data;
  longint req_stall_cycles = 0;
  longint put_stall_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit)
      fail("watchdog time-out");

    if (!rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles > 8 && req_ready !== 1'b0)
        fail("req_ready high while the core is in reset");
      if (reset_low_cycles > 8 && rsp_valid !== 1'b0)
        fail("rsp_valid high while the core is in reset");
      if (reset_low_cycles == 8) begin
        model_core_reset();
        reset_seen = 1;
      end
    end else begin
      reset_low_cycles = 0;
    end

    if (reset_seen && rst_n) begin
      if ($isunknown({req_ready, rsp_valid}))
        fail("unknown req_ready or rsp_valid after reset");
      if (rsp_valid && $isunknown({rsp_hdr, rsp_last}))
        fail("unknown response header after reset");
    end

    // a beat offered on the response link stays until it is taken
    if (rsp_held && rst_n && reset_low_cycles == 0
        && (!rsp_valid || rsp_hdr !== held_hdr || rsp_last !== held_last || rsp_data !== held_data))
      fail("response beat changed or withdrawn before rsp_ready");
    rsp_held = rsp_valid && !rsp_ready && rst_n;
    held_hdr = rsp_hdr;
    held_last = rsp_last;
    held_data = rsp_data;

    // Outputs mean nothing until the first reset has acted.
    if (reset_seen && rsp_valid && rsp_ready)
      model_response_beat(rsp_hdr, rsp_data, rsp_last);
    if (reset_seen && req_valid && req_ready)
      model_request_beat(req_first, req_hdr, req_data, req_last);

    if (req_ready === 1'b0)
      ready_low_run++;
    else
      ready_low_run = 0;
    if (ready_before === 1'b1 && req_ready === 1'b0)
      ready_fell_at = cycle;
    if (ready_before === 1'b0 && req_ready === 1'b1)
      ready_rose_at = cycle;
    ready_before = req_ready;
    if (req_valid && !req_ready)
      req_stall_cycles++;
    if (req_valid && !req_ready && req_first && req_hdr[27:26] == OP_PUT)
      put_stall_cycles++;
  end

  // ------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------

  typedef struct packed {
    logic resp;
    logic write;
    logic error;
    logic [7:0] hops;
    logic [7:0] addr;
    logic [31:0] data;
  } ring_packet_t;

  ring_packet_t ring_send_queue[$];
  ring_packet_t ring_received[$];
  longint ring_received_cycle[$];
  longint ring_sent_cycle = 0;
  int ring_reset_low_cycles = 0;
  bit ring_reset_seen = 0;

  always @(posedge ring_clk) begin
    ring_packet_t packet;
    ring_cycle <= ring_cycle + 1;

    if (!ring_rst_n)
      ring_reset_low_cycles++;
    else
      ring_reset_low_cycles = 0;
    if (ring_reset_low_cycles > 3 && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while the ring is in reset");
    if (ring_reset_low_cycles == 4)
      ring_reset_seen = 1;
    if (ring_reset_seen && ring_rst_n && $isunknown(ring_out_valid))
      fail("unknown ring_out_valid after reset");

    if (ring_reset_seen && ring_out_valid) begin
      ring_received.push_back({ring_out_resp, ring_out_write, ring_out_error, ring_out_hops, ring_out_addr, ring_out_data});
      ring_received_cycle.push_back(ring_cycle);
    end

    if (ring_send_queue.size() != 0) begin
      packet = ring_send_queue.pop_front();
      ring_in_valid <= 1;
      {ring_in_resp, ring_in_write, ring_in_error, ring_in_hops, ring_in_addr, ring_in_data} <= packet;
      ring_sent_cycle <= ring_cycle;
    end else begin
      ring_in_valid <= 0;
      ring_in_resp <= ~ring_in_resp;
      ring_in_write <= ~ring_in_write;
      ring_in_hops <= ~ring_in_hops;
      ring_in_addr <= ~ring_in_addr;
      ring_in_data <= ~ring_in_data;
    end
  end

  function automatic ring_packet_t ring_request(input bit write, input logic [7:0] addr, input logic [31:0] data);
    ring_packet_t packet;
    packet.resp = 0;
    packet.write = write;
    packet.error = 0;
    packet.hops = 0;
    packet.addr = addr;
    packet.data = data;
    return packet;
  endfunction

  // One access to this node at a time, made by a single agent process so that the access code
  // exists once in the compiled bench.
  bit ring_call_write;
  logic [7:0] ring_call_addr;
  logic [31:0] ring_call_data;
  logic [31:0] ring_call_result;
  bit ring_call_error;
  int ring_calls_started = 0;
  int ring_calls_done = 0;

  initial begin : ring_agent
    ring_packet_t packet;
    int waited;
    forever begin
      wait (ring_calls_started != ring_calls_done);
      ring_send_queue.push_back(ring_request(ring_call_write, ring_call_addr, ring_call_data));
      ring_call_error = 1;
      ring_call_result = 0;
      waited = 0;
      while (ring_received.size() == 0 && waited <= 200) begin
        @(posedge ring_clk);
        waited++;
      end
      if (ring_received.size() == 0) begin
        fail($sformatf("no ring answer for %s of address %h", ring_call_write ? "write" : "read", ring_call_addr));
      end else begin
        packet = ring_received.pop_front();
        void'(ring_received_cycle.pop_front());
        if (packet.resp !== 1'b1 || packet.hops !== 8'd0 || packet.write !== ring_call_write || packet.addr !== ring_call_addr)
          fail($sformatf("ring answer %h does not match the %s of address %h", packet,
                         ring_call_write ? "write" : "read", ring_call_addr));
        if (ring_call_write && !packet.error && packet.data !== ring_call_data)
          fail($sformatf("ring write answer data %h, written %h", packet.data, ring_call_data));
        ring_call_result = packet.data;
        ring_call_error = packet.error;
      end
      ring_calls_done++;
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error);
    ring_call_write = write;
    ring_call_addr = addr;
    ring_call_data = data;
    ring_calls_started++;
    wait (ring_calls_done == ring_calls_started);
    read_data = ring_call_result;
    error = ring_call_error;
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] value);
    bit error;
    ring_access(0, addr, 0, value, error);
    if (error)
      fail($sformatf("ring read of address %h answered with an error", addr));
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] echo;
    bit error;
    ring_access(1, addr, value, echo, error);
    if (error)
      fail($sformatf("ring write of address %h answered with an error", addr));
  endtask

  task automatic ring_expect(input logic [7:0] addr, input logic [31:0] value, input string what);
    logic [31:0] seen;
    ring_read(addr, seen);
    if (seen !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, seen, value));
  endtask

  task automatic check_counters(input string what);
    ring_expect(REG_ERROR_COUNT, count_error, {what, " ERROR_COUNT"});
    ring_expect(REG_PUT_COUNT, count_put, {what, " PUT_COUNT"});
    ring_expect(REG_GET_COUNT, count_get, {what, " GET_COUNT"});
    ring_expect(REG_FENCE_COUNT, count_fence, {what, " FENCE_COUNT"});
  endtask

  // ------------------------------------------------------------------
  // Common steps
  // ------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_quiet(input int limit, input string what);
    int waited = 0;
    while (!(driver_idle() && outstanding() == 0)) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d answers owed and %0d messages unsent after %0d cycles",
                       what, outstanding(), send_queue.size() + (drive_beat >= 0), limit));
    end
    wait_cycles(4);
  endtask

  task automatic wait_sent(input int limit, input string what);
    int waited = 0;
    while (!driver_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s: %0d messages unsent after %0d cycles", what, send_queue.size() + (drive_beat >= 0), limit));
    end
  endtask

  task automatic reset_both();
    rst_n = 0;
    ring_rst_n = 0;
    wait_cycles(20);
    wait_ring_cycles(5);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    wait_cycles(40);
  endtask

  task automatic fill_region(input int base, input int count, input int source);
    for (int addr = base; addr < base + count; addr += 8)
      send(make_put((source + addr / 8) % SOURCES, addr / 8, addr, base + count - addr < 8 ? base + count - addr : 8));
    for (int s = 0; s < SOURCES; s++)
      send(make_fence(s, 200 + s));
    wait_quiet(20000, "filling the segment");
  endtask

  function automatic int pick_source();
    return random_below(SOURCES);
  endfunction

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  real stream_window_gbps;

  task automatic stream_phase(input bit all_sources, input string label);
    longint first_beat;
    real start_ns;
    real end_ns;
    int window = 400;
    wait_quiet(5000, "before the stream");
    first_beat = rsp_beat_count;
    for (int i = 0; i < 240; i++)
      send(make_get(all_sources ? i % SOURCES : 3, i, random_below(1024 - 3), 4));
    wait_quiet(5000, "stream");
    if (rsp_beat_count - first_beat != 480)
      fail($sformatf("stream returned %0d beats, expected 480", rsp_beat_count - first_beat));
    start_ns = rsp_beat_time[(first_beat + 40) % 4096];
    end_ns = rsp_beat_time[(first_beat + 40 + window) % 4096];
    stream_window_gbps = 32.0 * window / (end_ns - start_ns);
    $display("FIGURE stream_%s_gbps %0.3f", label, stream_window_gbps);
  endtask

  task automatic test_stream();
    real worst;
    fill_region(0, 1024, 0);
    stream_phase(0, "one_source");
    worst = stream_window_gbps;
    stream_phase(1, "all_sources");
    if (stream_window_gbps < worst)
      worst = stream_window_gbps;
    $display("FIGURE stream_gbps %0.3f", worst);
    if (worst < 28.8)
      fail($sformatf("stream of 64-byte gets reaches %0.3f GB/s, below 28.8", worst));
  endtask

  task automatic test_latency();
    int worst = 0;
    int addr;
    fill_region(0, 256, 5);
    for (int granules = 1; granules <= 8; granules++)
      for (int start = 0; start < 4; start++) begin
        addr = 8 * (granules + 8 * start) + 2 * start + granules % 2;
        wait_quiet(1000, "latency");
        wait_cycles(20);
        send(make_get((4 * granules + start) % SOURCES, granules, addr, granules));
        wait_quiet(1000, "latency");
        $display("get of %0d granules at %0d: %0d cycles", granules, addr, last_latency);
        if (last_latency > worst)
          worst = last_latency;
      end
    $display("FIGURE get_latency_cycles %0d", worst);
    if (worst > 12)
      fail($sformatf("uncontended get latency %0d cycles, over 12", worst));
  endtask

  // Four 8-granule gets and twelve 2-granule puts fill 16 request beats and 16 response beats.
  // Every put lands on banks 0 and 1, and every get reads them once, so the drain has exactly
  // one free cycle per put. A burst of puts behind a queue of gets fills the scoreboard first,
  // and the drain then holds its backlog, since it can never gain on the request link.
  task automatic test_virus();
    int recent[$];
    int source = 0;
    int addr;
    longint start_cycle;
    longint req_start;
    longint rsp_start;
    longint stall_start;
    longint read_start;
    longint write_start;
    real window;
    fill_region(0, 1024, 3);
    for (int i = 0; i < 8; i++)
      recent.push_back(8 * random_below(120));

    for (int i = 0; i < 48; i++)
      send(make_get(i % SOURCES, i, 8 * random_below(127), 8));
    for (int i = 0; i < 160; i++)
      send(stimulus::virus_put(i % SOURCES, 8 * random_below(127)));

    start_cycle = cycle;
    while (cycle < start_cycle + 2900) begin
      if (cycle == start_cycle + 300) begin
        req_start = req_beat_count;
        rsp_start = rsp_beat_count;
        stall_start = put_stall_cycles;
        read_start = get_granules_read;
        write_start = put_granules_written;
      end
      if (send_queue.size() < 8) begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 3; j++) begin
            addr = 8 * random_below(127);
            send(stimulus::virus_put(source, addr));
            recent.push_back(addr);
            void'(recent.pop_front());
            source = (source + 1) % SOURCES;
          end
          addr = random_below(8) == 0 ? recent[random_below(8)] : 8 * random_below(127);
          send(make_get(source, random_below(256), addr, 8));
          source = (source + 7) % SOURCES;
        end
      end
      @(posedge clk);
    end
    window = real'(cycle - start_cycle - 300);
    $display("FIGURE virus_window_ns %0.1f", window * period_ns);
    $display("FIGURE virus_req_busy_pct %0.1f", 100.0 * real'(req_beat_count - req_start) / window);
    $display("FIGURE virus_rsp_busy_pct %0.1f", 100.0 * real'(rsp_beat_count - rsp_start) / window);
    $display("FIGURE virus_put_stall_pct %0.1f", 100.0 * real'(put_stall_cycles - stall_start) / window);
    $display("FIGURE virus_bank_busy_pct %0.1f",
             100.0 * real'(get_granules_read - read_start + put_granules_written - write_start) / (8.0 * window));
    send_queue.delete();
    wait_quiet(20000, "virus drain");
  endtask

  // A hot bank: sources 12 to 15 keep reading one granule of the given bank.
  function automatic void send_polls(input int bank, input int count);
    for (int i = 0; i < count; i++)
      send(make_get(12 + random_below(4), random_below(256), 8 * (100 + random_below(100)) + bank, 1));
  endfunction

  task automatic test_order();
    int addr;
    fill_region(0, 2048, 1);

    // put, overlapping get, unrelated get from one source
    for (int i = 0; i < 24; i++) begin
      addr = 8 * random_below(100);
      send_polls(addr % 8, 3);
      send(make_put(2, 3 * i, addr, 8));
      send_polls(addr % 8, 2);
      send(make_get(2, 3 * i + 1, addr + random_below(4), 1 + random_below(8)));
      send(make_get(2, 3 * i + 2, 1200 + random_below(600), 1 + random_below(8)));
      send_polls(addr % 8, 2);
    end
    wait_quiet(5000, "held get and unrelated get");

    // fence right behind gets of its own source
    for (int i = 0; i < 24; i++) begin
      addr = 8 * random_below(100) + random_below(8);
      if (i % 2 == 0)
        send(make_put(4, 4 * i, addr, 8));
      send(make_get(4, 4 * i + 1, addr, 8));
      send(make_get(4, 4 * i + 2, addr + 1, 4));
      send(make_fence(4, 4 * i + 3));
      send(make_get(4, 4 * i + 3, addr + 2, 2));
    end
    wait_quiet(5000, "fence behind gets");

    // overlapping puts of two sources, then reads of the whole range
    for (int i = 0; i < 24; i++) begin
      addr = 8 * random_below(100) + random_below(8);
      send_polls((addr + 4) % 8, 2);
      send(make_put(1, i, addr, 8));
      send(make_put(2, i, addr + 1 + random_below(7), 8));
      send(make_get(3, i, addr, 8));
      send(make_get(3, i + 100, addr + 4, 8));
      send_polls((addr + 4) % 8, 2);
    end
    wait_quiet(5000, "overlapping puts");

    // hot bank 0 under a put of banks 0 to 3 and a get of the same range
    for (int i = 0; i < 24; i++) begin
      addr = 8 * random_below(100);
      send_polls(0, 6);
      send(make_put(1, i, addr, 4));
      send(make_get(2, i, addr, 4));
      send_polls(0, 4);
    end
    wait_quiet(5000, "hot bank");

    // A writes granules 0 and 1, B writes 1 and 2, reads keep bank 1 busy
    for (int i = 0; i < 24; i++) begin
      addr = 8 * random_below(100);
      send_polls(1, 6);
      send(make_put(5, i, addr, 2));
      send(make_put(6, i, addr + 1, 2));
      send_polls(1, 3);
      send(make_get(7, i, addr, 3));
      send_polls(1, 2);
    end
    wait_quiet(5000, "two puts on one granule");

    // a flag polled by many sources while another source rewrites it
    for (int i = 0; i < 40; i++) begin
      send(make_put(0, i, 40, 1));
      for (int j = 0; j < 4; j++)
        send(make_get(1 + random_below(15), i, 40, 1));
    end
    wait_quiet(5000, "polled flag");

    // get, then a put of the same two granules in the next cycle
    for (int i = 0; i < 24; i++) begin
      addr = 2 * random_below(1000);
      if (i % 2 == 1)
        send_polls(addr % 8, 3);
      send(make_get(0, i, addr, 2));
      send(make_put(1, i, addr, 2));
      send(make_get(2, i, addr, 2));
    end
    wait_quiet(5000, "get then an overlapping put");

    // A fence arrives 0 to 11 cycles after a put of its source, so one of them meets the
    // retirement. The response credits are used up, so the fence then waits in its head while
    // other sources' puts wrap the scoreboard.
    for (int gap = 0; gap < 12; gap++) begin
      ready_mode = READY_LOW;
      for (int i = 0; i < 4; i++)
        send(make_get(9, i, 8 * random_below(200), 8));
      send(make_put(4, gap, 1800 + 8 * gap, 8));
      send(make_fence(4, 100 + gap));
      send_queue[send_queue.size() - 1].gap = gap;
      for (int i = 0; i < 50; i++)
        send(make_put(5 + i % 11, i, 1900 + 8 * (i % 16) + i % 8, 1 + i % 8));
      wait_cycles(300);
      ready_mode = READY_ALWAYS;
      wait_quiet(3000, "fence on a retiring put");
    end
  endtask

  task automatic test_backpressure();
    int source0_done;
    int accepted;
    longint deadline;
    message_t message;

    // Puts of other sources retire and reuse every scoreboard entry more than twice while the
    // response link is stopped and gets wait for response credit.
    ready_mode = READY_LOW;
    for (int i = 0; i < 4; i++)
      send(make_get(1, 10 + i, 200 + 8 * i, 8));
    send(make_get(0, 1, 600, 8));
    send(make_get(0, 2, 610, 3));
    for (int i = 0; i < 110; i++)
      send(make_put(2 + i % 14, i, 300 + 8 * (i % 30), 1 + i % 8));
    deadline = cycle + 3000;
    while (send_queue.size() != 0 || drive_beat >= 0) begin
      @(posedge clk);
      if (cycle > deadline)
        fail($sformatf("puts stalled behind rsp_ready low with no get waiting on them, %0d unsent", send_queue.size()));
    end
    wait_cycles(100);
    ready_mode = READY_ALWAYS;
    wait_quiet(3000, "release after long back-pressure");

    // Source 0 holds on the first entry of a lap behind a full response buffer while other
    // sources send more than two laps of puts. Those stall on the held entry until release.
    ready_mode = READY_LOW;
    for (int i = 0; i < 4; i++)
      send(make_get(1, 20 + i, 200 + 8 * i, 8));
    wait_cycles(40);
    accepted = next_id;
    send(make_put(0, 1, 40, 8));
    send(make_get(0, 2, 40, 8));
    send(make_fence(0, 3));
    send(make_get(0, 4, 42, 4));
    send(make_fence(0, 5));
    for (int i = 0; i < 110; i++)
      send(make_put(2 + i % 14, i, 300 + 8 * (i % 60), 1 + i % 8));
    wait_cycles(1500);
    $display("messages accepted while rsp_ready was low: %0d of 115", next_id - accepted);
    ready_mode = READY_ALWAYS;
    wait_quiet(3000, "release with a held get");
    send(make_get(0, 6, 300, 8));
    send(make_fence(0, 7));
    wait_quiet(3000, "after long back-pressure");

    // Every source keeps more than a dozen requests queued behind a slow response link.
    fill_region(400, 256, 5);
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    for (int s = 0; s < SOURCES; s++)
      for (int i = 0; i < 14; i++)
        if (i == 9)
          send(make_fence(s, i));
        else
          send(make_get(s, i, 400 + random_below(249), 1 + random_below(8)));
    for (int i = 0; i < 16 * 14; i++)
      if (i % 11 == 5)
        send(make_put(i % SOURCES, i, 400 + random_below(249), 1 + random_below(8)));
      else
        send(make_get(i % SOURCES, i, 400 + random_below(249), 1 + random_below(8)));
    wait_quiet(20000, "deep queues");
    ready_mode = READY_ALWAYS;

    // 128-byte gets of source 0 among 16-byte gets, one ready cycle in four
    fill_region(1000, 200, 4);
    ready_mode = READY_QUARTER;
    source0_done = answered_per_source[0];
    for (int i = 0; i < 8; i++)
      send(make_get(0, 50 + i, 1000 + 8 * i + random_below(8), 8));
    deadline = cycle + 6000;
    while (answered_per_source[0] < source0_done + 8) begin
      if (send_queue.size() < 16) begin
        message = make_get(1 + random_below(15), random_below(256), 1000 + random_below(190), 1);
        send(message);
      end
      @(posedge clk);
      if (cycle > deadline)
        fail($sformatf("128-byte gets of source 0 starved: %0d of 8 answered", answered_per_source[0] - source0_done));
    end
    send_queue.delete();
    ready_mode = READY_ALWAYS;
    wait_quiet(3000, "after quarter-rate back-pressure");

    // a 128-byte get of source 0 against 16-byte gets and fences of source 1
    ready_mode = READY_QUARTER;
    source0_done = answered_per_source[0];
    for (int i = 0; i < 4; i++)
      send(make_get(0, 60 + i, 1000 + 8 * i, 8));
    deadline = cycle + 4000;
    while (answered_per_source[0] < source0_done + 4) begin
      if (send_queue.size() < 8)
        send(random_below(4) == 0 ? make_fence(1, random_below(256)) : make_get(1, random_below(256), 1100 + random_below(90), 1));
      @(posedge clk);
      if (cycle > deadline)
        fail($sformatf("128-byte gets of source 0 starved by source 1: %0d of 4 answered", answered_per_source[0] - source0_done));
    end
    send_queue.delete();
    ready_mode = READY_ALWAYS;
    wait_quiet(3000, "after source 1 against a long get");

    // A get held on a put is picked behind an earlier get while rsp_ready is low, and other
    // sources' puts then reuse the put's entry. The get must come out once, unheld.
    ready_mode = READY_LOW;
    send(make_put(2, 1, 1120, 8));
    for (int i = 0; i < 3; i++)
      send(make_get(0, 2 + i, 1000 + 8 * i, 8));
    send(make_get(0, 5, 1122, 4));
    for (int i = 0; i < 60; i++)
      send(make_put(3 + i % 13, i, 1136 + 8 * (i % 8), 1 + i % 8));
    wait_sent(2000, "puts reusing the entry of a picked get");
    wait_cycles(50);
    ready_mode = READY_ALWAYS;
    wait_quiet(2000, "picked get after its entry was reused");

    pile_up_on_one_put();
  endtask

  // Gets and fences of eight sources pile up on one put while 23 older puts drain behind reads
  // of bank 0. After a core reset, a growing number of spacer puts moves that put through every
  // scoreboard entry at any depth up to 48. Once the pile is answered, puts must pass through
  // every entry again, the piled one included.
  task automatic pile_up_on_one_put();
    int held;
    int most_held = 0;
    int fewest_held = 1000;
    fill_region(512, 1024, 6);
    for (int round = 0; round < 48; round++) begin
      for (int s = 0; s < SOURCES; s++)
        send(make_fence(s, 250));
      wait_quiet(3000, "before a pile-up");
      pulse_core_reset();

      // polls queued behind a stopped response link, then spacers
      ready_mode = READY_LOW;
      for (int i = 0; i < 17; i++)
        for (int s = 8; s < SOURCES; s++)
          send(make_get(s, i, 8 * (64 + random_below(64)), 1));
      for (int i = 0; i < round; i++)
        send(make_put(1 + i % 7, i, 1700 + 8 * (i % 40) + i % 8, 1));
      wait_sent(3000, "polls and spacers");
      wait_cycles(20);

      // slow puts, the piled put, and the pile
      ready_mode = READY_ALWAYS;
      watch_first_id = next_id + 24;
      watch_last_id = watch_first_id + 8 * 13 - 1;
      watch_header_cycles.delete();
      watch_answer_cycle = -1;
      for (int i = 0; i < 23; i++)
        send(make_put(1 + i % 7, i, 8 * (130 + i), 2));
      send(make_put(0, 23, 1280, 2));
      for (int i = 0; i < 13; i++)
        for (int s = 0; s < 8; s++)
          if (s == 0 && i % 3 == 1)
            send(make_fence(0, 100 + i));
          else if (i % 2 == 0)
            send(make_get(s, 100 + i, 1280, 1 + s % 2));
          else
            send(make_get(s, 100 + i, 1281, 1));
      wait_quiet(3000, "pile-up on one put");

      // Requests whose header came 12 cycles before the first answer were compared while
      // the put was still waiting.
      held = 0;
      foreach (watch_header_cycles[i])
        if (watch_header_cycles[i] <= watch_answer_cycle - 12)
          held++;
      fewest_held = held < fewest_held ? held : fewest_held;
      most_held = held > most_held ? held : most_held;
      if (held < 64)
        fail($sformatf("round %0d: only %0d requests piled up on one put", round, held));

      for (int i = 0; i < 50; i++)
        send(make_put(8 + i % 8, i, 1700 + 8 * (i % 40) + i % 8, 1));
      wait_quiet(2000, "puts through every entry after a pile-up");
    end
    watch_first_id = -1;
    watch_last_id = -1;
    $display("pile-up on one put: %0d to %0d requests held in 48 rounds", fewest_held, most_held);
  endtask

  task automatic test_errors();
    int addr;
    logic [31:0] start_errors;
    fill_region(1920, 128, 2);
    check_counters("after fill");

    // gets past the end answer with an error, gets up to the end do not
    send(make_get(1, 1, 2047, 2));
    send(make_get(1, 2, 2041, 8));
    send(make_get(1, 3, 2040, 8));
    send(make_get(1, 4, 2047, 1));
    send(make_get(2, 5, 2044, 5));
    send(make_get(2, 6, 2046, 3));
    wait_quiet(2000, "gets past the end");

    // a put past the end is dropped and flags its own source only
    send(make_put(3, 7, 2044, 8));
    send(make_get(3, 8, 2040, 8));
    send(make_fence(4, 9));
    send(make_fence(3, 10));
    send(make_fence(3, 11));
    wait_quiet(2000, "put past the end");

    // reserved opcodes of one to four beats, one message after another
    for (int beats = 1; beats <= 4; beats++) begin
      send(make_reserved(5 + beats, beats, beats));
      send(make_get(5 + beats, 20 + beats, 1930 + beats, 4));
      send(make_fence(5 + beats, 30 + beats));
      send(make_fence(5 + beats, 40 + beats));
    end
    wait_quiet(2000, "reserved opcodes");

    // valid put A, fence F1, bad put B, fence F2
    send(make_put(9, 50, 1950, 4));
    send(make_fence(9, 51));
    send(make_put(9, 52, 2045, 4));
    send(make_fence(9, 53));
    send(make_get(9, 54, 1950, 4));
    wait_quiet(2000, "fence before a bad put");

    // put error, fence, fence, put error, fence
    send(make_put(10, 60, 2041, 8));
    send(make_fence(10, 61));
    send(make_fence(10, 62));
    send(make_put(10, 63, 2047, 2));
    send(make_fence(10, 64));
    wait_quiet(2000, "put errors around fences");

    // random errors among normal traffic
    for (int i = 0; i < 300; i++) begin
      addr = 2040 + random_below(8);
      case (random_below(6))
        0: send(make_get(pick_source(), i, addr, 1 + random_below(8)));
        1: send(make_put(pick_source(), i, addr, 1 + random_below(8)));
        2: send(make_reserved(pick_source(), i, 1 + random_below(4)));
        3: send(make_fence(pick_source(), i));
        default: send(random_message(1920, 128));
      endcase
    end
    wait_quiet(5000, "mixed errors");
    check_counters("after the error traffic");
    if (count_error < 100)
      fail($sformatf("only %0d error requests were sent", count_error));
  endtask

  task automatic test_ring();
    logic [31:0] value;
    bit error;
    ring_packet_t packet;
    ring_packet_t seen;
    longint arrival;
    logic [7:0] unmapped[4] = '{8'h09, 8'h10, 8'h80, 8'hff};

    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_CONTROL, 0, "CONTROL");
    ring_expect(REG_STATUS, 32'h10, "STATUS when idle");
    ring_expect(REG_BIST_FAIL, 0, "BIST_FAIL");
    check_counters("after reset");
    ring_write(REG_SCRATCH, 32'ha5a5_1234);
    ring_expect(REG_SCRATCH, 32'ha5a5_1234, "SCRATCH");
    ring_write(REG_SCRATCH, 32'h5a5a_edcb);
    ring_expect(REG_SCRATCH, 32'h5a5a_edcb, "SCRATCH");

    // unmapped addresses
    foreach (unmapped[i]) begin
      ring_access(0, unmapped[i], 0, value, error);
      if (!error || value !== 0)
        fail($sformatf("read of unmapped address %h: error %0d data %h", unmapped[i], error, value));
      ring_access(1, unmapped[i], 32'h1111_2222, value, error);
      if (!error)
        fail("write of an unmapped address answered without an error");
    end
    ring_expect(REG_SCRATCH, 32'h5a5a_edcb, "SCRATCH after unmapped writes");

    // counters follow the traffic, and CONTROL bit 1 clears them
    fill_region(0, 64, 0);
    for (int i = 0; i < 40; i++)
      send(random_message(0, 64));
    send(make_get(3, 1, 2047, 4));
    send(make_reserved(4, 2, 2));
    wait_quiet(3000, "ring counter traffic");
    check_counters("after traffic");
    ring_write(REG_CONTROL, 32'h2);
    count_error = 0;
    count_put = 0;
    count_get = 0;
    count_fence = 0;
    check_counters("after clear_counters");
    ring_expect(REG_SCRATCH, 32'h5a5a_edcb, "SCRATCH after clear_counters");

    // packets for other nodes, and responses, pass through one cycle later
    for (int i = 0; i < 6; i++) begin
      packet.resp = i >= 3;
      packet.write = i % 2;
      packet.error = i == 4;
      packet.hops = i == 0 ? 1 : 8'(3 + 40 * i);
      packet.addr = 8'(17 * i + 2);
      packet.data = mix32(i);
      ring_send_queue.push_back(packet);
      wait_ring_cycles(3);
      if (ring_received.size() != 1)
        fail($sformatf("forwarded packet %0d: %0d packets out", i, ring_received.size()));
      seen = ring_received.pop_front();
      arrival = ring_received_cycle.pop_front();
      if (!packet.resp)
        packet.hops--;
      if (seen !== packet)
        fail($sformatf("forwarded packet: expected %h, seen %h", packet, seen));
      if (arrival != ring_sent_cycle + 2)
        fail($sformatf("forwarded packet left %0d ring cycles after it arrived", arrival - ring_sent_cycle - 1));
    end

    // a local answer waits while forwarded traffic holds the output
    ring_send_queue.push_back(ring_request(0, REG_ID, 0));
    for (int i = 0; i < 12; i++) begin
      packet.resp = 0;
      packet.write = 0;
      packet.error = 0;
      packet.hops = 8'(5 + i);
      packet.addr = 8'(i);
      packet.data = mix32(100 + i);
      ring_send_queue.push_back(packet);
    end
    wait_ring_cycles(60);
    if (ring_received.size() != 13)
      fail($sformatf("%0d ring packets out, expected 12 forwarded and one answer", ring_received.size()));
    for (int i = 0; i < 12; i++) begin
      seen = ring_received.pop_front();
      void'(ring_received_cycle.pop_front());
      if (seen.resp && seen.hops == 0 && seen.addr == REG_ID) begin
        if (seen.data !== ID_VALUE || seen.error)
          fail($sformatf("ID answer among forwarded traffic: %h", seen));
        seen = ring_received.pop_front();
        void'(ring_received_cycle.pop_front());
      end
      if (seen.resp || seen.hops !== 8'(4 + i) || seen.addr !== 8'(i) || seen.data !== mix32(100 + i))
        fail($sformatf("forwarded packet %0d out of order or changed: %h", i, seen));
    end
    if (ring_received.size() != 0) begin
      seen = ring_received.pop_front();
      void'(ring_received_cycle.pop_front());
      if (!seen.resp || seen.hops != 0 || seen.addr !== REG_ID || seen.data !== ID_VALUE || seen.error)
        fail($sformatf("ID answer after forwarded traffic: %h", seen));
    end

    // a second request for this node while one is outstanding is dropped
    ring_send_queue.push_back(ring_request(0, REG_ID, 0));
    ring_send_queue.push_back(ring_request(1, REG_SCRATCH, 32'h0bad_0bad));
    wait_ring_cycles(100);
    if (ring_received.size() != 1)
      fail($sformatf("two requests back to back gave %0d answers, expected one", ring_received.size()));
    seen = ring_received.pop_front();
    void'(ring_received_cycle.pop_front());
    if (seen.addr !== REG_ID || seen.data !== ID_VALUE)
      fail($sformatf("answer to the first of two requests: %h", seen));
    ring_expect(REG_SCRATCH, 32'h5a5a_edcb, "SCRATCH after a dropped write");

    // register access during core traffic
    for (int i = 0; i < 300; i++)
      send(random_message(0, 64));
    for (int i = 0; i < 8; i++) begin
      ring_write(REG_SCRATCH, mix32(i));
      ring_expect(REG_SCRATCH, mix32(i), "SCRATCH during traffic");
    end
    wait_quiet(5000, "ring during traffic");
    check_counters("after traffic");
  endtask

  task automatic poll_bist(input int limit, output logic [31:0] status);
    int polls = 0;
    do begin
      wait_ring_cycles(20);
      ring_read(REG_STATUS, status);
      polls++;
      if (polls > limit)
        fail($sformatf("BIST still busy, STATUS %h", status));
    end while (status[0]);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] fail_mask;
    longint deadline;
    int put_beats;
    bit bist_finished = 0;
    fill_region(0, 512, 6);

    // BIST requested with gets queued behind back-pressure and puts undrained
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    for (int i = 0; i < 60; i++)
      send(random_message(0, 512));
    wait_cycles(60);
    bist_expected = 1;
    ring_write(REG_CONTROL, 32'h1);
    fork
      begin
        wait_ring_cycles(30);
        ring_write(REG_CONTROL, 32'h1);
        poll_bist(200, status);
        bist_finished = 1;
      end
      while (!bist_finished) begin
        if (send_queue.size() < 4)
          send(random_message(0, 512));
        @(posedge clk);
      end
    join
    if (status[3:1] !== 3'b111)
      fail($sformatf("STATUS after BIST with traffic %h, expected done, pass and segment lost", status));
    ring_expect(REG_BIST_FAIL, 0, "BIST_FAIL after a clean BIST");

    // The second start came while BIST was busy and must not run BIST again.
    ready_mode = READY_ALWAYS;
    wait_quiet(1000, "traffic after BIST");
    if (bist_runs_seen != 1)
      fail("no request waited for BIST, or BIST did not stall the request link");
    ring_write(REG_STATUS, 32'h8);
    ring_expect(REG_STATUS, 32'h16, "STATUS after clearing segment_lost");

    // BIST requested in the middle of a slow put
    fill_region(0, 64, 7);
    send(make_put(8, 1, 16, 8));
    send_queue[0].beat_gap = 50;
    send(make_fence(8, 2));
    send(make_get(9, 3, 16, 8));
    while (!(req_valid && req_ready))
      @(posedge clk);
    put_beats = 0;
    bist_expected = 1;
    fork
      ring_write(REG_CONTROL, 32'h1);
      begin
        deadline = cycle + 400;
        while (put_beats < 3) begin
          @(posedge clk);
          if (req_valid && req_ready)
            put_beats++;
          if (cycle > deadline)
            fail("the put in flight at the BIST request did not complete");
        end
      end
    join
    poll_bist(200, status);
    if (status[3:1] !== 3'b111)
      fail($sformatf("STATUS after BIST in a put %h", status));
    wait_quiet(5000, "fence after BIST");
    if (bist_runs_seen != 2)
      fail("BIST did not stall the request link after the put");

    // normal traffic after BIST
    fill_region(0, 256, 9);
    for (int i = 0; i < 200; i++)
      send(random_message(0, 256));
    wait_quiet(5000, "traffic after the second BIST");

    // rewrite the segment and clear segment_lost before the aborted runs
    fill_region(0, GRANULES, 10);
    ring_write(REG_STATUS, 32'h8);
    ring_expect(REG_STATUS, 32'h16, "STATUS after a rewrite and a clear");

    // A core reset in the march aborts BIST and sets segment_lost, which no
    // later core or ring reset clears.
    bist_expected = 1;
    ring_write(REG_CONTROL, 32'h1);
    wait_cycles(500);
    ring_read(REG_STATUS, status);
    if (status[3:0] !== 4'b0001)
      fail($sformatf("STATUS in the BIST march %h", status));
    pulse_core_reset();
    wait_cycles(60);
    ring_expect(REG_STATUS, 32'h18, "STATUS after a core reset in the BIST march");
    ring_expect(REG_BIST_FAIL, 0, "BIST_FAIL after a core reset in the BIST march");
    pulse_core_reset();
    wait_cycles(60);
    ring_expect(REG_STATUS, 32'h18, "STATUS after a second core reset");
    pulse_ring_reset();
    wait_ring_cycles(10);
    ring_expect(REG_STATUS, 32'h18, "STATUS after a ring reset");
    fill_region(0, 64, 11);
    for (int i = 0; i < 100; i++)
      send(random_message(0, 64));
    wait_quiet(5000, "traffic after a BIST aborted in the march");
    ring_expect(REG_STATUS, 32'h18, "STATUS after traffic on a lost segment");
    fill_region(0, GRANULES, 12);
    ring_write(REG_STATUS, 32'h8);
    ring_expect(REG_STATUS, 32'h10, "STATUS after a rewrite and a clear");

    // A core reset while BIST waits for idle keeps the segment and the bit.
    // The held response keeps the block busy, so the march cannot have begun
    // and the bench keeps its picture of the segment across the reset.
    ready_mode = READY_LOW;
    send(make_get(5, 1, 0, 8));
    wait_sent(200, "get ahead of a waiting BIST");
    ring_write(REG_CONTROL, 32'h1);
    wait_cycles(500);
    ring_read(REG_STATUS, status);
    if (status[3:0] !== 4'b0001)
      fail($sformatf("STATUS while BIST waits for idle %h", status));
    pulse_core_reset();
    ready_mode = READY_ALWAYS;
    wait_cycles(60);
    ring_expect(REG_STATUS, 32'h10, "STATUS after a core reset while BIST waits for idle");
    for (int addr = 0; addr < GRANULES; addr += 64)
      send(make_get(addr / 64 % SOURCES, addr / 64, addr, 8));
    wait_quiet(5000, "gets after a BIST aborted before the march");

    // a completed run sets segment_lost, and both resets together clear it
    bist_expected = 1;
    ring_write(REG_CONTROL, 32'h1);
    poll_bist(200, status);
    if (status[3:0] !== 4'b1110)
      fail($sformatf("STATUS after a BIST on a clear segment_lost %h", status));
    reset_both();
    ring_expect(REG_STATUS, 32'h10, "STATUS after both resets");
    fill_region(0, 64, 13);
    for (int i = 0; i < 100; i++)
      send(random_message(0, 64));
    wait_quiet(5000, "traffic after both resets");

    bist_after_open_message();
    bist_end_reset_sweep();
    bist_end_status_sweep();
  endtask

  // BIST requested right after a one-beat message without req_last: a get or fence header
  // without it, or a beat without req_first where a header is expected. The ingress is between
  // messages then, so a put sent 300 cycles after the request waits for the end of BIST and lands.
  task automatic bist_after_open_message();
    logic [31:0] status;
    message_t message;
    int addr;
    longint requested;
    for (int round = 0; round < 3; round++) begin
      addr = 1024 + 16 * round;
      if (round == 0) begin
        message = make_get(1, 40, addr, 8);
      end else if (round == 1) begin
        message = make_fence(2, 41);
      end else begin
        send(make_get(3, 42, addr, 8));
        message = make_get(3, 43, addr, 2);
        message.no_first = 1;
      end
      message.no_last = 1;
      send(message);
      wait_quiet(2000, "a one-beat message without req_last");
      bist_expected = 1;
      ring_write(REG_CONTROL, 32'h1);
      requested = cycle;
      message = make_put(4, 44 + round, addr, 8);
      message.gap = 300;
      send(message);
      send(make_get(5, 47 + round, addr, 8));
      while (!(req_valid && req_ready && req_first)) begin
        @(posedge clk);
        if (cycle > requested + 5000)
          fail("the put sent during BIST was not accepted after it");
      end
      if (cycle < requested + 2400)
        fail($sformatf("a put header was accepted %0d cycles after the BIST request, inside the march", cycle - requested));
      poll_bist(400, status);
      if (status[3:1] !== 3'b111)
        fail($sformatf("STATUS %h after a BIST requested behind a message without req_last", status));
      wait_quiet(5000, "a put and a get sent during BIST");
    end
  endtask

  // A core reset swept in single cycles across the end of a BIST on an idle block. The march is
  // still under way or the run has completed, so segment_lost is set after each of them.
  task automatic bist_end_reset_sweep();
    logic [31:0] status;
    longint fell;
    longint span;
    ring_write(REG_STATUS, 32'h8);
    bist_expected = 1;
    ring_write(REG_CONTROL, 32'h1);
    poll_bist(400, status);
    span = ready_rose_at - ready_fell_at;
    forget_all();
    bist_expected = 0;
    for (int offset = -6; offset <= 6; offset++) begin
      ring_write(REG_STATUS, 32'h8);
      fell = ready_fell_at;
      bist_expected = 1;
      ring_write(REG_CONTROL, 32'h1);
      while (ready_fell_at == fell)
        @(posedge clk);
      while (cycle < ready_fell_at + span + offset - 4)
        @(posedge clk);
      pulse_core_reset();
      wait_cycles(60);
      ring_read(REG_STATUS, status);
      if (status !== 32'h18)
        fail($sformatf("STATUS %h after a core reset %0d cycles from the end of BIST, expected 18", status, offset));
    end
  endtask

  // STATUS reads swept across the end of a BIST that waited for a held response, so that the end
  // falls on each clk cycle of a ring period. A read that shows bist_done shows segment_lost too.
  task automatic bist_end_status_sweep();
    logic [31:0] status;
    longint released;
    int busy_reads = 0;
    int done_reads = 0;
    for (int offset = 2570; offset <= 2590; offset += 4) begin
      for (int shift = 0; shift < 9; shift++) begin
        ring_write(REG_STATUS, 32'h8);
        ready_mode = READY_LOW;
        send(make_get(shift, 60, 1536 + 8 * shift, 1));
        wait_sent(200, "a get ahead of BIST");
        bist_expected = 1;
        ring_write(REG_CONTROL, 32'h1);
        wait_cycles(20 + shift);
        ready_mode = READY_ALWAYS;
        released = cycle;
        while (cycle < released + offset)
          @(posedge clk);
        ring_read(REG_STATUS, status);
        if (status[1] && !status[3])
          fail($sformatf("STATUS %h at the end of BIST shows bist_done without segment_lost", status));
        if (status[0])
          busy_reads++;
        else
          done_reads++;
        poll_bist(400, status);
        forget_all();
        bist_expected = 0;
      end
    end
    if (busy_reads == 0 || done_reads == 0)
      fail("the STATUS reads did not straddle the end of BIST");
  endtask

  // One BIST from the request to the result. STATUS is polled back to back, and no read may
  // show bist_done or segment_lost while bist_busy is still set.
  task automatic checked_bist(input logic [31:0] expected_mask, input string what);
    logic [31:0] status;
    logic [31:0] fail_mask;
    int polls = 0;
    ring_write(REG_STATUS, 32'h8);
    ring_write(REG_CONTROL, 32'h1);
    do begin
      ring_read(REG_STATUS, status);
      polls++;
      if (status[0] && (status[1] || status[3]))
        fail($sformatf("%s: STATUS %h shows a result while BIST is busy", what, status));
      if (polls > 2000)
        fail($sformatf("%s: BIST still busy, STATUS %h", what, status));
    end while (status[0]);

    if (status[3:0] !== {1'b1, expected_mask == 0, 2'b10})
      fail($sformatf("%s: STATUS %h after BIST, BIST_FAIL should be %h", what, status, expected_mask));
    ring_read(REG_BIST_FAIL, fail_mask);
    if (fail_mask !== expected_mask)
      fail($sformatf("%s: BIST_FAIL %h, expected %h", what, fail_mask, expected_mask));
  endtask

  // Under +mbist_fault the macro models follow a fixed schedule of BIST runs: a stuck bit in
  // every instance of the named macro, then a clean run, then a stuck bit walked through every
  // data bit of all 14 macros, then a coupling fault that only the last read of March C- finds,
  // and a clean run again. Each wrapper must clear its fail flag when a run begins and must
  // report a lone bad bit in any position.
  task automatic test_bist_fault();
    logic [31:0] named_mask;
    string macro = "";
    void'($value$plusargs("mbist_fault=%s", macro));
    case (macro)
      "fakeram_256x128": named_mask = 32'h00ff;
      "fakeregfile_64x64": named_mask = 32'h0f00;
      "fakeregfile_128x64": named_mask = 32'h3000;
      default: fail($sformatf("+mbist_fault names no macro: '%s'", macro));
    endcase
    checked_bist(named_mask, {"BIST with a fault in every ", macro});
    checked_bist(0, "clean BIST after a failing one");
    for (int step = 0; step < 128; step++)
      checked_bist(32'h3fff, $sformatf("BIST with stuck bit %0d at %0d", step, step < 64));
    checked_bist(32'h3fff, "BIST with a fault in the last word");
    checked_bist(0, "clean BIST after the fault walk");
    $display("132 BIST runs with the expected results");
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic pulse_core_reset();
    @(negedge clk);
    rst_n = 0;
    repeat (16) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  task automatic random_traffic(input int count, input int base, input int span);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    for (int i = 0; i < count; i++)
      send(random_message(base, span));
  endtask

  task automatic test_reset();
    logic [31:0] value;
    bit error;
    int offsets_good = 0;
    int offsets_error = 0;
    int addr;
    longint deadline;

    fill_region(0, 512, 11);

    // core reset alone in mid-traffic, a get in the first cycle after it
    for (int round = 0; round < 4; round++) begin
      random_traffic(400, 0, 256);
      wait_cycles(50 + random_below(300));
      send_queue.delete();
      @(negedge clk);
      rst_n = 0;
      repeat (16) @(negedge clk);
      rst_n = 1;
      send(make_get(round, 1, 300 + 8 * round, 8));
      send(make_get(round + 4, 2, random_below(200), 8));
      ready_mode = READY_ALWAYS;
      wait_quiet(200, "first get after a core reset");
      fill_region(0, 256, round);
    end

    // ring reset alone in mid-traffic and mid-access, core traffic carries on
    ring_write(REG_SCRATCH, 32'hc0ffee01);
    for (int round = 0; round < 3; round++) begin
      random_traffic(300, 0, 256);
      ring_send_queue.push_back(ring_request(0, REG_SCRATCH, 0));
      wait_ring_cycles(random_below(6));
      fork
        pulse_ring_reset();
        for (int i = 0; i < 5; i++)
          ring_send_queue.push_back('{resp: i % 2, write: 0, error: 0, hops: 8'(3 + i), addr: 8'(i), data: mix32(i)});
      join
      // the bridge's core half leaves reset 36 clk cycles later
      wait_cycles(36);
      @(posedge ring_clk);
      ring_received.delete();
      ring_received_cycle.delete();
      ring_expect(REG_SCRATCH, 32'hc0ffee01, "SCRATCH in the first access after a ring reset");
      wait_quiet(20000, "core traffic through a ring reset");
      ready_mode = READY_ALWAYS;
    end

    // both resets together in mid-traffic
    for (int round = 0; round < 3; round++) begin
      random_traffic(400, 0, 256);
      wait_cycles(40 + random_below(200));
      send_queue.delete();
      fork
        begin
          pulse_core_reset();
          send(make_get(round, 3, 256 + 8 * round, 8));
        end
        pulse_ring_reset();
      join
      ready_mode = READY_ALWAYS;
      // the bridge's core half leaves reset 36 clk cycles later
      wait_cycles(36);
      @(posedge ring_clk);
      ring_expect(REG_ID, ID_VALUE, "ID in the first access after both resets");
      wait_quiet(300, "first get after both resets");
      fill_region(0, 256, round + 5);
    end

    // core reset in each cycle of a ring read
    for (int offset = 0; offset < 80; offset++) begin
      fork
        ring_access(0, REG_ID, 0, value, error);
        begin
          wait_cycles(offset);
          pulse_core_reset();
        end
      join
      if (!error && value !== ID_VALUE)
        fail($sformatf("ring read cut by a core reset at cycle %0d returned %h without an error", offset, value));
      if (error)
        offsets_error++;
      else
        offsets_good++;
      wait_cycles(30);
    end
    $display("ring reads under a core reset: %0d right words, %0d errors", offsets_good, offsets_error);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(10);
    ring_access(1, REG_SCRATCH, 32'h7777_0001, value, error);
    if (!error)
      fail("ring write into a core in reset answered without an error");
    ring_access(0, REG_ID, 0, value, error);
    if (!error)
      fail("ring read of a core in reset answered without an error");
    @(negedge clk);
    rst_n = 1;
    wait_cycles(30);
    if (offsets_error == 0 || offsets_good == 0)
      fail("the core reset sweep did not reach both outcomes");

    // reset in the middle of a put that the router keeps presenting
    fill_region(0, 512, 12);
    send(make_put(4, 1, 64, 8));
    send_queue[0].beat_gap = 12;
    send_queue[0].hdr = make_hdr(OP_PUT, 4, 1, 64, 8);
    while (!(req_valid && req_ready && req_first))
      @(posedge clk);
    @(negedge clk);
    rst_n = 0;
    repeat (16) @(negedge clk);
    rst_n = 1;
    send(make_get(5, 2, 64, 8));
    send(make_get(5, 3, 72, 8));
    wait_quiet(300, "get after a reset inside a put");
    if (discarded_beats == 0)
      fail("no leftover put beat reached the link after the reset");

    // reset while put beats stand in the put buffer
    fill_region(0, 512, 13);
    addr = next_id;
    for (int i = 0; i < 12; i++) begin
      send_polls(i % 8, 1);
      send(make_put(i, i, 8 * (10 + i), 8));
    end
    while (next_id < addr + 12)
      @(posedge clk);
    send_queue.delete();
    pulse_core_reset();
    send(make_get(1, 1, 80, 8));
    wait_quiet(300, "get after a reset among put beats");
    fill_region(0, 512, 14);
    for (int i = 0; i < 200; i++)
      send(random_message(0, 512));
    wait_quiet(5000, "traffic after a reset among put beats");

    // reset with a backlog of puts behind reads of the same banks
    fill_region(0, 1024, 15);
    for (int i = 0; i < 48; i++)
      send(make_get(i % SOURCES, i, 8 * random_below(127), 8));
    for (int i = 0; i < 160; i++)
      send(stimulus::virus_put(i % SOURCES, 8 * random_below(127)));
    wait_cycles(100 + random_below(60));
    send_queue.delete();
    pulse_core_reset();
    send(make_get(2, 7, 8 * random_below(127), 8));
    wait_quiet(300, "get after a reset with a put backlog");
    fill_region(0, 1024, 16);
    for (int i = 0; i < 300; i++)
      send(random_message(0, 1024));
    wait_quiet(8000, "traffic after a reset with a put backlog");

    // puts in flight at a reset leave no ghost that holds a later get
    for (int round = 0; round < 4; round++) begin
      ready_mode = READY_ALWAYS;
      for (int i = 0; i < 30; i++) begin
        addr = 8 * random_below(20);
        send_polls(addr % 8, 2);
        send(make_put(i % 12, i, addr, 8));
      end
      wait_cycles(30 + random_below(30));
      send_queue.delete();
      pulse_core_reset();
      for (int i = 0; i < 4; i++)
        send(make_get(i, 9, 8 * i, 8));
      wait_quiet(200, "get over puts lost in a reset");
    end
  endtask

  // ------------------------------------------------------------------
  // Random runs from the reference model's files
  // ------------------------------------------------------------------

  task automatic test_random();
    logic [63:0] case_requests[0:16383];
    logic [31:0] case_summary[0:7];
    string prefix;
    message_t message;
    int messages;
    int beats;
    int phase_end = 0;

    prefix = $sformatf("tests/cases/random_%0d", seed);
    for (int i = 0; i < 8; i++)
      case_summary[i] = 32'hffffffff;
    $readmemh({prefix, "_summary.hex"}, case_summary);
    $readmemh({prefix, "_requests.hex"}, case_requests);
    $readmemh({prefix, "_responses.hex"}, case_responses);
    messages = case_summary[0];
    beats = case_summary[1];
    if (messages == 32'hffffffff || case_summary[6] != seed)
      fail($sformatf("%s_summary.hex missing or for another seed", prefix));
    for (int i = 0; i < beats; i++) begin
      if ($isunknown(case_responses[i]))
        fail($sformatf("response line %0d unreadable", i));
      file_expected[case_responses[i][267:264]].push_back(i);
    end

    file_check = 1;
    file_base_id = next_id;
    for (int i = 0; i < messages; i++) begin
      if ($isunknown(case_requests[i]))
        fail($sformatf("request line %0d unreadable", i));
      message.hdr = case_requests[i][27:0];
      message.beats = case_requests[i][30:28] + 1;
      message.gap = case_requests[i][39:32];
      message.beat_gap = case_requests[i][43:40];
      message.wait_for = case_requests[i][63:48] == 0 ? -1 : file_base_id + case_requests[i][63:48] - 1;
      for (int k = 0; k < 8; k++)
        message.data[128*k +: 128] = stimulus::granule_value(seed, i, k);
      send(message);
    end

    // back-pressure phases
    while (!(driver_idle() && outstanding() == 0)) begin
      if (cycle >= phase_end) begin
        case (random_below(5))
          0: ready_mode = READY_ALWAYS;
          1: begin
            ready_mode = READY_RANDOM;
            ready_percent = 20 + random_below(70);
          end
          2: ready_mode = READY_QUARTER;
          3: ready_mode = READY_LOW;
          default: begin
            ready_mode = READY_RANDOM;
            ready_percent = 90;
          end
        endcase
        phase_end = cycle + (ready_mode == READY_LOW ? 20 + random_below(150) : 100 + random_below(400));
      end
      @(posedge clk);
    end
    ready_mode = READY_ALWAYS;
    wait_quiet(1000, "random traffic");
    for (int s = 0; s < SOURCES; s++)
      if (file_expected[s].size() != 0)
        fail($sformatf("source %0d: %0d reference beats never came", s, file_expected[s].size()));
    file_check = 0;
    if (count_error != case_summary[2] || count_put != case_summary[3] || count_get != case_summary[4]
        || count_fence != case_summary[5])
      fail("bench model counts differ from the reference summary");
    check_counters("after random traffic");
    $display("random seed %0d: %0d messages, %0d response beats, %0d granules checked, %0d unknown",
             seed, messages, beats, checked_granules, unchecked_granules);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    stimulus::set_seed(seed);
    ready_state = mix32(32'(seed) ^ 32'h5eed_0002);
    for (int g = 0; g < GRANULES; g++)
      history[g].push_back('{seq: -1, known: 0, value: '0});
    for (int s = 0; s < SOURCES; s++)
      sticky[s] = 0;

    case (test_name)
      "stream": watchdog_limit = 30000;
      "latency": watchdog_limit = 20000;
      "virus": watchdog_limit = 40000;
      "random": watchdog_limit = 200000;
      "reset": watchdog_limit = 120000;
      "bist": watchdog_limit = 400000;
      "bist_fault": watchdog_limit = 500000;
      default: watchdog_limit = 80000;
    endcase

    reset_both();
    case (test_name)
      "stream": test_stream();
      "latency": test_latency();
      "virus": test_virus();
      "random": test_random();
      "order": test_order();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "ring": test_ring();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    ready_mode = READY_ALWAYS;
    wait_quiet(5000, "end of run");
    wait_ring_cycles(10);
    if (ring_received.size() != 0)
      fail($sformatf("%0d ring packets nobody asked for", ring_received.size()));
    $display("checked %0d granules, %0d unknown, %0d response beats", checked_granules, unchecked_granules, rsp_beat_count);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // clocks
  initial begin
    #0.2;
    forever begin
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  initial begin
    #3.7;
    forever #5 ring_clk = ~ring_clk;
  end

endmodule
