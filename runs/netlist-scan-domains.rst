Scan chain clock domains
========================

The specification's Scan chains section allows one clock domain a chain. ``make netlist-scan-domains`` traces
every chain of the newest stitched layout of each level in the netlist written from its DEF, from
``scan_out[k]`` back through buffers, inverters, the flip-flops' scan data inputs and, at the top, the
partitions' chains to ``scan_in[k]``. The clock pin of each flip-flop on the way is then traced back through
buffers, delay cells, inverters and clock gates to a port. A chain passes when all its flip-flops reach one of
``clk``, ``hclk`` and ``tck``, and the same one. A clock from any other cell or port, a scan path through any other
cell, and a chain whose count, first or last flip-flop differs from the flow's chain report all fail.

The partition's chains are traced to its own ``clk`` port, and at the top each partition chain takes the domain
that its instance's ``clk`` pin reaches. Pin directions come from the kit's cell and SRAM LEF and from the
partition netlist's ports. The layouts are named with their commit as in the other netlist simulations. The check
is part of ``make netlist-sim`` and takes a few seconds a level.

Results
-------

``make netlist-sim THREADS=4`` and ``make netlist-sim VARIANT=sqm24 THREADS=4`` ran it on the final layouts of
both variants (base top ``f87d025f625a`` and partition ``957237cdc738``, derivative top ``1c8ff3c2f583`` and
partition ``1b9a8d01a9d5``). Every chain passed.

========= ========= ======== =====================================
variant   level     chains   flip-flops by clock port
========= ========= ======== =====================================
base      partition 8        ``clk`` 8,002
base      top       17       ``clk`` 45,262, ``hclk`` 110
SQM-24    partition 8        ``clk`` 14,677
SQM-24    top       17       ``clk`` 71,962, ``hclk`` 110
========= ========= ======== =====================================

Top chains 0 to 15 hold ``clk`` flip-flops only, their two partition chains included, and chain 16 the 110
``hclk`` flip-flops. No flip-flop of either variant is clocked through an odd count of inverters, and no chain
reaches ``tck``, whose TAP is not scanned.

Bad input
---------

``make test-netlist-scan-domains``, which ``make test-netlist-sim`` runs first, checks a small netlist of two
chains of three scan flip-flops each, clocked from ``clk`` through a buffer and a clock gate and from ``hclk``
through a buffer and an inverter. Chain 1 holds one ``clk`` flip-flop between two ``hclk`` ones behind a delay
cell. The check failed as it must, on that chain alone::

        1      3      3  clk 1 and hclk 2           flip-flops of 2 clock domains, clk 1 and hclk 2
    FAIL chain 1: flip-flops of 2 clock domains, clk 1 and hclk 2

Not checked
-----------

The trace stops at the first port, so a clock that a test mode multiplexer would switch fails the check rather
than being followed. Which clock edge a chain shifts on is counted but not judged, and the shift timing between
clock branches is the timing sign-off's.
