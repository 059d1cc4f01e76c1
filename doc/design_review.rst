=========================
harlech-sgw design review
=========================

Before design work the plan was checked by reviewers who had no part in it and had
only the requirements and the plan. They worked concrete cases through it by
reading and arithmetic, recomputed its budgets, and reported only faults that they
could show with a failing case. The plan was fixed for each fault. Later changes to
the architecture get the same review, and rows S1 to S7 come from the review of
those changes. A row is open until the run that covers it passes, and a fix that
is only a rule of the specification is marked specified. A row marked closed
(bench) is covered by testbench runs on the RTL that pass, and the checks on
netlists and layout that it also lists still run at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - All eight EUs send 1-register messages, four to each port. With one
       request held per partition and registered pins on both sides of the
       spine, a partition's loop from grant to next request is 5 to 7 cycles,
       so a port carries 0.57 to 0.8 registers a cycle. A stale ``out_req``
       can also be granted twice.
     - serious
     - Requests are posted ahead into 4-deep queues at the arbiters and
       granted in order. Both arbiters share one beat window per partition,
       and the next message's first beat is staged.
     - test=split (at least 99% on both ports, each message sent once, a
       4-beat sampler message followed by an L1 message from one partition),
       test=workload
     - closed (bench)
   * - R2
     - A response at byte offset 16 needs one write more than it has beats.
       With all responses through the SRAMs, the last write lands 8 cycles
       after its last beat, over the bound of 7.
     - serious
     - Bypass of the response buffer when nothing older waits and the GRF port
       is free, first write in cycle 6 and tail in cycle 7. Latency is counted
       from a response's last beat for the writes that carry it.
     - test=latency (``response_latency_cycles`` at most 7, 7 measured)
     - closed (bench)
   * - R3
     - Thread 0 sends four descriptors with sources r20 to r35 in cycles 0 to
       3. Gather reads r32 near cycle 13, but the scoreboard covered only
       destinations, so the EU may write r32 in cycle 4 and the message
       carries the new value.
     - serious
     - The answer also covers the source range of each accepted descriptor
       until its last gather read returns.
     - test=hazard (the payload holds the old r32, and no EU write hits a
       source still to be gathered)
     - closed (bench)
   * - R4
     - With nothing in flight and every EU querying each cycle, which counts as
       idle, a query term in the root gate's enable keeps about 40,000 flops
       clocked, roughly 40 mW, far over 15% of full load.
     - serious
     - Queries do not open the gate. The query and answer registers and an
       any-valid flag run on the ungated clock.
     - idle power, with a query every cycle and no message in flight
       (``make idle-power``: 9.79% of full load at SS, the 30 gated clocks
       still while idle)
     - closed (layout)
   * - R5
     - Credit counters fixed at 16, with a credit back after 32 cycles, give
       about 40% load. A core reset alone with 10 beats held at the sampler
       sets the counter to 16, the sampler returns 10 more and the counter
       overflows, and held responses land in new entries.
     - serious
     - Counters reset to 0 and each receiver returns its depth after its
       reset. ``core_rst_n`` also resets the sampler and L1 port logic. A
       response to a free entry is dropped and counted.
     - test=credits, test=core_reset (reset in mid-traffic, a descriptor in the
       first cycle after release, overflow checked at the receivers, no stale
       tag at the GRF)
     - closed (bench)
   * - R6
     - At power-up the root gate's enable has no reset term and random
       in-flight state, so the gated flops are not reset. Four-state
       simulation shows X on ``desc_ready`` and ``sb_busy``, and MBIST stops
       after its start cycle.
     - serious
     - The enable includes the registered reset and MBIST busy as well as
       ``scan_mode``. A reset lasts at least 16 cycles.
     - four-state reset simulation, random-start netlist runs, test=mbist on
       the final netlists. Every bench run in the simulator's four-state mode
       starts the partitions from X and passes.
     - closed (bench)
   * - R7
     - The lockup latch at the end of a partition segment opens on the falling
       edge, 2.5 ns into the shift cycle, so a ``scan_out`` budget of half the
       period leaves about -0.13 ns of slack in all three modes.
     - serious
     - The budget follows the real crossing. With the latches moved to the top
       (S2), ``scan_out`` is launched by a flop at the rising edge and has half
       the shift period. Its functional paths carry a written exception.
     - partition timing on ``scan_out`` in all three modes (passes at
       sign-off of the routed partition: setup +239 ps in shift and capture),
       flat timing of the shift crossings (``make flat-timing``: setup met in
       shift; hold misses remain on the port inputs, see ``signoff/pending``)
     - open
   * - R8
     - At 114 x 88 um and 53% utilization, 1,622 um2 remain for 22,000
       non-flop cells after the scan flops and SRAMs, 0.074 um2 a cell, less
       than the smallest two-input gate.
     - serious
     - Outline derived from the first synthesis at 53% and fixed at RTL
       freeze, 124.416 x 97.740 um, and die 544.320 x 273.780 um.
     - utilization, on the placed partition (51.4%) and on the routed one
       (53.2% at sign-off)
     - closed (layout)
   * - R9
     - Wake-up registers on the root net ahead of the gate see the clock 100
       to 150 ps before the gated flops. As port registers they break the port
       skew and the 100 ps flat skew, and they need hold padding.
     - serious
     - The enable registers are balanced to the gated tree. The enable
       launched at the leaves still has about 500 ps of slack at the gate.
     - clock skew and insertion, flat timing (enable setup at SS), port skew
       at sign-off (routed partition: the enable registers arrive with the
       gated tree, port skew 11.6 ps); flat clock skew 46.6 ps over all
       47,433 sinks (``make flat-clock``)
     - closed (layout)
   * - R10
     - Idle power held only at the typical corner passes while SS fails,
       because SLVT leakage is about 6 times higher at SS and 100 C.
     - serious
     - The idle ratio is held at SS, with the typical figure reported beside
       it.
     - idle power at SS and at the typical corner (``make idle-power``:
       9.79% at SS, 8.83% at TT)
     - closed (layout)
   * - R11
     - North-south wires were planned across the SRAM row on M6, which runs
       east-west. Only M5 crosses the macros, about 855 usable tracks for 700
       to 900 nets.
     - minor
     - Only M5 is counted over the macros, and the gaps between the pairs,
       which carry M3 as well, are sized from the congestion map.
     - global-route congestion over the SRAM row, no overflow (routed
       partition: no overflow after the extra iterations, no router
       violations)
     - closed (layout)
   * - R12
     - The chain estimate left out the top's registers. At ``ENTRIES`` = 48 a
       chain reaches about 1,495 flops, and phase 0 carries about 32% of all
       flops.
     - minor
     - The chain length includes the top's share and is recomputed when
       ``ENTRIES`` is set, 1,488 at 32.
     - chain check on the placed partition and top, scan shift simulation
       (32 chains of 1,485 to 1,488 flops, each shifts through in as many
       cycles)
     - closed (placement)
   * - R13
     - 180 ps from the partition's clock pin to its flops is too short for a
       gate and four to five buffer levels of RVT clock cells at SS.
     - minor
     - Split into 340 ps for the top and 240 ps for the partition, with LVT
       clock cells.
     - clock skew and insertion, flat at SS (``make flat-clock``: 452.4 ps
       in all, the top's share to the partition pins 244.5 to 250.9 ps, the
       partition's about 200 ps)
     - closed (layout)
   * - R14
     - At ``ENTRIES`` = 16 with 1-register messages an entry lives about 57
       cycles, so 16 entries carry barely more than the 0.25 messages a cycle
       that full load needs.
     - minor
     - The entry lifetime is derived in the specification and the throughput
       is measured at 16 and 48. The partition posts a message from its last
       gather read rather than from its payload write, a descriptor that finds
       the gather order empty goes straight to the gather, and the entry check
       counts the entry freed in the same cycle, so a freed entry is reused
       about 2 cycles later instead of 6.
     - test=workload at ``ENTRIES`` = 16 and 48 (``make throughput-entries``):
       99% at 16 (93% before the change), 100% at 48. The margin at 16 is
       small: 1,998 of 2,000 beats on the less busy port.
     - closed (bench)
   * - S1
     - With one request queue per partition, a head request waiting for one
       port holds back the requests behind it for the other. At random
       destinations each port carries at most 93.75%, under the 99% goal.
     - serious
     - A 4-deep queue for each partition and destination, 16 in all, and
       grants per destination (``out_grant_dest``). This removes the
       head-of-line case at the top.
     - test=workload (at least 99% on both ports with each thread on one
       port), test=split. With independent draws of thread and port the load
       stays below 99% (the specification, section Known limits).
     - closed (bench)
   * - S2
     - A negative-level latch from phase 3 into the ``scan_clk0`` registers
       opens after their edge. It adds a stage in shift but not in capture, so
       each change between the two repeats one bit and loses another. From
       phase 1 the same latch leaves 1.25 ns.
     - serious
     - Lockup latches in the top, negative-level between the partitions and
       positive-level on the second partition's clock before the ``scan_clk0``
       registers. From phase 3 the 1.25 ns of the phase spacing remains and is
       closed in the top's shift timing.
     - scan shift simulation through all 32 chains of the placed netlists
       with the four staggered phases passes, and fails when one latch is
       bypassed. Flat shift timing (``make flat-timing``) meets setup in shift
       and misses hold, and every worst path that it reports starts at an
       input port, as at the top; a capture between shifts is not simulated.
     - open
   * - S3
     - The any-valid flag covered only scoreboard entries. A message that
       expects no response holds no entry, so while only such messages are in
       flight a query of their sources is answered not busy before gather has
       read them.
     - serious
     - The flag also covers descriptors with gather reads outstanding.
     - test=hazard (sources of a message without response)
     - closed (bench)
   * - S4
     - The credit inputs ran on the spine's gated clock. Credits returned after
       the last message arrive while that clock is stopped and are lost, and
       the port stalls for good once its credits run out.
     - serious
     - Credit input registers and counters run on the ungated core clock.
     - test=credits (credits returned while the block is idle)
     - closed (bench)
   * - S5
     - The block's logic stays in reset for a few cycles after ``core_rst_n``
       rises, and the receivers' initial credits can arrive in that time and
       be lost.
     - serious
     - By an integration rule, a receiver returns no credit before the 8th
       rising edge of ``core_clk`` after the release.
     - test=core_reset, test=credits (the bench receivers keep the rule)
     - closed (bench)
   * - S6
     - An MBIST start while messages are in flight lets the engine overwrite
       payload and response SRAMs that still hold them. A start written before
       a core reset could also run after it, while new traffic starts.
     - serious
     - A start blocks new descriptors and the engine waits until the partition
       is empty. The core side starts on a rising edge of the synchronized
       request, and at the first edge of its reset the acknowledge takes the
       request as it stands, so a request raised before a core reset is
       dropped. A start written during the reset waits in the register domain
       and runs after it.
     - test=mbist (start with messages queued, and with responses
       outstanding), test=core_reset (start written just before a core reset
       with traffic running: no message is corrupted, and MBIST runs whole or
       not at all)
     - closed (bench)
   * - S7
     - At power-up the register domain's flops keep random values until its
       synchronous reset acts at the 3rd ``reg_clk`` edge after ``reg_rst_n``
       falls. A core domain released before then takes a request raised by
       them for a ``START``, and every partition runs MBIST.
     - serious
     - The core side holds its request synchronizer clear while ``reg_rst_n``
       is low, through a reset synchronizer of ``reg_rst_n`` on ``core_clk``.
     - test=power_up (random start states, the core domain released first)
     - closed (bench)
