First synthesis of the partition
================================

The partition was synthesized flat at the slow corner (``make synth-partition``), first with six channels,
then with three after the package was changed to ``CHANNELS_PER_PARTITION = 3``. Logic cells carry no unit in
their names, so ``scripts/unit_cells.py`` gives each to the unit of the first register that it feeds.

=================================== ============ ============ =============
unit                                6 channels   3 channels   flops (3 ch)
=================================== ============ ============ =============
one channel (tracking and history)  about 8,790  about 8,760  2,217
dump packer                         2,150        1,383        591
dump chain                          1,659        1,585        272
register node                       1,746        1,244        215
memory test controller              464          401          70
partition's own registers           173          172          128
total cells                         58,904       31,060
total flip-flops                    14,527       7,927
cell area                           1.137 mm2    0.609 mm2
=================================== ============ ============ =============

A tracking channel alone is about 8,040 cells (1,883 flops), most of them the correlator's 32 accumulators
of 28 bits and their capture registers; its history queue adds about 730 (334 flops).

At six channels the partition was 2.5 times the plan's 23,500 cells and over the ceiling of 47,000 in the
partition's limits. Three channels give 31,060 cells, the nearest to 23,500 of the accepted three to six.

Synthesis warns (SV-276) that reads in config_node and dump_packer of arrays of one entry a channel can pass
the end of the array, where the netlist's value differs from simulation's x.

Not done: equivalence of these netlists with the RTL.
