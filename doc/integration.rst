=============================
dmc_sched integration notes
=============================

dmc_sched is a dual-channel LPDDR5X command scheduler, hardened flat in ASAP7
and placed twice on the application processor, once for each pair of x16
channels. These notes give the chip team what it needs to place, connect,
constrain and start the block. Ports, registers and timing parameters are
specified in the dmc_sched interface manual, and the architecture in the
dmc_sched specification.

Hand-off views
==============

The top Makefile builds every view from a clean checkout.

=================  ==========================================================================
view               contents
=================  ==========================================================================
GDS                the routed block, standard cells and the eight fakeregfile_32x46 macros
                   merged
LEF                abstract with the outline, pins and obstructions on M1 to M7, and the
                   power pins
Liberty            timing model of the block at the slow corner (SS, 0.63 V, 100 C) and the
                   fast corner, with the port budgets as seen from outside
netlist            routed gate-level netlist without fill and tap cells
scan netlist       the same netlist with the 32 chains stitched, and the chain order
SPEF               extracted parasitics of the routed block, one file per corner
SDC                constraints of the func mode and of the shift mode
pin order          the project's pin order by edge, which the LEF follows
=================  ==========================================================================

Figures that rest on the SRAM models are estimates, because the kit's
fakeregfile_32x46 model is characterized at the typical corner only.

Clocks
======

========  ===============  ===============================  ==========================
clock     entry point      period                           notes
========  ===============  ===============================  ==========================
mclk      east edge,       1.111 ns, retuned by frequency   CK of the active set, with
          middle           change down to 5 ns              the root scan mux at the pin
aclk      west edge        1.000 ns                         asynchronous to mclk
pclk      north edge       10 ns                            asynchronous to both
scan_clk  north edge       10 ns                            shift mode only
========  ===============  ===============================  ==========================

The mclk insertion delay is at most 350 ps at the slow corner, with at most
80 ps of skew across gated and ungated flops. Port budgets are counted from
the mean clock arrival at the port registers, so the chip's clock tree must
balance its mclk, aclk and pclk sinks at the block pins against the other
ends of each interface with that insertion delay in mind.

Resets
======

Each functional clock has its own active-low reset, asserted asynchronously
and released through synchronizers inside the block.

=======  =========  ==============  ================================================
reset    pin edge   minimum length  clears
=======  =========  ==============  ================================================
mrst_n   east       80 ns           the mclk domain and the DRAM (full restart)
arst_n   west       40 ns           the aclk domain and both FIFOs of each channel
prst_n   north      80 ns           the APB slave
=======  =========  ==============  ================================================

The lengths hold with mclk at its lowest frequency of 200 MHz. The resets may
be asserted and released in any order. At power-up all three are asserted
together with every clock running. All three must be asserted whenever
``scan_mode`` changes, because the root clock muxes are not glitch-free. The
data path behind the descriptor port must be reset with mrst_n, because the
scheduler's descriptor credits return to 4 at mrst_n.

Scan
====

==========  ===  =====  ======================================================
port        dir  width  use
==========  ===  =====  ======================================================
scan_mode   in   1      1 in shift mode, static, changed only under reset
scan_en     in   1      shift enable, on scan_clk
scan_in     in   32     chain inputs
scan_out    out  32     chain outputs
==========  ===  =====  ======================================================

The 32 chains hold at most 500 flops each, and each chain stays on one
functional clock tree: 28 on mclk, 2 on aclk and 2 on pclk. The exact lengths
come with the scan netlist. In shift mode every root mux selects scan_clk,
every regional clock gate is forced open and every reset synchronizer is
bypassed to its port. Synchronizer stages are not in the chains. The scan
ports have a budget of 5 ns of the scan_clk period, and ``scan_en`` is
buffered as a tree inside the block.

Power
=====

The block's VDD and VSS pins are the M9 straps of its grid, the top layer of
the grid. They are 1.6 um wide and run north to south across the core, six
for VDD and seven for VSS, each net at a 21.6 um pitch. The chip grid must
connect to every strap at the feed points below, four on each strap at a
50 um pitch, so that no point of a strap lies more than 26 um from a feed
point. This suits chip straps that follow a 50 um bump grid. Coordinates are
in um from the lower left corner of the die (137.322 x 206.010 um).

