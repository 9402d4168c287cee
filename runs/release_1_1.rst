Sign-off of release 1.0 and release 1.1
=======================================

One ``make signoff`` from a fresh clone of commit 1aacd5b rebuilt release 1.0
from synthesis to GDS, signed it off with the release bars (run s5), ran its
own checks, then built the ECO of release 1.1 on that layout, signed it off
with ``--record`` (run s6), ran the ECO's own checks and wrote the hand-off
views of the ECO layout. It took 142 minutes on a machine shared with other
jobs (load average 12 to 15). An earlier start of the same clone, with
``--release --record`` for both, stopped at once, since a release run and a
recording run must be separate (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). Its flow results
stayed in the build folder and served the second start.

=====  =============  ==============  ==============================================
run    level          options         verdict
=====  =============  ==============  ==============================================
s5     release 1.0    ``--release``   SIGNOFF PASS: 29 passed, frozen, antenna,
                                      rebuilt, levels and faults not applicable
s6     release 1.1    ``--record``    SIGNOFF FAIL: 28 passed, goals failed on
                                      nets_rerouted; record written
=====  =============  ==============  ==============================================

Release 1.0's layout is the release's: its DEF has the checksum of the one
built at the start of this work from the release scripts, and every figure of
s5 equals the record of run s4 (``PASS record 19 of 19 items passed``). The
query of the regional gates in the trunk script left it unchanged.

Run s6 passed every check that judges the design, the frozen check among
them, and failed one of its own goals::

  PASS  frozen       7 of 7 items passed, 571 s
        note: placement: frozen.except allows 2812 changes
        note: clock_tree: frozen.except allows 12 changes
  PASS  slack        45 of 45 items passed, 1347 s
  FAIL  goals        7 of 8 items passed, 0 s
        fail nets_rerouted: 17706 (at most 12000)
  SIGNOFF FAIL dmc_sched-eco (not signed off): 28 passed; failed: goals

The goal was set from the patch before the run. The stage had rerouted the
7,755 nets that the patch and its repair touched. A comparison of the two
DEFs gives 10,165 existing nets whose wiring changed and 5,176 new ones, so
the router moved some 5,000 neighbouring nets while it closed the route. The
miss stands in ``signoff/pending``.

==============================  ===================  ===================
figure                          release 1.0 (s5)     release 1.1 (s6)
==============================  ===================  ===================
cells after synthesis           94,347               94,101
cells routed                    111,806              114,170
cells added, removed            none                 5,176, 2,812
cells moved, resized            none                 0, 0
registers                       14,319               14,331
setup slack, SS, func           +73.7 ps             +66.7 ps
hold slack, FF, func and shift  +12.3 ps             +13.2 ps
hold slack, SS, func / shift    +31.6 / +23.9 ps     +31.2 / +26.6 ps
setup slack, SS, shift          +3.58 ns             +3.51 ns
sustained rate                  500                  500
mutants, all / control          27 of 30 / 16 of 20  27 of 30 / 18 of 20
coverage, lines / branches      99.4% / 97.9%        99.0% / 97.0%
power, read stream, SS          33.2 mW              33.6 mW
IR drop, VDD / VSS              2.69% / 2.39%        2.70% / 2.41%
wire length                     903,821 um           975,092 um
==============================  ===================  ===================

The own checks printed, for release 1.0 and then for release 1.1::

  clock_report PASS: 12 groups within 350.0 ps insertion and 80.0 ps skew
  gating_share PASS: 12464 of 13869 mclk flops behind a regional gate, 89.9% (at least 85%)
  vt_share PASS: SLVT 3.0% of 111806 cells (at most 32%)
  utilization PASS: 58.8% of the core at stage routed (55 to 64 after the clock tree)
  SCAN FLUSH PASS: 32 chains, 14161 flops, 2545 shifts

  all mclk flops 13881 min_ps 317.3 mean_ps 327.1 max_ps 342.8 skew_ps 25.4 PASS
  clock_report PASS: 12 groups within 350.0 ps insertion and 80.0 ps skew
  gating_share PASS: 12464 of 13881 mclk flops behind a regional gate, 89.8% (at least 85%)
  vt_share PASS: SLVT 4.3% of 114170 cells (at most 32%)
  utilization PASS: 59.6% of the core at stage routed (55 to 64 after the clock tree)
  SCAN FLUSH PASS: 32 chains, 14173 flops, 2565 shifts
  eco netlist check PASS: 15330 register, macro and output pins compared, 0 differ, 0 missing

