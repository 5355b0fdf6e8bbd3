package cmb_part_pkg;

  // stored product classes
  localparam logic [1:0] CLASS_ZERO = 2'd0;
  localparam logic [1:0] CLASS_FINITE = 2'd1;
  localparam logic [1:0] CLASS_INFINITY = 2'd2;
  localparam logic [1:0] CLASS_NAN = 2'd3;

  // FP32 constants
  localparam logic [31:0] FP32_NEGATIVE_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP32_QUIET_NAN = 32'h7fc0_0000;

endpackage
