Aldergrove-SQM specification
============================

Aldergrove-SQM is the spatial-nulling signal quality monitor of a GBAS ground reference receiver, built in IHP
SG13G2 at 150 MHz. It steers a null onto interference at an eight-element antenna and checks the nulled C/A-code
correlation peaks for deformation. Samples enter on the west edge. The top's own logic sums the sample
covariance, solves for minimum-power weights with the reference element at unit gain, and applies them. Four
identical hardened partitions track three satellites each, 12 in all, and test their correlation peaks. Nulled
samples and correlator records leave on the east edge. The ports, registers and record fields are specified in the
interface document, and this document gives the design behind them.

Levels
------

.. list-table:: Built levels, final routed layouts of the flow at commit 65e1af9
   :header-rows: 1

   * - level
     - module
     - instances
     - channels
     - standard cells
     - SRAMs
     - die
   * - top
     - ``sqm_top``
     - 1
     - 12 in all
     - 84,442 of its own
     - 4 (ring)
     - 3,973.92 × 2,483.46 µm
   * - partition
     - ``sqm_partition``
     - ``u_partition_nw``, ``u_partition_ne``, ``u_partition_sw``, ``u_partition_se``
     - 3
     - 38,342
     - 3 (history, one a channel)
     - 1,327.20 × 1,209.60 µm

The built block holds 16 SRAMs, 4 in the snapshot ring and 3 in each partition. The cell areas and outlines
are derived under Derived sizes and margins, RTL freeze and outline.

The partition is instantiated without parameter overrides. Its channel count is ``CHANNELS_PER_PARTITION``
in ``sqm_pkg``, and three to six are accepted. The plan had six channels and 23,500 cells a partition, and
32,000 cells for the top's own logic, with the parameter set to come nearest to 23,500 cells at the first
synthesis. That synthesis gave more than 23,500 cells even at three channels, so the package sets three, and the
built block has three channels a partition and tracks 12 satellites. The derivative SQM-24 is the same block
at six channels a partition, built from the same sources beside it (Derivative SQM-24). The testbench and the
sign-off goals follow the parameter. Each instance learns its position from ``partition_id``, tied at the top (nw 0, ne 1,
sw 2, se 3), and its channels are numbered ``partition_id`` × ``CHANNELS_PER_PARTITION`` + channel.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup and hold uncertainty
     - domain
   * - ``clk``
     - 6.666 ns (150 MHz)
     - 0.2 ns, 0.05 ns
     - samples, weights, partitions, records, memory BIST
   * - ``hclk``
     - 20 ns (50 MHz)
     - 0.6 ns, 0.05 ns
     - AHB-Lite slave, asynchronous to ``clk``
   * - ``tck``
     - 40 ns (25 MHz)
     - 0.6 ns, 0.05 ns
     - test access port, asynchronous to both

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - timed paths
   * - ``func``
     - 0
     - 0
     - as above
     - every functional path, memory BIST held off
   * - ``shift``
     - 1
     - 1
     - ``clk``, ``hclk`` and ``tck`` at 40 ns
     - scan chains
   * - ``bist``
     - 0
     - 0
     - as in ``func``
     - the BIST paths into every SRAM at 150 MHz

Every reset is asserted asynchronously. The core reset ``rst_n`` is released through ``reset_sync``
(``u_core_reset_sync``), two flip-flops in ``clk``, whose output ``core_rst_n`` resets the sample ingress
directly. Every other unit of the top, and each partition, takes ``core_rst_n`` through a reset register of its
own (``reset_stage``, one flip-flop) placed beside the logic it resets, a partition's by its west edge, so that
the reset tree starts there and the wire from the synchronizer has a cycle to itself. A unit or partition
therefore enters reset together with the synchronizer's output and leaves it one ``clk`` cycle later. The
ingress stays on the synchronizer so that the first vector after a core reset is accepted as early as the
interface document gives.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - released at ``clk`` edge
   * - ``core_rst_n`` (``u_core_reset_sync``)
     - ``sample_ingress``, and the request registers and reset acknowledge of ``ahb_slave`` while ``hresetn`` is
       asserted too
     - 2
   * - ``u_register_reset``
     - ``register_bridge``, ``config_master`` and the registered partition responses. The bridge's reset epoch,
       its synchronized reset acknowledge and its response are reset only while ``hresetn`` is asserted too.
     - 3
   * - ``u_covariance_reset``
     - ``covariance_accumulator``
     - 3
   * - ``u_ring_reset``
     - ``snapshot_ring`` and the ring's memory BIST controller
     - 3
   * - ``u_solver_reset``
     - ``weight_solver`` and its ``solver_*`` units
     - 3
   * - ``u_combiner_reset``
     - ``combiner``
     - 3
   * - ``u_east_reset``
     - ``dump_merge`` and the output register of the nulled stream
     - 3
   * - ``u_partition_nw_reset`` to ``u_partition_se_reset``
     - each partition
     - 3

Edges are counted from the release of ``rst_n`` between two ``clk`` edges, and a release within the
synchronizer's setup window can take one edge more. A reset released at edge n is first clocked at edge n + 1.
The ingress takes its first vector at edge 3 and raises its ``sample_valid`` there, so every unit that reads it
is out of reset when the vector arrives. The memory BIST sequencer and the registered partition test results take
the pin reset alone through a second ``reset_sync`` (``u_reset_sync``), so that their results survive the core
reset that ends a test. In ``test_mode`` both synchronizers and every reset register are bypassed so that scan
controls every reset. ``hresetn`` resets the AHB slave directly, because the fabric releases it on an ``hclk``
edge, and ``trst_n`` resets the TAP directly, as IEEE 1149.1 defines. Each reset indication that another domain
needs is synchronized there with ``sync_2ff``. A reset of one domain leaves the other domains running. The
outcome of each reset alone, and the first cycle after each, are given in the interface document.

Datapath registers whose value is used only under a valid bit, a count or a state that the core reset clears
have no reset. Each of them is written before its value is first used after a reset, so its content in reset
never reaches a result, a port or a register read. The synthesized flip-flop is the kit's reset flip-flop with
its reset tied off, which takes it off the reset tree.

.. list-table::
   :header-rows: 1

   * - unit
     - registers without reset
     - used only under
   * - ``sample_ingress``
     - ``sample_data``
     - ``sample_valid``
   * - ``covariance_accumulator``
     - the lane products (``term``) and the snapshot register
     - the accumulate phase, and ``snapshot_valid`` with the ring's copy
   * - ``snapshot_ring``
     - the SRAM write address and data
     - the write stage
   * - ``solver_matrix``
     - every matrix word, the read address and the read data
     - the load of all 144 words before triangularization, and the operation tags
   * - ``solver_multiplier``
     - every pipeline register
     - the callers' operation tags
   * - ``solver_combine``
     - the held ring words, sum tags, diagonal sums, block exponent, sum queue, scaled values and matrix write
       fields
     - the read, sum and scaling valid bits, the queue count and the matrix write enables
   * - ``solver_cordic``, ``solver_cordic_stage``
     - the x and y pipeline, gain correction and matrix write fields
     - the write enable that travels in the operation tag
   * - ``solver_reciprocal``
     - the division registers and the eight results
     - the divider's ``active`` bit, and the eight captures of every update before back substitution
   * - ``solver_backsub``
     - the corner product, μ and its shifts, the right-hand side and row resolution pipelines, and the divide
       operands
     - the corner, μ, right-hand side and resolution valid bits
   * - ``combiner``
     - the products and the held time tag
     - the sample steps
   * - ``sqm_top``
     - the registered partition response data
     - the registered response valid bits

Accumulators, counters, state machines, pointers, valid bits, the registers that the AHB slave can read and the
registers that drive a partition or a pin keep their reset. The combiner's shadow weight set and the back
substitution's quotients keep theirs as well, because ``test_mode`` opens every clock gate and the combiner then
loads the solver's weights through the shadow set into the active set in every cycle.

The domain crossings are few and each goes through ``sync_2ff``:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - use
   * - core in reset
     - ``clk``
     - ``hclk``
     - the slave answers ERROR
   * - reset epoch
     - ``clk``
     - ``hclk``
     - the slave acknowledges a core reset
   * - reset acknowledge
     - ``hclk``
     - ``clk``
     - ends the core-in-reset level
   * - core busy
     - ``clk``
     - ``hclk``
     - the slave holds wait states after ``hresetn``
   * - request
     - ``hclk``
     - ``clk``
     - starts a register access
   * - acknowledge
     - ``clk``
     - ``hclk``
     - ends it
   * - BIST start
     - ``tck``
     - ``clk``
     - starts memory BIST
   * - BIST status
     - ``clk``
     - ``tck``
     - ``MBIST_STATUS``

