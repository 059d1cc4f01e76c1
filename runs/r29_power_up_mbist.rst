MBIST without START at power-up, and the clean sign-off of commit 85b609b
=========================================================================

Cause
-----

At power-up every flop holds a random value until its reset acts. The register
domain's reset is synchronous and acts at the 3rd ``reg_clk`` edge after
``reg_rst_n`` falls, up to about 30 ns later at the rated clock. Until then
``start_queued``, ``start_request`` and the acknowledge synchronizer of the
MBIST control can raise the ``START`` request. The core side's request
synchronizer had no reset of its own, so a request that rose after the first
edge of the core side's reset was taken for a ``START`` once that reset ended,
and every partition ran MBIST although no ``START`` had been written.

The testbench run ``power_up`` starts every flop at a random value (the
simulator's random reset, one seed a run), holds both resets low together,
releases ``core_rst_n`` after 16 ``core_clk`` cycles and ``reg_rst_n`` after 20
``reg_clk`` cycles, and offers a descriptor on every EU from the first cycle
after the core release, with no register access. On the RTL of commit 8076126
with the bench of commit 2f04351 (sign-off's coverage check, which runs the
extra benches), 8 of its 12 seeds failed, in one of two ways:

::

    ERROR cycle 877: eu 0: first descriptor taken at edge 782 after the rise of core_rst_n, expected edge 9
    ERROR cycle 1554: MBIST_STATUS reads 000001ff with no START ever written, so MBIST ran after power-up
    ERROR cycle 1754: eu 0: eu0_desc_ready low for 773 edges from edge 67 after the rise of core_rst_n with nothing in flight

Seeds 3, 42, 53 and 60 ran MBIST from the release, and seeds 19, 20, 49 and 59
took the first descriptors at edge 9 and then ran MBIST. Over seeds 1 to 400 the
same RTL failed 41 times.

Fix
---

Commit b3a2364 adds a third reset synchronizer, ``u_reg_reset_core_sync``,
which takes ``reg_rst_n`` into the core domain and holds the core side's
request synchronizer clear while the register domain is in reset. A request is
then seen only after ``reg_rst_n`` has risen, by which time the register
domain's reset has cleared it. A ``START`` written early in a core reset still
runs after the release, since the register domain is then out of reset, and the
runs ``mbist_start_in_reset``, ``mbist_core_reset`` and ``mbist_reg_reset``
pass. Seeds 1 to 400 of ``power_up`` all pass on this RTL.

Commit 85b609b follows the top's scan stitching on the new layout: the
stitching by location no longer ends a scan segment on
``u_reg_reset_sync.released``, so the crossing entry for register-domain
registers at ``scan_out`` no longer names it. A first clean ``make signoff`` at
commit aca34d0 failed the crossings check on that stale name (8 of 9 items,
``other/u_reg_port.*: u_reg_reset_sync.released: matches no crossing``) and was
stopped; with the entry mended the check passed 9 of 9 on the same layout.

Run
---

``make signoff THREADS=8 SIGNOFF_JOBS=10`` on a clean checkout of commit
85b609b, with ``build`` a link to an empty folder. The top was laid out again
from synthesis. The partition's routed DEF is 93c0deda32a5 (unchanged since run
r26, its RTL unchanged) and the top's 9b983d94573b.

Sign-off
--------

::

    SIGNOFF PASS sgw_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed, 763 s
            fail drop/VDD: 2.5371 % (at most 1.8), 17.8 mV at u_partition1 (207.36, 219.867) [open: tool: ...]
            fail drop/VSS: 2.6081 % (at most 1.8), 18.3 mV at u_partition6 (342.144, 54.297) [open: tool: ...]
    OPEN  drc          3 of 4 items passed, 2452 s
            fail rule/M4.W.3: 683 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF OPEN sgw (not signed off): 26 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both ``tool:`` rows were tried again with version 1.6d of the command and read
as in run r28. The recorded top hold slack is +1.045 ps (shift and capture at
FF), against +3.037 ps in run r28.

Project scripts
---------------

