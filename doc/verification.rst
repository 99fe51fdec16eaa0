================================
Antpitta-CHEST verification plan
================================

The top-level bench drives one instance of ``chest`` through its ports and
checks every output against the reference model's cases and the rules of the
interface document (*Antpitta-CHEST interface*) and the block specification
(*Antpitta-CHEST block specification*). It does not look inside the design,
overrides no parameter (``LANES`` stays at 2) and writes no file. Each run
prints one ``CHECK`` line per check group, its figures, and ``BENCH PASS``
or ``BENCH FAIL`` as its last line.

Bench
=====

Clocks and resets
-----------------

``clk_core`` runs at the period given by ``+period_ns`` (7.142 ns by
default, 6.25 ns in the fast grade's runs), ``hclk`` at 12.5 ns and ``clk_fe`` at 32.552 ns. Each clock starts
after a random part of its period, drawn from ``+seed``, so the phases
between the domains change from seed to seed. All three resets fall at time
0, so that an asynchronous reset acts on every register at once, and stay
low for at least 200 ns; ``core_rst_n`` and ``fe_rst_n`` rise at
unrelated moments, and ``hresetn`` rises 0.5 ns after an ``hclk`` edge.

Inputs change 1 ns after the rising edge of their clock, and outputs are
sampled at the edge. ``scan_en`` and ``scan_in`` are 0, and so is
``test_mode`` except in the first half of the power-on reset of the
``saturate`` run. Outside an address phase the AHB master drives other
addresses, ``hwrite`` and ``hsize`` values with ``htrans`` IDLE, as AHB-Lite
allows, so that the slave must take them in the address phase alone.

Cases, jobs and slots
---------------------

A run named ``+test=NAME`` reads the case of that name, whose files and flags
are described in *Test cases*. A file that is missing, a line that is not a
hex word of the stated width, or word counts that disagree with the job count
fail the run before it starts.

The bench sends each job as one slot: its 864 chips with ``fe_slot`` on chip
0, its 48 midamble beats with ``mid_first`` on beat 0 and its 44 decision
words with ``dec_first`` on word 0. In the runs without filler chips, 0 to 7
chips without ``fe_slot`` go ahead of chip 0, counted from the power-on
reset so that the measurement chips of slot s pass through word s mod 8 of
the eight-word sample FIFO (s + 2 in ``corners``); the measurement chips of a
slot all share one word, since they are 16 chips apart. Two runs send some
jobs more than once:

- In ``reset_core`` and ``reset_all`` a job with the reset-values flag is sent
  once for each reset point, and a core reset cuts every attempt but the last.
  The reset leaves the registers and the covariance in the same state each
  time, so every attempt has the job's expected taps.
- In ``reset_fe`` the dropped job is sent once for each reset point, and a
  front-end reset drops each attempt. A dropped slot leaves the covariance
  as it was, so the later jobs keep their expected taps.

The bench follows the joint detector's rules of *Antpitta-CHEST block
specification*, section Slot pairing:

.. list-table::
   :header-rows: 1

   * - Port
     - When the bench sends
   * - Samples of slot s
     - after the first midamble beat of slot s - 1 is accepted, so that a
       slot is stored while the previous one is processed; in ``reset_core``
       and ``reset_all`` also after the first update of slot s - 1; a slot
       that must overrun follows the previous slot's last chip at once
   * - Midamble of slot s
     - 40 core cycles after the last chip of slot s, once its configuration
       is written
   * - Decisions
     - as the ring accepts them, ahead of the tracker; in ``latency`` one word
       at a time
   * - Configuration of slot s
     - after the first midamble beat of slot s - 1 is accepted; only
       registers that change are written, and each write is read back
   * - ``CTRL.INIT``
     - with the configuration, after ``P0``, for a job with the init flag

After a core reset the bench takes the registers to be at their reset values
and writes ``P0`` = 0x0123 in the first ``hclk`` cycle. A job with the init
and reset-values flags whose ``P0`` is the reset value then relies on the
init that follows the reset and writes no ``CTRL.INIT``. An init replayed
after the reset would use 0x0123 and change every later tap.

Check groups
------------

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
   * - taps
     - every accepted tap beat, data and ``tap_last``, in order against the
       case; no beat outside a slot and none beyond the expected count
   * - ports
     - assertions: ``tap_valid`` stays high and ``tap_data`` and ``tap_last``
       stay stable until ``tap_ready``; the bench's own midamble and decision
       handshakes do the same; ``tap_valid``, ``dec_ready``, ``mid_ready``
       and ``done_irq`` are low during a core reset from its second edge.
       Checks: no unknown level on the handshake outputs; ``done_irq`` low
       while ``CTRL.IRQ_EN`` is 0; the reset levels of the ports with
       ``test_mode`` 1, which bypasses the reset synchronizers
   * - ahb
     - assertions: ``hreadyout`` high and ``hresp`` OKAY during ``hresetn``
       from its second edge; every NONSEQ transfer waits in its first
       data-phase cycle; ERROR takes two cycles, the first with ``hreadyout``
       low. Checks: a zero-wait OKAY outside a data phase, which covers IDLE
       and BUSY transfers; ``hrdata`` known at the end of a transfer; no
       transfer waits 400 cycles
   * - registers
     - read-back of every configuration write and the register tests of the
       ``regs`` and ``overrun`` runs
   * - resets
     - the checks around each reset, below
   * - flow
     - the case files; a slot's first midamble beat accepted only after the
       previous slot's last tap beat; ``SLOT_COUNT``, ``DROP_COUNT`` and an
       idle ``STATUS`` at the end; every reset point reached; the watchdogs

A run ends with ``BENCH FAIL`` when it exceeds 200,000 core cycles plus
60,000 per slot (100,000 more per slot in ``latency``), or when no midamble,
decision or tap transfer takes place for 200,000 core cycles.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Run
     - Slots
     - Stimulus
     - Checks beyond the groups
   * - ``workload``
     - 3
     - three cells, 16 codes, slots back to back, no stall
     - ``FIGURE slot_cycles``
   * - ``latency``
     - 1
     - each decision word 1,000 cycles after the previous update's last tap
       beat, ``tap_ready`` high
     - ``FIGURE update_latency_cycles`` over all 44 updates
   * - ``reset_core``
     - 20
     - 18 core resets alone, each in the traffic of a slot, swept over an
       AHB and a FIFO transfer, the last one 9 us long; chips flow during
       every reset
     - checks after a core reset, below; ``SAMPLE_DROP`` saturates at 255
   * - ``reset_fe``
     - 12
     - 10 front-end resets that drop a slot, swept over the FIFO transfer of
       the slot's first chip and over a chip in mid-slot; one front-end reset
       between slots
     - dropped slots answered with the midamble taps and counted; the slot
       after the reset between slots is complete
   * - ``reset_ahb``
     - 2
     - 18 AHB resets during the slots, swept over a register write and a
       register read
     - checks after ``hresetn``, below; the slots run on unchanged
   * - ``reset_all``
     - 18
     - the three resets together at 17 points of the ``reset_core`` sweep
     - checks after a core reset; ``SAMPLE_DROP`` 0 to 8 afterwards
   * - ``backpressure``
     - 3
     - random gaps on ``fe_valid``, ``mid_valid`` and ``dec_valid``; random
       ``tap_ready``; ``tap_ready`` low for 1,500 cycles across an update
       boundary and across a slot boundary; a decision word and a midamble
       beat without slot mark between slots; a midamble load restarted by a
       second ``mid_first`` after 20 beats
     - the next slot's midamble waits for the last beat
   * - ``overrun``
     - 4
     - the third slot arrives while both buffers are in use
     - ``DROP_COUNT`` 1; then short slots with no midamble: four fill the
       queue and leave ``STATUS.QUEUE_OVERFLOW`` clear, the fifth and the
       sixth are lost and each sets it, and it clears on write; a core reset
       returns the registers to their reset values
   * - ``cells``
     - 3
     - ``CELL_EN`` 0b101, 0b010 and 0b111, partial code masks, a cell with no
       code
     - only active vectors' taps leave
   * - ``regs``
     - 2
     - register accesses before and during the slots; an init command during
       slot 0; a ``dec_first`` on word 20 of slot 1; a decision word and a
       midamble beat without slot mark between the slots
     - register tests, below
   * - ``saturate``
     - 2
     - an idle cell with AR shift 0 and q = 0x4000; ``test_mode`` 1 for the
       first 100 ns of the power-on reset
     - its saturated diagonal shows in the taps of both slots; the reset
       levels hold in test mode
   * - ``corners``
     - 6
     - arithmetic limits of the reciprocal, innovation, gain and taps
     - taps only

Reset points
------------

A register transfer takes T ``hclk`` cycles from its address phase to its
response; the bench measures T on its first read (9 on the current design).

.. list-table::
   :header-rows: 1

   * - Point
     - Assertion of the reset
   * - AHB k, k = 0 to T - 1
     - 3 ns after the k-th ``hclk`` edge that follows the start of the
       address phase; in ``reset_core`` the transfer is in turn a write of
       ``CTRL.INIT``, a write of ``NOISE_VAR`` and a read of ``ID``; in
       ``reset_ahb`` each k is taken once with a write and once with a read
       of ``NOISE_VAR``
   * - FIFO f, f = 0 to 7
     - f core periods and 1 ns after the ``clk_fe`` edge that captures chip
       0 of the next slot
   * - Mid-slot f, f = 0 and 3
     - as FIFO f, on chip 432
   * - Long
     - as FIFO 0, held for 9 us

``reset_core`` and ``reset_all`` take the AHB and FIFO points in turn. Every
reset is held for 200 to 202 ns unless it is the long one.

After a core reset alone:

- a transfer still waiting three ``hclk`` periods after the assertion ends
  with ERROR, and a read of ``ID`` that ends OKAY returns ``ID``;
- at a FIFO point, a read issued while at least 100 ns of the reset remain
  ends with ERROR.

After a core reset, alone or with the others:

- in the first ``hclk`` cycle after the release a write of ``P0`` is issued,
  repeated while it ends with ERROR, and read back;
- 400 core cycles after the release ``ID``, ``CTRL``, ``STATUS``,
  ``IRQ_STATUS``, the configuration and both slot counts read their reset
  values, with ``P0`` as written;
- ``SAMPLE_DROP`` has grown by the chips sent while ``core_rst_n`` was low,
  within -3 and +4 chips for the synchronizers, and stops at 255; with
  ``fe_rst_n`` in the same reset it reads 0 to 8;
- from the first cycle after the release a decision word and a midamble beat
  without slot mark wait at the ports and must be discarded, and filler chips
  without ``fe_slot`` must be ignored; the next slot mark follows eight
  ``clk_fe`` cycles after the release;
- the next slot's taps match the case.

After ``hresetn`` alone, a write of ``NOISE_VAR`` in the first ``hclk``
cycle after the release must end OKAY, read back, and read the same 64
cycles later; a read cut by the reset that ends OKAY returns the register's
value. After ``fe_rst_n`` alone, ``SAMPLE_DROP`` reads 0.

Register tests
--------------

Before the first slot the ``regs`` run reads every register's reset value,
writes ones and zeros to each configuration register and reads back its
width, writes the read-only registers and addresses with no register, uses
``haddr[1:0]`` = 2 and 3, tries byte, halfword and doubleword transfers
(ERROR, no change), sends IDLE and BUSY transfers, a read in the data phase
of a write, ones to the write-one-to-clear bits, and an init command with no
slot running.

During the slots it reads ``STATUS.SLOT_ACTIVE``; checks that ``CTRL.INIT``
written during slot 0 reads 1 until slot 1 starts and is not cancelled by
writing 0; checks that ``IRQ_STATUS.SLOT_DONE`` is set 20 cycles after the
last tap beat of slot 0 with ``done_irq`` low, that ``done_irq`` follows
``CTRL.IRQ_EN`` and the clear, and that it rises within 16 cycles of slot 1's
last tap beat; and reads and clears ``STATUS.SEQ_ERROR``. Slot 1's new
``NOISE_VAR``, ``KALMAN_CFG`` and ``CELLn_Q`` are written during slot 0, so
its taps show that they take effect from the next slot.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
   * - ``slot_cycles``
     - ``workload``
     - the largest number of core cycles from the acceptance of a slot's
       first midamble beat to its last tap beat, over the run's slots
   * - ``update_latency_cycles``
     - ``latency``
     - the largest number of core cycles from the transfer of an update's
       decision word to its last tap beat, over the 44 updates; each word is
       sent 1,000 cycles after the previous update's last tap beat (the first
       after the 48th midamble beat), by which time the covariance passes of
       the previous update have ended

