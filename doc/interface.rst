===================================
harlech-sgw interface specification
===================================

The block ``sgw`` connects to eight EUs, the sampler, the L1 data port, the
cluster's register bus and the tester. All EU, sampler and L1 ports are
synchronous to ``core_clk``, and handshakes are sampled at its rising edge.
The register port is synchronous to ``reg_clk``. All outputs are driven from
registers through port buffers.

Top ports
=========

``eu<i>_`` stands for ``eu0_`` to ``eu7_``. Each such port is wired through a
port buffer to the pin of partition i with the same suffix.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``reg_clk``
     - in
     - 1
     - register clock, 100 MHz, asynchronous to ``core_clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     - shift and capture clocks, 200 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - register domain reset, active low
   * - ``scan_mode``
     - in
     - 1
     - 1 in shift and capture, static
   * - ``scan_en``
     - in
     - 1
     - 1 in shift, 0 in capture
   * - ``scan_in``
     - in
     - 32
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - chain outputs

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Port
     - Dir
     - Width
     - Description
   * - ``eu<i>_desc_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``eu<i>_desc``
     - in
     - 64
     - descriptor (section Descriptor format)
   * - ``eu<i>_desc_ready``
     - out
     - 1
     - the partition can accept a descriptor

GRF read
--------

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Port
     - Dir
     - Width
     - Description
   * - ``eu<i>_grf_rd_valid``
     - out
     - 1
     - a register is read
   * - ``eu<i>_grf_rd_addr``
     - out
     - 10
     - ``{thread[2:0], register[6:0]}``
   * - ``eu<i>_grf_rd_data``
     - in
     - 256
     - register content, 2 cycles after the read

GRF write
---------

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Port
     - Dir
     - Width
     - Description
   * - ``eu<i>_grf_wr_valid``
     - out
     - 1
     - a write is offered
   * - ``eu<i>_grf_wr_ready``
     - in
     - 1
     - the GRF takes the write
   * - ``eu<i>_grf_wr_addr``
     - out
     - 10
     - ``{thread[2:0], register[6:0]}``
   * - ``eu<i>_grf_wr_data``
     - out
     - 256
     - write data
   * - ``eu<i>_grf_wr_byte_en``
     - out
     - 32
     - bit b enables byte b (``data[8b+7:8b]``)

Scoreboard
----------

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Port
     - Dir
     - Width
     - Description
   * - ``eu<i>_sb_query_valid``
     - in
     - 1
     - a query is presented
   * - ``eu<i>_sb_query_thread``
     - in
     - 3
     - thread of the query
   * - ``eu<i>_sb_query_reg``
     - in
     - 7
     - first register of the range
   * - ``eu<i>_sb_query_count``
     - in
     - 4
     - registers in the range, less one (1 to 16 registers)
   * - ``eu<i>_sb_busy``
     - out
     - 1
     - answer, 2 cycles after the query

Sampler and L1
--------------

The L1 ports have the same names with ``l1_`` in place of ``smp_``, and the same
widths and rules.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Port
     - Dir
     - Width
     - Description
   * - ``smp_req_valid``
     - out
     - 1
     - a request beat is sent
   * - ``smp_req_last``
     - out
     - 1
     - last beat of the message
   * - ``smp_req_header``
     - out
     - 64
     - request header, the same on all beats
   * - ``smp_req_data``
     - out
     - 256
     - one payload register
   * - ``smp_req_credit``
     - in
     - 1
     - one credit for each cycle in which it is high
   * - ``smp_rsp_valid``
     - in
     - 1
     - a response beat is offered
   * - ``smp_rsp_ready``
     - out
     - 1
     - the block takes the beat
   * - ``smp_rsp_tag``
     - in
     - 16
     - tag of the request
   * - ``smp_rsp_data``
     - in
     - 256
     - one response register

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - access request
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Clock
     - Input and output delay, func
     - Input and output delay, shift and capture
   * - ``eu<i>_`` ports
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - sampler and L1
     - ``core_clk``
     - 550 ps
     - 550 ps
   * - register port
     - ``reg_clk``
     - 5 ns
     - 2.5 ns
   * - scan ports and all others
     - see below
     -
     - 2.5 ns

