===============================
harlech-sgw verification plan
===============================

The design is verified by a self-checking testbench at the top level, a set of
project scripts on the layout, and the sign-off run. The testbench and its
reference model are written from the specification and the interface
specification, not from the RTL.

Testbench
=========

The testbench ``sgw_tb`` instantiates the top as ``dut``. The partition is
tested where it stands, as ``dut.u_partition0``. The testbench contains these
models:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Behaviour
   * - EU
     - one for each partition, with its GRF of 8 threads of 128 registers. The
       GRF returns read data 2 cycles after the read, returns the old value
       when a register is read and written at one edge, and drops
       ``grf_wr_ready`` as the run asks. The issue stage sends descriptors,
       queries the scoreboard, and writes or reads a register only when the
       answer is not busy.
   * - sampler and L1
     - a receiver of 32 entries that returns a credit 4 cycles after taking
       each beat, and a response 32 cycles after the last beat of the request,
       on the same port. It is reset by ``core_rst_n``, returns its depth from
       the 8th ``core_clk`` edge after the release, and fails the run on an
       overflow.
   * - register host
     - drives the register port on ``reg_clk``, which has no fixed phase to
       ``core_clk``.

Reference model
---------------

The reference model follows each descriptor from its acceptance. From the
descriptor and its copy of the GRF it predicts the header and the payload of the
message (the interface specification, section Gather) and the GRF writes of its
response with their byte enables (section Destination). It predicts the
scoreboard answer for each query from the handshakes seen at the ports: the
acceptance, the return of the last gather read, and the acceptance of the last GRF
write. It also predicts the order of messages within a thread, the drop count and the
data of each register read. The testbench checks that each message is sent once,
that each beat is covered by a credit, and that no EU write or read hits a busy
register.

Runs
----

