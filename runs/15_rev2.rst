15 revision 2 as a functional ECO on release 1.1
================================================

Run 15 builds revision 2 (``STALL_COUNT`` at 0x09 and ``ID`` version 2) as
a functional ECO on release 1.1's closed database. The start is run 14's
ECO database (``base_eco``), in a copy of run 14's build folder, whose
netlist, wires and figures equal the release check of 65ddb95 and run 13.
Release 1.1's own stages were not built again. The ECO ran at the flow's
thread counts (four for the patch session, six for routing) with jemalloc
preloaded for routing, on the 47 GiB machine with no swap file. The patch
session, the sign-off checks that need no routing, and the bench, coverage
and mutants of the patched RTL passed. The detailed route of the patch's
nets stopped three times with DRT-1231, so revision 2 has no routed database
and no full sign-off run. Run 16 (runs/16_rev2_route.rst) replaced this
run's route session, eco/revision2_route.tcl, and eco/access_nets.txt, which
stand in the repository at 7dfb0b7.

The gate-level change
---------------------

The stall counter is new logic behind new ports of the ingest, so its cells
are taken from synthesis of the patched RTL with the flow's settings: the
module ``stall_counter`` of the revision's hierarchical netlist, 376 cells
(64 flip-flops, swapped for their scan twins), copied into the database
under ``ingest/stalls`` with the synthesized names (eco/module_cells.py).
One inverter gives the frame window from the ingest's ``open`` flip-flop,
whose output is inverted. The read of 0x09 and ``ID`` version 2 touch only
the read data's next state, so they are 42 gates built in the script in
front of the 32 read data flip-flops: the decode of addresses 0x09 and 0x00
on the register file's execute term (a net that the script checks by its
driving gates), an AO21 for each bit that adds the register when 0x09 is
read, and the change of ``ID`` bits 0 and 1. Synthesizing the register file
again would have replaced its 1,147 cells for a change of one read case.

Session 1, the patch (eco/revision2_patch.tcl)
----------------------------------------------

::

    [INFO FLW-0980] ECO: 239443 fillers taken out
    [INFO FLW-0987] ECO: 419 new cells legalized, 149172 cells locked
    [INFO FLW-0990] ECO: new clock pins on 3 leaf nets: clknet_leaf_107_ingest_clk 26 clknet_leaf_104_ingest_clk 6 clknet_leaf_99_ingest_clk 32
    [INFO FLW-0991] ECO: 33 new flip-flops in chain 4 after position 1008, now 1355 long
    [INFO FLW-0991] ECO: 19 new flip-flops in chain 3 after position 242, now 1339 long
    [INFO FLW-0991] ECO: 8 new flip-flops in chain 6 after position 693, now 1328 long
    [INFO FLW-0991] ECO: 4 new flip-flops in chain 5 after position 311, now 1325 long
    [INFO FLW-0992] ECO: clk chains from 1320 to 1355 flip-flops, 2.65% apart
    [INFO FLW-0997] ECO patch, before repair: worst setup 3.4 ps, worst hold -20.6 ps, 0 slew and 0 capacitance violations
    [INFO RSZ-0051] Resized 46 instances: 2 up, 0 up match, 0 down, 44 VT
    [INFO FLW-0998] ECO: hold round 0, 1 endpoints within 10 ps
    [INFO FLW-0996] ECO: repair added 3 cells, the hold buffers named eco_hold_* and the others eco_repair_*
    [INFO FLW-0997] ECO patch, after repair: worst setup 3.4 ps, worst hold 2.0 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0988] ECO: 238944 fillers restored, 499 covered by new cells
    [INFO FLW-0982] ECO: 422 cells added, 483 nets to route, 61 of them old nets whose pins changed

