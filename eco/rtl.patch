diff --git a/rtl/dmc_channel.sv b/rtl/dmc_channel.sv
index d0dab18..4f7fcb8 100644
--- a/rtl/dmc_channel.sv
+++ b/rtl/dmc_channel.sv
@@ -73,7 +73,9 @@ module dmc_channel #(
   input  logic [7:0]     mrw_data,
   output logic           mrw_done,
   output logic [5:0]     read_count,
-  output logic [5:0]     write_count
+  output logic [5:0]     write_count,
+  input  logic [1:0]     overrun_clear,
+  output logic [1:0]     refresh_overrun
 );
 
   // Fabric epoch, toggled by each fabric reset. It is cleared only when both domains are
@@ -213,6 +215,8 @@ module dmc_channel #(
     .old_epoch_pending      (old_epoch_pending),
     .read_count             (read_count),
     .write_count            (write_count),
+    .overrun_clear          (overrun_clear),
+    .refresh_overrun        (refresh_overrun),
     .dp_valid               (dp_valid),
     .dp_write               (dp_write),
     .dp_stale               (dp_stale),
diff --git a/rtl/dmc_channel_core.sv b/rtl/dmc_channel_core.sv
index 45af78c..ed2161a 100644
--- a/rtl/dmc_channel_core.sv
+++ b/rtl/dmc_channel_core.sv
@@ -40,6 +40,8 @@ module dmc_channel_core #(
   output logic                        old_epoch_pending,
   output logic [5:0]                  read_count,
   output logic [5:0]                  write_count,
+  input  logic [1:0]                  overrun_clear,
+  output logic [1:0]                  refresh_overrun,
   output logic                        dp_valid,
   output logic                        dp_write,
   output logic                        dp_stale,
@@ -549,6 +551,7 @@ module dmc_channel_core #(
   logic [1:0]             bank_quiet;
   logic [1:0]             self_refresh;
   logic [1:0]             tracker_busy;
+  logic [1:0]             refresh_critical;
   logic [1:0]             rank_clk;
 
   assign rank_clk = {rank1_clk, rank0_clk};
@@ -610,7 +613,11 @@ module dmc_channel_core #(
       .self_refresh         (self_refresh[r]),
       .clock_disable        (clock_disable[r]),
       .bank_quiet           (bank_quiet[r]),
-      .timers_busy          (tracker_busy[r])
+      .timers_busy          (tracker_busy[r]),
+      .overrun_clear        (overrun_clear[r]),
+      .refresh_overrun      (refresh_overrun[r]),
+      .hold_for_refresh     (|refresh_critical),
+      .refresh_critical     (refresh_critical[r])
     );
   end
 
@@ -752,7 +759,7 @@ module dmc_channel_core #(
     end
   end
 
-  // CAS only against a descriptor credit and completion space
+  // CAS only against a descriptor credit and completion space, and never while a refresh is critical
   logic credit_ready_next;
   logic cpl_space;
   logic cas_enable;
@@ -763,7 +770,7 @@ module dmc_channel_core #(
       cas_enable <= 1'b0;
     end else begin
       cpl_space <= cpl_free;
-      cas_enable <= credit_ready_next & cpl_space;
+      cas_enable <= credit_ready_next & cpl_space & ~|refresh_critical;
     end
   end
 
diff --git a/rtl/dmc_picker.sv b/rtl/dmc_picker.sv
index 3e407d7..ef0ab79 100644
--- a/rtl/dmc_picker.sv
+++ b/rtl/dmc_picker.sv
@@ -152,7 +152,9 @@ module dmc_picker #(
     .any        (write_pre_any)
   );
 
-  // rank commands and refresh wait one cycle behind a conflicting command to the same rank
+  // Rank commands and refresh wait one cycle behind a conflicting command to the same rank. A
+  // power-down or self-refresh entry also waits behind a CAS of the other rank, since its rank
+  // tracker decided on data enables that did not yet show that CAS.
   logic [1:0] urgent_ok;
   logic [1:0] command_ok;
   logic [1:0] refresh_ok;
