========================
dmc_sched specification
========================

dmc_sched is a dual-channel LPDDR5X command scheduler for a mobile application
processor. It takes mapped requests (rank, bank, row, column, ID, QoS) from
the controller front end, orders them, and drives an LPDDR5X PHY over DFI at
1:1 with CK. The processor has four x16 channels of two ranks each and places
the block twice. The block holds two identical channels (``u_ch0``, ``u_ch1``),
four shadow timing sets that both channels share, an APB register interface,
and the clock, reset and scan structure. It is implemented flat in ASAP7 as one
level, at about 50,000 cells with eight fakeregfile_32x46 macros, with a
regionally gated mclk trunk.

Every port, register, timing parameter and command encoding, and the behaviour
that the testbench checks at the ports, are given in the dmc_sched interface
manual. This document gives the architecture behind them, the floorplan and
clocking, and the derivation of the main sizes and margins.

Overview
========

Each channel moves a request through these units:

=====================  ========================================================================
unit                   contents
=====================  ========================================================================
ingress FIFO           32 entries in one fakeregfile_32x46, written on aclk, read on mclk
request register       the SRAM output, registered at edge 1
read and write queues  QUEUE_DEPTH entries each (25). Valid, rank, bank, row, column, row-hit,
                       urgent, held-for-write, dependency valid and index in flops, with an age
                       matrix. ID, QoS and reset epoch in one fakeregfile_32x46 per queue
bank state             one instance per rank, 16 banks each: open flag, open row, ACT, CAS and
                       PRE timers
rank tracker           per rank: WCK sync, power-down, self-refresh and clock-stop state,
                       tRRD and tFAW window, tCCD by bank group, turnaround, refresh interval
                       counter, refresh debt and per-pair refresh state
picker                 one command per cycle from refresh, rank tracker and queue candidates
DFI encoder            command to CA bits, chip selects, WCK controls, data enables
data-path port         4-entry descriptor skid buffer on the south edge
completion FIFO        32 entries in one fakeregfile_32x46, written on mclk, read on aclk
=====================  ========================================================================

Each channel sustains one command per cycle and one CAS every second cycle
(one BL16 burst per two CK). The plan sized the queues at 24 entries and
accepts 16 to 32 at the same throughput. The first synthesis gave 77,942
cells at QUEUE_DEPTH 24 and 61,636 at 16, so QUEUE_DEPTH was first set to 16,
the value nearest the planned 50,000 cells (run record Queue depth from the
first synthesis). At 16 the workload reached only 483 CAS per 1,000 cycles,
because the requests that wait through an urgent refresh of their pair fill
the queue. QUEUE_DEPTH is now 25, the smallest depth that gives 500 with the
refresh priority of the Picker section (run record Second freeze). The
workload run of the testbench measures the throughput at that depth.

Clocks, resets and modes
========================

Clocks
------

========  ==================  =====  =========================================================
clock     period              edge   domain
========  ==================  =====  =========================================================
mclk      1.111 ns (900 MHz)  east   queues, bank state, rank trackers, pickers, DFI, timing
                                     sets, FIFO read side of ingress, write side of completion
aclk      1.000 ns            west   request and completion ports, FIFO write side of ingress,
                                     read side of completion
pclk      10 ns               north  APB slave
scan_clk  10 ns               north  every register in shift mode, through a mux at each root
========  ==================  =====  =========================================================

The three functional clocks are asynchronous to each other. Setup uncertainty
is 3% of each period (33.4 ps on mclk) and hold uncertainty 8 ps. mclk is the
CK of the top timing set (7,200 MT/s with WCK at four times CK). A frequency
change retunes it, and every rule that counts mclk cycles below takes the
lowest set as 200 MHz.

Resets
------

Each functional clock has its own active-low reset (``mrst_n``, ``arst_n``,
``prst_n``). A reset is asserted asynchronously into its synchronizer stages
and released through two synchronizer flops in each domain that it reaches.
Functional registers use a synchronous reset from the synchronizer output,
because no ASAP7 scan flop has an asynchronous reset. Every regional clock
gate is held open while its region's reset is asserted, so that the
synchronous reset reaches gated flops. The enable flops of the gates reset to
1.

========  ===========================================================================
reset     effect
========  ===========================================================================
mrst_n    full memory restart. The mclk domain, timing sets included, returns to its
          reset state, DFI holds the DRAM in reset with CS low, both FIFOs of each
          channel are emptied on both sides, and the request ports stay closed until
          software has restarted the memory. APB accesses to mclk registers end with
          PSLVERR
arst_n    the aclk domain returns to its reset state and both FIFOs of each channel
          are emptied on both sides. Requests already in the queues still issue. Their
          descriptors are marked stale and their completions are dropped
prst_n    the APB slave returns to its reset state, except for a request already
          raised to mclk. That request stays raised until its acknowledge is
          seen, and the hold registers, which have no reset, keep the access's
          address and data until the handshake is idle again. A write in flight to
          an mclk register therefore completes whole once mclk runs, or not at all
          if its request was not yet raised
========  ===========================================================================

The port-level outcome of each reset alone, and of an access in the first cycle
after it, is given in the interface manual, section Resets.

**Minimum length.** A reset must be seen by every domain that it clears or
whose handshake it ends, through a two-flop synchronizer, and the far side
must answer through another. Eight cycles of the slowest clock reached cover
one synchronizer and one register stage each way (six cycles) with two to
spare. With mclk at 200 MHz:

=======  ==================================================  ========  =======
reset    reaches                                             slowest   minimum
=======  ==================================================  ========  =======
mrst_n   mclk, aclk (FIFO sides), pclk (register bridge)     10 ns     80 ns
arst_n   aclk, mclk (FIFO sides, epoch, old-request flag)    5 ns      40 ns
prst_n   pclk                                                10 ns     80 ns
=======  ==================================================  ========  =======

