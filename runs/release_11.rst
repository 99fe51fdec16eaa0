=======================================================
Release 1.1: clock gating of the enabled register banks
=======================================================

Release 1.0 spent 51.4 of its 99.99 mW in the registers and 20.8 mW in the
clock tree. Of its 3,766 registers with an enable in the RTL, 2,615 took
``clk_core``, ``hclk`` or ``clk_fe`` directly, so each was clocked every
cycle and held by a multiplexer in front of D. Release 1.1 gates those banks
with clock gates that synthesis infers, without a change of RTL or function.

Power split of release 1.0
==========================

``make power-split`` on sign-off's per-instance power table of ``full_11``
(release 1.0's A0, workload, typical corner) and route 4's final netlist.
Clock tree is every cell on the clock networks from the ports to the
register and SRAM clock pins, clock gates included. Register power is each
flip-flop's own internal power (clock pin and data together, which the table
does not split) and the switching of its output. The charging of the
register clock pins is switching power of the clock buffers and counts under
the clock tree.

.. list-table:: Release 1.0 (``full_11``), mW
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock tree (37 wrapper gates 0.105)
     - 2,089
     - 9.696
     - 11.065
     - 0.001
     - 20.763
   * - Registers
     - 11,246
     - 47.527
     - 3.825
     - 0.008
     - 51.360
   * - SRAMs
     - 16
     - 10.795
     - 0.071
     - 0.002
     - 10.867
   * - Other logic
     - 222,268
     - 5.555
     - 11.438
     - 0.009
     - 17.002
   * - Total
     - 235,619
     - 73.572
     - 26.399
     - 0.021
     - 99.992

Combinational cells carry synthesis names, so only registers and clock
gates can be given by unit. The enabled registers of release 1.0's synthesis
netlist, by unit and clock (``make enable-census``), are:

.. list-table:: Enabled registers of release 1.0
   :header-rows: 1

   * - Unit
     - Clock
     - Enabled
     - On the free clock
     - Behind a wrapper gate
     - Register power (mW)
   * - remodulator
     - ``clk_core``
     - 692
     - 692
     - 0
     - 3.53
   * - tap memory interface
     - ``clk_core``
     - 409
     - 409
     - 0
     - 2.79
   * - register file
     - ``clk_core``
     - 305
     - 305
     - 0
     - 2.02
   * - sequencer
     - ``clk_core``
     - 264
     - 264
     - 0
     - 2.17
   * - sample buffer
     - ``clk_core``
     - 263
     - 263
     - 0
     - 3.56
   * - decision ring
     - ``clk_core``
     - 222
     - 222
     - 0
     - 1.56
   * - covariance memory interface
     - ``clk_core``
     - 153
     - 153
     - 0
     - 5.46
   * - lanes 0 and 1
     - ``clk_core``
     - 710
     - 108
     - 602
     - 27.47
   * - AHB front end
     - ``hclk``
     - 81
     - 81
     - 0
     - 0.31
   * - gain unit, innovation unit
     - ``clk_core``
     - 603
     - 54
     - 549
     - 2.00
   * - core samples (``u_core.sample``)
     - ``clk_core``
     - 48
     - 48
     - 0
     - 0.22
   * - sample FIFO, sample input
     - ``clk_core``, ``clk_fe``
     - 16
     - 16
     - 0
     - 0.24
   * - Total
     -
     - 3,766
     - 2,615
     - 1,151
     - 51.36 (all registers)

Trial synthesis
===============

With ``set_clock_gating`` (at least 8 and at most 64 registers behind one
gate, none behind a wrapper's gate), synthesis first gated only 178 bits
with 23 gates and reported 470 bits "with a late or untimed enable". Trials
with the register policy left free, with the exception list left out and
with other gate options gave the same 23 gates, while the core alone (reset
from a port) gated 3,164 bits. The difference was the reset constraints: the
``set_max_delay`` bound on ``core_rst_n`` and ``fe_rst_n`` is a timing
exception, and it reaches almost every enable through the reset
synchronizers' clear-to-output arcs. Synthesis keeps the multiplexer of an
enable that such a path reaches. Synthesis therefore reads the two resets as
inputs timed at the start of their clock's cycle (a branch of the functional
constraints that only synthesis takes), with the three resets named as
reset inputs. The sign-off and layout constraints keep the bound. The gated
enables are single-clock paths, and a reset assertion reaches a gate's latch
only while the registers behind it are held in reset or carry no value that
the reset must keep.

