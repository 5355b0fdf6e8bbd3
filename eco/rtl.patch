--- a/rtl/top/cmb_merge.sv
+++ b/rtl/top/cmb_merge.sv
@@ -35,12 +35,12 @@
 
   // A key is {lose, next pass, marker, token}. lose is set for a stream that is
   // inactive or has nothing to offer, so such a leaf sorts after every real key.
+  // No stream holds an end marker, so the marker bit is always 0.
   localparam int KEY_W = TOKEN_W + 3;
   localparam int BODY_W = KEY_W - 1;
   localparam int NEXT_PASS = KEY_W - 2;
   localparam int MARK = KEY_W - 3;
   localparam logic [1:0] ROWS = 2'd0;
-  localparam logic [1:0] MARKER = 2'd1;
   localparam logic [1:0] DONE = 2'd2;
   localparam logic [KEY_W-1:0] NO_KEY = {1'b1, {BODY_W{1'b0}}};
 
@@ -69,7 +69,6 @@
   logic [EXPERTS-1:0] write;
   logic [EXPERTS-1:0] present;
   logic [EXPERTS-1:0] offers_row;
-  logic [EXPERTS-1:0] in_marker;
   logic [EXPERTS-1:0] head_end;
 
   always_comb begin
@@ -80,7 +79,6 @@
       write[e] = store && store_expert == EXPERT_W'(e);
       present[e] = state[e] != ROWS || has1[e];
       offers_row[e] = active[e] && state[e] == ROWS && has1[e];
-      in_marker[e] = active[e] && state[e] == MARKER;
       finished[e] = state[e] != ROWS;
       head_end[e] = head[e][0];
     end
@@ -90,14 +88,12 @@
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
@@ -106,9 +102,6 @@
           if (active[j] && state[j] == ROWS) begin
             last_row[i] = 1'b0;
           end
-          if (in_marker[j]) begin
-            last_marker[i] = 1'b0;
-          end
         end
       end
     end
@@ -219,99 +212,35 @@
   logic [2:0] top_index;
   logic [EXPERTS-1:0] top;
   logic pop_row;
-  logic retire;
 
+  // the pass ends with the pop of its last row
   always_comb begin
     top_key = rebuild ? full_key : replay_key;
     top_index = rebuild ? full_index : replay_index;
     top = EXPERTS'(1) << top_index;
-    pop_row = go && !top_key[MARK] && ready;
-    retire = go && top_key[MARK];
-    pass_end = retire && |(top & last_marker);
+    pop_row = go && ready;
     pop = top & {EXPERTS{pop_row}};
     pop_expert = top_index;
     pop_token = top_key[TOKEN_W-1:0];
     pop_end = |(top & head_end);
     pop_close = |(top & alone);
     pop_last = |(top & last_row);
+    pass_end = pop_row && pop_last;
   end
 
-  // next offer of every stream, with token 0 where nothing is stored
+  // whether a stream offers a key in the next cycle
   logic [EXPERTS-1:0] rows_present;
-  logic [EXPERTS-1:0][TOKEN_W-1:0] rows_token;
   logic [EXPERTS-1:0] popped_present;
-  logic [EXPERTS-1:0][TOKEN_W-1:0] popped_token;
   logic [EXPERTS-1:0] steady_present;
 
   always_comb begin
     for (int e = 0; e < EXPERTS; e++) begin
       rows_present[e] = has1[e] || write[e];
-      if (has1[e]) begin
-        rows_token[e] = head[e][TOKEN_W:1];
-      end else if (write[e]) begin
-        rows_token[e] = store_token;
-      end else begin
-        rows_token[e] = '0;
-      end
       popped_present[e] = head_end[e] || has2[e] || write[e];
-      if (head_end[e]) begin
-        popped_token[e] = '0;
-      end else if (has2[e]) begin
-        popped_token[e] = next[e][TOKEN_W:1];
-      end else if (write[e]) begin
-        popped_token[e] = store_token;
-      end else begin
-        popped_token[e] = '0;
-      end
       steady_present[e] = state[e] != ROWS || rows_present[e];
     end
   end
 
