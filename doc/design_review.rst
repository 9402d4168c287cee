=======================
dmc_sched design review
=======================

The plan of dmc_sched was reviewed before design work by reviewers who had
only the requirements and the plan, in three passes: ordinary operation (O),
limits, errors and mode changes (L), and budgets (B). A second review worked
six cases of the ordering and reset rules through the pipeline (S). Release
1.1 changed the refresh debt, and its change was reviewed in the same way (D),
together with findings on release 1.0 (F), and release 1.3 repairs the faults
of release 1.1 (E). Each row
gives the failing case, its severity, the fix now in the dmc_sched
specification or the reason for none, and the test or run that covers it.
Tests are runs of the testbench (``test=NAME``), and models are the
configurations of ``make model`` and ``make model-counterexamples``.

Plan review
===========

=====  ===========================================================  =========  ===========================================================  ==================================================
id     failing case                                                 severity   fix or reason                                                test or run
=====  ===========================================================  =========  ===========================================================  ==================================================
O1     A CAS that read its column from the queue SRAM reached DFI   serious    Column in entry flops, every command one edge after its      test=workload (cas_per_kcycle >= 500) with the
       a cycle late and collided with the next ACT-1, or cost a                pick, timers in DFI slots, ID one cycle behind for the       DRAM protocol checker on every run
       pick cycle and the CAS rate fell below 500 per 1,000                    completion and descriptor
O2     An urgent write passed an older write to its address, and    serious    A new urgent entry marks the older entries of its row in     test=ordering (same address, mixed QoS in both
       an urgent read let a later write pass an older read                     its queue urgent                                             queues), model picker_no_urgent_marks
O3     A single-bank refresh of bank 0 hit open bank 8, since       serious    Refresh per bank pair, both banks precharged, ACT-1 held     test=refresh with the partner bank open
       REFpb in bank-group mode refreshes BGx BAy with BGx+2 BAy               for trfcpb, REFpb counted in trrd and tfaw
O4     Three writes below the high watermark waited as long as a    serious    Write age limit starts a drain. A read-triggered drain       test=starvation (read stream with a few writes),
       read stream lasted, and a read-triggered drain ended at                 lasts until the awaited write issues, with the reads that a  model picker_pipeline (quiet run)
       once below the low watermark                                            write waits on eligible
O5     The second of two idle-bank requests one cycle apart had     serious    The 6-cycle limit is stated for an ACT-1 held by nothing     test=latency (idle_act_latency <= 6)
       its ACT-1 held by tRRD and missed 6 cycles                              but the pipeline, and is met in 4
L1/B1  A swap copied the new set into stopped bank-state regions,   serious    Swap-pending opens every bank-state gate a cycle before the  test=dfs in both directions with stopped regions
       so the copy and the 64 timer reloads were lost                          copy until the reload ends                                   and full queues
L2     A frequency change one cycle after an ACT-1 left its ACT-2   serious    ACT-2 has the highest priority, and a change stops only new  test=dfs with the request in each cycle after an
       unsent and tAAD expired                                                 ACT-1                                                        ACT-1
L3     After arst_n alone, completions of old requests reached the  serious    Each request carries the fabric epoch and old completions    test=resets_alone (arst_n in mid-traffic)
       new front end and matched new requests with the same ID                 are dropped
L4     Gates closed during reset kept gated flops (timing sets,     serious    Enable flops reset to 1 and every gate is held open while    test=resets_together (set registers read back),
       age matrix) at old or unknown values                                    its region is in reset                                       the four-state reset simulation
L5     mrst_n mid-traffic cleared bank state but not the DRAM, so   serious    mrst_n is a full restart with the DRAM held in reset, ports  test=resets_alone (mrst_n, restart, first access
       the next ACT hit an open bank and refresh debt was lost                 closed until software restarts the memory                    in the cycle after start)
B2     The picker loop needed about 300 um of wire if spread, and   serious    Loop as one placed cluster per half, LVT loop flops, budget  placed timing at the slow corner, with the loop's
       the clock derate of 15 ps was half the recomputed 27 ps                 restated with 27 ps derate and 150 ps wire                   worst path in runs/
B3     Enable flops on the ungated trunk arrived 130 to 170 ps      serious    Enable flops clocked at leaf arrival, with no logic to the   the project's insertion and skew script per
       early on real register paths                                            gate                                                         region, gating checks at both corners
B4     IR drop was judged at the typical corner, and mclk setup     serious    Power corner SS, mclk setup uncertainty 0.0334 ns            sign-off validation of the limits, IR and power
       uncertainty was below 3% of the period                                                                                               checks at SS
B5     56% counted with repair buffers gave 48% at freeze, or 65%   serious    Utilization defined at freeze before the tree, confirmed by  the project's utilization script in CI
       before repair for a die sized at freeze                                 a trial placement, 6 to 8 points of growth budgeted
=====  ===========================================================  =========  ===========================================================  ==================================================

Lesser findings adopted
-----------------------

=====  ===========================================================  =========  ===========================================================  ==================================================
id     failing case                                                 severity   fix or reason                                                test or run
=====  ===========================================================  =========  ===========================================================  ==================================================
M1     Power-down entry raced a request still in the ingress FIFO   minor      A rank is idle only when the FIFO, pipeline and queues hold  test=lowpower
                                                                               nothing for it
M2     A port accepted a transfer while the far domain was still    minor      Ports ready only when both domains are out of reset, seen    test=resets_alone, test=reset_crossing
       in reset                                                                through a synchronized flag
M3     A timed-out APB access dropped its data while mclk could     minor      Request and data held until the acknowledge falls, no new    test=apb
       still sample it                                                         access before then, hold registers without reset
M4     A write to the active or target set during a swap changed    minor      Such writes are refused in mclk with PSLVERR                 test=apb, test=dfs
       counts in use
