Pamlico-CMP integration notes
=============================

``pamlico_cmp`` is a flat ASAP7 hard block with eight fakeram7_64x256 banks
inside. The chip holds four instances, one for each encode engine. Each
instance abuts its colour converter on the west and has its result receiver
and register host on the east, and a neighbour's reference bus enters it on
the north and leaves on the south. Release 1.1 is signed off: one make
signoff from an empty build folder on commit 40e9134 gave SIGNOFF PASS
(Runs, 14 one make signoff from an empty build folder), on an ECO database
whose netlist and extracted wires equal those of run 13 (Runs, 13 whole run
with the clock tree's trunk registers moved, and sign-off), where the
hand-off views were written. Revision 2, which the tree now holds, is
release 1.2 and is signed off on the ECO database of one make signoff from
an empty build folder on a271f2f: the sign-off command, run a second time on
that database, gave SIGNOFF PASS, as did its release run, and the views
written from it pass their check (Runs, 19 revision 2 laid out by the flow,
with the ports masked by the reset).

The measured figures below come from the routed database of run 07 (Runs,
07 routed design and the first whole sign-off run). That database was built
from the RTL as at commit 7e4ecac and the flow as at commit d2b8e42, and the
pin, floorplan, power-grid and constraint scripts that shaped it are the same
at commit 47cc384. Each section says what was measured and how. They have
not yet been measured again on run 13's database, except where a section
names run 13.

Hand-off views
--------------

``make views FLOW_VARIANT=NAME`` writes the hand-off views of that variant's
routed database into build/views, and ``make check-views`` holds them to the
database and to flat timing of its netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - view
     - content
   * - GDS (``pamlico_cmp.gds``)
     - The routed layout after fill, the same file that sign-off reads. The
       eight banks are empty cells named ``fakeram7_64x256``, because the kit
       has only the bank's abstract.
   * - LEF (``pamlico_cmp.lef``)
     - Abstract of the block: the outline, the signal pins given under Pins,
       obstructions over M1 to M7, and ``VDD`` and ``VSS`` pins on the M9
       straps given under Supplies.
   * - Liberty (``pamlico_cmp_ss_max.lib``, ``pamlico_cmp_ss_min.lib``,
       ``pamlico_cmp_ff_max.lib``, ``pamlico_cmp_ff_min.lib``)
     - Timing models of the cell ``pamlico_cmp``, a max and a min library at
       each corner, described under Timing models.
   * - netlist (``pamlico_cmp.v``)
     - Routed Verilog netlist, with the scan chains stitched and the banks as
       instances of ``fakeram7_64x256``.
   * - SPEF (``pamlico_cmp_ss.spef``, ``pamlico_cmp_ff.spef``)
     - Extracted parasitics of the routed netlist, one file for each of SS
       and FF.
   * - SDC (``pamlico_cmp_func.sdc``, ``pamlico_cmp_shift.sdc``)
     - The constraints of modes ``func`` and ``shift``: clocks, uncertainty,
       port budgets, derates and the bounds on the resets and the register
       port's crossing.

The platform ships one set of extraction rules, so the SPEF files of the
two corners carry the same wire RC. Both SDC files take the reference pin of
every port budget from the sign-off command's SDC helper
(``at_mean_arrival``), which must be present wherever they are read.

Timing models
~~~~~~~~~~~~~

Each corner has two Liberty files for the one cell. The max library holds the
late figures and the min library the early ones, and a chip timer must read
both files of a corner, the max library for late (setup) analysis and the
min library for early (hold) analysis. In OpenSTA that is ``read_liberty
-max`` and ``read_liberty -min``.

=======================  =========  ==========================
corner                   analysis   file
=======================  =========  ==========================
SS (0.63 V, 100 C)       setup      ``pamlico_cmp_ss_max.lib``
SS (0.63 V, 100 C)       hold       ``pamlico_cmp_ss_min.lib``
FF (0.77 V, 0 C)         setup      ``pamlico_cmp_ff_max.lib``
FF (0.77 V, 0 C)         hold       ``pamlico_cmp_ff_min.lib``
=======================  =========  ==========================

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - arc
     - max library
     - min library
   * - clock to output, from ``clk`` or ``cfg_clk`` to every output, by
       output load (1.25 to 80 fF)
     - latest arrival at the pin, with the wire from the output buffer to
       the pin
     - earliest arrival at the pin
   * - output transition, by output load
     - slowest
     - fastest
   * - setup and hold of every input against its clock, one figure for each
       input edge
     - the same in both files
     - the same in both files
   * - insertion delay of each clock (``min_clock_tree_path`` and
       ``max_clock_tree_path``)
     - the same in both files
     - the same in both files
   * - input capacitance, wire and pins
     - largest
     - smallest

A setup or hold requirement is one figure at a corner, because flat timing
already takes the late data against the early clock for setup and the late
clock against the early data for hold. Both files therefore carry the same
checks, and a timer that takes a check from either file gets the same value.
The resets ``rst_n`` and ``cfg_rst_n`` have a setup arc and no hold arc, as in
the mode constraints. The supplies are ``pg_pin`` groups. Output pins carry no
capacitance, because the block's own wire to each output pin is inside its
clock-to-output arcs.

The models are written by scripts/write_timing_views.tcl in the OpenROAD
session that extracts the corner's SPEF, with that corner's libraries alone
loaded, so no figure of one corner enters the other corner's files. Every
figure is the timer's own on the routed netlist with the corner's SPEF, under
constraints/views.sdc: both clocks propagated from their pins, an ideal edge
(0 ps transition) at every clock and data pin, an arrival at time 0 on every
input, and no driving cell, derate or uncertainty.

The clock-to-output and output transition tables are indexed by the output
load from 1.25 to 80 fF. Every output is timed at 28 loads (the anchor loads
1.25, 2.5, 5, 10, 20, 30, 40, 50, 60 and 80 fF and two loads evenly spaced
between each pair of them) and at one load beyond each end, with the SPEF
read again after each load is set. The timer's figure is not a straight line
in the load: it bends where the output buffer's own tables do, it steps in
places (in run 12 the late clock to output of ``ref_out_data[83]`` at SS rose
2.3 ps more than its slope between 45 and 46.7 fF), and it scatters by up to
about 0.2 ps. Between two neighbouring timed loads h apart, with
slope s between them and slopes a and b in the intervals on either side, the
generator bounds the figure's distance from the straight line by
h·max(abs(a − s), abs(b − s)), which holds for one bend or one step anywhere in the
interval. Each output is then timed again at the middle of its interval with
the largest bound, over all its tables, while that bound is above 0.4 ps, in
up to 16 further passes, so each output's tables have an index of their own
(``index_1`` in each table) that holds the 28 loads and the loads added for
it. Where an interval's bound is 1 ps or less, both of its ends move out by
it. A larger bound marks a step or a sharp bend, and there each end moves out
only by what its own side needs: with the figure running at slope a from the
left end to the step and at slope b from the step to the right end, the late
table's left end rises by h·max(0, s − b) and its right end by
h·max(0, a − s), and the early table's left end falls by h·max(0, b − s) and
its right end by h·max(0, s − a). Each table point moves out by the larger of
the two intervals' moves at it, and by 0.3 ps more for the scatter, and is
then rounded outwards by 5 to 15 fs. Where one interval moves a point more
than 1 ps further than the interval on its other side, the table gets a
guard point 0.001 fF into that other interval, on that interval's own moved
line, so the large move stays inside the step's interval. A guard point is
not timed: its value comes from the two timed loads around it under the same
bound as any other point. The scatter margin was set from run 13's check at
15, 25 and 45 fF, where flat timing lay up to 0.119 ps (SS) and 0.200 ps
(FF) beyond the bound, and a margin of 0.1 ps had left two arcs optimistic
by 0.011 and
0.030 ps. ``make views`` saves the timer's figures of each corner in
build/views/logs, and ``make views-replay`` writes the four libraries again
from them without timing the design again.

``make check-views`` times every arc twice at each corner: flat, on the
routed netlist with the corner's SPEF, and through the pair of libraries in a
one-instance wrapper. Both timings take 10 fF on every output and the ideal
edges of constraints/views.sdc, and the check fails if any input or clock pin
has a transition above 0 ps in either of them. The outputs are timed again at
15, 25, 35.5, 45 and 71.7 fF, loads between two points of the tables that the
generator did not time; 35.5 and 71.7 fF were added after the scatter margin
was set, and lie off the loads that the generator's refinement can reach. A setup or hold requirement and a late clock to output must lie
at or above the flat figure and at most 2 ps above it, and an early clock to
output at or below it and at most 2 ps below. The check also confirms that
the timer takes setup and the late arcs from the max library and hold and the
early arcs from the min library, and that no early clock-to-output table
stands above its late one at any point of either table's index.

``make check-views-swapped`` runs the same check on a copy of the views
whose FF min library is the max library under the min library's name, and
passes only if the check fails there on the early clock to output. Results
on run 13's ECO database are in Runs, 13 whole run with the clock tree's
trunk registers moved, and sign-off: first with the generator of 8eac6bd,
then with that of b5a90ef, which moves only the unsafe side of a step and
adds guard points.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Slew at the pins. Every figure is taken at an ideal edge on the clock and
  data pins, and no table has a transition axis, so the chip must add the
  effect of its own slews. Run 09's netlist was timed flat with the SS SPEF
  and 10 fF on every output, against the same timing with ideal edges: once
  with 20 ps at both clock pins, once with 20 ps at every other input, and
  once with the slew that the mode constraints' driver (``BUFx2_ASAP7_75t_R``)
  gives at each input, the larger of its rise and fall slews at that pin. That
  driver gives 26 ps at ``clk``, 69 ps at ``cfg_clk`` and 11 to 125 ps at the
  other inputs, the slowest being ``sample_valid`` (125 ps), ``sample_last``
  (101 ps) and the register port's ``reg_addr``, ``reg_write`` and
  ``reg_wdata`` (36 to 89 ps). FF was not timed this way.

  .. list-table:: Change against ideal edges, run 09 at SS (ps)
     :header-rows: 1
     :widths: 34 22 22 22

     * - edges at the pins
       - setup requirement
       - hold requirement
       - clock to output
     * - 20 ps at ``clk`` and ``cfg_clk``
       - −4.70 to −4.46
       - +4.43 to +4.66
       - +4.43 to +4.68
     * - 20 ps at every other input
       - +3.01 to +7.45
       - −7.46 to −2.81
       - 0
     * - the driver's slew at every input
       - −9.22 to +13.32
       - −13.32 to +9.08
       - +5.35 to +12.44

  Under a real clock edge the late clock-to-output arcs and the hold
  requirements are therefore optimistic, and under a real data edge the setup
  requirements.
* Loads outside the tables. Below 1.25 fF and above 80 fF a timer
  extrapolates the end segments, and no figure there is checked.
* On-chip variation and uncertainty. The figures carry no derate, so the
  chip's own 5% derate and uncertainty apply to the instance.
* The banks. They have only a typical view (0.7 V, 25 C), which the models use
  at both corners without the 10% derate that sign-off adds. No port path
  starts or ends at a bank (run 07), but the banks' clock pins take their load
  from that view, so the insertion delay and every arc that counts from a
  clock pin rest on it and are estimates.
* Paths inside the block, the crossing between the two clocks, and the
  bounds on the resets and the register port's crossing. These are the
  block's own and are signed off with it. The bounds stand in the SDC files.
* Design rules at the pins (maximum transition and capacitance), power and
  noise.

Outline
-------

=====================  ================================================
item                   value
=====================  ================================================
die                    306.828 x 236.52 um (72,571 um²), origin at (0, 0)
core                   1.08 to 305.748 um in x, 1.08 to 235.44 um in y
core size              304.668 x 234.36 um, 1.30 to 1
rows                   868 rows of 5,642 sites (0.054 x 0.27 um)
=====================  ================================================

The outline was frozen with the RTL and will not change. Its derivation is
given in Pamlico-CMP specification, RTL freeze and outline.

The block uses every layer from M1 to M9 inside its outline. Signals are
routed on M2 to M7, and the power grid takes M1, M2 and M5 to M9 with the
via stacks between them. M8 holds a mesh of straps under the M9 supply pins
over the whole core, so chip wiring must stay off M8 and M9 over the block,
whatever the abstract shows. It can pass over the block only on the pad
layer.

Pins
----

Every signal pin is a rectangle on the die edge that reaches 0.3 um into the
die, is as wide as its layer's minimum width (0.024 um on M4 and M5, 0.032
um on M6 and M7) and is centred on a routing track of its layer. Pins on the
west and east edges alternate between M4 and M6, and pins on the north and
south edges between M5 and M7. The placement is made by the floorplan's pin
script and was measured on run 07's routed database (``openroad -python``,
reading the pins of every block terminal). Positions are from the die's lower
left corner.

