--- a/rtl/dmc_apb_slave.sv
+++ b/rtl/dmc_apb_slave.sv
@@ -100,13 +100,27 @@
   logic [7:0] wait_count;
   logic       handshake_idle;
   logic       timed_out;
+  logic       issue;
 
   assign handshake_idle = ~request & ~acknowledge_seen;
   assign timed_out = wait_count == 8'(TIMEOUT_CYCLES - 1);
+  assign issue = ~rst & waiting & ~issued & ~timed_out & handshake_idle;
 
+  // A raised request outlives prst_n alone, because mclk may still be sampling the hold registers
+  // for it, and the next access waits for that handshake to end as after a timeout. The request is
+  // cleared only while the mclk domain is in reset too, as at power-up.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst && mclk_in_reset) begin
+      request <= 1'b0;
+    end else if (request && acknowledge_seen) begin
       request <= 1'b0;
+    end else if (issue) begin
+      request <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
       waiting <= 1'b0;
       finished <= 1'b0;
       issued <= 1'b0;
@@ -118,10 +132,6 @@
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
 
-      if (request && acknowledge_seen) begin
-        request <= 1'b0;
-      end
-
       // the ended access stays on the port until the master has seen pready
       if (!enable) begin
         finished <= 1'b0;
@@ -150,9 +160,8 @@
           apb_pready <= 1'b1;
           apb_pslverr <= 1'b1;
           apb_prdata <= 32'd0;
-        end else if (!issued && handshake_idle) begin
+        end else if (issue) begin
           issued <= 1'b1;
-          request <= 1'b1;
         end
       end
     end
@@ -160,7 +169,7 @@
 
   // hold registers, loaded only while the handshake is idle
   always_ff @(posedge clk) begin
-    if (waiting && !issued && handshake_idle) begin
+    if (issue) begin
       hold_address <= address;
       hold_data <= write_data;
       hold_write <= write;
--- a/rtl/dmc_async_fifo.sv
+++ b/rtl/dmc_async_fifo.sv
@@ -5,6 +5,7 @@
   input  logic        write_reset,
   input  logic        write_enable,
   input  logic [45:0] write_data,
+  input  logic [1:0]  write_pending,
   output logic        write_room,
 
   input  logic        read_clk,
