Partition placement
===================

The partition flow (synthesis, outline at 53% from the netlist, SRAM row,
pins, power grid, scan swap, global placement, scan stitch, detailed
placement) was run on the netlists of runs r01 and r02, at the slow corner
with 5% OCV, 30 ps setup uncertainty and ideal clocks.

================== ==================== ====================
figure             r01 netlist          r02 netlist
================== ==================== ====================
die                140.4 x 110.2 um     124.8 x 97.7 um
placed utilization 51.3%                51.4%
worst setup slack  +60.4 ps             +86.2 ps
total neg. slack   0                    0
trial global route no overflow          no overflow
tightest gcell     91%                  100%
================== ==================== ====================

The worst path of the r02 placement ends at the scoreboard answer register
(``u_query.eu_sb_busy``, 848 ps of arrival against 935 ps required), followed
by the gather's write lane enables (+106 ps). The floorplan check passed all
sixteen rules on this placement: layers, supply pins, utilization, macro row,
sides and orientation, keep-outs, pin sides and order, eight scan segments of
662 to 663 flops and the scan enable tree.

The tightest gcell at 100% lies at the east pair of response SRAMs (85.5,
37.6 um). No overflow remained, so detailed routing was not judged yet.
