// Soft-aided staircase FEC decoder slice.
module lilyturf_fec (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  rx_data,
  input  logic [63:0]  rx_mark,
  input  logic         rx_start,

  output logic [63:0]  tx_data,
  output logic         tx_start,
  output logic         tx_valid,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int POSITIONS = 4;
  localparam int BANKS = 5;
  localparam int MACROS = 3;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  logic rst;

  reset_sync core_reset (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .scan_mode  (scan_mode),
    .rst        (rst)
  );

  // INGRESS
  logic         running;
  logic [7:0]   cycle;
  logic [15:0]  block;
  logic         running_step;
  logic [7:0]   cycle_step;
  logic [15:0]  block_step;
  logic         sync_error;
  logic         build_start;
  logic [15:0]  build_set;
  logic         build_start_step;
  logic [15:0]  build_set_step;
  logic [2:0]   build_bank_step;
  logic         build_write;
  logic [2:0]   build_bank;
  logic [6:0]   build_entry;
  logic [63:0]  build_word;
  logic         held_update_valid;
  logic [6:0]   held_update_column;
  logic [16:0]  held_update_delta;
  logic         next_update_valid;
  logic [6:0]   next_update_column;
  logic [16:0]  next_update_delta;
  logic         row_write;
  logic [1:0]   row_write_macro;
  logic [7:0]   row_write_address;
  logic [127:0] row_write_data;

  ingress stream_in (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .rx_data            (rx_data),
    .rx_mark            (rx_mark),
    .rx_start           (rx_start),
    .running            (running),
    .cycle              (cycle),
    .block              (block),
    .running_step       (running_step),
    .cycle_step         (cycle_step),
    .block_step         (block_step),
    .sync_error         (sync_error),
    .build_start        (build_start),
    .build_set          (build_set),
    .build_start_step   (build_start_step),
    .build_set_step     (build_set_step),
    .build_bank_step    (build_bank_step),
    .build_write        (build_write),
    .build_bank         (build_bank),
    .build_entry        (build_entry),
    .build_word         (build_word),
    .held_update_valid  (held_update_valid),
    .held_update_column (held_update_column),
    .held_update_delta  (held_update_delta),
    .next_update_valid  (next_update_valid),
    .next_update_column (next_update_column),
    .next_update_delta  (next_update_delta),
    .row_write          (row_write),
    .row_macro          (row_write_macro),
    .row_address        (row_write_address),
    .row_data           (row_write_data)
  );

  // SCHEDULE
  // The decode period leads the ingress period by eight cycles, so it turns over at cycle 248. Every
  // strobe and index here is registered from the stream count's next state, so that its paths across
  // the die start at a flop and not behind the count's decoders. The next state comes before the reset
  // (the *_step signals), and each register here and in the veto takes the reset itself, with the value
  // that the count's reset state gives, so that the reset tree ends at the registers.
  logic        odd_cycle;
  logic [2:0]  block_bank;       // block mod 5
  logic [2:0]  block_slot;       // block mod 6
  logic [2:0]  decode_bank;      // decode period mod 5, the bank no engine reads
  logic [3:0]  decode_set;       // decode period mod 16
  logic [6:0]  read_entry;
  logic [6:0]  batch_entry;
  logic        engine_read;
  logic        decode_start;
  logic [15:0] decode_block;
  logic [7:0]  build_limit;      // entries below it of the set being built are in the bank

  logic        turn_step;
  logic [7:0]  decode_cycle_step;
  logic [2:0]  block_bank_step;
  logic [2:0]  block_slot_step;
  logic        update_slot_step;
  logic        engine_read_step;
  logic [6:0]  read_entry_step;
  logic [6:0]  batch_entry_step;
  logic [2:0]  decode_bank_step;

  assign turn_step = cycle_step >= 8'd248;
  assign decode_cycle_step = cycle_step + 8'd8;
  assign update_slot_step = running_step && cycle_step[0];
  assign engine_read_step = running_step && !cycle_step[0];
  assign read_entry_step = decode_cycle_step[7:1];
  assign batch_entry_step = cycle_step[7:1];
  assign decode_bank_step = (turn_step && block_bank_step == 3'd4) ? 3'd0 : block_bank_step + 3'(turn_step);

  always_comb begin
    block_bank_step = block_bank;
    block_slot_step = block_slot;
    if (!running) begin
      block_bank_step = 3'd1;
      block_slot_step = 3'd1;
    end else if (cycle == 8'd255) begin
      block_bank_step = (block_bank == 3'd4) ? 3'd0 : block_bank + 3'd1;
      block_slot_step = (block_slot == 3'd5) ? 3'd0 : block_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      // The count's reset state: not running, cycle 0, block 0, so banks and slots at 1.
      block_bank <= 3'd1;
      block_slot <= 3'd1;
      odd_cycle <= 1'b0;
      read_entry <= 7'd4;
      batch_entry <= 7'd0;
      engine_read <= 1'b0;
      decode_start <= 1'b0;
      decode_block <= 16'd1;
      decode_set <= 4'd0;
      decode_bank <= 3'd1;
      build_limit <= 8'd126;
    end else begin
      block_bank <= block_bank_step;
      block_slot <= block_slot_step;
      odd_cycle <= cycle_step[0];
      read_entry <= read_entry_step;
      batch_entry <= batch_entry_step;
      engine_read <= engine_read_step;
      decode_start <= running_step && cycle_step == 8'd248;
      decode_block <= block_step + 16'd1;
      decode_set <= block_step[3:0] + 4'(turn_step);
      decode_bank <= decode_bank_step;
      build_limit <= (cycle_step - 8'd3) >> 1;
    end
  end

  // BANK VALID FLAGS
  // K(1) never becomes valid, because the block below it was sent before the reset and never received.
  logic [BANKS-1:0] bank_valid;
  logic [BANKS-1:0] bank_valid_step;
  logic             first_set_started;

  always_comb begin
    bank_valid_step = bank_valid;
    if (build_start) begin
      bank_valid_step[build_bank] = first_set_started;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= bank_valid_step;
    end
    if (rst) begin
      first_set_started <= 1'b0;
    end else if (build_start) begin
      first_set_started <= 1'b1;
    end
  end

  // CONTROLS
  logic       dec_enable;
  logic       trial_enable;
  logic       veto_enable;
  logic       reversal_enable;
  logic [2:0] threshold;

  // ENGINE READ CROSSBAR
  // Position p reads set nd - 5 + p from bank (nd + p) mod 5.
  logic [BANKS-1:0]                 bank_engine_read;
  logic [BANKS-1:0][3:0]            bank_engine_set;
  logic [POSITIONS-1:0][2:0]        position_bank;
  logic [POSITIONS-1:0][3:0]        position_set;
  logic [BANKS-1:0][63:0]           bank_merged_word;
  logic [BANKS-1:0][63:0]           bank_priority_word;
  logic [63:0]                      priority_word;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      logic [3:0] sum;
      sum = {1'b0, decode_bank} + 4'(p + 1);
      position_bank[p] = (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
      position_set[p] = decode_set + 4'(p) - 4'd4;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_engine_read[b] = engine_read && decode_bank != 3'(b);
      bank_engine_set[b] = '0;
      for (int p = 0; p < POSITIONS; p++) begin
        if (position_bank[p] == 3'(b)) begin
          bank_engine_set[b] = position_set[p];
        end
      end
    end
  end

  logic                          read_done;
  logic [POSITIONS-1:0][2:0]     read_bank;
  logic [POSITIONS-1:0][3:0]     read_set;
  logic [POSITIONS-1:0]          read_bank_valid;
  logic [6:0]                    read_entry_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= engine_read;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_read) begin
      read_bank <= position_bank;
      read_set <= position_set;
      read_entry_held <= read_entry;
      for (int p = 0; p < POSITIONS; p++) begin
        read_bank_valid[p] <= bank_valid[position_bank[p]];
      end
    end
  end

  // DECODE ENGINES
  logic [POSITIONS-1:0]        decision_valid;
  logic [POSITIONS-1:0][3:0]   decision_set;
  logic [POSITIONS-1:0][6:0]   decision_entry;
  logic [POSITIONS-1:0][3:0]   decision_flip_valid;
  logic [POSITIONS-1:0][31:0]  decision_flip_position;
  logic [POSITIONS-1:0][35:0]  decision_flips_next;
  logic [POSITIONS-1:0][16:0]  decision_syndrome;
  logic [POSITIONS-1:0][17:0]  decision_correction;
  logic [POSITIONS-1:0][1:0]   decision_trial;
  logic [POSITIONS-1:0]        decision_veto_enable;
  logic [POSITIONS-1:0]        decision_reversal_enable;
  logic [POSITIONS-1:0][2:0]   decision_threshold;

  for (genvar p = 0; p < POSITIONS; p++) begin : engines
    decode_engine #(
      .POSITION (p + 1)
    ) engine (
      .clk                      (clk),
      .rst                      (rst),
      .read_valid               (read_done),
      .read_word                (bank_merged_word[read_bank[p]]),
      .read_set                 (read_set[p]),
      .read_entry               (read_entry_held),
      .read_bank_valid          (read_bank_valid[p]),
      .dec_enable               (dec_enable),
      .trial_enable             (trial_enable),
      .veto_enable              (veto_enable),
      .reversal_enable          (reversal_enable),
      .threshold                (threshold),
      .decision_valid           (decision_valid[p]),
      .decision_set             (decision_set[p]),
      .decision_entry           (decision_entry[p]),
      .decision_flip_valid      (decision_flip_valid[p]),
      .decision_flip_position   (decision_flip_position[p]),
      .decision_flips_next      (decision_flips_next[p]),
      .decision_syndrome        (decision_syndrome[p]),
      .decision_correction      (decision_correction[p]),
      .decision_trial           (decision_trial[p]),
      .decision_veto_enable     (decision_veto_enable[p]),
      .decision_reversal_enable (decision_reversal_enable[p]),
      .decision_threshold       (decision_threshold[p])
    );
  end

  // VETO UNIT
  logic [BANKS-1:0][7:0]            state_room;
  logic [MACROS-1:0][7:0]           correction_room;
  logic [BANKS-1:0][8:0]            state_push_valid;
  logic [BANKS-1:0][8:0][6:0]       state_push_entry;
  logic [BANKS-1:0][2:0][41:0]      state_group_data;
  logic [BANKS-1:0][2:0]            state_group_enable;
  logic [MACROS-1:0][15:0]          correction_push_valid;
  logic [MACROS-1:0][15:0][7:0]     correction_push_data;
  logic [3:0][12:0]                 correction_group_data;
  logic [MACROS-1:0][3:0]           correction_group_enable;
  logic [BANKS-1:0]                 priority_read;
  logic [3:0]                       priority_set;
  logic [6:0]                       priority_entry;
  logic [4:0]                       corr_bits_add;
  logic [2:0]                       conflicts_add;
  logic [2:0]                       stale_add;
  logic [2:0]                       room_add;
  logic                             reversals_add;

  veto_unit veto (
    .clk                      (clk),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .batch_strobe_step        (update_slot_step),
    .batch_bank_step          (block_bank_step),
    .batch_set_step           (block_step[3:0]),
    .batch_slot_step          (block_slot_step),
    .batch_entry_step         (batch_entry_step),
    .build_set_step           (build_set_step[3:0]),
    .bank_valid_step          (bank_valid_step),
    .build_start_step         (build_start_step),
    .build_bank_step          (build_bank_step),
    .engine_read_step         (engine_read_step),
    .engine_entry_step        (read_entry_step),
    .engine_idle_bank_step    (decode_bank_step),
    .read_threshold           (threshold),
    .decision_valid           (decision_valid),
    .decision_flip_valid      (decision_flip_valid),
    .decision_flip_position   (decision_flip_position),
    .decision_flips_next      (decision_flips_next),
    .decision_syndrome        (decision_syndrome),
    .decision_correction      (decision_correction),
    .decision_trial           (decision_trial),
    .decision_veto_enable     (decision_veto_enable),
    .decision_reversal_enable (decision_reversal_enable),
    .state_room               (state_room),
    .correction_room          (correction_room),
    .state_push_valid         (state_push_valid),
    .state_push_entry         (state_push_entry),
    .state_group_data         (state_group_data),
    .state_group_enable       (state_group_enable),
    .correction_push_valid    (correction_push_valid),
    .correction_push_data     (correction_push_data),
    .correction_group_data    (correction_group_data),
    .correction_group_enable  (correction_group_enable),
    .priority_read            (priority_read),
    .priority_set             (priority_set),
    .priority_entry           (priority_entry),
    .priority_word            (priority_word),
    .corr_bits_add            (corr_bits_add),
    .conflicts_add            (conflicts_add),
    .stale_add                (stale_add),
    .room_add                 (room_add),
    .reversals_add            (reversals_add)
  );

  // STATE BANKS
  logic [BANKS-1:0]        bank_held_valid;
  logic [BANKS-1:0][6:0]   bank_held_column;
  logic [BANKS-1:0][16:0]  bank_held_delta;
  logic [BANKS-1:0]        bank_next_valid;
  logic [BANKS-1:0][6:0]   bank_next_column;
  logic [BANKS-1:0][16:0]  bank_next_delta;

  for (genvar b = 0; b < BANKS; b++) begin : state_banks
    logic        update_slot;      // odd cycle of a running stream: queue drains and veto reads
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;
    logic        update_write;
    logic [6:0]  update_address;
    logic [63:0] update_data;

    // Each port takes the odd-cycle strobe from a register of its own, so that the strobe is placed
    // beside its queue's pop and not behind one buffer tree for all five.
    copy_register #(
      .WIDTH (1)
    ) update_slot_copy (
      .clk (clk),
      .d   (rst ? 1'b0 : update_slot_step),
      .q   (update_slot)
    );

    state_bank_port port (
      .clk                (clk),
      .rst                (rst),
      .update_slot        (update_slot),
      .build_set          (build_set[3:0]),
      .build_limit        (build_limit),
      .bank_valid         (bank_valid[b]),
      .engine_read        (bank_engine_read[b]),
      .engine_set         (bank_engine_set[b]),
      .engine_entry       (read_entry),
      .priority_read      (priority_read[b]),
      .priority_set       (priority_set),
      .priority_entry     (priority_entry),
      .merged_word        (bank_merged_word[b]),
      .priority_word      (bank_priority_word[b]),
      .push_valid         (state_push_valid[b]),
      .push_entry         (state_push_entry[b]),
      .group_data         (state_group_data[b]),
      .group_enable       (state_group_enable[b]),
      .room               (state_room[b]),
      .held_update_valid  (bank_held_valid[b]),
      .held_update_column (bank_held_column[b]),
      .held_update_delta  (bank_held_delta[b]),
      .next_update_valid  (bank_next_valid[b]),
      .next_update_column (bank_next_column[b]),
      .next_update_delta  (bank_next_delta[b]),
      .read_enable        (read_enable),
      .read_address       (read_address),
      .read_data          (read_data),
      .update_write       (update_write),
      .update_address     (update_address),
      .update_data        (update_data)
    );

    regfile_128x64 bank (
      .clk            (clk),
      .read_enable    (read_enable),
      .read_address   (read_address),
      .read_data      (read_data),
      .build_write    (build_write && build_bank == 3'(b)),
      .build_address  (build_entry),
      .build_data     (build_word),
      .update_write   (update_write),
      .update_address (update_address),
      .update_data    (update_data)
    );
  end

  always_comb begin
    priority_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      priority_word = priority_word | bank_priority_word[b];
    end
  end

  // Only the bank of set N drains into the held buffer, and only the bank of set N + 1 into the next.
  always_comb begin
    held_update_valid = 1'b0;
    held_update_column = '0;
    held_update_delta = '0;
    next_update_valid = 1'b0;
    next_update_column = '0;
    next_update_delta = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_held_valid[b]) begin
        held_update_valid = 1'b1;
        held_update_column = bank_held_column[b];
        held_update_delta = bank_held_delta[b];
      end
      if (bank_next_valid[b]) begin
        next_update_valid = 1'b1;
        next_update_column = bank_next_column[b];
        next_update_delta = bank_next_delta[b];
      end
    end
  end

  // EGRESS
  logic         row_read;
  logic [1:0]   row_read_macro;
  logic [7:0]   row_read_address;
  logic [2:0]   row_read_slot;
  logic [6:0]   row_read_index;
  logic [127:0] egress_read_data;
  logic [127:0] flip_mask;
  logic         block_sent;

  egress stream_out (
    .clk         (clk),
    .rst         (rst),
    .running     (running),
    .cycle       (cycle),
    .block       (block),
    .row_read    (row_read),
    .row_macro   (row_read_macro),
    .row_address (row_read_address),
    .row_slot    (row_read_slot),
    .row_index   (row_read_index),
    .read_data   (egress_read_data),
    .flip_mask   (flip_mask),
    .tx_data     (tx_data),
    .tx_start    (tx_start),
    .tx_valid    (tx_valid),
    .block_sent  (block_sent)
  );

  // HARD-BIT BANKS
  // From T = 3 on, each cycle drains one correction queue, the one below the macro that egress or
  // ingress uses, and the turn moves on every two cycles.
  logic       stream_settled;
  logic       correction_drain;
  logic [1:0] drain_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_settled <= 1'b0;
    end else begin
      stream_settled <= running;
    end
  end

  assign correction_drain = stream_settled;

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      drain_macro <= 2'd1;
    end else if (stream_settled && !odd_cycle) begin
      drain_macro <= (drain_macro == 2'd2) ? 2'd0 : drain_macro + 2'd1;
    end
  end

  logic [MACROS-1:0][127:0]       macro_read_data;
  logic [MACROS-1:0][7:0]         macro_flip_valid;
  logic [MACROS-1:0][7:0][6:0]    macro_flip_column;

  for (genvar m = 0; m < MACROS; m++) begin : hardbit_banks
    logic         macro_enable;
    logic         macro_write;
    logic [7:0]   macro_address;
    logic [127:0] macro_write_data;

    hardbit_bank_port #(
      .MACRO (m)
    ) port (
      .clk              (clk),
      .rst              (rst),
      .egress_read      (row_read),
      .egress_macro     (row_read_macro),
      .egress_address   (row_read_address),
      .egress_slot      (row_read_slot),
      .egress_row       (row_read_index),
      .flip_valid       (macro_flip_valid[m]),
      .flip_column      (macro_flip_column[m]),
      .ingress_write    (row_write),
      .ingress_macro    (row_write_macro),
      .ingress_address  (row_write_address),
      .ingress_data     (row_write_data),
      .push_valid       (correction_push_valid[m]),
      .push_data        (correction_push_data[m]),
      .group_data       (correction_group_data),
      .group_enable     (correction_group_enable[m]),
      .room             (correction_room[m]),
      .drain_slot       (correction_drain && drain_macro == 2'(m)),
      .macro_enable     (macro_enable),
      .macro_write      (macro_write),
      .macro_address    (macro_address),
      .macro_write_data (macro_write_data),
      .macro_read_data  (macro_read_data[m])
    );

    sram_256x128 bank (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (macro_write_data),
      .read_data    (macro_read_data[m])
    );
  end

  logic [1:0] egress_macro_held;

  always_ff @(posedge clk) begin
    if (row_read) begin
      egress_macro_held <= row_read_macro;
    end
  end

  assign egress_read_data = macro_read_data[egress_macro_held];

  // Only the macro egress read has matches, so the lists of all three are merged.
  always_comb begin
    flip_mask = '0;
    for (int m = 0; m < MACROS; m++) begin
      for (int k = 0; k < 8; k++) begin
        if (macro_flip_valid[m][k]) begin
          flip_mask[macro_flip_column[m][k]] = 1'b1;
        end
      end
    end
  end

  // REGISTERS
  ahb_regs registers (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .running         (running),
    .decode_start    (decode_start),
    .decode_block    (decode_block),
    .dec_enable      (dec_enable),
    .trial_enable    (trial_enable),
    .veto_enable     (veto_enable),
    .reversal_enable (reversal_enable),
    .threshold       (threshold),
    .corr_bits_add   (corr_bits_add),
    .conflicts_add   (conflicts_add),
    .stale_add       (stale_add),
    .room_add        (room_add),
    .reversals_add   (reversals_add),
    .sync_errors_add (sync_error),
    .blocks_add      (block_sent)
  );

endmodule
