Run 17: flow timing against sign-off, repair on the routed wires, local nets
============================================================================

Run 17 covers the layout work of release 1.3. The RTL, the testbench and the constraints are unchanged. Its figures for release 1.3 come from run 18, the build of the release commit (run 18 record), and its figures for release 1.2 from run 16's layouts, read again with the scripts of this release. The tries that were not kept were built to the final stage with the committed flow of their time and read with partial sign-off runs (``--only slack,electrical,clocks``) and the own checks named with them.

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
partition, global routing   release 1.3     +1.899 (+2.067)     -0.168              +0.473, -0.008                 +0.071 (+0.091)
partition, final            release 1.3     +2.071 (+2.067)     +0.004              +0.004, +0.001                 +0.090 (+0.091)
top, global routing         release 1.3     +1.551 (+1.985)     -0.435              +0.754, +0.346                 +0.047 (+0.051)
top, final                  release 1.3     +1.984 (+1.985)     -0.001              -0.014, -0.001                 +0.051 (+0.051)
==========================  ==============  ==================  ==================  =============================  ===========================

All figures are in ns, as the script prints them, in the functional mode, setup at slow and hold at fast; a positive difference is the flow reading more slack than sign-off. The final stage of release 1.3 meets the targets (setup WNS within 0.10 ns, each of sign-off's 200 worst setup endpoints within 0.15 ns, hold WNS within 0.03 ns) at both levels. The rows of global routing compare with sign-off of the final layout, which repair after routing changed. Against the routed layout of the same netlist (stage 9, read with its own extraction, before that repair), the estimates of global routing read:

==========  ======================  ===========================  ======================
level       setup WNS, GR (routed)  200 worst setup endpoints,   hold WNS, GR (routed)
                                    mean and largest
==========  ======================  ===========================  ======================
partition   +1.899 (+1.880)         -0.015, -0.097               +0.071 (+0.054)
top         +1.551 (+0.850)         +0.459, +1.157               +0.047 (+0.026)
==========  ======================  ===========================  ======================

The estimates now take the technology LEF's via resistance (20 ohms a cut), where the platform's RC script sets 2; before that the top's 200 worst endpoints read 0.30 ns too fast on average and now 0.19 ns on a development build, and the partition's hold at its worst endpoint came within 0.001 ns of the routed layout. The top's estimates still read its long nets in the west column light: on the worst path, the nets of _04578_ and _04579_ carried 48 and 92 fF at global routing and 64 and 124 fF once routed, and the path lost 0.76 ns. Two other ways of estimating were tried on a database of global routing of this release. OpenROAD's own estimate with the platform's layer values read the top's worst 200 endpoints 0.28 ns too fast on average and single endpoints up to 1.35 ns too fast, and the partition's WNS 0.20 ns too slow; with the kit's 20 ohms a via it read 0.21 and 1.32 ns, and the partition 0.21 ns too slow. Neither removes the scatter at single paths, so the estimates of the top are calibrated only in the via resistance, and the repair after routing takes what they miss. The estimates of placement were not compared.

Repair after routing
--------------------

The final stage repairs in up to three rounds on the extracted wires: slew and load with a fifth in hand, setup to the routed margin, hold to the hold margin, and the slow drivers of the 20 worst setup paths of each group (over 0.9 ns, next larger size or a buffer beside the driver). Each round routes the touched nets again and extracts again. The hold repair keeps to the ends that miss its margin, since the router's hold repair also pads ends that meet it, against crosstalk that sign-off does not time (462 delay cells in one round of a first try). The margins are derived in the specification's Margins section: the top's recovery margin of 2.2 ns and the hold margins of 0.1 ns covered only the old optimism.

::

  gsd_top 10_final.log (run 18)
  post-route round 1: setup 0.849 ns (slow), hold 0.026 ns (fast)
  post-route round 1: 31 slow drivers of the worst paths mended
  post-route round 1: 152 nets routed anew
  post-route round 2: setup 1.926 ns (slow), hold 0.051 ns (fast)
  post-route round 2: 5 slow drivers of the worst paths mended
  post-route round 2: 11 nets routed anew
  post-route round 3: setup 1.984 ns (slow), hold 0.051 ns (fast)
  post-route round 3: 0 slow drivers of the worst paths mended

On sign-off's setup paths at slow (``make path-slews``: 20 paths at the top, 10 in the partition, as many as sign-off's report holds), the worst driver's output slew fell from 1.179 ns (u_ring_bridge.response_data[13], sg13g2_sdfrbpq_1) and 1.173 ns (_04545_, sg13g2_nor2_1, on the worst path) to 0.891 ns (_04334_, sg13g2_and2_1) at the top, and from 0.621 ns to 0.480 ns in the partition. A try with a threshold of 0.6 ns in place of 0.9 mended 83 cells over three rounds and gained 0.43 ns of setup at the top, but it added 3,469 um2 and made the noise estimate flag a reset net again, so it was not kept.

