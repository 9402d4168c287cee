diff --git a/model/dmc_ref_pkg.sv b/model/dmc_ref_pkg.sv
index 6018624..d73c169 100644
--- a/model/dmc_ref_pkg.sv
+++ b/model/dmc_ref_pkg.sv
@@ -179,6 +179,31 @@ package dmc_ref_pkg;
       if (value[TRTW] < value[RL] + 2 - value[WL])
         value[TRTW] = value[RL] + 2 - value[WL];
     endfunction
+
+    // bound B on the wait of a critical REFpb, which trefipb must reach for the set to be legal
+    function int refresh_bound();
+      int precharge;
+      int window;
+      int bound;
+      precharge = value[TCSPD] + value[TXP] + 1;
+      if (value[TRAS] > precharge)
+        precharge = value[TRAS];
+      if (value[TWR] > precharge)
+        precharge = value[TWR];
+      if (value[TRTP] > precharge)
+        precharge = value[TRTP];
+      bound = value[TPBR2PBR];
+      if (precharge + value[TRP] + 2 > bound)
+        bound = precharge + value[TRP] + 2;
+      window = value[TFAW] - 3 * value[TRRD];
+      if (value[TRRD] > window)
+        window = value[TRRD];
+      return bound + window + 9;
+    endfunction
+
+    function bit legal();
+      return value[TREFIPB] >= refresh_bound();
+    endfunction
   endclass
 
   typedef enum int {
@@ -587,6 +612,212 @@ package dmc_ref_pkg;
     int col = 0;
   } cas_t;
 
+  localparam int DEBT_POSTPONE_MAX = 8;
+  localparam int DEBT_FULL = 15;
+  localparam int DEBT_URGENT = 6;
+  localparam int FLAG_UNKNOWN = 2;
+
+  // Refresh debt of one rank, counted exactly in DFI slots. An interval starts in the slot of
+  // the rank's SRX and ends every trefipb slots, and a REFpb in the slot where an interval ends
+  // leaves the debt unchanged. The overrun flag is kept as 0, 1 or unknown, because the bench
+  // knows an APB access only to within the slots that it spans.
+  //
+  // The slot in which CTRL.start takes effect is known only to within its APB write, so the count
+  // is exact only from an SRX whose SRE came before any interval could have ended since the start.
+  // The debt is then 0 at SRE and kept through self-refresh. Software that enters self-refresh
+  // later leaves the debt unknown until the next mrst_n.
+  class dmc_refresh_debt;
+    string name;
+    bit known = 0;
+    bit from_reset = 0;
+    longint first_end = -1;
+    bit zero_at_entry = 0;
+    bit counting = 0;
+    int interval = 0;
+    longint next_end = 0;
+    bit held = 0;
+    int debt = 0;
+    int flag = 0;
+    int limit = DEBT_FULL;
+
+    int ends = 0;
+    int refreshes = 0;
+    int holds = 0;
+    int max_debt = 0;
+    int meets [DEBT_FULL + 1];
+    int owed_at_sre = 0;
+    int debt_after_refresh = 0;
+    longint urgent_from = -1;
+    int wait_max = -1;
+    int waits = 0;
+
+    // one APB access to REFSTAT
+    bit watching = 0;
+    bit clearing = 0;
+    bit seen [3];
+    bit window_set = 0;
+    bit window_maybe = 0;
+    bit last_set = 0;
+
+    function new(string rank_name);
+      name = rank_name;
+      forget();
+    endfunction
+
+    // refresh stopped with no known start, or mrst_n
+    function void forget();
+      known = 0;
+      counting = 0;
+      held = 0;
+      debt = 0;
+      flag = 0;
+      urgent_from = -1;
+      watching = 0;
+      zero_at_entry = 0;
+    endfunction
+
+    function void memory_reset();
+      forget();
+      from_reset = 1;
+      first_end = -1;
+    endfunction
+
+    function void clear_figures();
+      holds = 0;
+      max_debt = 0;
+      foreach (meets[i])
+        meets[i] = 0;
+      wait_max = -1;
+      waits = 0;
+    endfunction
+
+    function void begin_access(bit clear);
+      watching = 1;
+      clearing = clear;
+      seen = '{0, 0, 0};
+      seen[flag] = 1;
+      window_set = 0;
+      window_maybe = 0;
+      last_set = 0;
+    endfunction
+
+    // Returns the flag values that a read may show. A clear lands in one slot of the access: it
+    // loses to a set in that slot, and a set after it sets the flag again.
+    function bit [2:0] end_access();
+      watching = 0;
+      if (clearing) begin
+        if (last_set)
+          flag = 1;
+        else if (window_set || window_maybe)
+          flag = FLAG_UNKNOWN;
+        else
+          flag = 0;
+      end
+      return {seen[2], seen[1], seen[0]};
+    endfunction
+
+    function void slot(longint now, bit refresh, bit enter, bit leave, int trefipb, bit running);
+      int owed_before;
+      bit set;
+      if (!running) begin
+        if (first_end >= 0)
+          from_reset = 0;
+        forget();
+        return;
+      end
+
+      // from CTRL.start up to the first interval end that it allows
+      if (!known && from_reset) begin
+        if (first_end < 0)
+          first_end = now + trefipb;
+        if (now < first_end) begin
+          if (refresh)
+            fail($sformatf("%s slot %0d REFpb before an interval can have ended since CTRL.start, first end in slot %0d",
+                           name, now, first_end));
+          if (enter)
+            zero_at_entry = 1;
+        end else if (!zero_at_entry) begin
+          from_reset = 0;
+        end
+      end
+      if (leave && !known && zero_at_entry) begin
+        known = 1;
+        from_reset = 0;
+        flag = 0;
+        debt = 0;
+      end
+      if (!known)
+        return;
+      owed_before = debt;
+
+      if (counting && (held || now >= next_end)) begin
+        if (refresh) begin
+          meets[debt]++;
+          ends++;
+          next_end = now + interval;
+          held = 0;
+        end else if (debt == DEBT_FULL) begin
+          if (!held)
+            holds++;
+          held = 1;
+        end else begin
+          debt++;
+          ends++;
+          next_end = now + interval;
+          if (debt == DEBT_URGENT && urgent_from < 0)
+            urgent_from = now;
+        end
+      end else if (refresh) begin
+        if (debt == 0)
+          fail($sformatf("%s slot %0d REFpb with no REFpb owed (%0d intervals, %0d REFpb)", name, now, ends,
+                         refreshes));
+        else
+          debt--;
+      end
+      if (refresh) begin
+        refreshes++;
+        debt_after_refresh = debt;
+        if (urgent_from >= 0) begin
+          waits++;
+          if (now - urgent_from > wait_max)
+            wait_max = int'(now - urgent_from);
+          urgent_from = -1;
+        end
+      end
+      if (debt > max_debt)
+        max_debt = debt;
+      if (debt > limit)
+        fail($sformatf("%s slot %0d owes %0d REFpb, at most %0d with this set", name, now, debt, limit));
+
+      // overrun flag, set in every slot that leaves more than 8 owed
+      set = debt > DEBT_POSTPONE_MAX;
+      if (set)
+        flag = 1;
+      if (watching) begin
+        window_set |= set;
+        window_maybe |= owed_before > DEBT_POSTPONE_MAX;
+        last_set = set;
+        seen[flag] = 1;
+      end
+
+      // self-refresh keeps the debt and stops the interval, and SRX starts a new one
+      if (enter) begin
+        owed_at_sre = debt;
+        counting = 0;
+        held = 0;
+        urgent_from = -1;
+      end
+      if (leave) begin
+        ends = 0;
+        refreshes = 0;
+        counting = 1;
+        interval = trefipb;
+        next_end = now + trefipb;
+        held = 0;
+      end
+    endfunction
+  endclass
+
   // LPDDR5X device state and protocol rules of one channel
   class dmc_channel_model;
     int channel = 0;
