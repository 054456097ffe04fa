RTL, testbench, coverage and mutants
====================================

The top-level testbench was run on the RTL by ``signoff run
signoff/lds_top.toml --only lock,design,bench`` and, at each partition, through
the same bench with the partition as an instance. Coverage and mutants were
run at the top with ``--only coverage,mutants``.

Bench
-----

All eight runs pass at every level (basic, conflicts, gaps, permutes, ring,
resets, random, workload), in 0.7 s of simulation and about 45 s of the check
with compilation. The workload run gives the figures that the specification's
limits bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Bound
   * - ``bench_load_latency``
     - 9 cycles
     - at most 12
   * - ``bench_wave_issue_cycles``
     - 2.0 (1,024 waves back to back)
     - at most 2.0
   * - ``bench_permute_issue_cycles``
     - 4.0 (200 permutes back to back)
     - at most 4.0

Coverage and mutants
--------------------

Lines and branches are 100% covered (348 of 348 lines and 108 of 108 branches
on the first run, commit 4569dc4 with the bench of 51ec3d8). The first mutant
run caught 24 of 30 mutants over all modules, two short of the bar. The bench
then gained a run of every lane pair alone in one bank and a traffic segment
with ``test_mode`` high, and the second run (commit 51ec3d8) caught 26 of 30
and 17 of 20 in control logic, which passes (5 minutes at 6 threads).

The survivors of that run and why no test at the ports reaches them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no test catches it
   * - ``replays_hold_q[27]`` stuck at 0
     - bit 27 of a counter needs 2^27 replay passes
   * - SRAM clock gate test enable inverted
     - the clock then runs while the SRAM's enable stays low, which changes power only
   * - reset of one E2 control register in ``lds_lane_broadcast`` lost
     - the register loads every cycle and the pass logic drives it to zero while in reset
   * - ``read_pass & read_mask[lane]`` stuck at 1
     - an inactive lane's return is also zeroed by its mask bit in the return combine
   * - E1 load enable stuck at 1 (two mutants)
     - E0 holds the same beat as E1 while E1 iterates, so the extra loads change nothing
   * - reset window not extended after release
     - shows only for a core reset shorter than the partitions' reset depth, which the interface forbids (40 ns minimum)

These stay as known survivors. signoff notes that it did not try them for
equivalence, the design being too large for that analysis.
