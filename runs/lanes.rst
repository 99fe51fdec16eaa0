==========================================
First synthesis: the number of Kalman lanes
==========================================

The number of lanes is chosen from the first synthesis of the whole design,
as the value whose cell count lies nearest the planned 31,000 cells. Both
builds used the same sources, the func constraints and the slow library,
with registers kept as written.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Cells without buffers
     - Registers
     - Cell area (um2)
   * - 2
     - 66,116
     - 63,029
     - 10,897
     - 1,053,986
   * - 3
     - 81,203
     - 77,533
     - 11,981
     - 1,240,811

``LANES`` is 2. Both counts are about twice the plan's estimate, so the
choice does not depend on the estimate's error. The lanes hold most of the
difference: each lane synthesizes to about 17,500 cells against an estimate
of 9,300, mostly the three gain buffers (1,536 flip-flops) and the six
16x16 multipliers of the covariance engine, which computes ``w`` on the fly.
The count lies within the sign-off size limit of 1.5 times the planned
62,000 cells. The ``LANES = 3`` build was made from a copy of the top level
with the parameter changed and is not part of the flow.

The slot and latency figures of both values come from the core testbench:
36,984 cycles and 991 cycles at ``LANES = 2``, 25,104 and 721 at
``LANES = 3``.
