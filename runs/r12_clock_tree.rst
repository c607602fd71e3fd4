Run 12: clock tree, hold margin and repeater spacing
====================================================

Run 12 rebuilt both levels from a clean checkout of commit d654e12, beside the locked limits, with ``make signoff SIGNOFF_FLAGS=--record`` (12 cores, 28 minutes), which renewed the figure record.

Causes
------

Run 10's record gave three causes for the missed targets of release 1.1's first build (run 11): the partition's clock tree, its hold delay cells, and the top's repeaters. Each was read again on run 11's final layouts and sign-off reports before any change.

- Clock power. The power check's activity comes from the workload test, so the branches behind the 51 clock gates switch only when their registers load, and the ungated part of the tree draws nearly all of the tree's power. In run 11 that part had 74 buffers switching at the full clock rate (55 sg13g2_buf_8 at about 7.3 uW of internal power each and 19 sg13g2_buf_16 at about 14.5 uW), 1.11 mW of the partition's 2.256 mW, against 37 buffers in release 1.0's layouts. Their sinks are the 51 clock gates, the 36 registers without a gate and the ten memory clock pins. The registers without a gate lie in nine places across the 2.4 mm core, and each group hung at the end of a chain of three or four buffers, to meet the gated registers' arrival of about 1.4 ns and the memories' requested lead of 0.5 ns.
- Hold cells. 229 of the partition's hold cells sat on a register output that feeds the next register's data and scan inputs directly, where the capturing register's branch is later than the launching one. The hold margin of 0.13 ns had been set against a gap of 0.04 ns between the estimates and sign-off, read on run 10's tree.
- Top area and leakage. The top's long-wire repair, with no wire longer than 1 mm, placed 492 repeaters for length alone (sg13g2_buf_8, 11,600 um2 and 0.37 uW), where sign-off's worst slew at the top was 1.89 ns against a limit of 2.507 ns.

Tries
-----

Each try was a trial build from run 11's inputs with one change, judged by sign-off's parasitics, slack, electrical and power checks on its final layout (``--only``, 4 cores each, side by side). Power at the top counts the partitions' power as well, from each try's partition figure. Figures in italics missed a target.

Partition, against release 1.0's layouts under the same Liberty (baseline: 1.915 mW, 5.685 uW, 181,344 um2, setup +1.851 ns, hold +0.074 ns). Hold margin 0.13 ns unless given.

===  =====================================  ========  =======  ========  ========  =======  ===============
try  change from run 11                     power mW  leak uW  area um2  setup ns  hold ns  ungated buffers
===  =====================================  ========  =======  ========  ========  =======  ===============
--   none (run 11)                          *2.256*   *5.817*  178,230   +1.964    +0.090   74
P1   tree cells sg13g2_buf_8 only           *2.198*   *5.899*  181,222   +1.923    +0.109   85
P2   inverters offered to the tree as well  *1.968*   *5.755*  175,921   +1.878    +0.086   41
P3   no pin latency, skew bound 0.15 ns     1.802     *5.813*  178,495   *+1.519*  +0.097   33
P4   no pin latency, skew bound 0.8 ns      1.854     *5.734*  175,322   +1.909    +0.105   35
P5   P4 and hold margin 0.1 ns (kept)       1.852     5.590    169,374   +1.923    +0.081   35
P6   P4 and hold margin 0.115 ns            1.854     5.636    171,394   +1.896    +0.089   35
P7   pin latency kept, skew bound 0.8 ns    1.858     *5.698*  174,453   +1.921    +0.099   35
===  =====================================  ========  =======  ========  ========  =======  ===============

P2 took no inverter into the tree; its tree differs from run 11's only by the builder's other choices, which shows how far the count of ungated buffers moved with small changes under the narrow bound (41 to 85). With the wider bound it was 35 in every try, with or without the pin latency (P4 to P7). The pin latency was dropped, since the tree meets the lead without it, and the clock tree stage now checks the lead itself.

Top, with the partition of P5 unless given (baseline: 12.007 mW, 2.981 uW, 191,227 um2, setup +1.203 ns, hold +0.037 ns). Power counts the four partitions.

