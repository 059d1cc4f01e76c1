Partition sign-off
==================

The sign-off command was run whole on the partition of run r07, with
``--record`` (``signoff run signoff/sgw_partition.toml --record``, 34 minutes
on six threads). Its verdict was SIGNOFF PASS, with 27 checks passed and
frozen, antenna, rebuilt, levels, goals, faults and record not applicable. The
console lines are in ``sgw_partition_signoff.txt`` beside this record, and the
recorded figures in ``signoff.csv``.

=========================================== ==========================
figure                                      value
=========================================== ==========================
setup slack, func at SS                     +79.8 ps
setup slack, shift and capture at SS        +245.1 ps
hold slack, worst (func at FF)              +11.6 ps
clock latency, skew, port skew at SS        220 ps, 20.1 ps, 12.3 ps
clock slew at TT                            38.1 ps
utilization                                 53.4%
static IR drop                              0.29% (limit 0.6%)
power at the workload (typical)             61.7 mW, SRAMs 51.4 mW
router violations, DRC markers beyond stock 0, 0
coverage, lines and branches                100%, 100%
mutants, all and control                    29 of 30, 19 of 20
=========================================== ==========================

Compared with run r06, the gate-level runs now pass from every start, the
unread inputs are listed with their reasons, and the drop is under half its
limit. The RTL check proved 17,708 of 17,709 compare points and left the
scoreboard answer register (``u_query.eu_sb_busy``) to 20,000 random cycles,
which passed.

The SRAM timing views are typical only, so paths through the SRAMs carry the
10% derate and their slack is an estimate, as is the SRAM power. The partition
is signed off on its own; the top and the flat checks across both levels are
not.
