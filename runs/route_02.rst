===============================================================
Route 2: the split subtraction stage and the synchronizer joins
===============================================================

Two changes followed placement 8 and the first whole sign-off runs. The
covariance engine now joins the high and low parts of the complex product in
a stage of its own, so that the subtraction of the rounded product from P is
a single add (one more cycle in each covariance pass, 37,026 cycles a slot
against 36,983). The scan stitch keeps every synchronizer stage that feeds a
further stage off the end of a chain and of each stretch of one clock. Every
stage then ran again, from synthesis (66,168 cells, 11,045 registers) to the
GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup worst slack (ns)
     - Hold worst slack (ns)
   * - global placement
     - -0.095
     - -0.722, ideal clocks
   * - placed
     - +0.673
     - -0.686, ideal clocks
   * - clock tree
     - +0.481
     - +0.100
   * - routed
     - -0.021
     - +0.080
   * - ECO
     - +0.118
     - +0.080
   * - sign-off (``full_4``), slow corner
     - -0.366
     - +0.318

The whole sign-off run passed the crossings check, so both of its pending
rows went, and failed setup at the slow corner on three endpoints:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.36632 ns (at least 0),
     u_core.u_samplebuf.read_macro_delay[1][2]$_DFF_P_/Q to
     u_core.u_samplebuf.rd_data[33]$_DFFE_PP_/D; 3 of 23033 endpoints miss

This is the sample buffer's read multiplexer, whose select and data run the
length of the 1,196 um sample column; route 1 had it at +0.174 ns, and the
flow's own extraction reads it 0.48 ns better than sign-off. It is listed in
``signoff/pending``; the fix is a register stage between the column and the
multiplexer, in the RTL. The run ``full_5`` recorded the new figures in
``runs/signoff.csv``. Hold passed at every corner (+0.064 ns at the fast
corner in shift mode), DRC, LVS, antennas and routing were clean, the IR drop
read 0.15%, and the workload's power was 96.7 mW.
