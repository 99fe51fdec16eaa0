==============================================================
Release 1.2: spare cells in A0, and B0 as a metal-only change
==============================================================

Release 1.1's B0 added 192 cells and moved 64, so it needed new base masks.
Release 1.2 adds spare cells to A0 and makes B0 again as a change of the
metal and via masks alone, which uses only those spares. The RTL, the
function of A0, the outline, the macros, the pins and the power grid are
those of release 1.1.

Census of B0's cones
====================

``make b0-spare-cones`` writes B0's new gates (the cones that
``scripts/eco_cones.py`` finds against A0's routed netlist) as one module of
assignments, synthesizes it onto the spare types only (inverter, NAND2,
NOR2, ``a21oi``, 2:1 multiplexer, XOR2, buffer) and proves the mapped module
and the module that its records rebuild equal to the original gates. Each
gate is counted with the lane whose registers it reads or feeds, with the
register file or with the sequencer; the decode of the slot copy's floor
fields, which feeds both lanes, goes with the group nearest its loads.

The first census was taken on release 1.1's A0, with the mapping made for
area, before any spare was placed. The mapping was then made for delay
within 3 ns, which took the deepest cone from 13 gates to 11, and the first
floor sites were sized from that mapping's census. The last table is the
census on the final A0 of this release, from which B0 was made, beside what
each site holds.

.. list-table:: First census, release 1.1's A0, mapped for area (168 gates)
   :header-rows: 1

   * - Cell
     - Lane 0
     - Lane 1
     - Register file
     - Sequencer
   * - ``inv_1``
     - 3
     - 6
     - 0
     - 4
   * - ``nand2_1``
     - 11
     - 9
     - 22
     - 22
   * - ``nor2_1``
     - 4
     - 18
     - 0
     - 5
   * - ``a21oi_1``
     - 11
     - 11
     - 5
     - 4
   * - ``mux2_1``
     - 16
     - 16
     - 1
     - 0
   * - ``sdfrbp_1``
     - 1
     - 1
     - 5
     - 5

With ``a22oi_1`` as the AND-OR-invert gate the same cones took 204 gates
(+21%), so ``a21oi_1`` is the spare type.

.. list-table:: Census that sized the floor sites, first A0 with spares, mapped for delay (180 gates)
   :header-rows: 1

   * - Cell
     - Lane 0
     - Lane 1
     - Register file
     - Sequencer
   * - ``inv_1``
     - 8
     - 1
     - 0
     - 14
   * - ``nand2_1``
     - 8
     - 14
     - 22
     - 7
   * - ``nor2_1``
     - 8
     - 16
     - 0
     - 10
   * - ``a21oi_1``
     - 14
     - 12
     - 5
     - 10
   * - ``mux2_1``
     - 15
     - 15
     - 1
     - 0
   * - ``sdfrbp_1``
     - 1
     - 1
     - 5
     - 5

The first layout with spares that was signed off (``full_16``) had sites
that held twice this census: each lane's site twice its lane's column,
``config`` twice the register file's and ``slot_copy`` twice the
sequencer's, and the decode site between the lanes the decode's share
again. Each A0 layout gives B0 other cones, however (section *B0 by metal
only*), and against the census on ``full_16``'s layout the sites fell short
of twice the need in six places: ``a21oi_1`` at both lane sites (28 for 36,
24 for 36), ``inv_1`` and ``nor2_1`` at lane 1's (8 for 20, 32 for 36), and
``nand2_1`` at ``config`` and ``slot_copy`` (44 for 50, 14 for 22).

Release 1.2 therefore sizes each floor site at twice the greatest need of
each type over the delay-mapped censuses, with a margin of four cells or
more where a later census could pass it. A first layout at exactly twice
that need (not signed off) gave a census whose sequencer took 13
``nand2_1`` against the 22 at ``slot_copy``; with the margin, the final
layout ``full_17`` holds twice its own census at every site and type.
``make b0-sites`` (``scripts/site_check.py``) holds each site against
twice its group's column of B0's census on the A0 layout that the ECO
starts from, and ``make signoff`` fails where it does not; ``make
b0-sites-bad`` raises lane 0's ``a21oi_1`` need by 100 and must fail. On
``full_16``'s layout the check fails on the six short pairs above.

Two earlier runs with larger sites (up to 40 ``a21oi_1`` a lane) had
missed A0's own setup by 1.3 and 2.4 ns at the ECO stage, on the lanes'
multiplier and the gain unit's paths. On this release's flow the two
layouts with the larger sites closed at the ECO stage with +0.278 and
+0.326 ns; the second is ``full_17``.

