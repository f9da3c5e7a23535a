Integration notes
=================

Aldergrove-SQM is delivered as one hard block, ``sqm_top``, with its four partition instances inside. Samples
enter on the west edge, both east streams leave on the east edge, and the AHB-Lite, scan and TAP pins sit on the
north edge over the west block. The south edge carries supply taps only. The ports and registers are specified
in the interface document.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/sqm_top/`` and
``build/handoff/sqm_partition/``, with the log of each session in ``build/handoff/logs/``. Every file is named
after its level. The top's views are what the chip takes. The partition's views serve flat timing and checks
inside the block.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``sqm_top.gds``
     - the final layout, with the four partition instances in the top
   * - LEF
     - ``sqm_top.lef``
     - the abstract, with the size, the signal pins, the VDD and VSS taps (TopMetal2 at the top, TopMetal1
       stripes in the partition) and an obstruction on every layer that the level uses, open only within
       5 µm of the edge
   * - Liberty
     - ``sqm_top_slow.lib``, ``sqm_top_typ.lib``, ``sqm_top_fast.lib``
     - the timing model at the slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast (1.32 V, −40 °C,
       the SRAM's view at −55 °C) corners, each written in a session of its own from the functional mode's
       constraints, without the budgets' driving cells. The model carries the block's clock insertion delay.
   * - netlist
     - ``sqm_top.v``
     - the final Verilog netlist, with filler cells, in which each partition is an instance of
       ``sqm_partition``
   * - SPEF
     - ``sqm_top_slow.spef``, ``sqm_top_typ.spef``, ``sqm_top_fast.spef``
     - the parasitics of the final layout. The kit's extraction rules hold one process corner, so the
       typical file is the extraction itself, and the slow and fast files carry a capacitance 12% higher and
       12% lower in their ``*C_UNIT``.
   * - SDC
     - ``sqm_top_func.sdc``, ``sqm_top_shift.sdc``, ``sqm_top_bist.sdc``
     - the constraints of each mode, written by the timer once they were read on the final layout at both
       corners. They source no other file and hold no variable. Every port budget is a number, taken from
       the clock arrival at the register that the file names with ``-reference_pin``.

The views are built from the final database and GDS of each level as the layout left them, and
``make handoff`` builds no layout. Run ``make gds-partition views-partition gds-top`` first. A missing input
stops it. The partition's LEF, Liberty and SPEF are copies of the views that the top was laid out and timed
with. The per-rail maps of static drop at virus load, for the top and each partition instance, are drawn into
``doc/images`` by ``make ir-maps`` after both sign-off runs and are not part of the hand-off.

``make read-back-handoff`` reads the views back as the chip's integrator does. It writes its verdicts to
``build/handoff/read_back.txt`` and the timer's sessions to ``build/handoff/read_back/``, and it fails on any
mismatch or on a view that can't be read. Each check below runs for both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - passes when
   * - ``files``
     - all 12 views of the level are present and not empty
   * - ``lef/size``
     - the LEF's size equals the box of the GDS's top cell
   * - ``lef/pins``
     - every pin of the LEF has a label in the GDS on its own layer and within one of its ports, with no label
       left over
   * - ``ports``
     - the netlist's ports equal the LEF's signal pins and the pins of the model at every corner, with their
       directions
   * - ``instances``
     - the top's netlist holds as many ``sqm_partition`` instances as its GDS, which draws the partition over
       the same box as the partition's own GDS
   * - ``sdc/``\ *mode*
     - the written SDC is standalone, with every budget a number
   * - ``timing/``\ *mode*
     - OpenSTA, on the netlist with the SPEF, the written SDC and the partition's Liberty, gives the setup slack
       at the slow corner and the hold slack at the fast corner within 5 ps of the same timer on the project's
       own constraints, and in the functional mode within 5 ps of the flow's final timing report. The timer
       reads every view without a warning, and every net with a load has parasitics.

The written SDC takes its reference registers from the clock arrivals on the extracted layout, as the sign-off
does. The flow's final report reads the functional constraints again once the layout is extracted, so its
budgets count from the same registers and its slack agrees with the views' (+0.2814 ns at the top in the clean
checkout of 65e1af9). ``make test-handoff`` feeds
the read-back a damaged copy of the views and expects exactly its failures.