The request's address and data, and the response's data, are held in registers that stay unchanged while the
handshake crosses, so they are sampled without a synchronizer. The request registers are not reset by ``hresetn``
alone, because the core may copy them at any time while a request is in flight, and they are loaded only while the
core side is idle. The response registers are loaded only with the core's answer to a request that the slave
still holds up, and no core reset changes them.

Every core reset is seen by the slave. The bridge's core-in-reset level rises with the reset and falls only after
the slave has acknowledged it, which the slave does by copying the bridge's reset epoch, a bit that the bridge
inverts once after each core reset ends. Each request carries the epoch that the slave last acknowledged, and the
bridge carries out only a request that carries its own epoch. A request that the slave raised before it saw a core
reset is therefore never carried out, and the slave ends its transfer with ERROR once it sees the reset. A core
reset that comes before the slave has acknowledged the previous one leaves the epoch as it is, so one
acknowledge covers both.

Data flow
---------

Sample path
~~~~~~~~~~~

``sample_ingress`` registers the 128-bit vector at the west pins, numbers the accepted vectors with
``sample_time``, and drops any vector that comes less than four cycles after the previous one. The accepted
vector goes both to the covariance accumulator and to the combiner.

The combiner forms y = wᴴx two elements a cycle over the four cycles of a sample, rounds and saturates to 12-bit
I and Q, and sends the result east through the central channel. The weights are double-buffered. A set from the
solver loads the shadow set, and the active set takes it between two vectors, so the switch falls on a sample
boundary. The first sample computed with it is marked with ``tuser``. After a core reset the active set is w = e₀.

The nulled samples also enter the west partition of each row with their ``sample_time``. Each partition
registers them and passes them east one register later, so the east partition sees every sample two cycles after
its west partner. Dumps are defined on ``sample_time``, not on cycles, so this cycle does not change any result.

Covariance and ring
~~~~~~~~~~~~~~~~~~~

``covariance_accumulator`` forms the 36 distinct entries of x·xᴴ for each vector, 64 real words, time-shared
over the four cycles of a sample period, and sums them over contiguous blocks of 1,024 samples. Block b holds
``sample_time`` 1024b to 1024b+1023. A 64-word snapshot register takes the closed sums in the block's last sample
period, so the next block starts at once.

.. list-table::
   :header-rows: 1

   * - snapshot word
     - content
   * - 0 to 7
     - R[i][i], i = 0 to 7
   * - 8 + 2p
     - Re R[i][j] of pair p
   * - 9 + 2p
     - Im R[i][j] of pair p

The pairs i < j are numbered p = 0 to 27 in the order (0,1), (0,2) to (0,7), (1,2) and so on to (6,7), with
R[i][j] = Σ xᵢ·conj(xⱼ) over the block. Words are 27 bits signed, sign-extended to 32 bits in the SRAM.

``snapshot_ring`` writes each snapshot into a ring of fourteen slots in four 256×32 SRAMs. SRAM s holds words
16s to 16s+15 at address slot × 16 + (word − 16s), so the four SRAMs are read in parallel and one address
returns 128 bits. Slots are written in turn from slot 0 after a core reset. A valid-snapshot count, saturating
at 14, limits the combine, so no slot written before the reset is ever used. The count is cleared by the core
reset, and so also by the reset that ends memory BIST.

Weight solver
~~~~~~~~~~~~~

Each snapshot written starts the solver when ``CONTROL.adapt_enable`` is 1 and the core is not quiesced for
BIST. A start while the solver is busy is ignored. The solver

#. combines the valid snapshots as R = Σ λᵏ C(n−k) by Horner's rule, newest last, with λ from ``LAMBDA``,
#. scales R to a block-floating-point format and adds ``DIAG_LOAD`` with a fixed floor on the diagonal, so
   that an all-zero block gives w = e₀,
#. factors [R, e₀] by CORDIC Givens rotations into an upper-triangular form,
#. solves for w by back substitution with the reference weight fixed to one, and
#. delivers w in signed Q4.12 to the combiner.

Its formats are given at the end of this document.

Tracking channels
~~~~~~~~~~~~~~~~~

A partition holds ``CHANNELS_PER_PARTITION`` tracking channels, three in the built block. Each channel wipes off the
carrier with a 32-bit NCO and a 64-entry table, and generates the C/A code of its PRN from a 32-bit code NCO. The
code passes through a delay line of 121 samples, from which 16 taps at offsets −8s to +7s samples from prompt feed a
16-tap complex correlator. Tap 8 is the prompt and the spacing s is set by register. With s = 5, the taps span about
−1.09 to +0.95 chip.

A dump is taken at each code epoch (1 ms) or every ``DUMP_INTERVAL`` samples, 64 or more. Integration never
pauses. The history SRAM takes one word a cycle, so the four groups of four taps close one sample apart, group g
at g samples after group 0. Each group's four words are written one a cycle, so at one sample every fourth
cycle the 16 words of a dump are written in 16 consecutive cycles.
Every tap integrates the same number of samples. The window of group 3 lies 80 ns (three samples) behind that of
group 0, and this offset is part of the tap's definition, not an error.

The NCO words are double-buffered and load at a dump only while the channel's arm bit is set. The arm bit is
written last and cleared by a write to either NCO word and by each load, so a carrier and code pair never splits
across a dump.

The deformation test checks the 16 tap words against the prompt. The delta test compares the early-minus-late
differences of the seven symmetric pairs with a threshold times the prompt, and the ratio test compares each tap
with a threshold times the prompt. Both use multiplication, so no divider is needed. Both thresholds are copied
as the prompt word arrives, and the products are formed from the copies two bits a cycle. A write of either
threshold before the dump's last tap word is formed starts both products again from the values then in force,
which delays that dump's result by five cycles.

Records
~~~~~~~

Each channel's history SRAM is the queue for its tap words. It holds the last sixteen dumps, 16 words each, and
fills all 256 words. The headers are kept apart in a queue of four entries a channel, because a slot holds only
taps. A dump that finds the header queue full drops the oldest unsent header and counts a lost record. A header
waits for at most four more dumps, while its taps are overwritten only by the sixteenth, so the header queue and
not the SRAM sets how many records wait.

The SRAM port serves tap writes first, record read-out second and register reads last. A record's read-out is
atomic. If a dump overwrites the slot being read, the record is dropped and counted, and the next header's
sequence number shows the gap.

``dump_packer`` picks a channel with a pending record in round-robin order, reads its 16 tap words into a
one-record buffer of nine beats, and offers the record only when the buffer is full, so a record leaves at one
beat a cycle. ``dump_chain`` merges the upstream partition's records with the packer's, alternating when both
wait. The west partition of each row feeds the east one, and ``dump_merge`` in the east strip merges the two
rows into ``m_axis_dump``. Every merge point switches only at ``tlast``.

Register access
~~~~~~~~~~~~~~~

``ahb_slave`` takes a transfer on ``hclk`` and passes it to ``register_bridge``, which crosses into ``clk`` with a
four-phase request and acknowledge handshake. The slave holds wait states until the acknowledge returns, five for a
top register in the usual case, so one request is outstanding at a time and every write is complete before the
transfer ends. ``config_master`` serves the top's registers itself and sends partition requests as a one-cycle
pulse into the west partition of both rows. Each partition's ``config_node`` registers every request at its west
edge, forwards it east through one more register and answers only its own page. A response goes west on
``cfg_rsp_out`` one register after it forms, and an east partition's response passes through two registers of its
west partner. ``config_master`` takes the response from the west partition of each row through one register at the
top, because the partitions lie far from it. The test results of the four partitions are registered in the same way
before ``mbist_sequencer``. History reads wait for the SRAM, so a request into a partition has no fixed latency and
no time-out.

Derived sizes and margins
-------------------------

Sample latency
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - west input register
     - 1
   * - combiner, two elements a cycle
     - 4
   * - round, saturate and register
     - 1
   * - central channel and east output register
     - 1
   * - pin to pin
     - 7

The latency is constant, within the 8 cycles allowed, so tracking can calibrate it out as a group delay.

Weight update
~~~~~~~~~~~~~

A block of 1,024 samples lasts 4,096 cycles. New weights must be in use within 2,048 cycles of the block's last
sample, switched at a sample boundary. The budget runs from the cycle in which the block's last vector is on
the sample pins to the cycle in which the first nulled sample with the new weights is on the output pins. The
solver's steps take a fixed number of cycles, whatever the data, and the table gives them for a full ring of
fourteen snapshots.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - closing vector at the pins to the snapshot written in the ring
     - 24
   * - exponential combine, scaling and diagonal loading (40 a snapshot + 16)
     - 576
   * - triangularization, 28 Givens rotations with a vectoring latency of 22
     - 800
   * - back substitution
     - 133
   * - solver sequencing
     - 1
   * - switch at the next sample boundary
     - 4
   * - first vector with the new set, pins to pins
     - 7
   * - total, pins to pins
     - 1,545

