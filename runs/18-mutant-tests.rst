=========================================
Run 18: Tests for the Surviving Mutants
=========================================

The sign-off's mutants check left four survivors at the top (runs/15 and
runs/16) and five at the bank (runs/09). This run adds a test mode phase to
the bench, formal proofs for two of the survivors, and checks in CI that
make each of them fail once on a bad input. The RTL and the layout are
unchanged, so the mutant draw is the same as before. The mutants check of
both levels was then run again with the new bench.

1. Test Mode Bench Run
======================

The ``formats_regs`` run now ends in test mode, and the same phase runs
alone as ``+test=test_mode``. It checks what the specification states of
test mode from the ports. The register port front end must acknowledge a
read presented as ``reg_rst_n`` rises two ``reg_clk`` cycles sooner than in
functional operation (1 against 3 cycles in every seed tried), a read
presented as ``rst_n`` rises must be performed, traffic to every bank must
pass the reference model, and successive sensor codes must be exactly 64
``clk`` cycles apart, against 512 in functional operation. The controller
model drove random responses for three edges after ``rst_n`` rose, which a
design with its synchronizers bypassed takes as real responses, so it now
stops them as ``rst_n`` rises in test mode.

Note that ``l2_req_ready`` still waits for the core synchronizer in test
mode, because its gate takes the synchronizer's own output ahead of the
bypass. The release of the core reset is therefore checked through the
register port and by the assertions below, not through the L2 port.

Assertions bound into every bank and into the spine's reset block require
each bypassed reset (the bank's ``u_reset_mux`` output, and the spine's
core, register port and core-alive resets) to equal its pin at both clock
edges while ``test_mode`` is 1. The sign-off bench may not reach inside
the design, so they run in ``make bench-test-mode`` on the simulator, which
also requires all seven to have been checked. ``make bench-test-mode-case``
replaces ``wcb_reset_mux`` by a copy whose select is held on the
synchronizer, and must fail on the bank and core reset assertions. Both are
CI steps. The lines below are from the two targets.

.. code-block:: text

   392.571 ns: test mode: front end ack after 1 reg_clk cycles
   1337.704 ns: 3 sensor code steps in test mode, the first 64 clk cycles
   wcb_tb_reset_bypass: wcb_tb.dut.u_bank0.u_bank_reset_check checked in 1445 cycles of test mode
   ERROR: tb/wcb_tb_reset_bypass.sv:23: reset bypass of wcb_tb.dut.u_bank0.u_bank_reset_check.bypass_rise: reset 0 with its pin at 1 in test mode
   bench-test-mode-case: rejected as expected

2. Proofs
=========

A formal miter compares a unit with its mutated copy from reset
(``tests/cases/mutants/``, ``make mutant-proofs``). Both copies start from
any state and are held in reset at their first edges. Only a proof counts,
so a counterexample, an error or a time-out fails the target.

* The sensor interface with the clock mux's select inverter input tied to
  0 (top mutant 23) has every output equal to the RTL's for all inputs,
  ``test_mode`` included (PDR, 9 s). The inverted select only gates the
  divided clock, which is never high while ``clk`` is low.
* A k-induction proof on the bank, with free array read data, shows that
  ``touch`` and ``allocate`` are 0 in every cycle after an edge that saw
  the bank's reset, and that the reset is seen at two edges at least each
  time, given ``rst_n`` low for two edges (the specification asks for 32).
  Under these two facts the tag unit with ``touch_held`` not reset (top
  mutant 101) has every output equal to the RTL's (PDR, 18 s).

``make mutant-proofs-bad-case`` runs the same miters on a clock mux whose
test clock is lost and on the tag unit with its pseudo-LRU bits not reset,
and both must end in a counterexample. Both targets are CI steps.

3. Outcome of Each Mutant
=========================

The outcome of each survivor of the earlier runs is listed in the following
table.

=======  ====  ===================================  =========================================
Level    No.   Change                               Outcome
=======  ====  ===================================  =========================================
top      23    ``test_mode`` stuck at 0 at the      Proved to change no output of the sensor
               sensor clock mux's inverter          interface (section 2)
top      90    ``buffer_valid`` not reset           Open. The tag miter ends in a
                                                    counterexample at step 4: busy, write
                                                    enable and address differ in the cycle
                                                    after the first reset edge, which is one
                                                    tag array write during reset. That the
                                                    written entry is never read while valid
                                                    is not proved
