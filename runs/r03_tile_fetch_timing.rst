r03: tile fetch placed timing closed in the RTL
===============================================

Run r02 left the tile fetch at -73.4 ps after placement. Its worst paths
started at the ``rst_n`` port and in three pieces of logic that were too deep
for one cycle.

.. code-block:: text

   rst_n (input port)            -> lane sender credits[8]        -68.7
   lane sender credit_q          -> credits[8]                    -73.4
   walker entry[0]               -> range_x_end[12]               -67.5
   descriptor rest[0]            -> segment_overflow              -66.3

The fixes were made in the RTL (commit e4b8362). ``rst_n`` now passes a port
register and a second stage before any logic, as in the lane. The credit
count runs one cycle behind the link and ``credit_ok`` is registered a cycle
ahead. The walker compares a copy's lines with the band's first and last line
instead of forming 23-bit differences. The descriptor builder selects segments
with one-hot masks, and the "copies below" chain of 15 gates is computed for
each position. Link word order, descriptor contents, events and credit counts
are unchanged, which the eight cases showed on the whole design.

Both versions were placed on one identical copy of the flow:

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ps)
     - cells
     - registers
   * - before (commit 181cc60)
     - -63.2
     - -17,035
     - 21,326
     - 3,534
   * - after (commit e4b8362)
     - +27.0
     - 0
     - 20,008
     - 3,457

The worst paths after the change are the walker's list into the descriptor
cover test (+27 ps) and the link data ports (+34 ps). Hold was not repaired in
either run.
