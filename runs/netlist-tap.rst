TAP instruction simulation
==========================

``make netlist-tap`` runs the test access port's instructions on the top's newest layout netlist, with the
partition's netlist in each of its four instances, the kit's cell models (100 ps on every flip-flop output, as in
the scan shift record) and the kit's SRAM model. The expected values are read at run time from the table of
instructions in the interface's Test access port section: the instruction register's length and capture value,
each instruction's code, data register length and capture value, and the codes that select ``BYPASS``. The
target is part of ``make netlist-sim``, so ``make signoff`` runs it.

Each data scan shifts 64 random bits and each instruction scan 12, from Run-Test/Idle. The script takes the
register's length as the one delay at which the output repeats the input, and the capture value from the bits
ahead of it. The same sequence runs after each of two resets:

* ``trst_n``, asserted for three ``tck`` cycles with the TAP parked in Pause-DR under ``MBIST_CTRL`` and the
  start level at 1.
* five ``tck`` cycles with ``tms`` high, from Pause-IR with 1111 shifted in, so the path to Test-Logic-Reset
  passes Update-IR and loads ``BYPASS`` first. The start level is 1 here too.

After each reset the first data scan, with no instruction loaded, must show ``IDCODE``. Then ``MBIST_CTRL`` must
capture a start level of 0, ``MBIST_STATUS`` must capture ``done`` from the test before the reset, ``IDCODE``
loaded explicitly must capture its value, and each of the 13 ``BYPASS`` codes (0xF and the 12 codes that the
table does not name) must capture 0 in a 1-bit register. Finally ``MBIST_CTRL`` starts a memory test (capture 0,
then 1 while held) and ``MBIST_STATUS`` is polled until ``done``, with ``running`` seen on the way. Every
instruction scan must capture 0001 in 4 bits. The testbench follows the standard's state diagram edge by edge,
and ``tdo`` must be 0 at every rising ``tck`` edge outside Shift-IR and Shift-DR.

Each record of the netlist simulations names the layouts it ran on and the commit they were built from. That
commit is found from the flow's content stamps: make's dry run of the layout lists every stamp on the way to it
with its inputs, and the commit is the oldest of the newest unbroken run of commits whose tracked files
reproduce every stamp. A layout that no commit reproduces fails the run.

Results
-------

Run on the final top layout ``build/sqm_top/8_final.def`` (netlist ``6024231f7eae``, SHA-256 prefix of the
Verilog written from it) and the partition's ``build/sqm_partition/8_final.def`` (netlist ``6477a6e5bf19``).
Before these runs all 21 stamps of the top layout were reproduced by the commits from 510ad1f to f8b29f4. The
partition was then laid out again from changes to the flow, committed as 0a58a97, and the last run found::

    layout: build/sqm_top/8_final.def, source unknown
    partition layout: build/sqm_partition/8_final.def (sha256 61592dd92920) from commit 0a58a97 (10 stamps,
    same sources through HEAD)
    FAIL layout: no commit of the last 49 reproduces the 21 content stamps of build/sqm_top/8_final.odb, so its
    inputs in the build folder stand for no commit; against HEAD 0a58a97 these differ:
    build/sqm_top/sizes.stamp, build/sqm_top/1_floorplan.stamp, build/sqm_top/2_power.stamp,
    build/sqm_top/3_place.stamp, build/sqm_top/4_clock.stamp

The top layout was placed around the earlier partition's views, so it no longer matches any commit, and the run
failed on that alone. The TAP itself sits in the top layout of 510ad1f. A release run on a top laid out again
is ``make netlist-tap`` again.

Every scan passed, 87 in all:

=================================== ================ ========== ============ ============
scan                                code             length     capture      result
=================================== ================ ========== ============ ============
data scan, no instruction loaded    (reset)          32         0x1A5D0001   both resets
instruction register                every load       4          0001         both resets
``MBIST_CTRL`` after the reset      0x8              1          0            both resets
``MBIST_STATUS`` after the reset    0x9              11         0x001        both resets
``IDCODE``                          0x1              32         0x1A5D0001   both resets
``BYPASS``                          0xF, 0x0, 0x2 to 1          0            both resets
                                    0x7, 0xA to 0xE
``MBIST_CTRL`` start, then held     0x8              1          0, then 1    both resets
``MBIST_STATUS`` polled to done     0x9              11         0x001        6 and 5 polls
=================================== ================ ========== ============ ============

``running`` was seen in 5 of 6 polls after ``trst_n`` and 4 of 5 after the ``tms`` reset, and ``tdo`` was 0 at
all 1,380 rising edges outside the shift states. The simulation took about 8 s, and the target 17 s to 23 s
with the two netlists written from their DEFs and the stamps traced. ``make test-netlist-sim`` took
31 s to 39 s with this case added.

Bad input
---------

``make test-netlist-sim`` runs the same netlists with the expected ``IDCODE`` given as 0x1A5D0002 on the command
line, and the script failed as it must, on the four ``IDCODE`` scans alone::

    FAIL trst_n: DR after_reset x: capture 0x1a5d0001, expected 0x1a5d0002
    FAIL trst_n: DR idcode 1: capture 0x1a5d0001, expected 0x1a5d0002
    FAIL tms: DR after_reset x: capture 0x1a5d0001, expected 0x1a5d0002
    FAIL tms: DR idcode 1: capture 0x1a5d0001, expected 0x1a5d0002

A copy of the testbench with four ``tms`` ones instead of five, run once on the earlier partition netlist
(``67f46b7736bb``), failed on the first scans after that reset (length of the first data scan not found, its
capture 0, and ``MBIST_CTRL`` capturing 1). That copy is not part of the tests.

Not checked
-----------

The models have no timing, so the TAP's timing at the pins rests on the timing sign-off. ``trst_n`` was asserted
only from Pause-DR and the five ``tms`` ones only from Pause-IR, and a reset during a memory test was not run.
Pause, Exit2 and re-entry into Shift were used only to park the TAP, not to scan. The content stamps are listed
by the work tree's Makefile, so a change of a stage's input list since the build also leaves a layout without
a commit, and the DEF is taken to be the one that its stage wrote with the stamped database.

Both variants
-------------

``make netlist-sim THREADS=4`` ran the TAP on the base's release layouts (top ``f87d025f625a``, partition
``957237cdc738``) and ``make netlist-sim VARIANT=sqm24 THREADS=4`` on the derivative's final layouts (top
``1c8ff3c2f583`` from commit ae83b4c, partition ``1b9a8d01a9d5`` from commit 656abe6). Both passed all 87 scans
with the values of the table above. The memory test was polled to ``done`` in 6 polls after ``trst_n`` (running in
5) and 5 after the ``tms`` reset (running in 4) in both, and ``tdo`` was 0 at all 1,380 rising edges outside the
shift states. The derivative's memory test takes as long as the base's, so the testbench's 4,000 cycles before the
reset and its 40 polls serve both. ``make test-netlist-sim VARIANT=sqm24`` failed the wrong ``IDCODE`` on the same
four scans as the base.

An earlier base run, while the Makefile's stamp inputs were changed and not committed, gave the same scans and
failed on the top layout's source alone.
