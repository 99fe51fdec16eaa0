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
patched RTL was synthesized at 6.25 ns.

The first census on ``fast_2`` found 101 changed inputs, 12 new registers
and 179 new gates (139 on ``full_17``), mapped as 262 gates. It copied the
whole write cones of bits 4, 12 and 14 of the covariance crossbar, for all
six SRAMs, onto spares at the lanes' site, selects included, where every
other bit kept A0's crossbar logic and moved only its readers of the
lane's write word onto the floored word. The cause lay in ``fast_2``'s
repair: it drives those bits of the lanes' write registers through a pair
of inverters, and a scan data pin hangs on the pair, so the census, which
walked through buffers alone, found the first inverter as the only load
and kept it for the scan chain; the other lane's loads of that bit then
gave the crossbar the wrong function and were dropped too. ``full_17`` has
buffers there.

With ``B0_CONES_INVERTERS = 1`` (the fast grade's make setting), the
census walks through such an inverter pair to the logic loads behind it,
where every one of them takes the register's own polarity; the scan data
pin stays on A0's net. The census then finds 101 changed inputs, 12 new
registers and 139 new gates (30 of them in front of old inputs) with 192
old loads moved, as on ``full_17``, mapped as 181 gates, none of them
without a group. Unset, the census is that of release 1.2: the 140 MHz
part's census file is byte for byte the same with the new script.

.. list-table:: Census on ``fast_2`` (181 gates), mapped for delay with ``a21oi_1``
   :header-rows: 1

   * - Cell
     - Lane 0
     - Lane 1
     - Register file
     - Sequencer
   * - ``inv_1``
     - 4
     - 8
     - 0
     - 7
   * - ``nand2_1``
     - 6
     - 14
     - 25
     - 16
   * - ``nor2_1``
     - 7
     - 10
     - 0
     - 19
   * - ``a21oi_1``
     - 13
     - 12
     - 5
     - 4
   * - ``mux2_1``
     - 15
     - 16
     - 0
     - 0
   * - ``sdfrbp_1``
     - 1
     - 1
     - 5
     - 5

``make GRADE=fast b0-sites-record`` holds each floor site against twice this
census. Every site holds its group's need of every type, and three site and
type pairs hold less than twice (the first census had eight, and 18 gates
of no group). The sites of ``fast_2`` were sized for the 140 MHz census,
and twice the census is no limit of the released A0, so this is recorded
and not a miss.

.. list-table:: Floor sites under twice the census on ``fast_2``
   :header-rows: 1

   * - Site
     - Cell
     - Need
     - Holds
   * - lane 1
     - ``mux2_1``
     - 16
     - 30
   * - slot copy
     - ``nand2_1``, ``nor2_1``
     - 16, 19
     - 30, 24

No lane site lacks a type that its cones need, so no function was remapped.

Slack of the changed inputs before the mapping
----------------------------------------------

``make GRADE=fast b0-floor-slack-start`` times ``fast_2`` with sign-off's
slow-corner parasitics (run ``fast_2``) at every input that B0 changes. The
floor's own paths, from the real half of the lanes' write data, have
+3.424 ns. The write-back registers of the crossbar have far less on their
other paths: +0.727 ns (SRAM 0) and +0.773 ns (SRAM 1) from the init
command's entry counter, +1.015 and +1.127 ns (SRAMs 4 and 5) from the
lanes' read-macro selects, and +1.55 ns for SRAMs 2 and 3. The first
census rebuilt the selects of three bits of every SRAM on spares, so those
paths carried the change; with the census through inverter pairs they keep
A0's gates, and only the floored word reaches the crossbar later.

The ECO
=======

``make GRADE=fast b0-eco`` runs release 1.2's three stages on ``fast_2``'s
final layout (``flow/eco_b0.tcl``, ``flow/route_held.tcl`` with
``scripts/def_splice.py``, ``flow/eco_b0_check.tcl``). The settings that
the fast grade adds are make variables of ``eco/b0_layout.mk``, unset for
the 140 MHz part, whose B0 rebuilt ``full_b0_6``'s final DEF byte for byte
with the new scripts:

* ``B0_CONES_INVERTERS = 1``: the census through A0's inverter pairs
  (above).
* ``B0_DRIVER_BUFFER_UM = 250``: a weak gate that drives a long new net
  takes a spare buffer up to 250 um away (120 um at 140 MHz).
* ``B0_ROUTE_FIXES = eco/chest_fast_b0_route_fixes.txt``: one spare diode
  on a new net that the held route left over the antenna limit, and ten A0
  nets routed again, where the held route of the patch alone left a
  spacing fault on Metal4 and two shorts on Metal3 (the same place,
  between the new nets into the A0 buffers ``max_length19516`` and
  ``max_length19518``, as in the first census's layouts).

.. list-table:: Spares used on ``fast_2``
   :header-rows: 1

   * - Cell
     - Used
     - Median distance from where the cell would sit (um)
     - Farthest (um)
   * - ``sdfrbp_1``
     - 12
     - 30.9
     - 44.5
   * - ``inv_1``
     - 19
     - 33.3
     - 92.9
   * - ``nand2_1``
     - 61
     - 12.7
     - 416.4
   * - ``nor2_1``
     - 36
     - 27.8
     - 98.2
   * - ``a21oi_1``
     - 34
     - 61.1
     - 367.4
   * - ``mux2_1``
     - 31
     - 70.1
     - 194.5
   * - ``buf_2``, beside drivers of old nets that gained loads (31) and on
       long new nets
     - 41
     -
     -
   * - ``antennanp``, on a listed net (55.7 um from its farthest load)
     - 1
     -
     -

In all 235 of the 2,090 spares are used (243 in B0 at 140 MHz). 193 old
loads were lifted onto A0's buffer chains and 66 moved. The held route
routed 421 nets (399 with wire, 22 kept their driver alone, such as tie
nets whose spares were used) with every other net held, with no router or
antenna violation: 60,937 um of wire (Metal2 7,522, Metal3 17,766, Metal4
11,548, Metal5 24,100) and 4,234 vias. The masks that change are Metal1 to
Metal5 and their vias; TopMetal1 and TopMetal2 are ``fast_2``'s. No cell is
added, moved, removed or resized.

Timing of B0
============

Every layout below was timed at the ECO's check stage, with the flow's
nominal extraction at the slow corner. The first nine rows are built from
the first census; the last from the census through inverter pairs. Trials
ran with 7 or 8 router threads; the released layout was built with 8, as
``make`` builds it, and rebuilt byte for byte.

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
       (released as ``fast_b0_2``, first census)
     - 8
     - -0.676
     - -2.30
     - clean
   * - Census through inverter pairs, no fixes of the held route
     - 8
     - +0.343
     - 0.00
     - 2 shorts, 2 spacing faults, 1 antenna violation
   * - The same with one diode and eleven A0 nets routed again
     - 8
     - +0.347
     - 0.00
     - clean
   * - The same without rerouting ``_024950_`` (released)
     - 8
     - +0.343
     - 0.00
     - clean

With the first census, the worst paths ran from the init command's entry
counter and busy flag through the crossbar's select to a lane gate at the
lanes' site (y of about 1,334 um), and back 950 um through a spare buffer
and a NAND gate into the write-back registers of SRAMs 0 and 1 (y of about
381 um). Those were the copied cones of bits 4, 12 and 14: their select
logic, which A0 holds beside the crossbar, had been rebuilt on spares at
the lanes' site. Six placement ideas on that census left -0.642 to
-1.546 ns at the check stage, and sign-off read 0.56 ns more on the long
nets (run ``fast_b0_2``, -1.232 ns), since its slow corner takes 1.12 times
the nominal extracted capacitance. The census through inverter pairs
removes those cones: the selects stay A0's, and the crossbar's readers of
the three bits take the floored word from a multiplexer at the lane's site,
as the other bits do.

The layout that also routed ``_024950_`` again, a lane 1 subtraction bit
beside the short, passed the check stage, but sign-off (run ``fast_b0_3``)
read 322 fF on that net and -0.004 ns on its path into ``c6_d_re[4]``; that
net is no longer routed again, and the route stays clean without it.

Sign-off
--------

The whole sign-off run ``fast_b0_4`` of the released layout ends in
SIGNOFF PASS with 31 checks passed: setup +0.216 ns at the slow corner in
``func``, hold +0.087 ns (``shift`` at the fast corner), the patched
testbench's twelve runs at 6.25 ns (37,026 slot cycles, update latency 991
cycles), the gate-level runs, mutants (28 of 30, control 15 of 20),
coverage (100% of lines and branches), the RTL and layout equivalence,
crossings, frozen items (base layers, clock tree, ports, pins, pin order,
outline, TopMetal1 and TopMetal2 against ``fast_2``), the goals
(``cells_added`` and ``cells_moved`` 0), DRC, LVS, antenna, IR drop
(0.13%, 1.59 mV), the electrical limits and power. Sign-off counts 433 nets
rerouted. ``make GRADE=fast b0-floor-slack`` (with
``B0_RUN=build/signoff/fast_b0_4``) reads the floor's own paths at
+0.433 ns, the worst of the 101 changed inputs (+3.424 ns and +0.727 ns
on ``fast_2``), against the +0.57 ns that the plan expected.

The worst path at the slow corner is A0's: the register file's capture
address ``cap_addr[4]`` through its decode into the read shift register
``ar_shift[6]``, +0.216 ns, where the decode nets gained the readers of
B0's configuration fields (over +0.8 ns in ``fast_2``, where it was not
among the four worst paths of ``clk_core``).

