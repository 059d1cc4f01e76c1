Clean sign-off of commit a47c509
================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit
a47c509 with an empty HOME: both levels rebuilt from the committed files, the
whole sign-off of each with ``--record``, and the project's scripts. Against
run r24 the commit carries the ECO stage's test-mode hold repair for sign-off's
extraction and the scan enables' slew repair ahead of the second round (run
r24, "Fix that followed"). The sign-off command was version 1.6d. The routed
DEFs of both levels equal those built in the working tree at the same commit
(sha256 fc59e8bc5c04 for the top, 93c0deda32a5 for the partition), where the
release runs below were made.

Partition: SIGNOFF PASS, 27 checks passed (lock is not applicable in a clone
without the locked limits beside it). Setup +47.2 ps (func, SS), hold +13.4 ps
(FF), drop 0.26%, power 49.8 mW at the workload, 30,965 cells and 4,392.1 um2 of
cells, utilization 54.3%, mutants 29 of 30 and control 19 of 20, line and
branch coverage 100%.

Top:

::

    PASS  size         2 of 2 items passed, 41 s
    PASS  placement    4 of 4 items passed, 45 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  bench        20 of 20 items passed, 317 s
    PASS  crossings    9 of 9 items passed, 363 s
    PASS  rtl          6 of 6 items passed, 364 s
    PASS  grid         7 of 7 items passed, 384 s
    PASS  parasitics   3 of 3 items passed, 460 s
    PASS  electrical   19 of 19 items passed, 464 s
    PASS  corners      14 of 14 items passed, 464 s
    PASS  slack        54 of 54 items passed, 466 s
    PASS  coverage     3 of 3 items passed, 510 s
    PASS  power        4 of 4 items passed, 580 s
    PASS  macros       7 of 7 items passed, 625 s
    PASS  lvs          7 of 7 items passed, 764 s
    PASS  gatesim      24 of 24 items passed, 950 s
    PASS  routing      6 of 6 items passed, 991 s
    OPEN  ir           0 of 2 items passed, 1062 s
            fail drop/VDD: 2.545 % (at most 1.8), 17.8 mV at u_partition1 (207.36, 219.867)
            fail drop/VSS: 2.6057 % (at most 1.8), 18.2 mV at u_partition6 (342.144, 54.297)
    PASS  exceptions   3 of 3 items passed, 2477 s
    PASS  clocks       18 of 18 items passed, 2477 s
    PASS  constrained  26 of 26 items passed, 2478 s
    PASS  sdc          34 of 34 items passed, 2489 s
    PASS  mutants      2 of 2 items passed, 2620 s
    OPEN  drc          3 of 4 items passed, 3597 s
            fail rule/M4.W.3: 545 of 'M4 vertical width may not be an even integer multiple of its
                 minimum width' at (423.98, 232.94) in sgw, (423.77, 232.94) in sgw, (423.77, 231.41) in
                 sgw and 542 more; stock blocks have none
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN sgw (not signed off): 26 passed; open: ir, drc; not applicable: lock, frozen,
            antenna, rebuilt, faults, record

Slack is met in every mode and corner. The worst hold is +2.8 ps in shift and
capture at FF, +5.5 ps in func at FF and +30.5 ps at SS in every mode. The top
has 36,863 placed cells and 4,573.7 um2 of cells, hold buffers 3.99% of cell
area; power at the workload is 427.7 mW with each SRAM at its own Liberty
power. The ECO's test-mode repairs, read from the run's log:

::

    eco capture: repair 1, 734 clock pins of ends under 3 ps of hold read up to 11.6 ps less on sign-off's extraction
    eco capture: repair 1, worst hold 3.0 ps on sign-off's extraction
    eco shift: repair 1, worst hold 3.0 ps on sign-off's extraction
    eco slew: 378 nets of the scan enables, pins over the slew limit 4 before and 0 after
    eco capture: repair 1, 2 clock pins of ends under 3 ps of hold read up to 6.8 ps less on sign-off's extraction
    eco capture: repair 1, worst hold 3.0 ps on sign-off's extraction
    eco shift: repair 1, worst hold 3.0 ps on sign-off's extraction

