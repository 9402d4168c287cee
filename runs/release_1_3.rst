=====================================
Release 1.3: repairs of release 1.1
=====================================

Release 1.3 repairs ten faults that a fault report gave on release 1.1 (design
review, Faults of release 1.1). Its RTL and test changes are
``eco/release_1_3/rtl.patch`` and ``eco/release_1_3/tests.patch``, applied on
top of release 1.1's patched copy. Release 1.2's patches are not part of it.
Bench runs use ``+period_ns=1.111`` with the simulator's seed 1, as sign-off
runs them, and name the bench's ``+seed`` where it was set (seed 0 is the
sign-off configuration, with no ``+seed``).

The repairs
===========

Each fault was mended where its cause lay, and the same cause was looked for
elsewhere.

===========================  ====================================================================
fault                        repair
===========================  ====================================================================
frequency change hangs (E1)  ``dmc_dfs_ctrl``: one init_start for each channel, lowered at the
                             first low of that channel's init_complete. The CTRL.phy_init_start
                             path had the same fault and takes the same handshake (two flops
                             ``ctrl_seen_low``).
write ACT-1 late (E2)        ``dmc_channel_core``: the drain terms are registered one edge ahead
                             and count the request written at edge 2 (``write_any``). The empty
                             read queue and the high watermark had the same lag.
completion room (E3)         ``dmc_async_fifo`` takes the completions owed to picked CAS commands
                             (``cpl_pending``, from the pick register and the completion port),
                             and the room flag asks for 9 words, since one more CAS can be picked
                             while the flag reaches the picker.
pre_age livelock (E4)        ``dmc_bank_state``: a flag for each bank, set by a CAS and cleared by
                             its ACT-1, starts a miss's wait.
debt past 8 (E5), no idle    ``dmc_rank_tracker``: a rank that is to enter self-refresh pays its
SRE (E6), no refresh with    debt off with urgent priority and enters only while it owes at most
CTRL.start at 0 (E7)         3, where REFpb can gain on the interval (``refresh_gains``); refresh
                             and low power run from the first CTRL.start (``start_seen``).
epoch split capture (E8),    ``dmc_channel``: the edge detector reads the reset through a
two pulses cancel (E9)       synchronizer, the mclk copy of the epoch returns to aclk, and a reset
                             toggles the epoch and the ports take requests only when the copy
                             equals it.
prst_n cut access (E10)      ``dmc_apb_slave``: a raised request is cleared by prst_n only with
                             the mclk domain in reset, and the hold registers load only with a
                             new request.
===========================  ====================================================================

The reference model checks the idle-rank rule and the critical holds with
self-refresh enabled again (E11). The critical flag falls in the slot of the
SRE, so the critical holds need no window. The idle-rank rule leaves out the
wait for an SRE, from ``tsridle`` slots after the rank's last work until the
last slot that the entry can take. With the first form of the rank tracker,
which paid the debt down to 1, the restored check failed in the idle and exit
cases: a rank owed 3 in the ``trfcpb`` before its SRE. The tracker now pays
the debt off, and the check passes.

Two existing checks follow mended rules. test=starvation's overdue-precharge
check expected a PRE by ``tras`` after a row that a refresh had closed was
opened again for hits held by the credits, and now fails a PRE before that
row's first CAS. The refresh-debt case ``swap_debt`` expected 6 owed at the
SRE of a frequency change, and now at most 4.

The testbench's PHY now keeps to the documented handshake: it lowers
init_complete 2 to 20 slots after init_start rises, drawn from the seed, and
holds it low until init_start falls. Release 1.1 hangs at the PHY
initialization of every run with it. The directed cases of the other faults
therefore run on release 1.1 with ``+phy_ignores_fall``, a PHY that does not
wait for the fall, so that each reaches its own fault.

Directed cases (run y17)
========================

``make repair-directed`` builds release 1.1's copy with release 1.3's
testbench and release 1.3's copy, and runs each case alone:

