Sign-off of the top
===================

``signoff run signoff/sqm_top.toml --record`` on the routed top with its four partition instances. The
partition's own run (``signoff-partition.rst``) passed on the same GDS and RTL, so the check ``levels`` passes.

First run
---------

On the layout of run td10 (commit 853f27b) 24 checks passed, DRC and LVS among them. Six failed::

    FAIL  structure    fail unread_input: htrans[0]
    FAIL  grid         fail connected/VSS: 4 pins and shapes are cut off: TopMetal1 (1254.480um, 2369.780um) ...
    FAIL  crossings    fail unlisted/func: 254 crossings with no [[crossing]] entry
    FAIL  equiv        fail macros: 16 of 1508 macro inputs differ from the synthesised netlist:
                       u_partition_sw/scan_in[0], ...
    FAIL  ir           fail drop/VDD: 1.0913 % (at most 1), 13.1 mV at clkbuf_0_clk (16.08, 854.787)
                       error drop/VSS: VSS is not in one piece; see the check grid

- ``htrans[0]`` is unread by design, since a slave answers BUSY as IDLE, and is listed with that reason.
- The supply trunks had taken the only vias of four VSS TopMetal1 pieces; the power stage now deletes such
  pieces.
- Every crossing goes through the register bridge's handshake, a two-flop synchronizer, a reset synchronizer
  or the TAP's own reset; each scheme is listed with its reason.
- The top's scan segments drove the west partitions' scan inputs, which the RTL drives from the pins. Each
  chain now runs through its row's partitions first and ends in the top's segment. A first attempt left the
  east partitions' output nets with the port's name, which gave each scan port two drivers (structure); those
  nets are renamed.
- The drop is recorded in ``top-ir.rst``: wider trunks and TopMetal1 bridges brought it to 0.855% (VDD) and
  0.797% (VSS).

Second run
----------

On the layout of run ti5 (commit 510ad1f)::

    PASS  slack        72 of 72 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2; VSS over its 5 pin
            shapes on TopMetal2
    PASS  lvs          11 of 11 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/Slt.c.TM2: 10 of 'Max. TopMetal2 width without requiring a slit = 30.00' at
            (604.08, 1192.59) in sqm_top, (668.08, 1192.59) in sqm_top, (1240.16, 1192.59) in sqm_top and 7 more
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF FAIL sqm_top (not signed off): 29 passed; failed: drc

The 48 um trunks of the IR fix are wider than TopMetal2 may be without slits. The router's own check does not
carry this rule, so it was first seen here. Each trunk is to be drawn as two straps of at most 30 um with the
layer's spacing between them. That change was not made or run in this pass, and the item stands in
``signoff/pending``.

======================== ============= =============
figure                   first run     second run
======================== ============= =============
checks failed            6             1 (drc)
setup, slow corner       +0.293 ns     +0.058 ns
hold, fast corner        +0.058 ns     +0.055 ns
power at virus load      257.1 mW      257.5 mW
static drop, VDD         1.091%        0.855%
static drop, VSS         not computed  0.797%
DRC markers              0             10 (Slt.c.TM2)
clock latency, skew      2.557, 0.293  3.027, 0.351 ns
======================== ============= =============

Of the 257.5 mW, 155.0 mW are the four partitions at 38.75 mW each, from the partition's own run.
