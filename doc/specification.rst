=========================
harlech-sgw specification
=========================

harlech-sgw is the send and message gateway of one GPU cluster. It sits between
the eight execution units (EUs) of the cluster and the cluster's shared sampler
and L1 data port. For each send it takes a 64-bit descriptor from an EU, gathers
the payload from that EU's general register file (GRF), queues the message and
sends it to the sampler or to L1. Responses come back tagged. They are routed to
the partition that sent the request and scattered into the EU's GRF through a
byte crossbar. A scoreboard in each partition tells the EU's issue stage which
registers a message in flight has still to read or write.

The block is built in ASAP7 at a 1.0 GHz core clock. The port formats and
protocols are given in the interface specification, and the cluster's side in the
integration notes.

Levels and sizes
================

The block has two levels. The partition (``sgw_partition``) serves one EU and is
hardened once and placed eight times. The top (``sgw``) holds arbitration, tag
routing, the register port, MBIST control and scan control, and is laid out with
the eight partitions as hard macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells
     - Flip-flops
     - Macros
   * - partition
     - ``sgw_partition``
     - ``u_partition0`` to ``u_partition7``
     - 24,493
     - 5,297
     - 8 ``fakeregfile_64x64``
   * - top
     - ``sgw``
     - 1
     - 17,010
     - 5,166
     - the 8 partitions

The counts are those of the synthesis of the frozen RTL at the slow corner with
``ENTRIES`` = 32, the top with the partitions as black boxes. The top's count
includes its 64 lockup latches, which are not counted as flip-flops. A partition
has 3,436 um2 of standard cells, and the Liberty gives its 8 SRAMs 1,835 um2.
Eight partitions and the top come to about 213,000 cells (8 x 24,493 + 17,010 =
212,954) and 64 SRAM macros. The first synthesis gave 218,007 cells; clock gates
in front of the input data registers took the place of their enable multiplexers.
The reset repairs after the freeze (commits 2fbfdbb and b3a2364) added four
registers to the top, which has 5,170 flip-flops in the synthesis of run r29.

The sizing parameter is ``ENTRIES``, the number of in-flight entries in one
partition's scoreboard (allowed 16 to 48). It is a constant of the package
``sgw_pkg``, because neither the testbench nor the top may override a parameter
of a hardened block. ``ENTRIES`` was to be set so that the total comes nearest
the requirement's about 229,000 cells, but the limit of 1,500 flops per scan
chain binds first (section Chain length). It is therefore kept at 32, and the
total is 7% under 229,000. The design is not padded or cut to reach it. Each
partition also has 16 descriptor slots (``DESC_SLOTS``).

The SRAM is the kit's ``fakeregfile_64x64``, with 64 words of 64 bits and
separate read and write ports. It measures 8.36 x 28.0 um and has all signal pins
on M4 along its left edge and its supply stripes on M4. The kit has no simulation model and no GDS for it,
so the project's model follows the pins of the LEF and the flow accepts the empty
GDS. Its Liberty has a typical view only (218 ps clock to data, 50 ps setup and
hold), so paths through it carry the 10% typical-view derate and figures that
rest on it are marked as estimates. Each SRAM is instantiated
through the wrapper ``sgw_sram_64x64``, which also holds the MBIST multiplexers.
An address presented in cycle c is registered by the macro at the end of c, and
the data is valid in cycle c+1.

Partition
=========

Sends flow from the EU edge (north in the R0 view) to the spine edge (south), and
responses flow back from the spine edge to the EU edge.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Unit
     - Module
     - Function
   * - gather
     - ``sgw_send``
     - Reads each register of the strided source range of an accepted
       descriptor once over the 256-bit read port (read latency 2 cycles).
       Holds only the returning read data and writes the dwords that each
       payload register takes from it into the payload SRAMs under a dword
       write mask.
   * - send queue
     - ``sgw_send``
     - Holds 16 descriptor slots in flops and the payload in 4 SRAMs (64
       registers, 4 per slot). Issues in order within each of the 8 threads and
       round robin across threads, and posts requests to the top ahead of their
       grants.
   * - scoreboard
     - ``sgw_response``
     - ``ENTRIES`` entries in flops, each with thread, destination register
       range, byte offset, response length and beats received. Answers the
       dependency query and frees an entry on its last GRF write.
   * - response path
     - ``sgw_response``
     - Input register, bypass or response buffer (4 SRAMs, 64 registers, first
       in first out), a two-stage 32 x 32 byte crossbar and the GRF write
       register with 32 byte enables.
   * - MBIST
     - ``sgw_mbist``
     - March C- engine for the partition's 8 SRAMs at the core clock.
   * - root clock gate
     - ``sgw_partition``
     - Gates the partition's clock when nothing is in flight. The descriptor
       intake, the query and answer registers and the reset register also sit
       in ``sgw_partition``.

