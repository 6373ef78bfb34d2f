==============================================
First event of a coefficient epoch, run L1
==============================================

.. ===========================================================================
.. latency_epoch.rst  latency of the first event after a coefficient update
.. ===========================================================================

1. Question
===========

The first event after an accepted coefficient update makes every unit load
its shadow bank (specification, section 3). The testbench's ``latency`` run
prints only the worst of its two events, and no other run prints
latencies. Its first event is the first of the epoch that the bring-up
opens, but its tracks are dealt to the partitions in turn, so each weight
engine has idle clocks that hide the load. Run L1 measures the first event
of an epoch with one partition's engine at full rate instead, 64 tracks one
every 3 clocks.

2. Run
======

The testbench and the RTL were not changed. The bench was built with
Verilator as the sign-off builds it (the command that ``signoff run
signoff/pvf_top.toml --only bench`` writes, with an object folder of its
own), in a checkout of 842618c, the RTL of release 1.4. One module was
bound into ``pvf_tb``. It prints the event number and epoch of each vertex
beat and, at the end, the testbench's own latency queues, which hold one
entry per checked event:

.. code-block:: systemverilog

   module latency_probe;
       always @(posedge pvf_tb.clk_fwd_east)
           if (pvf_tb.monitor_on && pvf_tb.res_valid && pvf_tb.res_vertex)
               $display("PROBE vertex beat at clock %0d: event %0d epoch %0d count %0d",
                        pvf_tb.cycle, pvf_tb.res_data[14:0], pvf_tb.res_data[16], pvf_tb.res_data[74:65]);
       final begin
           $display("PROBE %0d vertex and %0d result latencies", pvf_tb.vertex_latency.size(), pvf_tb.result_latency.size());
           foreach (pvf_tb.vertex_latency[k])
               $display("PROBE checked event %0d: vertex %0d clocks, last result %0d clocks",
                        k, pvf_tb.vertex_latency[k], pvf_tb.result_latency[k]);
       end
   endmodule
   bind pvf_tb latency_probe latency_probe();

The stimulus came through the bench's ``cases`` run and its ``+cases``
plusarg, from eight case folders written into the build folder with the
case generator's helpers and the reference model (coefficients of the
``random`` case). Case p holds two events of 64 tracks of sector p, one
frame each, with a track at every third clock from 0 to 189. The bench
brings the block up before every case with both resets and one accepted
update, so the first event of each case is the first of a new epoch and the
second is a later event of the same epoch. The command, from the
checkout's root, was the following, where each case name is the folder's
path from ``tests/cases``.

.. code-block:: text

   obj/bench +verilator+seed+1 +test=cases +period_ns=24.951 \
     +cases=CASES/epoch_p0,CASES/epoch_p1,...,CASES/epoch_p7

The bench compared every vertex word and score with the model, and every
vertex beat carried epoch 1:

.. code-block:: text

   PROBE vertex beat at clock 29027: event 0 epoch 1 count 64
   PROBE vertex beat at clock 29512: event 1 epoch 1 count 64
   ...
   16 events checked, 8 discarded by the router; 844 of 1024 weights and 910 of 1024 scores non-zero, 280 flags set
   BENCH PASS

3. Results
==========

The latencies, counted as the testbench counts them from the clock of the
last track at the west pins, are given in the following table.

================ ===================== =====================
Partition        First event of epoch  Second event
================ ===================== =====================
0, 1, 4, 5       95 and 301 clocks     94 and 299 clocks
2, 3, 6, 7       96 and 302 clocks     94 and 299 clocks
================ ===================== =====================

The first event of an epoch takes up to two clocks more to the vertex word
and three more to the last result, and stays within the limits of 100 and
370 clocks. The same build gave the ``latency`` run's two events 94 and 300
clocks (the first event of its epoch) and 94 and 299 clocks.

The documents' figures before and after the run are given in the following
table.

======================= ======================= ===================================
Figure                  Before                  After
======================= ======================= ===================================
Vertex word, worst      94 (``latency`` run)    96, first event of an epoch (L1)
Last result, worst      300 (``latency`` run)   302, first event of an epoch (L1)
======================= ======================= ===================================

4. Repeats and not run
======================

The same cases gave the same figures with ``+ring_ns=20`` at seeds 1 and 2,
and on the RTL of 96a4aff, whose only change against release 1.4 is in the
ring domain's reset of the partitions' update registers.

The four-state simulator stopped the same cases on its first score beat
with ``res_data is unknown on a valid beat``: lanes 2 and 3, which were not
valid on those beats, held unknown values. The sign-off runs the bench in
two states, where the run passes, and this was not pursued.

Only the RTL at ``N_MAC`` = 12 was run. No netlist was simulated, and the
case folders, the probe and the generator script stay outside the
repository.
