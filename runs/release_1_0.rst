Sign-off of the second freeze and release 1.0
=============================================

Two whole runs of ``make signoff`` from clean checkouts with empty build
folders decided the release. Each rebuilt synthesis, floorplan, placement,
clock tree, routing, fill and GDS at 8 threads, ran the sign-off command at
14 threads, then the project's clock, gating, threshold, utilization, scan
flush and reset checks, and the hand-off views with their read-back.

=====  =======  =========================  ==============================================
run    commit   options                    verdict
=====  =======  =========================  ==============================================
s3     cb39170  ``--record``               SIGNOFF FAIL: 25 passed, mutants and goals
                                           failed on their stale pending rows
s4     4601625  ``--release``              SIGNOFF PASS: 29 passed, frozen, antenna,
                                           rebuilt, levels and faults not applicable
=====  =======  =========================  ==============================================

Run s3 took 44 minutes. Every check that judges the design passed, and the
mutant and goal checks failed only because the pending rows from the first
freeze no longer had anything to hold open::

  FAIL  mutants      2 of 3 items passed, 2066 s
        fail pending/*: nothing fails under the pending row dmc_sched:mutants: remove the row
  FAIL  goals        2 of 3 items passed, 0 s
        fail pending/bench_cas_per_kcycle: nothing fails under the pending row
        dmc_sched:goals:bench_cas_per_kcycle: remove the row

The rows were removed (commit 615acea), and the figures that s3 recorded in ``runs/signoff.csv`` were
committed. Run s4 is the release run (39 minutes). It compared its figures with that
record (``PASS  record  19 of 19 items passed``), the lock check compared the
limits file with the locked copy, and every figure equals s3's. Its routed
netlist has the same checksum as s3's, so the layout is the same.

==============================  ===================  ===================
figure                          first freeze         second freeze
==============================  ===================  ===================
cells after synthesis           70,714               94,347
cells routed                    82,723               111,806
die (um)                        120.96 x 181.44      137.322 x 206.010
setup slack, SS, func           +81.8 ps             +73.7 ps
hold slack, FF, func and shift  +9.1 ps              +12.3 ps
hold slack, SS, func / shift    not recorded         +31.6 / +23.9 ps
setup slack, SS, shift          +3.65 ns             +3.58 ns
sustained rate                  483                  500
mutants, all / control          25 of 30 / 15 of 20  27 of 30 / 16 of 20
power, read stream, SS          28.1 mW              33.2 mW
IR drop, VDD / VSS              2.0% / 2.2%          2.69% / 2.39%
==============================  ===================  ===================

The own checks of s3 printed::

  clock_report PASS: 12 groups within 350.0 ps insertion and 80.0 ps skew
  gating_share PASS: 12464 of 13869 mclk flops behind a regional gate, 89.9% (at least 85%)
  vt_share PASS: SLVT 3.0% of 111806 cells (at most 32%)
  utilization PASS: 58.8% of the core at stage routed (55 to 64 after the clock tree)
  SCAN FLUSH PASS: 32 chains, 14161 flops, 2545 shifts
  start x, mclk 1.111 ns: XCHECK PASS 45494 samples
  netlist, start x, mclk 1.111 ns: XCHECK PASS 45574 samples
  views-check PASS: abstract and dmc_sched_func_slow.lib agree with the layout
  views-check PASS: every loaded net of the netlist has parasitics in dmc_sched_SS.spef

The IR drop rose with the larger block: 33.2 mW over 28,290 um² against
28.1 mW over 21,947 um², fed through the same 50 um pitch of points on the M9
straps. It stays within the 3% limit, but above the block's own design share
of 2%.

Three mutants survive over all modules and four in control logic. Three of
them only keep a clock gate open (the timing-set gate, channel 1's queue gate
after reset, and rank 1's timers-busy term of channel 0), which no port
shows. The others are the ingress and request epoch updates and the aclk
completion epoch compare, and bit 3 of the ordinary REFpb's bank field of
channel 0 rank 1. The testbench sweeps arst_n in half-cycle steps across the
request and the completion crossing and none of the epoch mutants fails it.
By reading the RTL, any arst_n of legal length (at least 40 ns) blocks both
FIFO sides for far longer than the two or three mclk cycles by which these
paths differ, and the completion FIFO's reset drops every word pushed before
the epoch changed, so they cannot show at a port. Bit 3 of the REFpb bank is
not encoded on DFI, and its only other use, the late check against the
registered pick, is redundant for a REFpb, which already needs both banks of
its pair precharged.

The scan flush simulates the LVT and SLVT cells with the kit's RVT models
renamed. It checks the chains' connectivity and order, but it would miss a
fault in the LVT or SLVT models' own function, and it runs without delays,
so shift timing rests on sign-off's shift-mode timing alone.

After the release, the checker of ``tb/dmc_gate_check.sv`` was added to the
sign-off configuration as an extra bench (commit 8c5ffce). It binds to the
ICG cell of every regional gate and runs in the lowpower and apb runs. On the
same draw it catches the three gate survivors, giving 28 of 30 and 18 of 20
in a run of coverage and mutants alone, outside a whole sign-off. With it,
``make ci`` from a clean checkout took 21 minutes 9 seconds, over CI's 20
minutes, so it was taken out of the configuration again. The file stays in
``tb/``, and the gate survivors stand as above.
