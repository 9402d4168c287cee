Second freeze: refresh priority and queue depth 25
==================================================

At the first freeze (QUEUE_DEPTH 16) the workload run gave 483 CAS per 1,000
cycles against 500. The run record Sustained rate against refresh found two
causes: the requests that wait through an urgent refresh of their pair fill
the queue, and urgent PRE and REFpb commands, which ranked above CAS, took CAS
slots. This record covers the RTL change that followed, the depth it chose,
the trial placement and outline, and the first layout at the new depth.

Change
------

Urgent refresh moved from priority 2 to priority 4, below rank commands and
CAS and above ACT-1 (specification, Picker). A CAS can be picked at most every
second slot, so the slot after each CAS stays open for the urgent command, and
it no longer costs the CAS stream a slot. The debt and wait bound is argued in
the Picker and Refresh sections and checked in the picker model. A review of
the change is in the design review's Refresh priority review.

With the new priority the workload run was repeated at several depths, each
from a copy of the RTL in the build folder, with the stream and window of the
committed workload run:

=====  ==============  ==============
depth  ch0 / ch1 CAS   cas_per_kcycle
=====  ==============  ==============
16     4,857 / 4,846   484
24     4,997 / 4,997   499
25     5,000 / 5,000   500
26     5,000 / 5,000   500
27     5,000 / 5,000   500
28     5,000 / 5,000   500
=====  ==============  ==============

At depth 24 the trace of the earlier study shows the second cause left over: a
few gaps of 2 to 4 slots where a pair held 12 to 15 entries after a long
urgent wait for its precharge (``tras``, ``trtp``). One more entry absorbs
them, so QUEUE_DEPTH is 25, the smallest depth that gives 500. The testbench
on the committed RTL (``signoff run --only bench``) then passed all twelve
runs with ``bench_cas_per_kcycle`` = 500 and ``bench_idle_act_latency`` = 4.

Picker loop at depth 25
-----------------------

Synthesis gave 94,355 cells with 14,319 registers and 13,003 um² (before
scan), against 70,714 at depth 16, and estimated mclk at -1 ps. The first
placement at the new size missed by 29.6 ps (TNS -1,241 ps). Its worst path
starts at a pick copy that qualifies half a queue:

.. code-block:: text

   0.0    123.7  123.7 ^ u_ch0.u_core.u_picker.write_pick[1][6]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
          109.1  232.8 ^ load_slew11745/Y (BUFx3_ASAP7_75t_R)
           80.0  312.8 ^ rebuffer5070/Y (BUFx2_ASAP7_75t_L)
   ...
          105.0 1054.1 v _165291_/Y (AO221x1_ASAP7_75t_SL)
                1071.7 v u_ch0.u_core.write_queue_pick[0][11]$_SDFF_PP0_/D
                 -29.6   slack (VIOLATED)

The copy bit (``is_rank_command``) loads about 40 inputs of 13 entries, so a
third of the cycle went to clock-to-output and buffers. The late qualification
now takes one copy for each quarter queue. In the same outline and flow the
routed worst slack of the flow's own report rose from +35.9 to +46.8 ps.

An assignment pattern with a default of a function result first loaded the
four copies. Synthesis read it as intended, but the simulator loaded the
copies wrongly, and the workload run failed with a PRE after a PRE to the
same bank and an ACT-1 inside ``trrd`` (``ERROR 9607.573 ns ch1 slot 8648
rank 1 ACT-1 bank 9: tRRD``). A loop over the copies gives the same netlist,
and the run passes again.

Outline
-------

A trial placement in a provisional die of 135.378 x 203.040 um measured 57.3%.
``make derive-outline`` gave 136.782 x 205.200 um, where the RTL with the
quarter copies placed at 56.4%, and from that placement 137.322 x 206.010 um
(core 133.002 x 201.690 um). The layout placed there measures 56.0%
(15,029 um² of 26,825 um²). This is the outline from the second freeze on.

First layout at depth 25
------------------------

The hold margin of the flow was 10 ps, and sign-off of the layout in the
intermediate outline read +7.5 ps at FF, so the margin is now 15 ps.

================================  ==========  ==========  ==========
layout                            setup SS    hold FF     flow slack
================================  ==========  ==========  ==========
half copies, 136.782 x 205.200    +58.3 ps    +7.5 ps     +35.9 ps
quarter copies, same outline      not run     not run     +46.8 ps
quarter copies, 137.322 x 206.010 +73.7 ps    +12.3 ps    +59.7 ps
================================  ==========  ==========  ==========

Setup and hold are sign-off's: run t25a (``--only
slack,electrical,parasitics``) for the first row, and run t25b (every layout,
timing and equivalence check, without the testbench groups) for the last.
Run t25b passed all 20 of its checks: hold at SS is +31.6 ps in functional and
+23.9 ps in shift mode, shift setup +3.58 ns, no DRC or router violation, and
the register-transfer and gate equivalence checks hold. The project's scripts
on the same database read:

.. code-block:: text

   clock_report PASS: 12 groups within 350.0 ps insertion and 80.0 ps skew
   all mclk flops 13869 min_ps 316.7 mean_ps 325.8 max_ps 342.4 skew_ps 25.7 PASS
   gating_share PASS: 12464 of 13869 mclk flops behind a regional gate, 89.9% (at least 85%)
   vt_share PASS: SLVT 3.0% of 111806 cells (at most 32%)
   utilization PASS: 58.8% of the core at stage routed (55 to 64 after the clock tree)

The first whole sign-off of this layout (run s3) was stopped after its
coverage step failed on the simulator's reading of the pick copies, described
above; its DRC, LVS and crossing checks had passed.