Not checked
===========

- The covariance contents, other than through the taps of later updates.
- Scan shift and capture, and ``scan_out``, which the scan shift
  simulation covers on the placed netlist; ``test_mode`` only during a
  reset, since with ``test_mode`` 1 the clock gates stay open and the
  registers that they load take data in every cycle. ``hburst`` and
  ``hprot`` values other than 0 and 0b0011.
- SEQ transfers and bursts; only single NONSEQ transfers and one pipelined
  pair.
- ``CTRL.INIT`` and ``STATUS.INIT_BUSY`` during the init that follows a
  core reset, and the cycle in which ``dec_ready`` and ``mid_ready`` rise
  after it.
- Slots that end early at the next ``fe_slot``, other than the short slots of
  the queue overflow, whose taps are not checked.
- The wrap of ``SLOT_COUNT`` and ``DROP_COUNT``, and ``LANES`` = 3.
- Timing: the bench is functional, with zero-delay models of the memories.

Running
=======

``tb/run_bench.sh`` builds the bench with Verilator in ``build/bench`` and
runs the twelve runs of the table, printing each run's last line, its
figures and the total time. Arguments name other runs as plusargs joined by
commas, such as ``test=reset_fe,seed=2``. ``RTL_DIR`` takes the sources from
another folder with its own file list, ``PERIOD_NS`` sets the core period,
and ``BUILD_FLAGS`` and ``RUN_FLAGS`` pass options to the tool and the runs.
``+verbose`` prints a trace line for each slot, reset and long stall, and
``+cases=DIR`` reads the cases from another folder.