The FIFO reset handshake below completes on its own after a reset of this
length, so a longer reset changes nothing but the time that the port stays
closed.

**Two-clock FIFO reset.** A pointer cleared on one side alone reads as a full
or non-empty FIFO on the other side, so either domain's reset empties both
sides in this order:

#. The side whose reset is asserted raises its block flag. The flag resets to 1
   and its synchronized copy stops every transfer on the other side.
#. The other side, seeing the block through its synchronizer, stops its own
   transfers and raises an acknowledge, which crosses back.
#. Each side clears its pointers only when it sees both the block and the
   acknowledge. The pointer registers are cleared by this step and not by the
   domain reset, so no side sees a pointer jump while it may still transfer.
#. The blocking side lowers its block flag once its reset has ended and it has
   seen the acknowledge. The other side lowers its acknowledge, and transfers
   resume when both flags are low.

A request port opens only when both sides have finished this sequence and the
other conditions of the interface manual hold.

**Fabric epoch.** The aclk side keeps a one-bit fabric epoch and detects each
arst_n on a copy of its reset taken through a two-flop synchronizer, because
the reset asserts asynchronously. The mclk side sees the epoch through a
synchronizer, changing its copy only while the ingress FIFO is blocked and at
least two cycles after the block began, and its copy returns to aclk through
another synchronizer. An arst_n toggles the epoch only when the returned copy
equals it, and the request ports take no request while the two differ. An
arst_n that comes while a toggle is still on its way to mclk therefore needs no
toggle of its own, and the epoch is never more than one toggle ahead of the
mclk copy, so no number of arst_n pulses, also while mclk is stopped, cancels a
change. Every change of the mclk copy sets a sticky stale mark on every request
then in the channel, from the pop stage to the completion stage. A stale
request still issues, in its place among the others, with ``dp_stale`` set on
its descriptor, and it pushes no completion. A mark is never cleared, so a
second arst_n before the old requests have issued cannot make them current
again. Each completion word also carries the epoch, and the aclk side drops a
word of another epoch, which covers a completion pushed before mclk has seen
the change. The request ports stay closed while any stale request remains.

**Register bridge after mrst_n.** The mclk side of the four-phase handshake
takes a request only on a rising edge of its synchronized request line seen
after its reset has ended, with the previous value reset to 1. A request still
raised when mrst_n ends is therefore never performed.

**Register bridge after prst_n.** The request to mclk is cleared only while
the mclk domain is also in reset, as seen in pclk. prst_n alone leaves a
raised request in place. The mclk side performs that access whenever mclk
runs, and the APB slave lowers the request when the acknowledge arrives, as
after a timeout. The hold registers take no new address or data before the
acknowledge has fallen, because the mclk side may sample them until then.

Modes
-----

The modes are ``func`` and ``shift``. In shift mode ``scan_mode`` and
``scan_en`` are 1, the root muxes select scan_clk, every regional gate is
forced open through its test enable, and each reset synchronizer is bypassed
to its port. The root muxes are not glitch-free, so all three resets must be
asserted when the block enters or leaves shift mode.

Channel pipeline
================

A request word is 46 bits: write (1), rank (1), bank (4, bank group and bank),
row (18), column (6, one BL16 burst), ID (12) and QoS (4). Edges are counted
on mclk from the edge that reads the word out of the ingress FIFO:

====  ====================================================================================
edge  action
====  ====================================================================================
0     ingress FIFO read (``ren`` was set in the cycle before)
1     request register loaded from the SRAM output, epoch attached
2     entry written: row-hit from the open-row lookup, dependency search, urgency and
      held-for-write marking, ID, QoS and epoch written into the queue SRAM
3     picker registers its choice, here ACT-1
4     DFI output registers show ACT-1
====  ====================================================================================

Every command reaches DFI one edge after its pick, and every timer counts DFI
slots. A CAS is encoded from entry flops. Its ID is read from the queue SRAM at
the edge after the pick, the entry's slot is freed at that read, and the ID
reaches the completion FIFO and the descriptor port two edges after the CAS
slot. A request to an idle bank of a synced rank has its ACT-1 on DFI 4
cycles after edge 0 when nothing else is picked meanwhile. A CAS, a rank
command or an urgent refresh that the picker takes first can delay it beyond
the requirement of 6 cycles (design review, D3), and this miss is listed in
the README.

**Pop rule.** The request type is known only after the SRAM read, so a pop is
made only when each queue has more free entries than there are requests
between edge 0 and edge 2. With the free count taken from a register, as the
picker loop needs, the check is at least three free entries in each queue.

**Row-hit bits.** An ACT-1 or PRE updates the row-hit bits of all entries of
its bank one cycle after its pick, with the DFI slot. The bits are briefly
stale, which is harmless because readiness is also gated by the bank's own
state and timers, and ``trcd`` and ``tras`` are at least 3 in every set.

**Drain terms.** The write count, its watermarks and the empty read queue that
decide a write drain are registered one edge ahead and count the request that
is written at edge 2. A write to an idle bank therefore starts or joins a
drain in the cycle in which its flags are formed and takes its ACT-1 at edge
3, as a read does, and a read written at edge 2 removes the empty-read-queue
term at once.

**Registered pick.** The picker's inputs are registered. Each bank and rank
timer produces its ready flags for the next cycle, and every ready flag is
qualified late by the registered pick of the current cycle: a command is not a
candidate if the registered pick makes it illegal (a CAS to a bank whose PRE
is registered, a second refresh of a pair whose REFpb is registered, an entry
whose CAS is registered). The data-path, completion-FIFO and DFI inputs reach
the picker only as registered credit or status flags.

