Routing of the partition
========================

The partition was taken from the placement of run p3r through the clock tree, global and detailed routing,
the routed ECO and fill to its final DEF and GDS (``make gds-partition views-partition``), from the
repository's RTL after commit d58b629. Both corners are repaired in every stage: slow (1.08 V, 125 C) with
the wire capacitance 12% over the platform's values, and fast (1.32 V, -40 C) with it 12% under, the spread
that the sign-off's extraction gives the kit. Routed stages are timed on extracted parasitics, scaled the
same way for each corner. Slack below is setup at the slow corner, hold at each corner.

One gcell edge over at global routing
-------------------------------------

With Metal2 offered at 35% of its tracks (adjustment 0.65), global routing left one edge over::

    violation type: Vertical congestion
        srcs: net:_02151_ net:_02189_ net:clknet_0__00350_ net:clknet_5_10_0_clk
              net:g_channel\[1\].u_history_queue.u_sram.rdata\[1\] net:net5187
        comment: capacity:5 usage:6 congestion:1
        bbox = (720.0000, 720.0000) - (727.2000, 727.2000) on Layer -

Detailed routing was clean there, but the stage must leave no overflow. Metal2 is now offered at 40% (0.6),
and global routing leaves none. Setup at global routing moved from +0.31 to +0.28 ns.

Antennas and the abstract
-------------------------

The top sees the partition only through its abstract, so each of the partition's 222 inputs gets an
antenna diode beside its first cell before global routing. The first abstract was written with every used
layer closed over the whole block, which also covered the pins on the west edge (the obstruction began at
x = 0, the pins lie between 0 and 0.8 um). The top's global routing then stopped (run td1 in
``top-routing.rst``). The abstract now keeps the shapes within 5 um of the block's edges and is closed
inside, which leaves every pin open.

Results
-------

=================== ========== ========== ========== ========== ========== ========== ==========
stage               setup (ns) TNS (ns)   hold slow  hold fast  overflow   router DRC cells
=================== ========== ========== ========== ========== ========== ========== ==========
placement           +0.48      0          -0.52      -0.23                            36,449
clock tree          +0.39      0          +0.24      +0.10                            38,934
global route        +0.28      0          +0.23      +0.08      0                     39,781
detailed route      +0.40      0          +0.17      +0.04                 0          39,781
routed ECO          +0.40      0          +0.27      +0.09                 0          39,973
final               +0.40      0          +0.27      +0.09      0          0          39,973
=================== ========== ========== ========== ========== ========== ========== ==========

Hold before the clock tree is against ideal clocks. Detailed routing left 0.035 ns of hold at the fast
corner against the 0.05 ns margin, and the routed ECO rerouted 439 nets to bring it to 0.091 ns. The final
database has no antenna violation by the technology LEF's rules, no unrouted net, no unconnected supply pin
and no unconstrained endpoint in any of the three modes. Cell area is 0.830 mm2, and with the three SRAMs
the core is 66.3% full (62.5% at placement). The whole partition, from synthesis to GDS and its three
timing views, takes about a minute and a half on 8 threads.

The sign-off's own extraction and timing on the final DEF (``signoff run signoff/sqm_partition.toml --only
slack,electrical``) passed both checks in every mode and corner, with 0.390 ns of setup slack and 0.088 ns
of hold slack, within 6 ps of the flow's figures. Not checked here: IR drop, the kit's DRC and LVS decks,
and the sign-off's other layout checks.
