Test loads
==========

Release 1.0 signed off static drop at the functional virus load only. The block also carries two loads on the
tester: scan shift of pseudo-random patterns at 25 MHz, and the at-speed memory test, March C- on all 16 SRAMs at
150 MHz. Both last far longer than any decoupling holds, so each was analysed statically at both levels.

Loads as runs
-------------

The testbench keeps twelve runs. The epoch and all-zero cases became one run (``+test=epoch,all_zero``), and the
freed slot holds the shift run. Its window is printed as ``shift_from_ns`` and ``shift_to_ns``.

- ``shift``: ``clk`` and ``hclk`` at 40 ns, ``test_mode`` and ``scan_en`` high, the resets released, and a new
  random word on all 17 ``scan_in`` bits every cycle. 3,000 cycles fill the chains (the longest has 2,983
  flip-flops at the pins), and the window is the next 6,100 cycles, 119,980 to 363,980 ns. During the shift the
  run checks ``tdo``, which the held TAP keeps at 0. After it, every domain is reset and the run checks the
  registers, the TAP and 2,648 samples of the virus case through the datapath. The RTL has no scan chains, so
  the shift itself is exercised only on the netlists. The sign-off's simulation of the final netlists passed the
  run from all four starts at both levels (``--only gatesim`` at commit 8100516).
- ``mbist``: the run keeps its test started during a stalled record, and adds a second test with the core idle,
  in which all 16 SRAMs march together. The bench follows the TAP's Capture-DR and Update-DR instants at the pins
  and places the window inside the March C- phase. Its end is the start level's update plus the drain, quiet
  and 2,560 operations, the earliest that any controller can finish. Its start is the first capture that reads
  done, less the synchronizer and 2,570 cycles, the latest that any controller can have started. The run asserts
  that done reads low at a capture after the window's end, that the two captures around done lie at most 48
  cycles apart, and that the window holds at least 2,400 cycles. In the sign-off's runs the window is 204,652.5
  to 221,302.3 ns, 2,498 cycles.

In the first test of the mbist run, with the record stalled, the ring's controller marches during the stall
and the partitions' controllers start about 4,000 cycles later, after the waiting records have left. That test
therefore never has all 16 SRAMs under test, which is why the second test was added. The order was seen in a
scratch probe of the RTL simulation, not at the ports.

Power and drop by the sign-off command
--------------------------------------

Each load ran as a study of the sign-off configuration with ``--only power,ir`` and its own ``--out``. The run,
mode and window are variables of the configuration (``-D load_run=test=mbist -D load_mode=bist`` and the window's
figure names), the partition first, and the top then counts each partition instance at the partition's power
under the same load (``power.macro_mw``, written by ``scripts/levels/load_settings.py``). With that setting the
command notes that the top's power and drop are estimates, because the partitions' power is a given figure and
not taken from a whole run of the partition. ``make load-shift`` and ``make load-mbist`` run the studies and the
figures below.

The first studies ran on the layouts of release 1.0 (commit 65e1af9) with the new runs.

.. code-block:: text

   mbist, sqm_top   FAIL  ir   drop/VDD: 1.0011 % (at most 1), 12 mV at hold26966 (76.77, 574.727)
                               drop/VSS: 0.96933 % (at most 1), 11.6 mV at clkbuf_leaf_469_clk (52.684, 571.157)

================ =========== ============ ======================= =======================
load             level       power        VDD                     VSS
================ =========== ============ ======================= =======================
virus (window)   partition   49.58 mW     0.106% (1.27 mV)        0.099% (1.18 mV)
virus (window)   top         303.0 mW     0.883% (10.6 mV)        0.935% (11.2 mV)
memory test      partition   35.23 mW     0.202% (2.42 mV)        0.185% (2.22 mV)
memory test      top         220.2 mW     1.001% (12.0 mV), fail  0.969% (11.6 mV)
scan shift       partition   26.54 mW     0.040% (0.48 mV)        0.039% (0.47 mV)
scan shift       top         129.3 mW     0.305% (3.66 mV)        0.312% (3.74 mV)
================ =========== ============ ======================= =======================

