=======================================================
Release 1.4: B0 of the 160 MHz grade, by metal only
=======================================================

``chest_fast_b0`` is the covariance floor of release 1.2's B0, made on the
fast grade's released A0 (``fast_2``) by a change of the metal and via masks
alone, on ``fast_2``'s 2,090 spare cells. A0 and B0 at 140 MHz and the fast
grade's A0 are unchanged. This record follows the midamble gap test, which
came first, the census and sites on ``fast_2``, the ECO and its timing, and
the release run.

Midamble gap
============

The specification asks the joint detector to send a slot's first midamble
beat at least 16 ``clk_core`` cycles after the ``clk_fe`` edge that captures
the slot's last chip. ``make midamble-gap`` (``tb/midamble_gap_tb.sv``)
sends it at the first ``clk_core`` edge at or after that edge plus the gap,
in 16 phases of ``clk_fe`` against ``clk_core``, on the RTL of both grades,
and checks the whole slot's taps against the model's at the bound. Both
grades pass at 16 in every phase, so the bound needs no correction.

.. list-table:: Phases of 16 in which the slot is paired with its own samples
   :header-rows: 1

   * - Gap (cycles)
     - 140 MHz part (7.142 ns)
     - 160 MHz grade (6.25 ns)
   * - 16 to 12
     - 16
     - 16
   * - 11
     - 16
     - 16
   * - 10
     - 16
     - 12
   * - 9
     - 7
     - 0
   * - 8 and less
     - 0
     - 0

The least gap is 10 cycles (71.4 ns) in the 140 MHz part and 11 (68.75 ns)
in the fast grade, at the worst phase. Below it every failing trial had one
outcome: the slot was handled as dropped (its updates answered with the
midamble taps, ``DROP_COUNT`` 1, ``STATUS`` 0), and the next slot was paired
with the late record, that is, with the previous slot's samples. A copy of
the RTL whose slot records reach the sequencer 8 cycles late fails every
phase at 16 (``make midamble-gap-bad``). The simulation shows no
synchronizer metastability, which can add one cycle, so the margin at 16 is
5 cycles in the 140 MHz part and 4 in the fast grade. Both runs take about
50 s each and run in CI.

Census and sites on fast_2
==========================

The ECO scripts of release 1.2 run with the grade as a make variable
(``make GRADE=fast``, folder ``build/fast_b0``). The patch in ``eco/``
applied unchanged to the fast grade's sources, since they are A0's, and the
patched RTL was synthesized at 6.25 ns. The cone census, taken again on
``fast_2``, found 101 changed inputs, 12 new registers and 179 new gates
(139 on ``full_17``), mapped onto the spare types as 262 gates (190 on
``full_17``).

.. list-table:: Census on ``fast_2`` (262 gates), mapped for delay with ``a21oi_1``
   :header-rows: 1

   * - Cell
     - Lane 0
     - Lane 1
     - Register file
     - Sequencer
     - No group
   * - ``inv_1``
     - 13
     - 11
     - 0
     - 14
     - 0
   * - ``nand2_1``
     - 17
     - 28
     - 25
     - 5
     - 18
   * - ``nor2_1``
     - 11
     - 15
     - 0
     - 17
     - 0
   * - ``a21oi_1``
     - 23
     - 19
     - 5
     - 10
     - 0
   * - ``mux2_1``
     - 16
     - 15
     - 0
     - 0
     - 0
   * - ``sdfrbp_1``
     - 1
     - 1
     - 5
     - 5
     - 0

``make GRADE=fast b0-sites-record`` holds each floor site against twice this
census. Every site holds its group's need of every type, but eight site and
type pairs hold less than twice, and the 18 NAND gates of no group, which
stand in front of the crossbar's write-back registers, have no floor site
(the ECO takes them from the crossbar sites and the grid). The sites of
``fast_2`` were sized for the 140 MHz census, and twice the census is no
limit of the released A0, so this is recorded and not a miss.

