==================================
Release 1.2: the activate deadline
==================================

Release 1.2 changes the class decision so that a request to an idle bank of a
synced rank has its ACT-1 on DFI by edge 6 (specification, Activate deadline),
and the ordinary refresh so that it waits for an empty ingress pipeline. Its
RTL and test changes are ``eco/release_1_2/rtl.patch`` and
``eco/release_1_2/tests.patch``, applied on top of release 1.1's patched copy.
These runs decided the change. Bench runs use ``+period_ns=1.111`` with the
simulator's seed 1, as sign-off runs them, and name the bench's ``+seed``
where it was set.

Paths before the patch (run y1)
===============================

Before the RTL was written, release 1.1's layout was timed at SS with
sign-off's parasitics of run e17 (``report_checks`` to the picker's and the
pick replicas' registers and to the queue flags). The worst picker loop
endpoint, a pick replica, had 42.4 ps of slack, the picker's own replicas
45.8 ps and the class pick 47.8 ps. The worst mclk paths of the block are
queue flag D paths through release 1.1's ECO cells:

::

    u_ch1.u_core.u_read_queue.cas_flag[11]$_SDFF_PP0_/D     19.99 (MET)
    u_ch1.u_core.u_read_queue.cas_flag[10]$_SDFF_PP0_/D     31.05 (MET)
    u_ch1.u_core.u_write_queue.act_flag[1]$_SDFF_PP0_/D     31.10 (MET)
    u_ch0.u_core.u_write_queue.act_flag[22]$_SDFF_PP0_/D    31.22 (MET)

So the change was kept out of the flag D paths except for one term of each
ACT-1 flag, and out of the picker, whose inputs it gates.

The first rule and the rate (runs y2 to y4)
===========================================

The first RTL (y2) let a ready ACT-1 of any entry that found its bank
precharged go ahead of CAS at every pick. The read stream of test=workload
fell from 500 to 486 CAS per 1,000 cycles, because every such ACT-1 in a CAS
slot moves the CAS stream by half a slot. Limiting the entries to those whose
bank no other entry waits for (y3) gave 499: the stream's queue holds those
requests long before their turn, so few of them are idle, but some were. The
rule then became the deadline of the specification (y4): a CAS is held only at
the pick of edge 5, and at edge 4 only against the ACT-2 of another entry.
That gave 500 at seeds 2 to 5 and 499 at sign-off's configuration. Release
1.1 itself gives 499 at seeds 3, 5 and 7 (y5).

The lost slots of y4 and y5 were traced (y6) to refresh, not to the deadline:
no hold of the deadline acted inside the window. Behind full queues an
ordinary refresh started on a pair that looked idle only because an urgent
refresh's backlog held the waiting entries, so two backlogs stacked. In 17
events of 13 runs of both releases an urgent REFpb (6 owed) was followed 118
to 158 cycles later by an ordinary REFpb of the next pair. The ordinary
refresh now waits until the ingress FIFO and the pipeline are empty, and skips
a pair with waiting entries:

==============================  =========================  =========================
configuration                   release 1.2 before y6      release 1.2 after y6
==============================  =========================  =========================
sign-off, cas_per_kcycle        499                        500
seeds 1 to 12                   499 at 5, 12               500 at every seed
cas_both_ranks                  491                        490 and 491
cas_pair_avoided                497 to 500                 499 and 500
==============================  =========================  =========================

Depths 23 and 24 give 500 at nine configurations with the change, and 22
gives 499 (y6).

Holds past edge 5 and the rate (runs y7 and y8)
===============================================

The review (design review, A1) showed that an entry kept past edge 5 by a
rule of the DRAM lost its priority. With one such entry held and its holds
including CAS (y7), the read stream gave 499, 499, 498, 498 and 499 at seeds
1 to 5: every slot taken from a CAS moves the stream. Without the CAS hold
(y8) it gives 500 at every seed from 1 to 8 and at the sign-off
configuration. So the latency of an entry held by the DRAM and the rate
cannot both be kept: release 1.2 keeps the rate, and such an entry waits up
to one slot for a CAS after its rule ends.