The partition's virus power in release 1.0 was 44.61 mW, counted over the whole virus run of 180,782 ns,
because the partition's configuration named no window. Over the window that the top uses it is 49.58 mW, and
the top's drop at virus load rises from 0.863% to 0.883% on VDD and from 0.915% to 0.935% on VSS. Both levels
now count the same window.

The top's shift figure does not stand for the load. The command simulates the top's netlist with the partitions
as RTL, whose ``scan_out`` is tied to 0, so the top's own segments of chains 0 to 15 shift zeros once they are
flushed. Its activity file shows 0.4% of the top's registers switching a cycle, against 49.5% in the
netlist simulation below.

The top's shift load by the stand-in
------------------------------------

For the top's shift load a grid analysis of the project's own stands in (``make load-ir``,
``scripts/levels/load_ir.py``). The simulator runs both final netlists through the shift run's load, 3,000
cycles to fill the chains and a window of 6,100, and writes the window's activity. OpenROAD's timer then takes
the power of every instance of the top's final layout at the typical corner, with the typical parasitics of
the top's sign-off run, and its grid solver takes the drop of each rail fed at the tap pins, with each
partition instance at the largest power of the four partition instances under the same activity. The
simulator's activity names nets, which the timer does not read at pins, so the script writes each net's counts
onto its pins. The solver also adds a cell's Liberty power to any power set on the instance, so the grid solve
reads no Liberty. ``make test-load-ir`` reads the activity at a scope that it lacks and must fail (0.00% of
pins annotated).

The stand-in was set beside the sign-off on the virus load of release 1.0, with the sign-off's power of each
instance and 44.61 mW for each partition. It gave 0.863% (10.35 mV) on VDD and 0.915% (10.98 mV) on VSS at the
same cells as the sign-off's 0.863% and 0.915%.

On the release 1.0 layout the stand-in gives the top 154.8 mW at the shift load, 48.3 mW of it in the top's own
cells and 26.62 mW in each partition (99.12% of pins annotated), and a drop of 0.438% (5.25 mV) on VDD and
0.455% (5.46 mV) on VSS in the lower west block. The four partition instances each take 26.52 to 26.62 mW with
0.48 mV of drop, as the command's study of the partition gave 26.54 mW.

The memory test's hot spot
--------------------------

The worst VDD cells under the memory test lie in the channel between the ring SRAMs of banks 2 and 3, at
x = 0 to 150 µm and y = 550 to 600 µm, where the ring's test data registers and their buffers sit. Across the
west block the drop grows from 3 mV at the north edge to 9.6 mV at y = 400 µm along the VDD trunk at W/6, the
only VDD trunk that feeds the block, and by another 2.6 mV along the TopMetal2 straps west to the channel.
Near the tap the cells already drop about 3 mV, where the tap's current entered two of the trunk's four straps
through a pin of 30 µm.

================================================== =================== =================== =============
change, memory test power of release 1.0           VDD                 VSS                 placement
================================================== =================== =================== =============
none                                               1.001% (12.0 mV)    0.969% (11.6 mV)
trunks of six straps at W/6                        0.923% (11.1 mV)    0.946% (11.4 mV)    changed
tap on every strap of its trunk                    0.832% (9.98 mV)    0.889% (10.67 mV)   unchanged
================================================== =================== =================== =============

The six-strap trunks needed longer TopMetal1 bridges, which changed the routability estimate at placement.
The placement that followed left the flow's final setup slack at −0.012 ns (+0.076 ns in the sign-off's timing
check), and two more rounds of the routed ECO gave −0.020 ns, so the change was dropped. The taps are TopMetal2
only, which placement and routing do not read, and the top's components and signal wires came out byte for
byte the same. Each tap is now the end of every strap of its trunk (54 to 114 µm wide), and the first and
third rows above were solved by the stand-in on the memory test's power of each instance from the sign-off's
study. The six-strap row is the sign-off's study of that layout.

