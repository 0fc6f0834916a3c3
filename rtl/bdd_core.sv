// Bounded-distance decoder of the extended BCH(256, 239) code in four pipeline stages.
module bdd_core
  import lilyturf_pkg::*;
(
  input  logic        clk,
  input  logic [16:0] syndrome,
  output logic        decoded,
  output logic [1:0]  error_valid,
  output logic [15:0] error_positions
);

  // STAGE 1: INVERSE CUBE AND LOG OF S1
  logic [7:0] s1;
  logic [7:0] s3;
  logic       parity;

  assign s1 = syndrome[7:0];
  assign s3 = syndrome[15:8];
  assign parity = syndrome[16];

  logic [7:0] first_s3;
  logic [7:0] first_inverse_cube;
  logic [7:0] first_log;
  logic       first_parity;
  logic       first_s1_zero;
  logic       first_s3_zero;

  always_ff @(posedge clk) begin
    first_s3 <= s3;
    first_inverse_cube <= gf_inverse_cube(s1);
    first_log <= gf_log(s1);
    first_parity <= parity;
    first_s1_zero <= (s1 == 8'd0);
    first_s3_zero <= (s3 == 8'd0);
  end

  // STAGE 2: C = S3 / S1^3 + 1, ITS TRACE AND A ROOT
  logic [7:0] ratio;
  logic [7:0] c;

  assign ratio = gf_multiply(first_s3, first_inverse_cube);
  assign c = ratio ^ 8'h01;

  logic [7:0] second_log;
  logic [7:0] second_root;
  logic       second_parity;
  logic       second_s1_zero;
  logic       second_s3_zero;
  logic       second_c_zero;
  logic       second_trace;

  always_ff @(posedge clk) begin
    second_log <= first_log;
    second_root <= gf_quadratic_root(c);
    second_parity <= first_parity;
    second_s1_zero <= first_s1_zero;
    second_s3_zero <= first_s3_zero;
    second_c_zero <= (ratio == 8'h01);
    second_trace <= gf_trace(c);
  end

  // STAGE 3: LOGS OF BOTH ROOTS AND THE OUTCOME CLASS
  logic       class_none;
  logic       class_parity_only;
  logic       class_single;
  logic       class_single_with_parity;
  logic       class_double;

  assign class_none = second_s1_zero & second_s3_zero & ~second_parity;
  assign class_parity_only = second_s1_zero & second_s3_zero & second_parity;
  assign class_single = ~second_s1_zero & second_c_zero & second_parity;
  assign class_single_with_parity = ~second_s1_zero & second_c_zero & ~second_parity;
  assign class_double = ~second_s1_zero & ~second_c_zero & ~second_trace & ~second_parity;

  logic [7:0] third_first_log;
  logic [7:0] third_root_log;
  logic [7:0] third_other_root_log;
  logic       third_none;
  logic       third_parity_only;
  logic       third_single;
  logic       third_single_with_parity;
  logic       third_double;

  always_ff @(posedge clk) begin
    third_first_log <= second_log;
    third_root_log <= gf_log(second_root);
    third_other_root_log <= gf_log({second_root[7:1], ~second_root[0]});
    third_none <= class_none;
    third_parity_only <= class_parity_only;
    third_single <= class_single;
    third_single_with_parity <= class_single_with_parity;
    third_double <= class_double;
  end

  // STAGE 4: LOCATOR LOGS, SORT AND SELECT
  // The locators of two errors are S1 y and S1 (y + 1), so their logs are sums modulo 255.
  function automatic logic [7:0] add_modulo_order(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] sum;
    logic [8:0] sum_plus_one;
    sum = a + b;
    sum_plus_one = {1'b0, a} + {1'b0, b} + 9'd1;
    return sum_plus_one[8] ? sum_plus_one[7:0] : sum;
  endfunction

  logic [7:0] low_log;
  logic [7:0] high_log;

  assign low_log = add_modulo_order(third_first_log, third_root_log);
  assign high_log = add_modulo_order(third_first_log, third_other_root_log);

  logic [7:0] sorted_first;
  logic [7:0] sorted_second;

  always_comb begin
    sorted_first = low_log;
    sorted_second = high_log;
    if (high_log < low_log) begin
      sorted_first = high_log;
      sorted_second = low_log;
    end
  end

  logic        next_decoded;
  logic [1:0]  next_valid;
  logic [15:0] next_positions;

  always_comb begin
    next_decoded = third_none | third_parity_only | third_single | third_single_with_parity | third_double;
    next_valid = 2'b00;
    next_positions = 16'h0000;
    if (third_parity_only) begin
      next_valid = 2'b01;
      next_positions = 16'h00FF;
    end
    if (third_single) begin
      next_valid = 2'b01;
      next_positions = {8'h00, third_first_log};
    end
    if (third_single_with_parity) begin
      next_valid = 2'b11;
      next_positions = {8'hFF, third_first_log};
    end
    if (third_double) begin
      next_valid = 2'b11;
      next_positions = {sorted_second, sorted_first};
    end
  end

  always_ff @(posedge clk) begin
    decoded <= next_decoded;
    error_valid <= next_valid;
    error_positions <= next_positions;
  end

endmodule
