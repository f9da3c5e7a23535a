Mutants and coverage
====================

The sign-off's mutant draw was run with ``--only design,bench,mutants,coverage`` at both levels on the RTL of
commit 36c8bbb, after the testbench gained the tests below. Design, bench and coverage passed at both levels.

============ ====================== ====================== ============
level        all modules            control logic          bench time
============ ====================== ====================== ============
partition    30 of 30 (28 before)   17 of 20 (16 before)   29.5 s
top          28 of 30 (26 before)   17 of 20 (16 before)   32.1 s
============ ====================== ====================== ============

Coverage at the top reached 97% of lines and 91.8% of branches.

The draw was run again after the virus, epoch and saturation cases had changed (the record Virus load
activity, and the first code epoch at the nominal rate moved from the epoch run into the saturation run), on
the RTL of commit 07d5d90, whose new reset registers moved the draw slightly. The top's figures come from a
run with ``--only lock,design,bench,coverage,mutants`` under its own output folder, and the partition's from
its whole sign-off run from a clean checkout at commit 4637111. Design, bench and coverage passed at both
levels. The bench time is the sum of the twelve runs' wall times in the sign-off's bench check, on a loaded
machine.

============ ====================== ====================== ============
level        all modules            control logic          bench time
============ ====================== ====================== ============
partition    30 of 30               17 of 20               22.4 s
top          28 of 30               17 of 20               28.9 s
============ ====================== ====================== ============

In the partition's draw the checker proved one more control mutant equivalent, and it reached 96.5% of lines
and 91.9% of branches.

Coverage at the top reached 97.6% of lines and 93.2% of branches.

The testbench then gained the scan shift run and a second memory test with all 16 SRAMs under test, and the
epoch and all-zero cases became one run (``+test=epoch,all_zero``), so the bench keeps twelve runs (record Test
loads). The draw was run again with ``--only mutants,coverage`` on the RTL of commit 8100516, which is that of
65e1af9, at both levels with four jobs. The bench time is the sum of the twelve runs' wall times in the
sign-off's bench check of the same commit.

============ ====================== ====================== ============ ========================
level        all modules            control logic          bench time   lines, branches covered
============ ====================== ====================== ============ ========================
partition    30 of 30               17 of 20               25.7 s       96.48%, 91.89%
top          28 of 30               17 of 20               27.2 s       97.64%, 93.18%
============ ====================== ====================== ============ ========================

Tests added for survivors
-------------------------

- registers: a stopped, armed channel keeps arm set while its other registers are written with bit 0 set.
  This kills a mutant that restarted the channel on every write.
- nco_arm: channels are stopped and restarted right after a dump, and the history word that the next dump
  will overwrite must still hold the dump of sixteen sequences before.
- mbist: a record is held in flight across the TAP start, and no partition may start its memory test before
  the record has left.
- saturation, a twelfth run: a trained weight set drives correlator sums to their limit, and the delta test
  runs with a threshold of 1/32, so a tap compared with the wrong partner fails.

Survivors left
--------------

No test at the ports reaches any of the survivors at the specified clocks. Each was reasoned through against
the RTL, and the read-out flag was also tried in simulation. In the second draw the history SRAM's read enable is no longer
drawn, and a bit of the solver's reciprocal survives in its place.

- Partition, the header queue's count during the memory test's flush: the count acts only while the SRAMs
  are under test, when the bus answers ERROR and both streams are stopped, and the memory test always ends in
  a core reset, which clears the count and the lost-record count that it feeds.
- Partition, the restart clear of the deformation test's magnitude valid flag: a channel restarts only while
  it is stopped, and it stops only after its dump's result, so a restart never meets a tap word.
- Partition, a March read that also writes: each read writes back the value it expects, so a fault-free SRAM
  gives the same result and contents. Only an injected fault shows it, and the testbench does not reach into
  the SRAMs.
- Top, the deformation test's product-ready flag inverted: inverted at its flip-flop, the flag differs from
  the RTL only until the first prompt word of a dump writes it, and it is read only together with the spread,
  which is set seven words after the prompt.
- Top, the history SRAM's read enable during writes (first draw): the written word reaches the read register
  only in the cycle after a write, when no read result is taken.
- Top, bit 14 of a reciprocal mantissa in the solver inverted at its flip-flop (second draw): the register has
  no reset and is written in every update before the back substitution reads it, so an inverted flip-flop
  gives the same values.
- Top, the read-out flag without its reset: after a core reset in mid read-out, the partition reads the 16
  words of slot 0 again from its release, and this ends one ``clk`` edge before the earliest register read
  reaches the SRAM. The repeated words reach only the record packer, which is idle after the reset.
