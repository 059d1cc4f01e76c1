Partition sign-off on the frozen RTL
====================================

The partition's pass of run r11 was older than the last RTL change, the scan
bypass of ``rtl/sgw_reset_sync.sv``, which the partition's testbench reads as
part of the top. The top's levels check therefore could not take run r11 as
the partition's sign-off. The partition's netlist and layout do not change with
that file, so the same layout was signed off whole again with ``--record`` on
the RTL of commit e6ed0e3 (the freeze), at commit 3563fda of the flow:

::

    PASS  slack        54 of 54 items passed, 768 s
    PASS  ir           2 of 2 items passed, 1306 s
    PASS  mutants      2 of 2 items passed, 1556 s
    PASS  exceptions   3 of 3 items passed, 2110 s
    SIGNOFF PASS sgw_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals run r11's: setup +70.0 ps at SS in func and +239 ps in the
test modes, hold +12.7 ps at FF, clock latency 223 ps with 16.9 ps of skew,
port skew 11.6 ps, static drop 0.26%, 61.9 mW of which the SRAMs draw 51.8 mW,
29 of 30 mutants caught (control 19 of 20). The run took 35 minutes at six
cores. Its outputs under ``build/signoff/sgw_partition`` are the ones that the
top's levels check reads.
