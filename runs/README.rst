Runs
====

``runs.csv`` holds one line for each run of the flow that decided something. Slack is the slow corner's
(1.08 V, 125 C) with 5% derates, from the flow's own timer on estimated wires: ideal clocks up to placement,
the built tree after. Hold before the clock tree is against ideal clocks and is repaired with the tree.
Utilization is the floorplan check's figure: cells and SRAMs over the partition's core, or over the top's own
placeable area (the die less the partitions and their 20 um halos). The columns overflow and drc are empty
where the run did not reach global or detailed routing.

The top-level runs named t rest on a local copy of ``rtl/solver_backsub.sv`` in which the always_ff writes
rows 0 to 6 of the weights only, because the file as committed then drove row 7 twice and synthesis stopped;
that copy was never part of the repository. After the fix (commit 81efd96) the runs named p3r and tr build
both levels from the repository's RTL, the partition sized together with the top.

From the runs named p3d and td on, every stage is repaired and timed at both corners: slow with the wire
capacitance 12% over the platform's values, and fast (1.32 V, -40 C) with it 12% under. Routed stages are timed
on extracted parasitics. The hold column then gives the worse of the two corners, overflow counts the gcell
edges over their adjusted capacity after global routing (from commit 90710dd, those of the route after repair,
from which detailed routing goes on; before it, those of the stage's last congestion report, which could repeat
the first route's edges where the route after repair left none), and drc the markers of the router's own check
on the routed database. The figures of a stage stand in ``build/LEVEL/reports/STAGE.metrics``.

Records
-------

=============================== ===========================================================================
record                          decided
=============================== ===========================================================================
partition-first-synthesis.rst   the cells and flip-flops by unit, at six channels and at three
partition-placement.rst         the reset budget of the partition and setup repair at placement
top-placement.rst               fences for the west block and east strip, the reset split, and what remains
partition-routing.rst           the partition to GDS: Metal2's share at global routing, antennas, the abstract
top-routing.rst                 the top to GDS: the abstract's pins, the reset split, fences for the tree and
                                for repair's buffers, global routing adjustments
equivalence.rst                 each level's newest layout proved equal to the RTL
netlist-scan-shift.rst          every scan chain shifted on the netlists, with its length
netlist-mbist.rst               the memory test through the TAP on the netlists, clean and with stuck bits
netlist-x-check.rst             no control output unknown after reset, on RTL and netlists
mutants.rst                     the mutant draws, the tests added for survivors, and the survivors left
signoff-partition.rst           the partition's sign-off, failed on a netlist name clash, then passed
levels-checks.rst               flat timing, IR maps and the targets that the sign-off does not measure
top-ir.rst                      the top's supply trunks and bridges, from 1.45% of drop to 0.86%
netlist-tap.rst                 the TAP's instructions on the final netlists after trst_n and a TMS reset
virus-activity.rst              the virus window's toggle rate and register activity at each level
long-stall.rst                  the design review's 5 ms backpressure stall, run outside the bench
utilization.rst                 the cells that each layout stage adds, and the cores sized from the routed area
top-closure.rst                 the top's reset tree, worst paths and hold cells, to +0.184 ns of setup
top-ir-virus.rst                the top's grid at full virus load, from 1.19% of drop to 0.92%
signoff-release.rst             both levels' sign-off from a clean checkout, the release runs
mode-paths.rst                  the worst paths of each mode at both levels and their classes
test-loads.rst                  scan shift and the memory test as loads, their drop, and the taps fed on
                                every strap
sqm24-first-pass.rst            SQM-24 at its planned size through sign-off, the variant's settings in CI
sqm24-release.rst               SQM-24 release 2.0: the outline, the top's placement and grid, the views
                                against the sign-off, the release runs
=============================== ===========================================================================
