Runs 30 to 32: release 2.0, the 125 MHz grade
=============================================

Release 2.0 takes release 1.4's stage-code-10 change into the RTL and closes the block at 125 MHz on the same floorplan, signed off at 100 MHz on the same layouts (specification, Speed grades). Run 30 built commit 900f96a, the first closure at 8 ns, and ran sign-off at all four configurations. Trials of the partition's tree and of the top's ring bridge followed on the development build. Run 31 built commit 51d82ef and was stopped after its layouts, when the own checks on the same layouts failed the tie reach and the tree check's explanations. Run 32 built commit d4c41bc from a clean checkout with the targets of ``make signoff``: the layouts once, both grades' sign-off side by side for each level with the figure record renewed, the project's own checks, ``signoff run --release`` at all four configurations, ``make handoff`` and the pictures. Every figure below is run 32's unless it names another run. The flow is deterministic with its thread count pinned, so the development build of commit d4c41bc and run 32 gave the same layouts.

Sign-off of run 32, with the figure record renewed:

.. code-block:: text

   SIGNOFF PASS gsd_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gsd_partition_125mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS gsd_top_125mhz: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures (gsd_partition): power_mw=1.8048 setup_slack_ns=1.9672 hold_slack_ns=0.095626 cell_area_um2=1.7407e+05
   figures (gsd_partition_125mhz): power_mw=2.032 setup_slack_ns=0.23577 hold_slack_ns=0.095626
   figures (gsd_top): power_mw=11.465 setup_slack_ns=2.1617 hold_slack_ns=0.050171 cell_area_um2=1.897e+05
   figures (gsd_top_125mhz): power_mw=13.358 setup_slack_ns=0.79188 hold_slack_ns=0.050171

Worst paths at 8 ns
-------------------

Release 1.4's layouts (run 29) were timed at 8 ns with the new constraints in one OpenROAD session at the slow corner, on sign-off's netlist and parasitics of run 29 and, at the top, the partition's views of run 29:

=================================================  =========================  =========================  ==========
path class (slow corner, setup)                    release 1.4 (run 29)       release 2.0 (run 32)       at 10 ns
=================================================  =========================  =========================  ==========
partition, SRAM read data into read_word           +0.045                     +0.236                     +2.236
partition, input ports into u_control              +1.165                     +1.167                     +1.967
top, ring bridge read-back into response_data      -0.303                     +0.792                     +2.792
top, scan_in into u_part0 (40% budget)             +0.887                     +0.962                     +2.162
top, u_bad_count counters                          +0.348                     +1.233                     +3.233
top, u_sequencer frame counts                      +0.763                     +1.101                     +3.101
=================================================  =========================  =========================  ==========

At 10 ns the partition's worst is its input ports (+1.967 ns) and the top's is u_part0/scan_in (+2.162 ns), over release 1.0's floors of +1.851 and +1.203 ns.

Memory read path
----------------

The lead that the grade needs is derived in the specification (Memory clock lead): 0.524 ns between the memory's late clock and the capture registers' early clock as sign-off times it, with the grade's setup margin of 0.11 ns. Run 30 built the tree with a buffer ahead of each memory's read gate, and a trial build of the same commit without those buffers gave:

===========================================  ==============  ==============
partition, run 30                            without         with buffers
===========================================  ==============  ==============
lead at the capture registers (tree stage)   0.708 ns        0.818 ns
read path at 8 ns (sign-off, slow)           +0.132 ns       +0.231 ns
power at the 100 MHz workload                1.764 mW        1.803 mW
clock power                                  0.770 mW        0.809 mW
cell leakage                                 5.657 uW        5.674 uW
===========================================  ==============  ==============

The buffers cost 0.038 mW a partition, a tenth of the 0.4 mW that delaying the other ungated branches had cost in run 11, and 17 nW of leakage, which leaves the partition 11 nW under release 1.0's 5.685 uW. They stay, because without them the read path would hold only 0.02 ns over the margin. A tree with the memories balanced against the registers (skew bound 0.15 ns, no buffers) gave a lead of 0.012 ns and stopped the clock tree stage, the check's failing case. The paths from read_word into the lanes keep +1.51 ns at 8 ns, and the memories' input pins +4.81 ns of setup at slow (MEN) and +0.096 ns of hold at fast (B_DIN).

Ring bridge read-back
---------------------

