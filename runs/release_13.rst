Release 1.3: the 160 MHz grade
==============================

``chest_fast`` is release 1.2's A0 with ``clk_core`` at 6.25 ns, on the same
outline, macros, pin places, power grid and spare groups. This record follows
it from the failing set of release 1.2's layout to its release run.

Failing set at 6.25 ns before any RTL change
--------------------------------------------

Release 1.2's routed layout (``full_17``) was timed with the fast grade's
constraints in sign-off's setting: ``signoff run signoff/chest_fast.toml
--only slack,electrical -D flow=build/flow`` (run ``fast_on_full17``). The
slack check failed with 246 of 23,906 setup endpoints under 0 ns at the slow
corner, worst -0.615 ns and -47.02 ns in all, and hold stayed at +0.110 ns.
Every path under 0 ns there had under 0.892 ns at 140 MHz. The early run of
``chest_fast`` on release 1.2's placed netlist passed (``sdc``, ``constrained``
and ``exceptions``, longest ``set_max_delay`` 6.0 ns).

``scripts/failing_set.tcl`` lists every failing endpoint from that run's
layout and parasitics, and ``scripts/failing_set.py`` groups them by start and
end register (both lanes in one row). It counts the same 246 endpoints and the
same worst path as the slack check.

.. list-table:: Setup endpoints under 0 ns at the slow corner, ``full_17`` at 6.25 ns
   :header-rows: 1

   * - Worst (ns)
     - Endpoints
     - From
     - To
   * - -0.615
     - 9
     - ``u_core.g_lane[*].u_lane.u_scale_im:result``
     - ``u_core.g_lane[*].u_lane.u_cmul:im_low``
   * - -0.583
     - 7
     - ``u_core.g_lane[*].u_lane:c_g_i``
     - ``u_core.g_lane[*].u_lane.u_cmul:im_low``
   * - -0.579
     - 19
     - ``u_core.g_lane[*].u_lane.u_scale_im:result``
     - ``u_core.g_lane[*].u_lane.u_cmul:re_low``
   * - -0.567
     - 6
     - ``u_core.g_lane[*].u_lane.u_cmul:im_low``
     - ``u_core.g_lane[*].u_lane:c5_product_im``
   * - -0.473
     - 7
     - ``u_core.g_lane[*].u_lane.u_cmul:re_low``
     - ``u_core.g_lane[*].u_lane:c5_product_re``
   * - -0.467
     - 4
     - ``u_core.u_samplebuf:pair_data``
     - ``u_core.u_samplebuf:rd_data``
   * - -0.456
     - 9
     - ``u_core.g_lane[*].u_lane:c_g_i``
     - ``u_core.g_lane[*].u_lane.u_cmul:re_high``
   * - -0.414
     - 1
     - ``u_core.u_covmem.u_ram1:u_macro``
     - ``u_core.u_covmem.u_ram1:a_rdata``
   * - -0.401
     - 8
     - ``u_core.g_lane[*].u_lane:c_g_i``
     - ``u_core.g_lane[*].u_lane.u_cmul:im_high``
   * - -0.376
     - 6
     - ``u_core.g_lane[*].u_lane:cp_slot_q``
     - ``u_core.g_lane[*].u_lane.u_scale_im:part_low``
   * - -0.303
     - 4
     - ``u_core.g_lane[*].u_lane:cp_right_q``
     - ``u_core.g_lane[*].u_lane.u_scale_im:result``
   * - -0.301
     - 5
     - ``u_core.u_innov:tap0_re``
     - ``u_core.u_innov:product_re``
   * - -0.291
     - 12
     - ``u_core.g_lane[*].u_lane:cp_slot_q``
     - ``u_core.g_lane[*].u_lane.u_scale_re:part_high``
   * - -0.287
     - 7
     - ``u_core.g_lane[*].u_lane:cp_shift_q``
     - ``u_core.g_lane[*].u_lane:c7_t_re``
   * - -0.283
     - 4
     - ``u_core.u_gain:tap_index``
     - ``u_core.u_gain:sum_re``
   * - -0.278
     - 7
     - ``u_core.u_gain:u0``
     - ``u_core.u_gain.u_cmul:re_high``
   * - -0.276
     - 1
     - ``port mid_first``
     - ``u_core.u_seq:dropped``
   * - -0.272
     - 1
     - ``port mid_first``
     - ``u_core.u_seq:record_complete``
   * - -0.270
     - 1
     - ``u_core.u_samplebuf:write_data``
     - ``u_core.u_samplebuf.u_ram0:u_macro``
   * - -0.269
     - 1
     - ``u_core.u_samplebuf:write_data``
     - ``u_core.u_samplebuf.u_ram1:u_macro``
   * - -0.264
     - 8
     - ``u_core.g_lane[*].u_lane:cp_slot_q``
     - ``u_core.g_lane[*].u_lane.u_scale_re:part_low``
   * - -0.259
     - 5
     - ``u_core.g_lane[*].u_lane.u_scale_im:result``
     - ``u_core.g_lane[*].u_lane.u_cmul:im_high``
   * - -0.255
     - 7
     - ``u_core.u_gain:u0``
     - ``u_core.u_gain.u_cmul:im_high``
   * - -0.249
     - 9
     - ``u_core.u_gain:u0``
     - ``u_core.u_gain.u_cmul:re_low``
   * - -0.240
     - 4
     - ``u_core.g_lane[*].u_lane.u_scale_re:part_low``
     - ``u_core.g_lane[*].u_lane.u_scale_re:product``
   * - -0.239
     - 4
     - ``u_core.g_lane[*].u_lane.u_scale_re:result``
     - ``u_core.g_lane[*].u_lane.u_cmul:re_high``
   * - -0.237
     - 9
     - ``u_core.g_lane[*].u_lane:g1_x``
     - ``u_core.g_lane[*].u_lane:acc_im``
   * - -0.233
     - 5
     - ``u_core.g_lane[*].u_lane:cp_shift_q``
     - ``u_core.g_lane[*].u_lane:c7_t_im``
   * - -0.224
     - 1
     - ``u_core.u_samplebuf:write_data``
     - ``u_core.u_samplebuf.u_ram2:u_macro``
   * - -0.224
     - 1
     - ``u_core.u_samplebuf:write_data``
     - ``u_core.u_samplebuf.u_ram3:u_macro``
   * - -0.224
     - 3
     - ``u_core.g_lane[*].u_lane:cp_rm_q``
     - ``u_core.g_lane[*].u_lane.u_scale_im:part_high``
   * - -0.221
     - 3
     - ``u_core.u_innov:tap0_re``
     - ``u_core.u_innov:product_im``
   * - -0.218
     - 10
     - ``u_core.g_lane[*].u_lane:g1_x``
     - ``u_core.g_lane[*].u_lane:acc_re``
   * - -0.218
     - 3
     - ``u_core.u_gain:tap_index``
     - ``u_core.u_gain:sum_im``
   * - -0.194
     - 4
     - ``u_core.g_lane[*].u_lane:cp_rm_q``
     - ``u_core.g_lane[*].u_lane.u_scale_re:part_low``
   * - -0.194
     - 3
     - ``u_core.g_lane[*].u_lane.u_scale_im:part_low``
     - ``u_core.g_lane[*].u_lane.u_scale_im:product``
   * - -0.193
     - 1
     - ``u_core.u_covmem.u_ram0:u_macro``
     - ``u_core.u_covmem.u_ram0:a_rdata``
   * - -0.177
     - 2
     - ``u_core.u_samplebuf:write_en``
     - ``u_core.u_samplebuf.u_ram2:u_macro``
   * - -0.158
     - 3
     - ``u_core.g_lane[*].u_lane:cp_rm_q``
     - ``u_core.g_lane[*].u_lane.u_scale_im:part_low``
   * - -0.154
     - 2
     - ``u_core.u_gain:tu_antenna_q``
     - ``u_core.u_gain.u_cmul:re_high``
   * - -0.144
     - 15
     - ``u_core.g_lane[*].u_lane:cp_shift_q``
     - ``u_core.g_lane[*].u_lane:cp_wr_data``
   * - -0.133
     - 4
     - ``u_fifo:rd_gray``
     - ``u_core.u_samplebuf:word``
   * - -0.129
     - 1
     - ``u_core.g_lane[*].u_lane:cp_slot_q``
     - ``u_core.g_lane[*].u_lane.u_scale_im:part_high``
   * - -0.121
     - 5
     - ``u_core.u_samplebuf:read_pair``
     - ``u_core.u_samplebuf:rd_data``
   * - -0.081
     - 3
     - ``u_core.g_lane[*].u_lane:t_digit``
     - ``u_core.g_lane[*].u_lane:t_sum``
   * - -0.078
     - 3
     - ``u_core.g_lane[*].u_lane:cp_slot_q``
     - ``u_core.g_lane[*].u_lane:gb_rd_data``
   * - -0.071
     - 3
     - ``u_core.u_gain:tu_antenna_q``
     - ``u_core.u_gain.u_cmul:im_low``
   * - -0.040
     - 1
     - ``u_core.u_innov:product_im``
     - ``u_core.u_innov:acc0_im``
   * - -0.035
     - 1
     - ``u_core.u_gain:right_q``
     - ``u_core.u_gain:u0``
   * - -0.033
     - 1
     - ``u_core.u_innov:product_im``
     - ``u_core.u_innov:acc1_im``
   * - -0.020
     - 1
     - ``u_core.u_samplebuf:read_macro``
     - ``u_core.u_samplebuf.u_ram0:u_macro``
   * - -0.020
     - 1
     - ``u_core.u_samplebuf.u_ram0:u_macro``
     - ``u_core.u_samplebuf.u_ram0:rdata``
   * - -0.013
     - 1
     - ``u_core.g_lane[*].u_lane:t_odd``
     - ``u_core.g_lane[*].u_lane:t_sum``

