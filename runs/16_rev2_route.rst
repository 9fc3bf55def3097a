16 revision 2's route with the old nets held
=============================================

Run 16 routes revision 2's ECO, whose detailed route had stopped three
times on DRT-1231 in run 15, by holding the old nets as special nets in a
scratch session, as the sign-off tool's closing notes (section "ECOs")
describe. It ran in run 15's build folder (a copy of run 14's), from release
1.1's ECO database (``base_eco``) and the revision's synthesis, with ``make
rev2 NUM_CORES=8``: eight threads for the patch and six for the route, with
jemalloc preloaded for the route, on the 47 GiB machine with no swap file.
Release 1.1's own stages were not built again. Tries A to E were route
sessions run by hand, try F the whole ECO on 09836a6's scripts with a whole
sign-off run, and try G the whole ECO on bf29f7a's, which answer try F's
sign-off, with a partial sign-off run.

The ECO's sessions
------------------

``make rev2`` runs the ECO in four OpenROAD sessions and two checks:

1. the patch (eco/revision2_patch.tcl), as in run 15, with more hold
   buffers at the chains' hook-ups (below);
2. the patched design written as DEF, with the global-route guides of the
   nets to route (eco/revision2_hold.tcl);
3. the route in a scratch session read from that DEF
   (eco/revision2_route.py): every routed net that it doesn't route becomes
   a special net whose special wires are the shapes of its wire, as odb
   reads them (dbWirePathItr); the guides are read in; the router is set up
   without iterating (``detailed_route -single_step_dr``) and stepped with
   ``drt::step_dr``; the routed nets, and only them, are written as a DEF;
4. the splice (eco/revision2_report.tcl): ``read_def -floorplan_initialize``
   adds those nets' wires to the patched database (its incremental mode
   reads only components and pins), whose other nets keep theirs; then the
   wire check against session 1's record, fill, extraction and the timing
   after the patch;

then eco/route_workers.py counts the router's workers in each step from its
own per-worker lines (DRT-autotuner), and eco/kept_wires.py compares every
net that the ECO did not route, opcode for opcode and shape for shape,
between release 1.1's database and the routed one. If session 3 ends with
violations, it writes the old nets in them to eco_route_more_nets.txt, and
make runs sessions 2 and 3 again with them (three attempts at most). In
this run the first attempt was clean.

Attempts
--------

Each attempt started from session 1's patched database. Figures come from
the sessions' logs and the router's DRC report after each step.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - try
     - what changed
     - outcome
   * - A
     - every old net held (150,046 nets, 2,573,906 special wires and vias);
       the thread count of openroad's command line did not reach the router
       in a Python session, so it ran on one thread
     - set-up 1,535 s; step 0 in 526 s, 1,177 violations, 7.8 GB; step 1
       built and routed every worker and passed 38 GB at 20% of the die;
       stopped
   * - B
     - the router's thread count set (six); step 1 given an offset beyond
       the die, since the router routes every worker in its first two
       iterations
     - set-up 267 s, step 0 in 88 s; 1,177, 193, 109, 80, 66, 63, 61, 58, 53,
       53, 39 and 39 violations after steps 0 to 12, at a peak of 13.0 GiB;
       step 13 ran 8 minutes on one worker; stopped. All 39 (34 shorts on M2
       and M3, 3 end-of-line keep-outs on M2, 2 cut spacings on V3) lay
       between a patch net and one of 28 old nets
   * - C
     - those 28 old nets routed again with the patch's nets
       (eco/route_free_nets.txt)
     - clean after step 10 (655 s, peak 9,965,676 KiB); spliced, 150,019
       nets kept their wires; extracted: setup +3.7 ps, hold -20.4 ps at four
       scan inputs where a chain crosses from one clock net to another at the
       patch (the ECO's own timing, but see below)
   * - D
     - session 1 buffers such hook-ups up to 40 ps of estimated hold (15
       hold buffers, 436 cells)
     - two shorts on M2 with two more old nets stood after step 12; stopped
       in step 13
   * - E
     - five more old nets (33)
     - three end-of-line keep-outs on M2 between a freed net's new route and
       one more old net, far from the patch, after 15 steps
   * - F
     - that net too (34 old nets); make's retry added
     - clean after step 8 (below); sign-off FAIL on setup, slew and DRC
   * - G
     - session 1 repairs setup with a 25 ps margin and drives each group of
       new scan enables through a buffer (9 buffers); session 4 writes the
       database before extraction (bf29f7a), in a checkout of its own
     - (below)

The run's database (try F)
--------------------------

Session 1 (259 s, peak 5,954,800 KiB) placed and legalized the patch with
every old cell locked, as in run 15, and repaired it with every old cell and
net dont_touch. The hold rounds buffered 10 endpoints in round 0 (9 of them
scan inputs at a hook-up across clock nets, within 40 ps), 3 in round 1
and 2 in round 2::

    [INFO FLW-0997] ECO patch, before repair: worst setup 3.4 ps, worst hold -20.6 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0998] ECO: hold round 0, 10 endpoints within 10 ps, or within 40 ps at a scan hook-up across clock nets (9)
    [INFO FLW-0998] ECO: hold round 1, 3 endpoints within 10 ps, or within 40 ps at a scan hook-up across clock nets (2)
    [INFO FLW-0998] ECO: hold round 2, 2 endpoints within 10 ps, or within 40 ps at a scan hook-up across clock nets (2)
    [INFO FLW-0996] ECO: repair added 17 cells, the hold buffers named eco_hold_* and the others eco_repair_*
    [INFO FLW-0987] ECO: 436 new cells legalized, 149172 cells locked
    [INFO FLW-0988] ECO: 238927 fillers restored, 516 covered by new cells
    [INFO FLW-0982] ECO: 436 cells added, 497 nets to route, 61 of them old nets whose pins changed

