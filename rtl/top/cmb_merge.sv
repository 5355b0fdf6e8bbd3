module cmb_merge
  import cmb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           reset_pin_n,
  input  logic                           sum_ready,

  // beat stored by the input stage
  input  logic                           store,
  input  logic [EXPERT_W-1:0]            store_expert,
  input  logic [TOKEN_W-1:0]             store_token,
  input  logic                           store_end,

  // key store
  input  logic [EXPERTS-1:0][ENTRY_W:0]  count,
  input  logic [EXPERTS-1:0][TOKEN_W:0]  third_entry,

  // mask loads
  input  logic                           end_mask_valid,
  input  logic [EXPERTS-1:0]             end_mask,
  input  logic                           now_mask_valid,
  input  logic [EXPERTS-1:0]             now_mask,

  output logic [EXPERTS-1:0]             pop,
  output logic [EXPERT_W-1:0]            pop_expert,
  output logic [TOKEN_W-1:0]             pop_token,
  output logic                           pop_end,
  output logic                           pop_close,
  output logic                           pop_last,
  output logic                           pass_end,
  output logic [EXPERTS-1:0]             active,
  output logic [EXPERTS-1:0]             finished
);

  // A key is {lose, next pass, marker, token}. lose is set for a stream that is
  // inactive or has nothing to offer, so such a leaf sorts after every real key.
  localparam int KEY_W = TOKEN_W + 3;
  localparam int BODY_W = KEY_W - 1;
  localparam int NEXT_PASS = KEY_W - 2;
  localparam int MARK = KEY_W - 3;
  localparam logic [1:0] ROWS = 2'd0;
  localparam logic [1:0] MARKER = 2'd1;
  localparam logic [1:0] DONE = 2'd2;
  localparam logic [KEY_W-1:0] NO_KEY = {1'b1, {BODY_W{1'b0}}};

  // stream registers
  logic [EXPERTS-1:0][KEY_W-1:0] leaf;
  logic [EXPERTS-1:0][TOKEN_W:0] head;
  logic [EXPERTS-1:0][TOKEN_W:0] next;
  logic [EXPERTS-1:0][1:0] state;
  logic ready;

  // tree registers
  logic [3:0][KEY_W-1:0] loser1;
  logic [3:0] loser1_index;
  logic [1:0][KEY_W-1:0] loser2;
  logic [1:0][1:0] loser2_index;
  logic [KEY_W-1:0] loser3;
  logic [2:0] loser3_index;
  logic [2:0] winner;
  logic [EXPERTS-1:0] winner_hot;
  logic rebuild;

  // stream summaries
  logic [EXPERTS-1:0] has1;
  logic [EXPERTS-1:0] has2;
  logic [EXPERTS-1:0] has3;
  logic [EXPERTS-1:0] write;
  logic [EXPERTS-1:0] present;
  logic [EXPERTS-1:0] offers_row;
  logic [EXPERTS-1:0] in_marker;
  logic [EXPERTS-1:0] head_end;

  always_comb begin
    for (int e = 0; e < EXPERTS; e++) begin
      has1[e] = count[e] != '0;
      has2[e] = count[e] > (ENTRY_W + 1)'(1);
      has3[e] = count[e] > (ENTRY_W + 1)'(2);
      write[e] = store && store_expert == EXPERT_W'(e);
      present[e] = state[e] != ROWS || has1[e];
      offers_row[e] = active[e] && state[e] == ROWS && has1[e];
      in_marker[e] = active[e] && state[e] == MARKER;
      finished[e] = state[e] != ROWS;
      head_end[e] = head[e][0];
    end
  end

  // pop conditions that do not depend on the winner
  logic go;
  logic [EXPERTS-1:0] alone;
  logic [EXPERTS-1:0] last_row;
  logic [EXPERTS-1:0] last_marker;

  always_comb begin
    go = (&(~active | present)) && (|active);
    for (int i = 0; i < EXPERTS; i++) begin
      alone[i] = 1'b1;
      last_row[i] = head_end[i];
      last_marker[i] = 1'b1;
      for (int j = 0; j < EXPERTS; j++) begin
        if (j != i) begin
          if (offers_row[j] && head[j][TOKEN_W:1] == head[i][TOKEN_W:1]) begin
            alone[i] = 1'b0;
          end
          if (active[j] && state[j] == ROWS) begin
            last_row[i] = 1'b0;
          end
          if (in_marker[j]) begin
            last_marker[i] = 1'b0;
          end
        end
      end
    end
  end

  // full tournament
  logic [3:0] left1;
  logic [3:0][KEY_W-1:0] best1;
  logic [3:0] best1_index;
  logic [3:0][KEY_W-1:0] worst1;
  logic [3:0] worst1_index;
  logic [1:0] left2;
  logic [1:0][KEY_W-1:0] best2;
  logic [1:0][1:0] best2_index;
  logic [1:0][KEY_W-1:0] worst2;
  logic [1:0][1:0] worst2_index;
  logic left3;
  logic [KEY_W-1:0] full_key;
  logic [2:0] full_index;
  logic [KEY_W-1:0] worst3;
  logic [2:0] worst3_index;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      left1[i] = leaf[2*i] <= leaf[2*i+1];
      best1[i] = left1[i] ? leaf[2*i] : leaf[2*i+1];
      best1_index[i] = !left1[i];
      worst1[i] = left1[i] ? leaf[2*i+1] : leaf[2*i];
      worst1_index[i] = left1[i];
    end
    for (int i = 0; i < 2; i++) begin
      left2[i] = best1[2*i] <= best1[2*i+1];
      best2[i] = left2[i] ? best1[2*i] : best1[2*i+1];
      best2_index[i] = left2[i] ? {1'b0, best1_index[2*i]} : {1'b1, best1_index[2*i+1]};
      worst2[i] = left2[i] ? best1[2*i+1] : best1[2*i];
      worst2_index[i] = left2[i] ? {1'b1, best1_index[2*i+1]} : {1'b0, best1_index[2*i]};
    end
    left3 = best2[0] <= best2[1];
    full_key = left3 ? best2[0] : best2[1];
    full_index = left3 ? {1'b0, best2_index[0]} : {1'b1, best2_index[1]};
    worst3 = left3 ? best2[1] : best2[0];
    worst3_index = left3 ? {1'b1, best2_index[1]} : {1'b0, best2_index[0]};
  end

  // replay of the last winner's path
  logic [EXPERTS-1:0] beats1;
  logic [KEY_W-1:0] challenger;
  logic [KEY_W-1:0] stored1;
  logic [KEY_W-1:0] stored2;
  logic wins1;
  logic wins2;
  logic wins3;
  logic [KEY_W-1:0] rise1;
  logic rise1_index;
  logic [KEY_W-1:0] rise2;
  logic [1:0] rise2_index;
  logic [KEY_W-1:0] replay_key;
  logic [2:0] replay_index;
  logic [KEY_W-1:0] drop1;
  logic drop1_index;
  logic [KEY_W-1:0] drop2;
  logic [1:0] drop2_index;
  logic [KEY_W-1:0] drop3;
  logic [2:0] drop3_index;

  // Every leaf is compared with its own first stored loser, so that the
  // challenger select runs beside the first comparison and not ahead of it.
  // A stored loser always comes from the other side of the path, so the side
  // bit decides ties in place of the expert number.
  always_comb begin
    for (int e = 0; e < EXPERTS; e++) begin
      if (e % 2 == 1) begin
        beats1[e] = leaf[e] < loser1[e/2];
      end else begin
        beats1[e] = leaf[e] <= loser1[e/2];
      end
    end
  end

  always_comb begin
    challenger = '0;
    for (int e = 0; e < EXPERTS; e++) begin
      challenger = challenger | (leaf[e] & {KEY_W{winner_hot[e]}});
    end
    stored1 = loser1[winner[2:1]];
    wins1 = |(beats1 & winner_hot);
    rise1 = wins1 ? challenger : stored1;
    rise1_index = wins1 ? winner[0] : loser1_index[winner[2:1]];
    drop1 = wins1 ? stored1 : challenger;
    drop1_index = wins1 ? loser1_index[winner[2:1]] : winner[0];

    stored2 = loser2[winner[2]];
    wins2 = winner[1] ? rise1 < stored2 : rise1 <= stored2;
    rise2 = wins2 ? rise1 : stored2;
    rise2_index = wins2 ? {winner[1], rise1_index} : loser2_index[winner[2]];
    drop2 = wins2 ? stored2 : rise1;
    drop2_index = wins2 ? loser2_index[winner[2]] : {winner[1], rise1_index};

    wins3 = winner[2] ? rise2 < loser3 : rise2 <= loser3;
    replay_key = wins3 ? rise2 : loser3;
    replay_index = wins3 ? {winner[2], rise2_index} : loser3_index;
    drop3 = wins3 ? loser3 : rise2;
    drop3_index = wins3 ? loser3_index : {winner[2], rise2_index};
  end

  // winner
  logic [KEY_W-1:0] top_key;
  logic [2:0] top_index;
  logic [EXPERTS-1:0] top;
  logic pop_row;
  logic retire;

  always_comb begin
    top_key = rebuild ? full_key : replay_key;
    top_index = rebuild ? full_index : replay_index;
    top = EXPERTS'(1) << top_index;
    pop_row = go && !top_key[MARK] && ready;
    retire = go && top_key[MARK];
    pass_end = retire && |(top & last_marker);
    pop = top & {EXPERTS{pop_row}};
    pop_expert = top_index;
    pop_token = top_key[TOKEN_W-1:0];
    pop_end = |(top & head_end);
    pop_close = |(top & alone);
    pop_last = |(top & last_row);
  end

  // next offer of every stream, with token 0 where nothing is stored
  logic [EXPERTS-1:0] rows_present;
  logic [EXPERTS-1:0][TOKEN_W-1:0] rows_token;
  logic [EXPERTS-1:0] popped_present;
  logic [EXPERTS-1:0][TOKEN_W-1:0] popped_token;
  logic [EXPERTS-1:0] steady_present;

  always_comb begin
    for (int e = 0; e < EXPERTS; e++) begin
      rows_present[e] = has1[e] || write[e];
      if (has1[e]) begin
        rows_token[e] = head[e][TOKEN_W:1];
      end else if (write[e]) begin
        rows_token[e] = store_token;
      end else begin
        rows_token[e] = '0;
      end
      popped_present[e] = head_end[e] || has2[e] || write[e];
      if (head_end[e]) begin
        popped_token[e] = '0;
      end else if (has2[e]) begin
        popped_token[e] = next[e][TOKEN_W:1];
      end else if (write[e]) begin
        popped_token[e] = store_token;
      end else begin
        popped_token[e] = '0;
      end
      steady_present[e] = state[e] != ROWS || rows_present[e];
    end
  end

  // Each field of a key is built apart. A stream in the marker state is always
  // the retiring winner at a pass end, so the token never waits for pass_end.
  logic [EXPERTS-1:0] active_stay;
  logic [EXPERTS-1:0] active_after;
  logic [EXPERTS-1:0] active_next;
  logic [EXPERTS-1:0] retired;
  logic [EXPERTS-1:0] present_next;
  logic [EXPERTS-1:0][KEY_W-1:0] leaf_next;

  always_comb begin
    active_stay = (now_mask_valid && !pop_row) ? now_mask : active;
    active_after = end_mask_valid ? end_mask : active;
    active_next = pass_end ? active_after : active_stay;
    retired = top & {EXPERTS{retire}};
    for (int e = 0; e < EXPERTS; e++) begin
      if (pop[e]) begin
        leaf_next[e][TOKEN_W-1:0] = popped_token[e];
      end else if (state[e] == MARKER && !retired[e]) begin
        leaf_next[e][TOKEN_W-1:0] = '0;
      end else begin
        leaf_next[e][TOKEN_W-1:0] = rows_token[e];
      end

      if (pop[e]) begin
        leaf_next[e][NEXT_PASS] = 1'b0;
        leaf_next[e][MARK] = head_end[e];
        present_next[e] = popped_present[e];
      end else if (pass_end) begin
        leaf_next[e][NEXT_PASS] = 1'b0;
        leaf_next[e][MARK] = 1'b0;
        present_next[e] = rows_present[e];
      end else if (retired[e]) begin
        leaf_next[e][NEXT_PASS] = 1'b1;
        leaf_next[e][MARK] = !rows_present[e];
        present_next[e] = 1'b1;
      end else begin
        leaf_next[e][NEXT_PASS] = state[e] == DONE;
        leaf_next[e][MARK] = state[e] == MARKER || (state[e] == DONE && !rows_present[e]);
        present_next[e] = steady_present[e];
      end

      leaf_next[e][KEY_W-1] = !(active_next[e] && present_next[e]);
    end
  end

  // head and next shadow the two oldest entries of the key store
  logic [EXPERTS-1:0][TOKEN_W:0] head_popped;
  logic [EXPERTS-1:0][TOKEN_W:0] head_kept;
  logic [EXPERTS-1:0][TOKEN_W:0] next_popped;
  logic [EXPERTS-1:0][TOKEN_W:0] next_kept;

  always_comb begin
    for (int e = 0; e < EXPERTS; e++) begin
      if (has2[e]) begin
        head_popped[e] = next[e];
      end else if (write[e]) begin
        head_popped[e] = {store_token, store_end};
      end else begin
        head_popped[e] = head[e];
      end
      if (has3[e]) begin
        next_popped[e] = third_entry[e];
      end else if (has2[e] && write[e]) begin
        next_popped[e] = {store_token, store_end};
      end else begin
        next_popped[e] = next[e];
      end
      head_kept[e] = (!has1[e] && write[e]) ? {store_token, store_end} : head[e];
      next_kept[e] = (has1[e] && !has2[e] && write[e]) ? {store_token, store_end} : next[e];
    end
  end

  // rebuild the tree after any change away from the winner's leaf, and after every mask load
  logic empty_write;
  logic empty_done;
  logic mask_change;
  logic rebuild_next;

  always_comb begin
    empty_write = store && count[store_expert] == '0;
    empty_done = 1'b0;
    for (int e = 0; e < EXPERTS; e++) begin
      if (state[e] == DONE && !has1[e]) begin
        empty_done = 1'b1;
      end
    end
    mask_change = (pass_end && end_mask_valid) || (now_mask_valid && !pop_row);
    rebuild_next = mask_change || empty_write || (pass_end && empty_done);
  end

  // losers to store
  logic [3:0][KEY_W-1:0] loser1_next;
  logic [3:0] loser1_index_next;
  logic [1:0][KEY_W-1:0] loser2_next;
  logic [1:0][1:0] loser2_index_next;
  logic [KEY_W-1:0] loser3_next;
  logic [2:0] loser3_index_next;
  logic [KEY_W-1:0] pass_mask;

  always_comb begin
    if (rebuild) begin
      loser1_next = worst1;
      loser1_index_next = worst1_index;
      loser2_next = worst2;
      loser2_index_next = worst2_index;
      loser3_next = worst3;
      loser3_index_next = worst3_index;
    end else begin
      loser1_next = loser1;
      loser1_index_next = loser1_index;
      loser2_next = loser2;
      loser2_index_next = loser2_index;
      loser1_next[winner[2:1]] = drop1;
      loser1_index_next[winner[2:1]] = drop1_index;
      loser2_next[winner[2]] = drop2;
      loser2_index_next[winner[2]] = drop2_index;
      loser3_next = drop3;
      loser3_index_next = drop3_index;
    end

    // every next-pass bit clears at a pass end, which keeps the stored order
    pass_mask = ~(KEY_W'(pass_end) << NEXT_PASS);
    for (int i = 0; i < 4; i++) begin
      loser1_next[i] = loser1_next[i] & pass_mask;
    end
    for (int i = 0; i < 2; i++) begin
      loser2_next[i] = loser2_next[i] & pass_mask;
    end
    loser3_next = loser3_next & pass_mask;
  end

  // registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf <= {EXPERTS{NO_KEY}};
      state <= {EXPERTS{ROWS}};
      active <= '0;
      ready <= 1'b0;
      loser1 <= {4{NO_KEY}};
      loser1_index <= '0;
      loser2 <= {2{NO_KEY}};
      loser2_index <= '0;
      loser3 <= NO_KEY;
      loser3_index <= '0;
      winner <= '0;
      winner_hot <= EXPERTS'(1);
      rebuild <= 1'b1;
    end else begin
      leaf <= leaf_next;
      active <= active_next;
      ready <= sum_ready;
      loser1 <= loser1_next;
      loser1_index <= loser1_index_next;
      loser2 <= loser2_next;
      loser2_index <= loser2_index_next;
      loser3 <= loser3_next;
      loser3_index <= loser3_index_next;
      winner <= top_index;
      winner_hot <= top;
      rebuild <= rebuild_next;

      for (int e = 0; e < EXPERTS; e++) begin
        if (pass_end) begin
          state[e] <= ROWS;
        end else if (pop[e] && head_end[e]) begin
          state[e] <= MARKER;
        end else if (retired[e]) begin
          state[e] <= DONE;
        end
      end
    end
  end

  // head and next hold no reset, because nothing reads them while the stream is empty
  always_ff @(posedge clk) begin
    for (int e = 0; e < EXPERTS; e++) begin
      head[e] <= pop[e] ? head_popped[e] : head_kept[e];
      next[e] <= pop[e] ? next_popped[e] : next_kept[e];
    end
  end

  // checks
  // The reset pin also holds them off, because the synchronized reset is
  // unknown for two cycles after power-up while the pin is already low.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_pin_n) go |-> !top_key[KEY_W-1]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_pin_n) go |-> state[top_index] != DONE);

endmodule
