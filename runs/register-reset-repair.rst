Register path, deformation thresholds and the SQM-24 setup gate
===============================================================

Five faults in the sources that both sizes share, and in the derivative's CI gate, were repaired together, and
all four levels were laid out once more from the repaired sources. The RTL commits are 455a210 and 92d42bd
(thresholds) and 4e56a92 (register path), the constraints commit c4bd6a9, and the testbench commit 849450a. The
runs are the lines named m in ``runs.csv``, and the sign-off's figures stand in ``runs/signoff.csv``.

Register path around a core reset
---------------------------------

The register bridge held ``core_down`` for three ``clk`` cycles after the core reset, whatever the slave had
seen, and treated as stale only a request that was up across its own reset. A pulse on ``rst_n`` shorter than
about a nanosecond could therefore end before the slave's two-stage synchronizer sampled it, and a write that
the slave raised on its view from before the pulse was carried out and then answered with ERROR once the slave
caught up (LAMBDA read back 0x0000_C5BD after an ERROR). The bridge's response registers were reset by the core
reset as well, so a reset that arrived while the slave was taking a response could clear some of its bits or
leave ``hresp`` high without the first ERROR cycle.

The bridge now keeps ``core_down`` up until the slave has acknowledged the reset and its request is seen low.
The slave acknowledges by copying a reset epoch, a bit that the bridge inverts at the second ``clk`` edge after
each core reset ends, and every request carries the epoch that the slave last acknowledged. The bridge starts
only a request that carries its own epoch, so a request raised before the slave saw a reset is never carried
out, and the slave ends its transfer with ERROR once it sees the reset. A reset that comes before the previous
one is acknowledged keeps the epoch, so the slave cannot miss two resets in a row. The epoch, its
synchronized acknowledge and the response reset only while ``hresetn`` is low too, and the response loads only
with the core's answer to a request that is still up. The release of ``hresetn`` into those ``clk`` registers
meets no load, since the bridge is still in reset then, and the constraints bound it to ``hclk``'s period.

The acknowledge's round trip makes the slave serve later after a core reset. The testbench's start waited eight
``hclk`` cycles after ``rst_n``, which the shift run, with ``clk`` at 40 ns, no longer met: its first ID read
ended with ERROR. The start now waits eight ``clk`` cycles before them.

Deformation thresholds
----------------------

The deformation test read both thresholds from the live registers two bits a cycle during the eight cycles
after the prompt word, so a write after group 2 closed missed the dump, and one inside those cycles gave a
threshold made of both values. The first repair (455a210) took the thresholds when the last tap word was
formed and formed both products over the next four cycles, four bits a cycle, which kept the result's cycle but
chained two adders a cycle for each threshold. Its layouts failed the sign-off's outline goal:

=================== ================= ================= =================
partition die       release           455a210           92d42bd
=================== ================= ================= =================
base                1,605,381 µm²     1,637,895 µm²     1,621,638 µm²
                                      (goal 1,630,000)
SQM-24              3,007,667 µm²     3,070,863 µm²     3,007,667 µm²
                                      (goal 3,010,000)  (sized at 61.6%)
=================== ================= ================= =================

The repair of 92d42bd forms the products two bits a cycle from the prompt word on, as before, but from a copy of
both thresholds taken then. A write of either threshold between the prompt word and the cycle in which the last
tap word is formed (the correlator marks that cycle) marks the copy stale, and the products then start again
from the values in force in that cycle, which delays that dump's result, and so its record, by five cycles.
Without such a write the result leaves in the same cycle as before the repair. The copy adds 1.0% to SQM-24's
partition cells, so that partition is now sized at 61.6% instead of 61%, which puts its die back at release
2.0's size. The virus and jammer runs give the same records on the previous and the repaired RTL, nine cycles
later in both runs from the testbench's longer start. The restart of a channel enabled inside a dump whose
record a threshold write delayed is given under Interface document corrections.

SQM-24 setup gate in CI
-----------------------

