module cmb_eco_patch (
  // pop command
  input  logic        pop_valid_base,
  input  logic        pop_last_base,

  // merge
  input  logic [7:0]  state_done_base,
  input  logic [7:0]  state_marker_base,
  output logic [7:0]  state_done_d,
  output logic [7:0]  state_marker_d,
  input  logic [7:0]  next_pass_base,
  output logic [7:0]  next_pass_d,
  output logic [7:0]  marker_d,
  input  logic [7:0]  lose_base,
  output logic [7:0]  lose_d,
  input  logic [95:0] head_token_base,
  output logic [95:0] token_d,
  input  logic        rebuild_base,
  output logic        rebuild_d,
  input  logic [7:0]  active_base,
  input  logic [7:0]  active_n,
  output logic [7:0]  active_d,

  // register request
  input  logic        request_seen_n,
  input  logic        acknowledge_n,
  input  logic        request_write_n,
  input  logic [2:0]  request_index_n,
  input  logic [7:0]  write_mask_n,
  input  logic [15:0] write_pass_n,

  // passes and masks
  input  logic [15:0] pass_base,
  output logic [15:0] pass_d,
  input  logic [15:0] pass_after_base,
  input  logic [15:0] pass_after_n,
  output logic [15:0] pass_after_d,
  input  logic        between_base,
  output logic        between_d,
  input  logic [15:0] rows_current_base,
  output logic [15:0] rows_current_d,
  input  logic [15:0] rows_last_base,
  output logic [15:0] rows_last_d,
  input  logic        pending_base,
  input  logic        pending_n,
  output logic        pending_d,
  input  logic [7:0]  pending_mask_base,
  input  logic [7:0]  pending_mask_n,
  output logic [7:0]  pending_mask_d,
  input  logic [15:0] pending_pass_base,
  input  logic [15:0] pending_pass_n,
  output logic [15:0] pending_pass_d,
  input  logic        mask_late_base,
  input  logic        mask_late_n,
  output logic        mask_late_d,

  // register port read data
  input  logic        busy_n,
  input  logic [1:0]  read_data_base,
  output logic [1:0]  read_data_d
);

  // The base revision's pass end can no longer occur, so each input named
  // _base carries the next state of a cycle in which no pass ends. The pass
  // now ends with its last pop, and in that cycle pass_after_base holds the
  // pass that then starts.
  logic last_pop;

  assign last_pop = pop_valid_base && pop_last_base;

  // stream states and keys
  assign state_marker_d = '0;
  assign state_done_d = (state_done_base | state_marker_base) & ~{8{last_pop}};
  assign next_pass_d = (next_pass_base | state_marker_base) & ~{8{last_pop}};
  assign marker_d = '0;
  assign token_d = head_token_base;
  assign rebuild_d = rebuild_base || last_pop;

  // masks judged against the pass that starts
  logic mask_write;
  logic pending_for_next;
  logic write_for_next;
  logic [15:0] distance;
  logic write_behind_after;
  logic write_late;
  logic write_loads;
  logic write_stays;
  logic [7:0] active_after_n;

  assign mask_write = (request_seen_n != acknowledge_n) && !request_write_n && request_index_n == 3'b101;
  assign pending_for_next = !pending_n && pending_pass_n == pass_after_n;
  assign write_for_next = mask_write && write_pass_n == pass_after_n;

  // pass_after - write_pass - 1 is below 0x8000 exactly when the write names an earlier pass
  assign distance = pass_after_base + write_pass_n;
  assign write_behind_after = !distance[15];

  assign write_late = !pending_for_next && mask_write && write_behind_after;
  assign write_loads = !pending_for_next && write_for_next;
  assign write_stays = mask_write && !write_late;

  always_comb begin
    if (pending_for_next) begin
      active_after_n = pending_mask_n;
    end else if (write_for_next) begin
      active_after_n = write_mask_n;
    end else begin
      active_after_n = active_n;
    end
  end

  assign active_d = last_pop ? ~active_after_n : active_base;
  assign lose_d = last_pop ? active_after_n : lose_base;

  always_comb begin
    pending_d = pending_base;
    pending_mask_d = pending_mask_base;
    pending_pass_d = pending_pass_base;
    mask_late_d = mask_late_base;
    if (last_pop) begin
      if (write_stays) begin
        pending_d = !write_loads;
        pending_mask_d = ~write_mask_n;
        pending_pass_d = ~write_pass_n;
      end else begin
        pending_d = !pending_n && !pending_for_next;
        pending_mask_d = ~pending_mask_n;
        pending_pass_d = ~pending_pass_n;
      end
      if (mask_write) begin
        mask_late_d = !mask_late_n || write_late;
      end
    end
  end

  // pass number and row counts
  assign pass_d = last_pop ? pass_after_base : pass_base;
  assign pass_after_d = pass_after_base + 16'(last_pop);
  assign between_d = between_base || last_pop;
  assign rows_current_d = rows_current_base & ~{16{last_pop}};
  assign rows_last_d = last_pop ? rows_current_base : rows_last_base;

  // ID reads 0x434D0002: the idle port loads bit 0 only for ID
  logic identity;

  assign identity = busy_n && read_data_base[0];
  assign read_data_d = {read_data_base[1] || identity, read_data_base[0] && !identity};

endmodule
