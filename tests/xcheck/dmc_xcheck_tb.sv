module dmc_xcheck_tb;

  // minimum reset lengths, 8 cycles of the slowest clock reached with mclk at 200 MHz
  localparam realtime MRST_MIN = 80ns;
  localparam realtime ARST_MIN = 40ns;
  localparam realtime PRST_MIN = 80ns;

  localparam int unsigned REPORT_LIMIT = 20;

  // clocks
  real mclk_period_ns = 1.111;
  logic mclk = 1'b0;
  logic aclk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    realtime mclk_high;
    realtime mclk_low;
    void'($value$plusargs("period_ns=%f", mclk_period_ns));
    mclk_high = $rtoi(mclk_period_ns * 500.0) * 1ps;
    mclk_low = $rtoi(mclk_period_ns * 1000.0) * 1ps - mclk_high;
    #0.2ns;
    forever begin
      mclk = 1'b1;
      #(mclk_high);
      mclk = 1'b0;
      #(mclk_low);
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

  // resets asserted, other inputs idle
  logic        mrst_n = 1'b0;
  logic        arst_n = 1'b0;
  logic        prst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        ch0_req_valid = 1'b0;
  logic        ch0_req_write = 1'b0;
  logic        ch0_req_rank = 1'b0;
  logic [3:0]  ch0_req_bank = '0;
  logic [17:0] ch0_req_row = '0;
  logic [5:0]  ch0_req_col = '0;
  logic [11:0] ch0_req_id = '0;
  logic [3:0]  ch0_req_qos = '0;
  logic        ch0_cpl_ready = 1'b1;
  logic        ch0_dp_credit = 1'b0;
  logic        ch0_dfi_init_complete = 1'b0;
  logic        ch1_req_valid = 1'b0;
  logic        ch1_req_write = 1'b0;
  logic        ch1_req_rank = 1'b0;
  logic [3:0]  ch1_req_bank = '0;
  logic [17:0] ch1_req_row = '0;
  logic [5:0]  ch1_req_col = '0;
  logic [11:0] ch1_req_id = '0;
  logic [3:0]  ch1_req_qos = '0;
  logic        ch1_cpl_ready = 1'b1;
  logic        ch1_dp_credit = 1'b0;
  logic        ch1_dfi_init_complete = 1'b0;

  // outputs
  wire [31:0] scan_out;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        ch0_req_ready;
  wire        ch0_cpl_valid;
  wire [11:0] ch0_cpl_id;
  wire        ch0_cpl_write;
  wire        ch0_dp_valid;
  wire        ch0_dp_write;
  wire        ch0_dp_stale;
  wire [11:0] ch0_dp_id;
  wire        ch0_dp_rank;
  wire [13:0] ch0_dfi_address;
  wire [1:0]  ch0_dfi_cs;
  wire        ch0_dfi_reset_n;
  wire        ch0_dfi_wrdata_en;
  wire        ch0_dfi_rddata_en;
  wire [1:0]  ch0_dfi_wck_en;
  wire [1:0]  ch0_dfi_dram_clk_disable;
  wire        ch0_dfi_init_start;
  wire [1:0]  ch0_dfi_frequency;
  wire        ch1_req_ready;
  wire        ch1_cpl_valid;
  wire [11:0] ch1_cpl_id;
  wire        ch1_cpl_write;
  wire        ch1_dp_valid;
  wire        ch1_dp_write;
  wire        ch1_dp_stale;
  wire [11:0] ch1_dp_id;
  wire        ch1_dp_rank;
  wire [13:0] ch1_dfi_address;
  wire [1:0]  ch1_dfi_cs;
  wire        ch1_dfi_reset_n;
  wire        ch1_dfi_wrdata_en;
  wire        ch1_dfi_rddata_en;
  wire [1:0]  ch1_dfi_wck_en;
  wire [1:0]  ch1_dfi_dram_clk_disable;
  wire        ch1_dfi_init_start;
  wire [1:0]  ch1_dfi_frequency;

  dmc_sched dut (.*);

  // checks
  int unsigned failures = 0;
  int unsigned samples = 0;

  function automatic void report(string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $error("%s at %.3f ns", message, $realtime / 1ns);
  endfunction

  // A control output must be known and, with idle inputs, hold its reset value of 0. The data buses
  // (dp_write, dp_stale, dp_id, dp_rank, cpl_id, cpl_write, dfi_frequency, apb_prdata) count only
  // with their strobe, which must stay 0 here, so they are not checked. scan_out is used only in
  // shift mode.
  function automatic void check_control(string name, logic [31:0] value);
    samples++;
    if ($isunknown(value))
      report($sformatf("%s is unknown (%0h)", name, value));
    else if (value != '0)
      report($sformatf("%s is %0h, not its reset value 0", name, value));
  endfunction

  bit mclk_checked = 0;
  bit aclk_checked = 0;
  bit pclk_checked = 0;

  always @(posedge mclk) begin
    if (mclk_checked) begin
      check_control("ch0_dfi_address", ch0_dfi_address);
      check_control("ch0_dfi_cs", ch0_dfi_cs);
      check_control("ch0_dfi_reset_n", ch0_dfi_reset_n);
      check_control("ch0_dfi_wrdata_en", ch0_dfi_wrdata_en);
      check_control("ch0_dfi_rddata_en", ch0_dfi_rddata_en);
      check_control("ch0_dfi_wck_en", ch0_dfi_wck_en);
      check_control("ch0_dfi_dram_clk_disable", ch0_dfi_dram_clk_disable);
      check_control("ch0_dfi_init_start", ch0_dfi_init_start);
      check_control("ch0_dp_valid", ch0_dp_valid);

      check_control("ch1_dfi_address", ch1_dfi_address);
      check_control("ch1_dfi_cs", ch1_dfi_cs);
      check_control("ch1_dfi_reset_n", ch1_dfi_reset_n);
      check_control("ch1_dfi_wrdata_en", ch1_dfi_wrdata_en);
      check_control("ch1_dfi_rddata_en", ch1_dfi_rddata_en);
      check_control("ch1_dfi_wck_en", ch1_dfi_wck_en);
      check_control("ch1_dfi_dram_clk_disable", ch1_dfi_dram_clk_disable);
      check_control("ch1_dfi_init_start", ch1_dfi_init_start);
      check_control("ch1_dp_valid", ch1_dp_valid);
    end
  end

  always @(posedge aclk) begin
    if (aclk_checked) begin
      check_control("ch0_req_ready", ch0_req_ready);
      check_control("ch0_cpl_valid", ch0_cpl_valid);

      check_control("ch1_req_ready", ch1_req_ready);
      check_control("ch1_cpl_valid", ch1_cpl_valid);
    end
  end

  always @(posedge pclk) begin
    if (pclk_checked) begin
      check_control("apb_pready", apb_pready);
      check_control("apb_pslverr", apb_pslverr);
    end
  end

  // The resets are asserted from the start and each is released at its own minimum length. The
  // outputs of a clock are checked from the release of that clock's reset.
  initial begin
    #(ARST_MIN);
    arst_n = 1'b1;
    aclk_checked = 1;
  end

  initial begin
    #(MRST_MIN);
    mrst_n = 1'b1;
    mclk_checked = 1;
  end

  initial begin
    #(PRST_MIN);
    prst_n = 1'b1;
    pclk_checked = 1;
  end

  int unsigned check_cycles = 2000;

  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("mclk period %.3f ns, %0d mclk cycles checked after the last release", mclk_period_ns, check_cycles);

    wait (mrst_n && arst_n && prst_n);
    repeat (check_cycles) @(posedge mclk);
    #1ns;

    if (failures == 0 && samples > 0)
      $display("XCHECK PASS %0d samples", samples);
    else
      $fatal(1, "XCHECK FAIL %0d of %0d samples", failures, samples);
    $finish;
  end

endmodule