The top timed ``scan_in`` into the partitions in func and bist as a one-cycle path, and the CI gate's row for
the derivative's miss on ``scan_in[15]`` matched the stage's worst functional setup slack whatever its path.
Outside shift ``scan_in`` now has only the shift clock's period, which keeps its endpoints timed as the
sign-off's constraint check asks, and the crossing check lists it with its reason. The row and its file are
gone. The derivative built as CI then built it, at 4 threads with the partition's views from global routing,
read +0.055 ns at the top's global routing on the sources of 4e56a92, and the gate passed with no row. On the
final sources it read -0.267 ns there, on a ring SRAM's read (``u_snapshot_ring.g_bank[2].u_sram.rdata[17]``),
and the gate failed as it should. The same top on the routed partition's views, which the release flow reads,
gives +0.062 ns at 4 threads as at 8, so CI now routes the partition and builds the top on its final views
(e158730), and the gate passes.

Tests
-----

The two register runs watch signals inside the design, which the sign-off's bench must not do, and it takes at
most twelve runs, so they build only with the probes (``make test-bench-probes``, in ``make ci``).

=================================== =============================================== ==========================
test                                previous sources                                repaired sources
=================================== =============================================== ==========================
``reset_pulse``, both sizes         FAIL, 1,410 errors: 931 response changes        PASS, 1.9 s and 3.5 s
                                    without a core answer, 392 falls of
                                    ``core_down`` before the slave showed the
                                    reset, 61 stale requests started, 26 writes
                                    answered ERROR and carried out
``threshold_write``, both sizes     FAIL, 10 errors: case a's header with both      PASS, 0.2 s and 0.3 s
                                    flags where ratio_fail alone is due, the
                                    0xFFF0 to 5 write giving delta_fail, the
                                    boundary cycles
``make test-gate``, scan_in case    FAIL on the previous constraints: worst         PASS, 26.877 ns
                                    slack from ``scan_in`` 1.372 ns in func and
                                    bist, a one-cycle check
=================================== =============================================== ==========================

``reset_pulse`` pulses ``rst_n`` from 0.3 ns to 212 ns wide at 630 points around writes, reads and
back-to-back pairs, and takes 300 writes at the first ten ``hclk`` edges after ``rst_n`` rises. Of 2,608
requests, 160 rose before the slave saw the reset; none was started and each ended with ERROR. The edges after
``rst_n`` rises gave:

======= === === === === === === ===== =====
edge    1   2   3   4   5   6   7     8-10
======= === === === === === === ===== =====
ERROR   64  39  30  30  30  30  14    0
served  0   0   0   0   0   0   16    30
======= === === === === === === ===== =====

In 84 trials the core had completed a write before ``rst_n`` fell and the transfer ended with OKAY, after which
the reset had cleared LAMBDA. The interface document now gives that case its own row.

Weaknesses of the tests. The simulation has no delays, so it cannot show a synchronizer that resolves late; each
crossing can take one edge more on silicon, and the document gives edge 8 as either for that reason. ``clk`` and
``hclk`` keep a nearly fixed phase, so each phase was covered about twice. The threshold run finds the forming
cycle one register after the correlator, tests RATIO_THRESHOLD only through case a, and covers two channel
positions. Neither run is in the sign-off's bench or its mutant draw.

Layouts
-------

Every level was laid out again from synthesis with the repaired sources (19155e8, flow of 1fbce3b), at 8 threads;
the base's layouts at 4 threads are the same byte for byte. Figures are the flow's, at the slow corner for setup
and the fast one for hold.

=================== ========= ========= ========= ========= ====== ========== ========= ======== =========
level               placed    global    final     final     cells  cell area  overflow  overflow router
                    setup, ns routing   setup, ns hold, ns         µm²        after     first    markers
                              setup, ns                                       repair    route
=================== ========= ========= ========= ========= ====== ========== ========= ======== =========
``sqm_partition``   +0.449    +0.140    +0.487    +0.091    38,796 816,228    0         0        0
``sqm_top``         +0.507    +0.023    +0.115    +0.052    84,463 1,554,052  0         1        0
``sqm24_partition`` +0.311    +0.225    +0.574    +0.085    73,339 1,527,774  0         0        0
``sqm24_top``       +0.293    +0.062    +0.016    +0.098    87,848 1,594,146  0         1        0
=================== ========= ========= ========= ========= ====== ========== ========= ======== =========

