===============================================
Run 17: Packed Arbiter Arrays and the rtl Check
===============================================

1. Cause
========

The sign-off's rtl check pairs the flops of the final netlist with the
registers of the RTL by name. Its RTL reader stores the arrays of 1-bit
elements ``queue_hop`` and ``queue_error`` (2 x 8) and ``empty_copy``
(2 x 10) of ``wcb_mc_arbiter`` as one word per side, with element 0 in the
word's top bit. Each of their flops therefore met its mirror element, and
every register that reads a queue entry or a slice copy through them failed
(runs/16, section 4). The top configuration listed ``u_mc_arbiter`` as
restructured, so its 10,629 registers were compared by simulation instead
of by proof.

2. Change
=========

The three arrays are declared as one packed vector per side, as in the
following lines. The index expressions stay as written, because
``queue_hop[s][e]`` now selects bit e of side s's vector, which holds
element e as before. No other statement of the RTL changed.

.. code-block:: systemverilog

   logic [QUEUE_DEPTH-1:0] queue_hop   [2];
   logic [QUEUE_DEPTH-1:0] queue_error [2];
   logic [SLICES-1:0]      empty_copy  [2];

The entry for ``u_mc_arbiter`` under ``[[retimed]]`` was then removed from
signoff/wcb_top.toml.

3. Equivalence with the frozen RTL
==================================

``make equiv-revision`` synthesizes the arbiter from the frozen text
(commit 523e5f2) and from the changed text, and proves each netlist against
the reference written from the other text (tools/README.rst, section 4).
Both netlists have 29,216 cells with 10,192 registers and are identical
byte for byte. Synthesis of the whole top is not: with the bank of the
three-pair grid, the frozen text gave 54,394 cells and the changed text
54,823 cells (the same 27,354 registers), so the top was laid out again
from the changed text (runs/22). Both proofs passed, and the bad case
(``make equiv-revision-bad-case``), in which one AND2 of the current
netlist becomes an OR2, failed as it must. The last lines of the two
targets were the following.

.. code-block:: text

   equiv: wcb_mc_arbiter at 523e5f2 against the current netlist exit 0 in 8 s
   equiv: wcb_mc_arbiter against the netlist of 523e5f2 exit 0 in 8 s
   equiv: wcb_mc_arbiter with one gate changed exit 1 in 89 s

The final top netlist of runs/16, which was synthesized from the frozen
RTL, was also proved equal to the changed RTL by ``make equiv-top -o
top-finish``, with the final top and bank build folders given as ``TOP``
and ``TOP_BANK_VIEWS``.

.. code-block:: text

   equiv: wcb_top exit 0 in 36 s

Like the project's other equivalence jobs, these proofs let the checker
pair the registers itself. A proof of the arbiter that pairs them one to
one by name ended without an answer, because 437 registers of the
reference carry generated names.

4. Bench, mutants and rtl check
===============================

The top's bench, coverage and mutants were run on the changed RTL. The rtl
check was run with ``--only rtl`` on the final layout of runs/16 with the
final bank, and without the configuration's entry for ``u_mc_arbiter``.
The results are listed in the following table.

===========  ========  ==================================================  ========
Check        Verdict   Items and figures                                   Time (s)
===========  ========  ==================================================  ========
bench        PASS      16 of 16, 86.4 GB/s and 8 cycles                    56
coverage     PASS      3 of 3, lines 1,021 of 1,021, branches 364 of 365   67
mutants      PASS      2 of 2, 29 of 30 (all) and 17 of 20 (control)       888
                       caught, survivors 23, 90, 100 and 101 as in
                       runs/16
rtl          PASS      6 of 6, 1,188 of 1,188 outputs and 27,751 of        398
                       27,751 registers proved, no module by simulation
===========  ========  ==================================================  ========

The changes were then applied on top of the test mode bench of runs/18
(commit 7aab6b6) and the function checks were run again. The bench passed
16 of 16 (71 s), coverage 3 of 3 (87 s) and mutants 2 of 2 with the same
counts and survivors (735 s), and ``make four-state`` (3,364 cycles, none
with unknown control outputs) and ``make bench-test-mode`` passed.

The following lines are taken from the rtl check's report.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 398 s
           note: compared only with scan_en = 0, test_mode = 0
   outputs    1188 of 1188 outputs proved equal to the RTL
   registers  27751 of 27751 registers' next states proved equal to the RTL
   clocks     27750 of 27750 registers' clocks and edges proved equal to the RTL

5. The four vector registers
============================

The failing run of runs/16, section 4, left ``mc_req_type``, ``mc_req_id``,
``skid_type`` and ``skid_id`` without bit pairs. Its list of unproved
points ends with these lines.

.. code-block:: text

   differs registers mc_req_id
   differs registers mc_req_type
   differs registers u_mc_arbiter.skid_id
   differs registers u_mc_arbiter.skid_type

The netlist names every bit of these registers, from
``u_mc_arbiter.mc_req_id[0]$_DFFE_PP_`` to ``[9]`` and from
``u_mc_arbiter.mc_req_type[0]$_DFFE_PP_`` to ``[3]``, as it does for the
address, mask and data registers beside them, which that run paired bit by
bit. The four names therefore come from the RTL side, and the two output
registers appear under the top's port names, without the ``u_mc_arbiter``
prefix. Beside the first reading of the RTL, that run holds a second one,
which optimises the design before it maps the memories. The passing run of
this record and the whole run of runs/16 hold only the first reading. The
failing run counted 27,727 registers, against 27,751 in this run on the same
netlist. The difference of 24 is what four whole vectors in place of their
28 bits give. The four vectors thus had no partner in the netlist, and the
outputs they drive (``mc_req_id[3:0]``, ``mc_req_id[9]`` and
``mc_req_type``) and the two event registers that read ``mc_req_type``
(``line_write_sent`` and ``poison_sent``) failed with them. Bits 8 to 4 of
the id are constant and were not among the failing outputs.

Whether the second reading is what makes these four whole vectors, and
why, was not found, because the run does not keep the design it read. With
the changed RTL the first reading proves every point, no second reading is
made, and the count of 27,751 holds all 28 bits.

6. Before and after
===================

The rtl check on the final layout of runs/16 gave the figures in the
following table. The netlist exported from the layout was identical in the
three runs.

=========  ==================  =======  ================  =====================  ========
RTL        Entry for arbiter   Verdict  Outputs           Registers              Time (s)
=========  ==================  =======  ================  =====================  ========
frozen     none (runs/16, 4)   FAIL     9 of 1,188 fail   1,274 of 27,727 fail   1,298
frozen     listed (runs/16)    PASS     1,188 of 1,188    27,786 of 27,786,      1,520
                                                          arbiter by simulation
packed     none (this run)     PASS     1,188 of 1,188    27,751 of 27,751       398
=========  ==================  =======  ================  =====================  ========

7. Not run
==========

The whole sign-off was not run on the changed RTL, and gatesim, equiv and
the other checks of the netlist were not repeated. No layout was built from
the changed RTL. The rtl check compared the changed RTL with the layout
synthesized from the frozen RTL, which section 3 proves equal. The lock
check was not run. The targets ``equiv-revision`` and
``equiv-revision-bad-case`` are not steps of ``make ci``.
