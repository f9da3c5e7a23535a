SQM-24 release 2.0
==================

Release 2.0 is SQM-24 at its planned size on the outline that the specification locks: at most 3,010,000 µm²
for the partition's die and 15,700,000 µm² for the top's. Its layouts come from the flow of commit 8b9ccd9,
whose RTL is that of the first pass (3eaaea8). The runs are the lines named r in ``runs.csv``, and the
sign-off's figures stand in ``runs/signoff.csv``.

Outline
-------

The first pass sized the partition at 404 rows, and its top was 0.08% over the top's goal. At 403 rows the
partition's core is 1,955.04 × 1,523.34 µm and its die 1,964.64 × 1,530.90 µm (3,007,667 µm²). The top's die
follows at 1.6:1 as 5,002.08 × 3,126.06 µm (15,636,802 µm²), and its west block is 892.80 µm wide, 21.6 µm
narrower than in the first pass. Both dies are within their goals, and the sign-off's goal check passes at both
levels.

=============================== =================== =================== ============
figure                          partition           top                 target
=============================== =================== =================== ============
die                             3,007,667 µm²       15,636,802 µm²      3,010,000 and
                                                                        15,700,000 µm²
utilization, placed             58.4%               54.5%
utilization, routed             61.0%               59.2%               62% and 60%
=============================== =================== =================== ============

Utilization counts cells and SRAMs over the partition's core and over the top's own placeable area
(3,018,785 µm², the die less the partitions, their halos and the channels), as the floorplan check does. One row
fewer would put the top's own area over 60%, as at 402 rows (60.3%), and one more would put its die over the
goal, so 403 rows is the one height that meets both.

Global routing and placement of the top
---------------------------------------

The partition routed globally without overflow, as in the first pass. The top's overflow and its placed timing
had one cause in common, found in the placer's log and the layout. Each trial below ran the top from its
floorplan on the partition of 403 rows, at 8 threads; the figures are the flow's.

============================================ ======== ========== ========== =========== =========
top, trial                                   placed   global     overflow   final       router
                                             setup    routing               setup, hold markers
============================================ ======== ========== ========== =========== =========
r1: first pass's flow at 403 rows            +0.377   +0.015     0          +0.020,     53
                                                                            +0.046
r2: r1, a TopMetal1 bridge joins its strap   +0.377   -0.093     7          +0.046,     0
                                                                            +0.030
r3: r2, placer's aims on (no -skip_io)       +0.108   +0.037     3          --          --
r4: r3, fences dropped after placement       +0.458   +0.033     3          +0.030,     0
                                                                            +0.095
r5: r4, ring SRAMs turned                    +0.188   +0.170     3          +0.295,     0
                                                                            +0.089
r6: r5, wide clock rule on roots only        +0.188   +0.063     0          +0.231,     0
                                                                            +0.085
r7: r6, TopMetal2 straps offset (release)    +0.433   +0.022     1          +0.240,     0
                                                                            +0.084
============================================ ======== ========== ========== =========== =========

The overflow column is the flow's count at the time of each run, which read the congestion report of the route
after repair and could repeat there the edges of the first route (Overflow after repair, below). r7 has 0 edges
after repair and 1 in its first route by the count of commit 90710dd.

r4 and r5 also repaired hold over rounds that moved stray delay cells back to their nets, a step that r6
showed to be needless once the fences are dropped and that the release's flow does not hold.

Bridge over the west trunk (r1, r2). The narrower die moved the west trunk's centre to 600.25 µm, and a VSS
bridge across the VDD trunk then ended 0.63 µm from a VSS TopMetal1 strap: 53 spacing markers of the net with
itself, one at each bridge. A bridge now runs on to the strap of its own rail that it would end beside. The
release 1.1 layouts have no such end and are unchanged.

The placer's aims (r3). Global placement of the top ran with ``-skip_io``, which turns the placer's timing and
routability aims off; the ports are fixed by the floorplan, so the option did nothing else. Without it the
placer weights nets by timing and makes room where routes crowd.