top      100   ``up_credits != 0`` stuck at 1 in    Open. No test and no new run. Run 15
               ``own_idle``                         reasons that it only moves a line write
                                                    under controller back-pressure
top      101   ``touch_held`` not reset             Proved to change no output of the tag
                                                    unit (section 2)
bank     0     one bit of a data array write mask   Open, not worked in this run
               stuck at 1
bank     12    first synchronizer stage stuck at 1  Open, not worked in this run
bank     17    a victim candidate term stuck at 0   Caught in this run by the deadlock run's
                                                    held-line check (two fill reads of a held
                                                    line in bank 0). The bench is unchanged
                                                    there, so this is the same chance catch
                                                    as before
bank     95    pseudo-LRU bits not reset            Open. The tag miter ends in a
                                                    counterexample on ``lru_bits`` alone,
                                                    which feed only the victim order. The
                                                    specification leaves the choice free
                                                    (below), but no run was found in which
                                                    the ports differ
bank     107   data array read enable stuck at 1    Open, not worked in this run
=======  ====  ===================================  =========================================

For mutant 95 the *Sablefish-WCB Interface Specification*, section 6, case
7, states: "Which line is evicted is free, and the memory image is the
same." The bench was run on the simulator with the mutated tag unit and
with the RTL (``reset_core`` and ``reset_min``, seed 1), and the
controller request traces were identical, so this run shows no difference
at the ports at all.

4. Mutants Check Again
======================

The bench, coverage and mutants checks of both levels were run with the
bench of commit 0caacf1 (later commits change no bench or RTL file), by the
sign-off command with ``--only design,bench,coverage,mutants``. Every check passed. The figures before and
after are listed in the following table, the earlier ones from runs/15 (top)
and runs/09 (bank).

=====  ===========================  ==========================  ===========================
Level  Figure                       Before                      This run
=====  ===========================  ==========================  ===========================
top    mutants, all draw            29 of 30, survivor 23       29 of 30, survivor 23
top    mutants, control             17 of 20, survivors 90,     17 of 20, survivors 90,
                                    100, 101                    100, 101
bank   mutants, all draw            27 of 30, survivors 0,      28 of 30, survivors 0, 12
                                    12, 17
bank   mutants, control             18 of 20, survivors 95,     18 of 20, survivors 95, 107
                                    107
top    coverage, lines / branches   --                          1021 of 1021, 364 of 365
bank   coverage, lines / branches   490, 179 of 180             490 of 490, 179 of 180
both   bench runs                   12, all pass                12, all pass
=====  ===========================  ==========================  ===========================

The check's own proofs cut out instances and arrays, so mutants 23 and 101
stay survivors in its count although section 2 proves them. The test mode
phase catches none of the survivors, because 23 is equivalent and the rest
do not depend on ``test_mode``. The last lines of the top run are given
below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1069 s
           note: survivor 23 (all): rtl/wcb_clock_mux.sv:18: u_bank0.u_reset_mux.test_mode stuck at 0 at pin A of u_sensor_if.u_clock_mux.u_select_inv
           note: survivor 90 (control): rtl/wcb_tag.sv:52: u_bank2.u_reset_mux.reset_n stuck at 1 in 'buffer_valid <= 1'b0;', in the logic of u_bank2.u_tag.buffer_valid
           note: survivor 100 (control): rtl/wcb_bank_chain.sv:261: 'up_credits != '0' stuck at 1 in '(up_credits != '0) && !own_ready', in the logic of u_bank2.u_chain.own_idle
           note: survivor 101 (control): rtl/wcb_tag.sv:111: u_bank3.u_reset_mux.reset_n stuck at 1 in 'touch_held <= 1'b0;', in the logic of u_bank3.u_tag.touch_held

5. Not Run
==========

* The gatesim check, so the test mode phase has not run on the synthesized
  or final netlists.
* ``make ci`` as a whole. The new targets (``bench-test-mode``,
  ``bench-test-mode-case``, ``mutant-proofs``, ``mutant-proofs-bad-case``)
  were run one by one. ``bench-victim-case`` was not run after its file
  list was changed, and neither was the four-state check.
* A differential simulation for mutants 95 and 100, and any work on bank
  mutants 0, 12 and 107.
