================
Run 21: CI Time
================

1. Cause
========

``make ci`` ran two chains side by side under ``make -j2``: the checks that
need only the sources, and the layout flow of both levels with every
layout check after it. The clean-clone CI trial of commit 818ba41 took
4,318 s (72 minutes) by its own time stamps, from 11:52:58 to 13:04:56,
and the layout chain set that length. Each step's time is the time between
its start and the next step's start in the trial's log, as listed in the
following table (s).

=====================  ======  =====================  ======
Source chain           Time    Layout chain           Time
=====================  ======  =====================  ======
function_top           575     flow_bank              399
function_bank          283     result_bank            0
four_state             1       floorplan_bank_cases   1
four_state_bad_case    1       early_bank             187
bench_victim_case      543     scan_shift_bank        150
result_cases           1       scan_shift_bank_cases  282
halo_top_cases         2       flow_top               1,187
                               result_top             0
                               floorplan_top          14
                               floorplan_top_cases    9
                               halo_top               44
                               bump_sources_top       1
                               scan_shift_top         488
                               scan_shift_top_cases   973
                               early_top              427
                               equivalence            62
                               equivalence_bad_case   93
Total                  1,406   Total                  4,317
=====================  ======  =====================  ======

The early top sign-off needs only the placed top, but it waited 43 minutes
for the routed top and its scan shift. The two top scan cases are two
builds of the simulator of about 450 s each, and they ran one after the
other. The bench case spent 525 s of its 543 s compiling the bench model at
the compiler's default optimization for a run of under a second.

2. Schedule
===========

The steps now run in three lanes. A lane is a chain of steps in a fixed
order, and a step also waits for the flow stages that it reads. The layout
lane builds the bank's placement and then its views, the top as soon as
those exist, then the top's two scan cases side by side and the hand-off
check. Beside
the flow it runs the early bank sign-off and the rest of the bank flow
(GDS, floorplan check and picture), and the top's routing waits for both.
The lanes and their thread budgets are listed in the following table.

========  =======  ======================================================
Lane      Threads  Steps in order
========  =======  ======================================================
layout    8        bank placement and views (4), top placement and clock
                   tree (4), top routing, detailed routing and ECO (8),
                   scan_shift_top_cases (2 x 4), handoff_check (2 x 4),
                   handoff_check_cases. Beside the flow until the top's
                   routing: early_bank (4), flow_bank (1)
check     3        bench_victim_case, four_state, four_state_bad_case,
                   bench_test_mode, bench_test_mode_case, mutant_proofs,
                   mutant_proofs_bad_case, scan_shift_bank,
                   scan_shift_bank_cases, early_top, flow_top (the top's
                   GDS), result_top, halo_top, handoff
function  4        function_bank, function_top, result_cases,
                   eco_margin_cases, drc_pins_case, floorplan_bank_cases,
                   halo_top_cases, floorplan_top_cases, result_bank,
                   floorplan_top, bump_sources_top, scan_shift_top,
                   equivalence, equivalence_bad_case
========  =======  ======================================================

The check and function lanes run one step at a time, and the layout lane
runs the flow on four threads with one step of up to four beside it until
its routing on eight begins. No more than 15 threads are pinned at any
moment. The thread count of every step is set in the make files, as listed
in the following table.

========================  =======  ===========================================
Setting                   Threads  Used by
========================  =======  ===========================================
``TOOL_THREADS``          4        synthesis and every layout stage of the
                                   bank, the top's stages up to its clock
                                   tree
``TOP_ROUTE_THREADS``     8        the top's routing, detailed routing and ECO
``SCAN_THREADS``          4        the scan shift builds of the top
``TOOL_THREADS`` in CI    4        equivalence, and the hand-off check's
                                   flat sessions
``CI_BESIDE_THREADS``     4        sign-off's ``-j`` for the early bank checks
``CI_FUNCTION_THREADS``   4        sign-off's ``-j`` for bench, coverage and
                                   mutants
``CI_CHECK_THREADS``      3        every step of the check lane, as
                                   ``TOOL_THREADS``, ``SCAN_THREADS`` or
                                   sign-off's ``-j``, the hand-off views
                                   included
========================  =======  ===========================================

The layout stages keep the thread counts that they had, so their results do
not depend on the schedule. The first three settings were defaults that an
exported variable could change, and are now fixed. In the trial, sign-off
compiled the bench with ``make -j 4`` when no ``-j`` was given, and with
``-j 2`` given it compiles with ``make -j 2``.

