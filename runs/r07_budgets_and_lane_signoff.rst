r07: new port budgets and the lane's first full sign-off run
=============================================================

The partitions were routed again in ``build/`` from commit cbf0ea5, with the
new port budgets (inputs 430 ps maximum and -10 ps minimum). The clock
reports used the script of commit 8437c67.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS (ps)
     - hold WNS (ps)
     - TNS setup / hold (ps)
     - overflow
     - router faults
   * - grs_lane
     - +10.9
     - +7.9
     - 0 / 0
     - 5
     - 1
   * - grs_tile_fetch
     - -110.3
     - -10.9
     - -110.4 / -16.9
     - 232
     - 89

The lane closed timing at both corners. The tile fetch got worse than in run
r06: one path from ``src_last`` reaches its register through 241 ps of wire
and buffer, because the register was placed far from its pin, and the
source inputs carry chains of four to five hold buffers. Its overflow rose
from 68 to 232 tracks.

The sign-off command was then run in full on the lane (26 minutes, four
threads) with the configuration of commit cbf0ea5. It passed 22 checks, slack, clocks, drop, DRC, equivalence and
crossings among them, and failed six:

.. code-block:: text

   FAIL  structure    fail unread_input: test_mode
   FAIL  lvs          fail shorts: 1 shorts: _11163_ to net267
   FAIL  electrical   fail port_buffers: 11 ports meet logic with no buffer or pad between
   FAIL  routing      fail shorts: 1 shorts: _11163_ to net267 on M2 at 9.081 74.133 um
   FAIL  gatesim      BENCH FAIL: exp_valid high with no beat due at 0.680 ns
   FAIL  record       runs/signoff.csv has no row for grs_lane

``test_mode`` is unread because the partitions have no clock gate, and it is
now listed as allowed. The testbench judged ``exp_valid`` before reset had
acted, which fails every run from a random start, and now waits for the
reset. The short and the missing port buffers are flow faults, answered by
an ECO stage for the router's last faults and by port buffers after
placement.
