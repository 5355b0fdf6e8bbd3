module cmb_power_probe (
  input logic       clk,
  input logic [7:0] pop_valid,
  input logic       sum_valid,
  input logic       sum_ready,
  input logic       write_enable,
  input logic       read_enable,
  input logic       write_clock,
  input logic       read_clock
);

  typedef struct {
    longint cycles;
    longint write_cycles;
    longint read_cycles;
    longint write_edges;
    longint read_edges;
  } counts_t;

  counts_t total;
  counts_t previous;
  counts_t opened;
  counts_t closed;
  realtime edge_time;
  realtime period;
  realtime first_pop_time;
  realtime last_beat_time;
  bit pop_seen;
  bit beat_pending;
  bit beat_seen;

  initial begin
    total = '{default: 0};
    previous = '{default: 0};
    opened = '{default: 0};
    closed = '{default: 0};
    edge_time = 0;
    period = 0;
    pop_seen = 1'b0;
    beat_pending = 1'b0;
    beat_seen = 1'b0;
  end

  // enables as the register file samples them on each rising edge
  always @(posedge clk) begin
    period = $realtime - edge_time;
    edge_time = $realtime;
    total.cycles++;
    total.write_cycles += longint'(write_enable);
    total.read_cycles += longint'(read_enable);
  end

  always @(posedge write_clock) begin
    total.write_edges++;
  end

  always @(posedge read_clock) begin
    total.read_edges++;
  end

  // Counts are taken on the falling edge, where no clock of the design rises. The pop's launch edge is known
  // only on the falling edge after it, so the counts of the falling edge before it open the window.
  always @(negedge clk) begin
    if (!pop_seen && pop_valid != '0) begin
      pop_seen = 1'b1;
      first_pop_time = edge_time;
      opened = previous;
    end
    if (beat_pending) begin
      beat_seen = 1'b1;
      last_beat_time = edge_time;
      closed = total;
    end
    beat_pending = sum_valid && sum_ready;
    previous = total;
  end

  final begin
    if (!pop_seen || !beat_seen) begin
      $display("POWER WINDOW none: pop seen %0d, sum beat seen %0d", pop_seen, beat_seen);
    end else begin
      $display("POWER WINDOW period_ns %0.3f first_pop_ns %0.3f last_beat_ns %0.3f end_ns %0.3f",
               period, first_pop_time, last_beat_time, $realtime);
      $display("POWER WORKLOAD cycles %0d write_enable %0d read_enable %0d write_clock_edges %0d read_clock_edges %0d",
               total.cycles, total.write_cycles, total.read_cycles, total.write_edges, total.read_edges);
      $display("POWER TRAFFIC cycles %0d write_enable %0d read_enable %0d write_clock_edges %0d read_clock_edges %0d",
               closed.cycles - opened.cycles, closed.write_cycles - opened.write_cycles,
               closed.read_cycles - opened.read_cycles, closed.write_edges - opened.write_edges,
               closed.read_edges - opened.read_edges);
    end
  end

endmodule

// partition 0 is the one whose activity gives the partition's power
bind cmb_tb cmb_power_probe u_power_probe (
  .clk          (clk),
  .pop_valid    (dut.rd_valid),
  .sum_valid    (sum_valid),
  .sum_ready    (sum_ready),
  .write_enable (dut.u_part0.u_sram0.wr_en),
  .read_enable  (dut.u_part0.u_sram0.rd_en),
  .write_clock  (dut.u_part0.u_sram0.u_mem.wclk),
  .read_clock   (dut.u_part0.u_sram0.u_mem.rclk)
);
