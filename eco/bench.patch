--- a/tests/bench/cmb_tb.sv
+++ b/tests/bench/cmb_tb.sv
@@ -144,7 +144,12 @@
   int credits [8];
   int round_robin;
   int ended_seen;
+  int ended_usable;
   int sender_idle;
+  bit forced_valid;
+  int forced_cycle;
+  logic [2:0] forced_expert;
+  beat_t forced_beat;
   int gap_percent;
   bit garbage_in_reset;
   bit window_armed;
@@ -170,6 +175,8 @@
   int ready_low_since;
   int ready_low_beats;
   int ready_low_most;
+  int ready_low_from;
+  int ready_low_to;
 
   // pass plan
   int plan_first;
@@ -228,6 +235,22 @@
   int dr10_end;
   int dr10_order [$];
 
+  // pops of each pass, and the special cases that the runs must reach
+  int first_pop_at [PASSES];
+  int last_pop_at [PASSES];
+  int pass_experts [PASSES];
+  logic [7:0] finished_first;
+  logic [7:0] finished_last;
+  int finish_order [$];
+  bit orders_of_three [int];
+  int held_last;
+  int same_token_closes;
+  int done_empty_cycles;
+  int done_head_cycles;
+  int done_writes;
+  int owed_held_at_end;
+  int ahead_at_end;
+
   // open segment and expected beats
   int segment_count;
   logic [11:0] segment_token;
@@ -519,6 +542,7 @@
     write_applied = 1'b0;
     segment_count = 0;
     segment_record = NO_RECORD;
+    finish_order.delete();
   endfunction
 
   function automatic logic [13:0] key_of(int expert);
