// AHB-Lite register slave on hclk, with the control and snapshot crossings to the core and the counters.
module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        running,
  input  logic        decode_start,
  input  logic [15:0] decode_block,
  output logic        dec_enable,
  output logic        trial_enable,
  output logic        veto_enable,
  output logic        reversal_enable,
  output logic [2:0]  threshold,
  input  logic [4:0]  corr_bits_add,
  input  logic [2:0]  conflicts_add,
  input  logic [2:0]  stale_add,
  input  logic [2:0]  room_add,
  input  logic        reversals_add,
  input  logic        sync_errors_add,
  input  logic        blocks_add
);

  localparam logic [6:0] CTRL_RESET = 7'h2F;
  localparam int COUNTERS = 7;

  // Register word index (address bits 5:2)
  localparam logic [3:0] INDEX_CTRL = 4'd0;
  localparam logic [3:0] INDEX_STATUS = 4'd1;
  localparam logic [3:0] INDEX_SNAP = 4'd2;
  localparam logic [3:0] INDEX_FIRST_COUNTER = 4'd4;
  localparam logic [3:0] INDEX_LAST_COUNTER = 4'd10;

  // CORE SIDE COUNTERS
  // Increments are registered first, so a count reaches its counter one cycle late.
  logic [4:0] corr_bits_step;
  logic [2:0] conflicts_step;
  logic [2:0] stale_step;
  logic [2:0] room_step;
  logic       reversals_step;
  logic       sync_errors_step;
  logic       blocks_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_bits_step <= 5'd0;
      conflicts_step <= 3'd0;
      stale_step <= 3'd0;
      room_step <= 3'd0;
      reversals_step <= 1'b0;
      sync_errors_step <= 1'b0;
      blocks_step <= 1'b0;
    end else begin
      corr_bits_step <= corr_bits_add;
      conflicts_step <= conflicts_add;
      stale_step <= stale_add;
      room_step <= room_add;
      reversals_step <= reversals_add;
      sync_errors_step <= sync_errors_add;
      blocks_step <= blocks_add;
    end
  end

  logic [COUNTERS-1:0][4:0]  counter_step;
  logic [COUNTERS-1:0][31:0] counter;

  assign counter_step[0] = corr_bits_step;
  assign counter_step[1] = {2'd0, conflicts_step};
  assign counter_step[2] = {2'd0, stale_step};
  assign counter_step[3] = {2'd0, room_step};
  assign counter_step[4] = {4'd0, reversals_step};
  assign counter_step[5] = {4'd0, sync_errors_step};
  assign counter_step[6] = {4'd0, blocks_step};

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        counter[i] <= 32'd0;
      end else begin
        counter[i] <= counter[i] + 32'(counter_step[i]);
      end
    end
  end

  // CORE SIDE SNAPSHOT
  // The copy is taken when the synchronized request rises and stays until the next one, so the
  // bus side may load it whenever the synchronized acknowledge is up.
  logic snapshot_request;        // hclk domain
  logic snapshot_request_core;
  logic snapshot_acknowledge;
  logic snapshot_take;

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) snapshot_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (snapshot_request),
    .q   (snapshot_request_core)
  );

  assign snapshot_take = snapshot_request_core & ~snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_request_core;
    end
  end

  logic                      snapshot_clock;
  logic [COUNTERS-1:0][31:0] snapshot;

  clock_gate snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= counter;
  end

  // CORE SIDE CONTROLS
  // A value is applied at the start of a decode period, or at once before the stream runs, and
  // acknowledged with the block number at which it took effect. The block number has no reset: the bus
  // side loads it while the synchronized acknowledge is up, which a core reset ends, so it changes
  // only when a value is applied.
  logic        control_request;        // hclk domain
  logic [6:0]  control_transfer;       // hclk domain, stable while the request is up
  logic        control_request_core;
  logic        control_acknowledge;
  logic [15:0] control_block;
  logic        control_apply;

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) control_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (control_request),
    .q   (control_request_core)
  );

  assign control_apply = control_request_core & ~control_acknowledge & (decode_start | ~running);

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_enable <= CTRL_RESET[0];
      trial_enable <= CTRL_RESET[1];
      veto_enable <= CTRL_RESET[2];
      reversal_enable <= CTRL_RESET[3];
      threshold <= CTRL_RESET[6:4];
      control_acknowledge <= 1'b0;
    end else begin
      if (control_apply) begin
        dec_enable <= control_transfer[0];
        trial_enable <= control_transfer[1];
        veto_enable <= control_transfer[2];
        reversal_enable <= control_transfer[3];
        threshold <= control_transfer[6:4];
        control_acknowledge <= 1'b1;
        control_block <= running ? decode_block : 16'd0;
      end else if (!control_request_core) begin
        control_acknowledge <= 1'b0;
      end
    end
  end

  // BUS SIDE SYNCHRONIZERS
  // These three have no bus reset, so right after hresetn they already show the core's real state
  // and no handshake restarts against a stale acknowledge.
  logic core_in_reset;
  logic control_acknowledge_bus;
  logic snapshot_acknowledge_bus;

  sync_cell #(
    .RESET_VALUE (1'b1)
  ) core_reset_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (rst),
    .q   (core_in_reset)
  );

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) control_acknowledge_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (control_acknowledge),
    .q   (control_acknowledge_bus)
  );

  sync_cell #(
    .RESET_VALUE (1'b0)
  ) snapshot_acknowledge_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_bus)
  );

  // ADDRESS PHASE
  logic       transfer;
  logic [3:0] index;
  logic       mapped;
  logic       legal;

  assign transfer = hsel & htrans[1] & hready;
  assign index = haddr[5:2];
  assign mapped = (haddr[11:6] == 6'd0) & (haddr[1:0] == 2'd0)
                  & ((index <= INDEX_SNAP) | ((index >= INDEX_FIRST_COUNTER) & (index <= INDEX_LAST_COUNTER)));
  assign legal = mapped & (hsize == 3'd2);

  // DATA PHASE
  logic       read_phase;
  logic [3:0] read_index;
  logic       ctrl_write_phase;
  logic       error_first;
  logic       error_second;
  logic       snapshot_wait;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_phase <= 1'b0;
      read_index <= 4'd0;
      ctrl_write_phase <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
      if (hreadyout) begin
        read_phase <= transfer & legal & ~hwrite;
        read_index <= index;
        ctrl_write_phase <= transfer & legal & hwrite & (index == INDEX_CTRL);
        error_first <= transfer & ~legal;
      end else begin
        error_first <= 1'b0;
      end
    end
  end

  assign hreadyout = ~(error_first | snapshot_wait);
  assign hresp = error_first | error_second;

  // CTRL AND ITS CROSSING
  // A new value waits in ctrl_pending until the crossing is idle, so the core ends with the last value
  // written. While the core is in reset the value is held and sent again once the reset has ended.
  // The request and the transfer word have no bus reset: a request that is up when hresetn falls stays
  // up with its word until the core acknowledges it, so the core only ever loads a whole word that is
  // stable while it can see the request. Only a core reset, during which the core cannot see it, ends a
  // request early. The reset value that hresetn writes to CTRL is sent once the crossing is idle.
  logic [6:0]  ctrl;
  logic        ctrl_pending;
  logic [15:0] ctrl_block;
  logic        control_idle;
  logic        control_send;

  assign control_idle = ~control_request & ~control_acknowledge_bus;
  assign control_send = hresetn & control_idle & ctrl_pending & ~core_in_reset;

  always_ff @(posedge hclk) begin
    if (control_request & control_acknowledge_bus) begin
      control_request <= 1'b0;
    end else if (core_in_reset) begin
      control_request <= 1'b0;
    end else if (control_send) begin
      control_request <= 1'b1;
      control_transfer <= ctrl;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl <= CTRL_RESET;
      ctrl_pending <= 1'b1;
      ctrl_block <= 16'd0;
    end else begin
      if (control_request & control_acknowledge_bus) begin
        ctrl_block <= control_block;
      end
      if (control_send) begin
        ctrl_pending <= 1'b0;
      end
      if (core_in_reset) begin
        ctrl_pending <= 1'b1;
      end
      if (ctrl_write_phase) begin
        ctrl <= hwdata[6:0];
        ctrl_pending <= 1'b1;
      end
    end
  end

  // SNAP AND ITS CROSSING
  // A SNAP write waits in its data phase until the copy is loaded. During a core reset it ends at
  // once and the counters read 0. Like the control request, the snapshot request has no bus reset: one
  // that is up when hresetn falls runs to its acknowledge, so the core's copy never changes while the
  // bus side may load it. Such a request belongs to no SNAP write (snapshot_owned is 0): a write that
  // finds it waits for it to end and then sends a request of its own, so that its copy is taken after
  // its address phase.
  logic snapshot_start;
  logic snapshot_done;
  logic snapshot_send;
  logic snapshot_owned;
  logic copies_valid;

  assign snapshot_start = hresetn & hreadyout & transfer & legal & hwrite & (index == INDEX_SNAP);
  assign snapshot_done = snapshot_request & snapshot_acknowledge_bus;
  assign snapshot_send = hresetn & (snapshot_start | snapshot_wait) & ~snapshot_request & ~snapshot_acknowledge_bus
                         & ~core_in_reset;

  always_ff @(posedge hclk) begin
    if (snapshot_done | core_in_reset) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_send) begin
      snapshot_request <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_wait <= 1'b0;
      snapshot_owned <= 1'b0;
      copies_valid <= 1'b0;
    end else begin
      if (core_in_reset) begin
        snapshot_wait <= 1'b0;
        snapshot_owned <= 1'b0;
        copies_valid <= 1'b0;
      end else if (snapshot_done) begin
        snapshot_owned <= 1'b0;
        if (snapshot_owned) begin
          snapshot_wait <= 1'b0;
          copies_valid <= 1'b1;
        end else if (snapshot_start) begin
          snapshot_wait <= 1'b1;
        end
      end else if (snapshot_send) begin
        snapshot_wait <= 1'b1;
        snapshot_owned <= 1'b1;
      end else if (snapshot_start) begin
        snapshot_wait <= 1'b1;
      end
    end
  end

  logic                      copy_clock;
  logic [COUNTERS-1:0][31:0] copies;

  clock_gate copy_gate (
    .clk         (hclk),
    .enable      (snapshot_done),
    .test_enable (scan_en),
    .gated_clock (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copies <= snapshot;
  end

  // CHECKS
  // Each crossing's data must be stable while the side that samples it can see its qualifier: the
  // transfer word while the core's synchronized control request is up, the block number while the bus
  // side's synchronized control acknowledge is up, and the core's copy while the bus side's synchronized
  // snapshot acknowledge is up. Each register below holds the data as the sampling side saw it at its
  // previous edge, for the assertions only.
  logic [6:0]                control_transfer_seen;
  logic [15:0]               control_block_seen;
  logic [COUNTERS-1:0][31:0] snapshot_seen;

  always_ff @(posedge clk) begin
    control_transfer_seen <= control_transfer;
    if (!rst && control_request_core) begin
      assert (control_transfer == control_transfer_seen)
        else $error("ahb_regs: the CTRL transfer word changed while the core's synchronized request was up");
    end
  end

  always_ff @(posedge hclk) begin
    control_block_seen <= control_block;
    snapshot_seen <= snapshot;
    if (control_acknowledge_bus) begin
      assert (control_block == control_block_seen)
        else $error("ahb_regs: the core's block number changed while the bus side's synchronized acknowledge was up");
    end
    if (snapshot_acknowledge_bus) begin
      assert (snapshot == snapshot_seen)
        else $error("ahb_regs: the core's counter copy changed while the bus side's synchronized acknowledge was up");
    end
  end

  // READ DATA
  logic [31:0] status;

  assign status = {ctrl_block, 14'd0, ctrl_pending | control_request, core_in_reset};

  always_comb begin
    hrdata = 32'd0;
    if (read_phase) begin
      case (read_index)
        INDEX_CTRL: hrdata = {25'd0, ctrl};
        INDEX_STATUS: hrdata = status;
        INDEX_SNAP: hrdata = 32'd0;
        default: begin
          if (copies_valid & ~core_in_reset) begin
            hrdata = copies[read_index - INDEX_FIRST_COUNTER];
          end
        end
      endcase
    end
  end

endmodule
