Two engines on the cascade
==========================

The testbench takes a parameter ``PAIR``. With ``PAIR = 1`` it adds a second
engine, ``g_pair.downstream``, whose ``casc_in`` pins are driven by dut's
``casc_out`` pins. The testbench gives it the inputs that dut sampled seven
edges earlier (reset, register requests, operand and weight valids,
``res_ready``, ``test_mode``) with its own weights, operands and CONTROL chain
bits, and a reference model of its own for the expected values. dut heads the
chain with CHAIN_OUT = 1. The downstream is either a middle engine (CHAIN_IN
and CHAIN_OUT) or the last one (CHAIN_IN). While the two are in delayed
lockstep, a run fails when the downstream's ``op_ready``, ``reg_ack`` or
``wl_credit`` differs from dut's of seven edges earlier.

The sign-off takes the design only once and refused the second instance::

   fail dut: sparse_engine must stand once, as dut; found: sparse_engine_tb.dut, sparse_engine_tb.downstream

It therefore still builds the testbench with one engine and runs the same ten
cases, whose output is unchanged line for line. The netlist runs of both
levels (``--only gatesim``) passed on it, 20 of 20 each. The two cases with
two engines are run from ``tb/Makefile`` in Verilator, and were repeated by
hand in the simulator with the same sources and results::

   make -C tb chain-pair
   make -C tb chain-pair-pulse

Lockstep runs
-------------

``chain_pair`` loads 48 addresses into every tile of both engines, then runs
12 column passes of 8 steps with the downstream in the middle, and 32 passes
with the downstream last. The figures in the table below come from that run.

.. table:: Figures of ``chain_pair``

   ======================================  ===================================
   Figure                                  Value
   ======================================  ===================================
   Downstream rate, passes 8 to 24         128 steps in 128 cycles, 128 MACs
                                           per cycle
   Cascade latency, beats 0, 5 and 11      7 cycles each, ``casc_in`` of the
                                           downstream to its ``casc_out``
   Mismatches (results, cascade beats,     0
   register reads, lockstep handshakes)
   Simulated time                          1,643 cycles, 1.55 us
   Wall time, Verilator                    0.05 s, after a 26 s build
   Wall time, the simulator                1.0 s
   ======================================  ===================================

The lockstep check was seen to fail once, on a testbench copy that gave the
downstream its operand valids one edge early::

   ERROR cycle 624, lockstep, downstream in the middle: lockstep lost: downstream op_ready/reg_ack/wl_credit 000, dut 7 edges earlier 100

Copies of the case with a changed expected result, a changed expected
cascade beat, a downstream START without CHAIN_IN, the reset one edge early
and a wrong status value each failed as well. Delays of five, six and eight
edges in place of seven still ran at 128 MACs per cycle with matching
results, because the drain queues absorb a beat that comes up to two cycles
later than in lockstep. Only the latency figure showed the eight-edge delay
(8 cycles).

Reset of dut alone
------------------

The Specification (section 5) says that a chain is reset together and that
resetting one engine alone breaks the lockstep, and no more. The run checks
what the Interface Specification states for the engine that is reset
(section 6, Table 4: the ``casc_out`` beat at edge A is delivered, and
``casc_out_valid`` stays low until a chained run sends a beat) and for the
engine that waits (section 5.5: a run waits for the beats it still needs,
and later results may take later beats in place of lost ones). The
downstream's own inputs go on from its own streams while dut is reset.

dut was reset for four cycles in a 16-pass run, timed so that its beat of
pass 5 is on ``casc_out`` at edge A::

   cycle 1159: cascade beat 49 leaves dut at edge A of its reset
   cycle 1162: downstream result 36
   cycle 1170: downstream result 37
   cycle 1358: 38 result beats from the downstream, 38 expected, its op_ready low since 1183, last result at 1170

The beat at edge A was delivered and its result matched. No beat left dut
from cycle A through E. The downstream then held its armed run without a
result for 188 cycles, its ``op_ready`` fell at cycle 1183, and its STATUS
read BUSY alone, with no CASCADE_DROP. dut's next chained run of 10 passes
then fed it, and the downstream took those beats in order for its passes 6
to 15. Its results 38 to 47 came 8 cycles apart and matched the model with
the substituted beats, and both engines read STATUS 0 afterwards. A chain
reset then restored the lockstep, and a last run of 8 passes matched.

One-edge reset: a fault in the RTL
----------------------------------

``chain_pair_pulse`` repeats the reset of dut alone with ``rst_n`` low at one
edge only (edge A = 491, E = 492), while dut's column beat of pass 6 is on
``u_tile_ne``'s ``casc_out`` in cycle A+1. It fails::

   ERROR cycle 501, one-cycle reset of dut alone in mid-run: result beat with none expected: 479becc3c704b86746f6542746614672c65b57ff46c54d0846df6a86c6c55f55
   ERROR cycle 743, dut's next run feeds the waiting downstream: cascade out 16 mismatch
   ERROR cycle 754, dut's next run feeds the waiting downstream: downstream result 6 mismatch

