module dmc_channel #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic           mclk,
  input  logic           aclk,
  input  logic           scan_mode,
  input  logic           mclk_reset,
  input  logic           aclk_reset,
  input  logic           mclk_sees_aclk_reset,
  input  logic           aclk_sees_mclk_reset,

  // front end, aclk
  input  logic           req_valid,
  output logic           req_ready,
  input  logic           req_write,
  input  logic           req_rank,
  input  logic [3:0]     req_bank,
  input  logic [17:0]    req_row,
  input  logic [5:0]     req_col,
  input  logic [11:0]    req_id,
  input  logic [3:0]     req_qos,
  output logic           cpl_valid,
  input  logic           cpl_ready,
  output logic [11:0]    cpl_id,
  output logic           cpl_write,

  // data path, mclk
  output logic           dp_valid,
  output logic           dp_write,
  output logic           dp_stale,
  output logic [11:0]    dp_id,
  output logic           dp_rank,
  input  logic           dp_credit,

  // DFI, mclk
  output logic [13:0]    dfi_address,
  output logic [1:0]     dfi_cs,
  output logic           dfi_reset_n,
  output logic           dfi_wrdata_en,
  output logic           dfi_rddata_en,
  output logic [1:0]     dfi_wck_en,
  output logic [1:0]     dfi_dram_clk_disable,
  output logic           dfi_init_start,
  output logic [1:0]     dfi_frequency,
  input  logic           dfi_init_complete,

  // timing sets and frequency change
  input  dmc_pkg::tset_t tset_next,
  input  logic           tset_load,
  input  logic           swap_pending,
  input  logic           dfs_drain,
  output logic           dfs_parked,
  input  logic           phy_init_start,
  input  logic [1:0]     phy_frequency,
  output logic           phy_init_complete,

  // control and policy
  input  logic           ctrl_start,
  input  logic           ctrl_dram_reset_n,
  input  logic [3:0]     pol_urgent_qos,
  input  logic [5:0]     pol_wr_high,
  input  logic [5:0]     pol_wr_low,
  input  logic [9:0]     pol_wr_age,
  input  logic [9:0]     pol_rank_age,
  input  logic [9:0]     pol_pre_age,
  input  logic           pol_refresh_enable,
  input  logic           pol_powerdown_enable,
  input  logic           pol_selfrefresh_enable,
  input  logic           pol_clockstop_enable,
  input  logic           mrw_valid,
  input  logic           mrw_rank,
  input  logic [6:0]     mrw_addr,
  input  logic [7:0]     mrw_data,
  output logic           mrw_done,
  output logic [5:0]     read_count,
  output logic [5:0]     write_count
);

  // Fabric epoch, toggled by each fabric reset. It is cleared only when both domains are
  // in reset, so a memory restart alone drops no completion.
  logic epoch;
  logic aclk_reset_previous;

  always_ff @(posedge aclk) begin
    aclk_reset_previous <= aclk_reset;
    if (aclk_reset && aclk_sees_mclk_reset) begin
      epoch <= 1'b0;
    end else if (aclk_reset && !aclk_reset_previous) begin
      epoch <= ~epoch;
    end
  end

  // request port
  logic        request_valid;
  logic [45:0] request_word;
  logic        ingress_room;
  logic        ports_open;
  logic        ports_open_seen;

  always_ff @(posedge aclk) begin
    if (aclk_reset) begin
      request_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      request_valid <= req_valid & req_ready;
      req_ready <= ports_open_seen & ~aclk_sees_mclk_reset & ingress_room;
    end
    request_word <= {req_write, req_rank, req_bank, req_row, req_col, req_id, req_qos};
  end

  // ingress FIFO
  logic        ingress_not_empty;
  logic        ingress_read_blocked;
  logic        ingress_pop;
  logic [45:0] ingress_data;

  dmc_async_fifo #(
    .ROOM (3)
  ) u_ingress (
    .write_clk      (aclk),
    .write_reset    (aclk_reset),
    .write_enable   (request_valid),
    .write_data     (request_word),
    .write_room     (ingress_room),
    .read_clk       (mclk),
    .read_reset     (mclk_reset),
    .read_enable    (ingress_pop),
    .read_data      (ingress_data),
    .read_not_empty (ingress_not_empty),
    .read_blocked   (ingress_read_blocked)
  );

  // The mclk copy of the epoch moves only once the ingress read side has been blocked for
  // two cycles, so every word popped before a fabric reset is tagged with the old epoch.
  logic epoch_seen;
  logic ingress_epoch;
  logic ingress_blocked_previous;

  dmc_sync u_epoch_sync (
    .clk      (mclk),
    .data_in  (epoch),
    .data_out (epoch_seen)
  );

  always_ff @(posedge mclk) begin
    ingress_blocked_previous <= ingress_read_blocked;
    if (ingress_read_blocked && ingress_blocked_previous) begin
      ingress_epoch <= epoch_seen;
    end
  end

  // ports open, seen in aclk
  logic old_epoch_pending;

  always_ff @(posedge mclk) begin
    if (mclk_reset) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= ctrl_start & ~mclk_sees_aclk_reset & ~old_epoch_pending & ~ingress_read_blocked;
    end
  end

  dmc_sync u_open_sync (
    .clk      (aclk),
    .data_in  (ports_open),
    .data_out (ports_open_seen)
  );

  // channel core
  logic        completion_room;
  logic        completion_push;
  logic [45:0] completion_data;

  dmc_channel_core #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_core (
    .clk                    (mclk),
    .rst                    (mclk_reset),
    .scan_mode              (scan_mode),
    .ing_not_empty          (ingress_not_empty),
    .ing_pop                (ingress_pop),
    .ing_data               (ingress_data),
    .ing_epoch              (ingress_epoch),
    .cpl_free               (completion_room),
    .cpl_push               (completion_push),
    .cpl_data               (completion_data),
    .tset_next              (tset_next),
    .tset_load              (tset_load),
    .swap_pending           (swap_pending),
    .dfs_drain              (dfs_drain),
    .dfs_parked             (dfs_parked),
    .phy_init_start         (phy_init_start),
    .phy_frequency          (phy_frequency),
    .phy_init_complete      (phy_init_complete),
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
    .mrw_valid              (mrw_valid),
    .mrw_rank               (mrw_rank),
    .mrw_addr               (mrw_addr),
    .mrw_data               (mrw_data),
    .mrw_done               (mrw_done),
    .accept_ok              (),
    .old_epoch_pending      (old_epoch_pending),
    .read_count             (read_count),
    .write_count            (write_count),
    .dp_valid               (dp_valid),
    .dp_write               (dp_write),
    .dp_stale               (dp_stale),
    .dp_id                  (dp_id),
    .dp_rank                (dp_rank),
    .dp_credit              (dp_credit),
    .dfi_address            (dfi_address),
    .dfi_cs                 (dfi_cs),
    .dfi_reset_n            (dfi_reset_n),
    .dfi_wrdata_en          (dfi_wrdata_en),
    .dfi_rddata_en          (dfi_rddata_en),
    .dfi_wck_en             (dfi_wck_en),
    .dfi_dram_clk_disable   (dfi_dram_clk_disable),
    .dfi_init_start         (dfi_init_start),
    .dfi_frequency          (dfi_frequency),
    .dfi_init_complete      (dfi_init_complete)
  );

  // completion FIFO
  logic        completion_pop;
  logic        completion_not_empty;
  logic [45:0] completion_word;

  dmc_async_fifo #(
    .ROOM (8)
  ) u_completion (
    .write_clk      (mclk),
    .write_reset    (mclk_reset),
    .write_enable   (completion_push),
    .write_data     (completion_data),
    .write_room     (completion_room),
    .read_clk       (aclk),
    .read_reset     (aclk_reset),
    .read_enable    (completion_pop),
    .read_data      (completion_word),
    .read_not_empty (completion_not_empty),
    .read_blocked   ()
  );

  // completion port, dropping words of an old epoch
  logic        completion_flush;
  logic        completion_in_flight;
  logic        completion_keep;
  logic        skid_valid;
  logic [11:0] skid_id;
  logic        skid_write;
  logic        output_free;
  logic [1:0]  held_count;

  assign completion_keep = completion_in_flight & (completion_word[45] == epoch);
  assign output_free = ~cpl_valid | cpl_ready;
  assign held_count = {1'b0, cpl_valid} + {1'b0, skid_valid} + {1'b0, completion_in_flight};
  assign completion_pop = completion_not_empty & (held_count <= 2'd1);

  // a memory restart withdraws an offered completion without waiting for the FIFO reset
  assign completion_flush = aclk_reset | aclk_sees_mclk_reset;

  always_ff @(posedge aclk) begin
    if (completion_flush) begin
      completion_in_flight <= 1'b0;
      cpl_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      completion_in_flight <= completion_pop;
      skid_valid <= ~output_free & (skid_valid | completion_keep);
      if (output_free) begin
        cpl_valid <= skid_valid | completion_keep;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (aclk_reset) begin
      cpl_id <= 12'd0;
      cpl_write <= 1'b0;
    end else if (output_free && (skid_valid || completion_keep)) begin
      cpl_id <= skid_valid ? skid_id : completion_word[11:0];
      cpl_write <= skid_valid ? skid_write : completion_word[12];
    end
  end

  // the pop rule leaves the skid entry empty whenever a word lands, so it loads without cpl_ready
  always_ff @(posedge aclk) begin
    if (completion_keep) begin
      skid_id <= completion_word[11:0];
      skid_write <= completion_word[12];
    end
  end

endmodule
