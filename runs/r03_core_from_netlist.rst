Run 3: partition core from the netlist
======================================

The partition core is now sized from the synthesized netlist at 52% starting utilization and an aspect of two to one: 1,437,564 um2 of cells and memories gives 4,899 sites by 311 rows (2,351.5 um by 1,175.6 um), with a logic band of 364.9 um between the SRAM rows (commit bfcdca0).

============================  ==============  ==============  ==============  ==============
figure                        partition r2    partition r3    top r2          top r3
============================  ==============  ==============  ==============  ==============
utilization at floorplan      47.8%           52.0%           n/a             n/a
placed WNS, slow              +0.555 ns       +1.573 ns       -0.679 ns       +2.771 ns
routed WNS, slow              +0.990 ns       +1.667 ns       +0.314 ns       +0.913 ns
routed hold WNS, fast         +0.089 ns       +0.081 ns       +0.068 ns       +0.091 ns
global route overflow         0               1               232             4,801
router violations             0               0               0               0
============================  ==============  ==============  ==============  ==============

Two flops of the bad counts had been legalized into the channel above u_part2, which the floorplan check reported. The channels now carry hard blockages, because no net runs along them.

The top's global route overflow grew to 4,801 tracks, all vertical, on Metal2 and Metal4 at the west column's east edge near mid height, where the sequencer's four register sets fan out to the four partitions:

::

  violation type: Vertical congestion  capacity:22 usage:26
  bbox = (144.0000, 2167.2000) - (151.2000, 2174.4000)

The router finished with no violation, but detailed routing should start with no overflow. The cause is the placement of the per-partition register sets of the sequencer near the sequencer rather than beside their partitions, and a 146.4 um column. Not yet fixed.