@@ -91,9 +92,10 @@
       write_ack <= (write_blocked & read_request_seen) | (write_ack & (read_request_seen | (read_pointer_seen != 6'd0)));
     end
     // Both flags count a write in this cycle whether or not it comes, to keep the pointer
-    // adder off these paths. The FIFO therefore holds at most 31 words.
+    // adder off these paths. The FIFO therefore holds at most 31 words. The room flag also
+    // counts the writes that the writer has committed to and not yet presented.
     write_full <= write_occupancy >= 6'd31;
-    write_room <= ~write_block_next & (write_occupancy <= 6'(31 - ROOM));
+    write_room <= ~write_block_next & (write_occupancy + 6'(write_pending) <= 6'(31 - ROOM));
   end
 
   // read side
--- a/rtl/dmc_bank_state.sv
+++ b/rtl/dmc_bank_state.sv
@@ -143,13 +143,36 @@
     end
   end
 
-  // how long a row miss has waited on an open bank, with the age limit compared against
-  // the next age and registered beside it
+  // rows that have taken a CAS since their ACT-1
+  logic [BANKS-1:0] served;
+  logic [BANKS-1:0] served_next;
+
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      served_next[b] = ~activate[b] & (served[b] | read_cas[b] | write_cas[b]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      served <= '0;
+    end else begin
+      served <= served_next;
+    end
+  end
+
+  // How long a row miss has waited on an open bank, with the age limit compared against the
+  // next age and registered beside it. The wait starts only once the row has taken a CAS, because
+  // a younger miss that aged first would stop the CAS that the row was opened for, and the next
+  // ACT-1 would open the same row for the same entry again.
   always_ff @(posedge clk) begin
     for (int b = 0; b < BANKS; b++) begin
-      if (rst || !open[b] || !has_miss[b]) begin
+      if (rst) begin
+        miss_age[b] <= '0;
+        age_reached[b] <= 1'b0;
+      end else if (!open[b] || !has_miss[b] || !served[b]) begin
         miss_age[b] <= '0;
-        age_reached[b] <= (pre_age_limit == '0);
+        age_reached[b] <= (pre_age_limit == '0) & served_next[b];
       end else if (miss_age[b] != 10'h3ff) begin
         miss_age[b] <= miss_age[b] + 10'd1;
         age_reached[b] <= (11'(miss_age[b]) + 11'd1 >= 11'(pre_age_limit));
--- a/rtl/dmc_channel.sv
+++ b/rtl/dmc_channel.sv
@@ -78,16 +78,39 @@
   output logic [1:0]     refresh_overrun
 );
 
-  // Fabric epoch, toggled by each fabric reset. It is cleared only when both domains are
-  // in reset, so a memory restart alone drops no completion.
+  // fabric epoch
   logic epoch;
+  logic epoch_taken;
+  logic epoch_settled;
+  logic ingress_epoch;
+  logic aclk_reset_seen;
   logic aclk_reset_previous;
 
+  // The reset asserts asynchronously, so the edge detector takes it through a synchronizer.
+  // Read directly, it could reach the epoch and its last value in different cycles.
+  dmc_sync u_reset_seen_sync (
+    .clk      (aclk),
+    .data_in  (aclk_reset),
+    .data_out (aclk_reset_seen)
+  );
+
+  dmc_sync u_epoch_taken_sync (
+    .clk      (aclk),
+    .data_in  (ingress_epoch),
+    .data_out (epoch_taken)
+  );
+
+  assign epoch_settled = (epoch == epoch_taken);
+
+  // A reset toggles the epoch only once mclk has taken the last toggle, so toggles never cancel
+  // while mclk is stopped or slow. A reset that finds a toggle still on its way needs none of its
+  // own, because the ports take no request until mclk has it. The epoch is cleared only when
+  // both domains are in reset, so a memory restart alone drops no completion.
   always_ff @(posedge aclk) begin
-    aclk_reset_previous <= aclk_reset;
-    if (aclk_reset && aclk_sees_mclk_reset) begin
+    aclk_reset_previous <= aclk_reset_seen;
+    if (aclk_reset_seen && aclk_sees_mclk_reset) begin
       epoch <= 1'b0;
-    end else if (aclk_reset && !aclk_reset_previous) begin
+    end else if (aclk_reset_seen && !aclk_reset_previous && epoch_settled) begin
       epoch <= ~epoch;
     end
   end
@@ -105,7 +128,7 @@
       req_ready <= 1'b0;
     end else begin
       request_valid <= req_valid & req_ready;
-      req_ready <= ports_open_seen & ~aclk_sees_mclk_reset & ingress_room;
+      req_ready <= ports_open_seen & ~aclk_sees_mclk_reset & ingress_room & epoch_settled;
     end
     request_word <= {req_write, req_rank, req_bank, req_row, req_col, req_id, req_qos};
   end
@@ -123,6 +146,7 @@
     .write_reset    (aclk_reset),
     .write_enable   (request_valid),
     .write_data     (request_word),
+    .write_pending  (2'd0),
     .write_room     (ingress_room),
     .read_clk       (mclk),
     .read_reset     (mclk_reset),
@@ -135,7 +159,6 @@
   // The mclk copy of the epoch moves only once the ingress read side has been blocked for
   // two cycles, so every word popped before a fabric reset is tagged with the old epoch.
   logic epoch_seen;
-  logic ingress_epoch;
   logic ingress_blocked_previous;
 
   dmc_sync u_epoch_sync (
@@ -170,6 +193,7 @@
 
   // channel core
   logic        completion_room;
+  logic [1:0]  completion_pending;
   logic        completion_push;
   logic [45:0] completion_data;
 
@@ -184,6 +208,7 @@
     .ing_data               (ingress_data),
     .ing_epoch              (ingress_epoch),
     .cpl_free               (completion_room),
+    .cpl_pending            (completion_pending),
     .cpl_push               (completion_push),
     .cpl_data               (completion_data),
     .tset_next              (tset_next),
@@ -240,13 +265,16 @@
   logic        completion_not_empty;
   logic [45:0] completion_word;
 
+  // room for 8 words at every CAS pick, and for one CAS more that the core can pick while the
+  // flag crosses its two registers
   dmc_async_fifo #(
-    .ROOM (8)
+    .ROOM (9)
   ) u_completion (
     .write_clk      (mclk),
     .write_reset    (mclk_reset),
     .write_enable   (completion_push),
     .write_data     (completion_data),
+    .write_pending  (completion_pending),
     .write_room     (completion_room),
     .read_clk       (aclk),
     .read_reset     (aclk_reset),
--- a/rtl/dmc_channel_core.sv
+++ b/rtl/dmc_channel_core.sv
@@ -9,6 +9,7 @@
   input  logic [45:0]                 ing_data,
   input  logic                        ing_epoch,
   input  logic                        cpl_free,
+  output logic [1:0]                  cpl_pending,
   output logic                        cpl_push,
   output logic [45:0]                 cpl_data,
   input  dmc_pkg::tset_t              tset_next,
@@ -705,24 +706,35 @@
   // write drain
   logic [9:0] write_wait;
 
-  // watermarks are compared against the next count and registered beside it
+  // drain terms are compared against the next count and registered beside it. They count the
+  // request that the queues write at the coming edge, because its flags are formed in that cycle
+  // and a lone write to an idle bank would otherwise take its ACT-1 one pick late
+  logic write_incoming;
+  logic read_incoming;
+  logic write_any;
   logic write_at_high;
   logic write_above_low;
   logic read_empty;
 
+  assign write_incoming = popped & incoming.write;
+  assign read_incoming = popped & ~incoming.write;
+
   always_ff @(posedge queue_clk) begin
     if (rst) begin
+      write_any <= 1'b0;
       write_at_high <= (pol_wr_high == '0);
       write_above_low <= 1'b0;
       read_empty <= 1'b1;
     end else begin
-      write_at_high <= (write_count_next >= pol_wr_high);
-      write_above_low <= (write_count_next > pol_wr_low);
-      read_empty <= (read_count_next == '0);
+      write_any <= (write_count_next != '0) | write_incoming;
+      write_at_high <= write_incoming ? (7'(write_count_next) + 7'd1 >= 7'(pol_wr_high))
+                                      : (write_count_next >= pol_wr_high);
+      write_above_low <= write_incoming ? (write_count_next >= pol_wr_low) : (write_count_next > pol_wr_low);
+      read_empty <= (read_count_next == '0) & ~read_incoming;
     end
   end
 
-  assign drain_next = (write_count != '0)
+  assign drain_next = write_any
                     & (write_at_high | read_waiting | write_waiting | read_empty | (drain & write_above_low));
   assign age_mark = ~drain & (write_count != '0) & (write_wait >= pol_wr_age);
 
@@ -849,6 +861,10 @@
     .cpl_data    (cpl_data)
   );
 
+  // completions still owed to picked CAS commands, which the room flag counts as written. The
+  // completion port holds at most one of them, because no two CAS picks are adjacent
+  assign cpl_pending = {pick.is_cas & completion_busy, pick.is_cas ^ completion_busy};
+
   dmc_dp_port u_descriptor (
     .clk               (clk),
     .rst               (rst),
--- a/rtl/dmc_dfs_ctrl.sv
+++ b/rtl/dmc_dfs_ctrl.sv
@@ -12,7 +12,7 @@
 
   output logic       busy,
   output logic       dfs_drain,
-  output logic       phy_init_start,
+  output logic [1:0] phy_init_start,
   output logic [1:0] phy_frequency,
   output logic       swap_pending,
   output logic       tset_load
@@ -28,8 +28,9 @@
   } state_t;
 
   state_t     state;
-  logic       dfs_init_start;
+  logic [1:0] dfs_init_start;
   logic [1:0] complete_seen_low;
+  logic [1:0] ctrl_seen_low;
   logic [2:0] reload_count;
 
   always_ff @(posedge clk) begin
@@ -37,7 +38,7 @@
       state <= IDLE;
       busy <= 1'b0;
       dfs_drain <= 1'b0;
-      dfs_init_start <= 1'b0;
+      dfs_init_start <= 2'b00;
       complete_seen_low <= 2'b00;
       swap_pending <= 1'b0;
       tset_load <= 1'b0;
@@ -57,17 +58,18 @@
         DRAIN: begin
           if (parked == 2'b11) begin
             state <= PHY_INIT;
-            dfs_init_start <= 1'b1;
+            dfs_init_start <= 2'b11;
             complete_seen_low <= 2'b00;
           end
         end
 
-        // the PHY drops init_complete on init_start and raises it when retuned
+        // A channel drops init_start at the first low of its own init_complete. The PHY holds the
+        // low until it sees that fall, so the next high means it runs at the new frequency.
         PHY_INIT: begin
           complete_seen_low <= complete_seen_low | ~init_complete;
+          dfs_init_start <= dfs_init_start & init_complete;
           if ((complete_seen_low == 2'b11) && (init_complete == 2'b11)) begin
             state <= SWAP;
-            dfs_init_start <= 1'b0;
             swap_pending <= 1'b1;
           end
         end
@@ -101,13 +103,22 @@
     end
   end
 
-  // PHY request, from a swap or from software
+  // software initialization, one handshake per setting of CTRL.phy_init_start
+  always_ff @(posedge clk) begin
+    if (rst || !ctrl_phy_init_start) begin
+      ctrl_seen_low <= 2'b00;
+    end else begin
+      ctrl_seen_low <= ctrl_seen_low | ~init_complete;
+    end
+  end
+
+  // PHY request per channel, from a swap or from software
   always_ff @(posedge clk) begin
     if (rst) begin
-      phy_init_start <= 1'b0;
+      phy_init_start <= 2'b00;
       phy_frequency <= 2'd0;
     end else begin
-      phy_init_start <= dfs_init_start | ctrl_phy_init_start;
+      phy_init_start <= dfs_init_start | ({2{ctrl_phy_init_start}} & ~ctrl_seen_low);
       phy_frequency <= busy ? target_set : active_set;
     end
   end
--- a/rtl/dmc_rank_tracker.sv
+++ b/rtl/dmc_rank_tracker.sv
@@ -357,7 +357,13 @@
   logic [2:0]  pointer_next;
   logic        counting;
 
-  assign counting = refresh_enable & ctrl_start & ~self_refresh;
+  // refresh runs from the first CTRL.start after mrst_n, whatever the bit reads later
+  logic start_seen;
+  logic started;
+
+  assign started = ctrl_start | start_seen;
+  assign counting = refresh_enable & started & ~self_refresh;
+
   // the interval end is compared a cycle early against the next count
   logic interval_due;
 
@@ -419,14 +425,46 @@
   logic all_precharged;
   logic rank_ready;
 
-  assign refresh_pending = (owed_next != '0) & refresh_enable & ctrl_start;
+  assign refresh_pending = (owed_next != '0) & refresh_enable & started;
   assign refresh_urgent = refresh_pending & (owed_next >= 5'(REFRESH_DEBT_URGENT));
 
   assign self_refresh_wanted = dfs_drain
-                             | (selfrefresh_enable & ctrl_start & ~has_work & ~mrw_request
+                             | (selfrefresh_enable & started & ~has_work & ~mrw_request
                                 & idle_sr_reached);
-  assign powerdown_wanted = powerdown_enable & ctrl_start & ~has_work & ~mrw_request & ~refresh_urgent
+  assign powerdown_wanted = powerdown_enable & started & ~has_work & ~mrw_request & ~refresh_urgent
                           & ~self_refresh_wanted & idle_pd_reached;
+
+  // Two intervals can end in the trfcpb that SRE waits after the last REFpb, and up to three more
+  // in the txsr after SRX, before the rank may take a REFpb. A rank to enter self-refresh therefore
+  // pays its debt off first, at the priority of urgent refresh, and issues SRE only while it owes
+  // at most 3, paying again if it owes more. Where REFpb cannot gain on the interval, as in some
+  // sets below the legal range, the payment would never end, so the entry goes without it.
+  localparam int ENTRY_PAID = 0;
+  localparam int ENTRY_LIMIT = 3;
+
+  logic       refresh_gains;
+  logic       entry_paid;
+  logic       entry_ready;
+  logic       entry_refresh;
+  logic       refresh_pressing;
+  logic [5:0] faw_quarter;
+
+  assign faw_quarter = 6'((8'(tset.tfaw) + 8'd3) >> 2);
+
+  // the levels read the registered count, off the path from the pick to the queue flags
+  assign entry_ready = ~refresh_gains | ~refresh_enable
+                     | (debt <= 4'(entry_paid ? ENTRY_LIMIT : ENTRY_PAID));
+  assign entry_refresh = self_refresh_wanted & ~entry_ready & refresh_pending;
+  assign refresh_pressing = refresh_urgent | entry_refresh;
+
+  // every set in the legal range gains, since B exceeds each spacing by at least 10 and half trfcpb
+  always_ff @(posedge clk) begin
+    refresh_gains <= (13'(tset.trfcpb) <= {tset.trefipb, 1'b0})
+                   & (12'(tset.tpbr2pbr) + 12'd10 <= tset.trefipb)
+                   & (12'(tset.trrd) + 12'd10 <= tset.trefipb)
+                   & (12'(faw_quarter) + 12'd10 <= tset.trefipb);
+  end
+
   assign wck_stop_wanted = wck_on_next & ~known_work & wck_idle_reached;
 
   // A critical refresh holds every CAS and MRW of the channel and the rank commands of the other
@@ -491,9 +529,10 @@
   command_t   urgent_command_next;
   logic [3:0] urgent_bank_next;
 
-  // Self-refresh takes over, so no ordinary REFpb holds off its entry. An urgent one still goes
-  // ahead of an idle entry, which can wait for another rank's data bursts without end.
-  assign refresh_ok = refresh_pending & (~self_refresh_wanted | (refresh_urgent & ~dfs_drain))
+  // Once the entry is paid for, no ordinary REFpb holds it off. An urgent one still goes ahead of an
+  // idle entry, which can wait for another rank's data bursts without end.
+  assign refresh_ok = refresh_pending
+                    & (~self_refresh_wanted | entry_refresh | (refresh_urgent & (refresh_gains | ~dfs_drain)))
                     & rank_ready & trrd_ready & |faw_ready & pbr_ready
                     & pair_ready[pointer_next]
                     & bank_precharged_next[{1'b0, pointer_next}] & bank_precharged_next[{1'b1, pointer_next}];
@@ -502,9 +541,9 @@
     urgent_valid_next = 1'b0;
     urgent_command_next = CMD_REFPB;
     urgent_bank_next = {1'b0, pointer_next};
-    if (refresh_urgent && refresh_ok) begin
+    if (refresh_pressing && refresh_ok) begin
       urgent_valid_next = 1'b1;
-    end else if (refresh_urgent && rank_ready) begin
+    end else if (refresh_pressing && rank_ready) begin
       urgent_command_next = CMD_PREPB;
       if (bank_open_next[{1'b0, pointer_next}]) begin
         urgent_valid_next = bank_pre_ready_next[{1'b0, pointer_next}];
@@ -525,9 +564,9 @@
     refresh_valid_next = 1'b0;
     refresh_command_next = CMD_REFPB;
     refresh_bank_next = {1'b0, pointer_next};
-    if (!refresh_urgent && refresh_ok) begin
+    if (!refresh_pressing && refresh_ok) begin
       refresh_valid_next = 1'b1;
-    end else if (!refresh_urgent && refresh_pending && !self_refresh_wanted && rank_ready && pbr_ready
+    end else if (!refresh_pressing && refresh_pending && !self_refresh_wanted && rank_ready && pbr_ready
                  && pair_ready[pointer_next]
                  && !bank_has_work[{1'b0, pointer_next}] && !bank_has_work[{1'b1, pointer_next}]) begin
       refresh_command_next = CMD_PREPB;
@@ -563,12 +602,12 @@
       command_next = CMD_SRX;
     end else if (rank_ready && (self_refresh_wanted || powerdown_wanted || mrw_wanted) && any_open && all_pre_ready) begin
       command_next = CMD_PREAB;
-    end else if (rank_ready && self_refresh_wanted && all_precharged && &pair_ready && data_quiet
+    end else if (rank_ready && self_refresh_wanted && entry_ready && all_precharged && &pair_ready && data_quiet
                  && (dfs_drain || !wck_on_next)) begin
       command_next = CMD_SRE;
     end else if (rank_ready && mrw_wanted && !any_open) begin
       command_next = CMD_MRW1;
-    end else if (rank_ready && !wck_on_next && known_work && ctrl_start && !dfs_drain) begin
+    end else if (rank_ready && !wck_on_next && known_work && started && !dfs_drain) begin
       command_next = CMD_CASWS;
     end else if (!low_power_next && wck_stop_wanted) begin
       command_next = CMD_WCKSTOP;
@@ -594,6 +633,8 @@
       powered_down <= 1'b0;
       self_refresh <= 1'b0;
       dfs_refresh <= 1'b0;
+      start_seen <= 1'b0;
+      entry_paid <= 1'b0;
       idle_count <= '0;
       interval <= '0;
       interval_due <= (tset.trefipb <= 12'd1);
@@ -616,6 +657,8 @@
       powered_down <= powered_down_next;
       self_refresh <= self_refresh_next;
       dfs_refresh <= dfs_refresh_next;
+      start_seen <= started;
+      entry_paid <= self_refresh_wanted & entry_ready;
       idle_count <= idle_count_next;
       interval <= interval_next;
       interval_due <= interval_hold | (interval_plain_next >= tset.trefipb - 12'd1);
--- a/rtl/dmc_sched.sv
+++ b/rtl/dmc_sched.sv
@@ -242,7 +242,7 @@
   logic           swap_pending;
   logic           dfs_drain;
   logic [1:0]     dfs_parked;
-  logic           phy_init_start;
+  logic [1:0]     phy_init_start;
   logic [1:0]     phy_frequency;
 
   dmc_timing_sets u_timing_sets (
@@ -326,7 +326,7 @@
     .swap_pending           (swap_pending),
     .dfs_drain              (dfs_drain),
     .dfs_parked             (dfs_parked[0]),
-    .phy_init_start         (phy_init_start),
+    .phy_init_start         (phy_init_start[0]),
     .phy_frequency          (phy_frequency),
     .phy_init_complete      (phy_init_complete[0]),
     .ctrl_start             (ctrl_start),
@@ -396,7 +396,7 @@
     .swap_pending           (swap_pending),
     .dfs_drain              (dfs_drain),
     .dfs_parked             (dfs_parked[1]),
-    .phy_init_start         (phy_init_start),
+    .phy_init_start         (phy_init_start[1]),
     .phy_frequency          (phy_frequency),
     .phy_init_complete      (phy_init_complete[1]),
     .ctrl_start             (ctrl_start),
