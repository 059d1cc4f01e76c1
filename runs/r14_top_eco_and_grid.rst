Top ECO stage, new grid and the nested SRAM pins
================================================

Run r12 left the top with hold misses in shift and capture (-93.9 ps, 2,737 ends
at FF), a static drop of 30.96% against 1.8%, a capture spread of 45 ps and 493
DRC markers. Each had one cause, found from the reports before any change.

Test-mode hold
--------------

In capture both the core-domain and the register-domain registers of the top
take ``scan_clk0``. The register clock's leg was short on purpose, so its
registers were 150 ps early, and the two synchronizer hops from register-clock
registers into core-clock registers missed hold by 94 ps. The remaining misses
were port budgets: the scan clocks reach the top's registers about 540 ps after
their ports at FF against 280 ps for the core clock, and 5% OCV on that longer
path asks about 30 ps more hold from every input than the functional mode does.
The flow repairs hold in the functional mode only, where none of this shows.

The top's flow now ends in an ECO stage on the routed database (``make
eco-top``, ``flow/sgw/eco.tcl``), one session a step:

1. legs: on the extracted wires, each clock multiplexer's scan input is compared
   with its core clock input, and delay buffers go ahead of the early ones until
   every tree sees the scan clock as late as the latest. The register clock's
   multiplexer is held to the core clock's top registers.
2. capture and shift: the constraints are read again on that layout, and hold is
   repaired on extracted wires, checked on a full extraction and repeated while
   it misses. The port budgets of the partitions' scan clocks count from the
   lockup latch nearest the latches' mean, as at sign-off.
3. func: the hold buffers on paths that miss setup at 1 GHz are taken out, and
   functional hold and setup are repaired.
4. a second round of 2 and 3 in which the nets of the paths with little setup
   left take no hold buffer, so that the other branches into their ends are
   padded instead. Each session fills the rows again at its end.

The kit's HB delay cells, which the flow had barred with the other weak cells,
now pad hold ends in the clock tree and global route stages and in the ECO.
They need about half the area of buffers: after global route the top had 1,909
hold buffers (3.20% of cell area) against 3,161 (5.57%) before.

Grid
----

The drop came from the top's M8 and M9, 1.6 um straps in pairs every 25 um, about
6% of each layer a net, with about 27 mA entering at each VDD bump, and from feed
points that lay between two M8 crossings, which the solver joined to the strap
on one side only. M8 and M9 are now 1.8 um straps alternating VDD and VSS at the
1.0 um spacing of wide straps (about 32% of each layer a net), M7 comes in pairs
with one pair over each partition's middle, and each bump's feed point sits at
the crossing of its net's M8 and M9 nearest its centre.

DRC
---

The 493 markers of M4.W.3 are the partition's own M4/M5 via plates over the SRAM
supply stripes (216 x 96 nm, two edges each, 888 plates a partition, 14,208 in
the whole top). In silicon each lies inside an SRAM's M4 pin. The partition's
run draws its black-box SRAMs' pins and passes, but the top's run draws none
for SRAMs inside a hardened block, so each plate stands alone. The item is a
``tool:`` row, and ``make drc-sram-pins`` stands in: the deck's rule, taken from
the kit's deck at run time, on the top's GDS with the 64 SRAMs' LEF pins drawn
in, finds no marker.

Runs
----

The slack checks between layouts ran with ``signoff run --only slack``:

=================================== ============ ============ ========== ==========
layout                              hold SS      hold FF      ends FF    func
=================================== ============ ============ ========== ==========
r12 (no ECO)                        -93.9 ps     -82.9 ps     2,737      met
ECO, one round, old grid            met          -16.6 ps     10         met
ECO with take-back, new grid        -35.6 ps     -33.7 ps     498        met
=================================== ============ ============ ========== ==========

On the old grid the one-round ECO kept functional setup only by chance: on the
new one its capture repair cost 115 ps of functional setup at SS, which led to
the functional session's take-back and then to the second round. A whole sign-off of the
two-round ECO (r14, commit 7fed9fb) was stopped after its first 23 checks,
because lvs failed on 16,365 n-wells cut off from their taps by the fillers that
the ECO had removed:

::

    OPEN  slack        48 of 54 items passed
            fail hold/capture/FF: -0.029097 ns, l1_rsp_valid to u_response_router.u_l1_port.skid_valid$_SDFF_PP0_/D;
                 365 of 20392 endpoints miss
            fail hold/capture/SS: -0.019986 ns; 31 of 20392 endpoints miss
    FAIL  lvs          6 of 7 items passed
            fail wells: 16365 n-wells reach no tap (fill every row)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.1403 % (at most 1.8), 22 mV at u_partition1 (207.36, 219.867)
            fail drop/VSS: 3.2314 % (at most 1.8), 22.6 mV at u_partition6 (342.144, 54.297)

The ECO now fills the rows again after each session, and ``--only lvs`` passes
on that layout. The remaining hold misses are the valid inputs of the two
response ports, each of which drives the load enables of its 256 head register
bits: the same paths keep only 10 to 40 ps of setup at 1 GHz, so the test modes'
30 ps of extra hold cannot be padded in without costing functional setup, which
the requirements forbid. A trial that first bought 60 ps of setup room on them
reached 41 ps and still took 423 hold buffers back, so it was not kept.

The drop of 3.14% and 3.23% comes from how the sign-off's solver loads a
hardened block: it draws each partition's whole current, about 88 mA, at one
node in the middle of its M6 supply pins, and the top's M8 must carry it there
from the bump columns. A scratch reproduction of the analysis (not part of the
project) read 0.49% with M8 taken as ideal and 1.05% and 1.27% with M6 and V6
taken as ideal, which lets each partition's current spread over its pins. The
item is a ``tool:`` row; ``make ir-scaled``, which loads every cell at its own
pins and each partition on its own grid, stands in and passes (top 1.67% VDD and
1.80% VSS at 1.25 times the functional load at SS against 2.25%, sum 1.98% and
2.12% against 3%), on the layout of commit e9f8282, whose grid is the final one.
