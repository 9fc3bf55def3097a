14 one make signoff from an empty build folder
==============================================

Run 14 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean
checkout of 40e9134 with an empty build folder and no swap file on the
machine (47 GiB, 15 threads), started as the session's first long job at
16:21 and left to its verdict as one command. 40e9134 differs from 3004fd6,
run 13's commit, only in signoff/pending (the stale clock slew row removed
in 011c7e4), runs/signoff.csv (run 13's figures), the runs records and the
docs; run 13's verdict had come from a second invocation in its own build
folder, after that row's removal.

What ran beside it: ``make -j 2 views`` and ``make check-views`` on run 13's
ECO database in the first two hours (Runs, 13, Hand-off views with step-side
moves), ``.ci/run`` on a clean checkout of e2e08d7 at the lowest priority
during the ECO and the start of sign-off, and the release run (below)
beside the sign-off command.

The flow
--------

Sums of each stage's step logs (``Elapsed time`` and peak memory of the
largest step):

=========================  ========  ===========
stage                      elapsed   peak memory
=========================  ========  ===========
synthesis                  3:59      1.2 GB
floorplan                  2:51      1.5 GB
placement                  16:41     2.7 GB
clock tree                 8:40      3.4 GB
global route and repair    1:19:08   5.2 GB
detailed route             1:16:29   44.5 GB
fill, merge, final report  10:16     5.9 GB
=========================  ========  ===========

The GDS was written at 19:40, 3 h 18 min after the start (run 13: 3 h
39 min, with a views session beside its detailed route). Global route and
repair read as in run 13: 1,019 hold buffers in the repair and 3,123 in the
functional hold pass, the flow's view at hold +7.0 ps and setup +5.3 ps, no
signal net above the fanout limit. Detailed routing at six threads with
jemalloc repeated run 13's iterations::

    [INFO DRT-0199]   Number of violations = 36716.
    [INFO DRT-0199]   Number of violations = 4287.
    [INFO DRT-0199]   Number of violations = 2565.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:43:07, elapsed time = 01:10:08, memory = 4178.71 (MB), peak = 43470.22 (MB)
    Total number of vias = 1458947.

The stage's high-water mark was 44,513,504 KiB (42.45 GiB), against the
40 GiB target (signoff/pending, ``route_memory``). In its first 15
minutes ``make check-views-swapped`` ran beside it, with its timing
sessions set as the kernel's first choice for the OOM killer. The lowest
available memory that the 30-second samples saw was 4.0 GiB, at 19:08,
when nothing else ran.

The ECO
-------

::

    [INFO FLW-0951] ECO before: worst setup 1.8 ps, worst hold -4.6 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0971] ECO: 3 threshold swaps
    [INFO FLW-0951] ECO after threshold swaps: worst setup 3.4 ps, worst hold 2.0 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0952] ECO: no routing needed, session 2 applies the swaps to the routed database as it was
    [INFO FLW-0956] ECO route: 3 threshold swaps applied to the routed database, nothing to route

The swap list is byte for byte run 13's, and so are the ECO's scan chain
file and constraints. The synthesized netlist and the ECO's extracted SPEF
differ from run 13's only in the checkout path in source attributes and in
the SPEF's date. The ECO and its final report took 12 minutes.

Sign-off
--------

The sign-off command on the ECO database (``FLOW_VARIANT=base_eco``),
2,450 s, from 19:52::

    PASS  slack        36 of 36 items passed, 922 s
    PASS  clocks       16 of 16 items passed, 1770 s
    PASS  routing      5 of 5 items passed, 2450 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pamlico_cmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS +3.387 ps (``control/unit_response_data[2]`` to
``regression/feature_b[17]``), hold at FF +2.882 ps (``scan_in[13]`` to
``regression/accumulator[2][17]``), clock slew 33.954 ps at TT (at most
60), port skew of ``clk`` 27.2 ps at SS (at most 44.4). The 21 figures that
``--record`` wrote are byte for byte the runs/signoff.csv that run 13's
second invocation wrote, so the file is unchanged: setup +3.387 ps, hold
+2.882 ps, power 75.29 mW at TT, wire length 980,170 um, cell area
19,685 um², 4,172,302 cycles for the 3840x2160 frame. The reasons for the
moves since run 07 are in Runs, 13, Sign-off, second invocation.

The project's own checks on the same database, in the same command:

* scan shift: all 16 chains pass (19,893 flip-flops, 197 s);
* four-state simulation: passes after 25,997 ``clk`` cycles;
* UHD frame: 4,172,302 cycles measured and projected (limit 4,300,000);
* ``make routed-check``: passes, utilization 45.29%, SLVT 15.0%
  (22,354 of 149,172 cells), 8 macros, 868 pins, no signal net above M7;
* ``make clock-report``: ``clk`` insertion at the registers 382.7 to
  492.0 ps (mean 418.8, spread 109.3 ps) at SS and 208.8 to 279.5 ps (mean
  231.6, spread 70.7 ps) at FF; 4,403 hold buffers, 1,239 of them feeding
  only scan inputs. The report then counted only the hold buffers at the top
  of the hierarchy; corrected, it gives 14,525 on this database (run 15's
  record).

``make`` ended without an error at 20:41, 4 h 20 min after the start.

Release run
-----------

``signoff run signoff/pamlico_cmp.toml -j 6 -D variant=base_eco --release``
with an --out of its own, in a clean checkout of e2e08d7 whose build folder
is this run's, beside the sign-off command above (19:52 to 20:43)::

    PASS  slack        36 of 36 items passed, 928 s
    PASS  routing      5 of 5 items passed, 2485 s
    PASS  drc          3 of 3 items passed, 2551 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pamlico_cmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 stands on this run as well as on run 13's database (README,
Release 1.1); the tag ``v1.1`` stays where it was declared.

.. image:: images/14_routed.png
   :width: 600

What was not checked
--------------------

* The route stage's memory target (40 GiB) is not met (42.45 GiB).
* The exit status of ``make`` was not captured (it ran under nohup); the
  log ends with make leaving the checkout and holds no error line.
* The hand-off views were written from run 13's ECO database, whose netlist,
  SPEF and swap list equal this run's (above); they were not written again
  from this run's database.
* The other items that run 13's record lists stand as they were: the DRC
  deck's 149 of 744 windows, LVS without devices, equivalence at
  ``scan_en`` 0, the banks' typical-only view, the views' scatter margin.
