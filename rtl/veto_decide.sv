// V2 decision chain of the veto: the outcome of each position of a batch from its registered fits.
// The veto has one of these for its flags and one for its queues and reversal, so that each can lie
// beside the logic it drives.
module veto_decide #(
  parameter int POSITIONS = 4,
  parameter int HISTORIES = 64
) (
  input  logic [POSITIONS-1:0]                 effective,          // 0 outside V2
  input  logic [POSITIONS-1:0]                 conflict,
  input  logic [POSITIONS-1:0]                 reversal_request,
  input  logic [POSITIONS-1:0]                 target_upper,
  input  logic [POSITIONS-1:0][HISTORIES-1:0]  add_fit,
  input  logic [POSITIONS-1:0][HISTORIES-1:0]  lower_reserve_fit,
  input  logic [POSITIONS-1:0][HISTORIES-1:0]  upper_reserve_fit,
  output logic [POSITIONS-1:0]                 accepted,
  output logic [POSITIONS-1:0]                 room_rejected,
  output logic [POSITIONS-1:0]                 conflict_rejected,
  output logic [POSITIONS-1:0]                 reversal_admitted,
  output logic [POSITIONS-1:0]                 reversal_refused
);

  // Decisions are taken in position order. The outcome of each is first found from registers alone
  // for every outcome of the earlier positions, and each decision then narrows the tables of the
  // later ones by its own outcome, so that the chain costs one select per position.
  always_comb begin
    logic [POSITIONS-1:0][HISTORIES-1:0] accept_table;
    logic [POSITIONS-1:0][HISTORIES-1:0] reverse_table;
    for (int p = 0; p < POSITIONS; p++) begin
      for (int h = 0; h < HISTORIES; h++) begin
        logic fits_reserve;
        fits_reserve = target_upper[p] ? upper_reserve_fit[p][h] : lower_reserve_fit[p][h];
        accept_table[p][h] = effective[p] && !conflict[p] && add_fit[p][h];
        reverse_table[p][h] = effective[p] && reversal_request[p] && fits_reserve;
      end
    end

    for (int q = 0; q < POSITIONS; q++) begin
      logic [1:0] outcome;
      accepted[q] = accept_table[q][0];
      reversal_admitted[q] = reverse_table[q][0];
      outcome = reversal_admitted[q] ? {1'b1, target_upper[q]} : {1'b0, accepted[q]};
      for (int p = q + 1; p < POSITIONS; p++) begin
        for (int h = 0; h < HISTORIES / 4; h++) begin
          accept_table[p][h] = accept_table[p][4*h + int'(outcome)];
          reverse_table[p][h] = reverse_table[p][4*h + int'(outcome)];
        end
      end
    end

    for (int p = 0; p < POSITIONS; p++) begin
      room_rejected[p] = effective[p] && !conflict[p] && !accepted[p];
      reversal_refused[p] = effective[p] && reversal_request[p] && !reversal_admitted[p];
      conflict_rejected[p] = effective[p] && conflict[p] && !reversal_request[p];
    end
  end

endmodule
