Pamlico-CMP interface
=====================

Pamlico-CMP (``pamlico_cmp``) takes two samples a cycle of an SDR picture
with its HDR chroma on the sample port, and after the frame's last beat
returns 16 FP32 coefficients of an MMR predictor and a padded 8x8x8 table of
HDR chroma means on the result port. A register port on its own clock sets
the luma bin edges and the ridge term and reports status. A neighbour's
reference bus passes through the block in exactly two cycles.

The core clock ``clk`` runs at 888.8 ps (1.125 GHz) and the configuration
clock ``cfg_clk`` at 4.0 ns (250 MHz). The two are asynchronous. The sample,
result and reference bus ports are on ``clk`` and the register port is on
``cfg_clk``. In mode ``shift`` both clocks run at 10 ns and ``scan_en`` is 1. In mode ``func`` ``scan_en`` is 0.

Ports
-----

The budget is the share of the clock period that is spent outside the block,
applied as input or output delay in mode ``func``. Mode ``shift`` keeps the
same fractions of its 10 ns clock. The scan ports have half of their clock's
period in both modes, because in ``func`` the scan inputs still reach the scan
multiplexers and each scan output follows the last flip-flop of its chain. Every input is driven by BUFx2_ASAP7_75t_R and
every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 8 10 42

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     -
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - east
     -
     - configuration clock
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - east
     -
     - configuration reset, active low
   * - ``sample_valid``
     - in
     - 1
     - ``clk``
     - west
     - 40%
     - a beat is offered
   * - ``sample_ready``
     - out
     - 1
     - ``clk``
     - west
     - 40%
     - the block takes the beat offered
   * - ``sample_last``
     - in
     - 1
     - ``clk``
     - west
     - 40%
     - the beat is the last of its frame
   * - ``sample_data``
     - in
     - 108
     - ``clk``
     - west
     - 40%
     - two samples (sample beat)
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - east
     - 50%
     - a result beat is offered
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - east
     - 50%
     - the receiver takes the beat offered
   * - ``result_last``
     - out
     - 1
     - ``clk``
     - east
     - 50%
     - the beat is beat 519 of its frame
   * - ``result_data``
     - out
     - 64
     - ``clk``
     - east
     - 50%
     - coefficient beat or table beat
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - east
     - 50%
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - east
     - 50%
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - ``cfg_clk``
     - east
     - 50%
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - east
     - 50%
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - east
     - 50%
     - the request is complete (one cycle)
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - east
     - 50%
     - read data while ``reg_ack`` is 1, otherwise 0
   * - ``ref_in_valid``
     - in
     - 1
     - ``clk``
     - north
     - 50%
     - the neighbour's beat is valid
   * - ``ref_in_data``
     - in
     - 288
     - ``clk``
     - north
     - 50%
     - the neighbour's beat
   * - ``ref_out_valid``
     - out
     - 1
     - ``clk``
     - south
     - 50%
     - ``ref_in_valid`` two cycles later
   * - ``ref_out_data``
     - out
     - 288
     - ``clk``
     - south
     - 50%
     - the last valid ``ref_in_data``, two cycles later
   * - ``scan_en``
     - in
     - 1
     - both
     - east
     - 50% (shift)
     - scan enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - chains 0 to 14 ``clk``, 15 ``cfg_clk``
     - east
     - 50% (shift)
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - as ``scan_in``
     - east
     - 50% (shift)
     - scan chain outputs (tied low in the RTL)

The parameter ``REGRESSION_PRODUCTS`` (4 to 14, default 4, the value of the
hardened block) sets the number of FP32 multipliers and adders of the
regression and can be read in ``PARAMS``. It changes the length of the end of frame and nothing else that
is seen at the ports.

Sample port
-----------

A beat is accepted at a rising edge of ``clk`` at which ``sample_valid`` and
``sample_ready`` are both 1. ``sample_ready`` comes from a register gated
only by the synchronized core reset, and does not depend on
``sample_valid``. The block places no rule on a beat that has not been
accepted, so the source can change or withdraw it. A frame is the
run of accepted beats up to and including the one with ``sample_last`` set.
A beat always holds two samples, so a frame holds an even number of samples,
at least two.

