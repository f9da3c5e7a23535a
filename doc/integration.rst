Integration notes
=================

Aldergrove-SQM is delivered as one hard block, ``sqm_top``, with its four partition instances inside. Samples
enter on the west edge, both east streams leave on the east edge, and the AHB-Lite, scan and TAP pins sit on the
north edge over the west block. The ports and registers are specified in the interface document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional and BIST
     - scan shift
     - source
   * - ``clk``
     - 150 MHz
     - 25 MHz
     - the down-converter's sample clock. The sample source and the receivers of both east streams must run on
       ``clk``.
   * - ``hclk``
     - 50 MHz
     - 25 MHz
     - the fabric clock, asynchronous to ``clk``
   * - ``tck``
     - up to 25 MHz
     - not used
     - the chip's test access port

The port budgets in the interface document are the chip's share of each path, measured from the clock at the
block's pins. The block's clock insertion delay is in its Liberty view.

Resets
------

Assert all three resets at power-up. ``rst_n`` can be released at any time, because the block synchronizes it.
``hresetn`` must be released on an ``hclk`` edge, as an AHB fabric does. ``trst_n`` can be released at any time
with ``tms`` high. Each reset can be asserted alone, and the interface document gives the outcome.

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

The block has 17 scan chains on ``scan_in[16:0]`` and ``scan_out[16:0]``. Chains 0 to 7 run through the north
row of partitions and chains 8 to 15 through the south row, each followed by a segment of the top's ``clk``
flip-flops.
Chain 16 holds the ``hclk`` flip-flops. No chain is longer than 8,000 flip-flops. Shift with ``scan_en`` and
``test_mode`` high at 25 MHz on ``clk`` and ``hclk``, and capture with ``scan_en`` low and ``test_mode`` high. In
``test_mode`` every clock gate is enabled and ``rst_n`` resets the core directly. The TAP and the SRAMs are not
in the chains.

Memory BIST
-----------

Memory BIST of every SRAM, 16 in the present build, is run through the TAP. Load instruction ``MBIST_CTRL`` (0x8) and shift a 1 into its
data register to start a run, then load ``MBIST_STATUS`` (0x9) and read it until ``done`` is set, about 18 µs
later. The ``fail`` bits name the failing ring SRAM or partition. A run starts on a rising start level, so shift
a 0 into ``MBIST_CTRL`` before the next run. The block quiesces its own traffic before the run and resets its
core afterwards, so the host must program it again. The AHB slave answers ERROR during the run, and the result
is also readable in the top ``STATUS`` register once the run has ended.

Power
-----

VDD and VSS each enter at five TopMetal2 taps, three on the north edge and two on the south edge. The block
uses every routing layer up to TopMetal2, so nothing of the chip is routed over it. The static IR drop inside
the block stays within 1.6% per rail at virus power, of the 2% per rail allowed at 1.25 times that power.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/sqm_top/`` and
``build/handoff/sqm_partition/``. Every file is named after its level. The top's views are what the chip
takes. The partition's views serve flat timing and checks inside the block.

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
       constraints, without the budgets' driving cells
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
   * - IR maps
     - ``doc/images``
     - per-rail static drop at virus load, for the top and each partition instance (``make ir-maps``, after
       both sign-off runs)

The views are built from the final database and GDS of each level as the layout left them, and
``make handoff`` builds no layout. Run ``make gds-partition views-partition gds-top`` first. A missing
input stops it. The partition's LEF, Liberty and SPEF are copies of the views that the top was laid out
and timed with.

``make read-back-handoff`` reads the views back as the chip's integrator does and fails on any mismatch or
on a view that can't be read:

- The LEF's size equals the GDS's top cell, and every pin of the LEF has a label in the GDS, on its own
  layer and within one of its ports, with no label left over.
- The netlist's ports equal the LEF's signal pins and the pins of the model at every corner.
- The top's netlist holds as many ``sqm_partition`` instances as its GDS, which draws the partition over
  the same box as the partition's own GDS.
- Each SDC is standalone, with every budget a number.
- OpenSTA, on the netlist with the SPEF and the written SDC of each mode and the partition's Liberty, gives
  the setup slack at the slow corner and the hold slack at the fast corner within 5 ps of the same timer on
  the project's own constraints, and in the functional mode within 5 ps of the flow's final timing report.
  The timer must read every view without a warning, and every net with a load must have parasitics.

The written SDC takes its reference registers from the clock arrivals on the extracted layout, as the
sign-off does. The flow's final report reads the constraints before the parasitics, so its budgets can
count from another register, and its slack can then differ from the views' by more than 5 ps.

``make test-handoff`` feeds the read-back a damaged copy of the views and expects exactly its failures.
The scan shift and memory BIST simulations run on the final netlists (``make netlist-sim``).
