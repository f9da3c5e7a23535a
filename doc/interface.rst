Aldergrove-SQM interface
========================

Aldergrove-SQM takes eight-element antenna samples on the west edge and sends nulled samples and correlator
records east. A 32-bit AHB-Lite slave on its own clock configures the block and reads its status, and a test
access port starts memory BIST. This document specifies what is seen at the ports and in the registers of the
top (``sqm_top``) and of the partition (``sqm_partition``). Every figure that verification needs is given here
once. The reasons behind the figures are in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 10 46

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 150 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_sample_tdata``
     - in
     - 128
     - ``clk``
     - sample vector, element e in bits [16e+15:16e], I in the low byte and Q in the high byte, two's
       complement. Element 0 is the reference element.
   * - ``s_axis_sample_tvalid``
     - in
     - 1
     - ``clk``
     - vector valid. There is no ``tready``.
   * - ``m_axis_nulled_tdata``
     - out
     - 24
     - ``clk``
     - nulled sample, I in [11:0] and Q in [23:12], two's complement
   * - ``m_axis_nulled_tvalid``
     - out
     - 1
     - ``clk``
     - nulled sample valid, one cycle a sample, no backpressure
   * - ``m_axis_nulled_tuser``
     - out
     - 1
     - ``clk``
     - first sample computed with a new weight set
   * - ``m_axis_dump_tdata``
     - out
     - 64
     - ``clk``
     - record beat
   * - ``m_axis_dump_tvalid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``m_axis_dump_tlast``
     - out
     - 1
     - ``clk``
     - last (ninth) beat of a record
   * - ``m_axis_dump_tready``
     - in
     - 1
     - ``clk``
     - receiver ready
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low, released by the fabric on an ``hclk`` edge
   * - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hwdata``, ``hready``
     - in
     - 1, 2, 1, 3, 16, 32, 1
     - ``hclk``
     - AHB-Lite address and data phase inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - ``hclk``
     - AHB-Lite slave response
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode. Bypasses the core reset synchronizer and enables every clock gate.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - ``clk``, ``hclk``
     - scan chains 0 to 16
   * - ``tck``
     - in
     - 1
     -
     - test clock, 25 MHz, asynchronous to both other clocks
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1, 1
     - ``tck``
     - sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - changes on the falling edge of ``tck``

HBURST, HPROT and HMASTLOCK are not used by the slave and are not ports.

Port timing
-----------

Every functional input is registered at the port and every functional output comes from a register. The
budgets below are outside the block, measured from the clock at the pins.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``s_axis_sample_*``
     - ``clk``
     - input delay 2.7 ns
   * - ``m_axis_nulled_*``, ``m_axis_dump_tdata``, ``tvalid``, ``tlast``
     - ``clk``
     - output delay 3.0 ns
   * - ``m_axis_dump_tready``
     - ``clk``
     - input delay 3.0 ns
   * - ``h*`` except ``hclk``, ``hresetn`` included
     - ``hclk``
     - 10 ns each way
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 60% of the period each way (24 ns in ``shift``)
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``hclk``
     - 60% of the period each way (24 ns in ``shift``)
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 10 ns each way
   * - ``rst_n``, ``trst_n``
     - none
     - asserted asynchronously, release timed within one period of ``clk`` and ``tck``

Samples and nulled output
-------------------------

A vector is accepted at a rising ``clk`` edge at which ``s_axis_sample_tvalid`` is high, provided that the
last accepted vector was sampled at least four edges earlier. A vector one, two or three edges after an accepted
one is dropped and sets the sticky ``STATUS.overrun`` bit. The source sends one vector every fourth cycle, or
fewer.

Accepted vectors are numbered by ``sample_time``, a 32-bit count that starts at 0 with the first vector
accepted after a core reset and wraps after 2\ :sup:`32` samples (114.5 s at 37.5 MS/s). Dropped vectors are not
counted.

The nulled sample of a vector sampled at edge n is driven after edge n+6, so the receiver samples it with
``m_axis_nulled_tvalid`` high at edge n+7. This latency of 7 cycles is constant. Every accepted vector gives
exactly one nulled sample, and ``tvalid`` is high for one cycle.

The nulled sample is

.. math::

   y = \sum_{e=0}^{7} \overline{w_e}\, x_e, \qquad
   y_I = \sum_e (w_{I,e} x_{I,e} + w_{Q,e} x_{Q,e}), \qquad
   y_Q = \sum_e (w_{I,e} x_{Q,e} - w_{Q,e} x_{I,e})

with weights in signed Q4.12 and samples as integers. Each part is output as
``sat12((y + 512) >>> 10)``, where ``>>>`` is an arithmetic shift and ``sat12`` saturates to −2,048 to 2,047.

