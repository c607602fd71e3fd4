Run 10: one Liberty revision and planned buffer trees
=====================================================

Run 10 has two parts. The baseline is sign-off of release 1.0's layouts, unchanged, under the installed kit's standard-cell Liberty (revision 0.1.4) at all three corners. The build is ``make signoff`` of commit 8ca177d (``SIGNOFF_FLAGS=--record``, which renewed the figure record), whose layout builds the buffer trees as planned trees and leaves the repair of long nets, slew and hold to the router's repair.

Baseline
--------

The baseline ran ``signoff run`` on both levels of run 9's build, in a checkout of commit 381885c beside the locked limits:

::

  SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

Under revision 0.1.4 the partition's setup slack fell from +1.895 to +1.851 ns and its hold slack from +0.095 to +0.074 ns. At the top they fell from +1.255 to +1.203 ns and from +0.069 to +0.037 ns. Nothing failed, so nothing else changed for the Liberty.

The own tree check (``make buffer-trees``) on release 1.0's final netlists fails with 40 items in the partition and 81 at the top:

::

  summary  gsd_partition  54 trees over 8 sinks with 1133 cells against a minimum of 675, largest depth 21 on 7 depth-rule trees, 118 tree cells on constant nets, at most 227 sinks on one of 1292 tie cells
  items  gsd_partition  constant 1, tie fanout 1, depth 3, size 35, explanation 0
  summary  gsd_top  123 trees over 8 sinks with 1369 cells against a minimum of 772, largest depth 20 on 5 depth-rule trees, 227 tree cells on constant nets, at most 1152 sinks on one of 7 tie cells
  items  gsd_top  constant 1, tie fanout 1, depth 4, size 75, explanation 0

Cause and fix
-------------

Timing-driven global placement repaired slew, load and fanout as it spread the cells, and its repair built every wide net as chains of inverter pairs and buffers (1,479 cells named rebuffer in the partition, 1,808 at the top). Tie cells stood behind buffers, and the resets passed up to 16 and 17 buffers in series.

Placement now leaves the netlist alone, and detailed placement plans a tree for every net of more than eight loads and groups the loads of each tie cell by eight, as the specification's buffering section describes. The tree nets are held against later repair, except those into the memories and partitions, which need the memories' slew limit and hold delay cells, and repeaters along the top's west column. Repair keeps the netlist's logic and inverters. Hold repair keeps a margin of 0.13 ns in the partition, since sign-off read its hold 0.04 ns below the flow's estimates. Area and power are recovered above a setup slack of 1.95 ns in the partition and 1.5 ns at the top, and the top's repair uses neither inv_1 nor inv_2, because these had driven long nets that sign-off timed up to 0.9 ns slower than the estimates.

Results
-------

::

  make signoff (8ca177d):
  SIGNOFF PASS gsd_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS gsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  buffer_trees: gsd_partition ... items constant 0, tie fanout 0, depth 0, size 0, explanation 0: PASS
  buffer_trees: gsd_top ... items constant 0, tie fanout 0, depth 0, size 0, explanation 0: PASS

Every own check passed and every failing case was rejected.

============================================  ===================  ===================
figure                                        baseline             run 10
============================================  ===================  ===================
partition setup, func, slow                   +1.851 ns            +1.964 ns
partition hold, fast                          +0.074 ns            +0.090 ns
top setup, func, slow                         +1.203 ns            +1.241 ns
top hold, fast                                +0.037 ns            +0.063 ns
flat setup slow, hold fast                    not run              +1.241 ns, +0.062 ns
top's worst setup path                        reset recovery,      ring bridge logic
                                              17 buf_8 in series
