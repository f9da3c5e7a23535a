# Aldergrove-SQM

Aldergrove-SQM is the spatial-nulling signal quality monitor of a GBAS ground reference receiver, in IHP SG13G2
at 150 MHz. It steers a null onto interference at an eight-element antenna with minimum-power weights, applies
them to the sample stream, and tracks the nulled C/A-code correlation peaks in four hardened partitions, which
test each peak for deformation. Samples enter on the west edge, and the nulled stream and the correlator records
leave on the east edge. The top holds the covariance accumulator, the weight solver, the combiner, the AHB-Lite
slave and the test access port beside four instances of `sqm_partition`, three tracking channels each.

![Placed top level with its four partitions](doc/images/sqm_top_placed.png)

## Targets and results

The design is not signed off. Figures come from commit 0e9e33b and the runs named in `runs/runs.csv`;
placement figures use estimated wires at the slow corner and are not sign-off figures.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 150 MHz (6.666 ns), slow corner with 5% OCV | placed WNS +0.49 ns (partition), +0.41 ns (top), TNS 0 | runs p3r-place, tr-place |
| sample latency, pins to pins | constant, at most 8 cycles | 7 cycles in every run | testbench, every run |
| weight update | new weights in use within 2,048 cycles of a block closing | 1,543 cycles at most | testbench, jammer run |
| record throughput | every offered record arrives (ratio at least 0.999) | 46.875 records a kilocycle for 12 channels, ratio 1.000 | testbench, virus run |
| channels | 12 to 24 | 12 (three a partition) | testbench |
| utilization | 62% in partitions, 60% of the top's placeable area | 62.1%, 60.1% | floorplan check on the placed levels |
| channels between partitions | at most 40 µm | 39.8 µm and 37.8 µm | floorplan check |
| outline | about 1.6:1, long west to east | 3,816.48 × 2,385.18 µm, 1.60:1 | run tr-place |
| scan chains | at most 2,000 flip-flops a chain, 8,000 at the top pins | 1,001 in the partition, 2,972 at the top pins | scan shift simulation, global-routed netlists |
| memory test | March C- on every SRAM, through the TAP | 16 of 16 pass, each injected stuck bit caught | memory test simulation, global-routed netlists |
| static IR drop | 2% per rail at 1.25 times virus power | not run yet | |

## Status

Closed: the specification, the interface and the design review table (`doc/`); the reference model and its
cases; the RTL of both levels at full size; the self-checking testbench, whose eleven runs pass on the RTL with
mutants and coverage (97% of lines, 91.8% of branches at the top) within the sign-off's bars; constraints by mode;
synthesis and placement of both levels with scan flip-flops and clock gates; the netlist simulations of scan,
memory test and unknown outputs.

Open: detailed routing, GDS and the partition's views; a whole sign-off run at each level; static IR drop;
flat timing across the hierarchy; surviving mutants still to be answered by better tests; RTL freeze.

## Building

The machine's `signoff` command signs the design off; nothing else does. The other tools, their versions and
the step each one runs are listed in `tools/README.rst`. The open tools used are Verilator, Yosys, OpenROAD and
KLayout, with the IHP SG13G2 kit from `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, mutants and coverage of both levels, then the flow at full size with its checks |
| `make bench` | the testbench's runs on the RTL in Verilator |
| `make cases` | the model's own tests, and the testbench's cases regenerated from the model |
| `make place-partition`, `make place-top` | synthesis and layout up to placement |
| `make netlist-sim` | scan shift, memory test and unknown-output simulations on the netlists |

`build/` holds every result and is not committed. The layout flow is described in `doc/specification.rst`,
and each deciding run is recorded in `runs/`.