A hold of the request register's rank at the pick of edge 2 (y9) needed the
idle-bank lookup inside the picker loop (run e2 below) and, made unconditional,
held the rank's urgent refresh behind every request: the read stream fell to
425. It was taken out, and a REFpb picked at edges 1 and 2 is a listed miss.

The measure (runs y10 to y12)
=============================

The latency figure now follows every request to an idle bank of a synced rank
in every run, from its ingress FIFO read, which the reference model derives
from the ports. A scratch copy compared that read with the design's own pop
over the twelve runs of both releases at four seeds (y10): of 700,733
reads all but 46 agreed, and those 46 were reads at an mclk edge followed
within 453 ps by ``mrst_n``, which the bench sees only after the reset. Each late
ACT-1 is classified by the holds of the specification's table and their
bounds.

The twelve runs at the sign-off configuration, release 1.1 and release 1.2
with the same test patch (y11, y12):

=======================================  ===============  ===============
counted requests of the twelve runs      release 1.1      release 1.2
=======================================  ===============  ===============
counted                                  3,715            4,142
ACT-1 by edge 6                          936              1,897
held by a rule of the DRAM or critical   568              724
listed misses                            1,644            1,452
beyond every bound                       559              67
worst figure of a run                    2,958            264
=======================================  ===============  ===============

Release 1.1's latency run fails its own probes. Release 1.2 at seeds 2 to 4
has 82, 62 and 73 requests beyond their bounds. Of the 284 over the four
seeds, 274 come one to three slots after the bound of a rule of the DRAM,
where more than one entry waits past edge 5 and only one keeps its priority,
or where a CAS takes the slot after the rule ends, and 10 are a REFpb of the
rank picked in a slot that nothing held. The listed misses
are mostly ACT-1 commands of other entries in bursts of idle-bank requests
(after self-refresh exit, a frequency change, or the random streams), which
no order of the command bus can serve within six cycles each.

Holds for the other entries of a burst (runs y15 and y16)
=========================================================

Each of the 284 requests beyond their bounds at the sign-off configuration
and seeds 2 to 4 was traced in a scratch copy that adds only prints: the
measure's record of each slot after the request's rule ended, joined with a
trace of the deadline's stages (y15). The bound recomputed from the trace
equals the measure's in all 284. They split by what took their slots:

=====================================================  =====  =====  =====  =====  =====  =====
cause                                                  sign.  s2     s3     s4     all    worst
=====================================================  =====  =====  =====  =====  =====  =====
entry not followed, slot to a CAS-WS or urgent         15     18     17     18     68     266
refresh of its own rank
entry not followed, slot to a command of the other     3      3      2      2      10     27
rank
held entry, ready, slot to a CAS                       23     21     8      17     69     169
entry not followed, slots to CAS and ACT-2 only        24     36     33     34     127    244
REFpb of its rank after its window                     2      4      2      2      10     43
=====================================================  =====  =====  =====  =====  =====  =====

In every case but those of the held entry, the entry had left the last
stage while the held register was busy, and such an entry is followed no
further. Of the first kind, 60 of 68 are the burst after a self-refresh
exit, a reset or a frequency change (CAS-WS of rank 0, then of rank 1), and
each run's worst figure is one of them. The REFpb cases were urgent refresh
of another pair of the entry's rank.

Six changes were tried, none in the picker, each measured on the twelve runs
at the four configurations and on test=workload at seeds 1 to 8:

===================================================  ============  =====  ===================  =================
change                                               beyond        worst  tests                rate
===================================================  ============  =====  ===================  =================
release 1.2 before y15                               67/82/62/73   266    12 of 12             500
a second held entry                                  54/79/64/59   292    12 of 12             500
every ready fresh entry holds rank commands of both  44/47/46/42   220    test=backpressure    500
ranks and urgent refresh                                                  fails at every seed
fresh entries hold rank commands of their own rank   53/52/62/63   209    12 of 12             500
the same and urgent refresh of both ranks (kept)     48/51/60/59   209    12 of 12             500
the kept change with a second held entry             35/64/61/57   280    12 of 12             500
the kept change, held whether ready or not           52/49/62/57   283    12 of 12             500
===================================================  ============  =====  ===================  =================

