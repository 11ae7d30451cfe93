// March C- memory test and power-up clear engine shared by every SRAM port.
module pfc_bist #(
  parameter int NUM_MACROS = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  bist_sel,
  output logic                  bist_ce,
  output logic                  bist_we,
  output logic [7:0]            bist_addr,
  output logic [3:0]            bist_pattern,
  output logic                  bist_invert,
  output logic                  bist_check,
  output logic                  bist_clear,
  input  logic [NUM_MACROS-1:0] fail,
  output logic                  mem_busy,
  output logic                  init_done,
  output logic                  bist_done,
  output logic                  bist_fail,
  output logic [NUM_MACROS-1:0] fail_map
);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    MARCH,
    DRAIN,
    CLEAR
  } phase_t;

  localparam logic [3:0] LAST_BACKGROUND = 4'd8;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // START EDGE
  logic start_previous;
  logic start_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b0;
    end else begin
      start_previous <= start;
    end
  end

  assign start_edge = start & ~start_previous;

  // SEQUENCER STATE
  phase_t     phase;
  logic [3:0] background;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       ran_march;   // the clear pass in progress follows a March run

  // CURRENT OPERATION
  // Elements 1 to 4 are read-write pairs, elements 0 and 5 are single writes and reads.
  logic       pair_element;
  logic       down_element;
  logic       op_ce;
  logic       op_we;
  logic       op_invert;
  logic [7:0] op_addr;
  logic       last_address;
  logic       element_end;

  assign pair_element = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down_element = (element == 3'd3) || (element == 3'd4);
  assign last_address = (address == 8'hff);
  assign element_end = last_address && (second || !pair_element);

  always_comb begin
    op_ce = 1'b0;
    op_we = 1'b0;
    op_invert = 1'b0;
    op_addr = address;

    case (phase)
      INIT, CLEAR: begin
        op_ce = 1'b1;
        op_we = 1'b1;
      end

      MARCH: begin
        op_ce = 1'b1;
        op_addr = down_element ? ~address : address;
        case (element)
          3'd0: begin
            op_we = 1'b1;
          end
          3'd1, 3'd3: begin
            op_we = second;
            op_invert = second;
          end
          3'd2, 3'd4: begin
            op_we = second;
            op_invert = ~second;
          end
          default: begin
            op_we = 1'b0;
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  // SEQUENCER
  logic last_write;   // last write of a clear pass is on its way to the bus
  logic finish;       // that write is in the port copies

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= INIT;
      background <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      ran_march <= 1'b0;
      last_write <= 1'b0;
      finish <= 1'b0;
    end else if (start_edge) begin
      phase <= MARCH;
      background <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      ran_march <= 1'b1;
      last_write <= 1'b0;
      finish <= 1'b0;
    end else begin
      last_write <= 1'b0;
      finish <= last_write;

      case (phase)
        INIT, CLEAR: begin
          address <= address + 8'd1;
          if (last_address) begin
            phase <= IDLE;
            last_write <= 1'b1;
          end
        end

        MARCH: begin
          if (pair_element) begin
            second <= ~second;
          end
          if (second || !pair_element) begin
            address <= address + 8'd1;
          end
          if (element_end) begin
            second <= 1'b0;
            if (element == LAST_ELEMENT) begin
              phase <= DRAIN;
              element <= '0;
            end else begin
              element <= element + 3'd1;
            end
          end
        end

        // Two idle cycles let the last reads of a background be checked before the
        // pattern on the bus changes.
        DRAIN: begin
          address <= address + 8'd1;
          if (address == 8'd1) begin
            address <= '0;
            if (background == LAST_BACKGROUND) begin
              phase <= CLEAR;
              background <= '0;
            end else begin
              phase <= MARCH;
              background <= background + 4'd1;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // BUS REGISTERS
  // A check goes on the bus two edges after its read. Every port copies the bus one edge
  // later, so its copy of the check meets the read data on rdata. Reads and checks always
  // coincide on the bus, so the check may own bist_invert in that cycle without
  // corrupting a write. bist_sel stays high one cycle after the last write because the
  // write still has to pass from the port copy into the SRAM input registers.
  logic read_issued;
  logic read_expect;
  logic read_delay;
  logic expect_delay;

  assign read_issued = bist_sel & bist_ce & ~bist_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_pattern <= '0;
      bist_invert <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
      read_expect <= 1'b0;
      read_delay <= 1'b0;
      expect_delay <= 1'b0;
    end else begin
      bist_sel <= (phase != IDLE) || start_edge || last_write;
      bist_ce <= op_ce && !start_edge;
      bist_we <= op_we;
      bist_addr <= op_addr;
      bist_pattern <= background;
      bist_invert <= read_delay ? expect_delay : op_invert;
      read_expect <= op_invert;
      read_delay <= read_issued && !start_edge;
      expect_delay <= read_expect;
      bist_check <= read_delay && !start_edge;
      bist_clear <= start_edge;
    end
  end

  assign mem_busy = bist_sel;

  // RESULTS
  // The TAP synchronizes done, fail and the map bit by bit, so fail and the map are loaded
  // early in the closing clear and only done changes at finish. The last check of the march
  // reaches the sticky fail bits by the third address of the clear.
  localparam logic [7:0] FAIL_LOAD_ADDRESS = 8'd4;

  logic load_fail;

  assign load_fail = ran_march && (phase == CLEAR) && (address == FAIL_LOAD_ADDRESS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
      fail_map <= '0;
    end else if (start_edge) begin
      bist_fail <= 1'b0;
      fail_map <= '0;
    end else if (load_fail) begin
      bist_fail <= |fail;
      fail_map <= fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      bist_done <= 1'b0;
    end else if (start_edge) begin
      bist_done <= 1'b0;
    end else if (finish) begin
      init_done <= 1'b1;
      if (ran_march) begin
        bist_done <= 1'b1;
      end
    end
  end

endmodule