The triangularization is the critical loop. Each Givens rotation in a column needs the diagonal element that
the previous rotation in that column produced, so the vectoring latency repeats 28 times, once for each element
below the diagonal of an 8 × 8 matrix, and pipelining cannot hide it. The phase operations of the next column
are issued between those rotations. Of the 2,048 cycles, 1,545 are used and 503 (25%) are left. The solver is
busy for 1,510 cycles, 37% of a block, so in normal operation a block never closes while it is busy.

Dump stream
~~~~~~~~~~~

A record is nine beats, one header and eight beats of two tap words. At the shortest dump interval of 64 samples
(256 cycles), the largest build of 24 channels offers 216 beats in every 256 cycles, 84.4% of the east stream. The
east merge may add one idle cycle a record, and the stream would then need 240 of every 256 cycles, leaving 16
(6.3%). The merge points as built add none, because each switches sources at a record boundary without a gap. The
built block has three channels a partition, and its 12 channels offer 108 beats in 256 cycles (42.2%). Each
partition offers only whole records from its buffer, so a record never stalls for want of data.

Each history SRAM takes 16 tap writes and at most 16 read-out reads in a dump interval of at least 256 cycles,
12.5% of its port, so register reads wait a bounded time.

Accumulator widths
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - accumulator
     - width
     - reason
   * - covariance block sum
     - 27 bits
     - each product term is at most 2 × 128² = 2¹⁵ in magnitude, and 1,024 = 2¹⁰ of them sum to at most 2²⁵.
       The value +2²⁵ occurs when every sample of both elements is −128 − 128j, so 26 bits are one short.
   * - Horner sum
     - 31 bits
     - a 27-bit word is at most 2²⁶ in magnitude, λ is below 1 and at most 14 snapshots are combined, so
       \|S\| < 14 × 2²⁶ < 2³⁰. The sums of real data stay below 14 × 2²⁵.
   * - correlator
     - 28 bits
     - the largest \|cos\| + \|sin\| in the table is 180 (at 45°), so a full-scale 12-bit sample gives
       \|bb\| ≤ 2,048 × 180 / 128 = 2,880. A 1-ms dump of 37,500 samples sums to at most 108,000,000,
       below 2²⁷ = 134,217,728 with a margin of 1.24. Intervals above 46,603 samples can saturate at full scale,
       and the dump's ``saturated`` flag reports it.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - words used
   * - ring
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 4
     - 224 of 256 (fourteen snapshots of 16 words)
   * - history
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - one a channel, 12 in the built block (24 at six channels)
     - 256 of 256 (sixteen dumps of 16 words)

The built block holds 16 macros. Each macro is 416.64 × 118.78 µm (49,488.5 µm²) with every signal pin on one long
edge. At the slow corner its read data arrives 5.1 to 5.4 ns after the clock, which leaves too little of the 6.666
ns period for a read multiplexer, so the wrapper ``sram_256x32`` registers it beside the macro. A read requested at
edge t is usable in cycle t+2, and every budget above counts that cycle. The macro's inputs need about 0.85 ns of
hold, so hold buffers at about 100 pins a macro are counted in the cell plans. ``A_DLY`` is tied to 1.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside
     - left inside after 0.2 ns uncertainty
   * - samples
     - input 2.7 ns
     - 3.77 ns to the input register
   * - nulled samples and records
     - output 3.0 ns
     - 3.47 ns from the output register
   * - ``m_axis_dump_tready``
     - input 3.0 ns
     - 3.47 ns
   * - AHB-Lite
     - 10 ns each way
     - 9.4 ns after 0.6 ns uncertainty

The scan ports keep 40% of their shift clock's period inside the block, and the TAP ports 10 ns each way. Every
partition port is registered inside the partition. Each partition keeps 40% of the ``clk`` period on its
side of a port, and the channel between two partitions takes the remaining 20%.

Area
~~~~

The figures in this section are first-cut estimates from the flip-flop count. They are replaced by the measured
cell areas of the first synthesis, and the growth against the planning estimate of 1.05 mm² a partition and
5.6 mm² in all is reported then.

.. list-table::
   :header-rows: 1

   * - partition flip-flops
     - bits
   * - 16 complex correlator accumulators of 28 bits, a channel
     - 896
   * - carrier and code NCO phases, active and shadow words, a channel
     - 192
   * - code delay line, a channel
     - 121
   * - header queue, four entries of time and flags, a channel
     - 160
   * - code generator, counters, registers and pipeline, a channel (estimate)
     - about 300
   * - a channel
     - about 1,670
   * - record buffer of nine beats
     - 576
   * - port registers
     - about 420
   * - partition of six channels
     - about 11,000
   * - partition of three channels
     - about 6,000

At 63.5 µm² a scan flip-flop (``sg13g2_sdfrbpq_1``) the flip-flops of a six-channel partition take about 0.70 mm²,
and its six SRAMs 0.297 mm². At 62% utilization these two alone need 1.61 mm² of the first-cut 1.76 mm² (1.6 × 1.1
mm), so the outline is set from the first synthesis. The die is sized the same way at RTL freeze. The partition
core is (cells + SRAMs) / 0.62, and the top's own placeable area, the die less partitions, channels and halos, is
(top cells + ring SRAMs) / 0.60. The first cut is about 3.8 × 2.35 mm (8.9 mm²).

The first synthesis of the partition gave 58,904 cells with six channels, and 31,060 cells with 7,927
flip-flops with three. Both are above the planned 23,500 cells, so ``CHANNELS_PER_PARTITION`` is set to three,
the lowest accepted value. The flip-flop count at three channels is about a third above the estimate in the
table. The outlines follow the measured areas from here on.

.. list-table:: Measured areas, synthesis at the slow corner (runs p3r and tr of the run table)
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - cell area
     - SRAMs
     - estimate
   * - partition (three channels)
     - 31,046
     - 8,002
     - 0.614 mm²
     - 3, 0.148 mm²
     - 1.05 mm²
   * - top's own logic
     - 62,851
     - 13,258
     - 1.135 mm²
     - 4, 0.198 mm²
     - 5.6 mm² in all

The built partition core (1.584 mm²) is 51% above the planning estimate and the built die (9.869 mm²) 76% above it.
The weight solver (32,646 cells) and the covariance accumulator (17,691 cells) make up most of the top's own logic,
against 32,000 cells planned for all of it. The solver's size follows from its cycle budget: two pipelined
multipliers, a CORDIC that accepts one operation a cycle, and the 8 × 9 complex matrix in flip-flops.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit d58b629. A later RTL change needs a reason from a report, a review or a failing
test, and the one since (commit 07d5d90, a reset register for each unit of the top) rests on the top's reset
timing in its routed runs. The figures below are those of the final routed layouts that the flow at commit
65e1af9 builds. Cells and cell areas are read from each level's stage reports (``8_final.metrics`` for the
routed layout, ``3_place.metrics`` for the placed one), and the cores from the rows of the final layouts.
Standard cells exclude fill and decoupling cells, and SRAMs and partitions are counted apart.

.. list-table:: Routed sizes, flow at commit 65e1af9
   :header-rows: 1

   * - figure
     - partition
     - top
   * - standard cells
     - 38,342
     - 84,442 of its own
   * - standard-cell area
     - 811,089 µm²
     - 1,558,954 µm²
   * - SRAM area
     - 3 × 49,488.5 = 148,466 µm²
     - 4 × 49,488.5 = 197,954 µm²
   * - cells and SRAMs
     - 959,555 µm²
     - 1,756,908 µm²
   * - area they are placed in
     - the core, 1,317.60 × 1,202.04 µm = 1,583,808 µm²
     - 3,000,970 µm², the core of 3,953.76 × 2,460.78 µm less the partitions, their 20 µm halos and the
       channels
   * - utilization, routed
     - 60.6% (58.1% placed)
     - 58.5% (54.6% placed)
   * - target
     - at most 62% and at least 59%
     - at most 60% and at least 57%
   * - die
     - 1,327.20 × 1,209.60 µm = 1,605,381 µm²
     - 3,973.92 × 2,483.46 µm = 9,869,071 µm², 1.600:1
   * - die goal
     - at most 1,630,000 µm²
     - at most 9,950,000 µm²

