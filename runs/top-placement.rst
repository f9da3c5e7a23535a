Placement of the top
====================

The top first ran from a local copy of solver_backsub.sv (the committed file drove weight_re[7] and
weight_im[7] by an assign and by its always_ff, and synthesis stopped), in the runs named t. Commit 81efd96
fixed the file; the runs named tr build the repository's RTL: 62,851 cells, 13,258 flip-flops and 1.135 mm2
of cells, of which the weight solver is 32,646 cells (7,452 flip-flops) and the covariance accumulator
17,691 (3,735).

The die came out 3,816.48 x 2,385.18 um (1.60:1), with the partitions at 1,291.68 x 1,160.46 um, a west
block 1,053.12 um wide, channels of 39.84 um (between the columns) and 37.80 um (the central channel).

Cells pushed to the east strip
------------------------------

The first placement (t) missed the clock by 15.45 ns. Global placement had started cells over the
partitions and pushed some out through the nearest free edge, and legalization moved others up to 2.9 mm::

    u_weight_solver.u_cordic.g_stage[3].u_stage.out_x[5]$_DFF_PP0_   placed at (3726.72, 1908.90)

A CORDIC register sat in the east strip, 2.7 mm from its stage. The west block and the east strip are now
fences: the east strip holds the dump merge, the east output registers and the logic that only feeds them or
the east partitions' east-edge inputs; every other cell is held to the west block. Repair adds buffers to the
fence of a net's driver wherever it puts them, so before each legalization a buffer outside its fence joins
the fence that it stands in.

Core reset
----------

With the fences, the recovery checks of the core reset still missed by 3.9 ns: the reset's buffer tree
followed a Steiner route out along the central channel to the east strip and back into the west block,
80 buffers deep. Its loads are now split before repair into eight parts of the west block, the east
partitions' reset pins and the east strip, each behind its own buffer at the centre of its loads.

Clock tree and global route
---------------------------

The first tree reached 68 levels with 15 ns of slew: the partition's timing view had come from the partition
without its tree, so its clk pin showed 6.6 pF. The views now come from the partition with its tree (16 fF).
The next tree clocked the ring SRAMs a nanosecond after their own read registers, and hold repair strung
eight delay cells onto the SRAM address (-5.99 ns of setup on bank 0)::

    hold21893/X (sg13g2_dlygate4sd3_1) ... hold21900/X   8 x 0.65 ns on u_snapshot_ring.g_bank[0] A_ADDR[1]

Each SRAM's clock pins now leave the clock net before the tree is built and hang afterwards on a copy of the
leaf buffer of the SRAM's own read registers. Global routing then stopped with congestion in the central
channel, where repair had left buffers of west-block nets free in the channel rows (190 wires across a
37.8 um channel). A buffer in a channel now joins the fence of its nets' other cells when they all lie in
one, a partition's pin counting with the fence that it faces across its halo; the top also offers more of
Metal2 and Metal3 to global routing than the partition. Long wires round the partitions (bist_done from the
east partitions into the memory test sequencer, the nulled samples to the east output registers) missed by
1.31 ns at global route until the electrical repair was added to that stage.

================================================ =========== =========== =========== ==========
run                                              WNS (ns)    TNS (ns)    hold (ns)   util.
================================================ =========== =========== =========== ==========
t: no fences                                     -15.45      -4,145.9    -0.52
t: fences, reset as one net                      -0.58       -0.89
t: fences, reset split, no setup repair          -2.88
t: placement, channels open                      +0.34       0           -0.53       0.592
t: clock tree, SRAMs on their own tree           -5.99       -117.7      +0.05
t: global route                                  congested
t: placement                                     +0.17       0           -0.52       0.599
t: clock tree, SRAMs on their registers          +0.19       0           +0.10
t: global route                                  -0.16       -0.29       +0.06
tr: placement (3_place)                          +0.41       0           -0.53       0.601
tr: clock tree (4_clock)                         -0.11       -0.11       +0.05
tr: global route (5_route)                       +0.26       0           +0.05
================================================ =========== =========== =========== ==========

Without setup repair the worst paths at placement are the reset into the east partitions (-2.88 ns) and the
back substitution's operand select into the solver's common multiplier's first partial-product stage
(-2.82 ns). The floorplan check passed all fourteen items on the tr placement: 17 chains (the longest 970
flip-flops, chain 16 the 110 hclk flip-flops), channels of 37.8 and 39.8 um, five TopMetal2 taps a rail, the
scan enable as a tree of at most 8 loads a net. Global routing left 173 gcell edges over their adjusted
capacity, all with free tracks. The sign-off's early run (lock, sdc, constrained, exceptions) passed on the
tr placement with the port entries of the shift mode, the TAP and the dump stream's ready added to the
top's configuration, and failed on the sdc check without them.

Not checked: detailed routing, extracted parasitics, the fast corner after routing, and the power grid's IR
drop.
