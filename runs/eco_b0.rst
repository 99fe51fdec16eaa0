===========================================
ECO B0: the covariance floor on A0's layout
===========================================

This record is of the base-layer ECO of releases 1.0 and 1.1, which adds,
moves and resizes cells; their commits build it. From release 1.2 on, B0 is
a metal-only change on A0's spare cells, recorded in the run record of
release 1.2 (*Release 1.2: spare cells in A0, and B0 as a metal-only
change*). ``flow/eco_b0.tcl`` now holds that ECO.

The B0 stepping adds the covariance floor (``FLOOR_K`` and ``FLOOR_EN`` in
``KALMAN_CFG``, their slot copies in the sequencer, and the floor on each
lane's write of a diagonal entry, behind the lane's ``cp_wr_data`` register)
to A0's routed layout. Macros, pins, the power grid and the clock tree stay
as A0 has them, and at most 250 cells may be added and 300 moved.

Method
======

The patched RTL is synthesized with A0's synthesis script and constraints
(``make b0-synth``). Gate and net names of the two syntheses differ, and
their structure differs far beyond the change, so ``scripts/eco_cones.py``
compares nets by function. Each net of A0's netlist, of B0's netlist and of
the layout's netlist takes a signature under 65,536 patterns on the
registers, latches, clock gates, macros and input ports, whose names match
in all three. A quarter of the patterns is uniform. The others hold each
cut point mostly low, mostly high, or leaning one way by its name, so that
the floor (an enable, a diagonal entry and a small value at once) holds in
about one pattern in a hundred instead of one in several thousand. An input
of a register or macro is changed where its signature differs from A0's,
or where its fan-in reaches a new register and an exact proof (z3, cut
points as free inputs) shows a difference.

The floor changes the write data of the crossbar in front of all six
covariance macros. Copying those cones would cost over 400 gates, so the
script moves loads instead. For each old register output in the fan-in of
a changed input, it looks for nets of B0's netlist near that output which
differ from it in few patterns (the floored bit, in either polarity). Where
the layout's logic behind the output, with its loads reading such a net,
gives B0's value at every sink behind it, those loads move to the new net
and the old crossbar stays. A load stays on the old net where any sink
behind it would differ (the scan data pin of the next flip-flop, for one).
Every sink behind a moved load is proved with the moved pins reading the
new logic.

The new nets and the remaining changed inputs are built from B0's cones down
to nets that the layout already has with the same function and support.
Where a new value equals an old net wherever some select is low, a
multiplexer in front of the old net replaces the copy. A select that is
rare can fit the patterns by chance, so the 16 cheapest candidates are
proved together and the cheapest that holds is taken. Every reused net,
shared net, multiplexer and moved load is proved, and what fails a proof is
left out of the next plan.

Diagonal flag
-------------

In the first version of the patch the lane decoded a diagonal entry from
its write address (``cp_wr_addr[7:4] == cp_wr_addr[3:0]``), which put the
compare and the below-floor reduction, seven gates, between the address
registers and the crossbar. The lane now carries the flag in a register
(``cp_wr_diag``) beside ``cp_wr_data``, clocked by ``cov_clk`` and loaded
from ``c_diag[7]`` in the same block, so that the compare is gone from the
write path. The two agree whenever ``cp_wr_ce`` is high:

* ``c_valid[1]`` and ``c_diag[1]`` are loaded on the same edge, ``c_valid``
  from ``cp_rd_valid`` and ``c_diag[1]`` from ``cp_received``, which counts
  the accepted reads. Both shift on every edge of the pass, since
  ``cov_clk`` runs from ``cp_start`` until the edge that follows the last
  write (``cp_busy`` falls on it).
* ``cp_wr_ce`` is loaded from ``c_valid[7]`` on the edge that loads
  ``cp_wr_diag`` from ``c_diag[7]``, and ``cp_wr_addr`` then steps to the
  same entry number as ``cp_received`` had at the read, because both start
  a pass at entry 0 (``cp_wr_addr`` from 255) and count 256 entries.

