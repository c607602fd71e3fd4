Run 9: release 1.0
==================

Run 9 is the release build. A clean checkout of commit 38cecb2 was built with ``make signoff`` (sign-off without ``--record``, 12 cores), which compares every figure with the record that commit 3d12840 renewed. The checkout was then moved on to commit e0a4fe8, whose only change is the wording of one line of the hand-off listing, and ``signoff run --release`` of both levels and ``make handoff check-handoff-sdc`` ran in the same tree. The checkout first stood in a folder without the locked limits beside it, so the lock check of ``make signoff`` was not applicable there. The release runs ran after the tree was moved beside them, and their lock check passed.

::

  make signoff (38cecb2), 22 minutes:
  SIGNOFF PASS gsd_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

  signoff run --release (e0a4fe8), 10 minutes each, side by side:
  SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at both levels in both runs (19 and 20 figures), and nothing is open or pending. Every own check of ``make signoff`` passed and each failing case was rejected. The same figures came from the working build before it, and the hand-off files of both builds are byte for byte equal apart from the date line of the SPEF files.

Changes since run 7
-------------------

The outline is a goal of both levels' limits, and sign-off's goals check now judges it. In shift mode scan_en is timed as a test input instead of being held at 1, so shift times scan_en to every SCE pin and the capture edge at 40 ns. This made test_mode's reset bypass a crossing in shift, which is listed with its reason. Both SRAM rows of the partition are centred on the core (run 8), which changed the partition's layout and therefore its timing views and the top's layout. The testbench judges the egress data and header pins at zero in every core reset after the first, and one more top mutant is caught. The floorplan check's wire-layer item is judged on the routed layouts only.

======================================  ========================  ========================
figure                                  run 7                     run 9
======================================  ========================  ========================
partition setup, func, slow             +1.704 ns                 +1.895 ns
partition hold, fast                    +0.080 ns                 +0.095 ns
top setup, func, slow                   +1.782 ns                 +1.255 ns
top hold, fast                          +0.105 ns                 +0.069 ns
flat setup slow, hold fast              +1.648 ns, +0.069 ns      +1.146 ns, +0.037 ns
partition shift setup, slow             +11.02 ns                 +12.18 ns
top shift setup, slow                   +12.94 ns                 +14.12 ns
scan_en setup, hold (partition)         not timed                 +12.131 ns, +0.300 ns
scan_en setup, hold (flat top)          not timed                 +16.730 ns, +0.315 ns
timed endpoints, partition and top      10,670 and 9,638          12,370 and 11,288
IR drop, partition and top              0.035% and 0.089%         0.035% and 0.106%
power, partition and top                2.16 mW and 13.21 mW      1.90 mW and 11.92 mW
placed cells, partition and top         8,339 and 8,940           8,247 and 8,639
cell area, partition and top            182,697 and 196,206 um2   181,344 and 191,227 um2
hold cells, partition and top           4.44% and 4.49%           4.24% and 2.31%
mutants caught, partition               86.7%, 85.0% control      86.7%, 85.0% control
mutants caught, top                     90.0%, 95.0% control      93.3%, 95.0% control
die area, partition and top             not judged                2,793,536 and 12,508,103 um2
======================================  ========================  ========================

The top's worst setup path is now a recovery path of the core reset from u_core_reset through 17 sg13g2_buf_8 in series to a bad-count register, and the top's worst hold path sits behind the new partition views. Both keep positive slack, and the layout's repair buffering is left as it is for this release (see the README).

Hand-off
--------

The own check of the hand-off constraints read each file in a fresh session with the hand-off Liberty, netlist and parasitics of its level:

::

  handoff_sdc gsd_partition_func slow_1p08V_125C: setup 1.851 ns, sign-off 1.895 ns (-0.044), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_partition_func fast_1p32V_m40C: hold 0.074 ns, sign-off 0.095 ns (-0.021), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_partition_shift slow_1p08V_125C: setup 12.111 ns, sign-off 12.176 ns (-0.065), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_partition_shift fast_1p32V_m40C: hold 0.074 ns, sign-off 0.095 ns (-0.021), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_func slow_1p08V_125C: setup 1.204 ns, sign-off 1.255 ns (-0.051), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_func fast_1p32V_m40C: hold 0.037 ns, sign-off 0.069 ns (-0.032), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_shift slow_1p08V_125C: setup 14.032 ns, sign-off 14.119 ns (-0.087), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_shift fast_1p32V_m40C: hold 0.037 ns, sign-off 0.069 ns (-0.032), read messages 0, unconstrained 0: PASS

