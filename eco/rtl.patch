--- a/rtl/dpi_ring_node.sv
+++ b/rtl/dpi_ring_node.sv
@@ -24,6 +24,16 @@
 // lasts at least 8 ring cycles). A request made on the edge where ring_rst rises, or just
 // before it, either lands whole before the core sees the reset or is dropped, and never twice.
 // held_* has no reset and is not written during a ring reset.
+//
+// Parity injection (release 1.2). Bit 8 of control row 0 is PARITY_INJECT. The ring side keeps
+// bit 8 of each write request's last word in held_inject, beside held_*, and the core captures
+// it into tbl_inject with them. parity_inject takes it where ACCEPT_BASE takes bits 7:0, so a
+// control write that is discarded (engine not paused) changes neither. While parity_inject is
+// set, a class-map row is captured with bit 20 inverted, so the row is written with the inverse
+// of its even parity. It is sampled when the row's request is captured, so every class-map
+// request made on the ring after the control write is affected, and none before it. A core
+// reset clears it, and so does a ring reset from the cycle in which the core sees it. Rows
+// already written keep their parity bit until they are written again.
 module dpi_ring_node (
   input  logic         ring_clk,
   input  logic         ring_rst,
@@ -159,6 +169,7 @@
   logic [1:0]   held_table;
   logic [7:0]   held_row;
   logic [127:0] held_data;
+  logic         held_inject;
 
   assign request_free = (request_toggle == acknowledge);
   assign write_request = group_done & row_in_table & request_free;
@@ -170,6 +181,7 @@
       held_table <= write_table;
       held_row <= write_row;
       held_data <= row_data;
+      held_inject <= ring_in_data[8];
     end else if (control_request) begin
       held_op <= (header_opcode == RING_PAUSE) ? REQUEST_PAUSE : REQUEST_RESUME;
     end
@@ -220,6 +232,8 @@
   logic         action_pending;
   logic         action;
   logic [1:0]   core_op;
+  logic         tbl_inject;
+  logic         parity_inject;
 
   always_ff @(posedge clk) begin
     request_seen <= request_sync;
@@ -232,7 +246,8 @@
       core_op <= held_op;
       tbl_select <= held_table;
       tbl_row <= held_row;
-      tbl_data <= held_data;
+      tbl_data <= held_data ^ {107'd0, parity_inject & (held_table == TABLE_CLASS), 20'd0};
+      tbl_inject <= held_inject;
     end
   end
 
@@ -287,6 +302,14 @@
       accept_base <= tbl_data[7:0];
   end
 
+  // PARITY_INJECT lands with ACCEPT_BASE, and a reset of either domain clears it
+  always_ff @(posedge clk) begin
+    if (rst || ring_reset_sync)
+      parity_inject <= 1'b0;
+    else if (action && core_op == REQUEST_WRITE && tbl_select == TABLE_CONTROL && paused_now)
+      parity_inject <= tbl_inject;
+  end
+
   always_ff @(posedge clk) begin
     paused <= paused_now;
   end
