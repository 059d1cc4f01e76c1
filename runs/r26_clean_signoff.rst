Input buffers at the top's pins, and the clean sign-off of commit 2eb7a75
=========================================================================

Cause
-----

In run r25 the abstract check's boundary timing failed at one port: the top's
typical Liberty view read the hold of ``scan_in[10]`` 5.1 ps better than the
top's own timing on its routed netlist and extraction, against 5 ps allowed.

A timing view lumps the wires inside the block that hang on an input pin into
the pin's capacitance, and times the block from the pin with an ideal edge. The
top's own timing drives the same wire as a resistive net from the port's
driving cell. Where the input's first cell lies far from its pin, the two part.
On run r25's layout (working tree at commit a47c509), the distance from each
input pin to its farthest load, read from the routed database, against the
typical view's hold difference (view less block, ps, reset inputs left out as
in the check):

========================= ====== =================
pin to farthest load      inputs largest difference
========================= ====== =================
under 10 um               3,205  +0.3
10 to 20 um               7      +0.6
20 to 40 um               15     +2.2
40 to 60 um               13     +2.6
60 to 100 um              10     +5.1
========================= ====== =================

``scan_in[10]`` drove 90.7 um of wire (11.4 fF) to its first cell,
``rebuffer7417``: a buffer that timing repair in placement put on the port's
net, which the flow then took for the port's own buffer, and which the hold
repair later made a delay cell. The
next ports were ``scan_in[9]`` (76.8 um, +4.9 ps) and ``smp_req_credit``
(62.0 um, +4.2 ps). Writing the view with the data inputs' driving cells left
out as well, in a session of its own, gave the same figures to 0.1 ps, so the
driving cells in the constraints are not the cause.

Fix
---

