// Simulation model of the fakeram_256x128 macro with a plain store and a registered read.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // A write leaves the read data unknown, because the macro does not define it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