Slack of the views and of the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's views give +0.281 ns of setup slack at the slow corner in the functional mode, and the sign-off gives
+0.352 ns on the same layout. The first figure is the flow's final report and the read-back of the views
(0.2814 ns) in the clean checkout of 65e1af9, the second that of the top's sign-off run there and of its
release run (record Sign-off from a clean checkout). Both name the same worst path, from
``u_sample_ingress.sample_valid`` to the product register ``u_covariance_accumulator.g_lane[0].term[15]``.

The two sides share the netlist, the constraints, the 5% derates on every cell and net, the 0.2 ns setup
uncertainty of ``clk``, propagated clocks with reconvergence pessimism removed, and the factor of 1.12 on the
wire capacitance at the slow corner, which both SPEF files carry in ``*C_UNIT``. They differ in the extraction.
The views' SPEF is the layout tool's own extraction of the final database, and the sign-off extracts the final
DEF again with OpenRCX. Both read the kit's rules file. On the same layout the layout tool's extraction has
2.5% more wire capacitance (840.5 pF against 820.3 pF at the slow corner) and 0.4% less resistance. On the worst
path the data nets carry 2.9% more capacitance, and the nets of the clock trunk from ``clk`` to the sixth level
4% to 25% more.

The worst path as OpenSTA times it at the slow corner with each SPEF, on the views' netlist and the project's
own constraints, in sessions at commit 3553bb9, in ns:

================================================ =============== ================= ===============
part of the path                                 views' SPEF     sign-off's SPEF   slack changed
================================================ =============== ================= ===============
clock latency at the launching register          2.8683          2.8169            −0.0514
data path, clock pin to D                        5.7713          5.7015            −0.0698
clock latency at the capturing register          2.5806          2.5348            +0.0458
clock reconvergence pessimism                    0.2085          0.2037            +0.0048
setup time                                       0.3341          0.3342            +0.0001
slack                                            +0.2814         +0.3519           −0.0705
================================================ =============== ================= ===============

The later clock at both registers cancels within 1 ps, so the 71 ps lie in the data path. The same sessions
changed one input at a time:

================================================================================= ==============
parasitics at the slow corner                                                     setup slack
================================================================================= ==============
views' SPEF                                                                       +0.2814 ns
sign-off's SPEF                                                                   +0.3519 ns
sign-off's SPEF with each net's capacitance raised to the views' value            +0.2808 ns
sign-off's SPEF with all capacitance 2.46% higher                                 +0.3109 ns
views' SPEF with all capacitance 2.4% lower                                       +0.3240 ns
================================================================================= ==============

The capacitance alone thus accounts for the whole difference, and the resistance for under 1 ps. A uniform
2.5% gives only 41 ps of it, because the extra capacitance is not spread evenly. On the path's nets under
2 fF it is 5% to 95%. The layout tool's timer on the final database gives
+0.2806 ns and +0.3511 ns with the same two files, so the timers agree to 1 ps. The layout tool's extraction of
the final DEF equals the views' SPEF net for net, and OpenRCX on that DEF writes the sign-off's file again, so
both sides read the same layout.

Hold moves the other way. At the fast corner the views give +0.0534 ns and the sign-off's file +0.0481 ns,
both on the path from ``u_snapshot_ring.write_data[97]`` to ``A_DIN[1]`` of the ring SRAM of bank 3, because
the extra capacitance delays the data by 5 ps more than the capturing clock. The partition's setup shows the
same spread, with +0.692 ns from its views and +0.706 ns in its sign-off run, and 3.6% more wire capacitance
in its views.

