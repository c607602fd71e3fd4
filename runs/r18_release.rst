Runs 18 and 19: release 1.3
============================

Run 18 built a clean checkout of commit 6251b78 beside the locked limits with ``make signoff SIGNOFF_FLAGS=--record`` (10 cores, 15 cores on the machine) and renewed the figure record (commit 2514c7e). Its build inputs are those of commit 02b2da5, whose build in run 17 gave the same figures. Run 19 is the release build: a clean checkout of commit 2514c7e, whose build inputs are the same, built with ``make signoff`` (sign-off without ``--record``, 8 cores, 58 minutes, the first 20 of them beside run 18's own checks), which compares every figure with the record. ``signoff run --release`` of both levels and ``make handoff check-handoff-sdc`` then ran in the same tree. After the tree was moved on to the release commit 02ade21, whose changes since are documents only, ``signoff run --release`` passed again at both levels.

::

  make signoff --record (6251b78, run 18):
  SIGNOFF PASS gsd_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS gsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

  make signoff (2514c7e, run 19):
  SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

  signoff run --release (2514c7e, and again on the release commit):
  SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at both levels in run 19, the lock check passed, and nothing is open or pending. Every own check of ``make signoff`` passed and each failing case was rejected. Every sign-off figure of run 19 equals run 18's, since the flow gives the same layouts from the same inputs.

::

  flat_timing func slow_1p08V_125C: setup 1.972 ns, hold 0.209 ns (across partition edges 1.972 and 0.391), 26806 endpoints, 0 unconstrained, 0 unannotated drivers: PASS
  flat_timing func fast_1p32V_m40C: setup 4.075 ns, hold 0.051 ns (across partition edges 4.075 and 0.109), 26806 endpoints, 0 unconstrained, 0 unannotated drivers: PASS
  hold_buffers gsd_partition: 3.44% hold cells, 1.99% memory input delay cells: PASS
  hold_buffers gsd_top: 1.95% hold cells: PASS
  pass  chain balance clk: longest 926 of 9 chains, even share 925.4 of 8329 flops, bound 944.0, shortest 921
  scan_enable_timing gsd_top slow_1p08V_125C: setup 19.517 ns, hold 0.883 ns, 8446 of 8446 SCE pins timed from scan_en: PASS
  scan_enable_timing gsd_top fast_1p32V_m40C: setup 21.106 ns, hold 0.441 ns, 8446 of 8446 SCE pins timed from scan_en: PASS
  pass  gsd_partition 10_final: within 0.1 ns (setup WNS), 0.15 ns (worst endpoints) and 0.03 ns (hold WNS) of sign-off
  pass  gsd_top 10_final: within 0.1 ns (setup WNS), 0.15 ns (worst endpoints) and 0.03 ns (hold WNS) of sign-off
  pass  gsd_partition: 10 setup paths, worst output slew 0.480 ns at input8156/X (sg13g2_dlygate4sd3_1), limit 1.0 ns
  pass  gsd_top: 20 setup paths, worst output slew 0.891 ns at _04334_/X (sg13g2_and2_1), limit 1.0 ns
  pass  wire rule: 0 of 6588 signal nets have a load over 1000 um from their driver (partition), longest 959 um
  pass  wire rule: 0 of 7156 signal nets have a load over 1500 um from their driver (top), longest 1371 um
  noise_estimate: gsd_partition 0 nets flagged
  noise_estimate: gsd_top 6 nets flagged, 5 listed by name, worst tree_75_net 1.00 of the supply
  summary  gsd_top  117 trees over 8 sinks with 727 cells against a minimum of 591, largest depth 6 on 4 depth-rule trees
  memory_test: PASS, 20 memories of 1024 words, March C- on two backgrounds (108 s)
  reset test: gsd_partition passed in test and functional mode
  reset test: gsd_top passed in test and functional mode

The noise estimate is a listed miss (run 17 record, README); its target is not part of any check that fails the build.

=====================================  =================  =================
figure                                 gsd_partition      gsd_top
=====================================  =================  =================
setup slack, func, slow                +2.067 ns          +1.985 ns
hold slack, fast                       +0.090 ns          +0.051 ns
cell area                              172,477 um2        188,402 um2
total power                            1.810 mW           11.553 mW
leakage                                5.688 uW           2.994 uW
static IR drop, worst rail             0.067%             0.108%
port skew                              0.090 ns           0.104 ns
=====================================  =================  =================

Test
----

::

  atpg check: gsd_partition: test coverage 96.84% meets 95%, 35482 faults, 0 aborted, 0 not detected, passed
  atpg check: top logic: test coverage 97.17% meets 95%, 32897 faults, 0 aborted, 0 not detected, passed
  atpg check: partitions: test coverage 96.82% meets 95%, 140882 faults, 0 aborted, 0 not detected, passed
  atpg check: block: test coverage 96.88% meets 95%, 173779 faults, 0 aborted, 0 not detected, passed
  pattern sim: gsd_partition, build/atpg/gsd_partition/patterns.txt: 293 patterns, 488040 bits compared, 0 mismatches in 4 runs
  pattern sim: gsd_top, build/atpg/gsd_top/patterns.txt: 1558 patterns, 12582671 bits compared, 0 mismatches in 8 runs; 695 s
  fault sample: gsd_partition: 40 of 40 DT and 10 of 10 DI faults detected (4 through unknown values only),
    10 of 10 untestable faults without a mismatch in 10 runs of all patterns
  fault sample: gsd_top: 40 of 40 DT and 10 of 10 DI faults detected (6 through unknown values only),
    10 of 10 untestable faults without a mismatch in 2 runs of 203 patterns

The stuck-at figures by class are in the specification's Test section. The new netlists have 1,555 capture patterns at the top (1,565 in release 1.2) and 291 in the partition, and the coverage stays over the target at every level.

Hand-off
--------

``make handoff`` wrote 38 files (182,849,116 bytes), listed with size and SHA-256 in ``build/handoff/MANIFEST.rst``, the same set as release 1.2's. The own check of the hand-off constraints read each file alone with the hand-off views of its level:

::

  handoff_sdc gsd_partition_func slow_1p08V_125C: setup 2.067 ns, sign-off 2.067 ns (+0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_partition_func fast_1p32V_m40C: hold 0.091 ns, sign-off 0.091 ns (-0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_partition_shift slow_1p08V_125C: setup 12.950 ns, sign-off 12.950 ns (+0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_partition_shift fast_1p32V_m40C: hold 0.090 ns, sign-off 0.090 ns (+0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_func slow_1p08V_125C: setup 1.985 ns, sign-off 1.985 ns (-0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_func fast_1p32V_m40C: hold 0.051 ns, sign-off 0.051 ns (+0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_shift slow_1p08V_125C: setup 15.191 ns, sign-off 15.191 ns (+0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_shift fast_1p32V_m40C: hold 0.051 ns, sign-off 0.051 ns (+0.000), read messages 0, unconstrained 0: PASS

The top's shift-mode file gives scan_en a window from 1.037 ns (the fast corner's early clock latency) to 18.530 ns (16 ns and the slow corner's late latency of 2.530 ns) after the clk edge at the pin, against 1.188 and 18.821 ns in release 1.2; the integration notes carry it.

CI (``.ci/run`` with an empty HOME, on a clean clone of commit 02ade21) passed: "ci: 17 passed, 0 failed", 7.0 minutes, beside the second ``--release`` runs.
