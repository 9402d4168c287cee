=====================
dmc_sched interface
=====================

dmc_sched is seen from outside through five interfaces: the request and
completion ports of each channel on aclk, the data-path descriptor port and
the DFI port of each channel on mclk, and one APB slave on pclk. This manual
gives every port, register and timing parameter, and the behaviour at the
ports that the testbench checks. The architecture behind it is described in
the dmc_sched specification.

Channels 0 and 1 are identical and independent. In the tables below, ``chN``
stands for ``ch0`` or ``ch1``. Every output comes straight from a register,
and every input except the clocks, resets, ``scan_mode``, ``scan_en`` and
``scan_in`` goes into a register first. Port budgets are counted from the mean
clock arrival at the port registers. Every port is driven by
BUFx2_ASAP7_75t_R and loaded with 4 fF in the constraints.

Ports
=====

Clocks, resets and test
-----------------------

======================  ===  =====  ====================================================
port                    dir  width  description
======================  ===  =====  ====================================================
mclk                    in   1      memory clock, 900 MHz in the top set, 200 MHz lowest
aclk                    in   1      fabric clock, 1.0 GHz
pclk                    in   1      APB clock, 100 MHz
scan_clk                in   1      scan shift clock, 100 MHz
mrst_n                  in   1      mclk domain reset, active low, asynchronous assertion
arst_n                  in   1      aclk domain reset, active low, asynchronous assertion
prst_n                  in   1      pclk domain reset, active low, asynchronous assertion
scan_mode               in   1      1 in shift mode, static in each mode
scan_en                 in   1      shift enable
scan_in                 in   32     chain inputs, on scan_clk
scan_out                out  32     chain outputs, on scan_clk
======================  ===  =====  ====================================================

mclk enters at the middle of the east edge, aclk on the west edge, and pclk
and scan_clk on the north edge. mrst_n is on the east edge, arst_n on the
west edge, and prst_n, scan_mode and scan_en on the north edge. The scan
ports have a budget of 5 ns of the 10 ns scan_clk period in shift mode.
scan_en is 0 in functional mode. scan_clk may run there and has no effect.
``scan_mode`` may change only while all three resets are asserted, and all
three resets must be asserted when the block leaves shift mode.

Request port (aclk, west edge, 500 ps)
--------------------------------------

=================  ===  =====  ===============================================
port               dir  width  description
=================  ===  =====  ===============================================
chN_req_valid      in   1      request valid
chN_req_ready      out  1      request accepted at an edge where valid is 1
chN_req_write      in   1      1 for a write
chN_req_rank       in   1      rank
chN_req_bank       in   4      {bank group[1:0], bank[1:0]}
chN_req_row        in   18     row
chN_req_col        in   6      BL16 burst index within the row
chN_req_id         in   12     request ID, returned with the completion
chN_req_qos        in   4      QoS level, 15 highest
=================  ===  =====  ===============================================

A request is transferred at a rising aclk edge at which both
``chN_req_valid`` and ``chN_req_ready`` are 1. The scheduler does not require
valid to stay asserted until ready. The front end must not reuse an ID on a
channel until the completion of its previous request has been taken or an
arst_n has intervened, because completions of different rows return in an
order that the front end cannot predict.

Completion port (aclk, west edge, 500 ps)
-----------------------------------------

=================  ===  =====  ===============================================
port               dir  width  description
=================  ===  =====  ===============================================
chN_cpl_valid      out  1      completion valid
chN_cpl_ready      in   1      completion taken at an edge where valid is 1
chN_cpl_id         out  12     ID of the completed request
chN_cpl_write      out  1      1 for a write
=================  ===  =====  ===============================================

Once ``chN_cpl_valid`` is 1, it and the data stay until the transfer, except
when a reset empties the completion FIFO (see `Resets`_).

Data-path descriptor port (mclk, south edge, 500 ps)
----------------------------------------------------

=================  ===  =====  ===============================================
port               dir  width  description
=================  ===  =====  ===============================================
chN_dp_valid       out  1      one-cycle strobe, one per RD16 or WR16
chN_dp_write       out  1      1 for a write burst
chN_dp_stale       out  1      request accepted before the last arst_n
chN_dp_id          out  12     request ID
chN_dp_rank        out  1      rank
chN_dp_credit      in   1      one-cycle pulse returning one descriptor credit
=================  ===  =====  ===============================================

