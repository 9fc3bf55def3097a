Pamlico-CMP integration notes
=============================

``pamlico_cmp`` is a flat ASAP7 hard block with eight fakeram7_64x256 banks
inside. The chip holds four instances, one for each encode engine. Each
instance abuts its colour converter on the west and has its result receiver
and register host on the east, and a neighbour's reference bus enters it on
the north and leaves on the south. The block is handed off as GDS, LEF,
Liberty models at the slow and fast corners, the netlist with SPEF, and the
SDC of each mode.
Those views are not built yet. The figures below come from the flow settings
and from the floorplan database of the frozen outline, built at commit 4ffc649
from the RTL as it stands at commit 7e4ecac.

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

The block uses every layer from M1 to M9 inside its outline, with signals on
M2 to M7 and its power grid on M1, M2 and M5 to M9. Chip wiring can therefore
pass over the block only on the pad layer.

Pins
----

Every signal pin lies on the die edge and reaches 0.3 um into the die. Pins
on the west and east edges alternate between M4 and M6, and pins on the north
and south edges between M5 and M7. Positions are measured from the die's
lower left corner.

=====  ======  ====================  =================================  =============================================
edge   pins    layers                span                               ports
=====  ======  ====================  =================================  =============================================
west   113     M4, M6, 0.576 um      y 86.89 to 151.40 um               sample port, ``clk`` and ``rst_n`` in the
                                                                        middle (y 118.54 and 118.00 um)
east   175     M4, M6, 0.576 um      y 68.17 to 168.40 um               result port at the top, register port with
                                                                        ``cfg_clk`` and ``cfg_rst_n`` in the middle
                                                                        (y 129.81 and 129.23 um), scan at the bottom
north  289     M5, M7, two tracks    x 144.27 to 162.58 um              ``ref_in_valid``, ``ref_in_data``
south  289     M5, M7, two tracks    x 144.27 to 162.58 um              ``ref_out_valid``, ``ref_out_data``
=====  ======  ====================  =================================  =============================================

The west and east pins lie in the middle band between the two macro rows.
The north and south pins lie in the 20 um gap at the middle of each macro
row, and each ``ref_out`` bit stands straight below its ``ref_in`` bit, so
the reference bus passes the block without a jog. The bus takes exactly two
``clk`` cycles through the block, and its top-level wires must reach the next
block within the port budgets of Pamlico-CMP interface, Ports.

Supplies
--------

The block has one supply domain, ``VDD`` and ``VSS``, with no power
switches and no other rail. Its supply pins are the M9 straps of its grid.
They run north to south over the full core height and are 1.6 um wide, in
pairs on a pitch of 21.6 um. There are 15 for ``VSS`` and 14 for ``VDD``,
because the ``VDD`` strap of the last pair at the east edge would lie outside
the die:

====  ===============================  =======================
net   strap centres (x, um)            strap extent (y, um)
====  ===============================  =======================
VSS   3.08 + 21.6 k, k = 0 to 14       1.07 to 235.45
VDD   6.28 + 21.6 k, k = 0 to 13       1.07 to 235.45
====  ===============================  =======================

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
pads (the column at x 34.03 um) fall between two straps of their net, and the
chip's pad layer must carry each of those to the nearer strap, which lies
within 1 um of the pad's edge.

Sign-off feeds each rail at five points for each pad, every 4 um over the
pad's 16 um on the strap that the pad feeds, which gives 150 points for
``VDD`` and 120 for ``VSS``. They stand in the ``[power]`` table of the
sign-off configuration and are generated by scripts/bump_sources.py from the
pattern above and the flow's die area, core area and strap settings. A different placement of the block
on the bump grid changes the first bump of each rail in that script, and the
points must then be generated again.

IR drop
~~~~~~~

The specification's limit of 3% static drop on each rail, with 3 mW taken
for each bank, counts from these feed points on M9 down to the cells and the
bank pins. The drop in the bumps, the package and the chip's pad layer is
the chip's own and adds to the block's, so the chip's budget must allow for
both. On the first routed database (run 07) signoff read 1.57% on VDD and
1.84% on VSS, at 72 mW on the workload at TT. The banks' power in that
figure is only what their Liberty states, so it is an estimate.

Clocks and resets
-----------------

==============  ======  ==========================================================
port            edge    use
==============  ======  ==========================================================
``clk``         west    core clock, 888.8 ps (1.125 GHz) in ``func``, 10 ns in
                        ``shift``
``cfg_clk``     east    configuration clock, 4.0 ns (250 MHz) in ``func``, 10 ns
                        in ``shift``, asynchronous to ``clk``
``rst_n``       west    core reset, active low, asynchronous at the pin
``cfg_rst_n``   east    configuration reset, active low, asynchronous at the pin
``scan_en``     east    0 in ``func``, 1 in ``shift``
==============  ======  ==========================================================

Each clock has its own tree inside the block, and the port budgets count from
the mean arrival of the clock at the block's registers. The block's Liberty
models will time the ports from the clock pins, insertion delay included,
so the chip balances each neighbour's clock against the block's clock pin.

Each reset must be held low for at least 20 ns, and ``rst_n`` must follow
power-up and every scan shift. The rules are those of Pamlico-CMP
specification, Clocks, resets and modes, and the clock tree is described in
Pamlico-CMP specification, Clock tree.

Test
----

The block has 16 scan chains between ``scan_in`` and ``scan_out`` on the
east edge, chains 0 to 14 on ``clk`` and chain 15 on ``cfg_clk``. The chip's
test controller shifts them at 10 ns with ``scan_en`` at 1. Each chain
inverts at every flip-flop, as Pamlico-CMP specification, Scan chains
describes.
