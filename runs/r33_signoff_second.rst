r33: second clean build of release 1.0.1, compared with the first
==================================================================

A second fresh clone of commit d505923, with an empty build folder, ran
``make layouts`` from 13:24, beside run r32's layout and sign-off work and
run r31's last build, so at another time and under another load than run
r32. Once run r32 had written ``runs/signoff.csv``, the clone was brought
to commit 97e0ac9, which adds those figures and the sign-off output and
changes nothing else, and ``make signoff SIGNOFF_FLAGS=-j 8`` ran in it. It
found every layout stage up to date by content, ran no layout session, and
went on to the sign-off command at each level, the own checks and the
equivalence check. Its ``record`` item compares its figures with run r32's.

Layouts
-------

Every DEF and netlist that the two builds wrote, 36 files over the three
levels and every stage from the floorplan to the final layout, is byte for
byte the same. The GDS files are the same apart from the dates in their
records. ``make layout-digests`` printed the same lines in both:

.. list-table:: ``make layout-digests``, runs r32 and r33 (first 16 hex digits)
   :header-rows: 1

   * - file
     - SHA-256
   * - ``grs_lane/final.def``
     - ``de2cf1ae2e746f44``
   * - ``grs_lane/final.v``
     - ``36d9283e5ab73bfe``
   * - ``grs_lane/final.spef``
     - ``ab7fb6351d8bc0c1``
   * - ``grs_lane/abstract/grs_lane.lef``
     - ``14b0041d15edd7c7``
   * - ``grs_lane/abstract/grs_lane_ss.lib``, ``_tt``, ``_ff``
     - ``140a3ad3a2971889``, ``a71b9472509d8ea2``, ``eb1e45c6ac70f809``
   * - ``grs_lane/final.gds``, dates left out
     - ``93421b77adf17268``
   * - ``grs_tile_fetch/final.def``
     - ``1055a34ead9333f6``
   * - ``grs_tile_fetch/final.v``
     - ``e96a5fc3cdd0b39b``
   * - ``grs_tile_fetch/final.spef``
     - ``5de01d78d2ab2be2``
   * - ``grs_tile_fetch/abstract/grs_tile_fetch.lef``
     - ``398a57bc217b826f``
   * - ``grs_tile_fetch/abstract/grs_tile_fetch_ss.lib``, ``_tt``, ``_ff``
     - ``2a3bb44c334561d8``, ``c70790ceb60d23a8``, ``ee0cfbb55fe15835``
   * - ``grs_tile_fetch/final.gds``, dates left out
     - ``aa33a528dde0e1bb``
   * - ``grs_top/final.def``
     - ``2553fe5e689bf602``
   * - ``grs_top/final.v``
     - ``701c7c13191319a0``
   * - ``grs_top/final.spef``
     - ``59c447b288a52c11``
   * - ``grs_top/final.gds``, dates left out
     - ``51c01db8e606eae4``

The top's synthesis netlist, which reads the partitions' slow-corner views,
is the same in both (``c2a39a102006``), so the top's netlist does not move
between builds.

Sign-off
--------

The sign-off part ran from 15:23 to 16:31. Its last lines::

    SIGNOFF PASS grs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grs_tile_fetch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks PASS
    equivalence PASS

The ``record`` item compared every figure with run r32's
(``runs/signoff.csv``) and passed at every level: 16 of 16, 16 of 16 and 18
of 18 items. Every figure the sign-off command printed is the same as in
run r32: setup +24.1, +6.1 and +26.6 ps, hold +9.7, +9.6 and +10.5 ps, cell
area 3,202.7, 3,512.6 and 4,924.1 um2, power 36.237, 92.892 and 282.89 mW.
The own checks printed the same 121 ``CHECK`` lines as in run r32, and the
equivalence check passed at every level (18, 21 and 14 s).

The sign-off command's output is in ``runs/signoff/r33/``.

Not run: a third ``make signoff`` from a fresh clone of 97e0ac9 with an empty
build folder, which would have had both builds compare their record from
one commit; run r32's own ``record`` item wrote the figures rather than
compared them.