======================  ==========================================================================
case                    first error on release 1.1, seed 1
======================  ==========================================================================
dfs_handshake           PHY register never shows init_complete on both channels
write_act_slot          lone write at 1.111 ns: ACT-1 in slot 5 from edge 0, expected slot 4
completion_room         ch0 RD16 with 7 completion words free: 26 CAS before it, 0 completions
                        taken
pre_age_livelock        ch0 pre_age 0: read to row 0x100 has no CAS by slot 4267, 41 slots after
                        its transfer
debt_after_exit         reset values, change 0: ch0 rank 0 entered self-refresh owing 6 REFpb, at
                        most 4 with a legal set
idle_self_refresh       ch0 rank 1 idle since slot 6977 did not enter self-refresh within 4074
                        slots, 5 owed
refresh_without_start   round 0: ch0 rank 0 owes 2 REFpb and has had none for 437 slots with
                        CTRL.start at 0
epoch_split_capture     ch0 req_ready high with 8 requests of the old epoch still waiting for a CAS
epoch_double_pulse      ch0 req_ready high with 70 requests of the old epoch still waiting for a
                        CAS
prst_cut_access         POLICY2 write cut 4 mclk edges after its request, then CTRL read: read
                        returned 0x00000080
======================  ==========================================================================

Every case passes on release 1.3 at seeds 1 to 4. The script was seen to fail
on a release 1.1 copy that carries release 1.3's rank tracker: it reported
that debt_after_exit, idle_self_refresh and refresh_without_start do not fail
on release 1.1.

Regression (run y18)
====================

The twelve runs of the design's bench, the refresh-debt cases in sequence and
the ten directed cases all pass on release 1.3 at seeds 0 to 3 (92 runs). The
read stream's rate is phase-sensitive in both releases:

=======================  ======  ======  ======  ======  ======  ======  ======  ======  ======
cas_per_kcycle           seed 0  seed 1  seed 2  seed 3  seed 4  seed 5  seed 6  seed 7  seed 8
=======================  ======  ======  ======  ======  ======  ======  ======  ======  ======
release 1.1 (y5)         500     500     500     499     500     499     500     499     500
release 1.3              500     500     499     500     499     500     500     499     500
=======================  ======  ======  ======  ======  ======  ======  ======  ======  ======

The lost slots follow REFpb commands to the stream's pairs, and the repairs
move the phase of the refresh against the stream through the PHY's timing
and the drain terms before the measured window.

Frequency change with the payment (run y19)
============================================

Release 1.3 pays each rank's refresh debt off before the SRE of a frequency
change, and release 1.1 entered self-refresh owing. ``make dfs-payment``
times every change on both releases under release 1.3's testbench with the
patch of ``tests/measure/``, which adds ``+test=dfs_payment``. A change is
timed from the pclk edge that samples the setup phase of its DFS write to the
edge that ends the first DFS read showing the new set with busy clear, in
mclk cycles of the set that it leaves. Each run makes 24 changes round the
900 MHz, 200 MHz and reset sets, so each set is left 8 times, at seeds 1 to
8, in three scenarios: idle ranks with power-down enabled and self-refresh
disabled, the bench's background traffic on both channels, and writes to rank
0 that keep its ordinary refresh off, with the change requested 1 to 48 slots
before the interval end that brings it to 6 owed. Release 1.1 runs with the
PHY that ignores the fall of init_start (design review E1), release 1.3 with
both PHYs. All 72 runs passed in 104 s.

========  ======  ========================  ========================  ====================
scenario  set     release 1.3, mean / max   release 1.1, mean / max   lengthening,
                  (cycles)                  (cycles)                  mean / max
========  ======  ========================  ========================  ====================
idle      200     139 / 208                 74 / 90                   66 / 136
idle      900     690 / 882                 292 / 387                 398 / 576
idle      reset   1,736 / 2,646             225 / 342                 1,511 / 2,448
traffic   200     142 / 208                 71 / 88                   70 / 124
traffic   900     495 / 810                 319 / 378                 176 / 504
traffic   reset   1,531 / 2,574             225 / 342                 1,306 / 2,376
urgent    200     191 / 210                 72 / 90                   119 / 140
urgent    900     872 / 882                 324 / 387                 548 / 576
urgent    reset   2,588 / 2,790             228 / 270                 2,359 / 2,592
========  ======  ========================  ========================  ====================

