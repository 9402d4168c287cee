ECO stage on the routed release 1.0
===================================

Release 1.1 changes the refresh debt of the rank tracker, the CAS enable of
each channel and the register bridge (``eco/rtl.patch``). The runs below laid
that change on release 1.0's routed database (``6_final.odb`` of commit
06d733a's flow, rebuilt here) with ``flow/eco.tcl``. Each row is one run of
the stage, with its slack as the stage's own estimate at global routing, the
router's violations at the end, and the cells that the stage added.

=====  ========================================  ==========  ==========  ============  =========
run    patch and stage                           setup (ps)  hold (ps)   DRC           cells
=====  ========================================  ==========  ==========  ============  =========
e1     nets matched on random patterns,          -1,218      +9          45,090 left   6,606
       incremental global routing
e2     nets matched by a SAT sweep, full         -617        +7.6        0             2,692
       global routing, no repair
e3     repair of new cells at placement          -103        +15.1       not run       4,485
e4     RTL levels off the held count, repair     -31.5       +16.0       0             4,485
       at placement and global routing
e5     clock nets held, threshold swaps allowed  +22.2       +14.7       0             3,234
=====  ========================================  ==========  ==========  ============  =========

Run e1 matched each net of the new synthesis to a net of the layout by its
values on 4,096 weighted random patterns. Nets that almost never change, such
as a decode of the REFSTAT address, matched nets that compute something else
or a constant, so the patch missed pins whose function had changed, and the
fix was to treat such nets as new, which grew the patch to 6,029 cells. The
incremental global route of a fresh session then left an overflow of 24,091
on the 14,353 rerouted nets, and the router stopped after four rounds with
45,090 violations.

From e2 on, the changed pins come from a SAT sweep (ABC's ``&fraig -x``) of
the layout's netlist against the new one, cut at the registers: 320 of 15,318
register, macro and output pins. The new cones are copied down to nets that a
second sweep proves the layout already has, or has the complement of, and the
patched netlist is swept against the new one before the layout is touched.
With full global routing the router closed with no violation. Without repair
the copied cones, sized for the new synthesis and placed at the mean place of
their neighbours, missed by 617 ps::

  u_bridge.ctrl_value[3] -> ... 16 new cells ... -> u_ch1.u_core.u_read_queue.act_flag[12]
  1980.1 arrival, 1363.0 required, -617.0 slack (VIOLATED)

Repair of the new cells alone at placement (e3) left -103 ps on a path from
the pick register to ``interval_due``, through the new hold of the interval at
15 owed. The RTL patch was changed so that the urgent, critical and overrun
levels read the count as if no interval were held (``owed_next``), and the
interval's compare reads the count as if it were not held, which removes the
pick from both paths. A second round of repair at global routing (e4) then
left -31.5 ps at the stage's estimate. Sign-off on e4's layout (``--only
slack,electrical,frozen,parasitics,clocks``) found one setup miss of 3.7 ps at
SS, from ``u_ch1.u_core.write_at_high`` to a write queue CAS flag, with
release cells up to the last five new ones, all RVT. Its frozen check failed
on the 2,812 removed cells, which were not yet listed, and on a buffer that
repair had put on the scan clock's input net.

Run e5 holds every net of the four clock networks during repair and lets
repair swap the threshold of new cells. The estimate at global routing is
+22.2 ps, and 3,234 cells are added.
