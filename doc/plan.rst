=================================
Antpitta-CHEST block specification
=================================

Antpitta-CHEST tracks the downlink channel of a TD-SCDMA serving cell and two
neighbor cells on two receive antennas. Each slot starts from six midamble
channel estimates (cell c, antenna a), each of 16 complex taps. For every data
symbol the remodulator rebuilds each cell's chips from the joint detector's
hard decisions, the innovation unit compares the rebuilt signal with the
stored sample, and the Kalman lanes update every tap vector and its 16x16
error covariance. The updated taps go back to the joint detector after each
symbol.

The block is one flat level named ``chest`` in IHP SG13G2, with its 16 SRAMs
placed in it. The core clock is 140 MHz, or 160 MHz in the fast grade
(``chest_fast``). Ports and registers are specified in
the interface document (*Antpitta-CHEST interface*); this document gives the
function, the schedule, clocks and resets, memories, test and the physical
plan.

Two revisions are delivered. A0 is the first. B0 adds a floor on the
diagonal of the covariance, which is programmed in ``KALMAN_CFG`` and is off
after reset. Everything else is the same in both, and the text names B0 only
where the two differ.

Vectors and numbering
=====================

There are three cells (c = 0 is the serving cell) and two antennas. Vector
``v = 2c + a`` holds the 16 taps of cell c at antenna a. A vector is active
when its cell is enabled in ``CELL_EN``. Tap k of a vector is its k-th
complex coefficient, k = 0 to 15.

Slot structure
--------------

A slot is 864 chips at 1.28 Mcps. Chip n of the slot is the n-th sample word
after the sample that carries ``fe_slot``. There are 44 data symbols of
spreading factor 16, 22 in each data field. Symbol m (0 to 43) occupies

- chips 16m to 16m + 15 for m < 22,
- chips 16m + 144 to 16m + 159 for m >= 22,

and its *measurement chip* ``n_m`` is the last of these (16m + 15 or
16m + 159).

Fixed-point formats
===================

All arithmetic is two's complement integer arithmetic. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity. ``sat16(z)``
limits z to [-32768, 32767] and ``usat16(z)`` to [0, 65535]. Two steps round
to nearest, because a floor there would bias the covariance and the taps
upward at every update::

   round15(p)  = (p + 2^14) >>> 15
   decay(t, n) = t - ((t + 2^(n-1)) >>> n)   for n = 1..15,   decay(t, 0) = t

No other rounding occurs anywhere in the tracker.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Stored as
     - Value of one LSB
   * - Sample ``y`` (I, Q)
     - signed 12 bits
     - 1 ADC unit
   * - Chip ``x`` (re, im)
     - signed 6 bits, range -16 to 16
     - 1
   * - Tap ``h`` (I, Q)
     - signed 16 bits
     - 2^-8 ADC unit
   * - Covariance entry ``P`` (re, im)
     - 16 bits; the real part of a diagonal entry is unsigned (0 to 65535),
       every other part signed
     - 2^-15 of the covariance unit, which is 16 ADC units squared per chip
       squared (2^20 tap LSB squared)
   * - Gain vector ``g`` (re, im)
     - signed 16 bits
     - 2^-9 of the covariance unit times one chip
   * - Innovation ``e`` (I, Q)
     - signed 16 bits
     - 2^-2 ADC unit
   * - Gain-pass sum ``t``
     - signed, magnitude at most 2^24
     - as ``s``
   * - Variance ``s``
     - unsigned 28 bits, at least 1, below 2^27 from any input
     - 2^-5 ADC unit squared
   * - Reciprocal ``r``
     - mantissa ``rm`` unsigned 16 bits, exponent ``es`` signed
     - ``1/s = rm * 2^(-31-es)``
   * - Noise variance ``R`` (``NOISE_VAR``)
     - unsigned 16 bits
     - 1 ADC unit squared
   * - Process noise ``q`` (``CELLn_Q``), initial value ``p0`` (``P0``)
     - unsigned 16 bits
     - as a diagonal entry of ``P``

The covariance format gives a diagonal range below 2 with an LSB of 2^-15,
so every B0 floor value 2^-k (k = 0 to 15, that is 0x8000 down to 0x0001) is
representable. Complex values keep real and imaginary parts (I and Q) in
separate fields of equal width.

Remodulation
============

