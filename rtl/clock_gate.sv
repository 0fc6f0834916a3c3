// Clock gate with a latch open on the low phase, mapped to the ICG cell in synthesis.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clock = clk & enable_latched;

endmodule
