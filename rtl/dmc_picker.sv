module dmc_picker #(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [QUEUE_DEPTH-1:0]            read_cas_flag,
  input  logic [QUEUE_DEPTH-1:0]            read_act_flag,
  input  logic [QUEUE_DEPTH-1:0]            read_pre_flag,
  input  logic [QUEUE_DEPTH-1:0]            read_precedence [QUEUE_DEPTH],
  input  logic [QUEUE_DEPTH-1:0]            read_rank,
  input  logic [dmc_pkg::BANK_BITS-1:0]     read_bank [QUEUE_DEPTH],
  input  logic [dmc_pkg::ROW_BITS-1:0]      read_row [QUEUE_DEPTH],
  input  logic [dmc_pkg::COL_BITS-1:0]      read_col [QUEUE_DEPTH],
  input  logic [QUEUE_DEPTH-1:0]            write_cas_flag,
  input  logic [QUEUE_DEPTH-1:0]            write_act_flag,
  input  logic [QUEUE_DEPTH-1:0]            write_pre_flag,
  input  logic [QUEUE_DEPTH-1:0]            write_precedence [QUEUE_DEPTH],
  input  logic [QUEUE_DEPTH-1:0]            write_rank,
  input  logic [dmc_pkg::BANK_BITS-1:0]     write_bank [QUEUE_DEPTH],
  input  logic [dmc_pkg::ROW_BITS-1:0]      write_row [QUEUE_DEPTH],
  input  logic [dmc_pkg::COL_BITS-1:0]      write_col [QUEUE_DEPTH],
  input  logic [1:0]                        urgent_valid,
  input  dmc_pkg::command_t                 urgent_command [2],
  input  logic [dmc_pkg::BANK_BITS-1:0]     urgent_bank [2],
  input  logic [1:0]                        command_valid,
  input  dmc_pkg::command_t                 command [2],
  input  logic [1:0]                        command_write,
  input  logic [1:0]                        refresh_valid,
  input  dmc_pkg::command_t                 refresh_command [2],
  input  logic [dmc_pkg::BANK_BITS-1:0]     refresh_bank [2],
  input  logic                              cas_enable,
  input  logic                              write_first,
  output dmc_pkg::pick_t                    pick,
  output logic [QUEUE_DEPTH-1:0]            pick_read_cas,
  output logic [QUEUE_DEPTH-1:0]            pick_write_cas
);

  import dmc_pkg::*;

  // late qualification by the pick now on its way to DFI
  logic                   rank_block;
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

  assign rank_block = pick.is_rank_command;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      read_same_rank[i] = (read_rank[i] == pick.rank);
      read_same_bank[i] = read_same_rank[i] & (read_bank[i] == pick.bank);
      write_same_rank[i] = (write_rank[i] == pick.rank);
      write_same_bank[i] = write_same_rank[i] & (write_bank[i] == pick.bank);
    end
    read_cas_ready = read_cas_flag & ~(read_same_bank & {QUEUE_DEPTH{pick.is_pre}})
                   & ~(read_same_rank & {QUEUE_DEPTH{rank_block}});
    read_act_ready = read_act_flag & ~(read_same_bank & {QUEUE_DEPTH{pick.is_pre}})
                   & ~(read_same_rank & {QUEUE_DEPTH{rank_block | pick.is_refresh}});
    read_pre_ready = read_pre_flag & ~(read_same_bank & {QUEUE_DEPTH{pick.is_pre | pick.is_cas}})
                   & ~(read_same_rank & {QUEUE_DEPTH{rank_block}});
    write_cas_ready = write_cas_flag & ~(write_same_bank & {QUEUE_DEPTH{pick.is_pre}})
                    & ~(write_same_rank & {QUEUE_DEPTH{rank_block}});
    write_act_ready = write_act_flag & ~(write_same_bank & {QUEUE_DEPTH{pick.is_pre}})
                    & ~(write_same_rank & {QUEUE_DEPTH{rank_block | pick.is_refresh}});
    write_pre_ready = write_pre_flag & ~(write_same_bank & {QUEUE_DEPTH{pick.is_pre | pick.is_cas}})
                    & ~(write_same_rank & {QUEUE_DEPTH{rank_block}});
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
      same = (pick.rank == 1'(r));
      urgent_ok[r] = urgent_valid[r] & ~(same & (pick.is_act1 | pick.is_refresh | pick.is_rank_command
                                                 | ((pick.is_cas | pick.is_pre) & (pick.bank == urgent_bank[r]))));
      command_ok[r] = command_valid[r] & ~(same & (pick.is_cas | pick.is_pre | pick.is_act1 | pick.is_refresh
                                                   | pick.is_rank_command));
      refresh_ok[r] = refresh_valid[r] & ~(same & (pick.is_act1 | pick.is_refresh | pick.is_rank_command
                                                   | ((pick.is_cas | pick.is_pre) & (pick.bank == refresh_bank[r]))));
    end
  end

  // class priority
  logic forced;
  logic take_urgent;
  logic take_command;
  logic take_cas;
  logic take_act;
  logic take_pre;
  logic take_refresh;
  logic cas_from_write;
  logic act_from_write;
  logic pre_from_write;

  assign forced = pick.is_act1 | (pick.valid & (pick.command == CMD_MRW1));
  assign take_urgent = ~forced & |urgent_ok;
  assign take_command = ~forced & ~|urgent_ok & |command_ok;
  assign take_cas = ~forced & ~|urgent_ok & ~|command_ok & cas_enable & ~pick.is_cas & (read_cas_any | write_cas_any);
  assign take_act = ~forced & ~|urgent_ok & ~|command_ok & ~take_cas & (read_act_any | write_act_any);
  assign take_pre = ~forced & ~|urgent_ok & ~|command_ok & ~take_cas & ~take_act & (read_pre_any | write_pre_any);
  assign take_refresh = ~forced & ~|urgent_ok & ~|command_ok & ~take_cas & ~take_act & ~take_pre & |refresh_ok;

  // reads that a waiting write depends on go first during a drain
  assign cas_from_write = ~read_cas_any;
  assign act_from_write = write_first ? write_act_any : ~read_act_any;
  assign pre_from_write = write_first ? write_pre_any : ~read_pre_any;

  logic [QUEUE_DEPTH-1:0] read_take;
  logic [QUEUE_DEPTH-1:0] write_take;

  always_comb begin
    read_take = (read_cas_grant & {QUEUE_DEPTH{take_cas & ~cas_from_write}})
              | (read_act_grant & {QUEUE_DEPTH{take_act & ~act_from_write}})
              | (read_pre_grant & {QUEUE_DEPTH{take_pre & ~pre_from_write}});
    write_take = (write_cas_grant & {QUEUE_DEPTH{take_cas & cas_from_write}})
               | (write_act_grant & {QUEUE_DEPTH{take_act & act_from_write}})
               | (write_pre_grant & {QUEUE_DEPTH{take_pre & pre_from_write}});
  end

  // fields of the chosen entry
  logic                 entry_rank;
  logic [BANK_BITS-1:0] entry_bank;
  logic [ROW_BITS-1:0]  entry_row;
  logic [COL_BITS-1:0]  entry_col;

  always_comb begin
    entry_rank = |(read_take & read_rank) | |(write_take & write_rank);
    entry_bank = '0;
    entry_row = '0;
    entry_col = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_bank = entry_bank | ({BANK_BITS{read_take[i]}} & read_bank[i]) | ({BANK_BITS{write_take[i]}} & write_bank[i]);
      entry_row = entry_row | ({ROW_BITS{read_take[i]}} & read_row[i]) | ({ROW_BITS{write_take[i]}} & write_row[i]);
      entry_col = entry_col | ({COL_BITS{read_take[i]}} & read_col[i]) | ({COL_BITS{write_take[i]}} & write_col[i]);
    end
  end

  // next pick
  pick_t pick_next;
  logic  urgent_rank;
  logic  command_rank;
  logic  refresh_rank;

  assign urgent_rank = ~urgent_ok[0];
  assign command_rank = ~command_ok[0];
  assign refresh_rank = ~refresh_ok[0];

  always_comb begin
    pick_next = PICK_IDLE;
    if (pick.is_act1) begin
      pick_next = pick;
      pick_next.command = CMD_ACT2;
      pick_next.is_act1 = 1'b0;
    end else if (forced) begin
      pick_next = pick;
      pick_next.command = CMD_MRW2;
      pick_next.is_rank_command = 1'b1;
    end else if (take_urgent) begin
      pick_next.valid = 1'b1;
      pick_next.command = urgent_command[urgent_rank];
      pick_next.rank = urgent_rank;
      pick_next.bank = urgent_bank[urgent_rank];
      pick_next.is_pre = (urgent_command[urgent_rank] == CMD_PREPB);
      pick_next.is_refresh = (urgent_command[urgent_rank] == CMD_REFPB);
    end else if (take_command) begin
      pick_next.valid = 1'b1;
      pick_next.command = command[command_rank];
      pick_next.rank = command_rank;
      pick_next.write = command_write[command_rank];
      pick_next.is_rank_command = 1'b1;
    end else if (take_cas | take_act | take_pre) begin
      pick_next.valid = 1'b1;
      pick_next.rank = entry_rank;
      pick_next.bank = entry_bank;
      pick_next.row = entry_row;
      pick_next.col = entry_col;
      pick_next.is_cas = take_cas;
      pick_next.is_act1 = take_act;
      pick_next.is_pre = take_pre;
      pick_next.write = take_cas & cas_from_write;
      if (take_cas) begin
        pick_next.command = cas_from_write ? CMD_WR16 : CMD_RD16;
      end else if (take_act) begin
        pick_next.command = CMD_ACT1;
      end else begin
        pick_next.command = CMD_PREPB;
      end
    end else if (take_refresh) begin
      pick_next.valid = 1'b1;
      pick_next.command = refresh_command[refresh_rank];
      pick_next.rank = refresh_rank;
      pick_next.bank = refresh_bank[refresh_rank];
      pick_next.is_pre = (refresh_command[refresh_rank] == CMD_PREPB);
      pick_next.is_refresh = (refresh_command[refresh_rank] == CMD_REFPB);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick <= PICK_IDLE;
      pick_read_cas <= '0;
      pick_write_cas <= '0;
    end else begin
      pick <= pick_next;
      pick_read_cas <= read_take & {QUEUE_DEPTH{take_cas}};
      pick_write_cas <= write_take & {QUEUE_DEPTH{take_cas}};
    end
  end

endmodule
