Routing of the top
==================

The top was taken from placement to its final DEF and GDS (``make gds-top``) with the four partitions as
hard macros, from the repository's RTL after commit d58b629 (a reset register for each partition, registered
partition responses and memory-test results, and the solver's multiplier operands registered). Its
partition views come from the routed partition of ``partition-routing.rst``. Corners, parasitics and the
columns of the tables are as there.

Abstract with closed pins (td1)
-------------------------------

Global routing stopped at once::

    [WARNING GRT-1285] 269 nets must cross the edge of the area from (1087.2, 14.4) to (2052.0, 1216.8) um,
    but at these settings the router counts 254 tracks across it, so the route can't finish.
    Macros there: u_partition_nw, u_partition_sw.

The partition's abstract closed every used layer from x = 0, over its west-edge pins, so every wire into a
west partition had to enter through the central channel. The abstract now keeps its shapes within 5 um of
the edges, and the pins are open.

Core reset split on the wrong net (td2)
---------------------------------------

After the reset registers were added, placement split a net of one load: synthesis had put a buffer
between the core synchronizer's bypass mux and the 13,218 reset pins, and the split took the net ahead of
it. The whole core reset was buffered as one net again, and at global routing its tree detoured round the
congestion at the mouth of the central channel::

    Endpoint: u_weight_solver.u_matrix.g_row[4].g_column[6].g_part[0].word[17]$_DFF_PN0_
              (recovery check against rising-edge clock clk)
         1    0.97    0.20    0.24    5.22 ^ load_slew8039/X (sg13g2_buf_8)
         7    0.05    0.24    4.37    9.59 ^ load_slew7611/X (sg13g2_buf_8)
                                     12.35   data arrival time
                                     -3.30   slack (VIOLATED)

The split now follows the net through such buffers to the one with the most loads (ten parts, 542 to
2,316 loads each).

Reset registers outside the fences (td3)
----------------------------------------

The east partitions' reset registers were first placed in the channel beside those partitions' reset pins,
outside every fence, as the RTL's comment has them. The tree builder then put its buffers outside the
fences too, in the channels, up to 1.9 mm from their registers::

    [INFO CTS-0901]  Latency 1358.1 - 8512.2 ps, skew 7154.1 ps, largest slew at a register 3156.4 ps,
                     wire 9089066 um
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 15682 buffers

A run with the same placement but those registers in the west block's fence built a tree of 1.13 to
2.97 ns latency (partitions included) with 0.44 m of wire. The registers stay in the west block; their
outputs reach the east partitions through the central channel with 1.19 ns or more of setup slack at
their reset pins in run td8.

Hold buffers stranded in the channel (td4)
------------------------------------------

With a sound tree, global routing still stopped after repair (GRT-0232), having started with
"233 gcell edges exceed the adjusted capacity by 619 tracks ... the tightest area is near
(1094.4, 1209.6) um", the west end of the central channel. The nets there were chains of hold buffers
(sg13g2_buf_16) on the ring SRAMs' inputs and slew buffers of west-block nets, placed in the channel
900 um from both of their ends. New buffers are placed outside the fences, and the step that joins each
one to the fence of its neighbours gave up on a buffer whose neighbour was another free buffer, so a whole
chain stayed free. The search now goes on through free buffers to the cells at the chain's ends.

Global routing adjustments (td5, td6)
-------------------------------------

With the chains back in the west block the top routed, with 54 gcell edges one or two tracks over their
adjusted capacity, along the west block's east edge and beside the ring SRAMs. The adjustments were lowered
from 0.5, 0.3 and 0.1 to 0.45, 0.25 and 0.05 (Metal2, Metal3, Metal4 and up), which left 8 such edges. Setup
at global routing went from -0.01 to -0.12 ns, on the covariance accumulator's product terms (27 levels),
which the routed ECO then repaired to +0.06 ns.

Ties and slew limits (td7, td8)
-------------------------------

The sign-off's electrical check on td6 found the ring SRAMs' mask inputs over their slew limit::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_snapshot_ring.g_bank[1].u_sram.u_macro/A_BIST_BM[1]
         0.6144 ns (at most 0.5952)

The routed ECO had split a tie cell, and the new tie (u_snapshot_ring.g_bank[1].u_sram.u_macro_126483)
stood at (1081, 1183) um, at the fence's edge by the central channel, 1 mm from the SRAM's pin at
(10, 249) um. Repair places new cells outside the fences, and legalizing then takes them to the nearest
place inside. Every tie with a single load now moves to that load before the fences are joined. In run td7
the ties were clean, but one pin was still over after the ECO::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_snapshot_ring.g_bank[2].u_sram.u_macro/A_DIN[4]
         0.6781 ns (at most 0.5952)