.. list-table:: Floor sites under twice the census on ``fast_2``
   :header-rows: 1

   * - Site
     - Cell
     - Need
     - Holds
   * - lane 0
     - ``inv_1``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``mux2_1``
     - 13, 17, 11, 23, 16
     - 20, 20, 20, 40, 30
   * - lane 1
     - ``inv_1``, ``nand2_1``
     - 11, 28
     - 20, 28
   * - slot copy
     - ``nor2_1``
     - 17
     - 24

No lane site lacks a type that its cones need, so no function was remapped.

Slack of the changed inputs before the mapping
----------------------------------------------

``make GRADE=fast b0-floor-slack-start`` times ``fast_2`` with sign-off's
slow-corner parasitics (run ``fast_2``) at every input that B0 changes. The
floor's own paths, from the real half of the lanes' write data, have
+3.424 ns. The write-back registers of the crossbar have far less on their
other paths: +0.727 ns (SRAM 0) and +0.773 ns (SRAM 1) from the init
command's entry counter, +1.015 and +1.127 ns (SRAMs 4 and 5) from the
lanes' read-macro selects, and +1.55 ns for SRAMs 2 and 3. B0 puts spare
gates in front of those registers, so these paths carry the change too.

The ECO
=======

``make GRADE=fast b0-eco`` runs release 1.2's three stages on ``fast_2``'s
final layout (``flow/eco_b0.tcl``, ``flow/route_held.tcl`` with
``scripts/def_splice.py``, ``flow/eco_b0_check.tcl``). The settings that
the fast grade adds are make variables of ``eco/b0_layout.mk``, unset for
the 140 MHz part, whose B0 rebuilt ``full_b0_6``'s final DEF byte for byte
with the new script:

* ``B0_DRIVER_BUFFER_UM = 250``: a weak gate that drives a long new net
  takes a spare buffer up to 250 um away (120 um at 140 MHz).
* ``B0_ROUTE_FIXES = eco/chest_fast_b0_route_fixes.txt``: one gate placed
  beside the driver of the crossbar select that it reads, four spare diodes
  on new nets that the held route left over the antenna limit, and ten A0
  nets routed again around a pin that the router could not reach without a
  short.

.. list-table:: Spares used on ``fast_2``
   :header-rows: 1

   * - Cell
     - Used
     - Median distance from where the cell would sit (um)
     - Farthest (um)
   * - ``sdfrbp_1``
     - 12
     - 26.7
     - 51.1
   * - ``inv_1``
     - 38
     - 46.3
     - 503.2
   * - ``nand2_1``
     - 93
     - 22.7
     - 307.3
   * - ``nor2_1``
     - 43
     - 12.7
     - 170.5
   * - ``a21oi_1``
     - 57
     - 13.7
     - 409.2
   * - ``mux2_1``
     - 31
     - 77.2
     - 200.4
   * - ``buf_2``, beside drivers of old nets that gained loads (46) and on
       long new nets
     - 75
     -
     -
   * - ``antennanp``, on listed nets (10.7 to 318.5 um from the load)
     - 4
     -
     -

In all 353 of the 2,090 spares are used (243 in B0 at 140 MHz). 173 old
loads were lifted onto A0's buffer chains and 69 moved. The held route
routed 595 nets (537 with wire, 58 kept their driver alone, such as tie
nets whose spares were used) with every other net held, with no router or
antenna violation: 122,744 um of wire (Metal2 13,618, Metal3 30,626,
Metal4 24,542, Metal5 53,958) and 6,903 vias. The masks that change are
Metal1 to Metal5 and their vias; TopMetal1 and TopMetal2 are ``fast_2``'s.
No cell is added, moved, removed or resized.

Timing of B0
============

Every variant below was built from the same census and mapping and timed
at the ECO's check stage, with the flow's nominal extraction at the slow
corner. Trials ran with 7 or 8 router threads; the released layout was
built with 8, as ``make`` builds it, and rebuilt byte for byte.