"beyond" is the count of requests beyond their bounds at the sign-off
configuration and seeds 2 to 4, and "worst" the highest of the four worst
figures. A second held entry only moves the miss to the third entry of a
burst. Holding the other rank's rank commands removes every case of the
first, second and fifth kinds, but then test=backpressure sends 29 CAS with
the completion port stalled, one more than its limit: the last CAS goes out
with 7 completion words free, against the 8 that the interface manual
requires. The room flag reaches the pick through three registers, and the
releases keep 8 free there only by the order of their commands (design
review, A15). The kept change removes every case of the first and fifth
kinds but the 8 of that test's completion-room case, which a CAS-WS of the
other rank takes, and the directed cases give the same results as in y13.
At seeds 5 to 8 it leaves 54, 49, 46 and 54 against release 1.2's 79, 67,
75 and 77, with one REFpb case, of an entry waiting for ``trfcpb`` of its
own pair, and one MRW inside a window (design review, M4). It adds two
registers and about 124 gates to each channel's deadline module (a
synthesis estimate of the module alone).

Sign-off's own testbench run of the kept change, in its own simulator build,
gives 53 requests beyond their bounds at the sign-off configuration, the
worst at 205 cycles, with 1,451 listed misses and 1,904 of 4,131 requests on
time, where the scratch build gave 48. Its rate figures are 500 for the read
stream, 490 over both ranks and 500 avoiding one pair, and every test and
coverage item passed.

The rest are CAS slots: 196 of the 284, 176 of them one slot late, most as
CAS, ACT-2, CAS after the rule ends. The read stream puts exactly 5,000 CAS
a channel into the 10,000-cycle window of test=workload, one every second
slot, so each CAS that is held moves the rest of the stream by a slot, and
there is no idle slot to win it back. With the kept change and the held
entry also holding CAS past edge 5 (y16), 0 to 5 CAS a channel were held in
the window, and the rate fell to 499 at the sign-off configuration and at
seeds 1, 6 and 8, while the requests beyond their bounds fell to 21, 25,
23 and 19, not to none, and test=latency failed at all four. Release 1.2
keeps the rate, and these stay misses.

Directed cases (run y13)
========================

``scripts/deadline_directed.sh`` builds release 1.1 and release 1.2 with the
test patch and runs each case of the activate deadline alone, on release 1.1
at seed 1 and on release 1.2 at seeds 1 to 4, and the sequence. Every fault
case fails on release 1.1 (``rank_command``, ``wck_sync``, ``back_to_back``,
``urgent_refresh``, ``ready_at_deadline``, ``urgent_younger``,
``refresh_edges``, ``powerdown_refresh``) and passes on release 1.2, and the
checks (``cas_stream``, ``powerdown_exit``, ``frequency_change``,
``critical_refresh``) pass on both. ``trrd_switch`` and ``three_requests``
fail on both releases and are listed misses of release 1.2 (design review,
A1 and A7). The script took 19 s on four threads.

Model check against the final RTL (run y14)
===========================================

The Murphi models of the activate deadline were brought to the final RTL.
Every deadline configuration passes at each set's timings (39,243 states in
4 s at the reset values, two fresh entries in 241 s), and release 1.1's
picker fails them with the D3 sequence in another order (WCK stop of rank 1,
RD16 of rank 0, CAS-WS of rank 1, ACT-1 at edge 7). The checker found that an
ordinary refresh armed on a pair with a waiting entry blocked that entry's
ACT-1 until the refresh turned urgent, about 2,190 slots at 900 MHz, since
the arming did not check for waiting entries while the REFpb did. The arming
now checks them too (design review, M5). ``picker_stream_quiet`` failed its
urgent-refresh limit of 6, since the window held an urgent REFpb of the
entry's own pair, which blocked the entry anyway; that hold was taken out.
The picker pipeline configurations were stopped before they finished and are
not counted as passes (model notes).

Layout
======