The lengthening pairs each change of release 1.3 with the same scenario, seed
and change on release 1.1 (64 pairs a row). The two releases carry different
debts into a change (release 1.1 up to 8, release 1.3 up to 6), so a pair's
difference holds that too. The longest change was urgent, seed 1, change 11,
from the reset values to 900 MHz, 21 slots before the interval end::

    Longest change on release 1.3: urgent, seed 1, change 11 from the reset set to the 900 set,
      moment 21: 2790 cycles, 2643 to the last SRE, debt at the request 5,1,3,0
    reset  bound  4074, without tsridle  3674, longest to_sre  2645
    900    bound  2652, without tsridle   852, longest to_sre   701
    200    bound   640, without tsridle   240, longest to_sre   163

Channel 0's rank 0 issued 31 REFpb before its SRE there, since at the reset
values each REFpb gains only 16 slots on the interval. Release 1.3 never
entered self-refresh owing more than 2, and no debt at a request passed 6.
The wait for the last SRE stayed within the idle-rank bound of the
specification (Low power) less ``tsridle``, which a drain does not wait for,
at every set. The PHY option moved the mean lengthening by at most 50 cycles,
within the spread between seeds.

The script fails when a run does not end with BENCH PASS, when a line does not
parse or when a run makes no change. It was seen to fail on a copy of the patch
that printed a malformed line (every run passed, the script exited 1 naming
the unparsable lines) and on a copy that cut each run short (48 of 72 without
a verdict). Not measured: the 800, 688, 533, 400 and 267 MHz points, a debt of
7 at a request, changes with self-refresh enabled or a rank already in
self-refresh, back-to-back changes, and the retune time of a real PHY, which
adds alike to both releases.

Layout (run n4)
===============

Release 1.3 is laid out anew by the release's flow on release 1.1's outline,
as the flow variant ``release_1_3`` with release 1.2's two settings: 30 mclk
chains with one each for aclk and pclk, and the clock balance that pads no tap
past the latest one (``make release-1-3-final``, 10 minutes at 6 threads after
synthesis). Its sign-off configuration freezes release 1.1's ports, pin shapes,
pin order and outline, and its goals were set from the synthesis before the
sign-off run: at most 97,000 cells, setup at SS no worse than release 1.1's
+20.0 ps, and power at most 35.5 mW.

Synthesis estimated mclk missed by 1 ps before layout, with 95,887 cells and
14,425 registers (release 1.1: 93,873 and 14,335). The first layout of the
final RTL was kept. Sign-off's slack, electrical and frozen checks on it:

::

    PASS  frozen       4 of 4 items passed, 242 s
    PASS  electrical   13 of 13 items passed, 496 s
    PASS  slack        45 of 45 items passed, 497 s
    figures: period_ns=1.111 setup_slack_ns=0.086626 hold_slack_ns=0.010314

The router left no violation. The project's own checks on n4's database,
with the slow-corner parasitics of sign-off's run s12 (run s14's gave the same figures):

::

    all mclk flops 13967 min_ps 303.8 mean_ps 320.6 max_ps 332.7 skew_ps 28.9 PASS
    gating_share PASS: 12530 of 13967 mclk flops behind a regional gate, 89.7% (at least 85%)
    vt_share PASS: SLVT 3.0% of 111347 cells (at most 32%)
    utilization PASS: 59.0% of the core at stage routed (55 to 64 after the clock tree)
    SCAN FLUSH PASS: 32 chains, 14259 flops, 2400 shifts
    PASS utilization: 56.3% of the core (56 +- 1), die 137.32 x 206.01 um
    check_floorplan: 0 failed

The reset check passed on the patched RTL from an unknown and two random
starts at 1.111 and 5 ns and on the synthesized netlist from an unknown start
at both periods, and its spoiled case failed. Each spoiled case of the
floorplan check was refused. The highest insertion below each ungated tap is
NE 332.7, NW 327.9, SE 325.3 and SW 324.8 ps, against release 1.1's 335.4,
338.0, 334.0 and 345.1 ps.

