IR drop of the top at full virus load
=====================================

The virus workload of commit bc10d3f loads every channel at high carrier and code rates, and the partition's
power at virus load rose from 38.75 mW to 44.61 mW. The whole sign-off run of the top from a clean checkout at
e225629 then failed only its drop check::

    fail drop/VDD: 1.1912 % (at most 1), 14.3 mV at clkbuf_7_15_0_clk (3952.28, 930.332)
    fail drop/VSS: 1.156 % (at most 1), 13.9 mV at _063587_ (205.777, 593.226)

The worst VDD point lies in the east strip, 640 um east of the trunk at 5W/6, and the worst VSS point in the
lower west block.

Method
------

A run of the top with ``--only ir`` counted each partition instance at 0 W (``power/instances.tsv``), since the
partition's power comes from the partition's own whole run. The runs below therefore used a working copy of
the top's configuration with one key added under ``[power]``, ``macro_mw.sqm_partition = 44.613``, the figure of
the partition's ``--only power`` run on the flow at 59ba1e6. That copy reproduced the failing lines above
exactly on the unchanged layout. Each variant rebuilt the top from its power stage in a worktree of its own,
with the partition's layout unchanged, and was judged at global route and by the flow's final report before
its drop was read. The copy was not committed, and the whole sign-off runs use the committed configuration.

Cause
-----

The node files (``ir/VSS.current.csv``) showed 80 mA entering at the VSS tap at W/6, against 47 mA for an even
share of the five taps. The west block draws most of the top's own current, and only the taps at W/6 feed it
directly. At W/3 the VDD trunk lies west of the tap's centre, so it parts the VSS straps of the west block
from the VSS trunk there. The lower west block therefore sat 11 to 14 mV below the supply with less than
1.5 mV of spread within any 200 um, so the drop was in the TopMetal2 paths from the taps and not in the
cells' own via stacks. The east strip was fed only by the trunk at 5W/6 over 640 um of 8 um straps.

Runs
----

Trunks are given as straps of 24 um a rail at W/6, W/3, W/2, 2W/3 and 5W/6. Slack is the flow's final report
at the slow corner, overflow the gcell edges over capacity after global route.

======== ==================== ============ ========== ========== ======== ==========
variant  trunks               W-E straps   VDD        VSS        setup    overflow
======== ==================== ============ ========== ========== ======== ==========
base     2 2 2 2 2            8 um         1.191%     1.156%     +0.184   0
B        2 2 2 2 2            20 um        1.046%     1.114%     +0.169   12
D        3 3 3 3 3            8 um         1.119%     1.172%     +0.029   3
E        2 4 4 3 4            8 um         1.056%     1.148%     +0.184   0
F        4 4 4 3 4            8 um         1.066%     1.095%     +0.130   6
G        4 2 4 3 4            8 um         1.073%     1.090%     +0.130   6
H        4 2 4 3 4            20 um        0.917%     1.021%     +0.216   4
I        4 2 4 3 4            20 um        0.950%     1.005%     +0.281   0
J        4 2 4 3 4            20 um        0.863%     0.915%     +0.281   0
======== ==================== ============ ========== ========== ======== ==========

Variant I also bridges every VSS strap across the VDD trunk at W/6, where the others bridge every second
one. Four straps at 2W/3 (variants A and C, not listed) reach into the channel between the partitions and cut
its VSS straps, so the sign-off found VSS in more than one piece. Four straps at W/3 cut the west block's VSS
straps short of the partition's VSS straps, which G and H avoid with two.

Variant J is variant I with taps of 30 um in place of 16 um, so that a tap's current enters two straps of its
trunk. The pins lie above every routing layer, and placement, routing and timing were the same as in I. A tap
as wide as its whole trunk (variant K) gave 0.797% and 0.836%, but 30 um stays within the width that
TopMetal2 may have without slits and is what the flow now draws (commit of this record).

Widening the straps west to east and the trunks at W/6 helped most. The trunks over the partitions cleared the
east strip. The placement and routing of the west block change with every change of the bridges at W/6, so
setup and overflow moved with them.
