====
Runs
====

``runs.csv`` holds one line for each stage of a run that decided something:
the netlist, the stage reached, the setup and hold slack at the slow corner
with 5% on-chip variation (hold at the fast corner as well), the placement
overflow, the router's DRC count and the area of the cells. Before the
clock tree, clocks are ideal, so hold slack is shown but not repaired, and
DRC counts wait for routing. Each run has a record below; ``placed.png`` is
the layout of placement 3.

The netlist of placement 4 has 66,116 standard cells of 1,053,986 um2 at
``LANES = 2``, and 63,029 cells of 1,025,801 um2 without buffers, besides
the 16 SRAMs.

.. list-table::
   :header-rows: 1

   * - Record
     - Finding
   * - ``lanes.rst``
     - the first synthesis counts at two and three lanes; ``LANES`` is 2
   * - ``place_01.rst``
     - reset and scan enable nets buffered as chains; rebuilt as trees by place
   * - ``place_02.rst``
     - lane 1's scale to multiplier path over long wires; setup repair after
       the stitch, and a register stage asked of the RTL
   * - ``place_03.rst``
     - sign-off could not read the DEF; the platform's technology LEF now
       serves every step
   * - ``place_04.rst``
     - the setup repair's pin swaps left the equivalence check undecided;
       the repair now sizes and buffers only
   * - ``route_01.rst``
     - clock trees with an early SRAM tree, routing, ECO and the first whole
       sign-off runs; crossings open on two scan chain joins
