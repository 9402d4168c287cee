LVT registers
=============

After the channel core was brought to the specification (commit 756ce2d) and
the outline was set from the placed area for 56% (die 120.96 x 181.44 um), the
trial placement missed the bar of -56 ps:

::

  worst slack max -100.77
  tns max -2083.12
  u_ch0.u_core.u_rank1_banks.g_bank[6].u_row_timer.count[6] (SDFHx1_ASAP7_75t_R)
    QN  18.5 fF  295 ps slew  191.5 ps
  ...
  u_ch0.u_core.u_read_queue.cas_flag[11] (SDFHx1_ASAP7_75t_R)  slack -100.8

Synthesis had mapped nearly every register to an RVT DFFHQN, and the scan swap
keeps each register's threshold, so the picker loop's flops were RVT SDFH with
a weak drive. The specification plans LVT flops in the loop. Synthesis now has
the RVT and SLVT DFFHQN cells as don't-use, so every register is LVT, and the
swap gives LVT SDFH.

==========================  ===========  ===========
figure                      RVT flops    LVT flops
==========================  ===========  ===========
placed mclk WNS             -100.8 ps    +65.0 ps
placed mclk TNS             -2,083 ps    0
hold, ideal clocks          +20.5 ps     +18.7 ps
utilization                 55.9%        55.9%
SLVT share of cells         not read     4.0%
==========================  ===========  ===========

The cost is leakage, which no target bounds and which the power check will
show. Not checked: the fast corner, and timing after the clock tree.