Descriptor acceptance
---------------------

A descriptor is accepted only when a descriptor slot is free and, for a message
that expects a response, a scoreboard entry and space in the response buffer are
free too. No descriptor is accepted while MBIST is pending or running, or while
the partition is in reset. Response buffer space is reserved at acceptance, so a
response can always be written and the partition does not stall response beats.
``eu_desc_ready`` is a register output. After a cycle in which it is high it stays
high only if the partition was empty in that cycle, judged before a descriptor
transferred at its edge, so an empty partition accepts two descriptors on
consecutive cycles. Under load ready is high at most every other cycle, and a
partition accepts at most one descriptor every two cycles, twice the 0.25 a cycle
that full load needs. The slot and buffer checks
keep room for two more descriptors, because a handshake may already be under way
while ready is high. The entry check is not registered before ready and needs
only one entry free after the current cycle, counting an entry freed in it, so an
entry freed at one edge can go to the descriptor transferred at the next.

A message carries 1 to 4 payload registers and expects 0 to 4 response registers.
Slot s owns the payload SRAM addresses {s, k} for k = 0 to 3.

Gather
------

Gather takes the accepted descriptors in order of acceptance. For each register
of the source range, in ascending order, it issues one read and then one masked
write to the payload SRAMs for each payload register k that takes dwords from it,
at address {s, k}. A read that feeds n payload registers is followed by n - 1
extra cycles before the next read, and a read that feeds none still takes a
cycle. Dense regions thus run at one read a cycle. Only the last read's data is
held, so a payload register is never assembled in flops.

Counted from the cycle of the handshake at the EU pins (cycle 0), a message whose
source is one register goes through these steps when nothing waits:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 1
     - descriptor input register, slot and scoreboard entry allocated, gather
       takes the descriptor when none is queued
   * - 2
     - row ranges of the payload registers decoded
   * - 3
     - read address and payload rows chosen, last read issued
   * - 4
     - ``eu_grf_rd_valid`` and address at the pins, posting candidate of the thread
   * - 5
     - ``out_req`` at the pin
   * - 6
     - read data sampled at the pins
   * - 7
     - masked payload SRAM write, payload complete

Each further gather cycle, for a read or an extra payload write, delays the
posting and the payload write by one cycle. A message is posted before its
payload is complete, because its grant cannot reach the partition sooner than six
cycles after ``out_req`` and the payload write follows two cycles after it.

Scoreboard
----------

The query is registered at the EU edge, compared against all entries and all
descriptor slots in the next cycle, and answered from a register in the cycle
after. A query range is busy when it overlaps, in the same thread, the
destination range of a valid entry or the source range of an accepted descriptor
whose last gather read has not yet returned. Sources are covered because the EU
must not overwrite a register that is still to be sent. A byte offset counts in
the range, so a 2-register response at byte offset 16 of r10 covers r10 to r12.

The query register, the answer register and an any-valid flag run on the
ungated clock. The flag is set while any entry is valid or any slot has gather
reads outstanding. A query therefore does not open the root clock gate, and it is
answered not busy while nothing is in flight. The flag covers messages that
expect no response, which hold no entry.

Response path
-------------

A beat goes straight from the input register into the crossbar when nothing older
is waiting and the GRF port is free. Otherwise it is written into the response
buffer in cycle 3 and read out in arrival order when the crossbar pipeline frees.
The first crossbar stage rotates the beat by the destination byte offset and the
second merges it with the tail of the beat before. A destination at a byte offset
needs one more GRF write than it has beats. A pending tail is written alone
when the next beat into the crossbar belongs to another entry.

Latency is counted from the cycle in which a response's last beat is taken at the
block's port (cycle 0), for the GRF writes that carry that beat. Without
contention each of them is accepted by the end of cycle 7. The write that
carries an earlier beat's tail has no such bound, because the tail waits for the
next beat into the crossbar.