Both open items are the ``tool:`` rows of run r18, tried again with version 1.6d
of the command. The drop analysis reads 17.8 mV (2.55%) on VDD at
``u_partition1`` and 18.2 mV (2.61%) on VSS at ``u_partition6``. Lines of the
command's own ``ir/`` files of this run show where each partition's current
enters and where the worst node lies:

::

    ir/VDD.voltage.csv:  u_partition1,VDD,M1,207.3600,219.8670,0.682185
    ir/VSS.voltage.csv:  u_partition6,VSS,M1,342.1440,54.2970,0.018240
    ir/VDD.current.csv:  M6,207.3600,6.6630,M6,217.3440,6.6630,2.989e-04
    ir/VDD.current.csv:  M6,207.3600,9.3630,M6,217.3440,9.3630,2.961e-04
    ir/VDD.current.csv:  M6,207.3600,12.0630,M6,217.3440,12.0630,3.111e-04

Read with awk, each file has 72 horizontal M6 segments on each partition's
middle line (x = 72.576, 207.36, 342.144 and 476.928 um, in the lower and the
upper row), carrying 71.2 mA for each partition on each rail. The worst node of
each rail is a partition node on such a line. In silicon the partition's current
enters over its M6 pins across the whole partition.

``make drc-signoff-markers``, run on this run's DRC output after the run,
places every M4.W.3 marker on an SRAM's M4 supply stripe:

::

    drc-signoff-markers: PASS, 710 M4.W.3 markers in the windows (308 reports read), 710 on the
        stripes and 0 off (M4 supply stripes of 64 SRAMs placed); 545 in
        build/signoff/sgw/drc/violations.txt, 545 on the stripes and 0 off
      on (19.414, 205.248) u_partition0 u_send.g_payload[0].u_sram.u_macro VSS
      on (19.414, 225.216) u_partition0 u_send.g_payload[0].u_sram.u_macro VSS
      on (19.414, 226.752) u_partition0 u_send.g_payload[0].u_sram.u_macro VSS

Both rows therefore stay ``tool:`` rows: the drop figure comes from where the
command puts each partition's current, and the DRC markers from SRAM pins that
the top's deck run does not draw. ``make ir-scaled`` and ``make drc-sram-pins``
stand in, below.

The project's scripts, which ``make signoff`` runs after the top's sign-off:

::

    reset-sim: PASS, 40 outputs known for 200 cycles
    scan-shift: PASS, 32 chains, 1485 to 1488 flops, 47542 in all (8 x 5297 + 5166), each shifts through
        in as many cycles
    scan-capture: PASS, 47542 flops compared against D before the edge (final netlists)
    throughput-entries: PASS, outbound_load_pct 100% at ENTRIES = 16 (bench PASS), 100% at ENTRIES = 48
        (bench PASS), at least 99% required
    mbist-netlist: PASS, 840 core cycles from the START write to the read of all 8 done bits, 64 of 64
        fail bits clear, 3 s
    idle-power: PASS, idle 8.79% of full load at SS, 7.75% at TT (at most 15% at SS), gated clocks still
        while idle
    cell-shares: PASS, hold buffer area partition 7.18%, SLVT partition 1.37%, hold buffer area top
        3.99%, SLVT top 2.94%, SLVT block 1.57% (hold buffers under 8% of cell area, SLVT at most 32% of
        cells)
    ir-scaled: PASS, VDD 1.950% and VSS 2.217% at 1.25 times the worse load (partition 0.323%, top
        1.922%); results in build/ir_scaled/ir_results.tsv
    scan clocks: PASS, capture arrivals at the 8 partition pins from 615.6 to 625.5 ps, spread 9.9 ps
        (limit 20 ps)
    flat-clock: PASS, insertion 457.8 ps (at most 595), skew 41.9 ps (at most 100) over 47433 sinks,
        partition pins 247.7 to 257.5 ps
    flat-timing func slow: setup 0.0 ps (TNS 0.0 ps, 0 failing) (latches borrow, next 37.8 ps) hold 30.5
        ps (TNS 0.0 ps, 0 failing), PASS
    flat-timing func fast: setup 0.0 ps (TNS 0.0 ps, 0 failing) (latches borrow, next 239.6 ps) hold 5.5
        ps (TNS 0.0 ps, 0 failing), PASS
    flat-timing shift slow: setup 0.0 ps (TNS 0.0 ps, 0 failing) (latches borrow, next 295.8 ps) hold
        30.5 ps (TNS 0.0 ps, 0 failing), PASS
    flat-timing shift fast: setup 0.0 ps (TNS 0.0 ps, 0 failing) (latches borrow, next 736.2 ps) hold
        4.3 ps (TNS 0.0 ps, 0 failing), PASS
    flat-timing capture slow: setup 0.0 ps (TNS 0.0 ps, 0 failing) (latches borrow, next 205.6 ps) hold
        30.5 ps (TNS 0.0 ps, 0 failing), PASS
    flat-timing capture fast: setup 0.0 ps (TNS 0.0 ps, 0 failing) (latches borrow, next 1352.5 ps) hold
        4.3 ps (TNS 0.0 ps, 0 failing), PASS
    flat-timing: PASS, setup and hold in func shift capture at slow fast, reports in build/flat/timing
    drc-sram-pins: PASS, 0 M4.W.3 markers in the top with the 64 SRAMs' pins drawn (14208 without them)
    abstract-lef: PASS, sgw_partition sgw
    abstract-timing sgw_partition func slow: PASS, view within +5/-10 ps of the block, 0 faults
    abstract-timing sgw_partition func typical: PASS, view within +5/-10 ps of the block, 0 faults
    abstract-timing sgw_partition func fast: PASS, view within +5/-10 ps of the block, 0 faults
    abstract-timing sgw func slow: PASS, view within +5/-10 ps of the block, 0 faults
    abstract-timing sgw func typical: scan_in[10] hold: view -60.2 ps, block -65.2 ps (+5.1)
    abstract-timing sgw func typical: FAIL, view within +5/-10 ps of the block, 1 faults
    abstract-timing sgw func fast: PASS, view within +5/-10 ps of the block, 0 faults
    abstract-timing: FAIL, sgw_partition sgw at slow typical fast
    abstract-flat func slow: PASS, view within +5/-10 ps of the block, 0 faults
    abstract-flat func fast: PASS, view within +5/-10 ps of the block, 0 faults
    abstract-flat: PASS, func at slow fast
    abstract-check: FAIL
    integration-tables-check: PASS, doc/integration_tables.rst matches the build
    make signoff: FAIL

Flat timing reads both levels' netlists with sign-off's extraction of each.
It is met in every mode at SS and FF; past the borrowing lockup latches, the
worst setup is +37.8 ps in func at SS. The abstract check's LEF and flat parts
pass, with every group of the flat comparison within +2.2 and -2.1 ps.

The abstract check's boundary timing fails at one port and one corner: the
top's typical view reads the hold of ``scan_in[10]`` at -60.2 ps where the top's
own timing reads -65.2 ps (+5.1 ps against +5 allowed); the same port reads +4.7
ps at SS and +4.2 ps at FF. On the working tree of the same commit the typical
view was written again, in sessions of its own, with one derate changed each
time. Its hold arc for the port (first table entry 69.57 ps) read 78.43 ps with
the late clock derate at 1.10 and did not move with the early clock derate at
0.90, and in run r24's layout it read 81.97 and 63.70 ps with the early data
derate at 0.90 and 1.0 against 72.83 ps at 0.95. The model follows the derates
that decide hold in the top's own timing, so they are not the cause. On run
r24's layout, the top's own path from the port reads 24.3 ps at the port's
driving cell, which sees 11.4 fF of wire through its resistance, and the view's
shell 19.7 ps for the same cell on the pin's lumped 11.4 fF; that difference
makes the view 4.6 ps pessimistic, so the arc itself is about 9.7 ps optimistic
there. The cause of that was not traced.

Release runs
------------

Both were made in the working tree at commit a47c509, on layouts equal to this
run's (same DEF checksums), with the locked limits beside it.

- ``signoff run signoff/sgw_partition.toml --release``: SIGNOFF PASS, 29 checks
  passed, lock included.
- ``signoff run signoff/sgw.toml --release``: SIGNOFF FAIL, 27 checks passed;
  failed: ir, drc and record. The drop and DRC items fail as any open item does
  under the release bars. The record check failed because the working tree's
  ``runs/signoff.csv`` still held run r22's figures when the run started
  (cell area 4,573.7 um2 against 4,677.7 recorded, 93.6 allowed); the file now
  holds this run's figures, and the top's release run was not repeated.

Release 1.0 is not marked or tagged.
