Run 11: release 1.1
===================

Run 11 is the release build. A clean checkout of commit 8ca177d, beside the locked limits, was built with ``make signoff`` (sign-off without ``--record``, 12 cores, 19 minutes), which compares every figure with the record that run 10 renewed. The checkout was then moved on to commit b5bdda3, whose changes since are documents only, and ``signoff run --release`` of both levels (side by side, 7 cores each) and ``make handoff check-handoff-sdc`` ran in the same tree.

::

  make signoff (8ca177d):
  SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

  signoff run --release (b5bdda3):
  SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at both levels (19 and 20 figures), the lock check passed, and nothing is open or pending. Every own check of ``make signoff`` passed and each failing case was rejected. Every figure equals run 10's, since the flow gives the same layouts from the same inputs.

::

  flat_timing func slow_1p08V_125C: setup 1.241 ns, hold 0.263 ns (across partition edges 1.881 and 0.753), 26874 endpoints, 0 unconstrained, 0 unannotated drivers: PASS
  flat_timing func fast_1p32V_m40C: setup 4.078 ns, hold 0.062 ns (across partition edges 4.086 and 0.253), 26874 endpoints, 0 unconstrained, 0 unannotated drivers: PASS
  hold_buffers gsd_partition: 8.41% hold cells, 2.10% memory input delay cells: PASS
  hold_buffers gsd_top: 4.51% hold cells: PASS
  scan_enable_timing gsd_top slow_1p08V_125C: setup 18.341 ns, hold 0.950 ns, 8446 of 8446 SCE pins timed from scan_en: PASS
  scan_enable_timing gsd_top fast_1p32V_m40C: setup 20.616 ns, hold 0.448 ns, 8446 of 8446 SCE pins timed from scan_en: PASS
  buffer_trees: PASS (both levels)

Hand-off
--------

``make handoff`` wrote 24 files (GDS, LEF, Liberty at three corners, netlists, SPEF at three corners and the four SDC files of both levels, and the set-up script), listed with size and SHA-256 in ``build/handoff/MANIFEST.rst``. The own check of the hand-off constraints read each file alone with the hand-off views of its level. Since sign-off and the hand-off now read the same Liberty, the slack agrees within 0.001 ns:

::

  handoff_sdc gsd_partition_func slow_1p08V_125C: setup 1.964 ns, sign-off 1.964 ns (-0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_partition_func fast_1p32V_m40C: hold 0.090 ns, sign-off 0.090 ns (-0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_func slow_1p08V_125C: setup 1.241 ns, sign-off 1.241 ns (-0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_func fast_1p32V_m40C: hold 0.064 ns, sign-off 0.063 ns (+0.000), read messages 0, unconstrained 0: PASS

The shift-mode files agree the same way (+12.936 and +15.248 ns setup).

Not done
--------

The targets missed in run 10 stand: the top's cell area and the leakage and total power of both levels lie above release 1.0's under the same Liberty. The run record of run 10 gives the causes. No noise analysis was run.
