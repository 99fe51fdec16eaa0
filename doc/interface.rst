=============================
Antpitta-CHEST interface
=============================

This document gives every port and register of ``chest`` as the integrator
and the testbench see them. Functions and formats are those of the block
specification (*Antpitta-CHEST block specification*). A transfer on a
valid/ready port takes place in a cycle in which both are high. A valid,
once raised, stays high with its data unchanged until the transfer.

The ports are the same in the A0 and B0 revisions. The registers differ only
in the covariance floor fields of ``KALMAN_CFG``, which B0 implements and A0
reserves.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     - 
     - north
     - core clock, 140 MHz (160 MHz in the fast grade)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low, at least 200 ns
   * - ``clk_fe``
     - in
     - 1
     - 
     - west
     - front-end clock, 30.72 MHz
   * - ``fe_rst_n``
     - in
     - 1
     - async
     - west
     - front-end reset, active low, at least 200 ns
   * - ``fe_data``
     - in
     - 48
     - ``clk_fe``
     - west
     - one chip of both antennas: [11:0] antenna 0 I, [23:12] antenna 0 Q,
       [35:24] antenna 1 I, [47:36] antenna 1 Q
   * - ``fe_valid``
     - in
     - 1
     - ``clk_fe``
     - west
     - ``fe_data`` holds a chip; at most one chip a cycle, no back-pressure
   * - ``fe_slot``
     - in
     - 1
     - ``clk_fe``
     - west
     - with ``fe_valid``: this chip is chip 0 of a slot
   * - ``dec_data``
     - in
     - 96
     - ``clk_core``
     - east
     - decisions of one symbol: [31:0] cell 0, [63:32] cell 1, [95:64] cell
       2; bits 2k and 2k+1 of a cell are the I and Q decision of code k, in
       the convention of the block specification's Remodulation section
   * - ``dec_first``
     - in
     - 1
     - ``clk_core``
     - east
     - first decision word of a slot
   * - ``dec_valid``, ``dec_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - east
     - handshake of the decision port
   * - ``mid_data``
     - in
     - 64
     - ``clk_core``
     - east
     - two midamble taps: [15:0] I and [31:16] Q of tap 2k, [47:32] I and
       [63:48] Q of tap 2k+1; beat 8v + k of a slot carries taps 2k and 2k+1
       of vector v
   * - ``mid_first``
     - in
     - 1
     - ``clk_core``
     - east
     - first midamble beat of a slot
   * - ``mid_valid``, ``mid_ready``
     - in, out
     - 1, 1
     - ``clk_core``
     - east
     - handshake of the midamble port
   * - ``tap_data``
     - out
     - 64
     - ``clk_core``
     - east
     - two updated taps, in the layout of ``mid_data``
   * - ``tap_last``
     - out
     - 1
     - ``clk_core``
     - east
     - last beat of an update
   * - ``tap_valid``, ``tap_ready``
     - out, in
     - 1, 1
     - ``clk_core``
     - east
     - handshake of the tap port
   * - ``hclk``
     - in
     - 1
     - 
     - north
     - AHB clock, 80 MHz
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB reset, asserted asynchronously, released with ``hclk``, at least
       200 ns
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     - 
     - ``hclk``
     - north
     - AHB-Lite slave inputs; ``hburst`` and ``hprot`` are not used
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``done_irq``
     - out
     - 1
     - ``clk_core``
     - north
     - level interrupt, ``IRQ_STATUS.SLOT_DONE`` and ``CTRL.IRQ_EN``, from a
       flip-flop
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - tester
     - north
     - 0 in functional mode; 1 and 1 in shift mode
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - 12, 12
     - tester
     - north
     - scan chains; ``scan_out`` is 0 before scan insertion

Sample stream
-------------

A chip is taken on each ``clk_fe`` edge with ``fe_valid`` high. The slot
starts at the chip with ``fe_slot`` and holds 864 chips; chips after the
864th and before the next ``fe_slot`` are ignored. The sample path stores a
slot only in a free buffer. The FIFO cannot fill while the core runs, since
the core takes a word every cycle; chips that would find it full are lost and
not counted. A slot that finds no free buffer (the tracker
still reads both) or that ends early is dropped and counted in
``DROP_COUNT`` when ``IRQ_STATUS.SLOT_DONE`` is set. While the core is in
reset the chips are dropped and counted in ``SAMPLE_DROP``. A chip taken
before ``fe_rst_n`` falls is stored, and the slot being received then ends as
dropped. Chips in the first three ``clk_fe`` cycles after ``fe_rst_n`` rises
are neither stored nor counted.

Midamble and decision ports
---------------------------

``mid_ready`` is high while the tracker waits for a slot's first midamble beat
and during its midamble load, and low from the 48th beat until the slot's
last update has sent its last tap beat and written its last covariance entry.
It is also low while the init command runs and during a core reset.
Beats with ``mid_first`` low are accepted and discarded while the tracker
waits for a ``mid_first`` beat. A ``mid_first`` beat during a load starts the
load again.

``dec_ready`` is high while the decision ring has room for one symbol and
its holding register is free, which it is again four cycles after each
accepted word, or up to three cycles later when the tracker fetches a symbol
in that time. Words that will be discarded wait for room too. The ring holds
64 symbols, more than a slot. The tracker takes a symbol out of the ring when
it fetches it, up to one update before that update starts. Words are accepted
independently of the midamble port, and an update starts when its word is in
the ring and the tracker is ready for it.

