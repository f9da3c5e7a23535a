Long backpressure stall
=======================

The design review's case of the record queues is ``tready`` low for 5 ms while every channel dumps every 1 ms.
It is too long for the sign-off's testbench runs, so it runs as ``make long-stall``, which is not part of
``make ci``. The target writes the ``long_stall`` case with the model into ``build/cases`` (226,000 samples,
about 12 MB of files, so the case is not committed) and runs the testbench's ``long_stall`` run on it.

The case holds a PRN 3 signal in noise with weight updates off, so every record is compared whole with the
model. All 12 channels dump every 37,500 samples. The run streams until the records of the first dump leave,
drops ``tready`` two beats after a header, keeps it low for 187,500 samples (750,000 cycles, 5 ms), then raises
it and streams on to the end. It applies the checks of the short ``backpressure`` run:

- every delivered record equals the model's record of its sequence number,
- every channel's newest four dumps at the end of the stall are delivered,
- the sequence gaps of each channel add up to its lost-record count, and delivered and lost records add up to
  the model's dumps,
- at least one record is lost, since five dumps meet a header queue of four.

Result
------

Run on the RTL of this commit with the testbench's own build (``tb/run.sh``), 38.6 s in one run and 43.0 s in another on a loaded machine:

.. code-block:: text

   tready low from sample 37520 to 225020 (750000 cycles)
   48 of the newest four records of each channel delivered after the stall
   16 records lost over the stall, 56 delivered
   checked: 226000 nulled samples (0 unchecked, 0 vectors ignored as specified)
   checked: 56 records (56 whole, 0 by header), 0 history words (0 undecidable)
   run long_stall: 907588 cycles, 0 errors
   BENCH PASS

Of the 72 dumps, 16 were dropped from full header queues and counted, and every record that left was whole
with its own header. The run was not made on the netlists.
