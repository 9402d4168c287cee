module dmc_bank_state #(
  parameter bit RANK = 1'b0
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic [5:0]                       trcd,
  input  logic [5:0]                       trp,
  input  logic [6:0]                       tras,
  input  logic [6:0]                       twr,
  input  logic [4:0]                       trtp,
  input  dmc_pkg::pick_t                   pick_next,
  input  logic [dmc_pkg::BANKS-1:0]        has_miss,
  input  logic [9:0]                       pre_age_limit,
  output logic [dmc_pkg::BANKS-1:0]        open_next,
  output logic [dmc_pkg::ROW_BITS-1:0]     row [dmc_pkg::BANKS],
  output logic [dmc_pkg::BANKS-1:0]        cas_ready_next,
  output logic [dmc_pkg::BANKS-1:0]        pre_ready_next,
  output logic [dmc_pkg::BANKS-1:0]        precharged_next,
  output logic [dmc_pkg::BANKS-1:0]        aged,
  output logic                             busy
);

  import dmc_pkg::*;

  logic                this_rank;
  logic [BANKS-1:0]    activate;
  logic [BANKS-1:0]    open;
  logic [BANKS-1:0]    read_cas;
  logic [BANKS-1:0]    write_cas;
  logic [BANKS-1:0]    precharge;
  logic [BANKS-1:0]    row_timer_ready;
  logic [BANKS-1:0]    pre_timer_ready;
  logic [BANKS-1:0]    timer_running;
  logic [9:0]          miss_age [BANKS];
  logic [BANKS-1:0]    age_reached;

  // own copy of the pick, holding only the commands of this rank
  // verilator lint_off UNUSEDSIGNAL
  pick_t pick;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (rst) begin
      pick <= PICK_IDLE;
    end else begin
      pick <= pick_next;
      pick.valid <= pick_next.valid & (pick_next.rank == RANK);
    end
  end

  // pick decode
  assign this_rank = pick.valid;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      activate[b] = this_rank & (pick.command == CMD_ACT1) & (pick.bank == BANK_BITS'(b));
      read_cas[b] = this_rank & (pick.command == CMD_RD16) & (pick.bank == BANK_BITS'(b));
      write_cas[b] = this_rank & (pick.command == CMD_WR16) & (pick.bank == BANK_BITS'(b));
      precharge[b] = this_rank & (((pick.command == CMD_PREPB) & (pick.bank == BANK_BITS'(b)))
                                  | (pick.command == CMD_PREAB));
    end
  end

  // an ACT-2 that waits one slot behind a CAS restarts its bank's row timer, so that trcd
  // still counts from the ACT-2. tras is counted from the latest slot that the ACT-2 can
  // take, which keeps the restart off the precharge timer's compare
  logic [BANKS-1:0] activated;
  logic [BANKS-1:0] act2_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      activated <= '0;
    end else begin
      activated <= activate;
    end
  end

  assign act2_wait = activated & {BANKS{~(this_rank & (pick.command == CMD_ACT2))}};

  // per-bank timers, counted in DFI slots from the ACT-1 slot
  // a region may stop with a count of one left, which reads as expired either way
  // verilator lint_off PINCONNECTEMPTY
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0] pre_limit;

    // ACT-1 to CAS while open, PRE to ACT-1 while closed
    dmc_timer #(.WIDTH(7)) u_row_timer (
      .clk        (clk),
      .rst        (rst),
      .load       (activate[b] | precharge[b]),
      .restart    (act2_wait[b]),
      .limit      (precharge[b] ? {1'b0, trp} : {1'b0, trcd} + 7'd1),
      .limit_short(precharge[b] ? (trp <= 6'd2) : (trcd <= 6'd1)),
      .ready_next (row_timer_ready[b]),
      .running    ()
    );

    always_comb begin
      if (activate[b]) begin
        pre_limit = {1'b0, tras} + 8'd2;
      end else if (write_cas[b]) begin
        pre_limit = {1'b0, twr};
      end else begin
        pre_limit = {3'b000, trtp};
      end
    end

    dmc_timer #(.WIDTH(8), .LONGEST(1'b1)) u_pre_timer (
      .clk        (clk),
      .rst        (rst),
      .load       (activate[b] | read_cas[b] | write_cas[b]),
      .restart    (1'b0),
      .limit      (pre_limit),
      .limit_short(activate[b] ? (tras <= 7'd1) : write_cas[b] ? (twr <= 7'd2) : (trtp <= 5'd2)),
      .ready_next (pre_timer_ready[b]),
      .running    ()
    );

    assign timer_running[b] = ~(row_timer_ready[b] & pre_timer_ready[b]);
  end
  // verilator lint_on PINCONNECTEMPTY

  // open rows
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      open_next[b] = activate[b] | (open[b] & ~precharge[b]);
      cas_ready_next[b] = row_timer_ready[b];
      pre_ready_next[b] = open_next[b] & pre_timer_ready[b];
      precharged_next[b] = ~open_next[b] & row_timer_ready[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        open[b] <= 1'b0;
      end else begin
        open[b] <= open_next[b];
      end
      if (activate[b]) begin
        row[b] <= pick.row;
      end
    end
  end

  // how long a row miss has waited on an open bank, with the age limit compared against
  // the next age and registered beside it
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst || !open[b] || !has_miss[b]) begin
        miss_age[b] <= '0;
        age_reached[b] <= (pre_age_limit == '0);
      end else if (miss_age[b] != 10'h3ff) begin
        miss_age[b] <= miss_age[b] + 10'd1;
        age_reached[b] <= (11'(miss_age[b]) + 11'd1 >= 11'(pre_age_limit));
      end else begin
        age_reached[b] <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      aged[b] = open[b] & has_miss[b] & age_reached[b];
    end
  end

  assign busy = |timer_running | |(open & has_miss);

endmodule
