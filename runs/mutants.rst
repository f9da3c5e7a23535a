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

Each of these was reasoned through against the specification, and none was reached by a short test.

- Partition, the header queue's count during the memory test's flush: it acts only while the SRAMs are
  under test, which always ends in a core reset.
- Partition, the restart clear of the deformation test's magnitude valid flag: a channel stops only after
  its dump has finished, so a restart never meets a tap word.
- Partition, a March read that also writes: each read writes back the value it expects, so a fault-free SRAM
  gives the same result and contents.
- Top, the deformation test's product-ready flag inverted: the result is taken at most one cycle later from
  the same products.
- Top, the history SRAM's read enable during writes: the written word reaches the read register only in the
  cycle after a write, when no read result is taken.
- Top, the read-out flag without its reset: after a core reset in mid read-out, 16 reads finish within about
  20 cycles, before any request or dump can reach that SRAM.
- Top, the solver's imaginary-part write select stuck at one: writes to row 0 through that port are always
  imaginary parts, so the mutant is equivalent.
- Top, the solver's held snapshot count loaded in every cycle: the count changes only at a snapshot, 4,096
  cycles apart, and the solver reads it in the first 576 cycles of an update.

Coverage at the top reached 97% of lines and 91.8% of branches.
