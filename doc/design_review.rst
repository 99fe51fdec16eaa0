=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time from the plan alone. Each row
below is a fault that was worked through a concrete case. The last column
names the test or run that covers the fix, and says *open* where that test
or run belongs to a later stage of the flow.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each vector used its own innovation variance although the three cells
       of an antenna share one innovation. After an init with p0 = R/128 and
       16 active codes each cell corrected 0.8 e, 2.4 e in all, and the taps
       diverged.
     - high
     - One variance and one reciprocal per antenna, ``s = R + sum of t_v``
       over the antenna's vectors (specification, Update of one symbol,
       step 3). Vectors are dealt antenna by antenna.
     - Model test of convergence with shared and with per-vector variances;
       bench runs ``workload`` and ``latency`` against the model.
   * - R2
     - ``hresetn`` released through a synchronizer: a write in the first
       ``hclk`` cycle after release was answered OKAY and lost.
     - high
     - ``hresetn`` is used directly in ``hclk`` and its release is timed.
     - Bench run ``reset_ahb`` (write and read in the first cycle after
       release, read back). Recovery and removal on ``hresetn`` pass in the
       first whole sign-off run.
   * - R3
     - A one-sided reset cleared the far half of a crossing at an arbitrary
       moment: a waiting read never ended or ended OKAY with zero data, a
       register write was corrupted, a phantom sample was popped.
     - high
     - Each half sees the other side's reset through a synchronizer; held
       address and data have no reset; a waiting transfer ends with ERROR.
     - Bench runs ``reset_core``, ``reset_fe``, ``reset_ahb``, ``reset_all``.
   * - R4
     - ``tap_ready`` held low in the last update of a slot: the next slot's
       midamble overwrote taps not yet sent.
     - high
     - A vector's tap update waits for all beats of its previous taps, and
       the midamble port waits for the slot's last beat.
     - Bench run ``backpressure``.
   * - R5
     - An overrun slot dropped its samples but not its midamble and
       decisions, and every later slot was misaligned.
     - high
     - A dropped slot consumes its midamble and decisions and answers with
       the midamble taps; ``DROP_COUNT`` counts it.
     - Bench run ``overrun``.
   * - R6
     - The floor 2^-k (k = 0 to 15) is not representable in a signed 16-bit
       part.
     - high
     - Covariance LSB 2^-15, diagonal real part unsigned, negative diagonal
       clamped to 0.
     - Model tests at the format limits; lane unit test; B0 bench with
       k = 0 and 15 (open until B0).
   * - R7
     - The sample FIFO, write control and read registers need more area than
       a 50 um channel holds.
     - high
     - A strip about 100 um wide between the sample and covariance columns.
     - Placement run: channel and strip utilization from the floorplan
       script.
   * - R8
     - The sample and covariance channel pitches differ, so some sample
       channels end against a covariance macro with only Metal5 left.
     - high
     - The same strip gives every channel an exit on Metal2 to Metal4.
     - Global route of route 1 with no edge over capacity; its congestion
       map is in the run record.
   * - R9
     - Macro data inputs need up to 1.07 ns of hold at the slow corner and
       missed by 0.15 to 0.3 ns with the macro clock 0.5 ns early.
     - medium
     - Macro clock pins tapped about 1.0 ns ahead of the register leaves;
       delay cells at the fast corner.
     - Hold at the slow and fast corners of the first whole sign-off run
       (+0.003 ns at the fast corner). The SRAM tree reaches the macros 0.68
       to 0.80 ns ahead of the register leaves, short of the planned 1.0 ns;
       delay cells cover the rest.
   * - R10
     - The cell limit of 62,000 is twice the estimate.
     - medium
     - None. The limit is a ceiling; the planned size is held by the first
       synthesis count and the choice of ``LANES``.
     - First synthesis count and the ``LANES`` choice in the run table.
   * - N1
     - The covariance init during a slot could collide with a lane's
       write-back on port B.
     - medium
     - The command runs only between slots.
     - Bench run ``regs`` (init command mid-slot).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A neighbor with no codes has x = 0, so its diagonal grows by q every
       update. From p0 = 1 with q = 2^-10 it passes 2.0 after about 26
       slots, and a wrapping diagonal would read 0, so the returning cell is
       not followed.
     - high
     - Diagonal real parts saturate at 0xFFFF and every other part at its
       signed limits (specification, Update of one symbol, step 6).
     - Model test of an idle cell; bench run ``saturate``, which reaches the
       limit in a few updates with a large q instead of 50 slots.
   * - S2
     - A one-sided reset reaches the far side through a synchronizer that
       may be slower than the toggle or pointer it cleared, so the far side
       sees a request or a non-empty FIFO and replays the last write or pops
       stale words.
     - high
     - Toggles, Gray pointers and the dropped-sample count pass three
       synchronizer stages, the far side's reset two, and requests, pops and
       acknowledges are masked while the far reset is seen (specification,
       Clocks, resets and modes).
     - Bench runs ``reset_ahb`` and ``reset_fe`` with the reset swept over
       every cycle of a crossing transfer; the unit bench of the crossings
       run again with synchronizers whose first stage resolves a changed
       input one edge late at random.
   * - S3
     - A reset of one side in mid-slot left the midamble and decision ports
       unable to tell where a slot starts, so decisions of one slot were
       applied to the samples of the next, for good.
     - high
     - Ports ``mid_first`` and ``dec_first`` mark a slot's first beat and
       word. After a reset, beats and words are discarded until the mark,
       and a midamble that finds no slot record runs as a dropped slot
       (specification, Slot pairing).
     - Bench runs ``reset_core`` and ``reset_fe``.
   * - S4
     - Two gain buffers a lane cannot hold the three vectors of the
       schedule: the third gain pass would overwrite a gain still in use,
       or wait and stretch the update period to about 1,140 cycles and the
       slot over 50,000.
     - high
     - One gain buffer per vector slot of a lane (three at ``LANES = 2``),
       held until that vector's covariance pass ends, and ``w`` computed in
       the covariance engine from ``g`` and the reciprocal, so no w buffer
       (specification, Schedule and cycle budget).
     - Bench runs ``workload`` (``FIGURE slot_cycles``) and ``latency``
       (``FIGURE update_latency_cycles``).