.. list-table::
   :header-rows: 1
   :widths: 8 36 30 26

   * - Cycle
     - Bypass path
     - Buffered path
     - Place
   * - 1
     - port register, tag decode, collision arbitration
     - same
     - top, west end of the spine
   * - 2
     - spine register
     - same
     - top, middle of the spine
   * - 3
     - partition input register
     - same, then response buffer write
     - partition, spine edge
   * - 4
     - crossbar stage 1
     - response buffer read when the pipeline frees
     - partition
   * - 5
     - crossbar stage 2
     -
     - partition, north half
   * - 6
     - GRF write register drives the port, write accepted with ready
     -
     - partition, EU edge
   * - 7
     - tail write of an offset destination
     -
     - partition, EU edge

The table fixes the cycles of the SRAM accesses, so further pipelining cannot
be added. Long paths in these stages are closed by restructuring logic and by
placement. The response buffer's read timing rests on the typical-only SRAM view
and is an estimate until a slow view exists.

MBIST engine
------------

Each partition runs March C- on its 8 SRAMs at once, at the core clock, with two
data backgrounds (all zeros and all ones, then ``64'h5555...`` and
``64'hAAAA...``). The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0) and up(r0), which is 1,280 operations on each SRAM for both
backgrounds. The read and the write of an address go to the SRAM's separate
ports in the same cycle, so the 12 passes take 768 cycles, and ``mbist_done``
rises 774 core clock cycles after the cycle of the start pulse at the pin of an
empty partition. A start first blocks new descriptors. The engine starts when the
partition is empty (no slot, entry, response beat or buffered beat in use). It
then owns the SRAMs through the wrappers' multiplexers, sets ``mbist_done`` at
the end with a sticky fail bit per SRAM, and releases the partition to accept
descriptors again.

Root clock gate
---------------

The partition's clock root is an integrated clock gate (wrapper
``sgw_clock_gate``). Its enable is the OR of four registered terms: reset
active, MBIST pending or running, anything in flight, and a descriptor or
response beat that arrived in the cycle before. ``scan_mode`` drives the gate's
test enable, so the gate is open in shift and capture. The enable's registers,
the query and answer registers and the valid bits of the descriptor and response
input registers run on the ungated clock. The data of the descriptor input
register and of the response input register sit behind gates of their own,
opened by the descriptor handshake and by ``in_valid``, so that data driven while
valid is low never toggles them. The top's response port head and skid
registers have gates of their own in the same way. All these registers are
balanced to the gated tree rather than clocked early, because a register ahead
of the gate arrives 100 to 150 ps before the gated flops and would break the
port skew. The timing of the enable is derived under Budgets.

Top
===

The top's logic lies in the spine between the two rows of partitions. The ports
of the sampler and L1 are at its west end.

Request queues, arbiters and credits
------------------------------------

A partition posts a request (``out_req`` with destination and beat count) each
time the last gather read of a message is issued. It may have at most 4 requests
posted and not yet granted for each destination. The top keeps a 4-deep request queue
for each partition and destination (16 queues) near the west end of the spine.
One request queue per partition would let a head request for one port hold back
the requests behind it for the other.

For each destination a round-robin arbiter chooses among the partitions whose
queue for it is not empty and grants the head message whole. It grants only when
the port's credit counter covers all beats of the message, the partition's beat
window is free, and the message's first beat can follow the last beat of the
message before on that port. The two arbiters share one beat window per
partition, so two messages of one partition do not overlap on its ``out_data``.
They take turns to pick first, alternating each cycle, and the other arbiter
picks from the partitions left. Grants to one partition and destination come back
in request order. A port thus carries one register a cycle while any partition
has a request for it, provided the receiver's depth covers the credit loop given in
the interface specification, section Sampler and L1 requests.

Credits count register beats in an 8-bit counter for each port. The counters reset
to 0, add one for each cycle in which the receiver's credit input is high, and are
charged for a whole message at its grant. After each reset the sampler and L1
return their buffer depth, which must be 4 to 255 (the largest message and the
range of the counter). The credit input registers and the counters run on the
ungated core clock, so credits that return after the last message are counted
while the spine's clocks are stopped.

Spine multiplexers
------------------

A granted partition drives its beats on consecutive cycles, starting 3 cycles
after the grant reaches its pin, and has the first beat of its next message
already staged. The beats pass a pipelined AND-OR multiplexer along the spine
that ends in the port's output register. The grant pipeline to a column is longer
by as many stages as its beats save on the way back, so the first beat reaches the
port register 10 cycles after the grant for every partition. A request reaches
the arbiters 2 cycles after it is posted from columns 0 and 1, and 3 cycles from
columns 2 and 3. The round trip from a posted request to its first beat at the
port is therefore 12 or 13 cycles without contention, which the posted queues
hide.