The ECO stage now opens with a session of its own (``ports``, commit 2eb7a75)
that gives each signal input whose loads lie more than 20 um from its pin a
buffer (``BUFx4_ASAP7_75t_R``, the flow's port buffer) at the pin, and routes
the new nets, before the scan legs are matched and before any repair. The pin's
net keeps the don't-touch mark that the flow set, so the repairs that follow
pad the net after the new buffer. On the routed top of run r25's flow stage
the session buffered 39 inputs: 29 ``scan_in`` bits, ``core_rst_n``,
``l1_req_credit``, ``smp_req_credit`` and seven ``smp_rsp_data`` bits, with
every such load then within 4.3 um of its pin and the router at no violation.
Each buffered input had 490 ps or more of setup slack at SS, and the buffer
only adds delay on its hold path.

In the working tree at commit 2eb7a75, every input's farthest load lies within
19.8 um of its pin, and the top's views read (view less block, ps, hold):

========================= ====== ============ ============ ============
pin to farthest load      inputs slow         typical      fast
========================= ====== ============ ============ ============
under 10 um               3,243  -0.1 to +0.5 0.0 to +0.5  0.0 to +0.3
10 to 20 um               7      +0.4 to +0.7 +0.2 to +0.7 +0.1 to +0.5
========================= ====== ============ ============ ============

The largest setup difference fell from -4.2 ps (``scan_in[9]``) to -1.0 ps.
Sign-off's slack and electrical checks passed on that layout with hold
+3.1 ps at FF.

The partition was left as it is. Its views pass, and the same cause shows
there: its inputs whose first cell lies 40 um or more from the pin read up to
+4.8 ps in the typical view, where all other inputs read at most +0.9 ps.

Run r26
-------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit
2eb7a75 with an empty HOME: both levels rebuilt from the committed files, the
whole sign-off of each with ``--record``, and the project's scripts. The
sign-off command was version 1.6d. The routed DEFs of both levels equal those
built in the working tree at the same commit (sha256 b93bc98eb057 for the top,
93c0deda32a5 for the partition, which is run r25's). ``make signoff`` ended in
PASS: every step ran and every project script passed.

Partition: SIGNOFF PASS, 27 checks passed (lock is not applicable in a clone
without the locked limits beside it), with the figures of run r25: setup
+47.2 ps (func, SS), hold +13.4 ps (FF), drop 0.26%, power 49.8 mW at the
workload, 30,965 cells and 4,392.1 um2 of cells, utilization 54.3%.

Top: SIGNOFF OPEN, 26 checks passed, open only ``ir`` and ``drc``, both
``tool:`` rows (console lines in ``sgw_signoff.txt``). Slack is met in every
mode and corner; the worst hold is +3.1 ps in shift and capture at FF, +5.5 ps
in func at FF and +30.5 ps at SS in every mode. The top has 36,900 placed cells
(37 more than run r25) and 4,577.4 um2 of cells, hold buffers 3.99% of cell
area; power at the workload is 427.7 mW with each SRAM at its own Liberty
power. The ECO stage, from the run's log:

::

    eco ports: 39 inputs given a buffer at the pin, their loads now at most 4.3 um from it
    eco capture: repair 1, 731 clock pins of ends under 3 ps of hold read up to 11.7 ps less on sign-off's extraction
    eco capture: repair 1, worst hold 3.0 ps on sign-off's extraction
    eco shift: repair 1, worst hold 3.0 ps on sign-off's extraction
    eco slew: 378 nets of the scan enables, pins over the slew limit 4 before and 0 after
    eco capture: repair 1, 1 clock pins of ends under 3 ps of hold read up to 7.1 ps less on sign-off's extraction
    eco capture: repair 1, worst hold 3.0 ps on sign-off's extraction
    eco shift: repair 1, worst hold 3.0 ps on sign-off's extraction

Both open items are the ``tool:`` rows of run r18, tried again, with the same
figures and places as in run r25: the drop analysis reads 17.8 mV (2.55%) on
VDD at ``u_partition1`` and 18.2 mV (2.61%) on VSS at ``u_partition6``, with
the worst nodes on the partitions' middle lines (``ir/VDD.voltage.csv``:
``u_partition1,VDD,M1,207.3600,219.8670,0.682185``; ``ir/VSS.voltage.csv``:
``u_partition6,VSS,M1,342.1440,54.2970,0.018240``), where 72 horizontal M6
segments of ``ir/VDD.current.csv`` carry each partition's current. The DRC
run flags M4.W.3 at 545 places, and ``make drc-signoff-markers``, run on this
run's DRC output after the run, places every one on an SRAM's M4 supply
stripe:

::

    drc-signoff-markers: PASS, 710 M4.W.3 markers in the windows (308 reports read), 710 on the
        stripes and 0 off (M4 supply stripes of 64 SRAMs placed); 545 in
        build/signoff/sgw/drc/violations.txt, 545 on the stripes and 0 off

The project's scripts, which ``make signoff`` runs after the top's sign-off:

::

    reset-sim: PASS, 40 outputs known for 200 cycles
    scan-shift: PASS, 32 chains, 1485 to 1488 flops, 47542 in all (8 x 5297 + 5166), each shifts through
        in as many cycles
    scan-capture: PASS, 47542 flops compared against D before the edge (final netlists)
    throughput-entries: PASS, outbound_load_pct 100% at ENTRIES = 16 (bench PASS), 100% at ENTRIES = 48
        (bench PASS), at least 99% required
    mbist-netlist: PASS, 840 core cycles from the START write to the read of all 8 done bits, 64 of 64
        fail bits clear, 2 s
    idle-power: PASS, idle 8.79% of full load at SS, 7.75% at TT (at most 15% at SS), gated clocks still
        while idle
    cell-shares: PASS, hold buffer area partition 7.18%, SLVT partition 1.37%, hold buffer area top
        3.99%, SLVT top 2.94%, SLVT block 1.58% (hold buffers under 8% of cell area, SLVT at most 32% of
        cells)
    ir-scaled: PASS, VDD 1.950% and VSS 2.227% at 1.25 times the worse load (partition 0.323%, top
        1.933%); results in build/ir_scaled/ir_results.tsv
    scan clocks: PASS, capture arrivals at the 8 partition pins from 611.5 to 626.2 ps, spread 14.7 ps
        (limit 20 ps)
    flat-clock: PASS, insertion 457.8 ps (at most 595), skew 41.9 ps (at most 100) over 47433 sinks,
        partition pins 247.7 to 257.5 ps
    flat-timing func slow: setup 0.0 ps (latches borrow, next 39.8 ps) hold 30.5 ps, PASS
    flat-timing func fast: setup 0.0 ps (latches borrow, next 228.5 ps) hold 5.5 ps, PASS
    flat-timing shift slow: setup 0.0 ps (latches borrow, next 295.2 ps) hold 30.5 ps, PASS
    flat-timing shift fast: setup 0.0 ps (latches borrow, next 735.6 ps) hold 4.3 ps, PASS
    flat-timing capture slow: setup 0.0 ps (latches borrow, next 202.6 ps) hold 30.5 ps, PASS
    flat-timing capture fast: setup 0.0 ps (latches borrow, next 1350.1 ps) hold 4.3 ps, PASS
    flat-timing: PASS, setup and hold in func shift capture at slow fast, reports in build/flat/timing
    drc-sram-pins: PASS, 0 M4.W.3 markers in the top with the 64 SRAMs' pins drawn (14208 without them)
    abstract-lef: PASS, sgw_partition sgw
    abstract-timing sgw_partition func typical: hold at 1263 ports, largest difference +4.8 ps at eu_desc[40]
    abstract-timing sgw func slow: hold at 6425 ports, largest difference +0.7 ps at smp_rsp_data[100]
    abstract-timing sgw func typical: setup at 6425 ports, largest difference -0.9 ps at eu1_grf_wr_data[114]
    abstract-timing sgw func typical: hold at 6425 ports, largest difference +0.7 ps at smp_rsp_data[100]
    abstract-timing: PASS, sgw_partition sgw at slow typical fast
    abstract-flat: PASS, func at slow fast
    abstract-check: PASS
    integration-tables-check: PASS, doc/integration_tables.rst matches the build
    make signoff: PASS

(The flat-timing lines are shortened: every TNS was 0.0 ps with no failing
end.) Against run r25, flat setup beyond the latches in func at SS rose from
+37.8 to +39.8 ps, and the capture clock spread at the partitions' pins rose
from 9.9 to 14.7 ps, within the 20 ps limit. The scan leg session matched the
legs to 3.6 ps on OpenROAD's extraction (2.1 ps in run r25, which the project
script then read as 9.9 ps). Against run r25, ``u_partition6``'s pin arrives
4.1 ps earlier (611.5 ps) and ``u_partition3``'s 3.5 ps earlier, with
``u_partition1`` still the latest (626.2 ps). What moved them between the leg
session and the final layout was not traced.

