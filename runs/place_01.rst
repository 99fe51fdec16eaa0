=========================================
Placement 1: reset released through a chain
=========================================

The first netlist of the RTL (68,925 cells, 10,971 registers) went through
the floorplan, the scan swap, the power grid, timing-driven global
placement, the scan stitch and legalization. The placed design missed the
slow corner by 0.297 ns, with ideal clocks.

Two kinds of endpoint failed. The worst were lane 0's
``u_scale_re.part_low`` registers, reached from ``cp_slot_q`` through 33
cells, four of them buffers on the slot select. The second kind were
recovery checks of the decision ring, such as ``u_decring.sequence_word[1]``,
whose reset left ``u_core_reset`` through 28 buffers in series:

.. code-block:: text

   u_core_reset.stage[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)       0.304
   _058536_/X (sg13g2_mux2_1)                                 0.504
   rebuffer14121/X (sg13g2_buf_1)                             0.637
   ...                                                  26 buffers
   rebuffer14155/X (sg13g2_buf_1)                             6.753
   u_core.u_decring.sequence_word[1]$_DFFE_PP0P_/RESET_B      6.755
   slack (VIOLATED)                                          -0.165

The repairs of global placement had buffered the reset and ``scan_en`` nets
for slew and fanout one stretch of wire at a time, which gives chains rather
than trees. The stitch now removes the buffers and inverters on ``scan_en``
and on every reset net that reaches 64 registers or more, and builds a tree
of ``sg13g2_buf_4`` with at most eight loads a buffer, clustered by place.
The core reset then reaches its 978 registers through three levels, and the
recovery paths were no longer among the failing ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup worst slack (ns)
     - TNS (ns)
     - Worst recovery slack of the decision ring (ns)
   * - before
     - -0.297
     - -3.459
     - -0.165
   * - after, on the next netlist (placement 2)
     - -3.276
     - -47.576
     - 1.585

The worst slack of the two runs is not comparable, since the netlist
changed between them; the lane paths are the subject of placement 2.
