====================================
Testbench, coverage and mutant runs
====================================

.. ===========================================================================
.. bench_mutants.rst  bench, coverage and mutation checks of both levels
.. ===========================================================================

1. Bench
========

The sign-off's bench check passed at the top with 16 of 16 items and the
figures ``bench_event_cycles`` 486, ``bench_vertex_latency_cycles`` 94 and
``bench_result_latency_cycles`` 300. At the partition the first run failed
four of its runs, because the sign-off passes ``+period_ns`` for the level's
first clock, which is ``clk`` there, and the testbench had taken it as the
reference period. The core clock ran at 0.034 ns:

.. code-block:: text

   fail clock/clk: period_ns is 0.9242; the runs applied 0.03422 ns

The testbench now takes the reference period from ``+ref_ns`` alone, and the
partition passed 15 of 15 items.

2. Coverage
===========

All runs together covered 858 of 858 lines and 364 of 364 branches of the
RTL at the top, and the partition's modules fully.

3. Mutants
==========

The mutant counts of each run are given in the following table (bars: 26 of
30 drawn over all modules and 14 of 20 in control logic must be caught).

========== =============================== ========== ==============
Level      Bench                           All        Control
========== =============================== ========== ==============
pvf_top    first bench                     26 of 30   18 of 20
pvf_sector first bench                     29 of 30   18 of 20
pvf_top    after the new tests             28 of 30   20 of 20
pvf_sector after the new tests             30 of 30   19 of 20
========== =============================== ========== ==============

The first runs left the guard count's Gray code and increment, the weight
engine's shadow load, the ring clock mux in test mode, the status reset and
the ingress's read check alive. New tests read every partition's guard
count after known overwrite-guard drops, read the units' epochs before the
first event of a new epoch, read the ring on ``clk_scan`` in test mode and
read the status right after a ring reset alone. The three survivors left
change nothing at the ports, and the test plan (section 7) gives why.

While writing those tests, an accepted ``ring_update`` followed at once by a
shift was seen to stop the design: the partitions ignored the accepted pulse
when it arrived with the shift, while the top toggled the epoch. The
``epoch`` run timed out on that RTL:

.. code-block:: text

   fail run/test=epoch: BENCH FAIL: 3 errors, after: ERROR at 178561.705 ns,
   clock 193176: time-out: 2 events still expected after 3000 clocks

The partition now takes the accepted pulse whatever ``ring_shift`` is, and
the run passes.

4. Not run
==========

Gate-level simulation of the new sequences has not been run.