Found while building the model
==============================

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The two antennas of a cell always hold equal covariance matrices. The
       gain pass depends only on the matrix and the cell's chips, both
       antennas start from ``p0 I``, and their shared variances are equal, so
       every update keeps them equal. Half of the covariance memory, and half
       of the gain and covariance passes, repeat work.
     - low
     - None in this revision. The six covariance memories are part of the
       customer's memory list. One matrix a cell would halve the update
       period and remove three macros in a later revision.
     - Model test of equal covariances of a cell's two antennas.
   * - M2
     - Every rounding step of the covariance correction and the AR decay was
       a floor, so each entry gained about half an LSB per update, and the
       decay left positive values below 2^sc untouched. The matrix drifted
       away from Hermitian: at AR shift 0 the imaginary part of the diagonal
       grew by about 22 LSB a slot without limit.
     - medium
     - The correction, the tap gain and the decay round to nearest, and the
       diagonal's imaginary part is written as 0 (specification,
       Fixed-point formats and Update of one symbol).
     - Model tests of the decay and the covariance pass; every bench run
       against the model.
   * - M3
     - Eight chains of at most 1,000 flip-flops hold 8,000, and the first
       synthesis has 10,897 flip-flops, so eight chains run to 1,363.
     - medium
     - Twelve chains (``scan_in[11:0]``, ``scan_out[11:0]``) of at most 1,000
       flip-flops, which keeps the shift time of a pattern and adds eight
       pins on the north edge (specification, Modes).
     - Floorplan check of the placed design (chain count and length).
   * - M4
     - The covariance engine's subtraction stage held a four-operand sum of
       35 bits, against the pipelining rule, and its slack moved by a
       nanosecond with any change of placement (placement 6 and 8).
     - medium
     - The product's parts are joined in a stage of their own, so the
       subtraction is one add.
     - Lane unit bench; placement and sign-off of route 2.

Release 1.1
===========

