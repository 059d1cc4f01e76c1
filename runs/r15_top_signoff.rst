Top whole sign-off with the ECO stage and the new grid
======================================================

The top was rebuilt from commit 89ead86 (RTL of the freeze, e6ed0e3) with the
grid and the two-round ECO stage of run r14, the rows filled again after each
ECO session, and signed off whole with ``--record``, with the partition of run
r13 as its macro. The run took 81 minutes at ten cores and ends in SIGNOFF OPEN:
everything that fails stands in ``signoff/pending``.

::

    OPEN  slack        48 of 54 items passed, 546 s
            fail hold/capture/FF: -0.025458 ns, smp_rsp_data[114] to
                 u_response_router.u_sampler_port.skid_data[114]$_DFF_P_/D; 385 of 20392 endpoints miss
            fail hold/capture/SS: -0.021098 ns, l1_rsp_valid to
                 u_response_router.u_l1_port.head_data[206]$_DFF_P_/D; 32 of 20392 endpoints miss
    OPEN  ir           0 of 2 items passed, 1166 s
            fail drop/VDD: 3.14 % (at most 1.8)
    PASS  lvs          7 of 7 items passed, 1330 s
    PASS  mutants      2 of 2 items passed, 2422 s
    OPEN  drc          3 of 4 items passed, 4832 s
            fail rule/M4.W.3: 683 in the 308 of 1,540 windows that the deck ran on
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN sgw (not signed off): 26 passed; open: ir, drc, slack; not applicable: frozen, antenna, rebuilt, faults, record

The shift and capture modes share their misses (the same ends, shift and capture
alike at each corner): the response ports' valid inputs to the load enables of
the head registers (187 ends from ``l1_rsp_valid`` and 118 from
``smp_rsp_valid`` at FF) and some of their data bits. Every other path in every
mode meets setup and hold.

=============================== ============== ==============
figure (sign-off)               r12            r15
=============================== ============== ==============
setup, every mode               met            met
hold, func SS / FF              +25 / +3.2 ps  +22.2 / +2.7 ps
hold, shift and capture SS      -93.9 ps       -21.1 ps (32)
hold, shift and capture FF      -82.9 ps       -25.5 ps (385)
clock latency and skew          \-             844 ps, 64.5 ps
port skew                       \-             20.3 ps
static drop VDD / VSS           30.96 / 11.70% 3.14 / 3.23%
power at the workload           526.9 mW       525.9 mW
cell area of the top            4,797 um2      4,700 um2
utilization of the top          \-             69.5%
M4.W.3 markers in the windows   493            683
mutants caught                  27 of 30       28 of 30, control 20 of 20
=============================== ============== ==============

The M4.W.3 markers are all via plates of the partition's SRAM grid (run r14);
on this GDS ``make drc-sram-pins`` finds none with the SRAM pins drawn, against
14,208 without. The two surviving mutants are those of run r12: the test enable
of a partition's descriptor clock gate held at 0, which matters only in the
scan modes that the bench does not run, and a credit counter case that no input
reaches.

The project's checks on the same layout: ``scan-clocks-top`` passes (16.1 ps),
``cell-shares`` passes (hold buffers 6.12% of the top's cell area, SLVT 2.20%),
``mbist-netlist`` passes (840 cycles), ``idle-power`` passes (9.43% at SS),
``flat-clock`` passes (481.0 ps and 54.6 ps), ``drc-sram-pins`` passes, and
``flat-timing`` meets the functional mode and misses hold in shift and capture
(-30.7 ps at FF on 2,227 ends, every worst path reported starting at an input
port). ``ir-scaled`` ran on the layout of commit e9f8282, whose grid is this
one, and passes (sum 1.98% and 2.12% against 3%).
