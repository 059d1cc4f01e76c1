Top clock tree, routing and a partial sign-off
==============================================

The top was taken from placement through the clock tree, global and detailed
routing, fill and the GDS merge (``make final-top``, about 7 minutes), with the
partitions by their views from the routed partition. The sign-off command was
then run with ``--only timing,layout`` and stopped after 15 minutes, before the
exception audits had ended, so the later timing groups have no verdict.

=============== ================ ========== ================================ ==================== ===== =====================
stage           setup worst, TNS hold worst partition pins: mean, spread     edges over reserve   DRC   hold buffers
=============== ================ ========== ================================ ==================== ===== =====================
clock tree      +15.6 ps, 0      +10.0 ps   255 ps, 8.7 ps                   \-                   \-    2,947 (5.1% of area)
global route    +9.3 ps, 0       +10.2 ps   260 ps, 9.2 ps                   20 (M4, M2, spine)   \-    3,027 (5.25%)
final           +23.0 ps, 0      +1.9 ps    259 ps, 10 ps (FF 162, 9.8 ps)   \-                   0     3,027 (5.25%)
=============== ================ ========== ================================ ==================== ===== =====================

Setup is for registers, partition pins and ports; the lockup latches borrow
time and read zero. The partition pins are within the 340 ps share and the
30 ps spread. With the partitions' own 167 to 210 ps the flat insertion is
about 485 ps and the flat skew about 65 ps, read from the two runs' figures
rather than from a flat timing run.

Changes that were needed: synthesis merged the eight partition clock
multiplexers into four, one a phase, and the placer put them at the northwest
corner next to the scan clocks, which gave 470 ps to the partition pins; they
are now moved under the core clock's entry in the middle of the spine. Wire
estimates follow the extraction rules, because by the layer values the tree came
out 100 ps later at global route than when built and cost 18,000 hold buffers.
The repair after global route is bounded to failing setup paths and to hold
ends under the margin; the stock repair buffered 19,000 nets against crosstalk.

Sign-off, as far as it ran:

::

    PASS  placement, grid, macros, parasitics, power, corners, routing
    FAIL  electrical  port_buffers: 259 inputs (l1_rsp_data[*] and others) reach an AO32 with no buffer
    FAIL  slack       func: setup met, hold -0.84 ps at FF on u_send_arbiter.gen_grant[6].stage_valid[1]/SI
                      shift: setup -3.09 ns, hold -0.53 ns; capture: setup -3.25 ns, hold -0.53 ns
    FAIL  ir          VDD 6.55%, VSS 6.64% (limit 1.8%), fed from the DEF's 22 M9 pin shapes

The test-mode failures come from the constraints: with the merged clock
multiplexers, ``core_clk`` still reaches the scan paths in shift and capture, so
they are timed against a 1 ns clock. The drop was measured without feed points;
the sign-off configuration now names one feed point a bump. Neither has been run
again.
