Run 15: production test
=======================

Run 15 built a clean checkout of commit 68b420d with ``make signoff SIGNOFF_FLAGS=--record`` (10 cores, 38 minutes with the own checks) and renewed the figure record. It gave SIGNOFF PASS at both levels (29 and 30 checks, the record being written and not compared), and every own check passed. It is the first build in which the block is tested as delivered: balanced chains, stuck-at patterns of both levels with their coverage and their simulation on the final netlists, the reset patterns of test mode, and a test of the 20 memories through the register ring. The RTL and the testbench are unchanged.

Chains
------

The top's 1,529 clk registers had formed chain 8 alone, which set the shift time. The layout now fills chains 0 to 7 with top registers up to an even share of the nine clk chains and leaves the rest on chain 8. Run 14 had put the segments in front of u_part0 and failed sign-off's equivalence checks on the partitions' scan_in pins (run 14 record), so a segment now stands only after u_part3. Each chain first takes a register that can end it (one with a reset that drives no port), because the registers nearest the south scan_out pins include the ring bridge's holding registers. After the scan_out port had moved from u_part3's net to the segment's last register, the old net kept the port's name, and a written netlist joined it to the port again: the scan shift simulation stopped on a chain that forked at scan_out[0]. That net is now renamed.

Top timing
----------

The first build with the final chains read the top's setup slack at +0.79 ns in a quick sign-off:

::

  Startpoint: u_ring_bridge.copy_address[11]$_DFF_P_
  Endpoint: u_ring_bridge.response_data[3]$_DFF_P_
       1   68.9872    1.3578    1.2521    8.7433 ^ _04578_/Y (sg13g2_nor3_1)
       1  107.0118    1.1517    1.4547   10.1980 v _04579_/Y (sg13g2_nand2_1)
                                          0.7942   slack (MET)

The path is the ring bridge's read-back logic, the top's worst path since release 1.1, and two small drivers carry most of it on long nets. The power recovery at global routing had shrunk them, because it recovers wherever the flow's own estimates keep 1.5 ns of setup slack, and those estimates read the top's long nets 0.69 ns faster than sign-off. With the top's recovery margin raised to 2.2 ns, which holds release 1.0's 1.20 ns and that optimism, sign-off reads +2.008 ns, the top's area rises by 113 um2 and its power falls by 0.047 mW.

==================================  ===========================  ==========  ==========
top layout try (quick sign-off)     scan wire, 10_final          setup       hold
==================================  ===========================  ==========  ==========
release 1.1 (run 13)                131.8 mm                     +1.598 ns   +0.048 ns
segments before u_part0 (run 14)    116.4 mm                     +1.642 ns   +0.052 ns
same, chain 8 walked the other way  about 114 mm                 +1.233 ns   not read
segments after u_part3, margin 1.5  147.9 mm                     +0.794 ns   +0.063 ns
segments after u_part3, margin 2.2  147.9 mm                     +2.008 ns   +0.066 ns
==================================  ===========================  ==========  ==========

Stuck-at patterns
-----------------

The test generator (quaigh 0.0.5) ran first on a bench of the whole capture model. At the top it had reached 67% of its faults after 10 minutes, because it proves each untestable fault of the constant logic and of the scan path on its own. On a bench with constant logic and logic that reaches no observed capture left out it took 9 s at the partition and 4 minutes at the top, with the same coverage on the partition. Its responses equal the project's fault simulator's on every observed capture, the exact proofs of the faults left over added 12 and 76 patterns, and the pattern simulation on the final netlists compared every bit with no mismatch.

The fault sample then injected 60 faults of each level into copies of the netlists. An inverter of the partition's scan-enable tree stuck at its own shift value passed every pattern although the grader had credited it to the chain test, and two scan-path buffers that also drive a memory or a clock gate failed the chain test although the grader had called them untestable. The grader now credits the chain test with a scan-enable fault only where the net is stuck at the opposite of its shift value, and with every fault of a cell on a chain's path. The classes moved as the fault sample's own structural count had estimated (236 faults in the partition), and run 16 gives the corrected figures.

Before and after
----------------

Release 1.1 had no patterns. Its coverage below is the same flow run on release 1.1's netlists with its own patterns, which have the same partition netlist.

======================================  =======================  =====================
figure                                  release 1.1              run 15 and run 16
======================================  =======================  =====================
clk chains (flops)                      8 x 848 to 852, 1,529    8 x 926, 921
longest chain                           1,529                    926
one load at 25 MHz                      61.2 us                  37.0 us
top scan wire, 10_final                 131.8 mm                 147.9 mm
partition test coverage                 96.86%                   96.86%
top test coverage (top logic, block)    97.16%, 96.90%           97.16%, 96.90%
patterns, partition                     293                      293
patterns, top                           1,545                    1,568
test time at 25 MHz, top                94.677 ms                58.241 ms
top setup and hold (sign-off)           +1.598, +0.048 ns        +2.008, +0.066 ns
top cell area                           186,413 um2              186,526 um2
top total power, leakage                11.763 mW, 2.907 uW      11.716 mW, 2.882 uW
top hold cells                          2.88%                    5.21%
partition layout and figures            unchanged                unchanged
======================================  =======================  =====================

The partition's layout, figures and netlist are the same as release 1.1's. The top's hold cells rose because its output ports now carry 286 delay cells against 42, within the 10% limit.

Not run or not checked
----------------------

No transition or path-delay patterns, no capture of one clock at a time, no timed simulation of the patterns, and no memory test at gate level were run. The chain test's credits rest on implication, checked by the fault sample's 20 chain-test faults, some of which show only as unknown values.