M5     Leaving shift mode through muxes that are not glitch-free    minor      All three resets asserted at every mode change, scan_en      scan shift simulation through every chain
       left registers corrupt                                                  left free in the constraints so shift hold is repaired
M6     Reset timing values too short for the top frequency, pops    minor      Reset values safe at every frequency, pop needs three free   test=dfs, test=backpressure, test=refresh
       that overran a queue, refresh debt lost in a stopped region             entries, debt in the ungated rank tracker
M7     Ready flags, dependency clearing and slot reuse in the same  minor      Ready flags qualified late by the registered pick,           test=ordering, model picker_no_late_qualify
       cycle as a pick                                                         dependents cleared from it, no reuse in that cycle
M8     One rank with ready work waited without limit behind the     minor      Rank-switch age limit                                        test=starvation
       other
M9     The kit's fakeregfile model does not parse and ORs writes    minor      The project's own macro model with read-during-write stated  every testbench run uses it
M10    Too few chains, channel 0's skid buffer far from its pins,   minor      At least 22 chains, skid buffer at the south edge, macros    scan shift simulation, the project's floorplan and
       R90 macros, clock cells and age matrix size unstated                    never R90, LVT clock cells, age matrix stated as square      scan check in CI
=====  ===========================================================  =========  ===========================================================  ==================================================

Findings not adopted
--------------------

=====  ===========================================================  ===========================================================
id     finding                                                      reason
=====  ===========================================================  ===========================================================
N1     Set the cell limit to 50,000                                 The limit is a ceiling at twice the planned size, because
                                                                    synthesis settings alone move the count by half. The
                                                                    planned size stays 50,000 and QUEUE_DEPTH is set to reach it
N2     Goals on the sign-off clock latency and skew figures         Those figures cover every clock and a level's registers,
                                                                    while the target is mclk flops by region at the slow corner.
                                                                    The project's own script measures it
=====  ===========================================================  ===========================================================

Second review
=============

=====  ===========================================================  =========  ===========================================================  ==================================================
id     failing case                                                 severity   fix or reason                                                test or run
=====  ===========================================================  =========  ===========================================================  ==================================================
S1     In a drain, only the read that a write waited on was         serious    A write with a read dependency marks every read of its row   test=ordering (two reads and a write to one row,
       eligible, so it passed an older read of its row and the                 held-for-write                                               then a forced drain), model picker_no_held_marks
       write then passed that read too
S2     An entry written at the edge after a CAS pick depended on    serious    The registered pick is applied to the entry being written,   test=ordering (arrival swept over the cycles
       the freed slot, and one written after a PRE pick kept a                 in its open-row lookup and its dependency search             around a CAS, a PRE and an ACT-1 to its bank),
       stale row-hit and never got its ACT-1                                                                                                model picker_no_pick_to_new_entry
S3     A reset asserted on one side of a two-clock FIFO cleared     serious    Both sides block, acknowledge and then clear their pointers  test=reset_crossing (each reset in each cycle of a
       its pointer while the other side still transferred, which               by handshake                                                 transfer), test=resets_together
       read as a full or non-empty FIFO
S4     After arst_n, old requests with reused IDs completed into    serious    Stale descriptors, ports closed until old requests are       test=resets_alone (two arst_n while old requests
       the new front end, and a second arst_n made them current                gone, epoch changed only when none remain                    wait), models protocol_no_epoch_hold and
       again through the one-bit epoch                                                                                                      protocol_no_port_hold
S5     A CAS issued while the descriptor skid buffer or the         serious    Four descriptor credits and room for 8 completions are held  test=backpressure (credits withheld, cpl_ready
       completion FIFO had no room lost its descriptor or                      at the pick                                                  low), models protocol_no_credit and
       completion                                                                                                                           protocol_no_completion_room
S6     Row hits kept restarting tWR and tRTP, so a waiting PRE and  serious    Urgent refresh blocks ACT-1 and CAS to its pair and          test=starvation, test=refresh (row-hit stream),
       an urgent refresh of the pair never got their slot                      precharges it at its own priority. An overdue PRE stops CAS  models picker_waits and picker_no_overdue_block
                                                                               to its bank
=====  ===========================================================  =========  ===========================================================  ==================================================

Refresh priority review
=======================

The move of urgent refresh below CAS and the queue depth of 25 were reviewed
once before the RTL change by a reviewer who had only the requirements, the
plan and the changed Picker, Ordering and completion, and Refresh sections.
The reviewer worked refresh debt under a CAS stream that never pauses,
starvation of a pair, same-address order, the idle-bank activate latency and
the picker loop at the new depth.

=====  ===========================================================  =========  ===========================================================  ==================================================
id     failing case                                                 severity   fix or reason                                                test or run
=====  ===========================================================  =========  ===========================================================  ==================================================
Q1     An idle rank in power-down with an urgent refresh: PDE now   major      No change to the design. The rank tracker already keeps a    test=lowpower and every run with refresh on, by
       outranks the REFpb, so PDX, PDE, PDX could repeat and the               rank with an urgent refresh out of power-down and sends PDX  the reference model's check that no rank falls
       debt pass 8                                                             for it. The Low power section now says so                    more than 9 intervals behind
Q2     An urgent PRE of another pair ready when an idle-bank        major      Stated: a ready urgent refresh command counts as a hold by   test=latency (idle_act_latency), which runs
       request's ACT-1 could go now costs it two slots, since a                refresh for the activate latency, at up to two slots each    without urgent refresh
       ready CAS takes the slot first, and the ACT-1 misses 6
Q3     ACT-1, CAS, ACT-2, CAS ahead of an urgent command makes its  minor      The Picker section gives three slots plus one for each rank  model picker_pipeline (bounded urgent wait with a
       wait three slots, not two, and rank commands add more                   command, with the timers that space rank commands            CAS stream that never pauses)
