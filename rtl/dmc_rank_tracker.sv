module dmc_rank_tracker #(
  parameter bit RANK = 1'b0
) (
  input  logic                              clk,
  input  logic                              bank_clk,
  input  logic                              rst,
  // verilator lint_off UNUSEDSIGNAL
  input  dmc_pkg::tset_t                    tset,
  // verilator lint_on UNUSEDSIGNAL
  // verilator lint_off UNUSEDSIGNAL
  input  dmc_pkg::pick_control_t            pick,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                              ctrl_start,
  input  logic                              refresh_enable,
  input  logic                              powerdown_enable,
  input  logic                              selfrefresh_enable,
  input  logic                              clockstop_enable,
  input  logic                              dfs_drain,
  input  logic                              has_work,
  input  logic                              known_work,
  input  logic                              data_idle,
  input  logic                              mrw_request,
  input  logic [dmc_pkg::BANKS-1:0]         bank_open_next,
  input  logic [dmc_pkg::BANKS-1:0]         bank_pre_ready_next,
  input  logic [dmc_pkg::BANKS-1:0]         bank_precharged_next,
  input  logic [dmc_pkg::BANKS-1:0]         bank_has_work,
  output logic                              rank_ready_next,
  output logic                              act_ready_next,
  output logic [dmc_pkg::BANK_GROUPS-1:0]   read_ready_next,
  output logic [dmc_pkg::BANK_GROUPS-1:0]   write_ready_next,
  output logic [dmc_pkg::PAIRS-1:0]         pair_ready_next,
  output logic                              refresh_block_next,
  output logic [2:0]                        refresh_pair_next,
  output logic                              urgent_valid,
  output dmc_pkg::command_t                 urgent_command,
  output logic [dmc_pkg::BANK_BITS-1:0]     urgent_bank,
  output logic                              command_valid,
  output dmc_pkg::command_t                 command,
  output logic                              refresh_valid,
  output dmc_pkg::command_t                 refresh_command,
  output logic [dmc_pkg::BANK_BITS-1:0]     refresh_bank,
  output logic                              wck_on_next,
  output logic                              self_refresh,
  output logic                              clock_disable,
  output logic                              bank_quiet,
  output logic                              timers_busy
);

  import dmc_pkg::*;

  // pick decode
  logic       mine;
  logic       pick_act1;
  logic       pick_refresh;
  logic       pick_read;
  logic       pick_write;
  logic       pick_cas;
  logic [1:0] pick_group;

  assign mine = pick.valid & (pick.rank == RANK);
  assign pick_act1 = mine & (pick.command == CMD_ACT1);
  assign pick_refresh = mine & (pick.command == CMD_REFPB);
  assign pick_read = mine & (pick.command == CMD_RD16);
  assign pick_write = mine & (pick.command == CMD_WR16);
  assign pick_cas = pick_read | pick_write;
  assign pick_group = pick.bank[3:2];

  // activate spacing
  logic trrd_ready;
  logic pbr_ready;
  logic trrd_running;

  dmc_timer #(.WIDTH(5)) u_trrd (
    .clk        (bank_clk),
    .rst        (rst),
    .load       (pick_act1 | pick_refresh),
    .restart    (1'b0),
    .limit      (tset.trrd),
    .limit_short(tset.trrd <= 5'd2),
    .ready_next (trrd_ready),
    .running    (trrd_running)
  );

  // verilator lint_off PINCONNECTEMPTY
  dmc_timer #(.WIDTH(8)) u_tpbr2pbr (
    .clk        (bank_clk),
    .rst        (rst),
    .load       (pick_refresh),
    .restart    (1'b0),
    .limit      (tset.tpbr2pbr),
    .limit_short(tset.tpbr2pbr <= 8'd2),
    .ready_next (pbr_ready),
    .running    ()
  );

  // four-activate window, one count per recent activate
  logic [6:0] faw_count [4];
  logic [6:0] faw_next [4];
  logic [3:0] faw_load;
  logic [3:0] faw_ready;

  always_comb begin
    faw_load = '0;
    for (int t = 3; t >= 0; t--) begin
      if (faw_count[t] <= 7'd1) begin
        faw_load = 4'b0001 << t;
      end
    end
    if (!(pick_act1 | pick_refresh)) begin
      faw_load = '0;
    end
    for (int t = 0; t < 4; t++) begin
      faw_next[t] = (faw_count[t] != '0) ? faw_count[t] - 7'd1 : '0;
      if (faw_load[t]) begin
        faw_next[t] = tset.tfaw;
      end
      faw_ready[t] = faw_load[t] ? (tset.tfaw <= 7'd2) : (faw_count[t] <= 7'd3);
    end
  end

  always_ff @(posedge bank_clk) begin
    for (int t = 0; t < 4; t++) begin
      if (rst) begin
        faw_count[t] <= '0;
      end else begin
        faw_count[t] <= faw_next[t];
      end
    end
  end

  // refresh pairs
  logic [PAIRS-1:0] pair_ready;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    dmc_timer #(.WIDTH(9)) u_trfcpb (
      .clk        (bank_clk),
      .rst        (rst),
      .load       (pick_refresh & (pick.bank[2:0] == 3'(p))),
      .restart    (1'b0),
      .limit      (tset.trfcpb),
      .limit_short(tset.trfcpb <= 9'd2),
      .ready_next (pair_ready[p]),
      .running    ()
    );
  end
  // verilator lint_on PINCONNECTEMPTY

  // column spacing and turnaround
  logic [5:0] read_limit;
  logic [5:0] write_limit;
  logic       read_rank_ready;
  logic       write_rank_ready;
  logic       read_rank_running;
  logic       write_rank_running;

  always_comb begin
    read_limit = {2'b00, tset.tccd_s};
    if (pick_write && tset.twtr_s > read_limit) begin
      read_limit = tset.twtr_s;
    end
  end

  // read to write turnaround is kept per channel, since both ranks share the data bus
  assign write_limit = {2'b00, tset.tccd_s};

  dmc_timer #(.WIDTH(6)) u_read_rank (
    .clk        (bank_clk),
    .rst        (rst),
    .load       (pick_cas),
    .restart    (1'b0),
    .limit      (read_limit),
    .limit_short((tset.tccd_s <= 4'd2) & (!pick_write || tset.twtr_s <= 6'd2)),
    .ready_next (read_rank_ready),
    .running    (read_rank_running)
  );

  dmc_timer #(.WIDTH(6)) u_write_rank (
    .clk        (bank_clk),
    .rst        (rst),
    .load       (pick_cas),
    .restart    (1'b0),
    .limit      (write_limit),
    .limit_short(tset.tccd_s <= 4'd2),
    .ready_next (write_rank_ready),
    .running    (write_rank_running)
  );

  logic [BANK_GROUPS-1:0] read_group_ready;
  logic [BANK_GROUPS-1:0] write_group_ready;
  logic [5:0]             read_group_limit;
  logic [BANK_GROUPS-1:0] read_group_running;
  logic [BANK_GROUPS-1:0] write_group_running;

  always_comb begin
    read_group_limit = {1'b0, tset.tccd_l};
    if (pick_write && tset.twtr_l > read_group_limit) begin
      read_group_limit = tset.twtr_l;
    end
  end

  for (genvar g = 0; g < BANK_GROUPS; g++) begin : g_group
    dmc_timer #(.WIDTH(6)) u_read_group (
      .clk        (bank_clk),
      .rst        (rst),
      .load       (pick_cas & (pick_group == 2'(g))),
      .restart    (1'b0),
      .limit      (read_group_limit),
      .limit_short((tset.tccd_l <= 5'd2) & (!pick_write || tset.twtr_l <= 6'd2)),
      .ready_next (read_group_ready[g]),
      .running    (read_group_running[g])
    );

    dmc_timer #(.WIDTH(5)) u_write_group (
      .clk        (bank_clk),
      .rst        (rst),
      .load       (pick_cas & (pick_group == 2'(g))),
      .restart    (1'b0),
      .limit      (tset.tccd_l),
      .limit_short(tset.tccd_l <= 5'd2),
      .ready_next (write_group_ready[g]),
      .running    (write_group_running[g])
    );
  end

  // WCK sync, exit and residency timers
  logic       sync_ready;
  logic       sync_running;
  logic       command_ready;
  logic       residency_ready;
  logic [8:0] exit_limit;
  logic [6:0] residency_limit;

  dmc_timer #(.WIDTH(5)) u_twcksync (
    .clk        (bank_clk),
    .rst        (rst),
    .load       (mine & (pick.command == CMD_CASWS)),
    .restart    (1'b0),
    .limit      (tset.twcksync),
    .limit_short(tset.twcksync <= 5'd2),
    .ready_next (sync_ready),
    .running    (sync_running)
  );

  // MRW-2 is followed by 16 quiet slots, counted on the exit timer
  always_comb begin
    if (pick.command == CMD_SRX) begin
      exit_limit = tset.txsr;
    end else if (pick.command == CMD_MRW2) begin
      exit_limit = 9'd17;
    end else begin
      exit_limit = {4'b0000, tset.txp};
    end
  end

  // verilator lint_off PINCONNECTEMPTY
  dmc_timer #(.WIDTH(9)) u_exit (
    .clk        (clk),
    .rst        (rst),
    .load       (mine & ((pick.command == CMD_PDX) | (pick.command == CMD_SRX) | (pick.command == CMD_MRW2))),
    .restart    (1'b0),
    .limit      (exit_limit),
    .limit_short(exit_limit <= 9'd2),
    .ready_next (command_ready),
    .running    ()
  );

  assign residency_limit = (pick.command == CMD_SRE) ? tset.tsr : {2'b00, tset.tcspd};

  dmc_timer #(.WIDTH(7)) u_residency (
    .clk        (clk),
    .rst        (rst),
    .load       (mine & ((pick.command == CMD_PDE) | (pick.command == CMD_SRE))),
    .restart    (1'b0),
    .limit      (residency_limit),
    .limit_short(residency_limit <= 7'd2),
    .ready_next (residency_ready),
    .running    ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // spacing timers sit in the bank-state region, which stops only once every count is zero.
  // The pair refresh timers sit there too but may stop with a count left, which only delays
  // the next REFpb or ACT-1 of that pair, so that refresh in power-down does not keep the
  // region running. The refresh interval and debt stay on the free-running clock
  assign timers_busy = trrd_running | read_rank_running | write_rank_running
                     | |read_group_running | |write_group_running | sync_running
                     | (faw_count[0] != '0) | (faw_count[1] != '0) | (faw_count[2] != '0) | (faw_count[3] != '0);

  // low-power state
  logic        powered_down;
  logic        wck_on;
  logic        powered_down_next;
  logic        self_refresh_next;
  logic        dfs_refresh;
  logic        dfs_refresh_next;
  logic [11:0] idle_count;
  logic [11:0] idle_count_next;
  logic        low_power_next;

  assign wck_on_next = (mine & (pick.command == CMD_CASWS))
                     | (wck_on & ~(mine & ((pick.command == CMD_WCKSTOP) | (pick.command == CMD_PDE)
                                           | (pick.command == CMD_SRE))));
  assign powered_down_next = (mine & (pick.command == CMD_PDE)) | (powered_down & ~(mine & (pick.command == CMD_PDX)));
  assign self_refresh_next = (mine & (pick.command == CMD_SRE)) | (self_refresh & ~(mine & (pick.command == CMD_SRX)));
  assign dfs_refresh_next = (mine & (pick.command == CMD_SRE) & dfs_drain)
                          | (dfs_refresh & ~(mine & (pick.command == CMD_SRX)));
  assign low_power_next = powered_down_next | self_refresh_next;
  assign idle_count_next = has_work ? '0 : (idle_count == 12'hfff) ? idle_count : idle_count + 12'd1;

  // WCK stops twckidle slots after the last CAS or CAS-WS of the rank. The count is zero in the
  // cycle after that pick and the stop takes three more cycles to reach DFI. It sits in the
  // bank-state region, whose clock runs whenever the rank is out of power-down and
  // self-refresh, and WCK is stopped before either is entered
  logic [7:0] wck_idle;
  logic [7:0] wck_idle_next;
  logic       wck_idle_reached;

  assign wck_idle_next = (mine & (pick_cas | (pick.command == CMD_CASWS))) ? '0
                       : (wck_idle == 8'hff) ? wck_idle : wck_idle + 8'd1;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      wck_idle <= '0;
      wck_idle_reached <= 1'b0;
    end else begin
      wck_idle <= wck_idle_next;
      wck_idle_reached <= (9'(wck_idle_next) + 9'd3 >= 9'(tset.twckidle));
    end
  end

  // idle thresholds compared a cycle early, against the count that the next idle cycle will have
  logic idle_sr_reached;
  logic idle_pd_reached;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_sr_reached <= (tset.tsridle <= 12'd1);
      idle_pd_reached <= (tset.tpdidle <= 8'd1);
    end else begin
      idle_sr_reached <= has_work ? (tset.tsridle <= 12'd1) : (13'(idle_count) + 13'd2 >= 13'(tset.tsridle));
      idle_pd_reached <= has_work ? (tset.tpdidle <= 8'd1) : (13'(idle_count) + 13'd2 >= 13'(tset.tpdidle));
    end
  end

  // refresh interval and debt
  logic [11:0] interval;
  logic [11:0] interval_next;
  logic        interval_tick;
  logic [3:0]  debt;
  logic [3:0]  debt_next;
  logic [2:0]  pointer;
  logic [2:0]  pointer_next;
  logic        counting;

  assign counting = refresh_enable & ctrl_start & ~self_refresh;
  // the interval end is compared a cycle early against the next count
  logic interval_due;

  assign interval_tick = counting & interval_due;
  assign interval_next = (!counting || interval_tick) ? '0 : interval + 12'd1;

  always_comb begin
    debt_next = debt;
    if (interval_tick && debt != 4'(REFRESH_DEBT_MAX)) begin
      debt_next = debt_next + 4'd1;
    end
    if (pick_refresh && debt_next != '0) begin
      debt_next = debt_next - 4'd1;
    end
    if (mine && pick.command == CMD_SRE) begin
      debt_next = '0;
    end
  end

  assign pointer_next = pointer + 3'(pick_refresh);

  // what the rank wants next
  logic refresh_pending;
  logic refresh_urgent;
  logic self_refresh_wanted;
  logic powerdown_wanted;
  logic wck_stop_wanted;
  logic exit_wanted;
  logic any_open;
  logic all_pre_ready;
  logic all_precharged;
  logic rank_ready;

  assign refresh_pending = (debt_next != '0) & refresh_enable & ctrl_start;
  assign refresh_urgent = refresh_pending & (debt_next >= 4'(REFRESH_DEBT_URGENT));
  assign self_refresh_wanted = dfs_drain
                             | (selfrefresh_enable & ctrl_start & ~has_work & ~mrw_request
                                & idle_sr_reached);
  assign powerdown_wanted = powerdown_enable & ctrl_start & ~has_work & ~mrw_request & ~refresh_urgent
                          & ~self_refresh_wanted & idle_pd_reached;
  assign wck_stop_wanted = wck_on_next & ~known_work & wck_idle_reached;

  always_comb begin
    exit_wanted = 1'b0;
    if (powered_down_next) begin
      exit_wanted = has_work | mrw_request | refresh_urgent | self_refresh_wanted;
    end else if (self_refresh_next) begin
      exit_wanted = ~dfs_drain & (has_work | mrw_request | dfs_refresh_next);
    end
  end

  assign any_open = |bank_open_next;
  assign all_pre_ready = &(~bank_open_next | bank_pre_ready_next);
  assign all_precharged = &bank_precharged_next;
  assign rank_ready = ~low_power_next & command_ready;
  assign rank_ready_next = rank_ready;

  // flags for queue commands
  logic synced;

  assign synced = wck_on_next & sync_ready;
  assign act_ready_next = rank_ready & trrd_ready & |faw_ready & ~self_refresh_wanted & ~mrw_request;

  always_comb begin
    for (int g = 0; g < BANK_GROUPS; g++) begin
      read_ready_next[g] = rank_ready & synced & ~mrw_request & read_rank_ready & read_group_ready[g];
      write_ready_next[g] = rank_ready & synced & ~mrw_request & write_rank_ready & write_group_ready[g];
    end
  end

  // an urgent refresh holds CAS and ACT-1 to both banks of its pair, and so does an ordinary
  // one whose pair is closed and may take its REFpb, since an ACT-1 would go ahead of it.
  // The second case is registered to keep the bank state off the queue flags, so it may
  // hold a pair for one cycle too many
  logic refresh_armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_armed <= 1'b0;
    end else begin
      refresh_armed <= refresh_pending & pbr_ready & pair_ready[pointer_next]
                     & ~bank_open_next[{1'b0, pointer_next}] & ~bank_open_next[{1'b1, pointer_next}];
    end
  end

  assign pair_ready_next = pair_ready;
  assign refresh_block_next = refresh_urgent | refresh_armed;
  assign refresh_pair_next = pointer_next;

  // refresh requests
  logic       refresh_ok;
  logic       urgent_valid_next;
  command_t   urgent_command_next;
  logic [3:0] urgent_bank_next;

  // self-refresh takes over, so no new REFpb holds off its entry
  assign refresh_ok = refresh_pending & ~self_refresh_wanted & rank_ready & trrd_ready & |faw_ready & pbr_ready
                    & pair_ready[pointer_next]
                    & bank_precharged_next[{1'b0, pointer_next}] & bank_precharged_next[{1'b1, pointer_next}];

  always_comb begin
    urgent_valid_next = 1'b0;
    urgent_command_next = CMD_REFPB;
    urgent_bank_next = {1'b0, pointer_next};
    if (refresh_urgent && refresh_ok) begin
      urgent_valid_next = 1'b1;
    end else if (refresh_urgent && rank_ready) begin
      urgent_command_next = CMD_PREPB;
      if (bank_open_next[{1'b0, pointer_next}]) begin
        urgent_valid_next = bank_pre_ready_next[{1'b0, pointer_next}];
      end else begin
        urgent_bank_next = {1'b1, pointer_next};
        urgent_valid_next = bank_open_next[{1'b1, pointer_next}] & bank_pre_ready_next[{1'b1, pointer_next}];
      end
    end
  end

  // an ordinary refresh closes its pair only when no request waits for either bank and the
  // REFpb may follow
  logic       refresh_valid_next;
  command_t   refresh_command_next;
  logic [3:0] refresh_bank_next;

  always_comb begin
    refresh_valid_next = 1'b0;
    refresh_command_next = CMD_REFPB;
    refresh_bank_next = {1'b0, pointer_next};
    if (!refresh_urgent && refresh_ok) begin
      refresh_valid_next = 1'b1;
    end else if (!refresh_urgent && refresh_pending && !self_refresh_wanted && rank_ready && pbr_ready
                 && pair_ready[pointer_next]
                 && !bank_has_work[{1'b0, pointer_next}] && !bank_has_work[{1'b1, pointer_next}]) begin
      refresh_command_next = CMD_PREPB;
      if (bank_open_next[{1'b0, pointer_next}]) begin
        refresh_valid_next = bank_pre_ready_next[{1'b0, pointer_next}] & ~bank_has_work[{1'b0, pointer_next}];
      end else begin
        refresh_bank_next = {1'b1, pointer_next};
        refresh_valid_next = bank_open_next[{1'b1, pointer_next}] & bank_pre_ready_next[{1'b1, pointer_next}]
                           & ~bank_has_work[{1'b1, pointer_next}];
      end
    end
  end

  // rank commands, most pressing first
  logic     command_valid_next;
  command_t command_next;

  always_comb begin
    command_valid_next = 1'b1;
    command_next = CMD_NOP;
    if (powered_down_next && exit_wanted && residency_ready && !clock_disable) begin
      command_next = CMD_PDX;
    end else if (self_refresh_next && exit_wanted && residency_ready && !clock_disable) begin
      command_next = CMD_SRX;
    end else if (rank_ready && (self_refresh_wanted || powerdown_wanted || mrw_request) && any_open && all_pre_ready) begin
      command_next = CMD_PREAB;
    end else if (rank_ready && self_refresh_wanted && all_precharged && &pair_ready && data_idle
                 && (dfs_drain || !wck_on_next)) begin
      command_next = CMD_SRE;
    end else if (rank_ready && mrw_request && !any_open) begin
      command_next = CMD_MRW1;
    end else if (rank_ready && !wck_on_next && known_work && ctrl_start && !dfs_drain) begin
      command_next = CMD_CASWS;
    end else if (!low_power_next && wck_stop_wanted) begin
      command_next = CMD_WCKSTOP;
    end else if (rank_ready && powerdown_wanted && data_idle && !any_open && !wck_on_next) begin
      command_next = CMD_PDE;
    end else begin
      command_valid_next = 1'b0;
    end
  end

  // CK runs again from the cycle that registers an exit, even if the reason for it goes away
  logic exit_registered;

  assign exit_registered = command_valid & ((command == CMD_PDX) | (command == CMD_SRX));

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      wck_on <= 1'b0;
      powered_down <= 1'b0;
      self_refresh <= 1'b0;
      dfs_refresh <= 1'b0;
      idle_count <= '0;
      interval <= '0;
      interval_due <= (tset.trefipb <= 12'd1);
      debt <= '0;
      pointer <= '0;
      clock_disable <= 1'b0;
      bank_quiet <= 1'b0;
      urgent_valid <= 1'b0;
      urgent_command <= CMD_NOP;
      urgent_bank <= '0;
      command_valid <= 1'b0;
      command <= CMD_NOP;
      refresh_valid <= 1'b0;
      refresh_command <= CMD_NOP;
      refresh_bank <= '0;
    end else begin
      wck_on <= wck_on_next;
      powered_down <= powered_down_next;
      self_refresh <= self_refresh_next;
      dfs_refresh <= dfs_refresh_next;
      idle_count <= idle_count_next;
      interval <= interval_next;
      interval_due <= (interval_next >= tset.trefipb - 12'd1);
      debt <= debt_next;
      pointer <= pointer_next;
      clock_disable <= clockstop_enable & low_power_next & ~exit_wanted & ~exit_registered;
      bank_quiet <= low_power_next & ~exit_wanted;
      urgent_valid <= urgent_valid_next;
      urgent_command <= urgent_command_next;
      urgent_bank <= urgent_bank_next;
      command_valid <= command_valid_next;
      command <= command_next;
      refresh_valid <= refresh_valid_next;
      refresh_command <= refresh_command_next;
      refresh_bank <= refresh_bank_next;
    end
  end

endmodule
