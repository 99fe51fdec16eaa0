=================
Integration notes
=================

These notes are for the modem top level. Ports and registers are in the
interface document (*Antpitta-CHEST interface*), the function and the physical
plan in the block specification (*Antpitta-CHEST block specification*).

Clocks and resets
=================

``clk_core`` (140 MHz), ``hclk`` (80 MHz) and ``clk_fe`` (30.72 MHz) are
asynchronous to each other and may come from unrelated sources. The block
holds all its own synchronizers. Each reset may be asserted at any time, alone
or with the others, and must stay low for at least 200 ns. ``hresetn`` must be
released in step with ``hclk`` as the AHB specification requires; the other two
may be released at any time.

After ``core_rst_n`` the block sets all six covariance matrices to ``P0``
times the identity by itself, which takes about 270 core cycles, and then
waits for a slot.

Software sequence
=================

1. Program ``CELL_EN``, ``NOISE_VAR``, ``P0``, ``KALMAN_CFG``, ``CELLn_CODE``
   and ``CELLn_Q``.
2. Write ``CTRL.INIT`` = 1 if ``P0`` differs from its reset value, and set
   ``CTRL.IRQ_EN`` if the interrupt is used.
3. For each slot, ``done_irq`` rises after its last tap beat. Clear it by
   writing 1 to ``IRQ_STATUS.SLOT_DONE``.

Registers written during a slot take effect from the next slot, so the
configuration of one slot is always consistent.

Joint detector
==============

The joint detector sends, for every slot, 48 midamble beats with
``mid_first`` on the first and 44 decision words with ``dec_first`` on the
first. It must start a slot's midamble after the slot's last chip has been
received by the block and before the next slot's last chip, so that the block
can pair the midamble with the right samples. Decision words may be sent ahead
of the tracker; the ring holds 64 symbols. The updated taps return after every
symbol, eight beats a vector in vector order, with ``tap_last`` on the last
beat of the update. ``tap_ready`` may be held low for any time without loss.

Timing at the boundary
======================

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``dec_*``, ``mid_*``, ``tap_*``
     - ``clk_core``
     - 2.9 ns
     - 2.9 ns
   * - ``done_irq``
     - ``clk_core``
     - 
     - 3.6 ns
   * - AHB-Lite (``h*``)
     - ``hclk``
     - 6.3 ns
     - 6.9 ns
   * - ``fe_*``
     - ``clk_fe``
     - 14.6 ns
     - 
   * - ``scan_*``, ``test_mode``
     - tester, 25 MHz
     - 25% of the period
     - 25% of the period

Delays count from the mean arrival of the clock at the block's port
registers. The block is characterized with a ``sg13g2_buf_4`` driving each input and a
load of 10 fF on each output.

Power and layers
================

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
supply grid. Its supply pins are the TopMetal1 straps, which the top reaches
from TopMetal2. TopMetal2 is free over the whole block. The static IR drop
inside the block is held to 3% of the supply on each rail; the top's own drop
adds to it.

The block's drop is computed with the supply fed only where the top's
TopMetal2 straps cross the block's TopMetal1 straps. The top must run
horizontal TopMetal2 straps of each rail over the block at most 200 um apart,
with vias to every TopMetal1 strap of the same net that they cross. The
analysis places the VDD straps 100 um above the die's bottom edge and every
200 um from there, and the VSS straps 100 um above each VDD strap.
``scripts/feed_points.py`` writes these points from the routed DEF into the
sign-off configuration.