=====  ============================================  ==============================
net    strap centres, x                              feed points on each strap, y
=====  ============================================  ==============================
VDD    7.36, 28.96, 50.56, 72.16, 93.76, 115.36      28.0, 78.0, 128.0, 178.0
VSS    4.16, 25.76, 47.36, 68.96, 90.56, 112.16,     28.0, 78.0, 128.0, 178.0
       133.76
=====  ============================================  ==============================

The block's static IR-drop figure is computed at the slow corner with ideal
supplies at these 52 points. The logic's power is taken from the sustained
read stream of the testbench workload run, and each register file draws
1.0 mW and its view's leakage. The kit's register file view is a placeholder
whose clock pins alone would draw about 5 mW a macro, so its internal power is
left out of the copy that the IR-drop run reads. Of the 3% drop allowed on each rail (18.9 mV at 0.63 V), the block's
own grid is designed for 2%, and 1% (6.3 mV) is left to the chip grid between
the bumps and these points. Feed points at a wider pitch move drop from the
chip's share into the block's.

Start-up after mrst_n
=====================

After mrst_n the DRAM is held in reset with CS low, every timing set holds
the reset values, set 0 is active and the request ports are closed. Software
restarts the memory as follows:

#. Read STATUS until mclk_in_reset is 0.
#. Write CTRL.phy_init_start = 1. Both channels raise dfi_init_start with
   dfi_frequency 0. Read PHY until both init_complete bits are 1, then write
   CTRL.phy_init_start = 0.
#. Write CTRL.dram_reset_n = 1 and wait for the DRAM's reset exit time.
#. Send each mode register write of the DRAM's initialization through MRW
   (address, data, rank, channel, go), reading MRW until busy is 0 before the
   next one. The reset values of set 0 are safe for these commands at the
   boot frequency.
#. Write the operating timing values into set 1, 2 or 3 at
   0x100 + 0x80 * set + 4 * index. Their rl and wl must match the latencies
   just written into the DRAM.
#. Write DFS with target_set = that set and request = 1, which loads it
   through a frequency change (below). Read DFS until busy is 0.
#. Write the policy registers if the reset values do not suit, and set
   CTRL.start. The request ports open, and refresh starts.

Frequency change
================

#. Write the target values into a set that is neither active nor the target
   of a change in progress.
#. Write DFS with the target set and request = 1. DFS.busy and
   STATUS.swap_busy rise.
#. Both channels stop new activates, finish their issued work, precharge all
   banks and enter self-refresh. Each channel then raises dfi_init_start with
   dfi_frequency = target set.
#. The PHY lowers dfi_init_complete, and mclk is retuned to the new frequency
   while it is low. The scheduler lowers dfi_init_start.
#. The PHY raises dfi_init_complete. The new set is copied into both
   channels, the ranks leave self-refresh, and queued requests resume. DFS.busy
   falls.

Requests may arrive during the change and wait in the queues. There is no
time-out on the PHY handshake.

Port budgets
============

==========================  =====  ========  ===========  ============
interface                   edge   clock     input delay  output delay
==========================  =====  ========  ===========  ============
ch0_dfi_*, ch1_dfi_*        east   mclk      440 ps       440 ps
ch0_req_*, ch1_req_*        west   aclk      500 ps       500 ps
ch0_cpl_*, ch1_cpl_*        west   aclk      500 ps       500 ps
ch0_dp_*, ch1_dp_*          south  mclk      500 ps       500 ps
apb_*                       north  pclk      5 ns         5 ns
scan_in, scan_en, scan_out  north  scan_clk  5 ns         5 ns
==========================  =====  ========  ===========  ============

Every port is constrained with a BUFx2_ASAP7_75t_R driver and a 4 fF load.
Every input goes into a register and every output comes from one, each within
a few microns of its pin, so the chip's wire to the other end of each
interface gets the remainder of the period less these delays.
