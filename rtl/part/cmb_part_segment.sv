module cmb_part_segment #(
  parameter int COPIES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   element_valid,
  input  logic                   element_close,
  output logic [2:0]             hold_load,
  output logic [COPIES-1:0][2:0] pair,
  output logic [2:0]             align_load,
  output logic [2:0]             result_load,
  output logic                   total_valid
);

  logic [2:0] input_valid;
  logic [2:0] input_close;
  logic [2:0] pending;
  logic [2:0] align_valid;
  logic [2:0] align_close;
  logic [2:0] result_valid;
  logic [2:0] result_close;

  // each level takes the results of the one before
  assign input_valid = {result_valid[1:0], element_valid};
  assign input_close = {result_close[1:0], element_close};

  // a first element waits for its partner, a closing one enters at once
  assign align_load = input_valid & (pending | input_close);
  assign hold_load = input_valid & ~pending & ~input_close;
  assign result_load = align_valid;

  // each column selects its operands from its own copy of the pending flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair <= '0;
    end else begin
      pair <= {COPIES{(pending & ~input_valid) | hold_load}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 3'd0;
      align_valid <= 3'd0;
      align_close <= 3'd0;
      result_valid <= 3'd0;
      result_close <= 3'd0;
    end else begin
      pending <= (pending & ~input_valid) | hold_load;
      align_valid <= align_load;
      align_close <= input_close;
      result_valid <= align_valid;
      result_close <= align_close;
    end
  end

  assign total_valid = result_valid[2] && result_close[2];

endmodule
