// Port logic of one hard-bit macro: the six-cycle frame, the correction queue and the egress lookup.
module hardbit_bank_port #(
  parameter int MACRO = 0,
  parameter int PUSHES = 16
) (
  input  logic                      clk,
  input  logic                      rst,

  // Egress read of B(n-6) row r
  input  logic                      egress_read,
  input  logic [1:0]                egress_macro,
  input  logic [7:0]                egress_address,
  input  logic [2:0]                egress_slot,
  input  logic [6:0]                egress_row,
  output logic [7:0]                flip_valid,
  output logic [7:0][6:0]           flip_column,

  // Ingress write of B(n) row r
  input  logic                      ingress_write,
  input  logic [1:0]                ingress_macro,
  input  logic [7:0]                ingress_address,
  input  logic [127:0]              ingress_data,

  // Corrections from the veto unit, four per position: {upper, q} of each flip and, per position,
  // {slot of B(m - 1), slot of B(m), entry j}
  input  logic [PUSHES-1:0]         push_valid,
  input  logic [PUSHES-1:0][7:0]    push_data,
  input  logic [3:0]                group_enable,     // one per position
  input  logic [3:0][12:0]          group_data,
  output logic [7:0]                room,              // bit j: j + 1 entries fit after this cycle's drain
  input  logic                      drain_slot,

  // Macro port
  output logic                      macro_enable,
  output logic                      macro_write,
  output logic [7:0]                macro_address,
  output logic [127:0]              macro_write_data,
  input  logic [127:0]              macro_read_data
);

  localparam int WIDTH = 21;
  localparam int DEPTH = 8;

  // A flip at position q of component j of K(m) is bit (q, j) of B(m - 1) when q < 128, and bit
  // (j, q - 128) of B(m) otherwise.
  typedef struct packed {
    logic [2:0] lower_slot;
    logic [2:0] own_slot;
    logic [6:0] entry;
    logic       upper;
    logic [6:0] position;
  } correction_t;

  function automatic logic [16:0] locate(input correction_t correction);
    logic [2:0] slot;
    logic [6:0] row;
    logic [6:0] column;
    slot = correction.upper ? correction.own_slot : correction.lower_slot;
    row = correction.upper ? correction.entry : correction.position;
    column = correction.upper ? correction.position : correction.entry;
    return {column, row, slot};
  endfunction

  function automatic logic [PUSHES-1:0][1:0] source_groups();
    logic [PUSHES-1:0][1:0] groups;
    for (int i = 0; i < PUSHES; i++) begin
      groups[i] = 2'(i / 4);
    end
    return groups;
  endfunction

  // Address of row r of slot s, (128 s + r) / 3, as a per-slot base plus (remainder + r) / 3.
  function automatic logic [2047:0] build_third_table();
    logic [2047:0] table_value;
    for (int i = 0; i < 256; i++) begin
      table_value[8*i +: 8] = 8'(i / 3);
    end
    return table_value;
  endfunction

  localparam logic [2047:0] THIRD = build_third_table();

  function automatic logic [7:0] row_address(input logic [2:0] slot, input logic [6:0] row);
    logic [7:0] base;
    logic [1:0] remainder;
    case (slot)
      3'd1: {base, remainder} = {8'd42, 2'd2};
      3'd2: {base, remainder} = {8'd85, 2'd1};
      3'd3: {base, remainder} = {8'd128, 2'd0};
      3'd4: {base, remainder} = {8'd170, 2'd2};
      3'd5: {base, remainder} = {8'd213, 2'd1};
      default: {base, remainder} = {8'd0, 2'd0};
    endcase
    return base + THIRD[8*(int'(row) + int'(remainder)) +: 8];
  endfunction

  // QUEUE
  logic                          pop;
  logic                          head_valid;
  logic                          head_live;
  correction_t                   head;
  logic [2:0]                    head_slot;
  logic [6:0]                    head_row;
  logic [6:0]                    head_column;
  logic [DEPTH-1:0]              lookup_match;
  logic [DEPTH-1:0]              unused_match;
  logic [DEPTH-1:0][WIDTH-1:0]   entries;
  logic [DEPTH-1:0][WIDTH-1:0]   stored;
  logic [DEPTH-1:0]              live;
  logic                          egress_here;

  assign egress_here = egress_read && egress_macro == 2'(MACRO);

  update_queue #(
    .WIDTH         (8),
    .GROUPS        (4),
    .GROUP_WIDTH   (13),
    .PUSHES        (PUSHES),
    .KEY_WIDTH     (1),
    .DEPTH         (DEPTH),
    .PUSH_GROUP    (source_groups()),
    .EARLY_LANDING (1'b1),
    .STORED_HEAD   (1'b1)
  ) queue (
    .clk          (clk),
    .rst          (rst),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .group_enable (group_enable),
    .group_data   (group_data),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_live    (head_live),
    .head_data    (head),
    .room         (room),
    .lookup_key   (1'b0),
    .lookup_match (unused_match),
    .entries      (entries),
    .stored       (stored),
    .live         (live),
    .clear_mask   (lookup_match & {DEPTH{egress_here}})
  );

  assign {head_column, head_row, head_slot} = locate(head);

  // Egress clears every correction of the row it reads, at the end of the read cycle.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [6:0] row_k;
      logic [6:0] column_k;
      logic [2:0] slot_k;
      {column_k, row_k, slot_k} = locate(entries[k]);
      lookup_match[k] = live[k] && slot_k == egress_slot && row_k == egress_row;
    end
  end

  // FRAME
  // The drain slots come from the stream count: this macro reads corrections while egress and
  // ingress use the next macro.
  logic ingress_here;
  logic correction_read;

  assign ingress_here = ingress_write && ingress_macro == 2'(MACRO);
  assign pop = drain_slot;
  assign correction_read = drain_slot && head_live;

  // CORRECTION PIPELINE
  // A read at c is flipped in c + 1 and written at c + 2. The write in flight replaces the macro
  // data when both reads of a frame hit one row.
  logic         read_valid;
  logic [7:0]   read_address;
  logic [6:0]   read_column;
  logic         write_valid;
  logic [7:0]   write_address;
  logic [127:0] write_word;
  logic [127:0] base_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= correction_read;
      write_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (correction_read) begin
      read_address <= row_address(head_slot, head_row);
      read_column <= head_column;
    end
    if (read_valid) begin
      write_address <= read_address;
      write_word <= base_word ^ (128'd1 << read_column);
    end
  end

  assign base_word = (write_valid && write_address == read_address) ? write_word : macro_read_data;

  // MACRO PORT
  always_comb begin
    macro_enable = 1'b0;
    macro_write = 1'b0;
    macro_address = '0;
    macro_write_data = ingress_data;
    if (egress_here) begin
      macro_enable = 1'b1;
      macro_address = egress_address;
    end else if (ingress_here) begin
      macro_enable = 1'b1;
      macro_write = 1'b1;
      macro_address = ingress_address;
    end else if (correction_read) begin
      macro_enable = 1'b1;
      macro_address = row_address(head_slot, head_row);
    end else if (write_valid) begin
      macro_enable = 1'b1;
      macro_write = 1'b1;
      macro_address = write_address;
      macro_write_data = write_word;
    end
  end

  // EGRESS LOOKUP
  // The flips are taken a cycle after the lookup from the stored slots. No pop comes in an egress read,
  // and an entry that was still arriving at the lookup has its slot written by then.
  logic [DEPTH-1:0] lookup_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_taken <= '0;
    end else begin
      lookup_taken <= lookup_match & {DEPTH{egress_here}};
    end
  end

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [6:0] row_k;
      logic [2:0] slot_k;
      flip_valid[k] = lookup_taken[k];
      {flip_column[k], row_k, slot_k} = locate(stored[k]);
    end
  end

  // EGRESS PROGRESS
  logic [2:0] read_slot;
  logic [6:0] read_row;
  logic       read_started;
  logic       block_open;
  logic [2:0] current_slot;
  logic [6:0] current_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_started <= 1'b0;
      read_slot <= '0;
      read_row <= '0;
    end else if (egress_read) begin
      read_started <= 1'b1;
      read_slot <= egress_slot;
      read_row <= egress_row;
    end
  end

  assign current_slot = egress_read ? egress_slot : read_slot;
  assign current_row = egress_read ? egress_row : read_row;
  assign block_open = egress_read || (read_started && read_row != 7'd127);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((egress_here || ingress_here) && (correction_read || write_valid)))
        else $error("hard-bit macro %0d asked twice in one cycle", MACRO);
      assert (!(egress_here && ingress_here))
        else $error("hard-bit macro %0d read and written by the stream together", MACRO);
      assert (!(correction_read && write_valid))
        else $error("hard-bit macro %0d correction read and write together", MACRO);
      assert (!(egress_here && pop && head_valid))
        else $error("hard-bit macro %0d queue popped in an egress read", MACRO);
      for (int i = 0; i < PUSHES; i++) begin
        logic [6:0] pushed_column;
        logic [6:0] pushed_row;
        logic [2:0] pushed_slot;
        {pushed_column, pushed_row, pushed_slot} = locate({group_data[i / 4], push_data[i]});
        assert (!(pushed[i] && pushed_open && pushed_slot == pushed_current_slot && pushed_row <= pushed_current_row))
          else $error("correction for slot %0d row %0d after egress read it", pushed_slot, pushed_row);
      end
    end
  end

  // The data of a push come a cycle after it, so the check above holds them against the egress
  // progress of the push cycle.
  logic [PUSHES-1:0] pushed;
  logic              pushed_open;
  logic [2:0]        pushed_current_slot;
  logic [6:0]        pushed_current_row;

  always_ff @(posedge clk) begin
    for (int i = 0; i < PUSHES; i++) begin
      pushed[i] <= !rst && push_valid[i] && group_enable[i / 4];
    end
    pushed_open <= block_open;
    pushed_current_slot <= current_slot;
    pushed_current_row <= current_row;
  end

endmodule