The descriptor port is never back-pressured. Instead the scheduler holds
four descriptor credits after mrst_n and issues a RD16 or WR16 only when it
holds a credit. Each ``chN_dp_valid`` spends one credit and each cycle with
``chN_dp_credit`` at 1 returns one. At every edge, the number of descriptors
given out minus the number of credit pulses taken since mrst_n is at most 4.
To sustain one RD16 or WR16 every second slot, the data path must return each
credit within 2 slots of the descriptor that spent it. Credit pulses while mrst_n is asserted are ignored, and the data path must be
reset together with mrst_n. For a stale descriptor the data path discards the
read data, and the write data that it supplies is written to the DRAM but has
no owner, so the contents of that address are undefined afterwards.

DFI port (mclk, east edge, 440 ps in and out)
---------------------------------------------

=========================  ===  =====  ========================================
port                       dir  width  description
=========================  ===  =====  ========================================
chN_dfi_address            out  14     CA bits, [6:0] rising-edge half, [13:7]
                                       falling-edge half
chN_dfi_cs                 out  2      chip select per rank, active high
chN_dfi_reset_n            out  1      DRAM reset, follows CTRL.dram_reset_n
chN_dfi_wrdata_en          out  1      write data enable, 2 cycles per WR16
chN_dfi_rddata_en          out  1      read data enable, 2 cycles per RD16
chN_dfi_wck_en             out  2      per rank, WCK running
chN_dfi_dram_clk_disable   out  2      per rank, CK stopped
chN_dfi_init_start         out  1      PHY initialization or frequency change
chN_dfi_frequency          out  2      timing-set index requested with init_start
chN_dfi_init_complete      in   1      PHY ready
=========================  ===  =====  ========================================

The DFI runs at 1:1 with CK, so each mclk cycle is one DFI slot. The pins of
channel 0 lie on the north half of the east edge and those of channel 1 on
the south half.

APB port (pclk, north edge, 5 ns)
---------------------------------

=============  ===  =====  ===================================================
port           dir  width  description
=============  ===  =====  ===================================================
apb_psel       in   1      select
apb_penable    in   1      access phase
apb_pwrite     in   1      1 for a write
apb_paddr      in   12     byte address, word aligned
apb_pwdata     in   32     write data
apb_prdata     out  32     read data, valid with pready
apb_pready     out  1      end of the access
apb_pslverr    out  1      error, valid with pready
=============  ===  =====  ===================================================

The slave follows the APB protocol with wait states. An access to a pclk
register (ID, STATUS) ends after one wait state. An access to an mclk
register crosses into mclk through a four-phase handshake and ends when its
acknowledge returns, so its length depends on both clocks and the testbench
waits for ``apb_pready``.

DFI commands
============

A command occupies one DFI slot: ``chN_dfi_cs`` is 1 for the target rank in
that slot and ``chN_dfi_address`` carries both halves of the CA bus. In a slot
without a command, cs is 0 and the address is 0. At most one command goes out
per channel and slot. R is ``dfi_address[6:0]`` and F is
``dfi_address[13:7]``. The bank field is {BG1, BG0, BA1, BA0}.

==========  ======  ============  ==========================
command     R[2:0]  R[6:3]        F[6:0]
==========  ======  ============  ==========================
ACT-1       111     row[17:14]    {row[13:11], bank[3:0]}
ACT-2       011     row[10:7]     row[6:0]
WR16        010     col[3:0]      {0, col[5:4], bank[3:0]}
RD16        001     col[3:0]      {0, col[5:4], bank[3:0]}
PREpb       100     0000          {000, bank[3:0]}
PREab       100     0001          0000000
REFpb       100     0010          {0000, pair[2:0]}
CAS-WS      000     0001          0000000
MRW-1       101     addr[3:0]     {0000, addr[6:4]}
MRW-2       110     data[7:4]     {000, data[3:0]}
SRE         000     0010          0000000
SRX         000     0011          0000000
PDE         000     0100          0000000
PDX         000     0101          0000000
==========  ======  ============  ==========================

This encoding is the project's own. It has not been checked against the
command truth table of JESD209-5, which was not available to the project,
and the PHY must map it to the DRAM pins.

The following rules hold on the DFI of each channel. Counts are in slots and
refer to the active timing set (see `Timing-set parameters`_).

