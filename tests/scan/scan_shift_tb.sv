`timescale 1ps/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 28;
`else
  localparam int CHAINS = 3;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam time PERIOD = 10000;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode, both clocks on one 10 ns waveform, functional inputs idle
`ifdef SCAN_TOP
  cmb_top dut (
    .clk(clk),
    .reg_clk(clk),
    .rst_n(1'b1),
    .reg_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .row_valid(1'b0),
    .row_data('0),
    .row_token('0),
    .row_expert('0),
    .row_gate('0),
    .row_end(1'b0),
    .sum_ready(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .credit_return(),
    .sum_valid(),
    .sum_data(),
    .sum_token(),
    .sum_end(),
    .reg_ack(),
    .reg_rdata()
  );
`else
  cmb_part dut (
    .clk(clk),
    .part_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .row_valid(1'b0),
    .row_data('0),
    .wr_valid(1'b0),
    .wr_gate('0),
    .wr_slot('0),
    .rd_valid(1'b0),
    .rd_slot('0),
    .rd_close(1'b0),
    .sum_data()
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  bit inverting [CHAINS];
  int longest;
  int cycles;

  // An alternating word longer than any chain, then a single one in zeros at a time of its own for each chain.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < longest + 8) return logic'((cycle + chain) % 2);
    return logic'(cycle == longest + 16 + chain);
  endfunction

  // expected chains
  initial begin
    string file;
    int channel;
    int index;
    int flops;
    int inverted;
    if (!$value$plusargs("chains=%s", file)) $fatal(1, "no +chains=FILE");
    channel = $fopen(file, "r");
    if (channel == 0) $fatal(1, "cannot open %s", file);
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    while ($fscanf(channel, "%d %d %d", index, flops, inverted) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1 || flops > MAX_LENGTH) $fatal(1, "bad chain line %0d %0d", index, flops);
      length[index] = flops;
      inverting[index] = inverted != 0;
    end
    $fclose(channel);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) $fatal(1, "chain %0d is missing from %s", chain, file);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * longest + 32 + CHAINS;
  end

  logic [CHAINS-1:0] seen [];

  // shift, driving at the falling edge and reading after each rising edge
  initial begin
    #1;
    seen = new[cycles + 1];
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, 0);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
    end
    judge();
    $finish;
  end

  task automatic judge();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int start = longest + 16 + chain;
      int delay = 0;
      logic background = 1'bx;
      int wrong = 0;
      int first_wrong = 0;

      // length and inversion from where the single one comes out, between two quiet runs
      for (int cycle = start + 1; cycle < cycles - 1; cycle++) begin
        logic quiet = seen[cycle - 1][chain];
        if (!$isunknown(quiet) && seen[cycle][chain] === !quiet && seen[cycle - 2][chain] === quiet
            && seen[cycle + 1][chain] === quiet && seen[cycle + 2][chain] === quiet) begin
          delay = cycle - start;
          background = seen[cycle - 1][chain];
          break;
        end
      end

      // every bit after the flush against the expected chain
      for (int cycle = length[chain]; cycle <= cycles; cycle++) begin
        logic expected = pattern(chain, cycle - length[chain]) ^ inverting[chain];
        if (seen[cycle][chain] !== expected) begin
          if (wrong == 0) first_wrong = cycle;
          wrong++;
        end
      end

      if (delay == 0) begin
        $display("FAIL chain %0d: the single one never came out at scan_out (expected %0d flops)", chain, length[chain]);
        failed++;
      end else if (delay != length[chain] || background !== logic'(inverting[chain]) || wrong != 0) begin
        $display("FAIL chain %0d: measured %0d flops %s, expected %0d %s, %0d of %0d bits wrong from cycle %0d",
                 chain, delay, background ? "inverting" : "not inverting", length[chain],
                 inverting[chain] ? "inverting" : "not inverting", wrong, cycles - length[chain] + 1, first_wrong);
        failed++;
      end else begin
        $display("ok   chain %0d: %0d flops, %s, %0d bits read back", chain, delay,
                 background ? "inverting" : "not inverting", cycles - length[chain] + 1);
      end
    end
    if (failed != 0) $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    $display("SCAN SHIFT PASS %0d chains", CHAINS);
  endtask

endmodule
