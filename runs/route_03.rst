==========================================================
Route 3: the sample read register stage and the RTL freeze
==========================================================

Route 2 ended open on setup at the slow corner, on the sample buffer's read
multiplexer:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.36632 ns (at least 0),
     u_core.u_samplebuf.read_macro_delay[1][2]$_DFF_P_/Q to
     u_core.u_samplebuf.rd_data[33]$_DFFE_PP_/D; 3 of 23033 endpoints miss

The sample buffer now registers the read data of each pair of neighbouring
macros in a 48-bit register beside the pair, and the final 4:1 multiplexer
reads those four registers (commit 5cef324, read latency 5 cycles, 192 more
flip-flops). This was the last RTL change: the RTL is frozen at that commit,
and the outline that 56% starting utilization gives for its netlist (67,046
cells, 11,240 flip-flops) is fixed in the floorplan script at 454 rows by
5,392 sites, a die of 2,608.32 x 1,738.80 um (4.535 mm2, 55.9% at the
floorplan).

Three more faults came out of the runs on the new netlist.

* The region that placement 9 gave the write-back registers covered the whole
  covariance channel, so the crossbar and read-data logic crowded the channel
  mouths. Global routing ended with congestion (GRT-0115) at x = 698 to
  706 um and setup at -3.36 ns after repair. The region is now a band of
  eight rows across the middle of each channel, which keeps all 240
  write-back registers and the room for the next stepping's cells there and
  leaves the rest of the channel open (channels 38%, 49% and 48% used).
* The whole run ``full_6`` failed crossings on one scan join,
  ``u_fifo.u_wr_peer_sync.stage[0] feeds scan_lockup_5_1``, because that
  chain's front-end stretch held the synchronizer's first stage but not the
  stage it feeds. The stitch now keeps every synchronizer's stages in one
  chain, each just ahead of the stage that it feeds.
* ``full_6`` also read setup -0.094 ns at the slow corner on the new 4:1
  multiplexer, where the ECO stage had read +0.347 ns, and hold +0.001 ns at
  the fast corner in shift mode on a path from the FIFO (``clk_fe``) into the
  sample buffer (``clk_core``). The routed repair now aims 0.5 ns above zero
  setup, since sign-off's slow corner reads 12% more wire capacitance, and
  the functional constraints hold every path between clock domains to
  0.5 ns or more, since in shift mode one tester clock drives all three trees
  and the flow does not time that mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup worst slack (ns)
     - Hold worst slack (ns)
   * - global placement
     - -1.119
     - -0.719, ideal clocks
   * - placed
     - +0.544
     - -0.692, ideal clocks
   * - clock tree
     - +0.570
     - +0.100
   * - global route, after repair
     - -0.478
     - -0.182
   * - routed
     - -0.103
     - +0.081
   * - ECO
     - +0.515
     - +0.078
   * - sign-off (``full_7``), worst mode and corner
     - +0.335 (``func``, slow)
     - +0.065 (``shift``, fast)

Global routing ended without congestion (3,518 gcell edges over the adjusted
capacity, all with free tracks), and detailed routing and the ECO stage's
routing with 0 violations. The ECO's hold and slew repair left 1,616 delay
cells in the final netlist.

The clock report of the final layout (``make clocks``) reads the register
leaves of ``clk_core`` at 1.665 to 2.003 ns at the slow corner (mean 1.802,
skew 0.338 ns) and the SRAM clock pins 0.35 to 0.84 ns ahead of that mean;
the clock tree stage had them 0.76 to 0.78 ns ahead of its own estimate of
the mean (1.931 ns). The lead falls short of the plan's 1.0 ns at some
macros after routing, since the ECO's repair and the extracted wires move the
register leaves more than the SRAM tree. The SRAM paths meet
setup and hold at every corner with that lead. ``hclk`` and ``clk_fe`` have
their registers within 0.04 ns of the core's mean, for shift mode.

The whole run ``full_7`` passed every check but two: slack, which failed only
because the pending row of route 2 no longer matched a miss, and record,
whose figures had moved. With the row removed, ``full_8`` recorded the new
figures in ``runs/signoff.csv``.

.. code-block:: text

   PASS  crossings    15 of 15 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 227 points of
           power.sources; VSS at the 209 points of power.sources

The IR drop was computed with the supply fed only where the top's TopMetal2
straps cross the block's TopMetal1 straps, as the integration notes ask:
0.17% (2.1 mV). The kit's extra DRC rules were not run (``[decks]
extra_rules = false``).

The release check: ``make signoff`` on a machine with an empty build folder,
at commit 8a02ae0, rebuilt the layout from synthesis to GDS in 11 minutes,
with the same stage figures (ECO stage +0.515 ns setup, +0.078 ns hold), and
the sign-off command (version 1.6d) ended in SIGNOFF PASS with 30 checks
passed, the figures equal to those that ``full_8`` recorded (its record
check passed). The project's scan shift (12 chains), four-state check (5,661
samples, no unknown control output), clock report and floorplan check
passed in the same run.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, rebuilt, levels, faults
