package cmb_tb_pkg;

  localparam logic [31:0] FP32_NAN = 32'h7fc0_0000;
  localparam logic [15:0] BF16_NAN = 16'h7fc0;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h04;
  localparam logic [7:0] REG_MASK_NEXT = 8'h08;
  localparam logic [7:0] REG_MASK_ACTIVE = 8'h0c;
  localparam logic [7:0] REG_PASS = 8'h10;
  localparam logic [7:0] REG_PASS_ROWS = 8'h14;
  localparam logic [7:0] REG_ERROR = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h434d_0001;

  // error flags
  localparam int ERROR_FULL = 0;
  localparam int ERROR_ORDER = 1;
  localparam int ERROR_AHEAD = 2;
  localparam int ERROR_MASK_LATE = 3;

  // stream states
  localparam int STREAM_ROWS = 0;
  localparam int STREAM_MARKER = 1;
  localparam int STREAM_DONE = 2;

  function automatic logic [31:0] product_fp32(logic [15:0] element, logic [15:0] gate);
    logic element_zero;
    logic element_infinity;
    logic element_nan;
    logic gate_zero;
    logic gate_infinity;
    logic gate_nan;
    logic sign;
    logic [15:0] significand;
    int exponent;
    logic [22:0] fraction;

    element_zero = element[14:7] == 8'h00;
    element_infinity = element[14:7] == 8'hff && element[6:0] == 7'd0;
    element_nan = element[14:7] == 8'hff && element[6:0] != 7'd0;
    gate_zero = gate[14:7] == 8'h00;
    gate_infinity = gate[14:7] == 8'hff && gate[6:0] == 7'd0;
    gate_nan = gate[14:7] == 8'hff && gate[6:0] != 7'd0;
    sign = element[15] ^ gate[15];

    if (element_nan || gate_nan || (element_infinity && gate_zero) || (gate_infinity && element_zero)) begin
      return FP32_NAN;
    end
    if (element_infinity || gate_infinity) begin
      return {sign, 8'hff, 23'd0};
    end
    if (element_zero || gate_zero) begin
      return {sign, 31'd0};
    end

    significand = {1'b1, element[6:0]} * {1'b1, gate[6:0]};
    exponent = int'(element[14:7]) + int'(gate[14:7]) - 254 + int'(significand[15]);
    if (exponent >= 128) begin
      return {sign, 8'hff, 23'd0};
    end
    if (exponent < -126) begin
      return {sign, 31'd0};
    end
    fraction = significand[15] ? {significand[14:0], 8'd0} : {significand[13:0], 9'd0};
    return {sign, 8'(exponent + 127), fraction};
  endfunction

  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic a_nan;
    logic b_nan;
    logic a_infinity;
    logic b_infinity;
    logic a_zero;
    logic b_zero;
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [56:0] larger_wide;
    logic [56:0] smaller_wide;
    logic [56:0] lost;
    logic [56:0] total;
    logic [56:0] remainder;
    logic [56:0] half;
    logic [24:0] kept;
    logic sticky;
    int difference;
    int top;
    int shift;
    int exponent;

    a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
    b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;
    a_infinity = a[30:23] == 8'hff && a[22:0] == 23'd0;
    b_infinity = b[30:23] == 8'hff && b[22:0] == 23'd0;
    a_zero = a[30:23] == 8'h00;
    b_zero = b[30:23] == 8'h00;

    // special operands
    if (a_nan || b_nan) begin
      return FP32_NAN;
    end
    if (a_infinity && b_infinity) begin
      return a[31] == b[31] ? a : FP32_NAN;
    end
    if (a_infinity) begin
      return a;
    end
    if (b_infinity) begin
      return b;
    end
    if (a_zero && b_zero) begin
      return {a[31] & b[31], 31'd0};
    end
    if (a_zero) begin
      return b;
    end
    if (b_zero) begin
      return a;
    end

    // align the smaller magnitude, with 32 extra bits and a sticky bit
    if (b[30:0] > a[30:0]) begin
      larger = b;
      smaller = a;
    end else begin
      larger = a;
      smaller = b;
    end
    difference = int'(larger[30:23]) - int'(smaller[30:23]);
    larger_wide = {1'b0, 1'b1, larger[22:0], 32'd0};
    smaller_wide = {1'b0, 1'b1, smaller[22:0], 32'd0};
    if (difference >= 57) begin
      lost = smaller_wide;
      smaller_wide = '0;
    end else begin
      lost = smaller_wide & ((57'd1 << difference) - 57'd1);
      smaller_wide = smaller_wide >> difference;
    end
    sticky = lost != '0;
    smaller_wide[0] = smaller_wide[0] | sticky;

    total = larger[31] == smaller[31] ? larger_wide + smaller_wide : larger_wide - smaller_wide;
    if (total == '0) begin
      return 32'h0000_0000;
    end

    top = 0;
    for (int bit_index = 0; bit_index < 57; bit_index++) begin
      if (total[bit_index]) begin
        top = bit_index;
      end
    end
    exponent = int'(larger[30:23]) + top - 55;

    // results below the normal range come only from exact cancellation
    if (exponent < 1) begin
      return {larger[31], 31'd0};
    end

    shift = top - 23;
    if (shift > 0) begin
      kept = 25'(total >> shift);
      remainder = total & ((57'd1 << shift) - 57'd1);
      half = 57'd1 << (shift - 1);
      if (remainder > half || (remainder == half && kept[0])) begin
        kept = kept + 25'd1;
      end
    end else begin
      kept = 25'(total << (-shift));
    end
    if (kept[24]) begin
      kept = kept >> 1;
      exponent = exponent + 1;
    end
    if (exponent >= 255) begin
      return {larger[31], 8'hff, 23'd0};
    end
    return {larger[31], 8'(exponent), kept[22:0]};
  endfunction

  function automatic logic [15:0] fp32_to_bf16(logic [31:0] value);
    logic round_up;

    if (value[30:23] == 8'hff && value[22:0] != 23'd0) begin
      return BF16_NAN;
    end
    if (value[30:23] == 8'hff) begin
      return value[31:16];
    end
    round_up = value[15] && (value[14:0] != 15'd0 || value[16]);
    return value[31:16] + {15'd0, round_up};
  endfunction

  // pairwise tree by position, then one rounding
  function automatic logic [15:0] column_sum(int count, logic [31:0] products [8]);
    logic [31:0] level [8];
    int length;
    int next;

    level = products;
    length = count;
    while (length > 1) begin
      next = 0;
      for (int index = 0; index < length; index += 2) begin
        level[next] = index + 1 < length ? fp32_add(level[index], level[index + 1]) : level[index];
        next++;
      end
      length = next;
    end
    return fp32_to_bf16(level[0]);
  endfunction

  function automatic logic [511:0] segment_sum(int count, logic [511:0] rows [8], logic [15:0] gates [8]);
    logic [511:0] result;
    logic [31:0] products [8];

    result = '0;
    for (int column = 0; column < 32; column++) begin
      for (int row = 0; row < 8; row++) begin
        products[row] = row < count ? product_fp32(rows[row][16 * column +: 16], gates[row]) : 32'd0;
      end
      result[16 * column +: 16] = column_sum(count, products);
    end
    return result;
  endfunction

endpackage
