# Aldergrove-SQM

Aldergrove-SQM is the spatial-nulling signal quality monitor of a GBAS ground reference receiver, in IHP SG13G2
at 150 MHz. It steers a null onto interference at an eight-element antenna with minimum-power weights, applies
them to the sample stream, and tracks the nulled C/A-code correlation peaks in four hardened partitions, which
test each peak for deformation. Samples enter on the west edge, and the nulled stream and the correlator records
leave on the east edge. The top holds the covariance accumulator, the weight solver, the combiner, the AHB-Lite
slave and the test access port beside four instances of `sqm_partition`, three tracking channels each, so the
block tracks 12 satellites with 16 SRAMs. The same sources also build the derivative SQM-24 at six channels a
partition, 24 satellites and 28 SRAMs, whose first pass is described below.

<img src="doc/images/sqm_top_routed.png" alt="Routed top level with its four partitions" width="480">

## Release 1.1

Release 1.1 adds the static drop at the tester's two loads, scan shift and the at-speed memory test, to the
virus load of release 1.0. Its RTL is that of release 1.0. The testbench gained the shift run and a memory test
of all 16 SRAMs at once, both levels now measure power over the same virus window, and the top's supply taps
feed every strap of their trunks, which cleared the memory test's drop. Its design commit is e72df96, and
the commits after it change no RTL, constraint or flow script, only the load studies' make include, documents
and records. Every release is listed in `RELEASES.rst` with its
commit, verdicts and run records.

Both levels are signed off. One `make signoff THREADS=8` from a clean checkout of e72df96 gave SIGNOFF PASS
for `sqm_partition` (29 checks) and `sqm_top` (30 checks), and the project's own checks after it passed. A
second clean checkout, of 2683100, built the same final DEFs byte for byte and passed again, and on its layouts
`signoff run --release` gave SIGNOFF PASS for the partition (30 checks) and the top (31 checks). `make
load-shift` and `make load-mbist` then measured
both test loads at both levels, and each level keeps its share of the drop at each load, with at most
1.111% summed at 1.25 times a load's power against 2%. The runs are recorded in `runs/signoff-release.rst` and
`runs/test-loads.rst`.

Release 1.0 (design commit 65e1af9, records at 3553bb9) is listed in `RELEASES.rst` as it was released.

## Targets and results

Figures come from the layouts of commit e72df96, built and signed off from a clean checkout with
`make signoff THREADS=8` and again, with the same layouts and figures, from a clean checkout of 2683100 (run
records in `runs/signoff-release.rst`, figures in `runs/signoff.csv`), and from the load studies in those
checkouts (`runs/test-loads.rst`), unless the source column names another run. The
Makefile's default of four threads gives the same layouts and figures, as a run of release 1.0 at that default
showed.