Timed at 8 ns, release 1.4's top read -0.303 ns into response_data[0] from copy_address, 17 logic levels in synthesis behind the copy register. Commit f006b75 registered one hit per register with the copy, and run 30's top read +0.321 ns, still on the read-back: the 16-way multiplexer of BAD_COUNT and FRAME_COUNT on copy_address[3:0] kept 14 logic levels on the routed path. Commit 809c370 registers a one-hot index and three page hits instead, 19 registers against 9, and the read-back reads +0.792 ns at 8 ns, with 14 levels in synthesis (2.75 ns against 3.68 ns unloaded at slow), now through the address error's select of the response word. A trial that also registered the address error and the memory access cut that to 6 logic levels in synthesis (2.37 ns), but its top took 210 hold cells at global routing with the partitions' clock rule of release 1.4, and 35 with the rule below, and ended at 190,643 um2 with about 0.5% more cell leakage than run 30's top, which would have taken the top's leakage to release 1.0's figure, so it was not kept.

Top clock tree
--------------

The top's tree keeps its registers in balance with the partitions' (specification, Top tree). The worst read-back path shares the tree with its capture register down to a leaf buffer: reconvergence credits 0.231 ns, and the unshared 0.878 ns of the launch and 0.795 ns of the capture cost 0.084 ns of derate at 8 ns. The skew that sign-off reads is 0.226 ns at the top and 0.259 ns in the partition, with a mean clock latency at slow of 2.816 ns and 1.459 ns.

Each partition's clock pin took four sg13g2_buf_8 (hold from the partitions -0.072 to +0.085 ns, into them 0.246 to 0.060 ns at fast), and the top ended with 22 hold cells. The rule that stops these buffers now adds one while it raises the smaller of the two slacks (commit 51d82ef). In the trial with the address error registered, the rule of release 1.4 had stopped at two buffers, because a third would put the inputs' slack under the outputs', and left +0.042 ns from the partitions.

Tie cells
---------

The own checks on run 31's layouts failed the routed floorplan check of the partition: tie_571, which holds the reset pin of u_pedestal_low.write_enable high, stood 377 um from its load, because repair at the clock tree stage had moved that register 350 um off a sagging rail, and tie_494 reached 103.4 um. Commit d4c41bc places each tie cell again in the middle of its loads ahead of legalization at the clock tree and global route stages (11 and 9 tie cells in the partition, 1 and 1 at the top in run 32), and the check passes.

Area and power
--------------

=============================  ==============  ==============  ==============  ==============  ==============  ==============
figure (sign-off)              partition       partition       partition       top             top             top
                               release 1.0     release 1.4     run 32          release 1.0     release 1.4     run 32
=============================  ==============  ==============  ==============  ==============  ==============  ==============
cell area, spares included     181,344 um2     173,092 um2     174,070 um2     191,227 um2     189,287 um2     189,700 um2
leakage, spares included       5.685 uW        5.656 uW        5.674 uW        2.981 uW        2.959 uW        2.949 uW
total power, 100 MHz workload  1.915 mW        1.768 mW        1.805 mW        12.007 mW       11.791 mW       11.465 mW
total power, 125 MHz workload                                  2.032 mW                                        13.358 mW
=============================  ==============  ==============  ==============  ==============  ==============  ==============

Release 1.4's figures are those of its ECO layouts (run 29). Every run 32 figure is under release 1.0's. The partition's leakage is 11 nW under it and its power 0.037 mW over release 1.4's, mostly the capture clock's buffers; the top's power is 0.326 mW under release 1.4's, with 2.139 mW in its clock tree against 2.421 mW.

Own checks
----------

The project's own checks passed on run 32's build (``make own-checks``), those that read functional timing at both grades. Lines from their output:

.. code-block:: text

   flat_timing func slow_1p08V_125C: setup 1.900 ns, hold 0.121 ns (across partition edges 1.900 and 0.399), 26885 endpoints, 0 unconstrained, 0 unannotated drivers: PASS   (100 MHz)
   flat_timing func slow_1p08V_125C: setup 0.236 ns, hold 0.121 ns (across partition edges 0.700 and 0.399), 26885 endpoints, 0 unconstrained, 0 unannotated drivers: PASS   (125 MHz)
   flat_timing func fast_1p32V_m40C: setup 2.378 ns, hold 0.015 ns (across partition edges 2.819 and 0.052), 26885 endpoints, 0 unconstrained, 0 unannotated drivers: PASS   (125 MHz)
   pass  gsd_partition_125mhz 10_final: within 0.1 ns (setup WNS), 0.15 ns (worst endpoints) and 0.03 ns (hold WNS) of sign-off
   pass  gsd_top_125mhz 10_final: within 0.1 ns (setup WNS), 0.15 ns (worst endpoints) and 0.03 ns (hold WNS) of sign-off
   pass  gsd_top_125mhz: 20 setup paths, worst output slew 0.851 ns at _04398_/Y (sg13g2_a21oi_1), limit 1.0 ns
   handoff_sdc gsd_top_125mhz_func slow_1p08V_125C: setup 0.792 ns, sign-off 0.792 ns (+0.000), read messages 0, unconstrained 0: PASS
   reset_crosstalk: fast 1420 nets, worst tree_62_net 0.467 V against 0.567 V (sg13g2_inv_1/A/1), ratio 0.82
   reset_crosstalk: slow 1420 nets, worst tree_80_net 0.385 V against 0.476 V (sg13g2_inv_16/A/0), ratio 0.81
   atpg check: block: test coverage 96.81% meets 95%, 177352 faults, 2936 faults of 628 unused spare cells left out, 0 aborted, 0 not detected, passed
   pattern sim: gsd_top, build/atpg/gsd_top/patterns.txt: 1577 patterns, 12737730 bits compared, 0 mismatches in 8 runs
   extra bench: top_final +test=outside +seed=6: BENCH PASS
   memory_test: PASS, 20 memories of 1024 words, March C- on two backgrounds