.. list-table:: Census on ``full_16``'s layout, mapped for delay (190 gates)
   :header-rows: 1

   * - Cell
     - Lane 0
     - Lane 1
     - Register file
     - Sequencer
   * - ``inv_1``
     - 8
     - 10
     - 0
     - 10
   * - ``nand2_1``
     - 8
     - 13
     - 25
     - 11
   * - ``nor2_1``
     - 6
     - 18
     - 0
     - 8
   * - ``a21oi_1``
     - 18
     - 18
     - 5
     - 6
   * - ``mux2_1``
     - 13
     - 13
     - 0
     - 0
   * - ``sdfrbp_1``
     - 1
     - 1
     - 5
     - 5

.. list-table:: Final census, release 1.2's A0 (``full_17``), mapped for delay (190 gates), against the floor sites (``make b0-sites``)
   :header-rows: 1

   * - Cell
     - Lane 0: need, held
     - Lane 1: need, held
     - Register file: need, held at ``config``
     - Sequencer: need, held at ``slot_copy``
   * - ``inv_1``
     - 9, 20
     - 10, 20
     - 0, 4
     - 9, 28
   * - ``nand2_1``
     - 8, 20
     - 13, 28
     - 25, 54
     - 11, 30
   * - ``nor2_1``
     - 5, 20
     - 18, 40
     - 0, 4
     - 9, 24
   * - ``a21oi_1``
     - 18, 40
     - 18, 40
     - 5, 12
     - 6, 20
   * - ``mux2_1``
     - 13, 30
     - 13, 30
     - 0, 4
     - 0, 2
   * - ``sdfrbp_1``
     - 1, 4
     - 1, 4
     - 5, 10
     - 5, 10

The census names the group whose registers a gate reads or feeds; the ECO
takes most of the sequencer's gates from the decode site, which holds the
slot copy's floor registers (2 spares of ``slot_copy`` and 52 of
``decode`` were used). Where a site runs out, the ECO takes the nearest
free spare of another site. Each lane's diagonal flag has no reset, so it
takes one tied input of its site's tie-high cell. 197 old loads move to new
nets (96 in each lane's crossbar, 5 in the register file's read data).

Spare cells
===========

``flow/spares.tcl`` runs after global placement. In ``full_17`` it places
2,060 spare cells (29,263 um2, 2.6% of the 80,371 cells of A0's final
layout other than fill and decoupling cells), each group in the rows
nearest its anchor, clear of the SRAMs' halos, the write-back bands and the
blockages, and fixes them there. The picture ``release_12_spares.png``
(``scripts/spares_map.py``) marks the floor sites red and the grid groups
blue.

.. list-table::
   :header-rows: 1

   * - Group
     - Anchor
     - Cells
   * - ``lane0``, ``lane1``
     - mean of each lane's ``cp_wr_data`` registers
     - 199, 234
   * - ``decode``
     - midway between the two lanes
     - 114
   * - ``crossbar01``, ``crossbar23``, ``crossbar45``
     - beside each write-back band, at the mean of its registers' drivers
     - 65 each
   * - ``config``
     - mean of ``KALMAN_CFG`` (``u_regs.ar_shift``)
     - 119
   * - ``slot_copy``
     - mean of the sequencer's copy (``u_core.u_seq.ar_shift``)
     - 149
   * - ``grid0`` to ``grid69``
     - one each 200 um by 200 um where no SRAM lies
     - 15 each

Every gate input and diode is tied low, eight to a tie-low cell, and the
last few inputs of a group go to its tie-high cell, so that no tie cell
drives more than eight. Spare gates and tie cells are kept from resizing
and removal. The 180 spare flip-flops are joined to the ``clk_core`` port's
net, the core's synchronized reset and ``scan_en`` before the scan stitch,
which puts them in the twelve chains (950 to 953 long). The tree stage puts
each floor-site flip-flop of ``KALMAN_CFG``, its slot copy and the crossbar
bands on a leaf of its site's registers: 8 were moved there, none of them
in trade for another register. While A0 is routed, each open output keeps one
Metal2 track free above it (``flow/spare_access.tcl``). Without that, the
first held route found no access to three spare outputs.

The floorplan and scan check holds each spare's type and place, every tie
and open output, and each flip-flop's free leaf and chain, on the placed
layout and on the routed one (``make check-floorplan-final``). Its broken
copies put one spare flip-flop on a clock gate's output and must fail the
``spares`` item on both.