The stage of release 1.1 was made to stack: release 1.2's copy is synthesized
with the release's operator choices and with the new module kept whole at its
ports, so that its outputs are nets of the flat netlist, and the netlist
patch places gates on the picker's registered inputs first
(``eco/release_1_2/rewire.json``). The SAT sweep then finds no picker register
changed: only the 100 ACT-1 flag D pins of the queues and the ranks' refresh
pins differ, and the picker keeps release 1.1's cells. Release 1.1's patch,
rerun with the changed scripts, is byte-identical to its own. The new
registers join leaf clock nets of registers of their own module, at most two
to a net, and the scan chains of their peers. The runs of the stage are
numbered apart from release 1.1's:

=====  ===============================================  ==========================================================
run    what ran                                         result
=====  ===============================================  ==========================================================
e1     first patch (3,087 cells, 266 registers)         global routing stopped at 22,087 tracks of overflow: the
                                                        new cells sat at the mean place of their inputs, 178 in
                                                        one 10 um bin over the write queue
d1-d6  copies of the stage spreading the new cells      densities 0.60 to 0.70 and padding of 2 to 4 sites took
                                                        overflow to 2,920 to 4,180 tracks; no release cell
                                                        moved. Setup -267 to -278 ps at placement, through the
                                                        idle-bank lookup that the hold at edge 2 put in front
                                                        of the picker
e2     stage and route, hold at edge 2                  -388.6 ps at global routing; routed with 2,383
                                                        violations and 645 shorts, not usable
e3     hold from edge 3 only                            -72.1 ps at global routing, through the compare of the
                                                        pick register in the picker's cycle; route stopped
e4     decode registered with the stages (4,196         -22.6 ps and hold +0.70 ps at global routing, 3,346
       cells, 354 registers)                            tracks of overflow; detailed routing left 4,357
                                                        violations and 827 shorts after eight rounds
e5     final RTL (4,097 cells, 358 registers)           +13.6 ps at placement; -11.3 ps setup and -0.6 ps hold
                                                        at global routing, on a queue flag path
                                                        (``write_queue.valid[7]`` to ``read_queue.cas_flag[18]``);
                                                        46 release cells on failing paths may take a faster
                                                        threshold
e5r    routing of e5 in eight rounds                    19,645, 13,067, 8,025, 5,551, 4,359, 2,332, 2,024 and
                                                        1,720 violations, releasing 12,270 held wires; the
                                                        resizing stage stopped at extraction on 430 faults of
                                                        the layout (RCX-0577)
=====  ===============================================  ==========================================================

