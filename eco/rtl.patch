--- a/rtl/top/cmb_merge.sv
+++ b/rtl/top/cmb_merge.sv
@@ -39,6 +39,8 @@
   localparam int BODY_W = KEY_W - 1;
   localparam int NEXT_PASS = KEY_W - 2;
   localparam int MARK = KEY_W - 3;
+  // No stream enters the marker state. The terms that test for it stay as in
+  // the base revision, because the gate-level patch keeps them.
   localparam logic [1:0] ROWS = 2'd0;
   localparam logic [1:0] MARKER = 2'd1;
   localparam logic [1:0] DONE = 2'd2;
@@ -69,7 +71,6 @@
   logic [EXPERTS-1:0] write;
   logic [EXPERTS-1:0] present;
   logic [EXPERTS-1:0] offers_row;
-  logic [EXPERTS-1:0] in_marker;
   logic [EXPERTS-1:0] head_end;
 
   always_comb begin
@@ -80,7 +81,6 @@
       write[e] = store && store_expert == EXPERT_W'(e);
       present[e] = state[e] != ROWS || has1[e];
       offers_row[e] = active[e] && state[e] == ROWS && has1[e];
-      in_marker[e] = active[e] && state[e] == MARKER;
       finished[e] = state[e] != ROWS;
       head_end[e] = head[e][0];
     end
@@ -90,14 +90,12 @@
   logic go;
   logic [EXPERTS-1:0] alone;
   logic [EXPERTS-1:0] last_row;
-  logic [EXPERTS-1:0] last_marker;
 
   always_comb begin
     go = (&(~active | present)) && (|active);
     for (int i = 0; i < EXPERTS; i++) begin
       alone[i] = 1'b1;
       last_row[i] = head_end[i];
-      last_marker[i] = 1'b1;
       for (int j = 0; j < EXPERTS; j++) begin
         if (j != i) begin
           if (offers_row[j] && head[j][TOKEN_W:1] == head[i][TOKEN_W:1]) begin
@@ -106,9 +104,6 @@
           if (active[j] && state[j] == ROWS) begin
             last_row[i] = 1'b0;
           end
-          if (in_marker[j]) begin
-            last_marker[i] = 1'b0;
-          end
         end
       end
     end
@@ -227,13 +222,13 @@
     top = EXPERTS'(1) << top_index;
     pop_row = go && !top_key[MARK] && ready;
     retire = go && top_key[MARK];
-    pass_end = retire && |(top & last_marker);
     pop = top & {EXPERTS{pop_row}};
     pop_expert = top_index;
     pop_token = top_key[TOKEN_W-1:0];
     pop_end = |(top & head_end);
     pop_close = |(top & alone);
     pop_last = |(top & last_row);
+    pass_end = pop_row && pop_last;
   end
 
   // next offer of every stream, with token 0 where nothing is stored
@@ -253,10 +248,8 @@
       end else begin
         rows_token[e] = '0;
       end
-      popped_present[e] = head_end[e] || has2[e] || write[e];
-      if (head_end[e]) begin
-        popped_token[e] = '0;
-      end else if (has2[e]) begin
+      popped_present[e] = has2[e] || write[e];
+      if (has2[e]) begin
         popped_token[e] = next[e][TOKEN_W:1];
       end else if (write[e]) begin
         popped_token[e] = store_token;
@@ -267,8 +260,9 @@
     end
   end
 
-  // Each field of a key is built apart. A stream in the marker state is always
-  // the retiring winner at a pass end, so the token never waits for pass_end.
+  // Each field of a key is built apart. A stream whose row_end row pops keeps
+  // the marker bit for one cycle, which sorts it after every row of the pass,
+  // unless that pop ends the pass.
   logic [EXPERTS-1:0] active_stay;
   logic [EXPERTS-1:0] active_after;
   logic [EXPERTS-1:0] active_next;
@@ -292,7 +286,7 @@
 
       if (pop[e]) begin
         leaf_next[e][NEXT_PASS] = 1'b0;
-        leaf_next[e][MARK] = head_end[e];
+        leaf_next[e][MARK] = head_end[e] && !pass_end;
         present_next[e] = popped_present[e];
       end else if (pass_end) begin
         leaf_next[e][NEXT_PASS] = 1'b0;
@@ -339,22 +333,15 @@
     end
   end
 
-  // rebuild the tree after any change away from the winner's leaf, and after every mask load
+  // rebuild the tree after any change away from the winner's leaf, every mask load and every pass end
   logic empty_write;
-  logic empty_done;
   logic mask_change;
   logic rebuild_next;
 
   always_comb begin
     empty_write = store && count[store_expert] == '0;
-    empty_done = 1'b0;
-    for (int e = 0; e < EXPERTS; e++) begin
-      if (state[e] == DONE && !has1[e]) begin
-        empty_done = 1'b1;
-      end
-    end
-    mask_change = (pass_end && end_mask_valid) || (now_mask_valid && !pop_row);
-    rebuild_next = mask_change || empty_write || (pass_end && empty_done);
+    mask_change = now_mask_valid && !pop_row;
+    rebuild_next = mask_change || empty_write || pass_end;
   end
 
   // losers to store
@@ -431,9 +418,7 @@
       for (int e = 0; e < EXPERTS; e++) begin
         if (pass_end) begin
           state[e] <= ROWS;
-        end else if (pop[e] && head_end[e]) begin
-          state[e] <= MARKER;
-        end else if (retired[e]) begin
+        end else if (state[e] != ROWS || (pop[e] && head_end[e]) || retired[e]) begin
           state[e] <= DONE;
         end
       end
--- a/rtl/top/cmb_pass.sv
+++ b/rtl/top/cmb_pass.sv
@@ -96,7 +96,8 @@
         pass <= pass_after;
         pass_after <= pass_after + 1'b1;
         between <= 1'b1;
-        rows_last <= rows_current;
+        // the pass ends with its last pop, which it counts
+        rows_last <= rows_current + 1'b1;
         rows_current <= '0;
       end else if (pop_row) begin
         between <= 1'b0;
--- a/rtl/top/cmb_reg_port.sv
+++ b/rtl/top/cmb_reg_port.sv
@@ -23,7 +23,7 @@
   input  logic [31:0] core_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h434D_0001;
+  localparam logic [31:0] ID_VALUE = 32'h434D_0002;
   localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(COLUMNS), 4'd0, 4'(EXPERTS), 3'd0, 5'(KEY_DEPTH)};
 
   // decode
