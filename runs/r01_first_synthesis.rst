First synthesis at full size
============================

Both levels were synthesized at the slow corner with the partitions as black
boxes at the top, ``ENTRIES`` = 32, from the first complete RTL.

=========== ======== ============ ===========
level       cells    flip-flops   SLVT share
=========== ======== ============ ===========
partition   34,965   6,986        1.6%
top         17,875   5,146        4.4%
block       297,595  61,034
=========== ======== ============ ===========

The block came out 30% over the requirement's about 229,000 cells, and the
scan limit failed outright: 61,034 flops over 32 chains is 1,907 flops a chain
against at most 1,500. The outline at 53% utilization was 140.4 x 110.2 um, so
four partitions did not fit the planned die.

Cause
-----

The flop list by module showed the gather holding 2,197 flops: 1,024 staging
flops for four payload registers, 32 precomputed element addresses, and a
32 x 8:1 dword capture crossbar of about 8,000 cells. The rest of the
partition (send queue 1,695, scoreboard 972, crossbar 926, response buffer
534) matched the plan's estimates.

Fix
---

The gather was rewritten to hold only the returning read data and to write each
payload row into the payload SRAMs with a dword write mask (run r02). Cutting
``ENTRIES`` alone could not close the gap: each entry costs about 30 flops, so
even 16 entries would have left about 1,790 flops a chain.
