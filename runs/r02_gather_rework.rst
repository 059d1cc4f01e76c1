Gather with masked row writes, and the choice of ENTRIES
========================================================

After the gather rework (run r01) both levels were synthesized again with the
same script and libraries.

============ ================= ===============
level        cells             flip-flops
============ ================= ===============
gather       13,179 -> 3,336   2,197 -> 513
partition    34,965 -> 25,004  6,986 -> 5,302
top          17,975            5,166
block        218,007           47,582
============ ================= ===============

The block total is 8 x 25,004 + 17,975 = 218,007 cells, 5% under the
requirement's about 229,000. Chains hold (8 x 5,302 + 5,166) / 32 = 1,487
flops on average, at most 1,488 (two partition segments of 663 and a top
share of 162).

``ENTRIES`` stays at 32. A larger value would bring the cell count nearer
229,000, but a synthesis at 33 gave 5,402 partition flops and 1,512 flops a
chain, over the limit of 1,500, so the chain limit binds first. The plan's
estimates in the specification were corrected from these counts.

All twelve testbench runs passed before and after the rework. Strided regions
that feed several payload rows from one read now take one extra cycle per
extra row, which showed as 2,873 against 2,568 cycles in ``test=stall``.
