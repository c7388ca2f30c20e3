==============================================
Run 24: Proofs and Traces of the Last Mutants
==============================================

After run 18 the mutants check left top mutants 90 and 100 and bank mutants
0, 12, 95 and 107 without a test or a proof. This run adds a formal proof for
bank mutant 107 and a trace check that runs the sign-off bench with a copy of
each mutant and compares the top's ports with the RTL's. The RTL, the layout
and the sign-off bench are unchanged, so the mutant draw and the survivor
lists of the mutants check are the same as before, and both levels were run
again to show that.

1. Proof for Bank Mutant 107
============================

Mutant 107 ties the data array read enable to 1 outside fills
(``rtl/wcb_merge.sv:138``, ``lookup_read`` stuck at 1 in
``fill_valid ? fill_read : lookup_read``). A miter of the merge unit against
its copy (``tests/cases/mutants/formal/merge.sby``) gives each copy read data
registers that load at a read and hold otherwise, as the arrays' outputs do,
and returns one free value when both copies read in the same cycle. From the
third edge on it requires equal outputs wherever the bank uses them: line
data with a line write, and the array write port under its enable and masks.
The miter takes three links between the tracker's lookup outputs as inputs,
and ``tracker_links.sby`` proves them for the tracker in any state. Pipeline
invariants over both copies make the outputs provable by induction over two
cycles, so every bank output is the same in every cycle.

The merge proof ran in ``make mutant-proofs-slow`` in 11 min 39 s on a
loaded machine (7 min 47 s in an earlier trial), nearly all of it in the
last induction step. It stays out of CI for that reason. An earlier form of
the miter with the output assertions alone was proved by PDR in 15 min 21 s.
``tracker_links`` runs in ``make mutant-proofs`` with the other proofs, which
took 32 s in all. ``make mutant-proofs-bad-case`` now also runs the links on
a tracker whose read way is the free way, and the merge miter, as an 8-step
bounded check from reset, on a merge unit that never issues its lookup read.
Both end in a counterexample, the second at step 2.

.. code-block:: text

   bank_107: proved
   SBY 21:32:56 [.../bank_107] summary: successful proof by k-induction.
   tracker_read_way: counterexample as expected
   merge_read_lost: counterexample as expected

The mutant does break a rule of the *Sablefish-WCB Specification*, section
4.4: "A read and a write to one address are not issued in the same cycle."
A line that the final stage writes is read at the same edge, and with the
merge unit's own assertion (``never_read_written_line``) kept the workload
run fails on the simulator. The mutants check reads the RTL without its
assertions, so it cannot see this, and its analysis did not set the mutant
aside either. The proof shows that the read data of such a read is never
used.

2. Port Traces
==============

``make mutant-traces`` runs the 12 bench runs of the sign-off on the
simulator with ``tb/wcb_tb_trace.sv`` bound in. The trace holds every change
of the top's outputs with its ``clk`` cycle and every controller request and
L2 response with its fields. The runs are made once on the RTL and once with
a copy of each mutant in place of its unit (``tests/cases/mutants/``). A copy
replaces the unit in all four banks, which covers the bank check's draw in
``u_bank1`` and the top's in ``u_bank2``. Top mutant 90 and the RTL also run
from three random design states. Every trace must equal the RTL's. The same
file binds a check into every bank that fails a data array write changing a
bit outside its mask in a word that holds a valid nibble, once the bank has
seen its reset. The target took 4 min 34 s on one thread, and every trace
was equal.

.. code-block:: text

   masked writes: 41892 checked, 60092 words without a valid nibble differ outside the mask
   bank_0: port traces of 12 runs equal to the RTL's
   bank_12: port traces of 12 runs equal to the RTL's
   bank_107: port traces of 12 runs equal to the RTL's
   top_90: port traces of 12 runs from 3 random states equal to the RTL's

``make mutant-traces-case`` must see top mutant 100 change the trace, a
merge unit that inverts its write data outside the mask fail the masked
write check, and mutant 107 with the assertion kept fail the workload run.
It took 19 s.

.. code-block:: text

   mutant-traces-case: top_100 differs in 8 of 12 runs, as expected
   ERROR: tb/wcb_tb_trace.sv:90: masked write of wcb_tb.dut.u_bank0.u_masked_write: word 0 at 0 differs outside the mask (ffffffffffffffff) with valid nibbles ffff
   ERROR: tests/cases/mutants/bank_107_checked/wcb_merge.sv:770: [ProcAssertFail] concurrent assertion failed

Both targets are CI steps of the check lane, after the mutant proofs. With
the lane's three threads the two took 5 min 4 s together and gave the same
traces.

3. Outcome of Each Mutant
=========================

The outcome of each survivor is listed in the following table.

=======  ====  ===================================  =========================================
Level    No.   Change                               Outcome
=======  ====  ===================================  =========================================
top      90    ``buffer_valid`` not reset           Open, not proved. Port traces equal in 12
                                                    runs from each of 3 random states
top      100   ``up_credits != 0`` stuck at 1 in    Open. Changes the ports only in what the
               ``own_idle``                         specification leaves free (below)
bank     0     bit 40 of ``u_data3``'s write mask   Open, not proved. Port traces equal in 12
               stuck at 1                           runs, masked write check holds (below)
bank     12    first synchronizer stage stuck at 1  Open. Port traces equal in 12 runs; the
                                                    second stage is a metastability margin
bank     95    pseudo-LRU bits not reset            Open, as in run 18. Port traces equal in
                                                    5 runs from each of 3 random states
bank     107   data array read enable stuck at 1    Proved to change no bank output
                                                    (section 1)