Room for the change
-------------------

The floor inserts some ten gates between each lane's write data registers
and the crossbar. The layout stages of A0 therefore hold the paths from the
real half of the lanes' ``cp_wr_data`` 3.0 ns under the period
(``flow/eco_room.tcl``), which sign-off does not read. A room of 2.5 ns left
B0 0.05 ns short at the stage, and a further 1.5 ns on every path into the
write-back registers took B0 to -8.8 ns, since A0's changed netlist changed
B0's cones.

Surplus hold cells
==================

In release 1.1 the hold repair put 144 delay cells before covariance SRAM 2,
three in a row on most of its B-port data and address pins, where sign-off
left +0.65 ns of hold. The cells came from the global route stage, not from
the tree stage: repeating the tree stage from ``placed.odb`` gave its 614
delay cells, none of them before an SRAM pin, with every SRAM 2 B pin at
+0.116 ns or more. At global route, SRAM 2's ``B_CLK`` arrived at 1.270 ns
at the fast corner against 0.627 ns in the tree's estimate and 0.650 ns once
routed. The global router had dropped the non-default rule of the SRAM
tree's trunk to SRAM 2 to ease congestion and routed it
3,802 um long, 1,656 um of it on Metal2 and Metal3, which gave 0.518 pF,
0.560 ns of wire delay and 1.06 ns of slew into the leaf buffer. The
detailed router laid the net on Metal4 and Metal5 (0.400 pF, 0.161 ns).

Global routing now keeps clock nets that reach no register or SRAM pin on
Metal4 and Metal5, where the detailed router puts them, and the ECO stage
reads the same setting.

The first layout with that fix and the spares failed sign-off's clock slew
at one register (614 ps against 150): the tree builder had clustered a
sample buffer register with five others across a sample SRAM, and its leaf
wire ran 3 mm round the SRAM. Moving such sinks to a nearer leaf after the
tree cured the slew, but upset the tree's balance: it took the delay cells
to 2,008 and failed the port skew (0.71 ns against 0.5). The register tree
now keeps its clusters within 150 um (``-sink_clustering_max_diameter``),
which leaves no register more than 154 um from its leaf buffer.

.. list-table:: Delay cells by endpoint group (``make delay-cells``)
   :header-rows: 1

   * - Group
     - Release 1.1 (``full_14``)
     - ``full_16``
     - Release 1.2 (``full_17``)
   * - SRAM address inputs
     - 87
     - 17
     - 8
   * - SRAM data inputs
     - 268
     - 113
     - 68
   * - SRAM control inputs
     - 4
     - 0
     - 0
   * - of these, covariance SRAM 2's B port
     - 120
     - 30
     - 28
   * - crossing paths
     - 286
     - 287
     - 286
   * - shift-only paths
     - 164
     - 85
     - 265
   * - input ports to registers
     - 220
     - 221
     - 221
   * - registers to output ports
     - 68
     - 0
     - 37
   * - between registers of one clock
     - 13
     - 1
     - 6
   * - asynchronous reset pins
     - 1
     - 2
     - 2
   * - Total
     - 1,111
     - 726
     - 893

The 90 spare delay cells are counted apart. The SRAM inputs keep the
fix's gain on both layouts; the delay cells on shift-only paths and before
output ports vary between the two layouts, which differ in their spares and
so in placement and repair, and ``full_17`` holds 893 in all against 1,111
in release 1.1.

B0 by metal only
================

``make b0-eco`` runs three stages on A0's final layout.

1. ``flow/eco_b0.tcl`` applies the mapped cones. Each new gate takes a free
   spare of its type, first at its census group's floor site, nearest to
   the weighted median of the cells on its nets (an old cell counts four
   times), moved off the SRAMs toward the old cells that it joins. A gate
   that drives old cells far from its group's site is not held to the
   site. The new registers take flip-flops of their floor sites: each
   lane's diagonal flag its lane's, the slot copy's floor fields the
   decode site's, ``KALMAN_CFG``'s the ``config`` site's. Gates of a type
   and group trade spares where that shortens the longer distance.
   Where all loads of an A0 buffer move to one new net and no new cell
   reads the buffer's output, the buffer's input moves instead, so that the
   floored bits take the buffer chains that A0 laid to the crossbar. An old net that gains loads keeps its own, the new
   ones behind a spare buffer beside its driver, also where the fanout
   limit binds; a long new net takes spare buffers in series every 350 um.
   The tie inputs of each used spare are disconnected, each flip-flop's
   output net takes the register's name, and the wires of every changed
   net are destroyed.