| target | specification | measured | source |
|---|---|---|---|
| core clock, partition | 150 MHz at the slow corner with 5% OCV, hold at the fast corner | setup +0.706 ns (shift +14.04 ns), hold +0.083 ns, TNS 0 in every mode | partition's sign-off |
| core clock, top | as above | setup +0.352 ns (shift +8.128 ns), hold +0.048 ns, TNS 0 in every mode; the hand-off views give +0.281 ns | top's sign-off, `doc/integration.rst` |
| core clock, flat across the levels | as above | setup +0.352 ns, hold +0.048 ns in every mode, 237,830 instances | flat timing after both runs |
| sample latency, pins to pins | constant, at most 8 cycles | 7 cycles in every run | testbench |
| weight update | new weights in use within 2,048 cycles of a block closing | 1,543 cycles at most | testbench |
| record throughput | every offered record arrives (ratio at least 0.999) | 46.875 records a kilocycle for 12 channels, ratio 1 | testbench, virus run |
| channels | 12 to 24 | 12 (three a partition) | testbench |
| power at virus load | | 303.0 mW at the top, 49.58 mW in each partition, over the virus window | sign-off |
| static IR drop at virus power | top 1.0%, partition 0.6% a rail | top 0.696% (VDD), 0.828% (VSS); partition 0.106% (VDD), 0.099% (VSS) | sign-off |
| static IR drop at the scan shift load, 25 MHz | as above | top 0.331%, 0.400% at 154.8 mW; partition 0.040%, 0.039% at 26.54 mW | own grid analysis (top), sign-off study (partition) |
| static IR drop at the memory test load, 16 SRAMs at 150 MHz | as above | top 0.832%, 0.889% at 220.2 mW; partition 0.202%, 0.185% at 35.23 mW | sign-off studies |
| summed drop at 1.25 times each load's power | 2% a rail in every partition instance and the top | virus 0.853% in `u_partition_sw`, 1.035% at the top's worst pin; shift 0.420%, 0.500%; memory test 0.787%, 1.111% | cross-level check, load studies |
| utilization, routed | 62% in partitions, 60% of the top's placeable area, neither more than 3 points below | 60.6% and 58.5% | cross-level check |
| die | at most 1,630,000 µm² and 9,950,000 µm², about 1.6:1 | 1,605,381 µm² and 9,869,071 µm² (3,973.92 × 2,483.46 µm, 1.600:1) | sign-off goals, cross-level check |
| channels between partitions | at most 40 µm | 39.8 µm and 37.8 µm | cross-level check |
| global routing | no overflow | 0 gcell edges at both levels | flow, `runs/runs.csv` |
| DRC, LVS | clean, no waiver | 0 markers and clean at both levels | sign-off |
| scan chains | at most 2,000 flip-flops a level chain and 8,000 at the pins, one clock domain each | longest 1,001 in the partition and 981 in the top's own segments, 2,983 at the pins; 8 and 17 chains shift, each in one domain | scan shift and domain simulations (`runs/netlist-scan-shift.rst`, `runs/netlist-scan-domains.rst`) |
| memory test | March C- on every SRAM through the TAP | 16 of 16 pass, each injected stuck bit caught | memory test simulation |

## Closed and open

Closed:

- Both levels are signed off from a clean checkout, with DRC, LVS, antennas and the router's check clean, no
  waiver and nothing pending, and both pass the release bars (`signoff run --release`).
- The static drop is within each level's share at the virus load and at both test loads, and the summed drop is
  within 2% at 1.25 times each load's power in every partition instance and the top. The memory test first
  dropped 1.001% on VDD at the top. Feeding each tap over every strap of its trunk cleared it without moving a
  cell (`runs/test-loads.rst`).
- Both levels count power over the same virus window. Release 1.0 counted the partition over the whole run.
- Utilization meets both targets on the routed layouts, and both dies meet their goals (`runs/utilization.rst`).
- Setup has +0.352 ns at the top's slow corner, hold is met at the fast corner at both levels, and global
  routing leaves no overflow. The views' +0.281 ns differs by the extraction's wire capacitance
  (`doc/integration.rst`), and the final report gives each mode's worst paths (`runs/mode-paths.rst`).
- Each level's layout is proved equal to the RTL in two chained proofs (`runs/equivalence.rst`).
- The hand-off views of both levels build with `make handoff` and pass the read-back (`doc/integration.rst`).

Open:

- The sign-off command cannot run the top's scan shift load: it simulates the top with its partitions as RTL,
  whose scan outputs are tied to 0, so the top's own chain segments shift zeros. The project's own grid
  analysis stands in for it (`make load-ir`, set beside the sign-off on the virus load, where both agree to the
  cell). Its study of the top at a test load counts each partition at a given power, which the command notes as
  an estimate.
- The virus run toggles 0.157 (partition) and 0.177 (top) of the nets a cycle, far below half, and no
  workload within the block's function was found that toggles more (`runs/virus-activity.rst`). Scan shift
  toggles about 0.43 with half the registers switching, and its drop is analysed.