The clock gating of release 1.1 was reviewed once against the requirements
and the whole plan before work on it began.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - The first estimate took the size table's 10,866 ``a22oi`` gates for
       hold multiplexers and promised 55,000 cells and 90 mW. Most of them
       are read multiplexers. Of the 3,766 registers with an enable, 1,151
       already sit behind wrapper gates, and only about 1,650 ``a22oi``
       gates hold a register, so about 62,000 cells remain with every hold
       multiplexer gone.
     - high
     - The banks are counted from the synthesis netlist's enabled registers
       on free clocks (2,615), and the targets are at most 63,500
       synthesized cells for A0 and at most 92 mW for A0 and B0.
     - Power split and register census of release 1.0, and the trial
       synthesis with its cell count and the enabled registers left
       ungated (*Release 1.1: clock gating*, run record).
   * - R12
     - B0 is made by the same ECO. Its five floor bits share the enable of
       ``KALMAN_CFG``; behind an inferred gate they would need that gate's
       leaf, which has at most four free places, and the frozen tree takes
       no new buffer. A B0 synthesis that gates an A0 register otherwise,
       or infers a gate that A0 lacks, stops the cone transfer.
     - high
     - ``KALMAN_CFG``, its slot copy in the sequencer and the lanes'
       write-back registers stay ungated, and the A0 and B0 syntheses read
       one exception list. The cone transfer matches the two syntheses'
       inferred gates by the registers behind them and stops on a gate that
       A0 lacks.
     - ``make b0-cones`` and ``make b0-eco`` on the first A0 layout of the
       release, then B0's sign-off with its frozen, equivalence and
       electrical checks.
   * - R13
     - Synthesis ties an inferred gate's test enable low. In shift the
       registers behind it would then be clocked only when their functional
       enable happens to be true, so their chain breaks, and the
       equivalence check, which holds ``scan_en`` at 0, cannot see it.
     - medium
     - The scan swap ties every inferred gate's ``SCE`` to ``test_mode``,
       as the wrappers do, and the floorplan and scan check holds this for
       every clock gate.
     - Scan shift simulation through all twelve chains of the final
       netlist; the floorplan check's broken copy with one gate's ``SCE``
       tied low (``gate_sce_low``).

Release 1.2
===========

The spare cells of A0 and the metal-only form of B0 were reviewed once
against the requirements and the whole plan before work on them began.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - A spare flip-flop joined to the nearest ``clk_core`` leaf lands on
       a clock gate's tree beside ``KALMAN_CFG`` and on a covariance gate
       or an SRAM tap in the channels. B0 then writes the floor with
       k = 6 and reads 0 back, since a gated leaf clocks the register
       only on another register's enable, and an SRAM tap runs 1.0 ns
       early. A later clock cannot be given, as the tree is frozen.
     - high
     - Spare flip-flops join the free ``clk_core`` only, never a gated
       leaf or an SRAM tap. At the sites of ``KALMAN_CFG``, its slot copy
       and the crossbar the tree stage puts them on a leaf of the site's
       own registers. The lanes' write data registers run on the
       covariance gate, so the spare flip-flops beside them take a free
       leaf nearby.
     - The floorplan and scan check's ``spares`` item on the placed and
       the routed layout, and its broken copies with a spare flip-flop on
       a gated leaf (``spare_gated_leaf``); the B0 bench, which writes
       and reads back ``FLOOR_K`` and ``FLOOR_EN`` and runs the floor at
       k = 0, 6 and 15, on B0's RTL and, in sign-off's ``gatesim``, on
       B0's routed netlist; B0's equivalence proofs.
   * - R15
     - Spare flip-flops kept from resizing and removal stop the tree
       builder, and A0 never passes the clock tree stage.
     - medium
     - Only spare gates and tie cells are kept. The flip-flops stay free,
       and the check holds their type, place, leaf and chain after
       routing.
     - A0's whole sign-off with the spares, and the check with its broken
       copies.
   * - R16
     - One tie-high and one tie-low cell a group cannot carry its tied
       inputs: a group holds about 18 of them, so one tie cell would
       drive 9 or more against the library's fanout limit of 8, and the
       repair cannot split a tie net that is kept.
     - medium
     - The spares stage counts each group's tied inputs and gives it a
       tie-low cell for every eight, the last few on its tie-high cell.
     - Sign-off's ``electrical`` check on A0 with the spares; the check's
       ``spares`` item, which fails a tie cell with more than eight
       loads.
   * - R17
     - The router also reroutes the neighbours of the nets that it
       changes. In the covariance channels those are SRAM read nets,
       clock taps and the lanes' multiplier paths, which need resizing
       and buffers after routing; a metal-only change can do neither,
       and a rerouted leaf adds skew against 0.07 ns of hold.
     - high
     - The changed nets are routed in a session in which every other net
       is held as special wiring from A0's DEF, and their wiring is
       spliced into the patched layout.
     - B0's ``frozen`` check with ``base_layers`` and the held layers;
       B0's whole sign-off; the count of nets rerouted against nets
       changed in the run record.

