// Anchor veto: per-component flags, the two-cycle decision loop, queue pushes and reversals.
module veto_unit
  import lilyturf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // Schedule, each as the next state of its register before the reset: the veto registers its own
  // copies and applies the reset to them
  input  logic                        batch_strobe_step,   // V1 cycle of a batch
  input  logic [2:0]                  batch_bank_step,     // P mod 5 for the batch read in period P
  input  logic [3:0]                  batch_set_step,      // P mod 16
  input  logic [2:0]                  batch_slot_step,     // P mod 6
  input  logic [6:0]                  batch_entry_step,
  input  logic [3:0]                  build_set_step,      // N mod 16
  input  logic [4:0]                  bank_valid_step,
  input  logic                        build_start_step,
  input  logic [2:0]                  build_bank_step,
  input  logic                        engine_read_step,
  input  logic [6:0]                  engine_entry_step,
  input  logic [2:0]                  engine_idle_bank_step, // the bank no engine reads
  input  logic [2:0]                  read_threshold,      // control in force at the read, in R + 1

  // Decisions of positions 1 to 4, in V1
  input  logic [3:0]                  decision_valid,
  input  logic [3:0][3:0]             decision_flip_valid,
  input  logic [3:0][31:0]            decision_flip_position,
  input  logic [3:0][35:0]            decision_flips_next,  // next state of {flip valid, flip position}
  input  logic [3:0][16:0]            decision_syndrome,
  input  logic [3:0][17:0]            decision_correction,
  input  logic [3:0][1:0]             decision_trial,
  input  logic [3:0]                  decision_veto_enable,
  input  logic [3:0]                  decision_reversal_enable,

  // Queues
  input  logic [4:0][7:0]             state_room,          // bit j: j + 1 entries fit after this cycle's drain
  input  logic [2:0][7:0]             correction_room,
  output logic [4:0][8:0]             state_push_valid,
  output logic [4:0][8:0][6:0]        state_push_entry,
  output logic [4:0][2:0][41:0]       state_group_data,
  output logic [4:0][2:0]             state_group_enable,
  output logic [2:0][15:0]            correction_push_valid,
  output logic [2:0][15:0][7:0]       correction_push_data,
  output logic [3:0][12:0]            correction_group_data,
  output logic [2:0][3:0]             correction_group_enable,

  // Reversal read of T's word
  output logic [4:0]                  priority_read,       // one bit a bank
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
  localparam int CAPACITY = 8;

  // TYPES
  // One decision as registered at the end of V1.
  typedef struct packed {
    logic                   stale;
    logic                   conflict;
    logic                   reversal_request;
    logic                   target_upper;
    logic [6:0]             target_entry;
    logic                   veto_enable;
    logic                   has_flips;
    logic [2:0]             flip_count;
    logic [3:0]             flip_valid;
    logic [3:0][7:0]        flip_position;
    logic [3:0]             flip_live;
    logic [3:0]             flip_flags;
    logic [1:0]             group_anchor;       // bit 0 lower crossings, bit 1 upper
    logic [3:0][1:0]        flip_macro;
    logic [16:0]            syndrome;
    logic [19:0]            fields;
  } decision_t;

  // FUNCTIONS
  // A step is a constant of the call site and wraps with one subtraction.
  function automatic logic [2:0] bank_step(input logic [2:0] bank, input int step);
    logic [3:0] sum;
    sum = {1'b0, bank} + 4'((step + 5) % 5);
    return (sum >= 4'd5) ? 3'(sum - 4'd5) : sum[2:0];
  endfunction

  function automatic logic [2:0] slot_step(input logic [2:0] slot, input int step);
    logic [3:0] sum;
    sum = {1'b0, slot} + 4'((step + 6) % 6);
    return (sum >= 4'd6) ? 3'(sum - 4'd6) : sum[2:0];
  endfunction

  // (bank - base) mod 5, the window position of a bank's set.
  function automatic logic [2:0] bank_offset(input logic [2:0] bank, input logic [2:0] base);
    logic [3:0] difference;
    difference = {1'b0, bank} - {1'b0, base};
    return difference[3] ? 3'(difference + 4'd5) : difference[2:0];
  endfunction

  function automatic logic [511:0] build_residue_table();
    logic [511:0] table_value;
    for (int i = 0; i < 256; i++) begin
      table_value[2*i +: 2] = 2'(i % 3);
    end
    return table_value;
  endfunction

  localparam logic [511:0] RESIDUE = build_residue_table();

  // Macro of global row 128 s + r, which is (2 s + r) mod 3.
  function automatic logic [1:0] macro_of(input logic [2:0] slot, input logic [6:0] row);
    return RESIDUE[2*(2*int'(slot) + int'(row)) +: 2];
  endfunction

  // The same as a one-hot residue, summed from the bit pairs of the row, for the paths that are short
  // of time.
  function automatic logic [2:0] residue_add(input logic [2:0] a, input logic [2:0] b);
    return {a[0] & b[2] | a[1] & b[1] | a[2] & b[0], a[0] & b[1] | a[1] & b[0] | a[2] & b[2], a[0] & b[0] | a[1] & b[2] | a[2] & b[1]};
  endfunction

  function automatic logic [2:0] slot_residue(input logic [2:0] slot);
    return 3'b001 << RESIDUE[2*(2*int'(slot)) +: 2];
  endfunction

  // The slot's part is given one-hot, so that a registered copy can stand for it.
  function automatic logic [2:0] macro_select_part(input logic [2:0] slot_part, input logic [6:0] row);
    logic [3:0][2:0] pair;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] bits;
      bits = (i == 3) ? {1'b0, row[6]} : row[2*i +: 2];
      pair[i] = (bits == 2'd3) ? 3'b001 : 3'b001 << bits;
    end
    return residue_add(residue_add(pair[0], pair[1]), residue_add(residue_add(pair[2], pair[3]), slot_part));
  endfunction

  function automatic logic [2:0] macro_select(input logic [2:0] slot, input logic [6:0] row);
    return macro_select_part(slot_residue(slot), row);
  endfunction

  // One-hot masks of up to four entries, from two predecoded halves of each entry.
  function automatic logic [127:0] entry_mask(input logic [3:0] valid, input logic [3:0][6:0] entry);
    logic [127:0] mask;
    logic [3:0][15:0] high;
    logic [3:0][7:0]  low;
    for (int k = 0; k < 4; k++) begin
      high[k] = 16'(valid[k]) << entry[k][6:3];
      low[k] = 8'd1 << entry[k][2:0];
    end
    mask = '0;
    for (int k = 0; k < 4; k++) begin
      for (int g = 0; g < 16; g++) begin
        mask[8*g +: 8] = mask[8*g +: 8] | ({8{high[k][g]}} & low[k]);
      end
    end
    return mask;
  endfunction

  // One flag of a bank, read at an entry.
  function automatic logic flag_at(input logic [127:0] flags, input logic [6:0] entry);
    logic [7:0] block;
    block = flags[8*entry[6:3] +: 8];
    return block[entry[2:0]];
  endfunction

  // FLAGS
  logic [BANKS-1:0][ENTRIES-1:0]       trusted;
  logic [BANKS-1:0][ENTRIES-1:0]       frozen;
  logic [BANKS-1:0][ENTRIES-1:0]       dirty;
  logic [BANKS-1:0][ENTRIES-1:0][2:0]  count;

  // THRESHOLD PIPELINE
  // The threshold follows the read to V1, so that every entry can compare its count once. Its last
  // stage is one copy for each flag bank and one for the reversal request, each a register of its own,
  // so that no single flop drives the compares of all 640 entries across the veto.
  logic [6:0][2:0]       threshold_pipe;
  logic [2:0]            threshold;
  logic [BANKS-1:0][2:0] bank_threshold;

  always_ff @(posedge clk) begin
    threshold_pipe <= {threshold_pipe[5:0], read_threshold};
  end

  copy_register #(
    .WIDTH (3)
  ) threshold_copy (
    .clk (clk),
    .d   (threshold_pipe[6]),
    .q   (threshold)
  );

  for (genvar b = 0; b < BANKS; b++) begin : threshold_banks
    copy_register #(
      .WIDTH (3)
    ) copy (
      .clk (clk),
      .d   (threshold_pipe[6]),
      .q   (bank_threshold[b])
    );
  end

  logic [BANKS-1:0][ENTRIES-1:0] reach;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        reach[b][i] = trusted[b][i] && {1'b0, count[b][i]} + 4'd1 >= {1'b0, bank_threshold[b]};
      end
    end
  end

  // SCHEDULE COPIES AND V1 GEOMETRY
  // The schedule's strobes and indices arrive as the next state of the top's registers, and the veto
  // registers its own copies beside its logic. Everything V1 derives from them alone (banks, slots,
  // liveness, the batch entry decoded, the upper flips' macro and the batch's check columns) is found
  // from the next state and registered with them. Every copy loads in every cycle, so it equals the
  // value derived from the top's registers in every cycle. The next state comes before the reset, so
  // the copies take the reset themselves: in reset they load what the same derivation gives for the
  // count's reset state, found once as a constant.
  typedef struct packed {
    logic                      batch_strobe;
    logic [2:0]                batch_bank;
    logic [3:0]                batch_set;
    logic [6:0]                batch_entry;
    logic [3:0]                build_set;
    logic [4:0]                bank_valid;
    logic [POSITIONS-1:0][3:0] own_set;
    logic [POSITIONS-1:0][2:0] own_bank;
    logic [POSITIONS-1:0][2:0] lower_bank;
    logic [POSITIONS-1:0][2:0] upper_bank;
    logic [POSITIONS-1:0][2:0] lower_slot;
    logic [POSITIONS-1:0][2:0] own_slot;
    logic [POSITIONS-1:0][2:0] lower_slot_part;
    logic [POSITIONS-1:0][2:0] upper_macro_select;
    logic [POSITIONS-1:0]      lower_live;
    logic [POSITIONS-1:0]      upper_live;
    logic [POSITIONS-1:0]      upper_flags;
    logic [POSITIONS-1:0]      upper_anchor;
    logic [BANKS-1:0]          bank_cleared;
    logic [BANKS-1:0][2:0]     bank_position;
    logic [BANKS-1:0][1:0]     group_anchor;
    logic [4:0][BANKS-1:0]     offset_bank;
    logic [ENTRIES-1:0]        batch_select;
    logic [ENTRIES-1:0]        read_select;
    logic [BANKS-1:0]          read_here;
    logic [15:0]               batch_lower_delta;
    logic [15:0]               batch_upper_delta;
  } schedule_t;

  function automatic schedule_t schedule_copies(
    input logic       batch_strobe_next,
    input logic [2:0] batch_bank_next,
    input logic [3:0] batch_set_next,
    input logic [2:0] batch_slot_next,
    input logic [6:0] batch_entry_next,
    input logic [3:0] build_set_next,
    input logic [4:0] bank_valid_next,
    input logic       build_start_next,
    input logic [2:0] build_bank_next,
    input logic       engine_read_next,
    input logic [6:0] engine_entry_next,
    input logic [2:0] engine_idle_bank_next
  );
    schedule_t c;
    c.batch_strobe = batch_strobe_next;
    c.batch_bank = batch_bank_next;
    c.batch_set = batch_set_next;
    c.batch_entry = batch_entry_next;
    c.build_set = build_set_next;
    c.bank_valid = bank_valid_next;
    for (int b = 0; b < BANKS; b++) begin
      c.bank_cleared[b] = build_start_next && build_bank_next == 3'(b);
      c.bank_position[b] = bank_offset(3'(b), batch_bank_next);
      c.read_here[b] = engine_read_next && engine_idle_bank_next != 3'(b);
    end
    for (int o = 0; o < 5; o++) begin
      c.offset_bank[o] = BANKS'(1) << bank_step(batch_bank_next, o);
    end
    for (int p = 0; p < POSITIONS; p++) begin
      c.own_set[p] = batch_set_next + 4'(p) - 4'd4;
      c.own_bank[p] = bank_step(batch_bank_next, p + 1);
      c.lower_bank[p] = bank_step(batch_bank_next, p);
      c.upper_bank[p] = bank_step(batch_bank_next, p + 2);
      c.lower_slot[p] = slot_step(batch_slot_next, p + 1);
      c.own_slot[p] = slot_step(batch_slot_next, p + 2);
      c.lower_slot_part[p] = slot_residue(slot_step(batch_slot_next, p + 1));
      c.upper_macro_select[p] = macro_select(slot_step(batch_slot_next, p + 2), batch_entry_next);
    end
    c.batch_select = entry_mask(4'b0001, {21'd0, batch_entry_next});
    c.read_select = entry_mask(4'b0001, {21'd0, engine_entry_next});
    c.batch_lower_delta = 16'(check_column({1'b1, batch_entry_next}));
    c.batch_upper_delta = 16'(check_column({1'b0, batch_entry_next}));

    // Liveness by window position: the lower crossings of position 1 lie in P - 5, which has left
    // the window, and the upper crossings of position 4 lie in P, which the builder makes and which
    // holds no anchor. Its flags change only once the builder has started it.
    for (int p = 0; p < POSITIONS; p++) begin
      c.lower_live[p] = p != 0 && bank_valid_next[bank_step(batch_bank_next, p)];
      if (p == POSITIONS - 1) begin
        c.upper_live[p] = 1'b1;
        c.upper_flags[p] = build_set_next == batch_set_next;
        c.upper_anchor[p] = 1'b0;
      end else begin
        c.upper_live[p] = bank_valid_next[bank_step(batch_bank_next, p + 2)];
        c.upper_flags[p] = bank_valid_next[bank_step(batch_bank_next, p + 2)];
        c.upper_anchor[p] = bank_valid_next[bank_step(batch_bank_next, p + 2)];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] position;
      logic [1:0] anchor;
      position = bank_offset(3'(b), batch_bank_next);
      anchor = '0;
      for (int p = 0; p < POSITIONS; p++) begin
        if (position == 3'(p + 2)) begin
          anchor[0] = c.upper_anchor[p];
        end
        if (position == 3'(p)) begin
          anchor[1] = p == 0 ? 1'b0 : c.lower_live[p];
        end
      end
      if (position == 3'd0) begin
        anchor = '0;
      end
      c.group_anchor[b] = anchor;
    end
    return c;
  endfunction

  // The count's reset state: not running, cycle 0, block 0, bank and slot 1, no valid bank; the engines'
  // read entry is then 4 and their idle bank 1.
  localparam schedule_t SCHEDULE_RESET = schedule_copies(1'b0, 3'd1, 4'd0, 3'd1, 7'd0, 4'd0, 5'd0, 1'b0, 3'd0,
                                                         1'b0, 7'd4, 3'd1);

  schedule_t schedule;
  schedule_t schedule_next;  // the register's next state with the reset applied; the bank copies load it too

  always_comb begin
    if (rst) begin
      schedule_next = SCHEDULE_RESET;
    end else begin
      schedule_next = schedule_copies(batch_strobe_step, batch_bank_step, batch_set_step, batch_slot_step,
                                      batch_entry_step, build_set_step, bank_valid_step, build_start_step,
                                      build_bank_step, engine_read_step, engine_entry_step, engine_idle_bank_step);
    end
  end

  always_ff @(posedge clk) begin
    schedule <= schedule_next;
  end

  logic                      batch_strobe;
  logic [2:0]                batch_bank;
  logic [3:0]                batch_set;
  logic [6:0]                batch_entry;
  logic [3:0]                build_set;
  logic [4:0]                bank_valid;
  logic [POSITIONS-1:0][3:0] own_set;
  logic [POSITIONS-1:0][2:0] own_bank;
  logic [POSITIONS-1:0][2:0] lower_bank;
  logic [POSITIONS-1:0][2:0] upper_bank;
  logic [POSITIONS-1:0][2:0] lower_slot;       // block m - 1
  logic [POSITIONS-1:0][2:0] own_slot;         // block m
  logic [POSITIONS-1:0][2:0] lower_slot_part;  // one-hot residue of the lower block's first row
  logic [POSITIONS-1:0][2:0] upper_macro_select; // macro of the batch entry's row in block m, one-hot
  logic [POSITIONS-1:0]      lower_live;
  logic [POSITIONS-1:0]      upper_live;
  logic [POSITIONS-1:0]      upper_flags;
  logic [POSITIONS-1:0]      upper_anchor;
  logic [BANKS-1:0]          bank_cleared;
  logic [BANKS-1:0][2:0]     bank_position;    // position of the bank's set in the batch, 0 for set P
  logic [BANKS-1:0][1:0]     group_anchor;
  logic [4:0][BANKS-1:0]     offset_bank;      // one-hot bank of window offset o
  logic [ENTRIES-1:0]        batch_select;     // the batch entry, one-hot
  logic [ENTRIES-1:0]        read_select;      // the engines' read entry, one-hot
  logic [BANKS-1:0]          read_here;
  logic [15:0]               batch_lower_delta; // h(128 + j) below its parity bit
  logic [15:0]               batch_upper_delta; // h(j) below its parity bit

  assign batch_strobe = schedule.batch_strobe;
  assign batch_bank = schedule.batch_bank;
  assign batch_set = schedule.batch_set;
  assign batch_entry = schedule.batch_entry;
  assign build_set = schedule.build_set;
  assign bank_valid = schedule.bank_valid;
  assign own_set = schedule.own_set;
  assign own_bank = schedule.own_bank;
  assign lower_bank = schedule.lower_bank;
  assign upper_bank = schedule.upper_bank;
  assign lower_slot = schedule.lower_slot;
  assign own_slot = schedule.own_slot;
  assign lower_slot_part = schedule.lower_slot_part;
  assign upper_macro_select = schedule.upper_macro_select;
  assign lower_live = schedule.lower_live;
  assign upper_live = schedule.upper_live;
  assign upper_flags = schedule.upper_flags;
  assign upper_anchor = schedule.upper_anchor;
  assign bank_cleared = schedule.bank_cleared;
  assign bank_position = schedule.bank_position;
  assign group_anchor = schedule.group_anchor;
  assign offset_bank = schedule.offset_bank;
  assign batch_select = schedule.batch_select;
  assign read_select = schedule.read_select;
  assign read_here = schedule.read_here;
  assign batch_lower_delta = schedule.batch_lower_delta;
  assign batch_upper_delta = schedule.batch_upper_delta;

  // V1: FLIPS
  logic [POSITIONS-1:0][FLIPS-1:0]       flip_valid;
  logic [POSITIONS-1:0][FLIPS-1:0][7:0]  flip_position;
  logic [POSITIONS-1:0][FLIPS-1:0]       flip_upper;
  logic [POSITIONS-1:0][FLIPS-1:0][6:0]  flip_entry;
  logic [POSITIONS-1:0][FLIPS-1:0]       flip_live;
  logic [POSITIONS-1:0][FLIPS-1:0]       flip_flags;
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
        end else begin
          flip_live[p][k] = flip_valid[p][k] && lower_live[p];
          flip_flags[p][k] = flip_valid[p][k] && lower_live[p];
        end
        if (flip_upper[p][k]) begin
          flip_macro[p][k] = {upper_macro_select[p][2], upper_macro_select[p][1]};
        end else begin
          flip_macro[p][k] = macro_of(lower_slot[p], flip_entry[p][k]);
        end
      end
    end
  end

  // GROUP MASKS
  // Bank b takes the crossings of two groups of flips: the first group is the upper crossings of the
  // position whose set is b's set minus one, the second the lower crossings of the position above.
  // In the bank of set P the first group is the (dead) lower crossings of position 1 and the second
  // the upper crossings of position 4. The V1 read and the V2 write have decoders of their own, so that
  // neither waits for a select between the arriving and the held batch.

  // The selects of one bank's two groups, one-hot by position and kind of flip (0 lower, 1 upper),
  // with the position's liveness in them: a flip of a selected position and kind reads and marks the
  // bank's flags when it is valid.
  function automatic logic [1:0][1:0][POSITIONS-1:0] group_selects(
    input logic [2:0]           position,
    input logic [POSITIONS-1:0] upper_flags_of,
    input logic [POSITIONS-1:0] lower_live_of
  );
    logic [1:0][1:0][POSITIONS-1:0] select;
    select = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      if (position == 3'd0 && p == 0) begin
        select[0][0][p] = lower_live_of[p];
      end
      if (position != 3'd0 && position == 3'(p + 2)) begin
        select[0][1][p] = upper_flags_of[p];
      end
      if (position == 3'd0 && p == POSITIONS - 1) begin
        select[1][1][p] = upper_flags_of[p];
      end
      if (position != 3'd0 && position == 3'(p)) begin
        select[1][0][p] = lower_live_of[p];
      end
    end
    return select;
  endfunction

  // Seven of the sixteen selects can be set: the first group's upper flips of positions 1 to 3 (bank
  // positions 2 to 4), the second group's upper flips of position 4 (bank position 0) and its lower
  // flips of positions 2 to 4 (bank positions 1 to 3); the lower flips of position 1 are never live.
  // Only these are registered.
  localparam int SELECTS = 7;

  function automatic logic [SELECTS-1:0] pack_selects(input logic [1:0][1:0][POSITIONS-1:0] select);
    return {select[1][0][3:1], select[1][1][3], select[0][1][2:0]};
  endfunction

  function automatic logic [1:0][1:0][POSITIONS-1:0] unpack_selects(input logic [SELECTS-1:0] packed_select);
    logic [1:0][1:0][POSITIONS-1:0] select;
    select = '0;
    select[0][1][2:0] = packed_select[2:0];
    select[1][1][3] = packed_select[3];
    select[1][0][3:1] = packed_select[6:4];
    return select;
  endfunction

  // The flips of one group of a bank, as an AND-OR over the positions with the registered selects.
  function automatic logic [3:0][7:0] group_flips(
    input logic [1:0][POSITIONS-1:0]             select,
    input logic [POSITIONS-1:0][FLIPS-1:0]       valid,
    input logic [POSITIONS-1:0][FLIPS-1:0]       upper,
    input logic [POSITIONS-1:0][FLIPS-1:0][6:0]  entry
  );
    logic [3:0][7:0] flips;
    flips = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      for (int k = 0; k < FLIPS; k++) begin
        logic picked;
        picked = select[0][p] || select[1][p];
        flips[k][7] = flips[k][7] | (valid[p][k] & ((select[0][p] & ~upper[p][k]) | (select[1][p] & upper[p][k])));
        flips[k][6:0] = flips[k][6:0] | ({7{picked}} & entry[p][k]);
      end
    end
    return flips;
  endfunction

  logic [BANKS-1:0][ENTRIES-1:0]  first_mask;
  logic [BANKS-1:0][ENTRIES-1:0]  second_mask;

  // BANK COPIES OF THE FLIPS
  // Every bank reads its flags and decodes its masks from a copy of the engines' flip registers of its
  // own, loaded from the same next state, so that each copy is placed beside its bank's flags. The flips
  // of one register spread over all five banks ran through 400 ps of wire.
  logic [BANKS-1:0][POSITIONS-1:0][35:0]           flips_copy;
  logic [BANKS-1:0][POSITIONS-1:0][FLIPS-1:0]      copy_valid;
  logic [BANKS-1:0][POSITIONS-1:0][FLIPS-1:0]      copy_upper;
  logic [BANKS-1:0][POSITIONS-1:0][FLIPS-1:0][6:0] copy_entry;

  // BANK COPIES OF THE SELECTS
  // Each bank also registers its group selects, decoded from the next state of the schedule, with its
  // clear and its group anchors: one copy for the flag read and one for the mask decoders. A select
  // decoded from the bank's position index after the clock ran through a buffer tree over both and
  // through wire between them.
  logic [BANKS-1:0][1:0][1:0][POSITIONS-1:0] read_select_copy;
  logic [BANKS-1:0][1:0][1:0][POSITIONS-1:0] mask_select_copy;
  logic [BANKS-1:0]                          cleared_copy;
  logic [BANKS-1:0][1:0]                     anchor_copy;

  for (genvar b = 0; b < BANKS; b++) begin : select_banks
    logic [1:0][1:0][POSITIONS-1:0] select_next;
    logic [SELECTS-1:0]             read_packed;
    logic [SELECTS-1:0]             mask_packed;

    assign select_next = group_selects(schedule_next.bank_position[b], schedule_next.upper_flags,
                                       schedule_next.lower_live);

    copy_register #(
      .WIDTH (SELECTS + 3)
    ) read_copy (
      .clk (clk),
      .d   ({schedule_next.bank_cleared[b], schedule_next.group_anchor[b], pack_selects(select_next)}),
      .q   ({cleared_copy[b], anchor_copy[b], read_packed})
    );

    copy_register #(
      .WIDTH (SELECTS)
    ) mask_copy (
      .clk (clk),
      .d   (pack_selects(select_next)),
      .q   (mask_packed)
    );

    assign read_select_copy[b] = unpack_selects(read_packed);
    assign mask_select_copy[b] = unpack_selects(mask_packed);

    always_ff @(posedge clk) begin
      assert (unpack_selects(pack_selects(select_next)) == select_next)
        else $error("veto: bank %0d selects %b outside the registered ones", b, select_next);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : flip_banks
    copy_register #(
      .WIDTH (POSITIONS * 36)
    ) copy (
      .clk (clk),
      .d   (decision_flips_next),
      .q   (flips_copy[b])
    );
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        for (int k = 0; k < FLIPS; k++) begin
          copy_valid[b][p][k] = flips_copy[b][p][32 + k];
          copy_upper[b][p][k] = flips_copy[b][p][8*k + 7];
          copy_entry[b][p][k] = flips_copy[b][p][8*k +: 7];
        end
      end
    end
  end

  // V1: FLAG READS
  logic [BANKS-1:0]       entry_frozen;
  logic [BANKS-1:0]       entry_dirty;
  logic [BANKS-1:0][1:0]  group_conflict;
  logic [BANKS-1:0][1:0]  group_found;
  logic [BANKS-1:0][1:0][6:0] group_target;

  // A cleared bank holds no flags in this cycle: the clear is applied after each flag is read, so
  // that it does not drive every flag of the bank.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0][3:0][7:0] read_flips;
      entry_frozen[b] = (frozen[b] & batch_select) != '0 && !cleared_copy[b];
      entry_dirty[b] = (dirty[b] & batch_select) != '0 && !cleared_copy[b];
      group_conflict[b][0] = anchor_copy[b][0] && !cleared_copy[b] && (first_mask[b] & trusted[b]) != '0;
      group_conflict[b][1] = anchor_copy[b][1] && !cleared_copy[b] && (second_mask[b] & trusted[b]) != '0;

      // The flips of a group are in increasing entry order, so the first flip whose crossing reaches
      // the threshold is the lowest such entry. Each flip reads its own flag to avoid a search of the
      // whole bank.
      for (int g = 0; g < 2; g++) begin
        logic [3:0] hit;
        read_flips[g] = group_flips(read_select_copy[b][g], copy_valid[b], copy_upper[b], copy_entry[b]);
        for (int k = 0; k < FLIPS; k++) begin
          hit[k] = read_flips[g][k][7] && flag_at(reach[b], read_flips[g][k][6:0]);
        end
        group_found[b][g] = anchor_copy[b][g] && !cleared_copy[b] && hit != '0;
        group_target[b][g] = '0;
        for (int k = FLIPS - 1; k >= 0; k--) begin
          if (hit[k]) begin
            group_target[b][g] = read_flips[g][k][6:0];
          end
        end
      end
    end
  end

  // V1: CONFLICTS
  // Lower flips come before upper flips, and inside a group the lowest entry is the first flip.
  logic [POSITIONS-1:0]       own_frozen;
  logic [POSITIONS-1:0]       own_dirty;
  logic [POSITIONS-1:0]       conflict;
  logic [POSITIONS-1:0]       reversal_request;
  logic [POSITIONS-1:0]       target_upper_flip;
  logic [POSITIONS-1:0][6:0]  target_flip_entry;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      int lower_group;
      int upper_group;
      logic lower_found;
      logic upper_found;
      lower_group = (p == 0) ? 0 : 1;
      upper_group = (p == POSITIONS - 1) ? 1 : 0;
      own_frozen[p] = entry_frozen[own_bank[p]];
      own_dirty[p] = entry_dirty[own_bank[p]];
      conflict[p] = decision_veto_enable[p]
                    && (group_conflict[lower_bank[p]][lower_group] || group_conflict[upper_bank[p]][upper_group]);
      lower_found = group_found[lower_bank[p]][lower_group];
      upper_found = group_found[upper_bank[p]][upper_group];
      target_upper_flip[p] = !lower_found;
      target_flip_entry[p] = lower_found ? group_target[lower_bank[p]][lower_group] : group_target[upper_bank[p]][upper_group];
      reversal_request[p] = conflict[p] && (lower_found || upper_found) && decision_reversal_enable[p] && threshold != 3'd0;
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
  // Needs are one-hot counts (bit c for c entries). State queues are counted by window offset from
  // the batch bank: offset p takes the lower crossings of position p, p + 1 its own update and p + 2
  // its upper crossings (mod 5).
  logic [POSITIONS-1:0]            has_flips;
  logic [POSITIONS-1:0][2:0]       flip_count;
  logic [POSITIONS-1:0][4:0][4:0]  offset_need;
  logic [POSITIONS-1:0][2:0][4:0]  correction_need;

  function automatic logic [4:0] count_ones(input logic [3:0] bits);
    return 5'd1 << (3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]));
  endfunction

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      logic [3:0]      lower_live_flips;
      logic [3:0]      upper_live_flips;
      logic [2:0][3:0] macro_flips;
      has_flips[p] = |flip_valid[p];
      flip_count[p] = 3'(flip_valid[p][0]) + 3'(flip_valid[p][1]) + 3'(flip_valid[p][2]) + 3'(flip_valid[p][3]);
      for (int k = 0; k < FLIPS; k++) begin
        logic [2:0] macro;
        lower_live_flips[k] = flip_live[p][k] && !flip_upper[p][k];
        upper_live_flips[k] = flip_live[p][k] && flip_upper[p][k];
        macro = flip_upper[p][k] ? upper_macro_select[p] : macro_select_part(lower_slot_part[p], flip_entry[p][k]);
        for (int m = 0; m < MACROS; m++) begin
          macro_flips[m][k] = flip_valid[p][k] && macro[m];
        end
      end
      for (int o = 0; o < 5; o++) begin
        offset_need[p][o] = 5'b00001;
      end
      offset_need[p][p] = count_ones(lower_live_flips);
      offset_need[p][p + 1] = has_flips[p] ? 5'b00010 : 5'b00001;
      offset_need[p][(p + 2) % 5] = count_ones(upper_live_flips);
      for (int m = 0; m < MACROS; m++) begin
        correction_need[p][m] = count_ones(macro_flips[m]);
      end
    end
  end

  // V1: ROOM BY EARLIER OUTCOMES
  // The room at V2 is the room after the drain of this cycle, because pushes come only in even
  // cycles. The fit of each decision is found here for every outcome of the earlier positions, two
  // bits each (none, accepted, reversal of a lower target, reversal of an upper target), so that V2
  // only selects. Outcomes with two reversals never happen and fit nowhere. Totals are one-hot, and
  // the room of a queue comes in last, because it is the latest input.
  localparam int HISTORIES = 64;

  // Reservation of a reversal for position q in the state queue at offset o: T's own queue takes one
  // entry and the queues of T's two crossing sets four each.
  function automatic logic [4:0] reserve_need(input int q, input int o, input logic upper);
    int target;
    target = upper ? (q + 2) % 5 : q;
    if (o == target) begin
      return 5'b00010;
    end
    if (o == (target + 1) % 5 || o == (target + 4) % 5) begin
      return 5'b10000;
    end
    return 5'b00001;
  endfunction

  function automatic logic [16:0] total_add(input logic [16:0] total, input logic [4:0] need);
    logic [16:0] sum;
    sum = '0;
    for (int c = 0; c < 5; c++) begin
      sum = sum | ({17{need[c]}} & (total << c));
    end
    return sum;
  endfunction

  // A need fits when it is zero or when the total with it is within the room.
  function automatic logic fits_room(input logic [4:0] need, input logic [16:0] total, input logic [7:0] room);
    return need[0] || (total[8:1] & room) != '0;
  endfunction

  logic [4:0][7:0]                      offset_room;
  logic [POSITIONS-1:0][HISTORIES-1:0]  add_fit;
  logic [POSITIONS-1:0][HISTORIES-1:0]  lower_reserve_fit;
  logic [POSITIONS-1:0][HISTORIES-1:0]  upper_reserve_fit;

  always_comb begin
    for (int o = 0; o < 5; o++) begin
      offset_room[o] = '0;
      for (int b = 0; b < BANKS; b++) begin
        offset_room[o] = offset_room[o] | ({8{offset_bank[o][b]}} & state_room[b]);
      end
    end
  end

  for (genvar p = 0; p < POSITIONS; p++) begin : room_positions
    for (genvar h = 0; h < HISTORIES; h++) begin : histories
      if (h >= (1 << (2 * p))) begin : unused
        assign add_fit[p][h] = 1'b0;
        assign lower_reserve_fit[p][h] = 1'b0;
        assign upper_reserve_fit[p][h] = 1'b0;
      end else begin : used
        always_comb begin
          logic [4:0][16:0] state_total;
          logic [2:0][16:0] correction_total;
          int               reversals;
          logic             fits;
          logic             lower_fits;
          logic             upper_fits;
          reversals = 0;
          state_total = {5{17'd1}};
          correction_total = {3{17'd1}};
          for (int q = 0; q < p; q++) begin
            int outcome;
            outcome = (h >> (2 * q)) % 4;
            if (outcome == 1) begin
              for (int o = 0; o < 5; o++) begin
                state_total[o] = total_add(state_total[o], offset_need[q][o]);
              end
              for (int m = 0; m < MACROS; m++) begin
                correction_total[m] = total_add(correction_total[m], correction_need[q][m]);
              end
            end
            if (outcome >= 2) begin
              reversals++;
              for (int o = 0; o < 5; o++) begin
                state_total[o] = total_add(state_total[o], reserve_need(q, o, outcome == 3));
              end
              for (int m = 0; m < MACROS; m++) begin
                correction_total[m] = total_add(correction_total[m], 5'b10000);
              end
            end
          end
          fits = 1'b1;
          lower_fits = 1'b1;
          upper_fits = 1'b1;
          for (int o = 0; o < 5; o++) begin
            fits = fits && fits_room(offset_need[p][o], total_add(state_total[o], offset_need[p][o]), offset_room[o]);
            lower_fits = lower_fits && fits_room(reserve_need(p, o, 1'b0), total_add(state_total[o], reserve_need(p, o, 1'b0)), offset_room[o]);
            upper_fits = upper_fits && fits_room(reserve_need(p, o, 1'b1), total_add(state_total[o], reserve_need(p, o, 1'b1)), offset_room[o]);
          end
          for (int m = 0; m < MACROS; m++) begin
            fits = fits && fits_room(correction_need[p][m], total_add(correction_total[m], correction_need[p][m]), correction_room[m]);
            lower_fits = lower_fits && fits_room(5'b10000, total_add(correction_total[m], 5'b10000), correction_room[m]);
            upper_fits = upper_fits && fits_room(5'b10000, total_add(correction_total[m], 5'b10000), correction_room[m]);
          end
          add_fit[p][h] = reversals <= 1 && fits;
          lower_reserve_fit[p][h] = reversals == 0 && lower_fits;
          upper_reserve_fit[p][h] = reversals == 0 && upper_fits;
        end
      end
    end
  end

  // V1 TO V2 REGISTERS
  decision_t [POSITIONS-1:0] held;
  logic [6:0]                held_entry;
  logic [POSITIONS-1:0][3:0] held_own_set;
  logic [POSITIONS-1:0][2:0] held_own_bank;
  logic [POSITIONS-1:0][2:0] held_lower_bank;
  logic [POSITIONS-1:0][2:0] held_upper_bank;
  logic [POSITIONS-1:0][2:0] held_lower_slot;
  logic [POSITIONS-1:0][2:0] held_own_slot;
  logic [15:0]               held_lower_delta;    // h(128 + j) below its parity bit
  logic [15:0]               held_upper_delta;    // h(j) below its parity bit
  logic                      held_strobe;
  logic [POSITIONS-1:0]      held_effective;      // loaded every cycle, so it is 0 outside V2
  logic [POSITIONS-1:0][HISTORIES-1:0] held_add_fit;
  logic [POSITIONS-1:0][HISTORIES-1:0] held_lower_reserve_fit;
  logic [POSITIONS-1:0][HISTORIES-1:0] held_upper_reserve_fit;
  logic [BANKS-1:0][2:0]     held_bank_position;  // position of each bank's set in the held batch
  logic [BANKS-1:0][ENTRIES-1:0] held_first_mask;  // the V1 group masks, written at V2
  logic [BANKS-1:0][ENTRIES-1:0] held_second_mask;

  // The banks' positions and the reversal's bank fields below are reset, because the push enables of
  // every queue decode them, and a netlist run from unknown flops would otherwise carry X into the
  // queues. The positions are the V1 copies registered with the batch, so that the bank index is not
  // decoded again at V2.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_strobe <= 1'b0;
      held_effective <= '0;
      for (int b = 0; b < BANKS; b++) begin
        held_bank_position[b] <= bank_offset(3'(b), 3'd0);
      end
    end else begin
      held_strobe <= batch_strobe;
      held_effective <= effective;
      if (batch_strobe) begin
        held_bank_position <= bank_position;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_strobe) begin
      held_entry <= batch_entry;
      held_own_set <= own_set;
      held_own_bank <= own_bank;
      held_lower_bank <= lower_bank;
      held_upper_bank <= upper_bank;
      held_lower_slot <= lower_slot;
      held_own_slot <= own_slot;
      held_lower_delta <= batch_lower_delta;
      held_upper_delta <= batch_upper_delta;
      held_add_fit <= add_fit;
      held_lower_reserve_fit <= lower_reserve_fit;
      held_upper_reserve_fit <= upper_reserve_fit;
      held_first_mask <= first_mask;
      held_second_mask <= second_mask;
      for (int p = 0; p < POSITIONS; p++) begin
        held[p].stale <= stale[p];
        held[p].conflict <= conflict[p];
        held[p].reversal_request <= reversal_request[p];
        held[p].target_upper <= target_upper_flip[p];
        held[p].target_entry <= target_flip_entry[p];
        held[p].veto_enable <= decision_veto_enable[p];
        held[p].has_flips <= has_flips[p];
        held[p].flip_count <= flip_count[p];
        held[p].flip_valid <= flip_valid[p];
        held[p].flip_position <= flip_position[p];
        held[p].flip_live <= flip_live[p];
        held[p].flip_flags <= flip_flags[p];
        held[p].group_anchor <= {p == POSITIONS - 1 ? 1'b0 : upper_anchor[p], lower_live[p]};
        held[p].flip_macro <= flip_macro[p];
        held[p].syndrome <= decision_syndrome[p];
        held[p].fields <= {decision_trial[p], decision_correction[p]};
      end
    end
  end

  // V2: DECISION CHAIN
  // Two copies of the chain take the same registers: one drives the flag actions, the other the
  // pushes, the reversal and the counters. They are module instances, which synthesis keeps apart,
  // so that each copy is placed beside its own loads.
  logic [POSITIONS-1:0] held_conflict;
  logic [POSITIONS-1:0] held_reversal_request;
  logic [POSITIONS-1:0] held_target_upper;
  logic [POSITIONS-1:0] accepted;
  logic [POSITIONS-1:0] room_rejected;
  logic [POSITIONS-1:0] conflict_rejected;
  logic [POSITIONS-1:0] reversal_admitted;
  logic [POSITIONS-1:0] reversal_refused;
  logic [POSITIONS-1:0] flag_accepted;
  logic [POSITIONS-1:0] flag_room_rejected;
  logic [POSITIONS-1:0] flag_conflict_rejected;
  logic [POSITIONS-1:0] flag_reversal_admitted;
  logic [POSITIONS-1:0] flag_reversal_refused;

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      held_conflict[p] = held[p].conflict;
      held_reversal_request[p] = held[p].reversal_request;
      held_target_upper[p] = held[p].target_upper;
    end
  end

  veto_decide #(
    .POSITIONS (POSITIONS),
    .HISTORIES (HISTORIES)
  ) decide_queues (
    .effective         (held_effective),
    .conflict          (held_conflict),
    .reversal_request  (held_reversal_request),
    .target_upper      (held_target_upper),
    .add_fit           (held_add_fit),
    .lower_reserve_fit (held_lower_reserve_fit),
    .upper_reserve_fit (held_upper_reserve_fit),
    .accepted          (accepted),
    .room_rejected     (room_rejected),
    .conflict_rejected (conflict_rejected),
    .reversal_admitted (reversal_admitted),
    .reversal_refused  (reversal_refused)
  );

  veto_decide #(
    .POSITIONS (POSITIONS),
    .HISTORIES (HISTORIES)
  ) decide_flags (
    .effective         (held_effective),
    .conflict          (held_conflict),
    .reversal_request  (held_reversal_request),
    .target_upper      (held_target_upper),
    .add_fit           (held_add_fit),
    .lower_reserve_fit (held_lower_reserve_fit),
    .upper_reserve_fit (held_upper_reserve_fit),
    .accepted          (flag_accepted),
    .room_rejected     (flag_room_rejected),
    .conflict_rejected (flag_conflict_rejected),
    .reversal_admitted (flag_reversal_admitted),
    .reversal_refused  (flag_reversal_refused)
  );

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
    target_upper = chosen.target_upper;
    target_entry = chosen.target_entry;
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
  // T's word is read with priority at u + 1, and the undo is pushed at u + 2.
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
  logic [15:0] reversal_lower_delta;   // h(128 + t) below its parity bit
  logic [15:0] reversal_upper_delta;   // h(t) below its parity bit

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
    if (rst) begin
      reversal_lower_bank <= 3'd0;
      reversal_upper_bank <= 3'd0;
      reversal_lower_dead <= 1'b0;
      reversal_upper_builder <= 1'b0;
    end else if (reversal_any) begin
      reversal_lower_bank <= target_lower_bank;
      reversal_upper_bank <= target_upper_bank;
      reversal_lower_dead <= target_lower_dead;
      reversal_upper_builder <= target_upper_builder;
    end
  end

  always_ff @(posedge clk) begin
    if (reversal_any) begin
      reversal_entry <= target_entry;
      reversal_set <= target_set;
      reversal_bank <= target_bank;
      reversal_lower_slot <= target_lower_slot;
      reversal_own_slot <= target_own_slot;
    end
  end

  // The crossing deltas are first used at u + 2, so they are looked up at u + 1 from the registered
  // entry rather than behind the decision chain. The batch at u + 2 is stale, so no reversal loads
  // the entry again before the undo.
  always_ff @(posedge clk) begin
    if (read_stage) begin
      reversal_lower_delta <= 16'(check_column({1'b1, reversal_entry}));
      reversal_upper_delta <= 16'(check_column({1'b0, reversal_entry}));
    end
  end

  // The read request is decoded by bank before its register, because it also stops the drain of that
  // bank's queue and so reaches the room of every fit.
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_read <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        priority_read[b] <= reversal_any && target_bank == 3'(b);
      end
    end
  end

  assign priority_set = reversal_set;
  assign priority_entry = reversal_entry;

  // UNDO LIST
  // The undone positions are T's valid corrections and the marks its trial bits name. They are
  // taken in field order, not sorted: each goes to a different queue entry whose order inside a
  // queue changes neither a merged read nor an occupancy, and the sort would lengthen the path from
  // the priority read.
  logic [3:0]      undo_valid;
  logic [3:0][7:0] undo_position;
  logic            undo_lower_live;
  logic            undo_upper_live;
  logic            undo_upper_flags;
  logic [3:0]      written_valid;
  logic [3:0][7:0] written_position;
  logic [16:0]     written_delta;

  assign undo_valid = {priority_word[54], priority_word[53], priority_word[52], priority_word[43]};
  assign undo_position = {priority_word[33:26], priority_word[24:17], priority_word[51:44], priority_word[42:35]};

  // The queues count the undo's pushes at u + 2 and take their data at u + 3, from this register.
  always_ff @(posedge clk) begin
    if (undo_stage) begin
      written_valid <= undo_valid;
      written_position <= undo_position;
    end
  end

  always_comb begin
    written_delta = '0;
    for (int k = 0; k < 4; k++) begin
      if (written_valid[k]) begin
        written_delta = written_delta ^ check_column(written_position[k]);
      end
    end
  end

  // The crossings of T take the liveness of the period that decided the reversal.
  always_comb begin
    undo_lower_live = !reversal_lower_dead && bank_valid[reversal_lower_bank];
    undo_upper_live = reversal_upper_builder || bank_valid[reversal_upper_bank];
    undo_upper_flags = reversal_upper_builder ? build_set == reversal_set + 4'd1 : undo_upper_live;
  end

  // PUSH DATA
  // The queues take the data of a push in the cycle after it, from flops. A decision's data are
  // registered at V2. The undo's data are registered at u + 2 as far as they come from the reversal's
  // registers, and T's positions, which arrive too late for that, join at u + 3 through OR gates
  // enabled by flags of their own destinations, so that no select drives every push's data.
  logic [BANKS-1:0][8:0][6:0]          decided_state_entry;
  logic [BANKS-1:0][2:0][41:0]         decided_state_group;
  logic [MACROS-1:0][15:0][7:0]        decided_correction_data;
  logic [POSITIONS-1:0][12:0]          decided_correction_group;
  logic [BANKS-1:0][8:0][6:0]          undone_state_entry;
  logic [BANKS-1:0][2:0][41:0]         undone_state_group;
  logic [POSITIONS-1:0][12:0]          undone_correction_group;
  logic [BANKS-1:0][8:0][6:0]          push_state_entry;
  logic [BANKS-1:0][2:0][41:0]         push_state_group;
  logic [MACROS-1:0][15:0][7:0]        push_correction_data;
  logic [POSITIONS-1:0][12:0]          push_correction_group;
  logic                                undo_load;
  logic [BANKS-1:0]                    written_crossing;   // u + 3 in a crossing bank of T
  logic [BANKS-1:0]                    written_own;        // u + 3 in T's bank
  logic                                written_correction; // u + 3

  assign undo_load = undo_stage && !rst;

  // The data registers select the undo by a copy of undo_stage of their own, without the reset: in a
  // reset cycle the queues' enables are reset, so no entry takes these data in the cycle after.
  logic undo_data;

  copy_register #(
    .WIDTH (1)
  ) undo_data_copy (
    .clk (clk),
    .d   (rst ? 1'b0 : read_stage),
    .q   (undo_data)
  );

  // The push valids and enables select the undo by a copy of undo_stage of their own, so that the
  // queues' candidate slots are not behind the buffer tree of the undo's data select.
  logic undo_push;

  copy_register #(
    .WIDTH (1)
  ) undo_push_copy (
    .clk (clk),
    .d   (rst ? 1'b0 : read_stage),
    .q   (undo_push)
  );

  always_ff @(posedge clk) begin
    if (undo_data) begin
      push_state_entry <= undone_state_entry;
      push_state_group <= undone_state_group;
      push_correction_data <= '0;
      push_correction_group <= undone_correction_group;
    end else begin
      push_state_entry <= decided_state_entry;
      push_state_group <= decided_state_group;
      push_correction_data <= decided_correction_data;
      push_correction_group <= decided_correction_group;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      written_crossing[b] <= undo_load && (reversal_lower_bank == 3'(b) || reversal_upper_bank == 3'(b));
      written_own[b] <= undo_load && reversal_bank == 3'(b);
    end
    written_correction <= undo_load;
  end

  always_comb begin
    state_push_entry = push_state_entry;
    state_group_data = push_state_group;
    correction_push_data = push_correction_data;
    correction_group_data = push_correction_group;
    for (int b = 0; b < BANKS; b++) begin
      state_push_entry[b][0] = push_state_entry[b][0] | (written_position[0][6:0] & {7{written_crossing[b]}});
      state_push_entry[b][4] = push_state_entry[b][4] | (written_position[1][6:0] & {7{written_crossing[b]}});
      state_push_entry[b][5] = push_state_entry[b][5] | (written_position[2][6:0] & {7{written_crossing[b]}});
      state_push_entry[b][6] = push_state_entry[b][6] | (written_position[3][6:0] & {7{written_crossing[b]}});
      state_group_data[b][1][20:4] = push_state_group[b][1][20:4] | (written_delta & {17{written_own[b]}});
    end
    for (int m = 0; m < MACROS; m++) begin
      for (int k = 0; k < 4; k++) begin
        correction_push_data[m][4*k] = push_correction_data[m][4*k] | (written_position[k] & {8{written_correction}});
      end
    end
  end

  // The undo's data at u + 3 take the reversal's registers as they were at u + 2, so no reversal may
  // start in the undo's cycle. The batch of that cycle is stale, because it follows the reversal.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(undo_stage && reversal_any))
        else $error("veto: reversal started in the cycle of an undo");
      assert (undo_data == undo_stage && undo_push == undo_stage)
        else $error("veto: copies of the undo stage at %0b and %0b, undo stage at %0b", undo_data, undo_push, undo_stage);
      assert (!(read_stage && reversal_any))
        else $error("veto: reversal started in the cycle of a priority read");
    end
  end

  // PUSHES
  // A state queue takes per bank the crossings of the earlier position, the own update and the
  // crossings of the later position, each group with one shared {fields, own, delta, set}. A
  // correction queue takes the flips of the four positions with a shared part per position. Push
  // masks come from the V1 registers, and the decisions only enable whole groups.
  always_comb begin
    state_push_valid = '0;
    decided_state_entry = '0;
    undone_state_entry = '0;
    decided_state_group = '0;
    undone_state_group = '0;
    state_group_enable = '0;
    correction_push_valid = '0;
    decided_correction_data = '0;
    decided_correction_group = '0;
    undone_correction_group = '0;
    correction_group_enable = '0;

    for (int b = 0; b < BANKS; b++) begin
      int position;
      position = int'(held_bank_position[b]);
      for (int p = 0; p < POSITIONS; p++) begin
        logic first_group;
        logic second_group;
        logic upper_half;
        if (position == 0) begin
          first_group = p == 0;
          second_group = p == POSITIONS - 1;
          upper_half = p == POSITIONS - 1;
        end else begin
          first_group = position == p + 2;
          second_group = position == p;
          upper_half = position == p + 2;
        end
        if (position == p + 1) begin
          state_push_valid[b][4] = held[p].has_flips;
          decided_state_entry[b][4] = held_entry;
          decided_state_group[b][1] = {held[p].fields, 1'b1, held[p].syndrome, held_own_set[p]};
          state_group_enable[b][1] = accepted[p];
        end
        for (int g = 0; g < 2; g++) begin
          if (g == 0 ? first_group : second_group) begin
            decided_state_group[b][2 * g] = {20'd0, 1'b0, 1'b1, upper_half ? held_upper_delta : held_lower_delta,
                                          upper_half ? held_own_set[p] + 4'd1 : held_own_set[p] - 4'd1};
            state_group_enable[b][2 * g] = accepted[p];
            for (int k = 0; k < FLIPS; k++) begin
              state_push_valid[b][5 * g + k] = held[p].flip_live[k] && held[p].flip_position[k][7] == upper_half;
              decided_state_entry[b][5 * g + k] = held[p].flip_position[k][6:0];
            end
          end
        end
      end
    end

    for (int p = 0; p < POSITIONS; p++) begin
      decided_correction_group[p] = {held_lower_slot[p], held_own_slot[p], held_entry};
      for (int m = 0; m < MACROS; m++) begin
        correction_group_enable[m][p] = accepted[p];
        for (int k = 0; k < FLIPS; k++) begin
          correction_push_valid[m][4*p + k] = held[p].flip_valid[k] && held[p].flip_macro[k] == 2'(m);
          decided_correction_data[m][4*p + k] = held[p].flip_position[k];
        end
      end
    end

    // Reversal undo at u + 2, alone in its cycle because the batch then is stale. T's word arrives late,
    // so its undone positions enable groups wherever they can: in a crossing state queue position k
    // takes push 0, 4, 5 or 6 (groups 0, 1, 2, 2), and in a correction queue the first push of group k.
    // The data of these pushes follow at u + 3.
    if (undo_push) begin
      state_push_valid = '0;
      state_group_enable = '0;
      correction_push_valid = '0;
      correction_group_enable = '0;
      state_push_valid[reversal_bank][4] = 1'b1;
      state_group_enable[reversal_bank][1] = 1'b1;
      for (int half = 0; half < 2; half++) begin
        logic [2:0] bank;
        logic [3:0] undone;
        bank = half == 1 ? reversal_upper_bank : reversal_lower_bank;
        for (int k = 0; k < 4; k++) begin
          undone[k] = undo_valid[k] && undo_position[k][7] == half[0] && (half == 1 ? undo_upper_live : undo_lower_live);
        end
        state_push_valid[bank][0] = 1'b1;
        state_group_enable[bank][0] = undone[0];
        state_push_valid[bank][4] = 1'b1;
        state_group_enable[bank][1] = undone[1];
        state_push_valid[bank][5] = undone[2];
        state_push_valid[bank][6] = undone[3];
        state_group_enable[bank][2] = 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        logic [2:0] macro;
        if (undo_position[k][7]) begin
          macro = macro_select(reversal_own_slot, reversal_entry);
        end else begin
          macro = macro_select(reversal_lower_slot, undo_position[k][6:0]);
        end
        for (int m = 0; m < MACROS; m++) begin
          correction_push_valid[m][4*k] = 1'b1;
          correction_group_enable[m][k] = undo_valid[k] && macro[m];
        end
      end
    end

    // The undo's parts that come from the reversal's registers, at u + 2. T's positions and their
    // delta join at u + 3 (PUSH DATA). The reversal's registers do not change between u + 1 and u + 4.
    if (undo_stage) begin
      undone_state_entry[reversal_bank][4] = reversal_entry;
      undone_state_group[reversal_bank][1] = {20'd0, 1'b1, 17'd0, reversal_set};
      for (int half = 0; half < 2; half++) begin
        logic [2:0]  bank;
        logic [41:0] crossing;
        bank = half == 1 ? reversal_upper_bank : reversal_lower_bank;
        crossing = half == 1 ? {20'd0, 1'b0, 1'b1, reversal_upper_delta, reversal_set + 4'd1}
                             : {20'd0, 1'b0, 1'b1, reversal_lower_delta, reversal_set - 4'd1};
        undone_state_group[bank] = {3{crossing}};
      end
      for (int k = 0; k < 4; k++) begin
        undone_correction_group[k] = {reversal_lower_slot, reversal_own_slot, reversal_entry};
      end
    end
  end

  // GROUP SLOTS
  // The V1 read and the V2 write take the same masks: the batch's flips with its bank positions. The
  // write takes them from registers loaded with the batch, so that no mask decoder follows the held
  // flips and the bank index at V2.
  logic [BANKS-1:0][ENTRIES-1:0] write_first_mask;
  logic [BANKS-1:0][ENTRIES-1:0] write_second_mask;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0][3:0][7:0] mask_flips;
      logic [1:0][3:0]      mask_valid;
      logic [1:0][3:0][6:0] mask_entry;
      for (int g = 0; g < 2; g++) begin
        mask_flips[g] = group_flips(mask_select_copy[b][g], copy_valid[b], copy_upper[b], copy_entry[b]);
        for (int k = 0; k < FLIPS; k++) begin
          mask_valid[g][k] = mask_flips[g][k][7];
          mask_entry[g][k] = mask_flips[g][k][6:0];
        end
      end
      first_mask[b] = entry_mask(mask_valid[0], mask_entry[0]);
      second_mask[b] = entry_mask(mask_valid[1], mask_entry[1]);
    end
  end

  assign write_first_mask = held_first_mask;
  assign write_second_mask = held_second_mask;

  // UNDO MASKS
  // The undo at u + 2 has decoders of its own, so that T's word, which arrives late, stays out of the
  // V1 read.
  logic [BANKS-1:0][ENTRIES-1:0] undo_mask;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [3:0]      valid;
      logic [3:0][6:0] entry;
      valid = '0;
      for (int k = 0; k < 4; k++) begin
        entry[k] = undo_position[k][6:0];
        if (reversal_upper_bank == 3'(b)) begin
          valid[k] = undo_valid[k] && undo_position[k][7] && undo_upper_flags;
        end
        if (reversal_lower_bank == 3'(b)) begin
          valid[k] = undo_valid[k] && !undo_position[k][7] && undo_lower_live;
        end
      end
      if (reversal_bank == 3'(b)) begin
        valid = 4'b0001;
        entry[0] = reversal_entry;
      end
      undo_mask[b] = entry_mask(valid & {4{undo_stage}}, entry);
    end
  end

  // FLAG ACTIONS
  // Every flag write comes from the group masks, the undo masks, the entry of the batch or the reversal
  // target, and every outcome from the flags' own copy of the decision chain. A batch admits at most one
  // reversal, so T's entry is found for each position and the admitted one selects it.
  logic [BANKS-1:0]     own_trust;
  logic [BANKS-1:0]     own_mark_dirty;
  logic [BANKS-1:0]     own_freeze;
  logic [BANKS-1:0][1:0] group_accept;    // dirty set, frozen cleared
  logic [BANKS-1:0][1:0] group_count;     // count + 1 where trusted
  logic [BANKS-1:0][ENTRIES-1:0] target_mask;
  logic [BANKS-1:0]     bank_touched;
  logic [ENTRIES-1:0]   own_select;
  logic [POSITIONS-1:0][ENTRIES-1:0] position_target_select;

  assign own_select = entry_mask(4'b0001, {21'd0, held_entry});

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      position_target_select[p] = entry_mask(4'b0001, {21'd0, held[p].target_entry});
    end
  end

  always_comb begin
    own_trust = '0;
    own_mark_dirty = '0;
    own_freeze = '0;
    group_accept = '0;
    group_count = '0;
    target_mask = '0;
    for (int b = 0; b < BANKS; b++) begin
      int position;
      position = int'(held_bank_position[b]);
      for (int p = 0; p < POSITIONS; p++) begin
        logic counted;
        logic target_bank_here;
        counted = flag_conflict_rejected[p] || flag_reversal_admitted[p];
        if (position == p + 1) begin
          own_trust[b] = flag_accepted[p] && held[p].veto_enable;
          own_mark_dirty[b] = flag_accepted[p] && held[p].has_flips;
          own_freeze[b] = flag_conflict_rejected[p] || flag_reversal_refused[p];
        end
        if (position != 0 && position == p + 2) begin
          group_accept[b][0] = flag_accepted[p];
          group_count[b][0] = counted && held[p].group_anchor[1];
        end
        if (position != 0 && position == p) begin
          group_accept[b][1] = flag_accepted[p];
          group_count[b][1] = counted && held[p].group_anchor[0];
        end
        if (position == 0 && p == POSITIONS - 1) begin
          group_accept[b][1] = flag_accepted[p];
        end
        target_bank_here = (held[p].target_upper ? held_upper_bank[p] : held_lower_bank[p]) == 3'(b);
        target_mask[b] = target_mask[b] | (position_target_select[p] & {ENTRIES{flag_reversal_admitted[p] && target_bank_here}});
      end
      bank_touched[b] = rst || bank_cleared[b] || read_here[b] || held_strobe || undo_stage;
    end
  end

  // FLAG STORAGE
  logic [BANKS-1:0] flag_clock;

  for (genvar b = 0; b < BANKS; b++) begin : flag_banks
    logic [ENTRIES-1:0]      bank_trusted;
    logic [ENTRIES-1:0]      bank_frozen;
    logic [ENTRIES-1:0]      bank_dirty;
    logic [ENTRIES-1:0][2:0] bank_count;
    logic [ENTRIES-1:0]      accept_hit;
    logic [ENTRIES-1:0]      count_hit;
    logic [ENTRIES-1:0]      target_hit;
    logic [ENTRIES-1:0]      own_hit;

    assign trusted[b] = bank_trusted;
    assign frozen[b] = bank_frozen;
    assign dirty[b] = bank_dirty;
    assign count[b] = bank_count;

    assign accept_hit = (write_first_mask[b] & {ENTRIES{group_accept[b][0]}}) | (write_second_mask[b] & {ENTRIES{group_accept[b][1]}}) | undo_mask[b];
    assign count_hit = (write_first_mask[b] & {ENTRIES{group_count[b][0]}}) | (write_second_mask[b] & {ENTRIES{group_count[b][1]}});
    assign target_hit = target_mask[b];
    assign own_hit = own_select & {ENTRIES{held_strobe}};

    clock_gate gate (
      .clk         (clk),
      .enable      (bank_touched[b]),
      .test_enable (scan_en),
      .gated_clock (flag_clock[b])
    );

    // Next state written out per flag, so that every entry costs a handful of gates.
    logic                    bank_clear;
    logic [ENTRIES-1:0]      keep;
    logic [ENTRIES-1:0]      trust_set;
    logic [ENTRIES-1:0]      freeze_set;
    logic [ENTRIES-1:0]      dirty_set;
    logic [ENTRIES-1:0]      dirty_clear;
    logic [ENTRIES-1:0]      count_up;
    logic [ENTRIES-1:0][2:0] next_count;

    assign bank_clear = rst || bank_cleared[b];
    assign keep = {ENTRIES{!bank_clear}} & ~target_hit;
    assign trust_set = own_hit & {ENTRIES{own_trust[b]}};
    assign freeze_set = own_hit & {ENTRIES{own_freeze[b]}};
    assign dirty_set = accept_hit | target_hit | (own_hit & {ENTRIES{own_mark_dirty[b]}});
    assign dirty_clear = read_select & {ENTRIES{read_here[b]}};

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        count_up[i] = count_hit[i] && bank_trusted[i] && bank_count[i] != 3'd7;
        next_count[i] = bank_count[i] + 3'(count_up[i]);
      end
    end

    always_ff @(posedge flag_clock[b]) begin
      bank_trusted <= keep & (bank_trusted | trust_set);
      bank_frozen <= {ENTRIES{!bank_clear}} & ~accept_hit & (bank_frozen | freeze_set);
      bank_dirty <= {ENTRIES{!bank_clear}} & (dirty_set | (bank_dirty & ~dirty_clear));
      for (int i = 0; i < ENTRIES; i++) begin
        bank_count[i] <= {3{keep[i]}} & next_count[i];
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
