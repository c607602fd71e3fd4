Runs 28 and 29: release 1.4
===========================

Run 27 (record r26_spares_eco) missed two targets: the partition's hold margin and the top's leakage with its spares. Runs 28 and 29 build release 1.4 again with the partition's hold repaired to 0.095 ns (specification, Margins). Run 28 built commit 4dad42e from a clean checkout with the targets of ``make signoff``; its sign-off passed at all four configurations, but its top ECO left the new register's D pin at +1.042 ns of setup slack, under release 1.0's floor, and the run was stopped before its own checks ended. Commit 15bacc7 changes the ECO plan and the top's goal on nets rerouted, and run 29 built it from a clean checkout with the targets of ``make signoff``, the two own-check sets on separate copies of the build, then ``signoff run --release`` at all four configurations and ``make handoff check-handoff-sdc LAYOUT_SET=eco``. Every figure below is run 29's unless it names run 28. The base layouts of runs 28 and 29 are the same, byte for byte in their final DEF files, since the base's inputs did not change between the two commits.

Sign-off of run 29, from the runs with the figure record renewed and then with ``--release``:

.. code-block:: text

   SIGNOFF PASS gsd_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gsd_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS gsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS gsd_top_eco: 31 passed; not applicable: rebuilt, faults, record
   figures (gsd_partition_eco): power_mw=1.7675 setup_slack_ns=1.964 hold_slack_ns=0.094054 cell_area_um2=1.7309e+05
   figures (gsd_top_eco): power_mw=11.791 setup_slack_ns=1.6469 hold_slack_ns=0.050253 cell_area_um2=1.8929e+05
   SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)
   SIGNOFF PASS gsd_partition_eco: 31 passed; not applicable: rebuilt, levels, faults            (--release)
   SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults                      (--release)
   SIGNOFF PASS gsd_top_eco: 32 passed; not applicable: rebuilt, faults                          (--release)

The partition's hold margin
---------------------------

Hold is now repaired to 0.095 ns in the partition, 0.005 ns over the derived margin of 0.09 ns, because sign-off read the output port out_data[33] 0.003 ns under the flow's final timing in run 27. Sign-off reads +0.095 ns in the base and +0.094 ns after the ECO, against +0.088 and +0.087 ns in run 27. The repair took 446 delay cells against 384 in run 27.

The top, built anew on the partition's new views, took two buffers on each partition's clock pin as in run 27, but the hold slack from the partitions after them was +0.026 ns (run 27: +0.075 ns), its clock tree stage repaired 164 endpoints by sizing and 20 delay cells, global routing found 1 endpoint, and the top ended with 39 hold cells, against 109 in run 27, whose global routing had read 94 endpoints under the margin at u_align's D pins. The 70 fewer hold cells leak about 29 nW less, which is most of the top's leakage margin below.

Spare plan as built
-------------------

The floorplan check of run 29's final layouts reads (own checks, base set):

.. code-block:: text

   pass  spare reach: 7 clusters, every one of 6710 standard cells of the band within 245.7 um of a cluster in its column
   pass  spare area: 1829 um2 of spares, 1.06% of 173092 um2 of cells, limit 2%
   pass  spare leakage: 26.06 nW of spares, 1.05% of 2.482 uW of the cells' typical Liberty leakage, limit 1.5%
   pass  spare reach: 12 clusters, every one of 7956 standard cells of the columns within 409.1 um of a cluster in its column
   pass  spare area: 2939 um2 of spares, 1.55% of 189287 um2 of cells, limit 2%
   pass  spare leakage: 39.87 nW of spares, 1.36% of 2.925 uW of the cells' typical Liberty leakage, limit 1.5%

Sign-off's power check gives the spares' leakage instance by instance: 25.61 nW in the partition and 38.99 nW at the top, in the state that their tied inputs hold.

===============================  ================  ================  ================  ================
figure (sign-off, run 29)        partition         partition         top               top
                                 with spares       without spares    with spares       without spares
===============================  ================  ================  ================  ================
cell area                        173,092 um2       171,263 um2       189,287 um2       186,348 um2
leakage                          5.655 uW          5.630 uW          2.958 uW          2.919 uW
release 1.3 (run 25)             170,940 um2, 5.631 uW               186,823 um2, 2.938 uW
release 1.0                      181,344 um2, 5.685 uW               191,227 um2, 2.981 uW
===============================  ================  ================  ================  ================

With its spares the top's leakage is 23 nW under release 1.0's, and without them 19 nW under release 1.3's; its area without spares is under release 1.3's. The partition's leakage without spares is under release 1.3's, but its area without spares is 323 um2 over it: the hold repair to 0.095 ns took 62 more delay cells than run 27 (1,012 um2), of which 31 fewer buffers gave some back. The top's total power is 11.779 mW in the base and 11.791 mW after the ECO, over release 1.2's 11.716 mW and under release 1.0's 12.007 mW: its clock buffers draw 2.421 mW against 2.143 mW in run 27 and 2.150 mW in run 25, with 383 clock buffers against 361 in run 27 and 382 in run 25, and 74.1 mm of clock wire against 65.4 mm in run 27, as the tree builder balanced the top's new placement.