Release 1.3
===========

Two plans for release 1.3 were reviewed, each once against the requirements
and the whole plan before work on it began. The first, a derivative die 10%
smaller than release 1.2's with the same netlist, was withdrawn on its first
finding. The second, a 160 MHz grade (``chest_fast``) on release 1.2's
footprint, was built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Release 1.2's cells (1,406,744 um2 with the spares) exceed release
       1.0's, since clock gating saved far less placed area than cells.
       The largest 3:2 die 10% smaller would start at about 62%
       utilization and route at about 66%, above the 56% that the
       requirements give as the high end.
     - high
     - The derivative die was withdrawn. Only the die fixed at RTL freeze
       is built.
     - None, since no derivative die exists.
   * - C2
     - The 3:2 rule fixes the height, and the west columns (samples,
       strip, covariance) cannot narrow, so a smaller die loses about 17%
       of its east area, where A0's worst path and B0's floor paths lie.
     - medium
     - Withdrawn with C1.
     - None.
   * - C3
     - The pin plan gives absolute places, so the floorplan script read for
       a smaller die puts 357 pins outside it and the west pins over a
       sample SRAM.
     - medium
     - Withdrawn with C1.
     - None.
   * - C4
     - One file of supply feed points serves every configuration. Of its
       436 points, 44 lie outside a smaller die, so that die's drop cannot
       be computed, and a second file would overwrite A0's.
     - medium
     - Withdrawn with C1. The fast grade has A0's outline and grid, so it
       reads A0's feed points.
     - The ``ir`` check of the fast grade's whole sign-off run.
   * - C5
     - A new locked file fails the lock check of every configuration until
       the project holds a copy, and an older release's commit then fails
       it against the newer lock.
     - low
     - The copy of the fast grade's limits is the first commit of release
       1.3, alone. The README states that each release was checked against
       the lock of its time.
     - The ``lock`` item of each configuration's release run.
   * - R18
     - The joint detector's input budget stays at 2.9 ns, so the logic
       behind ``dec_*``, ``mid_*`` and ``tap_ready`` has 3.14 ns in place
       of 4.03 ns. Paths that had +0.535 and +0.565 ns at 140 MHz would
       miss by about 0.35 ns.
     - high
     - Late selection at registers beside the east pins, or else an input
       register with ready raised one beat early, with the fast grade's
       ready timing in the interface document. Not built: on the fast
       grade's own layout every path from these inputs has +0.635 ns or
       more at the slow corner, so the ready timing is that of the
       140 MHz part.
     - The fast grade's whole sign-off run (port paths at the slow corner);
       the testbench's ``backpressure`` and ``overrun`` runs on the fast
       grade.
   * - R19
     - Flip-flops, not cycles, are short. The twelve chains hold 11,420 and
       stay under 1,000 each, and the footprint has no scan ports for a
       thirteenth, so about 580 can be added. A full register stage
       through the complex multiplier of both lanes takes about 470, and
       power at 160 MHz is already about 102 mW for the same netlist.
     - high
     - A budget of about 580 flip-flops, counted before each cut, narrow
       cuts first, and a power goal of 110 mW. No cut was needed, so no
       flip-flop was added.
     - The floorplan and scan check (chain lengths); the scan shift
       simulation of the fast grade; its whole sign-off run with the power
       goal.
   * - R20
     - The sample buffer drives the enables, address and write data of the
       eight sample SRAMs from single registers along the 1.2 mm column,
       and these would miss by about 0.56 and 0.77 ns; the SRAM clock
       lead cannot give more than about 0.3 ns.
     - medium
     - Register them again beside each SRAM pair, with one more cycle on
       the sample read, and keep the lead at 1.0 ns. Not built: on the
       fast grade's own layout the enables have +0.496 ns, the worst path
       of the block, and the write data +0.675 ns.
     - The fast grade's whole sign-off run (SRAM input paths at the slow
       corner, hold at the fast one); the testbench's ``workload`` run on
       the fast grade.
   * - R21
     - The plan counted the margin twice, since sign-off slack already holds
       uncertainty, setup time and OCV, and it charged stages against the
       update latency without seeing that a register inside a one-cycle
       loop costs a cycle on every iteration.
     - medium
     - The failing set is every path under 0.892 ns at 140 MHz, taken from
       a sign-off report of ``full_17`` at 6.25 ns. Each stage is costed
       where it sits, and every accumulator closes in one cycle. No stage
       was built, so the cycle counts are those of release 1.2.
     - The testbench's ``workload`` and ``latency`` runs on the fast grade
       (37,026 slot cycles and an update latency of 991 cycles against the
       locked goals).
   * - R22
     - The locked 6.0 ns bound applies to the longest ``set_max_delay``,
       and the reset inputs are bounded besides the crossings. Making only
       the period a mode variable fails the fast grade's SDC check, and
       lowering the bounds for both parts breaks the 140 MHz part's
       rebuild.
     - medium
     - The period, the crossings' bounds and the reset inputs' bounds are
       mode variables of the functional SDC: 7.142 and 7.0 ns, or 6.25 and
       6.0 ns.
     - The fast grade's early run in CI; the release run's comparison of
       the 140 MHz part's final DEFs with release 1.2's.