Weight sets
~~~~~~~~~~~

After a core reset the weights in use are the reference element alone, w\ :sub:`0` = 1.0 (``0x1000``) and every
other weight 0, and no nulled sample carries ``tuser`` for them. A set from the solver is switched in at the
first cycle in which no vector is in the combiner. A vector already in the combiner is computed with the old set.
``WEIGHT_0`` to ``WEIGHT_7`` show the new set and ``UPDATE_COUNT`` increments at the switch. The next accepted
vector is the first computed with the new set, and its nulled sample carries ``m_axis_nulled_tuser`` high.

A set delivered before an earlier one has been switched in replaces it, and only the newer set is switched in
and counted. When two sets are switched in before the next vector arrives, one nulled sample carries ``tuser``,
and it is computed with the newer set.

Block b contains the vectors with ``sample_time`` 1024b to 1024b+1023. When ``CONTROL.adapt_enable`` is 1, each
closed block starts a weight update, and its weights are in use within 2,048 cycles. The figure is measured from
the cycle in which the block's last vector is on ``s_axis_sample`` to the cycle in which the first nulled sample
with ``tuser`` is on ``m_axis_nulled``, with vectors arriving every fourth cycle. ``UPDATE_CYCLES`` holds the
figure of the last update, measured the same way at any vector spacing. A block that closes while an update is
running starts no update.

``adapt_enable``, ``LAMBDA`` and ``DIAG_LOAD`` are sampled when the block's snapshot has been written to the
ring, 24 cycles after the block's last vector is on the pins. When every valid snapshot is zero, the new set is
e\ :sub:`0` exactly. The weights follow the solver's bit-exact reference, whose formats are given in the
specification.

Dump stream
-----------

Each tracking channel dumps its 16 correlator taps as a record of nine 64-bit beats. ``tlast`` is high on the
ninth beat.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - beat
     - bits
     - content
   * - 0
     - [63:56]
     - global channel, ``partition_id`` × ``CHANNELS_PER_PARTITION`` + channel
   * - 0
     - [55:48]
     - flags (below)
   * - 0
     - [47:32]
     - sequence, per channel, 0 for the first dump after a core reset, wrapping at 65,536
   * - 0
     - [31:0]
     - ``dump_time``, the ``sample_time`` of the dump's sample n
   * - 1+k, k = 0 to 7
     - [31:0]
     - tap 2k word
   * - 1+k, k = 0 to 7
     - [63:32]
     - tap 2k+1 word

A tap word is ``{sat16(acc_Q >>> tap_shift), sat16(acc_I >>> tap_shift)}``, Q in the upper and I in the lower
half. The flags byte is

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``delta_fail``
     - the delta test fails
   * - 1
     - ``ratio_fail``
     - the ratio test fails
   * - 2
     - ``saturated``
     - an accumulator or a tap word of this dump saturated
   * - 3
     - ``epoch_dump``
     - the dump was taken at a code epoch (``epoch_mode`` 1)
   * - 7:4
     -
     - 0

The stream follows the AXI4-Stream rules. Once ``tvalid`` is high it stays high, with ``tdata`` and ``tlast``
stable, until ``tready`` is high. The beats of one record are never interleaved with another record. Records of
one channel leave in sequence order. The order between channels is free. A partition offers a record only when
all nine beats are in its buffer, so while ``tready`` is high a record leaves at one beat a cycle.

Records are queued per channel, in two parts. The tap words are written into the channel's history SRAM, 16
slots of 16 words, at address slot × 16 + tap with slot = sequence mod 16. The header (channel, flags,
sequence, ``dump_time``) goes into a queue of four entries. The header leaves the queue when the record's
read-out from the SRAM starts.

A record is lost, and the channel's lost-record count increments, in two cases:

* a dump finds the header queue full. The oldest header that has not started to leave is dropped, and the new
  header is queued.
* a dump overwrites the slot of a record whose read-out has started and not finished. That record is dropped
  whole.

No record leaves with a header and taps from different dumps. The sequence numbers of delivered records show
every gap, and the gaps of one channel add up to its lost-record count. With ``tready`` low for 5 ms and dumps
every 1 ms, for example, each channel takes five dumps. Those that find no room in its header queue or in the
record buffers are dropped and counted, and every record that leaves is whole and carries its own header.

AHB-Lite slave
--------------

The slave decodes a 64 KiB window. A transfer is taken at a rising ``hclk`` edge at which ``hsel``,
``htrans[1]`` and ``hready`` are high. IDLE and BUSY transfers get a zero-wait OKAY. Every register is a 32-bit
word in the ``clk`` domain, and each access crosses into that domain and back, so the slave inserts wait states
(``hreadyout`` low) until the core has completed it. A write is complete when the register holds the new value,
so any later access sees it. One access is in progress at a time. ``hwdata`` is taken in the data phase, while
the master holds it through the wait states.

