Top floorplan and placement
===========================

The top was placed with the eight partitions as macros, each timed by its slow
view, at the slow corner with 5% OCV and ideal clocks. The partition views were
written from a placed partition with a trial clock tree (latency 161 to 181 ps),
each corner in a session of its own.

================================ ==========================================
figure                           value
================================ ==========================================
die                              546.0 x 273.8 um (1.99 to 1)
partition                        124.8 x 97.7 um, north row R0, south row MX
channels, west channel           10.4 um
spine                            67.5 um
worst slack, registers and ports +53.0 ps (``u_drop_counter.total[8]``)
total negative slack             0
trial global route, M2 to M7     13 gcell edges over, tightest 106% in the spine
scan                             32 chains, 161 to 162 top flops each
bumps                            11 x 5 at 50 um, 55 feed points on M9
================================ ==========================================

The worst path is the 16-bit drop counter's increment, a logic path of 20
levels, not a wire. The first stitch ended each chain inside its own strip of
the spine, and the long wires to the northwest ``scan_out`` pins missed the
500 ps functional budget by up to 246 ps. Ending each chain on the flop nearest
its ``scan_out`` pin cured that.

The spine is 67.5 um rather than the planned 64 um: the 1,194 sampler and L1
pins on the west edge take at least every second track of M4 and M6. The
spine's cells lie mostly in its west half, next to the sampler and L1 pins,
where the request queues, arbiters and response ports sit.

The floorplan check found one fault on this placement: its top share limit was
126 flops (1,500 less two partition segments at 687), while the chains hold
162. With the partition's real segments of 663 flops a chain holds
2 x 663 + 162 = 1,488, so the split was changed to 663 and 174. The 13
overflowing gcell edges are unresolved; detailed routing of the top was not run.
