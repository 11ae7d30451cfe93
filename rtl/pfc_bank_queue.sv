// Lookup queue of one port at one bank, kept as a ring of entries.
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
  input  logic [31:0]           grant_candidate,
  input  logic [3:0]            grant_select,
  output logic                  ready,
  output logic [COUNT_BITS-1:0] count,
  output logic                  head_valid,
  output logic [4:0]            head_slot,
  output logic [7:0]            head_bucket,
  output logic [31:0]           head_sig,
  output logic [LOCKS-1:0]      head_match,
  output logic                  head_older
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // ENTRIES
  // Entries stay where they were written and only the pointers move, so the
  // late pop reaches a few flops instead of every entry.
  logic [4:0]            slot   [DEPTH];
  logic [7:0]            bucket [DEPTH];
  logic [31:0]           sig    [DEPTH];
  logic [LOCKS-1:0]      match  [DEPTH];
  logic [COUNT_BITS-1:0] ahead  [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;

  // LOCK HITS
  logic [LOCKS-1:0] match_updated [DEPTH];
  logic [LOCKS-1:0] push_match;

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    pfc_bank_lock_match #(
      .LOCKS (LOCKS)
    ) u_match (
      .bucket          (bucket[e]),
      .load            (1'b0),
      .match_q         (match[e]),
      .lock_bucket     (lock_bucket),
      .lock_alloc      (lock_alloc),
      .grant_candidate (grant_candidate),
      .grant_select    (grant_select),
      .match_next      (match_updated[e])
    );
  end

  pfc_bank_lock_match #(
    .LOCKS (LOCKS)
  ) u_push_match (
    .bucket          (push_bucket),
    .load            (1'b1),
    .match_q         ('0),
    .lock_bucket     (lock_bucket),
    .lock_alloc      (lock_alloc),
    .grant_candidate (grant_candidate),
    .grant_select    (grant_select),
    .match_next      (push_match)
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

  // POINTERS
  logic [COUNT_BITS-1:0]   count_next;
  logic [POINTER_BITS-1:0] head_next;
  logic [POINTER_BITS-1:0] tail_next;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign head_next = (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
  assign tail_next = (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ready <= 1'b0;
      head <= '0;
      tail <= '0;
    end else begin
      count <= count_next;
      ready <= (count_next < COUNT_BITS'(DEPTH));
      if (pop) begin
        head <= head_next;
      end
      if (push) begin
        tail <= tail_next;
      end
    end
  end

  // WRITE AND UPDATE
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && tail == POINTER_BITS'(e)) begin
        slot[e] <= push_slot;
        bucket[e] <= push_bucket;
        sig[e] <= push_sig;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        match[e] <= '0;
        ahead[e] <= '0;
      end
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push && tail == POINTER_BITS'(e)) begin
          match[e] <= push_match;
          ahead[e] <= push_ahead;
        end else begin
          match[e] <= match_updated[e];
          ahead[e] <= ahead_updated[e];
        end
      end
    end
  end

  // HEAD
  assign head_valid = (count != '0);
  assign head_slot = slot[head];
  assign head_bucket = bucket[head];
  assign head_sig = sig[head];
  assign head_match = match[head];
  assign head_older = (ahead[head] == '0);

endmodule
