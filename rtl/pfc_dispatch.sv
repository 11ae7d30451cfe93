// Places each hashed lookup in its bank queue and its reorder slot.
module pfc_dispatch #(
  parameter int NUM_BANKS = 4
) (
  input  logic [1:0]                 hash_valid,
  input  logic [1:0][NUM_BANKS-1:0]  hash_bank_select,
  input  logic [1:0][7:0]            hash_bucket,
  input  logic [1:0][31:0]           hash_sig,
  input  logic [1:0]                 rob_full,
  input  logic [1:0][4:0]            rob_slot,
  input  logic [1:0][NUM_BANKS-1:0]  q_ready,
  output logic [1:0][NUM_BANKS-1:0]  q_push,
  output logic [1:0][4:0]            q_slot,
  output logic [1:0][7:0]            q_bucket,
  output logic [1:0][31:0]           q_sig,
  output logic [1:0]                 alloc,
  output logic [1:0]                 stall
);

  // Every term is a flop (hash stage 2, queue ready, reorder full), which
  // keeps the stall shallow ahead of its fan-out into the skid and hash
  // clock gates.
  for (genvar p = 0; p < 2; p++) begin : port
    logic target_ready;

    assign target_ready = |(hash_bank_select[p] & q_ready[p]);

    assign stall[p] = hash_valid[p] & (rob_full[p] | ~target_ready);
    assign alloc[p] = hash_valid[p] & ~rob_full[p] & target_ready;

    for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
      assign q_push[p][b] = hash_valid[p] & ~rob_full[p] & hash_bank_select[p][b] & q_ready[p][b];
    end

    assign q_slot[p] = rob_slot[p];
    assign q_bucket[p] = hash_bucket[p];
    assign q_sig[p] = hash_sig[p];
  end

endmodule