Both partitions are sized at 61.6% (1fbce3b). At 61% the base's partition grew 1.0% with the copy of the
thresholds, and its top then left 6 gcell edges over capacity after repair at the west mouth of the central
channel (9 in the first route), where the release's outline had none. Dropping the base top's fences after
placement, as SQM-24 does, gave 8 edges and -0.480 ns at global routing, and was not taken. At 61.6% the base's
partition die is 1,605,962 µm², within 0.04% of release 1.1's, and SQM-24's is 3,005,463 µm². The placed
utilization is 58.6% and 54.4% for the base and 58.8% and 54.0% for SQM-24.

The SQM-24 top's worst path is again a ring SRAM's read in bank 2 (``u_snapshot_ring.g_bank[2].u_sram.rdata[5]``),
the release's open item, now with +0.016 ns in the flow.

Project's own checks on the final layouts
-----------------------------------------

These ran in this checkout on the layouts above, outside a clean clone.

=========================================== ==================================================================
check                                       result
=========================================== ==================================================================
``make equivalence test-equivalence``       both levels of the base proved equal to the RTL, and the changed
                                            gate caught; SQM-24's both levels proved (``make equivalence
                                            VARIANT=sqm24``). Before 19155e8 the partition's proof of synthesis
                                            against the RTL stopped undecided, on a digit read past the copy of
                                            the thresholds.
``make netlist-sim``, both sizes            scan shift through every chain, one clock domain a chain, the memory
                                            test through the TAP with every stuck bit caught (16 and 28 SRAMs),
                                            the TAP, and no control output unknown after reset
``make handoff read-back-handoff``, both    every check passes at both sizes, the partition's hold at the fast
sizes                                       corner included, which failed for release 2.0 (SQM-24 partition
                                            +0.0852 ns in the views and the final report; top +0.0182 ns setup,
                                            +0.0975 ns hold)
``make test-gate``,                         pass; the worst slack from ``scan_in`` is 26.877 ns in func and bist
``make test-variant-settings``,             and 14.704 ns in shift on the base's final top
``make test-bench-probes``
``make gate`` at global routing, SQM-24,    passes with no listed miss on the routed partition's views (+0.062 ns)
4 threads, as ``make ci-derivative``
=========================================== ==================================================================

Up to the first sign-off below, ``make ci`` had not run whole on these sources, nor a clean-checkout ``make
signoff``, nor the load studies; those runs are in the section on the shift fill at the end.

Sign-off
--------

Each level's recorded run (``signoff run signoff/NAME.toml --record``) on the final layouts, one at a time in
this checkout. The first run of ``sqm24_top`` failed its crossing check alone: the derivative's synthesis keeps a
path from the request's epoch to the bridge's idle flag, which the base's does not, and the entry now names it
(36016a7).

=================== ============= ========== ========= ========== ========== ====== ============ =========
level               verdict       setup, ns  shift     hold, ns   die, µm²   power, virus load    mutants
                                             setup, ns                       mW     drop VDD,
                                                                                    VSS
=================== ============= ========== ========= ========== ========== ====== ============ =========
``sqm24_partition`` PASS, 29      +0.581     +13.914   +0.083     3,005,463  94.55  0.116%,      29/30,
                                                                                    0.102%       17/20
``sqm24_top``       PASS, 30      +0.053     +8.441    +0.094     15,636,802 487.91 0.904%,      28/30,
                                                                                    0.777%       16/20
=================== ============= ========== ========= ========== ========== ====== ============ =========