A power recovery on the extracted wires after routing, with the port buffers and the mended cells held, was tried too. It took 26 um2 from the partition, and 6 um2 when the cells between its ports and its registers were held as well, so that its views stayed as they were. It was not kept.

Local nets at the top
---------------------

The top's reset and test-control trees are grouped by column at every level, their cells are pulled along the path toward their drivers until every load lies within 85% of the wire rule, and held repeaters take what is still out of reach. Nets between the columns cross through a 60 um window at mid-width of each channel, on held repeaters. Tie nets are grouped until every pin lies within 60 um of its tie. The specification's Buffering section describes the grouping. The floorplan check holds the wire rule, the tie reach and the columns on the routed layouts, and failed on release 1.2's top:

::

  FAIL  wire rule: 35 of 7238 signal nets have a load over 1500 um from their driver, 0 of them explained, longest tree tree_65_net 3329 um (27 over), tie tie_330_net 3181 um (2 over), repair net9818 2404 um (6 over), other scan_out_1_link 1488 um (0 over)
  FAIL  tie cells: 29 of 150 tie cells with a load over 100 um away or over 8 pins tie_330 tie_407 tie_408
  FAIL  columns: 14 signal nets join the west column (x under 151.20 um) and the east column (x over 2512.32 um) net9611 net9818 tie_330_net tie_407_net

and passes on release 1.3 (run 18):

::

  pass  wire rule: 0 of 7156 signal nets have a load over 1500 um from their driver, 0 of them explained, longest tree tree_533_net 1291 um (0 over), tie tie_356_net 69 um (0 over), repair net8207 1371 um (0 over), other scan_out_4_link 1357 um (0 over)
  pass  tie cells: 0 of 166 tie cells with a load over 100 um away or over 8 pins
  pass  columns: 0 signal nets join the west column (x under 151.20 um) and the east column (x over 2512.32 um)

Noise estimate
--------------

The router's noise estimate, run on the final layouts with sign-off's parasitics (``make noise-estimate``), flagged 16 nets of the top's core reset tree on release 1.2 and none in the partition. With the trees grouped by column it first flagged 51, because the last cells of a tree were pulled toward their drivers and left leaf nets of about 1.3 mm on reset pins, and leaf and middle nets were driven by sg13g2_inv_2 and inv_4. Keeping a reset tree's last cells at the centre of their registers gave 42. Triple spacing on the reset nets gave 49 and was not kept. Inverters of at least sg13g2_inv_8 in the top's reset trees gave 6, which release 1.3 keeps:

::

  noise_estimate: gsd_top 6 nets flagged, 5 listed by name, worst tree_75_net 1.00 of the supply (run 18)
  tree_75_net  1.00                  1,269 um  tree_75 (sg13g2_inv_16), channel window to repeater_79 in the east column
  tree_64_net  0.73                    273 um  tree_64 (sg13g2_inv_16), west column
  tree_63_net  0.70                    326 um  tree_63 (sg13g2_inv_8), 8 reset pins in the west column
  tree_65_net  at most 1.00 (with tree_75_net)  u_align's reset pins, east column
  tree_66_net  at most 1.00 (with tree_75_net)  u_align's reset pins, east column
  one unnamed net that left the estimate with tree_75_net

Trials that were taken back on that layout showed how the estimate reads a net. A net is flagged when a pulse on it can reach reset pins: with any later net of the same chain held at a constant, an earlier one was no longer flagged, so a pulse at a repeater's input counts for every register below it. The net's own driver counts for little: sg13g2_inv_16 in place of inv_8 took tree_63_net from 0.70 to 0.63, and sg13g2_buf_16 at repeater_79 took tree_75_net from 1.00 to 0.99. A layout that put the crossing on Metal4 and Metal5 with four times the spacing left tree_75_net at 1.00.