The decision word of symbol m holds 2 bits for each of 16 codes of each cell.
For cell c and code k, bit ``32c + 2k`` is the I decision and bit
``32c + 2k + 1`` the Q decision. A bit of 0 stands for +1 and a bit of 1 for
-1, so the symbol is ``d_k = dI_k + j dQ_k``.

Code k of spreading factor 16 has the chips ``w_k[q] = (-1)^popcount(k & q)``
for q = 0 to 15, which is Hadamard row k. The number k is not the code number
of *Spreading and modulation (TDD)* (3GPP TS 25.223), which numbers the codes
along the OVSF tree. The cell's scrambling chip is ``v[q] = (-1)^b`` with b
bit q of the cell's ``SCRAMBLE`` field, followed by the rotation by ``j^q``
from q = 0, which is a quarter turn behind the standard's ``j^(q+1)``. The
standard's code multiplier and first quarter turn are not applied, so the
joint detector sends each decision multiplied by them. Only codes whose bit
is set in the cell's ``CODE_EN`` field contribute:

.. code-block:: text

   a[q] = sum over enabled k of d_k * w_k[q]           (re and im in -16..16)
   b[q] = a[q] * v[q]
   c[q] = b[q] * j^(q mod 4)      q mod 4 = 0: ( re,  im)   1: (-im,  re)
                                           2: (-re, -im)   3: ( im, -re)

The chip vector used by the Kalman update is the symbol's chips in reverse
order, ``x_k = c[15 - k]``, so that the measurement model is
``y[n_m] = sum_k h_k x_k + noise`` for the symbol's measurement chip.

Update of one symbol
====================

Let ``A`` be the set of active cells. One update runs the following steps, in
this order of data dependence. All sums are exact.

1. Innovation, for each antenna a::

      acc_a = sum over c in A, k = 0..15 of x_k(c) * h_k(c, a)      (complex, no conjugate)
      e_a   = sat16( ((y_a << 8) - acc_a) >>> 6 )                   (I and Q apart)

   ``y_a`` is antenna a's sample at the measurement chip, and ``h`` are the
   taps left by the previous update (or the midamble estimates at the first
   update of a slot).

2. Gain pass, for each active vector v = (c, a)::

      G_i = sum over j of P_ij * conj(x_j(c))       (complex; diagonal real part read unsigned)
      g_i = sat16(G_i >>> 6)                         (I and Q apart)
      t_v = sum over i of Re(x_i(c) * g_i) = sum_i (xr_i * gr_i - xi_i * gi_i)

3. Reciprocal, for each antenna a::

      s_a  = max(1, (R << 5) + sum over active vectors v of antenna a of t_v)
      n    = bit length of s_a   (1 to 27, so es = -15 to 11)
      es   = n - 16
      ms   = s_a >> es  if es >= 0,  s_a << -es  otherwise      (2^15 <= ms < 2^16)
      rm   = min(65535, floor(2^31 / ms))

   The three cells of one antenna share one innovation, so they share one
   variance and one reciprocal.

4. Scaling by the reciprocal. For a complex value z::

      scale(z) = sat16(shift(Re z * rm, 10 + es)) + j sat16(shift(Im z * rm, 10 + es))
      shift(p, n) = p >>> n  for n >= 0,   p << -n  for n < 0     (exact before saturation)

   ``u_a = scale(e_a)``. For vector v, ``w_j = scale(conj(g_j))`` is formed
   with an exponent of its own, ``ew`` in place of ``es``, the smallest value
   from ``es`` up at which no part of any ``w_j`` of the vector saturates::

      peak = max over the parts p of conj(g_0) .. conj(g_15) of  (p * rm  for p >= 0,  -p * rm - 1  for p < 0)
      ew   = max(es, (bit length of peak) - 25)

   So ``w`` keeps its proportion to ``conj(g)``, and the matrix that step 6
   subtracts stays Hermitian but for the rounding of each entry (1 LSB). Where ``ew`` exceeds ``es``, that matrix is
   ``2^(es - ew)`` of the Kalman step, which takes less from the covariance
   and keeps it positive semidefinite. Since ``rm`` is at least 2^15, a shift
   left (``es < -10``) saturates every nonzero product of ``u``, and ``ew`` is
   at least -9 wherever ``g`` is nonzero, so an implementation needs no left
   shifter.