The check reads the kit's standard-cell Liberty (revision 0.1.4), and sign-off the flow's copy (revision 0.1.3), which accounts for the lower slack. The abstracts carry antenna areas on every signal pin (290 of gsd_partition, 586 of gsd_top), and the hand-off netlists hold only approved cells, the SRAM and, at the top, gsd_partition (8,252 and 8,643 instances). ``make handoff`` wrote these 24 files (126,800,206 bytes), listed in full with their checksums in ``build/handoff/MANIFEST.rst``:

=======================================  ==========  ==================  ======================================================================================
file                                     bytes       SHA-256 (first 16)  made by
=======================================  ==========  ==================  ======================================================================================
gds/gsd_partition.gds                    17,104,934  581ffd9d5abff435    make gds-partition
gds/gsd_top.gds                          34,279,370  e6072434d51d1482    make gds-top
lef/gsd_partition.lef                    127,437     17160eddf860ba3e    make views-partition
lef/gsd_top.lef                          213,972     3d2e4851932e4aa3    make views-top
lib/gsd_partition_fast.lib               1,039,035   2387b05dff9cc263    make views-partition
lib/gsd_partition_slow.lib               1,006,561   24c727c4fde3c60f    make views-partition
lib/gsd_partition_typ.lib                1,091,513   37c28fa633e1a78f    make views-partition
lib/gsd_top_fast.lib                     1,837,166   6d72b0c8b8e7e402    make views-top
lib/gsd_top_slow.lib                     1,803,515   4eb5340573aeb787    make views-top
lib/gsd_top_typ.lib                      1,826,816   6f5731dac62602f6    make views-top
netlist/gsd_partition.v                  1,105,905   06f98695c1b78fe6    make gds-partition (final stage)
netlist/gsd_top.v                        1,058,794   0cd6fe5645c4c395    make gds-top (final stage)
sdc/gsd_partition_func.sdc               14,283      05ba9700c42af5f0    make handoff-sdc
sdc/gsd_partition_shift.sdc              14,244      f257bb523ed55542    make handoff-sdc
sdc/gsd_top_func.sdc                     41,319      ad82f391bd8ae392    make handoff-sdc
sdc/gsd_top_shift.sdc                    41,280      31fb015a05c8bc90    make handoff-sdc
setup/make_kit.tcl                       5,298       44dd9c30382f3c73    flow/kit/make_kit.tcl as committed
setup/removed_cells.txt                  660         7afa777f8efd96af    flow/kit/removed_cells.txt as committed
spef/gsd_partition_fast_1p32V_m40C.spef  9,445,076   01077fdb151fc812    make handoff (scripts/extract_spef.tcl on the final DEF, then scripts/spef_corners.py)
spef/gsd_partition_slow_1p08V_125C.spef  9,445,076   c77919d80023607e    make handoff (scripts/extract_spef.tcl on the final DEF, then scripts/spef_corners.py)
spef/gsd_partition_typ_1p20V_25C.spef    9,445,068   b51b5865a78e6c60    make handoff (scripts/extract_spef.tcl on the final DEF, then scripts/spef_corners.py)
spef/gsd_top_fast_1p32V_m40C.spef        11,950,964  50298766282b188e    make handoff (scripts/extract_spef.tcl on the final DEF, then scripts/spef_corners.py)
spef/gsd_top_slow_1p08V_125C.spef        11,950,964  c5322c8544fc1862    make handoff (scripts/extract_spef.tcl on the final DEF, then scripts/spef_corners.py)
spef/gsd_top_typ_1p20V_25C.spef          11,950,956  3cce650caec46857    make handoff (scripts/extract_spef.tcl on the final DEF, then scripts/spef_corners.py)
=======================================  ==========  ==================  ======================================================================================

Not run: the kit's density rules, the stricter antenna deck, and any ATPG.
