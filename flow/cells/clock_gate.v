// Clock gate at cell level, read by synthesis over the behavioral model in rtl/.
module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clock
);

  ICGx1_ASAP7_75t_L gate_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
