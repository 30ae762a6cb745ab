r35: power of release 1.0.1 by function
========================================

Release 1.0.1 draws 282.89 mW at TT on the testbench's workload (run r32).
This run splits that figure by function at each level, to show where a
clock gate would pay. The source is run r32's layouts (commit d505923) and
the sign-off command's output of that run at each level: its power figures,
its power of every instance, the activity of the gate-level workload run,
the final layout and the TT parasitics. ``make power-report`` (commit
03b4eeb) reads them and runs the timer a second time on each level, the
three levels side by side, in a few minutes.

The figures that sign-off states were checked against its files. The top
counts each lane at 36.237 mW and the tile fetch at 92.892 mW, the power of
their own runs, since the partitions' Liberty views state none. Every memory
counts with its own Liberty power plus the fixed power of the specification
(4 mW for each ``fakeregfile_128x64``, 5 mW for each ``fakeram_256x64``,
8 mW for each ``fakeram_256x128``), so 8, 45 and 16 mW at the three levels.
The memories' Liberty gives each clock pin 1.345 pJ on both edges with no
``when`` condition, so a clock pin draws 3.956 mW at 2.94e9 transitions a
second whatever the enables do. The register file has two clock pins
(``rclk``, ``wclk``) and so draws 7.91 mW of clock pin power.

Method
------

A register's clock pin share is taken from a second power session of the
timer, which reads the same layout, parasitics, port loads and activity as
sign-off and then sets the toggle rate of every pin that is not on a clock
net to zero, keeping its probability. The clock nets are the clock ports'
nets and the output nets of the cells that sign-off puts in its clock
group. In that session a register draws only its clock pin's internal
power, and its remaining power in sign-off is counted as the register's
own. The Liberty route (clock pin energy at the pin's slew times the clock
rate) was not taken, because the ASAP7 flops state their clock pin energy
separately for each state of D, SE, SI and QN and for each rail, and the
timer already weights these states with the workload's probabilities. The
clock tree cells must come out of the second session with the same power as
in sign-off, and did, within 1e-7 W a cell. A memory's clock pin share is
found the same way.

The other rows are found by query on the layout. Port buffers follow the
flow's own rule: a buffer that a signal port's net holds alone. Link
repeaters are the top's buffer and inverter trees whose every end is a
partition pin or a top port, with at least one partition pin. Leakage is
one row for every cell and macro, and the other rows hold internal and
switching power. The rows add up to sign-off's ``power_mw`` within 2e-6 mW
at each level, and the script stops with an error beyond 0.005 mW.

Breakdown
---------

.. list-table:: Power at TT on the workload, mW (cell or pin count in parentheses)
   :header-rows: 1

   * - row
     - lane, each
     - tile fetch
     - top, own
     - whole block
   * - clock tree buffers and inverters
     - 2.575 (81)
     - 2.751 (86)
     - 4.766 (188)
     - 17.815
   * - clock gates
     - 0 (none)
     - 0 (none)
     - 0 (none)
     - 0
   * - register clock pins
     - 6.601 (3,854)
     - 6.018 (3,457)
     - 12.019 (7,398)
     - 44.442
   * - memory clock pins
     - 15.823 (4 pins)
     - 35.602 (9)
     - 7.912 (2)
     - 106.807
   * - registers, without clock pin
     - 0.736
     - 0.284
     - 1.476
     - 4.705
   * - combinational logic
     - 2.114
     - 1.314
     - 2.086
     - 11.857
   * - port buffers
     - 0.044 (139)
     - 0.164 (711)
     - 0.061 (530)
     - 0.403
   * - link repeaters between partitions
     - none
     - none
     - 0.404 (1,028)
     - 0.404
   * - memories, Liberty, without clock pin
     - 0.058
     - 0.547
     - 0.018
     - 0.796
   * - memories, fixed power
     - 8.000
     - 45.000
     - 16.000
     - 93.000
   * - leakage
     - 0.285
     - 1.213
     - 0.305
     - 2.657
   * - sum
     - 36.237
     - 92.892
     - 45.046
     - 282.887
   * - sign-off ``power_mw``
     - 36.237
     - 92.892
     - 282.887 with partitions
     - 282.887

The whole block counts four lanes, the tile fetch and the top's own power.
Clock pins are the largest part: 106.8 mW at the memories and 44.4 mW at
the registers, against 17.8 mW in the clock trees and 17.4 mW in register
data, logic and repeaters together. No layout holds a clock gate.

Memories
--------

.. list-table:: Memory enables (share of cycles high) and clock pin power, mW
   :header-rows: 1

   * - memory
     - enables
     - clock pins now
     - clocked only while enabled
   * - lane ``u_rows_even.u_macro``
     - ``ren_in`` 0.258, ``wen_in`` 0.258
     - 7.912
     - 2.038
   * - lane ``u_rows_odd.u_macro``
     - ``ren_in`` 0.229, ``wen_in`` 0.229
     - 7.912
     - 1.812
   * - tile fetch ``u_staging.g_bank[0..7]``, each
     - ``ce_in`` 0.476, ``we_in`` 0.233
     - 3.956
     - 1.883
   * - tile fetch ``u_walker.u_table.u_macro``
     - ``ce_in`` 0.003, ``we_in`` 0.001
     - 3.956
     - 0.012
   * - top ``u_error_row.g_bank[0..1]``, each
     - ``ce_in`` 0.115, ``we_in`` 0.057
     - 3.956
     - 0.454

