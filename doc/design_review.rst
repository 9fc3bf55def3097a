Pamlico-CMP design review
=========================

Before design work, the plan was reviewed by working concrete cases through
it, step by step, and every fault that a case could show was fixed in the
plan. Rows R1 to R13 come from that review and row S1 from the second review,
of the register interface. The last column names the testbench run or flow
run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 35 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After power-up, or ``rst_n`` alone mid-frame, the first update of a
       cell reads what the macro held (random data, or the abandoned frame's
       partial sums). Scan shift also writes the macros at random.
     - serious
     - After every core reset, frame control writes zero to all 64 rows of
       the eight banks (64 cycles) with ``sample_ready`` low.
     - reset_core, reset_min
   * - R2
     - Letterboxed video ends frame N and starts frame N + 1 in the same
       black cell. The crossbar still holds that cell's tag, skips the read
       and adds to a stale forward register.
     - serious
     - Tags are kept per slot, an empty slot leaves none, and the tags are
       cleared at reset and when the drain starts.
     - directed
   * - R3
     - The last four beats of a frame conflict. The skid buffer takes the
       ``sample_last`` beat while earlier beats are held, so its update
       lands 10 to 12 cycles after acceptance, after a drain counted from
       acceptance has started the mean pass.
     - serious
     - The drain counts from the slot in which the frame's last lane issues,
       plus the bank pipeline's depth.
     - directed
   * - R4
     - ``ref_in_valid`` is 1 for one cycle. With the valid flip-flops inside
       the gated stages, ``ref_out_valid`` sticks at 1 and the beat repeats.
       ``rst_n`` alone would also drop the neighbour's beats.
     - serious
     - The valid flip-flops run free and are not reset. Only each stage's
       288 data flip-flops are gated, by that stage's input valid.
     - ref_bus
   * - R5
     - ``cfg_rst_n`` alone after an odd number of toggle transfers makes the
       core see a phantom write of 0 to address 0. ``rst_n`` alone between a
       request and its sighting loses the transfer.
     - serious
     - Either reset resets both halves of the handshake, and ``reg_ack``
       stays low until both halves are out of reset. The minimum reset
       length covers the other domain's synchronizer.
     - reset_cfg, reset_core, reset_min
   * - R6
     - ``rst_n`` from a random state with frame control in ingest and
       ``result_valid`` at 1. The end-of-frame clock gate stays closed and
       ``result_valid`` stays 1 after reset. Idle bank pipelines likewise.
     - serious
     - The synchronized reset forces every functional clock gate open, and
       the minimum reset length counts one gated edge.
     - reset_min, four-state simulation after reset
   * - R7
     - Bank 0 cells A, B, C in beats {A, B} then {C, C}. C is issued against
       B's write, so a read meets a write on the single port. A, B, A in
       slots t, t + 1, t + 3 takes A as in flight by a stale tag.
     - serious
     - A lane is held until its bank has a free read slot (at most two
       cycles). A cell is in flight only if its tag was issued one or two
       slots earlier.
     - directed, random
   * - R8
     - A solid-colour frame with ridge term 0 divides 0 by 0 in the
       LDL\ :sup:`T` solve, and the NaN's sign and payload are open, so the
       coefficients have no defined bits.
     - serious
     - Every NaN result is 0x7FC00000, and a status bit reports a pivot at
       or below zero. The reference model does the same.
     - one_cell
   * - R9
     - Channels of 24 x 46.8 um hold two banks' update logic (about 780
       flip-flops each) and hold buffers at 73 to 86% density before growth,
       and must escape 1,046 macro pins on M4.
     - serious
     - The central gap is narrowed to about 20 um and the channels are
       widened to about 38 um (46 to 54% before growth).
     - placement run
   * - R10
     - The core sized at 45% from the scan netlist reads 46 to 49% once
       routed, and the cell area estimate was itself low.
     - serious
     - Utilization is defined on the routed design at 45% within one point,
       the trial core allows 20% growth, and the outline is fixed at RTL
       freeze from the first full pass. It was frozen from run 04's area
       after the clock tree (core 304.668 x 234.36 um).
     - floorplan check in CI (run 05 placed: 42.67%) and the routed check
       (run 07 routed: 44.87%)
   * - R11
     - With the regression fed by the mean unit, the end of frame takes
       about 18,300 cycles for every ``REGRESSION_PRODUCTS`` from 4 to 14,
       and does not scale with it.
     - serious
     - The regression is its own pass after the mean pass, about
       512·ceil(52/P) cycles, with the means written back into the rows.
     - workload
   * - R12
     - With bank (y + cb + cr) mod 8, cells (y, 3, 4) and (y, 4, 3) around
       neutral chroma share a bank, and grey noise stalls about one beat in
       eight.
     - minor
     - Bank (y + cb + 3·cr) mod 8. Axis lines still span eight banks.
     - grey
   * - R13
     - Luma edges written during a frame take effect at an unknown beat, and
       the ridge term can change between diagonal entries.
     - minor
     - The edges are copied into working registers at a frame's first beat,
       the ridge term at the start of the solve.
     - edges
   * - S1
     - Seven 10-bit edges take three register writes. With old edges 128 to
       896 and new edges 64 to 448, a frame whose first beat arrives after
       the first write is binned by 64, 128, 192, 512, 640, 768, 896, so
       Y = 300 lands in bin 3 instead of 2 or 4, with no status. After a
       core reset ``sample_ready`` rises after the 64-cycle clear whether or
       not the edges were written again.
     - serious
     - The edges are staged in ``EDGES_A`` to ``EDGES_C`` and taken together
       by ``EDGE_COMMIT`` into a committed set, which the ingest copies only
       at a frame's first beat. After a core reset ``sample_ready`` stays low
       until the first commit.
     - edges, reset_core