The ECO
-------

The stage's plan and routing, from its log:

.. code-block:: text

   eco_plan: longest new connection 756 um
   eco_plan: gsd_partition: 29 spares used, 65 nets touched
   eco: 65 nets touched, 1156 nets share their routing cells of 7.20 um, bound on nets rerouted 1221
   eco_plan: errors[7] joins the chain between u_ring_bridge.var_limit_low[8]$_DFF_PP1_ and u_sequencer.frame_var_limit[8]$_DFF_P_, scan enable tree_641_net
   eco_plan: longest new connection 812 um
   eco_plan: gsd_top: 36 spares used, 82 nets touched
   eco: 82 nets touched, 3802 nets share their routing cells of 7.20 um, bound on nets rerouted 3884

Detailed routing began with 20 violations in the partition and 359 at the top, and ended with none. The router cured the antenna ratios of 4 nets in the partition and 1 at the top with layer jumpers. Sign-off's frozen check read 0 cells added, moved, resized and removed at both levels, and 72 and 300 nets rerouted against the bounds of 1,221 and 3,884. A comparison of the final DEF files gives the layers of the rerouted nets: Metal1 to Metal5 at both levels (at the top 299, 297, 286, 183 and 125 nets on Metal1 to Metal5), and no TopMetal1 or TopMetal2 wire. So 7 nets of the partition and about 218 of the top that the change does not touch were moved by the router to make room.

Changed paths, sign-off's worst setup slack at slow and hold slack at fast:

===================================================  ====================  ====================
endpoint                                              base (run 29)         ECO (run 29)
===================================================  ====================  ====================
partition count_3 D pins, lane 0, setup              +5.146 ns             +3.786 ns
partition count_3 D pins, lane 1, setup              +5.609 ns             +3.383 ns
partition count_3 D pins, hold                       +0.245 ns             +0.456 ns
top u_ring_bridge.response_data[7] D, setup          +2.131 ns             +1.812 ns
top u_ring_bridge.response_data[7] D, hold           +0.459 ns             +0.613 ns
top ERRORS bits 0 to 6 D, setup and hold             +2.438 ns, +0.192 ns  +2.136 ns, +0.199 ns
top ERRORS bit 7 (spare_c02_sdfrbpq_1_0) D           none                  +2.531 ns, +0.307 ns
top frame_var_limit[8] SCD (chain hop), func         +8.915 ns, +0.116 ns  +8.843 ns, +0.138 ns
===================================================  ====================  ====================

The top's worst setup path is the ring bridge's read-back into response_data[0], at +1.697 ns in the base and +1.647 ns after the ECO. The output slew of the used spares, read at slow on sign-off's parasitics, is at most 0.639 ns in the partition (the lane 1 flag's and2) and 1.258 ns at the top, at the or2 of copy_write and waiting, which stands in cluster c01 beside its inputs and drives 800 um to the read-back's nor2 in cluster c02. That path ends at response_data[7] with +1.812 ns and is not among the clock group's 20 worst; the path-slew check passed. On the 20 worst setup paths of each group the worst driver slew is the same in the base and after the ECO, 0.668 ns in the partition and 0.898 ns at the top (path-slew check of both sets).

What failed on the way
----------------------

* Run 28's top ECO took the inverter of the clear term's write strobe from cluster c03, beside the strobe's far copy, and that inverter drove 215 fF over about 800 um to the nand2 in cluster c02: 0.786 ns of delay and 0.744 ns of slew, and +1.042 ns at the D pin of ERRORS bit 7, under release 1.0's floor of +1.203 ns. The plan now takes the nand2 first, then the copy of the strobe whose driver lies nearest it, and puts the inverter between the two (commit 15bacc7): +2.531 ns. Sign-off had passed, and the own checks of run 28 were stopped.
* Run 28's record ran with the top's goal on nets rerouted at 3,869, the stage's bound for its own plan; the new plan's bound is 3,884, which commit 15bacc7 sets.

Own checks
----------

Run 29 ran ``make own-checks`` for the base set in the clean checkout and for the ECO set in a clone of the same commit with a copy of the build, so that the two sets did not share content stamps; both passed, each check with its failing cases rejected. Lines from the ECO set:

.. code-block:: text

   check_cells: PASS, 37922 instances of 46 masters in 2 modules; spare cells 294 in 7 clusters of gsd_partition, 480 in 12 clusters of gsd_top
   flat_timing func slow_1p08V_125C: setup 1.647 ns, hold 0.202 ns (across partition edges 1.951 and 0.303), 26814 endpoints, 0 unconstrained, 0 unannotated drivers: PASS
   flat_timing func fast_1p32V_m40C: setup 4.060 ns, hold 0.050 ns (across partition edges 4.060 and 0.060), 26814 endpoints, 0 unconstrained, 0 unannotated drivers: PASS
   hold_buffers gsd_partition: 4.30% hold cells, 1.96% memory input delay cells: PASS
   hold_buffers gsd_top: 1.62% hold cells: PASS
   scan shift: 1647 of 1647 scan flops of gsd_top on its own chains (1 registers of the ECO among them), 11 unused spare flops left out
   pass  chain balance clk: longest 927 of 9 chains, even share 925.6 of 8330 flops, bound 944.1, shortest 921
   reset_crosstalk: fast 1396 nets, worst tree_48_net 0.509 V against 0.594 V (sg13g2_sdfrbpq_1/RESET_B/1), ratio 0.86
   reset_crosstalk: slow 1396 nets, worst tree_81_net 0.411 V against 0.476 V (sg13g2_inv_16/A/0), ratio 0.86
   scan_enable_timing gsd_top fast_1p32V_m40C: setup 20.735 ns, hold 0.372 ns, 8447 of 8447 SCE pins timed from scan_en, 39 spare flops' SCE pins on spare tie nets left out: PASS
   gsd_top_eco 10_final setup: flow WNS +1.645 ns, sign-off +1.647 ns, difference -0.002 ns; over sign-off's 200 worst endpoints largest -0.005 ns (u_ring_bridge.response_data[7]$_DFF_P_/D), mean +0.000 ns
   pass  gsd_top: 20 setup paths, worst output slew 0.898 ns at _04336_/X (sg13g2_and2_2), limit 1.0 ns
   memory_test: PASS, 20 memories of 1024 words, March C- on two backgrounds
   eco bench: code10_pixels passes on the ECO's netlists
   eco bench: code10_errors passes on the ECO's netlists
   atpg check: block: test coverage 96.87% meets 95%, 176805 faults, 2340 faults of 476 unused spare cells left out, 0 aborted, 0 not detected, passed
   pattern sim: gsd_top, build/eco/atpg/gsd_top/patterns.txt: 1603 patterns, 12947649 bits compared, 0 mismatches in 8 runs; 594 s, 0.4 s a pattern, 1493397 shift cycles
   reset test: functional, 485 flops rst_n, at edge 2 of clk

Stuck-at test coverage is 96.82%, 97.20% and 96.87% on the base and on the ECO (partition, top logic, whole block), with 0 pattern mismatches (ECO: 296 and 1,603 patterns). The ECO's equivalence runs prove both final netlists equal to the patched RTL, and the base set's prove the base's to the base RTL. The ECO set's reset test first printed that the ECO's register was on no chain, a line left from before the register joined chain 7, although its test-mode patterns already covered the register on the chain; commit 890ae44 corrects the line, and the reset test of the ECO set was run again on run 29's build with the corrected script and passed.

Hand-off and older releases
---------------------------

``make handoff check-handoff-sdc LAYOUT_SET=eco`` on run 29's build wrote 38 files of the ECO's views, listed with the ECO's targets, and read each SDC file within 0.001 ns of sign-off:

.. code-block:: text

   handoff_manifest: 38 files, 189573441 bytes, listed in build/eco/handoff/MANIFEST.rst
   handoff_sdc gsd_partition_func fast_1p32V_m40C: hold 0.094 ns, sign-off 0.094 ns (+0.000), read messages 0, unconstrained 0: PASS
   handoff_sdc gsd_top_func slow_1p08V_125C: setup 1.647 ns, sign-off 1.647 ns (-0.000), read messages 0, unconstrained 0: PASS

Clean checkouts of release 1.3's build commit dfa0a4d and release 1.2's a5a11e9 were built to GDS with ``make gds-partition gds-top`` beside run 29. Release 1.3's final DEF files equal run 25's byte for byte. For release 1.2, whose build is no longer kept, sign-off's slack check alone (``--only slack``) read +1.923 and +0.081 ns in the partition and +2.008 and +0.066 ns at the top, the figures of its record at commit 076d2f0.

Release commit
--------------

Release 1.4 is cut at commit 8a9e619, whose changes since 15bacc7 are the reset test's corrected message (commit 890ae44), the figure record of run 29 and documents. With run 29's clone moved on to it, ``signoff run --release`` passed again at all four configurations on run 29's build:

.. code-block:: text

   SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gsd_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS gsd_top_eco: 32 passed; not applicable: rebuilt, faults

CI (``.ci/run`` with an empty HOME, on a clean clone of 8a9e619) passed: "ci: 20 passed, 0 failed".

Not met or not checked
----------------------

* The partition's cell area without its spares is 323 um2 over release 1.3's, for the hold repair to 0.095 ns (above).
* The top's total power is over release 1.2's by 0.063 mW in the base and 0.075 mW after the ECO, for its clock tree (above).
* The bound on nets rerouted counts every net that shares a routing cell with a touched net, so it is loose at the top (3,884 against 300). The router's moves of other nets are not held.
* The worst slew of a used spare at the top is 1.258 ns, on a path with +1.812 ns of setup slack (above). The top's clusters stand about 800 um apart, and the ECO used all six of the west column's sg13g2_buf_8, so a long new net is driven by a small gate.