The reset checks of release 1.0 passed in s5. Those of release 1.1 did not
run in s6: the spoiled case took release 1.0's rank tracker beside the patched
channel, which did not compile, and the target stopped. The case now takes
the patched tracker, and a run of the same checks on the same sources (run
x1) gave::

  case wck_on_no_reset.sed, which must fail: XCHECK FAIL 3994 of 45494 samples
  start x, mclk 1.111 ns: XCHECK PASS 45494 samples
  netlist, start x, mclk 1.111 ns: XCHECK PASS 45574 samples
  (and the same for two random starts of the RTL, and for all at 5.0 ns)

The hand-off views of release 1.1 were written and read back::

  views-check PASS: abstract and dmc_sched_func_slow.lib agree with the layout
  views-check PASS: abstract and dmc_sched_func_fast.lib agree with the layout
  views-check PASS: every loaded net of the netlist has parasitics in dmc_sched_SS.spef

Not run in this work: a run of release 1.1 with the release bars, which needs
the record that s6 wrote, and is the next run. Run s6 had the ECO's RTL patch
but not the directed tests of ``eco/open/tests.patch``, which landed after it
started, and the starvation sweep over every entry. Release 1.0 passed the
full sweep in a bench run of its own (``--only design,bench``, 12 of 12 runs).

The directed tests of ``eco/open/tests.patch`` were written from the first text of
the change, in which SRE cleared the debt and nothing was critical. Their
first run on the final patch (``--only design,bench``) failed in four runs,
all on the reference model's count of REFpb after a self-refresh. With the
model keeping the debt through self-refresh, the second run (x2) failed in
two::

  fail run/test=dfs: BENCH FAIL, after: ERROR 8605.834 ns ch1 rank 1 slot 7006 REFpb with no REFpb owed (1 intervals, 1 REFpb)
  fail run/test=refresh: BENCH FAIL, after: ERROR 42514.130 ns ch0 debt before the bursts: 77 requests outstanding after 10000 ns (77 not issued, 3 not sent)

The second is a finding on the design: below the legal range the debt stays
at 7 or more, and the critical hold then stops every CAS of the channel. With the
two runs failing, a run of the bench and coverage (x3) left the coverage
check unable to run (``ERROR coverage ... run test=dfs of dmc_sched_tb does
not pass``), which would fail CI. The tests are kept in
``eco/open/tests.patch``, which is not applied, until both cases are
resolved.

Directed tests of the refresh debt (run x4)
===========================================

Run x4 brought the reference model to the specification's count and
rewrote the case of ``trefipb`` below its legal range. It then ran each
directed case alone on release 1.0's RTL and on release 1.1's patched copy
(``make eco-directed``). Two cases of the patched copy fail on faults of the
RTL patch, so the tests stay in ``eco/open/tests.patch`` and the patched
copy's bench, coverage and mutants were not run with them.

The model's fault in test=dfs
-----------------------------

The model started its exact count at the first SRX with the debt taken as
0, which held only while SRE cleared the debt. Since the debt is kept through
self-refresh, the rank still owed what it had counted since CTRL.start, and
the model failed the first REFpb that paid it::

  ERROR 8605.834 ns ch1 rank 1 slot 7006 REFpb with no REFpb owed (1 intervals, 1 REFpb)

The RTL follows the specification here. The bench knows the slot of
CTRL.start only within its APB write, so the model now counts from an SRX
whose SRE came before any interval could have ended since the start, and
fails a REFpb before that first end. Every test but the workload run
changes frequency once right after the start for this, since the workload
run's timing sets the power window. The model also gives B as the
specification does, and checks in every run that no CAS, no MRW and no rank
command of a rank that is not critical itself reaches DFI from the third
slot after the interval end that brings 7 owed to the second slot after the
REFpb that brings 6. With these changes test=dfs passes.