@@ -649,6 +880,9 @@ package dmc_ref_pkg;
     longint mrw_deadline [2];
     longint mrw_written_slot [2];
     int refresh_limit [2];
+    dmc_refresh_debt debt [2];
+    int critical [2][4];
+    int hold_slots = 0;
     bit rank_was_idle [2];
     longint idle_since [2];
     longint channel_cas = 0;
@@ -701,6 +935,8 @@ package dmc_ref_pkg;
     function new(int channel_index, dmc_scoreboard scoreboard);
       channel = channel_index;
       board = scoreboard;
+      for (int r = 0; r < 2; r++)
+        debt[r] = new($sformatf("ch%0d rank %0d", channel_index, r));
       timing = new();
       now = 0;
       mask_slots = 0;
@@ -757,6 +993,8 @@ package dmc_ref_pkg;
         mrw_armed[r] = 0;
         mrw_blocking[r] = 0;
         rank_was_idle[r] = 0;
+        for (int k = 0; k < 4; k++)
+          critical[r][k] = FLAG_UNKNOWN;
         refresh_clock_on[r] = 0;
         refresh_done[r] = 0;
         last_clk_disable[r] = 0;
@@ -776,6 +1014,8 @@ package dmc_ref_pkg;
 
     function void memory_reset();
       in_reset = 1;
+      debt[0].memory_reset();
+      debt[1].memory_reset();
       mask_slots = 2;
       timing = new();
       dfs_active = 0;
@@ -1120,6 +1360,35 @@ package dmc_ref_pkg;
       endcase
     endfunction
 
+    // A rank is critical after each slot that leaves it owing 7 or more out of self-refresh. The
+    // flag and the CAS enable are registers, so a command in slot T is held by the state after
+    // slot T - 3. Self-refresh entry ends the holds from a slot that the bench does not know, so
+    // the state is unknown during a frequency change and while idle self-refresh is enabled.
+    function void critical_holds(command_t command);
+      int held_by [2];
+      for (int r = 0; r < 2; r++) begin
+        for (int k = 3; k > 0; k--)
+          critical[r][k] = critical[r][k - 1];
+        if (!debt[r].known || dfs_active || selfrefresh_enable || now < policy_grace_until)
+          critical[r][0] = FLAG_UNKNOWN;
+        else
+          critical[r][0] = debt[r].debt >= 7 && power[r] != 2;
+        held_by[r] = critical[r][3];
+      end
+      if (held_by[0] == 1 || held_by[1] == 1)
+        hold_slots++;
+      case (command.kind)
+        C_RD, C_WR:
+          need(held_by[0] != 1 && held_by[1] != 1, "CAS while a refresh of the channel is critical", command);
+        C_MRW1:
+          need(held_by[0] != 1 && held_by[1] != 1, "MRW while a refresh of the channel is critical", command);
+        C_PREAB, C_CASWS, C_SRE, C_SRX, C_PDE, C_PDX:
+          need(held_by[1 - command.rank] != 1 || held_by[command.rank] != 0,
+               "rank command while a refresh of the other rank is critical", command);
+        default: ;
+      endcase
+    endfunction
+
     // one DFI slot of this channel, sampled on the falling mclk edge
     function void slot(bit [1:0] cs, bit [13:0] address, bit reset_n, bit wrdata_en, bit rddata_en,
                        bit [1:0] wck_en, bit [1:0] clk_disable, bit init_start, bit [1:0] frequency,
@@ -1199,6 +1468,9 @@ package dmc_ref_pkg;
           mrw_written_slot[r] = now + 1;
           mrw_deadline[r] = now + timing.value[TRAS] + timing.value[TWR] + 32;
         end
+        // slots under a critical refresh hold the MRW and do not count
+        if (mrw_blocking[r] && (critical[0][3] == 1 || critical[1][3] == 1))
+          mrw_deadline[r]++;
         if (mrw_blocking[r] && now > mrw_deadline[r]) begin
           fail($sformatf("%s rank %0d no MRW-2 within tras + twr + 32 slots of the MRW write in slot %0d", where(),
                          r, mrw_written_slot[r]));
@@ -1220,6 +1492,13 @@ package dmc_ref_pkg;
         end
       end
 
+      // exact refresh debt
+      for (int r = 0; r < 2; r++)
+        debt[r].slot(now, command.kind == C_REFPB && command.rank == r, command.kind == C_SRE && command.rank == r,
+                     command.kind == C_SRX && command.rank == r, timing.value[TREFIPB],
+                     refresh_started && refresh_enable);
+      critical_holds(command);
+
       // WCK and clock stop
       for (int r = 0; r < 2; r++) begin
         longint wck_idle_from;
@@ -1263,13 +1542,20 @@ package dmc_ref_pkg;
         if (refresh_enable && refresh_clock_on[r] && power[r] != 2) begin
           longint owed;
           owed = (now - refresh_base[r]) / timing.value[TREFIPB] - refresh_done[r];
-          if (owed > 9)
+          if (debt[r].known)
+            owed = debt[r].debt;
+          else if (owed > 9)
             fail($sformatf("%s rank %0d refresh %0d intervals behind", where(), r, owed));
           // A rank without work owes at most 2. Debt left from busy time, or from the tXSR after SRX,
           // is paid at one REFpb per tpbr2pbr, and one more interval may end before the first of them.
           // So an idle rank may owe one more than it did when it fell idle, and at most 2 once it has
           // owed less than 2.
-          if (power[r] == 0 && board.waiting[r] == 0 && now >= usable_slot[r] && !dfs_active) begin
+          // The rule holds only for a legal set and while the other rank has no queued work either.
+          // Ordinary refresh takes a slot only when nothing else is ready, so traffic to the other rank
+          // can hold it off an idle rank until its refresh turns urgent. With self-refresh enabled an
+          // idle rank holds its REFpb for the entry, which waits for the other rank's data bursts to end.
+          if (power[r] == 0 && board.waiting[r] == 0 && board.waiting[1 - r] == 0 && now >= usable_slot[r] &&
+              !dfs_active && !selfrefresh_enable && (timing.legal() || !debt[r].known)) begin
             if (!rank_was_idle[r]) begin
               idle_since[r] = now;
               refresh_limit[r] = owed < 2 ? 2 : int'(owed) + 1;
diff --git a/tb/dmc_channel_bench.sv b/tb/dmc_channel_bench.sv
index 5069335..c893ccf 100644
--- a/tb/dmc_channel_bench.sv
+++ b/tb/dmc_channel_bench.sv
@@ -386,6 +386,19 @@ module dmc_channel_bench #(
     probe_wait = 0;
   endfunction
 
+  // unsent requests are dropped, which the request port allows while it is not ready
+  function void withdraw();
+    if (req_ready || ready_before)
+      fail($sformatf("ch%0d requests withdrawn while the port is ready", CHANNEL));
+    req_valid = 1'b0;
+    if (presented != null)
+      queued_ids.delete(presented.id);
+    presented = null;
+    foreach (send_queue[i])
+      queued_ids.delete(send_queue[i].id);
+    send_queue.delete();
+  endfunction
+
   function void open_ports();
     ports_closed = 0;
     model.start_refresh_clock();
diff --git a/tb/dmc_sched_tb.sv b/tb/dmc_sched_tb.sv
index 6d159de..225a616 100644
--- a/tb/dmc_sched_tb.sv
+++ b/tb/dmc_sched_tb.sv
@@ -13,6 +13,7 @@ module dmc_sched_tb;
   localparam logic [11:0] REG_POLICY2 = 12'h01C;
   localparam logic [11:0] REG_MRW = 12'h020;
   localparam logic [11:0] REG_QSTAT = 12'h024;
+  localparam logic [11:0] REG_REFSTAT = 12'h028;
   localparam logic [31:0] ID_VALUE = 32'h444D_4353;
 
   // entries of each queue (QUEUE_DEPTH)
@@ -344,6 +345,7 @@ module dmc_sched_tb;
   bit traffic_on [2];
   bit init_seen [2];
   bit check_restart_errors = 0;
+  longint start_written [2];
 
   function automatic dmc_channel_model model_of(int channel);
     return channel == 0 ? bench0.model : bench1.model;
@@ -681,7 +683,9 @@ module dmc_sched_tb;
     switch_set(1);
     bench0.open_ports();
     bench1.open_ports();
+    start_written[0] = bench0.model.now;
     write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START);