The register policy that the sign-off RTL check needs did not stop the
gating, so the banks are gated by synthesis, and the RTL stays as frozen.

.. list-table:: Trial and final synthesis of A0
   :header-rows: 1

   * - Synthesis
     - Inferred gates
     - Bits gated
     - Cells
   * - Release 1.0
     - 0
     - 0
     - 67,030
   * - Gating, sign-off reset bound
     - 23
     - 178
     - 66,935
   * - Gating, resets timed as inputs
     - 307
     - 2,292
     - 62,147
   * - Release 1.1, status counts excepted
     - 305
     - 2,276
     - 62,233

The library's fanout limit of 8 holds the banks to 4 to 8 registers. B0's
synthesis first gated ``u_regs.slot_count`` where A0 gated
``u_regs.drop_count``, which would have stopped the cone transfer, so both
counts are on the exception list. The list (``constraints/clock_gating_exceptions.txt``)
also names the synchronizer stages, the reset synchronizers, the Gray
pointers, the Gray drop count and the toggles that cross clocks,
``KALMAN_CFG`` and its slot copy with B0's floor fields, and the lanes'
write-back registers. Of the 2,615 enabled registers on free clocks, 339
keep their multiplexers: the excepted registers and the sets that synthesis
did not gate (its note counts 279 bits in small sets), among them all 54 of
the gain and innovation units.

Layout
======

The figures of this section are those of the final A0 layout (commit
2b107ad, whole run ``full_14``); the first layout of release 1.1
(``full_13``) gave the figures in brackets. After placement the inferred
gates' enables have 1.719 ns of slack at the slow corner (``placed: clock
gate enables``; 1.219), the wrappers' 3.185 ns, so no bank needed an
exception for timing. After the tree the core's registers sit at 2.258 ns
(2.205; 2.172 in release 1.0), with the SRAM lead between 1.085 and
1.104 ns and the wide rule on the SRAM trees as before. ``make gate-report``
finds each inferred gate within a median of 53 um (90th percentile 101 um,
largest 278 um) of its farthest register (54, 99 and 251 um), and the worst
fast-corner hold between registers of two different inferred gates is
+0.131 ns (``u_regs.cell_q[0][15]`` to ``u_core.u_seq.q[15]``; +0.104).

The stitch keeps the registers of one inferred gate together in a chain,
since they share one leaf. The twelve chains hold 935 to 938 flip-flops.
Delay cells on shift-only paths fell from 285 to 164 (``make delay-cells``):

.. list-table:: Delay cells by endpoint group
   :header-rows: 1

   * - Group
     - Release 1.0
     - First layout of 1.1 (``full_13``)
     - Final layout of 1.1 (``full_14``)
   * - SRAM address, data and control inputs
     - 178
     - 126
     - 359
   * - Crossing paths held to 0.5 ns
     - 266
     - 288
     - 286
   * - Shift-only paths
     - 285
     - 179
     - 164
   * - Input ports to registers
     - 164
     - 226
     - 220
   * - Registers to output ports
     - 68
     - 68
     - 68
   * - Between registers of one clock (clock gate enables included)
     - 30
     - 68
     - 13
   * - Asynchronous reset pins
     - 4
     - 1
     - 1
   * - Total
     - 995
     - 956
     - 1,111

