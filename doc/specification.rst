Pamlico-CMP specification
=========================

Pamlico-CMP collects per-cell statistics of the mapping from an SDR picture to
its HDR chroma over one video frame, and returns the coefficients of an
eight-term MMR predictor together with a padded 3-D table of HDR chroma means.
It is hardened as one flat ASAP7 block, ``pamlico_cmp``, with eight
fakeram7_64x256 banks, a core clock ``clk`` of 1.125 GHz (888.8 ps) and an
asynchronous configuration clock ``cfg_clk`` of 250 MHz (4.0 ns).

The block's ports, registers and result formats are given in the interface
manual (Pamlico-CMP interface). This document gives the function, the
pipeline, the memories, the clocking and resets, the floorplan and the
budgets. Where the two documents overlap, they state the same rule.

Normal operation
----------------

After reset the host writes the seven luma bin edges and commits them
(``EDGE_COMMIT``), and writes the ridge term. The block then raises
``sample_ready``. A frame is a sequence of beats on the sample port, each
holding two samples, and it ends with the beat that has ``sample_last`` set.
A frame therefore holds an even number of samples, at least two.

While a frame streams, every sample is mapped to one cell of an 8x8x8 lattice
and its count and five channel sums are added into that cell's bank row.
After the last beat, ``sample_ready`` stays low while the end of frame runs:
the drain, the mean pass, the regression pass, the solve, the padding sweeps
and the output. The output sends 8 coefficient beats and then 512 table beats
on the result port, the last with ``result_last`` set, and clears each bank
row behind the read-out. When the last table beat is accepted at a rising
edge of ``clk``, ``sample_ready`` is 1 from the next rising edge on, so
frames never overlap.

Lattice
-------

A sample is the SDR triple (Y, Cb, Cr) at 10 bits and the HDR pair (HCb, HCr)
at 12 bits. Its cell is (y, cb, cr) with

* y, the number of the seven luma edges E0 to E6 that are at or below Y
  (0 to 7). The edges are meant to be non-decreasing, but the count is defined
  for any values.
* cb = Cb[9:7] and cr = Cr[9:7].

The cell lives in bank ``(y + cb + 3*cr) mod 8`` at row ``8*cb + cr``. The
lattice index of a cell is ``64*y + 8*cb + cr``, and lattice order is the
order of that index. The eight cells of any axis line lie in eight different
banks, so one access cycle reaches a whole line. The factor 3 puts the four
cells around neutral chroma (cb and cr in 3 and 4) in four different banks.

Bank rows
---------

Each bank is one fakeram7_64x256 macro (64 words of 256 bits) behind the
wrapper ``bank_ram``. A row is written whole, because the macro has no write
mask. Bits 255:192 are always written as zero.

During ingest a row holds the sums, 192 bits in all:

============  =========  ==========================================
bits          width      field
============  =========  ==========================================
22:0          23         sample count
55:23         33         sum of SDR Y
88:56         33         sum of SDR Cb
121:89        33         sum of SDR Cr
156:122       35         sum of HDR Cb
191:157       35         sum of HDR Cr
============  =========  ==========================================

The widths are exact for a frame of up to 2^23 - 1 samples (a 3840x2160
frame has 8,294,400): 1023 x (2^23 - 1) < 2^33 and 4095 x (2^23 - 1) < 2^35.

The mean pass rewrites every row in the mean layout:

============  =========  ==========================================
bits          width      field
============  =========  ==========================================
23:0          24         mean of HDR Cb (12 fractional bits)
47:24         24         mean of HDR Cr
48            1          occupied (count above zero)
49            1          filled (set by the padding unit)
63:50         14         zero
85:64         22         mean of SDR Y (12 fractional bits)
107:86        22         mean of SDR Cb
127:108       20         zero
149:128       22         mean of SDR Cr
191:150       42         zero
============  =========  ==========================================