5. Tap update of each active vector v = (c, a), with the cell's AR shift
   ``sc`` (``KALMAN_CFG``)::

      dh_k = round15(g_k * u_a)        (complex product, I and Q apart)
      h_k' = sat16(decay(h_k + dh_k, sc))

6. Covariance pass of each active vector, entries in row-major order
   (address 16i + j)::

      d   = P_ij - round15(g_i * w_j)                (complex, I and Q apart)
      f   = decay(decay(d, sc), sc)
      P_ij' = usat16(Re f + q_c) + j 0   for a diagonal entry (i = j)
      P_ij' = sat16(Re f) + j sat16(Im f) otherwise

   The AR model is ``h <- a h`` with ``a = 1 - 2^-sc``, so the covariance is
   scaled by ``a^2`` in two steps of shifts and subtractions. ``sc = 0``
   means ``a = 1``. The saturation of the diagonal at 65535 keeps a covariance
   that grows without observations (a cell with no active codes) at its
   maximum instead of wrapping to zero. The imaginary part of a diagonal
   entry is written as 0, since the matrix is Hermitian; rounding alone would
   let it drift without limit at ``sc = 0``.

   B0 can hold each diagonal entry at a floor of 2^-k of the covariance unit,
   with k the ``FLOOR_K`` field of ``KALMAN_CFG``. When ``FLOOR_EN`` is set,
   the diagonal entry is written as::

      P_ii' = max(usat16(Re f + q_c), 2^(15-k)) + j 0

   The floor is stored as ``0x8000 >> k``, which is 0x8000 (1.0) at k = 0 and
   0x0001 (2^-15) at k = 15. It is taken after the saturation, so a result
   that is clamped to 0 is written as the floor. The saturation at 65535 is
   not affected, because the floor is at most 0x8000. Off-diagonal entries
   are never floored. Without the floor the covariance of a neighbor cell
   that fades can collapse, and the tracker then fails to follow the cell
   when it returns. A0, and B0 with ``FLOOR_EN`` clear, write the diagonal as
   ``usat16(Re f + q_c)``.

A derivation of the constants: with the covariance unit of 16 tap-LSB squared
at 2^16, ``g`` at 2^-9, ``e`` at 2^-2 and ``s`` at 2^-5, the Kalman gain step
``dh = g e / s`` and the covariance step ``dP = g g^H / s`` both come to
``2^6 g z / s`` in stored units, which ``rm * 2^(-31-es)`` and the shifts
above realize as ``scale`` followed by ``>>> 15``.

Slot-level behaviour
====================

- At the slot's first midamble beat the tracker latches every configuration register
  (``CELL_EN``, ``NOISE_VAR``, ``KALMAN_CFG`` shift fields, ``CELLn_CODE``,
  ``CELLn_Q``). A write during a slot takes effect from the next slot. In B0
  the floor fields ``FLOOR_K`` and ``FLOOR_EN`` of ``KALMAN_CFG`` are latched
  with the shift fields and follow the same rule.
- The 48 midamble beats of a slot replace all six tap vectors.
- Each of the 44 decision words starts one update. After each update the taps
  of every active vector leave on the tap port in vector order, eight beats a
  vector, two taps a beat, ``tap_last`` on the last beat of the update.
- The covariance matrices persist from slot to slot. The init command sets
  every matrix to ``p0 I`` (diagonal real part ``p0``, all other parts 0),
  with the value that ``P0`` holds when the init starts. It runs between
  slots. A command written while the init that serves an earlier command runs
  is kept, and one more init runs after that one. After a core reset it runs once by itself with the reset value of
  ``P0``. In B0 the init command writes exactly ``p0 I`` as well. Its diagonal
  is not floored, even where ``p0`` lies below the floor, because only a
  covariance pass applies the floor.
- A dropped slot (see below) consumes its 48 midamble beats and 44 decision
  words, answers each of its 44 updates with the midamble taps of the active
  vectors of its latched ``CELL_EN``, unchanged, and writes no covariance.
  It applies no floor in B0.

Slot pairing
------------

