// Self-checking testbench of dpi_engine
`timescale 1ns / 1ps

module dpi_engine_tb;
  import dpi_pkg::*;
  import dpi_bench_pkg::*;

  localparam int STREAM_LINES = 1 << 17;
  localparam int RECORD_LINES = 1 << 17;
  localparam int MAX_STREAMS = 4096;
  localparam int RESET_LAG = 5;
  localparam int RING_DELAY = 1;
  localparam int RING_SETTLE = 6;
  localparam int RING_NODES = 1;
  localparam int LONG_WAIT = 2000000;

  // Streams that steps of a run pick out by their tag
  localparam logic [15:0] LONG_COPY_TAG = 16'h5018;
  localparam logic [15:0] FAULT_TAIL_TAG = 16'h4048;
  localparam logic [15:0] BUILT_TAG = 16'h7a00;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 1.176;
  real ring_period_ns = 4.0;

  // Own link
  logic dl_valid = 1'b0;
  logic dl_sop = 1'b0;
  logic dl_eop = 1'b0;
  logic [2:0] dl_bytes = 3'd0;
  logic [63:0] dl_data = 64'd0;
  wire dl_credit;
  wire rl_valid;
  wire [63:0] rl_data;
  logic rl_ready = 1'b0;

  // Lanes
  logic [LANES-1:0] dlane_in_valid = '0;
  logic [LANES-1:0] dlane_in_sop = '0;
  logic [LANES-1:0] dlane_in_eop = '0;
  logic [3*LANES-1:0] dlane_in_bytes = '0;
  logic [64*LANES-1:0] dlane_in_data = '0;
  wire [LANES-1:0] dlane_in_credit;
  wire [LANES-1:0] dlane_out_valid;
  wire [LANES-1:0] dlane_out_sop;
  wire [LANES-1:0] dlane_out_eop;
  wire [3*LANES-1:0] dlane_out_bytes;
  wire [64*LANES-1:0] dlane_out_data;
  logic [LANES-1:0] dlane_out_credit = '0;
  logic [LANES-1:0] rlane_in_valid = '0;
  logic [64*LANES-1:0] rlane_in_data = '0;
  wire [LANES-1:0] rlane_in_ready;
  wire [LANES-1:0] rlane_out_valid;
  wire [64*LANES-1:0] rlane_out_data;
  logic [LANES-1:0] rlane_out_ready = '0;

  // Ring and test
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [ENGINE_CHAINS-1:0] scan_in = '0;
  wire [ENGINE_CHAINS-1:0] scan_out;

  dpi_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .dl_valid         (dl_valid),
    .dl_sop           (dl_sop),
    .dl_eop           (dl_eop),
    .dl_bytes         (dl_bytes),
    .dl_data          (dl_data),
    .dl_credit        (dl_credit),
    .rl_valid         (rl_valid),
    .rl_data          (rl_data),
    .rl_ready         (rl_ready),
    .dlane_in_valid   (dlane_in_valid),
    .dlane_in_sop     (dlane_in_sop),
    .dlane_in_eop     (dlane_in_eop),
    .dlane_in_bytes   (dlane_in_bytes),
    .dlane_in_data    (dlane_in_data),
    .dlane_in_credit  (dlane_in_credit),
    .dlane_out_valid  (dlane_out_valid),
    .dlane_out_sop    (dlane_out_sop),
    .dlane_out_eop    (dlane_out_eop),
    .dlane_out_bytes  (dlane_out_bytes),
    .dlane_out_data   (dlane_out_data),
    .dlane_out_credit (dlane_out_credit),
    .rlane_in_valid   (rlane_in_valid),
    .rlane_in_data    (rlane_in_data),
    .rlane_in_ready   (rlane_in_ready),
    .rlane_out_valid  (rlane_out_valid),
    .rlane_out_data   (rlane_out_data),
    .rlane_out_ready  (rlane_out_ready),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run settings
  string test_name = "";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint cycle_limit = 400000;
  bit checks_on = 1'b0;
  bit started = 1'b0;
  bit finished = 1'b0;
  bit ring_trace = 1'b0;
  string waiting_for = "";
  longint wait_deadline = -1;

  // Vectors
  logic [143:0] stream_mem [0:STREAM_LINES-1];
  logic [63:0] record_mem [0:RECORD_LINES-1];
  logic [127:0] trans_mem [0:512];
  logic [7:0] class_mem [0:256];
  logic [7:0] accept_mem [0:1];
  int stream_lines_used = 0;
  int record_lines_used = 0;
  int stream_count = 0;
  int stream_line [MAX_STREAMS];
  int stream_beats [MAX_STREAMS];
  int stream_tag [MAX_STREAMS];
  int stream_record [MAX_STREAMS];
  longint stream_length [MAX_STREAMS];
  int stream_final_kind [MAX_STREAMS];
  int case_first [string];
  int case_count [string];

  // Dispatch side
  typedef struct packed {
    logic [15:0] stream;
    logic sop;
    logic eop;
    logic [2:0] bytes;
    logic [63:0] data;
  } link_beat_t;

  typedef struct {
    int stream;
    int beats_sent;
  } stream_request_t;

  stream_request_t stream_requests [$];
  link_beat_t link_queue [$];
  int link_credits = 0;
  bit dispatch_hold = 1'b1;
  int gap_percent = 0;
  int stall_percent = 0;
  int stall_left = 0;
  longint credits_returned = 0;
  longint starved_cycles = 0;
  longint header_sent_cycle [MAX_STREAMS];
  longint final_cycle [MAX_STREAMS];
  int link_limit = -1;
  int link_sent = 0;

  // Result side
  typedef struct {
    int stream;
    int mode;
    int next;
    longint cut_min;
    longint cut_max;
    longint last_match;
  } segment_t;

  segment_t segments [$];
  int ready_percent = 100;
  int ready_stall_percent = 0;
  int ready_stall_left = 0;
  bit rl_hold = 1'b0;
  logic [63:0] rl_held = 64'd0;
  longint records_seen = 0;
  longint finals_seen = 0;

  // Reset state
  int core_reset_request = 0;
  int core_reset_left = 0;
  int core_reset_age = 0;
  bit core_quiet = 1'b0;
  int ring_reset_request = 0;
  int ring_reset_left = 0;
  int ring_reset_age = 0;
  int ring_release_age = -1;
  bit ring_window = 1'b1;
  bit core_low_seen = 1'b0;

  // Throughput
  bit measure = 1'b0;
  longint first_header_cycle = -1;
  longint last_final_cycle = -1;

  // Lanes
  // The per-lane FIFOs are circular buffers, because the simulator mishandles arrays of queues.
  bit lane_traffic = 1'b0;
  int lane_out_ready_percent = 100;
  int lane_source_percent = 100;
  bit lane_full_rate = 1'b0;
  logic [LANES-1:0] lane_prev_valid = '0;
  logic [LANES-1:0] lane_prev_sop = '0;
  logic [LANES-1:0] lane_prev_eop = '0;
  logic [3*LANES-1:0] lane_prev_bytes = '0;
  logic [64*LANES-1:0] lane_prev_data = '0;
  logic [LANES-1:0] lane_prev_credit = '0;
  bit [LANES-1:0] rlane_driving = '0;
  logic [LANES-1:0] rlane_out_held = '0;
  logic [64*LANES-1:0] rlane_out_held_data = '0;
  logic [63:0] rlane_fifo [LANES][64];
  int rlane_head [LANES];
  int rlane_tail [LANES];
  longint lane_beats = 0;
  longint lane_records = 0;

  // Ring side
  logic [16:0] ring_queue [$];
  logic [16:0] ring_after_release [$];

  typedef struct {
    int care;
    bit valid;
    logic [15:0] data;
    int node;
  } ring_entry_t;

  typedef struct {
    int node;
    logic [15:0] value;
  } ring_reply_t;

  typedef struct {
    int kind;
    int hop;
    int address;
    logic [15:0] mask;
    logic [15:0] value;
    string when;
    bit at_core_release;
  } ring_job_t;

  ring_entry_t ring_delay_line [$];
  ring_reply_t reply_queue [$];
  int reply_count = 0;
  ring_node_t ring_nodes [RING_NODES];
  logic [15:0] table_words [$];

  // Reads run as jobs of the ring process, one at a time
  localparam int JOB_CHECK = 0;
  localparam int JOB_POLL = 1;
  ring_job_t jobs [$];
  int jobs_done = 0;
  bit job_active = 1'b0;
  longint job_started = 0;
  int job_pause = 0;
  int job_polls = 0;

  // Class-map backdoor, served by a module that tb/dpi_engine_internal.sv binds into the SRAM model
  int backdoor_row = 0;
  bit backdoor_write = 1'b0;
  logic [20:0] backdoor_value = '0;
  logic [20:0] backdoor_old = '0;
  int backdoor_served = 0;
  event backdoor_request;
  bit parity_good = 1'b0;

  // Failure
  bit failed = 1'b0;

  // The simulation runs to the end of the time step after $finish, so only the first failure is printed.
  function automatic void fail_now(input string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL: %s (test %s, cycle %0d, time %0t)", message, test_name, cycle, $realtime);
    $finish;
  endfunction

  // A wait ends on its condition, and the core cycle fails the run once the deadline has passed.
  function automatic void wait_limit(input string what, input longint cycles);
    waiting_for = what;
    wait_deadline = cycle + cycles;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The ring clock starts at an offset set by the seed, so that runs meet different phases of the two clocks.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(0.37 + 0.001 * (seed % 1000));
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
    end
  end

  // Outputs for the check that no input reaches an output combinationally
  localparam int CORE_OUTPUT_BITS = 66 + 137 * LANES;

  wire [CORE_OUTPUT_BITS-1:0] core_outputs = {
    dl_credit, rl_valid, rl_data, dlane_in_credit, dlane_out_valid, dlane_out_sop, dlane_out_eop,
    dlane_out_bytes, dlane_out_data, rlane_in_ready, rlane_out_valid, rlane_out_data};
  wire [16:0] ring_outputs = {ring_out_valid, ring_out_data};

  logic [CORE_OUTPUT_BITS-1:0] core_outputs_at_fall = '0;
  logic [16:0] ring_outputs_at_fall = '0;

  // Inputs change only at falling edges, so outputs seen at the falling edge must still stand at the rising one.
  always @(posedge clk) begin
    if (checks_on && core_outputs !== core_outputs_at_fall) fail_now("a core output changed between clk edges");
  end

  always @(posedge ring_clk) begin
    if (checks_on && ring_outputs !== ring_outputs_at_fall) fail_now("a ring output changed between ring_clk edges");
  end

  // Vector loading
  function automatic void load_rules();
    string path;
    path = {case_root, "/rules/trans.hex"};
    for (int i = 0; i <= 512; i++) trans_mem[i] = '0;
    for (int i = 0; i <= 256; i++) class_mem[i] = '0;
    accept_mem[0] = '0;
    accept_mem[1] = '0;
    $readmemh(path, trans_mem);
    path = {case_root, "/rules/classmap.hex"};
    $readmemh(path, class_mem);
    path = {case_root, "/rules/accept.hex"};
    $readmemh(path, accept_mem);
    if (accept_mem[0] == 8'd0 || $isunknown(accept_mem[0])) fail_now("rules/accept.hex missing or zero");
    for (int b = 0; b < 256; b++) begin
      if ($isunknown(class_mem[b]) || class_mem[b] > 8'd31) fail_now($sformatf("bad class for byte %0d", b));
    end
    for (int i = 0; i < 512; i++) begin
      if ($isunknown(trans_mem[i])) fail_now($sformatf("trans.hex line %0d unreadable", i));
    end
  endfunction

  function automatic void load_case(input string name);
    string path;
    int line;
    int record;
    int first;
    logic [3:0] kind;

    first = stream_count;
    for (int i = stream_lines_used; i < STREAM_LINES; i++) stream_mem[i] = '0;
    for (int i = record_lines_used; i < RECORD_LINES; i++) record_mem[i] = '0;
    path = {case_root, "/", name, "/streams.hex"};
    $readmemh(path, stream_mem, stream_lines_used);
    path = {case_root, "/", name, "/records.hex"};
    $readmemh(path, record_mem, record_lines_used);

    // Streams
    line = stream_lines_used;
    while (!failed) begin
      kind = stream_mem[line][143:140];
      if ($isunknown(stream_mem[line])) fail_now($sformatf("%s: unreadable stream line %0d", name, line));
      if (kind == 4'd0) break;
      if (kind != 4'd1) fail_now($sformatf("%s: line %0d is not a stream header", name, line - stream_lines_used));
      if (stream_count >= MAX_STREAMS) fail_now("too many streams");
      stream_line[stream_count] = line;
      stream_tag[stream_count] = int'(stream_mem[line][15:0]);
      stream_beats[stream_count] = 0;
      line++;
      while (stream_mem[line][143:140] == 4'd2) begin
        if (stream_mem[line][139:132] == 8'd0 || stream_mem[line][139:132] > 8'd16)
          fail_now($sformatf("%s: bad byte count on line %0d", name, line - stream_lines_used));
        if (stream_mem[line + 1][143:140] == 4'd2 && stream_mem[line][139:132] != 8'd16)
          fail_now($sformatf("%s: short beat inside a stream on line %0d", name, line - stream_lines_used));
        stream_beats[stream_count]++;
        line++;
      end
      stream_count++;
    end
    stream_lines_used = line;
    if (stream_count == first) fail_now($sformatf("%s: no streams in %s", name, path));

    // Records, one group for each stream ending at its final record
    record = record_lines_used;
    for (int stream = first; stream < stream_count && !failed; stream++) begin
      stream_record[stream] = record;
      while (!failed) begin
        if ($isunknown(record_mem[record]) || record_mem[record] == 64'd0)
          fail_now($sformatf("%s: records end before stream %0d", name, stream - first));
        if (record_mem[record][55:40] != stream_tag[stream][15:0] || record_mem[record][59:56] != 4'd0)
          fail_now($sformatf("%s: record %s does not belong to stream tag %04h", name,
                             record_text(record_mem[record]), stream_tag[stream]));
        record++;
        if (is_final_record(record_mem[record - 1])) break;
      end
      stream_length[stream] = longint'(record_mem[record - 1][31:0]);
      stream_final_kind[stream] = int'(record_mem[record - 1][63:60]);
    end
    if (record_mem[record] != 64'd0) fail_now($sformatf("%s: more records than streams", name));
    record_lines_used = record;
    case_first[name] = first;
    case_count[name] = stream_count - first;
    $display("case %s: %0d streams, %0d records", name, stream_count - first, record - stream_record[first]);
  endfunction

  function automatic int first_of(input string name);
    if (!case_first.exists(name)) begin
      fail_now($sformatf("case %s was not loaded", name));
      return 0;
    end
    return case_first[name];
  endfunction

  function automatic int count_of(input string name);
    return case_count.exists(name) ? case_count[name] : 0;
  endfunction

  // Streams onto the link
  function automatic logic [63:0] junk_bytes(input logic [63:0] data, input int keep);
    logic [63:0] result;
    result = random_word64();
    for (int i = 0; i < keep; i++) result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  function automatic void push_half(input int stream, input bit sop, input bit eop, input int bytes,
                                    input logic [63:0] data);
    link_beat_t beat;
    beat.stream = stream[15:0];
    beat.sop = sop;
    beat.eop = eop;
    beat.bytes = eop ? bytes[2:0] : 3'(random_next());
    beat.data = data;
    link_queue.push_back(beat);
  endfunction

  // A cut stream sends its header and its first beats_sent data beats, never its end beat.
  function automatic void expand_stream(input stream_request_t request);
    int line;
    int nbytes;
    bit last;
    logic [127:0] data;
    logic [63:0] header;

    line = stream_line[request.stream];
    header = random_word64();
    header[15:0] = stream_mem[line][15:0];
    push_half(request.stream, 1'b1, 1'b0, 0, header);
    for (int beat = 0; beat < stream_beats[request.stream]; beat++) begin
      if (request.beats_sent >= 0 && beat >= request.beats_sent) break;
      data = stream_mem[line + 1 + beat][127:0];
      nbytes = int'(stream_mem[line + 1 + beat][139:132]);
      last = request.beats_sent < 0 && beat == stream_beats[request.stream] - 1;
      if (!last) begin
        push_half(request.stream, 1'b0, 1'b0, 0, data[63:0]);
        push_half(request.stream, 1'b0, 1'b0, 0, data[127:64]);
      end else if (nbytes <= 8) begin
        push_half(request.stream, 1'b0, 1'b1, nbytes - 1, junk_bytes(data[63:0], nbytes));
      end else begin
        push_half(request.stream, 1'b0, 1'b0, 0, data[63:0]);
        push_half(request.stream, 1'b0, 1'b1, nbytes - 9, junk_bytes(data[127:64], nbytes - 8));
      end
    end
  endfunction

  function automatic void queue_stream(input int stream, input int beats_sent = -1);
    stream_request_t request;
    segment_t segment;

    request.stream = stream;
    request.beats_sent = beats_sent;
    stream_requests.push_back(request);
    header_sent_cycle[stream] = -1;
    segment.stream = stream;
    segment.mode = beats_sent < 0 ? SEGMENT_EXACT : SEGMENT_CUT;
    segment.next = stream_record[stream];
    segment.cut_min = 0;
    segment.cut_max = beats_sent == 0 ? 0 : stream_length[stream];
    segment.last_match = -1;
    segments.push_back(segment);
  endfunction

  function automatic void queue_case(input string name);
    for (int stream = first_of(name); stream < first_of(name) + count_of(name); stream++) queue_stream(stream);
  endfunction

  // Record checking
  function automatic void finish_segment();
    final_cycle[segments[0].stream] = cycle;
    segments.pop_front();
    finals_seen++;
    last_final_cycle = cycle;
  endfunction

  function automatic void check_record(input logic [63:0] record);
    segment_t segment;
    logic [63:0] expected;
    longint offset;

    records_seen++;
    if (segments.size() == 0) begin
      fail_now($sformatf("record with no stream open: %s", record_text(record)));
      return;
    end
    segment = segments[0];
    expected = record_mem[segment.next];
    offset = longint'(record[31:0]);

    if (segment.mode != SEGMENT_CUT) begin
      if (record !== expected) begin
        fail_now($sformatf("record mismatch on stream tag %04h record %0d: got %s, expected %s",
                           stream_tag[segment.stream], segment.next - stream_record[segment.stream],
                           record_text(record), record_text(expected)));
        return;
      end
      segments[0].next++;
      if (is_final_record(expected)) finish_segment();
      return;
    end

    // A cut stream gives its matches, then error 0x0a at the offset reached
    if (record[63:60] == REC_MATCH) begin
      if (record !== expected || record_kind(expected) != REC_MATCH) begin
        fail_now($sformatf("record mismatch on cut stream tag %04h: got %s, expected %s",
                           stream_tag[segment.stream], record_text(record), record_text(expected)));
        return;
      end
      segments[0].next++;
      segments[0].last_match = offset;
      return;
    end
    if (record[63:60] != REC_ERROR || record[39:32] != ERR_CUT || record[55:40] != stream_tag[segment.stream][15:0]
        || record[59:56] != 4'd0)
      fail_now($sformatf("cut stream tag %04h: got %s, expected an error 0x0a record",
                         stream_tag[segment.stream], record_text(record)));
    else if (offset < segment.cut_min || offset > segment.cut_max || offset <= segment.last_match)
      fail_now($sformatf("cut stream tag %04h: %s, offset outside %0d..%0d or not after the last match",
                         stream_tag[segment.stream], record_text(record), segment.cut_min, segment.cut_max));
    else if (record_kind(expected) == REC_MATCH && longint'(expected[31:0]) < offset)
      fail_now($sformatf("cut stream tag %04h: match %s missing before the cut at %0d",
                         stream_tag[segment.stream], record_text(expected), offset));
    finish_segment();
  endfunction

  // Each core cycle samples the outputs at the falling edge, then drives the inputs for the next rising edge
  always @(negedge clk) begin
    cycle++;
    core_outputs_at_fall = core_outputs;
    if (cycle > cycle_limit) fail_now("watchdog: the run took too many cycles");
    if (wait_deadline >= 0 && cycle > wait_deadline) fail_now({"timed out waiting for ", waiting_for});
    core_reset_step();
    dispatch_step();
    result_step();
    lane_step();
  end

  // Streams that a core reset dropped may have given part of their records, but nothing more may come.
  function automatic void core_reset_step();
    if (core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_reset_age = 0;
      rst_n = 1'b0;
      dispatch_hold = 1'b1;
      link_queue.delete();
      stream_requests.delete();
      rl_hold = 1'b0;
      return;
    end
    if (core_reset_left == 0) return;
    core_reset_age++;
    // In test mode the pin acts at the next edge, so the outputs must be quiet one cycle after it falls
    if (core_reset_age == (test_mode ? 1 : RESET_LAG)) begin
      core_quiet = 1'b1;
      segments.delete();
    end
    if (core_reset_age == core_reset_left) begin
      rst_n = 1'b1;
      core_reset_left = 0;
      core_quiet = 1'b0;
      dispatch_hold = 1'b0;
    end
  endfunction

  function automatic void dispatch_step();
    link_beat_t beat;
    bit send;

    if (failed) return;
    if (checks_on && $isunknown(dl_credit)) fail_now("dl_credit is unknown");
    if (core_quiet && dl_credit === 1'b1) fail_now("dl_credit during core reset");
    if (dispatch_hold) begin
      link_credits = 0;
    end else if (dl_credit === 1'b1) begin
      link_credits++;
      credits_returned++;
      if (link_credits > LINK_DEPTH) fail_now("the engine returned more than 8 link credits");
    end
    if (link_queue.size() == 0 && stream_requests.size() > 0) expand_stream(stream_requests.pop_front());

    dl_valid = 1'b0;
    dl_sop = random_percent(50);
    dl_eop = random_percent(50);
    dl_bytes = 3'(random_next());
    dl_data = random_word64();

    if (!dispatch_hold && link_credits == 0 && link_queue.size() > 0) starved_cycles++;
    if (stall_left > 0) begin
      stall_left--;
      return;
    end
    if (stall_percent > 0 && random_below(1000) < stall_percent) begin
      stall_left = 20 + random_below(200);
      return;
    end
    send = !dispatch_hold && link_credits > 0 && link_queue.size() > 0 && !random_percent(gap_percent)
        && (link_limit < 0 || link_sent < link_limit);
    if (!send) return;
    beat = link_queue.pop_front();
    dl_valid = 1'b1;
    dl_sop = beat.sop;
    dl_eop = beat.eop;
    dl_bytes = beat.bytes;
    dl_data = beat.data;
    link_credits--;
    link_sent++;
    if (beat.sop) begin
      header_sent_cycle[beat.stream] = cycle;
      if (measure && first_header_cycle < 0) first_header_cycle = cycle;
    end
  endfunction

  function automatic void result_step();
    bit ready;

    if (failed || !checks_on) return;
    if ($isunknown(rl_valid)) fail_now("rl_valid is unknown");
    if (core_quiet && rl_valid) fail_now("rl_valid during core reset");
    if (rl_hold && (rl_valid !== 1'b1 || rl_data !== rl_held))
      fail_now($sformatf("record withdrawn or changed while rl_ready was 0: held %s", record_text(rl_held)));

    if (ready_stall_left > 0) begin
      ready_stall_left--;
      ready = 1'b0;
    end else if (ready_stall_percent > 0 && random_below(1000) < ready_stall_percent) begin
      ready_stall_left = 20 + random_below(300);
      ready = 1'b0;
    end else begin
      ready = random_percent(ready_percent);
    end
    rl_ready = ready;

    if (rl_valid && ready) check_record(rl_data);
    rl_hold = rl_valid && !ready && rst_n;
    rl_held = rl_data;
  endfunction

  // Lane stations pass every forward field and credit one register later, and records through a 2-entry buffer
  function automatic void lane_step();
    logic [63:0] expected;
    bit valid;

    if (failed) return;
    for (int lane = 0; lane < LANES; lane++) begin
      rlane_out_ready[lane] = lane_traffic && random_percent(lane_out_ready_percent);
      if (!checks_on) continue;

      // Dispatch lanes
      if (dlane_out_valid[lane] !== lane_prev_valid[lane])
        fail_now($sformatf("dlane_out_valid[%0d] is not dlane_in_valid one cycle later", lane));
      if (lane_prev_valid[lane] && (dlane_out_sop[lane] !== lane_prev_sop[lane] || dlane_out_eop[lane] !== lane_prev_eop[lane]
          || dlane_out_bytes[3*lane +: 3] !== lane_prev_bytes[3*lane +: 3]
          || dlane_out_data[64*lane +: 64] !== lane_prev_data[64*lane +: 64]))
        fail_now($sformatf("dispatch lane %0d beat changed in its station", lane));
      if (dlane_in_credit[lane] !== lane_prev_credit[lane])
        fail_now($sformatf("dlane_in_credit[%0d] is not dlane_out_credit one cycle later", lane));

      // Result lanes
      if ($isunknown(rlane_out_valid[lane]) || $isunknown(rlane_in_ready[lane]))
        fail_now($sformatf("result lane %0d handshake unknown", lane));
      if (rlane_out_held[lane] && (rlane_out_valid[lane] !== 1'b1
          || rlane_out_data[64*lane +: 64] !== rlane_out_held_data[64*lane +: 64]))
        fail_now($sformatf("result lane %0d record withdrawn or changed while not ready", lane));
      if (lane_full_rate && (rlane_in_ready[lane] !== 1'b1 || rlane_out_valid[lane] !== 1'b1))
        fail_now($sformatf("result lane %0d does not pass one record a cycle", lane));
      if (rlane_out_valid[lane] && rlane_out_ready[lane]) begin
        if (rlane_head[lane] == rlane_tail[lane]) begin
          fail_now($sformatf("result lane %0d passed a record that never entered", lane));
          return;
        end
        expected = rlane_fifo[lane][rlane_head[lane] % 64];
        rlane_head[lane]++;
        if (rlane_out_data[64*lane +: 64] !== expected)
          fail_now($sformatf("result lane %0d: got %016h, expected %016h", lane, rlane_out_data[64*lane +: 64], expected));
        lane_records++;
      end
      rlane_out_held[lane] = rlane_out_valid[lane] && !rlane_out_ready[lane];
      rlane_out_held_data[64*lane +: 64] = rlane_out_data[64*lane +: 64];
    end

    // Next inputs
    for (int lane = 0; lane < LANES; lane++) begin
      valid = lane_traffic && random_percent(lane_source_percent);
      dlane_in_valid[lane] = valid;
      dlane_in_sop[lane] = lane_traffic && random_percent(50);
      dlane_in_eop[lane] = lane_traffic && random_percent(50);
      dlane_in_bytes[3*lane +: 3] = lane_traffic ? 3'(random_next()) : 3'd0;
      dlane_in_data[64*lane +: 64] = lane_traffic ? random_word64() : 64'd0;
      dlane_out_credit[lane] = lane_traffic && random_percent(40);
      if (valid) lane_beats++;

      if (!rlane_driving[lane] && lane_traffic && random_percent(lane_source_percent)) begin
        rlane_driving[lane] = 1'b1;
        rlane_in_data[64*lane +: 64] = random_word64();
      end
      rlane_in_valid[lane] = rlane_driving[lane];
      if (!rlane_driving[lane]) rlane_in_data[64*lane +: 64] = lane_traffic ? random_word64() : 64'd0;
      if (rlane_driving[lane] && rlane_in_ready[lane] === 1'b1) begin
        if (rlane_tail[lane] - rlane_head[lane] >= 64) fail_now($sformatf("result lane %0d holds over 64 records", lane));
        rlane_fifo[lane][rlane_tail[lane] % 64] = rlane_in_data[64*lane +: 64];
        rlane_tail[lane]++;
        rlane_driving[lane] = 1'b0;
      end
    end
    lane_prev_valid = dlane_in_valid;
    lane_prev_sop = dlane_in_sop;
    lane_prev_eop = dlane_in_eop;
    lane_prev_bytes = dlane_in_bytes;
    lane_prev_data = dlane_in_data;
    lane_prev_credit = dlane_out_credit;
  endfunction

  // Each ring cycle compares what left the node, then drives the next word and predicts it
  always @(negedge ring_clk) begin
    ring_cycle++;
    ring_outputs_at_fall = ring_outputs;
    ring_step();
  end

  function automatic void ring_step();
    ring_entry_t entry;
    ring_reply_t reply;
    logic [16:0] word;
    bit valid;
    logic [15:0] data;
    bit is_reply;
    int reply_node;

    if (failed) return;

    // Compare
    entry = ring_delay_line.pop_front();
    if (ring_trace)
      $display("ring %0d: out %b/%04h expected %0d %b/%04h", ring_cycle, ring_out_valid, ring_out_data, entry.care,
               entry.valid, entry.data);
    if (checks_on && $isunknown(ring_out_valid)) fail_now("ring_out_valid is unknown");
    case (entry.care)
      RING_EXACT: begin
        if (ring_out_valid !== entry.valid || (entry.valid && ring_out_data !== entry.data))
          fail_now($sformatf("ring word mismatch: got %b/%04h, expected %b/%04h", ring_out_valid, ring_out_data,
                             entry.valid, entry.data));
      end
      RING_REPLY: begin
        if (ring_out_valid !== 1'b1) fail_now("read reply word missing on the ring");
        reply.node = entry.node;
        reply.value = ring_out_data;
        reply_queue.push_back(reply);
        reply_count++;
      end
      RING_QUIET: begin
        if (ring_out_valid !== 1'b0) fail_now("ring word passed during or right after ring reset");
      end
      default: ;
    endcase

    // Reset pin, which loses the words already on their way once it has acted
    if (ring_reset_request > 0) begin
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
      ring_reset_age = 0;
      ring_release_age = -1;
      ring_window = 1'b1;
      ring_rst_n = 1'b0;
      for (int i = 0; i < ring_delay_line.size(); i++)
        ring_delay_line[i].care = i + 1 < RESET_LAG ? RING_IGNORE : RING_QUIET;
    end else if (ring_reset_left > 0) begin
      ring_reset_age++;
      if (ring_reset_age == ring_reset_left) begin
        ring_rst_n = 1'b1;
        ring_reset_left = 0;
        ring_release_age = 0;
      end
    end else if (ring_window) begin
      ring_reset_age++;
      if (ring_release_age >= 0) ring_release_age++;
    end

    // Drive
    job_step();
    if (ring_rst_n && ring_release_age >= 0 && ring_after_release.size() > 0) word = ring_after_release.pop_front();
    else if (ring_queue.size() > 0) word = ring_queue.pop_front();
    else word = 17'd0;
    ring_in_valid = word[16];
    ring_in_data = word[16] ? word[15:0] : 16'(random_next());
    if (ring_trace) $display("ring %0d: in %b/%04h", ring_cycle, ring_in_valid, ring_in_data);

    // The window closes at the first idle word that every node sees after it left reset.
    if (ring_window && ring_rst_n && ring_release_age >= RING_SETTLE && !word[16]) begin
      ring_window = 1'b0;
      ring_release_age = -1;
      for (int node = 0; node < RING_NODES; node++) begin
        ring_node_t state;
        ring_node_reset(state);
        ring_nodes[node] = state;
      end
    end

    // Predict
    entry.care = ring_reset_age + RING_DELAY < RESET_LAG ? RING_IGNORE : RING_QUIET;
    entry.valid = 1'b0;
    entry.data = 16'd0;
    entry.node = -1;
    if (!ring_window) begin
      valid = word[16];
      data = word[15:0];
      is_reply = 1'b0;
      reply_node = -1;
      // Each node goes through a local copy, because the simulator loses an inout array element in a loop.
      for (int node = 0; node < RING_NODES; node++) begin
        bit out_valid;
        logic [15:0] out_data;
        bit node_reply;
        ring_node_t state;
        state = ring_nodes[node];
        ring_node_step(state, valid, data, out_valid, out_data, node_reply);
        ring_nodes[node] = state;
        valid = out_valid;
        data = out_data;
        if (node_reply) begin
          is_reply = 1'b1;
          reply_node = node;
        end
      end
      entry.care = is_reply ? RING_REPLY : RING_EXACT;
      entry.valid = valid;
      entry.data = data;
      entry.node = reply_node;
    end
    ring_delay_line.push_back(entry);
  endfunction

  // Ring commands
  function automatic void ring_push(input logic [15:0] word);
    ring_queue.push_back({1'b1, word});
  endfunction

  function automatic void ring_push_idle();
    ring_queue.push_back(17'd0);
  endfunction

  function automatic void push_write(input int hop, input int select, input int row);
    ring_push(ring_header(RING_WRITE, hop[5:0]));
    ring_push({select[1:0], 6'd0, row[7:0]});
    foreach (table_words[i]) ring_push(table_words[i]);
    ring_push_idle();
  endfunction

  function automatic void push_read(input int hop, input int address);
    ring_push(ring_header(RING_READ, hop[5:0]));
    ring_push(16'(address));
    ring_push(16'(random_next()));
    ring_push_idle();
  endfunction

  function automatic logic [15:0] pop_reply(input int node);
    ring_reply_t reply;
    reply = reply_queue.pop_front();
    reply_count--;
    if (reply.node != node) fail_now($sformatf("read reply from node %0d, expected %0d", reply.node, node));
    return reply.value;
  endfunction

  // A job reads one register. It starts once the ring is free, or right after a core reset ends.
  function automatic void job_step();
    ring_job_t job;
    logic [15:0] value;
    bit ready;

    if (jobs.size() == 0) return;
    job = jobs[0];
    if (job_pause > 0) job_pause--;
    if (!job_active) begin
      if (job.at_core_release) begin
        if (rst_n === 1'b0) core_low_seen = 1'b1;
        ready = core_low_seen && rst_n === 1'b1;
      end else begin
        ready = ring_queue.size() == 0 && !ring_window && reply_count == 0 && job_pause == 0;
      end
      if (ready) begin
        core_low_seen = 1'b0;
        push_read(job.hop, job.address);
        job_active = 1'b1;
        job_started = ring_cycle;
      end
      return;
    end
    if (reply_count == 0) begin
      if (ring_cycle - job_started > 5000) fail_now({"no reply to a ring read: ", job.when});
      return;
    end

    value = pop_reply(job.hop);
    job_active = 1'b0;
    if (job.kind == JOB_POLL && !value[0]) begin
      job_polls++;
      job_pause = 20;
      if (job_polls > 400) fail_now({"never reported PAUSED: ", job.when});
      return;
    end
    if (job.kind == JOB_CHECK && (value & job.mask) !== (job.value & job.mask))
      fail_now($sformatf("%s: register %0d at hop %0d reads %04h, expected %04h under mask %04h", job.when, job.address,
                         job.hop, value, job.value, job.mask));
    job_polls = 0;
    jobs.pop_front();
    jobs_done++;
  endfunction

  function automatic int submit_job(input int kind, input int hop, input int address, input logic [15:0] mask,
                                    input logic [15:0] value, input string when, input bit at_core_release = 1'b0);
    ring_job_t job;
    job.kind = kind;
    job.hop = hop;
    job.address = address;
    job.mask = mask;
    job.value = value;
    job.when = when;
    job.at_core_release = at_core_release;
    jobs.push_back(job);
    return jobs_done + jobs.size();
  endfunction

  task automatic finish_job(input int ticket);
    while (jobs_done < ticket && !failed) @(posedge ring_clk);
  endtask

  task automatic ring_drain();
    while ((ring_queue.size() != 0 || ring_window || jobs.size() != 0) && !failed) @(posedge ring_clk);
    repeat (RING_DELAY + 2) @(posedge ring_clk);
  endtask

  task automatic ring_settle();
    ring_drain();
    repeat (12) @(posedge ring_clk);
  endtask

  task automatic ring_command(input logic [3:0] opcode, input int hop);
    while (ring_window && !failed) @(posedge ring_clk);
    ring_push(ring_header(opcode, hop[5:0]));
    ring_push_idle();
  endtask

  task automatic ring_write(input int hop, input int select, input int row);
    while (ring_window && !failed) @(posedge ring_clk);
    push_write(hop, select, row);
  endtask

  task automatic expect_status(input int hop, input logic [15:0] mask, input logic [15:0] value, input string when);
    finish_job(submit_job(JOB_CHECK, hop, 0, mask, value, when));
  endtask

  task automatic expect_register(input int hop, input int address, input logic [15:0] value, input string when);
    finish_job(submit_job(JOB_CHECK, hop, address, 16'hffff, value, when));
  endtask

  task automatic wait_paused(input int hop);
    finish_job(submit_job(JOB_POLL, hop, 0, 16'd0, 16'd0, "waiting for PAUSED"));
  endtask

  // Table words
  function automatic void trans_words(input int half, input int first_row, input int rows);
    table_words.delete();
    for (int row = first_row; row < first_row + rows; row++) begin
      for (int word = 0; word < 8; word++) table_words.push_back(trans_mem[2 * row + half][16 * word +: 16]);
    end
  endfunction

  function automatic void class_words(input int first_row, input int rows);
    table_words.delete();
    for (int row = first_row; row < first_row + rows; row++) begin
      for (int word = 0; word < 4; word++) table_words.push_back({11'd0, class_mem[4 * row + word][4:0]});
    end
  endfunction

  function automatic void garbage_words(input int count);
    table_words.delete();
    for (int i = 0; i < count; i++) table_words.push_back(16'(random_next()));
  endfunction

  function automatic void accept_words();
    table_words.delete();
    table_words.push_back({8'd0, accept_mem[0]});
  endfunction

  function automatic void push_tables(input int hop);
    for (int part = 0; part < 4; part++) begin
      trans_words(0, 64 * part, 64);
      push_write(hop, TABLE_TRANS_LOW, 64 * part);
      trans_words(1, 64 * part, 64);
      push_write(hop, TABLE_TRANS_HIGH, 64 * part);
    end
    class_words(0, 64);
    push_write(hop, TABLE_CLASS, 0);
    accept_words();
    push_write(hop, TABLE_CONTROL, 0);
  endfunction

  task automatic load_tables(input int hop);
    while (ring_window && !failed) @(posedge ring_clk);
    push_tables(hop);
    ring_drain();
  endtask

  task automatic resume(input int hop);
    ring_command(RING_RESUME, hop);
    ring_settle();
  endtask

  // Streams
  function automatic bit streams_done();
    return segments.size() == 0 && link_queue.size() == 0 && stream_requests.size() == 0;
  endfunction

  task automatic wait_streams_done();
    wait_limit("the streams to finish", LONG_WAIT);
    while (!streams_done() && !failed) @(posedge clk);
    wait_deadline = -1;
  endtask

  task automatic wait_link_idle();
    wait_limit("all link credits back", 200);
    while (link_credits != LINK_DEPTH && !failed) @(posedge clk);
    wait_deadline = -1;
  endtask

  function automatic bit stream_open(input int stream);
    foreach (segments[i]) begin
      if (segments[i].stream == stream) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void require_open(input int stream, input string step);
    if (!stream_open(stream)) fail_now($sformatf("stream tag %04h ended before %s", stream_tag[stream], step));
  endfunction

  // Waits until the stream's header has been sent and the given cycles more.
  task automatic wait_stream_running(input int stream, input int cycles);
    wait_limit("a stream header to be sent", LONG_WAIT);
    while (header_sent_cycle[stream] < 0 && !failed) @(posedge clk);
    wait_deadline = -1;
    repeat (cycles) @(posedge clk);
    require_open(stream, "the step that needs it running");
  endtask

  function automatic int longest_stream(input string name);
    int best;
    best = first_of(name);
    for (int stream = first_of(name); stream < first_of(name) + count_of(name); stream++) begin
      if (stream_length[stream] > stream_length[best] && stream_final_kind[stream] == REC_END) best = stream;
    end
    return best;
  endfunction

  function automatic int find_stream(input string name, input logic [15:0] tag);
    for (int stream = first_of(name); stream < first_of(name) + count_of(name); stream++) begin
      if (stream_tag[stream] == int'(tag)) return stream;
    end
    fail_now($sformatf("case %s has no stream tag %04h", name, tag));
    return first_of(name);
  endfunction

  // Every copy of this stream goes over to moving by tags at its second head byte, so the budget of
  // a 259-byte step ('<' and the copy) is one literal cycle, one head cycle, 33 bulk cycles and one
  // hand-over, about 7 bytes a cycle. We ask for 4 to leave room for the decoder and the pipeline.
  function automatic void check_copy_rate(input int stream);
    longint start;
    longint cycles;

    start = header_sent_cycle[stream];
    if (stream > 0 && final_cycle[stream - 1] > start) start = final_cycle[stream - 1];
    cycles = final_cycle[stream] - start;
    $display("stream tag %04h: %0d inflated bytes in %0d cycles", stream_tag[stream], stream_length[stream], cycles);
    if (stream_length[stream] < 4 * cycles)
      fail_now($sformatf("stream tag %04h moved its copies at under 4 bytes a cycle", stream_tag[stream]));
  endfunction

  // Streams built here go after the loaded cases. Their records come from the tables as the DFA is defined:
  // a match after each byte of body that leaves the DFA at or above ACCEPT_BASE, then the final record at
  // the offset of the end of body.
  function automatic int add_built_stream(input logic [15:0] tag, input logic [7:0] member [$],
                                          input logic [7:0] body [$], input logic [3:0] final_kind = REC_END,
                                          input logic [7:0] final_code = 8'd0);
    int stream;
    int line;
    int record;
    logic [7:0] state;
    logic [4:0] class_value;
    logic [143:0] beat;

    stream = stream_count;
    if (stream >= MAX_STREAMS) fail_now("too many streams");
    line = stream_lines_used;
    stream_line[stream] = line;
    stream_tag[stream] = int'(tag);
    stream_mem[line] = {4'd1, 8'd0, 4'h0, 112'd0, tag};
    line++;
    for (int first = 0; first < member.size(); first += 16) begin
      beat = '0;
      beat[143:140] = 4'd2;
      for (int i = first; i < first + 16 && i < member.size(); i++) begin
        beat[8 * (i - first) +: 8] = member[i];
        beat[139:132] = 8'(i - first + 1);
      end
      stream_mem[line] = beat;
      line++;
    end
    stream_beats[stream] = line - stream_line[stream] - 1;
    stream_mem[line] = '0;
    stream_lines_used = line;

    record = record_lines_used;
    stream_record[stream] = record;
    state = 8'd0;
    foreach (body[i]) begin
      class_value = class_mem[body[i]][4:0];
      state = trans_mem[2 * state + class_value[4]][8 * class_value[3:0] +: 8];
      if (state >= accept_mem[0]) begin
        record_mem[record] = {REC_MATCH, 4'd0, tag, state, 32'(i)};
        record++;
      end
    end
    record_mem[record] = {final_kind, 4'd0, tag, final_code, 32'(body.size())};
    record++;
    record_mem[record] = '0;
    record_lines_used = record;
    stream_length[stream] = body.size();
    stream_final_kind[stream] = int'(final_kind);
    stream_count++;
    return stream;
  endfunction

  // Byte 0 and the letters of "whoami" have 3-bit codes, and the zero lengths of bytes 120 to 255 are two runs
  // of code 18 split at byte 203, so the literal lengths end in a long run of zeros while byte 0 has a code.
  function automatic void zero_run_member(input logic [7:0] header [$], output logic [7:0] body [$],
                                          output logic [7:0] member [$]);
    int lengths [];

    lengths = new[258];
    foreach (lengths[i]) lengths[i] = 0;
    body = '{8'h00, "w", "h", "o", "a", "m", "i", 8'h00};
    foreach (body[i]) lengths[body[i]] = 3;
    lengths[256] = 3;
    lengths[257] = 1;
    dynamic_member(lengths, 257, 203, header, body, member);
  endfunction

  // A stream sent whole but without an end beat, so that the next header decides how it ends
  function automatic void queue_unended(input int stream);
    queue_stream(stream, stream_beats[stream]);
    segments[segments.size() - 1].mode = SEGMENT_EXACT;
  endfunction

  // Gzip headers that the cases lack, built in the bench
  task automatic run_built_headers();
    logic [7:0] header [$];
    logic [7:0] body [$];
    logic [7:0] member [$];
    logic [7:0] none [$];
    int comment_stream;
    int check_stream;
    int unended;
    int slow_stream;
    int padding;
    string fields;

    // Streams that end inside ID1 to CM, and inside XFL
    header = '{8'h1f};
    queue_stream(add_built_stream(BUILT_TAG + 1, header, none, REC_ERROR, ERR_TRUNCATED));
    header.push_back(8'h8b);
    queue_stream(add_built_stream(BUILT_TAG + 2, header, none, REC_ERROR, ERR_TRUNCATED));
    header.push_back(8'h08);
    queue_stream(add_built_stream(BUILT_TAG + 3, header, none, REC_ERROR, ERR_TRUNCATED));
    header = '{8'h1f, 8'h8b, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    queue_stream(add_built_stream(BUILT_TAG + 4, header, none, REC_ERROR, ERR_TRUNCATED));

    // FEXTRA with FCOMMENT, and FEXTRA with FHCRC, both without FNAME
    header = '{8'h1f, 8'h8b, 8'h08, 8'h14, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hff,
               8'h03, 8'h00, "a", "b", "c", "h", "i", 8'h00};
    zero_run_member(header, body, member);
    comment_stream = add_built_stream(BUILT_TAG + 5, member, body);
    queue_stream(comment_stream);
    header = '{8'h1f, 8'h8b, 8'h08, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hff,
               8'h02, 8'h00, "x", "y", 8'h5a, 8'ha5};
    zero_run_member(header, body, member);
    check_stream = add_built_stream(BUILT_TAG + 6, member, body);
    queue_stream(check_stream);
    wait_streams_done();
    wait_link_idle();

    // The trailer ends a whole beat with no end beat, and the next header comes only after the engine
    // has waited in S_TAIL for a while. FNAME pads the member to whole beats, since every byte after the
    // trailer would be a trailing byte.
    header = '{8'h1f, 8'h8b, 8'h08, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hff, 8'h00};
    zero_run_member(header, body, member);
    padding = (16 - member.size() % 16) % 16;
    header.delete(header.size() - 1);
    repeat (padding) header.push_back("n");
    header.push_back(8'h00);
    zero_run_member(header, body, member);
    unended = add_built_stream(BUILT_TAG + 7, member, body, REC_ERROR, ERR_CUT);
    queue_unended(unended);
    wait_link_idle();
    repeat (300) @(posedge clk);
    require_open(unended, "the next header");
    queue_stream(comment_stream);
    wait_streams_done();
    wait_link_idle();

    // A bad header drains the rest of its stream, which a new header then cuts
    header = '{8'h1f, 8'h8b, 8'h08, 8'he0};
    while (header.size() < 48) header.push_back(8'(random_next()));
    unended = add_built_stream(BUILT_TAG + 8, header, none, REC_ERROR, ERR_GZIP_HEADER);
    queue_unended(unended);
    queue_stream(check_stream);
    wait_streams_done();
    wait_link_idle();

    // Every optional field, sent one link half at a time. The extra field, the comment and the header
    // CRC each cross into a half that has not come yet (at bytes 16, 32 and 40), so each of their states
    // waits for it.
    header = '{8'h1f, 8'h8b, 8'h08, 8'h1e, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hff, 8'h0c, 8'h00};
    repeat (12) header.push_back(8'(random_next()));
    fields = "abcdef";
    foreach (fields[i]) header.push_back(fields[i]);
    header.push_back(8'h00);
    fields = "comment";
    foreach (fields[i]) header.push_back(fields[i]);
    header = {header, 8'h00, 8'h5a, 8'ha5};
    zero_run_member(header, body, member);
    slow_stream = add_built_stream(BUILT_TAG + 9, member, body);
    link_sent = 0;
    link_limit = 0;
    queue_stream(slow_stream);
    while (link_limit <= 2 * stream_beats[slow_stream] && !failed) begin
      link_limit++;
      repeat (40) @(posedge clk);
    end
    link_limit = -1;
    wait_streams_done();
    wait_link_idle();
  endtask

  // Resets
  task automatic core_reset(input int length);
    @(posedge clk);
    core_reset_request = length;
    @(posedge clk);
    while (core_reset_left != 0) @(posedge clk);
  endtask

  task automatic ring_reset(input int length);
    @(posedge ring_clk);
    ring_reset_request = length;
    @(posedge ring_clk);
    while (ring_reset_left != 0) @(posedge ring_clk);
  endtask

  // Both pins are low from time 0.
  task automatic start_up();
    repeat (12) @(posedge ring_clk);
    checks_on = 1'b1;
    core_quiet = 1'b1;
    @(posedge clk);
    core_reset_request = 2;
    ring_reset_request = 2;
    @(posedge ring_clk);
    @(posedge ring_clk);
    while (core_reset_left != 0 || ring_reset_left != 0) @(posedge ring_clk);
    ring_settle();
    wait_link_idle();
    expect_status(0, 16'hfff7, 16'h0015, "after power-up");
    expect_register(0, 1, 16'h0000, "DROPPED after power-up");
  endtask

  task automatic load_and_resume();
    load_tables(0);
    resume(0);
    expect_status(0, 16'hffff, 16'h0002, "after load and resume");
  endtask

  // Class-map rows
  function automatic logic [20:0] class_row(input int row);
    logic [19:0] classes;
    for (int lane = 0; lane < 4; lane++) classes[5 * lane +: 5] = class_mem[4 * row + lane][4:0];
    return {^classes, classes};
  endfunction

  // Reads a class-map row of the SRAM model into backdoor_old, and on a write replaces it
  task automatic class_map_backdoor(input int row, input bit write, input logic [20:0] value);
    int served;
    @(negedge clk);
    served = backdoor_served;
    backdoor_row = row;
    backdoor_write = write;
    backdoor_value = value;
    -> backdoor_request;
    @(posedge clk);
    if (backdoor_served != served + 1) fail_now("no class-map backdoor answered; the run needs tb/dpi_engine_internal.sv");
  endtask

  // Runs
  task automatic run_case(input string name, input bit report_figure);
    longint bytes;
    longint cycles;

    start_up();
    load_and_resume();
    measure = report_figure;
    queue_case(name);
    wait_streams_done();
    wait_link_idle();

    if (name == "blocks") check_copy_rate(find_stream(name, LONG_COPY_TAG));

    if (name == "blocks") run_built_headers();

    if (report_figure) begin
      bytes = 0;
      for (int stream = first_of(name); stream < first_of(name) + count_of(name); stream++) bytes += stream_length[stream];
      cycles = last_final_cycle - first_header_cycle;
      $display("%s: %0d streams, %0d inflated bytes in %0d cycles, link out of credits in %0d cycles", name,
               count_of(name), bytes, cycles, starved_cycles);
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE bytes_per_cycle %0.3f", real'(bytes) / real'(cycles));
    end
    expect_status(0, 16'hffff, 16'h0002, "after the streams");
  endtask

  task automatic run_malformed();
    int short_first;
    int cut;

    start_up();
    load_and_resume();
    queue_case("malformed");

    // A header right behind a header closes the first stream at offset 0
    short_first = first_of("short");
    queue_stream(short_first, 0);
    queue_stream(short_first + 1);

    // A header halfway through a stream, and one in place of its end beat
    cut = longest_stream("short");
    if (stream_beats[cut] < 4) fail_now("no short stream of 4 beats or more to cut");
    queue_stream(cut, stream_beats[cut] / 2);
    queue_stream(short_first + 2);
    queue_stream(cut, stream_beats[cut] - 1);
    queue_stream(cut);
    wait_streams_done();
    wait_link_idle();
    expect_status(0, 16'hffff, 16'h0002, "after the malformed streams");

    fault_tail_pause(find_stream("malformed", FAULT_TAIL_TAG));
  endtask

  // The record of a fault comes out at once, but the stream lasts until its end beat, so a pause
  // requested in its tail must leave PAUSED at 0 while the tail is held back. We find the link half
  // that lets the decoder see the fault, send it to a starved engine, then send the next half 0 to
  // 23 cycles later, so that in some trial it arrives in the cycle in which the fault ends the stream.
  task automatic fault_tail_pause(input int stream);
    int fault_half;

    // Halves one at a time
    link_sent = 0;
    link_limit = 1;
    queue_stream(stream);
    while (stream_open(stream) && !failed) begin
      repeat (200) @(posedge clk);
      if (stream_open(stream)) link_limit++;
      if (link_limit > 1 + 2 * stream_beats[stream]) fail_now("the faulty stream gave no record");
    end
    fault_half = link_limit;
    link_limit = -1;
    wait_streams_done();
    wait_link_idle();
    if (fault_half + 2 > 2 * stream_beats[stream]) fail_now("the faulty stream has no tail behind its fault");

    for (int delay = 0; delay < 24 && !failed; delay++) begin
      link_sent = 0;
      link_limit = fault_half - 1;
      queue_stream(stream);
      while (link_sent < fault_half - 1 && !failed) @(posedge clk);
      repeat (200) @(posedge clk);
      link_limit = fault_half;
      while (link_sent < fault_half && !failed) @(posedge clk);
      repeat (delay) @(posedge clk);
      link_limit = fault_half + 1;
      wait_limit("the record of the faulty stream", 5000);
      while (stream_open(stream) && !failed) @(posedge clk);
      wait_deadline = -1;
      ring_command(RING_PAUSE, 0);
      ring_settle();
      expect_status(0, 16'h0013, 16'h0012, $sformatf("pause in the tail of a faulty stream, delay %0d", delay));
      link_limit = -1;
      wait_link_idle();
      wait_paused(0);
      resume(0);
    end
    $display("fault tail: record after link half %0d, 24 trials", fault_half);
  endtask

  task automatic run_backpressure();
    start_up();
    load_and_resume();

    // Random ready and gaps
    ready_percent = 40;
    gap_percent = 30;
    queue_case("short");
    wait_streams_done();

    // Long stalls on both sides
    ready_percent = 70;
    gap_percent = 10;
    ready_stall_percent = 8;
    stall_percent = 8;
    queue_case("malformed");
    queue_case("short");
    wait_streams_done();

    // Results held back for a long time, then released at once
    ready_stall_percent = 0;
    stall_percent = 0;
    gap_percent = 0;
    ready_percent = 0;
    queue_case("short");
    queue_stream(longest_stream("workload"));
    repeat (4000) @(posedge clk);
    ready_percent = 100;
    wait_streams_done();
    wait_link_idle();
    $display("backpressure: link out of credits with beats waiting in %0d cycles", starved_cycles);
  endtask

  task automatic run_lanes();
    start_up();
    load_and_resume();

    lane_traffic = 1'b1;
    lane_source_percent = 60;
    lane_out_ready_percent = 50;
    ready_percent = 60;
    queue_case("short");
    wait_streams_done();

    // Full rate through every return station
    lane_source_percent = 100;
    lane_out_ready_percent = 100;
    repeat (6) @(posedge clk);
    lane_full_rate = 1'b1;
    repeat (400) @(posedge clk);
    lane_full_rate = 1'b0;

    // Drain
    lane_source_percent = 0;
    repeat (20) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (rlane_head[lane] != rlane_tail[lane] || rlane_driving[lane]) fail_now($sformatf("result lane %0d kept records", lane));
    end
    $display("lanes: %0d dispatch beats and %0d result records passed", lane_beats, lane_records);
    if (lane_records < 1000) fail_now("too few records passed the result lanes");
    lane_traffic = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic run_ring();
    int long_stream;
    int used_row;
    logic [16:0] bad_header;

    start_up();

    // Unused registers
    for (int address = 2; address < 256; address += 37) expect_register(0, address, 16'h0000, "unused register");
    load_tables(0);

    // Commands for other nodes pass with the hop count less one, and hops 62, 63 and unknown opcodes change nothing here
    push_read(5, 0);
    garbage_words(8);
    push_write(7, TABLE_TRANS_LOW, 0);
    ring_push(ring_header(RING_PAUSE, 62));
    ring_push_idle();
    ring_push(ring_header(RING_RESUME, 62));
    ring_push_idle();
    ring_push(ring_header(RING_RESUME, 12));
    ring_push_idle();
    push_read(63, 0);
    ring_push(ring_header(4'h7, 63));
    ring_push(ring_header(RING_RESUME, 0));
    ring_push(16'h1234);
    ring_push_idle();
    ring_push(ring_header(4'h0, 62));
    ring_push(ring_header(RING_RESUME, 0));
    ring_push_idle();
    ring_settle();
    if (reply_count != 0) fail_now("a read for another node was answered");
    expect_status(0, 16'hfff7, 16'h0015, "after commands for other nodes");

    // Headers with bad check bits are dropped with their words and counted
    ring_push(ring_header(RING_RESUME, 0) ^ 16'h0001);
    ring_push_idle();
    garbage_words(8);
    push_write(0, TABLE_TRANS_LOW, 0);
    bad_header = ring_queue[ring_queue.size() - 11];
    ring_queue[ring_queue.size() - 11] = bad_header ^ 17'h00008;
    ring_settle();
    expect_register(0, 1, 16'h0002, "DROPPED after two bad headers");
    expect_status(0, 16'hfff7, 16'h0015, "after a resume with bad check bits");

    // Incomplete groups and rows past the end are discarded
    used_row = 0;
    for (int byte_value = 8'h61; byte_value <= 8'h7a; byte_value++) begin
      if (used_row == 0) used_row = int'(trans_mem[class_mem[byte_value][4]][8 * class_mem[byte_value][3:0] +: 8]);
    end
    if (used_row == 0) used_row = 1;
    trans_words(0, 255, 1);
    for (int i = 0; i < 8; i++) table_words.push_back(16'(random_next()));
    push_write(0, TABLE_TRANS_LOW, 255);
    trans_words(1, used_row - 1, 1);
    for (int i = 0; i < 5; i++) table_words.push_back(16'(random_next()));
    push_write(0, TABLE_TRANS_HIGH, used_row - 1);
    trans_words(0, used_row - 1, 1);
    for (int i = 0; i < 7; i++) table_words.push_back(16'(random_next()));
    push_write(0, TABLE_TRANS_LOW, used_row - 1);
    class_words(63, 1);
    for (int i = 0; i < 4; i++) table_words.push_back(16'(random_next() % 32));
    push_write(0, TABLE_CLASS, 63);
    class_words(24, 1);
    for (int i = 0; i < 3; i++) table_words.push_back(16'(random_next() % 32));
    push_write(0, TABLE_CLASS, 24);
    accept_words();
    table_words.push_back(16'h0000);
    push_write(0, TABLE_CONTROL, 0);
    ring_drain();
    expect_status(0, 16'hfff7, 16'h0015, "after writes while paused");
    resume(0);
    expect_status(0, 16'hffff, 16'h0002, "after resume");
    queue_case("short");
    wait_streams_done();

    // Writes while running are discarded and set WRITE_DROPPED
    long_stream = longest_stream("workload");
    queue_stream(long_stream);
    queue_stream(first_of("short"));
    wait_stream_running(long_stream, 200);
    table_words.delete();
    table_words.push_back(16'h0000);
    ring_write(0, TABLE_CONTROL, 0);
    garbage_words(16);
    ring_write(0, TABLE_TRANS_LOW, 0);
    ring_settle();
    expect_status(0, 16'hffff, 16'h000a, "after writes while running");

    // A pause takes effect at the end of the current stream
    ring_command(RING_PAUSE, 0);
    ring_settle();
    require_open(long_stream, "the pause was checked");
    expect_status(0, 16'h001e, 16'h001a, "pause requested during a stream");
    wait_paused(0);
    repeat (2000) @(posedge clk);
    if (segments.size() != 1 || segments[0].next != stream_record[first_of("short")])
      fail_now("the paused engine took a new stream");
    expect_status(0, 16'hffff, 16'h001b, "paused with a stream waiting");

    // A write while paused lands and leaves WRITE_DROPPED alone
    trans_words(0, 0, 1);
    ring_write(0, TABLE_TRANS_LOW, 0);
    ring_settle();
    expect_status(0, 16'hffff, 16'h001b, "after a write while paused");
    resume(0);
    expect_status(0, 16'hffff, 16'h0002, "resume clears WRITE_DROPPED");
    wait_streams_done();

    // DROPPED saturates
    for (int i = 0; i < 300; i++) begin
      ring_push(ring_header(RING_READ, 0) ^ 16'h0004);
      ring_push(16'h0000);
      ring_push_idle();
    end
    ring_settle();
    expect_register(0, 1, 16'h00ff, "DROPPED after 302 bad headers");
    wait_link_idle();
  endtask

  task automatic run_core_reset();
    int first;
    int long_stream;
    int ticket;

    start_up();
    load_and_resume();
    first = first_of("short");
    long_stream = longest_stream("workload");

    // Bad headers, so DROPPED has a count to keep
    for (int i = 0; i < 3; i++) begin
      ring_push(ring_header(RING_PAUSE, 0) ^ 16'h0001);
      ring_push_idle();
    end
    ring_settle();

    // Reset in the middle of a long stream, then a read in the first ring cycle after it and a stream at the first credit
    queue_stream(first);
    queue_stream(long_stream);
    queue_stream(first + 1);
    wait_stream_running(long_stream, 1000);
    ticket = submit_job(JOB_CHECK, 0, 0, 16'hffe7, 16'h0005, "STATUS read in the first cycle after core reset", 1'b1);
    core_reset(12);
    queue_stream(first + 2);
    finish_job(ticket);
    expect_register(0, 1, 16'h0003, "DROPPED kept through core reset");
    repeat (3000) @(posedge clk);
    if (segments.size() != 1 || segments[0].next != stream_record[first + 2]) fail_now("a stream ran before resume");
    expect_status(0, 16'hffe7, 16'h0005, "core reset, stream waiting");

    // Table contents are kept through a core reset
    resume(0);
    expect_status(0, 16'hffff, 16'h0002, "after resume");
    wait_streams_done();

    // A reset of minimum length, then reload and resume
    queue_stream(long_stream);
    queue_stream(first + 3);
    wait_stream_running(long_stream, 500);
    core_reset(8);
    queue_stream(first + 4);
    repeat (300) @(posedge clk);
    if (segments.size() != 1 || segments[0].next != stream_record[first + 4]) fail_now("a stream ran before resume");
    load_and_resume();
    wait_streams_done();
    wait_link_idle();

    // In test mode the pin bypasses the synchronizer, so the engine runs while the pin is high and a
    // held record is gone after the first edge with the pin low
    @(negedge clk);
    test_mode = 1'b1;
    repeat (8) @(posedge clk);
    expect_status(0, 16'hffff, 16'h0002, "test mode with rst_n high");
    ready_percent = 0;
    queue_stream(first + 5);
    wait_limit("a record held at rl_valid", 20000);
    while (rl_valid !== 1'b1 && !failed) @(posedge clk);
    wait_deadline = -1;
    core_reset(8);
    ready_percent = 100;
    wait_link_idle();
    expect_status(0, 16'hffe7, 16'h0005, "core reset in test mode");
    resume(0);
    queue_stream(first + 6);
    wait_streams_done();
    wait_link_idle();
    @(negedge clk);
    test_mode = 1'b0;
  endtask

  task automatic run_ring_reset();
    int first;
    int long_stream;
    logic [15:0] resume_header;

    start_up();
    load_and_resume();
    first = first_of("short");
    long_stream = longest_stream("workload");
    resume_header = ring_header(RING_RESUME, 0);

    // A stream in progress through a ring reset ends normally, and the next one waits for a resume
    for (int i = 0; i < 2; i++) begin
      ring_push(ring_header(RING_PAUSE, 0) ^ 16'h0002);
      ring_push_idle();
    end
    ring_settle();
    expect_register(0, 1, 16'h0002, "DROPPED before ring reset");
    queue_stream(long_stream);
    queue_stream(first);
    wait_stream_running(long_stream, 500);
    ring_reset(8);
    ring_settle();
    require_open(long_stream, "the ring reset was checked");
    expect_register(0, 1, 16'h0000, "DROPPED after ring reset");
    expect_status(0, 16'h0016, 16'h0010, "ring reset during a stream");
    while (stream_open(long_stream) && !failed) @(posedge clk);
    wait_paused(0);
    repeat (1000) @(posedge clk);
    if (segments.size() != 1 || segments[0].next != stream_record[first]) fail_now("a stream ran before resume");

    // A ring reset during a table load whose remaining words look like resume headers
    trans_words(0, 0, 2);
    for (int i = 0; i < 16; i++) table_words.push_back(resume_header);
    ring_write(0, TABLE_TRANS_LOW, 0);
    repeat (4) @(posedge ring_clk);
    ring_reset_request = 8;
    expect_status(0, 16'hfff7, 16'h0011, "read one idle word after a ring reset in a load");

    // A command in the first cycle after release is dropped, as the node has not yet seen an idle word
    ring_drain();
    ring_after_release.push_back({1'b1, ring_header(RING_WRITE, 0)});
    ring_after_release.push_back({1'b1, TABLE_CONTROL, 14'd0});
    for (int i = 0; i < 8; i++) ring_after_release.push_back({1'b1, resume_header});
    ring_after_release.push_back(17'd0);
    ring_reset(8);
    ring_drain();
    if (ring_after_release.size() != 0) fail_now("words meant for the first cycles after release were not sent");
    expect_status(0, 16'hfff7, 16'h0011, "command in the first cycle after ring reset");

    // Reload and resume
    load_and_resume();
    wait_streams_done();
    queue_stream(first + 1);
    wait_streams_done();
    wait_link_idle();
  endtask

  // No port can give error 0x0b, because the ring node makes every parity bit it writes. So the row named in
  // parity/row.hex is read back through the backdoor, to see the node's parity, and written with its parity
  // bit inverted. With +parity_bit=good the backdoor writes the correct bit, and the run must fail on the
  // first missing error record.
  task automatic run_parity();
    logic [7:0] row_file [1];
    int row;
    int first;
    logic [20:0] good_row;

    start_up();
    load_and_resume();
    row_file[0] = 8'hff;
    $readmemh({case_root, "/parity/row.hex"}, row_file);
    if ($isunknown(row_file[0]) || row_file[0] > 8'd63) fail_now("parity/row.hex gives no class-map row");
    row = int'(row_file[0]);
    good_row = class_row(row);
    class_map_backdoor(row, 1'b0, '0);
    if (backdoor_old !== good_row)
      fail_now($sformatf("class-map row %0d holds %06h after the ring load, expected %06h", row, backdoor_old, good_row));
    class_map_backdoor(row, 1'b1, parity_good ? good_row : good_row ^ 21'h100000);

    // Faults in a literal, in the first byte and in a stored block, with clean streams between and behind
    first = first_of("parity");
    for (int stream = first; stream < first + 4; stream++) queue_stream(stream);
    queue_stream(first + 2);
    wait_streams_done();
    wait_link_idle();
    expect_status(0, 16'hffff, 16'h0002, "after the parity errors");

    // A ring write of the row gives it its parity back
    ring_command(RING_PAUSE, 0);
    wait_paused(0);
    class_words(row, 1);
    ring_write(0, TABLE_CLASS, row);
    ring_drain();
    resume(0);
    expect_status(0, 16'hffff, 16'h0002, "after the row was written again");
    class_map_backdoor(row, 1'b0, '0);
    if (backdoor_old !== good_row)
      fail_now($sformatf("class-map row %0d holds %06h after the ring write, expected %06h", row, backdoor_old, good_row));
    queue_stream(first + 4);
    wait_streams_done();
    wait_link_idle();
  endtask

  // Both resets at their minimum length, started one clk cycle later at each step across a table write
  task automatic run_both_resets();
    int first;
    int count;
    int stream;

    start_up();
    load_and_resume();
    first = first_of("short");
    count = count_of("short");

    // Random start state
    ready_percent = 60;
    gap_percent = 20;
    queue_stream(first + random_below(count));
    repeat (random_below(400)) @(posedge clk);

    for (int step = 0; step < 24 && !failed; step++) begin
      if (step % 2 == 0) begin
        wait_streams_done();
        ring_command(RING_PAUSE, 0);
        wait_paused(0);
      end else begin
        stream = first + step % count;
        queue_stream(stream);
        while (header_sent_cycle[stream] < 0 && !failed) @(posedge clk);
      end

      // Garbage into row 0 of the low half, with both resets starting near its last word
      garbage_words(8);
      ring_write(0, TABLE_TRANS_LOW, 0);
      while (ring_queue.size() > 4) @(posedge ring_clk);
      repeat (step) @(posedge clk);
      fork
        core_reset(8);
        ring_reset(8);
      join
      ring_drain();
      expect_status(0, 16'hfff7, 16'h0015, $sformatf("both resets, step %0d", step));
      expect_register(0, 1, 16'h0000, "DROPPED after both resets");
      wait_link_idle();

      // Row 0 and the control row again, then one stream
      trans_words(0, 0, 1);
      ring_write(0, TABLE_TRANS_LOW, 0);
      accept_words();
      ring_write(0, TABLE_CONTROL, 0);
      resume(0);
      expect_status(0, 16'hffff, 16'h0002, $sformatf("resume after both resets, step %0d", step));
      queue_stream(first + random_below(count));
      wait_streams_done();
    end
    ready_percent = 100;
    gap_percent = 0;
    queue_case("short");
    wait_streams_done();
    wait_link_idle();
  endtask

  // One process per run, so that the simulator builds each as a function of its own
  initial begin
    while (!started) @(posedge clk);
    if (test_name == "workload") begin
      run_case("workload", 1'b1);
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "distances" || test_name == "blocks" || test_name == "far") begin
      run_case(test_name, 1'b0);
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "malformed") begin
      run_malformed();
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "backpressure") begin
      run_backpressure();
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "lanes") begin
      run_lanes();
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "ring") begin
      run_ring();
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "core_reset") begin
      run_core_reset();
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "both_resets") begin
      run_both_resets();
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "parity") begin
      run_parity();
      finished = 1'b1;
    end
  end

  // Main
  initial begin
    string cases [$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    ring_trace = $test$plusargs("ring_trace");
    parity_good = $test$plusargs("parity_bit=good");
    random_seed(seed);
    for (int i = 0; i < MAX_STREAMS; i++) header_sent_cycle[i] = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      rlane_head[lane] = 0;
      rlane_tail[lane] = 0;
    end
    for (int i = 0; i < RING_DELAY; i++) ring_delay_line.push_back('{RING_IGNORE, 1'b0, 16'd0, -1});
    for (int node = 0; node < RING_NODES; node++) begin
      ring_node_t state;
      ring_node_reset(state);
      ring_nodes[node] = state;
    end
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);

    // Cases
    case (test_name)
      "workload", "distances", "blocks", "far": cases.push_back(test_name);
      "malformed": cases = '{"malformed", "short"};
      "backpressure": cases = '{"malformed", "short", "workload"};
      "lanes", "both_resets": cases.push_back("short");
      "ring", "core_reset", "ring_reset": cases = '{"short", "workload"};
      "parity": cases.push_back("parity");
      default: fail_now($sformatf("unknown test '%s'", test_name));
    endcase
    load_rules();
    foreach (cases[i]) load_case(cases[i]);
    if (test_name == "workload") cycle_limit = 600000;
    if (test_name == "distances") cycle_limit = 800000;

    started = 1'b1;
    while (!finished && !failed) @(posedge clk);

    if (!streams_done()) fail_now("expected records never came out");
    if (!failed) begin
      $display("%0d records checked, %0d streams ended, %0d link credits returned", records_seen, finals_seen,
               credits_returned);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
