Flat reference for the test-mode port budgets
=============================================

Flat timing on the layout of run r19 missed hold in shift and capture at FF by
-11.8 ps on 242 and 244 ends, all at the top's input port registers, while the
top's own sign-off met the same paths by +0.4 ps. Both count the port budgets of
``scan_clk0`` from the register nearest the mean arrival of the clock's
registers. At the top these are the top's 5,166 registers. In flat timing they
are all 15,770, two thirds of them inside the two partitions on ``scan_clk0``,
and the chosen register (``u_partition6/u_send.u_gather.read_data[39]``) arrives
about 12 ps earlier at FF:

::

    Startpoint: reg_addr[5] (input port clocked by scan_clk0)
    Endpoint: u_reg_port.access_address[5]$_DFF_P_
                          480.9  480.9   clock network delay (propagated)
                          590.9  590.9   clock network delay (propagated)
                                 -11.8   slack (VIOLATED)

The reference is read with the early derate and the register with the late one,
and no pessimism is removed between them, so 5% OCV on the 540 ps test-mode
insertion weighs in full. The scan legs are matched so that the test modes keep
the functional skew between the partitions' pins and the top's registers,
which the 20 ps capture match needs.

Fix
---

The ECO stage gained ``ECO_PORT_HOLD_EXTRA``. In the shift and capture sessions
the chosen inputs take a minimum input delay of -15 ps against the top's
reference, so that the repair pads them for the flat reference too. Three sets
of inputs were tried on the working tree, each through the whole ECO stage:

A. Register, sampler and L1 response inputs. The first capture session padded
   the L1 port paths with delay cells whose delay at SS is about three times
   that at FF (``hold27268``, an HB4, 137.0 ps at SS), and functional setup
   then missed:

   ::

       eco func, before repair: slow corner, at flops, partition pins and ports setup worst -32.9 ps
       eco func: 124 hold buffers on paths that miss setup taken out

   The second round holds the nets of paths near functional setup, so those
   ends kept no padding and test-mode hold at the top was left at -47.7 ps at
   FF (TNS -1,670 ps). The stage does not stop on a hold miss, only on a setup
   miss, so this layout was written out. Rejected.

B. Register and sampler inputs. Sign-off's slack and electrical checks passed
   (54 of 54, hold +0.43 ps), and flat hold at FF rose to -7.5 ps on 100 ends in
   capture and 99 in shift, at the L1 port registers and, in capture, at
   ``u_reg_reset_sync.meta`` from ``reg_rst_n``. The sampler's padding cost
   functional setup. On the sign-off netlist and extraction, the top's worst
   functional setup at SS moved from the EU inputs (+21.3 ps,
   ``u_partition2/eu_sb_query_valid``) to the sampler port
   (``u_response_router.u_sampler_port.port_data[135]``, +13.0 ps). The
   requirements allow no shift hold fix that costs functional setup margin, so
   this set was dropped too.

C. Register inputs, and in capture the two resets (commit 7b4f05d). Their
   functional paths keep over 600 ps of setup (``reg_*`` 4.5 ns in the register
   clock's 10 ns, the resets' 1 ns bound 665 ps). The response ports stay as
   in run r19. The figures of this set are those of run r22, the clean
   ``make signoff`` of that commit.

================================= ============== ============== =============
figure                            r19            trial A        trial B
================================= ============== ============== =============
flat hold, capture FF             -11.8 ps (244) not run        -7.5 ps (100)
flat hold, shift FF               -11.8 ps (242) not run        -7.5 ps (99)
top hold, test modes FF (ECO)     not read       -47.7 ps       +3.1 ps
top hold, sign-off                +0.4 ps        not run        +0.43 ps
top functional setup at flops,    +21.8 ps       +0.3 ps        +7.7 ps
SS (ECO extraction)
hold buffers, top (ECO)           5.89%          6.17%          6.07%
================================= ============== ============== =============

What is left
------------

The response port registers take their inputs straight from the ports, so a
test-mode hold fix there can only add delay to a functional setup path. The L1
port registers see ``core_clk`` about 64 ps before the mean at SS in func
(413.5 ps against 477.7 ps), which leaves them 31.9 ps of setup before any
padding, and the sampler's 47 ps. Closing their flat hold without that cost
needs their test-mode clock earlier than their functional one, or a shorter
test-mode insertion, neither of which the ECO stage can make. Moving all the
top's registers earlier in the test modes (fewer trims on the core clock's scan
leg) would shift the cost to the top's paths into the partitions, and to the
EU inputs whose +21.3 ps is the top's worst functional setup. Neither was
tried.

Not run: flat timing in trial A, flat timing at SS and in func for trial B, and
the top's other sign-off checks on either trial.
