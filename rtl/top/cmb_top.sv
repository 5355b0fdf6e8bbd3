module cmb_top
  import cmb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  // row beats
  input  logic                   row_valid,
  input  logic [ROW_W-1:0]       row_data,
  input  logic [TOKEN_W-1:0]     row_token,
  input  logic [EXPERT_W-1:0]    row_expert,
  input  logic [15:0]            row_gate,
  input  logic                   row_end,
  output logic [EXPERTS-1:0]     credit_return,

  // sum beats
  output logic                   sum_valid,
  output logic [ROW_W-1:0]       sum_data,
  output logic [TOKEN_W-1:0]     sum_token,
  output logic                   sum_end,
  input  logic                   sum_ready,

  // register port
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets of both domains, and each seen from the other
  logic core_rst_n;
  logic port_rst_n;
  logic core_up;
  logic port_up;

  cmb_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  cmb_sync u_port_reset_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (reg_rst_n),
    .sync_out (port_rst_n)
  );

  cmb_sync u_core_reset_to_port (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_up)
  );

  cmb_sync u_port_reset_to_core (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (port_rst_n),
    .sync_out (port_up)
  );

  // input stage
  logic beat_valid;
  logic [15:0] beat_gate;
  logic store;
  logic [EXPERT_W-1:0] store_expert;
  logic [TOKEN_W-1:0] store_token;
  logic store_end;
  logic slot_valid;
  logic [SLOT_W-1:0] slot;
  logic [EXPERTS-1:0] drop;
  logic error_full;
  logic error_ahead;
  logic error_order;
  logic [EXPERTS-1:0] error_expert;

  // key store
  logic [EXPERTS-1:0][ENTRY_W:0] count;
  logic [EXPERTS-1:0][ENTRY_W-1:0] write_entry;
  logic [EXPERTS-1:0][ENTRY_W-1:0] read_entry;
  logic [EXPERTS-1:0][TOKEN_W:0] third_entry;

  // merge
  logic [EXPERTS-1:0] pop;
  logic [EXPERT_W-1:0] pop_expert;
  logic [TOKEN_W-1:0] pop_token;
  logic pop_end;
  logic pop_close;
  logic pop_last;
  logic [EXPERTS-1:0] active;
  logic [EXPERTS-1:0] finished;

  // The ECO revision replaces the driver of this net in metal, so synthesis keeps it by name. It is kept here
  // and not in the merge, because a kept net that is one with a module's port loses its name.
  (* keep *) logic pass_end;

  // passes and masks
  logic end_mask_valid;
  logic [EXPERTS-1:0] end_mask;
  logic now_mask_valid;
  logic [EXPERTS-1:0] now_mask;
  logic mask_late;
  logic [15:0] pass;
  logic between;
  logic pending;
  logic [EXPERTS-1:0] pending_mask;
  logic [15:0] pending_pass;
  logic [15:0] rows_last;
  logic [15:0] rows_current;
  logic mask_write;
  logic [EXPERTS-1:0] write_mask;
  logic [15:0] write_pass;

  // pop commands
  logic command_valid;
  logic [SLOT_W-1:0] command_slot;
  logic command_close;

  // register handshake
  logic request_toggle;
  logic request_write;
  logic [2:0] request_index;
  logic [31:0] request_wdata;
  logic acknowledge_toggle;
  logic [31:0] core_rdata;

  cmb_input u_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_token    (row_token),
    .row_expert   (row_expert),
    .row_gate     (row_gate),
    .row_end      (row_end),
    .count        (count),
    .write_entry  (write_entry),
    .finished     (finished),
    .pop          (pop),
    .pop_end      (pop_end),
    .beat_valid   (beat_valid),
    .beat_gate    (beat_gate),
    .store        (store),
    .store_expert (store_expert),
    .store_token  (store_token),
    .store_end    (store_end),
    .slot_valid   (slot_valid),
    .slot         (slot),
    .drop         (drop),
    .error_full   (error_full),
    .error_ahead  (error_ahead),
    .error_order  (error_order),
    .error_expert (error_expert)
  );

  cmb_key_store u_key_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .store        (store),
    .store_expert (store_expert),
    .store_token  (store_token),
    .store_end    (store_end),
    .pop          (pop),
    .count        (count),
    .write_entry  (write_entry),
    .read_entry   (read_entry),
    .third_entry  (third_entry)
  );

  cmb_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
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
    .pop            (pop),
    .pop_expert     (pop_expert),
    .pop_token      (pop_token),
    .pop_end        (pop_end),
    .pop_close      (pop_close),
    .pop_last       (pop_last),
    .pass_end       (pass_end),
    .active         (active),
    .finished       (finished)
  );

  cmb_pass u_pass (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pop_row        (|pop),
    .pass_end       (pass_end),
    .mask_write     (mask_write),
    .write_mask     (write_mask),
    .write_pass     (write_pass),
    .end_mask_valid (end_mask_valid),
    .end_mask       (end_mask),
    .now_mask_valid (now_mask_valid),
    .now_mask       (now_mask),
    .mask_late      (mask_late),
    .pass           (pass),
    .between        (between),
    .pending        (pending),
    .pending_mask   (pending_mask),
    .pending_pass   (pending_pass),
    .rows_last      (rows_last),
    .rows_current   (rows_current)
  );

  cmb_credit u_credit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pop           (pop),
    .drop          (drop),
    .credit_return (credit_return)
  );

  cmb_pop u_pop (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pop           (pop),
    .pop_expert    (pop_expert),
    .pop_token     (pop_token),
    .pop_close     (pop_close),
    .pop_last      (pop_last),
    .read_entry    (read_entry),
    .command_valid (command_valid),
    .command_slot  (command_slot),
    .command_close (command_close),
    .sum_valid     (sum_valid),
    .sum_token     (sum_token),
    .sum_end       (sum_end)
  );

  cmb_core_regs u_core_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_up            (port_up),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_index      (request_index),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .read_data          (core_rdata),
    .error_full         (error_full),
    .error_ahead        (error_ahead),
    .error_order        (error_order),
    .error_expert       (error_expert),
    .mask_late          (mask_late),
    .pending            (pending),
    .pending_mask       (pending_mask),
    .pending_pass       (pending_pass),
    .active             (active),
    .between            (between),
    .pass               (pass),
    .rows_last          (rows_last),
    .rows_current       (rows_current),
    .mask_write         (mask_write),
    .write_mask         (write_mask),
    .write_pass         (write_pass)
  );

  cmb_reg_port u_reg_port (
    .reg_clk            (reg_clk),
    .rst_n              (port_rst_n),
    .port_reset_pin_n   (reg_rst_n),
    .core_up            (core_up),
    .core_reset_pin_n   (rst_n),
    .scan_en            (scan_en),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_index      (request_index),
    .request_wdata      (request_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .core_rdata         (core_rdata)
  );

  // spine, one register set above each partition
  logic [PARTS-1:0] part_rst_n;
  logic [PARTS-1:0][15:0] wr_gate;
  logic [PARTS-1:0] wr_valid;
  logic [PARTS-1:0][SLOT_W-1:0] wr_slot;
  logic [PARTS-1:0] rd_valid;
  logic [PARTS-1:0][SLOT_W-1:0] rd_slot;
  logic [PARTS-1:0] rd_close;

  for (genvar k = 0; k < PARTS; k++) begin : spine
    logic gate_clk;
    logic reset_q;
    logic [15:0] gate_q;
    logic write_valid_q;
    logic [SLOT_W-1:0] write_slot_q;
    logic read_valid_q;
    logic [SLOT_W-1:0] read_slot_q;
    logic read_close_q;

    cmb_clock_gate u_gate_clock (
      .clk         (clk),
      .enable      (beat_valid),
      .test_enable (scan_en),
      .gated_clk   (gate_clk)
    );

    always_ff @(posedge gate_clk) begin
      gate_q <= beat_gate;
    end

    always_ff @(posedge clk) begin
      reset_q <= core_rst_n;
      write_slot_q <= slot;
      read_slot_q <= command_slot;
      read_close_q <= command_close;
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        write_valid_q <= 1'b0;
        read_valid_q <= 1'b0;
      end else begin
        write_valid_q <= slot_valid;
        read_valid_q <= command_valid;
      end
    end

    assign part_rst_n[k] = reset_q;
    assign wr_gate[k] = gate_q;
    assign wr_valid[k] = write_valid_q;
    assign wr_slot[k] = write_slot_q;
    assign rd_valid[k] = read_valid_q;
    assign rd_slot[k] = read_slot_q;
    assign rd_close[k] = read_close_q;
  end

  // partitions
  cmb_part u_part0 (
    .clk        (clk),
    .part_rst_n (part_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2:0]),
    .scan_out   (scan_out[2:0]),
    .row_valid  (row_valid),
    .row_data   (row_data[63:0]),
    .wr_gate    (wr_gate[0]),
    .wr_valid   (wr_valid[0]),
    .wr_slot    (wr_slot[0]),
    .rd_valid   (rd_valid[0]),
    .rd_slot    (rd_slot[0]),
    .rd_close   (rd_close[0]),
    .sum_data   (sum_data[63:0])
  );

  cmb_part u_part1 (
    .clk        (clk),
    .part_rst_n (part_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:3]),
    .scan_out   (scan_out[5:3]),
    .row_valid  (row_valid),
    .row_data   (row_data[127:64]),
    .wr_gate    (wr_gate[1]),
    .wr_valid   (wr_valid[1]),
    .wr_slot    (wr_slot[1]),
    .rd_valid   (rd_valid[1]),
    .rd_slot    (rd_slot[1]),
    .rd_close   (rd_close[1]),
    .sum_data   (sum_data[127:64])
  );

  cmb_part u_part2 (
    .clk        (clk),
    .part_rst_n (part_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:6]),
    .scan_out   (scan_out[8:6]),
    .row_valid  (row_valid),
    .row_data   (row_data[191:128]),
    .wr_gate    (wr_gate[2]),
    .wr_valid   (wr_valid[2]),
    .wr_slot    (wr_slot[2]),
    .rd_valid   (rd_valid[2]),
    .rd_slot    (rd_slot[2]),
    .rd_close   (rd_close[2]),
    .sum_data   (sum_data[191:128])
  );

  cmb_part u_part3 (
    .clk        (clk),
    .part_rst_n (part_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:9]),
    .scan_out   (scan_out[11:9]),
    .row_valid  (row_valid),
    .row_data   (row_data[255:192]),
    .wr_gate    (wr_gate[3]),
    .wr_valid   (wr_valid[3]),
    .wr_slot    (wr_slot[3]),
    .rd_valid   (rd_valid[3]),
    .rd_slot    (rd_slot[3]),
    .rd_close   (rd_close[3]),
    .sum_data   (sum_data[255:192])
  );

  cmb_part u_part4 (
    .clk        (clk),
    .part_rst_n (part_rst_n[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14:12]),
    .scan_out   (scan_out[14:12]),
    .row_valid  (row_valid),
    .row_data   (row_data[319:256]),
    .wr_gate    (wr_gate[4]),
    .wr_valid   (wr_valid[4]),
    .wr_slot    (wr_slot[4]),
    .rd_valid   (rd_valid[4]),
    .rd_slot    (rd_slot[4]),
    .rd_close   (rd_close[4]),
    .sum_data   (sum_data[319:256])
  );

  cmb_part u_part5 (
    .clk        (clk),
    .part_rst_n (part_rst_n[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17:15]),
    .scan_out   (scan_out[17:15]),
    .row_valid  (row_valid),
    .row_data   (row_data[383:320]),
    .wr_gate    (wr_gate[5]),
    .wr_valid   (wr_valid[5]),
    .wr_slot    (wr_slot[5]),
    .rd_valid   (rd_valid[5]),
    .rd_slot    (rd_slot[5]),
    .rd_close   (rd_close[5]),
    .sum_data   (sum_data[383:320])
  );

  cmb_part u_part6 (
    .clk        (clk),
    .part_rst_n (part_rst_n[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[20:18]),
    .scan_out   (scan_out[20:18]),
    .row_valid  (row_valid),
    .row_data   (row_data[447:384]),
    .wr_gate    (wr_gate[6]),
    .wr_valid   (wr_valid[6]),
    .wr_slot    (wr_slot[6]),
    .rd_valid   (rd_valid[6]),
    .rd_slot    (rd_slot[6]),
    .rd_close   (rd_close[6]),
    .sum_data   (sum_data[447:384])
  );

  cmb_part u_part7 (
    .clk        (clk),
    .part_rst_n (part_rst_n[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:21]),
    .scan_out   (scan_out[23:21]),
    .row_valid  (row_valid),
    .row_data   (row_data[511:448]),
    .wr_gate    (wr_gate[7]),
    .wr_valid   (wr_valid[7]),
    .wr_slot    (wr_slot[7]),
    .rd_valid   (rd_valid[7]),
    .rd_slot    (rd_slot[7]),
    .rd_close   (rd_close[7]),
    .sum_data   (sum_data[511:448])
  );

  // the top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:PARTS*PART_SCAN_CHAINS] = '0;

endmodule
