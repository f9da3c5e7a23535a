Design review
=============

The plan was worked through concrete cases against the requirements before design work began: area and pin
counts against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the
design's own hazards. Each row below is a case that failed in the plan, with its fix in this design and the test
or run that covers it. A second pass over the fixed plan gave R15 to R17.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A read of a register in ``u_partition_ne`` never completed and ``hreadyout`` stayed low, because the
       east partitions' responses had no path west.
     - serious
     - The east partitions' ``cfg_rsp_in`` are tied idle, and each east partition's ``cfg_rsp_out`` drives its
       row partner's ``cfg_rsp_in``.
     - bench run writing and reading back a register in each partition and in the top
   * - R2
     - An AHB write in the first cycle after ``hresetn`` rose ended OKAY with no effect, and TMS on the first two
       TCK edges after ``trst_n`` rose was lost, because both resets were released through synchronizers.
     - serious
     - ``hresetn`` resets the slave and ``trst_n`` the TAP directly. Only ``rst_n`` has a synchronizer, and the
       first cycle after its release is specified.
     - bench runs with an AHB write and read, an IDCODE shift and a sample vector in the first cycle after each
       reset
   * - R3
     - BIST started in mid-traffic sent records with March words as taps, solved weights from March words, broke
       the SRAM's rule on reads near an ``A_BIST_EN`` edge, and left test data in the ring and history.
     - serious
     - The core is quiesced before BIST, ``A_MEN`` and ``A_BIST_MEN`` are held low a cycle each side of every
       ``A_BIST_EN`` edge, and the core is released through its reset afterwards.
     - bench run starting BIST through the TAP under virus traffic, then normal operation. BIST simulation on
       the final netlist.
   * - R4
     - The dump throughput goal held only for six channels a partition. At five channels the virus run offers
       78.1 records a kilocycle and could never reach 93.75.
     - serious
     - The goal is the ratio of delivered to offered records, at least 0.999, with the channel count printed by
       the bench and bounded to 12 to 24.
     - virus run and the top's goals
   * - R5
     - After ``m_axis_dump_tready`` was low for 4,100 cycles at the 64-sample interval, a record carried the
       header and taps 0 to 4 of dump n with taps 5 to 15 of dump n+17.
     - serious
     - Record read-out is atomic. A record whose slot is overwritten during read-out is dropped and counted, and
       the sequence numbers show the gap.
     - bench run with ``tready`` low for more than 16 dump intervals, checking every record against the model
       and the lost count against the gaps
   * - R6
     - A partition of 1.3 × 0.9 mm at 62% could not hold its six SRAMs (0.297 mm²) and 4,600 to 6,900 scan
       flip-flops (0.29 to 0.44 mm²) with room for the other cells.
     - serious
     - The partition is sized from its flip-flop count and then from the first synthesis, and the growth
       against the 1.05 mm² estimate is reported.
     - first synthesis cell and flip-flop counts, utilization check at placement
   * - R7
     - A 3.0 × 1.9 mm die left the west block and east strip 0.36 mm of width, too little for the top's cells
       and four ring SRAMs at 60%.
     - serious
     - The top's utilization is taken over its own placeable area and the die is derived from measured areas
       at 1.6:1. The ring SRAMs may be rotated.
     - top placement with the utilization check, and the outline goal from RTL freeze
   * - R8
     - About 184 signals had to cross a band of SRAMs north to south, with Metal1 to Metal4 blocked, Metal5
       horizontal and no end gap left by the halos.
     - serious
     - The SRAMs sit in two rows along the partition's north and south edges, pins facing the logic between
       them, so no signal crosses an SRAM row.
     - partition global route without overflow, floorplan check of macro orientation and keep-outs
   * - R9
     - SRAM read data arrived 5.1 to 5.4 ns after the clock at the slow corner, too late for a six-way read
       multiplexer in the same cycle, and the inputs needed 0.85 ns of hold.
     - serious
     - Read data is registered beside each macro, the extra cycle is counted in every budget, and hold buffers
       at the SRAM inputs are counted in the cell plans.
     - placed setup at the slow corner and hold at the fast corner with the SRAM's own timing model
   * - R10
     - Writing a closed block to the ring took 16 cycles, while the next block's first vector already rewrote
       the accumulators, so 48 closed words were lost.
     - minor
     - A 64-word snapshot register takes the closed block in its last sample period.
     - bench comparison of every ring snapshot with the model, including the next block's first vector
   * - R11
     - A dump between the two writes of a carrier and code pair loaded a new carrier word with an old code word,
       about one update in eight at the 64-sample interval.
     - minor
     - The NCO words load at a dump only while the arm bit, written last, is set.
     - bench run updating NCO pairs close to dumps at the 64-sample interval, every dump checked against the
       model
   * - R12
     - Sixteen taps centred on prompt left no prompt tap, so neither deformation test could be formed.
     - minor
     - The taps lie at −8s to +7s samples, tap 8 is the prompt and seven pairs are symmetric.
     - bench comparison of taps and flags with the model
   * - R13
     - After power-up, scan or a core reset alone, the combine summed thirteen stale snapshots for about
       0.36 ms, giving a non-definite R and wrong weights. An all-zero block gave a singular R.
     - minor
     - A valid-snapshot count limits the combine and is cleared by the core reset, the weights are e₀ after
       reset, and the diagonal loading has a fixed floor.
     - bench runs from random start states, a core reset alone in mid-traffic and an all-zero block, weights
       checked against the model
   * - R14
     - Four partition chains of at most 2,000 flip-flops held 8,000, fewer than the partition's flip-flops.
     - minor
     - The partition has eight chains.
     - scan shift simulation through every chain, with chain lengths reported
   * - R15
     - Queued records had nowhere to keep their headers. Sixteen dumps of 16 words fill all 256 words of the
       history SRAM, so with ``tready`` low for 5 ms and 1-ms dumps, older records would leave with a wrong
       time tag.
     - serious
     - Each channel has a header queue of four entries. A dump that finds it full drops the oldest unsent
       header and counts a lost record.
     - bench run with ``tready`` low for 1,600 samples, more than 16 dump intervals, starting inside a record,
       checking every delivered header and its taps against the model, the four newest records of each
       channel delivered after the stall, and the lost count against the sequence gaps. The 5 ms case itself
       is too long for the bench and was not run
   * - R16
     - An AHB reset in mid-request returned old data or corrupted a core register write. A history read waits
       more than 200 ns. With ``hresetn`` low for 40 ns, the old completion acknowledged a new read, and
       clearing the held address and data corrupted the write that the core was copying.
     - serious
     - The request's address and data registers are not reset by ``hresetn``. After the release the slave
       accepts a transfer but holds wait states until the synchronized core-busy clears.
     - bench runs asserting ``hresetn`` for two ``hclk`` cycles during a history read and during a write, then
       a transfer in the first cycle after release, checking the read data and the register contents
   * - R17
     - A carrier and code pair split when the host updated an armed channel. With pair A armed and carrier B
       written, a dump before code B loaded carrier B with code A.
     - minor
     - A write to either NCO word clears the arm bit, so that dump loads nothing. Pair B loads at the first dump
       after code B and the arm bit are written.
     - bench run arming a pair, rewriting one word, letting a dump pass and then completing the pair, every
       dump checked against the model

