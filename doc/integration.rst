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

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the top layout with its four partition instances
   * - LEF
     - the abstract with pins, obstructions and the supply taps
   * - Liberty
     - the block's timing model at the slow and fast corners
   * - netlist
     - the final Verilog netlist of the top and the partition
   * - SPEF
     - the extracted parasitics of each level
   * - SDC
     - the constraints for the ``func``, ``shift`` and ``bist`` modes
   * - IR maps
     - per-rail static drop at virus load, for the top and each partition instance

The Makefile builds every view from a clean checkout. The scan shift and memory BIST simulations on the final
netlist come with the views.