``make xcheck`` runs the four-state check after reset and ``make
scan-shift`` the scan shift of the placed netlist, both in the team's
event-driven simulator; ``make xcheck-bad`` and ``make scan-shift-bad`` run
them on a broken copy, which must fail. ``make midamble-gap`` runs the
midamble gap sweep of both grades in the same simulator, and ``make
midamble-gap-bad`` its broken copy. ``make one-cell`` runs the bench on the
``one_cell`` case in that simulator. ``make fe-reset``, ``make init-again``
and ``make sample-drop`` run the directed tests of the front-end reset, the
init command and ``SAMPLE_DROP`` in both grades, also in that simulator.
``make one-cell-bad``, ``make fe-reset-bad``, ``make init-again-bad`` and
``make sample-drop-bad`` run the same test, in the 140 MHz part, on a broken
copy of the RTL that brings back one fault of release 1.4 each: ``w``
scaled with ``es`` in place of ``ew``, the slot cut in the cycle in which the
front-end reset is seen, ``init_done`` clearing ``CTRL.INIT``, and
``SAMPLE_DROP`` loaded in every cycle. ``make fe-reset-cut-bad`` runs the
front-end reset test on a copy that ends a slot cut by the front-end reset 6
cycles late. Each copy must fail, and its target also requires the test's
fail line and a failing trial or check line of that fault.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figure
     - Seconds
   * - ``workload``
     - pass
     - slot_cycles 36,983
     - 1.0
   * - ``latency``
     - pass
     - update_latency_cycles 991
     - 0.7
   * - ``reset_core``
     - pass
     -
     - 1.5
   * - ``reset_fe``
     - pass
     -
     - 1.0
   * - ``reset_ahb``
     - pass
     -
     - 0.6
   * - ``reset_all``
     - pass
     -
     - 1.2
   * - ``backpressure``
     - pass
     -
     - 1.0
   * - ``overrun``
     - pass
     -
     - 1.0
   * - ``cells``
     - pass
     -
     - 0.8
   * - ``regs``
     - pass
     -
     - 0.6
   * - ``saturate``
     - pass
     -
     - 0.6
   * - ``corners``
     - pass
     -
     - 1.4

All twelve runs take about 11.5 s in Verilator and 51 s in the team's
event-driven simulator, which compiles for each run. They give the same
verdicts and figures with every register and variable started random or all
ones, with core periods of 6.9, 10 and 20 ns, and in both simulators; the
reset, back-pressure, overrun and register runs also with seeds 1 to 9. A
broken expected tap, a moved ``tap_last``, a missing case file and a
malformed case line each fail the run, and so do a design that ignores
``fe_rst_n``, one that ignores ``hresetn`` after power-on, one that answers a
register write without a wait cycle, one that raises ``tap_valid`` during a
core reset, and one whose reset bypass holds the core out of reset in test
mode.

Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. A mutant survives when every run passes with it.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - seed 1
     - 28 of 30 caught
     - 15 of 20 caught
   * - seed 2
     - 28 of 30 caught (26 before the bench changes below)
     - 17 of 20 caught (15 before)

Four survivors of the second draw showed gaps in the bench, which now
catches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Gap
     - Caught by
   * - bit 40 of FIFO word 3 stuck at 0
     - without filler chips every measurement chip went through FIFO word 7
     - chips ahead of the slot mark, in ``overrun`` and ``corners``
   * - the test-mode reset bypass of ``core_rst_n`` stuck at 1
     - ``test_mode`` was never 1
     - the reset levels with ``test_mode`` 1, in ``saturate``
   * - the AHB request address loaded outside the address phase
     - the master held ``haddr`` after the address phase
     - other address and control values outside address phases, every run
   * - a lost slot still pushes a slot record
     - the overflow flag was read once, after several lost slots
     - the second lost slot after a clear, in ``overrun``

