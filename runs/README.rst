Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner with 5% OCV and the 30 ps setup uncertainty, in ps. Area is
standard-cell area without the SRAMs.

===== ========= ================= ======= ===== ====== ======== ===== ========== ===============
run   level     stage reached     WNS     TNS   hold   overflow DRC   area um2   record
===== ========= ================= ======= ===== ====== ======== ===== ========== ===============
r01   partition synthesis         \-      \-    \-     \-       \-    4,849      r01_first_synthesis.rst
r01   top       synthesis         \-      \-    \-     \-       \-    2,766      r01_first_synthesis.rst
r02   partition synthesis         \-      \-    \-     \-       \-    3,462      r02_gather_rework.rst
r02   top       synthesis         \-      \-    \-     \-       \-    2,783      r02_gather_rework.rst
r03a  partition placement         +60.4   0     \-     0        \-    \-         r03_partition_place.rst
r03b  partition placement         +86.2   0     \-     0        \-    6,011      r03_partition_place.rst
r04   block     RTL testbench     \-      \-    \-     \-       \-    \-         r04_workload_throughput.rst
r05   top       placement         +53.0   0     \-     13 edges \-    \-         r05_top_place.rst
r06   partition GDS, sign-off     +47.7   0     +12.8  0        0     4,289      r06_partition_signoff.rst
r07   partition GDS               +67.8   0     +11.9  1 edge   0     \-         r07_partition_grid.rst
r08   top       GDS, sign-off     +23.0   0     +1.9   20 edges 0     4,777      r08_top_route.rst
r09   partition sign-off, PASS     +79.8   0     +11.6  \-       0     4,311      r09_partition_signed_off.rst
r10   partition sign-off, PASS     +71.8   0     +12.4  \-       0     4,319      r10_partition_entries.rst
r11   partition sign-off, PASS     +70.0   0     +12.7  \-       0     4,296      r11_partition_input_gates.rst
r12   top       GDS, sign-off     +132    0     -93.9  67 edges 0     4,797      r12_top_signoff.rst
r13   partition sign-off, PASS     +70.0   0     +12.7  \-       0     4,296      r13_partition_frozen_rtl.rst
r14   top       sign-off, stopped  0       0     -29.1  \-       \-    \-         r14_top_eco_and_grid.rst
r15   top       sign-off, OPEN     0       0     -25.5  5 edges 0     4,700      r15_top_signoff.rst
r16   partition sign-off, PASS     +47.2   0     +13.4  \-       0     4,392      r16_test_mode_hold.rst
r16   top       slack checks       0       0     +0.8   \-       \-    4,637      r16_test_mode_hold.rst
r17   partition sign-off, PASS     +47.2   0     +13.4  \-       0     4,392      r17_clean_signoff_stopped.rst
r17   top       sign-off, stopped  0       0     \-     \-       \-    \-         r17_clean_signoff_stopped.rst
r18   partition sign-off, PASS     +47.2   0     +13.4  \-       0     4,392      r18_clean_signoff.rst
r18   top       sign-off, FAIL     0       0     +0.1   \-       545   4,658      r18_clean_signoff.rst
r19   top       slack, electrical  0       0     +0.4   \-       \-    \-         r19_scan_enable_slew.rst
r20   partition release, PASS     +47.2   0     +13.4  \-       0     4,392      r20_partition_release.rst
r21   top       ECO trials        0       0     +0.43  \-       \-    \-         r21_flat_port_hold.rst
r22   partition sign-off, PASS     +47.2   0     +13.4  \-       0     4,392      r22_clean_signoff.rst
r22   top       sign-off, OPEN     0       0     +0.46  \-       545   4,678      r22_clean_signoff.rst
r22   partition release, PASS     +47.2   0     +13.4  \-       0     4,392      r22_clean_signoff.rst
r22   top       release, FAIL     0       0     +0.46  \-       545   4,678      r22_clean_signoff.rst
r23   top       ECO, own checks   0       0     +3.1   \-       \-    4,568      r23_views_and_scan_legs.rst
r24   partition sign-off, PASS     +47.2   0     +13.4  \-       0     4,392      r24_clean_signoff_hold.rst
r24   top       sign-off, FAIL     0       0     -3.4   \-       605   4,568      r24_clean_signoff_hold.rst
r25   partition sign-off, PASS     +47.2   0     +13.4  \-       0     4,392      r25_clean_signoff.rst
r25   top       sign-off, OPEN     0       0     +2.8   \-       545   4,574      r25_clean_signoff.rst
r25   partition release, PASS     +47.2   0     +13.4  \-       0     4,392      r25_clean_signoff.rst
r25   top       release, FAIL     0       0     +2.8   \-       545   4,574      r25_clean_signoff.rst
r26   partition sign-off, PASS     +47.2   0     +13.4  \-       0     4,392      r26_clean_signoff.rst
r26   top       sign-off, OPEN     0       0     +3.1   \-       545   4,577      r26_clean_signoff.rst
r26   partition release, PASS     +47.2   0     +13.4  \-       0     4,392      r26_clean_signoff.rst
r26   top       release, FAIL     0       0     +3.1   \-       545   4,577      r26_clean_signoff.rst
r27   partition sign-off, PASS     +47.2   0     +13.4  \-       0     4,392      r27_reset_repairs.rst
r27   top       slack, electrical  0       0     +3.0   5 edges  0     4,476      r27_reset_repairs.rst
r27   top       sign-off, OPEN     0       0     +3.0   \-       683   4,476      r27_reset_repairs.rst
r28   partition sign-off, PASS     +47.2   0     +13.4  \-       0     4,392      r28_clean_signoff.rst
r28   top       sign-off, OPEN     0       0     +3.0   \-       683   4,476      r28_clean_signoff.rst
r28b  partition sign-off, PASS     +47.2   0     +13.4  \-       0     4,392      r28_clean_signoff.rst
r28b  top       sign-off, OPEN     0       0     +3.0   \-       683   4,476      r28_clean_signoff.rst
r29   partition sign-off, PASS     +47.2   0     +13.4  \-       0     4,392      r29_power_up_mbist.rst
r29   top       sign-off, OPEN     0       0     +1.0   \-       683   4,463      r29_power_up_mbist.rst
r29   partition release, PASS     +47.2   0     +13.4  \-       0     4,392      r29_power_up_mbist.rst
r29   top       release, FAIL     0       0     +1.0   \-       683   4,463      r29_power_up_mbist.rst
===== ========= ================= ======= ===== ====== ======== ===== ========== ===============

