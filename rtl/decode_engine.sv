// Decode engine of one window position, taking the first success among the base decode and the trials.
module decode_engine
  import lilyturf_pkg::*;
#(
  parameter int POSITION = 1
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        read_valid,
  input  logic [63:0] read_word,
  input  logic [3:0]  read_set,
  input  logic [6:0]  read_entry,
  input  logic        read_bank_valid,
  input  logic        dec_enable,
  input  logic        trial_enable,
  input  logic        veto_enable,
  input  logic        reversal_enable,
  input  logic [2:0]  threshold,

  output logic        decision_valid,
  output logic [3:0]  decision_set,
  output logic [6:0]  decision_entry,
  output logic [3:0]  decision_flip_valid,
  output logic [31:0] decision_flip_position,
  output logic [35:0] decision_flips_next,          // next state of {decision_flip_valid, decision_flip_position}
  output logic [16:0] decision_syndrome,
  output logic [17:0] decision_correction,
  output logic [1:0]  decision_trial,
  output logic        decision_veto_enable,
  output logic        decision_reversal_enable,
  output logic [2:0]  decision_threshold
);

  // TYPES
  typedef struct packed {
    logic [3:0]  set;
    logic [6:0]  entry;
    logic [16:0] syndrome;
    logic        veto_enable;
    logic        reversal_enable;
    logic [2:0]  threshold;
  } carry_t;

  typedef struct packed {
    logic       trial_enable;
    logic       mark1_valid;
    logic [7:0] mark1;
    logic       mark2_valid;
    logic [7:0] mark2;
  } marks_t;

  typedef struct packed {
    logic        success;
    logic [3:0]  flip_valid;
    logic [31:0] flip_position;
    logic [17:0] correction;
    logic [1:0]  trial;
  } attempt_t;

  // Sort keys put invalid entries last, with position zero.
  localparam logic [8:0] NO_KEY = 9'h100;

  // FUNCTIONS
  function automatic logic [8:0] sort_key(input logic valid, input logic [7:0] position);
    return {!valid, position & {8{valid}}};
  endfunction

  // Stable merge of two sorted key pairs, ties taken from the first pair.
  function automatic logic [35:0] merge_keys(
    input logic [8:0] first_low,
    input logic [8:0] first_high,
    input logic [8:0] second_low,
    input logic [8:0] second_high
  );
    logic [8:0] first [2];
    logic [8:0] second [2];
    logic       second_before [2][2];
    logic [1:0] first_rank [2];
    logic [1:0] second_rank [2];
    logic [35:0] merged;

    first[0] = first_low;
    first[1] = first_high;
    second[0] = second_low;
    second[1] = second_high;

    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        second_before[i][j] = second[j] < first[i];
      end
    end

    first_rank[0] = 2'(second_before[0][0]) + 2'(second_before[0][1]);
    first_rank[1] = 2'd1 + 2'(second_before[1][0]) + 2'(second_before[1][1]);
    second_rank[0] = 2'(!second_before[0][0]) + 2'(!second_before[1][0]);
    second_rank[1] = 2'd1 + 2'(!second_before[0][1]) + 2'(!second_before[1][1]);

    merged = '0;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 2; i++) begin
        if (first_rank[i] == 2'(k)) begin
          merged[9*k +: 9] = merged[9*k +: 9] | first[i];
        end
        if (second_rank[i] == 2'(k)) begin
          merged[9*k +: 9] = merged[9*k +: 9] | second[i];
        end
      end
    end
    return merged;
  endfunction

  // Judge one attempt from its core answer and its flipped set.
  function automatic attempt_t judge(
    input logic        allowed,
    input logic        decoded,
    input logic [1:0]  error_valid,
    input logic [15:0] error_positions,
    input logic [8:0]  flip_low,
    input logic [8:0]  flip_high,
    input logic [1:0]  trial
  );
    attempt_t    attempt;
    logic [8:0]  error_key [2];
    logic [35:0] merged;

    error_key[0] = sort_key(error_valid[0], error_positions[7:0]);
    error_key[1] = sort_key(error_valid[1], error_positions[15:8]);

    merged = merge_keys(flip_low, flip_high, error_key[0], error_key[1]);

    attempt.success = allowed && decoded;
    for (int k = 0; k < 4; k++) begin
      attempt.flip_valid[k] = !merged[9*k + 8];
      attempt.flip_position[8*k +: 8] = merged[9*k +: 8];
    end
    attempt.correction = {error_valid[1], error_key[1][7:0], error_valid[0], error_key[0][7:0]};
    attempt.trial = trial;
    return attempt;
  endfunction

  // Some decoded position inside the flipped set of a trial.
  function automatic logic overlaps(
    input logic [1:0]  error_valid,
    input logic [15:0] error_positions,
    input logic [8:0]  flip_low,
    input logic [8:0]  flip_high
  );
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (error_valid[i] && !flip_low[8] && error_positions[8*i +: 8] == flip_low[7:0]) begin
        hit = 1'b1;
      end
      if (error_valid[i] && !flip_high[8] && error_positions[8*i +: 8] == flip_high[7:0]) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // VALID PIPELINE
  logic       live_read;
  logic [8:2] stage_valid;   // bit k: a live read is in cycle R+k

  assign live_read = read_valid && read_bank_valid && dec_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:2], live_read};
    end
  end

  // WORD REGISTER (R+1)
  carry_t     stage2_carry;
  logic       stage2_trial_enable;
  logic       stage2_mark1_valid;
  logic [7:0] stage2_mark1;
  logic       stage2_mark2_valid;
  logic [7:0] stage2_mark2;

  always_ff @(posedge clk) begin
    if (live_read) begin
      stage2_carry.set <= read_set;
      stage2_carry.entry <= read_entry;
      stage2_carry.syndrome <= read_word[16:0];
      stage2_carry.veto_enable <= veto_enable;
      stage2_carry.reversal_enable <= reversal_enable;
      stage2_carry.threshold <= threshold;
      stage2_trial_enable <= trial_enable;
      stage2_mark1_valid <= read_word[25];
      stage2_mark1 <= read_word[24:17];
      stage2_mark2_valid <= read_word[34];
      stage2_mark2 <= read_word[33:26];
    end
  end

  // SYNDROME FORMING (R+2 AND R+3)
  // One column table serves both marks, mark 1 in R+2 and mark 2 in R+3, while the word register holds.
  logic        table_valid;
  logic [7:0]  table_mark;
  logic [16:0] table_column;

  assign table_valid = stage_valid[2] ? stage2_mark1_valid : stage2_mark2_valid;
  assign table_mark = stage_valid[2] ? stage2_mark1 : stage2_mark2;
  assign table_column = check_column(table_mark) & {17{table_valid}};

  // STAGE REGISTERS (R+3 TO R+8)
  carry_t stage4_carry;
  marks_t stage4_marks;
  carry_t stage6_carry;
  marks_t stage6_marks;
  marks_t stage8_marks;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      stage4_carry <= stage2_carry;
      stage4_marks <= '{stage2_trial_enable, stage2_mark1_valid, stage2_mark1, stage2_mark2_valid, stage2_mark2};
    end
    if (stage_valid[5]) begin
      stage6_carry <= stage4_carry;
      stage6_marks <= stage4_marks;
    end
    if (stage_valid[7]) begin
      stage8_marks <= stage6_marks;
    end
  end

  // BDD CORES (R+3 AND R+4 IN, R+7 AND R+8 OUT)
  logic [NUM_CORES-1:0][16:0] core_syndrome;
  logic [NUM_CORES-1:0]       core_decoded;
  logic [NUM_CORES-1:0][1:0]  core_error_valid;
  logic [NUM_CORES-1:0][15:0] core_error_positions;

  if (NUM_CORES == 1) begin : one_core
    logic [16:0] mark1_syndrome;

    always_ff @(posedge clk) begin
      if (stage_valid[2]) begin
        core_syndrome[0] <= stage2_carry.syndrome;
        mark1_syndrome <= stage2_carry.syndrome ^ table_column;
      end else if (stage_valid[3]) begin
        core_syndrome[0] <= mark1_syndrome ^ table_column;
      end
    end
  end else begin : two_cores
    // Core 1 keeps the mark 1 syndrome from R+3 and adds mark 2 for R+4.
    always_ff @(posedge clk) begin
      if (stage_valid[2]) begin
        core_syndrome[0] <= stage2_carry.syndrome;
        core_syndrome[1] <= stage2_carry.syndrome ^ table_column;
      end else if (stage_valid[3]) begin
        core_syndrome[0] <= stage2_carry.syndrome ^ table_column;
        core_syndrome[1] <= core_syndrome[1] ^ table_column;
      end
    end
  end

  for (genvar c = 0; c < NUM_CORES; c++) begin : cores
    bdd_core core (
      .clk             (clk),
      .syndrome        (core_syndrome[c]),
      .decoded         (core_decoded[c]),
      .error_valid     (core_error_valid[c]),
      .error_positions (core_error_positions[c])
    );
  end

  // FIRST PAIR (R+7)
  // Trials skip the mark-valid and overlap rules. A trial on an invalid mark repeats an attempt that
  // has failed, and a decoded position inside the flipped set means the base decode had succeeded.
  attempt_t base_attempt;
  attempt_t first_choice;
  attempt_t first_attempt;

  assign base_attempt = judge(1'b1, core_decoded[0], core_error_valid[0], core_error_positions[0], NO_KEY, NO_KEY, 2'b00);

  if (NUM_CORES == 1) begin : one_core_first
    assign first_choice = base_attempt;
  end else begin : two_cores_first
    logic [8:0] mark1_key;
    attempt_t   mark1_attempt;

    assign mark1_key = sort_key(stage6_marks.mark1_valid, stage6_marks.mark1);
    assign mark1_attempt = judge(stage6_marks.trial_enable, core_decoded[1], core_error_valid[1], core_error_positions[1], mark1_key, NO_KEY, 2'b01);
    assign first_choice = base_attempt.success ? base_attempt : mark1_attempt;

    always_ff @(posedge clk) begin
      if (!rst && stage_valid[7] && !base_attempt.success && core_decoded[1]) begin
        assert (!overlaps(core_error_valid[1], core_error_positions[1], mark1_key, NO_KEY));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      first_attempt <= first_choice;
    end
  end

  // SECOND PAIR AND CHOICE (R+8)
  logic [8:0] mark1_late_key;
  logic [8:0] mark2_late_key;
  attempt_t   second_choice;

  assign mark1_late_key = sort_key(stage8_marks.mark1_valid, stage8_marks.mark1);
  assign mark2_late_key = sort_key(stage8_marks.mark2_valid, stage8_marks.mark2);

  if (NUM_CORES == 1) begin : one_core_second
    attempt_t trial_attempt;

    assign trial_attempt = judge(stage8_marks.trial_enable, core_decoded[0], core_error_valid[0], core_error_positions[0], mark1_late_key, mark2_late_key, {stage8_marks.mark2_valid, stage8_marks.mark1_valid});
    assign second_choice = first_attempt.success ? first_attempt : trial_attempt;

    always_ff @(posedge clk) begin
      if (!rst && stage_valid[8] && !first_attempt.success && core_decoded[0]) begin
        assert (!overlaps(core_error_valid[0], core_error_positions[0], mark1_late_key, mark2_late_key));
      end
    end
  end else begin : two_cores_second
    attempt_t mark2_attempt;
    attempt_t both_attempt;

    assign mark2_attempt = judge(stage8_marks.trial_enable, core_decoded[0], core_error_valid[0], core_error_positions[0], mark2_late_key, NO_KEY, 2'b10);
    assign both_attempt = judge(stage8_marks.trial_enable, core_decoded[1], core_error_valid[1], core_error_positions[1], mark1_late_key, mark2_late_key, 2'b11);

    always_comb begin
      if (first_attempt.success) begin
        second_choice = first_attempt;
      end else if (mark2_attempt.success) begin
        second_choice = mark2_attempt;
      end else begin
        second_choice = both_attempt;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst && stage_valid[8] && !first_attempt.success) begin
        assert (!core_decoded[0] || !overlaps(core_error_valid[0], core_error_positions[0], mark2_late_key, NO_KEY));
        assert (!core_decoded[1] || !overlaps(core_error_valid[1], core_error_positions[1], mark1_late_key, mark2_late_key));
      end
    end
  end

  // DECISION REGISTERS (R+9)
  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= stage_valid[8] && second_choice.success;
    end
  end

  // Carried fields load one cycle early and hold for two, because reads come at most every other cycle.
  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      decision_set <= stage6_carry.set;
      decision_entry <= stage6_carry.entry;
      decision_syndrome <= stage6_carry.syndrome;
      decision_veto_enable <= stage6_carry.veto_enable;
      decision_reversal_enable <= stage6_carry.reversal_enable;
      decision_threshold <= stage6_carry.threshold;
    end
    if (stage_valid[8]) begin
      decision_flip_valid <= second_choice.flip_valid;
      decision_flip_position <= second_choice.flip_position;
      decision_correction <= second_choice.correction;
      decision_trial <= second_choice.trial;
    end
  end

  assign decision_flips_next = stage_valid[8] ? {second_choice.flip_valid, second_choice.flip_position} : {decision_flip_valid, decision_flip_position};

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (NUM_CORES == 1 || NUM_CORES == 2);
      assert (!(live_read && stage_valid[2]));
    end
  end

  // The merges take the marks as a sorted pair, which the builder guarantees.
  always_ff @(posedge clk) begin
    if (!rst && stage_valid[2] && stage2_mark2_valid) begin
      assert (stage2_mark1_valid && stage2_mark1 < stage2_mark2);
    end
  end

  for (genvar c = 0; c < NUM_CORES; c++) begin : core_checks
    always_ff @(posedge clk) begin
      if (!rst && (stage_valid[7] || stage_valid[8]) && core_decoded[c]) begin
        assert (core_error_valid[c][0] || !core_error_valid[c][1]);
        assert (!core_error_valid[c][1] || core_error_positions[c][7:0] < core_error_positions[c][15:8]);
      end
    end
  end

endmodule