Bits 63:0 of a row in the mean layout are exactly the table beat of that cell.
The padding unit rewrites bits 63:0 and writes bits 191:64 as zero, since the
SDR means are no longer needed once the regression pass has run.

The 64-bit slice of a row at bits ``64*k+63 : 64*k`` is beat k of the row.

Arithmetic
----------

Sums and counts are exact integers. A mean is

    mean = floor(sum * 2^12 / count)

with 12 fractional bits, or 0 where the count is 0. An SDR mean is below
2^22 and an HDR mean below 2^24.

The regression works on features scaled to [0, 1): y = meanY x 2^-22,
cb = meanCb x 2^-22, cr = meanCr x 2^-22 for the SDR channels, and the
targets t0 = meanHCb x 2^-24, t1 = meanHCr x 2^-24. Each fits a 24-bit
significand, so its conversion to FP32 is exact.

FP32 is IEEE 754 binary32 with these rules, the same in the RTL and in the
reference model:

* Every operation is an addition, subtraction, multiplication or division of
  two operands, rounded once to nearest even. There are no fused operations.
* A subnormal operand is read as a zero of its sign. A result whose magnitude
  after rounding (with an unbounded exponent) is below 2^-126 is returned as a
  zero of the result's sign. A result that overflows is an infinity.
* An exact zero sum is +0, except that (-0) + (-0) is -0. a - b is
  a + (-b).
* Infinities follow IEEE 754. Every NaN result, whatever its cause or its
  operands, is 0x7FC00000.

The arithmetic never raises flags other than the pivot status below.

Regression pass
~~~~~~~~~~~~~~~

The regression visits the occupied cells in lattice order. For each one it
forms the features

    f = [1, y, cb, cr, y*cb, y*cr, cb*cr, (y*cb)*cr]

with every product an FP32 multiplication in the order written, and adds

    A[i][j] = A[i][j] + f[i]*f[j]     for 0 <= i <= j <= 7 (36 sums)
    B[k][i] = B[k][i] + f[i]*t[k]     for k in 0, 1 and 0 <= i <= 7 (16 sums)

Each product is rounded, then added and rounded. All 52 sums start at +0 for
the frame. Only the order of the additions into one sum matters, and that is
lattice order.

Solve
~~~~~

The sequencer copies the ridge term r (``RIDGE``) at its start and solves
(A + rI) x = B[k] for both targets by an LDL^T factorization. M is A made
symmetric, with M[i][i] = A[i][i] + r for every i. In order:

::

    for j = 0 .. 7:
        for m = 0 .. j-1:  W[m] = L[j][m] * D[m]
        d = M[j][j]
        for m = 0 .. j-1:  d = d - W[m] * L[j][m]
        D[j] = d                    (the pivot status is set unless d > 0)
        for i = j+1 .. 7:
            s = M[i][j]
            for m = 0 .. j-1:  s = s - L[i][m] * W[m]
            L[i][j] = s / d
    for k = 0, 1:
        for i = 0 .. 7:
            z[i] = B[k][i]
            for m = 0 .. i-1:  z[i] = z[i] - L[i][m] * z[m]
        for i = 0 .. 7:  w[i] = z[i] / D[i]
        for i = 7 .. 0:
            x[i] = w[i]
            for m = i+1 .. 7:  x[i] = x[i] - L[m][i] * x[m]
        coefficient 8k + i = x[i]

Here ``M[i][j]`` for i > j is ``A[j][i]``. A pivot that is zero, negative or
NaN sets the sticky pivot status bit (an infinite positive pivot does not) (``STATUS`` bit 1), and the solve goes on
by the rules above, so the coefficients then hold infinities or 0x7FC00000.
A solid-colour frame with a ridge term of 0 gives such a pivot.

Padding
~~~~~~~

