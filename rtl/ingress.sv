// Demapper input with the stream count, the column buffers, the set builder and the hard-bit row writes.
module ingress
  import lilyturf_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [63:0]   rx_data,
  input  logic [63:0]   rx_mark,
  input  logic          rx_start,
  output logic          running,
  output logic [7:0]    cycle,
  output logic [15:0]   block,
  output logic          running_step,        // next state of running, cycle and block before the reset
  output logic [7:0]    cycle_step,
  output logic [15:0]   block_step,
  output logic          sync_error,
  output logic          build_start,
  output logic [15:0]   build_set,
  output logic          build_start_step,    // next state of build_start, build_set and build_bank before the reset
  output logic [15:0]   build_set_step,
  output logic [2:0]    build_bank_step,
  output logic          build_write,
  output logic [2:0]    build_bank,
  output logic [6:0]    build_entry,
  output logic [63:0]   build_word,
  input  logic          held_update_valid,
  input  logic [6:0]    held_update_column,
  input  logic [16:0]   held_update_delta,
  input  logic          next_update_valid,
  input  logic [6:0]    next_update_column,
  input  logic [16:0]   next_update_delta,
  output logic          row_write,
  output logic [1:0]    row_macro,
  output logic [7:0]    row_address,
  output logic [127:0]  row_data
);

  // ROW SYNDROME MASKS
  // Bit m of the partial row syndrome of a beat is the parity of the beat bits under mask m, held in
  // bits 64 m + 63 to 64 m of a flat vector.
  function automatic logic [1087:0] build_row_masks(input int half);
    logic [1087:0] masks;
    logic [7:0] power;
    logic [7:0] cube;
    logic [16:0] column;
    power = 8'h01;
    cube = 8'h01;
    for (int p = 0; p < 128 + 64 * half; p++) begin
      power = times_alpha(power);
      cube = times_alpha(times_alpha(times_alpha(cube)));
    end
    for (int k = 0; k < 64; k++) begin
      column = {1'b1, cube, power};
      if (128 + 64 * half + k == 255) begin
        column = 17'h10000;
      end
      for (int m = 0; m < 17; m++) begin
        masks[64 * m + k] = column[m];
      end
      power = times_alpha(power);
      cube = times_alpha(times_alpha(times_alpha(cube)));
    end
    return masks;
  endfunction

  localparam logic [1087:0] LOW_ROW_MASKS = build_row_masks(0);
  localparam logic [1087:0] HIGH_ROW_MASKS = build_row_masks(1);

  function automatic logic [16:0] partial_row_syndrome(input logic [63:0] bits, input logic [1087:0] masks);
    logic [16:0] syndrome;
    for (int m = 0; m < 17; m++) begin
      syndrome[m] = ^(bits & masks[64 * m +: 64]);
    end
    return syndrome;
  endfunction

  // FIRST TWO MARKS OF A BEAT
  // A pair is {second valid, second column, first valid, first column}, merged as a binary tree.
  function automatic logic [13:0] merge_pairs(input logic [13:0] low, input logic [13:0] high);
    logic [13:0] merged;
    merged[6] = low[6] | high[6];
    merged[5:0] = low[6] ? low[5:0] : high[5:0];
    merged[13] = low[13] | (low[6] & high[6]) | (~low[6] & high[13]);
    merged[12:7] = low[13] ? low[12:7] : (low[6] ? high[5:0] : high[12:7]);
    return merged;
  endfunction

  function automatic logic [13:0] first_two_marks(input logic [63:0] marks);
    logic [63:0][13:0] node;
    for (int k = 0; k < 64; k++) begin
      node[k] = {7'd0, marks[k], 6'(k)};
    end
    for (int width = 64; width > 1; width = width / 2) begin
      for (int k = 0; k < width / 2; k++) begin
        node[k] = merge_pairs(node[2 * k], node[2 * k + 1]);
      end
    end
    return node[0];
  endfunction

  // INPUT REGISTERS
  logic [63:0] data_in;
  logic [63:0] mark_in;
  logic        start_in;

  always_ff @(posedge clk) begin
    data_in <= rx_data;
    mark_in <= rx_mark;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_in <= 1'b0;
    end else begin
      start_in <= rx_start;
    end
  end

  // STREAM COUNT
  // The first rx_start is taken in T = 1, when it leaves the input register, so the count starts at 2.
  logic accept;

  assign accept = start_in & ~running;

  // The next state leaves the unit too, so that the top registers its strobes from it. It leaves
  // before the reset, which every register that copies it applies itself, so that the reset's tree
  // ends at those registers and does not lead the paths across the die.
  always_comb begin
    running_step = running;
    cycle_step = cycle;
    block_step = block;
    if (accept) begin
      running_step = 1'b1;
      cycle_step = 8'd2;
      block_step = 16'd1;
    end else if (running) begin
      cycle_step = cycle + 8'd1;
      if (cycle == 8'd255) begin
        block_step = block + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      cycle <= 8'd0;
      block <= 16'd0;
    end else begin
      running <= running_step;
      cycle <= cycle_step;
      block <= block_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_error <= 1'b0;
    end else begin
      sync_error <= start_in & running & (cycle != 8'd1);
    end
  end

  // BEAT IN THE INPUT REGISTER
  logic        beat_valid;
  logic [7:0]  beat_index;
  logic [15:0] beat_block;
  logic [2:0]  beat_bank;        // beat_block mod 5
  logic [6:0]  beat_row;
  logic        beat_half;
  logic        beat_parity;
  logic [7:0]  next_beat_index;

  assign beat_valid = accept | running;
  assign beat_row = beat_index[7:1];
  assign beat_half = beat_index[0];
  assign beat_parity = beat_block[0];
  assign next_beat_index = beat_index + 8'(beat_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 8'd0;
      beat_block <= 16'd1;
      beat_bank <= 3'd1;
    end else if (beat_valid) begin
      beat_index <= next_beat_index;
      if (beat_index == 8'd255) begin
        beat_block <= beat_block + 16'd1;
        beat_bank <= (beat_bank == 3'd4) ? 3'd0 : beat_bank + 3'd1;
      end
    end
  end

  // ACCUMULATION STAGE
  // Column buffers take a beat one cycle after the input register, from registered copies, because
  // the beat's controls fan out to every column. In this stage even cycles hold half 0 of a row.
  logic [63:0]      accumulate_data;
  logic [63:0]      accumulate_mark;
  logic [3:0]       accumulate_here;     // bit 2 buffer + half
  logic [3:0]       accumulate_clear;    // row 0 in this buffer half
  logic [3:0][6:0]  accumulate_row;      // one copy per buffer half, loaded with its beats
  logic [16:0]      accumulate_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_here <= 4'd0;
      accumulate_clear <= 4'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        for (int h = 0; h < 2; h++) begin
          accumulate_here[2 * b + h] <= beat_valid & (beat_parity == 1'(b)) & (beat_half == 1'(h));
          accumulate_clear[2 * b + h] <= beat_valid & (beat_parity == 1'(b)) & (beat_half == 1'(h)) & (beat_row == 7'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    accumulate_data <= data_in;
    accumulate_mark <= mark_in;
    for (int i = 0; i < 4; i++) begin
      if (beat_valid && beat_parity == 1'(i / 2) && beat_half == 1'(i % 2)) begin
        accumulate_row[i] <= beat_row;
      end
    end
    accumulate_column <= check_column({1'b0, beat_row});
  end

  // UPDATE ROUTING
  // The held port serves the buffer of B(N-1) and the next port the buffer of B(N).
  logic [1:0]        routed_valid;
  logic [1:0][6:0]   routed_column;
  logic [1:0][16:0]  routed_delta;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (build_set[0] == 1'(b)) begin
        routed_valid[b] = next_update_valid;
        routed_column[b] = next_update_column;
        routed_delta[b] = next_update_delta;
      end else begin
        routed_valid[b] = held_update_valid;
        routed_column[b] = held_update_column;
        routed_delta[b] = held_update_delta;
      end
    end
  end

  // Updates arrive on odd cycles and are registered, then XORed in the even cycle that follows. An
  // update to half 0 of the buffer that takes a beat in that cycle waits one more cycle in the
  // pending register, until the beat is in half 1. So every column takes one term a cycle, and the
  // builder's read merges the registered update of its column.
  logic [1:0]        update_waits;
  logic              pending_valid;
  logic              pending_buffer;
  logic [6:0]        pending_column;
  logic [16:0]       pending_delta;
  logic [1:0]        apply_valid;
  logic [1:0][6:0]   apply_column;
  logic [1:0][16:0]  apply_delta;

  logic [1:0]        routed_half;

  assign routed_half = {routed_column[1][6], routed_column[0][6]};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      update_waits[b] = routed_valid[b] & beat_valid & (beat_parity == 1'(b)) & (beat_half == routed_half[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      apply_valid <= 2'b00;
    end else begin
      pending_valid <= |update_waits;
      for (int b = 0; b < 2; b++) begin
        apply_valid[b] <= (pending_valid & (pending_buffer == 1'(b))) | (routed_valid[b] & ~update_waits[b]);
      end
    end
  end

  // The pending register loads every cycle from the buffer of the beat, because only that buffer's
  // update can wait, and its value is used only in the cycle after a wait. This keeps the wait compare
  // out of its enable.
  always_ff @(posedge clk) begin
    pending_buffer <= beat_parity;
    pending_column <= routed_column[beat_parity];
    pending_delta <= routed_delta[beat_parity];
    for (int b = 0; b < 2; b++) begin
      if (pending_valid && pending_buffer == 1'(b)) begin
        apply_column[b] <= pending_column;
        apply_delta[b] <= pending_delta;
      end else if (routed_valid[b]) begin
        apply_column[b] <= routed_column[b];
        apply_delta[b] <= routed_delta[b];
      end
    end
  end

  // Updates drain on odd cycles only, which the pending register and the builder bypass rely on.
  always_ff @(posedge clk) begin
    assert (rst !== 1'b0 || !((held_update_valid === 1'b1 || next_update_valid === 1'b1) && !(running && cycle[0])))
      else $error("ingress: column update outside an odd cycle of a running stream");
  end

  // COLUMN BUFFERS
  logic [1:0][127:0][16:0] column_syndrome;
  logic [1:0][127:0][15:0] column_marks;    // {second valid, second row, first valid, first row}

  // Only buffer 0, which holds block 0 for K(1), is cleared by reset. Row 0 of block 1 overwrites
  // buffer 1 before anything reads it, and no update reaches it before, so it keeps its reset-free
  // flops off the reset tree. Mark positions need no reset, because a clear valid bit hides them.
  for (genvar b = 0; b < 2; b++) begin : buffers
    localparam bit CLEARED = (b == 0);

    for (genvar h = 0; h < 2; h++) begin : halves
      logic        reset_here;
      logic        beat_here;
      logic        update_here;
      logic        clear;
      logic [16:0] term;
      logic        syndrome_enable;
      logic        mark_enable;
      logic        syndrome_clock;
      logic        mark_clock;

      assign reset_here = CLEARED & rst;
      assign beat_here = accumulate_here[2 * b + h];
      assign update_here = apply_valid[b] & (apply_column[b][6] == 1'(h));
      assign clear = accumulate_clear[2 * b + h];
      assign term = beat_here ? accumulate_column : apply_delta[b];
      assign syndrome_enable = reset_here | beat_here | update_here;
      assign mark_enable = reset_here | beat_here;

      clock_gate syndrome_gate (
        .clk         (clk),
        .enable      (syndrome_enable),
        .test_enable (scan_en),
        .gated_clock (syndrome_clock)
      );

      clock_gate mark_gate (
        .clk         (clk),
        .enable      (mark_enable),
        .test_enable (scan_en),
        .gated_clock (mark_clock)
      );

      for (genvar k = 0; k < 64; k++) begin : columns
        localparam int COLUMN = 64 * h + k;

        logic [16:0] syndrome;
        logic [15:0] marks;
        logic        term_select;
        logic        mark_set;

        assign term_select = (beat_here & accumulate_data[k]) | (update_here & (apply_column[b][5:0] == 6'(k)));
        assign mark_set = accumulate_mark[k];

        always_ff @(posedge syndrome_clock) begin
          if (reset_here) begin
            syndrome <= 17'd0;
          end else begin
            syndrome <= (clear ? 17'd0 : syndrome) ^ (term_select ? term : 17'd0);
          end
        end

        // The gated clock runs only with a beat in this half or a reset, so the beat needs no
        // qualifier here. Row 0 starts the column afresh; its row number is 0.
        always_ff @(posedge mark_clock) begin
          if (reset_here) begin
            marks[7] <= 1'b0;
            marks[15] <= 1'b0;
          end else if (clear) begin
            marks <= {8'd0, mark_set, 7'd0};
          end else if (mark_set & ~marks[7]) begin
            marks[7:0] <= {1'b1, accumulate_row[2 * b + h]};
          end else if (mark_set & ~marks[15]) begin
            marks[15:8] <= {1'b1, accumulate_row[2 * b + h]};
          end
        end

        assign column_syndrome[b][COLUMN] = syndrome;
        assign column_marks[b][COLUMN] = marks;
      end
    end
  end

  // ROW SYNDROMES AND ROW MARKS
  logic [16:0] beat_syndrome;
  logic [13:0] beat_pair;

  assign beat_syndrome = beat_half ? partial_row_syndrome(data_in, HIGH_ROW_MASKS) : partial_row_syndrome(data_in, LOW_ROW_MASKS);
  assign beat_pair = first_two_marks(mark_in);

  logic [16:0] low_syndrome;
  logic [16:0] high_syndrome;
  logic [13:0] low_pair;
  logic [13:0] high_pair;

  always_ff @(posedge clk) begin
    if (beat_valid & ~beat_half) begin
      low_syndrome <= beat_syndrome;
      low_pair <= beat_pair;
    end
    if (beat_valid & beat_half) begin
      high_syndrome <= beat_syndrome;
      high_pair <= beat_pair;
    end
  end

  // BUILDER READ OF THE HELD COLUMN
  // Column e of B(n-1) is read in three steps. In the odd cycle while beat 0 of row e is in the input
  // register, a one-hot column select picks the column from both buffers. In the even cycle that
  // follows, the buffer is chosen and the update registered for the column is merged, because it
  // lands in the buffer only at the end of that cycle. An update arriving in the next odd cycle is
  // merged into the word. In odd cycles only waiting updates land, and never in the held buffer.
  logic         row_start;
  logic         row_complete;
  logic         read_buffer;
  logic [127:0] read_select;
  logic         read_update_hit;

  assign row_start = beat_valid & ~beat_half;
  assign row_complete = beat_valid & beat_half;
  assign read_buffer = ~beat_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= 128'd1;
    end else if (row_start) begin
      read_select <= {read_select[126:0], read_select[127]};
    end
  end

  logic [1:0][16:0] buffer_syndrome;
  logic [1:0][15:0] buffer_marks;

  always_comb begin
    buffer_syndrome = '0;
    buffer_marks = '0;
    for (int c = 0; c < 128; c++) begin
      if (read_select[c]) begin
        buffer_syndrome[0] = buffer_syndrome[0] | column_syndrome[0][c];
        buffer_syndrome[1] = buffer_syndrome[1] | column_syndrome[1][c];
        buffer_marks[0] = buffer_marks[0] | column_marks[0][c];
        buffer_marks[1] = buffer_marks[1] | column_marks[1][c];
      end
    end
  end

  logic [1:0][16:0] selected_syndrome;
  logic [1:0][15:0] selected_marks;

  // Loaded every cycle with no enable, since only the load of the odd cycle is used.
  always_ff @(posedge clk) begin
    selected_syndrome <= buffer_syndrome;
    selected_marks <= buffer_marks;
  end

  assign read_update_hit = apply_valid[read_buffer] & (apply_column[read_buffer] == beat_row);

  logic        row_ready;
  logic [6:0]  ready_row;
  logic        ready_buffer;
  logic [16:0] held_syndrome;
  logic [15:0] held_marks;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= row_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (row_complete) begin
      ready_row <= beat_row;
      ready_buffer <= read_buffer;
      held_syndrome <= selected_syndrome[read_buffer] ^ (read_update_hit ? apply_delta[read_buffer] : 17'd0);
      held_marks <= selected_marks[read_buffer];
    end
  end

  // BUILD WORD
  logic        ready_update_hit;
  logic [16:0] entry_syndrome;

  assign ready_update_hit = routed_valid[ready_buffer] & (routed_column[ready_buffer] == ready_row);
  assign entry_syndrome = held_syndrome
                          ^ (ready_update_hit ? routed_delta[ready_buffer] : 17'd0)
                          ^ low_syndrome
                          ^ high_syndrome;

  // Marks are the first two valid of: column rows (positions below 128), then row columns (128 + column).
  logic [7:0] column_first;
  logic [7:0] column_second;
  logic [7:0] low_first;
  logic [7:0] low_second;
  logic [7:0] high_first;
  logic [7:0] high_second;
  logic       column_first_valid;
  logic       column_second_valid;
  logic       low_first_valid;
  logic       low_second_valid;
  logic       high_first_valid;
  logic       high_second_valid;

  assign column_first = {1'b0, held_marks[6:0]};
  assign column_second = {1'b0, held_marks[14:8]};
  assign column_first_valid = held_marks[7];
  assign column_second_valid = held_marks[15];
  assign low_first = {2'b10, low_pair[5:0]};
  assign low_second = {2'b10, low_pair[12:7]};
  assign low_first_valid = low_pair[6];
  assign low_second_valid = low_pair[13];
  assign high_first = {2'b11, high_pair[5:0]};
  assign high_second = {2'b11, high_pair[12:7]};
  assign high_first_valid = high_pair[6];
  assign high_second_valid = high_pair[13];

  logic [7:0] row_first_mark;
  logic [7:0] row_second_mark;
  logic       row_first_valid;
  logic       row_second_valid;
  logic [7:0] mark_one;
  logic [7:0] mark_two;
  logic       mark_one_valid;
  logic       mark_two_valid;

  always_comb begin
    row_first_mark = low_first_valid ? low_first : high_first;
    row_first_valid = low_first_valid | high_first_valid;
    row_second_mark = low_second_valid ? low_second : (low_first_valid ? high_first : high_second);
    row_second_valid = low_second_valid | (low_first_valid & high_first_valid) | (~low_first_valid & high_second_valid);

    mark_one = column_first_valid ? column_first : row_first_mark;
    mark_one_valid = column_first_valid | row_first_valid;
    mark_two = column_second_valid ? column_second : (column_first_valid ? row_first_mark : row_second_mark);
    mark_two_valid = column_second_valid | (column_first_valid & row_first_valid) | (~column_first_valid & row_second_valid);

    if (!mark_one_valid) begin
      mark_one = 8'd0;
    end
    if (!mark_two_valid) begin
      mark_two = 8'd0;
    end
  end

  // BUILDER OUTPUTS
  // The next state of the start, set and bank is an output as well, for the copies that the veto keeps,
  // before the reset like the stream count's.
  always_comb begin
    build_start_step = beat_valid & (beat_index == 8'd1);
    build_set_step = build_start_step ? beat_block : build_set;
    build_bank_step = build_start_step ? beat_bank : build_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      build_start <= 1'b0;
      build_set <= 16'd0;
      build_bank <= 3'd0;
    end else begin
      build_start <= build_start_step;
      build_set <= build_set_step;
      build_bank <= build_bank_step;
    end
    if (rst) begin
      build_write <= 1'b0;
    end else begin
      build_write <= row_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (row_ready) begin
      build_entry <= ready_row;
      build_word <= {29'd0, mark_two_valid, mark_two, mark_one_valid, mark_one, entry_syndrome};
    end
  end

  // HARD-BIT ROW WRITE
  // Global row g = 128 slot + row moves on by one for every row, so macro (g mod 3) and address
  // (g div 3) are counted. The count rests at g = 127, one before row 0 of block 1.
  logic [127:0] row_register;

  always_ff @(posedge clk) begin
    if (beat_valid & ~beat_half) begin
      row_register[63:0] <= data_in;
    end
    if (beat_valid & beat_half) begin
      row_register[127:64] <= data_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_write <= 1'b0;
      row_macro <= 2'd1;
      row_address <= 8'd42;
    end else begin
      row_write <= row_ready;
      if (row_ready) begin
        if (row_macro == 2'd2) begin
          row_macro <= 2'd0;
          row_address <= row_address + 8'd1;
        end else begin
          row_macro <= row_macro + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_ready) begin
      row_data <= row_register;
    end
  end

endmodule