Response routing
----------------

Each response stream is registered at the west end of the spine, where its tag
is decoded. ``tag[15:13]`` names the partition and ``tag[5:0]`` the entry. A
partition takes one beat a cycle and does not stall. When the beats at the head of
both streams name the same partition, one of them goes and the other waits, with
the priority alternating, and the waiting stream's ready falls. A beat whose
entry is free, has already received all its beats, or is numbered ``ENTRIES`` or
above is dropped in the partition and counted. Tag bits [12:6] are not checked.

Register port
-------------

The register port and register file run on ``reg_clk``. They hold the
identification and configuration, the scratch register, MBIST control and results,
the drop count and status. The request is registered, and ``reg_ack`` follows 2
``reg_clk`` cycles after ``reg_req`` rises. Control that crosses into the core
domain goes through two-flop synchronizers (wrapper ``sgw_sync``) as levels or as
a request and acknowledge handshake.

MBIST control
-------------

A write of ``START`` is queued in the register domain and raised as a request once
the core domain's acknowledge, synchronized back, is low. The request crosses into
the core domain by handshake, and the core side starts the engines of all
partitions on a rising edge of the synchronized request. The core side takes the
reset that leaves with the partition pins, so no start reaches a partition that is
still in reset. Its request synchronizer is not reset with the core domain. A
third reset synchronizer takes ``reg_rst_n`` into the core domain and clears the
request synchronizer from the 3rd ``core_clk`` edge after ``reg_rst_n`` falls to
the 2nd after it rises. Until the register domain's synchronous reset has acted,
its flops hold their power-up values and can raise the request, so the core side
sees a request only from a register domain that has been reset. A request that has
passed the synchronizer before it is cleared still starts the engines. At the
first edge of the core side's reset the acknowledge takes the synchronized request
as it stands, so a request already raised is acknowledged and dropped. A request
that rises later finds the acknowledge held low, stays raised through the reset,
and starts the engines once the reset ends. The boundaries at the ports are given
in the interface specification, sections Resets (``reg_rst_n``) and Where requests
meet (``core_rst_n``). The 8 done bits and 64 fail bits are synchronized back into
the register domain.

Scan
----

The top holds the 64 lockup latches of the chains (described under Test), the
top's scan registers on ``scan_clk0``, and the buffer tree that distributes
``scan_en``. The four scan clocks run as matched trunks from the northwest corner
to the clock multiplexers, so that in capture they arrive within 20 ps of each
other and capture hold is fixed without touching functional paths. After
routing, an ECO stage measures each multiplexer's scan input against its core
clock input on the extracted wires and puts delay buffers ahead of the early
ones, so that the test modes keep the functional skews between the partitions,
and the register-domain registers come level with the core-domain ones. The
top's two legs are matched 40 ps (SS) earlier than the partitions' legs. Flat
timing counts the test-mode port budgets of ``scan_clk0`` from the mean over
the top's registers and those of the two partitions on that clock, and with the
top level with the partitions the response port registers missed hold against
that reference at FF. The stage then moves single buffers of the partitions'
legs between RVT, LVT and SLVT, which changes no wire, while that narrows the
spread of the capture clock at the partitions' pins. Last, it repairs hold in
capture and shift on the wires as sign-off extracts them, and takes back any
test-mode hold buffer that leaves a functional path under 30 ps of setup.

Clock multiplexers
------------------

Each partition's clock is chosen by a multiplexer (wrapper ``sgw_clock_mux``)
next to its ``clk`` pin. It selects ``core_clk`` in functional mode and the
partition's scan phase when ``scan_mode`` is high. The top's core-domain and
register-domain registers take ``scan_clk0`` in the test modes through separate
multiplexers. The spine has root clock gates with the same enable rules as the
partitions, and all clock gates are forced open by ``scan_mode``.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the ports.
Each is released into its domain through a reset synchronizer
(``sgw_reset_sync``) of two flops. A third one takes ``reg_rst_n`` into the core
domain for the MBIST request alone. All other registers use a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. In the test modes the raw port
reset bypasses the synchronizer. Each partition registers its ``rst_n`` pin before
use. What each reset does is given in the interface specification, section
Resets.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``core_clk``
     - 1.0 ns
     - the partitions and the top's core domain, in functional mode
   * - ``reg_clk``
     - 10.0 ns, asynchronous
     - register port and register file
   * - ``scan_clk0`` to ``scan_clk3``
     - 5.0 ns
     - shift and capture

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``core_clk`` and ``reg_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3`` rising at 0, 1.25, 2.5 and 3.75 ns
   * - capture
     - 1
     - 0
     - the four scan clocks aligned, rising at 0 ns

