Run 23: leakage below release 1.0, and the top's hold between its partitions and its registers
==============================================================================================

Release 1.3's second cut (run 22) missed one target: leakage was 5.688 uW in the partition and 3.012 uW at the top, against release 1.0's 5.685 and 2.981 uW. Run 23 is the development that followed, on a copy of run 22's build. Each trial ran the layout stages that its change touched, the partition's views and then every stage of the top, and sign-off's power check alone (``signoff run --only power``) on the result. Leakage is the sum over sign-off's instance table at the typical corner, which is what its power figure adds up. Runs 24 and 25 built the result (below).

Where the leakage is
--------------------

Run 22's top spent 1.048 uW of its 3.012 uW in 1,405 sg13g2_buf_8: 364 output-port buffers, 233 long-wire repeaters, 209 tree cells and 227 clock buffers among them. The clock tree's roots behind the clock gates were sg13g2_buf_16 (52 at the top, 46 in the partition), because the tree builder gives every clock net the root buffer of the clock itself. The partition's leakage is mostly its five memories (3.189 uW) and its 1,700 registers (1.2 uW); of its logic, only 12 cells could be made smaller within the setup margin.

Power recovery on the routed wires
----------------------------------

The layout tool's power recovery (repair_timing -recover_power), run on run 22's routed top with sign-off's parasitics and no buffer removal, resized 340 cells within the routed setup margin of 1.26 ns, 337 of them down, most of them repair's sg13g2_inv_4 to inv_1 and inv_2, which the top's repair before routing leaves out. The layout tool's own power report read the top's leakage about 0.05 uW lower. In the partition it resized 12 cells, and run in the second round of the repair after routing it took the partition's leakage to 5.685 uW (5.6846), under the target by 0.4 nW. The recovery runs in that round, once the first round has repaired the routed layout; at the first round's start the partition's setup slack was 1.880 ns, under its margin, and the recovery resized only 7 cells.

Gated clocks' roots
-------------------

Behind a clock gate the root buffer drives a few buffers of the gate's registers: 0.04 to 0.16 pF at an output slew under 0.1 ns in the partition's tree, where the tree's own sg13g2_buf_8 drive up to 0.23 pF at up to 0.19 ns. With the roots under 0.2 pF made sg13g2_buf_8 at the clock tree stage, all 46 of the partition's, and the recovery after routing, the partition's leakage was 5.631 uW, total power 1.806 mW and cell area 170,940 um2, with 20 more delay cells (380 against 360). The memories' clock lead was 0.684 ns against its floor of 0.5 ns.

The top on the new partition
----------------------------

Every change of the partition changes its views, and the top then starts again from its floorplan. On those views the top came out far worse:

=======================================  ===========  ===========  ===========  ===========
figure                                   run 22       trial 1      trial 2      trial 3
=======================================  ===========  ===========  ===========  ===========
hold buffers at the clock tree stage     50           298          24           4
nets across the channels                 2            22           22           2
repeaters                                46           121          121          47
clock tree buffers (clk)                 361          395          395          359
delay cells, final                       206          452          179          197
cell area, final                         188,689 um2  195,157 um2  190,523 um2  186,823 um2
leakage                                  3.012 uW     3.184 uW     3.063 uW     2.938 uW
=======================================  ===========  ===========  ===========  ===========

Trial 1 is the top with the gated roots and the recovery. Trial 2 adds buffers at the partitions' clock pins, and trial 3 the column assignment. A top on a partition with the recovery alone (no gated roots, no further change) also took 305 hold buffers at the tree stage.

Of trial 1's delay cells, 266 stood on the D pins of u_align's registers, whose data come from the partitions' out_data pins. After the tree, the 311 endpoints that the partitions' outputs reach lay at a median of +0.004 ns of hold slack at fast (10% under -0.010 ns, worst -0.039 ns), against setup slack of 3.1 ns and more, because the tree builder leaves the partitions' clock pins on an upper level of the tree, about 0.55 ns at fast, against 1.2 ns for u_align's registers. In run 22 the same paths had just met the margin, which is why a shift of about 0.013 ns in the partition's clock-to-output took 250 delay cells. The hold slack into the partitions' inputs was 0.216 ns and more. A tighter skew bound for the top's tree (0.5 and 0.3 ns against 0.8 ns) changed neither, since the spread lies within the bound either way.