- The mutants that survive the draws (all modules 28 of 30 at the top and 30 of 30 in the partition, control
  logic 17 of 20 at both) are reached by no test at the ports at the specified clocks, and each is reasoned in
  `runs/mutants.rst`. The read-out flag without its reset shows in a trial with `clk` slowed from 6.666 ns to
  8.5, 9 or 12 ns, and the bench runs at the specified clocks only.
- The memory test's window rests on the specification's step counts, which the bench cannot see at the ports.
  With a record stalled, the ring's memory test starts before the partitions' streams have stopped.
- The strap bound between the levels is a hand derivation, scaled to each load's partition power.
- The design review's 5 ms backpressure stall runs outside the bench as `make long-stall` and passes with 16 of
  72 records lost, as specified (`runs/long-stall.rst`).
- The kit's DRC deck runs without its density rules, which the chip checks after its own fill.

## Derivative SQM-24, first pass

SQM-24 is the block at its planned size: four instances of `sqm24_partition`, six tracking channels each, so it
tracks 24 satellites with 28 SRAMs. It is built from the same sources with the macro `SQM24`, and every make
target builds it with `VARIANT=sqm24` (`make signoff VARIANT=sqm24`). This is its first full pass, through
routing, GDS and sign-off, on the RTL of commit 3eaaea8, which the specification declares frozen. Both of its
levels gave SIGNOFF PASS on this pass, and again from a clean checkout of commit 4895184, where one `make signoff
VARIANT=sqm24 THREADS=8` built the same final DEFs byte for byte, gave SIGNOFF PASS for `sqm24_partition` (28
checks) and `sqm24_top` (30 checks) with the same figures, and the project's checks after it (netlist
simulations, flat timing, level targets, tap currents, the shift run's fill) passed, in 135 minutes beside other
runs. It is not released: its outline is still to be locked, and it has had no release run. Release 1.1 builds
as before: the flow of commit 2a0b373 rebuilt both of its final DEFs byte for byte as released, so its sign-off
stands.

Figures come from the layouts that `make gds-partition views-partition gds-top VARIANT=sqm24 THREADS=8` built
from the flow of commit 2a0b373, whose flow inputs the later commits leave unchanged (run record
`runs/sqm24-first-pass.rst`), and from the runs named in the source column.

