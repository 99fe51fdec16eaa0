=========================
Antpitta-CHEST unit interfaces
=========================

This document gives the hierarchy and the signals between the units of
``chest``. Every unit in ``clk_core`` has the inputs ``clk`` and ``rst_n``
(the synchronized core reset, active low, asynchronous assertion). A *pulse*
is high for exactly one cycle. Complex values are packed ``{im, re}`` with
equal widths. Widths not written are one bit.

Hierarchy and instance names
============================

.. code-block:: text

   chest
     u_core_reset      chest_reset_sync   clk_core
     u_fe_reset        chest_reset_sync   clk_fe
     u_sample_in       chest_sample_in    clk_fe
     u_fifo            chest_sample_fifo  clk_fe / clk_core
     u_ahb             chest_ahb          hclk
     u_regs            chest_regs         clk_core
     u_core            chest_core         clk_core
       u_seq           chest_seq
       u_samplebuf     chest_samplebuf
         u_ram0..u_ram7    chest_sram_sample   (macro instance u_macro inside)
       u_decring       chest_decring
         u_ram             chest_sram_dec
       u_tapmem        chest_tapmem
         u_ram             chest_sram_tap
       u_covmem        chest_covmem
         u_ram0..u_ram5    chest_sram_cov      (u_ramV holds vector V)
       u_remod         chest_remod
       u_innov         chest_innov
       u_gain          chest_gain
       g_lane[L].u_lane  chest_lane        (L = 0 .. LANES-1)

``LANES`` is a parameter of ``chest`` and ``chest_core`` (2 or 3).
``SLOTS = (6 + LANES - 1) / LANES`` is the number of vector slots of a lane.

Wrappers
========

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Function
   * - ``chest_sram_sample``
     - ``clk, ce, we, addr[7:0], wdata[47:0], rdata[47:0]``
     - 256x48 single port
   * - ``chest_sram_dec``
     - ``clk, ce, we, addr[7:0], wdata[31:0], rdata[31:0]``
     - 256x32 single port
   * - ``chest_sram_tap``
     - ``clk, ce, we, addr[5:0], wdata[63:0], rdata[63:0]``
     - 64x64 single port
   * - ``chest_sram_cov``
     - ``clk, a_ce, a_addr[7:0], a_rdata[31:0], b_ce, b_addr[7:0], b_wdata[31:0]``
     - 256x32 two-port, port A reads, port B writes
   * - ``chest_cg``
     - ``clk, enable, test_en, gclk``
     - ``sg13g2_slgcp_1`` (``GATE`` from ``enable``, ``SCE`` from ``test_en``)
   * - ``chest_sync``
     - ``#(WIDTH, STAGES) clk, rst_n, d[WIDTH-1:0], q[WIDTH-1:0]``
     - synchronizer, reset value 0, each bit its own chain; the FIFO's write
       side ties ``rst_n`` high, so that the front-end reset leaves its view of
       the core reset and of the read pointer alone
   * - ``chest_reset_sync``
     - ``clk, rst_n_in, test_mode, rst_n_out``
     - two-stage reset synchronizer, asynchronous assertion, bypassed when
       ``test_mode`` is 1

A memory wrapper drives ``MEN = ce``, ``WEN = ce & we``, ``REN = ce & ~we``
(port B of the covariance macro: write only), ties BIST inputs to 0, ``*_DLY``
to 1 and ``*_BM`` to all ones, and registers ``DOUT`` every cycle into
``rdata`` with no reset and no enable. A read with ``ce`` high in cycle t
gives ``rdata`` in cycle t+2.