Each new cell was placed at the mean of the cells that it connects to and
legalized with every old cell locked (largest move 4.6 um), so the counter
stands between the ingest's window register and the register file, along
the die's middle (runs/images/15_rev2_placed.png, new cells in magenta).
The clock pins of the 64 new flip-flops joined the nearest three leaf nets
of the ingest's clock, and their scan enables the nearest old flip-flop's.
They joined the four nearest chains of ``clk``, at most 33 in one, so the
chains of ``clk`` run from 1,320 to 1,355 flip-flops (2.65% apart, limit
5%). Timing was read on release 1.1's extracted wires for the old nets and
placement estimates for the new ones. The worst hold before repair, -20.6 ps,
was at an old flip-flop whose scan input now follows a new one. Repair ran
with every old cell and net dont_touch: two fanout buffers, 46 resizes of new
cells (44 of them threshold swaps) for setup, and one hold buffer in front
of an old scan input (``padding/line_cell[5][29]``). After repair the paths
through the patch read +5.3 ps of setup at worst (the register's next state,
``ingest/stalls/stall_count[3]``, after the count's increment) and +11.2 ps
of hold (``regression/slot[0]``'s scan input), on these estimates; the
setup margin is thin and waits on extracted wires. 499 fillers
gave way to new cells and the other 238,944 were put back under their own
names. The changed nets are the patch's 422 new nets and 61 old nets whose
pins changed (the read data's old next-state nets, the sample pins' buffered
nets, the execute and address nets, three clock leaves, the scan enables and
the chains' links).

Checks on the patched database
------------------------------

Session 1 was run a second time from commit 839fb37's script in a folder of
its own, and wrote the same database, constraints, cell, net, chain and
filler records byte for byte. Sign-off on the patched database before
routing (``-D variant=rev2_test``, a variant folder that links the
revision's netlist and the session's database) gave:

=============  ==========================================================
check          result
=============  ==========================================================
frozen         PASS, 8 of 8 items; the except list allows 458 changes (the
               patch's 422 cells and 36 old flip-flops with a moved pin)
equiv          PASS, 6 of 6 items, compared with ``scan_en`` at 0
structure      PASS, 6 of 6 items
crossings      PASS, 7 of 7 items
size           PASS, 118,946 logic cells of the 264,000 allowed
gatesim, rtl   started, and stopped after 20 minutes unfinished to leave
               memory for the route probe; not run again
=============  ==========================================================

The frozen check had failed first on the netlist item (the 36 flip-flops)
and on the ``listed`` item (the displaced fillers, which the check does not
count), and an earlier netlist failed to load because the script had named
each gate's output net after the gate. The script now writes the old cells
with a moved pin for the table (eco/frozen_table.py, whose output make
compares with signoff/pamlico_cmp_rev2.frozen.toml) and suffixes the nets.

The patched copy passed the bench (12 runs, ``stall_count`` among them),
coverage (99.0% of lines and 98.9% of branches) and mutants (28 of 30 and
18 of 20, with release 1.1's four survivors: the drain counter bit, bank
7's clock-gate enable, bank 1's busy term and divider mutant 92; the three
stall-counter mutants drawn were caught). Its four-state simulation passed
after 26,042 ``clk`` cycles, with ``STALL_COUNT`` read after reset and after
a frame, and its 3840x2160 frame took 4,172,302 cycles, as release 1.1's.
The scan shift simulation passed on all 16 chains of the patched netlist
(19,957 flip-flops, 228 s). ``.ci/run`` passed on a clean clone of c1dfe06
with an empty HOME in 17.8 minutes, beside the route probe, at the lowest
priority.

Session 2, the detailed route (eco/revision2_route.tcl)
-------------------------------------------------------

The router is set up with ``detailed_route -single_step_dr`` and stepped
with ``drt::step_dr``. Step 0 runs in incremental mode (ripup mode 3), which
routes only the nets without wires and never rips up a net that came in
with wires. Its workers still cover the die, and the worker size sets the
session's memory: release 1.1's flow uses 7 global-route cells (0.57 um
each), which took the ECO route of run 12 to 49.0 GB. With workers of 3
cells the step peaked at 38,384,092 KiB (36.6 GiB), within the 40 GiB
target, and ran at about 10% of the die every six to ten minutes at six threads.
Step 1 takes an offset beyond the die, so that it builds no worker, and the
repair steps after it stay incremental.

The worker size came from a session on run 14's unchanged ECO database,
which set the router up and ran the same incremental step with workers of
3 cells and nothing to route: it peaked at 35,876,708 KiB and was stopped
at 10% of the die. All three attempts on the patched database stopped in
step 0 with DRT-1231, on old pins far from the patch. Attempt 1 ran the route
session before its repair steps were made incremental (they were not
reached), attempt 2 that of 55ae8c5:

.. list-table::
   :header-rows: 1
   :widths: 8 30 40 8 14

   * - attempt
     - set-up
     - stop
     - time
     - peak
   * - 1
     - guides of the 150,046 old nets cleared
     - 40% into step 0, at ``regression/accumulator[41][29]$_SDFFCE_PN0P_/D``
     - 28 min
     - 38,350,424 KiB
   * - 2
     - guides kept, the first pin's net without wires
     - about 52% into step 0, at ``bank[0].bank_update/sum[105]$_DFF_P_/SI``
     - 36 min
     - 38,384,092 KiB
   * - 3
     - as 2, with at least 8 access points made on each pin (c1dfe06)
     - after 50% of step 0, at the same pin as attempt 2
     - 35 min
     - 38,462,108 KiB

The router's worker raises DRT-1231 when a pin that it takes in has no
access point inside the worker's routing box (FlexDRWorker::initNet_term,
read in OpenROAD's source). With workers of 3 cells, about 1.7 um, far more
pins straddle a worker's edge than with the flow's 7, and in incremental
mode every routed net in a worker's box is taken in. A pin that a standalone
``pin_access`` on the patched database gives an access point (the first
one) can still have none inside a small worker. Removing the first net's
wires did not prevent a stop elsewhere, so the stops are not a property of
a few nets, and eco/access_nets.txt, which names that net, is no remedy.
Eight access points on each pin (attempt 3, whose set-up took 733 s against
395) stopped at the same pin as attempt 2, so that pin has no access point
in that worker's box whatever the count. The route script's handler for the
stop did not take the error (it expects the message's text) and the stop
ended the session.
A worker of 4 cells or more would put step 0 above the 40 GiB target (an
estimate from the two peaks, scaled by the workers' area with their 2 um
margin), and 7 was killed at 49.0 GB in run 12.

Probe: the same lever on the flow's own detailed route
-------------------------------------------------------

``make route-probe`` copied run 14's global-route database into a build
folder of its own and stepped release 1.1's detailed route with
eco/route_probe.tcl: the router's own schedule and costs, with workers of 5
global-route cells (2.85 um) in place of 7 and each offset taken within the
worker, at six threads with jemalloc, as the flow routes. The first hour
ran beside ``.ci/run``. From the log::

    [INFO FLW-0971] probe: router set up in 380 s, peak 3952968 kB
    [INFO FLW-0972] probe: step 0, worker size 5, offset 0, 8964 workers over the die, ripup mode 1, 77795 violations, 1852 s, peak 39547384 kB
    [INFO FLW-0972] probe: step 1, worker size 5, offset -2, 9072 workers over the die, ripup mode 1, 3085 violations, 2364 s, peak 41364456 kB
    [INFO FLW-0972] probe: step 2, worker size 5, offset 0, 8964 workers over the die, ripup mode 1, 1185 violations, 585 s, peak 41364456 kB
    [INFO FLW-0972] probe: step 3, worker size 5, offset 0, 8964 workers over the die, ripup mode 0, 67 violations, 192 s, peak 41364456 kB
    [INFO FLW-0972] probe: step 4, worker size 5, offset -1, 8964 workers over the die, ripup mode 0, 6 violations, 16 s, peak 41364456 kB
    [INFO FLW-0972] probe: step 5, worker size 5, offset -2, 9072 workers over the die, ripup mode 0, 6 violations, 8 s, peak 41364456 kB
    [INFO FLW-0972] probe: step 6, worker size 5, offset -3, 9156 workers over the die, ripup mode 0, 0 violations, 142 s, peak 41364456 kB
    [INFO FLW-0973] probe: 0 violations after 7 steps, session peak 41364456 kB

=======================  =====================  =====================
figure                   run 14 (workers of 7)  probe (workers of 5)
=======================  =====================  =====================
violations by iteration  36,716, 4,287, 2,565,  77,795, 3,085, 1,185,
                         46, 10, 10, 0          67, 6, 6, 0
peak resident memory     44,513,504 KiB         41,364,456 KiB
                         (42.45 GiB)            (39.45 GiB)
wire length              980,169 um             975,181 um
vias                     1,458,947              1,513,445
time at six threads      76 min                 92 min
=======================  =====================  =====================

The peak came in the second step, when the routes of the first are ripped
up and routed again, and stands 0.55 GiB under the 40 GiB target. The
probe's route was not carried on to fill, extraction or sign-off, and the
released flow keeps the default worker; the route_memory row gives the
figures.

What was not run
----------------

With no routed database, revision 2 has no fill, extraction, timing on
extracted wires, GDS, full sign-off run, project checks on the database,
hand-off views or release run, and release 1.2 was not declared. ``make
signoff`` with revision 2 was not run from an empty build folder.