The ECO's slew repair ran on the wires before the ECO, and its own new buffer (load_slew58492, 550 um from
the pin) got a longer route. The ECO now checks both corners and the slew limits on the new extraction and
runs a second round where they miss. In td8 detailed routing left 10 pins over their slew limit, and the
first round of the ECO cleared them all. Metal2 is also offered at 60% at global routing (adjustment 0.4),
since 22 edges were one track over beside the via stacks under the TopMetal1 straps, where Metal2 carries
the vertical wires. One such edge is left, one track over.

=================== ========== ========== ========== ========== ========== ========== ==========
run and stage       setup (ns) TNS (ns)   hold slow  hold fast  overflow   router DRC cells
=================== ========== ========== ========== ========== ========== ========== ==========
td2 clock tree      +0.15      0          +0.28      +0.10                            80,443
td2 global route    -3.30      -2,140.5   +0.20      +0.05      266                   82,840
td3 clock tree      -8.94      -17,331    +0.13      +0.06                            97,260
td5 global route    -0.01                 +0.27      +0.08      54                    83,684
td5 routed ECO      +0.20      0          +0.07      +0.05                 0          83,698
td6 global route    -0.12      -1.16      +0.24      +0.08      8                     83,056
td6 routed ECO      +0.06      0          +0.07      +0.06                 0          83,090
td7 placement       +0.55      0          -0.51      -0.23                            74,807
td7 clock tree      -1.46      -2.85      +0.21      +0.05                            79,737
td7 global route    -0.07                 +0.22      +0.06      22                    83,165
td7 routed ECO      +0.23      0          +0.10      +0.06                 0          83,196
td8 global route    +0.02      0          +0.22      +0.06      1                     81,590
td8 detailed route  +0.22      0          +0.08      +0.05                 0          81,590
td8 routed ECO      +0.22      0          +0.14      +0.06                 0          81,629
td8 final           +0.22      0          +0.14      +0.06      1          0          81,629
=================== ========== ========== ========== ========== ========== ========== ==========

With the ties at their loads, the clock tree stage of td7 and td8 misses by 1.46 ns on the ring SRAMs'
data inputs (A_DIN[19] of bank 0), where hold repair at a margin of 0.1 ns strings delay cells; global
routing's repair takes that back to +0.02 ns. Before the RTL's registered partition outputs and reset
registers, run tr missed by 0.11 ns after the tree on other paths; those paths now meet.

The sign-off's layout checks on td8 (``--only placement,macros,grid,routing,antenna``) passed placement,
macros, routing and antenna, and failed the grid::

    fail connected/VSS: 4 pins and shapes are cut off: TopMetal1 (1254.480um, 2369.780um) -
         (1258.480um, 2374.060um), TopMetal1 (1894.080um, 2369.780um) - ...

These are 4 um pieces of the top's VSS straps in the strip between the north partitions and the core's
edge, under the VDD trunks: a trunk takes the other rail's TopMetal2 vias where it passes, and these pieces
had no other connection. The power stage now removes a short TopMetal1 piece that has no via, and the grid
and macros checks then passed; slack, wires and every other figure of td8 stayed as they were.

Scan segments after the partitions (td10)
-----------------------------------------

Commit 64b3baa moved each top scan segment behind the two partitions of its row, so that the west
partitions' scan inputs come from the pins as in the RTL. With that placement the clock tree stage missed
by 2.60 ns on the ring SRAMs' data inputs (A_DIN[13] of bank 0, the same hold cells as in td7), global
routing left 13 edges over by a track and -0.03 ns, and the final database met with +0.11 ns of setup and
+0.06 ns of hold. The sign-off's slack, electrical and grid checks (``--only slack,electrical,grid``) passed
on it, with 0.179 ns of setup slack and 0.032 ns of hold slack.

Run td10 is the one that stands: 1.585 mm2 of cells, 66.4% of the top's own placeable area with the ring
SRAMs (60.7% at placement), no router marker, no antenna violation, no unrouted net, no pin over its slew
limit, no unconnected supply pin and no unconstrained endpoint in any mode. Both levels, from synthesis to
both GDS files and the partition's views, take about five minutes on 8 threads.

Moving repair's buffers to the middle of their chain's ends as they join a fence (run td9, on td8's
placement) was tried and dropped. It took the clock tree stage to +0.19 ns, but hold there to -0.47 ns, global routing to -1.04 ns
with 3 edges over, and the final setup and hold to +0.03 ns each.

Still open: 13 gcell edges one track over their adjusted capacity at global routing in td10 (detailed
routing is clean there), the clock tree stage's miss on the ring SRAMs' inputs, which later stages repair,
and the cause behind both: repair places its new cells outside the fences, and legalizing leaves them at
the west block's edge, far from their loads. The hold slack of 0.032 ns at sign-off is thin. Not checked
here: IR drop, the kit's DRC and LVS decks, and flat timing across the levels.
