module dmc_clock_reset (
  input  logic mclk,
  input  logic aclk,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic mrst_n,
  input  logic arst_n,
  input  logic prst_n,

  output logic mclk_root,
  output logic aclk_root,
  output logic pclk_root,
  output logic mclk_reset,
  output logic aclk_reset,
  output logic pclk_reset,
  output logic mclk_sees_aclk_reset,
  output logic aclk_sees_mclk_reset,
  output logic pclk_sees_mclk_reset
);

  // root clock muxes
  dmc_clock_mux u_mclk_mux (
    .clk_func    (mclk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (mclk_root)
  );

  dmc_clock_mux u_aclk_mux (
    .clk_func    (aclk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (aclk_root)
  );

  dmc_clock_mux u_pclk_mux (
    .clk_func    (pclk),
    .clk_scan    (scan_clk),
    .select_scan (scan_mode),
    .clk_out     (pclk_root)
  );

  // reset synchronizers
  dmc_reset_sync u_mclk_reset_sync (
    .clk        (mclk_root),
    .reset_n_in (mrst_n),
    .scan_mode  (scan_mode),
    .reset_out  (mclk_reset)
  );

  dmc_reset_sync u_aclk_reset_sync (
    .clk        (aclk_root),
    .reset_n_in (arst_n),
    .scan_mode  (scan_mode),
    .reset_out  (aclk_reset)
  );

  dmc_reset_sync u_pclk_reset_sync (
    .clk        (pclk_root),
    .reset_n_in (prst_n),
    .scan_mode  (scan_mode),
    .reset_out  (pclk_reset)
  );

  // far domain in reset, asserted and released on the receiving clock
  dmc_sync u_aclk_reset_to_mclk (
    .clk      (mclk_root),
    .data_in  (aclk_reset),
    .data_out (mclk_sees_aclk_reset)
  );

  dmc_sync u_mclk_reset_to_aclk (
    .clk      (aclk_root),
    .data_in  (mclk_reset),
    .data_out (aclk_sees_mclk_reset)
  );

  dmc_sync u_mclk_reset_to_pclk (
    .clk      (pclk_root),
    .data_in  (mclk_reset),
    .data_out (pclk_sees_mclk_reset)
  );

endmodule
