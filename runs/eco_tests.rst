=========================================
Tests of the release 1.3.1 flag veto ECO
=========================================

.. ===========================================================================
.. eco_tests.rst  model, cases and function checks of the ECO
.. ===========================================================================

1. Change under test
====================

Release 1.3.1 sets the score lane's ``flag`` only when ``score >=
score_min`` and ``d < 127``, with ``d = min(|z0 - vz0|, 127)``. A track at
or beyond the limit keeps its score, index and place in the stream. The
RTL change is ``eco/pvf_sector_rtl.patch``. Its tests are
``eco/pvf_sector_tests.patch``, which changes the following:

- the reference model (``track_flag``), with unit tests at ``|z0 - vz0|`` =
  0, 1, 125, 126, 127, 128, 129 and 600 on both sides of three vertices, at
  the range ends, with the threshold one above and one below the score, and
  through a whole event;
- the case generator, with a new case ``distance_limit`` (tests/cases
  README, section 6) and a ``vetoed`` column in its summary;
- the testbench's scoreboard, which applies the same rule, and its case
  replay, which reads the cases beside its own folder and replays
  ``distance_limit`` by default.

No existing test was removed or weakened. The existing cases keep their
stimulus, and only their expected flags follow the new rule.

``make eco-source`` copies ``rtl/``, ``tb/``, ``model/`` and ``tests/`` to
``build/eco/source``, applies every ``eco/*.patch`` in name order with
``patch -p1 --fuzz=0``, runs the copy's model tests and regenerates its
case folders. A patch
with a rejected hunk, and one that was already applied, stopped the target
in a trial with a scratch patch.

2. Flags flipped
================

The regenerated cases were compared with release 1.3's committed cases
(``tests/cases``). Tracks, ring and vertex files are equal, and scores
differ only in flags that fell from 1 to 0. The counts are given in the
following table. For the new case, the release 1.3 column counts the
lanes at or above their threshold.

================== ====== =============== ================= ===============
Case               Lanes  Flags, 1.3      Flags, 1.3.1      Flipped
================== ====== =============== ================= ===============
``directed``       1,116  618             618               0
``random``         2,641  1,340           595               745
``distance_limit`` 944    768             480               288
================== ====== =============== ================= ===============

No track of the directed case scores at or above its threshold at the limit,
because its score falls with ``d``. The generator's ``vetoed`` column gives
the same counts event by event (random 54, 50, 89, 46, 135, 144, 122, 105,
distance limit 80, 64, 64, 40, 40).

3. Sign-off function checks
===========================

The checks ran on the patched copy with the following command, as the CI
step ``function-sector-eco`` of ``make ci SIGNOFF_JOBS=4 THREADS=4`` (after
``make eco-source``):

.. code-block:: sh

   signoff run signoff/pvf_sector_eco.toml --only lock,design,bench,coverage,mutants \
     -j 4 --out build/signoff/pvf_sector.eco.function

Every check passed. The results are given in the following table.

========= ===================================================================
Check     Result
========= ===================================================================
lock      2 of 2 items
design    14 of 14 items
bench     15 of 15 items; ``bench_event_cycles`` 486,
          ``bench_vertex_latency_cycles`` 94, ``bench_result_latency_cycles``
          300; 14.2 s of simulation for all runs
coverage  465 of 465 lines and 216 of 216 branches
mutants   30 of 30 caught over all modules (1 proved equivalent), 19 of 20
          in control logic
========= ===================================================================

The ``cases`` run replayed 17, 8 and 5 events of ``directed``, ``random``
and ``distance_limit``. The control survivor is release 1.3's mutant 99
(``sector_hist_update``, sweep address bit 4), which the test plan
(section 7) explains. The draw takes each expression's own text, so it
holds release 1.3's mutants, at line numbers shifted by the patch, and none
in the changed lines.

4. Release and ECO sources crossed
==================================

The sign-off's bench build command (``bench/build.log.cmd`` of the run
above) was repeated with files swapped, and every run of the testbench was
made. With release 1.3's partition RTL and the patched testbench and cases,
all 11 runs failed. The ``cases`` run with ``+cases=distance_limit`` fails
at a track 600 below the vertex, then at one 127 below it:

.. code-block:: text

   ERROR at 27151.120 ns, clock 29338: event 0 track 2: score mismatch,
   got part 1 index 2 score 157 flag 1, expected part 1 index 2 score 157 flag 0
   ERROR at 27152.045 ns, clock 29339: event 0 track 13: score mismatch,
   got part 6 index 13 score 164 flag 1, expected part 6 index 13 score 164 flag 0

With the patched RTL and release 1.3's testbench and cases, all 11 runs
failed as well, the ``cases`` run in the random case after the directed case
passed:

.. code-block:: text

   ERROR at 60229.155 ns, clock 65131: event 0 track 3: score mismatch,
   got part 1 index 3 score 111 flag 0, expected part 1 index 3 score 111 flag 1

5. Mutants of the changed lines
===============================

Because the sign-off's draw missed the change, eleven mutants of the changed
lines were written by hand and run the same way, each with all 11 runs. The
results are given in the following table.

======================================== =========== ==========================
Mutant                                   Runs failed ``cases``
======================================== =========== ==========================
``at_limit`` stuck at 0                  11          fails
``at_limit`` stuck at 1                  11          fails
``at_limit`` from ``d[6]`` alone         11          fails
``at_limit`` without ``d[0]``            7           fails (``distance_limit``)
``at_limit`` without ``d[6]``            7           passed, then fails
``LIMIT_STAGES`` = 4                     11          fails
``LIMIT_STAGES`` = 5                     11          fails
``LIMIT_STAGES`` = 7                     0           passes
``LIMIT_STAGES`` = 8                     0           passes
``in_veto`` not inverted                 11          fails
veto ORed instead of ANDed               11          fails
======================================== =========== ==========================

The mutant without ``d[6]`` vetoes ``d`` = 63 as well. The workload and
random runs caught it, but no case held a track at ``d`` = 63 above its
threshold, so the ``distance_limit`` case now also places tracks at 63, 95,
111, 119, 123, 125 and 126 (127 with one bit cleared). Its ``cases`` run
with the new case fails at a track of score 140 at its threshold:

.. code-block:: text

   ERROR at 27164.983 ns, clock 29353: event 0 track 32: score mismatch,
   got part 0 index 32 score 140 flag 0, expected part 0 index 32 score 140 flag 1

Seven and eight stages change nothing at the ports. The association engine
issues a track at most every three clocks, and the held distance is the
track's own from the first to the third clock after its issue. The score
word loads nine clocks after the issue, so stages 6, 7 and 8 all read the
same track. Four and five stages read the next track's distance when
tracks issue back to back, and fail.

6. Continuous integration
=========================

``make ci SIGNOFF_JOBS=4 THREADS=4`` passed every step. The step times are
given in the following table.

=================== ========
Step                Seconds
=================== ========
check-model         31
check-model-eco     20
function-top        547
function-sector     358
function-sector-eco 444
ci-flow             36
early-sector        84
abstract-sector     25
early-top           72
total               1,617
=================== ========

The two new steps add 464 s at 4 jobs, so CI took 26.9 minutes against 19.2
without them. ``check-model-eco`` found the copy built. In a clean checkout
it builds it first, which took 20.5 s here. The top's ECO configuration is
not in CI.

7. Not run
==========

Gate-level simulation, equivalence and the remaining sign-off checks of the
patched RTL were not run, because the ECO's reference netlist and patched
layout were not built for this record. ``designs/pvf_top_eco.json`` passed
the design and bench checks (14 of 14 and 16 of 16 items) under a scratch
copy of ``signoff/pvf_top.toml`` that named it, because the top's ECO
configuration does not exist yet. Its coverage and mutants were not run.
