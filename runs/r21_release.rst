Runs 21 and 22: release 1.3, second cut
========================================

Run 21 built a clean checkout of commit 825a780, which splits the top's reset leaves in the east column and adds the crosstalk check (r20 record), with ``make signoff SIGNOFF_FLAGS=--record`` (10 cores, 15 cores on the machine) and renewed the figure record (commit 25988f2). Its top is the layout of run 20's trial, file for file, and its partition that of run 19. Run 22 is the release build: a clean checkout of commit 25988f2, whose build inputs are the same, built with ``make signoff`` (8 cores, 49 minutes, the first 25 of them beside run 21's own checks), which compares every figure with the record. ``signoff run --release`` of both levels and ``make handoff check-handoff-sdc`` then ran in the same tree. After the tree was moved on to the release commit f961293, whose changes since are documents only, ``signoff run --release`` passed again at both levels.

CI (``.ci/run`` with an empty HOME, on a clean clone of commit f961293) passed: "ci: 17 passed, 0 failed", about 8 minutes, beside the second ``--release`` runs.

::

  make signoff --record (825a780, run 21):
  SIGNOFF PASS gsd_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS gsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

  make signoff (25988f2, run 22):
  SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

  signoff run --release (25988f2, and again on the release commit):
  SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at both levels in run 22, the lock check passed, and nothing is open or pending. Every own check of ``make signoff`` passed in both runs and each failing case was rejected. Every figure of run 22 equals run 21's, apart from run times.

::

  reset_crosstalk: fast 1393 nets, worst net7917 0.462 V against 0.594 V (sg13g2_sdfrbpq_1/RESET_B/1), ratio 0.78
  reset_crosstalk: slow 1393 nets, worst tie_322_net 0.420 V against 0.488 V (sg13g2_sdfrbpq_1/RESET_B/1), ratio 0.86
  reset_crosstalk: PASS, 0 of 2786 readings at or over the margin
  crosstalk_doubled: rejected, reset_crosstalk: FAIL, 3 of 2786 readings at or over the margin
  margins_self_test: rejected, receiver_margins: error: self-test shallow curve: slope stays below 1 over 0.000..1.200 V
  noise_estimate: gsd_partition 0 nets flagged
  noise_estimate: gsd_top 5 nets flagged, 4 listed by name, worst tree_78_net 0.94 of the supply
  summary  gsd_top  117 trees over 8 sinks with 741 cells against a minimum of 591, largest depth 6 on 4 depth-rule trees
  flat_timing func slow_1p08V_125C: setup 1.738 ns, hold 0.202 ns (across partition edges 1.825 and 0.299), 26806 endpoints: PASS
  flat_timing func fast_1p32V_m40C: setup 3.942 ns, hold 0.046 ns (across partition edges 3.942 and 0.088), 26806 endpoints: PASS
  hold_buffers gsd_top: 1.78% hold cells: PASS
  gsd_top 10_final setup: flow WNS +1.738 ns, sign-off +1.738 ns, difference -0.000 ns; over sign-off's 200 worst endpoints largest +0.011 ns
  pass  gsd_top: 20 setup paths, worst output slew 0.888 ns at _04317_/X (sg13g2_and2_1), limit 1.0 ns
  pass  wire rule: 0 of 7084 signal nets have a load over 1500 um from their driver, longest tree tree_538_net 1291 um, tie tie_397_net 63 um, repair net7673 1381 um
  atpg check: block: test coverage 96.88% meets 95%, 173907 faults, 0 aborted, 0 not detected, passed
  pattern sim: gsd_top, build/atpg/gsd_top/patterns.txt: 1558 patterns, 12582671 bits compared, 0 mismatches in 8 runs

The core reset's tree at the top now has 88 cells against a minimum of 72, with six in series on its east branch, where release 1.3's first cut had 83 and five. Its east branch crosses through the mid channel's window as before and reaches the five leaves over a buffer at the column and two repeaters.

=====================================  =================  =================  =================
figure                                 gsd_partition      gsd_top, first     gsd_top, run 22
                                                          cut (run 19)
=====================================  =================  =================  =================
setup slack, func, slow                +2.067 ns          +1.985 ns          +1.738 ns
hold slack, fast                       +0.090 ns          +0.051 ns          +0.052 ns
cell area                              172,477 um2        188,402 um2        188,689 um2
total power                            1.810 mW           11.553 mW          11.645 mW
leakage                                5.688 uW           2.994 uW           3.012 uW
hold cells                             3.44%              1.95%              1.78%
static IR drop, worst rail             0.067%             0.108%             0.081%
port skew                              0.090 ns           0.104 ns           0.161 ns
noise estimate, flagged nets           0                  6                  5
crosstalk, worst ratio (fast, slow)    0.73, 0.63         1.04, 0.84         0.78, 0.86
=====================================  =================  =================  =================

The partition is unchanged. The top's setup slack fell by 0.25 ns and its leakage rose by 18 nW: the split moved cells in the east column, and the clock tree and repair that follow came out differently, as they do between builds of the top (README, open points). The slack stays above release 1.0's floor of +1.203 ns and the derived margin of 1.26 ns, and cell area and total power stay under release 1.0's. Leakage was already over release 1.0's figure in the first cut and stays a listed miss. The area stays over release 1.2's, for the reason in the run 17 record.