In the final layout the tree stage's hold repair put 144 delay cells on the
B-port address and data inputs of covariance SRAM 2 alone (96 data, 48
address), three in a row on most of them. Sign-off's extraction leaves
those pins +0.65 ns or more of hold slack at the fast corner and +1.8 ns at
the slow one (``u_core.u_covmem.b_wdata[2][10]`` to ``B_DIN[10]``: three
delay cells of 0.73 and 1.68 ns, against the SRAM's hold time of 0.379 and
0.992 ns; read with a script of the worst-paths report's settings), so two
of the three cells were not needed. The stage's estimate that asked for them
was not traced; the delay cells of the whole layout cost 17,776 um2.

The floorplan placed the pins by place_pins until release 1.0, and a new
netlist moved them: the first layout of release 1.1 failed the footprint
check on 662 items. The floorplan now places every signal pin from
``flow/pin_plan.csv``, release 1.0's pin order file, and ``make footprint``
passes for A0 and B0 against release 1.0's views. Outline, macros and power
grid come from the same scripts as in release 1.0.

The B0 ECO first stopped on lane 0's diagonal flag: every leaf of the
covariance gate's tree held eight registers (776 registers in 97 leaves), and
the frozen tree takes no buffer. A split of that leaf in A0's tree moved the
lane's multiplier paths from +0.29 to -0.96 ns after routing, so it was taken
back. B0's patch now clocks ``cp_wr_diag`` from the free clock with the
covariance gate's enable (``cp_start | cp_busy``), which loads it on exactly
the edges on which ``cp_wr_data`` loads, and the flag joins a ``clk_core``
leaf.

The first B0 run (``full_b0_2``) failed three checks. The bench ran B0's
cases from before the patch's change, since ``make b0-cases`` had not been
run on the new copy of the sources (``make signoff`` runs it). One leaf of
``clk_core`` drove nine loads: the ECO counted only the clock pins of
registers on a leaf, not the clock gate and diode beside them, and now
counts every load. Setup missed by 0.019 ns from the sequencer's new
``FLOOR_K`` copy through the floor compare to the covariance memory's write
data (+0.29 ns in the stage's own extraction, which reads 12% less wire
capacitance). The new flip-flops had joined the nearest leaf, 0.2 ns later
than the capturing registers' leaves. They now join, among the leaves with
room within 100 um of the nearest, the one that the clock reaches first at
the slow corner. More repair rounds with every gain taken gained nothing,
so they were taken back.

That layout broke the slew limit on five mask pins of covariance SRAM 3
(0.493 ns against 0.476 at the typical corner), on a tie net of 1,168 um
that also holds the resets of a sample buffer register and two lane
registers (1,160 um in A0, where the same pins passed).
The repairs leave constant nets alone and the stage's timer does not time
them. A step that gave the SRAM pins of every tie net longer than 1,000 um
a tie cell of their own beside the macro (28 nets, 28 cells) was tried in
the ECO: its detailed route ended with 16 spacing violations, so it was
taken back and the slew miss stays open. The lasting fix belongs in A0,
where the scan stitch's tie cells would serve the SRAM pins apart from the
registers.

Tie cells for the SRAM pins
===========================

The scan stitch had grouped each tie cell's loads by the centre of their
instance, eight to a cell in bands of four rows. An SRAM's centre lies some
100 um from its pins, so its mask pins joined registers far from them, and
a group could also run on from the end of one band to the start of the
next. The stitch now places every load by its pin, gives each SRAM's
constant pins tie cells of their own (eight pins to a cell, in order along
the pin edge, the cell placed just outside the edge nearest to them), and
ends a register group at a band change or 100 um along the band. A0 was
rebuilt from the stitch on (commit 2b107ad): 1,963 tie cells, 408 of them
beside SRAM pins, whose nets run at most 203 um routed. Three register tie
nets still run 511 to 1,484 um, since the timing-driven placement after the
stitch moves registers away from their tie cell; they hold only reset pins
of registers without a reset, whose slew is within the limits. The worst
slew at any pin is now 0.22 ns at the typical corner (limit 0.476), at an
SRAM data input.

A0's whole run ``full_14`` ends in SIGNOFF PASS. B0 was made again by the
unchanged ECO on this layout (192 cells added, 64 moved) and its whole run
``full_b0_4`` ends in SIGNOFF PASS, with setup at +0.158 ns where
``full_b0_3`` had +0.009 ns. Both runs recorded their figures.

Sign-off
========

``full_12`` failed only ``rtl`` and ``equiv``: 2,132 and 2,276 registers'
next states differed, all of them behind inferred gates, whose ``SCE`` the
scan swap ties to ``test_mode`` while the RTL and the synthesis netlist have
no such input. ``[[inserted]]`` now holds ``clockgate*/SCE`` at 0 beside
``scan_en``, and both checks passed (``--only rtl,equiv``). ``full_13`` is
the recorded whole run of this layout.

.. list-table:: A0, release 1.0 (``full_11``), the first layout of release 1.1 (``full_13``) and its final one (``full_14``)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ``full_13``
     - ``full_14``
   * - Power, workload, typical corner
     - 99.99 mW
     - 87.20 mW
     - 86.95 mW
   * - Clock tree
     - 20.76 mW
     - 18.14 mW (342 gates 0.86)
     - 17.95 mW (342 gates 0.86)
   * - Registers
     - 51.36 mW
     - 40.30 mW
     - 40.11 mW
   * - Other logic
     - 17.00 mW
     - 17.87 mW
     - 18.01 mW
   * - SRAMs
     - 10.87 mW
     - 10.90 mW
     - 10.89 mW
   * - Synthesized cells
     - 67,030
     - 62,233
     - 62,233
   * - Placed cell area
     - 1,396,375 um2
     - 1,356,605 um2
     - 1,371,680 um2
   * - Clock gates, wrapper and inferred
     - 37 and 0
     - 37 and 305
     - 37 and 305
   * - Setup ``func``: slow, typical, fast
     - +0.330, +2.021, +2.715 ns
     - +0.119, +1.902, +2.704 ns
     - +0.133, +2.014, +2.775 ns
   * - Setup ``shift``: slow, typical, fast
     - +16.424, +17.746, +18.532 ns
     - +15.998, +17.511, +18.386 ns
     - +16.732, +17.918, +18.624 ns
   * - Hold, both modes: slow, typical, fast
     - +0.352, +0.144, +0.045 ns
     - +0.256, +0.182, +0.076 ns
     - +0.399, +0.199, +0.067 ns
   * - Static IR drop, worst rail
     - 0.16%
     - 0.20% (2.37 mV)
     - 0.21% (2.49 mV)

The worst setup path of ``full_14`` is inside the sample buffer, from
``pair_data[3][23]`` to ``rd_data[23]`` (+0.133 ns; ``full_13``'s was the
sample buffer's write data into SRAM 1, release 1.0's a lane datapath). In
``full_13``'s layout the lanes' multiplier paths stayed within 0.3 ns of the
clock at the router's stage; in ``full_14``'s the router's stage read
-0.591 ns, which the ECO stage's repair took to +0.400 ns. The register
power fell by 11.3 mW (11.1 in ``full_13``): the remodulator from 3.53 to 0.26 mW, the tap memory
interface from 2.79 to 0.90, the register file from 2.02 to 0.51, the
decision ring from 1.56 to 0.57.

B0's whole run ``full_b0_3`` (commit 00a9dee's layout) passed 30 checks
and failed two: ``electrical`` on the five SRAM mask pins above, and
``record``, since ``runs/signoff.csv`` kept release 1.0's B0 figures until
a passing B0 run recorded new ones. ``full_b0_4``, on the final A0 layout,
ends in SIGNOFF PASS with 31 checks and recorded its figures.