The sample path, the midamble port and the decision port each mark the start
of a slot (``fe_slot``, ``mid_first``, ``dec_first``). Every sample slot ends
after its 864th chip, at the next ``fe_slot`` or at a front-end reset,
whichever comes first, and then enters a queue of four slot records. A slot
that ended with 864 chips stored in a free buffer is *complete*. A slot that
found no free buffer, or ended early, is *dropped*. A chip taken before
``fe_rst_n`` falls is stored like any other, because the front-end reset ends
the slot 12 ``clk_core`` cycles after the core sees it, once the last chip
taken before it has crossed. A slot whose 864th chip was taken is therefore
complete, and one whose mark was taken leaves a dropped record. The record of
a slot that the reset ends is in the queue at most 17 ``clk_core`` cycles
after ``fe_rst_n`` falls, a synchronizer that resolves late included, so for
such a slot the midamble bound below counts 20 cycles from that fall.

A ``mid_first`` beat during a midamble load restarts the load of the same
slot, with the same slot record and configuration.

A midamble sequence starts with a ``mid_first`` beat. It belongs to the oldest
slot record in the queue. A record leaves the queue at its slot's first
midamble beat, so four records can wait beside the running slot. If the queue
is empty, the slot is taken as one whose samples were lost (a reset or a late
sequence) and is handled as a dropped slot. The decision sequence of a slot
starts with ``dec_first`` and has exactly 44 words. After a core reset, and
after the 44th word, decision words without ``dec_first`` are accepted and
discarded, and midamble beats without ``mid_first`` outside a midamble load
are accepted and discarded. A ``dec_first`` word in the middle of a sequence
is stored as an ordinary word and sets ``STATUS.SEQ_ERROR``. When a slot ends
while the queue holds four records, it is lost without a record and
``STATUS.QUEUE_OVERFLOW`` is set; the slots are then no longer aligned with
the joint detector, and software must reset the core.

The joint detector is expected to send a slot's first midamble beat at least
16 ``clk_core`` cycles after the ``clk_fe`` edge that captures the slot's last
chip, and before the next slot's last chip. After a reset, a slot mark is
stored once it arrives at least three ``clk_fe`` cycles after ``fe_rst_n``
rises, or two ``clk_core`` and three ``clk_fe`` cycles after ``core_rst_n``
rises. The front end must not send ``fe_slot`` earlier; such a mark may be
lost, and its slot then leaves no record.

The bound holds in both grades with margin. The last chip is written to the
sample FIFO at the next ``clk_fe`` edge, its write pointer passes three
synchronizer stages, and the slot's record enters the queue two cycles
later, so the record is ready 10 cycles after that edge in the 140 MHz part
and 11 in the 160 MHz grade, at the worst phase of ``clk_fe`` against
``clk_core``. A synchronizer that resolves late adds one cycle. A first beat
sent before the record is ready finds the queue empty: the slot is handled
as dropped and counted in ``DROP_COUNT``, and the next midamble sequence is
paired with the late record, that is, with the previous slot's samples.

With no active vector a slot sends no tap beats. Its end, which sets
``SLOT_DONE`` and returns ``mid_ready``, is then the end of its last update.

Schedule and cycle budget
=========================

The sequencer lists the active vectors antenna by antenna (antenna 0 cells
0, 1, 2, then antenna 1 cells 0, 1, 2) and deals entry i of the list to lane
``i % LANES`` as its slot ``i / LANES``. With all six active and two lanes,
lane 0 takes v0, v4, v3 and lane 1 takes v2, v1, v5. A lane has one gain
buffer for each of its slots (three at ``LANES = 2``, two at ``LANES = 3``),
so a vector's gain stays in place from its gain pass to the end of its
covariance pass. The lane computes each ``w_j`` from ``g_j`` and the
antenna's reciprocal while it runs the covariance pass, and so needs no w
buffer. It keeps, from each gain pass, the largest part of the slot's gains,
from which it finds ``ew`` in the cycles before the pass's first product.

A lane has two engines that run side by side on different matrices: the gain
engine (complex 16x6 MAC) and the covariance engine (complex 16x16 MAC). The
rules are:

1. The remodulation of update n+1 starts when every gain pass and the
   innovation of update n are done. The innovation of update n+1 starts after
   the last tap write of update n.
2. The gain pass of a vector for update n+1 starts when the chips of n+1 are
   ready, that vector's covariance pass of update n has issued its last
   write and its tap update of update n is done, since both read its gain
   buffer. The gain engine takes its slots in order.
3. An antenna's reciprocal is computed once all its active vectors' gain
   passes and its innovation are done.
4. The tap update of a vector starts when its antenna's reciprocal is known
   and every beat of the vector's previous taps has been accepted.
