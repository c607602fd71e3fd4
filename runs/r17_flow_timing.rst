Run 17: flow timing against sign-off, repair on the routed wires, local nets
============================================================================

Run 17 covers the layout work of release 1.3. The RTL, the testbench and the constraints are unchanged. Every figure below comes from layouts of both levels built to the final stage with the committed flow, and from partial sign-off runs (``--only slack,electrical,clocks``) on them; the release build is run 18.

Flow timing against sign-off
----------------------------

The router's own extraction leaves out the resistance of vias. On release 1.2's partition its routed nets had a median of 0.195 times the resistance of OpenROAD's extraction with the same rules file (mean 0.262, over 6,783 nets), and the difference per net came to 18.1 ohms for each via of the DEF, against the kit's 20 ohms a cut. The wire resistance agreed, and capacitance was 5% higher. Its ``-lef_res`` option takes the wire resistance from the LEF instead and agrees no better (0.578 median). OpenROAD's extraction of the partition's DEF, read back into the router, matched sign-off's parasitics net for net.

With those parasitics the top's setup still differed at its outputs. The router times an output delay given with a reference pin against the pin's capture-side arrival, late for hold and early for setup, less reconvergence credit, while sign-off's timer takes the pin's arrival on the check's own side. Every output read 0.24 ns worse at slow, and egress hold 0.12 ns worse at fast:

::

  out1_valid, hold at fast, release 1.2's final layout
  sign-off:  reference pin u_align.out1_data[19] at 1.1882 ns (early), required 1.2382 ns, slack +0.1778 ns
  router:    reference pin u_ring_bridge.count_limit[5] at 1.3506 ns (late), less 0.0412 ns of reconvergence,
             required 1.3593 ns, slack +0.0568 ns

That is the cause of the 286 delay cells on the top's egress ports in release 1.2. Hold repair at the clock tree and global routing stages saw the egress ports 0.12 ns short of sign-off and resized their buffers into delay cells. The reference pin that the flow happened to pick moved between releases 1.1 and 1.2, which changed how much of the egress registers' clock path it shared, so release 1.1 had 42. A try that delayed the egress registers' clock branch by one buffer, and each partition's clock pin by one more, also removed the port delay cells, but it added 76 delay cells at the registers' D pins and 2,100 um2 of port buffers that stayed large, and the top's leakage rose over release 1.0's. It treats the symptom, so it was not kept.

The flow now reads OpenROAD's extraction of each routed stage's DEF, with the capacitance scaled for each corner as sign-off scales it, and sets output delays that have a reference pin against the clock edge, moved by the pin's late arrival at slow for ``-max`` and its early arrival at fast for ``-min`` (the tools page, Parasitics). Input delays are timed alike by both. The constraints are read again once wires are estimated or extracted, because the reference pin follows the wires. The comparison is ``make timing-correlation`` (``scripts/timing_correlation.py``), which compares the flow's endpoint slacks in the functional mode with sign-off's.

==========================  ==============  ==================  ==================  =============================  ===========================
level, stage                flow            setup WNS, flow     difference          200 worst setup endpoints,     hold WNS, flow (sign-off)
                                            (sign-off)                              largest and mean difference
==========================  ==============  ==================  ==================  =============================  ===========================
partition, global routing   release 1.2     +1.913 (+1.923)     -0.010              +0.178, -0.007                 +0.100 (+0.081)
partition, final            release 1.2     +2.007 (+1.923)     +0.084              +0.086, +0.011                 +0.097 (+0.081)
top, global routing         release 1.2     +2.945 (+2.008)     +0.937              +1.079, +0.179                 +0.102 (+0.066)
top, final                  release 1.2     +2.663 (+2.008)     +0.654              +0.699, +0.094                 +0.100 (+0.066)
partition, global routing   release 1.3     +1.877 (+2.023)     -0.146              +0.834, -0.011                 +0.088 (+0.091)
partition, final            release 1.3     +2.019 (+2.023)     -0.004              -0.005, -0.001                 +0.091 (+0.091)
top, global routing         release 1.3     +1.576 (+1.978)     -0.402              -0.845, -0.017                 +0.051 (+0.051)
top, final                  release 1.3     +1.977 (+1.978)     -0.001              -0.008, -0.001                 +0.051 (+0.051)
==========================  ==============  ==================  ==================  =============================  ===========================

