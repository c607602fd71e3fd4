Runs 26 and 27: spare cells and the stage-code-10 ECO
=====================================================

Release 1.4 puts spare clusters into the base layouts and makes the stage-code-10 change as a metal-only ECO at both levels (specification, Spare cells and Release 1.4 ECO). Run 26 is the development build in which the spare placement, the ECO stage and the checks were brought up. Run 27 built commit 8e3b96e from a clean checkout with the targets of ``make signoff``: both bases, both ECOs, sign-off of the four configurations with the figure record renewed, and the project's own checks on the base and on the ECO layout sets.

Spare plan as built
-------------------

The detailed placement stage places 7 clusters in the partition's logic band and 6 in each of the top's columns, at the count that the reach gives (300 um and 450 um, less 30 um for the cluster's extent). The floorplan check of run 27's final layouts reads:

.. code-block:: text

   pass  spare reach: 7 clusters, every one of 6679 standard cells of the band within 245.7 um of a cluster in its column
   pass  spare area: 1829 um2 of spares, 1.06% of 172753 um2 of cells, limit 2%
   pass  spare leakage: 26.06 nW of spares, 1.05% of 2.477 uW of the cells' typical Liberty leakage, limit 1.5%
   pass  spare reach: 12 clusters, every one of 7929 standard cells of the columns within 408.5 um of a cluster in its column
   pass  spare area: 2939 um2 of spares, 1.55% of 189951 um2 of cells, limit 2%
   pass  spare leakage: 39.87 nW of spares, 1.35% of 2.951 uW of the cells' typical Liberty leakage, limit 1.5%

Sign-off's power check gives the spares' leakage instance by instance (power/instances.tsv of each run): 25.61 nW in the partition and 38.99 nW at the top, in the state that their tied inputs hold.

===============================  ================  ================  ================  ================
figure (sign-off, run 27)        partition         partition         top               top
                                 with spares       without spares    with spares       without spares
===============================  ================  ================  ================  ================
cell area                        172,753 um2       170,924 um2       189,951 um2       187,012 um2
leakage                          5.651 uW          5.626 uW          2.985 uW          2.946 uW
release 1.3 (run 25)             170,940 um2, 5.631 uW               186,823 um2, 2.938 uW
release 1.0                      181,344 um2, 5.685 uW               191,227 um2, 2.981 uW
===============================  ================  ================  ================  ================

The partition without its spares is under release 1.3 in area and leakage. The top without its spares is 189 um2 and 7.5 nW over release 1.3. Of that, 73 um2 and 2.4 nW come from the power recovery's change of this release: the 14 cells between the top's input ports and the partitions take back their size after the recovery (below). The rest comes from the top's layout, which placement, the tree and repair build anew around the spares that now stand in its columns. With its spares the top's leakage is 3.5 nW over release 1.0's 2.981 uW, which the README lists as a missed target.

The ECO
-------

The stage's plan and routing, from its log:

.. code-block:: text

   eco_plan: gsd_partition: 29 spares used, 65 nets touched
   eco: 65 nets touched, 1160 nets share their routing cells of 7.20 um, bound on nets rerouted 1225
   eco_plan: errors[7] joins the chain between u_ring_bridge.var_limit_low[8]$_DFF_PP1_ and u_ring_bridge.var_limit_medium[8]$_DFF_PP1_, scan enable tree_636_net
   eco_plan: gsd_top: 36 spares used, 82 nets touched
   eco: 82 nets touched, 4529 nets share their routing cells of 7.20 um, bound on nets rerouted 4611

Detailed routing began with 20 violations in the partition and 416 at the top, and ended with none. The router cured the antenna ratios of 5 and 4 nets with layer jumpers. Sign-off's frozen check read 0 cells added, moved, resized and removed at both levels, and 71 and 457 nets rerouted against the bounds of 1,225 and 4,611. A comparison of the final DEF files gives the layers of the rerouted nets: Metal1 to Metal5 at both levels (at the top 455, 455, 445, 306 and 219 nets on Metal1 to Metal5), and no TopMetal1 or TopMetal2 wire. So 6 nets of the partition and 375 of the top that the change does not touch were moved by the router to make room, and one of these, on the top's read-back path, set the top's worst slack after the ECO.

Changed paths, sign-off's worst setup slack at slow and hold slack at fast:

===================================================  ====================  ====================
endpoint                                              base (run 27)         ECO (run 27)
===================================================  ====================  ====================
partition count_3 D pins, lane 0, setup              +5.297 ns             +3.943 ns
partition count_3 D pins, lane 1, setup              +5.674 ns             +3.569 ns
partition count_3 D pins, hold                       +0.252 ns             +0.452 ns
top u_ring_bridge.response_data[7] D, setup          +1.946 ns             +1.816 ns
top u_ring_bridge.response_data[7] D, hold           +0.428 ns             +0.576 ns
top ERRORS bit 7 (spare_c02_sdfrbpq_1_0) D           none                  +2.372 ns, +0.347 ns
top var_limit_medium[8] SCD (chain hop), func        +8.945 ns, +0.126 ns  +8.501 ns, +0.114 ns
===================================================  ====================  ====================

The worst output slew of a used spare, read by the flow on the extracted ECO layouts, is 0.666 ns in the partition (the lane 0 flag's and2) and 0.997 ns at the top (an or2 of the stream chain, on a path with 5.7 ns of setup slack). No used spare drives one of a group's 20 worst setup paths.

What failed on the way
----------------------

* The first top ECO tied the new register's reset to a tie net, a net that fed the RESET_B pins of registers without a reset. The equivalence check found it (NOT-EQUIVALENT at ring_out_data[7], 26 frames from reset), and the stage now takes a reset leaf driven by the reset tree.
* The read-back term first went into response_data[7] at its D pin, behind the top's worst path, and cost 0.6 ns (+1.09 ns). It now joins the side input of the last OR, which had 1.35 ns more slack.
* Sign-off's electrical check failed the partition's lane 0 flag with 9 pins (an or2 made of a mux2 takes two pins). The plan now holds every net that it loads to 8 pins.
* The frozen check's exception spare_* matched no change while the kept items held no clock tree. Both levels now keep the clock tree, and the top excepts the new sink alone.
* A review of the implementation found the new register on no scan chain, against full scan, and its clock on a leaf whose other load was a clock gate, 0.57 ns early. The register now joins chain 7 in metal, and takes the clock leaf of flip-flops whose buffer stands nearest it; the first such choice, a leaf 330 um away, gave 169 ps of clock slew at typical against 150 ps in a trial sign-off.
* The provisional goal of 250 nets rerouted at the top failed at 426. The bound is now derived from the change by the stage (touched nets and those that share their routing cells).
* Run 27 ran the two own-check sets side by side at first, and the ECO set stopped at once on a content stamp that the base set was rewriting. The ECO set was run again on a copy of the build, and stopped at the timing correlation: it compared the base's global-route estimates with the ECO's sign-off, whose 200 worst endpoints hold the new register that the base lacks. Commit d10992b compares the ECO set's final stage alone, and the remaining ECO checks (correlation, path slews, memory test, the change's directed runs, test generation and pattern simulation, fault sample, reset test) then passed on that commit with the same build.

Own checks of run 27, base and ECO: every one passed, each with its failing cases rejected. Stuck-at test coverage is 96.82%, 97.18% and 96.87% on the base and 96.83%, 97.18% and 96.87% on the ECO (partition, top logic, whole block), with 0 pattern mismatches (ECO: 296 and 1,629 patterns). The reset test maps the ECO's register to ERRORS bit 7 (485 flops reset at edge 2 against 484 in the base). Flat timing reads +1.944 and +1.816 ns setup and +0.050 ns hold on the base and the ECO.

Flat timing against the top
---------------------------

Release 1.3's flat timing read the top's worst path from scan_in[7] into u_part0 at +1.546 ns against the top's +1.794 ns, with an sg13g2_inv_1 of the power recovery giving about 1.0 ns of delay. The path's delays agree to the picosecond in both readings (2.638 ns from the port to the partition's pin). The difference is the reference of the 4.0 ns input budget: the constraints count it from the register nearest the mean clock arrival, which is 2.822 ns for the top's own registers and 3.088 ns with the partitions' registers flat, so flat timing reads every top input path 0.27 ns worse. The inverter drove 0.556 ns of slew, under the 1.0 ns bound, and the worst driver slew on the 20 worst paths of each group was 0.895 ns in both readings. The recovery had downsized 11 of the 16 inverters on the scan_in chains and taken the scan_in[7] path from +2.700 to +1.814 ns for 0.33 nW. After the recovery, the cells between the top's input ports and the partitions now take back their former size (14 of 54 cells in run 27). Run 27's flat timing reads +1.944 ns, equal to the top's own worst path.

Not met or not checked
----------------------

* The partition's hold slack is +0.088 ns in the base and +0.087 ns after the ECO, above release 1.0's +0.074 ns and under the derived margin of 0.09 ns by 2 and 3 ps. The worst endpoint is the output port out_data[33], where the flow read +0.091 ns. It is listed as a miss. A trial build of the partition alone (8e3b96e with the partition's hold repaired to 0.095 ns) read +0.095 ns hold, +1.965 ns setup and 5.655 uW of leakage at sign-off (slack, power and electrical checks only); the change is not taken, because it moves the top as well.
* The top's leakage with its spares is 2.985 uW against release 1.0's 2.981 uW, listed as a miss. Without the spares it is 2.946 uW.
* The bound on nets rerouted counts every net that shares a routing cell with a touched net, so it is loose at the top (4,611 against 457). The router's moves of other nets are not held.
* Release 1.4 is not cut, because of the two misses above. On run 27's build, ``signoff run --release`` passed at all four configurations with the record compared (gsd_partition 30 checks, gsd_partition_eco 31, gsd_top 31, gsd_top_eco 32), and ``make handoff check-handoff-sdc LAYOUT_SET=eco`` on run 27's build (commit d10992b) wrote 38 files of the ECO's views and read each SDC file within 0.001 ns of sign-off. Its listing names the base's make targets (gds-partition and the like) for the ECO's files.
