Mattole-GRS checks
==================

Each level of Mattole-GRS (``grs_lane``, ``grs_tile_fetch`` and ``grs_top``)
is judged by the sign-off command. The targets that the command does not
measure are held by the project's own scripts in ``checks/``. Python scripts
read layout and netlist files, and Tcl scripts run timing sessions in the
router. Every script prints one line for each item it judges::

   CHECK <name> PASS|FAIL <figure> <limit>

and exits non-zero on a failed item, a missing or unreadable input, a crash
or a time-out. An item name holds no colon, so that it can stand as a key of
its own in the pending list of the sign-off configuration.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - reads
     - limit
     - where the limit comes from
   * - ``reset_x``
     - RTL, or the synthesized netlists of the three levels with the kit's
       cell models
     - no observed output unknown (X or Z) in any of 400 ``clk`` cycles
       after both resets
     - the specification's reset simulation target, with the reset lengths
       of Mattole-GRS interface, "Minimum reset length"
   * - ``scan_shift``
     - placed DEF and netlist of each level, with the kit's cell models
     - every bit that leaves ``scan_out[i]`` equals the bit shifted into
       ``scan_in[i]`` one chain length earlier, inverted where the chain
       inverts
     - the specification's scan target
   * - ``vt_share``
     - DEF of each level
     - SLVT cells at most 25% of the logic cells
     - the specification's Vt target
   * - ``hold_buffers``
     - routed DEF of each level, cell LEF
     - hold buffer area below 7% of the logic cell area
     - the specification's clock tree targets
   * - ``utilization``
     - floorplan DEF of each partition, cell and macro LEF
     - 62% for the lane and 61% for the tile fetch, within 3 points
     - Mattole-GRS floorplan, "Areas"
   * - ``floorplan_rules``
     - placed and floorplan DEF, ``outline.json`` and the flow settings of
       each level
     - see "Floorplan rules"
     - Mattole-GRS floorplan, "Partitions" and "Scan", and Mattole-GRS
       interface, "Partition ports"
   * - ``extract_wires``
     - final DEF of a level, the kit's technology LEF, extraction rules and
       RC settings
     - writes the open extractor's SPEF of the level; fails where it cannot
     - (an input of ``clock_slew``)
   * - ``clock_slew``
     - final netlist of a level at each corner and mode, with the flow's
       SPEF and, in a session of its own, the open extractor's
     - the value of ``set_max_transition -clock_path`` in the mode's SDC
     - the constraints
   * - ``flat_timing``
     - final netlists and SPEF of all levels, the top's SDC of one mode
     - setup and hold slack not negative, every driver annotated
     - Mattole-GRS timing, "Clock tree"
   * - ``port_budgets``
     - as ``flat_timing``, and the budgets of the partitions' sign-off
       configurations
     - every partition port group timed (``timed``), and within its budget
       from its own side (``sides``) and from the far side (``far``)
     - Mattole-GRS timing, "Partition ports"
   * - ``clock_tree``
     - as ``flat_timing``, at the slow corner in functional mode
     - tap spread 15 ps, skew 120 ps, insertion 650 ps
     - Mattole-GRS timing, "Clock tree"

Logic cells are the standard cells without taps, fill and decaps. Hold
buffers are the instances that the hold repair inserted, whose names start
with ``hold``. Utilization counts the standard cells, taps included, and the
macros, over the core that the rows cover.

Reset simulation
~~~~~~~~~~~~~~~~

The testbench (``checks/reset_x_tb.sv``) runs ``clk`` at 680 ps and ``hclk``
at 2 ns from time 0, holds ``rst_n`` low for 10.04 ns and ``hresetn`` for
8.72 ns, and keeps every input idle: no source beat, ``exp_ready`` high, no
bus transfer, ``test_mode`` and ``scan_en`` low. From the release of the later
reset it samples in the middle of every ``clk`` cycle:

* every output of ``grs_top``, where ``exp_data`` counts only while
  ``exp_valid`` is high and ``hrdata`` never does, because the bus has no
  read data phase,