A cell is valid when it is occupied or filled. The padding unit runs three
sweeps, along Y, then Cb, then Cr. A sweep takes each of the 64 lines along
its axis. In a line, each cell that is not valid at the start of the sweep
takes the HDR means of the nearest cell that was valid at the start of the
sweep (the lower index on a tie) and is marked filled. A line with no valid
cell is left as it is. After three sweeps every cell is valid, unless the
frame had no occupied cell at all, which cannot happen because a frame holds
at least two samples.

Frames of more than 2^23 - 1 samples
------------------------------------

A frame counter of 24 bits counts the frame's samples. When a frame holds
more than 2^23 - 1 samples the sticky overflow bit (``STATUS`` bit 0) is set,
and the frame's coefficients and table are undefined. The block still
completes the frame and returns 520 beats, and the next frame is not
affected. The counter stops at 2^23, so the bit is set one time in a frame,
when its count passes 2^23 - 1, and a clear after that stands for the rest of
the frame. The bench cannot run a frame of
that length, so the status bit is checked by the full-size frame run outside
the bench.

Pipeline
--------

Ingest
~~~~~~

The ingest holds the input register and two stages beside the west pins:
the bin comparisons, then the bank and row hash. ``sample_ready`` comes from a
register. A skid buffer after the stages is deep enough to take every beat
that is in the stages when the crossbar stops taking beats, so no beat is lost
and none is taken twice. The ingest stops accepting beats in the cycle after
it accepts the ``sample_last`` beat and accepts again only when frame control
opens the next frame. At the first accepted beat of a frame, the working luma
edges are loaded from the committed set as it stands in that beat's cycle, so
the whole frame is binned by one set of edges. A commit that lands in the same
cycle applies from the next frame.

Crossbar
~~~~~~~~

The crossbar takes one beat a cycle. It merges two lanes that name the same
cell into one update with a count of two, and it issues at most one update a
slot to each bank. The update carries the row, the count increment (1 or 2)
and the five channel increments, 68 bits, and reaches the bank through an
issue register at the centre and a transport register at the bank.

A bank's single port either reads or writes in a slot. An update issued in
slot t reads its row at edge t, has its read data registered at t+1 and
writes the new sums at t+2. The crossbar keeps, for each bank, the tags (row)
of the updates issued in the last two slots. An empty slot leaves no tag.

* A cell is in flight when its tag was issued one or two slots earlier. An
  update of a cell in flight does not read the bank. It takes the sum from
  the sum register written one slot earlier (distance 1) or from the copy of
  it kept one more cycle (distance 2). Distance 1 takes priority.
* A write due at slot t (from the update issued at t-2) is dropped when the
  update issued at t-1 names the same cell, because that update writes a
  newer sum at t+1.
* A lane that needs a read in a slot where its bank has a write due is held.
  So is the second lane of a beat whose two lanes name different cells of
  one bank. A held lane gets a free read slot within two slots, and the
  second lane of such a beat within three.

The forwarding loop (sum register, three-way select, adder, sum register) is
one cycle by construction and cannot be pipelined. No bank ever sees a read
and a write in one cycle.

Without conflicts a sample reaches its cell's sum seven cycles after it is
accepted, counted from the accepting edge to the edge that loads the sum
register: input register, bin stage, hash stage, issue register, transport
register, macro read, read data register and sum register. A held lane adds
at most three cycles, ten in all, which is the limit. Under sustained
conflicts later beats wait in the skid buffer (four beats deep) and in the
ingest, and their latency is not bounded by that figure. Uniform random cells
offered on every cycle stall about one cycle in three, that is about one
stall cycle for every two beats, because a bank can take a new cell only in a
slot with no write due. Gaps in ``sample_valid`` give the block cycles to
catch up, so a source with gaps sees fewer stall cycles for each beat. In a
simulation of the RTL with frames of 60,000 beats of uniform random cells (a
probe that is not part of the bench or the repository), 0.34 of the cycles
were stalls, 0.51 for each beat; with ``sample_valid`` at 0 in about one
cycle in five, 0.20 of the cycles and 0.31 for each beat.

