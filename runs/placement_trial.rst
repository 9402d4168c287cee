Trial placements of the full RTL
================================

Three trial placements were made while the channel core's timing and
functions were being settled, each from a clean synthesis with the project's
flow through global placement, scan swap and stitch, at 8 threads. Timing is
the slow corner in functional mode with placement parasitics, ideal clocks,
5% derates and the specification's uncertainty. The bar for this stage is an
mclk worst slack no worse than -56 ps (5% of the period).

==============  ======  =====  ==========  =========  =========  ==========  ===========================
run             cells   util   mclk WNS    mclk TNS   hold       aclk WNS    equivalence, placed netlist
==============  ======  =====  ==========  =========  =========  ==========  ===========================
place 1         71,151  56.0%  -2.8 ps     -2.8 ps    +20.5 ps   +198 ps     equivalent
place 2         73,172  57.1%  +92.9 ps    0          +20.5 ps   not read    inconclusive after 15 min
place 3         70,720  55.6%  -38.7 ps    -93.1 ps   +20.7 ps   +255 ps     equivalent
==============  ======  =====  ==========  =========  =========  ==========  ===========================

Cells are the synthesized count, utilization is the plan's definition
(placed scan-inserted cells, taps and macros over the core) in a core of
117.18 x 177.93 um. Hold is with ideal clocks and only says that no path is
grossly short.

The worst mclk paths of place 1 and place 3 end at the per-entry CAS, ACT and
PRE ready flags of the queues, starting at the bank timers, the pick copies or
the drain flag, through 14 to 27 levels. In place 3 the worst is
``u_ch0.u_core.drain`` to ``u_ch0.u_core.u_read_queue.cas_flag[12]``, 14
cells, with 140 ps clock-to-output from an RVT SDFHx2: arrival 1,086 ps
against 1,047 ps required. The same endpoints moved between +93 ps and -67 ps
from one RTL snapshot to the next, so the placed slack is not yet stable to
better than about 100 ps. Most flops come out RVT, while the specification
plans LVT flops on the picker loop, which is still open.

Place 2 showed the equivalence job without the synthesis hints giving up on
the scan-swapped netlist (every register is held inverted, as DFFHQN and then
SDFH have only QN). With the hints it proves the placed netlist equal to the
RTL in about two minutes, and it refuses a netlist with one gate input
swapped (place 3).

Not run: clock tree, routing, extraction, hold at the fast corner.