@@ -160,13 +162,16 @@ module dmc_picker #(
   always_comb begin
     for (int r = 0; r < 2; r++) begin
       logic same;
+      logic entry;
       same = (class_pick.rank == 1'(r));
+      entry = (command[r] == CMD_SRE) | (command[r] == CMD_PDE);
       urgent_ok[r] = urgent_valid[r]
                    & ~(same & (class_pick.is_act1 | class_pick.is_refresh | class_pick.is_rank_command
                                | ((class_pick.is_cas | class_pick.is_pre) & (class_pick.bank == urgent_bank[r]))));
       command_ok[r] = command_valid[r]
                     & ~(same & (class_pick.is_cas | class_pick.is_pre | class_pick.is_act1 | class_pick.is_refresh
-                                | class_pick.is_rank_command));
+                                | class_pick.is_rank_command))
+                    & ~(entry & class_pick.is_cas);
       refresh_ok[r] = refresh_valid[r]
                     & ~(same & (class_pick.is_act1 | class_pick.is_refresh | class_pick.is_rank_command
                                 | ((class_pick.is_cas | class_pick.is_pre) & (class_pick.bank == refresh_bank[r]))));
diff --git a/rtl/dmc_pkg.sv b/rtl/dmc_pkg.sv
index 9952c2f..122725d 100644
--- a/rtl/dmc_pkg.sv
+++ b/rtl/dmc_pkg.sv
@@ -180,7 +180,9 @@ package dmc_pkg;
   localparam int PAIRS = 8;
   localparam int BANK_GROUPS = 4;
   localparam int REFRESH_DEBT_MAX = 8;
+  localparam int REFRESH_DEBT_FULL = 15;
   localparam int REFRESH_DEBT_URGENT = 6;
+  localparam int REFRESH_DEBT_CRITICAL = 7;
 
   // data path
   localparam int DP_CREDITS = 4;
diff --git a/rtl/dmc_rank_tracker.sv b/rtl/dmc_rank_tracker.sv
index 38c14bc..37fedf3 100644
--- a/rtl/dmc_rank_tracker.sv
+++ b/rtl/dmc_rank_tracker.sv
@@ -43,11 +43,16 @@ module dmc_rank_tracker #(
   output logic                              self_refresh,
   output logic                              clock_disable,
   output logic                              bank_quiet,
-  output logic                              timers_busy
+  output logic                              timers_busy,
+  input  logic                              overrun_clear,
+  output logic                              refresh_overrun,
+  input  logic                              hold_for_refresh,
+  output logic                              refresh_critical
 );
 
   import dmc_pkg::*;
 
+
   // pick decode
   logic       mine;
   logic       pick_act1;
@@ -356,22 +361,50 @@ module dmc_rank_tracker #(
   // the interval end is compared a cycle early against the next count
   logic interval_due;
 
