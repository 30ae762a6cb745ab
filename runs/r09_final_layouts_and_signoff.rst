r09: layouts of every level and the sign-off runs
=================================================

Every level was built in ``build/`` by the flow of commit 4bf333e: port
buffers at every level, port registers beside their pins in the partitions,
detailed routing that keeps its wires between passes, and the ECO stage with
its cell step first. The lane and the tile fetch ran side by side at four
threads each (about 25 minutes), then the top (about 6 minutes). The sign-off
command then ran on each level, with ``--record``.

.. list-table:: Flow results, extracted parasitics
   :header-rows: 1

   * - level
     - setup WNS (ps)
     - hold WNS (ps)
     - router faults after the ECO stage
     - sign-off
   * - grs_lane
     - +11.8
     - +10.4
     - 0 (8 before the ECO stage)
     - SIGNOFF PASS, 27 checks
   * - grs_tile_fetch
     - -28.8
     - +9.0
     - 35 (the ECO stage made it worse and kept the routed layout)
     - SIGNOFF FAIL, 22 checks passed
   * - grs_top
     - +34.9
     - +9.4
     - 0
     - SIGNOFF FAIL, 24 checks passed

The clock tree met its targets: the five taps within 2.0 ps at SS, skew over
both levels 81.6 ps and insertion 400.4 ps. The hub's window at the stream
registers is 320.5 to 332.2 ps from the ``clk`` pin at SS. Every level's
routed netlist is equivalent to its RTL.

The lane's sign-off figures: setup +17.1 ps and hold +10.3 ps over both
modes and three corners, IR drop 0.53%, no DRC or router violation, 93% and
95% of mutants caught, 100% line and branch coverage. Its excerpt is in
``runs/signoff/grs_lane.txt``.

The top failed five checks:

.. code-block:: text

   FAIL  structure    unread_input: htrans[0]
   FAIL  ir           drop/VDD: 4.9299 % (at most 1.5), 34.5 mV at u_lane_0
   FAIL  slack        min_period/func/SS: -0.028799 ns, u_tile_fetch/clk
                      hold/shift/SS: -0.053272 ns, scan_in[22] to u_error_row.bank_address[0][0]/SI
   FAIL  electrical   port_buffers: hwdata[23], hwdata[24], scan_in[21], scan_in[22], scan_in[23]
   FAIL  levels       the tile fetch's run does not say PASS

``htrans[0]`` is unread by design (IDLE and BUSY are no transfer, NONSEQ and
SEQ are served alike) and is allowed from commit 0df768f on. The drop peaks
over lane 0, at the north edge; its cause was not analysed in this run.
The minimum period is the tile fetch's miss seen through its view. The hold
misses are scan shift paths, which the flow does not repair because it
repairs in the functional mode only. Setup repair at the top removed five
port buffers. The excerpt is in ``runs/signoff/grs_top.txt``.

The tile fetch failed five checks, all from its routing: 22 shorts and one
open net (a scan enable branch) in LVS and routing, partial parasitics on
that net, 74 pins over the slew limit, and setup at -10.6 ps on five
endpoints from the walker's active list to the link data registers. Drop,
DRC, clocks, gate-level simulation, equivalence and the rest passed. The
excerpt is in ``runs/signoff/grs_tile_fetch.txt``.