Fences (r4). The placer's log showed its spreading stalled at an overflow of 0.184 for 3,000 iterations
(target 0.10), with the cells it had added for timing (19,866 µm²) left to 234,920 µm² of free rows: those
outside every fence, that is, the channels. Every repair that follows does the same with its cells, which no
fence holds. At the clock tree, hold repair put 23 delay cells for the ring SRAMs' inputs at the mouth of the
central channel, 1.5 to 2.3 mm from the pins that they pad (``A_BIST_DIN[4]`` of bank 0, driven from 45 µm
away, got its cell at 993.6, 1,568.7 µm), and legalizing then pulled them 110 µm into the west block, where the
routed layout kept them. Their wires ran from the ring SRAMs up through the
west block and gave the vertical congestion beside the SRAMs and the clock stage's -3.98 ns. The fences now
hold each side's cells while the placer spreads them, the placer adds no cells of its own meanwhile
(``-keep_resize_below_overflow 0``), and the fences are removed after it. Spreading then ended at 0.096 in 393
iterations, and no repair cell stands more than 50 µm outside the box of its nets' other pins on the final
layout, except at the east ports, whose pins count too.

Ring SRAMs (r5). What overflowed in r4 was the strip between the ring SRAMs and the die's west edge, 10.08 µm
of the core's margin: vertical edges at x of 0 to 14.4 µm beside banks 1 to 3. The wires there were the read
data of banks 0 and 1 and the memory test's data for banks 1 to 3, between the two pin channels. The SRAMs' data
pins lie at one end of their pin edge (``A_DIN[4]`` 48 µm from it, ``A_ADDR[0]`` 204 µm), and that end faced
the strip. In trials, closing the strip to signals gave 77 overflowed edges along the SRAMs' pin edges, and
standing the SRAMs 10 µm further in left two edges, one of them still in the strip. Turned by 180° and
mirrored (R180 and MY for the lower and upper SRAM of each pair, pins still facing across the channels), the
data pins face the open west block, and in r5 and r6 the strip held no overflow.

Clock rules (r6). Two edges remained in a corner of the solver's matrix, a register file with a clock gate for
each word and a wide read mux. The wires listed at those edges were mostly the inner levels of the gated
trees (``clknet_0_*``, ``clknet_2_*``, ``clknet_3_*``), to which the tree builder gives its wide rule by
default. With the wide rule on the roots alone the top routes globally without overflow,
and detailed routing ends without a marker. Padding the matrix's cells by a site (a trial on r2) only moved its
overflow 150 µm south.

Supply straps in the central channel (r7). A clean checkout of 159d6d7, with the layouts of r6, gave SIGNOFF
PASS for the partition (28 checks), and the top failed one check, the static drop on VSS: 1.354% against 1%,
16.2 mV at ``clkbuf_3_0_0_clk`` (2,120.12, 1,546.32 µm). Binned by 250 µm, every bin above 10 mV lay in the
central channel between the partitions, at 11 to 16 mV over x of 1,000 to 4,750 µm, and the rest of the die
stayed under 10 mV. The top's TopMetal2 straps come in pairs at a pitch of 60 µm, and at their offset of 20 µm
only a VDD strap (1,551.34 to 1,571.34 µm) crossed the 37.8 µm channel (1,542.24 to 1,580.04 µm), while the VSS
straps ended 0.9 µm below and 1.3 µm above it. The channel's VSS TopMetal1 pieces thus had no via up, and its
rows' VSS rails were fed from the channel's ends. An offset of 4.8 µm puts VDD at 1,536.14 to 1,556.14 µm and
VSS at 1,566.14 to 1,586.14 µm, and both rails' pieces in the channel get their vias. The grid
changed the placement a little, and the first global route leaves one gcell edge over its adjusted capacity (24
wires against 23 at x of 0 to 7.2 µm, y of 504.0 to 511.2 µm, beside the ring SRAM of bank 2, with free tracks
left). Trials on r7 that closed the strip to signals below TopMetal1 gave 30 edges over the SRAMs instead. The
route after repair, from which detailed routing goes on, has no overflow.

Overflow after repair. The flow counted a stage's overflow from the congestion report of its last route, the
incremental route after repair, and the top of r7 read one edge there, the edge of its first route. The layout
tool's log of the route after repair says that this route stored no congestion markers of its own, and that its
report holds the markers of the earlier route: the router keeps a route's markers in the database and writes
them again into the report of a later route that has none. Since commit 90710dd the flow removes the markers
once the first route's report is written, each report holds the edges of its own route, and the stage reports
both counts, ``overflow`` after repair and ``overflow_first_route``. The release's top has 0 edges after repair
and 1 in its first route, and the partition 0 and 0. With that flow the final DEFs of all four levels are byte
for byte those of releases 1.1 and 2.0 (957237cd…, f87d025f…, 5ca7ef1f…, 1d94230f…). The count still finds an
edge that the route after repair leaves: on trial q1 (Worst paths of each mode) it gives 1 after repair (x of
432.0 to 439.2 µm, y of 244.8 to 252.0 µm, 20 wires against 19, beside bank 1) and 0 for the first route, and
the router's log of that route names the same edge.

