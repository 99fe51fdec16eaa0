===================================
Placement 5: twelve scan chains
===================================

The floorplan check of placement 4 failed one item:

.. code-block:: text

   chains         fail  lengths 1363 1362 1362 1362 1362 1363 1362 1362 ...

The 10,897 flip-flops of the first synthesis do not fit eight chains of at
most 1,000. The scan ports became ``scan_in[11:0]`` and ``scan_out[11:0]``,
and the stitch cuts the flip-flops into twelve regions, cutting a region in
proportion where the number of parts is odd (the earlier halving gave only
eight regions for twelve parts). The RTL changed only in the width of the two
ports, but synthesis and every stage ran again.

.. list-table::
   :header-rows: 1

   * - Item
     - Placement 4
     - Placement 5
   * - Chains
     - 8 of 1,362 to 1,363
     - 12 of 908 to 909, 8 lockup latches
   * - Setup worst slack, global placement (ns)
     - -2.153
     - -0.662
   * - Setup worst slack, placed (ns)
     - 0.560
     - 0.033
   * - Floorplan check
     - chains fail
     - all items pass; the five broken copies fail as they should
   * - Equivalence with the RTL, ``scan_en`` at 0
     - equivalent
     - equivalent

The worst placed path runs inside lane 0's covariance engine, from the high
partial product of the complex multiplier to the subtraction stage
(``u_cmul.im_high`` to ``c5_d_im``). Both runs meet the bound of -0.36 ns
(5% of the 7.142 ns period) that placed setup slack must meet before the
clock tree is built; the difference between them is within the spread that
placement 3 showed for one netlist. Hold is not repaired before the clock tree.
