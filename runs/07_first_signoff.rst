07 routed design and the first whole sign-off run
=================================================

Run 06's database after global routing (``FLOW_VARIANT=m2adj``, flow as at
commit d2b8e42) was taken through detailed routing, fill and GDS, and then
through ``make signoff FLOW_VARIANT=m2adj NUM_CORES=8
SIGNOFF_ARGS=--record``, which ran ``signoff run signoff/pamlico_cmp.toml``
and the project's own checks on the result.

.. image:: images/07_routed.png
   :width: 600

Detailed routing
----------------

Detailed routing ran alone on the machine at eight threads, with a 24 GB
swap file beside the 47 GB of memory, and converged to no violations in its
seventh iteration::

    [INFO DRT-0199]   Number of violations = 36669.     iteration 0, 23:42
    [INFO DRT-0199]   Number of violations = 4163.      iteration 1, 26:58
    [INFO DRT-0199]   Number of violations = 2517.      iteration 2, 14:53
    [INFO DRT-0199]   Number of violations = 40.        iteration 3,  6:17
    [INFO DRT-0199]   Number of violations = 0.         iteration 6,  1:41
    [INFO DRT-0267] cpu time = 08:58:26, elapsed time = 01:13:55, memory = 41653.84 (MB), peak = 47175.46 (MB)

The stage took 1:21:43 with a peak of 48.3 GB, so the swap file was used.
An attempt with the allocator held to two arenas (``MALLOC_ARENA_MAX=2``),
meant to cut that memory, made pin access four times slower (over 20
minutes against 5:49) and was stopped; its memory was not measured.

Sign-off
--------

The verdict was ``SIGNOFF FAIL pamlico_cmp (not signed off): 26 passed;
failed: slack, electrical``, after 46 minutes at ``-j 8``. Every other check
passed or had nothing to judge (frozen, antenna, rebuilt, levels, faults;
record only wrote runs/signoff.csv, since this run made it)::

    fail setup/func/SS: -0.004541 ns (at least 0), control/unit_response_valid[2]$_SDFF_PP0_/QN to regression/feature_b[4]$_DFFE_PP_/D; 2 of 41283 endpoints miss
    fail hold/func/SS: -0.008395 ns (at least 0), scan_in[14] to bank[3].bank_update/sum[16]$_DFF_P_/SI; 2 of 41277 endpoints miss
    fail hold/func/FF: -0.007324 ns (at least 0), bank[4].bank_update/access_row[0]$_DFF_P_/QN to bank[4].bank_update/ram/macro/addr_in[0]; 5 of 41277 endpoints miss
    fail slew/func/SS: 21 pins over; worst regression/u_feature/_6761_/A2 0.3419 ns (at most 0.32)
    fail slew/func/FF: 22 pins over; worst sequencer/u_multiply/_5972_/A 0.3432 ns (at most 0.32)

The shift mode gives the same misses. The hold miss at SS and TT starts at
``scan_in[14]``, whose budget counts from the clock's mean arrival (414 ps
at SS), and ends at the first flip-flop of chain 14, which hangs on bank 3's
gated branch and is clocked at 489 ps. The flow's hold repair ran on
estimated wires before routing, and so did its slew repair. The slew misses
sit on two nets, read from the routed database: in the regression unit's
feature stage an AND3x1 drives 21 loads, and in the solve sequencer's
multiplier a BUFx10 that placement's repair inserted drives 82. Neither
Liberty nor the flow's constraints limit fanout, so the repair had no
reason to split either net. At global route it found two slew violations
and added three buffers; which nets those were was not read, and the flow's
report after routing still listed the first net's 21 loads.

==========================================  ================================  =========
figure                                      measured (run 07)                 limit
==========================================  ================================  =========
setup WNS at SS (signoff, slack)            -4.5 ps, 2 endpoints              0
hold WNS at SS / TT / FF (signoff, slack)   -8.4 / -3.4 / -7.3 ps             0
max slew (signoff, electrical)              343.2 ps, 21 to 22 pins over      320 ps
port skew, clk at SS (signoff, clocks)      31.4 ps                           44.4 ps
clock slew at TT (signoff, clocks)          42.0 ps                           60 ps
static IR drop, VDD / VSS (signoff, ir)     1.57% / 1.84%                     3%
power at TT on the workload (signoff)       72.0 mW, 32.7 mW of it macros     none
routing (signoff)                           0 opens, shorts or violations     0
DRC (signoff, drc)                          0 judged violations               0
LVS (signoff, lvs)                          0 opens, shorts or label faults   0
utilization (scripts/check_floorplan.py)    44.87% routed                     45 ± 1%
SLVT share (scripts/check_floorplan.py)     14.1% of 144,161 cells            28%
scan shift (scripts/scan_shift_sim.py)      16 chains pass                    all
clk insertion at SS (make clock-report)     476.7 ps mean, 124.2 ps skew      none
hold buffers named ``hold*``                7,458                             none
==========================================  ================================  =========

Not checked, or checked in part:

* The DRC deck ran on 149 of the die's 744 windows, which signoff draws at
  random, and 67,605 markers in 18 rules that stock blocks break too were
  not judged.
* The kit has no LVS deck. signoff traced the GDS's metal and vias to the
  cells' pins and extracted no device. The banks are black boxes taken as
  their LEF pins.
* Equivalence with the synthesized netlist and with the RTL was proved with
  ``scan_en`` at 0 only, and 138 of 62,249 compare points against the RTL
  rest on 20,000 random cycles, not on a proof.
* Power comes from an activity run without cell delays, so glitches are
  left out, and the banks' power is only what their Liberty states. Power,
  IR drop and every path through a bank are estimates.
* ``make routed-check`` stopped at its signal-layer step with a Python error
  (``dbWire`` has no ``getShapes``), after its utilization, Vt, macro and pin
  checks had passed. The step now decodes each wire, and its second run on
  the same database passed every item (``PASS signal layers: 0 signal nets
  above M7``). A copy that allows only M1 to M6 failed on the same database
  (``FAIL signal layers: 543 signal nets above M7``, the nets routed on M7),
  so the step reads the wires.

The misses stand in signoff/pending. The ECO round that followed on this
routed database is run 08.