.. image:: images/release_1_3_floorplan.png
   :width: 280
   :alt: release 1.3's floorplan

Sign-off (runs s12 to s14)
==========================

Run s12 wrote release 1.3's figures to ``runs/signoff.csv`` (``--record``).
Its design check refused the first form of the split-capture case, whose
forces reached inside the design from the design's own bench, and its mutant
check could not build the extra bench, because the mutant netlists are flat
and lack the RTL names that the forces use. The forces now build only in
``make repair-directed`` (``EPOCH_FORCE``), and the case left the extra
bench. Every other check passed.

Run s13, with the release bars, passed 29 checks and failed mutants: the
design's own twelve runs caught 25 of 30 mutants of all modules (83.3%,
against 85%) and 15 of 20 of control logic (75.0%). Three survivors were
reached by directed cases that only the extra bench runs, which a release run
does not count, and they got better tests in the twelve runs (run record,
Regression): mutant 6 drops the arriving write from the high watermark
(test=latency now ends with the write probes), mutant 17 keeps read entry
16's miss out of its bank's miss flag (the overdue-precharge sweep of
test=starvation runs with refresh off, since a refresh between rounds closed
the bank and the reopened row then held its miss without a CAS), and mutant
106 loads the APB hold registers in every cycle (test=apb ends with the
accesses cut by prst_n). Each was seen to fail on a copy of the RTL with the
mutant's change and to pass on release 1.3 at seeds 0 to 3.

Run s14, with the release bars on the same layout, signed release 1.3 off:

::

    PASS  mutants      2 of 2 items passed, 1752 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_cas_per_kcycle=500 bench_cas_both_ranks=491 bench_cas_pair_avoided=499
      bench_idle_act_latency=5 synth_cells=95879 ... power_mw=33.176 period_ns=1.111
      setup_slack_ns=0.086626 hold_slack_ns=0.010314
    SIGNOFF PASS dmc_sched-eco-1-3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutants 5, 15 and 26 of all modules and 93, 95, 99 and 103 of control logic
survived (27 of 30 and 16 of 20 caught). The bench's latency figure is 5,
where it was 4 on release 1.1: in test=latency a WCK stop of rank 0 took the
pick of edge 3 ahead of an idle-bank ACT-1 of rank 1, the case of design
review D3, which the figure does not leave out. With the PHY timing of
release 1.1's bench (``+phy_ignores_fall``) the same run gives 4, so the PHY's
answer moved the WCK stop onto that pick.

==============================  ==========  ==========  ==========
figure                          s12         s13         s14
==============================  ==========  ==========  ==========
checks passed                   28          29          30
mutants, all / control          not built   25 / 15     27 / 16
setup, SS (ps)                  +86.6       +86.6       +86.6
hold, FF (ps)                   +10.3       +10.3       +10.3
power (mW)                      33.2        33.2        33.2
IR drop, VDD / VSS              2.75% /     2.75% /     2.75% /
                                2.38%       2.38%       2.38%
coverage, lines / branches      99.5% /     99.5% /     99.5% /
                                98.0%       98.0%       98.0%
==============================  ==========  ==========  ==========

Mutant 95 loads the request register's epoch at every edge. The k-induction
proof that release 1.2 wrote for the same edit passes on release 1.3's
channel core in 18 s, and fails as it should on a copy with the epoch
inverted (``make release-1-3-proofs``). Mutants 93, 99 and 103 were not
proved.

Whole sign-off from a clean checkout (run s15)
==============================================