By unit, the set is the lanes' covariance engine (scale into the complex
multiplier, the multiplier's halves into ``c5_product``, the pass controls
``cp_slot_q``, ``cp_rm_q``, ``cp_right_q`` and ``cp_shift_q`` into the scale
and the t terms, and ``cp_wr_data``), the lanes' gain accumulator (``g1_x``
into ``acc``) and reciprocal digits, the gain unit's multiplier and row sum,
the innovation unit's products, the sample buffer's read return, write data
and enables, the covariance SRAMs' read data into ``a_rdata``, and
``mid_first`` into the sequencer. The joint detector's ``dec_*`` inputs are not
in it on this layout.

Release 1.2's RTL at 6.25 ns
----------------------------

Before any cut was counted, release 1.2's RTL was synthesized with the fast
grade's constraints and laid out by release 1.2's flow in ``build/fast``
(``make GRADE=fast``). Synthesis at 6.25 ns maps the arithmetic for the
shorter period: 62,829 cells against 62,233 at 7.142 ns, with 1.0% more
cell area. Placed slack at the slow corner, with the scan flip-flops, clock
gates, OCV and uncertainty in and clocks still ideal, was +0.153 ns, the
worst path being covariance SRAM 0's read data into ``a_rdata``. This is
inside the plan's bound for the RTL cuts (about -0.31 ns, 5% of the
period), and the stages that followed kept setup slack through routing:

.. list-table:: The fast grade's own stages (flow's figures, slow corner)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - placed, after the scan stitch (ideal clocks)
     - +0.153
     - -0.664
   * - clock tree
     - +0.126
     - +0.100
   * - global route
     - -0.195
     - +0.006
   * - detailed route
     - -0.285
     - +0.065
   * - routed repair (final)
     - +0.520
     - +0.123

Sign-off read the first routed layout (run ``fast_base0``, slack,
electrical and clocks) with setup at +0.496 ns at the slow corner and one
failing item: removal of ``fe_rst_n`` at the front-end synchronizer in shift
mode at the fast corner, -0.008 ns. Shift mode times the reset inputs against
the mean clock of their domain, and this layout put the synchronizer's leaf
0.1 ns after ``clk_fe``'s mean (release 1.2's worst removal in shift mode had
+0.110 ns). The ECO stage now gives ``fe_rst_n``'s reset pins delay cells
in the fast grade, as it does for ``core_rst_n`` in both; the branch is the
fast grade's alone, and the 140 MHz part's final DEF was checked unchanged
after it.

No RTL cut was built
--------------------

The plan's cuts were to run hardest first, judged by placed timing at
6.25 ns, until placed slack came within about 5% of the period. Release
1.2's RTL was inside that bound before the first cut, so none was built:

.. list-table:: The cuts, counted
   :header-rows: 1

   * - Unit
     - Flip-flops added
     - Cycles a slot
     - Update latency (cycles)
   * - Lanes (scale, complex multiplier, covariance pass)
     - 0
     - 0
     - 0
   * - Gain unit, innovation unit
     - 0
     - 0
     - 0
   * - Sample buffer (SRAM inputs, read return)
     - 0
     - 0
     - 0
   * - Joint detector inputs (sequencer, decision ring)
     - 0
     - 0
     - 0
   * - Total, against about 580 and 12,973 and 209
     - 0
     - 0
     - 0

The failing set of ``full_17`` came from a layout that synthesis and the
routed repair had built for 7.142 ns. On the fast grade's own layout the
same groups have from +0.67 to more than +1.5 ns (run ``fast_1``). The
twenty worst groups of the failing set:

.. list-table:: Worst slack of each group, slow corner, ``func``
   :header-rows: 1

   * - Group (from, to)
     - ``full_17`` at 6.25 ns
     - Fast grade (``fast_1``)
   * - lane ``u_scale_im.result``, ``u_cmul.im_low``
     - -0.615
     - +0.820
   * - lane ``c_g_i``, ``u_cmul.im_low``
     - -0.583
     - over +1.5
   * - lane ``u_scale_im.result``, ``u_cmul.re_low``
     - -0.579
     - +0.838
   * - lane ``u_cmul.im_low``, ``c5_product_im``
     - -0.567
     - over +1.5
   * - lane ``u_cmul.re_low``, ``c5_product_re``
     - -0.473
     - +1.035
   * - sample buffer ``pair_data``, ``rd_data``
     - -0.467
     - over +1.5
   * - lane ``c_g_i``, ``u_cmul.re_high``
     - -0.456
     - +0.791
   * - covariance SRAM 1, ``a_rdata``
     - -0.414
     - +0.911
   * - lane ``c_g_i``, ``u_cmul.im_high``
     - -0.401
     - over +1.5
   * - lane ``cp_slot_q``, ``u_scale_im.part_low``
     - -0.376
     - +1.144
   * - lane ``cp_right_q``, ``u_scale_im.result``
     - -0.303
     - +0.955
   * - innovation ``tap0_re``, ``product_re``
     - -0.301
     - over +1.5
   * - lane ``cp_slot_q``, ``u_scale_re.part_high``
     - -0.291
     - +0.942
   * - lane ``cp_shift_q``, ``c7_t_re``
     - -0.287
     - +1.026
   * - gain ``tap_index``, ``sum_re``
     - -0.283
     - +1.003
   * - gain ``u0``, ``u_cmul.re_high``
     - -0.278
     - over +1.5
   * - ``mid_first``, sequencer ``dropped``
     - -0.276
     - over +1.5
   * - ``mid_first``, sequencer ``record_complete``
     - -0.272
     - over +1.5
   * - sample buffer ``write_data``, SRAM 0
     - -0.270
     - +0.672
   * - sample buffer ``write_data``, SRAM 1
     - -0.269
     - +0.672

The plan's three named groups therefore stay as they are. The joint
detector's inputs have +0.632 ns or more (``dec_first`` into the decision
ring's ``used``), so neither late selection nor an input register with an
earlier ready is needed, and the ready timing is that of the 140 MHz part.
The sample SRAMs' enables are the block's worst register paths at +0.495 ns
and their write data has +0.672 ns, so they are not registered again, and
the sample read keeps its cycles. The inferred clock gates' enables have
+0.763 ns or more. The grade is still selected by the define ``CHEST_FAST``
in ``design_fast.json``; no RTL branch reads it in this release, and a
later cut would sit in its branch.

Final layout
------------

The worst paths of the fast grade's final layout at the slow corner in
``func`` (run ``fast_1``, grouped by ``scripts/failing_set.py`` from a
report of every endpoint under 1.5 ns):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Endpoints
     - From
     - To
   * - +0.376
     - 1
     - ``u_core_reset.stage`` (recovery)
     - spare flip-flop ``spare_grid4_sdfrbp_1_1``
   * - +0.495
     - 3
     - ``u_samplebuf.write_macro``
     - sample SRAM 1 (``A_MEN``)
   * - +0.515
     - 3
     - ``u_samplebuf.write_macro``
     - sample SRAM 0
   * - +0.567
     - 33
     - ``u_samplebuf.read_macro_delay``
     - ``u_samplebuf.pair_data``
   * - +0.632
     - 6
     - port ``dec_first``
     - ``u_decring.used``
   * - +0.672
     - 42
     - ``u_samplebuf.write_data``
     - sample SRAMs 0 and 1

