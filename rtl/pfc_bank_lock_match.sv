// Lock table hits of one bank candidate, kept one cycle ahead of the arbiter.
module pfc_bank_lock_match #(
  parameter int LOCKS = 6
) (
  input  logic [7:0]         bucket,
  input  logic               load,             // bucket is new this cycle
  input  logic [LOCKS-1:0]   match_q,
  input  logic [8*LOCKS-1:0] lock_bucket,
  input  logic [LOCKS-1:0]   lock_alloc,
  input  logic [31:0]        grant_candidate,  // port 0 head, port 1 head, fill, walker
  input  logic [3:0]         grant_select,     // one-hot, the granted candidate
  output logic [LOCKS-1:0]   match_next
);

  // CANDIDATE COMPARE
  // A slot allocated at this edge takes the granted bucket. The bucket is
  // compared with all four candidates while the arbiter decides, so the grant
  // only picks one of the results.
  logic [3:0] candidate_equal;
  logic       granted_equal;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate_equal[c] = (bucket == grant_candidate[8*c +: 8]);
    end
  end

  assign granted_equal = |(candidate_equal & grant_select);

  // NEXT MATCH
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
