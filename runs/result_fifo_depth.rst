Result FIFO depth and six-step row passes
=========================================

The testbench run ``+test=back_to_back`` failed on the first complete RTL,
after the conversion in the south station grew to three stages::

   throughput, row passes of 6 steps: 36 steps in 39 cycles, 118.15 MACs per cycle
   ERROR cycle 1850, row passes of 6 steps: 118.15 MACs per cycle, below 128
   BENCH FAIL: 1 errors in case back_to_back

A row group is launched only when the result FIFO has room reserved for its
four beats. The third conversion stage lengthened the time from a launch to
the return of a beat's room from 11 to 12 cycles, so at six steps a pass
needs 4 + 4 + 3 = 11 beats of room and the FIFO held 10. The specification's
minimum full-rate row pass of six steps therefore no longer held.

The FIFO was made 11 beats deep (ten entries and the output register) in
``sparse_engine``, and the derivation in the specification (minimum full-rate
pass lengths) was brought up to the new latency.

.. table:: Before and after

   ==========================  =========  =========
   Figure                      Before     After
   ==========================  =========  =========
   Result FIFO depth (beats)   10         11
   Row, 6-step passes          118.15     128
   Row, 7-step passes          128        128
   Column, 4-step passes       128        128
   ``back_to_back``            FAIL       PASS
   ==========================  =========  =========

All ten runs passed in Verilator on the changed RTL. The cost is one more
256-bit register entry in the spine.