=======  ====  ===================================  =========================================

Mutant 0 sets bit 40 of ``u_data3``'s write mask, which is line bit 232
(nibble 58) of the array write. A word's write mask is all ones or all
zeros, and the *Sablefish-WCB Specification*, section 4.4, states: "Nibbles
that are not valid are merged as zero, and a newly allocated line's old
data and mask are taken as zero. The decoder's verdict counts only for
words with at least one valid nibble." A word that no store or fill writes
therefore carries its own valid nibbles back unchanged, and the extra bit
can change only a word without a valid nibble, which is written whole
before any of its nibbles becomes valid. The masked write check found
exactly that over the 48 runs of the RTL. The bench does write around the
byte: a monitor of bit 232 in bank 1, not kept, counted 124 array writes of
a line whose nibble 58 was valid while word 3 was not written. This is a
simulation result with an argument, not a proof.

Mutant 12 releases the bank's reset one edge after ``rst_n`` rises instead
of two. The *Sablefish-WCB Specification*, section 3.3, asks for two-stage
synchronizers, and the 32-cycle minimum reset of the *Sablefish-WCB
Interface Specification*, section 9.2, covers the two stages. The release
seen at the ports is that of ``l2_req_ready`` ("by the eighth rising
``clk`` edge after ``rst_n`` rises (normally at the third edge)", section
9.3), which the spine's own synchronizer sets. In the extra cycle the spine
and the other banks are still in reset, so the bank sees no valid input. A
trace of the bank ports, bound in for one run set and not kept, showed only
``rq_out_op`` of an idle ``rq_out`` differing, for one cycle after each
release, apart from unreset fields that were still unknown in the RTL's
run. The lost stage shortens the time that a metastable first flop has to
settle, which RTL simulation cannot show.

Mutant 100 lets a deferred line write pass start while the bank holds no up
credit. The line is then sent only if a credit has returned by the final
stage, because ``line_write_slot`` still needs one, and otherwise the pass
ends and the line is passed again later. Controller requests therefore
move, and in 4 of the 12 runs the set of requests differs too (1,678
against 1,676 in ``order``, 6,144 against 6,146 in ``set_conflict``). The
*Sablefish-WCB Interface Specification*, section 6, leaves this free: "Line
writes, fill reads, load reads and atomics of different lines can be
presented in any order" (case 6) and "Which line is evicted is free, and
the memory image is the same" (case 7). Every run passes the reference
model. No stated figure covers a bank without up credits, so no test from
the specification can catch it.

Mutant 90 changes the design only at the first edges of a reset, where
``buffer_valid`` can start one write of a tag array entry, so it was run
from three random states, in which that write happens. A count of tag array
writes at reset edges, in a monitor that was not kept, gave 4 or 5 for the
mutant against 2 or 3 for the RTL in each ``reset_core`` run, and the
traces were still equal. Run 18's tag miter still ends in a
counterexample, and a proof would need the tag arrays and the tracker's
valid bits together. Mutant 95 was run by the same target with
``MUTANT_TRACE_JOBS`` empty, ``MUTANT_TRACE_RANDOM`` set to its tag copy
and ``MUTANT_TRACE_RUNS`` set to ``workload``, ``reset_core``,
``reset_min``, ``deadlock`` and ``set_conflict``, and its traces were equal
too.

4. Mutants Check Again
======================

The mutants check of both levels was run by the sign-off command with
``--only mutants -j 2`` on the bench of commit 36d2545, which the new
targets do not change. Both passed. The figures before and after are listed
in the following table, the earlier ones from run 18.

=====  =====================  ==========================  ==========================
Level  Figure                 Run 18                      This run
=====  =====================  ==========================  ==========================
top    mutants, all draw      29 of 30, survivor 23       29 of 30, survivor 23
top    mutants, control       17 of 20, survivors 90,     17 of 20, survivors 90,
                              100, 101                    100, 101
bank   mutants, all draw      28 of 30, survivors 0, 12   28 of 30, survivors 0, 12
bank   mutants, control       18 of 20, survivors 95,     18 of 20, survivors 95,
                              107                         107
top    check time             1069 s                      1348 s at -j 2
bank   check time             --                          380 s at -j 2
=====  =====================  ==========================  ==========================

Bank mutant 17 was caught again by the deadlock run. The check's own proofs
cut out instances and arrays, so mutants 23, 101 and 107 stay survivors in
its count although they are proved. The last lines of the bank run are given
below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 380 s
           note: survivor 0 (all): rtl/wcb_sram_1r1w.sv:17: u_merge.g_line.final_written[3] stuck at 1 at pin wmask_in of u_data3.u_array
           note: survivor 12 (all): rtl/wcb_sync.sv:18: u_sync_reset.sync_stage1 stuck at 1
           note: survivor 95 (control): rtl/wcb_tag.sv:125: u_reset_mux.reset_n stuck at 1 in 'lru[set] <= '0', in the logic of u_tag.lru
           note: survivor 107 (control): rtl/wcb_merge.sv:138: u_merge.lookup_read stuck at 1 in 'fill_valid ? fill_read : lookup_read', in the logic of u_merge.array_read_enable

5. Not Run
==========

* ``make ci`` as a whole. The new and changed targets (``mutant-proofs``,
  ``mutant-proofs-slow``, ``mutant-proofs-bad-case``, ``mutant-traces``,
  ``mutant-traces-case``) were run one by one.
* A proof for mutants 0, 12, 90, 95 and 100. No bench case was added,
  because none of them changes a port in a way that the specification
  forbids.
* The trace check on Verilator. The traces run on the simulator only, and
  the sign-off bench itself is unchanged.