Three other changes serve the schedule. Each scan shift bad case is a make
target of its own, so ``make -j2`` runs the top's two side by side. The
bench case is compiled at ``-O0``. On two build jobs on a loaded machine it
compiled in 63 s and ran in 8 s, and it still fails its deadlock run with
the same two bench errors. The checks' sub-makes take the flow's layouts as
built (``make -o``), so that no check starts a stage or hashes a stamp while
a flow step works on the same level. Without that, ``make top-place`` alone
hashes all seven of the bank's stamps.

The top's halo and floorplan cases read the bank's abstract. The old order
built it before them by chance, and without it both fail on a missing LEF.
They now wait for the bank's views.

3. Results
==========

The schedule was run once from a clean clone of its commit, as CI runs it
(``.ci/run`` with a cleared environment), under ``nice -n 19`` beside a
whole sign-off run at normal priority and other layout runs, with a load
average of 14 to 28 on the 15 cores. Its times are therefore far longer
than on an idle machine, and they do not measure the schedule's length.
The run ended after 4,385 s with all 33 steps passed (``ci: 33 of 33
steps passed``). The steps and stages that had ended when this record was
first written are listed in the following table, in seconds from the start
of the run, and the rest below it.

=======================  =====  ======  ========  ==========================
Step or stage            Start  Length  Verdict   Trial of 818ba41
=======================  =====  ======  ========  ==========================
bank_place               1      68      built     part of flow_bank, 399
bank_views               69     414     built     part of flow_bank, 399
early_bank               69     305     PASS      187
flow_bank (rest)         483    37      PASS      (see above)
bench_victim_case        1      71      PASS      543
four_state               72     1       PASS      1
four_state_bad_case      73     2       PASS      1
bench_test_mode          75     1       PASS      not in the trial
bench_test_mode_case     76     3       PASS      not in the trial
mutant_proofs            79     102     PASS      not in the trial
mutant_proofs_bad_case   181    10      PASS      not in the trial
function_bank            1      545     PASS      283
scan_shift_bank          483    90      PASS      150
scan_shift_bank_cases    573    180     PASS      282
top_place                483    226     built     part of flow_top, 1,187
top_clock                709    2,323   built     part of flow_top, 1,187
top_final                3,032  443     built     part of flow_top, 1,187
=======================  =====  ======  ========  ==========================

The remaining steps ended as in the following lines of the run's log.

.. code-block:: text

   ci: function_top           from   546 s for  3207 s
   ci: early_top              from   754 s for  3098 s
   ci: scan_shift_top_cases   from  3475 s for   546 s
   ci: scan_shift_top         from  3779 s for   404 s
   ci: handoff                from  3931 s for   199 s
   ci: handoff_check          from  4130 s for   133 s
   ci: equivalence            from  4183 s for    73 s
   ci: equivalence_bad_case   from  4256 s for   110 s
   ci: handoff_check_cases    from  4263 s for   122 s
   ci: run took 4385 s
   ci: 33 of 33 steps passed

The top's clock stage took 2,323 s against about 132 s in the trial: at
the lowest priority it waited for the cores that the sign-off run and the
other layout runs held. No step failed up to this point.

The routed layouts of this run were compared byte for byte with the final
layouts built from the same scripts by the plain flow targets, the bank's
with ``build/s8_bank`` and the top's with ``build/s9_top``. The comparison is listed in the
following table.

=========================================  ==========================================
File                                       Result
=========================================  ==========================================
bank ``final.def``, ``final.v``            identical
bank LEF and three Liberty views           identical
bank ``final.gds``                         same 7,533,227 records; only the dates of
                                           the library and of its 256 cells differ
every bank stage stamp                     same input hashes
top ``final.def``, ``final.v``             identical
every top stage stamp                      same input hashes
=========================================  ==========================================

The layout results therefore do not change with the schedule, for this
pair of runs.

4. Not Checked
==============

- The length of the schedule on an idle machine was not measured. From the
  trial's stage times the longest chain is the bank to its views (about
  381 s), the top to its ECO (1,132 s) and the top's scan shift (488 s),
  about 2,000 s in all, before the hand-off views and their check, which
  the trial did not have. This is an estimate, not a run.
- The run's 4,385 s were taken at the lowest priority on a loaded machine
  and are not the schedule's length.
- The threads pinned at each moment were not measured. A sample of the
  run's running threads every 10 s was taken; it counts threads that were
  running, not those that were pinned.
- The check lane runs the four-state check, the test mode bench and the
  scan shift builds on 3 threads in place of 4, and the hand-off views on
  3. Their verdicts are not expected to depend on the count, and were not
  compared between the two counts.
- Whether the router's result depends on its thread count was not tested.
  The routing stages keep 8 threads.
- The peak memory of the run was not recorded.