The same registered pick is applied to the entry being written at edge 2. Its
open-row lookup sees the bank as the registered ACT-1 or PRE leaves it, and
its dependency search skips the entry whose CAS is registered, since that
entry's dependents are cleared at this edge and its slot is freed. A slot is
not reused in the cycle in which its dependents are cleared.

Picker
======

The picker issues one command per cycle, chosen by class in this order:

========  ========================================================================
priority  class
========  ========================================================================
1         ACT-2, in the slot after its ACT-1, or one slot later when a ready CAS takes that slot
2         rank tracker: CAS-WS, PDE, PDX, SRE, SRX, PREab for a frequency change, MRW
3         CAS (RD16, WR16)
4         urgent refresh: REFpb, or PRE of an open bank of the pair that is due
5         ACT-1
6         PRE
7         ordinary refresh
========  ========================================================================

Urgent refresh ranks below CAS so that it never takes a slot from a ready CAS.
It still cannot be held back for long. A CAS is picked at most every second
slot, because ``tccd_s`` is at least 2 and no entry is a CAS candidate while a
CAS is in the pick register, and no CAS or ACT-1 goes to the due pair. An
urgent PRE or REFpb that stays ready is therefore picked within three slots
(CAS, the ACT-2 of an ACT-1 picked just before, CAS), plus one slot for each
rank command picked meanwhile. Rank commands of one rank are spaced by their
own timers (``txp``, ``tcspd``, the MRW pair, one CAS-WS for each rank switch).
With urgent refresh above CAS, each urgent PRE and REFpb cost the CAS stream a
slot, and the workload lost 2% of its rate.

A critical refresh (section Refresh) holds every CAS and MRW of the channel
and the rank commands of the other rank, so that class 4 takes the slot.

An urgent refresh command of the channel that is ready counts as a hold by
refresh for the activate latency of the Channel pipeline section. Each one
ahead of an ACT-1 delays it by up to two slots, since a ready CAS may take the
slot before it.

Within a class, urgent entries go before others and then the oldest ready entry
wins. An entry is urgent when its QoS is at or above POLICY0.urgent_qos, or
when a younger urgent entry of its row in the same queue has marked it. Urgent
requests go first without limit, so a saturating stream of urgent requests can
hold back non-urgent ones. The age limits below hold among requests of equal
urgency.

A CAS candidate must have its row-hit bit set, its bank open with ``trcd``
met, no dependency, a descriptor credit, 8 free completion words after those
owed to CAS commands already picked, and the tCCD, turnaround and rank-switch
gaps met. Outside a write drain reads go
before writes, and a write is chosen only when no read is ready. During a
drain a read is eligible only when it is marked held-for-write, and such
reads go before writes, since the writes of their rows wait for them. A CAS to a rank other than the last one waits for ``trank``,
and a CAS to an unsynced rank waits for a CAS-WS and ``twcksync``. A rank with
ready work that has waited ``rank_age`` cycles behind the other rank wins the
next rank switch.

An ACT-1 candidate is a row miss to a precharged bank whose ``trp`` and
``trfcpb`` are met, within the ``trrd`` and ``tfaw`` window of its rank. A PRE
is chosen for the bank of the oldest waiting row miss. During a drain, ACT-1
and PRE serve only the entries that may take their CAS in the drain, because
activating for a read that the drain holds back would be precharged again for
the write and activated again for the read without end. For the same reason a
row hit holds its row open against a miss only while it could issue, and a
miss counts as waiting for its PRE only while it could issue, and only once
the open row has taken a CAS since its ACT-1. Once a miss has waited
``pre_age`` cycles for its PRE, no further CAS goes to its bank until the PRE
has issued, because every CAS to the bank restarts its ``twr`` or ``trtp``
and row hits could otherwise hold the PRE back for ever. The wait starts at
the first CAS because the ACT-1 goes to the oldest waiting miss. Counted from
the ACT-1, a younger miss to the same bank could reach a small ``pre_age``
before the row can take a CAS, stop the CAS that the row was opened for, and
the next ACT-1 would open the same row for the same entry again. Every
activate therefore serves at least one CAS. A miss behind a row whose first
CAS is held by the descriptor credits or a rank switch waits for that CAS,
whatever ``pre_age`` is.

Writes are drained in three cases: the write count reaches ``wr_high`` (the
drain ends at ``wr_low``), the oldest write has waited ``wr_age`` cycles (the
drain lasts until that write has issued), or a new read depends on a write (the
drain lasts until that write has issued).

Ordering and completion
=======================

Requests of one channel to the same rank, bank and row issue their CAS in
arrival order, across both queues and whatever their QoS. Four rules keep it:

* A new entry records the youngest older entry of the other queue on its row
  and is not ready until that entry's CAS has issued.
* Entries of one queue on the same row keep their order through the age rule,
  because they are equally ready and the oldest wins.
* A new urgent entry marks every older entry of its row in its own queue
  urgent, so urgency cannot reorder a row.
* A new write that records a dependency on a read marks that read and every
  other read of its row held-for-write, so that during a drain the reads of a
  row stay eligible together and in order.

Completions carry ID and write flag, one per request of the current epoch, in
CAS order. A CAS is picked only with a descriptor credit in hand and at least
8 of the completion FIFO's 31 words free, counting the completions of every
CAS already picked. A completion is written two edges after its CAS slot, so
the FIFO's room flag counts the CAS commands picked in the last three cycles
as written and asks for 9 free words, since the flag reaches the picker
through two registers and one more CAS can be picked in that time.

Refresh
=======