rebuffer cells, partition and top             1,479 and 1,808      112 and 537
placed cells, partition and top               8,247 and 8,639      6,994 and 8,358
cell area, partition (um2)                    181,344              178,230
cell area, top (um2)                          191,227              192,941
leakage, partition and top (uW)               5.685 and 2.981      5.817 and 3.084
total power, partition (mW)                   1.915                2.256
total power, top (mW)                         12.007               13.474
clock power, partition (mW)                   0.924                1.260
hold cells, partition and top (own check)     4.24% and 2.31%      8.41% and 4.51%
tree cells over 8 loads, partition            1,133 (min 675)      703 (min 637)
tree cells over 8 loads, top                  1,369 (min 772)      740 (min 591)
most cells in series on a depth-rule tree     21 and 20            6 and 5
============================================  ===================  ===================

The setup and hold slack of both levels, the rebuffer count and the partition's cell area meet the targets. The top's cell area, and the leakage and total power of both levels, do not:

- The partition's clock tree draws 0.34 mW more. The layout's clock tree builder gave the 97 sinks of the ungated clock (51 clock gates, 36 registers, 10 memory clock pins) 43 leaf buffers where it had given 26, and 74 buffers in all that toggle at the full clock rate where it had given 37, to build the memories' 0.5 ns early clock into the other branches. With placement's own repair left on and its buffers taken out again at detailed placement, the same step gave 22 leaf buffers and 2.03 mW, but the partition's hold then read +0.062 ns. An early clock of 0.3 ns gave 1.99 mW and setup +1.77 ns. Neither met both targets, and neither was kept.
- Hold repair to the 0.13 ns margin adds delay cells (681 in the partition against 208), whose leakage outweighs the cells that the trees save.
- At the top the ban on inv_1 and inv_2 leaves buf_8 repeaters on the long nets (512 against 307), 1,714 um2 over the baseline's area.

The top's power counts each partition's own run, so the four partitions account for 1.36 mW of the top's 1.47 mW.

Cells added in layout
---------------------

The own tree check writes these tables from the final netlists. A cause is the layout's name for the step that added the cell: rebuffer (setup repair and area recovery), max_length (long wire), load_slew (slew), max_cap (capacitance), fanout (fanout limit), hold, input and output (ports), tree and tie (the planned trees and tie cells), clkbuf (clock tree), ANTENNA and partition_antenna (diodes). Each class serves a report: the ports sign-off's buffer at every switching port, hold the hold slack, the slew, capacitance and fanout repairs sign-off's electrical limits, and the rebuffer cells the area recovery, which replaces larger repairs with them. The long-wire class was tried without in the partition, with the hold margin then at 0.1 ns: sign-off's slew and slack checks still passed, but setup read +1.850 ns and hold +0.050 ns, under the baseline, so the class stays for the slack targets. At the top it is needed for slew along the west column.

==========  ==================  ==================
partition   release 1.0         run 10
==========  ==================  ==================
rebuffer    1,479, 12,777 um2   112, 617 um2
tie         1,290, 9,362 um2    191, 1,386 um2
tree        none                661, 6,993 um2
hold        208, 3,426 um2      681, 11,179 um2
clkbuf      357, 9,967 um2      373, 10,518 um2
input       155, 2,589 um2      155, 2,836 um2
output      133, 2,310 um2      133, 2,266 um2
max_length  62, 1,462 um2       70, 1,651 um2
load_slew   13, 307 um2         94, 2,217 um2
fanout      50, 1,179 um2       17, 401 um2
max_cap     none                9, 212 um2
ANTENNA     24, 131 um2         19, 103 um2
total       3,771, 43,509 um2   2,515, 40,380 um2
==========  ==================  ==================

