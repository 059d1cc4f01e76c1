Test-mode hold at the ports
===========================

Run r15 left the top with hold misses in shift and capture on the response
ports' inputs (-25.5 ps at FF on 385 ends, -21.1 ps at SS on 32), and flat
timing with -30.7 ps at FF on 2,227 ends, from those ports and from the EU ports
into the partitions. This run fixed each cause where it arises, with the
outlines fixed at RTL freeze (partition 124.416 x 97.740 um, top 544.320 x
273.780 um) and the SRAM power setting removed from the partition's limits.

Causes and fixes
----------------

Response ports. ``l1_rsp_valid`` and ``smp_rsp_valid`` drove the load enables
of 256 head register bits and the head and skid clock gates, so these paths kept
10 to 40 ps of setup at 1 GHz and could not be padded. The port now lands every
input on the D pin of a port register of its own (valid also opens the data
gate beside the port, with ready as the other term), and the skid entry and the
head selection sit behind that register (commit 118c8d3). Ready is still
registered and the latency is unchanged: the testbench reads a response latency
of 7 cycles and an outbound load of 100%.

Scan clock insertion. The scan clocks reach the top's registers about 540 ps
after their ports at FF, against 280 ps for ``core_clk``. The path of
``scan_clk0`` to a spine register at FF, as sign-off reports it: 224 ps in the
trunk (10 buffers over 473 um from the northwest corner), 80 ps in the leg (4
buffers over 167 um), 41 ps in 4 trim buffers that level the top's registers
with the partitions, 22 ps in the multiplexer, then 200 ps in the tree below it,
which the functional mode shares. The four trunks are 470.1 to 473.4 um long,
so matching adds at most 3.3 um, and trunk and leg together are 637 um against
about 610 um from the ports to the farthest multiplexer. Nothing was cut: the
trims hold the 20 ps capture match, and the rest is distance. The 5% OCV on
the longer tree asks about 40 ps more hold of a port path in the test modes than
in func, which the new port registers leave room to pad.

EU inputs. In flat timing the partitions' EU inputs count from the mean arrival
of the top's test clock, and the same OCV asks about 30 ps more hold than the
partition's own analysis. The partition's constraints now give those inputs a
minimum input delay of -40 ps in every mode (sign-off port budget -0.04 ns),
so the partition's own flow pads them and its sign-off holds it.

Extraction. The first top of this run, built with the new ports, missed hold
in capture at FF by -11.3 ps on 218 ends, every one from a partition's output
into a spine register:

::

    fail hold/capture/FF: -0.011313 ns (at least 0), u_partition1/out_data[173] to
         u_sampler_mux.stage_beat[173]$_DFF_P_/D; 218 of 20392 endpoints miss

The ECO had closed these paths on its own extraction. Sign-off's extraction
gives the scan legs about 20% less capacitance (11.6 fF against 13.9 fF on
``scan_clk3_trunk_net_5``), so the partitions' clock pins arrive 6.9 to 13.1 ps
earlier against the top's registers than the ECO saw, while the spine registers
arrive within 0.1 ps. A first answer, a 15 ps hold margin in every test-mode
ECO session, padded the port paths as well: functional setup at the flops fell
from 34.8 to 1.4 ps, the functional session took three of those buffers out
again, and a port data bit was left at -24.6 ps. The ECO now gives only the
2,760 top registers that take a partition output 15 ps more hold uncertainty in
the test-mode sessions, and the port paths keep the 3 ps margin.

Results
-------

Partition, whole sign-off (``signoff run signoff/sgw_partition.toml --record``
on the partition of commit 5e6e7d7): SIGNOFF PASS, 28 checks passed.

Top, ``signoff run signoff/sgw.toml --only slack,clocks`` on the layout of
commit a42e5ad: slack 54 of 55 items passed, the one failure being the
``sgw:slack`` row that no longer covers a miss, which was then removed.

=================================== ================== ==================
figure (sign-off)                   r15                r16
=================================== ================== ==================
top hold, func SS / FF              +22.2 / +2.7 ps    +27.8 / +8.1 ps
top hold, shift SS / FF             -21.1 / -25.5 ps   +15.7 / +2.2 ps
top hold, capture SS / FF           -21.1 / -25.5 ps   +15.7 / +0.8 ps
top setup, func SS (first report)   0 (latches)        +108.3 ps
top hold buffers, share of area     6.12%              5.57% (flow)
partition setup / hold              +70.0 / +12.7 ps   +47.2 / +13.4 ps
partition power at the workload     61.9 mW            50.0 mW
partition die                       12,160.4 um2       12,160.4 um2
=================================== ================== ==================

The partition's worst functional setup path is now ``eu_sb_query_valid``,
padded for the EU hold margin (+47.2 ps), and the next are internal paths of the
new layout at +48.0 ps, so the partition lost about 22 ps of setup margin
against run r13 while every check stays met. The partition's power fell with
the SRAM setting's removal. Capture hold at FF is met by 0.8 ps only.

Flat timing on this layout (make flat-timing with the top's sign-off
extraction) met func (hold +27.8 ps at SS, +8.1 ps at FF) and missed hold at FF
in shift (-8.8 ps, 246 ends) and capture (-11.9 ps, 249 ends), all at the top's
response port registers. Sign-off's extraction put the partitions' clock pins
7 to 13 ps early here, so the ECO stage then matched the scan legs on OpenROAD's
extraction (commit 1645de4), which run r18 signed off. The top's other sign-off
checks and the project's scripts did not run on this layout.