The 436 cells are the stall counter's 376 synthesized cells, the inverter
and 42 read-path gates of run 15, 2 fanout buffers and 15 hold buffers. No
old cell moved or changed size; 36 old flip-flops have a pin on another net
(the frozen table's except list).

Session 2 (16 s, 1,164,696 KiB) wrote the DEF and 9,363 guides of the 531
nets to route: the 497 patch nets and 34 old nets. Session 3 (596 s,
10,002,652 KiB, 9.5 GiB) held 150,012 nets as special nets with 2,571,344
special wires and vias, set the router up in 273 s and routed clean::

    step  size  offset  grid  built  routed  time (s)  violations before  after  routed box (um)  violations after the step
       0     7       0  4620   4620    4620     520.8               5163   1300  (0.0 0.0) (306.8 236.5)  1194
       1     7  1000000     0      0       0       0.0                  0      0  -  1194
       2     7      -2  4680   4680      81     178.7                901    306  (82.7 58.7) (258.2 114.6)  91
       3     7      -5  4680     11      10      50.9                135    112  (119.7 99.2) (233.7 111.7)  42
       4     7       0  4620     10       8      23.8                 63     38  (116.8 99.2) (233.7 106.0)  13
       5     7      -3  4680      4       4       7.8                 12     16  (120.8 101.5) (233.7 106.0)  13
       6     7      -1  4620      4       4       6.7                 12     11  (120.8 101.5) (233.7 106.0)  12
       7     7      -4  4680      3       3       4.2                 11     11  (120.8 101.5) (175.0 103.7)  12
       8     7      -6  4680     90      90     395.9                540    924  (119.7 99.8) (177.8 106.6)  0
    route workers: 9 steps, 9422 workers built, 0 violations after the last

(eco/route_workers.py on the session's log; "built" counts the router's
worker lines, "routed" those that held a violation, or all in step 0, and
the violation sums count a violation once in each worker that holds it.)
In steps 2 and 3 the router still builds every worker and skips those
without a violation; from step 3 on it builds workers only around the
violations. Session 4 (202 s, 4,090,144 KiB) spliced the 531 nets::

    [INFO ODB-0254]     Updated 531 nets and 2291 connections.
    [INFO FLW-0962] ECO report: 150013 nets kept their wires through the patch, 0 of them changed in routing; 34 old nets were routed again with the patch's nets (eco/route_free_nets.txt)
    kept wires: 150013 nets that the ECO left alone compared (11028698 opcodes and shapes), 0 differ; 531 touched nets not compared

eco/kept_wires.py was seen failing on a bad input first: with a touched
list of one net, the patched database against the start read 60 nets
that differ (the old nets whose wires session 1 had removed) and exited 1.
eco/route_workers.py was seen failing (exit 1) on a copy of the session's
log whose step 5 gives a grid of 2 workers (4 built), and on one without the
router's worker lines.

Sign-off of try F
-----------------

``make rev2-signoff-run NUM_CORES=8`` (signoff/pamlico_cmp_rev2.toml, with
its own [frozen] table and targets) on try F's database:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - lock
     - PASS
   * - frozen
     - PASS, 8 of 8 items (the except list allows 472 netlist and 64 clock-tree changes)
   * - equiv
     - PASS, 6 of 6 items, compared with ``scan_en`` at 0
   * - gatesim
     - PASS, 24 of 24 items
   * - bench, coverage
     - PASS (16 of 16 and 3 of 3 items)
   * - crossings, structure, placement, grid, design, size, corners, clocks, sdc, constrained, macros, parasitics, goals
     - PASS
   * - slack
     - FAIL: setup at SS in func mode -12.8 ps, ``sample_last`` to ``ingest/stalls/stall_count[7]``'s D; 6 of 41,411 endpoints miss, by 44.3 ps in all. Hold +2.5 ps at worst (FF)
   * - electrical
     - FAIL: 42 pins above 320 ps of slew at SS in func and shift modes, up to 334.8 ps, on the old scan-enable nets that the new flip-flops' scan enables joined
   * - drc
     - FAIL: 709 of the database's wires, vias or pins missing from the GDS, and across the die 46,387 V1 enclosures on M2, 2,501 corner spacings on M3, 393 on M2 and a few others, which release 1.1's GDS does not have
   * - lvs
     - FAIL: the same 709 missing shapes, and 42 shorts (among them a clock leaf and old nets to the inside of new flip-flops)
   * - routing
     - FAIL: corner spacings across the die (1,129 on M2, 7,820 on M3, 2,103 on M4, 100 on M5) and other rules
   * - rtl
     - FAIL: 25 of 21,302 registers' next states differ from the RTL, all in the divider (``sequencer.u_divide``), and the RTL's ``divisor[23]`` has no partner
   * - mutants
     - PASS (release 1.1's four survivors)
   * - power, ir
     - PASS (75.3 mW at TT; estimates)
   * - record
     - ERROR: runs/signoff.csv has no row for the revision

Verdict: SIGNOFF FAIL, 23 checks passed. The DRC, LVS and routing failures
come with the database, not with the route's choices: session 4 had written
the database after extraction, which ordered the wire of every net
(150,543 ordered nets in its 6_1_fill.odb, none in release 1.1's or in the
spliced eco_routed.odb), and the final DEF, from which the GDS is streamed,
was 105 MB against release 1.1's 186 MB. The setup paths start at the
``sample_last`` port (its budget 0.40 of the period after the reference
flip-flop's clock) and run through the counter's enable logic
(``ingest/stalls/_377_`` to ``_462_``) into the count's next state;
session 1 had read them at +5.3 ps after repair with a 5 ps margin on
placement estimates. The slew misses are on old nets that repair may not
touch. The RTL comparison's divider registers are not explained: equiv
passed on the same database against the revision's synthesis, and release
1.1's RTL comparison passed on the same divider cells; the check rests on
random runs, and its points.txt lists the 25 as unmatched and 171 other
registers as undecided.

The project's own checks on try F's database passed: the scan shift
simulation on all 16 chains (19,957 flip-flops, 227 s), the four-state
simulation (26,042 ``clk`` cycles), the 3840x2160 frame (4,172,302
cycles, as release 1.1), the routed check (utilization 45.37%, SLVT 15.1%,
macros, pins, layers and chains) and the clock report (14,540 hold buffers,
1,254 of them feeding only scan inputs).

Try G
-----

Try G ran ``make rev2 NUM_CORES=8`` with bf29f7a's ECO scripts in a checkout
of its own (its Makefile then still compared session 4's spliced database,
eco_routed.odb, in the kept-wire check; the check was run on its filled
database, 6_1_fill.odb, by hand as well), from hard links to the same
release 1.1 database and copies of the revision's synthesis. Session 1
(267 s, 5,955,600 KiB) drove the 64 new scan enables through 9 buffers on
the nearest old scan-enable nets and repaired setup with a 25 ps margin
(57 resizes of new cells, 52 of them threshold swaps), after which the
patch's paths read +25.6 ps of setup on its estimates; 446 cells added,
507 nets to route. The route's first attempt left one short on M2 with one
more old net after 15 steps; make's retry routed it too (35 old nets) and
ended clean after step 7::

    step  size  offset  grid  built  routed  time (s)  violations before  after  routed box (um)  violations after the step
       0     7       0  4620   4620    4620     514.2               5055   1091  (0.0 0.0) (306.8 236.5)  1168
       1     7  1000000     0      0       0       0.0                  0      0  -  1168
       2     7      -2  4680   4680      79     175.7                736    210  (82.7 58.7) (258.2 114.6)  59
       3     7      -5  4680      8       8      39.1                105     67  (118.6 99.2) (236.6 110.6)  18
       4     7       0  4620      7       6      11.0                 27     19  (118.6 99.8) (181.3 104.9)  20
       5     7      -3  4680      7       7      10.3                 17     15  (119.1 99.8) (181.3 104.3)  8
       6     7      -1  4620      4       4       6.6                 12     12  (122.5 99.8) (181.3 104.3)  8
       7     7      -4  4680    180     180     488.8                360    339  (116.8 96.9) (177.8 107.2)  0
    route workers: 8 steps, 9506 workers built, 0 violations after the last

The route sessions took 592 s at a peak of 9,649,740 KiB (attempt 2), session
4 205 s at 4,090,292 KiB. 150,012 nets kept their wires, opcode for opcode
and shape for shape, in the filled database (eco/kept_wires.py, 11,028,613
opcodes and shapes, 0 differ).

Sign-off's frozen, slack, electrical, drc and lvs checks on try G's
database (``signoff run signoff/pamlico_cmp_rev2.toml --only
frozen,slack,electrical,drc,lvs -j 8`` with an --out of its own):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - frozen
     - FAIL, 7 of 8 items: the 9 buffers of the new scan enables were not in
       the except list; with ``eco_scan_enable_*`` added (eco/frozen_table.py,
       signoff/pamlico_cmp_rev2.frozen.toml), a run of frozen alone gave
       PASS, 8 of 8
   * - slack
     - PASS, 36 of 36 items: setup +3.8 ps at SS (func), hold +3.1 ps at FF
   * - electrical
     - PASS, 13 of 13 items
   * - lvs
     - FAIL, 6 of 7 items: every shape of the database is in the GDS, but 42
       shorts remain, where old nets' wires (a clock leaf of
       ``end_of_frame_clk``, ``padding/_00323_`` and others) cross the inside
       of new flip-flops (``ingest/stalls/count[17]``,
       ``stall_count[18]`` and others)
   * - drc
     - FAIL, 3 of 5 items: every shape of the database is in the GDS and
       the die-wide markers of try F are gone, but 28 corner-to-corner
       spacings on M2 and 55 on M3 (20 nm) stand beside the patch (x 120 to
       124 um, y 101 to 105 um), which the router did not report and whose
       cause is not traced yet (149 of 744 windows)

The shorts come from the placement, not from the route's choices: session
1 legalized the new cells into free sites, some of them under old wires on
the layers inside a cell; the route holds those wires as fixed shapes, and
the router does not judge a fixed shape against a cell, so it reported none
of them. The next step routes again the old nets whose shapes on the cells'
layers overlap a new cell, or keeps new cells out of the sites under old
wires.

.. image:: images/16_rev2_routed_g.png
   :width: 480

Try G's routed design, with the ECO's cells in magenta (``make
rev2-image``).

Timing before and after
-----------------------

Release 1.1 (run 14, sign-off): setup +3.387 ps at SS, hold +2.882 ps at FF.
Revision 2, try F (sign-off): setup -12.845 ps at SS on the stall counter,
hold +2.474 ps at FF. Try G (sign-off's slack check alone): setup +3.8 ps at SS, hold +3.1 ps at
FF. The flow's own timing after the patch
(session 4) misses the new cells' parasitics (STA-1648 on over a thousand
pins: the new cells carry hierarchical names at the top of the database,
which OpenSTA looks for under the ``ingest`` module instance), so its
figures (try F: setup +4.1 ps, hold -7.0 ps) are not the design's.

What is open
------------

Revision 2 is not signed off (signoff/pending, rows
``pamlico_cmp_rev2:*``): a whole sign-off run of the repaired ECO, the RTL
comparison's divider registers, the revision's record row, its views'
check on a signed-off database, ``signoff run --release``, and one ``make
signoff`` from an empty build folder with revision 2. Release 1.2 is not
declared. Hand-off views were written from try F's database (``make views
FLOW_VARIANT=rev2 VIEWS=build/views_rev2``, 50 minutes), and ``make
check-views`` on them failed at SS on the arcs of the sample ports that feed
the new logic: ``sample_last``'s setup 114.7 ps below flat timing, and
``sample_ready``'s clock to output up to 3.3 ps below it (late) and 4.1 ps
(early); its FF half had not ended when this record was written. The views'
timing misses the new cells' parasitics (STA-1648, above), which may be the
cause; this was not checked.
