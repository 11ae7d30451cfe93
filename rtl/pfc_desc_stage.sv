// One register stage of the descriptor pass-through bus.
module pfc_desc_stage #(
  parameter int WIDTH = 512,
  parameter int GROUPS = 8
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int GROUP_WIDTH = WIDTH / GROUPS;

  // No reset on either register, so descriptors keep moving while rst_n is asserted
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  // DATA REGISTER
  // One gate per group keeps each gated clock local to its part of the placed column.
  generate
    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic                   gated_clk;
      logic [GROUP_WIDTH-1:0] data;

      pfc_clock_gate u_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= in_data[g*GROUP_WIDTH +: GROUP_WIDTH];
      end

      assign out_data[g*GROUP_WIDTH +: GROUP_WIDTH] = data;
    end
  endgenerate

endmodule