Hold is not judged before the clock tree, and DRC not before routing. From r14
on the top's setup reads 0 because lockup latches borrow; every setup check is
met. The placement area of r03b is the flow's design area, which includes taps,
port buffers and the scan enable tree, and the top's areas of r16 are the
flow's.

The top's worst setup slack past the borrowing lockup latches, from flat timing
across the hierarchy (``make flat-timing``, sign-off's extraction of each
level), in ps:

===== ====================== ======= ======= ======= ======= ======= =======
run   layout                 func SS func FF shift   shift   capture capture
                                             SS      FF      SS      FF
===== ====================== ======= ======= ======= ======= ======= =======
r16   commit a42e5ad         +21.1   +223.3  +287.4  +713.8  +145.3  +1344.8
r19   commit 81a1c8d         +37.9   +240.7  +312.7  +713.5  +9.0    +1261.7
r22   commit 7b4f05d         +38.0   +240.1  +311.9  +713.0  +11.9   +1262.3
r25   commit a47c509         +37.8   +239.6  +295.8  +736.2  +205.6  +1352.5
r26   commit 2eb7a75         +39.8   +228.5  +295.2  +735.6  +202.6  +1350.1
r28   commit 6a7108e         +16.2   +220.6  +296.7  +683.9  +280.0  +1408.8
r29   commit 85b609b         +31.6   +251.2  +301.7  +726.2  +206.3  +1348.7
===== ====================== ======= ======= ======= ======= ======= =======

Pictures
--------

``sgw_place.png`` and ``sgw_partition_place.png`` are the placed layouts, drawn
by ``make place-top`` and ``make picture-partition`` and reduced to 1,200
pixels, both from run r29. ``sgw_final.png`` and
``sgw_partition_final.png`` are the routed layouts that sign-off reads,
supply straps hidden and the partitions in the top by their LEF abstract,
drawn by ``make pictures-final`` (copies in ``build/pictures``) from the
layouts of run r29 (commit 85b609b). All four are generated files.
