=================================================
Release 1.0: both revisions from an empty build
=================================================

Release 1.0 is commit 16e34d6 (tag ``release-1.0``). A fresh clone of that
commit, with ``build/`` a link to an empty folder, ran ``make signoff
CPUS=7-14`` (eight pinned threads for every layout stage, as in the runs
that made route 4 and the B0 ECO). It ended with exit code 0 after 71 min
48 s, while the kit's extra DRC rules ran beside it on six other cores.

What the run rebuilt
====================

* A0 from the RTL: synthesis, every layout stage to the routed GDS, and the
  views. The final DEF is byte for byte the one of route 4 (``full_11``),
  so the A0 layout repeats exactly from committed files.
* B0 from the patch: the patched copy of the sources, B0's synthesis, the
  cone transfer, the ECO stage on the A0 layout just built, the GDS, the
  cases and the views. The final DEF is byte for byte the one of
  ``full_b0_1``; the GDS differs only in its header's date.

Results
=======

.. list-table::
   :header-rows: 1

   * - Step
     - A0
     - B0
   * - ``signoff run ... --release``
     - ``SIGNOFF PASS chest: 31 passed; not applicable: frozen, levels,
       faults``
     - ``SIGNOFF PASS chest_b0: 32 passed; not applicable: levels, faults``
   * - Lock (the locked limits copied unchanged)
     - 2 of 2
     - 1 of 1
   * - Committed views against the built ones (``rebuilt``)
     - 5 of 5
     - 5 of 5
   * - Record (figures within 2% of ``runs/signoff.csv``)
     - 17 of 17
     - 17 of 17
   * - Setup, ``func``: slow, typical, fast (ns)
     - +0.330, +2.021, +2.715
     - +0.301, +2.017, +2.713
   * - Hold, ``func``: slow, typical, fast (ns)
     - +0.352, +0.144, +0.045
     - +0.325, +0.122, +0.026
   * - Power, typical corner
     - 99.99 mW
     - 100.11 mW
   * - Goals
     - 3 of 3 (slot, latency, die area)
     - 5 of 5 (also ``cells_added`` 207 of 250, ``cells_moved`` 31 of 300)
   * - Frozen items against the A0 layout
     - not applicable
     - 8 of 8 (the clock tree allows the 12 new flip-flops, as listed)
   * - Scan shift through the final netlist
     - ``SCAN PASS``, 11,240 flip-flops
     - ``SCAN PASS``, 11,252 flip-flops
   * - Four-state check after reset (RTL)
     - ``XCHECK 5661 samples, 0 with an unknown control output``
     -
   * - Floorplan and scan check
     - ``check_floorplan: all checks pass``
     -
   * - Clock report at the three corners (``make clocks``)
     - written
     -
   * - Equivalence tool, patched RTL to B0's synthesis, and that to the
       routed netlist
     -
     - both ``EQUIVALENT (exit 0)``
   * - The same second job on a netlist with one ECO gate changed
     -
     - not passed: 96 points differ, ends undecided (exit 2), as the rule
       asks
   * - Macros and supply shapes against the A0 layout, and a copy with a
       moved macro
     -
     - ``frozen: PASS``; the copy fails (``u_core.u_covmem.u_ram2.u_macro
       moved``)

The kit's extra DRC rules are not part of a release run of this size; they
ran on their own (*Route 4: input diodes, the SRAM clock lead and the tie
cells*): 0 markers on A0's GDS and on B0's, ``make drc-extra``.

Not in this run
===============

* The kit's density rules and the stricter antenna deck were not run (see
  the README).