- Top, the solver's imaginary-part write select stuck at one: writes to row 0 through that port are always
  imaginary parts, so the mutant is equivalent.
- Top, the solver's held snapshot count loaded in every cycle: the count changes only at a snapshot, 4,096
  cycles apart, and the solver reads it in the first 576 cycles of an update.

The read-out flag was tried in simulation on the RTL of commit 007c986, in two clones outside the repository,
one with the flag's reset taken off in ``u_partition_sw`` channel 2 (bench channel 8). A trial run played the
virus case with ``tready`` high, asserted ``rst_n`` 1 to 15 ``clk`` cycles into that channel's read-out of
the dump at sample 319, held it 20 cycles (1 and 200 in a smaller sweep), and then read the channel's history
words over AHB from the first to the seventh ``hclk`` edge after the release. It swept 23 phases of ``hclk``
against ``clk`` and 27 release times, 4,347 points on each RTL, and compared the AHB response, the record
stream, the nulled stream and the sample input of both at every edge. The traces were equal at every point,
as were those of the twelve bench runs.

Counted in ``clk`` edges from the release, the partition leaves its reset at edge 3, the repeated read-out
takes edges 4 to 19, and the earliest history request reaches the queue at edge 20 (133 ns in the best
phase). It comes from a transfer accepted at the fourth ``hclk`` edge, since earlier transfers end with ERROR.
That read took 9 wait states on both RTLs, the same as on an idle SRAM. With ``test_mode`` set the read-out ends at edge 16 and the
first request arrives at edge 17. The memory test's closing reset meets the flag already cleared, since the
sequencer drains the streams first, and neither ``hresetn`` nor ``trst_n`` resets the core.

The margin is one edge and holds only at the specified clocks. With ``hclk`` at 20 ns and ``clk`` slowed to
8.5 ns, 32 of 288 phase points gave the mutant's first read one more wait state, 23 did at 9 ns and 103 at
12 ns, and none did at 7, 7.5 or 8 ns. No bench
run asserts a core reset during a read-out, and the bench runs at the specified clocks only, so no test was
added.

SQM-24 at six channels
----------------------

The derivative's draws are the sign-off's own, with ``--only design,bench,coverage,mutants`` on its
configurations, whose bench instance is the top and ``dut.u_partition_nw``. In the CI run of commit fd6da47
(a clean clone, empty build folder) they gave:

============ ====================== ====================== ============ ========================
level        all modules            control logic          bench time   lines, branches covered
============ ====================== ====================== ============ ========================
partition    29 of 30               17 of 20               276.8 s      97.18%, 93.35%
top          27 of 30               17 of 20               216.7 s      97.91%, 93.77%
============ ====================== ====================== ============ ========================

The bench time is the sign-off's bench check, with the build of the bench, on a machine running other jobs.
The same CI run gave the base's draws as recorded above for release 1.1: the partition 30 of 30 and 17 of 20,
the top 28 of 30 and 17 of 20, with 96.48% and 91.89%, and 97.64% and 93.18%, covered.

Two of the survivors are new at six channels:

- Top, a partition's memory-test controller whose fail bit for one SRAM is never set (``u_partition_se``,
  the value after ``fail_map[memory] <= 1'b1`` inverted). No run met a failing SRAM, so nothing could show it.
  The testbench gained a memory test with stuck bits (below).
- Partition, bit 14 of a history queue's lost count held at 0 below saturation (``lost_sum[14]`` stuck at 0
  in channel 3). It shows only once one channel has lost 16,384 records. A channel dumps at most every 64
  accepted samples, and samples are accepted at most every fourth cycle, so a channel loses at most one record
  in 256 cycles, and the count reaches bit 14 after at least 4.19 million cycles. That is about 100 times the
  longest run of the top-level bench, which therefore cannot reach it. A unit bench of the queue kills it
  (below), and it remains a survivor of the sign-off's draw, which runs only the top-level bench.

The other survivors are release 1.1's, reasoned in the list above: at the top the product-ready flag, the
reciprocal's bit 14, the solver's imaginary-part select, the held snapshot count and the read-out flag's reset;
in the partition the header queue's count during the flush, the restart clear of the magnitude valid flag, and
the March read that also writes.

With the memory test with stuck bits (below) the draws ran again on commit 10cb274, each with ``--only
design,bench,coverage,mutants`` under its own output folder, beside other runs:

============ ====================== ====================== ============ ========================
level        all modules            control logic          bench time   lines, branches covered
============ ====================== ====================== ============ ========================
partition    29 of 30               17 of 20               305.5 s      97.38%, 93.56%
top          28 of 30               17 of 20               483.8 s      97.98%, 93.86%
============ ====================== ====================== ============ ========================

