--- a/tb/dpi_cluster_tb.sv
+++ b/tb/dpi_cluster_tb.sv
@@ -26,6 +26,11 @@
   localparam int BROADCAST = 63;
   localparam int LONG_WAIT = 2000000;
 
+  // Parity injection, with a workload stream of 4,395 bytes that a ring reset of MIDDLE_RING_RESET cycles outlasts
+  localparam int INJECT_SLOT = 5;
+  localparam logic [15:0] MIDDLE_TAG = 16'h1002;
+  localparam int MIDDLE_RING_RESET = 1000;
+
   // Clocks and resets
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -259,6 +264,8 @@
   int reply_count = 0;
   ring_node_t ring_nodes [RING_NODES];
   logic [15:0] table_words [$];
+  logic [16:0] core_release_words [$];
+  bit core_release_low = 1'b0;
 
   // Reads run as jobs of the ring process, one at a time
   localparam int JOB_CHECK = 0;
@@ -886,6 +893,7 @@
 
     // Drive
     job_step();
+    core_release_step();
     if (ring_rst_n && ring_release_age >= 0 && ring_after_release.size() > 0) word = ring_after_release.pop_front();
     else if (ring_queue.size() > 0) begin
       word = ring_queue.pop_front();
@@ -1026,6 +1034,18 @@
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
@@ -1090,6 +1110,11 @@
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
@@ -1263,9 +1288,11 @@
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
@@ -1305,12 +1332,12 @@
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
@@ -2249,6 +2276,197 @@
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
   // One process per run, so that the simulator builds each as a function of its own
   initial begin
     while (!started) @(posedge clk);
@@ -2315,6 +2533,15 @@
 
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
     if (test_name == "resets") begin
       start_up();
       load_and_resume_all();
@@ -2375,6 +2602,7 @@
       "reset_sweep": cycle_limit = 43000;
       "reset_start": cycle_limit = 6000;
       "absent_slots": cycle_limit = 35000;
+      "parity_inject": cycle_limit = 48000;
       default: ;
     endcase
 
@@ -2385,11 +2613,13 @@
       "load_while_streaming", "resets": cases = '{"short", "workload"};
       "reset_sweep", "reset_start": ;
       "absent_slots": cases.push_back("short");
+      "parity_inject": cases = '{"parity", "workload"};
       default: fail_now($sformatf("unknown test '%s'", test_name));
     endcase
     load_rules();
     foreach (cases[i]) load_case(cases[i]);
     probe_stream = add_probe_stream(16'h7c00);
+    if (test_name == "parity_inject") for (int row = 60; row < 64; row++) add_row_streams(row);
     for (int slot = 0; slot < N; slot++) write_outcome[slot] = OUTCOME_OPEN;
 
     started = 1'b1;
--- a/tb/dpi_engine_tb.sv
+++ b/tb/dpi_engine_tb.sv
@@ -19,6 +19,10 @@
   localparam logic [15:0] FAULT_TAIL_TAG = 16'h4048;
   localparam logic [15:0] BUILT_TAG = 16'h7a00;
 
+  // Parity injection, with a workload stream of 4,395 bytes that a ring reset of MIDDLE_RING_RESET cycles outlasts
+  localparam logic [15:0] MIDDLE_TAG = 16'h1002;
+  localparam int MIDDLE_RING_RESET = 1000;
+
   // Clocks and resets
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -258,6 +262,8 @@
   int reply_count = 0;
   ring_node_t ring_nodes [RING_NODES];
   logic [15:0] table_words [$];
+  logic [16:0] core_release_words [$];
+  bit core_release_low = 1'b0;
 
   // Reads run as jobs of the ring process, one at a time
   localparam int JOB_CHECK = 0;
@@ -817,6 +823,7 @@
 
     // Drive
     job_step();
+    core_release_step();
     if (ring_rst_n && ring_release_age >= 0 && ring_after_release.size() > 0) word = ring_after_release.pop_front();
     else if (ring_queue.size() > 0) word = ring_queue.pop_front();
     else word = 17'd0;
@@ -945,6 +952,18 @@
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
@@ -1021,6 +1040,11 @@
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
@@ -1797,6 +1821,180 @@
     wait_link_idle();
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
   // Both resets at their minimum length, started one clk cycle later at each step across a table write
   task automatic run_both_resets();
     int first;
@@ -1937,6 +2135,14 @@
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
   // Main
   initial begin
     string cases [$];
@@ -1968,10 +2174,12 @@
       "lanes", "both_resets": cases.push_back("short");
       "ring", "core_reset", "ring_reset": cases = '{"short", "workload"};
       "parity": cases.push_back("parity");
+      "parity_inject": cases = '{"parity", "workload"};
       default: fail_now($sformatf("unknown test '%s'", test_name));
     endcase
     load_rules();
     foreach (cases[i]) load_case(cases[i]);
+    if (test_name == "parity_inject") for (int row = 60; row < 64; row++) add_row_streams(row);
     if (test_name == "workload") cycle_limit = 600000;
     if (test_name == "distances") cycle_limit = 800000;
 
