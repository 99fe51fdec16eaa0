==============================================
Placement 9: write-back registers in a region
==============================================

The CI run after route 2 failed the floorplan check on one item:

.. code-block:: text

   b0_room        FAIL  covariance channels used 46%, 51%, 47%,
                        214 of 240 write-back registers in them

Nothing held the covariance macros' write-back registers in their channels;
the placer had left most of them there by the pull of their nets alone. The
placement stage now puts the 80 write-back registers of each facing pair
into a region over that pair's channel. The placer keeps other cells out of
such a region, so the channels now hold the write-back registers alone (4%
of their rows), which leaves the room for the covariance floor and moves
the crossbar's other logic to the channel mouths.

.. list-table::
   :header-rows: 1

   * - Item
     - Route 2
     - Placement 9
   * - Write-back registers in their channels
     - 214 of 240
     - 240 of 240
   * - Channel rows used
     - 46%, 51%, 47%
     - 4%, 4%, 4%
   * - Setup worst slack, global placement (ns)
     - -0.095
     - -0.441
   * - Setup worst slack, placed (ns)
     - +0.673
     - +0.425

The routed layout and the whole sign-off runs of route 2 predate this
change; the clock tree, routing and sign-off have not been run on it yet.
