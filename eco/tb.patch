--- a/tb/dpi_cluster_tb.sv
+++ b/tb/dpi_cluster_tb.sv
@@ -26,6 +26,17 @@
   localparam int BROADCAST = 63;
   localparam int LONG_WAIT = 2000000;
 
+  // Parity injection, with a workload stream of 4,395 bytes that a ring reset of MIDDLE_RING_RESET cycles outlasts
+  localparam int INJECT_SLOT = 5;
+  localparam logic [15:0] MIDDLE_TAG = 16'h1002;
+  localparam int MIDDLE_RING_RESET = 1000;
+
+  // Reset sweep across the crossings of a control word that sets PARITY_INJECT
+  localparam int SEGMENT_PARITY = 3;
+  localparam int SWEEP_CORE = 0;
+  localparam int SWEEP_RING = 1;
+  localparam int SWEEP_BOTH = 2;
+
   // Clocks and resets
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -215,6 +226,7 @@
   real ring_mark_time = 0.0;
   real flip_time = 0.0;
   int write_outcome [N];
+  bit parity_error [N][64];
   logic [15:0] engine_status [N];
   int cluster_dropped = 0;
   int probe_stream = -1;
@@ -259,6 +271,8 @@
   int reply_count = 0;
   ring_node_t ring_nodes [RING_NODES];
   logic [15:0] table_words [$];
+  logic [16:0] core_release_words [$];
+  bit core_release_low = 1'b0;
 
   // Reads run as jobs of the ring process, one at a time
   localparam int JOB_CHECK = 0;
@@ -603,6 +617,20 @@
     expected = record_with_slot(record_mem[segment.next], slot);
     offset = longint'(record[31:0]);
 
