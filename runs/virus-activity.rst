Virus load activity
===================

The power and IR sign-off of both levels take their activity from the testbench's virus run, over the power
window that the run prints (``power_from_ns`` to ``power_to_ns``, the dumps at samples 1,087 to 3,647, 10,240
cycles). The requirement expects this run to toggle about half the nodes at once. The activity of that window
was read from the sign-off's own power check, which simulates the final netlist of each level with the run and
writes the toggle rate and duty of every pin (``activity/activity.tcl``). The partition's figures are those of
``u_partition_nw`` inside the top's run, the instance that the partition's bench names.

Each figure below is taken from that file in two ways. The mean toggle rate counts one net for each output pin
of a cell or macro and each port, with the rate divided by the 150 MHz clock, so it is in toggles per net and
cycle. The register share is the mean rate of the flip-flops' Q pins in the same unit, which is the share of
registers that switch in an average cycle, because a Q pin changes at most once a cycle.

Before
------

The first figures come from the whole sign-off runs of both levels (``runs/signoff.csv``).

.. code-block:: text

   top        nets 81,245, mean toggles per net per cycle 0.1694, without clock nets 0.1402
              registers 13,426, share switching per cycle 0.0385, below 0.01 a cycle 70.6%
              7,026 registers behind clock gates, share 0.0180
   partition  nets 40,288, mean toggles per net per cycle 0.1096, without clock nets 0.0841
              registers 8,002, share switching per cycle 0.0330, below 0.01 a cycle 51.9%
              5,733 registers behind clock gates, share 0.0315

The activity is far below half. The register groups show why:

================================================ ========= =============
register group                                   registers share a cycle
================================================ ========= =============
``u_weight_solver.u_matrix``                     2,970     0.002
``u_covariance_accumulator.g_lane``              2,000     0.129
``u_covariance_accumulator.g_snapshot``          1,728     0.000
``u_weight_solver.u_cordic``                     1,238     0.067
``u_weight_solver.u_backsub``                    1,219     0.004
``u_sample_ingress.sample_data``                 128       0.125
correlator accumulators (partition)              2,688     0.052
code delay line (partition)                      363       0.003
deformation test early taps (partition)          357       0.001
================================================ ========= =============

Most of the quiet comes from the design's function and not from the workload. A sample arrives every four
cycles at most, so every register of the sample path loads once in four cycles, and random data toggles half
its bits at each load, 0.125 a cycle (the ingress and the covariance lanes reach this). The solver's matrix is
written a few times per update, the snapshot register and both weight banks once a block, and the channel
configuration and header entries once a dump. These banks sit behind clock gates. The correlator accumulators
add a sample each fourth cycle, and their upper bits move slowly.

The workload itself was already full in most respects. All 12 channels dump at the shortest interval of 64
samples, the solver starts on every block, every history SRAM takes a dump every 256 cycles, and the samples
are full-scale and random on every element. Two parts were quiet by choice of the case. The channels' code
words were near the nominal 1.023 Mchip/s, so the code generator and the 121-stage code delay line moved once in
about 37 samples (0.003 a cycle), and the carriers were within 5 kHz, so the carrier NCO's upper bits and the
carrier table changed slowly. The register reads in the background came every 120 ``hclk`` cycles.

Changes
-------

- ``virus`` case: every channel runs a carrier word of 4.1 MHz to 19.2 MHz (1.37 MHz apart, the last one
  aliased at 37.5 MS/s) and a code word of 0x7000_0000 to 0x7D10_0000, just under the highest that
  ``CODE_WORD`` accepts, on the PRN and tap shift it had. The model's case was made again, and its checks
  still hold (five updates, one dump of every channel every 64 samples).
- virus run: the history reads in the background start every 24 ``hclk`` cycles instead of 120, so the bus,
  the register bridge, the configuration chain and the history SRAMs' read ports stay busy. Every check of the
  run stays. The window still spans 10,240 cycles, and it now starts 816 cycles later (52,691.4 ns), because
  the reads share the bus with the 60 set-up writes before the first sample.

After
-----

Measured with ``signoff run signoff/sqm_top.toml --only power`` and the partition's equivalent, each with its own
``--out``, on the same final netlists.

.. code-block:: text

   top        nets 81,245, mean toggles per net per cycle 0.1698, without clock nets 0.1405
              registers 13,426, share switching per cycle 0.0388, below 0.01 a cycle 69.9%
   partition  nets 39,601, mean toggles per net per cycle 0.1332, without clock nets 0.1112
              registers 8,002, share switching per cycle 0.0358, below 0.01 a cycle 44.6%
              code delay line 0.045 a cycle (0.003 before), history SRAM write data 0.026 (0.017)

========================================= ============ ============
figure                                    before       after
========================================= ============ ============
top, toggles per net per cycle            0.169        0.170
top, registers switching per cycle        3.85%        3.88%
partition, toggles per net per cycle      0.110        0.133
partition, registers switching per cycle  3.30%        3.58%
partition power at virus load             38.75 mW     43.99 mW
========================================= ============ ============

The partition's power rose by 13.5% at the same window length. The partition's netlist in the earlier run had
40,288 driven nets and the present one 39,601, so its two rate figures rest on slightly different netlists.

Open
----

The requirement of about half the nodes toggling at once is not met, and no workload within the function can
meet it. The sample-path registers are limited to about 0.125 a cycle, and the banks that load once a block or
once a dump stay near zero, so the register share stays near 4%. The IR and power sign-off therefore rest on about 0.17 toggles
per net and cycle at the top and 0.13 in a partition, and a hot spot that needs more activity than this is not
covered by them.

The whole sign-off runs from a clean checkout at commit 65e1af9 measured the new workload at both levels
(Sign-off from a clean checkout): 44.61 mW in a partition and 283.2 mW at the top with its partitions. The top's
grid was widened for it (IR drop of the top at full virus load), and the static drop is 0.863% (VDD) and
0.915% (VSS) at the top and at most 0.098% in a partition, with the summed drop at 1.25 times virus power at
most 1.144% of 2%.

Release 1.1
-----------

``scripts/levels/activity.py`` now computes these figures from the sign-off's activity files
(``make virus-activity``). On the release 1.1 runs from a clean checkout of commit e72df96 it gives 0.177 toggles
per net and cycle at the top (0.153 without the 3,186 clock nets, 85,405 nets) with 3.88% of the registers
switching, and 0.157 in the partition (0.134 without clock nets) with 4.31%. The partition's figures are now
counted over the virus window, as the top's are, where the record above counted the whole run. The netlists
have more nets than those of the record above, counted as one net for each driven output and each input port.
The register shares of the record are reproduced to four places on the release 1.0 netlists. Scan shift
toggles 0.43 of the nets a cycle with half the registers switching (record Test loads).