Q4     Rank commands delay an idle-bank ACT-1 past 6 cycles under   note       Not caused by this change. Rank commands come only with      test=latency
       both orders                                                             power state changes, MRW and rank switches, which the
                                                                               activate latency rule does not cover
Q5     The urgent decision now waits for the CAS candidate, the     note       take_urgent feeds only the pick register, and the class      routed timing of the picker loop at the slow
       deepest input of the class decision                                     decision is a one-hot select, so no level is added. The      corner (run record Second freeze)
                                                                               late qualification takes a pick copy per quarter queue
Q6     Nothing states what happens at a ninth owed REFpb            note       The debt saturates at 8, the DRAM's postponement limit. The  model picker_pipeline (debt invariant), and the
                                                                               model shows that the debt stays within it                    reference model's interval check on every run
=====  ===========================================================  =========  ===========================================================  ==================================================

The reviewer also worked cases that found nothing: the debt peaked at 7
under a saturating stream of writes to other banks (worst urgent wait about
70 slots against 878), a pair's requests wait about 230 slots once per
refresh and are released when the pointer moves on, and no ordering rule
depends on refresh priority.

Findings on the first routed layout
===================================

These came from reading the state of the first routed layout and its
sign-off (run record First routed layout and full sign-off).

=====  ===========================================================  =========  ===========================================================  ==================================================
id     failing case                                                 severity   fix or reason                                                test or run
=====  ===========================================================  =========  ===========================================================  ==================================================
R1     Reset assertion reaches the synchronous resets without a     minor      No change to the design. The interface manual states what    sign-off crossings lists them as not verified
       synchronizer, so at the asserting edge a port register                  each port may show at that edge and why the PHY and the
       takes either its next or its reset value                                fabric are safe
R2     The RTL reset check takes an unknown if or case condition    minor      The same check runs on the synthesized netlist from an       make xcheck-netlist, and a netlist copy with a
       as false and can hide an unknown control output                         unknown start                                                flop fed by its own output, which fails it
R5     Hold slack at FF was +9.1 ps against a 10 ps repair margin   minor      The flow's hold margin is 15 ps, so that sign-off's          sign-off hold at FF and SS in both modes (run
                                                                               extraction keeps at least 10 ps                              record Second freeze)
=====  ===========================================================  =========  ===========================================================  ==================================================

Refresh debt review
===================

The change of release 1.1 (specification, sections Refresh and Refresh debt,
and the REFSTAT register) was reviewed by a reviewer who had only the
requirements, the plan and the changed sections. The reviewer worked the
cases of an interval end and a REFpb in one slot at 7 and at 8 owed, a swap
to the slowest set with 6 owed, SRE and SRX with debt owed, mrst_n in
mid-interval, the flag read and cleared in the cycle that sets it, and an
urgent refresh against a CAS stream that never pauses at the slowest set and
at the reset set. The rows below are the reviewed text's faults. The table of
B was recomputed and found right, and so were the same-slot cases, the flag's
set against its clear, mrst_n, the drain of a frequency change and the pair's
own ``trfcpb``.

=====  ===========================================================  =========  ===========================================================  ==================================================
id     failing case                                                 severity   fix or reason                                                test or run
=====  ===========================================================  =========  ===========================================================  ==================================================
D1     Both ranks reach 6 owed at one interval end. Within rank     serious    A refresh owed 7 times is critical: CAS of both ranks,       models picker_critical, picker_set_*,
       0's wait, rank 1 issues MRW-1, MRW-2, a CAS-WS and its own              every MRW and the other rank's commands are held, so the     picker_no_critical_hold, test=refresh
       urgent REFpb, which B allowed as 2 slots, so at the reset               REFpb waits for timers alone. B counts each remaining slot
       values the wait reached 99 slots against a trefipb of 97                and is 95 at the reset values
D2     A rank in power-down with the pair open needs PDX, txp, PRE  minor      The power-down term joins the precharge path in series:      table of B in the specification, recomputed; no
       and trp in series, which B took as running side by side                 max(tras, twr, trtp, tcspd + txp + 1) + trp + 2              test drives tcspd and txp to 31
D3     A CAS at edge 3, a CAS-WS of the other rank at 4 and a CAS   serious    Not fixed in release 1.1. The fix changes the class          listed in the README as a known weakness; the
       at 5 put an idle-bank ACT-1 on DFI at edge 7, since the                 decision of the picker loop, which the functional ECO does   latency run covers only the cases that the
       activate-latency holds leave out rank commands                          not touch. The case existed in release 1.0                   specification lists
D4     The plan still ranks urgent refresh above rank commands and  editorial  The specification's Picker section holds the order since     ne
       CAS, and its list of rank commands lacks MRW and PREab                  no the second freeze, and the plan is not a project
                                                                               document
D5     An idle rank entered self-refresh with 5 owed. If the DRAM   serious    The debt is kept through self-refresh and paid after SRX,    test=refresh_debt, case self_refresh_debt (make
       carries postponed refreshes across self-refresh, clearing               which is safe whichever the DRAM does. The device rule is    eco-directed)
       the debt at SRE let it reach 11 postponed                               listed among the LPDDR5X facts as not checked
D6     With trefipb 16 and tpbr2pbr 81, intervals past 15 owed are  editorial  The text says that interval ends past 15 owed are not        del picker_set_below_range
       held, not counted, so "the count never drops an owed REFpb"             mo counted, which happens only below the legal range, and
       was false                                                               that the flag is set long before
D7     A read in the cycle that sets a flag, counting while         minor      The interface manual says a read returns the flags as they   test=refresh_debt, case overrun
       refresh_enable is 0, and the ACT-2 rule could each be read              stand when the access is decided. Counting needs             (flag read and cleared in the slot that sets it)
       two ways                                                                refresh_enable and start. The frequency change text states
                                                                               that only a ready CAS goes ahead of an ACT-2
D8     At the reset values a REFpb at the limit of B falls in the   editorial  The text says "at or before", and the same-slot rule keeps   model picker_set_reset
       slot of the next interval end, so "before" was wrong                    the debt unchanged there
