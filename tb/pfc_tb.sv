`timescale 1ns/1ps

module pfc_tb;

  import pfc_tb_pkg::*;

  // CONSTANTS
  localparam int NUM_BANKS = 4;                  // pfc_top default, and the bench never overrides it
  localparam int NUM_MACROS = 2 * NUM_BANKS + 2;
  localparam int MBIST_BITS = NUM_MACROS + 2;
  localparam int MAX_FLOWS = 4096;

  localparam logic [31:0] IDCODE_VALUE = 32'h10FC0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1001;

  localparam logic [1:0] RING_REQUEST = 2'd0;
  localparam logic [1:0] RING_DONE = 2'd1;
  localparam logic [1:0] RING_RETRY = 2'd2;
  localparam logic [1:0] RING_ERROR = 2'd3;
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_SET_SEQUENCE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [11:0] REG_MATRIX_DATA = 12'h000;
  localparam logic [11:0] REG_MATRIX_COMMIT = 12'h008;
  localparam logic [11:0] REG_EPOCH_ADVANCE = 12'h009;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h011;
  localparam logic [11:0] REG_MATRIX_READ = 12'h800;
  localparam logic [11:0] REG_UNUSED_READ = 12'h00C;
  localparam logic [11:0] REG_UNUSED_WRITE = 12'h012;

  localparam int HIT_LATENCY = 8;
  localparam int STALE_LATENCY = 11;
  localparam int STALE_READ_EDGE = 8;            // the lookup copy samples a stale read at this edge at the earliest
  localparam int LATENCY_BOUND = 12;
  localparam int INIT_MIN_CYCLES = 256;          // the clear pass writes all 256 addresses
  localparam int INIT_MAX_CYCLES = 300;
  localparam int FILL_WRITE_CYCLES = 128;        // an accepted fill is written within this, whatever the traffic
  localparam int RING_TRIES = 80;
  localparam int RING_LATE_FRAMES = 2;           // repeats a master further along the ring sends after a done reaches it
  localparam int MBIST_CYCLE_LIMIT = 50000;
  localparam int MBIST_WRITES = NUM_MACROS * 256 * (9 * 5 + 1);   // five writes per March C- pass, then the clear
  localparam int MBIST_RUN_CYCLES = 23316;       // start edge to done
  localparam int MBIST_STEADY_CYCLES = 253;      // fail and the map load this long before done rises
  localparam int MBIST_WATCH_CYCLES = MBIST_STEADY_CYCLES + 32;
  localparam int MBIST_SCAN_TCK = MBIST_BITS + 4; // one status scan from Select-DR back to Select-DR
  localparam int SYNC_EDGES = 2;                 // release delay of every reset synchronizer
  localparam int INIT_DONE_EDGE = 260;           // after a release of rst_n between clk edges
  localparam int SWEEP_CREDIT_CYCLES = 256 * 16; // one walker read in sixteen cycles for each bucket
  localparam int SWEEP_MARGIN_CYCLES = 200;      // advance crossing, last write-back and the STATUS poll
  localparam int QUIET_SETTLE_CYCLES = 16;       // SRAM input registers and the last ring access in clk
  localparam int QUIET_CYCLES = 256;
  localparam int PEAK_FLOWS = 3840;              // 3.75 per bucket, so the walker copy stays busy
  localparam int PEAK_BAND = 64;                 // buckets per band of the old-flow order
  localparam int PEAK_RAMP_CYCLES = 150;
  localparam int PEAK_WINDOW_CYCLES = 1500;      // ends before the lookups reach the buckets the walker has refreshed
  localparam int PEAK_MIN_PCT = 95;

  localparam real CORE_RESET_NS = 20.0;
  localparam real RING_RESET_NS = 20.0;
  localparam real TAP_RESET_NS = 60.0;

  // TYPES
  typedef enum int {FLOW_ABSENT, FLOW_FILLING, FLOW_PRESENT, FLOW_CORRUPT} flow_state_e;

  typedef struct {
    logic [319:0] key;
    logic [31:0]  sig;
    logic [10:0]  index;
    logic [6:0]   src;
    logic [6:0]   dst;
    logic [6:0]   old_src;
    logic [6:0]   old_dst;
    bit           regrouping;
    flow_state_e  state;
    logic [15:0]  verdicts;                      // values the stored entry may hold
    int           advances;
    int           stales;
    bit           stale_open;
    int           hits;
    int           misses;
    longint       first_hit;
    longint       filled_at;
  } flow_t;

  typedef struct {
    logic [319:0] key;
    logic [7:0]   tag;
    int           flow;
  } offer_t;

  typedef struct {
    logic [7:0]   tag;
    logic [31:0]  sig;
    logic [10:0]  index;
    int           flow;
    longint       accepted;
    bit           may_hit;
    bit           may_miss;
    bit           may_stale;
    logic [15:0]  verdicts;
    logic [15:0]  stale_verdicts;
  } pending_t;

  typedef struct {
    int          flow;
    logic [6:0]  src;
    logic [6:0]  dst;
    logic [10:0] index;
  } fill_offer_t;

  // RUN CONTROL
  string  test_name = "";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;                             // clk edges since time 0
  real    clk_period_ns = 0.909;
  real    ring_period_ns = 5.0;
  real    tck_period_ns = 20.0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  bit   tck_run = 1'b1;
  real  clk_low_ns;
  real  clk_high_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.909;
    clk_low_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_high_ns = clk_period_ns - clk_low_ns;
  end

  // While clk_tck_half is set, each clk phase lasts that many tck periods and ends on a falling tck edge.
  int   clk_tck_half = 0;

  always begin
    #(clk_low_ns);
    /*verilator unroll_disable*/
    repeat (clk_tck_half) @(negedge tck);
    clk = 1'b1;
    #(clk_high_ns);
    /*verilator unroll_disable*/
    repeat (clk_tck_half) @(negedge tck);
    clk = 1'b0;
  end

  // The seed also moves the phases of the asynchronous clocks.
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(1.37 + real'((phase_seed * 1237) % 5000) / 1000.0);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(3.11 + real'((phase_seed * 7919) % 20000) / 1000.0);
    forever begin
      #(tck_period_ns / 2.0);
      if (tck_run || tck)
        tck = ~tck;
    end
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic [1:0]   lkp_valid = '0;
  wire  [1:0]   lkp_ready;
  logic [319:0] lkp_key [2];
  logic [7:0]   lkp_tag [2];
  wire  [1:0]   res_valid;
  wire  [7:0]   res_tag [2];
  wire  [1:0]   res_hit;
  wire  [1:0]   res_stale;
  wire  [3:0]   res_verdict [2];
  wire  [10:0]  res_index [2];
  wire  [31:0]  res_sig [2];
  logic         desc_in_valid = 1'b0;
  logic [511:0] desc_in_data = '0;
  wire          desc_out_valid;
  wire  [511:0] desc_out_data;
  logic         fill_valid = 1'b0;
  wire          fill_ready;
  logic [10:0]  fill_index = '0;
  logic [31:0]  fill_sig = '0;
  logic [6:0]   fill_src = '0;
  logic [6:0]   fill_dst = '0;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;

  initial begin
    lkp_key[0] = '0;
    lkp_key[1] = '0;
    lkp_tag[0] = '0;
    lkp_tag[1] = '0;
  end

  pfc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .lkp0_valid(lkp_valid[0]),
    .lkp1_valid(lkp_valid[1]),
    .lkp0_ready(lkp_ready[0]),
    .lkp1_ready(lkp_ready[1]),
    .lkp0_key(lkp_key[0]),
    .lkp1_key(lkp_key[1]),
    .lkp0_tag(lkp_tag[0]),
    .lkp1_tag(lkp_tag[1]),
    .res0_valid(res_valid[0]),
    .res1_valid(res_valid[1]),
    .res0_tag(res_tag[0]),
    .res1_tag(res_tag[1]),
    .res0_hit(res_hit[0]),
    .res1_hit(res_hit[1]),
    .res0_stale(res_stale[0]),
    .res1_stale(res_stale[1]),
    .res0_verdict(res_verdict[0]),
    .res1_verdict(res_verdict[1]),
    .res0_index(res_index[0]),
    .res1_index(res_index[1]),
    .res0_sig(res_sig[0]),
    .res1_sig(res_sig[1]),
    .desc_in_valid(desc_in_valid),
    .desc_in_data(desc_in_data),
    .desc_out_valid(desc_out_valid),
    .desc_out_data(desc_out_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_index(fill_index),
    .fill_sig(fill_sig),
    .fill_src(fill_src),
    .fill_dst(fill_dst),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  // HASH
  function automatic logic [31:0] crc_reflected(logic [319:0] key, logic [31:0] polynomial);
    logic [31:0] crc;
    logic        feedback;
    crc = '1;
    for (int i = 0; i < 320; i++) begin
      feedback = crc[0] ^ key[i];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ polynomial;
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] key_signature(logic [319:0] key);
    return crc_reflected(key, 32'h82F63B78);
  endfunction

  function automatic logic [10:0] key_index(logic [319:0] key);
    logic [31:0] crc;
    logic [31:0] product;
    crc = crc_reflected(key, 32'hEDB88320);
    product = {16'b0, crc[15:0]} * NUM_BANKS;
    return {product[18:16], crc[23:16]};
  endfunction

  // Reference values typed in from zlib.crc32 and a table-free CRC-32C over key.to_bytes(40, 'little').
  function automatic void check_hash_reference();
    logic [319:0] keys [5];
    logic [31:0]  signatures [5];
    logic [31:0]  indexes [5];
    keys[0] = '0;
    keys[1] = '1;
    keys[2] = 320'd1;
    keys[3] = {1'b1, 319'd0};
    for (int i = 0; i < 40; i++)
      keys[4][8*i +: 8] = i[7:0];
    signatures = '{32'h595fb7dd, 32'h121fbb3b, 32'h849fa2f6, 32'hdba98ca5, 32'h134ef083};
    indexes = '{32'he9ec3db1, 32'h8cd04c73, 32'h46a8aff6, 32'h0454be91, 32'h0da62e3c};
    for (int i = 0; i < 5; i++) begin
      if (key_signature(keys[i]) !== signatures[i] || crc_reflected(keys[i], 32'hEDB88320) !== indexes[i])
        fail($sformatf("bench hash disagrees with reference vector %0d", i));
    end
  endfunction

  function automatic logic [319:0] random_key();
    logic [319:0] key;
    for (int i = 0; i < 10; i++)
      key[32*i +: 32] = $urandom;
    return key;
  endfunction

  // RULE MATRIX
  // A cell whose row was committed but not yet known complete may read as either value.
  logic [3:0] matrix_now [128][128];
  logic [3:0] matrix_before [128][128];
  bit         matrix_moving [128][128];
  bit         commits_since_advance = 0;
  logic [31:0] staged_lane [8];

  function automatic logic [15:0] matrix_mask(logic [6:0] src, logic [6:0] dst);
    logic [15:0] mask;
    mask = 16'd1 << matrix_now[src][dst];
    if (matrix_moving[src][dst])
      mask = mask | (16'd1 << matrix_before[src][dst]);
    return mask;
  endfunction

  function automatic logic [255:0] matrix_row(int row);
    logic [255:0] word;
    for (int k = 0; k < 64; k++)
      word[4*k +: 4] = matrix_now[row >> 1][{row[0], k[5:0]}];
    return word;
  endfunction

  function automatic void matrix_clear();
    for (int s = 0; s < 128; s++) begin
      for (int d = 0; d < 128; d++) begin
        matrix_now[s][d] = '0;
        matrix_before[s][d] = '0;
        matrix_moving[s][d] = 0;
      end
    end
    commits_since_advance = 0;
  endfunction

  function automatic void matrix_settled(int keep_row = -1);
    for (int s = 0; s < 128; s++) begin
      for (int d = 0; d < 128; d++) begin
        if (keep_row != 2 * s + d / 64)
          matrix_moving[s][d] = 0;
      end
    end
  endfunction

  // FLOW TABLE
  flow_t flows [MAX_FLOWS];
  int    flow_count = 0;
  int    bucket_use [2048];
  int    population [$];
  int    fresh [$];
  int    epoch_low = 0;
  int    epoch_high = 0;
  bit    advance_since_settle = 0;

  function automatic logic [15:0] flow_mask(int id);
    logic [15:0] mask;
    mask = matrix_mask(flows[id].src, flows[id].dst);
    if (flows[id].regrouping)
      mask = mask | matrix_mask(flows[id].old_src, flows[id].old_dst);
    return mask;
  endfunction

  function automatic bit index_matches(logic [10:0] index, int bank, int bucket);
    if (bank >= 0 && int'(index[10:8]) != bank)
      return 0;
    if (bucket >= 0 && int'(index[7:0]) != bucket)
      return 0;
    return 1;
  endfunction

  function automatic logic [319:0] key_for(int bank, int bucket);
    logic [319:0] key;
    key = random_key();
    while (!index_matches(key_index(key), bank, bucket))
      key = random_key();
    return key;
  endfunction

  // Keys are drawn until one lands in a bucket with room, so random runs never evict.
  function automatic int new_flow(int bank, int bucket, int bucket_limit, logic [6:0] src, logic [6:0] dst);
    logic [319:0] key;
    logic [10:0]  index;
    int           id;
    if (flow_count >= MAX_FLOWS) begin
      fail("flow table of the bench is full");
      return 0;
    end
    if (bank >= 0 && bucket >= 0 && bucket_use[bank * 256 + bucket] >= bucket_limit) begin
      fail($sformatf("bucket %0d of bank %0d is already full in the bench", bucket, bank));
      return 0;
    end
    key = random_key();
    index = key_index(key);
    while (!index_matches(index, bank, bucket) || bucket_use[index] >= bucket_limit) begin
      key = random_key();
      index = key_index(key);
    end
    id = flow_count;
    flow_count++;
    bucket_use[index]++;
    flows[id].key = key;
    flows[id].sig = key_signature(key);
    flows[id].index = index;
    flows[id].src = src;
    flows[id].dst = dst;
    flows[id].old_src = src;
    flows[id].old_dst = dst;
    flows[id].regrouping = 0;
    flows[id].state = FLOW_ABSENT;
    flows[id].verdicts = '0;
    flows[id].advances = 0;
    flows[id].stales = 0;
    flows[id].stale_open = 0;
    flows[id].hits = 0;
    flows[id].misses = 0;
    flows[id].first_hit = 0;
    flows[id].filled_at = 0;
    return id;
  endfunction

  function automatic void flows_lost();
    for (int id = 0; id < flow_count; id++) begin
      flows[id].state = FLOW_ABSENT;
      flows[id].verdicts = '0;
      flows[id].regrouping = 0;
      flows[id].advances = 0;
      flows[id].stales = 0;
      flows[id].stale_open = 0;
    end
  endfunction

  function automatic void note_commit(int row);
    logic [6:0] src;
    logic [6:0] dst;
    for (int k = 0; k < 64; k++) begin
      src = row[7:1];
      dst = {row[0], k[5:0]};
      matrix_before[src][dst] = matrix_now[src][dst];
      matrix_now[src][dst] = staged_lane[k / 8][4*(k % 8) +: 4];
      matrix_moving[src][dst] = matrix_now[src][dst] != matrix_before[src][dst];
    end
    for (int id = 0; id < flow_count; id++) begin
      if (flows[id].state != FLOW_ABSENT && (flows[id].state == FLOW_FILLING || flows[id].stale_open))
        flows[id].verdicts = flows[id].verdicts | flow_mask(id);
    end
    commits_since_advance = 1;
  endfunction

  function automatic void note_advance();
    for (int id = 0; id < flow_count; id++) begin
      if (flows[id].state != FLOW_ABSENT) begin
        flows[id].advances++;
        flows[id].stale_open = 1;
        flows[id].verdicts = flows[id].verdicts | flow_mask(id);
      end
    end
    fresh = population;
    fresh.shuffle();
    commits_since_advance = 0;
    if (!advance_since_settle)
      epoch_low++;
    advance_since_settle = 1;
    epoch_high++;
  endfunction

  // LOOKUP, FILL AND DESCRIPTOR STIMULUS
  offer_t      offers [2][$];
  pending_t    pending [2][$];
  fill_offer_t fill_offers [$];
  logic [7:0]  next_tag [2];
  bit          lookup_holding [2];
  bit          fill_holding = 0;
  int          lookup_gap_pct = 0;
  int          fill_gap_pct = 0;

  bit          stream_on = 0;
  int          stream_fresh_pct = 0;
  int          stream_known_pct = 0;
  int          stream_bank [2] = '{-1, -1};     // bank of the random keys of each port, -1 for any
  bit          fill_stream_on = 0;
  int          desc_valid_pct = 50;
  bit          peak_stream = 0;
  int          peak_queue [NUM_BANKS][$];       // old flows of each bank, top buckets first
  int          peak_recent [NUM_BANKS][$];      // buckets of the last old flows sent to each bank
  int          peak_bank [2] = '{0, NUM_BANKS / 2};
  bit          peak_turn [2] = '{0, 1};

  function automatic void offer_lookup(int port, int flow, logic [319:0] key);
    offer_t offer;
    offer.key = flow >= 0 ? flows[flow].key : key;
    offer.tag = next_tag[port];
    offer.flow = flow;
    next_tag[port] = next_tag[port] + 8'd1;
    offers[port].push_back(offer);
  endfunction

  function automatic void offer_flow(int port, int flow);
    offer_lookup(port, flow, '0);
  endfunction

  function automatic void offer_random(int port, int bank);
    offer_lookup(port, -1, key_for(bank, -1));
  endfunction

  function automatic void offer_fill(int flow, logic [6:0] src, logic [6:0] dst);
    fill_offer_t offer;
    offer.flow = flow;
    offer.src = src;
    offer.dst = dst;
    offer.index = flows[flow].index;
    fill_offers.push_back(offer);
  endfunction

  function automatic bit peak_recent_bucket(int bank, logic [10:0] index);
    foreach (peak_recent[bank][i])
      if (peak_recent[bank][i] == int'(index[7:0]))
        return 1;
    return 0;
  endfunction

  // Each port alternates an old flow and a miss, a cycle apart from the other port, and both step through
  // the banks, so every bank takes one of each in four cycles. An old flow in the bucket of one of the last
  // four sent to its bank is passed over, because it would wait for that bucket's lock. Misses go to the
  // top half, which the walker does not reach in the window, so none waits for the walker's lock.
  function automatic void peak_next(int port);
    int           bank;
    int           pick;
    int           id;
    logic [319:0] key;
    bank = peak_bank[port];
    peak_bank[port] = (bank + 1) % NUM_BANKS;
    peak_turn[port] = !peak_turn[port];
    if (peak_turn[port] && peak_queue[bank].size() > 0) begin
      pick = 0;
      while (pick + 1 < peak_queue[bank].size() && pick < 8 && peak_recent_bucket(bank, flows[peak_queue[bank][pick]].index))
        pick++;
      id = peak_queue[bank][pick];
      peak_queue[bank].delete(pick);
      peak_recent[bank].push_back(int'(flows[id].index[7:0]));
      if (peak_recent[bank].size() > 4)
        void'(peak_recent[bank].pop_front());
      offer_flow(port, id);
    end else begin
      key = key_for(bank, -1);
      while (peak_recent_bucket(bank, key_index(key)) || !key_index(key)[7])
        key = key_for(bank, -1);
      offer_lookup(port, -1, key);
    end
  endfunction

  function automatic void stream_next(int port);
    int choice;
    if (peak_stream) begin
      peak_next(port);
      return;
    end
    choice = $urandom_range(99);
    if (choice < stream_fresh_pct && fresh.size() > 0)
      offer_flow(port, fresh.pop_front());
    else if (choice < stream_fresh_pct + stream_known_pct && population.size() > 0)
      offer_flow(port, population[$urandom_range(population.size() - 1)]);
    else
      offer_random(port, stream_bank[port]);
  endfunction

  always @(negedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (stream_on && offers[port].size() < 3)
        stream_next(port);
      if (!lookup_holding[port] && offers[port].size() > 0 && $urandom_range(99) >= lookup_gap_pct)
        lookup_holding[port] = 1;
      if (lookup_holding[port]) begin
        lkp_valid[port] = 1'b1;
        lkp_key[port] = offers[port][0].key;
        lkp_tag[port] = offers[port][0].tag;
      end else begin
        lkp_valid[port] = 1'b0;
      end
    end

    if (fill_stream_on && fill_offers.size() < 2 && population.size() > 0) begin
      int flow;
      flow = population[$urandom_range(population.size() - 1)];
      offer_fill(flow, flows[flow].src, flows[flow].dst);
    end
    if (!fill_holding && fill_offers.size() > 0 && $urandom_range(99) >= fill_gap_pct)
      fill_holding = 1;
    if (fill_holding) begin
      fill_valid = 1'b1;
      fill_index = fill_offers[0].index;
      fill_sig = flows[fill_offers[0].flow].sig;
      fill_src = fill_offers[0].src;
      fill_dst = fill_offers[0].dst;
    end else begin
      fill_valid = 1'b0;
    end

    desc_in_valid = $urandom_range(99) < desc_valid_pct;
    for (int i = 0; i < 16; i++)
      desc_in_data[32*i +: 32] = $urandom;
  end

  // CORE MONITOR
  // A reset clears the result flops at the first edge after it is asserted, so that edge is still judged
  // normally and the ports must stay closed from the next one until the clear pass can have finished.
  bit          core_flush_due = 0;
  bit          core_closed = 1;
  longint      core_open_cycle = 0;
  bit          bist_closed = 0;
  int          latency_mode = 0;               // 0 none, 1 exact, 2 bound only
  longint      last_fill_accept = 0;
  longint      last_result_cycle = 0;
  longint      last_progress_cycle = 0;
  longint      window_start = -1;
  longint      window_end = -1;
  longint      window_results = 0;
  int          count_hit = 0;
  int          count_miss = 0;
  int          count_stale = 0;
  int          count_fill = 0;
  int          stale_latency_seen = 0;
  bit          desc_history_valid [4];
  logic [511:0] desc_history_data [4];
  longint      core_release_cycle = 0;
  bit          peak_measure = 0;
  bit          peak_logging = 0;
  longint      peak_first = 0;
  longint      peak_last = 0;
  longint      peak_cycles = 0;
  longint      peak_both = 0;
  longint      peak_lookups = 0;
  longint      peak_toggles = 0;
  logic [511:0] peak_desc = '0;
  longint      peak_read_first [$];            // earliest and latest edge of each stale matrix read
  longint      peak_read_last [$];

  always @(negedge rst_n) core_flush_due = 1;

  always @(posedge rst_n) begin
    core_release_cycle = cycle;
    core_open_cycle = cycle + INIT_MIN_CYCLES;
  end

  function automatic void flush_core();
    for (int port = 0; port < 2; port++) begin
      pending[port].delete();
      lookup_holding[port] = 0;
    end
    fill_holding = 0;
    flows_lost();
    matrix_clear();
    for (int lane = 0; lane < 8; lane++)
      staged_lane[lane] = '0;
    epoch_low = 0;
    epoch_high = 0;
    advance_since_settle = 0;
  endfunction

  function automatic void fill_written(int id);
    if (flows[id].state == FLOW_FILLING)
      flows[id].state = FLOW_PRESENT;
    if (flows[id].regrouping) begin
      flows[id].regrouping = 0;
      flows[id].verdicts = flows[id].verdicts & matrix_mask(flows[id].src, flows[id].dst);
      if (flows[id].verdicts == 0)
        flows[id].verdicts = matrix_mask(flows[id].src, flows[id].dst);
    end
  endfunction

  function automatic pending_t accept_lookup(int port);
    pending_t entry;
    offer_t   offer;
    offer = offers[port].pop_front();
    if (offer.flow >= 0 && (flows[offer.flow].state == FLOW_FILLING || flows[offer.flow].regrouping) &&
        cycle >= flows[offer.flow].filled_at + FILL_WRITE_CYCLES)
      fill_written(offer.flow);
    entry.tag = offer.tag;
    entry.flow = offer.flow;
    entry.accepted = cycle;
    if (offer.flow >= 0) begin
      entry.sig = flows[offer.flow].sig;
      entry.index = flows[offer.flow].index;
      entry.may_hit = flows[offer.flow].state == FLOW_FILLING || flows[offer.flow].state == FLOW_PRESENT;
      entry.may_miss = flows[offer.flow].state != FLOW_PRESENT;
      entry.may_stale = flows[offer.flow].stale_open;
      entry.verdicts = flows[offer.flow].verdicts;
      entry.stale_verdicts = flow_mask(offer.flow);
    end else begin
      entry.sig = key_signature(offer.key);
      entry.index = key_index(offer.key);
      entry.may_hit = 0;
      entry.may_miss = 1;
      entry.may_stale = 0;
      entry.verdicts = '0;
      entry.stale_verdicts = '0;
    end
    return entry;
  endfunction

  function automatic bit allows(logic [15:0] mask, logic [3:0] verdict);
    return mask[verdict];
  endfunction

  function automatic void check_result(int port);
    pending_t entry;
    int       latency;
    int       id;
    string    where;
    if (pending[port].size() == 0) begin
      fail($sformatf("port %0d result with tag %h and no lookup outstanding", port, res_tag[port]));
      return;
    end
    entry = pending[port].pop_front();
    latency = int'(cycle - entry.accepted) - 1;
    id = entry.flow;
    where = $sformatf("port %0d tag %h flow %0d accepted at cycle %0d", port, entry.tag, id, entry.accepted);
    last_result_cycle = cycle;
    last_progress_cycle = cycle;
    if (res_tag[port] !== entry.tag)
      fail($sformatf("%s: tag %h, expected %h (order lost)", where, res_tag[port], entry.tag));
    if (res_sig[port] !== entry.sig)
      fail($sformatf("%s: sig %h, expected %h", where, res_sig[port], entry.sig));
    if (res_index[port] !== entry.index)
      fail($sformatf("%s: index %h, expected %h", where, res_index[port], entry.index));

    if (res_hit[port] !== 1'b1) begin
      count_miss++;
      if (!entry.may_miss)
        fail($sformatf("%s: miss, expected a hit", where));
      if (res_stale[port] !== 1'b0 || res_verdict[port] !== 4'd0)
        fail($sformatf("%s: miss with stale %b verdict %0d", where, res_stale[port], res_verdict[port]));
      if (id >= 0)
        flows[id].misses++;
    end else if (id < 0) begin
      fail($sformatf("%s: hit on a key that was never filled", where));
    end else begin
      count_hit++;
      flows[id].hits++;
      if (flows[id].first_hit == 0)
        flows[id].first_hit = cycle;
      if (!entry.may_hit && flows[id].state == FLOW_ABSENT)
        fail($sformatf("%s: hit, expected a miss (flow state %s)", where, flows[id].state.name()));
      if (flows[id].state == FLOW_CORRUPT)
        fail($sformatf("%s: hit on an entry with bad parity", where));
      if (res_stale[port] === 1'b1) begin
        count_stale++;
        if (!(entry.may_stale || flows[id].stale_open) || flows[id].stales >= flows[id].advances)
          fail($sformatf("%s: stale hit not allowed here (%0d stale results for %0d advances)",
                         where, flows[id].stales, flows[id].advances));
        if (!allows(entry.stale_verdicts | flow_mask(id), res_verdict[port]))
          fail($sformatf("%s: stale verdict %0d, allowed mask %h", where, res_verdict[port], entry.stale_verdicts | flow_mask(id)));
        flows[id].stales++;
        flows[id].verdicts = flows[id].verdicts | (16'd1 << res_verdict[port]);
        if (peak_logging) begin
          peak_read_first.push_back(entry.accepted + STALE_READ_EDGE);
          peak_read_last.push_back(cycle - 1 - (STALE_LATENCY - STALE_READ_EDGE));
        end
      end else begin
        if (!allows(entry.verdicts | flows[id].verdicts, res_verdict[port]))
          fail($sformatf("%s: verdict %0d, allowed mask %h", where, res_verdict[port], entry.verdicts | flows[id].verdicts));
      end
      if (flows[id].state == FLOW_FILLING)
        flows[id].state = FLOW_PRESENT;
    end

    if (latency_mode == 1) begin
      if (res_hit[port] === 1'b1 && res_stale[port] === 1'b1) begin
        stale_latency_seen++;
        if (latency != STALE_LATENCY)
          fail($sformatf("%s: stale hit after %0d edges, expected %0d", where, latency, STALE_LATENCY));
      end else if (latency != HIT_LATENCY) begin
        fail($sformatf("%s: hit or miss after %0d edges, expected %0d", where, latency, HIT_LATENCY));
      end
    end
    if (latency_mode != 0 && latency > LATENCY_BOUND)
      fail($sformatf("%s: result after %0d edges, bound %0d", where, latency, LATENCY_BOUND));
  endfunction

  function automatic void accept_fill();
    fill_offer_t offer;
    int          id;
    offer = fill_offers.pop_front();
    id = offer.flow;
    count_fill++;
    last_fill_accept = cycle;
    if (offer.index != flows[id].index)
      return;
    flows[id].filled_at = cycle;
    if (offer.src != flows[id].src || offer.dst != flows[id].dst) begin
      flows[id].old_src = flows[id].src;
      flows[id].old_dst = flows[id].dst;
      flows[id].src = offer.src;
      flows[id].dst = offer.dst;
      flows[id].regrouping = flows[id].state != FLOW_ABSENT;
    end
    if (flows[id].state == FLOW_ABSENT || flows[id].state == FLOW_CORRUPT) begin
      flows[id].state = FLOW_FILLING;
      flows[id].verdicts = flow_mask(id);
    end else begin
      flows[id].verdicts = flows[id].verdicts | flow_mask(id);
    end

    // an advance still on its way can make the new entry stale once more
    if (advance_since_settle) begin
      flows[id].advances++;
      flows[id].stale_open = 1;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    desc_history_valid[int'(cycle % 4)] = desc_in_valid;
    desc_history_data[int'(cycle % 4)] = desc_in_data;
    if (cycle >= 3)
      monitor_core();
  end

  function automatic void monitor_core();
    int taken;
    if (core_closed && !core_flush_due && rst_n && cycle >= core_open_cycle)
      core_closed = 0;

    // results first: a flush on this edge still judges what was in the result flops
    for (int port = 0; port < 2; port++) begin
      if (res_valid[port] === 1'b1) begin
        if (core_closed && !core_flush_due)
          fail($sformatf("port %0d result while the core is in reset or initializing", port));
        else
          check_result(port);
        if (window_start >= 0 && cycle > window_start && cycle <= window_end)
          window_results++;
      end else if (res_valid[port] !== 1'b0 && !core_closed) begin
        fail($sformatf("res%0d_valid unknown", port));
      end
    end

    taken = 0;
    for (int port = 0; port < 2; port++) begin
      if (lkp_valid[port] && lkp_ready[port] === 1'b1 && !core_flush_due) begin
        if (core_closed || bist_closed)
          fail($sformatf("lookup port %0d accepted while its logic is in reset or the memories are busy", port));
        else
          pending[port].push_back(accept_lookup(port));
        last_progress_cycle = cycle;
        lookup_holding[port] = 0;
        taken++;
      end
      if ((core_closed && !core_flush_due) || bist_closed) begin
        if (lkp_ready[port] !== 1'b0)
          fail($sformatf("lkp%0d_ready high while its logic is in reset or the memories are busy", port));
      end
    end

    // peak window
    if (peak_measure) begin
      if (peak_cycles == 0)
        peak_first = cycle;
      peak_last = cycle;
      peak_cycles++;
      peak_lookups += taken;
      if (taken == 2)
        peak_both++;
      peak_toggles += $countones(desc_out_data ^ peak_desc);
    end
    peak_desc = desc_out_data;

    if (fill_valid && fill_ready === 1'b1 && !core_flush_due) begin
      if (core_closed || bist_closed)
        fail("fill accepted while its logic is in reset or the memories are busy");
      else
        accept_fill();
      fill_holding = 0;
    end
    if (((core_closed && !core_flush_due) || bist_closed) && fill_ready !== 1'b0)
      fail("fill_ready high while its logic is in reset or the memories are busy");

    if (core_flush_due) begin
      flush_core();
      core_flush_due = 0;
      core_closed = 1;
    end

    // descriptor bus, which has no reset
    if (desc_out_valid !== desc_history_valid[int'((cycle - 2) % 4)])
      fail($sformatf("desc_out_valid %b, expected %b from two cycles earlier", desc_out_valid, desc_history_valid[int'((cycle - 2) % 4)]));
    else if (desc_out_valid && desc_out_data !== desc_history_data[int'((cycle - 2) % 4)])
      fail("desc_out_data differs from desc_in_data two cycles earlier");

    if (scan_out !== 16'd0)
      fail($sformatf("scan_out %h in functional mode", scan_out));

    // traffic that makes no progress
    if (lookups_idle() || bist_closed || core_closed)
      last_progress_cycle = cycle;
    if (cycle - last_progress_cycle > 20000) begin
      fail($sformatf("no lookup or result for 20000 cycles: %0d/%0d offers, %0d/%0d results outstanding",
                     offers[0].size(), offers[1].size(), pending[0].size(), pending[1].size()));
      last_progress_cycle = cycle;
    end
  endfunction

  // COMMON TASKS
  // Loops in tasks carry unroll_disable. Verilator would otherwise copy the loop body, with every task
  // inlined in it, once per iteration, and the bench would take many minutes to build.
  task automatic wait_cycles(int count);
    /*verilator unroll_disable*/
    repeat (count) @(posedge clk);
  endtask

  function automatic bit lookups_idle();
    return offers[0].size() == 0 && offers[1].size() == 0 && pending[0].size() == 0 && pending[1].size() == 0;
  endfunction

  // A stall of the traffic is reported by the core monitor, so this only waits.
  task automatic drain_lookups();
    while (!lookups_idle() || fill_offers.size() > 0)
      @(posedge clk);
  endtask

  // Fills give no completion, so a fill is taken as written once its time bound has passed.
  task automatic settle_traffic();
    drain_lookups();
    while (cycle < last_fill_accept + FILL_WRITE_CYCLES)
      @(posedge clk);
    /*verilator unroll_disable*/
    for (int id = 0; id < flow_count; id++)
      fill_written(id);
  endtask

  task automatic wait_core_open();
    while (core_closed || lkp_ready !== 2'b11 || fill_ready !== 1'b1) begin
      @(posedge clk);
      if (rst_n && cycle > core_release_cycle + INIT_MAX_CYCLES + 1) begin
        fail("lookup and fill ports did not open within 300 cycles of the reset release");
        return;
      end
    end
  endtask

  // each flow looked up once on alternating ports, with its result judged by the scoreboard
  task automatic check_flows(int ids [$]);
    /*verilator unroll_disable*/
    for (int i = 0; i < ids.size(); i++)
      offer_flow(i % 2, ids[i]);
    drain_lookups();
  endtask

  // RING STIMULUS AND MONITOR
  // Frames are driven on the falling edge of ring_clk and the response of the stage shows two rising edges later.
  typedef struct {
    logic [63:0] frame;
    int          id;
  } ring_item_t;

  ring_item_t  ring_queue [$];
  logic [63:0] ring_responses [int];
  int          ring_next_id = 1;
  longint      ring_cycle = 0;
  bit          ring_sent_valid [4];
  logic [63:0] ring_sent_frame [4];
  int          ring_sent_id [4];
  int          ring_foreign_pct = 20;
  int          ring_foreign_seen = 0;
  logic [3:0]  seq_expected = '0;
  int          ring_retries = 0;

  function automatic logic [63:0] make_frame(logic [1:0] status, logic [1:0] op, logic [3:0] hop,
                                             logic [3:0] sequence_number, logic [11:0] address, logic [31:0] data);
    return {status, op, hop, sequence_number, 8'h00, address, data};
  endfunction

  function automatic logic [63:0] foreign_frame();
    logic [63:0] frame;
    frame = {$urandom, $urandom};
    if (frame[63:62] == RING_REQUEST && frame[59:56] == 4'd0)
      frame[59:56] = 4'd1 + 4'($urandom_range(14));
    return frame;
  endfunction

  function automatic bit for_this_node(logic [63:0] frame);
    return frame[63:62] == RING_REQUEST && frame[59:56] == 4'd0;
  endfunction

  always @(negedge ring_clk) begin
    int slot;
    slot = int'(ring_cycle % 4);
    if (ring_queue.size() > 0) begin
      ring_item_t item;
      item = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_data = item.frame;
      ring_sent_id[slot] = item.id;
    end else if ($urandom_range(99) < ring_foreign_pct) begin
      ring_in_valid = 1'b1;
      ring_in_data = foreign_frame();
      ring_sent_id[slot] = 0;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {$urandom, $urandom};
      ring_sent_id[slot] = 0;
    end
    ring_sent_valid[slot] = ring_in_valid;
    ring_sent_frame[slot] = ring_in_data;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle >= 3)
      monitor_ring();
  end

  function automatic void monitor_ring();
    int          slot;
    logic [63:0] sent;
    logic [63:0] expected;
    slot = int'((ring_cycle - 2) % 4);
    sent = ring_sent_frame[slot];
    if (ring_out_valid !== ring_sent_valid[slot]) begin
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_sent_valid[slot]));
      return;
    end
    if (!ring_sent_valid[slot])
      return;
    if (!for_this_node(sent)) begin
      expected = sent;
      if (sent[63:62] == RING_REQUEST)
        expected[59:56] = sent[59:56] - 4'd1;
      if (ring_out_data !== expected)
        fail($sformatf("ring frame %h for another node came out as %h, expected %h", sent, ring_out_data, expected));
      ring_foreign_seen++;
      if (ring_sent_id[slot] != 0)
        ring_responses[ring_sent_id[slot]] = ring_out_data;
      return;
    end
    if (ring_out_data[63:62] == RING_REQUEST || ring_out_data[61:32] !== sent[61:32])
      fail($sformatf("ring response %h to %h changes more than status and data", ring_out_data, sent));
    if (ring_out_data[31:0] !== sent[31:0] && !(sent[61:60] == OP_READ && ring_out_data[63:62] == RING_DONE))
      fail($sformatf("ring response %h to %h changes data", ring_out_data, sent));
    if (ring_sent_id[slot] != 0)
      ring_responses[ring_sent_id[slot]] = ring_out_data;
  endfunction

  // RING MASTER
  // One process runs every ring command, and the tasks below only queue a command and wait for it. Verilator
  // inlines each task at every call site, so keeping the frame handling in one place keeps the bench quick to build.
  typedef enum int {RING_CMD_WRITE, RING_CMD_READ, RING_CMD_SET_SEQUENCE, RING_CMD_FRAMES, RING_CMD_SETTLE} ring_kind_e;

  typedef struct {
    ring_kind_e  kind;
    logic [11:0] address;
    logic [31:0] data;
    int          id;
  } ring_command_t;

  ring_command_t ring_commands [$];
  int            ring_commands_issued = 0;
  int            ring_commands_done = 0;
  logic [31:0]   ring_result;
  logic [63:0]   ring_batch [$];                  // frames sent back to back, and then their responses

  function automatic bit writable(logic [11:0] address);
    return address <= REG_EPOCH_ADVANCE;
  endfunction

  function automatic bit readable(logic [11:0] address);
    return address == REG_STATUS || address == REG_PARITY_ERRORS || address[11];
  endfunction

  // A commit or an advance can act in the clk domain before its response is back, so the master enters it
  // in the reference when it first sends it. Every earlier command is complete once a write is accepted.
  function automatic bit acts_early(logic [11:0] address);
    return address == REG_MATRIX_COMMIT || address == REG_EPOCH_ADVANCE;
  endfunction

  function automatic void note_sent(logic [11:0] address, logic [31:0] data);
    if (address == REG_MATRIX_COMMIT)
      note_commit(int'(data[7:0]));
    else if (address == REG_EPOCH_ADVANCE)
      note_advance();
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data, bit noted);
    matrix_settled(noted && address == REG_MATRIX_COMMIT ? int'(data[7:0]) : -1);
    if (address < REG_MATRIX_COMMIT)
      staged_lane[address[2:0]] = data;
    else if (!noted)
      note_sent(address, data);
  endfunction

  function automatic void judge_write(logic [11:0] address, logic [31:0] data, logic [63:0] response, string context_text,
                                      bit noted = 0);
    case (response[63:62])
      RING_DONE: begin
        if (!writable(address))
          fail($sformatf("%s: write to %h returned done, expected error", context_text, address));
        note_write(address, data, noted);
        seq_expected = seq_expected + 4'd1;
      end
      RING_ERROR: begin
        if (writable(address))
          fail($sformatf("%s: write to %h returned error", context_text, address));
        seq_expected = seq_expected + 4'd1;
      end
      RING_RETRY: ring_retries++;
      default: ;
    endcase
  endfunction

  function automatic void settle_reference(logic [31:0] status);
    if (int'(status[7:0]) < epoch_low || int'(status[7:0]) > epoch_high)
      fail($sformatf("epoch %0d, expected %0d to %0d", status[7:0], epoch_low, epoch_high));
    if (!status[10] || status[11])
      fail($sformatf("STATUS %h: init not done or memory busy in functional operation", status));
    epoch_low = int'(status[7:0]);
    epoch_high = epoch_low;
    advance_since_settle = 0;
    /*verilator unroll_disable*/
    for (int id = 0; id < flow_count; id++) begin
      flows[id].stale_open = 0;
      if (flows[id].state != FLOW_ABSENT && !commits_since_advance && !flows[id].regrouping)
        flows[id].verdicts = matrix_mask(flows[id].src, flows[id].dst);
    end
  endfunction

  initial begin : ring_master
    ring_command_t command;
    logic [63:0]   frame;
    logic [63:0]   response;
    logic [31:0]   status;
    int            ids [$];
    int            attempt;
    int            polls;
    int            waited;
    bit            finished;

    forever begin
      while (ring_commands.size() == 0)
        @(posedge ring_clk);
      command = ring_commands.pop_front();
      if (command.kind == RING_CMD_WRITE && acts_early(command.address))
        note_sent(command.address, command.data);
      ring_result = '0;
      attempt = 0;
      polls = 0;
      finished = 0;

      // frames of this command, one at a time unless sent as a batch
      while (!finished) begin
        ids.delete();
        case (command.kind)
          RING_CMD_WRITE: ring_batch = '{make_frame(RING_REQUEST, OP_WRITE, 4'd0, seq_expected, command.address, command.data)};
          RING_CMD_READ, RING_CMD_SETTLE: ring_batch = '{make_frame(RING_REQUEST, OP_READ, 4'd0, 4'($urandom), command.address, 32'($urandom))};
          RING_CMD_SET_SEQUENCE: ring_batch = '{make_frame(RING_REQUEST, OP_SET_SEQUENCE, 4'd0, command.data[3:0], 12'($urandom), 32'($urandom))};
          default: ;
        endcase
        /*verilator unroll_disable*/
        foreach (ring_batch[i]) begin
          ring_item_t item;
          item.frame = ring_batch[i];
          item.id = ring_next_id;
          ids.push_back(ring_next_id);
          ring_next_id++;
          ring_queue.push_back(item);
        end
        /*verilator unroll_disable*/
        foreach (ids[i]) begin
          waited = 0;
          while (!ring_responses.exists(ids[i]) && waited <= 200) begin
            @(posedge ring_clk);
            waited++;
          end
          if (!ring_responses.exists(ids[i])) begin
            fail("ring frame got no response");
            ring_batch[i] = '0;
          end else begin
            ring_batch[i] = ring_responses[ids[i]];
            ring_responses.delete(ids[i]);
          end
        end
        response = ring_batch[0];
        attempt++;

        case (command.kind)
          RING_CMD_FRAMES:
            finished = 1;
          RING_CMD_WRITE: begin
            judge_write(command.address, command.data, response, "ring write", acts_early(command.address));
            finished = response[63:62] != RING_RETRY;
            if (!finished && attempt >= RING_TRIES) begin
              fail($sformatf("ring write to %h with sequence %0d never accepted", command.address, seq_expected));
              finished = 1;
            end
          end
          RING_CMD_SET_SEQUENCE: begin
            if (response[63:62] == RING_DONE)
              seq_expected = command.data[3:0];
            else if (response[63:62] != RING_RETRY)
              fail($sformatf("set-sequence returned status %0d", response[63:62]));
            finished = response[63:62] != RING_RETRY;
            if (!finished && attempt >= 8) begin
              fail("set-sequence never accepted");
              finished = 1;
            end
          end
          default: begin
            if (response[63:62] == RING_DONE) begin
              if (!readable(command.address))
                fail($sformatf("ring read of %h returned done, expected error", command.address));
              matrix_settled();
              ring_result = response[31:0];
              finished = 1;
            end else if (response[63:62] == RING_ERROR) begin
              if (readable(command.address))
                fail($sformatf("ring read of %h returned error", command.address));
              finished = 1;
            end else begin
              ring_retries++;
              if (attempt >= RING_TRIES) begin
                fail($sformatf("ring read of %h never completed", command.address));
                finished = 1;
              end
            end
            if (command.kind == RING_CMD_READ && command.address == REG_STATUS && ring_result[31:12] !== '0)
              fail($sformatf("STATUS %h has bits above 11 set", ring_result));

            // a settle polls STATUS until the sweep and any pending advance are over
            if (command.kind == RING_CMD_SETTLE && finished) begin
              if (!ring_result[8] && !ring_result[9]) begin
                settle_reference(ring_result);
              end else if (polls < 400) begin
                finished = 0;
                attempt = 0;
                polls++;
                #(100.0);
              end else begin
                fail("sweep did not finish");
              end
            end
          end
        endcase
      end
      ring_commands_done++;
    end
  end

  task automatic ring_command(input ring_kind_e kind, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] result);
    ring_command_t command;
    int            id;
    command.kind = kind;
    command.address = address;
    command.data = data;
    id = ring_commands_issued;
    command.id = id;
    ring_commands_issued++;
    ring_commands.push_back(command);
    while (ring_commands_done <= id)
      @(posedge ring_clk);
    result = ring_result;
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ring_command(RING_CMD_WRITE, address, data, unused);
  endtask

  task automatic ring_read(input logic [11:0] address, output logic [31:0] data);
    ring_command(RING_CMD_READ, address, '0, data);
  endtask

  task automatic ring_set_sequence(input logic [3:0] value);
    logic [31:0] unused;
    ring_command(RING_CMD_SET_SEQUENCE, '0, 32'(value), unused);
  endtask

  // raw frames, sent in consecutive ring cycles; the responses replace them in the queue
  task automatic ring_frames(ref logic [63:0] frames [$]);
    logic [31:0] unused;
    ring_batch = frames;
    ring_command(RING_CMD_FRAMES, '0, '0, unused);
    frames = ring_batch;
  endtask

  task automatic ring_exchange(input logic [63:0] frame, output logic [63:0] response);
    logic [63:0] frames [$];
    frames.push_back(frame);
    ring_frames(frames);
    response = frames[0];
  endtask

  // one matrix row: eight lanes and a commit
  task automatic write_row(int row, logic [255:0] word);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 8; lane++)
      ring_write(REG_MATRIX_DATA + 12'(lane), word[32*lane +: 32]);
    ring_write(REG_MATRIX_COMMIT, 32'(row));
  endtask

  function automatic logic [255:0] random_row(bit allow_zero);
    logic [255:0] word;
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++) begin
      word[4*k +: 4] = 4'($urandom);
      if (!allow_zero && word[4*k +: 4] == 4'd0)
        word[4*k +: 4] = 4'd1 + 4'($urandom_range(14));
    end
    return word;
  endfunction

  // Rows are rewritten so that every cell changes, which makes an old verdict visible.
  function automatic logic [255:0] changed_row(int row);
    logic [255:0] word;
    word = matrix_row(row);
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++)
      word[4*k +: 4] = word[4*k +: 4] + 4'd1 + 4'($urandom_range(13));
    return word;
  endfunction

  task automatic check_row(int row);
    logic [31:0] data;
    logic [255:0] expected;
    expected = matrix_row(row);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 8; lane++) begin
      ring_read(REG_MATRIX_READ | 12'(row << 3) | 12'(lane), data);
      if (data !== expected[32*lane +: 32])
        fail($sformatf("matrix row %0d lane %0d reads %h, expected %h", row, lane, data, expected[32*lane +: 32]));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  task automatic advance_epoch();
    ring_write(REG_EPOCH_ADVANCE, 32'($urandom));
  endtask

  // Polls STATUS until it shows the epoch of the last advance, before the walker has swept far.
  task automatic await_epoch_status();
    logic [31:0] status;
    /*verilator unroll_disable*/
    for (int poll = 0; poll < 50; poll++) begin
      read_status(status);
      if (int'(status[7:0]) == epoch_low)
        return;
    end
    fail("epoch advance did not take effect");
  endtask

  // Waits for the sweep and any pending advance, then every entry holds the verdict of the matrix.
  task automatic settle_epoch();
    logic [31:0] status;
    ring_command(RING_CMD_SETTLE, REG_STATUS, '0, status);
  endtask

  // TAP MASTER
  // TMS and TDI change on the falling edge of tck and TDO is sampled on the rising edge.
  longint tap_update_cycle = 0;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    bit unused;
    /*verilator unroll_disable*/
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    /*verilator unroll_disable*/
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit unused;
    bit out_bit;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out_bit);
      captured[i] = out_bit;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_update_cycle = cycle;
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_load(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR capture %b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    bit out_bit;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    /*verilator unroll_disable*/
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic check_idcode(string context_text);
    logic [63:0] data;
    tap_dr(32, 64'($urandom), data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE %h, expected %h", context_text, data[31:0], IDCODE_VALUE));
  endtask

  task automatic check_bypass();
    logic [63:0] pattern;
    logic [63:0] data;
    pattern = {$urandom, $urandom};
    tap_dr(33, pattern, data);
    if (data[0] !== 1'b0 || data[32:1] !== pattern[31:0])
      fail($sformatf("BYPASS shifted %h for %h", data[32:0], pattern[31:0]));
  endtask

  // SHARED STEPS
  // Every run starts with all three resets asserted together and released in a random order.
  task automatic bring_up(bit set_sequence = 1);
    #(TAP_RESET_NS + 5.0 + real'($urandom_range(3000)) / 1000.0);
    case ($urandom_range(2))
      0: begin
        rst_n = 1'b1;
        #(real'($urandom_range(4000)) / 1000.0) ring_rst_n = 1'b1;
        trst_n = 1'b1;
      end
      1: begin
        ring_rst_n = 1'b1;
        trst_n = 1'b1;
        #(real'($urandom_range(4000)) / 1000.0) rst_n = 1'b1;
      end
      default: begin
        trst_n = 1'b1;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    endcase
    wait_core_open();
    if (set_sequence)
      ring_set_sequence(4'($urandom));
  endtask

  // rows {src, 0} for src below the given count, so flows use src < count and dst < 64
  task automatic program_policy(int sources);
    /*verilator unroll_disable*/
    for (int src = 0; src < sources; src++)
      write_row(2 * src, random_row(0));
  endtask

  task automatic change_policy(int sources);
    /*verilator unroll_disable*/
    for (int src = 0; src < sources; src++)
      write_row(2 * src, changed_row(2 * src));
  endtask

  task automatic fill_population(int count, int bucket_limit, int sources);
    int id;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      id = new_flow(-1, -1, bucket_limit, 7'($urandom_range(sources - 1)), 7'($urandom_range(63)));
      population.push_back(id);
      offer_fill(id, flows[id].src, flows[id].dst);
    end
    settle_traffic();
  endtask

  task automatic stream_start(int fresh_pct, int known_pct, int gap_pct);
    stream_fresh_pct = fresh_pct;
    stream_known_pct = known_pct;
    lookup_gap_pct = gap_pct;
    stream_on = 1;
  endtask

  task automatic stream_stop();
    stream_on = 0;
    fill_stream_on = 0;
    drain_lookups();
  endtask

  task automatic check_sample(int count);
    int ids [$];
    /*verilator unroll_disable*/
    for (int i = 0; i < count && population.size() > 0; i++)
      ids.push_back(population[$urandom_range(population.size() - 1)]);
    check_flows(ids);
  endtask

  function automatic string macro_path(int macro);
    if (macro < 2 * NUM_BANKS)
      return $sformatf("bank[%0d].u_bank.u_mem_%s.", macro / 2, (macro % 2) != 0 ? "hi" : "lo");
    if (macro == 2 * NUM_BANKS)
      return "u_rule_matrix.u_mem.";
    return "u_walker.u_mem.";
  endfunction

  function automatic int free_bucket(int bank);
    int start;
    int bucket;
    start = $urandom_range(255);
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++) begin
      bucket = (start + i) % 256;
      if (bucket_use[bank * 256 + bucket] == 0)
        return bucket;
    end
    fail($sformatf("no free bucket left in bank %0d", bank));
    return 0;
  endfunction

  // the walker reaches these last after an advance
  function automatic int top_free_bucket(int bank);
    /*verilator unroll_disable*/
    for (int bucket = 255; bucket >= 0; bucket--) begin
      if (bucket_use[bank * 256 + bucket] == 0)
        return bucket;
    end
    fail($sformatf("no free bucket left in bank %0d", bank));
    return 0;
  endfunction

  task automatic check_one(int id);
    int ids [$];
    ids.push_back(id);
    check_flows(ids);
  endtask

  function automatic int macro_width(int macro);
    return macro < 2 * NUM_BANKS ? 128 : 256;
  endfunction

  // Background epoch advances keep the walker sweeping, each after a fresh policy when asked.
  bit keeper_on = 0;
  bit keeper_running = 0;

  task automatic epoch_keeper(int interval, int sources);
    keeper_running = 1;
    while (keeper_on) begin
      if (sources > 0)
        change_policy(sources);
      advance_epoch();
      /*verilator unroll_disable*/
      for (int i = 0; i < interval && keeper_on; i++)
        @(posedge clk);
    end
    keeper_running = 0;
  endtask

  // LATENCY
  // Flow k of a fresh bucket is filled in round k, so it takes way k. The way 3 flows are looked up once
  // the advance is seen in STATUS, before the walker reaches these top buckets, and every cell of the new
  // policy differs from the old one, so an old verdict returned as current shows a missed stale hit.
  task automatic stale_last_way();
    int          ways [4][$];
    int          bucket_flows [$];
    int          id;
    int          bucket;
    int          stale_before;

    /*verilator unroll_disable*/
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bucket = top_free_bucket(bank);
      /*verilator unroll_disable*/
      for (int way = 0; way < 4; way++) begin
        id = new_flow(bank, bucket, 4, 7'($urandom_range(2)), 7'($urandom_range(63)));
        ways[way].push_back(id);
        bucket_flows.push_back(id);
      end
    end
    /*verilator unroll_disable*/
    for (int way = 0; way < 4; way++) begin
      /*verilator unroll_disable*/
      foreach (ways[way][i])
        offer_fill(ways[way][i], flows[ways[way][i]].src, flows[ways[way][i]].dst);
      settle_traffic();
    end
    check_flows(ways[3]);

    // new policy and advance
    change_policy(3);
    advance_epoch();
    await_epoch_status();

    // A stale hit and a walker refresh both give the new verdict, so only that one is allowed.
    /*verilator unroll_disable*/
    foreach (ways[3][i])
      flows[ways[3][i]].verdicts = flow_mask(ways[3][i]);
    stale_before = count_stale;
    check_flows(ways[3]);
    if (count_stale - stale_before != NUM_BANKS)
      fail($sformatf("%0d stale hits in way 3 after the advance, expected one in each of %0d banks",
                     count_stale - stale_before, NUM_BANKS));
    settle_epoch();
    check_flows(bucket_flows);
  endtask

  task automatic test_latency();
    int          ids [$];
    int          buckets [4] = '{8'h00, 8'hFF, 8'h7F, 8'h80};
    int          order [4] = '{2, 3, 0, 1};

    check_hash_reference();
    bring_up();
    program_policy(3);
    /*verilator unroll_disable*/
    for (int bank = 0; bank < NUM_BANKS; bank++)
      ids.push_back(new_flow(bank, buckets[bank], 4, 7'($urandom_range(2)), 7'($urandom_range(63))));
    /*verilator unroll_disable*/
    foreach (ids[i])
      offer_fill(ids[i], flows[ids[i]].src, flows[ids[i]].dst);
    settle_traffic();

    // one lookup in flight at a time
    latency_mode = 1;
    /*verilator unroll_disable*/
    for (int port = 0; port < 2; port++) begin
      /*verilator unroll_disable*/
      foreach (ids[i]) begin
        offer_flow(port, ids[i]);
        drain_lookups();
      end
      /*verilator unroll_disable*/
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        offer_random(port, bank);
        drain_lookups();
      end
    end

    // both ports in one cycle, different banks and then the same bucket
    offer_flow(0, ids[0]);
    offer_flow(1, ids[1]);
    drain_lookups();
    offer_lookup(0, -1, '0);
    offer_lookup(1, -1, '1);
    drain_lookups();
    latency_mode = 2;
    offer_flow(0, ids[2]);
    offer_flow(1, ids[2]);
    drain_lookups();

    // stale hits just after an advance, looked up before the walker reaches them
    latency_mode = 1;
    change_policy(3);
    advance_epoch();
    await_epoch_status();
    /*verilator unroll_disable*/
    foreach (order[i]) begin
      offer_flow(i % 2, ids[order[i]]);
      drain_lookups();
    end
    if (stale_latency_seen == 0)
      fail("no stale hit seen after the advance");
    settle_epoch();
    /*verilator unroll_disable*/
    foreach (ids[i]) begin
      offer_flow(i % 2, ids[i]);
      drain_lookups();
    end
    latency_mode = 0;

    // stale hits in the last way of a full bucket
    stale_last_way();
  endtask

  // ORDER AND BANK CONTENTION
  // Flows G and F share a bucket and are both stale. G is looked up first and F three times right behind it
  // on the same port, so the F lookups are queued when G and then F lock the bucket. Only the first F may
  // be stale. A miss between rounds moves the queue tail, so each entry of the queue takes every place.
  task automatic stale_queue_rounds(int bank);
    int pairs [$];
    int id;
    int bucket;
    int port;
    int stale_before;

    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      bucket = top_free_bucket(bank);
      /*verilator unroll_disable*/
      for (int k = 0; k < 2; k++) begin
        id = new_flow(bank, bucket, 4, 7'($urandom_range(1)), 7'($urandom_range(63)));
        pairs.push_back(id);
        offer_fill(id, flows[id].src, flows[id].dst);
      end
    end
    settle_traffic();
    change_policy(2);
    advance_epoch();
    stale_before = count_stale;
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      port = round / 4;
      offer_flow(port, pairs[2 * round]);
      /*verilator unroll_disable*/
      repeat (3) offer_flow(port, pairs[2 * round + 1]);
      drain_lookups();
      offer_random(port, bank);
      drain_lookups();
    end
    if (count_stale - stale_before != 16)
      fail($sformatf("bank %0d: %0d stale hits in the queued rounds, expected 16", bank, count_stale - stale_before));
    settle_epoch();
    check_flows(pairs);
  endtask

  task automatic test_order();
    int   bank_flows [$];
    int   bucket_flows [$];
    int   kept_flows [$];
    int   saved [$];
    int   ready_low;
    int   id;
    int   bucket;

    bring_up();
    program_policy(2);
    fill_population(192, 4, 2);
    /*verilator unroll_disable*/
    for (int i = 0; i < 48; i++) begin
      id = new_flow(0, -1, 4, 7'($urandom_range(1)), 7'($urandom_range(63)));
      bank_flows.push_back(id);
      offer_fill(id, flows[id].src, flows[id].dst);
    end
    settle_traffic();

    // both ports aimed at bank 0 until its queues and the hash stages back up
    saved = population;
    population = bank_flows;
    stream_bank = '{0, 0};
    stream_start(0, 50, 0);
    ready_low = 0;
    /*verilator unroll_disable*/
    repeat (400) begin
      @(posedge clk);
      if (lkp_ready !== 2'b11)
        ready_low++;
    end
    stream_stop();
    stream_bank = '{-1, -1};
    population = saved;
    if (ready_low == 0)
      fail("lookup ports never pushed back while one bank took every lookup");
    $display("bank 0 burst: ready low in %0d of 400 cycles", ready_low);

    // one bucket from both ports, including the same key in the same cycle
    bucket = free_bucket(2);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      id = new_flow(2, bucket, 4, 7'($urandom_range(1)), 7'($urandom_range(63)));
      bucket_flows.push_back(id);
      offer_fill(id, flows[id].src, flows[id].dst);
    end
    settle_traffic();
    /*verilator unroll_disable*/
    for (int i = 0; i < 120; i++) begin
      offer_flow(0, bucket_flows[i % 4]);
      offer_flow(1, bucket_flows[(i / 3) % 4]);
    end
    drain_lookups();

    // lookups of stale flows that share a bucket, from both ports back to back
    change_policy(2);
    advance_epoch();
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      offer_flow(0, bucket_flows[i % 4]);
      offer_flow(1, bucket_flows[(i + 1) % 4]);
    end
    drain_lookups();
    settle_epoch();
    check_flows(bucket_flows);

    // lookups queued behind a stale hit of their bucket
    /*verilator unroll_disable*/
    for (int bank = 0; bank < NUM_BANKS; bank++)
      stale_queue_rounds(bank);

    // a stale burst into one bank, which needs more kept words than the bank has
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      bucket = free_bucket(3);
      /*verilator unroll_disable*/
      for (int way = 0; way < 4; way++) begin
        id = new_flow(3, bucket, 4, 7'($urandom_range(1)), 7'($urandom_range(63)));
        kept_flows.push_back(id);
        offer_fill(id, flows[id].src, flows[id].dst);
      end
    end
    settle_traffic();
    change_policy(2);
    advance_epoch();
    kept_flows.shuffle();
    /*verilator unroll_disable*/
    for (int i = 0; i < kept_flows.size(); i++)
      offer_flow(i % 2, kept_flows[i]);
    drain_lookups();
    settle_epoch();
    check_flows(kept_flows);

    // mixed traffic with gaps and an advance in the middle
    fresh = population;
    fresh.shuffle();
    stream_start(10, 40, 30);
    wait_cycles(600);
    change_policy(2);
    advance_epoch();
    wait_cycles(600);
    stream_stop();
    settle_epoch();
    check_flows(population);
  endtask

  // FILL
  // Every bank gets an entry in bucket 0 that the next advance makes old, so the walker rewrites its word
  // first in the sweep. New flows for the same word are then offered a given number of clk cycles after the
  // advance frame is queued, which moves the fills across the time at which the walker reads and writes the
  // bucket. The walker is parked at bucket 255 by a finished sweep, and a bucket takes two such rounds, one
  // for each macro word, before rst_n empties the table again.
  task automatic sweep_start_fills(int offset);
    ring_item_t  item;
    logic [63:0] response;
    int          old_flows [$];
    int          new_flows [$];
    int          waited;

    if (offset % 2 == 0) begin
      @(negedge clk);
      rst_n = 1'b0;
      #(CORE_RESET_NS);
      rst_n = 1'b1;
      wait_core_open();
      /*verilator unroll_disable*/
      for (int bank = 0; bank < NUM_BANKS; bank++)
        bucket_use[bank * 256] = 0;               // the clear pass emptied the bucket
      advance_epoch();
      settle_epoch();
    end
    /*verilator unroll_disable*/
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      old_flows.push_back(new_flow(bank, 0, 4, 7'($urandom_range(127)), 7'($urandom_range(127))));
      new_flows.push_back(new_flow(bank, 0, 4, 7'($urandom_range(127)), 7'($urandom_range(127))));
      offer_fill(old_flows[bank], flows[old_flows[bank]].src, flows[old_flows[bank]].dst);
    end
    wait_cycles(60);

    while (ring_commands_done < ring_commands_issued || ring_queue.size() > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
    #(1.0);
    fork
      begin
        @(posedge ring_clk);
        #(1.0);
        item.frame = make_frame(RING_REQUEST, OP_WRITE, 4'd0, seq_expected, REG_EPOCH_ADVANCE, 32'($urandom));
        item.id = ring_next_id;
        ring_next_id++;
        ring_queue.push_back(item);
      end
      begin
        /*verilator unroll_disable*/
        repeat (offset) @(negedge clk);
        /*verilator unroll_disable*/
        foreach (new_flows[i])
          offer_fill(new_flows[i], flows[new_flows[i]].src, flows[new_flows[i]].dst);
      end
    join

    waited = 0;
    while (!ring_responses.exists(item.id) && waited <= 20) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!ring_responses.exists(item.id)) begin
      fail("sweep-start advance got no response");
    end else begin
      response = ring_responses[item.id];
      ring_responses.delete(item.id);
      if (response[63:62] != RING_DONE)
        fail($sformatf("sweep-start advance returned status %0d", response[63:62]));
      judge_write(REG_EPOCH_ADVANCE, item.frame[31:0], response, "sweep-start advance");
    end
    settle_traffic();
    settle_epoch();
    check_flows(old_flows);

    // A new flow whose matrix read came before the epoch step and whose write came after the walker left
    // bucket 0 keeps the old epoch, so its next lookup may be stale once.
    /*verilator unroll_disable*/
    foreach (new_flows[i])
      flows[new_flows[i]].stale_open = 1;
    check_flows(new_flows);
  endtask

  task automatic test_fill();
    int          way_flows [7];
    int          stale_flows [$];
    int          neighbour_flows [$];
    int          regroup_flows [$];
    int          burst_flows [$];
    int          new_flows [$];
    int          checked [$];
    int          id;
    int          bank;
    int          bucket;
    logic [31:0] data;
    longint      burst_end;
    int          stale_before;

    bring_up();
    program_policy(2);

    // way choice in one bucket
    /*verilator unroll_disable*/
    for (int i = 0; i < 7; i++)
      way_flows[i] = new_flow(1, 8'h5A, 8, 7'($urandom_range(1)), 7'($urandom_range(63)));
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      offer_fill(way_flows[i], flows[way_flows[i]].src, flows[way_flows[i]].dst);
      settle_traffic();
    end
    checked = '{way_flows[0], way_flows[1], way_flows[2], way_flows[3]};
    check_flows(checked);

    // all ages 0, so way 0 goes
    offer_fill(way_flows[4], flows[way_flows[4]].src, flows[way_flows[4]].dst);
    settle_traffic();
    flows[way_flows[0]].state = FLOW_ABSENT;
    checked = '{way_flows[0], way_flows[1], way_flows[2], way_flows[3], way_flows[4]};
    check_flows(checked);

    // a duplicate fill replaces, also with a new group pair
    offer_fill(way_flows[2], flows[way_flows[2]].src, flows[way_flows[2]].dst);
    settle_traffic();
    check_flows(checked);
    offer_fill(way_flows[2], 7'd1 - flows[way_flows[2]].src, 7'($urandom_range(63)));
    settle_traffic();
    check_flows(checked);

    // ways 0 to 3 hold flows 4, 1, 2, 3; each sweep ages the entries it refreshes
    advance_epoch();
    settle_epoch();
    offer_fill(way_flows[5], flows[way_flows[5]].src, flows[way_flows[5]].dst);
    settle_traffic();
    flows[way_flows[4]].state = FLOW_ABSENT;
    advance_epoch();
    settle_epoch();
    offer_fill(way_flows[3], flows[way_flows[3]].src, flows[way_flows[3]].dst);
    settle_traffic();
    advance_epoch();
    settle_epoch();
    offer_fill(way_flows[6], flows[way_flows[6]].src, flows[way_flows[6]].dst);
    settle_traffic();
    flows[way_flows[1]].state = FLOW_ABSENT;
    checked = '{way_flows[0], way_flows[1], way_flows[2], way_flows[3], way_flows[4], way_flows[5], way_flows[6]};
    check_flows(checked);

    // a fill or a regrouping fill of the same bucket right behind a stale lookup
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      bank = k % NUM_BANKS;
      bucket = free_bucket(bank);
      id = new_flow(bank, bucket, 4, 7'($urandom_range(1)), 7'($urandom_range(63)));
      stale_flows.push_back(id);
      offer_fill(id, flows[id].src, flows[id].dst);
      neighbour_flows.push_back(new_flow(bank, bucket, 4, 7'($urandom_range(1)), 7'($urandom_range(63))));
      id = new_flow(bank, free_bucket(bank), 4, 7'($urandom_range(1)), 7'($urandom_range(63)));
      regroup_flows.push_back(id);
      offer_fill(id, flows[id].src, flows[id].dst);
    end
    settle_traffic();
    change_policy(2);
    advance_epoch();
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      offer_flow(0, stale_flows[k]);
      wait_cycles(k + 1);
      offer_fill(neighbour_flows[k], flows[neighbour_flows[k]].src, flows[neighbour_flows[k]].dst);
      offer_flow(1, regroup_flows[k]);
      wait_cycles(k + 1);
      offer_fill(regroup_flows[k], 7'd1 - flows[regroup_flows[k]].src, 7'($urandom_range(63)));
      wait_cycles(12);
    end
    settle_traffic();
    settle_epoch();
    check_flows(stale_flows);
    check_flows(neighbour_flows);
    check_flows(regroup_flows);

    // fills must complete while a burst of stale hits holds the matrix port
    /*verilator unroll_disable*/
    for (int i = 0; i < 384; i++) begin
      id = new_flow(-1, -1, 3, 7'($urandom_range(1)), 7'($urandom_range(63)));
      burst_flows.push_back(id);
      offer_fill(id, flows[id].src, flows[id].dst);
    end
    settle_traffic();
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      new_flows.push_back(new_flow(-1, -1, 3, 7'($urandom_range(1)), 7'($urandom_range(63))));
    change_policy(2);
    advance_epoch();
    stale_before = count_stale;
    /*verilator unroll_disable*/
    foreach (new_flows[i])
      offer_fill(new_flows[i], flows[new_flows[i]].src, flows[new_flows[i]].dst);
    burst_flows.shuffle();
    /*verilator unroll_disable*/
    for (int i = 0; i < burst_flows.size(); i++) begin
      offer_flow(i % 2, burst_flows[i]);
      if (i % 8 == 7)
        offer_flow(i % 2, new_flows[(i / 8) % 3]);
    end
    drain_lookups();
    burst_end = last_result_cycle;
    $display("stale burst: %0d stale hits, ended at cycle %0d", count_stale - stale_before, burst_end);
    if (count_stale - stale_before < 96)
      fail($sformatf("only %0d stale hits in the burst", count_stale - stale_before));
    /*verilator unroll_disable*/
    foreach (new_flows[i]) begin
      if (flows[new_flows[i]].first_hit == 0 || flows[new_flows[i]].first_hit > burst_end)
        fail($sformatf("fill of flow %0d did not complete during the stale burst", new_flows[i]));
    end
    settle_traffic();
    settle_epoch();
    check_flows(new_flows);

    // a fill for a bank that does not exist is taken and dropped
    id = new_flow(-1, -1, 3, 7'($urandom_range(1)), 7'($urandom_range(63)));
    offer_fill(id, flows[id].src, flows[id].dst);
    fill_offers[fill_offers.size() - 1].index[10:8] = 3'(NUM_BANKS + $urandom_range(7 - NUM_BANKS));
    settle_traffic();
    check_one(id);
    offer_fill(id, flows[id].src, flows[id].dst);
    settle_traffic();
    check_one(id);

    // an entry with bad parity never hits and the walker invalidates and counts it
    ring_read(REG_PARITY_ERRORS, data);
    if (data !== 32'd0)
      fail($sformatf("PARITY_ERRORS %h before any fault", data));
    bucket = free_bucket(2);
    id = new_flow(2, bucket, 1, 7'd0, 7'($urandom_range(63)));
    plant_fault(0, FAULT_STUCK_1, macro_path(4), 60, bucket);
    offer_fill(id, flows[id].src, flows[id].dst);
    settle_traffic();
    flows[id].state = FLOW_CORRUPT;
    check_one(id);
    check_one(id);
    advance_epoch();
    settle_epoch();
    ring_read(REG_PARITY_ERRORS, data);
    if (data !== 32'd1)
      fail($sformatf("PARITY_ERRORS %h after one sweep over one bad entry, expected 1", data));
    clear_faults();
    flows[id].state = FLOW_ABSENT;
    check_one(id);
    offer_fill(id, flows[id].src, flows[id].dst);
    settle_traffic();
    check_one(id);

    // fills of bucket 0 around the start of a sweep
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 16; offset++)
      sweep_start_fills(offset);
  endtask

  // RING
  // Repeats of one read go out in consecutive ring cycles until the done comes back, and a few more
  // follow, as from a master further along the ring. Those reach the node after the done and can
  // launch the read again. The data of the done is returned.
  task automatic ring_read_overrun(input logic [11:0] address, output logic [31:0] data);
    ring_item_t  item;
    int          ids [$];
    int          done_index;
    int          late;
    int          waited;
    logic [63:0] response;

    while (ring_commands_done < ring_commands_issued || ring_queue.size() > 0)
      @(posedge ring_clk);
    done_index = -1;
    late = 0;
    data = '0;
    while (late < RING_LATE_FRAMES && ids.size() < RING_TRIES) begin
      @(posedge ring_clk);
      /*verilator unroll_disable*/
      foreach (ids[i]) begin
        if (done_index < 0 && ring_responses.exists(ids[i]) && ring_responses[ids[i]][63:62] == RING_DONE)
          done_index = i;
      end
      if (done_index >= 0)
        late++;
      item.frame = make_frame(RING_REQUEST, OP_READ, 4'd0, 4'($urandom), address, 32'($urandom));
      item.id = ring_next_id;
      ids.push_back(ring_next_id);
      ring_next_id++;
      ring_queue.push_back(item);
    end

    // every response, then exactly one done with retries after it
    waited = 0;
    while (!ring_responses.exists(ids[ids.size() - 1]) && waited <= 20) begin
      @(posedge ring_clk);
      waited++;
    end
    late = 0;
    /*verilator unroll_disable*/
    foreach (ids[i]) begin
      if (!ring_responses.exists(ids[i])) begin
        fail($sformatf("repeat %0d of the read of %h got no response", i, address));
        continue;
      end
      response = ring_responses[ids[i]];
      ring_responses.delete(ids[i]);
      if (i == done_index) begin
        data = response[31:0];
      end else if (response[63:62] != RING_RETRY) begin
        fail($sformatf("repeat %0d of the read of %h returned status %0d, the done was repeat %0d",
                       i, address, response[63:62], done_index));
      end else begin
        ring_retries++;
        if (done_index >= 0 && i > done_index)
          late++;
      end
    end
    if (done_index < 0)
      fail($sformatf("read of %h never completed in %0d repeats", address, ids.size()));
    else if (late == 0)
      fail($sformatf("no repeat of the read of %h reached the node after its done", address));
  endtask

  task automatic test_ring();
    logic [63:0]  response;
    logic [63:0]  frames [$];
    logic [63:0]  sent [$];
    logic [31:0]  status;
    logic [255:0] word;
    int           flow_ids [$];
    int           base_epoch;
    logic [3:0]   sequence_start;
    logic [11:0]  lane_address;
    logic [255:0] expected_row;
    logic [31:0]  data;

    bring_up(0);

    // writes retry until a set-sequence frame
    /*verilator unroll_disable*/
    repeat (3) begin
      ring_exchange(make_frame(RING_REQUEST, OP_WRITE, 4'd0, 4'($urandom), REG_MATRIX_DATA, 32'($urandom)), response);
      if (response[63:62] != RING_RETRY)
        fail($sformatf("write before set-sequence returned status %0d", response[63:62]));
    end
    read_status(status);
    if (status[7:0] !== 8'd0 || !status[10] || status[11] || status[8] || status[9])
      fail($sformatf("STATUS %h after reset", status));
    ring_set_sequence(4'($urandom));

    // sequence rule and unknown addresses
    /*verilator unroll_disable*/
    repeat (2) begin
      ring_exchange(make_frame(RING_REQUEST, OP_WRITE, 4'd0, seq_expected + 4'd3, REG_MATRIX_DATA, 32'($urandom)), response);
      if (response[63:62] != RING_RETRY)
        fail($sformatf("write with the wrong sequence returned status %0d", response[63:62]));
    end
    ring_write(REG_UNUSED_WRITE, 32'($urandom));
    ring_write(REG_STATUS, 32'($urandom));
    ring_read(REG_UNUSED_READ, status);
    ring_read(REG_MATRIX_DATA + 12'd3, status);
    ring_exchange(make_frame(RING_REQUEST, OP_RESERVED, 4'd0, seq_expected, REG_MATRIX_DATA, 32'($urandom)), response);
    if (response[63:62] != RING_ERROR)
      fail($sformatf("reserved op returned status %0d", response[63:62]));
    ring_set_sequence(4'($urandom));

    // a write taken between the retries of one read releases the held result
    ring_exchange(make_frame(RING_REQUEST, OP_READ, 4'd0, 4'($urandom), REG_PARITY_ERRORS, 32'($urandom)), response);
    if (response[63:62] != RING_RETRY)
      fail($sformatf("first read of PARITY_ERRORS returned status %0d", response[63:62]));
    /*verilator unroll_disable*/
    repeat (20) @(posedge ring_clk);
    ring_write(REG_MATRIX_DATA + 12'd5, 32'($urandom));
    ring_exchange(make_frame(RING_REQUEST, OP_READ, 4'd0, 4'($urandom), REG_PARITY_ERRORS, 32'($urandom)), response);
    if (response[63:62] != RING_RETRY)
      fail($sformatf("read of PARITY_ERRORS after a write returned %h, expected retry because the write released the held result",
                     response));
    ring_read(REG_PARITY_ERRORS, status);
    if (status !== 32'd0)
      fail($sformatf("PARITY_ERRORS %h before any fault", status));

    // a read sent after an advance was answered done shows the advance, even when late repeats of the
    // read before it launched that read again
    ring_read_overrun(REG_STATUS, status);
    base_epoch = int'(status[7:0]);
    advance_epoch();
    read_status(status);
    if (int'(status[7:0]) != base_epoch + 1 && !status[9])
      fail($sformatf("STATUS %h read after the advance from epoch %0d was done, expected the epoch stepped or the advance pending",
                     status, base_epoch));
    settle_epoch();

    // responses of other nodes pass unchanged, requests for them lose one hop
    frames.delete();
    /*verilator unroll_disable*/
    for (int status_code = 0; status_code < 4; status_code++) begin
      /*verilator unroll_disable*/
      for (int hop = 0; hop < 16; hop++) begin
        if (status_code != 0 || hop != 0)
          frames.push_back(make_frame(2'(status_code), 2'($urandom), 4'(hop), 4'($urandom), 12'($urandom), 32'($urandom)));
      end
    end
    ring_frames(frames);

    // a policy and flows that use it
    program_policy(3);
    check_row(0);
    check_row(2);
    check_row(4);
    fill_population(64, 4, 3);

    // assembly writes sent back to back: all but the first retry and are resent in order
    ring_read(REG_STATUS, status);
    word = changed_row(2);
    sequence_start = seq_expected;
    frames.delete();
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 8; lane++)
      frames.push_back(make_frame(RING_REQUEST, OP_WRITE, 4'd0, sequence_start + 4'(lane), REG_MATRIX_DATA + 12'(lane), word[32*lane +: 32]));
    ring_frames(frames);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 8; lane++) begin
      response = frames[lane];
      if (response[63:62] != (lane == 0 ? RING_DONE : RING_RETRY))
        fail($sformatf("back-to-back lane %0d returned status %0d", lane, response[63:62]));
      judge_write(REG_MATRIX_DATA + 12'(lane), word[32*lane +: 32], response, "assembly");
    end
    /*verilator unroll_disable*/
    for (int lane = 1; lane < 8; lane++)
      ring_write(REG_MATRIX_DATA + 12'(lane), word[32*lane +: 32]);

    // a read-back sent after the commit was done shows the new row, even when late repeats launched it again
    lane_address = REG_MATRIX_READ | 12'(2 << 3) | 12'($urandom_range(7));
    expected_row = matrix_row(2);
    ring_read_overrun(lane_address, data);
    if (data !== expected_row[32*lane_address[2:0] +: 32])
      fail($sformatf("MATRIX_READ %h before the commit returned %h, expected %h", lane_address, data,
                     expected_row[32*lane_address[2:0] +: 32]));
    ring_write(REG_MATRIX_COMMIT, 32'd2);
    ring_read(lane_address, data);
    if (data !== word[32*lane_address[2:0] +: 32])
      fail($sformatf("MATRIX_READ %h sent after the commit of row 2 was done returned %h, expected the committed %h",
                     lane_address, data, word[32*lane_address[2:0] +: 32]));
    check_row(2);

    // a commit and an advance behind a busy handshake: both retry and the advance never overtakes
    word = changed_row(0);
    /*verilator unroll_disable*/
    for (int lane = 0; lane < 7; lane++)
      ring_write(REG_MATRIX_DATA + 12'(lane), word[32*lane +: 32]);
    ring_read(REG_STATUS, status);
    sequence_start = seq_expected;
    frames = '{make_frame(RING_REQUEST, OP_WRITE, 4'd0, sequence_start, REG_MATRIX_DATA + 12'd7, word[255:224]),
               make_frame(RING_REQUEST, OP_WRITE, 4'd0, sequence_start + 4'd1, REG_MATRIX_COMMIT, 32'd0),
               make_frame(RING_REQUEST, OP_WRITE, 4'd0, sequence_start + 4'd2, REG_EPOCH_ADVANCE, 32'd0)};
    sent = frames;
    ring_frames(frames);
    /*verilator unroll_disable*/
    foreach (frames[i]) begin
      if (frames[i][63:62] != (i == 0 ? RING_DONE : RING_RETRY))
        fail($sformatf("frame %0d of the commit and advance pair returned status %0d", i, frames[i][63:62]));
      judge_write(sent[i][43:32], sent[i][31:0], frames[i], "commit and advance");
    end
    ring_write(REG_MATRIX_COMMIT, 32'd0);
    advance_epoch();
    /*verilator unroll_disable*/
    for (int i = 0; i < 3 * population.size(); i++)
      offer_flow(i % 2, population[i % population.size()]);
    drain_lookups();
    settle_epoch();
    check_flows(population);
    check_row(0);

    // advances during a sweep merge into one pending advance
    base_epoch = epoch_low;
    advance_epoch();
    advance_epoch();
    read_status(status);
    if (!status[8] || !status[9])
      fail($sformatf("STATUS %h: expected sweep busy and advance pending", status));
    advance_epoch();
    epoch_low = base_epoch + 2;
    epoch_high = base_epoch + 2;
    settle_epoch();
    check_flows(population);

    // writes during rst_n and the clear pass retry, and the sequence survives
    begin
      logic [3:0] kept_sequence;
      kept_sequence = seq_expected;
      rst_n = 1'b0;
      fork
        #(CORE_RESET_NS) rst_n = 1'b1;
      join_none
      /*verilator unroll_disable*/
      repeat (3) @(posedge ring_clk);
      while (!rst_n || cycle < core_open_cycle - 10) begin
        ring_exchange(make_frame(RING_REQUEST, OP_WRITE, 4'd0, kept_sequence, REG_MATRIX_DATA, 32'($urandom)), response);
        if (response[63:62] != RING_RETRY)
          fail($sformatf("write during reset or the clear pass returned status %0d", response[63:62]));
      end
      wait_core_open();
      if (seq_expected != kept_sequence)
        fail("bench sequence moved during reset");
      read_status(status);
      if (status[7:0] !== 8'd0)
        fail($sformatf("epoch %0d after rst_n", status[7:0]));
      program_policy(3);
      check_row(4);
    end

    // after ring_rst_n every write retries until a set-sequence frame
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    ring_rst_n = 1'b1;
    /*verilator unroll_disable*/
    repeat (4) begin
      ring_exchange(make_frame(RING_REQUEST, OP_WRITE, 4'd0, seq_expected, REG_MATRIX_DATA, 32'($urandom)), response);
      if (response[63:62] != RING_RETRY)
        fail($sformatf("write after ring_rst_n without set-sequence returned status %0d", response[63:62]));
    end
    ring_set_sequence(4'($urandom));
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      int id;
      id = population[i];
      offer_fill(id, flows[id].src, flows[id].dst);
    end
    settle_traffic();
    change_policy(3);
    advance_epoch();
    settle_epoch();
    check_flows(population);
    check_row(2);
    if (ring_foreign_seen < 60)
      fail($sformatf("only %0d frames for other nodes were seen", ring_foreign_seen));
  endtask

  // RESETS
  task automatic traffic_for(int count);
    stream_start(10, 40, 0);
    fill_gap_pct = 0;
    fill_stream_on = 1;
    wait_cycles(count);
  endtask

  // The lookup and fill offered all through the reset must be taken in the first cycle that the ports open.
  task automatic check_first_access(string context_text);
    while (lkp_ready !== 2'b11 || fill_ready !== 1'b1 || core_closed) begin
      @(posedge clk);
      if (rst_n && cycle > core_release_cycle + INIT_MAX_CYCLES + 1) begin
        fail($sformatf("%s: ports did not open within 300 cycles of the release", context_text));
        return;
      end
    end
    if (lkp_valid !== 2'b11 || fill_valid !== 1'b1)
      fail($sformatf("%s: no lookup or fill offered in the first open cycle", context_text));
  endtask

  task automatic core_reset_in_transfer(int offset);
    logic [63:0] response;
    logic [31:0] status;
    traffic_for($urandom_range(20, 200));
    advance_epoch();
    /*verilator unroll_disable*/
    repeat (offset) @(posedge ring_clk);
    #(real'($urandom_range(4900)) / 1000.0);
    rst_n = 1'b0;
    fork
      #(CORE_RESET_NS) rst_n = 1'b1;
    join_none
    /*verilator unroll_disable*/
    repeat (3) @(posedge ring_clk);
    while (!rst_n || cycle < core_open_cycle - 10) begin
      ring_exchange(make_frame(RING_REQUEST, OP_WRITE, 4'd0, seq_expected, REG_MATRIX_DATA, 32'($urandom)), response);
      if (response[63:62] != RING_RETRY)
        fail($sformatf("rst_n at ring cycle %0d of a transfer: write during reset or init returned status %0d", offset, response[63:62]));
    end
    check_first_access($sformatf("rst_n at ring cycle %0d", offset));
    ring_write(REG_MATRIX_DATA, 32'($urandom));
    read_status(status);
    if (status[7:0] !== 8'd0)
      fail($sformatf("epoch %0d after rst_n", status[7:0]));
    stream_stop();
    settle_traffic();
    settle_epoch();
    check_sample(16);
  endtask

  task automatic ring_reset_in_transfer(int offset);
    logic [63:0] response;
    logic [63:0] frames [$];
    traffic_for($urandom_range(20, 200));
    advance_epoch();
    /*verilator unroll_disable*/
    repeat (offset) @(posedge ring_clk);
    #(real'($urandom_range(4900)) / 1000.0);
    ring_rst_n = 1'b0;
    fork
      #(RING_RESET_NS) ring_rst_n = 1'b1;
    join_none
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++)
      frames.push_back(make_frame(RING_REQUEST, OP_WRITE, 4'd0, seq_expected, REG_MATRIX_DATA, 32'($urandom)));
    ring_frames(frames);
    /*verilator unroll_disable*/
    foreach (frames[i]) begin
      response = frames[i];
      if (response[63:62] != RING_RETRY)
        fail($sformatf("ring_rst_n at ring cycle %0d: write in reset returned status %0d", offset, response[63:62]));
    end
    wait (ring_rst_n);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      ring_exchange(make_frame(RING_REQUEST, OP_WRITE, 4'd0, seq_expected, REG_MATRIX_DATA, 32'($urandom)), response);
      if (response[63:62] != RING_RETRY)
        fail($sformatf("ring_rst_n at ring cycle %0d: write before set-sequence returned status %0d", offset, response[63:62]));
    end
    ring_set_sequence(4'($urandom));
    ring_write(REG_MATRIX_DATA, 32'($urandom));
    stream_stop();
    settle_traffic();
    epoch_low = epoch_low - 1;                    // the advance in flight may be lost with the crossing
    settle_epoch();
    check_sample(16);
  endtask

  // ring_rst_n is released just after a ring_clk edge. Set-sequence frames sampled at the first two edges
  // after it must retry, and those at the third and fourth are done.
  task automatic ring_release_boundary();
    ring_item_t  item;
    int          ids [4];
    logic [3:0]  numbers [4];
    logic [63:0] response;
    int          waited;

    while (ring_commands_done < ring_commands_issued || ring_queue.size() > 0)
      @(posedge ring_clk);
    ring_rst_n = 1'b0;
    #(RING_RESET_NS);
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      numbers[i] = 4'($urandom);
      item.frame = make_frame(RING_REQUEST, OP_SET_SEQUENCE, 4'd0, numbers[i], 12'($urandom), 32'($urandom));
      item.id = ring_next_id;
      ids[i] = ring_next_id;
      ring_next_id++;
      ring_queue.push_back(item);
    end
    waited = 0;
    while (!ring_responses.exists(ids[3]) && waited <= 20) begin
      @(posedge ring_clk);
      waited++;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      if (!ring_responses.exists(ids[i])) begin
        fail($sformatf("set-sequence at ring edge %0d after ring_rst_n got no response", i + 1));
      end else begin
        response = ring_responses[ids[i]];
        ring_responses.delete(ids[i]);
        if (response[63:62] != (i < 2 ? RING_RETRY : RING_DONE))
          fail($sformatf("set-sequence at ring edge %0d after ring_rst_n returned status %0d, expected %0d",
                         i + 1, response[63:62], i < 2 ? RING_RETRY : RING_DONE));
      end
    end
    seq_expected = numbers[3];
  endtask

  task automatic tap_reset_in_shift();
    bit unused;
    traffic_for($urandom_range(20, 200));
    tap_idle(2);
    tap_load(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    /*verilator unroll_disable*/
    repeat ($urandom_range(1, 6)) tap_step(1'b0, 1'($urandom), unused);
    #(1.0 + real'($urandom_range(8000)) / 1000.0);
    trst_n = 1'b0;
    fork
      #(TAP_RESET_NS) trst_n = 1'b1;
    join_none
    /*verilator unroll_disable*/
    repeat (2) tap_step(1'($urandom), 1'($urandom), unused);
    tms = 1'b1;
    wait (trst_n);
    tap_step(1'b0, 1'b0, unused);
    check_idcode("first access after trst_n");
    stream_stop();
    settle_traffic();
    check_sample(16);
  endtask

  task automatic all_resets_together();
    logic [63:0] response;
    bit          unused;
    traffic_for($urandom_range(20, 200));
    #(real'($urandom_range(5000)) / 1000.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    #(TAP_RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    check_first_access("all resets");
    ring_exchange(make_frame(RING_REQUEST, OP_WRITE, 4'd0, seq_expected, REG_MATRIX_DATA, 32'($urandom)), response);
    if (response[63:62] != RING_RETRY)
      fail($sformatf("all resets: write before set-sequence returned status %0d", response[63:62]));
    ring_set_sequence(4'($urandom));
    tap_step(1'b0, 1'b0, unused);
    check_idcode("after all resets");
    stream_stop();
    program_policy(2);
    /*verilator unroll_disable*/
    for (int i = 0; i < population.size(); i++)
      offer_fill(population[i], flows[population[i]].src, flows[population[i]].dst);
    settle_traffic();
    settle_epoch();
    check_flows(population);
  endtask

  task automatic test_reset();
    bring_up();
    program_policy(2);
    fill_population(128, 4, 2);
    ring_foreign_pct = 50;
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 8; offset++)
      core_reset_in_transfer(offset);
    program_policy(2);
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 8; offset++)
      ring_reset_in_transfer(offset);
    ring_release_boundary();
    ring_write(REG_MATRIX_DATA, 32'($urandom));
    tap_reset_in_shift();
    all_resets_together();
  endtask

  // TAP AND MEMORY BIST
  // fail, the map and done reach tck through one synchronizer per bit, so a capture that shows done must
  // not find fail and the map still moving. From shortly before they load, clk runs at one status scan
  // per period with its edges on falling tck edges, and the scans follow each other without a pause, so
  // each capture shows the next clk cycle. The captures of the cycles before done must all hold the final
  // fail and map. The last capture, the first to show done, is returned.
  task automatic watch_mbist_done(input logic [NUM_MACROS-1:0] expected_map, output logic [63:0] data);
    logic [MBIST_BITS-1:0] captures [$];
    longint                capture_cycles [$];
    logic [MBIST_BITS-2:0] expected;
    int                    first;
    int                    wrong;
    int                    first_wrong;
    bit                    more;
    bit                    unused;
    bit                    out_bit;

    clk_tck_half = MBIST_SCAN_TCK / 2;
    /*verilator unroll_disable*/
    repeat (2) @(posedge clk);
    tap_step(1'b1, 1'b0, unused);
    more = 1;
    while (more) begin
      data = '0;
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      capture_cycles.push_back(cycle);
      /*verilator unroll_disable*/
      for (int i = 0; i < MBIST_BITS; i++) begin
        tap_step(i == MBIST_BITS - 1, 1'b0, out_bit);
        data[i] = out_bit;
      end
      tap_step(1'b1, 1'b0, unused);
      captures.push_back(data[MBIST_BITS - 1:0]);
      more = data[MBIST_BITS - 1] !== 1'b1 && captures.size() < 2 * MBIST_WATCH_CYCLES;
      tap_step(more, 1'b0, unused);
    end
    clk_tck_half = 0;

    if (data[MBIST_BITS - 1] !== 1'b1) begin
      fail($sformatf("MBIST never reported done in %0d captures", captures.size()));
      return;
    end
    first = captures.size() - 1;
    if (first < MBIST_STEADY_CYCLES) begin
      fail($sformatf("MBIST done in capture %0d of the watch, fewer than %0d cycles after it began", first, MBIST_STEADY_CYCLES));
      return;
    end
    expected = {expected_map != 0, expected_map};
    wrong = 0;
    first_wrong = 0;
    /*verilator unroll_disable*/
    for (int k = first - MBIST_STEADY_CYCLES; k < first; k++) begin
      if (capture_cycles[k + 1] != capture_cycles[k] + 1) begin
        fail($sformatf("MBIST status captures %0d clk cycles apart, expected one", capture_cycles[k + 1] - capture_cycles[k]));
        return;
      end
      if (captures[k][MBIST_BITS - 2:0] !== expected) begin
        if (wrong == 0)
          first_wrong = k;
        wrong++;
      end
    end
    $display("MBIST status captured in each of the %0d clk cycles before done: %0d differ from the final fail and map",
             MBIST_STEADY_CYCLES, wrong);
    if (wrong != 0)
      fail($sformatf("MBIST fail and map moved in the %0d clk cycles before done: %0d captures differ, the first %0d cycles before done with fail %b map %b, expected fail %b map %b",
                     MBIST_STEADY_CYCLES, wrong, first - first_wrong, captures[first_wrong][NUM_MACROS],
                     captures[first_wrong][NUM_MACROS - 1:0], expected_map != 0, expected_map));
  endtask

  task automatic run_mbist(input logic [NUM_MACROS-1:0] expected_map, input bit ring_reset, output longint cycles);
    logic [63:0] data;
    logic [63:0] response;
    logic [31:0] status;
    longint      start;
    bit          done;

    drain_lookups();
    tap_load(IR_BYPASS);
    background_writes = 0;
    background_violations = 0;
    background_first = "";
    background_check = 1;
    tap_load(IR_MBIST);
    start = tap_update_cycle;
    flows_lost();
    matrix_clear();
    while (cycle < start + 40)
      @(posedge clk);
    bist_closed = 1;

    // ports stay closed and ring writes retry while the engine owns the memories
    ring_exchange(make_frame(RING_REQUEST, OP_WRITE, 4'd0, seq_expected, REG_MATRIX_DATA, 32'($urandom)), response);
    if (response[63:62] != RING_RETRY)
      fail($sformatf("write during MBIST returned status %0d", response[63:62]));
    read_status(status);
    if (!status[11])
      fail($sformatf("STATUS %h: memory busy clear during MBIST", status));

    // A read-back waits in the clk domain until the engine is done. ring_rst_n then clears the crossing,
    // and the STATUS read launched after it must be answered with STATUS and not with the read-back.
    if (ring_reset) begin
      ring_exchange(make_frame(RING_REQUEST, OP_READ, 4'd0, 4'($urandom), REG_MATRIX_READ | 12'($urandom_range(2047)),
                               32'($urandom)), response);
      if (response[63:62] != RING_RETRY)
        fail($sformatf("MATRIX_READ during MBIST returned status %0d", response[63:62]));
      /*verilator unroll_disable*/
      repeat (10) @(posedge ring_clk);
      ring_rst_n = 1'b0;
      #(RING_RESET_NS);
      ring_rst_n = 1'b1;
      ring_set_sequence(4'($urandom));
      ring_exchange(make_frame(RING_REQUEST, OP_READ, 4'd0, 4'($urandom), REG_STATUS, 32'($urandom)), response);
      if (response[63:62] != RING_RETRY)
        fail($sformatf("STATUS read after ring_rst_n during MBIST returned status %0d", response[63:62]));
    end

    // with a fault planted, the status is watched in every cycle up to done
    done = 0;
    if (expected_map != 0) begin
      while (cycle <= start + 20000)
        @(posedge clk);
      bist_closed = 0;
      while (cycle < start + MBIST_RUN_CYCLES - MBIST_WATCH_CYCLES)
        @(posedge clk);
      watch_mbist_done(expected_map, data);
      done = 1;
    end
    while (!done) begin
      tap_idle(20);
      tap_dr(MBIST_BITS, '0, data);
      done = data[MBIST_BITS - 1];
      if (cycle - start > 2 * MBIST_CYCLE_LIMIT) begin
        fail("MBIST never reported done");
        break;
      end
      if (cycle > start + 20000)
        bist_closed = 0;                          // an earlier end than this is caught by the length check
    end
    bist_closed = 0;
    background_check = 0;
    cycles = cycle - start;
    $display("MBIST from cycle %0d seen done at cycle %0d: fail %b map %b", start, cycle, data[MBIST_BITS - 2], data[NUM_MACROS - 1:0]);
    if (cycles < 20000)
      fail($sformatf("MBIST done after %0d cycles, too short for nine March C- passes", cycles));
    if (data[MBIST_BITS - 2] !== (expected_map != 0) || data[NUM_MACROS - 1:0] !== expected_map)
      fail($sformatf("MBIST fail %b map %b, expected fail %b map %b",
                     data[MBIST_BITS - 2], data[NUM_MACROS - 1:0], expected_map != 0, expected_map));
    if (background_violations != 0)
      fail($sformatf("%0d MBIST writes break the background rule, first: %s", background_violations, background_first));
    if (background_writes != MBIST_WRITES)
      fail($sformatf("%0d SRAM writes during MBIST, expected %0d", background_writes, MBIST_WRITES));
    if (ring_reset) begin
      read_status(status);
      if (!status[10] || status[11])
        fail($sformatf("STATUS %h after MBIST and ring_rst_n: init not done or memory busy", status));
    end
    drain_lookups();
  endtask

  // Counts clk edges from a release of rst_n between edges to the first edge at which both lookup ports are open.
  task automatic core_release_edges(input logic [3:0] code, output int edges);
    tap_load(code);
    drain_lookups();
    @(negedge clk);
    rst_n = 1'b0;
    #(CORE_RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    /*verilator unroll_disable*/
    while (lkp_ready !== 2'b11 && edges <= INIT_MAX_CYCLES) begin
      @(posedge clk);
      edges++;
    end
    $display("IR %b: lookup ports open at edge %0d after the release of rst_n", code, edges);
  endtask

  task automatic test_tap_bist();
    logic [3:0]  captured;
    bit          unused;
    int          stuck_macro;
    int          short_macro;
    longint      cycles;
    int          release_edges;
    int          unused_code_edges;
    int          scan_edges;
    logic [NUM_MACROS-1:0] expected_map;

    bring_up();
    program_policy(2);
    fill_population(32, 4, 2);

    // instructions after reset
    tap_idle(2);
    check_idcode("after trst_n");
    tap_load(IR_BYPASS);
    check_bypass();
    tap_load(4'b0110);
    check_bypass();
    tap_load(IR_IDCODE);
    check_idcode("IDCODE loaded");

    // trst_n with tck stopped in the middle of a BYPASS shift
    tap_load(IR_BYPASS);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    /*verilator unroll_disable*/
    repeat (5) tap_step(1'b0, 1'b1, unused);
    tck_run = 0;
    #(tck_period_ns);
    trst_n = 1'b0;
    #(30.0);
    trst_n = 1'b1;
    #(15.0);
    tck_run = 1;
    tap_step(1'b0, 1'b0, unused);
    check_idcode("after trst_n with tck stopped");

    // scan-select with scan_en low leaves the function alone
    tap_load(IR_SCAN_MODE);
    check_sample(16);
    tap_load(IR_IDCODE);

    // a stuck bit in one macro and shorted neighbours in another
    stuck_macro = $urandom_range(NUM_MACROS - 1);
    short_macro = (stuck_macro + 1 + $urandom_range(NUM_MACROS - 2)) % NUM_MACROS;
    plant_fault(0, $urandom_range(1) != 0 ? FAULT_STUCK_1 : FAULT_STUCK_0, macro_path(stuck_macro),
                $urandom_range(macro_width(stuck_macro) - 1), -1);
    plant_fault(1, FAULT_SHORT, macro_path(short_macro), $urandom_range(macro_width(short_macro) - 2), -1);
    $display("MBIST with a stuck bit in macro %0d (%s bit %0d) and shorted bits in macro %0d (%s bits %0d and %0d)",
             stuck_macro, fault_path[0], fault_bit[0], short_macro, fault_path[1], fault_bit[1], fault_bit[1] + 1);
    expected_map = '0;
    expected_map[stuck_macro] = 1'b1;
    expected_map[short_macro] = 1'b1;
    run_mbist(expected_map, 1, cycles);

    clear_faults();
    run_mbist('0, 0, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles >= MBIST_CYCLE_LIMIT)
      fail($sformatf("MBIST took %0d cycles, limit %0d", cycles, MBIST_CYCLE_LIMIT));

    // The test protocol resets the core before functional traffic. Test mode bypasses the reset
    // synchronizers, so only SCAN_MODE may open the ports earlier, and by exactly their delay.
    core_release_edges(IR_IDCODE, release_edges);
    core_release_edges(4'b1101, unused_code_edges);
    core_release_edges(IR_SCAN_MODE, scan_edges);

    // The readies load one edge after initialization done, and the bench sees a flop one edge after it loads.
    if (release_edges != INIT_DONE_EDGE + 2)
      fail($sformatf("rst_n under IDCODE opened the ports at edge %0d, expected %0d", release_edges, INIT_DONE_EDGE + 2));
    if (unused_code_edges != release_edges)
      fail($sformatf("rst_n under IR 1101 opened the ports at edge %0d, under IDCODE at %0d", unused_code_edges, release_edges));
    if (scan_edges != release_edges - SYNC_EDGES)
      fail($sformatf("rst_n under SCAN_MODE opened the ports at edge %0d, expected %0d", scan_edges, release_edges - SYNC_EDGES));
    tap_load(IR_IDCODE);
    wait_core_open();
    check_sample(8);
    program_policy(2);
    /*verilator unroll_disable*/
    for (int i = 0; i < population.size(); i++)
      offer_fill(population[i], flows[population[i]].src, flows[population[i]].dst);
    settle_traffic();
    check_flows(population);
  endtask

  // WORKLOADS
  // Each port sends misses to its own bank in every cycle, so those two banks are never idle and the walker
  // advances there on its credit alone.
  task automatic sweep_under_load(int bank0, int bank1);
    logic [31:0] status;
    longint      start;
    longint      cycles;

    stream_bank = '{bank0, bank1};
    stream_start(0, 0, 0);
    wait_cycles(50);
    advance_epoch();
    start = cycle;
    read_status(status);
    /*verilator unroll_disable*/
    while ((status[8] || status[9]) && cycle < start + SWEEP_CREDIT_CYCLES + SWEEP_MARGIN_CYCLES)
      read_status(status);
    cycles = cycle - start;
    stream_stop();
    stream_bank = '{-1, -1};
    $display("sweep with banks %0d and %0d loaded: %0d cycles from the advance", bank0, bank1, cycles);
    if (status[8] || status[9] || cycles > SWEEP_CREDIT_CYCLES + SWEEP_MARGIN_CYCLES)
      fail($sformatf("sweep with banks %0d and %0d loaded still running after %0d cycles", bank0, bank1, cycles));
    settle_epoch();
  endtask

  task automatic test_sustained();
    longint figure;
    int     stale_before;
    int     hits_before;

    bring_up();
    program_policy(4);
    fill_population(1024, 4, 4);

    keeper_on = 1;
    fork
      epoch_keeper(1500, 4);
    join_none
    stream_start(10, 40, 0);
    wait_cycles(300);
    stale_before = count_stale;
    hits_before = count_hit;
    window_results = 0;
    window_start = cycle;
    window_end = cycle + 4000;
    while (cycle <= window_end)
      @(posedge clk);
    stream_on = 0;
    keeper_on = 0;
    figure = window_results * 1000 / (window_end - window_start);
    $display("sustained window: %0d results in %0d cycles, %0d hits of which %0d stale",
             window_results, window_end - window_start, count_hit - hits_before, count_stale - stale_before);
    $display("FIGURE lookups_per_kcycle %0d", figure);
    if (figure < 1800)
      fail($sformatf("sustained throughput %0d lookups per 1000 cycles, below 1800", figure));
    drain_lookups();
    wait_cycles(400);
    settle_epoch();
    check_sample(64);

    // walker credit
    while (keeper_running)
      @(posedge clk);
    settle_epoch();
    sweep_under_load(0, 1);
    sweep_under_load(2, 3);
    check_sample(64);
  endtask

  // An advance makes the whole table old. The walker sweeps it from bucket 0 up, re-evaluating with its own
  // copy, while the old flows are looked up from the top buckets down, so each stale hit reads the lookup
  // copy. The window closes before the two meet.
  task automatic test_peak();
    logic [31:0] status_before;
    logic [31:0] status_after;
    longint      reads;
    real         both_pct;
    real         lookup_pct;
    real         read_pct;
    real         toggle_pct;

    bring_up();
    program_policy(4);
    fill_population(PEAK_FLOWS, 4, 4);

    desc_valid_pct = 100;
    peak_stream = 1;
    stream_start(0, 0, 0);
    wait_cycles(100);
    advance_epoch();

    // old flows, in bands from the top buckets down and shuffled within a band
    /*verilator unroll_disable*/
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      /*verilator unroll_disable*/
      for (int band = 256 / PEAK_BAND - 1; band >= 0; band--) begin
        int members [$];
        members = population.find() with (int'(flows[item].index[10:8]) == bank &&
                                          int'(flows[item].index[7:0]) / PEAK_BAND == band);
        members.shuffle();
        peak_queue[bank] = {peak_queue[bank], members};
      end
    end
    peak_logging = 1;
    read_status(status_before);

    wait_cycles(PEAK_RAMP_CYCLES);
    peak_measure = 1;
    $display("FIGURE peak_start_ns %0d", longint'($realtime));
    wait_cycles(PEAK_WINDOW_CYCLES);
    peak_measure = 0;
    $display("FIGURE peak_end_ns %0d", longint'($realtime));
    read_status(status_after);
    peak_stream = 0;
    stream_on = 0;
    drain_lookups();
    peak_logging = 0;

    // stale reads whose whole possible span lies in the window, at most one per cycle
    reads = 0;
    foreach (peak_read_first[i])
      if (peak_read_first[i] >= peak_first && peak_read_last[i] <= peak_last)
        reads++;
    both_pct = 100.0 * peak_both / peak_cycles;
    lookup_pct = 100.0 * peak_lookups / (2.0 * peak_cycles);
    read_pct = 100.0 * reads / peak_cycles;
    toggle_pct = 100.0 * peak_toggles / (512.0 * peak_cycles);
    $display("peak window: %0d cycles, lookup copy read in at least %0d (%0.1f%%), %0.3f lookups per cycle, both ports in %0d (%0.1f%%), descriptor toggle %0.1f%%",
             peak_cycles, reads, read_pct, 2.0 * lookup_pct / 100.0, peak_both, both_pct, toggle_pct);
    $display("peak window: STATUS %h before and %h after", status_before, status_after);
    if (read_pct < PEAK_MIN_PCT)
      fail($sformatf("peak window: lookup copy read in %0.1f%% of cycles, below %0d%%", read_pct, PEAK_MIN_PCT));
    if (lookup_pct < PEAK_MIN_PCT)
      fail($sformatf("peak window: %0.3f lookups per cycle, below %0d%% of two", 2.0 * lookup_pct / 100.0, PEAK_MIN_PCT));
    if (!status_before[8] || !status_after[8] || status_after[7:0] != status_before[7:0])
      fail($sformatf("peak window: the walker did not sweep through it (STATUS %h before, %h after)", status_before, status_after));
    if (toggle_pct < 48.0 || toggle_pct > 52.0)
      fail($sformatf("peak window: descriptor toggle %0.1f%%, expected 50%%", toggle_pct));

    settle_traffic();
    settle_epoch();
    check_sample(64);
  endtask

  // QUIET WINDOW
  // Once the lookups have drained, the fills are written and STATUS shows the sweep over, no macro may be
  // enabled. The foreign ring frames keep running because they never reach the core.
  task automatic check_quiet_memories();
    stream_on = 0;
    fill_stream_on = 0;
    keeper_on = 0;
    while (keeper_running)
      @(posedge clk);
    settle_traffic();
    settle_epoch();
    wait_cycles(QUIET_SETTLE_CYCLES);
    idle_enables = 0;
    idle_first = "";
    idle_check = 1;
    wait_cycles(QUIET_CYCLES);
    idle_check = 0;
    if (idle_enables != 0)
      fail($sformatf("%0d macro enables in %0d quiet cycles, first: %s", idle_enables, QUIET_CYCLES, idle_first));
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    clear_faults();
    matrix_clear();
    /*verilator unroll_disable*/
    for (int i = 0; i < 2048; i++)
      bucket_use[i] = 0;
    next_tag[0] = 8'($urandom);
    next_tag[1] = 8'($urandom);
    lookup_holding[0] = 0;
    lookup_holding[1] = 0;

    // a real edge on every reset, so that asynchronous clears act from the start
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #(0.05);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;

    case (test_name)
      "sustained": test_sustained();
      "peak": test_peak();
      "latency": test_latency();
      "order": test_order();
      "fill": test_fill();
      "ring": test_ring();
      "reset": test_reset();
      "tap_bist": test_tap_bist();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    drain_lookups();
    check_quiet_memories();
    $display("test %s: %0d hits, %0d stale, %0d misses, %0d fills, %0d ring retries, %0d cycles",
             test_name, count_hit, count_stale, count_miss, count_fill, ring_retries, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    limit_ns = 300000.0;                          // tap_bist slows clk for its status watch
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