===  =======================================  ========  =======  =========  ========  ========
try  change                                   power mW  leak uW  area um2   setup ns  hold ns
===  =======================================  ========  =======  =========  ========  ========
T0   skew bound 0.8 ns, otherwise run 11      11.77     *3.080*  *192,709*  +1.571    +0.048
T1   T0 and hold margin 0.06 ns               11.73     *3.055*  *191,797*  +1.383    *+0.015*
T2   T0 and 1.5 mm repeater spacing (kept)    11.76     2.907    186,413    +1.598    +0.048
T3   T2 and hold margin 0.06 ns               11.78     2.900    185,834    +1.631    *+0.009*
T4   T2 with the top's skew bound at 0.15 ns  11.86     *3.013*  190,220    *+1.136*  +0.047
T5   T2 on the partition of P6                11.64     2.940    187,359    *+1.112*  +0.077
===  =======================================  ========  =======  =========  ========  ========

T5 shows how much the top's setup slack moves with the partition: its worst path, in the ring bridge's read-back logic, is launched and captured on two gated branches of the top's tree, whose arrivals differed by 0.36 ns there.

Three further tries changed nothing in the layout: a skew bound of 0.4 ns with the pin latency kept, and two kinds of skew on purpose in the tree, which the tree builder does not apply while a clock gate's hold is not mended by it.

The change
----------

- The clock tree's skew bound is 0.8 ns at both levels, and no latency is set on the memories' clock pins. The clock tree stage ends on a check that the latest memory clock pin leads the registers' median arrival at the slow corner by at least 0.5 ns; a case of the project's tests runs the stage with a lead of 2 ns asked for and sees it stop (``make test-memory-clock-lead``, in CI and in the own checks).
- Hold repair keeps 0.1 ns at both levels, release 1.0's margin.
- The top's long-wire repair leaves no wire longer than 1.5 mm. The partition keeps 1 mm.

Results
-------

::

  make signoff SIGNOFF_FLAGS=--record (d654e12):
  SIGNOFF PASS gsd_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS gsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  memory clock (clock tree stage, gsd_partition): latest memory clock pin 0.705 ns, median register 1.402 ns, lead 0.697 ns (at least 0.500)
  flat_timing func slow_1p08V_125C: setup 1.597 ns, hold 0.226 ns (across partition edges 2.014 and 0.528), 26850 endpoints, 0 unconstrained, 0 unannotated drivers: PASS
  flat_timing func fast_1p32V_m40C: setup 4.023 ns, hold 0.048 ns (across partition edges 4.023 and 0.123), 26850 endpoints, 0 unconstrained, 0 unannotated drivers: PASS
  hold_buffers gsd_partition: 4.35% hold cells, 1.96% memory input delay cells: PASS
  hold_buffers gsd_top: 2.88% hold cells: PASS
  buffer_trees: PASS (both levels)
  memory_clock_lead: rejected, Error: clock_tree.tcl, 44 memory clock lead 0.697 ns is under 2.000 ns

Every own check passed and every failing case was rejected, the new case of the memory clock lead among them.

============================================  ===================  ===================  ===================
figure                                        baseline             run 11               run 12
============================================  ===================  ===================  ===================
partition setup, func, slow                   +1.851 ns            +1.964 ns            +1.923 ns
partition hold, fast                          +0.074 ns            +0.090 ns            +0.081 ns
top setup, func, slow                         +1.203 ns            +1.241 ns            +1.598 ns
top hold, fast                                +0.037 ns            +0.063 ns            +0.048 ns
flat setup slow, hold fast                    not run              +1.241, +0.062 ns    +1.597, +0.048 ns
rebuffer cells, partition and top             1,479 and 1,808      112 and 537          106 and 483
placed cells, partition and top               8,247 and 8,639      6,994 and 8,358      6,481 and 7,986
cell area, partition (um2)                    181,344              178,230              169,374
cell area, top (um2)                          191,227              192,941              186,413
leakage, partition and top (uW)               5.685 and 2.981      5.817 and 3.084      5.590 and 2.907
total power, partition (mW)                   1.915                2.256                1.852
total power, top (mW)                         12.007               13.474               11.763
clock power, partition (mW)                   0.924                1.260                0.860
ungated clock buffers, partition              37                   74                   35
memory clock lead at slow and fast (ns)       not read             0.542 and 0.235      0.691 and 0.299
hold cells, partition and top (own check)     4.24% and 2.31%      8.41% and 4.51%      4.35% and 2.88%
tree cells over 8 loads, partition            1,133 (min 675)      703 (min 637)        703 (min 637)
tree cells over 8 loads, top                  1,369 (min 772)      740 (min 591)        711 (min 591)
most cells in series on a depth-rule tree     21 and 20            6 and 5              6 and 6
============================================  ===================  ===================  ===================