The wait states depend on the phase between ``hclk`` and ``clk`` and can vary by one. Typical counts are:

.. list-table::
   :header-rows: 1

   * - access
     - wait states
   * - top register read or write
     - 5
   * - partition register
     - 5 + ⌈(t + 1) / 3⌉, where t is the partition's response time in ``clk`` cycles, given under History
       SRAM
   * - unmapped address, or the core quiesced for BIST
     - 5, then the two ERROR cycles
   * - ``hsize`` or alignment error, or the core in reset
     - 0, then the two ERROR cycles
   * - a transfer that follows at once one that the core answered, with OKAY or ERROR
     - 6, because the handshake first returns to idle

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - transfer
     - response
   * - read or write of a mapped register, core running
     - OKAY after wait states
   * - write to a read-only register or read-only field
     - OKAY after wait states, no effect
   * - ``hsize`` other than 2, or ``haddr[1:0]`` not 0
     - ERROR
   * - unmapped address
     - ERROR
   * - any transfer while the core is in reset
     - ERROR
   * - any transfer while BIST is active
     - ERROR
   * - a transfer in progress when the core reset asserts
     - ERROR, or OKAY when the core had completed the request before the reset

An ERROR response takes two cycles, ``hresp`` high in both, ``hreadyout`` low in the first and high in the
second. Wait states can come before it. A transfer that ends with ERROR has no lasting effect, and one that ends
with OKAY has taken effect.

Register map
------------

``haddr[15:12]`` selects the page. Page 0 holds the top's registers and pages 1 to 4 hold partition p =
``haddr[15:12]`` − 1 (nw 0, ne 1, sw 2, se 3). Pages 5 to 15 are unmapped. Bits that no field names read 0 and
ignore writes. Every register is reset by the core reset.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5351_4D01
     - block identity
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - [0] ``adapt_enable``. 1 starts a weight update after each closed block.
   * - 0x008
     - ``LAMBDA``
     - RW
     - 0x0000_E000
     - [15:0] forgetting factor λ, unsigned Q0.16 (reset 0.875)
   * - 0x00C
     - ``DIAG_LOAD``
     - RW
     - 0x0000_0010
     - [15:0] diagonal loading added to the scaled covariance, in units of the solver's 20-bit matrix format,
       in which the largest diagonal lies between 2\ :sup:`15` and 2\ :sup:`16`
   * - 0x010
     - ``STATUS``
     - RO, W1C
     - 0x0000_0000
     - [3:0] valid snapshots (0 to 14), [8] ``overrun`` (write 1 to clear), [16] ``bist_done``, [17]
       ``bist_fail``
   * - 0x014
     - ``UPDATE_COUNT``
     - RO
     - 0
     - weight sets switched in since the core reset
   * - 0x018
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - ``sample_time`` of the newest accepted vector
   * - 0x01C
     - ``UPDATE_CYCLES``
     - RO
     - 0
     - cycles of the last weight update
   * - 0x020 + 4e
     - ``WEIGHT_e``, e = 0 to 7
     - RO
     - e\ :sub:`0`
     - weight in use, [15:0] I and [31:16] Q, signed Q4.12. ``WEIGHT_0`` resets to 0x0000_1000, the others
       to 0.
   * - 0x040
     - ``CHANNELS``
     - RO
     - 0x0000_0C03
     - [7:0] ``CHANNELS_PER_PARTITION``, [15:8] total channels (reset value for three a partition)

Other offsets in page 0 are unmapped. ``bist_done`` and ``bist_fail`` survive the internal reset that ends a
BIST run. They clear when ``rst_n`` is asserted and when the next run's test begins.

Partition registers
~~~~~~~~~~~~~~~~~~~

Within a partition page, ``haddr[11:8]`` selects channel c and ``haddr[7:2]`` the register index.
Channels ``CHANNELS_PER_PARTITION`` to 14 are unmapped. Page 15 (offset 0xF00) is the partition's own.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0xF00
     - ``INFO``
     - RO
     - 0x0000_0300 + p
     - [15:8] ``CHANNELS_PER_PARTITION``, [1:0] ``partition_id`` (reset value for three a partition)

Other offsets in page 15 are unmapped. Channel registers sit at offset c × 0x100 + 4 × index.

