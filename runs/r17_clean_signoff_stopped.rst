Clean sign-off of commit c5a1823, stopped
=========================================

``make signoff THREADS=8 SIGNOFF_JOBS=10`` ran on a fresh clone of commit
c5a1823 with an empty HOME. Both levels were rebuilt from the committed files,
the partition's whole sign-off ended in SIGNOFF PASS (27 checks passed), and
the top's whole sign-off was stopped at its DRC windows after 90 minutes,
once commit 1645de4 had changed the ECO stage and run r18 had started on it.
The project's scripts did not run.

The top's checks that finished:

::

    FAIL  crossings    8 of 9 items passed, 330 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reg_file.scratch[24] (reg_clk)
                 to scan_out[31] (core_clk)
    FAIL  electrical   16 of 19 items passed, 868 s
            fail slew/func/SS: 3 pins over; worst u_response_router.u_sampler_port.u_port_gate.u_icg/SE
                 0.377 ns (at most 0.32), rebuffer6795/A 0.3496 ns (at most 0.32)
    PASS  slack        54 of 54 items passed, 872 s
    OPEN  ir           0 of 2 items passed, 2128 s
            fail drop/VDD: 2.5453 % (at most 1.8), 17.8 mV at u_partition1 (207.36, 219.867)
            fail drop/VSS: 2.6067 % (at most 1.8), 18.2 mV at u_partition6 (342.144, 54.297)

Every other finished check passed (size, structure, design, placement, equiv,
rtl, grid, bench, macros, gatesim, parasitics, corners, coverage, power, lvs,
routing, mutants, exceptions, clocks, constrained, sdc).

The crossing came from a chain that ended on a register-clock register of the
register file. The chains of run r18 end elsewhere and its crossings check
passes, so the configuration was left as it is. The slew misses are on the
``scan_mode`` branch to the new response port gates. Run r18 shows them too,
and run r19 takes them up.

IR drop
-------

The drop files of this run show where each partition's current enters. In
``ir/VDD.voltage.csv`` each partition is one node at its middle:

::

    u_partition0,VDD,M1,72.5760,219.8670,0.687578
    u_partition1,VDD,M1,207.3600,219.8670,0.682183
    u_partition5,VDD,M1,207.3600,53.9130,0.682382
    u_partition6,VDD,M1,342.1440,53.9130,0.682521

In ``ir/VDD.current.csv`` the M6 segments into the vertical line at each
partition's middle (x = 72.576, 207.36, 342.144 and 476.928 um) carry 71.2 mA
for each partition, in 72 segments, and no other current enters the
partitions' pins. The largest single segment at the top is 15.7 mA on M8 beside
a bump. The worst node of both rails is such a partition node (17.8 mV on VDD
at ``u_partition1``, 18.2 mV on VSS at ``u_partition6``). In silicon the
partition's current is spread over its M6 pins across the whole partition, so
the analysis draws it 60 um further along M6 and M7 than the cells do. The
``sgw:ir`` row stays a ``tool:`` row, and ``make ir-scaled`` stands in.