Every target of release 1.1 against the baseline is met at both levels: setup and hold slack at least the baseline's, and rebuffer cells, cell area, leakage and total power below it. The top's power counts each partition's own run (7.408 mW of its 11.763 mW). The memory clock lead is read on the final layouts with the slow and fast Liberty and the layout's extracted parasitics; the registers' clock arrivals at slow lie between 1.324 and 1.447 ns (run 11: 1.396 and 1.501 ns).

Cells added in layout
---------------------

From the own tree check's tables of run 12, against run 10's (run 11 built the same layouts):

==========  ==================  ==================
partition   run 10              run 12
==========  ==================  ==================
rebuffer    112, 617 um2        106, 650 um2
tie         191, 1,386 um2      191, 1,386 um2
tree        661, 6,993 um2      661, 6,993 um2
hold        681, 11,179 um2     239, 3,932 um2
clkbuf      373, 10,518 um2     329, 9,110 um2
input       155, 2,836 um2      155, 2,843 um2
output      133, 2,266 um2      133, 2,448 um2
max_length  70, 1,651 um2       70, 1,651 um2
load_slew   94, 2,217 um2       78, 1,840 um2
fanout      17, 401 um2         17, 401 um2
max_cap     9, 212 um2          8, 189 um2
ANTENNA     19, 103 um2         15, 82 um2
total       2,515, 40,380 um2   2,002, 31,523 um2
==========  ==================  ==================

=================  ==================  ==================
top                run 10              run 12
=================  ==================  ==================
rebuffer           537, 5,973 um2      483, 5,372 um2
tree               608, 10,458 um2     608, 10,449 um2
max_length         512, 12,077 um2     183, 4,317 um2
partition_antenna  1,087, 5,917 um2    1,078, 5,868 um2
output             364, 6,503 um2      364, 8,281 um2
clkbuf             352, 9,914 um2      358, 10,012 um2
input              202, 3,727 um2      202, 3,785 um2
tie                149, 1,081 um2      149, 1,081 um2
hold               99, 1,624 um2       140, 2,286 um2
load_slew          97, 2,288 um2       71, 1,675 um2
fanout             85, 2,027 um2       75, 1,813 um2
max_cap            5, 118 um2          13, 307 um2
ANTENNA            8, 44 um2           9, 49 um2
total              4,105, 61,750 um2   3,733, 55,294 um2
=================  ==================  ==================

In run 12, 115 of the partition's 155 input port cells and 95 of its 133 output port cells are the delay cell, for hold at the partition boundary. At the top, 322 of the 364 output port cells are sg13g2_buf_8 (run 10: mostly delay cells), because the partitions' new views move the top's hold needs; this costs 1,778 um2 of the top's 6,528 um2 saving.

Not done and weaknesses
-----------------------

- The top's setup slack moves with small changes elsewhere: tries T4 and T5 read +1.136 and +1.112 ns against run 12's +1.598 ns, under the baseline's +1.203 ns. The worst path is the ring bridge's read-back logic between two gated branches of the top's tree, whose relative arrival the tree builder sets, and the flow's estimates read the top 0.69 ns more optimistic than sign-off (+2.287 ns against +1.598 ns), so repair does not act on it. The build is repeatable, and run 13 rebuilt the same figures, but a later change to either level may bring the top under the baseline again.
- The wider skew bound allows the tree up to 0.8 ns between any two sinks. Only the memories use it; nothing in the flow bounds the registers' own spread besides the tree builder's balancing, and run 12 read 0.123 ns between the earliest and latest register at slow.
- The tries were judged by sign-off's parasitics, slack, electrical and power checks alone; only run 12 ran every check.
- The layout's placement-time noise estimate was not read again. No noise analysis was run.
