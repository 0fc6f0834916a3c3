// Deframer output: reads the oldest block row by row, merges its corrections and sends 64 bits a cycle.
module egress (
  input  logic          clk,
  input  logic          rst,
  input  logic          running,
  input  logic [7:0]    cycle,
  input  logic [15:0]   block,
  output logic          row_read,
  output logic [1:0]    row_macro,
  output logic [7:0]    row_address,
  output logic [2:0]    row_slot,
  output logic [6:0]    row_index,
  input  logic [127:0]  read_data,
  input  logic [127:0]  flip_mask,
  output logic [63:0]   tx_data,
  output logic          tx_start,
  output logic          tx_valid,
  output logic          block_sent
);

  // READ SCHEDULE
  // Row r of B(n-6) is read in T_n + 2r + 3, so a read follows every even cycle of a running stream.
  // Reads go through global rows g = 128 slot + row in order, and the count rests at g = 127, one
  // before row 0 of slot 1, which is read first.
  logic next_read;
  logic first_decoded_read;

  assign next_read = running & ~cycle[0];
  assign first_decoded_read = next_read & (cycle == 8'd2) & (block == 16'd7);

  logic sending;             // reads carry B(1) or a later block

  always_ff @(posedge clk) begin
    if (rst) begin
      row_read <= 1'b0;
      row_macro <= 2'd1;
      row_address <= 8'd42;
      row_slot <= 3'd0;
      row_index <= 7'd127;
      sending <= 1'b0;
    end else begin
      row_read <= next_read;
      if (first_decoded_read) begin
        sending <= 1'b1;
      end
      if (next_read) begin
        row_index <= row_index + 7'd1;
        if (row_index == 7'd127) begin
          row_slot <= (row_slot == 3'd5) ? 3'd0 : row_slot + 3'd1;
        end
        if (row_macro == 2'd2) begin
          row_macro <= 2'd0;
          row_address <= row_address + 8'd1;
        end else begin
          row_macro <= row_macro + 2'd1;
        end
      end
    end
  end

  // READ FLAGS
  logic read_valid;
  logic read_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_valid <= row_read & sending;
      read_first <= row_read & (row_index == 7'd0);
    end
  end

  // MERGE
  logic [127:0] merged_row;
  logic         merged_valid;
  logic         merged_first;

  // Once the first decoded row is merged, every later cycle carries a beat until reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      merged_valid <= 1'b0;
      merged_first <= 1'b0;
    end else if (read_valid) begin
      merged_valid <= 1'b1;
      merged_first <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      merged_row <= read_data ^ flip_mask;
    end
  end

  // OUTPUT PIPELINE
  // A merged row stays two cycles: beat 0 leaves in the odd cycle after the merge, beat 1 in the even one.
  logic [63:0] beat_data;
  logic        beat_valid;
  logic        beat_start;
  logic [63:0] late_data;
  logic        late_valid;
  logic        late_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      late_valid <= 1'b0;
      late_start <= 1'b0;
    end else begin
      beat_valid <= merged_valid;
      beat_start <= merged_valid & merged_first & cycle[0];
      late_valid <= beat_valid;
      late_start <= beat_start;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= cycle[0] ? merged_row[63:0] : merged_row[127:64];
    late_data <= beat_data;
  end

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_data <= 64'd0;
      tx_start <= 1'b0;
      tx_valid <= 1'b0;
      block_sent <= 1'b0;
    end else begin
      tx_data <= late_valid ? late_data : 64'd0;
      tx_start <= late_valid & late_start;
      tx_valid <= late_valid;
      block_sent <= late_valid & late_start;
    end
  end

endmodule
