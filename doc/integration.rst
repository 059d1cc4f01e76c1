=============================
harlech-sgw integration notes
=============================

The block ``sgw`` is delivered as a hard block of 544.320 x 273.780 um for one GPU
cluster. It connects to the cluster's eight EUs on its north and south edges and
to the sampler, the L1 data port, the register bus and the tester on its west
edge. Port formats, protocols and the register map are in the interface
specification.

Clocks
======

The block generates no clock. All clock gates and clock multiplexers are inside
it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - Clock
     - Source
     - Frequency
     - Entry
   * - ``core_clk``
     - cluster clock tree
     - 1.0 GHz
     - middle of the north edge
   * - ``reg_clk``
     - register bus clock, asynchronous to ``core_clk``
     - 100 MHz
     - northwest corner
   * - ``scan_clk0`` to ``scan_clk3``
     - tester
     - 200 MHz
     - northwest corner

The insertion delay of ``core_clk`` from its port to the flops is at most 595 ps at
SS, and the delivered Liberty gives the figure that the cluster's tree balances
against. In shift the scan clocks rise at 0, 1.25, 2.5 and 3.75 ns of the 5 ns
period. In capture they must arrive at the block's pins aligned, because inside
the block they are matched to within 20 ps. ``scan_mode`` is held at 1 for the
whole test and at 0 in functional operation, and it must not change while the
clocks run.

Resets
======

``core_rst_n`` and ``reg_rst_n`` come from the cluster's reset controller. They may
be asserted asynchronously and are released into their domains by the block's
synchronizers. Either may be asserted alone, and the other domain goes on working.
What each reset clears, and the rules that the cluster must keep, are given in
the interface specification, sections Resets and Integration rules. In short, a
reset lasts at least 16 cycles of its domain's running clock, ``core_rst_n`` also
resets the port logic of the sampler and L1, which drop their outstanding requests
and return their buffer depth in credits (4 to 255) from the 8th ``core_clk`` edge
after the release, and every request gets the number of response beats that its header
gives.

In shift and capture the port resets act on the logic directly, bypassing the
synchronizers, so the tester controls them like any other input.

Scan
====

The block has 32 scan chains of at most 1,500 flops each, 1,488 at
``ENTRIES`` = 32 (``CONFIG[7:0]``). The exact length of each chain is read from
the stitched netlist and given in section Chain and pin order. The lockup latches
add no shift cycle, so a chain shifts in as many cycles as it has flops.

Shift runs at 200 MHz with ``scan_mode`` = 1 and ``scan_en`` = 1, and the four
phases staggered by 1.25 ns. Capture runs with ``scan_en`` = 0 and the four
clocks aligned. Each chain starts in a partition on phase 0 or phase 2 and ends
in the top's registers on ``scan_clk0``. The tester must time each ``scan_in``
bit against the clock of its chain's first partition, and the ``scan_out`` bits
against ``scan_clk0``, with the 2.5 ns budget of the interface specification.

.. list-table::
   :header-rows: 1

   * - Chains
     - First partition
     - ``scan_in`` timed on
     - ``scan_out`` timed on
   * - 0 to 7
     - ``u_partition0``
     - ``scan_clk0``
     - ``scan_clk0``
   * - 8 to 15
     - ``u_partition5``
     - ``scan_clk2``
     - ``scan_clk0``
   * - 16 to 23
     - ``u_partition6``
     - ``scan_clk0``
     - ``scan_clk0``
   * - 24 to 31
     - ``u_partition3``
     - ``scan_clk2``
     - ``scan_clk0``

About 33% of the block's flops switch on the ``scan_clk0`` edge in shift, the
largest share on one edge. The shift load of the IR results is the average power
over the shift period.

MBIST
=====

MBIST tests all 64 SRAMs through the register port. Each partition runs March C-
with two data backgrounds on its 8 SRAMs once it is empty. The procedure is:

1. Read ``STATUS`` until bit 8 is 1 (core domain out of reset).
2. Write 1 to ``MBIST_CTRL``. New descriptors are refused from then on.
3. Read ``MBIST_CTRL`` until bit 0 is 0, which shows that the core domain has taken
   the start, or dropped it in a core reset.