These settings are the derivative's: the Makefile assigns release 1.1 its own (fences through the layout,
``MX R0``, the tree builder's default rules, the straps' offset of 20 µm), and release 1.1's final DEFs are
unchanged, 957237cd… and f87d025f… as released. The partition's placement still runs with ``-skip_io``. Its
placed setup (+0.305 ns) lies within 0.09 ns of its final one (+0.391 ns), and it was left as it is.

Placed timing
-------------

With the placer's timing aim on and no cells held in the channels, the top's placed setup is +0.433 ns at the
slow corner, 0.19 ns (2.9% of the period) above the final +0.240 ns. The nulled stream from the combiner to the
east output register, -0.506 ns at placement in the first pass, has +0.878 ns placed and +1.002 ns on the final
layout with its extracted wires (``report_checks -to m_axis_nulled_tdata*/D``). At placement it now runs through
a chain of inverters of sizes 2 to 8 with slews of at most 0.42 ns, where the first pass had 1 ns slews.

=============== =========== =============== =========== ============
level           placed      global routing  final       final hold
=============== =========== =============== =========== ============
partition       +0.305 ns   +0.112 ns       +0.391 ns   +0.084 ns
top             +0.433 ns   +0.022 ns       +0.240 ns   +0.084 ns
=============== =========== =============== =========== ============

Pictures
--------

``make heatmaps VARIANT=sqm24`` draws the top's placement density (``doc/images/sqm24_top_density.png``), its
west block at a scale that shows the cells (``sqm24_top_west_placed.png``), and the congestion of global routing
(``sqm24_top_congestion.png``). The congestion map comes from the picture tool's own global router run again on
the global-routed placement with the flow's capacities, because the layout tool draws no picture; that router
found no overflow either. The density is even over the west block, with the densest bins in the solver's
matrix and the covariance lanes, and the channels between the partitions hold only repeaters.

Hand-off views against the sign-off
-----------------------------------

On the release layouts the top's views give +0.2406 ns of setup at the slow corner and the sign-off +0.2340 ns;
at the fast corner they give +0.0839 ns of hold and the sign-off +0.0825 ns. Both name the same worst setup path,
from the ring SRAM of bank 1 (``A_DOUT[2]``) to its read register ``u_snapshot_ring.g_bank[1].u_sram.rdata[2]``,
and the same worst hold path, from ``u_ring_mbist.bist_addr[0]`` to the ring SRAM of bank 0.
``scripts/handoff/compare_extractions.tcl`` times the views' netlist with the project's constraints in OpenSTA,
one corner a session, once with the views' SPEF (the layout tool's extraction) and once with the sign-off's
(OpenRCX on the final DEF), in ns:

================================================ =============== ================= ===============
part of the path, slow corner                    views' SPEF     sign-off's SPEF   slack changed
================================================ =============== ================= ===============
clock latency at the SRAM's ``A_CLK``            3.7821          3.7637            +0.0184
SRAM clock to ``A_DOUT[2]``, buffer and wire     5.7593          5.7623            -0.0030
clock latency at the read register               3.4267          3.4078            -0.0189
clock reconvergence pessimism                    0.2875          0.2861            -0.0014
setup time                                       0.3982          0.4000            -0.0018
slack                                            +0.2406         +0.2340           -0.0066
================================================ =============== ================= ===============

The views' extraction holds 1.1% more capacitance over all nets (1,671.3 pF against 1,652.6 pF at the slow
corner, 1,553.0 pF against 1,538.3 pF at the fast one). It delays both clock branches by about 19 ps, which
cancels, and the data path and setup time give the rest. The spread is 0.007 ns against the base's 0.071 ns,
and here the views read higher than the sign-off. The first pass's 0.101 ns, with the views the lower figure,
came from layouts that this release no longer builds, and they were not rebuilt for the comparison. The chip
should take the lower figure of each check, the sign-off's +0.2340 ns of setup and +0.0825 ns of hold at the top.
On the layouts of r6 the same comparison gave +0.2314 ns against +0.2195 ns on the same path, 12 ps, with the
capture clock delayed 9 ps more than the launch by the views' extra capacitance.

