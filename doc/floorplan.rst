=======================================
Antpitta-CHEST floorplan and power grid
=======================================

The block is a 3:2 rectangle in which data flows from west to east. The
sample buffer forms a column of SRAMs on the west edge, a strip of logic
follows, then the column of covariance SRAMs, and the lanes, the gain,
innovation and remodulation units, the sequencer and the register file fill
the east region. The tap and decision SRAMs sit at the south and north edges
of that region. The floorplan script computes every size below from the
synthesized netlist, so the figures quoted here are those of the current
netlist and move with it until the outline is frozen.

Outline
=======

The core is sized so that the standard cells and the SRAMs cover 56% of it.
The cell area counts every flip-flop at the size of its scan twin, since the
scan swap replaces all of them before placement:

.. code-block:: text

   A_core = (A_cells + A_scan + A_macros) / 0.56

The die is the core with a margin of 21 sites (10.08 um) left and right and
three rows (11.34 um) at the bottom and top, so that the rows and the
routing tracks start on the cells' grid. With these margins ``mx`` and
``my``, a 3:2 die gives

.. code-block:: text

   H_core = (-k + sqrt(k^2 + 6 A_core)) / 3,   k = 3 my - 2 mx = 13.86 um

and the height is rounded to whole rows and the width to whole sites.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after synthesis
     - 1,053,854 um2 (66,141 cells)
   * - Growth from the scan swap
     - 158,172 um2 (10,897 flip-flops)
   * - SRAMs
     - 1,244,377 um2
   * - Core
     - 2,570.88 x 1,704.78 um (451 rows)
   * - Die
     - 2,591.04 x 1,727.46 um
   * - Utilization after placement, repair buffers and scan trees included
     - 58%

SRAMs
=====

Every SRAM has all its signal pins on one edge on Metal2, and Metal1 to
Metal4 are blocked over it, so each is placed unrotated (R0, pins down) or
mirrored about the x axis (MX, pins up) with its pins facing a channel.
Pairs face each other across one channel, and the backs of neighbouring
pairs are kept at least 10 um apart under a hard placement blockage. Rows
stop 5 um short of every SRAM.

.. list-table::
   :header-rows: 1

   * - Instances
     - Size (um)
     - Place
   * - ``u_core.u_samplebuf.u_ram0`` to ``u_ram7``
     - 596.48 x 118.78
     - west edge, four pairs, even index MX below odd index R0
   * - ``u_core.u_covmem.u_ram0`` to ``u_ram5``
     - 702.83 x 136.97
     - middle column, pairs 0/1, 2/3, 4/5 (one cell each), even index MX
   * - ``u_core.u_tapmem.u_ram``
     - 784.48 x 64.36
     - south edge of the east region, MX (pins up), 30 um from the edges
   * - ``u_core.u_decring.u_ram``
     - 416.64 x 118.78
     - north-east corner, R0 (pins down), 30 um from the edges

The script finds each SRAM by its master and its instance name, and stops if
a count differs from the table.

Channels and strip
==================

A sample channel holds the read registers of its two SRAMs, 96 flip-flops
or about 6,100 um2, in 596 um by 41 um of rows between the halos, which is a
quarter of its area. Its width is set by the wires that leave it east: about
96 registered read bits, 96 write data bits and the addresses and controls of
two SRAMs, some 220 nets, against 122 tracks on each of Metal3 and Metal5
across 51.32 um. The sample column is 1,196 um tall and is centred on the
core height.

A covariance channel holds both ports' address and data registers of two
SRAMs, the crossbar multiplexers of both lanes and the lanes' write-back
stages. The channels are as wide as the core height allows, up to 200 um:

.. code-block:: text

   w = min(200, (H_core - 2 x 20 - 6 x 136.97 - 2 x 10 - 2 x 3.78) / 3)

which gives 203.23 um after the SRAMs are put on row boundaries. The
channels' mouths, 25 um deep on both sides of the
covariance column and on the east side of the sample column, are limited to
half density, so that the channels' wires can leave them.

The strip between the two columns is 100 um wide and 1,705 um tall. It holds
the sample FIFO, the write control and the read multiplexer of the sample
buffer, and every sample channel and the west end of every covariance
channel open onto it.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Span (um)
     - Layer
   * - west
     - ``fe_*``, ``clk_fe``, ``fe_rst_n``
     - 52
     - 47.3, inside the sample channel nearest mid-height
     - Metal3
   * - east
     - ``dec_*``, ``mid_*``, ``tap_*``
     - 233
     - 1,442, from 20 um above the tap SRAM to 20 um below the decision SRAM
     - Metal3
   * - north
     - ``h*``, ``done_irq``, ``clk_core``, ``core_rst_n``, ``test_mode``,
       ``scan_*``
     - 124
     - 695, from 20 um east of the covariance column to 20 um west of the
       decision SRAM
     - Metal4
   * - south
     - none
     - 0
     -
     -