The case below the legal range
------------------------------

The case now runs ``trefipb`` 16 with row hits on both ranks until rank 0 of
each channel has its overrun flag set, checks REFSTAT and that at least 300
of 400 slots are under the critical holds with requests waiting, then loads
a legal set (``trefipb`` 48, B 32) and changes frequency to it. It expects
more than 8 owed at SRE, every request completed, the debt paid, and both
flags still set until a 1 is written. An idle case does the same with the
reset delays at ``trefipb`` 16, where the debt reaches 15 and holds there.
The frequency change did not deadlock. Before it, the 400 slots had no CAS
on either channel and every one was under the holds, with 76 and 72
requests waiting and 9 to 11 REFpb owed to rank 0. After it, all 110
requests of each channel completed and both flags read 1 until cleared. The
one error of the run is the first fault below::

  ch0 below the legal range: 9 REFpb owed to rank 0 and 9 to rank 1, 76 requests waiting, 0 CAS and 400 held slots in 400 cycles
  ch1 below the legal range: 11 REFpb owed to rank 0 and 8 to rank 1, 72 requests waiting, 0 CAS and 400 held slots in 400 cycles
  ERROR 9915.320 ns ch0 rank 0 slot 8925 REFpb with no REFpb owed (10 intervals, 25 REFpb)
  ch0: 110 accepted, 0 lost in mrst_n, 110 completed, ...

Faults found in the RTL patch
-----------------------------

A rank that enters self-refresh with 15 owed and its interval held keeps the
held interval end through self-refresh, and the first REFpb after SRX takes
it, so the rank pays one REFpb more than it owes and its first interval
after SRX ends at that REFpb. The specification counts from the start of an
interval at SRX and counts no interval end past 15 owed. The hold term of
the rank tracker is not gated by the counting enable. A trace of channel 0
rank 0 in the idle case (pick 11 is SRE, 12 SRX, 7 REFpb)::

  8897000 pick 11 debt 15 interval 15 interval_due 1 interval_hold 1 counting 1 owed_next 16
  8933000 pick 12 debt 15 interval 0 interval_due 1 interval_hold 1 counting 0 owed_next 15
  8955000 pick 7 debt 15 interval 0 interval_due 1 interval_hold 0 counting 1 owed_next 15
  8966000 pick 7 debt 15 interval 9 interval_due 0 interval_hold 0 counting 1 owed_next 14

The model fails the sixteenth REFpb (``REFpb with no REFpb owed (4
intervals, 19 REFpb)``, 15 owed at SRE). The extra REFpb is safe for the
DRAM, but the count is not the specified one. It fails the below-range,
idle overrun and overrun cases on release 1.1.

With a legal set (``trefipb`` 48, B 32), self-refresh enabled with
``tsridle`` 2 and ``twckidle`` 255, and traffic on rank 0, channel 0 rank 0
reached 9 owed and set its overrun flag::

  ERROR 8445.467 ns ch0 rank 0 slot 7602 owes 7 REFpb, at most 6 with this set
  (263 slots at 7 owed, 58 at 8, 296 at 9)
  ERROR 8765.370 ns self-refresh entry on a legal set: REFSTAT reads 0x1, expected 0x0

A rank that wants self-refresh takes no REFpb and is never critical, and its
SRE waits for WCK stop and for the channel's data bursts to end, so under
traffic that leaves it idle for a few slots at a time the debt grows past
the bound. The specification states that no flag is set with every set in
its legal range. The case's own limit of 6 is stricter than the
specification's 7, but the flag is set all the same.

Results
-------

Each case ran alone, seed 1, with ``+test=refresh_debt +case=NAME``. A fail
on release 1.0 is given by its first check beside REFSTAT, which release 1.0
does not have and which fails first in most cases.

======================================  ================================================  ==============================================
case                                    release 1.0                                       release 1.1
======================================  ================================================  ==============================================
below_range                             fail, CAS in the hold window (RD16, slot 5927)    fail, REFpb with no REFpb owed (held end kept
                                                                                          through self-refresh)
idle_overrun                            fail, 15 owed after the change to a legal set     fail, REFpb with no REFpb owed (held end kept
                                        (the count stopped at 8 and SRE cleared it)       through self-refresh)
