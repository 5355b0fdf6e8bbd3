module cmb_reg_port
  import cmb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        port_reset_pin_n,
  input  logic        core_up,
  input  logic        core_reset_pin_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // handshake with the core
  output logic        request_toggle,
  output logic        request_write,
  output logic [2:0]  request_index,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h434D_0001;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(COLUMNS), 4'd0, 4'(EXPERTS), 3'd0, 5'(KEY_DEPTH)};

  // decode
  logic [2:0] index;
  logic aligned;
  logic core_register;
  logic [31:0] local_value;

  always_comb begin
    index = reg_addr[4:2];
    aligned = reg_addr[7:5] == 3'd0 && reg_addr[1:0] == 2'd0;
    core_register = aligned && index >= 3'd2 && index <= 3'd6;
    if (aligned && index == 3'd0) begin
      local_value = ID_VALUE;
    end else if (aligned && index == 3'd1) begin
      local_value = CONFIG_VALUE;
    end else begin
      local_value = '0;
    end
  end

  // acknowledge toggle from the core
  logic handshake_rst_n;
  logic acknowledge_seen;

  assign handshake_rst_n = rst_n && core_up;

  cmb_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (handshake_rst_n),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_seen)
  );

  // request fields stay still from the toggle to the acknowledge
  logic answered_toggle;
  logic ack;
  logic [31:0] rdata;
  logic start;
  logic core_ready;
  logic capture;
  logic send;
  logic request_clk;

  // The ECO revision reads the idle port in metal, so synthesis keeps it by name.
  (* keep *) logic idle;

  assign idle = request_toggle == answered_toggle;
  assign start = reg_req && idle && !ack;

  // core_up falls two to three edges after the rst_n pin, and the port's
  // own rst_n two to three edges after reg_rst_n, so both pins themselves
  // also stop new core transfers. A core register access that starts while
  // core_ready is low waits unanswered until it rises, and is then sent. An
  // access held up through a register port reset starts once the port is
  // out of reset. The request fields are taken at every start without the
  // pins, which reach the request toggle alone, so a fall that meets an
  // edge either sends the access with its own fields or holds it.
  assign core_ready = core_up && core_reset_pin_n && port_reset_pin_n;
  assign capture = start && core_register && core_up;
  assign send = start && core_register && core_ready;

  cmb_clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_index <= index;
    request_wdata <= reg_wdata;
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
      rdata <= '0;
      request_toggle <= 1'b0;
      answered_toggle <= 1'b0;
    end else begin
      ack <= 1'b0;
      rdata <= '0;
      if (!idle) begin
        if (!core_up) begin
          ack <= 1'b1;
        end else if (acknowledge_seen == request_toggle) begin
          ack <= 1'b1;
          rdata <= request_write ? '0 : core_rdata;
          answered_toggle <= request_toggle;
        end
      end else if (send) begin
        request_toggle <= !request_toggle;
      end else if (start && !core_register) begin
        ack <= 1'b1;
        rdata <= reg_write ? '0 : local_value;
      end
      if (!core_up) begin
        request_toggle <= 1'b0;
        answered_toggle <= 1'b0;
      end
    end
  end

  // Both outputs are also held low by the reset pin itself, because the
  // synchronizer takes two edges to act on a falling reg_rst_n.
  assign reg_ack = ack && port_reset_pin_n;
  assign reg_rdata = rdata & {32{port_reset_pin_n}};

endmodule
