Checks across the levels
========================

The sign-off judges each level alone, and the top times each partition by its Liberty view. Three scripts of
``scripts/levels`` (make include ``scripts/levels/levels.mk``) cover what lies between the levels. Each reads
the sign-off's folder of both levels, by default ``build/signoff/sqm_top`` and ``build/signoff/sqm_partition``.

``make flat-timing``
   OpenSTA reads each level's ``layout/final.v``, links ``sqm_top`` with its four ``sqm_partition``
   instances, and reads the top's ``parasitics/CORNER.spef`` and the partition's once for each instance with
   ``-path``. Each mode's committed constraints are sourced as the sign-off sources them, with propagated
   clocks, 5% derates and the port budgets counted from the top's own registers. Setup and hold are reported
   for each mode at the slow corner (1.08 V, 125 C) and the fast one (1.32 V, -40 C, the SRAM at -55 C).
``make ir-maps``
   draws each rail's static drop at virus load from the sign-off's ``ir/NET.voltage.csv`` into
   ``doc/images/LEVEL_ir_NET.png``.
``make check-levels``
   holds the final layouts to the utilization, channel and outline targets, compares the clock arrival at
   each partition's registers with the top's, and adds the drops of the two levels at 1.25 times virus power.

A miss fails unless ``signoff/pending`` lists it under a key without a colon (``flat/setup/func/slow``,
``levels/utilization/sqm_top``, ``levels/ir/VDD/u_partition_ne`` and so on). ``make test-levels`` runs each
script on its bad input in ``tests/cases`` (``flat_timing``, ``ir_map``, ``check_levels``).

Inputs
------

``make levels`` ran on the whole sign-off runs of both levels, on ``build/sqm_partition/final.def`` and
``build/sqm_top/final.def``:

========= ================== ============ ==========================================
level     final DEF, SHA-256 verdict      failed checks
========= ================== ============ ==========================================
partition ``2fd1691fe024``   SIGNOFF PASS
top       ``050f5a52dcda``   SIGNOFF FAIL equiv, rtl, structure, crossings, grid, ir
========= ================== ============ ==========================================

Partial runs of the sign-off on an earlier top DEF (``19e106a0b7f9``, ``--only placement,parasitics`` and
``--only placement,power,ir``, ``--out build/levels/signoff/...``) gave the same figures to the last digit.

Flat timing
-----------

Six sessions, one a mode and corner, 241,541 instances, four at a time, six minutes in all and about 2 GB each.

====== ====== ========== ========== ========= =========
mode   corner setup WNS  setup TNS  hold WNS  hold TNS
====== ====== ========== ========== ========= =========
func   slow   +0.293 ns  0          +0.213 ns 0
func   fast   +1.742 ns  0          +0.058 ns 0
shift  slow   +8.335 ns  0          +0.213 ns 0
shift  fast   +8.992 ns  0          +0.058 ns 0
bist   slow   +0.293 ns  0          +0.213 ns 0
bist   fast   +1.742 ns  0          +0.058 ns 0
====== ====== ========== ========== ========= =========

Every worst path lies inside the top. The worst path inside a partition has +0.390 ns of setup slack at the
slow corner, as in the partition's own run. Paths that cross a partition's boundary keep more, in every mode:

===== ====== ======================================================== =========
check corner worst path across a boundary                             slack
===== ====== ======================================================== =========
setup slow   reset register into ``u_partition_se`` (recovery)        +1.255 ns
hold  slow   ``u_partition_sw`` nulled sample into ``u_partition_se`` +0.834 ns
setup fast   reset register into ``u_partition_se`` (recovery)        +4.511 ns
hold  fast   ``u_partition_sw`` nulled sample into ``u_partition_se`` +0.239 ns
===== ====== ======================================================== =========

As a check of the script's conventions, the partition alone gave the sign-off's own slack to the picosecond
(+0.398 ns setup and +0.226 ns hold at the slow corner, +1.690 ns and +0.086 ns at the fast one, on an earlier
DEF of the partition).

An earlier session on the top's global-routed netlist, without the top's parasitics, showed why the port
budgets need the top's own registers. Counted over every register, the mean clock arrival moved by the
partitions' own tree (their registers about 1.5 ns later than the top's there), and the output ports missed
hold by 0.87 ns. The script leaves the partitions' registers out of that mean while the constraints are read.

Clock arrival across the levels
-------------------------------

