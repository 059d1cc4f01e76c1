Partition release run
=====================

``signoff run signoff/sgw_partition.toml --release -j 6`` ran in the working
tree at commit b27afac on the partition built there, whose layout equals that of
run r18 (same netlist, figures and GDS stages). Every release bar passed:

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sgw_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed against the locked limits. The top's release run was not
made: its whole sign-off (run r18) is not clean, and the release bars allow
nothing open. Release 1.0 is therefore not marked.
