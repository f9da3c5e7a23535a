Unknown control outputs after reset
===================================

``make netlist-x-check`` runs a short four-state simulation of each level, on the RTL and on the synthesized
netlist, and fails if a control output is unknown (X or Z) in any cycle after reset. The netlists start from X
with the kit's cell models (100 ps on every flip-flop output, as in the scan shift record) and the SRAMs' kit
model. Each run lasts 6,000 ``clk`` cycles after the resets. The outputs are judged at every falling edge of
their clock, and ``tdo`` at every rising ``tck`` edge while the TAP shifts.

The top's testbench streams a random sample vector every fourth cycle, so one block closes and one weight
update switches, sets one channel in each partition to dump every 64 samples, makes seven AHB transfers and
shifts ``IDCODE``, ``MBIST_STATUS`` and ``BYPASS`` through the TAP. ``m_axis_dump_tready`` is low one cycle in
four. The partition's testbench sends a nulled sample every fourth cycle, sets all its channels to dump every
64 samples, sends two upstream records and runs the memory test while records flow. A run also fails when its
register transfers or its memory test did not complete.

Each run names its source: a synthesized netlist by path, SHA-256 prefix and the commit whose sources reproduce
its content stamp (as the scan shift record describes), failing when none does, and the RTL as the work tree at
the current commit with any files changed from it.

Results
-------

Synthesized netlists: top ``9f9a123f7faa`` with partition ``e3f774999b68`` inside, and the partition alone
(SHA-256 prefixes of ``synth.v``). The RTL is the list of ``design.json``.

====================================== ========== =========== ============= =================
output                                 top RTL    top netlist partition RTL partition netlist
====================================== ========== =========== ============= =================
hreadyout, hresp                       0 of 2,000 0 of 2,000
m_axis_nulled_tvalid, tuser            0 of 6,000 0 of 6,000
m_axis_dump_tvalid, tlast              0 of 6,000 0 of 6,000
tdo while shifting                     0 of 59    0 of 59
nulled_out_valid                                              0 of 6,000    0 of 6,000
cfg_req_out_valid, cfg_rsp_out_valid                          0 of 6,000    0 of 6,000
dump_in_tready, dump_out_tvalid, tlast                        0 of 6,000    0 of 6,000
bist_done, bist_fail                                          0 of 6,000    0 of 6,000
records delivered                      92         92          39            39
====================================== ========== =========== ============= =================

No control output was unknown in any of the four runs, and RTL and netlist delivered the same number of records.
All AHB transfers and partition requests ended OKAY, one nulled sample carried ``tuser`` at the top, and the
partition's memory test ended without a fail. The four runs took about ten seconds together.

Bad input
---------

``make test-netlist-sim`` runs the top's netlist with ``hresetn`` never asserted. The AHB slave then starts and
stays unknown, no transfer completes, the control outputs of both streams become unknown as well, and the check
failed as it must::

    FAIL 0 register transfers completed, fewer than the testbench's 7
    FAIL hreadyout unknown in 2000 of 2000 checks
    FAIL hresp unknown in 2000 of 2000 checks
    FAIL m_axis_nulled_tuser unknown in 461 of 6000 checks
    FAIL m_axis_dump_tvalid unknown in 5961 of 6000 checks
    FAIL m_axis_dump_tlast unknown in 5957 of 6000 checks

On the RTL the same input leaves ``hreadyout`` known, because an unknown condition takes one branch in RTL
simulation, and the run fails only because the first transfer never completes. The netlist run is the one that
shows the unknowns.

Not checked
-----------

Data outputs (``hrdata``, ``m_axis_*_tdata``) were not judged. The runs start from X with every reset applied,
and random start states, a reset of one domain alone in mid-traffic and the layout netlists were not run in
this check.

Rerun with sources named
------------------------

``make netlist-x-check`` passed again in 7.7 s with the same counts in all four runs. The synthesized netlists
are ``build/sqm_top/synth.v`` (``eaa7d38091a9``, commit d58b629) and ``build/sqm_partition/synth.v``
(``e3f774999b68``, commit 1c3e0b0), each with the same sources through 0a58a97. The RTL runs used the work tree
with 13 RTL files changed and not committed, so those two runs stand for no commit.

Both variants
-------------

The testbenches instantiate ``sqm24_top`` and ``sqm24_partition`` when ``SQM24`` is defined, the macro that
also selects the derivative in the RTL, and which the make include defines for ``VARIANT=sqm24``. The partition's testbench reads the channel
count from ``INFO`` and sets every channel to dump, so it drives six channels in the derivative.

``make netlist-sim THREADS=4`` gave the base's four runs the counts of the table above, on synthesized netlists
``437b435e3c4d`` (top) and ``e3f774999b68`` (partition). ``make netlist-sim VARIANT=sqm24 THREADS=4`` ran the
derivative on the RTL of commit ae83b4c and on ``build/sqm24_top/synth.v`` (``00c77eaa492b``) and
``build/sqm24_partition/synth.v`` (``e2b54be6a570``), both from commit 93e142a.

====================================== ========== =========== ============= =================
output, SQM-24                         top RTL    top netlist partition RTL partition netlist
====================================== ========== =========== ============= =================
hreadyout, hresp                       0 of 2,000 0 of 2,000
m_axis_nulled_tvalid, tuser            0 of 6,000 0 of 6,000
m_axis_dump_tvalid, tlast              0 of 6,000 0 of 6,000
tdo while shifting                     0 of 59    0 of 59
nulled_out_valid                                              0 of 6,000    0 of 6,000
cfg_req_out_valid, cfg_rsp_out_valid                          0 of 6,000    0 of 6,000
dump_in_tready, dump_out_tvalid, tlast                        0 of 6,000    0 of 6,000
bist_done, bist_fail                                          0 of 6,000    0 of 6,000
records delivered                      92         92          75            75
====================================== ========== =========== ============= =================

No control output was unknown. The partition's ``INFO`` read 0x600, six channels, and its memory test ended
without a fail inside the 6,000 cycles. The top's testbench sets one channel in each partition to dump, so it
delivers 92 records in both variants. ``make test-netlist-sim VARIANT=sqm24`` failed the run without ``hresetn``
on the same outputs as the base.