.. list-table::
   :header-rows: 1
   :widths: 7 18 10 14 51

   * - index
     - name
     - access
     - reset
     - fields
   * - 0
     - ``CARRIER_WORD``
     - RW
     - 0
     - shadow carrier NCO increment per sample, 2\ :sup:`32` = one cycle. A write clears ``arm``.
   * - 1
     - ``CODE_WORD``
     - RW
     - 0x06FB_D274
     - shadow code NCO increment per sample, 2\ :sup:`32` = one chip, below 2\ :sup:`31`. A write clears
       ``arm``. The reset value is the nominal 1.023 Mchip/s at 37.5 MS/s.
   * - 2
     - ``CONTROL``
     - RW
     - 0x0505_0001
     - fields below
   * - 3
     - ``DUMP_INTERVAL``
     - RW
     - 37,500
     - [15:0] samples between dumps when ``epoch_mode`` is 0. A value below 64 is stored as 64.
   * - 4
     - ``DELTA_THRESHOLD``
     - RW
     - 0x2000
     - [15:0] unsigned Q1.15 (reset 0.25)
   * - 5
     - ``RATIO_THRESHOLD``
     - RW
     - 0x8000
     - [15:0] unsigned Q1.15 (reset 1.0)
   * - 6
     - ``STATUS``
     - RO
     - 0
     - [15:0] sequence of the newest dump, shown once its 16 tap words and flags are complete (0 before the
       first), [31:16] lost records, saturating at 65,535
   * - 7
     - ``HISTORY_INDEX``
     - RW
     - 0
     - [7:0] word index into the history SRAM
   * - 8
     - ``HISTORY_DATA``
     - RO
     -
     - history word ``HISTORY_INDEX``. Each read then increments ``HISTORY_INDEX``, wrapping at 256.

Indices 9 to 63 are unmapped. Reads of ``CARRIER_WORD`` and ``CODE_WORD`` return the shadow words.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - bits
     - field
     - reset
     - function
   * - [0]
     - ``enable``
     - 1
     - 0 holds the channel idle, with no dumps. A change from 0 to 1 restarts the channel (below).
   * - [1]
     - ``arm``
     - 0
     - writing 1 arms the shadow NCO words for the next dump, writing 0 has no effect. Reads 1 while armed.
   * - [2]
     - ``epoch_mode``
     - 0
     - 1 dumps at each code epoch, 0 every ``DUMP_INTERVAL`` samples
   * - [12:8]
     - ``prn``
     - 0
     - PRN − 1, 0 to 31 for PRN 1 to 32
   * - [19:16]
     - ``spacing``
     - 5
     - tap spacing s in samples, 1 to 8. A value of 0 is stored as 1 and values 9 to 15 as 8.
   * - [27:24]
     - ``tap_shift``
     - 5
     - right shift of the accumulators into the tap words, 0 to 15

A write to ``prn`` takes effect with the next sample's chip and changes the generator's G2 taps without
restarting the generator or rewriting the delay line. A write to ``epoch_mode`` takes effect at the next dump
decision. A write to ``spacing`` takes effect from the next sample, and a sample already in the accumulation
can use the old spacing for some taps and the new one for others. ``tap_shift`` applies to the tap words formed
after the write, and the thresholds to the tests formed after it. A dump's test is formed with its last tap word,
when group 3 closes at sample n+3, and a threshold write that lands after the prompt word and before that word
delays the dump's record by five cycles. The host changes ``spacing``, ``tap_shift`` and the thresholds while the
channel is disabled or between dumps, so that every dump is formed with one set of values.

Tracking channel
----------------

Restart and NCO words
~~~~~~~~~~~~~~~~~~~~~

At a change of ``enable`` from 0 to 1, and at the end of a core reset with ``enable`` 1, the channel restarts.
The NCO phases and the dump counter start from zero, the code generator starts at chip 0, the delay line is
filled with chip bit 0, the accumulators are cleared, and the shadow NCO words load into the active words at
once. The restart clears ``arm``, unless the same ``CONTROL`` write sets it. The restart does not itself cause a
dump, and it leaves the sequence number and the lost-record count as they are. Tap group g starts to integrate
g samples after the restart, so the first windows have the same length as every later one. The restart takes
place at the edge of the ``CONTROL`` write. A vector in that cycle is not taken by the channel, and the next one
is the channel's sample 0.

A write of ``enable`` 0 stops the channel at once, or, while a dump is in progress, after the dump has
completed with all 16 words. A stopped channel takes no samples and holds its registers. Enabling it again
during a dump restarts it once the dump has completed. That restart takes place 17 cycles after the channel takes
the dump's sample n+3, or 22 when a threshold write delayed the dump's record. A vector accepted up to that
cycle is not taken by the restarted channel, the next vector is its sample 0, and the restart clears ``arm``.

The NCO words are double-buffered. A dump (the close of tap group 0 at sample n) that finds ``arm`` set loads
both shadow words into the active words, which are used from sample n+1 on, and clears ``arm``. A dump that
finds ``arm`` clear loads nothing. A write to ``CARRIER_WORD`` or ``CODE_WORD`` clears ``arm``, so a pair is
always loaded whole. To change the pair, the host writes both words and then sets ``arm``.

