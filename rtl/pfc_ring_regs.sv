// Ring register map and the clk side of the command crossing.
module pfc_ring_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,              // ring_rst_n synchronized into clk
  input  logic         test_enable,
  input  logic         cross_req,               // ring_clk domain
  input  logic         cross_write,             // held stable while cross_req is asserted
  input  logic [11:0]  cross_addr,
  input  logic [31:0]  cross_data,
  output logic         cross_ack,
  output logic [31:0]  cross_rdata,
  output logic         cfg_commit_valid,
  output logic [7:0]   cfg_commit_addr,
  output logic [255:0] cfg_commit_data,
  input  logic         cfg_commit_done_lookup,
  input  logic         cfg_commit_done_walker,
  output logic         cfg_advance,
  input  logic [7:0]   epoch,
  input  logic         sweep_busy,
  input  logic         advance_pending,
  input  logic [15:0]  parity_errors,
  output logic         cfg_rb_valid,
  output logic [10:0]  cfg_rb_addr,
  input  logic         cfg_rb_done,
  input  logic [31:0]  cfg_rb_data,
  input  logic         init_done,
  input  logic         mem_busy
);

  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_ADVANCE = 12'h009;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_PARITY = 12'h011;

  // CROSSING
  logic cross_rst_n;
  logic request;

  assign cross_rst_n = rst_n & ring_rst_n;

  pfc_sync u_req_sync (
    .clk   (clk),
    .rst_n (cross_rst_n),
    .d     (cross_req),
    .q     (request)
  );

  // Command execution is reset by rst_n alone. A ring reset drops the handshake but lets
  // a started commit finish, so both matrix copies always receive the same rows.
  logic executing;
  logic command_done;
  logic owned;      // the command in execution still belongs to a live handshake
  logic accept;

  assign accept = request && !cross_ack && !owned && !executing;

  always_ff @(posedge clk) begin
    if (!cross_rst_n) begin
      cross_ack <= 1'b0;
      owned <= 1'b0;
    end else if (accept) begin
      owned <= 1'b1;
    end else if (owned && command_done) begin
      owned <= 1'b0;
      cross_ack <= 1'b1;
    end else if (cross_ack && !request) begin
      cross_ack <= 1'b0;
    end
  end

  // MATRIX STAGING
  // Each lane has its own clock gate instead of a hold mux per bit. The gate also opens
  // during reset so that the lanes clear to zero.
  generate
    for (genvar k = 0; k < 8; k++) begin : lane
      logic        load;
      logic        lane_clk;
      logic [31:0] data;

      assign load = !rst_n || (accept && cross_write && (cross_addr == 12'(k)));

      pfc_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (!rst_n) begin
          data <= '0;
        end else begin
          data <= cross_data;
        end
      end

      assign cfg_commit_data[32*k +: 32] = data;
    end
  endgenerate

  // COMMANDS
  logic commit_lookup_seen;
  logic commit_walker_seen;
  logic commit_finishing;
  logic readback_finishing;

  assign commit_finishing = cfg_commit_valid
                            && (commit_lookup_seen || cfg_commit_done_lookup)
                            && (commit_walker_seen || cfg_commit_done_walker);
  assign readback_finishing = cfg_rb_valid && cfg_rb_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      executing <= 1'b0;
      command_done <= 1'b0;
      cfg_commit_valid <= 1'b0;
      cfg_commit_addr <= '0;
      commit_lookup_seen <= 1'b0;
      commit_walker_seen <= 1'b0;
      cfg_advance <= 1'b0;
      cfg_rb_valid <= 1'b0;
      cfg_rb_addr <= '0;
      cross_rdata <= '0;
    end else begin
      command_done <= 1'b0;
      cfg_advance <= 1'b0;

      if (accept) begin
        if (cross_write) begin
          if (cross_addr == ADDR_COMMIT) begin
            executing <= 1'b1;
            cfg_commit_valid <= 1'b1;
            cfg_commit_addr <= cross_data[7:0];
          end else begin
            cfg_advance <= (cross_addr == ADDR_ADVANCE);
            command_done <= 1'b1;
          end
        end else begin
          case (cross_addr)
            ADDR_STATUS: begin
              cross_rdata <= {20'd0, mem_busy, init_done, advance_pending, sweep_busy, epoch};
              command_done <= 1'b1;
            end

            ADDR_PARITY: begin
              cross_rdata <= {16'd0, parity_errors};
              command_done <= 1'b1;
            end

            default: begin
              executing <= 1'b1;
              cfg_rb_valid <= 1'b1;
              cfg_rb_addr <= cross_addr[10:0];
            end
          endcase
        end
      end

      if (cfg_commit_valid) begin
        commit_lookup_seen <= commit_lookup_seen || cfg_commit_done_lookup;
        commit_walker_seen <= commit_walker_seen || cfg_commit_done_walker;
      end

      if (commit_finishing) begin
        executing <= 1'b0;
        command_done <= 1'b1;
        cfg_commit_valid <= 1'b0;
        commit_lookup_seen <= 1'b0;
        commit_walker_seen <= 1'b0;
      end

      if (readback_finishing) begin
        executing <= 1'b0;
        command_done <= 1'b1;
        cfg_rb_valid <= 1'b0;
        cross_rdata <= cfg_rb_data;
      end
    end
  end

endmodule