Refresh is per bank pair. In bank-group mode a REFpb refreshes BGx BAy with
BGx+2 BAy, so each rank has 8 pairs. The rank tracker adds one owed REFpb
every ``trefipb`` slots and refreshes the pairs in order 0 to 7. A REFpb needs
both banks of its pair precharged, holds ACT-1 to both for ``trfcpb``, and
counts as an activate for ``trrd`` and ``tfaw``. Ordinary refresh takes a slot
only when nothing else is ready. At 6 owed REFpb the refresh becomes urgent:
no ACT-1 or CAS goes to the banks of the due pair, its open banks are
precharged with the priority of urgent refresh, and the REFpb follows. The
debt lives in the ungated rank tracker, so it keeps counting while bank state
is stopped. Refresh starts with the first setting of CTRL.start after mrst_n
and runs until the next mrst_n, whatever CTRL.start reads in between.

At 7 owed the refresh becomes critical. The channel then holds every CAS of
both ranks, through the same enable that waits for descriptor credits, every
MRW, and every rank command of the other rank. When both ranks of a channel are
critical, neither holds the other's rank commands. Only ACT-2 and MRW-2 of
commands already picked, the rank's own rank commands (PDX, SRX, SRE, CAS-WS,
WCK stop), refresh commands of either rank, ACT-1 and PRE can then take a slot,
and ACT-1 and PRE rank below the urgent refresh, so the REFpb waits only for
timers. The holds end when a REFpb brings the debt below 7, when the rank
enters self-refresh (the critical flag falls in the slot of the SRE, so the
holds end two cycles after it), or when a frequency change starts to drain the
channel, since the entries of both ranks would otherwise wait on each other.

The debt is kept through self-refresh. Counting stops from SRE, since the
DRAM refreshes itself, and starts again from the start of an interval at SRX,
when the REFpb still owed are issued as ordinary or urgent refresh. A rank
that is to enter self-refresh first pays its debt off with the priority of
urgent refresh, and issues SRE only while it owes at most 3, so it enters
self-refresh owing at most 4. If it owes more than 3 while it waits for SRE,
it pays again. At most three intervals end from SRX to the first slot that
can take a REFpb, so the debt is at most 7 when that slot comes. Whether
the DRAM carries postponed refreshes across self-refresh could not be checked
here (LPDDR5X facts), and a REFpb issued after SRX is safe either way, as a
pulled-in refresh.

Refresh debt
------------

The debt is counted exactly. An interval that ends in the slot of a REFpb
leaves it unchanged, and the count runs up to 15. Intervals are counted from
the first setting of CTRL.start after mrst_n while CTRL.refresh_enable is 1 and
the rank is out of self-refresh. Clearing CTRL.start closes the request ports
and stops neither refresh nor low-power entry. Software that clears
refresh_enable takes over the DRAM's refresh. The DRAM may postpone at most 8
REFpb, so an interval that ends with 8 already owed, and without a REFpb in its
slot, sets the rank's overrun flag in REFSTAT (interface manual, Register map).
The flag stays set until software writes 1 to it, and it is set again at once
while more than 8 are still owed. When the flag is set and cleared in the same
cycle, it stays set. At 15 owed the interval is held at its end until the next
REFpb, so the count does not wrap. Interval ends past 15 owed are then not
counted, which can happen only with ``trefipb`` below its legal range, and the
flag is set long before. An overrun means that the DRAM has gone without
refreshes that it needed, and software must treat the rank's contents as lost.

The wait of a critical refresh is bounded by the timing set. Count from the
interval end that makes the debt 7. The holds start and end two cycles after
the debt crosses 7, since the critical flag and the CAS enable are registers.
The REFpb of the due pair then waits for the longer of

* ``tpbr2pbr`` from the rank's previous REFpb,
* the precharge of each open bank of the pair, after ``tras``, ``twr`` or
  ``trtp`` of the bank's last command and, for a rank in power-down, after
  ``tcspd``, PDX and ``txp``, then ``trp`` from the second PRE,

and then for ``trrd`` and ``tfaw``. ACT-1 of the rank may still be picked
while the REFpb waits for its own timers, and four ACT-1 take at least 3
``trrd``, so this adds at most the larger of ``trrd`` and ``tfaw`` less 3
``trrd``. Slots in which the REFpb is ready but another command is picked are
at most two for ACT-2 and MRW-2, three for the other rank's own PRE, PRE and
REFpb, which go first only when that rank is 0, and two for the rank's own
CAS-WS and WCK stop. With the two cycles before the holds act, the wait is at
most

  B = max(max(tpbr2pbr, max(tras, twr, trtp, tcspd + txp + 1) + trp + 2)
  + max(trrd, tfaw - 3 trrd) + 9, ceil(trfcpb / 2), ceil(txsr / 3))

slots. The last two terms keep the intervals that end in the ``trfcpb`` before
SRE and in the ``txsr`` after SRX within the bound. They are below the first
term at the reset values and at every operating point of the table below. When
``trefipb`` is at least B, each critical REFpb issues at or before the next
interval end, so the debt never passes 7 and the overrun flag is never set,
whatever the traffic. The debt reaches 7 only when an urgent refresh, which
ranks below CAS, has waited a whole interval. The interval between 7 and the
DRAM's limit is left for what the bound does not count.

The legal range of ``trefipb`` is therefore B to 4095 for the set's own
values. The register accepts values from 16, and a set below its legal range
can overrun, which the flag reports. The block puts the DRAM's refresh before
traffic there too: while 7 or more REFpb are owed, the critical holds stay,
so below the legal range the CAS of the channel can wait for as long as the
debt stays at 7 or more. Ending the holds at the DRAM's limit or at the flag
would let traffic take the slots that the refresh needs at the very point
where the DRAM is already short of it. Software that sees the flag changes
frequency to a set whose ``trefipb`` is legal (interface manual, Frequency
change): the drain ends the holds, the ranks enter self-refresh, keep their debt
through it, pay it after SRX under the new set, and the waiting requests
then complete. B at the reset values is 95, so the reset
value of 97 lies in the range with 2 slots to spare. The operating points of
LPDDR5X from 200 to 900 MHz give the following, with every delay rounded up
from the figures of the interface manual (Timing-set parameters), ``twr``
taken at the write latency of 7,200 MT/s in every set, and ``trefipb`` as
tREFI/8 (487.5 ns) rounded down.