The top's logic leaves reset at edge A+2, the edge at which the tiles enter
it. The spine station therefore takes the beat that ``u_tile_ne`` still
shows in cycle A+1, and passes it to ``u_tile_se`` and ``u_tile_sw`` just
after their drain queues were emptied. They pass it on as a row beat and
advance their beat counters, and the south station converts it and writes
it to the result FIFO. A result beat is taken at edge 501 with no run, where
Table 4 of the Interface Specification keeps it low until a run gives a
result. In dut's next chained run, ``u_tile_se`` and ``u_tile_sw`` meet each
column beat with their counters at 1 and add nothing to it. dut's cascade
beats then carry ``u_tile_nw`` and ``u_tile_ne`` alone (lane 0 of pass 0,
-8,170,712,223 against 11,777,043,861 units of 2^-18 for all four tiles),
and the downstream results 6 to 9, all that were checked before the error
limit, are wrong.

A sweep of single-engine runs with a reset in a row or column run, one
offset per cycle, gave the counts in the table below.

.. table:: Offsets that leak a beat, of 120

   ==============  ========
   Reset length    Failing
   ==============  ========
   1 edge          51
   2 edges         0
   3 edges         0
   ==============  ========

The RTL was changed with this run as its reason: the spine's reset is held
one edge longer after a reset sampled low at one edge only, so that the
tiles' outputs are clear when the spine resumes (``rtl/reset_pipeline.sv``).
The Interface Specification, section 6, gives the shifted timing of such a
reset, and the testbench checks it: the handshake outputs stay low through
cycle E+1, ``op_ready`` rises in cycle E+2 and the credits come in cycles E+2
to E+9. The ``reset`` case sends its late cascade beat at E+2 for its
one-edge reset. After the change ``chain_pair_pulse`` passes (847 cycles, six
downstream results before dut's next run and 16 in all), and the old
``reset_pipeline.sv`` with the new testbench fails the ``reset`` case
("handshake output high in cycle A+2 of a reset of 1 edges") and
``chain_pair_pulse``. The ten sign-off cases keep their cycle counts, and
both levels' sign-off runs of lock, design, bench, coverage and mutants
passed again (engine 7 min 8 s, tile 1 min 54 s).

Surviving mutants
-----------------

Both sign-off runs were repeated on this testbench
(``signoff run signoff/sparse_engine.toml`` and ``signoff/sparse_tile.toml``
with ``--only lock,design,bench,coverage,mutants -j 2``, 605 s and 158 s).
Both ended SIGNOFF PARTIAL with nothing failed, and drew the same survivors
as before. The proofs are run by ``make -C tests/proofs``. The bounded check
took 760 s for 48 cycles, and its one-edge variant failed in 28 s on the RTL
before the reset change. After the change the one-edge variant passed to the
same bound of 48 cycles (``make -C tests/proofs drain-count-pulse``, 23 min
24 s, commit 634b56a).

.. table:: Survivors and their outcome

   ===================================  ==========================================================
   Mutant                               Outcome
   ===================================  ==========================================================
   Engine 107, ``count`` bit 0 stuck    Not caught. The queue then never looks empty outside the
   at 1 in ``tile_accumulator``         first cycle after a reset, which matters only to a beat
                                        that meets an empty queue. The bounded check
                                        ``drain-count`` found no such beat in 48 cycles from
                                        power-up with resets of two edges or more. With one-edge
                                        resets it found one at cycle 24 through the fault above,
                                        before the reset change. It is listed as a survivor whose
                                        behaviour no reachable input shows within the bound
   Tile 12, 16 and 108, zero compare    Proved equivalent at the tile's ports (``operand-kill``).
   of ``value_kill`` stuck at 0         The mux differs only in loading lanes whose value is zero,
                                        for any set of bytes, and such a lane's product is zero
                                        every cycle. Both proofs fail on bad copies
   ===================================  ==========================================================

A testbench assertion on the drain queue's occupancy would catch mutant 107,
but the sign-off refuses a testbench that reaches inside the design, and the
netlists it simulates have no such signal. The check therefore stands as a
formal property bound into ``tile_cascade`` under ``tests/proofs``. Its
cover statements show that every tile takes a column beat and fills a row
slot within 26 cycles of power-up, well inside the bound.

Not checked
-----------

The cases with two engines are outside the sign-off, so they add nothing to
its coverage, mutants or netlist runs. Only two engines were chained, and the
drain-queue check is bounded at 48 cycles. The testbench copies with other
delays and the sweep cases were kept in the build folder only.