The other survivors change nothing that a port shows under the conditions of
the specification:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Draw
     - Mutant
     - Why no port shows it
   * - 1
     - ``word_last`` of the innovation unit takes the inverse of its next
       value
     - it is read two cycles after a tap word returns, and words return at
       most every other cycle, so the value is inverted back before it is
       read
   * - 1
     - the clock gate of FIFO word 7 always enabled
     - the word is loaded again at every ``clk_fe`` edge, but the core reads
       it within four core cycles (28.6 ns), before the next edge at
       32.6 ns; it costs power only, and would show with a core period above
       about 8.1 ns
   * - 1
     - bit 1 of lane 1's gain slot pointer inverted
     - with six active vectors lane 1 may run its gain passes as slots 2, 0,
       1; each slot keeps its vector and gain buffer, so the taps are the
       same and only move by up to 39 cycles, and the specification gives
       the schedule as rules and approximate cycle counts
   * - 1
     - the innovation register of the reciprocal loaded in every enabled
       cycle
     - the innovation of the antenna does not change from the start of its
       reciprocal to the end of the product, since the next innovation
       starts after the last tap write
   * - 1
     - read enable of sample macro 7 high while it is written
     - the macro's output changes only while its buffer is filled, when no
       read of it is pending, and its data is taken only two cycles after a
       read
   * - 1
     - the symbol request of the sequencer not reset
     - the clock runs through a reset of at least 200 ns, so the register
       takes the idle sequencer's 0 at the first edge, before the decision
       ring leaves reset
   * - 1
     - the active vectors of the innovation unit loaded in every cycle
     - they follow ``CELL_EN`` as latched at the slot's first midamble beat,
       which does not change while the unit runs
   * - 2
     - the read pipeline flag of covariance reader 0 not reset
     - as the symbol request: the lanes request nothing during a reset, and
       zeros fill the flag at the first edges
   * - 2
     - port B of covariance macro 2 clocked on the falling edge
     - the write lands half a cycle early at the same address; no matrix is
       read and written at one address in one cycle, so no read falls in
       that half cycle
   * - 2
     - the chip counter of the sample buffer not reset
     - it is loaded at every slot mark before it is used, and holds during
       the reset
   * - 2
     - the gain unit's tap memory grant ignores midamble writes
     - a tap update never meets a midamble load: ``mid_ready`` is low from
       the 48th beat until the slot's last update has ended
   * - 2
     - a chip register of the innovation unit loaded in the cycles without
       a returned word
     - it loads in the cycle before the word returns, with the same word
       index, and is read in the cycle after

Coverage
========

The saturation of the gain in the lanes, with a part of exactly -32768 and
the shift of ``w`` that such a part sets, is reached by the last slots of
``corners``, and the reset bypass of test mode by ``saturate``. Three points
are reached by no input and are excluded:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Why no input reaches it
   * - ``chest_gain``, the clamp of s at 2^28 - 1
     - s stays below 2^27: R << 5 is below 2^21 and each of the three t is
       at most 2^24
   * - ``chest_gain``, a tap memory request left waiting
     - the tap memory refuses the gain unit only during a midamble write,
       which never meets a tap update
   * - ``chest_seq``, the default of the state machine
     - no input leads to the three unused state codes

With these three excluded, the twelve runs together reach 99.9% of the
RTL's lines (1,429 of 1,431) and 99.7% of its branches (650 of 652) in the
sign-off run ``full_18``. The two lines and two branches left are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place
     - Why the bench does not reach it
   * - ``chest_regs``, an init command that arrives while the init serving
       an earlier one runs (two lines, one branch)
     - no run writes ``CTRL.INIT`` during a commanded init; ``make
       init-again`` does, in both grades
   * - ``chest_lane``, the shift of ``w`` where the largest part has the
       magnitude 2^15, is negative and ``rm`` is exactly 2^15 (one branch)
     - ``rm`` is 2^15 only where the variance's top 16 bits are all ones,
       which no case sets together with a gain of -32768; no test of the
       project reaches it

Four-state check after reset
============================

``tb/xcheck_tb.sv`` runs the RTL with the kit's cell and SRAM models in four
states, every register starting unknown. All inputs are driven to known
levels, and the three resets are low for 200 ns from the start. From the
second ``clk_fe`` edge on, at every edge of each clock, ``dec_ready``,
``mid_ready``, ``tap_valid``, ``tap_last``, ``hreadyout``, ``hresp``,
``done_irq`` and ``scan_out`` must be 0 or 1. After the resets the check
waits 3,000 core cycles for the initialization, writes and reads
``NOISE_VAR``, and ends 100 cycles later. An unknown level, a crash or a
missing summary line fails it. A copy of the RTL without the reset of
``hresp`` fails it with ``hresp`` unknown.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - the RTL before ``tap_last`` had a reset
     - fails: ``tap_last`` is unknown from power-on until the first tap beat;
       the other seven outputs are known at all 5,661 samples
   * - the RTL since ``tap_last`` has a reset
     - passes, 5,661 samples
   * - a copy without the reset of ``hresp``
     - fails, ``hresp`` unknown during ``hresetn``

The check leaves out the data outputs (``tap_data``, ``hrdata``), unknown
inputs, traffic other than one register write and read, and the netlists,
whose random and all-ones starts the sign-off gate-level runs cover.

Scan shift
==========

``tb/scan_shift_tb.sv`` runs the placed netlist, ``build/flow/placed.v``,
with the kit's cell and SRAM models and no timing, in shift mode:
``test_mode`` and ``scan_en`` at 1, the three clocks from one 40 ns clock in
phase, and the resets held high. It shifts a different pseudo-random stream
into each of the twelve chains for 2,200 cycles and finds, for each chain,
the delay at which ``scan_out`` repeats ``scan_in``; the delay plus one is
the chain's length, and every bit after the chain has filled must match. A
chain fails when no delay up to 1,100 cycles fits, when it is longer than
1,000, or when its length differs from the stitch report
(``scan_chains.txt``); the run fails when the chains do not hold every
flip-flop of the netlist. A copy of the netlist with the scan input of one
flip-flop tied low fails it on chain 8.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
   * - 0 to 7, 9 to 11
     - 908
   * - 8
     - 909
   * - all
     - 10,897, every flip-flop of the netlist

