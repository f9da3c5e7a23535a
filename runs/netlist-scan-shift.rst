Scan shift simulation
=====================

The layout flow swaps in scan flip-flops after the floorplan and stitches the chains by location after global
placement, and the sign-off does not trace chains. ``make netlist-scan-partition`` and ``make netlist-scan-top``
(``tools/netlist_sim.mk``, scripts in ``scripts/netlist_sim``) therefore shift a random pattern through every
chain of the newest stitched layout of each level and compare each length with the flow's chain report
(``reports/scan_chains.txt``). The DEF is written out as a Verilog netlist, which runs with the kit's cell models
in four states. The models carry no delay once their specify blocks are off, so the run-time copy gives every
flip-flop and latch output 100 ps, and the zero-delay clock tree and clock gates settle before data moves.

Each run names its layout and netlist by path and SHA-256 prefix, and the layout's commit, which is found from
the flow's content stamps as the TAP instruction record describes. A layout that no commit reproduces fails the
run, so a release run on committed sources needs only ``make netlist-sim`` again.

Both levels run in shift mode (``test_mode`` and ``scan_en`` high, 25 MHz) from an unknown state, with no reset.
Each chain's length is the single delay at which its output repeats its input's random bits, over at least 64
known bits, so a broken chain or an unknown output shows as no length at all. The top runs with
the partition's netlist in each of its four instances. Its testbench also watches the partitions' scan pins, so
each chain at the top pins is split into its top segment and the chains of its two partitions.

Results
-------

Netlists of the global-route stage (``5_route.def``), with the SHA-256 prefix of the Verilog written from them:
partition ``ca86133ba7aa`` (8,002 flip-flops), top ``dfe012317a40`` (13,190 flip-flops of its own and the
partition's netlist in each instance). Shift ran for 2,100 cycles at the partition and 8,100 at the top.

=========== ========== ======== ======== ========== ========= ========== =======
level       chains     top      west     east       at pins   report     limit
=========== ========== ======== ======== ========== ========= ========== =======
partition   0, 1, 2,                                1,000     1,000      2,000
            4, 5, 6
partition   3, 7                                    1,001     1,001      2,000
top         0, 1, 4,   807      1,000    1,000      2,807     2,807      8,000
            6, 8, 9,
            12, 14
top         2, 5, 10,  808      1,000    1,000      2,808     2,808      8,000
            13
top         3, 11      807      1,001    1,001      2,809     2,809      8,000
top         15         808      1,001    1,001      2,810     2,810      8,000
top         7          970      1,001    1,001      2,972     2,972      8,000
top         16 (hclk)                               110       110        2,000
=========== ========== ======== ======== ========== ========= ========== =======

Every chain passed at both levels: 8,002 flip-flops in eight chains at the partition and 45,198 in seventeen
chains at the top pins, the longest 2,972 (chain 7, whose top segment also carries the east strip). The run took
about half a minute at the top and a few seconds at the partition. The same check also passed on placed
netlists (``3_place``) of both levels and on a partition netlist after the clock tree (``4_clock``) of earlier
builds.

Bad input
---------

``make test-netlist-sim`` ties the scan data input of chain 3's first flip-flop (named in the chain report) to 0
in a copy of the partition's netlist. The run failed as it must, on that chain alone::

    3    broken     1001   2000  broken: no single shift delay repeats the pattern
    FAIL chain 3: broken: no single shift delay repeats the pattern

Not checked
-----------

The simulation shows connectivity and length only. Shift timing (hold between flip-flops on different clock
branches) is the timing sign-off's, capture cycles and fault coverage were not simulated, and the TAP, which is
not scanned, was held in reset. The clock domain of each chain is traced in the record Scan chain clock domains.

On the final netlists
---------------------

``make netlist-sim`` was run again on the final routed netlists of both levels (stage 8_final; top
``6024231f7eae``, partition ``67f46b7736bb``), with each top chain running through its row's partitions first
and the top's segment last. The content stamps of the top layout are reproduced by the sources of every commit
from 510ad1f to f8b29f4, and those of the partition layout from 853f27b to f8b29f4, so the layouts are those of
510ad1f and 853f27b. The scan shift passed through all 8 partition chains (longest
1,001) and all 17 top chains (45,366 flip-flops, longest 2,982 at the pins). The memory test passed clean and
caught a stuck bit in each of the 16 SRAMs with its own status bit, done 2,868 clk cycles after the start, and
the unknown-output check passed on RTL and netlists.

On a rebuilt partition
----------------------

The partition was later laid out again from changes to the flow, committed as 0a58a97, while the top layout
stayed that of 510ad1f. ``make -k netlist-sim`` then ran on partition netlist ``6477a6e5bf19`` (from
``build/sqm_partition/8_final.def``, ``61592dd92920``, commit 0a58a97) and top netlist ``6024231f7eae``. Every
chain passed with the same lengths as before (8,002 flip-flops at the partition, 45,366 at the top pins,
longest 2,982). The partition's target passed. The top's targets failed, in the same run, because the top
layout, placed around the earlier partition's views and sized with the earlier scripts, no longer traces to a
commit::

    layout: build/sqm_top/8_final.def, source unknown
    FAIL layout: no commit of the last 49 reproduces the 21 content stamps of build/sqm_top/8_final.odb, so its
    inputs in the build folder stand for no commit; against HEAD 0a58a97 these differ: build/sqm_top/sizes.stamp,
    build/sqm_top/1_floorplan.stamp, build/sqm_top/2_power.stamp, build/sqm_top/3_place.stamp,
    build/sqm_top/4_clock.stamp

The top must be laid out again before a release run. The targets took 6 s (partition) and 37 s (top), each
with its netlists written from the DEFs.

Both variants
-------------

The simulations now take their levels from the Makefile's ``VARIANT``. The base keeps ``build/netlist_sim``, and
the six-channel derivative SQM-24 writes to ``build/netlist_sim_sqm24``, with ``SQM24`` defined for the simulator
so that the testbenches instantiate ``sqm24_top`` and ``sqm24_partition``. Each run compares the chain report
with the width of the netlist's scan ports and prints the longest chain of each kind against the specification's
limits, 2,000 flip-flops for a chain of one level and 8,000 at the top pins.

``make netlist-sim THREADS=4`` ran again on the base's release layouts (top ``f87d025f625a``, partition
``957237cdc738``, SHA-256 prefixes of the final DEFs), and ``make netlist-sim VARIANT=sqm24 THREADS=4`` on the
derivative's first routed layouts (top ``1c8ff3c2f583`` from commit ae83b4c, partition ``1b9a8d01a9d5`` from
commit 656abe6). Every chain shifted at its reported length in both.