The real half of the lanes' ``cp_wr_data``, whose paths the flow holds 3.0
ns under the period for B0's covariance floor, has 3.48 ns of setup slack
(``cp_wr_data[13]`` into the crossbar's ``b_wdata``), so the room is kept
whole. On ``full_17`` timed at 6.25 ns the same paths had 2.42 ns.

The layout holds 735 delay cells (893 in A0 of release 1.2), 61 of them
before SRAM pins, and its twelve chains hold 950 to 954 flip-flops, of
which 184 are spare flip-flops (11,424 in all).

Power
-----

Sign-off's power at the testbench's workload, typical corner:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - A0, 140 MHz (``full_17``)
     - A0 scaled to 160 MHz
     - Fast grade (``fast_2``)
   * - Clock tree
     - 19.25
     - 22.00
     - 21.02
   * - Registers
     - 41.25
     - 47.15
     - 47.38
   * - Logic
     - 17.73
     - 20.26
     - 18.83
   * - SRAMs
     - 10.90
     - 12.45
     - 12.29
   * - Total
     - 89.13
     - 101.86
     - 99.53

The fast grade comes in 2.3% under A0 scaled by the clock, against a goal
of 110 mW that allowed for 580 added flip-flops and 4% of upsizing. The
logic and the clock tree draw 7% and 4% less than A0's scaled figures,
although the logic has 1.0% more cell area, and the registers about the
same.

Whole sign-off run
------------------

``signoff run signoff/chest_fast.toml --record`` on the final layout (run
``fast_2``) ended in SIGNOFF PASS with 30 checks passed, and wrote the
grade's figures to ``runs/signoff.csv``. Setup slack at the slow corner is
+0.376 ns in ``func`` (the core reset's recovery at a spare flip-flop; the
worst register path has +0.495 ns), hold +0.090 ns (``shift``, fast corner),
IR drop 0.13% at the planned feed points, and 0 router and DRC violations.
The earlier run ``fast_1`` on the same layout had the same figures and
failed only ``rebuilt`` and ``record``, since the views were not yet
committed and ``runs/signoff.csv`` had no row for the grade.

The kit's extra DRC rules (``make drc-extra-fast``, run
``drc_extra_fast``, 43 minutes on six cores) and the stricter antenna deck
(``make antenna-strict-fast``) found no marker in the fast grade's GDS.

On the same layout the project's own checks pass: the equivalence proof of
the placed netlist with the RTL, the scan shift through all twelve chains
(11,424 flip-flops), the four-state check (5,661 samples, none unknown),
the floorplan and scan check on the placed and the routed layout, and the
footprint check of the views against release 1.0's.

Failed or not checked
---------------------

* The plan's RTL cuts for the lanes, the innovation unit, the sample
  SRAMs' inputs and the joint detector's inputs were not built, because the
  placed timing that was to judge them met the bound without them. Their
  flip-flop counts and cycle costs were therefore not measured.
* Trial cuts were written in scratch copies of the sources and not kept.
  For the lanes and the gain unit (operands held as digits, a scale that
  computes ``w_j`` ahead of the entries, products registered ahead of the
  gain accumulator: 351 flip-flops, 3 cycles a slot and 3 of update
  latency) the layout reached +0.118 ns before the routed repair, against
  -0.285 ns for release 1.2's RTL in the same flow. For the innovation
  unit, the sample buffer's enables, write data and read return, the
  sample FIFO's read side and late selection at the joint detector's
  inputs (158 flip-flops, no cycle) the whole layout signed off its slack
  at +0.362 ns, against +0.376 ns without them. Release 1.2's RTL already
  signs off with margin after the routed repair, so the cuts would have
  cost flip-flops and power for no gain at sign-off. Both trials passed
  the testbench in both grades; neither was run through a whole sign-off.
* The top-level testbench sends a slot's first midamble beat at least 40
  ``clk_core`` cycles after it has driven the slot's last chip, so the
  specification's bound of 16 cycles after the capturing ``clk_fe`` edge
  is not reached by it in either grade. This was not checked here by other
  means.
* The first routed layout failed shift-mode removal of ``fe_rst_n`` by
  8 ps; the delay cells of the fast grade's ECO stage mended it.
* B0 was not built on the fast grade, and its metal-only change was not
  tried there.
* The kit's density rules were not run, since the layout has no metal
  fill.
* The equivalence proofs hold ``test_mode`` at 0, as for the 140 MHz part.

Release run
-----------

Release 1.3 is commit 09e0c3d. From a fresh clone of it in a folder beside
the project's other folders, with an empty build folder, ``make signoff``
ran for 78 minutes and exited 0:

.. list-table::
   :header-rows: 1

   * - Part
     - ``--release`` run
     - Final DEF
   * - A0 (``chest``)
     - SIGNOFF PASS, 31 passed
     - byte for byte ``full_17``'s
   * - B0 (``chest_b0``)
     - SIGNOFF PASS, 32 passed
     - byte for byte ``full_b0_6``'s
   * - Fast grade (``chest_fast``)
     - SIGNOFF PASS, 31 passed (lock, rebuilt and record included)
     - byte for byte ``fast_2``'s

The DEF comparison of the 140 MHz part passed, and its copy with one cell
moved failed it. The scan shift, four-state check and floorplan checks
passed for A0 and for the fast grade, the footprint check for all three
parts' views, and B0's equivalence, scan shift, frozen and site checks with
their broken copies as in release 1.2. The test command (``make ci``)
passed from a fresh clone with an empty HOME in 869 seconds, on seven cores
that other runs shared.
