`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam realtime SCAN_PERIOD = 10ns;
  localparam int MARGIN = 16;

  logic        scan_clk = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  dmc_sched dut (
    .mclk                     (1'b0),
    .aclk                     (1'b0),
    .pclk                     (1'b0),
    .scan_clk                 (scan_clk),
    .mrst_n                   (1'b1),
    .arst_n                   (1'b1),
    .prst_n                   (1'b1),
    .scan_mode                (1'b1),
    .scan_en                  (1'b1),
    .scan_in                  (scan_in),
    .scan_out                 (scan_out),
    .ch0_req_valid            (1'b0),
    .ch0_req_ready            (),
    .ch0_req_write            (1'b0),
    .ch0_req_rank             (1'b0),
    .ch0_req_bank             (4'd0),
    .ch0_req_row              (18'd0),
    .ch0_req_col              (6'd0),
    .ch0_req_id               (12'd0),
    .ch0_req_qos              (4'd0),
    .ch0_cpl_valid            (),
    .ch0_cpl_ready            (1'b0),
    .ch0_cpl_id               (),
    .ch0_cpl_write            (),
    .ch0_dp_valid             (),
    .ch0_dp_write             (),
    .ch0_dp_stale             (),
    .ch0_dp_id                (),
    .ch0_dp_rank              (),
    .ch0_dp_credit            (1'b0),
    .ch0_dfi_address          (),
    .ch0_dfi_cs               (),
    .ch0_dfi_reset_n          (),
    .ch0_dfi_wrdata_en        (),
    .ch0_dfi_rddata_en        (),
    .ch0_dfi_wck_en           (),
    .ch0_dfi_dram_clk_disable (),
    .ch0_dfi_init_start       (),
    .ch0_dfi_frequency        (),
    .ch0_dfi_init_complete    (1'b0),
    .ch1_req_valid            (1'b0),
    .ch1_req_ready            (),
    .ch1_req_write            (1'b0),
    .ch1_req_rank             (1'b0),
    .ch1_req_bank             (4'd0),
    .ch1_req_row              (18'd0),
    .ch1_req_col              (6'd0),
    .ch1_req_id               (12'd0),
    .ch1_req_qos              (4'd0),
    .ch1_cpl_valid            (),
    .ch1_cpl_ready            (1'b0),
    .ch1_cpl_id               (),
    .ch1_cpl_write            (),
    .ch1_dp_valid             (),
    .ch1_dp_write             (),
    .ch1_dp_stale             (),
    .ch1_dp_id                (),
    .ch1_dp_rank              (),
    .ch1_dp_credit            (1'b0),
    .ch1_dfi_address          (),
    .ch1_dfi_cs               (),
    .ch1_dfi_reset_n          (),
    .ch1_dfi_wrdata_en        (),
    .ch1_dfi_rddata_en        (),
    .ch1_dfi_wck_en           (),
    .ch1_dfi_dram_clk_disable (),
    .ch1_dfi_init_start       (),
    .ch1_dfi_frequency        (),
    .ch1_dfi_init_complete    (1'b0),
    .apb_psel                 (1'b0),
    .apb_penable              (1'b0),
    .apb_pwrite               (1'b0),
    .apb_paddr                (12'd0),
    .apb_pwdata               (32'd0),
    .apb_prdata               (),
    .apb_pready               (),
    .apb_pslverr              ()
  );

  int cycles;
  logic [31:0] stimulus [];
  logic [31:0] observed [];

  // bit that leaves the chain after shift edge cycle, or x while the start state drains
  function automatic logic expected_bit(int port, int cycle);
    int entered = cycle - CHAIN_LENGTH[port] + 1;
    if (entered < 0) begin
      return 1'bx;
    end
    return stimulus[entered][port] ^ CHAIN_INVERTED[port];
  endfunction

  function automatic bit chain_matches(int port, int length, bit inverted);
    for (int cycle = length - 1; cycle < cycles; cycle++) begin
      if (observed[cycle][port] !== (stimulus[cycle - length + 1][port] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int longest;
    int phase_length;
    int failures;
    int flops;

    // patterns
    longest = 0;
    flops = 0;
    for (int port = 0; port < CHAIN_COUNT; port++) begin
      longest = CHAIN_LENGTH[port] > longest ? CHAIN_LENGTH[port] : longest;
      flops += CHAIN_LENGTH[port];
    end
    phase_length = longest + MARGIN;
    cycles = 5 * phase_length;
    stimulus = new[cycles];
    observed = new[cycles];

    // Each port gets its own random phase, so that a chain that takes a flop from
    // another chain fails even where the lengths agree.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      case (cycle / phase_length)
        0: stimulus[cycle] = '0;
        1: stimulus[cycle] = '1;
        2: stimulus[cycle] = {32{((cycle - 2 * phase_length) / 2) % 2 == 1}};
        3: stimulus[cycle] = $urandom;
        default: stimulus[cycle] = '0;
      endcase
    end

    // shift
    #(SCAN_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
      observed[cycle] = scan_out;
    end

    // compare
    failures = 0;
    for (int port = 0; port < CHAIN_COUNT; port++) begin
      int first;
      bit found;
      first = -1;
      found = 0;
      for (int cycle = CHAIN_LENGTH[port] - 1; cycle < cycles && first < 0; cycle++) begin
        if (observed[cycle][port] !== expected_bit(port, cycle)) begin
          first = cycle;
        end
      end
      if (first < 0) begin
        $display("scan_out[%0d] %0d flops, %s: %0d bits as expected", port, CHAIN_LENGTH[port],
                 CHAIN_INVERTED[port] ? "inverting" : "not inverting", cycles - CHAIN_LENGTH[port] + 1);
        continue;
      end

      failures++;
      $error("scan_out[%0d] %0d flops, %s: shift %0d gave %b where %b was expected", port, CHAIN_LENGTH[port],
             CHAIN_INVERTED[port] ? "inverting" : "not inverting", first, observed[first][port],
             expected_bit(port, first));
      for (int length = 1; length <= 2 * phase_length; length++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (chain_matches(port, length, inverted)) begin
            found = 1;
            $display("scan_out[%0d] behaves as a chain of %0d flops, %s", port, length,
                     inverted ? "inverting" : "not inverting");
          end
        end
      end
      if (!found) begin
        $display("scan_out[%0d] matches no chain length", port);
      end
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains, %0d flops, %0d shifts", CHAIN_COUNT, flops, cycles);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