* ``link_credit``, ``flow_ready`` and ``err_out_valid`` of each lane,
* ``link0_valid`` to ``link3_valid``, ``src_ready`` and the ``sts_*``
  outputs of the tile fetch, where ``sts_table_rdata`` counts only with
  ``sts_table_done``.

The partition ports are reached by hierarchical references, which only this
testbench uses. A netlist run takes the top's netlist together with both
partition netlists, since the top's netlist holds the partitions as empty
boxes. The kit has cell models for RVT only, so the check writes renamed
copies for the SLVT and LVT masters into its work folder.

Scan shift
~~~~~~~~~~

Each chain is traced in the placed DEF from ``scan_in[i]`` through the scan
flops' ``SI`` and ``QN`` pins, buffers and inverters to ``scan_out[i]``. At the
top, a chain that enters a partition continues through that partition's own
chain. The trace gives the chain's length and whether it inverts, because an
SDFH flop stores and drives the complement of its input. The testbench then
holds ``test_mode`` and ``scan_en`` high, clocks every chain together, and
shifts ``00110101`` followed by random bits, at least 96 bits beyond the
longest chain. The stitching script writes no chain file, so the trace is the
only description of the chains.

Floorplan rules
~~~~~~~~~~~~~~~

The rules are judged on the placed DEF of each level, with the utilization
taken from the floorplan DEF, before placement adds repair buffers.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - ``utilization``
     - as the ``utilization`` check, partitions only
   * - ``settings``
     - ``CORE_UTILIZATION`` equals the plan, ``MAX_ROUTING_LAYER`` is within
       the layer limit, and ``SCAN_CHAINS`` with the partitions' chains uses
       every ``scan_in`` port once
   * - ``macros_inside``
     - every macro and partition is placed inside the core and overlaps no
       other
   * - ``macro_placement``
     - In the lane the two row stores are flush with the north core edge and
       meet back to back at its middle, R0 then MY. In the tile fetch the
       copy table is MY in the north-west corner, banks 0 to 3 are flush
       with the north core edge, R0, MY, R0 and MY from west to east, bank
       b + 4 stands below bank b with its orientation, flush with the south
       core edge, and banks 0 and 1, and 2 and 3, stand back to back. At
       the top each partition and error row SRAM stands where the outline
       puts it, the partitions R0 and the SRAMs MY then R0, with the lanes
       flush with the north edge and the first SRAM with the west edge.
       Flush allows the 54 nm by which placement may move a macro onto its
       pins' tracks.
   * - ``keepouts``
     - no standard cell on a macro or partition; at the top no cell between
       the lanes, and in the channel between the band and the lanes only
       buffers, inverters, taps and fillers
   * - ``pin_sides``
     - The lane has ``err_in_*`` on the west edge, ``err_out_*`` on the east
       and all others on the south. The tile fetch has ``clk`` and ``link*``
       on the north edge, ``src_*`` on the south and all others on the west.
       Its link pins are on M5, each over a macro of the north row, the
       groups link0 to link3 from west to east without overlap and with no
       other pin among them, and each group overlaps its lane where the lane
       stands over the tile fetch. The pins of a group are not counted. The
       top's south edge follows ``flow/pin_order_south.txt`` from west to
       east, and all other top pins are on the west edge.
   * - ``routing_layers``
     - signal wires and pins on M5 or below in the partitions and on M7 or
       below at the top
   * - ``scan_length``
     - no chain longer than 2,500 flops
   * - ``scan_chains``
     - every chain runs from its ``scan_in`` to its own ``scan_out`` on one
       clock, and every scan flop is in a chain

Timing sessions
~~~~~~~~~~~~~~~

The flat session reads the final netlists of the three levels as one design,
the top's SPEF, and each partition's SPEF with ``read_spef -path`` for every
instance. A net that crosses a partition edge without parasitics would be
timed as an ideal wire, so an unannotated driver with a load fails the
``annotation`` item. Outputs that drive no net, such as unused carry outputs
and the error row SRAMs' unused read bits, have no wire and are counted apart
(166 in run r09). A top-level net whose driver sits inside a partition stays
annotated by the partition's SPEF even when the top's SPEF lacks it, so the
item also requires every top-level net with a load that meets a partition
pin to be in the top's SPEF, by name; it counts them (run r26).

