r39: first sign-off build with clock gates
==========================================

Run r39 was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 441255e with an empty build folder: the clock gates, the ECO stage
that reroutes only its changes, and the SLVT recovery. Every level's layout
was built in 16 minutes, from 19:36 to 19:52. The sign-off run was stopped
after the lane and part of the tile fetch had been judged, once the lane had
failed a check whose fix changes the lane's netlist, so that the build of the
fixed commit (run r41) could start.

The lane failed the sign-off command's ``rtl`` check, which reads the RTL
with its own reader::

    ERROR rtl          0 of 1 items passed, 372 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The line unit's descriptor slots were an unpacked array, each slot written
on its own gated clock. The reader made one memory of them with a write port
for each slot, on three different clocks, and found no way to map it. As a
packed array (commit a42c6d8) the slots are plain registers: on a lane built
from that commit the ``rtl`` check passes with 7 of 7 items and ``equiv``
with 6 of 6. The netlist names the descriptor flops by flat bit, so the
lane's layout changes, while its function does not.

Every other check of the lane passed, 27 in all, mutants and gate-level runs
included. The tile fetch passed every check that was judged before the stop
(lock, placement, grid, size, design, structure, LVS, equivalence, macros,
crossings, electrical, parasitics, slack and corners). The clock gates'
proof against release 1.0.1's RTL passed inside ``make signoff`` at every
level, with the broken copy failing as it must.

.. list-table:: Run r39, sign-off figures that were reached
   :header-rows: 1

   * - level
     - setup (ps)
     - hold (ps)
     - power (mW)
     - SLVT after recovery
   * - ``grs_lane``
     - +19.1
     - +7.5
     - 22.03 (36.24 in run r32)
     - 3.3%
   * - ``grs_tile_fetch``
     - +12.3 (``src_data`` input)
     - +7.5 (link output at FF)
     - not reached
     - 5.6%
   * - ``grs_top``
     - not reached
     - not reached
     - not reached
     - 1.6%

The flow's own timing of the tile fetch ended at +0.4 ps of setup and
+2.2 ps of hold, both on the link outputs, short of the flow's 15 ps and
10 ps margins; sign-off read +12.3 and +7.5 ps. The two pick different
reference registers for the port budgets: in the flow the register nearest
the mean arrival stood on another branch of the tree than the link
registers. On the worst link output the link register's clock arrived
32.1 ps after the reference's at SS (late against early) and 21.0 ps before
it at FF, of which the shared clock path gave back 10.8 and 5.4 ps.

Not run: the tile fetch's remaining checks, the top, the own checks and the
equivalence of the routed netlists.