The routed netlist gives the same lengths. The shift leaves out capture
cycles, resets during the shift, timing on the chain links and the lockup
latches, which static timing covers in the ``shift`` mode, and the test
patterns themselves.

Midamble gap
============

The block specification (section Slot pairing) asks the joint detector to
send a slot's first midamble beat at least 16 ``clk_core`` cycles after the
``clk_fe`` edge that captures the slot's last chip. A beat that comes before
the slot's record is in the queue finds the queue empty, and the slot is
handled as dropped. ``tb/midamble_gap_tb.sv`` measures the least gap that
the design needs, in both grades, through the ports of ``chest`` with the
kit's cell and SRAM models.

Trials
------

Every trial resets the core and the front end, writes the registers of job 0
of the ``workload`` case and ``CTRL.INIT``, and waits until ``CTRL.INIT``
reads 0. It then sends job 0's 864 chips and, straight after them, job 1's.
The bench places ``clk_fe`` so that the edge that captures chip 863 of slot 0
(t_last) lies k/16 of a ``clk_core`` period after a ``clk_core`` edge, for
k = 0 to 15, and k = 0 is exact coincidence. The first midamble beat is
taken at the first ``clk_core`` edge at or after t_last + gap periods. The
other 47 beats and job 0's 44 decision words follow as the ports accept them,
with ``tap_ready`` high. Each trial checks that t_last fell where it was
placed, and that ``mid_ready`` was high at the edge of the first beat.

.. list-table::
   :header-rows: 1

   * - Gap
     - Checks
   * - the bound (``+bound``, 16 by default)
     - all 2,112 tap beats of the slot against the case's expected taps, then
       ``SLOT_COUNT`` 1, ``DROP_COUNT`` 0 and ``STATUS`` 0 once
       ``SLOT_ACTIVE`` has cleared
   * - below the bound, one gap at a time, down to three gaps below the first
       gap at which a phase fails
     - the first two updates (96 beats), since the pairing is decided at the
       first beat
   * - above the bound, if a phase fails at it, up to the first gap at which
       every phase passes
     - the first two updates

A trial whose taps are the expected ones has the slot paired with its own
samples. One whose taps are the midamble taps has the slot dropped. The
bench then lets the dropped slot end, reads the counters, and sends slot 1
with job 0's midamble and decisions 40 cycles after slot 1's last chip.
Slot 1 carries job 1's samples, so it gives job 0's expected taps exactly
when it takes slot 0's record. Each trial prints a ``GAP`` line with its
gap, phase and outcome, and each gap a line with its count of passing
phases. The run prints the least gap at which every phase passes and
``MIDAMBLE PASS`` when every phase passes at the bound. A phase that fails at
the bound, a trial that cannot be placed or classified, a case that cannot
be read, or a missing pass line fails ``make midamble-gap``. Below the bound
the outcomes are reported and do not fail the run.

Least gap
---------

The last chip enters the sample FIFO at the next ``clk_fe`` edge,
t_last + T_fe. Its Gray pointer passes three synchronizer stages, the core
captures the word a cycle later and the record enters the queue a cycle
after that. A first beat therefore finds the record when it is taken five
``clk_core`` cycles or more after the first ``clk_core`` edge that follows
t_last + T_fe. T_fe is 4.56 periods in the 140 MHz part and 5.21 in the fast
grade, which gives a least gap of 10 and 11 cycles at coincidence, and one
cycle less at the phases where t_last + T_fe falls early enough in a period
(k = 1 to 7 and k = 1 to 12). In RTL only the order of the edges matters,
so these two ranges and coincidence are all the cases there are, and the
sweep meets each of them in both grades.

RTL simulation shows no metastability. A synchronizer in silicon can resolve
a cycle late, and the Gray pointer is the one crossing on this path, so the
least gaps become 11 and 12 cycles and the margin at the bound of 16 is 5
cycles in the 140 MHz part and 4 in the fast grade.

Results
-------

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core``
     - At 16
     - Least gap, every phase
     - Phases passing one gap lower
   * - 140 MHz part (``base``)
     - 7.142 ns
     - pass, 16 of 16
     - 10 cycles (71.4 ns)
     - 7 of 16 at 9 (k = 1 to 7)
   * - fast grade (``fast``)
     - 6.25 ns
     - pass, 16 of 16
     - 11 cycles (68.75 ns)
     - 12 of 16 at 10 (k = 1 to 12)

Every failing trial, 57 in the 140 MHz part (gaps 9 to 6) and 52 in the fast
grade (gaps 10 to 7), had the same outcome. The slot was answered with its
midamble taps on all 44 updates and counted in ``DROP_COUNT``, ``STATUS``
stayed 0, and the next slot took the late record and so ran on the previous
slot's samples (``result=dropped``, ``next=previous_samples``). Nothing but
``DROP_COUNT`` shows this to software.

``make midamble-gap-bad`` runs the 140 MHz part on a copy of the RTL in which
the sequencer sees a new record 8 cycles late. Every phase is dropped at 16,
the least gap becomes 18, and the target requires a ``result=dropped`` line
at gap 16 and the fail line. Each grade takes about 50 s in the team's
event-driven simulator on one core, so ``make midamble-gap`` takes 106 s, or
about 50 s under ``make -j2``, and the broken copy 25 s. Verilator gives the
same lines for the fast grade.

The test leaves out metastability, clock jitter and skew between the clock
trees (the phase sweep covers any fixed skew), gaps between the slots of
the sample stream, other cases and configurations, and the rule that the
beat must come before the next slot's last chip.

Front-end reset, init command and SAMPLE_DROP
=============================================

