module dmc_channel_core #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_mode,
  input  logic                        ing_not_empty,
  output logic                        ing_pop,
  input  logic [45:0]                 ing_data,
  input  logic                        ing_epoch,
  input  logic                        cpl_free,
  output logic                        cpl_push,
  output logic [45:0]                 cpl_data,
  input  dmc_pkg::tset_t              tset_next,
  input  logic                        tset_load,
  input  logic                        swap_pending,
  input  logic                        dfs_drain,
  output logic                        dfs_parked,
  input  logic                        phy_init_start,
  input  logic [1:0]                  phy_frequency,
  output logic                        phy_init_complete,
  input  logic                        ctrl_start,
  input  logic                        ctrl_dram_reset_n,
  input  logic [3:0]                  pol_urgent_qos,
  input  logic [5:0]                  pol_wr_high,
  input  logic [5:0]                  pol_wr_low,
  input  logic [9:0]                  pol_wr_age,
  input  logic [9:0]                  pol_rank_age,
  input  logic [9:0]                  pol_pre_age,
  input  logic                        pol_refresh_enable,
  input  logic                        pol_powerdown_enable,
  input  logic                        pol_selfrefresh_enable,
  input  logic                        pol_clockstop_enable,
  input  logic                        mrw_valid,
  input  logic                        mrw_rank,
  input  logic [6:0]                  mrw_addr,
  input  logic [7:0]                  mrw_data,
  output logic                        mrw_done,
  output logic                        accept_ok,
  output logic                        old_epoch_pending,
  output logic [5:0]                  read_count,
  output logic [5:0]                  write_count,
  output logic                        dp_valid,
  output logic                        dp_write,
  output logic                        dp_stale,
  output logic [11:0]                 dp_id,
  output logic                        dp_rank,
  input  logic                        dp_credit,
  output logic [13:0]                 dfi_address,
  output logic [1:0]                  dfi_cs,
  output logic                        dfi_reset_n,
  output logic                        dfi_wrdata_en,
  output logic                        dfi_rddata_en,
  output logic [1:0]                  dfi_wck_en,
  output logic [1:0]                  dfi_dram_clk_disable,
  output logic                        dfi_init_start,
  output logic [1:0]                  dfi_frequency,
  input  logic                        dfi_init_complete
);

  import dmc_pkg::*;

  localparam int SLOTS = 2 * BANKS;

  // regional clock gates
  logic rank0_clk;
  logic rank1_clk;
  logic queue_clk;
  logic rank0_gate_enable;
  logic rank1_gate_enable;
  logic queue_gate_enable;
  logic rank0_gate_next;
  logic rank1_gate_next;
  logic queue_gate_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      rank0_gate_enable <= 1'b1;
      rank1_gate_enable <= 1'b1;
      queue_gate_enable <= 1'b1;
    end else begin
      rank0_gate_enable <= rank0_gate_next;
      rank1_gate_enable <= rank1_gate_next;
      queue_gate_enable <= queue_gate_next;
    end
  end

  dmc_clock_gate u_rank0_gate (
    .clk         (clk),
    .enable      (rank0_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (rank0_clk)
  );

  dmc_clock_gate u_rank1_gate (
    .clk         (clk),
    .enable      (rank1_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (rank1_clk)
  );

  dmc_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (queue_clk)
  );

  // active timing set, held in the rank 0 bank-state region
  tset_t tset;

  always_ff @(posedge rank0_clk) begin
    if (rst) begin
      tset <= TSET_RESET;
    end else if (tset_load) begin
      tset <= tset_next;
    end
  end

  // registered pick and its decode
  pick_t                  pick;
  pick_t                  pick_next;
  logic [QUEUE_DEPTH-1:0] pick_read_cas;
  logic [QUEUE_DEPTH-1:0] pick_write_cas;
  logic [4:0]             pick_read_index;
  logic [4:0]             pick_write_index;

  // pick replicas, each placed in the region that it serves
  // a copy in a gated region keeps the last pick before its region stopped. That pick never
  // addresses the region (no entry is valid, or the rank is in power-down or self-refresh)
  pick_t         read_queue_pick [2];
  pick_t         write_queue_pick [2];
  pick_control_t tracker_pick [2];

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      read_queue_pick[0] <= PICK_IDLE;
      read_queue_pick[1] <= PICK_IDLE;
      write_queue_pick[0] <= PICK_IDLE;
      write_queue_pick[1] <= PICK_IDLE;
    end else begin
      read_queue_pick[0] <= pick_next;
      read_queue_pick[1] <= pick_next;
      write_queue_pick[0] <= pick_next;
      write_queue_pick[1] <= pick_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (rst) begin
        tracker_pick[r] <= '0;
      end else begin
        tracker_pick[r] <= pick_control(pick_next);
      end
    end
  end

  // fabric epoch changes
  // every request already popped when the epoch moves is marked stale and keeps the mark
  logic epoch_last;
  logic mark_stale;

  always_ff @(posedge clk) begin
    epoch_last <= ing_epoch;
  end

  assign mark_stale = ing_epoch ^ epoch_last;

  // edge 0 reads the ingress FIFO, edge 1 loads the request register
  logic     popped;
  logic     request_valid;
  // verilator lint_off UNUSEDSIGNAL
  request_t request;
  logic     request_epoch;
  logic     request_stale;
  logic     read_request_valid;
  logic     write_request_valid;
  request_t read_request;
  request_t write_request;
  request_t read_match_request [2];
  request_t write_match_request [2];
  logic [SLOTS-1:0] read_request_slot;
  logic [SLOTS-1:0] write_request_slot;
  request_t incoming;
  // verilator lint_on UNUSEDSIGNAL
  logic [SLOTS-1:0] request_slot;

  assign incoming = ing_data;

  assign ing_pop = ing_not_empty & accept_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= 1'b0;
    end else begin
      popped <= ing_pop;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      read_request_valid <= 1'b0;
      write_request_valid <= 1'b0;
    end else begin
      request_valid <= popped;
      read_request_valid <= popped;
      write_request_valid <= popped;
    end
    if (popped) begin
      request <= ing_data;
      read_request <= ing_data;
      write_request <= ing_data;
      request_slot <= SLOTS'(1) << {incoming.rank, incoming.bank};
      read_match_request[0] <= ing_data;
      read_match_request[1] <= ing_data;
      write_match_request[0] <= ing_data;
      write_match_request[1] <= ing_data;
      read_request_slot <= SLOTS'(1) << {incoming.rank, incoming.bank};
      write_request_slot <= SLOTS'(1) << {incoming.rank, incoming.bank};
      request_epoch <= ing_epoch;
      request_stale <= mark_stale;
    end
  end

  // open-row lookup against the bank state after the current pick, with an
  // ACT-1 in the pick register compared apart to keep it off the row lookup
  logic [BANKS-1:0]    bank_open_next [2];
  logic [ROW_BITS-1:0] bank_row [2][BANKS];
  logic                request_open;
  logic                request_hit;
  logic                request_activated;
  logic                request_urgent;

  // the bank is selected by a one-hot copy of the request's rank and bank, to keep the
  // row lookup off the request register's own fan-out
  logic [ROW_BITS-1:0] request_bank_row;

  always_comb begin
    request_open = |(request_slot & {bank_open_next[1], bank_open_next[0]});
    request_bank_row = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      request_bank_row = request_bank_row | ({ROW_BITS{request_slot[slot]}} & bank_row[slot / BANKS][slot % BANKS]);
    end
  end

  assign request_activated = pick.valid & (pick.command == CMD_ACT1) & (pick.rank == request.rank)
                           & (pick.bank == request.bank);
  assign request_hit = request_open & (request_activated ? (pick.row == request.row)
                                                         : (request_bank_row == request.row));
  assign request_urgent = (request.qos >= pol_urgent_qos);

  // queues
  logic                   read_match_valid;
  logic [4:0]             read_match_index;
  logic                   write_match_valid;
  logic [4:0]             write_match_index;
  logic [SLOTS-1:0]       cas_bank_ok;
  logic [SLOTS-1:0]       act_bank_ok;
  logic [SLOTS-1:0]       pre_bank_ok;
  logic [2*BANK_GROUPS-1:0] read_group_ok;
  logic [2*BANK_GROUPS-1:0] write_group_ok;
  logic [1:0]             act_rank_ok;
  logic [1:0]             pre_rank_ok;
  logic [1:0]             write_act_rank_ok;
  logic [1:0]             write_pre_rank_ok;
  logic [1:0]             refresh_block;
  logic [2:0]             refresh_pair [2];
  logic                   drain;
  logic                   drain_next;
  logic [5:0]             read_count_next;
  logic [5:0]             write_count_next;
  logic                   age_mark;
  logic [QUEUE_DEPTH-1:0] read_cas_flag;
  logic [QUEUE_DEPTH-1:0] read_act_flag;
  logic [QUEUE_DEPTH-1:0] read_pre_flag;
  logic [QUEUE_DEPTH-1:0] read_precedence [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] read_rank;
  logic [BANK_BITS-1:0]   read_bank [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] read_late_rank;
  logic [BANK_BITS-1:0]   read_late_bank [QUEUE_DEPTH];
  logic [ROW_BITS-1:0]    read_row [QUEUE_DEPTH];
  logic [COL_BITS-1:0]    read_col [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] write_cas_flag;
  logic [QUEUE_DEPTH-1:0] write_act_flag;
  logic [QUEUE_DEPTH-1:0] write_pre_flag;
  logic [QUEUE_DEPTH-1:0] write_precedence [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] write_rank;
  logic [BANK_BITS-1:0]   write_bank [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] write_late_rank;
  logic [BANK_BITS-1:0]   write_late_bank [QUEUE_DEPTH];
  logic [ROW_BITS-1:0]    write_row [QUEUE_DEPTH];
  logic [COL_BITS-1:0]    write_col [QUEUE_DEPTH];
  logic [SLOTS-1:0]       read_has_hit;
  logic [SLOTS-1:0]       read_has_miss;
  logic [SLOTS-1:0]       write_has_hit;
  logic [SLOTS-1:0]       write_has_miss;
  logic [1:0]             read_rank_work;
  logic [1:0]             write_rank_work;
  logic [1:0]             read_rank_ready_work;
  logic [1:0]             write_rank_ready_work;
  logic                   read_waiting;
  logic                   write_waiting;
  logic                   read_stale_pending;
  logic                   write_stale_pending;
  logic                   read_pick_stale;
  logic                   write_pick_stale;
  logic                   read_payload_epoch;
  logic [ID_BITS-1:0]     read_payload_id;
  logic                   write_payload_epoch;
  logic [ID_BITS-1:0]     write_payload_id;

  dmc_request_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .WRITE_QUEUE (1'b0)
  ) u_read_queue (
    .clk               (queue_clk),
    .rst               (rst),
    .request_valid     (read_request_valid),
    .request           (read_request),
    .match_request     (read_match_request),
    .request_slot      (read_request_slot),
    .request_epoch     (request_epoch),
    .request_stale     (request_stale),
    .mark_stale        (mark_stale),
    .request_hit       (request_hit),
    .request_open      (request_open),
    .request_urgent    (request_urgent),
    .other_match_valid (write_match_valid),
    .other_match_index (write_match_index),
    .match_valid       (read_match_valid),
    .match_index       (read_match_index),
    .pick              (read_queue_pick),
    .pick_cas          (pick_read_cas),
    .other_cas_valid   (|pick_write_cas),
    .other_cas_index   (pick_write_index),
    .pick_cas_index    (pick_read_index),
    .cas_bank_ok       (cas_bank_ok),
    .cas_group_ok      (read_group_ok),
    .act_bank_ok       (act_bank_ok),
    .act_rank_ok       (act_rank_ok),
    .pre_bank_ok       (pre_bank_ok),
    .pre_rank_ok       (pre_rank_ok),
    .refresh_block     (refresh_block),
    .refresh_pair      (refresh_pair),
    .drain             (drain_next),
    .age_mark          (1'b0),
    .cas_flag          (read_cas_flag),
    .act_flag          (read_act_flag),
    .pre_flag          (read_pre_flag),
    .precedence        (read_precedence),
    .entry_rank        (read_rank),
    .entry_bank        (read_bank),
    .late_rank         (read_late_rank),
    .late_bank         (read_late_bank),
    .entry_row         (read_row),
    .entry_col         (read_col),
    .count             (read_count),
    .count_next        (read_count_next),
    .bank_hit          (read_has_hit),
    .bank_miss         (read_has_miss),
    .rank_work         (read_rank_work),
    .rank_ready_work   (read_rank_ready_work),
    .waiting           (read_waiting),
    .stale_pending     (read_stale_pending),
    .pick_stale        (read_pick_stale),
    .payload_epoch     (read_payload_epoch),
    .payload_id        (read_payload_id)
  );

  dmc_request_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .WRITE_QUEUE (1'b1)
  ) u_write_queue (
    .clk               (queue_clk),
    .rst               (rst),
    .request_valid     (write_request_valid),
    .request           (write_request),
    .match_request     (write_match_request),
    .request_slot      (write_request_slot),
    .request_epoch     (request_epoch),
    .request_stale     (request_stale),
    .mark_stale        (mark_stale),
    .request_hit       (request_hit),
    .request_open      (request_open),
    .request_urgent    (request_urgent),
    .other_match_valid (read_match_valid),
    .other_match_index (read_match_index),
    .match_valid       (write_match_valid),
    .match_index       (write_match_index),
    .pick              (write_queue_pick),
    .pick_cas          (pick_write_cas),
    .other_cas_valid   (|pick_read_cas),
    .other_cas_index   (pick_read_index),
    .pick_cas_index    (pick_write_index),
    .cas_bank_ok       (cas_bank_ok),
    .cas_group_ok      (write_group_ok),
    .act_bank_ok       (act_bank_ok),
    .act_rank_ok       (write_act_rank_ok),
    .pre_bank_ok       (pre_bank_ok),
    .pre_rank_ok       (write_pre_rank_ok),
    .refresh_block     (refresh_block),
    .refresh_pair      (refresh_pair),
    .drain             (drain_next),
    .age_mark          (age_mark),
    .cas_flag          (write_cas_flag),
    .act_flag          (write_act_flag),
    .pre_flag          (write_pre_flag),
    .precedence        (write_precedence),
    .entry_rank        (write_rank),
    .entry_bank        (write_bank),
    .late_rank         (write_late_rank),
    .late_bank         (write_late_bank),
    .entry_row         (write_row),
    .entry_col         (write_col),
    .count             (write_count),
    .count_next        (write_count_next),
    .bank_hit          (write_has_hit),
    .bank_miss         (write_has_miss),
    .rank_work         (write_rank_work),
    .rank_ready_work   (write_rank_ready_work),
    .waiting           (write_waiting),
    .stale_pending     (write_stale_pending),
    .pick_stale        (write_pick_stale),
    .payload_epoch     (write_payload_epoch),
    .payload_id        (write_payload_id)
  );

  // a pop needs a free entry in each queue beyond the requests still in the pipeline. The
  // check is registered, so the pop of its own cycle counts as in flight
  logic [6:0] in_flight;

  assign in_flight = 7'(popped) + 7'(request_valid) + 7'(ing_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_ok <= 1'b0;
    end else begin
      accept_ok <= (7'(read_count) + in_flight <= 7'(QUEUE_DEPTH - 1))
                 & (7'(write_count) + in_flight <= 7'(QUEUE_DEPTH - 1));
    end
  end

  // bank state, one region per rank
  logic [BANKS-1:0] bank_cas_ready_next [2];
  logic [BANKS-1:0] bank_pre_ready_next [2];
  logic [BANKS-1:0] bank_precharged_next [2];
  logic [BANKS-1:0] bank_aged [2];
  logic [1:0]       bank_busy;
  logic [SLOTS-1:0] has_miss;
  logic [SLOTS-1:0] hit_holds_row;
  logic [SLOTS-1:0] bank_has_work;

  // during a drain only the entries that may take their CAS hold a row open or wait for its
  // precharge. A read held for a write is always matched by that younger write on its row and
  // bank, so the write queue alone tells both
  assign has_miss = drain ? write_has_miss : read_has_miss | write_has_miss;
  assign hit_holds_row = drain_next ? write_has_hit : read_has_hit | write_has_hit;
  assign bank_has_work = read_has_hit | read_has_miss | write_has_hit | write_has_miss;

  dmc_bank_state #(.RANK(1'b0)) u_rank0_banks (
    .clk             (rank0_clk),
    .rst             (rst),
    .trcd            (tset.trcd),
    .trp             (tset.trp),
    .tras            (tset.tras),
    .twr             (tset.twr),
    .trtp            (tset.trtp),
    .pick_next       (pick_next),
    .has_miss        (has_miss[BANKS-1:0]),
    .pre_age_limit   (pol_pre_age),
    .open_next       (bank_open_next[0]),
    .row             (bank_row[0]),
    .cas_ready_next  (bank_cas_ready_next[0]),
    .pre_ready_next  (bank_pre_ready_next[0]),
    .precharged_next (bank_precharged_next[0]),
    .aged            (bank_aged[0]),
    .busy            (bank_busy[0])
  );

  dmc_bank_state #(.RANK(1'b1)) u_rank1_banks (
    .clk             (rank1_clk),
    .rst             (rst),
    .trcd            (tset.trcd),
    .trp             (tset.trp),
    .tras            (tset.tras),
    .twr             (tset.twr),
    .trtp            (tset.trtp),
    .pick_next       (pick_next),
    .has_miss        (has_miss[SLOTS-1:BANKS]),
    .pre_age_limit   (pol_pre_age),
    .open_next       (bank_open_next[1]),
    .row             (bank_row[1]),
    .cas_ready_next  (bank_cas_ready_next[1]),
    .pre_ready_next  (bank_pre_ready_next[1]),
    .precharged_next (bank_precharged_next[1]),
    .aged            (bank_aged[1]),
    .busy            (bank_busy[1])
  );

  // MRW from the register interface
  logic       mrw_pending;
  logic       mrw_target;
  logic [6:0] mrw_address;
  logic [7:0] mrw_value;
  logic       mrw_in_flight;

  assign mrw_in_flight = pick.valid & ((pick.command == CMD_MRW1) | (pick.command == CMD_MRW2));

  always_ff @(posedge clk) begin
    if (rst) begin
      mrw_pending <= 1'b0;
      mrw_target <= 1'b0;
      mrw_address <= '0;
      mrw_value <= '0;
      mrw_done <= 1'b0;
    end else begin
      mrw_done <= pick.valid & (pick.command == CMD_MRW2);
      if (pick.valid && pick.command == CMD_MRW2) begin
        mrw_pending <= 1'b0;
      end else if (mrw_valid && !mrw_pending) begin
        mrw_pending <= 1'b1;
        mrw_target <= mrw_rank;
        mrw_address <= mrw_addr;
        mrw_value <= mrw_data;
      end
    end
  end

  // rank trackers
  logic                   rank_has_work [2];
  logic                   data_idle;
  logic                   act_ready_next [2];
  logic [BANK_GROUPS-1:0] read_ready_next [2];
  logic [BANK_GROUPS-1:0] write_ready_next [2];
  logic [PAIRS-1:0]       pair_ready_next [2];
  logic [1:0]             urgent_valid;
  command_t               urgent_command [2];
  logic [BANK_BITS-1:0]   urgent_bank [2];
  logic [1:0]             command_valid;
  command_t               command [2];
  logic [1:0]             refresh_valid;
  command_t               refresh_command [2];
  logic [BANK_BITS-1:0]   refresh_bank [2];
  logic                   rank_ready_next [2];
  logic [1:0]             wck_on_next;
  logic [1:0]             clock_disable;
  logic [1:0]             bank_quiet;
  logic [1:0]             self_refresh;
  logic [1:0]             tracker_busy;
  logic [1:0]             rank_clk;

  assign rank_clk = {rank1_clk, rank0_clk};

  // work of unknown rank in the ingress FIFO and the pipeline counts for both ranks, except for
  // WCK sync and stop, which follow only the requests known to be for the rank
  logic rank_known_work [2];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (rst) begin
        rank_has_work[r] <= 1'b0;
        rank_known_work[r] <= 1'b0;
      end else begin
        rank_has_work[r] <= read_rank_work[r] | write_rank_work[r] | ing_not_empty | popped | request_valid;
        rank_known_work[r] <= read_rank_work[r] | write_rank_work[r] | (popped & (incoming.rank == 1'(r)))
                            | (request_valid & (request.rank == 1'(r)));
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_rank
    dmc_rank_tracker #(.RANK(1'(r))) u_tracker (
      .clk                  (clk),
      .bank_clk             (rank_clk[r]),
      .rst                  (rst),
      .tset                 (tset),
      .pick                 (tracker_pick[r]),
      .ctrl_start           (ctrl_start),
      .refresh_enable       (pol_refresh_enable),
      .powerdown_enable     (pol_powerdown_enable),
      .selfrefresh_enable   (pol_selfrefresh_enable),
      .clockstop_enable     (pol_clockstop_enable),
      .dfs_drain            (dfs_drain),
      .has_work             (rank_has_work[r]),
      .known_work           (rank_known_work[r]),
      .data_idle            (data_idle),
      .mrw_request          (mrw_pending & (mrw_target == 1'(r)) & ~mrw_in_flight),
      .bank_open_next       (bank_open_next[r]),
      .bank_pre_ready_next  (bank_pre_ready_next[r]),
      .bank_precharged_next (bank_precharged_next[r]),
      .bank_has_work        (bank_has_work[r*BANKS +: BANKS]),
      .rank_ready_next      (rank_ready_next[r]),
      .act_ready_next       (act_ready_next[r]),
      .read_ready_next      (read_ready_next[r]),
      .write_ready_next     (write_ready_next[r]),
      .pair_ready_next      (pair_ready_next[r]),
      .refresh_block_next   (refresh_block[r]),
      .refresh_pair_next    (refresh_pair[r]),
      .urgent_valid         (urgent_valid[r]),
      .urgent_command       (urgent_command[r]),
      .urgent_bank          (urgent_bank[r]),
      .command_valid        (command_valid[r]),
      .command              (command[r]),
      .refresh_valid        (refresh_valid[r]),
      .refresh_command      (refresh_command[r]),
      .refresh_bank         (refresh_bank[r]),
      .wck_on_next          (wck_on_next[r]),
      .self_refresh         (self_refresh[r]),
      .clock_disable        (clock_disable[r]),
      .bank_quiet           (bank_quiet[r]),
      .timers_busy          (tracker_busy[r])
    );
  end

  // rank switch gap and rank age limit
  logic       last_rank;
  logic       last_rank_next;
  logic       switch_gap_ready;
  logic [9:0] rank_wait;
  logic [9:0] rank_wait_next;
  logic       rank_hold_next;
  logic [1:0] switch_ok_next;
  logic [1:0] rank_ready_work;

  assign rank_ready_work = read_rank_ready_work | write_rank_ready_work;
  assign last_rank_next = pick.is_cas ? pick.rank : last_rank;

  // verilator lint_off PINCONNECTEMPTY
  dmc_timer #(.WIDTH(4)) u_rank_switch (
    .clk        (clk),
    .rst        (rst),
    .load       (pick.is_cas),
    .restart    (1'b0),
    .limit      (tset.trank),
    .limit_short(tset.trank <= 4'd2),
    .ready_next (switch_gap_ready),
    .running    ()
  );
  // verilator lint_on PINCONNECTEMPTY

  always_comb begin
    rank_wait_next = rank_wait;
    if (last_rank_next != last_rank || !rank_ready_work[~last_rank_next]) begin
      rank_wait_next = '0;
    end else if (rank_wait != 10'h3ff) begin
      rank_wait_next = rank_wait + 10'd1;
    end
  end

  // the age limit is compared a cycle early against the wait that the next cycle will count
  logic rank_age_reached;

  assign rank_hold_next = rank_ready_work[~last_rank_next]
                        & ((last_rank_next != last_rank) ? (pol_rank_age == '0) : rank_age_reached);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      if (last_rank_next == 1'(r)) begin
        switch_ok_next[r] = ~rank_hold_next;
      end else begin
        switch_ok_next[r] = switch_gap_ready;
      end
    end
  end

  // read to write turnaround on the shared data bus, whatever the ranks
  logic write_bus_ready;

  // verilator lint_off PINCONNECTEMPTY
  dmc_timer #(.WIDTH(6)) u_read_to_write (
    .clk        (clk),
    .rst        (rst),
    .load       (pick.is_cas & ~pick.write),
    .restart    (1'b0),
    .limit      (tset.trtw),
    .limit_short(tset.trtw <= 6'd2),
    .ready_next (write_bus_ready),
    .running    ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // rank switch and drain state follows the queue contents and is all at rest when the queue
  // region stops, so it sits in that region
  always_ff @(posedge queue_clk) begin
    if (rst) begin
      last_rank <= 1'b0;
      rank_wait <= '0;
      rank_age_reached <= (pol_rank_age <= 10'd1);
    end else begin
      last_rank <= last_rank_next;
      rank_wait <= rank_wait_next;
      rank_age_reached <= (11'(rank_wait_next) + 11'd1 >= 11'(pol_rank_age));
    end
  end

  // write drain
  logic [9:0] write_wait;

  // watermarks are compared against the next count and registered beside it
  logic write_at_high;
  logic write_above_low;
  logic read_empty;

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      write_at_high <= (pol_wr_high == '0);
      write_above_low <= 1'b0;
      read_empty <= 1'b1;
    end else begin
      write_at_high <= (write_count_next >= pol_wr_high);
      write_above_low <= (write_count_next > pol_wr_low);
      read_empty <= (read_count_next == '0);
    end
  end

  assign drain_next = (write_count != '0)
                    & (write_at_high | read_waiting | write_waiting | read_empty | (drain & write_above_low));
  assign age_mark = ~drain & (write_count != '0) & (write_wait >= pol_wr_age);

  always_ff @(posedge queue_clk) begin
    if (rst) begin
      drain <= 1'b0;
      write_wait <= '0;
    end else begin
      drain <= drain_next;
      if (drain || write_count == '0) begin
        write_wait <= '0;
      end else if (write_wait != 10'h3ff) begin
        write_wait <= write_wait + 10'd1;
      end
    end
  end

  // readiness for the next pick, split into bank terms and rank or group terms
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        cas_bank_ok[r*BANKS+b] = bank_cas_ready_next[r][b] & ~bank_aged[r][b];
        act_bank_ok[r*BANKS+b] = bank_precharged_next[r][b] & pair_ready_next[r][b%PAIRS];
        pre_bank_ok[r*BANKS+b] = bank_pre_ready_next[r][b] & (~hit_holds_row[r*BANKS+b] | bank_aged[r][b]);
      end
      for (int g = 0; g < BANK_GROUPS; g++) begin
        read_group_ok[r*BANK_GROUPS+g] = read_ready_next[r][g] & switch_ok_next[r] & ~dfs_drain;
        write_group_ok[r*BANK_GROUPS+g] = write_ready_next[r][g] & switch_ok_next[r] & write_bus_ready & ~dfs_drain;
      end
      act_rank_ok[r] = act_ready_next[r] & ~dfs_drain;
      pre_rank_ok[r] = rank_ready_next[r];
      write_act_rank_ok[r] = act_ready_next[r] & ~dfs_drain & drain_next;
      write_pre_rank_ok[r] = rank_ready_next[r] & drain_next;
    end
  end

  // CAS only against a descriptor credit and completion space
  logic credit_ready_next;
  logic cpl_space;
  logic cas_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_space <= 1'b0;
      cas_enable <= 1'b0;
    end else begin
      cpl_space <= cpl_free;
      cas_enable <= credit_ready_next & cpl_space;
    end
  end

  // picker
  dmc_picker #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_picker (
    .clk            (clk),
    .queue_clk      (queue_clk),
    .rst            (rst),
    .read_cas_flag  (read_cas_flag),
    .read_act_flag  (read_act_flag),
    .read_pre_flag  (read_pre_flag),
    .read_precedence  (read_precedence),
    .read_rank      (read_rank),
    .read_bank      (read_bank),
    .read_late_rank (read_late_rank),
    .read_late_bank (read_late_bank),
    .read_row       (read_row),
    .read_col       (read_col),
    .write_cas_flag (write_cas_flag),
    .write_act_flag (write_act_flag),
    .write_pre_flag (write_pre_flag),
    .write_precedence (write_precedence),
    .write_rank     (write_rank),
    .write_bank     (write_bank),
    .write_late_rank (write_late_rank),
    .write_late_bank (write_late_bank),
    .write_row      (write_row),
    .write_col      (write_col),
    .urgent_valid   (urgent_valid),
    .urgent_command (urgent_command),
    .urgent_bank    (urgent_bank),
    .command_valid  (command_valid),
    .command        (command),
    .refresh_valid   (refresh_valid),
    .refresh_command (refresh_command),
    .refresh_bank    (refresh_bank),
    .cas_enable     (cas_enable),
    .write_first    (drain),
    .pick           (pick),
    .pick_next      (pick_next),
    .pick_read_cas  (pick_read_cas),
    .pick_write_cas (pick_write_cas)
  );

  // completions and descriptors
  logic               done_valid;
  logic               done_write;
  logic               done_rank;
  logic               done_stale;
  logic               completion_stale;
  logic [ID_BITS-1:0] done_id;
  logic               completion_busy;
  logic               descriptor_busy;

  dmc_completion_port u_completion (
    .clk         (clk),
    .rst         (rst),
    .cas_picked  (pick.is_cas),
    .cas_write   (pick.write),
    .cas_rank    (pick.rank),
    .mark_stale  (mark_stale),
    .read_stale  (read_pick_stale),
    .write_stale (write_pick_stale),
    .read_epoch  (read_payload_epoch),
    .read_id     (read_payload_id),
    .write_epoch (write_payload_epoch),
    .write_id    (write_payload_id),
    .done_valid  (done_valid),
    .done_write  (done_write),
    .done_rank   (done_rank),
    .done_stale    (done_stale),
    .done_id       (done_id),
    .busy          (completion_busy),
    .stale_pending (completion_stale),
    .cpl_push    (cpl_push),
    .cpl_data    (cpl_data)
  );

  dmc_dp_port u_descriptor (
    .clk               (clk),
    .rst               (rst),
    .cas_picked        (pick.is_cas),
    .done_valid        (done_valid),
    .done_write        (done_write),
    .done_rank         (done_rank),
    .done_stale        (done_stale),
    .done_id           (done_id),
    .credit            (dp_credit),
    .credit_ready_next (credit_ready_next),
    .busy              (descriptor_busy),
    .dp_valid          (dp_valid),
    .dp_write          (dp_write),
    .dp_stale          (dp_stale),
    .dp_id             (dp_id),
    .dp_rank           (dp_rank)
  );

  // ports stay closed while a stale request is anywhere between the request register and the completion
  always_ff @(posedge clk) begin
    if (rst) begin
      old_epoch_pending <= 1'b0;
    end else begin
      old_epoch_pending <= mark_stale | (request_valid & request_stale) | read_stale_pending | write_stale_pending
                         | completion_stale;
    end
  end

  // DFI
  dmc_dfi_encoder u_dfi (
    .clk                  (clk),
    .rst                  (rst),
    .pick                 (pick),
    .mrw_addr             (mrw_address),
    .mrw_data             (mrw_value),
    .read_latency         (tset.rl),
    .write_latency        (tset.wl),
    .dram_reset_n         (ctrl_dram_reset_n),
    .wck_on               (wck_on_next),
    .clock_disable        (clock_disable),
    .phy_init_start       (phy_init_start),
    .phy_frequency        (phy_frequency),
    .data_idle            (data_idle),
    .dfi_address          (dfi_address),
    .dfi_cs               (dfi_cs),
    .dfi_reset_n          (dfi_reset_n),
    .dfi_wrdata_en        (dfi_wrdata_en),
    .dfi_rddata_en        (dfi_rddata_en),
    .dfi_wck_en           (dfi_wck_en),
    .dfi_dram_clk_disable (dfi_dram_clk_disable),
    .dfi_init_start       (dfi_init_start),
    .dfi_frequency        (dfi_frequency)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      phy_init_complete <= 1'b0;
      dfs_parked <= 1'b0;
    end else begin
      phy_init_complete <= dfi_init_complete;
      dfs_parked <= dfs_drain & self_refresh[0] & self_refresh[1] & data_idle
                  & ~completion_busy & ~descriptor_busy & ~pick.valid;
    end
  end

  // gate enables, one cycle ahead of every write into their region
  assign rank0_gate_next = rst | swap_pending | dfs_drain | ~bank_quiet[0] | bank_busy[0] | tracker_busy[0];
  assign rank1_gate_next = rst | swap_pending | dfs_drain | ~bank_quiet[1] | bank_busy[1] | tracker_busy[1];
  assign queue_gate_next = rst | ing_not_empty | popped | request_valid | (read_count != '0) | (write_count != '0);

endmodule
