// Self-checking testbench of dpi_cluster, and of dpi_cluster6 through tb/dpi_cluster6_tb.sv
`timescale 1ns / 1ps

`ifndef DPI_CLUSTER_TB_NAME
`define DPI_CLUSTER_TB_NAME dpi_cluster_tb
`define DPI_CLUSTER_TB_DUT dpi_cluster
`define DPI_CLUSTER_TB_ENGINES dpi_pkg::NUM_ENGINES
`endif

module `DPI_CLUSTER_TB_NAME;
  import dpi_pkg::*;
  import dpi_bench_pkg::*;

  localparam int N = `DPI_CLUSTER_TB_ENGINES;
  localparam int COLUMNS = N / 2;
  localparam int CHAINS = N * ENGINE_CHAINS + TOP_CHAINS;
  localparam int STREAM_LINES = 1 << 17;
  localparam int RECORD_LINES = 1 << 17;
  localparam int MAX_STREAMS = 4096;
  localparam int SLOT_BEATS = 8192;
  localparam int SLOT_STREAMS = 256;
  localparam int RESET_LAG = 7;
  localparam int RING_NODES = N + 1;
  localparam int RING_DELAY = N + 2;
  localparam int RING_SETTLE = 8;
  localparam int BROADCAST = 63;
  localparam int LONG_WAIT = 2000000;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real period_ns = 1.176;
  real ring_period_ns = 4.0;

  // Ingress and egress
  logic in_up = 1'b0;
  wire in_link_up;
  logic in_valid = 1'b0;
  logic in_sop = 1'b0;
  logic in_eop = 1'b0;
  logic [SLOT_BITS-1:0] in_slot = '0;
  logic [3:0] in_bytes = 4'd0;
  logic [127:0] in_data = 128'd0;
  wire [N-1:0] in_credit;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [63:0] out_data;

  // Ring and test
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `DPI_CLUSTER_TB_DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_up          (in_up),
    .in_link_up     (in_link_up),
    .in_valid       (in_valid),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .in_slot        (in_slot),
    .in_bytes       (in_bytes),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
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
  int bad_header_stream = 0;

  // Sender
  // The per-slot FIFOs are circular buffers, because the simulator mishandles arrays of queues.
  typedef struct packed {
    logic [15:0] stream;
    logic [15:0] serial;
    logic sop;
    logic eop;
    logic [3:0] bytes;
    logic [127:0] data;
  } ingress_beat_t;

  typedef struct {
    int stream;
    int beats_sent;
    int serial;
  } stream_request_t;

  typedef struct {
    int stream;
    int serial;
    int mode;
    int next;
    longint cut_min;
    longint cut_max;
    longint last_match;
  } segment_t;

  ingress_beat_t slot_beats [N][SLOT_BEATS];
  int beat_head [N];
  int beat_tail [N];
  stream_request_t slot_requests [N][SLOT_STREAMS];
  int request_head [N];
  int request_tail [N];
  segment_t slot_segments [N][SLOT_STREAMS];
  int segment_head [N];
  int segment_tail [N];
  int slot_credits [N];
  bit [N-1:0] credit_arrived = '0;
  int slot_serial [N];
  int sent_serial [N];
  longint sent_cycle [N];
  int last_serial = 0;
  bit sender_up = 1'b0;
  int sender_down_age = 0;
  int round_robin = 0;
  int gap_percent = 0;
  longint beats_sent = 0;
  longint credits_returned = 0;
  longint starved_cycles [N];
  bit junk_request = 1'b0;
  bit junk_at_release = 1'b0;
  logic [SLOT_BITS-1:0] junk_slot = '0;

  // Beats for slot numbers that no engine has, sent between the sender's own beats
  ingress_beat_t stray_beats [$];
  logic [SLOT_BITS-1:0] stray_slots [$];
  int stray_percent = 0;
  longint stray_sent = 0;

  // Result side
  int ready_percent = 100;
  bit out_hold = 1'b0;
  logic [63:0] out_held = 64'd0;
  longint records_seen = 0;
  longint finals_seen = 0;
  longint slot_records [N];
  longint last_record_cycle [N];

  // Reset state
  int core_reset_request = 0;
  int core_reset_left = 0;
  int core_reset_age = 0;
  int link_quiet_left = 0;
  bit core_quiet = 1'b0;
  int ring_reset_request = 0;
  int ring_reset_left = 0;
  int ring_reset_age = 0;
  int ring_release_age = -1;
  bit ring_window = 1'b1;
  bit core_low_seen = 1'b0;
  bit ring_unknown = 1'b0;
  bit junk_in_reset = 1'b0;
  real core_pin_time = 0.0;
  real ring_pin_time = 0.0;
  string start_order = "together";

  // Reset sweep across a request crossing
  localparam int SEGMENT_EITHER = 2;
  localparam logic [7:0] ACCEPT_NONE = 8'hff;
  localparam int CROSSING_CYCLES = 3;
  localparam int OUTCOME_OPEN = 0;
  localparam int OUTCOME_KEPT = 1;
  localparam int OUTCOME_LANDED = 2;
  bit ring_mark_armed = 1'b0;
  real ring_mark_time = 0.0;
  real flip_time = 0.0;
  int write_outcome [N];
  logic [15:0] engine_status [N];
  int cluster_dropped = 0;
  int probe_stream = -1;
  logic [7:0] probe_body [$];

  // Throughput
  bit measure = 1'b0;
  longint first_header_cycle [N];
  longint last_final_cycle [N];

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
  bit ring_watch_armed = 1'b0;
  int ring_watch_left = 0;
  logic [16:0] ring_seen [$];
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

  // Slot FIFOs
  function automatic int beat_count(input int slot);
    return beat_tail[slot] - beat_head[slot];
  endfunction

  function automatic ingress_beat_t beat_at(input int slot, input int index);
    return slot_beats[slot][(beat_head[slot] + index) % SLOT_BEATS];
  endfunction

  function automatic void push_beat(input int slot, input ingress_beat_t beat);
    if (beat_count(slot) >= SLOT_BEATS) fail_now($sformatf("more than %0d beats queued for slot %0d", SLOT_BEATS, slot));
    slot_beats[slot][beat_tail[slot] % SLOT_BEATS] = beat;
    beat_tail[slot]++;
  endfunction

  function automatic int request_count(input int slot);
    return request_tail[slot] - request_head[slot];
  endfunction

  function automatic int segment_count(input int slot);
    return segment_tail[slot] - segment_head[slot];
  endfunction

  function automatic int segment_index(input int slot, input int index);
    return (segment_head[slot] + index) % SLOT_STREAMS;
  endfunction

  function automatic string open_slots_text();
    string text;
    text = "";
    for (int slot = 0; slot < N; slot++) begin
      if (segment_count(slot) > 0) text = {text, $sformatf(" %0d", slot)};
    end
    return text == "" ? "" : {", with streams still open on slots", text};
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
  localparam int CORE_OUTPUT_BITS = N + 66;

  wire [CORE_OUTPUT_BITS-1:0] core_outputs = {in_link_up, in_credit, out_valid, out_data};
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

  function automatic void scan_streams(input string name, input int first);
    int line;
    int record;
    logic [3:0] kind;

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
    if (stream_count == first) fail_now($sformatf("%s: no streams", name));

    // Records, one group for each stream ending at its final record
    record = record_lines_used;
    for (int stream = first; stream < stream_count; stream++) begin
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
  endfunction

  function automatic void load_case(input string name);
    string path;
    int first;

    first = stream_count;
    for (int i = stream_lines_used; i < STREAM_LINES; i++) stream_mem[i] = '0;
    for (int i = record_lines_used; i < RECORD_LINES; i++) record_mem[i] = '0;
    if (name == "bad_header") begin
      // One beat whose gzip header is wrong, which gives error 0x01 at offset 0
      stream_mem[stream_lines_used] = {4'd1, 8'd0, 4'd0, 112'd0, 16'hbad0};
      stream_mem[stream_lines_used + 1] = {4'd2, 8'd16, 4'd0, 128'h0008_8c1f};
      record_mem[record_lines_used] = {REC_ERROR, 4'd0, 16'hbad0, ERR_GZIP_HEADER, 32'd0};
    end else begin
      path = {case_root, "/", name, "/streams.hex"};
      $readmemh(path, stream_mem, stream_lines_used);
      path = {case_root, "/", name, "/records.hex"};
      $readmemh(path, record_mem, record_lines_used);
    end
    scan_streams(name, first);
    case_first[name] = first;
    case_count[name] = stream_count - first;
    $display("case %s: %0d streams", name, stream_count - first);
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

  // Streams onto the ingress link
  function automatic logic [127:0] junk_bytes(input logic [127:0] data, input int keep);
    logic [127:0] result;
    result = {random_word64(), random_word64()};
    for (int i = 0; i < keep; i++) result[8*i +: 8] = data[8*i +: 8];
    return result;
  endfunction

  // A cut stream sends its header and its first beats_sent data beats, never its end beat.
  function automatic void expand_stream(input int slot, input stream_request_t request);
    ingress_beat_t beat;
    int line;
    int nbytes;
    bit last;

    line = stream_line[request.stream];
    beat.stream = request.stream[15:0];
    beat.serial = request.serial[15:0];
    beat.sop = 1'b1;
    beat.eop = 1'b0;
    beat.bytes = 4'(random_next());
    beat.data = {random_word64(), random_word64()};
    beat.data[15:0] = stream_mem[line][15:0];
    push_beat(slot, beat);
    for (int index = 0; index < stream_beats[request.stream]; index++) begin
      if (request.beats_sent >= 0 && index >= request.beats_sent) break;
      nbytes = int'(stream_mem[line + 1 + index][139:132]);
      last = request.beats_sent < 0 && index == stream_beats[request.stream] - 1;
      beat.sop = 1'b0;
      beat.eop = last;
      beat.bytes = last ? 4'(nbytes - 1) : 4'(random_next());
      beat.data = last ? junk_bytes(stream_mem[line + 1 + index][127:0], nbytes) : stream_mem[line + 1 + index][127:0];
      push_beat(slot, beat);
    end
  endfunction

  function automatic void queue_stream(input int slot, input int stream, input int beats_sent = -1);
    stream_request_t request;
    segment_t segment;

    if (request_count(slot) >= SLOT_STREAMS || segment_count(slot) >= SLOT_STREAMS)
      fail_now($sformatf("more than %0d streams queued on slot %0d", SLOT_STREAMS, slot));
    slot_serial[slot]++;
    last_serial = slot_serial[slot];
    request.stream = stream;
    request.beats_sent = beats_sent;
    request.serial = slot_serial[slot];
    slot_requests[slot][request_tail[slot] % SLOT_STREAMS] = request;
    request_tail[slot]++;

    segment.stream = stream;
    segment.serial = slot_serial[slot];
    segment.mode = beats_sent < 0 ? SEGMENT_EXACT : SEGMENT_CUT;
    segment.next = stream_record[stream];
    segment.cut_min = 0;
    segment.cut_max = beats_sent == 0 ? 0 : stream_length[stream];
    segment.last_match = -1;
    slot_segments[slot][segment_tail[slot] % SLOT_STREAMS] = segment;
    segment_tail[slot]++;
  endfunction

  // The streams of a case go to the given slots in turn.
  function automatic void spread_case(input string name, input int slot_first, input int slots);
    for (int stream = first_of(name); stream < first_of(name) + count_of(name); stream++)
      queue_stream(slot_first + (stream - first_of(name)) % slots, stream);
  endfunction

  // The sender forgets what it has not sent, and a stream it was in the middle of is cut there.
  function automatic void sender_forget();
    ingress_beat_t head;
    int keep;
    int index;
    for (int slot = 0; slot < N; slot++) begin
      keep = sent_serial[slot];
      if (beat_count(slot) > 0) begin
        head = beat_at(slot, 0);
        if (head.sop) keep = int'(head.serial) - 1;
        for (int i = 0; i < segment_count(slot); i++) begin
          index = segment_index(slot, i);
          if (!head.sop && slot_segments[slot][index].serial == int'(head.serial)) begin
            slot_segments[slot][index].mode = SEGMENT_CUT;
            slot_segments[slot][index].cut_max = beat_count(slot) == stream_beats[head.stream] ? 0
                                                 : stream_length[slot_segments[slot][index].stream];
          end
        end
      end
      while (segment_count(slot) > 0 && slot_segments[slot][(segment_tail[slot] - 1) % SLOT_STREAMS].serial > keep)
        segment_tail[slot]--;
      beat_head[slot] = beat_tail[slot];
      request_head[slot] = request_tail[slot];
    end
  endfunction

  // Record checking
  function automatic logic [63:0] final_record(input int stream);
    int record;
    record = stream_record[stream];
    while (!is_final_record(record_mem[record]) && record < RECORD_LINES - 1) record++;
    return record_mem[record];
  endfunction

  function automatic void finish_segment(input int slot);
    segment_head[slot]++;
    finals_seen++;
    last_final_cycle[slot] = cycle;
  endfunction

  function automatic void check_record(input logic [63:0] record);
    segment_t segment;
    logic [63:0] expected;
    longint offset;
    int slot;
    int index;

    records_seen++;
    slot = int'(record[59:56]);
    if (slot >= N) begin
      fail_now($sformatf("record with slot field out of range: %s", record_text(record)));
      return;
    end
    slot_records[slot]++;
    last_record_cycle[slot] = cycle;
    if (segment_count(slot) == 0) begin
      fail_now($sformatf("record on slot %0d with no stream open: %s", slot, record_text(record)));
      return;
    end
    index = segment_index(slot, 0);
    segment = slot_segments[slot][index];
    expected = record_with_slot(record_mem[segment.next], slot);
    offset = longint'(record[31:0]);

    // The stream ran before or after a write of ACCEPT_BASE = 0xff that a reset cut, and its first record tells which
    if (segment.mode == SEGMENT_EITHER) begin
      if (record === expected && record_kind(expected) == REC_MATCH) begin
        write_outcome[slot] = OUTCOME_KEPT;
        segment.mode = SEGMENT_EXACT;
        slot_segments[slot][index].mode = SEGMENT_EXACT;
      end else if (record === record_with_slot(final_record(segment.stream), slot)) begin
        write_outcome[slot] = OUTCOME_LANDED;
        finish_segment(slot);
        return;
      end else begin
        fail_now($sformatf("slot %0d stream tag %04h: got %s, expected %s or the end record alone", slot,
                           stream_tag[segment.stream], record_text(record), record_text(expected)));
        return;
      end
    end

    if (segment.mode != SEGMENT_CUT) begin
      if (record !== expected) begin
        fail_now($sformatf("record mismatch on slot %0d stream tag %04h record %0d: got %s, expected %s", slot,
                           stream_tag[segment.stream], segment.next - stream_record[segment.stream],
                           record_text(record), record_text(expected)));
        return;
      end
      slot_segments[slot][index].next++;
      if (is_final_record(expected)) finish_segment(slot);
      return;
    end

    // A cut stream gives its matches, then error 0x0a at the offset reached
    if (record[63:60] == REC_MATCH) begin
      if (record !== expected || record_kind(expected) != REC_MATCH) begin
        fail_now($sformatf("record mismatch on slot %0d cut stream tag %04h: got %s, expected %s", slot,
                           stream_tag[segment.stream], record_text(record), record_text(expected)));
        return;
      end
      slot_segments[slot][index].next++;
      slot_segments[slot][index].last_match = offset;
      return;
    end
    if (record[63:60] != REC_ERROR || record[39:32] != ERR_CUT || record[55:40] != stream_tag[segment.stream][15:0])
      fail_now($sformatf("slot %0d cut stream tag %04h: got %s, expected an error 0x0a record", slot,
                         stream_tag[segment.stream], record_text(record)));
    else if (offset < segment.cut_min || offset > segment.cut_max || offset <= segment.last_match)
      fail_now($sformatf("slot %0d cut stream tag %04h: %s, offset outside %0d..%0d or not after the last match", slot,
                         stream_tag[segment.stream], record_text(record), segment.cut_min, segment.cut_max));
    else if (record_kind(expected) == REC_MATCH && longint'(expected[31:0]) < offset)
      fail_now($sformatf("slot %0d cut stream tag %04h: match %s missing before the cut at %0d", slot,
                         stream_tag[segment.stream], record_text(expected), offset));
    finish_segment(slot);
  endfunction

  // Each core cycle samples the outputs at the falling edge, then drives the inputs for the next rising edge
  always @(negedge clk) begin
    cycle++;
    core_outputs_at_fall = core_outputs;
    if (cycle > cycle_limit) fail_now({"watchdog: the run took too many cycles", open_slots_text()});
    if (wait_deadline >= 0 && cycle > wait_deadline) fail_now({"timed out waiting for ", waiting_for});
    core_reset_step();
    ingress_step();
    egress_step();
  end

  // The sender drops what it had not sent, and streams in the cluster may have given part of their records.
  function automatic void core_reset_step();
    if (link_quiet_left > 0) link_quiet_left--;
    if (core_reset_request > 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_reset_age = 0;
      core_pin_time = $realtime;
      rst_n = 1'b0;
      out_hold = 1'b0;
      for (int slot = 0; slot < N; slot++) begin
        beat_head[slot] = beat_tail[slot];
        request_head[slot] = request_tail[slot];
      end
      return;
    end
    if (core_reset_left == 0) return;
    core_reset_age++;
    if (junk_in_reset && core_reset_age == core_reset_left / 2) begin
      junk_in_reset = 1'b0;
      junk_slot = SLOT_BITS'(random_below(N));
      junk_request = 1'b1;
    end
    if (core_reset_age == RESET_LAG) begin
      core_quiet = 1'b1;
      for (int slot = 0; slot < N; slot++) segment_head[slot] = segment_tail[slot];
    end
    if (core_reset_age == core_reset_left) begin
      rst_n = 1'b1;
      core_reset_left = 0;
      if (core_quiet) link_quiet_left = 3;
      core_quiet = 1'b0;
      if (junk_at_release) begin
        junk_at_release = 1'b0;
        junk_request = 1'b1;
      end
    end
  endfunction

  function automatic void ingress_step();
    ingress_beat_t beat;
    int slot;
    bit found;

    if (failed) return;

    // Link state and credits
    if (checks_on) begin
      if ($isunknown(in_link_up) || $isunknown(in_credit)) fail_now("in_link_up or in_credit is unknown");
      if ((core_quiet || link_quiet_left > 0) && in_link_up === 1'b1) fail_now("in_link_up during core reset");
      if (core_quiet && in_credit !== '0) fail_now("in_credit during core reset");
      if (sender_down_age > 2 && in_credit !== '0) fail_now("in_credit while in_up is 0");
    end
    if (!sender_up) sender_down_age++;
    else sender_down_age = 0;
    // A credit pulse counts while in_up is 1 and can be spent from the next cycle on.
    for (slot = 0; slot < N; slot++) begin
      if (!sender_up || in_link_up !== 1'b1) begin
        slot_credits[slot] = 0;
        credit_arrived[slot] = 1'b0;
      end else begin
        if (credit_arrived[slot]) slot_credits[slot]++;
        credit_arrived[slot] = in_credit[slot] === 1'b1;
        if (credit_arrived[slot]) credits_returned++;
        if (slot_credits[slot] + credit_arrived[slot] > SLOT_DEPTH)
          fail_now($sformatf("slot %0d returned more than %0d credits", slot, SLOT_DEPTH));
      end
      if (beat_count(slot) == 0 && request_count(slot) > 0) begin
        expand_stream(slot, slot_requests[slot][request_head[slot] % SLOT_STREAMS]);
        request_head[slot]++;
      end
      if (sender_up && in_link_up === 1'b1 && slot_credits[slot] == 0 && beat_count(slot) > 0) starved_cycles[slot]++;
    end

    in_up = sender_up;
    in_valid = 1'b0;
    in_sop = random_percent(50);
    in_eop = random_percent(50);
    in_slot = SLOT_BITS'(random_next());
    in_bytes = 4'(random_next());
    in_data = {random_word64(), random_word64()};

    // A beat sent with no credit, or while the sender is down, must be dropped.
    if (junk_request) begin
      junk_request = 1'b0;
      in_valid = 1'b1;
      in_sop = 1'b1;
      in_eop = 1'b0;
      in_slot = junk_slot;
      in_data[15:0] = 16'hdead;
      return;
    end

    if (stray_beats.size() > 0 && sender_up && in_link_up === 1'b1 && random_percent(stray_percent)) begin
      beat = stray_beats.pop_front();
      in_valid = 1'b1;
      in_sop = beat.sop;
      in_eop = beat.eop;
      in_slot = stray_slots.pop_front();
      in_bytes = beat.bytes;
      in_data = beat.data;
      stray_sent++;
      return;
    end

    // The next slot in turn that has both a beat and a credit
    if (!sender_up || in_link_up !== 1'b1 || random_percent(gap_percent)) return;
    found = 1'b0;
    for (int step = 0; step < N && !found; step++) begin
      slot = (round_robin + step) % N;
      if (slot_credits[slot] > 0 && beat_count(slot) > 0) found = 1'b1;
    end
    if (!found) return;
    round_robin = (slot + 1) % N;
    beat = beat_at(slot, 0);
    beat_head[slot]++;
    slot_credits[slot]--;
    beats_sent++;
    in_valid = 1'b1;
    in_sop = beat.sop;
    in_eop = beat.eop;
    in_slot = slot[SLOT_BITS-1:0];
    in_bytes = beat.bytes;
    in_data = beat.data;
    if (beat.sop) begin
      sent_serial[slot] = int'(beat.serial);
      sent_cycle[slot] = cycle;
      if (measure && first_header_cycle[slot] < 0) first_header_cycle[slot] = cycle;
    end
  endfunction

  function automatic void egress_step();
    bit ready;

    if (failed || !checks_on) return;
    if ($isunknown(out_valid)) fail_now("out_valid is unknown");
    if (core_quiet && out_valid) fail_now("out_valid during core reset");
    if (out_hold && (out_valid !== 1'b1 || out_data !== out_held))
      fail_now($sformatf("record withdrawn or changed while out_ready was 0: held %s", record_text(out_held)));
    ready = random_percent(ready_percent);
    out_ready = ready;
    if (out_valid && ready) check_record(out_data);
    out_hold = out_valid && !ready && rst_n;
    out_held = out_data;
  endfunction

  // Each ring cycle compares what left the cluster, then drives the next word and predicts it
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
    if (checks_on && !ring_unknown && $isunknown(ring_out_valid)) fail_now("ring_out_valid is unknown");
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
    if (ring_watch_left > 0) begin
      ring_seen.push_back({ring_out_valid, ring_out_data});
      ring_watch_left--;
    end

    // Reset pin, which loses the words already on their way once it has acted
    if (ring_reset_request > 0) begin
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
      ring_reset_age = 0;
      ring_release_age = -1;
      ring_window = 1'b1;
      ring_pin_time = $realtime;
      ring_rst_n = 1'b0;
      for (int i = 0; i < ring_delay_line.size(); i++)
        ring_delay_line[i].care = i + 1 < RESET_LAG ? RING_IGNORE : RING_QUIET;
    end else if (ring_reset_left > 0) begin
      ring_reset_age++;
      if (ring_reset_age == RESET_LAG) ring_unknown = 1'b0;
      if (ring_reset_age == ring_reset_left) begin
        ring_unknown = 1'b0;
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
    else if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
      if (ring_mark_armed) begin
        ring_mark_armed = 1'b0;
        ring_mark_time = $realtime;
      end
      if (ring_watch_armed) begin
        ring_watch_armed = 1'b0;
        ring_watch_left = RING_DELAY + ring_queue.size() + 1;
        ring_seen.delete();
      end
    end else begin
      word = 17'd0;
    end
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
    entry.care = ring_unknown || ring_reset_age + RING_DELAY < RESET_LAG ? RING_IGNORE : RING_QUIET;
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

  // ACCEPT_BASE goes to each engine by its own hop, because a control row at hop 0 is the cluster's own.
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
    if (hop == BROADCAST) begin
      for (int slot = 0; slot < N; slot++) push_write(slot + 1, TABLE_CONTROL, 0);
    end else begin
      push_write(hop, TABLE_CONTROL, 0);
    end
  endfunction

  task automatic load_tables(input int hop);
    while (ring_window && !failed) @(posedge ring_clk);
    push_tables(hop);
    ring_drain();
  endtask

  task automatic load_accept(input int slot);
    accept_words();
    ring_write(slot + 1, TABLE_CONTROL, 0);
  endtask

  // STATUS is address 0 of an engine and address 1 of the cluster's own node
  task automatic expect_status(input int hop, input logic [15:0] mask, input logic [15:0] value, input string when);
    finish_job(submit_job(JOB_CHECK, hop, hop == 0 ? 1 : 0, mask, value, when));
  endtask

  task automatic expect_all_status(input logic [15:0] mask, input logic [15:0] value, input string when);
    int ticket;
    for (int slot = 0; slot < N; slot++) ticket = submit_job(JOB_CHECK, slot + 1, 0, mask, value, when);
    finish_job(ticket);
  endtask

  task automatic expect_register(input int hop, input int address, input logic [15:0] value, input string when);
    finish_job(submit_job(JOB_CHECK, hop, address, 16'hffff, value, when));
  endtask

  task automatic wait_paused(input int slot);
    finish_job(submit_job(JOB_POLL, slot + 1, 0, 16'd0, 16'd0, $sformatf("engine %0d", slot)));
  endtask

  task automatic wait_all_paused();
    int ticket;
    for (int slot = 0; slot < N; slot++) ticket = submit_job(JOB_POLL, slot + 1, 0, 16'd0, 16'd0, $sformatf("engine %0d", slot));
    finish_job(ticket);
  endtask

  task automatic resume_all();
    ring_command(RING_RESUME, BROADCAST);
    ring_settle();
  endtask

  task automatic load_and_resume_all();
    load_tables(BROADCAST);
    resume_all();
    expect_all_status(16'hffff, 16'h0002, "after load and resume");
  endtask

  // Streams
  function automatic bit all_done();
    for (int slot = 0; slot < N; slot++) begin
      if (segment_count(slot) > 0 || beat_count(slot) > 0 || request_count(slot) > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit beats_queued();
    for (int slot = 0; slot < N; slot++) begin
      if (beat_count(slot) > 0 || request_count(slot) > 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_streams_done();
    wait_limit("the streams to finish", LONG_WAIT);
    while (!all_done() && !failed) @(posedge clk);
    wait_deadline = -1;
  endtask

  function automatic bit credits_home();
    for (int slot = 0; slot < N; slot++) begin
      if (slot_credits[slot] + credit_arrived[slot] != SLOT_DEPTH) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_credits_home();
    wait_limit($sformatf("the sender to hold %0d credits for every slot", SLOT_DEPTH), 400);
    while (!credits_home() && !failed) @(posedge clk);
    wait_deadline = -1;
  endtask

  task automatic wait_link_up();
    wait_limit("in_link_up after core reset", 8);
    while (in_link_up !== 1'b1 && !failed) @(posedge clk);
    wait_deadline = -1;
  endtask

  function automatic bit serial_open(input int slot, input int serial);
    for (int i = 0; i < segment_count(slot); i++) begin
      if (slot_segments[slot][segment_index(slot, i)].serial == serial) return 1'b1;
    end
    return 1'b0;
  endfunction

  // True while no record of the slot's oldest open stream has come out
  function automatic bit head_untouched(input int slot);
    segment_t segment;
    if (segment_count(slot) == 0) return 1'b0;
    segment = slot_segments[slot][segment_index(slot, 0)];
    return segment.next == stream_record[segment.stream];
  endfunction

  // Waits until the header of a slot's stream, by serial, has been sent and the given cycles more.
  task automatic wait_serial_running(input int slot, input int serial, input int cycles);
    wait_limit("a stream header to be sent", LONG_WAIT);
    while (sent_serial[slot] < serial && !failed) @(posedge clk);
    wait_deadline = -1;
    while (cycle < sent_cycle[slot] + cycles) @(posedge clk);
    if (!serial_open(slot, serial)) fail_now($sformatf("stream %0d of slot %0d ended before the step that needs it running", serial, slot));
  endtask

  function automatic int longest_stream(input string name);
    int best;
    best = first_of(name);
    for (int stream = first_of(name); stream < first_of(name) + count_of(name); stream++) begin
      if (stream_length[stream] > stream_length[best] && stream_final_kind[stream] == REC_END) best = stream;
    end
    return best;
  endfunction

  function automatic int shortest_stream(input string name);
    int best;
    best = first_of(name);
    for (int stream = first_of(name); stream < first_of(name) + count_of(name); stream++) begin
      if (stream_beats[stream] < stream_beats[best]) best = stream;
    end
    return best;
  endfunction

  // The ending stream of a case whose inflated length is nearest the given size
  function automatic int stream_near(input string name, input longint bytes);
    int best;
    longint distance;
    longint best_distance;
    best = first_of(name);
    best_distance = 64'h7fff_ffff_ffff_ffff;
    for (int stream = first_of(name); stream < first_of(name) + count_of(name); stream++) begin
      distance = stream_length[stream] > bytes ? stream_length[stream] - bytes : bytes - stream_length[stream];
      if (stream_final_kind[stream] == REC_END && distance < best_distance) begin
        best = stream;
        best_distance = distance;
      end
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

  // Streams built here go after the loaded cases. Their records come from the tables as the DFA is defined:
  // a match after each byte of body that leaves the DFA at or above ACCEPT_BASE, then the end record.
  function automatic int add_built_stream(input logic [15:0] tag, input logic [7:0] member [$],
                                          input logic [7:0] body [$]);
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
    record_mem[record] = {REC_END, 4'd0, tag, 8'd0, 32'(body.size())};
    record++;
    record_mem[record] = '0;
    record_lines_used = record;
    stream_length[stream] = body.size();
    stream_final_kind[stream] = REC_END;
    stream_count++;
    return stream;
  endfunction

  // The end of block and length symbol 257 take the two 2-bit codes, and the eight bytes of the body
  // 4-bit codes, so the code is complete and two symbols other than literals share a code length.
  function automatic int add_short_code_stream(input logic [15:0] tag);
    int lengths [];
    logic [7:0] header [$];
    logic [7:0] body [$];
    logic [7:0] member [$];

    lengths = new[259];
    foreach (lengths[i]) lengths[i] = 0;
    body = '{"w", "h", "o", "a", "m", "i", 8'h00, "x", "w", "h", "o", "a", "m", "i"};
    foreach (body[i]) lengths[body[i]] = 4;
    lengths[256] = 2;
    lengths[257] = 2;
    lengths[258] = 1;
    header = '{8'h1f, 8'h8b, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hff};
    dynamic_member(lengths, 258, 0, header, body, member);
    return add_built_stream(tag, member, body);
  endfunction

  // Copies at distances 1 and 2 inside "../", where the DFA state still changes from byte to byte, so the
  // head bytes of each copy stay in step mode and each reads the byte stepped just before it
  function automatic int add_run_copy_stream(input logic [15:0] tag);
    logic [7:0] header [$];
    logic [7:0] body [$];
    logic [7:0] member [$];
    bit stream [$];

    header = '{8'h1f, 8'h8b, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hff};
    fixed_block_start(stream);
    for (int distance = 1; distance <= 2; distance++) begin
      for (int length = 3; length <= 6; length++) begin
        fixed_literal(stream, body, "a");
        repeat (distance) fixed_literal(stream, body, ".");
        fixed_copy(stream, body, length, distance);
        fixed_literal(stream, body, "/");
      end
    end
    fixed_block_end(stream);
    close_member(header, stream, body, member);
    return add_built_stream(tag, member, body);
  endfunction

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
    wait_link_up();
    sender_up = 1'b1;
    ring_settle();
    wait_credits_home();
    expect_register(0, 0, 16'(N), "cluster ID");
    expect_register(0, 1, 16'h0001, "cluster STATUS after power-up");
    expect_register(0, 2, 16'h0000, "cluster DROPPED after power-up");
    expect_all_status(16'hfff7, 16'h0015, "after power-up");
  endtask

  // Runs
  task automatic run_workload();
    real slowest;
    real figure;
    longint bytes [N];
    int first;

    measure = 1'b1;

    // Each stream goes to the slot with the fewest bytes so far, so every engine sees a similar mix
    first = first_of("workload");
    for (int slot = 0; slot < N; slot++) bytes[slot] = 0;
    for (int stream = first; stream < first + count_of("workload"); stream++) begin
      int target;
      target = 0;
      for (int slot = 1; slot < N; slot++) begin
        if (bytes[slot] < bytes[target]) target = slot;
      end
      queue_stream(target, stream);
      bytes[target] += stream_length[stream];
    end
    wait_streams_done();
    wait_credits_home();

    slowest = 1.0e9;
    for (int slot = 0; slot < N; slot++) begin
      if (first_header_cycle[slot] < 0) continue;
      figure = real'(bytes[slot]) / real'(last_final_cycle[slot] - first_header_cycle[slot]);
      $display("slot %0d: %0d inflated bytes in %0d cycles, %0.3f bytes a cycle", slot, bytes[slot],
               last_final_cycle[slot] - first_header_cycle[slot], figure);
      if (figure < slowest) slowest = figure;
    end
    $display("FIGURE bytes_per_cycle %0.3f", slowest);
  endtask

  // Tables and a stream on every slot, each engine addressed by its hop count
  task automatic run_every_slot();
    int first;
    int count;

    first = first_of("short");
    count = count_of("short");

    // Cluster registers and hop counts past the cluster
    expect_register(0, 3, 16'h0000, "unused cluster register");
    expect_register(0, 200, 16'h0000, "unused cluster register");
    push_read(N + 1, 0);
    push_read(N + 12, 1);
    ring_push(ring_header(RING_RESUME, N + 1));
    ring_push_idle();
    ring_push(ring_header(RING_READ, 5) ^ 16'h0001);
    ring_push(16'h0000);
    ring_push(16'h0000);
    ring_push_idle();
    ring_settle();
    if (reply_count != 0) fail_now("a read for a node past the cluster was answered");
    expect_register(0, 2, 16'h0001, "cluster DROPPED after one bad header");
    for (int slot = 0; slot < N; slot++) expect_register(slot + 1, 1, 16'h0000, "engine DROPPED");
    expect_all_status(16'hfff7, 16'h0015, "after commands past the cluster");

    // Broadcast load and a spoiled row 0 everywhere, then each engine's own row 0 and resume by hop
    load_tables(BROADCAST);
    garbage_words(8);
    ring_write(BROADCAST, TABLE_TRANS_LOW, 0);
    for (int slot = 0; slot < N; slot++) begin
      trans_words(0, 0, 1);
      ring_write(slot + 1, TABLE_TRANS_LOW, 0);
      load_accept(slot);
      ring_command(RING_RESUME, slot + 1);
      ring_settle();
      expect_status(slot + 1, 16'hffff, 16'h0002, $sformatf("engine %0d after its own resume", slot));
      if (slot + 1 < N) expect_status(slot + 2, 16'hfff7, 16'h0015, $sformatf("engine %0d after the resume of %0d", slot + 1, slot));
    end

    // One stream on every slot at once, in both orders
    for (int slot = 0; slot < N; slot++) queue_stream(slot, first + slot % count);
    for (int slot = 0; slot < N; slot++) queue_stream(N - 1 - slot, first + slot % count);
    wait_streams_done();
    for (int slot = 0; slot < N; slot++) begin
      if (slot_records[slot] == 0) fail_now($sformatf("no records came from slot %0d", slot));
    end

    // The cluster's CORE_RESET_SEEN clears where the control word has ones
    table_words.delete();
    table_words.push_back(16'h0000);
    ring_write(0, TABLE_CONTROL, 0);
    ring_settle();
    expect_register(0, 1, 16'h0001, "cluster STATUS after a control word of zeros");
    table_words.delete();
    table_words.push_back(16'h0001);
    ring_write(0, TABLE_CONTROL, 0);
    ring_settle();
    expect_register(0, 1, 16'h0000, "cluster STATUS after clearing");
    expect_all_status(16'hffff, 16'h0002, "at the end");
    wait_credits_home();
  endtask

  // A broadcast load while other slots stream and one slot has used all its credits
  task automatic run_load_while_streaming();
    // Slot 0 paused with a stream waiting behind it
    ring_command(RING_PAUSE, 1);
    wait_paused(0);
    queue_stream(0, stream_near("workload", 64'd5000));
    queue_stream(0, first_of("short"));
    for (int slot = 1; slot < N; slot++) begin
      queue_stream(slot, stream_near("workload", 64'd4000 + 300 * slot));
      queue_stream(slot, first_of("short") + slot % count_of("short"));
    end
    repeat (300) @(posedge clk);
    if (slot_credits[0] + credit_arrived[0] != 0) fail_now("slot 0 still holds credits behind its paused engine");

    // The broadcast write lands in slot 0 alone and is dropped with WRITE_DROPPED elsewhere
    table_words.delete();
    table_words.push_back(16'h0000);
    ring_write(BROADCAST, TABLE_CONTROL, 0);
    ring_settle();
    expect_status(1, 16'hffff, 16'h0013, "paused engine after a broadcast write");
    for (int slot = 1; slot < N; slot++) expect_status(slot + 1, 16'h001e, 16'h000a, "running engine after a broadcast write");

    // Broadcast pause, then a broadcast write of part of the tables, ACCEPT_BASE and a resume once every engine has paused
    ring_command(RING_PAUSE, BROADCAST);
    wait_all_paused();
    trans_words(0, 0, 64);
    ring_write(BROADCAST, TABLE_TRANS_LOW, 0);
    for (int slot = 0; slot < N; slot++) load_accept(slot);
    ring_drain();
    resume_all();
    wait_streams_done();
    $display("load while streaming: slot 0 out of credits with beats waiting in %0d cycles", starved_cycles[0]);
    if (starved_cycles[0] < 300) fail_now("slot 0 never ran out of credits");
    expect_all_status(16'hffff, 16'h0002, "at the end");
    wait_credits_home();
  endtask

  // The sender goes down in the middle of traffic and comes back
  task automatic run_sender_reset();
    int first;
    int count;

    first = first_of("short");
    count = count_of("short");
    ready_percent = 70;
    for (int slot = 0; slot < N; slot++) begin
      queue_stream(slot, first + slot % count);
      queue_stream(slot, stream_near("workload", 64'd3000 + 1000 * slot));
      queue_stream(slot, first + (slot + 1) % count);
    end
    repeat (300 + random_below(1500)) @(posedge clk);

    // While the sender is down nothing is sent, no credit comes back, and a beat sent anyway is dropped
    @(posedge clk);
    sender_up = 1'b0;
    sender_forget();
    repeat (6) @(posedge clk);
    junk_slot = SLOT_BITS'(random_below(N));
    junk_request = 1'b1;
    repeat (10 + random_below(40)) @(posedge clk);

    // Back up, every slot gets a new stream, which closes a cut one
    @(posedge clk);
    sender_up = 1'b1;
    for (int slot = 0; slot < N; slot++) queue_stream(slot, first + (slot + 2) % count);
    wait_streams_done();
    ready_percent = 100;
    wait_credits_home();
  endtask

  // Records held back at the egress until the return stations are full, then released at once
  task automatic run_results_held();
    ready_percent = 0;
    for (int slot = 0; slot < N; slot++) begin
      queue_stream(slot, first_of("short") + slot % count_of("short"));
      queue_stream(slot, first_of("short") + (slot + 3) % count_of("short"));
    end
    repeat (1500) @(posedge clk);
    ready_percent = 100;
    wait_streams_done();
    wait_credits_home();
  endtask

  // Core reset alone in the middle of traffic, with a beat and a ring read in the first cycle after it
  task automatic run_core_reset();
    int ticket;

    table_words.delete();
    table_words.push_back(16'h0001);
    ring_write(0, TABLE_CONTROL, 0);
    ring_push(ring_header(RING_READ, 0) ^ 16'h0001);
    ring_push_idle();
    ring_settle();
    expect_register(0, 1, 16'h0000, "cluster STATUS cleared");

    spread_case("workload", 0, N);
    repeat (1500) @(posedge clk);
    junk_slot = SLOT_BITS'(random_below(N));
    junk_at_release = 1'b1;
    ticket = submit_job(JOB_CHECK, 0, 1, 16'hffff, 16'h0001, "cluster STATUS read in the first cycle after core reset", 1'b1);
    core_reset(12);
    finish_job(ticket);
    wait_link_up();
    wait_credits_home();
    expect_register(0, 2, 16'h0001, "cluster DROPPED kept through core reset");
    expect_all_status(16'hffe7, 16'h0005, "after core reset");

    // No stream is taken before the resume, and the tables are kept
    for (int slot = 0; slot < N; slot++) queue_stream(slot, first_of("short") + slot % count_of("short"));
    repeat (1000) @(posedge clk);
    for (int slot = 0; slot < N; slot++) begin
      if (!head_untouched(slot)) fail_now($sformatf("slot %0d took a stream before resume", slot));
    end
    resume_all();
    wait_streams_done();
    expect_all_status(16'hffff, 16'h0002, "after resume");

    // A reset of minimum length, then the control rows again and resume
    spread_case("workload", 0, N);
    repeat (800) @(posedge clk);
    core_reset(8);
    wait_link_up();
    spread_case("short", 0, N);
    for (int slot = 0; slot < N; slot++) load_accept(slot);
    resume_all();
    expect_all_status(16'hffff, 16'h0002, "resume after a core reset of minimum length");
    wait_streams_done();
    wait_credits_home();
  endtask

  // Ring reset in a stream, in a load, and with a command in the first cycle after release
  task automatic run_ring_reset();
    int serials [N];
    int middle;

    middle = stream_near("workload", 64'd8192);

    // DROPPED counts bad headers up to 255
    ring_push(ring_header(RING_READ, 0) ^ 16'h0002);
    ring_push_idle();
    ring_settle();
    expect_register(0, 2, 16'h0002, "cluster DROPPED before ring reset, one bad header each from the core and ring parts");
    repeat (260) begin
      ring_push(ring_header(RING_READ, 0) ^ 16'h0004);
      ring_push_idle();
    end
    ring_settle();
    expect_register(0, 2, 16'h00ff, "cluster DROPPED saturated");

    // Streams in progress end normally and the next ones wait for a resume
    for (int slot = 0; slot < N; slot++) begin
      queue_stream(slot, middle);
      serials[slot] = last_serial;
      queue_stream(slot, first_of("short") + slot % count_of("short"));
    end
    for (int slot = 0; slot < N; slot++) wait_serial_running(slot, serials[slot], 600);
    ring_reset(8);
    ring_settle();
    for (int slot = 0; slot < N; slot++) begin
      if (!serial_open(slot, serials[slot])) fail_now($sformatf("slot %0d stream ended before the ring reset was checked", slot));
    end
    expect_register(0, 2, 16'h0000, "cluster DROPPED after ring reset");
    expect_all_status(16'h0016, 16'h0010, "ring reset during streams");
    for (int slot = 0; slot < N; slot++) begin
      while (segment_count(slot) > 1 && !failed) @(posedge clk);
    end
    wait_all_paused();
    repeat (500) @(posedge clk);
    for (int slot = 0; slot < N; slot++) begin
      if (segment_count(slot) != 1 || !head_untouched(slot)) fail_now($sformatf("slot %0d took a stream before resume", slot));
    end

    // A ring reset in a broadcast load whose remaining words look like resume headers for every hop
    trans_words(0, 0, 2);
    for (int hop = 0; hop <= N; hop++) table_words.push_back(ring_header(RING_RESUME, hop));
    for (int hop = 0; hop <= N; hop++) table_words.push_back(ring_header(RING_RESUME, BROADCAST));
    ring_write(BROADCAST, TABLE_TRANS_LOW, 0);
    repeat (5) @(posedge ring_clk);
    ring_reset_request = 8;
    expect_status(1, 16'hfff7, 16'h0011, "engine 0 read one idle word after a ring reset in a load");
    expect_all_status(16'hfff7, 16'h0011, "ring reset in a load");

    // A command in the first cycle after release is dropped, as no node has seen an idle word
    ring_drain();
    ring_after_release.push_back({1'b1, ring_header(RING_WRITE, BROADCAST)});
    ring_after_release.push_back({1'b1, TABLE_CONTROL, 14'd0});
    for (int i = 0; i < 10; i++) ring_after_release.push_back({1'b1, ring_header(RING_RESUME, BROADCAST)});
    ring_after_release.push_back(17'd0);
    ring_reset(8);
    ring_drain();
    if (ring_after_release.size() != 0) fail_now("words meant for the first cycles after release were not sent");
    expect_all_status(16'hfff7, 16'h0011, "command in the first cycle after ring reset");

    // The cut write reached rows 0 and 1 of the low half at most
    trans_words(0, 0, 2);
    ring_write(BROADCAST, TABLE_TRANS_LOW, 0);
    for (int slot = 0; slot < N; slot++) load_accept(slot);
    resume_all();
    expect_all_status(16'hffff, 16'h0002, "after the rows of the cut write and resume");
    wait_streams_done();
    wait_credits_home();
  endtask

  // Both resets at their minimum length from a random state, started later at each step across a table write
  task automatic run_both_resets();
    int first;
    int count;

    first = first_of("short");
    count = count_of("short");

    for (int step = 0; step < 3 && !failed; step++) begin
      ready_percent = 50 + random_below(50);
      gap_percent = random_below(50);
      for (int slot = 0; slot < N; slot++) queue_stream(slot, first + random_below(count));
      if (step % 2 == 1) begin
        ring_command(RING_PAUSE, BROADCAST);
        wait_all_paused();
      end else begin
        repeat (random_below(300)) @(posedge clk);
      end

      garbage_words(8);
      ring_write(BROADCAST, TABLE_TRANS_LOW, 0);
      while (ring_queue.size() > 4) @(posedge ring_clk);
      repeat (8 * step) @(posedge clk);
      fork
        core_reset(8);
        ring_reset(8);
      join
      ring_drain();
      wait_link_up();
      expect_register(0, 1, 16'h0001, $sformatf("cluster STATUS after both resets, step %0d", step));
      expect_register(0, 2, 16'h0000, "cluster DROPPED after both resets");
      expect_all_status(16'hfff7, 16'h0015, $sformatf("both resets, step %0d", step));
      wait_credits_home();

      trans_words(0, 0, 1);
      ring_write(BROADCAST, TABLE_TRANS_LOW, 0);
      for (int slot = 0; slot < N; slot++) load_accept(slot);
      resume_all();
      expect_all_status(16'hffff, 16'h0002, $sformatf("resume after both resets, step %0d", step));
      for (int slot = 0; slot < N; slot++) queue_stream(slot, first + random_below(count));
      wait_streams_done();
    end
    ready_percent = 100;
    gap_percent = 0;
    wait_credits_home();
  endtask


  // STATUS of every engine in one pass. The reads follow each other on the ring and the replies return in slot order.
  task automatic read_engine_status();
    longint deadline;
    while ((ring_queue.size() != 0 || ring_window || jobs.size() != 0 || reply_count != 0) && !failed)
      @(posedge ring_clk);
    for (int slot = 0; slot < N; slot++) push_read(slot + 1, 0);
    deadline = ring_cycle + 4 * N + 2 * RING_DELAY + 20;
    while (reply_count < N && !failed) begin
      if (ring_cycle > deadline) fail_now("no reply to a STATUS read of every engine");
      @(posedge ring_clk);
    end
    for (int slot = 0; slot < N; slot++) engine_status[slot] = pop_reply(slot + 1);
  endtask

  // A fixed block that walks up a path, "../" once as literals and twice more as one copy, then "etc/passwd"
  function automatic int add_probe_stream(input logic [15:0] tag);
    logic [7:0] header [$];
    logic [7:0] member [$];
    logic [7:0] text [$];
    bit stream [$];

    header = '{8'h1f, 8'h8b, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hff};
    probe_body.delete();
    fixed_block_start(stream);
    text = '{"i", "d", "=", ".", ".", "/"};
    foreach (text[i]) fixed_literal(stream, probe_body, text[i]);
    fixed_copy(stream, probe_body, 6, 3);
    text = '{"e", "t", "c", "/", "p", "a", "s", "s", "w", "d"};
    foreach (text[i]) fixed_literal(stream, probe_body, text[i]);
    fixed_block_end(stream);
    close_member(header, stream, probe_body, member);
    return add_built_stream(tag, member, probe_body);
  endfunction

  // Only the transition rows that the probe stream steps through, the class map and ACCEPT_BASE, to every engine
  task automatic load_probe_tables();
    bit needed [256];
    logic [7:0] state;
    logic [4:0] class_value;

    foreach (needed[i]) needed[i] = 1'b0;
    state = 8'd0;
    foreach (probe_body[i]) begin
      needed[state] = 1'b1;
      class_value = class_mem[probe_body[i]][4:0];
      state = trans_mem[2 * state + class_value[4]][8 * class_value[3:0] +: 8];
    end
    while (ring_window && !failed) @(posedge ring_clk);
    for (int row = 0; row < 256; row++) begin
      if (!needed[row]) continue;
      trans_words(0, row, 1);
      push_write(BROADCAST, TABLE_TRANS_LOW, row);
      trans_words(1, row, 1);
      push_write(BROADCAST, TABLE_TRANS_HIGH, row);
    end
    class_words(0, 64);
    push_write(BROADCAST, TABLE_CLASS, 0);
    accept_words();
    push_write(BROADCAST, TABLE_CONTROL, 0);
    ring_drain();
  endtask

  task automatic queue_probe_all(input int mode);
    for (int slot = 0; slot < N; slot++) begin
      queue_stream(slot, probe_stream);
      slot_segments[slot][(segment_tail[slot] - 1) % SLOT_STREAMS].mode = mode;
      write_outcome[slot] = OUTCOME_OPEN;
    end
  endtask

  // Every engine paused with its tables valid and ACCEPT_BASE as loaded, and one more bad header at the cluster
  task automatic prepare_crossing();
    ring_command(RING_PAUSE, BROADCAST);
    accept_words();
    push_write(BROADCAST, TABLE_CONTROL, 0);
    ring_push(ring_header(RING_READ, 0) ^ 16'h0001);
    ring_push_idle();
    ring_settle();
    if (cluster_dropped < 255) cluster_dropped++;
    read_engine_status();
    for (int slot = 0; slot < N; slot++) begin
      if (engine_status[slot] !== 16'h0013)
        fail_now($sformatf("engine %0d STATUS %04h before a crossing, expected 0013", slot, engine_status[slot]));
    end
  endtask

  // A broadcast write of ACCEPT_BASE = 0xff, then a broadcast resume two cycles after its last word. The header
  // leaves the bench at the marked time, the value word follows two cycles later, and engine s takes it and flips
  // its request toggle s + 1 cycles after the cluster's node does.
  task automatic push_crossing();
    while ((ring_queue.size() != 0 || ring_window || jobs.size() != 0 || reply_count != 0) && !failed)
      @(posedge ring_clk);
    ring_mark_armed = 1'b1;
    table_words.delete();
    table_words.push_back({8'd0, ACCEPT_NONE});
    push_write(BROADCAST, TABLE_CONTROL, 0);
    ring_push(ring_header(RING_RESUME, BROADCAST));
    ring_push_idle();
    while (ring_mark_armed && !failed) @(posedge ring_clk);
    flip_time = ring_mark_time + 3.5 * ring_period_ns;
  endtask

  // Only a resume that reached engine s after the core pin fell can land after the core reset, which leaves that
  // engine running, or paused by the ring reset with CORE_RESET_SEEN cleared.
  function automatic bit resume_after(input int slot, input real pin_time);
    return flip_time + (slot + 2) * ring_period_ns > pin_time;
  endfunction

  // A write whose crossing had ended before the reset pin fell must have landed.
  function automatic void check_outcomes(input string what, input real pin_time);
    string landed;
    landed = "";
    for (int slot = 0; slot < N; slot++) begin
      if (write_outcome[slot] == OUTCOME_OPEN) fail_now($sformatf("%s: slot %0d gave no record", what, slot));
      if (write_outcome[slot] == OUTCOME_KEPT
          && pin_time >= flip_time + (slot + CROSSING_CYCLES) * ring_period_ns)
        fail_now($sformatf("%s: engine %0d lost a write whose crossing ended before the reset", what, slot));
      landed = {landed, write_outcome[slot] == OUTCOME_LANDED ? "1" : "0"};
    end
    $display("%s: pin %0.2f ns after engine 0 took the write, landed in engines 0 to %0d: %s", what,
             pin_time - flip_time, N - 1, landed);
  endfunction

  // Core reset of minimum length, its pin falling at the offset-th falling edge of clk after engine 0's flip (0 and
  // below count back from the last one before it). The clock's falling edges lie on whole periods from time 0.
  task automatic sweep_core(input int offset);
    string what;
    real fall;

    prepare_crossing();
    push_crossing();
    fall = ($floor(flip_time / period_ns) + offset) * period_ns;
    #(fall - period_ns / 4.0 - $realtime);
    junk_in_reset = 1'b1;
    core_reset_request = 8;
    while ((core_reset_request != 0 || core_reset_left != 0) && !failed) @(posedge clk);
    what = $sformatf("core reset at %0d", offset);

    // Engines that took the resume after release run, the others hold their streams
    wait_link_up();
    queue_probe_all(SEGMENT_EITHER);
    ring_settle();
    read_engine_status();
    for (int slot = 0; slot < N; slot++) begin
      if (engine_status[slot] !== 16'h0015 && (engine_status[slot] !== 16'h0002 || !resume_after(slot, core_pin_time)))
        fail_now($sformatf("%s: engine %0d STATUS %04h, expected 0015%s", what, slot, engine_status[slot],
                           resume_after(slot, core_pin_time) ? " or 0002" : ""));
    end
    expect_register(0, 1, 16'h0001, {what, ": cluster STATUS"});
    expect_register(0, 2, 16'(cluster_dropped), {what, ": cluster DROPPED kept"});
    for (int slot = 0; slot < N; slot++) begin
      if (engine_status[slot] === 16'h0015 && !head_untouched(slot))
        fail_now($sformatf("%s: paused engine %0d took a stream", what, slot));
    end
    resume_all();
    wait_streams_done();
    wait_credits_home();
    check_outcomes(what, core_pin_time);
  endtask

  // Ring reset of minimum length, alone or with a core reset of minimum length, its pin falling half a ring cycle
  // before the edge offset cycles after engine 0's flip
  task automatic sweep_ring(input int offset, input bit with_core);
    string what;

    prepare_crossing();
    push_crossing();
    while ($realtime < flip_time + (offset - 1) * ring_period_ns - 0.01 && !failed) @(posedge ring_clk);
    ring_reset_request = 8;
    if (with_core) begin
      junk_in_reset = 1'b1;
      core_reset_request = 8;
    end
    while ((ring_reset_request != 0 || ring_reset_left != 0 || core_reset_request != 0 || core_reset_left != 0)
           && !failed)
      @(posedge clk);
    what = $sformatf("%s at %0d", with_core ? "both resets" : "ring reset", offset);

    // Every engine holds its streams until the resume
    if (with_core) wait_link_up();
    queue_probe_all(SEGMENT_EITHER);
    ring_drain();
    ring_settle();
    read_engine_status();
    for (int slot = 0; slot < N; slot++) begin
      if (with_core ? engine_status[slot] !== 16'h0015
                      && (engine_status[slot] !== 16'h0011 || !resume_after(slot, core_pin_time))
                    : engine_status[slot] !== 16'h0011)
        fail_now($sformatf("%s: engine %0d STATUS %04h, expected %s", what, slot, engine_status[slot],
                           !with_core ? "0011" : resume_after(slot, core_pin_time) ? "0015 or 0011" : "0015"));
    end
    cluster_dropped = 0;
    expect_register(0, 2, 16'h0000, {what, ": cluster DROPPED"});
    if (with_core) expect_register(0, 1, 16'h0001, {what, ": cluster STATUS"});
    for (int slot = 0; slot < N; slot++) begin
      if (!head_untouched(slot)) fail_now($sformatf("%s: engine %0d took a stream before resume", what, slot));
    end
    resume_all();
    wait_streams_done();
    wait_credits_home();
    check_outcomes(what, ring_pin_time);
  endtask

  // Each reset at its minimum length starting in every cycle of one request crossing, the core reset in clk cycles
  // and the ring reset, alone and with the core reset, in ring cycles
  task automatic run_reset_sweep();
    load_probe_tables();
    resume_all();
    for (int offset = -3; offset <= 17 && !failed; offset++) sweep_core(offset);
    for (int offset = -2; offset <= 5 && !failed; offset++) sweep_ring(offset, 1'b0);
    for (int offset = -2; offset <= 5 && !failed; offset++) sweep_ring(offset, 1'b1);
  endtask

  // Power-up from a random state, each pin low for exactly its minimum length. Either both pins start low, or one
  // domain runs unreset until its own reset follows the other's.
  task automatic start_minimum();
    logic [15:0] status_mask;

    status_mask = 16'hffff;
    case (start_order)
      "together": begin
        core_reset_request = 7;
        ring_reset_request = 7;
      end
      "core_last": begin
        ring_reset_request = 7;
        while ((ring_reset_request != 0 || ring_reset_left != 0) && !failed) @(posedge ring_clk);
        repeat (4) @(posedge ring_clk);
        core_reset_request = 8;
      end
      "ring_last": begin
        // Requests that the unreset ring side made may have cleared CORE_RESET_SEEN.
        status_mask = 16'hfffb;
        core_reset_request = 7;
        while ((core_reset_request != 0 || core_reset_left != 0) && !failed) @(posedge clk);
        repeat (10) @(posedge clk);
        ring_reset_request = 8;
      end
      default: fail_now($sformatf("unknown order '%s'", start_order));
    endcase
    while ((core_reset_request != 0 || core_reset_left != 0 && core_reset_age < 3
            || !ring_unknown && (ring_reset_request != 0 || ring_reset_left != 0 && ring_reset_age < 3)) && !failed)
      @(posedge clk);
    checks_on = 1'b1;
    while ((core_reset_request != 0 || core_reset_left != 0 || ring_reset_request != 0 || ring_reset_left != 0)
           && !failed)
      @(posedge clk);

    wait_link_up();
    sender_up = 1'b1;
    ring_settle();
    wait_credits_home();
    expect_register(0, 0, 16'(N), "cluster ID after a reset of minimum length");
    expect_register(0, 1, 16'h0001, "cluster STATUS after a reset of minimum length");
    expect_register(0, 2, 16'h0000, "cluster DROPPED after a reset of minimum length");
    read_engine_status();
    for (int slot = 0; slot < N; slot++) begin
      if ((engine_status[slot] & status_mask) !== (16'h0015 & status_mask))
        fail_now($sformatf("engine %0d STATUS %04h after a reset of minimum length, expected 0015 under mask %04h",
                           slot, engine_status[slot], status_mask));
    end
  endtask

  task automatic run_reset_start();
    load_probe_tables();
    resume_all();
    expect_all_status(16'hffff, 16'h0002, "after the probe tables and resume");
    queue_probe_all(SEGMENT_EXACT);
    wait_streams_done();
    wait_credits_home();
  endtask

  // First-record latency of each slot, one slot at a time. The ports show only the sum of both
  // directions, so the difference between slots is checked exactly and the value itself against bounds.
  task automatic run_latency();
    longint latency [N];
    longint lowest;
    longint highest;
    longint records_before;
    int columns [N];
    int stream;

    for (int pass = 0; pass < 2 && !failed; pass++) begin
      stream = pass == 0 ? first_of("bad_header") : shortest_stream("short");
      for (int slot = 0; slot < N; slot++) begin
        records_before = slot_records[slot];
        queue_stream(slot, stream);
        while (sent_serial[slot] < last_serial) @(posedge clk);
        wait_limit("a first record", 2000);
        while (slot_records[slot] == records_before && !failed) @(posedge clk);
        wait_deadline = -1;
        latency[slot] = last_record_cycle[slot] - sent_cycle[slot];
        wait_streams_done();
        repeat (20) @(posedge clk);
      end
      lowest = latency[0];
      highest = latency[0];
      for (int slot = 0; slot < N; slot++) begin
        $display("latency pass %0d slot %0d: first record %0d cycles after the header", pass, slot, latency[slot]);
        if (latency[slot] < lowest) lowest = latency[slot];
        if (latency[slot] > highest) highest = latency[slot];
      end
      for (int column = 0; column < COLUMNS; column++) columns[column] = 0;
      for (int slot = 0; slot < N; slot++) begin
        if ((latency[slot] - lowest) % 2 != 0 || (latency[slot] - lowest) / 2 >= COLUMNS)
          fail_now($sformatf("slot %0d latency %0d is not the nearest slot's plus two cycles a column", slot, latency[slot]));
        else
          columns[(latency[slot] - lowest) / 2]++;
      end
      for (int column = 0; column < COLUMNS; column++) begin
        if (columns[column] != 2) fail_now($sformatf("%0d slots at column %0d of the latency, expected 2", columns[column], column));
      end
      // Each column past the first adds a forward station and a return station
      if (highest - lowest != 2 * (COLUMNS - 1))
        fail_now($sformatf("farthest slot is %0d cycles behind the nearest, expected %0d", highest - lowest,
                           2 * (COLUMNS - 1)));
      if (lowest < 4 || highest < 2 * COLUMNS + 2)
        fail_now("a record came back sooner than the registers on its path allow");
      if (pass == 0 && highest > 64)
        fail_now($sformatf("a gzip header error took %0d cycles to come back from the farthest slot", highest));
    end

    wait_credits_home();
  endtask

  // Malformed streams on the north row's slots, far streams and short ones on the south row's, and cut streams on
  // the last slot, with back-pressure
  task automatic run_faults();
    int cut;

    ready_percent = 60;
    gap_percent = 20;
    spread_case("malformed", 0, COLUMNS);
    spread_case("far", COLUMNS, COLUMNS - 1);
    cut = longest_stream("short");
    queue_stream(N - 1, cut, stream_beats[cut] / 2);
    queue_stream(N - 1, first_of("short"));
    queue_stream(N - 1, first_of("short") + 1, 0);
    spread_case("short", COLUMNS, COLUMNS);
    wait_streams_done();
    ready_percent = 100;
    gap_percent = 0;
    wait_credits_home();
  endtask

  // Optional gzip fields, stored blocks, a code with two 2-bit codes and short copies inside a pattern on
  // every slot, then a stream that only the next header ends
  task automatic run_stream_ends();
    logic [15:0] tags [$];
    int short_code;
    int run_copy;
    int unended;
    int serials [N];
    int index;

    tags = '{16'h500b, 16'h500c, 16'h500d, 16'h500e, 16'h500f, 16'h5000, 16'h5001, 16'h5006};
    short_code = add_short_code_stream(16'h7b00);
    run_copy = add_run_copy_stream(16'h7b01);
    for (int slot = 0; slot < N; slot++) begin
      foreach (tags[i]) queue_stream(slot, find_stream("blocks", tags[(i + slot) % tags.size()]));
      queue_stream(slot, short_code);
      queue_stream(slot, run_copy);
    end
    wait_streams_done();

    // Its trailer ends a whole beat and no end beat follows. Every symbol has come, so the header that
    // closes it must give error 0x0a at the inflated length, and nothing may close it before.
    unended = find_stream("blocks", 16'h5012);
    for (int slot = 0; slot < N; slot++) begin
      queue_stream(slot, unended, stream_beats[unended]);
      serials[slot] = last_serial;
      index = (segment_tail[slot] - 1) % SLOT_STREAMS;
      slot_segments[slot][index].cut_min = stream_length[unended];
    end
    wait_limit("the unended streams to be sent", LONG_WAIT);
    while (!failed && (beats_queued() || !credits_home())) @(posedge clk);
    wait_deadline = -1;
    repeat (500) @(posedge clk);
    for (int slot = 0; slot < N; slot++) begin
      if (!serial_open(slot, serials[slot])) fail_now($sformatf("slot %0d ended a stream before its next header", slot));
    end
    for (int slot = 0; slot < N; slot++) queue_stream(slot, first_of("short") + slot % count_of("short"));
    wait_streams_done();
    wait_credits_home();
  endtask

  // A command for a hop that no engine of the cluster has passes through every node, and leaves ring_out N + 2
  // cycles after it entered with its count N + 1 lower, its check bits rewritten and its data words unchanged.
  task automatic check_pass_through(input logic [15:0] words [$]);
    logic [16:0] expected;
    int header_index;

    while ((ring_queue.size() != 0 || ring_window || jobs.size() != 0 || reply_count != 0) && !failed)
      @(posedge ring_clk);
    repeat (RING_DELAY + 2) @(posedge ring_clk);
    ring_watch_armed = 1'b1;
    foreach (words[i]) ring_push(words[i]);
    ring_push_idle();
    while ((ring_watch_armed || ring_watch_left > 0) && !failed) @(posedge ring_clk);

    header_index = RING_DELAY - 1;
    for (int i = 0; i < ring_seen.size(); i++) begin
      if (i == header_index) expected = {1'b1, ring_header(words[0][15:12], words[0][11:6] - 6'(N + 1))};
      else if (i > header_index && i - header_index < words.size()) expected = {1'b1, words[i - header_index]};
      else expected = 17'd0;
      if (ring_seen[i][16] !== expected[16] || (expected[16] && ring_seen[i][15:0] !== expected[15:0]))
        fail_now($sformatf("command %04h: ring_out %0d cycles after its header entered is %b/%04h, expected %b/%04h",
                           words[0], i + 1, ring_seen[i][16], ring_seen[i][15:0], expected[16], expected[15:0]));
    end
  endtask

  // Every beat of a stream, for a slot number without an engine
  function automatic void queue_stray_stream(input int slot_number, input int stream);
    ingress_beat_t beat;
    int line;

    line = stream_line[stream];
    beat = '0;
    beat.sop = 1'b1;
    beat.data = {random_word64(), random_word64()};
    beat.data[15:0] = stream_mem[line][15:0];
    stray_beats.push_back(beat);
    stray_slots.push_back(SLOT_BITS'(slot_number));
    for (int index = 0; index < stream_beats[stream]; index++) begin
      beat.sop = 1'b0;
      beat.eop = index == stream_beats[stream] - 1;
      beat.bytes = 4'(stream_mem[line + 1 + index][139:132] - 8'd1);
      beat.data = stream_mem[line + 1 + index][127:0];
      stray_beats.push_back(beat);
      stray_slots.push_back(SLOT_BITS'(slot_number));
    end
  endfunction

  task automatic wait_strays_sent();
    wait_limit("the stray beats to be sent", 20000);
    while (stray_beats.size() > 0 && !failed) @(posedge clk);
    wait_deadline = -1;
  endtask

  // Slot numbers past the last engine, which a cluster of fewer than eight engines has: slot s would be in_slot s at
  // the ingress and hop s + 1 on the ring. Nothing may act on them, and the engines that exist carry on unchanged.
  task automatic run_absent_slots();
    logic [15:0] words [$];
    longint credits_before;
    longint beats_before;
    int first;
    int count;

    first = first_of("short");
    count = count_of("short");

    // Commands for the absent hops while the engines run: none pauses, and a write sets no WRITE_DROPPED
    for (int slot = N; slot < 1 << SLOT_BITS; slot++) begin
      words = '{ring_header(RING_READ, 6'(slot + 1)), 16'h0000, 16'(random_next())};
      check_pass_through(words);
      words = '{ring_header(RING_WRITE, 6'(slot + 1)), {TABLE_CONTROL, 14'd0}, 16'h00ff};
      check_pass_through(words);
      words = '{ring_header(RING_PAUSE, 6'(slot + 1))};
      check_pass_through(words);
    end
    expect_all_status(16'hffff, 16'h0002, "running engines after commands for absent hops");

    // Table writes and resumes for the absent hops while every engine is paused: none takes them
    ring_command(RING_PAUSE, BROADCAST);
    wait_all_paused();
    for (int slot = N; slot < 1 << SLOT_BITS; slot++) begin
      garbage_words(4 * 64);
      ring_write(slot + 1, TABLE_CLASS, 0);
      garbage_words(8 * 32);
      ring_write(slot + 1, TABLE_TRANS_LOW, 0);
      table_words.delete();
      table_words.push_back(16'h00ff);
      ring_write(slot + 1, TABLE_CONTROL, 0);
      ring_command(RING_RESUME, slot + 1);
    end
    ring_settle();
    expect_all_status(16'hffff, 16'h0013, "paused engines after writes and resumes for absent hops");
    resume_all();
    expect_all_status(16'hffff, 16'h0002, "after a broadcast resume");

    // Stray beats with every credit home: none may bring a credit back
    wait_credits_home();
    credits_before = credits_returned;
    beats_before = beats_sent;
    for (int slot = N; slot < 1 << SLOT_BITS; slot++) queue_stray_stream(slot, first);
    stray_percent = 100;
    wait_strays_sent();
    repeat (20) @(posedge clk);
    if (credits_returned != credits_before) fail_now("a credit came back for a beat of an absent slot");

    // Stray streams among the sender's own, on every slot. The tables loaded before must still hold, each stream
    // must give its exact records, and every credit must stand for one beat of an engine's slot.
    stray_percent = 30;
    for (int round = 0; round < 3; round++) begin
      for (int slot = 0; slot < N; slot++) queue_stream(slot, first + (slot + round) % count);
      for (int slot = N; slot < 1 << SLOT_BITS; slot++) queue_stray_stream(slot, first + (slot + round) % count);
    end
    wait_strays_sent();
    wait_streams_done();
    wait_credits_home();
    stray_percent = 0;
    if (credits_returned - credits_before != beats_sent - beats_before)
      fail_now($sformatf("%0d credits came back for %0d beats sent to the engines' slots", credits_returned - credits_before,
                         beats_sent - beats_before));
    $display("absent slots: %0d beats sent to slot numbers %0d to %0d, all dropped", stray_sent, N, (1 << SLOT_BITS) - 1);
  endtask

  // One process per run, so that the simulator builds each as a function of its own
  initial begin
    while (!started) @(posedge clk);
    if (test_name == "workload") begin
      start_up();
      load_and_resume_all();
      run_workload();
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "every_slot") begin
      start_up();
      run_every_slot();
      run_latency();
      run_faults();
      run_stream_ends();
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "load_while_streaming") begin
      start_up();
      load_and_resume_all();
      run_load_while_streaming();
      run_sender_reset();
      run_results_held();
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "reset_sweep") begin
      start_up();
      run_reset_sweep();
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "reset_start") begin
      start_minimum();
      run_reset_start();
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "absent_slots") begin
      if (N >= 1 << SLOT_BITS) fail_now("every slot number has an engine in this cluster");
      start_up();
      load_and_resume_all();
      run_absent_slots();
      finished = 1'b1;
    end
  end

  initial begin
    while (!started) @(posedge clk);
    if (test_name == "resets") begin
      start_up();
      load_and_resume_all();
      run_core_reset();
      run_ring_reset();
      run_both_resets();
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
    void'($value$plusargs("order=%s", start_order));
    if (test_name == "reset_start" && start_order == "core_last") rst_n = 1'b1;
    if (test_name == "reset_start" && start_order == "ring_last") begin
      ring_rst_n = 1'b1;
      ring_unknown = 1'b1;
    end
    random_seed(seed);
    for (int slot = 0; slot < N; slot++) begin
      beat_head[slot] = 0;
      beat_tail[slot] = 0;
      request_head[slot] = 0;
      request_tail[slot] = 0;
      segment_head[slot] = 0;
      segment_tail[slot] = 0;
      slot_credits[slot] = 0;
      slot_serial[slot] = 0;
      sent_serial[slot] = 0;
      sent_cycle[slot] = -1;
      starved_cycles[slot] = 0;
      slot_records[slot] = 0;
      last_record_cycle[slot] = -1;
      first_header_cycle[slot] = -1;
      last_final_cycle[slot] = -1;
    end
    for (int i = 0; i < RING_DELAY; i++) ring_delay_line.push_back('{RING_IGNORE, 1'b0, 16'd0, -1});
    for (int node = 0; node < RING_NODES; node++) begin
      ring_node_t state;
      ring_node_reset(state);
      ring_nodes[node] = state;
    end
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);

    // The watchdog fires at about one and a half times the run's length, twice for the short start runs, so that a
    // run that no longer ends fails in seconds. The workload's length goes with the bytes that each engine takes.
    case (test_name)
      "workload": cycle_limit = 53000 * 8 / N;
      "every_slot": cycle_limit = 60000;
      "load_while_streaming": cycle_limit = 44000;
      "resets": cycle_limit = 57000;
      "reset_sweep": cycle_limit = 43000;
      "reset_start": cycle_limit = 6000;
      "absent_slots": cycle_limit = 35000;
      default: ;
    endcase

    // Cases
    case (test_name)
      "workload": cases.push_back("workload");
      "every_slot": cases = '{"short", "bad_header", "malformed", "far", "blocks"};
      "load_while_streaming", "resets": cases = '{"short", "workload"};
      "reset_sweep", "reset_start": ;
      "absent_slots": cases.push_back("short");
      default: fail_now($sformatf("unknown test '%s'", test_name));
    endcase
    load_rules();
    foreach (cases[i]) load_case(cases[i]);
    probe_stream = add_probe_stream(16'h7c00);
    for (int slot = 0; slot < N; slot++) write_outcome[slot] = OUTCOME_OPEN;

    started = 1'b1;
    while (!finished && !failed) @(posedge clk);

    if (!all_done()) fail_now("expected records never came out");
    if (!failed) begin
      $display("%0d beats sent, %0d records checked, %0d streams ended, %0d credits returned", beats_sent, records_seen,
               finals_seen, credits_returned);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