In shift and capture a port is timed against the scan clock of the registers
behind it. These are the partition's phase for the ``eu<i>_`` ports and
``scan_clk0`` for the other ports and ``scan_out``. ``scan_in[k]`` is timed
against the clock of the first partition of chain k (the integration notes,
section Scan). Inputs are driven by ``BUFx2_ASAP7_75t_R``, and outputs
see 5 fF, or 10 fF on the sampler and L1 ports.

Formats
=======

Descriptor format
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - [0]
     - dest
     - 0 sampler, 1 L1
   * - [2:1]
     - payload_regs_m1
     - payload registers less one (1 to 4 registers)
   * - [5:3]
     - rsp_regs
     - response registers, 0 to 4. Values 5 to 7 are taken as 4.
   * - [8:6]
     - thread
     -
   * - [15:9]
     - src_reg
     - first source register
   * - [18:16]
     - src_dword
     - dword in ``src_reg`` of element 0
   * - [20:19]
     - hstride
     - 0, 1, 2, 3 give H = 0, 1, 2, 4 dwords between elements of a row
   * - [22:21]
     - width
     - 0, 1, 2, 3 give W = 1, 2, 4, 8 elements per row
   * - [26:23]
     - vstride
     - 0 to 15 dwords between row starts
   * - [33:27]
     - dst_reg
     - first destination register
   * - [38:34]
     - dst_byte
     - byte in ``dst_reg`` that takes response byte 0
   * - [39]
     - reserved
     - ignored
   * - [55:40]
     - function
     - opaque, copied to the header
   * - [63:56]
     - reserved
     - ignored

Gather
------

A message has N = 8 (payload_regs_m1 + 1) dword elements. Element i (0 to N-1)
lies in row r = i / W and column c = i % W, at dword address

  a(i) = src_dword + r x vstride + c x H

which is dword a(i) & 7 of register src_reg + (a(i) >> 3). Dword j of payload
register k (bits [32j+31:32j]) is element 8k + j. The source range runs from
``src_reg`` to src_reg + (a_max >> 3), with

  a_max = src_dword + (N / W - 1) x vstride + (W - 1) x H

which is at most 472, or 60 registers. Gather reads each register of the source
range exactly once, in ascending order, including registers from which no dword
is taken. It holds only the returning 256-bit read data and writes the dwords that
payload register k takes from it into the payload SRAMs at address {slot, k},
under a dword write mask. A read that feeds n payload registers is followed by
n - 1 extra cycles before the next read, and a read that feeds none still takes a
cycle, so dense regions are read at one register a cycle.

For example, one payload register with width 2 (W = 4), hstride 2 (H = 2),
vstride 15 and src_dword 1 takes dwords 1, 3, 5 and 7 of ``src_reg`` and dwords
0, 2, 4 and 6 of src_reg + 2. The source range is three registers, and all three
are read on consecutive cycles.

Destination
-----------

Response register k (0 to rsp_regs - 1), byte b, goes to register
dst_reg + ((dst_byte + 32k + b) >> 5), byte (dst_byte + b) & 31. With
``dst_byte`` = 0 this takes rsp_regs writes with all byte enables set. With
``dst_byte`` other than 0 it takes rsp_regs + 1 writes:

1. bytes ``dst_byte`` to 31 of ``dst_reg``
2. full writes, each holding the tail of beat k-1 and the head of beat k
3. bytes 0 to dst_byte - 1 of dst_reg + rsp_regs.

The destination range covered by the scoreboard runs from ``dst_reg`` to
dst_reg + rsp_regs - 1, plus one register when ``dst_byte`` is not 0. A message
with rsp_regs = 0 has no destination range.

Request header
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - tag
   * - [31:16]
     - function, from the descriptor
   * - [34:32]
     - payload registers (1 to 4)
   * - [37:35]
     - response registers (0 to 4)
   * - [38]
     - dest
   * - [63:39]
     - 0