.. list-table:: Sample beat
   :header-rows: 1
   :widths: 15 15 70

   * - lane 0 bits
     - lane 1 bits
     - field (unsigned)
   * - 9:0
     - 63:54
     - SDR Y, 10 bits
   * - 19:10
     - 73:64
     - SDR Cb, 10 bits
   * - 29:20
     - 83:74
     - SDR Cr, 10 bits
   * - 41:30
     - 95:84
     - HDR Cb, 12 bits
   * - 53:42
     - 107:96
     - HDR Cr, 12 bits

A sample falls in cell (y, cb, cr) of the lattice, where y is the number of
the seven committed luma edges E0 to E6 that are at or below its Y (0 to 7,
defined for any edge values), cb is Cb[9:7] and cr is Cr[9:7]. The lattice
index of the cell is 64·y + 8·cb + cr.

The results of a frame depend only on the samples it holds, on the edges
committed at its first beat and on ``RIDGE`` at its solve. The order of the
beats, the lane that carries a sample, gaps in ``sample_valid`` and stalls
change the timing only.

Without bank conflicts ``sample_ready`` stays 1 through the frame and the
block takes one beat a cycle. A bank conflict (see Requests that meet) holds
a lane inside the block for at most three cycles, and ``sample_ready`` can
fall while the block catches up. No beat is lost or taken twice.

Result port
-----------

A beat is accepted at a rising edge of ``clk`` at which ``result_valid`` and
``result_ready`` are both 1. Once ``result_valid`` is 1, it stays 1, and
``result_data`` and ``result_last`` hold their values, until the beat is
accepted. Only ``rst_n`` ends a beat early. ``result_ready`` can be low for
any number of cycles. While ``result_valid`` is 0, ``result_last`` is 0 and
``result_data`` is not defined.

``result_valid`` does not depend on ``result_ready``. A beat is offered
whether or not ``result_ready`` is 1, so a receiver may wait for
``result_valid`` before it raises ``result_ready``.

Every frame returns exactly 520 beats: 8 coefficient beats, then 512 table
beats in lattice order. ``result_last`` is 1 on beat 519 only. While
``result_ready`` is 1, the 520 beats are offered on 520 successive cycles.

Coefficient i of a target weights feature i of
f = [1, y, cb, cr, y·cb, y·cr, cb·cr, y·cb·cr], where y, cb and cr are the
cell's SDR means scaled to [0, 1) (a 10-bit code over 1024). The predicted
HDR chroma is scaled to [0, 1) in the same way (a 12-bit code over 4096).
Each coefficient is an FP32 word, computed by the arithmetic of Pamlico-CMP
specification, Arithmetic.

.. list-table:: Coefficient beats
   :header-rows: 1
   :widths: 10 45 45

   * - beat
     - bits 63:32
     - bits 31:0
   * - 0
     - HDR Cb, feature y (coefficient 1)
     - HDR Cb, feature 1 (coefficient 0)
   * - 1
     - HDR Cb, feature cr (coefficient 3)
     - HDR Cb, feature cb (coefficient 2)
   * - 2
     - HDR Cb, feature y·cr (coefficient 5)
     - HDR Cb, feature y·cb (coefficient 4)
   * - 3
     - HDR Cb, feature y·cb·cr (coefficient 7)
     - HDR Cb, feature cb·cr (coefficient 6)
   * - 4 to 7
     - as beats 0 to 3 for HDR Cr (coefficients 9 to 15, odd)
     - as beats 0 to 3 for HDR Cr (coefficients 8 to 14, even)

Beat 8 + i carries the cell with lattice index i, as the padding unit left
it.

.. list-table:: Table beat
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 23:0
     - mean of HDR Cb, floor(sum·4096/count), 12 fractional bits
   * - 47:24
     - mean of HDR Cr, likewise
   * - 48
     - occupied, the cell holds at least one sample of the frame
   * - 49
     - filled, the means were copied from a neighbour by the padding sweeps
   * - 63:50
     - zero

