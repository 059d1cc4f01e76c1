Partition to GDS and its first whole sign-off
=============================================

The partition was taken from its placement through the clock tree, routing,
fill and the GDS merge (``make final-partition``), with both corners repaired
from the clock tree on, and the sign-off command was run whole on it
(``signoff run signoff/sgw_partition.toml``).

Results
-------

==================================== ===================================================
figure                               value
==================================== ===================================================
setup slack, func / shift / capture  +47.7 / +256.5 / +256.5 ps at SS
hold slack, every mode               +35.1 ps at SS, +12.8 ps at FF
clock insertion, skew at SS          220 ps, 16.7 ps (port skew 8.8 ps)
clock slew at TT                     37.9 ps
utilization, routed                  53.2% (cells, taps and macros over the core)
cell area                            4,289 um2 without the SRAMs
hold buffers after the clock tree    1,820, 157 um2, 3.7% of cell area
SLVT / LVT share                     1.4% / 4.5% of cells
router violations, DRC, LVS          0, pass, pass
power (test=workload, typical)       61.6 mW, of which the SRAMs 51.4 mW
static IR drop                       0.637% on VDD, 0.607% on VSS (limit 0.6%)
coverage                             100% of lines and branches
mutants                              29 of 30, 19 of 20 in control logic
==================================== ===================================================

Every slack, clock, electrical, routing, macro, grid, DRC, LVS, equivalence,
RTL, crossing, coverage and mutant check passed. The verdict was FAIL on four
checks:

::

    gatesim  synth/test=workload  fails from seed1, seed3, ones: ERROR cycle 7: reg_ack high with no request
    structure unread_input        19 unread inputs not listed: eu_desc[39], eu_desc[56] ...
    ir       drop/VDD             0.63671 % (at most 0.6), 4.46 mV at sram_clock_buffer_7
    record   run                  runs/signoff.csv has no row for sgw_partition

Causes and fixes
----------------

The gate-level runs start every register at random, and the testbench judged
``reg_ack`` from the first cycle, before the register reset had acted. The
testbench now judges the register port only once the first reset has been held
for three cycles; the RTL runs from random starts then pass.

The nineteen unread inputs are the reserved descriptor bits (39 and 56 to 63)
and the tag bits above the entry number, which the partition does not read by
design. They are now listed with their reasons in the sign-off configuration.

The drop is highest at the clock buffers and SRAMs in the middle row, about
40 um from the nearest supply pin. The power is dominated by the SRAMs, which
the sign-off configuration counts at their Liberty power plus 1.5 mW each. A
trial with a denser strap pattern over the SRAM row brought the VDD drop to
0.605%, still over the limit, so the grid needs more than straps there.

The record check needs a run with ``--record`` and the committed
``runs/signoff.csv``.
