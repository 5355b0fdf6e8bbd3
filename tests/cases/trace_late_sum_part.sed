# one more register before the output register, so sum_data follows the top's late beat
/^  logic rounded_valid_q;$/a\
  logic [15:0] rounded_late_q [PART_COLUMNS];\
  logic rounded_valid_late_q;
/^  \/\/ output register beside the south pins$/i\
  always_ff @(posedge clk) begin\
    rounded_late_q <= rounded_q;\
    rounded_valid_late_q <= part_rst_n && rounded_valid_q;\
  end\

s/^  assign sum_load = rounded_valid_q || !part_rst_n;$/  assign sum_load = rounded_valid_late_q || !part_rst_n;/
s/{rounded_q\[3\], rounded_q\[2\], rounded_q\[1\], rounded_q\[0\]}/{rounded_late_q[3], rounded_late_q[2], rounded_late_q[1], rounded_late_q[0]}/
