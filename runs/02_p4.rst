02 P = 4
========

The same floorplan and flow as run 01 with ``REGRESSION_PRODUCTS`` set to 4
(commit 35d1a0c). Synthesis gave 130,957 cells and 28,744 um² (macros
included). Utilization after detailed placement was 35.8% of the core by the
floorplan check (cells, taps and macros), against 45% within one point on the
routed design. SLVT cells are 15.1% (19,145 of 126,466).

.. image:: images/02_p4_placed.png
   :width: 600

Placed timing (project script)::

    worst slack max -66.87
    tns max -1236.73
    ingest/sample_count[8]$_SDFFE_PP0P_/D  838.77  905.65  -66.87 (VIOLATED)
    control/frame_done$_SDFF_PP0_/D        822.17  883.64  -61.47 (VIOLATED)
    ingest/sample_ready$_SDFF_PP0_/D       833.57  871.46  -37.89 (VIOLATED)

==========================  =========  =========
figure                      run 01     run 02
==========================  =========  =========
cells                       157,213    130,957
area, macros included       31,800     28,744
WNS (ps)                    -153.1     -66.9
TNS (ps)                    -2955.5    -1236.7
==========================  =========  =========

The worst paths are still those from the ``result_ready`` pin into the
ingest, which the registered reopen removes. The cell count is still 2.6 times
the plan's and the placed utilization is 9 points under the target, so the
outline is not yet fixed. The CI checks (``make ci-checks check-floorplan``)
passed on this database. The early sign-off run failed its sdc item in mode
``shift`` (input and output delays on functional ports that the specification
budgets only in ``func``), which stands in the pending list.

Not run: clock tree, routing, scan stitching, DRC.
