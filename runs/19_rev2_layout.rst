19 revision 2 laid out by the flow, with the ports masked by the reset
======================================================================

Run 19 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean
checkout of a271f2f with an empty build folder, on the 47 GiB machine with
no swap file (15 threads), started at 09:22 as the session's first long job
and left to its verdict as one command.

What changed
------------

The sample and result ports could complete a transfer at the third ``clk``
edge after ``rst_n`` fell, at which the core's synchronized reset was
already 1: ``sample_ready`` (ingest) and ``result_valid`` and
``result_last`` (output unit) were registers with a synchronous reset,
driven straight to the pins, so each followed the reset one edge late.
a271f2f gates the three with ``!rst`` at the top level (``result_last``
also with ``result_valid``), as ``reg_ack`` is gated in the configuration
domain. The bench's ``reset_core`` run now drops ``rst_n`` at six points of
a ``clk`` period against a busy sample port and at three against a busy
result port (9622456). On a scratch copy with the three outputs ungated it
failed at all nine; on a271f2f it passes.

The change needed a layout. Revision 2 had been a functional ECO on release
1.1's routed database (runs 15 to 18), and no database of either was left on
this machine. a271f2f therefore applies eco/rtl.patch, bench.patch and
model.patch to the tree, so that the flow lays out revision 2 with the gates
from its RTL, and ``make signoff`` runs the flow, the ECO stage and one
sign-off configuration, signoff/pamlico_cmp.toml. The ECO's scripts stay in
eco/ and run at 82b882c. The flow, its settings and the constraints are
those of run 14.

The flow
--------

Synthesis gave 132,189 cells and 28,863 um² with the banks (release 1.1:
131,795 and 28,787). With ideal clocks after placement, the three gated
outputs kept 56.4 ps (``sample_ready``), 89.7 ps (``result_valid``) and
96.4 ps (``result_last``) of setup slack to their port budgets, each path
starting at the core reset synchronizer's second stage. The worst path there
was internal (``ingest/read_pointer[0]`` to ``crossbar/update[518]``,
-71.6 ps), as the flow's later repair expects.

Global route had no overflow (1,224,810 um of wire in the guides). Repair
added 1,083 hold buffers and the functional hold pass 5,724 more, against
1,019 and 3,123 in run 14, and left the flow's view at hold +0.2 ps and setup
+5.2 ps::

    [INFO FLW-0982] functional hold pass: worst hold 21.3 ps and worst setup 5.2 ps after, 13996 hold buffers (5724 added)
    [INFO FLW-0983] flow's view again (scan_en free): worst hold 0.2 ps, worst setup 5.2 ps
    [INFO FLW-0985] 0 signal nets above the fanout limit at global route

Sums of each stage's step logs (``Elapsed time`` and peak memory of the
largest step):

=========================  ========  ===========
stage                      elapsed   peak memory
=========================  ========  ===========
synthesis                  5:47      1.2 GB
floorplan                  3:49      1.5 GB
placement                  21:29     2.7 GB
clock tree                 13:04     3.5 GB
global route and repair    1:51:10   5.2 GB
detailed route             1:49:44   44.7 GB
fill, final report         10:17     5.9 GB
=========================  ========  ===========

Every stage took longer than in run 14 (4:41 to the GDS against 3:18).
``.ci/run`` ran beside placement and global route at the lowest priority;
detailed routing ran alone.

Detailed routing at six threads with jemalloc needed seven iterations, as
in run 14::

    [INFO DRT-0199]   Number of violations = 36682.
    [INFO DRT-0199]   Number of violations = 4298.
    [INFO DRT-0199]   Number of violations = 2741.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:34:56, elapsed time = 01:40:45, memory = 3858.79 (MB), peak = 43633.74 (MB)

The stage's high-water mark was 44,680,952 KiB (42.6 GiB), against the
40 GiB target (signoff/pending, ``route_memory``). The GDS was written at
14:03, 4 h 41 min after the start.

The ECO
-------

::

    [INFO FLW-0951] ECO before: worst setup 12.9 ps, worst hold -6.3 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0970] threshold swaps, hold round 0: 5 endpoints below 2.0 ps, 7 swaps
    [INFO FLW-0951] ECO after threshold swaps: worst setup 12.9 ps, worst hold 2.4 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0952] ECO: no routing needed, session 2 applies the swaps to the routed database as it was

The ECO took 4 minutes and its final report and GDS 16 more (14:03 to
14:23).

Sign-off
--------