.. list-table::
   :header-rows: 1
   :widths: 9 7 20 22 42

   * - edge
     - pins
     - layers
     - pitch
     - span
   * - west
     - 113
     - 57 on M4, 56 on M6
     - 0.548 and 0.604 um alternately (0.576 um on average), 1.152 um on one
       layer
     - y 86.892 to 151.404 um
   * - east
     - 175
     - 88 on M4, 87 on M6
     - 0.572 and 0.580 um alternately (0.576 um on average), 1.152 um on one
       layer
     - y 68.172 to 168.396 um
   * - north
     - 289
     - 145 on M5, 144 on M7
     - 0.096 um on M5 and 0.128 um on M7, each two tracks of its layer
     - x 146.508 to 160.332 um on M5, 144.272 to 162.576 um on M7
   * - south
     - 289
     - 145 on M5, 144 on M7
     - as on the north edge
     - as on the north edge

The west and east pins lie in the middle band between the two macro rows.
The two steps on each side edge differ because each pin is put on the nearest
track of its own layer. The north and south pins lie in the 20 um gap at the
middle of each macro row, and each ``ref_out`` pin stands straight below the
``ref_in`` pin of the same bit, on the same layer, so the reference bus
passes the block without a jog.

The ports follow each other along each edge in this order:

.. list-table::
   :header-rows: 1
   :widths: 9 45 46

   * - edge
     - order
     - positions (um)
   * - west, top down
     - ``sample_valid``, ``sample_ready``, ``sample_last``,
       ``sample_data[0]`` to ``[53]`` (lane 0), ``clk``, ``rst_n``,
       ``sample_data[54]`` to ``[107]`` (lane 1)
     - 151.404, 150.800, 150.252, 149.648 to 119.148, 118.544 (M6), 117.996
       (M4), 117.392 to 86.892
   * - east, top down
     - ``result_valid``, ``result_ready``, ``result_last``,
       ``result_data[0]`` to ``[63]``, ``cfg_clk``, ``cfg_rst_n``,
       ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[5]``,
       ``reg_wdata[0]`` to ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to
       ``[31]``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to
       ``[15]``
     - 168.396 to 167.244, 166.672 to 130.380, 129.808 (M6), 129.228 (M4),
       128.656 to 124.620, 124.048 to 106.188, 105.616, 105.036 to 87.184,
       86.604, 86.032 to 77.388, 76.816 to 68.172
   * - north, west to east
     - on M5: ``ref_in_valid`` and the odd bits ``ref_in_data[1]`` to
       ``[287]``. On M7: the even bits ``ref_in_data[0]`` to ``[286]``.
     - M5 at 146.508 + 0.096 k (k = 0 for the valid, k = (i + 1) / 2 for
       bit i). M7 at 144.272 + 0.064 i for bit i.
   * - south, west to east
     - ``ref_out_valid`` and ``ref_out_data`` as on the north edge
     - as on the north edge

