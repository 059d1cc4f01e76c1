Reset repairs at the top, test-mode arcs in the partition views
================================================================

Cause
-----

Two reset faults were found at the top's ports after run r26.

A ``START`` written to ``MBIST_CTRL`` early in a core reset was lost. The core
side of the MBIST control reset its acknowledge and its request synchronizer to
1, and that 1 reached the register domain two ``reg_clk`` edges after the core
reset had acted. A ``START`` written in that window was raised, then taken back
by the reset value of the acknowledge, and after the release the request
synchronizer fell from its reset value, so it gave no rising edge. The
testbench run ``mbist_start_in_reset`` on the RTL of commit 2fd5218:

::

    ERROR cycle 31722: offset 5.000 ns: a START written 5.000 ns after core_rst_n fell did not run once after the reset (MBIST_CTRL 0, MBIST_STATUS 000)
    cycle 66702: start_in_reset: 2 of 8 START writes in a core reset ran after it

The response router took its reset from the core reset synchronizer, while each
partition takes its own through four more registers (two in the reset fanout,
two in the partition). The response ports therefore left reset four edges before
the partitions, and a beat taken at the 4th edge after the release reached a
partition input register still in reset and was cleared there without a drop
count. The run ``rsp_after_reset`` on the same RTL:

::

    cycle 752: rsp_after_reset, core reset of 16 cycles, edges after the rise of core_rst_n: smp_rsp_ready rises at 3, l1_rsp_ready at 3, sampler beat taken at 4, L1 beat taken at 4, first descriptor taken at 9 (eu 0); DROP_COUNT 0
    ERROR cycle 752: DROP_COUNT reads 0 100 cycles after a core reset of 16 cycles, expected the 2 beats offered in the first cycle after it

The partition's timing views were written with the functional case analysis on
``scan_mode`` and ``scan_en``, so they held no arc for ``scan_en``, and the top's
capture sign-off did not time ``scan_en`` into the partitions.

Fix
---

Commit 2fbfdbb gives the top's logic whose transfers go into the partitions (the
response router and the core side of the MBIST control) a reset, ``spine_rst``,
that leaves with the partition pins. The MBIST request synchronizer is no longer
reset with the core domain. At the first edge of the core side's reset the
acknowledge takes the request as it stands, so a request already raised is
dropped, and a request that rises later keeps the acknowledge low until the
release and then starts the engines. With it, every offset from 0 to 31.75 ns in
0.25 ns steps runs, the readies rise at edge 5 and the beats are taken at edge 6
and counted (``DROP_COUNT`` 2). All 27 runs of the bench pass.

Commit cb60b01 lifts the case analysis on ``scan_mode`` and ``scan_en`` when the
partition views are written. On the routed partition the new views hold every
arc of the old ones with equal values at the slow and fast corners (5,054 arcs)
and add the setup and hold arcs of ``scan_en`` and ``scan_mode`` to ``clk``.

The top was laid out again from synthesis with both changes. Its ECO stage left
one end under hold in shift and capture at FF, ``smp_rsp_valid`` into the sampler
port's valid register (-3.3 ps at sign-off's slack check, with 87.8 ps of
functional setup at SS). The repair changed nothing there, because the input's
net, shared with the port gate's enable (27.5 ps of setup), is held for the
functional mode. Commit eedeff6 gives such an end a delay cell on its own pin.

Results
-------

The working tree at commit eedeff6, built from synthesis in one folder (not a
clean checkout). The partition's layout is that of run r26 (DEF sha256
93c0deda32a5). The top's routed DEF is bebd006690fb.

======================================== ============ ============
item                                     r26          r27
======================================== ============ ============
top cells, placed and routed             36,900       35,140
top cell area, um2                       4,577.4      4,475.9
top hold buffers, share of cell area     3.99%        3.32%
inputs buffered at the pin by the ECO    39           458
top setup, flops, pins and ports, SS     +33.5 ps     +17.8 ps
top hold in shift and capture, FF        +3.1 ps      +3.0 ps
capture spread at the partition pins     14.7 ps      4.9 ps (SS)
partition whole sign-off                 PASS         PASS
======================================== ============ ============

Sign-off's slack and electrical checks on the top pass in every mode and corner
(hold +3.0 ps). The partition's whole sign-off with ``--record`` ends in
SIGNOFF PASS, 28 checks passed, with the figures of run r26.

The ECO's input pass buffered 458 inputs, against 39 in run r26, most of them
``l1_rsp_data`` and ``smp_rsp_data`` bits whose port registers were placed 30 to
60 um from their pins. The cause was not traced.

The top's whole sign-off with ``--record`` on this layout first failed only
``crossings``: the scan stitching by location put ``u_reg_file.scratch``
registers at the ends of eight chains, whose paths to ``scan_out`` had no
[[crossing]] entry. The register-domain entry for ``scan_out`` now lists them,
with its reason unchanged, and the whole sign-off run again ended in SIGNOFF
OPEN, 27 checks passed, open only ``ir`` and ``drc`` (the two ``tool:`` rows,
with the same figures as run r26: VSS 2.61% at ``u_partition6``).

The project's scripts run on this layout (not through ``make signoff``):

::

    scan-shift: PASS, 32 chains, 1485 to 1488 flops, 47544 in all (8 x 5297 + 5168), each shifts through in as many cycles
    scan-capture: PASS, 47544 flops compared against D before the edge (final netlists)
    mbist-netlist: PASS, 840 core cycles from the START write to the read of all 8 done bits, 64 of 64 fail bits clear
    cell-shares: PASS, hold buffer area partition 7.18%, SLVT partition 1.37%, hold buffer area top 3.32%, SLVT top 1.84%, SLVT block 1.43%
    scan clocks: PASS, capture arrivals at the 8 partition pins from 641.5 to 655.0 ps, spread 13.5 ps (limit 20 ps)
    flat-clock: PASS, insertion 464.8 ps (at most 595), skew 44.2 ps (at most 100) over 47435 sinks
    idle-power: PASS, idle 9.60% of full load at SS, 8.56% at TT (at most 15% at SS)

Not run on this layout: a clean ``make signoff``, flat timing, throughput at 16
and 48 entries, the scaled drop, the abstract check and the integration tables,
and the IR results and pictures in this folder, which remain those of run r26.