With the final RTL the patch changes 120 register pins (100 ACT-1 flag D
pins and the ranks' refresh pins) with 4,097 logic cells, 16 of them the
gates of the picker's inputs, against release 1.1's 320 pins and 4,169 cells,
and leaves 1,446 release cells without loads. It adds 358 registers against
release 1.1's 16: a fresh and a behind bit per queue entry (200), a mark per
bank (64), the ingress work flags (2), a request bit that synthesis had
dropped (2) and the deadline's stages (90). The write queue's ACT-1 flag cone
is copied whole for each entry, about 1,400 cells: a fresh write takes the
rank readiness without the drain term, so no net of the release computes its
per-entry term. Those cells also make the congestion.

With them the longest scan chain holds 507 flops against 499, since the 28
mclk chains cannot hold about 14,170 flops at 500 each. The clock insertion
per tap, measured by the clock report with the flow's own parasitics on e4's
routed database (not sign-off's), rose at the north-west ungated tap from
333.8 to 365.3 ps and at the south-west from 338.0 to 357.5 ps, against the
limit of 350 ps, and skew over all mclk flops from 23.0 to 50.3 ps: the
spreading of the new cells moved registers away from their peers' leaf nets.
No layout of release 1.2 is clean yet, so none was signed off.

Laid out anew (runs n1 to n3)
=============================

Two attempts of the stage, each read from its paths, missed setup at SS with
the release's cells held: e4 by 22.6 ps and e5 by 11.3 ps at global routing.
Neither could be routed either, since the new cells fill the write queues'
rows that the release had already filled. Release 1.2's patched copy was
therefore laid out anew (``make release-1-2-final``) by the release's own
synthesis, floorplan, pin, grid, scan and clock scripts on the same outline,
as the flow variant ``release_1_2``. Two settings differ from release 1.0.
The 14,243 mclk flops need more than the 28 chains of 500 that release 1.0
gave them, so aclk and pclk now take one chain each and mclk takes 30
(``SCAN_CHAINS``). The clock balance pads no tap past the latest one
(``CLOCK_PAD_BELOW_LATEST``, run n2). Its sign-off configuration keeps
release 1.1's ports, pin shapes, pin order and outline frozen.

Run n1 took 5 minutes 35 seconds at 8 threads from synthesis to GDS.
Synthesis gave 96,632 cells and 14,693 registers (release 1.0: 94,355 and
14,319) and an estimate of -87.6 ps against release 1.0's -47.0 ps, on an
ACT-1 flag path from a bank's pick register. Repair met setup after the tree
and at global routing, where 339 gcell edges stood over their adjusted
capacity by 343 tracks, all with free tracks (release 1.0: 195). Detailed
routing ended with no violation. Sign-off's slack and electrical checks
passed (setup +81.2 ps, hold +13.8 ps), but the clock report failed::

    region u_ch0.u_core.u_queue_gate.u_icg flops 3919 min_ps 338.2 mean_ps 343.3 max_ps 352.1 skew_ps 13.9 gate_ps 156.2 FAIL
    clock_report FAIL: 2 of 12 groups over 350.0 ps insertion or 80.0 ps skew

The balance had found that gate 9.8 ps earlier than the latest tap, more
than half a buffer, and padded it to 7.7 ps later than that tap, so its
region became the latest by a buffer's delay. In run n2 a tap is padded only
while a whole buffer still leaves it early. Release 1.0's flow does not set
this, and is unchanged.

=================================  ====================  ====================
figure                             n1                    n2
=================================  ====================  ====================
setup, SS (sign-off)               +81.2 ps              +82.3 ps
hold, FF, both modes (sign-off)    +13.8 ps              +14.2 ps
highest mclk insertion, SS         352.1 ps (fail)       340.8 ps
skew over all mclk flops           25.0 ps               25.4 ps
clock report                       fail                  pass
=================================  ====================  ====================

The own checks on n2's routed layout all passed::

    clock_report PASS: 12 groups within 350.0 ps insertion and 80.0 ps skew
    gating_share PASS: 12666 of 14243 mclk flops behind a regional gate, 88.9% (at least 85%)
    vt_share PASS: SLVT 4.3% of 114605 cells (at most 32%)
    utilization PASS: 60.0% of the core at stage routed (55 to 64 after the clock tree)
    SCAN FLUSH PASS: 32 chains, 14535 flops, 2445 shifts

The longest chain holds 473 flops. The reset check passed on the patched RTL
from the three starts at both periods and on the synthesized netlist, and its
spoiled case failed. The floorplan check passes every item on n2's placed
design but utilization, 57.2% against 56 +- 1, since the outline is release
1.1's.

Run n3 is the same flow on the RTL of run y15, in 5 minutes 32 seconds:
94,613 cells and 14,697 registers after synthesis, 191 gcell edges over
their adjusted capacity by 191 tracks at global routing, no violation after
detailed routing. Sign-off's slack, electrical and frozen checks passed with
+69.7 ps of setup at SS and +11.7 ps of hold at FF, and every own check
passed again::

    all mclk flops 14247 min_ps 310.3 mean_ps 320.5 max_ps 331.8 skew_ps 21.5 PASS
    gating_share PASS: 12666 of 14247 mclk flops behind a regional gate, 88.9% (at least 85%)
    vt_share PASS: SLVT 3.0% of 111526 cells (at most 32%)
    utilization PASS: 59.2% of the core at stage routed (55 to 64 after the clock tree)
    SCAN FLUSH PASS: 32 chains, 14539 flops, 2445 shifts

The highest insertion below each ungated tap, with sign-off's SS parasitics
of each layout:

==================  ===============================  ==========  ==========
ungated tap         release 1.1 (run s10's layout)   n2          n3
==================  ===============================  ==========  ==========
north-east          335.4 ps                         326.9 ps    324.0 ps
north-west          338.0 ps                         337.8 ps    321.1 ps
south-east          334.0 ps                         325.8 ps    315.2 ps
south-west          345.1 ps                         323.4 ps    324.2 ps
==================  ===============================  ==========  ==========

What the stage's smaller cut and the resizing gained is therefore only what
the stage attempts show. The SAT sweep cut release 1.2's patch at 120
register pins against release 1.1's 320, but its 4,097 logic cells were
about as many as release 1.1's 4,169, because the write queue's fresh-entry
cone had to be copied whole. The threshold swap of 46 release cells on the
failing paths was never applied, since no attempt routed clean. Laid out
anew (run n3), release 1.2 has +69.7 ps of setup at SS against release
1.1's +20.0 ps and release 1.0's +73.7 ps.

.. image:: images/release_1_2_floorplan.png
   :width: 240
   :alt: release 1.2 laid out anew, run n2

The picture shows run n2's DEF without its wiring, drawn by ``make picture
LAYOUT=build/flow/results/asap7/dmc_sched/release_1_2/6_final.def``, in
the colours of the README's picture. No cell is orange, since no cell was
added by a patch.

Run s11: ``make signoff`` from a clean checkout
===============================================

Run s11 is ``make signoff SIGNOFF_FLAGS=--release ECO_1_2_SIGNOFF_FLAGS=--record``
on a fresh clone of commit d1ddedc with the locked limits beside it and an
empty ``build``, at 14 sign-off threads and 8 flow threads, beside other
jobs. It rebuilt release 1.0 from synthesis to GDS and signed it off, laid
release 1.1's ECO on it and signed that off, both with their release bars,
and ran the own checks of both, which all passed::

  SIGNOFF PASS dmc_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dmc_sched-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  eco netlist check PASS: 15334 register, macro and output pins compared, 0 differ, 0 missing

Every figure of both equals runs s4 and s10, and release 1.1's frozen table
equals the committed one, so the changed ECO scripts and the flow variants
left both layouts as they were. It then laid out release 1.2 (the same
netlist as run n3) and ran its sign-off. These checks passed before the run
was lost, about 56 minutes into that sign-off, when the machine ran short of
memory with a CI run started beside it and the session's shell, which held
the run, was restarted::

  PASS  lock  placement  design  size  grid  structure  macros  crossings  equiv
  PASS  bench  coverage  frozen  lvs  electrical  parasitics  slack  corners  drc

Release 1.2's rtl, gatesim, mutants, power, ir, routing, exceptions,
clocks, constrained, sdc, goals and record checks, its own checks and its
views did not run in s11. The own checks had passed on n3's identical
layout (Laid out anew), and its mutants, bench and coverage in the
sign-off run of y15. The goals would fail on the pending latency item. Its
figures were therefore not recorded, and the views of release 1.2 were
not written.

CI (runs x12 and x13)
=====================

CI took release 1.2's copy in beside release 1.1's: lock, design, testbench
and coverage with the regional-gate checker as its extra bench, the directed
deadline cases and the proof of mutant 94. From a clean clone of db4bbc3 with
an empty HOME and nothing else running, 23 of 23 steps passed in 1,641 s
(x12): release 1.2's testbench and coverage, in one sign-off run at four
threads, took 1,639 s and 4,160 processor-seconds, most of it in the two
builds. As two runs side by side at five threads each, from a clean clone of
b463acb, 24 of 24 steps passed in 1,306 s (x13):

::

    ci: eco-1-2-bench      passed        1      939     1459
    ci: eco-1-2-coverage   passed        1     1070     3296
    ci: eco-mutants        passed        1     1070     3926
    ci: early              passed      373      933     2098
    ci: wall time 1306 s, load average 1.58 10.03 14.91 at the end
    24 passed, 0 failed, 0 skipped

That is over the aim of 20 minutes: the steps took 252 processor-minutes on 15
cores, and no test was dropped.

With the kept change of y15 and the flow variants, CI from a clean clone of
bcf4dad with an empty HOME passed 24 of 24 steps in 1,195 s (x15), beside a
sign-off run of release 1.2's power and IR drop at four threads. Its longest
steps were the mutants of release 1.1's copy (1,081 s), release 1.2's
coverage (982 s) and testbench (893 s) and ``signoff --early`` (844 s). An
earlier CI run from the same commit (x14) was lost with run s11 after 9 steps
had passed, since the two together ran the machine short of memory.
