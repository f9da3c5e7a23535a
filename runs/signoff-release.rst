Sign-off from a clean checkout
==============================

Release 1.1
-----------

``make signoff THREADS=8`` ran from a clean clone of commit e72df96 with ``build/`` linked to an empty folder,
and took 58 minutes. The clone was pulled to 0fccd0f, which changes only the load studies' make include, before
the netlist simulations. Both whole runs passed::

    SIGNOFF PASS sqm_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 858 s
    PASS  drc          3 of 3 items passed, 1999 s
    SIGNOFF PASS sqm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

and so did every check after them::

    PASS scan shift through 8 chains of the partition
    PASS scan shift through 17 chains of the top
    PASS memory test through the TAP, 17 runs
    PASS TAP instructions after trst_n and after five tms ones, 87 scans
    PASS flat timing: 0 failed
    PASS levels/ir/VSS/u_partition_sw: 0.853% = 1.25 x (0.550% at the top + 0.033% between the levels + 0.099% inside), at most 2%
    PASS levels/ir/VSS/sqm_top: 1.035% = 1.25 x 0.828% at the top's worst pin, at most 2%
    PASS level targets: 0 failed
    PASS taps/virus/VDD: 252.5 mA over 5 taps, 252.5 mA from 303.02 mW at 1.2 V

============================== ======================== ========================
figure                         partition                top
============================== ======================== ========================
setup, slow, func and bist     +0.706 ns, TNS 0         +0.352 ns, TNS 0
setup, slow, shift             +14.040 ns, TNS 0        +8.128 ns, TNS 0
hold, fast, every mode         +0.083 ns, TNS 0         +0.048 ns, TNS 0
DRC markers, LVS               0, clean                 0, clean
power at virus load            49.58 mW                 303.0 mW with the partitions
static drop, VDD               0.106% (1.27 mV)         0.696% (8.35 mV)
static drop, VSS               0.099% (1.18 mV)         0.828% (9.94 mV)
utilization, routed            60.6%                    58.5% of its own area
standard cells                 38,342                   84,442 of its own
============================== ======================== ========================

Every figure but power and drop equals release 1.0's. The partition's power is now counted over the virus
window (49.58 mW against 44.61 mW over the whole run), and the top's taps feed every strap of their trunks,
which lowered the top's drop at virus load from 0.883% to 0.696% on VDD and from 0.935% to 0.828% on VSS at the
same partition power (record Test loads). The IR maps of the virus load in ``doc/images`` come from this run,
and those of the test loads from ``make load-shift`` and ``make load-mbist`` in the same checkout.

Second clean checkout
~~~~~~~~~~~~~~~~~~~~~

In the first clone the partition's release run passed (10 minutes, 30 checks), and the top's was cut short by a
restart of the machine. ``make signoff THREADS=8`` therefore ran again from a clean clone of commit 2683100,
whose RTL, constraints and flow scripts are those of e72df96, with ``build/`` linked to an empty folder. It took
75 minutes, beside a run of the CI command (``.ci/run``, four threads) in another clean clone of 2683100,
which passed in 28 minutes. Both final DEFs came out byte for byte those of the
first clone (SHA-256 f87d025f625a489f… for the top, 957237cdc73887c5… for the partition), both whole runs gave
SIGNOFF PASS with 29 and 30 checks, every check after them passed with the lines above, and every figure of
``runs/signoff.csv`` came out the same.

Release runs
~~~~~~~~~~~~

``signoff run --release`` then ran in the second clone, each level with its own output folder, one after the
other and after the recorded runs. The partition's run took 15 minutes::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS sqm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's run took 21 minutes::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS sqm_top: 31 passed; not applicable: frozen, rebuilt, faults

``make equivalence`` proved both levels on the same final DEFs in its two chained proofs (partition 5 s and
4 s, top 40 s and 3 s), and ``make handoff`` with ``make read-back-handoff`` passed on them::

    PASS sqm_top/timing/func: setup at slow 0.2814 ns, hold at fast 0.0534 ns, as the own constraints and the final report
    PASS sqm_top/timing/shift: setup at slow 8.1491 ns, hold at fast 0.0534 ns, as the own constraints
    PASS handoff read-back: 0 failed

Both ran in the working tree at commit 0fccd0f, whose final DEFs are byte for byte the clean checkout's. The
views have the sizes of release 1.0's, and the top's LEF abstract now gives each tap as the ends of its
trunk's straps.

Release 1.0
-----------

``make signoff THREADS=8`` ran from a clean clone of commit 65e1af9 with ``build/`` linked to an empty folder.
It built both levels to GDS, ran ``signoff run --record`` on the partition and then on the top, and then the
netlist simulations and the cross-level checks (``make netlist-sim levels``). The figures of both runs stand in
``runs/signoff.csv``.

Partition
~~~~~~~~~

::

    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS sqm_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.706 ns at the slow corner in the functional and memory test modes and +14.04 ns in shift, and hold