Top-level connections
=====================

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - ``u_sample_in``
     - ``u_fifo``
     - ``wr_en``, ``wr_data[48:0]`` (bit 48 is the slot flag); ``wr_peer_reset``
       back (the core reset seen in ``clk_fe``: samples are dropped and counted)
   * - ``u_fifo``
     - ``u_core``
     - ``rd_valid``, ``rd_data[48:0]``, ``rd_pop`` back; ``rd_peer_reset``
       (the front-end reset seen in ``clk_core``), which also goes to
       ``u_regs``, where it holds ``SAMPLE_DROP``
   * - ``u_sample_in``
     - ``u_regs``
     - ``drop_gray[7:0]``, the dropped-sample count in Gray code, taken
       through a three-stage ``chest_sync`` in ``u_regs``
   * - ``u_ahb``
     - ``u_regs``
     - ``req_toggle``, ``req_write``, ``req_addr[11:2]``, ``req_wdata[31:0]``;
       back ``ack_toggle``, ``ack_rdata[31:0]``. Address and data are held from
       the toggle until the acknowledge. Toggles pass three synchronizer stages.
       ``u_ahb`` sees the core reset (output of ``u_core_reset``) through a
       two-stage ``chest_sync``; ``u_regs`` sees ``hresetn`` the same way, as
       ``ahb_alive``, a flip-flop of ``u_ahb`` that ``hresetn`` clears.
   * - ``u_regs``
     - ``u_core``
     - configuration and status, below

Register file and core
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (from ``u_regs``)
     - Function
   * - ``cfg_cell_en[2:0]``, ``cfg_noise_var[15:0]``, ``cfg_p0[15:0]``
     - out
     - live register values
   * - ``cfg_ar_shift[11:0]``
     - out
     - ``KALMAN_CFG[11:0]``, cell c at ``[4c +: 4]``
   * - ``cfg_code_en[47:0]``, ``cfg_scramble[47:0]``, ``cfg_q[47:0]``
     - out
     - cell c at ``[16c +: 16]``
   * - ``init_req``
     - out
     - ``CTRL.INIT``
   * - ``init_done``
     - in, pulse
     - clears ``CTRL.INIT``, unless a command was written while the init that
       serves the earlier one ran
   * - ``slot_active``, ``init_busy``
     - in
     - status levels
   * - ``slot_done``, ``slot_drop``, ``queue_overflow``, ``seq_error``
     - in, pulses
     - set ``IRQ_STATUS.SLOT_DONE`` and count ``SLOT_COUNT``; count
       ``DROP_COUNT``; set the sticky ``STATUS`` bits

The core latches the configuration at the start of each slot. ``done_irq``
is driven by a flip-flop in ``u_regs``.

Core units
==========

Chips
-----

``chips[575:0]`` carries chip q of cell c at ``[(16c + q)*12 +: 12]``, real
part in the low 6 bits. These are ``c[q]`` of the specification; a consumer
forms ``x_k = c[15 - k]``.

chest_remod
-----------

``start`` (pulse), ``dec_sym[95:0]``, ``code_en[47:0]``, ``scramble[47:0]``,
all three taken at ``start``; out ``done`` (pulse), ``chips[575:0]`` held from
``done`` until the next ``start``. Three chip engines, one a cell.

chest_innov
-----------

``test_mode``, ``start`` (pulse), ``cell_en[2:0]``, ``chips[575:0]``, ``sample[47:0]``
(the sample word of the measurement chip); tap memory port ``tm_req``,
``tm_addr[5:0]``, ``tm_gnt``, ``tm_rvalid``, ``tm_rdata[63:0]``; out ``done``
(pulse), ``e0[31:0]``, ``e1[31:0]`` held until the next ``start``.

