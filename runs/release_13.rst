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