Both speed grades have this ready timing in ``clk_core`` cycles. At the fast
grade's 6.25 ns period, the joint detector's inputs keep their 2.9 ns budget.

Tap port
--------

After update m of a slot, the taps of each active vector leave in vector
order, eight beats a vector (taps 0 and 1 first). ``tap_last`` marks the last
beat of the update. ``tap_ready`` may be held low for any time: the tracker
stalls, and the update of a vector waits until all beats of that vector's
previous taps have been accepted. No tap is lost.

Contention
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - AHB write to a configuration register during a slot
     - the register changes at once and is read back at once; the tracker
       uses the new value from the next slot
   * - init command during a slot
     - ``CTRL.INIT`` reads 1 until the command has run, after the slot's last
       update and before the next slot's midamble load
   * - init command while the init of an earlier command runs, up to the
       cycle in which that init ends
     - ``CTRL.INIT`` reads 1 until one more init has run after it, with the
       value that ``P0`` holds when that init starts
   * - init command that meets a slot's first midamble beat while the
       tracker waits (in one cycle, or both waiting when an init ends)
     - the slot runs first, and the init after it
   * - ``tap_ready`` low across an update or slot boundary
     - the next tap update of each vector waits for its previous beats; the
       next slot's midamble waits for the last beat
   * - decision ring full
     - ``dec_ready`` low until the tracker has read a symbol
   * - sample slot with both buffers in use
     - the slot is dropped; its midamble and decisions are consumed and answered
       with the midamble taps; ``DROP_COUNT`` counts it
   * - read of a counter while it increments
     - the value before or after the increment
   * - read of ``SAMPLE_DROP`` while ``fe_rst_n`` clears it
     - the value before the clear or 0
   * - write of 1 to clear ``QUEUE_OVERFLOW``, ``SEQ_ERROR`` or ``SLOT_DONE``
       in the core cycle of an event that sets the bit
     - the bit stays set
   * - AHB access while the core is in reset
     - ERROR response, no register changes
   * - AHB write cut by ``hresetn``
     - takes effect in full or not at all

AHB-Lite slave
==============

The slave decodes 4 KB. Only word transfers (``hsize`` = 2) are supported; a
transfer of any other size ends with an ERROR response. ``haddr[1:0]`` are
ignored. Addresses with no register read as zero and ignore writes, with an
OKAY response. Every NONSEQ or SEQ transfer waits in its data phase
(``hreadyout`` low) while it crosses into ``clk_core`` and back; IDLE and BUSY
transfers get a zero-wait OKAY. An ERROR response takes two cycles, the
first with ``hreadyout`` low. A transfer whose register access has not yet
taken place when the core reset is asserted ends with ERROR and changes no
register. One whose access has already taken place, up to about three
``hclk`` cycles before it completes, ends OKAY, and the reset then returns
the register to its reset value.

Registers
=========

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43484553
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0
     - [0] ``INIT``: write 1 to set every covariance matrix to ``p0 I``;
       reads 1 until done. Writing 0 has no effect. The init that follows a
       core reset by itself leaves it at 0 and shows in ``INIT_BUSY``.
       [1] ``IRQ_EN``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x0
     - [0] ``SLOT_ACTIVE`` (RO): from a slot's first midamble beat until
       ``mid_ready`` returns at its end.
       [1] ``INIT_BUSY`` (RO): an init runs, the automatic one or a command.
       [2] ``QUEUE_OVERFLOW`` (W1C), [3] ``SEQ_ERROR`` (W1C)
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0x0
     - [0] ``SLOT_DONE``: set when a slot's last update has sent its last
       tap beat
   * - 0x010
     - ``CELL_EN``
     - RW
     - 0x7
     - [2:0] cell enables
   * - 0x014
     - ``NOISE_VAR``
     - RW
     - 0x0400
     - [15:0] R, unsigned, ADC units squared
   * - 0x018
     - ``P0``
     - RW
     - 0x4000
     - [15:0] initial diagonal of the covariance
   * - 0x01C
     - ``KALMAN_CFG``
     - RW
     - 0x888
     - [3:0], [7:4], [11:8] AR shift of cells 0, 1, 2;
       [19:16] ``FLOOR_K``, the floor exponent k (floor ``0x8000 >> k``);
       [20] ``FLOOR_EN``, enables the floor. Both fields exist in B0 only
       and reset to 0 there. In A0 bits [20:16] read as zero and ignore
       writes.
   * - 0x020, 0x024, 0x028
     - ``CELL0_CODE`` to ``CELL2_CODE``
     - RW
     - 0x0000FFFF
     - [15:0] ``CODE_EN``, [31:16] ``SCRAMBLE``
   * - 0x02C, 0x030, 0x034
     - ``CELL0_Q`` to ``CELL2_Q``
     - RW
     - 0x0010
     - [15:0] process noise q
   * - 0x038
     - ``SLOT_COUNT``
     - RO
     - 0x0
     - [15:0] slots finished, dropped ones included, counted when
       ``IRQ_STATUS.SLOT_DONE`` is set, wrapping
   * - 0x03C
     - ``DROP_COUNT``
     - RO
     - 0x0
     - [15:0] dropped slots, counted when ``IRQ_STATUS.SLOT_DONE`` is set,
       wrapping
   * - 0x040
     - ``SAMPLE_DROP``
     - RO
     - 0x0
     - [7:0] chips dropped while the core was in reset, saturating at 255;
       cleared by ``fe_rst_n``

Unused bits read as zero. The core reset returns every register to its reset
value except ``SAMPLE_DROP``. ``hresetn`` alone changes no register.