.. list-table:: Setup at the check stage (worst and total), by variant
   :header-rows: 1

   * - Variant
     - Threads
     - Worst (ns)
     - Total (ns)
     - Held route
   * - Release 1.2's settings as they are
     - 8
     - -1.455
     - -3.47
     - 1 short, 3 antenna violations
   * - Gates let go from their site where their neighbours lie over 250 um
       away, the 18 gates of no group first
     - 8
     - -4.901
     - -15.40
     - 1 short, 4 antenna violations
   * - The same over 400 um
     - 7
     - -4.556
     - -15.87
     - 1 short
   * - No lift of moved loads onto A0's buffer chains
     - 7
     - -1.546
     - -10.48
     - clean
   * - No lift, and gates let go over 250 um
     - 7
     - -2.101
     - -49.31
     - clean
   * - A buffer beside a weak driver up to 250 um away (120 at 140 MHz)
     - 7
     - -1.434
     - -3.71
     - 1 short, 4 antenna violations
   * - The same with four spare diodes and A0 nets routed again around the
       short
     - 8
     - -0.965
     - -2.84
     - clean
   * - The same, gates reading an old net under 1.0 ns (or 1.5 ns) of slack
       placed beside its driver
     - 7
     - -1.469 (-4.309)
     - -3.64 (-34.49)
     - 1 short, antenna violations
   * - The same with lane 1's gate ``eco_b0_spare_166`` beside the crossbar
       select ``_006699_`` that it reads
     - 8
     - -0.642
     - -2.15
     - clean
   * - Also its neighbours 127, 150 and 191 beside their selects (each set
       of three or four tried)
     - 7, 8
     - -0.924 to -1.659
     - -2.59 to -4.58
     - clean
   * - Gate 166 beside its select, without rerouting ``net4715``
       (released)
     - 8
     - -0.676
     - -2.30
     - clean

The first variant's worst paths show the cause. The lane gates that combine
the crossbar's write select with the floored data are held to the lanes'
site at the north end of the covariance column (y of about 1,334 um), while
the selects come from the crossbar beside SRAMs 2 and 3 (y of about 884 um)
and the write-back registers of SRAMs 0 and 1 stand at y of about 381 um.
A weak spare gate at the site drove the 450 um back (2.5 ns). Letting gates
leave their sites took the crossbar's spares from the 18 gates in front of
the write-back registers, which then went to grid groups 300 um west, so
every site rule was worse. A buffer beside the weak drivers and the select
gate beside its driver gave the best layout. Rerouting the lanes' multiplier
operands around the short cost their paths 0.65 ns, so they are held, and
rerouting ``net4715`` put its driver at 325 fF against the limit of 300,
so it is held too.

