module dmc_sched #(
  parameter int QUEUE_DEPTH = 25
) (
  input  logic        mclk,
  input  logic        aclk,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        mrst_n,
  input  logic        arst_n,
  input  logic        prst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,

  // channel 0
  input  logic        ch0_req_valid,
  output logic        ch0_req_ready,
  input  logic        ch0_req_write,
  input  logic        ch0_req_rank,
  input  logic [3:0]  ch0_req_bank,
  input  logic [17:0] ch0_req_row,
  input  logic [5:0]  ch0_req_col,
  input  logic [11:0] ch0_req_id,
  input  logic [3:0]  ch0_req_qos,
  output logic        ch0_cpl_valid,
  input  logic        ch0_cpl_ready,
  output logic [11:0] ch0_cpl_id,
  output logic        ch0_cpl_write,
  output logic        ch0_dp_valid,
  output logic        ch0_dp_write,
  output logic        ch0_dp_stale,
  output logic [11:0] ch0_dp_id,
  output logic        ch0_dp_rank,
  input  logic        ch0_dp_credit,
  output logic [13:0] ch0_dfi_address,
  output logic [1:0]  ch0_dfi_cs,
  output logic        ch0_dfi_reset_n,
  output logic        ch0_dfi_wrdata_en,
  output logic        ch0_dfi_rddata_en,
  output logic [1:0]  ch0_dfi_wck_en,
  output logic [1:0]  ch0_dfi_dram_clk_disable,
  output logic        ch0_dfi_init_start,
  output logic [1:0]  ch0_dfi_frequency,
  input  logic        ch0_dfi_init_complete,

  // channel 1
  input  logic        ch1_req_valid,
  output logic        ch1_req_ready,
  input  logic        ch1_req_write,
  input  logic        ch1_req_rank,
  input  logic [3:0]  ch1_req_bank,
  input  logic [17:0] ch1_req_row,
  input  logic [5:0]  ch1_req_col,
  input  logic [11:0] ch1_req_id,
  input  logic [3:0]  ch1_req_qos,
  output logic        ch1_cpl_valid,
  input  logic        ch1_cpl_ready,
  output logic [11:0] ch1_cpl_id,
  output logic        ch1_cpl_write,
  output logic        ch1_dp_valid,
  output logic        ch1_dp_write,
  output logic        ch1_dp_stale,
  output logic [11:0] ch1_dp_id,
  output logic        ch1_dp_rank,
  input  logic        ch1_dp_credit,
  output logic [13:0] ch1_dfi_address,
  output logic [1:0]  ch1_dfi_cs,
  output logic        ch1_dfi_reset_n,
  output logic        ch1_dfi_wrdata_en,
  output logic        ch1_dfi_rddata_en,
  output logic [1:0]  ch1_dfi_wck_en,
  output logic [1:0]  ch1_dfi_dram_clk_disable,
  output logic        ch1_dfi_init_start,
  output logic [1:0]  ch1_dfi_frequency,
  input  logic        ch1_dfi_init_complete,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // the chains are stitched in layout, which rewires these
  assign scan_out = 32'd0;

  // clocks and resets
  logic mclk_root;
  logic aclk_root;
  logic pclk_root;
  logic mclk_reset;
  logic aclk_reset;
  logic pclk_reset;
  logic mclk_sees_aclk_reset;
  logic aclk_sees_mclk_reset;
  logic pclk_sees_mclk_reset;

  dmc_clock_reset u_clock_reset (
    .mclk                 (mclk),
    .aclk                 (aclk),
    .pclk                 (pclk),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .mrst_n               (mrst_n),
    .arst_n               (arst_n),
    .prst_n               (prst_n),
    .mclk_root            (mclk_root),
    .aclk_root            (aclk_root),
    .pclk_root            (pclk_root),
    .mclk_reset           (mclk_reset),
    .aclk_reset           (aclk_reset),
    .pclk_reset           (pclk_reset),
    .mclk_sees_aclk_reset (mclk_sees_aclk_reset),
    .aclk_sees_mclk_reset (aclk_sees_mclk_reset),
    .pclk_sees_mclk_reset (pclk_sees_mclk_reset)
  );

  // APB slave
  logic        apb_request;
  logic [11:0] hold_address;
  logic [31:0] hold_data;
  logic        hold_write;
  logic        apb_acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        dfs_busy;
  logic [1:0]  active_set;

  dmc_apb_slave u_apb (
    .clk            (pclk_root),
    .rst            (pclk_reset),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .request        (apb_request),
    .hold_address   (hold_address),
    .hold_data      (hold_data),
    .hold_write     (hold_write),
    .acknowledge    (apb_acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .mclk_in_reset  (pclk_sees_mclk_reset),
    .swap_busy      (dfs_busy),
    .active_set     (active_set)
  );

  // registers in mclk
  logic        tset_access;
  logic        tset_write;
  logic [1:0]  tset_set;
  logic [4:0]  tset_index;
  logic [11:0] tset_value;
  logic [11:0] tset_read_value;
  logic        dfs_request;
  logic [1:0]  dfs_target;
  logic        ctrl_start;
  logic        ctrl_dram_reset_n;
  logic        ctrl_phy_init_start;
  logic        pol_refresh_enable;
  logic        pol_powerdown_enable;
  logic        pol_selfrefresh_enable;
  logic        pol_clockstop_enable;
  logic [3:0]  pol_urgent_qos;
  logic [5:0]  pol_wr_high;
  logic [5:0]  pol_wr_low;
  logic [9:0]  pol_wr_age;
  logic [9:0]  pol_rank_age;
  logic [9:0]  pol_pre_age;
  logic [1:0]  mrw_valid;
  logic        mrw_rank;
  logic [6:0]  mrw_addr;
  logic [7:0]  mrw_data;
  logic [1:0]  mrw_done;
  logic [1:0]  phy_init_complete;
  logic [5:0]  ch0_read_count;
  logic [5:0]  ch0_write_count;
  logic [5:0]  ch1_read_count;
  logic [5:0]  ch1_write_count;

  dmc_reg_bridge u_bridge (
    .clk                    (mclk_root),
    .rst                    (mclk_reset),
    .request                (apb_request),
    .hold_address           (hold_address),
    .hold_data              (hold_data),
    .hold_write             (hold_write),
    .acknowledge            (apb_acknowledge),
    .response_data          (response_data),
    .response_error         (response_error),
    .tset_access            (tset_access),
    .tset_write             (tset_write),
    .tset_set               (tset_set),
    .tset_index             (tset_index),
    .tset_value             (tset_value),
    .tset_read_value        (tset_read_value),
    .active_set             (active_set),
    .dfs_request            (dfs_request),
    .dfs_target             (dfs_target),
    .dfs_busy               (dfs_busy),
    .ctrl_start             (ctrl_start),
    .ctrl_dram_reset_n      (ctrl_dram_reset_n),
    .ctrl_phy_init_start    (ctrl_phy_init_start),
    .pol_refresh_enable     (pol_refresh_enable),
    .pol_powerdown_enable   (pol_powerdown_enable),
    .pol_selfrefresh_enable (pol_selfrefresh_enable),
    .pol_clockstop_enable   (pol_clockstop_enable),
    .pol_urgent_qos         (pol_urgent_qos),
    .pol_wr_high            (pol_wr_high),
    .pol_wr_low             (pol_wr_low),
    .pol_wr_age             (pol_wr_age),
    .pol_rank_age           (pol_rank_age),
    .pol_pre_age            (pol_pre_age),
    .mrw_valid              (mrw_valid),
    .mrw_rank               (mrw_rank),
    .mrw_addr               (mrw_addr),
    .mrw_data               (mrw_data),
    .mrw_done               (mrw_done),
    .phy_init_complete      (phy_init_complete),
    .ch0_read_count         (ch0_read_count),
    .ch0_write_count        (ch0_write_count),
    .ch1_read_count         (ch1_read_count),
    .ch1_write_count        (ch1_write_count)
  );

  // timing sets and frequency change
  dmc_pkg::tset_t tset_next;
  logic           tset_load;
  logic           swap_pending;
  logic           dfs_drain;
  logic [1:0]     dfs_parked;
  logic           phy_init_start;
  logic [1:0]     phy_frequency;

  dmc_timing_sets u_timing_sets (
    .clk          (mclk_root),
    .rst          (mclk_reset),
    .scan_mode    (scan_mode),
    .access       (tset_access),
    .swap_pending (swap_pending),
    .write_enable (tset_write),
    .write_set    (tset_set),
    .write_index  (tset_index),
    .write_value  (tset_value),
    .read_set     (tset_set),
    .read_index   (tset_index),
    .read_value   (tset_read_value),
    .target_set   (dfs_target),
    .tset_load    (tset_load),
    .tset_next    (tset_next),
    .active_set   (active_set)
  );

  dmc_dfs_ctrl u_dfs (
    .clk                 (mclk_root),
    .rst                 (mclk_reset),
    .request             (dfs_request),
    .target_set          (dfs_target),
    .active_set          (active_set),
    .ctrl_phy_init_start (ctrl_phy_init_start),
    .parked              (dfs_parked),
    .init_complete       (phy_init_complete),
    .busy                (dfs_busy),
    .dfs_drain           (dfs_drain),
    .phy_init_start      (phy_init_start),
    .phy_frequency       (phy_frequency),
    .swap_pending        (swap_pending),
    .tset_load           (tset_load)
  );

  // channels
  dmc_channel #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ch0 (
    .mclk                   (mclk_root),
    .aclk                   (aclk_root),
    .scan_mode              (scan_mode),
    .mclk_reset             (mclk_reset),
    .aclk_reset             (aclk_reset),
    .mclk_sees_aclk_reset   (mclk_sees_aclk_reset),
    .aclk_sees_mclk_reset   (aclk_sees_mclk_reset),
    .req_valid              (ch0_req_valid),
    .req_ready              (ch0_req_ready),
    .req_write              (ch0_req_write),
    .req_rank               (ch0_req_rank),
    .req_bank               (ch0_req_bank),
    .req_row                (ch0_req_row),
    .req_col                (ch0_req_col),
    .req_id                 (ch0_req_id),
    .req_qos                (ch0_req_qos),
    .cpl_valid              (ch0_cpl_valid),
    .cpl_ready              (ch0_cpl_ready),
    .cpl_id                 (ch0_cpl_id),
    .cpl_write              (ch0_cpl_write),
    .dp_valid               (ch0_dp_valid),
    .dp_write               (ch0_dp_write),
    .dp_stale               (ch0_dp_stale),
    .dp_id                  (ch0_dp_id),
    .dp_rank                (ch0_dp_rank),
    .dp_credit              (ch0_dp_credit),
    .dfi_address            (ch0_dfi_address),
    .dfi_cs                 (ch0_dfi_cs),
    .dfi_reset_n            (ch0_dfi_reset_n),
    .dfi_wrdata_en          (ch0_dfi_wrdata_en),
    .dfi_rddata_en          (ch0_dfi_rddata_en),
    .dfi_wck_en             (ch0_dfi_wck_en),
    .dfi_dram_clk_disable   (ch0_dfi_dram_clk_disable),
    .dfi_init_start         (ch0_dfi_init_start),
    .dfi_frequency          (ch0_dfi_frequency),
    .dfi_init_complete      (ch0_dfi_init_complete),
    .tset_next              (tset_next),
    .tset_load              (tset_load),
    .swap_pending           (swap_pending),
    .dfs_drain              (dfs_drain),
    .dfs_parked             (dfs_parked[0]),
    .phy_init_start         (phy_init_start),
    .phy_frequency          (phy_frequency),
    .phy_init_complete      (phy_init_complete[0]),
    .ctrl_start             (ctrl_start),
    .ctrl_dram_reset_n      (ctrl_dram_reset_n),
    .pol_urgent_qos         (pol_urgent_qos),
    .pol_wr_high            (pol_wr_high),
    .pol_wr_low             (pol_wr_low),
    .pol_wr_age             (pol_wr_age),
    .pol_rank_age           (pol_rank_age),
    .pol_pre_age            (pol_pre_age),
    .pol_refresh_enable     (pol_refresh_enable),
    .pol_powerdown_enable   (pol_powerdown_enable),
    .pol_selfrefresh_enable (pol_selfrefresh_enable),
    .pol_clockstop_enable   (pol_clockstop_enable),
    .mrw_valid              (mrw_valid[0]),
    .mrw_rank               (mrw_rank),
    .mrw_addr               (mrw_addr),
    .mrw_data               (mrw_data),
    .mrw_done               (mrw_done[0]),
    .read_count             (ch0_read_count),
    .write_count            (ch0_write_count)
  );

  dmc_channel #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ch1 (
    .mclk                   (mclk_root),
    .aclk                   (aclk_root),
    .scan_mode              (scan_mode),
    .mclk_reset             (mclk_reset),
    .aclk_reset             (aclk_reset),
    .mclk_sees_aclk_reset   (mclk_sees_aclk_reset),
    .aclk_sees_mclk_reset   (aclk_sees_mclk_reset),
    .req_valid              (ch1_req_valid),
    .req_ready              (ch1_req_ready),
    .req_write              (ch1_req_write),
    .req_rank               (ch1_req_rank),
    .req_bank               (ch1_req_bank),
    .req_row                (ch1_req_row),
    .req_col                (ch1_req_col),
    .req_id                 (ch1_req_id),
    .req_qos                (ch1_req_qos),
    .cpl_valid              (ch1_cpl_valid),
    .cpl_ready              (ch1_cpl_ready),
    .cpl_id                 (ch1_cpl_id),
    .cpl_write              (ch1_cpl_write),
    .dp_valid               (ch1_dp_valid),
    .dp_write               (ch1_dp_write),
    .dp_stale               (ch1_dp_stale),
    .dp_id                  (ch1_dp_id),
    .dp_rank                (ch1_dp_rank),
    .dp_credit              (ch1_dp_credit),
    .dfi_address            (ch1_dfi_address),
    .dfi_cs                 (ch1_dfi_cs),
    .dfi_reset_n            (ch1_dfi_reset_n),
    .dfi_wrdata_en          (ch1_dfi_wrdata_en),
    .dfi_rddata_en          (ch1_dfi_rddata_en),
    .dfi_wck_en             (ch1_dfi_wck_en),
    .dfi_dram_clk_disable   (ch1_dfi_dram_clk_disable),
    .dfi_init_start         (ch1_dfi_init_start),
    .dfi_frequency          (ch1_dfi_frequency),
    .dfi_init_complete      (ch1_dfi_init_complete),
    .tset_next              (tset_next),
    .tset_load              (tset_load),
    .swap_pending           (swap_pending),
    .dfs_drain              (dfs_drain),
    .dfs_parked             (dfs_parked[1]),
    .phy_init_start         (phy_init_start),
    .phy_frequency          (phy_frequency),
    .phy_init_complete      (phy_init_complete[1]),
    .ctrl_start             (ctrl_start),
    .ctrl_dram_reset_n      (ctrl_dram_reset_n),
    .pol_urgent_qos         (pol_urgent_qos),
    .pol_wr_high            (pol_wr_high),
    .pol_wr_low             (pol_wr_low),
    .pol_wr_age             (pol_wr_age),
    .pol_rank_age           (pol_rank_age),
    .pol_pre_age            (pol_pre_age),
    .pol_refresh_enable     (pol_refresh_enable),
    .pol_powerdown_enable   (pol_powerdown_enable),
    .pol_selfrefresh_enable (pol_selfrefresh_enable),
    .pol_clockstop_enable   (pol_clockstop_enable),
    .mrw_valid              (mrw_valid[1]),
    .mrw_rank               (mrw_rank),
    .mrw_addr               (mrw_addr),
    .mrw_data               (mrw_data),
    .mrw_done               (mrw_done[1]),
    .read_count             (ch1_read_count),
    .write_count            (ch1_write_count)
  );

endmodule
