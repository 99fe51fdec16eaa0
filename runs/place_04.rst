=====================================================
Placement 4: the setup repair hid the logic from proof
=====================================================

With the setup repair of placement 2 in the stitch stage, the equivalence
check of the placed netlist against the RTL ran out of its time:

.. code-block:: text

   diagnosis: not decided (no-proof): _5618_[16]:data (4145 gates over 45 inputs and registers), ...
   diagnosis: no trace: runs made paired registers differ, but no port showed it;
     7803 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
     share at 730 s; no-proof no relation between the registers was found

The same check had passed in 17 s on the netlist of placement 1, which had
no setup repair. The repair had swapped pins and rebuilt gates on the
failing paths, and the synthesis stages that guide the proof no longer
named that logic. ``repair_timing`` now runs with ``-skip_pin_swap``, which
sizes and buffers only.

.. list-table::
   :header-rows: 1

   * - Setup repair
     - Placed worst slack (ns)
     - Equivalence
   * - with pin swaps (the CI run of placement 3's netlist)
     - 0.000 or better
     - inconclusive after 900 s
   * - sizing and buffering only
     - 0.560
     - equivalent in 17 s

Global placement on eight threads left -2.153 ns on this netlist, and the
stitch stage closed it, so the sizing and buffering alone were enough here.
