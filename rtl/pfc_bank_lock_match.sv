// Lock table hits of one bank candidate, kept one cycle ahead of the arbiter.
module pfc_bank_lock_match #(
  parameter int LOCKS = 6
) (
  input  logic [7:0]         bucket,
  input  logic               load,             // bucket is new this cycle
  input  logic [LOCKS-1:0]   match_q,
  input  logic [8*LOCKS-1:0] lock_bucket,
  input  logic [LOCKS-1:0]   lock_alloc,
  input  logic [7:0]         grant_bucket,
  output logic [LOCKS-1:0]   match_next
);

  // A slot allocated at this edge takes the granted bucket, so the candidate
  // compares against that instead of the slot's old contents.
  logic granted_equal;

  assign granted_equal = (bucket == grant_bucket);

  always_comb begin
    for (int l = 0; l < LOCKS; l++) begin
      if (lock_alloc[l]) begin
        match_next[l] = granted_equal;
      end else if (load) begin
        match_next[l] = (bucket == lock_bucket[8*l +: 8]);
      end else begin
        match_next[l] = match_q[l];
      end
    end
  end

endmodule
