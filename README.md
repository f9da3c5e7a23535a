# Aldergrove-SQM

Aldergrove-SQM is the spatial-nulling signal quality monitor of a GBAS ground reference receiver, in IHP SG13G2
at 150 MHz. It steers a null onto interference at an eight-element antenna with minimum-power weights, applies
them to the sample stream, and tracks the nulled C/A-code correlation peaks in four hardened partitions, which
test each peak for deformation. Samples enter on the west edge, and the nulled stream and the correlator records
leave on the east edge. The top holds the covariance accumulator, the weight solver, the combiner, the AHB-Lite
slave and the test access port beside four partition instances. At its planned size, SQM-24, each partition
tracks six channels, so the block tracks 24 satellites with 28 SRAMs. The same sources with three channels a
partition build the base of releases 1.0 and 1.1, with 12 satellites and 16 SRAMs.

<img src="doc/images/sqm24_top_routed.png" alt="Routed SQM-24 top level with its four partitions" width="480">

## Repaired sources, both sizes

The sources after release 2.0 repair three faults that both sizes share and the derivative's CI gate, and all
four levels were laid out again from them. Their design commit is 19155e8; the records of their runs are in
`runs/register-reset-repair.rst`, with the sign-off's figures in `runs/signoff.csv`.

- The register path sees every core reset. The register bridge keeps the core-in-reset level up until the AHB
  slave has acknowledged the reset with a copy of the bridge's reset epoch, and it carries out only a request
  that carries the epoch in force, so a request raised before the slave saw a reset is never carried out. No
  core reset changes the bridge's response any more, since the response, the epoch and its acknowledge reset
  only while `hresetn` is low too.
- Each deformation test uses one value of each threshold, the one in force when the dump's last tap word is
  formed. The thresholds are copied at the prompt word, and a write between then and the last tap word starts
  the products again, which delays that dump's record by five cycles.
- Outside shift, `scan_in` is held only to the shift clock's period, since it reaches only scan data pins, and
  the derivative's CI gate lists no miss.

The testbench's runs for the reset handshake and the thresholds watch signals inside the design, so they build
with probes outside the sign-off's bench (`make test-bench-probes`, in `make ci`). Both fail on the previous
sources and pass on these, at both sizes.