With one sg13g2_buf_8 at each partition's clock pin after the tree (trial 3), the worst hold slack from the partitions rose from -0.007 to +0.045 ns at fast and that into them fell from 0.160 to 0.102 ns, and the tree stage's hold repair took 4 delay cells. The stage adds such buffers one at a time until the slack from the partitions reaches the hold margin plus 0.05 ns, and stops before a buffer that would take the slack into the partitions under the margin or under the slack from them (specification, Clock tree). In trial 2 the same rule added three buffers, on a different placement.

The 22 nets across the channels of trials 1 and 2 came from cells that global placement had left over the partitions, such as u_bad_count.count[14]'s registers at x of 1,386 to 1,900 um, which legalization took to the east column while their drivers stood in the west column. Each such net crossed on repeaters: 75 more, and 0.078 uW. Run 22's placement had put the same registers at x of 126 to 419 um. Those cells now go to the column that holds most of the cells that they share a net with, before scan stitching (specification, Floorplan): 83 of them went west in trial 3 and none east, and 2 nets cross, as in run 22.

Quick sign-off of trial 3 (``--only slack,electrical,clocks``) passed at both levels: setup +1.925 ns and hold +0.090 ns in the partition, +1.794 ns and +0.051 ns at the top. The top's total power was 11.675 mW (4.451 mW of its own and four partitions of 1.806 mW), against release 1.2's 11.716 mW.

Not tried
---------

The 364 output-port buffers of the top (0.274 uW) and the 133 of the partition (0.101 uW) stay: the specification gives every port a buffer of its own. The partition's long-wire repeaters and slew buffers stay as they are; the 72 sg13g2_buf_8 that repair put after registers into the memories drive up to 0.134 pF each. Delay cells with slack to spare were counted: two of the partition's 360 had more hold slack than their own delay (0.33 to 0.35 ns at fast) above the margin.

Runs 24 and 25
--------------

Run 24 built a clean checkout of commit 7617230, which holds the three layout changes, with ``make signoff SIGNOFF_FLAGS=--record`` (10 cores, 15 on the machine). Sign-off passed at both levels and renewed the figure record, but the project's tree check then failed on a stale entry of its list of accepted trees: net _00642_ of the top, listed for its loads in both columns, now has its loads in one column and a tree within the size bound. The entry was taken out (commit 66184f3), and ``make own-checks`` passed in the same tree, with every failing case rejected. The record was committed as dfa0a4d. Run 25 is the release build: a clean checkout of dfa0a4d built with ``make signoff`` (8 cores), which compares every figure with the record, then ``signoff run --release`` of both levels and ``make handoff check-handoff-sdc`` in the same tree.

::

  make signoff --record (7617230, run 24):
  SIGNOFF PASS gsd_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS gsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

  make signoff (dfa0a4d, run 25), and signoff run --release in the same tree:
  SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

  handoff_sdc gsd_top_func slow_1p08V_125C: setup 1.794 ns, sign-off 1.794 ns (-0.000), read messages 0, unconstrained 0: PASS
  handoff_sdc gsd_top_func fast_1p32V_m40C: hold 0.052 ns, sign-off 0.051 ns (+0.000), read messages 0, unconstrained 0: PASS

  reset_crosstalk: fast 1390 nets, worst repeater_82_net 0.467 V against 0.578 V (sg13g2_inv_8/A/0), ratio 0.81
  reset_crosstalk: slow 1390 nets, worst repeater_82_net 0.403 V against 0.476 V (sg13g2_inv_8/A/0), ratio 0.85
  noise_estimate: gsd_top 5 nets flagged, 4 listed by name, worst tree_78_net 0.97 of the supply
  flat_timing func slow_1p08V_125C: setup 1.546 ns, hold 0.192 ns (across partition edges 1.546 and 0.410), 26822 endpoints: PASS
  flat_timing func fast_1p32V_m40C: setup 3.911 ns, hold 0.050 ns (across partition edges 3.911 and 0.050), 26822 endpoints: PASS
  hold_buffers gsd_top: 1.72% hold cells: PASS
  gsd_top 10_final setup: flow WNS +1.793 ns, sign-off +1.794 ns, difference -0.001 ns; over sign-off's 200 worst endpoints largest -0.032 ns
  pass  gsd_top: 20 setup paths, worst output slew 0.895 ns at _04326_/X (sg13g2_and2_2), limit 1.0 ns
  pass  wire rule: 0 of 7142 signal nets have a load over 1500 um from their driver, longest tree tree_459_net 1290 um, tie tie_364_net 67 um, repair net11274 1381 um
  atpg check: block: test coverage 96.88% meets 95%, 173901 faults, 0 aborted, 0 not detected, passed
  pattern sim: gsd_top, build/atpg/gsd_top/patterns.txt: 1547 patterns, 12493846 bits compared, 0 mismatches in 8 runs

