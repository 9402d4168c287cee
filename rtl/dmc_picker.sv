module dmc_picker #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                              clk,
  input  logic                              queue_clk,
  input  logic                              rst,
  input  logic [QUEUE_DEPTH-1:0]            read_cas_flag,
  input  logic [QUEUE_DEPTH-1:0]            read_act_flag,
  input  logic [QUEUE_DEPTH-1:0]            read_pre_flag,
  input  logic [QUEUE_DEPTH-1:0]            read_precedence [QUEUE_DEPTH],
  input  logic [QUEUE_DEPTH-1:0]            read_rank,
  input  logic [dmc_pkg::BANK_BITS-1:0]     read_bank [QUEUE_DEPTH],
  input  logic [QUEUE_DEPTH-1:0]            read_late_rank,
  input  logic [dmc_pkg::BANK_BITS-1:0]     read_late_bank [QUEUE_DEPTH],
  input  logic [dmc_pkg::ROW_BITS-1:0]      read_row [QUEUE_DEPTH],
  input  logic [dmc_pkg::COL_BITS-1:0]      read_col [QUEUE_DEPTH],
  input  logic [QUEUE_DEPTH-1:0]            write_cas_flag,
  input  logic [QUEUE_DEPTH-1:0]            write_act_flag,
  input  logic [QUEUE_DEPTH-1:0]            write_pre_flag,
  input  logic [QUEUE_DEPTH-1:0]            write_precedence [QUEUE_DEPTH],
  input  logic [QUEUE_DEPTH-1:0]            write_rank,
  input  logic [dmc_pkg::BANK_BITS-1:0]     write_bank [QUEUE_DEPTH],
  input  logic [QUEUE_DEPTH-1:0]            write_late_rank,
  input  logic [dmc_pkg::BANK_BITS-1:0]     write_late_bank [QUEUE_DEPTH],
  input  logic [dmc_pkg::ROW_BITS-1:0]      write_row [QUEUE_DEPTH],
  input  logic [dmc_pkg::COL_BITS-1:0]      write_col [QUEUE_DEPTH],
  input  logic [1:0]                        urgent_valid,
  input  dmc_pkg::command_t                 urgent_command [2],
  input  logic [dmc_pkg::BANK_BITS-1:0]     urgent_bank [2],
  input  logic [1:0]                        command_valid,
  input  dmc_pkg::command_t                 command [2],
  input  logic [1:0]                        refresh_valid,
  input  dmc_pkg::command_t                 refresh_command [2],
  input  logic [dmc_pkg::BANK_BITS-1:0]     refresh_bank [2],
  input  logic                              cas_enable,
  input  logic                              write_first,
  output dmc_pkg::pick_t                    pick,
  output dmc_pkg::pick_t                    pick_next,
  output logic [QUEUE_DEPTH-1:0]            pick_read_cas,
  output logic [QUEUE_DEPTH-1:0]            pick_write_cas
);

  import dmc_pkg::*;

  // replicas of the registered pick, each with one group of loads: one per quarter queue for
  // the late qualification, and one for the class decision
  localparam int COPIES = 4;
  localparam int GROUP = (QUEUE_DEPTH + COPIES - 1) / COPIES;

  // verilator lint_off UNUSEDSIGNAL
  pick_control_t read_pick [COPIES];
  pick_control_t write_pick [COPIES];
  pick_control_t class_pick;
  // verilator lint_on UNUSEDSIGNAL
  logic          forced;
  logic          act2_late;
  logic          act2_rank;
  logic [10:0]   act2_row;

  // late qualification by the pick now on its way to DFI
  logic [QUEUE_DEPTH-1:0] read_same_rank;
  logic [QUEUE_DEPTH-1:0] read_same_bank;
  logic [QUEUE_DEPTH-1:0] write_same_rank;
  logic [QUEUE_DEPTH-1:0] write_same_bank;
  logic [QUEUE_DEPTH-1:0] read_cas_ready;
  logic [QUEUE_DEPTH-1:0] read_act_ready;
  logic [QUEUE_DEPTH-1:0] read_pre_ready;
  logic [QUEUE_DEPTH-1:0] write_cas_ready;
  logic [QUEUE_DEPTH-1:0] write_act_ready;
  logic [QUEUE_DEPTH-1:0] write_pre_ready;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      // verilator lint_off UNUSEDSIGNAL
      pick_control_t read_copy;
      pick_control_t write_copy;
      // verilator lint_on UNUSEDSIGNAL
      read_copy = read_pick[i / GROUP];
      write_copy = write_pick[i / GROUP];
      read_same_rank[i] = (read_late_rank[i] == read_copy.rank);
      read_same_bank[i] = read_same_rank[i] & (read_late_bank[i] == read_copy.bank);
      write_same_rank[i] = (write_late_rank[i] == write_copy.rank);
      write_same_bank[i] = write_same_rank[i] & (write_late_bank[i] == write_copy.bank);
      read_cas_ready[i] = read_cas_flag[i] & ~(read_same_bank[i] & read_copy.is_pre)
                        & ~(read_same_rank[i] & read_copy.is_rank_command);
      read_act_ready[i] = read_act_flag[i] & ~(read_same_bank[i] & read_copy.is_pre)
                        & ~(read_same_rank[i] & (read_copy.is_rank_command | read_copy.is_refresh));
      read_pre_ready[i] = read_pre_flag[i] & ~(read_same_bank[i] & (read_copy.is_pre | read_copy.is_cas))
                        & ~(read_same_rank[i] & read_copy.is_rank_command);
      write_cas_ready[i] = write_cas_flag[i] & ~(write_same_bank[i] & write_copy.is_pre)
                         & ~(write_same_rank[i] & write_copy.is_rank_command);
      write_act_ready[i] = write_act_flag[i] & ~(write_same_bank[i] & write_copy.is_pre)
                         & ~(write_same_rank[i] & (write_copy.is_rank_command | write_copy.is_refresh));
      write_pre_ready[i] = write_pre_flag[i] & ~(write_same_bank[i] & (write_copy.is_pre | write_copy.is_cas))
                         & ~(write_same_rank[i] & write_copy.is_rank_command);
    end
  end

  // oldest ready entry per queue and class
  logic [QUEUE_DEPTH-1:0] read_cas_grant;
  logic [QUEUE_DEPTH-1:0] read_act_grant;
  logic [QUEUE_DEPTH-1:0] read_pre_grant;
  logic [QUEUE_DEPTH-1:0] write_cas_grant;
  logic [QUEUE_DEPTH-1:0] write_act_grant;
  logic [QUEUE_DEPTH-1:0] write_pre_grant;
  logic                   read_cas_any;
  logic                   read_act_any;
  logic                   read_pre_any;
  logic                   write_cas_any;
  logic                   write_act_any;
  logic                   write_pre_any;

  dmc_oldest_select #(.DEPTH(QUEUE_DEPTH)) u_read_cas (
    .request    (read_cas_ready),
    .precedence (read_precedence),
    .grant      (read_cas_grant),
    .any        (read_cas_any)
  );

  dmc_oldest_select #(.DEPTH(QUEUE_DEPTH)) u_read_act (
    .request    (read_act_ready),
    .precedence (read_precedence),
    .grant      (read_act_grant),
    .any        (read_act_any)
  );

  dmc_oldest_select #(.DEPTH(QUEUE_DEPTH)) u_read_pre (
    .request    (read_pre_ready),
    .precedence (read_precedence),
    .grant      (read_pre_grant),
    .any        (read_pre_any)
  );

  dmc_oldest_select #(.DEPTH(QUEUE_DEPTH)) u_write_cas (
    .request    (write_cas_ready),
    .precedence (write_precedence),
    .grant      (write_cas_grant),
    .any        (write_cas_any)
  );

  dmc_oldest_select #(.DEPTH(QUEUE_DEPTH)) u_write_act (
    .request    (write_act_ready),
    .precedence (write_precedence),
    .grant      (write_act_grant),
    .any        (write_act_any)
  );

  dmc_oldest_select #(.DEPTH(QUEUE_DEPTH)) u_write_pre (
    .request    (write_pre_ready),
    .precedence (write_precedence),
    .grant      (write_pre_grant),
    .any        (write_pre_any)
  );

  // rank commands and refresh wait one cycle behind a conflicting command to the same rank
  logic [1:0] urgent_ok;
  logic [1:0] command_ok;
  logic [1:0] refresh_ok;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      logic same;
      same = (class_pick.rank == 1'(r));
      urgent_ok[r] = urgent_valid[r]
                   & ~(same & (class_pick.is_act1 | class_pick.is_refresh | class_pick.is_rank_command
                               | ((class_pick.is_cas | class_pick.is_pre) & (class_pick.bank == urgent_bank[r]))));
      command_ok[r] = command_valid[r]
                    & ~(same & (class_pick.is_cas | class_pick.is_pre | class_pick.is_act1 | class_pick.is_refresh
                                | class_pick.is_rank_command));
      refresh_ok[r] = refresh_valid[r]
                    & ~(same & (class_pick.is_act1 | class_pick.is_refresh | class_pick.is_rank_command
                                | ((class_pick.is_cas | class_pick.is_pre) & (class_pick.bank == refresh_bank[r]))));
    end
  end

  // class priority
  logic take_urgent;
  logic take_command;
  logic take_cas;
  logic take_act;
  logic take_pre;
  logic take_refresh;
  logic cas_from_write;
  logic act_from_write;
  logic pre_from_write;

  // in the slot after an ACT-1 only a ready CAS may go ahead of its ACT-2. An ACT-1 in the
  // pick register disqualifies no CAS, so the raw flags decide it, straight from registers
  logic open_slot;
  logic cas_candidate;
  logic act2_defer;

  assign open_slot = ~forced & ~act2_late & ~class_pick.is_act1;
  assign cas_candidate = cas_enable & ~class_pick.is_cas & (read_cas_any | write_cas_any);
  assign act2_defer = class_pick.is_act1 & cas_enable & (|read_cas_flag | |write_cas_flag);

  assign take_command = open_slot & |command_ok;
  assign take_cas = act2_defer | (open_slot & ~|command_ok & cas_candidate);
  assign take_urgent = open_slot & ~|command_ok & ~cas_candidate & |urgent_ok;
  assign take_act = open_slot & ~|urgent_ok & ~|command_ok & ~take_cas & (read_act_any | write_act_any);
  assign take_pre = open_slot & ~|urgent_ok & ~|command_ok & ~take_cas & ~take_act & (read_pre_any | write_pre_any);
  assign take_refresh = open_slot & ~|urgent_ok & ~|command_ok & ~take_cas & ~take_act & ~take_pre & |refresh_ok;

  // reads that a waiting write depends on go first during a drain
  assign cas_from_write = ~read_cas_any;
  assign act_from_write = write_first ? write_act_any : ~read_act_any;
  assign pre_from_write = write_first ? write_pre_any : ~read_pre_any;

  // fields of the oldest entry of every class, formed beside the class decision so that
  // the decision only selects among them. Row is kept for ACT-1 and column for CAS alone
  logic                 read_cas_rank;
  logic                 write_cas_rank;
  logic                 read_act_rank;
  logic                 write_act_rank;
  logic                 read_pre_rank;
  logic                 write_pre_rank;
  logic [BANK_BITS-1:0] read_cas_bank;
  logic [BANK_BITS-1:0] write_cas_bank;
  logic [BANK_BITS-1:0] read_act_bank;
  logic [BANK_BITS-1:0] write_act_bank;
  logic [BANK_BITS-1:0] read_pre_bank;
  logic [BANK_BITS-1:0] write_pre_bank;
  logic [COL_BITS-1:0]  read_cas_col;
  logic [COL_BITS-1:0]  write_cas_col;
  logic [ROW_BITS-1:0]  read_act_row;
  logic [ROW_BITS-1:0]  write_act_row;

  always_comb begin
    read_cas_rank = |(read_cas_grant & read_rank);
    write_cas_rank = |(write_cas_grant & write_rank);
    read_act_rank = |(read_act_grant & read_rank);
    write_act_rank = |(write_act_grant & write_rank);
    read_pre_rank = |(read_pre_grant & read_rank);
    write_pre_rank = |(write_pre_grant & write_rank);
    read_cas_bank = '0;
    write_cas_bank = '0;
    read_act_bank = '0;
    write_act_bank = '0;
    read_pre_bank = '0;
    write_pre_bank = '0;
    read_cas_col = '0;
    write_cas_col = '0;
    read_act_row = '0;
    write_act_row = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      read_cas_bank = read_cas_bank | ({BANK_BITS{read_cas_grant[i]}} & read_bank[i]);
      write_cas_bank = write_cas_bank | ({BANK_BITS{write_cas_grant[i]}} & write_bank[i]);
      read_act_bank = read_act_bank | ({BANK_BITS{read_act_grant[i]}} & read_bank[i]);
      write_act_bank = write_act_bank | ({BANK_BITS{write_act_grant[i]}} & write_bank[i]);
      read_pre_bank = read_pre_bank | ({BANK_BITS{read_pre_grant[i]}} & read_bank[i]);
      write_pre_bank = write_pre_bank | ({BANK_BITS{write_pre_grant[i]}} & write_bank[i]);
      read_cas_col = read_cas_col | ({COL_BITS{read_cas_grant[i]}} & read_col[i]);
      write_cas_col = write_cas_col | ({COL_BITS{write_cas_grant[i]}} & write_col[i]);
      read_act_row = read_act_row | ({ROW_BITS{read_act_grant[i]}} & read_row[i]);
      write_act_row = write_act_row | ({ROW_BITS{write_act_grant[i]}} & write_row[i]);
    end
  end

  // the chosen class and queue
  logic                 take_read_cas;
  logic                 take_write_cas;
  logic                 take_read_act;
  logic                 take_write_act;
  logic                 take_read_pre;
  logic                 take_write_pre;
  logic                 entry_rank;
  logic [BANK_BITS-1:0] entry_bank;
  logic [ROW_BITS-1:0]  entry_row;
  logic [COL_BITS-1:0]  entry_col;

  assign take_read_cas = take_cas & ~cas_from_write;
  assign take_write_cas = take_cas & cas_from_write;
  assign take_read_act = take_act & ~act_from_write;
  assign take_write_act = take_act & act_from_write;
  assign take_read_pre = take_pre & ~pre_from_write;
  assign take_write_pre = take_pre & pre_from_write;

  always_comb begin
    entry_rank = (take_read_cas & read_cas_rank) | (take_write_cas & write_cas_rank)
               | (take_read_act & read_act_rank) | (take_write_act & write_act_rank)
               | (take_read_pre & read_pre_rank) | (take_write_pre & write_pre_rank);
    entry_bank = ({BANK_BITS{take_read_cas}} & read_cas_bank) | ({BANK_BITS{take_write_cas}} & write_cas_bank)
               | ({BANK_BITS{take_read_act}} & read_act_bank) | ({BANK_BITS{take_write_act}} & write_act_bank)
               | ({BANK_BITS{take_read_pre}} & read_pre_bank) | ({BANK_BITS{take_write_pre}} & write_pre_bank);
    entry_row = ({ROW_BITS{take_read_act}} & read_act_row) | ({ROW_BITS{take_write_act}} & write_act_row);
    entry_col = ({COL_BITS{take_read_cas}} & read_cas_col) | ({COL_BITS{take_write_cas}} & write_cas_col);
  end

  // next pick
  logic  urgent_rank;
  logic  command_rank;
  logic  refresh_rank;

  assign urgent_rank = ~urgent_ok[0];
  assign command_rank = ~command_ok[0];
  assign refresh_rank = ~refresh_ok[0];

  // second halves of ACT and MRW come from registers alone, and a CAS that goes ahead of an
  // ACT-2 only switches between the two picks at the end
  pick_t fixed_pick;
  pick_t open_pick;
  logic  fixed_valid;

  assign fixed_valid = act2_late | forced | class_pick.is_act1;

  always_comb begin
    fixed_pick = pick;
    if (act2_late) begin
      fixed_pick = PICK_IDLE;
      fixed_pick.valid = 1'b1;
      fixed_pick.command = CMD_ACT2;
      fixed_pick.rank = act2_rank;
      fixed_pick.row[10:0] = act2_row;
    end else if (forced) begin
      fixed_pick.command = CMD_MRW2;
      fixed_pick.is_rank_command = 1'b1;
    end else begin
      fixed_pick.command = CMD_ACT2;
      fixed_pick.is_act1 = 1'b0;
    end
  end

  // ACT-2 and MRW-2 carry no bank or column, so those fields skip the last select
  always_comb begin
    pick_next = (fixed_valid & ~act2_defer) ? fixed_pick : open_pick;
    pick_next.bank = open_pick.bank;
    pick_next.col = open_pick.col;
  end

  always_comb begin
    open_pick = PICK_IDLE;
    if (take_urgent) begin
      open_pick.valid = 1'b1;
      open_pick.command = urgent_command[urgent_rank];
      open_pick.rank = urgent_rank;
      open_pick.bank = urgent_bank[urgent_rank];
      open_pick.is_pre = (urgent_command[urgent_rank] == CMD_PREPB);
      open_pick.is_refresh = (urgent_command[urgent_rank] == CMD_REFPB);
    end else if (take_command) begin
      open_pick.valid = 1'b1;
      open_pick.command = command[command_rank];
      open_pick.rank = command_rank;
      open_pick.is_rank_command = 1'b1;
    end else if (take_cas | take_act | take_pre) begin
      open_pick.valid = 1'b1;
      open_pick.rank = entry_rank;
      open_pick.bank = entry_bank;
      open_pick.row = entry_row;
      open_pick.col = entry_col;
      open_pick.is_cas = take_cas;
      open_pick.is_act1 = take_act;
      open_pick.is_pre = take_pre;
      open_pick.write = take_cas & cas_from_write;
      if (take_cas) begin
        open_pick.command = cas_from_write ? CMD_WR16 : CMD_RD16;
      end else if (take_act) begin
        open_pick.command = CMD_ACT1;
      end else begin
        open_pick.command = CMD_PREPB;
      end
    end else if (take_refresh) begin
      open_pick.valid = 1'b1;
      open_pick.command = refresh_command[refresh_rank];
      open_pick.rank = refresh_rank;
      open_pick.bank = refresh_bank[refresh_rank];
      open_pick.is_pre = (refresh_command[refresh_rank] == CMD_PREPB);
      open_pick.is_refresh = (refresh_command[refresh_rank] == CMD_REFPB);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick <= PICK_IDLE;
      for (int copy = 0; copy < COPIES; copy++) begin
        read_pick[copy] <= '0;
        write_pick[copy] <= '0;
      end
      class_pick <= '0;
      forced <= 1'b0;
      act2_late <= 1'b0;
    end else begin
      pick <= pick_next;
      for (int copy = 0; copy < COPIES; copy++) begin
        read_pick[copy] <= pick_control(pick_next);
        write_pick[copy] <= pick_control(pick_next);
      end
      class_pick <= pick_control(pick_next);
      forced <= pick_next.valid & (pick_next.command == CMD_MRW1);
      act2_late <= act2_defer;
    end
  end

  // an ACT-2 behind a CAS keeps only what its encoding carries
  always_ff @(posedge clk) begin
    if (act2_defer) begin
      act2_rank <= pick.rank;
      act2_row <= pick.row[10:0];
    end
  end

  // the entry of a CAS exists only while the queue region runs
  always_ff @(posedge queue_clk) begin
    if (rst) begin
      pick_read_cas <= '0;
      pick_write_cas <= '0;
    end else begin
      pick_read_cas <= read_cas_grant & {QUEUE_DEPTH{take_read_cas}};
      pick_write_cas <= write_cas_grant & {QUEUE_DEPTH{take_write_cas}};
    end
  end

endmodule