The partition's core must hold its cells and SRAMs at no more than the target, so it needs at least
(811,089 + 148,466) / 0.62 = 1,547,669 µm², and at no less than 59%, so at most 1,626,364 µm². The flow sizes
the core before placement for the synthesized scan netlist's cell area, grown by 1.12 for the clock tree,
buffers and repair, together with the SRAMs at 61%, one point inside the target. With the core height fixed at
1,202.04 µm (318 rows) this gives a width of 1,317.60 µm, and the routed cells and SRAMs fill 60.6% of it. Margins of
4.80 µm and 3.78 µm on each side give the die.

The top's die holds the two rows of partitions, their halos and its margins, 2 × 1,209.60 + 2 × 20 +
2 × 11.34 = 2,481.88 µm, rounded up to the row grid as 2,483.46 µm. At 1.6:1 the die is 3,973.92 µm wide, and
the west block takes the width that the partitions, halos and the 80 µm east strip leave, 1,139.52 µm. The top's
own logic then needs at least (1,558,954 + 197,954) / 0.60 = 2,928,180 µm² of placeable area and has
3,000,970 µm², 58.5%. The partition's core height was fixed one row above the height found from the growth
factors, so that the top lands inside its band while both dies stay within their goals.

Scan chains
~~~~~~~~~~~

Chains hold at most 2,000 flip-flops and one clock domain each. The partition's eight chains hold its 8,002
flip-flops, 1,000 or 1,001 each in the built layout of the flow at commit 59ba1e6. At six channels they hold 1,834
or 1,835 (Derivative SQM-24). At the top pins chain k (0 to 7) runs from ``scan_in[k]`` through ``u_partition_nw`` chain k and
``u_partition_ne`` chain k, then through a segment of the top's ``clk`` flip-flops to ``scan_out[k]``, and chain 8+k
likewise through the south row. The top's segment comes last, so every partition input is driven as in the RTL.
Chain 16 holds the ``hclk`` flip-flops only. No chain at the top pins is longer than 8,000 flip-flops, 320 µs of
shift at 25 MHz.

Floorplan and clocking
----------------------

.. code-block:: text

    north: AHB-Lite, scan and TAP pins over the west block, VDD/VSS taps at W/6, W/2, 5W/6
   +----------+-----------------------------+---+-----------------------------+---+
   | west     |    [SRAM 0]    [SRAM 1]     |   |    [SRAM 0]    [SRAM 1]     |   |
   | block    |  channels   u_partition_nw  |   |  channels   u_partition_ne  | e |
   | samples, |         [SRAM 2]            |   |         [SRAM 2]            | a |
   | cov, QR, +----------- central channel: nulled stream east, reset, test -+ s |
   | combiner,|    [SRAM 0]    [SRAM 1]     |   |    [SRAM 0]    [SRAM 1]     | t |
   | AHB, TAP |  channels   u_partition_sw  |   |  channels   u_partition_se  |   |
   |          |         [SRAM 2]            |   |         [SRAM 2]            |   |
   +----------+-----------------------------+---+-----------------------------+---+
    south: VDD/VSS taps at W/3, 2W/3                           east: both streams

The diagram shows the built block, with three channels and three history SRAMs a partition. The die is a rectangle
of about 1.6:1, long west to east, and follows the data flow. Samples enter the west block, which holds the ingress,
covariance accumulator, ring SRAMs, solver, combiner, AHB slave and TAP. The AHB-Lite, scan and TAP pins sit on the
north edge over the west block. The partitions form two rows of two with a central channel between the rows that
carries the nulled stream east and the reset and test signals. The east strip holds the record merge, and both
streams leave on the east edge. Channels between partitions carry wires and repeaters only and are at most 40 µm
wide.

Inside a partition the history SRAMs, one a channel, form two rows with halos, one along the north edge (R0, pins
facing south) and one along the south edge (MX, pins facing north). The north row takes the lower channel numbers,
west to east, and the larger half, so three channels give two SRAMs north and one south. The channels lie between
the rows beside their own SRAMs, and nothing crosses an SRAM row. Every signal port lies on the west or east edge
between the rows. The two partitions of a row form a chain. The west block feeds the west partition, which feeds
the east partition, which feeds the east strip, and register responses run the other way.

Partitions route Metal1 to Metal5 and have their power grid on Metal5 and TopMetal1. Metal5 runs west to east
and carries the partition's long traffic (nulled samples, records, register chains) beside the Metal5 straps that
the SRAMs' Metal4 supply pins need. Over a partition the top has only TopMetal1, which runs north and south, so
every west-to-east top-level signal uses the chains, the central channel or the west block. The ring SRAMs lie in
the west block, rotated if its width requires, with their pins facing the combine logic.

VDD and VSS each enter at five TopMetal2 taps, three north and two south. The grids of both levels and the drop
budget are given under Power integrity.

``clk`` enters on the west edge. The top's clock tree drives the west block and the ``clk`` pin of each partition,
and each partition has its own tree. Skew at the partition port registers is part of the sign-off checks. ``hclk``
and ``tck`` serve only the AHB slave and the TAP in the west block. Register banks that load rarely are clocked
through ``clock_gate`` (``sg13g2_slgcp_1``), which is enabled in ``test_mode``.

Power integrity
---------------

VDD and VSS each enter the die at five taps on TopMetal2 and nowhere else. The top's grid carries the current
from the taps to its own cells, to the ring SRAMs and to the TopMetal1 straps that are each partition's supply
pins. Each partition's own grid carries it from these straps to its cells and history SRAMs.

Grids
~~~~~

.. list-table:: Partition grid
   :header-rows: 1

   * - layer
     - runs
     - width
     - pitch of a rail
     - use
   * - Metal1
     - west to east, on every row edge
     - 0.44 µm
     - 7.56 µm, VDD and VSS alternating
     - cell rails
   * - Metal5
     - west to east, over the history SRAMs only
     - 2.2 µm
     - 20.16 µm, VDD and VSS 4.0 µm apart
     - joins the SRAMs' Metal4 supply pins to TopMetal1
   * - TopMetal1
     - north to south
     - 4.0 µm
     - 49.2 µm, VDD and VSS 8.2 µm apart
     - 27 straps a rail, the partition's supply pins

The rails join the TopMetal1 straps through via stacks of two columns of cuts. A stack as wide as its strap
closed the Metal2 and Metal4 tracks beside it, and global routing overflowed there. TopMetal1 carries no signal
in the partition, so its straps can stand close, and Metal5 stays free outside the SRAMs for the partition's long
west-to-east traffic.

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - runs
     - width
     - pitch of a rail
     - use
   * - Metal1
     - west to east, on every row edge
     - 0.44 µm
     - 7.56 µm, VDD and VSS alternating
     - rails of the top's own cells
   * - Metal5
     - west to east, over the ring SRAMs only
     - 2.2 µm
     - 20.16 µm, VDD and VSS 4.0 µm apart
     - joins the ring SRAMs' Metal4 supply pins to TopMetal1
   * - TopMetal1
     - north to south, over the top's own logic
     - 4.0 µm
     - 49.2 µm, VDD and VSS 8.2 µm apart
     - joins rails and ring SRAMs to TopMetal2
   * - TopMetal2 straps
     - west to east, over the whole die
     - 20.0 µm
     - 60 µm, VDD and VSS 10 µm apart
     - spread the taps' current and join each partition's TopMetal1 straps where they cross
   * - TopMetal2 trunks
     - north to south, across the die from each tap
     - two to four straps of 24 µm, 6 µm apart
     - one a tap and rail
     - carry a tap's current
   * - TopMetal1 bridges
     - west to east, across the two trunks at W/6
     - 20.0 µm
     - every VSS strap and every second VDD strap
     - join the straps that a trunk parts

TopMetal2 carries no signal. Over a partition it is the top's only supply layer, and its straps meet the
partition's TopMetal1 straps of the same rail through TopVia2 arrays at every crossing. Each tap feeds a trunk
that runs the whole height of the die, VDD west of the tap's centre and VSS east of it, and a trunk cuts the
other rail's TopMetal2 straps 10 µm clear of its edges. A trunk is drawn as straps of 24 µm because TopMetal2
wider than 30 µm needs slits (rule Slt.c.TM2), and the straps stand 6 µm apart, more than the 5 µm that wide
TopMetal2 needs. Each trunk grows away from its partner, so the taps keep their places.

.. list-table:: Trunk straps a rail
   :header-rows: 1

   * - tap
     - straps
     - reason
   * - W/6, north
     - 4
     - feeds the west block, which draws most of the top's own current (80 mA at the VSS tap at virus load)
   * - W/3, south
     - 2
     - a wider VDD trunk parts the west block's VSS straps from the partition's VSS straps
   * - W/2, north
     - 4
     - over the partitions
   * - 2W/3, south
     - 3
     - a fourth strap reaches the channel between the partitions and cuts its VSS straps
   * - 5W/6, north
     - 4
     - feeds the east strip, 640 µm east of the trunk

