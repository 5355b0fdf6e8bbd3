`timescale 1ns/1ps

module cmb_tb;

  import cmb_tb_pkg::*;

  localparam int HISTORY = 1024;
  localparam int TRANSFERS = 8192;
  localparam int PASSES = 1024;
  localparam int RECORDS = 4096;
  localparam int TRACE_WORDS = 16384;
  localparam int SUM_LATENCY = 13;
  localparam int MESSAGES = 40;
  localparam int FIRST_TAKEN_CYCLE = 2;
  localparam int FIRST_CREDIT_CYCLE = 4;
  localparam int WINDOW_BEATS = 6;
  localparam int NO_RECORD = -1;

  typedef struct packed {
    logic [15:0] pass;
    logic [11:0] token;
    logic last;
    logic [15:0] gate;
    logic [511:0] data;
    logic no_credit;
    logic any_pass;
    logic after_done;
    logic [31:0] record;
  } beat_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [31:0] close;
    logic [11:0] token;
    logic last;
    logic [511:0] data;
    logic [31:0] record;
  } expect_t;

  typedef struct packed {
    logic [31:0] id;
    logic [1:0] kind;
    logic [31:0] cycle;
  } event_t;

  localparam logic [1:0] EVENT_ISSUED = 2'd0;
  localparam logic [1:0] EVENT_ACKED = 2'd1;
  localparam logic [1:0] EVENT_APPLIED = 2'd2;
  localparam logic [1:0] EVENT_LOST = 2'd3;

  localparam int TRANSFER_WAITING = 0;
  localparam int TRANSFER_ACKED = 1;
  localparam int TRANSFER_ABANDONED = 2;
  localparam int TRANSFER_UNCERTAIN = 3;

  // ports
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic row_valid;
  logic [511:0] row_data;
  logic [11:0] row_token;
  logic [2:0] row_expert;
  logic [15:0] row_gate;
  logic row_end;
  logic [7:0] credit_return;
  logic sum_valid;
  logic [511:0] sum_data;
  logic [11:0] sum_token;
  logic sum_end;
  logic sum_ready;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic [27:0] scan_in;
  logic [27:0] scan_out;

  cmb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_token     (row_token),
    .row_expert    (row_expert),
    .row_gate      (row_gate),
    .row_end       (row_end),
    .credit_return (credit_return),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .sum_token     (sum_token),
    .sum_end       (sum_end),
    .sum_ready     (sum_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run selection
  string test_name;
  int seed;
  bit dump_trace;
  real period_ns;
  real reg_period_ns;
  real reg_phase_ns;
  int misses;
  int kd;
  int row_columns;
  logic [63:0] random_state;

  // edge counters
  logic [31:0] cycle;
  logic [31:0] reg_cycle;
  logic reset_at_edge;
  logic reg_reset_at_edge;
  realtime core_release_time;
  int core_release_edge;

  // core reset tracking
  bit core_in_reset;
  bit outputs_judged;
  bit origin_set;
  bit load_seen;
  int load_origin;
  int reset_low_edge;
  int reset_high_edge;
  int owed_from;
  int session;
  logic [7:0] seen_credit [HISTORY];

  // sender
  beat_t plan [8][$];
  int credits [8];
  int round_robin;
  int ended_seen;
  int sender_idle;
  int gap_percent;
  bit garbage_in_reset;
  bit window_armed;
  beat_t window_beats [WINDOW_BEATS];
  logic [2:0] window_experts [WINDOW_BEATS];
  int credit_debt [8];
  int credits_unspent;
  int credits_returned;
  int credits_spent;
  logic sent_valid [HISTORY];
  logic [2:0] sent_expert [HISTORY];
  logic [11:0] sent_token [HISTORY];
  logic sent_last [HISTORY];
  logic [15:0] sent_gate [HISTORY];
  logic [511:0] sent_data [HISTORY];
  logic sent_on_credit [HISTORY];
  int sent_record [HISTORY];
  logic ready_driven [HISTORY];

  // throttle
  int ready_mode;
  int ready_low_percent;
  int ready_low_since;
  int ready_low_beats;
  int ready_low_most;

  // pass plan
  int plan_first;
  int plan_passes;
  int traffic_id;
  logic [7:0] plan_mask [PASSES];
  bit plan_write [PASSES];
  bit plan_zero_first [PASSES];
  bit plan_prime [PASSES];
  bit plan_after_reset [PASSES];
  int plan_rows [PASSES];
  bit mask_ready [PASSES];

  // key store model
  bit model_on;
  int model_first;
  logic [11:0] key_token [8][16];
  logic key_last [8][16];
  logic [15:0] key_gate [8][16];
  logic [511:0] key_data [8][16];
  int key_record [8][16];
  int key_head [8];
  int key_count [8];
  int key_ends [8];
  int stream [8];
  bit order_valid [8];
  logic [11:0] order_token [8];
  int owed [8];
  int owed_returned;

  // pass, mask and register model
  logic [15:0] model_pass;
  logic [7:0] active_mask;
  bit between;
  bit pending_valid;
  logic [7:0] pending_mask;
  logic [15:0] pending_pass;
  logic [7:0] next_mask_field;
  logic [15:0] next_pass_field;
  int rows_current;
  int rows_last;
  logic [3:0] error_flags;
  logic [7:0] error_experts;
  bit write_open;
  bit write_applied;
  int write_id;
  bit held_write_arrived;
  bit pending_stale;
  int model_cycle;
  int pending_arrival;
  int write_margin_least;
  int stream_waits;
  int write_loaded_at;
  int pass_end_at [PASSES];

  // review case R25
  bit dr10_reached;
  int dr10_end;
  int dr10_order [$];

  // open segment and expected beats
  int segment_count;
  logic [11:0] segment_token;
  logic [511:0] segment_rows [8];
  logic [15:0] segment_gates [8];
  int segment_record;
  expect_t expected [$];
  int sums_expected;
  logic [511:0] last_sum_data;
  logic [11:0] last_sum_token;
  logic last_sum_end;

  // register values by cycle, for reads
  logic [31:0] history_next [HISTORY];
  logic [31:0] history_active [HISTORY];
  logic [31:0] history_pass [HISTORY];
  logic [31:0] history_rows [HISTORY];
  logic [31:0] history_error [HISTORY];
  bit history_reset [HISTORY];

  // register port
  logic t_write [TRANSFERS];
  logic [7:0] t_address [TRANSFERS];
  logic [31:0] t_wdata [TRANSFERS];
  logic [31:0] t_rdata [TRANSFERS];
  int t_status [TRANSFERS];
  bit t_checked [TRANSFERS];
  int t_issue [TRANSFERS];
  int t_ack [TRANSFERS];
  int t_start [TRANSFERS];
  int t_done [TRANSFERS];
  int t_launch [TRANSFERS];
  realtime t_issue_time [TRANSFERS];
  bit t_reset_seen [TRANSFERS];
  bit t_held [TRANSFERS];
  realtime t_launch_time [TRANSFERS];
  bit t_after_reset [TRANSFERS];
  bit t_bound [TRANSFERS];
  int t_session [TRANSFERS];
  int transfer_count;
  int reg_jobs [$];
  event_t core_events [$];
  int read_checks [$];
  bit reg_active;
  int reg_current;
  int reg_free_at;
  bit reg_judged;
  int reg_release_edge;
  int reg_fall_edge;
  logic reg_ack_shown;
  int reg_latency_most;

  // figures
  int pass_first_credit;
  bit pass_waiting;
  int waiting_first;
  int waiting_rows;
  int credit_count_at [HISTORY];
  int pass_overhead_most;
  int passes_measured;
  int latency_most;
  int latency_least;
  int beats_seen;

  // reference records and the port trace
  logic [4743:0] segment_file [RECORDS];
  int record_count;
  logic [575:0] trace_file [TRACE_WORDS];
  int trace_count;
  int trace_next;
  bit trace_compare;
  int trace_origin;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random_word() % limit);
  endfunction

  function automatic void miss(string text);
    misses++;
    if (misses <= MESSAGES) begin
      $display("MISS cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int pass_slot(int pass);
    return ((pass % PASSES) + PASSES) % PASSES;
  endfunction

  // stimulus values

  // one random draw per statement, since the order of calls inside an expression is not fixed
  function automatic logic [15:0] random_element();
    logic sign;
    logic [7:0] exponent;
    logic [6:0] fraction;
    sign = random_word() % 2 == 1;
    if (random_below(100) < 2) begin
      return {sign, 15'd0};
    end
    exponent = 8'(112 + random_below(30));
    fraction = 7'(random_word());
    return {sign, exponent, fraction};
  endfunction

  function automatic logic [15:0] random_special();
    logic sign;
    logic [6:0] fraction;
    int kind;
    kind = random_below(10);
    sign = random_word() % 2 == 1;
    fraction = 7'(random_word());
    case (kind)
      0: return 16'h0000;
      1: return 16'h8000;
      2: return 16'h7f80;
      3: return 16'hff80;
      4: return {1'b0, 8'hff, fraction | 7'd1};
      5: return {sign, 8'h00, fraction | 7'd1};
      6: return {sign, 8'(250 + random_below(5)), fraction};
      7: return {sign, 8'(1 + random_below(4)), fraction};
      default: return {sign, 8'(100 + random_below(60)), fraction};
    endcase
  endfunction

  function automatic logic [15:0] random_gate();
    logic [7:0] exponent;
    exponent = 8'(110 + random_below(18));
    return {1'b0, exponent, 7'(random_word())};
  endfunction

  // the column count is a variable so that this loop is not unrolled into every caller
  function automatic logic [511:0] random_row(int special_percent);
    logic [511:0] row;
    row = '0;
    for (int column = 0; column < row_columns; column++) begin
      row[16 * column +: 16] = random_below(100) < special_percent ? random_special() : random_element();
    end
    return row;
  endfunction

  function automatic beat_t make_beat(int pass, int token, bit last);
    beat_t beat;
    beat = '0;
    beat.pass = 16'(pass);
    beat.token = 12'(token);
    beat.last = last;
    beat.gate = random_gate();
    beat.data = random_row(0);
    beat.record = 32'(NO_RECORD);
    return beat;
  endfunction

  // pass plans

  function automatic void clear_plan();
    for (int expert = 0; expert < 8; expert++) begin
      plan[expert].delete();
    end
    plan_first = int'(model_pass);
    plan_passes = plan_first;
  endfunction

  function automatic int new_pass(logic [7:0] mask);
    int pass;
    pass = plan_passes;
    plan_passes++;
    plan_mask[pass_slot(pass)] = mask;
    plan_write[pass_slot(pass)] = pass == 0 || plan_mask[pass_slot(pass - 1)] != mask;
    plan_zero_first[pass_slot(pass)] = 1'b0;
    plan_prime[pass_slot(pass)] = 1'b0;
    plan_after_reset[pass_slot(pass)] = 1'b0;
    plan_rows[pass_slot(pass)] = 0;
    mask_ready[pass_slot(pass)] = 1'b0;
    return pass;
  endfunction

  function automatic void close_pass(int pass, beat_t rows [8][$]);
    for (int expert = 0; expert < 8; expert++) begin
      if (rows[expert].size() > 0) begin
        rows[expert][rows[expert].size() - 1].last = 1'b1;
      end
      for (int index = 0; index < rows[expert].size(); index++) begin
        plan[expert].push_back(rows[expert][index]);
        plan_rows[pass_slot(pass)]++;
      end
    end
  endfunction

  // about row_target rows, segments of 1 to largest rows on random experts of the mask
  function automatic void add_pass(logic [7:0] mask, int row_target, int largest, int first_token, int step, int special_percent);
    beat_t rows [8][$];
    beat_t beat;
    int pass;
    int token;
    int total;
    int size;
    int pool [$];
    int pick;
    bit has_row [8];

    pass = new_pass(mask);
    token = first_token;
    total = 0;
    for (int expert = 0; expert < 8; expert++) begin
      has_row[expert] = 1'b0;
    end
    while (total < row_target && token < 4095) begin
      pool.delete();
      for (int expert = 0; expert < 8; expert++) begin
        if (mask[expert]) begin
          pool.push_back(expert);
        end
      end
      size = 1 + random_below(largest < pool.size() ? largest : pool.size());
      repeat (size) begin
        pick = random_below(pool.size());
        beat = make_beat(pass, token, 1'b0);
        beat.data = random_row(special_percent);
        rows[pool[pick]].push_back(beat);
        has_row[pool[pick]] = 1'b1;
        pool.delete(pick);
      end
      total += size;
      token += 1 + random_below(step);
    end
    if (token > 4095) begin
      token = 4095;
    end

    // every active expert needs a row in the pass
    for (int expert = 0; expert < 8; expert++) begin
      if (mask[expert] && !has_row[expert]) begin
        rows[expert].push_back(make_beat(pass, token, 1'b0));
      end
    end
    close_pass(pass, rows);
  endfunction

  // rows given as {expert, token} pairs, ascending per expert
  function automatic void add_rows(logic [7:0] mask, int row_experts [$], int row_tokens [$]);
    beat_t rows [8][$];
    int pass;
    pass = new_pass(mask);
    foreach (row_experts[index]) begin
      rows[row_experts[index]].push_back(make_beat(pass, row_tokens[index], 1'b0));
    end
    close_pass(pass, rows);
  endfunction

  function automatic int planned_beats();
    int count;
    count = 0;
    for (int expert = 0; expert < 8; expert++) begin
      count += plan[expert].size();
    end
    return count;
  endfunction

  // model

  function automatic void model_reset();
    for (int expert = 0; expert < 8; expert++) begin
      key_head[expert] = 0;
      key_count[expert] = 0;
      key_ends[expert] = 0;
      stream[expert] = STREAM_ROWS;
      order_valid[expert] = 1'b0;
      order_token[expert] = '0;
      owed[expert] = 0;
    end
    model_pass = '0;
    active_mask = '0;
    between = 1'b1;
    pending_valid = 1'b0;
    pending_mask = '0;
    pending_pass = '0;
    next_mask_field = '0;
    next_pass_field = '0;
    rows_current = 0;
    rows_last = 0;
    error_flags = '0;
    error_experts = '0;
    write_open = 1'b0;
    write_applied = 1'b0;
    segment_count = 0;
    segment_record = NO_RECORD;
  endfunction

  function automatic logic [13:0] key_of(int expert);
    int index;
    index = key_head[expert];
    case (stream[expert])
      STREAM_ROWS: return {2'b00, key_token[expert][index]};
      STREAM_MARKER: return {2'b01, 12'd0};
      default: return key_count[expert] > 0 ? {2'b10, key_token[expert][index]} : {2'b11, 12'd0};
    endcase
  endfunction

  function automatic bit present(int expert);
    return stream[expert] != STREAM_ROWS || key_count[expert] > 0;
  endfunction

  function automatic int winner_of(logic [7:0] mask);
    int winner;
    logic [13:0] least;
    if (mask == 8'h00) begin
      return -1;
    end
    winner = -1;
    least = '1;
    for (int expert = 0; expert < 8; expert++) begin
      if (mask[expert]) begin
        if (!present(expert)) begin
          return -1;
        end
        if (winner < 0 || key_of(expert) < least) begin
          winner = expert;
          least = key_of(expert);
        end
      end
    end
    return winner;
  endfunction

  function automatic logic [7:0] pops_with(logic [7:0] mask, bit ready);
    int winner;
    winner = winner_of(mask);
    if (winner >= 0 && stream[winner] == STREAM_ROWS && ready) begin
      return 8'd1 << winner;
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] owed_returns(int step, logic [7:0] popped);
    logic [7:0] returns;
    returns = 8'h00;
    if (step + 1 >= owed_from) begin
      for (int expert = 0; expert < 8; expert++) begin
        returns[expert] = owed[expert] > 0 && !popped[expert];
      end
    end
    return returns;
  endfunction

  // a mask write as it reaches the core
  function automatic void arrive_mask_write(logic [7:0] mask, logic [15:0] pass);
    logic [15:0] distance;
    pending_stale = 1'b0;
    distance = pass - model_pass;
    if ((distance == 16'd0 && !between) || distance[15]) begin
      error_flags[ERROR_MASK_LATE] = 1'b1;
      return;
    end
    pending_valid = 1'b1;
    pending_mask = mask;
    pending_pass = pass;
    pending_arrival = model_cycle;
    next_mask_field = mask;
    next_pass_field = pass;
    if (distance == 16'd0) begin
      active_mask = mask;
      pending_valid = 1'b0;
    end
  endfunction

  function automatic logic [31:0] model_register(logic [7:0] address);
    case (address)
      REG_MASK_NEXT: return {next_pass_field, 7'd0, pending_valid, next_mask_field};
      REG_MASK_ACTIVE: return {15'd0, between, 8'd0, active_mask};
      REG_PASS: return {16'd0, model_pass};
      REG_PASS_ROWS: return {16'(rows_current), 16'(rows_last)};
      REG_ERROR: return {16'd0, error_experts, 4'd0, error_flags};
      default: return 32'd0;
    endcase
  endfunction

  function automatic void record_history(int step, bit in_reset);
    int slot;
    slot = step % HISTORY;
    history_next[slot] = in_reset ? 32'd0 : model_register(REG_MASK_NEXT);
    history_active[slot] = in_reset ? 32'h0001_0000 : model_register(REG_MASK_ACTIVE);
    history_pass[slot] = in_reset ? 32'd0 : model_register(REG_PASS);
    history_rows[slot] = in_reset ? 32'd0 : model_register(REG_PASS_ROWS);
    history_error[slot] = in_reset ? 32'd0 : model_register(REG_ERROR);
    history_reset[slot] = in_reset;
  endfunction

  function automatic logic [31:0] history_value(logic [7:0] address, int step);
    int slot;
    slot = step % HISTORY;
    case (address)
      REG_MASK_NEXT: return history_next[slot];
      REG_MASK_ACTIVE: return history_active[slot];
      REG_PASS: return history_pass[slot];
      REG_PASS_ROWS: return history_rows[slot];
      default: return history_error[slot];
    endcase
  endfunction

  // a core register read may have sampled any cycle of its transfer
  function automatic void check_read(int id);
    bit found;
    bit zero_allowed;
    found = 1'b0;
    zero_allowed = t_reset_seen[id];
    for (int step = t_issue[id] - 1; step <= t_ack[id] + 1; step++) begin
      if (step >= 0) begin
        found |= history_value(t_address[id], step) == t_rdata[id];
        zero_allowed |= history_reset[step % HISTORY];
      end
    end
    if (!found && !(zero_allowed && t_rdata[id] == 32'd0)) begin
      miss($sformatf("read of 0x%02h in cycles %0d to %0d returned 0x%08h, expected 0x%08h",
                     t_address[id], t_issue[id], t_ack[id], t_rdata[id], history_value(t_address[id], t_ack[id])));
    end
  endfunction

  function automatic void core_event(event_t item);
    int id;
    id = int'(item.id);
    if (t_address[id] == REG_ERROR && t_write[id] && item.kind == EVENT_ACKED && (!t_reset_seen[id] || t_held[id])) begin
      error_flags = error_flags & ~t_wdata[id][3:0];
      error_experts = error_experts & ~t_wdata[id][15:8];
    end
    if (t_address[id] != REG_MASK_NEXT || !t_write[id]) begin
      return;
    end
    case (item.kind)
      EVENT_ISSUED: begin
        write_open = 1'b1;
        write_applied = 1'b0;
        write_id = id;
      end
      EVENT_ACKED: begin
        if (id == write_id && write_open && (!t_reset_seen[id] || t_held[id])) begin
          if (!write_applied) begin
            arrive_mask_write(t_wdata[id][7:0], t_wdata[id][31:16]);
          end
          write_open = 1'b0;

          // A write that started while rst_n was low is held by the port and reaches the core after the
          // release, so the traffic that follows meets its mask.
          if (t_held[id]) begin
            held_write_arrived = 1'b1;
            pending_stale = pending_valid;
          end
        end
      end
      EVENT_APPLIED: begin
        if (id == write_id && write_open && !write_applied) begin
          arrive_mask_write(t_wdata[id][7:0], t_wdata[id][31:16]);
        end
        write_open = 1'b0;
      end
      default: begin
        if (id == write_id) begin
          write_open = 1'b0;
        end
      end
    endcase
  endfunction

  function automatic void expect_beat(int step, bit last);
    expect_t item;
    logic [511:0] rows [8];
    logic [15:0] gates [8];
    item.cycle = 32'(step + SUM_LATENCY);
    item.close = 32'(step);
    item.token = segment_token;
    item.last = last;
    rows = segment_rows;
    gates = segment_gates;
    item.data = segment_sum(segment_count, rows, gates);
    item.record = 32'(segment_record);
    if (segment_record != NO_RECORD && segment_file[segment_record][511:0] != item.data) begin
      miss($sformatf("record %0d: the two reference models disagree, bench %h, file %h",
                     segment_record, item.data, segment_file[segment_record][511:0]));
    end
    expected.push_back(item);
    sums_expected++;
  endfunction

  // Review case R25: pass 0 ends under 0xfb with 0xff pending for pass 1 and expert 7 ending it. The other
  // experts hold heads of pass 1 with tokens 1 to 6, and expert 2, out of pass 0, holds token 9.
  function automatic bit dr10_state(int ending);
    int heads [8] = '{1, 2, 9, 3, 4, 5, 6, 6};
    if (model_pass != 16'd0 || active_mask != 8'hfb || ending != 7
        || !pending_valid || pending_pass != 16'd1 || pending_mask != 8'hff) begin
      return 1'b0;
    end
    for (int expert = 0; expert < 8; expert++) begin
      if (key_count[expert] == 0 || key_token[expert][key_head[expert]] != 12'(heads[expert])) begin
        return 1'b0;
      end
      for (int entry = 1; entry < key_count[expert]; entry++) begin
        if (key_token[expert][(key_head[expert] + entry) % 16] <= 12'd9) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // the first eight pop credits after the R25 pass end, as the ports show them
  function automatic void dr10_pops(int step, logic [7:0] lines);
    int order [8] = '{0, 1, 3, 4, 5, 6, 7, 2};
    string seen_text;
    string expected_text;
    bit wrong;
    if (dr10_order.size() >= 8) begin
      return;
    end
    for (int expert = 0; expert < 8; expert++) begin
      if (lines[expert]) begin
        dr10_order.push_back(expert);
      end
    end
    if (dr10_order.size() < 8 && step < dr10_end + 40) begin
      return;
    end
    wrong = dr10_order.size() < 8;
    seen_text = "";
    expected_text = "";
    for (int index = 0; index < 8; index++) begin
      expected_text = {expected_text, $sformatf(" %0d", order[index])};
      if (index < dr10_order.size()) begin
        seen_text = {seen_text, $sformatf(" %0d", dr10_order[index])};
        wrong |= dr10_order[index] != order[index];
      end
    end
    if (wrong) begin
      miss($sformatf("R25: the heads of pass 1 popped from experts%s, expected%s (token 1 first, token 9 of expert 2 last)",
                     seen_text, expected_text));
    end
    while (dr10_order.size() < 8) begin
      dr10_order.push_back(-1);
    end
  endfunction

  // one core cycle, run a cycle late so that the credits it caused are already seen
  function automatic void model_step(int step);
    int winner;
    logic [7:0] popped;
    logic [7:0] returns;
    logic [7:0] seen;
    logic [7:0] hoped;
    bit ready;
    bit close;
    bit last;
    bit pass_end;
    int index;
    int expert;
    int slot;
    logic [11:0] token;
    int count_before;
    int ends_before;
    int stream_before;

    model_cycle = step;
    record_history(step, 1'b0);
    ready = ready_driven[(step - 1) % HISTORY];
    seen = seen_credit[(step + 1) % HISTORY];

    // register transfers as the core sees them
    while (core_events.size() > 0 && int'(core_events[0].cycle) <= step) begin
      core_event(core_events.pop_front());
    end
    while (read_checks.size() > 0 && t_ack[read_checks[0]] + 1 <= step) begin
      check_read(read_checks.pop_front());
    end

    // a write for the current pass may reach the core in any cycle of its transfer
    if (write_open && !write_applied && between && t_wdata[write_id][31:16] == model_pass) begin
      hoped = pops_with(t_wdata[write_id][7:0], ready);
      if (hoped != 8'h00 && (hoped | owed_returns(step, hoped)) == seen
          && (pops_with(active_mask, ready) | owed_returns(step, pops_with(active_mask, ready))) != seen) begin
        arrive_mask_write(t_wdata[write_id][7:0], t_wdata[write_id][31:16]);
        write_applied = 1'b1;
        write_loaded_at = step - 1;
      end
    end

    // input checks see the key store as it was before this cycle's pop
    slot = (step - 1) % HISTORY;
    expert = int'(sent_expert[slot]);
    count_before = key_count[expert];
    ends_before = key_ends[expert];
    stream_before = stream[expert];

    // the trace counts from the first cycle with a mask in the merge
    if (!load_seen && active_mask != 8'h00) begin
      load_seen = 1'b1;
      load_origin = step;
    end

    // merge
    popped = 8'h00;
    pass_end = 1'b0;
    winner = winner_of(active_mask);
    if (winner < 0 && active_mask != 8'h00 && int'(model_pass) < plan_passes) begin
      stream_waits++;
    end
    if (winner >= 0 && stream[winner] == STREAM_ROWS && ready) begin
      index = key_head[winner];
      token = key_token[winner][index];
      close = 1'b1;
      last = key_last[winner][index];
      for (int other = 0; other < 8; other++) begin
        if (other != winner && active_mask[other] && stream[other] == STREAM_ROWS) begin
          last = 1'b0;
          if (key_token[other][key_head[other]] == token) begin
            close = 1'b0;
          end
        end
      end
      if (segment_count > 0 && segment_token != token) begin
        miss($sformatf("bench model: token %0d popped inside the segment of token %0d", token, segment_token));
      end
      segment_token = token;
      segment_rows[segment_count] = key_data[winner][index];
      segment_gates[segment_count] = key_gate[winner][index];
      segment_record = key_record[winner][index];
      segment_count++;
      if (close) begin
        expect_beat(step, last);
        segment_count = 0;
        segment_record = NO_RECORD;
      end
      popped[winner] = 1'b1;
      key_head[winner] = (index + 1) % 16;
      key_count[winner]--;
      if (key_last[winner][index]) begin
        key_ends[winner]--;
        stream[winner] = STREAM_MARKER;
      end
      rows_current++;
      between = 1'b0;
    end else if (winner >= 0 && stream[winner] == STREAM_MARKER) begin
      stream[winner] = STREAM_DONE;
      pass_end = 1'b1;
      for (int other = 0; other < 8; other++) begin
        if (active_mask[other] && stream[other] == STREAM_MARKER) begin
          pass_end = 1'b0;
        end
      end
    end else if (winner >= 0 && stream[winner] == STREAM_DONE) begin
      miss($sformatf("bench model: expert %0d won in the done state", winner));
    end

    // credits shown in the next cycle, a pop first and then any owed credit
    returns = owed_returns(step, popped);
    for (int other = 0; other < 8; other++) begin
      if (returns[other]) begin
        owed[other]--;
        owed_returned++;
      end
    end
    if ((popped | returns) != seen) begin
      miss($sformatf("credit_return 0x%02h in cycle %0d, expected 0x%02h (pops 0x%02h, owed credits 0x%02h)",
                     seen, step + 1, popped | returns, popped, returns));
    end
    if (dr10_reached && step > dr10_end) begin
      dr10_pops(step, seen & ~returns);
    end

    // input stage, for the beat at the ports in the cycle before
    if (step - 1 >= model_first + FIRST_TAKEN_CYCLE && sent_valid[slot]) begin
      if (count_before >= kd) begin
        error_flags[ERROR_FULL] = 1'b1;
        error_experts[expert] = 1'b1;
      end else if (ends_before >= 2 || (ends_before >= 1 && stream_before != STREAM_ROWS)) begin
        error_flags[ERROR_AHEAD] = 1'b1;
        error_experts[expert] = 1'b1;
        owed[expert] += int'(sent_on_credit[slot]);
      end else if (order_valid[expert] && sent_token[slot] <= order_token[expert]) begin
        error_flags[ERROR_ORDER] = 1'b1;
        error_experts[expert] = 1'b1;
        owed[expert] += int'(sent_on_credit[slot]);
      end else begin
        index = (key_head[expert] + key_count[expert]) % 16;
        key_token[expert][index] = sent_token[slot];
        key_last[expert][index] = sent_last[slot];
        key_gate[expert][index] = sent_gate[slot];
        key_data[expert][index] = sent_data[slot];
        key_record[expert][index] = sent_record[slot];
        key_count[expert]++;
        key_ends[expert] += int'(sent_last[slot]);
        order_valid[expert] = !sent_last[slot];
        order_token[expert] = sent_token[slot];
      end
    end

    // pass end, and the pending mask of the pass that starts
    if (pass_end) begin
      pass_end_at[pass_slot(int'(model_pass))] = step;
      if (!dr10_reached && dr10_state(winner)) begin
        dr10_reached = 1'b1;
        dr10_end = step;
      end
      model_pass++;
      rows_last = rows_current;
      rows_current = 0;
      between = 1'b1;
      for (int other = 0; other < 8; other++) begin
        stream[other] = STREAM_ROWS;
      end
    end
    if (pending_valid && pending_pass == model_pass && between) begin
      if (step - pending_arrival < write_margin_least) begin
        write_margin_least = step - pending_arrival;
      end
      active_mask = pending_mask;
      pending_valid = 1'b0;
    end
  endfunction

  // core side, once a cycle at the falling edge

  function automatic void freeze_model(int edge_index);
    model_on = 1'b0;
    core_in_reset = 1'b1;
    reset_low_edge = edge_index;
    while (expected.size() > 0 && int'(expected[expected.size() - 1].cycle) > edge_index) begin
      void'(expected.pop_back());
    end
    model_reset();
    core_events.delete();
    session++;
    held_write_arrived = 1'b0;
    pending_stale = 1'b0;

    // rows not yet sent belong to the traffic that the reset ended
    for (int expert = 0; expert < 8; expert++) begin
      plan[expert].delete();
    end
  endfunction

  // a core reset owes every expert KEY_DEPTH credits, returned from cycle 3
  function automatic void restart_model(int edge_index);
    core_in_reset = 1'b0;
    reset_high_edge = edge_index;
    model_reset();
    for (int expert = 0; expert < 8; expert++) begin
      owed[expert] = kd;
    end
    owed_from = edge_index + 3;
    model_on = 1'b1;
    model_first = edge_index;
    ended_seen = 0;
    pass_first_credit = -1;
    pass_waiting = 1'b0;
    expected.delete();
    core_events.delete();
    if (reg_active && t_held[reg_current] && t_done[reg_current] < 0 && t_write[reg_current] && t_address[reg_current] == REG_MASK_NEXT) begin
      core_events.push_back('{id: 32'(reg_current), kind: EVENT_ISSUED, cycle: 32'(edge_index)});
    end
    if (!origin_set) begin
      trace_origin = edge_index;
      origin_set = 1'b1;
    end
  endfunction

  // A record's cycle counts from the core's reset release until the first mask loads, and from that load
  // after it (bit 532 set), because the load waits on the register port, whose clock is not tied to clk.
  function automatic logic [32:0] trace_position(logic [575:0] word);
    return {word[532], word[575:544]};
  endfunction

  function automatic string origin_name(bit after_load);
    if (after_load) begin
      return " from the mask load";
    end
    return "";
  endfunction

  function automatic void trace_ports(int now);
    logic [575:0] word;
    bit after_load;
    int count;
    if (core_in_reset || !(credit_return != 8'h00 || sum_valid)) begin
      return;
    end
    after_load = load_seen && now > load_origin;
    count = after_load ? now - load_origin : now - trace_origin;
    word = {32'(count), credit_return, 3'd0, after_load, 3'd0, sum_valid, 3'd0, sum_end, sum_token, sum_valid ? sum_data : 512'd0};
    if (dump_trace) begin
      $display("TRACE %h", word);
    end
    if (!trace_compare) begin
      return;
    end
    if (trace_next >= trace_count) begin
      miss($sformatf("trace: cycle %0d%s shows credits 0x%02h and sum_valid %0d after the last record",
                     count, origin_name(after_load), credit_return, sum_valid));
    end else if (trace_file[trace_next] != word) begin
      miss($sformatf("trace: record %0d has cycle %0d%s credits 0x%02h sum_valid %0d token %0d end %0d, seen cycle %0d%s credits 0x%02h sum_valid %0d token %0d end %0d%s",
                     trace_next, trace_file[trace_next][575:544], origin_name(trace_file[trace_next][532]),
                     trace_file[trace_next][543:536], trace_file[trace_next][528], trace_file[trace_next][523:512],
                     trace_file[trace_next][524], count, origin_name(after_load), credit_return, sum_valid,
                     sum_token, sum_end, trace_file[trace_next][511:0] != word[511:0] ? ", and the data differs" : ""));
      while (trace_next < trace_count && trace_position(trace_file[trace_next]) <= trace_position(word)) begin
        trace_next++;
      end
    end else begin
      trace_next++;
    end
  endfunction

  function automatic void check_outputs(int now);
    expect_t item;
    int latency;

    if (!outputs_judged) begin
      if (!(core_in_reset && now >= reset_low_edge + 5)) begin
        return;
      end
      outputs_judged = 1'b1;
    end
    trace_ports(now);

    // quiet while the core is in reset
    if (core_in_reset && now > reset_low_edge) begin
      if (now >= reset_low_edge + 4) begin
        if (credit_return != 8'h00) begin
          miss($sformatf("credit_return 0x%02h while the core is in reset", credit_return));
        end
        if (sum_valid) begin
          miss("sum_valid while the core is in reset");
        end
      end
      if (now >= reset_low_edge + 5) begin
        if (sum_data != '0 || sum_token != '0 || sum_end) begin
          miss("sum_data, sum_token or sum_end not 0 while the core is in reset");
        end
        last_sum_data = '0;
        last_sum_token = '0;
        last_sum_end = 1'b0;
      end
      return;
    end
    if (now == reset_high_edge && credit_return != 8'h00) begin
      miss($sformatf("credit_return 0x%02h in the cycle the core reset ends", credit_return));
    end

    // sum beats in order, each 13 cycles after its segment closed
    while (expected.size() > 0 && int'(expected[0].cycle) + 3 < now) begin
      item = expected.pop_front();
      miss($sformatf("no sum beat for token %0d, expected in cycle %0d", item.token, item.cycle));
    end
    if (sum_valid) begin
      beats_seen++;
      if (expected.size() == 0) begin
        miss($sformatf("sum beat for token %0d that the bench did not expect", sum_token));
      end else begin
        item = expected.pop_front();
        latency = now - int'(item.close);
        latency_most = latency > latency_most ? latency : latency_most;
        latency_least = latency < latency_least ? latency : latency_least;
        if (int'(item.cycle) != now) begin
          miss($sformatf("sum beat for token %0d in cycle %0d, expected in cycle %0d", sum_token, now, item.cycle));
        end
        if (sum_token != item.token || sum_end != item.last) begin
          miss($sformatf("sum beat with token %0d end %0d, expected token %0d end %0d", sum_token, sum_end, item.token, item.last));
        end
        if (sum_data != item.data) begin
          miss($sformatf("sum of token %0d is %h, expected %h", item.token, sum_data, item.data));
        end
        if (int'(item.record) != NO_RECORD && sum_data != segment_file[int'(item.record)][511:0]) begin
          miss($sformatf("record %0d: the sum differs from the one in the file", item.record));
        end
      end
      if (sum_end) begin
        ended_seen++;
      end
      last_sum_data = sum_data;
      last_sum_token = sum_token;
      last_sum_end = sum_end;
    end else if (sum_data != last_sum_data || sum_token != last_sum_token || sum_end != last_sum_end) begin
      miss("sum_data, sum_token or sum_end changed while sum_valid is low");
      last_sum_data = sum_data;
      last_sum_token = sum_token;
      last_sum_end = sum_end;
    end

    // beats after sum_ready fell
    if (ready_low_since >= 0 && sum_valid) begin
      ready_low_beats++;
      if (now > ready_low_since + SUM_LATENCY) begin
        miss($sformatf("sum beat %0d cycles after sum_ready fell", now - ready_low_since));
      end
    end
  endfunction

  function automatic void pass_interval(int first_of_next, int first, int rows);
    passes_measured++;
    if (first_of_next - first - rows > pass_overhead_most) begin
      pass_overhead_most = first_of_next - first - rows;
    end
  endfunction

  // pass intervals from the credits: a pass's last pop is seen 12 cycles before its sum_end beat
  function automatic void measure_passes(int now);
    int bits;
    int last_pop;
    int rows;
    int next;
    bits = 0;
    for (int expert = 0; expert < 8; expert++) begin
      bits += int'(credit_return[expert]);
    end
    credit_count_at[now % HISTORY] = bits;
    if (core_in_reset || now < owed_from + kd) begin
      return;
    end
    if (pass_waiting && bits > 0) begin
      pass_interval(now, waiting_first, waiting_rows);
      pass_waiting = 1'b0;
      pass_first_credit = now;
    end else if (pass_first_credit < 0 && !pass_waiting && bits > 0) begin
      pass_first_credit = now;
    end
    if (sum_valid && sum_end && pass_first_credit >= 0) begin
      last_pop = now - (SUM_LATENCY - 1);
      rows = 0;
      next = -1;
      for (int step = pass_first_credit; step <= now; step++) begin
        if (step <= last_pop) begin
          rows += credit_count_at[step % HISTORY];
        end else if (next < 0 && credit_count_at[step % HISTORY] > 0) begin
          next = step;
        end
      end
      if (next >= 0) begin
        pass_interval(next, pass_first_credit, rows);
        pass_first_credit = next;
      end else begin
        pass_waiting = 1'b1;
        waiting_first = pass_first_credit;
        waiting_rows = rows;
        pass_first_credit = -1;
      end
    end
  endfunction

  function automatic bit sendable(int expert, int now);
    beat_t beat;
    if (plan[expert].size() == 0) begin
      return 1'b0;
    end
    beat = plan[expert][0];
    if (!beat.no_credit && credits[expert] == 0) begin
      return 1'b0;
    end
    if (!beat.any_pass && (int'(beat.pass) > ended_seen + 1 || !mask_ready[pass_slot(int'(beat.pass))])) begin
      return 1'b0;
    end
    if (beat.after_done && !(model_pass >= beat.pass || (model_pass + 16'd1 == beat.pass && stream[expert] == STREAM_DONE))) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // beats around a core reset: one in the reset, one in each cycle from 0 to 4 after it
  function automatic void offer_window_beat(int now, int index);
    int slot;
    int expert;
    slot = now % HISTORY;
    expert = int'(window_experts[index]);
    row_valid = 1'b1;
    row_expert = window_experts[index];
    row_token = window_beats[index].token;
    row_gate = window_beats[index].gate;
    row_data = window_beats[index].data;
    row_end = window_beats[index].last;
    sent_valid[slot] = 1'b1;
    sent_expert[slot] = window_experts[index];
    sent_token[slot] = window_beats[index].token;
    sent_last[slot] = window_beats[index].last;
    sent_gate[slot] = window_beats[index].gate;
    sent_data[slot] = window_beats[index].data;
    sent_on_credit[slot] = !window_beats[index].no_credit;
    sent_record[slot] = NO_RECORD;
    if (!window_beats[index].no_credit) begin
      if (credits[expert] == 0) begin
        miss($sformatf("expert %0d holds no credit in cycle %0d after the core reset", expert, now - reset_high_edge));
      end
      credits[expert]--;
      credits_spent++;
    end else if (!core_in_reset && now - reset_high_edge >= FIRST_TAKEN_CYCLE) begin

      // a beat stored without a credit returns one when it pops, which the sender keeps back
      credit_debt[expert]++;
      credits_unspent++;
    end
  endfunction

  function automatic void send(int now);
    int slot;
    int chosen;
    beat_t beat;

    slot = now % HISTORY;
    sent_valid[slot] = 1'b0;
    sent_on_credit[slot] = 1'b0;
    row_valid = 1'b0;
    row_end = 1'b0;

    // the interface clears its credits with rst_n
    if (!rst_n) begin
      for (int expert = 0; expert < 8; expert++) begin
        credits[expert] = 0;
        credit_debt[expert] = 0;
      end
      if (garbage_in_reset && random_below(2) == 1) begin
        row_valid = 1'b1;
        row_expert = 3'(random_below(8));
        row_token = 12'(random_word());
        row_gate = random_gate();
        row_data = random_row(0);
        row_end = random_below(4) == 0;
      end
      if (window_armed && now == reset_low_edge + 8) begin
        offer_window_beat(now, 0);
      end
      return;
    end

    chosen = -1;
    if (window_armed && !core_in_reset && now - reset_high_edge <= FIRST_CREDIT_CYCLE) begin
      offer_window_beat(now, 1 + now - reset_high_edge);
      window_armed = now - reset_high_edge < FIRST_CREDIT_CYCLE;
    end else if (!(gap_percent > 0 && random_below(100) < gap_percent)) begin
      for (int offset = 0; offset < 8; offset++) begin
        if (chosen < 0 && sendable((round_robin + offset) % 8, now)) begin
          chosen = (round_robin + offset) % 8;
        end
      end
    end
    if (chosen >= 0) begin
      beat = plan[chosen].pop_front();
      round_robin = (chosen + 1) % 8;
      if (!beat.no_credit) begin
        credits[chosen]--;
        credits_spent++;
      end
      row_valid = 1'b1;
      row_expert = 3'(chosen);
      row_token = beat.token;
      row_gate = beat.gate;
      row_data = beat.data;
      row_end = beat.last;
      sent_valid[slot] = 1'b1;
      sent_expert[slot] = 3'(chosen);
      sent_token[slot] = beat.token;
      sent_last[slot] = beat.last;
      sent_gate[slot] = beat.gate;
      sent_data[slot] = beat.data;
      sent_on_credit[slot] = !beat.no_credit;
      sent_record[slot] = int'(beat.record);
      sender_idle = 0;
    end else begin
      sender_idle++;
    end

    // a credit shown now can be used from the next cycle
    for (int expert = 0; expert < 8; expert++) begin
      if (credit_return[expert] && credit_debt[expert] > 0) begin
        credit_debt[expert]--;
        credits_returned++;
      end else if (credit_return[expert]) begin
        credits[expert]++;
        credits_returned++;
        if (credits[expert] > kd) begin
          miss($sformatf("expert %0d holds %0d credits, more than KEY_DEPTH", expert, credits[expert]));
          credits[expert] = kd;
        end
      end
    end
  endfunction

  function automatic void drive_ready(int now);
    bit ready;
    case (ready_mode)
      1: ready = 1'b0;
      2: ready = ready_driven[(now - 1) % HISTORY] ? random_below(100) >= ready_low_percent : random_below(100) < 30;
      default: ready = 1'b1;
    endcase
    if (!ready && ready_low_since < 0) begin
      ready_low_since = now;
      ready_low_beats = 0;
    end else if (ready) begin
      if (ready_low_since >= 0 && ready_low_beats > ready_low_most) begin
        ready_low_most = ready_low_beats;
      end
      ready_low_since = -1;
    end
    sum_ready = ready;
    ready_driven[now % HISTORY] = ready;
  endfunction

  task automatic core_step();
    int now;
    now = int'(cycle);
    seen_credit[now % HISTORY] = credit_return;

    if (model_on && now - 1 >= model_first) begin
      model_step(now - 1);
    end else if (now > 0) begin
      record_history(now - 1, 1'b1);
    end
    if (!reset_at_edge && !core_in_reset) begin
      freeze_model(now);
    end else if (reset_at_edge && core_in_reset) begin
      restart_model(now);
    end

    check_outputs(now);
    if (outputs_judged) begin
      measure_passes(now);
    end
    send(now);
    drive_ready(now);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_at_edge <= rst_n;
  end

  // a clock that starts high falls at time zero, before the bench has set itself up
  always @(negedge clk) begin
    if ($realtime > 0.5) begin
      core_step();
    end
  end

  // register port, once a reg_clk cycle at the falling edge

  task automatic reg_step();
    int now;
    int id;
    int limit;
    now = int'(reg_cycle);
    reg_ack_shown = reg_ack;
    if (!reg_judged && reg_release_edge >= 0 && now >= reg_release_edge) begin
      reg_judged = 1'b1;
    end
    if (reg_judged && !reg_ack && reg_rdata != 32'd0) begin
      miss($sformatf("reg_rdata is 0x%08h while reg_ack is low", reg_rdata));
    end

    // a transfer in flight when reg_rst_n falls is abandoned
    if (!reg_rst_n) begin
      if (reg_active) begin
        t_status[reg_current] = TRANSFER_ABANDONED;
        t_ack[reg_current] = int'(cycle);
        reg_active = 1'b0;
      end
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
      return;
    end
    if (reg_active && !rst_n) begin
      t_reset_seen[reg_current] = 1'b1;
    end

    if (reg_ack && reg_judged) begin
      if (!reg_active || t_done[reg_current] >= 0) begin
        miss("reg_ack with no transfer waiting for it");
      end else begin
        id = reg_current;
        t_done[id] = now;
        t_rdata[id] = reg_rdata;
        t_ack[id] = int'(cycle);
        if (now - t_start[id] > reg_latency_most && !t_reset_seen[id] && !t_after_reset[id]) begin
          reg_latency_most = now - t_start[id];
        end
        if (t_address[id] == REG_ID || t_address[id] == REG_CONFIG) begin
          if (!t_after_reset[id] && now != t_start[id] + 1) begin
            miss($sformatf("port register 0x%02h answered %0d reg_clk cycles after its request, not 1", t_address[id], now - t_start[id]));
          end
          if (!t_write[id] && reg_rdata != (t_address[id] == REG_ID ? ID_VALUE : {8'd0, 8'd32, 4'd0, 4'd8, 3'd0, 5'(kd)})) begin
            miss($sformatf("read of 0x%02h returned 0x%08h", t_address[id], reg_rdata));
          end
        end else if (t_address[id] > REG_ERROR || t_address[id][1:0] != 2'b00) begin
          if (!t_write[id] && reg_rdata != 32'd0) begin
            miss($sformatf("read of the unlisted address 0x%02h returned 0x%08h", t_address[id], reg_rdata));
          end
        end else begin
          // no port accepts a transfer while the logic behind it is in reset
          if (t_held[id] && !(core_release_time > t_launch_time[id] && $realtime > core_release_time + 2.0 * reg_period_ns)) begin
            miss($sformatf("core register 0x%02h: a transfer that started while rst_n was low was acknowledged before the core's release reached the register port",
                           t_address[id]));
          end
          limit = t_reset_seen[id] || t_after_reset[id] ? 10 : 6;
          // an access held through a core reset is answered within 6 cycles once the release has
          // crossed, which is at most 3 reg_clk cycles after rst_n rises
          if (t_reset_seen[id] && core_release_edge + 8 - t_start[id] > limit) begin
            limit = core_release_edge + 8 - t_start[id];
          end
          if (now - t_start[id] > limit) begin
            miss($sformatf("core register 0x%02h answered %0d reg_clk cycles after its request", t_address[id], now - t_start[id]));
          end
          if (!t_write[id] && t_checked[id]) begin
            read_checks.push_back(id);
          end
        end
        if (t_write[id] && (t_address[id] == REG_MASK_NEXT || t_address[id] == REG_ERROR)) begin
          core_events.push_back('{id: 32'(id), kind: EVENT_ACKED, cycle: cycle});
        end
        reg_free_at = now + 1;
      end
    end

    if (reg_active && t_done[reg_current] < 0 && now - t_start[reg_current] > 20) begin
      miss($sformatf("register transfer to 0x%02h not answered after 20 reg_clk cycles", t_address[reg_current]));
      t_status[reg_current] = TRANSFER_ABANDONED;
      t_ack[reg_current] = int'(cycle);
      reg_active = 1'b0;
      reg_req = 1'b0;
    end

    // the requester changes its request at the edge that samples reg_ack
    if (reg_active && t_done[reg_current] >= 0 && now >= reg_free_at) begin
      t_status[reg_current] = t_reset_seen[reg_current] ? TRANSFER_UNCERTAIN : TRANSFER_ACKED;
      reg_active = 1'b0;
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
    end
    // a mask write queued before a core reset belongs to traffic that the reset ended
    while (!reg_active && reg_jobs.size() > 0 && t_bound[reg_jobs[0]] && t_session[reg_jobs[0]] != session) begin
      t_status[reg_jobs[0]] = TRANSFER_ABANDONED;
      void'(reg_jobs.pop_front());
    end
    if (!reg_active && now >= reg_free_at && reg_jobs.size() > 0) begin
      id = reg_jobs.pop_front();
      reg_current = id;
      reg_active = 1'b1;
      t_start[id] = now;
      t_issue[id] = int'(cycle);
      t_issue_time[id] = $realtime;
      t_reset_seen[id] = !rst_n || $realtime < core_release_time + 4.0 * reg_period_ns;
      t_after_reset[id] = reg_release_edge >= 0 && now <= reg_release_edge + 2;
      reg_req = 1'b1;
      reg_write = t_write[id];
      reg_addr = t_address[id];
      reg_wdata = t_wdata[id];
      if (t_write[id] && t_address[id] == REG_MASK_NEXT) begin
        core_events.push_back('{id: 32'(id), kind: EVENT_ISSUED, cycle: cycle});
      end
    end
  endtask

  // reg_ack stays low while reg_rst_n is low and until its synchronizer releases.
  // It is judged as the requester sees it, at the rising edge, since the reset
  // pin may fall between the falling-edge sample and that edge.
  // the edge that samples a new request, from which its crossing to the core is counted
  always @(posedge reg_clk) begin
    if (reg_active && t_launch[reg_current] < 0) begin
      t_launch[reg_current] = int'(cycle);
      t_launch_time[reg_current] = $realtime;
      t_held[reg_current] = !rst_n;
    end
    if (reg_judged && reg_ack && !reg_rst_n) begin
      miss($sformatf("reg_ack high at reg_clk edge %0d, the edge %0d after reg_rst_n fell", reg_cycle + 1, int'(reg_cycle) + 1 - reg_fall_edge));
    end else if (reg_judged && reg_ack && int'(reg_cycle) + 1 <= reg_release_edge + 1) begin
      miss($sformatf("reg_ack high at reg_clk edge %0d, %0d edges after reg_rst_n rose, before its synchronizer releases",
                     reg_cycle + 1, int'(reg_cycle) + 1 - reg_release_edge));
    end
    reg_cycle <= reg_cycle + 1;
    reg_reset_at_edge <= reg_rst_n;
  end

  always @(posedge reg_rst_n) begin
    reg_release_edge = int'(reg_cycle) + 1;
  end

  always @(negedge reg_rst_n) begin
    reg_fall_edge = int'(reg_cycle);
  end

  always @(posedge rst_n) begin
    core_release_time = $realtime;
    core_release_edge = int'(reg_cycle) + 1;
  end

  always @(negedge reg_clk) begin
    if ($realtime > 0.5) begin
      reg_step();
    end
  end

  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          input bit checked, output logic [31:0] rdata, output int status, input bit bound = 1'b0);
    int id;
    id = transfer_count % TRANSFERS;
    transfer_count++;
    t_bound[id] = bound;
    t_session[id] = session;
    t_write[id] = write;
    t_address[id] = address;
    t_wdata[id] = data;
    t_rdata[id] = '0;
    t_status[id] = TRANSFER_WAITING;
    t_checked[id] = checked;
    t_done[id] = -1;
    t_launch[id] = -1;
    t_issue[id] = 0;
    t_ack[id] = 0;
    t_reset_seen[id] = 1'b0;
    t_held[id] = 1'b0;
    reg_jobs.push_back(id);
    do begin
      @(posedge reg_clk);
    end while (t_status[id] == TRANSFER_WAITING);
    rdata = t_rdata[id];
    status = t_status[id];
  endtask

  task automatic reg_write_to(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int status;
    transfer(1'b1, address, data, 1'b1, rdata, status);
  endtask

  task automatic reg_read_from(input logic [7:0] address, output logic [31:0] rdata);
    int status;
    transfer(1'b0, address, 32'd0, 1'b1, rdata, status);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    int status;
    transfer(1'b0, address, 32'd0, 1'b1, rdata, status);
    if (status == TRANSFER_ABANDONED) begin
      miss($sformatf("read of 0x%02h did not complete", address));
    end else if (rdata != value && !(status == TRANSFER_UNCERTAIN && rdata == 32'd0)) begin
      miss($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", address, rdata, value));
    end
  endtask

  // a MASK_NEXT write, repeated until it is known to have reached the core
  task automatic mask_write(input int pass, input logic [7:0] mask);
    logic [31:0] rdata;
    int status;
    int id;
    int start_session;
    start_session = session;
    for (int tries = 0; tries < 8; tries++) begin
      id = transfer_count % TRANSFERS;
      transfer(1'b1, REG_MASK_NEXT, {16'(pass), 8'd0, mask}, 1'b1, rdata, status, 1'b1);
      if (status == TRANSFER_ACKED || session != start_session) begin
        return;
      end

      // the read shows whether the write reached the core before the reset
      transfer(1'b0, REG_MASK_NEXT, 32'd0, 1'b0, rdata, status, 1'b1);
      if (session != start_session) begin
        return;
      end
      if (status == TRANSFER_ACKED && rdata[7:0] == mask && rdata[31:16] == 16'(pass)) begin
        core_events.push_back('{id: 32'(id), kind: EVENT_APPLIED, cycle: cycle});
        return;
      end
      core_events.push_back('{id: 32'(id), kind: EVENT_LOST, cycle: cycle});
    end
    miss($sformatf("the MASK_NEXT write for pass %0d never reached the core", pass));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) begin
      @(posedge reg_clk);
    end
  endtask

  // writes each pass's mask once the one before has loaded, and the rows of a pass wait for its mask
  task automatic mask_agent(input int own_traffic);
    int start_session;
    int pass;
    start_session = session;
    pass = plan_first;
    while (session == start_session && traffic_id == own_traffic) begin
      if (pass >= plan_passes) begin
        @(posedge clk);
      end else if (!plan_write[pass_slot(pass)] && !plan_zero_first[pass_slot(pass)]) begin
        mask_ready[pass_slot(pass)] = 1'b1;
        pass++;
      end else if (!(int'(model_pass) >= pass - 1 && (!pending_valid || pending_stale) && !write_open && rst_n)) begin
        @(posedge clk);
      end else if (plan_zero_first[pass_slot(pass)]) begin

        // after a reset the mask is already 0x00, and the real one follows at once
        if (!plan_after_reset[pass_slot(pass)]) begin
          mask_write(pass, 8'h00);
        end
        mask_ready[pass_slot(pass)] = 1'b1;
        wait_cycles(8);
        while (!(int'(model_pass) == pass && between && active_mask == 8'h00
                 && (!plan_prime[pass_slot(pass)] || sender_idle > 8)) && session == start_session) begin
          if (held_write_arrived && int'(model_pass) == pass && between && active_mask != 8'h00 && !write_open) begin
            mask_write(pass, 8'h00);
          end
          @(posedge clk);
        end
        if (!plan_after_reset[pass_slot(pass)]) begin
          wait_cycles(20);
        end
        if (session == start_session) begin
          mask_write(pass, plan_mask[pass_slot(pass)]);
        end
        pass++;
      end else begin
        mask_write(pass, plan_mask[pass_slot(pass)]);
        mask_ready[pass_slot(pass)] = 1'b1;
        pass++;
      end
    end
  endtask

  task automatic start_traffic();
    traffic_id++;
    fork
      mask_agent(traffic_id);
    join_none
  endtask

  function automatic bit drained();
    bit empty;
    empty = planned_beats() == 0 && expected.size() == 0 && !write_open && segment_count == 0 && !core_in_reset;
    for (int expert = 0; expert < 8; expert++) begin
      empty &= key_count[expert] == 0 && owed[expert] == 0;
    end
    return empty;
  endfunction

  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!drained()) begin
      miss($sformatf("%s did not drain within %0d cycles: %0d beats unsent, %0d sums due, pass %0d, rows held %0d %0d %0d %0d %0d %0d %0d %0d",
                     what, limit, planned_beats(), expected.size(), model_pass, key_count[0], key_count[1], key_count[2],
                     key_count[3], key_count[4], key_count[5], key_count[6], key_count[7]));
    end
    wait_cycles(4);
  endtask

  task automatic wait_stored(input int rows, input string what);
    int stored;
    for (int waited = 0; waited < 400; waited++) begin
      stored = 0;
      for (int expert = 0; expert < 8; expert++) begin
        stored += key_count[expert];
      end
      if (stored == rows) begin
        return;
      end
      @(posedge clk);
    end
    miss($sformatf("%s: %0d rows stored, expected %0d", what, stored, rows));
  endtask

  task automatic check_credits_home(input string what);
    for (int expert = 0; expert < 8; expert++) begin
      if (credits[expert] != kd) begin
        miss($sformatf("%s: expert %0d holds %0d credits, expected %0d", what, expert, credits[expert], kd));
      end
    end
  endtask

  // resets

  task automatic core_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input real length_ns);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (core_in_reset || int'(cycle) <= owed_from + kd) begin
      @(posedge clk);
    end
  endtask

  // both resets from time zero, then the build parameters
  task automatic power_up();
    logic [31:0] value;
    int status;
    #(4.0 * reg_period_ns + 0.302);
    reg_rst_n = 1'b1;
    transfer(1'b0, REG_CONFIG, 32'd0, 1'b0, value, status);
    kd = int'(value[4:0]);
    if (status == TRANSFER_ABANDONED || kd < 12 || kd > 16 || value[11:8] != 4'd8 || value[23:16] != 8'd32) begin
      miss($sformatf("CONFIG reads 0x%08h", value));
      kd = 16;
    end
    reg_expect(REG_ID, ID_VALUE);
    #(1.001);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic check_registers_after_reset();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONFIG, {8'd0, 8'd32, 4'd0, 4'd8, 3'd0, 5'(kd)});
    reg_expect(REG_MASK_NEXT, held_write_arrived ? model_register(REG_MASK_NEXT) : 32'd0);
    reg_expect(REG_MASK_ACTIVE, held_write_arrived ? model_register(REG_MASK_ACTIVE) : 32'h0001_0000);
    reg_expect(REG_PASS, 32'd0);
    reg_expect(REG_PASS_ROWS, 32'd0);
    reg_expect(REG_ERROR, 32'd0);
  endtask

  // runs

  task automatic run_workload();
    logic [7:0] masks [7] = '{8'hff, 8'hff, 8'hef, 8'hff, 8'hff, 8'hfe, 8'hff};
    foreach (masks[pass]) begin
      add_pass(masks[pass], 200, 8, 3 * pass + random_below(4), 2, 0);
    end

    // the first pass starts on 0x00 so that the key store fills before its first pop
    plan_zero_first[pass_slot(0)] = 1'b1;
    plan_prime[pass_slot(0)] = 1'b1;
    start_traffic();
    wait_drained(4000, "workload");
    check_credits_home("workload");
    reg_expect(REG_PASS, 32'd7);
    reg_expect(REG_ERROR, 32'd0);
    if (passes_measured < 6) begin
      miss($sformatf("only %0d pass intervals measured", passes_measured));
    end
    if (latency_most != SUM_LATENCY || latency_least != SUM_LATENCY) begin
      miss($sformatf("latency from %0d to %0d cycles, expected %0d", latency_least, latency_most, SUM_LATENCY));
    end

    // The pops, and so the trace, are the same at any clock ratio only while every stream has a head when it
    // must, which the sender's rows and the mask writes that they wait for decide.
    if (stream_waits != 0) begin
      miss($sformatf("the merge waited %0d cycles for a row of an active expert", stream_waits));
    end
    $display("workload: first pop %0d cycles after the core reset, mask writes reached the core at least %0d cycles before their pass",
             load_origin - trace_origin, write_margin_least);
    if (test_name == "workload") begin
      $display("FIGURE pass_overhead_cycles %0d", pass_overhead_most);
      $display("FIGURE latency_cycles %0d", latency_most);
    end
  endtask

  // read before power-up, since the trace begins with the credits after the first reset
  function automatic void load_trace();
    for (int index = 0; index < TRACE_WORDS; index++) begin
      trace_file[index] = '0;
    end
    $readmemh("tests/cases/workload_trace.hex", trace_file);
    trace_count = 0;
    while (trace_count < TRACE_WORDS && trace_file[trace_count] != '0) begin
      trace_count++;
    end
    if (trace_count == 0) begin
      miss("tests/cases/workload_trace.hex is missing or holds no records");
    end
    trace_compare = trace_count > 0;
  endfunction

  task automatic run_trace();
    run_workload();
    wait_cycles(20);
    if (trace_compare && trace_next != trace_count) begin
      miss($sformatf("trace: %0d of %0d records seen", trace_next, trace_count));
    end
  endtask

  task automatic run_random();
    logic [7:0] mask;
    int passes;
    int rows;
    int first_token;
    passes = 10 + random_below(5);
    for (int pass = 0; pass < passes; pass++) begin
      mask = 8'(random_word());
      if (mask == 8'h00) begin
        mask = 8'h81;
      end
      rows = 8 + random_below(80);
      first_token = random_below(3000);
      add_pass(mask, rows, 8, first_token, 1 + random_below(6), 3);
    end
    gap_percent = 15 + random_below(20);
    ready_mode = 2;
    ready_low_percent = 10 + random_below(15);
    start_traffic();
    wait_drained(20000, "random traffic");
    ready_mode = 0;
    wait_cycles(20);
    check_credits_home("random");
    reg_expect(REG_PASS, 32'(passes));
    reg_expect(REG_ERROR, 32'd0);
  endtask

  task automatic run_segments();
    beat_t rows [8][$];
    beat_t beat;
    logic [4743:0] record;
    int count;
    int pass;
    int token;
    int pool [$];

    for (int index = 0; index < RECORDS; index++) begin
      segment_file[index] = '0;
    end
    $readmemh("tests/cases/fp_segments.hex", segment_file);
    record_count = 0;
    while (record_count < RECORDS && segment_file[record_count][4743:4736] != 8'd0) begin
      record_count++;
    end
    if (record_count == 0) begin
      miss("tests/cases/fp_segments.hex is missing or holds no records");
      return;
    end

    // one token for each record, its rows on experts in ascending order, and a last token on every expert
    pass = -1;
    token = 0;
    for (int index = 0; index < record_count; index++) begin
      if (index % 24 == 0) begin
        if (pass >= 0) begin
          for (int expert = 0; expert < 8; expert++) begin
            rows[expert].push_back(make_beat(pass, token, 1'b0));
          end
          close_pass(pass, rows);
          for (int expert = 0; expert < 8; expert++) begin
            rows[expert].delete();
          end
        end
        pass = new_pass(8'hff);
        token = random_below(3000);
      end
      record = segment_file[index];
      count = int'(record[4743:4736]);
      if (count > 8) begin
        miss($sformatf("record %0d holds %0d rows", index, count));
        count = 8;
      end
      pool.delete();
      for (int expert = 0; expert < 8; expert++) begin
        pool.push_back(expert);
      end
      repeat (8 - count) begin
        pool.delete(random_below(pool.size()));
      end
      for (int row = 0; row < count; row++) begin
        beat = make_beat(pass, token, 1'b0);
        beat.gate = record[4735 - 16 * row -: 16];
        beat.data = record[4607 - 512 * row -: 512];
        beat.record = 32'(index);
        rows[pool[row]].push_back(beat);
      end
      token++;
    end
    for (int expert = 0; expert < 8; expert++) begin
      rows[expert].push_back(make_beat(pass, token, 1'b0));
    end
    close_pass(pass, rows);
    start_traffic();
    wait_drained(20000, "segments");
    check_credits_home("segments");
    $display("segments: %0d records", record_count);
  endtask

  task automatic run_errors();
    beat_t beat;
    int pass;
    int returned_before;
    int beats_before;

    // full: expert 0 fills its entries while expert 1 has no head, then one more beat in token order
    beats_before = beats_seen;
    pass = new_pass(8'h03);
    mask_write(0, 8'h03);
    mask_ready[pass_slot(0)] = 1'b1;
    for (int token = 1; token <= kd; token++) begin
      plan[0].push_back(make_beat(0, token, 1'b0));
    end
    wait_cycles(kd + 10);
    beat = make_beat(0, kd + 1, 1'b0);
    beat.no_credit = 1'b1;
    plan[0].push_back(beat);
    wait_cycles(10);
    reg_expect(REG_ERROR, 32'h0000_0101);
    reg_write_to(REG_ERROR, 32'h0000_ffff);
    reg_expect(REG_ERROR, 32'h0000_0000);

    // order: beats of expert 0 out of order while it wins every cycle
    returned_before = owed_returned;
    for (int index = 0; index < 4; index++) begin
      plan[0].push_back(make_beat(0, 2 + index, 1'b0));
    end
    plan[0].push_back(make_beat(0, 200, 1'b0));
    plan[0].push_back(make_beat(0, 300, 1'b1));
    plan[1].push_back(make_beat(0, 100, 1'b0));
    plan[1].push_back(make_beat(0, 200, 1'b0));
    plan[1].push_back(make_beat(0, 250, 1'b1));
    mask_ready[pass_slot(1)] = 1'b1;
    wait_drained(400, "order phase");
    if (owed_returned - returned_before != 4) begin
      miss($sformatf("%0d owed credits returned after four order drops", owed_returned - returned_before));
    end

    // the stored rows and the four tokens of the order phase, and nothing of the dropped beat
    if (beats_seen - beats_before != kd + 4) begin
      miss($sformatf("%0d sum beats after the full and order phases, expected %0d", beats_seen - beats_before, kd + 4));
    end
    reg_expect(REG_ERROR, 32'h0000_0102);
    reg_write_to(REG_ERROR, 32'h0000_0002);
    reg_expect(REG_ERROR, 32'h0000_0100);
    reg_write_to(REG_ERROR, 32'h0000_0100);
    reg_expect(REG_ERROR, 32'h0000_0000);
    check_credits_home("after the order drops");

    // ahead: expert 1 holds the row_end rows of passes 1 and 2, then sends one more
    pass = new_pass(8'h03);
    pass = new_pass(8'h03);
    mask_ready[pass_slot(1)] = 1'b1;
    plan[1].push_back(make_beat(1, 10, 1'b1));
    beat = make_beat(2, 5, 1'b1);
    beat.any_pass = 1'b1;
    plan[1].push_back(beat);
    beat = make_beat(3, 7, 1'b0);
    beat.any_pass = 1'b1;
    plan[1].push_back(beat);
    wait_cycles(30);
    reg_expect(REG_ERROR, 32'h0000_0204);
    reg_write_to(REG_ERROR, 32'h0000_ffff);

    // ahead again while expert 1 waits in the marker state, expert 0 holding its own row_end back
    plan[0].push_back(make_beat(1, 20, 1'b0));
    wait_cycles(30);
    beat = make_beat(3, 9, 1'b0);
    beat.any_pass = 1'b1;
    plan[1].push_back(beat);
    wait_cycles(20);
    reg_expect(REG_ERROR, 32'h0000_0204);
    reg_write_to(REG_ERROR, 32'h0000_ffff);
    reg_expect(REG_ERROR, 32'h0000_0000);

    // mask late: for the running pass, and for an earlier one, with a pending mask that survives both
    mask_write(3, 8'h0f);
    mask_write(1, 8'hff);
    mask_write(0, 8'hff);
    reg_expect(REG_ERROR, 32'h0000_0008);
    reg_expect(REG_MASK_ACTIVE, 32'h0000_0003);
    reg_expect(REG_MASK_NEXT, 32'h0003_010f);
    reg_write_to(REG_ERROR, 32'h0000_0008);
    reg_expect(REG_ERROR, 32'h0000_0000);

    // finish passes 1 and 2, then a pass on the pending mask
    plan[0].push_back(make_beat(1, 30, 1'b1));
    plan[0].push_back(make_beat(2, 5, 1'b1));
    mask_ready[pass_slot(2)] = 1'b1;
    wait_drained(400, "ahead phase");
    reg_expect(REG_MASK_ACTIVE, 32'h0001_000f);
    plan_passes = 3;
    add_pass(8'h0f, 60, 4, 0, 3, 0);
    mask_ready[pass_slot(3)] = 1'b1;
    wait_drained(2000, "pass after the errors");
    check_credits_home("after the errors");
    reg_expect(REG_ERROR, 32'd0);
    reg_expect(REG_PASS, 32'd4);
    $display("errors: %0d owed credits returned", owed_returned);
  endtask

  task automatic run_masks();
    logic [7:0] masks [10] = '{8'hfb, 8'hff, 8'h0f, 8'hf0, 8'h03, 8'h02, 8'h00, 8'h3c, 8'h81, 8'hff};
    logic [7:0] unlisted [5] = '{8'h1c, 8'h20, 8'h40, 8'h80, 8'hfc};
    int experts [$];
    int tokens [$];

    // every register, and writes that are ignored
    check_registers_after_reset();
    foreach (unlisted[index]) begin
      reg_expect(unlisted[index], 32'd0);
      reg_write_to(unlisted[index], 32'hffff_ffff);
    end
    reg_write_to(REG_ID, 32'h1234_5678);
    reg_write_to(REG_CONFIG, 32'h0000_0000);
    reg_write_to(REG_MASK_ACTIVE, 32'h0000_00ff);
    reg_write_to(REG_PASS, 32'h0000_0055);
    reg_write_to(REG_PASS_ROWS, 32'hffff_ffff);
    reg_write_to(REG_ERROR, 32'hffff_ffff);
    check_registers_after_reset();
    foreach (unlisted[index]) begin
      reg_expect(unlisted[index], 32'd0);
    end

    // a mask for a later pass waits, and a second write replaces it
    mask_write(5, 8'h5a);
    reg_expect(REG_MASK_NEXT, 32'h0005_015a);
    mask_write(7, 8'ha5);
    reg_expect(REG_MASK_NEXT, 32'h0007_01a5);
    reg_expect(REG_MASK_ACTIVE, 32'h0001_0000);

    // a new mask every pass, with expert 2 out of pass 0 and sending its pass 1 row a pass ahead
    experts = '{0, 1, 3, 4, 5, 6, 7, 0, 1, 3, 4, 5, 6, 7, 0, 7};
    tokens = '{1, 2, 3, 4, 5, 6, 7, 10, 10, 10, 10, 11, 11, 11, 12, 12};
    add_rows(masks[0], experts, tokens);
    experts = '{0, 1, 3, 4, 5, 6, 7, 2, 0, 1, 3, 4, 5, 6, 7};
    tokens = '{1, 2, 3, 4, 5, 6, 6, 9, 20, 20, 20, 21, 21, 22, 22};
    add_rows(masks[1], experts, tokens);
    for (int pass = 2; pass < 10; pass++) begin
      add_pass(masks[pass] == 8'h00 ? 8'h99 : masks[pass], 16, 4, pass == 2 ? 5 : random_below(50), 3, 0);
      plan_zero_first[pass_slot(pass)] = masks[pass] == 8'h00;
      plan_write[pass_slot(pass)] = 1'b1;
    end

    // a write for the current pass between passes replaces the pending one and loads at once
    mask_write(0, masks[0]);
    reg_expect(REG_MASK_ACTIVE, {15'd0, 1'b1, 8'd0, masks[0]});
    reg_expect(REG_MASK_NEXT, {16'd0, 8'd0, masks[0]});

    // Review case R25. The rows of passes 0 and 1 are stored while sum_ready is low, so that pass 0 ends
    // with every head of pass 1 in place, expert 2's token 9 among them, and the mask of pass 1 pending.
    mask_write(1, masks[1]);
    reg_expect(REG_MASK_NEXT, {16'd1, 7'd0, 1'b1, masks[1]});
    mask_ready[pass_slot(0)] = 1'b1;
    mask_ready[pass_slot(1)] = 1'b1;
    ready_mode = 1;
    start_traffic();
    wait_stored(plan_rows[pass_slot(0)] + plan_rows[pass_slot(1)], "rows of passes 0 and 1");
    ready_mode = 0;
    wait_drained(8000, "mask passes");
    if (!dr10_reached) begin
      miss("masks: the pass end of review case R25 was not reached");
    end else if (dr10_order.size() < 8) begin
      miss("masks: the pops after the pass end of review case R25 were not all seen");
    end else if (dr10_order[7] == 2) begin
      $display("masks: review case R25 reached at the pass end of cycle %0d, heads of pass 1 popped from experts %0d %0d %0d %0d %0d %0d %0d %0d",
               dr10_end, dr10_order[0], dr10_order[1], dr10_order[2], dr10_order[3], dr10_order[4], dr10_order[5],
               dr10_order[6], dr10_order[7]);
    end

    // late writes leave the active mask alone
    reg_expect(REG_PASS, 32'd10);
    reg_expect(REG_PASS_ROWS, {16'd0, 16'(plan_rows[pass_slot(9)])});
    mask_write(9, 8'hff);
    reg_expect(REG_ERROR, 32'h0000_0008);
    mask_write(10, 8'h00);
    reg_expect(REG_MASK_ACTIVE, 32'h0001_0000);
    mask_write(10, 8'h81);
    reg_expect(REG_MASK_ACTIVE, 32'h0001_0081);
    reg_expect(REG_MASK_NEXT, 32'h000a_0081);
    masks_at_pass_end();
    check_credits_home("masks");
  endtask

  // A write for pass n + 1 is moved across the pass end of pass n, with no mask pending, until one reaches the
  // core in the pass-end cycle. Its arrival is counted from the reg_clk edge that launches it, and sum_ready
  // rises a set number of cycles from that edge, so each trial places the pass end exactly. A write that
  // misses the pass end measures its arrival, and the first one that loads there must do so exactly that many
  // cycles after its launch. The first trials miss by two cycles or more, where the pass-end rules play no
  // part, so a write in the pass-end cycle that loads a cycle late cannot pass for a later arrival. A write
  // for pass n is then placed in the pass-end cycle as well.
  task automatic masks_at_pass_end();
    int arrival;
    int clear_misses;
    int distance;
    int launch;
    int ended;
    int loaded;
    int delay;
    bit landed;

    reg_write_to(REG_ERROR, 32'h0000_000f);
    arrival = -1;
    clear_misses = 0;
    landed = 1'b0;
    delay = -2;
    for (int trial = 0; trial < 8 && !landed; trial++) begin
      mask_at_pass_end(1, delay, launch, ended, loaded);
      distance = ended - launch;
      if (loaded > ended) begin
        if (arrival >= 0 && loaded - launch != arrival) begin
          miss($sformatf("a MASK_NEXT write with the pass end %0d cycles after its launch reached the core after %0d cycles, earlier ones after %0d",
                         distance, loaded - launch, arrival));
        end
        arrival = arrival < 0 ? loaded - launch : arrival;
        clear_misses += int'(distance <= arrival - 2);
        delay++;
      end else if (arrival < 0 || clear_misses == 0) begin
        miss($sformatf("a MASK_NEXT write loaded at a pass end %0d cycles after its launch before any had missed one by two cycles",
                       distance));
        break;
      end else if (distance != arrival) begin
        miss($sformatf("a MASK_NEXT write loaded at a pass end %0d cycles after its launch, though writes reach the core after %0d",
                       distance, arrival));
        break;
      end else begin
        landed = 1'b1;
      end
    end
    if (!landed) begin
      miss("no MASK_NEXT write for the next pass loaded in the pass-end cycle in which it reached the core");
      return;
    end

    // a write for pass n in the pass-end cycle is late
    mask_at_pass_end(0, delay, launch, ended, loaded);
    if (ended - launch != arrival) begin
      miss($sformatf("the MASK_NEXT write for the ending pass met the pass end %0d cycles after its launch, not %0d",
                     ended - launch, arrival));
    end
    $display("masks: MASK_NEXT writes reach the core %0d cycles after their launch, and writes for the next and the ending pass reached it in a pass-end cycle",
             arrival);
  endtask

  // Pass n runs on expert 0 alone with no mask pending, and its row and those of pass n + 1 on experts 1 and 2
  // are stored while sum_ready is low. Pass n + 1 waits under the mask of pass n, which holds no row of it,
  // while under 0x06 expert 2's token 1 pops at once. A write of 0x06 for pass n + named is issued, and
  // sum_ready rises delay cycles after the edge that launches it. With named 1 the first pop of pass n + 1
  // shows the cycle in which the write loaded, at the pass end or after it. With named 0 the write is late,
  // and a second one lets pass n + 1 run.
  task automatic mask_at_pass_end(input int named, input int delay, output int launch, output int ended, output int loaded);
    beat_t beat;
    logic [31:0] rdata;
    realtime edge_time;
    int status;
    int pass;
    int id;
    int experts [3] = '{0, 1, 2};
    int tokens [3] = '{1, 2, 1};
    int passes [3] = '{0, 1, 1};
    pass = int'(model_pass);
    ready_mode = 1;
    clear_plan();
    start_traffic();
    mask_write(pass, 8'h01);
    foreach (experts[index]) begin
      beat = make_beat(pass + passes[index], tokens[index], 1'b1);
      beat.any_pass = 1'b1;
      plan[experts[index]].push_back(beat);
    end
    wait_stored(3, "rows around a pass end");
    if (pending_valid || active_mask != 8'h01) begin
      miss($sformatf("bench: mask 0x%02h with a mask pending %0d before the write at a pass end", active_mask, pending_valid));
    end

    // the request is launched at the reg_clk edge half a period after its issue
    id = transfer_count % TRANSFERS;
    write_loaded_at = -1;
    fork
      transfer(1'b1, REG_MASK_NEXT, {16'(pass + named), 8'd0, 8'h06}, 1'b1, rdata, status, 1'b1);
      begin
        do begin
          @(posedge clk);
        end while (!(reg_active && reg_current == id));
        edge_time = $realtime;
        #(0.1);
        launch = int'(cycle) + int'($floor((t_issue_time[id] + reg_period_ns / 2.0 - edge_time) / period_ns));
        while (int'(cycle) < launch + delay) begin
          @(posedge clk);
          #(0.1);
        end
        ready_mode = 0;
      end
    join
    if (t_launch[id] != launch) begin
      miss($sformatf("bench: MASK_NEXT write launched in cycle %0d, expected in cycle %0d", t_launch[id], launch));
    end
    while (int'(model_pass) == pass) begin
      @(posedge clk);
    end
    ended = pass_end_at[pass_slot(pass)];

    if (named == 0) begin
      wait_cycles(4);
      if (!error_flags[ERROR_MASK_LATE]) begin
        miss("bench: a MASK_NEXT write for the ending pass was not judged late");
      end
      reg_expect(REG_ERROR, 32'h0000_0008);
      reg_expect(REG_MASK_ACTIVE, 32'h0001_0001);
      reg_write_to(REG_ERROR, 32'h0000_0008);
      write_loaded_at = -1;
      mask_write(pass + 1, 8'h06);
    end
    wait_drained(1000, "passes after a mask write at a pass end");
    loaded = named == 0 ? -1 : write_loaded_at;
    if (named == 1 && loaded < ended) begin
      miss($sformatf("bench: the MASK_NEXT write for pass %0d was not seen to load", pass + 1));
    end
    reg_expect(REG_ERROR, 32'd0);
    reg_expect(REG_MASK_NEXT, {16'(pass + 1), 8'd0, 8'h06});
    reg_expect(REG_MASK_ACTIVE, 32'h0001_0006);
  endtask

  task automatic run_passes();
    int experts [$];
    int tokens [$];

    add_pass(8'hff, 40, 8, 100, 3, 0);

    // heads of pass 1 in descending expert order
    experts = '{7, 6, 5, 4, 3, 2, 1, 0, 0, 1, 2, 3, 4, 5, 6, 7};
    tokens = '{1, 2, 3, 4, 5, 6, 7, 8, 40, 41, 42, 43, 44, 45, 46, 47};
    add_rows(8'hff, experts, tokens);

    // heads 5:1, 0:3, 7:9 with token 9 also on expert 2
    experts = '{5, 0, 2, 7, 1, 3, 4, 6, 0, 5};
    tokens = '{1, 3, 9, 9, 12, 12, 15, 20, 30, 30};
    add_rows(8'hff, experts, tokens);

    // expert 0 ends first, and its next rows and expert 7's are sent only once their markers retired
    experts = '{0, 1, 2, 3, 4, 5, 7, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 1, 2, 3, 4, 5, 7};
    tokens = '{2, 3, 3, 3, 3, 3, 3, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 20, 20, 20, 20, 20, 20};
    add_rows(8'hff, experts, tokens);
    experts = '{0, 1, 2, 3, 4, 5, 6, 7};
    tokens = '{4, 4, 4, 4, 4, 4, 4, 4};
    add_rows(8'hff, experts, tokens);
    for (int index = 0; index < plan[0].size(); index++) begin
      plan[0][index].after_done = plan[0][index].pass == 16'd4;
    end
    for (int index = 0; index < plan[7].size(); index++) begin
      plan[7][index].after_done = plan[7][index].pass == 16'd4;
    end

    // the same token in consecutive passes
    experts = '{0, 1, 1, 1};
    tokens = '{10, 10, 20, 30};
    add_rows(8'h03, experts, tokens);
    experts = '{0, 1, 0, 1};
    tokens = '{20, 20, 30, 31};
    add_rows(8'h03, experts, tokens);
    experts = '{0, 1};
    tokens = '{31, 31};
    add_rows(8'h03, experts, tokens);

    // tokens wrap from 4095 to 0 between passes
    experts = '{0, 1, 2, 0, 1, 2};
    tokens = '{4093, 4094, 4094, 4095, 4095, 4095};
    add_rows(8'h07, experts, tokens);
    experts = '{0, 1, 2, 2, 1, 0};
    tokens = '{0, 0, 0, 1, 2, 3};
    add_rows(8'h07, experts, tokens);
    add_pass(8'hff, 30, 8, 4000, 2, 0);

    start_traffic();
    wait_drained(6000, "passes");
    check_credits_home("passes");
    reg_expect(REG_PASS, 32'(plan_passes));
    reg_expect(REG_ERROR, 32'd0);
  endtask

  task automatic run_throttle();
    int experts [$];
    int tokens [$];

    // sum_ready falls after the last pop of pass 1 and the pass ends under it
    add_pass(8'hff, 60, 8, 0, 2, 0);
    add_pass(8'hff, 60, 8, 0, 2, 0);
    add_pass(8'hff, 60, 8, 0, 2, 0);
    start_traffic();
    while (!(int'(model_pass) == 1 && rows_current == plan_rows[pass_slot(1)])) begin
      @(posedge clk);
    end
    ready_mode = 1;
    wait_cycles(60);
    if (ended_seen < 2) begin
      miss("pass 1 did not end while sum_ready was low");
    end
    ready_mode = 0;
    wait_drained(3000, "throttle across a pass end");

    // one row per expert and pass, and rows of pass p + 2 sent after the sum_end of p while throttled
    experts = '{0, 1, 2, 3};
    tokens = '{5, 6, 7, 8};
    repeat (4) begin
      add_rows(8'h0f, experts, tokens);
    end
    while (!(int'(model_pass) == 4 && rows_current == 4)) begin
      @(posedge clk);
    end
    ready_mode = 1;
    wait_cycles(60);
    if (ended_seen < 5) begin
      miss("pass 4 did not end while sum_ready was low");
    end
    if (planned_beats() != 0) begin
      miss("rows of pass 6 were not sent after the sum_end of pass 4");
    end
    ready_mode = 0;
    wait_drained(2000, "passes of one row");

    // sum_ready low in the middle of a pass of one-row segments, so that every cycle's pop closes a segment
    add_pass(8'hff, 120, 1, 0, 1, 0);
    while (!(int'(model_pass) == 7 && rows_current >= 60)) begin
      @(posedge clk);
    end
    ready_mode = 1;
    wait_cycles(40);
    ready_mode = 0;
    wait_drained(2000, "a pass throttled in its middle");
    reg_expect(REG_ERROR, 32'd0);
    reg_expect(REG_PASS, 32'd8);
    check_credits_home("throttle");
    $display("throttle: at most %0d beats after sum_ready fell", ready_low_most);
  endtask

  // traffic that runs until a reset stops it
  task automatic busy_traffic(input int passes);
    logic [7:0] mask;
    int rows;
    clear_plan();
    for (int pass = 0; pass < passes; pass++) begin
      mask = 8'(random_word()) | 8'h01;
      rows = 20 + random_below(40);
      add_pass(mask, rows, 8, random_below(2000), 3, 0);
    end
    start_traffic();
  endtask

  task automatic after_core_reset(input string what);
    wait_core_ready();
    check_registers_after_reset();
    busy_traffic(3);
    wait_drained(3000, what);
    check_credits_home(what);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int status;
    int beats_before;
    int expected_before;
    int returned_before;
    int spent_before;
    int unspent_before;
    logic [7:0] mask;

    // a reset in mid-traffic, and a core register read in the first reg_clk cycle after it
    busy_traffic(40);
    wait_cycles(300 + random_below(50));
    #(0.201);
    garbage_in_reset = 1'b1;

    // one beat in reset and one in each of cycles 0 and 1 after it, all ignored, on expert 0
    for (int index = 0; index < 3; index++) begin
      window_beats[index] = make_beat(0, 1 + index, 1'b0);
      window_beats[index].no_credit = 1'b1;
      window_experts[index] = 3'd0;
    end

    // Cycles 2 and 3 are taken although no credit can have come back yet, and cycle 4 brings the first
    // credited beat. The three rows hold token 1 of pass 0, below the ignored tokens 2 and 3 of expert 0,
    // so a wrongly taken cycle-1 beat also shows as an order error.
    for (int index = 3; index < WINDOW_BEATS; index++) begin
      window_beats[index] = make_beat(0, 1, 1'b0);
      window_beats[index].no_credit = index < 5;
      window_experts[index] = 3'(index - 3);
    end
    window_armed = 1'b1;
    fork
      core_reset_pulse(40.0);
      begin
        wait_cycles(20);
        transfer(1'b0, REG_PASS, 32'd0, 1'b1, value, status);
        if (value != 32'd0) begin
          miss($sformatf("PASS read 0x%08h while the core is in reset", value));
        end
        reg_expect(REG_ID, ID_VALUE);
      end
      begin
        // The release is timed rather than waited on, because the simulator hides the fall of rst_n from the
        // design's asynchronous resets while a forked process waits on rst_n.
        #(40.0);
        beats_before = beats_seen;
        expected_before = sums_expected;
        returned_before = credits_returned;
        spent_before = credits_spent;
        unspent_before = credits_unspent;
      end
    join
    garbage_in_reset = 1'b0;
    clear_plan();
    reg_read_from(REG_MASK_ACTIVE, value);
    if (value != 32'd0 && value != 32'h0001_0000 && !(held_write_arrived && value == model_register(REG_MASK_ACTIVE))) begin
      miss($sformatf("MASK_ACTIVE read 0x%08h in the first reg_clk cycle after the core reset", value));
    end

    // pass 0 holds experts 0 to 2, whose planned rows follow token 1
    wait_core_ready();
    check_registers_after_reset();
    clear_plan();
    for (int pass = 0; pass < 3; pass++) begin
      mask = 8'(random_word()) | (pass == 0 ? 8'h07 : 8'h01);
      add_pass(mask, 20 + random_below(40), 8, 2 + random_below(2000), 3, 0);
    end
    start_traffic();
    wait_drained(3000, "after the first core reset");
    check_credits_home("after the first core reset");

    // the ignored beats leave no sum beat, credit or error flag, and the taken ones one sum and a credit each
    if (window_armed) begin
      miss("the beats of the reset window were not all sent");
    end
    if (credits_unspent - unspent_before != 2) begin
      miss($sformatf("%0d beats sent without a credit in cycles 2 and 3 after the core reset, expected 2",
                     credits_unspent - unspent_before));
    end
    if (beats_seen - beats_before != sums_expected - expected_before) begin
      miss($sformatf("%0d sum beats after the beats of the reset window, expected %0d",
                     beats_seen - beats_before, sums_expected - expected_before));
    end
    if (credits_returned - returned_before != 8 * kd + credits_spent - spent_before + credits_unspent - unspent_before) begin
      miss($sformatf("%0d credits returned after the beats of the reset window, expected %0d, KEY_DEPTH on each line, %0d for beats on credits and %0d for beats taken without one",
                     credits_returned - returned_before, 8 * kd + credits_spent - spent_before + credits_unspent - unspent_before,
                     credits_spent - spent_before, credits_unspent - unspent_before));
    end
    reg_expect(REG_ERROR, 32'd0);

    // again, with the mask write in the first reg_clk cycle after and rows from the first credit
    busy_traffic(40);
    wait_cycles(200 + random_below(50));
    #(0.301);
    fork
      core_reset_pulse(40.0);
      begin
        wait_cycles(6);
        clear_plan();
        add_pass(8'hff, 40, 8, 0, 2, 0);
        add_pass(8'h5a, 40, 8, 0, 2, 0);
        plan_zero_first[pass_slot(0)] = 1'b1;
        plan_after_reset[pass_slot(0)] = 1'b1;
        start_traffic();
      end
    join
    wait_core_ready();
    wait_drained(3000, "after the second core reset");
    check_credits_home("after the second core reset");
    reg_expect(REG_PASS, 32'd2);
    reg_expect(REG_ERROR, 32'd0);
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;

    // reg_rst_n in the middle of the mask writes while the core keeps running
    for (int pass = 0; pass < 8; pass++) begin
      add_pass(pass % 2 == 0 ? 8'hff : 8'h7e, 40, 8, random_below(100), 2, 0);
    end
    start_traffic();
    for (int round = 0; round < 3; round++) begin
      while (!(reg_active && t_address[reg_current] == REG_MASK_NEXT && t_write[reg_current] && t_done[reg_current] < 0)) begin
        @(posedge reg_clk);
      end
      wait_reg_cycles(round);
      #(2.001);
      reg_reset_pulse(40.0);
      reg_expect(REG_ID, ID_VALUE);
      reg_read_from(REG_PASS, value);
    end
    wait_drained(8000, "traffic across register port resets");
    check_credits_home("reg_reset");
    reg_expect(REG_PASS, 32'd8);
    reg_expect(REG_ERROR, 32'd0);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    int status;
    real offset;

    // random traffic first, then a reset in each reg_clk cycle of a core register transfer
    for (int step = 0; step < 7; step++) begin
      for (int variant = 0; variant < 4; variant++) begin
        busy_traffic(4);
        wait_cycles(40 + random_below(200));
        offset = 10.0 * step + 0.002 * (1 + random_below(4000));
        fork
          transfer(random_below(2) == 1, REG_PASS, 32'd0, 1'b1, value, status);
          begin
            @(posedge reg_clk);
            #(offset);
            case (variant)
              0: core_reset_pulse(40.0);
              1: reg_reset_pulse(40.0);
              2: fork
                   core_reset_pulse(40.0);
                   reg_reset_pulse(40.0);
                 join
              default: fork
                  core_reset_pulse(40.0);
                  begin
                    #(17.004);
                    reg_reset_pulse(40.0);
                  end
                join
            endcase
          end
        join
        if (variant == 1) begin
          wait_drained(4000, "traffic across a register port reset");
          check_credits_home("register port reset");
        end else begin
          clear_plan();
          wait_core_ready();
          check_registers_after_reset();
        end
      end
    end
    after_core_reset("after the reset sweep");
  endtask

  // setup, verdict and watchdog

  task automatic finish_run();
    $display("run %s seed %0d: %0d sum beats, %0d misses, core registers answer within %0d reg_clk cycles",
             test_name, seed, beats_seen, misses, reg_latency_most);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    dump_trace = $test$plusargs("dump_trace");
    reg_period_ns = 10.0;
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns)) begin
      reg_phase_ns = 3.002;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
  end

  // clock edges fall on odd picoseconds and reset edges on even ones, so they never meet
  initial begin
    clk = 1'b0;
    #(0.001);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(0.001);
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    row_valid = 1'b0;
    row_data = '0;
    row_token = '0;
    row_expert = '0;
    row_gate = '0;
    row_end = 1'b0;
    sum_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    cycle = '0;
    reg_cycle = '0;
    reset_at_edge = 1'b0;
    reg_reset_at_edge = 1'b0;
    core_release_time = 0;
    misses = 0;
    kd = 16;
    row_columns = 32;
    core_in_reset = 1'b0;
    outputs_judged = 1'b0;
    origin_set = 1'b0;
    load_seen = 1'b0;
    load_origin = 0;
    reset_low_edge = -100;
    reset_high_edge = -100;
    owed_from = 0;
    session = 0;
    round_robin = 0;
    ended_seen = 0;
    sender_idle = 0;
    gap_percent = 0;
    garbage_in_reset = 1'b0;
    window_armed = 1'b0;
    credits_unspent = 0;
    credits_returned = 0;
    credits_spent = 0;
    ready_mode = 0;
    ready_low_percent = 0;
    ready_low_since = -1;
    ready_low_beats = 0;
    ready_low_most = 0;
    plan_first = 0;
    plan_passes = 0;
    traffic_id = 0;
    model_on = 1'b0;
    model_first = 0;
    owed_returned = 0;
    write_id = 0;
    model_cycle = 0;
    pending_arrival = 0;
    write_margin_least = 1000000;
    stream_waits = 0;
    write_loaded_at = -1;
    dr10_reached = 1'b0;
    dr10_end = 0;
    transfer_count = 0;
    reg_active = 1'b0;
    reg_current = 0;
    reg_free_at = 0;
    reg_judged = 1'b0;
    reg_release_edge = -1;
    reg_fall_edge = 0;
    reg_ack_shown = 1'b0;
    reg_latency_most = 0;
    pass_first_credit = -1;
    pass_waiting = 1'b0;
    waiting_first = 0;
    waiting_rows = 0;
    pass_overhead_most = 0;
    passes_measured = 0;
    latency_most = 0;
    latency_least = 1000;
    beats_seen = 0;
    sums_expected = 0;
    record_count = 0;
    trace_count = 0;
    trace_next = 0;
    trace_compare = 1'b0;
    trace_origin = 0;
    segment_token = '0;
    last_sum_data = '0;
    last_sum_token = '0;
    last_sum_end = 1'b0;
    for (int expert = 0; expert < 8; expert++) begin
      credits[expert] = 0;
      credit_debt[expert] = 0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      seen_credit[index] = '0;
      sent_valid[index] = 1'b0;
      sent_on_credit[index] = 1'b0;
      sent_expert[index] = '0;
      sent_record[index] = NO_RECORD;
      ready_driven[index] = 1'b1;
      credit_count_at[index] = 0;
      history_next[index] = '0;
      history_active[index] = '0;
      history_pass[index] = '0;
      history_rows[index] = '0;
      history_error[index] = '0;
      history_reset[index] = 1'b1;
    end
    for (int pass = 0; pass < PASSES; pass++) begin
      plan_mask[pass] = '0;
      mask_ready[pass] = 1'b0;
      plan_write[pass] = 1'b0;
      plan_zero_first[pass] = 1'b0;
      plan_prime[pass] = 1'b0;
      plan_after_reset[pass] = 1'b0;
      plan_rows[pass] = 0;
      pass_end_at[pass] = -1;
    end
    model_reset();
    if (test_name == "trace") begin
      load_trace();
    end
    #(0.002);

    // reg_clk edges must stay on odd picoseconds, as those of clk are
    if ($rtoi(reg_phase_ns * 1000.0 + 0.5) % 2 != 0 || reg_phase_ns < 0.0 || reg_phase_ns >= reg_period_ns) begin
      miss($sformatf("+reg_phase_ns=%0.3f is not an even number of picoseconds within one reg_clk period", reg_phase_ns));
    end
    power_up();
    case (test_name)
      "workload": run_workload();
      "trace": run_trace();
      "random": run_random();
      "segments": run_segments();
      "errors": run_errors();
      "masks": run_masks();
      "passes": run_passes();
      "throttle": run_throttle();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "resets": run_resets();
      default: miss($sformatf("no run named %s", test_name));
    endcase
    wait_cycles(30);
    finish_run();
  end

  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) begin
      limit_ns = 100000.0;
    end
    #(limit_ns);
    miss($sformatf("watchdog: the run did not finish within %0.0f ns", limit_ns));
    finish_run();
  end

endmodule