| target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | `sqm24_partition` PASS (28 checks), `sqm24_top` PASS (30 checks), each recorded with `--record` | `signoff run signoff/sqm24_partition.toml --record`, then the top's |
| core clock, partition | 150 MHz at the slow corner with 5% OCV, hold at the fast corner | setup +0.482 ns (shift +13.850 ns), hold +0.088 ns, TNS 0 in every mode | partition's sign-off |
| core clock, top | as above | setup +0.162 ns (func and bist; shift +8.499 ns), hold +0.049 ns, TNS 0 in every mode | top's sign-off |
| sample latency, pins to pins | constant, at most 8 cycles | 7 cycles | testbench at 24 channels |
| weight update | within 2,048 cycles | 1,543 cycles at most | testbench |
| record throughput | ratio at least 0.999, east stream 84.4% busy | 93.75 records a kilocycle for 24 channels | testbench, virus run |
| channels | 24 | 24 (six a partition) | testbench |
| cells at synthesis | at most 70,500 and 96,000 (1.5 times the settings) | 59,067 and 65,048 | sign-off's structure check |
| power at virus load | | 480.7 mW at the top, 92.98 mW in each partition | sign-off |
| static IR drop at virus power | top 1.0%, partition 0.6% a rail | top 0.773% (VDD), 0.804% (VSS); partition 0.114%, 0.109% | sign-off |
| static IR drop at the memory test load, 28 SRAMs at 150 MHz | as above | top 0.583%, 0.591% at 340.1 mW; partition 0.121%, 0.098% at 64.71 mW | sign-off studies (`make load-mbist VARIANT=sqm24`) |
| static IR drop at the scan shift load, 25 MHz | as above | top 0.331%, 0.397% at 248.6 mW; partition 0.042%, 0.039% at 49.12 mW | own grid analysis (top), sign-off study (partition) |
| summed drop at 1.25 times each load's power | 2% a rail in every partition instance and the top | virus 1.162% in `u_partition_sw`, 1.005% at the top's worst pin; memory test 0.830% in `u_partition_sw`, 0.739% at the top; shift 0.578%, 0.496% | cross-level check, load studies |
| flat timing across the levels | as the core clock | setup +0.162 ns (shift +8.499 ns), hold +0.049 ns in every mode, 379,920 instances | `make levels VARIANT=sqm24` |
| utilization, routed | 59% to 62% in partitions, 57% to 60% of the top's own area | 60.5% and 57.9% | `runs/sqm24-first-pass.rst` |
| die | about 1.6:1 | 5,014.08 × 3,133.62 µm (15.71 mm², 1.600:1); partition 1,959.84 × 1,534.68 µm | sizes of the flow |
| channels between partitions | at most 40 µm | 37.8 µm and 39.8 µm | floorplan check |
| global routing | no overflow | 0 in the partition, 13 gcell edges at the top | flow, `runs/runs.csv` |
| DRC, LVS | clean, no waiver | 0 markers and clean at both levels | sign-off |
| equivalence | each layout equal to the RTL | proved at both levels | `make equivalence VARIANT=sqm24` |
| scan chains | at most 2,000 a level chain and 8,000 at the pins, one clock domain each | 1,835 in the partition, 981 in the top's segments, 4,651 at the pins; one domain each | scan shift and domain simulations (`runs/netlist-scan-shift.rst`) |
| memory test | March C- on every SRAM through the TAP | 28 of 28 pass, each injected stuck bit caught | memory test simulation |
| hand-off views | read back as the chip reads them | every check passes at both levels; the top's views give setup +0.061 ns, the sign-off +0.162 ns | `make handoff read-back-handoff VARIANT=sqm24`, `doc/integration.rst` |
| mutants | 26 of 30 and 14 of 20 | partition 29 of 30 and 17 of 20, top 28 of 30 and 17 of 20 (draws of 10cb274) | `runs/mutants.rst` |

Closed for SQM-24: its planned size at both levels from the first synthesis, the outlines within their
utilization bands, a routed GDS of both levels with DRC, LVS and the router's check clean, SIGNOFF PASS of both
levels in every mode, flat timing across the levels, the drop at all three loads within each level's share and
2% summed, the netlist simulations of scan, memory test, TAP and unknown outputs on the final netlists, the
equivalence of both layouts with the RTL, the testbench at 24 channels, the hand-off views of both levels built
and read back, and one clean-checkout `make signoff VARIANT=sqm24` that passed. CI passes with the derivative in
it: the first CI run failed at the derivative's gate, because the base's make exported its supply trunks to the
derivative's make, which built the top on the base's trunks (-0.370 ns at global routing); each variant's
settings are now assigned in the Makefile, and `make test-variant-settings` fails on the old assignments.

Open for SQM-24:

- Global routing of the top leaves 13 gcell edges over capacity, which detailed routing resolves without a
  marker. The base's top has none.
- At placement the nulled stream to the east pins misses by 0.506 ns, over the 5% of the period that the flow
  aims at; the repairs from the clock tree on close it (+0.63 ns on the final layout).
- The top's hand-off views give +0.061 ns of setup, 0.101 ns under the sign-off's +0.162 ns, a wider spread than
  the base's 0.071 ns. Its cause has not been traced, so the views' figure is the margin (`doc/integration.rst`).
- The sign-off command cannot run the top's scan shift load, as for release 1.1, and the project's own grid
  analysis stands in with the same limits. Tried again with sign-off 1.6d on the derivative, its study still
  counts 0.4% of the top's registers switching a cycle (221.8 mW), as before. The strap bound between the levels
  is a hand derivation.