Release 1.4
===========

The plan for the fast grade's B0 was reviewed once against the requirements
and the whole plan before work on it began.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix in the plan
     - Covering test or run
   * - R23
     - The plan set the fast grade's write data slack (3.48 ns) beside
       figures of the 140 MHz part without saying whether release 1.3 had
       added a register there. If it had, a patch written against the
       140 MHz RTL could place the floor's cone in front of that register,
       or miss the grade's own branch and leave its lanes without a floor.
       Release 1.3 built no cut and no RTL reads a grade define, and the
       extra slack comes from synthesis and repair at 6.25 ns.
     - low
     - The fast grade's RTL is A0's, so the patch applies unchanged, and the
       slack of every input that B0 changes is read on ``fast_2`` before
       the mapping. The grade's unread define was removed.
     - The fast B0's two equivalence jobs with their broken copies; its
       testbench's floor runs at 6.25 ns, whose jobs set k from 0
       (``saturate``) through 6 (``overrun``) to 15 (``corners``);
       ``make GRADE=fast b0-floor-slack-start``
       (floor paths +3.424 ns, changed inputs +0.727 ns at the worst).
   * - R24
     - The fast grade's sites were sized at twice the 140 MHz census, and a
       census taken at 6.25 ns can shift the mix of types. A spare from a
       grid group about 200 um away costs a size-1 gate 0.3 to 0.5 ns, most
       of the 0.57 ns that the floor's paths were expected to keep.
       Counting a site under twice the census as a miss of ``fast_2`` would
       mark a released part as not signed off for a margin that is no
       limit.
     - medium
     - ``make b0-sites`` with the fast census before the mapping, its table
       kept as a record (``make GRADE=fast b0-sites-record``); functions
       remapped onto the types that a lane's site holds where it runs
       short; farther spares only on paths with that slack.
     - The fast B0's whole sign-off run (floor paths at the slow corner);
       the site table in the run record. The first census on ``fast_2``
       took 262 gates, 18 of them in front of the write-back registers with
       no floor site, since ``fast_2``'s inverter pairs hid three bits'
       loads; walked through those pairs it takes 181 gates (190 on
       ``full_17``). Every floor site holds its group's need of every type,
       three site and type pairs less than twice. Sign-off run
       ``fast_b0_4`` passes, with the floor paths at +0.433 ns.
   * - R25
     - The specification's midamble bound of 16 ``clk_core`` cycles is
       114.3 ns at 140 MHz but 100.0 ns at 160 MHz, while the last chip
       crosses the sample FIFO in ``clk_fe`` time, and no test sent the
       beat sooner than 40 cycles. Shipping a failing directed test as a
       listed miss would keep every part it runs on from sign-off, although
       the requirements set no such bound.
     - medium
     - A directed test before any layout work, on both grades' RTL, in 16
       phases of ``clk_fe`` against ``clk_core`` and below the bound; a
       grade that failed at 16 would have kept its failing run and had its
       bound corrected in the specification.
     - ``make midamble-gap`` in CI, with ``make midamble-gap-bad``. Both
       grades pass at 16 in every phase; the least gaps are 10 and 11
       cycles, so no correction was needed.