5. The covariance pass of a vector starts when its antenna's reciprocal is
   known. The covariance engine takes its slots in order.
6. A vector's taps leave once its tap update is done, in vector order.

A covariance macro is read on port A and written on port B. A gain pass and a
covariance pass never use one matrix at once, and a covariance pass writes
entry i after reading it, so no address is read and written in one cycle.

.. list-table:: Budget at ``LANES = 2``, six active vectors
   :header-rows: 1

   * - Item
     - Cycles
   * - Gain or covariance pass (256 entries and pipeline)
     - about 270
   * - One lane's three gain passes
     - about 810
   * - Steady update period (gain passes of update n+1 overlap the covariance passes of n)
     - about 850
   * - Slot: midamble load, first fill and 44 updates
     - about 38,000 (limit 49,999)
   * - Update latency, with the decision word sent after the previous
       update's covariance passes have ended: decision word, remodulation,
       three gain passes, reciprocal, tap updates and 48 beats
     - about 950 (limit 1,200)

Units
=====

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``chest``
     - top: reset synchronizers, clock gates, the three domains
   * - ``chest_sample_in``
     - ``clk_fe``: capture registers, write half of the sample FIFO, dropped-sample counter
   * - ``chest_sample_fifo``
     - eight 49-bit words, Gray pointers, both halves
   * - ``chest_ahb``
     - ``hclk``: AHB-Lite slave and its half of the register handshake
   * - ``chest_regs``
     - ``clk_core``: register file and the core half of the handshake
   * - ``chest_core``
     - ``clk_core``: sequencer, slot queue, memories, crossbar, lanes, gain,
       innovation and remodulation units
   * - ``chest_seq``
     - slot and update sequencing, vector dealing, per-matrix scoreboard
   * - ``chest_lane``
     - one Kalman lane: gain engine, covariance engine, gain buffers, write-back
       (with the covariance floor in B0)
   * - ``chest_gain``
     - variance, reciprocal, innovation scaling, tap update
   * - ``chest_innov``
     - innovation of both antennas
   * - ``chest_remod``
     - three chip engines and the chip array
   * - ``chest_tapmem``
     - tap memory, its arbiter, midamble load and tap-out
   * - ``chest_decring``
     - decision ring
   * - ``chest_sram_*``, ``chest_cg``, ``chest_sync``
     - wrappers of the SRAM macros, the clock gate cell and the synchronizer

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk_core``
     - 7.142 ns (140 MHz), 6.25 ns (160 MHz) in the fast grade
     - everything except the two items below
   * - ``hclk``
     - 12.5 ns (80 MHz)
     - AHB-Lite slave and its half of the register handshake
   * - ``clk_fe``
     - 32.552 ns (30.72 MHz)
     - sample capture and the write half of the sample FIFO

The clocks are asynchronous to each other. Samples cross through the
asynchronous FIFO with Gray pointers, register accesses through a toggle
handshake with address and data held stable, and the dropped-sample count as
a Gray-coded counter. The Gray pointers, the counter and the request and
acknowledge toggles pass three synchronizer stages in the receiving domain;
each side's view of the other side's reset passes two. A reset therefore
reaches the far side before a pointer or toggle that it has cleared, and
requests and acknowledges are also masked while the far side's reset is
seen. The front-end reset clears neither FIFO pointer, so that the chips
written before it are still read: the write pointer is cleared only while the
core reset is seen in ``clk_fe``, by a view that the front-end reset leaves
alone. The register that a read of ``SAMPLE_DROP`` takes is loaded from the
count's third stage and holds its value while the front-end reset is seen in
``clk_core``, because that reset clears the count's bits at slightly
different times.

Speed grades
------------

The block is delivered in two speed grades with one footprint. The 140 MHz
part (``chest``) and the 160 MHz grade (``chest_fast``) have the same RTL,
registers, ports, memories and modes, and the same outline, pin places and
power grid. The fast grade is synthesized and laid out for its own period,
and it is selected by its constraints and configuration alone, since it met
its period without a change of the RTL. Every cycle count of this specification, the latencies and the ready
timing at the ports included, therefore holds for both grades. Times scale
with the period. The longest update latency allowed, 1,200 cycles, is
8.57 us in the 140 MHz part and 7.5 us in the fast grade.

Resets
------