* ACT-2 follows its ACT-1 in the next slot or the one after, to the same rank.
* A REFpb names pair p = {bank group[0], bank[1:0]}, which holds the banks
  {0, p} and {1, p} (BGx BAy and BGx+2 BAy). Both banks are precharged when
  it is issued, and neither is activated for ``trfcpb`` slots afterwards.
* Pairs of a rank are refreshed in the order 0 to 7, then 0 again.
* REFpb counts as an activate for ``trrd`` and ``tfaw``.
* A REFpb goes out only while its rank owes one, an interval that ends in its
  slot included.
* ``chN_dfi_wrdata_en`` is 1 in slots T + wl and T + wl + 1 for a WR16 in
  slot T, and ``chN_dfi_rddata_en`` in slots T + rl and T + rl + 1 for a
  RD16 in slot T.
* A rank's ``chN_dfi_wck_en`` rises in the slot of its CAS-WS. It falls
  after ``twckidle`` slots without a CAS or CAS-WS to that rank once no
  request for it waits in the queues, or in the slot of its SRE in a
  frequency change. Whether a request still in the ingress FIFO or the
  request pipeline keeps it running is free. No RD16 or WR16 goes
  to a rank earlier than ``twcksync`` slots after its CAS-WS, and none while
  its wck_en is 0.
* CAS-WS is the fast-sync form, so it serves reads and writes alike.
* A rank in power-down receives only PDX. A rank in self-refresh receives
  only SRX. PDE and SRE are issued only to a rank with every bank precharged.
* ``chN_dfi_dram_clk_disable`` is 1 for a rank only between its PDE or SRE
  and its PDX or SRX, never in the slot of either command or the slot before
  the exit command. With CTRL.clockstop_enable set it rises in the slot after
  a PDE or SRE, unless the rank is then due to leave again.
* PDE and SRE go out only after the data enables of every earlier RD16 and
  WR16 of the channel have fallen.
* MRW-2 follows MRW-1 in the next slot to the same rank, which has every bank
  precharged. That rank receives no other command for 16 slots after MRW-2.
* Once an MRW is pending, no RD16, WR16 or ACT-1 goes to its rank until its
  MRW-2, so the MRW-2 reaches DFI within ``tras`` + ``twr`` + 32 slots of the
  end of the APB write to MRW, or within ``tsr`` + ``txsr`` + 32 slots when
  its rank is in self-refresh or left it less than ``txsr`` earlier, whatever
  the traffic. Slots in which a refresh of the channel is critical, or a
  frequency change is in progress, hold the MRW and are not counted.
* A rank with no queued work, out of power-down and self-refresh, owes at most
  one REFpb interval more than when it became idle, and at most 2 once it has
  owed fewer than 2, while the other rank of the channel has no queued work
  either and the active set is in its legal range. Ordinary
  refresh takes only slots that no other command wants, so traffic to the other
  rank can hold it off until it turns urgent (specification, Refresh). With
  CTRL.selfrefresh_enable set, the rule does not hold from ``tsridle`` slots
  after the rank's last request until its SRE, while the rank waits for the
  entry (specification, Low power).
* No command is issued while ``chN_dfi_reset_n`` is 0.

Register map
============

Registers are 32 bits wide at word-aligned byte addresses. Bits not listed
read as 0 and are ignored on writes. ID and STATUS are held in the pclk
domain. Every other register is held in the mclk domain and is reached
through the handshake. All mclk registers return to their reset values on
mrst_n, and none of them is changed by arst_n or prst_n.

==========================  ===========  =============================
address                     name         domain
==========================  ===========  =============================
0x000                       ID           pclk
0x004                       STATUS       pclk
0x008                       CTRL         mclk
0x00C                       PHY          mclk
0x010                       DFS          mclk
0x014                       POLICY0      mclk
0x018                       POLICY1      mclk
0x01C                       POLICY2      mclk
0x020                       MRW          mclk
0x024                       QSTAT        mclk
0x028                       REFSTAT      mclk
0x100 + 0x80*set + 4*index  TSET         mclk
==========================  ===========  =============================

Fields
------

