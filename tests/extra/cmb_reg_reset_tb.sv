`timescale 1ns/1ps

module cmb_reg_reset_tb;

  import cmb_tb_pkg::*;

  localparam int LOCAL_LATENCY = 1;
  localparam int CORE_LATENCY = 6;
  localparam int RELEASE_FIRST = 5;
  localparam int RELEASE_LAST = 7;
  localparam int FALL_CROSSING = 3;
  localparam int TRANSFER_LIMIT = 40;
  localparam logic [7:0] REG_UNLISTED = 8'h20;
  localparam logic [31:0] MASK_ACTIVE_RESET = 32'h0001_0000;
  localparam logic [31:0] EVERY_EXPERT = 32'h0000_00ff;
  localparam int PORT_START_EDGE = 3;
  localparam int POP_LIMIT = 200;
  localparam logic [15:0] ROW_ELEMENT = 16'h3f80;
  localparam logic [15:0] ROW_GATE = 16'h3f00;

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
  real period_ns;
  real reg_period_ns;
  int misses;
  int transfers;

  // rst_n and reg_clk phases, in ns after a rising edge of reg_clk
  real phases [5] = '{0.601, 3.401, 6.201, 8.801, 9.601};

  // reg_clk cycles, numbered by the rising edge that ends them
  int reg_cycle;
  int release_cycle;
  int fall_cycle;
  realtime fall_time;

  // after_fall lengths of the reset in ns, which also move the release against reg_clk
  real lengths [4] = '{40.0, 53.0, 66.0, 70.0};

  // port_fall masks, taken in turn
  logic [7:0] port_masks [7] = '{8'h95, 8'h6a, 8'h01, 8'h80, 8'hff, 8'h3c, 8'h42};
  int port_trials;

  // outcome counts indexed by write
  int held [2];
  int release_answers [RELEASE_LAST + 1];
  int served [2];
  int caught [2];
  int read_offset;
  bit read_by_port;
  int port_answers [16];

  // open transfer
  bit open;
  bit open_core;
  bit open_started;
  bit open_in_reset;
  logic [7:0] open_address;
  int start_cycle;
  int answered_cycle;
  bit answered_in_reset;
  realtime answered_time;

  // core side of port_fall
  int kd;
  int credits [8];
  logic [7:0] credit_lines;
  bit pops_barred;
  logic [15:0] pass_number;
  int port_fall_cycle;
  int port_rise_cycle;

  function automatic void miss(string text);
    misses++;
    if (misses <= 40) begin
      $display("MISS reg_clk cycle %0d at %0.3f ns: %s", reg_cycle, $realtime, text);
    end
  endfunction

  function automatic bit is_core_register(logic [7:0] address);
    return address inside {REG_MASK_NEXT, REG_MASK_ACTIVE, REG_PASS, REG_PASS_ROWS, REG_ERROR};
  endfunction

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
  end

  always @(posedge rst_n) begin
    release_cycle = reg_cycle + 1;
  end

  // start edge of the open transfer and the rst_n that it samples
  always @(posedge reg_clk) begin
    if (open && !open_started) begin
      open_started = 1'b1;
      open_in_reset = !rst_n;
    end
  end

  // outputs outside an answer

  always @(negedge reg_clk) begin
    if (reg_rst_n) begin
      if (reg_ack && !open) begin
        miss("reg_ack with no request waiting for it");
      end
      if (!reg_ack && reg_rdata != 32'd0) begin
        miss($sformatf("reg_rdata is 0x%08h while reg_ack is low", reg_rdata));
      end
    end
  end

  // A core register reg_ack while rst_n is low can only answer a transfer whose start edge sampled rst_n high.
  // The port answers it once core_up falls, 2 or 3 edges after rst_n, so reg_ack rises by edge F + 3 when edge F
  // is the first after the fall, which is the last edge within 4 periods of the fall. The check follows both
  // signals, because rst_n can fall while reg_ack is high.
  always @(reg_ack or rst_n) begin
    if (reg_ack && !rst_n && open && open_core) begin
      answered_in_reset = 1'b1;
      if (open_started && open_in_reset) begin
        miss($sformatf("access to 0x%02h started at edge %0d, which sampled rst_n low (first edge after the fall %0d), acknowledged while rst_n is low",
                       open_address, start_cycle, fall_cycle));
      end else if ($realtime > fall_time + (FALL_CROSSING + 1) * reg_period_ns) begin
        miss($sformatf("access to 0x%02h acknowledged while rst_n is low at %0.3f ns, later than edge %0d, %0d edges after the first edge after the fall",
                       open_address, $realtime, fall_cycle + FALL_CROSSING, FALL_CROSSING));
      end
    end
  end

  // A register port reset holds both outputs low at the pin, so neither may show anything while it is low.
  always @(reg_ack or reg_rdata or reg_rst_n) begin
    if (!reg_rst_n && (reg_ack || reg_rdata != 32'd0)) begin
      miss($sformatf("reg_ack %0d, reg_rdata 0x%08h while reg_rst_n is low", reg_ack, reg_rdata));
    end
  end

  // credits, which the sender loses with rst_n
  always @(negedge clk) begin
    if (!rst_n) begin
      credits = '{default: 0};
    end else begin
      for (int expert = 0; expert < 8; expert++) begin
        credits[expert] += int'(credit_return[expert]);
      end
    end
    if (credit_return != '0) begin
      credit_lines |= credit_return;
      if (pops_barred && !reg_rst_n) begin
        miss($sformatf("credit_return 0x%02h after edge %0d from the fall of reg_rst_n, which is still low", credit_return,
                       reg_cycle - port_fall_cycle + 1));
      end else if (pops_barred) begin
        miss($sformatf("credit_return 0x%02h after edge %0d from the rise of reg_rst_n, before edge %0d", credit_return,
                       reg_cycle - port_rise_cycle + 1, PORT_START_EDGE));
      end
      pops_barred = 1'b0;
    end
  end

  // register port, driven at the falling edge of reg_clk

  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] rdata);
    @(negedge reg_clk);
    reg_access(write, address, data, rdata);
  endtask

  // The request is presented at the current time, which may lie anywhere in a reg_clk cycle. Times of the
  // resets and requests fall on even picoseconds, so a request never meets a clock edge.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int start;
    int answered;
    int first;
    int limit;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    start = reg_cycle + 1;
    start_cycle = start;
    answered_in_reset = 1'b0;
    open_started = 1'b0;
    open_in_reset = 1'b0;
    open = 1'b1;
    open_core = is_core_register(address);
    open_address = address;
    transfers++;

    do begin
      @(negedge reg_clk);
    end while (!reg_ack && reg_cycle + 1 - start < TRANSFER_LIMIT);
    answered = reg_cycle + 1;
    answered_cycle = answered;
    answered_in_reset |= !rst_n;
    answered_time = $realtime;
    rdata = reg_rdata;

    if (!reg_ack) begin
      miss($sformatf("%s of 0x%02h not answered within %0d reg_clk cycles",
                     write ? "write" : "read", address, TRANSFER_LIMIT));
    end else begin
      first = start;
      limit = start + LOCAL_LATENCY;
      if (is_core_register(address) && open_in_reset) begin
        first = release_cycle + RELEASE_FIRST;
        limit = release_cycle + RELEASE_LAST;
      end else if (is_core_register(address)) begin
        limit = start + CORE_LATENCY;
        if (release_cycle + RELEASE_LAST > limit) begin
          limit = release_cycle + RELEASE_LAST;
        end
      end
      if (!(open_in_reset && answered_in_reset) && (answered < first || answered > limit)) begin
        miss($sformatf("%s of 0x%02h requested in cycle %0d answered in cycle %0d, outside cycles %0d to %0d (rst_n rose in cycle %0d)",
                       write ? "write" : "read", address, start, answered, first, limit, release_cycle));
      end
      if (write && reg_rdata != 32'd0) begin
        miss($sformatf("reg_rdata is 0x%08h with the reg_ack of a write to 0x%02h", reg_rdata, address));
      end
    end

    // the request is held through the edge that samples reg_ack
    @(negedge reg_clk);
    if (reg_ack) begin
      miss($sformatf("reg_ack of 0x%02h high for more than one cycle", address));
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    open = 1'b0;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_transfer(1'b0, address, 32'd0, rdata);
    if (rdata != value) begin
      miss($sformatf("%s: read of 0x%02h returned 0x%08h, expected 0x%08h", what, address, rdata, value));
    end
  endtask

  task automatic reg_write_to(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    reg_transfer(1'b1, address, value, rdata);
  endtask

  task automatic power_up();
    logic [31:0] value;
    #(4.0 * reg_period_ns + 0.302);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_transfer(1'b0, REG_CONFIG, 32'd0, value);
    kd = int'(value[4:0]);
    if (kd < 12 || kd > 16 || value[11:8] != 4'd8 || value[23:16] != 8'd32) begin
      miss($sformatf("CONFIG reads 0x%08h", value));
      kd = 16;
    end
    reg_expect(REG_UNLISTED, 32'd0, "unlisted address during the core reset");
    #(1.001);
    rst_n = 1'b1;
    repeat (4) begin
      @(negedge reg_clk);
    end
  endtask

  // a mask other than the reset value, so that the reads after the reset show that it was cleared
  task automatic run_core(input logic [7:0] mask);
    reg_expect(REG_ID, ID_VALUE, "ID before the core reset");
    reg_write_to(REG_MASK_NEXT, {24'd0, mask});
    reg_expect(REG_MASK_ACTIVE, MASK_ACTIVE_RESET | {24'd0, mask}, "mask written between passes");
    reg_expect(REG_PASS, 32'd0, "pass before the core reset");
    reg_expect(REG_ERROR, 32'd0, "flags before the core reset");
  endtask

  // rst_n falls at the given phase and rises length_ns later, at the same phase
  task automatic core_reset(input real phase, input real length_ns);
    @(posedge reg_clk);
    #(phase);
    rst_n = 1'b0;
    fall_time = $realtime;
    fall_cycle = reg_cycle + 1;
    fork
      begin
        #(length_ns);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // the port's own registers are served while the core is in reset
  task automatic id_in_reset();
    #(2.0);
    reg_expect(REG_ID, ID_VALUE, "ID during the core reset");
    if (rst_n) begin
      miss("rst_n rose before the ID read during the core reset ended");
    end
  endtask

  task automatic check_write_applied(input string what);
    reg_expect(REG_MASK_ACTIVE, MASK_ACTIVE_RESET | EVERY_EXPERT, {what, ", MASK_ACTIVE"});
    reg_expect(REG_MASK_NEXT, EVERY_EXPERT, {what, ", MASK_NEXT"});
    reg_expect(REG_PASS, 32'd0, {what, ", PASS"});
    reg_expect(REG_ERROR, 32'd0, {what, ", ERROR"});
  endtask

  function automatic void report_answer(string what);
    if (answered_in_reset) begin
      $display("  %s answered while rst_n was low", what);
    end else begin
      $display("  %s answered in cycle %0d, counting the cycle in which rst_n rose as 0", what, answered_cycle - release_cycle);
    end
  endfunction

  task automatic wait_release();
    if (!rst_n) begin
      @(posedge rst_n);
    end
  endtask

  // write held through an 80 ns core reset
  task automatic held_case(input real phase, input logic [7:0] mask);
    $display("held case: rst_n low 80 ns from %0.3f ns after a reg_clk edge", phase);
    run_core(mask);
    core_reset(phase, 80.0);
    id_in_reset();
    if ($realtime < fall_time + 35.0) begin
      #(fall_time + 35.0 - $realtime);
    end
    reg_write_to(REG_MASK_NEXT, EVERY_EXPERT);
    report_answer("write");
    check_write_applied("write held through the core reset");
  endtask

  // a write in the first reg_clk cycle after a reset of the minimum length
  task automatic first_write_case(input real phase, input logic [7:0] mask);
    $display("first write case: rst_n low 40 ns from %0.3f ns after a reg_clk edge", phase);
    run_core(mask);
    core_reset(phase, 40.0);
    id_in_reset();
    wait_release();
    reg_write_to(REG_MASK_NEXT, EVERY_EXPERT);
    report_answer("write");
    check_write_applied("write in the first cycle after the core reset");
  endtask

  // a read in the first reg_clk cycle after the reset sees the reset state, not 0
  task automatic first_read_case(input real phase, input logic [7:0] mask);
    $display("first read case: rst_n low 40 ns from %0.3f ns after a reg_clk edge", phase);
    run_core(mask);
    core_reset(phase, 40.0);
    id_in_reset();
    wait_release();
    reg_expect(REG_MASK_ACTIVE, MASK_ACTIVE_RESET, "MASK_ACTIVE in the first cycle after the core reset");
    report_answer("read");
    reg_write_to(REG_MASK_NEXT, EVERY_EXPERT);
    check_write_applied("write after the first read");
  endtask

  task automatic check_reset_state(input string what);
    reg_expect(REG_MASK_ACTIVE, MASK_ACTIVE_RESET, {what, ", MASK_ACTIVE after the release"});
    reg_expect(REG_MASK_NEXT, 32'd0, {what, ", MASK_NEXT after the release"});
    reg_expect(REG_PASS, 32'd0, {what, ", PASS after the release"});
    reg_expect(REG_ERROR, 32'd0, {what, ", ERROR after the release"});
  endtask

  // A MASK_NEXT write or a MASK_ACTIVE read that starts at edge 1, 2 or 3 after rst_n falls, counting the first
  // edge after the fall as 1. For edges 2 and 3 it is shown 0.201 ns after the edge before. For edge 1 it is
  // shown either 0.2 ns after the fall or 0.201 ns after the edge before the fall, and then held through the fall.
  task automatic after_fall_case(input real phase, input real length_ns, input int form, input bit write,
                                 input logic [7:0] mask);
    logic [31:0] rdata;
    int start_edge;
    string access;
    string shown;
    string what;
    start_edge = form == 0 ? 1 : form;
    access = "MASK_ACTIVE read";
    if (write) begin
      access = "MASK_NEXT write";
    end
    if (form == 0) begin
      shown = "shown before the fall";
    end else if (form == 1) begin
      shown = "shown after the fall";
    end else begin
      shown = $sformatf("shown after edge %0d", start_edge - 1);
    end
    what = $sformatf("%s starting at edge %0d after rst_n fell %0.3f ns after a reg_clk edge (%s), rst_n low %0.0f ns",
                     access, start_edge, phase, shown, length_ns);
    run_core(mask);

    fork
      core_reset(phase, length_ns);
      begin
        @(posedge reg_clk);
        if (form == 0) begin
          #(0.201);
        end else if (form == 1) begin
          #(phase + 0.200);
        end else begin
          repeat (form - 1) begin
            @(posedge reg_clk);
          end
          #(0.201);
        end
        reg_access(write, write ? REG_MASK_NEXT : REG_MASK_ACTIVE, write ? EVERY_EXPERT : 32'd0, rdata);
      end
    join

    if (start_cycle - fall_cycle + 1 != start_edge || !open_in_reset) begin
      miss($sformatf("%s started at edge %0d after the fall", what, start_cycle - fall_cycle + 1));
    end
    if (answered_in_reset) begin
      $display("after fall case: %s, answered while rst_n was low", what);
    end else begin
      held[write]++;
      if (answered_cycle - release_cycle inside {[RELEASE_FIRST : RELEASE_LAST]}) begin
        release_answers[answered_cycle - release_cycle]++;
      end
      $display("after fall case: %s, answered in cycle %0d counting the cycle in which rst_n rose as 0", what,
               answered_cycle - release_cycle);
    end

    wait_release();
    if (write) begin
      check_write_applied(what);
    end else begin
      if (rdata != MASK_ACTIVE_RESET) begin
        miss($sformatf("%s returned 0x%08h, expected 0x%08h", what, rdata, MASK_ACTIVE_RESET));
      end
      check_reset_state(what);
    end
  endtask

  // A transfer that starts lead cycles before the edge after which rst_n falls. Either the running core
  // answers it, or the port answers it when it sees the reset, with read data 0. A write leaves the same state
  // and the same read data both ways, so it must be answered in the cycle of the read at the same phase and
  // lead, and it takes that read's outcome.
  task automatic in_flight_case(input real phase, input int lead, input bit write, input logic [7:0] mask);
    logic [31:0] rdata;
    logic [31:0] prior;
    string kind;
    string what;
    string outcome;
    bit by_port;
    kind = write ? "write" : "read";
    what = $sformatf("%s started %0d reg_clk cycles before the edge after which rst_n falls by %0.3f ns",
                     kind, lead, phase);
    prior = MASK_ACTIVE_RESET | {24'd0, mask};
    run_core(mask);

    @(negedge reg_clk);
    fork
      begin
        if (write) begin
          reg_access(1'b1, REG_MASK_NEXT, EVERY_EXPERT, rdata);
        end else begin
          reg_access(1'b0, REG_MASK_ACTIVE, 32'd0, rdata);
        end
      end
      begin
        repeat (lead) begin
          @(posedge reg_clk);
        end
        core_reset(phase, 40.0);
      end
    join

    if (answered_time > fall_time && !answered_in_reset) begin
      miss($sformatf("%s answered after the release, in cycle %0d counting the cycle in which rst_n rose as 0",
                     what, answered_cycle - release_cycle));
    end else if (write) begin
      by_port = read_by_port;
      if (answered_cycle - fall_cycle != read_offset) begin
        miss($sformatf("%s answered in cycle %0d counting the cycle of the fall as 0, the read in cycle %0d",
                       what, answered_cycle - fall_cycle, read_offset));
      end
    end else if (rdata == prior) begin
      by_port = 1'b0;
    end else if (rdata == 32'd0 && answered_in_reset) begin
      by_port = 1'b1;
    end else begin
      miss($sformatf("%s: MASK_ACTIVE read 0x%08h, neither the value before the reset 0x%08h nor 0 from the port",
                     what, rdata, prior));
    end
    if (!write) begin
      read_offset = answered_cycle - fall_cycle;
      read_by_port = by_port;
    end
    if (by_port) begin
      caught[write]++;
    end else begin
      served[write]++;
    end
    if (answered_time < fall_time) begin
      $display("in flight case: %s, served before rst_n fell", what);
    end else begin
      outcome = by_port ? "answered by the port" : "served";
      $display("in flight case: %s, %s in cycle %0d counting the cycle of the fall as 0", what, outcome,
               answered_cycle - fall_cycle);
    end

    wait_release();
    check_reset_state(what);
    repeat (3) begin
      @(negedge reg_clk);
    end
  endtask

  // rows, driven at the falling edge of clk

  task automatic step();
    @(negedge clk);
    row_valid = 1'b0;
    row_end = 1'b0;
  endtask

  task automatic send_row(input int expert, input int token, input bit last);
    step();
    if (credits[expert] == 0) begin
      miss($sformatf("expert %0d has no credit for token %0d", expert, token));
    end
    credits[expert]--;
    row_valid = 1'b1;
    row_expert = 3'(expert);
    row_token = 12'(token);
    row_end = last;
    row_gate = ROW_GATE;
    row_data = {32{ROW_ELEMENT}};
  endtask

  task automatic wait_credits_home(input int limit, input string what);
    int waited;
    bit home;
    waited = 0;
    do begin
      home = 1'b1;
      for (int expert = 0; expert < 8; expert++) begin
        home &= credits[expert] == kd;
      end
      if (!home) begin
        step();
        waited++;
      end
    end while (!home && waited < limit);
    if (!home) begin
      for (int expert = 0; expert < 8; expert++) begin
        if (credits[expert] != kd) begin
          miss($sformatf("%s: expert %0d holds %0d credits, expected %0d", what, expert, credits[expert], kd));
          credits[expert] = kd;
        end
      end
    end
  endtask

  // reg_rst_n falls at the given phase and rises length_ns later. Pops stay barred until the third reg_clk edge
  // after the rise, the first at which the held write can start.
  task automatic port_reset(input real phase, input real length_ns);
    @(posedge reg_clk);
    #(phase);
    reg_rst_n = 1'b0;
    port_fall_cycle = reg_cycle + 1;
    fork
      begin
        #(length_ns);
        reg_rst_n = 1'b1;
        port_rise_cycle = reg_cycle + 1;
        repeat (PORT_START_EDGE) begin
          @(posedge reg_clk);
        end
        pops_barred = 1'b0;
      end
    join_none
  endtask

  // The write may start no earlier than edge PORT_START_EDGE after the rise of reg_rst_n, and must be answered
  // within CORE_LATENCY cycles of that edge.
  task automatic held_port_write(input logic [31:0] data, input string what);
    int waited;
    int first;
    int limit;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_MASK_NEXT;
    reg_wdata = data;
    start_cycle = reg_cycle + 1;
    open = 1'b1;
    open_core = 1'b1;
    open_address = REG_MASK_NEXT;
    transfers++;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < TRANSFER_LIMIT);
    answered_cycle = reg_cycle + 1;

    first = port_rise_cycle + PORT_START_EDGE;
    limit = port_rise_cycle + PORT_START_EDGE - 1 + CORE_LATENCY;
    if (!reg_ack) begin
      miss($sformatf("%s: not answered within %0d reg_clk cycles", what, TRANSFER_LIMIT));
    end else if (!reg_rst_n || answered_cycle < first || answered_cycle > limit) begin
      miss($sformatf("%s: answered in cycle %0d, outside cycles %0d to %0d (reg_rst_n fell in cycle %0d, rose in cycle %0d)",
                     what, answered_cycle, first, limit, port_fall_cycle, port_rise_cycle));
    end else begin
      port_answers[answered_cycle - port_rise_cycle]++;
      $display("port fall case: %s, answered in cycle %0d counting the cycle in which reg_rst_n rose as 0", what,
               answered_cycle - port_rise_cycle);
    end
    if (reg_ack && reg_rdata != 32'd0) begin
      miss($sformatf("%s: reg_rdata is 0x%08h with the reg_ack", what, reg_rdata));
    end

    @(negedge reg_clk);
    if (reg_ack) begin
      miss($sformatf("%s: reg_ack high for more than one cycle", what));
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    open = 1'b0;
  endtask

  // Rows of the mask wait under mask 0, so only the held write lets them pop. The write is shown 0.201 ns after
  // edge 0, the last before the fall (form 1), after edge 1 (form 2) or after edge 2 (form 3), where the port's
  // own synchronized reset rather than the pin holds it.
  task automatic port_fall_case(input real phase, input real length_ns, input int form, input logic [7:0] mask);
    logic [31:0] flags;
    string what;
    what = $sformatf("MASK_NEXT write of 0x%02h shown after edge %0d, reg_rst_n falling %0.3f ns after edge 0 and low %0.0f ns",
                     mask, form - 1, phase, length_ns);

    // mask 0 and the stored rows
    reg_expect(REG_PASS, {16'd0, pass_number}, {what, ", PASS before"});
    reg_write_to(REG_MASK_NEXT, {pass_number, 16'd0});
    reg_expect(REG_MASK_ACTIVE, MASK_ACTIVE_RESET, {what, ", MASK_ACTIVE under mask 0"});
    credit_lines = '0;
    pops_barred = 1'b1;
    for (int expert = 0; expert < 8; expert++) begin
      if (mask[expert]) begin
        send_row(expert, 10 + expert, 1'b0);
        send_row(expert, 20, 1'b1);
      end
    end
    step();

    // write held through the register port reset
    fork
      port_reset(phase, length_ns);
      begin
        repeat (form) begin
          @(posedge reg_clk);
        end
        #(0.201);
        held_port_write({pass_number, 8'd0, mask}, what);
      end
    join

    // rows pop under the mask, and the pass ends
    wait_credits_home(POP_LIMIT, what);
    if (credit_lines != mask) begin
      miss($sformatf("%s: credits returned on lines 0x%02h, expected 0x%02h", what, credit_lines, mask));
    end
    pass_number++;
    reg_transfer(1'b0, REG_ERROR, 32'd0, flags);
    if (flags != 32'd0) begin
      miss($sformatf("%s: ERROR reads 0x%08h", what, flags));
      reg_write_to(REG_ERROR, 32'h0000_ffff);
    end
    reg_expect(REG_MASK_ACTIVE, MASK_ACTIVE_RESET | {24'd0, mask}, {what, ", MASK_ACTIVE"});
    reg_expect(REG_PASS, {16'd0, pass_number}, {what, ", PASS"});
  endtask

  task automatic report_outcomes();
    if (test_name == "after_fall") begin
      $display("after fall: %0d writes and %0d reads held through the reset", held[1], held[0]);
      for (int cycle = RELEASE_FIRST; cycle <= RELEASE_LAST; cycle++) begin
        $display("  %0d answered in cycle %0d counting the cycle in which rst_n rose as 0", release_answers[cycle],
                 cycle);
      end
    end
    if (test_name == "port_fall") begin
      $display("port fall: %0d writes held through the register port reset", port_trials);
      foreach (port_answers[cycle]) begin
        if (port_answers[cycle] != 0) begin
          $display("  %0d answered in cycle %0d counting the cycle in which reg_rst_n rose as 0", port_answers[cycle],
                   cycle);
        end
      end
    end
    if (test_name == "in_flight") begin
      $display("in flight writes: %0d served by the running core, %0d answered by the port and lost",
               served[1], caught[1]);
      $display("in flight reads: %0d served by the running core, %0d answered by the port with 0",
               served[0], caught[0]);
      if (served[1] == 0 || caught[1] == 0) begin
        miss("the in-flight writes did not reach both outcomes");
      end
      if (served[0] == 0 || caught[0] == 0) begin
        miss("the in-flight reads did not reach both outcomes");
      end
    end
  endtask

  task automatic run_cases();
    logic [7:0] mask;
    if (test_name == "port_fall") begin
      wait_credits_home(POP_LIMIT, "credits after the core reset");
    end
    for (int index = 0; index < $size(phases); index++) begin
      mask = 8'h5a ^ 8'(index * 17);
      case (test_name)
        "held": held_case(phases[index], mask);
        "first_write": first_write_case(phases[index], mask);
        "first_read": first_read_case(phases[index], mask);
        "after_fall": begin
          foreach (lengths[i]) begin
            for (int form = 0; form < 4; form++) begin
              after_fall_case(phases[index], lengths[i], form, 1'b1, mask);
              after_fall_case(phases[index], lengths[i], form, 1'b0, mask);
            end
          end
        end
        "in_flight": begin
          for (int lead = 0; lead <= 4; lead++) begin
            in_flight_case(phases[index], lead, 1'b0, mask);
            in_flight_case(phases[index], lead, 1'b1, mask);
          end
        end
        "port_fall": begin
          foreach (lengths[i]) begin
            for (int form = 1; form <= 3; form++) begin
              port_fall_case(phases[index], lengths[i], form, port_masks[port_trials % $size(port_masks)]);
              port_trials++;
            end
          end
        end
        default: begin
          miss($sformatf("no run named %s", test_name));
          return;
        end
      endcase
      repeat (3) begin
        @(negedge reg_clk);
      end
    end
    report_outcomes();
  endtask

  // setup, verdict and watchdog

  task automatic finish_run();
    $display("run %s at %0.3f ns: %0d transfers, %0d misses", test_name, period_ns, transfers, misses);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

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
    #(3.002);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "held";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    reg_period_ns = 10.0;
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
    reg_cycle = 0;
    release_cycle = -100;
    fall_cycle = -100;
    fall_time = 0.0;
    held = '{0, 0};
    release_answers = '{default: 0};
    served = '{0, 0};
    caught = '{0, 0};
    open = 1'b0;
    open_core = 1'b0;
    open_address = '0;
    open_started = 1'b0;
    open_in_reset = 1'b0;
    start_cycle = 0;
    read_offset = 0;
    read_by_port = 1'b0;
    port_answers = '{default: 0};
    port_trials = 0;
    kd = 16;
    credits = '{default: 0};
    credit_lines = '0;
    pops_barred = 1'b0;
    pass_number = '0;
    port_fall_cycle = -100;
    port_rise_cycle = -100;
    answered_cycle = 0;
    answered_in_reset = 1'b0;
    answered_time = 0.0;
    misses = 0;
    transfers = 0;
    #(0.002);

    power_up();
    run_cases();
    finish_run();
  end

  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) begin
      limit_ns = 400000.0;
    end
    #(limit_ns);
    miss($sformatf("watchdog: the run did not finish within %0.0f ns", limit_ns));
    finish_run();
  end

endmodule