-  assign interval_tick = counting & interval_due;
-  assign interval_next = (!counting || interval_tick) ? '0 : interval + 12'd1;
+  // An interval that ends with the count full waits at its end for the next REFpb, so
+  // the count never drops an owed REFpb. The overrun flag has been set long before. A held
+  // end lapses when counting stops, so that counting starts again from a whole interval.
+  logic debt_full;
+  logic interval_hold;
+  logic refresh_taken;
+
+  assign debt_full = debt == 4'(REFRESH_DEBT_FULL);
+  assign interval_hold = counting & interval_due & debt_full & ~pick_refresh;
+  assign interval_tick = counting & interval_due & ~interval_hold;
+  assign interval_next = (!counting || interval_tick) ? '0 : interval_hold ? interval : interval + 12'd1;
+
+  // a held interval stays due, so the compare reads the count as if nothing were held, off the
+  // path from the pick
+  logic [11:0] interval_plain_next;
+
+  assign interval_plain_next = (!counting || interval_due) ? '0 : interval + 12'd1;
+  assign refresh_taken = pick_refresh & ((debt != '0) | interval_tick);
 
   always_comb begin
     debt_next = debt;
-    if (interval_tick && debt != 4'(REFRESH_DEBT_MAX)) begin
-      debt_next = debt_next + 4'd1;
-    end
-    if (pick_refresh && debt_next != '0) begin
-      debt_next = debt_next - 4'd1;
+    if (interval_tick && !refresh_taken) begin
+      debt_next = debt + 4'd1;
     end
-    if (mine && pick.command == CMD_SRE) begin
-      debt_next = '0;
+    if (refresh_taken && !interval_tick) begin
+      debt_next = debt - 4'd1;
     end
   end
 
+  // The levels below read the count as if no interval were held, which differs only at 15 owed
+  // and keeps the hold off the path from the pick to the queue flags
+  logic       raw_tick;
+  logic       raw_taken;
+  logic [4:0] owed_next;
+
+  assign raw_tick = counting & interval_due;
+  assign raw_taken = pick_refresh & ((debt != '0) | raw_tick);
+  assign owed_next = 5'(debt) + 5'(raw_tick) - 5'(raw_taken);
+
+  // overrun: more REFpb owed than the DRAM may postpone, held until software clears it
+  logic overrun_next;
+
+  assign overrun_next = (owed_next > 5'(REFRESH_DEBT_MAX)) | (refresh_overrun & ~overrun_clear);
+
   assign pointer_next = pointer + 3'(pick_refresh);
 
   // what the rank wants next
@@ -386,8 +419,9 @@ module dmc_rank_tracker #(
   logic all_precharged;
   logic rank_ready;
 
-  assign refresh_pending = (debt_next != '0) & refresh_enable & ctrl_start;
-  assign refresh_urgent = refresh_pending & (debt_next >= 4'(REFRESH_DEBT_URGENT));
+  assign refresh_pending = (owed_next != '0) & refresh_enable & ctrl_start;
+  assign refresh_urgent = refresh_pending & (owed_next >= 5'(REFRESH_DEBT_URGENT));
+
   assign self_refresh_wanted = dfs_drain
                              | (selfrefresh_enable & ctrl_start & ~has_work & ~mrw_request
                                 & idle_sr_reached);
@@ -395,6 +429,15 @@ module dmc_rank_tracker #(
                           & ~self_refresh_wanted & idle_pd_reached;
   assign wck_stop_wanted = wck_on_next & ~known_work & wck_idle_reached;
 
+  // A critical refresh holds every CAS and MRW of the channel and the rank commands of the other
+  // rank, so that its wait is bounded by timers. Self-refresh ends it, since the DRAM then
+  // refreshes itself, and so does the drain of a frequency change, whose self-refresh entries
+  // would otherwise wait on each other's rank.
+  logic refresh_critical_next;
+
+  assign refresh_critical_next = refresh_pending & (owed_next >= 5'(REFRESH_DEBT_CRITICAL))
+                               & ~dfs_drain & ~self_refresh_next;
+
   always_comb begin
     exit_wanted = 1'b0;
     if (powered_down_next) begin
@@ -448,8 +491,10 @@ module dmc_rank_tracker #(
   command_t   urgent_command_next;
   logic [3:0] urgent_bank_next;
 
-  // self-refresh takes over, so no new REFpb holds off its entry
-  assign refresh_ok = refresh_pending & ~self_refresh_wanted & rank_ready & trrd_ready & |faw_ready & pbr_ready
+  // Self-refresh takes over, so no ordinary REFpb holds off its entry. An urgent one still goes
+  // ahead of an idle entry, which can wait for another rank's data bursts without end.
+  assign refresh_ok = refresh_pending & (~self_refresh_wanted | (refresh_urgent & ~dfs_drain))
+                    & rank_ready & trrd_ready & |faw_ready & pbr_ready
                     & pair_ready[pointer_next]
                     & bank_precharged_next[{1'b0, pointer_next}] & bank_precharged_next[{1'b1, pointer_next}];
 
@@ -496,8 +541,17 @@ module dmc_rank_tracker #(
     end
   end
 
-  // rank commands, most pressing first
+  // The data enables show a CAS only from the cycle after its pick, so an entry also waits
+  // for a CAS of either rank in the pick register.
+  logic data_quiet;
+
+  assign data_quiet = data_idle & ~pick.is_cas;
+
+  // rank commands, most pressing first. An MRW waits while a refresh of the channel is critical
+  logic     mrw_wanted;
   logic     command_valid_next;
+
+  assign mrw_wanted = mrw_request & ~hold_for_refresh;
   command_t command_next;
 
   always_comb begin
@@ -507,22 +561,25 @@ module dmc_rank_tracker #(
       command_next = CMD_PDX;
     end else if (self_refresh_next && exit_wanted && residency_ready && !clock_disable) begin
       command_next = CMD_SRX;
-    end else if (rank_ready && (self_refresh_wanted || powerdown_wanted || mrw_request) && any_open && all_pre_ready) begin
+    end else if (rank_ready && (self_refresh_wanted || powerdown_wanted || mrw_wanted) && any_open && all_pre_ready) begin
       command_next = CMD_PREAB;
-    end else if (rank_ready && self_refresh_wanted && all_precharged && &pair_ready && data_idle
+    end else if (rank_ready && self_refresh_wanted && all_precharged && &pair_ready && data_quiet
                  && (dfs_drain || !wck_on_next)) begin
       command_next = CMD_SRE;
-    end else if (rank_ready && mrw_request && !any_open) begin
+    end else if (rank_ready && mrw_wanted && !any_open) begin
       command_next = CMD_MRW1;
     end else if (rank_ready && !wck_on_next && known_work && ctrl_start && !dfs_drain) begin
       command_next = CMD_CASWS;
     end else if (!low_power_next && wck_stop_wanted) begin
       command_next = CMD_WCKSTOP;
-    end else if (rank_ready && powerdown_wanted && data_idle && !any_open && !wck_on_next) begin
+    end else if (rank_ready && powerdown_wanted && data_quiet && !any_open && !wck_on_next) begin
       command_next = CMD_PDE;
     end else begin
       command_valid_next = 1'b0;
     end
+    if (hold_for_refresh && !refresh_critical) begin
+      command_valid_next = 1'b0;
+    end
   end
 
   // CK runs again from the cycle that registers an exit, even if the reason for it goes away
@@ -541,6 +598,8 @@ module dmc_rank_tracker #(
       interval <= '0;
       interval_due <= (tset.trefipb <= 12'd1);
       debt <= '0;
+      refresh_overrun <= 1'b0;
+      refresh_critical <= 1'b0;
       pointer <= '0;
       clock_disable <= 1'b0;
       bank_quiet <= 1'b0;
@@ -559,8 +618,10 @@ module dmc_rank_tracker #(
       dfs_refresh <= dfs_refresh_next;
       idle_count <= idle_count_next;
       interval <= interval_next;
-      interval_due <= (interval_next >= tset.trefipb - 12'd1);
+      interval_due <= interval_hold | (interval_plain_next >= tset.trefipb - 12'd1);
       debt <= debt_next;
+      refresh_overrun <= overrun_next;
+      refresh_critical <= refresh_critical_next;
       pointer <= pointer_next;
       clock_disable <= clockstop_enable & low_power_next & ~exit_wanted & ~exit_registered;
       bank_quiet <= low_power_next & ~exit_wanted;
diff --git a/rtl/dmc_reg_bridge.sv b/rtl/dmc_reg_bridge.sv
index 5f1d436..9bb94a1 100644
--- a/rtl/dmc_reg_bridge.sv
+++ b/rtl/dmc_reg_bridge.sv
@@ -55,7 +55,10 @@ module dmc_reg_bridge (
   input  logic [5:0]  ch0_read_count,
   input  logic [5:0]  ch0_write_count,
   input  logic [5:0]  ch1_read_count,
-  input  logic [5:0]  ch1_write_count
+  input  logic [5:0]  ch1_write_count,
+  // refresh overrun flags, rank 0 and 1 of channel 0, then of channel 1
+  input  logic [3:0]  refresh_overrun,
+  output logic [3:0]  overrun_clear
 );
 
   localparam logic [11:0] ADDRESS_CTRL = 12'h008;
@@ -66,6 +69,7 @@ module dmc_reg_bridge (
   localparam logic [11:0] ADDRESS_POLICY2 = 12'h01C;
   localparam logic [11:0] ADDRESS_MRW = 12'h020;
   localparam logic [11:0] ADDRESS_QSTAT = 12'h024;
+  localparam logic [11:0] ADDRESS_REFSTAT = 12'h028;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -156,6 +160,9 @@ module dmc_reg_bridge (
           decode_data = {2'd0, ch1_write_count, 2'd0, ch1_read_count, 2'd0, ch0_write_count, 2'd0, ch0_read_count};
           decode_error = hold_write;
         end
+        ADDRESS_REFSTAT: begin
+          decode_data = {28'd0, refresh_overrun};
+        end
         default: begin
           decode_error = 1'b1;
         end
@@ -257,6 +264,17 @@ module dmc_reg_bridge (
     end
   end
 
+  // refresh overrun flags, cleared by writing 1
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      overrun_clear <= 4'd0;
+    end else if (execute_write && (hold_address == ADDRESS_REFSTAT)) begin
+      overrun_clear <= hold_data[3:0];
+    end else begin
+      overrun_clear <= 4'd0;
+    end
+  end
+
   // mode register write, busy until the addressed channel reports it sent
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/dmc_sched.sv b/rtl/dmc_sched.sv
index c6868f8..445f419 100644
--- a/rtl/dmc_sched.sv
+++ b/rtl/dmc_sched.sv
@@ -186,6 +186,8 @@ module dmc_sched #(
   logic [5:0]  ch0_write_count;
   logic [5:0]  ch1_read_count;
   logic [5:0]  ch1_write_count;
+  logic [3:0]  refresh_overrun;
+  logic [3:0]  overrun_clear;
 
   dmc_reg_bridge u_bridge (
     .clk                    (mclk_root),
@@ -229,7 +231,9 @@ module dmc_sched #(
     .ch0_read_count         (ch0_read_count),
     .ch0_write_count        (ch0_write_count),
     .ch1_read_count         (ch1_read_count),
-    .ch1_write_count        (ch1_write_count)
+    .ch1_write_count        (ch1_write_count),
+    .refresh_overrun        (refresh_overrun),
+    .overrun_clear          (overrun_clear)
   );
 
   // timing sets and frequency change
@@ -343,7 +347,9 @@ module dmc_sched #(
     .mrw_data               (mrw_data),
     .mrw_done               (mrw_done[0]),
     .read_count             (ch0_read_count),
-    .write_count            (ch0_write_count)
+    .write_count            (ch0_write_count),
+    .overrun_clear          (overrun_clear[1:0]),
+    .refresh_overrun        (refresh_overrun[1:0])
   );
 
   dmc_channel #(
@@ -411,7 +417,9 @@ module dmc_sched #(
     .mrw_data               (mrw_data),
     .mrw_done               (mrw_done[1]),
     .read_count             (ch1_read_count),
-    .write_count            (ch1_write_count)
+    .write_count            (ch1_write_count),
+    .overrun_clear          (overrun_clear[3:2]),
+    .refresh_overrun        (refresh_overrun[3:2])
   );
 
 endmodule