======================= ============= ============= ============= ============= =============
variant                 partition     partition     top segment   longest at    flip-flops at
                        chains        longest       longest       the pins      the pins
======================= ============= ============= ============= ============= =============
base                    8, 8,002      1,001         981           2,983         45,372
SQM-24                  8, 14,677     1,835         981           4,651         72,072
======================= ============= ============= ============= ============= =============

The derivative's chains hold 1,834 or 1,835 flip-flops each in the partition, below the limit of 2,000 but above
the 1,400 that the specification's Scan chains section expects at six channels. Its top chains 0 to 15 run
4,486 to 4,651 flip-flops at the pins, and chain 16 holds the 110 ``hclk`` flip-flops as in the base. The whole
of ``make netlist-sim`` took 2 min 8 s for the base and 4 min 18 s for the derivative.

An earlier run of the base, while the stamp inputs in the Makefile and the top's power script were changed but
not committed, gave the same figures and failed the top's targets on the layout's source alone. ``make
test-netlist-sim VARIANT=sqm24`` passed, with the cut chain 3 of the derivative's partition failing as the only
broken chain, as for the base.

The top's shift activity fills the chains for 3,000 cycles, or for the longest chain at the pins rounded up to
100 cycles where that is longer, and the SAIF window is 6,100 cycles or two such loads. ``make
netlist-shift-activity`` kept the base at 3,000 and 6,100 cycles and wrote the same SAIF as before
(``0d64d10babd6``). ``make netlist-shift-activity VARIANT=sqm24`` filled for 4,700 cycles and counted 9,400, with
every scan pin known in the window, in 254 s.