- The outline is not yet locked in the limits, and no release run has been made.
- The mutant draws pass the sign-off's bars. One new survivor stands: a bit of a history queue's lost count,
  which needs 16,384 lost records on one channel, over 4.19 million cycles (`runs/mutants.rst`). The other,
  a partition's memory-test fail bit, is now caught by a memory test with stuck bits in the testbench, which
  uses the project's own model of the SRAM for the derivative. The clean-checkout sign-off ran with an earlier
  version of that test, under which the top's draw was 27 of 30. With the test as it now stands, the draws ran on
  their own (`--only design,bench,coverage,mutants`, commit 10cb274) and the sign-off's gate simulations of both
  levels passed, 24 of 24 each (`--only gatesim`, commit f7277bd), but no whole sign-off run has been made with
  it.
- The derivative's testbench takes about 77 to 83 s a pass in the sign-off, over its 40 s guideline.

## Building

The machine's `signoff` command signs the design off, and only its SIGNOFF PASS counts. The tools that build
the design, their versions and the step each one runs are listed in `tools/README.rst`. The open tools used are
Verilator, Yosys, OpenROAD, OpenSTA and KLayout, with the IHP SG13G2 kit from `$PDK_ROOT`. The sign-off runs the
kit's DRC deck without its density rules, so metal and active density are left to the chip, which checks them
after its own fill.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, mutants and coverage of both levels, the flow at full size through routing with its gate, the floorplan check, the early sign-off of each level, equivalence, the netlist simulations and the tests of the cross-level checks; then `make ci-derivative VARIANT=sqm24`, the derivative's testbench, mutants and coverage at both levels, its flow through global routing with the gate on that stage, the floorplan check and the early sign-off; the shift run's fill against the longest chain, and the check that each variant's make builds its own floorplan (66.7 minutes in all on 4 threads here, beside other runs, on a clean clone of f7277bd). Detailed routing, the sign-off's checks of layout, timing, power and drop, equivalence and the netlist simulations of the derivative are left to `make signoff VARIANT=sqm24` and `make equivalence netlist-sim levels VARIANT=sqm24` |
| `VARIANT=sqm24` | with any target below, builds, signs off or studies the derivative SQM-24 instead of the base |
| `make grid-estimate` | the grid's estimate on the placed top at each load's planned powers |
| `make gds-partition views-partition gds-top` | synthesis and layout of both levels to GDS, and the partition's views that the top reads |
| `make signoff` | both levels to GDS, each level's whole sign-off run with `--record`, then the netlist simulations and the cross-level checks; `THREADS` is 4 by default, and 8 gives the same results; the release bars are a run of their own after it (`signoff run signoff/NAME.toml --release --out build/release_NAME`), since a release run compares with the record |
| `make load-shift`, `make load-mbist` | after `make signoff`: each level's power and IR at the scan shift and memory test loads, with the activity, the maps, the summed drop and the tap currents (`runs/test-loads.rst`) |
| `make handoff`, `make read-back-handoff` | the views for chip integration, and their read-back as an integrator reads them (see `doc/integration.rst`) |
| `make images` | the layout pictures in `doc/images` |
| `make bench`, `make cases` | the testbench's runs on the RTL, and the model's tests with the cases it writes |
| `make bench-shift-fill` | after the netlist simulations: the testbench's shift run held to the longest chain at the pins that they measured |
| `make netlist-sim` | scan shift, memory test, TAP and unknown-output simulations on the final netlists |
| `make levels` | flat timing across the levels, the IR maps, the targets that the sign-off does not measure and the tap currents |
| `make long-stall` | the 5 ms backpressure case of the design review, outside CI |

`build/` holds every result and is not committed. The design is specified in `doc/specification.rst` and
`doc/interface.rst`, its integration is described in `doc/integration.rst`, and each deciding run is recorded
in `runs/`.