Port budgets
------------

Every port budget is the share of its clock's period that is spent outside
the block. It is applied as the maximum input or output delay, counted from
the mean arrival of the port's clock at the block's registers (the constraints
name the register nearest that mean as the reference pin). The minimum input
and output delays are 0 in both modes, so a port may change at the mean
clock arrival and no earlier. In the constraints every input is driven by
BUFx2_ASAP7_75t_R and every output drives 10 fF. The budgets are those of
Pamlico-CMP interface, Ports, and they stand in the mode constraints and in
the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 10 15 15

   * - interface
     - ports
     - clock
     - budget
     - ``func``
     - ``shift``
   * - samples
     - ``sample_valid``, ``sample_last``, ``sample_data[107:0]`` in,
       ``sample_ready`` out
     - ``clk``
     - 40%
     - 355.5 ps
     - 4,000 ps
   * - results
     - ``result_ready`` in, ``result_valid``, ``result_last``,
       ``result_data[63:0]`` out
     - ``clk``
     - 50%
     - 444.4 ps
     - 5,000 ps
   * - reference bus
     - ``ref_in_valid``, ``ref_in_data[287:0]`` in, ``ref_out_valid``,
       ``ref_out_data[287:0]`` out
     - ``clk``
     - 50%
     - 444.4 ps
     - 5,000 ps
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr[5:0]``, ``reg_wdata[31:0]``
       in, ``reg_ack``, ``reg_rdata[31:0]`` out
     - ``cfg_clk``
     - 50%
     - 2,000 ps
     - 5,000 ps
   * - scan chains 0 to 14
     - ``scan_in[14:0]`` in, ``scan_out[14:0]`` out
     - ``clk``
     - 50%
     - 444.4 ps
     - 5,000 ps
   * - scan chain 15
     - ``scan_in[15]`` in, ``scan_out[15]`` out
     - ``cfg_clk``
     - 50%
     - 2,000 ps
     - 5,000 ps
   * - scan enable
     - ``scan_en`` in
     - ``clk``
     - 50%
     - held at 0
     - 5,000 ps
   * - resets
     - ``rst_n``, ``cfg_rst_n`` in
     - none
     - 888.8 ps from the pin to the first synchronizer stages, no hold check
     - 888.8 ps
     - 888.8 ps

