18 revision 2 with the old nets beside the routes kept as regular nets
======================================================================

Run 18 answers try I's sign-off (run 17): corner spacings, end-of-line
and spacing markers beside the patch in DRC and the routing rules, one LVS
short and a clock leaf over the slew limit. It ran in run 15's build folder
(a copy of run 14's), from release 1.1's ECO database (``base_eco``) and the
revision's synthesis, with ``make rev2 NUM_CORES=8`` on the scripts of
42893c3: eight threads for the patch, the splice and the check, six for the
route with jemalloc preloaded, on the 47 GiB machine with no swap file.
Release 1.1's own stages were not built again. The record's commit and the
one after it change comments in eco/revision2_report.tcl and
eco/revision2_route.py and nothing else in the ECO's scripts, so ``make
rev2`` will run the ECO again in this build folder (its inputs' stamp
differs). Try J was worked out first
in a scratch checkout with a build folder of its own (a copy of run 16's),
where sessions 2 to 4 ran by hand on the same patched design; what it
showed is under "How try J was found".

What changed
------------

- **The old nets beside the routes stay regular nets** (eco/revision2_route.py,
  session 3). Every old net with a wire within two global-route cells of a
  guide of a net to route keeps its wire as a regular net, with no guide;
  every other routed net is held as a special net, as before. The router
  judges its routes against a regular net's wires by all of its rules, and
  it rips up only a net that has guides, so these wires stay as they are.
  Step 0 routes in the router's incremental mode (ripup mode 3, which it
  takes itself for a design that comes with wires): it routes the nets
  without wires and leaves every net that came with wires alone. A kept net
  whose wire the router changes all the same (a patch that its check
  added) is routed again: it joins eco_route_nets.txt and eco_routes.def.
- **The steps end on the violations with a routed net or a new cell.** The
  router reports violations between two kept old nets that it cannot mend
  (323 in the first attempt, the same at every step: 252 end-of-line
  keep-outs, 36 end-of-line spacings and 35 metal spacings; the first of
  these read were metal spacings between the supply rails and clock nets
  on M1 and M2); their wires are release 1.1's. The session parses the
  router's report of each step, counts the two kinds apart, and fails if
  the report can't be read or its count differs from the router's.
- **Session 4's check on larger global-route cells** (eco/revision2_report.tcl).
  ``drt::check_drc`` works in tiles of seven global-route cells, and on
  the flow's cells of 0.57 um it reported markers beside the cells' edges
  (a via's enclosure next to an edge read as a notch and as end-of-line
  keep-outs) that were gone with cells three times as large. The check now
  runs on such cells, and the flow's grid is set back afterwards (the
  session fails if it isn't). It acts on every kind with a routed net or a new cell, where
  try I acted on shorts and corner spacings only.
- **A repair attempt shifts step 0's workers** by three global-route
  cells for each attempt (offset 0, 3, 6, 2). A worker writes back the
  patches of its last check without checking them again (as the router's
  source reads), and at a worker's edge such a patch met the next worker's
  wire. Four attempts at most (``REV2_ATTEMPTS``).
- eco/route_free_nets.txt gained ``padding/_03354_`` (below).

How try J was found
-------------------

In the scratch checkout, on the patched design of run 17 (the same
eco_patched.odb, byte for byte):

1. Kept old nets as regular nets, with the old route-free list: step 0
   left 3,812 violations (3,489 with a routed net or new cell) in 738 s at
   a peak of 34,268,860 KiB; from step 3 to step 8 one short stood on M2
   between ``net28662`` (an old net that the list routes again) and
   ``padding/_03354_``, a kept net that the router can't rip up. The route
   was stopped, and ``padding/_03354_`` went on the list.
2. The same with the new list: 0 violations with a routed net or new cell
   after 4 steps. Session 4's check on the flow's grid found 770
   violations in 15 windows: 73 with the patch (11 of them corner
   spacings, no short), 697 among old nets only. Those read one by one
   sat within 30 nm of a global-route cell's edge. ``drt::check_drc`` on the scratch session's
   own DEF found the same markers in a window of x 110-118 um, y 100-108
   um, and on the spliced database with cells of 1.71 um found none there;
   on the window of x 100-140 um, y 80-120 um it then found five, all with
   the patch (a corner spacing, two minimum widths and two end-of-line
   keep-outs on M4), and none among old nets.
3. Session 4 with the coarser grid: 24 violations, 6 with the patch (two
   corner spacings, two minimum widths and two end-of-line keep-outs on M4),
   18 among old nets only.
4. A repair attempt of their 8 nets with the workers unshifted: the same
   minimum width and end-of-line keep-out on M4 at x 127.65-127.67 um,
   y 102.86-102.91 um, beside the edge of the 32nd worker (x 127.68 um), on a
   patch that the router put at a via of ``ingest/stalls/_009_``.
5. A third attempt of those two nets with step 0 at offset -6 stopped on
   an assertion in the router's boundary pins; at offset 6 it left no
   violation with the patch. A partial sign-off of that database
   (``--only frozen,slack,clocks,electrical,drc,lvs,routing``, 22:20 to
   23:05) passed frozen, electrical and slack, and every item of clocks,
   drc, lvs and routing; those four failed only on their pending rows,
   which no longer had a miss to stand for.

Attempts of run 18
------------------

Figures come from the sessions' logs.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - attempt
     - routed
     - outcome
   * - J1
     - 722 nets: 507 patch nets, 215 old nets; 17,809 old nets kept as
       regular nets, 132,022 held as special nets
     - step 0 (offset 0, incremental mode): 3,930 violations, 3,607 with a
       routed net or new cell; 58 after step 2, 0 after step 3 (323 among
       kept old nets only); no kept net changed. Check on 15 windows: 24
       violations, 6 with the patch (corner spacings, minimum widths and
       end-of-line keep-outs on M4, 2 each), in 8 nets
   * - J2
     - the 8 nets (3 patch nets, 5 old nets), from J1's spliced design;
       2,557 old nets kept as regular nets
     - step 0 at offset 3: 241 violations, 90 with a routed net or new cell;
       1 after steps 2 and 3, 0 after step 4 (151 among kept old nets
       only); the router added a patch to one kept net,
       ``clknet_leaf_107_ingest_clk``, which was routed again with them (9
       nets). Check on 5 windows: 5 violations, none with the patch

``make rev2 NUM_CORES=8`` ran from 22:00 to 22:57 (57 minutes), exit 0.
Each session's time and peak resident memory, from its own log:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - session
     - time
     - peak
   * - 1, patch (446 cells, 507 nets to route)
     - 238 s
     - 5,954,988 KiB
   * - 2, DEF and guides (each attempt)
     - 14 and 15 s
     - 1,164,356 KiB at most
   * - 3, route: J1 (722 nets), J2 (9)
     - 1,351 s and 595 s (router set-up 380 and 295 s)
     - 34,219,888 KiB (32.6 GiB) and 13,574,224 KiB
   * - 4, splice, check, fill, extraction, timing (J2, the last)
     - 234 s
     - 9,334,212 KiB

J1's session 4 stopped on its check (FLW-0946, about four minutes by the
log files' times) before it printed its peak; J2's session 4, which does
the same and more, peaked at 9.1 GiB. Every session stayed within the 40 GiB
target; J1's route, at 32.6 GiB, is the largest, since step 0's workers
over the whole die hold the kept nets' wires as well. The route steps'
workers, from eco/route_workers.py: J1 4 steps and 13,980 workers, J2 5
steps and 18,523 workers (the count after the last step includes the
violations among kept old nets).

The patch is the same as run 17's (try G's): 446 cells, 149,172 old cells
locked and none moved or resized, 507 nets to route (61 of them old nets
whose pins changed), 64 new scan flip-flops in chains 3 to 6 (1,320 to
1,355 long, 2.65% apart), new clock pins on three leaf nets. Routed again
besides the patch's nets: 217 old nets, 724 nets in all (916 in run 17).
The splice kept every other wire::

    [INFO FLW-0962] ECO report: 149830 nets kept their wires through the patch, 0 of them changed in routing; 217 old nets were routed again with the patch's nets (eco/route_free_nets.txt and the attempts' own checks)
    kept wires: 149830 nets that the ECO left alone compared (10977800 opcodes and shapes), 0 differ; 724 touched nets not compared

