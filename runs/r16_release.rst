Run 16: release 1.2
===================

Run 16 is the release build. A clean checkout of commit a5a11e9, beside the locked limits, was built with ``make signoff`` (sign-off without ``--record``, 12 cores, 47 minutes), which compares every figure with the record that run 15 renewed. ``signoff run --release`` of both levels (side by side, 7 cores each) and ``make handoff check-handoff-sdc`` then ran in the same tree. After the tree was moved on to the release commit 076d2f0, whose changes since are documents only, ``signoff run --release`` passed again at both levels.

::

  make signoff (a5a11e9):
  SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

  signoff run --release (a5a11e9, and again on the release commit):
  SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at both levels, the lock check passed, and nothing is open or pending. Every own check of ``make signoff`` passed and each failing case was rejected. Every sign-off figure equals run 15's, since the flow gives the same layouts from the same inputs.

::

  flat_timing func slow_1p08V_125C: setup 2.008 ns, hold 0.226 ns (across partition edges 2.154 and 0.503), 26847 endpoints, 0 unconstrained, 0 unannotated drivers: PASS
  flat_timing func fast_1p32V_m40C: setup 3.965 ns, hold 0.063 ns (across partition edges 3.965 and 0.145), 26847 endpoints, 0 unconstrained, 0 unannotated drivers: PASS
  hold_buffers gsd_partition: 4.35% hold cells, 1.96% memory input delay cells: PASS
  hold_buffers gsd_top: 5.21% hold cells: PASS
  pass  chain balance clk: longest 926 of 9 chains, even share 925.4 of 8329 flops, bound 944.0, shortest 921
  scan_enable_timing gsd_top slow_1p08V_125C: setup 18.334 ns, hold 0.590 ns, 8446 of 8446 SCE pins timed from scan_en: PASS
  scan_enable_timing gsd_top fast_1p32V_m40C: setup 20.581 ns, hold 0.210 ns, 8446 of 8446 SCE pins timed from scan_en: PASS
  memory_test: PASS, 20 memories of 1024 words, March C- on two backgrounds (79 s)
  reset test: gsd_partition passed in test and functional mode
  reset test: gsd_top passed in test and functional mode

=====================================  =================  =================
figure                                 gsd_partition      gsd_top
=====================================  =================  =================
setup slack, func, slow                +1.923 ns          +2.008 ns
hold slack, fast                       +0.081 ns          +0.066 ns
cell area                              169,374 um2        186,526 um2
total power                            1.852 mW           11.716 mW
leakage                                5.590 uW           2.882 uW
static IR drop, worst rail             0.036%             0.077%
=====================================  =================  =================

Test
----

::

  atpg check: gsd_partition: test coverage 96.86% meets 95%, 35440 faults, 0 aborted, 0 not detected, passed
  atpg check: top logic: test coverage 97.16% meets 95%, 32815 faults, 0 aborted, 0 not detected, passed
  atpg check: partitions: test coverage 96.84% meets 95%, 140736 faults, 0 aborted, 0 not detected, passed
  atpg check: block: test coverage 96.90% meets 95%, 173551 faults, 0 aborted, 0 not detected, passed
  pattern sim: gsd_partition: 293 patterns, 488040 bits compared, 0 mismatches in 4 runs
  pattern sim: gsd_top: 1568 patterns, 12663421 bits compared, 0 mismatches in 8 runs; 604 s
  fault sample: gsd_partition: 40 of 40 DT and 10 of 10 DI faults detected (5 through unknown values only),
    10 of 10 untestable faults without a mismatch in 10 runs of all patterns
  fault sample: gsd_top: 40 of 40 DT and 10 of 10 DI faults detected (7 through unknown values only),
    10 of 10 untestable faults without a mismatch in 2 runs of 203 patterns

The stuck-at figures by class are in the specification's Test section. The test generator took about 4 minutes at the top, and every run of it and of the grader gives the same patterns and classes from the same netlists.

The grader of this run credits the chain test with a scan-enable fault only where the net is stuck at the opposite of its shift value, and with every cell on a chain's path (run 15 record). The fault sample injected 60 faults of each level into copies of the final netlists: every detected fault made its pattern fail, and no untestable one made any pattern fail.

Hand-off
--------

``make handoff`` wrote 38 files, listed with size and SHA-256 in ``build/handoff/MANIFEST.rst``: the 24 views of release 1.1 and, new in the ``test`` folder, each level's scan DEF, test-mode settings, the test generator's bench model, capture patterns and responses, the tester patterns with their expected unloads, and the coverage report. The own check of the hand-off constraints read each file alone with the hand-off views of its level:

::

  handoff_sdc gsd_partition_func slow_1p08V_125C: setup 1.922 ns, sign-off 1.923 ns (-0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_partition_func fast_1p32V_m40C: hold 0.081 ns, sign-off 0.081 ns (+0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_func slow_1p08V_125C: setup 2.008 ns, sign-off 2.008 ns (-0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_func fast_1p32V_m40C: hold 0.066 ns, sign-off 0.066 ns (+0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_shift slow_1p08V_125C: setup 15.116 ns, sign-off 15.116 ns (+0.000), read messages 0, unconstrained 0: PASS

The top's shift-mode file gives scan_en a window from 1.188 ns (the fast corner's early clock latency) to 18.821 ns (16 ns and the slow corner's late latency of 2.821 ns) after the clk edge at the pin, against 1.091 and 18.676 ns in release 1.1; the integration notes carry it.

CI (``.ci/run`` with an empty HOME, on a clean clone of commit 076d2f0) passed: "ci: 16 passed, 0 failed", 5.7 minutes.