@@ -526,7 +550,6 @@
     index = key_head[expert];
     case (stream[expert])
       STREAM_ROWS: return {2'b00, key_token[expert][index]};
-      STREAM_MARKER: return {2'b01, 12'd0};
       default: return key_count[expert] > 0 ? {2'b10, key_token[expert][index]} : {2'b11, 12'd0};
     endcase
   endfunction
@@ -827,6 +850,23 @@
     if (winner < 0 && active_mask != 8'h00 && int'(model_pass) < plan_passes) begin
       stream_waits++;
     end
+    if (winner >= 0 && stream[winner] == STREAM_ROWS) begin
+      for (int other = 0; other < 8; other++) begin
+        if (active_mask[other] && stream[other] == STREAM_DONE) begin
+          done_empty_cycles += int'(key_count[other] == 0);
+          done_head_cycles += int'(key_count[other] > 0);
+        end
+      end
+    end
+    if (winner >= 0 && stream[winner] == STREAM_ROWS && !ready) begin
+      last = key_last[winner][key_head[winner]];
+      for (int other = 0; other < 8; other++) begin
+        if (other != winner && active_mask[other] && stream[other] == STREAM_ROWS) begin
+          last = 1'b0;
+        end
+      end
+      held_last += int'(last);
+    end
     if (winner >= 0 && stream[winner] == STREAM_ROWS && ready) begin
       index = key_head[winner];
       token = key_token[winner][index];
@@ -840,6 +880,16 @@
           end
         end
       end
+      for (int other = 0; other < 8; other++) begin
+        if (close && active_mask[other] && stream[other] == STREAM_DONE && key_count[other] > 0
+            && key_token[other][key_head[other]] == token) begin
+          same_token_closes++;
+        end
+      end
+      if (rows_current == 0) begin
+        first_pop_at[pass_slot(int'(model_pass))] = step;
+        pass_experts[pass_slot(int'(model_pass))] = $countones(active_mask);
+      end
       if (segment_count > 0 && segment_token != token) begin
         miss($sformatf("bench model: token %0d popped inside the segment of token %0d", token, segment_token));
       end
@@ -856,18 +906,20 @@
       popped[winner] = 1'b1;
       key_head[winner] = (index + 1) % 16;
       key_count[winner]--;
-      if (key_last[winner][index]) begin
-        key_ends[winner]--;
-        stream[winner] = STREAM_MARKER;
-      end
       rows_current++;
       between = 1'b0;
-    end else if (winner >= 0 && stream[winner] == STREAM_MARKER) begin
-      stream[winner] = STREAM_DONE;
-      pass_end = 1'b1;
-      for (int other = 0; other < 8; other++) begin
-        if (active_mask[other] && stream[other] == STREAM_MARKER) begin
-          pass_end = 1'b0;
+
+      // the row_end pop finishes the stream, and the last one ends the pass
+      if (key_last[winner][index]) begin
+        key_ends[winner]--;
+        stream[winner] = STREAM_DONE;
+        finished_first[winner] |= finish_order.size() == 0;
+        finish_order.push_back(winner);
+        pass_end = last;
+        if (last) begin
+          finished_last[winner] = 1'b1;
+          last_pop_at[pass_slot(int'(model_pass))] = step;
+          owed_held_at_end += int'(owed[winner] > 0);
         end
       end
     end else if (winner >= 0 && stream[winner] == STREAM_DONE) begin
@@ -899,11 +951,13 @@
         error_flags[ERROR_AHEAD] = 1'b1;
         error_experts[expert] = 1'b1;
         owed[expert] += int'(sent_on_credit[slot]);
+        ahead_at_end += int'(pass_end && ends_before == 1);
       end else if (order_valid[expert] && sent_token[slot] <= order_token[expert]) begin
         error_flags[ERROR_ORDER] = 1'b1;
         error_experts[expert] = 1'b1;
         owed[expert] += int'(sent_on_credit[slot]);
       end else begin
+        done_writes += int'(stream[expert] == STREAM_DONE && key_count[expert] == 0 && active_mask[expert]);
         index = (key_head[expert] + key_count[expert]) % 16;
         key_token[expert][index] = sent_token[slot];
         key_last[expert][index] = sent_last[slot];
@@ -919,6 +973,10 @@
 
     // pass end, and the pending mask of the pass that starts
     if (pass_end) begin
+      if (active_mask == 8'h07 && finish_order.size() == 3) begin
+        orders_of_three[100 * finish_order[0] + 10 * finish_order[1] + finish_order[2]] = 1'b1;
+      end
+      finish_order.delete();
       pass_end_at[pass_slot(int'(model_pass))] = step;
       if (!dr10_reached && dr10_state(winner)) begin
         dr10_reached = 1'b1;
@@ -972,6 +1030,7 @@
     model_on = 1'b1;
     model_first = edge_index;
     ended_seen = 0;
+    ended_usable = 0;
     pass_first_credit = -1;
     pass_waiting = 1'b0;
     expected.delete();
@@ -1173,7 +1232,7 @@
     if (!beat.no_credit && credits[expert] == 0) begin
       return 1'b0;
     end
-    if (!beat.any_pass && (int'(beat.pass) > ended_seen + 1 || !mask_ready[pass_slot(int'(beat.pass))])) begin
+    if (!beat.any_pass && (int'(beat.pass) > ended_usable + 1 || !mask_ready[pass_slot(int'(beat.pass))])) begin
       return 1'b0;
     end
     if (beat.after_done && !(model_pass >= beat.pass || (model_pass + 16'd1 == beat.pass && stream[expert] == STREAM_DONE))) begin
@@ -1251,6 +1310,14 @@
     if (window_armed && !core_in_reset && now - reset_high_edge <= FIRST_CREDIT_CYCLE) begin
       offer_window_beat(now, 1 + now - reset_high_edge);
       window_armed = now - reset_high_edge < FIRST_CREDIT_CYCLE;
+    end else if (forced_valid && now >= forced_cycle) begin
+      plan[forced_expert].push_front(forced_beat);
+      chosen = int'(forced_expert);
+      forced_valid = 1'b0;
+      if (credits[chosen] == 0) begin
+        miss($sformatf("expert %0d holds no credit for the beat of cycle %0d", chosen, now));
+        credits[chosen]++;
+      end
     end else if (!(gap_percent > 0 && random_below(100) < gap_percent)) begin
       for (int offset = 0; offset < 8; offset++) begin
         if (chosen < 0 && sendable((round_robin + offset) % 8, now)) begin
@@ -1304,6 +1371,7 @@
     bit ready;
     case (ready_mode)
       1: ready = 1'b0;
+      3: ready = now < ready_low_from || now > ready_low_to;
       2: ready = ready_driven[(now - 1) % HISTORY] ? random_below(100) >= ready_low_percent : random_below(100) < 30;
       default: ready = 1'b1;
     endcase
@@ -1342,6 +1410,7 @@
     end
     send(now);
     drive_ready(now);
+    ended_usable = ended_seen;
   endtask
 
   always @(posedge clk) begin
@@ -1757,6 +1826,11 @@
       miss($sformatf("latency from %0d to %0d cycles, expected %0d", latency_least, latency_most, SUM_LATENCY));
     end
 
+    // every pass holds at least 14 + A rows, with A the experts of the pass after it, so none waits
+    if (pass_overhead_most != 0) begin
+      miss($sformatf("a pass took %0d cycles more than its rows", pass_overhead_most));
+    end
+
     // The pops, and so the trace, are the same at any clock ratio only while every stream has a head when it
     // must, which the sender's rows and the mask writes that they wait for decide.
     if (stream_waits != 0) begin
@@ -1775,13 +1849,13 @@
     for (int index = 0; index < TRACE_WORDS; index++) begin
       trace_file[index] = '0;
     end
-    $readmemh("tests/cases/workload_trace.hex", trace_file);
+    $readmemh("tests/cases/workload_trace_eco.hex", trace_file);
     trace_count = 0;
     while (trace_count < TRACE_WORDS && trace_file[trace_count] != '0) begin
       trace_count++;
     end
     if (trace_count == 0) begin
-      miss("tests/cases/workload_trace.hex is missing or holds no records");
+      miss("tests/cases/workload_trace_eco.hex is missing or holds no records");
     end
     trace_compare = trace_count > 0;
   endfunction
@@ -1957,7 +2031,7 @@
     reg_expect(REG_ERROR, 32'h0000_0204);
     reg_write_to(REG_ERROR, 32'h0000_ffff);
 
-    // ahead again while expert 1 waits in the marker state, expert 0 holding its own row_end back
+    // ahead again while expert 1 is done, expert 0 holding its own row_end back
     plan[0].push_back(make_beat(1, 20, 1'b0));
     wait_cycles(30);
     beat = make_beat(3, 9, 1'b0);
@@ -1991,7 +2065,95 @@
     check_credits_home("after the errors");
     reg_expect(REG_ERROR, 32'd0);
     reg_expect(REG_PASS, 32'd4);
-    $display("errors: %0d owed credits returned", owed_returned);
+
+    // a beat of a done expert that holds a row_end, checked in the cycle of the last pop and in the next
+    ahead_at_pass_end(0);
+    reg_expect(REG_ERROR, 32'h0000_0104);
+    reg_write_to(REG_ERROR, 32'h0000_0104);
+    ahead_at_pass_end(1);
+    reg_expect(REG_ERROR, 32'd0);
+    if (ahead_at_end != 1) begin
+      miss($sformatf("%0d beats dropped as ahead in the cycle of a last pop, expected 1", ahead_at_end));
+    end
+
+    // One expert pops in every cycle across its pass ends, so the owed credit of an order drop waits until
+    // it stops. Passes of 16 rows keep the stream present while the rows of each pass wait for the sum_end
+    // of the pass two before.
+    clear_plan();
+    returned_before = owed_returned;
+    for (int index = 0; index < 4; index++) begin
+      pass = new_pass(8'h01);
+      for (int token = 0; token < 16; token++) begin
+        plan[0].push_back(make_beat(pass, 100 + token, token == 15));
+        plan_rows[pass_slot(pass)]++;
+        if (index == 2 && token == 0) begin
+          plan[0].push_back(make_beat(pass, 100, 1'b0));
+        end
+      end
+    end
+    start_traffic();
+    wait_drained(2000, "passes of one expert");
+    check_credits_home("passes of one expert");
+    if (owed_returned - returned_before != 1 || owed_held_at_end == 0) begin
+      miss($sformatf("%0d owed credits returned after one order drop, %0d pass ends passed while it waited",
+                     owed_returned - returned_before, owed_held_at_end));
+    end
+    for (int index = 1; index < 4; index++) begin
+      if (first_pop_at[pass_slot(pass - index + 1)] != last_pop_at[pass_slot(pass - index)] + 1) begin
+        miss($sformatf("pass %0d of one expert began in cycle %0d, the last pop of the pass before was in cycle %0d",
+                       pass - index + 1, first_pop_at[pass_slot(pass - index + 1)], last_pop_at[pass_slot(pass - index)]));
+      end
+    end
+    reg_expect(REG_ERROR, 32'h0000_0102);
+    reg_write_to(REG_ERROR, 32'h0000_0102);
+    reg_expect(REG_ERROR, 32'd0);
+    $display("errors: %0d owed credits returned, %0d pass ends passed by an owed credit", owed_returned, owed_held_at_end);
+  endtask
+
+  // Experts 0 and 1 run pass n while expert 0 already holds its row_end of pass n + 1. The rows are stored while
+  // sum_ready is low and then pop in consecutive cycles, so a beat of pass n + 2 from expert 0 can be checked
+  // exactly in the cycle of the last pop of pass n (delay 0) or in the cycle after it (delay 1).
+  task automatic ahead_at_pass_end(input int delay);
+    beat_t beat;
+    int pass;
+    int start;
+    int experts [5] = '{0, 1, 1, 0, 1};
+    int tokens [5] = '{1, 2, 3, 4, 5};
+    int passes [5] = '{0, 0, 0, 1, 1};
+    bit ends [5] = '{1, 0, 1, 1, 1};
+    pass = int'(model_pass);
+    ready_mode = 1;
+    clear_plan();
+    start_traffic();
+    mask_write(pass, 8'h03);
+    foreach (experts[index]) begin
+      beat = make_beat(pass + passes[index], tokens[index], ends[index]);
+      beat.any_pass = 1'b1;
+      plan[experts[index]].push_back(beat);
+    end
+    while (planned_beats() != 0 || key_count[0] != 2 || key_count[1] != 3) begin
+      @(posedge clk);
+    end
+    @(posedge clk);
+    #(0.1);
+    start = int'(cycle);
+    ready_mode = 0;
+
+    // pops of 0:1, 1:2 and 1:3 in cycles start + 1 to start + 3
+    forced_beat = make_beat(pass + 2, 6, 1'b1);
+    forced_beat.any_pass = 1'b1;
+    forced_expert = 3'd0;
+    forced_cycle = start + 2 + delay;
+    forced_valid = 1'b1;
+    wait_cycles(20);
+    for (int expert = 0; expert < 2; expert++) begin
+      if (key_count[expert] == 0) begin
+        beat = make_beat(pass + 2, 9, 1'b1);
+        beat.any_pass = 1'b1;
+        plan[expert].push_back(beat);
+      end
+    end
+    wait_drained(400, "a beat that meets a pass end");
   endtask
 
   task automatic run_masks();
@@ -1999,6 +2161,9 @@
     logic [7:0] unlisted [5] = '{8'h1c, 8'h20, 8'h40, 8'h80, 8'hfc};
     int experts [$];
     int tokens [$];
+    int outcomes [3];
+    int outcome;
+    int delay;
 
     // every register, and writes that are ignored
     check_registers_after_reset();
@@ -2074,7 +2239,133 @@
     reg_expect(REG_MASK_ACTIVE, 32'h0001_0081);
     reg_expect(REG_MASK_NEXT, 32'h000a_0081);
     masks_at_pass_end();
+
+    // A second write for pass n + 1 is moved across the last pop of pass n until every outcome is seen:
+    // arriving before it (a), in its cycle (b) and with the first pop of pass n + 1 or later (c).
+    outcomes = '{0, 0, 0};
+    delay = 0;
+    for (int trial = 0; trial < 24 && !(outcomes[0] > 0 && outcomes[1] > 1 && outcomes[2] > 0); trial++) begin
+      mask_race(delay, outcome);
+      outcomes[outcome]++;
+      if (outcome == 0 && delay > 0) begin
+        delay--;
+      end else if (outcome == 2) begin
+        delay++;
+      end else if (outcome == 1 && outcomes[1] > 1 && outcomes[0] == 0) begin
+
+        // At a whole ratio of the two clocks every trial at one delay meets the same phase, so once the write
+        // has met the last pop twice the delay moves on towards the outcome not yet seen.
+        delay++;
+      end else if (outcome == 1 && outcomes[1] > 1 && delay > 0) begin
+        delay--;
+      end
+    end
+    if (outcomes[1] == 0) begin
+      miss("no MASK_NEXT write reached the core in the cycle of the last pop of a pass");
+    end
+    if (outcomes[0] == 0 || outcomes[2] == 0) begin
+      miss($sformatf("the writes around the last pop arrived %0d times before it and %0d times after it", outcomes[0], outcomes[2]));
+    end
     check_credits_home("masks");
+    $display("masks: a write for the next pass arrived %0d times before the last pop of a pass, %0d times in its cycle and %0d times after it",
+             outcomes[0], outcomes[1], outcomes[2]);
+  endtask
+
+  // Pass n runs on experts 0 and 1 with mask 0x03 pending for pass n + 1, and its rows and those of pass n + 1
+  // are stored while sum_ready is low. A write of 0x06 for pass n + 1 is issued, and sum_ready rises delay
+  // cycles later, so the last pop of pass n falls delay + 2 cycles after the issue. Expert 2 holds the least
+  // token of pass n + 1, so the first pop of that pass shows which mask it runs on. Whether a write that
+  // missed the pass end arrived in its cycle or later is seen only in the registers, which are read to decide.
+  task automatic mask_race(input int delay, output int outcome);
+    beat_t beat;
+    logic [31:0] rdata;
+    logic [31:0] error_value;
+    logic [31:0] next_value;
+    int status;
+    int pass;
+    int id;
+    int end_cycle;
+    int experts [5] = '{0, 1, 0, 1, 2};
+    int tokens [5] = '{1, 2, 2, 3, 1};
+    pass = int'(model_pass);
+    ready_mode = 1;
+    clear_plan();
+    start_traffic();
+    mask_write(pass, 8'h03);
+    mask_write(pass + 1, 8'h03);
+    foreach (experts[index]) begin
+      beat = make_beat(pass + (index < 2 ? 0 : 1), tokens[index], 1'b1);
+      beat.any_pass = 1'b1;
+      plan[experts[index]].push_back(beat);
+    end
+    while (planned_beats() != 0 || key_count[0] != 2 || key_count[1] != 2 || key_count[2] != 1) begin
+      @(posedge clk);
+    end
+
+    id = transfer_count % TRANSFERS;
+    fork
+      transfer(1'b1, REG_MASK_NEXT, {16'(pass + 1), 8'd0, 8'h06}, 1'b1, rdata, status, 1'b1);
+      begin
+        while (!(reg_active && reg_current == id)) begin
+          @(posedge clk);
+        end
+        wait_cycles(delay);
+        ready_mode = 0;
+      end
+    join
+    while (int'(model_pass) != pass + 2) begin
+      @(posedge clk);
+    end
+    wait_cycles(4);
+
+    end_cycle = last_pop_at[pass_slot(pass)];
+    if (active_mask == 8'h06) begin
+      outcome = 0;
+      if (t_issue[id] >= end_cycle) begin
+        miss($sformatf("MASK_NEXT write issued in cycle %0d loaded at the pass end of cycle %0d", t_issue[id], end_cycle));
+      end
+    end else begin
+      transfer(1'b0, REG_ERROR, 32'd0, 1'b0, error_value, status);
+      transfer(1'b0, REG_MASK_NEXT, 32'd0, 1'b0, next_value, status);
+      if (error_value[ERROR_MASK_LATE]) begin
+        outcome = 2;
+        if (t_ack[id] <= end_cycle) begin
+          miss($sformatf("MASK_NEXT write acknowledged in cycle %0d discarded after the pass end of cycle %0d", t_ack[id], end_cycle));
+        end
+      end else begin
+        outcome = 1;
+        if (next_value != {16'(pass + 1), 7'd0, 1'b1, 8'h06}) begin
+          miss($sformatf("MASK_NEXT reads 0x%08h after a write that neither loaded nor was discarded", next_value));
+        end
+        if (t_issue[id] > end_cycle || t_ack[id] < end_cycle) begin
+          miss($sformatf("MASK_NEXT write of cycles %0d to %0d kept pending by the pass end of cycle %0d", t_issue[id], t_ack[id], end_cycle));
+        end
+
+        // the write met the load of the pending mask, and stays pending without effect
+        error_flags[ERROR_MASK_LATE] = 1'b0;
+        pending_valid = 1'b1;
+        pending_mask = 8'h06;
+        pending_pass = 16'(pass + 1);
+        next_mask_field = 8'h06;
+        next_pass_field = 16'(pass + 1);
+      end
+    end
+    reg_expect(REG_ERROR, {28'd0, error_flags});
+    reg_expect(REG_MASK_NEXT, {16'(pass + 1), 7'd0, outcome == 1, outcome == 2 ? 8'h03 : 8'h06});
+    if (error_flags != 4'd0) begin
+      reg_write_to(REG_ERROR, 32'h0000_000f);
+    end
+
+    // pass n + 2 on experts 0 to 2, whose rows left over from pass n + 1 are already stored
+    mask_write(pass + 2, 8'h07);
+    for (int expert = 0; expert < 3; expert++) begin
+      if (key_count[expert] == 0) begin
+        beat = make_beat(pass + 2, 9, 1'b1);
+        beat.any_pass = 1'b1;
+        plan[expert].push_back(beat);
+      end
+    end
+    wait_drained(1000, "passes after a mask write at a pass end");
   endtask
 
   // A write for pass n + 1 is moved across the pass end of pass n, with no mask pending, until one reaches the
@@ -2219,6 +2510,11 @@
   task automatic run_passes();
     int experts [$];
     int tokens [$];
+    int orders [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
+    int short_first;
+    int expected_first;
+    int idle;
+    int idle_most;
 
     add_pass(8'hff, 40, 8, 100, 3, 0);
 
@@ -2232,7 +2528,7 @@
     tokens = '{1, 3, 9, 9, 12, 12, 15, 20, 30, 30};
     add_rows(8'hff, experts, tokens);
 
-    // expert 0 ends first, and its next rows and expert 7's are sent only once their markers retired
+    // expert 0 ends first, and its next rows and expert 7's are sent only once they are done
     experts = '{0, 1, 2, 3, 4, 5, 7, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 1, 2, 3, 4, 5, 7};
     tokens = '{2, 3, 3, 3, 3, 3, 3, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 20, 20, 20, 20, 20, 20};
     add_rows(8'hff, experts, tokens);
@@ -2266,32 +2562,103 @@
     add_rows(8'h07, experts, tokens);
     add_pass(8'hff, 30, 8, 4000, 2, 0);
 
+    // experts 0 to 2 finish in every order, the first of them after a single row
+    foreach (orders[order]) begin
+      experts = '{orders[order][0], orders[order][1], orders[order][2], orders[order][1], orders[order][2], orders[order][2]};
+      tokens = '{5, 10, 10, 21, 11, 22};
+      add_rows(8'h07, experts, tokens);
+    end
+
+    // every expert finishes first once and last once
+    for (int rotation = 0; rotation < 8; rotation++) begin
+      experts.delete();
+      tokens.delete();
+      for (int expert = 0; expert < 8; expert++) begin
+        experts.push_back(expert);
+        tokens.push_back(30);
+        experts.push_back(expert);
+        tokens.push_back(40 + (expert + rotation) % 8);
+      end
+      add_rows(8'hff, experts, tokens);
+    end
+
+    // Passes of eight rows on eight experts, each sent as soon as the sum_end of the pass two before is seen.
+    // The first follows a long pass at once, and the one after it waits 14 cycles.
+    add_pass(8'hff, 40, 8, 200, 2, 0);
+    short_first = plan_passes;
+    experts = '{0, 1, 2, 3, 4, 5, 6, 7};
+    tokens = '{1, 1, 2, 2, 3, 3, 4, 4};
+    repeat (5) begin
+      add_rows(8'hff, experts, tokens);
+    end
+
     start_traffic();
-    wait_drained(6000, "passes");
+    wait_drained(8000, "passes");
     check_credits_home("passes");
     reg_expect(REG_PASS, 32'(plan_passes));
     reg_expect(REG_ERROR, 32'd0);
+
+    // The first row of pass p can pop one cycle after the last of p - 1, and once every active expert has sent
+    // its row of p, which it may do from the cycle after the sum_end beat of p - 2.
+    idle_most = 0;
+    for (int pass = short_first; pass < plan_passes; pass++) begin
+      expected_first = last_pop_at[pass_slot(pass - 2)] + SUM_LATENCY + 2 + pass_experts[pass_slot(pass)];
+      if (last_pop_at[pass_slot(pass - 1)] + 1 > expected_first) begin
+        expected_first = last_pop_at[pass_slot(pass - 1)] + 1;
+      end
+      idle = first_pop_at[pass_slot(pass)] - last_pop_at[pass_slot(pass - 1)] - 1;
+      idle_most = idle > idle_most ? idle : idle_most;
+      if (first_pop_at[pass_slot(pass)] != expected_first) begin
+        miss($sformatf("pass %0d of 8 rows began in cycle %0d after %0d cycles without a pop, expected cycle %0d",
+                       pass, first_pop_at[pass_slot(pass)], idle, expected_first));
+      end
+    end
+    if (idle_most != 14) begin
+      miss($sformatf("at most %0d cycles without a pop between passes of 8 rows on 8 experts, expected 14", idle_most));
+    end
+
+    // special cases that the passes must have reached
+    if (orders_of_three.num() != 6) begin
+      miss($sformatf("experts 0 to 2 finished their passes in %0d of the 6 orders", orders_of_three.num()));
+    end
+    if (finished_first != 8'hff || finished_last != 8'hff) begin
+      miss($sformatf("experts that finished a pass first 0x%02h and last 0x%02h", finished_first, finished_last));
+    end
+    if (same_token_closes == 0 || done_empty_cycles == 0 || done_head_cycles == 0 || done_writes == 0) begin
+      miss($sformatf("done streams: %0d segments closed beside a next-pass head of the same token, %0d cycles empty, %0d with a head, %0d rows stored into an empty one",
+                     same_token_closes, done_empty_cycles, done_head_cycles, done_writes));
+    end
+    $display("passes: %0d segments closed beside a next-pass head of the same token, at most %0d cycles without a pop between short passes",
+             same_token_closes, idle_most);
   endtask
 
   task automatic run_throttle();
     int experts [$];
     int tokens [$];
 
-    // sum_ready falls after the last pop of pass 1 and the pass ends under it
-    add_pass(8'hff, 60, 8, 0, 2, 0);
-    add_pass(8'hff, 60, 8, 0, 2, 0);
+    // sum_ready falls before the last pop of pass 1, which holds the pass and the pending mask of pass 2
     add_pass(8'hff, 60, 8, 0, 2, 0);
+    add_pass(8'hff, 120, 8, 0, 2, 0);
+    add_pass(8'h7f, 60, 8, 0, 2, 0);
     start_traffic();
-    while (!(int'(model_pass) == 1 && rows_current == plan_rows[pass_slot(1)])) begin
+    while (!(int'(model_pass) == 1 && rows_current >= plan_rows[pass_slot(1)] - 3)) begin
       @(posedge clk);
     end
     ready_mode = 1;
-    wait_cycles(60);
-    if (ended_seen < 2) begin
-      miss("pass 1 did not end while sum_ready was low");
+    wait_cycles(4);
+    if (int'(model_pass) != 1 || !pending_valid) begin
+      miss($sformatf("bench: pass %0d with the mask of pass 2 pending %0d when sum_ready fell", model_pass, pending_valid));
+    end
+    reg_expect(REG_PASS, 32'd1);
+    reg_expect(REG_PASS_ROWS, {16'(plan_rows[pass_slot(1)] - 1), 16'(plan_rows[pass_slot(0)])});
+    reg_expect(REG_MASK_ACTIVE, 32'h0000_00ff);
+    reg_expect(REG_MASK_NEXT, 32'h0002_017f);
+    if (ended_seen >= 2 || int'(model_pass) != 1) begin
+      miss("pass 1 ended while sum_ready was low");
     end
     ready_mode = 0;
-    wait_drained(3000, "throttle across a pass end");
+    wait_drained(3000, "throttle before the last pop");
+    reg_expect(REG_PASS_ROWS, {16'd0, 16'(plan_rows[pass_slot(2)])});
 
     // one row per expert and pass, and rows of pass p + 2 sent after the sum_end of p while throttled
     experts = '{0, 1, 2, 3};
@@ -2299,17 +2666,18 @@
     repeat (4) begin
       add_rows(8'h0f, experts, tokens);
     end
-    while (!(int'(model_pass) == 4 && rows_current == 4)) begin
+    while (int'(model_pass) != 5) begin
       @(posedge clk);
     end
     ready_mode = 1;
     wait_cycles(60);
     if (ended_seen < 5) begin
-      miss("pass 4 did not end while sum_ready was low");
+      miss("no sum_end beat of pass 4 while sum_ready was low");
     end
     if (planned_beats() != 0) begin
       miss("rows of pass 6 were not sent after the sum_end of pass 4");
     end
+    reg_expect(REG_PASS, 32'd5);
     ready_mode = 0;
     wait_drained(2000, "passes of one row");
 
@@ -2322,10 +2690,48 @@
     wait_cycles(40);
     ready_mode = 0;
     wait_drained(2000, "a pass throttled in its middle");
+
+    // short lows of sum_ready from three cycles before the last pop of a pass to three after it
+    for (int offset = -3; offset <= 3; offset++) begin
+      for (int length = 1; length <= 3; length += 2) begin
+        throttle_last_pop(offset, length);
+      end
+    end
+    if (held_last == 0) begin
+      miss("the last row of a pass never waited for sum_ready");
+    end
     reg_expect(REG_ERROR, 32'd0);
-    reg_expect(REG_PASS, 32'd8);
+    reg_expect(REG_PASS, 32'(plan_passes));
     check_credits_home("throttle");
-    $display("throttle: at most %0d beats after sum_ready fell", ready_low_most);
+    $display("throttle: at most %0d beats after sum_ready fell, the last row of a pass held in %0d cycles",
+             ready_low_most, held_last);
+  endtask
+
+  // Two passes of 12 rows on experts 0 to 3 are stored while sum_ready is low. Once it rises they pop in
+  // consecutive cycles, so the low window can be placed against the last pop of the first pass.
+  task automatic throttle_last_pop(input int offset, input int length);
+    int experts [$];
+    int tokens [$];
+    int start;
+    experts = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3};
+    tokens = '{1, 1, 1, 1, 5, 6, 7, 8, 9, 9, 10, 10};
+    ready_mode = 1;
+    clear_plan();
+    add_rows(8'h0f, experts, tokens);
+    add_rows(8'h0f, experts, tokens);
+    start_traffic();
+    while (planned_beats() != 0 || key_count[0] + key_count[1] + key_count[2] + key_count[3] != 24
+           || active_mask != 8'h0f) begin
+      @(posedge clk);
+    end
+    @(posedge clk);
+    #(0.1);
+    start = int'(cycle);
+    ready_low_from = start + 11 + offset;
+    ready_low_to = ready_low_from + length - 1;
+    ready_mode = 3;
+    wait_drained(400, $sformatf("sum_ready low %0d cycles from the last pop", offset));
+    ready_mode = 0;
   endtask
 
   // traffic that runs until a reset stops it
@@ -2617,7 +3023,12 @@
     session = 0;
     round_robin = 0;
     ended_seen = 0;
+    ended_usable = 0;
     sender_idle = 0;
+    forced_valid = 1'b0;
+    forced_cycle = 0;
+    forced_expert = '0;
+    forced_beat = '0;
     gap_percent = 0;
     garbage_in_reset = 1'b0;
     window_armed = 1'b0;
@@ -2629,6 +3040,17 @@
     ready_low_since = -1;
     ready_low_beats = 0;
     ready_low_most = 0;
+    ready_low_from = 0;
+    ready_low_to = -1;
+    finished_first = '0;
+    finished_last = '0;
+    held_last = 0;
+    same_token_closes = 0;
+    done_empty_cycles = 0;
+    done_head_cycles = 0;
+    done_writes = 0;
+    owed_held_at_end = 0;
+    ahead_at_end = 0;
     plan_first = 0;
     plan_passes = 0;
     traffic_id = 0;
@@ -2699,6 +3121,9 @@
       plan_after_reset[pass] = 1'b0;
       plan_rows[pass] = 0;
       pass_end_at[pass] = -1;
+      first_pop_at[pass] = -1;
+      last_pop_at[pass] = -1;
+      pass_experts[pass] = 0;
     end
     model_reset();
     if (test_name == "trace") begin
--- a/tests/bench/cmb_tb_pkg.sv
+++ b/tests/bench/cmb_tb_pkg.sv
@@ -11,7 +11,7 @@
   localparam logic [7:0] REG_PASS = 8'h10;
   localparam logic [7:0] REG_PASS_ROWS = 8'h14;
   localparam logic [7:0] REG_ERROR = 8'h18;
-  localparam logic [31:0] ID_VALUE = 32'h434d_0001;
+  localparam logic [31:0] ID_VALUE = 32'h434d_0002;
 
   // error flags
   localparam int ERROR_FULL = 0;
@@ -21,7 +21,6 @@
 
   // stream states
   localparam int STREAM_ROWS = 0;
-  localparam int STREAM_MARKER = 1;
   localparam int STREAM_DONE = 2;
 
   function automatic logic [31:0] product_fp32(logic [15:0] element, logic [15:0] gate);