2. ``flow/route_held.tcl`` reads the patched DEF, holds every other signal
   and clock net as special wiring with its own shapes, and routes the
   changed nets on Metal2 to Metal5 with antennas cured by metal bridges.
   It stops if any other net gets a wire or any special shape changes.
3. ``scripts/def_splice.py`` copies the routed entries of the changed nets
   into the patched DEF and leaves every other line as it was;
   ``flow/eco_b0_check.tcl`` then traces the twelve chains against A0's
   and writes the netlist.

A load behind which a scan data pin lies stays on its old net. The first
metal-only patch moved the input of an inverter pair that also fed the next
register's ``SCD``, so chain 7 ran through the floor logic; the check stage
found it. On the final layout the first patch lifted two moves onto A0 hold
buffers in the register file's read data whose outputs a spare ``a21oi_1``
also read for the old value; each closed a loop through a spare NAND gate,
and the check stage's timer stopped on the loops. The lift now leaves a
buffer whose output the patch reads.

.. list-table:: Spares that the ECO used, and their distance from where each cell would sit
   :header-rows: 1

   * - Cell
     - Used
     - Median distance (um)
     - Farthest (um)
   * - ``sdfrbp_1``
     - 12
     - 29.0
     - 50.3
   * - ``inv_1``
     - 28
     - 65.1
     - 509.6
   * - ``nand2_1``
     - 57
     - 13.3
     - 232.4
   * - ``nor2_1``
     - 32
     - 5.0
     - 456.9
   * - ``a21oi_1``
     - 47
     - 50.9
     - 248.3
   * - ``mux2_1``
     - 26
     - 103.4
     - 182.8
   * - ``buf_2``, beside drivers of old nets that gained loads (27) and in series on long new nets
     - 41
     -
     -

.. list-table:: The metal-only ECO on release 1.2's A0
   :header-rows: 1

   * - Figure
     - Value
   * - Loads moved (after 177 lifted onto their buffers)
     - 85
   * - Nets changed, of them wired in A0
     - 410, 167
   * - Nets rerouted (sign-off's ``nets_rerouted``)
     - 422. A comparison of the NETS sections of A0's and B0's DEFs finds
       the 410 changed nets and the A0 names (``scan_q_*``) of the 12
       flip-flop output nets that took the registers' names, and no other
   * - Cells added, moved, removed, resized
     - 0, 0, 0, 0
   * - Layers that change
     - Metal1 to Metal5 and their vias; TopMetal1 and TopMetal2 held

B0's new wiring runs 48,828 um (Metal2 5,660, Metal3 15,856, Metal4 7,934,
Metal5 19,377): 381 of the 410 changed nets were routed and 29 kept their
driver alone (old nets whose loads all moved, and tie nets whose spares
were used), with no router or antenna violation. On Metal2 to Metal4 alone
an earlier patch left a short and two antenna violations west of the
covariance SRAMs, since the new nets cross them, so the change routes up
to Metal5 and needs the masks of Metal1 to Metal5 and their vias.
TopMetal1 and TopMetal2 are A0's.

Timing of the floor
-------------------

The floor's paths run from the lanes' ``cp_wr_data`` and diagonal flags and
from the slot copy's ``FLOOR_K`` and ``FLOOR_EN`` through some ten spare
gates to the crossbar and the write-back registers. The slot copy's fields
change only between covariance passes: the B0 core asserts that they hold
through every pass (``floor_steady_in_pass``) and on every edge that
captures a covariance write (``floor_steady_at_write``), and all twelve
B0 bench runs pass both. ``constraints/chest_func.sdc`` therefore gives the
paths from those registers two cycles; the exception applies only where the
registers exist, so A0's timing is unchanged.