The sample port has the smaller share because the colour converter abuts the
west edge, so its wires to the pins are short. The result port and the
register port have half a period each. The reference bus passes through
exactly two register stages on ``clk``, the first at the north edge and the
second at the south edge, because its route on the chip can't cross the die in
one cycle. Inside the block the bus takes one cycle from the first stage to
the second, and each segment on the chip, from the upstream block to the north
pins and from the south pins to the downstream block, has half a period. In
``shift`` the functional ports keep their fractions of the 10 ns clock, so
that no endpoint is left untimed.

No port path starts or ends at a bank, and no input reaches an output without
a register (measured at SS on run 07 by tracing the fanout of every input and
the fanin of every output). The port timing therefore does not rest on the
banks' typical-only model.

Clocks
------

==============  ======  ==========================================================
port            edge    use
==============  ======  ==========================================================
``clk``         west    core clock, 888.8 ps (1.125 GHz) in ``func``, 10 ns in
                        ``shift``
``cfg_clk``     east    configuration clock, 4.0 ns (250 MHz) in ``func``, 10 ns
                        in ``shift``, asynchronous to ``clk``
==============  ======  ==========================================================

Each clock has its own tree inside the block. The ``clk`` pin drives a single
buffer at the west edge, which carries it towards the root of the tree at the
centre, and the tree has 12 clock gates. The ``cfg_clk`` tree is local to the
east edge and is not balanced against ``clk``. The port budgets count from the
mean arrival of each clock at the block's registers, so the chip must balance
the registers that drive and take the block's ports against that arrival. In a
clock tree of the chip the block's clock pins are sinks whose insertion delay
is the mean below, at the corner being balanced. The Liberty views time the
ports from the clock pins, so their arcs include that delay.