-  // Each field of a key is built apart. A stream in the marker state is always
-  // the retiring winner at a pass end, so the token never waits for pass_end.
-  logic [EXPERTS-1:0] active_stay;
-  logic [EXPERTS-1:0] active_after;
-  logic [EXPERTS-1:0] active_next;
-  logic [EXPERTS-1:0] retired;
-  logic [EXPERTS-1:0] present_next;
-  logic [EXPERTS-1:0][KEY_W-1:0] leaf_next;
-
-  always_comb begin
-    active_stay = (now_mask_valid && !pop_row) ? now_mask : active;
-    active_after = end_mask_valid ? end_mask : active;
-    active_next = pass_end ? active_after : active_stay;
-    retired = top & {EXPERTS{retire}};
-    for (int e = 0; e < EXPERTS; e++) begin
-      if (pop[e]) begin
-        leaf_next[e][TOKEN_W-1:0] = popped_token[e];
-      end else if (state[e] == MARKER && !retired[e]) begin
-        leaf_next[e][TOKEN_W-1:0] = '0;
-      end else begin
-        leaf_next[e][TOKEN_W-1:0] = rows_token[e];
-      end
-
-      if (pop[e]) begin
-        leaf_next[e][NEXT_PASS] = 1'b0;
-        leaf_next[e][MARK] = head_end[e];
-        present_next[e] = popped_present[e];
-      end else if (pass_end) begin
-        leaf_next[e][NEXT_PASS] = 1'b0;
-        leaf_next[e][MARK] = 1'b0;
-        present_next[e] = rows_present[e];
-      end else if (retired[e]) begin
-        leaf_next[e][NEXT_PASS] = 1'b1;
-        leaf_next[e][MARK] = !rows_present[e];
-        present_next[e] = 1'b1;
-      end else begin
-        leaf_next[e][NEXT_PASS] = state[e] == DONE;
-        leaf_next[e][MARK] = state[e] == MARKER || (state[e] == DONE && !rows_present[e]);
-        present_next[e] = steady_present[e];
-      end
-
-      leaf_next[e][KEY_W-1] = !(active_next[e] && present_next[e]);
-    end
-  end
-
   // head and next shadow the two oldest entries of the key store
   logic [EXPERTS-1:0][TOKEN_W:0] head_popped;
   logic [EXPERTS-1:0][TOKEN_W:0] head_kept;
@@ -339,22 +268,49 @@
     end
   end
 
-  // rebuild the tree after any change away from the winner's leaf, and after every mask load
+  // Each field of a key is built apart. The token is the next head's, which
+  // only matters while the stream holds a row.
+  // At a pass end every stream is taken as present. An empty one then holds the
+  // merge back until its first row, and the write of that row rebuilds the tree.
+  logic [EXPERTS-1:0] active_stay;
+  logic [EXPERTS-1:0] active_after;
+  logic [EXPERTS-1:0] active_next;
+  logic [EXPERTS-1:0] present_next;
+  logic [EXPERTS-1:0][KEY_W-1:0] leaf_next;
+
+  always_comb begin
+    active_stay = (now_mask_valid && !pop_row) ? now_mask : active;
+    active_after = end_mask_valid ? end_mask : active;
+    active_next = pass_end ? active_after : active_stay;
+    for (int e = 0; e < EXPERTS; e++) begin
+      leaf_next[e][TOKEN_W-1:0] = pop[e] ? head_popped[e][TOKEN_W:1] : head_kept[e][TOKEN_W:1];
+      leaf_next[e][MARK] = 1'b0;
+
+      if (pass_end) begin
+        leaf_next[e][NEXT_PASS] = 1'b0;
+        present_next[e] = 1'b1;
+      end else if (pop[e]) begin
+        leaf_next[e][NEXT_PASS] = head_end[e];
+        present_next[e] = popped_present[e];
+      end else begin
+        leaf_next[e][NEXT_PASS] = state[e] == DONE;
+        present_next[e] = steady_present[e];
+      end
+
+      leaf_next[e][KEY_W-1] = !(active_next[e] && present_next[e]);
+    end
+  end
+
+  // Rebuild the tree after any change away from the winner's leaf, after every
+  // mask load and after every pass end, where every done key changes at once.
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
@@ -364,7 +320,6 @@
   logic [1:0][1:0] loser2_index_next;
   logic [KEY_W-1:0] loser3_next;
   logic [2:0] loser3_index_next;
-  logic [KEY_W-1:0] pass_mask;
 
   always_comb begin
     if (rebuild) begin
@@ -386,16 +341,6 @@
       loser3_next = drop3;
       loser3_index_next = drop3_index;
     end
-
-    // every next-pass bit clears at a pass end, which keeps the stored order
-    pass_mask = ~(KEY_W'(pass_end) << NEXT_PASS);
-    for (int i = 0; i < 4; i++) begin
-      loser1_next[i] = loser1_next[i] & pass_mask;
-    end
-    for (int i = 0; i < 2; i++) begin
-      loser2_next[i] = loser2_next[i] & pass_mask;
-    end
-    loser3_next = loser3_next & pass_mask;
   end
 
   // registers
@@ -432,12 +377,15 @@
         if (pass_end) begin
           state[e] <= ROWS;
         end else if (pop[e] && head_end[e]) begin
-          state[e] <= MARKER;
-        end else if (retired[e]) begin
           state[e] <= DONE;
         end
       end
     end
+
+    // key tokens hold no reset, like the heads that they follow
+    for (int e = 0; e < EXPERTS; e++) begin
+      leaf[e][TOKEN_W-1:0] <= leaf_next[e][TOKEN_W-1:0];
+    end
   end
 
   // head and next hold no reset, because nothing reads them while the stream is empty
--- a/rtl/top/cmb_pass.sv
+++ b/rtl/top/cmb_pass.sv
@@ -92,11 +92,12 @@
         pending <= 1'b0;
       end
 
+      // the pass ends in the cycle of its last pop, which it counts
       if (pass_end) begin
         pass <= pass_after;
         pass_after <= pass_after + 1'b1;
         between <= 1'b1;
-        rows_last <= rows_current;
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