Every table beat has exactly one of occupied and filled set, because a frame
has at least one occupied cell. The padding rules are those of Pamlico-CMP
specification, Padding.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and keeps all four unchanged until ``reg_ack``. The block
raises ``reg_ack`` for exactly one ``cfg_clk`` cycle, and the transfer is
complete at the rising edge that ends that cycle. For a read, ``reg_rdata``
holds the data in that cycle. ``reg_ack`` is never 1 while ``reg_req`` is 0,
and ``reg_rdata`` is 0 while ``reg_ack`` is 0. In the cycle after
``reg_ack`` the host can drop ``reg_req`` or present the next request, and
a ``reg_req`` that stays 1 is a new request.

The registers live in the core domain, so the time to ``reg_ack`` is not a
fixed number of cycles. Each request is carried out in the core domain at
one rising edge of ``clk``, after the request is seen there and before its
``reg_ack``. A write takes effect at that edge, and a read returns the values
that the registers held before it, so a read never sees a change made at its
own edge. The host must not withdraw a request outside a reset.
``cfg_clk`` can stop while no register request is pending and neither reset
is low.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x434D5002
     - [31:8] 0x434D50 ("CMP"), [7:0] version 2 (revision 1: 0x434D5001)
   * - 0x01
     - ``PARAMS``
     - RO
     - ``REGRESSION_PRODUCTS``
     - [3:0] ``REGRESSION_PRODUCTS``
   * - 0x02
     - ``EDGES_A``
     - RW
     - 0x18040080
     - staged E0 [9:0], E1 [19:10], E2 [29:20] (128, 256, 384)
   * - 0x03
     - ``EDGES_B``
     - RW
     - 0x300A0200
     - staged E3 [9:0], E4 [19:10], E5 [29:20] (512, 640, 768)
   * - 0x04
     - ``EDGES_C``
     - RW
     - 0x00000380
     - staged E6 [9:0] (896)
   * - 0x05
     - ``EDGE_COMMIT``
     - WO
     - 0
     - any write copies the staged edges to the committed set and sets
       ``edges_ready``, reads 0
   * - 0x06
     - ``RIDGE``
     - RW
     - 0x00000000
     - FP32 ridge term, taken by each solve at its start
   * - 0x07
     - ``STATUS``
     - RO, W1C
     - 0x00000000
     - see the STATUS table
   * - 0x08
     - ``FRAME_COUNT``
     - RO
     - 0x00000000
     - frames whose last result beat was accepted, wraps at 2^32; counts a
       frame at the second ``clk`` edge after the edge that accepts its last
       result beat (a read carried out one or two edges after that
       acceptance returns the old count; ``STATUS`` bit 4 is already 1 then)
   * - 0x09
     - ``STALL_COUNT``
     - RO
     - 0x00000000
     - stall cycles of the last frame whose ``sample_last`` beat was
       accepted since ``rst_n``, saturates at 2^32 - 1 (revision 2,
       revision 1 reads 0)
   * - 0x0A to 0x3F
     -
     -
     -
     - read 0, writes ignored

Bits that no field uses read 0 and ignore writes. ``EDGES_A`` to ``EDGES_C``
read back the staged set. The committed set and the ingest's working edges
cannot be read. The committed set resets to the staged reset values.
``rst_n`` resets every register and ``cfg_rst_n`` resets none.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 8 16 14 62

   * - bit
     - name
     - access
     - meaning
   * - 0
     - ``overflow``
     - W1C, sticky
     - a frame has held more than 2^23 - 1 samples
   * - 1
     - ``pivot``
     - W1C, sticky
     - a pivot of a solve was zero, negative or NaN
   * - 2
     - ``edges_ready``
     - RO
     - an ``EDGE_COMMIT`` has been written since ``rst_n``
   * - 3
     - ``end_of_frame``
     - RO
     - from the issue of a frame's last lane to its bank to the acceptance
       of the frame's last result beat
   * - 4
     - ``ingest_open``
     - RO
     - from the opening of the ingest for a frame to the issue of its last
       lane to its bank, a few cycles after the ``sample_last`` beat is
       accepted
   * - 31:5
     -
     -
     - zero

Writing 1 to bit 0 or 1 clears it. Both bits are set before the frame that
sets them sends its first result beat.

