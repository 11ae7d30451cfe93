// Two-stage signature and index hash of one lookup port.
module pfc_hash #(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 stall,
  input  logic                 key_valid,
  input  logic [319:0]         key,
  input  logic [7:0]           key_tag,
  output logic                 hash_valid,
  output logic [7:0]           hash_tag,
  output logic [31:0]          hash_sig,
  output logic [7:0]           hash_bucket,
  output logic [2:0]           hash_bank,
  output logic [NUM_BANKS-1:0] hash_bank_select
);

  localparam int KEY_BITS = 320;
  localparam int HALF_BITS = KEY_BITS / 2;
  localparam int INDEX_BITS = 24;                     // only index[23:0] reaches the bank and bucket
  localparam logic [31:0] CRC32C_POLY = 32'h82F63B78;
  localparam logic [31:0] CRC32_POLY = 32'hEDB88320;

  // CRC MATRICES

  // Both CRCs are reflected, so key[0] enters first. With a zero initial value
  // the register after all 320 bits is linear in the key, and column j is the
  // contribution of key[j] alone: one feedback step, then 319 - j zero shifts.
  function automatic logic [32*KEY_BITS-1:0] crc_columns(input logic [31:0] poly);
    logic [31:0] state;
    state = poly;
    for (int j = KEY_BITS - 1; j >= 0; j--) begin
      crc_columns[32*j +: 32] = state;
      state = state[0] ? ((state >> 1) ^ poly) : (state >> 1);
    end
  endfunction

  // Contribution of the 0xFFFFFFFF initial value, with the final inversion
  function automatic logic [31:0] crc_constant(input logic [31:0] poly);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < KEY_BITS; i++) begin
      state = state[0] ? ((state >> 1) ^ poly) : (state >> 1);
    end
    return ~state;
  endfunction

  localparam logic [32*KEY_BITS-1:0] SIG_COLUMNS = crc_columns(CRC32C_POLY);
  localparam logic [32*KEY_BITS-1:0] INDEX_COLUMNS = crc_columns(CRC32_POLY);
  localparam logic [31:0] SIG_CONSTANT = crc_constant(CRC32C_POLY);
  localparam logic [31:0] INDEX_CONSTANT = crc_constant(CRC32_POLY);

  // STAGE 1: LINEAR PART OF EACH KEY HALF

  logic [31:0]           sig_low;
  logic [31:0]           sig_high;
  logic [INDEX_BITS-1:0] index_low;
  logic [INDEX_BITS-1:0] index_high;

  always_comb begin
    sig_low = '0;
    sig_high = '0;
    index_low = '0;
    index_high = '0;
    for (int j = 0; j < HALF_BITS; j++) begin
      sig_low = sig_low ^ ({32{key[j]}} & SIG_COLUMNS[32*j +: 32]);
      sig_high = sig_high ^ ({32{key[HALF_BITS + j]}} & SIG_COLUMNS[32*(HALF_BITS + j) +: 32]);
      index_low = index_low ^ ({INDEX_BITS{key[j]}} & INDEX_COLUMNS[32*j +: INDEX_BITS]);
      index_high = index_high ^ ({INDEX_BITS{key[HALF_BITS + j]}} & INDEX_COLUMNS[32*(HALF_BITS + j) +: INDEX_BITS]);
    end
  end

  logic                  stage1_valid;
  logic [7:0]            stage1_tag;
  logic [31:0]           stage1_sig_low;
  logic [31:0]           stage1_sig_high;
  logic [INDEX_BITS-1:0] stage1_index_low;
  logic [INDEX_BITS-1:0] stage1_index_high;
  logic                  stage1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (!stall) begin
      stage1_valid <= key_valid;
    end
  end

  pfc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (key_valid & ~stall),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_tag <= key_tag;
    stage1_sig_low <= sig_low;
    stage1_sig_high <= sig_high;
    stage1_index_low <= index_low;
    stage1_index_high <= index_high;
  end

  // STAGE 2: COMBINE, BANK AND BUCKET

  logic [31:0]           sig;
  logic [INDEX_BITS-1:0] index;
  logic [2:0]            bank;
  logic [NUM_BANKS-1:0]  bank_select;

  assign sig = stage1_sig_low ^ stage1_sig_high ^ SIG_CONSTANT;
  assign index = stage1_index_low ^ stage1_index_high ^ INDEX_CONSTANT[INDEX_BITS-1:0];
  assign bank = 3'((32'(index[15:0]) * NUM_BANKS) >> 16);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_select[b] = (bank == 3'(b));
    end
  end

  logic stage2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else if (!stall) begin
      hash_valid <= stage1_valid;
    end
  end

  pfc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid & ~stall),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    hash_tag <= stage1_tag;
    hash_sig <= sig;
    hash_bucket <= index[23:16];
    hash_bank <= bank;
    hash_bank_select <= bank_select;
  end

endmodule
