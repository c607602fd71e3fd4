Run 5: global route overflow at the top
========================================

The top's global route ended with 542 tracks of overflow, all vertical on Metal2 and Metal4, in the west column between y = 1900 and 2700 um and strongest at the column's east edge. The partition's final count was already 0. Its 13 tracks are the count after the first pass, which the router's extra iterations clear.

::

  violation type: Vertical congestion
  comment: capacity:16 usage:20 congestion:4
  bbox = (136.8000, 2584.8000) - (144.0000, 2592.0000) on Layer -
  Tightest area (28.8, 2577.6) (57.6, 2606.4) um: 115% of what detailed routing can fill

Cause
-----

The routing guides that cross y = 2590 um in the west column were traced back through the repair buffers to their drivers and loads. Of 448 nets, 67 were hops of the top's clk scan chain between the west and the east column. The stitch cut the chain's flops in two at the median x, so the returning half took the rest of the west column together with the east column's egress registers, sorted by y alone, and the chain crossed between the columns 90 times. Each crossing runs north or south along the west column's east edge to the nearest channel, and the repair buffers of those hops stood there too (load_slew cells at x = 124 to 143 um). The remaining demand is the bridge's memory bus to all four partitions and the partitions' read data back (about 110 nets at mid height), the sequencer's bus to its four register sets, and the local wiring of the sequencer and the bad counts. The TopMetal1 via stacks at x = 23.7, 61.5, 99.3 and 137.1 um take part of Metal2 and Metal4, which is why the peaks fall in those gcells.

The sequencer's register sets and the ingress registers were already level with their partitions' pins (medians within the pin band for partitions 1 and 2, within 400 um for 0 and 3), so they were not the main cause.

Fix
---

- The scan stitch cuts the top's clk chain at the middle of the die, so it runs north through the whole west column and back south through the east column, and crosses between the columns once.
- The top's global route adjustments are 0.15 on Metal2 and 0.05 on Metal4 (from 0.3 and 0.15). The column's vertical wires are long bus runs with few pin accesses, and every remaining overflow edge had free tracks.

Two changes were tried and dropped. A placement density of 0.4 with routability-driven placement pushed 664 cells over the partitions' edges in global placement, which legalization then packed against the column's east edge, and the overflow rose to 815. Exclusive region fences for each partition's register set and stream registers held only the two clock gates, because the scan swap creates the flops anew and they lose their group. The empty fences only took room from the column, so they were removed. They would have to be filled after the scan swap to be of use.

Results
-------

============================  ==============  ==============  ==============  ==============
figure                        partition r4    partition r5    top r4          top r5
============================  ==============  ==============  ==============  ==============
global route overflow         0 (13 first)    0 (13 first)    542             0
WNS, slow, global route       +1.343 ns       +1.343 ns       +1.974 ns       +1.433 ns
WNS, slow, final              +1.350 ns       +1.350 ns       n/a             +1.396 ns
hold WNS, fast, final         +0.095 ns       +0.095 ns       n/a             +0.094 ns
router violations             0               0               0               0
cell area                     181,137 um2     181,137 um2     195,286 um2     196,558 um2
============================  ==============  ==============  ==============  ==============

The top's r4 figures at global route are from the run before the change. Its final figures were overwritten before they were recorded. The partition was not changed, and its layout was not rebuilt. Metal3 and Metal5 demand at the top fell from 41,253 and 40,361 to 22,248 and 14,355 once the chain stopped crossing the die. The tightest area is still at 116 to 117% of what detailed routing can fill. That check is the router's own and is not counted as overflow.

Sign-off of the timing and layout groups passed every item at both levels (15 groups each). The top's slack there is +1.583 ns at slow and +0.096 ns of hold at fast, and the partition's is +1.384 ns and +0.097 ns. The floorplan checks of both levels and the layout targets passed. DRC, LVS and the function groups were not run.