chest_gain
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Function
   * - ``noise_var[15:0]``
     - in
     - R of the slot
   * - ``rc_start``, ``rc_antenna``, ``rc_e[31:0]``, ``rc_tvalid[2:0]``,
       ``rc_t[95:0]``
     - in
     - compute ``s``, ``rm``, ``es`` and ``u`` of one antenna from its
       innovation and up to three signed 32-bit ``t`` values
   * - ``rc_done``
     - out, pulse
     - reciprocal known
   * - ``rm0[15:0]``, ``es0[5:0]``, ``rm1[15:0]``, ``es1[5:0]``
     - out
     - reciprocal of each antenna, ``es`` signed, held until that antenna's
       next ``rc_start``
   * - ``test_mode``
     - in
     - clock gate test enable
   * - ``tu_start``, ``tu_vector[2:0]``, ``tu_slot[1:0]``, ``tu_antenna``,
       ``tu_shift[3:0]``
     - in
     - tap update of one vector (taps at addresses ``8v`` to ``8v+7``, gains
       in slot ``tu_slot`` of its lane, which drives ``gb_rd_slot``)
   * - ``tu_done``
     - out, pulse
     - the vector's eight words are written
   * - ``gb_rd_slot[1:0]``, ``gb_rd_index[3:0]``, ``gb_rd_data[31:0]``
     - out, out, in
     - gain buffer read of the lane that holds the vector (selected in
       ``chest_core``); data one cycle after the address
   * - ``tm_req``, ``tm_we``, ``tm_addr[5:0]``, ``tm_wdata[63:0]``,
       ``tm_gnt``, ``tm_rvalid``, ``tm_rdata[63:0]``
     - 
     - tap memory port

chest_lane
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Function
   * - ``test_mode``
     - in
     - clock gate test enable
   * - ``chips[575:0]``
     - in
     - chip array
   * - ``gp_start``, ``gp_slot[1:0]``, ``gp_cell[1:0]``, ``gp_macro[2:0]``
     - in
     - start a gain pass of the vector held in slot ``gp_slot``
   * - ``gp_busy``, ``gp_done``
     - out
     - ``gp_done`` pulses when all 16 ``g`` and ``t`` of the pass are stored
   * - ``gp_rd_ce``, ``gp_rd_addr[7:0]``, ``gp_rd_macro[2:0]``
     - out
     - port A read requests of the gain engine, from flip-flops
   * - ``gp_rd_valid``, ``gp_rd_data[31:0]``
     - in
     - read data in request order
   * - ``tvar[SLOTS*32-1:0]``
     - out
     - ``t`` of each slot, signed, held until the slot's next gain pass
   * - ``cp_start``, ``cp_slot[1:0]``, ``cp_macro[2:0]``, ``cp_rm[15:0]``,
       ``cp_es[5:0]``, ``cp_shift[3:0]``, ``cp_q[15:0]``
     - in
     - start a covariance pass; the lane latches all of these (``cp_es`` from
       -15 to 11)
   * - ``cp_busy``, ``cp_done``
     - out
     - ``cp_done`` pulses in the cycle after the last write request leaves
       the lane's output flip-flops
   * - ``cp_rd_ce``, ``cp_rd_addr[7:0]``, ``cp_rd_macro[2:0]``,
       ``cp_rd_valid``, ``cp_rd_data[31:0]``
     - out, in
     - port A reads of the covariance engine
   * - ``cp_wr_ce``, ``cp_wr_addr[7:0]``, ``cp_wr_macro[2:0]``,
       ``cp_wr_data[31:0]``
     - out
     - port B writes, from flip-flops
   * - ``gb_rd_slot[1:0]``, ``gb_rd_index[3:0]``, ``gb_rd_data[31:0]``
     - in, in, out
     - gain buffer read for the tap update, data registered

The gain and covariance engines run at once on different slots. ``gp_start``
and ``cp_start`` come only while the engine is not busy.

chest_covmem
------------

Holds ``u_ram0`` to ``u_ram5`` and the crossbar. For each lane L, the six
request groups of ``chest_lane`` arrive as packed vectors (``gp_rd_ce[L]``,
``gp_rd_addr[8L +: 8]`` and so on) and the read data go back as
``gp_rd_valid[L]``, ``gp_rd_data[32L +: 32]`` and the same for ``cp_rd``.
Each macro port takes the request whose macro field names it; the sequencer
never lets two requests name one port in one cycle. One register stage lies
on the way to each macro, on both ports, and one on the way back.
``init_start`` (pulse) with ``init_p0[15:0]`` writes ``p0 I`` into all six
matrices through port B in 256 cycles and ends with ``init_done`` (pulse).

