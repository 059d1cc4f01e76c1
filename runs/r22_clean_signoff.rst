Clean sign-off of commit 7b4f05d
================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit
7b4f05d with an empty HOME: both levels rebuilt from the committed files, the
whole sign-off of each with ``--record``, and the project's scripts. Against run
r18 this commit carries the scan enables' slew session (run r19), the ECO's
flat-reference hold allowance for the register inputs and resets (run r21) and
the chain and pin order tables of the integration notes. The sign-off command
was version 1.6d. The top's routed DEF equals the one built in the working tree
at the same commit (same checksum).

Partition: SIGNOFF PASS, 27 checks passed (lock is not applicable in a clone
without the locked limits beside it). Setup +47.2 ps, hold +13.4 ps, drop
0.26%, power 49.8 mW at the workload, die 12,160.4 um2, utilization 54.3%,
mutants 29 of 30 and control 19 of 20, line and branch coverage 100%.

Top:

::

    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  placement    4 of 4 items passed, 102 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  crossings    9 of 9 items passed, 204 s
    PASS  grid         7 of 7 items passed, 525 s
    PASS  equiv        6 of 6 items passed, 551 s
    PASS  bench        20 of 20 items passed, 608 s
    PASS  coverage     3 of 3 items passed, 672 s
    PASS  macros       7 of 7 items passed, 728 s
    PASS  rtl          6 of 6 items passed, 746 s
    PASS  power        4 of 4 items passed, 750 s
    PASS  gatesim      24 of 24 items passed, 752 s
    PASS  parasitics   3 of 3 items passed, 790 s
    PASS  electrical   19 of 19 items passed, 799 s
    PASS  slack        54 of 54 items passed, 802 s
    PASS  corners      14 of 14 items passed, 803 s
    OPEN  ir           0 of 2 items passed, 1217 s
            fail drop/VDD: 2.5456 % (at most 1.8), 17.8 mV at u_partition1 (207.36, 219.867)
            fail drop/VSS: 2.6066 % (at most 1.8), 18.2 mV at u_partition6 (342.144, 54.297)
    PASS  lvs          7 of 7 items passed, 1274 s
    PASS  routing      6 of 6 items passed, 1975 s
    PASS  mutants      2 of 2 items passed, 4063 s
    PASS  exceptions   3 of 3 items passed, 4197 s
    PASS  clocks       18 of 18 items passed, 4198 s
    PASS  constrained  26 of 26 items passed, 4201 s
    PASS  sdc          34 of 34 items passed, 4221 s
    OPEN  drc          3 of 4 items passed, 5681 s
            fail rule/M4.W.3: 545 of 'M4 vertical width may not be an even integer multiple of its
                 minimum width' at (423.98, 232.94) in sgw, (423.77, 232.94) in sgw, (423.77, 231.41) in
                 sgw and 542 more; stock blocks have none
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN sgw (not signed off): 26 passed; open: ir, drc; not applicable: lock, frozen,
            antenna, rebuilt, faults, record

Slack is met in every mode and corner. Hold is +0.46 ps in capture and +2.4 ps
in shift at FF, and +7.9 ps in func at FF. Top cell area is 4,677.7 um2 with
38,096 placed cells, and the block has 212,640 cells over both levels.

Both open items are the ``tool:`` rows of run r18, and the new version of the
command gives the same figures. The drop analysis reads 17.8 mV (2.55%) on VDD
at ``u_partition1`` and 18.2 mV (2.61%) on VSS at ``u_partition6``, the nodes
on the vertical line through the middle of each partition's M6 pins where its
``ir/`` files put the partition's whole current. The same analysis, run alone
with version 1.6d on the layout of run r19 before this run, gave the same two
figures. ``make drc-signoff-markers`` on this run's DRC output places every
M4.W.3 marker on an SRAM's M4 supply stripe:

::

    drc-signoff-markers: PASS, 710 M4.W.3 markers in the windows (308 reports read), 710 on the
        stripes and 0 off (M4 supply stripes of 64 SRAMs placed); 545 in
        build/signoff/sgw/drc/violations.txt, 545 on the stripes and 0 off

The mutants check found 29 of 30 mutants and 20 of 20 control mutants caught
at the top; the survivor is the credit counter case shown unreachable in the
verification plan.

The project's scripts, which ``make signoff`` runs after the top's sign-off:

::

    reset-sim: PASS, 40 outputs known for 200 cycles
    scan-shift: PASS, 32 chains, 1485 to 1488 flops, 47542 in all (8 x 5297 + 5166)
    scan-capture: PASS, 47542 flops compared against D before the edge (final netlists)
    throughput-entries: PASS, outbound_load_pct 100% at ENTRIES = 16, 100% at ENTRIES = 48
    mbist-netlist: PASS, 840 core cycles from the START write to the read of all 8 done bits,
        64 of 64 fail bits clear
    idle-power: PASS, idle 8.75% of full load at SS, 7.73% at TT (at most 15% at SS)
    cell-shares: PASS, hold buffer area partition 7.18%, SLVT partition 1.37%, hold buffer area
        top 5.89%, SLVT top 2.17%, SLVT block 1.48%
    ir-scaled: PASS, VDD 1.913% and VSS 2.165% at 1.25 times the worse load (partition 0.323%,
        top 1.870%)
    scan clocks: FAIL, capture arrivals at the 8 partition pins from 623.3 to 643.3 ps,
        spread 20.0 ps (limit 20 ps)
    flat-clock: PASS, insertion 458.2 ps (at most 595), skew 56.4 ps (at most 100) over 47433
        sinks, partition pins 233.6 to 252.1 ps
    flat-timing func slow: setup 0.0 ps (latches borrow, next 38.0 ps) hold 29.3 ps, PASS
    flat-timing func fast: setup 0.0 ps (latches borrow, next 240.1 ps) hold 7.9 ps, PASS
    flat-timing shift slow: setup 0.0 ps (latches borrow, next 311.9 ps) hold 24.9 ps, PASS
    flat-timing shift fast: setup 0.0 ps (latches borrow, next 713.0 ps) hold -10.0 ps
        (TNS -601.3 ps, 218 failing), FAIL
    flat-timing capture slow: setup 0.0 ps (latches borrow, next 11.9 ps) hold 24.9 ps, PASS
    flat-timing capture fast: setup 0.0 ps (latches borrow, next 1262.3 ps) hold -10.0 ps
        (TNS -604.4 ps, 219 failing), FAIL
    drc-sram-pins: PASS, 0 M4.W.3 markers in the top with the 64 SRAMs' pins drawn (14208 without them)
    abstract-lef: PASS, sgw_partition sgw
    abstract-timing: PASS, sgw_partition sgw at slow typical fast
    abstract-flat func slow: partition_scan_output hold: view 132.0 ps, block 126.4 ps (+5.6)
    abstract-flat func slow: FAIL, view within +5/-10 ps of the block, 1 faults
    abstract-flat func fast: PASS, view within +5/-10 ps of the block, 0 faults
    integration-tables-check: PASS, doc/integration_tables.rst matches the build
    make signoff: FAIL

The capture spread check fails by less than 0.05 ps, on the router's
extraction of the final top. It read 19.9 ps on the layout of run r19. The ECO
stage matches the scan legs in whole buffers of about 16 ps at SS, and the new
hold buffers at the register port changed the wiring near the scan legs of
this run. Sign-off's own clock checks pass.

Flat hold in shift and capture at FF misses at the response port registers only
(shift shown, capture alike):

::

    worst hold: u_response_router.u_sampler_port.port_data[26]$_DFF_P_/D  584.3  574.3  -10.0 (VIOLATED)
    worst hold: u_response_router.u_sampler_port.port_data[193]$_DFF_P_/D 582.0  574.2   -7.9 (VIOLATED)
    worst hold: u_response_router.u_l1_port.port_data[81]$_DFF_P_/D       583.4  575.8   -7.6 (VIOLATED)

The register port's inputs, which missed by -11.8 ps in run r19, now pass, and
the response ports are as run r21 describes.

The abstract check's comparison with flat timing fails on one group: timed on
the partition views, the top reads the hold of the partitions' scan outputs
into the end latches 5.6 ps better at SS than flat timing (132.0 against
126.4 ps), where +5 ps is allowed. Every other group at both corners is within
+2.2 and -9.3 ps. The check passed on the layout of commit a42e5ad (+1.0 ps),
and the cause of the change was not traced in this run.

``make ir-results``, run after the scripts on this run's layouts, wrote the
worst-node tables and drop maps of ``runs/ir``.

The partition's release run (``signoff run signoff/sgw_partition.toml
--release``) was made in the working tree at commit 7b4f05d, on a partition
layout equal to this run's, with the locked limits beside it: SIGNOFF PASS, 29
checks passed, lock included. The top's release run, in the working tree on a
layout equal to this run's (the routed DEF has the same checksum), ended as the
release bars require for open items:

::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  ir           0 of 2 items passed, 1961 s
    FAIL  drc          3 of 4 items passed, 8914 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL sgw (not signed off): 28 passed; failed: ir, drc; not applicable: frozen,
            antenna, rebuilt, faults

Release 1.0 is therefore not marked.
