===========================================
Placement 2: long wires in lane 1's datapath
===========================================

The netlist of 66,141 cells and 10,897 registers missed the slow corner by
2.359 ns after global placement, and by 3.276 ns after the stitch with the
new reset and ``scan_en`` trees. All failing endpoints were lane 1's
``u_cmul.im_low`` registers, all from one start point:

.. code-block:: text

   u_core.g_lane[1].u_lane.u_scale_re.result[0]$_DFF_P_/Q   cap 0.144  slew 0.912  0.897
   _077688_/Y (sg13g2_nor3_1)                               cap 0.059  slew 1.162  0.972
   _085798_/Y (sg13g2_a21oi_1)                              cap 0.051  slew 0.607  0.778
   _107117_/X (sg13g2_xor2_1)                               cap 0.125  slew 1.625  1.386
   u_core.g_lane[1].u_lane.u_cmul.im_low[23]$_DFF_P_/D      arrival 9.840
   slack (VIOLATED)                                                            -3.276

The path has 24 cells, and a third of its delay lies in four gates of the
smallest drive on wires of 0.05 to 0.14 pF. Lane 1's registers were spread
over the die: its complex multiplier's registers between x = 436 and
1,049 um, in the strip and the covariance channels next to the SRAMs it
reads, and its scale unit's between x = 816 and 1,800 um. Lane 0's path of
the same kind met its timing. The repairs of global placement had fixed
slew and capacitance, but no step sized or buffered for setup after the
stitch.

``repair_timing -setup`` now follows ``repair_design`` in the stitch stage,
before detailed placement. It repaired all 39 failing endpoints by sizing
220 cells and placing buffers, and the worst slack rose to -1.273 ns. The
rest of the miss is the same path, 40 cells deep once buffered, which needs
a register stage in the RTL between ``u_scale`` and ``u_cmul`` or a lane
whose registers stay together.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup worst slack (ns)
     - TNS (ns)
     - Failing endpoints
   * - stitch without setup repair
     - -3.276
     - -47.576
     - 39
   * - with ``repair_timing -setup``
     - -1.273
     - -10.843
     - 11
