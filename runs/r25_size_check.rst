r25: size check at the top
==========================

Commit 4e19d3a adds an elaboration check to ``rtl/grs_top.sv``: its
``LINE_UNITS`` must equal ``DEFAULT_LINE_UNITS`` in ``grs_pkg``, which the
hardened lanes and tile fetch take (see "Sizes and names" in the design plan).
The runs below were made on commit 8031bb3 with that file in place, in a
scratch checkout with the partitions' views of the working build.

Top synthesis and equivalence at U = 8
--------------------------------------

``make LEVEL=grs_top synth`` ran twice on the same partition views, once
without and once with the change. Both wrote the same ``synth.v``
(``cmp`` found no difference). Synthesis reports the check's code as nothing
new: the log has the same two warnings as before, one for each hardened
block's RTL that the library cell replaces.
``make equivalence-grs_top EQUIVALENCE_NETLIST=synth.v`` then passed::

  EQUIVALENCE grs_top PASS 20

Elaboration at another size
---------------------------

With ``-GLINE_UNITS=3`` on the top alone, the check stops each front end:

.. list-table::
   :header-rows: 1

   * - front end
     - U = 8
     - top alone at U = 3
   * - the four-state simulator
     - builds
     - stops with the check's message, no run
   * - Verilator, lint
     - passes
     - ``%Warning-USERFATAL``, exit 1; exit 0 under ``-Wno-fatal``
   * - Yosys ``read_slang``
     - passes
     - ``error: $fatal encountered``, exit 1

Range runs
----------

``make bench-range`` ended ``38 passed, 4 failed``, as in run r16. The runs
at every level at U (package copy set to U) are unchanged: U = 3 passes 20 of
20 at 11.9185 pixels a cycle, U = 12 passes 18 of 20, with ``workload``
failing in both simulators on the band period (7,040 and 6,994 cycles against
4,196; pixels a cycle 28.1110), the exposure port's limit. The two runs with
only the top's parameter set now stop at elaboration (rtl/grs_top.sv line
41) with the check's message::

  grs_top: LINE_UNITS is 3 but the partitions are built at
  grs_pkg::DEFAULT_LINE_UNITS = 8

where in run r16 they ran and gave wrong levels from beat 0 (U = 3) and beat
30 (U = 12). They stay in as the check's bad input, and as listed misses.

Not run: the layout flow and sign-off on this change; they are in the next
full build.