4. Read ``MBIST_STATUS`` until bits [7:0] are all 1. After an earlier run, first
   wait for them to read 0, because the cleared done bits reach the register
   domain through separate synchronizers.
5. Bit 8 of ``MBIST_STATUS`` is 1 when all SRAMs passed. Otherwise
   ``MBIST_FAIL0`` and ``MBIST_FAIL1`` name the failing SRAMs.

A partition starts its test only when its messages in flight have completed, so
the sampler and L1 must go on returning credits and responses until step 4 ends.
The partitions accept descriptors again as soon as their test is done. A core
reset during a run clears the results, and the start is not repeated after it. A
start written during a core reset waits and runs once the core domain leaves
reset. The interface specification, section Where requests meet, gives the point
after the fall of ``core_rst_n`` from which a start counts as written during the
reset.

Delivered views
===============

``make handoff`` gathers the views of both levels in ``build/handoff``, one
folder for ``sgw``, one for ``sgw_partition`` and one for the IR results
(``ir``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - LEF
     - abstract of ``sgw`` for the cluster, and of ``sgw_partition`` as used in
       the top
   * - Liberty
     - timing model of each level at the slow, typical and fast corners: the
       top's for each of the three modes, the partition's one for all modes
   * - netlist
     - Verilog of both levels, with the scan chains stitched
   * - SPEF
     - both levels, one file for each corner
   * - SDC
     - both levels, one file for each mode (func, shift, capture), as signed
       off
   * - GDS
     - both levels, the top merged with the partitions
   * - IR results
     - static drop of the partition, the top and their sum for the functional
       and the shift load, each at 1.25 times its power: the 10 worst nodes of
       each load, rail and level, and a drop map of each level and rail

The SRAM macro has a typical timing view only and no layout in the kit. Timing
through the SRAMs in the delivered Liberty is therefore an estimate, and the
GDS holds the macro cells empty, so the macros' layout must be merged and
checked by the cluster when it becomes available.

Corners
-------

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Corner
     - Cell libraries
     - Supply, temperature
     - Files
   * - slow
     - ASAP7 SS
     - 0.63 V, 100 C
     - ``sgw_slow.lib``, ``sgw_shift_slow.lib``, ``sgw_capture_slow.lib``,
       ``sgw_slow.spef``
   * - typical
     - ASAP7 TT
     - 0.70 V, 25 C
     - ``sgw_typical.lib``, ``sgw_shift_typical.lib``, ``sgw_capture_typical.lib``,
       ``sgw_typical.spef``
   * - fast
     - ASAP7 FF
     - 0.77 V, 0 C
     - ``sgw_fast.lib``, ``sgw_shift_fast.lib``, ``sgw_capture_fast.lib``,
       ``sgw_fast.spef``

The partition's files follow the same pattern (``sgw_partition_slow.lib`` and
so on), with one Liberty view a corner for all three modes. ASAP7 has one set of extraction rules, so the three SPEF files of a
level hold the same extraction of the routed layout, and the corners differ in
the cell libraries only.

Abstracts
---------

The LEF abstract of each level gives its outline, every pin on its own layer
with the shapes of the layout, and an obstruction over the whole outline on
each metal layer that the level uses (M1 to M6 for the partition, M1 to M9 for
the top).

The Liberty view of each level is a timing model of the routed layout with its
extracted wires, written by the router one view a session. The wires are
extracted by OpenROAD's extractor with the kit's rules, as sign-off extracts
them, and the delivered SPEF files are that extraction. The router's own
extraction reads the partition's clock tree about 2% heavier, and a view
written from it read the partition's scan outputs 5 ps later at SS than flat
timing does. The top's views read the partitions by their views at the same
corner. The views are written
with ``timing_views`` set, which leaves the driving cells off the clock ports, so the clock tree arcs of the model start at the
clock pin and the cluster's own clock driver adds to them. The setup and hold
arcs carry the block's 5% on-chip variation. The clock to output and clock tree
arcs do not, because the cluster derates those itself.