overrun                                 fail, CAS in the hold window (RD16, slot 5926)    fail, REFpb with no REFpb owed (held end kept
                                                                                          through self-refresh)
swap_debt                               fail, CAS in the hold window (RD16, slot 8111)    pass
urgent_wait                             fail only on REFSTAT, which release 1.0 lacks     pass
self_refresh_debt                       fail, 4 REFpb owed at idle after SRX (SRE         pass
                                        cleared the debt)
self_refresh_beside_traffic             fail, 7 owed with a legal set                     fail, 9 owed and the flag set with a legal set
mrst_debt                               fail, CAS in the hold window (WR16, slot 5782)    pass
======================================  ================================================  ==============================================

The cases stand for the refresh counterexamples of the picker model as
follows: below_range for design finding D9, ``picker_no_critical_hold`` and
``picker_set_one_below``, idle_overrun for ``picker_debt_saturated`` and
``picker_set_below_range``, overrun for
``picker_no_critical_hold_saturated``, and urgent_wait for
``picker_no_cas_gap`` and ``picker_urgent_below_act``.

``urgent_wait`` checks rules that release 1.0 already had (no CAS in the slot
after a CAS, urgent refresh above ACT-1 and PRE), so it fails there only on
the register. The counterexamples ``picker_no_cas_gap_quiet`` and
``picker_urgent_below_act_debt`` have no case of their own. The first is
release 1.0's rule, covered by the row miss behind row hits in test=refresh,
and the second needs a set where the debt reaches 7 with outside ACT-1
ready, which no case drives. The hold window is checked in every run where
the debt is known, and it is what fails release 1.0 in four cases.

The other tests of the patched copy, with the test patch applied, passed on
the same build: workload, latency, resets_alone, resets_together,
reset_crossing, dfs, ordering, lowpower, starvation, apb and backpressure.
test=refresh fails on the first fault above. ``make eco-directed`` took 9
minutes 28 seconds, most of it the two testbench builds, and each case ran
in 1 to 5 seconds. The checks of the model were seen to fail on bad input:
release 1.0 fails the hold window, the exact count and the idle payment, and
the model's own fault failed test=dfs before it was fixed.

Not run: the patched copy's bench, coverage and mutants with the new tests
(``make eco-bench``), since test=refresh fails and the coverage check cannot
run with a failing run (run x3). The tests stay in ``eco/open/tests.patch``
until the two faults of the RTL patch are decided.

Run x5: the RTL patch mended, the cases on both releases
---------------------------------------------------------

The two faults of run x4 were mended in ``eco/rtl.patch``:

* the interval hold of the rank tracker now needs the counting enable, so a
  held interval end lapses at SRE and counting starts from a whole interval
  at SRX (design review, D10);
* an urgent REFpb goes ahead of an idle self-refresh entry, and the critical
  holds end at SRE or at the drain of a frequency change rather than while an
  entry is merely wanted (design review, D11). The specification's Low power
  and Refresh sections say so.

``make eco-directed`` now builds the two testbenches with the simulator's
Verilator-compatible build, which took 10 seconds in all where the
unoptimized Verilator build of x4 took 9 minutes:

======================================  ==============================================  ==============
case                                    release 1.0                                     release 1.1
======================================  ==============================================  ==============
below_range                             fail, CAS while a refresh is critical           pass
idle_overrun                            fail, still 15 owed after 3,000 cycles          pass
overrun                                 fail, CAS while a refresh is critical           pass
swap_debt                               fail, CAS while a refresh is critical           pass
urgent_wait                             fail only on REFSTAT (pslverr on 0x028)         pass
self_refresh_debt                       fail, 4 owed at idle after SRX                  pass
self_refresh_beside_traffic             fail, 7 owed with a legal set                   pass
mrst_debt                               fail, CAS while a refresh is critical           pass
======================================  ==============================================  ==============

The test patch is now applied to the patched copy (``eco/tests.patch``), and
the cases run in CI as their own step. They stay a test of their own
(``+test=refresh_debt``) and are not one of the bench's runs, since the
design's limit of 12 bench runs is reached (``bench/runs: 13 runs (at most
12)``).