An integrator who times the views (netlist, SPEF and written SDC) should therefore reproduce +0.281 ns of setup
at the slow corner and +0.053 ns of hold at the fast corner, within the read-back's 5 ps, and not the
sign-off's +0.352 ns, which rests on the sign-off's own extraction and is not part of the hand-off. The final
DEF extracted with OpenRCX and the kit's rules gives the sign-off's figures again. Neither extraction has been
compared with a field solver, so the lower figure of each check is the block's margin, +0.281 ns of setup from
the views and +0.048 ns of hold from the sign-off.

Pins
----

The positions below were read from the PINS section of ``build/sqm_top/final.def``, the top's final layout as
built by the flow at commit 59ba1e6. The die is 3,973.92 × 2,483.46 µm with its origin at the south-west corner.
A position is the center of the pin, given as x on the north edge and y on the west and east edges, and bit 0 of
every bus lies at its west or south end. North pins are Metal2 shapes of 0.2 × 0.8 µm at y = 2,483.06 µm, on a
pitch of 8.16 µm to 8.64 µm. West and east pins are Metal3 shapes of 0.8 × 0.2 µm at x = 0.4 µm and
x = 3,973.52 µm, on a pitch of 12.18 µm to 12.60 µm in the west and 10.50 µm to 10.92 µm in the east. The
layout holds 357 signal pins.

.. list-table::
   :header-rows: 1
   :widths: 10 44 12 34

   * - edge
     - pins, in order
     - layer
     - position (µm)
   * - west
     - ``rst_n``, ``clk``, ``s_axis_sample_tvalid``
     - Metal3
     - 845.04, 857.22, 869.40
   * - west
     - ``s_axis_sample_tdata[127:0]``
     - Metal3
     - 881.58 to 2,432.22
   * - east
     - ``m_axis_nulled_tdata[23:0]``
     - Metal3
     - 745.08 to 993.30
   * - east
     - ``m_axis_nulled_tuser``, ``m_axis_nulled_tvalid``
     - Metal3
     - 1,004.22, 1,015.14
   * - east
     - ``m_axis_dump_tdata[63:0]``
     - Metal3
     - 1,025.64 to 1,706.04
   * - east
     - ``m_axis_dump_tlast``, ``m_axis_dump_tready``, ``m_axis_dump_tvalid``
     - Metal3
     - 1,716.96, 1,727.46, 1,738.38
   * - north
     - ``haddr[15:0]``
     - Metal2
     - 30.24 to 155.04
   * - north
     - ``hclk``
     - Metal2
     - 163.20
   * - north
     - ``hrdata[31:0]``
     - Metal2
     - 171.84 to 430.08
   * - north
     - ``hready``, ``hreadyout``, ``hresetn``, ``hresp``, ``hsel``
     - Metal2
     - 438.24 to 471.36
   * - north
     - ``hsize[2:0]``, ``htrans[1:0]``
     - Metal2
     - 480.00 to 496.32, 504.96 to 513.12
   * - north
     - ``hwdata[31:0]``
     - Metal2
     - 521.76 to 779.52
   * - north
     - ``hwrite``, ``scan_en``
     - Metal2
     - 788.16, 796.32
   * - north
     - ``scan_in[16:0]``
     - Metal2
     - 804.96 to 937.92
   * - north
     - ``scan_out[16:0]``
     - Metal2
     - 946.56 to 1,079.52
   * - north
     - ``test_mode``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - Metal2
     - 1,088.16 to 1,129.44

The west block spans x = 0 to 1,169.28 µm, so every north pin lies over it.

Power
-----

VDD and VSS each enter at five TopMetal2 taps, three on the north edge at W/6, W/2 and 5W/6 and two on the south
edge at W/3 and 2W/3, where W is the die width. A tap is one pin port whose shapes are the ends of the straps of
its trunk, each 24 µm wide, 6 µm apart and 2 µm deep at the die edge, so the north taps span y = 2,481.46 to
2,483.46 µm and the south taps y = 0 to 2.00 µm. The VDD tap lies west of the nominal position and the VSS tap
east of it. The chip's supply wire to a tap must cover every strap of the tap, because the block's drop was
analysed with the current entering all of them. The boxes were read from the top's final DEF of the flow at
commit 986a284.

