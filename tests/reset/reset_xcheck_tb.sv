`timescale 1ps/1ps

module reset_xcheck_tb;

  localparam time CORE_PERIOD = 1176;
  localparam time PORT_PERIOD = 10000;
  localparam time RESET_LENGTH = 40000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  string phase = "start";
  bit armed = 1'b0;
  int unknown = 0;
  int samples = 0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  // The port clock starts at an odd offset, so its edges drift against the core's.
  initial begin
    #3137;
    forever #(PORT_PERIOD / 2) reg_clk = ~reg_clk;
  end

  task automatic flag(string name, string value);
    unknown++;
    if (unknown <= 20) $display("FAIL %0t ps, %s: %s is %s", $time, phase, name, value);
  endtask

`ifdef RESET_PART

  logic part_rst_n = 1'b0;
  logic row_valid = 1'b0;
  logic [63:0] row_data = {4{16'h3fc0}};
  logic [15:0] wr_gate = 16'h4000;
  logic wr_valid = 1'b0;
  logic [6:0] wr_slot = '0;
  logic rd_valid = 1'b0;
  logic [6:0] rd_slot = '0;
  logic rd_close = 1'b0;
  wire [63:0] sum_data;

  cmb_part dut (
    .clk(clk),
    .part_rst_n(part_rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .row_valid(row_valid),
    .row_data(row_data),
    .wr_valid(wr_valid),
    .wr_gate(wr_gate),
    .wr_slot(wr_slot),
    .rd_valid(rd_valid),
    .rd_slot(rd_slot),
    .rd_close(rd_close),
    .sum_data(sum_data)
  );

  // the top reads sum_data straight to its ports, which must show 0 after a core reset
  always @(negedge clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(sum_data)) flag("sum_data", $sformatf("%b", sum_data));
    end
  end

  // Row data and gate stay at one known value, so a product is known whatever the write's alignment.
  task automatic write_slot(int slot);
    @(negedge clk);
    row_valid = 1'b1;
    @(negedge clk);
    row_valid = 1'b0;
    repeat (2) @(negedge clk);
    wr_valid = 1'b1;
    wr_slot = 7'(slot);
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  task automatic read_slot(int slot, bit close);
    @(negedge clk);
    rd_valid = 1'b1;
    rd_slot = 7'(slot);
    rd_close = close;
    @(negedge clk);
    rd_valid = 1'b0;
    rd_close = 1'b0;
  endtask

  // The same six slots every time, so that a read never meets a row whose write a reset dropped.
  task automatic traffic();
    for (int slot = 0; slot < 6; slot++) write_slot(slot);
    repeat (8) @(negedge clk);
    for (int slot = 0; slot < 6; slot++) read_slot(slot, slot % 2);
  endtask

  initial begin
    phase = "part_rst_n from an unknown start";
    #RESET_LENGTH;
    part_rst_n = 1'b1;
    armed = 1'b1;
    phase = "after the first part_rst_n";
    traffic();
    repeat (20) @(negedge clk);

    phase = "part_rst_n in mid-traffic";
    fork
      traffic();
      begin
        repeat (6) @(negedge clk);
        part_rst_n = 1'b0;
        #RESET_LENGTH;
        part_rst_n = 1'b1;
      end
    join
    phase = "after part_rst_n in mid-traffic";
    traffic();
    repeat (40) @(negedge clk);
    finish_run();
  end

`else

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic row_valid = 1'b0;
  logic [511:0] row_data = {32{16'h3f80}};
  logic [11:0] row_token = '0;
  logic [2:0] row_expert = '0;
  logic [15:0] row_gate = 16'h3f80;
  logic row_end = 1'b0;
  logic sum_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [7:0] credit_return;
  wire sum_valid;
  wire sum_end;
  wire reg_ack;
  wire [31:0] reg_rdata;
  int credits = 0;
  int sums = 0;
  int acknowledges = 0;

  cmb_top dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_token(row_token),
    .row_expert(row_expert),
    .row_gate(row_gate),
    .row_end(row_end),
    .sum_ready(sum_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .credit_return(credit_return),
    .sum_valid(sum_valid),
    .sum_data(),
    .sum_token(),
    .sum_end(sum_end),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // control outputs, each read in its own clock
  always @(negedge clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(credit_return)) flag("credit_return", $sformatf("%b", credit_return));
      if ($isunknown(sum_valid)) flag("sum_valid", $sformatf("%b", sum_valid));
      if ($isunknown(sum_end)) flag("sum_end", $sformatf("%b", sum_end));
      credits += $countones(credit_return);
      sums += sum_valid === 1'b1;
    end
  end

  always @(negedge reg_clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(reg_ack)) flag("reg_ack", $sformatf("%b", reg_ack));
      acknowledges += reg_ack === 1'b1;
    end
  end

  // A transfer that gets no acknowledge within 20 port cycles is dropped here, and the counts below show it.
  task automatic access(bit write, logic [7:0] address, logic [31:0] data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) break;
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic beat(int expert, int token, bit last);
    @(negedge clk);
    row_valid = 1'b1;
    row_expert = 3'(expert);
    row_token = 12'(token);
    row_end = last;
    @(negedge clk);
    row_valid = 1'b0;
  endtask

  // one pass of two rows from each expert
  task automatic pass_of_rows(int first_token);
    for (int expert = 0; expert < 8; expert++) beat(expert, first_token + expert, 1'b0);
    for (int expert = 0; expert < 8; expert++) beat(expert, first_token + 8 + expert, 1'b1);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
  endtask

  task automatic port_reset();
    reg_rst_n = 1'b0;
    #RESET_LENGTH;
    reg_rst_n = 1'b1;
  endtask

  initial begin
    phase = "both resets from an unknown start";
    #RESET_LENGTH;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    armed = 1'b1;
    phase = "after both resets";
    repeat (30) @(negedge clk);
    access(1'b1, 8'h08, 32'h0000_00ff);
    access(1'b0, 8'h00, '0);
    pass_of_rows(16);
    repeat (30) @(negedge clk);

    phase = "rst_n alone in mid-traffic";
    fork
      pass_of_rows(64);
      begin
        repeat (5) @(negedge clk);
        core_reset();
      end
    join
    phase = "after rst_n alone";
    repeat (30) @(negedge clk);
    access(1'b1, 8'h08, 32'h0000_00ff);
    pass_of_rows(16);
    repeat (30) @(negedge clk);

    phase = "reg_rst_n alone during a read";
    fork
      access(1'b0, 8'h10, '0);
      begin
        @(negedge reg_clk);
        port_reset();
      end
    join
    phase = "after reg_rst_n alone";
    access(1'b0, 8'h0c, '0);
    pass_of_rows(128);
    repeat (30) @(negedge clk);

    phase = "both resets in mid-traffic";
    fork
      pass_of_rows(256);
      begin
        repeat (3) @(negedge clk);
        fork
          core_reset();
          port_reset();
        join
      end
    join
    phase = "after both resets again";
    access(1'b1, 8'h08, 32'h0000_00ff);
    pass_of_rows(16);
    repeat (40) @(negedge clk);
    $display("seen after the first release: %0d credits, %0d sum beats, %0d acknowledges", credits, sums, acknowledges);
    if (credits == 0 || sums == 0 || acknowledges == 0) $error("the run never exercised every control output");
    finish_run();
  end

`endif

  task automatic finish_run();
    if (unknown != 0) $fatal(1, "reset check: %0d unknown control outputs in %0d samples", unknown, samples);
    $display("RESET XCHECK PASS %0d samples", samples);
    $finish;
  endtask

endmodule