.. list-table:: B0, release 1.0 (``full_b0_1``) and release 1.1 (``full_b0_3``, then ``full_b0_4``)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ``full_b0_3``
     - ``full_b0_4``
   * - Power, workload, typical corner
     - 100.11 mW
     - 87.28 mW (clock tree 18.19, registers 40.34)
     - 87.09 mW (clock tree 18.00, registers 40.16)
   * - Synthesized cells
     - 67,129
     - 62,249
     - 62,249
   * - ECO cells added and moved (250 and 300)
     - 207 and 31
     - 191 and 58
     - 192 and 64
   * - Setup ``func``: slow, typical, fast
     - +0.301, +2.017, +2.713 ns
     - +0.009, +1.960, +2.747 ns
     - +0.158, +1.989, +2.763 ns
   * - Setup ``shift``: slow, typical, fast
     - 
     - +15.997, +17.510, +18.385 ns
     - +16.748, +17.928, +18.629 ns
   * - Hold, both modes: slow, typical, fast
     - +0.325, +0.122, +0.026 ns
     - +0.254, +0.183, +0.077 ns
     - +0.399, +0.192, +0.064 ns
   * - Slew at SRAM pins, typical and fast corners
     - within the limits
     - five mask pins of covariance SRAM 3 over (0.493 and 0.447 ns)
     - within the limits (worst 0.220 and 0.161 ns)
   * - Whole run
     - SIGNOFF PASS
     - SIGNOFF FAIL, 30 passed
     - SIGNOFF PASS, 31 passed

