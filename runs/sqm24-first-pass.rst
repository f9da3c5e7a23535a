SQM-24 first pass
=================

The derivative was built at its planned size from the first synthesis on: six channels in each partition, 28
SRAMs, ``make gds-partition views-partition gds-top VARIANT=sqm24 THREADS=8``. The runs are the lines named d1
and d2 in ``runs.csv``. The RTL is that of commit 3eaaea8 throughout.

First synthesis
---------------

========================= ============================== ==============================
figure                    partition                      top's own logic
========================= ============================== ==============================
cells                     59,067                         65,048
flip-flops                14,677                         13,432
cell area                 1,143,589 µm²                  1,160,041 µm²
sign-off's bound          70,500 (1.5 × 47,000)          96,000 (1.5 × 64,000)
========================= ============================== ==============================

The plan's figures, from a synthesis of an earlier RTL at six channels, are 58,904 cells and 14,527 flip-flops
for the partition. The six channels hold about 8,800 cells each, the record packer 2,133, the dump chain
1,804 and the configuration node 1,802 (``build/sqm24_partition/reports/synth_units.txt``). The top's own logic
differs from the base's only in the ``CHANNELS`` register's constant, and its count moved from 64,081 to 65,048.

Outline
-------

The sizes follow from the first synthesis with the base's growth factors and targets. At 402 rows of
partition core (run d1) the routed partition filled 60.8% of its core and the top's routed cells 60.3% of its
own area, over the top's target of 57% to 60%. Two more rows (run d2) widen the die at 1.6:1 by 24 µm, and the
west block with it.

=============================== ================ ================
figure                          d1 (402 rows)    d2 (404 rows)
=============================== ================ ================
partition core                  1,959.84 ×       1,950.24 ×
                                1,519.56 µm      1,527.12 µm
top die                         4,989.60 ×       5,014.08 ×
                                3,118.50 µm      3,133.62 µm
partition, routed               60.8%            60.5%
top's own area, routed          60.3%            57.9%
=============================== ================ ================

Grid
----

The first top of d1 had its west trunk at 0.12 W = 598.75 µm, and the trunk's edges, and the bridges across
it, fell off the 5 nm manufacturing grid. Detailed routing then left 9,980 ``Off Grid`` markers, all on
TopMetal1 supply shapes at x = 454.752 µm. The trunk centers are now rounded to 10 nm, which leaves every
center of release 1.1 where it was.

Before that, the grid's estimate on placed tops (``scripts/grid/estimate.tcl``) chose the taps. The first
estimate gave VDD in the east column a drop of over 1 V: the analysis joins a tap to its trunk only where a
node of the trunk falls inside the pin, the trunk's nodes lie every 10 µm from 5 µm on, and on the derivative's
die no node fell inside the 2 µm north pins, so only the south taps fed the solve. Pins of 12 µm put a node in
every tap. The layouts compared are in the specification's Grid budget; the one built puts the west trunk at
0.12 W and taps the east column's trunk on both edges, for 10.4 mV (VDD) and 11.6 mV (VSS) at virus load by the
estimate, against 10.9 mV and 13.0 mV that the same estimate gives release 1.1.

Timing
------

At placement the top's only path beyond 5% of the period is the nulled stream from the combiner in the west
block to the east output register, across the 5 mm die: -0.506 ns, through a chain of small buffers with 1 ns
slews. From the clock tree on the repairs size it, and on the final layout it has +0.63 ns at the slow corner
(``report_checks -to m_axis_nulled_tdata*/D`` on the final database with its parasitics), and the partitions'
``nulled_in`` inputs +1.70 ns. The dump chain, the east merge and the configuration chain are not among the
ten worst paths of either level. No RTL change was made.

=============== ================ ================ ================ ==============
level           placed WNS       global route     final WNS        final hold
=============== ================ ================ ================ ==============
partition       +0.345 ns        +0.147 ns        +0.455 ns        +0.092 ns
top             -0.506 ns        +0.038 ns        +0.061 ns        +0.051 ns
=============== ================ ================ ================ ==============

Global routing left no overflow in the partition and 13 gcell edges over capacity at the top. Detailed routing
of both levels ended with no marker.

