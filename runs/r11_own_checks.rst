r11: the own checks on the layouts of run r09
=============================================

The project's own checks were run on the layouts of run r09 with the check
scripts of commit 1162062.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - 10.0% lane, 9.2% tile fetch, 4.1% top, against 25%
   * - hold buffer area
     - 1.43% lane, 4.63% tile fetch, 2.74% top, against 7%
   * - scan shift
     - all 33 chains shift a pattern end to end (4 lane, 4 tile fetch, 25 top)
   * - four-state reset
     - no control output unknown after reset, RTL and synthesized netlists
   * - clock tree, flat over both levels
     - tap spread 3.7 ps, skew 79.4 ps, insertion 421.2 ps at SS; 166
       drivers without parasitics in the flat read
   * - flat timing, functional mode
     - setup -28.8 ps at SS (inside the tile fetch), +147.4 ps at FF; hold
       +24.7 ps at SS and +9.1 ps at FF, every inter-partition path included
   * - flat timing, shift mode
     - setup met; hold -34.9 ps at SS and -27.8 ps at FF on scan inputs
   * - clock pin slew
     - nothing to judge: no constraint sets a clock path slew limit
   * - utilization
     - 67.5% lane and 63.0% tile fetch at the floorplan, after the scan swap
   * - floorplan rules
     - met but for the items listed open (lane utilization, the tile fetch's
       link pin side and macro rows, the top's cells in the channel)

The flat timing check first read the constraints before the parasitics and
without the built tree, so the stream ports were judged from the ``clk`` pin
(-245.4 ps on ``src_tready``). Read as the sign-off command reads them, the
port paths meet their budgets, and the only functional miss is the tile
fetch's own.
