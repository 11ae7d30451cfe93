// One flow-table bank: port queues, arbiter, bucket locks, compare and write-back.
module pfc_bank #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int BANK = 0,                           // names the instance only
  /* verilator lint_on UNUSEDPARAM */
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         mem_busy,
  input  logic         q0_push,
  input  logic [4:0]   q0_slot,
  input  logic [7:0]   q0_bucket,
  input  logic [31:0]  q0_sig,
  output logic         q0_ready,
  input  logic         q1_push,
  input  logic [4:0]   q1_slot,
  input  logic [7:0]   q1_bucket,
  input  logic [31:0]  q1_sig,
  output logic         q1_ready,
  output logic         bres_valid,
  output logic         bres_port,
  output logic [4:0]   bres_slot,
  output logic         bres_hit,
  output logic [3:0]   bres_verdict,
  input  logic [7:0]   epoch,
  output logic         sreq_valid,
  output logic [1:0]   sreq_kept,
  output logic         sreq_port,
  output logic [4:0]   sreq_slot,
  output logic [6:0]   sreq_src,
  output logic [6:0]   sreq_dst,
  input  logic         sreq_take,
  input  logic         wb_valid,
  input  logic [1:0]   wb_kept,
  input  logic [3:0]   wb_verdict,
  input  logic [7:0]   wb_epoch,
  input  logic         fill_push,
  input  logic [7:0]   fill_bucket,
  input  logic [63:0]  fill_entry,
  output logic         fill_busy,
  input  logic         sweep_start,
  output logic         walk_done,
  output logic         wreq_valid,
  output logic [1:0]   wreq_way,
  output logic [6:0]   wreq_src,
  output logic [6:0]   wreq_dst,
  input  logic         wreq_take,
  input  logic         wres_valid,
  input  logic [1:0]   wres_way,
  input  logic [3:0]   wres_verdict,
  input  logic [7:0]   wres_epoch,
  output logic [2:0]   walk_parity,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [3:0]   bist_pattern,
  input  logic         bist_invert,
  input  logic         bist_check,
  input  logic         bist_clear,
  output logic         bist_fail_lo,
  output logic         bist_fail_hi
);

  localparam int KEPT = 4;
  localparam int LOCKS = KEPT + 2;                  // kept words, fill, walker
  localparam int LOCK_FILL = KEPT;
  localparam int LOCK_WALK = KEPT + 1;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  typedef enum logic [1:0] {
    KIND_LOOKUP,
    KIND_FILL,
    KIND_WALK
  } access_kind_t;

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_WAIT,
    FILL_READ,
    FILL_MERGE,
    FILL_WRITE
  } fill_state_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_WAIT,
    WALK_READ,
    WALK_EVAL,
    WALK_WRITE
  } walk_state_t;

  // STATE SEEN BY THE ARBITER
  logic [KEPT-1:0]      kept_busy;                  // reserved or held, also the lookup locks
  logic [KEPT-1:0]      kept_write;                 // write-back recorded, write not yet granted
  logic [7:0]           kept_bucket [KEPT];
  logic [127:0]         kept_word   [KEPT];
  logic [12:0]          kept_update [KEPT];         // parity, epoch and verdict of the refreshed entry
  logic [1:0]           kept_way    [KEPT];
  logic                 kept_flow_parity [KEPT];

  fill_state_t          fill_state;
  logic                 fill_lock;
  logic [7:0]           fill_bucket_q;
  logic [63:0]          fill_entry_q;
  logic [LOCKS-1:0]     fill_match;
  logic [127:0]         fill_word;
  logic                 fill_high;
  logic                 fill_due;

  walk_state_t          walk_state;
  logic                 walk_lock;
  logic [7:0]           walk_bucket;
  logic [63:0]          walk_entry  [4];
  logic [3:0]           walk_bad;
  logic [LOCKS-1:0]     walk_match;
  logic [1:0]           walk_dirty;                 // low and high macro words changed
  logic                 walk_due;

  // LOCK TABLE
  logic [LOCKS-1:0]     lock_valid;
  logic [8*LOCKS-1:0]   lock_bucket;
  logic [LOCKS-1:0]     lock_alloc;
  logic [7:0]           grant_bucket;
  logic [31:0]          grant_candidate;            // port 0 head, port 1 head, fill, walker
  logic [3:0]           grant_select;

  assign lock_valid = {walk_lock, fill_lock, kept_busy};
  assign lock_bucket = {walk_bucket, fill_bucket_q, kept_bucket[3], kept_bucket[2], kept_bucket[1], kept_bucket[0]};

  // PORT QUEUES
  logic                  grant_lookup0;
  logic                  grant_lookup1;
  logic [COUNT_BITS-1:0] q0_count;
  logic [COUNT_BITS-1:0] q1_count;
  logic [COUNT_BITS-1:0] q0_ahead;
  logic [COUNT_BITS-1:0] q1_ahead;
  logic                  q0_head_valid;
  logic                  q1_head_valid;
  logic [4:0]            q0_head_slot;
  logic [4:0]            q1_head_slot;
  logic [7:0]            q0_head_bucket;
  logic [7:0]            q1_head_bucket;
  logic [31:0]           q0_head_sig;
  logic [31:0]           q1_head_sig;
  logic [LOCKS-1:0]      q0_head_match;
  logic [LOCKS-1:0]      q1_head_match;
  logic                  q0_head_older;
  logic                  q1_head_older;

  // Port 0 counts as older when both ports push in one cycle.
  assign q0_ahead = q1_count - COUNT_BITS'(grant_lookup1);
  assign q1_ahead = q0_count - COUNT_BITS'(grant_lookup0) + COUNT_BITS'(q0_push);

  pfc_bank_queue #(
    .DEPTH (QUEUE_DEPTH),
    .LOCKS (LOCKS)
  ) u_queue0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .push            (q0_push),
    .push_slot       (q0_slot),
    .push_bucket     (q0_bucket),
    .push_sig        (q0_sig),
    .push_ahead      (q0_ahead),
    .pop             (grant_lookup0),
    .other_pop       (grant_lookup1),
    .lock_bucket     (lock_bucket),
    .lock_alloc      (lock_alloc),
    .grant_candidate (grant_candidate),
    .grant_select    (grant_select),
    .ready           (q0_ready),
    .count           (q0_count),
    .head_valid      (q0_head_valid),
    .head_slot       (q0_head_slot),
    .head_bucket     (q0_head_bucket),
    .head_sig        (q0_head_sig),
    .head_match      (q0_head_match),
    .head_older      (q0_head_older)
  );

  pfc_bank_queue #(
    .DEPTH (QUEUE_DEPTH),
    .LOCKS (LOCKS)
  ) u_queue1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .push            (q1_push),
    .push_slot       (q1_slot),
    .push_bucket     (q1_bucket),
    .push_sig        (q1_sig),
    .push_ahead      (q1_ahead),
    .pop             (grant_lookup1),
    .other_pop       (grant_lookup0),
    .lock_bucket     (lock_bucket),
    .lock_alloc      (lock_alloc),
    .grant_candidate (grant_candidate),
    .grant_select    (grant_select),
    .ready           (q1_ready),
    .count           (q1_count),
    .head_valid      (q1_head_valid),
    .head_slot       (q1_head_slot),
    .head_bucket     (q1_head_bucket),
    .head_sig        (q1_head_sig),
    .head_match      (q1_head_match),
    .head_older      (q1_head_older)
  );

  // WRITE SELECT
  // Writes come only from registers, and the lowest kept word goes first.
  logic [LOCKS-1:0] write_request;
  logic [LOCKS-1:0] write_pick;
  logic             write_any;
  logic [7:0]       write_bucket;
  logic [127:0]     write_word;
  logic             write_high;
  logic             kept_pick;
  logic [127:0]     kept_old_word;
  logic [1:0]       kept_old_way;
  logic [12:0]      kept_new_fields;
  logic [45:0]      kept_flow;                      // signature and group pair
  logic [63:0]      kept_entry;
  logic [127:0]     kept_merged;
  logic [63:0]      walk_clean [4];
  logic [127:0]     walk_word;

  always_comb begin
    kept_old_word = '0;
    kept_old_way = '0;
    kept_new_fields = '0;
    for (int k = 0; k < KEPT; k++) begin
      if (write_pick[k]) begin
        kept_old_word = kept_old_word | kept_word[k];
        kept_old_way = kept_old_way | kept_way[k];
        kept_new_fields = kept_new_fields | kept_update[k];
      end
    end
  end

  assign kept_pick = |write_pick[KEPT-1:0];
  assign kept_flow = kept_old_way[0] ? kept_old_word[109:64] : kept_old_word[45:0];
  assign kept_entry = {kept_new_fields[12], 1'b1, 4'd0, kept_new_fields[11:0], kept_flow};
  assign kept_merged = kept_old_way[0] ? {kept_entry, kept_old_word[63:0]} : {kept_old_word[127:64], kept_entry};

  // A walker entry read with bad parity is stored as read and written back as
  // zero, which is an empty entry with even parity.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      walk_clean[w] = walk_bad[w] ? 64'd0 : walk_entry[w];
    end
  end

  assign walk_word = walk_dirty[0] ? {walk_clean[1], walk_clean[0]} : {walk_clean[3], walk_clean[2]};
  assign write_request = {walk_state == WALK_WRITE, fill_state == FILL_WRITE, kept_write};
  assign write_pick = write_request & (~write_request + 1'b1);
  assign write_any = |write_request;

  always_comb begin
    write_bucket = '0;
    write_word = '0;
    write_high = 1'b0;
    for (int k = 0; k < KEPT; k++) begin
      if (write_pick[k]) begin
        write_bucket = write_bucket | kept_bucket[k];
      end
    end
    if (kept_pick) begin
      write_word = kept_merged;
      write_high = kept_old_way[1];
    end
    if (write_pick[LOCK_FILL]) begin
      write_bucket = write_bucket | fill_bucket_q;
      write_word = write_word | fill_word;
      write_high = write_high | fill_high;
    end
    if (write_pick[LOCK_WALK]) begin
      write_bucket = write_bucket | walk_bucket;
      write_word = write_word | walk_word;
      write_high = write_high | !walk_dirty[0];
    end
  end

  // READ CANDIDATES
  logic                 kept_free;
  logic [1:0]           kept_alloc;
  logic                 lookup0;
  logic                 lookup1;
  logic                 lookup_pick0;
  logic                 lookup_pick1;
  logic                 fill_candidate;
  logic                 walk_candidate;
  logic                 fill_urgent;
  logic                 walk_urgent;

  assign kept_free = !(&kept_busy);

  always_comb begin
    kept_alloc = 2'd3;
    for (int k = KEPT - 1; k >= 0; k--) begin
      if (!kept_busy[k]) begin
        kept_alloc = 2'(k);
      end
    end
  end

  assign lookup0 = q0_head_valid && !(|(q0_head_match & lock_valid)) && kept_free;
  assign lookup1 = q1_head_valid && !(|(q1_head_match & lock_valid)) && kept_free;
  // With both heads present exactly one of them is the older.
  assign lookup_pick0 = lookup0 && (!lookup1 || q0_head_older);
  assign lookup_pick1 = lookup1 && (!lookup0 || q1_head_older);
  assign fill_candidate = (fill_state == FILL_WAIT) && !(|(fill_match & lock_valid));
  assign walk_candidate = (walk_state == WALK_WAIT) && !(|(walk_match & lock_valid));
  assign fill_urgent = fill_due && fill_candidate;
  assign walk_urgent = walk_due && walk_candidate;

  // ARBITER
  // Order: write-back, walker and fill on credit, lookups oldest first, fill, walker.
  logic read_allowed;
  logic grant_write;
  logic grant_lookup;
  logic grant_fill;
  logic grant_walk;
  logic grant_read;

  assign read_allowed = !mem_busy && !write_any;
  assign grant_write = !mem_busy && write_any;
  assign grant_walk = read_allowed && (walk_urgent || (walk_candidate && !fill_candidate && !lookup0 && !lookup1));
  assign grant_fill = read_allowed && !walk_urgent && (fill_urgent || (fill_candidate && !lookup0 && !lookup1));
  assign grant_lookup = read_allowed && !walk_urgent && !fill_urgent && (lookup0 || lookup1);
  assign grant_lookup0 = grant_lookup && lookup_pick0;
  assign grant_lookup1 = grant_lookup && lookup_pick1;
  assign grant_read = grant_lookup || grant_fill || grant_walk;

  always_comb begin
    lock_alloc = '0;
    lock_alloc[3'(kept_alloc)] = grant_lookup;
    lock_alloc[LOCK_FILL] = grant_fill;
    lock_alloc[LOCK_WALK] = grant_walk;
  end

  always_comb begin
    if (grant_lookup0) begin
      grant_bucket = q0_head_bucket;
    end else if (grant_lookup1) begin
      grant_bucket = q1_head_bucket;
    end else if (grant_fill) begin
      grant_bucket = fill_bucket_q;
    end else begin
      grant_bucket = walk_bucket;
    end
  end

  // The lock tables compare their buckets with every candidate ahead of the
  // arbiter, so a grant only selects one of the results.
  assign grant_candidate = {walk_bucket, fill_bucket_q, q1_head_bucket, q0_head_bucket};
  assign grant_select = {grant_walk, grant_fill, grant_lookup1, grant_lookup0};

  // CREDITS
  logic [3:0] fill_credit;
  logic [3:0] walk_credit;
  logic [3:0] fill_credit_next;
  logic [3:0] walk_credit_next;

  assign fill_credit_next = grant_fill ? 4'd0 : ((fill_credit == 4'd15) ? fill_credit : fill_credit + 4'd1);
  assign walk_credit_next = grant_walk ? 4'd0 : ((walk_credit == 4'd15) ? walk_credit : walk_credit + 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit <= '0;
      walk_credit <= '0;
      fill_due <= 1'b0;
      walk_due <= 1'b0;
    end else begin
      fill_credit <= fill_credit_next;
      walk_credit <= walk_credit_next;
      fill_due <= (fill_credit_next == 4'd15);
      walk_due <= (walk_credit_next == 4'd15);
    end
  end

  // SRAM REQUEST
  logic         func_ce_lo;
  logic         func_ce_hi;
  logic         func_we_lo;
  logic         func_we_hi;
  logic [7:0]   func_addr;

  assign func_we_lo = grant_write && !write_high;
  assign func_we_hi = grant_write && write_high;
  assign func_ce_lo = grant_read || func_we_lo;
  assign func_ce_hi = grant_read || func_we_hi;
  assign func_addr = grant_write ? write_bucket : grant_bucket;

  // GRANT PIPELINE
  // Stage 1 matches the SRAM input registers and stage 2 the macro read.
  logic         p1_valid;
  access_kind_t p1_kind;
  logic         p1_port;
  logic [4:0]   p1_slot;
  logic [31:0]  p1_sig;
  logic [1:0]   p1_kept;
  logic         p2_valid;
  access_kind_t p2_kind;
  logic         p2_port;
  logic [4:0]   p2_slot;
  logic [31:0]  p2_sig;                          // signature to compare, the fill's for a fill
  logic         p2_sig_parity;
  logic [1:0]   p2_kept;
  logic [31:0]  compare_sig;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= grant_read;
      p2_valid <= p1_valid;
    end
  end

  assign compare_sig = (p1_kind == KIND_FILL) ? fill_entry_q[31:0] : p1_sig;

  always_ff @(posedge clk) begin
    if (grant_fill) begin
      p1_kind <= KIND_FILL;
    end else if (grant_walk) begin
      p1_kind <= KIND_WALK;
    end else begin
      p1_kind <= KIND_LOOKUP;
    end
    p1_port <= lookup_pick1;
    p1_slot <= lookup_pick1 ? q1_head_slot : q0_head_slot;
    p1_sig <= lookup_pick1 ? q1_head_sig : q0_head_sig;
    p1_kept <= kept_alloc;
    p2_kind <= p1_kind;
    p2_port <= p1_port;
    p2_slot <= p1_slot;
    p2_sig <= compare_sig;
    p2_sig_parity <= ^compare_sig;
    p2_kept <= p1_kept;
  end

  // MEMORY PORTS
  logic [127:0] rdata_lo;
  logic [127:0] rdata_hi;

  pfc_mem_port #(
    .WIDTH (128)
  ) u_mem_lo (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .func_ce      (func_ce_lo),
    .func_we      (func_we_lo),
    .func_addr    (func_addr),
    .func_wdata   (write_word),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_invert  (bist_invert),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .rdata        (rdata_lo),
    .bist_fail    (bist_fail_lo)
  );

  pfc_mem_port #(
    .WIDTH (128)
  ) u_mem_hi (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .func_ce      (func_ce_hi),
    .func_we      (func_we_hi),
    .func_addr    (func_addr),
    .func_wdata   (write_word),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_invert  (bist_invert),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .rdata        (rdata_hi),
    .bist_fail    (bist_fail_hi)
  );

  // FOUR-WAY COMPARE
  // Only narrow registers load straight from the macro outputs: the bank result,
  // the stale request, the kept-word hold and the walker flags. Wide words are
  // captured as read and sorted out one edge later.
  logic [63:0] entry [4];
  logic [3:0]  lower_parity;
  logic [3:0]  upper_parity;
  logic [3:0]  parity_good;
  logic [3:0]  parity_bad;
  logic [3:0]  sig_match;                         // valid and same signature
  logic [3:0]  sig_parity;                        // upper half agrees with p2_sig
  logic [3:0]  way_hit;
  logic [3:0]  way_first;                         // lowest hitting way, one-hot
  logic [3:0]  way_free;
  logic [3:0]  way_old;
  logic        hit_low;
  logic        hit_high;
  logic        hit_any;
  logic        stale_low;
  logic        stale_high;
  logic        stale;

  assign entry[0] = rdata_lo[63:0];
  assign entry[1] = rdata_lo[127:64];
  assign entry[2] = rdata_hi[63:0];
  assign entry[3] = rdata_hi[127:64];

  // A hit has the signature of p2_sig, whose parity is known a cycle early, so
  // only the upper half of the entry is summed on the hit path.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      lower_parity[w] = ^entry[w][31:0];
      upper_parity[w] = ^entry[w][63:32];
      parity_good[w] = (lower_parity[w] == upper_parity[w]);
      sig_match[w] = entry[w][62] && !(|(entry[w][31:0] ^ p2_sig));
      sig_parity[w] = !(^{entry[w][63:32], p2_sig_parity});
      way_hit[w] = sig_match[w] && sig_parity[w];
      way_free[w] = !entry[w][62] || !parity_good[w];
      way_old[w] = (entry[w][57:50] != epoch);
    end
  end

  // The parity sums arrive last, so the hit, stale and data selects are built
  // as pairs of ways with the parity as the final select.
  assign parity_bad = ~parity_good;
  assign way_first[0] = way_hit[0];
  assign way_first[1] = way_hit[1] && !way_hit[0];
  assign way_first[2] = way_hit[2] && !hit_low;
  assign way_first[3] = way_hit[3] && !way_hit[2] && !hit_low;
  assign hit_low = way_hit[0] || way_hit[1];
  assign hit_high = way_hit[2] || way_hit[3];
  assign hit_any = hit_low || hit_high;
  assign stale_low = way_hit[0] ? way_old[0] : (way_hit[1] && way_old[1]);
  assign stale_high = way_hit[2] ? way_old[2] : (way_hit[3] && way_old[3]);
  assign stale = hit_low ? stale_low : stale_high;

  logic         compare_lookup;
  logic         compare_fill;
  logic         compare_walk;
  logic         stale_push;
  logic [17:0]  way_fields [4];                   // verdict, destination and source group
  logic [17:0]  fields_low;
  logic [17:0]  fields_high;
  logic [17:0]  hit_fields;
  logic [3:0]   hit_verdict;                      // zero on a miss
  logic [6:0]   hit_src;
  logic [6:0]   hit_dst;

  assign compare_lookup = p2_valid && (p2_kind == KIND_LOOKUP);
  assign compare_fill = p2_valid && (p2_kind == KIND_FILL);
  assign compare_walk = p2_valid && (p2_kind == KIND_WALK);
  assign stale_push = compare_lookup && stale;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_fields[w] = entry[w][49:32];
    end
  end

  assign fields_low = way_hit[0] ? way_fields[0] : way_fields[1];
  assign fields_high = way_hit[2] ? way_fields[2] : way_fields[3];
  assign hit_fields = hit_low ? fields_low : fields_high;
  assign hit_verdict = hit_any ? hit_fields[17:14] : 4'd0;
  assign hit_dst = hit_fields[13:7];
  assign hit_src = hit_fields[6:0];

  // BANK RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bres_valid <= 1'b0;
    end else begin
      bres_valid <= compare_lookup && !stale;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_lookup) begin
      bres_port <= p2_port;
      bres_slot <= p2_slot;
      bres_hit <= hit_any;
      bres_verdict <= hit_verdict;
    end
  end

  // READ CAPTURE
  // Every lookup and fill read is captured whole with its compare flags, and the
  // kept word, the fill way and the fill word are built from these registers at
  // the following edge.
  logic         capture_load;
  logic         capture_clock;
  logic [127:0] read_lo;
  logic [127:0] read_hi;
  logic [63:0]  read_entry [4];
  logic [3:0]   read_first;
  logic [3:0]   read_free;
  logic [1:0]   read_way;
  logic         keep_load;                        // the captured read is a stale hit
  logic [1:0]   keep_kept;

  assign capture_load = p2_valid && (p2_kind != KIND_WALK);

  pfc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_lo <= rdata_lo;
    read_hi <= rdata_hi;
    read_first <= way_first;
    read_free <= way_free;
    keep_kept <= p2_kept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_load <= 1'b0;
    end else begin
      keep_load <= stale_push;
    end
  end

  assign read_entry[0] = read_lo[63:0];
  assign read_entry[1] = read_lo[127:64];
  assign read_entry[2] = read_hi[63:0];
  assign read_entry[3] = read_hi[127:64];
  assign read_way = {read_first[3] | read_first[2], read_first[3] | read_first[1]};

  // KEPT WORDS
  // A write-back records the new verdict, epoch and parity, and the refreshed
  // entry is built into the word on its way to the SRAM. The parity of the
  // unchanged fields is kept with the word, so neither the write-back nor the
  // write data path carries a wide XOR tree.
  logic merge_parity;
  logic keep_parity;

  assign merge_parity = kept_flow_parity[wb_kept] ^ (^{1'b1, wb_epoch, wb_verdict});
  assign keep_parity = ^read_entry[read_way][45:0];

  // A stale hit holds its kept word until its write is granted. The hold is
  // recorded one edge after the compare from keep_load, which covers the cycle
  // in between, so a current hit or a miss still frees its word at the compare
  // and the stale decision loads only keep_load.
  logic [KEPT-1:0] kept_reserved;
  logic [KEPT-1:0] kept_held;
  logic [KEPT-1:0] kept_compared;
  logic [KEPT-1:0] kept_compared_q;

  always_comb begin
    for (int k = 0; k < KEPT; k++) begin
      kept_compared[k] = compare_lookup && (p2_kept == 2'(k));
    end
  end

  assign kept_busy = kept_reserved | kept_held | (kept_compared_q & {KEPT{keep_load}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_reserved <= '0;
      kept_held <= '0;
      kept_compared_q <= '0;
      kept_write <= '0;
    end else begin
      kept_compared_q <= kept_compared;
      for (int k = 0; k < KEPT; k++) begin
        if (lock_alloc[k]) begin
          kept_reserved[k] <= 1'b1;
        end else if (kept_compared[k]) begin
          kept_reserved[k] <= 1'b0;
        end
        if (kept_compared_q[k] && keep_load) begin
          kept_held[k] <= 1'b1;
        end else if (grant_write && write_pick[k]) begin
          kept_held[k] <= 1'b0;
        end
        if (wb_valid && wb_kept == 2'(k)) begin
          kept_write[k] <= 1'b1;
        end else if (grant_write && write_pick[k]) begin
          kept_write[k] <= 1'b0;
        end
      end
    end
  end

  for (genvar k = 0; k < KEPT; k++) begin : kept
    logic         load;
    logic         word_clock;
    logic [127:0] stored;
    logic [1:0]   stored_way;
    logic         stored_parity;

    assign load = keep_load && (keep_kept == 2'(k));

    pfc_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      stored <= read_way[1] ? read_hi : read_lo;
      stored_way <= read_way;
      stored_parity <= keep_parity;
    end

    assign kept_word[k] = stored;
    assign kept_way[k] = stored_way;
    assign kept_flow_parity[k] = stored_parity;

    always_ff @(posedge clk) begin
      if (lock_alloc[k]) begin
        kept_bucket[k] <= grant_bucket;
      end
      if (wb_valid && wb_kept == 2'(k)) begin
        kept_update[k] <= {merge_parity, wb_epoch, wb_verdict};
      end
    end
  end

  // STALE REQUESTS
  // One entry per stale kept word, in compare order, so the queue never
  // overflows. Every lookup compare writes the entry after the last one, and
  // only a stale hit counts it, which keeps the stale decision off the enables.
  logic [1:0] stale_kept [KEPT];
  logic       stale_port [KEPT];
  logic [4:0] stale_slot [KEPT];
  logic [6:0] stale_src  [KEPT];
  logic [6:0] stale_dst  [KEPT];
  logic [2:0] stale_count;
  logic       stale_pop;
  logic [2:0] stale_position;

  assign stale_pop = sreq_valid && sreq_take;
  assign stale_position = stale_count - 3'(stale_pop);

  // The stale decision is the last select of the count and the valid flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= '0;
      sreq_valid <= 1'b0;
    end else begin
      stale_count <= stale_push ? stale_position + 3'd1 : stale_position;
      sreq_valid <= stale_push || (stale_position != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < KEPT; e++) begin
      if (compare_lookup && stale_position == 3'(e)) begin
        stale_kept[e] <= p2_kept;
        stale_port[e] <= p2_port;
        stale_slot[e] <= p2_slot;
        stale_src[e] <= hit_src;
        stale_dst[e] <= hit_dst;
      end else if (stale_pop && e < KEPT - 1) begin
        stale_kept[e] <= stale_kept[e + 1];
        stale_port[e] <= stale_port[e + 1];
        stale_slot[e] <= stale_slot[e + 1];
        stale_src[e] <= stale_src[e + 1];
        stale_dst[e] <= stale_dst[e + 1];
      end
    end
  end

  assign sreq_kept = stale_kept[0];
  assign sreq_port = stale_port[0];
  assign sreq_slot = stale_slot[0];
  assign sreq_src = stale_src[0];
  assign sreq_dst = stale_dst[0];

  // FILL WAY CHOICE
  // Same signature first, then the lowest free way, then the oldest way.
  logic [1:0]   free_way;
  logic [1:0]   older_low;
  logic [1:0]   older_high;
  logic [1:0]   oldest_way;
  logic [1:0]   fill_way;
  logic [127:0] fill_half;
  logic [127:0] fill_merged;

  always_comb begin
    if (read_free[0]) begin
      free_way = 2'd0;
    end else if (read_free[1]) begin
      free_way = 2'd1;
    end else if (read_free[2]) begin
      free_way = 2'd2;
    end else begin
      free_way = 2'd3;
    end
  end

  assign older_low = (read_entry[1][61:58] > read_entry[0][61:58]) ? 2'd1 : 2'd0;
  assign older_high = (read_entry[3][61:58] > read_entry[2][61:58]) ? 2'd3 : 2'd2;
  assign oldest_way = (read_entry[older_high][61:58] > read_entry[older_low][61:58]) ? older_high : older_low;

  always_comb begin
    if (|read_first) begin
      fill_way = read_way;
    end else if (|read_free) begin
      fill_way = free_way;
    end else begin
      fill_way = oldest_way;
    end
  end

  assign fill_half = fill_way[1] ? read_hi : read_lo;
  assign fill_merged = fill_way[0] ? {fill_entry_q, fill_half[63:0]} : {fill_half[127:64], fill_entry_q};

  // FILL STORAGE
  logic             fill_accept;
  logic             fill_write_done;
  logic [7:0]       fill_bucket_next;
  logic [LOCKS-1:0] fill_match_next;

  assign fill_accept = fill_push && !fill_busy;
  assign fill_write_done = grant_write && write_pick[LOCK_FILL];
  assign fill_bucket_next = fill_accept ? fill_bucket : fill_bucket_q;

  pfc_bank_lock_match #(
    .LOCKS (LOCKS)
  ) u_fill_match (
    .bucket          (fill_bucket_next),
    .load            (fill_accept),
    .match_q         (fill_match),
    .lock_bucket     (lock_bucket),
    .lock_alloc      (lock_alloc),
    .grant_candidate (grant_candidate),
    .grant_select    (grant_select),
    .match_next      (fill_match_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_busy <= 1'b0;
      fill_lock <= 1'b0;
      fill_match <= '0;
    end else begin
      fill_match <= fill_match_next;
      case (fill_state)
        FILL_IDLE: begin
          if (fill_accept) begin
            fill_state <= FILL_WAIT;
            fill_busy <= 1'b1;
          end
        end
        FILL_WAIT: begin
          if (grant_fill) begin
            fill_state <= FILL_READ;
            fill_lock <= 1'b1;
          end
        end
        FILL_READ: begin
          if (compare_fill) begin
            fill_state <= FILL_MERGE;
          end
        end
        FILL_MERGE: begin
          fill_state <= FILL_WRITE;
        end
        default: begin
          if (fill_write_done) begin
            fill_state <= FILL_IDLE;
            fill_busy <= 1'b0;
            fill_lock <= 1'b0;
          end
        end
      endcase
    end
  end

  logic fill_entry_clock;
  logic fill_word_clock;
  logic fill_word_load;

  assign fill_word_load = (fill_state == FILL_MERGE);

  pfc_clock_gate u_fill_entry_gate (
    .clk         (clk),
    .enable      (fill_accept),
    .test_enable (test_enable),
    .gated_clk   (fill_entry_clock)
  );

  pfc_clock_gate u_fill_word_gate (
    .clk         (clk),
    .enable      (fill_word_load),
    .test_enable (test_enable),
    .gated_clk   (fill_word_clock)
  );

  always_ff @(posedge fill_entry_clock) begin
    fill_bucket_q <= fill_bucket;
    fill_entry_q <= fill_entry;
  end

  always_ff @(posedge fill_word_clock) begin
    fill_word <= fill_merged;
    fill_high <= fill_way[1];
  end

  // WALKER STORAGE
  logic [3:0]       walk_pending;               // refresh not yet requested
  logic [3:0]       walk_waiting;               // refresh requested, result not back
  logic [3:0]       walk_refresh;
  logic [1:0]       walk_next_way;
  logic             wreq_load;
  logic             walk_write_done;
  logic             walk_finish;
  logic             walk_bucket_load;
  logic [7:0]       walk_bucket_next;
  logic [LOCKS-1:0] walk_match_next;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      walk_refresh[w] = entry[w][62] && parity_good[w] && way_old[w];
    end
  end

  always_comb begin
    if (walk_pending[0]) begin
      walk_next_way = 2'd0;
    end else if (walk_pending[1]) begin
      walk_next_way = 2'd1;
    end else if (walk_pending[2]) begin
      walk_next_way = 2'd2;
    end else begin
      walk_next_way = 2'd3;
    end
  end

  assign wreq_load = (walk_pending != 4'd0) && (!wreq_valid || wreq_take);
  assign walk_write_done = grant_write && write_pick[LOCK_WALK];

  always_comb begin
    walk_finish = 1'b0;
    if (walk_state == WALK_EVAL) begin
      walk_finish = (walk_pending == 4'd0) && (walk_waiting == 4'd0) && (walk_dirty == 2'd0);
    end else if (walk_state == WALK_WRITE) begin
      walk_finish = walk_write_done && (walk_dirty != 2'b11);
    end
  end

  assign walk_bucket_load = sweep_start || (walk_finish && walk_bucket != 8'd255);
  assign walk_bucket_next = sweep_start ? 8'd0 : (walk_bucket_load ? walk_bucket + 8'd1 : walk_bucket);

  pfc_bank_lock_match #(
    .LOCKS (LOCKS)
  ) u_walk_match (
    .bucket          (walk_bucket_next),
    .load            (walk_bucket_load),
    .match_q         (walk_match),
    .lock_bucket     (lock_bucket),
    .lock_alloc      (lock_alloc),
    .grant_candidate (grant_candidate),
    .grant_select    (grant_select),
    .match_next      (walk_match_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_done <= 1'b1;
      walk_lock <= 1'b0;
      walk_bucket <= '0;
      walk_match <= '0;
      walk_pending <= '0;
      walk_waiting <= '0;
      walk_bad <= '0;
      walk_dirty <= '0;
      wreq_valid <= 1'b0;
      walk_parity <= '0;
    end else begin
      walk_bucket <= walk_bucket_next;
      walk_match <= walk_match_next;
      walk_parity <= compare_walk ? 3'(parity_bad[0]) + 3'(parity_bad[1]) + 3'(parity_bad[2]) + 3'(parity_bad[3]) : 3'd0;

      if (sweep_start) begin
        walk_state <= WALK_WAIT;
        walk_done <= 1'b0;
      end else begin
        case (walk_state)
          WALK_WAIT: begin
            if (grant_walk) begin
              walk_state <= WALK_READ;
              walk_lock <= 1'b1;
            end
          end
          WALK_READ: begin
            if (compare_walk) begin
              walk_state <= WALK_EVAL;
            end
          end
          WALK_EVAL: begin
            if (walk_pending == 4'd0 && walk_waiting == 4'd0 && walk_dirty != 2'd0) begin
              walk_state <= WALK_WRITE;
            end
          end
          default: begin
          end
        endcase
        if (walk_finish) begin
          walk_lock <= 1'b0;
          if (walk_bucket == 8'd255) begin
            walk_state <= WALK_IDLE;
            walk_done <= 1'b1;
          end else begin
            walk_state <= WALK_WAIT;
          end
        end
      end

      if (compare_walk) begin
        walk_pending <= walk_refresh;
        walk_bad <= parity_bad;
        walk_dirty <= {parity_bad[3] | parity_bad[2], parity_bad[1] | parity_bad[0]};
      end else begin
        if (wreq_load) begin
          walk_pending[walk_next_way] <= 1'b0;
        end
        if (wres_valid) begin
          walk_dirty[wres_way[1]] <= 1'b1;
        end else if (walk_write_done) begin
          if (walk_dirty[0]) begin
            walk_dirty[0] <= 1'b0;
          end else begin
            walk_dirty[1] <= 1'b0;
          end
        end
      end

      for (int w = 0; w < 4; w++) begin
        if (wreq_load && walk_next_way == 2'(w)) begin
          walk_waiting[w] <= 1'b1;
        end else if (wres_valid && wres_way == 2'(w)) begin
          walk_waiting[w] <= 1'b0;
        end
      end

      if (wreq_load) begin
        wreq_valid <= 1'b1;
      end else if (wreq_take) begin
        wreq_valid <= 1'b0;
      end
    end
  end

  // WALKER REFRESH
  // The flow fields keep their parity through a refresh, so it is summed per
  // stored way ahead of the result and only the new fields are added after
  // the late way select.
  logic [45:0] walk_flow;
  logic [3:0]  walk_flow_parity;
  logic [3:0]  walk_old_age;
  logic [3:0]  walk_age;
  logic [63:0] walk_refreshed;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      walk_flow_parity[w] = ^walk_entry[w][45:0];
    end
  end

  assign walk_flow = walk_entry[wres_way][45:0];
  assign walk_old_age = walk_entry[wres_way][61:58];
  assign walk_age = (walk_old_age == 4'hF) ? 4'hF : walk_old_age + 4'd1;
  assign walk_refreshed = {walk_flow_parity[wres_way] ^ (^{1'b1, walk_age, wres_epoch, wres_verdict}),
                           1'b1, walk_age, wres_epoch, wres_verdict, walk_flow};

  for (genvar w = 0; w < 4; w++) begin : walk_way
    logic update;
    logic entry_clock;

    assign update = wres_valid && (wres_way == 2'(w));

    pfc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (compare_walk || update),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    logic [63:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= compare_walk ? entry[w] : walk_refreshed;
    end

    assign walk_entry[w] = stored;
  end

  always_ff @(posedge clk) begin
    if (wreq_load) begin
      wreq_way <= walk_next_way;
      wreq_src <= walk_entry[walk_next_way][38:32];
      wreq_dst <= walk_entry[walk_next_way][45:39];
    end
  end

endmodule
