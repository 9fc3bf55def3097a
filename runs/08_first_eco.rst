08 first ECO round, stopped by memory
=====================================

``make eco FLOW_VARIANT=m2adj NUM_CORES=8`` ran flow/eco.tcl on run 07's
routed database to repair its slack and slew misses. It was killed by the
kernel's out-of-memory handler in the first iteration of detailed routing,
so no database, GDS or sign-off run came from it. Nothing of this run is in
the design.

What the repair did, read from its log::

    worst slack max -4.5
    worst slack min -16.2
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 816 endpoints with hold violations.
        final |       0 |     884 |            0 |    +0.3% | -16.200 | -16.200 | bank[3].bank_update/sum[16]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0950] ECO: 3703 nets to route again

The extracted wires were read for every net, but the resizer had no
parasitics source of its own (EST-0027), so each net that it changed was
timed with no wire at all. Three faults of the round follow from that, and
each needs a change to flow/eco.tcl before the next run:

* repair_design found one slew violation where signoff counts 21 to 22 pins
  over. The misses are at the loads of long nets, so the driver's own slew,
  which the repair reads, is within the limit.
* Hold repair inserted 884 buffers for 816 endpoints within the 10 ps
  margin, and the worst endpoint, the scan input path to chain 14's first
  flip-flop, stayed at -16.2 ps throughout. Whether buffers went onto that
  path and were timed without delay, or never reached it, was not found
  out, since no database was written. The flow's constraints put that path
  at -16.2 ps where signoff reads -8.4 ps, because they hold the input
  delay as a number fixed when the tree was built.
* The setup repair swapped one cell's Vt, which is likely sound, but was
  judged on the same mixed parasitics.

Detailed routing then loaded the whole routed design. Pin access took 5:57
and left 8.9 GB in use, and the first iteration grew to 26.5 GB within 1:48
and to 49 GB before the process was killed, with no swap file in place::

    Out of memory: Killed process 942 (openroad.bin) total-vm:50210264kB, anon-rss:48986312kB

So an ECO's detailed route on this block needs as much memory as the first
routing, and must run alone with a swap file, as run 07 did. The misses of
run 07 stand in signoff/pending unchanged.

Probe of the repair's parasitics
--------------------------------

A scratch session (not committed) then loaded the same database and
extracted wires, and ran ``estimate_parasitics -global_routing``, which gives
the resizer a source of its own, before repairing. The global-route estimate
reads the design far more kindly than extraction::

    worst slack max -4.5      extracted
    worst slack min -16.2
    worst slack max -0.3      global-route estimate
    worst slack min 9.9

So a repair on that estimate would not see the hold misses, though it does
see the regression unit's slew net (347.8 ps at its loads). With a fanout
limit of 32 set in the session, repair_design had buffered 1,092 nets with
8,728 buffers (+2.3% area) after 142,000 of 146,670 nets, and was stopped
after about 35 minutes of it. A limit that low is far too broad for an ECO. It belongs in
the flow's constraints at the next full run, with a value chosen from the
fanout spread. The next ECO round should instead make targeted edits
(delay cells at the few hold endpoints, a split or a larger driver on each
slew net, a Vt swap on the setup path) and extract again in the same
session before routing.

