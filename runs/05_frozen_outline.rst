05 frozen outline through global route
======================================

Run 04's flow on the frozen outline (die 306.828 x 236.52 um, core
304.668 x 234.36 um), RTL as at commit 7e4ecac, flow as at commit 4ffc649,
in the build folder ``FLOW_VARIANT=frozen``. Synthesis was taken from run 04
(same RTL and synthesis settings).

.. image:: images/05_congestion.png
   :width: 600

The picture is the global router's own use of each gcell after global
routing, summed over M2 to M7 against the capacity there, blocked tracks
counted as used (``make congestion-image``, flow/congestion_map.py). The
banks show their M1 to M4 obstructions; the crossbar at the centre and the
reference-bus gap are the busiest logic.

Placement, clock tree and global route
--------------------------------------

==============================  ==========  ==========  ============
figure                          placed      clock tree  global route
==============================  ==========  ==========  ============
setup WNS, flow's (ps)          -14.8       +4.33       +0.10
setup TNS, flow's (ps)          -34.3       0.0         0.0
hold with 10 ps margin          not timed   met         met
hold buffers inserted           none        12,164      799 more
utilization                     42.67%      not read    45% (flow's
                                                        design area,
                                                        32,037 um²)
==============================  ==========  ==========  ============

The floorplan check passed on the placed database: 42.67% utilization,
SLVT 15.3% of cells, macros, keep-outs, pins, layers and the 16 chains
(1,320 or 1,321, and 80). The scan shift simulation passed on it for all 16
chains (``python3 scripts/scan_shift_sim.py --odb .../frozen/3_place.odb``,
225 s), and ``signoff run --early`` on it passed lock, placement, sdc,
constrained and exceptions.

Global routing ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1536373        479817           31.23%             0 /  0 /  0
    M3             2069857        596671           28.83%             0 /  0 /  0
    M4             1595125        324217           20.33%             0 /  0 /  0
    M5             1661156        148498            8.94%             0 /  0 /  0
    M6             1178838         39667            3.36%             0 /  0 /  0
    M7             1260142         14596            1.16%             0 /  0 /  0
    Total          9301491       1603466           17.24%             0 /  0 /  0

The flow's report after global routing still lists 21 slew misses of up to
32 ps over the 320 ps limit, all on loads of one net in the regression
unit's feature stage (``regression/u_feature/_6761_/A2`` and others).

Detailed routing
----------------

Detailed routing ran alone at six threads. Its memory grew to 45.8 GB at the
end of the first iteration (a 16 GB swap file was added by hand to the
machine's 47 GB), and the first iteration left 45,365 violations, most of
them M2 end-of-line keep-out, recheck and short markers::

    [INFO DRT-0199]   Number of violations = 45365.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   2829      0    417      0    110      0      4
    Metal Spacing      220   1061      0   2042      0     97      0      9
    Recheck             48   9098      0   5339      0    958      0    105
    Short                0   4065    117    710     15    172      8     40
    eolKeepOut           0  15663      0   1333      0    447      0     15
    elapsed time = 00:33:59, memory = 44411.28 (MB), peak = 45813.66 (MB)

Each later iteration took about half an hour, so the run could not reach a
routed database, the GDS or a sign-off run within this working session. Not
run: fill, the final report, GDS, the whole sign-off run, the scan shift
simulation and the clock report on the routed design.

Next
----

Global routing left M2 at 31% and M5 to M7 nearly empty, while detailed
routing's markers are mostly on M2. A higher global-route adjustment on M2
(and M3) should move wires up before detailed routing, and ordering each scan
band by clock gate should remove most of the 3,868 hold buffers that feed only
scan inputs and take M2 access around them. Both change the routed area, so
the routed utilization has to be read again against the frozen outline.
