// Anchor veto: per-component flags, the two-cycle decision loop, queue pushes and reversals.
module veto_unit
  import lilyturf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Schedule
  input  logic                        batch_strobe,        // V1 cycle of a batch
  input  logic [2:0]                  batch_bank,          // P mod 5 for the batch read in period P
  input  logic [3:0]                  batch_set,           // P mod 16
  input  logic [2:0]                  batch_slot,          // P mod 6
  input  logic [6:0]                  batch_entry,
  input  logic [3:0]                  build_set,           // N mod 16
  input  logic [4:0]                  bank_valid,
  input  logic                        build_start,
  input  logic [2:0]                  build_bank,
  input  logic                        engine_read,
  input  logic [6:0]                  engine_entry,
  input  logic [2:0]                  engine_idle_bank,    // the bank no engine reads
  input  logic [2:0]                  read_threshold,      // control in force at the read, in R + 1

  // Decisions of positions 1 to 4, in V1
  input  logic [3:0]                  decision_valid,
  input  logic [3:0][3:0]             decision_flip_valid,
  input  logic [3:0][31:0]            decision_flip_position,
  input  logic [3:0][16:0]            decision_syndrome,
  input  logic [3:0][17:0]            decision_correction,
  input  logic [3:0][1:0]             decision_trial,
  input  logic [3:0]                  decision_veto_enable,
  input  logic [3:0]                  decision_reversal_enable,

  // Queues
  input  logic [4:0][3:0]             state_occupancy,
  input  logic [2:0][3:0]             correction_occupancy,
  output logic [4:0][8:0]             state_push_valid,
  output logic [4:0][8:0][48:0]       state_push_data,
  output logic [2:0][15:0]            correction_push_valid,
  output logic [2:0][15:0][16:0]      correction_push_data,

  // Reversal read of T's word
  output logic                        priority_read,
  output logic [2:0]                  priority_bank,
  output logic [3:0]                  priority_set,
  output logic [6:0]                  priority_entry,
  input  logic [63:0]                 priority_word,

  // Counter increments
  output logic [4:0]                  corr_bits_add,
  output logic [2:0]                  conflicts_add,
  output logic [2:0]                  stale_add,
  output logic [2:0]                  room_add,
  output logic                        reversals_add
);

  localparam int POSITIONS = 4;
  localparam int FLIPS = 4;
  localparam int BANKS = 5;
  localparam int MACROS = 3;
  localparam int ENTRIES = 128;
  localparam int SOURCES = 9;
  localparam int CAPACITY = 8;

  // TYPES
  typedef struct packed {
    logic [19:0] fields;
    logic        own;
    logic [16:0] delta;
    logic [3:0]  set;
    logic [6:0]  entry;
  } update_t;

  typedef struct packed {
    logic [6:0] column;
    logic [6:0] row;
    logic [2:0] slot;
  } correction_t;

  // One decision as registered at the end of V1.
  typedef struct packed {
    logic                   effective;
    logic                   stale;
    logic                   conflict;
    logic                   reversal_request;
    logic [1:0]             target_flip;
    logic                   veto_enable;
    logic                   has_flips;
    logic [2:0]             flip_count;
    logic [3:0]             flip_valid;
    logic [3:0][7:0]        flip_position;
    logic [3:0]             flip_live;
    logic [3:0]             flip_flags;
    logic [3:0]             flip_anchor;
    logic [3:0][1:0]        flip_macro;
    logic [16:0]            syndrome;
    logic [19:0]            fields;
    logic [4:0][2:0]        state_add;
    logic [2:0][2:0]        correction_add;
    logic [4:0][2:0]        state_reserve;
  } decision_t;

  // FUNCTIONS
  function automatic logic [2:0] bank_step(input logic [2:0] bank, input int step);
    int value;
    value = (int'(bank) + step + 10) % 5;
    return 3'(value);
  endfunction

  function automatic logic [2:0] slot_step(input logic [2:0] slot, input int step);
    int value;
    value = (int'(slot) + step + 12) % 6;
    return 3'(value);
  endfunction

  function automatic logic [1:0] macro_of(input logic [2:0] slot, input logic [6:0] row);
    logic [8:0] global_row;
    global_row = {5'd0, slot, 1'b0} + {2'd0, row};
    return 2'(global_row % 9'd3);
  endfunction

  // FLAGS
  logic [BANKS-1:0][ENTRIES-1:0]       trusted;
  logic [BANKS-1:0][ENTRIES-1:0]       frozen;
  logic [BANKS-1:0][ENTRIES-1:0]       dirty;
  logic [BANKS-1:0][ENTRIES-1:0][2:0]  count;

  // THRESHOLD PIPELINE
  // The threshold follows the read to V1, so that every entry can compare its count once.
  logic [7:0][2:0] threshold_pipe;
  logic [2:0]      threshold;

  always_ff @(posedge clk) begin
    threshold_pipe <= {threshold_pipe[6:0], read_threshold};
  end

  assign threshold = threshold_pipe[7];

  logic [BANKS-1:0][ENTRIES-1:0] reach;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        reach[b][i] = trusted[b][i] && {1'b0, count[b][i]} + 4'd1 >= {1'b0, threshold};
      end
    end
  end

  // V1: POSITION GEOMETRY
  logic [POSITIONS-1:0][3:0] own_set;
  logic [POSITIONS-1:0][2:0] own_bank;
  logic [POSITIONS-1:0][2:0] lower_bank;
  logic [POSITIONS-1:0][2:0] upper_bank;
  logic [POSITIONS-1:0][2:0] below_lower_bank;
  logic [POSITIONS-1:0][2:0] above_upper_bank;
  logic [POSITIONS-1:0][2:0] lower_slot;       // block m - 1
  logic [POSITIONS-1:0][2:0] own_slot;         // block m
  logic [POSITIONS-1:0]      lower_live;
  logic [POSITIONS-1:0]      upper_live;
  logic [POSITIONS-1:0]      upper_flags;
  logic [POSITIONS-1:0]      upper_anchor;
  logic [BANKS-1:0]          bank_cleared;
  logic                      builder_on_batch;   // the builder already makes set P

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_cleared[b] = build_start && build_bank == 3'(b);
    end
    for (int p = 0; p < POSITIONS; p++) begin
      own_set[p] = batch_set + 4'(p) - 4'd4;
      own_bank[p] = bank_step(batch_bank, p + 1);
      lower_bank[p] = bank_step(batch_bank, p);
      upper_bank[p] = bank_step(batch_bank, p + 2);
      below_lower_bank[p] = bank_step(batch_bank, p - 1);
      above_upper_bank[p] = bank_step(batch_bank, p + 3);
      lower_slot[p] = slot_step(batch_slot, p + 1);
      own_slot[p] = slot_step(batch_slot, p + 2);
    end

    // Liveness by window position: the lower crossings of position 1 lie in P - 5, which has left
    // the window, and the upper crossings of position 4 lie in P, which the builder makes and which
    // holds no anchor. Its flags change only once the builder has started it.
    builder_on_batch = build_set == batch_set;
    for (int p = 0; p < POSITIONS; p++) begin
      lower_live[p] = p != 0 && bank_valid[lower_bank[p]];
      if (p == POSITIONS - 1) begin
        upper_live[p] = 1'b1;
        upper_flags[p] = builder_on_batch;
        upper_anchor[p] = 1'b0;
      end else begin
        upper_live[p] = bank_valid[upper_bank[p]];
        upper_flags[p] = upper_live[p];
        upper_anchor[p] = upper_live[p];
      end
    end
  end

  // V1: FLIPS
  logic [POSITIONS-1:0][FLIPS-1:0]       flip_valid;
  logic [POSITIONS-1:0][FLIPS-1:0][7:0]  flip_position;
  logic [POSITIONS-1:0][FLIPS-1:0]       flip_upper;
  logic [POSITIONS-1:0][FLIPS-1:0][6:0]  flip_entry;
  logic [POSITIONS-1:0][FLIPS-1:0]       flip_live;
  logic [POSITIONS-1:0][FLIPS-1:0]       flip_flags;
  logic [POSITIONS-1:0][FLIPS-1:0]       flip_anchor;
  logic [POSITIONS-1:0][FLIPS-1:0][1:0]  flip_macro;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      for (int k = 0; k < FLIPS; k++) begin
        flip_valid[p][k] = decision_flip_valid[p][k];
        flip_position[p][k] = decision_flip_position[p][8*k +: 8];
        flip_upper[p][k] = flip_position[p][k][7];
        flip_entry[p][k] = flip_position[p][k][6:0];
        if (flip_upper[p][k]) begin
          flip_live[p][k] = flip_valid[p][k] && upper_live[p];
          flip_flags[p][k] = flip_valid[p][k] && upper_flags[p];
          flip_anchor[p][k] = flip_valid[p][k] && upper_anchor[p];
        end else begin
          flip_live[p][k] = flip_valid[p][k] && lower_live[p];
          flip_flags[p][k] = flip_valid[p][k] && lower_live[p];
          flip_anchor[p][k] = flip_valid[p][k] && lower_live[p];
        end
        if (flip_upper[p][k]) begin
          flip_macro[p][k] = macro_of(own_slot[p], batch_entry);
        end else begin
          flip_macro[p][k] = macro_of(lower_slot[p], flip_entry[p][k]);
        end
      end
    end
  end

  // V1: FLAG READS
  // Bank b holds the upper crossings of one position and the lower crossings of the next but one.
  logic [BANKS-1:0][2:0]                 bank_position;   // 1 to 4, or 0 when no set of the batch
  logic [BANKS-1:0][FLIPS-1:0]           upper_read_trusted;
  logic [BANKS-1:0][FLIPS-1:0]           upper_read_reach;
  logic [BANKS-1:0][FLIPS-1:0]           lower_read_trusted;
  logic [BANKS-1:0][FLIPS-1:0]           lower_read_reach;
  logic [BANKS-1:0]                      entry_frozen;
  logic [BANKS-1:0]                      entry_dirty;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      int upper_source;
      int lower_source;
      bank_position[b] = bank_step(3'(b), 5 - int'(batch_bank));
      upper_source = (bank_position[b] == 3'd0) ? 4 : int'(bank_position[b]) - 1;
      lower_source = int'(bank_position[b]) + 1;
      entry_frozen[b] = frozen[b][batch_entry] && !bank_cleared[b];
      entry_dirty[b] = dirty[b][batch_entry] && !bank_cleared[b];
      for (int k = 0; k < FLIPS; k++) begin
        logic [6:0] upper_entry;
        logic [6:0] lower_entry;
        upper_entry = '0;
        lower_entry = '0;
        for (int p = 0; p < POSITIONS; p++) begin
          if (upper_source == p + 1) begin
            upper_entry = flip_entry[p][k];
          end
          if (lower_source == p + 1) begin
            lower_entry = flip_entry[p][k];
          end
        end
        upper_read_trusted[b][k] = trusted[b][upper_entry] && !bank_cleared[b];
        upper_read_reach[b][k] = reach[b][upper_entry] && !bank_cleared[b];
        lower_read_trusted[b][k] = trusted[b][lower_entry] && !bank_cleared[b];
        lower_read_reach[b][k] = reach[b][lower_entry] && !bank_cleared[b];
      end
    end
  end

  // V1: CONFLICTS
  logic [POSITIONS-1:0]                  own_frozen;
  logic [POSITIONS-1:0]                  own_dirty;
  logic [POSITIONS-1:0][FLIPS-1:0]       flip_trusted;
  logic [POSITIONS-1:0][FLIPS-1:0]       flip_reach;
  logic [POSITIONS-1:0]                  conflict;
  logic [POSITIONS-1:0]                  reversal_request;
  logic [POSITIONS-1:0][1:0]             target_flip;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      logic found;
      own_frozen[p] = entry_frozen[own_bank[p]];
      own_dirty[p] = entry_dirty[own_bank[p]];
      conflict[p] = 1'b0;
      found = 1'b0;
      target_flip[p] = '0;
      for (int k = 0; k < FLIPS; k++) begin
        if (flip_upper[p][k]) begin
          flip_trusted[p][k] = flip_anchor[p][k] && upper_read_trusted[upper_bank[p]][k];
          flip_reach[p][k] = flip_anchor[p][k] && upper_read_reach[upper_bank[p]][k];
        end else begin
          flip_trusted[p][k] = flip_anchor[p][k] && lower_read_trusted[lower_bank[p]][k];
          flip_reach[p][k] = flip_anchor[p][k] && lower_read_reach[lower_bank[p]][k];
        end
        if (flip_trusted[p][k]) begin
          conflict[p] = decision_veto_enable[p];
        end
        if (flip_reach[p][k] && !found) begin
          found = 1'b1;
          target_flip[p] = 2'(k);
        end
      end
      reversal_request[p] = conflict[p] && found && decision_reversal_enable[p] && threshold != 3'd0;
    end
  end

  // V1: OVERLAPS AND EFFECTIVE DECISIONS
  // Only neighbouring positions can share a component: A of p against the upper crossings of p - 1,
  // the lower crossings of p against A of p - 1, and the lower crossings of p against the upper
  // crossings of p - 2.
  logic                                  after_reversal;
  logic [POSITIONS-1:0][POSITIONS-1:0]   overlap;
  logic [POSITIONS-1:0]                  effective;
  logic [POSITIONS-1:0]                  stale;

  always_comb begin
    overlap = '0;
    for (int p = 1; p < POSITIONS; p++) begin
      for (int k = 0; k < FLIPS; k++) begin
        if (flip_live[p-1][k] && flip_upper[p-1][k] && flip_entry[p-1][k] == batch_entry) begin
          overlap[p][p-1] = 1'b1;
        end
        if (flip_live[p][k] && !flip_upper[p][k] && flip_entry[p][k] == batch_entry) begin
          overlap[p][p-1] = 1'b1;
        end
        if (p >= 2) begin
          for (int l = 0; l < FLIPS; l++) begin
            if (flip_live[p][k] && !flip_upper[p][k] && flip_live[p-2][l] && flip_upper[p-2][l]
                && flip_entry[p][k] == flip_entry[p-2][l]) begin
              overlap[p][p-2] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    logic [POSITIONS-1:0] taken;
    taken = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      logic candidate;
      logic shadowed;
      candidate = batch_strobe && decision_valid[p] && !own_frozen[p];
      shadowed = own_dirty[p] || after_reversal || (taken & overlap[p]) != '0;
      taken[p] = candidate && !shadowed;
      stale[p] = candidate && shadowed;
    end
    effective = taken;
  end

  // V1: QUEUE NEEDS
  logic [POSITIONS-1:0][4:0][2:0]  state_add;
  logic [POSITIONS-1:0][2:0][2:0]  correction_add;
  logic [POSITIONS-1:0][4:0][2:0]  state_reserve;
  logic [POSITIONS-1:0]            has_flips;
  logic [POSITIONS-1:0][2:0]       flip_count;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      has_flips[p] = |flip_valid[p];
      flip_count[p] = 3'(flip_valid[p][0]) + 3'(flip_valid[p][1]) + 3'(flip_valid[p][2]) + 3'(flip_valid[p][3]);
      for (int b = 0; b < BANKS; b++) begin
        state_add[p][b] = '0;
        state_reserve[p][b] = '0;
        if (own_bank[p] == 3'(b) && has_flips[p]) begin
          state_add[p][b] = state_add[p][b] + 3'd1;
        end
        for (int k = 0; k < FLIPS; k++) begin
          if (flip_live[p][k] && (flip_upper[p][k] ? upper_bank[p] : lower_bank[p]) == 3'(b)) begin
            state_add[p][b] = state_add[p][b] + 3'd1;
          end
        end
        if (flip_upper[p][target_flip[p]]) begin
          if (upper_bank[p] == 3'(b)) begin
            state_reserve[p][b] = 3'd1;
          end
          if (own_bank[p] == 3'(b) || above_upper_bank[p] == 3'(b)) begin
            state_reserve[p][b] = 3'd4;
          end
        end else begin
          if (lower_bank[p] == 3'(b)) begin
            state_reserve[p][b] = 3'd1;
          end
          if (below_lower_bank[p] == 3'(b) || own_bank[p] == 3'(b)) begin
            state_reserve[p][b] = 3'd4;
          end
        end
      end
      for (int m = 0; m < MACROS; m++) begin
        correction_add[p][m] = '0;
        for (int k = 0; k < FLIPS; k++) begin
          if (flip_valid[p][k] && flip_macro[p][k] == 2'(m)) begin
            correction_add[p][m] = correction_add[p][m] + 3'd1;
          end
        end
      end
    end
  end

  // V1 TO V2 REGISTERS
  decision_t [POSITIONS-1:0] held;
  logic [6:0]                held_entry;
  logic [2:0]                held_batch_bank;
  logic [POSITIONS-1:0][3:0] held_own_set;
  logic [POSITIONS-1:0][2:0] held_own_bank;
  logic [POSITIONS-1:0][2:0] held_lower_bank;
  logic [POSITIONS-1:0][2:0] held_upper_bank;
  logic [POSITIONS-1:0][2:0] held_lower_slot;
  logic [POSITIONS-1:0][2:0] held_own_slot;
  logic [16:0]               held_lower_delta;    // h(128 + j)
  logic [16:0]               held_upper_delta;    // h(j)
  logic                      held_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_strobe <= 1'b0;
    end else begin
      held_strobe <= batch_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_strobe) begin
      held_entry <= batch_entry;
      held_batch_bank <= batch_bank;
      held_own_set <= own_set;
      held_own_bank <= own_bank;
      held_lower_bank <= lower_bank;
      held_upper_bank <= upper_bank;
      held_lower_slot <= lower_slot;
      held_own_slot <= own_slot;
      held_lower_delta <= check_column({1'b1, batch_entry});
      held_upper_delta <= check_column({1'b0, batch_entry});
      for (int p = 0; p < POSITIONS; p++) begin
        held[p].effective <= effective[p];
        held[p].stale <= stale[p];
        held[p].conflict <= conflict[p];
        held[p].reversal_request <= reversal_request[p];
        held[p].target_flip <= target_flip[p];
        held[p].veto_enable <= decision_veto_enable[p];
        held[p].has_flips <= has_flips[p];
        held[p].flip_count <= flip_count[p];
        held[p].flip_valid <= flip_valid[p];
        held[p].flip_position <= flip_position[p];
        held[p].flip_live <= flip_live[p];
        held[p].flip_flags <= flip_flags[p];
        held[p].flip_anchor <= flip_anchor[p];
        held[p].flip_macro <= flip_macro[p];
        held[p].syndrome <= decision_syndrome[p];
        held[p].fields <= {decision_trial[p], decision_correction[p]};
        held[p].state_add <= state_add[p];
        held[p].correction_add <= correction_add[p];
        held[p].state_reserve <= state_reserve[p];
      end
    end
  end

  // V2: DECISION CHAIN
  // Decisions are taken in position order against the queue occupancy at the start of the cycle.
  logic [POSITIONS-1:0] accepted;
  logic [POSITIONS-1:0] room_rejected;
  logic [POSITIONS-1:0] conflict_rejected;
  logic [POSITIONS-1:0] reversal_admitted;
  logic [POSITIONS-1:0] reversal_refused;

  always_comb begin
    logic [4:0][3:0] state_used;
    logic [2:0][3:0] correction_used;
    logic            reversal_taken;
    for (int b = 0; b < BANKS; b++) begin
      state_used[b] = state_occupancy[b];
    end
    for (int m = 0; m < MACROS; m++) begin
      correction_used[m] = correction_occupancy[m];
    end
    reversal_taken = 1'b0;
    for (int p = 0; p < POSITIONS; p++) begin
      logic fits_add;
      logic fits_reserve;
      fits_add = 1'b1;
      fits_reserve = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        if (held[p].state_add[b] != '0 && 5'(state_used[b]) + 5'(held[p].state_add[b]) > 5'(CAPACITY)) begin
          fits_add = 1'b0;
        end
        if (held[p].state_reserve[b] != '0 && 5'(state_used[b]) + 5'(held[p].state_reserve[b]) > 5'(CAPACITY)) begin
          fits_reserve = 1'b0;
        end
      end
      for (int m = 0; m < MACROS; m++) begin
        if (held[p].correction_add[m] != '0 && 5'(correction_used[m]) + 5'(held[p].correction_add[m]) > 5'(CAPACITY)) begin
          fits_add = 1'b0;
        end
        if (5'(correction_used[m]) + 5'd4 > 5'(CAPACITY)) begin
          fits_reserve = 1'b0;
        end
      end
      accepted[p] = held_strobe && held[p].effective && !held[p].conflict && fits_add;
      room_rejected[p] = held_strobe && held[p].effective && !held[p].conflict && !fits_add;
      reversal_admitted[p] = held_strobe && held[p].effective && held[p].reversal_request && fits_reserve && !reversal_taken;
      reversal_refused[p] = held_strobe && held[p].effective && held[p].reversal_request && !reversal_admitted[p];
      conflict_rejected[p] = held_strobe && held[p].effective && held[p].conflict && !held[p].reversal_request;
      if (accepted[p]) begin
        for (int b = 0; b < BANKS; b++) begin
          state_used[b] = state_used[b] + 4'(held[p].state_add[b]);
        end
        for (int m = 0; m < MACROS; m++) begin
          correction_used[m] = correction_used[m] + 4'(held[p].correction_add[m]);
        end
      end
      if (reversal_admitted[p]) begin
        reversal_taken = 1'b1;
        for (int b = 0; b < BANKS; b++) begin
          state_used[b] = state_used[b] + 4'(held[p].state_reserve[b]);
        end
        for (int m = 0; m < MACROS; m++) begin
          correction_used[m] = correction_used[m] + 4'd4;
        end
      end
    end
  end

  // V2: REVERSAL START
  logic       reversal_any;
  logic [1:0] reversal_position;

  always_comb begin
    reversal_any = |reversal_admitted;
    reversal_position = '0;
    for (int p = POSITIONS - 1; p >= 0; p--) begin
      if (reversal_admitted[p]) begin
        reversal_position = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_reversal <= 1'b0;
    end else if (held_strobe) begin
      after_reversal <= reversal_any;
    end
  end

  // Target of the admitted reversal: set y, its entry and its neighbours.
  logic       target_upper;
  logic [6:0] target_entry;
  logic [3:0] target_set;
  logic [2:0] target_bank;
  logic [2:0] target_lower_bank;   // set y - 1
  logic [2:0] target_upper_bank;   // set y + 1
  logic [2:0] target_lower_slot;   // block y - 1
  logic [2:0] target_own_slot;     // block y
  logic       target_lower_dead;   // y - 1 = P - 5
  logic       target_upper_builder; // y + 1 = P

  always_comb begin
    decision_t chosen;
    int        p;
    p = int'(reversal_position);
    chosen = held[p];
    target_upper = chosen.flip_position[chosen.target_flip][7];
    target_entry = chosen.flip_position[chosen.target_flip][6:0];
    target_lower_dead = !target_upper && p == 1;
    target_upper_builder = target_upper && p == 2;
    if (target_upper) begin
      target_set = held_own_set[p] + 4'd1;
      target_bank = held_upper_bank[p];
      target_lower_bank = held_own_bank[p];
      target_upper_bank = bank_step(held_upper_bank[p], 1);
      target_lower_slot = held_own_slot[p];
      target_own_slot = slot_step(held_own_slot[p], 1);
    end else begin
      target_set = held_own_set[p] - 4'd1;
      target_bank = held_lower_bank[p];
      target_lower_bank = bank_step(held_lower_bank[p], -1);
      target_upper_bank = held_own_bank[p];
      target_lower_slot = slot_step(held_lower_slot[p], -1);
      target_own_slot = held_lower_slot[p];
    end
  end

  // REVERSAL STAGES
  // u + 1 reads T's word with priority; u + 2 pushes the undo.
  logic       read_stage;
  logic       undo_stage;
  logic [6:0] reversal_entry;
  logic [3:0] reversal_set;
  logic [2:0] reversal_bank;
  logic [2:0] reversal_lower_bank;
  logic [2:0] reversal_upper_bank;
  logic [2:0] reversal_lower_slot;
  logic [2:0] reversal_own_slot;
  logic       reversal_lower_dead;
  logic       reversal_upper_builder;
  logic [16:0] reversal_lower_delta;   // h(128 + t)
  logic [16:0] reversal_upper_delta;   // h(t)

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= 1'b0;
      undo_stage <= 1'b0;
    end else begin
      read_stage <= reversal_any;
      undo_stage <= read_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (reversal_any) begin
      reversal_entry <= target_entry;
      reversal_set <= target_set;
      reversal_bank <= target_bank;
      reversal_lower_bank <= target_lower_bank;
      reversal_upper_bank <= target_upper_bank;
      reversal_lower_slot <= target_lower_slot;
      reversal_own_slot <= target_own_slot;
      reversal_lower_dead <= target_lower_dead;
      reversal_upper_builder <= target_upper_builder;
      reversal_lower_delta <= check_column({1'b1, target_entry});
      reversal_upper_delta <= check_column({1'b0, target_entry});
    end
  end

  assign priority_read = read_stage;
  assign priority_bank = reversal_bank;
  assign priority_set = reversal_set;
  assign priority_entry = reversal_entry;

  // UNDO LIST
  // Corrections and flipped marks are each in increasing order, so one merge sorts them.
  logic [3:0]      undo_valid;
  logic [3:0][7:0] undo_position;
  logic            undo_lower_live;
  logic            undo_upper_live;
  logic            undo_upper_flags;
  logic [16:0]     undo_delta;

  always_comb begin
    logic [3:0][8:0] key;
    logic [8:0]      swap;
    swap = '0;
    key[0] = {!priority_word[43], priority_word[42:35]};
    key[1] = {!priority_word[52], priority_word[51:44]};
    key[2] = {!priority_word[53], priority_word[24:17]};
    key[3] = {!priority_word[54], priority_word[33:26]};
    if (priority_word[54] && !priority_word[53]) begin
      key[2] = key[3];
      key[3] = 9'h100;
    end
    if (key[2] < key[0]) begin
      swap = key[0];
      key[0] = key[2];
      key[2] = swap;
    end
    if (key[3] < key[1]) begin
      swap = key[1];
      key[1] = key[3];
      key[3] = swap;
    end
    if (key[2] < key[1]) begin
      swap = key[1];
      key[1] = key[2];
      key[2] = swap;
    end
    undo_delta = '0;
    for (int k = 0; k < 4; k++) begin
      undo_valid[k] = !key[k][8];
      undo_position[k] = key[k][7:0];
      if (undo_valid[k]) begin
        undo_delta = undo_delta ^ check_column(undo_position[k]);
      end
    end
  end

  // The crossings of T take the liveness of the period that decided the reversal.
  always_comb begin
    undo_lower_live = !reversal_lower_dead && bank_valid[reversal_lower_bank];
    undo_upper_live = reversal_upper_builder || bank_valid[reversal_upper_bank];
    undo_upper_flags = reversal_upper_builder ? build_set == reversal_set + 4'd1 : undo_upper_live;
  end

  // PUSHES
  always_comb begin
    state_push_valid = '0;
    state_push_data = '0;
    correction_push_valid = '0;
    correction_push_data = '0;

    // Accepted decisions: per bank the earlier position's crossings, the own update, the later
    // position's crossings.
    for (int b = 0; b < BANKS; b++) begin
      int position;
      position = int'(bank_step(3'(b), 5 - int'(held_batch_bank)));
      for (int p = 0; p < POSITIONS; p++) begin
        logic first_group;
        logic second_group;
        logic own_group;
        logic upper_half;
        first_group = 1'b0;
        second_group = 1'b0;
        own_group = position == p + 1;
        upper_half = 1'b0;
        if (position == 0) begin
          first_group = p == 0;
          second_group = p == 3;
          upper_half = p == 3;
        end else begin
          first_group = position == p + 2;
          second_group = position == p;
          upper_half = position == p + 2;
        end
        if (own_group) begin
          update_t own_update;
          own_update.fields = held[p].fields;
          own_update.own = 1'b1;
          own_update.delta = held[p].syndrome;
          own_update.set = held_own_set[p];
          own_update.entry = held_entry;
          state_push_valid[b][4] = accepted[p] && held[p].has_flips;
          state_push_data[b][4] = own_update;
        end
        for (int k = 0; k < FLIPS; k++) begin
          update_t crossing;
          logic    pushed;
          crossing.fields = '0;
          crossing.own = 1'b0;
          crossing.delta = upper_half ? held_upper_delta : held_lower_delta;
          crossing.set = upper_half ? held_own_set[p] + 4'd1 : held_own_set[p] - 4'd1;
          crossing.entry = held[p].flip_position[k][6:0];
          pushed = accepted[p] && held[p].flip_live[k] && held[p].flip_position[k][7] == upper_half;
          if (first_group) begin
            state_push_valid[b][k] = pushed;
            state_push_data[b][k] = crossing;
          end
          if (second_group) begin
            state_push_valid[b][5 + k] = pushed;
            state_push_data[b][5 + k] = crossing;
          end
        end
      end
    end

    for (int m = 0; m < MACROS; m++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        for (int k = 0; k < FLIPS; k++) begin
          correction_t correction;
          if (held[p].flip_position[k][7]) begin
            correction.slot = held_own_slot[p];
            correction.row = held_entry;
            correction.column = held[p].flip_position[k][6:0];
          end else begin
            correction.slot = held_lower_slot[p];
            correction.row = held[p].flip_position[k][6:0];
            correction.column = held_entry;
          end
          correction_push_valid[m][4*p + k] = accepted[p] && held[p].flip_valid[k] && held[p].flip_macro[k] == 2'(m);
          correction_push_data[m][4*p + k] = correction;
        end
      end
    end

    // Reversal undo at u + 2, alone in its cycle because the batch then is stale.
    if (undo_stage) begin
      update_t own_undo;
      own_undo.fields = '0;
      own_undo.own = 1'b1;
      own_undo.delta = undo_delta;
      own_undo.set = reversal_set;
      own_undo.entry = reversal_entry;
      state_push_valid[reversal_bank][4] = 1'b1;
      state_push_data[reversal_bank][4] = own_undo;
      for (int k = 0; k < 4; k++) begin
        update_t     crossing;
        correction_t correction;
        logic [1:0]  macro;
        crossing.fields = '0;
        crossing.own = 1'b0;
        crossing.entry = undo_position[k][6:0];
        if (undo_position[k][7]) begin
          crossing.delta = reversal_upper_delta;
          crossing.set = reversal_set + 4'd1;
          state_push_valid[reversal_upper_bank][k] = undo_valid[k] && undo_upper_live;
          state_push_data[reversal_upper_bank][k] = crossing;
          correction.slot = reversal_own_slot;
          correction.row = reversal_entry;
          correction.column = undo_position[k][6:0];
        end else begin
          crossing.delta = reversal_lower_delta;
          crossing.set = reversal_set - 4'd1;
          state_push_valid[reversal_lower_bank][k] = undo_valid[k] && undo_lower_live;
          state_push_data[reversal_lower_bank][k] = crossing;
          correction.slot = reversal_lower_slot;
          correction.row = undo_position[k][6:0];
          correction.column = reversal_entry;
        end
        macro = macro_of(correction.slot, correction.row);
        for (int m = 0; m < MACROS; m++) begin
          correction_push_valid[m][k] = undo_valid[k] && macro == 2'(m);
          correction_push_data[m][k] = correction;
        end
      end
    end
  end

  // FLAG ACTIONS
  // Each bank takes the own decision at the batch entry, up to four upper crossings of the
  // position below and four lower crossings of the position above, and the reversal target.
  logic [BANKS-1:0]                  own_trust;
  logic [BANKS-1:0]                  own_mark_dirty;
  logic [BANKS-1:0]                  own_freeze;
  logic [BANKS-1:0][7:0]             slot_valid;
  logic [BANKS-1:0][7:0][6:0]        slot_entry;
  logic [BANKS-1:0][7:0]             slot_accept;     // dirty set, frozen cleared
  logic [BANKS-1:0][7:0]             slot_count;      // count + 1 where trusted
  logic [BANKS-1:0]                  target_here;
  logic [6:0]                        target_flag_entry;
  logic [BANKS-1:0]                  bank_touched;

  always_comb begin
    own_trust = '0;
    own_mark_dirty = '0;
    own_freeze = '0;
    slot_valid = '0;
    slot_entry = '0;
    slot_accept = '0;
    slot_count = '0;
    target_here = '0;
    target_flag_entry = target_entry;

    for (int b = 0; b < BANKS; b++) begin
      int position;
      position = int'(bank_step(3'(b), 5 - int'(held_batch_bank)));
      for (int p = 0; p < POSITIONS; p++) begin
        logic first_group;
        logic second_group;
        logic upper_half;
        first_group = 1'b0;
        second_group = 1'b0;
        upper_half = 1'b0;
        if (position == 0) begin
          first_group = p == 0;
          second_group = p == 3;
          upper_half = p == 3;
        end else begin
          first_group = position == p + 2;
          second_group = position == p;
          upper_half = position == p + 2;
        end
        if (position == p + 1) begin
          own_trust[b] = accepted[p] && held[p].veto_enable;
          own_mark_dirty[b] = accepted[p] && held[p].has_flips;
          own_freeze[b] = conflict_rejected[p] || reversal_refused[p];
        end
        for (int k = 0; k < FLIPS; k++) begin
          logic touched;
          touched = held[p].flip_flags[k] && held[p].flip_position[k][7] == upper_half;
          if (first_group || second_group) begin
            slot_valid[b][(second_group ? 4 : 0) + k] = touched;
            slot_entry[b][(second_group ? 4 : 0) + k] = held[p].flip_position[k][6:0];
            slot_accept[b][(second_group ? 4 : 0) + k] = accepted[p];
            slot_count[b][(second_group ? 4 : 0) + k] = (conflict_rejected[p] || reversal_admitted[p]) && held[p].flip_anchor[k];
          end
        end
      end
      target_here[b] = reversal_any && target_bank == 3'(b);
    end

    // The undo marks T and its undone crossings; the decision slots are free in that cycle.
    if (undo_stage) begin
      slot_valid[reversal_bank][0] = 1'b1;
      slot_entry[reversal_bank][0] = reversal_entry;
      slot_accept[reversal_bank][0] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (undo_position[k][7]) begin
          slot_valid[reversal_upper_bank][4 + k] = undo_valid[k] && undo_upper_flags;
          slot_entry[reversal_upper_bank][4 + k] = undo_position[k][6:0];
          slot_accept[reversal_upper_bank][4 + k] = 1'b1;
        end else begin
          slot_valid[reversal_lower_bank][4 + k] = undo_valid[k] && undo_lower_live;
          slot_entry[reversal_lower_bank][4 + k] = undo_position[k][6:0];
          slot_accept[reversal_lower_bank][4 + k] = 1'b1;
        end
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      bank_touched[b] = own_trust[b] || own_mark_dirty[b] || own_freeze[b] || target_here[b]
                        || bank_cleared[b] || (engine_read && engine_idle_bank != 3'(b));
      for (int s = 0; s < 8; s++) begin
        if (slot_valid[b][s] && (slot_accept[b][s] || slot_count[b][s])) begin
          bank_touched[b] = 1'b1;
        end
      end
    end
  end

  // FLAG STORAGE
  logic [BANKS-1:0] flag_clock;

  for (genvar b = 0; b < BANKS; b++) begin : flag_banks
    clock_gate gate (
      .clk         (clk),
      .enable      (bank_touched[b] || rst),
      .test_enable (scan_en),
      .gated_clock (flag_clock[b])
    );

    logic [ENTRIES-1:0]      bank_trusted;
    logic [ENTRIES-1:0]      bank_frozen;
    logic [ENTRIES-1:0]      bank_dirty;
    logic [ENTRIES-1:0][2:0] bank_count;

    assign trusted[b] = bank_trusted;
    assign frozen[b] = bank_frozen;
    assign dirty[b] = bank_dirty;
    assign count[b] = bank_count;

    always_ff @(posedge flag_clock[b]) begin
      for (int i = 0; i < ENTRIES; i++) begin
        logic accept_hit;
        logic count_hit;
        logic target_hit;
        logic own_hit;
        accept_hit = 1'b0;
        count_hit = 1'b0;
        for (int s = 0; s < 8; s++) begin
          if (slot_valid[b][s] && slot_entry[b][s] == 7'(i)) begin
            accept_hit = accept_hit || slot_accept[b][s];
            count_hit = count_hit || slot_count[b][s];
          end
        end
        target_hit = target_here[b] && target_flag_entry == 7'(i);
        own_hit = held_entry == 7'(i);
        if (rst || bank_cleared[b]) begin
          bank_trusted[i] <= 1'b0;
          bank_frozen[i] <= 1'b0;
          bank_dirty[i] <= 1'b0;
          bank_count[i] <= '0;
        end else begin
          if (target_hit) begin
            bank_trusted[i] <= 1'b0;
            bank_count[i] <= '0;
          end else begin
            if (own_hit && own_trust[b]) begin
              bank_trusted[i] <= 1'b1;
            end
            if (count_hit && bank_trusted[i] && bank_count[i] != 3'd7) begin
              bank_count[i] <= bank_count[i] + 3'd1;
            end
          end
          if (accept_hit) begin
            bank_frozen[i] <= 1'b0;
          end else if (own_hit && own_freeze[b]) begin
            bank_frozen[i] <= 1'b1;
          end
          if (accept_hit || target_hit || (own_hit && own_mark_dirty[b])) begin
            bank_dirty[i] <= 1'b1;
          end else if (engine_read && engine_idle_bank != 3'(b) && engine_entry == 7'(i)) begin
            bank_dirty[i] <= 1'b0;
          end
        end
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_bits_add <= '0;
      conflicts_add <= '0;
      stale_add <= '0;
      room_add <= '0;
      reversals_add <= 1'b0;
    end else begin
      logic [4:0] bits;
      logic [2:0] conflicts;
      logic [2:0] stales;
      logic [2:0] rooms;
      bits = '0;
      conflicts = '0;
      stales = '0;
      rooms = '0;
      for (int p = 0; p < POSITIONS; p++) begin
        if (accepted[p]) begin
          bits = bits + 5'(held[p].flip_count);
        end
        conflicts = conflicts + 3'(conflict_rejected[p] || reversal_refused[p]);
        stales = stales + 3'(held_strobe && held[p].stale);
        rooms = rooms + 3'(room_rejected[p]);
      end
      corr_bits_add <= bits;
      conflicts_add <= conflicts;
      stale_add <= stales;
      room_add <= rooms;
      reversals_add <= reversal_any;
    end
  end

endmodule
