Runs
====

One row for each run that decided something. Slack is mclk at the slow corner
in functional mode. Synthesis rows give the synthesis estimate (ideal clocks,
fan-out wires, before repair). Placement rows give the placed design with
placement parasitics and ideal clocks. Routed rows give the sign-off
command's slack with extracted parasitics, hold at the fast corner, the global
router's edges short of tracks and the detailed router's violations. Area is
standard cells without the eight macros, after synthesis or, for routed rows,
as routed. ECO rows e1 to e5 and e9 give the stage's own estimate at global
routing (e4's setup is sign-off's), and e3 stopped before routing. Rows e8,
e10 and e12 to e17 give sign-off's slack from partial runs, and their hold is
the worst of both modes at FF. e6 stopped in the router. e16 only renamed
e15's rewire cells and has no row. Rows n1 to n3 of release 1.2 give
sign-off's slack from partial runs, and s11 gives releases 1.0 and 1.1, whose
sign-off completed in it. Row n4 of release 1.3 gives sign-off's partial run
on the layout, which s14 then signed off. s15 gives releases 1.0, 1.1 and
1.3 from one ``make signoff``.

=====================  ==============  ==========  ==========  =========  ========  ======  =========  ==============================
run                    stage reached   WNS (ps)    TNS (ps)    hold (ps)  overflow  DRC     area um2   record
=====================  ==============  ==========  ==========  =========  ========  ======  =========  ==============================
depth 24               synthesis       -150        -36,660     n/a        n/a       n/a     10,943     Queue depth from the first
                                                                                                       synthesis
depth 16               synthesis       -245        -62,758     n/a        n/a       n/a     8,857      Queue depth from the first
                                                                                                       synthesis
core timing pass       synthesis       -37         -2,657      n/a        n/a       n/a     10,065     commit dd3d9dc
place 1                placement       -2.8        -2.8        +20.5      n/a       n/a     10,065     Trial placements of the full
                                                                                                       RTL
place 2                placement       +92.9       0           +20.5      n/a       n/a     10,296     Trial placements of the full
                                                                                                       RTL
place 3                placement       -38.7       -93.1       +20.7      n/a       n/a     9,979      Trial placements of the full
                                                                                                       RTL
place 4, RVT flops     placement       -100.8      -2,083      +20.5      n/a       n/a     9,979      LVT registers
place 5, LVT flops     placement       +65.0       0           +18.7      n/a       n/a     9,976      LVT registers
sign-off 1             routed, GDS     +81.8       0           +9.1       0         0       11,158     First routed layout and full
                                                                                                       sign-off
sign-off 2             routed, GDS     +81.8       0           +9.1       0         0       11,158     First routed layout and full
                                                                                                       sign-off
depth 25               synthesis       -1          n/a         n/a        n/a       n/a     13,003     Second freeze: refresh
                                                                                                       priority and queue depth 25
place 6, half copies   placement       -29.6       -1,241      +18.6      n/a       n/a     13,003     Second freeze
t25a, half copies      routed          +58.3       0           +7.5       0         0       n/a        Second freeze
t25b, quarter copies   routed, GDS     +73.7       0           +12.3      0         0       14,840     Second freeze
s3, clean checkout     routed, GDS     +73.7       0           +12.3      0         0       14,840     Sign-off of the second freeze
                                                                                                       and release 1.0
s4, release            routed, GDS     +73.7       0           +12.3      0         0       14,840     Sign-off of the second freeze
                                                                                                       and release 1.0
e1, ECO random match   ECO, routed     -1,218      n/a         +9         n/a       45,090  n/a        ECO stage on the routed
                                                                                                       release 1.0
e2, ECO proved patch   ECO, routed     -617        n/a         +7.6       0         0       n/a        ECO stage on the routed
                                                                                                       release 1.0
e3, repair at place    ECO, placed     -103        n/a         +15.1      n/a       n/a     n/a        ECO stage on the routed
                                                                                                       release 1.0
e4, repair at route    ECO, routed     -3.7        -3.7        n/a        0         0       n/a        ECO stage on the routed
                                                                                                       release 1.0
e5, clocks held        ECO, routed     +22.2       n/a         +14.7      0         0       n/a        ECO stage on the routed
                                                                                                       release 1.0
s5, release 1.0        routed, GDS     +73.7       0           +12.3      0         0       14,840     Sign-off of release 1.0 and
                                                                                                       release 1.1
s6, release 1.1        ECO, GDS        +66.7       0           +13.2      0         0       15,039     Sign-off of release 1.0 and
                                                                                                       release 1.1
e6, all wires held     ECO, routed     n/a         n/a         n/a        0         n/a     n/a        ECO stage on the routed
                                                                                                       release 1.0
e7, wires over cells   ECO, routed     n/a         n/a         n/a        0         279     n/a        ECO stage on the routed
                                                                                                       release 1.0
e8, track rule         ECO, routed     +32.1       0           +7.6       0         0       n/a        ECO stage on the routed
                                                                                                       release 1.0
