Clean sign-off of commit 1645de4
================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit
1645de4 with an empty HOME: both levels rebuilt from the committed files, the
whole sign-off of each with ``--record``, and the project's scripts. This
commit carries the response ports' restructuring, the partition's EU hold
margin and the ECO stage's leg matching on OpenROAD's extraction (run r16), the
partition views with their derates, and the testbench's new runs. The layouts
equal those built in the working tree at the same commit (37,809 top cells,
the same figures at every stage).

Partition: SIGNOFF PASS, 27 checks passed (lock is not applicable in a clone
without the locked limits beside it). Setup +47.2 ps, hold +13.4 ps, drop
0.26%, power 49.8 mW at the workload, die 12,160.4 um2, utilization 54.3%,
mutants 29 of 30 and control 19 of 20, line and branch coverage 100%.

Top:

::

    PASS  size         2 of 2 items passed, 80 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  placement    4 of 4 items passed, 136 s
    PASS  design       14 of 14 items passed, 178 s
    PASS  crossings    9 of 9 items passed, 290 s
    PASS  grid         7 of 7 items passed, 504 s
    PASS  equiv        6 of 6 items passed, 766 s
    PASS  parasitics   3 of 3 items passed, 799 s
    FAIL  electrical   10 of 19 items passed, 809 s
    PASS  slack        54 of 54 items passed, 817 s
    PASS  corners      14 of 14 items passed, 819 s
    PASS  macros       7 of 7 items passed, 849 s
    PASS  rtl          6 of 6 items passed, 885 s
    PASS  coverage     3 of 3 items passed, 939 s
    PASS  power        4 of 4 items passed, 1010 s
    PASS  bench        20 of 20 items passed, 1056 s
    PASS  lvs          7 of 7 items passed, 1524 s
    PASS  routing      6 of 6 items passed, 1913 s
    PASS  gatesim      24 of 24 items passed, 1930 s
    OPEN  ir           0 of 2 items passed, 1941 s
    PASS  mutants      2 of 2 items passed, 4690 s
    PASS  exceptions   3 of 3 items passed, 4830 s
    PASS  clocks       18 of 18 items passed, 4832 s
    PASS  constrained  26 of 26 items passed, 4835 s
    PASS  sdc          34 of 34 items passed, 4854 s
            fail slew/func/SS: 4 pins over; worst u_response_router.u_sampler_port.u_port_gate.u_icg/SE
                 0.4368 ns (at most 0.32)
            fail drop/VDD: 2.5456 % (at most 1.8), 17.8 mV at u_partition1 (207.36, 219.867)
            fail drop/VSS: 2.6066 % (at most 1.8), 18.2 mV at u_partition6 (342.144, 54.297)

Slack is met in every mode and corner, with hold at +0.1 ps in shift and
capture at FF. The electrical misses are the scan enables' slew at the response
port gates, taken up in run r19. The drop item stands as the ``tool:`` row
``sgw:ir``: its ``ir/`` files put each partition's 71.2 mA on the vertical line
through the middle of its M6 pins (run r17 gives the lines), and the worst
nodes are those partition nodes, 17.8 mV (2.55%) on VDD at ``u_partition1`` and
18.2 mV (2.61%) on VSS at ``u_partition6``.

The top's run ended after 109 minutes:

::

    OPEN  drc          3 of 4 items passed, 6541 s
            fail rule/M4.W.3: 545 of 'M4 vertical width may not be an even integer multiple of its
                 minimum width' at (423.98, 232.94) in sgw, (423.77, 232.94) in sgw, (423.77, 231.41) in
                 sgw and 542 more; stock blocks have none
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL sgw (not signed off): 25 passed; failed: electrical; open: ir, drc

``make drc-signoff-markers`` placed every one of the run's M4.W.3 markers
against the 64 SRAMs' M4 supply stripes:

::

    drc-signoff-markers: PASS, 710 M4.W.3 markers in the windows (308 reports read), 710 on the
        stripes and 0 off (M4 supply stripes of 64 SRAMs placed); 545 in .../drc/violations.txt,
        545 on the stripes and 0 off
      on (19.414, 205.248) u_partition0 u_send.g_payload[0].u_sram.u_macro VSS

The mutants check found 29 of 30 mutants and 20 of 20 control mutants caught;
the survivor is the credit counter case shown unreachable in the verification
plan.

The project's scripts, which ``make signoff`` runs after the top's sign-off,
were stopped part way, after these:

::

    reset-sim: PASS, 40 outputs known for 200 cycles
    scan-shift: FAIL, no build/sgw_partition/place/sgw_partition.place.v, run make place-partition
    scan-capture: PASS, 47542 flops compared against D before the edge (final netlists)
    throughput-entries: PASS, outbound_load_pct 100% at ENTRIES = 16, 100% at ENTRIES = 48
    mbist-netlist: PASS, 840 core cycles from the START write to the read of all 8 done bits

The scan shift check reads the placed partition's netlist, which ``make
signoff`` did not build, so the target now builds the placed partition first.

The project's scripts ran in the working tree on the layout of run r19
(commit 81a1c8d), which differs from this one only by the slew session:

::

    cell-shares: PASS, hold buffer area partition 7.18%, SLVT partition 1.37%, hold buffer area
                 top 5.87%, SLVT top 2.17%, SLVT block 1.48%
    scan clocks: PASS, capture arrivals at the 8 partition pins from 623.4 to 643.3 ps, spread 19.9 ps
    scan-shift: PASS, 32 chains, 1485 to 1488 flops, 47542 in all (8 x 5297 + 5166)
    scan-capture: PASS, 47542 flops compared against D before the edge (final netlists)
    drc-sram-pins: PASS, 0 M4.W.3 markers in the top with the 64 SRAMs' pins drawn (14208 without them)
    mbist-netlist: PASS, 840 core cycles from the START write to the read of all 8 done bits
    idle-power: PASS, idle 8.75% of full load at SS, 7.73% at TT (at most 15% at SS)
    flat-clock: PASS, insertion 458.2 ps (at most 595), skew 56.3 ps (at most 100) over 47433 sinks
    flat-timing func fast: hold 8.1 ps, PASS
    flat-timing func slow: hold 29.2 ps, PASS
    flat-timing shift fast: hold -11.8 ps (242 failing), FAIL
    flat-timing shift slow: hold 24.9 ps, PASS
    flat-timing capture fast: hold -11.8 ps (244 failing), FAIL
    flat-timing capture slow: hold 24.9 ps, PASS

The flat hold misses are at the top's input port registers, and their cause is
given in ``signoff/pending`` (``flat_timing``). ``ir-scaled`` and
``abstract-check`` ran on the layout of commit a42e5ad only.
