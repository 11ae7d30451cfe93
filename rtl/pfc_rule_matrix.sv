// Lookup copy of the rule matrix, its port arbiter and the verdict select register.
module pfc_rule_matrix #(
  parameter int NUM_BANKS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   mem_busy,
  input  logic [7:0]             epoch,
  input  logic [NUM_BANKS-1:0]   sreq_valid,
  input  logic [2*NUM_BANKS-1:0] sreq_kept,
  input  logic [NUM_BANKS-1:0]   sreq_port,
  input  logic [5*NUM_BANKS-1:0] sreq_slot,
  input  logic [7*NUM_BANKS-1:0] sreq_src,
  input  logic [7*NUM_BANKS-1:0] sreq_dst,
  output logic [NUM_BANKS-1:0]   sreq_take,
  output logic                   sres_valid,
  output logic                   sres_port,
  output logic [4:0]             sres_slot,
  output logic [3:0]             sres_verdict,
  output logic [NUM_BANKS-1:0]   wb_valid,
  output logic [1:0]             wb_kept,
  output logic [3:0]             wb_verdict,
  output logic [7:0]             wb_epoch,
  input  logic                   fmat_valid,
  input  logic [6:0]             fmat_src,
  input  logic [6:0]             fmat_dst,
  output logic                   fmat_take,
  output logic                   fmat_done,
  output logic [3:0]             fmat_verdict,
  output logic [7:0]             fmat_epoch,
  input  logic                   cfg_commit_valid,
  input  logic [7:0]             cfg_commit_addr,
  input  logic [255:0]           cfg_commit_data,
  output logic                   cfg_commit_done_lookup,
  input  logic                   cfg_rb_valid,
  input  logic [10:0]            cfg_rb_addr,
  output logic                   cfg_rb_done,
  output logic [31:0]            cfg_rb_data,
  input  logic                   bist_sel,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [7:0]             bist_addr,
  input  logic [3:0]             bist_pattern,
  input  logic                   bist_invert,
  input  logic                   bist_check,
  input  logic                   bist_clear,
  output logic                   bist_fail
);

  typedef enum logic [1:0] {
    READ_STALE,
    READ_FILL,
    READ_BACK
  } read_kind_t;

  // RING COMMANDS
  // Each command is served once while its valid is held.
  logic commit_issued;
  logic readback_issued;
  logic commit_request;
  logic readback_request;
  logic take_commit;
  logic take_readback;

  assign commit_request = cfg_commit_valid && !commit_issued;
  assign readback_request = cfg_rb_valid && !readback_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_issued <= 1'b0;
      readback_issued <= 1'b0;
    end else begin
      commit_issued <= cfg_commit_valid && (commit_issued || take_commit);
      readback_issued <= cfg_rb_valid && (readback_issued || take_readback);
    end
  end

  // STALE ROUND ROBIN
  // stale_mask holds the banks after the last one served.
  logic [NUM_BANKS-1:0] stale_mask;
  logic [NUM_BANKS-1:0] stale_masked;
  logic [NUM_BANKS-1:0] stale_pick;
  logic                 stale_any;

  assign stale_masked = sreq_valid & stale_mask;
  assign stale_any = |sreq_valid;

  always_comb begin
    if (stale_masked != '0) begin
      stale_pick = stale_masked & (~stale_masked + 1'b1);
    end else begin
      stale_pick = sreq_valid & (~sreq_valid + 1'b1);
    end
  end

  // FILL CREDIT
  logic [3:0] fill_credit;
  logic [3:0] fill_credit_next;
  logic       fill_due;

  // ARBITER
  // Order: commit, fill on credit, stale requests, fill, read-back.
  logic allowed;
  logic fill_urgent;
  logic take_stale;

  assign allowed = !mem_busy;
  assign fill_urgent = fill_due && fmat_valid;
  assign take_commit = allowed && commit_request;
  assign fmat_take = allowed && !commit_request && fmat_valid && (fill_urgent || !stale_any);
  assign take_stale = allowed && !commit_request && !fill_urgent && stale_any;
  assign take_readback = allowed && !commit_request && !fmat_valid && !stale_any && readback_request;
  assign sreq_take = take_stale ? stale_pick : '0;

  assign fill_credit_next = fmat_take ? 4'd0 : ((fill_credit == 4'd15) ? fill_credit : fill_credit + 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit <= '0;
      fill_due <= 1'b0;
      stale_mask <= '1;
    end else begin
      fill_credit <= fill_credit_next;
      fill_due <= (fill_credit_next == 4'd15);
      if (take_stale) begin
        stale_mask <= ~((stale_pick << 1) - 1'b1);
      end
    end
  end

  // STALE REQUEST SELECT
  logic [2:0] stale_bank;
  logic [1:0] stale_kept;
  logic       stale_port;
  logic [4:0] stale_slot;
  logic [6:0] stale_src;
  logic [6:0] stale_dst;

  always_comb begin
    stale_bank = '0;
    stale_kept = '0;
    stale_port = 1'b0;
    stale_slot = '0;
    stale_src = '0;
    stale_dst = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (stale_pick[b]) begin
        stale_bank = stale_bank | 3'(b);
        stale_kept = stale_kept | sreq_kept[2*b +: 2];
        stale_port = stale_port | sreq_port[b];
        stale_slot = stale_slot | sreq_slot[5*b +: 5];
        stale_src = stale_src | sreq_src[7*b +: 7];
        stale_dst = stale_dst | sreq_dst[7*b +: 7];
      end
    end
  end

  // SRAM REQUEST
  logic       func_ce;
  logic [7:0] func_addr;

  assign func_ce = take_commit || fmat_take || take_stale || take_readback;

  always_comb begin
    if (take_commit) begin
      func_addr = cfg_commit_addr;
    end else if (fmat_take) begin
      func_addr = {fmat_src, fmat_dst[6]};
    end else if (take_stale) begin
      func_addr = {stale_src, stale_dst[6]};
    end else begin
      func_addr = cfg_rb_addr[10:3];
    end
  end

  // READ PIPELINE
  // Stage 1 matches the SRAM input registers, stage 2 the macro read, where
  // the epoch is captured.
  logic       m1_valid;
  logic       m1_commit;
  read_kind_t m1_kind;
  logic [2:0] m1_bank;
  logic [1:0] m1_kept;
  logic       m1_port;
  logic [4:0] m1_slot;
  logic [5:0] m1_select;                            // verdict nibble, or read-back lane
  logic       m2_valid;
  read_kind_t m2_kind;
  logic [2:0] m2_bank;
  logic [1:0] m2_kept;
  logic       m2_port;
  logic [4:0] m2_slot;
  logic [5:0] m2_select;
  logic [7:0] m2_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_commit <= 1'b0;
      m2_valid <= 1'b0;
      cfg_commit_done_lookup <= 1'b0;
    end else begin
      m1_valid <= fmat_take || take_stale || take_readback;
      m1_commit <= take_commit;
      m2_valid <= m1_valid;
      cfg_commit_done_lookup <= m1_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (fmat_take) begin
      m1_kind <= READ_FILL;
      m1_select <= fmat_dst[5:0];
    end else if (take_stale) begin
      m1_kind <= READ_STALE;
      m1_select <= stale_dst[5:0];
    end else begin
      m1_kind <= READ_BACK;
      m1_select <= {3'd0, cfg_rb_addr[2:0]};
    end
    m1_bank <= stale_bank;
    m1_kept <= stale_kept;
    m1_port <= stale_port;
    m1_slot <= stale_slot;
    m2_kind <= m1_kind;
    m2_bank <= m1_bank;
    m2_kept <= m1_kept;
    m2_port <= m1_port;
    m2_slot <= m1_slot;
    m2_select <= m1_select;
    m2_epoch <= epoch;
  end

  // MEMORY PORT
  logic [255:0] rdata;

  pfc_mem_port #(
    .WIDTH (256)
  ) u_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .func_ce      (func_ce),
    .func_we      (take_commit),
    .func_addr    (func_addr),
    .func_wdata   (cfg_commit_data),
    .bist_sel     (bist_sel),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_invert  (bist_invert),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .rdata        (rdata),
    .bist_fail    (bist_fail)
  );

  // VERDICT SELECT REGISTER
  logic       read_stale;
  logic       read_fill;
  logic       read_back;
  logic [3:0] verdict;
  logic [7:0] verdict_epoch;

  assign read_stale = m2_valid && (m2_kind == READ_STALE);
  assign read_fill = m2_valid && (m2_kind == READ_FILL);
  assign read_back = m2_valid && (m2_kind == READ_BACK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sres_valid <= 1'b0;
      wb_valid <= '0;
      fmat_done <= 1'b0;
      cfg_rb_done <= 1'b0;
    end else begin
      sres_valid <= read_stale;
      wb_valid <= read_stale ? NUM_BANKS'(1) << m2_bank : '0;
      fmat_done <= read_fill;
      cfg_rb_done <= read_back;
    end
  end

  always_ff @(posedge clk) begin
    if (read_stale || read_fill) begin
      verdict <= rdata[4*m2_select +: 4];
      verdict_epoch <= m2_epoch;
    end
    if (read_stale) begin
      sres_port <= m2_port;
      sres_slot <= m2_slot;
      wb_kept <= m2_kept;
    end
    if (read_back) begin
      cfg_rb_data <= rdata[32*m2_select[2:0] +: 32];
    end
  end

  assign sres_verdict = verdict;
  assign wb_verdict = verdict;
  assign wb_epoch = verdict_epoch;
  assign fmat_verdict = verdict;
  assign fmat_epoch = verdict_epoch;

endmodule
