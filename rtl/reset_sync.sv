// Core reset synchronizer, bypassed by the pin in scan mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_synchronized;

  // The synchronizer has no reset of its own, so a low pin reaches the core after two edges.
  sync_cell #(
    .RESET_VALUE (1'b0)
  ) synchronizer (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n_pin),
    .q   (rst_n_synchronized)
  );

  assign rst = scan_mode ? ~rst_n_pin : ~rst_n_synchronized;

endmodule