Pins stand at least two tracks apart, 0.84 um on Metal3 and 0.96 um on
Metal4. The west channel offers 56 places for its 52 pins, which is why the
sample stream enters at one channel and its capture registers sit in the
strip. The east and north edges use 14% and 17% of their places.

The pins were placed within these spans by the pin placer up to release 1.0.
Since release 1.1 the floorplan places every signal pin where release 1.0's
pin order file (``flow/pin_plan.csv``) lists it, so that a new netlist
cannot move the top's footprint, and ``make footprint`` compares each
revision's views with release 1.0's.

Power grid
==========

Cell rows are fed by Metal1 rails, 0.44 um wide, which stacked vias join to
upright TopMetal1 straps. The TopMetal1 straps are 4 um wide, one VDD and one
VSS strap every 100.8 um, and are also the block's supply pins, so that the
top can reach them from TopMetal2 anywhere along their length. Outside the
SRAMs no Metal5 strap is drawn, since Metal5 is the only signal layer that
crosses an SRAM and the channels need its tracks.

Each SRAM brings VDD!, VDDARRAY! and VSS! up on Metal4 stripes that run across
its height. The periphery's VDD! stripes are only 38.8 um tall, measured from
the pin edge (47.0 um on the covariance SRAMs), and the array's VDDARRAY!
stripes cover the rest, which is 18.9 um on the tap SRAM. Horizontal Metal5
straps, 1.2 um wide, cross them: at a pitch of 20.16 um on the tall SRAMs and
12.6 um on the tap SRAM, so that at least one VDD strap crosses each region
in either orientation. The Metal5 straps join the TopMetal1 straps above.
Every supply pin of every cell and SRAM is connected, and the power grid
check finds each net in one piece.

The static drop is sized against the specification's 3% per rail, 36 mV at
the typical corner's 1.2 V, for an assumed 150 mW, of which 100 mA flow in
the cell rows. The figures below are estimates from the sheet resistances of
the technology LEF.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
   * - Metal1 rail between two straps of its net, 100.8 um at 0.307 ohm/um,
       about 0.23 uA/um of load: ``j r L^2 / 8``
     - 0.1 mV
   * - Via stack from Metal1 to TopMetal1, 23 uA through about 11 ohm
     - 0.3 mV
   * - SRAM Metal5 strap, 2.8 mA spread over 600 um at 0.086 ohm/um, fed
       every 100.8 um
     - 0.5 mV
   * - TopMetal1 strap fed at one end only, 4.9 mA over 1,705 um at
       5.25 mohm/um
     - 22 mV

The block's own drop is thus about 1 mV when the top feeds each strap along
its length, and stays within the budget even where the top reaches a strap
at one end only. The strap pitch is therefore set by routing, not by drop:
each stacked via takes about 4 um of the Metal2 to Metal5 tracks at the rails
of its net, which at a pitch of 100.8 um costs 4% of the vertical tracks
there.

Room for the covariance floor
=============================

The B0 covariance floor adds a comparator and a multiplexer on each lane's
write-back path. The write-back registers of the six macros sit in the
covariance channels, and each channel keeps at least 15% of its rows free, so
that the added cells can be placed beside their nets. The placement stage holds
the 80 write-back registers of each facing pair in a region over its channel,
and the placer keeps other cells out of that region. The floorplan check
holds both: in placement 9 the channels were 4% used and all 240 write-back
registers lay in them.

Scan chains
===========

Every flip-flop becomes its scan twin with asynchronous reset
(``sg13g2_sdfrbp*``) after the floorplan. After the first global placement
the flip-flops are cut into twelve regions of equal count by alternate cuts in
x and y (in proportion where a cut has an odd number of parts), and each chain runs through its region in bands of four rows. The
registers of ``hclk`` and ``clk_fe`` in a region sit between two stretches of
``clk_core`` registers, behind a lockup latch (``sg13g2_dllrq_1``) that is
open while the launching clock is low, so that every crossing is one between
the core and another domain. A chain ends on a register that is no
synchronizer stage. ``scan_en`` reaches the scan flip-flops through a tree of
``sg13g2_buf_4`` with at most eight loads each, clustered by place, and every
reset net that reaches 64 registers or more is rebuilt the same way. Chains are numbered
from west to east in the order of their ``scan_in`` pins.
