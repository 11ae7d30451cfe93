`timescale 1ns/1ps

module pfc_reset_x_tb;

  // RESET LENGTHS
  // The minimum assertion of each reset, from the interface specification, section Resets.
  localparam real CORE_RESET_NS = 20.0;
  localparam real RING_RESET_NS = 20.0;
  localparam real TAP_RESET_NS = 60.0;
  localparam int  INIT_LIMIT = 300;              // clk cycles from the release of rst_n to lkpN_ready
  localparam int  REPORT_LIMIT = 5;              // unknown values reported per output

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  always #0.4545 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  initial begin
    #3.11;
    forever #10.0 tck = ~tck;
  end

  // INPUTS
  // Every input is known from time 0. The resets start high so that their assertion is an edge.
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic         lkp0_valid = 1'b0;
  logic         lkp1_valid = 1'b0;
  logic [319:0] lkp0_key = '0;
  logic [319:0] lkp1_key = '0;
  logic [7:0]   lkp0_tag = '0;
  logic [7:0]   lkp1_tag = '0;
  logic         desc_in_valid = 1'b0;
  logic [511:0] desc_in_data = '0;
  logic         fill_valid = 1'b0;
  logic [10:0]  fill_index = '0;
  logic [31:0]  fill_sig = '0;
  logic [6:0]   fill_src = '0;
  logic [6:0]   fill_dst = '0;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;

  // OUTPUTS
  wire          lkp0_ready;
  wire          lkp1_ready;
  wire          res0_valid;
  wire          res1_valid;
  wire  [7:0]   res0_tag;
  wire  [7:0]   res1_tag;
  wire          res0_hit;
  wire          res1_hit;
  wire          res0_stale;
  wire          res1_stale;
  wire  [3:0]   res0_verdict;
  wire  [3:0]   res1_verdict;
  wire  [10:0]  res0_index;
  wire  [10:0]  res1_index;
  wire  [31:0]  res0_sig;
  wire  [31:0]  res1_sig;
  wire          desc_out_valid;
  wire  [511:0] desc_out_data;
  wire          fill_ready;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_data;
  wire  [15:0]  scan_out;
  wire          tdo;

  pfc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lkp0_valid     (lkp0_valid),
    .lkp1_valid     (lkp1_valid),
    .lkp0_ready     (lkp0_ready),
    .lkp1_ready     (lkp1_ready),
    .lkp0_key       (lkp0_key),
    .lkp1_key       (lkp1_key),
    .lkp0_tag       (lkp0_tag),
    .lkp1_tag       (lkp1_tag),
    .res0_valid     (res0_valid),
    .res1_valid     (res1_valid),
    .res0_tag       (res0_tag),
    .res1_tag       (res1_tag),
    .res0_hit       (res0_hit),
    .res1_hit       (res1_hit),
    .res0_stale     (res0_stale),
    .res1_stale     (res1_stale),
    .res0_verdict   (res0_verdict),
    .res1_verdict   (res1_verdict),
    .res0_index     (res0_index),
    .res1_index     (res1_index),
    .res0_sig       (res0_sig),
    .res1_sig       (res1_sig),
    .desc_in_valid  (desc_in_valid),
    .desc_in_data   (desc_in_data),
    .desc_out_valid (desc_out_valid),
    .desc_out_data  (desc_out_data),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_index     (fill_index),
    .fill_sig       (fill_sig),
    .fill_src       (fill_src),
    .fill_dst       (fill_dst),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n)
  );

  // UNKNOWN VALUE RECORD
  // Each output has a fixed number, so that its reports can be counted.
  localparam int OUTPUTS = 13;

  int samples = 0;
  int unknowns = 0;
  int outputs_unknown = 0;
  int reported [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++)
      reported[i] = 0;
  end

  function automatic void sample(int id, string name, logic value, bit z_allowed);
    samples++;
    if (value === 1'bx || (value === 1'bz && !z_allowed)) begin
      unknowns++;
      if (reported[id] == 0)
        outputs_unknown++;
      if (reported[id] < REPORT_LIMIT)
        $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
      reported[id]++;
    end
  endfunction

  // CORE DOMAIN
  // Each output is read at the falling edge of clk, away from the edge that loads it.
  int  core_edges_in_reset = 0;
  bit  core_released = 1'b0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      core_edges_in_reset++;
  end

  always @(negedge clk) begin
    // The valids and readies are low from the first edge at which rst_n is low.
    if (core_edges_in_reset > 0 || core_released) begin
      sample(0, "lkp0_ready", lkp0_ready, 1'b0);
      sample(1, "lkp1_ready", lkp1_ready, 1'b0);
      sample(2, "fill_ready", fill_ready, 1'b0);
      sample(3, "res0_valid", res0_valid, 1'b0);
      sample(4, "res1_valid", res1_valid, 1'b0);
    end
    if (core_released) begin
      sample(5, "res0_hit", res0_hit, 1'b0);
      sample(6, "res1_hit", res1_hit, 1'b0);
      sample(7, "res0_stale", res0_stale, 1'b0);
      sample(8, "res1_stale", res1_stale, 1'b0);
      sample(12, "scan_out", ^scan_out, 1'b0);
    end
    // desc_in_valid is known from time 0, so two edges later desc_out_valid is too.
    if (cycle >= 2)
      sample(9, "desc_out_valid", desc_out_valid, 1'b0);
  end

  // RING DOMAIN
  int ring_edges = 0;

  always @(posedge ring_clk)
    ring_edges++;

  always @(negedge ring_clk) begin
    if (ring_edges >= 1)
      sample(10, "ring_out_valid", ring_out_valid, 1'b0);
  end

  // TAP
  // tdo changes on the falling edge of tck, so it is read at the rising edge. It must be
  // driven in Shift-IR and Shift-DR and never unknown once trst_n has been released.
  localparam logic [3:0] STATE_RESET = 4'd0;
  localparam logic [3:0] STATE_IDLE = 4'd1;
  localparam logic [3:0] STATE_SELECT_DR = 4'd2;
  localparam logic [3:0] STATE_CAPTURE_DR = 4'd3;
  localparam logic [3:0] STATE_SHIFT_DR = 4'd4;
  localparam logic [3:0] STATE_EXIT1_DR = 4'd5;
  localparam logic [3:0] STATE_PAUSE_DR = 4'd6;
  localparam logic [3:0] STATE_EXIT2_DR = 4'd7;
  localparam logic [3:0] STATE_UPDATE_DR = 4'd8;
  localparam logic [3:0] STATE_SELECT_IR = 4'd9;
  localparam logic [3:0] STATE_CAPTURE_IR = 4'd10;
  localparam logic [3:0] STATE_SHIFT_IR = 4'd11;
  localparam logic [3:0] STATE_EXIT1_IR = 4'd12;
  localparam logic [3:0] STATE_PAUSE_IR = 4'd13;
  localparam logic [3:0] STATE_EXIT2_IR = 4'd14;
  localparam logic [3:0] STATE_UPDATE_IR = 4'd15;

  logic [3:0] tap_state = STATE_RESET;
  bit         tap_released = 1'b0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= STATE_RESET;
    end else begin
      if (tap_released)
        sample(11, "tdo", tdo, !(tap_state == STATE_SHIFT_DR || tap_state == STATE_SHIFT_IR));
      case (tap_state)
        STATE_RESET:      tap_state <= tms ? STATE_RESET : STATE_IDLE;
        STATE_IDLE:       tap_state <= tms ? STATE_SELECT_DR : STATE_IDLE;
        STATE_SELECT_DR:  tap_state <= tms ? STATE_SELECT_IR : STATE_CAPTURE_DR;
        STATE_CAPTURE_DR: tap_state <= tms ? STATE_EXIT1_DR : STATE_SHIFT_DR;
        STATE_SHIFT_DR:   tap_state <= tms ? STATE_EXIT1_DR : STATE_SHIFT_DR;
        STATE_EXIT1_DR:   tap_state <= tms ? STATE_UPDATE_DR : STATE_PAUSE_DR;
        STATE_PAUSE_DR:   tap_state <= tms ? STATE_EXIT2_DR : STATE_PAUSE_DR;
        STATE_EXIT2_DR:   tap_state <= tms ? STATE_UPDATE_DR : STATE_SHIFT_DR;
        STATE_UPDATE_DR:  tap_state <= tms ? STATE_SELECT_DR : STATE_IDLE;
        STATE_SELECT_IR:  tap_state <= tms ? STATE_RESET : STATE_CAPTURE_IR;
        STATE_CAPTURE_IR: tap_state <= tms ? STATE_EXIT1_IR : STATE_SHIFT_IR;
        STATE_SHIFT_IR:   tap_state <= tms ? STATE_EXIT1_IR : STATE_SHIFT_IR;
        STATE_EXIT1_IR:   tap_state <= tms ? STATE_UPDATE_IR : STATE_PAUSE_IR;
        STATE_PAUSE_IR:   tap_state <= tms ? STATE_EXIT2_IR : STATE_PAUSE_IR;
        STATE_EXIT2_IR:   tap_state <= tms ? STATE_UPDATE_IR : STATE_SHIFT_IR;
        default:          tap_state <= tms ? STATE_SELECT_DR : STATE_IDLE;
      endcase
    end
  end

  `include "tap_tasks.svh"

  // TRAFFIC
  int seed = 1;
  int accepted = 0;
  int results = 0;
  int ring_frames = 0;

  always @(posedge clk) begin
    if (rst_n && lkp0_valid === 1'b1 && lkp0_ready === 1'b1)
      accepted++;
    if (rst_n && lkp1_valid === 1'b1 && lkp1_ready === 1'b1)
      accepted++;
    if (res0_valid === 1'b1)
      results++;
    if (res1_valid === 1'b1)
      results++;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1)
      ring_frames++;
  end

  function automatic logic [319:0] random_key();
    logic [319:0] key;
    for (int i = 0; i < 10; i++)
      key[32 * i +: 32] = $urandom;
    return key;
  endfunction

  task automatic core_traffic(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (lkp0_valid !== 1'b1 || lkp0_ready === 1'b1) begin
        lkp0_valid = $urandom_range(3) != 0;
        lkp0_key = random_key();
        lkp0_tag = $urandom;
      end
      if (lkp1_valid !== 1'b1 || lkp1_ready === 1'b1) begin
        lkp1_valid = $urandom_range(3) != 0;
        lkp1_key = random_key();
        lkp1_tag = $urandom;
      end
      if (fill_valid !== 1'b1 || fill_ready === 1'b1) begin
        fill_valid = $urandom_range(7) == 0;
        fill_index = {1'b0, 2'($urandom), 8'($urandom)};
        fill_sig = $urandom;
        fill_src = $urandom;
        fill_dst = $urandom;
      end
      desc_in_valid = $urandom_range(1);
      for (int word = 0; word < 16; word++)
        desc_in_data[32 * word +: 32] = $urandom;
    end
    @(negedge clk);
    lkp0_valid = 1'b0;
    lkp1_valid = 1'b0;
    fill_valid = 1'b0;
    desc_in_valid = 1'b0;
  endtask

  // Set sequence and a STATUS read for this node, and a read for the next node.
  task automatic ring_traffic();
    logic [63:0] frames [3];
    frames[0] = {2'd0, 2'd2, 4'd0, 4'd0, 8'd0, 12'h000, 32'd0};
    frames[1] = {2'd0, 2'd0, 4'd0, 4'd0, 8'd0, 12'h010, 32'd0};
    frames[2] = {2'd0, 2'd0, 4'd1, 4'd0, 8'd0, 12'h010, 32'd0};
    foreach (frames[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frames[i];
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  endtask

  task automatic tap_traffic();
    logic [63:0] captured;
    tap_idle(2);
    tap_load(4'b0001);
    tap_shift(32, 64'h0, captured);
    if (captured[31:0] !== 32'h10FC0001)
      $display("NOTE IDCODE read %h", captured[31:0]);
    tap_load(4'b1111);
    tap_shift(8, 64'hA5, captured);
    tap_idle(2);
  endtask

  // SEQUENCE
  int init_cycles = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_NS);
        rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
      end
      begin
        #(TAP_RESET_NS);
        trst_n = 1'b1;
        tap_released = 1'b1;
      end
    join

    while (lkp0_ready !== 1'b1 && init_cycles < INIT_LIMIT) begin
      @(posedge clk);
      init_cycles++;
    end
    $display("reset_x: initialization took %0d cycles", init_cycles);

    fork
      core_traffic(400);
      ring_traffic();
      tap_traffic();
    join
    repeat (40) @(posedge clk);

    $display("reset_x: %0d lookups accepted, %0d results, %0d ring frames out", accepted, results, ring_frames);
    $display("reset_x: %0d samples, %0d unknown", samples, unknowns);
    if (init_cycles >= INIT_LIMIT)
      $display("RESET_X FAIL lookup port never opened after reset");
    else if (unknowns != 0)
      $display("RESET_X FAIL %0d unknown samples on %0d outputs", unknowns, outputs_unknown);
    else
      $display("RESET_X PASS");
    $finish;
  end

endmodule