D9     With trefipb 16, below its legal range, the debt stays at 7  serious    By design: refresh goes before traffic, since ending the     test=refresh_debt, case below_range (trefipb 16
       or more, and the critical hold stops every CAS of the                   holds at the DRAM's limit or at the flag would let traffic   until the flag is set, then a frequency change to
       channel, so 77 requests of channel 0 never issued                       take the slots the refresh needs where the DRAM is already   a legal set; every request completes)
                                                                               short. The specification (Refresh debt) says so and gives
                                                                               the way out: a frequency change to a legal set, whose self-
                                                                               refresh ends the holds and after which the debt is paid and
                                                                               the requests complete
D10    A rank that entered self-refresh with 15 owed and its        minor      A held interval end lapses when counting stops, so counting  test=refresh_debt cases below_range, idle_overrun
       interval end held kept the held end through self-refresh.               starts again from a whole interval (rank tracker, interval   and overrun (run x5)
       The first REFpb after SRX paid it, so the rank issued one               hold)
       REFpb more than it owed and its first interval after SRX
       was short
D11    A rank waiting to enter self-refresh took no REFpb and was   serious    An urgent REFpb goes ahead of an idle self-refresh entry,    test=refresh_debt case self_refresh_beside_traffic
       never critical, while its SRE waited for WCK to stop and                and the critical holds end only at SRE or at the drain of a  (run x5)
       for the channel's data bursts to end. With traffic on the               frequency change, no longer while an entry is merely wanted
       other rank it reached 9 owed with trefipb 48 against a B of             (specification, Low power and Refresh)
       32 and set its overrun flag on a legal set. Release 1.0
       reached 7 owed in the same case
D12    With the debt cases run in one sequence and urgent_wait      serious    Fixed in release 1.1. The rank tracker also waits for a CAS  test=refresh_debt case self_refresh_beside_traffic
       left out, rank 1 of channel 1 issued SRE in slot 34,335                 in the pick register, and the picker holds an SRE or PDE     (a rank 0 read swept over the slots before a rank
       while a data burst of rank 0 was still due                              for one cycle behind a CAS of either rank (specification,    1 entry, in self-refresh and power-down) and
       (self_refresh_beside_traffic after self_refresh_debt). The              Low power). The RTL adds no register, but the tracker now    +case=all (make eco-directed)
       entry waits on data_idle, which the DFI encoder registers               reads the CAS bit of its copy of the pick register, which
       from its burst schedule, so a CAS picked a slot or two                  synthesis had dropped as unread, so the netlist gains four
       before the SRE did not yet show in it                                   registers. Release 1.0 has the same fault and fails the
                                                                               sweep at channel 1, slot 8,380
D13    In the same sequence, after any earlier case, the            minor      A testbench fault. The model and the rank tracker count the  test=refresh_debt case self_refresh_debt, alone
       self_refresh_debt case ended with the reference model                   same debt, but the case allowed 4 to 6 owed at SRE and gave  and in +case=all (make eco-directed)
       counting one REFpb owed after SRX that the rank tracker                 a fixed 8 intervals to pay them back, too short for 5 owed
       does not issue (13 needed against 12 issued over 8                      at one REFpb in 45 slots. The case now waits until the debt
       intervals)                                                              is paid, within a bound taken from the set's timings, and
                                                                               then checks two intervals
D14    At testbench seed 3 (self_refresh_debt), rank 0 of channel   minor      A fault of the documents. The specification's Picker and     test=refresh_debt, every case alone at seeds 1 to
       1 had a CAS, ACT or PRE ready in every slot from 5,956 to               Refresh sections give ordinary refresh only slots that       4 and in +case=all (make eco-directed)
       6,037, so idle rank 1 took no ordinary REFpb and owed 3,                nothing else wants, which the picker does, and the urgent
       against the interface manual's rule of at most 2 for an                 level still bounds the debt. The interface manual's rule
       idle rank. Seed 12 (self_refresh_beside_traffic) shows the              now holds only while the other rank has no queued work
       same on channel 0, and release 1.0 fails the same way at                either and the set is legal, and the reference model checks
       seed 3                                                                  it so
D15    Three cases failed at some seeds for faults of their own.    minor      Testbench faults, with the RTL as specified. below_range     test=refresh_debt cases below_range, mrst_debt and
       below_range (seeds 2 to 8, 11, 12) let 4 REFpb through in               uses tpbr2pbr 20, so fewer REFpb fit than intervals end.     swap_debt, alone at seeds 1 to 4 and in +case=all
       60 slots against 3.75 interval ends, so the debt fell below             mrst_debt withdraws the unsent requests while the ports are  (make eco-directed)
       7 once the traffic stopped. mrst_debt (seed 2) left                     closed, which the interface manual allows, and fails if a
       requests unsent behind the holds, which the front end sent              port is ready. swap_debt waits for an interval in which
       after the restart. swap_debt in +case=all timed the                     both channels owe 5
       frequency change from channel 0's debt alone
D16    No test issued an MRW while a refresh was critical, so a     minor      The case mrw_hold drives rank 0 of channel 1 past 8 owed     test=refresh_debt case mrw_hold, alone at seeds 1
       mutant that keeps a rank's own critical level off its MRW               below the legal range and writes an MRW to it. The manual's  to 4 and in +case=all; mutant 9 of the sign-off
       hold (refresh_critical stuck at 0 in hold_for_refresh)                  bound, and the model, no longer count slots under a          draw
       survived. A new case that does so at testbench seeds 2 and              critical refresh. A copy of the RTL with the mutant fails
       3 of +case=all then met the interface manual's bound of                 the case (MRW while a refresh of the channel is critical)
       tras + twr + 32 slots for MRW-2, which the critical hold
       breaks