Tag
---

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:13]
     - partition number
   * - [12:10]
     - thread, not checked on responses
   * - [9:6]
     - 0, not checked on responses
   * - [5:0]
     - scoreboard entry, 0 when the message expects no response

Protocols
=========

Descriptor handshake
--------------------

A descriptor is transferred at an edge where ``eu<i>_desc_valid`` and
``eu<i>_desc_ready`` are both 1. The EU must hold valid and the descriptor
stable until the transfer. ``eu<i>_desc_ready`` may be high while valid is low.
After a cycle in which ready is high, it stays high only if the partition was
empty in that cycle, judged before a descriptor transferred at its edge. An empty
partition therefore accepts descriptors on two consecutive cycles. Under load
ready is high at most every other cycle, and a partition accepts at most one
descriptor every two cycles. The EU must not assume that descriptors are
accepted on consecutive cycles.

GRF read timing
---------------

The block drives ``eu<i>_grf_rd_valid`` and the address in cycle t. The EU must
return the register on ``eu<i>_grf_rd_data`` in cycle t+2, where the block samples
it at the end of the cycle. There is no ready, so the EU must serve a read in
any cycle. When the GRF writes and reads one register at the same edge, the read
returns the old value.

GRF write handshake
-------------------

The block drives ``eu<i>_grf_wr_valid`` with address, data and byte enables from a
register. The write happens at an edge where valid and ``eu<i>_grf_wr_ready`` are
both 1. The EU may drop ready in any cycle, and the block then holds the write
until it is taken.

Scoreboard query
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - t
     - ``eu<i>_sb_query_valid`` = 1 with thread, register and count
   * - t+1
     - the registered query is compared
   * - t+2
     - ``eu<i>_sb_busy`` holds the answer

``eu<i>_sb_busy`` is 0 in cycle t+2 when no query was valid in cycle t. The query
range runs from reg to reg + count of the given thread. The answer is 1 when that
range overlaps either of the following, judged at the edge that ends cycle t:

* the destination range of an entry whose descriptor was accepted at or before
  that edge and which is not freed by it
* the source range of a descriptor accepted at or before that edge whose last
  gather read has not returned by it (a read has returned when its data is
  sampled).

An entry is freed at the edge where the GRF accepts its last write. The EU issue
stage must query each register range that an instruction reads or writes,
including the source and destination ranges of a new send, and issue the
instruction only when the answer is 0. The block does not check this.

Sampler and L1 requests
-----------------------

``smp_req_valid``, ``smp_req_last``, ``smp_req_header`` and ``smp_req_data`` come
from registers and carry one beat per cycle with valid. The beats of a message are
on consecutive cycles, carry the same header, and the last has
``smp_req_last`` = 1. Consecutive messages may follow with no idle cycle.

The block sends a message only when it holds a credit for each of its beats. Its
credit counter resets to 0, adds one in each cycle in which ``smp_req_credit`` is
sampled high, and is charged for the whole message when the message is granted
inside the block. A receiver returns one credit for each beat it has taken and
freed, and after each reset it returns its buffer depth (section Integration
rules). The depth must be 4 to 255. At least 4 credits are needed for a
4-register message, and the counter has 8 bits.

A credit goes round in 12 + d cycles, where d is the receiver's delay from taking
a beat to returning its credit (d = 1 when the credit is high in the cycle after
the beat). The 12 cycles run from the edge at which the block samples the credit
to the edge at which the receiver takes the beat that it pays for. Because a
message is granted only with credits for all its beats, a port carries one
register a cycle when the depth is at least 11 + d + B, where B is the largest
message in registers. With 4-register messages that is 15 + d, or 16 for d = 1. A
smaller depth D carries D / (12 + d) of full load with 1-register messages.

Sampler and L1 responses
------------------------

A response beat is transferred at an edge where ``smp_rsp_valid`` and
``smp_rsp_ready`` are both 1. Ready comes from a register and may fall in any
cycle. A response has as many beats as the header's response registers, in
order, each with the request's tag. The beats of one response are sent on one
stream, back to back or with idle cycles between them, and beats of different
responses do not interleave on one stream. A response goes back on the stream of
the port that carried its request. The two streams interleave freely, and
responses to different messages may come back in any order.

