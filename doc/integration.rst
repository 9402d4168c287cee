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

``make views`` writes every view into ``build/views`` from the routed
database and committed files, and ``make signoff`` runs it after the sign-off
run, whose parasitics it then takes. Each view is read back once: the LEF
into an empty database (outline, pin count and pin sides), the functional
Liberty models against the layout's own timing of a port, and the SPEF onto
the netlist.

==============================  ==========================================================================
view                            contents
==============================  ==========================================================================
``dmc_sched.gds``               the routed block with the kit's cells merged. The eight register files
                                (fakeregfile_32x46) are empty cells, since the kit has no layout for them
``dmc_sched.lef``               abstract: the outline, signal pins on M4 (east and west) and M5 (north
                                and south), obstructions on M1 to M8 over the whole outline, and VDD
                                and VSS as the M9 straps, with M9 blocked only between them
``dmc_sched_func_slow.lib``,    timing models of each mode at SS and FF, written one session a corner
``_func_fast``, ``_shift_*``    from the routed layout with its parasitics and no driving cell. They
                                carry no on-chip-variation derate, which the chip applies
``dmc_sched.v``                 the routed netlist with the 32 scan chains stitched, without tap, fill
                                and decap cells
``scan_chains.csv``             each chain's scan input and output, length, clock tree, inversions
                                and flop order
``dmc_sched_{SS,TT,FF}.spef``   parasitics of the routed block, one file for each corner name that
                                sign-off uses. The three files are one extraction (see below)
``dmc_sched_{func,shift}.sdc``  the block's constraints of each mode, in ps and fF, with the clock
                                definitions and port budgets
==============================  ==========================================================================

Figures that rest on the register files are estimates, because the kit's
fakeregfile_32x46 model is characterized at the typical corner only.

The kit's extraction rules hold one RC set, so the SS, TT and FF parasitics
are the same extraction under three names, with the same wire capacitance on
every net (163.39 pF in all, release 1.0). The block's own timing at SS and FF
therefore varies the cells and not the wires. The chip's timing must apply its
own wire corners, or a margin for them, to the nets inside the block as well
as to its own.

The views are those of release 1.3, which repairs ten faults of release 1.1
and is laid out anew on release 1.1's outline, pins and pin order, which it
keeps.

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
balance its sinks at the block pins against the other ends of each interface
with these insertion delays in mind (mean arrival at the registers from the
pin, sign-off run s4 of the second-freeze layout):

========  ==========  ==========  ==========
clock     SS          TT          FF
========  ==========  ==========  ==========
mclk      324 ps      240 ps      192 ps
aclk      415 ps      303 ps      237 ps
pclk      445 ps      323 ps      253 ps
scan_clk  405 ps      307 ps      252 ps
========  ==========  ==========  ==========

mclk spreads over 317 to 342 ps at SS and 184 to 204 ps at FF across its
13,869 flops. The trunk, its taps and the figures per region are in the
specification, section Clock trunk and regional gates.

Pin order
=========

The pin order is ``flow/pin_order.cfg``, and the layout places each group of
ports evenly between two fractions of its edge, in the order listed. East
and west pins are on M4 and count from south to north, north and south pins
are on M5 and count from west to east. Within a bus the bits run from bit 0
upwards in the direction of the group. Channel 1 mirrors channel 0 about the
trunk, so its groups run from the trunk towards the south edge, and two
copies of the block can be routed alike. Positions are the pin centres on
the 137.322 x 206.010 um die.

==========  =====  ====================  ==========  ===============================================
edge        layer  span (um)             pitch (um)  ports in order
==========  =====  ====================  ==========  ===============================================
west        M4     109.9 to 199.1        1.44        ch0_req_valid, ch0_req_ready, ch0_req_write,
                                                     ch0_req_rank, ch0_req_bank[3:0], ch0_req_row,
                                                     ch0_req_col, ch0_req_id, ch0_req_qos,
                                                     ch0_cpl_valid, ch0_cpl_ready, ch0_cpl_write,
                                                     ch0_cpl_id
west        M4     96.1 down to 6.9      1.44        the same ports of channel 1, from the trunk
                                                     southwards
west        M4     102.7, 103.3          0.63        aclk, arst_n
east        M4     110.8 to 198.2        3.36        ch0_dfi_init_complete, ch0_dfi_init_start,
                                                     ch0_dfi_frequency, ch0_dfi_reset_n,
                                                     ch0_dfi_cs, ch0_dfi_address,
                                                     ch0_dfi_wrdata_en, ch0_dfi_rddata_en,
                                                     ch0_dfi_wck_en, ch0_dfi_dram_clk_disable
east        M4     95.2 down to 7.8      3.36        the same ports of channel 1, from the trunk
                                                     southwards
east        M4     102.7, 103.3          0.63        mclk, mrst_n
south       M5     41.8 to 61.2          1.21        ch0_dp_valid, ch0_dp_write, ch0_dp_stale,
                                                     ch0_dp_rank, ch0_dp_credit, ch0_dp_id
south       M5     76.1 to 95.5          1.21        the same ports of channel 1
north       M5     41.5 to 95.8          0.66        pclk, prst_n, apb_psel, apb_penable,
                                                     apb_pwrite, apb_pready, apb_pslverr,
                                                     apb_paddr, then apb_pwdata and apb_prdata
                                                     bit by bit in turn (1.32 um a pair)