A layout that kept every load of the top's reset trees within 675 um of its driver (45% of the wire rule) cleared the west column, and with three windows in each channel (at a quarter, a half and three quarters of its width), sg13g2_inv_16 for every inverter of the top's reset trees and sg13g2_buf_16 for their repeaters in a channel, it flagged no net at either level (build of commit 89b6de3, SIGNOFF PASS at both levels). It was taken back at commit 6251b78, because the core reset's branch to the east column then passed 10 cells in series (mux, three tree levels, five repeaters, the leaf and a repeater on the leaf net), where the trees may have 6; with windows at a third and two thirds of the channel and a reach of 855 um it passed 9, and scan_en 7. The top's leakage was 3.081 uW against 2.994 uW, and its tree stage's hold repair padded 306 ends against 203. The same reach in the partition made it flag four leaf nets driven by sg13g2_inv_4 (0.62 to 0.65), which sg13g2_inv_8 cleared in a trial. A single window with the largest cells on the crossing left tree_75_net at 1.00.

The crossing needs a path from the core reset's driver at the west column's lower half to the east column's registers of about 3.5 mm, through a channel that takes cells only in its windows. The estimate clears the chain with segments of about 600 to 800 um driven by the largest cells, which needs more cells in series than the trees may have. No layout was found that keeps both, so release 1.3 keeps the trees with at most 6 cells in series and lists the six nets as a miss.

Hold repair at the clock tree stage
-----------------------------------

Between development builds of the top that differed only in the reset trees, the tree stage's hold repair found between 192 and 484 ends (47 to 325 delay cells), most of them D pins of u_align's registers in the east column, fed by the partitions' outputs. In a build with 417 ends the east column's registers were clocked 0.06 ns later at fast than in release 1.3 and the partitions' clock pins 0.05 ns earlier; the tree builder's bound of 0.8 ns lets the two drift that far. The top's hold cells came out between 1.6% and 3.1% of cell area in those builds. Release 1.3 has 1.95%.

Figures
-------

===================================  ========================  ========================
figure                               release 1.2 (run 16)      release 1.3 (run 18)
===================================  ========================  ========================
partition setup, hold (sign-off)     +1.923, +0.081 ns         +2.067, +0.090 ns
top setup, hold (sign-off)           +2.008, +0.066 ns         +1.985, +0.051 ns
flow's final setup WNS against       +0.084 and +0.654 ns      +0.004 and -0.001 ns
sign-off, partition and top
top worst path (sign-off)            copy_address[12] to       copy_address[10] to
                                     response_data[3], worst   response_data[7], worst
                                     slew 1.173 ns (_04545_)   slew 0.891 ns on the 20
                                                               paths (_04334_)
partition cell area                  169,374 um2               172,477 um2
top cell area                        186,526 um2               188,402 um2
partition power, leakage             1.852 mW, 5.590 uW        1.810 mW, 5.688 uW
top power, leakage                   11.716 mW, 2.882 uW       11.553 mW, 2.994 uW
hold cells, partition and top        4.35%, 5.21%              3.44%, 1.95%
delay cells on the top's outputs     286                       0
longest net, partition               tree 1,775 um, tie 423    tree 853, tie 86,
                                     um, repair 1,041 um,      repair 959, other 948 um
                                     other 1,050 um
longest net, top                     tree 3,329 um, tie 3,181  tree 1,291, tie 69,
                                     um, repair 2,404 um,      repair 1,371, other
                                     other 1,488 um            1,357 um
nets over the wire rule              24 and 35                 0 and 0
noise estimate, flagged nets         0 and 16                  0 and 6
worst slew on sign-off's setup       0.621 and 1.179 ns        0.480 and 0.891 ns
paths, partition and top
===================================  ========================  ========================

The cell area rose by 3,103 um2 in the partition and 1,876 um2 at the top. At the top the reset trees' larger inverters, the repeaters of the wire rule and of the channel windows and the extra level of the trees grouped by column outweigh the 286 delay cells that left the egress ports; in the partition the repair after routing added cells on paths that the estimates had read too fast, and the wire rule's repeaters on its trees. Total power fell at both levels; leakage rose with the area, over release 1.0's (5.685 and 2.981 uW) at both levels.

Not done or not checked
-----------------------

- The noise estimate flags 6 nets at the top (above). No reason is known why they could not upset a register, so the target is missed.
- The estimates of global routing at the top are calibrated only in the via resistance; they still read single paths up to 1.16 ns too fast.
- Leakage is over release 1.0's at both levels: 5.688 against 5.685 uW in the partition and 2.994 against 2.981 uW at the top.
- The router's own extraction is not used for timing any more; where the flow runs without the router, OpenROAD's extraction stands in unchanged.