The frame's last lane issues in some slot t. The drain ends at t+3, when the
last write has reached its bank, and the tags are cleared then. Frame control
starts the mean pass one cycle later.

End of frame
~~~~~~~~~~~~

Frame control runs the end-of-frame phases in a fixed schedule that depends
on neither the data nor the number of samples. P is the parameter
``REGRESSION_PRODUCTS`` (4 to 14): the number of FP32 multipliers and adders
of the regression. The hardened block has P = 4. The table gives each
phase's length in ``clk`` cycles on a frame without bank conflicts, counted
from the edge that accepts the ``sample_last`` beat; a phase ends at the edge
at which the lengths above it and its own add up.

=========  ============================================  ==========  ======================
phase      work                                          P = 4       any P
=========  ============================================  ==========  ======================
issue      the last beat's last lane issued to its bank  4           4
drain      last update written                           3           3
mean       512 cells, 5 dividers, means written back     14,348      512 x 28 + 12
regress    512 cells, ceil(52/P) cycles a cell           6,680       512 x ceil(52/P) + 24
solve      ridge, factorization, two substitutions       2,568       2,568
pad        3 sweeps x 64 lines                           977         977
start      ``result_valid`` rises                        2           2
total      up to the first result beat offered           24,582      17,926 + 512 x ceil(52/P)
output     8 + 512 beats, rows cleared behind them       520         520
=========  ============================================  ==========  ======================

``result_valid`` rises at the 24,582nd edge after the one that accepts the
``sample_last`` beat at P = 4, the 20,486th at P = 12 and the 19,974th at
P = 14, and the first result beat can be accepted at the next edge. While
``result_ready`` is 1 the 520 beats are offered on 520 successive cycles, so
without back-pressure the last result beat is accepted at the 25,102nd edge
at P = 4. A lane held by a bank conflict near the frame's end issues later,
and the issue phase grows by the cycles that it waits. ``STATUS`` bit 3 is
1 from the end of the issue phase to the acceptance of the last result beat.

The lengths were read at frame control's phase register and at the ports in
a simulation of the RTL with one-cell frames at P = 4, 12 and 14, a probe
that is not part of the bench or the repository. The bench's workload run
(P = 4, no stalls) measures 25,102 cycles from the acceptance of the
``sample_last`` beat to that of the last result beat (its figure
``end_of_frame_cycles``), which checks the total at P = 4; the phases and the
figures at other values of P have no check in the bench.

A 3840x2160 frame without bank conflicts (4,147,200 beats) must take at most
4,300,000 cycles from the acceptance of its first beat to the acceptance of
its last result beat. At P = 4 it takes 4,147,199 + 24,582 + 520 =
4,172,301 cycles. Because the end of frame is a constant, the workload run's
frame time less its own beats, plus 4,147,200, gives that figure. The bench's
figure ``frame_cycles`` and the full-size frame run (scripts/uhd_frame.py)
count the edges from the first to the last inclusive, both end edges among
them, and so give one more: 4,172,302.

End-of-frame bank access
~~~~~~~~~~~~~~~~~~~~~~~~

During the end of frame each bank has a narrow access path of its own,
registered at the centre and at the bank. A command carries an operation, a
row, a beat number and 64 bits of data:

=========  ==================================================================
operation  effect
=========  ==================================================================
READ       reads the row and returns beat k (64 bits)
WRITE      stores 64 bits as beat k (0 to 2) of the bank's write buffer
COMMIT     writes the write buffer to the row (bits 255:192 as zero)
CLEAR      writes zero to the whole row
=========  ==================================================================

A read command in a unit's command register in cycle c returns its data to the
unit in cycle c+5 with a valid flag, and a write reaches the macro at the end
of cycle c+2. Only one unit drives a bank's access path in any phase. The
write buffer is the bank's read data register, which update reads overwrite
during ingest, so a unit writes all three beats before each COMMIT. A WRITE of
beat 3 is ignored. Response data is zero while its valid flag is low.