Release 1.1
-----------

After ``make signoff`` from a clean checkout of commit e72df96, ``make load-shift`` and ``make load-mbist`` ran in
the same checkout (pulled to 0fccd0f, which changes only the load figures' make include). The studies of the
same commit in the working build gave the same figures, and so did both targets again after ``make signoff`` in a
second clean checkout, of commit 2683100, whose final DEFs are byte for byte the first one's (shift 29 minutes,
memory test 21 minutes, on eight threads). Every map in ``doc/images`` came out byte for byte the same.

================ =========== ============ ======================= ======================= ==================
load             level       power        VDD                     VSS                     source
================ =========== ============ ======================= ======================= ==================
virus            partition   49.58 mW     0.106% (1.27 mV)        0.099% (1.18 mV)        sign-off run
virus            top         303.0 mW     0.696% (8.35 mV)        0.828% (9.94 mV)        sign-off run
scan shift       partition   26.54 mW     0.040% (0.48 mV)        0.039% (0.47 mV)        study
scan shift       top         154.8 mW     0.331% (3.97 mV)        0.400% (4.80 mV)        stand-in
memory test      partition   35.23 mW     0.202% (2.42 mV)        0.185% (2.22 mV)        study
memory test      top         220.2 mW     0.832% (9.98 mV)        0.889% (10.67 mV)       study
================ =========== ============ ======================= ======================= ==================

The command's own study of the top's shift load gives 129.3 mW and 0.250% (VDD) and 0.236% (VSS), on the
activity with the chains behind the partitions flushed. Its figures are kept in its folder and not used.

.. code-block:: text

   strap bound 0.0237% at 35.23 mW a partition
   PASS levels/ir/VSS/u_partition_sw: 0.787% = 1.25 x (0.420% at the top + 0.024% between the levels + 0.185% inside), at most 2%
   PASS levels/ir/VSS/sqm_top: 1.111% = 1.25 x 0.889% at the top's worst pin, at most 2%
   PASS taps/mbist/VSS: 183.5 mA over 5 taps, 183.5 mA from 220.16 mW at 1.2 V

The summed drop at 1.25 times each load's power is at most 0.853% in a partition instance and 1.035% at the
top's own worst pin at the virus load, 0.420% and 0.500% in scan shift, and 0.787% and 1.111% in the memory
test, against 2%. The specification's section Power integrity gives every instance, and the integration notes
the current of each tap.

============================= ============ ============ ============
activity                      virus        scan shift   memory test
============================= ============ ============ ============
top, toggles per net a cycle  0.177        0.430        0.033
top, registers a cycle        3.9%         49.5%        0.3%
top, SRAM accesses a cycle    0.06 of 4    2.31 of 4    4 of 4
partition, toggles            0.157        0.436        0.027
partition, registers          4.3%         50.0%        0.4%
partition, SRAM accesses      0.38 of 3    1.50 of 3    3 of 3
============================= ============ ============ ============

The figures come from ``scripts/levels/activity.py`` on the sign-off's activity files, and for the top's shift
load on the netlist simulation's activity. Toggles count both edges, so a clock net counts 2 a cycle. The
virus figures of the record Virus load activity (0.170 and 0.133) were counted on older netlists and, in the
partition, over the whole run. On the release 1.0 netlists the script gives 0.1767 at the top, and the register
shares agree to four places (0.0388 and 0.0358 over the whole run).

The maps of each rail and load are in ``doc/images`` (``sqm_top_ir_VDD_mbist.png`` and the like), drawn by
``scripts/levels/ir_map.py`` from the runs above.

Not done
--------

- The stand-in's grid solve reads no Liberty, and the partition's Liberty view leaves the activity of the
  partitions' output pins and about 1,100 top pins behind them unknown, counted as idle (0.88% of pins). Without
  that view the top's shift power is 0.24 mW higher. 128 nets of the ring SRAMs' outputs are unknown in the
  simulation for part of the window and also count as idle.