.. list-table:: Before and after, slow corner setup and fast corner hold
   :header-rows: 1

   * - Figure
     - ``fast_2``
     - ``fast_b0_4``
   * - Setup, ``func``, slow
     - +0.376 ns
     - +0.216 ns
   * - Changed inputs, worst
     - +0.727 ns
     - +0.433 ns
   * - Floor paths
     - +3.424 ns
     - +0.433 ns
   * - Hold, both modes, fast
     - +0.090 ns
     - +0.087 ns
   * - Power at the workload, typical corner
     - 99.53 mW
     - 99.77 mW

Power rises by 0.24 mW: the 235 spares that switch and the longer wiring.
The project's checks on the fast B0 pass with their broken copies: the
two equivalence jobs (the copy with a NOR gate turned into a NAND names 73
points that differ), scan shift through the twelve chains, the four-state
check of the patched RTL (5,661 samples, none unknown; the copy without
the reset of ``hresp`` has 56), the frozen check (a copy with covariance
SRAM 2 moved fails), the copy with one spare moved that fails sign-off's
``base_layers``, and the footprint of ``views/fast_b0`` against release
1.0's B0 views.

The fast A0's two worst paths are not part of the change. The core reset's
recovery at the grid spare flip-flop ``spare_grid4_sdfrbp_1_1`` reads
+0.379 ns in ``fast_b0_4`` (+0.376 ns in ``fast_2``): the reset tree and the
grid spares are untouched, and B0's flip-flops come from the floor sites.
The sample buffer's ``write_macro`` into the sample SRAMs' ``A_MEN`` is
neither a changed net nor a changed input; its paths are not among the
four worst of ``clk_core`` in ``fast_b0_4``, so they keep more than
+0.442 ns (+0.495 ns in ``fast_2``). Two nets of the sample buffer,
``read_pending[0]`` and ``pair_data[3][44]``, were routed again around the
shorts, on other paths.

