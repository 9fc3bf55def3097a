09 closure run from an empty build folder
=========================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean checkout of
commit 6f437bf with an empty build folder: the whole flow, the ECO stage and
then ``signoff run`` and the project's own checks on the ECO's database. The
ECO script was taken at commit 2172065, which changed only flow/eco.tcl and
was pulled into the checkout while the flow was in detailed routing.

The flow reached GDS. The ECO stage was killed by the kernel (exit 137)
in its detailed route, so ``make signoff`` stopped there after 3:04:43
(``make: *** [Makefile:107: signoff] Error 2``), and neither ``signoff run``
nor the project's own checks ran inside it. The run did not give SIGNOFF
PASS. ``make -k signoff-run scan-sim four-state uhd-frame routed-check
clock-report FLOW_VARIANT=base`` was then started on the flow's own routed
database (without the ECO). Its slack and electrical lines::

    fail setup/func/SS: -0.000709 ns (at least 0), bank[2].bank_update/select_read_data$_DFF_P_/QN to bank[2].bank_update/ram/macro/wd_in[156]; 1 of 41283 endpoints miss
    fail hold/func/FF: -0.003796 ns (at least 0), bank[6].bank_update/response_data[54]$_SDFF_PN0_/QN to control/unit_response_data[438]$_DFF_P_/D; 8 of 41277 endpoints miss
    fail slew/func/SS: 14 pins over; worst regression/u_feature/_6481_/A2 0.3222 ns (at most 0.32)

The run's verdict, after 2,596 s at ``-j 8``::

    fail power_mw: 74.759, recorded as 72.001 (within 1.44)
    fail wire_length_um: 9.7113e+05, recorded as 9.2978e+05 (within 1.86e+04)
    SIGNOFF FAIL pamlico_cmp (not signed off): 26 passed; failed: record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

DRC, LVS, routing, IR, power, clocks, gatesim, equivalence (scan_en at 0
only), crossings, mutants and coverage passed. The record check failed
because runs/signoff.csv still holds run 07's figures: power rose from 72.0
to 74.8 mW at TT (estimate) and wire length from 929,780 to 971,130 um. The
run was made without ``--record``, so the file was not renewed. The
project's own scripts were started after it and had not finished at the
stop.

.. image:: images/09_routed.png
   :width: 600

Detailed routing ran at six threads with the fixed mmap threshold and
converged to no violations in its eighth iteration::

    [INFO DRT-0199]   Number of violations = 35846.     iteration 0, 27:25
    [INFO DRT-0199]   Number of violations = 4184.      iteration 1, 30:54
    [INFO DRT-0199]   Number of violations = 2468.      iteration 2, 16:10
    [INFO DRT-0199]   Number of violations = 40.        iteration 3,  6:39
    [INFO DRT-0199]   Number of violations = 0.         iteration 7,  1:49
    [INFO DRT-0267] cpu time = 07:49:26, elapsed time = 01:23:26, memory = 43600.93 (MB), peak = 46624.17 (MB)
    Elapsed time: 1:34:08[h:]min:sec. CPU time: user 29909.18 sys 1682.30 (559%). Peak memory: 47743152KB.

The stage peaked at 47.7 GB (45.5 GiB) of the machine's 47 GiB. With 3 GB
left 17 minutes into the first iteration, a 16 GB swap file was switched on
by hand as a guard. Memory sampled every 30 seconds from then on shows no
swap in use during the stage (840 KB at the end of the run), so the stage
fitted in memory, but with no margin, and the swap file is no committed
file's doing. The ECO's detailed route of the same database, started
after the flow's final report, was killed for memory, as in run 08.

The ECO stage's reading of the routed design, on extracted wires with the
flow's constraints (scan_en free, so stricter than sign-off's modes)::

    [INFO FLW-0951] ECO before: worst setup 17.6 ps, worst hold -4.6 ps, 14 slew and 0 capacitance violations
    [INFO FLW-0951] ECO after repair, changed nets estimated: worst setup 1.1 ps, worst hold 5.0 ps, 14 slew and 0 capacitance violations
    [INFO FLW-0954] ECO: regression/u_feature/_1822_, 21 loads, buffered at their centre
    [INFO FLW-0950] ECO: 535 nets to route again

