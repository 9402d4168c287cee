# Release 1.3 is laid out anew by the release's flow on release 1.1's outline. Its ports, pin shapes,
# pin order and outline are those of release 1.1, so that the block drops into the same place on the
# chip.
[frozen]
start = "build/flow/results/asap7/dmc_sched/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 repairs release 1.1's RTL and is laid out anew with the same floorplan, pin, grid and clock scripts, so its ports, pin shapes, pin order and outline stay those of release 1.1"