Release 1.5
===========

Four faults of release 1.4 were each shown by a failing case, and their
mends changed the specification. The changed text was then reviewed once
against the requirements and the plan alone, which found R30 and R31.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - #
     - Failing case
     - Severity
     - Fix in the plan
     - Covering test or run
   * - R26
     - One active cell with all 16 codes, ``NOISE_VAR`` = 25 and ``P0`` =
       0x4000: ``w_j = scale(conj(g_j))`` reached about 15.9 ``g_j`` and
       saturated each part on its own, so the subtracted matrix lost its
       Hermitian symmetry, the covariance turned indefinite and the taps
       ended 38 to 41 dB further from the channel than the midamble
       estimate.
     - high
     - ``w`` takes its own exponent ``ew``, the smallest from ``es`` up at
       which no part of any ``w_j`` saturates (Update of one symbol, step 4).
     - The model tests of one cell, the ``one_cell`` case (``make
       one-cell``) and its broken copy; the workload case is unchanged.
   * - R27
     - A front-end reset within about 1.3 ``clk_fe`` periods of a chip's
       edge lost that chip, in the capture registers or in the FIFO's write
       pointer. A lost slot mark paired every later midamble with the next
       slot's samples; a lost 864th chip turned a complete slot into a
       dropped one.
     - high
     - The front-end reset clears neither FIFO pointer nor the capture
       flag, and ends the slot 12 cycles after the core sees it (Slot
       pairing; Resets).
     - ``make fe-reset`` in both grades, with ``make fe-reset-bad``.
   * - R28
     - ``CTRL.INIT`` written while the init serving an earlier command ran
       was cleared by that init's end, so the second command never ran.
     - medium
     - One more init runs after the serving one (slot-level behaviour;
       interface, Contention).
     - ``make init-again`` in both grades, with ``make init-again-bad``.
   * - R29
     - ``SAMPLE_DROP`` at 12 read 15 when a core edge caught the count's
       bits half cleared by ``fe_rst_n``.
     - medium
     - The register that a read takes holds while the front-end reset is
       seen in ``clk_core`` (Clocks).
     - ``make sample-drop`` in both grades, with ``make sample-drop-bad``.
   * - R30
     - With the slot cut 12 cycles after the reset is seen, a slot that
       the front-end reset ends has its record up to 17 cycles after
       ``fe_rst_n`` falls, while the midamble bound counted 16 cycles from
       the slot's last chip, which can lie just before the fall. A first
       beat sent at the bound then found the queue empty.
     - medium
     - For a slot that the reset ends, the bound counts 20 cycles from the
       fall of ``fe_rst_n`` (Slot pairing).
     - The ``CUT`` trials of ``make fe-reset`` in both grades, with
       ``make fe-reset-cut-bad``.
   * - R31
     - A command kept during a command init, and a slot's first beat
       waiting when that init ends, had no stated order; nor had a command
       written in the init's last cycle.
     - low
     - The slot runs first and the kept init after it, as after the
       automatic init; a command written up to the cycle in which the
       init ends is kept (interface, Contention).
     - Not covered by a directed test; the order follows from the
       sequencer's priority of a first beat over a pending init.