The remaining paths run from the init command's entry counter and busy flag
through the crossbar's select, a lane gate at the lanes' site, a spare
buffer and a NAND gate at the crossbar into the chains of A0 buffers that
lead to the write-back registers of SRAMs 0 and 1. They had +0.73 to
+0.9 ns on ``fast_2`` and gain two gates, a buffer and 450 um. On
``full_17`` at 140 MHz the write-back registers of SRAMs 0 and 1 had
+1.27 and +1.26 ns before the ECO (``make b0-floor-slack-start`` with that
run's parasitics), about 0.5 ns more, and release 1.2's B0 met them. Closing them needs spare buffers and gates beside
SRAMs 0 and 1, which ``fast_2`` lacks, or a new A0.

Sign-off
--------

The whole sign-off run ``fast_b0_2`` of the released layout ends in SIGNOFF
OPEN: every check passes but ``slack``, whose setup item in ``func`` at the
slow corner fails by -1.232 ns on 8 of 23,920 endpoints (-4.871 ns in all)
and stands on the pending list. Sign-off reads 0.56 ns more than the check
stage on these long nets. Its slow corner takes 1.12 times the nominal
extracted capacitance, which the check stage does not. The earlier run ``fast_b0_1``, of the layout that
also rerouted ``net4715``, read -1.170 ns and failed ``electrical`` at
325.2 fF.

``fast_b0_2`` passes 30 checks: the patched testbench's twelve runs at
6.25 ns (37,026 slot cycles, update latency 991 cycles), the gate-level
runs, mutants (28 of 30, control 15 of 20), coverage (100% of lines and
branches), the RTL and layout equivalence, crossings, frozen items (base
layers, clock tree, ports, pins, pin order, outline, TopMetal1 and
TopMetal2 against ``fast_2``), the goals (``cells_added`` and
``cells_moved`` 0), DRC, LVS, antenna, IR drop (0.13%, 1.60 mV), the
electrical limits, and hold (+0.090 ns, shift mode at the fast corner).
Sign-off counts 607 nets rerouted. ``make GRADE=fast b0-floor-slack``
reads the floor's own paths, from the real half of the lanes' write data
and the diagonal flags, at +0.219 ns (+3.424 ns on ``fast_2`` before the
change), against the +0.57 ns that the plan expected; its own timing of the
worst changed input (-1.348 ns) is not sign-off's.

.. list-table:: Before and after, slow corner setup and fast corner hold
   :header-rows: 1

   * - Figure
     - ``fast_2``
     - ``fast_b0_2``
   * - Setup, ``func``, slow
     - +0.376 ns
     - -1.232 ns
   * - Write-back registers of SRAMs 0 and 1 (changed inputs)
     - +0.727 ns
     - -1.232 ns
   * - Floor paths
     - +3.424 ns
     - +0.219 ns
   * - Hold, both modes, fast
     - +0.090 ns
     - +0.090 ns
   * - Power at the workload, typical corner
     - 99.53 mW
     - 99.98 mW

Power rises by 0.45 mW: the 353 spares that switch and the longer
wiring. The project's checks on the fast B0 pass with their broken copies:
the two equivalence jobs (the copy with a NOR gate turned into a NAND
names 73 points that differ), scan shift through the twelve chains (950 to
954 flip-flops), the four-state check of the patched RTL, the frozen check
(a copy with covariance SRAM 2 moved fails), the copy with one spare moved
that fails sign-off's ``base_layers``, and the footprint of
``views/fast_b0`` against release 1.0's B0 views.

The fast A0's two worst paths are not part of the change. The core reset's
recovery at the grid spare flip-flop ``spare_grid4_sdfrbp_1_1`` reads
+0.385 ns in ``fast_b0_2`` (+0.376 ns in ``fast_2``): the reset tree and the
grid spares are untouched, and B0's flip-flops come from the floor sites.
The sample buffer's ``write_macro`` into the sample SRAMs' ``A_MEN`` is
neither a changed net nor a changed input. One net of the sample buffer,
``read_pending[0]``, was routed again around the short, on another path,
and a timing of the ``A_MEN`` paths with each run's slow-corner
parasitics, outside sign-off's settings, gives +0.468 ns for B0 against
+0.440 ns for ``fast_2``.

Outside the release run, the kit's extra DRC rules (``make
drc-extra-fast-b0``, 2,604 s on six cores) pass on the fast B0's GDS, and
the stricter antenna deck (``make antenna-strict-fast-b0``) reports 0
markers in 31 rules.

Not run or not judged: the density rules, and ``test_mode`` at 1 in the
equivalence proofs. The midamble test sees no synchronizer metastability.

Release run
===========

Release 1.4 is commit f65df4a. A fresh clone of it beside the project's
other folders, with an empty build folder, ran ``make signoff`` for 6,515 s.

.. list-table::
   :header-rows: 1

   * - Part
     - ``--release`` run
     - Final DEF
   * - ``chest``
     - SIGNOFF PASS, 31 passed
     - ``full_17``'s (50338dd1...)
   * - ``chest_b0``
     - SIGNOFF PASS, 32 passed
     - ``full_b0_6``'s (538203a9...)
   * - ``chest_fast``
     - SIGNOFF PASS, 31 passed
     - ``fast_2``'s (a6da005c...)
   * - ``chest_fast_b0``
     - SIGNOFF FAIL, 31 passed, ``slack`` failed (-1.232 ns)
     - ``fast_b0_2``'s (8aaee824...)

A release run allows nothing open, so the fast B0's pending item fails it
there, and ``make signoff`` exited non-zero for that alone. Every project
check passed: scan shift, four-state checks (with the broken copies), clock
reports, floorplan checks, footprints of all four view sets, the B0
equivalence jobs of both grades (the broken copies named the differing
points and failed), the frozen and base-layer copies, the site check and
its raised census at 140 MHz, the site record and both floor slack
reports of the fast B0, and the comparison of the three released DEFs,
each of whose broken copies failed on its own DEF alone. CI passed from a
fresh clone with an empty HOME at f65df4a in 913 s.