The partition's views give +0.3906 ns of setup and +0.0925 ns of hold in the same sessions, the sign-off's SPEF
+0.4093 ns and +0.0853 ns (the sign-off's own runs: +0.4090 ns and +0.0853 ns). The views' extraction holds 1.3%
more capacitance there too (1,274.8 pF against 1,258.0 pF at the fast corner).

The read-back of the views fails one check, ``sqm24_partition/timing/func``: the views' hold at the fast corner
is +0.0925 ns and the flow's final report +0.0840 ns, 8.5 ps apart against the read-back's 5 ps. The final
report's worst hold is the output ``nulled_out_q[4]``, whose port budget refers to the clock pin of
``g_channel[2].u_tracking_channel.u_correlator.capture_i[9]`` in both. The layout tool times that check against
the reference register's late clock latency (0.7289 ns) less 0.019 ns of reconvergence pessimism, for +0.0842
ns, and OpenSTA against its early latency (0.6595 ns), for +0.1347 ns with the views' SPEF and +0.1336 ns with
the sign-off's. The final report is thus 50 ps pessimistic at that port, and the views and the sign-off agree on
it. A trial that timed the final report one corner a session gave the same +0.084 ns, so the corners loaded
together are not the cause. The failing check stays as it is and is listed. Every other check of the read-back
passed on the release layouts, and ``make test-handoff VARIANT=sqm24`` fed it a damaged copy of the views and
got exactly the four expected failures beside the one of the intact views. After the flow of 90710dd rebuilt the layouts in the
working checkout, ``make handoff read-back-handoff test-handoff VARIANT=sqm24`` wrote the 22 views of LEF,
Liberty, SPEF, Verilog and SDC byte for byte as before, the read-back failed the same one check, and the test of
the read-back passed.

Worst paths of each mode
------------------------

From the sign-off's timing reports on the release layouts (``build/signoff/LEVEL/timing/MODE/CORNER``).
``bist`` equals ``func`` at both levels, and hold is the same in every mode.

========= ============ ============== ====================================================== ===========
level     modes        check, corner  worst path and class                                   slack
========= ============ ============== ====================================================== ===========
top       func, bist   setup, slow    ring SRAM of bank 1, ``A_DOUT[2]`` to                  +0.2340 ns
                                      ``u_snapshot_ring.g_bank[1].u_sram.rdata[2]``, SRAM
                                      read: 5.43 ns of the SRAM's own clock to output
top       func, bist   setup, fast    ``scan_in[13]`` to ``u_partition_sw/scan_in[5]``,      +1.6382 ns
                                      port to partition pin under the scan budget
top       shift        setup, slow    ``u_jtag_tap.tdo`` (falling ``tck``) to ``tdo``,       +8.4324 ns
                                      the TAP's port budget
top       every mode   hold, slow     ``u_ring_mbist.bist_addr[0]`` to ``A_BIST_ADDR[0]`` of +0.2506 ns
                                      the ring SRAM of bank 0
top       every mode   hold, fast     the same path                                          +0.0825 ns
partition func, bist   setup, slow    ``dump_in_tvalid`` to                                  +0.4090 ns
                                      ``u_dump_chain.fifo_data[0][62]``, port to register
                                      under the 60% port budget
partition shift        setup, slow    the same path, budget 24 ns                            +13.7426 ns
partition every mode   hold, slow     ``g_channel[2].u_history_queue.command_wdata[25]`` to  +0.2405 ns
                                      the history SRAM's data pin
partition every mode   hold, fast     ``g_channel[2].u_history_queue.command_wdata[5]`` to   +0.0853 ns
                                      the history SRAM's data pin
========= ============ ============== ====================================================== ===========

The top's worst setup path is the SRAM's read. Of its 5.76 ns from ``A_CLK`` to the register's D pin, 5.43 ns is
the SRAM's own clock to output at the slow corner, and 0.33 ns a buffer beside the pin (``max_cap70880``) and
its wire of 0.088 pF to the read register, which the placer put about 340 µm away in the other pin channel at
(347.9, 561.3 µm), beside the read-out logic. The SRAM's clock pin is also reached 0.36 ns after the read
register's, since the SRAMs hang on the register tree once it is built. Read registers placed at their SRAMs' pins would gain most of the 0.33 ns.

Two trials on the flow of c236929, from the top's floorplan, placed the 128 read registers at their SRAMs'
data pins, 21 µm from the SRAM's edge in its pin channel, the rest of the flow as released:

========================================= ============ ============ ============ ============ ==========
top, trial                                setup at     overflow     final        cells,       cell area
                                          global route after repair setup, hold  routed       µm²
========================================= ============ ============ ============ ============ ==========
r7, release                               +0.022       0            +0.240,      85,864       1,588,734
                                                                    +0.084
q1: registers held at the pins through    +0.194       1            --           --           --
global placement, then free
q2: registers moved to the pins after     +0.078       0            +0.319,      92,463       1,642,829
global placement                                                    +0.095
========================================= ============ ============ ============ ============ ==========

In q2 the SRAM reads leave the worst paths, and the worst setup path is a reset's recovery check at +0.319 ns,
but repair at global routing rebuilt more logic than in the release (23,043 cells resized against 15,328, and
370 buffers removed against 1,592), and the top's cells grew by 3.4%. That puts its routed utilization at
61.0% of its own area, against 59.2% and the target of 60%, and its power up with the cells. In q1 the
registers' outputs, which go to the read-out logic in the other pin channel, cross between the channels on the
SRAMs' east side and leave one edge over capacity there after repair. Neither trial was taken into the release,
and the read registers' placement stays open with these figures.

Tests
-----

History queue's lost count. The partition's draw keeps the survivor in ``rtl/history_queue.sv`` that holds bit
14 of the lost count at 0 below saturation (``lost_sum[14]`` stuck at 0 in the mux ahead of ``lost``), which
the top-level bench cannot reach in its runs. A unit bench of the queue reaches 65,675 lost records in 262,231
cycles, and ``make test-unit-history-queue`` requires it to fail on a copy with that mutation, which it does at
16,384 lost records (``runs/mutants.rst``, Unit bench of the history queue). The target runs in ``make ci`` and
took 2.6 s. The draw is unchanged, and the sign-off still lists the survivor.

Testbench time. The derivative's twelve runs took 70.3 s in ``tb/run.sh`` and 67 s (top) and 68 s (partition) in
the sign-off on an idle machine, and 78 to 79 s in the release runs beside other work, over the guideline of
40 s. The bench itself takes about 6% of it (a profile of the virus run), and the design simulates at 8,300 to
10,100 cycles a second in every run. Most of the 594,000 cycles are fixed by the checks: the saturation run needs
213,928 cycles (53,482 samples at the specification's rate of one sample in four cycles, since the 28-bit
correlator saturates only after 51,842 full-scale samples at the case's carrier), the jammer run 67,616 (the
ring must fill and wrap), the stuck-bit memory test 12 tests of about 2,690 cycles, and the shift run a fill of
5,000 cycles against the 4,651 flip-flops of the longest chain. The bench already polls for the end of every
memory test and runs the TAP at the specification's 40 ns. The shortenings found (a shorter stall in the memory
test run, fewer instruction scans, a shorter wait after the last record) add up to about 3.5 s, and none was
made. The time is listed as open, with these figures.

