// Register ring node in the ring_clk domain with the ring side of the command crossing.
module pfc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,      // ring_rst_n synchronized into ring_clk
  input  logic        clk_rst_n,       // rst_n synchronized into ring_clk
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        cross_req,
  output logic        cross_write,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_data,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        init_done,       // clk domain
  input  logic        mem_busy         // clk domain
);

  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_RETRY = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_SET_SEQUENCE = 2'd2;

  // RESETS
  logic node_rst_n;

  assign node_rst_n = ring_rst_n & clk_rst_n;

  // CLK DOMAIN STATUS
  logic init_done_ring;
  logic mem_busy_ring;
  logic cross_ack_ring;

  pfc_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (node_rst_n),
    .d     ({init_done, mem_busy, cross_ack}),
    .q     ({init_done_ring, mem_busy_ring, cross_ack_ring})
  );

  // FRAME FIELDS
  logic [1:0]  frame_status;
  logic [1:0]  frame_op;
  logic [3:0]  frame_hop;
  logic [3:0]  frame_sequence;
  logic [11:0] frame_addr;
  logic [31:0] frame_data;
  logic        for_node;

  assign frame_status = ring_in_data[63:62];
  assign frame_op = ring_in_data[61:60];
  assign frame_hop = ring_in_data[59:56];
  assign frame_sequence = ring_in_data[55:52];
  assign frame_addr = ring_in_data[43:32];
  assign frame_data = ring_in_data[31:0];
  assign for_node = ring_in_valid && (frame_status == STATUS_REQUEST) && (frame_hop == 4'd0);

  // ADDRESS DECODE
  logic write_known;
  logic read_known;

  assign write_known = (frame_addr <= 12'h009);
  assign read_known = (frame_addr == 12'h010) || (frame_addr == 12'h011) || frame_addr[11];

  // CROSSING STATE
  // The crossing is idle only when both request and synchronized acknowledge are low.
  logic        crossing_idle;
  logic        result_valid;
  logic [11:0] result_addr;
  logic [31:0] result_data;

  assign crossing_idle = !cross_req && !cross_ack_ring;

  // REQUEST DECISION
  logic [3:0] expected_sequence;
  logic       sequence_valid;
  logic       node_ready;
  logic       write_allowed;
  logic [1:0] response_status;
  logic       response_with_data;
  logic       launch;
  logic       consume_sequence;
  logic       take_result;

  assign node_ready = node_rst_n && init_done_ring;
  assign write_allowed = sequence_valid && node_ready && !mem_busy_ring && crossing_idle
                         && (frame_sequence == expected_sequence);

  always_comb begin
    response_status = STATUS_RETRY;
    response_with_data = 1'b0;
    launch = 1'b0;
    consume_sequence = 1'b0;
    take_result = 1'b0;

    if (node_rst_n) begin
      case (frame_op)
        OP_SET_SEQUENCE: begin
          response_status = STATUS_DONE;
        end

        OP_WRITE: begin
          if (write_allowed) begin
            consume_sequence = 1'b1;
            if (write_known) begin
              response_status = STATUS_DONE;
              launch = 1'b1;
            end else begin
              response_status = STATUS_ERROR;
            end
          end
        end

        OP_READ: begin
          if (!read_known) begin
            response_status = STATUS_ERROR;
          end else if (result_valid && (result_addr == frame_addr)) begin
            response_status = STATUS_DONE;
            response_with_data = 1'b1;
            take_result = 1'b1;
          end else if (crossing_idle && init_done_ring) begin
            launch = 1'b1;
          end
        end

        default: begin
          response_status = STATUS_ERROR;
        end
      endcase
    end
  end

  // SEQUENCE STATE
  // Only ring_rst_n invalidates the sequence, so a master keeps its numbering across rst_n.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      expected_sequence <= '0;
      sequence_valid <= 1'b0;
    end else if (for_node && clk_rst_n) begin
      if (frame_op == OP_SET_SEQUENCE) begin
        expected_sequence <= frame_sequence;
        sequence_valid <= 1'b1;
      end else if (consume_sequence) begin
        expected_sequence <= expected_sequence + 4'd1;
      end
    end
  end

  // CROSSING REQUEST
  // The held command is loaded only from idle and stays stable while requested.
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      cross_req <= 1'b0;
      cross_write <= 1'b0;
      cross_addr <= '0;
    end else if (for_node && launch) begin
      cross_req <= 1'b1;
      cross_write <= (frame_op == OP_WRITE);
      cross_addr <= frame_addr;
    end else if (cross_req && cross_ack_ring) begin
      cross_req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (for_node && launch) begin
      cross_data <= frame_data;
    end
  end

  // READ RESULT
  // A write that is taken releases a held result. A repeat of a read can arrive after its
  // done and launch the read again, and that result must not outlive a later write.
  logic read_returns;

  assign read_returns = cross_req && cross_ack_ring && !cross_write;

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      result_valid <= 1'b0;
      result_addr <= '0;
    end else if (read_returns) begin
      result_valid <= 1'b1;
      result_addr <= cross_addr;
    end else if (for_node && (take_result || launch)) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (read_returns) begin
      result_data <= cross_rdata;
    end
  end

  // PASS-THROUGH STAGE
  logic [63:0] response_frame;

  always_comb begin
    response_frame = ring_in_data;
    if (ring_in_valid && (frame_status == STATUS_REQUEST)) begin
      if (frame_hop != 4'd0) begin
        response_frame[59:56] = frame_hop - 4'd1;
      end else begin
        response_frame[63:62] = response_status;
        if (response_with_data) begin
          response_frame[31:0] = result_data;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_data <= response_frame;
  end

endmodule