``make signoff`` ran on a clean clone of commit 47c6cf6 with an empty build
folder, placed beside the project's lock so that each run compared it. It
built release 1.0 from synthesis to GDS and signed it off, laid release 1.1's
ECO on that layout and signed it off, laid release 1.3 out anew and signed it
off, ran the project's own checks on each layout and wrote and read back
release 1.3's views. Every step passed, and make ended with status 0 after
7,013 s (1 hour 57 minutes)::

    SIGNOFF PASS dmc_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dmc_sched-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dmc_sched-eco-1-3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    all mclk flops 13967 min_ps 303.8 mean_ps 320.6 max_ps 332.7 skew_ps 28.9 PASS
    SCAN FLUSH PASS: 32 chains, 14259 flops, 2400 shifts
    views-check PASS: abstract and dmc_sched_func_slow.lib agree with the layout

===========================  ==============  ==============  ==============
figure                       release 1.0     release 1.1     release 1.3
===========================  ==============  ==============  ==============
setup, SS, func              +73.7 ps        +20.0 ps        +86.6 ps
hold, FF                     +12.3 ps        +10.9 ps        +10.3 ps
power, read stream, SS       33.2 mW         34.0 mW         33.2 mW
IR drop, VDD / VSS           2.69% / 2.39%   2.71% / 2.43%   2.75% / 2.38%
cells after synthesis        94,347          93,865          95,879
mutants, design's own bench  90.0% / 80.0%   90.0% / 80.0%   90.0% / 80.0%
clock skew, all mclk flops   25.7 ps         27.9 ps         28.9 ps
gated share                  89.9%           89.8%           89.7%
utilization, routed          58.8%           59.9%           59.0%
scan flush                   32 chains,      32 chains,      32 chains,
                             14,161 flops    14,177 flops    14,259 flops
===========================  ==============  ==============  ==============

These equal runs s11 (releases 1.0 and 1.1) and s14 (release 1.3). Release
1.3's routed DEF equals n4's, and its views equal those that n4's layout gave
except for the creation dates in the GDS records. The run used the default
bars, not ``--release``, since the release bars of each release were met in
runs s4, s10 and s14.

CI (runs x16 to x18)
====================

``.ci/run`` on a clean clone of commit d7d571e with an empty HOME, alone on
the machine:

::

    ci: eco-1-3-bench      passed        1      288      568
    ci: eco-1-3-coverage   passed        1      343     1288
    ci: eco-1-3-mutants    passed        1      576     2784
    ci: repair-directed    passed        1       26       69
    ci: early              passed      201      334      984
    ci: wall time 577 s, load average 4.70 10.70 10.50 at the end
    23 passed, 0 failed, 0 skipped

Run x17, on a clean clone of commit 5808a7c with the proof of mutant 95 as a
step of its own, passed 24 of 24 steps in 491 s.

Release 1.3's testbench, coverage and mutants replace release 1.1's and
release 1.2's in CI, and the directed cases of the repairs and the proof of
mutant 95 join release 1.1's refresh-debt cases.

CI's layout steps then moved from release 1.0's sources to release 1.3's flow
variant: synthesis, floorplan, placement and the tree, and the placed-design
check, placed timing, equivalence of the placed netlist, ``signoff --early``
with release 1.3's configuration, the target reports, scan flush, clock report
and reset checks, each with its spoiled case. A trial from a clean clone,
beside the first minutes of another run, passed 24 of 24 steps in 617 s. Run
x18, on a clean clone of commit 47c098c with an empty HOME, alone::

    ci: place              passed       42      126      203
    ci: equivalence-place  passed      168      275      567
    ci: early              passed      168      298      881
    ci: eco-1-3-mutants    passed        0      514     2497
    ci: wall time 514 s, load average 5.20 10.41 9.45 at the end
    24 passed, 0 failed, 0 skipped

The placed release 1.3 gave +20.9 ps of setup at placement with ideal clocks,
56.3% utilization and 32 chains of 14,259 flops in the scan flush.

Views
=====

``make release-1-3-views`` wrote the hand-off views of n4's layout and read
them back: the abstract and both functional models agree with the layout, and
every loaded net has parasitics. The views' SPEF was extracted from the routed
database with the platform's rules, because the script takes sign-off's
parasitics only when sign-off's exported netlist equals the flow's, and run
s14's export declares 31 more ``scan_out`` wires. The rules hold one model, so
the extraction is the one that sign-off's parasitics check read.