==========================================  ===================  ===================
figure (extracted, flow's constraints)      run 07               run 09, before ECO
==========================================  ===================  ===================
worst setup                                 -4.5 ps              +17.6 ps
worst hold                                  -16.2 ps             -4.6 ps
slew violations (pins)                      43                   14
worst slew                                  343.2 ps             322.2 ps
hold buffers, global route repair           826                  679
changes of clock branch along the chains    1,940                40
detailed route, peak memory                 48.3 GB (swap used)  47.7 GB (no swap used)
detailed route, elapsed                     1:13:55 at 8         1:23:26 at 6
==========================================  ===================  ===================

The hold misses left are functional paths into the ingest and control units
(-4.6 ps at ``ingest/input_last``) and bank 4's address pin 4 (-1.2 ps), where
the bank pins' added uncertainty cut the miss from -7.3 ps. The slew misses
are all on one net, the regression unit's AND3x1 with 21 loads
(``_1822_``), which the fanout limit of 20 did not split; why repair left it
was not read. The sequencer's 82-load net no longer misses.

``make views`` and ``make check-views FLOW_VARIANT=base`` ran on this
database afterwards. The check failed 4 of its items, all clock-to-output::

    FAIL ss:clock_to_output: 810 arcs, flat 207.8 to 639.3 ps, model minus flat -6.66 to -0.31 ps, worst at sample_ready clk rise
    FAIL ss:clock_to_output_early: 810 arcs, flat 182.7 to 620.1 ps, model minus flat +6.10 to +235.56 ps, worst at reg_rdata[30] cfg_clk fall
    FAIL ff:clock_to_output: 810 arcs, flat 119.0 to 389.1 ps, model minus flat -9.35 to -0.32 ps, worst at sample_ready clk fall
    FAIL ff:clock_to_output_early: 810 arcs, flat 104.9 to 378.5 ps, model minus flat +2.96 to +116.78 ps, worst at reg_rdata[30] cfg_clk fall

What went unchecked: no sign-off verdict came from ``make signoff``; the
ECO's repair was not routed; the fanout limit's effect on the 21-load net
was not traced.

Probes that set the run's changes
---------------------------------

Each probe ran on run 07's databases in a scratch session, and none of them
is in the design.

Slew. Run 07's globally routed database was timed with the global-route
estimate and its routed database with extracted wires, and the slews at
every load pin over 240 ps were compared. At the 311 pins over 240 ps in
both at SS the extracted slew was 0.91 to 1.13 times the estimate (median
1.02), and at FF 1.00 to 1.17 times (median 1.08). The regression unit's
net read 347.8 ps on the estimate and 341.9 ps extracted, so the repair at
global route saw it and left it, because repair reads the driver's slew and
the misses are at the loads. The sequencer's 82-load net read 293.5 ps on the
estimate and 343.2 ps extracted at FF. The slew and capacitance margins are
therefore 20%, and the flow's constraints limit fanout to 20, which 98.4% of
the nets at global placement already meet (2,068 of 129,845 nets have more).

Hold margin. An ECO session that read the extracted wires and repaired with
a 20 ps hold margin found 16,151 endpoints within that margin, most of them
shift paths between neighbouring flip-flops. A flow margin of 20 ps would
buffer nearly all of them, so the flow keeps 10 ps and gives the banks' clock
pins 10 ps more hold uncertainty, the gap measured there in run 07 (the
address pins of bank 4 were met by the flow and missed by 7.3 ps after
extraction). With 5 ps the same session found 111 endpoints.

Scan order. Run 07's chains changed clock-gate branch 1,940 times between
neighbouring flip-flops. Ordered by branch first (the end-of-frame gate's
9,363 flip-flops lead every chain in bands, the other twelve branches follow
in order of height), the same placement gives 40 changes, with chains of
1,320 to 1,322 flip-flops. In run 07, 3,906 of the 7,458 hold buffers fed only
scan inputs (make clock-report, which now counts them).

Clock tree. On run 07's placement the tree was built four ways and timed on
placement estimates. The builder's level balancing changed nothing, and
smaller clusters (16 sinks, 40 um) did not cut the spread. SLVT buffers of
the same drive cut the mean insertion at SS from 500.9 to 442.6 ps and the
spread from 107.2 to 97.0 ps. The branches' means lie within about 30 ps of
each other. Most of the spread is in the bank branches' outlying leaves (up
to 85 ps within bank 3's branch).

Routing memory. Detailed routing of run 07's globally routed database was
started again and stopped in its first iteration. Its memory at 10%, 20%
and 30% of that iteration was 16.3, 31.1 and 34.7 GB at eight threads (run
07), 14.3, 29.2 and 32.8 GB at four threads, and 15.1, 29.6 and 30.1 GB at
eight threads with a fixed mmap threshold (``MALLOC_MMAP_THRESHOLD_=131072``).
The thread count adds little; most of the memory is the routed design and
the workers' state across the die, so neither setting alone brings the
stage under the machine's 47 GB.