The insertion delay was measured on run 07's routed database with its SPEF,
one corner loaded in each OpenROAD session, with both clocks propagated, an
ideal edge at the clock pin, no driving cell and no derate. Early and late
arrivals differ at one corner even without a derate, because the libraries
give each input pin a range of capacitance and the early arrival takes its low
end. The spread is the distance from the earliest early arrival to the latest
late one, and σ is the standard deviation of the late arrivals. Port registers
are the flip-flops that take a budgeted input or drive a budgeted output.

.. list-table:: ``clk`` insertion delay, run 07 (ps)
   :header-rows: 1
   :widths: 8 22 9 11 11 8 11 11 9

   * - corner
     - sinks
     - pins
     - mean, early
     - mean, late
     - σ
     - earliest
     - latest
     - spread
   * - SS
     - flip-flops
     - 19,813
     - 422.0
     - 439.1
     - 11.4
     - 394.8
     - 522.0
     - 127.2
   * - SS
     - port registers
     - 765
     - 422.6
     - 439.5
     - 9.1
     - 407.7
     - 455.5
     - 47.8
   * - SS
     - bank clock pins
     - 8
     - 458.6
     - 477.0
     - 13.7
     - 434.4
     - 498.8
     - 64.4
   * - TT
     - flip-flops
     - 19,813
     - 319.3
     - 331.5
     - 8.6
     - 298.8
     - 402.7
     - 103.9
   * - TT
     - port registers
     - 765
     - 318.1
     - 329.7
     - 5.6
     - 310.1
     - 344.4
     - 34.3
   * - TT
     - bank clock pins
     - 8
     - 348.8
     - 361.9
     - 12.3
     - 330.9
     - 383.9
     - 53.0
   * - FF
     - flip-flops
     - 19,813
     - 261.0
     - 270.3
     - 7.5
     - 242.7
     - 334.4
     - 91.7
   * - FF
     - port registers
     - 765
     - 258.9
     - 267.6
     - 4.1
     - 253.3
     - 281.5
     - 28.2
   * - FF
     - bank clock pins
     - 8
     - 287.3
     - 297.5
     - 11.8
     - 273.3
     - 319.4
     - 46.1

