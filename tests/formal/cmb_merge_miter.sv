module cmb_merge_miter
  import cmb_pkg::*;
(
  input  logic                 clk,
  input  logic                 sum_ready,

  // row stored by the input stage
  input  logic                 store,
  input  logic [EXPERT_W-1:0]  store_expert,
  input  logic [TOKEN_W-1:0]   store_token,
  input  logic                 store_end,

  // mask loads from pass control
  input  logic                 end_mask_valid,
  input  logic [EXPERTS-1:0]   end_mask,
  input  logic                 now_mask_valid,
  input  logic [EXPERTS-1:0]   now_mask
);

  // two reset cycles, then running
  logic started = 1'b0;
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    rst_n <= started;
  end

  // key store
  // One copy serves both merges and is popped by the loser tree. Until the
  // first cycle in which the pops differ, two copies would hold the same
  // entries, and that cycle already fails the comparison.
  logic [EXPERTS-1:0][ENTRY_W:0] count;
  logic [EXPERTS-1:0][ENTRY_W-1:0] write_entry;
  logic [EXPERTS-1:0][ENTRY_W-1:0] read_entry;
  logic [EXPERTS-1:0][TOKEN_W:0] third_entry;
  logic [EXPERTS-1:0] tree_pop;

  cmb_key_store u_key_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .store        (store),
    .store_expert (store_expert),
    .store_token  (store_token),
    .store_end    (store_end),
    .pop          (tree_pop),
    .count        (count),
    .write_entry  (write_entry),
    .read_entry   (read_entry),
    .third_entry  (third_entry)
  );

  // loser tree
  logic [EXPERT_W-1:0] tree_pop_expert;
  logic [TOKEN_W-1:0] tree_pop_token;
  logic tree_pop_end;
  logic tree_pop_close;
  logic tree_pop_last;
  logic tree_pass_end;
  logic [EXPERTS-1:0] tree_active;
  logic [EXPERTS-1:0] tree_finished;

  cmb_merge_tree u_tree (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_pin_n    (rst_n),
    .sum_ready      (sum_ready),
    .store          (store),
    .store_expert   (store_expert),
    .store_token    (store_token),
    .store_end      (store_end),
    .count          (count),
    .third_entry    (third_entry),
    .end_mask_valid (end_mask_valid),
    .end_mask       (end_mask),
    .now_mask_valid (now_mask_valid),
    .now_mask       (now_mask),
    .pop            (tree_pop),
    .pop_expert     (tree_pop_expert),
    .pop_token      (tree_pop_token),
    .pop_end        (tree_pop_end),
    .pop_close      (tree_pop_close),
    .pop_last       (tree_pop_last),
    .pass_end       (tree_pass_end),
    .active         (tree_active),
    .finished       (tree_finished)
  );

  // merge under test
  logic [EXPERTS-1:0] merge_pop;
  logic [EXPERT_W-1:0] merge_pop_expert;
  logic [TOKEN_W-1:0] merge_pop_token;
  logic merge_pop_end;
  logic merge_pop_close;
  logic merge_pop_last;
  logic merge_pass_end;
  logic [EXPERTS-1:0] merge_active;
  logic [EXPERTS-1:0] merge_finished;

  cmb_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_pin_n    (rst_n),
    .sum_ready      (sum_ready),
    .store          (store),
    .store_expert   (store_expert),
    .store_token    (store_token),
    .store_end      (store_end),
    .count          (count),
    .third_entry    (third_entry),
    .end_mask_valid (end_mask_valid),
    .end_mask       (end_mask),
    .now_mask_valid (now_mask_valid),
    .now_mask       (now_mask),
    .pop            (merge_pop),
    .pop_expert     (merge_pop_expert),
    .pop_token      (merge_pop_token),
    .pop_end        (merge_pop_end),
    .pop_close      (merge_pop_close),
    .pop_last       (merge_pop_last),
    .pass_end       (merge_pass_end),
    .active         (merge_active),
    .finished       (merge_finished)
  );

  // stream and pass state seen at the outputs
  logic between;
  logic [EXPERTS-1:0] finished;
  logic [EXPERTS-1:0][1:0] ends;
  logic [EXPERTS-1:0] seen;
  logic [EXPERTS-1:0][TOKEN_W-1:0] previous;
  logic [EXPERTS-1:0] target;
  logic [EXPERTS-1:0] marker_pop;

  always_comb begin
    target = EXPERTS'(1) << store_expert;
    marker_pop = tree_pop & {EXPERTS{tree_pop_end}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      between <= 1'b1;
      finished <= '0;
      ends <= '0;
      seen <= '0;
    end else begin
      if (tree_pass_end) begin
        between <= 1'b1;
      end else if (|tree_pop) begin
        between <= 1'b0;
      end

      for (int e = 0; e < EXPERTS; e++) begin
        if (tree_pass_end) begin
          finished[e] <= 1'b0;
        end else if (marker_pop[e]) begin
          finished[e] <= 1'b1;
        end

        if (store && target[e]) begin
          seen[e] <= !store_end;
        end

        if (store && target[e] && store_end && !marker_pop[e]) begin
          ends[e] <= ends[e] + 1'b1;
        end else if (marker_pop[e] && !(store && target[e] && store_end)) begin
          ends[e] <= ends[e] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < EXPERTS; e++) begin
      if (store && target[e]) begin
        previous[e] <= store_token;
      end
    end
  end

  // input rules
  always_comb begin
    if (started && !rst_n) begin
      assume (!store);
      assume (!end_mask_valid);
      assume (!now_mask_valid);
    end

    if (rst_n && store) begin
      assume (count[store_expert] != (ENTRY_W + 1)'(KEY_DEPTH));
      assume (ends[store_expert] != 2'd2);
      assume (!(ends[store_expert] == 2'd1 && finished[store_expert]));
      assume (!(seen[store_expert] && store_token <= previous[store_expert]));
    end

    if (rst_n && now_mask_valid) begin
      assume (between);
    end
  end

  // comparison
  logic popped;

  always_comb begin
    popped = |tree_pop;
    if (rst_n) begin
      pop_equal: assert (merge_pop == tree_pop);
      pass_end_equal: assert (merge_pass_end == tree_pass_end);
      active_equal: assert (merge_active == tree_active);
      finished_equal: assert (merge_finished == tree_finished);
      if (popped) begin
        expert_equal: assert (merge_pop_expert == tree_pop_expert);
        token_equal: assert (merge_pop_token == tree_pop_token);
        end_equal: assert (merge_pop_end == tree_pop_end);
        close_equal: assert (merge_pop_close == tree_pop_close);
        last_equal: assert (merge_pop_last == tree_pop_last);
      end
    end
  end

  // reach of the bound: two pass ends with a mask change between them
  logic [1:0] pass_ends;
  logic [EXPERTS-1:0] first_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_ends <= '0;
    end else if (tree_pass_end && pass_ends != 2'd3) begin
      pass_ends <= pass_ends + 1'b1;
    end
    if (rst_n && tree_pass_end && pass_ends == '0) begin
      first_mask <= tree_active;
    end
  end

  always_comb begin
    if (rst_n) begin
      two_passes: cover (tree_pass_end && pass_ends == 2'd1 && tree_active != first_mask);
    end
  end

  // invariants for the induction
  // Both merges are held to the key order of their own registers, and their
  // stream registers to each other.
  localparam int KEY_W = TOKEN_W + 3;
  localparam logic [1:0] ROWS = 2'd0;
  localparam logic [1:0] MARKER = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  logic [EXPERTS-1:0] holds_one;
  logic [EXPERTS-1:0] holds_two;
  logic [EXPERTS-1:0][KEY_W-1:0] tree_leaf;
  logic [EXPERTS-1:0] tree_finished_state;
  logic [EXPERTS-1:0] tree_done;

  always_comb begin
    for (int e = 0; e < EXPERTS; e++) begin
      holds_one[e] = count[e] != '0;
      holds_two[e] = count[e] > (ENTRY_W + 1)'(1);
      tree_leaf[e][KEY_W-1] = !(tree_active[e] && (u_tree.state[e] != ROWS || holds_one[e]));
      tree_leaf[e][KEY_W-2] = u_tree.state[e] == DONE;
      tree_leaf[e][KEY_W-3] = u_tree.state[e] == MARKER || (u_tree.state[e] == DONE && !holds_one[e]);
      tree_leaf[e][TOKEN_W-1:0] = (u_tree.state[e] != MARKER && holds_one[e]) ? u_tree.head[e][TOKEN_W:1] : '0;
      tree_finished_state[e] = u_tree.state[e] != ROWS;
      tree_done[e] = u_tree.state[e] == DONE;
    end
  end

  // pair bits of the merge under test against the same keys, lower expert first on a tie
  logic [EXPERTS-1:0][EXPERTS-1:0] key_before;
  logic [EXPERTS-1:0][EXPERTS-1:0] pair_ordered;

  always_comb begin
    for (int e = 0; e < EXPERTS; e++) begin
      for (int f = 0; f < EXPERTS; f++) begin
        key_before[e][f] = tree_leaf[e] < tree_leaf[f] || (tree_leaf[e] == tree_leaf[f] && e < f);
        if (f == e) begin
          pair_ordered[e][f] = 1'b1;
        end else if (tree_leaf[e][KEY_W-1] && tree_leaf[f][KEY_W-1]) begin
          pair_ordered[e][f] = u_merge.precedes[f][e] == !u_merge.precedes[e][f];
        end else begin
          pair_ordered[e][f] = u_merge.precedes[e][f] == key_before[e][f] && u_merge.precedes[f][e] == !key_before[e][f];
        end
      end
    end
  end

  logic [2:0] winner;
  logic [1:0] winner_pair;
  logic [1:0] sibling_pair;

  always_comb begin
    winner = u_tree.winner;
    winner_pair = winner[2:1];
    sibling_pair = {winner[2], !winner[1]};
  end

  // invariant groups
  logic reset_holds;
  logic streams_hold;
  logic leaves_hold;
  logic losers_hold;
  logic pairs_hold;
  logic outputs_hold;

  always_comb begin
    reset_holds = 1'b1;
    streams_hold = 1'b1;
    leaves_hold = 1'b1;
    losers_hold = 1'b1;
    pairs_hold = 1'b1;
    outputs_hold = 1'b1;

    if (started && !rst_n) begin
      reset_holds = count == '0 && tree_active == '0 && merge_active == '0 && u_tree.state == '0 && u_merge.state == '0
                    && u_merge.head_valid == '0 && u_merge.next_valid == '0 && u_tree.rebuild;
    end

    if (rst_n) begin
      reset_holds = started;

      streams_hold = (!between || !(|tree_finished_state))
                     && (tree_active == '0 || (tree_active & ~tree_done) != '0)
                     && finished == tree_finished_state
                     && tree_active == merge_active
                     && u_tree.ready == u_merge.ready
                     && u_tree.state == u_merge.state
                     && u_merge.head_valid == holds_one
                     && u_merge.next_valid == holds_two
                     && u_tree.winner_hot == EXPERTS'(1) << winner;
      for (int e = 0; e < EXPERTS; e++) begin
        streams_hold = streams_hold
                       && count[e] <= (ENTRY_W + 1)'(KEY_DEPTH)
                       && u_tree.state[e] != 2'd3
                       && (!tree_finished_state[e] || tree_active[e])
                       && (!holds_one[e] || u_tree.head[e] == u_merge.head[e])
                       && (!holds_two[e] || u_tree.next[e] == u_merge.next[e]);
      end

      leaves_hold = u_tree.leaf == tree_leaf;
      pairs_hold = &pair_ordered;

      // each stored loser lost its match in the last tournament
      if (!u_tree.rebuild) begin
        for (int i = 0; i < 4; i++) begin
          if (i == winner_pair) begin
            losers_hold = losers_hold && u_tree.loser1[i] == u_tree.leaf[winner ^ 3'd1]
                          && u_tree.loser1_index[i] == !winner[0];
          end else begin
            losers_hold = losers_hold && u_tree.loser1[i] == u_tree.worst1[i]
                          && u_tree.loser1_index[i] == u_tree.worst1_index[i];
          end
        end
        for (int i = 0; i < 2; i++) begin
          if (i == winner[2]) begin
            losers_hold = losers_hold && u_tree.loser2[i] == u_tree.best1[sibling_pair]
                          && u_tree.loser2_index[i] == {!winner[1], u_tree.best1_index[sibling_pair]};
          end else begin
            losers_hold = losers_hold && u_tree.loser2[i] == u_tree.worst2[i]
                          && u_tree.loser2_index[i] == u_tree.worst2_index[i];
          end
        end
        losers_hold = losers_hold && u_tree.loser3 == u_tree.best2[!winner[2]]
                      && u_tree.loser3_index == {!winner[2], u_tree.best2_index[!winner[2]]};
      end

      outputs_hold = merge_pop == tree_pop && merge_pass_end == tree_pass_end && merge_finished == tree_finished
                     && (!popped || (merge_pop_expert == tree_pop_expert && merge_pop_token == tree_pop_token
                                     && merge_pop_end == tree_pop_end && merge_pop_close == tree_pop_close
                                     && merge_pop_last == tree_pop_last));
    end
  end

  // Each group is proved in a task of its own, from all groups and the outputs
  // of the cycle before (held_before). One induction over every group at once
  // got no answer from the solvers.
  logic state_holds;
  logic held_before = 1'b1;

  assign state_holds = reset_holds && streams_hold && leaves_hold && losers_hold && pairs_hold;

  always_ff @(posedge clk) begin
    held_before <= state_holds && outputs_hold;
  end

  always_comb begin
    reset_invariant: assert (reset_holds);
    stream_invariant: assert (streams_hold);
    leaf_invariant: assert (leaves_hold);
    loser_invariant: assert (losers_hold);
`ifdef MERGE_HELD_BEFORE
    held_assumed: assume (held_before);
`endif
`ifdef MERGE_HELD_NOW
    state_assumed: assume (state_holds);
`endif
  end

  // one check for each pair of streams, so that the pairs can be proved in parts
  for (genvar e = 0; e < EXPERTS; e++) begin : first
    for (genvar f = e + 1; f < EXPERTS; f++) begin : second
      always_comb begin
        if (rst_n) begin
          pair_invariant: assert (pair_ordered[e][f]);
        end
      end
    end
  end

endmodule