Outside the release run, the kit's extra DRC rules (``make
drc-extra-fast-b0``, 2,604 s on six cores) passed on the GDS of the first
layout, ``fast_b0_2``, and the stricter antenna deck (``make
antenna-strict-fast-b0``) reported 0 markers in 31 rules there. Their runs
on the released layout are recorded with the release run below.

Not run or not judged: the density rules, and ``test_mode`` at 1 in the
equivalence proofs. The midamble test sees no synchronizer metastability.

Release run
===========

Release 1.4 is commit 9a57ebb. A fresh clone of it beside the project's
other folders, with an empty build folder, ran ``make signoff`` for 6,033 s
and exited 0.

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
     - SIGNOFF PASS, 32 passed
     - ``fast_b0_4``'s (3a182052...)

Every project check passed: scan shift, four-state checks (with the broken
copies), clock reports, floorplan checks, footprints of all four view
sets, the B0 equivalence jobs of both grades (the broken copies named the
differing points and failed), the frozen and base-layer copies, the site
check and its raised census at 140 MHz, the site record and both floor
slack reports of the fast B0 (+0.727 ns before, +0.433 ns after), and the
comparison of the three released DEFs, each of whose broken copies failed
on its own DEF alone. CI passed from a fresh clone with an empty HOME at
9a57ebb in 868 s.

Outside the release run, on the released fast B0's GDS (``fast_b0_4``'s,
the same bytes of DEF), the kit's extra DRC rules (``make
drc-extra-fast-b0``) passed in 2,463 s on six cores, and the stricter
antenna deck (``make antenna-strict-fast-b0``) reported 0 markers in 31
rules.

The first commit of release 1.4, f65df4a, was rebuilt the same way in
6,515 s: ``chest``, ``chest_b0`` and ``chest_fast`` passed with the same
DEFs, and ``chest_fast_b0``'s ``--release`` run failed on its open setup
item (-1.232 ns, layout ``fast_b0_2``), which the census through inverter
pairs closed.
