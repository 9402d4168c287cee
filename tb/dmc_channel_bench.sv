module dmc_channel_bench #(
  parameter int CHANNEL = 0
) (
  input  logic        mclk,
  input  logic        aclk,
  input  logic        mrst_n,
  input  logic        arst_n,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic        req_rank,
  output logic [3:0]  req_bank,
  output logic [17:0] req_row,
  output logic [5:0]  req_col,
  output logic [11:0] req_id,
  output logic [3:0]  req_qos,

  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [11:0] cpl_id,
  input  logic        cpl_write,

  input  logic        dp_valid,
  input  logic        dp_write,
  input  logic        dp_stale,
  input  logic [11:0] dp_id,
  input  logic        dp_rank,
  output logic        dp_credit,

  input  logic [13:0] dfi_address,
  input  logic [1:0]  dfi_cs,
  input  logic        dfi_reset_n,
  input  logic        dfi_wrdata_en,
  input  logic        dfi_rddata_en,
  input  logic [1:0]  dfi_wck_en,
  input  logic [1:0]  dfi_dram_clk_disable,
  input  logic        dfi_init_start,
  input  logic [1:0]  dfi_frequency,
  output logic        dfi_init_complete
);

  import dmc_ref_pkg::*;

  dmc_scoreboard board = new(CHANNEL);
  dmc_channel_model model = new(CHANNEL, board);
  // one generator for each process, since processes on one edge run in no fixed order
  dmc_random request_random = new(64'd1 + CHANNEL);
  dmc_random completion_random = new(64'd11 + CHANNEL);
  dmc_random credit_random = new(64'd21 + CHANNEL);

  // front end
  dmc_request send_queue [$];
  dmc_request presented;
  bit queued_ids [int];
  int next_id = 0;
  int write_serial = 1;
  int valid_gap_percent = 0;
  bit ports_closed = 1;
  int lost_requests = 0;

  // completion port
  int cpl_ready_percent = 100;
  bit cpl_hold_low = 0;
  logic [11:0] cpl_held_id = '0;
  logic cpl_held_write = 1'b0;

  // data path
  longint credit_due [$];
  int credit_delay = 3;
  int credit_jitter = 0;
  bit credit_hold = 0;
  int credit_grants = 0;
  int credits_owed = 0;

  // phy
  bit phy_last_start = 0;
  int phy_count = 0;
  bit phy_active = 0;
  int phy_delay = 16;

  // latency probe
  bit probe_wait = 0;
  realtime probe_accept = 0.0;
  longint probe_first_edge = -1;
  dmc_request probe_request;

  // PREpb targets, checked against the banks that the model holds open
  int precharges_checked = 0;

  // steady-window count
  bit window_open = 0;
  int window_cas = 0;
  longint window_slots = 0;

  // command trace for debugging (+trace_from=SLOT +trace_to=SLOT)
  longint trace_from = -1;
  longint trace_to = -2;

  initial begin
    if ($value$plusargs("trace_from=%d", trace_from) && !$value$plusargs("trace_to=%d", trace_to))
      trace_to = trace_from + 100;
    presented = null;
    probe_request = null;
    req_valid = 1'b0;
    req_write = 1'b0;
    req_rank = 1'b0;
    req_bank = '0;
    req_row = '0;
    req_col = '0;
    req_id = '0;
    req_qos = '0;
    cpl_ready = 1'b0;
    dp_credit = 1'b0;
    dfi_init_complete = 1'b0;
  end

  function void seed(longint value);
    request_random = new(value * 8 + CHANNEL);
    completion_random = new(value * 8 + 2 + CHANNEL);
    credit_random = new(value * 8 + 4 + CHANNEL);
  endfunction

  function int take_id();
    int id;
    for (int tries = 0; tries < 4096; tries++) begin
      id = next_id;
      next_id = (next_id + 1) % 4096;
      if (!board.id_busy(id) && !queued_ids.exists(id))
        return id;
    end
    fail($sformatf("ch%0d no free request id", CHANNEL));
    return 0;
  endfunction

  function dmc_request send(bit write, int rank, int bank, int row, int col, int qos = 0);
    dmc_request request;
    request = new();
    request.id = take_id();
    request.write = write;
    request.rank = rank;
    request.bank = bank;
    request.row = row;
    request.col = col;
    request.qos = qos;
    request.token = 0;
    if (write) begin
      request.token = (CHANNEL << 28) | write_serial;
      write_serial++;
    end
    request.expected = UNKNOWN;
    request.queued_time = $realtime;
    queued_ids[request.id] = 1;
    send_queue.push_back(request);
    return request;
  endfunction

  function int backlog();
    return send_queue.size() + (presented != null ? 1 : 0);
  endfunction

  // edge times, so that checks on the falling edge know which rising edges have passed
  realtime aclk_rise = 0.0;
  realtime mclk_rise = 0.0;
  // no assertion edge occurs at time 0, so the power-on reset is judged from the fourth aclk edge
  realtime arst_fall = 3.0;
  longint mclk_rises = 0;
  int mrst_rises = 0;
  bit ready_before = 0;
  bit cpl_valid_before = 0;

  always @(posedge aclk) begin
    aclk_rise = $realtime;
    if (mrst_rises < 1000)
      mrst_rises++;
  end

  always @(posedge mclk) begin
    mclk_rise = $realtime;
    mclk_rises++;
  end

  always @(negedge arst_n)
    arst_fall = $realtime;

  // outputs are sampled and inputs driven on the falling edge, so that every register of the
  // design has settled and the order of processes on the rising edge does not matter

  // front-end request port
  always @(negedge aclk) begin
    if (!arst_n) begin
      req_valid = 1'b0;
      if (presented != null)
        queued_ids.delete(presented.id);
      presented = null;
      foreach (send_queue[i])
        queued_ids.delete(send_queue[i].id);
      send_queue.delete();
      if (aclk_rise > arst_fall && req_ready)
        fail($sformatf("ch%0d req_ready high while arst_n is asserted", CHANNEL));
      ready_before = 0;
    end else begin
      if (mrst_rises == 4)
        board.drop_optional();
      if (ports_closed && mrst_rises >= 4 && req_ready)
        fail($sformatf("ch%0d req_ready high before the memory restart has finished", CHANNEL));
      if (ports_closed && mrst_rises >= 4 && cpl_valid)
        fail($sformatf("ch%0d cpl_valid high before the memory restart has finished", CHANNEL));

      // transfer at the rising edge just passed
      if (req_valid && ready_before && presented != null) begin
        queued_ids.delete(presented.id);
        if (ports_closed) begin
          lost_requests++;
        end else begin
          board.accept(presented);
          presented.accept_time = aclk_rise;
          presented.accept_slot = model.now;
          if (probe_request == presented) begin
            probe_wait = 1;
            probe_accept = aclk_rise + 1.0;
            probe_first_edge = -1;
          end
        end
        presented = null;
      end

      // a request queued at this very edge waits for the next one, whatever the order of processes
      if (presented == null && send_queue.size() > 0 && send_queue[0].queued_time < $realtime &&
          !request_random.chance(valid_gap_percent))
        presented = send_queue.pop_front();
      if (presented != null) begin
        req_valid = 1'b1;
        req_write = presented.write;
        req_rank = presented.rank[0];
        req_bank = presented.bank[3:0];
        req_row = presented.row[17:0];
        req_col = presented.col[5:0];
        req_id = presented.id[11:0];
        req_qos = presented.qos[3:0];
      end else begin
        req_valid = 1'b0;
      end
      ready_before = req_ready;
    end
  end

  // completion port
  always @(negedge aclk) begin
    if (!arst_n) begin
      cpl_ready = 1'b0;
      cpl_valid_before = 0;
      if (aclk_rise > arst_fall && cpl_valid)
        fail($sformatf("ch%0d cpl_valid high while arst_n is asserted", CHANNEL));
    end else begin
      if (cpl_valid_before && cpl_ready) begin
        board.completion(int'(cpl_held_id), cpl_held_write);
      end else if (cpl_valid_before && mrst_rises > 8 && aclk_rise > arst_fall) begin
        if (!cpl_valid)
          fail($sformatf("ch%0d cpl_valid dropped before cpl_ready", CHANNEL));
        else if (cpl_id != cpl_held_id || cpl_write != cpl_held_write)
          fail($sformatf("ch%0d completion changed from id %0d to id %0d before cpl_ready", CHANNEL,
                         cpl_held_id, cpl_id));
      end
      cpl_valid_before = cpl_valid;
      cpl_held_id = cpl_id;
      cpl_held_write = cpl_write;
      cpl_ready = !cpl_hold_low && completion_random.chance(cpl_ready_percent);
    end
  end

  // dfi monitor, data path and phy
  always @(negedge mclk) begin
    // Picker and refresh precharge only an open bank: the bank of a waiting row miss, or an open
    // bank of the due pair. The model closes the bank in this slot, so it is asked first.
    if (!model.in_reset && model.mask_slots == 0 && dfi_cs != 2'b00 && dfi_cs != 2'b11) begin
      command_t issued;
      issued = decode(dfi_cs, dfi_address);
      if (issued.kind == C_PREPB) begin
        if (!model.bank_open[issued.rank][issued.bank])
          fail($sformatf("ch%0d slot %0d PREpb to rank %0d bank %0d, which is not open", CHANNEL, model.now + 1,
                         issued.rank, issued.bank));
        precharges_checked++;
      end
    end

    model.slot(dfi_cs, dfi_address, dfi_reset_n, dfi_wrdata_en, dfi_rddata_en, dfi_wck_en,
               dfi_dram_clk_disable, dfi_init_start, dfi_frequency, dp_valid, dp_write, dp_stale, dp_id, dp_rank,
               dp_credit);

    if (model.now >= trace_from && model.now <= trace_to) begin
      command_t command;
      command = decode(dfi_cs, dfi_address);
      $display("ch%0d slot %0d %s rank %0d bank %0d ca 0x%04h wck %b clk_disable %b rd %b wr %b dp %b id %0d credit %b",
               CHANNEL, model.now, command_name(command.kind), command.rank, command.bank, dfi_address,
               dfi_wck_en, dfi_dram_clk_disable, dfi_rddata_en, dfi_wrdata_en, dp_valid, dp_id, dp_credit);
    end

    if (window_open) begin
      window_slots++;
      if (dfi_cs != 0 && (dfi_address[2:0] == 3'b001 || dfi_address[2:0] == 3'b010))
        window_cas++;
    end

    // latency probe, edge 0 is the fourth mclk edge after the aclk write
    if (probe_wait && probe_first_edge < 0 && mclk_rise > probe_accept)
      probe_first_edge = model.now;

    if (!mrst_n) begin
      dp_credit = 1'b0;
      credit_due.delete();
      credits_owed = 0;
      dfi_init_complete = 1'b0;
      phy_active = 0;
      phy_last_start = 0;
    end else begin
      if (dp_valid && !model.in_reset && model.mask_slots == 0)
        credit_due.push_back(model.now + credit_delay + credit_random.range(0, credit_jitter));
      while (credit_due.size() > 0 && credit_due[0] <= model.now) begin
        void'(credit_due.pop_front());
        credits_owed++;
      end
      // a held data path returns only the credits granted one by one
      if (credits_owed > 0 && (!credit_hold || credit_grants > 0)) begin
        dp_credit = 1'b1;
        credits_owed--;
        if (credit_hold)
          credit_grants--;
      end else begin
        dp_credit = 1'b0;
      end

      // phy lowers init_complete and raises it a fixed time later
      if (dfi_init_start && !phy_last_start) begin
        dfi_init_complete = 1'b0;
        phy_active = 1;
        phy_count = phy_delay;
      end
      if (phy_active) begin
        if (phy_count > 0)
          phy_count--;
        else begin
          dfi_init_complete = 1'b1;
          phy_active = 0;
        end
      end
      phy_last_start = dfi_init_start;
    end
  end

  // every mclk output comes from a register, so it holds from just after a rising edge to the next one
  logic [47:0] after_rise;

  function automatic logic [47:0] mclk_outputs();
    return {dfi_address, dfi_cs, dfi_reset_n, dfi_wrdata_en, dfi_rddata_en, dfi_wck_en, dfi_dram_clk_disable,
            dfi_init_start, dfi_frequency, dp_valid, dp_write, dp_stale, dp_id, dp_rank};
  endfunction

  always @(posedge mclk) begin
    #50ps;
    after_rise = mclk_outputs();
  end

  always @(negedge mclk) begin
    #50ps;
    if (mrst_n && mrst_rises > 8 && mclk_outputs() !== after_rise)
      fail($sformatf("ch%0d mclk outputs changed between rising edges, from 0x%012h to 0x%012h", CHANNEL,
                     after_rise, mclk_outputs()));
  end

  // mclk-domain reset as the bench sees it
  function void memory_reset_begin();
    model.memory_reset();
    board.memory_reset();
    ports_closed = 1;
    mrst_rises = 0;
    probe_wait = 0;
  endfunction

  function void memory_reset_end();
    model.in_reset = 0;
  endfunction

  function void fabric_reset_begin(real mclk_period);
    board.fabric_reset(10.0 * mclk_period);
    probe_wait = 0;
  endfunction

  function void open_ports();
    ports_closed = 0;
    model.start_refresh_clock();
  endfunction

  task automatic drain(input realtime limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (backlog() > 0 || board.pending() > 0) begin
      @(posedge aclk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("ch%0d %s: %0d requests outstanding after %0.0f ns (%0d not issued, %0d not sent)",
                       CHANNEL, what, board.pending(), limit_ns, board.unissued(), backlog()));
        return;
      end
    end
  endtask

endmodule