=======  ==========  ===========  =========  =====  ====  =====  ====  ====  ====  ===  =======
mclk     data rate   ``trefipb``  tpbr2pbr   tras   trp   twr    trtp  trrd  tfaw  B    spare
=======  ==========  ===========  =========  =====  ====  =====  ====  ====  ====  ===  =======
900 MHz  7,200 MT/s  438          81         38     19    44     9     5     18    95   343
800 MHz  6,400 MT/s  390          72         34     17    41     8     4     16    85   305
688 MHz  5,500 MT/s  335          62         29     15    37     8     4     14    75   260
533 MHz  4,266 MT/s  259          48         23     12    32     6     3     11    60   199
400 MHz  3,200 MT/s  195          36         17     9     27     5     2     8     49   146
267 MHz  2,133 MT/s  130          25         12     6     23     5     2     6     42   88
200 MHz  1,600 MT/s  97           18         9      5     20     4     1     4     37   60
reset    any         97           81         38     19    44     9     5     18    95   2
=======  ==========  ===========  =========  =====  ====  =====  ====  ====  ====  ===  =======

``txp`` and ``tcspd`` are 7.5 ns in every set, which keeps their term below
the others. A device with a longer ``tpbr2pbr`` or ``twr`` than these needs its
own B checked against its ``trefipb``.

Low power
=========

A rank counts as idle only when the ingress FIFO, the pipeline and both queues
hold nothing for it. A synced rank stops WCK by the wck_en rule of the
interface manual (DFI commands). A rank idle for ``tpdidle`` slots enters
power-down (PDE) when enabled, and one idle for ``tsridle`` slots enters
self-refresh (SRE) with every bank precharged when enabled. A rank with an
urgent refresh does not enter power-down, and one already in power-down exits,
so that power-down cannot hold off its REFpb. A rank in power-down takes no
REFpb, and it leaves power-down when its refresh turns urgent or when it is to
enter self-refresh. A rank that is to enter self-refresh, idle or in the drain
of a frequency change, pays its debt before SRE as section Refresh states.
After that it takes no ordinary REFpb until SRE, but an urgent one goes ahead,
since the entry waits for WCK to stop and for the channel's data bursts to end,
which the other rank's traffic can put off without limit. SRE waits for every
bank to be precharged and for ``trfcpb`` after the rank's last REFpb. PDE and
SRE go out only when no data burst of the channel is still due, that of a CAS
picked in the slot before included. PDX is sent as soon as work for the rank
appears, and the next command follows after ``txp``. Residency is at least
``tcspd`` in power-down and ``tsr`` in self-refresh, and ``txsr`` separates SRX
from the next command. CK is stopped (``dram_clk_disable``) only in power-down
or self-refresh and only when enabled. A request that arrives while a PDE or
SRE is already picked is served after the exit.

The payment before SRE needs REFpb to gain on the interval: ``trfcpb`` at most
2 ``trefipb``, and ``tpbr2pbr``, ``trrd`` and ``tfaw`` / 4 rounded up each at
least 10 below ``trefipb``, which every set in its legal range meets. With any
other set a rank enters self-refresh without paying and no REFpb is issued in
the drain, so that a frequency change always completes. With a legal set and
no data burst of the other rank due, an idle rank enters self-refresh within
``tsridle`` + ``tcspd`` + ``txp`` + k (``tpbr2pbr`` + 2) + ``trfcpb`` + 48
slots of its last CAS, with k = ceil(6 ``trefipb`` / (``trefipb`` -
``tpbr2pbr`` - 2)).

Frequency change
================

The four shadow sets of 26 parameters are held in mclk registers behind their
own regional gate and are written over APB. Each channel keeps a registered
copy of the active set in its bank-state regions. A frequency change runs as
follows, and the queues keep their contents throughout:

#. Both channels stop issuing new ACT-1, finish every started activate and
   issued CAS, precharge all banks and enter self-refresh. ACT-2 ranks above
   every class, and only a ready CAS may take the slot ahead of it, so a change
   requested in the cycle after an ACT-1 still sends its ACT-2. Each rank pays
   its refresh debt off before its SRE (section Low power).
#. The DFI initialization handshake retunes mclk (interface manual, section
   Frequency change).
#. A swap-pending flag opens every bank-state gate one cycle before the new
   set is copied into both channels, and holds them open until every one of
   the 64 bank timers has been reloaded.
#. The ranks leave self-refresh and work resumes.

Whatever writes a gated region opens its gate one cycle ahead. APB writes to
the active or the target set during a change are refused in mclk. Every reset
value of a set is safe at every frequency, because minimum delays reset to
their 900 MHz counts and intervals to their 200 MHz counts.

Clock trunk and regional gates
==============================

mclk enters at the middle of the east edge, passes the root scan mux, and runs
west as a buffered trunk along the boundary between the two channels. Each tap
carries one regional gate, an ICG behind the ``dmc_clock_gate`` wrapper:

==========================  ===================================  =======================================
gate                        region                               stopped when
==========================  ===================================  =======================================
ch0 rank0, ch0 rank1,       bank state of that rank              rank in power-down or self-refresh, all
ch1 rank0, ch1 rank1                                             its timers expired, no swap pending
ch0 queue, ch1 queue        both queues, their SRAMs, matchers   both queues and the ingress FIFO empty
timing sets                 four shadow sets                     no APB access and no swap in progress
==========================  ===================================  =======================================