- Each partition instance at the top takes the largest power of the four under the shift load (26.62 mW).
- The window of the memory test rests on the specification's step counts (drain, quiet, result and release),
  which the bench cannot see at the ports, and its start is only as close as the 36-cycle spacing of the polls.
- Glitch power is left out at every load, since every simulation runs without delays.

Variants
--------

The load targets take the Makefile's ``VARIANT`` (``make load-shift VARIANT=sqm24`` and so on), and each writes
its studies under its own folder, ``build/loads`` for the base and ``build/loads_sqm24`` for SQM-24. The
stand-in reads the shift activity that the netlist simulation writes for the same variant. ``make load-shift``
now runs the studies, the stand-in and the figures in turn, and a step that fails lets the others run.

The base's figures were made again from its existing studies, with the study folders linked into a scratch
folder:

.. code-block:: text

   make load-figures-shift load-figures-mbist LOADS_WORK=build/helper_levels/base/loads \
        LOADS_IMAGES=build/helper_levels/base/images_loads

Both passed with the figures above (0.420% and 0.500% in scan shift, 0.787% and 1.111% in the memory test, and
the same tap currents). ``taps.json`` and the stand-in's activity are byte for byte those of ``build/loads``, and
the other files differ only in the folders they name. Six of the eight maps are byte for byte those in
``doc/images``. The top's two shift maps print the stand-in's folder in their caption, and drawn from
``build/loads/stand_in`` they are byte for byte the same too.

SQM-24
------

The derivative's studies ran on the same final DEFs as its cross-level checks, and the stand-in on the netlist
simulation's shift activity of those layouts (9,400 cycles in the window). The stand-in took the typical
parasitics of the memory test studies, since the whole sign-off runs were not done, and the maps went to
``build/loads_sqm24/images``:

.. code-block:: text

   make load-studies-mbist load-studies-shift VARIANT=sqm24 THREADS=4
   make load-ir VARIANT=sqm24 -o netlist-shift-activity LOAD_IR_PARTITION_OUT=build/loads_sqm24/mbist/sqm24_partition \
        LOAD_IR_TOP_OUT=build/loads_sqm24/mbist/sqm24_top
   make load-figures-mbist load-figures-shift VARIANT=sqm24 LOADS_IMAGES=build/loads_sqm24/images \
        STRAP_BOUND_PCT=0.016 STRAP_BOUND_MW=44.61

Without the strap bound, which the specification does not yet give for SQM-24, the summed drop failed as unable
to run at both loads. With the bound of the record Checks across the levels:

================ =========== ============ ======================= ======================= ==================
load             level       power        VDD                     VSS                     source
================ =========== ============ ======================= ======================= ==================
scan shift       partition   at most      0.042%                  0.039%                  stand-in
                             49.35 mW
scan shift       top         248.6 mW     0.331% (3.98 mV)        0.397% (4.76 mV)        stand-in
memory test      partition   64.71 mW     0.121% (1.45 mV)        0.098% (1.17 mV)        study
memory test      top         340.1 mW     0.583% (6.99 mV)        0.591% (7.09 mV)        study
================ =========== ============ ======================= ======================= ==================

The summed drop at 1.25 times each load's power is at most 0.567% in a partition instance (VSS,
``u_partition_sw``) and 0.496% at the top in scan shift, and 0.815% and 0.739% in the memory test, against 2%. The
five taps of each rail carry 207.2 mA in scan shift and 283.4 mA in the memory test, each within 0.1 mA of the
level's power over 1.2 V. The derivative's pins are 12 µm deep and hold nodes of the solver's grid, so the tap
currents now count the wires that leave each pin's shapes; on the base's 2 µm pins this gives the same figures.
The command's shift study of the top (221.8 mW) is kept in its folder and not used.
