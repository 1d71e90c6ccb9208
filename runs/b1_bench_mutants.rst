.. ----------------------------------------------------------------------------
.. b1_bench_mutants.rst  Bench, coverage and mutants after the new tests
.. ----------------------------------------------------------------------------

=============================================
Run b1: bench, coverage and mutants (edc6fea)
=============================================

Runs s4 and c1 left control mutant 94 (grf_wb.sv:232, a younger merge read
served ahead of an older write-back) and mutant 105 (grf_bank_arb.sv:182,
the bank clock enable in reset) alive, and lines 174 and 175 of
grf_alloc.sv (a release taken while the search is set up) unexecuted.
Commit 938469e added a reference-trial check of the oldest-first rule of
the specification, section 2.4, to the hazards test in every bank, and
releases zero to two edges after a search starts to the alloc test. The
function checks were then run alone at commit edc6fea::

   signoff run signoff/dawn_grf.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-b1

.. table:: Function figures before and after the new tests

   ======================== ======================= =======================
   Figure                   c1 (3191c2e)            b1 (edc6fea)
   ======================== ======================= =======================
   Lines covered            99.66%                  100.0%
   Branches covered         99.49%                  100.0%
   Mutants caught, all      30 of 30                30 of 30
   Mutants caught, control  18 of 20                19 of 20
   Operand latency          4 cycles                4 cycles
   Mixed workload           0.832 op/cycle          0.832 op/cycle
   ======================== ======================= =======================

Mutant 105 still survives::

   note: survivor 105 (control): rtl/grf_bank_arb.sv:182:
   g_collector[0].u_collector.core_reset_n inverted in '~core_reset_n',
   in the logic of u_bank_arb.bank_clock_enable

It changes only the clocks of the bank macros, which the bench cannot see
at the ports, and the bench never reaches inside the block because the
same runs are repeated on the netlists. The own check macro_clock_gate
(commit eefdce9) counts the macro clock edges against the chip enables
on the RTL and fails on a copy of grf_bank_arb.sv that carries the mutant
(tests/cases/macro_clock_gate_always_on.sv), with 3,112 errors in 800
cycles. The gate-level runs of the new tests were not made here.