The partition's views are written from its functional SDC with ``scan_mode``
and ``scan_en`` left free, so they hold the setup and hold arcs of both pins
and serve all three modes. The top has a view for each mode at each corner,
written from that mode's SDC: ``sgw_CORNER.lib`` for the functional mode, and
``sgw_shift_CORNER.lib`` and ``sgw_capture_CORNER.lib`` for the test modes. A
pin that a mode holds constant has no arc in that mode's view: the functional
view has none for the scan clocks, ``scan_mode`` and ``scan_en``; the shift view
has the scan clocks' arcs and none for ``scan_mode``, ``scan_en`` and the two
resets; the capture view has the scan clocks' arcs and the setup and hold arcs
of ``scan_en`` and the resets. The cluster times each mode with that mode's
view and SDC. The kit's clock gates pass no rising edge once SE is held high,
so the test-mode views are written with the libraries' clock gate arc mended,
as flat timing reads them.

A timing model cannot hold ``set_max_delay -ignore_clock_latency``. The paths
bounded that way are timed as ordinary paths in the views: ``partition_id`` of
the partition in every mode, and ``core_rst_n``, ``reg_rst_n`` and
``scan_out`` of the top in the functional mode.
For these ports the cluster must use the bounds of the SDC, not the view, and
the checks below leave them out.

Each mode's SDC is one file, with the project's constraint files that it
sources written in. The port budgets are set with ``at_mean_arrival`` from the
sign-off tool's SDC helper, which the file still sources. Without it the
budgets must count from the clock edge.

Abstract checks
---------------

``make abstract-check`` compares the views with the layouts in three parts, and
``make abstract-check-bad`` shows that each part fails on a bad view.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Part
     - Compared
     - Bad view
   * - ``abstract-timing``
     - each Liberty view at each corner, in each of the three modes, against
       the level's own timing from its routed netlist and SPEF: worst setup
       and hold slack through every port, with the mode's SDC
     - the partition's slow view with the clock to output arcs of
       ``eu_desc_ready`` 10% faster (functional mode); the same view without
       the setup and hold arcs of ``scan_en`` (capture)
   * - ``abstract-lef``
     - each LEF against its GDS: outline, pin names against the labels, pin
       layers and shapes against the pin shapes, and every drawn metal inside
       the obstructions and pins of its layer
     - the partition's LEF with ``busy`` moved by 0.5 um and ``eu_sb_busy``
       left out
   * - ``abstract-flat``
     - the top with the partitions by their views against flat timing, in
       each of the three modes at SS and FF: worst setup and hold slack per group of
       partition pins and per group of top ports
     - the partitions by their fast view at SS

Both sides of each comparison count the port budgets from the clock edge, so
the slacks are not those of sign-off and only their differences count. A view
passes where each compared slack is at most 5 ps above the reference and at
most 10 ps below it. The model interpolates in tables of slew and load, and
one setup or hold table stands for every register behind a port, so a few ps
either way are expected. 5 ps is half of the top's hold margin (10 ps), so the
optimism that passes is covered by the margin the flow keeps. A pessimistic
view costs margin but hides no miss, and may differ by twice as much.

A view lumps the wires that hang on an input pin inside the block into the
pin's capacitance and times the block from the pin, so it holds only where the
input's first cell lies near its pin. At the top, each input whose loads lay
over 20 um from its pin got a buffer at the pin in the ECO stage (426 inputs
in the layout of run r29, most of them ``l1_rsp_data`` and ``smp_rsp_data``
bits); every top input's farthest load now lies within 20 um of its pin. In the partition, the inputs whose first cell lies
40 um or more from the pin read up to 4.8 ps optimistic, where every other
input reads at most 0.9 ps optimistic.

The differences below are from ``make abstract-check`` on the layouts of run
r29 (partition DEF 93c0deda32a5, top DEF 9b983d94573b) at commit 85b609b, in
the ``make signoff`` of that run. Each is the view's slack less the reference's, where a positive figure means an
optimistic view. Every part passes.