Flat timing reads the egress port out1_data[50] at +0.015 ns of hold at fast, where sign-off of the top alone reads +0.127 ns, because the flat block's mean clock arrival, from which the egress ports' budget counts, falls on a register of u_part2 about 0.11 ns later than the top's own reference. Paths across the partitions' edges read +0.052 ns.

The estimates of global routing read the top's worst endpoint at 8 ns 0.416 ns slower than sign-off and single endpoints up to 1.692 ns faster (scan_out[4]); the partition's within 0.017 ns at the worst endpoint and 0.252 ns at single endpoints. After routing the flow reads every grade within 0.017 ns of sign-off.

Synchronizers
-------------

The MTBF check (``make sync-mtbf``) joined the own checks after commit d4c41bc, and ran on run 32's sign-off with the tree at the release commit. It characterizes sg13g2_sdfrbpq_1 at slow with the simulator of the kit's transistor netlists and rates each synchronizer from sign-off's first-to-second stage slack:

.. code-block:: text

   sg13g2_sdfrbpq_1 slow (mos_ss, 1.08 V, 125 C) fall data: tau 105.1 ps, T0 71.13 ps, flip at -305.1 ps, t_cq 320.8 ps, fit residual 0.2 ps
   125mhz request: clk 125 MHz, data 5 MHz, t_r 6.956 ns (sta.tsv), tau 105.1 ps, T0 71.13 ps (fall), MTBF 3.86e+16 years ok
   125mhz core_reset: clk 125 MHz, data 1 MHz, t_r 6.985 ns (sta.tsv), tau 105.1 ps, T0 71.13 ps (fall), MTBF 2.54e+17 years ok
   sync_mtbf: 10 synchronizer grades, 0 under 1e+06 years, 106 s

Release runs and hand-off
-------------------------

.. code-block:: text

   SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults               (--release)
   SIGNOFF PASS gsd_partition_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)
   SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults                             (--release)
   SIGNOFF PASS gsd_top_125mhz: 31 passed; not applicable: frozen, rebuilt, faults                      (--release)
   handoff_manifest: 42 files, 190498379 bytes, listed in build/handoff/MANIFEST.rst

With the tree at the release commit f467161, ``signoff run --release`` passed again at all four configurations on run 32's build (30, 30, 31 and 31 checks), and CI passed on a clean clone of it with an empty HOME.

A clean checkout of release 1.4's build commit 15bacc7 was built again to GDS with its ECO beside run 32. The final DEF files of both base layouts and of the top's ECO equal run 29's byte for byte. The partition ECO's differs in one line, where the net eco_lane0_broken_split lists the pins A1 and S of the spare mux2 in the other order, and its GDS is the same byte for byte.

The stricter antenna deck of the sign-off notes, run by hand on run 32's GDS, marked nothing at either level (2.4 minutes for the partition and 4.5 for the top).

Not checked or not met
----------------------

- Sign-off's bench takes twelve runs, so the two seed repeats that the change's directed runs displaced run only as sign-off's extra bench (coverage and mutants outside release runs) and in the own extra bench, at 10 ns.
- The top's global routing ended with 116 tracks of overflow in the west column between u_part1 and u_part2 (1 in run 29). Detailed routing and sign-off's DRC found no violation; the cause was not traced.
- The survivors of the mutant draw are release 1.4's in unchanged modules; no testbench run was added, because the testbench is the locked one.
- The clock tree stage's lead figure of 0.68 ns leaves out the 0.02 ns by which its estimates read the capture registers' clock later than sign-off's extraction (specification, Memory clock lead).
- The crosstalk check's assumptions were not compared with a field solver.