Both revisions' equivalence jobs end in EQUIVALENT and the broken copy in
INCONCLUSIVE, not EQUIVALENT, as before; the frozen check and its broken
copy, the scan shift of both revisions (chains of 935 to 938 and 936 to 946
flip-flops) and the footprint check with its broken copies pass on the
final layouts.

The kit's antenna deck, made stricter at run time so that a diode counts on
a layer only once the net joins it there (``make antenna-strict``), was run
on the final GDS of both revisions; it is seen to fail on a generated
inverter whose input is a 400 um strip without a diode
(``make antenna-strict-bad``).

Release runs
============

Release 1.1 is commit e6a0f07. A fresh clone of that commit beside the
project's other folders, with ``build/`` a link to an empty folder, ran
``make signoff`` (eight pinned threads for every layout stage, the
default, as in the runs above) and ended with exit code 0 after 40 min. A
first clean run of the same commit, cloned into a folder outside the
project's, passed the same way, but there the lock check had no locked
copy to compare and printed not applicable; the figures below are those of
the second run.

The run rebuilt A0 from the RTL and B0 from the patch and the A0 layout
just built. Both final DEFs are byte for byte those of ``full_14`` and
``full_b0_4``, so the layouts repeat exactly from committed files.

.. list-table::
   :header-rows: 1

   * - Step
     - A0
     - B0
   * - ``signoff run ... --release``
     - ``SIGNOFF PASS chest: 31 passed; not applicable: frozen, levels,
       faults``
     - ``SIGNOFF PASS chest_b0: 32 passed; not applicable: levels, faults``
   * - Lock (the locked limits copied unchanged)
     - 3 of 3
     - 2 of 2
   * - Committed views against the built ones (``rebuilt``)
     - 5 of 5
     - 5 of 5
   * - Record (figures against ``runs/signoff.csv``)
     - 17 of 17
     - 17 of 17
   * - Goals
     - 5 of 5 (slot, latency, die area, ``power_mw`` 86.95 of 92,
       ``synth_cells`` 62,233 of 63,500)
     - 6 of 6 (also ``cells_added`` 192 of 250, ``cells_moved`` 64 of
       300, ``power_mw`` 87.09 of 92)
   * - Setup, ``func``: slow, typical, fast (ns)
     - +0.133, +2.014, +2.775
     - +0.158, +1.989, +2.763
   * - Hold, both modes: slow, typical, fast (ns)
     - +0.399, +0.199, +0.067
     - +0.399, +0.192, +0.064
   * - Frozen items against the A0 layout
     - not applicable
     - 8 of 8 (the clock tree allows the 12 new flip-flops, as listed)
   * - Scan shift through the final netlist
     - ``SCAN PASS``, 11,240 flip-flops
     - ``SCAN PASS``, 11,252 flip-flops
   * - Four-state check after reset (RTL)
     - ``XCHECK 5661 samples, 0 with an unknown control output``
     -
   * - Floorplan and scan check
     - ``check_floorplan: all checks pass``
     -
   * - Footprint against release 1.0's views, and its two broken copies
     - ``footprint: PASS``; both copies fail
     - ``footprint: PASS``
   * - Equivalence tool, patched RTL to B0's synthesis, and that to the
       routed netlist
     -
     - both ``EQUIVALENT (exit 0)``
   * - The same second job on a netlist with one ECO gate changed
     -
     - not passed: 73 points differ, ends undecided (exit 2), as the rule
       asks
   * - Frozen check on a copy with a moved macro
     -
     - fails (``u_core.u_covmem.u_ram2.u_macro moved``)

Beside the release runs, on the final GDS of the working build (whose DEFs
equal the release run's):

* The kit's extra DRC rules (``make drc-extra``, 862 rules, five cores):
  0 markers on A0 and on B0, 35 and 36 min.
* The strict antenna deck (``make antenna-strict``): 0 markers on A0 and on
  B0; its broken input is reported (``make antenna-strict-bad``).

Not run: the kit's density rules (the layout has no metal fill).

Not done or open: the gain and innovation units' 54 enabled registers on
free clocks stay ungated; the
power figure is the same single workload as release 1.0's, without glitch
power; the equivalence tool's proof holds ``test_mode`` at 0, so shift mode
rests on the scan shift simulation of both revisions; the tree stage's
surplus hold cells on covariance SRAM 2's inputs (above) stay in the
layout.
