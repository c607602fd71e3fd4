Run 2: first layout of both levels
==================================

Both levels went from the floorplan through scan swap, grid, placement, scan stitching, clock tree and routing (commit 23ddf6f). The partition core had the plan's fixed size of 5,104 sites by 325 rows (2,450 um by 1,228.5 um).

============================  ==============  ===============
figure                        partition       top
============================  ==============  ===============
utilization at floorplan      47.8%           partitions as macros
placed WNS, slow              +0.555 ns       -0.679 ns
placed TNS, slow              0               -19.6 ns
routed WNS, slow              +0.990 ns       +0.314 ns
routed hold WNS, fast         +0.089 ns       +0.068 ns
global route overflow         0               232
router violations             0               0
hold cells (share of area)    559 (5.0%)      563 (5.1%)
============================  ==============  ===============

The partition netlist is half the plan's estimate of cell area (0.117 mm2 against 0.25 mm2), so the plan's core gave 47.8% starting utilization instead of 52%.

The top's placed misses were all on the test_mode net, which layout timed at the functional clock from a 40% input budget:

::

  u_core_reset ... test_mode -> reset bypass mux -> u_align.out*_valid   slack -0.679

test_mode is static in both modes (0 in func, 1 in shift), so no path through it ever has to meet a clock. The scan enable was likewise timed at 10 ns although it switches only in shift, at 40 ns.

Fix for the next run: the partition core is sized from the synthesized netlist at 52%, layout holds test_mode at its functional value and gives the scan enable four functional cycles (the shift period), and inferred clock gates get test_mode on their test enable at the scan swap (they had it tied low, which would have stopped 89 registers from shifting).