.. list-table:: B0's worst setup at the ECO's check stage and at sign-off (slow corner)
   :header-rows: 1

   * - Attempt
     - Stage
     - Sign-off
   * - Nearest spare to the median of each cell's neighbours, mapping for
       area, Metal2 to Metal4
     - -5.47 ns
     - not run
   * - Each cell held to its census group's site
     - -6.89 ns
     - not run
   * - Loads lifted onto A0's buffer chains, 2.5 ns of room in A0, decode
       site, mapping for delay, Metal2 to Metal5, new cells at the weighted
       mean of their neighbours, gates trading spares, spare buffers in
       series
     - -0.05 ns
     - -0.43 ns
   * - 3.0 ns of room, the floor fields' two cycles
     - +0.365 ns
     - +0.164 ns
   * - The same on A0's layout with the tree's far sinks moved, the census
       groups' sites first, old nets' new loads behind spare buffers
     - +0.113 to +0.167 ns
     - -0.246, -0.185 ns
   * - The same on A0's layout with 150 um tree clusters (``full_16``)
     - +0.412 ns (A0's own path)
     - +0.397 ns
   * - The same on A0's layout with the larger floor sites, no lift onto a
       buffer that the patch reads (``full_17``, final)
     - +0.326 ns (A0's own path)
     - +0.397 ns on the floor's paths, +0.277 ns in all (A0's own path)

Each A0 layout gives B0 other cones (between 138 and 166 gates before
mapping), since ``eco_cones.py`` matches B0's synthesis against A0's routed
netlist, so the same ECO read from -8.8 to +0.4 ns on A0 layouts that
differed only in their repair. A room of 1.5 ns on every path into the
write-back registers, tried on the way, gave -8.8 ns.

On the final layout the floor's paths (every path through an output of a
spare that B0 uses, timed with sign-off's parasitics of ``full_b0_6``) have
+0.397 ns of setup at the slow corner, from lane 0's diagonal flag (on
``spare_lane0_sdfrbp_1_3``) to a write-back register of covariance SRAM 0,
and +0.179 ns of hold at the fast corner.

Sign-off
========

A0's whole run ``full_17`` ends in SIGNOFF PASS with 30 checks and recorded
its figures, and B0's whole run ``full_b0_6`` ends in SIGNOFF PASS with 31
checks and recorded its figures. Before them, the first layout with spares
(``full_15``, not recorded) failed only ``clocks`` on the clock slew at one
register, and a run of the layout whose far tree sinks had been moved failed
``clocks`` on the port skew and was stopped. ``full_16`` and ``full_b0_5``,
with the smaller floor sites, ended in SIGNOFF PASS too, and a release run of
them passed at commit 0a56e1a (section *Release runs*); the first whole run
of B0 on ``full_17``'s layout failed ``lvs`` and ``drc`` on a GDS written
before the last ECO round (2,345 Metal5 shapes of the database missing),
and passed once the GDS was written again.

