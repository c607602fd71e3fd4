Run 13: release 1.1
===================

Run 13 is the release build. A clean checkout of commit 7b29a01, beside the locked limits, was built with ``make signoff`` (sign-off without ``--record``, 12 cores, 26 minutes), which compares every figure with the record that run 12 renewed. The checkout was then moved on to commit 302d989, whose changes since are documents only, and ``signoff run --release`` of both levels (side by side, 7 cores each) and ``make handoff check-handoff-sdc`` ran in the same tree.

::

  make signoff (7b29a01):
  SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

  signoff run --release (302d989):
  SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at both levels (19 and 20 figures), the lock check passed, and nothing is open or pending. Every own check of ``make signoff`` passed and each failing case was rejected, the memory clock lead case among them. Every figure and every own check's line equals run 12's, since the flow gives the same layouts from the same inputs.

::

  memory clock (clock tree stage, gsd_partition): latest memory clock pin 0.705 ns, median register 1.402 ns, lead 0.697 ns (at least 0.500)
  flat_timing func slow_1p08V_125C: setup 1.597 ns, hold 0.226 ns (across partition edges 2.014 and 0.528), 26850 endpoints, 0 unconstrained, 0 unannotated drivers: PASS
  flat_timing func fast_1p32V_m40C: setup 4.023 ns, hold 0.048 ns (across partition edges 4.023 and 0.123), 26850 endpoints, 0 unconstrained, 0 unannotated drivers: PASS
  hold_buffers gsd_partition: 4.35% hold cells, 1.96% memory input delay cells: PASS
  hold_buffers gsd_top: 2.88% hold cells: PASS
  scan_enable_timing gsd_top slow_1p08V_125C: setup 18.245 ns, hold 0.634 ns, 8446 of 8446 SCE pins timed from scan_en: PASS
  scan_enable_timing gsd_top fast_1p32V_m40C: setup 20.546 ns, hold 0.293 ns, 8446 of 8446 SCE pins timed from scan_en: PASS
  buffer_trees: PASS (both levels)

=====================================  =================  =================
figure                                 gsd_partition      gsd_top
=====================================  =================  =================
setup slack, func, slow                +1.923 ns          +1.598 ns
hold slack, fast                       +0.081 ns          +0.048 ns
cell area                              169,374 um2        186,413 um2
total power                            1.852 mW           11.763 mW
leakage                                5.590 uW           2.907 uW
static IR drop, worst rail             0.036%             0.087%
=====================================  =================  =================

Hand-off
--------

``make handoff`` wrote 24 files (GDS, LEF, Liberty at three corners, netlists, SPEF at three corners and the four SDC files of both levels, and the set-up script), listed with size and SHA-256 in ``build/handoff/MANIFEST.rst``. Each timing view was written in a session of its own corner. The own check of the hand-off constraints read each file alone with the hand-off views of its level, and its slack agrees with sign-off's within 0.001 ns:

::

  handoff_sdc gsd_partition_func slow_1p08V_125C: setup 1.922 ns, sign-off 1.923 ns (-0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_partition_func fast_1p32V_m40C: hold 0.081 ns, sign-off 0.081 ns (+0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_func slow_1p08V_125C: setup 1.598 ns, sign-off 1.598 ns (+0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_func fast_1p32V_m40C: hold 0.048 ns, sign-off 0.048 ns (-0.000), read messages 0, unconstrained 0: PASS

The shift-mode files agree the same way (+12.893 and +15.333 ns setup). The top's shift-mode file gives scan_en a window from 1.091 ns (the fast corner's early clock latency) to 18.676 ns (16 ns and the slow corner's late latency of 2.676 ns) after the clk edge at the pin; the integration notes carry it.

CI (``.ci/run`` with an empty HOME, on a clean clone of commit 302d989) passed: "ci: 13 passed, 0 failed", 4.0 minutes.

Antennas
--------

The stricter antenna deck of the sign-off notes, the kit's antenna deck with the diode credit taken out where a diode joins a net only through a higher metal, was run by hand with KLayout on run 13's GDS of both levels: no marker in gsd_partition (3 minutes) or gsd_top (6 minutes). On a copy of the top's GDS with its 1,087 diodes (sg13g2_antennanp) taken out, the same run marks 106 nets on Metal3 to TopMetal2 (428 markers), so the deck sees the nets that the diodes cure. Run 4 had been the last run of this deck.

Not done
--------

The layout's own noise estimate, at detailed placement and after, flags up to 23 reset-tree nets in the partition and 27 at the top that switching neighbours could pulse (run 10: 23 and 28). Run again on the routed layouts, after extraction with the kit's rules, in a trial of the slew and load repair that was then taken back, it flags none in the partition and 10 nets at the top, the worst (tree_65_net, a leaf net of the core reset tree behind an sg13g2_inv_16, with up to 0.77 ns of slew at its pins at slow in sign-off) by 0.95 of the supply. A try after run 13 gave the top's reset-tree nets over 2 mm (four of the core reset's leaf and branch nets, 3.3 to 4.3 mm, and one more) double width and triple spacing in place of double spacing: the estimate on the routed top still flagged 11 nets (the worst by 0.97 of the supply), the layout's other choices moved, and the top's setup slack fell to +1.252 ns, so it was not kept. The worst nets join registers of the east column, along 1.6 mm of it, and one register of the west column 2.4 mm away; only repeaters on them or a grouping that keeps the columns apart would shorten them, and neither was tried here. No other noise analysis was run, and sign-off has none. The weaknesses that run 12's record lists stand; the README's open points carry them.