Virus load activity
-------------------

``make virus-activity VARIANT=sqm24`` reads the sign-off's own activity of the virus window from the release
runs (``activity/activity.tcl``, 10,240 cycles from 75,169 ns), as ``runs/virus-activity.rst`` does for the
base. Toggles count one net for each driven output pin, divided by the 150 MHz clock, and the register share is
the mean rate of the flip-flops' Q pins.

============================== ============== ================= ============== =================
figure                         SQM-24 top     SQM-24 partition  release 1.1    release 1.1
                                                                top            partition
============================== ============== ================= ============== =================
nets                           86,835         74,564            85,405
toggles per net and cycle      0.1756         0.1717            0.177          0.157
without clock nets             0.1495         0.1426            0.153          0.134
registers                      13,432         14,677            13,426         8,002
share switching per cycle      0.0395         0.0465            0.0388         0.0431
SRAM accesses per cycle        0.0594 over 4  0.7522 over 6
============================== ============== ================= ============== =================

Release 1.1's figures are those of ``runs/virus-activity.rst`` (Release 1.1). The partition's activity rose a
little with its six channels, each of whose history SRAMs is accessed in one cycle in eight, and the top's is
near the base's, since its own logic is the base's. Neither level comes near the half of the nets that the
requirement expects of the run, for the reasons given for the base.

