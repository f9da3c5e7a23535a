# Aldergrove-SQM

Aldergrove-SQM is the spatial-nulling signal quality monitor of a GBAS ground reference receiver, in IHP SG13G2
at 150 MHz. It steers a null onto interference at an eight-element antenna with minimum-power weights, applies
them to the sample stream, and tracks the nulled C/A-code correlation peaks in four hardened partitions, which
test each peak for deformation. Samples enter on the west edge, and the nulled stream and the correlator records
leave on the east edge. The top holds the covariance accumulator, the weight solver, the combiner, the AHB-Lite
slave and the test access port beside four instances of `sqm_partition`, three tracking channels each, so the
block tracks 12 satellites with 16 SRAMs.

<img src="doc/images/sqm_top_routed.png" alt="Routed top level with its four partitions" width="480">

## Release 1.0

Release 1.0 is tagged `v1.0`. Its RTL, constraints and flow are those of commit 65e1af9, and the commits after it
change only documents and records. Both levels are signed off: one `make signoff` from a clean
checkout of commit 65e1af9 gave SIGNOFF PASS for `sqm_partition` (29 checks) and for `sqm_top` (30 checks), and
the project's own checks after it passed (scan, memory test, TAP, four-state, flat timing in every mode at both
corners, IR maps, utilization, channels, outline, clock arrival across the levels and the summed drop). On the
same layouts, `signoff run --release` gave SIGNOFF PASS for the partition (30 checks) and for the top (31
checks). `signoff/pending` is empty. The runs are recorded in `runs/signoff-release.rst`.

## Targets and results

Figures come from the layouts of commit 65e1af9, built and signed off from a clean checkout with
`make signoff` (run records in `runs/signoff-release.rst`, figures in `runs/signoff.csv`), unless the source
column names another run.

| target | specification | measured | source |
|---|---|---|---|
| core clock, partition | 150 MHz at the slow corner with 5% OCV, hold at the fast corner | setup +0.706 ns (shift +14.04 ns), hold +0.083 ns, TNS 0 in every mode | partition's sign-off |
| core clock, top | as above | setup +0.352 ns (shift +8.128 ns), hold +0.048 ns, TNS 0 in every mode | top's sign-off |
| core clock, flat across the levels | as above | setup +0.352 ns, hold +0.048 ns in every mode, 237,830 instances | flat timing after both runs |
| sample latency, pins to pins | constant, at most 8 cycles | 7 cycles in every run | testbench |
| weight update | new weights in use within 2,048 cycles of a block closing | 1,543 cycles at most | testbench |
| record throughput | every offered record arrives (ratio at least 0.999) | 46.875 records a kilocycle for 12 channels, ratio 1 | testbench, virus run |
| channels | 12 to 24 | 12 (three a partition) | testbench |
| power at virus load | | 283.2 mW at the top, 44.61 mW in each partition | sign-off |
| static IR drop at virus power | top 1.0%, partition 0.6% a rail | top 0.863% (VDD), 0.915% (VSS); partition 0.098% (VDD), 0.090% (VSS) | sign-off |
| summed drop at 1.25 times virus power | 2% a rail in every partition instance and the top | 1.004% at worst (VSS, `u_partition_sw`), 1.144% at the top's own worst pin | cross-level check |
| utilization, routed | 62% in partitions, 60% of the top's placeable area, neither more than 3 points below | 60.6% and 58.5% | cross-level check |
| die | at most 1,630,000 µm² and 9,950,000 µm², about 1.6:1 | 1,605,381 µm² and 9,869,071 µm² (3,973.92 × 2,483.46 µm, 1.600:1) | sign-off goals, cross-level check |
| channels between partitions | at most 40 µm | 39.8 µm and 37.8 µm | cross-level check |
| global routing | no overflow | 0 gcell edges at both levels | flow, `runs/runs.csv` |
| DRC, LVS | clean, no waiver | 0 markers and clean at both levels | sign-off |
| scan chains | at most 2,000 flip-flops a chain | 8 chains in the partition, 17 at the top pins, all shift | scan shift simulation |
| memory test | March C- on every SRAM through the TAP | 16 of 16 pass, each injected stuck bit caught | memory test simulation |

## Closed and open

Closed:

- Both levels are signed off from a clean checkout, with DRC, LVS, antennas and the router's check clean, no
  waiver and nothing pending, and both pass the release bars (`signoff run --release`).
- Utilization meets both targets on the routed layouts, and both dies meet their goals (`runs/utilization.rst`).
- Setup has +0.352 ns at the top's slow corner (+0.281 ns in the flow's own report), hold is met at the fast
  corner at both levels, and global routing leaves no overflow (`runs/top-closure.rst`).
- The static drop at full virus load is within each level's share, after the top's grid was widened where the
  west block and the east strip draw their current (`runs/top-ir-virus.rst`).
- Each level's layout is proved equal to the RTL in two chained proofs (`runs/equivalence.rst`).
- The hand-off views of both levels build with `make handoff` and pass the read-back (`doc/integration.rst`).

Open:

- The virus run toggles 0.133 (partition) and 0.170 (top) of the nets a cycle, well below the half that the
  requirements name, and no workload within the block's function was found that toggles more
  (`runs/virus-activity.rst`). The IR sign-off is at this load.
- The mutants that survive the draws (all modules 28 of 30 at the top and 30 of 30 in the partition, control
  logic 17 of 20 at both) are reached by no test at the ports at the specified clocks, and each is reasoned in
  `runs/mutants.rst`. The read-out flag without its reset shows in a trial with `clk` slowed from 6.666 ns to
  8.5, 9 or 12 ns, and the bench runs at the specified clocks only.
- The design review's 5 ms backpressure stall runs outside the bench as `make long-stall` and passes with 16 of
  72 records lost, as specified (`runs/long-stall.rst`).
- The kit's DRC deck runs without its density rules, which the chip checks after its own fill.

## Building

The machine's `signoff` command signs the design off, and only its SIGNOFF PASS counts. The tools that build
the design, their versions and the step each one runs are listed in `tools/README.rst`. The open tools used are
Verilator, Yosys, OpenROAD, OpenSTA and KLayout, with the IHP SG13G2 kit from `$PDK_ROOT`. The sign-off runs the
kit's DRC deck without its density rules, so metal and active density are left to the chip, which checks them
after its own fill.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, mutants and coverage of both levels, the flow at full size through routing with its gate, the floorplan check, the early sign-off of each level, equivalence, the netlist simulations and the tests of the cross-level checks |
| `make gds-partition views-partition gds-top` | synthesis and layout of both levels to GDS, and the partition's views that the top reads |
| `make signoff` | both levels to GDS, each level's whole sign-off run with `--record`, then the netlist simulations and the cross-level checks (`SIGNOFF_FLAGS="--record --release"` for the release bars) |
| `make handoff`, `make read-back-handoff` | the views for chip integration, and their read-back as an integrator reads them (see `doc/integration.rst`) |
| `make images` | the layout pictures in `doc/images` |
| `make bench`, `make cases` | the testbench's runs on the RTL, and the model's tests with the cases it writes |
| `make netlist-sim` | scan shift, memory test, TAP and unknown-output simulations on the final netlists |
| `make levels` | flat timing across the levels, the IR maps and the targets that the sign-off does not measure |
| `make long-stall` | the 5 ms backpressure case of the design review, outside CI |

`build/` holds every result and is not committed. The design is specified in `doc/specification.rst` and
`doc/interface.rst`, its integration is described in `doc/integration.rst`, and each deciding run is recorded
in `runs/`.