The lane has no simulation-only block, so no assertion was added there. The
B0 bench's floor runs write diagonal entries and pass on the patched RTL.

Placement
---------

The ECO stage (``flow/eco_b0.tcl``) reads A0's final database and applies
the plan. The median of the cells that share each new cell's nets, the
placement of the first version, put lane 0's floor logic near the core's
centre, about 560 um from the crossbar, and sign-off missed setup by
0.557 ns. Each new gate now starts at the centroid of the old registers
that it reads through new gates (the lane's ``cp_wr_data``), and each new
flip-flop whose loads are placed so goes to their mean (``cp_wr_diag``).
The floor decode and the new configuration registers, which read no old
register, go to the mean of their loads, working back from the lanes, and
each new inverter goes beside its driver. A place over a macro goes to the
channel edge above or below it. Every old cell stays locked during
legalization.

Two placements were tried on the way. With the new flip-flops beside their
data source (``c_diag[7]``, 420 um from lane 0's ``cp_wr_data``) and the
decode at the median, the decode settled in a write-back band about 430 um
from both lanes, and the stage read -3.96 to -4.17 ns on the path from
``u_seq.floor_k`` through the decode to ``b_wdata``. Both were runs on the
older route 4 database (below).

New flip-flops join the nearest clock leaf with fewer than eight loads and
the chain of the nearest flip-flop of the same clock. A delay cell
(``sg13g2_dlygate4sd1_1``) goes in front of the scan data pin of the new
flip-flop and of the one behind it, since sign-off read hold on the bare
hop from ``u_seq.floor_k[0]`` to ``u_seq.slot_start`` 0.12 ns below the
stage, at -0.003 ns at the fast corner. A tie net of the start is dont_touch,
so the mark is lifted while the new registers' reset pins join it.

Routed repair
-------------

A0's routed repair holds 0.1 ns of hold in hand and also pads the ends that
meet that margin narrowly. On A0's own route 4 database that padding put
129 to 135 buffers on A0's register and scan paths in every B0 run, so the
B0 stage repairs hold only where an end misses the margin. The setting
lives with the tools (see the tools README), and setup repair is as A0's.

Start
=====

The ECO starts from A0's route 4 database after its hold margin was taken
into its ECO stage (ECO stage setup +0.518 ns, hold +0.116 ns), the layout
that ``make`` builds in ``build/flow``: ``ECO_START`` defaults to
``build/flow/final.odb``, and ``a0_flow`` in ``signoff/chest_b0.toml`` to
``build/flow``. The first runs of this record were given a copy of that
layout in another folder (``build/a0_route4``, byte for byte the same DEF,
GDS, netlists and chain report); the stage rerun from ``build/flow`` on four
threads gave a DEF equal byte for byte to the one from the copy. The
placement tries were made on an older route 4 database, where the stage
also added about 900 hold buffers, and are not signed off.

Results
=======

The cone transfer (``cones.log``) took one plan, with 248 proved matches,
multiplexers and moves and none left unproved:

.. code-block:: text

   cones: 101 inputs changed, 12 new registers, 148 new gates (23 in front
     of old inputs), 192 old loads moved to new nets

The diagonal flag leaves 36 fewer gates to copy than the address compare
(184 before).

.. list-table::
   :header-rows: 1

   * - Figure (``eco b0:`` lines of ``eco_b0.log``)
     - Value
     - Limit
   * - Cells added
     - 207 (148 gates, 12 flip-flops and 24 delay cells from the patch, 23
       repair buffers)
     - 250
   * - Cells removed
     - 74
     -
   * - Cells resized
     - 19
     -
   * - Cells moved
     - 31
     - 300
   * - Nets rerouted by the patch
     - 115
     -

The twelve flip-flops joined chain 4 (7, now 944 long), chain 5 (4, now
952) and chain 9 (1, now 926). Routing ended with 0 violations and 0
antenna violations.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup worst slack (ns)
     - Hold worst slack (ns)
   * - A0 route 4, ECO stage
     - +0.518
     - +0.116
   * - First B0 patch, sign-off slow corner (older route 4)
     - -0.557
     - +0.341
   * - B0 after the patch's routing and slew repair (``eco_b0.log``)
     - -0.701
     - +0.116
   * - B0 ECO stage (``final:`` line of ``eco_b0.log``)
     - +0.518
     - +0.116
   * - B0 sign-off, slow corner (``build/b0/signoff_slack_2``)
     - +0.301
     - +0.325
   * - B0 sign-off, typical corner
     - +2.017
     - +0.122
   * - B0 sign-off, fast corner
     - +2.713
     - +0.026

The sign-off rows are of functional mode. In shift mode setup is +16.4 ns
or more and hold is within 0.1 ps of functional mode. The worst setup path
at sign-off is A0's (``u_samplebuf.read_en`` to ``u_ram0`` ``A_MEN``), and
the worst hold path is also A0's (``g_lane[1].c_p[36]`` to
``u_covmem.rd_data[70]`` ``SCD``). The floor's worst path now starts at the
sequencer's floor setting:

.. code-block:: text

   slack max setup 0.388293 u_core.u_covmem.b_wdata[0][14]$_DFF_P_/D
     u_core.u_seq.floor_k[3]$_DFFE_PP0P_/Q

A run before the delay cells (``build/b0/signoff_slack_1``) read the same
setup and failed hold at the fast corner:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.002862 ns (at least 0),
     u_core.u_seq.floor_k[0]$_DFFE_PP0P_/Q to
     u_core.u_seq.slot_start$_DFF_PP0_/SCD; 1 of 23443 endpoints miss

Equivalence
===========

The equivalence check compares the routed B0 netlist with a reference
written from the patched RTL. The first version guided the checker with B0's
synthesis stages alone, whose netlist differs from the layout's in
structure throughout, and the proof stayed undecided with 7,103 compare
points open in the stages' chain. With A0's stages ahead of B0's, A0's
chain settled all but the 101 changed points, and B0's stages were refused
because both name the same middle netlists. A job that gave both, B0's in
a copy under names of their own, with a budget of 2,400 s, stayed
undecided at 1,847 s: the chain of A0's stages again left the 101 changed
points open (the write data of the covariance macros, 421 gates over 58
inputs and registers, among them), which shows that the checker did not
take B0's renamed stages, and it then found no relation between the
registers (8,138 of the reference's registers unknown).

The proof is now a chain of two jobs (``make b0-equivalence``, see the tools
README), each of which the checker decides on its own:

1. The patched RTL against B0's synthesis netlist, guided by B0's stages,
   as A0's proof of its placed netlist is guided by A0's.
2. B0's synthesis netlist against the routed B0 netlist, with no hints. The
   cone transfer matched every net of the layout that it kept or reused to
   a net of B0's synthesis by function and proved each match, so the two
   netlists share the registers' names and most of their structure.

.. code-block:: text

   first proof (rtl)      EQUIVALENT; boxes, compared at their pins
                          alone: 16
   second proof (layout)  EQUIVALENT; instances dropped: 0 in the golden,
                          153450 in the candidate; cells of the candidate
                          that only load a net let off: 294

Both hold ``scan_en`` at 0 and start from the three resets; the dropped
instances are the layout's fill and tap cells, and the 294 cells that only
load a net are the input diodes. Each job took about a minute on four
threads. ``make b0-equivalence-bad`` gives the second job a copy of the
routed netlist in which the first NOR gate of the ECO is a NAND, and the
job must not pass it. A trace from reset to a differing point needs a
register write and then a slot, deeper than the job searches, so the job
names the points that differ and ends undecided; the make rule asks for
both.

Checks
======

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - B0 bench on the patched RTL
     - ``make b0-src``, ``make ci-b0 CPUS=10-11``
     - passes: 12 of 12 bench runs pass, and the generator, prefix and A0 RTL checks fail as they should
   * - Lint of the patched RTL
     - ``verilator --lint-only`` with the bench's options, and ``-Wall`` on
       the RTL alone
     - no error; ``-Wall`` warns of nothing on the new lines (28 width
       warnings of A0's lines in ``chest_lane.sv``)
   * - Cone transfer, every match proved
     - ``make b0-cones``
     - passes (plan 1, 0 not proved)
   * - ECO stage
     - ``make b0-eco CPUS=8-10 THREADS=3``
     - runs to the end, setup +0.518 ns and hold +0.116 ns at the stage
   * - GDS
     - ``make b0-gds``
     - ``gds merge: 65 cells, 950542 instances in chest``
   * - Equivalence of the B0 netlist with the patched RTL, one job with
       both hint ladders (first version)
     - ``make b0-equivalence CPUS=11-13 THREADS=3``
     - fails: undecided (exit 2) after 1,847 s of the 2,400 s budget; not a pass
   * - Equivalence of the B0 netlist with the patched RTL, two jobs
     - ``make b0-equivalence CPUS=8-14 THREADS=4``
     - passes: both jobs ``EQUIVALENT (exit 0)``
   * - The second job on a netlist with one ECO gate changed, which must
       fail
     - ``make b0-equivalence-bad CPUS=8-14 THREADS=4``
     - fails as it should: 96 points differ (``u_covmem.b_wdata[1][0]``
       first); no trace from reset within the 300 s budget, so the job ends
       undecided (exit 2), which is not a pass
   * - Scan shift at the new chain lengths
     - ``make b0-scan-shift``
     - ``SCAN PASS``, 11,252 flip-flops on the chains and in the netlist
   * - Macros and supply shapes against the start
     - ``make b0-frozen``
     - passes (16 macros, 29,118 VDD and 30,868 VSS shapes equal)
   * - The same check on a copy with one macro moved, which must fail
     - ``make b0-frozen-bad``
     - fails as it should (``u_core.u_covmem.u_ram2.u_macro moved``)
   * - Sign-off slack
     - ``signoff run ... --only slack``
     - passes (42 of 42)
   * - Sign-off frozen items, equivalence, goals, slack, electrical and
       clocks
     - ``signoff run ... --only frozen,equiv,goals,slack,electrical,clocks``
     - fails on goals only: frozen 8 of 8, equiv 6 of 6, slack 42 of 42, electrical 19 of 19 and clocks 22 of 22 pass, and goals passes ``cells_added`` (207 of 250) and ``cells_moved`` (31 of 300) but cannot judge the bench and size goals, whose checks were not in the run

Whole sign-off runs
===================

``signoff run signoff/chest_b0.toml --record`` (``full_b0_1``, at commit
b261b10 with the B0 layout above) and the release run of release 1.0 (commit
16e34d6, from an empty build folder, *Release 1.0: both revisions from an
empty build*) both end in SIGNOFF PASS:

.. code-block:: text

   full_b0_1    SIGNOFF PASS chest_b0: 31 passed; not applicable: levels, faults, record
   release 1.0  SIGNOFF PASS chest_b0: 32 passed; not applicable: levels, faults

Both read setup +0.301, +2.017 and +2.713 ns and hold +0.325, +0.122 and
+0.026 ns at the slow, typical and fast corners of functional mode; frozen
8 of 8, goals 5 of 5 (``cells_added`` 207, ``cells_moved`` 31), equivalence
6 of 6 (11,252 registers), DRC 0 markers on sign-off's 590 rules, LVS clean,
IR drop 0.16%, power 100.11 mW. ``full_b0_1`` wrote B0's figures to
``runs/signoff.csv``; the release run's record check compared them, 17 of
17. The B0 bench (twelve runs), coverage (1,404 of 1,404 lines, 626 of 626
branches) and mutants (28 of 30, 15 of 20 control) ran on the patched copy
in both runs. CI runs the B0 model, cases, bench and their broken copies
(``make ci-b0``) on every stop.

Open
====

* The kit's extra DRC rules passed with 0 markers on B0's GDS (*Route 4:
  input diodes, the SRAM clock lead and the tie cells*); its density rules
  were not run.
* The new flip-flops were not placed in the write-back bands (0 of 12); the
  floor's gates sit at the ``cp_wr_data`` registers that they read, which
  are in the bands, and the new configuration registers and the diagonal
  flags at their loads.