Sample m of a channel uses the NCO phases φ(m), with φ(0) = 0 at the restart and φ(m+1) = φ(m) + the word
active at sample m. After a load at sample n, φ(n+1) still adds the old word and φ(n+2) adds the new one.

Carrier and code
~~~~~~~~~~~~~~~~

The carrier NCO adds the active carrier word to its 32-bit phase once a sample. Its table index is
phase[31:26], and the table holds cos = round(127 cos(2πk/64)) and sin = round(127 sin(2πk/64)), 8-bit signed.
The baseband sample is

.. code-block:: text

   bb_i = (I * cos + Q * sin + 64) >>> 7
   bb_q = (Q * cos - I * sin + 64) >>> 7

in 13 bits signed, where I and Q are the nulled sample.

The code NCO adds the active code word to a 32-bit accumulator once a sample, and each carry out advances the C/A
code generator by one chip for the next sample. The generator is the G1 and G2 pair of the GPS C/A code
(IS-GPS-200, Navstar GPS Space Segment/Navigation User Interfaces, section 3.3.2.3). G1 is 1 + x³ + x¹⁰ and G2
is 1 + x² + x³ + x⁶ + x⁸ + x⁹ + x¹⁰. Both registers are set to all ones at chip 0, and the chip is G1 stage 10
exclusive-or the two G2 stages of the PRN below. Chip bit 0 is +1 and 1 is −1. A code period is 1,023 chips.
The chip of sample m is the generator's output before that sample's carry, so sample 0 after a restart carries
chip 0.

.. list-table::
   :header-rows: 1

   * - PRN
     - G2 taps
     - first 10 chips (octal)
     - PRN
     - G2 taps
     - first 10 chips (octal)
   * - 1
     - 2, 6
     - 1440
     - 17
     - 1, 4
     - 1156
   * - 2
     - 3, 7
     - 1620
     - 18
     - 2, 5
     - 1467
   * - 3
     - 4, 8
     - 1710
     - 19
     - 3, 6
     - 1633
   * - 4
     - 5, 9
     - 1744
     - 20
     - 4, 7
     - 1715
   * - 5
     - 1, 9
     - 1133
     - 21
     - 5, 8
     - 1746
   * - 6
     - 2, 10
     - 1455
     - 22
     - 6, 9
     - 1763
   * - 7
     - 1, 8
     - 1131
     - 23
     - 1, 3
     - 1063
   * - 8
     - 2, 9
     - 1454
     - 24
     - 4, 6
     - 1706
   * - 9
     - 3, 10
     - 1626
     - 25
     - 5, 7
     - 1743
   * - 10
     - 2, 3
     - 1504
     - 26
     - 6, 8
     - 1761
   * - 11
     - 3, 4
     - 1642
     - 27
     - 7, 9
     - 1770
   * - 12
     - 5, 6
     - 1750
     - 28
     - 8, 10
     - 1774
   * - 13
     - 6, 7
     - 1764
     - 29
     - 1, 6
     - 1127
   * - 14
     - 7, 8
     - 1772
     - 30
     - 2, 7
     - 1453
   * - 15
     - 8, 9
     - 1775
     - 31
     - 3, 8
     - 1625
   * - 16
     - 9, 10
     - 1776
     - 32
     - 4, 9
     - 1712

The first ten chips are read as bits, first chip in the most significant position, with 1 for a chip bit of 1.

Correlator and dumps
~~~~~~~~~~~~~~~~~~~~

The delay line holds the generator's chip for each of the last 121 samples, the chip of sample t entering at
sample t. Tap k uses the chip that the generator produced k × s samples earlier, so tap 0 is early by 8s samples,
tap 8 is the prompt and tap 15 is late by 7s samples, with s = ``spacing``. Each tap has a complex accumulator of
28 bits signed that adds bb_i × chip and bb_q × chip once a sample and saturates.

In ``epoch_mode`` 1 the dump's sample is the last sample of each code period, the sample at chip 1,022 whose
code NCO add carries, so each window spans exactly one code period. An epoch less than 64 samples after the
previous dump or the restart gives no dump. In ``epoch_mode`` 0 a dump is taken at the sample that brings the
count of samples since the last dump, or since the restart, to ``DUMP_INTERVAL``. The count restarts at every
dump of either mode. If ``DUMP_INTERVAL`` is written below the current count, or ``epoch_mode`` is cleared after
more than ``DUMP_INTERVAL`` samples, the dump is taken at the next sample. The dump's sample n closes tap group 0
(taps 0 to 3) with sample n included, and group g (taps 4g to 4g+3) closes at sample n+g. Every tap integrates
the same number of samples, and the window of group g lies g samples (26.7 ns each) behind that of group 0. Each
accumulator restarts from zero with the sample after its group closes. The groups close on samples, so a dump
whose samples stop arriving completes when they resume.