From the transfer of a response's last beat (cycle 0), each GRF write that
carries that beat is accepted by the end of cycle 6, or cycle 7 for the tail write
of a destination at a byte offset, when nothing contends. Contention is a stalled
GRF port, older beats still waiting in the partition or with writes still pending
there (another entry's offset tail takes the write port for a cycle), an older
beat of the same stream still held at the port by a collision, or the other
stream's beat for the same partition in the same cycle. A write that carries the
tail of an earlier beat has no bound counted from that beat, because the tail
waits for the next beat into the crossbar (the specification, section Response
path) and the beats of one response may come with idle cycles between them.

Register port handshake
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``reg_clk`` cycle
     - Event
   * - r
     - the host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
       ``reg_wdata``, and holds them until ``reg_ack``
   * - r+2
     - ``reg_ack`` is 1 for one cycle, with ``reg_rdata`` valid (0 for a
       write)
   * - the cycle after ``reg_ack``
     - the host drops ``reg_req``, and keeps it low for at least one cycle

Ordering
--------

Messages of one thread of one partition leave the block in descriptor order,
across both destinations. A message whose destination differs from that of an
earlier message of its thread is posted only after all earlier messages of the
thread were granted. Messages of different threads or different partitions have
no defined order. Within a partition, response beats are written to the GRF in the
order in which they reach the partition.

Register map
============

Registers are 32 bits wide at byte addresses, in the ``reg_clk`` domain. Bits that
the table does not list read 0, and writes to them are ignored (for example
``MBIST_CTRL[31:1]``). Fields that come from the core domain are synchronized, and
a read shows the core domain's state of at most 5 ``reg_clk`` cycles before
``reg_req`` rises. The drop count, which crosses by a handshake, takes the
longest.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - ``32'h5347_5701``
   * - 0x04
     - ``CONFIG``
     - RO
     - [7:0] ``ENTRIES``, [15:8] partitions (8), [23:16] ``DESC_SLOTS``
       (16). At ``ENTRIES`` = 32 it reads ``32'h0010_0820``.
   * - 0x08
     - ``SCRATCH``
     - RW
     - 32 bits, reset 0
   * - 0x10
     - ``MBIST_CTRL``
     - RW
     - [0] ``START``. Writing 1 starts MBIST in all partitions. It reads 1
       until the core domain has taken or dropped the request. Writing 0 has
       no effect.
   * - 0x14
     - ``MBIST_STATUS``
     - RO
     - [7:0] done, one bit per partition. [8] all 8 done and no fail bit set.
   * - 0x18
     - ``MBIST_FAIL0``
     - RO
     - partitions 0 to 3, partition p at [8p+7:8p]
   * - 0x1C
     - ``MBIST_FAIL1``
     - RO
     - partitions 4 to 7, partition p at [8(p-4)+7:8(p-4)]
   * - 0x20
     - ``DROP_COUNT``
     - RO
     - [15:0] dropped response beats of all partitions, saturating at
       ``16'hFFFF``. Reads 0 while the core domain is in reset.
   * - 0x24
     - ``STATUS``
     - RO
     - [7:0] busy, one bit per partition. [8] core domain out of reset.
   * - others
     -
     - RO
     - read 0, writes are ignored

In each partition's 8 fail bits, bits [3:0] belong to the payload SRAMs 0 to 3 and
bits [7:4] to the response SRAMs 0 to 3. A fail bit is sticky until the next
start.

Resets
======

Each reset may be asserted alone, at any time, in the middle of traffic. Its clock
must keep running while it is asserted, because all registers other than the
reset synchronizers reset synchronously.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - all traffic, descriptor slots, scoreboards, response buffers, credit
       counters, MBIST done and fail bits, the drop count, and an MBIST start
       raised before the reset takes hold (section Where requests meet)
     - the register file (``SCRATCH`` keeps its value)
   * - ``reg_rst_n``
     - the registers and the register domain's synchronizers, and a ``START``
       that the core domain has not taken. A ``START`` whose request rises (at
       the ``reg_clk`` edge that ends its ``reg_ack`` cycle) more than 1
       ``core_clk`` cycle before ``reg_rst_n`` falls runs, one whose request
       rises more than 2 ``core_clk`` cycles after the fall is dropped, and one
       between may do either. A request raised from power-up values is
       dropped, so no ``START`` runs after power-up, whichever reset is
       released first.
     - all traffic, an MBIST run that the core domain has taken, the drop count
       and the MBIST results. ``DROP_COUNT``, ``MBIST_STATUS`` and the fail
       registers read them again once the synchronizers have caught up.

While the core domain is in reset, ``eu<i>_desc_ready``, ``smp_rsp_ready`` and
``l1_rsp_ready`` stay 0, no credit is counted or used, no request beat or GRF
access is driven, and queries are answered not busy because the scoreboards are
empty. While the register domain is in reset, ``reg_ack`` stays 0 and a raised
``reg_req`` waits.

The table gives the edges at which each port stops and starts again. Edges are
rising edges of the domain's clock, counted from the first one after the reset
input changes. A transfer taken before its port stops is cleared with the rest of
the traffic unless it has completed. A transfer offered from the first cycle after
a release is taken at the edge given, and the initiator must hold it until then.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - After the reset falls
     - After the reset rises
   * - ``eu<i>_`` descriptor, GRF read and GRF write
     - no transfer from the 8th ``core_clk`` edge
     - first descriptor taken at the 9th edge
   * - ``smp_rsp_`` and ``l1_rsp_``
     - no beat taken from the 6th edge
     - first beat taken at the 6th edge
   * - ``smp_req_`` and ``l1_req_`` beats
     - no beat from the 4th edge
     - beats follow the first descriptors
   * - ``smp_req_credit`` and ``l1_req_credit``
     - counters cleared at the 3rd edge
     - credits counted from the one sampled at the 3rd edge
   * - register port
     - ``reg_ack`` rises at the 2nd ``reg_clk`` edge at the latest
     - ``reg_req`` sampled from the 3rd ``reg_clk`` edge, ``reg_ack`` rises
       at the 4th

In shift and capture the raw port resets bypass the synchronizers and reset the
logic directly.

Integration rules
-----------------

* A reset must be held for at least 16 cycles of its domain's clock.
* Both resets must be asserted at power-up. They may be released in either order.
* ``core_rst_n`` also resets the port logic of the sampler and L1. They drop their
  outstanding requests, so no response from before a reset reaches the block after
  it.
* After ``core_rst_n`` rises, a receiver returns no credit before the 8th rising
  edge of ``core_clk``. It then returns its buffer depth.
* A receiver returns the number of response beats that the header gives. An
  entry that gets fewer beats is not freed.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - both response streams have a beat for one partition in one cycle
     - one goes and the other waits, with the priority alternating. The
       waiting stream's ready falls. No beat is lost or reordered.
   * - a query in the cycle in which a descriptor is accepted
     - the query covers that descriptor's sources and destination
   * - a query in the cycle in which the GRF accepts an entry's last write
     - the entry is freed at that edge and does not make the query busy
   * - a query against sources still to be gathered
     - busy until the last gather read of the descriptor has returned, also
       for a message that expects no response
   * - a GRF read and write of one register at one edge
     - the read returns the old value
   * - a response beat whose entry is free or already complete, or whose
       entry number is ``ENTRIES`` or above
     - dropped, ``DROP_COUNT`` counts it. Tag bits [12:6] are not checked.
   * - two grants to one partition, one for each destination
     - their beats do not overlap on the partition's output
   * - both arbiters have a request of one partition in the same cycle
     - the arbiter whose turn it is picks first, and the other picks from the
       partitions left. The turn alternates every cycle, and the beats do not
       overlap.
   * - two messages in flight whose destination ranges overlap
     - the writes follow the arrival order of the responses, which is free.
       The EU must not send such a pair.
   * - a message whose destination range overlaps its source range
     - allowed. Its response is written after its last gather read.
   * - an MBIST start while messages are queued or in flight
     - new descriptors are blocked at once. The engine starts once the
       partition is empty, so in-flight messages complete, which needs their
       credits and responses.
   * - a ``START`` written during a core reset, that is, whose request rises
       (at the ``reg_clk`` edge that ends its ``reg_ack`` cycle) after the 3rd
       ``core_clk`` edge after ``core_rst_n`` falls
     - held in the register domain (``START`` reads 1) and run once the core
       domain leaves reset
   * - a ``START`` whose request rises before that edge
     - dropped with the reset, also when its run has begun, and not run after
       it. Software writes ``START`` again once ``STATUS[8]`` is 1.
   * - a ``START`` whose request rises 2 to 4 ``core_clk`` cycles after
       ``core_rst_n`` falls
     - either of the two outcomes, because the fall and the request pass
       synchronizers that may take one more cycle
   * - a write of 1 to ``START`` while it reads 1
     - no second run
   * - a source, destination or query range that passes r127
     - not supported. Registers wrap modulo 128 at the GRF ports, but the
       scoreboard compares without wrap.

Partition pins
==============

Besides the ``eu_`` pins, which match the ``eu<i>_`` ports above without the
number, the partition has these pins. All pins are registered inside the partition
except ``eu_grf_wr_ready``, which is the load enable of the GRF write register,
and ``clk``, ``partition_id`` and the scan pins.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 63

   * - Pin
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - from the top's clock multiplexer
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``partition_id``
     - in
     - 3
     - tied at the top
   * - ``out_req``
     - out
     - 1
     - one-cycle pulse, one request posted
   * - ``out_req_dest``
     - out
     - 1
     - 0 sampler, 1 L1
   * - ``out_req_beats``
     - out
     - 3
     - 1 to 4
   * - ``out_grant``
     - in
     - 1
     - one-cycle pulse
   * - ``out_grant_dest``
     - in
     - 1
     - destination of the grant
   * - ``out_valid``, ``out_last``
     - out
     - 1 each
     - beat valid, last beat
   * - ``out_header``
     - out
     - 64
     - the same on all beats of a message
   * - ``out_data``
     - out
     - 256
     - one payload register
   * - ``in_valid``
     - in
     - 1
     - one response beat
   * - ``in_tag``
     - in
     - 16
     - its tag
   * - ``in_data``
     - in
     - 256
     - one response register
   * - ``busy``
     - out
     - 1
     - a slot, entry, response beat or buffered beat is in use, or MBIST runs
   * - ``rsp_drop``
     - out
     - 1
     - one-cycle pulse for each dropped beat
   * - ``mbist_start``
     - in
     - 1
     - one-cycle pulse
   * - ``mbist_done``
     - out
     - 1
     - set when the test ends, cleared by a start and by reset
   * - ``mbist_fail``
     - out
     - 8
     - one bit per SRAM, cleared at start
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     -
   * - ``scan_in``
     - in
     - 8
     - segment inputs
   * - ``scan_out``
     - out
     - 8
     - segment outputs

The partition's budgets are the block's plus 50 ps for the top's port buffer on
the ``eu_`` pins, half the clock period on the spine pins, which are registered on
both sides, and half the shift period on ``scan_out``.

Partition protocols
-------------------

The partition pulses ``out_req`` with destination and beat count once for each
message whose last gather read has been issued. Its payload is written two cycles
after the pulse, so ``out_grant`` for the message must not come sooner than two
cycles after ``out_req``. The top takes at least six. The partition has at most 4
requests posted and not yet granted for each destination. When ``out_grant`` is 1
at the pin in cycle g, the partition drives the beats of its oldest posted message
for ``out_grant_dest`` in cycles g+3 to g+2+beats, on consecutive cycles. The top
times its grant and spine pipelines so that the first beat reaches the port
register 10 cycles after the arbiter's grant for every partition.

Response beats arrive on ``in_valid``, ``in_tag`` and ``in_data``, at most one a
cycle, and the partition does not stall them. The partition reads only
``in_tag[5:0]``. A beat whose entry is free, has already received all its beats,
or is numbered ``ENTRIES`` or above is dropped and ``rsp_drop`` pulses.