========  =======  ===================  ======  ==========  ====================================================
register  bits     field                access  reset       description
========  =======  ===================  ======  ==========  ====================================================
ID        [31:0]   id                   RO      0x444D4353  "DMCS"
STATUS    [0]      mclk_in_reset        RO      1           mclk domain in reset, as seen in pclk
STATUS    [1]      swap_busy            RO      0           a frequency change is in progress
STATUS    [2]      access_pending       RO      0           an mclk access has not returned to idle
STATUS    [5:4]    active_set           RO      0           active timing set
CTRL      [0]      start                RW      0           open the request ports
CTRL      [1]      dram_reset_n         RW      0           drives chN_dfi_reset_n of both channels
CTRL      [2]      phy_init_start       RW      0           drives chN_dfi_init_start for PHY initialization, with chN_dfi_frequency = the active set
CTRL      [3]      refresh_enable       RW      1           per-bank refresh
CTRL      [4]      powerdown_enable     RW      0           power-down entry when idle
CTRL      [5]      selfrefresh_enable   RW      0           self-refresh entry when idle
CTRL      [6]      clockstop_enable     RW      0           CK stop in power-down and self-refresh
PHY       [0]      ch0_init_complete    RO      0           ch0_dfi_init_complete, registered
PHY       [1]      ch1_init_complete    RO      0           ch1_dfi_init_complete, registered
DFS       [1:0]    target_set           RW      0           set to switch to
DFS       [4]      request              W1      0           start a frequency change, reads 0
DFS       [9:8]    active_set           RO      0           active timing set
DFS       [12]     busy                 RO      0           a frequency change is in progress
POLICY0   [3:0]    urgent_qos           RW      12          QoS at or above this level is urgent
POLICY0   [13:8]   wr_high              RW      16          write count that starts a drain
POLICY0   [21:16]  wr_low               RW      8           write count that ends a drain
POLICY1   [9:0]    wr_age               RW      256         write wait in cycles that starts a drain
POLICY1   [25:16]  rank_age             RW      64          wait in cycles before a rank with ready work wins
POLICY2   [9:0]    pre_age              RW      128         wait in cycles for a PRE, counted from the first CAS to the open row, before CAS to the bank stops
MRW       [6:0]    addr                 RW      0           mode register address
MRW       [15:8]   data                 RW      0           mode register data
MRW       [16]     rank                 RW      0           target rank
MRW       [17]     channel              RW      0           target channel
MRW       [31]     go / busy            W1/RO   0           write 1 to send, reads 1 until done
QSTAT     [5:0]    ch0_read_count       RO      0           entries in the channel 0 read queue
QSTAT     [13:8]   ch0_write_count      RO      0           entries in the channel 0 write queue
QSTAT     [21:16]  ch1_read_count       RO      0           entries in the channel 1 read queue
QSTAT     [29:24]  ch1_write_count      RO      0           entries in the channel 1 write queue
REFSTAT   [0]      ch0_rank0_overrun    W1C     0           more than 8 REFpb owed to channel 0 rank 0
REFSTAT   [1]      ch0_rank1_overrun    W1C     0           more than 8 REFpb owed to channel 0 rank 1
REFSTAT   [2]      ch1_rank0_overrun    W1C     0           more than 8 REFpb owed to channel 1 rank 0
REFSTAT   [3]      ch1_rank1_overrun    W1C     0           more than 8 REFpb owed to channel 1 rank 1
TSET      [11:0]   value                RW      see below   timing parameter ``index`` of set ``set``
========  =======  ===================  ======  ==========  ====================================================

Clearing CTRL.start closes the request ports. Requests already accepted still
complete, and refresh, power-down and self-refresh go on.

A REFSTAT flag is set in the cycle in which an interval ends with 8 REFpb
already owed to its rank and no REFpb is picked, and again in every cycle in
which more than 8 are owed. Writing 1 to a flag clears it, unless the flag is
set again in the cycle in which the clear takes effect, and the set wins. A
read returns the flags as they stand when the access is decided in the mclk
domain, so a flag set later in the same access shows at the next read. With every set in its legal range no
flag is ever set (specification, Refresh debt).

A TSET value has the width of its
parameter, and bits above that width are ignored on writes and read as 0.
Indices 26 to 31 of each set are unmapped.

Policy fields take effect within 8 mclk cycles of the write and may be
written at any time. Every value is legal: ``urgent_qos`` of 0 makes every
request urgent, a ``wr_high`` above the queue depth leaves drains to the age
limit, and an age limit of 0 acts at once.

Errors
------

An access ends with ``apb_pslverr`` = 1 and changes nothing in these cases:

* a read or write of an unmapped address (a read returns 0),
* a write to ID, STATUS, PHY or QSTAT,
* a TSET write of a value below the parameter's minimum,
* a TSET write to the active set, or to the target set while DFS.busy is 1,
* a DFS write while DFS.busy is 1, or a DFS write with request = 1 while
  CTRL.phy_init_start is 1 or CTRL.dram_reset_n is 0,