Clock uncertainty is 30 ps for setup and 10 ps for hold on all clocks. The
partition has one clock pin, ``clk``. Its constraints name the clock
``core_clk`` in functional mode and ``scan_clk`` in shift and capture. In capture,
``scan_en`` is timed as an input.

Test
====

Scan is full. Flops are swapped for scan flops (``SDFHx*``) after the floorplan
and stitched by location after the first global placement, by the project's
scripts on the layout database. There are 32 chains. Each partition holds eight
chain segments of equal length (``scan_in[7:0]`` and ``scan_out[7:0]`` at
partition level).

Phases
------

Phases are given by column, so that each phase has one partition in each row and
shift current is spread over the die.

.. list-table::
   :header-rows: 1

   * - Column (west to east)
     - 0
     - 1
     - 2
     - 3
   * - north row
     - ``u_partition0``, phase 0
     - ``u_partition1``, phase 3
     - ``u_partition2``, phase 1
     - ``u_partition3``, phase 2
   * - south row
     - ``u_partition4``, phase 1
     - ``u_partition5``, phase 2
     - ``u_partition6``, phase 0
     - ``u_partition7``, phase 3

Chain order
-----------

Chain k (k = 0 to 31) belongs to column c = k / 8 and uses segment j = k % 8 of
both partitions of that column. It runs:

1. from ``scan_in[k]`` through segment j of the column's first partition, the
   one on phase 0 or 2 (``u_partition0``, ``u_partition5``, ``u_partition6``,
   ``u_partition3``)
2. through a negative-level lockup latch in the top (``sgw_lockup_latch``),
   clocked by the first partition's clock
3. through segment j of the column's second partition, on phase 1 or 3
   (``u_partition4``, ``u_partition1``, ``u_partition2``, ``u_partition7``)
4. through a positive-level lockup latch in the top (``sgw_lockup_latch_high``),
   clocked by the second partition's clock
5. through a share of the top's registers on ``scan_clk0`` to ``scan_out[k]``.

The negative-level latch is closed while the first partition's clock is high and
opens on its falling edge, 2.5 ns into the shift cycle. The second partition,
whose edge comes 1.25 ns after the first one's, therefore still sees the old bit
and gets the new one with 3.75 ns to spare.

The crossing into the ``scan_clk0`` registers uses a positive-level latch because
a negative-level one fails there. A negative-level latch on phase 3 opens at
6.25 ns, after the ``scan_clk0`` edge at 5.0 ns, so it acts as an extra stage in
shift. In capture the four clocks are aligned, the same latch opens before the
next edge and the extra stage disappears. At each change between shift and
capture the chain then repeats one bit and loses another. On phase 1, a
negative-level latch opens at 3.75 ns and leaves only 1.25 ns to the
``scan_clk0`` edge. The positive-level latch passes each bit at the edge that
launches it, so it does not add a stage. From phase 1 the path to the ``scan_clk0``
registers then has 3.75 ns, and from phase 3 it has 1.25 ns, the spacing of the
two phases, which the top's shift timing closes.

Because the latches are in the top, each partition's ``scan_out`` is launched by a
flop at the rising edge and is held to half the shift period. Its functional-mode
paths carry a written exception, since nothing observes ``scan_out`` while
``scan_mode`` is low.

Chain length
------------

A chain holds one segment of two partitions and a share of the top's registers.
At ``ENTRIES`` = 32 a partition has 5,297 flops, or at most 663 per segment, and
the top 5,170, or at most 162 per chain:

  2 x 663 + 162 = 1,488 flops per chain

This is just inside the limit of 1,500. ``ENTRIES`` = 33 synthesizes to 5,402
flops per partition and gives (8 x 5,402 + 5,170) / 32 = 1,512 flops per chain,
so ``ENTRIES`` is not raised, although a larger value would bring the cell count
nearer 229,000. The chain length is recomputed from the synthesized flop count
whenever ``ENTRIES`` is set.

Phase 0 clocks ``u_partition0``, ``u_partition6`` and the top's 5,170 registers,
which is 15,764 of 47,546 flops (33%), the largest share on one edge.

Floorplan
=========

