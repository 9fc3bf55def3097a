01 trial netlist at P = 7
=========================

The first full-size synthesis and placement, at the planned
``REGRESSION_PRODUCTS`` of 7, on the floorplan of the specification (core
332.75 x 255.96 um, macros in a north and a south row with the 20 um
reference gap). The RTL was the working tree between commits b765fdb and
35d1a0c, so this run cannot be rebuilt exactly from a commit.

Synthesis gave 157,213 cells and 31,800 um² (macros included), three times
the plan's 50,000 cells and twice its 9,000 um² of standard cells. Per unit
(synthesis report, cells including submodules): regression unit about 75,700
at P = 7 (its eight FP32 multipliers about 49,000), solve sequencer 16,700,
padding unit 10,400, output unit 5,600, each bank pipeline 3,600 (29,000 for
eight), crossbar 4,300, ingest 4,100, frame control 3,900, mean unit 1,600.
There are about 21,400 flip-flops against the plan's 9,200.

Placed timing (project script)::

    worst slack max -153.14
    tns max -2955.49
    control/frame_done$_SDFF_PP0_/D     821.70  974.84 -153.14 (VIOLATED)
    ingest/sample_count[1]$_SDFFE_PP0P_/D  832.70  946.05 -113.34 (VIOLATED)

Every one of the twenty worst paths starts at the ``result_ready`` pin, which
arrives at half the period, and runs through the output unit's done into the
ingest's reopen (``frame_start``), its sample counter and the clock-gate
enable. The flow's own detailed-placement report read -91.0 ps and -2,274 ps.

Fixes that followed: ``REGRESSION_PRODUCTS`` set to 4, the smallest accepted
value and the nearest to the plan's cell count (run 02), and the reopen made a
register so that ``result_ready`` no longer reaches the ingest (commit after
run 02, not yet measured).