=================  ==================  ==================
top                release 1.0         run 10
=================  ==================  ==================
rebuffer           1,808, 19,516 um2   537, 5,973 um2
tree               none                608, 10,458 um2
max_length         307, 7,263 um2      512, 12,077 um2
partition_antenna  1,081, 5,884 um2    1,087, 5,917 um2
output             364, 8,165 um2      364, 6,503 um2
clkbuf             376, 10,611 um2     352, 9,914 um2
input              210, 3,879 um2      202, 3,727 um2
tie                5, 36 um2           149, 1,081 um2
hold               65, 1,061 um2       99, 1,624 um2
load_slew          16, 377 um2         97, 2,288 um2
fanout             122, 2,878 um2      85, 2,027 um2
max_cap            7, 165 um2          5, 118 um2
remap              4, 29 um2           none
ANTENNA            9, 49 um2           8, 44 um2
total              4,374, 59,913 um2   4,105, 61,750 um2
=================  ==================  ==================

In run 10, 113 of the partition's 155 input port cells and 120 of its 133 output port cells are the delay cell, for hold at the partition boundary.

Nets over the size bound
------------------------

32 nets have more tree cells than 1.25 times their fanout-8 minimum, and the own check accepts them only as listed with their reason. In the partition they are the read address bits u_control.read_address[0] to [9], 12 loads each on the address pins of all five memories, with 4 to 5 cells against a minimum of 2. At the top they are test_mode (59 loads, 12 cells against 8), u_ring_bridge.copy_address[0] to [3], copy_data[0] to [15] and copy_write, whose loads include the four partitions' memory ports along the 4.8 mm west column. The leaf nets into the memories and partitions are left to repair, which adds the cells. Two paths from OpenSTA on run 10's final netlists with sign-off's slow parasitics show them (columns fanout, capacitance in pF, slew and delay in ns):

::

  u_control.read_address[9] to the low pedestal memory's A_ADDR[9]
     2    0.029    0.168    0.449    1.999 v u_control.read_address[9]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    0.065    0.067    0.210    2.208 v tree_564/X (sg13g2_buf_8)
     4    0.146    0.121    0.195    2.403 v load_slew8548/X (sg13g2_buf_8)
     3    0.140    0.117    0.303    2.706 v load_slew8549/X (sg13g2_buf_8)
                   0.163    0.019    2.726 v u_pedestal_low.u_sram.u_ram/A_ADDR[9]

  u_ring_bridge.copy_data[0] to u_part0, the far partition
     1    0.051    0.331    0.573    3.479 ^ u_ring_bridge.copy_data[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     4    0.572    0.129    0.178    3.657 v tree_439/Y (sg13g2_inv_16)
     6    0.267    0.376    0.842    4.499 ^ tree_438/Y (sg13g2_inv_16)
     2    0.096    0.105    0.307    4.806 ^ fanout11793/X (sg13g2_buf_8)
     2    0.233    0.191    0.246    5.051 ^ max_length12479/X (sg13g2_buf_8)
                   0.255    0.091    5.143 ^ u_part0/mem_wdata[0] (gsd_partition)

The address net runs along the memory row, where the memories' address pins allow 0.595 ns of slew at the slow corner, and repair splits it in two. The request word reaches u_part0 about 4 mm from the ring bridge. test_mode is constant in every mode, so no path times it, and its extra cells are fanout and slew repair on its leaf nets into the partitions and the clock gates of the west column.

Not done and weaknesses
-----------------------

- The layout's own noise estimate, during placement and global routing, flags up to 28 nets of the top's reset tree and 23 of the partition's that switching neighbours could pulse by up to the full supply. Release 1.0's build had one such net at each level. The reset trees keep double spacing, and the estimate is not repeated on the routed layout. Sign-off runs no noise analysis, and none was run here.
- The top's setup slack (+1.241 ns) is 0.038 ns above the baseline. The flow's estimates read the top's long nets and ring bridge logic up to 0.6 ns faster than sign-off, so its own figures cannot be trusted there.
- Tries that were rejected at global route or by a quick sign-off of slack and slew: tree nets over 1 mm left open to repair (the top's reset again reached 17 cells in series), repeaters placed by the tree script on every branch over 1 mm (44 items of the tree check and a slew failure at the top), and a setup margin in the top's repair (worse slack).