Memories
--------

The fakeram7_64x256 macro (33.25 x 46.8 um, pins on one long edge on M4) has
one Liberty view (typical, 0.7 V, 25 C): 218 ps from clock to output and
50 ps of setup and hold. Sign-off derates it by 10%. Every figure that rests
on that view is an estimate. The platform ships no simulation model, so the
project's own model (``fakeram7_64x256``) is written from the LEF and
Liberty: at a rising edge with ``ce_in`` high, a write (``we_in`` high) stores
``wd_in`` and leaves ``rd_out`` unchanged, and a read loads ``rd_out`` with
the row. With ``ce_in`` low nothing changes.

Clocks, resets and modes
------------------------

====================  ============  ===============  ==================================
clock                 port          period (func)    domain
====================  ============  ===============  ==================================
core                  ``clk``       888.8 ps         everything but the cfg half of the
                                                     register port's handshake
configuration         ``cfg_clk``   4.0 ns           register port handshake
====================  ============  ===============  ==================================

In mode ``shift`` both clocks run at 10 ns and ``scan_en`` is 1. The
functional ports keep their ``func`` budgets in ``shift``, taken as the same
fractions of the 10 ns clock. The clocks are asynchronous to each other.
The only crossing is the register port's
request/acknowledge handshake: a request toggle and an acknowledge toggle,
each through a two-stage synchronizer, with the request's fields and the read
data held stable while they cross.

Resets
~~~~~~

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Both are active low and asynchronous at the pins. Each is synchronized into
its own domain by a two-stage synchronizer and applied synchronously, because
ASAP7 scan flip-flops have no asynchronous reset. Each is also synchronized
into the other domain, where it resets that domain's half of the register
port's handshake, so that either reset clears both halves.

The synchronized core reset forces every functional clock gate open, so a
flip-flop behind a gate that was closed is reset too. The reference bus gates
are the exception, because nothing behind them is reset and the bus carries a
neighbour's traffic through ``rst_n``.

A reset reaches the ports within three rising edges of each clock after its
pin falls. ``sample_ready``, ``result_valid`` and ``result_last`` are 0
after the second ``clk`` edge, so a transfer can complete at that edge or an
earlier one, never at the third. ``reg_ack`` is 0 after the second
``cfg_clk`` edge, so a register transfer can complete at that edge or an
earlier one, never at the third. Each count is one edge later if the reset
synchronizer's first stage misses the first edge. The three ``clk`` outputs
are their units' registers gated with the synchronized core reset at the
top level, as ``reg_ack`` is gated in the configuration domain, because a
register with a synchronous reset follows that reset one edge late.

=========================  ====================================================
reset                      effect
=========================  ====================================================
``rst_n``                  Core domain to its reset state: frame control,
                           ingest, crossbar, bank pipelines, end-of-frame
                           units, output, every register of the register
                           file. Both halves of the handshake. A frame in
                           progress is abandoned. The reference bus is not
                           reset.
``cfg_rst_n``              Both halves of the handshake only. The register
                           file, the frame and the reference bus go on.
=========================  ====================================================

Each reset must be held low for at least 20 ns, five cycles of ``cfg_clk``
and more than twenty of ``clk``. That covers its own two-stage synchronizer
and the edge that applies it, the other domain's synchronizer, and one gated
edge.

After the core reset has been released, frame control writes zero to all 64
rows of the eight banks (64 cycles), because the macros hold unknown data at
power-up and partial sums after an abandoned frame. ``sample_ready`` stays low
through the clear and until the first ``EDGE_COMMIT`` after the reset, so no
frame is binned by edges that the host has not confirmed.