All figures are in ns, in the functional mode, setup at slow and hold at fast. The final stage of release 1.3 meets the targets (setup WNS within 0.10 ns, each of sign-off's 200 worst setup endpoints within 0.15 ns, hold WNS within 0.03 ns) at both levels. The rows of global routing compare with sign-off of the final layout, which repair after routing changed. Against the routed layout of the same netlist, before that repair, the estimates of global routing read:

==========  ======================  ===========================  ======================
level       setup WNS, GR (routed)  200 worst setup endpoints,   hold WNS, GR (routed)
                                    mean and largest
==========  ======================  ===========================  ======================
partition   +1.877 (+1.903)         -0.016, -0.172               +0.088 (+0.078)
top         +1.576 (+0.964)         +0.440, +1.033               +0.051 (+0.032)
==========  ======================  ===========================  ======================

The top's estimates read its long nets in the west column light: on the worst path, the nets of _04578_ and _04579_ carried 48 and 92 fF at global routing and 64 and 124 fF once routed, and the path lost 0.76 ns. Two other ways of estimating were tried on release 1.3's database of global routing. OpenROAD's own estimate with the platform's layer values read the top's worst 200 endpoints 0.28 ns too fast on average and single endpoints up to 1.35 ns too fast, and the partition's WNS 0.20 ns too slow; with the kit's 20 ohms a via it read 0.21 and 1.32 ns, and the partition 0.21 ns too slow. Neither removes the scatter at single paths, so the estimates stay as they were, and the repair after routing takes what they missed. The estimates of placement were not compared.

Repair after routing
--------------------

The final stage repairs in up to three rounds on the extracted wires: slew and load with a fifth in hand, setup to the routed margin, hold to the hold margin, and the slow drivers of the 20 worst setup paths of each group (over 0.9 ns, next larger size or a buffer beside the driver). Each round routes the touched nets again and extracts again. The hold repair keeps to the ends that miss its margin, since the router's hold repair also pads ends that meet it, against crosstalk that sign-off does not time (462 delay cells in one round of a first try). The margins are derived in the specification's Margins section: the top's recovery margin of 2.2 ns and the hold margins of 0.1 ns covered only the old optimism.

::

  gsd_top 10_final.log
  post-route round 1: setup 0.964 ns (slow), hold 0.032 ns (fast)
  post-route round 1: 10 slow drivers of the worst paths mended
  post-route round 1: 58 nets routed anew
  post-route round 2: setup 1.934 ns (slow), hold 0.051 ns (fast)
  post-route round 2: 4 slow drivers of the worst paths mended
  post-route round 3: setup 1.977 ns (slow), hold 0.051 ns (fast)

On sign-off's 20 setup paths of the top at slow (``make path-slews``), the worst driver's output slew fell from 1.179 ns (u_ring_bridge.response_data[13], sg13g2_sdfrbpq_1) and 1.173 ns (_04545_, sg13g2_nor2_1, on the worst path) to 0.886 ns (_03485_, sg13g2_nand3_1). The partition's worst was 0.621 ns and is 0.321 ns.

Local nets at the top
---------------------

The top's reset and test-control trees are grouped by column at every level, their cells are pulled along the path toward their drivers until every load lies within 85% of the wire rule, and held repeaters take what is still out of reach. Nets between the columns cross through a 60 um window at mid-width of each channel, on held repeaters. Tie nets are grouped until every pin lies within 60 um of its tie. The specification's Buffering section describes the grouping. The floorplan check holds the wire rule, the tie reach and the columns on the routed layouts, and failed on release 1.2's top:

::

  FAIL  wire rule: 35 of 7238 signal nets have a load over 1500 um from their driver, 0 of them explained, longest tree tree_65_net 3329 um (27 over), tie tie_330_net 3181 um (2 over), repair net9818 2404 um (6 over), other scan_out_1_link 1488 um (0 over)
  FAIL  tie cells: 29 of 150 tie cells with a load over 100 um away or over 8 pins tie_330 tie_407 tie_408
  FAIL  columns: 14 signal nets join the west column (x under 151.20 um) and the east column (x over 2512.32 um) net9611 net9818 tie_330_net tie_407_net

The router's noise estimate, run on the final layouts with sign-off's parasitics (``make noise-estimate``), flagged 16 nets of the top's core reset tree on release 1.2 and none in the partition. With the trees grouped by column it first flagged 51, because the last cells of a tree were pulled toward their drivers and left leaf nets of about 1.3 mm on reset pins, and leaf and middle nets were driven by sg13g2_inv_2 and inv_4. Keeping a reset tree's last cells at the centre of their registers gave 42. Triple spacing on the reset nets gave 49 and was not kept. Inverters of at least sg13g2_inv_8 in the top's reset trees gave 5, and were kept. Groups of the last level limited to 250 um around their centre gave 20 at the top, and 6 when limited in the east column alone, with more area and less setup slack, and were not kept.

Figures
-------

===================================  ========================  ========================
figure                               release 1.2 (run 16)      release 1.3 (this run)
===================================  ========================  ========================
partition setup, hold (sign-off)     +1.923, +0.081 ns         +2.023, +0.091 ns
top setup, hold (sign-off)           +2.008, +0.066 ns         +1.978, +0.051 ns
partition cell area                  169,374 um2               171,762 um2
top cell area                        186,526 um2               188,765 um2
hold cells, partition and top        4.35%, 5.21%              3.34%, 1.67%
delay cells on the top's outputs     286                       0
longest net, partition               tree 1,775 um, tie 423    tree 918, tie 85,
                                     um, repair 1,041 um,      repair 954, other 955 um
                                     other 1,050 um
longest net, top                     tree 3,329 um, tie 3,181  tree 1,295, tie 57,
                                     um, repair 2,404 um,      repair 1,366, other
                                     other 1,488 um            1,375 um
nets over the wire rule              24 and 35                 0 and 0
noise estimate, flagged nets         0 and 16                  0 and 5
worst slew on sign-off's setup       0.621 and 1.179 ns        0.321 and 0.886 ns
paths, partition and top
===================================  ========================  ========================

The cell area rose by 2,388 um2 in the partition and 2,239 um2 at the top. At the top the reset trees' larger inverters, the repeaters of the wire rule and of the channel windows and the extra level of the trees grouped by column outweigh the 286 delay cells that left the egress ports; in the partition the repair after routing added cells on paths that the estimates had read too fast. Power is given in run 18.

Not done or not checked
-----------------------

- The noise estimate still flags 5 nets at the top: tree_75_net, the crossing from a channel window to the east column (1,268 um, 0.97 of the supply), the two east-column leaf nets that it drives (u_align's registers, up to 0.97), one more that leaves the estimate with them, and tree_64_net in the west column (0.66). No reason is known why they could not upset a register, so the target is missed.
- The estimates of global routing were not calibrated: the tries above did not remove the scatter at single paths of the top.
- The router's own extraction is not used for timing any more; where the flow runs without the router, OpenROAD's extraction stands in unchanged.