Three directed tests hold the block to rules that the bench does not reach:
the slot pairing of the block specification across a front-end reset, the
``CTRL.INIT`` command of the interface written while an init runs, and a
read of ``SAMPLE_DROP`` while the front-end reset clears it. Each drives the
ports of ``chest`` with the kit's cell and SRAM models, in both grades (a
``-base`` or ``-fast`` suffix runs one), and every trial starts with a reset
of the core and the front end. A bench prints a line for each trial and a
pass or fail line. A failing trial, a trial that cannot be run (a time-out,
an ERROR response or a stimulus placed late), a case that cannot be read or
a missing pass line fails the target.

The front-end reset falls at points that avoid whole ``clk_fe`` periods,
where it would meet the edge, and ``clk_fe`` starts at an odd number of
femtoseconds, so that no clock or reset edge of the front end meets a
``clk_core`` or ``hclk`` edge.

Slot marks, last chips and cut slots
------------------------------------

``tb/fe_reset_tb.sv`` uses the ``workload`` case, with job 0's registers and
init written at the start of every trial. Job 0 answers slot P or X, job 2
slot A and job 1 slot B, so that each slot has midamble taps of its own.

.. list-table::
   :header-rows: 1

   * - Trials
     - Stimulus
     - Checks
   * - ``MARK``, reset 0.10, 0.40, 0.70, 1.05, 1.30 and 2.05 ``clk_fe``
       periods after the edge that takes A's mark
     - P's chips are sent with ``tap_ready`` low, and its midamble 16
       cycles after its last chip. A's mark comes 64 ``clk_fe`` cycles after
       P's last chip, and A's chips go on until ``fe_rst_n`` falls for
       200 ns. B's 864 chips start at the fourth ``clk_fe`` edge after the
       release. A's midamble is presented after B's chip 400, and B's
       follows it, no sooner than 16 cycles after B's last chip.
       ``tap_ready`` rises 16 cycles after that.
     - P is tracked, A dropped and B tracked, each on all 44 updates (job
       1's expected taps follow job 0 with nothing between). ``DROP_COUNT``
       reads 1 once A has sent its last beat, and at the end ``SLOT_COUNT``
       reads 3, ``DROP_COUNT`` 1 and ``STATUS`` 0.
   * - ``LAST_CHIP``, reset 0.15, 0.50, 0.85, 1.15, 1.40 and 3.05 periods
       after the edge that takes X's chip 863
     - X's 864 chips are sent with ``tap_ready`` high, and ``fe_rst_n``
       falls for 200 ns. X's midamble is taken at the first ``clk_core``
       edge 16 cycles or more after the release.
     - X is tracked on all 44 updates, and at the end ``SLOT_COUNT`` reads
       1, ``DROP_COUNT`` 0 and ``STATUS`` 0.
   * - ``CUT``, reset k/16 of a ``clk_core`` period after a ``clk_core``
       edge, k = 0 to 15, within 15 chips after A's chip 432
     - A's chips are sent with the tracker idle and ``tap_ready`` high,
       and ``fe_rst_n`` falls for 200 ns, about a quarter to three quarters of a
       ``clk_fe`` period after the edge that takes A's last chip (later as
       k grows). A's first midamble beat is taken at the first ``clk_core``
       edge 20 cycles or more after the fall (``+cut_bound``). X's 864
       chips start at the fourth ``clk_fe`` edge after the release, and its
       midamble follows 16 cycles after its last chip.
     - A is dropped and X tracked, each on all 44 updates. ``DROP_COUNT``
       reads 1 once A has sent its last beat, and at the end ``SLOT_COUNT``
       reads 2, ``DROP_COUNT`` 1 and ``STATUS`` 0.

A slot is tracked when every tap beat equals the case's expected taps, and
dropped when every beat is its own midamble taps. The last point of each
kind of trial lies well after the chip has crossed into ``clk_core``.

The ``CUT`` trials hold the design to the midamble bound of a slot that the
front-end reset ends, 20 cycles from the fall of ``fe_rst_n`` (block
specification, section Slot pairing). A is dropped whether or not its first
beat finds the record, since a beat that finds the queue empty also drops
the slot. A late record shows in X instead: X's first beat takes A's record,
X is answered as dropped and ``DROP_COUNT`` reads 2. At k = 0 the fall lies
1 fs after the ``clk_core`` edge. A trial whose first beat of A is not taken
at the planned edge cannot be run.

The core sees the fall at the second ``clk_core`` edge after it, the sample
buffer starts its drain of 12 cycles at the third, and A's record enters the
queue at the fifteenth. In RTL the phase of the fall changes none of this:
with ``+cut_bound=15`` every ``CUT`` trial passes in both grades, and with
14 every one fails with X dropped. A synchronizer that resolves late adds one
cycle, so the margin at 20 is 4 cycles. A copy with a drain of 15, or of 17
with the count widened to five bits, passes the ``CUT`` trials, and one of
18 fails them. A drain of 16 does not fit the four-bit count, which then
loads 0, so that the reset never ends the slot and X's mark cuts it.

Init command
------------

``tb/init_again_tb.sv`` uses the ``init_again`` case (*Test cases*, section
Directed init case). It first runs one command init alone and takes its
length as the cycles for which ``mid_ready`` is low (259 in both grades). A
trial writes every register of the case but ``P0``, starts the slot's chips,
writes ``P0`` = 0x1234 and ``CTRL`` = 0x1, and takes the ``clk_core`` edge at
which ``mid_ready`` falls as the start of that init. 20, 65, 110, 155 or 200
cycles later it writes ``P0`` = 0x9ABC and ``CTRL`` = 0x1. Both writes must
end before the first init does, or the trial cannot be run. The bench then
reads ``CTRL`` until ``INIT`` reads 0 and sends the slot's midamble and
decisions.

A trial passes when the first read after the second write returns
``INIT`` = 1, ``INIT`` reads 1 for at least one init length after the second
write of ``CTRL`` is issued, and all 2,112 tap beats equal job 0's. Its line
names the start point of the first update, job 0's (``p0_0x9abc``), job 1's
(``p0_0x1234``) or neither.

