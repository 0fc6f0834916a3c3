// Shared sizes and GF(2^8) arithmetic of the BCH(256, 239) component code.
package lilyturf_pkg;

  // SIZES
  localparam int NUM_CORES = 1;
  localparam int LEAD = 8;
  localparam int QUEUE_DEPTH = 8;

  // FIELD CONSTANTS
  // The field polynomial is x^8 + x^4 + x^3 + x^2 + 1 (0x11D); only its low byte enters the reduction.
  localparam logic [7:0] FIELD_REDUCTION = 8'h1D;
  localparam int FIELD_ORDER = 255;

  // TABLE BUILDERS
  // Every builder computes from scratch and reads no other table parameter, because some simulators
  // evaluate a parameter again at each use inside a constant function. Tables are flat vectors, one
  // byte per entry, because not every simulator takes packed array parameters.
  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    logic [7:0] shifted;
    shifted = {value[6:0], 1'b0};
    if (value[7]) begin
      shifted = shifted ^ FIELD_REDUCTION;
    end
    return shifted;
  endfunction

  function automatic logic [7:0] times_alpha_inverse(input logic [7:0] value);
    logic [7:0] shifted;
    shifted = {1'b0, value[7:1]};
    if (value[0]) begin
      shifted = {1'b1, value[7:1] ^ FIELD_REDUCTION[7:1]};
    end
    return shifted;
  endfunction

  function automatic logic [7:0] slow_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = times_alpha(shifted);
    end
    return product;
  endfunction

  function automatic logic slow_trace(input logic [7:0] value);
    logic [7:0] sum;
    logic [7:0] power;
    sum = '0;
    power = value;
    for (int k = 0; k < 8; k++) begin
      sum = sum ^ power;
      power = slow_multiply(power, power);
    end
    return (sum == 8'h01);
  endfunction

  function automatic logic [2047:0] build_alpha_power_table();
    logic [2047:0] table_value;
    logic [7:0] power;
    power = 8'h01;
    for (int i = 0; i < 256; i++) begin
      table_value[8 * i +: 8] = power;
      power = times_alpha(power);
    end
    return table_value;
  endfunction

  function automatic logic [2047:0] build_alpha_cube_power_table();
    logic [2047:0] table_value;
    logic [7:0] power;
    power = 8'h01;
    for (int i = 0; i < 256; i++) begin
      table_value[8 * i +: 8] = power;
      power = times_alpha(times_alpha(times_alpha(power)));
    end
    return table_value;
  endfunction

  // The log of zero is taken as zero; no caller uses it.
  function automatic logic [2047:0] build_log_table();
    logic [2047:0] table_value;
    logic [7:0] power;
    table_value = '0;
    power = 8'h01;
    for (int i = 0; i < FIELD_ORDER; i++) begin
      table_value[8 * power +: 8] = 8'(i);
      power = times_alpha(power);
    end
    return table_value;
  endfunction

  // The inverse cube of zero is taken as zero; the decoder never uses it.
  function automatic logic [2047:0] build_inverse_cube_table();
    logic [2047:0] table_value;
    logic [7:0] power;
    logic [7:0] inverse_cube;
    table_value = '0;
    power = 8'h01;
    inverse_cube = 8'h01;
    for (int i = 0; i < FIELD_ORDER; i++) begin
      table_value[8 * power +: 8] = inverse_cube;
      power = times_alpha(power);
      inverse_cube = times_alpha_inverse(times_alpha_inverse(times_alpha_inverse(inverse_cube)));
    end
    return table_value;
  endfunction

  // Row m selects the partial products a[i] & b[j] (bit 8 i + j) that fold into product bit m.
  function automatic logic [511:0] build_multiply_masks();
    logic [511:0] masks;
    logic [7:0] power;
    masks = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        power = 8'h01;
        for (int k = 0; k < i + j; k++) begin
          power = times_alpha(power);
        end
        for (int m = 0; m < 8; m++) begin
          masks[64 * m + 8 * i + j] = power[m];
        end
      end
    end
    return masks;
  endfunction

  // The trace is linear, so it is the parity of the bits whose basis element has trace 1.
  function automatic logic [7:0] build_trace_mask();
    logic [7:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i] = slow_trace(8'(1 << i));
    end
    return mask;
  endfunction

  // Quadratic solver as a linear map. Of the two roots y and y + 1 of y^2 + y = c we take the one
  // with bit 0 clear, which makes the solution linear in c over the trace-0 elements. A basis
  // element of trace 1 is first moved into the trace-0 space by adding a fixed trace-1 element, so
  // the map stays linear on the whole field.
  function automatic logic [7:0] brute_force_root(input logic [7:0] target);
    logic [7:0] root;
    logic [7:0] candidate;
    root = '0;
    for (int y = 254; y >= 0; y = y - 2) begin
      candidate = 8'(y);
      if ((slow_multiply(candidate, candidate) ^ candidate) == target) begin
        root = candidate;
      end
    end
    return root;
  endfunction

  function automatic logic [63:0] build_quadratic_masks();
    logic [63:0] masks;
    logic [7:0] trace_one;
    logic [7:0] basis;
    logic [7:0] root;
    trace_one = '0;
    for (int i = 7; i >= 0; i--) begin
      if (slow_trace(8'(1 << i))) begin
        trace_one = 8'(1 << i);
      end
    end
    for (int i = 0; i < 8; i++) begin
      basis = 8'(1 << i);
      if (slow_trace(basis)) begin
        basis = basis ^ trace_one;
      end
      root = brute_force_root(basis);
      for (int m = 0; m < 8; m++) begin
        masks[8 * m + i] = root[m];
      end
    end
    return masks;
  endfunction

  localparam logic [2047:0] ALPHA_POWER_TABLE = build_alpha_power_table();
  localparam logic [2047:0] ALPHA_CUBE_POWER_TABLE = build_alpha_cube_power_table();
  localparam logic [2047:0] LOG_TABLE = build_log_table();
  localparam logic [2047:0] INVERSE_CUBE_TABLE = build_inverse_cube_table();
  localparam logic [511:0] MULTIPLY_MASKS = build_multiply_masks();
  localparam logic [7:0] TRACE_MASK = build_trace_mask();
  localparam logic [63:0] QUADRATIC_MASKS = build_quadratic_masks();

  // FIELD OPERATIONS
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [63:0] partial;
    logic [7:0] product;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        partial[8 * i + j] = a[i] & b[j];
      end
    end
    for (int m = 0; m < 8; m++) begin
      product[m] = ^(partial & MULTIPLY_MASKS[64 * m +: 64]);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_power(input logic [7:0] exponent);
    return ALPHA_POWER_TABLE[8 * exponent +: 8];
  endfunction

  function automatic logic [7:0] gf_alpha_cube_power(input logic [7:0] exponent);
    return ALPHA_CUBE_POWER_TABLE[8 * exponent +: 8];
  endfunction

  function automatic logic [7:0] gf_log(input logic [7:0] value);
    return LOG_TABLE[8 * value +: 8];
  endfunction

  function automatic logic [7:0] gf_inverse_cube(input logic [7:0] value);
    return INVERSE_CUBE_TABLE[8 * value +: 8];
  endfunction

  function automatic logic gf_trace(input logic [7:0] value);
    return ^(value & TRACE_MASK);
  endfunction

  // Returns a root of y^2 + y = c when the trace of c is 0; otherwise the value has no meaning.
  function automatic logic [7:0] gf_quadratic_root(input logic [7:0] c);
    logic [7:0] root;
    for (int m = 0; m < 8; m++) begin
      root[m] = ^(c & QUADRATIC_MASKS[8 * m +: 8]);
    end
    return root;
  endfunction

  // CHECK COLUMNS
  // Layout of a syndrome: S1 in bits 7:0, S3 in bits 15:8, overall parity in bit 16.
  function automatic logic [16:0] check_column(input logic [7:0] position);
    logic [16:0] column;
    column = {1'b1, gf_alpha_cube_power(position), gf_alpha_power(position)};
    if (position == 8'd255) begin
      column = 17'h10000;
    end
    return column;
  endfunction

endpackage