Sign-off and checks
-------------------

``signoff run signoff/sqm24_partition.toml --record`` gave SIGNOFF PASS with 28 checks, and the top's run 30
checks (31.6 minutes). A first partition run without ``--record`` failed on the record alone, since
``runs/signoff.csv`` had no row for the level yet.

========================== ============================== ==============================
figure                     partition                      top
========================== ============================== ==============================
setup, func and bist, slow +0.482 ns                      +0.162 ns
setup, shift, slow         +13.850 ns                     +8.499 ns
hold, fast                 +0.088 ns                      +0.049 ns
power at virus load        92.98 mW                       480.7 mW
drop at virus load         0.114% / 0.109%                0.773% / 0.804%
mutants, all and control   29 of 30, 17 of 20             27 of 30, 17 of 20
DRC, LVS                   0, clean                       0, clean
========================== ============================== ==============================

After the runs, ``make levels``, ``make load-figures-mbist`` and ``make load-figures-shift`` with
``VARIANT=sqm24`` gave the flat timing across the levels (+0.162 ns and +0.049 ns, 379,920 instances), the drop
at each load with the summed drop and tap currents (specification, First analysis), and every level target
passed. ``make equivalence VARIANT=sqm24`` proved both layouts equal to the RTL, and ``make netlist-sim
VARIANT=sqm24`` passed the scan shift, chain domain, memory test, TAP and four-state runs. ``make ci-derivative
VARIANT=sqm24`` in an empty build folder passed in 24.6 minutes on 4 threads beside other runs. The full ``make
ci`` was not run on a clean checkout in this pass.

Continuous integration and a clean checkout
-------------------------------------------

The first CI run with the derivative in it failed at the derivative's gate: its top read -0.370 ns of setup and
6 overflowed gcell edges at global routing, where ``make ci-derivative VARIANT=sqm24`` alone had given +0.078 ns
and 1. The partitions of both runs were equal, figure for figure. The make of the base exports the top's supply
trunks and tap depth, and the derivative's make, which ``make ci`` calls, kept them, since they were assigned
with ``?=``. The derivative's top built here with the base's trunks in the environment gave the same -0.370 ns and
6 edges, and every stage's DEF of the derivative's top built twice at 4 threads was equal byte for byte, so the
flow itself repeats. Commit fd6da47 assigns each variant's settings in the Makefile, and ``make
test-variant-settings`` in ``make ci`` fails on the old assignments.

``make ci`` on a clean clone of fd6da47 with an empty build folder and an empty HOME then passed in 56.8 minutes on
4 threads, beside other runs. The derivative's top gave +0.078 ns and 1 edge at global routing, and the mutant
draws are those of ``runs/mutants.rst``. After the memory test with stuck bits, ``make ci`` on a clean clone of
f7277bd passed in 66.7 minutes beside other runs, with the same figures at the derivative's gate and the draws
at 28 of 30 (top) and 29 of 30 (partition), 17 of 20 in control logic at both levels.

A clean checkout of 4895184 ran ``make signoff VARIANT=sqm24 THREADS=8`` in 135 minutes beside other runs. Both
final DEFs equal those of the first pass byte for byte (partition 1b9a8d01a9d5…, top 1c8ff3c2f583…), both levels
gave SIGNOFF PASS (28 and 30 checks) with the same figures (setup +0.482 and +0.162 ns, hold +0.088 and
+0.049 ns, 92.98 and 480.73 mW, 0.114% and 0.804% of drop), and the netlist simulations, flat timing, level
targets, tap currents and the shift run's fill (4,651 flip-flops against 5,000 cycles) passed after them. Its
testbench had the first version of the memory test with stuck bits, under which the top's draw was 27 of 30.

``make handoff read-back-handoff VARIANT=sqm24`` at 50961a6 built the derivative's views from the first-pass
layouts and passed every read-back check, and ``make test-handoff VARIANT=sqm24`` got exactly its expected
failures (``doc/integration.rst``, Views of SQM-24).

The sign-off's study of the top's shift load was run again with sign-off 1.6d on the first-pass layout: it gave
221.79 mW with 0.405% of the top's registers switching a cycle, as before, so the project's own grid analysis
still stands in for it.