The die is 544.320 x 273.780 um. The partitions stand in two rows of four along the
long edges, with their EU pins on the block's north and south edges. The south
row is mirrored about the x axis (MX), so its EU edge faces south, and it is
placed on the same tracks as the north row. The mirror keeps the west to east
order of the pins, so one abstract serves both rows. The spine runs east-west
between the rows and holds all top logic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Plan
   * - partition outline
     - 124.416 x 97.740 um, derived below
   * - channels between partitions
     - 10 um, at most 12 um
   * - north and south margins
     - 5 um, for the EU port buffers
   * - west channel
     - 10 um, for the register port and scan wires from the northwest corner
   * - spine
     - 67.5 um high, derived below
   * - partition placement
     - column i at x = 10.368 + 135.216 i um, north row from y = 170.64 um,
       south row (MX) from y = 5.4 um
   * - routing layers
     - M1 to M6 in the partitions, M1 to M7 at the top, which crosses the
       partitions on M7 only. M8 and M9 carry power only.

The flow rounds the channels and margins up to 0.432 um across and to two rows
(0.54 um) in height. The width then adds up as
10.368 + 4 x 124.416 + 3 x 10.368 + 5.184 = 544.320 um, with 5.184 um at the east
edge, and the height as 2 x 5.4 + 2 x 97.740 + 67.5 = 273.78 um.

Partition outline
-----------------

The outline is sized for 53% utilization, counting standard cells and macros over
the core area of the routed partition without fill or decap, with each flop
counted at the area of its scan twin and a growth allowance of 12% for taps,
clock buffers and repair cells:

  A_core = (1.12 x A_cells + A_macros) / 0.53

The first synthesis gave A_cells = 3,848.5 um2 and A_macros = 1,872.6 um2 (8
SRAMs of 8.36 x 28.0 um), so A_core = 11,666 um2. The core keeps the aspect of
120 to 94, so that the die is about twice as wide as it is high. A margin of
1.296 um is added at the sides and 1.08 um at the top and bottom, and the die is
rounded up to 0.432 um across and to two rows in height.

The outline was fixed at RTL freeze from the frozen netlist, and the flow takes
it as a setting (``PARTITION_DIE_SIZE``): a die of 124.416 x 97.740 um
(12,160.4 um2) and a core of 121.824 x 95.580 um. The frozen netlist plans
52.8% of that core (A_cells = 3,821.9 um2), and the floorplan stops if a later
netlist needs more than 54%. The top's outline follows from it and from the
channels below, 544.320 x 273.780 um (149,024 um2), and is fixed in the same way
(``TOP_DIE_SIZE``). The specification's limits on both outlines are 12,200 um2 and
149,500 um2.

Spine
-----

Along the spine run the two request streams (256 data, 64 header, valid and last,
322 wires each) and the two response streams (256 data, 16 tag and valid, 273
wires each), 1,190 wires in all. At its west end the sampler and L1 ports have
597 pins each, 1,194 in all. Both run east-west on M4 (48 nm pitch) and M6
(64 nm pitch), since M2 is left to the cells. The flow makes the spine high
enough for the pins to take every second track on both layers, with 1 um kept
free at each end, and at least 64 um:

  1,194 / (1 / 0.096 + 1 / 0.128) + 2 = 67.5 um

This offers 1,406 tracks on M4 and 1,054 on M6. The wires along the spine take
the same share, leaving the other half to the spine's logic and the M6 straps.

Partition pins
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Order (west to east)
   * - EU edge
     - west half: descriptor, scoreboard, GRF read. East half: GRF write. Each
       group lies in the same order as the block's ports above it.
   * - spine edge
     - west half: ``out_*``. Middle: ``clk``, reset, control, MBIST and scan.
       East half: ``in_*``.

SRAM row
--------

The 8 SRAMs of a partition stand in one row across it, the payload SRAMs in the
west half and the response SRAMs in the east half. They form back-to-back pairs
(R0 and MY) whose pin edges face the logic between the pairs. The macros block M1
to M4, and M6 runs east-west, so only M5 crosses the row north-south. Over the 67
um of macros that is about 855 usable tracks after the straps, against 700 to 900
north-south nets. The gaps between the pairs also carry M3, and their width is set
from the global-route congestion map.

Power grid and bumps
====================