The sign-off command on the ECO database (``FLOW_VARIANT=base_eco``,
``--record``) started at 14:23. When the working stretch ended, at about
15:10, it had not given its verdict: every group that had ended had
passed, and routing and the record were still running::

    PASS  bench        16 of 16 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  lvs          7 of 7 items passed, 554 s
    PASS  crossings    7 of 7 items passed, 634 s
    PASS  coverage     3 of 3 items passed, 866 s
    PASS  gatesim      24 of 24 items passed, 1408 s
    PASS  electrical   13 of 13 items passed, 1571 s
    PASS  slack        36 of 36 items passed, 1582 s
    PASS  ir           2 of 2 items passed, 1870 s
    PASS  drc          3 of 3 items passed, 2156 s
    PASS  mutants      2 of 2 items passed, 2233 s
    PASS  clocks       16 of 16 items passed, 2577 s
    PASS  rtl          7 of 7 items passed, 2822 s

Size, design, placement, structure, grid, macros, power, parasitics and
corners passed as well. The lock check had nothing to compare in this
checkout. The bench, coverage and mutants here are a271f2f's, without the
ports' reset sweep; with it (9622456), ``signoff run --only
lock,design,bench,coverage,mutants`` passed with 99.0% of lines and 98.9%
of branches and 28 of 30 and 18 of 20 mutants caught. runs/signoff.csv was
not written, since the run did not reach its end.

The project's own checks ran on the same ECO database beside the sign-off
command, each invoked by hand with the commands that ``make signoff`` uses
(from a checkout whose RTL, scripts and simulation benches for these checks
equal a271f2f's), since the make's own
sequence runs them only after sign-off:

* scan shift: all 16 chains pass (19,957 flip-flops, chains of 1,324 to
  1,326 on ``clk`` and 80 on ``cfg_clk``, 335 s);
* four-state simulation: passes;
* UHD frame: 4,172,302 cycles measured and projected (limit 4,300,000);
* ``make routed-check``: passes, utilization 45.33%, SLVT 14.2% (21,100 of
  148,746 cells), 8 macros, 868 pins, no signal net above M7;
* ``make clock-report``: ``clk`` insertion at the registers 393.8 to
  480.3 ps (mean 420.3, spread 86.5 ps) at SS and 214.1 to 277.9 ps (mean
  232.7, spread 63.8 ps) at FF; 13,996 hold buffers, 1,247 of them feeding
  only scan inputs.

Sign-off, second run
--------------------

The sign-off command ran again on the same ECO database, from a clean
checkout of d7e7dc5 (which differs from a271f2f in the bench's reset sweep,
documents, run records and signoff/pending) whose build folder is run 19's:
``make signoff-run FLOW_VARIANT=base_eco NUM_CORES=7 SIGNOFF_ARGS=--record``,
15:52 to 16:42 of the next working stretch, beside ``make -j 2 views``. It
gave SIGNOFF PASS, with the bench, coverage and mutants of the reset sweep::

    PASS  bench        16 of 16 items passed, 344 s
    PASS  lvs          7 of 7 items passed, 489 s
    PASS  electrical   13 of 13 items passed, 1006 s
    PASS  slack        36 of 36 items passed, 1011 s
    PASS  power        4 of 4 items passed, 1066 s
    PASS  ir           2 of 2 items passed, 1447 s
    PASS  gatesim      24 of 24 items passed, 1594 s
    PASS  clocks       16 of 16 items passed, 1958 s
    PASS  drc          3 of 3 items passed, 2278 s
    PASS  mutants      2 of 2 items passed, 2456 s
    PASS  routing      5 of 5 items passed, 2723 s
    PASS  rtl          7 of 7 items passed, 2952 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pamlico_cmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Size, placement, structure, design, grid, equiv, coverage, crossings,
macros, parasitics, corners, exceptions, constrained, sdc and goals passed
as well. The lock check had nothing to compare in that checkout, and the
record check wrote runs/signoff.csv instead of comparing it. Figures from
its report:

* setup: +12.9 ps at SS (``control/unit_response_valid[6]`` to
  ``regression/feature_b[6]``), +175.6 ps at TT, +224.2 ps at FF;
* hold: +6.9 ps at SS, +5.4 ps at TT, +1.3 ps at FF (``sample_last`` to
  ``ingest/input_last``);
* clock slew 39.3 ps at TT (limit 60); port skew on ``clk`` 21.2 ps at SS
  (limit 44.4), on ``cfg_clk`` 0.9 ps; ``clk`` arrival 393.1 ps at SS in the
  command's figure;
* max slew 284.8 ps at SS (limit 320), no pin over; no capacitance over;
* power 75.1 mW at TT on the workload (estimate); static IR drop 1.59% on
  VDD and 2.02% on VSS (limit 3%, estimate);
* routing: 984,760 um of wire, 1,465,502 vias, 0 violations, 0 opens, no
  net above M7; DRC 0 judged on 149 of 744 windows;
* coverage 99.0% of lines and 98.9% of branches; mutants 28 of 30 and
  18 of 20 caught (survivors 12, 18, 91 and 92);
* 119,075 cells in the sign-off command's count, cell area 19,717 um².

Hand-off views
--------------

``make -j 2 views FLOW_VARIANT=base_eco`` in the same checkout and build
folder wrote the views from the ECO database, one OpenROAD session for each
corner, side by side with the sign-off command (15:53 to 16:38). Each
corner took the generator's 16 refinement passes (5,288 loads added at 405
outputs at SS, 3,868 at 361 outputs at FF); the largest move of a delay
table point was 8.5 ps in the max libraries and 6.7 ps in the min ones.
``make check-views FLOW_VARIANT=base_eco`` then passed, 65 items and none
failed (16:42 to 17:09)::

    PASS ss:setup: 920 arcs, flat -327.2 to 218.5 ps, model minus flat +0.005 to +0.015 ps (late: allowed +2.0 to 0), worst at sample_data[85] clk fall (model -200.91, flat -200.92), 0 optimistic, 0 beyond 2.0 ps
    PASS ss:hold: 912 arcs, flat -63.0 to 341.0 ps, model minus flat +0.005 to +0.015 ps (late: allowed +2.0 to 0), worst at ref_in_data[56] clk fall (model 228.34, flat 228.33), 0 optimistic, 0 beyond 2.0 ps
    PASS ss:clock_to_output_at_71.7fF: 810 arcs, flat 305.9 to 783.7 ps, model minus flat +0.305 to +1.516 ps (late: allowed +2.0 to 0), worst at result_data[46] clk fall (model 676.97, flat 675.45), 0 optimistic, 0 beyond 2.0 ps
    PASS ff:hold: 912 arcs, flat -26.2 to 221.0 ps, model minus flat +0.005 to +0.015 ps (late: allowed +2.0 to 0), worst at ref_in_data[124] clk rise (model 174.81, flat 174.80), 0 optimistic, 0 beyond 2.0 ps
    PASS ff:clock_to_output_early: 810 arcs, flat 95.9 to 407.6 ps, model minus flat -0.667 to -0.309 ps (early: allowed -2.0 to 0), worst at ref_out_data[31] clk fall (model 323.76, flat 324.43), 0 optimistic, 0 beyond 2.0 ps
    PASS ff:clock_to_output_at_71.7fF: 810 arcs, flat 168.6 to 493.7 ps, model minus flat +0.294 to +1.512 ps (late: allowed +2.0 to 0), worst at result_data[46] clk fall (model 412.00, flat 410.49), 0 optimistic, 0 beyond 2.0 ps
    check_views: PASS