* an MRW write while MRW.busy is 1,
* an mclk access while the mclk domain is in reset or the handshake times out
  (see `APB timeout`_).

Timing-set parameters
=====================

The four sets hold the same 26 parameters. All counts are in mclk cycles
(DFI slots) and are measured from the slot of the first command to the slot
of the second. A parameter's legal range runs from its minimum to the largest
value of its width. Every set resets to the same values, which are safe at
every frequency from 200 to 900 MHz: a minimum delay resets to its count at
900 MHz (1.111 ns), rounded up, and an interval or idle threshold to its
count at 200 MHz (5 ns), rounded down. The nanosecond figures come from the
LPDDR5X timing tables of JESD209-5 for a 16 Gb channel at 7,200 MT/s in
bank-group mode, and they could not be checked against the standard's text
here (see the specification, section LPDDR5X facts).

=====  =========  =====  ========  =====  ==============================================  ==============================================
index  name       width  range     reset  meaning                                         reset derivation
=====  =========  =====  ========  =====  ==============================================  ==============================================
0      trcd       6      3-63      17     ACT-2 to CAS, same bank                         tRCD 18 ns
1      trp        6      2-63      19     PREpb or PREab to ACT-1, REFpb or SRE, bank     tRPab 21 ns, the larger of tRPpb and tRPab
2      tras       7      3-127     38     ACT-2 to PRE, same bank                         tRAS 42 ns
3      trrd       5      1-31      5      ACT-1 or REFpb to ACT-1 or REFpb, same rank     tRRD 5 ns
4      tfaw       7      1-127     18     window holding at most four ACT-1 or REFpb      tFAW 20 ns
5      tccd_s     4      2-15      2      CAS to CAS, same rank, other bank group         BL16 takes 2 CK in bank-group mode
6      tccd_l     5      2-31      4      CAS to CAS, same rank, same bank group          tCCD_L 4 CK
7      twtr_s     6      1-63      19     write CAS to read CAS, other bank group         WL + 2 + tWTR_S 6.25 ns, at WL 11
8      twtr_l     6      1-63      24     write CAS to read CAS, same bank group          WL + 2 + tWTR_L 12 ns, at WL 11
9      trtw       6      1-63      14     read CAS to write CAS, either rank              RL + 2 + tWCKDQO 2 CK - WL + 1, at RL 20, WL 11
10     twr        7      1-127     44     write CAS to PRE, same bank                     WL + 2 + tWR 34 ns, at WL 11
11     trtp       5      1-31      9      read CAS to PRE, same bank                      2 + tRTP 7.5 ns
12     trfcpb     9      1-511     126    REFpb to ACT-1 of either bank of the pair       tRFCpb 140 ns
13     tpbr2pbr   8      1-255     81     REFpb to REFpb, same rank                       tpbR2pbR 90 ns
14     trefipb    12     16-4095   97     interval between REFpb commands of a rank       tREFI 3.9 us / 8 at 200 MHz, legal from B
15     trank      4      2-15      3      CAS to CAS on the other rank                    the project's rank-switch gap, set from the PHY
16     twcksync   5      1-31      6      CAS-WS to the first CAS of that rank            the project's WCK lead, set from the PHY
17     twckidle   8      1-255     40     idle slots of a synced rank before WCK stop     200 ns at 200 MHz
18     tpdidle    8      1-255     40     idle slots before power-down entry              200 ns at 200 MHz
19     txp        5      1-31      7      PDX to the next command                         tXP 7.5 ns
20     tcspd      5      1-31      7      minimum power-down residency, PDE to PDX        7.5 ns
21     tsridle    12     1-4095    400    idle slots before self-refresh entry            2 us at 200 MHz
22     tsr        7      1-127     14     minimum self-refresh residency, SRE to SRX      tSR 15 ns
23     txsr       9      1-511     259    SRX to the next command                         tXSR, tRFCab 280 ns + 7.5 ns
24     rl         6      1-63      20     RD16 to dfi_rddata_en                           read latency at 7,200 MT/s
25     wl         6      1-63      11     WR16 to dfi_wrdata_en                           write latency at 7,200 MT/s
=====  =========  =====  ========  =====  ==============================================  ==============================================

