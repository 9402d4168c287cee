First routed layout and full sign-off
=====================================

The trial RTL (commit f872e28 for the flow, a05e4af for the sign-off
configuration) was taken from synthesis to GDS in one ``make final`` at 8
threads, in 1 minute 44 seconds. The clock step built the mclk trunk with its
seven regional gates and four ungated taps, the leaf trees below them, and the
aclk and pclk trees balanced to the mclk taps. Hold repair after the tree
inserted 3,744 buffers, most of them on shift paths. Global routing ended with
17 gcell edges over their adjusted capacity and none short of tracks, and
detailed routing left no violation.

The whole sign-off then ran on the routed layout (run ``sign-off 1``, 26
minutes at 8 threads). Its figures:

=============================  ==============================================
figure                         sign-off 1
=============================  ==============================================
cells after synthesis          70,714
cells routed (buffers too)     82,723
die                            120.96 x 181.44 um (21,947 um²)
setup slack, SS                +81.8 ps (func), +3.65 ns (shift)
hold slack, FF                 +9.1 ps (func and shift)
power, SS, read stream         68.1 mW, of which 49.0 mW in the register files
IR drop, SS                    8.5% on VDD, 8.3% on VSS
=============================  ==============================================

::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": apb_pwdata[26], ...
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 16083 crossings with no [[crossing]] entry
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 8.5063 % (at most 3), 53.6 mV at u_ch1.u_completion.u_sram.u_macro (21.2, 49.416)
          fail drop/VSS: 8.2668 % (at most 3), 52.1 mV at u_ch0.u_core.u_read_queue.u_payload.u_macro (51.856, 108.528)
  OPEN  mutants      1 of 2 items passed
  OPEN  goals        1 of 2 items passed
          fail bench_cas_per_kcycle: 483 (at least 500)
  ERROR record       0 of 1 items passed
  SIGNOFF FAIL dmc_sched (not signed off): 22 passed; failed: structure, crossings, ir, record; open: mutants, goals

Every timing, clock, electrical, placement, routing, DRC, LVS, equivalence,
RTL, gate-level simulation and coverage check passed.

Shift mode
----------

An earlier routed layout had been repaired in functional mode only, with
scan_en free but scan_clk held by case analysis. Sign-off's shift mode then
found 89 hold misses (worst -79 ps, from scan_in to the first flop of a
chain, then pclk and aclk flops into mclk flops, which shift makes
synchronous, and FIFO pointers), a -4 ps output hold at a scan output, and a
slew of 0.36 ns at a root mux's select. The flow's SDC now leaves scan_mode,
scan_en, scan_clk and the scan inputs free and adds scan_clk, physically
exclusive with the functional clocks, with hold budgets on every port. scan_clk
gets a strong pin buffer and a buffer beside each root mux.

===========================  ===================  ===================
figure                       before               sign-off 1
===========================  ===================  ===================
shift hold misses            89, worst -79 ps     0, worst +9.1 ps
shift output hold            -4 ps                +39 ps
worst slew, shift            0.36 ns              0.256 ns
===========================  ===================  ===================

IR drop
-------

The drop peaked at the register files. The kit's register file view is a
placeholder whose clock pins draw 1.35 pJ an edge, about 5 mW a macro at mclk,
against the specification's 1.0 mW. Sign-off adds ``power.macro_mw`` to the
view's own power, so it counted about 6 mW for each. A run-time copy of the
view without its internal power groups (``scripts/macro_power_view.py``) now
stands in for sign-off, so each register file draws 1.0 mW plus the view's
0.13 mW of leakage. Timing tables are unchanged.

=================================  ============  ============================
figure                             sign-off 1    ``--only power,ir`` after
=================================  ============  ============================
power, SS, read stream             68.1 mW       28.1 mW
register files                     49.0 mW       9.1 mW
IR drop, VDD                       8.5%          2.0% (12.7 mV)
IR drop, VSS                       8.3%          2.2% (14.0 mV)
=================================  ============  ============================

The peak still stands at the register files, whose M4 rails meet the core
grid only where the M5 straps cross them.

Crossings and structure
-----------------------

The configuration had no crossing entries, since the check had not run on an
earlier layout. Each crossing now has one, and the check passed 11 of 11 items
on this layout. The asynchronous assertion of mrst_n and arst_n through the
reset synchronizers' set into the synchronous resets of their domains (6,893
crossings) is listed as ``other`` with its reason, so the check prints it as
not verified. Bits 30:26 of apb_pwdata are reserved and are listed as unread.

Not checked in this run: the record check (no row yet), and the mutants and
the sustained rate, which stand in ``signoff/pending``.

Sign-off 2
----------

``make signoff SIGNOFF_FLAGS=--record`` then ran on a clean checkout of
commit 4433b78, with the crossing entries, the reserved bits and the register
file view in place. It rebuilt the same layout (every figure equal to sign-off
1 but power) in 25 minutes and wrote ``runs/signoff.csv``::

  SIGNOFF OPEN dmc_sched (not signed off): 25 passed; open: mutants, goals
  figures: ... power_mw=28.131 period_ns=1.111 setup_slack_ns=0.081774 hold_slack_ns=0.009142 ...

The project's own checks on that routed database all passed (clock report,
gated share, SLVT share, utilization, scan flush and reset check).