e9, setup margin 60    ECO, routed     +6.1        n/a         +10.2      0         0       n/a        ECO stage on the routed
                                                                                                       release 1.0
e10, final patch       ECO, routed     +11.8       0           +6.8       0         0       n/a        ECO stage on the routed
                                                                                                       release 1.0
s7, release 1.1        ECO, GDS        +11.8       0           +6.8       0         0       14,913     Sign-off of release 1.0 and
                                                                                                       release 1.1
e12, clock tracks      ECO, routed     +12.5       n/a         +7.1       0         0       n/a        ECO stage on the routed
                                                                                                       release 1.0
e13, entry fix         ECO, routed     -3.5        -12.4       +5.2       0         0       n/a        ECO stage on the routed
                                                                                                       release 1.0
e14, repair price      ECO, routed     -3.8        n/a         +3.9       0         0       n/a        ECO stage on the routed
                                                                                                       release 1.0
e15, rewire            ECO, routed     +18.7       0           -16.2      0         0       n/a        ECO stage on the routed
                                                                                                       release 1.0
e17, clock wires kept  ECO, routed     +20.0       0           +10.9      0         0       n/a        ECO stage on the routed
                                                                                                       release 1.0
s8r, record            ECO, GDS        +20.0       0           +10.9      0         0       n/a        ECO stage on the routed
                                                                                                       release 1.0
s9, release 1.1        ECO, GDS        +20.0       0           +10.9      0         0       15,115     Sign-off of release 1.0 and
                                                                                                       release 1.1
s10, clean checkout    ECO, GDS        +20.0       0           +10.9      0         0       15,115     Sign-off of release 1.0 and
                                                                                                       release 1.1
n1, release 1.2 anew   routed, GDS     +81.2       0           +13.8      0         0       n/a        Release 1.2, Laid out anew
n2, clock pads         routed, GDS     +82.3       0           +14.2      0         0       n/a        Release 1.2, Laid out anew
n3, final RTL          routed, GDS     +69.7       0           +11.7      0         0       n/a        Release 1.2, Laid out anew
s11, clean checkout    routed, GDS     +73.7,      0           +12.3,     0         0       14,840,    Release 1.2, run s11
                                       +20.0                   +10.9                        15,115
n4, release 1.3 anew   routed, GDS     +86.6       0           +10.3      0         0       n/a        Release 1.3, Layout
s12, record            routed, GDS     +86.6       0           +10.3      0         0       14,892     Release 1.3, Sign-off
s13, release bars      routed, GDS     +86.6       0           +10.3      0         0       14,892     Release 1.3, Sign-off
s14, release bars      routed, GDS     +86.6       0           +10.3      0         0       14,892     Release 1.3, Sign-off
s15, clean checkout    routed, GDS     +73.7,      0           +12.3,     0         0       14,840,    Release 1.3, Whole sign-off
                                       +20.0,                  +10.9,                       15,115,    from a clean checkout
                                       +86.6                   +10.3                        14,892
=====================  ==============  ==========  ==========  =========  ========  ======  =========  ==============================

Bench, model and CI runs
------------------------

These runs judged the testbench, the reference model or CI rather than a
layout. Their records are in the record of release 1.1, under the section
named.

======  ============================================  ====================================================  ==========================
run     what ran                                      result                                                record section
======  ============================================  ====================================================  ==========================
x1      reset checks of release 1.1 on the patched    pass, and the spoiled case fails                      Sign-off of release 1.0
        RTL and netlist, with the spoiled case on                                                           and release 1.1 (opening)
        the patched tracker
x2      bench of the patched copy with the first      fail in test=dfs (model) and test=refresh (a finding  the same
        directed tests                                on the design)
x3      bench and coverage of the same                coverage could not run beside a failing run           the same
x4      model at the specification's count, each      two cases fail on faults of the RTL patch             Directed tests of the
        directed case alone on both releases                                                                refresh debt
x5      mended RTL patch, each case on both releases  every case fails on 1.0 and passes on 1.1             Run x5
x6      make eco-bench: bench, coverage and mutants   pass; mutants 86.7% and 80.0% by the design's bench,  Run s7
        of the patched copy                           survivor 9
x7      bench build and twelve runs with each test    5 min 11 s, against about 26 min of compile           Testbench build time
        in its own initial block
x8      directed cases alone at seeds 1 to 12,        case and manual faults found (D14, D15), then all     Seeds of the directed
        sequence at seeds 1 to 4                      pass                                                  cases
x9      CI from a clean clone of c971485              19 of 19 steps passed in 1,314 s                      CI from a clean checkout
x10     lock, design, bench, coverage and mutants of  pass; mutants 90.0% of all and 80.0% of control,      Mutants of the design's
        the patched copy without the extra bench, as  survivor 9 caught                                     own bench
        release runs count them
x11     CI from a clean clone of 50d419e, alone       19 of 19 steps passed in 883 s                        CI alone from a clean
                                                                                                            checkout
x12     CI from a clean clone of db4bbc3, alone,      23 of 23 steps passed in 1,641 s; release 1.2's       record of release 1.2,
        with release 1.2's steps                      testbench and coverage in one run took 1,639 s        CI
