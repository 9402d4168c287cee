First CI run from a clean checkout
==================================

``make ci`` was run on a fresh clone with an empty HOME, as CI runs it. It
took 11 minutes in all, 9 of them for the testbench and its mutants on 14 cores.
Lines from its log:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        18 of 18 items passed, 202 s
  OPEN  mutants      1 of 2 items passed, 341 s
  SIGNOFF PARTIAL dmc_sched (not signed off): 3 passed; open: mutants
  check_floorplan: 0 failed
  worst slack max 65.02
  worst slack min 18.70
  tns max 0.00
  Verdict: EQUIVALENT (exit 0)
  Verdict: NOT-EQUIVALENT (exit 1)        (the swapped-gate case, as it must)
  SIGNOFF PARTIAL dmc_sched (not signed off): 5 passed    (--early on the placed DEF)

The mutant check caught 25 of 30 mutants over all modules (bar 26) and 15 of
20 in control logic (bar 14), and stands in ``signoff/pending`` with the
survivors. The placed-design check also ran its two bad inputs, a pin moved
to the wrong edge and an unused scan port, and both failed as they must.

Not run in CI: coverage (99.4% of lines and 98.0% of branches on an earlier
testbench), gate-level simulation, the clock tree and everything after it.
