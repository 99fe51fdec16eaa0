=====================================================
Placement 3: sign-off could not read the placed design
=====================================================

The early sign-off run on the placed DEF stopped before any check:

.. code-block:: text

   ERROR placement    0 of 1 items passed, 1 s
           error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file
           VIA GENERATE rule in technology (viaTop1Array).

The flow had read the kit's technology LEF, whose TopVia1 rule is called
``viaTop1Array``, and the power grid's vias in the DEF named it. Sign-off
reads the platform's technology LEF of the same kit, where that rule is
``viagen56`` and where TopMetal1's pitch and spacing table, Metal2's wire
extension and the enclosures of the top vias differ as well. Synthesis, every layout stage, the
picture and the floorplan check now read the platform's technology LEF, and
the platform's SRAM views where it has them, as sign-off does.

With the same netlist, the next run ended as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup worst slack (ns)
     - TNS (ns)
     - Hold worst slack, ideal clocks (ns)
     - Overflow
     - Area (um2)
   * - global placement
     - -1.482
     - -6.265
     - -0.724
     - 0.099
     - 2,490,138
   * - placed
     - 0.551
     - 0
     - -0.684
     - 0.099
     - 2,548,226

The early sign-off run then passed its sdc (24 items), constrained (19) and
exceptions (3) checks, and the equivalence check proved the placed netlist
equal to the RTL with ``scan_en`` held at 0. The floorplan check passed every
item but the chains: the 10,897 flip-flops make eight chains of 1,364, where
the specification allows 1,000. The placed slack moved from -1.273 ns to
+0.551 ns between placement 2 and this run on the same netlist, so a single
run is no measure of a change of less than about 1.5 ns on this design yet.
Hold slack is not repaired before the clock tree.
