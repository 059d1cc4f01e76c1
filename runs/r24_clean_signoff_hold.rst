Clean sign-off of commit 22412cd, stopped on test-mode hold
===========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit
22412cd with an empty HOME. The commit carries the changes of run r23: views
from sign-off's extractor, the top's scan legs 40 ps (SS) ahead of the
partitions' and the threshold-voltage trims of the partitions' legs. The
sign-off command was version 1.6d. The run was stopped after the top's
sign-off, at the start of the project's scripts, once the top's verdict was
known; no project script result of this run is quoted anywhere.

Partition: SIGNOFF PASS, 27 checks passed (lock is not applicable in a clone
without the locked limits beside it). Setup +47.2 ps (func, SS), hold +13.4 ps
(FF), drop 0.26%, power 49.8 mW, 30,965 cells and 4,392.1 um2 of cells, as in
run r22.

Top: SIGNOFF FAIL, 25 checks passed, failed: slack, open: ir, drc.

::

    FAIL  slack        52 of 54 items passed, 369 s
            fail hold/shift/FF: -0.003365 ns (at least 0), smp_rsp_data[177] to
                 u_response_router.u_sampler_port.port_data[177]$_DFF_P_/D; 2 of 15222 endpoints miss
            fail hold/capture/FF: -0.003365 ns (at least 0), smp_rsp_data[177] to
                 u_response_router.u_sampler_port.port_data[177]$_DFF_P_/D; 3 of 20392 endpoints miss
    OPEN  ir           0 of 2 items passed, 1010 s
            fail drop/VDD: 2.545 % (at most 1.8), 17.8 mV at u_partition1 (207.36, 219.867)
            fail drop/VSS: 2.6057 % (at most 1.8), 18.2 mV at u_partition6 (342.144, 54.297)
    OPEN  drc          3 of 4 items passed, 3635 s
            fail rule/M4.W.3: 605 of 'M4 vertical width may not be an even integer multiple of its
                 minimum width' at (423.98, 232.94) in sgw ... and 602 more
    SIGNOFF FAIL sgw (not signed off): 25 passed; failed: slack; open: ir, drc

The top had 36,785 cells and 4,568.3 um2 of cells, hold buffers 3.88% of cell
area. The ECO stage had read the worst test-mode hold at FF as +3.1 ps, on the
router's extraction. Sign-off's extraction puts the sampler port's reference
register and its port registers on different branches of the gated tree, and
there the capture register reads 6.5 ps later against the reference than on the
router's wires. The path at sign-off (shift, FF):

::

    u_l1_mux.stage_beat[869]$_DFF_P_/CLK (reference, early)   448.3 ps
    smp_rsp_data[177] -> rebuffer7645 -> hold23610 (HB2)       536.3 ps  arrival
    port_data[177]$_DFF_P_/CLK (late)                           525.2 ps
    + uncertainty 10.0 + library hold 4.4                      539.7 ps  required
    slack                                                       -3.4 ps

The M4.W.3 count rose from 545 (run r22) to 605; the markers are the tool row of
run r18 (the SRAMs inside the partitions have no layout at the top).

Fix that followed
-----------------

Commit a47c509 changes the ECO stage twice.

- In the test modes, before each hold repair, the ends under the margin on
  OpenROAD's extraction (sign-off's) are timed on the router's extraction too,
  and each register or partition keeps at its clock pin, as more hold
  uncertainty, the most by which one of its ends reads less hold on sign-off's
  wires. The repair on the router's wires then pads those ends for sign-off's.
  Each repair is checked on OpenROAD's extraction. On the working tree the first
  capture repair took 734 clock pins, with offsets up to 11.6 ps.
- Trial 1 of the change, with the stage's old order, passed the sampler port,
  but sign-off's slack check then failed capture hold at FF by 1.9 ps at
  ``scan_en`` to ``u_reg_file.scratch[0]``/SE: the scan enables' slew repair,
  last in the stage, had sped up that branch after the test-mode repairs. The
  slew repair now comes before the second round of test-mode repairs, and the
  ECO's stamp counts its recipe file, which holds the order.

On the working tree, from the partition and top routing of this run, sign-off's
``slack`` and ``electrical`` checks then passed: hold +2.8 ps (capture, FF),
setup met in every mode and corner, no slew, load or fanout miss. The top grew
by 78 cells to 36,863 and 4,573.7 um2, with hold buffers at 3.99% of cell area.
Run r25 is the clean ``make signoff`` of that commit.
