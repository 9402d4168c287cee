module dmc_request_queue #(
  parameter int QUEUE_DEPTH = 24,
  parameter bit WRITE_QUEUE = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              request_valid,
  input  dmc_pkg::request_t                 request,
  // verilator lint_off UNUSEDSIGNAL
  input  dmc_pkg::request_t                 match_request [2],
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2*dmc_pkg::BANKS-1:0]       request_slot,
  input  logic                              request_epoch,
  input  logic                              request_stale,
  input  logic                              mark_stale,
  input  logic                              request_hit,
  input  logic                              request_open,
  input  logic                              request_urgent,
  input  logic                              other_match_valid,
  input  logic [4:0]                        other_match_index,
  output logic                              match_valid,
  output logic [4:0]                        match_index,
  // verilator lint_off UNUSEDSIGNAL
  input  dmc_pkg::pick_t                    pick [2],
  // verilator lint_on UNUSEDSIGNAL
  input  logic [QUEUE_DEPTH-1:0]            pick_cas,
  input  logic                              other_cas_valid,
  input  logic [4:0]                        other_cas_index,
  output logic [4:0]                        pick_cas_index,
  input  logic [2*dmc_pkg::BANKS-1:0]       cas_bank_ok,
  input  logic [2*dmc_pkg::BANK_GROUPS-1:0] cas_group_ok,
  input  logic [2*dmc_pkg::BANKS-1:0]       act_bank_ok,
  input  logic [1:0]                        act_rank_ok,
  input  logic [2*dmc_pkg::BANKS-1:0]       pre_bank_ok,
  input  logic [1:0]                        pre_rank_ok,
  input  logic [1:0]                        refresh_block,
  input  logic [2:0]                        refresh_pair [2],
  input  logic                              drain,
  input  logic                              age_mark,
  output logic [QUEUE_DEPTH-1:0]            cas_flag,
  output logic [QUEUE_DEPTH-1:0]            act_flag,
  output logic [QUEUE_DEPTH-1:0]            pre_flag,
  output logic [QUEUE_DEPTH-1:0]            precedence [QUEUE_DEPTH],
  output logic [QUEUE_DEPTH-1:0]            entry_rank,
  output logic [dmc_pkg::BANK_BITS-1:0]     entry_bank [QUEUE_DEPTH],
  output logic [QUEUE_DEPTH-1:0]            late_rank,
  output logic [dmc_pkg::BANK_BITS-1:0]     late_bank [QUEUE_DEPTH],
  output logic [dmc_pkg::ROW_BITS-1:0]      entry_row [QUEUE_DEPTH],
  output logic [dmc_pkg::COL_BITS-1:0]      entry_col [QUEUE_DEPTH],
  output logic [5:0]                        count,
  output logic [5:0]                        count_next,
  output logic [2*dmc_pkg::BANKS-1:0]       bank_hit,
  output logic [2*dmc_pkg::BANKS-1:0]       bank_miss,
  output logic [1:0]                        rank_work,
  output logic [1:0]                        rank_ready_work,
  output logic                              waiting,
  output logic                              stale_pending,
  output logic                              pick_stale,
  output logic                              payload_epoch,
  output logic [dmc_pkg::ID_BITS-1:0]       payload_id
);

  import dmc_pkg::*;

  // the request and pick copies are split by half queue to bound their loads
  localparam int HALF = QUEUE_DEPTH / 2;

  logic [QUEUE_DEPTH-1:0] valid;
  logic [QUEUE_DEPTH-1:0] open;
  logic [QUEUE_DEPTH-1:0] hit;
  logic [QUEUE_DEPTH-1:0] urgent;
  logic [QUEUE_DEPTH-1:0] dependent;
  logic [4:0]             dependency [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] marked;
  logic [QUEUE_DEPTH-1:0] stale;
  logic [QUEUE_DEPTH-1:0] younger [QUEUE_DEPTH];

  function automatic logic [4:0] encode(input logic [QUEUE_DEPTH-1:0] onehot);
    encode = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      encode = encode | ({5{onehot[i]}} & 5'(i));
    end
  endfunction

  // where the request goes
  logic                   request_here;
  logic                   request_there;
  logic [QUEUE_DEPTH-1:0] allocate;

  assign request_here = request_valid & (request.write == WRITE_QUEUE);
  assign request_there = request_valid & (request.write != WRITE_QUEUE);

  always_comb begin
    allocate = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        allocate = QUEUE_DEPTH'(1) << i;
      end
    end
    if (!request_here) begin
      allocate = '0;
    end
  end

  // entries on the request's row, without the one whose CAS frees it now
  logic [QUEUE_DEPTH-1:0] match;
  logic [QUEUE_DEPTH-1:0] youngest;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      // verilator lint_off UNUSEDSIGNAL
      request_t near;
      // verilator lint_on UNUSEDSIGNAL
      near = match_request[(i < HALF) ? 0 : 1];
      match[i] = valid[i] & ~pick_cas[i] & (entry_rank[i] == near.rank)
               & (entry_bank[i] == near.bank) & (entry_row[i] == near.row);
    end
  end

  dmc_oldest_select #(.DEPTH(QUEUE_DEPTH)) u_youngest (
    .request    (match),
    .precedence (younger),
    .grant      (youngest),
    .any        (match_valid)
  );

  assign match_index = encode(youngest);
  assign pick_cas_index = encode(pick_cas);

  // entry update
  logic [QUEUE_DEPTH-1:0] valid_next;
  logic [QUEUE_DEPTH-1:0] open_next;
  logic [QUEUE_DEPTH-1:0] hit_next;
  logic [QUEUE_DEPTH-1:0] urgent_next;
  logic [QUEUE_DEPTH-1:0] dependent_next;
  logic [QUEUE_DEPTH-1:0] marked_next;
  logic [QUEUE_DEPTH-1:0] stale_next;
  logic [QUEUE_DEPTH-1:0] eligible_next;
  logic [QUEUE_DEPTH-1:0] cas_ready;
  logic [QUEUE_DEPTH-1:0] act_ready;
  logic [QUEUE_DEPTH-1:0] pre_ready;
  logic                   request_blocked;
  logic                   request_cas_ready;
  logic                   request_act_ready;
  logic                   request_pre_ready;
  logic                   mark_held;

  // a new write that waits on a read holds every read of that row for the drain
  assign mark_held = ~WRITE_QUEUE & request_there & match_valid;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      // verilator lint_off UNUSEDSIGNAL
      pick_t near_pick;
      // verilator lint_on UNUSEDSIGNAL
      valid_next[i] = allocate[i] | (valid[i] & ~pick_cas[i]);

      // open and hit follow every ACT-1 and precharge of the entry's bank
      open_next[i] = open[i];
      hit_next[i] = hit[i];
      near_pick = pick[(i < HALF) ? 0 : 1];
      if (near_pick.valid && near_pick.rank == entry_rank[i]) begin
        if (near_pick.command == CMD_ACT1 && near_pick.bank == entry_bank[i]) begin
          open_next[i] = 1'b1;
          hit_next[i] = (near_pick.row == entry_row[i]);
        end else if ((near_pick.command == CMD_PREPB && near_pick.bank == entry_bank[i])
                     || near_pick.command == CMD_PREAB) begin
          open_next[i] = 1'b0;
          hit_next[i] = 1'b0;
        end
      end
      if (allocate[i]) begin
        open_next[i] = request_open;
        hit_next[i] = request_hit;
      end

      if (allocate[i]) begin
        urgent_next[i] = request_urgent;
        dependent_next[i] = other_match_valid;
        marked_next[i] = 1'b0;
        stale_next[i] = request_stale | mark_stale;
      end else begin
        stale_next[i] = stale[i] | mark_stale;
        urgent_next[i] = urgent[i] | (request_here & request_urgent & match[i]);
        dependent_next[i] = dependent[i] & ~(other_cas_valid & (dependency[i] == other_cas_index));
        if (WRITE_QUEUE) begin
          marked_next[i] = marked[i] | (age_mark & valid[i]);
        end else begin
          marked_next[i] = marked[i] | (mark_held & match[i]);
        end
      end

      if (WRITE_QUEUE) begin
        eligible_next[i] = drain;
      end else begin
        eligible_next[i] = ~drain | marked_next[i];
      end
    end
  end

  // readiness of the bank and rank behind each entry for the next pick
  // bank terms come through the entry's bank select, the later rank and group terms
  // through short selects of their own
  assign request_blocked = refresh_block[request.rank] & (refresh_pair[request.rank] == request.bank[2:0]);
  assign request_cas_ready = |(request_slot & cas_bank_ok) & cas_group_ok[{request.rank, request.bank[3:2]}]
                           & ~request_blocked;
  assign request_act_ready = |(request_slot & act_bank_ok) & act_rank_ok[request.rank] & ~request_blocked;
  assign request_pre_ready = |(request_slot & pre_bank_ok) & pre_rank_ok[request.rank];

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic blocked;
      blocked = refresh_block[entry_rank[i]] & (refresh_pair[entry_rank[i]] == entry_bank[i][2:0]);
      if (allocate[i]) begin
        cas_ready[i] = request_cas_ready;
        act_ready[i] = request_act_ready;
        pre_ready[i] = request_pre_ready;
      end else begin
        cas_ready[i] = cas_bank_ok[{entry_rank[i], entry_bank[i]}] & cas_group_ok[{entry_rank[i], entry_bank[i][3:2]}]
                     & ~blocked;
        act_ready[i] = act_bank_ok[{entry_rank[i], entry_bank[i]}] & act_rank_ok[entry_rank[i]] & ~blocked;
        pre_ready[i] = pre_bank_ok[{entry_rank[i], entry_bank[i]}] & pre_rank_ok[entry_rank[i]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (rst) begin
        valid[i] <= 1'b0;
        open[i] <= 1'b0;
        hit[i] <= 1'b0;
        urgent[i] <= 1'b0;
        dependent[i] <= 1'b0;
        marked[i] <= 1'b0;
        stale[i] <= 1'b0;
        cas_flag[i] <= 1'b0;
        act_flag[i] <= 1'b0;
        pre_flag[i] <= 1'b0;
      end else begin
        valid[i] <= valid_next[i];
        open[i] <= open_next[i];
        hit[i] <= hit_next[i];
        urgent[i] <= urgent_next[i];
        dependent[i] <= dependent_next[i];
        marked[i] <= marked_next[i];
        stale[i] <= stale_next[i];
        cas_flag[i] <= valid_next[i] & hit_next[i] & ~dependent_next[i] & eligible_next[i] & cas_ready[i];
        // the write queue takes its drain term in the rank flags, ahead of their fan-out
        act_flag[i] <= valid_next[i] & ~open_next[i] & (WRITE_QUEUE | eligible_next[i]) & act_ready[i];
        pre_flag[i] <= valid_next[i] & open_next[i] & ~hit_next[i] & (WRITE_QUEUE | eligible_next[i]) & pre_ready[i];
      end
      if (allocate[i]) begin
        entry_rank[i] <= request.rank;
        entry_bank[i] <= request.bank;
        late_rank[i] <= request.rank;
        late_bank[i] <= request.bank;
        entry_row[i] <= request.row;
        entry_col[i] <= request.col;
        dependency[i] <= other_match_index;
      end
    end
  end

  // the count moves by the request and the CAS alone, away from the allocation select
  logic count_up;
  logic count_down;

  assign count_up = request_here & ~&valid;
  assign count_down = |pick_cas;
  assign count_next = count + 6'(count_up) - 6'(count_down);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  dmc_age_matrix #(.DEPTH(QUEUE_DEPTH)) u_age (
    .clk        (clk),
    .rst        (rst),
    .allocate   (allocate),
    .urgent     (urgent),
    .younger    (younger),
    .precedence (precedence)
  );

  // banks with a hit or a miss waiting in this queue
  dmc_bank_occupancy #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_occupancy (
    .clk           (clk),
    .rst           (rst),
    .allocate      (count_up),
    .allocate_slot (request_slot),
    .allocate_hit  (request_hit),
    .entry_rank    (entry_rank),
    .entry_bank    (entry_bank),
    .kept          (valid & ~pick_cas),
    .hit           (hit),
    .has_hit       (bank_hit),
    .has_miss      (bank_miss)
  );

  // summaries for rank idle and drain
  logic [QUEUE_DEPTH-1:0] ready_work;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      ready_work[i] = valid[i] & hit[i] & ~dependent[i] & (WRITE_QUEUE ? drain : (~drain | marked[i]));
    end
    rank_work[0] = |(valid & ~entry_rank);
    rank_work[1] = |(valid & entry_rank);
    rank_ready_work[0] = |(ready_work & ~entry_rank);
    rank_ready_work[1] = |(ready_work & entry_rank);
  end

  assign waiting = WRITE_QUEUE ? |(valid & marked) : |(valid & dependent);

  // requests of an earlier fabric epoch
  assign stale_pending = |(valid & stale);
  assign pick_stale = |(pick_cas & stale);

  // payload of id, qos and epoch
  logic [REQUEST_BITS-1:0] payload_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [REQUEST_BITS-1:0] payload_read;
  // verilator lint_on UNUSEDSIGNAL

  assign payload_write = {{(REQUEST_BITS - PAYLOAD_BITS){1'b0}}, request_epoch, request.qos, request.id};

  dmc_sram_32x46 u_payload (
    .rclk  (clk),
    .ren   (|pick_cas),
    .raddr (pick_cas_index),
    .rdata (payload_read),
    .wclk  (clk),
    .wen   (|allocate),
    .waddr (encode(allocate)),
    .wdata (payload_write)
  );

  assign payload_epoch = payload_read[ID_BITS + QOS_BITS];
  assign payload_id = payload_read[ID_BITS-1:0];

endmodule
