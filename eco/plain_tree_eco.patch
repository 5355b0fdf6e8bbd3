diff --git a/rtl/top/cmb_merge.sv b/rtl/top/cmb_merge.sv
index 2da8566..18ec79e 100644
--- a/rtl/top/cmb_merge.sv
+++ b/rtl/top/cmb_merge.sv
@@ -211,7 +211,7 @@ module cmb_merge
     top = EXPERTS'(1) << top_index;
     pop_row = go && !top_key[MARK] && ready;
     retire = go && top_key[MARK];
-    pass_end = retire && |(top & last_marker);
+    pass_end = pop_row && |(top & last_row);
     pop = top & {EXPERTS{pop_row}};
     pop_expert = top_index;
     pop_token = top_key[TOKEN_W-1:0];
@@ -224,6 +224,7 @@ module cmb_merge
   logic [EXPERTS-1:0][TOKEN_W-1:0] rows_token;
   logic [EXPERTS-1:0][BODY_W-1:0] rows_body;
   logic [EXPERTS-1:0][BODY_W-1:0] done_body;
+  logic [EXPERTS-1:0][TOKEN_W-1:0] popped_token;
   logic [EXPERTS-1:0][BODY_W-1:0] popped_body;
   logic [EXPERTS-1:0][BODY_W-1:0] steady_body;
   logic [EXPERTS-1:0] popped_present;
@@ -238,14 +239,15 @@ module cmb_merge
       rows_token[e] = (!has1[e] && write[e]) ? store_token : head[e][TOKEN_W:1];
       rows_body[e] = {2'b00, rows_token[e]};
       done_body[e] = (has1[e] || write[e]) ? {2'b10, rows_token[e]} : EMPTY_DONE_BODY;
-      if (head_end[e]) begin
-        popped_body[e] = MARKER_BODY;
-      end else if (!has2[e] && write[e]) begin
-        popped_body[e] = {2'b00, store_token};
+      popped_token[e] = (!has2[e] && write[e]) ? store_token : next[e][TOKEN_W:1];
+
+      // a row_end pop finishes the stream at once, and the last one ends the pass
+      if (head_end[e] && !pass_end) begin
+        popped_body[e] = (has2[e] || write[e]) ? {2'b10, popped_token[e]} : EMPTY_DONE_BODY;
       end else begin
-        popped_body[e] = {2'b00, next[e][TOKEN_W:1]};
+        popped_body[e] = {2'b00, popped_token[e]};
       end
-      popped_present[e] = head_end[e] || has2[e] || write[e];
+      popped_present[e] = (head_end[e] && !pass_end) || has2[e] || write[e];
       case (state[e])
         ROWS: steady_body[e] = rows_body[e];
         MARKER: steady_body[e] = MARKER_BODY;
@@ -394,7 +396,7 @@ module cmb_merge
         if (pass_end) begin
           state[e] <= ROWS;
         end else if (pop[e] && head_end[e]) begin
-          state[e] <= MARKER;
+          state[e] <= DONE;
         end else if (retire && top[e]) begin
           state[e] <= DONE;
         end
diff --git a/rtl/top/cmb_pass.sv b/rtl/top/cmb_pass.sv
index 129e05d..6b760e4 100644
--- a/rtl/top/cmb_pass.sv
+++ b/rtl/top/cmb_pass.sv
@@ -94,7 +94,7 @@ module cmb_pass
       if (pass_end) begin
         pass <= pass_after;
         between <= 1'b1;
-        rows_last <= rows_current;
+        rows_last <= rows_current + 16'(pop_row);
         rows_current <= '0;
       end else if (pop_row) begin
         between <= 1'b0;
diff --git a/rtl/top/cmb_reg_port.sv b/rtl/top/cmb_reg_port.sv
index 5e26844..14dee84 100644
--- a/rtl/top/cmb_reg_port.sv
+++ b/rtl/top/cmb_reg_port.sv
@@ -23,7 +23,7 @@ module cmb_reg_port
   input  logic [31:0] core_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h434D_0001;
+  localparam logic [31:0] ID_VALUE = 32'h434D_0002;
   localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(COLUMNS), 4'd0, 4'(EXPERTS), 3'd0, 5'(KEY_DEPTH)};
 
   // decode
