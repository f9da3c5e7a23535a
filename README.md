# Aldergrove-SQM

Aldergrove-SQM is the spatial-nulling signal quality monitor of a GBAS ground reference receiver, in IHP SG13G2
at 150 MHz. It steers a null onto interference at an eight-element antenna with minimum-power weights, applies
them to the sample stream, and tracks the nulled C/A-code correlation peaks in four hardened partitions, which
test each peak for deformation. Samples enter on the west edge, and the nulled stream and the correlator records
leave on the east edge. The top holds the covariance accumulator, the weight solver, the combiner, the AHB-Lite
slave and the test access port beside four instances of `sqm_partition`, three tracking channels each.

![Routed top level with its four partitions](doc/images/sqm_top_routed.png)

## Targets and results

The design is not signed off. The partition gives SIGNOFF PASS. The top's second whole run passed 29 of
its 30 checks and fails DRC on ten TopMetal2 width markers (Slt.c.TM2) of its supply trunks, which stand in
`signoff/pending` with their fix.

| target | specification | measured | source |
|---|---|---|---|
| core clock, partition | 150 MHz at the slow corner with 5% OCV, hold at the fast corner | setup +0.390 ns, hold +0.088 ns, every mode | sign-off of the partition |
| core clock, top | as above | setup +0.058 ns, hold +0.055 ns, every mode | second sign-off of the top |
| core clock, flat across the levels | as above | setup +0.058 ns, hold +0.056 ns in every mode, 240,916 instances | flat timing on both levels' sign-off netlists and parasitics |
| sample latency, pins to pins | constant, at most 8 cycles | 7 cycles in every run | testbench, every run |
| weight update | new weights in use within 2,048 cycles of a block closing | 1,543 cycles at most | testbench, jammer run |
| record throughput | every offered record arrives (ratio at least 0.999) | 46.875 records a kilocycle for 12 channels, ratio 1.000 | testbench, virus run |
| channels | 12 to 24 | 12 (three a partition) | testbench |
| static IR drop at virus power | 1.0% at the top, 0.6% in a partition (2% at 1.25 times virus power, summed) | top 0.855% (VDD), 0.797% (VSS); partition 0.035%; summed at 1.25 times, 1.104% at worst (VDD, `u_partition_se`) | sign-off, cross-level check |
| power at virus load | | 257.5 mW at the top, 155.0 mW of it in the partitions (each partition 38.75 mW) | sign-off |
| utilization | 62% in partitions, 60% of the top's placeable area | 62.5% and 60.8% placed, 66.3% and 64.7% routed (open) | floorplan check, cross-level check |
| channels between partitions | at most 40 µm | 39.8 µm and 37.8 µm | cross-level check |
| outline | about 1.6:1, long west to east | 3,816.48 × 2,385.18 µm, 1.600:1 | cross-level check |
| clock arrival across levels | | partitions within 0.041 ns of the top's registers (insertion 3.03 ns at the slow corner) | cross-level check |
| scan chains | at most 2,000 flip-flops a chain, 8,000 at the top pins | 1,001 in the partition, 2,982 at the top pins, all 17 shift | scan shift simulation |
| memory test | March C- on every SRAM, through the TAP | 16 of 16 pass, each injected stuck bit caught | memory test simulation |
| DRC and LVS | clean, no waiver | partition clean; top LVS clean, DRC ten Slt.c.TM2 markers (open); density not checked by the deck | sign-off |

Figures come from commit 0d47c7a (layouts of 510ad1f), the sign-off runs in `runs/signoff.csv` and the records in `runs/`.

## Status

Closed: the specification, the interface and the design review (`doc/`); the reference model and its cases;
the RTL of both levels at full size, frozen at d58b629; the self-checking testbench, whose twelve runs pass on
the RTL, the synthesized and the final netlists, with mutants and coverage within the sign-off's bars;
constraints by mode; synthesis, placement, clock tree, routing and GDS of both levels; the partition's
sign-off (SIGNOFF PASS); the netlist simulations of scan, memory test and unknown outputs; equivalence of each
level's layout with the RTL; flat timing across the levels.

Open, each listed with its figure in `signoff/pending` or the records:

- The top's DRC: ten Slt.c.TM2 markers. The 48 µm TopMetal2 trunks that brought the static drop from 1.45% to
  0.86% need slits above 30 µm. Each trunk is to be drawn as two straps of at most 30 µm. This keeps the top
  from SIGNOFF PASS.
- Utilization: the cores are sized to 62% and 60% for the placed cells (62.5% and 60.8%), and the clock tree,
  hold buffers and repair take them to 66.3% and 64.7% when routed.
- The top's setup margin at the slow corner is thin (+0.058 ns), and small grid changes have tipped it either
  way. The core reset reaches the back substitution's registers through about 50 buffers.
- The top's global route leaves 25 gcell edges one track over capacity beside the TopMetal1 via stacks;
  detailed routing is clean there.
- Eight surviving mutants (three in the partition, five at the top), each reasoned in `runs/mutants.rst`, and
  no short test reaches them.
- The testbench's twelve runs take 31.7 s on an idle machine and 45 s under load, against 40 s.
- The 5 ms backpressure case of the design review is too long for the bench; a stall of more than 16 dump
  intervals stands in for it.
- The sign-off's RTL check rests on random cycles for 414 of 41,860 compare points at the top (the combiner's
  accumulators), and the kit's DRC deck does not check density.
- Three channels a partition, the fewest accepted, come nearest the 23,500-cell plan, so the block tracks 12
  satellites with 16 SRAMs, and the areas are 41% (partition) and 63% (die) above the planning estimate.

## Building

The machine's `signoff` command signs the design off; nothing else does. The other tools, their versions and
the step each one runs are listed in `tools/README.rst`. The open tools used are Verilator, Yosys, OpenROAD and
KLayout, with the IHP SG13G2 kit from `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, mutants and coverage of both levels, the flow at full size through routing with its gate, the floorplan check, the early sign-off of each level, equivalence, and the netlist simulations (25 minutes on this machine) |
| `make final-partition`, `make final-top` | synthesis and layout to the final database and GDS |
| `make bench` | the testbench's runs on the RTL in Verilator |
| `make cases` | the model's own tests, and the testbench's cases regenerated from the model |
| `make netlist-sim` | scan shift, memory test and unknown-output simulations on the netlists |
| `make levels` | flat timing, the IR maps and the targets that the sign-off does not measure, after both sign-off runs |
| `signoff run signoff/sqm_partition.toml`, then `signoff/sqm_top.toml` | the sign-off of each level |

`build/` holds every result and is not committed. The design is specified in `doc/specification.rst` and
`doc/interface.rst`, and each deciding run is recorded in `runs/`.
