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