The router, which writes the views, times the inputs of one gate that carry one
signal as switching together by default, where sign-off's timer times each
input on its own. The top's views are written with each input on its own: with
the router's default the slow views read the hold slack of ``l1_rsp_valid``
13.3 ps and of ``smp_rsp_valid`` 10.3 ps below the top's own timing, through an
OA331x1 whose A2 and A3 share a net (commit f3060c3). The partition's views keep
the router's default and pass.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - Part
     - Level, modes and corners
     - Largest setup difference
     - Largest hold difference
   * - ``abstract-timing``
     - ``sgw_partition``, each mode, slow, typical, fast
     - -4.6, -5.0, -4.3 ps
     - -5.5, +4.8, +4.1 ps
   * - ``abstract-timing``
     - ``sgw``, func, slow, typical, fast
     - -1.4, -0.9, -0.7 ps
     - +0.7, +0.7, +0.6 ps
   * - ``abstract-timing``
     - ``sgw``, shift and capture, slow, typical, fast
     - -1.9, -1.5, -1.1 ps
     - -0.9, +0.6, +0.6 ps
   * - ``abstract-flat``
     - ``sgw``, func, SS, FF
     - -1.9, -1.2 ps
     - -1.1, +0.9 ps
   * - ``abstract-flat``
     - ``sgw``, shift, SS, FF
     - -1.8, -1.2 ps
     - -1.1, +0.9 ps
   * - ``abstract-flat``
     - ``sgw``, capture, SS, FF
     - -1.8, -1.8 ps
     - -1.1, +1.2 ps

The partition's one view a corner gives the same differences in all three
modes. ``make abstract-check-bad`` fails each bad view as it must, the
partition's view without the ``scan_en`` arcs in capture with ``scan_en setup:
view INF, block 1600.989380`` (the slack in ps).

``abstract-lef`` found both LEF abstracts equal to their GDS, with 1,288 pins
on the partition and 6,537 on the top.

SRAM layout merge
=================

Each partition's grid drops M4/M5 via plates (216 x 96 nm) onto the M4 supply
stripes of its 8 SRAMs, 888 plates a partition and 14,208 in the block. In
silicon each plate lies inside an SRAM's M4 pin. Until the SRAM layout is
merged, a DRC run on the block's GDS sees each plate alone and flags it under
M4.W.3 (minimum M4 width). The partition's own deck run draws its SRAMs' pins
and is clean, and the same rule run on the block's GDS with the 64 SRAMs' pins
drawn from their LEF finds no marker (``make drc-sram-pins``). Once the SRAM
layout is merged, the block must be checked again by the cluster's deck run.

Power and bumps
===============

The block has one supply pair, VDD and VSS. M8 and M9 carry only the block's power
mesh, so the cluster must not route signals over the block. Bumps sit on a 50 um
grid over the whole block, about 11 by 5 sites, alternating VDD and VSS, and each
bump feeds the M9 strap below it. Static IR drop inside the block is held to 3%
per rail at 1.25 times the worse of the full-load functional power and the shift
power, counting each SRAM at 1.5 mW (an estimate). With no message in flight and
the register port quiet, the standard-cell power is at most 15% of full load.

Pin sides
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Ports
   * - north
     - ``eu0_`` to ``eu3_``, each group above its partition (columns 0 to 3 from
       the west), and ``core_clk`` at the middle
   * - south
     - ``eu4_`` to ``eu7_``, each group below its partition
   * - west
     - ``smp_`` and ``l1_`` ports at the spine, between the two rows
   * - northwest corner
     - register port, ``reg_clk``, the resets, the scan clocks and the other
       scan ports
   * - east
     - none

Within each EU group the pins run from west to east as descriptor, scoreboard,
GRF read and GRF write.

Chain and pin order
===================

The tables below give the order of every scan chain from ``scan_in`` to
``scan_out`` and the order of the pins along each edge of both levels. They are
written by ``make integration-tables`` from the routed netlists and DEF files of
both levels. Neither the chains nor the pins change after placement.
``make integration-tables-check``, which ``make signoff`` runs, writes them again
from the build and fails on any difference.

.. include:: integration_tables.rst