+    start_written[1] = bench0.model.now;
   endtask
 
   function automatic void forget_sets();
@@ -1850,8 +1854,8 @@ module dmc_sched_tb;
     switch_set(1);
   endtask
 
-  // On idle ranks ordinary refresh takes each REFpb soon after it is owed. A frequency change clears the
-  // debt at SRE and restarts the interval at SRX, so the k-th REFpb after SRX is owed k intervals later.
+  // On idle ranks ordinary refresh takes each REFpb soon after it is owed. A frequency change keeps the
+  // debt through self-refresh and restarts the interval at SRX, so what was owed at SRE is paid first.
   // txsr is cut to 20 so that the first intervals end after it, and the interval to 128 to see every
   // pair twice in a short run.
   task automatic idle_refresh_case();
@@ -1980,6 +1984,644 @@ module dmc_sched_tb;
     fast_refresh_case();
   endtask
 
+  // The bench knows the slot of CTRL.start only within its APB write, so it counts the debt from a
+  // self-refresh that begins before an interval can have ended since the start. Every test but the
+  // workload run, whose timing sets the power window, changes frequency once right after the start.
+  task automatic track_refresh_debt();
+    switch_set(active_set);
+    for (int flag = 0; flag < 4; flag++)
+      if (!debt_of(flag).known)
+        fail($sformatf("%s refresh debt not known after the first frequency change", debt_of(flag).name));
+  endtask
+
+  // refresh debt trackers in REFSTAT bit order
+  function automatic dmc_refresh_debt debt_of(int flag);
+    return model_of(flag / 2).debt[flag % 2];
+  endfunction
+
+  function automatic void clear_debt_figures();
+    for (int flag = 0; flag < 4; flag++)
+      debt_of(flag).clear_figures();
+  endfunction
+
+  function automatic void debt_limit(int limit);
+    for (int flag = 0; flag < 4; flag++)
+      debt_of(flag).limit = limit;
+  endfunction
+
+  // A REFSTAT read may show any value that a flag takes while the access is in flight.
+  task automatic refstat_read(output logic [31:0] value, input string what);
+    for (int flag = 0; flag < 4; flag++)
+      debt_of(flag).begin_access(1'b0);
+    reg_read(REG_REFSTAT, value);
+    for (int flag = 0; flag < 4; flag++) begin
+      bit [2:0] allowed;
+      allowed = debt_of(flag).end_access();
+      if (!allowed[FLAG_UNKNOWN] && !allowed[value[flag]])
+        fail($sformatf("%s: REFSTAT reads 0x%0h, %s overrun flag %b with %0d REFpb owed", what, value,
+                       debt_of(flag).name, value[flag], debt_of(flag).debt));
+    end
+    if (value[31:4] != 0)
+      fail($sformatf("%s: REFSTAT reads 0x%08h, bits 31:4 set", what, value));
+  endtask
+
+  task automatic refstat_expect(input logic [3:0] expected, input string what);
+    logic [31:0] value;
+    refstat_read(value, what);
+    if (value[3:0] != expected)
+      fail($sformatf("%s: REFSTAT reads 0x%0h, expected 0x%0h", what, value[3:0], expected));
+  endtask
+
+  task automatic refstat_clear(input logic [3:0] mask);
+    for (int flag = 0; flag < 4; flag++)
+      if (mask[flag])
+        debt_of(flag).begin_access(1'b1);
+    reg_write(REG_REFSTAT, {28'd0, mask});
+    for (int flag = 0; flag < 4; flag++)
+      if (mask[flag])
+        void'(debt_of(flag).end_access());
+  endtask
+
+  task automatic wait_debt(input int flag, input int low, input int high, input int limit, input string what);
+    for (int cycles = 0; debt_of(flag).debt < low || debt_of(flag).debt > high; cycles++) begin
+      if (cycles > limit) begin
+        fail($sformatf("%s: %s owes %0d REFpb after %0d cycles, %0d to %0d awaited", what, debt_of(flag).name,
+                       debt_of(flag).debt, limit, low, high));
+        return;
+      end
+      @(posedge mclk);
+    end
+  endtask
+
+  // An idle rank pays each REFpb soon after its interval ends, so after its last REFpb it owes none.
+  task automatic expect_paid(input string what);
+    for (int flag = 0; flag < 4; flag++) begin
+      dmc_refresh_debt debt;
+      debt = debt_of(flag);
+      $display("%s %s: %0d intervals and %0d REFpb since SRX, at most %0d owed, REFpb met an interval end with 7 owed %0d times and with 8 owed %0d times, %0d intervals held",
+               what, debt.name, debt.ends, debt.refreshes, debt.max_debt, debt.meets[7], debt.meets[8], debt.holds);
+      if (!debt.known)
+        fail($sformatf("%s: %s refresh debt not tracked", what, debt.name));
+      else if (debt.debt_after_refresh != 0)
+        fail($sformatf("%s: %s still owes %0d REFpb after its last REFpb at idle, %0d intervals ended and %0d REFpb since SRX",
+                       what, debt.name, debt.debt_after_refresh, debt.ends, debt.refreshes));
+    end
+  endtask
+
+  // Traffic on rank 0 of the channels in the mask keeps ordinary refresh off that rank.
+  task automatic rank0_traffic(input bit [1:0] channels, input int write_percent);
+    for (int channel = 0; channel < 2; channel++)
+      traffic_on[channel] = channels[channel];
+    fork
+      if (channels[0])
+        mixed_traffic(0, write_percent, 1, 12, 4, 16, 0);
+      if (channels[1])
+        mixed_traffic(1, write_percent, 1, 12, 4, 16, 0);
+    join_none
+  endtask
+
+  task automatic traffic_stop(input string what);
+    traffic_on[0] = 0;
+    traffic_on[1] = 0;
+    drain_all(10000.0, what);
+  endtask
+
+  // sets below their legal range, on interval 16
+  function automatic dmc_timing short_interval_set(int twr, int trp, int tras);
+    dmc_timing timing;
+    timing = timing_for(base_period);
+    timing.value[TREFIPB] = 16;
+    timing.value[TPBR2PBR] = 5;
+    timing.value[TRFCPB] = 30;
+    timing.value[TRAS] = tras;
+    timing.value[TWR] = twr;
+    timing.value[TRTP] = 4;
+    timing.value[TRP] = trp;
+    timing.value[TRRD] = 2;
+    timing.value[TFAW] = 10;
+    timing.value[TXSR] = 20;
+    return timing;
+  endfunction
+
+  // wait for the model's overrun flag of a rank
+  task automatic wait_overrun(input int flag, input int limit, input string what);
+    for (int cycles = 0; debt_of(flag).flag != 1; cycles++) begin
+      if (cycles > limit) begin
+        fail($sformatf("%s: %s overrun flag not set after %0d cycles, %0d owed", what, debt_of(flag).name, limit,
+                       debt_of(flag).debt));
+        return;
+      end
+      @(posedge mclk);
+    end
+  endtask
+
+  // Below the legal range the critical holds stay while 7 or more REFpb are owed, and the way out is a
+  // frequency change to a legal set. tpbr2pbr of 20 on an interval of 16 lets fewer REFpb through than
+  // intervals end, whatever the traffic, so once the debt reaches 7 it stays there and the CAS of the
+  // channel wait. Row hits on both ranks still hold urgent REFpb for twr. Self-refresh ends the holds,
+  // the debt is kept through it and paid after SRX, and every request then completes.
+  task automatic below_range_case();
+    dmc_timing timing;
+    int holds [2];
+    int issued [2];
+    logic [31:0] value;
+    timing = short_interval_set(60, 10, 8);
+    timing.value[TPBR2PBR] = 20;
+    timing.value[TRRD] = 1;
+    timing.value[TFAW] = 60;
+    write_set(2, timing, base_period);
+    switch_set(2);
+    refstat_clear(4'hF);
+    refstat_expect(4'h0, "before the overrun below the legal range");
+    clear_debt_figures();
+    traffic_on[0] = 1;
+    traffic_on[1] = 1;
+    fork
+      mixed_traffic(0, 60, 3, 12, 1, 16, 0);
+      mixed_traffic(1, 60, 3, 12, 1, 16, 0);
+    join_none
+    wait_overrun(0, 10000, "below the legal range");
+    wait_overrun(2, 10000, "below the legal range");
+    traffic_on[0] = 0;
+    traffic_on[1] = 0;
+    refstat_read(value, "overrun below the legal range");
+    if (!value[0] || !value[2])
+      fail($sformatf("REFSTAT reads 0x%0h with rank 0 of both channels owing more than 8", value[3:0]));
+
+    // CAS held while critical
+    for (int channel = 0; channel < 2; channel++) begin
+      holds[channel] = model_of(channel).hold_slots;
+      issued[channel] = model_of(channel).count_cas;
+    end
+    mclk_cycles(400);
+    for (int channel = 0; channel < 2; channel++) begin
+      $display("ch%0d below the legal range: %0d REFpb owed to rank 0 and %0d to rank 1, %0d requests waiting, %0d CAS and %0d held slots in 400 cycles",
+               channel, model_of(channel).debt[0].debt, model_of(channel).debt[1].debt, board_of(channel).pending(),
+               model_of(channel).count_cas - issued[channel], model_of(channel).hold_slots - holds[channel]);
+      if (board_of(channel).unissued() == 0)
+        fail($sformatf("ch%0d below the legal range: no request waits behind the critical holds", channel));
+      if (model_of(channel).hold_slots - holds[channel] < 300)
+        fail($sformatf("ch%0d below the legal range: only %0d of 400 slots under the critical holds", channel,
+                       model_of(channel).hold_slots - holds[channel]));
+    end
+
+    // the way out
+    write_set(3, quick_legal_set(40, 400), base_period);
+    if (!sets[3].legal())
+      fail($sformatf("set 3: trefipb %0d below its bound %0d", sets[3].value[TREFIPB], sets[3].refresh_bound()));
+    switch_set(3);
+    for (int flag = 0; flag < 4; flag += 2)
+      if (debt_of(flag).owed_at_sre <= DEBT_POSTPONE_MAX)
+        fail($sformatf("%s owed %0d REFpb at the SRE of the frequency change, more than 8 expected",
+                       debt_of(flag).name, debt_of(flag).owed_at_sre));
+    clear_debt_figures();
+    drain_all(20000.0, "after the change to a legal set");
+    mclk_cycles(48 * 8);
+    expect_paid("debt from below the legal range paid under a legal set");
+    refstat_read(value, "debt paid under a legal set");
+    if (!value[0] || !value[2])
+      fail($sformatf("REFSTAT reads 0x%0h after the debt was paid, the overrun flags must stay until cleared",
+                     value[3:0]));
+    refstat_clear(4'hF);
+    refstat_expect(4'h0, "flags cleared after the debt was paid");
+    switch_set(1);
+  endtask
+
+  // The reset delays with trefipb 16 on idle channels: each REFpb waits tpbr2pbr of 81 slots while an
+  // interval ends every 16, so the debt of every rank climbs to 15 and is held there, each REFpb taking
+  // one held interval. The flag is set by the interval end that finds 8 owed with no REFpb in its slot,
+  // survives a clear while more than 8 are owed and a frequency change to a legal set, and clears once
+  // the debt is 8 or less.
+  task automatic idle_overrun_case();
+    dmc_timing timing;
+    logic [31:0] value;
+    timing = new();
+    timing.value[TREFIPB] = 16;
+    timing.value[TXSR] = 20;
+    write_set(2, timing, base_period);
+    write_set(3, quick_legal_set(40, 400), base_period);
+    switch_set(2);
+    clear_debt_figures();
+    refstat_clear(4'hF);
+    for (int round = 0; round < 400 && debt_of(0).debt < 11; round++)
+      refstat_read(value, "idle ranks across the first overrun");
+    wait_debt(0, 11, 15, 3000, "idle overrun");
+    refstat_clear(4'hF);
+    for (int flag = 0; flag < 4; flag++)
+      if (debt_of(flag).debt > DEBT_POSTPONE_MAX && debt_of(flag).flag != 1)
+        fail($sformatf("%s: the clear landed with %0d owed", debt_of(flag).name, debt_of(flag).debt));
+    refstat_expect(4'hF, "after a clear with more than 8 owed on every idle rank");
+    for (int cycles = 0; debt_of(0).meets[DEBT_FULL] < 2 || debt_of(3).meets[DEBT_FULL] < 2; cycles++) begin
+      if (cycles > 3000) begin
+        fail($sformatf("idle ranks did not hold at 15 owed, at most %0d and %0d", debt_of(0).max_debt,
+                       debt_of(3).max_debt));
+        break;
+      end
+      @(posedge mclk);
+    end
+    switch_set(3);
+    for (int flag = 0; flag < 4; flag++)
+      if (debt_of(flag).owed_at_sre <= DEBT_POSTPONE_MAX)
+        fail($sformatf("%s owed %0d REFpb at the SRE of the frequency change, more than 8 expected",
+                       debt_of(flag).name, debt_of(flag).owed_at_sre));
+    refstat_expect(4'hF, "after a frequency change to a legal set with more than 8 owed");
+    for (int flag = 0; flag < 4; flag++)
+      wait_debt(flag, 0, DEBT_POSTPONE_MAX, 3000, "idle overrun paid back");
+    refstat_clear(4'hF);
+    refstat_expect(4'h0, "after a clear with 8 or fewer owed");
+    clear_debt_figures();
+    debt_limit(7);
+    background_traffic(1);
+    #2000ns;
+    background_traffic(0);
+    drain_all(10000.0, "after an idle overrun");
+    mclk_cycles(48 * 8);
+    expect_paid("after an idle overrun");
+    refstat_expect(4'h0, "traffic under a legal set after an idle overrun");
+    debt_limit(DEBT_FULL);
+    switch_set(1);
+  endtask
+
+  // Overrun on channel 0 rank 0 alone. twr of 100 holds each urgent REFpb for several intervals, so
+  // the debt passes 8 and reaches 15.
+  task automatic overrun_case();
+    logic [31:0] value;
+    write_set(3, short_interval_set(100, 20, 30), base_period);
+    switch_set(3);
+    clear_debt_figures();
+    refstat_clear(4'hF);
+    refstat_expect(4'h0, "before the overrun");
+    rank0_traffic(2'b01, 60);
+
+    // read and clear around the slot that sets the flag
+    wait_debt(0, 8, 15, 3000, "overrun");
+    for (int round = 0; round < 6 && debt_of(0).debt < 11; round++) begin
+      refstat_read(value, "across the first overrun");
+      refstat_clear(4'h1);
+    end
+    refstat_expect(4'h1, "channel 0 rank 0 owes more than 8");
+
+    // a clear while more than 8 are owed loses to the set of the same slot
+    wait_debt(0, 11, 15, 3000, "overrun");
+    refstat_clear(4'h1);
+    if (debt_of(0).flag != 1)
+      fail($sformatf("the clear did not land while more than 8 were owed, %0d owed", debt_of(0).debt));
+    refstat_expect(4'h1, "after a clear with more than 8 owed");
+
+    // the interval is held at 15 until a REFpb
+    for (int cycles = 0; debt_of(0).holds == 0; cycles++) begin
+      if (cycles > 5000) begin
+        fail($sformatf("channel 0 rank 0 did not reach 15 owed, at most %0d", debt_of(0).max_debt));
+        break;
+      end
+      @(posedge mclk);
+    end
+    traffic_on[0] = 0;
+    traffic_on[1] = 0;
+    write_set(2, quick_legal_set(40, 400), base_period);
+    switch_set(2);
+    drain_all(20000.0, "after an overrun");
+    wait_debt(0, 0, 8, 3000, "overrun paid back");
+    refstat_expect(4'h1, "flag stays set with 8 or fewer owed");
+    wait_debt(0, 0, 2, 3000, "overrun paid back");
+    refstat_clear(4'h1);
+    refstat_expect(4'h0, "after a clear with the debt paid");
+    mclk_cycles(16 * 12);
+    expect_paid("after an overrun that reached 15");
+    switch_set(1);
+  endtask
+
+  // the 200 MHz operating point of the specification's table, in set 3
+  function automatic dmc_timing slowest_set();
+    dmc_timing timing;
+    timing = timing_for(5.0);
+    timing.value[TREFIPB] = 97;
+    timing.value[TPBR2PBR] = 18;
+    timing.value[TRAS] = 9;
+    timing.value[TRP] = 5;
+    timing.value[TWR] = 20;
+    timing.value[TRTP] = 4;
+    timing.value[TRRD] = 1;
+    timing.value[TFAW] = 4;
+    return timing;
+  endfunction
+
+  // A frequency change to the slowest set that begins with 6 REFpb owed on rank 0 of both channels.
+  // The drain holds refresh until SRE, the debt is kept through self-refresh, and the intervals start
+  // again at SRX.
+  task automatic swap_debt_case();
+    write_set(3, slowest_set(), 5.0);
+    refstat_clear(4'hF);
+    refstat_expect(4'h0, "before the frequency change");
+    clear_debt_figures();
+    debt_limit(8);
+    traffic_on[0] = 1;
+    traffic_on[1] = 1;
+    fork
+      read_stream(0, 40, 0);
+      read_stream(1, 40, 0);
+    join_none
+    wait_debt(0, 5, 5, 20000, "debt before the frequency change");
+    // The DFS write takes some 60 slots to reach mclk, so a request 40 slots ahead of the interval
+    // end starts the drain just after the end that makes the debt 6. The channels find free slots
+    // for ordinary refresh at different times, so the request waits for an interval in which both
+    // owe 5.
+    for (int cycles = 0; debt_of(0).debt != 5 || debt_of(2).debt != 5 || debt_of(2).next_end != debt_of(0).next_end
+                         || debt_of(0).next_end - model_of(0).now != 40; cycles++) begin
+      if (cycles > 20000) begin
+        fail($sformatf("rank 0 owes %0d and %0d REFpb on the two channels, 5 awaited on both", debt_of(0).debt,
+                       debt_of(2).debt));
+        break;
+      end
+      @(posedge mclk);
+    end
+    switch_set(3);
+    traffic_stop("frequency change with debt");
+    for (int flag = 0; flag < 4; flag += 2)
+      if (debt_of(flag).owed_at_sre != 6)
+        fail($sformatf("%s owed %0d REFpb at the SRE of the frequency change, 6 needed", debt_of(flag).name,
+                       debt_of(flag).owed_at_sre));
+    refstat_expect(4'h0, "after a frequency change with 6 owed");
+    clear_debt_figures();
+    mclk_cycles(97 * 6);
+    expect_paid("after the frequency change");
+    for (int flag = 0; flag < 4; flag++)
+      if (debt_of(flag).ends < 6 || debt_of(flag).refreshes < debt_of(flag).ends - 1)
+        fail($sformatf("%s %0d REFpb in %0d intervals after SRX", debt_of(flag).name, debt_of(flag).refreshes,
+                       debt_of(flag).ends));
+    debt_limit(DEBT_FULL);
+  endtask
+
+  // Longest wait from the interval end that makes the debt 6 to its REFpb, under a read stream on
+  // rank 0 that keeps a CAS ready in every second slot. The set is legal, so the debt never passes 7
+  // and an urgent REFpb waits at most one interval and B.
+  task automatic urgent_wait(input int set, input string name, output int longest);
+    int bound;
+    bound = sets[set].refresh_bound();
+    if (sets[set].value[TREFIPB] < bound)
+      fail($sformatf("%s set: trefipb %0d below its bound %0d", name, sets[set].value[TREFIPB], bound));
+    refstat_clear(4'hF);
+    clear_debt_figures();
+    debt_limit(7);
+    traffic_on[0] = 1;
+    traffic_on[1] = 1;
+    fork
+      read_stream(0, 40, 0);
+      read_stream(1, 40, 0);
+    join_none
+    for (int cycles = 0; debt_of(0).waits < 8 || debt_of(2).waits < 8; cycles++) begin
+      if (cycles > 30 * sets[set].value[TREFIPB]) begin
+        fail($sformatf("%s set: %0d and %0d urgent REFpb measured", name, debt_of(0).waits, debt_of(2).waits));
+        break;
+      end
+      @(posedge mclk);
+    end
+    traffic_stop("urgent refresh");
+    longest = debt_of(0).wait_max > debt_of(2).wait_max ? debt_of(0).wait_max : debt_of(2).wait_max;
+    $display("%s set: urgent REFpb waited at most %0d slots (ch0 %0d in %0d, ch1 %0d in %0d), bound %0d, trefipb %0d",
+             name, longest, debt_of(0).wait_max, debt_of(0).waits, debt_of(2).wait_max, debt_of(2).waits, bound,
+             sets[set].value[TREFIPB]);
+    if (longest > sets[set].value[TREFIPB] + bound)
+      fail($sformatf("%s set: urgent REFpb waited %0d slots, trefipb %0d and B %0d", name, longest,
+                     sets[set].value[TREFIPB], bound));
+    refstat_expect(4'h0, $sformatf("%s set under a CAS stream", name));
+    debt_limit(DEBT_FULL);
+  endtask
+
+  task automatic urgent_wait_case();
+    int longest [2];
+    dmc_timing reset_values;
+    reset_values = new();
+    if (active_set != 3) begin
+      write_set(3, slowest_set(), 5.0);
+      switch_set(3);
+    end
+    urgent_wait(3, "slowest", longest[0]);
+    write_set(2, reset_values, base_period);
+    switch_set(2);
+    urgent_wait(2, "reset", longest[1]);
+    $display("FIGURE urgent_refresh_wait_max %0d", longest[0] > longest[1] ? longest[0] : longest[1]);
+    switch_set(1);
+  endtask
+
+  // a legal set (B of 32) on an interval of 48
+  function automatic dmc_timing quick_legal_set(int twckidle, int tsridle);
+    dmc_timing timing;
+    timing = timing_for(base_period);
+    timing.value[TREFIPB] = 48;
+    timing.value[TPBR2PBR] = 10;
+    timing.value[TRFCPB] = 30;
+    timing.value[TRAS] = 8;
+    timing.value[TWR] = 8;
+    timing.value[TRTP] = 4;
+    timing.value[TRP] = 4;
+    timing.value[TRRD] = 2;
+    timing.value[TFAW] = 8;
+    timing.value[TXSR] = 20;
+    timing.value[TWCKIDLE] = twckidle;
+    timing.value[TSRIDLE] = tsridle;
+    return timing;
+  endfunction
+
+  // Rank 0 enters self-refresh with REFpb owed, which it keeps, and the intervals start again at
+  // SRX. tpbr2pbr of 45 keeps an idle rank from paying its debt before the entry, and WCK stops
+  // 2 slots after the rank falls idle, so self-refresh follows a slot later. B is 56.
+  task automatic self_refresh_debt_case();
+    dmc_timing timing;
+    int slots_per_refresh;
+    timing = quick_legal_set(2, 3);
+    timing.value[TREFIPB] = 64;
+    timing.value[TPBR2PBR] = 45;
+    write_set(2, timing, base_period);
+    switch_set(2);
+    clear_debt_figures();
+    debt_limit(DEBT_URGENT);
+    rank0_traffic(2'b11, 30);
+    wait_debt(0, 4, 6, 3000, "debt before self-refresh");
+    traffic_stop("debt before self-refresh");
+    write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START | CTRL_SELFREFRESH);
+    for (int cycles = 0; model_of(0).power[0] != 2 || model_of(1).power[0] != 2; cycles++) begin
+      if (cycles > 2000) begin
+        fail("rank 0 did not enter self-refresh");
+        break;
+      end
+      @(posedge mclk);
+    end
+    for (int flag = 0; flag < 4; flag += 2)
+      if (debt_of(flag).owed_at_sre == 0)
+        fail($sformatf("%s entered self-refresh owing no REFpb", debt_of(flag).name));
+      else
+        $display("%s entered self-refresh owing %0d REFpb", debt_of(flag).name, debt_of(flag).owed_at_sre);
+    write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START);
+    for (int channel = 0; channel < 2; channel++)
+      for (int rank = 0; rank < 2; rank++)
+        void'(send(channel, 1'b0, rank, 3, 16'h1B0, 1));
+    drain_all(5000.0, "after self-refresh with debt");
+    // The traffic leaves 4 to 6 owed at SRE. After SRX one REFpb goes out every tpbr2pbr while one
+    // more is owed every trefipb, so each REFpb owed takes about 150 slots to pay back.
+    slots_per_refresh = timing.value[TREFIPB] * timing.value[TPBR2PBR]
+                      / (timing.value[TREFIPB] - timing.value[TPBR2PBR]);
+    for (int flag = 0; flag < 4; flag++)
+      wait_debt(flag, 0, 0, (debt_of(flag).owed_at_sre + 1) * slots_per_refresh, "debt after self-refresh");
+    mclk_cycles(64 * 2);
+    expect_paid("after self-refresh with debt");
+    refstat_expect(4'h0, "after self-refresh with debt");
+    debt_limit(DEBT_FULL);
+    switch_set(1);
+  endtask
+
+  // mrst_n in the middle of an interval, with an overrun flagged: the restart finds the flags and the
+  // debt cleared, and no REFpb goes out before CTRL.start or within one interval of it.
+  task automatic mrst_debt_case();
+    logic [31:0] value;
+    longint released;
+    int interval;
+    write_set(2, short_interval_set(100, 20, 30), base_period);
+    switch_set(2);
+    rank0_traffic(2'b10, 60);
+    wait_debt(2, 10, 15, 3000, "debt before mrst_n");
+    refstat_expect(4'h4, "before mrst_n");
+    // below the legal range the requests wait behind the critical holds, and mrst_n drops them
+    traffic_on[0] = 0;
+    traffic_on[1] = 0;
+    for (int cycles = 0; cycles < 64 && debt_of(2).next_end - model_of(1).now != 8; cycles++)
+      @(posedge mclk);
+    memory_reset_pulse(MRST_MIN_NS);
+    released = model_of(0).now;
+    // Requests left unsent behind the holds would be accepted after the restart and keep rank 0 busy
+    // through the first interval, so the front end takes them back.
+    bench0.withdraw();
+    bench1.withdraw();
+    do
+      reg_read(REG_STATUS, value);
+    while (value[0]);
+    expect_value(REG_REFSTAT, 32'h0, "REFSTAT after mrst_n");
+    record_commands(1);
+    restart_memory();
+    interval = sets[1].value[TREFIPB];
+    mclk_cycles(interval + 40);
+    for (int channel = 0; channel < 2; channel++) begin
+      for (int rank = 0; rank < 2; rank++) begin
+        dmc_channel_model model;
+        longint first;
+        model = model_of(channel);
+        first = -1;
+        foreach (model.history[i])
+          if (first < 0 && model.history[i].kind == C_REFPB && model.history[i].rank == rank &&
+              model.history[i].slot >= released)
+            first = model.history[i].slot;
+        if (first < start_written[0] + interval || first > start_written[1] + interval + 20)
+          fail($sformatf("ch%0d rank %0d first REFpb after mrst_n in slot %0d, CTRL.start written in slots %0d to %0d, trefipb %0d",
+                         channel, rank, first, start_written[0], start_written[1], interval));
+      end
+    end
+    record_commands(0);
+    refstat_expect(4'h0, "after the restart");
+  endtask
+
+  // An MRW to a rank whose own refresh is critical waits until the debt falls below 7. Rank 0 of
+  // channel 1 is driven past 8 owed below the legal range while rank 1 keeps up, and the reference
+  // model fails an MRW-1 that goes out while the channel's refresh is critical.
+  task automatic mrw_hold_case();
+    write_set(2, short_interval_set(100, 20, 30), base_period);
+    switch_set(2);
+    rank0_traffic(2'b10, 60);
+    wait_debt(2, 8, 15, 3000, "debt before the MRW");
+    mode_register_write(1, 0, 13, 8'h5A);
+    traffic_on[0] = 0;
+    traffic_on[1] = 0;
+    write_set(3, quick_legal_set(40, 400), base_period);
+    switch_set(3);
+    drain_all(20000.0, "after the MRW behind a critical refresh");
+    refstat_clear(4'hF);
+    switch_set(1);
+  endtask
+
+  // Rank 1 reads once and is then held from self-refresh or power-down entry only by the data
+  // enables of two reads to rank 0. The second read is sent 1 ns later at each step, so that some
+  // step puts its CAS in each of the two slots before the one in which the entry would go out.
+  task automatic entry_after_cas();
+    dmc_timing timing;
+    timing = quick_legal_set(2, 2);
+    timing.value[TREFIPB] = 4000;
+    timing.value[TPDIDLE] = 2;
+    write_set(3, timing, base_period);
+    switch_set(3);
+    for (int mode = 0; mode < 2; mode++) begin
+      write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START | (mode == 0 ? CTRL_SELFREFRESH : CTRL_POWERDOWN));
+      for (int step = 32; step < 80; step++) begin
+        for (int channel = 0; channel < 2; channel++) begin
+          void'(send(channel, 1'b0, 1, 2, 16'h1D0, step % 16));
+          void'(send(channel, 1'b0, 0, 1, 16'h1D0, step % 16));
+        end
+        delay_ns(step);
+        for (int channel = 0; channel < 2; channel++)
+          void'(send(channel, 1'b0, 0, 6, 16'h1D1, step % 16));
+        drain_all(5000.0, "entry after a CAS of the other rank");
+        mclk_cycles(80);
+      end
+    end
+    write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START);
+  endtask
+
+  // Self-refresh enabled on a legal set (B of 32) with tsridle of 2 and twckidle of 255, while rank 0
+  // of each channel takes traffic and rank 1 is idle. Each rank enters self-refresh only after its
+  // WCK has stopped and the channel's data enables have fallen, and its debt stays at 6 or below
+  // meanwhile.
+  task automatic self_refresh_beside_traffic_case();
+    entry_after_cas();
+    write_set(2, quick_legal_set(255, 2), base_period);
+    switch_set(2);
+    refstat_clear(4'hF);
+    clear_debt_figures();
+    debt_limit(DEBT_URGENT);
+    rank0_traffic(2'b11, 30);
+    #300ns;
+    write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START | CTRL_SELFREFRESH);
+    #1200ns;
+    traffic_stop("rank 0 traffic beside an idle rank");
+    for (int cycles = 0; model_of(0).power[0] != 2 || model_of(1).power[0] != 2; cycles++) begin
+      if (cycles > 3000) begin
+        fail("rank 0 did not enter self-refresh");
+        break;
+      end
+      @(posedge mclk);
+    end
+    refstat_expect(4'h0, "self-refresh entry on a legal set");
+    write_ctrl(CTRL_DRAM_RESET_N | CTRL_REFRESH | CTRL_START);
+    for (int channel = 0; channel < 2; channel++)
+      for (int rank = 0; rank < 2; rank++)
+        void'(send(channel, 1'b0, rank, 3, 16'h1C0, 1));
+    drain_all(5000.0, "after self-refresh beside traffic");
+    debt_limit(DEBT_FULL);
+    switch_set(1);
+  endtask
+
+  // One case alone with +case=NAME. mrst_n leaves the debt unknown, so its case comes last.
+  task automatic refresh_debt_cases();
+    string name;
+    if (!$value$plusargs("case=%s", name))
+      name = "all";
+    if (name == "all" || name == "below_range")
+      below_range_case();
+    if (name == "all" || name == "idle_overrun")
+      idle_overrun_case();
+    if (name == "all" || name == "overrun")
+      overrun_case();
+    if (name == "all" || name == "swap_debt")
+      swap_debt_case();
+    if (name == "all" || name == "urgent_wait")
+      urgent_wait_case();
+    if (name == "all" || name == "self_refresh_debt")
+      self_refresh_debt_case();
+    if (name == "all" || name == "self_refresh_beside_traffic")
+      self_refresh_beside_traffic_case();
+    if (name == "all" || name == "mrw_hold")
+      mrw_hold_case();
+    if (name == "all" || name == "mrst_debt")
+      mrst_debt_case();
+  endtask
+
   // Entry thresholds, WCK stop and precharge far below rl and wl, so that a rank is idle and precharged
   // while its data bursts are still due.
   task automatic quick_entry_case();
@@ -2354,6 +2996,9 @@ module dmc_sched_tb;
     expect_value(REG_POLICY1, 32'h0040_0100, "POLICY1 reset value");
     expect_value(REG_POLICY2, 32'h0000_0080, "POLICY2 reset value");
     expect_value(REG_QSTAT, 32'h0, "QSTAT with empty queues");
+    expect_value(REG_REFSTAT, 32'h0, "REFSTAT with every set legal");
+    reg_write(REG_REFSTAT, 32'hFFFF_FFFF);
+    expect_value(REG_REFSTAT, 32'h0, "REFSTAT after ones are written");
     reg_write(REG_POLICY0, 32'hFF12_DA07);
     reg_write(REG_POLICY1, 32'hFD55_FEAA);
     reg_write(REG_POLICY2, 32'hFFFF_FB33);
@@ -2488,6 +3133,7 @@ module dmc_sched_tb;
     while (value[0]);
     expect_value(REG_CTRL, CTRL_REFRESH, "CTRL after mrst_n");
     expect_value(REG_POLICY2, 32'h0000_0080, "POLICY2 after mrst_n");
+    expect_value(REG_REFSTAT, 32'h0, "REFSTAT after mrst_n");
     expect_value(set_address(0, TRTW), param_reset(TRTW), "set 0 trtw after mrst_n");
     expect_value(set_address(2, TRAS), param_reset(TRAS), "set 2 tras after mrst_n");
     check_restart_errors = 1;
@@ -2608,6 +3254,122 @@ module dmc_sched_tb;
     drain_all(10000.0, "after backpressure");
   endtask
 
+  // Tests run in initial blocks of their own, because Verilator writes an initial block out as one
+  // function with every task that it calls, and one function for all the tests took most of the
+  // build. A test's call stays inside an if, since Verilator's split of long functions at their top
+  // statements loses the join of a fork.
+  typedef enum {
+    NO_TEST, TEST_WORKLOAD, TEST_LATENCY, TEST_RESETS_ALONE, TEST_RESETS_TOGETHER,
+    TEST_RESET_CROSSING, TEST_DFS, TEST_ORDERING, TEST_REFRESH, TEST_REFRESH_DEBT, TEST_LOWPOWER,
+    TEST_STARVATION, TEST_APB, TEST_BACKPRESSURE
+  } bench_test;
+  bench_test selected = NO_TEST;
+  bit test_ended = 0;
+
+  initial begin
+    wait (selected != NO_TEST);
+    if (selected == TEST_WORKLOAD) begin
+      test_workload();
+      test_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (selected != NO_TEST);
+    if (selected == TEST_LATENCY) begin
+      test_latency();
+      test_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (selected != NO_TEST);
+    if (selected == TEST_RESETS_ALONE) begin
+      test_resets_alone();
+      test_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (selected != NO_TEST);
+    if (selected == TEST_RESETS_TOGETHER) begin
+      test_resets_together();
+      test_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (selected != NO_TEST);
+    if (selected == TEST_RESET_CROSSING) begin
+      test_reset_crossing();
+      test_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (selected != NO_TEST);
+    if (selected == TEST_DFS) begin
+      test_dfs();
+      test_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (selected != NO_TEST);
+    if (selected == TEST_ORDERING) begin
+      test_ordering();
+      test_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (selected != NO_TEST);
+    if (selected == TEST_REFRESH) begin
+      test_refresh();
+      test_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (selected != NO_TEST);
+    if (selected == TEST_REFRESH_DEBT) begin
+      refresh_debt_cases();
+      test_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (selected != NO_TEST);
+    if (selected == TEST_LOWPOWER) begin
+      test_lowpower();
+      test_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (selected != NO_TEST);
+    if (selected == TEST_STARVATION) begin
+      test_starvation();
+      test_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (selected != NO_TEST);
+    if (selected == TEST_APB) begin
+      test_apb();
+      test_ended = 1;
+    end
+  end
+
+  initial begin
+    wait (selected != NO_TEST);
+    if (selected == TEST_BACKPRESSURE) begin
+      test_backpressure();
+      test_ended = 1;
+    end
+  end
+
   // watchdog
   initial begin
     #1ns;
@@ -2642,7 +3404,7 @@ module dmc_sched_tb;
       error_limit = limit;
     case (test)
       "workload": watchdog_ns = 80000.0;
-      "dfs", "starvation": watchdog_ns = 150000.0;
+      "dfs", "starvation", "refresh", "refresh_debt": watchdog_ns = 150000.0;
       "reset_crossing", "ordering": watchdog_ns = 200000.0;
       default: watchdog_ns = 60000.0;
     endcase
@@ -2650,21 +3412,26 @@ module dmc_sched_tb;
     #1ps;
 
     power_on();
+    if (test != "workload")
+      track_refresh_debt();
     case (test)
-      "workload": test_workload();
-      "latency": test_latency();
-      "resets_alone": test_resets_alone();
-      "resets_together": test_resets_together();
-      "reset_crossing": test_reset_crossing();
-      "dfs": test_dfs();
-      "ordering": test_ordering();
-      "refresh": test_refresh();
-      "lowpower": test_lowpower();
-      "starvation": test_starvation();
-      "apb": test_apb();
-      "backpressure": test_backpressure();
+      "workload": selected = TEST_WORKLOAD;
+      "latency": selected = TEST_LATENCY;
+      "resets_alone": selected = TEST_RESETS_ALONE;
+      "resets_together": selected = TEST_RESETS_TOGETHER;
+      "reset_crossing": selected = TEST_RESET_CROSSING;
+      "dfs": selected = TEST_DFS;
+      "ordering": selected = TEST_ORDERING;
+      "refresh": selected = TEST_REFRESH;
+      "refresh_debt": selected = TEST_REFRESH_DEBT;
+      "lowpower": selected = TEST_LOWPOWER;
+      "starvation": selected = TEST_STARVATION;
+      "apb": selected = TEST_APB;
+      "backpressure": selected = TEST_BACKPRESSURE;
       default: fail($sformatf("unknown test %s", test));
     endcase
+    if (selected != NO_TEST)
+      wait (test_ended);
     mclk_cycles(50);
     report_counts();
     if (error_count == 0)