The 7-cycle sample latency, the 27-bit block sums, the ring's 224 words a macro, the dump stream at 240 of 256
cycles, the port budgets' slack and the IR drop shares were recomputed and hold.

SQM-24
------

The derivative SQM-24, with six channels a partition, 24 in all and 28 SRAMs, was worked through in the same
way against its own requirements. Its rows are D1 to D4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - Read as the requirements' estimates of 23,500 and 32,000 cells, the structure check's planned sizes would
       fail a synthesized partition above 35,250 cells and a top above 48,000, and the six-channel partition
       synthesized to about 59,000.
     - none
     - No fault as locked. The planned sizes are twice the estimates, 47,000 and 64,000 cells, so the sign-off
       fails only above 70,500 and 96,000.
     - the sign-off's structure check at the first synthesis of both levels, which gave the partition 59,067
       cells, 14,677 flip-flops and 1.1436 mm² of cells, and the top's own logic 65,048 cells and 13,432
       flip-flops
   * - D2
     - A first-cut partition of 1.75 × 1.66 mm left no room for two rows with 20 µm halos and the central
       channel in a die 3.1 mm tall. At 1.32 times growth a core of 2.9 mm² lands at 62.1%.
     - serious
     - The core is sized at about 61%, about 1.95 × 1.52 mm and wider than tall, so the die is about
       5.0 × 3.12 mm at 1.6:1. Heights lie on the row grid.
     - floorplan check, utilization of the routed layouts of both levels (59% to 62% in the partition, 57% to
       60% at the top) and the channel widths
   * - D3
     - The top's grid was sized for the virus load alone, but the memory test is the top's worst load (0.889%
       against 0.828% in release 1.1). With 28 SRAMs under test the top draws about 361 mW, 301 mA a rail,
       which scales to about 1.8%, and 2.3% at 1.25 times.
     - serious
     - Each tap and strap of the grid is sized for the worst of the three loads, and each load's figure is
       stated. The south taps may move under the west block, so that the ring SRAMs are fed from both ends.
     - memory test and shift studies of both levels with the summed drop at 1.25 times, beside the virus
       sign-off, in the first full pass
   * - D4
     - The shift run filled the chains for 3,000 cycles, fewer than the longest chain of about 4,600
       flip-flops, so about 2% of the shift load went unseen.
     - minor
     - The fill lasts at least the longest chain's length before the window opens, 5,000 cycles in SQM-24.
     - shift run, which prints its fill against the longest chain of the chain report and fails when the fill
       is shorter