The top's memory-test survivor is caught; the CI run of the same commit gave the top 28 of 30 too. The
partition's survivors are those above, the lost count among them.

Memory test with stuck bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's bench and sign-off configurations use the project's own model of the SRAM macro
(``tb/sram_model.v``), written from its datasheet's behaviour. With ``+sram_stuck`` it gives the named
instances a stuck bit (bit 7 reads 1) while they are under test, one list of instances for each memory test in
turn, at address 0x5a in odd-numbered tests and 0x5b in even-numbered ones. The run ``+test=tap,mbist_fault``
runs twelve memory tests after the TAP part: tests 2c + 1 and 2c + 2 have channel c's SRAM faulty in all four
partitions, and ring bank c for c up to 3, and each must end with exactly those fail bits in ``MBIST_STATUS``
and both result bits of ``STATUS``.

Two earlier versions left the survivor standing in the sign-off's draw of the top, each seen in a draw with
``--only design,bench,coverage,mutants``. With channel 2 alone faulty the mutant sat at SRAM 4. With six tests,
one an index, at 0x5a, it still stood: as the sign-off builds it, the mutated fail bit turns over in every cycle
outside the clear, so the value that the sequencer samples depends on the number of cycles from the last
mismatch to done, and at 0x5a that count gave the expected value both with and without the fault. The fault at
0x5b moves the last mismatch by one cycle.

A test counts from its first access through the BIST port to the fall of ``A_BIST_EN``, if it made at least 256
accesses. Counted from each rise of ``A_BIST_EN``, as first written, the sign-off's gate simulation of the
partition's final netlist failed the run from a random start (``--only gatesim`` at commit 10cb274): one
instance counted a rise before the first test and placed each later fault one test late. Counted from the
first access alone, the top's gate simulations failed the same way from another random start, on the
synthesized and the final netlist, since a random start can make a few accesses before reset. A test now counts
only with at least 256 accesses, and at commit f7277bd the sign-off's gate simulations passed at both levels
(``--only gatesim``, 24 of 24 items each), with the fault run on both netlists from every start.

The part failed, as it must, on copies of the RTL whose controllers never set the fail bit of SRAM 4 (test 5 of
the six read 0x001 against 0x783), and whose fail bit of SRAM 4 turns over as the sign-off's mutant does (test
10 of the twelve read 0x001 against 0x783), without ``+sram_stuck``, and on a channel that the design lacks.
The base keeps the kit's model and has no such run.

Unit bench of the history queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/history_queue_tb.sv`` drives one ``history_queue`` (channel 3 of partition 2) at its ports. The
record read-out is held off so that the four-entry queue stays full, and a dump arrives every cycle, so every
further dump loses the oldest header. After each dump the bench reads STATUS through the register port and
compares the lost count (bits 31:16, saturating at 65,535) and the newest sequence (bits 15:0) with its own
model of the queue, and it checks the head header, ``record_pending`` and the single ``record_drop`` of a
read-out that a dump overwrites. The run goes through 65,681 dumps and 65,675 lost records, past bit 14 and
into saturation, in 262,231 cycles. It ends with ``UNIT PASS`` or the first mismatch as ``UNIT FAIL``.

``make test-unit-history-queue`` (in ``make ci``) runs it on the RTL and on two edited copies of the queue, each
differing from the RTL in one line, and requires each copy to fail with its message. The two targets took 2.6 s
together on commit 498879c::

    UNIT PASS history_queue: 65681 dumps, 65675 records lost, count held at 65535, 65513 STATUS reads in 262231 cycles
    UNIT FAIL after 16390 dumps: lost count 0, expected 16384 (STATUS 0x00004005)
    PASS test-unit-history-queue: lost_bit14 fails the bench
    UNIT FAIL after 32774 dumps: lost count 65535, expected 32768 (STATUS 0xffff8005)
    PASS test-unit-history-queue: lost_early_saturation fails the bench

The first copy is the survivor (bit 14 of ``lost_sum`` cleared below saturation), the second a count that
saturates at 32,768. Trial copies with an off-by-one sequence, a head that does not advance on a drop,
``record_pending`` taken from the full flag, no register acknowledge, ``record_drop`` held low, an uncounted
overwrite and a drop counted while a header leaves each failed the bench with their own message, as did a
watchdog of 5,000 cycles. Not exercised: the count during the memory test's flush, a drop and an overwrite in
the same cycle, and single reads of counts 65,516 to 65,574, which fall in the back-to-back burst. Dumps every
cycle are faster than a channel ever dumps (at most one in 256 cycles), which the RTL handles but the
specification does not ask for. The edit was written from the description of the survivor; the sign-off's own
mutant was not applied to the bench, since the sign-off runs its mutants through the top-level bench only.