+0.083 ns at the fast corner in every mode. Power at virus load is 44.61 mW, and the static drop 0.098% on VDD
(1.17 mV) and 0.090% on VSS against the partition's share of 0.6%. The die is 1,327.20 x 1,209.60 um
(1,605,381 um2, goal 1,630,000 um2) with a core of 1,317.60 x 1,202.04 um, and the routed utilization 60.6%.
The partition's layout is the same DEF at 4637111 and 65e1af9, and a run at 4637111 gave the same verdict and
figures.

Top
~~~

::

    PASS  slack        72 of 72 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2; VSS over its 5 pin
            shapes on TopMetal2
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS sqm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

============================== ======================== ========================
figure                         partition                top
============================== ======================== ========================
setup, slow, func and bist     +0.706 ns, TNS 0         +0.352 ns, TNS 0
setup, slow, shift             +14.040 ns, TNS 0        +8.128 ns, TNS 0
hold, fast, every mode         +0.083 ns, TNS 0         +0.048 ns, TNS 0
DRC markers, LVS               0, clean                 0, clean
power at virus load            44.61 mW                 283.2 mW with the partitions
static drop, VDD               0.098% (1.17 mV)         0.863% (10.4 mV)
static drop, VSS               0.090% (1.08 mV)         0.915% (11.0 mV)
utilization, routed            60.6%                    58.5% of its own area
die                            1,605,381 um2            9,869,071 um2
standard cells                 38,342                   84,442 of its own
mutants caught                 30 of 30, 17 of 20       28 of 30, 17 of 20
============================== ======================== ========================

The top's worst drops lie in the lower west block, at (165.0, 574.2) for VDD and (249.9, 608.3) for VSS. The
top's slack check reads +0.352 ns where the flow's final report reads +0.281 ns, on the product registers of the
covariance accumulator in both.

Checks across the levels
~~~~~~~~~~~~~~~~~~~~~~~~

``make netlist-sim levels`` then passed every check::

    PASS scan shift through 8 chains of the partition
    PASS scan shift through 17 chains of the top
    PASS memory test through the TAP, 17 runs
    PASS TAP instructions after trst_n and after five tms ones, 87 scans
    PASS flat/setup/func/slow: WNS +0.352 ns, TNS 0.000 ns, 237830 instances, the worst from sqm_top to sqm_top
    PASS flat/hold/func/fast: WNS +0.048 ns, TNS 0.000 ns, 237830 instances, the worst from sqm_top to sqm_top
    PASS levels/utilization/sqm_top: 58.5% (1558954 um2 of cells and 197954 um2 of SRAMs over 3000970 um2, ...)
    PASS levels/ir/VSS/u_partition_sw: 1.004% = 1.25 x (0.684% at the top + 0.030% between the levels + 0.090% inside), at most 2%
    PASS levels/ir/VSS/sqm_top: 1.144% = 1.25 x 0.915% at the top's worst pin, at most 2%
    PASS level targets: 0 failed

The whole ``make signoff`` took 61 minutes. The IR maps in ``doc/images`` come from this run.

Release runs
~~~~~~~~~~~~

``signoff run --release`` then ran at each level with its own output folder, on layouts built in the working
tree, the partition's at commit 65e1af9 and the top's at 007c986, whose design files are those of 65e1af9. The
final DEF of each level is byte for byte the clean checkout's, and ``runs/signoff.csv`` held the clean run's
figures. The partition's run::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sqm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's run took 16 minutes, and its LVS and DRC took the partition from the partition's release run::

    PASS  ir           2 of 2 items passed, 756 s
    PASS  lvs          11 of 11 items passed, 876 s
    PASS  drc          3 of 3 items passed, 916 s
    PASS  mutants      2 of 2 items passed, 965 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sqm_top: 31 passed; not applicable: frozen, rebuilt, faults

Its figures equal the clean run's (setup +0.352 ns, hold +0.048 ns, 283.17 mW, 28 of 30 and 17 of 20
mutants). Its check of the layout against the RTL notes that 380 of 41,912 compare points rest on 20,000
random cycles and are not proved (the first named are bits of the combiner's accumulator). ``make equivalence`` then ran on the same final DEFs and
proved both levels in its two chained proofs (``runs/equivalence.rst``), which leave no point undecided::

    PASS sqm_partition synthesis: 8_final.def, exit 0 after 10 s
    PASS sqm_partition layout: 8_final.def, exit 0 after 5 s
    PASS sqm_top synthesis: 8_final.def, exit 0 after 44 s
    PASS sqm_top layout: 8_final.def, exit 0 after 2 s

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` and ``make read-back-handoff`` ran in the clean checkout on its final databases::

    PASS sqm_top/timing/func: setup at slow 0.2814 ns, hold at fast 0.0534 ns, as the own constraints and the final report
    PASS sqm_partition/timing/func: setup at slow 0.6918 ns, hold at fast 0.0827 ns, as the own constraints and the final report
    PASS handoff read-back: 0 failed

The views are the GDS (157 MB at the top, 51 MB for the partition), the LEF abstract, the Verilog netlist
(17 MB and 8.5 MB), Liberty at the slow, typical and fast corners (1.2 MB and 1.4 MB each), SPEF at each corner
(137 MB and 61 MB each) and the standalone constraints of each mode (0.2 MB each).