.. list-table::
   :header-rows: 1

   * - place
     - edge
     - straps
     - VDD, x (µm)
     - VSS, x (µm)
   * - W/6
     - north
     - 4
     - 540.32 to 654.32
     - 670.32 to 784.32
   * - W/3
     - south
     - 2
     - 1,262.64 to 1,316.64
     - 1,332.64 to 1,386.64
   * - W/2
     - north
     - 4
     - 1,864.96 to 1,978.96
     - 1,994.96 to 2,108.96
   * - 2W/3
     - south
     - 3
     - 2,557.28 to 2,641.28
     - 2,657.28 to 2,741.28
   * - 5W/6
     - north
     - 4
     - 3,189.60 to 3,303.60
     - 3,319.60 to 3,433.60

The block uses every routing layer up to TopMetal2, so nothing of the chip is routed over it.

The block draws the most at the virus load. The table gives each tap's current at each load, from the grid
analyses of the release 1.1 layouts (virus load and memory test: the sign-off's runs and studies; scan shift: the
project's own grid analysis, record Test loads). The taps at W/6 feed most of the west block and carry the most.
The chip's supply should be sized for 1.25 times the largest figure of each tap.

.. list-table:: Tap currents, mA, VDD and VSS
   :header-rows: 1

   * - tap
     - virus load, 303.0 mW
     - scan shift, 154.8 mW
     - memory test, 220.2 mW
   * - W/6, north
     - 66.4, 81.3
     - 32.7, 39.6
     - 46.1, 58.2
   * - W/3, south
     - 41.3, 21.1
     - 20.4, 10.7
     - 32.7, 16.1
   * - W/2, north
     - 50.6, 65.7
     - 26.4, 33.8
     - 36.6, 49.0
   * - 2W/3, south
     - 43.0, 31.4
     - 22.5, 16.7
     - 31.3, 22.4
   * - 5W/6, north
     - 51.2, 53.0
     - 27.0, 28.2
     - 36.8, 37.8
   * - all five
     - 252.5
     - 129.0
     - 183.5

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` and ``bist``
     - ``shift``
     - uncertainty, setup and hold
     - use
   * - ``clk``
     - 150 MHz (6.666 ns)
     - 25 MHz (40 ns)
     - 0.2 ns, 0.05 ns
     - the down-converter's sample clock. The sample source and the receivers of both east streams must run on
       ``clk``.
   * - ``hclk``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - 0.6 ns, 0.05 ns
     - the AHB fabric clock
   * - ``tck``
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
     - 0.6 ns, 0.05 ns
     - the chip's test access port

The three clocks are asynchronous to each other in every mode. Every crossing inside the block goes through a
two-stage synchronizer or a handshake whose data is held, and the constraints bound each crossing to the faster
clock's period without checking hold. ``hclk`` and ``tck`` meet only through ``clk``. The constraints also apply
5% derates for on-chip variation to cells and nets.

Resets
------

Assert all three resets at power-up. Each reset is asserted asynchronously and can be asserted alone, and the
interface document gives the outcome of each.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - reset
     - release
     - first cycles after the release
   * - ``rst_n``
     - at any time. The block synchronizes it with two flip-flops in ``clk``.
     - The synchronized reset ends at the second ``clk`` edge after the release and the reset register of
       every other unit and partition at the third. The first vector accepted is the one at the third edge,
       with ``sample_time`` 0, and its nulled sample is sampled by the receiver at the tenth. A release within
       the synchronizer's setup window can take one edge more. On the bus side, a transfer accepted at the
       first to third ``hclk`` edge after the release ends with ERROR, one at the fourth or fifth ends with
       ERROR or is served, and one from the sixth on is served.
   * - ``hresetn``
     - on an ``hclk`` edge, as an AHB fabric does
     - A transfer in the first ``hclk`` cycle is accepted. The slave holds ``hreadyout`` low for at least two
       ``hclk`` cycles, until the register bridge shows idle, and then serves the transfer.
   * - ``trst_n``
     - at any time, with ``tms`` high
     - The TAP is in Test-Logic-Reset with ``IDCODE`` selected and the BIST start level 0, and takes ``tms``
       from the first rising ``tck`` edge after the release.

In ``test_mode`` the synchronizers and reset registers are bypassed, and ``rst_n`` resets the core directly.

Port budgets
------------

The budgets below are the chip's share of each path, from the block's own constraints. Every minimum delay is
0 ns. The constraints count each budget from the block's clock arrival at its registers, which the written SDC
names with ``-reference_pin``, and they assume an ``sg13g2_buf_4`` driving every input and 0.010 pF on every
output.

.. list-table::
   :header-rows: 1
   :widths: 50 10 10 30

   * - ports
     - clock
     - kind
     - budget outside the block
   * - ``s_axis_sample_tdata``, ``s_axis_sample_tvalid``
     - ``clk``
     - input
     - 2.7 ns
   * - ``m_axis_nulled_tdata``, ``tvalid``, ``tuser``, ``m_axis_dump_tdata``, ``tvalid``, ``tlast``
     - ``clk``
     - output
     - 3.0 ns
   * - ``m_axis_dump_tready``
     - ``clk``
     - input
     - 3.0 ns
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - ``hclk``
     - input
     - 10.0 ns
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - output
     - 10.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - ``clk``
     - input
     - 24.0 ns in ``shift``, 4.0 ns in ``func`` and ``bist``
   * - ``scan_out[15:0]``
     - ``clk``
     - output
     - 24.0 ns in ``shift``, not timed in ``func`` and ``bist``
   * - ``scan_in[16]``
     - ``hclk``
     - input
     - 24.0 ns in ``shift``, 12.0 ns in ``func`` and ``bist``
   * - ``scan_out[16]``
     - ``hclk``
     - output
     - 24.0 ns in ``shift``, not timed in ``func`` and ``bist``
   * - ``tms``, ``tdi``
     - ``tck``
     - input
     - 10.0 ns
   * - ``tdo``
     - ``tck``
     - output
     - 10.0 ns
   * - ``rst_n``
     - none
     - release
     - at most 6.666 ns from the pin to the first register, hold not checked
   * - ``trst_n``
     - none
     - release
     - at most 40.0 ns from the pin to the TAP, hold not checked

Every scan budget is 60% of its clock's period in the mode. ``scan_en`` and ``test_mode`` are held at 0 in
``func`` and ``bist`` and at 1 in ``shift``. ``tdo`` changes on the falling edge of ``tck``.

Tie-offs
--------

.. list-table::
   :header-rows: 1

   * - port
     - functional use
     - when unused
   * - ``scan_en``, ``test_mode``
     - 0, from the chip's test controller
     - 0
   * - ``scan_in[16:0]``
     - from the chip's scan controller
     - 0
   * - ``trst_n``, ``tck``, ``tms``, ``tdi``
     - from the chip's TAP chain
     - ``trst_n`` 0, which holds the TAP in reset so that memory BIST cannot start, ``tck`` 0, ``tms`` and
       ``tdi`` 1
   * - ``hsel``
     - from the fabric's decoder, one 64 KiB window
     - 0
   * - ``hready``
     - the fabric's HREADY
     - 1
   * - ``m_axis_dump_tready``
     - from the record receiver
     - 1, so that records are not held back and lost

HBURST, HPROT and HMASTLOCK are not ports. The ``partition_id`` inputs are tied inside the block. ``tdo`` is
driven 0 outside Shift-IR and Shift-DR and has no high-impedance state, so the chip's TAP chain takes it through
its own multiplexer.

Scan
----

The block has 17 scan chains on ``scan_in[16:0]`` and ``scan_out[16:0]``. Chain k (0 to 7) runs through chain k
of ``u_partition_nw`` and then of ``u_partition_ne``, and ends in a segment of the top's ``clk`` flip-flops.
Chain 8+k runs the same way through ``u_partition_sw`` and ``u_partition_se``. Chain 16 holds the top's ``hclk``
flip-flops only. Shift with ``scan_en`` and ``test_mode`` high at 25 MHz on ``clk`` and ``hclk``, and capture
with ``scan_en`` low and ``test_mode`` high. In ``test_mode`` every clock gate is enabled and ``rst_n`` resets
the core directly. The TAP and the SRAMs are not in the chains.

The lengths below are from the flow's chain reports of both levels in the build of commit 59ba1e6.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - partition chains
     - top segment
     - flip-flops at the pins
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - ``clk``
     - 2 × 1,000
     - 818
     - 2,818
   * - 3, 11, 15
     - ``clk``
     - 2 × 1,001
     - 819
     - 2,821
   * - 7
     - ``clk``
     - 2 × 1,001
     - 981, with the east strip
     - 2,983
   * - 16
     - ``hclk``
     - none
     - 110
     - 110

The chains hold 45,372 flip-flops, and a full load takes 2,983 shift cycles (119.3 µs). The scan shift
simulation (record Scan shift simulation) passed on every chain of the final netlists of the top layout of
commit 510ad1f with partition layouts of 853f27b and 0a58a97, which held 45,366 flip-flops with the longest chain
2,982. It has not been recorded on the build of 59ba1e6, whose top segments hold six flip-flops more.

Memory BIST and TAP
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0001. The instructions below were
run on the final netlists of the top layout of commit 510ad1f with the partition layout of 0a58a97 (record TAP
instruction simulation), after ``trst_n`` and after five ``tms`` ones. All 87 scans passed, and ``tdo`` was 0 at
every rising ``tck`` edge outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register bits
     - capture
   * - ``IDCODE``, selected in Test-Logic-Reset
     - 0x1
     - 32
     - 0x1A5D_0001
   * - ``MBIST_CTRL``
     - 0x8
     - 1
     - the start level
   * - ``MBIST_STATUS``
     - 0x9
     - 11
     - [0] done, [1] fail, [2] running, [6:3] ring SRAM s in bit 3+s, [10:7] partition p in bit 7+p (nw 0,
       ne 1, sw 2, se 3)
   * - ``BYPASS``
     - 0xF, 0x0, 0x2 to 0x7, 0xA to 0xE
     - 1
     - 0

Memory BIST tests all 16 SRAMs, the four ring SRAMs of the top and the three history SRAMs of each partition,
with March C- at 150 MHz. To run it, load ``MBIST_CTRL`` and shift a 1 into its data register. The run starts
when that level, synchronized into ``clk``, rises. Then load ``MBIST_STATUS`` and shift it until ``done`` is
set. A clean run reads 0x001, and a failing one sets ``fail`` with the bit of each failing ring SRAM or
partition. A run starts only on a rising level, so shift a 0 into ``MBIST_CTRL`` before the next run. The block
quiesces its own traffic before the test and resets its core afterwards, so the host must program it again. The
AHB slave answers ERROR during the run, and the result is also readable in the top ``STATUS`` register (0x010,
``bist_done`` in bit 16 and ``bist_fail`` in bit 17) once the run has ended.

The specification gives about 2,690 ``clk`` cycles (18 µs) for the run. In the record Memory BIST simulation
through the TAP, on the same final netlists, ``done`` was read 2,868 cycles after the start level was set, with a
poll every 110 cycles or so. The clean run and one run with a stuck bit in each SRAM all passed, and every fault
set ``fail`` and exactly the bit of its ring SRAM or partition. The models carry no timing, so the test at speed
rests on the timing sign-off of the ``bist`` mode.

Sign-off status
---------------

Release 1.1 is signed off. Both levels passed their whole sign-off runs from a clean checkout at commit e72df96
(SIGNOFF PASS), and the project's checks across the levels passed after them. Both also passed the release runs
(``signoff run --release``) on the same layouts. At the virus load the top drops 0.696% (VDD) and 0.828% (VSS)
and a partition at most 0.106%, and the summed drop at 1.25 times virus power is at most 1.035% against the
specification's 2%. At the scan shift load the top drops 0.331% and 0.400%, and under the memory test of all 16
SRAMs 0.832% and 0.889%, with at most 1.111% summed (record Test loads). The virus workload toggles about 0.18 of
the nets a cycle at the top and 0.16 in a partition, and scan shift about 0.43 with half the registers
switching. Density is not checked by the sign-off's DRC run and is left to the chip after its fill.

SQM-24
------

SQM-24 is delivered as ``sqm24_top`` with four instances of ``sqm24_partition``, six tracking channels each, 24
satellites and 28 SRAMs. Its ports, registers, clocks, resets, modes, port budgets and tie-offs are those of the
base, its constraint files source the base's, and the ``CHANNELS`` register reads 6 and 24. What differs is
given here, from the release 2.0 layouts (design commit 8b9ccd9).

Die and pins
~~~~~~~~~~~~

The die is 5,002.08 × 3,126.06 µm (15.64 mm², 1.600:1), with its origin at the south-west corner, and each
partition 1,964.64 × 1,530.90 µm. The positions below were read from the PINS section of
``build/sqm24_top/final.def``. North pins are Metal2 at y = 3,125.66 µm, west and east pins Metal3 at x = 0.4 µm
and x = 5,001.68 µm, and bit 0 of every bus lies at its west or south end. The layout holds 357 signal pins.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - edge
     - pins, in order
     - position (µm)
   * - west
     - ``rst_n``, ``clk``, ``s_axis_sample_tvalid``
     - 845.04, 862.26, 879.48
   * - west
     - ``s_axis_sample_tdata[127:0]``
     - 896.70 to 3,074.82
   * - east
     - ``m_axis_nulled_tdata[23:0]``, ``m_axis_nulled_tuser``, ``m_axis_nulled_tvalid``
     - 937.86 to 1,250.34, 1,264.20, 1,277.64
   * - east
     - ``m_axis_dump_tdata[63:0]``, ``m_axis_dump_tlast``, ``m_axis_dump_tready``, ``m_axis_dump_tvalid``
     - 1,291.08 to 2,147.46, 2,160.90, 2,174.76, 2,188.20
   * - north
     - ``haddr[15:0]``, ``hclk``, ``hrdata[31:0]``, ``hready``, ``hreadyout``, ``hresetn``, ``hresp``, ``hsel``,
       ``hsize[2:0]``, ``htrans[1:0]``, ``hwdata[31:0]``, ``hwrite``
     - 30.24 to 617.76, in this order
   * - north
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``, ``test_mode``, ``tck``, ``tms``, ``tdi``, ``tdo``,
       ``trst_n``
     - 624.48 to 882.72, in this order (``test_mode`` at 850.56, ``tck`` 856.80, ``tms`` 863.52, ``tdi``
       869.76, ``tdo`` 876.48)

The block uses every routing layer up to TopMetal2.

Power
~~~~~

VDD and VSS each enter at five TopMetal2 taps, 12 µm deep: on both edges at 0.12 W (600.25 µm), on the north edge
at 0.378 W (1,890.79 µm), and on both edges at 0.7805 W (3,904.12 µm), each rail's trunk beside the other's. The
table gives each tap's current at each load, from the sign-off's runs and studies of the release layouts (virus
load and memory test) and the project's own grid analysis (scan shift). The chip's supply should be sized for
1.25 times the largest figure of each tap.

.. list-table:: Tap currents, mA, VDD and VSS
   :header-rows: 1

   * - tap
     - virus load, 485.5 mW
     - scan shift, 250.8 mW
     - memory test, 340.3 mW
   * - 0.12 W, north
     - 62.6, 73.2
     - 33.4, 38.5
     - 44.4, 52.1
   * - 0.12 W, south
     - 77.7, 84.5
     - 38.7, 42.3
     - 57.1, 60.9
   * - 0.378 W, north
     - 77.4, 96.9
     - 39.7, 50.0
     - 53.9, 67.0
   * - 0.7805 W, north
     - 98.1, 85.5
     - 51.1, 44.6
     - 67.7, 59.0
   * - 0.7805 W, south
     - 88.7, 62.8
     - 46.0, 32.7
     - 60.5, 43.1
   * - all five
     - 404.5, 402.8
     - 209.0, 208.1
     - 283.5, 282.0

Scan
~~~~

The 17 chains run as in the base. Each partition chain holds 1,834 or 1,835 flip-flops, and the top's segments
818, 819 or, on chain 7 with the east strip, 981. Chains 0 to 15 hold 4,486 to 4,651 flip-flops at the pins and
chain 16 holds the 110 ``hclk`` flip-flops, 72,072 in all. A full load takes 4,651 shift cycles (186.0 µs at
25 MHz). The scan shift simulation on the release's final netlists passed through every chain with these
lengths, and each chain holds flip-flops of one clock domain (record SQM-24 release 2.0).

Memory BIST
~~~~~~~~~~~

The memory test covers 28 SRAMs, the four ring SRAMs and six history SRAMs in each partition, with the
instructions and ``MBIST_STATUS`` bits of the base: bit 7+p is set when any SRAM of partition p fails. In the
memory test simulation through the TAP on the release's final netlists ``done`` was read 2,868 cycles after the
start level was set, the same as the base, because the partitions' SRAMs are tested side by side. The clean run
and one run with a stuck bit in each named SRAM passed, each fault setting ``fail`` and exactly its bit.

Slack of the views and of the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's views give +0.2406 ns of setup at the slow corner and +0.0839 ns of hold at the fast corner, the
sign-off +0.2340 ns and +0.0825 ns on the same layout, on the same paths: the ring SRAM of bank 1 to its read
register ``u_snapshot_ring.g_bank[1].u_sram.rdata[2]``, and ``u_ring_mbist.bist_addr[0]`` to the ring SRAM of
bank 0. Timed in OpenSTA one corner a session on the views' netlist with each SPEF
(``scripts/handoff/compare_extractions.tcl``), the views' extraction holds 1.1% more capacitance, which delays
both clock branches of the setup path by about 19 ps, and the data path and the setup time give the 6.6 ps
between the two figures. The spread is thus 0.007 ns, against 0.071 ns in the base, and the views read the
higher figure. The partition's views give +0.3906 ns and +0.0925 ns, its sign-off +0.4090 ns and +0.0853 ns.
The chip should take the lower figure of each check, the sign-off's: +0.2340 ns of setup and +0.0825 ns of hold
at the top.

The read-back fails one check of the partition's views. It compares them with the flow's final report, whose
worst hold at the fast corner is the output ``nulled_out_q[4]`` at +0.0840 ns: the layout tool times that port
against the late clock latency of its budget's reference register, where OpenSTA and the sign-off take the early
latency and give it +0.134 ns. The views' worst hold, +0.0925 ns on a history SRAM's data pin, is 8.5 ps from
the final report's, against the read-back's 5 ps. The views agree with the sign-off at that port.

Sign-off status
~~~~~~~~~~~~~~~

Release 2.0 is signed off. One ``make signoff VARIANT=sqm24`` from a clean checkout of 90710dd rebuilt both levels
byte for byte as released and passed, and both levels then passed the sign-off's release runs in that checkout
(``signoff run --release``, SIGNOFF PASS with 30 checks for the partition and 31 for the top), with setup +0.409 ns
and +0.234 ns at the slow corner and hold +0.085 ns and +0.082 ns at the fast corner in every mode, and flat timing
across the levels gives +0.234 ns and +0.083 ns over 383,412 instances. At the virus load the top drops 0.870%
(VDD) and 0.876% (VSS) and a partition 0.115% and 0.104%, and the summed drop at 1.25 times the load's power is at
most 1.095%. Under the memory test of all 28 SRAMs the top drops 0.664% and 0.676%, and at the scan shift load
0.374% and 0.371%, with at most 1.095% summed at 1.25 times a load. The virus workload toggles 0.176 of the nets a
cycle at the top and 0.172 in a partition. Density is not checked by the sign-off's DRC run and is left to the chip
after its fill.