chest_tapmem
------------

Holds ``u_ram``, the arbiter and the tap-out engine. Requesters in order of
priority: midamble load (``ml_we``, ``ml_addr[5:0]``, ``ml_wdata[63:0]``,
always served), the gain unit (``gn_*``, read and write), the innovation unit
(``in_*``, read) and the tap-out engine. Each requester has ``req``,
``gnt``, ``rvalid`` and shares ``rdata[63:0]``; a requester keeps ``req``
and its address until ``gnt``. ``to_start`` (pulse) with ``to_vector[2:0]``
and ``to_last`` sends the eight words of the vector on the tap port, with
``tap_last`` on the eighth beat when ``to_last`` is set; ``to_busy`` is high
from ``to_start`` until ``to_done`` (pulse), the cycle after the eighth beat
is accepted.

chest_decring
-------------

Decision port (``dec_data``, ``dec_first``, ``dec_valid``, ``dec_ready``),
``sym_avail`` (a whole symbol is stored), ``sym_req`` (pulse),
``sym_valid`` (pulse), ``sym_data[95:0]`` (held until the next request),
``seq_error`` (pulse). It implements the decision rules of the slot pairing.

chest_samplebuf
---------------

Holds the eight sample macros and the write control, with ``test_mode`` for
the write path's clock gate. From the FIFO:
``smp_valid``, ``smp_data[48:0]``, ``smp_pop``, ``fe_reset_seen``. Slot
records to the sequencer: ``rec_valid``, ``rec_dropped``, ``rec_buffer``,
``rec_pop`` (pulse); ``buf_release`` (pulse) with ``buf_release_id`` frees the
buffer of a complete record (a dropped record holds none); ``queue_overflow``
(pulse). A slot that ends while four records wait is lost even when
``rec_pop`` pulses in that cycle, and words that arrive while
``fe_reset_seen`` is high are ignored. Read port: ``rd_req`` (pulse),
``rd_buffer``, ``rd_chip[9:0]``; ``rd_valid`` (pulse), ``rd_data[47:0]`` from
a flip-flop. The read data passes two register stages: one 48-bit register
for each pair of neighbouring macros, then the final 4:1 multiplexer.

chest_seq
---------

``slot_done`` pulses for every slot, dropped ones included, and
``slot_drop`` with it for a dropped slot, both with the slot's last tap beat;
``buf_release`` and the return of ``mid_ready`` wait for the slot's last
covariance write.

Holds the slot state machine, the midamble port handshake, configuration
latching, vector dealing, the update scheduler with its per-matrix
scoreboard, the init command and the status pulses. It drives every
``*_start`` of the units above and the lane multiplexers of ``chest_core``.

Latencies
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - From
     - To
     - Cycles
   * - ``chest_samplebuf``
     - ``rd_req``
     - ``rd_valid``
     - 5
   * - ``chest_decring``
     - ``sym_req``
     - ``sym_valid``
     - 6
   * - ``chest_tapmem``
     - grant
     - ``rvalid``
     - 3
   * - ``chest_covmem``
     - read request
     - ``gp_rd_valid``, ``cp_rd_valid``
     - 4
   * - ``chest_covmem``
     - ``init_start``
     - ``init_done``, with the last write at the macros
     - 257
   * - ``chest_remod``
     - ``start``
     - ``done``
     - 18
   * - ``chest_innov``
     - ``start``
     - ``done``, six vectors, every request granted
     - 103
   * - ``chest_gain``
     - ``rc_start``
     - ``rc_done``
     - 26
   * - ``chest_lane``
     - ``gp_start``, ``cp_start``
     - ``gp_done``, ``cp_done``
     - 269, 268

Size of the units
=================

The table gives the synthesized netlist of the frozen RTL (commit 5cef324,
the netlist of route 3) by unit, beside the plan's estimate at ``LANES`` = 2.
It is written by ``make unit-size``. Cells are counted as in the README: every
instance of the netlist, the 16 SRAMs included. The sign-off size figure of
67,030 cells leaves out the 16 SRAMs, and its logic cell figure of 63,934
leaves out the 3,094 buffers and the two tie cells as well. Area is the
Liberty area of the slow corner.

