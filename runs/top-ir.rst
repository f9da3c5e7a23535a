IR drop of the top
==================

The sign-off's static drop at virus load (``signoff run signoff/sqm_top.toml --only grid,power,ir``,
``build/ir_base``) failed on run td10 of ``top-routing.rst``, with both rails fed only at their five
TopMetal2 taps. The specification's share for the top is 1.0% at virus power. The runs named ti change
only ``flow/top/power.tcl`` and rebuild the top from its power stage on td10's floorplan
(``make final-top`` and ``make gds-top``, 8 threads).

Cause
-----

The node files of the failing runs (``NET.current.csv`` and ``NET.voltage.csv``, in
``build/signoff/sqm_top/ir`` for VDD and ``build/ir_base/ir`` for VSS) showed two causes.

VSS had no TopMetal2 path into the west 600 um of the west block. Each tap has its VDD trunk 16 um west of
its center and its VSS trunk 16 um east, and a trunk cuts the other rail's straps. West of the VDD trunk
at W/6 the VSS straps therefore ended at x = 602 um without reaching any VSS trunk. All 10.2 mA of VSS
current that crossed x = 620 um flowed in Metal1 rails, and the cells there sat 17.4 mV off, against 10 to
11 mV over the rest of the die.

VDD reached the same area only through the north trunk at W/6, which took 48 mA at its tap. The 16 um
trunks carry most of a tap's current only for the first 200 to 300 um, so the rest went south in the
4 um TopMetal1 straps (27.5 mA in TopMetal1 against 11.3 mA in TopMetal2 across y = 2,000 um over the west
block). The drop grew from 7.5 to 9 mV beside the north taps to 13 mV at the block's west edge. By their
currents, the TopMetal2 straps added under 0.5 mV along that edge's rows.

Change
------

- Trunks are 48 um wide instead of 16. Each grows away from its partner, so the taps keep their places and
  their 16 um width. TopMetal2 stays under 63% density in every 200 um window, against the technology
  LEF's 70%.
- Where a trunk runs over the top's own cells (the pair at W/6), the straps it cuts are joined across it by
  8 um TopMetal1 bridges with TopVia2 arrays at both ends, on every second row (40 bridges, 20 a rail).
  Under a bridge the other rail's TopMetal1 straps are cut, and their via stacks are removed whole, metal
  patches included. Over the partitions TopMetal1 holds their supply pins, so no bridge is placed there.

Runs
----

======= ==================================================================================================
run     result
======= ==================================================================================================
ti1     the bridge vias overlapped the grid's own TopVia2 arrays, and the router found 1,264 markers there
ti2     bridge vias keep clear of the grid's vias. Removing stacks by their extent left parts of stacks
        cut off (grid check, 158 VDD and 154 VSS shapes), so the drop was not computed
ti3     stacks removed by their centers, but their Metal5 patches stayed cut off (146 and 142 shapes).
        Slack, electrical, routing and antenna passed, with +0.254 ns of setup and +0.054 ns of hold
ti4     patches removed as well, with a bridge on every row (79). Grid, power and drop pass, and setup
        and recovery fail at the slow corner
ti5     a bridge on every second row (40). Grid, power, drop, slack, electrical, routing and antenna pass
======= ==================================================================================================

Drop at virus power, static, each rail fed at its five taps:

======= ========== ========== ======== ======== ================================================
run     power (mW) VDD        VSS      worst    where
======= ========== ========== ======== ======== ================================================
td10    261.9      1.107%     1.452%   17.4 mV  VSS, west edge of the west block (16, 790)
ti4     261.2      0.869%     0.798%   10.4 mV  VDD, east strip (3,770, 976)
ti5     257.5      0.855%     0.797%   10.3 mV  VDD, east strip (3,721, 393)
======= ========== ========== ======== ======== ================================================

From ``build/ir_check`` (ti5)::

    PASS  ir           2 of 2 items passed, 467 s
    drop/VDD pass 0.85492 % (at most 1), 10.3 mV at antenna_u_partition_se_134 (3720.72, 393.12)
    drop/VSS pass 0.79725 % (at most 1), 9.57 mV at u_weight_solver.u_combine.held_words[11]$_DFF_PN0_
             (238.136, 222.717)

Bridges on every second row kept VSS where a bridge on every row had it. The worst point has moved to the
east strip on VDD. East of the VSS trunk at 5W/6 the VDD straps reach no VDD trunk either, and a bridge
there would lie over the east partitions' TopMetal1. That area draws little current, so it stands at
10.3 mV. The power figure differs between runs because the netlist does (repair buffers).

Timing and routing
------------------

The flow is deterministic here. A second run of ti4's stages from the same power database, in a scratch
folder, gave the same figures up to global routing. Yet the small difference between ti3 and ti4 (288
Metal5 patches) moved placement enough to change closure. On ti4 electrical, routing and antenna passed, and slack failed at the
slow corner in the func and bist modes::

    fail recovery/func/slow_1p08V_125C: -0.44158 ns (at least 0), u_core_reset_sync.released$_DFF_PN0_/Q
         to u_weight_solver.u_backsub.resolve_high_im[14]$_DFF_PN0_/RESET_B; 637 of 13426 endpoints miss
    fail setup/func/slow_1p08V_125C: -0.38181 ns (at least 0), u_covariance_accumulator.accumulate_phase[2]
         $_DFF_PN0_/Q to u_covariance_accumulator.g_lane[4].term[14]$_DFF_PN0_/D; 57 of 27828 endpoints miss

The core reset reaches the back-substitution's registers through a chain of about 50 buffers. Run ti5
bridges every second row only, which halves the TopMetal1 the bridges take from signals in the west block.
Its slow corner stood at -1.72 ns after the clock tree, -0.94 ns after global routing and +0.011 ns after
the routed ECO, so it closes with little margin, as td10 did. The sign-off on ti5
(``--only slack,electrical,routing,antenna``, ``build/ir_timing``)::

    PASS  antenna      1 of 1 items passed, 83 s
    PASS  electrical   28 of 28 items passed, 188 s
    PASS  slack        72 of 72 items passed, 190 s
    PASS  routing      6 of 6 items passed, 514 s
    figures: wire_length_um=5.1533e+06 period_ns=6.666 setup_slack_ns=0.057837 hold_slack_ns=0.055483

Setup slack is +0.058 ns at the slow corner, +1.20 ns at the typical and +1.64 ns at the fast one. Hold
slack is +0.206, +0.114 and +0.055 ns. Global routing left 25 gcell edges over their adjusted capacity (td10 had
13), and detailed routing is clean.

Still open is the thin setup margin at the slow corner, which small grid changes tip either way. VDD in the
east strip keeps 0.855%, just over the aim of about 0.85%. The kit's DRC deck has not been run on the wider
trunks and the bridges, though the router's check and the sign-off's routing check pass. The whole sign-off
has not been run on ti5.
