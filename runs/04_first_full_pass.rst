04 first pass through the clock tree and global route
=====================================================

The first run with scan stitching, the clock tree and global routing, on the
trial outline (die 318.06 x 245.16 um) with the RTL as at commit 7e4ecac and
the flow as at commit b0cd963. It decided the frozen outline and showed that
detailed routing needs fewer threads.

.. image:: images/04_cts.png
   :width: 600

Scan and placement
------------------

The stitching hook found 19,893 scan flip-flops and made 15 ``clk`` chains of
1,320 or 1,321 and one ``cfg_clk`` chain of 80. Its first attempt stopped at
the end of global placement::

    [ERROR FLW-0925] scan_out[0] has no port buffer

Global placement removes the synthesized buffers behind the tied
``scan_out`` ports, and port buffering skips a port driven by a tie, so the
hook now adds its own buffer there. It also saves the unstitched database
first, so that a failure in it costs no placement run. The floorplan check
passed on the placed database, chains included. The scan shift simulation
passed on it for all 16 chains and was seen to fail on a copy with chain 7
cut at position 660.

Clock tree and global route
---------------------------

Clock-tree report (``make clock-report REPORT_STAGE=4_cts``, placement
parasitics; late arrivals at SS, early at FF)::

    corner slow (arrival_max_rise)
      clk registers                19821 pins  insertion min 479.1 mean 512.8 max 559.2 ps  skew 80.1 ps
      clk registers on port paths    765 pins  insertion min 487.0 mean 524.6 max 544.6 ps  from mean -37.6 +20.0 ps
      cfg_clk registers               80 pins  insertion min 106.4 mean 106.9 max 107.5 ps  skew  1.2 ps
      bank macro clock pins            8 pins  insertion min 533.6 mean 547.4 max 559.2 ps  skew 25.6 ps
    corner fast (arrival_min_rise)
      clk registers                19821 pins  insertion min 249.4 mean 269.1 max 307.1 ps  skew 57.7 ps
    hold buffers: 6390

The macros' clock pins were hung on leaf nets 22.6 to 25.0 um from their
pins, and arrive within the registers' spread. Hold repair after the tree
reported 11,686 hold buffers inserted (``RSZ-0032``), 6,390 of which are still
in the database under their ``hold`` names. The worst hold path before repair
was a scan shift path, -46.5 ps into
``bank[3].bank_update/transport_row[0]/SI``. In run 05's database after
global route, 3,868 of the 7,457 buffers named ``hold*`` feed only scan
inputs (a one-off odb query); this run's were not counted that way.

Global routing ended with no overflow and 16.1% of the routing resources in
use (M2 30.9%, M3 26.8%, M4 17.5%, M5 8.1%, M6 2.8%, M7 1.4%), and
1,184,805 um of wire. Its first attempt was lost after 22 minutes when the
hook that dumps the congestion map stopped the stage (``GUI-0072``, the map
is not available without the GUI); the hook now only warns.

==============================  ==========  ==========  ============
figure                          placed      clock tree  global route
==============================  ==========  ==========  ============
setup WNS, flow's (ps)          -10.9       +0.17       +0.53
hold WNS with 10 ps margin      not timed   +10.0       +8 before
                                                        its repair
utilization                     39.8%       41.7%       42%
cells, taps left out            127,269     142,714     not counted
==============================  ==========  ==========  ============

Detailed routing
----------------

Detailed routing at eight threads grew to 43.5 GB of the machine's 47 GB at
80% of its first iteration, with 23,389 violations open::

    Completing 80% with 23389 violations.
    elapsed time = 00:18:07, memory = 41800.17 (MB).

It was stopped by hand, with the frozen outline's run already in global
routing beside it. The router's memory grows with its thread count, so
detailed routing now runs alone at six threads. No GDS and no sign-off run
came from this run.

Outline
-------

Cells, taps and macros took 32,003 um² after the tree, 41.7% of the trial
core. With about 1% more from repair at global route, 45% needs about
71,800 um² of core. The frozen core is 304.668 x 234.36 um (868 rows, a count
of 4 modulo 16 that keeps the north macros on the M4 track grid), 71,402 um²
at 1.300 to 1, in a die of 306.828 x 236.52 um.