Two misses came from running the cases in one sequence, which the runner
does not do:

* ``+test=refresh_debt`` with every case fails at self_refresh_debt after any
  earlier case, seeds 1 and 2 and with each of the first five cases left out
  in turn: ``ch0 rank 0 still owes 1 REFpb after its last REFpb at idle, 8
  intervals ended and 12 REFpb since SRX`` (design review, D13).
* Run so with urgent_wait left out, the sequence fails in
  self_refresh_beside_traffic: ``ch1 slot 34335 rank 1 SRE bank 0: SRE with a
  data burst still due`` (design review, D12).

Running the cases within test=refresh, to keep the run count, failed too:
after the refresh test, below_range found 7 owed at the SRE of its frequency
change where it expects more than 8, and ahead of it the sequence failed as
above. Neither miss is diagnosed, and whether
release 1.0 shares D12 was not checked.

Run s7: release 1.1 recorded on run e10's layout
------------------------------------------------

``signoff run signoff/dmc_sched_eco.toml --record`` on the working build of
run e10 (121 minutes, beside other jobs) ended::

  SIGNOFF FAIL dmc_sched-eco (not signed off): 26 passed; failed: bench, coverage, gatesim
  fail run/test=refresh: BENCH FAIL, after: ERROR 35495.370 ns ch0 rank 0 owed 8 REFpb
       at the SRE of the frequency change, more than 8 expected
  PASS  frozen  7 of 7    PASS  goals  8 of 8    PASS  drc  3 of 3    PASS  lvs  7 of 7
  PASS  slack  45 of 45   PASS  equiv  6 of 6    PASS  rtl  6 of 6    PASS  ir   2 of 2
  figures: ... cell_area_um2=14913 power_mw=33.59 setup_slack_ns=0.011837 hold_slack_ns=0.006795

The three failures are one run: the test patch of that time ran the directed
cases in sequence at the end of test=refresh, where they fail (run x5). The
patch now leaves them to their own test, and the record's figures, which
come from the workload run, the layout and timing, are not affected. Its
mutant check passed (90.0% of all, 90.0% of control mutants), with that
test patch.

=========================  ==========================
figure                     s7
=========================  ==========================
nets rerouted              10,772 (at most 12,000)
cells added, removed       3,495 and 2,812
setup, SS, func            +11.8 ps
hold, FF, func / shift     +11.5 / +6.8 ps
hold, SS, func / shift     +27.1 / +27.1 ps
power, read stream, SS     33.59 mW
IR drop, VDD / VSS         2.70% / 2.41%
cells, routed              112,489
=========================  ==========================

The project's checks of e10's layout: ``make eco-netlist-check`` PASS (15,330
pins compared, 0 differ); gated share 89.8%, SLVT 4.2%, utilization 59.1%,
scan flush of 32 chains and 14,173 flops, and the reset checks on the
patched RTL and netlist, all PASS; the clock report with s7's parasitics
FAIL, 350.06 ps of insertion on the south-west tap against 350 ps (run record
ECO stage on the routed release 1.0, e10 and e11). The hand-off views were
written from s7's parasitics and read back (``views-check PASS``).

Run x6 is ``make eco-bench`` with lock, design, bench, coverage and mutants
on the patched copy with the final test patch: bench 18 of 18 and coverage
3 of 3 passed (lines 99.3%, branches 97.5%), and mutants passed: 90.0% of all and 90.0% of control
mutants with the regional-gate checker, 86.7% and 80.0% by the design's own
bench (83.6 minutes with 6 threads beside run s7). Survivor 9 holds
``refresh_critical`` at 0 in ``hold_for_refresh``. No bench run drives a
critical refresh, since the directed cases that do run only in their own
test, so the mutant gets a better test once those cases can run in the
bench.

Not run: release 1.1 with ``--release``, which needs s7's record committed
first, and a ``make signoff`` from a clean checkout of the final commit.

Testbench build time (run x7)
-----------------------------

