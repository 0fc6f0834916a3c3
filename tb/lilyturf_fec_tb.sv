module lilyturf_fec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS AND CONSTANTS
  localparam int MAX_CYCLES = 262144;
  localparam int MAX_EVENT_WORDS = 16385;
  localparam int MAX_META_WORDS = 4096;
  localparam int BLOCK_CYCLES = 256;
  localparam int STREAM_WIDTH = 64;
  localparam int START_DELAY_EDGES = 3;           // rx_start counts from the third clk edge after rst_n rises
  localparam int RESET_EDGES = 3;                 // the core is in reset at most three clk edges after rst_n falls
  localparam int SCAN_START_DELAY_EDGES = 1;      // in scan mode rst_n reaches the core without the synchronizer
  localparam int SCAN_RESET_EDGES = 1;
  localparam int MISSING_SLACK_CYCLES = 128;
  localparam int HCLK_PERIOD_PS = 2500;
  localparam int CLK_SAMPLE_LEAD_PS = 50;
  localparam int HCLK_SAMPLE_LEAD_PS = 100;
  localparam int POWER_ON_BUS_RESET_CYCLES = 4;
  localparam int BUS_WAIT_LIMIT = 64;
  localparam int PROBE_GAP_CYCLES = 128;
  localparam int WATCHDOG_MARGIN_CYCLES = 4096;
  localparam int MISMATCH_LIMIT = 5;
  localparam int ERROR_PRINT_LIMIT = 20;

  localparam logic [31:0] EVENT_WRITE = 32'd1;
  localparam logic [31:0] EVENT_READ = 32'd2;
  localparam logic [31:0] EVENT_READ_BLOCK = 32'd3;
  localparam logic [31:0] EVENT_BUS_RESET = 32'd4;
  localparam logic [31:0] EVENT_SNAPSHOT = 32'd6;
  localparam logic [31:0] EVENT_SNAPSHOT_BUS_RESET = 32'd7;
  localparam logic [31:0] END_OF_EVENTS = 32'hFFFF_FFFF;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_SNAP = 12'h008;
  localparam logic [11:0] ADDRESS_HOLE = 12'h00C;
  localparam logic [11:0] ADDRESS_TOP = 12'hFFC;
  localparam logic [31:0] CTRL_RESET_VALUE = 32'h0000_002F;
  localparam logic [31:0] CTRL_FIELD_MASK = 32'h0000_007F;
  localparam logic [31:0] CTRL_BLOCK_MASK = 32'hFFFF_0000;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_MALFORMED = 2;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_start = 1'b0;
  logic [63:0] rx_data = '0;
  logic [63:0] rx_mark = '0;
  wire [63:0] tx_data;
  wire tx_start;
  wire tx_valid;

  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // The slice is the only slave on the bus, so its hreadyout is the bus hready.
  assign hready = hreadyout;

  lilyturf_fec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_data   (rx_data),
    .rx_mark   (rx_mark),
    .rx_start  (rx_start),
    .tx_data   (tx_data),
    .tx_start  (tx_start),
    .tx_valid  (tx_valid),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CASE DATA
  string test_name = "";
  real period_ns = 0.909;
  int period_ps;
  int clk_low_ps;
  int clk_high_ps;
  int cycle_count = 0;
  int event_count = 0;
  int meta_latency = 0;
  int meta_blocks_out = 0;

  logic [130:0] stimulus [MAX_CYCLES];
  logic [66:0] expected [MAX_CYCLES];
  logic [31:0] events [MAX_EVENT_WORDS];
  logic [31:0] meta [MAX_META_WORDS];

  // RESULTS
  int error_count = 0;
  int mismatch_count = 0;
  int compared_cycles = 0;
  int compared_valid_cycles = 0;
  int last_compared_cycle = -1;
  int first_valid_cycle = -1;
  int valid_cycles = 0;
  int valid_at_last_compare = 0;
  int blocks_in = 0;
  int blocks_out = 0;
  int latency_pairs = 0;
  int latency_min = 0;
  int latency_max = 0;
  int events_done = 0;
  int bus_reads_checked = 0;
  int bus_wait_max = 0;
  bit probe_done = 1'b0;
  bit bus_script_done = 1'b0;
  bit run_finished = 1'b0;

  // STREAM STATE
  bit previous_line_reset_n = 1'b1;
  int reset_high_lines = 0;
  int last_reset_line = -1000;
  int flush_cycle = -1;
  int reset_edges = RESET_EDGES;
  bit reset_acted = 1'b0;
  bit stream_started = 1'b0;
  int next_block_cycle = 0;
  int block_starts[$];
  bit previous_valid = 1'b0;

  logic [31:0] ctrl_shadow = CTRL_RESET_VALUE;

  // REPORTING
  // Print nothing once the verdict is out, because the simulator completes the time step after $finish.
  function automatic void report_error(string message);
    if (run_finished)
      return;
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR %s", message);
  endfunction

  function automatic void finish_run(string reason);
    if (run_finished)
      return;
    if (reason != "")
      report_error(reason);
    run_finished = 1'b1;

    if (reason == "" && latency_pairs > 0)
      $display("FIGURE latency_cycles %0d", latency_max);

    if (reason == "" && test_name == "workload" && first_valid_cycle >= 0 && last_compared_cycle >= first_valid_cycle) begin
      $display("FIGURE bits_per_cycle %0.3f",
               real'(STREAM_WIDTH) * real'(valid_at_last_compare) / real'(last_compared_cycle - first_valid_cycle + 1));
      $display("FIGURE steady_start_ns %0.3f", real'(first_valid_cycle) * real'(period_ps) / 1000.0);
      $display("FIGURE steady_end_ns %0.3f", real'(last_compared_cycle + 1) * real'(period_ps) / 1000.0);
    end

    $display("CASE %s cycles %0d compared %0d compared_valid %0d mismatches %0d blocks_in %0d blocks_out %0d latency_pairs %0d latency_min %0d latency_max %0d bus_events %0d/%0d bus_reads %0d bus_wait_max %0d error_probe %0d errors %0d",
             test_name, cycle_count, compared_cycles, compared_valid_cycles, mismatch_count, blocks_in, blocks_out,
             latency_pairs, latency_min, latency_max, events_done, event_count, bus_reads_checked, bus_wait_max,
             probe_done, error_count);

    if (error_count == 0 && compared_cycles > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // FILE HELPERS
  function automatic int count_lines(string path);
    int handle;
    int lines;
    string text;

    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;

    lines = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() > 1 || (text.len() == 1 && text != "\n"))
        lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  function automatic string load_case();
    string folder;
    int lines;

    folder = {"tests/cases/", test_name, "/"};

    // META
    lines = count_lines({folder, "meta.hex"});
    if (lines < 4 || lines > MAX_META_WORDS)
      return $sformatf("%smeta.hex missing or malformed (%0d lines)", folder, lines);
    $readmemh({folder, "meta.hex"}, meta);
    cycle_count = int'(meta[0]);
    event_count = int'(meta[1]);
    meta_latency = int'(meta[2]);
    meta_blocks_out = int'(meta[3]);
    if (cycle_count <= 0 || cycle_count > MAX_CYCLES)
      return $sformatf("meta.hex gives %0d cycles, the bench holds 1 to %0d", cycle_count, MAX_CYCLES);
    if (4 * event_count + 1 > MAX_EVENT_WORDS)
      return $sformatf("meta.hex gives %0d events, the bench holds %0d", event_count, (MAX_EVENT_WORDS - 1) / 4);
    if (meta_latency <= 0)
      return $sformatf("meta.hex gives latency %0d", meta_latency);

    // STREAM FILES
    lines = count_lines({folder, "stimulus.hex"});
    if (lines != cycle_count)
      return $sformatf("stimulus.hex has %0d lines, meta.hex gives %0d cycles", lines, cycle_count);
    lines = count_lines({folder, "expected.hex"});
    if (lines != cycle_count)
      return $sformatf("expected.hex has %0d lines, meta.hex gives %0d cycles", lines, cycle_count);
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, expected);

    // BUS SCRIPT
    lines = count_lines({folder, "events.hex"});
    if (lines != 4 * event_count + 1)
      return $sformatf("events.hex has %0d lines, meta.hex gives %0d events", lines, event_count);
    $readmemh({folder, "events.hex"}, events);
    if (events[4 * event_count] != END_OF_EVENTS)
      return "events.hex does not end with the end word";
    for (int index = 0; index < event_count; index++) begin
      if (events[4 * index] >= 32'(cycle_count))
        return $sformatf("event %0d starts at cycle %0d, after the case ends", index, events[4 * index]);
    end
    return "";
  endfunction

  function automatic int current_cycle();
    longint now_ps;

    now_ps = longint'($floor($realtime * 1000.0 + 0.5));
    return int'(now_ps / longint'(period_ps));
  endfunction

  // CLOCKS
  task automatic core_clock();
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  endtask

  task automatic bus_clock();
    forever begin
      #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
      hclk = 1'b1;
      #(real'(HCLK_PERIOD_PS - HCLK_PERIOD_PS / 2) / 1000.0);
      hclk = 1'b0;
    end
  endtask

  task automatic watchdog();
    #(real'(cycle_count + WATCHDOG_MARGIN_CYCLES) * real'(period_ps) / 1000.0);
    finish_run($sformatf("watchdog: %0d cycles past the end of the case, bus script at event %0d of %0d",
                         WATCHDOG_MARGIN_CYCLES, events_done, event_count));
  endtask

  // STREAM CHECKS
  function automatic void track_input(int cycle);
    logic line_reset_n;
    logic line_start;
    logic scan_line;

    line_reset_n = stimulus[cycle][129];
    line_start = stimulus[cycle][128];
    scan_line = stimulus[cycle][130];

    if (!line_reset_n) begin
      if (previous_line_reset_n) begin
        reset_edges = scan_line ? SCAN_RESET_EDGES : RESET_EDGES;
        flush_cycle = cycle + reset_edges;
      end
      previous_line_reset_n = 1'b0;
      reset_high_lines = 0;
      last_reset_line = cycle;
      stream_started = 1'b0;
      return;
    end
    previous_line_reset_n = 1'b1;
    reset_high_lines++;

    if (!stream_started && line_start && reset_high_lines >= (scan_line ? SCAN_START_DELAY_EDGES : START_DELAY_EDGES)) begin
      stream_started = 1'b1;
      next_block_cycle = cycle;
    end

    if (stream_started && cycle == next_block_cycle) begin
      block_starts.push_back(cycle);
      blocks_in++;
      next_block_cycle += BLOCK_CYCLES;
    end
  endfunction

  function automatic void compare_outputs(int cycle);
    logic [66:0] want;
    logic [65:0] got;

    want = expected[cycle];
    got = {tx_valid, tx_start, tx_data};
    if (!want[66])
      return;

    compared_cycles++;
    if (want[65])
      compared_valid_cycles++;
    last_compared_cycle = cycle;
    valid_at_last_compare = valid_cycles;

    if (got !== want[65:0] && !run_finished) begin
      mismatch_count++;
      error_count++;
      $display("MISMATCH cycle %0d expected valid %b start %b data %016h got valid %b start %b data %016h diff %016h",
               cycle, want[65], want[64], want[63:0], got[65], got[64], got[63:0], want[63:0] ^ got[63:0]);
      if (mismatch_count >= MISMATCH_LIMIT)
        finish_run($sformatf("stopped at cycle %0d after %0d output mismatches", cycle, mismatch_count));
    end
  endfunction

  function automatic void track_output(int cycle);
    int latency;
    int start_cycle;

    if (cycle == flush_cycle) begin
      block_starts.delete();
      reset_acted = 1'b1;
    end

    // Outputs are not judged before the first core reset has acted.
    if (!reset_acted)
      return;

    if (cycle >= reset_edges && !stimulus[cycle - reset_edges][129] && tx_valid !== 1'b0)
      report_error($sformatf("tx_valid is %b at cycle %0d with the core in reset", tx_valid, cycle));

    if (tx_valid !== 1'b1 && (tx_start !== 1'b0 || tx_data !== '0))
      report_error($sformatf("tx_start %b tx_data %016h while tx_valid is %b at cycle %0d", tx_start, tx_data, tx_valid, cycle));

    if (tx_valid === 1'b1 && !previous_valid && tx_start !== 1'b1)
      report_error($sformatf("tx_valid rose at cycle %0d without tx_start", cycle));

    if (tx_valid !== 1'b1 && previous_valid && cycle - last_reset_line > RESET_EDGES)
      report_error($sformatf("tx_valid fell at cycle %0d while rst_n was high", cycle));

    // FIRST VALID AND WINDOW
    if (tx_valid === 1'b1) begin
      if (first_valid_cycle < 0)
        first_valid_cycle = cycle;
      valid_cycles++;
    end

    // LATENCY PAIRS
    if (tx_valid === 1'b1 && tx_start === 1'b1) begin
      blocks_out++;
      if (block_starts.size() == 0) begin
        report_error($sformatf("tx_start at cycle %0d with no accepted block in flight", cycle));
      end
      else begin
        start_cycle = block_starts.pop_front();
        latency = cycle - start_cycle;
        if (latency_pairs == 0 || latency < latency_min)
          latency_min = latency;
        if (latency_pairs == 0 || latency > latency_max)
          latency_max = latency;
        latency_pairs++;
        if (latency != meta_latency)
          report_error($sformatf("block that started at cycle %0d left at cycle %0d, latency %0d, expected %0d",
                                 start_cycle, cycle, latency, meta_latency));
      end
    end

    // MISSING BLOCKS
    while (block_starts.size() > 0 && cycle - block_starts[0] > meta_latency + MISSING_SLACK_CYCLES) begin
      start_cycle = block_starts.pop_front();
      report_error($sformatf("block that started at cycle %0d had not left by cycle %0d", start_cycle, cycle));
    end

    previous_valid = (tx_valid === 1'b1);
  endfunction

  task automatic run_stream();
    int sample_delay_ps;

    sample_delay_ps = clk_low_ps - ((CLK_SAMPLE_LEAD_PS < clk_low_ps / 4) ? CLK_SAMPLE_LEAD_PS : clk_low_ps / 4);
    for (int cycle = 0; cycle < cycle_count && !run_finished; cycle++) begin
      {scan_mode, rst_n, rx_start, rx_mark, rx_data} = stimulus[cycle];
      track_input(cycle);

      #(real'(sample_delay_ps) / 1000.0);
      track_output(cycle);
      compare_outputs(cycle);

      @(negedge clk);
    end
  endtask

  function automatic void final_stream_checks();
    if (compared_cycles == 0)
      report_error("no cycle of the case was compared");

    foreach (block_starts[index]) begin
      if (block_starts[index] + meta_latency < cycle_count)
        report_error($sformatf("block that started at cycle %0d never left (case ends at cycle %0d)",
                               block_starts[index], cycle_count));
    end

    if (blocks_out != meta_blocks_out)
      report_error($sformatf("%0d blocks left with tx_start, meta.hex expects %0d", blocks_out, meta_blocks_out));

    if (blocks_in > 0 && latency_pairs == 0)
      report_error("blocks were accepted but no latency was measured");

    if (test_name == "workload") begin
      if (first_valid_cycle < 0 || last_compared_cycle < first_valid_cycle)
        report_error("workload has no steady window");
      else if (valid_at_last_compare != last_compared_cycle - first_valid_cycle + 1)
        report_error($sformatf("workload delivered %0d valid cycles in a window of %0d", valid_at_last_compare,
                               last_compared_cycle - first_valid_cycle + 1));
    end
  endfunction

  // BUS MASTER
  task automatic bus_sample();
    #(real'(HCLK_PERIOD_PS / 2 - HCLK_SAMPLE_LEAD_PS) / 1000.0);
  endtask

  // Each transfer starts and ends at a falling hclk edge, so the inputs settle half a period before the slave samples them.
  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data, output int response);
    int waits;
    bit error_cycle;
    bit error_before;

    // ADDRESS PHASE
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
    waits = 0;
    bus_sample();
    while (hready !== 1'b1) begin
      waits++;
      if (waits > BUS_WAIT_LIMIT)
        finish_run($sformatf("bus address phase at 0x%03h waited more than %0d hclk cycles", address, BUS_WAIT_LIMIT));
      @(negedge hclk);
      bus_sample();
    end
    @(negedge hclk);

    // DATA PHASE
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    haddr = '0;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hwdata = write ? write_data : '0;
    error_cycle = 1'b0;
    error_before = 1'b0;
    bus_sample();
    while (hreadyout !== 1'b1) begin
      error_before = error_before | error_cycle;
      error_cycle = (hresp === 1'b1);
      waits++;
      if (waits > BUS_WAIT_LIMIT)
        finish_run($sformatf("bus transfer at 0x%03h waited more than %0d hclk cycles", address, BUS_WAIT_LIMIT));
      @(negedge hclk);
      bus_sample();
    end
    read_data = hrdata;

    // RESPONSE
    if (hresp === 1'b0 && !error_cycle && !error_before)
      response = RESPONSE_OKAY;
    else if (hresp === 1'b1 && error_cycle && !error_before)
      response = RESPONSE_ERROR;
    else
      response = RESPONSE_MALFORMED;
    if (waits > bus_wait_max)
      bus_wait_max = waits;

    @(negedge hclk);
    hwdata = '0;
  endtask

  task automatic bus_reset(int cycles);
    hresetn = 1'b0;
    for (int index = 0; index < cycles; index++) begin
      bus_sample();
      if (index > 0 && hreadyout !== 1'b1)
        report_error($sformatf("hreadyout is %b during hresetn at cycle %0d", hreadyout, current_cycle()));
      @(negedge hclk);
    end
    hresetn = 1'b1;
    ctrl_shadow = CTRL_RESET_VALUE;
  endtask

  // A SNAP write whose data phase is cut by hresetn: the copy it asked for is on its way when hresetn
  // falls, and must not count as a completed SNAP afterwards.
  task automatic snapshot_bus_reset(int cycles);
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr = ADDRESS_SNAP;
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    bus_sample();
    if (hready !== 1'b1)
      report_error($sformatf("bus not ready for the SNAP write before hresetn at cycle %0d", current_cycle()));
    @(negedge hclk);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    haddr = '0;
    hwrite = 1'b0;
    bus_sample();
    if (hreadyout !== 1'b0)
      report_error($sformatf("the SNAP write did not wait at cycle %0d, so hresetn cuts no SNAP", current_cycle()));
    @(negedge hclk);
    bus_reset(cycles);
  endtask

  function automatic string response_name(int response);
    case (response)
      RESPONSE_OKAY: return "OKAY";
      RESPONSE_ERROR: return "two-cycle ERROR";
      default: return "malformed response";
    endcase
  endfunction

  task automatic expect_okay(int index, string what, int response);
    if (response != RESPONSE_OKAY)
      report_error($sformatf("bus event %0d (%s) got %s, expected OKAY", index, what, response_name(response)));
  endtask

  task automatic run_event(int index);
    logic [31:0] start_cycle;
    logic [31:0] kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    int response;
    string what;

    start_cycle = events[4 * index];
    kind = events[4 * index + 1];
    address = events[4 * index + 2][11:0];
    data = events[4 * index + 3];
    what = $sformatf("kind %0d at 0x%03h from cycle %0d, started at cycle %0d", kind, address, start_cycle, current_cycle());

    case (kind)
      EVENT_WRITE: begin
        bus_transfer(1'b1, address, SIZE_WORD, data, read_data, response);
        expect_okay(index, what, response);
        if (address == ADDRESS_CTRL)
          ctrl_shadow = data & CTRL_FIELD_MASK;
      end

      EVENT_READ: begin
        bus_transfer(1'b0, address, SIZE_WORD, '0, read_data, response);
        expect_okay(index, what, response);
        bus_reads_checked++;
        if (read_data !== data)
          report_error($sformatf("bus event %0d (%s) read 0x%08h, expected 0x%08h", index, what, read_data, data));
      end

      EVENT_READ_BLOCK: begin
        bus_transfer(1'b0, address, SIZE_WORD, '0, read_data, response);
        expect_okay(index, what, response);
        bus_reads_checked++;
        if ((read_data & CTRL_BLOCK_MASK) !== data)
          report_error($sformatf("bus event %0d (%s) read 0x%08h, expected 0x%08h in bits 31:16", index, what,
                                 read_data, data));
      end

      EVENT_BUS_RESET: begin
        bus_reset((data > 0) ? int'(data) : 1);
      end

      EVENT_SNAPSHOT: begin
        bus_transfer(1'b1, ADDRESS_SNAP, SIZE_WORD, data, read_data, response);
        expect_okay(index, what, response);
      end

      EVENT_SNAPSHOT_BUS_RESET: begin
        snapshot_bus_reset((data > 0) ? int'(data) : 1);
      end

      default: begin
        report_error($sformatf("bus event %0d has unknown kind %0d", index, kind));
      end
    endcase
  endtask

  // Unmapped addresses and sizes other than a word must get the two-cycle ERROR and change nothing.
  task automatic run_error_probe();
    logic [31:0] read_data;
    int response;

    bus_transfer(1'b0, ADDRESS_HOLE, SIZE_WORD, '0, read_data, response);
    if (response != RESPONSE_ERROR)
      report_error($sformatf("read of unmapped 0x%03h got %s", ADDRESS_HOLE, response_name(response)));

    bus_transfer(1'b1, ADDRESS_TOP, SIZE_WORD, 32'hFFFF_FFFF, read_data, response);
    if (response != RESPONSE_ERROR)
      report_error($sformatf("write of unmapped 0x%03h got %s", ADDRESS_TOP, response_name(response)));

    bus_transfer(1'b1, ADDRESS_CTRL, SIZE_BYTE, ~ctrl_shadow, read_data, response);
    if (response != RESPONSE_ERROR)
      report_error($sformatf("byte write of CTRL got %s", response_name(response)));

    bus_transfer(1'b0, ADDRESS_CTRL, SIZE_HALF, '0, read_data, response);
    if (response != RESPONSE_ERROR)
      report_error($sformatf("halfword read of CTRL got %s", response_name(response)));

    bus_transfer(1'b0, ADDRESS_CTRL, SIZE_WORD, '0, read_data, response);
    if (response != RESPONSE_OKAY)
      report_error($sformatf("word read of CTRL after the error probe got %s", response_name(response)));
    else if (read_data !== ctrl_shadow)
      report_error($sformatf("CTRL reads 0x%08h after the error probe, expected 0x%08h", read_data, ctrl_shadow));

    probe_done = 1'b1;
  endtask

  task automatic wait_for_cycle(int target);
    while (current_cycle() < target) begin
      if (!probe_done && target - current_cycle() >= PROBE_GAP_CYCLES)
        run_error_probe();
      else
        @(negedge hclk);
    end
  endtask

  task automatic run_bus_script();
    // POWER-ON BUS RESET
    hresetn = 1'b0;
    repeat (POWER_ON_BUS_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    ctrl_shadow = CTRL_RESET_VALUE;

    // EVENTS
    for (int index = 0; index < event_count; index++) begin
      wait_for_cycle(int'(events[4 * index]));
      run_event(index);
      events_done++;
    end

    if (!probe_done && cycle_count - current_cycle() >= PROBE_GAP_CYCLES)
      run_error_probe();
    bus_script_done = 1'b1;
  endtask

  // MAIN
  function automatic string start_run();
    if (!$value$plusargs("test=%s", test_name))
      return "no +test=NAME given";
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("NOTE no +period_ns given, clk runs at %0.3f ns", period_ns);
    period_ps = int'($floor(period_ns * 1000.0 + 0.5));
    if (period_ps < 8)
      return $sformatf("+period_ns=%f is too short", period_ns);
    clk_low_ps = period_ps / 2;
    clk_high_ps = period_ps - clk_low_ps;
    return load_case();
  endfunction

  initial begin
    string problem;

    problem = start_run();
    if (problem != "") begin
      finish_run(problem);
    end
    else begin
      $display("CASE %s loaded: %0d cycles, %0d bus events, latency %0d, %0d blocks out, clk %0d ps",
               test_name, cycle_count, event_count, meta_latency, meta_blocks_out, period_ps);

      fork
        core_clock();
        bus_clock();
        watchdog();
        run_bus_script();
      join_none

      run_stream();
      wait (bus_script_done);

      final_stream_checks();
      if (!probe_done)
        report_error("the bus error probe found no idle gap in the bus script");
      finish_run("");
    end
  end

endmodule