Registers, clock gates and SRAMs belong to the unit that their instance name
starts with. The netlist is flat, and synthesis names most combinational cells
by number, so such a cell is given to the unit whose registers, SRAM pins and
clock gates it drives, through any further logic and without reset pins. Of
55,753 such cells, 268 drive more than one unit and are given to the one with
the most endpoints. One inverter drives only reset pins and is given by its
inputs, and the 12 buffers from a tie cell to ``scan_out`` belong to no unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
     - Plan's estimate (cells)
     - Ratio
   * - Kalman lane 0
     - 17,818
     - 2,664
     - 274,601
     - 9,300
     - 1.92
   * - Kalman lane 1
     - 17,813
     - 2,664
     - 274,308
     - 9,300
     - 1.92
   * - Gain unit
     - 11,726
     - 1,192
     - 156,586
     - 5,500
     - 2.13
   * - Innovation unit
     - 3,760
     - 337
     - 48,677
     - 1,900
     - 1.98
   * - Remodulator
     - 3,466
     - 728
     - 60,394
     - 1,500
     - 2.31
   * - Slot sequencer
     - 1,546
     - 387
     - 29,025
     - 1,200
     - 1.29
   * - Memory interfaces
     - 8,501
     - 2,305
     - 170,170
     - 4,500
     - 1.89
   * - Register file and AHB bridge
     - 1,626
     - 424
     - 31,419
     - 2,500
     - 0.65
   * - Sample input
     - 597
     - 487
     - 25,118
     - 800
     - 0.75
   * - Reset synchronizers
     - 4
     - 4
     - 196
     -
     -
   * - Multiplexers of ``chest_core``
     - 161
     - 48
     - 3,324
     -
     -
   * - ``scan_out`` buffers
     - 12
     - 0
     - 87
     -
     -
   * - SRAMs
     - 16
     -
     - 1,244,377
     -
     -
   * - Total
     - 67,046
     - 11,240
     - 2,318,281
     - 36,500
     - 1.84

The plan's estimates add up to 36,500 cells against the customer's estimate
of about 31,000. Five units are more than 1.5 times their estimate. In each
of them most registers have an enable, and the kit's flip-flops have none, so
synthesis adds a hold multiplexer of an ``a22oi`` gate and an inverter to
every such bit (10,866 ``a22oi`` gates in the whole netlist).

Kalman lane
   Each lane holds three gain buffers (``g_slot[s].ring``, 16 entries of 32
   bits, 1,536 flip-flops) whose entries shift or turn through a multiplexer,
   and a read multiplexer over the 48 entries for the tap update. The
   covariance engine adds the complex multiplier ``chest_cmul`` and the two
   ``chest_scale`` multipliers, each split into high and low partial products
   with their own registers, and the row sums (``c_p``, ``t_sum``).

Gain unit
   The tap store holds 512 flip-flops behind a clock gate a tap. The datapath
   holds the reciprocal (``chest_recip``, with ``e * rm`` by Horner's rule on
   the quotient bits), a complex multiplier for ``g * u`` and the decay and
   saturation of ``t``.

Innovation unit
   Two complex multiply-accumulate paths, one for each antenna with 28-bit
   accumulators, take their chips from the 576-bit chip array, and the tap
   words are held in registers that each serve two taps.

Remodulator
   The chip array of 576 flip-flops is held from ``done`` to the next
   ``start`` behind enable multiplexers, and each of the three chip engines
   keeps its own decisions, code counts and Walsh and scrambling logic.

Memory interfaces
   Every wrapper registers its macro's read data every cycle (672 flip-flops
   over the 16 macros), and the covariance crossbar registers each port's
   request and each reader's return. The sample buffer adds a 48-bit register
   for each macro pair before its final multiplexer, the decision ring its
   hold register and the tap memory its four-entry request queue.