The partition grid has M1 and M2 rails and straps on M5 and M6. The M5 straps
cross each SRAM's M4 stripes, and the M6 straps are the partition's supply pins.
The top has M5 and M6 straps over the spine and channels, M7 straps over the
whole die that land on the partitions' M6 straps, and an M8 and M9 mesh under the
bumps. Bumps are on a 50 um grid over the whole die, alternating VDD and VSS, and
each bump feeds the M9 strap below it, at the crossing of its net's M8 and M9
straps nearest the bump's centre.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Reason
   * - M7
     - 0.544 um, VDD and VSS pairs at a 13th of the partition pitch, one pair
       over the middle of each partition
     - the partitions' current enters at their M6 pins, which drop 1.2% alone
       with the nearest M7 strap 4 to 6 um away
   * - M8, M9
     - 1.8 um, VDD and VSS alternating with the 1.0 um spacing of wide straps,
       about 32% of each layer a net
     - about 27 mA enters at each VDD bump, and a mesh of 1.6 um pairs every
       25 um read 31% of drop at sign-off

The core clock enters at the middle of the north edge, runs down the channel
between columns 1 and 2 to the spine, and is distributed by a balanced tree in the
spine to the clock multiplexers at the partitions' ``clk`` pins and to the top's
root gates.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Quantity
     - Limit
     - Share or plan
   * - core clock insertion delay (SS)
     - 595 ps, flat
     - top to the partition ``clk`` pins 340 ps, partition pin to flops 240 ps
   * - core clock skew (SS)
     - 100 ps, flat
     - partition pins within 30 ps of each other, 60 ps inside a partition
   * - static IR drop per rail at 1.25 times the worse of functional and shift
       power
     - 3%
     - partition 0.75%, top 2.25% (0.6% and 1.8% at the functional
       workload's power)
   * - idle standard-cell power
     - 15% of full load
     - held at SS (0.63 V, 100 C), typical corner reported beside it
   * - hold buffers
     - under 8% of standard-cell area
     - each level
   * - SLVT cells
     - at most 32%
     - each level and the whole block
   * - scan chains
     - 32, at most 1,500 flops
     - 1,488 at ``ENTRIES`` = 32
   * - root clock gate enable (SS)
     - setup at the gate
     - about 500 ps of slack
   * - SRAM power
     - 1.5 mW each (estimate)
     - 96 mW for the 64 macros, in both loads

Power and IR drop are evaluated at the typical corner and again at SS, and the
worse result is held to the limit.

Clock insertion and skew
------------------------

The insertion budget of 595 ps is split into 340 ps from the ``core_clk`` port to
the partition ``clk`` pins and 240 ps from a pin to the partition's flops. The
top's share covers about 100 um from the north edge to the spine, up to 260 um
along it and the clock multiplexer. The partition's share covers the root gate and
four to five levels of LVT clock buffers at SS, whose cells count in the Vt shares.
The sum of 580 ps leaves 15 ps for the difference between the partition's timing
abstract and the flat tree. The skew budget of 100 ps is split into 30 ps between
partition pins and 60 ps inside a partition. The remaining 10 ps covers the top's
registers, which are balanced into the same window.

IR drop
-------

The drops of the two levels add, because each partition is fed at its M6 straps
by the top's grid. Of the 3%, the partition gets 0.75% for its short path from the
M6 straps to the cells, and the top gets 2.25% for the path from bumps 50 um apart
down through M9 to M7. The limit holds at 1.25 times the worse of the full-load
functional power and the shift power, and static drop scales with current, so at
the functional workload's own power the shares are 0.75 / 1.25 = 0.6% and
2.25 / 1.25 = 1.8%. These are the figures that the sign-off run reads. When shift
power is the worse load, the IR script of the project holds the scaled figure. Each
SRAM counts as 1.5 mW, so all IR figures are estimates.

IR results
----------

The IR results of the routed layouts are kept in the run records, in the folder
``ir``, and go into the hand-off. ``make ir-results`` makes them from the
analysis of each level at TT and SS, for the functional and the shift load, each
at 1.25 times its own power. They are:

* a table of the 10 worst nodes of each load, rail and level (partition, top
  and their sum), with the instance, layer, position in um, and drop in mV and
  in percent of the supply
* a drop map of each level and rail (six pictures) at the load and corner of the
  larger drop, with the worst node circled

A node is the supply terminal of an instance that draws current. The top's
analysis stands each partition in by its supply pins, and a partition node's sum
is its own drop plus the worst drop at the top along the supply pins of its
partition. The partition's grid can only average the voltages at its pins, so
the sum is an upper bound for that node. The 3% limit is held to the worst
figures of the two levels added, which may lie in different places and at
different corners, so it reads at or above the worst sum node.

Each file names the commit that made it and the layouts that it was made from,
by the SHA-256 of their DEF. ``make handoff`` stops when these layouts are not
the ones that it hands off.

Entry lifetime
--------------

At full load each port carries one register a cycle, so each partition sends 0.25
messages a cycle. With 1-register messages and 1-register responses an entry lives
from acceptance to the acceptance of its GRF write:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - descriptor intake, gather decode and posting, to ``out_req`` at the pin
     - 5
   * - posted request to the arbiters and the first grant chance
     - 2 or 3
   * - grant to the first beat at the port register
     - 10
   * - return latency of the sampler or L1 in the testbench
     - 32
   * - response to the accepted GRF write (bypass)
     - 6
   * - total without a wait at the arbiters
     - 55 or 56

An entry freed at one edge is allocated again two cycles later at the earliest,
so one use of an entry takes about 57 cycles without a wait. By Little's law 16
entries carry 16 / 57 = 0.28 messages a cycle, which leaves about 7 cycles for
queueing at the arbiters, credit waits and GRF write stalls before the 0.25 needed
is reached. At full load the testbench measures about 7 cycles of wait in the
request queues and a lifetime of about 62 cycles from the descriptor input
register. The sustained workload is run at ``ENTRIES`` = 16 as well as at 48 to
keep this margin under test. At 32 entries the same lifetime carries 0.5 messages
a cycle, and at 48 it carries 0.75. The 16 descriptor slots are held only until
the payload of the last beat has been read, 11 to 13 cycles without contention and
about 19 at full load, and carry about 0.8 messages a cycle.

Root clock gate enable
----------------------

The enable is launched by registers at the leaves of the partition's tree and
captured at the gate near the root, on the next edge of the root clock. It
therefore gets the period less the tree's insertion delay:

  slack = T - (L_leaf - L_gate) - t_setup - u_setup - t_enable

With T = 1,000 ps, the gate at the root, a leaf insertion of at most 240 ps, a
setup uncertainty of 30 ps and a gate setup of a few tens of ps, about 700 ps remain for the enable
path. Its clock to output, the four-input OR and the wire to the gate take about
200 ps, which leaves the planned 500 ps of slack at SS.

RTL freeze
==========

The RTL is frozen at commit e6ed0e3. The last changes before it came from
reports: early posting and entry reuse for the throughput at ``ENTRIES`` = 16
(finding R14), clock gates on the input data registers for idle power, and the
clock multiplexers and the reset bypass built from kept cells so that case
analysis holds in every mode. A later change to the RTL needs a reason from a
report, a review or a failing test.

Implementation results
======================

The figures below come from run r26, a ``make signoff`` on a clean checkout of
commit 2eb7a75 (records in the run folder). The README lists every target
against its result, and the open items with their figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Sign-off verdict
     - SIGNOFF PASS, release bars passed
     - SIGNOFF OPEN (drop and DRC stand as tool items)
   * - Worst setup at SS, functional mode
     - +47.2 ps
     - met (lockup latches borrow), +39.8 ps beyond them in flat timing
   * - Worst hold, every mode and corner
     - +13.4 ps
     - +3.1 ps (shift and capture at FF)
   * - Flat hold at FF
     - \-
     - +5.5 ps in func, +4.3 ps in shift and capture
   * - Static drop at 1.25 times the worse load
     - 0.32%
     - 1.63% VDD, 1.93% VSS (sum 1.95% and 2.23%)
   * - Cell area (standard cells)
     - 4,392 um2, utilization 54.3%
     - 4,577 um2
   * - Power at the workload (sign-off, SRAMs at their own Liberty power)
     - 49.8 mW
     - 427.7 mW
   * - Capture clock spread at the partitions' pins
     - \-
     - 14.7 ps

Known limits
============

The sustained workload reaches full load on both ports when each thread of an EU
stays on one port and each port gets four of every eight messages of each EU, in
random order. When the thread and the port of every message are drawn
independently, the less busy port carries 94% to 99%, depending on the seed.
Messages are issued in order within a thread, so a thread whose head message
waits for room in its port's posted queue, or for the grant of an earlier message
to the other port, holds back its later messages. Each EU also feeds its partition
through a single descriptor stream into 16 shared slots, and the mix of waiting
messages can drift toward one port while the other runs short. The queues for
each destination at the top remove the head-of-line blocking there, and the
remaining loss comes from the in-order rule within a thread.