.. list-table:: A0, release 1.1 (``full_14``), ``full_16`` and release 1.2 (``full_17``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``full_16``
     - Release 1.2
   * - Synthesized cells
     - 62,233
     - 62,233
     - 62,233
   * - Spare cells
     - none
     - 1,943 (28,388 um2)
     - 2,060 (29,263 um2)
   * - Cell area
     - 1,371,680 um2
     - 1,399,416 um2
     - 1,406,744 um2
   * - Delay cells
     - 1,111
     - 726
     - 893
   * - Power at the workload: total, clock tree, registers
     - 86.95, 17.95, 40.11 mW
     - 89.34, 19.52, 41.33 mW
     - 89.13, 19.25, 41.25 mW
   * - Setup, ``func``: slow, typical, fast
     - +0.133, +2.014, +2.775 ns
     - +0.405, +2.002, +2.757 ns
     - +0.277, +2.006, +2.754 ns
   * - Setup, ``shift``: slow, typical, fast
     - +16.732, +17.918, +18.624 ns
     - +16.368, +17.730, +18.505 ns
     - +16.286, +17.647, +18.457 ns
   * - Hold, ``func``: slow, typical, fast
     - +0.399, +0.199, +0.067 ns
     - +0.302, +0.162, +0.080 ns
     - +0.405, +0.240, +0.133 ns
   * - Hold, both modes, worst
     - +0.067 ns
     - +0.080 ns
     - +0.110 ns (``shift``, fast: removal at the core reset synchronizer)
   * - Static IR drop, worst rail
     - 0.21% (2.49 mV)
     - 0.17% (2.09 mV)
     - 0.15% (1.79 mV)

The 180 spare flip-flops take clock pins on the free tree, and with the
cluster bound the tree holds more leaf buffers: against release 1.1 the
clock tree's power rose by 1.30 mW and the registers' by 1.14 mW. Release
1.2 stays 2.9 mW under the goal of 92 mW.

.. list-table:: B0, release 1.1 (``full_b0_4``), ``full_b0_5`` and release 1.2 (``full_b0_6``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``full_b0_5``
     - Release 1.2
   * - Synthesized cells (B0's RTL)
     - 62,249
     - 62,134
     - 62,134
   * - Cells added, moved, removed, resized
     - 192, 64, 74, 19
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Frozen items
     - ports, tree, pins, pin order, outline, TopMetal1 and 2
     - the same and ``base_layers``
     - the same and ``base_layers``
   * - Nets rerouted
     - 115 (the patch's)
     - 427 (the 415 changed nets and 12 renamed ones)
     - 422 (the 410 changed nets and 12 renamed ones)
   * - Power at the workload: total, clock tree, registers
     - 87.09, 18.00, 40.16 mW
     - 89.52, 19.57, 41.31 mW
     - 89.30, 19.29, 41.24 mW
   * - Setup, ``func``: slow, typical, fast
     - +0.158, +1.989, +2.763 ns
     - +0.397, +2.014, +2.765 ns
     - +0.277, +2.027, +2.765 ns
   * - Setup, ``shift``: slow, typical, fast
     - +16.748, +17.928, +18.629 ns
     - +16.369, +17.731, +18.505 ns
     - +16.283, +17.645, +18.456 ns
   * - Hold, ``func``: slow, typical, fast
     - +0.399, +0.192, +0.064 ns
     - +0.316, +0.162, +0.080 ns
     - +0.409, +0.222, +0.108 ns
   * - Hold, both modes, worst
     - +0.064 ns
     - +0.080 ns
     - +0.096 ns (``shift``, fast: removal at the core reset synchronizer)
   * - Static IR drop, worst rail
     - 0.19% (2.23 mV)
     - 0.18% (2.15 mV)
     - 0.15% (1.79 mV)

B0's worst setup path at sign-off is A0's own, a lane's scale to
multiplier path, at +0.277 ns; the floor's paths follow at +0.397 ns. Both
equivalence jobs end EQUIVALENT, with the new registers paired by their
behaviour, so no mapping of names was needed; the broken copy (one used
spare NOR turned into a NAND) ends undecided with the points that differ
named. The B0 views give A0's insertion delays within 4 ps.

Not run or not judged: the kit's density rules (the layout has no metal
fill); the equivalence proofs hold ``test_mode`` at 0, so shift rests on the
scan shift simulation of A0 and B0; the IR drop is computed at the planned
feed points.

The kit's extra DRC rules (``make drc-extra``, 862 rules, without density)
find 0 markers in ``full_17``'s and ``full_b0_6``'s GDS (31 and 38 minutes
on seven cores), and the stricter antenna deck (``make antenna-strict``)
finds 0 markers under its 31 rules in both.

Release runs
============

Release 1.2 is commit 5e73bf1. A fresh clone of it beside the project's
other folders, with an empty build folder, ran ``make signoff`` for 49
minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS chest: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS chest_b0: 32 passed; not applicable: levels, faults
   first proof (rtl)      EQUIVALENT
   second proof (layout)  EQUIVALENT
   broken copy            INCONCLUSIVE, 167 points differ
   frozen: PASS
   fail base_layers: 2 changes: spare_grid0_nand2_1_0 (moved by one site)
   SITES PASS; the raised census: lane0 sg13g2_a21oi_1 need 118 holds 40 short

Both ``--release`` runs checked the lock, the rebuilt views and the
recorded figures. The final DEFs are byte for byte those of ``full_17`` and
``full_b0_6``. The scan shift simulation passed through the twelve chains of
both netlists, the floorplan and scan check passed on the placed and the
routed layout (2,060 spares, 180 flip-flops on free leaves and in the
chains) and failed its broken copies, and the footprint check passed for
both revisions against release 1.0's views.

A first release run, at commit 0a56e1a with the smaller floor sites, ran
``make signoff`` from a fresh clone beside the project's other folders, with
an empty build folder, for 47 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS chest: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS chest_b0: 32 passed; not applicable: levels, faults
   first proof (rtl)      EQUIVALENT
   second proof (layout)  EQUIVALENT
   broken copy            INCONCLUSIVE, 167 points differ
   frozen: PASS
   fail base_layers: 2 changes: spare_grid0_nand2_1_0 (moved by one site)

Both ``--release`` runs checked the lock, the rebuilt views and the
recorded figures. The final DEFs are byte for byte those of ``full_16`` and
``full_b0_5``. The scan shift simulation passed through the twelve chains of
both netlists, the floorplan and scan check passed on the placed and the
routed layout and failed its broken copies, and the footprint check passed
for both revisions against release 1.0's views. The test command (``make
ci``) passed from a fresh clone in 10 minutes at that commit.