Each enable is registered one cycle early in a flop beside its gate, reset to
1, with no logic between that flop and the gate. The enable flop is clocked at
leaf arrival like every other flop, so it keeps the skew target. Its path to
the gate then loses the leaf tree's delay (about 170 ps) against the gate's
earlier clock, which it can afford because it holds no logic. The pickers, DFI
registers, rank trackers, FIFO pointers and APB handshake sit on ungated
branches.

The plan put about 8,700 of 9,600 mclk flops behind a regional gate at
QUEUE_DEPTH 24 (about 90%) and 87% at QUEUE_DEPTH 16, against a target of
85%. These shares are estimates, and the project's clock script measures the
share on the placed design. Insertion
delay is at most 350 ps and skew at most 80 ps at the slow corner over gated
and ungated flops alike, so the ungated branches are padded to the gated ones.
The same script reports insertion and skew per region. The trunk and tree use
LVT cells. aclk and pclk have small trees of their own.

**Trunk as built.** mclk enters at the middle of the east edge, passes its
input buffer and the root scan mux, and drives a BUFx12f root
(``clock_trunk_root``, x 129.2 um) on the trunk row at y 102.9 um. The root
feeds two BUFx12f trunk buffers, ``clock_trunk_east`` at x 85.1 um, which
drives the six channel gates, and ``clock_trunk_west`` at x 27.1 um, which
drives the timing-set gate and the western taps. Each of the eleven taps is
a regional gate or, for the ungated flops, a BUFx4f tap buffer, and each has
a leaf tree of its own:

================================  ========  ========  =====================================
tap                               x (um)    flops     pad buffers ahead of it
================================  ========  ========  =====================================
ch0 queue gate                    75.7      3,818     0
ch0 rank0 gate                    81.1      1,120     2
ch0 rank1 gate                    81.7      946       2
ch1 queue gate                    80.7      3,818     0
ch1 rank0 gate                    82.1      1,120     1
ch1 rank1 gate                    75.5      946       2
timing-set gate                   28.3      696       5
ungated, north east               101.9     307       5
ungated, north west               29.2      408       4
ungated, south east               105.0     259       3
ungated, south west               24.1      431       4
================================  ========  ========  =====================================

The balance step pads each tap that comes early with BUFx4f buffers, one a
round, until it lies within 9 ps of the latest tap, as the placement
parasitics give it. The register files' clock pins hang on the queue and
FIFO branches. aclk enters at the middle of the west edge and pclk on the
north edge. Each passes its root mux and a BUFx12f root buffer
(``clock_aclk_root``, ``clock_pclk_root``), which the balance step pads
towards the mclk taps, and a leaf tree of its own (312 and 142 sinks).
scan_clk enters on the north edge through a BUFx12f pin buffer, and a BUFx4f
beside each of the three root muxes takes it to the mux.

Measured on the released layout with the project's clock script and the
sign-off run's parasitics (run s4, commit of the second freeze):

================================  ==============  ==========  ==============  ==========
group                             SS insertion    SS skew     FF insertion    FF skew
================================  ==============  ==========  ==============  ==========
ch0 queue gate                    320 to 329 ps   8.3 ps      190 to 198 ps   7.9 ps
ch0 rank0 gate                    321 to 329 ps   8.5 ps      186 to 196 ps   9.9 ps
ch0 rank1 gate                    321 to 327 ps   6.4 ps      188 to 195 ps   6.9 ps
ch1 queue gate                    317 to 329 ps   11.3 ps     186 to 197 ps   10.5 ps
ch1 rank0 gate                    317 to 327 ps   10.7 ps     184 to 195 ps   10.7 ps
ch1 rank1 gate                    330 to 335 ps   4.9 ps      195 to 200 ps   4.8 ps
timing-set gate                   327 to 335 ps   7.2 ps      193 to 199 ps   6.1 ps
ungated taps                      323 to 342 ps   3.3 to 6.8  190 to 204 ps   3.0 to 4.9
all 13,869 mclk flops             317 to 342 ps   25.7 ps     184 to 204 ps   20.3 ps
================================  ==============  ==========  ==============  ==========

12,464 of the 13,869 mclk flops (89.9%) are behind a regional gate. The
register files' clock pins arrive at 288 to 322 ps at SS. The worst clock
slew at a register's clock pin is 28.4 ps at the typical corner (sign-off
limit 60 ps). Sign-off gives mean arrivals at SS of 324 ps for mclk, 415 ps
for aclk, 445 ps for pclk and 405 ps for scan_clk in shift mode. The balance
step's placement estimate put the aclk and pclk roots about 100 ps ahead of
the mclk taps, and it padded each with its limit of twelve buffers. With
extracted parasitics they arrive 91 and 121 ps after mclk instead. The
clocks are asynchronous to mclk, so this costs no timing, and the port
budgets follow each clock's own arrival.

Floorplan
=========

The core is a 1.5:1 rectangle with its long edges east and west, sized in
section Size. Channel 0 takes the north half and channel 1 the south half, mirrored
about the trunk. Each half is laid out west to east in data-flow order:

#. aclk port registers at the west edge, then the ingress and completion FIFO
   macros,
#. the queue row bits, comparators and the two queue payload macros,
#. the picker loop as one placed cluster: per-entry control flops, age
   matrices, select logic, bank ready flags and the picker,
#. the DFI output registers at the east edge.

The timing sets sit in the middle of the trunk and the APB slave in the north
band. Channel 0's descriptor skid buffer sits at the south edge in channel 1's
half, one register stage from its picker. The picker clusters are kept below
the average placement density.

The fakeregfile_32x46 macro is 6.08 x 16.8 um with all its pins on one
vertical edge on M4. Macros are never turned R90. Each is placed with its pin
edge facing the logic that it serves. The pins face west (R0 in channel 0, MX
in the mirrored channel 1): a FIFO macro toward the port registers, and a
payload macro toward the request register and the entry flops that write it.
Each keeps 4 um of free core in front of its pins, room for about five hold
buffers at every input pin. Signals route on M2 to M7, M1 being taken by the
cell pins and rails.

