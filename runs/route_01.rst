=====================================================
Route 1: clock trees, routing and the first sign-off
=====================================================

The netlist of 66,158 cells and 10,897 registers went through the new
stages after placement: the clock trees, global route, detailed route and
an ECO on the routed database, then the GDS merge and the first whole
sign-off runs. Detailed routing ended with no violation in under a minute,
and a whole sign-off run took 13 minutes.

.. image:: route_01.png

Clock trees
===========

With a longest distance of 160 um between tree buffers, the builder chained
repeaters into a tree of 39 levels, 3,890 buffers and 4.7 ns of latency for
``clk_core``. Without that distance, and with clusters of at most eight
sinks, the tree has 12 levels, 1,840 buffers and about 1.9 ns at the slow
corner.

The SRAM clock pins were first hung on nets of the register tree that ran
about 1.0 ns ahead of the registers. Their long wires loaded the trunk, the
register latencies spread by 0.5 ns, and the hold repair put a 1.8 ns delay
cell on the select path of the sample buffer's read multiplexer, which then
missed setup by 0.565 ns at global route:

.. code-block:: text

   u_core.u_samplebuf.read_macro_delay[1][0]$_DFF_P_/Q (sg13g2_sdfrbpq_2)     2.915
   _062040_/Y (sg13g2_a22oi_1)                                                5.359
   rebuffer6688/X (sg13g2_dlygate4sd1_1)                                      7.194
   _062043_/Y (sg13g2_nand4_1)                                                9.131
   u_core.u_samplebuf.rd_data[39]$_DFFE_PP_/D                                 9.539
   slack (VIOLATED)                                                          -0.565

The 22 SRAM clock pins now leave the register tree before it is built and
get a tree of their own, rooted at a buffer beside the ``clk_core`` port,
with clusters up to 300 um wide. It reaches every SRAM 0.76 to 0.80 ns ahead
of the register mean at the slow corner by the placement estimate, and, by
the extraction of the routed layout in the clock report of ``make clocks``,
0.68 to 0.80 ns at the slow corner, 0.42 to 0.52 ns at the typical one and
0.27 to 0.35 ns at the fast one. The hold repair then pads the SRAMs' data
inputs with delay cells at the fast corner: 634 hold buffers behind the
tree and 441 more at global route, all with a margin of 0.1 ns.

The first sign-off timing run (``route_1``) failed hold in shift mode by
up to 0.986 ns, on 45 endpoints at the slow corner, all of them crossings
from ``hclk`` and ``clk_fe`` into ``clk_core``:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.98572 ns (at least 0),
     u_ahb.ahb_alive$_DFF_PN0_/Q to u_regs.u_host_sync.stage[0]$_DFF_PP0_/D;
     45 of 22737 endpoints miss, by 31.34 ns in all

The tester drives the three clocks in phase, and the ``hclk`` tree was 0.46
ns deep against the core's 1.9 ns. The clock stage now puts buffers at the
roots of ``hclk`` (15) and ``clk_fe`` (5) until their register means come
within 0.08 ns of the core's. In functional mode this moves nothing, since
the port budgets follow the tree and the crossings are bounded without
clock latency.

.. list-table::
   :header-rows: 1

   * - Clock, slow corner, routed
     - Registers
     - Mean latency (ns)
     - Skew (ns)
     - Port registers from the mean (ns)
   * - ``clk_core``
     - 10,338
     - 1.80
     - 0.35
     - 0.17
   * - ``hclk``
     - 88
     - 1.94
     - 0.01
     - 0.00
   * - ``clk_fe``
     - 471
     - 2.03
     - 0.36
     - 0.09

Routing and ECO
===============

Global routing on Metal2 to Metal5, with adjustments of 0.65, 0.5 and 0.15
from Metal2 up, crowds the strip east of the sample column and the mouths of
the sample channels, where up to 13 tracks too many cross a gcell edge
before the repair. After it no edge is over its free tracks, and the
detailed route has no violation.

.. image:: route_01_congestion.png

After extraction, the first layouts had a few pins over their limits, on
nets that global routing had estimated short: up to 381 fF at the read
register ``u_core.u_covmem.u_ram5.a_rdata[7]``, against 300 fF, and up to
2.694 ns of slew against 2.507 ns at the far end of a 990 um net, which the
repair read as 1.57 ns. Margins of 20% in the global route's repair did not
reach them, since sign-off's slow corner reads 12% more capacitance than the
nominal extraction and times the slew at the far end. The global route's
repair now also buffers every wire over 600 um (2,183 buffers), and the ECO
stage repairs slew and load on the extracted wires with 15% in hand.