The top's port budgets count from the mean clock arrival at the top's own
registers, as in the top's own sessions, where the partitions are views
without registers. Read flat, the sign-off helper's mean would take in the
partitions' registers too, which the tree clocks about 11 ps earlier at FF in
run r29. The session therefore reads the constraints a second time with the
top register nearest the top's mean as the reference (``grs_top_reference``),
and fails as not run where the top has no register on ``clk``.

The port budget check times every port group
of every partition instance in the same session and measures its side from
the port buffer's leaf pin, because a partition's pin is not a timing node.
Each port's budgets are the sign-off configuration's entry for every port,
tightened by any later entry that names the port. The partitions'
configurations hold only that entry.
The clock tap of a partition is the first pin inside it on the clock
path back from one of its registers. Skew and insertion are taken over the
clock pins of every register and macro of both levels, for each clock.

The clock slew check runs for one level, mode, corner and extraction at a
time. It measures every pin on the clock paths from the register clock pins
back to the clock ports. Every mode's SDC sets ``set_max_transition
-clock_path`` (80 ps, derived in the clock tree document). Where the mode's
SDC, or a file that it sources, sets none, the check fails as not run. Its
items end in the extraction, ``flow`` or ``open``, and it lists each pin
over the limit. The two extractions differ on the H-tree's wires, which run
under a non-default rule five times the least width of M6 and M7: the
flow's extraction, in the router, reads them at the rule's width, and the
open extractor (OpenROAD's, run by ``checks/extract_wires.tcl`` into
``build/checks/extraction/``) at the layer's least width, as the sign-off's
parasitics do, with about four times the resistance and less capacitance.
The open extraction takes the kit's extraction rules and the cut
resistances from the ``-via`` lines of the kit's RC settings, which its
technology LEF does not give; a ``-via`` line that it cannot read fails it
as not run. On run r54's layout, whose feed from the ``clk`` pin to the H-tree's
root was one wire of 215 um, the flow's extraction gave the root's
input 69.8 ps at SS and the open one 119.4 ps, the figure that the
sign-off's electrical group reported there, against the 80 ps limit.

The timing scripts take their inputs from the environment: ``CHECK_BUILD``
(default ``build``), ``CHECK_STAGE`` (default ``final``, the stem of the
``.v`` and ``.spef`` files), ``MODE`` (``func`` or ``shift``), ``CORNER``
(``ss``, ``tt`` or ``ff``), ``CHECK_CONSTRAINTS`` (default
``constraints``) and, for the clock slew, ``LEVEL`` and ``CHECK_EXTRACTION``
(``flow``, the default, or ``open``). The extraction takes ``LEVEL``,
``CHECK_BUILD``, ``CHECK_LEFS`` and the kit's ``TECH_LEF``,
``EXTRACTION_RULES`` and ``SET_RC_TCL`` from ``flow/config.mk``. The simulations take the simulator command from
``SIM_RUN``, which must accept ``-f FILE`` and ``--top NAME``. Both commands
are set in the make include in ``tools/``.

Self-test
~~~~~~~~~

``checks/selftest.sh`` writes small inputs into ``build/checks/selftest/`` and
runs every check on them. Each check must fail on a bad input with a FAIL line
for the item concerned. Where a good input can be made from a few cells (SLVT
share, hold buffers, utilization, scan shift, reset simulation and clock
slew with either extraction, and the open extraction of a placed design
of three cells), the check must also pass on it. The clock slew check is
also fed an open extraction that gives the clock buffer's net 100 kohm, on
which it must fail although the flow's extraction of the same design
passes, a missing open extraction and an unknown extraction name. The open
extraction is fed a missing DEF, a DEF cut short before its nets, and RC
settings whose ``-via`` line it cannot read. The flat timing, port budget and clock
tree checks are fed missing and unreadable layouts, and the flat timing check
also a flat design of one flop a partition, whole, with the parasitics of
one top-level gate's net left out, with those of a top-level net driven
inside a partition left out, and with the top's flop made a latch, so that
the top has no register to count its ports from. The script ends with a line
``N passed, N failed``.