SAMPLE_DROP across the front-end reset
--------------------------------------

``tb/sample_drop_tb.sv`` sends 12 chips while ``core_rst_n`` is low,
releases the core reset and checks that ``SAMPLE_DROP`` reads 12. It then
reads ``SAMPLE_DROP`` 16 times back to back, one read every 10 ``hclk``
cycles, with ``fe_rst_n`` falling during the fifth read. The bits of the
count clear at slightly different times in silicon, which RTL simulation
cannot show, so the bench forces the front end's count register
(``u_sample_in.drop_gray``) to 8'b0000_1000 at the fall, bit 3 of 12's Gray
code cleared and bit 1 not yet, for one ``clk_core`` period and then to 0
until four ``clk_fe`` cycles after the release. The fall moves by half a
core period from trial to trial over one read and two steps more (38
phases in the 140 MHz part and 42 in the fast grade), so that the register
access of some read meets the core cycle in which the torn count reaches
the decode. Every read must return 12 or 0, 12 first and 0 last, and never
12 after a 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target, each grade
     - Trials
     - Time
     - Release 1.4's RTL
   * - ``fe-reset``
     - 28
     - 40 to 52 s
     - Fails in ten trials. Up to 1.30 periods after the mark, A is
       tracked from B's samples and B is answered as dropped. Up to 1.40
       periods after the last chip, X is answered as dropped. The ``CUT``
       trials pass, because that RTL cut the slot as soon as it saw the
       reset.
   * - ``init-again``
     - 5
     - 7 s
     - Fails in every trial. ``INIT`` reads 0 at the end of the first init,
       and the slot starts from 0x1234.
   * - ``sample-drop``
     - 38 or 42
     - 1 s
     - Fails. A read returns 15 in three phases (two in the fast grade).

On the RTL of this revision every trial of the three tests passes in both
grades. The broken copies fail as follows. The ``one_cell`` copy fails 1,344 of
1,408 tap checks. The front-end reset copy answers X as dropped in the
``LAST_CHIP`` trials up to 1.40 periods, but passes every ``MARK`` trial,
because a mark that arrives after the cut still opens slot A, which B's mark
then cuts, and every ``CUT`` trial, since it queues the record early. The
cut copy, with a drain of 18 cycles, fails all 16 ``CUT``
trials with A and X dropped and ``DROP_COUNT`` 2, and passes the ``MARK``
and ``LAST_CHIP`` trials. The init copy fails all five trials, each
starting from 0x1234, and the ``SAMPLE_DROP`` copy reads 15 in one phase
(phase 10). The ``one_cell``, init and ``SAMPLE_DROP`` copies take about 3, 8
and 1 s, and the two front-end reset copies 40 s and 23 to 30 s. ``make
-j2 fe-reset`` takes 45 to 58 s for both grades. These times were taken on
two cores of a machine loaded by other jobs.

The tests leave out metastability other than the one torn count, other
reset points, cases and configurations, resets of the core during these
trials, a backlog of more than one slot, and a slot cut by the front-end
reset while the tracker runs another. Without metastability the ``CUT``
trials see the record at the same edge in every phase, so their sweep
guards only against a cut that follows ``clk_fe``.

Covariance floor of B0
======================

The B0 bench is the A0 bench with a patch, ``eco/b0_bench.patch``, that
changes the bench, the case generator, the case description (*Test cases*)
and ``tb/run_bench.sh``. It applies after the RTL and model patch to the
patched copy of the sources in ``build/b0/src``, where the patched generator
writes the B0 cases from the patched model with fixed seeds. The committed
A0 files are not changed. The design description ``eco/chest_b0.json`` names
the RTL, the bench and the cases of that copy, and each of its runs adds
``+cases=build/b0/src/tests/cases``, because the sign-off runs start from the
project's root.

The bench keeps its twelve runs. Every A0 job of every case is kept, word for
word but for the job count, with ``FLOOR_EN`` low, so those slots check that
B0 gives A0's taps. Six runs append jobs with the floor set, described in
*Test cases*, section Covariance floor. The other six runs read the A0 cases
unchanged.

Bench changes
-------------

- A case holds up to 16 jobs.
- ``KALMAN_CFG`` has the width 0x001f0fff, so a write of all ones reads back
  ``FLOOR_K`` and ``FLOOR_EN`` with the shift fields, and bits 15 to 12 and
  31 to 21 read as zero. The reset value stays 0x888. The core reset that
  ends ``overrun`` follows slots with the floor set, so its check of the
  reset values also covers the floor fields.
- Before the first slot the ``regs`` run writes every k from 0 to 15 with
  ``FLOOR_EN`` alternating and reads each back, then the floor fields alone
  and the reserved bits alone.
- A configuration whose floor fields differ from those of the previous slot
  is written only after 22 updates of that slot have left the tap port. A
  floor that took effect before the next slot would change the remaining
  updates of the slot.
- The six runs with B0 jobs fail at the start when no job of their case sets
  ``FLOOR_EN``. The copy of the sources holds the A0 cases until the patched
  generator has run, and on them these runs would pass without testing the
  floor.

Runs with B0 jobs
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 14 62

   * - Run
     - Slots
     - k
     - What the B0 jobs add
   * - ``regs``
     - 5
     - 5, 4, off
     - changes of the floor in the middle of a slot, and ``FLOOR_EN`` low
       with ``FLOOR_K`` left at 4; the register tests above
   * - ``saturate``
     - 4
     - 0
     - the largest floor, 1.0, beside a diagonal held at 0xffff by
       saturation, and an init to 0.5, below the floor, which the first
       update must see unfloored
   * - ``corners``
     - 8
     - 15, 12
     - the smallest floors, on diagonal sums below 0 that are clamped and
       then raised to the floor
   * - ``overrun``
     - 7
     - 7, 6, 6
     - a slot dropped with a floor above the covariance that it leaves, and
       the core reset of the floor fields
   * - ``backpressure``
     - 4
     - 1
     - the floor under random stalls on every port
   * - ``cells``
     - 8
     - 2
     - the faded neighbor, below