``make levels bench-shift-fill VARIANT=sqm24`` passed: flat timing +0.053 ns and +0.088 ns over 381,236
instances in every mode, routed utilization 61.3% and 59.2% of the top's own area, channels of 37.8 and 39.8 µm,
the summed drop at 1.25 times virus power at most 1.130% (VDD at the top's worst pin) against 2%, and tap currents
of 406.5 mA over five taps. Against release 2.0 the top's setup fell from +0.234 to +0.053 ns on the same ring
SRAM's read, and its VDD drop rose from 0.870% to 0.904%.

The base's levels followed. Its top's first recorded run was made before its partition's and failed LVS and the
level check, which need a run of the partition's own on its GDS, and its DRC, whose KLayout process was killed
(exit -9) after 73 minutes; its other 27 checks passed. After the partition's run, the top's second run passed.

=================== ============= ========== ========= ========== ========== ====== ============ =========
level               verdict       setup, ns  shift     hold, ns   die, µm²   power, virus load    mutants
                                             setup, ns                       mW     drop VDD,
                                                                                    VSS
=================== ============= ========== ========= ========== ========== ====== ============ =========
``sqm_partition``   PASS, 29      +0.496     +13.829   +0.090     1,605,962  49.32  0.109%,      30/30,
                                                                                    0.091%       17/20
``sqm_top``         PASS, 30      +0.198     +8.547    +0.050     9,869,071  302.46 0.737%,      28/30,
                                                                                    0.822%       17/20
=================== ============= ========== ========= ========== ========== ====== ============ =========

``make levels`` passed at the base: flat timing +0.198 ns and +0.050 ns over 239,667 instances, routed
utilization 60.9% and 58.4%, and the summed drop at 1.25 times virus power at most 1.027% (VSS at the top's worst
pin). ``make bench-shift-fill`` failed: the longest chain at the pins holds 3,005 flip-flops and the shift run
fills 3,000 cycles ("a fill of 3000 shift cycles leaves the longest chain of 3005 only partly shifted"). The fill
was not raised, since that changes the bench that the recorded runs used, so the base is not signed off on these
sources.

Shift fill and the second sign-off
----------------------------------

The testbench's shift run now fills 3,200 cycles at the base (37fcb00), over the longest chain at the pins of
3,005 flip-flops, and each size's default chain length is that of its repaired layout (3,005 and 4,695). ``make
test-bench-shift-fill`` passes at both sizes: the run passes on the layout's chain and fails on a chain one
flip-flop longer than its fill (3,201 and 5,001). The fill moves the base's shift window from 119,980 to
363,980 ns to 127,980 to 371,980 ns.

All four levels ran their recorded sign-off again on the same layouts with that testbench, one at a time, each
partition before its top. Every figure equals the first runs' but the base's shift window, so the tables above
stand for both. The minutes are each run's wall time, and for the clean checkout's runs the time at which their
last check ended.

=================== ============================== ============================================ ==========
level               where                          verdict                                      minutes
=================== ============================== ============================================ ==========
``sqm_partition``   this checkout, 37fcb00         SIGNOFF PASS, 29 checks                      15.9
``sqm_top``         this checkout, 9c948a4         SIGNOFF PASS, 30 checks                      25.7
``sqm24_partition`` clean checkout of 9c948a4,     SIGNOFF PASS, 28 checks; the lock comparison 30.7
                    ``make signoff VARIANT=sqm24`` does not apply outside this checkout
``sqm24_top``       as above                       SIGNOFF PASS, 29 checks, the same            28.5
``sqm24_partition`` this checkout, 40dddd2         SIGNOFF PASS, 29 checks                      29.3
``sqm24_top``       this checkout, 40dddd2         SIGNOFF PASS, 30 checks                      26.0
=================== ============================== ============================================ ==========

The clean checkout's ``make signoff VARIANT=sqm24 THREADS=4`` began from an empty build folder. Its layouts
took 5.5 minutes and rebuilt both final DEFs byte for byte; the sign-off, netlist simulations, cross-level
checks and shift fill that followed took 71.2 minutes, beside other runs. Its recorded figures equal those
already in ``runs/signoff.csv``, so the file did not change. Its netlist simulations, ``make levels`` (flat
timing +0.053 ns and +0.088 ns over 381,236 instances, summed drop at most 1.130%) and ``make bench-shift-fill``
passed. At the base, ``make netlist-sim levels bench-shift-fill`` passed in this checkout after the top's run,
with the figures of the first runs (flat +0.198 ns and +0.050 ns over 239,667 instances, summed drop at most
1.027%).

``make ci`` on a clean clone of 37fcb00 passed in 63.0 minutes, beside the sign-off runs above.

Test loads
~~~~~~~~~~

``make loads`` ran at both sizes on these layouts, the base in this checkout and SQM-24 in the clean
checkout above, with the maps written to the build folder and not committed (39.8 and 57.6 minutes). The top's
shift figure is the project's grid analysis, which stands in for the sign-off there; the others are the sign-off's
studies, and the top's memory test counts each partition instance at the partition's studied power.

============= =========== ========== ========== ========== ==================================
size, load    level       power, mW  drop VDD   drop VSS   summed at 1.25 times, worst
============= =========== ========== ========== ========== ==================================
base, shift   partition   26.62      0.040%     0.038%     0.423% (VSS, ``u_partition_sw``)
base, shift   top         155.88     0.330%     0.398%     0.498% (VSS, top's worst pin)
base, mbist   partition   35.31      0.190%     0.167%     0.771% (VSS, ``u_partition_sw``)
base, mbist   top         220.49     0.776%     0.874%     1.093% (VSS, top's worst pin)
SQM-24, shift partition   50.36      0.045%     0.043%     0.509% (VSS, ``u_partition_se``)
SQM-24, shift top         252.51     0.336%     0.337%     0.421% (VSS, top's worst pin)
SQM-24, mbist partition   65.99      0.123%     0.128%     0.760% (VSS, ``u_partition_se``)
SQM-24, mbist top         344.47     0.567%     0.523%     0.709% (VDD, top's worst pin)
============= =========== ========== ========== ========== ==================================

Every drop is within its level's share (0.6% a rail in the partition, 1.0% at the top) and every summed drop
within 2%. Against the releases, the base's memory test at the top fell from 0.832% and 0.889% to 0.776% and
0.874%, and SQM-24's from 0.664% and 0.676% to 0.567% and 0.523%.

Release runs
~~~~~~~~~~~~

The sign-off's release runs followed, one at a time. ``make signoff SIGNOFF_FLAGS=--release THREADS=4`` from a
clean checkout of 985d48c, with an empty build folder, rebuilt the base's final DEFs byte for byte (partition
a8b4b007…, top cb13dc4e… by MD5), gave SIGNOFF PASS for ``sqm_partition`` (30 checks) and ``sqm_top`` (31
checks) with the lock and the recorded figures matched, and passed its netlist simulations, ``make levels`` and
``make bench-shift-fill``, in 37.1 minutes. In this checkout at 985d48c, ``signoff run --release`` gave SIGNOFF
PASS for ``sqm24_partition`` (30 checks, 19.7 minutes) and ``sqm24_top`` (31 checks, 17.7 minutes), each with its
recorded figures matched.

The verdict lines of the four release runs:

.. code-block:: text

   SIGNOFF PASS sqm_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sqm_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS sqm24_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sqm24_top: 31 passed; not applicable: frozen, rebuilt, faults

Interface document corrections
------------------------------

Two passages of the interface document were false of the repaired RTL at both sizes, and the document now gives
what the design does; the RTL is unchanged. The figures below come from zero-delay runs of the RTL at
``clk`` 150 MHz and ``hclk`` 50 MHz that are not among the repository's tests; no test, layout or sign-off was
run for this change.

Restart after a threshold-delayed record. A channel at DUMP_INTERVAL 64 and spacing 5 took vectors every fourth
cycle up to the dump's sample n+2, ``CONTROL`` was written with ``enable`` 0 and then 1, a threshold was written,
and the vectors resumed with sample n+3 at edge c. The restarted channel did not take the vectors at c+20 and
c+22 and took the one at c+23 as its sample 0: the restart came 22 cycles after sample n+3, against 17 without
the threshold write, and later dumps carried ``dump_time`` 0x87 where the 17-cycle rule gives 0x86. The deferred
stop waits for the dump's result, which the threshold write delays by five cycles, so the restart still follows
the completed dump and the records carry the true ``dump_time``.

First transfers after ``hresetn`` when both resets were low together. With ``hresetn`` released 1 to 15
``hclk`` edges after ``rst_n`` and the address phase at each of the first 14 edges after ``hresetn`` rises,
transfers ended with ERROR at the first to fifth edge (wait states at the first two), ERROR or OKAY at the sixth,
and OKAY from the seventh on, whatever the distance. While both resets are low, the register bridge's reset
epoch and the slave's copy of it are both reset; the epoch turns when the core reset ends, and the bridge shows
the core in reset until the slave, itself still in reset, acknowledges it after ``hresetn`` rises. Nothing is
taken while the register path is in reset, and an ERROR there has no lasting effect.
