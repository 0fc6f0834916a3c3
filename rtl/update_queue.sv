// First-in first-out queue of pending updates with ordered multiple pushes and lookup by key.
module update_queue #(
  parameter int WIDTH = 7,
  parameter int GROUPS = 3,
  parameter int GROUP_WIDTH = 42,
  parameter int PUSHES = 9,
  parameter int KEY_WIDTH = 11,
  parameter int DEPTH = 8,
  localparam int ENTRY_WIDTH = GROUP_WIDTH + WIDTH,
  localparam int GROUP_INDEX_WIDTH = (GROUPS > 1) ? $clog2(GROUPS) : 1
) (
  input  logic                                        clk,
  input  logic                                        rst,

  // Each push carries its own part, and names the group whose shared part completes the entry.
  input  logic [PUSHES-1:0]                           push_valid,
  input  logic [PUSHES-1:0][WIDTH-1:0]                push_data,
  input  logic [PUSHES-1:0][GROUP_INDEX_WIDTH-1:0]    push_group,
  input  logic [GROUPS-1:0][GROUP_WIDTH-1:0]          group_data,

  input  logic                                        pop,
  output logic                                        head_valid,
  output logic                                        head_live,
  output logic [ENTRY_WIDTH-1:0]                      head_data,
  output logic [$clog2(DEPTH):0]                      count,
  output logic [$clog2(DEPTH)-1:0]                    head_index,

  input  logic [KEY_WIDTH-1:0]                        lookup_key,
  output logic [DEPTH-1:0]                            lookup_match,
  output logic [DEPTH-1:0][ENTRY_WIDTH-1:0]           entries,
  output logic [DEPTH-1:0]                            live,

  input  logic [DEPTH-1:0]                            clear_mask
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = INDEX_WIDTH + 1;
  localparam int RANK_WIDTH = $clog2(PUSHES + 1);

  // STORAGE
  // An entry is {group part, push part}, keyed by its low bits.
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] slot_data;
  logic [DEPTH-1:0]                  slot_cleared;
  logic [INDEX_WIDTH-1:0]            head;
  logic [COUNT_WIDTH-1:0]            occupancy;
  logic [DEPTH-1:0]                  occupied;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [INDEX_WIDTH-1:0] age;
      age = INDEX_WIDTH'(k) - head;
      occupied[k] = COUNT_WIDTH'(age) < occupancy;
    end
  end

  assign head_valid = occupancy != '0;
  assign head_live = head_valid && !slot_cleared[head];
  assign head_data = slot_data[head];
  assign count = occupancy;
  assign head_index = head;
  assign entries = slot_data;
  assign live = occupied & ~slot_cleared;

  // LOOKUP
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      lookup_match[k] = live[k] && slot_data[k][KEY_WIDTH-1:0] == lookup_key;
    end
  end

  // PUSH PLACEMENT
  // Push i goes to slot tail + rank(i), its rank being the number of valid pushes before it.
  logic [PUSHES-1:0][RANK_WIDTH-1:0]  rank;
  logic [RANK_WIDTH-1:0]              push_total;
  logic [INDEX_WIDTH-1:0]             tail;
  logic [DEPTH-1:0]                   slot_write;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0]  slot_write_data;

  always_comb begin
    logic [RANK_WIDTH-1:0] running;
    running = '0;
    for (int i = 0; i < PUSHES; i++) begin
      rank[i] = running;
      running = running + RANK_WIDTH'(push_valid[i]);
    end
    push_total = running;
  end

  assign tail = head + occupancy[INDEX_WIDTH-1:0];

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [INDEX_WIDTH-1:0]  offset;
      logic [PUSHES-1:0]       select;
      logic [GROUPS-1:0]       group_select;
      logic [WIDTH-1:0]        own_part;
      logic [GROUP_WIDTH-1:0]  shared_part;
      offset = INDEX_WIDTH'(k) - tail;
      own_part = '0;
      shared_part = '0;
      group_select = '0;
      for (int i = 0; i < PUSHES; i++) begin
        select[i] = push_valid[i] && rank[i] == RANK_WIDTH'(offset);
        own_part = own_part | ({WIDTH{select[i]}} & push_data[i]);
        for (int g = 0; g < GROUPS; g++) begin
          if (push_group[i] == GROUP_INDEX_WIDTH'(g)) begin
            group_select[g] = group_select[g] | select[i];
          end
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        shared_part = shared_part | ({GROUP_WIDTH{group_select[g]}} & group_data[g]);
      end
      slot_write[k] = |select;
      slot_write_data[k] = {shared_part, own_part};
    end
  end

  // STATE
  logic popping;

  assign popping = pop && head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      occupancy <= '0;
    end else begin
      head <= head + INDEX_WIDTH'(popping);
      occupancy <= occupancy + COUNT_WIDTH'(push_total) - COUNT_WIDTH'(popping);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (slot_write[k]) begin
        slot_data[k] <= slot_write_data[k];
      end
    end
  end

  // A cleared entry keeps its place until it reaches the head.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_cleared <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (slot_write[k]) begin
          slot_cleared[k] <= 1'b0;
        end else if (clear_mask[k] && occupied[k]) begin
          slot_cleared[k] <= 1'b1;
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (32'(occupancy) + 32'(push_total) <= DEPTH)
        else $error("update_queue overflow: %0d entries and %0d pushes", occupancy, push_total);
    end
  end

endmodule
