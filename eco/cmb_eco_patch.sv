module cmb_eco_patch (
  // pass end, from the stream registers' own outputs
  input  logic [7:0]  active_n,
  input  logic [7:0]  done_n,
  input  logic [7:0]  marker_n,
  input  logic [7:0]  head_valid_n,
  input  logic [7:0]  row_end_n,
  input  logic        ready_n,
  output logic [1:0]  pass_end,
  output logic        pass_end_n,

  // leave keys
  input  logic [7:0]  leave_marker,
  output logic [7:0]  leave_end,

  // stream states
  input  logic [7:0]  state_marker_base,
  input  logic [7:0]  state_done_base,
  output logic [7:0]  state_marker_d,
  output logic [7:0]  state_done_d,

  // rows of the pass that ends
  input  logic [15:0] rows_next,
  output logic [15:0] rows_last_count,

  // register port read data
  input  logic        busy_n,
  input  logic [1:0]  read_data_base,
  output logic [1:0]  read_data_d
);

  // The pass ends when exactly one active stream is in the rows state and its head holds a row with row_end.
  // Each tree level keeps, for its streams, whether none is active in the rows state (idle) and whether exactly
  // one is and its head ends the pass (last), in alternating polarity. The register outputs drive light gate
  // inputs to keep their clock-to-output delay.
  logic [7:0] rows_n;
  logic [7:0] idle;
  logic [7:0] head_n;
  logic [7:0] last;

  for (genvar e = 0; e < 8; e++) begin : stream_term
    NAND2x2_ASAP7_75t_SL u_rows_n (
      .A (done_n[e]),
      .B (marker_n[e]),
      .Y (rows_n[e])
    );

    OR2x6_ASAP7_75t_SL u_idle (
      .A (active_n[e]),
      .B (rows_n[e]),
      .Y (idle[e])
    );

    OR2x2_ASAP7_75t_SL u_head_n (
      .A (head_valid_n[e]),
      .B (row_end_n[e]),
      .Y (head_n[e])
    );

    NOR2x2_ASAP7_75t_SL u_last (
      .A (idle[e]),
      .B (head_n[e]),
      .Y (last[e])
    );
  end

  // pairs of streams
  logic [3:0] pair_last_n;
  logic [3:0] pair_busy;

  for (genvar pair = 0; pair < 4; pair++) begin : pair_term
    AOI22x1_ASAP7_75t_SL u_last (
      .A1 (last[2*pair]),
      .A2 (idle[2*pair+1]),
      .B1 (last[2*pair+1]),
      .B2 (idle[2*pair]),
      .Y  (pair_last_n[pair])
    );

    NAND2x2_ASAP7_75t_SL u_busy (
      .A (idle[2*pair]),
      .B (idle[2*pair+1]),
      .Y (pair_busy[pair])
    );
  end

  // halves
  logic [1:0] half_last;
  logic [1:0] half_idle;

  for (genvar side = 0; side < 2; side++) begin : half_term
    OAI22x1_ASAP7_75t_SL u_last (
      .A1 (pair_last_n[2*side]),
      .A2 (pair_busy[2*side+1]),
      .B1 (pair_last_n[2*side+1]),
      .B2 (pair_busy[2*side]),
      .Y  (half_last[side])
    );

    NOR2x2_ASAP7_75t_SL u_idle (
      .A (pair_busy[2*side]),
      .B (pair_busy[2*side+1]),
      .Y (half_idle[side])
    );
  end

  // Two copies of the pass end, with ready, split the base's loads between them.
  logic ends_n;

  AOI22x1_ASAP7_75t_SL u_ends_n (
    .A1 (half_last[0]),
    .A2 (half_idle[1]),
    .B1 (half_last[1]),
    .B2 (half_idle[0]),
    .Y  (ends_n)
  );

  for (genvar side = 0; side < 2; side++) begin : end_term
    NOR2x2_ASAP7_75t_SL u_pass_end (
      .A (ends_n),
      .B (ready_n),
      .Y (pass_end[side])
    );
  end

  // leave keys without the marker at a pass end
  INVx2_ASAP7_75t_SL u_pass_end_n (
    .A (pass_end[1]),
    .Y (pass_end_n)
  );

  for (genvar e = 0; e < 8; e++) begin : stream
    AND2x2_ASAP7_75t_SL u_leave_end (
      .A (leave_marker[e]),
      .B (pass_end_n),
      .Y (leave_end[e])
    );

    // A row_end pop sets the done bit in place of the marker bit, which stays clear. The base's next state
    // already gives the pass end priority.
    OR2x2_ASAP7_75t_SL u_done (
      .A (state_done_base[e]),
      .B (state_marker_base[e]),
      .Y (state_done_d[e])
    );
  end

  assign state_marker_d = '0;

  // PASS_ROWS takes the incrementer's sum, which counts the last pop
  assign rows_last_count = rows_next;

  // ID reads 0x434D0002: bit 0 of the idle port's read data is set for ID alone
  logic identity;

  assign identity = busy_n && read_data_base[0];
  assign read_data_d = {read_data_base[1] || identity, read_data_base[0] && !identity};

endmodule