The minimums of ``trcd`` and ``tras`` keep the row-hit bits of the queues
correct (see the specification, section Channel pipeline). The minimum of
``trank`` keeps two BL16 bursts of different ranks from overlapping on the
data bus. ``trefipb`` is legal only from the bound B that the specification
derives from the other values of its set (section Refresh debt), which is 95
for the reset values. The register accepts values from 16, and a set below B
can owe the DRAM more than 8 REFpb, which REFSTAT reports.

``rl`` and ``wl`` have no value that is safe at every frequency, because they
must equal the latencies programmed into the DRAM and the PHY. Their reset
values are the 7,200 MT/s latencies. No RD16 or WR16 is issued before
CTRL.start is set, so software must load a set whose ``rl`` and ``wl`` match
the DRAM's mode registers before it sets the start bit. ``trfcpb`` and
``txsr`` depend on the device density. Their reset values cover a 16 Gb
channel, and a larger device needs its own set loaded before CTRL.start.

Observable timing
=================

Edges are counted on mclk. A command "in slot T" is held in the DFI output
registers from mclk edge T until edge T + 1.

=====================  ========================================================
figure                 value
=====================  ========================================================
descriptor delay       ``chN_dp_valid`` is 1 in slot T + 2 for a RD16 or WR16
                       in slot T (DP_DELAY = 2)
completion write       the completion of a RD16 or WR16 in slot T is written
                       into the completion FIFO at edge T + 2
ingress read edge      edge 0 is the fourth mclk rising edge strictly after
                       edge Ta, the aclk edge that writes the request into the
                       ingress FIFO, which is the aclk edge after the transfer
ACT-1 of an idle bank  in slot 4 counted from edge 0
=====================  ========================================================

Edge 0 assumes an empty ingress FIFO, a channel with free queue entries, and
a first synchronizer stage that captures the new write pointer at the first
mclk edge after Ta. When that capture slips by one edge, every later edge
slips with it.

``idle_act_latency`` is the number of mclk edges from edge 0 to the edge
that loads the request's ACT-1 into the DFI output registers. It is measured
only for a request whose ACT-1 is not held by anything but the pipeline: the
target bank is precharged with ``trp`` and ``trfcpb`` met, its rank is out of
power-down, self-refresh and clock stop, no ACT-1 or REFpb has gone to that
rank within ``trrd`` slots or four within ``tfaw`` slots, no refresh of the
rank is due, and no older request of the channel is waiting for its
activate. Such a rank is what the requirement calls synced, since the WCK
state does not delay an ACT-1. The requirement is at most 6 cycles, and the
pipeline gives 4 when nothing else is picked. A request whose ACT-1 waits
behind another command of the channel is not measured, and its latency can
exceed 6 (specification, Channel pipeline).

``cas_per_kcycle`` is the number of RD16 and WR16 commands on the DFI of a
channel per 1,000 mclk cycles, taken over a window that starts 1,000 cycles
after the first request and ends with the last request sent, while the
testbench keeps the request port valid whenever it is ready. The figure is
that of the slower channel and must be at least 500 (one CAS every second
cycle). The workload is a read stream to one rank in which the bank group
changes with every request and each bank moves to another row on every eighth
visit.

Completions of a channel leave in the order of their RD16 and WR16 commands
on its DFI, one per request accepted in the current fabric epoch.

Ordering
========

Requests of one channel to the same rank, bank and row have their RD16 and
WR16 commands on DFI in the order in which they were accepted at the request
port, whatever their direction and QoS. Every read therefore returns the data
of the last write accepted before it to the same address. Between requests to
different rows, or to different banks or ranks, the order is free within the
rules of the picker, so the testbench must not expect age order there.

=====================================  =====================================================================
case                                   outcome
=====================================  =====================================================================
read and write to one row              arrival order, across the two queues
same address, mixed QoS                arrival order. An urgent request never passes an older one on its
                                       row, because it makes those older entries urgent too
same bank, other row                   free. Once the open row has taken a CAS, a PRE that waits past
                                       ``pre_age`` stops further CAS to the bank until it has issued. Every
                                       activate serves at least one CAS, whatever ``pre_age`` is
refresh against an open partner bank   the REFpb waits until both banks of the pair are precharged. Once
                                       6 refreshes of a rank are owed, no further ACT-1 or CAS goes to the
                                       banks of the pair that is due, they are precharged, and the REFpb
                                       follows
DFS against queued work                queued requests stay and complete after the change under the new set.
                                       Started activates and issued CAS complete under the old set. New
                                       requests are accepted during the change while there is room