During either reset and until both halves of the handshake are out of reset,
``reg_ack`` is low and no register request is taken. A request that was
pending when a reset arrived is not acknowledged. If the host keeps
``reg_req`` high, the request is carried out after the reset, possibly for a
second time. Every register write except a STATUS clear is idempotent, so a
repeated write has the effect of one. A repeated STATUS clear can also clear a
bit that was set between its two executions. A write has taken effect in the
core domain before its ``reg_ack``.

During ``rst_n`` and after it, ``sample_ready`` and ``result_valid`` are low
until the conditions above are met. Once ``result_valid`` is 1 it stays 1,
with ``result_data`` and ``result_last`` unchanged, until the beat is accepted
or ``rst_n`` takes effect. A sample beat that has not been accepted may be
changed or withdrawn. The reference bus goes on passing beats
through both resets.

Clock gates
~~~~~~~~~~~

Every clock gate is an ICGx1 behind the wrapper ``clock_gate``, whose test
enable is ``scan_en``. The gates switch off the end-of-frame units during
ingest, the ingest and crossbar during the end of frame, each bank pipeline
when it has nothing in flight and no access, and each reference bus stage's
data when its input is not valid.

Reference bus
~~~~~~~~~~~~~

``ref_in_valid`` and ``ref_in_data`` pass through exactly two register stages
on ``clk`` to ``ref_out_valid`` and ``ref_out_data``. The valid flip-flops run
free and are never reset. The 288 data flip-flops of each stage load only
when that stage's input valid is 1, so while ``ref_out_valid`` is 0,
``ref_out_data`` holds the last valid beat (unknown before the first one).
Stage 1 stands at the north edge and stage 2 at the south edge.

Scan
~~~~

Scan is full mux-D with 16 chains: chains 0 to 14 hold the ``clk``
flip-flops, balanced within 5%, and chain 15 holds the ``cfg_clk``
flip-flops. Chains are stitched by location after global placement, invert
through the QN output of SDFH, and never end on a synchronizer's first stage.
In the RTL ``scan_out`` is tied low and ``scan_in`` is unread.

RTL freeze and outline
----------------------

The RTL is frozen as it stands at commit 7e4ecac. A later change to it needs
a reason from a report, a review or a failing test. The planned size is
132,000 standard cells and the eight banks: the requirements' estimate of
about 50,000 cells was corrected to the trial synthesis at
REGRESSION_PRODUCTS = 4 (131,795 cells), and the sign-off configuration's
size check allows twice that, 264,000. The outline was fixed at the freeze
and does not change after it:

=========================  ==========================================
item                       value
=========================  ==========================================
die width                  306.828 um
die height                 236.52 um
die area                   72,571 um² (``die_area_um2``)
core width                 304.668 um, from x = 1.08 um
core height                234.36 um (868 rows), from y = 1.08 um
aspect ratio               1.3 (core width over core height)
utilization                45% within one point, on the routed design
=========================  ==========================================

Utilization is the area of the routed design's cells, taps and macros over
the core area. The core was sized from run 04, which went through the clock
tree on the trial outline (die 318.06 x 245.16 um, core 315.90 x
243.00 um). After the clock tree its cells, taps and macros took
32,003 um², 41.7% of that core. With about 1% more for repair at global
routing, 45% calls for a core of about 71,800 um² at 1.3 to 1. The height is
rounded to 868 rows, a count of 4 modulo 16 that keeps the top core edge on
the M4 track grid of the bank pins, so the north banks stand flush with it.
The width is 1.3 times that height. The core then holds 71,402 um², on which
run 04's area plus 1% gives 45.3%. The die adds 1.08 um on every side. The
sign-off configuration holds ``die_area_um2`` between 72,570 and 72,571.

Clock tree
----------

The ``clk`` tree is built by OpenROAD's TritonCTS from the centre of the
block, with BUFx12_ASAP7_75t_SL as its only buffer. Its sinks are about 19,810
flip-flops and the 12 clock gates (synthesis at commit 7e4ecac). A flip-flop's
clock pin takes 0.49 fF at the typical corner, 9.7 pF over the whole tree.

