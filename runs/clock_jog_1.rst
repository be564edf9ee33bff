Clock trunk jog at the top
==========================

A clean ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of ebd5c88 (run ``signoff_clean_4``) gave SIGNOFF
PASS at both levels, and then failed the top's clock layer rule, one of the three manufacturability rules::

    SIGNOFF PASS dfe_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    violation: clknet_0__00986_ Metal3 (2336.060 651.740) (2337.220 651.940)
    violation: clknet_0__00986_ Metal3 (2148.860 440.060) (2149.540 440.260)
    clock layer violations: 2

Every other project check of both levels passed. The layout differs from release 1.1's only through the
sample counter correction, which moved the top's placement.

Cause
-----

Both segments are jogs from a clock buffer's input pin (``clkbuf_3_2__f__00986_/A`` and
``clkbuf_3_1__f__00986_/A``) to the trunk's Via3 on the next Metal4 track. The route stage's stacking plans a
via stack on the pin's free track and takes it back when a rule violation lies near. On the route stage's
database the plan for ``clkbuf_3_1__f__00986_/A`` gave one violation::

    violation type: Short
        srcs: net:clknet_0__00986_ net:clknet_0__00970_
        bbox = (2148.8600, 440.0150) - (2149.0600, 440.3050) on Layer Metal4

Another trunk, ``clknet_0__00970_``, runs on Metal4 over the pin on its only stack track. The stacking's last
three passes took the stack back each time and tried the pin 5 nm higher. A test with 30 passes on the same
database gave the same result in every pass. The other pin had no plan at all. The route and ECO stages then
finished, and only the rule found the jogs.

Fix
---

The top's ECO stage (71f6803) now ends with a step that finds every trunk pin still reached by a Metal2 or
Metal3 wire, moves its cell to the nearest free place within 12 sites where the pin has a stack track clear of
other nets' Metal4 and of every cell's padding, routes the cell's nets again and stacks the trunks again, for
up to three rounds. Run on the ECO database of ``signoff_clean_4`` with the step's procedures::

    clock access: round 1, 2 trunk pins jog below Metal4: clkbuf_3_1__f__00986_/A, clkbuf_3_2__f__00986_/A
    clock access: no free place for clkbuf_3_1__f__00986_ within 12 sites
    clock access: clkbuf_3_2__f__00986_ moved by 4 sites
    clock access: pass 1 put 1 trunk pins on via stacks in 1 nets
    clock access: round 2, 0 trunk pins jog below Metal4:

Routing the trunk again around the moved cell also cleared the first pin. On the resulting layout the clock
layer rule counted 0 and the padding rule 0, the router's check found no violation, and ``check_placement``
passed. Timing was not read on that test layout. The whole flow with this step is run in the next clean
build.

Second step
-----------

In the clean build of 51825d9 the step ran inside the ECO stage and left one pin::

    clock access: round 1, 2 trunk pins jog below Metal4: clkbuf_3_1__f__00986_/A, clkbuf_3_2__f__00986_/A
    clock access: no free place for clkbuf_3_1__f__00986_ within 12 sites
    clock access: clkbuf_3_2__f__00986_ moved by 4 sites
    clock access: round 2, 1 trunk pins jog below Metal4: clkbuf_3_1__f__00986_/A
    eco: 1 trunk pins still jog below Metal4, which the clock layer rule counts

The rerouting after the move had cleared the first pin in the test on a reloaded database, and did not inside
the stage. That run was stopped in the top's sign-off, since the rule would fail again. The step now first
routes again, under a Metal4 obstruction over the pin, the nets that hold Metal4 on each jogging pin's
nearest free stack track, and stacks the trunks. It moves cells only for the pins left, and clears once more
after that (54ecb9d). On the ECO databases of both builds::

    ebd5c88:  clkbuf_3_1__f__00986_/A on track 2148.96: clknet_0__00970_ routed again
              clkbuf_3_2__f__00986_/A on track 2336.16: clknet_0__00990_ routed again
              clock access: clkbuf_3_2__f__00986_ moved by 4 sites
              eco: 0 trunk pins jog below Metal4
    51825d9:  clkbuf_3_1__f__00986_/A on track 2148.96: clknet_0__00970_ routed again
              eco: 0 trunk pins jog below Metal4

The clock layer rule counted 0 on both, and the router found no violation. These were tests on saved
databases. The stage itself runs the step in the next clean build.