.. list-table:: ``cfg_clk`` insertion delay at its 80 flip-flops, run 07 (ps)
   :header-rows: 1
   :widths: 10 15 15 10 15 15 20

   * - corner
     - mean, early
     - mean, late
     - σ
     - earliest
     - latest
     - spread
   * - SS
     - 67.8
     - 72.0
     - 1.2
     - 65.2
     - 74.7
     - 9.5
   * - TT
     - 53.2
     - 56.3
     - 1.0
     - 50.8
     - 58.3
     - 7.5
   * - FF
     - 44.9
     - 47.3
     - 0.9
     - 42.5
     - 49.0
     - 6.5

The 75 ``cfg_clk`` port registers read within 0.1 ps of the same means. The
latest ``clk`` flip-flops are not port registers, whose late arrivals lie
within 16.4 ps of their mean at SS.

The figures move with the chip's clock driver. The ``clk`` pin carries 2.4 to
2.7 fF and the ``cfg_clk`` pin 7.7 to 8.0 fF at SS (wire and the first
buffer's input), because the first ``cfg_clk`` buffer stands about 40 um
inside the die. With BUFx2_ASAP7_75t_R driving each pin, as in the mode
constraints, the late means rise by 14.9 ps (``clk``) and 41.5 ps
(``cfg_clk``) at SS, 9.5 and 24.6 ps at TT, and 6.6 and 15.5 ps at FF. With
that driver and the constraints' 5% derate, sign-off reads a mean arrival of
445.3 ps (``clk``) and 110.9 ps (``cfg_clk``) at SS on run 07, and ``make
clock-report`` reads a late mean of 476.7 ps for ``clk`` at SS.

The bank clock pins take their load from the banks' typical view at every
corner, so their rows are estimates.

Resets
------

``rst_n`` (west) resets the core domain and both halves of the register
port's handshake. ``cfg_rst_n`` (east) resets only the register port's
handshake, both halves of it. Both are active low and asynchronous at the
pin, and each reaches only two-stage synchronizers, which apply it
synchronously in both clock domains. The constraints bound each reset from
its pin to the synchronizers by 888.8 ps and make no hold check on it.

Each reset must be held low for at least 20 ns, with both clocks running at
their ``func`` periods. That covers its own synchronizer, the other domain's
synchronizer and one gated edge. The two resets can be asserted and released
in any order. ``rst_n`` must be applied at power-up and after every scan
shift, and after it the block clears its banks for 64 cycles of ``clk``
before ``sample_ready`` can rise. The reference bus is not reset by either
reset. What each port does during and after each reset is given in
Pamlico-CMP interface, Resets.

Test
----

Scan is full mux-D with 16 chains between ``scan_in`` and ``scan_out`` on the
east edge. Every flip-flop of the block is on a chain. The chain lengths were
read from run 07's chain map, and ``make routed-check`` counted 19,893
flip-flops, all on chains.

=========================  ===========  ============  ======================
chains                     clock        flip-flops    ``scan_in`` returns
=========================  ===========  ============  ======================
0 and 7                    ``clk``      1,320 each    unchanged
1 to 6 and 8 to 14         ``clk``      1,321 each    inverted
15                         ``cfg_clk``  80            unchanged
=========================  ===========  ============  ======================

Each flip-flop takes the inverted output of the one before it, so a value is
inverted once at every flip-flop, and a chain of odd length returns its input
inverted. The chip's test controller shifts with ``scan_en`` at 1 and both
clocks at 10 ns, so a full load of the longest chain takes 1,321 shifts
(13.21 us). ``scan_en`` selects the scan input of every flip-flop and opens
every clock gate, and the block has no other test pin. In ``func``
``scan_en`` must be held at 0.

``scan_en`` is timed only against the 10 ns shift clock, so the controller
must change it while both clocks run at 10 ns. The paths from ``scan_en`` are
not timed at the functional periods, so a capture at speed right after
``scan_en`` falls is not supported. Shift changes every flip-flop and writes
the banks at random, so ``rst_n`` must follow every shift, with the clocks
back at their ``func`` periods. After a return to ``func`` the reference bus
is correct again two cycles later, except that ``ref_out_data`` is not
defined until the first valid beat comes out.

The scan shift simulation passed on every chain of run 07's routed netlist.
It holds both resets low through the shift, and a shift with a reset high has
not been simulated.

Supplies
--------

The block has one supply domain, ``VDD`` and ``VSS``, with no power
switches and no other rail. Its supply pins are the M9 straps of its grid.
They run north to south from y 1.071 to 235.449 um and are 1.6 um wide, in
pairs on a pitch of 21.6 um. There are 15 for ``VSS`` and 14 for ``VDD``,
because the ``VDD`` strap of the last pair at the east edge would lie outside
the die. The straps below were read from run 07's routed database.

====  ===============================  ======
net   strap centres (x, um)            straps
====  ===============================  ======
VSS   3.08 + 21.6 k, k = 0 to 14       15
VDD   6.28 + 21.6 k, k = 0 to 13       14
====  ===============================  ======

Below them the grid has M8 straps of the same width and pitch running east
to west, M7 straps that carry M6 up to M8, M5 and M6 straps on a 5.4 um
pitch, and the M1 and M2 rails of the rows. The banks take their supply on
M4 from the M5 straps above them.

Bump pattern
~~~~~~~~~~~~

The chip is flip-chip mounted with micro-bumps. Over the block every bump is
a supply bump, and the block's signals reach the chip only through its edge
pins. The bumps stand in rows 25 um apart with a 50 um pitch along each
row, and each row is shifted by half a pitch from the one below. The rows
alternate between ``VDD`` and ``VSS``, so each rail's bumps form a 50 um
square array, and the nearest bumps of opposite rails are 35.4 um apart.
Each bump lands on a 16 um square pad.

The block is placed on the chip's bump grid so that, in block coordinates,
the bumps lie at

* ``VDD``: (9.03 + 50 i, 10.08 + 50 j) um, i = 0 to 5, j = 0 to 4 (30 bumps)
* ``VSS``: (34.03 + 50 i, 35.08 + 50 j) um, i = 0 to 5, j = 0 to 3 (24 bumps)

Every pad lies inside the die. A pad connects to the M9 strap of its own net
that it overlaps. The bump pitch is not a multiple of the strap pitch, so 5
of the 30 ``VDD`` pads (the column at x 59.03 um) and 4 of the 24 ``VSS``
pads (the column at x 34.03 um) fall between two straps of their net. The
chip's pad layer must carry each of those to the nearer strap, whose edge
lies 0.75 um (``VDD``) or 0.55 um (``VSS``) beyond the pad's edge.

Sign-off feeds each rail at five points for each pad, every 4 um over the
pad's 16 um on the strap that the pad feeds, which gives 150 points for
``VDD`` and 120 for ``VSS``. They stand in the ``[power]`` table of the
sign-off configuration and are generated by scripts/bump_sources.py from the
pattern above and the flow's die area, core area and strap settings. A
different placement of the block on the bump grid changes the first bump of
each rail in that script, and the points must then be generated again.

IR drop
~~~~~~~

The specification's limit of 3% static drop on each rail, with 3 mW taken
for each bank, counts from these feed points on M9 down to the cells and the
bank pins. The drop in the bumps, the package and the chip's pad layer is
the chip's own and adds to the block's, so the chip's budget down to the
feed points is its total limit less the block's 3%. Sign-off measured run 07
at 72.0 mW on the workload at TT (0.7 V), 32.7 mW of it in the banks, which
is about 103 mA per instance.

.. list-table:: Static IR drop, run 07 (sign-off)
   :header-rows: 1
   :widths: 10 15 25 20 30

   * - rail
     - limit
     - measured
     - share of the limit
     - worst point
   * - ``VDD``
     - 3% (21 mV)
     - 1.57% (11.0 mV)
     - 52%
     - bank 7's macro, at (289.1, 24.4) um
   * - ``VSS``
     - 3% (21 mV)
     - 1.84% (12.8 mV)
     - 61%
     - an input buffer at (161.2, 234.9) um, at the north edge

The banks' power in these figures is only what their typical Liberty states,
with the 3 mW that sign-off adds for each, and the activity comes from a run
without cell delays. The power, the current and both drops are therefore
estimates. The chip should budget the block's full 3% rather than the
measured share.

Revision 2
----------

Revision 2 adds the ``STALL_COUNT`` register at 0x09, reads ``ID`` version 2
(0x434D5002), and gates ``sample_ready``, ``result_valid`` and
``result_last`` with the synchronized core reset, as the interface manual
gives them (Pamlico-CMP interface, Register port and Resets). Its ports, pins,
outline, supply grid, clocks and port budgets are those of release 1.1, so
its LEF abstract takes the same place in the chip. Its netlist, SPEF, GDS,
timing views and scan chain map are its own, since it is laid out by the
flow from its RTL (Runs, 19 revision 2 laid out by the flow, with the ports
masked by the reset). A test program for revision 2 takes the chain map
written beside its database. Its views, written from that run's database,
pass their check (Runs, 19).

An earlier build of revision 2, a functional ECO on release 1.1's routed
database without the port gating (Runs, 15 to 18), is superseded.

Estimates and open items
------------------------

The banks have one Liberty view (typical, 0.7 V, 25 C), which sign-off
derates by 10% at every corner. These figures rest on it and are estimates:

* the power of 72.0 mW and the current drawn from the bumps,
* the static IR drop on both rails,
* every timing path that starts or ends at a bank, inside the block,
* the clock arrival at the banks' clock pins.

The port budgets, the pin placement, the scan chains and the insertion delay
at the flip-flops don't rest on it.

Release 1.1 is signed off (Runs, 14), and so is revision 2's layout (Runs,
19). The measured figures in these notes are still run 07's unless a
section names a later run. Revision 2's layout has not been measured for
these notes.