Timing through the ECO, from the sessions' logs (session 1 on release
1.1's extracted wires with placement estimates for the new nets, session 4
on the spliced layout's own extraction)::

    [INFO FLW-0997] ECO patch, before repair: worst setup 3.4 ps, worst hold -20.6 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0997] ECO patch, after repair: worst setup 3.4 ps, worst hold 2.0 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0951] ECO after: worst setup 3.7 ps, worst hold 2.0 ps, 0 slew and 0 capacitance violations

Release 1.1's sign-off read setup +3.387 ps and hold +2.882 ps (run 14);
revision 2's reads +3.688 ps and +2.636 ps (below). Of the 239,443 fillers
taken out for the patch, 238,917 went back and 526 are covered by new
cells; no old cell moved or changed size.

Sign-off of run 18
------------------

``make rev2-signoff-run NUM_CORES=8 SIGNOFF_ARGS=--record``
(signoff/pamlico_cmp_rev2.toml, with the pending rows of drc, lvs, routing,
clocks and record taken out first) on run 18's database, from 22:58 to
23:56 (58 minutes): **SIGNOFF PASS pamlico_cmp_rev2, 29 passed**; not
applicable: antenna, rebuilt, levels, faults and record (the run wrote the
revision's 21 figures to runs/signoff.csv, the first for it, and so
compared none).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - lock, frozen
     - PASS; frozen 8 of 8 items (the except list allows 482 netlist and 64
       clock-tree changes)
   * - equiv, rtl
     - PASS (6 of 6 and 7 of 7 items); rtl with ``scan_en`` at 0, and 196
       of 63,817 compare points rest on 20,000 random cycles
   * - bench, coverage, gatesim, mutants
     - PASS (16 of 16, 3 of 3, 24 of 24, 2 of 2 items)
   * - slack
     - PASS (36 of 36): setup +3.688 ps at SS, hold +2.636 ps at FF
   * - electrical
     - PASS (13 of 13)
   * - clocks
     - PASS (16 of 16): clock slew 57.76 ps at TT against 60 ps, port
       skew 26.9 ps against 44.4 ps
   * - drc
     - PASS (3 of 3), on 149 of the die's 744 windows; 69,006 markers in 18
       rules that stock blocks break too are not judged (69,006 against
       68,988 on the partial run's database)
   * - lvs
     - PASS (7 of 7), traced without devices (the kit has no LVS deck)
   * - routing
     - PASS (5 of 5); nets with a non-default rule held to the LEF's
       spacing
   * - crossings, structure, placement, grid, design, size, corners, sdc,
       constrained, exceptions, macros, parasitics, power, ir, goals
     - PASS (power 75.302 mW at TT and IR drop are estimates; goals 6 of 6,
       the ECO's own targets among them)

Figures: setup +3.688 ps, hold +2.636 ps, power 75.302 mW, wire length
988,196 um, 83,632 timed endpoints, 131,942 cells at synthesis. The
project's own checks on the same database (``make rev2-checks
NUM_CORES=4``, 23:10 to 23:24, exit 0) pass: scan shift on all 16 chains
(19,957 flip-flops, 1,320 to 1,355 and 80 long), the four-state simulation
after reset (26,042 ``clk`` cycles), the UHD frame (4,172,302 cycles, 0
stall cycles), the routed check (45.37% utilization, SLVT 15.1%) and the
clock report (14,540 hold buffers, 1,254 of them feeding only scan inputs;
``clk`` insertion 382.8 to 492.1 ps at SS).

The clock slew of 57.76 ps at TT stands 2.2 ps inside the limit, where
release 1.1's is 34.0 ps. The three leaf nets that took the new flip-flops'
clock pins (32 of them on ``clknet_leaf_99_ingest_clk``) were routed with
the patch; which pin carries the worst figure was not looked up in this
run. The small margin is listed as a weakness.

Hand-off views
--------------

``make -j 2 views FLOW_VARIANT=rev2 VIEWS=build/views_rev2`` wrote the
views from run 18's database in 56 minutes (22:58 to 23:55, beside the
sign-off run), with no STA-1648 or STA-1650 in either corner's log. ``make
check-views FLOW_VARIANT=rev2 VIEWS=build/views_rev2`` passed all 65 items
at SS and FF (23:58 to 00:24, exit 0): setup and hold arcs of the models
+0.005 to +0.015 ps from flat timing, late clock to output +0.306 to
+0.913 ps and early -0.947 to -0.306 ps at SS at 10 fF, none optimistic and
none beyond 2 ps at any load, the min-max pairing, the LEF against the
database and the copies of the GDS, netlist and SDC. These views come from
the signed-off database of this run, not yet from a run from an empty build
folder.

Release run
-----------

``signoff run signoff/pamlico_cmp_rev2.toml --release -j 6 --out
build/signoff/rev2_release`` on run 18's database, from 23:56 to 00:59
(63 minutes, beside the views' check and CI), exit 0: **SIGNOFF PASS
pamlico_cmp_rev2, 30 passed**, record 23 of 23 (the figures that the sign-off
run above wrote to runs/signoff.csv), lock 1 of 1; not applicable:
antenna, rebuilt, levels and faults. Release 1.2 is not declared from it:
it is to come from one ``make signoff`` from an empty build folder, which
has not been run.

Layout
------

.. image:: images/18_rev2_routed.png
   :width: 600

The routed die with the ECO's 446 cells marked in magenta (``make
rev2-image``), beside the ingest, below the die's middle; the bank macros
are the red blocks at the top and bottom.
