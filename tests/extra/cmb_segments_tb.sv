`timescale 1ns/1ps

module cmb_segments_tb;

  import cmb_tb_pkg::*;

  localparam int RECORDS = 64;
  localparam int ROWS = 8 * RECORDS;
  localparam int RECORD_BITS = 8 + 16 * 8 + 512 * 9;

  typedef struct packed {
    logic [11:0] token;
    logic last;
    logic [511:0] data;
  } sum_t;

  typedef struct packed {
    logic [11:0] token;
    logic last;
    logic [15:0] gate;
    logic [511:0] data;
  } beat_t;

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

  cmb_top dut (.*);

  // run selection
  string test_name;
  string file_name;
  real period_ns;
  real reg_period_ns;
  int misses;
  int kd;
  logic [63:0] random_state;
  logic [31:0] cycle;
  bit judging;

  // records, senders and monitor
  logic [RECORD_BITS-1:0] records [RECORDS];
  int record_count;
  beat_t queues [8][$];
  int credits [8];
  sum_t expected [$];
  int sums_seen;

  function automatic logic [31:0] random_word();
    random_state = random_state * 64'h5851_f42d_4c95_7f2d + 64'h1405_7b7e_f767_814f;
    return random_state[63:32];
  endfunction

  function automatic void miss(string text);
    misses++;
    if (misses <= 40) begin
      $display("MISS cycle %0d: %s", cycle, text);
    end
  endfunction

  // sum beats and credits as the ports show them

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    sum_t head;
    if (judging) begin
      for (int expert = 0; expert < 8; expert++) begin
        if (credit_return[expert]) begin
          credits[expert]++;
          if (credits[expert] > kd) begin
            miss($sformatf("expert %0d holds %0d credits, more than KEY_DEPTH", expert, credits[expert]));
          end
        end
      end
      if (sum_valid) begin
        sums_seen++;
        if (expected.size() == 0) begin
          miss($sformatf("sum beat of token %0d with no row left to sum", sum_token));
        end else begin
          head = expected.pop_front();
          if (sum_token != head.token || sum_end != head.last) begin
            miss($sformatf("sum beat of token %0d end %0d, expected token %0d end %0d",
                           sum_token, sum_end, head.token, head.last));
          end else begin
            for (int column = 0; column < 32; column++) begin
              if (sum_data[16 * column +: 16] != head.data[16 * column +: 16]) begin
                miss($sformatf("token %0d column %0d: sum %h, expected %h", sum_token, column,
                               sum_data[16 * column +: 16], head.data[16 * column +: 16]));
              end
            end
          end
        end
      end
    end
  end

  // core side, driven at the falling edge

  task automatic step();
    @(negedge clk);
    row_valid = 1'b0;
    row_end = 1'b0;
  endtask

  // Each expert sends its own rows in token order whenever it holds a credit, one beat a cycle in all, so an
  // expert that waits for credits never holds back the heads that the merge needs.
  task automatic send_queues(input int limit);
    int waited;
    int expert;
    bit pending;
    beat_t beat;
    waited = 0;
    expert = 0;
    do begin
      step();
      waited++;
      pending = 1'b0;
      for (int offset = 0; offset < 8; offset++) begin
        pending |= queues[(expert + offset) % 8].size() > 0;
      end
      for (int offset = 0; offset < 8; offset++) begin
        if (queues[expert].size() > 0 && credits[expert] > 0) begin
          beat = queues[expert].pop_front();
          credits[expert]--;
          row_valid = 1'b1;
          row_expert = 3'(expert);
          row_token = beat.token;
          row_end = beat.last;
          row_gate = beat.gate;
          row_data = beat.data;
          expert = (expert + 1) % 8;
          break;
        end
        expert = (expert + 1) % 8;
      end
    end while (pending && waited < limit);
    if (pending) begin
      miss($sformatf("rows still queued after %0d cycles", limit));
    end
  endtask

  task automatic wait_sums(input int limit);
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < limit) begin
      step();
      waited++;
    end
    if (expected.size() > 0) begin
      miss($sformatf("%0d sum beats missing after %0d cycles, next token %0d", expected.size(), limit, expected[0].token));
    end
  endtask

  task automatic wait_credits_home(input int limit);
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
    for (int expert = 0; expert < 8; expert++) begin
      if (credits[expert] != kd) begin
        miss($sformatf("expert %0d holds %0d credits, expected %0d", expert, credits[expert], kd));
      end
    end
  endtask

  // register port, driven at the falling edge of reg_clk

  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 20);
    rdata = reg_rdata;
    if (!reg_ack) begin
      miss($sformatf("register transfer to 0x%02h not answered after 20 reg_clk cycles", address));
    end

    // the request is held through the edge that samples reg_ack
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_transfer(1'b0, address, 32'd0, rdata);
    if (rdata != value) begin
      miss($sformatf("%s: read of 0x%02h returned 0x%08h, expected 0x%08h", what, address, rdata, value));
    end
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
    #(1.001);
    rst_n = 1'b1;
    judging = 1'b1;
    wait_credits_home(kd + 20);
  endtask

  // One pass on every expert: a token for each record, its rows on as many experts in ascending order, so that
  // they pop in the record's row order, then a row_end on every expert.
  task automatic run_records();
    logic [RECORD_BITS-1:0] record;
    logic [511:0] rows [8];
    logic [15:0] gates [8];
    logic [511:0] file_sum;
    logic [511:0] own_sum;
    int count;
    int token;
    int pool [$];
    logic [31:0] value;

    $readmemh(file_name, records);
    record_count = 0;
    while (record_count < RECORDS && records[record_count][RECORD_BITS-1 -: 8] != 8'd0) begin
      record_count++;
    end
    if (record_count == 0) begin
      miss($sformatf("%s is missing or holds no records", file_name));
      return;
    end

    reg_expect(REG_PASS, 32'd0, "pass after the core reset");
    reg_transfer(1'b1, REG_MASK_NEXT, 32'h0000_00ff, value);
    reg_expect(REG_MASK_ACTIVE, 32'h0001_00ff, "mask written between passes");

    token = 1 + int'(random_word() % 32'd3000);
    for (int index = 0; index < record_count; index++) begin
      record = records[index];
      count = int'(record[RECORD_BITS-1 -: 8]);
      if (count > 8) begin
        miss($sformatf("record %0d holds %0d rows", index, count));
        count = 8;
      end
      pool.delete();
      for (int expert = 0; expert < 8; expert++) begin
        pool.push_back(expert);
      end
      repeat (8 - count) begin
        pool.delete(int'(random_word() % 32'(pool.size())));
      end
      for (int row = 0; row < 8; row++) begin
        gates[row] = row < count ? record[RECORD_BITS-9 - 16 * row -: 16] : '0;
        rows[row] = row < count ? record[RECORD_BITS-137 - 512 * row -: 512] : '0;
      end
      for (int row = 0; row < count; row++) begin
        queues[pool[row]].push_back('{token: 12'(token), last: 1'b0, gate: gates[row], data: rows[row]});
      end

      // the file's sum comes from the reference model, and the testbench's own arithmetic must agree with it
      file_sum = record[511:0];
      own_sum = segment_sum(count, rows, gates);
      if (own_sum != file_sum) begin
        miss($sformatf("record %0d: the file's sum %h differs from the testbench's %h", index, file_sum, own_sum));
      end
      expected.push_back('{token: 12'(token), last: 1'b0, data: file_sum});
      token++;
    end

    for (int expert = 0; expert < 8; expert++) begin
      gates[expert] = 16'h3f80;
      for (int column = 0; column < 32; column++) begin
        value = random_word();
        rows[expert][16 * column +: 16] = {value[31], 8'(120 + int'(value[15:8]) % 14), value[6:0]};
      end
      queues[expert].push_back('{token: 12'(token), last: 1'b1, gate: gates[expert], data: rows[expert]});
    end
    expected.push_back('{token: 12'(token), last: 1'b1, data: segment_sum(8, rows, gates)});

    send_queues(8 * ROWS);
    wait_sums(200);
    wait_credits_home(40);
    reg_expect(REG_PASS, 32'd1, "passes after the records");
    reg_expect(REG_ERROR, 32'd0, "flags after the records");
  endtask

  // setup, verdict and watchdog

  task automatic finish_run();
    $display("run %s: %0d records, %0d sum beats, %0d misses", test_name, record_count, sums_seen, misses);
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
      test_name = "bottom";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    reg_period_ns = 10.0;
    random_state = 64'h2545_f491_4f6c_dd1d;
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
    judging = 1'b0;
    misses = 0;
    kd = 16;
    record_count = 0;
    sums_seen = 0;
    for (int expert = 0; expert < 8; expert++) begin
      credits[expert] = 0;
    end
    #(0.002);

    power_up();
    case (test_name)
      "bottom": begin
        file_name = "tests/cases/fp_bottom.hex";
        run_records();
      end
      default: miss($sformatf("no run named %s", test_name));
    endcase
    step();
    finish_run();
  end

  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) begin
      limit_ns = 60000.0;
    end
    #(limit_ns);
    miss($sformatf("watchdog: the run did not finish within %0.0f ns", limit_ns));
    finish_run();
  end

endmodule