D17    At the release bars sign-off counts only the design's        minor      test=refresh ends with the case mrw_hold (0.4 s more). The   test=refresh (run x10: mutant 9 caught by the
       twelve bench runs, and run s9 left mutants 5, 9, 15 and 26              gate mutants change no port and stay survivors of the        design's bench); extra bench with the gate checker
       of all modules and 92, 94, 98 and 101 of control logic.                 design's bench; the checker catches them in the extra        (mutants 15, 92, 101)
       Mutant 9 is caught by the case mrw_hold, which ran outside              bench. Read, not proved: 94 loads request_epoch at every
       the twelve runs. Mutants 15, 92 and 101 hold a regional                 edge instead of at a pop, and request_epoch reaches only
       gate's enable at 1, which only the gate checker sees, and a             the payload register file's write data, written only in the
       bench that binds into the design's clock-gate cells fails               edge after a pop, so no port can differ. 5 lets
       sign-off's design check (the bench reaches inside the                   ingress_epoch follow one edge after the ingress block ends,
       design)                                                                 and 98 keeps completions of an old fabric epoch, which the
                                                                               channel core already withholds (cpl_push needs a fresh
                                                                               payload epoch). 26 changes refresh_bank_next of an ordinary
                                                                               refresh, and a REFpb names its pair by bank[2:0] on DFI.
                                                                               Whether any input timing shows 5, 26 or 98 at a port was
                                                                               not analysed
D18    Mutant 94 of the sign-off draw loads ``request_epoch`` at    minor      No change needed. The payload register file takes            scripts/mutants/prove.sh request_epoch
       every edge instead of at a pop, and survives the twelve                 ``request_epoch`` only with a request in the request         (k-induction at depth 6 on the whole channel core,
       runs                                                                    register, and at that edge both versions hold the epoch of   39 s on release 1.1 and 64 s on 1.2); it fails on
                                                                               the pop. Proved                                              a copy with the epoch inverted
