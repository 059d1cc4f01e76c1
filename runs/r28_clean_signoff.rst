Clean sign-off of the reset repairs, test-mode views of the top
================================================================

Run
---

``make signoff THREADS=8 SIGNOFF_JOBS=10`` on a clean checkout of commit
6a7108e, with ``build`` a link to an empty folder and an empty HOME. The
partition's routed DEF is 93c0deda32a5 (that of runs r26 and r27) and the top's
bebd006690fb (that of run r27), so the layout of run r27 came out again from
the committed files.

The same checkout was then brought to commit f3060c3, which adds the top's
shift and capture views and the abstract check in every mode, and to commit
baf7320 for the tables, and in the same build ran ``make abstract-check``,
``make abstract-check-bad``, ``make drc-signoff-markers``, ``make
pictures-final``, ``make ir-results``, ``make handoff`` and ``make
integration-tables``. None of those commits changes the flow's inputs, so the
layout and both sign-offs stand as run. ``make ci`` on a clean checkout of
commit a2421bb passed 12 of 12 steps.

Sign-off
--------

::

    SIGNOFF PASS sgw_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed, 748 s
            fail drop/VDD: 2.537 % (at most 1.8), 17.8 mV at u_partition1 (207.36, 219.867) [open: tool: ...]
            fail drop/VSS: 2.6109 % (at most 1.8), 18.3 mV at u_partition6 (342.144, 54.297) [open: tool: ...]
    OPEN  drc          3 of 4 items passed, 2120 s
            fail rule/M4.W.3: 683 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF OPEN sgw (not signed off): 26 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock is not applicable because a clean checkout has no locked limits beside
it. Both ``tool:`` rows were tried again with version 1.6d of the command. The
drop reads as before. The DRC run finds 683 M4.W.3 markers on the re-laid-out
top, against 545 on the layout of run r26; ``make drc-signoff-markers`` places
all 683 (886 distinct in the 308 windows) on the M4 supply stripes of the 64
SRAMs, and ``make drc-sram-pins`` finds none with the SRAMs' pins drawn. The
table's row for run r27 gave 545, taken from run r26 without a DRC figure of its
own; the same layout reads 683 here, and the row now says so. The recorded
figures in ``signoff.csv`` equal those committed after run r27 (top hold
+3.037 ps, setup at flops, pins and ports read 0 because lockup latches
borrow).

Project scripts
---------------

From the same ``make signoff``:

::

    reset-sim: PASS, 40 outputs known for 200 cycles
    scan-shift: PASS, 32 chains, 1485 to 1488 flops, 47544 in all (8 x 5297 + 5168), each shifts through in as many cycles
    scan-capture: PASS, 47544 flops compared against D before the edge (final netlists)
    throughput-entries: PASS, outbound_load_pct 100% at ENTRIES = 16 (bench PASS), 100% at ENTRIES = 48 (bench PASS), at least 99% required
    mbist-netlist: PASS, 840 core cycles from the START write to the read of all 8 done bits, 64 of 64 fail bits clear, 2 s
    idle-power: PASS, idle 9.60% of full load at SS, 8.56% at TT (at most 15% at SS), gated clocks still while idle
    cell-shares: PASS, hold buffer area partition 7.18%, SLVT partition 1.37%, hold buffer area top 3.32%, SLVT top 1.84%, SLVT block 1.43% (hold buffers under 8% of cell area, SLVT at most 32% of cells)
    ir-scaled: PASS, VDD 2.099% and VSS 2.091% at 1.25 times the worse load (partition 0.323%, top 1.797%); results in build/ir_scaled/ir_results.tsv
    scan clocks: PASS, capture arrivals at the 8 partition pins from 641.5 to 655.0 ps, spread 13.5 ps (limit 20 ps)
    flat-clock: PASS, insertion 464.8 ps (at most 595), skew 44.2 ps (at most 100) over 47435 sinks, partition pins 251.0 to 257.9 ps
    flat-timing: PASS, setup and hold in func shift capture at slow fast, reports in build/flat/timing
    drc-sram-pins: PASS, 0 M4.W.3 markers in the top with the 64 SRAMs' pins drawn (14208 without them)
    abstract-check: FAIL
    integration-tables-check: FAIL, doc/integration_tables.rst differs from the build in 58 lines, run make integration-tables
    make signoff: FAIL

Flat timing: hold +27.2 ps at SS in every mode, +7.9 ps at FF in func and
+4.2 ps in shift and capture; setup past the borrowing latches +16.2 ps in func
at SS (table in ``README.rst`` of this folder).

