13 whole run with the clock tree's trunk registers moved, and sign-off
======================================================================

Run 13 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean
checkout of 3004fd6 with an empty build folder and no swap file on the
machine (47 GiB, 15 threads), started as the session's first long job. The
one change from run 12 is in the clock tree step: a register that the tree
builder leaves on a trunk net (one that also drives the next level's
buffers) is moved to the nearest leaf net of its tree before setup and hold
repair (flow/clock_sinks.tcl). Run 12's sign-off had failed only on such a
register's clock slew at TT.

What ran, in order:

1. The flow, synthesis to the final report, on 3004fd6: 3 h 39 min.
2. The ECO stage: three threshold swaps, no routing.
3. The sign-off command and the project's own checks on the ECO database.
   ``make signoff`` ended there with SIGNOFF FAIL, on the pending row of the
   clock slew, which nothing failed under any more (below). The whole
   command took 4 h 51 min.
4. With that row removed (011c7e4, which changes nothing else),
   ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` again in the same
   checkout and build folder. The flow's stages and the ECO were up to date,
   so it ran the sign-off command and the project's own checks alone.

The trace that set the change
-----------------------------

In run 12's sign-off database, timed at TT with the sign-off command's own
libraries, SPEF and constraints in a scratch session, every register clock
pin was at 47.8 ps or less (the eight bank macros 44.9 to 47.8 ps, all other
registers 32.8 ps or less) but one: ``crossbar/update[202]`` at 69.8 ps.
Its clock pin hung on ``clknet_4_12_0_ingest_clk``, the net of a level-4
BUFx12 of the ``ingest_clk`` tree, with six leaf buffers and a dummy load,
39 um from the register, on 12.4 fF of wire. The same search on run 12's
tree database found that register alone on a trunk net; the move put it on
``clknet_leaf_86_ingest_clk``, 4.8 um from that leaf's driver. In run 13's
tree step::

    [INFO FLW-0937] crossbar/update\[202\]$_SDFFCE_PN0P_ clock moved from trunk net clknet_4_12_0_ingest_clk to leaf net clknet_leaf_86_ingest_clk, driven 4.779 um from it
    [INFO FLW-0938] 1 register clock pins moved from trunk nets to leaf nets
    [INFO FLW-0939] worst register clock slew 54.8 ps at bank[1].bank_update/ram/macro/clk (estimated wires, worst of the flow's corners)

The flow
--------

=========================  ========  ===========
stage                      elapsed   peak memory
=========================  ========  ===========
synthesis                  3:32      1.1 GB
floorplan                  2:33      1.5 GB
placement                  14:58     2.7 GB
clock tree                 7:51      3.3 GB
global route and repair    1:23:34   5.0 GB
detailed route             1:33:56   44.5 GB
fill, merge, final report  12:19     5.7 GB
=========================  ========  ===========

At global route the flow repaired 316 setup endpoints with 1,019 hold
buffers, and its functional hold pass 3,123 more, leaving the flow's view at
hold +7.0 ps and setup +5.3 ps, with no signal net above the fanout limit
and no overflow (run 12: 1,007 and 3,111 hold buffers, +7.0 and +5.6 ps).
Detailed routing at six threads with jemalloc converged in its seventh
iteration::

    [INFO DRT-0199]   Number of violations = 36716.     iteration 0
    [INFO DRT-0199]   Number of violations = 4287.      iteration 1
    [INFO DRT-0199]   Number of violations = 2565.      iteration 2
    [INFO DRT-0199]   Number of violations = 46.        iteration 3
    [INFO DRT-0199]   Number of violations = 0.         iteration 6
    [INFO DRT-0267] cpu time = 08:12:04, elapsed time = 01:25:26, memory = 4010.53 (MB), peak = 43455.66 (MB)
    Total number of vias = 1458947.

The stage's high-water mark was 44,498,600 KiB (42.4 GiB), as in run 12,
against the 40 GiB target. For its first 40 minutes a 2.2 GB timing-view
session ran beside it (run 12's database, at SS) and the stage was not
disturbed. The route was slower than run 12's (1:25:26 against 1:15:28)
with that session's four threads beside its six.

The ECO
-------

::

    [INFO FLW-0951] ECO before: worst setup 1.8 ps, worst hold -4.6 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0970] threshold swaps, setup round 0: 1 endpoints below 2.0 ps, 1 swaps
    [INFO FLW-0970] threshold swaps, hold round 0: 1 endpoints below 2.0 ps, 2 swaps
    [INFO FLW-0971] ECO: 3 threshold swaps
    [INFO FLW-0951] ECO after threshold swaps: worst setup 3.4 ps, worst hold 2.0 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0952] ECO: no routing needed, session 2 applies the swaps to the routed database as it was
    [INFO FLW-0956] ECO route: 3 threshold swaps applied to the routed database, nothing to route

    regression/place21751 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL max
    scan_in_buffer_13 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R min
    {regression/accumulator\[2\]\[17\]$_SDFFCE_PN0P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R min

The hold swaps are run 12's two, on the same path from ``scan_in[13]``.

Sign-off, first invocation
--------------------------

Step 3, on the ECO database (``FLOW_VARIANT=base_eco``), 2,792 s::

    FAIL  clocks       16 of 17 items passed, 1888 s
            fail pending/slew/*: nothing fails under the pending row pamlico_cmp:clocks:slew/*: remove the row
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pamlico_cmp (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock slew items themselves passed: ``slew/func/TT`` and
``slew/shift/TT`` read 33.954 ps (at most 60) at
``bank[0].bank_update/sum[186]``, 0 of 19,893 pins over. Setup at SS
+3.4 ps (``control/unit_response_data[2]`` to
``regression/feature_b[17]``), hold +2.9 ps at FF (``scan_in[13]`` to
``regression/accumulator[2][17]``), port skew of ``clk`` 27.2 ps at SS
(at most 44.4), and slack, electrical, LVS, DRC, routing, IR, power,
gatesim, mutants and the rest passed.

The project's own checks on the same database: scan shift passed on all
16 chains (19,893 flip-flops), the four-state simulation and the UHD frame
(4,172,302 cycles) passed, ``make routed-check`` passed (utilization
45.29%, SLVT 15.0%), and ``make clock-report`` gave ``clk`` insertion at the
registers 382.7 to 492.0 ps (mean 418.8, spread 109.3 ps) at SS and 208.8 to
279.5 ps (mean 231.6, spread 70.7 ps) at FF, and 4,403 hold buffers, 1,239
of them feeding only scan inputs (the report then counted only those at the
top of the hierarchy, and 14,525 is the whole count; run 15's record).

Sign-off, second invocation
---------------------------

Step 4, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the same
checkout, pulled to 011c7e4, 1 h 5 min. Global and detailed routing were up
to date; make merged the base variant's GDS again and ran the ECO stage
again, which read the same figures and took the same three swaps::

    [INFO FLW-0951] ECO before: worst setup 1.8 ps, worst hold -4.6 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0971] ECO: 3 threshold swaps
    [INFO FLW-0951] ECO after threshold swaps: worst setup 3.4 ps, worst hold 2.0 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0956] ECO route: 3 threshold swaps applied to the routed database, nothing to route

Sign-off on the ECO database::

    PASS  slack        36 of 36 items passed, 1068 s
    PASS  clocks       16 of 16 items passed, 1833 s
    PASS  routing      5 of 5 items passed, 2495 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pamlico_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that ``--record`` wrote equals the first invocation's. They
are taken into runs/signoff.csv. Against run 07's figures: setup slack
-4.5 to +3.4 ps and hold slack -8.4 to +2.9 ps (the banks' setup
uncertainty and the fanout split from run 10, the functional hold pass, and
the ECO's swaps); cell area 19,386.9 to 19,685 um² (+1.5%), wire length
929,780 to 980,170 um (+5.4%) and power at TT 72.0 to 75.3 mW (+4.6%), with
the hold buffers of the functional hold pass (3,123 in this run) and the
fanout split as the main additions. The shares of area, wire and power
that each change took were not measured apart.

The project's own checks passed again on the same database (scan shift,
four-state, UHD frame, routed check, clock report: the same figures as
above). The command ended with exit status 0.

Hand-off views
--------------

``make -j 2 views`` of bbb06fa on the ECO database (written by step 3),
58 minutes for both corners side by side beside step 4: 16 refinement
passes at each corner, 5,150 loads added at 405 outputs at SS and 4,124 at
365 outputs at FF. ``make check-views`` then failed 2 items, one arc
optimistic at each corner::

    FAIL ss:clock_to_output_at_15fF: ... model minus flat -0.011 to +0.705 ps ..., worst at ref_out_data[224] clk rise (model 572.46, flat 572.48), 1 optimistic, 0 beyond 2.0 ps
    FAIL ff:clock_to_output_early_at_45fF: ... model minus flat -0.584 to +0.030 ps ..., worst at ref_out_data[21] clk fall (model 360.60, flat 360.57), 1 optimistic, 0 beyond 2.0 ps

At those loads flat timing lay 0.119 ps (SS) and 0.200 ps (FF) beyond the
generator's bound on the straight line between the two timed loads around
them, on curves that are straight to within 0.014 and 0.033 ps there: the
timer's own scatter, above the 0.1 ps margin. The margin went to 0.3 ps
(8eac6bd), the libraries were written again from the saved figures (``make
views-replay``), and the check, which now also times 35.5 and 71.7 fF, ran
again::

    PASS ss:clock_to_output_at_35.5fF: ... model minus flat +0.305 to +1.800 ps ..., 0 optimistic, 0 beyond 2.0 ps
    FAIL ss:clock_to_output_at_71.7fF: ... model minus flat +0.305 to +4.720 ps ..., worst at ref_out_data[138] clk fall (model 642.09, flat 637.37), 0 optimistic, ...
    FAIL ss:clock_to_output_early_at_71.7fF: ... model minus flat -4.722 to -0.306 ps ...
    FAIL ff:clock_to_output_at_71.7fF: ... model minus flat +0.305 to +4.706 ps ...
    FAIL ff:clock_to_output_early_at_71.7fF: ... model minus flat -4.708 to -0.160 ps ...
    FAIL copy:pamlico_cmp.gds: same bytes as .../base_eco/6_final.gds

Setup, hold and the clock to output at 10, 15, 25, 35.5 and 45 fF pass at
both corners, and no arc is optimistic at any load. At 71.7 fF the timer's
late clock to output of ``ref_out_data[138]`` steps 4.5 ps between 71.719
and 71.771 fF (637.41 to 641.92 ps at SS, with a slope of 1.98 to 2.04 ps
per fF either side), which the refinement had found; the table points
beside the step move out by the step's height, so the line between 71.667
and 71.719 fF stands up to 4.7 ps out at 71.7 fF. The GDS copy fails
because step 4 merged the GDS again after the views were written. The
check's failure on a bad model was shown with ``make
check-views-swapped``::

    FAIL ff:clock_to_output_early: 810 arcs, flat 103.9 to 375.4 ps, model minus flat +3.327 to +120.120 ps (early: allowed -2.0 to 0), worst at reg_rdata[21] cfg_clk fall (model 230.72, flat 110.60), 810 ...

Release run
-----------

``signoff run signoff/pamlico_cmp.toml -D variant=base_eco --release`` with
an --out of its own, in the same checkout and build folder. The first,
on 8eac6bd, whose runs/signoff.csv still held run 07's figures, failed only
the record check::

    FAIL  record       21 of 23 items passed, 0 s
            fail power_mw: 75.29, recorded as 72.001 (within 1.44)
            fail wire_length_um: 9.8017e+05, recorded as 9.2978e+05 (within 1.86e+04)
    SIGNOFF FAIL pamlico_cmp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The second ran on 208024f, which holds run 13's figures in
runs/signoff.csv, at -j 12::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pamlico_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is declared from it (README, Release 1.1).

.. image:: images/13_routed.png
   :width: 600

Hand-off views with step-side moves
-----------------------------------

After the release, the generator moves only the side of a step that the
step makes unsafe and adds a guard point 0.001 fF beside it (b5a90ef; the
method is in Pamlico-CMP integration notes, Timing models). ``make -j 2 views
NUM_CORES=3`` of b5a90ef on the same ECO database, beside the first hour of
run 14, took 50 minutes; its saved figures are byte for byte those of the
views above, and its libraries equal the ones that ``make views-replay``
writes from those figures. The min-max pairing item of the check compared
the two libraries' tables point by point, which no longer holds when a
table has guard points of its own: it failed on 244 (SS) and 241 (FF)
tables whose indexes differ. It now compares each early table with its late
one at every point of either index (83cf6bc), and on a copy with one early
point 2 ps above the late table it fails. ``make check-views`` of 83cf6bc
then passed all 65 items::

    PASS copy:pamlico_cmp.gds: same bytes as .../base_eco/6_final.gds
    PASS ss:min_max_pair: 2650 and 2650 arcs; checks and insertion delay differing at 0 []; early clock-to-output tables above late ones 0 []
    PASS ss:clock_to_output_at_71.7fF: 810 arcs, flat 337.7 to 798.6 ps, model minus flat +0.305 to +0.943 ps ..., 0 optimistic, 0 beyond 2.0 ps
    PASS ss:clock_to_output_early_at_71.7fF: 810 arcs, flat 304.8 to 780.5 ps, model minus flat -1.904 to -0.306 ps ..., worst at ref_out_data[138] clk fall (model 616.57, flat 618.48), 0 optimistic, 0 beyond 2.0 ps
    PASS ff:clock_to_output_at_71.7fF: 810 arcs, flat 189.5 to 482.9 ps, model minus flat +0.305 to +1.240 ps ..., 0 optimistic, 0 beyond 2.0 ps
    PASS ff:clock_to_output_early_at_71.7fF: 810 arcs, flat 172.2 to 470.3 ps, model minus flat -1.896 to -0.160 ps ..., worst at ref_out_data[138] clk fall (model 373.19, flat 375.09), 0 optimistic, 0 beyond 2.0 ps
    check_views: PASS

Setup and hold stay at +0.005 to +0.015 ps over flat, and the clock to
output at 10, 15, 25, 35.5 and 45 fF within +0.17 to +1.40 ps (late) and
-1.24 to -0.16 ps (early) at both corners. The same probe as above, on the
new libraries: 260 of 1,620 output tables at SS and 262 at FF have points
more than 2 ps from the timer's own figures, over windows of 0.11 fF in all
at the median and 6.7 fF at most (SS, ``ref_out_data[28]`` early fall,
2.05 ps out at 70 fF).

``make check-views-swapped`` on these views failed the copy's early clock
to output, as it must::

    FAIL ff:clock_to_output_early: 810 arcs, flat 103.9 to 375.4 ps, model minus flat +3.527 to +120.320 ps (early: allowed -2.0 to 0), worst at reg_rdata[21] cfg_clk fall (model 230.92, flat 110.60), 810 optimistic, 0 beyond 2.0 ps

The ``views_clock_to_output`` row has left signoff/pending.

What was not checked
--------------------

* The verdict comes from the second invocation of ``make signoff``, in the
  build folder that the first one filled; ``make signoff`` from an empty
  build folder on 011c7e4 was not run as one command. Only signoff/pending
  and the docs differ between 3004fd6 and 011c7e4, and no flow or ECO
  stage reads them; the ECO and every recorded figure repeated exactly.
* The route stage's memory target (40 GiB) is not met (42.4 GiB).
* The views' check times six loads between table points. Around each of
  the timer's steps the tables stand more than 2 ps out over a narrow load
  window: with the generator of 8eac6bd, 265 of 1,620 output tables at SS
  and 264 at FF had table points more than 2 ps from the timer's own
  figures, over windows of 0.47 fF in all at the median and 23.3 fF at most
  (one SS table 2.4 ps out between 66.7 and 73.3 fF); with that of b5a90ef,
  260 and 262 tables, 0.11 fF at the median and 6.7 fF at most; a probe on
  the saved figures and the final libraries.
* The scatter margin of 0.3 ps rests on this run's and run 12's figures at
  five loads; a larger scatter elsewhere would leave an arc optimistic.