The straps west to east are 20 µm wide, so that the taps' current spreads across the west block and into the
east strip (IR drop of the top at full virus load, section Runs).

Where a trunk runs over the top's own cells, which is the pair at W/6, the other rail's TopMetal2 straps that it
parts are joined again by a TopMetal1 bridge as wide as the strap, on every VSS strap and every second VDD
strap. West of the VDD trunk the west block's VSS straps reach no other VSS trunk, so VSS is bridged on each
strap. A bridge reaches 12 µm
past the cut on each side and has up to three TopVia2 arrays at each end, clear of the grid's own. Under a bridge
the other rail's TopMetal1 strap is cut and its via stacks are removed whole. With a bridge on every strap (run
ti4, on the grid of that time) setup and recovery failed at the slow corner, and every second VDD strap keeps the
drop while it leaves TopMetal1 tracks free for the west block's signals (IR drop of the top, section Timing and
routing).
No bridge lies over a partition, whose TopMetal1 holds its supply pins.

.. list-table:: Supply taps, die width W = 3,973.92 µm
   :header-rows: 1

   * - edge
     - tap centres
   * - north
     - W/6, W/2 and 5W/6 (662.32, 1,986.96 and 3,311.60 µm)
   * - south
     - W/3 and 2W/3 (1,324.64 and 2,649.28 µm)

A tap is the end of every strap of its trunk, 2 µm deep on TopMetal2, so the VDD tap spans 8 µm to 8 µm plus the
trunk's width west of the tap centre and the VSS tap the same east of it (54 µm for two straps, 84 µm for three
and 114 µm for four). The current then enters the whole trunk. With pins of 16 µm the drop at the cells next to
a tap was 4 to 6 mV, and with pins of 30 µm, which fed two straps of a trunk, the lower west block dropped
1.001% on VDD under the memory test (record Test loads).

Supply current
~~~~~~~~~~~~~~

The current of a rail is the power at virus load over the 1.2 V supply.

.. list-table:: Current at virus load, sign-off runs from a clean checkout at commit e72df96
   :header-rows: 1

   * - load
     - power
     - current a rail
   * - one partition
     - 49.58 mW
     - 41.3 mA, 1.53 mA a TopMetal1 strap
   * - the top's own logic and ring SRAMs
     - 104.7 mW, the top's 303.0 mW less four partitions
     - 87.3 mA
   * - the die
     - 303.0 mW
     - 252.5 mA
   * - a tap, shared evenly
     -
     - 50.5 mA, and 63.1 mA at 1.25 times virus power

The taps do not share evenly. The west block draws most of the top's own current from the taps at W/6, which
carry 66.4 mA (VDD) and 81.3 mA (VSS) of it (``make tap-currents`` on the same run). The partition's power is
counted over the virus window, as the top's is. Release 1.0 counted it over the whole run, 44.61 mW.

Drop budget
~~~~~~~~~~~

The static drop limit is 2% a rail at 1.25 times virus power, summed over the levels. Static drop is linear in
current, so this is 1.6% at the virus power that the sign-off measures.

.. list-table:: Drop budget of a rail
   :header-rows: 1

   * - share
     - from
     - to
     - at virus power
     - at 1.25 times
   * - top
     - its taps
     - each partition's TopMetal1 supply pins
     - 1.0% (12.0 mV)
     - 1.25%
   * - partition
     - its TopMetal1 supply pins
     - its cells and SRAMs
     - 0.6% (7.2 mV)
     - 0.75%
   * - sum
     -
     -
     - 1.6% (19.2 mV)
     - 2.0% (24.0 mV)

The top's analysis is fed at its tap pins and reaches the partitions' TopMetal1 supply pins, where it reports the
voltage of each pin. The partition's own analysis is fed with ideal supplies over all of its TopMetal1 pin
shapes. The summed drop through a partition is 1.25 times the sum of the top's drop at that partition's pins,
the partition's own worst drop and the strap bound below.

Strap bound
~~~~~~~~~~~

The partition's TopMetal1 lies between the two analyses, because the top reduces each pin to one node and the
partition holds every pin shape at the supply. A partition strap is fed only where a TopMetal2 strap of its rail
crosses it, and each segment between two such crossings carries the current of the cells below it. Neither
analysis computes this drop, so it is bounded here and added to the
summed drop. The geometry is that of the top's grid drawn by the flow at commit 65e1af9.

.. list-table:: Partition TopMetal1 straps under the top's grid
   :header-rows: 1

   * - figure
     - value
   * - straps a rail and partition
     - 27, 4.0 µm wide and 1,202.48 µm long
   * - crossings on a fed strap
     - 20, 60 µm apart
   * - widest cut of the other rail's TopMetal2 straps
     - 134 µm, under a trunk of four straps (114 µm) and its 10 µm clearances
   * - straps that can lie in such a cut
     - up to 3, at a strap pitch of 49.2 µm
   * - widest span between fed straps
     - 196.8 µm, across three unfed straps

A strap that meets no TopVia2 lies under the other rail's trunk at W/3, W/2, 2W/3 or 5W/6, where the trunk has
cut the TopMetal2 straps of the strap's rail. Its cells draw their current sideways over the Metal1 rails to the
nearest fed straps, which the partition's own analysis does not see.

.. list-table:: Bound at virus power, the partition's 37.2 mA a rail spread evenly
   :header-rows: 1

   * - term
     - derivation
     - drop
   * - fed segment
     - A strap carries 37.2 mA / 27 = 1.38 mA, and beside three unfed straps up to three times that, so a 60 µm
       segment carries at most 3 × 1.38 mA × 60 / 1,202.48 = 0.207 mA. Its resistance is
       0.021 Ω/□ × 60 / 4 = 0.315 Ω, and the whole current through the whole segment drops 65 µV.
     - 0.0054%
   * - span across unfed straps
     - A rail serves 7.56 µm of rows, which draw 37.2 mA × 7.56 µm / 1,435,342 µm² (the core less the SRAMs)
       = 0.196 µA/µm. A Metal1 rail of 0.44 µm at 0.135 Ω/□ has 0.307 Ω/µm, and fed at both ends of
       196.8 µm it drops 0.196 µA/µm × 0.307 Ω/µm × (196.8 µm)² / 8 = 0.291 mV.
     - 0.0243%
   * - bound
     - both terms, rounded up
     - 0.030%
   * - bound at 1.25 times virus power
     -
     - 0.0375%

The span term counts the whole span although the partition's own analysis already carries the rails' drop
between straps 49.2 µm apart, so the bound is loose. The cross-level check scales the bound to the partition's power at the
load (``STRAP_BOUND_PCT`` at ``STRAP_BOUND_MW`` in ``scripts/levels/levels.mk``) and adds it to the top's and the
partition's drops before it scales the sum by 1.25.

.. list-table:: Summed drop at 1.25 times each load's power, cross-level check and load studies at commit e72df96
   :header-rows: 1

   * - instance
     - virus, VDD
     - virus, VSS
     - scan shift, VDD
     - scan shift, VSS
     - memory test, VDD
     - memory test, VSS
   * - ``u_partition_nw``
     - 0.547%
     - 0.629%
     - 0.267%
     - 0.311%
     - 0.551%
     - 0.605%
   * - ``u_partition_ne``
     - 0.595%
     - 0.572%
     - 0.294%
     - 0.288%
     - 0.584%
     - 0.552%
   * - ``u_partition_sw``
     - 0.645%
     - 0.853%
     - 0.316%
     - 0.420%
     - 0.629%
     - 0.787%
   * - ``u_partition_se``
     - 0.765%
     - 0.670%
     - 0.384%
     - 0.340%
     - 0.706%
     - 0.621%
   * - the top's own worst pin
     - 0.870%
     - 1.035%
     - 0.414%
     - 0.500%
     - 1.040%
     - 1.111%

Each partition's figure is 1.25 times the sum of the top's drop at that partition's pins, the strap bound and
the partition's own worst drop at the same load. The strap bound is 0.030% at 44.61 mW a partition and follows
the partition's power, so it is 0.033% at virus load, 0.018% in scan shift and 0.024% in the memory test. The
limit is 2%.

Hot spots
~~~~~~~~~