north       M5     3.3 to 134.0          1.0         scan_clk, scan_mode, scan_en, then scan_in
                                                     and scan_out bit by bit in turn, 0 to 15
                                                     west of the APB group and 16 to 31 east of it
==========  =====  ====================  ==========  ===============================================

Resets
======

Each functional clock has its own active-low reset, asserted asynchronously
and released through synchronizers inside the block.

=======  =========  ==============  ================================================
reset    pin edge   minimum length  clears
=======  =========  ==============  ================================================
mrst_n   east       80 ns           the mclk domain and the DRAM (full restart)
arst_n   west       40 ns           the aclk domain and both FIFOs of each channel
prst_n   north      80 ns           the APB slave, but a request already raised to mclk
=======  =========  ==============  ================================================

The lengths hold with mclk at its lowest frequency of 200 MHz. The resets may
be asserted and released in any order. At power-up all three are asserted
together with every clock running. All three must be asserted whenever
``scan_mode`` changes, because the root clock muxes are not glitch-free. The
data path behind the descriptor port must be reset with mrst_n, because the
scheduler's descriptor credits return to 4 at mrst_n.

Around shift mode the order is: assert mrst_n, arst_n and prst_n, set
``scan_mode`` to 1, shift, set ``scan_mode`` to 0, and release the resets,
each held for its minimum length with its functional clock running. In shift
mode the reset synchronizers are bypassed, so the three resets reach their
flops directly from the pins.

What each port shows during and after each reset, and at the edge where a
reset asserts, is given in the interface manual, section Resets. The
register map is in the interface manual, section Register map.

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
functional clock tree: 30 on mclk, 1 on aclk and 1 on pclk in release 1.3,
and 28, 2 and 2 in releases 1.0 and 1.1. The exact lengths come with the
scan netlist. In shift mode every root mux selects scan_clk,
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
own grid was designed for 2%, leaving 1% (6.3 mV) to the chip grid between
the bumps and these points. The released layout draws 33.2 mW in the read
stream and drops 2.69% on VDD (16.9 mV) and 2.39% on VSS (run s3), so only
0.31% (2.0 mV) is left to the chip grid on VDD. The block's drop adds to the
chip's, and the chip must either feed the straps at these points with almost
no drop of its own or add feed points between them. Feed points at a wider pitch move drop from the
chip's share into the block's.

Start-up after mrst_n
=====================

After mrst_n the DRAM is held in reset with CS low, every timing set holds
the reset values, set 0 is active and the request ports are closed. Software
restarts the memory as follows:

#. Read STATUS until mclk_in_reset is 0.
#. Write CTRL.phy_init_start = 1. Both channels raise dfi_init_start with
   dfi_frequency 0, and each lowers it once it has seen its PHY's
   dfi_init_complete low. Read PHY until both init_complete bits are 1, then
   write CTRL.phy_init_start = 0.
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
#. Each PHY lowers dfi_init_complete, and mclk is retuned to the new
   frequency while it is low on both channels. Each channel lowers its own
   dfi_init_start as soon as it has seen its PHY's init_complete low.
#. The PHY raises dfi_init_complete. The new set is copied into both
   channels, the ranks leave self-refresh, and queued requests resume. DFS.busy
   falls.

Requests may arrive during the change and wait in the queues. There is no
time-out on the PHY handshake.

Step 3 includes each rank's payment of its refresh debt before SRE, which is
slow with the reset values, whose ``tpbr2pbr`` lies close to ``trefipb``. In
the testbench a change left the reset values after up to 2,790 mclk cycles
(3.1 us, with 31 REFpb to one rank) and the 900 MHz and 200 MHz sets after up
to 882 and 210 cycles, counted from the DFS write to the read of DFS that shows
busy = 0 (run y19), with a PHY model that retunes in a few slots. A software
time-out on DFS.busy must allow for this on top of the PHY's retune time.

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

Register files
==============

The eight register files are the kit's fakeregfile_32x46, which has no layout
and only a typical timing view. Sign-off derates every path through them by
10% and marks those paths as estimates. The power and IR-drop figures give
each register file 1.0 mW plus its view's leakage in place of the view's own
energy (see Power). A product memory must replace them with the same pins on
the left edge (M4), the same 6.08 x 16.8 um outline and a hold requirement of
at most the kit view's, and the block must then be timed again.

Sign-off status
===============

Release 1.0 (commit 4601625) passed the whole sign-off with its release bars
from a clean checkout (run s4), with no pending item, and release 1.1 (commit
6223c39) did too (runs s10 and s11). Release 1.3 (commit d7d571e), the
release that ships, passed the whole sign-off with its release bars (run s14)
on its layout (run n4), and every own check passed on that layout. ``make
signoff`` from one clean checkout then rebuilt releases 1.0, 1.1 and 1.3 and
signed each off again with the same figures (run s15). What rests on models that the
kit does not make final is not signed off in substance: every path through a
register file, the register files' power and the IR drop are estimates from
the typical-only fakeregfile_32x46 view, and the LPDDR5X facts and CA encoding
await the device datasheet (specification, LPDDR5X facts). The reset-assertion
crossings are listed and reasoned but not verified by the crossing check
(interface manual, Resets).
