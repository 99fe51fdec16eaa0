==========================================================
Placement 8: synchronizer stages at the ends of chain stretches
==========================================================

The first whole sign-off run failed the crossings check twice, on the scan
chains:

.. code-block:: text

   reset/core_rst_n: stage 1 of 2 (u_core_reset.stage[0]) must feed one
     flip-flop of its own clock and nothing else, and feeds scan_lockup_6_2
   synchroniser/u_fifo.wr_gray: stage 2 of 3 (u_fifo.u_wr_gray_sync.stage[5])
     must feed one flip-flop of its own clock and nothing else, and feeds scan_out[9]

The stitch kept only a synchronizer's first stage off the end of a chain. A
stage that feeds a further stage may be followed only by a flip-flop's scan
input, which the functional mode's case analysis removes, and never by a
lockup latch or a scan output. A trial stitch marked every stage whose output
reaches another synchronizer stage and moved it off the end of each
stretch of one clock. In the trial's placed netlist none of the 42 such
stages had another load, and the chain ends were ordinary registers.

The same trial ended placement at -1.028 ns, against +0.599 ns for the stitch
of this revision on the same netlist:

.. code-block:: text

   u_core.g_lane[0].u_lane.u_cmul.re_low[9]  ->  c5_d_re[16]     -1.028
   about 60 cells: the four-operand sum of 35 bits in the covariance
   engine's subtraction stage, (P <<< 15) + 2^14 - 1 - high <<< 8 - low

That stage holds a reduction of three operands and a carry-propagate add of
35 bits, more than the specification's pipelining rule allows, so its slack
moves by a nanosecond with any change of placement. The trial stitch was
held back until that stage was split in two; both went in together
(route 2).