D19    Mutant 26 sets bank bit 3 of an ordinary REFpb candidate     minor      Still a survivor. A REFpb names its pair by bank[2:0], and   twelve runs on a mutated copy pass; induction (25
       and survives. The sign-off report names the constant of                 bit 3 reaches only the picker's check against a CAS or PRE   min) and property-directed search (40 min)
       ``refresh_valid_next``, but its model changes the bank                  of that rank in the pick register, which cannot name a bank  undecided
                                                                               of a pair whose REFpb is a candidate. Not proved
D20    Mutant 5 lets ``ingress_epoch`` follow the synchronized      minor      Still a survivor. The register changes only when a second    twelve runs on a mutated copy pass; a monitor saw
       epoch one edge after the ingress block ends, and survives               ``arst_n`` reaches mclk just as the first block ends. The    no such edge in them
                                                                               FIFO is then empty and blocked again and every request in
                                                                               the channel is already stale. Not proved
D21    Mutant 98 keeps completion words of an old fabric epoch,     minor      Still a survivor. In RTL no word of another epoch reaches    twelve runs on a mutated copy pass; the assertion
       and survives                                                            the aclk side, since the core pushes only completions of     on the pushed epoch undecided after 40 min; the
                                                                               the epoch it saw and a fabric reset blocks and clears the    monitors silent
                                                                               completion FIFO before ``ingress_epoch`` moves. The compare
                                                                               covers synchronizers that resolve a cycle apart. Not proved
D22    In a sign-off draw on an early release 1.2 copy, mutant 96   minor      A proof of the module against its mutant found them equal:   yosys equivalence of the module and its mutant;
       inverted the rank compare of the deadline's own-ACT-1 test              that test mattered only with no ACT-1 in the pick register,  the final RTL
       for the last stage, and survived                                        where it is always false. The final RTL drops the test
                                                                               there
D23    In the same draw, mutant 97 inverted the critical-refresh    minor      Killed: test=latency case rank_command needs a hold with no  a copy with the mutant fails test=latency
       input of the deadline logic, and survived                               refresh critical, and case critical_refresh now checks that
                                                                               a critical REFpb takes the first slot that its rules allow
D24    In the sign-off draw on the final release 1.2 copy (run      minor      Still a survivor. It differs only when a second ``arst_n``   a sweep of the gap between two fabric resets in a
       y15), mutant 6 lets ``ingress_epoch`` load one edge after               comes 3.6 to 5.6 ns after the first is released. The FIFO    scratch copy of test=reset_crossing reaches that
       an ingress block ends, as mutant 5 did, and survives                    is then empty and blocked again, and every request is        edge 20 times in 160 rounds, with the mutant's
                                                                               already stale. Not proved                                    port trace equal to the design's; the twelve runs
                                                                                                                                            never reach it
D25    In the same draw, mutant 92 holds ``timers_busy`` of one     minor      No change. The enable decides only whether a stopped region  extra bench: test=lowpower and test=refresh_debt
       rank at 1, so its bank-state gate never closes, and                     is clocked. The regional gate checker catches it, but as an  +case=all fail on the mutated copy and pass on the
       survives the twelve runs                                                extra bench, which release runs do not count                 design
D26    In the same draw, mutant 95 loads every request register at  minor      No change expected, since every reader takes these           scripts/mutants/relational.sh request_registers; a
       every edge instead of at a pop, and survives                            registers only with ``request_valid`` or through a deadline  copy that reads ``request.rank`` without
                                                                               stage that is read only while valid. Not proved: the         ``request_valid`` fails its base case at step 3
                                                                               relational induction's base case passes at depth 4 and its
                                                                               step was not closed
D27    In the same draw, mutant 100 keeps completion words of       minor      Still a survivor, as D21. No such word reached the aclk      twelve runs on a mutated copy pass; a scratch
       another fabric epoch, as mutant 98 did, and survives                    side in the reset, workload and backpressure runs, and a     monitor saw no such word
                                                                               proof of the channel with any core and resets of the
                                                                               minimum length was undecided after 10 minutes
=====  ===========================================================  =========  ===========================================================  ==================================================

Activate deadline review
========================

Release 1.2 changes the class decision so that a request to an idle bank of
a synced rank has its ACT-1 on DFI by edge 6. The change was reviewed once
by a reviewer who had only the requirements, the plan and the changed
Channel pipeline and Picker sections, with Refresh, Low power and Frequency
change for reference. The reviewer worked the D3 sequence at every offset,
two to four idle-bank requests one cycle apart, an ACT-1 at its deadline
against a CAS stream, a CAS-WS of the other rank, urgent and critical
refresh and a power-down exit, a frequency change in the window, an entry
picked at its deadline, and reads and writes against the drain. The rows
below give each finding as it stood and what release 1.2 does about it.

=====  ===========================================================  =========  ===========================================================  ==================================================
id     failing case                                                 severity   fix or reason                                                test or run
=====  ===========================================================  =========  ===========================================================  ==================================================
A1     Past the pick of edge 5 the entry lost its priority, so a    serious    One entry that a rule of the DRAM or a critical refresh      test=latency case back_to_back; case trrd_switch
       second request to the same rank, held by ``trrd``, waited               kept past edge 5 keeps rank commands and urgent refresh      fails on both releases (runs y13, y15); the
       behind CAS-WS, urgent REFpb and CAS for five more slots                 held until its ACT-1, but not CAS, which cost the read       measure's bounds in every run (runs y12, y15)
                                                                               stream a slot a time (run y7). Every other fresh entry
                                                                               whose ACT-1 is ready holds rank commands of its own rank
                                                                               and urgent refresh of either rank (run y15). A slot that a
                                                                               CAS takes after the rule ends stays a miss, and so does a
                                                                               rank command of the other rank
A2     The holds need the pick made at the edge before them, so     serious    The specification now states the compare with the pick       release 1.2's layout stage, runs e2 to e4 of
       the claim that the picker loop gains no logic was wrong                 register and the gates on the picker's registered inputs.    release 1.2 (run record Release 1.2, Layout)
                                                                               The decode is registered with the stages, which took the
                                                                               first layout estimate from -388.6 ps (the idle-bank lookup
                                                                               in the loop) to -22.6 ps, from a stage's ready flag through
                                                                               the hold into the pick register
A3     A younger urgent request to the bank of an idle-bank         serious    The channel marks the bank of each fresh entry until its     test=latency case urgent_younger (run y13)
       request, on another row, took the ACT-1 first, and the                  ACT-1, and a request to a marked bank is not an ACT-1
       older waited ``tras`` and a PRE                                         candidate until the bank has opened
A4     An urgent refresh of the entry's own pair blocks its ACT-1   serious    Not fixed. Activating a bank of the due pair puts the REFpb  listed miss, reported apart by the measure in
       until the pair's PRE, REFpb and ``trfcpb``                              behind ``tras`` and a PRE while the entry's CAS stays held   every run (test=latency case urgent_refresh)
                                                                               by the urgent block. The specification lists it as a miss
                                                                               with its bound
A5     A frequency change that starts inside the window holds the   serious    Not fixed. The change stops every new ACT-1 and sends the    listed miss (test=latency case frequency_change)
       ACT-1 until after self-refresh                                          ranks to self-refresh, and an ACT-1 let through would be
                                                                               precharged again before its CAS. Listed with its bound
A6     A REFpb picked at edges 1 or 2, before the request is an     serious    Fixed from edge 3: no rank command or refresh of the         test=latency case refresh_edges (run y13)
       entry, holds it through ``trrd``                                        entry's rank is picked from edge 3 to its ACT-1 or edge 5.
                                                                               At edges 1 and 2 the request's bank is not yet known to be
                                                                               idle, and holding every request's rank at edge 2 cost the
                                                                               read stream 75 CAS per 1,000 cycles (run y9), so a REFpb
                                                                               there stays a listed miss
A7     Four idle-bank requests in four consecutive cycles need      serious    No order meets it. The ACT-1 of another entry picked first   listed miss; test=latency case back_to_back, case
       four ACT-1 and three ACT-2 in six slots                                 is a listed miss with its bound of two slots each            three_requests (run y13)
A8     The urgent-refresh bound of the Picker section no longer     minor      Restated: each slot that an idle-bank ACT-1 holds it adds    make model, activate deadline configurations
       held while idle-bank requests keep arriving                             one, and the critical level bounds the rest
A9     The rate cost of the holds was not quantified                minor      Measured: the read stream keeps 500 at the sign-off          test=workload, runs y6 to y8
                                                                               configuration and seeds 1 to 21 once the ordinary refresh
                                                                               waits for an empty ingress pipeline, and loses a slot a
                                                                               time when an entry past edge 5 holds CAS
A10    "Bank and rank ready" could be read as timers only           minor      The specification lists the full ACT-1 candidate condition,  test=latency cases urgent_refresh and
                                                                               which the RTL uses, the due-pair block and the frequency     frequency_change
                                                                               change included
A11    A Picker paragraph still counted each urgent refresh as a    minor      Deleted. The plan is not a project document and keeps its    the specification
       hold of two slots, against the new rule                                 old text
A12    A PDE or SRE picked at edge 0 races the pop of a request     minor      The measure judges edge 0 with the commands on DFI up to     the measure in every run
       for that rank, which then waits ``tcspd``, PDX and ``txp``              slot 1, so a PDE picked at edge 0 makes the rank unsynced.
                                                                               The RTL is unchanged
A13    WCK stop was missing from class 2 of the class table         editorial  Added                                                        the specification
A14    A fresh entry that the window and the held register had      serious    Every fresh entry whose ACT-1 is ready holds rank commands   the measure in every run (run y15); test=latency
       dropped lost its slot to a CAS-WS of its own rank after a               of its own rank and urgent refresh of either rank,
       self-refresh exit or a frequency change, or to an urgent                registered beside the queue flags. Beyond their bounds 67,
       REFpb of its rank that restarted ``trrd``: 78 of 284                    82, 62 and 73 became 48, 51, 60 and 59, the worst 264
       requests beyond their bounds over four seeds, the worst of              became 205, and the rate stays 500 at seeds 1 to 8
       each run among them (run y15)
A15    With another command order a CAS goes out with only 7        serious    Not fixed in releases 1.0 to 1.2, whose logic is release     test=backpressure catches it on the candidate;
       completion words free, against the interface manual's 8:                1.0's. Release 1.1 reaches it with cpl_ready held at 0       test=repairs case completion_room (E3)
       the room flag reaches the pick through three registers, so              (E3). Fixed in release 1.3, whose room flag counts the CAS
       the CASes of the last slots are not yet counted. A                      commands already picked
       candidate that held the other rank's CAS-WS for fresh
       entries (run y15) failed test=backpressure at every seed
       with 29 CAS against 28
M1     Murphi: a WCK stop of rank 1 at edge 4, a RD16 of rank 0 at  serious    The D3 case in another order. Release 1.2 puts it at edge 4  make model-counterexamples, deadline_release_1_1;
       5 and a CAS-WS of rank 1 at 6 put release 1.1's ACT-1 at                                                                             test=latency cases rank_command and wck_sync
       edge 7
M2     Murphi: a CAS-WS of the entry's rank picked while a timer    serious    The window holds rank commands and refresh of the entry's    deadline_late_command (still reports edge 11
       still held the entry kept its ACT-1 out of the pick of edge             rank from edge 3 to 5, ready or not. After the window such   against 10, after the window); test=latency case
       5 (edge 7)                                                              a CAS-WS still costs a slot, which the bound allows, and a   ready_at_deadline
                                                                               later MRW pair one more, which it does not
M3     Murphi: after another entry's ACT-1 at edge 6 a RD16 takes   minor      The held entry holds no CAS, since that costs the read       deadline_other_act_bound; test=latency case
       edge 8, and the ACT-1 lands at edge 9 against the table's 8             stream slots (run y7). Listed as a miss                      trrd_switch (listed miss)
M4     Murphi: an MRW requested for the entry's rank clears its     minor      Not fixed: the MRW needs the rank's banks precharged.        deadline_own_mrw
       ACT-1 flag until MRW-2 has gone                                         Listed miss in the specification
M5     Murphi: an ordinary refresh armed on a pair with a waiting   serious    The arming checks for waiting entries as the REFpb does      picker_armed_refresh_wait (run y14)
       entry blocked its ACT-1 until the refresh turned urgent,
       about 2,190 slots at 900 MHz, once ordinary REFpb skipped
       pairs with waiting entries
M6     Murphi: a PDE picked at edge 0 or 1, before the rank shows   minor      Not fixed. Listed miss in the specification; the measure     deadline_late_pde
       the request as work, holds the ACT-1 for ``tcspd``, PDX and             counts a PDE picked by edge 0 as leaving the rank unsynced
       ``txp``
M7     Murphi: a CAS every second slot and an idle-bank request     minor      The critical level bounds it, and the Picker section says    picker_fresh_urgent_wait (no verdict in 300 s,
       every third slot hold an urgent REFpb without a fixed bound             so. The window no longer holds an urgent refresh of the      counted as failing)
                                                                               entry's own pair, which had made picker_stream_quiet exceed
                                                                               its urgent limit
M8     Murphi: fresh requests of one rank, each arriving as the     serious    Not fixed. Rank commands have no critical-level release, so  deadline_fresh_command_wait (counterexample);
       last one's ACT-1 is picked, hold that rank's commands                   an MRW of that rank waits for as long as such requests keep  deadline_command_wait passes at 7 with arrivals
       without end, since the window holds rank commands at edges              coming, bounded only by the rank's idle banks; CAS-WS, PDX   bounded
       3 to 5 whether the entry is ready or not (wait limit 12                 and SRX wait at most until the queue is full. Listed
       fails, with or without the mark of A14)
M9     Murphi: at ``trrd`` of 2 or less (400 MHz and below) the     minor      The critical level ends it, which none of the holds delays.  deadline_fresh_urgent_wait (counterexample);
       due registers hold the other rank's urgent REFpb under a                Listed                                                       deadline_urgent_wait passes at 3
       stream of fresh requests
=====  ===========================================================  =========  ===========================================================  ==================================================

Findings on release 1.0
=======================

These came from reading release 1.0 (commit 06d733a) and its records.

=====  ===========================================================  =========  ===========================================================  ==================================================
id     failing case                                                 severity   fix or reason                                                test or run
=====  ===========================================================  =========  ===========================================================  ==================================================
F1     The regional-gate checker, which catches the three clock-    serious    It is an extra bench of both sign-off configurations again.  sign-off mutants of release 1.0 and 1.1; CI run x9
       gate mutants that survive otherwise, was left out of the                CI finds its time by running steps side by side and by a
       bench to save a minute of CI                                            testbench that builds in under 5 minutes instead of 26, and
                                                                               took 21.9 minutes from a clean checkout beside another run,
                                                                               and 14.7 minutes alone (run x11)
F2     The starvation run swept slots 0 to 15 of the 25 queue       minor      The sweeps cover every slot                                  test=starvation
       entries, so a fault in the upper ten slots went unseen
F4     The clock trunk script named the seven regional gates by     minor      The script finds the gates as the cells of the gate          make check-floorplan, and its case with a gate
       instance path, so a renamed instance would leave a gate off             wrapper, and the placed-design check fails when there are    removed
       the trunk without an error                                              not seven
=====  ===========================================================  =========  ===========================================================  ==================================================

Faults of release 1.1
=====================

A fault report on release 1.1 gave ten faults, each with its rule, its input
and its cause as far as it was traced. Release 1.3 repairs all ten on release
1.1's patched copy, with a directed case for each that fails on release 1.1
and passes on release 1.3 (``make repair-directed``), and restores two checks
of the reference model (E11). E12 to E14 were found while the repairs were
tested.

=====  ===========================================================  =========  ===========================================================  ==================================================
id     failing case                                                 severity   fix or reason                                                test or run
=====  ===========================================================  =========  ===========================================================  ==================================================
E1     A PHY that keeps to the documented handshake hangs every     serious    Fixed in release 1.3. Each channel lowers its own            test=repairs case dfs_handshake; the PHY model in
       frequency change and the PHY initialization of                          init_start at the first low of its own init_complete, on     every run
       CTRL.phy_init_start: init_start fell only after                         both paths. The testbench's PHY lowers init_complete 2 to
       init_complete had risen again, and one init_start served                20 slots after init_start rises and holds it low until
       both channels                                                           init_start falls
E2     A lone write to an idle bank has its ACT-1 in slot 5 from    minor      Fixed in release 1.3. The drain terms are registered one     test=repairs case write_act_slot
       edge 0, a read in slot 4, because the drain terms read the              edge ahead and count the request written at edge 2, also
       registered write count, which does not yet hold the entry               for the empty read queue and the high watermark
       written at edge 2
E3     With chN_cpl_ready held at 0, the 29th RD16 leaves with at   serious    Fixed in release 1.3. The room flag counts the CAS commands  test=repairs case completion_room;
       most 6 of 32 completion words free, since the room flag                 picked whose completion is not yet written and asks for 9    test=backpressure
       counts no CAS already picked (the form of A15 seen on the               free words, so at every pick at least 8 of 31 are free; 26
       RTL)                                                                    CAS go out where 29 did
E4     POLICY2.pre_age of 10 or less livelocks a bank: a younger    serious    Fixed in release 1.3. A miss waits for its PRE only once     test=repairs case pre_age_livelock;
       miss ages out before trcd, stops the CAS that the row was               the open row has taken a CAS since its ACT-1, so every       test=starvation
       opened for, and the next ACT-1 opens the same row again                 activate serves a CAS. The overdue-precharge check of
       (457 PREpb in 30 us)                                                    test=starvation follows the rule
E5     After a frequency change or a self-refresh exit under        serious    Fixed in release 1.3. A rank pays its debt off before SRE,   test=repairs case debt_after_exit;
       traffic the debt reaches 8 to 11 with a legal set and                   idle or in the drain, and enters owing at most 4. B gains    test=refresh_debt case swap_debt
       REFSTAT flags are set: a rank enters self-refresh owing 6               ceil(trfcpb/2) and ceil(txsr/3), below its first term at
       and two or three intervals end in txsr                                  every operating point
E6     With power-down and self-refresh both enabled an idle rank   serious    Fixed in release 1.3 by the payment before SRE. An idle      test=repairs case idle_self_refresh; the reference
       never enters self-refresh: a powered-down rank takes only               rank enters within tsridle + tcspd + txp + k (tpbr2pbr + 2)  model's idle-rank check
       urgent REFpb, and SRE waits for every pair's trfcpb, which              + trfcpb + 48 slots of its last CAS
       a REFpb each interval keeps from ending
E7     With CTRL.start cleared no REFpb is issued and no interval   serious    Fixed in release 1.3. Refresh, power-down and self-refresh   test=repairs case refresh_without_start
       is counted, so the DRAM goes unrefreshed without a flag                 run from the first CTRL.start after mrst_n until the next
                                                                               mrst_n
E8     An arst_n asserted in the setup window of an aclk edge can   serious    Fixed in release 1.3. The edge detector reads the reset      test=repairs case epoch_split_capture, which
       leave the epoch unchanged, since the asynchronously                     through a two-flop synchronizer                              forces the split capture
       asserted reset fed the epoch and its edge detector as data
E9     Two arst_n pulses while mclk is stopped for a retune cancel  serious    Fixed in release 1.3. The mclk copy of the epoch returns to  test=repairs case epoch_double_pulse
       in the one-bit epoch, and 60 to 66 old requests issue with              aclk, a reset toggles the epoch only when the copy has
       dp_stale = 0                                                            taken the last toggle, and the ports take no request until
                                                                               then
E10    prst_n while mclk is stopped under an mclk access lets the   serious    Fixed in release 1.3. A request raised to mclk outlives      test=repairs case prst_cut_access
       next access run under the cut access's decode: a read of                prst_n alone, and the hold registers load only with a new
       CTRL wrote it                                                           request
E11    The reference model left out the idle-rank rule and the      serious    Fixed in release 1.3's test patch. Only the wait for an SRE  every run with self-refresh enabled
       critical holds in every slot while self-refresh was                     is left out of the idle-rank rule, and the critical holds    (test=lowpower, dfs, refresh_debt)
       enabled, so no run could see E6                                         are checked in every slot
E12    The pair timers keep the old set's trfcpb through a          minor      Not fixed, found while the repairs were tested. Every        reference model trfcpb check; case debt_after_exit
       frequency change, so with txsr below trfcpb an ACT-1 can                device has txsr above trfcpb, and the random sets of         draws txsr >= trfcpb
       reach a pair inside the new set's trfcpb of a REFpb issued              debt_after_exit draw it so
       before the change
E13    During a write drain held by writes above wr_low, a read to  minor      Not fixed. Existing behaviour of the drain rules, part of    none
       an idle bank is not an ACT-1 candidate although nothing                 the activate latency miss (D3)
       else can be picked
E14    A request raised in the two pclk cycles after mrst_n ends,   minor      Not fixed. The pclk view of the mclk reset lags its          none
       cut by prst_n in the same cycles, while mclk then stops,                release; no retune can run that soon after mrst_n
       would bring E10 back
=====  ===========================================================  =========  ===========================================================  ==================================================

