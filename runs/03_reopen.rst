03 registered reopen
====================

Run 02 with the ingest's reopen after the last result beat made a register
(commit bfe2aba), so that the ``result_ready`` pin no longer reaches the
ingest's sample counter, ready register and clock-gate enable. Same floorplan
(core 332.75 x 255.96 um), same flow settings.

.. image:: images/03_reopen_placed.png
   :width: 600

Placed timing (project script)::

    worst slack max -0.19
    tns max -0.19
    regression/u_feature/one_rows[0][26]$_DFF_P_/D  833.87  834.06  -0.19 (VIOLATED)

==========================  =========  =========
figure                      run 02     run 03
==========================  =========  =========
cells                       130,957    131,720
WNS (ps)                    -66.9      -0.2
TNS (ps)                    -1236.7    -0.2
hold WS, flow's (ps)        +2.4       +3.6
==========================  =========  =========

One endpoint is left, in the regression unit's feature stage, 0.2 ps short.
Sample and result pins now leave margin. The flow's own detailed-placement
report agrees (-0.19 ps). Utilization is 35.8% of the core, so the core can
shrink before the outline is frozen, which will lengthen some wires.

The floorplan check passed on this database. Not run: clock tree, routing,
scan stitching, DRC.