Before the run ended, in the working tree at commit 2eb7a75 on the same
layouts, the fifteen ``-bad`` targets that continuous integration does not run
(``cell-shares-bad``, ``integration-tables-check-bad``,
``drc-signoff-markers-bad``, ``scan-clocks-top-bad``,
``check-floorplan-top-bad``, ``throughput-entries-bad``, ``idle-power-bad``,
``mbist-netlist-bad``, ``scan-shift-bad``, ``scan-capture-bad``,
``flat-clock-bad``, ``abstract-check-bad``, ``ir-scaled-bad``,
``ir-results-current-bad`` and ``flat-timing-bad``) each passed, that is, each
check failed on its bad input.

After the run, in the working tree with the run's build, ``make ir-results``
wrote ``runs/ir`` again for these layouts (top VDD 1.63% and VSS 1.93% at 1.25
times the functional load), and ``make handoff`` gathered the hand-off views.

Release runs
------------

Both were made after the run in the working tree, with its ``build`` folder
linked to the run's, so that they read the run's layouts and sign-off folders
with the locked limits beside the tree, and with ``runs/signoff.csv`` holding
the run's figures.

- ``signoff run signoff/sgw_partition.toml --release``: SIGNOFF PASS, 29 checks
  passed, lock included.
- ``signoff run signoff/sgw.toml --release``: SIGNOFF FAIL, 28 checks passed;
  failed only ``ir`` and ``drc``, the two ``tool:`` rows, which fail as any open
  item does under the release bars. Lock, levels and record passed (21 figures
  against ``runs/signoff.csv``).

Release 1.0 is not marked or tagged, since the top does not pass the release
bars.
