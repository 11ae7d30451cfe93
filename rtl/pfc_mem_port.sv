// SRAM port with its input registers, the BIST data path and a sticky comparator.
module pfc_mem_port #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wdata,
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [3:0]       bist_pattern,
  input  logic             bist_invert,
  input  logic             bist_check,
  input  logic             bist_clear,
  output logic [WIDTH-1:0] rdata,
  output logic             bist_fail
);

  // BIST CONTROL COPY
  // Every port registers the broadcast bus next to its macro before using it, so the
  // wires from the engine get a whole cycle. Keep the copies because synthesis would
  // otherwise merge the identical flops of all ports back into one.
  logic       local_ce;
  logic       local_we;
  logic [7:0] local_addr;
  logic [8:1] local_select;   // pattern decoded one-hot, all 0 for solid
  logic       local_invert;
  logic       local_check;
  logic       local_clear;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_ce <= 1'b0;
      local_we <= 1'b0;
      local_addr <= '0;
      local_select <= '0;
      local_invert <= 1'b0;
      local_check <= 1'b0;
      local_clear <= 1'b0;
    end else begin
      local_ce <= bist_ce;
      local_we <= bist_we;
      local_addr <= bist_addr;
      for (int p = 1; p <= 8; p++) begin
        local_select[p] <= (bist_pattern == 4'(p));
      end
      local_invert <= bist_invert;
      local_check <= bist_check;
      local_clear <= bist_clear;
    end
  end

  // BACKGROUND WORD
  // Pattern 0 is solid and pattern p alternates groups of 2**(p-1) bits. Patterns 1 to 4
  // vary inside a 16-bit block and patterns 5 to 8 only between blocks, so a background
  // bit is the xor of the invert and one entry of each 16-entry table.
  logic [15:0] inner_stripe;
  logic [15:0] block_stripe;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      inner_stripe[j] = |(local_select[4:1] & 4'(j));
      block_stripe[j] = |(local_select[8:5] & 4'(j));
    end
  end

  logic [WIDTH-1:0] background;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      background[i] = local_invert ^ inner_stripe[i % 16] ^ block_stripe[i / 16];
    end
  end

  // INPUT SELECT
  logic             next_ce;
  logic             next_we;
  logic [7:0]       next_addr;
  logic [WIDTH-1:0] next_wdata;

  // bist_sel itself comes straight from the engine, because it is the register that the
  // BIST mode constraints hold constant.
  assign next_ce = bist_sel ? local_ce : func_ce;
  assign next_we = bist_sel ? local_we : func_we;
  assign next_addr = bist_sel ? local_addr : func_addr;
  assign next_wdata = bist_sel ? background : func_wdata;

  // SRAM INPUT REGISTERS
  logic             sram_ce;
  logic             sram_we;
  logic [7:0]       sram_addr;
  logic [WIDTH-1:0] sram_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_addr <= '0;
    end else begin
      sram_ce <= next_ce;
      sram_we <= next_we;
      sram_addr <= next_addr;
    end
  end

  // The write data register has no reset because the macro never samples it
  // without a write that loaded it first.
  logic write_load;
  logic wdata_clk;

  assign write_load = next_ce & next_we;

  pfc_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= next_wdata;
  end

  // MACRO
  // Both branches share one block name, so a macro path reads u_mem_lo.memory.u_sram.u_macro at any width.
  generate
    if (WIDTH == 256) begin : memory
      pfc_sram_256x256 u_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (rdata)
      );
    end else begin : memory
      pfc_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (rdata)
      );
    end
  endgenerate

  // COMPARATOR
  // Each 16-bit block is compared against the inner table only, and the block stripe with
  // the invert picks whether the block must read all equal or all different. That keeps
  // the invert off the inner table, which fans out to every bit of the compare. The checked block
  // results are registered before the sticky bit because rdata arrives late in the cycle.
  localparam int BLOCKS = WIDTH / 16;

  logic [BLOCKS-1:0] block_mismatch;
  logic [BLOCKS-1:0] block_fail;

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      logic [15:0] difference;
      difference = rdata[16*b +: 16] ^ inner_stripe;
      block_mismatch[b] = local_check & ((block_stripe[b] ^ local_invert) ? !(&difference) : (|difference));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_fail <= '0;
    end else begin
      block_fail <= block_mismatch;
    end
  end

  // STICKY FAIL
  // A clear wins over a fail from the same edge, which can only come from a read issued
  // before the start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (local_clear) begin
      bist_fail <= 1'b0;
    end else if (|block_fail) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