==========  =========================================================  ============
edge        pins                                                       clock
==========  =========================================================  ============
east        ch0_dfi_* (north half), ch1_dfi_* (south half), mclk at    mclk
            the middle, mrst_n
west        ch0_req_*, ch0_cpl_* (north half), ch1_req_*, ch1_cpl_*    aclk
            (south half), aclk, arst_n
south       ch0_dp_*, ch1_dp_*                                         mclk
north       apb_*, pclk, prst_n, scan_*, scan_clk                      pclk, scan
==========  =========================================================  ============

Every input is registered in the first register after its pin and every
output comes from a register, each placed within a few microns of its pin.

Size
====

=========================================  ==================
unit                                       cells (plan estimate)
=========================================  ==================
queues, per channel                        10,000
bank state, per channel                    3,900
rank trackers, picker, DFI encoder, each   3,500
FIFOs and data-path port, per channel      1,000
timing sets, APB, clock and reset          2,200
total, with 20% for buffers and repair     about 47,000
=========================================  ==================

The plan's estimate at QUEUE_DEPTH 24 gave about 96 x 144 um at 56%. The
first synthesis found the channel core about twice its estimate, and at
QUEUE_DEPTH 16 it gave 61,636 cells, later 70,722 with the pick replicas and
registered compares that closed the picker loop. Depth 16 did not sustain the
CAS rate against refresh, so the design moved to QUEUE_DEPTH 25, the smallest
depth that gives 500 CAS per 1,000 cycles with the refresh priority of the
Picker section (run record Second freeze). At that depth synthesis gives
94,355 cells with 14,319 registers in 13,003 um² of standard cells (before
scan, without macros). This is the planned size of the block, against the
plan's 47,000.

**Outline.** Utilization at RTL freeze is the area of the placed,
scan-inserted standard cells, taps included, plus the macros, over the core
area, before the clock tree. It is set to 56%. The placement at the second
freeze measured:

========================================================  ===========
item                                                      um²
========================================================  ===========
placed standard cells, scan flops included                14,086
tap cells (4,326)                                         126
eight macros, 6.08 x 16.8 each                            817
total                                                     15,029
core area at 56%                                          26,838
========================================================  ===========

At 1.5:1 on the placement grid this gives a core of 133.002 x 201.690 um
inside a die of 137.322 x 206.010 um (2.16 um margin), at 56.0%. The outline
was derived by the flow's outline target from a trial placement of the same
RTL and is fixed from the second freeze on. The first freeze, at QUEUE_DEPTH
16, had a die of 120.96 x 181.44 um. The clock tree, hold buffers and repair
add about 6 to 8 points after freeze, and the picker clusters are kept below
the average density.

Margins
=======

**Picker loop.** The loop is one cycle by architecture: the oldest ready entry
among the QUEUE_DEPTH entries of each queue, with bank timers and rank sync,
back into the valid and row-hit bits. At the slow corner:

=========================================  ==========
item                                       ps
=========================================  ==========
mclk period                                1,111
setup uncertainty (3%)                     -33
clock derate on the uncommon branches      -27
LVT scan flop clock-to-output and setup    -95
left for data                              956
after the 5% data derate (956 / 1.05)      910
wire inside the cluster                    -150
left for gates                             760
=========================================  ==========

At about 27 ps a level for LVT gates at the slow corner, the loop holds about
28 gate levels. Loop flops are LVT. Placed timing at the slow corner shows
the loop's worst path and its wire share. At QUEUE_DEPTH 25 the loop's worst
path began with 310 ps of clock-to-output and buffering on the pick copy that
qualifies half a queue. The late qualification therefore takes one copy of the
pick for each quarter queue, which gave the routed loop 11 ps (run record
Second freeze).

**DFI outputs.** A DFI output register has 1,111 less 440 ps of output delay,
33 ps of uncertainty, 27 ps of derate and about 45 ps of clock-to-output,
about 570 ps to its pin.

Cells are RVT and LVT, with SLVT only where repair needs it, at most 32% of
cells.

Scan
====

Full scan uses SDFH flops, swapped in after the floorplan and stitched by
placement. A chain holds at most 500 flops and stays on one clock tree.
Synchronizer and reset-synchronizer stages stay out of the chains. At about
9,600 mclk, 300 aclk and 150 pclk flops (estimates) at least 22 chains are
needed. The top has 32 ``scan_in`` and ``scan_out`` pins, and all 32 are
used: 28 chains on mclk, 2 on aclk and 2 on pclk. The trial placement has
11,569 scan flops in chains of 400 to 401 flops on mclk, 118 on aclk and 65 on
pclk. A scan shift simulation through every chain is still to be written.

Power grid and IR budget
========================

The grid uses M1 and M2 rails along the cell rows, M5, M6 and M7 straps,
and a mesh of 1.6 um straps on M8 and M9 at a 21.6 um pitch above the signal
layers. The block's power pins lie on M9, the top layer of its grid. Static drop is held to 3% of each rail (18.9 mV at 0.63 V) at the slow
corner, measured from the block's power pins. Because the chip grid's drop to
those pins adds to it, the block's own grid is designed for 2% (12.6 mV),
leaving 1% to the chip level. The drop analysis takes 1.0 mW for each SRAM
(8 mW in all), an estimate since the macro model is typical-only. The logic's
power is taken from the activity of the read stream of the workload run, and
the feed points are those of the integration notes, section Power.

LPDDR5X facts
=============

The design relies on these facts of Low Power Double Data Rate 5 (LPDDR5),
JESD209-5. The full text of the standard was not available to the project, so
none of them, and none of the section names below, could be checked against
it. Each is stated as the project understands it, and the device datasheet
must confirm it before tape-out.

