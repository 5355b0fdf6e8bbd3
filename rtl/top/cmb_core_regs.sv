module cmb_core_regs
  import cmb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_up,
  input  logic               scan_en,

  // handshake with the register port
  input  logic               request_toggle,
  input  logic               request_write,
  input  logic [2:0]         request_index,
  input  logic [31:0]        request_wdata,
  output logic               acknowledge_toggle,
  output logic [31:0]        read_data,

  // error events
  input  logic               error_full,
  input  logic               error_ahead,
  input  logic               error_order,
  input  logic [EXPERTS-1:0] error_expert,
  input  logic               mask_late,

  // values to read
  input  logic               pending,
  input  logic [EXPERTS-1:0] pending_mask,
  input  logic [15:0]        pending_pass,
  input  logic [EXPERTS-1:0] active,
  input  logic               between,
  input  logic [15:0]        pass,
  input  logic [15:0]        rows_last,
  input  logic [15:0]        rows_current,

  output logic               mask_write,
  output logic [EXPERTS-1:0] write_mask,
  output logic [15:0]        write_pass
);

  localparam logic [2:0] MASK_NEXT = 3'd2;
  localparam logic [2:0] MASK_ACTIVE = 3'd3;
  localparam logic [2:0] PASS = 3'd4;
  localparam logic [2:0] PASS_ROWS = 3'd5;
  localparam logic [2:0] ERROR = 3'd6;

  // request toggle from the register port
  logic handshake_rst_n;
  logic request_seen;
  logic access;

  assign handshake_rst_n = rst_n && port_up;

  cmb_sync u_request_sync (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .async_in (request_toggle),
    .sync_out (request_seen)
  );

  assign access = request_seen != acknowledge_toggle;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= request_seen;
    end
  end

  // error flags, write 1 to clear
  logic [3:0] flags;
  logic [EXPERTS-1:0] flag_expert;
  logic error_clear;

  assign error_clear = access && request_write && request_index == ERROR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
      flag_expert <= '0;
    end else begin
      if (error_clear) begin
        flags <= (flags & ~request_wdata[3:0]) | {mask_late, error_ahead, error_order, error_full};
        flag_expert <= (flag_expert & ~request_wdata[15:8]) | error_expert;
      end else begin
        flags <= flags | {mask_late, error_ahead, error_order, error_full};
        flag_expert <= flag_expert | error_expert;
      end
    end
  end

  // mask writes
  assign mask_write = access && request_write && request_index == MASK_NEXT;
  assign write_mask = request_wdata[EXPERTS-1:0];
  assign write_pass = request_wdata[31:16];

  // read data, held until the next access
  logic read_clk;
  logic [31:0] read_value;

  always_comb begin
    case (request_index)
      MASK_NEXT: read_value = {pending_pass, 7'd0, pending, pending_mask};
      MASK_ACTIVE: read_value = {15'd0, between, 8'd0, active};
      PASS: read_value = {16'd0, pass};
      PASS_ROWS: read_value = {rows_current, rows_last};
      ERROR: read_value = {16'd0, flag_expert, 4'd0, flags};
      default: read_value = '0;
    endcase
  end

  cmb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // The request fields come from the reg_clk domain and must have settled
  // before the synchronized toggle shows the access.
  assert property (@(posedge clk) disable iff (!handshake_rst_n) access |-> $stable({request_write, request_index, request_wdata}));

endmodule
