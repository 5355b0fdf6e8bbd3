module cmb_eco_patch (
  // pass end
  input  logic [7:0]  pop,
  input  logic [7:0]  active_n,
  input  logic [7:0]  finished,
  input  logic [7:0]  head_end_n,
  output logic        pass_end,
  output logic [2:0]  pass_end_n,

  // stream states and popped keys
  input  logic [7:0]  state_marker_base,
  input  logic [7:0]  state_done_base,
  output logic [7:0]  state_marker_d,
  output logic [7:0]  state_done_d,
  input  logic [20:0] popped_select_base,
  output logic [20:0] popped_select_d,
  input  logic        rebuild_pass_end,
  output logic        rebuild_other,

  // rows of the pass that ends
  input  logic [6:0]  rows_sum_base,
  input  logic [8:0]  rows_carry_n,
  input  logic [13:1] rows_current_n,
  output logic [15:0] rows_last_count,

  // register port read data
  input  logic        busy_n,
  input  logic [1:0]  read_data_base,
  output logic [1:0]  read_data_d
);

  // last_row of the merge: the head has row_end and no other active stream is in the rows state
  logic [7:0] in_rows;
  logic [3:0] pair_clear;
  logic [3:0] other_rows;
  logic [7:0] last_row;

  always_comb begin
    in_rows = ~(active_n | finished);
    for (int pair = 0; pair < 4; pair++) begin
      pair_clear[pair] = !(in_rows[2*pair] || in_rows[2*pair+1]);
    end
    for (int pair = 0; pair < 4; pair++) begin
      other_rows[pair] = !(&(pair_clear | (4'd1 << pair)));
    end
    for (int e = 0; e < 8; e++) begin
      last_row[e] = !(head_end_n[e] || in_rows[e ^ 1] || other_rows[e / 2]);
    end
  end

  // pass_end = |(pop & last_row)
  // The pops come late in the merge loop, so they enter only the last three
  // gates. The middle gates are doubled: one pair drives the two most critical
  // groups of inverted loads and the DONE gates, the other the rest.
  logic [3:0] pair_n;
  logic [1:0] merge_half;
  logic [1:0] other_half;
  logic state_keep;

  for (genvar pair = 0; pair < 4; pair++) begin : pair_gate
    AOI22x1_ASAP7_75t_SL u_gate (
      .A1 (pop[2*pair]),
      .A2 (last_row[2*pair]),
      .B1 (pop[2*pair+1]),
      .B2 (last_row[2*pair+1]),
      .Y  (pair_n[pair])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : half_gate
    NAND2x2_ASAP7_75t_SL u_merge_gate (
      .A (pair_n[2*half]),
      .B (pair_n[2*half+1]),
      .Y (merge_half[half])
    );

    NAND2x2_ASAP7_75t_SL u_other_gate (
      .A (pair_n[2*half]),
      .B (pair_n[2*half+1]),
      .Y (other_half[half])
    );
  end

  OR2x6_ASAP7_75t_SL u_pass_end (
    .A (other_half[0]),
    .B (other_half[1]),
    .Y (pass_end)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : merge_n
    NOR2x2_ASAP7_75t_SL u_gate (
      .A (merge_half[0]),
      .B (merge_half[1]),
      .Y (pass_end_n[copy])
    );
  end

  NOR2x2_ASAP7_75t_SL u_other_n (
    .A (other_half[0]),
    .B (other_half[1]),
    .Y (pass_end_n[2])
  );

  NOR2x2_ASAP7_75t_SL u_state_keep (
    .A (merge_half[0]),
    .B (merge_half[1]),
    .Y (state_keep)
  );

  // A row_end pop enters DONE, which the base sets only on a retiring marker,
  // unless the pop ends the pass. MARKER is never entered.
  assign state_marker_d = '0;
  assign state_done_d = state_done_base | (state_marker_base & {8{state_keep}});

  // Pins of the popped key's selects that read head_end take another input of
  // their own gate, and the rebuild's term (a | b) & pass_end becomes pass_end.
  assign popped_select_d = popped_select_base;
  assign rebuild_other = rebuild_pass_end;

  // rows_current + 1 from the base's incrementer: its sum where it has the
  // bit, and otherwise the inverted carry into the bit or into the bit below
  logic [15:0] carry_n;

  always_comb begin
    carry_n = '1;
    {carry_n[13], carry_n[11], carry_n[10], carry_n[8], carry_n[7], carry_n[5], carry_n[4], carry_n[3], carry_n[1]} = rows_carry_n;
    carry_n[2] = carry_n[1] | rows_current_n[1];
    carry_n[6] = carry_n[5] | rows_current_n[5];
    carry_n[9] = carry_n[8] | rows_current_n[8];
    carry_n[12] = carry_n[11] | rows_current_n[11];
    {rows_last_count[15], rows_last_count[14], rows_last_count[11], rows_last_count[8], rows_last_count[5], rows_last_count[1], rows_last_count[0]} = rows_sum_base;
    for (int b = 2; b <= 13; b++) begin
      if (b != 5 && b != 8 && b != 11) begin
        rows_last_count[b] = rows_current_n[b] ^ carry_n[b];
      end
    end
  end

  // ID reads 0x434D0002: bit 0 of the idle port's read data is set for ID alone
  logic identity;

  assign identity = busy_n && read_data_base[0];
  assign read_data_d = {read_data_base[1] || identity, read_data_base[0] && !identity};

endmodule