The gated figure clocks ``rclk`` only while ``ren_in`` is high, ``wclk``
only with ``wen_in`` and ``clk`` only with ``ce_in``. Over the block the
memories' clock pins would draw 31.4 mW instead of 106.8 mW. Note that the
memories are the kit's stand-in macros, whose clock pin energy is an
estimate, so this saving is only as good as that model.

Register load activity
----------------------

Registers are grouped by RTL name (instance path without the bit index).
For each group the share of cycles in which an output changed is taken from
the Q or QN toggle rate over the register's own clock rate, for the busiest
bit and as the mean over bits. A value change is a lower bound on loads,
because a load of the same value is not seen. The full list (1,880 groups)
is ``registers.tsv`` in the report's output folder.

A gate could save at most the group's clock pin power times its idle share,
with the idle share taken as one less the busiest bit's change share. The
lane's figures come from the lane's own bench and count four times in the
block. The enable column says whether synthesis mapped the group from
registers with a load enable (``$_DFFE_`` and ``$_SDFFE_`` cells). A group
without one loads every cycle, so it needs a new enable condition before a
gate can save anything, and its saving is then smaller than the bound.

.. list-table:: The 30 register groups with the most clock pin power a gate could save
   :header-rows: 1

   * - rank
     - level
     - group
     - module
     - registers
     - enable
     - busiest / mean change share
     - saving, block (mW)
   * - 1
     - tile fetch
     - ``u_walker.list_first``
     - ``tile_fetch_walker``
     - 384
     - yes
     - 0.0001 / 0.0000
     - 0.677
   * - 2
     - tile fetch
     - ``u_walker.list_last``
     - ``tile_fetch_walker``
     - 384
     - yes
     - 0.0001 / 0.0000
     - 0.676
   * - 3 to 19
     - lane
     - ``g_row[0..16].u_row.bits``, each
     - ``lane_row``
     - 76 (78 in row 0)
     - yes
     - 0.083 to 0.091 / 0.053 to 0.058
     - 0.469 to 0.483
   * - 20
     - tile fetch
     - ``u_source.data_q``
     - ``tile_fetch_source``
     - 256
     - no
     - 0.050 / 0.044
     - 0.398
   * - 21
     - top
     - ``u_ingress.src_data``
     - ``top_ingress``
     - 256
     - yes
     - 0.050 / 0.044
     - 0.397
   * - 22
     - top
     - ``u_ingress.skid_data``
     - ``top_ingress``
     - 256
     - yes
     - 0.050 / 0.044
     - 0.397
   * - 23
     - lane
     - ``port_link_data``
     - ``grs_lane``
     - 64
     - no
     - 0.115 / 0.103
     - 0.373
   * - 24
     - tile fetch
     - ``u_walker.list_line_first``
     - ``tile_fetch_walker``
     - 192
     - yes
     - 0.0001 / 0.0000
     - 0.340
   * - 25
     - tile fetch
     - ``u_walker.list_line_end``
     - ``tile_fetch_walker``
     - 192
     - yes
     - 0.0001 / 0.0000
     - 0.339
   * - 26 to 30
     - lane
     - ``g_unit[7].u_unit.descriptors[0]``, ``g_unit[6]...[0]``,
       ``g_unit[0]...[2]``, ``g_unit[4]...[2]``, ``g_unit[3]...[2]``
     - ``line_unit``
     - 42
     - yes
     - 0.0006 / 0.0002 or less
     - 0.292 to 0.293

The 30 groups together bound the saving at 13.1 mW, and every group of the
block at 40.0 mW of the 44.4 mW of register clock pins, 2.2 mW of it in
groups without an enable. The walker's descriptor lists, the lanes' line
descriptors and the lanes' row bits are loaded rarely through an enable
that is already in the RTL, so these are the plain candidates.

Groups that load nearly every cycle (busiest bit changing in 0.9 of cycles
or more) are counters and pointers, where a gate saves nothing:
``g_unit[0..7].u_unit.position`` (``line_unit``, 0.916) and
``u_sequencer.step_count`` (``lane_sequencer``, 0.932) in the lane,
``u_staging.first_reader`` (``tile_fetch_staging``, 0.995) in the tile
fetch, and ``u_error_row.current_pixel`` and ``write_pixel``
(``top_error_row``), ``u_flow.step`` (``top_flow``) and
``u_output.read_pointer`` and ``write_pointer`` (``top_output``) at the
top, 0.916 to 0.932.

Checks of the script
--------------------

The script was run on bad inputs and stopped each time with an error and
no table: a tile fetch ``instances.tsv`` cut at a line end (the second
session "names other instances" than it), the same file cut inside a line
("2 fields, 6 expected"), and a top without its activity file
("activity.tcl is missing"). A first
version named the pins of instances with ``/`` in their names (the top's
synchronizers) differently from the activity file, so 16 registers lost
their clock in the second session. The script now stops when a register
with a running clock draws no clock pin power there, and it did so on that
version's output.

Not measured
------------

- The power of the clock gates themselves and the change in the clock
  trees once their leaves are gated.
- Loads that write an unchanged value, so the savings above are upper
  bounds.
- The lanes under the top's workload: each lane and the tile fetch are at
  their own runs' power, as sign-off counts them.
- Any corner but TT, and the memories' real power (stand-in macros).
