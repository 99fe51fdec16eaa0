=========================================================
Placement 6 and 7: legalization undid the setup repair
=========================================================

A small change of the decision ring (placement 6) moved the placed worst
slack from +0.033 ns to -1.214 ns, although global placement itself had
improved to +0.455 ns. The stitch stage's repair log showed the repair
reaching its goal and the final report missing it:

.. code-block:: text

      Iter | Removed | Resized | Inserted | ... |    WNS   |  TNS  | Viol
         0 |       0 |       0 |        0 | ... |   -0.849 |  -6.0 |   30
       19f |     363 |    2378 |      224 | ... |    0.148 |   0.0 |    0
   placed: setup worst slack -1.214 ns, tns -3.046 ns

The worst path after legalization runs inside lane 1's covariance engine
(``c_p[123]`` to ``c5_d_im[12]``), with single-drive gates of 1.3 to 1.6 ns
each: the buffers that the repair had inserted were moved away from their
nets when the crowded lane area was legalized. The stitch stage now estimates
the parasitics again after legalization and runs a second repair round,
followed by a second legalization (placement 7, the same netlist).

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement (ns)
     - Placed (ns)
     - TNS (ns)
   * - placement 6, one repair round
     - +0.455
     - -1.214
     - -3.046
   * - placement 7, two rounds
     - +0.455
     - +0.562
     - 0

The worst placed path of placement 7 runs inside the gain unit, from
``tu_antenna_q`` to its complex multiplier. The runs are repeatable: the same
sources and thread count gave the same slack in a separate checkout. Hold is
not repaired before the clock tree. ``placed.png`` shows placement 7.