CI's clean-checkout measurement of the landing of run s7 took 1,930 s, and
its slowest step was ``make eco-bench`` at 2,059 s. The bench build was most
of it: the simulator compiled ``Vbench_dmc_sched_tb__0.cpp`` (10.6 MB, one
function of 135,592 lines holding the main initial block with every test
task written out in it) for about 26 minutes, and the bench, both coverage
builds and both mutant builds each compile it. The test patch now runs each
test in an initial block of its own, which the main block starts by an enum
and waits for. The call stays inside an ``if``, because the simulator's split
of long functions at their top statements declared a fork's join counter in
one part and used it in the next (``'__Vfork_1__sync' was not declared in
this scope``), which a first version with a bare call met. The largest
function is now about 12,000 lines. ``signoff run --only bench`` on the
patched copy with 4 threads took 5 minutes 11 seconds for the build and the
twelve runs, all of which passed with the figures of run s7 (500, 491, 496
CAS per 1,000 cycles and an activate latency of 4).

Seeds of the directed cases (run x8)
------------------------------------

The directed cases had run at one seed. Swept alone at seeds 1 to 12 and in
sequence at seeds 1 to 4 on the patched copy, below_range failed at 9 seeds,
mrst_debt at seed 2, self_refresh_debt at seed 3 and
self_refresh_beside_traffic at seed 12, and the sequence at seeds 2 to 4.
None was an RTL fault (design review D14 and D15): three were faults of the
cases, and the fourth was a rule of the interface manual that the
specification's picker does not keep while the other rank has traffic. With
the cases, the model and the manual corrected, all 96 runs of a case alone at
seeds 1 to 12 passed, and so did the sequence at seeds 1 to 4. ``make eco-directed`` now runs
each case alone at seeds 1 to 4 and the sequence at seeds 1 to 4 on release
1.1, and each case at seed 1 on release 1.0, where all eight fail (24 s)::

  release_1_0 self_refresh_beside_traffic seed 1 FAIL ERROR 9309.825 ns ch1 slot 8380
      rank 1 SRE bank 0: SRE with a data burst still due
  release_1_1 all seed 4 PASS

Run s8r: the record from e17's layout
-------------------------------------

Sign-off's partial run on e17's layout gave a wire length of 1,000,213 um,
3.0% over run s7's record of 970,894 um and outside the record's 2%, so
``signoff run signoff/dmc_sched_eco.toml --only
size,structure,slack,routing,power,constrained,exceptions --record`` wrote
the figures of those checks again (SIGNOFF PARTIAL, 7 passed)::

  N/A   record  10 figures were written to runs/signoff.csv, not compared
  figures: synth_cells=93865 wire_length_um=1.0002e+06 power_mw=34.042
           setup_slack_ns=0.020022 hold_slack_ns=0.010862 timed_endpoints=57927

The bench figures and the areas stay as run s7 recorded them: the bench and
its figures did not change, and the placement check, which the run left
out, gives the cell area. That area, summed from e17's database with the
method that gives 14,942 um2 for release 1.0, is 275 um2 larger, which puts
it about 1.4% over s7's 14,913 um2.

CI from a clean checkout (run x9)
---------------------------------

``.ci/run`` on a fresh clone of commit c971485, with an empty HOME, beside run
s8r (14 threads), passed every step in 1,314 s (21.9 minutes)::

  ci: eco-bench          passed        0      641     2289
  ci: eco-mutants        passed        0     1172     4047
  ci: eco-directed       passed        0       35       62
  ci: place              passed      113      281      376
  ci: equivalence-place  passed      394      658      940
  ci: early              passed      394      920     2175
  ci: wall time 1314 s, load average 8.63 15.10 16.72 at the end
  19 passed, 0 failed, 0 skipped

The bench step fell from 2,059 s to 641 s (run x7), and the critical path is
now synthesis, floorplan and placement (394 s) and then ``signoff --early``
(920 s), which ran beside the other steps and run s8r. Coverage of the
patched copy was 99.44% of lines and 97.95% of branches. The mutants passed
at 27 of 30 and 18 of 20 with the regional-gate checker and the directed
sequence as extra benches. Mutant 9 (``refresh_critical`` stuck at 0 in
``hold_for_refresh`` of a rank tracker) survived even so, since no case wrote
an MRW to a rank whose refresh was critical. The case mrw_hold that followed
(design review D16) fails on a copy of the RTL with that mutant and passes on
release 1.1 alone at seeds 1 to 4 and in the sequence at seeds 1 to 4. CI was
not measured again after it, and it adds one case of some 6 seconds to the
directed step and to the extra bench's sequence.