.. list-table:: Hot spots at virus power
   :header-rows: 1

   * - where
     - cause
     - change
     - before
     - after
   * - VSS, west edge of the west block (16, 790)
     - West of the VDD trunk at W/6 the VSS straps reached no VSS trunk, and 10.2 mA flowed in the Metal1 rails.
     - 48 µm trunks, and TopMetal1 bridges across the trunks at W/6
     - 1.452% (17.4 mV), run td10
     - 0.797% (9.57 mV), run ti5
   * - VDD, clock root ``clkbuf_0_clk`` on the west edge (16.08, 854.79)
     - The area was fed only through the north trunk at W/6, which at 16 µm left most of its tap's 48 mA to the
       TopMetal1 straps.
     - as above
     - 1.091% (13.1 mV), run td10
     - 0.855% (10.3 mV), run ti5
   * - VDD, east strip (3,952, 930)
     - At the full virus load the strip drew its current over 640 µm of 8 µm straps from the trunk at 5W/6.
     - four-strap trunks over the partitions, straps of 20 µm
     - 1.191% (14.3 mV), commit e225629
     - 0.713% (8.56 mV) at most in the strip, commit 65e1af9
   * - VSS, lower west block (205.8, 593.2)
     - The taps at W/6 fed the west block alone (80 mA at the VSS tap), and the trunk at W/3 parted its VSS straps.
     - four-strap trunks at W/6, every VSS strap bridged, straps of 20 µm, taps of 30 µm
     - 1.156% (13.9 mV), commit e225629
     - 0.915% (11.0 mV) at (249.9, 608.3), commit 65e1af9

The first two rows were measured at 257 to 262 mW of the earlier workload (IR drop of the top, section Runs),
the last two at 283.2 mW (IR drop of the top at full virus load). The records locate no hot spot at the
correlators or the history SRAMs, whose partitions drop at most 0.098% inside. The VDD worst point at commit
65e1af9 is 0.863% (10.4 mV) at (165.0, 574.2), also in the lower west block. With the taps on every strap of
their trunks (commit 986a284) and the partition counted over the virus window, the top drops 0.696% (8.35 mV)
on VDD at (572.8, 1,519.1), beside the trunk at W/6, and 0.828% (9.94 mV) on VSS at (249.9, 608.3), and a
partition 0.106% (1.27 mV) on VDD.

Test loads
~~~~~~~~~~

The tester loads the block twice more, in scan shift and in the at-speed memory test. Both last far longer than
any decoupling holds, so each is a static load like the virus load, and each level keeps its share of the drop
at the load's own power. The testbench's ``shift`` and ``mbist`` runs print each load's window (record Test
loads).

.. list-table:: Activity of each load, from the windows of the runs
   :header-rows: 1

   * - load
     - level
     - toggles per net and cycle
     - registers switching a cycle
     - SRAM accesses a cycle
   * - virus, 150 MHz
     - top
     - 0.177
     - 3.9%
     - 0.06 of 4
   * - virus, 150 MHz
     - partition
     - 0.157
     - 4.3%
     - 0.38 of 3
   * - scan shift, 25 MHz
     - top
     - 0.430
     - 49.5%
     - 2.31 of 4
   * - scan shift, 25 MHz
     - partition
     - 0.436
     - 50.0%
     - 1.50 of 3
   * - memory test, 150 MHz
     - top
     - 0.033
     - 0.3%
     - 4 of 4
   * - memory test, 150 MHz
     - partition
     - 0.027
     - 0.4%
     - 3 of 3