+    // A stream over a class-map row that may be bad. Its first byte is the row's, so a bad row gives one error
+    // record at offset 0. A good row gives the records of the ACCEPT_BASE that the slot's stream before it showed.
+    if (segment.mode == SEGMENT_PARITY) begin
+      if (record === {REC_ERROR, 4'(slot), 16'(stream_tag[segment.stream]), ERR_PARITY, 32'd0}) begin
+        parity_error[slot][stream_tag[segment.stream] % 64] = 1'b1;
+        finish_segment(slot);
+        return;
+      end
+      if (write_outcome[slot] == OUTCOME_LANDED) segment.next = sweep_landed[stream_tag[segment.stream] % 64];
+      segment.mode = SEGMENT_EXACT;
+      slot_segments[slot][index] = segment;
+      expected = record_with_slot(record_mem[segment.next], slot);
+    end
+
     // The stream ran before or after a write of ACCEPT_BASE = 0xff that a reset cut, and its first record tells which
     if (segment.mode == SEGMENT_EITHER) begin
       if (record === expected && record_kind(expected) == REC_MATCH) begin
@@ -886,6 +914,7 @@
 
     // Drive
     job_step();
+    core_release_step();
     if (ring_rst_n && ring_release_age >= 0 && ring_after_release.size() > 0) word = ring_after_release.pop_front();
     else if (ring_queue.size() > 0) begin
       word = ring_queue.pop_front();
@@ -1026,6 +1055,18 @@
     jobs_done++;
   endfunction
 
+  // Words held back until the first ring cycle after a core reset ends
+  function automatic void core_release_step();
+    if (core_release_words.size() == 0) return;
+    if (rst_n === 1'b0) begin
+      core_release_low = 1'b1;
+    end else if (core_release_low) begin
+      if (ring_queue.size() != 0) fail_now("the ring was busy in the first cycle after core reset");
+      while (core_release_words.size() > 0) ring_queue.push_back(core_release_words.pop_front());
+      core_release_low = 1'b0;
+    end
+  endfunction
+
   function automatic int submit_job(input int kind, input int hop, input int address, input logic [15:0] mask,
                                     input logic [15:0] value, input string when, input bit at_core_release = 1'b0);
     ring_job_t job;
@@ -1090,6 +1131,11 @@
     table_words.push_back({8'd0, accept_mem[0]});
   endfunction
 
+  function automatic void control_words(input bit inject, input logic [7:0] accept);
+    table_words.delete();
+    table_words.push_back({7'd0, inject, accept});
+  endfunction
+
   // ACCEPT_BASE goes to each engine by its own hop, because a control row at hop 0 is the cluster's own.
   function automatic void push_tables(input int hop);
     for (int part = 0; part < 4; part++) begin
@@ -1263,9 +1309,11 @@
   endfunction
 
   // Streams built here go after the loaded cases. Their records come from the tables as the DFA is defined:
-  // a match after each byte of body that leaves the DFA at or above ACCEPT_BASE, then the end record.
+  // a match after each byte of body that leaves the DFA at or above ACCEPT_BASE, then the final record at
+  // the offset of the end of body.
   function automatic int add_built_stream(input logic [15:0] tag, input logic [7:0] member [$],
-                                          input logic [7:0] body [$]);
+                                          input logic [7:0] body [$], input logic [3:0] final_kind = REC_END,
+                                          input logic [7:0] final_code = 8'd0);
     int stream;
     int line;
     int record;
@@ -1305,12 +1353,12 @@
         record++;
       end
     end
-    record_mem[record] = {REC_END, 4'd0, tag, 8'd0, 32'(body.size())};
+    record_mem[record] = {final_kind, 4'd0, tag, final_code, 32'(body.size())};
     record++;
     record_mem[record] = '0;
     record_lines_used = record;
     stream_length[stream] = body.size();
-    stream_final_kind[stream] = REC_END;
+    stream_final_kind[stream] = int'(final_kind);
     stream_count++;
     return stream;
   endfunction
@@ -2249,6 +2297,404 @@
     $display("absent slots: %0d beats sent to slot numbers %0d to %0d, all dropped", stray_sent, N, (1 << SLOT_BITS) - 1);
   endtask
 
+  // Literal streams over class-map row 60 to 63, one with the records of a good row and one with those of a bad
+  // row. A literal always steps the DFA, so a bad row ends the stream with error 0x0b at its byte, offset 16.
+  int row_good [64];
+  int row_bad [64];
+
+  function automatic void add_row_streams(input int row);
+    logic [7:0] header [$];
+    logic [7:0] body [$];
+    logic [7:0] member [$];
+    logic [7:0] leading [$];
+    bit stream [$];
+    string text;
+
+    header = '{8'h1f, 8'h8b, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hff};
+    fixed_block_start(stream);
+    text = "../../etc/passwd";
+    foreach (text[i]) fixed_literal(stream, body, text[i]);
+    leading = body;
+    fixed_literal(stream, body, 8'(4 * row + 1));
+    text = " union select benchmark(1)";
+    foreach (text[i]) fixed_literal(stream, body, text[i]);
+    fixed_block_end(stream);
+    close_member(header, stream, body, member);
+    row_good[row] = add_built_stream(16'h4c00 + 16'(row), member, body);
+    row_bad[row] = add_built_stream(16'h4d00 + 16'(row), member, leading, REC_ERROR, ERR_PARITY);
+  endfunction
+
+  // One stream on the injecting slot and another on every other slot
+  function automatic void queue_split(input int inject_stream, input int other_stream);
+    for (int slot = 0; slot < N; slot++) queue_stream(slot, slot == INJECT_SLOT ? inject_stream : other_stream);
+  endfunction
+
+  task automatic pause_all();
+    ring_command(RING_PAUSE, BROADCAST);
+    wait_all_paused();
+  endtask
+
+  task automatic pause_injecting();
+    ring_command(RING_PAUSE, INJECT_SLOT + 1);
+    wait_paused(INJECT_SLOT);
+  endtask
+
+  // PARITY_INJECT in one engine, set and cleared over the ring: error 0x0b at the egress from that engine alone,
+  // and the bit cleared by each reset
+  task automatic run_parity_inject();
+    logic [7:0] row_file [1];
+    logic [7:0] accept;
+    int hop;
+    int row;
+    int first;
+    int middle;
+    int serial;
+
+    hop = INJECT_SLOT + 1;
+    accept = accept_mem[0];
+    row_file[0] = 8'hff;
+    $readmemh({case_root, "/parity/row.hex"}, row_file);
+    if ($isunknown(row_file[0]) || row_file[0] > 8'd63) fail_now("parity/row.hex gives no class-map row");
+    row = int'(row_file[0]);
+    first = first_of("parity");
+    middle = find_stream("workload", MIDDLE_TAG);
+
+    // Tables by broadcast, with the bit set in one engine around the transition rows, which stay good, and
+    // around the class-map row at the end, which is bad there alone
+    control_words(1'b1, accept);
+    ring_write(hop, TABLE_CONTROL, 0);
+    for (int part = 0; part < 4; part++) begin
+      trans_words(0, 64 * part, 64);
+      ring_write(BROADCAST, TABLE_TRANS_LOW, 64 * part);
+      trans_words(1, 64 * part, 64);
+      ring_write(BROADCAST, TABLE_TRANS_HIGH, 64 * part);
+    end
+    control_words(1'b0, accept);
+    ring_write(hop, TABLE_CONTROL, 0);
+    class_words(0, 64);
+    ring_write(BROADCAST, TABLE_CLASS, 0);
+    control_words(1'b1, accept);
+    ring_write(hop, TABLE_CONTROL, 0);
+    class_words(row, 1);
+    ring_write(BROADCAST, TABLE_CLASS, row);
+    for (int slot = 0; slot < N; slot++) if (slot != INJECT_SLOT) load_accept(slot);
+    ring_drain();
+    resume_all();
+    expect_all_status(16'hffff, 16'h0002, "after PARITY_INJECT in one engine");
+    for (int stream = first; stream < first + 4; stream++) queue_stream(INJECT_SLOT, stream);
+    queue_stream(INJECT_SLOT, first + 2);
+    for (int slot = 0; slot < N; slot++) begin
+      if (slot == INJECT_SLOT) continue;
+      queue_stream(slot, first + 4);
+      queue_stream(slot, first + 2);
+    end
+    wait_streams_done();
+    wait_credits_home();
+    expect_all_status(16'hffff, 16'h0002, "after the injected parity errors");
+
+    // Clearing the bit leaves the row bad until it is written again
+    pause_injecting();
+    control_words(1'b0, accept);
+    ring_write(hop, TABLE_CONTROL, 0);
+    ring_drain();
+    resume_all();
+    queue_split(first + 1, first + 4);
+    wait_streams_done();
+    pause_injecting();
+    class_words(row, 1);
+    ring_write(hop, TABLE_CLASS, row);
+    ring_drain();
+    resume_all();
+    queue_split(first + 4, first + 4);
+    wait_streams_done();
+    wait_credits_home();
+
+    // Core reset in mid-traffic with the bit set. Row 61 is written in the first ring cycle after the reset and
+    // must be good, rows 62 and 63 were written before it and stay bad, and ACCEPT_BASE is kept.
+    pause_all();
+    control_words(1'b1, accept);
+    ring_write(hop, TABLE_CONTROL, 0);
+    class_words(62, 2);
+    ring_write(BROADCAST, TABLE_CLASS, 62);
+    ring_drain();
+    resume_all();
+    queue_split(row_bad[62], row_good[62]);
+    for (int slot = 0; slot < N; slot++) begin
+      queue_stream(slot, middle);
+      if (slot == INJECT_SLOT) serial = last_serial;
+    end
+    wait_serial_running(INJECT_SLOT, serial, 500);
+    core_release_words.push_back({1'b1, ring_header(RING_WRITE, hop[5:0])});
+    core_release_words.push_back({1'b1, TABLE_CLASS, 6'd0, 8'd61});
+    class_words(61, 1);
+    foreach (table_words[i]) core_release_words.push_back({1'b1, table_words[i]});
+    core_release_words.push_back(17'd0);
+    core_reset(12);
+    wait_link_up();
+    ring_drain();
+    if (core_release_words.size() != 0) fail_now("words meant for the first cycle after core reset were not sent");
+    wait_credits_home();
+    expect_all_status(16'hffe7, 16'h0005, "core reset with PARITY_INJECT set");
+    resume_all();
+    queue_split(row_good[61], row_good[61]);
+    queue_split(row_bad[62], row_good[62]);
+    queue_split(row_bad[63], row_good[63]);
+    wait_streams_done();
+
+    // Ring reset in mid-traffic with the bit set, held until the streams have ended. A broadcast control write
+    // with the bit and ACCEPT_BASE 0xff in the first ring cycle after it must be dropped, so row 60 written later
+    // is good and matches still come. Row 61, written before the reset, stays bad.
+    pause_all();
+    control_words(1'b1, accept);
+    ring_write(hop, TABLE_CONTROL, 0);
+    class_words(61, 1);
+    ring_write(BROADCAST, TABLE_CLASS, 61);
+    ring_drain();
+    resume_all();
+    queue_split(row_bad[61], row_good[61]);
+    for (int slot = 0; slot < N; slot++) begin
+      queue_stream(slot, middle);
+      if (slot == INJECT_SLOT) serial = last_serial;
+    end
+    wait_serial_running(INJECT_SLOT, serial, 500);
+    ring_after_release.push_back({1'b1, ring_header(RING_WRITE, BROADCAST)});
+    ring_after_release.push_back({1'b1, TABLE_CONTROL, 14'd0});
+    ring_after_release.push_back({1'b1, 7'd0, 1'b1, 8'hff});
+    ring_after_release.push_back(17'd0);
+    ring_reset(MIDDLE_RING_RESET);
+    if (!all_done()) fail_now("a stream outlasted the ring reset");
+    ring_drain();
+    if (ring_after_release.size() != 0) fail_now("words meant for the first cycle after ring reset were not sent");
+    expect_all_status(16'hfff7, 16'h0011, "ring reset with PARITY_INJECT set");
+    class_words(60, 1);
+    ring_write(hop, TABLE_CLASS, 60);
+    ring_drain();
+    resume_all();
+    queue_split(row_good[60], row_good[60]);
+    queue_split(row_bad[61], row_good[61]);
+    queue_split(row_bad[62], row_good[62]);
+    wait_streams_done();
+
+    // Written again, every row is good
+    pause_injecting();
+    class_words(60, 4);
+    ring_write(hop, TABLE_CLASS, 60);
+    ring_drain();
+    resume_all();
+    for (int r = 60; r < 64; r++) queue_split(row_good[r], row_good[r]);
+    queue_split(first + 4, first + 4);
+    wait_streams_done();
+    wait_credits_home();
+    expect_all_status(16'hffff, 16'h0002, "at the end");
+  endtask
+
+  // Streams of the reset sweep with PARITY_INJECT, over class-map rows 60, 62 and 63. The row's byte comes first,
+  // so a bad row gives error 0x0b at offset 0 alone. The records are those of a good row under the loaded
+  // ACCEPT_BASE, and sweep_landed holds them under ACCEPT_NONE.
+  int sweep_stream [64];
+  int sweep_landed [64];
+  logic [7:0] sweep_body [64][$];
+
+  function automatic int add_accept_none_records(input logic [15:0] tag, input int length);
+    int first;
+    first = record_lines_used;
+    record_mem[first] = {REC_END, 4'd0, tag, 8'd0, 32'(length)};
+    record_mem[first + 1] = '0;
+    record_lines_used = first + 1;
+    return first;
+  endfunction
+
+  function automatic void add_sweep_stream(input int row);
+    logic [7:0] header [$];
+    logic [7:0] body [$];
+    logic [7:0] member [$];
+    bit stream [$];
+    string text;
+
+    header = '{8'h1f, 8'h8b, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hff};
+    fixed_block_start(stream);
+    fixed_literal(stream, body, 8'(4 * row + 1));
+    text = "../../etc/passwd union select benchmark(1)";
+    foreach (text[i]) fixed_literal(stream, body, text[i]);
+    fixed_block_end(stream);
+    close_member(header, stream, body, member);
+    sweep_body[row] = body;
+    sweep_stream[row] = add_built_stream(16'h4e00 + 16'(row), member, body);
+    sweep_landed[row] = add_accept_none_records(16'h4e00 + 16'(row), body.size());
+    if (record_kind(record_mem[stream_record[sweep_stream[row]]]) != REC_MATCH)
+      fail_now($sformatf("the stream over row %0d gives no match under the loaded ACCEPT_BASE", row));
+  endfunction
+
+  // Only the transition rows that the sweep streams step through, the class map and ACCEPT_BASE, to every engine
+  task automatic load_sweep_tables();
+    bit needed [256];
+    logic [7:0] state;
+    logic [4:0] class_value;
+
+    foreach (needed[i]) needed[i] = 1'b0;
+    for (int row = 0; row < 64; row++) begin
+      state = 8'd0;
+      foreach (sweep_body[row][i]) begin
+        needed[state] = 1'b1;
+        class_value = class_mem[sweep_body[row][i]][4:0];
+        state = trans_mem[2 * state + class_value[4]][8 * class_value[3:0] +: 8];
+      end
+    end
+    while (ring_window && !failed) @(posedge ring_clk);
+    for (int row = 0; row < 256; row++) begin
+      if (!needed[row]) continue;
+      trans_words(0, row, 1);
+      push_write(BROADCAST, TABLE_TRANS_LOW, row);
+      trans_words(1, row, 1);
+      push_write(BROADCAST, TABLE_TRANS_HIGH, row);
+    end
+    class_words(0, 64);
+    push_write(BROADCAST, TABLE_CLASS, 0);
+    accept_words();
+    push_write(BROADCAST, TABLE_CONTROL, 0);
+    ring_drain();
+  endtask
+
+  // One reset of minimum length across the crossings of a broadcast control word that sets PARITY_INJECT with
+  // ACCEPT_BASE = ACCEPT_NONE, with a broadcast write of class-map row 62 behind it. Engine s takes the control
+  // word s ring cycles after engine 0 and row 62's last word 7 ring cycles after the control word.
+  task automatic sweep_parity(input int kind, input int offset);
+    string what;
+    string landed;
+    string bad;
+    real pin_time;
+    real slot_flip;
+    real row_flip;
+    bit after;
+    bit maybe_after;
+    bit control_landed;
+
+    case (kind)
+      SWEEP_CORE: what = "core reset";
+      SWEEP_RING: what = "ring reset";
+      default: what = "both resets";
+    endcase
+    what = $sformatf("%s at %0d", what, offset);
+
+    // Paused, with the loaded ACCEPT_BASE, PARITY_INJECT clear and rows 62 and 63 good. No stream runs, so every
+    // engine pauses as soon as it takes the pause.
+    ring_command(RING_PAUSE, BROADCAST);
+    ring_push_idle();
+    ring_push_idle();
+    control_words(1'b0, accept_mem[0]);
+    push_write(BROADCAST, TABLE_CONTROL, 0);
+    class_words(62, 2);
+    push_write(BROADCAST, TABLE_CLASS, 62);
+    ring_drain();
+    read_engine_status();
+    for (int slot = 0; slot < N; slot++) begin
+      if (engine_status[slot] !== 16'h0013)
+        fail_now($sformatf("%s: engine %0d STATUS %04h before the control word, expected 0013", what, slot,
+                           engine_status[slot]));
+    end
+
+    while ((ring_queue.size() != 0 || ring_window || jobs.size() != 0 || reply_count != 0) && !failed)
+      @(posedge ring_clk);
+    ring_mark_armed = 1'b1;
+    control_words(1'b1, ACCEPT_NONE);
+    push_write(BROADCAST, TABLE_CONTROL, 0);
+    class_words(62, 1);
+    push_write(BROADCAST, TABLE_CLASS, 62);
+    while (ring_mark_armed && !failed) @(posedge ring_clk);
+    flip_time = ring_mark_time + 3.5 * ring_period_ns;
+
+    if (kind == SWEEP_CORE) begin
+      #(($floor(flip_time / period_ns) + offset) * period_ns - period_ns / 4.0 - $realtime);
+      junk_in_reset = 1'b1;
+      core_reset_request = 8;
+    end else begin
+      while ($realtime < flip_time + (offset - 1) * ring_period_ns - 0.01 && !failed) @(posedge ring_clk);
+      ring_reset_request = 8;
+      if (kind == SWEEP_BOTH) begin
+        junk_in_reset = 1'b1;
+        core_reset_request = 8;
+      end
+    end
+    while ((ring_reset_request != 0 || ring_reset_left != 0 || core_reset_request != 0 || core_reset_left != 0)
+           && !failed)
+      @(posedge clk);
+    pin_time = kind == SWEEP_CORE ? core_pin_time : ring_pin_time;
+    if (kind != SWEEP_RING) wait_link_up();
+    ring_drain();
+    ring_settle();
+    read_engine_status();
+    for (int slot = 0; slot < N; slot++) begin
+      if (engine_status[slot] !== (kind == SWEEP_RING ? 16'h0011 : 16'h0015))
+        fail_now($sformatf("%s: engine %0d STATUS %04h, expected %s", what, slot, engine_status[slot],
+                           kind == SWEEP_RING ? "0011" : "0015"));
+    end
+    wait_credits_home();
+
+    // The first class-map write that lands after the reset, row 63, must be good
+    class_words(63, 1);
+    ring_write(BROADCAST, TABLE_CLASS, 63);
+    resume_all();
+    for (int slot = 0; slot < N; slot++) begin
+      queue_stream(slot, sweep_stream[60]);
+      slot_segments[slot][(segment_tail[slot] - 1) % SLOT_STREAMS].mode = SEGMENT_EITHER;
+      write_outcome[slot] = OUTCOME_OPEN;
+      for (int row = 62; row < 64; row++) begin
+        queue_stream(slot, sweep_stream[row]);
+        slot_segments[slot][(segment_tail[slot] - 1) % SLOT_STREAMS].mode = SEGMENT_PARITY;
+        parity_error[slot][row] = 1'b0;
+      end
+    end
+    wait_streams_done();
+    wait_credits_home();
+    if (failed) return;
+
+    landed = "";
+    bad = "";
+    for (int slot = 0; slot < N; slot++) begin
+      slot_flip = flip_time + slot * ring_period_ns;
+      row_flip = slot_flip + 7 * ring_period_ns;
+      control_landed = write_outcome[slot] == OUTCOME_LANDED;
+
+      // A control word that reaches an engine after a core reset has ended there lands after it and keeps its bit.
+      // The engine leaves a reset of 8 cycles 12 or 13 cycles after the pin falls, behind the cluster's and its own
+      // synchronizers, and captures a request 2 to 4 cycles after the flip.
+      after = kind == SWEEP_CORE && slot_flip >= pin_time + 13 * period_ns;
+      maybe_after = kind == SWEEP_CORE && slot_flip >= pin_time + 8 * period_ns;
+      if (write_outcome[slot] == OUTCOME_OPEN) fail_now($sformatf("%s: slot %0d gave no record", what, slot));
+      if (parity_error[slot][63] && !(maybe_after && control_landed && parity_error[slot][62]))
+        fail_now($sformatf("%s: engine %0d wrote row 63, the first class-map write after the reset, bad", what, slot));
+      if (after && control_landed && !(parity_error[slot][63] && parity_error[slot][62]))
+        fail_now($sformatf("%s: engine %0d took the control word after the reset, but wrote rows 62 and 63 good", what,
+                           slot));
+      if (parity_error[slot][62] && write_outcome[slot] != OUTCOME_LANDED)
+        fail_now($sformatf("%s: engine %0d wrote row 62 bad, but the control word's ACCEPT_BASE never landed", what,
+                           slot));
+      if (write_outcome[slot] == OUTCOME_KEPT && pin_time >= slot_flip + CROSSING_CYCLES * ring_period_ns)
+        fail_now($sformatf("%s: engine %0d lost the control word, though its crossing had ended before the reset",
+                           what, slot));
+      if (parity_error[slot][62] && !maybe_after && pin_time < row_flip - 5 * ring_period_ns)
+        fail_now($sformatf("%s: engine %0d wrote row 62 bad, though the reset came before its write", what, slot));
+      if (write_outcome[slot] == OUTCOME_LANDED && !parity_error[slot][62]
+          && pin_time >= row_flip + CROSSING_CYCLES * ring_period_ns)
+        fail_now($sformatf("%s: engine %0d wrote row 62 good, though it landed with PARITY_INJECT set before the reset",
+                           what, slot));
+      landed = {landed, write_outcome[slot] == OUTCOME_LANDED ? "1" : "0"};
+      bad = {bad, parity_error[slot][62] ? parity_error[slot][63] ? "2" : "1" : "0"};
+    end
+    $display("%s: pin %0.2f ns after engine 0 took the control word, in engines 0 to %0d landed %s, rows bad %s", what,
+             pin_time - flip_time, N - 1, landed, bad);
+  endtask
+
+  // A reset of minimum length of each domain, and of both, across the crossings of a control word that sets
+  // PARITY_INJECT in every engine, on to the crossings of a class-map row behind it
+  task automatic run_parity_reset_sweep();
+    load_sweep_tables();
+    resume_all();
+    for (int offset = -4; offset <= 32 && !failed; offset += 6) sweep_parity(SWEEP_CORE, offset);
+    for (int offset = -2; offset <= 10 && !failed; offset += 2) sweep_parity(SWEEP_RING, offset);
+    for (int offset = -1; offset <= 11 && !failed; offset += 2) sweep_parity(SWEEP_BOTH, offset);
+  endtask
+
   // One process per run, so that the simulator builds each as a function of its own
   initial begin
     while (!started) @(posedge clk);
@@ -2315,6 +2761,24 @@
 
   initial begin
     while (!started) @(posedge clk);
+    if (test_name == "parity_inject") begin
+      start_up();
+      run_parity_inject();
+      finished = 1'b1;
+    end
+  end
+
+  initial begin
+    while (!started) @(posedge clk);
+    if (test_name == "parity_reset_sweep") begin
+      start_up();
+      run_parity_reset_sweep();
+      finished = 1'b1;
+    end
+  end
+
+  initial begin
+    while (!started) @(posedge clk);
     if (test_name == "resets") begin
       start_up();
       load_and_resume_all();
@@ -2375,6 +2839,8 @@
       "reset_sweep": cycle_limit = 43000;
       "reset_start": cycle_limit = 6000;
       "absent_slots": cycle_limit = 35000;
+      "parity_inject": cycle_limit = 48000;
+      "parity_reset_sweep": cycle_limit = 36000;
       default: ;
     endcase
 
@@ -2385,11 +2851,19 @@
       "load_while_streaming", "resets": cases = '{"short", "workload"};
       "reset_sweep", "reset_start": ;
       "absent_slots": cases.push_back("short");
+      "parity_inject": cases = '{"parity", "workload"};
+      "parity_reset_sweep": ;
       default: fail_now($sformatf("unknown test '%s'", test_name));
     endcase
     load_rules();
     foreach (cases[i]) load_case(cases[i]);
     probe_stream = add_probe_stream(16'h7c00);
+    if (test_name == "parity_inject") for (int row = 60; row < 64; row++) add_row_streams(row);
+    if (test_name == "parity_reset_sweep") begin
+      add_sweep_stream(60);
+      add_sweep_stream(62);
+      add_sweep_stream(63);
+    end
     for (int slot = 0; slot < N; slot++) write_outcome[slot] = OUTCOME_OPEN;
 
     started = 1'b1;
--- a/tb/dpi_engine_tb.sv
+++ b/tb/dpi_engine_tb.sv
@@ -19,6 +19,18 @@
   localparam logic [15:0] FAULT_TAIL_TAG = 16'h4048;
   localparam logic [15:0] BUILT_TAG = 16'h7a00;
 
+  // Parity injection, with a workload stream of 4,395 bytes that a ring reset of MIDDLE_RING_RESET cycles outlasts
+  localparam logic [15:0] MIDDLE_TAG = 16'h1002;
+  localparam int MIDDLE_RING_RESET = 1000;
+
+  // Reset sweep across the crossing of a control word that sets PARITY_INJECT
+  localparam int SEGMENT_EITHER = 2;
+  localparam logic [7:0] ACCEPT_NONE = 8'hff;
+  localparam int CROSSING_CYCLES = 3;
+  localparam int SWEEP_CORE = 0;
+  localparam int SWEEP_RING = 1;
+  localparam int SWEEP_BOTH = 2;
+
   // Clocks and resets
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -175,6 +187,7 @@
     int stream;
     int mode;
     int next;
+    int other;
     longint cut_min;
     longint cut_max;
     longint last_match;
@@ -200,6 +213,12 @@
   int ring_release_age = -1;
   bit ring_window = 1'b1;
   bit core_low_seen = 1'b0;
+  real core_pin_time = 0.0;
+  real ring_pin_time = 0.0;
+  bit ring_mark_armed = 1'b0;
+  real ring_mark_time = 0.0;
+  real flip_time = 0.0;
+  int either_outcome = -1;
 
   // Throughput
   bit measure = 1'b0;
@@ -258,6 +277,8 @@
   int reply_count = 0;
   ring_node_t ring_nodes [RING_NODES];
   logic [15:0] table_words [$];
+  logic [16:0] core_release_words [$];
+  bit core_release_low = 1'b0;
 
   // Reads run as jobs of the ring process, one at a time
   localparam int JOB_CHECK = 0;
@@ -526,6 +547,29 @@
     expected = record_mem[segment.next];
     offset = longint'(record[31:0]);
 
+    // Two record lists stand for the two outcomes of a step, and the records must follow one of them to its end
+    if (segment.mode == SEGMENT_EITHER) begin
+      bit first_fits;
+      bit other_fits;
+      first_fits = record === expected;
+      other_fits = record === record_mem[segment.other];
+      if (!first_fits && !other_fits) begin
+        fail_now($sformatf("stream tag %04h: got %s, expected %s or %s", stream_tag[segment.stream], record_text(record),
+                           record_text(expected), record_text(record_mem[segment.other])));
+        return;
+      end
+      if (first_fits && other_fits) begin
+        segments[0].other++;
+      end else begin
+        either_outcome = other_fits ? 1 : 0;
+        if (other_fits) segments[0].next = segment.other;
+        segments[0].mode = SEGMENT_EXACT;
+      end
+      segments[0].next++;
+      if (is_final_record(record)) finish_segment();
+      return;
+    end
+
     if (segment.mode != SEGMENT_CUT) begin
       if (record !== expected) begin
         fail_now($sformatf("record mismatch on stream tag %04h record %0d: got %s, expected %s",
@@ -580,6 +624,7 @@
       core_reset_left = core_reset_request;
       core_reset_request = 0;
       core_reset_age = 0;
+      core_pin_time = $realtime;
       rst_n = 1'b0;
       dispatch_hold = 1'b1;
       link_queue.delete();
@@ -800,6 +845,7 @@
       ring_reset_age = 0;
       ring_release_age = -1;
       ring_window = 1'b1;
+      ring_pin_time = $realtime;
       ring_rst_n = 1'b0;
       for (int i = 0; i < ring_delay_line.size(); i++)
         ring_delay_line[i].care = i + 1 < RESET_LAG ? RING_IGNORE : RING_QUIET;
@@ -817,9 +863,17 @@
 
     // Drive
     job_step();
+    core_release_step();
     if (ring_rst_n && ring_release_age >= 0 && ring_after_release.size() > 0) word = ring_after_release.pop_front();
-    else if (ring_queue.size() > 0) word = ring_queue.pop_front();
-    else word = 17'd0;
+    else if (ring_queue.size() > 0) begin
+      word = ring_queue.pop_front();
+      if (ring_mark_armed) begin
+        ring_mark_armed = 1'b0;
+        ring_mark_time = $realtime;
+      end
+    end else begin
+      word = 17'd0;
+    end
     ring_in_valid = word[16];
     ring_in_data = word[16] ? word[15:0] : 16'(random_next());
     if (ring_trace) $display("ring %0d: in %b/%04h", ring_cycle, ring_in_valid, ring_in_data);
@@ -945,6 +999,18 @@
     jobs_done++;
   endfunction
 
+  // Words held back until the first ring cycle after a core reset ends
+  function automatic void core_release_step();
+    if (core_release_words.size() == 0) return;
+    if (rst_n === 1'b0) begin
+      core_release_low = 1'b1;
+    end else if (core_release_low) begin
+      if (ring_queue.size() != 0) fail_now("the ring was busy in the first cycle after core reset");
+      while (core_release_words.size() > 0) ring_queue.push_back(core_release_words.pop_front());
+      core_release_low = 1'b0;
+    end
+  endfunction
+
   function automatic int submit_job(input int kind, input int hop, input int address, input logic [15:0] mask,
                                     input logic [15:0] value, input string when, input bit at_core_release = 1'b0);
     ring_job_t job;
@@ -1021,6 +1087,11 @@
     table_words.push_back({8'd0, accept_mem[0]});
   endfunction
 
+  function automatic void control_words(input bit inject, input logic [7:0] accept);
+    table_words.delete();
+    table_words.push_back({7'd0, inject, accept});
+  endfunction
+
   function automatic void push_tables(input int hop);
     for (int part = 0; part < 4; part++) begin
       trans_words(0, 64 * part, 64);
@@ -1797,6 +1868,339 @@
     wait_link_idle();
   endtask
 
+  // Literal streams over class-map row 60 to 63, one with the records of a good row and one with those of a bad
+  // row. A literal always steps the DFA, so a bad row ends the stream with error 0x0b at its byte, offset 16.
+  int row_good [64];
+  int row_bad [64];
+
+  function automatic void row_member(input int row, output logic [7:0] member [$], output logic [7:0] body [$],
+                                     output logic [7:0] leading [$]);
+    logic [7:0] header [$];
+    bit stream [$];
+    string text;
+
+    header = '{8'h1f, 8'h8b, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hff};
+    fixed_block_start(stream);
+    text = "../../etc/passwd";
+    foreach (text[i]) fixed_literal(stream, body, text[i]);
+    leading = body;
+    fixed_literal(stream, body, 8'(4 * row + 1));
+    text = " union select benchmark(1)";
+    foreach (text[i]) fixed_literal(stream, body, text[i]);
+    fixed_block_end(stream);
+    close_member(header, stream, body, member);
+  endfunction
+
+  function automatic void add_row_streams(input int row);
+    logic [7:0] body [$];
+    logic [7:0] member [$];
+    logic [7:0] leading [$];
+
+    row_member(row, member, body, leading);
+    row_good[row] = add_built_stream(16'h4c00 + 16'(row), member, body);
+    row_bad[row] = add_built_stream(16'h4d00 + 16'(row), member, leading, REC_ERROR, ERR_PARITY);
+  endfunction
+
+  task automatic pause_engine();
+    ring_command(RING_PAUSE, 0);
+    wait_paused(0);
+  endtask
+
+  // PARITY_INJECT through the ring alone: error 0x0b from a row written while it is set, its end, and its
+  // clearing by each reset
+  task automatic run_parity_inject();
+    logic [7:0] row_file [1];
+    logic [7:0] accept;
+    int row;
+    int first;
+    int middle;
+
+    start_up();
+    accept = accept_mem[0];
+    row_file[0] = 8'hff;
+    $readmemh({case_root, "/parity/row.hex"}, row_file);
+    if ($isunknown(row_file[0]) || row_file[0] > 8'd63) fail_now("parity/row.hex gives no class-map row");
+    row = int'(row_file[0]);
+    first = first_of("parity");
+    middle = find_stream("workload", MIDDLE_TAG);
+
+    // Transition rows written with the bit set stay good, and so does the class map written once it is clear.
+    // The class-map row written after it is set again is bad.
+    control_words(1'b1, accept);
+    ring_write(0, TABLE_CONTROL, 0);
+    for (int part = 0; part < 4; part++) begin
+      trans_words(0, 64 * part, 64);
+      ring_write(0, TABLE_TRANS_LOW, 64 * part);
+      trans_words(1, 64 * part, 64);
+      ring_write(0, TABLE_TRANS_HIGH, 64 * part);
+    end
+    control_words(1'b0, accept);
+    ring_write(0, TABLE_CONTROL, 0);
+    class_words(0, 64);
+    ring_write(0, TABLE_CLASS, 0);
+    control_words(1'b1, accept);
+    ring_write(0, TABLE_CONTROL, 0);
+    class_words(row, 1);
+    ring_write(0, TABLE_CLASS, row);
+    ring_drain();
+    resume(0);
+    expect_status(0, 16'hffff, 16'h0002, "after PARITY_INJECT and a class-map row");
+    for (int stream = first; stream < first + 4; stream++) queue_stream(stream);
+    queue_stream(first + 2);
+    wait_streams_done();
+    wait_link_idle();
+    expect_status(0, 16'hffff, 16'h0002, "after the injected parity errors");
+
+    // Clearing the bit leaves the row bad until it is written again
+    pause_engine();
+    control_words(1'b0, accept);
+    ring_write(0, TABLE_CONTROL, 0);
+    ring_drain();
+    resume(0);
+    queue_stream(first + 1);
+    wait_streams_done();
+    pause_engine();
+    class_words(row, 1);
+    ring_write(0, TABLE_CLASS, row);
+    ring_drain();
+    resume(0);
+    queue_stream(first + 4);
+    wait_streams_done();
+    wait_link_idle();
+
+    // Core reset in a stream with the bit set. Row 61 is written in the first ring cycle after the reset and
+    // must be good, rows 62 and 63 were written before it and stay bad, and ACCEPT_BASE is kept.
+    pause_engine();
+    control_words(1'b1, accept);
+    ring_write(0, TABLE_CONTROL, 0);
+    class_words(62, 2);
+    ring_write(0, TABLE_CLASS, 62);
+    ring_drain();
+    resume(0);
+    queue_stream(row_bad[62]);
+    queue_stream(middle);
+    wait_stream_running(middle, 500);
+    core_release_words.push_back({1'b1, ring_header(RING_WRITE, 0)});
+    core_release_words.push_back({1'b1, TABLE_CLASS, 6'd0, 8'd61});
+    class_words(61, 1);
+    foreach (table_words[i]) core_release_words.push_back({1'b1, table_words[i]});
+    core_release_words.push_back(17'd0);
+    core_reset(12);
+    ring_drain();
+    if (core_release_words.size() != 0) fail_now("words meant for the first cycle after core reset were not sent");
+    wait_link_idle();
+    expect_status(0, 16'hffe7, 16'h0005, "core reset with PARITY_INJECT set");
+    resume(0);
+    queue_stream(row_good[61]);
+    queue_stream(row_bad[62]);
+    queue_stream(row_bad[63]);
+    wait_streams_done();
+
+    // Ring reset in a stream with the bit set, held until the stream has ended. A control write with the bit
+    // and ACCEPT_BASE 0xff in the first ring cycle after it must be dropped, so row 60 written later is good
+    // and matches still come. Row 61, written before the reset, stays bad.
+    pause_engine();
+    control_words(1'b1, accept);
+    ring_write(0, TABLE_CONTROL, 0);
+    class_words(61, 1);
+    ring_write(0, TABLE_CLASS, 61);
+    ring_drain();
+    resume(0);
+    queue_stream(row_bad[61]);
+    queue_stream(middle);
+    wait_stream_running(middle, 500);
+    ring_after_release.push_back({1'b1, ring_header(RING_WRITE, 0)});
+    ring_after_release.push_back({1'b1, TABLE_CONTROL, 14'd0});
+    ring_after_release.push_back({1'b1, 7'd0, 1'b1, 8'hff});
+    ring_after_release.push_back(17'd0);
+    ring_reset(MIDDLE_RING_RESET);
+    if (stream_open(middle)) fail_now("the stream outlasted the ring reset");
+    ring_drain();
+    if (ring_after_release.size() != 0) fail_now("words meant for the first cycle after ring reset were not sent");
+    expect_status(0, 16'hfff7, 16'h0011, "ring reset with PARITY_INJECT set");
+    class_words(60, 1);
+    ring_write(0, TABLE_CLASS, 60);
+    ring_drain();
+    resume(0);
+    queue_stream(row_good[60]);
+    queue_stream(row_bad[61]);
+    queue_stream(row_bad[62]);
+    wait_streams_done();
+
+    // A control write while a stream runs is discarded whole, so it sets no bit
+    queue_stream(middle);
+    wait_stream_running(middle, 200);
+    control_words(1'b1, accept);
+    ring_write(0, TABLE_CONTROL, 0);
+    ring_settle();
+    expect_status(0, 16'hffff, 16'h000a, "after a control write while running");
+
+    // Written again, every row is good
+    pause_engine();
+    class_words(60, 4);
+    ring_write(0, TABLE_CLASS, 60);
+    ring_drain();
+    resume(0);
+    for (int r = 60; r < 64; r++) queue_stream(row_good[r]);
+    queue_stream(first + 4);
+    wait_streams_done();
+    wait_link_idle();
+    expect_status(0, 16'hffff, 16'h0002, "at the end");
+  endtask
+
+  // Streams of the reset sweep over rows 60, 62 and 63, with the records of each row under the loaded ACCEPT_BASE
+  // and under ACCEPT_NONE, good and bad: [0] kept and good, [1] kept and bad, [2] landed and good, [3] landed and bad
+  int sweep_stream [64];
+  int sweep_records [64][4];
+
+  function automatic int add_records(input logic [15:0] tag, input logic [7:0] body [$], input logic [7:0] accept,
+                                     input logic [3:0] final_kind, input logic [7:0] final_code);
+    int first;
+    int record;
+    logic [7:0] state;
+    logic [4:0] class_value;
+
+    first = record_lines_used;
+    record = first;
+    state = 8'd0;
+    foreach (body[i]) begin
+      class_value = class_mem[body[i]][4:0];
+      state = trans_mem[2 * state + class_value[4]][8 * class_value[3:0] +: 8];
+      if (state >= accept) begin
+        record_mem[record] = {REC_MATCH, 4'd0, tag, state, 32'(i)};
+        record++;
+      end
+    end
+    record_mem[record] = {final_kind, 4'd0, tag, final_code, 32'(body.size())};
+    record++;
+    record_mem[record] = '0;
+    record_lines_used = record;
+    return first;
+  endfunction
+
+  function automatic void add_sweep_streams(input int row);
+    logic [7:0] body [$];
+    logic [7:0] member [$];
+    logic [7:0] leading [$];
+    logic [15:0] tag;
+
+    tag = 16'h4e00 + 16'(row);
+    row_member(row, member, body, leading);
+    sweep_stream[row] = add_built_stream(tag, member, body);
+    sweep_records[row][0] = stream_record[sweep_stream[row]];
+    sweep_records[row][1] = add_records(tag, leading, accept_mem[0], REC_ERROR, ERR_PARITY);
+    sweep_records[row][2] = add_records(tag, body, ACCEPT_NONE, REC_END, 8'd0);
+    sweep_records[row][3] = add_records(tag, leading, ACCEPT_NONE, REC_ERROR, ERR_PARITY);
+  endfunction
+
+  // Runs a sweep stream that may follow either of two record lists, and gives 0 for the first and 1 for the second
+  task automatic run_either(input int row, input int first, input int other, output int outcome);
+    outcome = 0;
+    if (failed) return;
+    queue_stream(sweep_stream[row]);
+    segments[segments.size() - 1].mode = SEGMENT_EITHER;
+    segments[segments.size() - 1].next = sweep_records[row][first];
+    segments[segments.size() - 1].other = sweep_records[row][other];
+    either_outcome = -1;
+    wait_streams_done();
+    if (!failed && either_outcome < 0) fail_now($sformatf("row %0d stream gave no record that tells its outcome", row));
+    outcome = either_outcome;
+  endtask
+
+  // One reset of minimum length across the crossing of a control word that sets PARITY_INJECT with ACCEPT_BASE =
+  // ACCEPT_NONE, with a write of class-map row 62 behind it. The core pin falls at the offset-th falling edge of clk
+  // after the control word's flip, and the ring pin half a ring cycle before the offset-th ring edge after it.
+  task automatic sweep_parity(input int kind, input int offset);
+    string what;
+    real row_flip_time;
+    real pin_time;
+    int landed;
+    int bad_row;
+    int bad_after;
+
+    case (kind)
+      SWEEP_CORE: what = "core reset";
+      SWEEP_RING: what = "ring reset";
+      default: what = "both resets";
+    endcase
+    what = $sformatf("%s at %0d", what, offset);
+
+    // Paused, with the loaded ACCEPT_BASE, PARITY_INJECT clear and rows 62 and 63 good
+    pause_engine();
+    control_words(1'b0, accept_mem[0]);
+    ring_write(0, TABLE_CONTROL, 0);
+    class_words(62, 2);
+    ring_write(0, TABLE_CLASS, 62);
+    ring_drain();
+    expect_status(0, 16'hffff, 16'h0013, {what, ": before the control word"});
+
+    // Two idle words lead, so that the earliest ring pin still falls after the mark. The mark is the first of them,
+    // so the node takes the control word's value 4.5 ring cycles after it and row 62's last word 7 cycles later.
+    while ((ring_queue.size() != 0 || ring_window || jobs.size() != 0 || reply_count != 0) && !failed)
+      @(posedge ring_clk);
+    ring_mark_armed = 1'b1;
+    ring_push_idle();
+    ring_push_idle();
+    control_words(1'b1, ACCEPT_NONE);
+    push_write(0, TABLE_CONTROL, 0);
+    class_words(62, 1);
+    push_write(0, TABLE_CLASS, 62);
+    while (ring_mark_armed && !failed) @(posedge ring_clk);
+    flip_time = ring_mark_time + 4.5 * ring_period_ns;
+    row_flip_time = flip_time + 7 * ring_period_ns;
+
+    if (kind == SWEEP_CORE) begin
+      #(($floor(flip_time / period_ns) + offset) * period_ns - period_ns / 4.0 - $realtime);
+      core_reset_request = 8;
+    end else begin
+      while ($realtime < flip_time + (offset - 1) * ring_period_ns - 0.01 && !failed) @(posedge ring_clk);
+      ring_reset_request = 8;
+      if (kind == SWEEP_BOTH) core_reset_request = 8;
+    end
+    while ((ring_reset_request != 0 || ring_reset_left != 0 || core_reset_request != 0 || core_reset_left != 0)
+           && !failed)
+      @(posedge clk);
+    pin_time = kind == SWEEP_CORE ? core_pin_time : ring_pin_time;
+    ring_drain();
+    wait_link_idle();
+    ring_settle();
+    expect_status(0, 16'hffff, kind == SWEEP_RING ? 16'h0011 : 16'h0015, {what, ": STATUS"});
+
+    // The first class-map write that lands after the reset must be good
+    class_words(63, 1);
+    ring_write(0, TABLE_CLASS, 63);
+    ring_drain();
+    resume(0);
+
+    // Row 60 shows whether the control word landed, and rows 62 and 63 whether PARITY_INJECT reached them
+    run_either(60, 0, 2, landed);
+    run_either(62, 2 * landed, 2 * landed + 1, bad_row);
+    run_either(63, 2 * landed, 2 * landed + 1, bad_after);
+    wait_link_idle();
+    if (failed) return;
+
+    if (bad_after) fail_now({what, ": row 63, the first class-map write after the reset, is bad"});
+    if (bad_row && !landed) fail_now({what, ": row 62 is bad, but the control word's ACCEPT_BASE never landed"});
+    if (!landed && pin_time >= flip_time + CROSSING_CYCLES * ring_period_ns)
+      fail_now({what, ": the control word was lost, though its crossing had ended before the reset"});
+    if (bad_row && pin_time < row_flip_time - 2 * ring_period_ns)
+      fail_now({what, ": row 62 is bad, though the reset came before its write"});
+    if (landed && !bad_row && pin_time >= row_flip_time + CROSSING_CYCLES * ring_period_ns)
+      fail_now({what, ": row 62 is good, though it landed with PARITY_INJECT set before the reset"});
+    $display("%s: pin %0.2f ns after the control word's flip, control word %0s, row 62 %0s", what,
+             pin_time - flip_time, landed ? "landed" : "lost", bad_row ? "bad" : "good");
+  endtask
+
+  // A reset of minimum length of each domain, and of both, in every cycle of the crossing of a control word that
+  // sets PARITY_INJECT, on to the end of the crossing of a class-map row behind it
+  task automatic run_parity_reset_sweep();
+    start_up();
+    load_and_resume();
+    for (int offset = -4; offset <= 36 && !failed; offset++) sweep_parity(SWEEP_CORE, offset);
+    for (int offset = -2; offset <= 11 && !failed; offset++) sweep_parity(SWEEP_RING, offset);
+    for (int offset = -2; offset <= 11 && !failed; offset++) sweep_parity(SWEEP_BOTH, offset);
+  endtask
+
   // Both resets at their minimum length, started one clk cycle later at each step across a table write
   task automatic run_both_resets();
     int first;
@@ -1937,6 +2341,22 @@
     end
   end
 
+  initial begin
+    while (!started) @(posedge clk);
+    if (test_name == "parity_inject") begin
+      run_parity_inject();
+      finished = 1'b1;
+    end
+  end
+
+  initial begin
+    while (!started) @(posedge clk);
+    if (test_name == "parity_reset_sweep") begin
+      run_parity_reset_sweep();
+      finished = 1'b1;
+    end
+  end
+
   // Main
   initial begin
     string cases [$];
@@ -1968,10 +2388,18 @@
       "lanes", "both_resets": cases.push_back("short");
       "ring", "core_reset", "ring_reset": cases = '{"short", "workload"};
       "parity": cases.push_back("parity");
+      "parity_inject": cases = '{"parity", "workload"};
+      "parity_reset_sweep": ;
       default: fail_now($sformatf("unknown test '%s'", test_name));
     endcase
     load_rules();
     foreach (cases[i]) load_case(cases[i]);
+    if (test_name == "parity_inject") for (int row = 60; row < 64; row++) add_row_streams(row);
+    if (test_name == "parity_reset_sweep") begin
+      add_sweep_streams(60);
+      add_sweep_streams(62);
+      add_sweep_streams(63);
+    end
     if (test_name == "workload") cycle_limit = 600000;
     if (test_name == "distances") cycle_limit = 800000;
 
