Placement of the partition
==========================

The first placement at six channels (scan flip-flops swapped in, chains stitched, ports buffered, repair of
slew, capacitance and fanout, no setup repair) missed the clock by 0.74 ns with 699 ns of TNS. Most of the
failing endpoints were the asynchronous resets of the correlator's accumulators::

    g_channel[2]...g_bank[3].g_lane[1].value_i[26]$_DFF_PN0_/RESET_B   6.19   6.69   -0.49 (VIOLATED)

rst_n had the same budget as every other port (60% of the period outside), and its tree reaches every
flip-flop of the partition. The partition's SDC now gives rst_n 35% outside and 65% inside. The worst data
paths were the correlator's saturation flag (33 levels from stage[9] to capture_flag, -0.74 ns) and the dump
chain's output registers, whose enable comes straight from the dump_out_tready port (-0.66 ns). Setup repair
was added to the placement stage, after the electrical repair.

At three channels, without setup repair, the worst path is the dump chain's crossing of the partition
(-1.40 ns): the two-entry upstream buffer stands at the west edge, the output and skid registers at the east
edge, 1.3 mm apart, and the merge select and read mux share that cycle with the wire.

=============================== =========== =========== ========== ==========
run                             WNS (ns)    TNS (ns)    hold (ns)  util.
=============================== =========== =========== ========== ==========
p6, no setup repair             -0.74       -698.9      -0.54
p6, with setup repair           +0.23       0           -0.54
p3, no setup repair             -1.40       -567.7
p3, placement (3_place)         +0.44       0           -0.53      0.620
p3, clock tree (4_clock)        +0.31       0           +0.10
p3, global route (5_route)      +0.41       0           +0.07
p3t, placement                  +0.46       0           -0.54      0.621
p3t, clock tree                 +0.34       0           +0.10
p3t, global route               +0.33       0           +0.07
p3r, placement                  +0.49       0           -0.53      0.621
p3r, clock tree                 +0.38       0           +0.10
p3r, global route               +0.39       0           +0.08
=============================== =========== =========== ========== ==========

The p3 runs sized the core at the plan's aspect (``TOP_SIZING=``), 1,460.64 x 1,005.48 um, since the
committed top did not synthesize. Sized together with the top (1.6:1 die, top at 60%), the core is
1,276.32 x 1,152.90 um (runs p3t, with the top's bring-up netlist) and 1,282.08 x 1,152.90 um (runs p3r, with
the repository's top): +0.49 ns placed, +0.38 ns after the tree, +0.39 ns at global route, hold at +0.08 ns,
and no overflow. The partition then had 31,046 cells and 8,002 flip-flops. In the p3t and p3r runs each
SRAM's clock pins hang on a copy of the leaf buffer of its own read registers; the tree's skew was 90 ps.
The floorplan check passed all eleven items on the p3 placement (chains of 990 and 991 flip-flops) and on
the p3r placement (1,000 and 1,001). The sign-off's early run (lock, sdc, constrained, exceptions) passed on
the p3r placement with the partition's port budgets added to its configuration, and failed on the sdc check
without them.

Three RTL changes would take the long paths out without repair: a register stage for the dump chain's
crossing of the partition, a registered dump_out_tready behind a full skid buffer, and per-bank saturation
flags registered in the closing cycle of each group and combined a cycle later.

Not checked: fast-corner hold on routed parasitics, the scan shift mode after the tree beyond the flow's hold
repair, and the power grid's IR drop.
