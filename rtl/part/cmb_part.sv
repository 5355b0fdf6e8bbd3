module cmb_part
  import cmb_pkg::*;
(
  input  logic                        clk,
  input  logic                        part_rst_n,
  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,
  input  logic                        row_valid,
  input  logic [PART_ROW_W-1:0]       row_data,
  input  logic [15:0]                 wr_gate,
  input  logic                        wr_valid,
  input  logic [SLOT_W-1:0]           wr_slot,
  input  logic                        rd_valid,
  input  logic [SLOT_W-1:0]           rd_slot,
  input  logic                        rd_close,
  output logic [PART_ROW_W-1:0]       sum_data
);

  logic scan_unused;
  logic row_clk;
  logic delay_clk;
  logic late_clk;
  logic product_clk;
  logic element_clk;
  logic total_clk;
  logic sum_clk;
  logic [2:0] row_valid_q;
  logic [PART_ROW_W-1:0] row_q;
  logic [PART_ROW_W-1:0] row_delay;
  logic [PART_ROW_W-1:0] row_late;
  logic [15:0] gate_q;
  logic [27:0] product [PART_COLUMNS];
  logic [27:0] product_q [PART_COLUMNS];
  logic write_valid_q;
  logic [SLOT_W-1:0] write_slot_q;
  logic read_valid_q;
  logic read_close_q;
  logic [SLOT_W-1:0] read_slot_q;
  logic data_valid_q;
  logic data_close_q;
  logic [63:0] read_data [2];
  logic [31:0] element [PART_COLUMNS];
  logic [23:0] element_q [PART_COLUMNS];
  logic element_valid_q;
  logic element_close_q;
  logic [2:0] hold_load;
  logic [PART_COLUMNS-1:0][2:0] pair;
  logic [2:0] align_load;
  logic [2:0] result_load;
  logic total_valid;
  logic [31:0] total [PART_COLUMNS];
  logic [15:0] rounded [PART_COLUMNS];
  logic [15:0] rounded_q [PART_COLUMNS];
  logic rounded_valid_q;
  logic sum_load;

  // scan chains are stitched after placement
  assign scan_out = '0;
  assign scan_unused = ^scan_in;

  // row input and delay
  cmb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  cmb_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (row_valid_q[0]),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  cmb_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (row_valid_q[1]),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      row_valid_q <= 3'd0;
    end else begin
      row_valid_q <= {row_valid_q[1:0], row_valid};
    end
  end

  always_ff @(posedge row_clk) begin
    row_q <= row_data;
  end

  always_ff @(posedge delay_clk) begin
    row_delay <= row_q;
  end

  // the gate weight arrives two cycles after its row
  always_ff @(posedge late_clk) begin
    row_late <= row_delay;
    gate_q <= wr_gate;
  end

  // exact products
  for (genvar column = 0; column < PART_COLUMNS; column++) begin : g_multiplier
    cmb_part_multiplier u_multiplier (
      .element (row_late[16*column +: 16]),
      .gate    (gate_q),
      .product (product[column])
    );
  end

  cmb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (row_valid_q[2]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= product;
  end

  // write command
  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_q <= wr_slot;
  end

  // read command
  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      read_valid_q <= 1'b0;
      read_close_q <= 1'b0;
      data_valid_q <= 1'b0;
      data_close_q <= 1'b0;
    end else begin
      read_valid_q <= rd_valid;
      read_close_q <= rd_close;
      data_valid_q <= read_valid_q;
      data_close_q <= read_close_q;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_q <= rd_slot;
  end

  // product storage, two columns per macro
  cmb_sram_128x64 u_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_valid_q),
    .wr_addr (write_slot_q),
    .wr_data ({4'd0, product_q[1], 4'd0, product_q[0]}),
    .rd_en   (read_valid_q),
    .rd_addr (read_slot_q),
    .rd_data (read_data[0])
  );

  cmb_sram_128x64 u_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (write_valid_q),
    .wr_addr (write_slot_q),
    .wr_data ({4'd0, product_q[3], 4'd0, product_q[2]}),
    .rd_en   (read_valid_q),
    .rd_addr (read_slot_q),
    .rd_data (read_data[1])
  );

  // widen to FP32
  for (genvar column = 0; column < PART_COLUMNS; column++) begin : g_convert
    cmb_part_convert u_convert (
      .product (read_data[column / 2][32*(column % 2) +: 28]),
      .value   (element[column])
    );
  end

  cmb_clock_gate u_element_gate (
    .clk         (clk),
    .enable      (data_valid_q),
    .test_enable (scan_en),
    .gated_clk   (element_clk)
  );

  // the low byte of a widened product is always zero
  always_ff @(posedge element_clk) begin
    for (int column = 0; column < PART_COLUMNS; column++) begin
      element_q[column] <= element[column][31:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      element_valid_q <= 1'b0;
      element_close_q <= 1'b0;
    end else begin
      element_valid_q <= data_valid_q;
      element_close_q <= data_close_q;
    end
  end

  // segment sums
  cmb_part_segment #(
    .COPIES (PART_COLUMNS)
  ) u_segment (
    .clk           (clk),
    .rst_n         (part_rst_n),
    .element_valid (element_valid_q),
    .element_close (element_close_q),
    .hold_load     (hold_load),
    .pair          (pair),
    .align_load    (align_load),
    .result_load   (result_load),
    .total_valid   (total_valid)
  );

  for (genvar column = 0; column < PART_COLUMNS; column++) begin : g_accumulator
    cmb_part_accumulator u_accumulator (
      .clk         (clk),
      .scan_en     (scan_en),
      .hold_load   (hold_load),
      .pair        (pair[column]),
      .align_load  (align_load),
      .result_load (result_load),
      .element     ({element_q[column], 8'd0}),
      .total       (total[column])
    );
  end

  // round to BF16
  for (genvar column = 0; column < PART_COLUMNS; column++) begin : g_round
    cmb_part_round u_round (
      .value   (total[column]),
      .rounded (rounded[column])
    );
  end

  cmb_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    rounded_q <= rounded;
  end

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      rounded_valid_q <= 1'b0;
    end else begin
      rounded_valid_q <= total_valid;
    end
  end

  // output register beside the south pins
  assign sum_load = rounded_valid_q || !part_rst_n;

  cmb_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!part_rst_n) begin
      sum_data <= '0;
    end else begin
      sum_data <= {rounded_q[3], rounded_q[2], rounded_q[1], rounded_q[0]};
    end
  end

endmodule
