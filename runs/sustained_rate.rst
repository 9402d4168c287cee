Sustained rate against refresh
==============================

The workload run of the testbench measures 483 CAS per 1,000 cycles on the
slower channel in the read stream, against 500. The stream reads rank 0 only,
rotates over all 16 banks and changes each bank's row every eighth visit. No
RTL was changed by this run. Every figure below comes from the workload run
(``+test=workload``) built by Verilator from a copy of the RTL in the build
folder, with a trace module bound into ``dmc_channel_core`` that printed the
pick, the queue count, the refresh debt, the due pair and the read entries per
pair in every cycle.

Cause
-----

Refresh is the only cause. With the refresh interval counter held at zero
(and the model's refresh checks off) the same run gives exactly 500. In the
traced window of channel 0, 306 slots were lost, all but 6 of them within 150
cycles of a REFpb of rank 0.

During the stream an ordinary refresh almost never issues, because it needs its
pair closed or free of queued work and the stream keeps every bank open with
work waiting. The debt therefore climbs to 6 and refreshes run urgent, in
bursts of several pairs about 110 to 150 cycles apart. The due pair is blocked
from the moment the refresh turns urgent, through its precharge and
``trfcpb`` (126 cycles), until its banks are activated again. One request in
eight of the stream goes to that pair, so its entries pile up in the queue:

.. code-block:: text

   cycle  pick         rc  debt  due  CAS flags  read entries per pair 0..7
   11704  REFpb r0 p5  14  6     5    9          1 2 2 2 0 3 2 2
   11760  -            14  5     6    4          0 1 2 2 0 7 2 0
   11810  -            15  5     6    1          0 2 0 1 2 10 0 0
   11818  -            15  5     6    0          0 1 1 1 1 10 0 0

At depth 16 the pop rule leaves 13 to 14 usable entries, and 10 of them held
requests to pair 5, so no CAS was ready for several slots. The REFpb of pair 6
followed at cycle 11823, before pair 5 had been served.

A deeper queue absorbs the blocked entries but leaves a second loss. Urgent
refresh commands (the precharge of the due pair and its REFpb) rank above CAS,
so each one that lands in a CAS slot costs a slot. At depth 24 the trace shows
single lost slots with 10 to 16 CAS flags set, each beside an urgent PRE or
REFpb of rank 0, and a few gaps of 2 to 4 slots where a pair held 12 to 15
entries after a long urgent wait for its precharge (``tras``, ``trtp``).

Changes tried
-------------

Each change was made in a copy of the RTL and measured by the workload run
alone. Queue-chosen order keeps a mask of the pairs refreshed in the current
round and refreshes next a pair without queued work where there is one (the
model's order check was changed to one REFpb per pair per round for these
runs). In the held variant the due pair changes only after a REFpb, or while
it has work and is still open. Urgent after CAS moves urgent refresh below a
ready CAS in the picker, so that it takes the free slot between two CAS.

=======================================  ======  ==============  ==============
change                                   depth   ch0 / ch1 CAS   cas_per_kcycle
=======================================  ======  ==============  ==============
none (as committed)                      16      4,847 / 4,838   483
refresh interval held at zero            16      5,000 / 5,000   500
none                                     20      4,952 / 4,969   495
none                                     24      4,982 / 4,982   498
none                                     28      4,986 / 4,984   498
none                                     32      4,984 / 4,983   498
queue-chosen order                       16      4,733 / 4,775   473
queue-chosen order                       24      4,981 / 4,982   498
queue-chosen order, held                 24      4,989 / 4,986   498
urgent after CAS                         16      4,857 / 4,846   484
urgent after CAS                         24      4,997 / 4,997   499
urgent after CAS                         28      5,000 / 5,000   500
queue-chosen order, urgent after CAS     20      4,938 / 4,928   492
queue-chosen order, urgent after CAS     24      4,996 / 4,997   499
held order, urgent after CAS             20      4,934 / 4,936   493
held order, urgent after CAS             24      4,996 / 4,989   498
=======================================  ======  ==============  ==============

The order of refresh makes little difference with this stream, because every
pair receives the same share of requests and the blocked entries build up
during ``trfcpb`` whichever pair is chosen. At depth 16 the queue-chosen order
was worse, since it precharged idle open banks whose next requests were row
hits, and moved to another pair when a request arrived for the one it had
closed. The queue depth stops helping at 24, and the remaining slots are the
urgent commands that take CAS slots.

Only urgent after CAS at depth 28 reached 500. The same change at depth 24
fell 3 slots short.

Decision and open points
------------------------

The RTL, the specification and the reference model stay as they were. The
change that reached 500 needs both a new picker priority (urgent refresh after
CAS, a change to the Picker section of the dmc_sched specification) and
QUEUE_DEPTH 28, which the first synthesis puts well above the planned size
(77,942 cells at depth 24 against 61,636 at depth 16, run record Queue depth
from the first synthesis, so roughly 86,000 at 28). It has not been reviewed
against the picker loop's timing.

Not checked in this run:

* every testbench run other than the workload, and the sign-off bench check,
  on any of the changed copies
* synthesis, cell count and timing of any change
* the LPDDR5X rule that REFpb pairs may be refreshed in any order, once each
  per round, which the queue-chosen order relies on and which could not be
  checked against JESD209-5
* workloads other than the testbench's read stream, such as a stream that
  avoids one pair, where the refresh order would matter more
