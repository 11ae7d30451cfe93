// IEEE 1149.1 test access port with IDCODE, BYPASS, MBIST and SCAN_MODE.
module pfc_tap #(
  parameter int NUM_MACROS = 10
) (
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  rst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  input  logic                  bist_done,
  input  logic                  bist_fail,
  input  logic [NUM_MACROS-1:0] fail_map,
  output logic                  mbist_start,
  output logic                  test_mode
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h10FC0001;
  localparam int MBIST_BITS = NUM_MACROS + 2;

  // Controller state codes follow the encoding suggested by IEEE 1149.1.
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // CONTROLLER
  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  // The decoded MBIST and SCAN_MODE bits are flops of their own, so the levels that
  // leave the domain cannot glitch while the instruction changes.
  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic [3:0] next_instruction;

  assign next_instruction = (state == TEST_LOGIC_RESET) ? IR_IDCODE : ir_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      mbist_start <= 1'b0;
      test_mode <= 1'b0;
    end else if (state == UPDATE_IR || state == TEST_LOGIC_RESET) begin
      instruction <= next_instruction;
      mbist_start <= (next_instruction == IR_MBIST);
      test_mode <= (next_instruction == IR_SCAN_MODE);
    end
  end

  // MBIST STATUS SYNC
  logic [MBIST_BITS-1:0] mbist_status;

  pfc_sync #(
    .WIDTH (MBIST_BITS)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     ({bist_done, bist_fail, fail_map}),
    .q     (mbist_status)
  );

  // DATA REGISTERS
  logic                  bypass_bit;
  logic [31:0]           idcode_shift;
  logic [MBIST_BITS-1:0] mbist_shift;

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      bypass_bit <= 1'b0;
      idcode_shift <= '0;
      mbist_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      bypass_bit <= 1'b0;
      idcode_shift <= IDCODE_VALUE;
      mbist_shift <= mbist_status;
    end else if (state == SHIFT_DR) begin
      bypass_bit <= tdi;
      idcode_shift <= {tdi, idcode_shift[31:1]};
      mbist_shift <= {tdi, mbist_shift[MBIST_BITS-1:1]};
    end
  end

  // SERIAL OUTPUT
  logic dr_out;

  always_comb begin
    case (instruction)
      IR_IDCODE: dr_out = idcode_shift[0];
      IR_MBIST:  dr_out = mbist_shift[0];
      default:   dr_out = bypass_bit;   // BYPASS, SCAN_MODE and unused codes
    endcase
  end

  always_ff @(negedge tck) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
