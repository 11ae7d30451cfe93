// Reset synchronizers of every domain, the BIST start synchronizer and the scan enable.
module pfc_test_ctrl (
  input  logic clk,
  input  logic ring_clk,
  input  logic tck,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic trst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic mbist_start,        // tck domain
  output logic core_rst_n,         // rst_n in clk
  output logic core_ring_rst_n,    // ring_rst_n in clk
  output logic ring_node_rst_n,    // ring_rst_n in ring_clk
  output logic ring_core_rst_n,    // rst_n in ring_clk
  output logic tap_rst_n,          // trst_n in tck
  output logic test_enable,
  output logic bist_start          // clk domain
);

  // CLK DOMAIN
  pfc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  pfc_reset_sync u_core_ring_reset (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ring_rst_n)
  );

  pfc_sync u_start_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (mbist_start),
    .q     (bist_start)
  );

  // RING_CLK DOMAIN
  pfc_reset_sync u_ring_node_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_node_rst_n)
  );

  pfc_reset_sync u_ring_core_reset (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // TCK DOMAIN
  pfc_reset_sync u_tap_reset (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // SCAN
  assign test_enable = test_mode & scan_en;

endmodule
