// 128 x 64 state bank over the fakeregfile_128x64 macro, with a builder and an update write port.
module regfile_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        build_write,
  input  logic [6:0]  build_address,
  input  logic [63:0] build_data,
  input  logic        update_write,
  input  logic [6:0]  update_address,
  input  logic [63:0] update_data
);

  // WRITE PORT SELECT
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  assign write_enable = build_write | update_write;
  assign write_address = build_write ? build_address : update_address;
  assign write_data = build_write ? build_data : update_data;

  // MACRO
  fakeregfile_128x64 macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // ONE WRITE PER CYCLE
  // Case equality keeps the check quiet while the enables are still unknown before reset.
  always_ff @(posedge clk) begin
    assert (!(build_write === 1'b1 && update_write === 1'b1))
      else $error("regfile_128x64: builder and update write in the same cycle");
  end

endmodule