Each B0 job makes claims that the generator checks against the model before
it writes the case: that the floor changes the job's taps, that a change of
the floor taken in the middle of the previous slot would show, that an init
or a dropped slot would differ if it were floored, and that a floor which
skipped the clamped sums, or judged a saturated sum by its low 16 bits,
would change the taps. The generator writes no case when a claim fails.

The faded neighbor
------------------

Jobs 3 to 7 of ``cells`` follow a neighbor cell through a fade. Cell 1 is at
-10 dB with AR shift 5 (fast fading), beside cells 0 and 2 at 0 and -6 dB
with AR shift 11, and the floor is at k = 2 throughout. For two slots its
channel is 30 dB weaker and ``CELL1_Q`` is 0, as software would set it from
the faded power. In the next slot the channel returns at full power with a
new fading state while ``CELL1_Q`` is still 0, and the slot after that has
the normal ``CELL1_Q``.

The generator runs the same five jobs through the model without the floor
and stops unless all of the following hold. After the fade every diagonal
of cell 1's two vectors is below the floor (at most 135, against 8,192 for
k = 2). The taps of the return slot differ with and without the floor. Their
error against the channel of the air model is lower with the floor. The
figures printed by ``make b0-cases`` are -1.6 dB with the floor and -1.1 dB
without, over cell 1's vectors in the return slot.

Checks of the B0 bench
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it runs and what must happen
   * - ``make b0-cases``
     - the patched generator in the copy, then
       ``gen_cases.py --prefix-of tests/cases``, which fails unless the A0
       jobs of every B0 case equal the committed A0 case
   * - ``make b0-bench``
     - the twelve runs on the patched RTL through the copy's
       ``tb/run_bench.sh``, one line for each run, failing on any miss
   * - ``make b0-bench-bad``
     - the same runs on A0's RTL: the six runs with B0 jobs must fail and
       the six others pass; then ``cells`` on the committed A0 case must
       fail for want of a floor job
   * - ``make b0-cases-bad``
     - the generator with a model whose floor is removed must stop on a
       claim, and the prefix check must fail on an A0 case with one tap word
       changed
   * - ``make ci-b0``
     - the four targets above, each run whatever the others give

Results of B0
-------------

``make ci-b0`` passed. Its ``b0-bench`` step passed all twelve runs on the
patched RTL with A0's figures (``slot_cycles`` 37,026,
``update_latency_cycles`` 991), in 29.6 s on two cores shared with other
jobs. Its ``b0-bench-bad`` step failed the six runs with B0 jobs on A0's RTL
and passed the six others. Each of the six fails in the registers group,
since ``KALMAN_CFG`` reads back without the floor fields, and in the taps
group from the first slot in which the floor binds. ``ci-b0`` took 4.6
minutes when it had to build both benches.

The sign-off run of ``chest_b0`` with ``--only
design,bench,coverage,mutants`` passed all four groups, on a copy of
``build/b0/src`` with the same patches and cases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14 items, 12 runs
   * - bench
     - 17 of 17 items, ``bench_slot_cycles`` 37,026
   * - coverage
     - lines 100% (1,403 of 1,403), branches 100% (626 of 626), with the
       three exclusions of A0
   * - mutants, all modules
     - 28 of 30 caught, 1 more proved equivalent
   * - mutants, control logic
     - 15 of 20 caught, 1 more proved equivalent

The draw is that of A0's seed 1, with the same verdicts, since it follows
each expression's own text and none of its 50 mutants falls in the floor
logic. The seven survivors are those of A0's first draw, in code that B0
does not change, and the reasons in section Mutants hold for them. No
draw with another seed was run.

To test the floor logic itself, copies of the patched RTL with one fault
each were run by hand on the six runs with B0 jobs (the first on
``workload``). Every one failed at least one run:

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Fault
     - Runs that fail
   * - the lanes' enable stuck at 1 (``wr_below_floor``)
     - ``workload``
   * - the lanes take ``FLOOR_K`` and ``FLOOR_EN`` from the registers, not
       from the slot's latched copy
     - all six
   * - the floor also on off-diagonal entries
     - all six
   * - the diagonal found on 3 of the 4 address bits of row and column
     - all six
   * - floor value 0x4000 >> k
     - all six
   * - floor mask one bit wider (twice the floor taken as the threshold)
     - all six
   * - floor value from bits 2 to 0 of k
     - ``corners``
   * - floor mask from k with bit 0 cleared
     - ``backpressure``, ``overrun``, ``regs``
   * - bit 15 of the diagonal left out of the comparison
     - ``backpressure``, ``cells``, ``saturate``
   * - the sequencer's ``FLOOR_K`` never loaded
     - all but ``saturate`` (k = 0)
   * - ``FLOOR_K`` written from bits 18 to 15
     - all but ``saturate``

Not checked in B0
-----------------

- k = 3, 8 to 11, 13 and 14 in a slot; they are only written and read back.
- The floor in the reset runs: a core reset in a slot with the floor set,
  and the init after a core reset whose registers held a floor before it.
- The covariance contents, other than through the taps of later updates,
  as in A0.
- A fault in the floor logic other than those of the table, and a mutant
  draw with another seed.
- The gate-level runs and the netlists of B0.

The 160 MHz grade
=================

The fast grade has the 140 MHz part's RTL, so its testbench, cases, mutants
and coverage are those above. Sign-off runs them again from
``design_fast.json``, which drives ``clk_core`` at 6.25 ns
(``+period_ns=6.25``). In the whole run
``fast_2`` all twelve runs pass, with 37,026 slot cycles and an update
latency of 991 cycles; 28 of 30 mutants and 15 of 20 control mutants are
caught, as for A0; line and branch coverage are 100%; and the gate-level
runs pass on the fast grade's synthesized and routed netlists. The
four-state check, the scan shift through the twelve chains of its final
netlist and the equivalence proof of its placed netlist run under ``make
GRADE=fast``.