The buffer follows from the slew limit. Sign-off holds the slew at every
clock pin to 60 ps at the typical corner. With 40 ps at its input,
BUFx12_ASAP7_75t_L reaches 50 ps at 62 fF of load, which leaves 10 ps for
the leaf wire. At 0.49 fF of pin and about 0.3 fF of leaf wire for each
flip-flop, one leaf buffer drives about 80 flip-flops, and the tree needs
about 250 leaf buffers. BUFx4_ASAP7_75t_L reaches 50 ps at 24 fF, which
allows about 30 flip-flops a leaf and some 660 leaf buffers. The larger
buffer also keeps the skew small. Between 46 and 92 fF its delay rises by
0.26 ps for each fF of load, against 0.84 ps for BUFx4_ASAP7_75t_L, so a leaf
loaded 20 fF above the others arrives 5 ps late rather than 17 ps. Sign-off
holds the registers on port paths within 5% of the period (44.4 ps) or 30 ps
of the mean clock arrival, and the tree is built for the tighter figure of
30 ps. The leaf loads and counts are plan figures until the tree is built.

The tree was first built with the LVT buffer, and took 477 ps of insertion at
SS with 124 ps between the earliest and latest register (run 07). Each gated
branch has a subtree of its own below its gate, up to seven levels deep for
the 9,363 flip-flops of the end-of-frame gate, so most of the insertion is
buffer delay. The SLVT buffer of the same drive took 58 ps off the mean on
run 07's placement, for about 2,000 more SLVT cells. The branches' mean
arrivals lie within about 20 ps of each other, and most of the spread is in
the bank branches' outlying leaves, which the builder's balancing option and
smaller clusters did not change.

The flow estimates clock wires at M5's 19 ohm/um instead of the platform's
51 ohm/um, because the trunks run on M5 and above (M6 and M7 have 12 and
13 ohm/um). At 51 ohm/um a 50 um trunk segment would seem to take 9 ps
instead of 4 ps, and the builder would add buffers that the trunk does not
need.

The clock pins of the eight banks are taken off the clock net before the
tree is built and connected after it to the leaf net of their own clock's
register tree that is driven from nearest the pin. Each bank is then clocked
together with the flip-flops of its channel that write and read it, rather
than ahead of them through a branch of its own. A bank's clock pin adds 25 fF
to its leaf net, which must still meet the slew limit.

The constraints are read again once the tree is built, so that the port
budgets count from the mean clock arrival at the registers. Setup and hold
are then repaired, hold at the SS and FF corners with a margin of 10 ps, and
of 20 ps at the banks' pins, which lost 17 ps of hold to extraction in run 07.

The ``cfg_clk`` tree is local to the east edge. It serves the 80 or so
flip-flops of the register port's configuration half and its synchronizers,
which stand beside the east pins. It is not balanced against ``clk``,
because the two clocks are asynchronous.

Scan chains
-----------

Every DFFHQN of the netlist is swapped for the SDFH of the same drive and
threshold voltage after the floorplan, and the chains described under Scan
above are stitched by location after global placement. The ``clk``
flip-flops are cut by height into 15 horizontal bands of equal count, one for
each of chains 0 to 14, about 1,320 flip-flops each at the present count (a
plan figure). Each band is walked as a serpentine of four sub-rows, east to
west and back, so that its chain starts and ends at the east edge, where
``scan_in`` and ``scan_out`` are. Chain 15 holds the ``cfg_clk`` flip-flops
beside the east pins, walked in two sub-rows.

Each SDFH takes the QN of the flip-flop before it at its scan input, and
``scan_out`` is driven from the last QN, so a value is inverted once at every
flip-flop. A chain of odd length returns ``scan_in`` inverted. Each chain's
order is written beside the database for the scan shift simulation.

