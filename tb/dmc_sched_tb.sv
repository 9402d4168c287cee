module dmc_sched_tb;

  import dmc_ref_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_PHY = 12'h00C;
  localparam logic [11:0] REG_DFS = 12'h010;
  localparam logic [11:0] REG_POLICY0 = 12'h014;
  localparam logic [11:0] REG_POLICY1 = 12'h018;
  localparam logic [11:0] REG_POLICY2 = 12'h01C;
  localparam logic [11:0] REG_MRW = 12'h020;
  localparam logic [11:0] REG_QSTAT = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h444D_4353;

  // entries of each queue (QUEUE_DEPTH)
  localparam int QUEUE_ENTRIES = 25;

  localparam logic [31:0] CTRL_START = 32'h01;
  localparam logic [31:0] CTRL_DRAM_RESET_N = 32'h02;
  localparam logic [31:0] CTRL_PHY_INIT = 32'h04;
  localparam logic [31:0] CTRL_REFRESH = 32'h08;
  localparam logic [31:0] CTRL_POWERDOWN = 32'h10;
  localparam logic [31:0] CTRL_SELFREFRESH = 32'h20;
  localparam logic [31:0] CTRL_CLOCKSTOP = 32'h40;

  // minimum reset lengths, 8 cycles of the slowest clock that each reset reaches
  localparam realtime MRST_MIN_NS = 80.0;
  localparam realtime ARST_MIN_NS = 40.0;
  localparam realtime PRST_MIN_NS = 80.0;

  // clocks
  real mclk_period = 1.111;
  real base_period = 1.111;
  bit mclk_stopped = 0;
  realtime mclk_last_edge = 0.0;
  realtime mclk_next_edge = 0.2;
  logic mclk = 1'b0;
  logic aclk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      mclk_period = value;
      base_period = value;
    end
    #0.2ns;
    forever begin
      longint high_ps;
      longint low_ps;
      high_ps = longint'(mclk_period * 500.0);
      low_ps = longint'(mclk_period * 1000.0) - high_ps;
      if (mclk_stopped)
        wait (!mclk_stopped);
      mclk = 1'b1;
      mclk_last_edge = $realtime;
      mclk_next_edge = $realtime + high_ps / 1000.0;
      #(high_ps * 1ps);
      mclk = 1'b0;
      mclk_last_edge = $realtime;
      mclk_next_edge = $realtime + low_ps / 1000.0;
      #(low_ps * 1ps);
    end
  end

  initial begin
    #0.13ns;
    forever begin
      aclk = 1'b1;
      #0.5ns;
      aclk = 1'b0;
      #0.5ns;
    end
  end

  initial begin
    #0.37ns;
    forever begin
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
    end
  end

  // scan_clk runs at its own period, although only the shift mode uses it
  initial begin
    #2.71ns;
    forever begin
      scan_clk = 1'b1;
      #5ns;
      scan_clk = 1'b0;
      #5ns;
    end
  end

  // resets and scan
  logic mrst_n = 1'b0;
  logic arst_n = 1'b0;
  logic prst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  // apb
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // channel 0
  wire        ch0_req_valid;
  wire        ch0_req_ready;
  wire        ch0_req_write;
  wire        ch0_req_rank;
  wire [3:0]  ch0_req_bank;
  wire [17:0] ch0_req_row;
  wire [5:0]  ch0_req_col;
  wire [11:0] ch0_req_id;
  wire [3:0]  ch0_req_qos;
  wire        ch0_cpl_valid;
  wire        ch0_cpl_ready;
  wire [11:0] ch0_cpl_id;
  wire        ch0_cpl_write;
  wire        ch0_dp_valid;
  wire        ch0_dp_write;
  wire        ch0_dp_stale;
  wire [11:0] ch0_dp_id;
  wire        ch0_dp_rank;
  wire        ch0_dp_credit;
  wire [13:0] ch0_dfi_address;
  wire [1:0]  ch0_dfi_cs;
  wire        ch0_dfi_reset_n;
  wire        ch0_dfi_wrdata_en;
  wire        ch0_dfi_rddata_en;
  wire [1:0]  ch0_dfi_wck_en;
  wire [1:0]  ch0_dfi_dram_clk_disable;
  wire        ch0_dfi_init_start;
  wire [1:0]  ch0_dfi_frequency;
  wire        ch0_dfi_init_complete;

  // channel 1
  wire        ch1_req_valid;
  wire        ch1_req_ready;
  wire        ch1_req_write;
  wire        ch1_req_rank;
  wire [3:0]  ch1_req_bank;
  wire [17:0] ch1_req_row;
  wire [5:0]  ch1_req_col;
  wire [11:0] ch1_req_id;
  wire [3:0]  ch1_req_qos;
  wire        ch1_cpl_valid;
  wire        ch1_cpl_ready;
  wire [11:0] ch1_cpl_id;
  wire        ch1_cpl_write;
  wire        ch1_dp_valid;
  wire        ch1_dp_write;
  wire        ch1_dp_stale;
  wire [11:0] ch1_dp_id;
  wire        ch1_dp_rank;
  wire        ch1_dp_credit;
  wire [13:0] ch1_dfi_address;
  wire [1:0]  ch1_dfi_cs;
  wire        ch1_dfi_reset_n;
  wire        ch1_dfi_wrdata_en;
  wire        ch1_dfi_rddata_en;
  wire [1:0]  ch1_dfi_wck_en;
  wire [1:0]  ch1_dfi_dram_clk_disable;
  wire        ch1_dfi_init_start;
  wire [1:0]  ch1_dfi_frequency;
  wire        ch1_dfi_init_complete;

  dmc_sched dut (
    .mclk                     (mclk),
    .aclk                     (aclk),
    .pclk                     (pclk),
    .scan_clk                 (scan_clk),
    .mrst_n                   (mrst_n),
    .arst_n                   (arst_n),
    .prst_n                   (prst_n),
    .scan_mode                (scan_mode),
    .scan_en                  (scan_en),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out),
    .ch0_req_valid            (ch0_req_valid),
    .ch0_req_ready            (ch0_req_ready),
    .ch0_req_write            (ch0_req_write),
    .ch0_req_rank             (ch0_req_rank),
    .ch0_req_bank             (ch0_req_bank),
    .ch0_req_row              (ch0_req_row),
    .ch0_req_col              (ch0_req_col),
    .ch0_req_id               (ch0_req_id),
    .ch0_req_qos              (ch0_req_qos),
    .ch0_cpl_valid            (ch0_cpl_valid),
    .ch0_cpl_ready            (ch0_cpl_ready),
    .ch0_cpl_id               (ch0_cpl_id),
    .ch0_cpl_write            (ch0_cpl_write),
    .ch0_dp_valid             (ch0_dp_valid),
    .ch0_dp_write             (ch0_dp_write),
    .ch0_dp_stale             (ch0_dp_stale),
    .ch0_dp_id                (ch0_dp_id),
    .ch0_dp_rank              (ch0_dp_rank),
    .ch0_dp_credit            (ch0_dp_credit),
    .ch0_dfi_address          (ch0_dfi_address),
    .ch0_dfi_cs               (ch0_dfi_cs),
    .ch0_dfi_reset_n          (ch0_dfi_reset_n),
    .ch0_dfi_wrdata_en        (ch0_dfi_wrdata_en),
    .ch0_dfi_rddata_en        (ch0_dfi_rddata_en),
    .ch0_dfi_wck_en           (ch0_dfi_wck_en),
    .ch0_dfi_dram_clk_disable (ch0_dfi_dram_clk_disable),
    .ch0_dfi_init_start       (ch0_dfi_init_start),
    .ch0_dfi_frequency        (ch0_dfi_frequency),
    .ch0_dfi_init_complete    (ch0_dfi_init_complete),
    .ch1_req_valid            (ch1_req_valid),
    .ch1_req_ready            (ch1_req_ready),
    .ch1_req_write            (ch1_req_write),
    .ch1_req_rank             (ch1_req_rank),
    .ch1_req_bank             (ch1_req_bank),
    .ch1_req_row              (ch1_req_row),
    .ch1_req_col              (ch1_req_col),
    .ch1_req_id               (ch1_req_id),
    .ch1_req_qos              (ch1_req_qos),
    .ch1_cpl_valid            (ch1_cpl_valid),
    .ch1_cpl_ready            (ch1_cpl_ready),
    .ch1_cpl_id               (ch1_cpl_id),
    .ch1_cpl_write            (ch1_cpl_write),
    .ch1_dp_valid             (ch1_dp_valid),
    .ch1_dp_write             (ch1_dp_write),
    .ch1_dp_stale             (ch1_dp_stale),
    .ch1_dp_id                (ch1_dp_id),
    .ch1_dp_rank              (ch1_dp_rank),
    .ch1_dp_credit            (ch1_dp_credit),
    .ch1_dfi_address          (ch1_dfi_address),
    .ch1_dfi_cs               (ch1_dfi_cs),
    .ch1_dfi_reset_n          (ch1_dfi_reset_n),
    .ch1_dfi_wrdata_en        (ch1_dfi_wrdata_en),
    .ch1_dfi_rddata_en        (ch1_dfi_rddata_en),
    .ch1_dfi_wck_en           (ch1_dfi_wck_en),
    .ch1_dfi_dram_clk_disable (ch1_dfi_dram_clk_disable),
    .ch1_dfi_init_start       (ch1_dfi_init_start),
    .ch1_dfi_frequency        (ch1_dfi_frequency),
    .ch1_dfi_init_complete    (ch1_dfi_init_complete),
    .apb_psel                 (apb_psel),
    .apb_penable              (apb_penable),
    .apb_pwrite               (apb_pwrite),
    .apb_paddr                (apb_paddr),
    .apb_pwdata               (apb_pwdata),
    .apb_prdata               (apb_prdata),
    .apb_pready               (apb_pready),
    .apb_pslverr              (apb_pslverr)
  );

  dmc_channel_bench #(.CHANNEL(0)) bench0 (
    .mclk                 (mclk),
    .aclk                 (aclk),
    .mrst_n               (mrst_n),
    .arst_n               (arst_n),
    .req_valid            (ch0_req_valid),
    .req_ready            (ch0_req_ready),
    .req_write            (ch0_req_write),
    .req_rank             (ch0_req_rank),
    .req_bank             (ch0_req_bank),
    .req_row              (ch0_req_row),
    .req_col              (ch0_req_col),
    .req_id               (ch0_req_id),
    .req_qos              (ch0_req_qos),
    .cpl_valid            (ch0_cpl_valid),
    .cpl_ready            (ch0_cpl_ready),
    .cpl_id               (ch0_cpl_id),
    .cpl_write            (ch0_cpl_write),
    .dp_valid             (ch0_dp_valid),
    .dp_write             (ch0_dp_write),
    .dp_stale             (ch0_dp_stale),
    .dp_id                (ch0_dp_id),
    .dp_rank              (ch0_dp_rank),
    .dp_credit            (ch0_dp_credit),
    .dfi_address          (ch0_dfi_address),
    .dfi_cs               (ch0_dfi_cs),
    .dfi_reset_n          (ch0_dfi_reset_n),
    .dfi_wrdata_en        (ch0_dfi_wrdata_en),
    .dfi_rddata_en        (ch0_dfi_rddata_en),
    .dfi_wck_en           (ch0_dfi_wck_en),
    .dfi_dram_clk_disable (ch0_dfi_dram_clk_disable),
    .dfi_init_start       (ch0_dfi_init_start),
    .dfi_frequency        (ch0_dfi_frequency),
    .dfi_init_complete    (ch0_dfi_init_complete)
  );

  dmc_channel_bench #(.CHANNEL(1)) bench1 (
    .mclk                 (mclk),
    .aclk                 (aclk),
    .mrst_n               (mrst_n),
    .arst_n               (arst_n),
    .req_valid            (ch1_req_valid),
    .req_ready            (ch1_req_ready),
    .req_write            (ch1_req_write),
    .req_rank             (ch1_req_rank),
    .req_bank             (ch1_req_bank),
    .req_row              (ch1_req_row),
    .req_col              (ch1_req_col),
    .req_id               (ch1_req_id),
    .req_qos              (ch1_req_qos),
    .cpl_valid            (ch1_cpl_valid),
    .cpl_ready            (ch1_cpl_ready),
    .cpl_id               (ch1_cpl_id),
    .cpl_write            (ch1_cpl_write),
    .dp_valid             (ch1_dp_valid),
    .dp_write             (ch1_dp_write),
    .dp_stale             (ch1_dp_stale),
    .dp_id                (ch1_dp_id),
    .dp_rank              (ch1_dp_rank),
    .dp_credit            (ch1_dp_credit),
    .dfi_address          (ch1_dfi_address),
    .dfi_cs               (ch1_dfi_cs),
    .dfi_reset_n          (ch1_dfi_reset_n),
    .dfi_wrdata_en        (ch1_dfi_wrdata_en),
    .dfi_rddata_en        (ch1_dfi_rddata_en),
    .dfi_wck_en           (ch1_dfi_wck_en),
    .dfi_dram_clk_disable (ch1_dfi_dram_clk_disable),
    .dfi_init_start       (ch1_dfi_init_start),
    .dfi_frequency        (ch1_dfi_frequency),
    .dfi_init_complete    (ch1_dfi_init_complete)
  );

  // bench state
  dmc_random random;
  dmc_random traffic_random [2];
  dmc_timing sets [4];
  real set_period [4];
  int active_set = 0;
  logic [31:0] ctrl_value = '0;
  string test;
  longint seed = 1;
  realtime watchdog_ns = 200000.0;
  bit traffic_on [2];
  bit init_seen [2];
  bit check_restart_errors = 0;

  function automatic dmc_channel_model model_of(int channel);
    return channel == 0 ? bench0.model : bench1.model;
  endfunction

  function automatic dmc_scoreboard board_of(int channel);
    return channel == 0 ? bench0.board : bench1.board;
  endfunction

  function automatic dmc_request send(int channel, bit write, int rank, int bank, int row, int col,
                                      int qos = 0);
    if (channel == 0)
      return bench0.send(write, rank, bank, row, col, qos);
    return bench1.send(write, rank, bank, row, col, qos);
  endfunction

  function automatic int backlog(int channel);
    return channel == 0 ? bench0.backlog() : bench1.backlog();
  endfunction

  function automatic void set_credit_hold(int channel, bit hold);
    if (channel == 0)
      bench0.credit_hold = hold;
    else
      bench1.credit_hold = hold;
  endfunction

  function automatic void set_cpl_hold(int channel, bit hold);
    if (channel == 0)
      bench0.cpl_hold_low = hold;
    else
      bench1.cpl_hold_low = hold;
  endfunction

  function automatic void set_front_end(int channel, int valid_gap, int cpl_ready_percent,
                                        int credit_delay, int credit_jitter);
    if (channel == 0) begin
      bench0.valid_gap_percent = valid_gap;
      bench0.cpl_ready_percent = cpl_ready_percent;
      bench0.credit_delay = credit_delay;
      bench0.credit_jitter = credit_jitter;
    end else begin
      bench1.valid_gap_percent = valid_gap;
      bench1.cpl_ready_percent = cpl_ready_percent;
      bench1.credit_delay = credit_delay;
      bench1.credit_jitter = credit_jitter;
    end
  endfunction

  task automatic drain_all(input realtime limit_ns, input string what);
    fork
      bench0.drain(limit_ns, what);
      bench1.drain(limit_ns, what);
    join
  endtask

  function automatic bit ready_of(int channel);
    return channel == 0 ? ch0_req_ready : ch1_req_ready;
  endfunction

  function automatic void grant_credits(int channel, int count);
    if (channel == 0)
      bench0.credit_grants += count;
    else
      bench1.credit_grants += count;
  endfunction

  task automatic wait_issued(input dmc_request request, input realtime limit_ns, input string what);
    realtime start;
    start = $realtime;
    while (!request.issued) begin
      @(posedge mclk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: %s has no CAS after %0.0f ns", what, request.text(), limit_ns));
        return;
      end
    end
  endtask

  // spend every descriptor credit on rank 1
  task automatic exhaust_credits();
    dmc_request last [2];
    mclk_cycles(20);
    for (int channel = 0; channel < 2; channel++) begin
      set_credit_hold(channel, 1);
      for (int k = 0; k < DP_CREDITS; k++)
        last[channel] = send(channel, 1'b0, 1, 15, 16'h7F0, k);
    end
    wait_issued(last[0], 3000.0, "credit exhaustion");
    wait_issued(last[1], 3000.0, "credit exhaustion");
  endtask

  function automatic void record_commands(bit on);
    for (int channel = 0; channel < 2; channel++) begin
      dmc_channel_model model;
      model = model_of(channel);
      model.record = on;
      model.history.delete();
    end
  endfunction

  // recorded command lookups
  function automatic longint first_command(int channel, command_e kind, int rank, int bank, longint from);
    dmc_channel_model model;
    model = model_of(channel);
    foreach (model.history[i])
      if (model.history[i].slot >= from && model.history[i].kind == kind && model.history[i].rank == rank &&
          (kind == C_PREAB || model.history[i].bank == bank))
        return model.history[i].slot;
    return -1;
  endfunction

  function automatic int count_activates(int channel, int rank, int bank, int row, longint limit);
    dmc_channel_model model;
    int count;
    model = model_of(channel);
    count = 0;
    foreach (model.history[i])
      if (model.history[i].slot < limit && model.history[i].kind == C_ACT2 && model.history[i].rank == rank &&
          model.history[i].bank == bank && (row < 0 || model.history[i].row_part == row))
        count++;
    return count;
  endfunction

  task automatic delay_ns(input real length);
    longint picoseconds;
    picoseconds = longint'(length * 1000.0);
    #(picoseconds * 1ps);
  endtask

  // aclk has edges every 0.5 ns from 0.13 ns, pclk every 5 ns from 0.37 ns
  function automatic bit near_clock_edge();
    longint now_ps;
    longint aclk_phase;
    longint pclk_phase;
    now_ps = longint'($realtime * 1000.0);
    aclk_phase = (now_ps - 130) % 500;
    pclk_phase = (now_ps - 370) % 5000;
    if (aclk_phase < 20 || aclk_phase > 480 || pclk_phase < 20 || pclk_phase > 4980)
      return 1;
    if (mclk_stopped)
      return 0;
    return $realtime - mclk_last_edge < 0.02 || mclk_next_edge - $realtime < 0.02;
  endfunction

  // Resets and APB accesses start away from every clock edge, so that no simulator orders them
  // against the processes of that edge.
  task automatic clear_of_edges();
    for (int tries = 0; tries < 20 && near_clock_edge(); tries++)
      #(25ps);
  endtask

  task automatic mclk_cycles(input int count);
    repeat (count)
      @(posedge mclk);
  endtask

  task automatic aclk_cycles(input int count);
    repeat (count)
      @(posedge aclk);
  endtask

  // retune mclk at a frequency change and apply the new set to the protocol checker
  always @(negedge mclk) begin
    if (ch0_dfi_init_start === 1'b1 && !init_seen[0]) begin
      bench0.model.swap(sets[ch0_dfi_frequency]);
      fork
        retune(set_period[ch0_dfi_frequency]);
      join_none
    end
    if (ch1_dfi_init_start === 1'b1 && !init_seen[1])
      bench1.model.swap(sets[ch1_dfi_frequency]);
    init_seen[0] = ch0_dfi_init_start === 1'b1;
    init_seen[1] = ch1_dfi_init_start === 1'b1;
  end

  task automatic retune(input real period);
    mclk_cycles(4);
    mclk_period = period;
  endtask

  // pready and pslverr rest while prst_n is asserted
  realtime pclk_rise = 0.0;
  realtime prst_fall = 25.0;

  always @(posedge pclk)
    pclk_rise = $realtime;

  always @(negedge prst_n)
    prst_fall = $realtime;

  always @(negedge pclk) begin
    if (!prst_n && pclk_rise > prst_fall && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("apb_pready or apb_pslverr high while prst_n is asserted");
  end

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int cycles);
    cycles = 0;
    read_data = '0;
    error = 1'b0;
    clear_of_edges();
    @(negedge pclk);
    if (!prst_n)
      return;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      cycles++;
      if (!prst_n)
        break;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        // the transfer ends at the next rising pclk edge
        if (write && address == REG_MRW && data[31] && !error)
          model_of(int'(data[17])).mode_register_written(int'(data[16]), $realtime + 5.0);
        break;
      end
      if (cycles > 600) begin
        fail($sformatf("APB access to 0x%03h has no pready after %0d pclk cycles", address, cycles));
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit refused = 0);
    logic [31:0] unused;
    bit error;
    int cycles;
    apb_access(1'b1, address, data, unused, error, cycles);
    if (error != refused)
      fail($sformatf("APB write 0x%08h to 0x%03h: pslverr %b, expected %b", data, address, error, refused));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit refused = 0);
    bit error;
    int cycles;
    apb_access(1'b0, address, '0, data, error, cycles);
    if (error != refused)
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, error, refused));
  endtask

  function automatic logic [11:0] set_address(int set, int index);
    return 12'h100 + 12'(set * 128) + 12'(index * 4);
  endfunction

  task automatic write_ctrl(input logic [31:0] value);
    ctrl_value = value;
    if (value[2]) begin
      bench0.model.control_written(bench0.model.dram_reset_expected, 1'b1);
      bench1.model.control_written(bench1.model.dram_reset_expected, 1'b1);
    end
    // while the write crosses into mclk either setting may be in force
    bench0.model.dram_reset_since = bench0.model.now + 1000000;
    bench1.model.dram_reset_since = bench1.model.now + 1000000;
    bench0.model.policy_grace_until = bench0.model.now + 1000000;
    bench1.model.policy_grace_until = bench1.model.now + 1000000;
    reg_write(REG_CTRL, value);
    for (int channel = 0; channel < 2; channel++) begin
      dmc_channel_model model;
      model = model_of(channel);
      model.dram_reset_since = model.now;
      model.control_written(value[1], value[2]);
      model.refresh_enable = value[3];
      model.powerdown_enable = value[4];
      model.selfrefresh_enable = value[5];
      model.clockstop_enable = value[6];
    end
  endtask

  task automatic write_set(input int set, input dmc_timing timing, input real period);
    for (int index = 0; index < PARAMS; index++)
      reg_write(set_address(set, index), timing.value[index]);
    sets[set] = timing.copy();
    set_period[set] = period;
  endtask

  task automatic mode_register_write(input int channel, input int rank, input int address, input int data);
    logic [31:0] value;
    dmc_channel_model model;
    model = model_of(channel);
    model.mrw_expected.push_back((channel << 16) | (rank << 15) | (address << 8) | data);
    reg_write(REG_MRW, 32'h8000_0000 | (channel << 17) | (rank << 16) | (data << 8) | address);
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_MRW, value);
      if (!value[31])
        return;
    end
    fail($sformatf("MRW to ch%0d rank %0d MR%0d still busy", channel, rank, address));
  endtask

  // software restart after mrst_n
  task automatic restart_memory();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
      if (polls > 200) begin
        fail("STATUS shows mclk in reset long after mrst_n was released");
        return;
      end
    end while (value[0]);
    if (check_restart_errors)
      reg_write(REG_DFS, 32'h11, 1'b1);
    write_ctrl(CTRL_REFRESH | CTRL_PHY_INIT);
    polls = 0;
    do begin
      reg_read(REG_PHY, value);
      polls++;
      if (polls > 200) begin
        fail("PHY register never shows init_complete on both channels");
        return;
      end
    end while (value[1:0] != 2'b11);
    write_ctrl(CTRL_REFRESH);
    write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH);
    #200ns;
    for (int channel = 0; channel < 2; channel++)
      for (int rank = 0; rank < 2; rank++)
        mode_register_write(channel, rank, 2 + rank, 8'h50 + channel);
    write_set(1, timing_for(base_period), base_period);
    switch_set(1);
    bench0.open_ports();
    bench1.open_ports();
    write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START);
  endtask

  function automatic void forget_sets();
    for (int set = 0; set < 4; set++) begin
      sets[set] = new();
      set_period[set] = base_period;
    end
    active_set = 0;
  endfunction

  task automatic memory_reset_pulse(input realtime length_ns);
    clear_of_edges();
    note($sformatf("mrst_n asserted for %0.1f ns", length_ns));
    mrst_n = 1'b0;
    bench0.memory_reset_begin();
    bench1.memory_reset_begin();
    forget_sets();
    delay_ns(length_ns);
    clear_of_edges();
    mrst_n = 1'b1;
    bench0.memory_reset_end();
    bench1.memory_reset_end();
  endtask

  task automatic fabric_reset_pulse(input realtime length_ns);
    clear_of_edges();
    note($sformatf("arst_n asserted for %0.1f ns", length_ns));
    arst_n = 1'b0;
    bench0.fabric_reset_begin(mclk_period);
    bench1.fabric_reset_begin(mclk_period);
    delay_ns(length_ns);
    clear_of_edges();
    arst_n = 1'b1;
  endtask

  task automatic power_on();
    mrst_n = 1'b0;
    arst_n = 1'b0;
    prst_n = 1'b0;
    bench0.memory_reset_begin();
    bench1.memory_reset_begin();
    bench0.model.mask_slots = 4;
    bench1.model.mask_slots = 4;
    forget_sets();
    #100ns;
    prst_n = 1'b1;
    arst_n = 1'b1;
    mrst_n = 1'b1;
    bench0.memory_reset_end();
    bench1.memory_reset_end();
    #200ns;
    restart_memory();
  endtask

  // frequency change to a programmed set
  task automatic switch_set(input int target);
    logic [31:0] value;
    realtime start;
    bench0.model.frequency_change(1, target);
    bench1.model.frequency_change(1, target);
    reg_write(REG_DFS, 32'h10 | target);
    start = $realtime;
    do begin
      reg_read(REG_DFS, value);
      if ($realtime - start > 60000.0) begin
        fail($sformatf("frequency change to set %0d not finished after 60 us", target));
        return;
      end
    end while (value[12] || value[9:8] != target[1:0]);
    bench0.model.frequency_change(0, target);
    bench1.model.frequency_change(0, target);
    active_set = target;
  endtask

  function automatic dmc_timing timing_for(real period);
    dmc_timing timing;
    timing = new();
    timing.derive(period);
    return timing;
  endfunction

  // Random traffic over a few rows of every bank, so reads find earlier writes. Each channel draws from
  // its own generator, because the traffic processes of both channels run at the same edge.
  function automatic dmc_request random_request(int channel, int write_percent, int rank_mask,
                                                int rows, int cols, bit any_qos);
    dmc_random draw;
    bit write;
    int rank;
    int bank;
    int row;
    int col;
    int qos;
    draw = traffic_random[channel];
    write = draw.chance(write_percent);
    rank = rank_mask == 3 ? draw.range(0, 1) : (rank_mask == 2 ? 1 : 0);
    bank = draw.range(0, 15);
    row = 16'h100 + bank * 8 + draw.range(0, rows - 1);
    col = draw.range(0, cols - 1);
    qos = any_qos ? draw.range(0, 15) : 0;
    return send(channel, write, rank, bank, row, col, qos);
  endfunction

  task automatic mixed_traffic(input int channel, input int write_percent, input int rank_mask,
                               input int depth, input int rows, input int cols, input bit any_qos);
    while (traffic_on[channel]) begin
      @(posedge aclk);
      if (arst_n && backlog(channel) < depth)
        void'(random_request(channel, write_percent, rank_mask, rows, cols, any_qos));
    end
  endtask

  // bank groups rotate every request and each bank changes row every eighth visit
  task automatic read_stream(input int channel, input int depth, input int rank);
    int index;
    index = 0;
    while (traffic_on[channel]) begin
      @(posedge aclk);
      if (arst_n && backlog(channel) < depth) begin
        int order;
        int bank;
        int visit;
        order = index % 16;
        bank = ((order & 3) << 2) | (order >> 2);
        visit = index / 16 + (order % 8);
        void'(send(channel, 1'b0, rank, bank, 16'h100 + bank * 8 + (visit / 8) % 4, visit % 8));
        index++;
      end
    end
  endtask

  // The read stream pattern over a list of banks, with the ranks taking turns when both are used
  task automatic spread_stream(input int channel, input int depth, input bit both_ranks, input int avoided_pair);
    int banks [$];
    int index;
    for (int bank_index = 0; bank_index < 4; bank_index++)
      for (int group = 0; group < 4; group++)
        if ((group * 4 + bank_index) % 8 != avoided_pair)
          banks.push_back(group * 4 + bank_index);
    index = 0;
    while (traffic_on[channel]) begin
      @(posedge aclk);
      if (arst_n && backlog(channel) < depth) begin
        int rank;
        int step;
        int order;
        int visit;
        rank = both_ranks ? index % 2 : 0;
        step = both_ranks ? index / 2 : index;
        order = step % banks.size();
        visit = step / banks.size() + (order % 8);
        void'(send(channel, 1'b0, rank, banks[order], 16'h100 + banks[order] * 8 + (visit / 8) % 4, visit % 8));
        index++;
      end
    end
  endtask

  // a further stream after the measured window, counted the same way
  task automatic stream_figure(input string name, input bit both_ranks, input int avoided_pair);
    int figure;
    bench0.window_cas = 0;
    bench1.window_cas = 0;
    bench0.window_slots = 0;
    bench1.window_slots = 0;
    traffic_on[0] = 1;
    traffic_on[1] = 1;
    fork
      spread_stream(0, 40, both_ranks, avoided_pair);
      spread_stream(1, 40, both_ranks, avoided_pair);
      begin
        mclk_cycles(1500);
        bench0.window_open = 1;
        bench1.window_open = 1;
        mclk_cycles(5000);
        bench0.window_open = 0;
        bench1.window_open = 0;
      end
    join_any
    wait (!bench0.window_open && bench0.window_slots > 0);
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    drain_all(5000.0, name);
    figure = bench0.window_cas * 1000 / bench0.window_slots;
    if (bench1.window_cas * 1000 / bench1.window_slots < figure)
      figure = bench1.window_cas * 1000 / bench1.window_slots;
    $display("window %s: ch0 %0d CAS, ch1 %0d CAS in %0d cycles", name, bench0.window_cas, bench1.window_cas,
             bench0.window_slots);
    $display("FIGURE %s %0d", name, figure);
  endtask

  function automatic void report_counts();
    for (int channel = 0; channel < 2; channel++) begin
      dmc_channel_model model;
      dmc_scoreboard board;
      model = model_of(channel);
      board = board_of(channel);
      $display("ch%0d: %0d accepted, %0d lost in mrst_n, %0d completed, %0d reads checked, %0d stale CAS, %0d CAS, %0d ACT, %0d PREpb to open banks, %0d REFpb, %0d PDE, %0d SRE, %0d clock stops, %0d WCK stops",
               channel, board.accepted, channel == 0 ? bench0.lost_requests : bench1.lost_requests,
               board.completed, board.reads_checked, board.stale_issued,
               model.count_cas, model.count_act,
               channel == 0 ? bench0.precharges_checked : bench1.precharges_checked, model.count_refresh,
               model.count_pde, model.count_sre, model.count_clock_stop, model.count_wck_stop);
    end
  endfunction

  // sustained rate and power activity
  task automatic test_workload();
    int figure;

    // Credits return 2 slots after their descriptors, the slowest data path that still keeps the rate.
    set_front_end(0, 0, 100, DP_DELAY, 0);
    set_front_end(1, 0, 100, DP_DELAY, 0);
    traffic_on[0] = 1;
    traffic_on[1] = 1;
    fork
      mixed_traffic(0, 40, 3, 24, 4, 16, 1);
      mixed_traffic(1, 40, 3, 24, 4, 16, 1);
      #6000ns;
    join_any
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    drain_all(5000.0, "mixed phase");

    traffic_on[0] = 1;
    traffic_on[1] = 1;
    fork
      read_stream(0, 40, 0);
      read_stream(1, 40, 0);
      begin
        mclk_cycles(1500);
        bench0.window_open = 1;
        bench1.window_open = 1;
        mclk_cycles(10000);
        bench0.window_open = 0;
        bench1.window_open = 0;
      end
    join_any
    wait (!bench0.window_open && bench0.window_slots > 0);
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    drain_all(5000.0, "read stream");
    figure = bench0.window_cas * 1000 / bench0.window_slots;
    if (bench1.window_cas * 1000 / bench1.window_slots < figure)
      figure = bench1.window_cas * 1000 / bench1.window_slots;
    $display("window: ch0 %0d CAS, ch1 %0d CAS in %0d cycles", bench0.window_cas, bench1.window_cas,
             bench0.window_slots);
    $display("FIGURE cas_per_kcycle %0d", figure);

    traffic_on[0] = 1;
    traffic_on[1] = 1;
    fork
      mixed_traffic(0, 30, 3, 24, 8, 64, 1);
      mixed_traffic(1, 30, 3, 24, 8, 64, 1);
      #8000ns;
    join_any
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    drain_all(5000.0, "final phase");

    // pair 0 holds banks 0 and 8
    stream_figure("cas_both_ranks", 1, -1);
    stream_figure("cas_pair_avoided", 0, 0);
  endtask

  // activate latency for requests to idle banks of synced ranks
  task automatic latency_probe(input int channel, input int rank, input int bank, input int row,
                               inout int worst, inout int samples);
    dmc_channel_model model;
    dmc_request warm;
    dmc_request probe;
    longint edge0;
    longint earliest;
    int latency;
    model = model_of(channel);

    warm = send(channel, 1'b0, rank, 0, 16'h200, bank);
    while (!warm.done)
      @(posedge aclk);
    if (!model.rank_synced(rank))
      return;

    probe = send(channel, 1'b0, rank, bank, row, 5);
    model.probe_hit = 0;
    model.probe_armed = 1;
    model.probe_rank = rank;
    model.probe_bank = bank;
    model.probe_row = row;
    if (channel == 0)
      bench0.probe_request = probe;
    else
      bench1.probe_request = probe;
    while (!probe.done)
      @(posedge aclk);
    model.probe_armed = 0;
    if (!model.probe_hit) begin
      fail($sformatf("ch%0d no ACT-1 seen for the probe to rank %0d bank %0d", channel, rank, bank));
      return;
    end

    edge0 = (channel == 0 ? bench0.probe_first_edge : bench1.probe_first_edge) + 3;
    earliest = edge0 + 4;
    latency = int'(model.probe_act_slot - edge0);
    if (model.probe_prior + model.timing.value[TRRD] > earliest ||
        model.probe_faw + model.timing.value[TFAW] > earliest ||
        model.probe_refresh + model.timing.value[TRFCPB] > earliest ||
        model.probe_precharge + model.timing.value[TRP] > earliest ||
        model.probe_sync > edge0 ||
        model.probe_last_ref >= edge0 - 3 ||
        model.probe_other_act >= edge0 - 2) begin
      $display("ch%0d rank %0d bank %0d: ACT-1 %0d cycles after edge 0, held by an earlier command", channel,
               rank, bank, latency);
      return;
    end
    $display("ch%0d rank %0d bank %0d: ACT-1 %0d cycles after edge 0", channel, rank, bank, latency);
    samples++;
    if (latency > worst)
      worst = latency;
  endtask

  // Walking ones, then walking zeros, over the row and column bits. A read and a write each open
  // their bank from their own queue, and a read then returns the write.
  task automatic address_bits_case();
    for (int pass = 0; pass < 2; pass++) begin
      for (int bit_index = 0; bit_index < 18; bit_index++) begin
        for (int channel = 0; channel < 2; channel++) begin
          int row;
          int col;
          int rank;
          row = 1 << bit_index;
          col = 1 << (bit_index % 6);
          if (pass == 1) begin
            row = row ^ 18'h3FFFF;
            col = col ^ 6'h3F;
          end
          rank = (bit_index + channel) % 2;
          void'(send(channel, 1'b0, rank, bit_index % 16, row, col));
          void'(send(channel, 1'b1, 1 - rank, (bit_index + 5) % 16, row, col));
          void'(send(channel, 1'b0, 1 - rank, (bit_index + 5) % 16, row, col));
        end
        drain_all(5000.0, "row and column bits");
      end
    end
  endtask

  // Every entry of each queue opens its own bank and issues its CAS with every row and column bit set,
  // and then with every bit clear on the complementary rank and bank. The credits are held until each
  // entry has been written, so that the requests take the entries in turn.
  task automatic address_entries_case();
    for (int write = 0; write < 2; write++) begin
      for (int ones = 1; ones >= 0; ones--) begin
        exhaust_credits();
        for (int channel = 0; channel < 2; channel++) begin
          for (int k = 0; k < 32; k++) begin
            if (ones)
              void'(send(channel, write[0], k / 16, k % 16, 18'h3FFFF, 6'h3F));
            else
              void'(send(channel, write[0], 1 - k / 16, 15 - k % 16, 0, 0));
          end
        end
        while (backlog(0) > 0 || backlog(1) > 0)
          @(posedge aclk);
        #300ns;
        set_credit_hold(0, 0);
        set_credit_hold(1, 0);
        drain_all(5000.0, "address bits in every entry");
      end
    end
  endtask

  task automatic test_latency();
    int worst [2];
    int samples [2];
    int figure;
    worst = '{0, 0};
    samples = '{0, 0};
    for (int channel = 0; channel < 2; channel++)
      set_front_end(channel, 0, 100, 2, 0);
    fork
      for (int k = 0; k < 30; k++)
        latency_probe(0, k % 2, 1 + k / 2, 16'h300 + k, worst[0], samples[0]);
      for (int k = 0; k < 30; k++)
        latency_probe(1, (k + 1) % 2, 1 + k / 2, 16'h340 + k, worst[1], samples[1]);
    join
    drain_all(5000.0, "latency");
    figure = worst[0] > worst[1] ? worst[0] : worst[1];
    $display("latency samples: ch0 %0d, ch1 %0d", samples[0], samples[1]);
    if (samples[0] < 16 || samples[1] < 16)
      fail("too few unheld activates to measure the idle latency");
    $display("FIGURE idle_act_latency %0d", figure);
    address_bits_case();
    address_entries_case();
  endtask

  // resets
  task automatic background_traffic(input bit on);
    traffic_on[0] = on;
    traffic_on[1] = on;
    if (on) begin
      fork
        mixed_traffic(0, 35, 3, 20, 4, 16, 1);
        mixed_traffic(1, 35, 3, 20, 4, 16, 1);
      join_none
    end
  endtask

  bit apb_polling = 0;

  task automatic apb_poller();
    logic [31:0] value;
    bit error;
    int cycles;
    while (apb_polling) begin
      apb_access(1'b0, REG_QSTAT, '0, value, error, cycles);
      if (!prst_n)
        @(posedge prst_n);
    end
  endtask

  task automatic check_id_register();
    logic [31:0] value;
    reg_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID register 0x%08h", value));
  endtask

  // Old requests wait for credits through two fabric resets. None may complete, every descriptor
  // is stale, and the port stays closed until all of them have had their CAS.
  task automatic epoch_case();
    int old [2];
    int base_cas [2];
    int base_stale [2];
    dmc_request fresh [2];
    bit watching;
    exhaust_credits();
    for (int channel = 0; channel < 2; channel++)
      for (int k = 0; k < 8; k++)
        void'(send(channel, k % 3 == 0, 0, k, 16'hA00 + k, k));
    while (backlog(0) > 0 || backlog(1) > 0)
      @(posedge aclk);
    #100ns;
    for (int channel = 0; channel < 2; channel++) begin
      old[channel] = board_of(channel).unissued();
      base_cas[channel] = model_of(channel).count_cas;
      base_stale[channel] = board_of(channel).stale_issued;
    end
    fabric_reset_pulse(ARST_MIN_NS);
    #60ns;
    fabric_reset_pulse(ARST_MIN_NS);
    for (int channel = 0; channel < 2; channel++)
      fresh[channel] = send(channel, 1'b1, 0, 9, 16'hA10, 1);
    watching = 1;
    fork
      while (watching) begin
        @(negedge aclk);
        for (int channel = 0; channel < 2; channel++)
          if (ready_of(channel) && model_of(channel).count_cas - base_cas[channel] < old[channel])
            fail($sformatf("ch%0d req_ready high with %0d requests of the old epoch still waiting for a CAS",
                           channel, old[channel] - (model_of(channel).count_cas - base_cas[channel])));
      end
    join_none
    #200ns;
    set_credit_hold(0, 0);
    set_credit_hold(1, 0);
    drain_all(5000.0, "after two fabric resets");
    watching = 0;
    for (int channel = 0; channel < 2; channel++) begin
      int stale;
      stale = board_of(channel).stale_issued - base_stale[channel];
      if (stale != old[channel] || !fresh[channel].done)
        fail($sformatf("ch%0d %0d stale descriptors for %0d old requests, new request %s", channel, stale,
                       old[channel], fresh[channel].done ? string'("completed") : string'("not completed")));
    end
  endtask

  task automatic test_resets_alone();
    background_traffic(1);
    #2000ns;

    // mrst_n alone
    memory_reset_pulse(MRST_MIN_NS);
    restart_memory();
    #2000ns;

    // arst_n alone, a request waiting at the first edge after release
    fabric_reset_pulse(ARST_MIN_NS);
    void'(send(0, 1'b1, 0, 3, 16'h101, 1));
    void'(send(1, 1'b0, 1, 4, 16'h102, 2));
    #2000ns;

    // prst_n alone, during an apb access
    apb_polling = 1;
    fork
      apb_poller();
    join_none
    #1234ns;
    clear_of_edges();
    prst_n = 1'b0;
    delay_ns(PRST_MIN_NS);
    apb_polling = 0;
    clear_of_edges();
    prst_n = 1'b1;
    check_id_register();
    #1000ns;
    background_traffic(0);
    drain_all(10000.0, "after single resets");
    epoch_case();
  endtask

  task automatic test_resets_together();
    background_traffic(1);
    for (int round = 0; round < 3; round++) begin
      delay_ns(random.range(300, 3000));
      clear_of_edges();
      mrst_n = 1'b0;
      arst_n = 1'b0;
      prst_n = 1'b0;
      bench0.memory_reset_begin();
      bench1.memory_reset_begin();
      bench0.fabric_reset_begin(mclk_period);
      bench1.fabric_reset_begin(mclk_period);
      forget_sets();
      delay_ns(PRST_MIN_NS);
      clear_of_edges();
      mrst_n = 1'b1;
      arst_n = 1'b1;
      prst_n = 1'b1;
      bench0.memory_reset_end();
      bench1.memory_reset_end();
      check_id_register();
      restart_memory();
    end
    #2000ns;
    background_traffic(0);
    drain_all(10000.0, "after joint resets");
  endtask

  // sweep the reset across the clock crossing of one request or completion
  task automatic crossing_round(input bit memory, input bit completion_side, input real offset_ns);
    dmc_request request;
    dmc_request check;
    int row;
    row = 16'h400 + random.range(0, 255);
    request = send(0, completion_side, 0, 6, row, 2);
    void'(send(1, 1'b1, 1, 6, row, 2));
    if (completion_side) begin
      while (!request.issued)
        @(posedge mclk);
    end else begin
      while (board_of(0).accepted == 0 || request.accept_time == 0.0)
        @(posedge aclk);
    end
    delay_ns(offset_ns);
    if (memory) begin
      memory_reset_pulse(MRST_MIN_NS);
      restart_memory();
    end else begin
      fabric_reset_pulse(ARST_MIN_NS);
    end

    // first access after the reset, then read it back
    check = send(0, 1'b1, 1, 7, row, 3);
    void'(send(0, 1'b0, 1, 7, row, 3));
    void'(send(1, 1'b0, 1, 6, row, 2));
    drain_all(8000.0, "crossing round");
  endtask

  // arst_n in steps of an eighth of an mclk period from the aclk edge that writes a marked request, with
  // requests of the same burst in the ingress FIFO, the pop stage, the request register and the queues
  task automatic epoch_sweep_round(input int step);
    dmc_request marker;
    realtime target;
    for (int k = 0; k < 10; k++) begin
      for (int channel = 0; channel < 2; channel++) begin
        dmc_request request;
        request = send(channel, k % 3 == 1, (k + channel) % 2, (k * 5 + step) % 16, 16'h500 + k, step % 64);
        if (k == 4 && channel == 0)
          marker = request;
      end
    end
    while (marker.accept_time == 0.0)
      @(posedge aclk);
    target = marker.accept_time + 1.0 + (step % 96) * mclk_period / 8.0;
    if (target > $realtime)
      delay_ns(target - $realtime);
    fabric_reset_pulse(ARST_MIN_NS);
    if (step >= 96) begin
      delay_ns(20.0 + (step % 32) * mclk_period / 2.0);
      fabric_reset_pulse(ARST_MIN_NS);
    end
    for (int channel = 0; channel < 2; channel++) begin
      void'(send(channel, 1'b1, channel, 3, 16'h520, step % 64));
      void'(send(channel, 1'b0, channel, 3, 16'h520, step % 64));
    end
    drain_all(8000.0, $sformatf("fabric reset %0d eighths of an mclk period after the marked write", step % 96));
  endtask

  // first aclk edge after a fabric reset at which the request port is ready
  task automatic wait_port_open(input int channel, output realtime opened);
    opened = 0.0;
    for (int cycles = 0; cycles < 10000 && opened == 0.0; cycles++) begin
      @(negedge aclk);
      if (arst_n && ready_of(channel))
        opened = $realtime;
    end
  endtask

  // arst_n in each half mclk cycle of one crossing of a lone request on each channel: from its transfer
  // until its queue entry is written, or from its CAS until its completion has been offered. The request
  // completes only if its completion was taken before the assertion. Otherwise it issues with dp_stale
  // set and no completion, or is lost in the ingress FIFO, and the port stays closed until it has issued.
  task automatic fabric_crossing_round(input bit completion_side, input int step);
    dmc_request request [2];
    dmc_request fresh [2];
    realtime opened [2];
    realtime asserted;
    int row;
    int cas_before;
    row = 16'h460 + 2 * step + completion_side;
    cas_before = model_of(0).count_cas;
    for (int channel = 0; channel < 2; channel++)
      request[channel] = send(channel, step % 2, channel, 7, row, step % 64);
    if (completion_side) begin
      while (model_of(0).count_cas == cas_before)
        @(negedge mclk);
      delay_ns(step * mclk_period / 2.0);
    end else begin
      while (request[0].accept_time == 0.0)
        @(posedge aclk);
      if (request[0].accept_time + step * mclk_period / 2.0 > $realtime)
        delay_ns(request[0].accept_time + step * mclk_period / 2.0 - $realtime);
    end
    asserted = $realtime;
    fabric_reset_pulse(ARST_MIN_NS);
    for (int channel = 0; channel < 2; channel++)
      fresh[channel] = send(channel, 1'b1, channel, 7, row, (step + 1) % 64);
    fork
      wait_port_open(0, opened[0]);
      wait_port_open(1, opened[1]);
      drain_all(8000.0, $sformatf("fabric reset %0d half cycles into the %s crossing", step,
                                  completion_side ? string'("completion") : string'("request")));
    join
    for (int channel = 0; channel < 2; channel++) begin
      if (request[channel].done && request[channel].done_time > asserted)
        fail($sformatf("ch%0d %s completed after the fabric reset", channel, request[channel].text()));
      if (request[channel].issued && request[channel].stale &&
          request[channel].cas_time - DP_DELAY * mclk_period > opened[channel])
        fail($sformatf("ch%0d request port ready at %0.3f ns, before the CAS of %s", channel, opened[channel],
                       request[channel].text()));
      if (!fresh[channel].done)
        fail($sformatf("ch%0d %s, held at the port through the fabric reset, did not complete", channel,
                       fresh[channel].text()));
    end
  endtask

  task automatic test_reset_crossing();
    for (int side = 0; side < 2; side++)
      for (int step = 0; step < 24; step++)
        fabric_crossing_round(side[0], step);
    for (int step = 0; step < 128; step++)
      epoch_sweep_round(step);
    for (int side = 0; side < 2; side++)
      for (int memory = 0; memory < 2; memory++)
        for (int step = 0; step < 10; step++)
          crossing_round(memory[0], side[0], step * 0.7);
  endtask

  // frequency changes
  task automatic fill_queues(input int count);
    for (int channel = 0; channel < 2; channel++) begin
      set_credit_hold(channel, 1);
      for (int k = 0; k < count; k++)
        void'(random_request(channel, 50, 3, 4, 16, 1));
    end
  endtask

  // every timer near the top of its range
  task automatic long_timer_case();
    dmc_timing timing;
    timing = timing_for(base_period);
    timing.value[TRCD] = 63;
    timing.value[TRP] = 63;
    timing.value[TRAS] = 100;
    timing.value[TRRD] = 31;
    timing.value[TFAW] = 127;
    timing.value[TCCD_L] = 31;
    timing.value[TWTR_S] = 50;
    timing.value[TWTR_L] = 63;
    timing.value[TRTW] = 63;
    timing.value[TWR] = 100;
    timing.value[TRTP] = 31;
    timing.value[TRFCPB] = 300;
    timing.value[TRANK] = 15;
    timing.value[TWCKSYNC] = 31;
    write_set(2, timing, base_period);
    switch_set(2);
    background_traffic(1);
    #3000ns;
    background_traffic(0);
    drain_all(30000.0, "with long timers");
    switch_set(1);
  endtask

  task automatic test_dfs();
    real slow_period;
    slow_period = 5.0;
    write_set(3, timing_for(slow_period), slow_period);

    // fast to slow under traffic
    background_traffic(1);
    #1500ns;
    switch_set(3);
    #3000ns;
    background_traffic(0);
    drain_all(20000.0, "after change to the slowest set");

    // slow to fast with full queues
    fill_queues(40);
    fork
      switch_set(1);
      begin
        #2000ns;
        set_credit_hold(0, 0);
        set_credit_hold(1, 0);
      end
    join
    drain_all(10000.0, "after change to the fastest set");

    // with stopped regions, ranks in self-refresh and queues empty
    write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START | CTRL_POWERDOWN | CTRL_SELFREFRESH |
               CTRL_CLOCKSTOP);
    void'(send(0, 1'b0, 0, 2, 16'h111, 1));
    void'(send(1, 1'b0, 1, 2, 16'h111, 1));
    drain_all(5000.0, "before idle");
    for (int wait_round = 0; model_of(0).count_sre == 0 || model_of(1).count_sre == 0; wait_round++) begin
      if (wait_round > 200) begin
        fail("idle ranks did not enter self-refresh");
        break;
      end
      #100ns;
    end
    #500ns;
    switch_set(3);
    write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START);
    background_traffic(1);
    #2000ns;
    background_traffic(0);
    drain_all(20000.0, "after change from idle");
    switch_set(1);

    // row misses keep an ACT-1 every few cycles, and the request moves by one cycle a round
    for (int step = 0; step < 12; step++) begin
      traffic_on[0] = 1;
      traffic_on[1] = 1;
      fork
        mixed_traffic(0, 30, 3, 16, 64, 64, 0);
        mixed_traffic(1, 30, 3, 16, 64, 64, 0);
      join_none
      #400ns;
      mclk_cycles(step);
      switch_set(active_set == 1 ? 3 : 1);
      traffic_on[0] = 0;
      traffic_on[1] = 0;
      drain_all(20000.0, "change after ACT-1");
    end
    if (active_set != 1)
      switch_set(1);
    background_traffic(1);
    #2000ns;
    background_traffic(0);
    drain_all(10000.0, "after frequency changes");
    long_timer_case();
  endtask

  // held-for-write marks
  task automatic held_marks_case();
    for (int channel = 0; channel < 2; channel++)
      void'(send(channel, 1'b1, 0, 13, 16'h124, 0));
    drain_all(5000.0, "held marks setup");
    reg_write(REG_POLICY1, 32'h0040_0000);
    exhaust_credits();
    for (int channel = 0; channel < 2; channel++) begin
      void'(send(channel, 1'b0, 0, 13, 16'h124, 0));
      void'(send(channel, 1'b0, 0, 13, 16'h124, 1));
      void'(send(channel, 1'b1, 0, 13, 16'h124, 0));
    end
    #300ns;
    set_credit_hold(0, 0);
    set_credit_hold(1, 0);
    drain_all(5000.0, "held marks");
    reg_write(REG_POLICY1, 32'h0040_0100);
  endtask

  // urgency on one address
  task automatic urgency_case(input bit held);
    for (int channel = 0; channel < 2; channel++)
      void'(send(channel, 1'b1, 0, 14, 16'h125, 2));
    drain_all(5000.0, "urgency setup");
    if (held)
      exhaust_credits();
    for (int channel = 0; channel < 2; channel++) begin
      void'(send(channel, 1'b0, 0, 14, 16'h125, 2, 0));
      void'(send(channel, 1'b1, 0, 14, 16'h125, 2, 0));
      void'(send(channel, 1'b0, 0, 14, 16'h125, 2, 15));
    end
    #300ns;
    set_credit_hold(0, 0);
    set_credit_hold(1, 0);
    drain_all(5000.0, "urgent read behind a write");
  endtask

  // write and read to one address
  task automatic same_address_case(input bit held);
    if (held)
      exhaust_credits();
    for (int channel = 0; channel < 2; channel++) begin
      void'(send(channel, 1'b1, 0, 15, 16'h126, 4));
      void'(send(channel, 1'b0, 0, 15, 16'h126, 4));
      void'(send(channel, 1'b0, 0, 15, 16'h126, 4));
      void'(send(channel, 1'b1, 0, 15, 16'h126, 4));
      void'(send(channel, 1'b0, 0, 15, 16'h126, 4));
    end
    #200ns;
    set_credit_hold(0, 0);
    set_credit_hold(1, 0);
    drain_all(5000.0, "one address both ways");
  endtask

  // The read opens row A, and the second request goes to row A or to the row that its PRE closes.
  // Offsets run over the PRE, ACT-1 and CAS picks of the bank.
  task automatic pick_edge_round(input int offset, input bit closing_row, input int step);
    int bank [2];
    int row_a;
    int row_b;
    row_a = 16'h900 + step * 2;
    row_b = row_a + 1;
    bank = '{2, 6};
    for (int channel = 0; channel < 2; channel++) begin
      void'(send(channel, 1'b1, step % 2, bank[channel], row_a, 1));
      void'(send(channel, 1'b1, step % 2, bank[channel], row_b, 1));
    end
    drain_all(5000.0, "pick edge setup");
    if (offset < 0) begin
      for (int channel = 0; channel < 2; channel++)
        void'(send(channel, 1'b1, step % 2, bank[channel], row_a, 1));
      aclk_cycles(-offset);
    end
    for (int channel = 0; channel < 2; channel++)
      void'(send(channel, 1'b0, step % 2, bank[channel], row_a, 1));
    if (offset >= 0) begin
      aclk_cycles(offset);
      for (int channel = 0; channel < 2; channel++)
        void'(send(channel, closing_row ? step[0] : 1'b1, step % 2, bank[channel], closing_row ? row_b : row_a, 1));
    end
    drain_all(5000.0, $sformatf("request %0d cycles from the read that opens its bank", offset));
  endtask

  // Row hits to one bank of every bank group of both ranks, each group kept at up to three waiting
  // requests, so that a held group never starves the others of new work.
  task automatic group_stream(input int channel, input bit write);
    dmc_request sent [$];
    int turn;
    int col;
    turn = 0;
    col = 0;
    while (traffic_on[channel]) begin
      @(posedge aclk);
      if (arst_n && backlog(channel) < 2) begin
        int waiting [8];
        waiting = '{default: 0};
        for (int i = sent.size() - 1; i >= 0; i--) begin
          if (sent[i].issued)
            sent.delete(i);
          else
            waiting[sent[i].rank * 4 + sent[i].bank / 4]++;
        end
        for (int tries = 0; tries < 8; tries++) begin
          int target;
          target = (turn + tries) % 8;
          if (waiting[target] < 3) begin
            sent.push_back(send(channel, write, target / 4, (target % 4) * 4 + 1, 16'h1F0 + target / 4, col % 64));
            col++;
            turn = target + 1;
            break;
          end
        end
      end
    end
  endtask

  // An MRW to one rank while both channels stream to every bank group. From the end of the APB write
  // until the MRW-2 the rank takes no RD16, WR16 or ACT-1, which the protocol checker enforces.
  task automatic mode_register_stream_case(input int channel, input int rank, input bit write);
    traffic_on[0] = 1;
    traffic_on[1] = 1;
    fork
      group_stream(0, write);
      group_stream(1, write);
      begin
        #700ns;
        mode_register_write(channel, rank, 13, 8'h30 + 2 * channel + rank);
        #500ns;
        traffic_on[0] = 0;
        traffic_on[1] = 0;
      end
    join
    drain_all(5000.0, "mode register write under streams to every bank group");
  endtask

  // entries that one queue takes while the descriptor credits are held
  task automatic queue_capacity(output int capacity);
    logic [31:0] value;
    exhaust_credits();
    for (int k = 0; k < 40; k++)
      void'(send(0, 1'b0, 0, 14, 16'h7E0, k));
    while (backlog(0) > 0)
      @(posedge aclk);
    #200ns;
    reg_read(REG_QSTAT, value);
    capacity = int'(value[5:0]);
    set_credit_hold(0, 0);
    set_credit_hold(1, 0);
    drain_all(5000.0, "queue capacity");
    $display("read queue takes %0d entries", capacity);
  endtask

  // A request of one row waits for the youngest older entry of its row in the other queue, whatever
  // the entry indices. With the credits held, fillers take entries 0 to young, older entries of the row
  // take the entries above, and the fillers then issue, so that the younger entries of the row that
  // follow reuse entries 0 to young. The request of the other direction comes last, and the credits let
  // the older entries and the first younger one issue. Everything goes to rank 1, the rank of the
  // credit-spending reads, so that no rank switch lets a younger entry issue before the fillers.
  //
  // A request freed too early is still held behind the rest of its row by the turnaround and by the
  // rule that reads go first, so the set stretches tccd_l to 16 and cuts twtr to 8. A read waiting on
  // writes starts a drain that ends when its awaited write has issued, and then meets twtr before the
  // next write meets tccd_l. A write waiting on reads sits in a drain that a write count of 1 keeps on,
  // and a write X to another bank group, sent once the first younger read has issued, takes the slot at
  // trtw and holds the reads off by twtr. A dependency on any entry but the youngest therefore shows as
  // a CAS out of arrival order.
  task automatic youngest_entry_case(input bit write_first, input int capacity);
    if (write_first) begin
      reg_write(REG_POLICY0, 32'h0008_3F08);
      reg_write(REG_POLICY1, 32'h0040_03FF);
    end else begin
      reg_write(REG_POLICY0, 32'h0000_0108);
    end
    for (int young = 0; young < capacity - 3; young++) begin
      dmc_request fillers [2][$];
      dmc_request first_younger [2];
      int row;
      row = 16'h780 + young;
      // the bank of X opened ahead, so that X is ready in time
      for (int channel = 0; channel < 2; channel++)
        void'(send(channel, 1'b0, 1, 0, 16'h7A0, 0));
      drain_all(5000.0, "bank of X");
      exhaust_credits();
      for (int channel = 0; channel < 2; channel++) begin
        for (int k = 0; k <= young; k++)
          fillers[channel].push_back(send(channel, write_first, 1, 13, 16'h7C0, k));
        for (int k = young + 1; k < capacity - 3; k++)
          void'(send(channel, write_first, 1, 12, row, k));
      end
      while (backlog(0) > 0 || backlog(1) > 0)
        @(posedge aclk);
      #150ns;
      grant_credits(0, young + 1);
      grant_credits(1, young + 1);
      foreach (fillers[0][k])
        wait_issued(fillers[0][k], 3000.0, "filler");
      foreach (fillers[1][k])
        wait_issued(fillers[1][k], 3000.0, "filler");
      for (int channel = 0; channel < 2; channel++) begin
        for (int k = 0; k <= young; k++) begin
          dmc_request younger;
          younger = send(channel, write_first, 1, 12, row, 32 + k);
          if (k == 0)
            first_younger[channel] = younger;
        end
        void'(send(channel, !write_first, 1, 12, row, 0));
      end
      while (backlog(0) > 0 || backlog(1) > 0)
        @(posedge aclk);
      #100ns;
      grant_credits(0, capacity - 3 - young);
      grant_credits(1, capacity - 3 - young);
      fork
        begin
          wait_issued(first_younger[0], 3000.0, "first younger entry");
          if (!write_first)
            void'(send(0, 1'b1, 1, 0, 16'h7A0, young % 64));
          set_credit_hold(0, 0);
        end
        begin
          wait_issued(first_younger[1], 3000.0, "first younger entry");
          if (!write_first)
            void'(send(1, 1'b1, 1, 0, 16'h7A0, young % 64));
          set_credit_hold(1, 0);
        end
      join
      drain_all(5000.0, $sformatf("request behind entries 0 to %0d of its row", young));
    end
    reg_write(REG_POLICY0, 32'h0008_1008);
    reg_write(REG_POLICY1, 32'h0040_0100);
  endtask

  // ordering
  task automatic test_ordering();
    dmc_request first;
    dmc_request read1;
    dmc_timing timing;
    int capacity;
    reg_write(REG_POLICY0, 32'h0008_1008);

    // same rows across queues with mixed qos
    traffic_on[0] = 1;
    traffic_on[1] = 1;
    fork
      mixed_traffic(0, 50, 1, 16, 1, 4, 1);
      mixed_traffic(1, 50, 3, 16, 2, 2, 1);
      #4000ns;
    join_any
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    drain_all(10000.0, "same-row traffic");

    // one address, both queues, mixed qos
    for (int round = 0; round < 20; round++) begin
      for (int k = 0; k < 6; k++) begin
        for (int channel = 0; channel < 2; channel++) begin
          bit write;
          int qos;
          write = random.chance(50);
          qos = random.chance(50) ? 15 : 0;
          void'(send(channel, write, channel, 9, 16'h777, 7, qos));
        end
      end
      drain_all(5000.0, "one address");
    end

    // held reads and a drain on an open row
    for (int channel = 0; channel < 2; channel++) begin
      void'(send(channel, 1'b1, 0, 10, 16'h123, 3));
      void'(send(channel, 1'b1, 0, 10, 16'h123, 9));
    end
    drain_all(5000.0, "held-read setup");
    reg_write(REG_POLICY0, 32'h0000_0108);
    for (int channel = 0; channel < 2; channel++) begin
      void'(send(channel, 1'b0, 0, 10, 16'h123, 0));
      set_credit_hold(channel, 1);
      void'(send(channel, 1'b0, 0, 10, 16'h123, 3));
      void'(send(channel, 1'b0, 0, 10, 16'h123, 9));
      void'(send(channel, 1'b1, 0, 10, 16'h123, 3));
    end
    #300ns;
    set_credit_hold(0, 0);
    set_credit_hold(1, 0);
    drain_all(5000.0, "held-read drain");
    reg_write(REG_POLICY0, 32'h0008_1008);

    // a same-row read arriving as the write is picked
    for (int step = 0; step < 16; step++) begin
      for (int channel = 0; channel < 2; channel++)
        void'(send(channel, 1'b1, step % 2, 11, 16'h600 + step, 4));
      aclk_cycles(step);
      for (int channel = 0; channel < 2; channel++)
        void'(send(channel, 1'b0, step % 2, 11, 16'h600 + step, 4));
      drain_all(5000.0, "read at the pick edge");
    end

    // writes A, B, C, D in successive cycles to an idle bank, C and D to one column
    for (int round = 0; round < 4; round++) begin
      for (int channel = 0; channel < 2; channel++) begin
        void'(send(channel, 1'b1, round % 2, 12 + round, 16'h700, 1));
        void'(send(channel, 1'b1, round % 2, 12 + round, 16'h700, 2));
        void'(send(channel, 1'b1, round % 2, 12 + round, 16'h700, 3));
        void'(send(channel, 1'b1, round % 2, 12 + round, 16'h700, 3));
        for (int col = 1; col <= 3; col++)
          void'(send(channel, 1'b0, round % 2, 12 + round, 16'h700, col));
      end
      drain_all(5000.0, "successive writes");
    end

    held_marks_case();
    queue_capacity(capacity);
    timing = timing_for(base_period);
    timing.value[TCCD_L] = 16;
    timing.value[TWTR_S] = 8;
    timing.value[TWTR_L] = 8;
    write_set(2, timing, base_period);
    switch_set(2);
    youngest_entry_case(0, capacity);
    youngest_entry_case(1, capacity);
    switch_set(1);
    urgency_case(0);
    urgency_case(1);
    same_address_case(0);
    same_address_case(1);
    for (int offset = -4; offset <= 60; offset++)
      pick_edge_round(offset, 0, offset + 4);
    for (int offset = 0; offset <= 60; offset++)
      pick_edge_round(offset, 1, offset + 70);

    // mode register writes between queued requests
    background_traffic(1);
    for (int round = 0; round < 4; round++) begin
      #300ns;
      mode_register_write(round % 2, round / 2, 11, 8'hA0 + round);
    end
    background_traffic(0);
    drain_all(5000.0, "after mode register writes");
    for (int channel = 0; channel < 2; channel++)
      for (int rank = 0; rank < 2; rank++)
        for (int write = 0; write < 2; write++)
          mode_register_stream_case(channel, rank, write[0]);
  endtask

  // Idle ranks refresh every 16 slots with tpbr2pbr 1, so a REFpb can follow the last one of its
  // rank in the next slot and the registered pick must keep a second REFpb off the same pair.
  task automatic fast_refresh_case();
    dmc_timing timing;
    int refreshes_before [2];
    longint start [2];
    timing = timing_for(base_period);
    timing.value[TREFIPB] = 16;
    timing.value[TPBR2PBR] = 1;
    timing.value[TRFCPB] = 60;
    timing.value[TXSR] = 40;
    write_set(2, timing, base_period);
    switch_set(2);
    for (int channel = 0; channel < 2; channel++) begin
      refreshes_before[channel] = model_of(channel).count_refresh;
      start[channel] = model_of(channel).now;
    end
    #3000ns;
    for (int channel = 0; channel < 2; channel++) begin
      longint slots;
      int refreshes;
      slots = model_of(channel).now - start[channel];
      refreshes = model_of(channel).count_refresh - refreshes_before[channel];
      $display("ch%0d %0d REFpb in %0d slots at trefipb 16", channel, refreshes, slots);
      if (refreshes > 2 * (slots / 16 + 2) || refreshes < 2 * (slots / 16 - 10))
        fail($sformatf("ch%0d %0d REFpb in %0d slots on two idle ranks at trefipb 16", channel, refreshes, slots));
    end

    // urgent refresh against row hits
    timing.value[TREFIPB] = 40;
    write_set(3, timing, base_period);
    switch_set(3);
    traffic_on[0] = 1;
    fork
      while (traffic_on[0]) begin
        @(posedge aclk);
        for (int channel = 0; channel < 2; channel++)
          if (backlog(channel) < 6) begin
            int bank;
            int col;
            bank = traffic_random[channel].range(0, 3) % 2;
            bank += 8 * traffic_random[channel].range(0, 1);
            col = traffic_random[channel].range(0, 15);
            void'(send(channel, 1'b0, 0, bank, 16'h41, col));
          end
      end
      #3000ns;
    join_any
    traffic_on[0] = 0;
    drain_all(5000.0, "row hits at trefipb 40");
    switch_set(1);
  endtask

  // On idle ranks ordinary refresh takes each REFpb soon after it is owed. A frequency change clears the
  // debt at SRE and restarts the interval at SRX, so the k-th REFpb after SRX is owed k intervals later.
  // txsr is cut to 20 so that the first intervals end after it, and the interval to 128 to see every
  // pair twice in a short run.
  task automatic idle_refresh_case();
    dmc_timing timing;
    int interval;
    int allowance;
    timing = timing_for(base_period);
    timing.value[TXSR] = 20;
    timing.value[TREFIPB] = 128;
    write_set(2, timing, base_period);
    interval = timing.value[TREFIPB];
    allowance = 8;
    record_commands(1);
    switch_set(2);
    mclk_cycles(18 * interval);
    for (int channel = 0; channel < 2; channel++) begin
      dmc_channel_model model;
      model = model_of(channel);
      for (int rank = 0; rank < 2; rank++) begin
        longint exit_slot;
        longint refreshes [$];
        int pairs [$];
        int pairs_seen;
        exit_slot = -1;
        foreach (model.history[i]) begin
          if (model.history[i].rank != rank)
            continue;
          if (model.history[i].kind == C_SRX) begin
            exit_slot = model.history[i].slot;
            refreshes.delete();
            pairs.delete();
          end else if (model.history[i].kind == C_REFPB && exit_slot >= 0) begin
            refreshes.push_back(model.history[i].slot);
            pairs.push_back(model.history[i].pair);
          end
        end
        if (exit_slot < 0) begin
          fail($sformatf("ch%0d rank %0d no SRX seen in the frequency change", channel, rank));
          continue;
        end
        for (int k = 1; exit_slot + (k + 1) * interval + allowance < model.now; k++) begin
          longint deadline;
          deadline = exit_slot + (k + 1) * interval + allowance;
          if (refreshes.size() < k || refreshes[k - 1] > deadline) begin
            fail($sformatf("ch%0d rank %0d idle: REFpb %0d after SRX in slot %0d, owed from slot %0d, due by slot %0d",
                           channel, rank, k, exit_slot, exit_slot + k * interval, deadline));
            break;
          end
        end
        if (refreshes.size() > (model.now - exit_slot) / interval + 1)
          fail($sformatf("ch%0d rank %0d idle: %0d REFpb in the %0d slots after SRX, trefipb %0d", channel, rank,
                         refreshes.size(), model.now - exit_slot, interval));
        pairs_seen = 0;
        foreach (pairs[k]) begin
          if (pairs[k] != (pairs[0] + k) % 8)
            fail($sformatf("ch%0d rank %0d idle: REFpb %0d after SRX to pair %0d, pair %0d expected", channel,
                           rank, k + 1, pairs[k], (pairs[0] + k) % 8));
          pairs_seen |= 1 << pairs[k];
        end
        if (pairs_seen != 8'hFF)
          fail($sformatf("ch%0d rank %0d idle: %0d REFpb after SRX reached pairs 0x%02h", channel, rank,
                         refreshes.size(), pairs_seen));
      end
    end
    record_commands(0);
    switch_set(1);
  endtask

  // refresh against open partner banks and row-hit streams
  task automatic test_refresh();
    dmc_request miss [2];
    idle_refresh_case();
    reg_write(REG_POLICY2, 32'h0000_0040);

    // partner banks 1 and 9 kept open by row hits
    traffic_on[0] = 1;
    traffic_on[1] = 1;
    fork
      while (traffic_on[0]) begin
        @(posedge aclk);
        for (int channel = 0; channel < 2; channel++)
          if (backlog(channel) < 8) begin
            bit write;
            int bank;
            int col;
            write = traffic_random[channel].chance(20);
            bank = traffic_random[channel].chance(50) ? 1 : 9;
            col = traffic_random[channel].range(0, 15);
            void'(send(channel, write, 0, bank, 16'h40, col));
          end
      end
      #5000ns;
    join_any
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    drain_all(5000.0, "partner banks");

    // an older row miss behind a stream of row hits to its bank
    for (int channel = 0; channel < 2; channel++)
      void'(send(channel, 1'b0, 0, 5, 16'h50, 0));
    drain_all(5000.0, "open row");
    traffic_on[0] = 1;
    fork
      while (traffic_on[0]) begin
        @(posedge aclk);
        for (int channel = 0; channel < 2; channel++)
          if (backlog(channel) < 6)
            void'(send(channel, 1'b0, 0, 5, 16'h50, traffic_random[channel].range(0, 31)));
      end
      begin
        #300ns;
        for (int channel = 0; channel < 2; channel++)
          miss[channel] = send(channel, 1'b0, 0, 5, 16'h51, 1);
        #4000ns;
      end
    join_any
    traffic_on[0] = 0;
    drain_all(5000.0, "row miss behind hits");
    for (int channel = 0; channel < 2; channel++) begin
      if (miss[channel].done_time - miss[channel].accept_time > 1500.0)
        fail($sformatf("ch%0d row-miss read waited %0.0f ns behind row hits", channel,
                       miss[channel].done_time - miss[channel].accept_time));
      if (model_of(channel).count_refresh == 0)
        fail($sformatf("ch%0d no refresh issued", channel));
    end
    fast_refresh_case();
  endtask

  // Entry thresholds, WCK stop and precharge far below rl and wl, so that a rank is idle and precharged
  // while its data bursts are still due.
  task automatic quick_entry_case();
    dmc_timing timing;
    timing = timing_for(base_period);
    timing.value[TRAS] = 3;
    timing.value[TRP] = 2;
    timing.value[TRTP] = 1;
    timing.value[TWR] = 1;
    timing.value[TWCKIDLE] = 1;
    timing.value[TPDIDLE] = 1;
    timing.value[TSRIDLE] = 2;
    write_set(2, timing, base_period);
    switch_set(2);
    for (int mode = 0; mode < 2; mode++) begin
      write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START | (mode == 0 ? CTRL_POWERDOWN : CTRL_SELFREFRESH));
      for (int step = 0; step < 12; step++) begin
        for (int channel = 0; channel < 2; channel++)
          void'(send(channel, step % 3 == 1, (step + channel) % 2, step, 16'h1A0, step));
        drain_all(5000.0, "entry soon after a CAS");
        delay_ns(step * 7);
      end
      mclk_cycles(100);
    end
    write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START);
    switch_set(1);
  endtask

  // power-down, self-refresh and clock stop
  task automatic test_lowpower();
    write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START | CTRL_POWERDOWN | CTRL_SELFREFRESH |
               CTRL_CLOCKSTOP);
    for (int round = 0; round < 3; round++) begin
      background_traffic(1);
      #800ns;
      background_traffic(0);
      drain_all(5000.0, "before idle");
      #1500ns;
    end
    for (int channel = 0; channel < 2; channel++) begin
      dmc_channel_model model;
      model = model_of(channel);
      for (int rank = 0; rank < 2; rank++)
        if (model.rank_pde[rank] == 0 || model.rank_sre[rank] == 0 || model.rank_clock_stop[rank] == 0 ||
            model.rank_wck_stop[rank] == 0)
          fail($sformatf("ch%0d rank %0d idle did not reach power-down, self-refresh, clock stop and WCK stop",
                         channel, rank));
    end

    // a new request racing the entry
    for (int step = 0; step < 24; step++) begin
      void'(send(0, 1'b0, 0, 3, 16'h90, 1));
      void'(send(1, 1'b1, 1, 3, 16'h90, 1));
      drain_all(5000.0, "race setup");
      delay_ns(20 + step * 6);
      void'(send(0, 1'b1, 0, 4, 16'h91, step % 16));
      void'(send(1, 1'b0, 1, 4, 16'h91, step % 16));
      drain_all(5000.0, "race with power-down entry");
    end
    for (int step = 0; step < 8; step++) begin
      delay_ns(380 + step * 20);
      void'(send(0, 1'b0, step % 2, 4, 16'h91, step));
      void'(send(1, 1'b0, step % 2, 4, 16'h91, step));
      drain_all(5000.0, "race with self-refresh entry");
    end
    write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START);
    quick_entry_case();
    background_traffic(1);
    #1000ns;
    background_traffic(0);
    drain_all(5000.0, "after low power");
  endtask

  // Overdue PRE behind row hits, with the miss in each queue entry in turn. With the credits held,
  // requests to rank 1 fill the entries below the miss and two hits of its bank come just before it.
  // The hits hold the row open whether or not they can issue, so only pre_age lets the PRE through
  // before the credits return.
  task automatic overdue_precharge_case();
    dmc_timing timing;
    int pre_age;
    int capacity;
    // An urgent refresh of the bank's pair would close the bank in time without pre_age. A frequency
    // change clears the debt that the read stream left, and a long interval keeps it low.
    timing = timing_for(base_period);
    timing.value[TREFIPB] = 400;
    write_set(2, timing, base_period);
    switch_set(2);
    pre_age = 16;
    reg_write(REG_POLICY2, pre_age);
    // the per-entry sweeps below reach the top entries only in a full queue
    queue_capacity(capacity);
    if (capacity != QUEUE_ENTRIES)
      fail($sformatf("read queue takes %0d entries, QUEUE_DEPTH is %0d", capacity, QUEUE_ENTRIES));
    for (int write = 0; write < 2; write++) begin
      for (int entry = 2; entry < QUEUE_ENTRIES; entry++) begin
        dmc_request miss [2];
        int hit_row;
        hit_row = 16'hD00 + 2 * entry + 64 * write;
        for (int channel = 0; channel < 2; channel++)
          void'(send(channel, write[0], 0, 3, hit_row, 0));
        drain_all(5000.0, "overdue PRE setup");
        exhaust_credits();
        record_commands(1);
        for (int channel = 0; channel < 2; channel++) begin
          for (int k = 0; k < entry - 2; k++)
            void'(send(channel, write[0], 1, k % 16, 16'hDA0, k));
          void'(send(channel, write[0], 0, 3, hit_row, 1));
          void'(send(channel, write[0], 0, 3, hit_row, 2));
          miss[channel] = send(channel, write[0], 0, 3, hit_row + 1, 5);
        end
        while (miss[0].accept_time == 0.0 || miss[1].accept_time == 0.0)
          @(posedge aclk);
        // a refresh between rounds may have closed the bank, so tras of its next activate counts too,
        // and so does twr of the write that opened the row
        for (int channel = 0; channel < 2; channel++) begin
          dmc_channel_model model;
          longint precharge;
          longint opened;
          longint limit;
          model = model_of(channel);
          timing = model.timing;
          for (int cycles = 0; cycles < 1000; cycles++) begin
            precharge = first_command(channel, C_PREPB, 0, 3, miss[channel].accept_slot);
            opened = -1;
            foreach (model.history[k])
              if (model.history[k].kind == C_ACT2 && model.history[k].rank == 0 && model.history[k].bank == 3 &&
                  (precharge < 0 || model.history[k].slot < precharge))
                opened = model.history[k].slot;
            // the miss waits from its entry write, edge 2, about 8 slots after its transfer
            limit = miss[channel].accept_slot + 8 + pre_age;
            if (opened + timing.value[TRAS] > limit)
              limit = opened + timing.value[TRAS];
            if (model.write_slot[0][3] + timing.value[TWR] > limit && model.write_slot[0][3] < miss[channel].accept_slot)
              limit = model.write_slot[0][3] + timing.value[TWR];
            limit += 8;
            if (precharge >= 0 || (model.bank_open[0][3] && model.now > limit))
              break;
            @(posedge mclk);
          end
          if (precharge < 0 || precharge > limit)
            fail($sformatf("ch%0d PRE for the %s row miss in entry %0d in slot %0d, accepted in slot %0d, limit %0d",
                           channel, write ? string'("write") : string'("read"), entry, precharge,
                           miss[channel].accept_slot, limit));
        end
        if (entry == QUEUE_ENTRIES - 1)
          expect_queue_count(write[0], QUEUE_ENTRIES, "row miss in the top entry behind hits");
        record_commands(0);
        set_credit_hold(0, 0);
        set_credit_hold(1, 0);
        drain_all(5000.0, "overdue PRE");
      end
    end
    reg_write(REG_POLICY2, 32'h0000_0080);
    switch_set(1);
  endtask

  // drain with an urgent miss on the same bank
  task automatic drain_hit_case();
    dmc_request write [2];
    int row_b;
    row_b = 16'hE00 + 16'h800;
    reg_write(REG_POLICY1, 32'h0040_0008);
    for (int channel = 0; channel < 2; channel++)
      void'(send(channel, 1'b0, 0, 4, 16'hE00, 0));
    drain_all(5000.0, "drain hit setup");
    exhaust_credits();
    record_commands(1);
    for (int channel = 0; channel < 2; channel++) begin
      write[channel] = send(channel, 1'b1, 0, 4, 16'hE00, 1);
      void'(send(channel, 1'b0, 0, 4, row_b, 1, 15));
    end
    #400ns;
    set_credit_hold(0, 0);
    set_credit_hold(1, 0);
    drain_all(5000.0, "drain hit");
    for (int channel = 0; channel < 2; channel++) begin
      longint cas;
      int to_b;
      int to_bank;
      cas = first_command(channel, C_WR, 0, 4, 0);
      to_b = count_activates(channel, 0, 4, row_b, cas);
      to_bank = count_activates(channel, 0, 4, -1, cas);
      if (cas < 0 || to_b > 1 || to_bank > 2)
        fail($sformatf("ch%0d drained write hit in slot %0d after %0d activates of the urgent read's row, %0d of its bank",
                       channel, cas, to_b, to_bank));
    end
    record_commands(0);
    reg_write(REG_POLICY1, 32'h0040_0080);
  endtask

  // forced drain with an ineligible miss
  task automatic ineligible_miss_case(input bit held);
    dmc_request read [2];
    dmc_request write [2];
    reg_write(REG_POLICY1, 32'h0040_0000);
    reg_write(REG_POLICY2, 32'h0000_0000);
    for (int channel = 0; channel < 2; channel++)
      void'(send(channel, 1'b0, 0, 5, 16'hF00, 0));
    drain_all(5000.0, "ineligible miss setup");
    if (held)
      exhaust_credits();
    for (int channel = 0; channel < 2; channel++) begin
      read[channel] = send(channel, 1'b0, 0, 5, 16'hF00 + 16'h800, 2);
      write[channel] = send(channel, 1'b1, 0, 5, 16'hF00, 3);
    end
    #300ns;
    set_credit_hold(0, 0);
    set_credit_hold(1, 0);
    drain_all(5000.0, "ineligible miss");
    for (int channel = 0; channel < 2; channel++)
      if (write[channel].done && read[channel].done && write[channel].cas_time > read[channel].cas_time)
        fail($sformatf("ch%0d read miss took its CAS before the write of a forced drain", channel));
    reg_write(REG_POLICY1, 32'h0040_0080);
    reg_write(REG_POLICY2, 32'h0000_0080);
  endtask

  // A row miss to an open bank that no queued hit keeps open gets its PRE as soon as the bank's timers
  // allow. Other requests wait for credits in the slots below it, so the miss takes each slot in turn.
  task automatic precharge_slot_case(input bit write);
    for (int slot = 0; slot < QUEUE_ENTRIES; slot++) begin
      dmc_request opener [2];
      dmc_request miss [2];
      longint ready_slot [2];
      exhaust_credits();
      for (int channel = 0; channel < 2; channel++)
        opener[channel] = send(channel, write, 0, 7, 16'hC80 + slot, 0);
      grant_credits(0, 1);
      grant_credits(1, 1);
      wait_issued(opener[0], 3000.0, "bank opener");
      wait_issued(opener[1], 3000.0, "bank opener");
      for (int channel = 0; channel < 2; channel++) begin
        dmc_channel_model model;
        model = model_of(channel);
        ready_slot[channel] = write ? model.write_slot[0][7] + model.timing.value[TWR] :
                                      model.read_slot[0][7] + model.timing.value[TRTP];
        if (model.act2_slot[0][7] + model.timing.value[TRAS] > ready_slot[channel])
          ready_slot[channel] = model.act2_slot[0][7] + model.timing.value[TRAS];
        for (int k = 0; k < slot; k++)
          void'(send(channel, write, 1, k % 15, 16'hCA0 + k % 15, k));
      end
      record_commands(1);
      for (int channel = 0; channel < 2; channel++)
        miss[channel] = send(channel, write, 0, 7, 16'hCC0 + slot, 1);
      while (miss[0].accept_time == 0.0 || miss[1].accept_time == 0.0)
        @(posedge aclk);
      mclk_cycles(200);
      if (slot == QUEUE_ENTRIES - 1)
        expect_queue_count(write, QUEUE_ENTRIES, "row miss in the top queue slot");
      for (int channel = 0; channel < 2; channel++) begin
        longint precharge;
        longint limit;
        longint closed;
        closed = first_command(channel, C_PREPB, 0, 7, 0);
        precharge = first_command(channel, C_PREPB, 0, 7, miss[channel].accept_slot);
        // the entry is written about 7 slots after the bench sees the transfer
        limit = miss[channel].accept_slot + 10;
        if (ready_slot[channel] > limit)
          limit = ready_slot[channel];
        limit += 10;
        if (closed >= 0 && closed < miss[channel].accept_slot)
          note($sformatf("ch%0d bank 7 closed in slot %0d before the row miss in queue slot %0d arrived", channel,
                         closed, slot));
        else if (precharge < 0 || precharge > limit)
          fail($sformatf("ch%0d %s row miss in queue slot %0d accepted in slot %0d, PRE of its bank in slot %0d, limit %0d",
                         channel, write ? string'("write") : string'("read"), slot, miss[channel].accept_slot, precharge, limit));
      end
      record_commands(0);
      set_credit_hold(0, 0);
      set_credit_hold(1, 0);
      drain_all(5000.0, "row miss in each queue slot");
    end
  endtask

  // A row hit and a row miss to one bank sit in adjacent queue slots, above requests that wait for credits.
  // When the credits return, the miss's PRE follows the hit's CAS as soon as trtp or twr allows.
  task automatic late_pick_case(input bit write);
    for (int slot = 1; slot < QUEUE_ENTRIES; slot++) begin
      exhaust_credits();
      for (int channel = 0; channel < 2; channel++) begin
        for (int k = 0; k < slot - 1; k++)
          void'(send(channel, write, 1, k % 15, 16'hD00 + k % 15, k));
        void'(send(channel, write, 0, 5, 16'hD40 + 2 * slot, 2));
        void'(send(channel, write, 0, 5, 16'hD41 + 2 * slot, 3));
      end
      mclk_cycles(150);
      if (slot == QUEUE_ENTRIES - 1)
        expect_queue_count(write, QUEUE_ENTRIES, "row hit and row miss in the top queue slots");
      grant_credits(0, slot);
      grant_credits(1, slot);
      mclk_cycles(100);
      set_credit_hold(0, 0);
      set_credit_hold(1, 0);
      drain_all(5000.0, "row hit and row miss after credits return");
    end
  endtask

  // writes among a continuous read stream
  task automatic test_starvation();
    dmc_request writes [$];
    realtime limit;
    reg_write(REG_POLICY0, 32'h0008_100F);
    reg_write(REG_POLICY1, 32'h0040_0080);
    reg_write(REG_POLICY2, 32'h0000_0080);
    traffic_on[0] = 1;
    traffic_on[1] = 1;
    fork
      read_stream(0, 24, 0);
      read_stream(1, 24, 0);
      for (int k = 0; k < 12; k++) begin
        #400ns;
        writes.push_back(send(0, 1'b1, 0, k, 16'h800 + k, k));
        writes.push_back(send(1, 1'b1, 0, k, 16'h800 + k, k));
      end
    join_any
    #1000ns;
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    drain_all(5000.0, "read stream");
    // the write age limit, a PRE that may wait pre_age, a refresh of the pair, then PRE, ACT, turnaround,
    // the pipeline and both crossings
    limit = (128 + 128 + sets[active_set].value[TRAS] + sets[active_set].value[TRP] + sets[active_set].value[TRCD] +
             sets[active_set].value[TRTW] + sets[active_set].value[TRFCPB] + 40) * base_period + 30.0;
    foreach (writes[k])
      if (writes[k].done_time - writes[k].accept_time > limit)
        fail($sformatf("write %s completed %0.0f ns after it was accepted, limit %0.0f ns",
                       writes[k].text(), writes[k].done_time - writes[k].accept_time, limit));
    overdue_precharge_case();
    drain_hit_case();
    ineligible_miss_case(0);
    ineligible_miss_case(1);
    precharge_slot_case(1'b0);
    precharge_slot_case(1'b1);
    late_pick_case(1'b0);
    late_pick_case(1'b1);
  endtask

  // register interface
  task automatic expect_value(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] previous;
    bit error;
    int cycles;
    dmc_timing timing;

    // pclk registers answer after one wait state
    apb_access(1'b0, REG_ID, '0, value, error, cycles);
    if (value != ID_VALUE || error || cycles != 1)
      fail($sformatf("ID read 0x%08h, pslverr %b, %0d cycles", value, error, cycles));
    apb_access(1'b0, REG_STATUS, '0, value, error, cycles);
    if (value != {26'd0, 2'(active_set), 4'd0} || error || cycles != 1)
      fail($sformatf("STATUS read 0x%08h, pslverr %b, %0d cycles", value, error, cycles));

    // read-only registers refuse writes
    reg_write(REG_ID, 32'h0, 1'b1);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
    reg_write(REG_PHY, 32'h0, 1'b1);
    reg_write(REG_QSTAT, 32'hFFFF_FFFF, 1'b1);
    check_id_register();

    // control and policy registers
    expect_value(REG_CTRL, ctrl_value, "CTRL");
    expect_value(REG_PHY, 32'h3, "PHY");
    expect_value(REG_DFS, {19'd0, 1'b0, 2'd0, 2'(active_set), 6'd0, 2'(active_set)}, "DFS");
    expect_value(REG_POLICY0, 32'h0008_100C, "POLICY0 reset value");
    expect_value(REG_POLICY1, 32'h0040_0100, "POLICY1 reset value");
    expect_value(REG_POLICY2, 32'h0000_0080, "POLICY2 reset value");
    expect_value(REG_QSTAT, 32'h0, "QSTAT with empty queues");
    reg_write(REG_POLICY0, 32'hFF12_DA07);
    reg_write(REG_POLICY1, 32'hFD55_FEAA);
    reg_write(REG_POLICY2, 32'hFFFF_FB33);
    expect_value(REG_POLICY0, 32'h0012_1A07, "POLICY0");
    expect_value(REG_POLICY1, 32'h0155_02AA, "POLICY1");
    expect_value(REG_POLICY2, 32'h0000_0333, "POLICY2");
    reg_write(REG_POLICY0, 32'h0008_100C);
    reg_write(REG_POLICY1, 32'h0040_0100);
    reg_write(REG_POLICY2, 32'h0000_0080);

    // timing sets, with reset values, masks and refused writes
    for (int index = 0; index < PARAMS; index++) begin
      expect_value(set_address(0, index), param_reset(index), $sformatf("set 0 %s", param_name(index)));
      expect_value(set_address(1, index), sets[1].value[index], $sformatf("set 1 %s", param_name(index)));
    end
    timing = new();
    for (int index = 0; index < PARAMS; index++)
      timing.value[index] = random.range(param_minimum(index), (1 << param_width(index)) - 1);
    write_set(2, timing, base_period);
    for (int index = 0; index < PARAMS; index++)
      expect_value(set_address(2, index), timing.value[index], $sformatf("set 2 %s", param_name(index)));
    reg_write(set_address(2, TRRD), 32'hFFFF_FFE0 | 32'd9);
    expect_value(set_address(2, TRRD), 9, "set 2 trrd written with bits above its width");
    reg_write(set_address(2, TRCD), 2, 1'b1);
    reg_write(set_address(2, TRAS), 2, 1'b1);
    reg_write(set_address(2, TRP), 1, 1'b1);
    reg_write(set_address(2, TREFIPB), 15, 1'b1);
    reg_write(set_address(2, TRANK), 1, 1'b1);
    expect_value(set_address(2, TRCD), timing.value[TRCD], "set 2 trcd after a refused write");
    expect_value(set_address(2, TREFIPB), timing.value[TREFIPB], "set 2 trefipb after a refused write");
    expect_value(set_address(2, TRANK), timing.value[TRANK], "set 2 trank after a refused write");
    reg_write(set_address(1, TRP), 25, 1'b1);
    expect_value(set_address(1, TRP), sets[1].value[TRP], "active set after a refused write");
    for (int index = 0; index < PARAMS; index++) begin
      reg_write(set_address(2, index), param_minimum(index) - 1, 1'b1);
      reg_write(set_address(2, index), param_minimum(index));
      expect_value(set_address(2, index), param_minimum(index), $sformatf("set 2 %s at its minimum", param_name(index)));
    end
    reg_read(12'h0FC, value, 1'b1);
    if (value != 0)
      fail($sformatf("unmapped address reads 0x%08h", value));
    reg_read(set_address(2, 26), value, 1'b1);
    reg_write(12'h0F0, 32'h1, 1'b1);

    // refused writes while a swap is in progress, with a slow PHY to keep it busy
    write_set(2, timing_for(base_period), base_period);
    bench0.phy_delay = 3000;
    bench1.phy_delay = 3000;
    bench0.model.frequency_change(1, 2);
    bench1.model.frequency_change(1, 2);
    reg_write(REG_DFS, 32'h12);
    reg_read(REG_STATUS, value);
    if (!value[1])
      fail("STATUS shows no swap right after a DFS request");
    reg_write(set_address(2, TRAS), 40, 1'b1);
    reg_write(set_address(1, TRAS), 40, 1'b1);
    reg_write(REG_DFS, 32'h13, 1'b1);
    reg_write(REG_POLICY2, 32'h0000_0080);
    expect_value(set_address(3, TRAS), param_reset(TRAS), "set 3 tras during a swap");
    reg_read(REG_STATUS, value);
    if (!value[1])
      fail("the swap ended before the refused writes were checked");
    bench0.phy_delay = 16;
    bench1.phy_delay = 16;
    do
      reg_read(REG_DFS, value);
    while (value[12]);
    bench0.model.frequency_change(0, 2);
    bench1.model.frequency_change(0, 2);
    active_set = 2;
    expect_value(set_address(2, TRAS), sets[2].value[TRAS], "target set after a refused write");
    expect_value(REG_STATUS, 32'h20, "STATUS after the swap");

    // prst_n during a write, which lands whole or not at all
    for (int step = 0; step < 8; step++) begin
      logic [31:0] written;
      reg_read(set_address(0, TRTW), previous);
      written = previous == 20 ? 21 : 20;
      fork
        apb_access(1'b1, set_address(0, TRTW), written, value, error, cycles);
        begin
          delay_ns(5 + step * 10);
          clear_of_edges();
          prst_n = 1'b0;
          delay_ns(PRST_MIN_NS);
          clear_of_edges();
          prst_n = 1'b1;
        end
      join
      reg_read(set_address(0, TRTW), value);
      if (value != previous && value != written)
        fail($sformatf("set 0 trtw reads %0d after prst_n, neither %0d nor %0d", value, previous, written));
    end

    // handshake timeout with mclk stopped
    mclk_stopped = 1;
    apb_access(1'b0, REG_CTRL, '0, value, error, cycles);
    if (!error || cycles < 249 || cycles > 261)
      fail($sformatf("access with mclk stopped ended after %0d pclk cycles with pslverr %b", cycles, error));
    reg_read(REG_STATUS, value);
    if (!value[2])
      fail("STATUS.access_pending is 0 after a timed-out access");
    #300ns;
    mclk_stopped = 0;
    #300ns;
    reg_read(REG_STATUS, value);
    if (value[2])
      fail("STATUS.access_pending still 1 after mclk restarted");
    expect_value(REG_CTRL, ctrl_value, "CTRL after a timeout");

    // access with mclk held in reset
    clear_of_edges();
    mrst_n = 1'b0;
    bench0.memory_reset_begin();
    bench1.memory_reset_begin();
    forget_sets();
    #200ns;
    reg_read(REG_STATUS, value);
    if (!value[0])
      fail("STATUS does not show mclk in reset");
    apb_access(1'b1, REG_POLICY2, 32'h55, value, error, cycles);
    if (!error || cycles > 262)
      fail($sformatf("write with mclk in reset ended after %0d pclk cycles with pslverr %b", cycles, error));
    delay_ns(MRST_MIN_NS);
    clear_of_edges();
    mrst_n = 1'b1;
    bench0.memory_reset_end();
    bench1.memory_reset_end();
    check_id_register();
    do
      reg_read(REG_STATUS, value);
    while (value[0]);
    expect_value(REG_CTRL, CTRL_REFRESH, "CTRL after mrst_n");
    expect_value(REG_POLICY2, 32'h0000_0080, "POLICY2 after mrst_n");
    expect_value(set_address(0, TRTW), param_reset(TRTW), "set 0 trtw after mrst_n");
    expect_value(set_address(2, TRAS), param_reset(TRAS), "set 2 tras after mrst_n");
    check_restart_errors = 1;
    restart_memory();
    check_restart_errors = 0;
    background_traffic(1);
    #1000ns;
    background_traffic(0);
    drain_all(5000.0, "after apb");
  endtask

  // queue occupancy never exceeds what the channel has accepted and not issued
  task automatic check_queue_status();
    logic [31:0] value;
    int earlier [2];
    earlier[0] = board_of(0).unissued();
    earlier[1] = board_of(1).unissued();
    reg_read(REG_QSTAT, value);
    for (int channel = 0; channel < 2; channel++) begin
      int reads;
      int writes;
      int limit;
      reads = int'(value[16 * channel +: 6]);
      writes = int'(value[16 * channel + 8 +: 6]);
      limit = earlier[channel] > board_of(channel).unissued() ? earlier[channel] : board_of(channel).unissued();
      if (reads > 32 || writes > 32 || reads + writes > limit + 8)
        fail($sformatf("QSTAT ch%0d shows %0d reads and %0d writes with %0d requests waiting", channel,
                       reads, writes, limit));
    end
  endtask

  // a sweep's top entry is reached only when the queue of the swept direction is full
  task automatic expect_queue_count(input bit write, input int count, input string what);
    logic [31:0] value;
    reg_read(REG_QSTAT, value);
    for (int channel = 0; channel < 2; channel++)
      if (int'(value[16 * channel + 8 * write +: 6]) != count)
        fail($sformatf("%s: ch%0d %s queue holds %0d entries, expected %0d", what, channel,
                       write ? string'("write") : string'("read"), value[16 * channel + 8 * write +: 6], count));
  endtask

  // withheld credits
  task automatic credit_case();
    int base [2];
    for (int channel = 0; channel < 2; channel++)
      void'(send(channel, 1'b0, 0, 6, 16'hB00, 0));
    drain_all(5000.0, "credit setup");
    mclk_cycles(20);
    for (int channel = 0; channel < 2; channel++) begin
      set_credit_hold(channel, 1);
      base[channel] = model_of(channel).count_cas;
      for (int k = 0; k < 10; k++)
        void'(send(channel, k % 2, 0, 6, 16'hB00, k));
    end
    #400ns;
    for (int pulse = 0; pulse <= 4; pulse++) begin
      for (int channel = 0; channel < 2; channel++) begin
        int count;
        count = model_of(channel).count_cas - base[channel];
        if (count != DP_CREDITS + pulse)
          fail($sformatf("ch%0d %0d CAS with %0d credit pulses after the first %0d", channel, count, pulse,
                         DP_CREDITS));
        grant_credits(channel, 1);
      end
      mclk_cycles(60);
    end
    set_credit_hold(0, 0);
    set_credit_hold(1, 0);
    drain_all(5000.0, "after withheld credits");
  endtask

  // completion FIFO room
  task automatic completion_room_case();
    int base [2];
    for (int channel = 0; channel < 2; channel++) begin
      set_cpl_hold(channel, 1);
      base[channel] = model_of(channel).count_cas;
      for (int k = 0; k < 40; k++)
        void'(send(channel, 1'b0, k % 2, k % 16, 16'hC00, k / 16));
    end
    #3000ns;
    for (int channel = 0; channel < 2; channel++) begin
      int count;
      count = model_of(channel).count_cas - base[channel];
      $display("ch%0d %0d CAS with cpl_ready held low", channel, count);
      // One word waits on the port and up to two more in the aclk read stages, past the 24 or 25 in the FIFO.
      if (count < 32 - 8 + 1 || count > 32 - 7 + 3)
        fail($sformatf("ch%0d %0d CAS with cpl_ready held low, completion FIFO of 32 words", channel, count));
      set_cpl_hold(channel, 0);
    end
    drain_all(5000.0, "after completion backpressure");
  endtask

  // completion and data-path backpressure
  task automatic test_backpressure();
    credit_case();
    completion_room_case();
    for (int channel = 0; channel < 2; channel++)
      set_front_end(channel, 30, 60, 6, 12);
    background_traffic(1);
    for (int round = 0; round < 4; round++) begin
      #800ns;
      set_cpl_hold(round % 2, 1);
      #2000ns;
      set_cpl_hold(round % 2, 0);
      #500ns;
      check_queue_status();
      for (int stall = 0; stall < 5; stall++) begin
        set_credit_hold(0, 1);
        set_credit_hold(1, 1);
        mclk_cycles(40);
        set_credit_hold(0, 0);
        set_credit_hold(1, 0);
        mclk_cycles(random.range(10, 60));
      end
    end
    background_traffic(0);
    drain_all(10000.0, "after backpressure");
  endtask

  // watchdog
  initial begin
    #1ns;
    while ($realtime < watchdog_ns)
      #100ns;
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test, watchdog_ns));
  end

  initial begin
    int limit;
    random = new(1);
    traffic_random[0] = new(101);
    traffic_random[1] = new(102);
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    init_seen[0] = 0;
    init_seen[1] = 0;
    for (int set = 0; set < 4; set++) begin
      sets[set] = new();
      set_period[set] = 1.111;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      random = new(seed);
      traffic_random[0] = new(seed * 100 + 1);
      traffic_random[1] = new(seed * 100 + 2);
      bench0.seed(seed);
      bench1.seed(seed);
    end
    if ($value$plusargs("max_errors=%d", limit))
      error_limit = limit;
    case (test)
      "workload": watchdog_ns = 80000.0;
      "dfs", "starvation": watchdog_ns = 150000.0;
      "reset_crossing", "ordering": watchdog_ns = 200000.0;
      default: watchdog_ns = 60000.0;
    endcase
    $display("test %s, seed %0d", test, seed);
    #1ps;

    power_on();
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "resets_alone": test_resets_alone();
      "resets_together": test_resets_together();
      "reset_crossing": test_reset_crossing();
      "dfs": test_dfs();
      "ordering": test_ordering();
      "refresh": test_refresh();
      "lowpower": test_lowpower();
      "starvation": test_starvation();
      "apb": test_apb();
      "backpressure": test_backpressure();
      default: fail($sformatf("unknown test %s", test));
    endcase
    mclk_cycles(50);
    report_counts();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