Each level's recorded sign-off run on the final layouts, in this checkout at 37fcb00 to 40dddd2 (sources of
19155e8, testbench of 37fcb00, flow of e158730), with the cross-level checks of `make levels` (routed
utilization, and the drop at the level's worst pin that the summed drop takes). The runs before the shift fill
was raised, at 36016a7 to dcb77d5, gave the same figures:

| level | sign-off, recorded | setup, ns | hold, ns | die, µm² | routed utilization | power at virus load, mW | drop, VDD and VSS | mutants |
|---|---|---|---|---|---|---|---|---|
| `sqm24_partition` | SIGNOFF PASS (29 checks) | +0.581 (shift +13.914) | +0.083 | 3,005,463 | 61.3% | 94.55 | 0.116% and 0.102% | 29 of 30, 17 of 20 |
| `sqm24_top` | SIGNOFF PASS (30 checks) | +0.053 (shift +8.441) | +0.094 | 15,636,802 | 59.2% | 487.91 | 0.904% and 0.777% | 28 of 30, 16 of 20 |
| `sqm_partition` | SIGNOFF PASS (29 checks) | +0.496 (shift +13.829) | +0.090 | 1,605,962 | 60.9% | 49.32 | 0.109% and 0.091% | 30 of 30, 17 of 20 |
| `sqm_top` | SIGNOFF PASS (30 checks) | +0.198 (shift +8.547) | +0.050 | 9,869,071 | 58.4% | 302.46 | 0.737% and 0.822% | 28 of 30, 17 of 20 |

The release's worst path at the SQM-24 top, a ring SRAM's read, keeps +0.053 ns in the sign-off (release 2.0: +0.234
ns), and its drop at virus load is 0.904% on VDD against the top's share of 1.0%. Flat timing across the SQM-24
levels gives +0.053 ns and +0.088 ns over 381,236 instances in every mode, and the summed drop at 1.25 times virus
power is at most 1.130% (the top's worst VDD pin) against 2%. At the base, flat timing gives +0.198 ns and +0.050 ns over 239,667
instances, and the summed drop at 1.25 times virus power is at most 1.027% (VSS at the top's worst pin).
At the tester's loads (`make loads`, both sizes) every level's drop is within its share, the largest being the
base top's 0.874% on VSS under the memory test, and the summed drop is at most 1.093% there
(`runs/register-reset-repair.rst`, Test loads).

Closed:

- The five faults, each with a test that fails on the previous sources and passes on these: `reset_pulse`
  (1,410 errors before), `threshold_write` (10 errors before) and the final stage's constraint case in `make
  test-gate` (a one-cycle check of 1.372 ns on `scan_in` before).
- The derivative's top at global routing, built as CI builds it at 4 threads, meets setup with no row in the
  gate's list, and any functional setup miss fails the gate.
- Each layout is proved equal to the RTL (`make equivalence`, both sizes), the netlist simulations pass at both
  sizes, and both partitions' dies are within their goals.
- The hand-off views of both sizes are built and read back with every check passing, the partition's hold at
  the fast corner included, which release 2.0's views missed.
- The interface document's reset rows and the crossing entries describe the mended handshake, and the port rules
  that the documents left open or stated falsely are written.
- The base's shift run fills 3,200 cycles, over its longest chain at the pins of 3,005 flip-flops, and `make
  bench-shift-fill` passes at both sizes. All four levels passed their recorded runs again with that
  testbench, and `make netlist-sim levels bench-shift-fill` passed at both sizes, so both sizes are signed off
  on the repaired sources with the project's own checks passing.
- `make ci` on a clean clone of 37fcb00 passed in 63.0 minutes.
- `make signoff VARIANT=sqm24 THREADS=4` from a clean checkout of 9c948a4, with an empty build folder, rebuilt
  both final DEFs byte for byte and passed at both levels with the recorded figures unchanged, and its
  netlist simulations, cross-level checks and shift fill passed. Its sign-off runs did not compare the locked
  limits, which apply only in this checkout (28 and 29 checks); the runs of this checkout did.
- The load studies at the scan shift and memory test loads ran on the repaired layouts at both sizes.
- The sign-off's release runs (`signoff run --release`) pass at all four levels with nothing pending and the
  recorded figures matched. The base's ran in `make signoff SIGNOFF_FLAGS=--release THREADS=4` from a clean
  checkout of 985d48c with an empty build folder, which rebuilt both final DEFs byte for byte and passed its
  netlist simulations, cross-level checks and shift fill in 37.1 minutes (`sqm_partition` 30 checks, `sqm_top`
  31); SQM-24's ran in this checkout at 985d48c (`sqm24_partition` 30 checks, `sqm24_top` 31).

Open:

- Both tops' first global route leaves one gcell edge over its adjusted capacity, which the route after repair
  clears. The base's top needed its partition sized at 61.6%, as SQM-24's, to route globally without overflow
  after repair (`runs/register-reset-repair.rst`, Layouts).
- The SQM-24 top's worst setup path is again a ring SRAM's read in bank 2, release 2.0's open item, now with
  +0.016 ns in the flow's final report.
- The runs `reset_pulse` and `threshold_write` are outside the sign-off's bench, which takes at most twelve runs
  and never reaches inside the design, so they count in neither its mutant draws nor its coverage. Both run
  without delays, so a synchronizer that resolves late is not shown, and `clk` and `hclk` keep a nearly fixed
  phase. The threshold run covers two channel positions and places RATIO_THRESHOLD's write only through its
  first case.
- Carried over from the releases: the sign-off cannot run the top's scan shift load, the strap bound between the
  levels is a hand derivation, and the kit's DRC deck runs without its density rules.

## Release 2.0, SQM-24

Release 2.0 is SQM-24 at its planned size on the outline that the specification locks. It is built with
`VARIANT=sqm24` (`make signoff VARIANT=sqm24`) from the sources of the base with the macro `SQM24`, and its
levels are `sqm24_top` and `sqm24_partition`. Its RTL is that of the first pass (3eaaea8), and its layouts come
from the flow of commit 8b9ccd9, the release's design commit. One `make signoff VARIANT=sqm24 THREADS=8` from
a clean checkout of 90710dd, whose flow builds the same layouts byte for byte, rebuilt both levels and gave
SIGNOFF PASS for both with the project's own checks after it, and the sign-off's release runs in that checkout
(`signoff run --release`) gave SIGNOFF PASS for `sqm24_partition` (30 checks) and `sqm24_top` (31
checks) with nothing pending. Every release is listed in
`RELEASES.rst` with its commits, verdicts and run records, and the release's runs are recorded in
`runs/sqm24-release.rst`.

The first pass left the top's global routing with 13 overflowed edges, its placed timing 0.506 ns short on the
nulled stream, and its die 0.08% over the later goal. At 403 rows of partition core both dies meet their
goals. The top's placer now runs with its timing and routability aims, which an option had turned off, and its
fences go after global placement, because repairs had kept every cell they added out of them and put hold cells
for the ring SRAMs up to 2 mm from their pins. The ring SRAMs face their data pins to the west block, the
clock tree keeps its wide rule to the roots, and the top's TopMetal2 straps are offset so that the central
channel holds one of each rail, which brought the top's worst VSS drop from 1.354% to 0.876%.

### Targets and results

Figures come from the release layouts (design commit 8b9ccd9, rebuilt byte for byte from a clean checkout of
90710dd) and the runs named in the source column, recorded in `runs/sqm24-release.rst` and `runs/signoff.csv`;
this table was last brought up to date at the commit that records the clean checkout's runs.

| target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level, then the release bars | from a clean checkout of 90710dd: `sqm24_partition` SIGNOFF PASS (29 checks, recorded), then PASS with `--release` (30 checks); `sqm24_top` SIGNOFF PASS (30 checks, recorded), then PASS with `--release` (31 checks) | `make signoff VARIANT=sqm24`, `signoff run signoff/NAME.toml --release` |
| core clock, partition | 150 MHz at the slow corner with 5% OCV, hold at the fast corner | setup +0.409 ns (shift +13.743 ns), hold +0.085 ns, TNS 0 in every mode | partition's sign-off |
| core clock, top | as above | setup +0.234 ns (shift +8.432 ns), hold +0.082 ns, TNS 0 in every mode; the hand-off views give +0.241 ns and +0.084 ns | top's sign-off, `doc/integration.rst` |
| core clock, flat across the levels | as above | setup +0.234 ns (shift +8.432 ns), hold +0.083 ns in every mode, 383,412 instances | `make levels VARIANT=sqm24` |
| sample latency, pins to pins | constant, at most 8 cycles | 7 cycles | testbench |
| weight update | within 2,048 cycles | 1,543 cycles at most | testbench |
| record throughput | ratio at least 0.999, east stream 84.4% busy | 93.75 records a kilocycle for 24 channels | testbench, virus run |
| channels | 24 | 24 (six a partition) | testbench |
| cells at synthesis | at most 70,500 and 96,000 | 59,067 and 65,048 | sign-off's structure check |
| power at virus load | | 485.5 mW at the top, 93.73 mW in each partition, over the virus window | sign-off |
| static IR drop at virus power | top 1.0%, partition 0.6% a rail | top 0.870% (VDD), 0.876% (VSS); partition 0.115%, 0.104% | sign-off |
| static IR drop at the memory test load, 28 SRAMs at 150 MHz | as above | top 0.664% (VDD), 0.676% (VSS) at 340.3 mW; partition 0.188%, 0.185% at 64.71 mW | sign-off studies (`make load-mbist VARIANT=sqm24`) |
| static IR drop at the scan shift load, 25 MHz | as above | top 0.374% (VDD), 0.371% (VSS) at 250.8 mW; partition 0.043%, 0.040% at 49.81 mW | own grid analysis (top), sign-off study (partition) |
| summed drop at 1.25 times each load's power | 2% a rail in every partition instance and the top | virus 1.031% (VDD, `u_partition_sw`) and 1.095% at the top's worst pin (VSS); memory test 0.834% and 0.845%; shift 0.511% and 0.467% | cross-level check, load studies |
| utilization, routed | 62% in the partitions, 60% of the top's own area | 61.0% and 59.2% | floorplan check's measure, `runs/sqm24-release.rst` |
| die | at most 3,010,000 µm² and 15,700,000 µm², about 1.6:1 | 3,007,667 µm² (1,964.64 × 1,530.90 µm) and 15,636,802 µm² (5,002.08 × 3,126.06 µm, 1.600:1) | sign-off goals |
| channels between partitions | at most 40 µm | 37.8 µm and 39.8 µm | floorplan check |
| global routing | no overflow | 0 at both levels after repair, where detailed routing goes on; the top's first route leaves 1 gcell edge beside a ring SRAM (24 wires against an adjusted 23), which the route after repair clears | flow, `runs/runs.csv` |
| placed timing | within about 5% of the period | partition +0.305 ns, top +0.433 ns (final +0.391 and +0.240 ns, flow) | flow, `runs/runs.csv` |
| DRC, LVS | clean, no waiver | 0 markers and clean at both levels | sign-off |
| equivalence | each layout equal to the RTL | proved at both levels | `make equivalence VARIANT=sqm24` |
| scan chains | at most 2,000 a level chain and 8,000 at the pins, one clock domain each | 1,835 in the partition, 981 in the top's segments, 4,651 at the pins; one domain each | scan shift and domain simulations |
| memory test | March C- on every SRAM through the TAP | 28 of 28 pass, each injected stuck bit caught, done 2,868 cycles after the start | memory test simulation |
| hand-off views | read back as the chip reads them | every check passes but one: the partition's hold at the fast corner, +0.0925 ns in the views against +0.0840 ns in the flow's final report | `make handoff read-back-handoff VARIANT=sqm24`, `runs/sqm24-release.rst` |
| mutants | 26 of 30 and 14 of 20 | partition 29 of 30 and 17 of 20, top 28 of 30 and 17 of 20; the partition's lost-count survivor is killed by a unit bench | sign-off, `make test-unit-history-queue` |

### Closed and open

Closed for release 2.0:

- Both levels at the planned size on the locked outline, with both dies within their goals and the routed
  utilization at 61.0% (partition) and 59.2% (top's own area).
- Both levels pass the sign-off's release runs with nothing pending, DRC, LVS, antennas and the router's check
  clean and no waiver, and the outline goals among the checks. The top's drop is 0.870% (VDD) and 0.876% (VSS)
  at virus load after its TopMetal2 straps were offset across the central channel, where 1.354% had failed.
- Both levels route globally without overflow: the route after repair, from which detailed routing goes on, has
  no gcell edge over its adjusted capacity. The top's one edge of the release record was its first route's,
  which the layout tool wrote again into the report of the route after repair; the flow now counts each route's
  own edges (commit 90710dd) and builds the same final DEFs at all four levels.
- The top's placed timing is within 3% of the period of its final figure; the nulled stream reads +0.878 ns
  placed and +1.002 ns routed, where the first pass read -0.506 ns placed.
- The spread between the top's views and its sign-off is 0.007 ns and traced to the extraction's capacitance on
  the clock tree; the chip should take the sign-off's lower figures (`doc/integration.rst`). The worst paths of
  each mode are listed at both levels (`runs/sqm24-release.rst`).
- The history queue's lost-count survivor is killed by a unit bench in `make ci`.
- Pictures of the top's placement density, its west block at a readable scale and its congestion at global
  routing (`doc/images/sqm24_top_density.png`, `sqm24_top_west_placed.png`, `sqm24_top_congestion.png`).
- On the release layouts: the netlist simulations (scan shift through every chain, one clock domain a chain,
  the memory test of all 28 SRAMs with every stuck bit caught, the TAP, no unknown control output), the
  equivalence of both layouts with the RTL, flat timing across the levels, the hand-off views built and read
  back (one check fails, listed below), and the virus run's activity beside the base's.
- One `make signoff VARIANT=sqm24 THREADS=8` from a clean checkout of 90710dd, with an empty build folder, took
  98.8 minutes: it rebuilt both final DEFs of the release byte for byte (partition 5ca7ef1f…, top 1d94230f…),
  both levels passed their recorded sign-off runs with the figures already committed, and the netlist
  simulations, the cross-level checks and the shift run's fill passed. Both release runs followed in the same
  checkout. Release 1.1's final DEFs are unchanged at 90710dd.

Open for release 2.0:

- The top's first global route, before repair, leaves one gcell edge over its adjusted capacity at the die's west
  edge beside the ring SRAM of bank 2 (24 wires against 23, with free tracks); the route after repair clears it.
- The read-back of the views fails one check: the partition's hold at the fast corner reads +0.0925 ns in the
  views and +0.0840 ns in the flow's final report. The layout tool times the output `nulled_out_q[4]` against its
  port budget's reference register's late clock latency, OpenSTA and the sign-off against its early one, and
  both of those give +0.134 ns there.
- The top's worst setup path, a ring SRAM's read, loses 0.33 ns to a read register placed 340 µm from the SRAM.
  Two trials placed the read registers at their SRAMs' pins: moved there after global placement, the top reached
  +0.319 ns but with 3.4% more cells (routed utilization 61.0% against the target of 60%); held there through
  global placement, the route after repair left one edge over capacity. Neither was taken
  (`runs/sqm24-release.rst`, Worst paths of each mode).
- The derivative's testbench takes 67 to 78 s a pass in the sign-off, over its 40 s guideline. The simulation
  runs at about 9,000 cycles a second, and the specification's sample rate and the saturation run (220,000
  cycles, the correlator's 28-bit saturation) hold most of it; no check could be shortened (`runs/sqm24-release.rst`).
- The sign-off command cannot run the top's scan shift load, as for release 1.1, and the project's own grid
  analysis stands in. The strap bound between the levels is a hand derivation.
- `make ci` on a clean clone of 8b9ccd9 (71.6 minutes) passed every part of the base and failed at the
  derivative's gate, by 0.128 ns at global routing on `scan_in[15]` to `u_partition_sw/scan_in[7]`. Release 2.0
  listed that miss for the gate alone; the repaired sources remove its cause and the row.

## Release 1.1, the base

Release 1.1 adds the static drop at the tester's two loads, scan shift and the at-speed memory test, to the
virus load of release 1.0. Its RTL is that of release 1.0. The testbench gained the shift run and a memory test
of all 16 SRAMs at once, both levels now measure power over the same virus window, and the top's supply taps
feed every strap of their trunks, which cleared the memory test's drop. Its design commit is e72df96. Commits up
to da5b7df change the flow only through settings that the Makefile assigns to SQM-24 and through the count of
global-routing overflow, and at 90710dd the base's final DEFs are still those of release 1.1 byte for byte
(957237cd… and f87d025f…). The repaired sources above change both.

Both levels are signed off. One `make signoff THREADS=8` from a clean checkout of e72df96 gave SIGNOFF PASS
for `sqm_partition` (29 checks) and `sqm_top` (30 checks), and the project's own checks after it passed. A
second clean checkout, of 2683100, built the same final DEFs byte for byte and passed again, and on its layouts
`signoff run --release` gave SIGNOFF PASS for the partition (30 checks) and the top (31 checks). `make
load-shift` and `make load-mbist` then measured
both test loads at both levels, and each level keeps its share of the drop at each load, with at most
1.111% summed at 1.25 times a load's power against 2%. The runs are recorded in `runs/signoff-release.rst` and
`runs/test-loads.rst`.

Release 1.0 (design commit 65e1af9, records at 3553bb9) is listed in `RELEASES.rst` as it was released.

### Targets and results of release 1.1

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

### Closed and open in release 1.1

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

## SQM-24 first pass

The first full pass of SQM-24, on the RTL of 3eaaea8 and the flow of 2a0b373, signed off both levels at a 404-row
partition and left the items that release 2.0 closed or lists above. It is recorded in
`runs/sqm24-first-pass.rst`, and its figures stand there; release 2.0's replace them.

## Building

The machine's `signoff` command signs the design off, and only its SIGNOFF PASS counts. The tools that build
the design, their versions and the step each one runs are listed in `tools/README.rst`. The open tools used are
Verilator, Yosys, OpenROAD, OpenSTA and KLayout, with the IHP SG13G2 kit from `$PDK_ROOT`. The sign-off runs the
kit's DRC deck without its density rules, so metal and active density are left to the chip, which checks them
after its own fill.

Each release is rebuilt from a clean checkout. Release 2.0: `make signoff VARIANT=sqm24 THREADS=8` at 8b9ccd9 to
da5b7df (done at 90710dd). Release 1.1: `make signoff THREADS=8` at e72df96 to da5b7df, since that flow builds its
final DEFs byte for byte as released (checked at 8b9ccd9). Release 1.0: `make signoff THREADS=8` at 65e1af9. The
repaired sources: `make signoff THREADS=8` and `make signoff VARIANT=sqm24 THREADS=8` at 19155e8 or later. The release
bars are a run of their own after the recorded run, `signoff run signoff/NAME.toml --release`.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, mutants and coverage of both levels, the flow at full size through routing with its gate, the floorplan check, the early sign-off of each level, equivalence, the netlist simulations and the tests of the cross-level checks; the shift run's fill against the longest chain, the check that each variant's make builds its own floorplan, the history queue's unit bench, and the testbench's probe runs (`make test-bench-probes`); then `make ci-derivative VARIANT=sqm24`, the derivative's testbench, mutants and coverage at both levels, the partition's flow to its final views, the top's flow through global routing with the gate on that stage, the floorplan check and the early sign-off (63.6 minutes on 4 threads here on a clean clone of 368653b with an empty build folder and an empty HOME; not run whole on the repaired sources, whose parts are listed in `runs/register-reset-repair.rst`). Detailed routing, the sign-off's checks of layout, timing, power and drop, equivalence and the netlist simulations of the derivative are left to `make signoff VARIANT=sqm24` and `make equivalence netlist-sim levels VARIANT=sqm24` |
| `VARIANT=sqm24` | with any target below, builds, signs off or studies the derivative SQM-24 instead of the base |
| `make grid-estimate` | the grid's estimate on the placed top at each load's planned powers |
| `make gds-partition views-partition gds-top` | synthesis and layout of both levels to GDS, and the partition's views that the top reads |
| `make signoff` | both levels to GDS, each level's whole sign-off run with `--record`, then the netlist simulations and the cross-level checks; `THREADS` is 4 by default, and 8 gives the same results; the release bars are a run of their own after it (`signoff run signoff/NAME.toml --release --out build/release_NAME`), since a release run compares with the record |
| `make load-shift`, `make load-mbist` | after `make signoff`: each level's power and IR at the scan shift and memory test loads, with the activity, the maps, the summed drop and the tap currents (`runs/test-loads.rst`) |
| `make handoff`, `make read-back-handoff` | the views for chip integration, and their read-back as an integrator reads them (see `doc/integration.rst`) |
| `make images` | the layout pictures in `doc/images` |
| `make heatmaps VARIANT=sqm24` | the top's placement density, its west block at a readable scale and its congestion at global routing |
| `make test-unit-history-queue` | the history queue's unit bench on the RTL and on two edited copies that it must fail |
| `make test-bench-probes` | the testbench's runs that watch inside the design (`reset_pulse`, `threshold_write`), built with their probes at both sizes |
| `make bench`, `make cases` | the testbench's runs on the RTL, and the model's tests with the cases it writes |
| `make bench-shift-fill` | after the netlist simulations: the testbench's shift run held to the longest chain at the pins that they measured |
| `make netlist-sim` | scan shift, memory test, TAP and unknown-output simulations on the final netlists |
| `make levels` | flat timing across the levels, the IR maps, the targets that the sign-off does not measure and the tap currents |
| `make long-stall` | the 5 ms backpressure case of the design review, outside CI |

`build/` holds every result and is not committed. The design is specified in `doc/specification.rst` and
`doc/interface.rst`, its integration is described in `doc/integration.rst`, and each deciding run is recorded
in `runs/`.
