Scan enable slew
================

Run r18's electrical check failed at the top in every mode:

::

    FAIL  electrical   10 of 19 items passed, 809 s
            fail slew/func/SS: 4 pins over; worst u_response_router.u_sampler_port.u_port_gate.u_icg/SE
                 0.4368 ns (at most 0.32), u_response_router.u_sampler_port.u_skid_gate.u_icg/SE 0.3955 ns

The four pins lie on the ``scan_mode`` tree, which now also reaches the
response ports' new gates at the west end of the spine (``rebuffer6795/A``,
``u_response_clock_gate.u_icg/SE`` at 0.323 ns). Every mode holds
``scan_mode`` and ``scan_en`` constant, so no ECO session times their nets,
and the repairs leave them as the clock tree stage buffered them, while
sign-off limits the slew at every pin.

The ECO stage gained a last session (commit 81a1c8d). It lifts the case analysis
on both ports, holds every other net, and repairs slew and load on the 376 nets
of their buffer trees:

::

    eco slew: 376 nets of the scan enables, pins over the slew limit 5 before and 0 after

On the layout built with it (``make final-top THREADS=6`` in the working tree
at commit 81a1c8d), ``signoff run signoff/sgw.toml --only electrical,slack``
passes both:

::

    PASS  electrical   19 of 19 items passed, 634 s
    PASS  slack        54 of 54 items passed, 635 s
    figures: period_ns=1 setup_slack_ns=0 hold_slack_ns=0.000425

=========================== =========================== ==================
figure (sign-off)           r18 (commit 1645de4)        r19 (commit 81a1c8d)
=========================== =========================== ==================
pins over the slew limit    4 at SS, 1 at TT and FF     0
hold, every mode            +0.1 ps (shift, capture FF) +0.4 ps
top cells (flow)            37,809                      38,093
=========================== =========================== ==================

Not run on this layout: the top's other sign-off checks and the project's
scripts, except flat timing, whose result is in the README.