``STALL_COUNT`` counts the ``clk`` cycles of a frame in which
``sample_valid`` is 1 and ``sample_ready`` is 0, from the edge that accepts
the frame's first beat to the edge that accepts its ``sample_last`` beat.
Cycles before the first beat and after the ``sample_last`` beat are not
counted, and neither are gaps with ``sample_valid`` at 0. ``sample_ready``
rises one edge after ``STATUS`` bit 4 and stays 1 until the frame's first
beat is accepted, and the first stall can come only a few cycles after the
first beat. At the edge that accepts the ``sample_last`` beat the frame's
count is copied to ``STALL_COUNT``, also when it has saturated, and the next
frame's count starts from zero. The
register therefore holds the count of the last frame whose ``sample_last``
beat was accepted since ``rst_n``, or 0 if there was none. The count of the
frame in progress cannot be read. The count stops at 2^32 - 1, which only a
frame that also sets ``overflow`` can reach. ``rst_n`` clears both the
register and the count in progress.

A frame gives 0 when no lane of it is held inside the block, whether for a
lane of the same bank or for a bank's write slot (see Requests that meet).
The one-cell frame is such a frame. From the edge that accepts a frame's
first beat to the edge that accepts its ``sample_last`` beat, a frame of N
beats takes N - 1 cycles, plus its stall cycles, plus the cycles in which the
source held ``sample_valid`` at 0. ``STALL_COUNT`` gives the stall cycles
while they are below 2^32 - 1.

``STATUS`` bit 4 (``ingest_open``) falls a few cycles after the
``sample_last`` beat is accepted, when the frame's last lane is issued, so a
read of ``STALL_COUNT`` made after it falls returns the finished frame's
count. While ``STATUS`` bit 3 (``end_of_frame``) is 1, ``STALL_COUNT``
belongs to the frame in its end of frame and output. That window lasts at
least the fixed end-of-frame time plus 520 cycles, and a driver that needs
every frame's count reads it there. Once the last result beat is accepted,
the next frame can reach its ``sample_last`` beat two edges later.

Revision 1 has no ``STALL_COUNT`` and reads 0 at 0x09. Revision 2 is a
superset of revision 1, and a driver tells them apart by ``ID`` [7:0]. A
driver should check ``ID`` [31:8] and accept a version of 1 or more. A write
to a read-only register (``ID``, ``PARAMS``, ``FRAME_COUNT``,
``STALL_COUNT``) is acknowledged and has no effect.

Frame sequence
--------------

After ``rst_n`` the block writes zero to every bank row, which takes 64
cycles. The host writes ``EDGES_A``, ``EDGES_B`` and ``EDGES_C`` in any
order, then ``EDGE_COMMIT``, and writes ``RIDGE`` at any time before the
solve of the frame that is to use it. The ingest opens when both the clear
and the first commit are done, and ``sample_ready`` rises: at the 68th
``clk`` edge after ``rst_n`` rises (the 69th if the reset synchronizer's
first stage misses the first edge) when the first ``EDGE_COMMIT`` after the
reset was carried out before, and otherwise at the second ``clk`` edge after
the edge that carries out that commit, before its ``reg_ack``.

The ingest copies the committed set into its working edges when it accepts
a frame's first beat, and bins the whole frame with that copy. In the cycle
after the ``sample_last`` beat is accepted ``sample_ready`` falls, and the
end of frame runs: drain, mean pass, regression pass, solve, padding sweeps
and output. The solve takes its copy of ``RIDGE`` at its start. From the
issue of the frame's last lane to its bank (``STATUS`` bit 3 rises) to the
output, the end of frame takes a fixed number of cycles for a given
``REGRESSION_PRODUCTS`` (P), whatever the data and the number of samples. On
a frame without bank conflicts, ``result_valid`` rises at the Nth ``clk``
edge after the edge that accepts the ``sample_last`` beat, with
N = 17,926 + 512·ceil(52/P), 24,582 at P = 4, and the first result beat can
be accepted at the next edge. A lane held by a bank conflict near the frame's
end delays the last lane's issue, and so the output, by a few cycles.
Pamlico-CMP specification, End of frame, gives each phase. The output
sends 520 beats and clears the bank rows behind them. When the last result
beat is accepted at a rising edge of ``clk``, ``sample_ready`` is 1 from the
next rising edge on, so the next frame's first beat can be accepted two
edges after the last result beat at the earliest, and frames never overlap.