Run s9: release 1.1 with the release bars
-----------------------------------------

A ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit
f0e067e rebuilt release 1.0 to GDS and had passed placement, size, design,
structure, grid and macros of release 1.0's sign-off when it was stopped, so
that the sign-off of release 1.1 could end within the session. Run s9 is
``signoff run signoff/dmc_sched_eco.toml --release`` on the working build of
e17's layout, after ``make eco-src`` had applied the committed patches again
(58 minutes)::

  PASS  frozen  7 of 7     PASS  slack  45 of 45    PASS  mutants  2 of 2
  PASS  drc     3 of 3     PASS  lvs    7 of 7      PASS  gatesim 24 of 24
  PASS  goals   8 of 8     PASS  record 19 of 19
  figures: synth_cells=93865 cell_area_um2=15115 wire_length_um=1.0002e+06
           power_mw=34.042 setup_slack_ns=0.020022 hold_slack_ns=0.010862
  SIGNOFF PASS dmc_sched-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars the extra benches do not count: the design's own bench
caught 26 of 30 and 16 of 20 mutants, with survivors 5, 9, 15, 26 and others
listed in the run's notes, and coverage was 99.28% of lines and 97.49% of
branches. Not run: the clean-checkout ``make signoff`` to its end, the own
checks inside it, which were run on e17's database by hand and all passed.
The hand-off views were written afterwards from s9's parasitics and read
back (``views-check PASS``, slow model 0.32 ps and fast model 0.08 ps from
the layout).

Mutants of the design's own bench (run x10)
-------------------------------------------

At a release, sign-off counts only the design's twelve bench runs for the
mutants, and run s9 left mutants 5, 9, 15 and 26 of all modules and 92, 94,
98 and 101 of control logic alive (design review, D17). With the mutated
bench of s9 each survivor was run by hand in test=refresh_debt (+case=all),
which caught only 9, and in five runs with the regional gate checker bound in,
which caught 15, 92 and 101. The checker cannot join the design's own bench:
a first try put ``tb/dmc_gate_check.sv`` into the ECO's bench files, and
sign-off's design check failed (``bench/inside: 1 places where the bench
reaches inside the design ... bind ICGx1_ASAP7_75t_L``), so it stays an extra
bench. The test patch now ends test=refresh with the case mrw_hold (0.4 s).

Run x10 is ``signoff run --only lock,design,bench,coverage,mutants`` with a
copy of ``signoff/dmc_sched_eco.toml`` without its extra bench (a release
run refuses ``--only``), on the patched copy of commit 6223c39, with 6
threads beside the release run s10 (SIGNOFF PARTIAL, 5 passed)::

  PASS  bench     18 of 18 items passed, 328 s
  PASS  coverage  3 of 3 items passed      lines 99.44%, branches 97.95%
  PASS  mutants   2 of 2 items passed      27 of 30 (90.0%), 16 of 20 (80.0%)
        survivors 5, 15, 26 (all) and 92, 94, 98, 101 (control)
  figures: bench_cas_per_kcycle=500 bench_cas_both_ranks=491
           bench_cas_pair_avoided=496 bench_idle_act_latency=4 rtl_simulation_s=28.9

Mutant 9 is now caught by the design's bench. The gate mutants 15, 92 and
101 change only a gate's enable, no port, and the extra bench catches them.
Mutants 5, 26, 94 and 98 were read in the RTL and not proved: the design
review gives what each changes, and 94 cannot reach a port.

Run s10: ``make signoff`` from a clean checkout
-----------------------------------------------

