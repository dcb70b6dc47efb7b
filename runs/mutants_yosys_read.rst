Mutant harness on the RTL as Yosys reads it
===========================================

The first ``signoff run signoff/icache_top.toml --only mutants`` failed before any mutant was drawn::

    error run: with no mutant on, run test=workload of icache_tb does not pass on the RTL as Yosys reads
    it: BENCH FAIL (8575 errors), after: ERROR test workload cycle 4123: cache did not drain within 4000
    cycles (96 fetches outstanding)

The bench passed on the RTL itself, also from random initial state. Each module was written as Yosys reads it
and simulated in place of its RTL, one module at a time. Only the miss unit failed, and a side-by-side
simulation of its two versions showed completed rows with the wrong bank. The RTL wrote the row fields
through a part-select with a variable base (``row_bank[4*alloc_row +: 4] <= ...``). Yosys turns that into a
shift by a negative amount, which Verilator does not simulate as Yosys means it, so no completed fill was
ever sent to its bank.

The fix writes the row fields through a decoded row select, which is the same logic. After it the harness's
runs without a mutant pass, and the check passed with 8 survivors (commit 08a9ca1), which better tests then
answered. No other left-hand part-select with a variable base remains in the RTL.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - All modules
     - Control logic
   * - 08a9ca1
     - top
     - passed, 4 survivors
     - passed, 4 survivors
   * - 28465be
     - top
     - 29 of 30
     - 19 of 20
   * - 2983676
     - bank
     - 30 of 30
     - 20 of 20