The following cases held under the plan's rules:

* the bank sequences A A A, A B A, A A B A and A B B A,
* exact counts and sums in a frame of 2^23 - 1 samples,
* a one-cell frame at one beat a cycle,
* ``result_ready`` held low, which stalls the output without deadlock,
* scan chains kept apart by clock,
* the forwarding loop (about 480 ps), the SRAM read path (about 300 ps), the
  crossbar issue loop (about 560 ps) and the reference bus crossing (about
  250 ps) against 862 ps, the clock period less setup uncertainty,
* the port budgets and the pins on each edge,
* a frame time of about 4,170,000 cycles against 4,300,000.

The IR-drop budget was not recomputed, because it depends on the chip's bump
pattern over the block.

Revision 2
----------

The revision 2 plan (the stall count and ``ID`` version 2) was reviewed
before its RTL was written, against the requirements alone, by working
cycle-level cases through it. The review found nothing serious. Rows T1 to
T12 give its findings, each with the change made to the plan and the run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 35 15

   * - id
     - failing or unclear case
     - severity
     - fix
     - covered by
   * - T1
     - A read carried out at the edge that accepts a ``sample_last`` beat
       cannot be told from the ports from a read one edge before or after,
       so a design that copies the count one edge late passes every port
       check.
     - minor
     - The row states the edge rule and that, seen from the ports, the
       order is free. The single edge is listed among the outcomes without a
       bench check. The RTL copies the count at that edge, and sign-off's
       equivalence holds the routed netlist to the RTL.
     - stall_count (a read swept across the edge, under the bench's
       assumption on the handshake), sign-off equivalence
   * - T2
     - "The count of the frame before" is wrong after ``rst_n``, when no
       frame has closed or the frame before was abandoned.
     - minor
     - The register holds the count of the last frame whose ``sample_last``
       beat was accepted since ``rst_n``, or 0.
     - stall_count
   * - T3
     - "Ingest closes" named both the acceptance of the ``sample_last`` beat
       and the fall of ``STATUS`` bit 4 a few cycles later.
     - minor
     - The update is tied to the acceptance of the ``sample_last`` beat
       throughout, and the interface manual says that bit 4 falls after it.
     - stall_count
   * - T4
     - The plan gave no source for a frame's expected count, which depends on
       the source's gaps and the block's timing and which the reference
       model cannot predict from the samples.
     - minor
     - The testbench counts stall cycles with a monitor on the sample port,
       and the reference model gains the count as a function of the port's
       cycles. The random source drops ``sample_valid`` during stalls.
     - every run that reads ``STALL_COUNT``, random
   * - T5
     - Saturation needs more than 2^29 beats in one frame, which no bench
       frame can hold.
     - minor
     - The register changes only at the ``sample_last`` beat, also when
       saturated. Saturation is listed among the outcomes without a bench
       check.
     - none in the bench
   * - T6
     - A frame opens at the edge that raises ``sample_ready``, so a term
       that excludes cycles before the first beat never acts, and no stall
       can follow the first beat at once.
     - note
     - The stall term is the open frame, ``sample_valid`` and a low
       ``sample_ready``. The interface manual states when ``sample_ready``
       rises.
     - stall_count (``sample_valid`` held high before first beats)
   * - T7
     - The cycle identity of a frame fails if the saturated register is read
       as the number of stall cycles.
     - note
     - The identity names the stall cycles, which ``STALL_COUNT`` gives while
       they are below 2^32 - 1.
     - stall_count
   * - T8
     - Software cannot always tell to which frame a count belongs, because
       the next frame can reach its ``sample_last`` beat two edges after the
       last result beat.
     - minor
     - The interface manual names the window in which a count belongs to
       one frame (``STATUS`` bit 3 at 1).
     - stall_count
   * - T9
     - A revision-1 driver that compares the whole ``ID`` rejects revision 2,
       and the outcome of a write to a read-only register was not stated.
     - minor
     - The interface manual states that revision 2 is a superset, how a
       driver checks ``ID``, and that a write to a read-only register has no
       effect.
     - results, stall_count
   * - T10
     - The count is fed from the sample pins with no register stage, about
       506 ps after the input budget, into a routed database.
     - minor
     - The counter is clocked by the ingest's clock and placed between the
       ingest and the register file, and its paths are timed at sign-off
       with the port budgets.
     - sign-off timing: on run 16's first routed database six of these paths
       missed setup at SS by up to 12.8 ps (the ECO's estimate had read +5.3
       ps); repaired with a 25 ps margin they pass sign-off's slack check,
       setup +3.8 ps at SS on try G (run 16), +5.4 ps in the whole
       sign-off run of try I (run 17) and +3.7 ps in the passing sign-off
       run of try J (run 18); in revision 2's own layout (run 19) they are
       timed by sign-off with every other path
   * - T11
     - The plan did not name the ECO's own sign-off configuration, its
       ``[frozen]`` table or its targets.
     - minor
     - Revision 2 has its own configuration with the same limits, a
       ``[frozen]`` table on release 1.1's database and its own targets
       (Pamlico-CMP integration notes, Revision 2).
     - frozen, passing on the routed databases of runs 16, 17 and 18
       (tries F, G, I and J); the whole sign-off run of try J passes (run
       18). That build is superseded: revision 2 is now laid out by the
       flow (run 19) and signed off with the block's own configuration
       (SIGNOFF PASS in the second sign-off run on run 19's database), and
       the ECO's configuration stays in eco/
   * - T12
     - "Without bank conflicts" did not cover a lane held for a bank's write
       slot.
     - note
     - A frame gives 0 when no lane of it is held inside the block, for
       either cause.
     - one_cell, directed

Under the plan's rules the reviewer found these cases to hold: the one-cell
frame and the one-beat frame (0), a frame in which every beat waits, gaps
before and between beats, a stall just before the ``sample_last`` beat,
``rst_n`` in mid-frame and during the end of frame, ``cfg_rst_n`` alone,
two frames back to back, and ``sample_valid`` held high before a frame's
first beat.