In shift mode the core reset is timed against the mean clock arrival, and
the leaf of the reset synchronizer comes 0.14 ns later at the fast corner,
where removal missed by 5 ps. The ECO puts a delay cell before the two
synchronizer pins; in functional mode that reset has only its 7 ns bound.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup worst slack (ns)
     - Hold worst slack (ns)
     - Notes
   * - placed, ideal clocks
     - 0.599
     - -0.694
     -
   * - clock tree
     - 0.565
     - 0.100
     - 634 hold buffers
   * - global route, before repair
     - -1.760
     - -0.255
     - the sample buffer's read multiplexer
   * - global route
     - 0.100
     - 0.084
     - 2,183 buffers on long wires, 441 hold buffers
   * - detailed route
     - 0.548
     - 0.067
     - no router violation, 54 s
   * - ECO
     - 0.547
     - 0.067
     - 10 cells resized, 6 buffers, 1 delay cell
   * - sign-off ``route_6``
     - 0.174
     - 0.003
     - extracted at the corners' RC

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Slack items failed
     - Electrical items failed
     - Clock items failed
   * - ``route_1``
     - SRAM tree, short ``hclk`` tree
     - 3 (shift hold, -0.986 ns)
     - 4 (capacitance)
     - 2 (clock slew 718 ps at five registers)
   * - ``route_2``
     - trees balanced at their roots
     - 0
     - 6
     - 0
   * - ``full_1``
     - margins of 20% at global route
     - 1 (shift removal, -0.005 ns)
     - 8
     - 0
   * - ``route_4``
     - ECO on limits and the reset
     - 0
     - 2 (slew, 7% over)
     - 0
   * - ``route_6``
     - wires over 600 um buffered
     - 0
     - 0
     - 0

The clock slew of ``route_1`` did not come back once the trees were
balanced, and its cause was not traced.

The whole run ``full_1``, on the layout before the ECO, passed 25 checks, among them drc, lvs, routing,
antenna, grid, ir (0.11% drop), power (95.4 mW), rtl, equiv, gatesim and
mutants, and failed these:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail latch: 10 latches not listed under [[allow]] what = "latch":
             scan_lockup_1_0, scan_lockup_1_1, scan_lockup_6_0, scan_lockup_6_1, ...
           fail unread_input: 10 unread inputs not listed under [[allow]]
             what = "unread_input": haddr[0], haddr[1], hburst[0], hburst[1], ...
   FAIL  crossings    13 of 15 items passed
           fail reset/core_rst_n: stage 1 of 2 (u_core_reset.stage[0]) must feed
             one flip-flop of its own clock and nothing else, and feeds
             scan_lockup_6_2, u_core_reset.stage[1]
           fail synchroniser/u_fifo.wr_gray: stage 2 of 3 (u_fifo.u_wr_gray_sync.stage[5])
             must feed one flip-flop of its own clock and nothing else, and feeds
             scan_out[9], u_fifo.u_wr_gray_sync.stage[9]
   FAIL  slack        41 of 42 items passed
           fail removal/shift/fast_1p32V_m40C: -0.00492 ns (at least 0),
             core_rst_n to u_core_reset.stage[0]$_DFF_PN0_/RESET_B
   FAIL  electrical   11 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
             u_core.u_covmem.u_ram5.a_rdata[7]$_DFF_P_/Q 380.9 fF (at most 300)
           fail slew/func/slow_1p08V_125C: 2 pins over; worst rebuffer14888/A
             2.694 ns (at most 2.507)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for chest

The latches are the scan chains' lockup latches, and the unread inputs are
AHB address bits 1 and 0, ``hburst``, ``hprot`` and ``htrans[0]``, which the
RTL does not use; the sign-off configuration now allows both with their
reasons. The two crossing items come from the scan stitch, which puts a
lockup latch behind the first stage of the core reset synchronizer and ends
chain 9 on the second stage of the FIFO's write pointer synchronizer; they
stand in ``signoff/pending``.

The second whole run, ``full_2``, on the layout of ``route_6``, passed 27
checks and wrote the first figures to ``runs/signoff.csv``. It failed only
on the two structure rows of the pending list, under which nothing failed
any more; without them structure passes and crossings is open:

.. code-block:: text

   OPEN  crossings    13 of 15 items passed, 121 s
   PASS  electrical   19 of 19 items passed, 147 s
   PASS  slack        42 of 42 items passed, 150 s
   PASS  clocks       22 of 22 items passed, 320 s
   PASS  lvs          13 of 13 items passed, 719 s
   PASS  drc          3 of 3 items passed, 736 s
   figures: ... cell_area_um2=1.3755e+06 wire_length_um=5.0702e+06 power_mw=95.642
     period_ns=7.142 setup_slack_ns=0.17422 hold_slack_ns=0.003343

Long paths
==========

Setup is met at every corner, with 0.174 ns at the slow corner. The paths
nearest the period, for the RTL:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells
     - Slack (ns)
   * - ``u_core.u_samplebuf.read_macro_delay[1][1]``
     - ``u_core.u_samplebuf.rd_data[15]``
     - 16
     - 0.174; -1.760 at global route before repair
   * - ``u_core.g_lane[1].u_lane.u_cmul.im_high[20]``
     - ``u_core.g_lane[1].u_lane.c5_d_im[17]``
     - about 35
     - 0.238
   * - ``u_core_reset.stage[1]``
     - ``u_core.u_covmem.a_ce[5]`` (recovery)
     - 31, 28 of them buffers
     - 0.343 in ``route_2``

The first is the sample buffer's read multiplexer, whose select registers
drive the eight SRAMs' read registers across the 1,196 um of the sample
column.

Unchecked
=========

The kit's extra DRC rules and the density rules were not run. The RTL check
rests on random cycles for 618 of its 36,818 compare points. ``full_1`` ran
on a copy of the committed sources without the empty ``tb/pending``, since
sign-off refuses two lists of open items; ``full_2`` ran in the checkout. The
SRAMs' hold at the slow corner is met by the early tree and delay cells, but
how much of the 0.1 ns hold margin each SRAM input keeps was not reported.
