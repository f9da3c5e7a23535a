Memory BIST simulation through the TAP
======================================

``make netlist-mbist`` runs the memory test on the top's newest layout netlist with the partition's netlist in
each of its four instances, so all 16 SRAMs are tested: the four ring SRAMs at the top and the three history
SRAMs of each partition. The SRAMs use the kit's functional model, and the cells the kit's models with 100 ps on
every flip-flop output (see the scan shift record).

Each run names the top's and the partition's layout by path, SHA-256 prefix and commit, as the scan shift
record describes, and fails on a layout that no commit reproduces.

After the three resets the testbench reads ``IDCODE`` and ``MBIST_STATUS``, sets the start bit through
``MBIST_CTRL`` and polls ``MBIST_STATUS`` until ``done``, one poll in about 110 ``clk`` cycles. It then reads
``STATUS`` through AHB. Random sample vectors stream every fourth cycle throughout. One run is clean. Each of the
other 16 places a stuck bit in one SRAM, in a copy of the kit's model made at run time under
``build/netlist_sim``: the copy holds the stuck bit in every instance, and the testbench enables it in one.

Results
-------

Netlists of the global-route stage (``5_route.def``): top ``dfe012317a40`` and partition ``ca86133ba7aa``
(SHA-256 prefixes of the Verilog written from them). ``IDCODE`` read 0x1A5D0001 and ``running`` was seen in
every run.

================ ========================== ============ ============== =============== ==========
run              stuck bit                  expected     MBIST_STATUS   STATUS[17:16]   done by
================ ========================== ============ ============== =============== ==========
clean            none                       0x001        0x001          01              2,868
ring SRAM 0      0x00 bit 0 at 1            0x00B        0x00B          11              2,868
ring SRAM 1      0x3C bit 31 at 0           0x013        0x013          11              2,868
ring SRAM 2      0x5A bit 7 at 1            0x023        0x023          11              2,868
ring SRAM 3      0xFF bit 16 at 0           0x043        0x043          11              2,868
nw channel 0     0x01 bit 5 at 0            0x083        0x083          11              2,868
nw channel 1     0x80 bit 12 at 1           0x083        0x083          11              2,868
nw channel 2     0xFE bit 30 at 0           0x083        0x083          11              2,868
ne channel 0     0x10 bit 1 at 1            0x103        0x103          11              2,868
ne channel 1     0x7F bit 19 at 0           0x103        0x103          11              2,868
ne channel 2     0xC3 bit 26 at 1           0x103        0x103          11              2,868
sw channel 0     0x02 bit 8 at 0            0x203        0x203          11              2,868
sw channel 1     0x40 bit 23 at 1           0x203        0x203          11              2,868
sw channel 2     0xA5 bit 2 at 0            0x203        0x203          11              2,868
se channel 0     0x20 bit 14 at 1           0x403        0x403          11              2,868
se channel 1     0x33 bit 20 at 0           0x403        0x403          11              2,868
se channel 2     0xF0 bit 29 at 1           0x403        0x403          11              2,868
================ ========================== ============ ============== =============== ==========

Every run passed. Each fault set ``fail`` and exactly the bit of its ring SRAM or partition, and the clean run
ended with ``done`` alone. ``done`` was read 2,868 cycles after the start bit was set, in every run. The
specification gives about 2,690 cycles for the test itself, and the rest is the status synchronizer, the
interval between polls and the shift of each poll after its capture. The 17 runs took about a minute.

Bad input
---------

``make test-netlist-sim`` runs the stuck bit in channel 1's SRAM of ``u_partition_se`` judged as a clean run,
and the script failed as it must::

    FAIL fault_se.1: MBIST_STATUS 0x403, expected 0x001
    FAIL fault_se.1: STATUS[17:16] read 11 with error 0, expected 01

Not checked
-----------

The models have no timing, so the test at 150 MHz into the SRAMs' own timing (about 0.85 ns of hold at their
inputs) rests on the timing sign-off of the ``bist`` mode. No record was in flight and no weight update was
running when the test started, so the quiesce steps ran at their shortest. Faults other than single stuck bits
were not injected.