The deformation tests use the 16 tap words. With m(z) = \|I\| + \|Q\| and P = m(tap 8):

* ``delta_fail`` is set when, for any k from 1 to 7, \|m(tap 8−k) − m(tap 8+k)\| × 2\ :sup:`15` >
  ``DELTA_THRESHOLD`` × P.
* ``ratio_fail`` is set when, for any tap j other than 8, m(tap j) × 2\ :sup:`15` > ``RATIO_THRESHOLD`` × P.

Both comparisons are exact integer products.

Requests that meet
------------------

History SRAM
~~~~~~~~~~~~

Each channel's history SRAM has one port, shared by three clients in fixed priority: tap writes, then record
read-out, then ``HISTORY_DATA`` reads.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - tap write and record read-out in one cycle
     - the write goes first and the read-out waits a cycle
   * - tap write and ``HISTORY_DATA`` read in one cycle
     - the write goes first and the register read waits
   * - ``HISTORY_DATA`` read while a record is read out
     - the register read waits until the whole read-out has been issued
   * - a dump overwrites the slot under read-out
     - the record is dropped whole and counted as lost, and no beat of it leaves
   * - a ``HISTORY_DATA`` read of a word that a dump rewrites at about the same time
     - the order is free. The read returns the old or the new word, never a mix.
   * - a dump's header arrives at a full queue in the cycle in which the oldest header starts to leave
     - nothing is dropped

``HISTORY_INDEX`` increments when the read is issued to the SRAM. A tap word is written in the cycle after it is
produced, so dumps are never delayed. Tap writes take 16 cycles and a read-out 16 reads in every dump interval of
at least 256 cycles, so a register read waits a bounded time, and there is no time-out. From the cycle in which a
request is on the partition's west pins, its response is on ``cfg_rsp_out`` after these times:

.. list-table::
   :header-rows: 1

   * - request
     - ``clk`` cycles
   * - other channel register write
     - 3
   * - channel register read
     - 4
   * - ``INFO``, or an unmapped address
     - 3
   * - channel ``STATUS`` or ``HISTORY_INDEX``, read or write
     - 5
   * - ``HISTORY_DATA``
     - 9 with the SRAM free, and at most 41 when a dump's tap writes and a whole record read-out go first
   * - any request to the east partition of a row
     - 4 more than the above

AHB access against resets, BIST and a request in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - core reset asserts while a request is in the core
     - ERROR. The request is never carried out after the reset. A write leaves nothing behind, because the core
       reset clears every register.
   * - core reset asserts after a transfer is accepted and before its request reaches the core
     - ERROR. The request is never carried out, because the slave raised it before it saw the reset.
   * - core reset asserts after the core has completed the request and before the transfer ends
     - OKAY or ERROR. A write answered OKAY took effect before the reset cleared it, and a read answered OKAY
       returns the value from before the reset.
   * - transfer while the slave sees the core in reset
     - ERROR with no wait states
   * - ``hresetn`` asserts during a transfer
     - a request that has reached the core is completed from the core's own copy of address and data. A write
       takes effect whole or not at all, never in part. A ``HISTORY_DATA`` read still advances
       ``HISTORY_INDEX``. The response is discarded.
   * - first transfer after ``hresetn`` rises while that old request is still in the core
     - accepted, with wait states until the old request has completed, then served normally. The old
       completion never answers the new transfer.
   * - BIST starts while a request is in the core
     - the request completes with its normal response before the test begins
   * - transfer from the start of BIST to the end of its release reset
     - ERROR. The top ``STATUS`` register is readable again after the release.

Weight update and switch
~~~~~~~~~~~~~~~~~~~~~~~~

A set delivered while an earlier one waits to be switched in replaces it, and a vector already in the combiner
uses the old set, as described under Weight sets. A block that closes while the solver is busy starts no update.

NCO pair around a dump
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - pair A armed, carrier B written, dump before code B
     - the write of carrier B cleared ``arm``, so the dump loads nothing and pair A stays unused. After code B
       and ``arm`` are written, the next dump loads pair B.
   * - a write to either NCO word in the cycle of a dump with ``arm`` set
     - the armed pair loads, the written word stays in the shadow and ``arm`` is clear afterwards. The loaded
       pair is never split.
   * - a ``CONTROL`` write setting ``arm`` in the cycle of a dump
     - ``arm`` is set afterwards. If it was already set, the pair loads at this dump and again at the next one.
       If not, the pair loads at the next dump.
   * - a ``CONTROL`` write of ``enable`` 1 and ``arm`` 1 to a stopped channel
     - the restart loads the pair at once, and ``arm`` stays set, so the next dump loads it again