The scan shift simulation runs the netlist of the database with ``scan_en``
held at 1 and every other input at 0, so both resets stay asserted, and both
clocks at 10 ns. A pseudo-random pattern is shifted into every chain for as
many edges as the longest chain has flip-flops, plus 64. A chain passes when
each ``scan_out`` bit equals the bit applied as many edges earlier as the
chain is long, inverted when that length is odd, and when over the last 32
edges the QN of each of its flip-flops holds the bit that its position in the
chain order calls for.

The flow's constraints leave ``scan_en`` free, so that the shift paths
between scan flip-flops are timed at the functional clock and get hold
repair. Setup from ``scan_en`` is not repaired at the functional period,
because it settles within the 10 ns shift clock. Sign-off holds ``scan_en``
by case analysis, at 0 in ``func`` and at 1 in ``shift``.

Routing
-------

Signal and clock nets are routed on M2 to M7. M8 and M9 carry only the power
grid, whose M9 straps are the block's supply pins (Pamlico-CMP integration
notes, Supplies). Global routing must end with no overflow before detailed
routing starts. After detailed routing every row is filled with the kit's
filler cells, and the GDS is streamed by KLayout with the platform's layer
map.

Revision 2
----------

Revision 2 adds the stall count of the interface manual (Pamlico-CMP
interface, Register port) and reads ``ID`` version 2. It also gates
``sample_ready``, ``result_valid`` and ``result_last`` with the synchronized
core reset (Resets).

The count is kept by a new module, ``stall_counter``, inside the ingest and
on the ingest's clock, which runs through every frame's ingest. It takes the
ingest's frame window (open from frame control's start to the acceptance of
the ``sample_last`` beat) and the sample port. A cycle is a stall when the
window is open, ``sample_valid`` is 1 and the registered ``sample_ready`` is
0. ``sample_ready`` rises with the window and stays 1 until the frame's
first beat is accepted, because the ingest is empty then, so no cycle before
the first beat counts. The module holds the count of the frame in progress
and the ``STALL_COUNT`` register, 32 bits each. When the ``sample_last``
beat is accepted, the count is copied to the register and cleared,
otherwise a stall adds one unless the count is 2^32 - 1. Both are cleared by
the core reset. ``register_file`` returns the register at 0x09.

The edge that accepts the ``sample_last`` beat is never a stall, since its
beat is accepted, so the copy and the increment never meet. The count rises
at most once a cycle and saturates, so no frame can wrap it. A read of
``STALL_COUNT`` follows the rule of every register: it returns the value
held before its own edge.

Revision 2 is laid out by the flow from its own RTL (Pamlico-CMP
integration notes, Revision 2); revision 1 is release 1.1.

Module boundaries
-----------------

===================  ==============================================================
module               contents
===================  ==============================================================
pamlico_cmp          top: instances, clock gates, reset synchronizers
ingest               input register, skid buffer, bin and hash stages, edge copy
crossbar             lane merge, per-bank tags, issue registers, hold logic
bank_update          one bank: transport register, read-modify-write with
                     forwarding, end-of-frame access, ``bank_ram``
bank_ram             wrapper of fakeram7_64x256
mean_unit            five dividers, mean layout write-back
regression_unit      features and the 52 FP32 sums
solve_sequencer      FP32 adder, multiplier and divider over a register file
fp32_add, fp32_mul,  FP32 operators
fp32_div
padding_unit         three axis sweeps
output_unit          coefficient and table beats, row clear
frame_control        phase schedule, clear after reset, access path select
register_file        registers in the core domain, core half of the handshake
register_port        configuration-domain half of the handshake
stall_counter        stall count and ``STALL_COUNT`` (revision 2)
reference_bus        two stages with gated data
clock_gate           ICG wrapper
sync_cell            two-stage synchronizer wrapper
===================  ==============================================================