Mean arrival at the registers' clock pins, the same in all three modes, against at most 0.5 ns apart
(3% of the period or 0.5 ns, the sign-off's bar for port registers in a level with macros):

=============== ========= ========= =========== ===========
level           registers slow mean fast mean   apart, slow
=============== ========= ========= =========== ===========
top             13,248    2.557 ns  1.078 ns
u_partition_nw  8,002     2.538 ns  1.099 ns    -0.020 ns
u_partition_ne  8,002     2.685 ns  1.174 ns    +0.127 ns
u_partition_sw  8,002     2.510 ns  1.080 ns    -0.047 ns
u_partition_se  8,002     2.685 ns  1.174 ns    +0.128 ns
=============== ========= ========= =========== ===========

Targets
-------

======================= ============================================ ======================= =========
target                  measured                                     required                result
======================= ============================================ ======================= =========
partition utilization   66.3% (cells and SRAMs over the core)        62% within 3 points     fail
top utilization         64.4% (over 2.686 mm2, the core less         60% within 3 points     fail
                        partitions, 20 um halos and channels)
channels                39.8, 37.8, 37.8 and 39.8 um                 at most 40 um           pass
outline                 3,816.48 x 2,385.18 um, 1.600:1              1.6:1 within 0.1        pass
clock across levels     0.128 ns at most                             at most 0.5 ns          pass
======================= ============================================ ======================= =========

Both utilizations are those of the final layouts. The floorplan check measured 62.5% and 60.8% on the placed
layouts of the same builds, so the clock trees, hold buffers and repair added about 4 points at each level.

IR drop at 1.25 times virus power
---------------------------------

The top's run counts each partition with the 38.75 mW of its own run, 257.07 mW in all. Each partition's total
is 1.25 times the top's drop at its supply pins plus the partition's own worst drop:

=============== ============ ============== =========== ======
VDD             top          partition      total       limit
=============== ============ ============== =========== ======
u_partition_nw  0.853%       0.033%         1.108%      2%
u_partition_ne  0.865%       0.033%         1.122%      2%
u_partition_sw  0.887%       0.033%         1.150%      2%
u_partition_se  1.032%       0.033%         1.331%      2%
top alone       1.091%                      1.364%      2%
=============== ============ ============== =========== ======

Every VDD total passes, but the top's own 1.091% at virus power exceeds its share of 1.0%, which the sign-off
fails (13.1 mV at ``clkbuf_0_clk``, the clock root on the west edge). The top's VSS could not be judged: the
sign-off found VSS not in one piece, so the VSS totals and the top's VSS map are missing. The maps in
``doc/images`` are ``sqm_partition_ir_VDD.png`` and ``sqm_partition_ir_VSS.png`` (0.392 mV and 0.418 mV worst)
and ``sqm_top_ir_VDD.png`` (13.1 mV worst, the drop reaching 1.03% at the pins of ``u_partition_se``).

Bad inputs
----------

``make test-levels`` passed. Each script failed on its case as it must:

- ``flat_timing``: a top of two small blocks whose own clock tree lags the top. Setup failed at the slow corner
  on the buffered path from the top into ``u_block_east`` (-0.137 ns), and the hold misses stood as open items
  of the case's pending list. A run that names parasitics that no level has failed as unable to run.
- ``ir_map``: a voltage file with a value cut short failed as an unparsed line, and the other rail was drawn.
- ``check_levels``: 60 um channels, a block whose registers lag the top's by 0.8 ns, and 1.2% of top drop at one
  block failed, and the block's listed utilization stood open.

Not checked
-----------

The top's VSS, as above. The drop at a partition is the top's voltage at the one node that the solver reports for
each of its supply pins. The insertion delay is reported but has no target. The flat timing uses the top's
constraints alone, so a partition's inside is held to the top's clocks and not to the partition's own port
budgets, which its own run judges.

Second run
----------

``make levels`` on the second whole sign-off of the top (layout of commit 510ad1f) and the partition's passing
run: flat timing passed in every mode and corner (setup +0.058 ns at the slow corner and hold +0.056 ns at the
fast corner, func and bist, 240,916 instances), the maps of both rails of both levels were drawn, and the
summed drop at 1.25 times virus power is at most 1.104% (VDD, through ``u_partition_se``) and 0.997% (VSS, the
top's own worst pin), against 2%. Channels, outline and clock arrival passed as before. Utilization stays open
at 66.3% (partition) and 64.7% (top) on the routed layouts.

Variants
--------

The targets take the Makefile's ``VARIANT``, so the level names, views, sign-off folders and constraints are
those of ``sqm`` (the base) or ``sqm24`` (SQM-24). The base keeps ``build/levels``, ``build/loads`` and
``build/handoff``, and the derivative writes ``build/levels_sqm24``, ``build/loads_sqm24`` and
``build/handoff_sqm24``. The taps, die, SRAMs and each partition's power come from the layouts and the sign-off's
reports. Two settings in ``scripts/levels/levels.mk`` belong to each variant: the partition instances, which the
flat timing holds to the top's netlist and the targets to its DEF, and the strap bound, which rests on the
geometry of the variant's grids. A variant without a strap bound fails the summed drop as unable to run
(``make test-check-levels`` shows it).

After the change the base's checks ran again on its existing sign-off folders, into a scratch folder so that
the records above stay as they are:

.. code-block:: text

   make levels LEVELS_WORK=build/helper_levels/base/levels LEVELS_IMAGES=build/helper_levels/base/images
   make test-levels LEVELS_WORK=build/helper_levels/base/levels ACTIVITY_WORK=build/helper_levels/base/activity

Both passed. ``flat.txt`` and ``taps.json`` are byte for byte those of ``build/levels``, ``targets.txt`` differs
only in the folder that names each run, and the four maps are byte for byte those in ``doc/images``. The
figures are those of release 1.1: flat setup +0.352 ns and hold +0.048 ns, 237,830 instances, utilization 60.6%
and 58.5%, channels at most 39.8 µm, and a summed drop of at most 0.853% in ``u_partition_sw`` (VSS) and 1.035%
at the top's own worst pin, against 2%.

SQM-24
------

The derivative's whole sign-off runs were not done when the checks ran, so partial runs of the command stood in,
on the final DEFs ``1b9a8d01a9d5`` (partition) and ``1c8ff3c2f583`` (top). The top's run counts each partition at
the partition's own power, so its power and drop are estimates, as the command notes. The whole runs that
followed on the same DEFs give the same power (92.98 mW and 480.73 mW) and the same worst drop at the top
(0.804%), and ``make levels VARIANT=sqm24`` on them was not run:

.. code-block:: text

   signoff run signoff/sqm24_partition.toml --only placement,parasitics,power,ir -j 4 \
        --out build/levels_sqm24/signoff/sqm24_partition
   python3 scripts/levels/load_settings.py --block-out build/levels_sqm24/signoff/sqm24_partition \
        --block sqm24_partition -o build/levels_sqm24/signoff/sqm24_top_settings.toml
   signoff run signoff/sqm24_top.toml -D load_settings=build/levels_sqm24/signoff/sqm24_top_settings.toml \
        --only placement,parasitics,power,ir -j 4 --out build/levels_sqm24/signoff/sqm24_top
   make flat-timing ir-maps check-levels tap-currents VARIANT=sqm24 LEVELS_IMAGES=build/levels_sqm24/images \
        LEVELS_TOP_OUT=build/levels_sqm24/signoff/sqm24_top LEVELS_PARTITION_OUT=build/levels_sqm24/signoff/sqm24_partition

``levels.mk`` gives SQM-24 no strap bound yet, and ``check-levels`` failed its summed drop as unable to run. The
run below added ``STRAP_BOUND_PCT=0.016 STRAP_BOUND_MW=44.61``, a bound taken by the specification's method on
the derivative's layouts (40 straps of 4.0 × 1,527.6 µm a rail, crossings 60 µm apart, at most three unfed straps
in a row, 196.8 µm between fed straps, 2,695,980 µm² of core less SRAMs), which the specification does not give.

================================ ========================================================== ==========
check                            SQM-24                                                     required
================================ ========================================================== ==========
flat setup, slow (func, bist)    +0.162 ns, 379,920 instances                               0
flat setup, slow (shift)         +8.499 ns                                                  0
flat hold, fast (every mode)     +0.049 ns                                                  0
partition utilization            60.5%                                                      59 to 62%
top utilization                  57.9%                                                      57 to 60%
channels                         39.8, 37.8, 37.8 and 39.8 µm                               40 µm
outline                          5,014.08 × 3,133.62 µm, 1.600:1                            1.6:1
clock across levels              0.170 ns at most                                           0.5 ns
power at virus load              92.98 mW a partition, 480.73 mW at the top
drop at virus load               top 0.773% (VDD), 0.804% (VSS); partition 0.114%, 0.109%
summed drop at 1.25 × virus      1.141% (VSS, ``u_partition_sw``), 1.005% at the top        2%
tap currents, virus              400.5 mA a rail over 5 taps, 59.1 to 109.0 mA a tap
================================ ========================================================== ==========
