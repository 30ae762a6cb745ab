r10: the tile fetch's sensitivity to placement
==============================================

Three routed tile fetch layouts were built from nearly the same flow:

.. list-table::
   :header-rows: 1

   * - build
     - flow
     - setup WNS (ps)
     - hold WNS (ps)
     - router faults
   * - scratch folder, before port buffers for ``scan_en`` and the scan outputs
     - commit 4b34095
     - +13.7
     - +3.7
     - 9
   * - ``build/``, run r09
     - commit 4bf333e
     - -28.8
     - +9.0
     - 35
   * - scratch folder, commit 4bf333e without the ``scan_en`` buffer
     - variant
     - -26.3
     - +9.0
     - 27

Leaving out the ``scan_en`` buffer did not bring back the first result, so
the difference is not that buffer alone. The remaining faults are M2 shorts
at the pins of AO332x1 and OA332x1 cells, where more nets meet than tracks
allow. In run r09 the worst setup paths run from the walker's active list
(``list_phase_x``) through the descriptor builder to the link data registers
of lanes 2, 3 and 0 (-28.8, -18.0 and -14.3 ps). Keeping those cells out of synthesis, or
padding them in placement, is the next attempt; it was not made in this
session.