Status bits
~~~~~~~~~~~

A sample overrun in the cycle of a write that clears ``STATUS.overrun`` wins, and the bit stays set.

Resets
------

The three clock domains have their own resets, and each can be asserted alone. Each reset is asserted
asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - while asserted
     - other domains
   * - ``rst_n``
     - every core register is reset. Samples are ignored, both east streams are idle, and AHB transfers end
       with ERROR. A record in mid-transfer is cut off with ``tvalid`` low, and every queued record is lost. A
       BIST run is abandoned.
     - the AHB slave and the TAP keep running
   * - ``hresetn``
     - the slave takes no transfer, ``hreadyout`` is high and ``hresp`` is OKAY. The core sees no new request.
     - the core keeps its registers and traffic, and completes a request already in flight
   * - ``trst_n``
     - the TAP is in Test-Logic-Reset with ``IDCODE`` selected and the BIST start bit 0
     - the core and the slave keep running, and a BIST run in progress completes

First cycle after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is released through a two-stage synchronizer in ``clk``. When ``rst_n`` rises between two ``clk``
edges, the first vector accepted is the one sampled at the third rising edge after the release, and it has
``sample_time`` 0. Its nulled sample is sampled by the receiver at the tenth edge. A release within the
synchronizer's setup window can take one edge more. Every other unit and the partitions leave reset one edge
after the sample input, which no port shows, because the first vector, the first nulled sample and the first
register request reach them later. In ``test_mode`` the synchronizer and the reset registers are bypassed and
``rst_n`` resets the core directly.

The core reset reaches the AHB slave from the register bridge through a two-stage synchronizer in ``hclk``,
and the bridge shows it until the slave has acknowledged it, so the slave sees every core reset, however short.
Counting the rising ``hclk`` edges after ``rst_n`` rises, a transfer accepted at the first to sixth edge ends with
ERROR, with no wait states when the slave saw the reset before taking the transfer and after wait states
otherwise. One accepted at the seventh or eighth ends with ERROR or is served normally, and one accepted from the
ninth on is served normally. These counts hold for ``clk`` at 150 MHz.

``hresetn`` resets the slave directly. A transfer in the first ``hclk`` cycle after the release is accepted.
The slave holds ``hreadyout`` low until a synchronized core-idle flag, which resets to busy, shows the register
bridge idle. That takes at least two ``hclk`` cycles, and longer while a request from before the reset is still
in the core. The transfer is then served normally. When ``hresetn`` rises while ``rst_n`` is low, or, after
resets that were not low together, less than nine ``hclk`` cycles after ``rst_n`` rises, a transfer accepted
before the slave serves again waits at least two cycles and then ends with ERROR while the slave sees the core in
reset, or is served normally once the core has left it. When both resets have been low together and ``hresetn``
rises after ``rst_n``, however long after, a transfer accepted at the first to fifth ``hclk`` edge after
``hresetn`` rises ends with ERROR, after wait states at the first two, one accepted at the sixth ends with ERROR
or is served normally, and one accepted from the seventh on is served normally.

``trst_n`` resets the TAP directly. The TAP is in Test-Logic-Reset at the release and takes ``tms`` from the
first rising ``tck`` edge after it.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0001. Test-Logic-Reset, entered
through ``trst_n`` or five ``tms`` ones, selects ``IDCODE`` and clears the start level. An instruction takes
effect at the rising ``tck`` edge that leaves Update-IR, and a start level at the edge that leaves Update-DR.
Data registers shift least significant bit first. ``tdo`` comes from a register that changes on the falling
edge of ``tck`` and is 0 outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 32 32

   * - instruction
     - code
     - DR bits
     - capture
     - update
   * - ``IDCODE``
     - 0x1
     - 32
     - 0x1A5D_0001
     -
   * - ``MBIST_CTRL``
     - 0x8
     - 1
     - [0] the start level
     - [0] sets the start level
   * - ``MBIST_STATUS``
     - 0x9
     - 11
     - [0] done, [1] fail, [2] running, [6:3] ring SRAM fail (SRAM s in bit 3+s), [10:7] partition fail
       (partition p in bit 7+p, nw 0, ne 1, sw 2, se 3)
     -
   * - ``BYPASS``
     - 0xF and every other code
     - 1
     - 0
     -

The status bits cross into ``tck`` through a two-stage synchronizer, and the fail bits change only while
``done`` is low.

Memory BIST
~~~~~~~~~~~