In shift every scan flip-flop takes the random bit of the one before it, so half of them switch each cycle, and the SRAMs'
enables come from shifting flip-flops, so each SRAM takes a random access in about half the cycles. Nothing
holds them, because an access at 25 MHz costs little (the top's four SRAMs take 2.8 mW). In the memory test the
core is quiesced and every SRAM is accessed every cycle, which costs about 4.0 mW an SRAM at the typical corner
(15.9 mW for the ring's four and 11.9 mW for a partition's three).

.. list-table:: Power, drop and tap current at each load
   :header-rows: 1

   * - load
     - partition
     - top with its partitions
     - top, VDD and VSS
     - summed at 1.25 times, worst
     - largest tap current
   * - virus
     - 49.58 mW, 0.106% and 0.099%
     - 303.0 mW
     - 0.696% (8.35 mV), 0.828% (9.94 mV)
     - 0.853% (VSS, ``u_partition_sw``), 1.035% at the top's own worst pin
     - 81.3 mA (VSS, W/6)
   * - scan shift
     - 26.54 mW, 0.040% and 0.039%
     - 154.8 mW, 4 × 26.62 mW in the partitions
     - 0.331% (3.97 mV), 0.400% (4.80 mV)
     - 0.420% (VSS, ``u_partition_sw``), 0.500% at the top's own worst pin
     - 39.6 mA (VSS, W/6)
   * - memory test
     - 35.23 mW, 0.202% and 0.185%
     - 220.2 mW
     - 0.832% (9.98 mV), 0.889% (10.67 mV)
     - 0.787% (VSS, ``u_partition_sw``), 1.111% at the top's own worst pin
     - 58.2 mA (VSS, W/6)

The top's shift load comes from the project's own grid analysis with the activity of the netlist simulation,
because the sign-off simulates the top with its partitions as RTL, whose chains do not exist (record Test
loads). The partition's figures and the top's memory test figures come from the sign-off command. The strap
bound follows the partition's power (0.018% in shift, 0.024% in the memory test). Under both test loads the
worst cells of the top lie in the lower west block, as under the virus load, and the memory test drops most in
the channel between the ring SRAMs of banks 2 and 3, where the ring's test data registers sit.

.. list-table:: Hot spot of the memory test
   :header-rows: 1

   * - where
     - cause
     - change
     - before
     - after
   * - VDD, channel between ring SRAMs 2 and 3 (76.8, 574.7)
     - The lower west block is fed only from the VDD trunk at W/6, whose tap of 30 µm fed two of its four straps.
     - each tap on every strap of its trunk
     - 1.001% (12.0 mV), layout of commit 65e1af9
     - 0.832% (9.98 mV), layout of commit 986a284

Weight solver fixed-point formats
---------------------------------

The solver works in integers throughout, and ``model/solver.py`` (function ``solve``) is its bit-exact
reference. It takes the elements in reverse order, so element e is solver row and column 7 − e and the
reference element is the last row. Its weight is fixed to one at the start of back substitution, so the result
satisfies R w = e₀ / (e₀ᴴ R⁻¹ e₀) up to rounding, and no separate normalization is needed.

``start`` samples the valid-snapshot count, the newest slot, ``LAMBDA`` and ``DIAG_LOAD``, which may change
afterwards. A count above 14 is taken as 14 and a slot above 13 as 13. With a count of 0 the solver combines one
snapshot of zeros and returns e₀. The weights are rewritten row by row during the last 133 cycles of an update
and are taken with ``weights_valid``.

Exponential combine
~~~~~~~~~~~~~~~~~~~

Each ring word contributes its bits [26:0] as a signed value C. For every word, Horner's rule runs from the
oldest valid snapshot to the newest, starting from S = 0:

.. code-block:: text

   S = floor((S * lambda + 2^15) / 2^16) + C

λ is unsigned Q0.16. S is a 31-bit signed integer, and it cannot overflow because \|C\| ≤ 2²⁶ and at most 14
words are combined with λ < 1, so \|S\| < 14 × 2²⁶ < 2³⁰. Two multipliers of four pipeline stages carry the
sums. The 8 diagonal words of a snapshot are read one a cycle and the other 56 in 16 reads one every second
cycle, so the combine reads the ring for 40 cycles a snapshot.

Scaling and diagonal loading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let M be the largest diagonal sum, or 0 if none is positive, and L its bit length. The block shift is
s = max(L − 16, −15), so that the largest diagonal lands in [2¹⁵, 2¹⁶]. A sum S scales to
floor((S + 2^(s−1)) / 2^s) for s > 0 and to S × 2^(−s) otherwise, and is saturated to the symmetric range
±(2¹⁹ − 1). Matrix entries are 20-bit signed integers in each of their real and imaginary parts, and
``DIAG_LOAD`` counts in units of this format.

.. list-table::
   :header-rows: 1

   * - matrix entry
     - value
   * - A[7−e][7−e]
     - scaled diagonal + ``DIAG_LOAD`` + 16, saturated to 2¹⁹ − 1
   * - A[7−i][7−j], i < j
     - scaled Re R[i][j] + j scaled Im R[i][j]
   * - A[7−j][7−i], i < j
     - conjugate of A[7−i][7−j]
   * - A[7][8]
     - 2¹⁷, the right-hand side for e₀
   * - A[r][8], r < 7
     - 0

The fixed floor of 16 keeps the diagonal positive. An all-zero block gives R = (``DIAG_LOAD`` + 16) I, every
rotation is skipped, and w = e₀ exactly.

Triangularization
~~~~~~~~~~~~~~~~~

Every rotation runs through one CORDIC pipeline.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - datapath
     - 24 bits signed, the matrix value × 2⁴ (4 guard bits)
   * - micro-rotations
     - 16, shifts 0 to 15, arithmetic right shifts
   * - vectoring direction
     - up (x − y 2⁻ˢ, y + x 2⁻ˢ) when y < 0, else down
   * - gain correction
     - 2⁻¹ + 2⁻³ − 2⁻⁶ − 2⁻⁹, corrected gain 1.000278. The 24-bit value is shifted right by 1 and by 3, less the
       value shifted right by 6 and by 9, each an arithmetic shift that truncates. The sum is rounded half up to
       20 bits.
   * - result
     - rounded half up to 20 bits, symmetric saturation

A phase operation makes a complex entry real and not negative. Its vectoring pass first turns the entry by −90°
when its imaginary part is not negative, and by +90° otherwise, and then vectors it. The rotation passes of the
group apply the same turn and micro-rotation directions to the other entries of the row. A Givens operation
vectors (pivot, entry to clear), both real, with no pre-rotation, and rotates the real parts and then the imaginary parts of the two
rows in the following columns with the same directions. Every vectoring pass writes its y entry as exactly 0. A
phase group is skipped when the entry is already real and not negative, and a Givens group when the entry to
clear is 0, so untouched entries keep their values exactly.

For column k from 0 to 6, rows k to 7 get a phase operation on column k, and Givens operations with pivot row k
then clear rows k+1 to 7, in that order. Columns k+1 to 8 rotate along in both. Row 7 finally gets a phase operation on its
right-hand side entry z₇, with column 7 rotating along. T₀₀ to T₆₆ and z₇ are then real and not negative, and
T₇₇ is complex.

The pipeline takes one pass a cycle. A pass that reads the result of another issues 22 cycles after it (read
address register, matrix read, pre-rotation, 16 micro-rotations, two correction stages, write). A Givens
operation that follows another in the same column reads the pivot row in the order it was written, so the
vectoring latency of 22 cycles repeats 28 times. The phase operations of column k+1 are interleaved with the
Givens operations of column k, and the triangularization takes 800 cycles.

Back substitution
~~~~~~~~~~~~~~~~~

Reciprocals are computed by restoring division in 17 iterations. For an entry t, with t' = max(t, 1) and b its
bit length (1 to 19), m = floor((2³⁶ − 1) / (t' × 2^(20−b))), so that 1/t is m × 2^−(16+b) with m in
[2¹⁶, 2¹⁷). The reciprocals of T₀₀ to T₆₆ are formed while the triangularization runs, and that of z₇ follows
it.

With (m₇, b₇) the reciprocal of z₇, the solver forms P = T₇₇ × m₇ in both parts and takes n as the bit length of
the larger magnitude (one's complement) of the two parts. It then sets sh = min(max(0, n − 17), 4 + b₇),
mu = floor(P / 2^sh) saturated to 18 bits signed, and rho = 4 + b₇ − sh, so that mu / 2^(16 + b₇ − sh) is
T₇₇ / z₇. For rows i from 6 down to 0, with w₇ = 4096 + 0j and weights in signed Q4.12:

.. code-block:: text

   acc = floor(z_i * mu / 2^rho) - sum over j = i+1..7 of T_ij * w_j      exact, complex
   num = floor(acc * 2^(8 - b_i)), saturated to 32 bits signed            each part
   w_i = floor((num * m_i + 2^23) / 2^24), saturated to 16 bits signed     each part

where (m_i, b_i) is the reciprocal of T_ii. Saturation to N bits signed is to the two's complement range, and
each floor applies to each part of a complex value. The weight of element e is w₇₋ₑ, so element 0 is exactly 0x1000
with imaginary part 0. Element e is delivered in bits [32e+31:32e] as {Q[15:0], I[15:0]}.

.. list-table::
   :header-rows: 1

   * - step
     - cycles, V snapshots
     - cycles, V = 14
   * - combine, scaling and loading
     - 40 V + 16 (84 for V ≤ 1)
     - 576
   * - triangularization
     - 800
     - 800
   * - back substitution
     - 133
     - 133
   * - sequencing
     - 1
     - 1
   * - total, ``start`` to ``weights_valid``
     - 950 + 40 V (1,018 for V ≤ 1)
     - 1,510

The counts do not depend on the data.

Test
----

Every flip-flop outside the TAP is a scan flip-flop (``sg13g2_sdfrbpq_1``). Chains are stitched by location
after global placement, and the RTL declares the scan ports with ``scan_out`` tied to 0. Clock gates are enabled
in ``test_mode``. The TAP is not scanned.

Memory BIST runs March C- at 150 MHz on every SRAM through its own BIST port, 16 in the built block (28 at six
channels), one controller for the ring and one in each partition, with the same address and data to every SRAM of a
controller. It is started and read through the TAP, and its result is also in the top ``STATUS`` register. Before
the controllers start, ``mbist_sequencer`` quiesces the core. Every SRAM client goes idle, both streams stop at a
record boundary, the solver starts nothing, samples are ignored, and AHB accesses are answered with ERROR. ``A_MEN``
and ``A_BIST_MEN`` are held low for a cycle on each side of every ``A_BIST_EN`` edge, as the SRAM datasheet
requires. After BIST the core is released through its reset, which clears the ring count and the history queues, so
no test data is taken as a snapshot or a record. A run takes about 2,690 ``clk`` cycles (18 µs), nearly all of it
the March C- test of 2,560 operations. While a record waits for ``m_axis_dump_tready``, the ring's controller
can start before the partitions' streams have stopped, and the partitions' controllers then start once the
waiting records have left, so the 16 SRAMs are not all under test at once (seen in simulation, record Test
loads). With the core idle all 16 start within 40 cycles of each other. The sequencer itself is reset only by the ``rst_n`` pin, so its result
survives the release.

The scan shift through every chain and the BIST run through the TAP are simulated on the final netlist.

Derivative SQM-24
-----------------

SQM-24 is the block at the planned size: six channels a partition, 24 satellites, and 28 SRAMs, four in the ring
and six in each partition. It is built from the same sources as release 1.1. With the macro ``SQM24`` defined,
``sqm_pkg`` sets ``CHANNELS_PER_PARTITION`` to 6 and the levels are named ``sqm24_top`` and ``sqm24_partition``.
The top instantiates ``u_partition_nw``, ``u_partition_ne``, ``u_partition_sw`` and ``u_partition_se`` without
parameter overrides. Ports, clocks, modes, resets and registers are those of the base, and the ``CHANNELS``
register reads 6 and 24. The derivative's constraint files source the base's. The flow builds it with
``VARIANT=sqm24``. Its own settings are the partition's height, the top's supply trunks and taps, the ring SRAMs'
orientations, placement fences that hold only during global placement, the clock tree's wide rule on the
roots alone, and the offset of the TopMetal2 straps, which puts one strap of each rail across the central
channel; every other setting of the flow is shared.

Without ``SQM24`` the synthesized netlists of both levels are byte for byte those of release 1.1, and the flow at
commit ae83b4c rebuilds both final DEFs of release 1.1 byte for byte (sha256 957237cdc73887c5… for the
partition and f87d025f625a489f… for the top).

Sizes
~~~~~

.. list-table:: First synthesis and the routed layouts of release 2.0
   :header-rows: 1

   * - figure
     - partition
     - top
   * - cells, plan
     - 23,500 estimated, 58,904 measured at six channels
     - 32,000 estimated for the top's own logic
   * - cell setting of the sign-off, and its bound at 1.5 times
     - 47,000, 70,500
     - 64,000, 96,000
   * - first synthesis: cells, flip-flops, cell area
     - 59,067, 14,677, 1,143,589 µm²
     - 65,048, 13,432, 1,160,041 µm² of its own
   * - placed: cells, cell area
     - 69,153, 1,441,385 µm²
     - 75,528, 1,448,702 µm²
   * - routed: cells, cell area
     - 74,379, 1,520,064 µm²
     - 85,864, 1,588,734 µm²
   * - SRAM area
     - 6 × 49,488.5 = 296,931 µm²
     - 4 × 49,488.5 = 197,954 µm²
   * - area they are placed in
     - the core, 1,955.04 × 1,523.34 µm = 2,978,191 µm²
     - 3,018,785 µm², the core less the partitions, their 20 µm halos and the channels
   * - utilization, placed and routed
     - 58.4%, 61.0%
     - 54.5%, 59.2%
   * - target
     - 62%
     - 60%
   * - die, and the outline goal
     - 1,964.64 × 1,530.90 µm = 3,007,667 µm², at most 3,010,000 µm²
     - 5,002.08 × 3,126.06 µm = 15,636,802 µm², 1.600:1, at most 15,700,000 µm²

The partition's largest units are its six channels, about 8,800 cells each at synthesis, then the record packer
(2,133), the dump chain (1,804) and the configuration node (1,802). The flow sizes the core as for the base, from
the scan netlist's cell area grown by 1.12 with the SRAMs at 61%. The height that this gives with the top's die at
1.6:1 is 402 rows, and at that height the top's routed cells filled 60.3% of its own area. The core is one row
taller, 403 rows or 1,523.34 µm, which meets both outline goals; at 404 rows the top's die was 0.08% over its
goal. The west block is 892.80 µm wide, the east strip 80 µm, and the channels between the partitions are
37.8 µm and 39.8 µm.

The ring SRAMs stand in two facing pairs, the lower SRAM of each pair turned R180 and the upper one MY, so that
the end of each pin edge that holds the data pins faces the west block. Placement fences hold the west block's
and the east strip's cells during global placement only.

Scan chains
~~~~~~~~~~~

The partition's eight chains hold 1,834 or 1,835 flip-flops each (limit 2,000). At the top pins chain k runs
through chain k of two partitions of a row and a segment of the top's own ``clk`` flip-flops of 818 to 981, and
chain 16 holds the 110 ``hclk`` flip-flops. The longest chain at the pins holds 2 × 1,835 + 981 = 4,651
flip-flops (limit 8,000), 186 µs a load at 25 MHz.

Dump stream
~~~~~~~~~~~

At the 64-sample interval the 24 channels offer 24 × 9 = 216 beats in every 256 cycles at the east pins, 84.4%,
and each row's chain carries 108, 42.2%. The merge points add no idle cycle between records, so the stream keeps
up with tready high.

Grid budget
~~~~~~~~~~~

The top's grid is sized per tap and per strap for the worst of the three loads at each point. The loads are
planned from release 1.1's measured powers, doubled for the partition's six channels.

.. list-table:: Planned loads
   :header-rows: 1

   * - load
     - a partition
     - the top's own logic and ring SRAMs
     - the die
     - current a rail
   * - virus
     - 95 mW
     - 105 mW
     - 485 mW
     - 404 mA
   * - memory test, all 28 SRAMs at 150 MHz
     - 70 mW
     - 79 mW, 18 mW of it in the ring SRAMs
     - 359 mW
     - 299 mA
   * - scan shift at 25 MHz
     - 53 mW
     - 50 mW
     - 262 mW
     - 218 mA

Each rail keeps five taps on TopMetal2, three on the north edge and two on the south edge. They sit on three
trunks, each a set of 24 µm straps that runs the die's height, with VDD's half west of the trunk's center and
VSS's half east of it. A trunk parts the other rail's west-to-east straps, so each rail's straps draw from the
trunk on one side of them, and the partitions' own grids join the parted pieces over a partition.

.. list-table:: Trunks, taps and their planned current at the worst load (virus)
   :header-rows: 1

   * - trunk center
     - straps
     - taps
     - feeds
     - planned current a rail
     - a tap
     - a strap
   * - 0.12 W (601.7 µm)
     - 4
     - north and south
     - the west block, with the ring SRAMs at its south end
     - 88 mA
     - 44 mA
     - 22 mA
   * - 0.378 W (1,895.3 µm)
     - 5
     - north
     - the west column of partitions, shared with the other trunks through the straps
     - 158 mA
     - 158 mA
     - 32 mA
   * - 0.7805 W (3,913.5 µm)
     - 5
     - north and south
     - the east column of partitions and the east strip
     - 160 mA
     - 80 mA
     - 16 mA

The ring SRAMs draw their test current near the south tap of the west trunk. Release 1.1 fed them from a north
tap alone, 2.5 mm away, and dropped more under the memory test than at virus load. In the derivative the memory
test's plan is below the virus load's on every trunk, so virus sets the straps.

Three layouts were compared at placement before the first routing, with the grid's estimate (``make
grid-estimate``), which sets the planned powers on the placed top: the partitions and SRAMs at their figures and
the top's own cells at one activity. Such an estimate on release 1.1's placed top gave 10.9 mV (VDD) and 13.0 mV
(VSS) at virus load, where its sign-off gave 8.35 mV and 9.94 mV, so it reads about 1.3 times high.

.. list-table:: Worst drop of the grid's estimate at placement, VDD / VSS at virus load
   :header-rows: 1

   * - taps
     - drop
     - where
   * - a south tap on a trunk over the central channel, the west trunk at 0.09 W on both edges
     - 16.8 / 11.0 mV
     - VDD in the south-east partition and the east strip, 3 mm from a north tap
   * - the east trunk tapped on both edges, the west trunk at 0.09 W
     - 17.1 / 11.1 mV
     - the covariance clock gates under the west trunk
   * - the east trunk tapped on both edges, the west trunk at 0.12 W (built)
     - 10.4 / 11.6 mV
     - the covariance clock gates at (407, 995) µm

On the placed top of the first pass the estimate gives, VDD / VSS, 10.6 / 11.6 mV at virus load, 10.2 / 11.0 mV under the
memory test and 8.8 / 9.7 mV in scan shift. The taps' pins are 12 µm deep, because the grid's analysis joins a
tap to its trunk only where a node of the trunk falls inside the pin, and with 2 µm pins on the derivative's die
the north taps were left out of the solve.

First analysis
~~~~~~~~~~~~~~

The sign-off's drop at virus load, its studies of the memory test, and the project's own grid analysis of the top
in scan shift (as for release 1.1, since the command simulates the partitions as RTL, whose scan outputs are tied
to 0) set the first pass beside the budget. Each level keeps its share at every load.

.. list-table:: Power and drop of each level, first pass, VDD / VSS
   :header-rows: 1

   * - load
     - a partition
     - its drop
     - the top
     - its drop
     - taps of a rail, least and most
   * - virus
     - 92.98 mW
     - 0.114% / 0.109%
     - 480.7 mW
     - 0.773% / 0.804%
     - 400.6 mA, 51 to 109 mA a tap
   * - memory test
     - 64.71 mW
     - 0.121% / 0.098%
     - 340.1 mW
     - 0.583% / 0.591%
     - 283.4 mA, 40 to 76 mA a tap
   * - scan shift
     - 49.12 mW
     - 0.042% / 0.039%
     - 248.6 mW
     - 0.331% / 0.397%
     - 207.2 mA

Every measured power lies 1% to 8% under the plan's. The memory test no longer sets the top's drop as it did in
release 1.1, because the ring SRAMs draw from the south tap of the west trunk.

The strap bound between the levels follows the method of release 1.1 on the derivative's grid. A partition has 40
straps a rail, 4.0 µm wide and 1,527 µm long. The widest cut of the other rail's TopMetal2 straps is 164 µm,
under a trunk of five straps and its clearances, and holds up to four straps, so the widest span between fed
straps is 246 µm. At virus power the partition draws 77.5 mA a rail, 0.2185 µA/µm of rows. A fed 60 µm segment
carries at most 3 × 1.94 mA × 60 / 1,527 = 0.229 mA and drops 72 µV (0.006%), and a Metal1 rail across the span
drops 0.2185 µA/µm × 0.307 Ω/µm × (246 µm)² / 8 = 0.507 mV (0.042%). The bound is 0.050% at 92.98 mW and scales
with the partition's power at each load.

.. list-table:: Worst summed drop at 1.25 times each load's power, first pass
   :header-rows: 1

   * - load
     - worst partition instance
     - the top's own worst pin
   * - virus
     - 1.162% (VSS, ``u_partition_sw``)
     - 1.005%
   * - memory test
     - 0.830% (VSS, ``u_partition_sw``)
     - 0.739%
   * - scan shift
     - 0.578% (VSS, ``u_partition_sw``)
     - 0.496%

The limit is 2%. The maps of each rail at each load are in ``doc/images`` (``sqm24_LEVEL_ir_RAIL.png`` at virus
load, ``sqm24_LEVEL_ir_RAIL_LOAD.png`` at the test loads). The west column's north tap, planned at 158 mA, took
86 mA (VDD) and 109 mA (VSS) at virus load, because the straps bring part of the west column's current from the
other trunks.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 3eaaea8, which added ``SQM24``. The first pass called for no RTL change.
At placement the only path of the top beyond 5% of the period was the nulled stream from the combiner to the
east output register, -0.506 ns, which the repairs from the clock tree on take to +0.63 ns on the final layout,
and the dump chain, the east merge and the configuration chain are not among either level's ten worst paths
(run record SQM-24 first pass).
