// Lookup queue of one port at one bank, oldest entry in position 0.
module pfc_bank_queue #(
  parameter int DEPTH = 4,
  parameter int LOCKS = 6,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [4:0]            push_slot,
  input  logic [7:0]            push_bucket,
  input  logic [31:0]           push_sig,
  input  logic [COUNT_BITS-1:0] push_ahead,        // entries of the other queue older than this one
  input  logic                  pop,
  input  logic                  other_pop,
  input  logic [8*LOCKS-1:0]    lock_bucket,
  input  logic [LOCKS-1:0]      lock_alloc,
  input  logic [7:0]            grant_bucket,
  output logic                  ready,
  output logic [COUNT_BITS-1:0] count,
  output logic                  head_valid,
  output logic [4:0]            head_slot,
  output logic [7:0]            head_bucket,
  output logic [31:0]           head_sig,
  output logic [LOCKS-1:0]      head_match,
  output logic                  head_older
);

  // ENTRIES
  logic [4:0]            slot   [DEPTH];
  logic [7:0]            bucket [DEPTH];
  logic [31:0]           sig    [DEPTH];
  logic [LOCKS-1:0]      match  [DEPTH];
  logic [COUNT_BITS-1:0] ahead  [DEPTH];

  // LOCK HITS
  logic [LOCKS-1:0] match_updated [DEPTH];
  logic [LOCKS-1:0] push_match;

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    pfc_bank_lock_match #(
      .LOCKS (LOCKS)
    ) u_match (
      .bucket       (bucket[e]),
      .load         (1'b0),
      .match_q      (match[e]),
      .lock_bucket  (lock_bucket),
      .lock_alloc   (lock_alloc),
      .grant_bucket (grant_bucket),
      .match_next   (match_updated[e])
    );
  end

  pfc_bank_lock_match #(
    .LOCKS (LOCKS)
  ) u_push_match (
    .bucket       (push_bucket),
    .load         (1'b1),
    .match_q      ('0),
    .lock_bucket  (lock_bucket),
    .lock_alloc   (lock_alloc),
    .grant_bucket (grant_bucket),
    .match_next   (push_match)
  );

  // OLDER ENTRIES OF THE OTHER QUEUE
  logic [COUNT_BITS-1:0] ahead_updated [DEPTH];

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (other_pop && ahead[e] != '0) begin
        ahead_updated[e] = ahead[e] - 1'b1;
      end else begin
        ahead_updated[e] = ahead[e];
      end
    end
  end

  // SHIFT AND INSERT
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] insert_position;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign insert_position = count - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && insert_position == COUNT_BITS'(e)) begin
        slot[e] <= push_slot;
        bucket[e] <= push_bucket;
        sig[e] <= push_sig;
      end else if (pop && e < DEPTH - 1) begin
        slot[e] <= slot[e + 1];
        bucket[e] <= bucket[e + 1];
        sig[e] <= sig[e + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ready <= 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        match[e] <= '0;
        ahead[e] <= '0;
      end
    end else begin
      count <= count_next;
      ready <= (count_next < COUNT_BITS'(DEPTH));
      for (int e = 0; e < DEPTH; e++) begin
        if (push && insert_position == COUNT_BITS'(e)) begin
          match[e] <= push_match;
          ahead[e] <= push_ahead;
        end else if (pop && e < DEPTH - 1) begin
          match[e] <= match_updated[e + 1];
          ahead[e] <= ahead_updated[e + 1];
        end else begin
          match[e] <= match_updated[e];
          ahead[e] <= ahead_updated[e];
        end
      end
    end
  end

  // HEAD
  assign head_valid = (count != '0);
  assign head_slot = slot[0];
  assign head_bucket = bucket[0];
  assign head_sig = sig[0];
  assign head_match = match[0];
  assign head_older = (ahead[0] == '0);

endmodule