APB against a swap                     writes to the active and the target set fail with PSLVERR. Reads and
                                       all other writes proceed
low-power entry against a request      free whether the PDE or SRE goes out. A request that arrives during
                                       entry is served after the exit with ``txp`` or ``txsr`` met
MRW against traffic                    the MRW stops new ACT-1 to its rank, its banks are precharged, MRW-1
                                       and MRW-2 go out, and traffic resumes. Its place among queued work
                                       is free
descriptor credits exhausted           no RD16 or WR16 until a credit returns. ACT, PRE and refresh go on
completion FIFO nearly full            no RD16 or WR16 while fewer than 8 completion FIFO words are free, counting
                                       the completions of CAS commands already picked. Beyond the FIFO the
                                       aclk side holds at most 2 completions
=====================================  =====================================================================

Frequency change
================

A frequency change is started by writing DFS with request = 1 and the target
set. DFS.busy and STATUS.swap_busy are 1 until the channels run again. The
sequence on each channel is:

#. No new ACT-1 is issued. Started activates complete, every issued CAS
   completes, and both ranks are precharged (PREab) and put in self-refresh.
   A rank already in self-refresh stays there.
#. ``chN_dfi_init_start`` rises with ``chN_dfi_frequency`` = target set.
#. The PHY lowers ``chN_dfi_init_complete``. mclk is retuned while it is low.
#. Each channel lowers its ``chN_dfi_init_start`` once it has seen its own
   init_complete low, whether or not the other channel's PHY has answered.
   mclk may stop while init_complete is low.
#. The PHY raises ``chN_dfi_init_complete``.
#. When both channels have seen init_complete rise, the target set is copied
   into both channels and becomes the active set, and the ranks leave
   self-refresh with the new ``txsr``.

There is no time-out on the PHY. Each rank pays its refresh debt off before
its SRE, which lengthens the change by the time that takes. The debt left is
kept through self-refresh and paid after SRX.

Resets
======

Each functional clock has its own reset. A reset is asserted asynchronously
and released through a synchronizer in each domain that it reaches. Its
minimum length is 8 cycles of the slowest clock that it reaches, with mclk
at 200 MHz:

=======  ===================  ==============  ==============
reset    clocks reached       slowest clock   minimum length
=======  ===================  ==============  ==============
mrst_n   mclk, aclk, pclk     pclk, 10 ns     80 ns
arst_n   aclk, mclk           mclk, 5 ns      40 ns
prst_n   pclk                 pclk, 10 ns     80 ns
=======  ===================  ==============  ==============

The resets may be asserted and released in any order and at any time. A
request port is ready only when ``CTRL.start`` is 1, the aclk and mclk
domains are both out of reset as seen through a synchronized flag, both FIFO
reset handshakes of the channel have completed, and no request of an older
fabric epoch remains in the channel.

The edge at which a reset asserts
---------------------------------

A reset synchronizer's output asserts as soon as its reset input does, and it
drives the synchronous resets of its domain's registers. An assertion that
comes close to a clock edge therefore meets that edge without a setup margin,
and at that one edge each register of the domain, port registers included,
takes either its next value or its reset value, bit by bit. From the next
edge on every register holds its reset value. The sign-off crossing check
lists these paths as not verified, since no synchronizer stands on them.

=================  ==========================================================================
ports              what the edge at the assertion may show
=================  ==========================================================================
DFI, on mrst_n     one cycle in which a command, its chip select, the data enables and
                   ``chN_dfi_reset_n`` may each keep their next value or fall to 0, so a
                   command may be malformed. The DRAM is held in reset from the next edge,
                   and mrst_n is a full restart that reinitializes the DRAM, so the
                   command has no lasting effect. The PHY must accept one such cycle.
descriptor, on     one more ``chN_dp_valid`` strobe with a mixed ID may appear. The data
mrst_n             path is reset together with mrst_n, so it discards it.
request and        ``chN_req_ready`` and ``chN_cpl_valid`` may stay at their old values
completion, on     for one aclk edge, and ``chN_cpl_id`` may be mixed. arst_n is the
arst_n or mrst_n   fabric's own reset, so the fabric takes no transfer in that cycle, and a
                   request written then is lost with the ingress FIFO's contents.
APB, on prst_n     ``apb_pready`` and ``apb_pslverr`` may keep their old values for one pclk
                   edge. The APB master is reset by prst_n too.