Every arc at both corners, at the six loads from 10 to 71.7 fF, was within
1.52 ps of flat timing and none was optimistic; the LEF, netlist, GDS and
SDC copies, the pins (866 signal, 2 supply) and the min-max pairing passed.
``make check-views-swapped FLOW_VARIANT=base_eco`` then ran the check on a
copy of these views whose FF min library holds the late figures, and
passed because the check failed there (17:14 to 17:36)::

    FAIL ff:clock_to_output_early: 810 arcs, flat 95.9 to 407.6 ps, model minus flat +3.024 to +105.274 ps (early: allowed -2.0 to 0), worst at reg_rdata[27] cfg_clk fall (model 207.80, flat 102.53), 810 optimistic, 0 beyond 2.0 ps

Release run
-----------

``signoff run signoff/pamlico_cmp.toml -j 6 -D variant=base_eco --release
--out build/signoff/release`` in a clean checkout of 55465f2 whose build
folder is run 19's, with the locked limits beside it to compare (17:15 to
18:04, beside ``make check-views-swapped`` and ``.ci/run``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 754 s
    PASS  slack        36 of 36 items passed, 1045 s
    PASS  gatesim      24 of 24 items passed, 1431 s
    PASS  clocks       16 of 16 items passed, 1905 s
    PASS  drc          3 of 3 items passed, 2350 s
    PASS  routing      5 of 5 items passed, 2517 s
    PASS  mutants      2 of 2 items passed, 2546 s
    PASS  rtl          7 of 7 items passed, 2958 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pamlico_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other group passed as in the second sign-off run; the record check
compared the figures with the runs/signoff.csv that that run wrote.

Layout
------

.. image:: images/19_routed.png
   :width: 600

What was not checked
--------------------

* The first sign-off run gave no verdict (the routing group and the record
  had not ended); the second gave SIGNOFF PASS on the same database.
* The port budgets of the three gated outputs were read at placement with
  ideal clocks (above); sign-off's slack group, which passed, times them
  with the rest, and its figures for them were not read.
* The route stage's memory target (40 GiB) is not met (42.6 GiB).
* The exit status of the first ``make`` was not captured (it ran under
  nohup), and that make was ended with the working stretch, before the
  project's own checks of its own sequence; they ran by hand (above).
* The other items of run 14's record stand: the DRC deck's 149 of 744
  windows, LVS without devices, equivalence at ``scan_en`` 0, the banks'
  typical-only view.