x13     CI from a clean clone of b463acb, alone       24 of 24 steps passed in 1,306 s                      the same
x14     CI from a clean clone of bcf4dad, beside run  lost with s11 when the machine ran short of memory,   record of release 1.2, CI
        s11's sign-off of release 1.2                 after 9 steps had passed
x15     CI from a clean clone of bcf4dad, beside a    24 of 24 steps passed in 1,195 s                      the same
        sign-off power run
======  ============================================  ====================================================  ==========================

Release 1.2 runs
----------------

These runs decided release 1.2. Their records are in the record of release
1.2, under the section named. Rates are test=workload's read stream on the
slower channel. The runs of release 1.2's layout stage, e1 to e5r and the
copies d1 to d6, have their own table in that record (section Layout), since
none reached a layout that sign-off could judge.

======  ============================================  ====================================================  ==========================
run     what ran                                      result                                                record section
======  ============================================  ====================================================  ==========================
y1      timing of release 1.1's layout at SS to the   picker loop +42.4 ps, queue flags +20.0 to +31.2 ps   Paths before the patch
        picker, its replicas and the queue flags
y2      twelve runs, fresh ACT-1 ahead of CAS         pass; rate 486                                        The first rule and the
                                                                                                            rate
y3      the same, fresh only for an idle bank         pass; rate 499                                        the same
y4      the deadline rule, seeds 1 to 5               pass; rate 499 at sign-off's configuration, 500 at    the same
                                                      seeds 2 to 5
y5      release 1.1, seeds 1 to 8                     rate 499 at seeds 3, 5 and 7                          the same
y6      ordinary refresh only with an empty ingress   rate 500 at sign-off's configuration and seeds 1 to   the same
        pipeline, seeds 1 to 21                       21; depths 23 and 24 also 500
y7      one held entry past edge 5, CAS held for it   rate 499, 499, 498, 498, 499 at seeds 1 to 5          Holds past edge 5 and the
                                                                                                            rate
y8      the same without the CAS hold                 rate 500 at seeds 1 to 8 and sign-off's               the same
y9      the request register's rank held at edge 2    rate 425                                              the same
y10     the ingress read model against the design's   all but 46 of 700,733 reads agree, those 46 at an     The measure
        pop, twelve runs, both releases, four seeds   mrst_n edge
y11     release 1.1 with release 1.2's test patch     latency run fails; 559 requests beyond every bound    the same
y12     release 1.2, twelve runs, four seeds          pass; 62 to 82 requests beyond their bounds a seed,   the same
                                                      worst figure 266; rate 500
y13     directed cases on both releases               every fault case fails on 1.1 and passes on 1.2;      Directed cases
                                                      trrd_switch and three_requests are listed misses
y14     Murphi models of the deadline on the final    deadline configurations pass, release 1.1 fails; an   Model check against the
        RTL                                           armed refresh blocked a waiting entry (mended);       final RTL
                                                      picker configurations stopped unfinished
y15     each request beyond its bound traced at four  284 cases split by cause; kept: every ready fresh     Holds for the other
        configurations; six changes of the holds      entry holds its rank's rank commands and urgent       entries of a burst
                                                      refresh of either rank, 48 to 60 beyond their bounds
                                                      a seed, worst 209, rate 500
y16     the kept change with CAS held for the held    rate 499 at sign-off's configuration and seeds 1, 6,  the same
        entry past edge 5                             8; 19 to 25 beyond; test=latency fails
======  ============================================  ====================================================  ==========================

Release 1.3 runs
----------------

These runs decided release 1.3. Their records are in the record of release
1.3, under the section named.

======  ============================================  ====================================================  ==========================
run     what ran                                      result                                                record section
======  ============================================  ====================================================  ==========================
y17     the ten directed cases, each alone, on        every case fails on release 1.1 at its own fault and  Directed cases
        release 1.1 and at four seeds on release 1.3  passes on release 1.3; the script fails on a spoiled
                                                      release 1.1 copy
y18     the twelve runs, the refresh-debt cases and   92 of 92 pass; rate 500 at sign-off's configuration,  Regression
        the directed cases at seeds 0 to 3, and the   499 at seeds 2, 4 and 7
        workload at seeds 0 to 8
y19     every frequency change timed on release 1.1   72 of 72 pass; from the reset values up to 2,790      Frequency change with the
        and release 1.3 in three scenarios at seeds   cycles on 1.3 against 342 on 1.1, from the 900 and    payment
        1 to 8 (make dfs-payment)                     200 MHz sets up to 576 and 140 cycles longer
x16     CI from a clean clone of d7d571e, with an     23 of 23 steps passed in 577 s                        CI (runs x16 to x18)
        empty HOME, alone
x17     CI from a clean clone of 5808a7c, with the    24 of 24 steps passed in 491 s                        the same
        proof of mutant 95
x18     CI from a clean clone of 47c098c, with the    24 of 24 steps passed in 514 s                        the same
        flow on release 1.3, alone
======  ============================================  ====================================================  ==========================