A run is selected by ``test=NAME``. Each run ends with a pass or a failure
message, and a run that hangs is ended by a watchdog and fails. Every reset
that the testbench applies lasts at least 16 cycles of its domain's clock (the
interface specification, section Integration rules), and a shorter one fails
the run. The design's bench holds the first twelve runs below. The next six run
as an extra bench of the top's sign-off configuration, built with the define
``SGW_TB_GATE_PROBES``, and ``power_up`` runs at twelve seeds as a third extra
bench.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - workload
     - All eight EUs send 1-register messages with 1-register responses
       without pause. In a first window of 2,000 cycles each thread of an EU
       stays on one port, and each port gets four of every eight messages of
       each EU in random order. The run prints ``FIGURE outbound_load_pct N``,
       the registers a cycle on the less busy request port in percent, which
       must be at least 99. A second window of 2,000 cycles draws the thread
       and the port of every message independently and prints
       ``FIGURE outbound_load_independent_pct N``, which is reported and not
       held to a goal (the specification, section Known limits). The run gives
       the activity for the power and IR analysis.
   * - latency
     - One message at a time, with responses of 1 to 4 registers at byte
       offsets 0, 4, 16, 28 and 31 and the GRF always ready. It prints
       ``FIGURE response_latency_cycles N``, the largest latency over all GRF
       writes, which must be at most 7. Every write takes 6 cycles and the tail
       write of an offset destination 7, so the run prints 7.
   * - split
     - Four EUs send to the sampler and four to L1 without pause. Both ports
       carry at least 99% and each message is sent once. A 4-beat sampler
       message followed by an L1 message from one partition leaves in order,
       with no overlap of beats.
   * - hazard
     - Thread 0 sends four descriptors with sources r20 to r35 in cycles 0 to
       3 while the EU tries to write r32, and the payload must hold the old
       r32. Queries in the cycle of an acceptance and of a last GRF write,
       queries of the sources of a message without response, and ranges
       touching an entry's first and last register.
   * - collide
     - Both response streams aim at one partition for long bursts. The
       priority alternates, the waiting stream's ready falls and no beat is
       lost or reordered. Both arbiters grant one partition in the same cycle,
       and the beats do not overlap.
   * - stall
     - The GRF drops ``grf_wr_ready`` at random and for long stretches, so
       responses take the buffered path and the response buffer fills up.
       Descriptors wait on ``desc_ready`` and nothing is lost.
   * - credits
     - Receivers of depth 4 (sampler) and 5 (L1) that return each credit 24
       cycles after the beat, so 4-beat messages wait for whole credits.
       Credits come back while the block is idle and its spine clock is gated.
       No beat is sent without a credit.
   * - core_reset
     - Two beats whose tag names a free entry are dropped and counted. Then a
       core reset alone in mid-traffic, with beats, responses and credits
       outstanding. No port accepts during the reset, a descriptor is offered
       in the first cycle after the release, no stale tag reaches the GRF,
       ``SCRATCH`` keeps its value and ``DROP_COUNT`` is cleared.
   * - reg_reset
     - A register reset alone in mid-traffic. Traffic goes on, the registers
       are cleared, and an access is made in the first ``reg_clk`` cycle after
       the release.
   * - mbist
     - MBIST of all 64 SRAMs through the register port, started while messages
       are queued. Descriptors are refused, the engines start once their
       partitions are empty, the queued messages complete, and all done and
       pass bits are set.
   * - gather
     - Payloads of 2 to 4 registers, all from strided source ranges, and most
       responses at a byte offset, with queries and EU writes.
   * - random
     - Random descriptors over all fields, random GRF stalls and queries,
       random return latency (12 to 48 cycles) and credit delay, random
       response order and gaps on both streams, and random register accesses,
       over several seeds.
   * - mbist_core_reset
     - A ``START`` written during a core reset reads 1, runs once after the
       release and passes. A ``START`` taken by the core domain is then reset
       once while the engines run and once while they wait for messages to
       complete. Each time the reset clears the done and fail bits, no run
       follows in the next 60 register reads, and a new ``START`` runs to
       completion and passes.
   * - mbist_reg_reset
     - A register reset while the engines run. ``START`` reads 0 in the first
       access after it and ``SCRATCH`` reads 0, the run goes on to all done
       and pass bits, and no second run follows. After a further register
       reset, with traffic running, the results read back from the core
       domain within four reads and stay set for 40 more.
   * - reg_reset_access
     - A write raised while the register domain is in reset gets no
       ``reg_ack`` before the release, is acknowledged within 6 ``reg_clk``
       cycles after it and is taken once. A write and a read are each made in
       the first cycle after a release.
   * - capture
     - ``scan_mode`` high and ``scan_en`` low from power-up, with both domains
       on the four aligned scan clocks at 200 MHz and messages without
       responses, dropped response beats and register accesses. A check bound
       into every clock gate cell fails if the gate holds back an edge of its
       clock.
   * - mbist_start_in_reset
     - A ``START`` written at ``reg_clk`` edges 0 to 25 ns after ``core_rst_n``
       falls, with the reset held 200 cycles, reads 1 in the reset and runs
       once after the release. A ``START`` taken before a reset is not run
       after it.
   * - rsp_after_reset
     - Both response streams offer a beat whose entry is free, and every EU a
       descriptor, from the first cycle after core resets of 16, 23 and 30
       cycles. Both beats are dropped and counted and every message completes.
   * - power_up
     - Every flop starts at a random value (the simulator's random reset and
       a seed of the run's own), with both resets low together. The first
       ``reg_clk`` edge comes 9 to 10 ns after they fall, ``core_rst_n`` rises
       after 16 ``core_clk`` cycles and ``reg_rst_n`` after 20 ``reg_clk``
       cycles, and every EU offers a descriptor from the first cycle after the
       core release. Each EU's first descriptor is taken at the 9th edge,
       ``eu<i>_desc_ready`` stays high while the EU has nothing in flight, and
       1,500 cycles after the release ``MBIST_STATUS`` and ``MBIST_CTRL`` read
       0, because no ``START`` was written. Eight of the twelve seeds start
       from a state in which the register domain raises a ``START`` request
       before its reset has acted. The seeds keep that property only as long
       as the simulator maps them to the same start values.

Project scripts
===============

Each script below covers a target that the sign-off run does not measure. While a
script fails, its miss stands in ``signoff/pending`` under the script's key with
the figure reached.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - What it measures
   * - utilization
     - standard cells and macros over the core area of the partition, on the
       placed partition in CI and at 53% on the routed one, together with the
       floorplan rules (keep-outs, pin sides, macro orientation, routing
       layers)
   * - chain check
     - 32 chains of at most 1,500 flops, the order of each chain through its
       column, and the kind and clock of every lockup latch
   * - scan shift simulation
     - shifts a pattern through every chain of the final netlist with the four
       staggered phases, with a capture cycle between two shifts, and checks
       each chain's length and content
   * - scan capture simulation
     - loads every chain of the final netlists with the staggered phases, gives
       one capture pulse with the phases aligned and ``scan_en`` low, unloads,
       and compares each of the 47,546 flops with its D input sampled just
       before the capture edge
   * - four-state reset simulation
     - starts the final netlist from X with idle inputs, applies both resets
       for 16 cycles, and fails if any control output is unknown afterwards
   * - idle power
     - standard-cell power with no message in flight, the register port quiet
       and a query every cycle, against the full load of the workload run, at
       SS and at the typical corner. The limit is 15% at SS.
   * - flat timing
     - setup and hold of the whole block with the partitions' parasitics, in
       func, shift and capture at the slow and fast corners, including the
       scan crossings and the root gate enables
   * - clock skew and insertion
     - flat ``core_clk`` insertion delay (595 ps) and skew (100 ps) at SS, and
       the shares of the top and the partition
   * - scan clock trunks
     - in capture, the four scan clocks' arrivals at the eight partition clock
       pins on the routed top, within 20 ps of each other
   * - IR drop
     - static drop on each rail scaled to 1.25 times the worse of the
       functional and shift power, 0.75% for the partition and 2.25% for the
       top
   * - hold buffers and SLVT
     - hold buffer area under 8% and SLVT cells at most 32%, at each level
   * - M4 width with the SRAM pins drawn
     - the kit deck's M4.W.3 on the top's GDS with the LEF pins of the 64
       SRAMs inside the partitions drawn in, where sign-off draws none; no
       marker
   * - sign-off M4 markers on the SRAM stripes
     - every M4.W.3 marker of the sign-off run's window reports and
       violation list on the top, placed against the VDD and VSS stripes of
       the 64 SRAMs' LEF pins in top coordinates. A marker that touches no
       stripe fails, as does a report without the M4.W.3 category or a window
       without a report
   * - MBIST on netlists
     - the mbist run on the final netlists of both levels
   * - throughput at 16 and 48
     - the workload run with ``ENTRIES`` set to 16 and to 48 in a copy of the
       package built outside the tree, at least 99% on both ports

Each exists as a make target with a twin that runs it on a bad input and passes
only when it fails: ``flat-timing`` and ``flat-clock`` (both levels' final
netlists, each partition copy with its own parasitics), ``drc-sram-pins`` (the
top's GDS, against a small case with one via plate on an SRAM stripe and one
off it), ``drc-signoff-markers`` (the top's sign-off DRC folder, set by
``DRC_SIGNOFF_FOLDER``, against a window report and list on the same small case
with one marker on the stripe and one off it),
``check-floorplan`` and ``check-floorplan-top`` (utilization, floorplan rules
and the chain check on the placed layouts), ``scan-shift`` (on the placed
netlists, without the capture cycle so far), ``scan-capture`` (below),
``reset-sim`` (on the RTL, not yet on the final netlist),
``throughput-entries``, ``mbist-netlist`` (the final netlists of both levels,
all 64 SRAMs), ``idle-power`` (final netlists with
their parasitics, each partition copy with its own activity), ``cell-shares``
(hold buffer area and SLVT share from each level's DEF), ``ir-scaled`` (each
level on its own grid, SRAMs at 1.5 mW) and ``scan-clocks-top`` (the capture
arrivals of the four scan clocks at the partitions' clock pins, within 20 ps).
The ``-bad`` twins use the inputs in ``tests/cases``.

Scan capture simulation
-----------------------

``make scan-capture`` runs the final netlists of the top and the partition with
the kit's cell models and the SRAM model. ``SCAN_CAPTURE_STAGE=placed`` runs the
placed netlists instead, and ``SCAN_CAPTURE_TOP_NETLIST`` and
``SCAN_CAPTURE_PARTITION_NETLIST`` name any other pair. ``scan_mode`` is high
throughout, both resets are inactive, and every functional input is held at a
value drawn from a fixed seed. The run has three parts:

1. a load in shift mode as long as the longest chain, after which every flop is
   known. The SRAM contents and read registers are then set to random values,
   because the model starts unknown and has taken unknown writes, and four more
   shift cycles follow.
2. one capture pulse on all four scan clocks at once, with ``scan_en`` low. Each
   flop's D is sampled 0.1 ns before the edge, and the rising edges on each
   flop's clock net are counted from the fall of ``scan_en`` until 1 ns
   before the first unload edge.
3. an unload in shift mode as long as the longest chain.

The chains are traced in the netlists, with the position of each flop and the
inversions between it and ``scan_out``. ``SDFH`` cells have only ``QN``, so a
flop holds the complement of its D. A flop fails when its clock net saw other
than exactly one edge, when its D or unloaded bit is unknown, or when the
unloaded bit does not match D. The run also fails when a flop of either netlist
is on no chain or is not a scan flop. The pass line gives the number of flops
compared.

The clock trees have no delay in the simulation, so flops are given 10 ps from
clock to output in a copy of the cell models, and no flop can take a value that
another flop captured on the same edge. Setup and hold in capture are left to
flat timing.

``make scan-capture-bad`` edits copies of the same netlists with the cases
below and passes only when the check fails on each with flops that saw no
capture edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Edit
   * - ``scan_capture_gate_tied``
     - the test enable of the descriptor data clock gate tied low in the
       partition, so in every partition whose gate enable is low the registers
       behind it are not clocked
   * - ``scan_capture_clock_held``
     - the scan clock input of ``u_partition5``'s clock multiplexer passed
       through an AND with ``scan_en``, so that the partition shifts but misses
       the capture pulse

Coverage and mutants
====================

The sign-off run holds the testbench to these goals:

* 90% of RTL lines and 90% of branches covered, or 85% of toggles where the
  Verilog is emitted, from RTL freeze on
* 85% of 30 mutants over all modules and 70% of 20 more in control logic caught,
  from the first landing whose testbench passes
* the testbench passing on the synthesized and the final netlist, from three
  random start states and from all ones.

A mutant that survives leads to a better test, not to a waiver. A credit
counter mutant that changes the credit check in the cycle after a charge of 2
to 4 beats cannot be caught, because in that cycle the port's own schedule
still has beats to send and keeps every request of that port from being a
candidate. The charge and the schedule are loaded from the same grant size at
the same edge and cleared by the same reset. Every check, in
the testbench and in the scripts, is seen to fail once on a bad input before its
pass is trusted, and a check that cannot run fails.

Not checked by simulation
=========================

Timing, clock skew, IR drop, power, DRC and LVS are checked only by analysis, in
the sign-off run and the scripts above. Clock-domain crossings are checked by
their structure, and metastability is not simulated. The SRAM model follows the
kit's pins and the typical view, so neither the macro's real behaviour nor its
slow-corner timing is verified. The scan shift and capture simulations prove the
chains and one capture of a pseudo-random pattern, but not the fault coverage
of a pattern set, since none is generated.
Throughput is measured only at the testbench's return latency of 32 cycles and
credit delay of 4.

A stuck read data bit in one SRAM model is run as a bench of its own
(``+test=mbist_fault`` with the define ``SGW_TB_SRAM_FAULT``, listed as an
extra bench of both sign-off configurations), once for each of partition 0's
SRAMs and once in partition 6, and must set that SRAM's fail bit and no other.
The capture run checks no response data. With every gate forced open, a
response port's head and skid registers load at each edge, so a beat that
waits is overwritten, and only outbound traffic and single dropped beats are
judged. The entry of a reset into its domain takes the two edges of the
synchronizer, so a ``reg_ack`` in the first two ``reg_clk`` cycles after
``reg_rst_n`` falls is not failed. The EUs, the sampler and L1 are only as good
as their models, and power-up without a reset is not simulated.
