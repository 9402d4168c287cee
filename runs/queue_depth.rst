Queue depth from the first synthesis
====================================

The first synthesis of the full RTL was run at the planned depth of 24 and
again at 16, with the project's synthesis script, the slow-corner LVT and
RVT libraries, the functional constraints and 4 threads. Every register is
kept as written (no merging), so both counts include the registers that a
later equivalence check pairs by name.

============  ======  =========  ===========  ==================
QUEUE_DEPTH   cells   registers  area (um2)   worst slack (ps)
============  ======  =========  ===========  ==================
24            77,942  12,466     10,943       -150
16            61,636  10,434     8,857        -245
============  ======  =========  ===========  ==================

Area is standard cells only, before scan and without the eight macros.
Slack is the synthesis estimate with ideal clocks and fan-out wires, before
any repair, so it only ranks paths. The worst path at both depths runs from
the registered pick through the bank timers into the per-entry ACT and PRE
ready flags (23 levels at depth 16, with one inverter driving 33 loads).

The planned size is about 50,000 cells. Depth 16 comes nearest to it, so
QUEUE_DEPTH is 16. The channel core is twice the plan's estimate per channel
(27,500 cells at depth 16 against about 18,000 at depth 24): the timers, the
per-bank hit and miss counts and the selection trees are larger than the
estimate allowed for. The throughput at depth 16 is measured by the
testbench's workload run.

Not checked in this run: placement, scan insertion, timing with derates and
parasitics.