Run 25 gave the same final DEF files as run 24, byte for byte, the same figure record and the same own-check lines apart from run times; the lines above are run 24's. ``make handoff`` wrote 38 files, and each hand-off SDC file read alone agrees with sign-off's slack within 0.001 ns. CI (``.ci/run`` with an empty HOME, on a clean clone of dfa0a4d) passed: "ci: 17 passed, 0 failed", beside run 25. After the tree was moved on to the release commit 8b34b08, whose changes since dfa0a4d are documents only, ``signoff run --release`` passed again at both levels (30 and 31 checks).

The layout steps of run 24 logged, in the top's clock tree stage, ``clock gates' roots: 51 take sg13g2_buf_8`` and ``partitions' clock: 1 buffers each, hold from the partitions 0.045 ns, into them 0.102 ns (fast)``, 4 hold buffers, and in the final stage 409 cells (top) and 9 (partition) resized by the power recovery. Its final DEF files equal those of trial 3 above, byte for byte.

=====================================  =================  =================  =================  =================
figure                                 gsd_partition,     gsd_partition,     gsd_top,           gsd_top,
                                       run 22             run 25             run 22             run 25
=====================================  =================  =================  =================  =================
setup slack, func, slow                +2.067 ns          +1.925 ns          +1.738 ns          +1.794 ns
hold slack, fast                       +0.090 ns          +0.090 ns          +0.052 ns          +0.051 ns
flat setup and hold                                                          +1.738, +0.046 ns  +1.546, +0.050 ns
cell area                              172,477 um2        170,940 um2        188,689 um2        186,823 um2
total power                            1.810 mW           1.806 mW           11.645 mW          11.675 mW
leakage                                5.688 uW           5.631 uW           3.012 uW           2.938 uW
hold cells                             3.44%              3.69%              1.78%              1.72%
clock buffers (clk, ring_clk)                                                361, 22            359, 23
static IR drop, worst rail             0.067%             0.067%             0.081%             0.096%
port skew                              0.090 ns           0.082 ns           0.161 ns           0.229 ns
noise estimate, flagged nets           0                  0                  5                  5
crosstalk, worst ratio (fast, slow)                                          0.78, 0.86         0.81, 0.85
global-route overflow (final report)   0                  0                  6                  20
=====================================  =================  =================  =================  =================

The partition's setup slack fell from +2.067 to +1.925 ns, still above its margin of 1.91 ns. In the trials it read +2.056 ns with the recovery alone and +1.928 ns with the gated roots as well; its worst path starts at the input up_stage[2], whose budget counts from the registers' mean clock arrival, and the gated roots moved the clock arrivals. The top's total power rose by 0.030 mW, to under release 1.2's 11.716 mW, and its routed wire grew from 1.445 m to 1.493 m. The top's port skew rose from 0.161 to 0.229 ns and its IR drop from 0.081% to 0.096%; sign-off passes both. Runs 20 to 22 were entered in the runs table with no overflow at the top, where the global router's final report gave 6 tracks over capacity; the table now gives 6. Detailed routing left no violation at either level in any of these runs.
