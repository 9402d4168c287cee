module dmc_gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  import dmc_ref_pkg::*;

  localparam int RANK_REGION = 0;
  localparam int QUEUE_REGION = 1;
  localparam int SETS_REGION = 2;
  localparam int OTHER_REGION = 3;

  // the region from the instance path
  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  string path;
  int region;
  int channel;
  int rank;

  initial begin
    path = $sformatf("%m");
    channel = path_has(path, "u_ch1") ? 1 : 0;
    rank = path_has(path, "u_rank1_gate") ? 1 : 0;
    if (path_has(path, "u_rank0_gate") || path_has(path, "u_rank1_gate"))
      region = RANK_REGION;
    else if (path_has(path, "u_queue_gate"))
      region = QUEUE_REGION;
    else if (path_has(path, "u_timing_sets"))
      region = SETS_REGION;
    else
      region = OTHER_REGION;
  end

  // port activity that the regions follow
  realtime last_edge = 0.0;
  realtime quiet_from = 0.0;
  realtime apb_idle_from = 0.0;
  realtime access_from = 0.0;
  bit access_seen = 0;
  bit access_done = 0;

  always @(posedge dmc_sched_tb.pclk) begin
    if (dmc_sched_tb.apb_psel)
      apb_idle_from = $realtime + 30.0;
    if (dmc_sched_tb.apb_psel && dmc_sched_tb.apb_penable && !access_seen) begin
      access_from = $realtime;
      access_done = 0;
    end
    if (dmc_sched_tb.apb_psel && dmc_sched_tb.apb_penable && dmc_sched_tb.apb_pready)
      access_done = 1;
    access_seen = dmc_sched_tb.apb_psel && dmc_sched_tb.apb_penable;
  end

  function automatic dmc_channel_model model_of();
    return channel == 0 ? dmc_sched_tb.bench0.model : dmc_sched_tb.bench1.model;
  endfunction

  function automatic dmc_scoreboard board_of();
    return channel == 0 ? dmc_sched_tb.bench0.board : dmc_sched_tb.bench1.board;
  endfunction

  function automatic int backlog_of();
    return channel == 0 ? dmc_sched_tb.bench0.backlog() : dmc_sched_tb.bench1.backlog();
  endfunction

  // Bank state stops in power-down and self-refresh once its timers, none longer than 127 slots, have
  // run out. The gate opens a few slots ahead of a PDX or SRX, whatever woke the rank, so an open gate
  // counts only if no exit follows within 32 slots.
  longint open_since = -1;

  function automatic bit rank_must_stop(dmc_channel_model model);
    return model.power[rank] != 0 && model.now - model.power_slot[rank] >= 160 && !model.dfs_active;
  endfunction

  // Out of power-down and self-refresh the rank takes commands, from the slot after its exit.
  int last_power = 0;
  longint exit_slot = 0;

  function automatic bit rank_must_run(dmc_channel_model model);
    if (model.power[rank] == 0 && last_power != 0)
      exit_slot = model.now;
    last_power = model.power[rank];
    return model.power[rank] == 0 && model.now > exit_slot + 2;
  endfunction

  // The queues hold work while a request that entered them has no descriptor yet, unless a CAS of the
  // last three slots may be its own. Two CAS at most wait for their descriptors, so three such requests
  // hold work in any case. The queues are empty once every accepted request has issued and none is on
  // its way.
  function automatic bit queue_must_run(dmc_channel_model model, dmc_scoreboard board);
    int waiting;
    longint last_cas;
    waiting = 0;
    foreach (board.outstanding[id])
      if (!board.outstanding[id].issued && board.outstanding[id].accept_slot < model.now - 10)
        waiting++;
    last_cas = model.last_cas[0] > model.last_cas[1] ? model.last_cas[0] : model.last_cas[1];
    return waiting >= 3 || (waiting > 0 && model.now > last_cas + 3);
  endfunction

  function automatic bit queue_must_stop(dmc_channel_model model, dmc_scoreboard board);
    longint last_cas;
    last_cas = model.last_cas[0] > model.last_cas[1] ? model.last_cas[0] : model.last_cas[1];
    return board.unissued() == 0 && board.stale_requests.size() == 0 && backlog_of() == 0 &&
           model.now > last_cas + 6;
  endfunction

  // The sets stop with no APB access and no frequency change, and run while an access to a TSET
  // register waits for its acknowledge, which ends with the first pready of the access.
  function automatic bit sets_must_stop();
    return !dmc_sched_tb.apb_psel && $realtime > apb_idle_from && !dmc_sched_tb.bench0.model.dfs_active &&
           !dmc_sched_tb.bench1.model.dfs_active;
  endfunction

  function automatic bit sets_must_run();
    return dmc_sched_tb.apb_psel && dmc_sched_tb.apb_penable && !dmc_sched_tb.apb_pready && !access_done &&
           dmc_sched_tb.apb_paddr >= 12'h100 && dmc_sched_tb.apb_paddr < 12'h300 && $realtime > access_from + 30.0;
  endfunction

  // judged a quarter period after the edge that registers the enable
  always @(posedge CLK) begin
    dmc_channel_model model;
    dmc_scoreboard board;
    bit must_stop;
    bit must_run;
    // a stopped mclk or a reset leaves handshakes and enables to settle
    if ($realtime - last_edge > 20.0)
      quiet_from = $realtime + 1000.0;
    last_edge = $realtime;
    if (!dmc_sched_tb.mrst_n || !dmc_sched_tb.prst_n)
      quiet_from = $realtime + 200.0;
    #(0.25ns);
    model = model_of();
    board = board_of();
    if (region != OTHER_REGION && SE !== 1'b1 && $realtime > quiet_from && !model.in_reset && model.mask_slots == 0) begin
      must_stop = 0;
      must_run = 0;
      case (region)
        RANK_REGION: begin
          must_stop = rank_must_stop(model);
          must_run = rank_must_run(model);
        end
        QUEUE_REGION: begin
          must_stop = queue_must_stop(model, board);
          must_run = queue_must_run(model, board);
        end
        SETS_REGION: begin
          must_stop = sets_must_stop();
          must_run = sets_must_run();
        end
        default: ;
      endcase
      if (region == RANK_REGION) begin
        if (!must_stop || ENA !== 1'b1)
          open_since = -1;
        else if (open_since < 0)
          open_since = model.now;
        if (open_since >= 0 && model.now - open_since > 32) begin
          fail($sformatf("%s enabled from slot %0d while its rank sleeps", path, open_since));
          open_since = -1;
        end
      end else if (must_stop && ENA === 1'b1) begin
        fail($sformatf("%s enabled in slot %0d while its region must be stopped", path, model.now));
      end
      if (must_run && ENA !== 1'b1)
        fail($sformatf("%s closed in slot %0d while its region has work", path, model.now));
    end
  end

endmodule

// The ICG cell inside each dmc_clock_gate is bound rather than the wrapper, because the mutant netlist
// flattens the wrapper away and keeps the cell under the wrapper's instance path.
bind ICGx1_ASAP7_75t_L dmc_gate_check u_gate_check (.CLK(CLK), .ENA(ENA), .SE(SE));
