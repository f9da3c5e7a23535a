Sign-off of the partition
=========================

``signoff run signoff/sqm_partition.toml --record`` on the routed partition of commit 853f27b (three channels,
final DEF and GDS of the flow's 8_final stage).

First run
---------

The first whole run failed every check that reads the netlist written from the layout (rtl, structure,
equiv, crossings, power, ir, gatesim) and the parasitics check::

    ERROR equiv        0 of 1 items passed
            error run: yosys exited with 1: .../layout/final.v:126877: ERROR: Cannot add cell
            `\g_channel[0].u_history_queue.u_sram.u_macro_clock' because a signal with the same name was
            already created
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 3 of 40065 loaded nets have no or partial parasitics (unrouted or open?):
            g_channel\[0\].u_history_queue.u_sram.u_macro_clock, ...

The clock buffer that the flow places beside each SRAM's clock pins and its output net had the same name, so
the written netlist declared the name twice. The buffer is now named ``<SRAM>_clock_buffer``. The other 20
checks passed in that run, DRC and LVS among them.

Second run
----------

::

    PASS  slack        63 of 63 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 26 pin shapes on TopMetal1; VSS over its 26 pin
            shapes on TopMetal1
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 41 of 24678 compare points rest on 20000 random cycles
            (g_channel[0].u_tracking_channel.u_carrier_nco.product[10], ...)
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    SIGNOFF PASS sqm_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

================================ ============ ============
figure                           first run    second run
================================ ============ ============
checks failed                    8            0
setup slack, slow corner         +0.390 ns    +0.390 ns
hold slack, fast corner          +0.088 ns    +0.088 ns
power at virus load              not run      38.75 mW
static IR drop, worst rail       not run      0.035% (0.42 mV)
utilization of the core          66.3%        66.3%
================================ ============ ============

The partition's own drop is small because it is fed over all of its TopMetal1 straps. Its share of the drop
limit is 0.6% at virus power, and the drop from the top's taps down to these straps is judged at the top.
The figures are in ``runs/signoff.csv``.
