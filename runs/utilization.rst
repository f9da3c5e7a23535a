Utilization from placement to the routed layout
===============================================

On the layouts of 510ad1f the partition's core was 62.5% full after placement and 66.3% when routed, and the
top's own placeable area 60.8% and 64.7%. The targets hold on the routed layout, so the four points between
the two stages were counted by kind with ``scripts/stage_cells.py``, which compares the components of each
stage's DEF with the stage before.

Two causes carried most of the growth in the partition. The clock tree took 2,530 buffers (45,119 um2, 3.1
points of the core), about twice the leaf buffers that eight sinks a leaf need, because its clusters were
kept short. Hold repair added 609 cells, most of them at the history SRAMs' inputs, whose 0.85 ns of hold
was met by buffers on each pin rather than by clocking the macros earlier.

The clock tree now clusters sinks over up to 120 um (commit 0a58a97), and the history SRAMs hang four tree
levels above their read registers' leaf (commit 8d0a6f4), which gives their inputs the hold time at the
clock stage. At the top, hold cells on near-critical paths are taken out in the first round of the routed
ECO where the routed wires meet hold without them (commit 59ba1e6). Each core was then sized from its routed
cell area, and the partition's core gained one row (1202.04 um high) so that the top's own logic has room
for 60% when routed.

Counts
------

Partition, the flow at 59ba1e6 (the build of that commit's flow, run again on this machine at the start of
the release work; figures from ``scripts/stage_cells.py`` on the stage DEFs, core 1317.60 x 1202.04 um):

================================= ===================== =====================
partition                         layouts of 510ad1f    flow at 59ba1e6
================================= ===================== =====================
clock tree buffers                2,530 (45,119 um2)    1,466 (32,151 um2)
hold repair, every stage          609                   195
setup repair at the clock stage                         565 (4,042 um2)
fanout repair at global route                           248 (2,081 um2)
antenna diodes                                          222
utilization after placement       62.5%                 58.1%
utilization routed                66.3%                 60.6%
================================= ===================== =====================

At the top, the same build adds 3,208 clock tree buffers (64,544 um2), 817 hold cells and 2,364 setup repair
buffers from placement to the routed ECO. The top's own utilization fell from 64.7% to 57.8% when routed.
Both routed figures lie within 3 points below their targets (62% and 60%), which the project's utilization
checks now hold as ceiling and floor.

Not checked here: the clock tree's skew and insertion are judged by the sign-off's clocks check and the
cross-level arrival check, not by this count. The before column comes from the earlier records of those
layouts and was not counted again.
