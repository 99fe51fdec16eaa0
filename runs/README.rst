====
Runs
====

``runs.csv`` holds one line for each stage of a run that decided something:
the netlist, the stage reached, the setup and hold slack at the slow corner
with 5% on-chip variation (hold at the fast corner as well), the placement
overflow, the router's DRC count and the area of the cells. Before the
clock tree, clocks are ideal, so hold slack is shown but not repaired, and
DRC counts wait for routing. Each run has a record below; ``placed.png`` is
the layout of placement 3, ``route_01.png``, ``route_03.png`` and
``route_04.png`` the routed layouts of routes 1, 3 and 4,
``release_11.png`` and ``release_12.png`` those of releases 1.1 and 1.2,
``release_13.png`` that of release 1.3's 160 MHz grade,
``release_14.png`` that of release 1.4's B0 of the 160 MHz grade,
``release_15.png`` that of release 1.5's A0,
``release_12_spares.png`` release 1.2's spare cells, and the
``_congestion.png`` files the congestion maps of their global routing.
``signoff.csv`` holds, for A0 (``chest``), B0 (``chest_b0``), the 160 MHz
grade (``chest_fast``) and its B0 (``chest_fast_b0``), the figures of the last whole sign-off run that
recorded them.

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
   * - ``place_05.rst``
     - eight chains of 1,000 cannot hold the flip-flops; twelve chains
   * - ``place_06.rst``
     - legalization undid part of the setup repair; a second repair round
   * - ``place_08.rst``
     - synchronizer stages at the ends of chain stretches
   * - ``place_09.rst``
     - write-back registers held in a region over their channel
   * - ``route_02.rst``
     - the split subtraction stage; setup at the slow corner misses on the
       sample buffer's read multiplexer
   * - ``route_03.rst``
     - a register stage on the sample read path and the RTL freeze; the
       write-back band, the synchronizer stages kept together in the chains
       and the 0.5 ns bound on crossing paths; SIGNOFF PASS
   * - ``route_04.rst``
     - input diodes, the SRAM clock lead restored with wide SRAM trees,
       tie cells in place of buffer trees; the delay cell table, worst
       paths and the kit's extra DRC rules; SIGNOFF PASS (A0)
   * - ``eco_b0.rst``
     - the covariance floor by ECO on route 4's database: cone transfer,
       placement, equivalence in two jobs; SIGNOFF PASS (B0)
   * - ``release_10.rst``
     - release 1.0: ``make signoff`` from an empty build folder, both
       revisions
   * - ``release_11.rst``
     - release 1.1: 305 clock gates that synthesis infers for 2,276 enabled
       registers, the reset bound that kept synthesis from gating, pins
       fixed from release 1.0's pin order, B0's diagonal flag on the free
       clock, tie cells of their own for the SRAMs' constant pins; power
       99.99 to 86.95 mW and 67,030 to 62,233 cells; SIGNOFF PASS (A0 and
       B0)
   * - ``release_12.rst``
     - release 1.2: spare cells in A0 from B0's census, the SRAM tree's
       detour at global routing that asked for the surplus hold cells, and
       B0 as a metal-only change on the spares, routed with every other
       wire held
   * - ``release_13.rst``
     - release 1.3: the 160 MHz grade; release 1.2's layout timed at 6.25 ns
       fails 246 endpoints, while the same RTL synthesized and laid out for
       6.25 ns places inside the bound for RTL cuts, so no cut is built;
       delay cells before ``fe_rst_n``'s reset pins; SIGNOFF PASS at
       99.53 mW
   * - ``release_14.rst``
     - release 1.4: the midamble gap test passes at 16 cycles on both
       grades; B0 of the 160 MHz grade by metal only on ``fast_2``, whose
       floor cone sits on the crossbar's write-back paths with under 1 ns
       of slack; six placements of the ECO, the best -1.232 ns at sign-off,
       SIGNOFF OPEN with the miss on the pending list
   * - ``release_15.rst``
     - release 1.5: four faults of release 1.4 mended, each with a test that
       fails on release 1.4's RTL; ``w``'s own exponent costs 824 cells
       (63,057); all four parts laid out again; floor sites by the real half
       of the lanes' write data and resized to twice the census; A0 and B0
       SIGNOFF PASS
   * - ``fast_b0_eco.rst``
     - the fast B0 on the mended layout: buffers for new readers on their
       way, lifts through inverter pairs and kept spares take setup from
       -5.311 to -2.348 ns and 55 endpoints to 5; the read data of
       ``KALMAN_CFG``'s floor fields needs spares beside the register
       file's read data in A0
