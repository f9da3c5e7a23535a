Setup margin and routing at the top
===================================

The top's routed layout of 510ad1f met setup at the slow corner by only +0.058 ns, and small changes of the
grid had tipped it either way. Its global route left 25 gcell edges over capacity beside the TopMetal1 via
stacks.

Reset tree
----------

The core reset left ``u_core_reset_sync`` as one net with 13,218 reset pins, and reached the back
substitution's registers through about 50 buffers. Most of those pins belonged to datapath registers whose
value is qualified by a valid bit that is itself reset, so their reset had no function. Commit 07d5d90 takes
the reset off those registers and gives each unit of the top its own reset register, fed from the
synchronizer, so that each unit's reset tree starts near its logic. The four-state check after reset still
passes on the RTL and on the netlists (Unknown outputs after reset).

The split reset, the scan enable and the test mode then each took one buffer tree along the central channel
and back into the west block, with its buffers in the channel's mouth, where global routing overflowed on up
to 70 edges. Commit 8d0a6f4 gives each part of the west block, the east strip and each partition its own
kept buffer for the three nets. The east strip's reset register had been placed in the west block, and its
recovery path crossed the die (-0.35 ns), so it now stands where the channels cross.

The routing overflow beside the via stacks was removed at its cause in commit 0a58a97: stacks as wide as their
4 um TopMetal1 straps closed the vertical tracks beside them, and two columns of cuts leave them open.

Worst paths
-----------

After these changes the 20 worst setup paths of the functional mode at the slow corner all end at the
covariance accumulator's product registers (``g_lane[*].term``), which take a 12 x 12 complex product in
one cycle. The flow's final report of the build at 59ba1e6 gives +0.18 to +0.32 ns for them. The asynchronous
group (reset recovery) has more than 1.0 ns of slack, and the bus clock's paths more than 4.4 ns.

Hold cells on near paths
------------------------

Hold repair before routing had put delay cells on paths whose routed wires meet hold without them, among them
paths within 0.1 ns of the setup limit. Commit 59ba1e6 removes such a cell in the first round of the routed
ECO where the path meets hold at the fast corner without it, on extracted parasitics, and keeps it
otherwise.

Results
-------

Flow's final report at the slow corner (setup) and the fast corner (hold), functional mode, with the flow at
each commit built on this machine:

============================ ================ ================ ========================
layout                       setup, slow      hold, fast       global route overflow
============================ ================ ================ ========================
510ad1f                      +0.058 ns        +0.055 ns        25 edges
8d0a6f4                      +0.065 ns        +0.052 ns        0
59ba1e6                      +0.184 ns        +0.052 ns        0
============================ ================ ================ ========================

The sign-off's slack check passed all 72 of its items in the whole top run at e225629. Not done: the 20 worst
paths of the shift and bist modes were not grouped, because the flow's final report lists the functional
mode's paths only.
