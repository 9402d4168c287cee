diff -ruN a/rtl/dmc_activate_deadline.sv b/rtl/dmc_activate_deadline.sv
--- a/rtl/dmc_activate_deadline.sv
+++ b/rtl/dmc_activate_deadline.sv
@@ -0,0 +1,205 @@
+module dmc_activate_deadline (
+  input  logic                              clk,
+  input  logic                              rst,
+  input  logic                              request_valid,
+  input  logic                              request_idle,
+  input  logic                              request_rank,
+  input  logic [dmc_pkg::BANK_BITS-1:0]     request_bank,
+  input  logic                              request_write,
+  input  logic [2*dmc_pkg::BANKS-1:0]       act_bank_ok,
+  input  logic [1:0]                        act_rank_ok,
+  input  logic [1:0]                        refresh_block,
+  input  logic [2:0]                        refresh_pair [2],
+  input  dmc_pkg::pick_t                    pick,
+  input  logic                              refresh_critical,
+  input  logic                              drain,
+  output logic                              request_behind,
+  output logic                              activate_first,
+  output logic [1:0]                        rank_first,
+  output logic [1:0]                        arrival_hold,
+  output logic [1:0]                        arrival_urgent_hold,
+  output logic                              cas_hold,
+  output logic                              write_first
+);
+
+  import dmc_pkg::*;
+
+  typedef struct packed {
+    logic                 valid;
+    logic                 rank;
+    logic [BANK_BITS-1:0] bank;
+    logic                 write;
+  } tracked_t;
+
+  // an entry written to an idle bank, in the three cycles after its write, and one such entry
+  // that a rule of the DRAM kept from its ACT-1 past them
+  tracked_t first;
+  tracked_t second;
+  tracked_t last;
+  tracked_t held;
+  logic     first_ready;
+  logic     second_ready;
+  logic     last_ready;
+  logic     held_ready;
+
+  // readiness for the next pick, as the queues flag a fresh entry
+  function automatic logic act_ok(input tracked_t entry, input logic [2*BANKS-1:0] bank_ok,
+                                  input logic [1:0] rank_ok, input logic [1:0] block,
+                                  input logic [2:0] pair [2]);
+    act_ok = bank_ok[{entry.rank, entry.bank}] & rank_ok[entry.rank]
+           & ~(block[entry.rank] & (pair[entry.rank] == entry.bank[2:0]));
+  endfunction
+
+  function automatic logic activated(input tracked_t entry, input pick_t now);
+    activated = now.valid & now.is_act1 & (now.rank == entry.rank) & (now.bank == entry.bank);
+  endfunction
+
+  // the rank of an entry whose bank is not in the pair that the rank's refresh is due for; an
+  // urgent refresh of its own pair blocks the entry anyway, and holding it would only delay both
+  function automatic logic [1:0] other_pair(input tracked_t entry, input logic [2:0] pair [2]);
+    other_pair = '0;
+    other_pair[entry.rank] = entry.valid & (entry.bank[2:0] != pair[entry.rank]);
+  endfunction
+
+  tracked_t arriving;
+  tracked_t last_next;
+  tracked_t held_next;
+  logic     held_kept;
+
+  always_comb begin
+    arriving.valid = request_valid & request_idle;
+    arriving.rank = request_rank;
+    arriving.bank = request_bank;
+    arriving.write = request_write;
+    last_next = second;
+    last_next.valid = second.valid & ~activated(second, pick);
+    held_kept = held.valid & ~activated(held, pick);
+    held_next = held_kept ? held : last;
+    held_next.valid = held_kept | (last.valid & ~activated(last, pick));
+  end
+
+  // the decode that the pick cycle needs is registered with the stages: each stage's rank as a
+  // one-hot valid, the ranks in the window, and the queue of the oldest entry
+  logic [1:0] first_rank;
+  logic [1:0] second_rank;
+  logic [1:0] last_rank;
+  logic [1:0] held_rank;
+  logic [1:0] window_rank;
+  logic [1:0] window_urgent;
+  logic       oldest_write;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      first <= '0;
+      second <= '0;
+      last <= '0;
+      held <= '0;
+      first_ready <= 1'b0;
+      second_ready <= 1'b0;
+      last_ready <= 1'b0;
+      held_ready <= 1'b0;
+      first_rank <= '0;
+      second_rank <= '0;
+      last_rank <= '0;
+      held_rank <= '0;
+      window_rank <= '0;
+      window_urgent <= '0;
+      oldest_write <= 1'b0;
+    end else begin
+      first <= arriving;
+      first_ready <= act_ok(arriving, act_bank_ok, act_rank_ok, refresh_block, refresh_pair);
+      first_rank <= {arriving.valid & arriving.rank, arriving.valid & ~arriving.rank};
+      second <= first;
+      second_ready <= act_ok(first, act_bank_ok, act_rank_ok, refresh_block, refresh_pair);
+      second_rank <= {first.valid & first.rank, first.valid & ~first.rank};
+      last <= last_next;
+      last_ready <= act_ok(second, act_bank_ok, act_rank_ok, refresh_block, refresh_pair);
+      last_rank <= {last_next.valid & last_next.rank, last_next.valid & ~last_next.rank};
+      held <= held_next;
+      held_ready <= held_kept ? act_ok(held, act_bank_ok, act_rank_ok, refresh_block, refresh_pair)
+                              : act_ok(last, act_bank_ok, act_rank_ok, refresh_block, refresh_pair);
+      held_rank <= {held_next.valid & held_next.rank, held_next.valid & ~held_next.rank};
+      window_rank <= {arriving.valid & arriving.rank, arriving.valid & ~arriving.rank}
+                   | {first.valid & first.rank, first.valid & ~first.rank}
+                   | {last_next.valid & last_next.rank, last_next.valid & ~last_next.rank};
+      window_urgent <= other_pair(arriving, refresh_pair) | other_pair(first, refresh_pair)
+                     | other_pair(last_next, refresh_pair);
+      if (held_next.valid) begin
+        oldest_write <= held_next.write;
+      end else if (last_next.valid) begin
+        oldest_write <= last_next.write;
+      end else if (first.valid) begin
+        oldest_write <= first.write;
+      end else begin
+        oldest_write <= arriving.write;
+      end
+    end
+  end
+
+  // A later request to the bank of a fresh entry takes no ACT-1 before it, which an urgent
+  // request otherwise would. From the pick of edge 3 to that of edge 5 no rank command or refresh
+  // of the entry's rank is picked, ready or not, since each would keep its ACT-1 out of the next
+  // slot or start trrd.
+  logic [2*BANKS-1:0] fresh_bank;
+
+  always_ff @(posedge clk) begin
+    for (int slot = 0; slot < 2 * BANKS; slot++) begin
+      if (rst) begin
+        fresh_bank[slot] <= 1'b0;
+      end else if (pick.valid && pick.is_act1 && {pick.rank, pick.bank} == 5'(slot)) begin
+        fresh_bank[slot] <= 1'b0;
+      end else if (arriving.valid && {arriving.rank, arriving.bank} == 5'(slot)) begin
+        fresh_bank[slot] <= 1'b1;
+      end
+    end
+  end
+
+  // Every fresh entry, past its window too, holds urgent refresh and the rank commands of its own
+  // rank while its ACT-1 is ready. Held keeps only one entry, and the others of a burst would
+  // otherwise lose their slot to a CAS-WS, or to a REFpb that restarts trrd.
+  logic [2*BANKS-1:0] marked_ok;
+  logic [1:0]         marked_ready;
+
+  always_comb begin
+    for (int slot = 0; slot < 2 * BANKS; slot++) begin
+      marked_ok[slot] = fresh_bank[slot] & act_bank_ok[slot]
+                      & ~(refresh_block[slot / BANKS] & (refresh_pair[slot / BANKS] == 3'(slot % PAIRS)));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      marked_ready <= '0;
+    end else begin
+      marked_ready[0] <= act_rank_ok[0] & |marked_ok[BANKS-1:0];
+      marked_ready[1] <= act_rank_ok[1] & |marked_ok[2*BANKS-1:BANKS];
+    end
+  end
+
+  assign request_behind = fresh_bank[{request_rank, request_bank}];
+  assign arrival_hold = window_rank & ~{2{refresh_critical}};
+  assign arrival_urgent_hold = window_urgent & ~{2{refresh_critical}};
+
+  // A ready fresh ACT-1 goes ahead of rank commands and urgent refresh. A CAS still goes first,
+  // except at the pick that puts the ACT-1 on DFI at edge 6, and in the cycle before, when a CAS
+  // would otherwise delay another entry's ACT-2 into that slot. Past edge 6 a rule of the DRAM
+  // held the entry, and a CAS may go first again, which costs it at most one slot. An ACT-1 in
+  // the pick register ends every hold but the one for the ACT-2, so the compare with the entry's
+  // bank is needed there alone.
+  logic [1:0] ready_rank;
+  logic [1:0] kept_out;
+  logic       second_hold;
+  logic       last_hold;
+
+  assign ready_rank = (first_rank & {2{first_ready}}) | (second_rank & {2{second_ready}})
+                    | (last_rank & {2{last_ready}}) | (held_rank & {2{held_ready}});
+  assign kept_out = {2{pick.valid & (pick.is_rank_command | pick.is_refresh)}} & {pick.rank, ~pick.rank};
+  assign activate_first = |(ready_rank & ~kept_out) & ~pick.is_act1 & ~refresh_critical;
+  assign rank_first = marked_ready & ~kept_out & ~{2{pick.is_act1 | refresh_critical}};
+
+  assign second_hold = second.valid & second_ready & pick.is_act1 & ~activated(second, pick);
+  assign last_hold = |(last_rank & ~kept_out) & last_ready & ~pick.is_act1;
+  assign cas_hold = (second_hold | last_hold) & ~refresh_critical;
+  assign write_first = activate_first ? oldest_write : drain;
+
+endmodule
diff -ruN a/rtl/dmc_channel_core.sv b/rtl/dmc_channel_core.sv
--- a/rtl/dmc_channel_core.sv
+++ b/rtl/dmc_channel_core.sv
@@ -231,6 +231,8 @@
   logic [BANKS-1:0]    bank_open_next [2];
   logic [ROW_BITS-1:0] bank_row [2][BANKS];
   logic                request_open;
+  logic                request_idle;
+  logic                request_behind;
   logic                request_hit;
   logic                request_activated;
   logic                request_urgent;
@@ -254,6 +256,10 @@
   assign request_urgent = (request.qos >= pol_urgent_qos);
 
   // queues
+  logic [SLOTS-1:0]       read_has_hit;
+  logic [SLOTS-1:0]       read_has_miss;
+  logic [SLOTS-1:0]       write_has_hit;
+  logic [SLOTS-1:0]       write_has_miss;
   logic                   read_match_valid;
   logic [4:0]             read_match_index;
   logic                   write_match_valid;
@@ -294,10 +300,6 @@
   logic [BANK_BITS-1:0]   write_late_bank [QUEUE_DEPTH];
   logic [ROW_BITS-1:0]    write_row [QUEUE_DEPTH];
   logic [COL_BITS-1:0]    write_col [QUEUE_DEPTH];
-  logic [SLOTS-1:0]       read_has_hit;
-  logic [SLOTS-1:0]       read_has_miss;
-  logic [SLOTS-1:0]       write_has_hit;
-  logic [SLOTS-1:0]       write_has_miss;
   logic [1:0]             read_rank_work;
   logic [1:0]             write_rank_work;
   logic [1:0]             read_rank_ready_work;
@@ -328,6 +330,8 @@
     .mark_stale        (mark_stale),
     .request_hit       (request_hit),
     .request_open      (request_open),
+    .request_idle      (request_idle),
+    .request_behind    (request_behind),
     .request_urgent    (request_urgent),
     .other_match_valid (write_match_valid),
     .other_match_index (write_match_index),
@@ -342,6 +346,7 @@
     .cas_group_ok      (read_group_ok),
     .act_bank_ok       (act_bank_ok),
     .act_rank_ok       (act_rank_ok),
+    .fresh_rank_ok     (act_rank_ok),
     .pre_bank_ok       (pre_bank_ok),
     .pre_rank_ok       (pre_rank_ok),
     .refresh_block     (refresh_block),
@@ -386,6 +391,8 @@
     .mark_stale        (mark_stale),
     .request_hit       (request_hit),
     .request_open      (request_open),
+    .request_idle      (request_idle),
+    .request_behind    (request_behind),
     .request_urgent    (request_urgent),
     .other_match_valid (read_match_valid),
     .other_match_index (read_match_index),
@@ -400,6 +407,7 @@
     .cas_group_ok      (write_group_ok),
     .act_bank_ok       (act_bank_ok),
     .act_rank_ok       (write_act_rank_ok),
+    .fresh_rank_ok     (act_rank_ok),
     .pre_bank_ok       (pre_bank_ok),
     .pre_rank_ok       (write_pre_rank_ok),
     .refresh_block     (refresh_block),
@@ -458,6 +466,9 @@
   // precharge. A read held for a write is always matched by that younger write on its row and
   // bank, so the write queue alone tells both
   assign has_miss = drain ? write_has_miss : read_has_miss | write_has_miss;
+
+  // an idle bank is precharged with no entry of either queue waiting for it
+  assign request_idle = ~request_open & ~|(request_slot & (read_has_miss | write_has_miss));
   assign hit_holds_row = drain_next ? write_has_hit : read_has_hit | write_has_hit;
   assign bank_has_work = read_has_hit | read_has_miss | write_has_hit | write_has_miss;
 
@@ -559,6 +570,7 @@
   // work of unknown rank in the ingress FIFO and the pipeline counts for both ranks, except for
   // WCK sync and stop, which follow only the requests known to be for the rank
   logic rank_known_work [2];
+  logic ingress_work;
 
   always_ff @(posedge clk) begin
     for (int r = 0; r < 2; r++) begin
@@ -573,6 +585,15 @@
     end
   end
 
+  // requests in the ingress FIFO or the pipeline, which no bank work flag shows yet
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ingress_work <= 1'b0;
+    end else begin
+      ingress_work <= ing_not_empty | popped | request_valid;
+    end
+  end
+
   for (genvar r = 0; r < 2; r++) begin : g_rank
     dmc_rank_tracker #(.RANK(1'(r))) u_tracker (
       .clk                  (clk),
@@ -587,6 +608,7 @@
       .clockstop_enable     (pol_clockstop_enable),
       .dfs_drain            (dfs_drain),
       .has_work             (rank_has_work[r]),
+      .ingress_work         (ingress_work),
       .known_work           (rank_known_work[r]),
       .data_idle            (data_idle),
       .mrw_request          (mrw_pending & (mrw_target == 1'(r)) & ~mrw_in_flight),
@@ -774,6 +796,47 @@
     end
   end
 
+  // fresh activates: the class decision sees them only through registered valid and enable inputs
+  logic       activate_first;
+  logic [1:0] rank_first;
+  logic [1:0] arrival_hold;
+  logic [1:0] arrival_urgent_hold;
+  logic       cas_hold;
+  logic [1:0] picker_refresh_valid;
+  logic       picker_write_first;
+  logic [1:0] picker_urgent_valid;
+  logic [1:0] picker_command_valid;
+  logic       picker_cas_enable;
+
+  dmc_activate_deadline u_deadline (
+    .clk              (clk),
+    .rst              (rst),
+    .request_valid    (request_valid),
+    .request_idle     (request_idle),
+    .request_rank     (request.rank),
+    .request_bank     (request.bank),
+    .request_write    (request.write),
+    .act_bank_ok      (act_bank_ok),
+    .act_rank_ok      (act_rank_ok),
+    .refresh_block    (refresh_block),
+    .refresh_pair     (refresh_pair),
+    .pick             (pick),
+    .refresh_critical (|refresh_critical),
+    .drain            (drain),
+    .request_behind   (request_behind),
+    .activate_first   (activate_first),
+    .rank_first       (rank_first),
+    .arrival_hold     (arrival_hold),
+    .arrival_urgent_hold (arrival_urgent_hold),
+    .cas_hold         (cas_hold),
+    .write_first      (picker_write_first)
+  );
+
+  assign picker_urgent_valid = urgent_valid & ~{2{activate_first | |rank_first}} & ~arrival_urgent_hold;
+  assign picker_command_valid = command_valid & ~{2{activate_first}} & ~rank_first & ~arrival_hold;
+  assign picker_refresh_valid = refresh_valid & ~arrival_hold;
+  assign picker_cas_enable = cas_enable & ~cas_hold;
+
   // picker
   dmc_picker #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_picker (
     .clk            (clk),
@@ -799,16 +862,16 @@
     .write_late_bank (write_late_bank),
     .write_row      (write_row),
     .write_col      (write_col),
-    .urgent_valid   (urgent_valid),
+    .urgent_valid   (picker_urgent_valid),
     .urgent_command (urgent_command),
     .urgent_bank    (urgent_bank),
-    .command_valid  (command_valid),
+    .command_valid  (picker_command_valid),
     .command        (command),
-    .refresh_valid   (refresh_valid),
+    .refresh_valid   (picker_refresh_valid),
     .refresh_command (refresh_command),
     .refresh_bank    (refresh_bank),
-    .cas_enable     (cas_enable),
-    .write_first    (drain),
+    .cas_enable     (picker_cas_enable),
+    .write_first    (picker_write_first),
     .pick           (pick),
     .pick_next      (pick_next),
     .pick_read_cas  (pick_read_cas),
diff -ruN a/rtl/dmc_rank_tracker.sv b/rtl/dmc_rank_tracker.sv
--- a/rtl/dmc_rank_tracker.sv
+++ b/rtl/dmc_rank_tracker.sv
@@ -17,6 +17,7 @@
   input  logic                              clockstop_enable,
   input  logic                              dfs_drain,
   input  logic                              has_work,
+  input  logic                              ingress_work,
   input  logic                              known_work,
   input  logic                              data_idle,
   input  logic                              mrw_request,
@@ -284,10 +285,10 @@
   // verilator lint_on PINCONNECTEMPTY
 
   // spacing timers sit in the bank-state region, which stops only once every count is zero.
-  // The pair refresh timers sit there too but may stop with a count left, which only delays
-  // the next REFpb or ACT-1 of that pair, so that refresh in power-down does not keep the
-  // region running. The refresh interval and debt stay on the free-running clock
-  assign timers_busy = trrd_running | read_rank_running | write_rank_running
+  // The pair refresh timers keep the region running too, since a count left in a stopped timer
+  // would hold the pair's next ACT-1 after power-down beyond trfcpb. The refresh interval and
+  // debt stay on the free-running clock
+  assign timers_busy = ~&pair_ready | trrd_running | read_rank_running | write_rank_running
                      | |read_group_running | |write_group_running | sync_running
                      | (faw_count[0] != '0) | (faw_count[1] != '0) | (faw_count[2] != '0) | (faw_count[3] != '0);
 
@@ -476,8 +477,9 @@
     if (rst) begin
       refresh_armed <= 1'b0;
     end else begin
-      refresh_armed <= refresh_pending & pbr_ready & pair_ready[pointer_next]
-                     & ~bank_open_next[{1'b0, pointer_next}] & ~bank_open_next[{1'b1, pointer_next}];
+      refresh_armed <= refresh_pending & ~ingress_work & pbr_ready & pair_ready[pointer_next]
+                     & ~bank_open_next[{1'b0, pointer_next}] & ~bank_open_next[{1'b1, pointer_next}]
+                     & ~bank_has_work[{1'b0, pointer_next}] & ~bank_has_work[{1'b1, pointer_next}];
     end
   end
 
@@ -515,8 +517,10 @@
     end
   end
 
-  // an ordinary refresh closes its pair only when no request waits for either bank and the
-  // REFpb may follow
+  // An ordinary refresh closes its pair only when no request waits for either bank, the REFpb
+  // may follow, and nothing waits in the ingress FIFO or the pipeline. Behind full queues a pair
+  // looks idle while another pair's refresh backlog holds the entries, and a second backlog would
+  // stack on the first.
   logic       refresh_valid_next;
   command_t   refresh_command_next;
   logic [3:0] refresh_bank_next;
@@ -525,9 +529,10 @@
     refresh_valid_next = 1'b0;
     refresh_command_next = CMD_REFPB;
     refresh_bank_next = {1'b0, pointer_next};
-    if (!refresh_urgent && refresh_ok) begin
+    if (!refresh_urgent && !ingress_work && refresh_ok
+        && !bank_has_work[{1'b0, pointer_next}] && !bank_has_work[{1'b1, pointer_next}]) begin
       refresh_valid_next = 1'b1;
-    end else if (!refresh_urgent && refresh_pending && !self_refresh_wanted && rank_ready && pbr_ready
+    end else if (!refresh_urgent && !ingress_work && refresh_pending && !self_refresh_wanted && rank_ready && pbr_ready
                  && pair_ready[pointer_next]
                  && !bank_has_work[{1'b0, pointer_next}] && !bank_has_work[{1'b1, pointer_next}]) begin
       refresh_command_next = CMD_PREPB;
diff -ruN a/rtl/dmc_request_queue.sv b/rtl/dmc_request_queue.sv
--- a/rtl/dmc_request_queue.sv
+++ b/rtl/dmc_request_queue.sv
@@ -15,6 +15,8 @@
   input  logic                              mark_stale,
   input  logic                              request_hit,
   input  logic                              request_open,
+  input  logic                              request_idle,
+  input  logic                              request_behind,
   input  logic                              request_urgent,
   input  logic                              other_match_valid,
   input  logic [4:0]                        other_match_index,
@@ -31,6 +33,7 @@
   input  logic [2*dmc_pkg::BANK_GROUPS-1:0] cas_group_ok,
   input  logic [2*dmc_pkg::BANKS-1:0]       act_bank_ok,
   input  logic [1:0]                        act_rank_ok,
+  input  logic [1:0]                        fresh_rank_ok,
   input  logic [2*dmc_pkg::BANKS-1:0]       pre_bank_ok,
   input  logic [1:0]                        pre_rank_ok,
   input  logic [1:0]                        refresh_block,
@@ -73,6 +76,8 @@
   logic [4:0]             dependency [QUEUE_DEPTH];
   logic [QUEUE_DEPTH-1:0] marked;
   logic [QUEUE_DEPTH-1:0] stale;
+  logic [QUEUE_DEPTH-1:0] fresh;
+  logic [QUEUE_DEPTH-1:0] behind;
   logic [QUEUE_DEPTH-1:0] younger [QUEUE_DEPTH];
 
   function automatic logic [4:0] encode(input logic [QUEUE_DEPTH-1:0] onehot);
@@ -135,13 +140,17 @@
   logic [QUEUE_DEPTH-1:0] dependent_next;
   logic [QUEUE_DEPTH-1:0] marked_next;
   logic [QUEUE_DEPTH-1:0] stale_next;
+  logic [QUEUE_DEPTH-1:0] fresh_next;
+  logic [QUEUE_DEPTH-1:0] behind_next;
   logic [QUEUE_DEPTH-1:0] eligible_next;
   logic [QUEUE_DEPTH-1:0] cas_ready;
   logic [QUEUE_DEPTH-1:0] act_ready;
+  logic [QUEUE_DEPTH-1:0] fresh_ready;
   logic [QUEUE_DEPTH-1:0] pre_ready;
   logic                   request_blocked;
   logic                   request_cas_ready;
   logic                   request_act_ready;
+  logic                   request_fresh_ready;
   logic                   request_pre_ready;
   logic                   mark_held;
 
@@ -174,6 +183,11 @@
         hit_next[i] = request_hit;
       end
 
+      // an entry that found its bank idle stays fresh until the bank opens, and one that found
+      // such an entry waiting for its bank takes no ACT-1 until then
+      fresh_next[i] = allocate[i] ? request_idle : fresh[i] & ~open_next[i];
+      behind_next[i] = allocate[i] ? request_behind : behind[i] & ~open_next[i];
+
       if (allocate[i]) begin
         urgent_next[i] = request_urgent;
         dependent_next[i] = other_match_valid;
@@ -205,6 +219,7 @@
   assign request_cas_ready = |(request_slot & cas_bank_ok) & cas_group_ok[{request.rank, request.bank[3:2]}]
                            & ~request_blocked;
   assign request_act_ready = |(request_slot & act_bank_ok) & act_rank_ok[request.rank] & ~request_blocked;
+  assign request_fresh_ready = |(request_slot & act_bank_ok) & fresh_rank_ok[request.rank] & ~request_blocked;
   assign request_pre_ready = |(request_slot & pre_bank_ok) & pre_rank_ok[request.rank];
 
   always_comb begin
@@ -214,11 +229,13 @@
       if (allocate[i]) begin
         cas_ready[i] = request_cas_ready;
         act_ready[i] = request_act_ready;
+        fresh_ready[i] = request_fresh_ready;
         pre_ready[i] = request_pre_ready;
       end else begin
         cas_ready[i] = cas_bank_ok[{entry_rank[i], entry_bank[i]}] & cas_group_ok[{entry_rank[i], entry_bank[i][3:2]}]
                      & ~blocked;
         act_ready[i] = act_bank_ok[{entry_rank[i], entry_bank[i]}] & act_rank_ok[entry_rank[i]] & ~blocked;
+        fresh_ready[i] = act_bank_ok[{entry_rank[i], entry_bank[i]}] & fresh_rank_ok[entry_rank[i]] & ~blocked;
         pre_ready[i] = pre_bank_ok[{entry_rank[i], entry_bank[i]}] & pre_rank_ok[entry_rank[i]];
       end
     end
@@ -234,6 +251,8 @@
         dependent[i] <= 1'b0;
         marked[i] <= 1'b0;
         stale[i] <= 1'b0;
+        fresh[i] <= 1'b0;
+        behind[i] <= 1'b0;
         cas_flag[i] <= 1'b0;
         act_flag[i] <= 1'b0;
         pre_flag[i] <= 1'b0;
@@ -245,9 +264,13 @@
         dependent[i] <= dependent_next[i];
         marked[i] <= marked_next[i];
         stale[i] <= stale_next[i];
+        fresh[i] <= fresh_next[i];
+        behind[i] <= behind_next[i];
         cas_flag[i] <= valid_next[i] & hit_next[i] & ~dependent_next[i] & eligible_next[i] & cas_ready[i];
-        // the write queue takes its drain term in the rank flags, ahead of their fan-out
-        act_flag[i] <= valid_next[i] & ~open_next[i] & (WRITE_QUEUE | eligible_next[i]) & act_ready[i];
+        // the write queue takes its drain term in the rank flags, ahead of their fan-out, and a
+        // fresh entry takes its ACT-1 outside the drain rules of either queue
+        act_flag[i] <= valid_next[i] & ~open_next[i] & ~behind_next[i]
+                     & (((WRITE_QUEUE | eligible_next[i]) & act_ready[i]) | (fresh_next[i] & fresh_ready[i]));
         pre_flag[i] <= valid_next[i] & open_next[i] & ~hit_next[i] & (WRITE_QUEUE | eligible_next[i]) & pre_ready[i];
       end
       if (allocate[i]) begin