.. list-table:: Port states through a frame
   :header-rows: 1
   :widths: 30 20 15 15 20

   * - phase
     - ``sample_ready``
     - ``result_valid``
     - ``STATUS`` [4:3]
     - ends when
   * - clear after ``rst_n``
     - 0
     - 0
     - 00
     - 64 cycles
   * - waiting for the first commit
     - 0
     - 0
     - 00
     - ``EDGE_COMMIT`` is written
   * - ingest
     - 1, except while stalled
     - 0
     - 10
     - last lane issued
   * - end of frame before the output
     - 0
     - 0
     - 01
     - fixed cycle count
   * - output
     - 0
     - 1 while a beat is offered
     - 01
     - beat 519 accepted

The frame time runs from the edge that accepts a frame's first beat to the
edge that accepts its last result beat. A 3840x2160 frame without bank
conflicts and without back-pressure (4,147,200 beats) must take at most
4,300,000 cycles. At P = 4 it takes 4,147,199 + 24,582 + 520 = 4,172,301.

Resets
------

``rst_n`` resets the core domain and both halves of the register port's
handshake. ``cfg_rst_n`` resets only the register port's handshake, both
halves of it. Each is synchronized into both domains and applied
synchronously. A reset takes effect in a domain within three rising edges of
that domain's clock after its pin falls, and ends within four after the pin
rises. ``sample_ready``, ``result_valid`` and ``result_last`` are 0 after
the second ``clk`` edge, so a transfer can complete at that edge or an earlier
one, never at the third (each edge comes one later if the reset
synchronizer's first stage misses the first edge).

Each reset must be held low for at least 20 ns, with both clocks running at
their ``func`` periods. The two resets can be asserted and released in any
order and at any time relative to each other. ``rst_n`` must be applied at
power-up and after scan shift, because shift changes every flip-flop and
writes the banks.

.. list-table:: Ports during and after each reset
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - port
     - during ``rst_n``
     - after ``rst_n``
     - during ``cfg_rst_n``
     - after ``cfg_rst_n``
   * - ``sample_ready``
     - 0
     - 0 through the clear and until the first ``EDGE_COMMIT``
     - unaffected
     - unaffected
   * - ``result_valid``, ``result_last``
     - 0
     - 0 until the next frame's output
     - unaffected
     - unaffected
   * - ``reg_ack``, ``reg_rdata``
     - 0
     - 0 until both halves of the handshake are out of reset
     - 0
     - 0 until both halves of the handshake are out of reset
   * - registers
     - reset values
     - reset values, ``edges_ready`` 0
     - unchanged
     - unchanged
   * - ``ref_out_valid``, ``ref_out_data``
     - passes beats on
     - passes beats on
     - passes beats on
     - passes beats on

``rst_n`` abandons a frame in progress, including one whose results are
being sent. ``result_valid`` falls even if its beat has not been accepted,
and no further beat of that frame is sent. Beats accepted before the reset took
effect belong to the abandoned frame, and the next accepted beat starts a new
frame.

A register request that is pending when either reset arrives is not
acknowledged. If the host keeps ``reg_req`` high, the request is carried out
once both halves are out of reset, and it can be carried out a second time.
A request presented in the first cycle after a reset ends is taken in the
same way. A request that the host withdraws during a reset has taken effect
once, before the reset took effect in the core domain, or not at all.

Reference bus
-------------

``ref_out_valid`` in cycle c + 2 equals ``ref_in_valid`` in cycle c, and
``ref_out_data`` in cycle c + 2 equals ``ref_in_data`` in cycle c when that
beat was valid. While ``ref_out_valid`` is 0, ``ref_out_data`` holds the
last valid beat. The valid flip-flops have no reset, so ``ref_out_valid`` is
known from the second rising edge of ``clk`` after ``ref_in_valid`` is known,
and ``ref_out_data`` is unknown until the first valid beat comes out. Neither
reset affects the bus. In mode ``shift`` both stages are in the scan chains,
and the bus is correct again two cycles after the return to ``func``. After a
return to ``func``, ``ref_out_data`` is not defined until the first valid
beat comes out.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free. The last column names the
bench runs (``+test=NAME``) that check the outcome. Where two requests meet
at one ``clk`` edge, the edge of a register request is the one at which it is
carried out (see Register port).

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - case
     - outcome
     - checked by
   * - The two lanes of a beat name one cell.
     - They are merged into one update with a count of two. The beat is
       taken without a stall.
     - ``results``, ``one_cell``, ``directed``
   * - The two lanes of a beat name different cells of one bank.
     - The second lane is held inside the block, and ``sample_ready`` can
       fall. No beat is lost or taken twice, and the results do not change.
     - ``directed``, ``random``, ``grey``
   * - A lane needs a bank read in a slot where that bank has a write due.
     - The lane is held until its bank has a free read slot. No bank reads
       and writes in one cycle. Successive updates of one cell take the sum
       in flight, at one beat a cycle.
     - ``directed``, ``random``, ``results``
   * - A register request arrives during ``rst_n`` or ``cfg_rst_n``.
     - It is not acknowledged during the reset. A request still held is
       carried out after both halves leave reset, possibly twice.
     - ``reset_cfg``, ``reset_min``
   * - ``EDGES_A``, ``EDGES_B`` or ``EDGES_C`` is written at any time.
     - Only the staged set changes. No frame sees it before a commit.
     - ``edges``
   * - ``EDGE_COMMIT`` is written during ingest or end of frame.
     - The frame in progress keeps its working edges. The next frame's first
       beat takes the new committed set.
     - ``edges``, every run with two frames
   * - ``EDGE_COMMIT`` meets a frame's first beat.
     - The order is free, and the frame is binned wholly by the old or wholly
       by the new committed set. It is the new set when the commit's
       ``reg_ack`` came before the edge that accepts the first beat, and the
       old set when ``reg_req`` rose after that edge or when the commit is
       carried out at that edge.
     - ``results``, except the case of one edge
   * - ``RIDGE`` is written during ingest.
     - The frame's solve uses the new value.
     - ``one_cell``, ``edges``
   * - ``RIDGE`` is written during the end of frame.
     - The solve copies ``RIDGE`` at its start, which the ports do not show,
       so the order is free. The frame's solve uses the old or the new value
       throughout, and the next frame's solve uses the new value.
     - ``one_cell`` (a write during the solve), every run with two frames
   * - A write of 1 to ``overflow`` or ``pivot`` is carried out at the edge
       at which the core sets that bit.
     - The set wins and the bit reads 1. A clear one edge later clears the
       bit.
     - ``results`` (``pivot``)
   * - A read of ``STATUS`` or ``FRAME_COUNT`` is carried out at the edge at
       which the core changes the register.
     - The read returns the value from before the change. Seen from the
       ports the order is free, so a read that overlaps a change returns the
       value before or after it, and ``FRAME_COUNT`` never goes back.
     - ``results``
   * - A read of ``STALL_COUNT`` is carried out at the edge that accepts a
       ``sample_last`` beat.
     - The read returns the value from before the edge: the count of the
       frame before, or 0 if no frame was accepted to its end since
       ``rst_n``. A read one edge later returns the closing frame's count.
       Seen from the ports the order is free, so a read that overlaps the
       acceptance returns the previous count or the closing frame's count,
       and never another value.
     - ``stall_count``
   * - ``rst_n`` arrives in mid-frame, after stalls have been counted.
     - The count in progress and ``STALL_COUNT`` are cleared, and the
       abandoned frame's stalls are never reported. The next accepted beat
       starts a new frame, whose count starts at zero.
     - ``stall_count``
   * - A frame has 2^32 - 1 or more stall cycles.
     - The count stops at 2^32 - 1, and ``STALL_COUNT`` reads 0xFFFFFFFF
       from the edge after the frame's ``sample_last`` beat is accepted. The
       next frame's count starts from zero.
     - none in the bench
   * - A read of ``STALL_COUNT`` is presented in the first cycle after a
       reset ends.
     - After ``rst_n`` it returns 0, because ``rst_n`` clears the register.
       After ``cfg_rst_n`` alone it returns the value that the register
       holds, since ``cfg_rst_n`` resets no register.
     - ``stall_count``
   * - A read is presented in the cycle after the ``reg_ack`` of a write to
       the same register, with ``reg_req`` kept at 1.
     - It is a new request, and it returns the written value.
     - ``results``
   * - A clear of ``STATUS`` is carried out twice around a ``cfg_rst_n``.
     - The order is free. A bit set between the two executions may be
       cleared by the second.
     - none
   * - ``result_ready`` is held low.
     - The beat waits unchanged for any number of cycles. The next frame
       waits too, since ``sample_ready`` stays 0 until beat 519 is accepted.
     - ``results``, ``random``, ``reset_core``
   * - ``result_ready`` is low while beat 519 is offered.
     - Beat 519 waits with ``result_last`` at 1. Until it is accepted,
       ``sample_ready`` is 0, ``STATUS`` [4:3] reads 01 and ``FRAME_COUNT``
       keeps its value. ``sample_ready`` is 1 from the edge after the one
       that accepts the beat.
     - ``results``
   * - A frame holds more than 2^23 - 1 samples.
     - ``overflow`` is set and the frame's coefficients and table are not
       defined. All 520 beats are sent and the next frame is not affected.
     - none in the bench
   * - Every sample of a frame falls in one cell.
     - The frame runs at one beat a cycle. Every table beat carries that
       cell's means, with occupied set in its own beat and filled in every
       other. With ``RIDGE`` 0 the solve meets a zero pivot.
     - ``one_cell``, ``results``
   * - A pivot of the solve is zero, negative or NaN, or ``RIDGE`` holds an
       infinity or a NaN.
     - ``pivot`` is set, the solve goes on, and the coefficients can hold
       infinities or 0x7FC00000. Every NaN the block returns is 0x7FC00000,
       whatever the sign and payload of a NaN in ``RIDGE``.
     - ``one_cell``
   * - ``sample_valid`` is 1 during ``rst_n`` or the clear after it.
     - The beat is not taken. It is accepted at the first edge with
       ``sample_ready`` at 1.
     - ``reset_core``, ``reset_min``
   * - The reference bus is busy during either reset.
     - Beats pass on unchanged, two cycles later.
     - ``ref_bus``, ``reset_min``

The bench checks the two meetings of a register request with the core at one
edge as follows. Both clocks come back to the same relative phase at
fixed intervals, so a request made at the same time after such a point is
carried out at the same ``clk`` edge in every frame. The bench holds the
request at one such time and moves a one-cell frame with ``RIDGE`` 0 one
cycle at a time. The first frame whose ``STATUS`` read no longer sees
``pivot`` is the one in which the set falls on the request's own edge, and a
clear made there must leave the bit at 1. ``FRAME_COUNT`` is read throughout
the output of a frame. For ``EDGE_COMMIT`` against the first beat, ten frames
move the commit from 24 cycles before to 7 cycles after the first beat, and
the outcome must change from the new set to the old set once.

Some outcomes have no bench check:

* A commit carried out at the very edge that accepts a frame's first beat.
  The working edges cannot be read, and no register changes at that edge, so
  the bench cannot tell at which edge a commit was carried out. Only the
  orders on either side are checked.
* The time for which a conflicting lane is held (two or three slots,
  Pamlico-CMP specification, Crossbar). The hold is inside the block, and
  ``sample_ready`` follows the skid buffer in front of it.
* A ``STATUS`` clear carried out twice around a ``cfg_rst_n`` with a set
  between the two executions. The set would have to fall within the few
  cycles between them.
* ``overflow``, its set against a clear among them, because no bench frame
  can hold 2^23 samples. The full-size frame run outside the bench
  (scripts/uhd_frame.py) checks that the bit is set and that the next frame
  is not affected.
* A frame of 2^32 - 1 stall cycles. It needs more than 2^29 beats, which no
  bench frame can hold. The bench checks only counts far below it.
* A read of ``STALL_COUNT`` carried out at the very edge that accepts a
  ``sample_last`` beat is checked only through an assumption of the bench:
  that a read and an ``EDGE_COMMIT`` requested at the same time after a
  phase point of the two clocks are carried out at the same ``clk`` edge.
  The ``stall_count`` run finds that edge with the commit against a frame's
  first beat, then moves the ``sample_last`` beat around it, and the value
  read must change from the old count to the new one exactly once, at that
  edge.
* An infinite positive pivot, which leaves ``pivot`` as it was. A ``RIDGE``
  of +infinity gives one, but the pivots after it are NaN and set the bit
  anyway.