Each domain has its own active-low reset, asserted asynchronously.
``core_rst_n`` and ``fe_rst_n`` are released through two-stage synchronizers
in their domains. ``hresetn`` is released by the AHB system in step with
``hclk`` and is used directly in that domain. In test mode the synchronizers
are bypassed. Every reset must stay asserted for at least 200 ns, which is six
``clk_fe`` periods, with all three clocks running, long enough for every
synchronizer of the far sides to see it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Clears
     - Ports during the reset
     - First cycle after it ends
   * - ``core_rst_n``
     - all ``clk_core`` state: registers, slot queue, sample buffer states,
       decision ring, tap memory state, sequencer; the FIFO read half; the
       core half of the register handshake. Covariance contents are lost and
       the init command runs by itself.
     - ``dec_ready``, ``mid_ready``, ``tap_valid``, ``done_irq`` low; samples
       dropped and counted; an AHB access ends with ERROR
     - ``dec_ready`` rises at the third ``clk_core`` edge after
       ``core_rst_n`` rises, ``mid_ready`` once the init that follows it has
       run; words without a slot mark are discarded; samples are stored from
       the next ``fe_slot``
   * - ``hresetn``
     - the AHB front end and the core half of the handshake (through its
       synchronizer); registers keep their values
     - ``hreadyout`` high, ``hresp`` OKAY
     - a transfer is served
   * - ``fe_rst_n``
     - the capture enable and the dropped-sample counter; a chip taken
       before it falls is still stored, and the slot being received then ends
       as dropped
     - samples are ignored
     - samples are stored from the next ``fe_slot``

Modes
-----

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1 and the tester drives all three clocks at 25 MHz, in phase from one
source. Every flip-flop is a scan flip-flop. There are twelve chains
(``scan_in[11:0]``, ``scan_out[11:0]``) of at most 1,000 flip-flops,
stitched by placement; the design holds 11,240 flip-flops. A chain changes clock
domain only through a lockup latch and never ends on a synchronizer's first
stage. The stages of one synchronizer lie in one chain in their own order, so
that a stage's scan output drives only the next stage. Because one tester
clock drives all three clock trees in shift mode, every path between two
domains is held to at least 0.5 ns at every corner, which outlasts the skew
between the trees. The functional constraints state this bound in place of a
hold check between the asynchronous clocks. Clock gates are ``sg13g2_slgcp_1`` behind ``chest_cg``, with the test
enable driven by ``test_mode``. Coarse gates switch off an idle lane's
engines, the gain unit, the innovation unit and the sample write path. Since
release 1.1, synthesis also gates the registers on a free clock that share
an enable in sets of eight or more, with at most eight behind one gate (305
gates), apart from the registers in
``constraints/clock_gating_exceptions.txt``, and the scan swap drives their
test enables from ``test_mode`` as well.

Physical plan
-------------

The outline, the macro columns and channels, the pins, the power grid and
the scan chains are derived in *Antpitta-CHEST floorplan and power grid*.

Memories
========

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Use
   * - Sample buffer
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 8
     - two slot buffers of four macros; chip n at macro ``n[9:8]``, address
       ``n[7:0]``; word bits [11:0] antenna 0 I, [23:12] antenna 0 Q,
       [35:24] antenna 1 I, [47:36] antenna 1 Q
   * - Covariance
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 6
     - matrix of vector v in macro v; entry (i, j) at address 16i + j; bits
       [15:0] real, [31:16] imaginary; port A reads, port B writes
   * - Taps
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - taps 2k and 2k+1 of vector v at address 8v + k; bits [15:0] I and
       [31:16] Q of tap 2k, [47:32] I and [63:48] Q of tap 2k+1
   * - Decisions
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 1
     - ring of 64 symbols; cell c of ring symbol s at address 4s + c

Every macro sits behind a wrapper that ties the BIST inputs off, ties
``*_DLY`` to 1 and the bit masks to all ones, and registers the read data in
the cycle it appears, with no logic in front of the flip-flops. A read
requested in cycle t (address and enable at the macro's inputs before edge
t+1) gives data at the wrapper's output in cycle t+2.

A path that crosses the die (a lane to a far covariance macro, the sample
buffer to the innovation unit) has a register at each end. The covariance
crossbar puts one register stage on the way to each macro, on both ports,
and one on the way back, so a lane's read issued one cycle after another
lane's last write to that macro reaches the macro after it.
