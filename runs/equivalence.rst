Equivalence of the layouts with the RTL
=======================================

``make equivalence`` proves the newest layout of each level equal to the RTL, the partition first and then the
top, with four threads. The newest layout is the DEF of the highest numbered flow
stage reached by a walk from synthesis in which every stage is at least as new as the one before, so that
stages left over from an older build are never taken. A stage before placement, or a DEF cut short while
the flow writes it, fails the target. OpenROAD writes the DEF as a Verilog netlist, synthesis writes the RTL
as a word-level reference, and the checker proves the netlist of synthesis against the reference under the
stages that synthesis kept, and then the layout's netlist against the netlist of synthesis (section Two
chained proofs). Only a proof passes: a difference, no answer within the budget, a refused input or a crash each fail the target.

The partition is checked flat with its three history SRAMs compared at their pins. The top is checked with
its four partitions and the ring's four SRAMs compared at their pins, and with its three clocks (clk, hclk and
tck). The proof holds in functional mode. Scan enable is held low, and the scan outputs are taken off both
designs. At the top, the layout feeds the west partitions' scan inputs from the last flip-flops of the top's
own chain segments, where the RTL feeds them from the scan_in pins. A copy of the top's netlist is given the
RTL's connection for those 16 pins. Nothing is lost by that, because the partition's proof shows that its
outputs do not depend on scan_in while scan_en is low, and the top's proof shows that every partition's
scan_en pin follows the top's pin. test_mode is left free, so both of its values are proved.

Results
-------

The flow was rebuilt several times while these runs were made. In the last run the partition's newest layout
was its final stage and the top's was its clock tree, since the top had not been routed in that build.
SHA-256 prefixes are of the DEF files.

=========== ========= ============= ======== ========= =========== ======== ========
level       layout    DEF           outputs  box pins  registers   result   check
=========== ========= ============= ======== ========= =========== ======== ========
partition   8_final   2fd1691fe024  210      462       8,103       proved   6 s
top         4_clock   6a0c60d9ed9b  127      1,508     13,582      proved   157 s
partition   3_place   bb65396ce898  210      462       8,103       proved   8 s
top         4_clock   5c5be873f539  127      1,508     13,582      proved   43 s
=========== ========= ============= ======== ========= =========== ======== ========

The first two lines are the last ``make equivalence``, which took 2 min 50 s with the netlists, references and
copies. The two lines below them are an earlier run on the build before, which took 57 s. The top's check
took 94 s of processor time in the earlier run and 281 s in the last, on another build of the clock tree and
with other runs on the machine. Each level's time limit is set from these figures (120 s for the partition,
420 s for the top), so that the two stay under ten minutes together.

The top's netlist has two registers fewer than its reference (13,580), and the proof pairs registers by
behaviour, not one to one. At the partition's final stage, 46,044 fill cells were dropped and 222 antenna
diodes, which only load their nets, were left out of the comparison. A run while the top was being rebuilt
failed on its stage order, as it should (2_power was the newest layout in order).

Failing runs
------------

``make test-equivalence`` proves the partition and then changes one gate in a copy of its netlist. It ran
on the final stage of the last build, and before on the placement of the build before, with the same
outcome. The gate is the nearest one with a partner cell of the same inputs in front of bit 20 of channel 1's
carrier phase register. The check found the difference at the channel's history SRAM data pins and named the
changed gate first among its suspects. The target requires the exit code of a difference (1) and that
gate's name, and passes. The failing check took 42 s, and the script reported its change as::

    changed _41064_ from sg13g2_a21oi_1 to sg13g2_o21ai_1 before g_channel[1].u_tracking_channel.u_carrier_nco.phase[20]$_DFF_PN0_

A run of the top with a limit of 5 s (``EQUIVALENCE_BUDGET=5``) ended without an answer (exit 2) and failed
the target, as a time-out must.

The first run of the top took the RTL after its multiplier and reset changes (commit d58b629, then in the
working tree) against the global-route layout (5_route) of the build before them. It ended without an answer
after 205 s, with the multiplier's tree registers as the points that differ. That is the expected outcome for
a layout older than its RTL, and exit 2 fails the target as a difference does. The complete outputs are kept
with the tool files in ``tools/``.

Two chained proofs
------------------

After commit 07d5d90 took the reset off the qualified datapath registers, the direct proof of the top's routed
layout no longer ended. On the final stage of the flow at 59ba1e6 it left 218 compare points undecided after
413 s at four threads, and 142 after 1,493 s at eight, all in the product cones of the covariance accumulator
(``g_lane[*].term``) and the combiner (``product_qi``), for example::

    not decided (budget-exhausted): _6450_[5]:data (1556 gates over 77 inputs and registers)

The stages that synthesis writes guide the search from the RTL to the netlist of synthesis, but the timing
repairs of the layout restructure exactly these cones, so the guide no longer matched. The check now proves
the netlist of synthesis against the RTL, with the same claim and settings as before, and then the layout's
netlist against the netlist of synthesis, both in the mode in which each power-up of the candidate acts as one
of the golden, with scan enable held low. The two claims chain, so the layout acts as the RTL does. The
netlist of synthesis has no scan chains and feeds the west partitions' scan inputs from the pins, as the RTL
does, so only its scan output is taken off.

On the flow at 59ba1e6, built again at the start of the release work, ``make equivalence test-equivalence``
took 1 min 14 s with four threads:

=========== ========================== ==================== ========
level       proof                      result               check
=========== ========================== ==================== ========
partition   synthesis against RTL      proved               6 s
partition   8_final against synthesis  proved               4 s
top         synthesis against RTL      proved               43 s
top         8_final against synthesis  proved               2 s
=========== ========================== ==================== ========

The changed-gate test now runs the second proof on the changed copy of the partition's layout. It found the
difference and named the changed gate ``_41064_`` first among its suspects, as before.

Not proved
----------

The scan path is not proved: the chains, scan_out and the top's segments into the partitions are left to the
scan shift simulation. The SRAMs and, at the top, the partitions are compared at their pins only. Their
contents are proved at the partition level for the partitions and not at all for the SRAM macros. At the top,
glitches on clocks and resets and the crossings between clk, hclk and tck are not looked at by the proof.
The netlist is the DEF's connectivity. Shorts and opens in the routed wires are for LVS, and timing is for the
timing checks.