A run starts when the start level, synchronized into ``clk``, rises from 0 to 1. A level that is already high
when a core reset ends must be seen low before it can start a run. Once started, a run always completes, and the
start level falling has no effect on it. Only ``rst_n`` abandons a run.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - step
     - action
     - ``clk`` cycles
   * - drain
     - every AHB transfer now ends with ERROR, samples are ignored, the solver starts no update, and a snapshot
       on its way to the ring is written
     - 65
   * - quiet
     - waits until the register path, the solver and the ring are idle
     - 1, up to about 1,800 while an update runs
   * - test
     - each partition halts its channels, lets the record in flight leave and closes its stream at a record
       boundary, then every SRAM is tested with March C- over 256 words
     - about 2,606
   * - result
     - latches the fail maps and waits until the east merge is idle
     - 1
   * - release
     - internal core reset, then ``done`` rises
     - 9

A run takes about 2,690 cycles (18 µs) when no update is running. It waits as long as ``m_axis_dump_tready`` is
low with a record in flight. The release reset acts as ``rst_n`` on every core register except ``bist_done`` and
``bist_fail``, and leaves the TAP and the AHB slave as they are. Afterwards every register, the ring count,
``sample_time`` and the weights are at their reset values, records that were queued and not sent are lost, and
the host must program the block again. The results are cleared when the next run's test begins.

Partition ports
---------------

Every signal port of the partition lies on its west or east edge. Every input is registered inside the
partition before use, and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 30 7 7 8 48

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - west
     - core clock and the core reset, released one ``clk`` cycle after the top's own logic
   * - ``partition_id``
     - in
     - 2
     - west
     - nw 0, ne 1, sw 2, se 3, tied at the top
   * - ``nulled_in_valid``, ``nulled_in_i``, ``nulled_in_q``, ``nulled_in_time``
     - in
     - 1, 12, 12, 32
     - west
     - nulled sample and its ``sample_time``, valid for one cycle a sample
   * - ``nulled_out_valid``, ``nulled_out_i``, ``nulled_out_q``, ``nulled_out_time``
     - out
     - 1, 12, 12, 32
     - east
     - the same, two cycles after they are on the west pins
   * - ``cfg_req_in_valid``, ``cfg_req_in_write``, ``cfg_req_in_addr``, ``cfg_req_in_wdata``
     - in
     - 1, 1, 16, 32
     - west
     - register request, valid for one cycle
   * - ``cfg_req_out_valid``, ``cfg_req_out_write``, ``cfg_req_out_addr``, ``cfg_req_out_wdata``
     - out
     - 1, 1, 16, 32
     - east
     - every request, two cycles after it is on the west pins
   * - ``cfg_rsp_out_valid``, ``cfg_rsp_out_error``, ``cfg_rsp_out_rdata``
     - out
     - 1, 1, 32
     - west
     - own response one register after it forms, or the east partner's response two cycles after it is on
       the east pins
   * - ``cfg_rsp_in_valid``, ``cfg_rsp_in_error``, ``cfg_rsp_in_rdata``
     - in
     - 1, 1, 32
     - east
     - response from the east partner
   * - ``dump_in_tdata``, ``dump_in_tvalid``, ``dump_in_tlast``, ``dump_in_tready``
     - in, in, in, out
     - 64, 1, 1, 1
     - west
     - upstream record stream
   * - ``dump_out_tdata``, ``dump_out_tvalid``, ``dump_out_tlast``, ``dump_out_tready``
     - out, out, out, in
     - 64, 1, 1, 1
     - east
     - merged record stream
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - west
     - eight scan chains
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - in, out, out
     - 1, 1, 1
     - west
     - memory BIST control and result

A request is valid for one cycle. A partition answers only requests with ``haddr[15:12]`` equal to
``partition_id`` + 1 and forwards every request east. Only one request is outstanding at a time, so a
partition's own response and its partner's never meet. The response times are given under History SRAM above.

``dump_in_tready`` comes from a register, and ``dump_out_tready`` acts in the same cycle, as AXI4-Stream
requires. The record stream merges the upstream records with the partition's own and switches only after a
``tlast``. When both wait at a record boundary, the source not served last goes, and no idle cycle is inserted.
A record started upstream is always completed. The packer serves channels with a pending record in round-robin
order, starting after the channel served last.

While ``bist_start`` is high the partition halts its channels and its packer, lets a record already on
``dump_out`` finish, and holds a record that is buffered but not started. After 32 cycles without a tap word it
closes ``dump_in`` at the next record boundary, and once the stream and the register node are idle it tests its
history SRAMs. ``bist_done`` is high from the end of the test until ``bist_start`` falls, and ``bist_fail`` is valid
with it. If ``bist_start`` falls during the test, the test stops without ``bist_done``. The upstream partition
must start no new record more than 32 cycles after its own ``bist_start``, which holds when both partitions of a
row get ``bist_start`` in the same cycle. From ``bist_start`` on the pins to ``bist_done`` on the pins takes about
2,604 cycles.