=================  ==========================================================================

The rules below hold from the first edge after that one.

mrst_n alone
------------

mrst_n is a full memory restart. While it is asserted and after it, until
software has restarted the memory:

* ``chN_dfi_reset_n`` and ``chN_dfi_cs`` are 0, the address is 0, the data
  enables, wck_en, clk_disable and init_start are 0. Data bursts whose enable
  was still due are not issued.
* ``chN_dp_valid`` is 0, and the credit count returns to 4.
* Within 4 aclk edges of the assertion, ``chN_req_ready`` and
  ``chN_cpl_valid`` fall, even with a completion still offered. A completion
  taken before ``chN_cpl_valid`` falls is valid. Every other request accepted
  before mrst_n asserted, and every request still queued, gets no completion
  and no further command.
* An APB access to an mclk register ends with PSLVERR and no effect, and
  STATUS.mclk_in_reset reads 1. ID and STATUS work.
* Afterwards every mclk register holds its reset value, every timing set
  holds the reset values and set 0 is active. The ports stay not ready until
  software has set CTRL.start.

arst_n alone
------------

* From the first aclk edge after the assertion, ``chN_req_ready`` and
  ``chN_cpl_valid`` are 0 and no transfer takes place.
* Both FIFOs of each channel are emptied on both sides. Requests in the
  ingress FIFO are lost without a command. Completions in the completion
  FIFO are lost.
* The fabric epoch changes. Requests already read from the ingress FIFO
  still issue, with ``chN_dp_stale`` = 1 on their descriptors, and their
  completions are dropped. A RD16 or WR16 in the first 8 slots after arst_n
  asserts may still carry ``chN_dp_stale`` = 0.
* The request ports stay not ready until every request of the old epoch has
  issued its CAS.
* These rules hold however many times arst_n is asserted before the mclk
  domain runs again, also while mclk is stopped for a frequency change.
* DFI traffic, refresh and the registers are not disturbed.

prst_n alone
------------

* ``apb_pready`` and ``apb_pslverr`` are 0 while prst_n is asserted.
* An mclk access whose request was raised before prst_n is performed whole
  when mclk runs, and a write whose request was not yet raised has no effect.
  mclk registers otherwise keep their values.
* STATUS.access_pending reads 1 until the handshake of such an access has
  returned to idle.
* Traffic on every other port is not disturbed.

An access in the first cycle after a reset ends
-----------------------------------------------

=======  ======================================================================
reset    outcome
=======  ======================================================================
mrst_n   an APB access to an mclk register either ends with PSLVERR and no
         effect, or completes normally, depending on when the synchronized
         flag reaches pclk. After STATUS.mclk_in_reset reads 0 every access
         completes normally. A request waits, as the ports are closed
arst_n   a request held valid from the first cycle is accepted when
         ``chN_req_ready`` rises, and it completes normally in the new epoch
prst_n   an access to ID or STATUS completes after two wait states, or three
         when prst_n rises close to a pclk edge. An access to an mclk
         register waits until the handshake of an access cut by prst_n has
         returned to idle and then completes normally. While mclk is
         stopped it ends with PSLVERR and no effect if the APB timeout comes
         first
=======  ======================================================================

APB timeout
-----------

An mclk access whose acknowledge has not returned ends with PSLVERR after 257
wait states. Its request, address and data stay
held until the handshake has returned to idle, so a timed-out write may
still take effect later, and STATUS.access_pending reads 1 until then. A new
mclk access, the first after prst_n included, is held with ``apb_pready`` = 0
until the handshake is idle, and if it times out while held it has no effect. A
request that is still raised when the mclk domain leaves reset is not
performed.

Restart after mrst_n
--------------------

#. Set CTRL.phy_init_start and wait for both PHY init_complete bits, then
   clear CTRL.phy_init_start. The PHY is initialized at set 0. Each
   ``chN_dfi_init_start`` falls once its init_complete has been seen low, so
   it lasts a single slot when init_complete is already low, and it rises
   again only after the bit has been cleared and set again.
#. Set CTRL.dram_reset_n and wait for the DRAM's reset exit time.
#. Send the DRAM's mode register writes through MRW, polling MRW.busy.
#. Write the operating values into a set other than 0 and request a
   frequency change to it through DFS. Wait for DFS.busy to fall.
#. Set CTRL.start. Refresh starts with the first setting of CTRL.start
   after mrst_n and then runs until the next mrst_n.