::

    reset-sim: PASS, 40 outputs known for 200 cycles
    scan-shift: PASS, 32 chains, 1485 to 1488 flops, 47546 in all (8 x 5297 + 5170), each shifts through in as many cycles
    scan-capture: PASS, 47546 flops compared against D before the edge (final netlists)
    throughput-entries: PASS, outbound_load_pct 100% at ENTRIES = 16 (bench PASS), 100% at ENTRIES = 48 (bench PASS), at least 99% required
    mbist-netlist: PASS, 840 core cycles from the START write to the read of all 8 done bits, 64 of 64 fail bits clear, 1 s
    idle-power: PASS, idle 9.42% of full load at SS, 8.38% at TT (at most 15% at SS), gated clocks still while idle
    cell-shares: PASS, hold buffer area partition 7.18%, SLVT partition 1.37%, hold buffer area top 2.93%, SLVT top 1.72%, SLVT block 1.42% (hold buffers under 8% of cell area, SLVT at most 32% of cells)
    ir-scaled: PASS, VDD 1.945% and VSS 2.090% at 1.25 times the worse load (partition 0.323%, top 1.795%); results in build/ir_scaled/ir_results.tsv
    scan clocks: PASS, capture arrivals at the 8 partition pins from 555.2 to 570.2 ps, spread 15.0 ps (limit 20 ps)
    flat-clock: PASS, insertion 490.6 ps (at most 595), skew 56.1 ps (at most 100) over 47437 sinks, partition pins 263.4 to 284.6 ps
    flat-timing: PASS, setup and hold in func shift capture at slow fast, reports in build/flat/timing
    drc-sram-pins: PASS, 0 M4.W.3 markers in the top with the 64 SRAMs' pins drawn (14208 without them)
    abstract-timing: PASS, sgw_partition sgw in func shift capture at slow typical fast
    abstract-flat: PASS, func shift capture at slow fast
    abstract-check: PASS
    integration-tables-check: PASS, doc/integration_tables.rst matches the build
    make signoff: PASS

Flat timing: hold +28.3 ps at SS in func and +22.7 ps in shift and capture,
+7.6 ps at FF in func and +3.6 ps in shift and capture; setup past the
borrowing latches +31.6 ps in func at SS.

Results
-------

======================================== ============ ============
item                                     r28          r29
======================================== ============ ============
power-up runs with MBIST and no START    8 of 12      0 of 12
top cells, placed and routed             35,140       34,878
top cell area, um2                       4,475.9      4,463.3
top scan flops                           5,168        5,170
top hold at sign-off                     +3.0 ps      +1.0 ps
flat hold at FF, shift and capture       +4.2 ps      +3.6 ps
flat setup past the latches, func SS     +16.2 ps     +31.6 ps
flat clock skew at SS                    44.2 ps      56.1 ps
capture spread at the partition pins     13.5 ps      15.0 ps
scaled drop, sum VDD and VSS             2.10%, 2.09% 1.95%, 2.09%
idle power at SS                         9.60%        9.42%
top hold buffers, share of cell area     3.32%        2.93%
top DRC markers (tool row)               683          683
======================================== ============ ============

The power-up row counts the run's twelve seeds on the RTL before and after the
fix. The top's hold margin at sign-off fell to +1.0 ps in shift and capture at
FF. It is met, but a change to the top's layout can take it away.

After the run, in the working tree at the run's commit with ``build`` linked to
the run's build, ``make pictures-final``, ``make ir-results``, ``make
drc-signoff-markers`` and ``make handoff`` ran on these layouts. The DRC
markers lie as in run r28:

::

    drc-signoff-markers: PASS, 886 M4.W.3 markers in the windows (308 reports read), 886 on the stripes and 0 off (M4 supply stripes of 64 SRAMs placed); 683 in build/signoff/sgw/drc/violations.txt, 683 on the stripes and 0 off

Release runs
------------

Both were made after the run in the working tree at commit 85b609b, with
``build`` linked to the run's build, the locked limits beside the tree and
``runs/signoff.csv`` holding the run's figures (committed in 434735a):

- ``signoff run signoff/sgw_partition.toml --release``: SIGNOFF PASS, 29 checks
  passed, lock included.
- ``signoff run signoff/sgw.toml --release``: SIGNOFF FAIL, 28 checks passed;
  failed only ``ir`` and ``drc``, the two ``tool:`` rows, which fail as any
  open item does under the release bars. Lock, levels and record passed (21
  figures against ``runs/signoff.csv``).

Release 1.0 is not marked or tagged, since the top does not pass the release
bars. ``make abstract-check-bad`` in the same build failed every bad view, as
it must.

Not checked
-----------

The ``power_up`` runs are RTL simulations in the simulator's random reset. Which
flops power up at 1 follows the simulator's mapping from seed to values, so the
same seeds may start other states in another simulator or version. The resets
are low from time 0, so no power-up state is seen with a clock edge before them,
and the run cannot tell an MBIST run from a long stall by ``desc_ready`` alone
(it reads ``MBIST_STATUS`` for that). The gate-level simulation of sign-off runs
the design's own bench only, so ``power_up`` was not run on the final netlist.
The functional clock's arrivals at the partitions' pins spread 21.2 ps in flat
timing at SS, against 6.9 ps in run r28; it is within the skew limit, and no
limit applies to it by itself.