On the final netlists
---------------------

``make netlist-sim`` was run again on the final routed netlists of both levels (stage 8_final; top
``6024231f7eae``, partition ``67f46b7736bb``), with each top chain running through its row's partitions first
and the top's segment last. The content stamps of the top layout are reproduced by the sources of every commit
from 510ad1f to f8b29f4, and those of the partition layout from 853f27b to f8b29f4, so the layouts are those of
510ad1f and 853f27b. The scan shift passed through all 8 partition chains (longest
1,001) and all 17 top chains (45,366 flip-flops, longest 2,982 at the pins). The memory test passed clean and
caught a stuck bit in each of the 16 SRAMs with its own status bit, done 2,868 clk cycles after the start, and
the unknown-output check passed on RTL and netlists.

On a rebuilt partition
----------------------

The rerun on the top layout of 510ad1f (``6024231f7eae``) and the partition laid out again at commit 0a58a97
(``6477a6e5bf19``) gave the same 17 results as the table above, each stuck bit caught with its own status bit
and ``done`` at 2,868 cycles. It failed only because the top layout, placed around the earlier partition's
views, traces to no commit (see the scan shift record). The target took 54 s.

Both variants
-------------

The target now takes the SRAM count and the stuck bits from the variant: 16 SRAMs for the base and 28 for
SQM-24, the four ring SRAMs and six history SRAMs in each partition. The script counts the SRAMs in the
netlists, and fails when their number is not the specification's or when an SRAM has no run with a stuck bit.
The derivative keeps the base's 16 stuck bits and adds one in each history SRAM of channels 3 to 5.

``make netlist-sim THREADS=4`` gave the base's 17 runs exactly as in the table above, done at 2,868 cycles, on
the release layouts (top ``f87d025f625a``, partition ``957237cdc738``). ``make netlist-sim VARIANT=sqm24
THREADS=4`` ran the derivative's final layouts (top ``1c8ff3c2f583``, partition ``1b9a8d01a9d5``). Its first 17
runs read the same status as the base's, and the 12 added runs read as follows.

================ ========================== ============ ============== =============== ==========
run              stuck bit                  expected     MBIST_STATUS   STATUS[17:16]   done by
================ ========================== ============ ============== =============== ==========
nw channel 3     0x04 bit 3 at 1            0x083        0x083          11              2,868
nw channel 4     0x9C bit 17 at 0           0x083        0x083          11              2,868
nw channel 5     0xEE bit 28 at 1           0x083        0x083          11              2,868
ne channel 3     0x08 bit 9 at 0            0x103        0x103          11              2,868
ne channel 4     0x6A bit 21 at 1           0x103        0x103          11              2,868
ne channel 5     0xD7 bit 0 at 0            0x103        0x103          11              2,868
sw channel 3     0x11 bit 11 at 1           0x203        0x203          11              2,868
sw channel 4     0x55 bit 25 at 0           0x203        0x203          11              2,868
sw channel 5     0xBE bit 6 at 1            0x203        0x203          11              2,868
se channel 3     0x3F bit 15 at 0           0x403        0x403          11              2,868
se channel 4     0x81 bit 27 at 1           0x403        0x403          11              2,868
se channel 5     0xFD bit 4 at 0            0x403        0x403          11              2,868
================ ========================== ============ ============== =============== ==========

All 29 runs passed, and each of the 28 stuck bits was caught with its own status bit. ``done`` came 2,868 cycles
after the start in every run of both variants, because each controller tests its SRAMs side by side, so the
testbench's poll limit of about 11,000 cycles serves both. ``make test-netlist-sim VARIANT=sqm24`` failed the stuck
bit of ``se.1`` judged as clean with the same two lines as the base.

The status bits name a partition, not a channel, so a stuck bit in channel 4 reads as one in channel 1 of the
same partition. That each SRAM's own data path reaches the comparison is shown only by its own run.
