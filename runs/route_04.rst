============================================================
Route 4: input diodes, the SRAM clock lead and the tie cells
============================================================

Route 4 is route 3's frozen netlist (commit 5cef324, 67,046 cells) in the
same outline, with four changes to the layout scripts. Its whole sign-off run
``full_11`` and the release run ``release_a0`` at commit 3c2168a plus the
views ended in SIGNOFF PASS with the outline goal (``die_area_um2``
4,535,300 um2, at most 4,535,400).

Causes and fixes
================

* The SRAM clock pins led the register mean by only 0.35 to 0.84 ns after
  routing (review R9 asks about 1.0 ns). The SRAM tree's nets run up to
  1.3 mm between buffers, and at plain width their resistance spread the
  leaves from 0.96 to 1.45 ns after routing, where the tree builder's estimate
  had them within 0.11 ns. The SRAM trees now take the wide routing rule on
  every level, and the register tree of ``clk_core`` starts behind buffers
  until every SRAM leads the registers' mean by 1.0 ns at the clock tree
  stage. After routing the SRAMs lead by 0.92 to 1.19 ns at the slow corner
  (``make clocks``).
* Each of the 294 input ports has a fixed ``sg13g2_antennanp`` in the first
  free site inside its pin (19.4 um at most, ``make check-floorplan``, item
  ``diodes``, with a broken copy that moves one diode away). Stages that
  repair or build trees put the diode back on the port's net where they moved
  it behind a buffer. The timing-driven placement then took the input buffer
  out of 125 ports (``full_9`` failed ``electrical``, ``port_buffers``), so
  the scan stitch buffers every such input again at its diode.
* The RESET_B pins of the 10,178 flip-flops without reset hung on two tie
  cells behind 2,674 buffers, cells with no function. They are now 1,661 tie
  cells, one beside every eight loads, kept from repair. ``make unit-size``
  finds no cell without a load and no constant tree in the final netlist.
* ``full_10`` read hold -0.041 ns at the fast corner on four scan data pins,
  where the ECO stage read +0.048 ns, since sign-off reads 12% less wire
  capacitance at that corner. The routed repair now aims 0.1 ns above zero
  hold.

Delay cells and power
=====================

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 3 (``full_8``)
     - Route 4 (``full_11``)
   * - Delay cells, all
     - 1,616 (25,587 um2)
     - 995 (15,744 um2)
   * - Delay cells at SRAM address, data and control inputs
     - 1,086 (17,368 um2)
     - 178 (2,834 um2)
   * - Cell area (sign-off ``cell_area_um2``)
     - 1,415,720 um2
     - 1,396,400 um2
   * - Power, workload, typical corner
     - 98.53 mW
     - 99.99 mW
   * - Clock tree cells and clock gates
     - 19.75 mW
     - 20.76 mW
   * - Hold at the fast corner, ``func`` and ``shift``
     - +0.084, +0.065 ns
     - +0.045, +0.045 ns
   * - SRAM lead over the register mean, slow corner
     - 0.35 to 0.84 ns
     - 0.92 to 1.19 ns

Route 3's power split comes from ``signoff run --only power`` on its GDS in
this session. Clock power rose by 1.0 mW with the wide rule and the longer
register tree. The delay cells of route 4 by group (``make delay-cells``):
SRAM address 40, SRAM data 138, crossing paths held to 0.5 ns 266, shift-only
paths 285, input ports 164, output ports 68, between registers of one clock
30, reset pins 4. Route 3 had 315, 750, 262, 91, 133, 20, 22 and 2, and 21 at
SRAM control inputs.

Worst paths
===========

The ten worst setup endpoints at the slow corner (``make worst-paths``,
which reads up to 0.17 ns more slack than sign-off) are the port inputs
``dec_valid`` (to ``u_decring.used``, +0.535 ns) and ``mid_first`` (to
``u_seq.init_command``, +0.565 ns), limited by the 2.9 ns input budget; seven
endpoints of the innovation unit's products and one of the gain unit's
product (24 to 35 cells deep); and ``u_samplebuf.read_en`` to the sample
SRAM's ``A_MEN`` (+0.630 ns), which sign-off reads as the worst at +0.330 ns,
since the SRAM's clock now leads by 1.0 ns. With a faster clock, a register on
the port inputs, a pipeline stage in the innovation and gain products and a
register beside the sample SRAMs for ``read_en`` would be tried. The five
worst hold endpoints at the fast corner are scan data pins from the lanes'
``c_p`` registers to the covariance memory's read registers, where the
capture leaf is 0.39 ns later than the launch leaf; a delay cell on each or a
chain order that keeps neighbours on one leaf would be tried.

The kit's extra DRC rules
=========================

The kit's extra rules (``signoff/chest_extra.toml``, ``[decks] extra_rules
= true``) ran on route 4's GDS with ``signoff run signoff/chest_extra.toml
--only drc -j 8 --out /var/cache/drc_extra_r4j`` in 3,940 s, after a run on
one core had been stopped by the end of a session with its front-end tables
unfinished (the maximum rule set had then read 0 markers in 9,192 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3940 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
             RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist,
             RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck  ran 862 KLayout rules; markers in /var/cache/drc_extra_r4j/drc

Every one of the nine report databases (six parts of the maximum rule set,
wells, back end and front end) holds 0 markers, so nothing is listed in
``signoff/pending``. The same rules on B0's GDS (``signoff/chest_b0_extra.toml``,
``-j 6``, ``--out /var/cache/drc_extra_b0``) passed with 0 markers in all
nine databases in 4,008 s. ``make drc-extra`` runs both.

Not run: the kit's density rules (``[decks] density``), since the block
carries no metal fill and the top's fill makes the density; and the stricter
antenna deck that counts a driver only on the layers that join it, which
the notes on closing give for a top's GDS.
