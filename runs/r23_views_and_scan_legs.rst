Views extraction and early top scan legs
========================================

Run r23 was made on the working tree, on top of commit 236f075, with the two
changes below. The partition's layout is that of run r22. The top was rebuilt
from its floorplan, since its flow reads the partition's views. Sign-off was
not run on this layout. Its figures come from the project's checks, with the
top's wires extracted as sign-off extracts them.

Views from sign-off's extractor
-------------------------------

In run r22 the abstract check's flat comparison failed on one group. The top on
the partition views read the hold of the partitions' scan outputs 5.6 ps better
at SS than flat timing (132.0 against 126.4 ps). The partition alone, timed on
its sign-off netlist with each extraction, gives the cause:

========================= ===================== =====================
``scan_out[3]``, SS        router's extraction   sign-off's extraction
========================= ===================== =====================
arrival                   336.9 ps              331.8 ps
hold slack                129.3 ps              125.7 ps
========================= ===================== =====================

The router's extraction reads the partition's clock tree about 2% heavier, and
the views were written from it. The views of both levels are now written from
an extraction by OpenROAD with the kit's rules and the router's via
resistances (``flow/sgw/extraction.tcl``). On the partition it equals the SPEF
of sign-off's own extraction line for line, apart from the date line.
``abstract-timing`` and the hand-off use the same extraction.

Early top scan legs
-------------------

In run r22 flat hold missed at FF by 10.0 ps at the response port registers in
shift and capture (run r21 gives the cause). The ECO stage now matches the top's
two scan legs 40 ps at SS earlier than the partitions' legs
(``SCAN_TOP_LEG_LEAD``). A last round then moves single buffers of the
partitions' legs between RVT, LVT and SLVT while that narrows the spread of the
capture clock at the partitions' pins. Such a move changes no wire.

::

    eco: u_partition_clock_mux3_u_mux_scan_trim_0 slower, capture spread 13.0 to 8.8 ps
    ...
    eco: u_partition_clock_mux0_u_mux_scan_trim_0 faster, capture spread 2.9 to 2.1 ps
    eco: 8 threshold swaps on the partitions' scan legs, capture spread 2.1 ps

================================== ================= =================
figure                             r22 (7b4f05d)     r23
================================== ================= =================
flat hold, shift FF                -10.0 ps (218)    +4.3 ps
flat hold, capture FF              -10.0 ps (219)    0.0 ps
flat hold, func FF                 +7.9 ps           +5.6 ps
flat setup beyond latches, func SS +38.0 ps          +20.8 ps
capture spread, router's wires     20.0 ps           8.8 ps
top hold buffers                   5.89%             3.88%
top worst setup at flops, pins and +24.5 ps          +13.1 ps
ports, func SS (router's wires)
================================== ================= =================

The flat setup figure of r22 is on sign-off's netlists and extraction, that of
r23 on the flow's netlists with the new extraction.

What it cost
------------

The top's paths into the partitions lose hold in the test modes, and so do the
EU inputs of ``u_partition0`` and ``u_partition6``, because the top's sign-off
counts their test-mode budgets from the top's registers on ``scan_clk0``. The
first capture session padded ``eu0_grf_wr_ready`` with a delay cell
(``hold25397``, 48.7 ps at SS and 19.6 ps at FF), which took its functional
setup at SS from 44.2 ps (r22) to 20.6 ps. That is a test-mode hold fix that
costs functional setup, which the requirements do not allow, and it is the
top's worst functional setup on this layout. Flat timing's worst functional
setup, +20.8 ps at ``u_partition0/u_response.u_crossbar.tail_data[211]``, is
the same path.

``abstract-timing`` passed on the partition and failed on the top at the
typical corner by 0.1 ps: the top's view reads the hold of ``scan_in[10]``
5.1 ps better than the top's own timing (+5 ps allowed). At the slow and fast
corners the same port reads +4.5 and +4.4 ps. The cause was not traced.

Not run on r23: sign-off, ``abstract-flat``, and the project's other checks.

Fix that followed
-----------------

The functional session of the ECO's first round now also takes out the hold
buffers that the first test-mode repairs put on paths left under 30 ps of
setup at SS, and the second test-mode round leaves those paths' nets alone.
On the same working tree that took out one buffer, ``hold25397``:

::

    eco func: 1 hold buffers on paths that miss setup or that the test modes put under 30 ps taken out
    eco func, after repair: slow corner, at flops, partition pins and ports setup worst 34.8 ps, hold worst 33.5 ps
    eco capture, before repair: fast corner, at flops, partition pins and ports setup worst 1523.4 ps, hold worst 1.8 ps
    eco capture, after repair: fast corner, at flops, partition pins and ports setup worst 1523.4 ps, hold worst 3.1 ps

The final report then read the top's worst setup at flops, partition pins and
ports in func at SS as +33.5 ps on the router's wires, against +13.1 ps before
and +24.5 ps in run r22. Run r24 is the clean ``make signoff`` of that commit.
