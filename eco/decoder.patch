--- a/rtl/dpi_huffman.sv
+++ b/rtl/dpi_huffman.sv
@@ -270,8 +270,13 @@
   logic [2:0]  cl_extra_count;
   logic [6:0]  cl_extra;
   logic [7:0]  cl_repeat;
-  logic [6:0]  cl_first [1:8];
+  logic [7:0]  cl_first [1:7];
+  logic [7:0]  cl_space;
   logic        cl_oversubscribed;
+  logic [15:0] literal_space;
+  logic [15:0] distance_space;
+  logic [15:0] open_space;
+  logic [5:0]  open_need;
   logic [2:0]  assign_size;
   logic [6:0]  assign_code;
 
@@ -357,7 +362,8 @@
     .code_bits            (bits[14:0]),
     .found                (table_found),
     .length               (table_length),
-    .literal_index        (table_index)
+    .literal_index        (table_index),
+    .code_space           (literal_space)
   );
 
   dpi_huffman_code #(.LITERALS(1'b0)) distance_code (
@@ -382,7 +388,8 @@
     .code_bits            (15'd0),
     .found                (),
     .length               (),
-    .literal_index        ()
+    .literal_index        (),
+    .code_space           (distance_space)
   );
 
   // Match table writes are registered to keep the code read and the 60-entry fan-out apart. The
@@ -491,17 +498,45 @@
     endcase
   end
 
-  // First codes of the code-length code
+  // First codes of the code-length code. A code full below 7 bits gives a first code of 128 at 7
+  // bits, so the sums carry a bit more than the codes.
   always_comb begin
-    logic [7:0] sum;
-    cl_first[1] = 7'd0;
+    logic [8:0] sum;
+    cl_first[1] = 8'd0;
+    cl_space = 8'd0;
     cl_oversubscribed = 1'b0;
     for (int l = 1; l <= 7; l++) begin
-      sum = {1'b0, cl_first[l]} + {3'd0, cl_count[l]};
-      if (sum > (8'd1 << l)) begin
+      sum = {1'b0, cl_first[l]} + {4'd0, cl_count[l]};
+      if (sum > (9'd1 << l)) begin
         cl_oversubscribed = 1'b1;
       end
-      cl_first[l + 1] = 7'({sum, 1'b0});
+      if (l < 7) begin
+        cl_first[l + 1] = 8'({sum, 1'b0});
+      end else begin
+        cl_space = sum[7:0];
+      end
+    end
+  end
+
+  // Bits an unmatched code needs before it is an error: the first bit after which no code can begin
+  // with the bits read. The codes fill the left-justified 15-bit space from 0, so that is the first
+  // bit in which the window differs from the last used code. A code with no lengths needs none.
+  always_comb begin
+    logic [15:0] last_used;
+    case (state)
+      H_LENGTHS: open_space = {cl_space, 8'd0};
+      H_DIST:    open_space = distance_space;
+      default:   open_space = literal_space;
+    endcase
+    last_used = open_space - 16'd1;
+    open_need = 6'd0;
+    for (int b = 14; b >= 0; b--) begin
+      if (bits[b] != last_used[14 - b]) begin
+        open_need = 6'(b + 1);
+      end
+    end
+    if (open_space == 16'd0) begin
+      open_need = 6'd0;
     end
   end
 
@@ -565,7 +600,7 @@
       // A repeat code is checked for a missing previous length before its extra bits
       H_LENGTHS: begin
         if (!cl_found) begin
-          need = 6'd0;
+          need = open_need;
         end else if (cl_symbol == 5'd16 && position == 9'd0) begin
           need = {3'd0, cl_code_length};
         end else begin
@@ -576,7 +611,7 @@
       // The extra bits of a length or distance go with its code
       H_LITLEN: begin
         if (!code_found) begin
-          need = 6'd0;
+          need = open_need;
         end else begin
           need = {2'b00, code_length} + (code_literal ? 6'd0 : {2'd0, code_extra});
         end
@@ -584,7 +619,7 @@
       end
       H_DIST: begin
         if (!distance_found) begin
-          need = 6'd0;
+          need = open_need;
         end else if (distance_symbol > 5'd29) begin
           need = {2'b00, distance_length};
         end else begin
@@ -916,7 +951,7 @@
   always_ff @(posedge clk) begin
     if (state == H_CL_CODES) begin
       for (int l = 1; l <= 7; l++) begin
-        cl_next[l] <= cl_first[l];
+        cl_next[l] <= cl_first[l][6:0];
       end
     end else if (cl_assign) begin
       for (int l = 1; l <= 7; l++) begin
--- a/rtl/dpi_huffman_code.sv
+++ b/rtl/dpi_huffman_code.sv
@@ -36,7 +36,8 @@
   input  logic [14:0] code_bits,
   output logic        found,
   output logic [3:0]  length,
-  output logic [7:0]  literal_index
+  output logic [7:0]  literal_index,
+  output logic [15:0] code_space
 );
 
   // Zero-extended views of the per-length registers
@@ -235,6 +236,9 @@
     end
   end
 
+  // The limit at 15 bits is the code space that the codes fill from 0, since longer lengths add nothing
+  assign code_space = other_count[15];
+
   assign place_position = literal_next_read;
   assign place_code = code_next_read;
 