Sign-off and release runs
-------------------------

Whole run from a clean checkout. A clean clone of 90710dd (the flow of 8b9ccd9 with the overflow counted after
repair), with an empty build folder, ran ``make signoff VARIANT=sqm24 THREADS=8`` in 98.8 minutes, with nothing
else running beside it for most of that time. It synthesized and laid out both levels, and their final DEFs are
byte for byte the release's: partition 5ca7ef1f4d40f7d9…, top 1d94230ff167492f…. The partition's run with
``--record`` gave SIGNOFF PASS with 29 checks (DRC 2,374 s of its time), the lock against the locked limits among
them, and the top's SIGNOFF PASS with 30 checks, the record not applicable in a recording run. The figures that
both runs wrote to ``runs/signoff.csv`` equal those already committed, line for line. The make then ran the netlist
simulations, the cross-level checks and the shift run's fill, and all passed: the scan shift through all 8 chains
of the partition and 17 of the top with one clock domain a chain, the memory test of all 28 SRAMs through the TAP
(29 runs, a stuck bit caught in each SRAM, done by 2,868 cycles), the TAP's instructions (87 scans), no control
output unknown after reset at either level, flat timing across the levels (+0.234 ns of setup and +0.083 ns of hold
at worst over 383,412 instances in every mode), the routed utilization (61.0% and 59.2%), the channels, the
outline, the partitions' clock arrival (at most 0.082 ns before the top's), the summed drop at 1.25 times virus
power (at most 1.031% in ``u_partition_sw`` and 1.095% at the top's worst VSS pin) and the fill for the longest
chain at the pins (4,651 flip-flops). Then, in the same clone, ``signoff run signoff/sqm24_partition.toml
--release`` gave SIGNOFF PASS with 30 checks in 21 minutes, lock and record among them (24 of 24 figures within
2%), and ``signoff run signoff/sqm24_top.toml --release`` gave SIGNOFF PASS with 31 checks in 25 minutes, lock,
levels and record among them (26 of 26 figures within 2%). Nothing was pending in either run.

The runs below came first and are kept as they were made; the whole run above supersedes them as the release's
sign-off.

Partition. A clean clone of 159d6d7 with an empty build folder ran ``make signoff VARIANT=sqm24 THREADS=8``. It
built both levels, and the partition's run with ``--record`` gave SIGNOFF PASS with 28 checks in 43 minutes
(the record check not applicable until a record exists). The partition's layout is the release's: its final DEF
is 5ca7ef1f4d40… in that clone, in the working build and in the clean clone of c5d0615 below. The top's run
there failed the drop check (r6, above) and was stopped, and the netlist simulations and cross-level checks of
that run were not reached. ``signoff run signoff/sqm24_partition.toml --release`` in the same clone then gave
SIGNOFF PASS with 29 checks in 30 minutes, the record among them (24 of 24 figures within 2%). That clone has no
locked limits beside it, so the lock check was not applicable there; the working checkout's runs compare it.

Top. On the layouts of 8b9ccd9, in the working checkout with the partition's sign-off results of that clone
(its GDS taken over with them, equal to the working build's but for its timestamps), the top's figures were
recorded with ``signoff run signoff/sqm24_top.toml --record --only`` in two runs: the checks of size, placement,
structure, bench, slack, constraints, routing and goals, and then power and drop once the partition's own run
was in place. The first of these counted the partitions at no power (110.6 mW) and is superseded by the second
(485.5 mW). Then ``signoff run signoff/sqm24_top.toml --release`` gave SIGNOFF PASS with 31 checks in 32.5 minutes, the
lock against the locked limits and the record (26 of 26 figures within 2%) among them. Its DRC and LVS take the
partition as a black box that passed in the partition's own run.

The last lines of the two release runs in the clean checkout of 90710dd::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 645 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS sqm24_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  ir           2 of 2 items passed, 1060 s
    PASS  lvs          11 of 11 items passed, 1073 s
    PASS  drc          3 of 3 items passed, 1146 s
    PASS  mutants      2 of 2 items passed, 1528 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS sqm24_top: 31 passed; not applicable: frozen, rebuilt, faults

================================ ================================ ================================
figure                           partition                        top
================================ ================================ ================================
setup, func and bist, slow       +0.4090 ns                       +0.2340 ns
setup, shift, slow               +13.7426 ns                      +8.4324 ns
hold, fast, every mode           +0.0853 ns                       +0.0825 ns
TNS                              0 in every mode and corner       0 in every mode and corner
power at virus load              93.73 mW                         485.51 mW, each partition at
                                                                  93.73 mW
drop at virus load, VDD and VSS  0.115% and 0.104%                0.870% and 0.876% (10.44 and
                                                                  10.51 mV)
mutants, all and control         29 of 30, 17 of 20               28 of 30, 17 of 20
DRC, LVS                         0, clean                         0, clean
================================ ================================ ================================

The top's worst drop lies at the south end of the east strip (4,924 to 4,930 µm, 26 to 30 µm), and the
central channel now drops less than the rest of the die.

Own checks. ``make netlist-sim equivalence VARIANT=sqm24 THREADS=4`` on the release layouts passed: the scan
shift through all 8 chains of the partition and 17 of the top (longest 1,835 in a partition, 981 in a top
segment, 4,651 at the pins), one clock domain a chain at both levels, the memory test of all 28 SRAMs through
the TAP with a stuck bit caught in each (29 runs, done 2,868 cycles after the start), the TAP's instructions (87
scans), no control output unknown after reset on RTL and netlists at both levels, and both layouts proved equal
to the RTL. ``make bench-shift-fill VARIANT=sqm24`` passed with a fill for 4,651 flip-flops. The netlist
simulations and the equivalence pick each level's newest layout by file time; in the working build the top's
global-routed DEF had been written again after its final one with the same content, so the first run took it,
and the final DEFs were touched and both ran again on them.

``make levels VARIANT=sqm24`` on the release runs passed: flat timing across the levels (383,412 instances) gives
+0.234 ns of setup and +0.083 ns of hold in every mode, as each level alone, the routed utilization is 61.0% and
59.2%, the channels 37.8 and 39.8 µm, the die 1.600:1, the partitions' clock arrives at most 0.082 ns before the
top's, and the summed drop at 1.25 times virus power is at most 1.031% in a partition instance
(``u_partition_sw``, VDD) and 1.095% at the top (VSS), against 2%.

Test loads. ``make load-studies-mbist load-studies-shift``, ``make load-ir`` and the loads' figures, all with
``VARIANT=sqm24`` on the release layouts:

============================ ========================== ========================== ==========================
figure                       virus                      memory test, 28 SRAMs      scan shift, 25 MHz
============================ ========================== ========================== ==========================
partition power, drop        93.73 mW, 0.115% / 0.104%  64.71 mW, 0.188% / 0.185%  49.81 mW, 0.043% / 0.040%
top power, drop              485.5 mW, 0.870% / 0.876%  340.3 mW, 0.664% / 0.676%  250.8 mW, 0.374% / 0.371%
                                                                                   (own grid analysis)
summed at 1.25 times         1.031% / 1.095%            0.834% / 0.845%            0.511% / 0.467%
tap currents, all five       404.5 / 402.8 mA           283.5 / 282.0 mA           209.0 / 208.1 mA
============================ ========================== ========================== ==========================

Drops are VDD / VSS. The summed figure is the worst over the partition instances and the top's worst pin.
The sign-off's study of the top at the shift load counted the partitions at the power that the settings give,
as for release 1.1, and the project's own grid analysis with the shift simulation's activity stands in for the
top there. Each tap's current is in ``doc/integration.rst`` (SQM-24, Power), and the maps of each rail at each
load are in ``doc/images``.

Clean checkout. A clean clone of c5d0615 (flow of 8b9ccd9) with an empty build folder ran ``make gds-partition
views-partition gds-top VARIANT=sqm24 THREADS=8`` in 5.9 minutes beside other runs and built both final DEFs
byte for byte as the release's: partition 5ca7ef1f4d40f7d9…, top 1d94230ff167492f…. Its GDS files differ in
their timestamps only. The whole run from a clean checkout of 90710dd (Sign-off and release runs) built them again.