===========================================  ===============================================
fact                                         JESD209-5 (section as understood)
===========================================  ===============================================
bank-group mode with 4 bank groups of 4      Bank architecture and modes (BG, 8B, 16B)
banks, used at 7,200 MT/s (WCK:CK 4:1)
REFpb in bank-group mode refreshes BGx BAy   Refresh command, per-bank refresh
with BGx+2 BAy, both banks precharged
ACT-1 and ACT-2 form one activate, with      Activate command, tAAD
ACT-2 within tAAD of ACT-1
tRRD and tFAW count REFpb as an activate     Refresh command, per-bank refresh
tCCD_L between CAS of one bank group and     Burst operation in bank-group mode
tCCD_S (2 CK for BL16) between bank groups
a CAS with WCK2CK sync (CAS-WS) starts       WCK2CK synchronization
WCK, and read or write follows after the
WCK lead time
power-down entry and exit (tCSPD, tXP),      Power-down, self-refresh
self-refresh entry and exit (tSR, tXSR),
all banks precharged before SRE
timing figures of the reset set              AC timing tables
at most 8 REFpb may be postponed, and a      Refresh command, refresh postponement
REFpb issued early counts as pulled in
whether postponed REFpb carry across         Self-refresh
self-refresh (the design keeps them, which
is safe either way)
===========================================  ===============================================

The project's CA encoding in the interface manual was not checked against the
command truth table of JESD209-5, which was not available here.

DFI facts
=========

The DFI port follows the DDR PHY Interface (DFI) specification at a 1:1
frequency ratio. The LPDDR5 CA bus is carried on ``dfi_address`` with the
rising-edge half in the low 7 bits and the falling-edge half in the high 7
bits. A frequency change uses the initialization handshake: the controller
raises ``dfi_init_start`` with ``dfi_frequency``, the PHY lowers
``dfi_init_complete``, the controller lowers ``dfi_init_start``, and the PHY
raises ``dfi_init_complete`` when it is ready at the new frequency. Each
channel lowers its own ``dfi_init_start`` once it has seen its own
``dfi_init_complete`` low. A PHY initialization started through
CTRL.phy_init_start uses the same handshake, and a ``dfi_init_complete`` that
is already low when ``dfi_init_start`` rises counts as seen low. These
statements follow public descriptions of DFI 4.0 and 5.1 and were not checked
against the DFI specification's own text or section numbers.

Model checking
==============

The ordering rules are a main job of this block, so the request protocol and
the picker pipeline were model-checked in Murphi (the rumur checker) before the
RTL. ``make model`` runs the checked configurations, and the models, their
sizes, what they leave out and their run times are described in Murphi models
of ordering, the notes kept with the models. The models settled these points,
each written into the sections above:

* Urgency must reach the older entries of the row in the same queue, or an
  urgent request passes an older one on its row.
* Held-for-write marking must cover every read of the row and not only the
  read that the write depends on, or during a drain a younger read passes an
  older one. This needs three entries in the read queue to show.
* The registered pick must be applied to the entry being written, or the new
  entry depends on a slot that has just been freed.
* The refresh request must be qualified by the registered pick like every
  other ready flag, or a pair gets a second REFpb while in refresh. The same
  rule keeps a PRE out of the slot after a CAS to its bank.
* A row hit that cannot issue must not hold its row open. A drain blocked an
  urgent read's hit while that hit blocked the write's precharge, and only the
  ``pre_age`` limit ended the wait.
* During a drain, ACT-1 and PRE must serve only entries that the drain lets
  issue. Otherwise the urgent read's ACT-1 and the write's PRE took turns
  without end.
* A miss that the drain holds back must not count toward ``pre_age``. When it
  did, the overdue flag stopped the CAS of the write that the drain waited
  for, and neither could move.
* A PRE goes to the bank of the oldest waiting miss. Choosing by bank number
  let one bank's precharge wait behind the other bank's traffic.
* An overdue precharge must stop further CAS to its bank, or row hits delay it
  without bound.
* A miss must count toward ``pre_age`` only once the open row has taken a
  CAS. Counted from the ACT-1, a small ``pre_age`` stopped the CAS that the
  row had been opened for, and the same row was activated and precharged
  again without end.
* A rank must pay its refresh debt before SRE in the drain of a frequency
  change, or it enters self-refresh owing more than 4.
* Old requests must not become current again after a second arst_n, and the
  ports stay closed until they have issued. The model holds the epoch while
  old requests remain. The RTL marks every old request stale instead, which
  gives the same outcome at the ports.
* Descriptor credits and completion room must be held at the pick, or the data
  path or completion FIFO overflows.

The refresh debt of release 1.1 was checked with the critical level as built.
The holds act on the pick two cycles after the interval end that brings 7
owed, and the debt is kept through self-refresh. Against a CAS stream with
ACT-1 and PRE to other banks, a critical REFpb waits at most 5 slots in which
its timers allow it. Two of these are the pair's own PRE and REFpb, and three
are taken by a CAS and an ACT-2 before the holds act and by one further ACT-2.
With each set's ``trefipb`` less the timer terms of B as the spacing of
intervals, the debt never passes 7 and the overrun flag is never set at any
operating point from 900 to 200 MHz, at the reset values, and at ``trefipb``
equal to B. The model passes down to B less 4 (91 at the reset delays) and
fails at 90. Without the holds a critical REFpb waits up to 9 slots, and once
a CAS may take every slot the overrun flag is set at the reset values. With
the count of release 1.0, which stops at 8, an owed REFpb is lost. The models
have one rank and no MRW, so the slots of B for MRW-2, the other rank's
refresh commands and the rank's own CAS-WS and WCK stop, and the holds on MRW
and on the other rank's rank commands, rest on the argument in Refresh debt.
