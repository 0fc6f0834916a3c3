// First-in first-out queue of pending updates with ordered multiple pushes and lookup by key.
module update_queue #(
  parameter int WIDTH = 7,
  parameter int GROUPS = 3,
  parameter int GROUP_WIDTH = 42,
  parameter int PUSHES = 9,
  parameter int KEY_WIDTH = 11,
  parameter int DEPTH = 8,
  parameter logic [PUSHES-1:0][1:0] PUSH_GROUP = '0,   // nondecreasing, at most four groups
  parameter bit EARLY_LANDING = 1'b0,                   // push_valid settles early enough to place the pushes in their own cycle
  parameter logic [PUSHES-1:0] LATE_PUSHES = '0,        // pushes of the last group whose valid may settle late
  parameter bit STORED_HEAD = 1'b0,                     // the head comes from the slots only: an entry is drained two cycles after its push at the earliest
  localparam int ENTRY_WIDTH = GROUP_WIDTH + WIDTH
) (
  input  logic                                        clk,
  input  logic                                        rst,

  // A push enters when it is valid and its group is enabled. It carries its own part, and its group's
  // shared part completes the entry. Both parts are taken in the cycle after the push, and the sender
  // must hold them until then.
  input  logic [PUSHES-1:0]                           push_valid,
  input  logic [PUSHES-1:0][WIDTH-1:0]                push_data,
  input  logic [GROUPS-1:0]                           group_enable,
  input  logic [GROUPS-1:0][GROUP_WIDTH-1:0]          group_data,

  input  logic                                        pop,
  output logic                                        head_valid,
  output logic                                        head_live,
  output logic [ENTRY_WIDTH-1:0]                      head_data,
  output logic [DEPTH-1:0]                            room,            // bit j: j + 1 entries fit after this cycle's pop

  input  logic [KEY_WIDTH-1:0]                        lookup_key,
  output logic [DEPTH-1:0]                            lookup_match,
  output logic [DEPTH-1:0][ENTRY_WIDTH-1:0]           entries,
  output logic [DEPTH-1:0][ENTRY_WIDTH-1:0]           stored,          // the slots without the arriving entries
  output logic [DEPTH-1:0]                            live,

  input  logic [DEPTH-1:0]                            clear_mask
);

  localparam int COUNT_WIDTH = $clog2(DEPTH) + 1;

  // STORAGE
  // The head is always slot 0 and the entries move down on a pop, so that reading the head needs no
  // select. An entry is {group part, push part}, keyed by its low bits.
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] slot_data;
  logic [DEPTH-1:0]                  slot_cleared;
  logic [DEPTH-1:0]                  occupied;         // thermometer: slots 0 to count - 1, arriving entries included
  logic                              popping;
  logic [DEPTH-1:0]                  staying;          // thermometer after this cycle's pop

  // PENDING PUSHES
  // Pushes are counted in their own cycle and written into the slots a cycle later, so that the late
  // group enables end in a register and not in the slot multiplexers. Until then the slots are read
  // through an overlay of the arriving entries.
  logic [PUSHES-1:0]                  pending_valid;
  logic [GROUPS-1:0]                  pending_enable;
  logic [DEPTH-1:0]                   pending_tail;     // one-hot, first free slot after the pop
  logic [DEPTH-1:0]                   arriving;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0]  view;
  logic [DEPTH-1:0]                   view_cleared;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_enable <= '0;
    end else begin
      pending_enable <= group_enable;
    end
  end

  always_ff @(posedge clk) begin
    pending_valid <= push_valid;
    pending_tail <= {staying[DEPTH-2:0], 1'b1} & ~staying;
  end

  // HEAD
  // With STORED_HEAD the head is slot 0 as the last edge wrote it, so that the drain and the address it
  // reads follow registers only. Slot 0 holds an entry when one stayed after the last cycle's pop; the
  // entries arriving now are not in it yet.
  if (STORED_HEAD) begin : stored_head
    logic head_stored;

    always_ff @(posedge clk) begin
      if (rst) begin
        head_stored <= 1'b0;
      end else begin
        head_stored <= staying[0];
      end
    end

    assign head_valid = head_stored;
    assign head_live = head_stored && !slot_cleared[0];
    assign head_data = slot_data[0];
  end else begin : view_head
    // The head is present when an entry stayed after the last pop or any push was enabled, which is
    // bit 0 of the selected count, found here without the count.
    logic head_present;
    logic pushed;

    always_comb begin
      pushed = 1'b0;
      for (int i = 0; i < PUSHES; i++) begin
        pushed = pushed || (push_valid[i] && group_enable[PUSH_GROUP[i]]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        head_present <= 1'b0;
      end else begin
        head_present <= staying[0] || pushed;
      end
    end

    assign head_valid = head_present;
    assign head_live = head_valid && !view_cleared[0];
    assign head_data = view[0];
  end

  assign entries = view;
  assign stored = slot_data;
  assign live = occupied & ~view_cleared;

  // LOOKUP
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      lookup_match[k] = live[k] && view[k][KEY_WIDTH-1:0] == lookup_key;
    end
  end

  // PUSH PLACEMENT
  // Pending push i goes to slot pending_tail + the sizes of the enabled groups below its own + the valid
  // pushes before it in its group. The slot of every push is found for each combination of the enables
  // below its group, and the enables only select. Slots are added as one-hot vectors, so that synthesis
  // cannot share one adder behind the select. With EARLY_LANDING the candidate slots are found in the
  // push's own cycle, from push_valid and the tail after that cycle's pop, and registered, so that only
  // the enables' select follows the registers; the values are those found a cycle later otherwise.
  // The pushes in LATE_PUSHES are left out of the ranks found there, and each push of the last group
  // moves on by the late pushes valid before it in the cycle after, from their pending valids.
  localparam int COMBINATIONS = 1 << GROUPS;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] slots, input logic [DEPTH-1:0] amount);
    logic [DEPTH-1:0] result;
    result = '0;
    for (int j = 0; j < DEPTH; j++) begin
      result = result | ({DEPTH{amount[j]}} & ((slots << j) | (slots >> (DEPTH - j))));
    end
    return result;
  endfunction

  logic [GROUPS-1:0][DEPTH-1:0]                        group_size;    // one-hot, mod DEPTH
  logic [GROUPS-1:0][COUNT_WIDTH-1:0]                  group_count;
  logic [GROUPS-1:0][COUNT_WIDTH-1:0]                  early_count;   // group_count without the late pushes
  logic [PUSHES-1:0][DEPTH-1:0]                        group_rank;    // one-hot
  logic [DEPTH-1:0]                                    tail_slot;
  logic [PUSHES-1:0]                                   placed_valid;  // the pushes that the candidates place
  logic [PUSHES-1:0][COMBINATIONS-1:0][DEPTH-1:0]      candidate;
  logic [PUSHES-1:0][COMBINATIONS-1:0][DEPTH-1:0]      pending_candidate;
  logic [PUSHES-1:0][DEPTH-1:0]                        landing;
  logic [PUSHES-1:0][DEPTH-1:0]                        late_before;   // one-hot
  logic [COMBINATIONS-1:0][DEPTH-1:0]                  occupied_after;

  if (EARLY_LANDING) begin : early_landing
    assign tail_slot = {staying[DEPTH-2:0], 1'b1} & ~staying;
    assign placed_valid = push_valid & ~LATE_PUSHES;

    always_ff @(posedge clk) begin
      pending_candidate <= candidate;
    end
  end else begin : late_landing
    assign tail_slot = pending_tail;
    assign placed_valid = pending_valid & ~LATE_PUSHES;
    assign pending_candidate = candidate;
  end

  // A late push in any group but the last would move the groups above it as well (checked below).
  function automatic bit late_in_last_group();
    bit fits;
    fits = 1'b1;
    for (int i = 0; i < PUSHES; i++) begin
      if (LATE_PUSHES[i] && PUSH_GROUP[i] != PUSH_GROUP[PUSHES-1]) begin
        fits = 1'b0;
      end
    end
    return fits;
  endfunction

  localparam bit LATE_IN_LAST_GROUP = late_in_last_group();

  always_comb begin
    logic [GROUPS-1:0][DEPTH-1:0] late_count;
    late_count = {GROUPS{DEPTH'(1)}};
    for (int i = 0; i < PUSHES; i++) begin
      late_before[i] = late_count[PUSH_GROUP[i]];
      if (LATE_PUSHES[i] && pending_valid[i]) begin
        late_count[PUSH_GROUP[i]] = rotate(late_count[PUSH_GROUP[i]], DEPTH'(2));
      end
    end
  end

  always_comb begin
    group_size = {GROUPS{DEPTH'(1)}};
    group_count = '0;
    early_count = '0;
    for (int i = 0; i < PUSHES; i++) begin
      group_rank[i] = group_size[PUSH_GROUP[i]];
      if (placed_valid[i]) begin
        group_size[PUSH_GROUP[i]] = rotate(group_size[PUSH_GROUP[i]], DEPTH'(2));
      end
      group_count[PUSH_GROUP[i]] = group_count[PUSH_GROUP[i]] + COUNT_WIDTH'(push_valid[i]);
      early_count[PUSH_GROUP[i]] = early_count[PUSH_GROUP[i]] + COUNT_WIDTH'(push_valid[i] && !LATE_PUSHES[i]);
    end
  end

  for (genvar i = 0; i < PUSHES; i++) begin : pushes
    for (genvar c = 0; c < COMBINATIONS; c++) begin : combinations
      if (c >= (1 << PUSH_GROUP[i])) begin : unused
        assign candidate[i][c] = '0;
      end else begin : used
        always_comb begin
          logic [DEPTH-1:0] start;
          start = tail_slot;
          for (int g = 0; g < PUSH_GROUP[i]; g++) begin
            if ((c >> g) % 2 == 1) begin
              start = rotate(start, group_size[g]);
            end
          end
          candidate[i][c] = rotate(start, group_rank[i]);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PUSHES; i++) begin
      landing[i] = '0;
      for (int c = 0; c < (1 << PUSH_GROUP[i]); c++) begin
        if (pending_enable % (1 << PUSH_GROUP[i]) == GROUPS'(c)) begin
          landing[i] = rotate(pending_candidate[i][c], late_before[i]);
        end
      end
      landing[i] = landing[i] & {DEPTH{pending_valid[i] && pending_enable[PUSH_GROUP[i]]}};
    end
  end

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [GROUPS-1:0]       group_select;
      logic [WIDTH-1:0]        own_part;
      logic [GROUP_WIDTH-1:0]  shared_part;
      own_part = '0;
      shared_part = '0;
      group_select = '0;
      for (int i = 0; i < PUSHES; i++) begin
        own_part = own_part | ({WIDTH{landing[i][k]}} & push_data[i]);
        group_select[PUSH_GROUP[i]] = group_select[PUSH_GROUP[i]] | landing[i][k];
      end
      for (int g = 0; g < GROUPS; g++) begin
        shared_part = shared_part | ({GROUP_WIDTH{group_select[g]}} & group_data[g]);
      end
      arriving[k] = group_select != '0;
      view[k] = arriving[k] ? {shared_part, own_part} : slot_data[k];
      view_cleared[k] = !arriving[k] && slot_cleared[k];
    end
  end

  // Occupancy after the pushes, for every combination of enables: each enabled group shifts its count
  // of ones into the thermometer. The late pushes are left out here and shifted in a cycle later.
  always_comb begin
    for (int c = 0; c < COMBINATIONS; c++) begin
      occupied_after[c] = staying;
      for (int g = 0; g < GROUPS; g++) begin
        if ((c >> g) % 2 == 1) begin
          occupied_after[c] = (occupied_after[c] << early_count[g]) | ~({DEPTH{1'b1}} << early_count[g]);
        end
      end
    end
  end

  // STATE
  // The count is kept as a thermometer, so that the room of every size and the occupied slots come
  // straight from its bits, with no compare.
  assign popping = pop && head_valid;
  assign staying = popping ? {1'b0, occupied[DEPTH-1:1]} : occupied;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      room[j] = !staying[DEPTH-1-j];
    end
  end

  // The occupancy of every combination of enables is registered, and the enables select a cycle later,
  // so that the late enables end in pending_enable and not in the count. The late pushes of the last
  // group, valid in pending_valid, then shift in behind the selected thermometer, as they would last.
  logic [COMBINATIONS-1:0][DEPTH-1:0] pending_occupied;
  logic [GROUPS-1:0]                  count_enable;     // pending_enable, a copy for the count alone
  logic [COUNT_WIDTH-1:0]             late_total;
  logic [DEPTH-1:0]                   selected_occupied;

  // The count's select has a register of its own, so that it is not behind the buffer trees of the
  // pending enables, which reach every slot.
  copy_register #(
    .WIDTH (GROUPS)
  ) count_enable_copy (
    .clk (clk),
    .d   (rst ? GROUPS'(0) : group_enable),
    .q   (count_enable)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_occupied <= '0;
    end else begin
      pending_occupied <= occupied_after;
    end
  end

  always_comb begin
    late_total = '0;
    for (int i = 0; i < PUSHES; i++) begin
      late_total = late_total + COUNT_WIDTH'(pending_valid[i] && LATE_PUSHES[i]);
    end
  end

  assign selected_occupied = pending_occupied[count_enable];
  assign occupied = count_enable[GROUPS-1] ? (selected_occupied << late_total) | ~({DEPTH{1'b1}} << late_total) : selected_occupied;

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (popping) begin
        slot_data[k] <= view[(k + 1) % DEPTH];
      end else if (arriving[k]) begin
        slot_data[k] <= view[k];
      end
    end
  end

  // A cleared entry keeps its place until it reaches the head.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_cleared <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        int from;
        from = popping ? (k + 1) % DEPTH : k;
        slot_cleared[k] <= view_cleared[from] || (clear_mask[from] && occupied[from]);
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      int pushes;
      pushes = 0;
      for (int g = 0; g < GROUPS; g++) begin
        pushes += group_enable[g] ? int'(group_count[g]) : 0;
      end
      assert ($countones(occupied) + pushes <= DEPTH)
        else $error("update_queue overflow: %0d entries and %0d pushes", $countones(occupied), pushes);
      assert (LATE_IN_LAST_GROUP)
        else $error("update_queue: a late push is not in the last group");
      assert (head_valid == occupied[0] || STORED_HEAD)
        else $error("update_queue: head valid %0b with count bit 0 at %0b", head_valid, occupied[0]);
    end
  end

endmodule
