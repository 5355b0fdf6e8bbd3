module rtl_offset_bus (
  input  logic        clk,
  input  logic [31:0] element,
  output logic [31:0] widened
);

  logic [31:8] element_q;

  always_ff @(posedge clk) begin
    element_q <= element[31:8];
  end

  assign widened = {element_q, 8'd0};

endmodule