``integration-tables-check`` failed because the committed chain and pin tables
were those of run r26: the top's stitching by location moved one register
between the top segments of 14 chains and gave the top 5,168 scan flops. The
tables were written again from this build (commit baf7320), and the check then
matches.

``abstract-check`` in the ``make signoff`` of commit 6a7108e compared the
functional mode only and failed on the top's slow view; the check of commit
f3060c3, in every mode, gives:

::

    abstract-lef: PASS, sgw_partition sgw
    abstract-timing sgw func slow: l1_rsp_valid hold: view -276.5 ps, block -263.3 ps (-13.3)
    abstract-timing sgw func slow: smp_rsp_valid hold: view -292.9 ps, block -282.6 ps (-10.3)
    abstract-timing sgw func slow: FAIL, view within +5/-10 ps of the block, 2 faults
    abstract-timing sgw shift slow: FAIL, view within +5/-10 ps of the block, 2 faults
    abstract-timing sgw capture slow: FAIL, view within +5/-10 ps of the block, 2 faults
    abstract-timing: FAIL, sgw_partition sgw in func shift capture at slow typical fast
    abstract-flat: PASS, func shift capture at slow fast
    abstract-check: FAIL
    abstract-check-bad: PASS, every bad view fails

Every other comparison passes: the partition's views in all three modes at
every corner (the same figures in each mode), the top's at the typical and fast
corners, and the flat comparison in every mode at SS and FF. The shift and
capture comparisons of the partition and the top are new in commit f3060c3.

Cause of the top's slow-view miss, read in the router's session that writes the
view and in the timer's session of the check: on the hold path from
``l1_rsp_valid`` to ``u_response_router.u_l1_port.port_valid`` both read the
same wires and the same delays up to gate ``_30129_`` (OA331x1, whose inputs A2
and A3 share the net ``net2971``). The router takes that gate's state-dependent
A2 to Y arcs at their fastest, 33.7 ps before derating, and the timer takes
47.5 ps, so the view reads the path 13.3 ps shorter and the hold slack that much
lower. The view is pessimistic and hides no hold miss. As a trial, a view of the
same session written by the open timer's own model writer read up to 49 ps
optimistic at most ports and is not used.

The router's timer has a setting for this: by default it times inputs of one
gate that carry one signal as switching together, while sign-off's timer has no
such model and times each input on its own. With the setting off in the
sessions that write the top's views (commits b567491 and bb7197a), the slow
func view read every port within +0.9 and -1.1 ps of the top's own timing, and
``make abstract-timing`` passed for both levels in all three modes at every
corner on this layout. The partition's views keep the default: they feed the
top's layout, so changing them is a layout change, and they pass the check.

Results
-------

======================================== ============ ============
item                                     r26          r28
======================================== ============ ============
top cells, placed and routed             36,900       35,140
top cell area, um2                       4,577.4      4,475.9
top hold at sign-off                     +3.1 ps      +3.0 ps
flat hold at FF, shift and capture       +4.3 ps      +4.2 ps
flat setup past the latches, func SS     +39.8 ps     +16.2 ps
capture spread at the partition pins     14.7 ps      13.5 ps
scaled drop, sum VDD and VSS             1.95%, 2.23% 2.10%, 2.09%
idle power at SS                         8.79%        9.60%
top hold buffers, share of cell area     3.99%        3.32%
top DRC markers (tool row)               545          683
======================================== ============ ============

The IR results in ``ir/``, the pictures and the hand-off views of this folder
are from this build. ``make handoff`` now gathers the top's nine Liberty views
(three modes at three corners). The placed pictures (``sgw_place.png``) remain
those of run r26.

Run r28b
--------

``make signoff THREADS=8 SIGNOFF_JOBS=10`` again in the same checkout and
build, brought to commit bb7197a. The content stamps of the Makefile includes
and the top's ECO stamp had changed, so synthesis of both levels and the top's
ECO ran again; the other flow stages were up to date. The ECO gave the same
routed DEF (bebd006690fb), and both sign-offs ended as in run r28:

::

    SIGNOFF PASS sgw_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sgw (not signed off): 26 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
    abstract-timing: PASS, sgw_partition sgw in func shift capture at slow typical fast
    abstract-flat: PASS, func shift capture at slow fast
    abstract-check: PASS
    integration-tables-check: PASS, doc/integration_tables.rst matches the build
    make signoff: PASS

Every other project script printed the figures of run r28. ``make signoff``
passes with the top's sign-off OPEN because the command exits 0 when every
failed item is on the pending list; the block stays unsigned until those two
``tool:`` rows close.