A first try in this work cloned commit 485e14f into a folder with no lock
beside it, so its release 1.0 sign-off printed ``N/A lock ... nothing was
compared``. It was stopped after twenty checks of release 1.0 had passed,
since the test change of run x10 followed. Run s10 is ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of commit 6223c39 with the
locked limits beside it, an empty ``build`` and 14 sign-off threads (8 for
the flow), beside run x10 for its first 16 minutes. It took 2 hours 34
minutes: synthesis to GDS of release 1.0, its sign-off (73 minutes), its own
checks, the ECO stage, the sign-off of release 1.1 (67 minutes), its own
checks and the hand-off views. Both layouts' DEF and netlist are the same
files as those of runs s5 and e17. The sign-off of release 1.0::

  PASS  lock  2 of 2      PASS  slack  45 of 45    PASS  drc      3 of 3
  PASS  lvs   7 of 7      PASS  gatesim 24 of 24   PASS  mutants  2 of 2
  PASS  record 19 of 19   PASS  goals  3 of 3
  figures: synth_cells=94347 cell_area_um2=14840 wire_length_um=9.0382e+05
           power_mw=33.241 setup_slack_ns=0.073676 hold_slack_ns=0.012271
  SIGNOFF PASS dmc_sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and of release 1.1, with the release bars::

  PASS  lock  1 of 1      PASS  frozen  7 of 7     PASS  slack  45 of 45
  PASS  drc   3 of 3      PASS  lvs   7 of 7       PASS  gatesim 24 of 24
  PASS  mutants 2 of 2    PASS  goals  8 of 8      PASS  record 19 of 19
  figures: synth_cells=93865 cell_area_um2=15115 wire_length_um=1.0002e+06
           power_mw=34.042 setup_slack_ns=0.020022 hold_slack_ns=0.010862
  SIGNOFF PASS dmc_sched-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The design's own bench caught 27 of 30 and 16 of 20 mutants in both
releases, with the survivors of run x10 in release 1.1. Coverage was 99.43%
of lines and 97.91% of branches in release 1.0 and 99.44% and 97.95% in
release 1.1. The IR drop was 2.69% and 2.71% of VDD. The own checks passed
on both layouts::

  release 1.0  clock_report PASS: 12 groups within 350.0 ps insertion and 80.0 ps skew
               (all mclk flops 316.7 to 342.4 ps, skew 25.7 ps)
               gating_share PASS: 12464 of 13869 mclk flops behind a regional gate, 89.9%
               vt_share PASS: SLVT 3.0% of 111806 cells
               utilization PASS: 58.8% of the core at stage routed
               SCAN FLUSH PASS: 32 chains, 14161 flops, 2545 shifts
               XCHECK PASS on the RTL (three starts, two periods) and the netlist,
               and the spoiled case fails
  release 1.1  eco netlist check PASS: 15334 register, macro and output pins compared, 0 differ
               clock_report PASS (all mclk flops 317.2 to 345.1 ps, skew 27.9 ps)
               gating_share PASS: 12464 of 13885 mclk flops behind a regional gate, 89.8%
               vt_share PASS: SLVT 4.6% of 114627 cells
               utilization PASS: 59.9% of the core at stage routed
               SCAN FLUSH PASS: 32 chains, 14177 flops, 2575 shifts
               XCHECK PASS on the patched RTL and netlist, and the spoiled case fails
               views-check PASS: abstract, dmc_sched_func_slow.lib (0.32 ps from the
               layout), dmc_sched_func_fast.lib (0.08 ps), SPEF and SDC

The make target ended without an error. The TT and FF parasitics of the
views are the SS file again, as the integration notes state (Hand-off
views).

CI alone from a clean checkout (run x11)
----------------------------------------

``.ci/run`` on a fresh clone of commit 50d419e, with an empty HOME and no
other run on the machine, passed every step in 883 s (14 minutes 43
seconds)::

  ci: step               result    start  seconds      cpu
  ci: eco-bench          passed        0      389     2033
  ci: eco-mutants        passed        0      681     3560
  ci: eco-directed       passed        0       29       71
  ci: place              passed       67      185      360
  ci: equivalence-place  passed      253      437      855
  ci: early              passed      253      630     1706
  ci: cts                passed      253      190      351
  ci: wall time 883 s, load average 1.55 7.83 9.13 at the end
  19 passed, 0 failed, 0 skipped

The mutants of the patched copy (681 s) and ``signoff --early`` on the
placed DEF (630 s, from second 253) end last, side by side. The aim of 20
minutes holds with about 5 minutes to spare on this machine.
