Design review
=============

The plan was reviewed twice by readers who had no part in it. Each finding below was shown with a failing case and led to the stated change in the specification. No requirement was eased. The last column names the testbench run or the flow check that covers the finding. The findings run from the first plan to the plan of release 2.0.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At n = 1 the variance estimate has one degree of freedom, and a limit of four times the true variance flagged about 9% of healthy pixel cells in the first frames of a burst. The flag is sticky.
     - serious
     - The variance limit applies only once w has reached K.
     - bench run bursts: healthy noisy pixels flag none; a noisy pixel is flagged once w = K
   * - R2
     - A plain shift at w = 7 loses every increment below 128 quarter-ADC units, and a pixel at 1000.3 ADC with sigma 2 settled at 994.25.
     - serious
     - Dithered rounding from a per-lane LFSR with a fixed seed, one step per beat, followed by the reference model.
     - bench run bursts: long burst compared word for word, pedestal bias checked
   * - R3
     - A ring access issued at the edge after a header reached the SRAM in the first beat's cycle.
     - serious
     - Every header clears idle from the edge that registers it, and the bridge reads that register directly.
     - bench run ring: accesses in each cycle around a header and its first beat
   * - R4
     - Partitions that took four adjacent rows never checked rows 4, 8 and 12 against their upper neighbor.
     - serious
     - Partition p takes rows p, p + 4, p + 8 and p + 12, and the top supplies the upper neighbors' stages.
     - bench run bursts: wrong stages in rows 3, 4, 7, 8, 11 and 12
   * - R5
     - A flag cleared and set again counted twice, and counts read 0 after a core reset while flags stayed set.
     - minor
     - A bad count is the number of flags set since the count was last cleared, and the ring can write it.
     - bench run ring: clear, re-flag, core reset and count write; the bench of bad counts over a core reset: no count after a reset swept over a new flag's path to its count
   * - R6
     - Resets cleared holding registers that the other domain was sampling, and a request during a core reset was answered ok.
     - serious
     - Holding registers have no reset, and the ring answers core in reset from its own copy of the core reset.
     - bench runs resets and reset_ring
   * - R7
     - Asynchronously reset registers moved SRAM pins inside the setup and hold window when a core reset landed mid-burst.
     - serious
     - SRAM pin registers have no reset, and MEN is gated by a registered copy of the reset.
     - bench run resets: core reset mid-burst, then every word old or new
   * - R8
     - Long, short and overlapping frames made a read and a write meet on one word.
     - minor
     - Frames are counted to 64 beats, with a one-deep held header and sticky errors.
     - bench run malformed
   * - R9
     - A master filling every empty slot starved the node's response.
     - minor
     - The taken slot travels on as a reserved slot that only this node fills.
     - bench run ring: full ring with retries
   * - R10
     - The partition grid used Metal4 straps.
     - serious
     - Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps as supply pins.
     - floorplan check in CI; grid and ir checks of sign-off
   * - R11
     - The SRAM hold budget used the fast corner only.
     - minor
     - One delay cell budgeted for each registered SRAM input, at most 3% of cell area.
     - hold-buffer area script; hold slack at both corners
   * - R12
     - A 460 um band between the SRAM rows left no room for a halo.
     - minor
     - SRAMs against the core edges with a 20 um halo toward a 418 um band.
     - floorplan check in CI

Second review
-------------

The second review read the plan and the requirements without running anything. Each case held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A core reset that asserted asynchronously just before an edge cleared the pipeline registers at slightly different times, and the SRAM pin registers and the registered reset copy could sample a mix, so port B wrote a corrupt word.
     - serious
     - Both edges of each reset are synchronized, so the reset is launched by a register and timed for recovery and removal. The SRAM pin registers take a complete old value at the reset edge and a disabled write at the next.
     - bench run resets: core reset at random phases mid-burst; recovery and removal slack in sign-off
   * - C2
     - The ring side's copy of the core reset asserted asynchronously, so one decision could split between registers and a reserved slot could circulate with no pending request.
     - serious
     - The ring side's copy is the core reset pin through a two-flop synchronizer, and only that copy is used. A reserved slot with nothing pending is answered busy.
     - bench run reset_ring: core reset in each cycle of a ring transfer
   * - C3
     - After an interrupted burst, a data frame outside a burst left the sequencer idle, and a ring read met the frame's first beat on port A.
     - serious
     - Idle also requires that no frame is open and that the pipeline has drained.
     - bench run outside
   * - C4
     - A pixel that reported the wrong stage in a medium burst was averaged into the medium pedestal and variance, moving the pedestal by 62.5 ADC units in one frame.
     - serious
     - Pedestal and variance are updated only when the reported stage equals the forced stage. The mismatch is still counted.
     - bench run bursts: a pixel reporting high in a medium burst keeps its words

Findings of verification
------------------------

The testbench found one fault in the plan's ring protocol after the reviews. The change was read against the cases above and opens none of them again.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - After a ring reset, the reserved slot of a lost request came round while a newer request was pending, took that request's response and delivered it under the lost request's address (34 times in one reset run), also when the newer request had the lost one's write bit and address and other data.
     - serious
     - A reserved slot is filled only when it equals the pending request in every field but the kind, its data included. Any other slot of this node is answered busy. A lost slot equal to the pending request in every field can carry its response, since the two requests are the same operation.
     - bench runs reset_ring, seeds 1 and 5, which also send a request with the lost one's write bit and address and other data (both fail on a node that compares only the write bit and address)

Findings at closure
-------------------

A reading of the first signed-off build found two gaps. Neither change eases a requirement.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Both sign-off modes held scan_en by case analysis (0 in func, 1 in shift), so no sign-off mode timed the scan-enable network from its port to the SCE pins of the scan flops, nor the capture edge at the shift clock. Only the layout's own mode timed it, through a multicycle at the functional clock.
     - serious
     - In shift mode scan_en is timed as a test input, with 40% of the shift period outside the top and the partition's port budget inside it. test_mode stays at 1. Shift mode then times scan_en to every SCE pin and the functional D paths at 40 ns, setup at slow and hold at fast, at both levels and flat.
     - sign-off slack in shift at both levels; the own scan-enable check, run 9: setup +12.131 ns and hold +0.300 ns to the partition's 1,700 SCE pins, +16.730 ns and +0.315 ns to the 8,446 of the flat top
   * - S2
     - The south SRAM row stood against the east core edge and the north row was centred over it, with no reason given. The longest net to an SRAM pin ran 1,335.8 um.
     - minor
     - Both rows are centred on the core, and the specification's floorplan section gives the reason and the numbers.
     - run 8 at global route: 4.3% less placed wire, longest SRAM net 1,095.1 um, setup slack +1.762 ns against +1.684 ns

Findings for release 1.1
------------------------

A reading of release 1.0's final netlists found four gaps in how the layout buffers the design (B1 to B4), and the first build of release 1.1 missed its power and area targets (B5). No change eases a requirement.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Sign-off timed the standard cells with the flow's copy of the Liberty (revision 0.1.3), while layout, the timing views, the flat timing and the hand-off check used the installed kit's revision 0.1.4. The hand-off check read 0.02 to 0.09 ns less slack than sign-off.
     - minor
     - Both sign-off configurations name the installed kit's Liberty at all three corners. The SRAM's Liberty was the kit's already.
     - run 10 baseline: release 1.0's layouts under revision 0.1.4 pass sign-off at both levels (setup +1.851 and +1.203 ns, hold +0.074 and +0.037 ns)
   * - B2
     - One tie cell of the partition drove 227 reset pins through 118 buffers and inverters, up to 21 in series, and one of the top drove 1,152 pins through 227.
     - minor
     - Each tie cell drives at most eight pins, grouped by placement, and stands beside them.
     - own tree check, run 10: 191 and 150 tie cells, at most 8 pins each, no cell on a constant net
   * - B3
     - Repair built the high-fanout nets as chains. scan_en reached its 1,700 pins through 466 cells, 13 in series, the partition's core reset passed 16 buf_8 in series, and the top's worst setup path was a recovery path through 17 buf_8.
     - serious
     - Every net of more than eight loads is built as a planned tree of inverter levels with fanout 8, leaf groups split by placement, as the specification's buffering section describes.
     - own tree check, run 10: at most 6 cells in series, 703 and 740 tree cells against fanout-8 minimums of 637 and 591, 32 nets over the bound listed with their reason; the top's worst setup path is a logic path of the ring bridge
   * - B4
     - The cells that layout adds were not accounted for by cause, and 147 input and 114 output ports of the partition stood behind delay cells with no reason given.
     - minor
     - The own tree check writes the added cells by cause with count and area, and the specification gives the reason for the ports' delay cells (hold at the partition boundary).
     - run 10 record: the table of added cells at both levels, before and after
   * - B5
     - The first build of release 1.1 (run 11) drew more power than release 1.0 under the same Liberty (2.256 against 1.915 mW in the partition, 13.474 against 12.007 mW at the top), with more leakage at both levels and more cell area at the top. The partition's ungated clock had 74 buffers at the full clock rate, to meet a -0.5 ns latency on the memories' clock pins by delaying every other branch, its hold margin of 0.13 ns added 681 delay cells, and the top's long-wire repair placed 512 repeaters at 1 mm.
     - serious
     - The clock tree's skew bound is 0.8 ns and the memories' pins carry no latency: the tree leaves them on its upper levels, and the clock tree stage checks that they lead the registers by at least 0.5 ns. Hold repair keeps 0.1 ns at both levels. The top's repeaters stand at most 1.5 mm apart.
     - runs 12 and 13: 1.852 and 11.763 mW, 5.590 and 2.907 uW, 169,374 and 186,413 um2, setup +1.923 and +1.598 ns, hold +0.081 and +0.048 ns, all against the baseline; memory clock lead 0.697 ns, and its failing case in CI

Findings for release 1.3
------------------------

A reading of release 1.2's build against its sign-off found that the flow timed its routed layouts on its own terms (B6, B7), that the top's worst path ran small gates on long nets (B8), that nets at the top crossed the die against the wire rule (B9) and that the top's egress ports carried delay cells with no recorded cause (B10). The first cut of release 1.3 left two of its targets open (B11, B12), the second closed B11, and the third closed B12 after the development for it found that the top's hold repair and its nets between the columns turned on small changes of the partition's views (B13). No change eases a requirement.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B6
     - The router's own extraction leaves out via resistance, so the flow timed routed nets with a fifth of sign-off's resistance and read the top's final setup 0.65 ns better than sign-off. The top's power recovery kept 2.2 ns of margin only to absorb that.
     - serious
     - Routed stages read OpenROAD's extraction of their DEF, one file a corner, and read the constraints again on it. The margins are derived from the measured agreement (specification, Margins).
     - ``make timing-correlation``, run 17 record, run 19: final setup and hold WNS within 0.005 ns of sign-off at both levels, each of the 200 worst setup endpoints within 0.015 ns
   * - B7
     - The router times output delays with a reference pin on the pin's capture-side arrival, which read every output 0.24 ns worse at slow and egress hold 0.12 ns worse at fast than sign-off, and hold repair put 286 delay cells on the top's egress ports (42 in release 1.1).
     - minor
     - In the router's sessions such delays are set against the clock edge, moved by the arrival that sign-off takes (the tools page, Parasitics).
     - run 17 record, run 19: no delay cell on an output port; top hold cells 1.95% of cell area against 5.21%
   * - B8
     - On the top's worst path (the ring bridge's read-back logic) sg13g2_nor2_1 _04545_ drove 90 fF with 1.17 ns of output slew, and three more small gates drove 57 fF or more.
     - minor
     - Repair after routing works on the extracted wires and, in each round, gives a slow driver on a group's 20 worst setup paths the next larger size or a buffer beside it.
     - ``make path-slews``, run 19: worst output slew on sign-off's setup paths 0.891 ns at the top against 1.179 ns, limit 1.0 ns
   * - B9
     - Leaf nets of the top's core-reset tree and two tie nets joined registers of the west and the east column (up to 4.3 mm), two repair nets ran 2.4 mm between the columns, and tree nets, held against repair, ran up to 3.1 mm along the west column: 35 nets over the wire rule at the top and 24 in the partition. The router's noise estimate flagged 16 reset-tree nets at the top.
     - serious
     - Trees are grouped by column, held repeaters keep every load within the wire rule, nets between the columns cross through a repeater window in each channel, tie cells reach at most 100 um, and the top's reset trees take inverters of sg13g2_inv_8 and larger.
     - floorplan check on the routed layouts (fails on release 1.2's top), ``make noise-estimate``, run 17 record, run 19: no net over the wire rule, no tie load over 100 um, no net between the columns; 6 nets flagged at the top against 16, listed in the README as a missed target
   * - B10
     - The egress delay cells of B7 raised the top's hold cells from 2.88% to 5.21% of cell area, and no run record gave their cause.
     - minor
     - As B7; run 17's record gives the cause with the figures of one port.
     - run 17 record
   * - B11
     - The router's noise estimate still flags six nets of the top's core reset tree: its crossing from the mid channel's window to the east column (1,269 um, 1.00 of the supply), the leaf nets below it to u_align's reset pins, and two nets in the west column (0.73 and 0.70).
     - serious
     - The estimate adds its figure up along a chain and does not see wire spacing. A crosstalk check of every reset net now gives each net's excursion against the margins of the pins that it reaches. It found two leaf nets of 1.6 and 1.7 mm beside the header bus in the east column at and over the margin, so a reset leaf there takes only registers within 300 um of its inverter (specification, Buffering and Crosstalk on the reset nets).
     - ``make reset-crosstalk`` (fails on the same layouts with twice the switching share), run 20 record, run 22: worst excursion 0.462 V against 0.594 V at fast and 0.420 V against 0.488 V at slow; run 25: 0.467 V against 0.578 V and 0.403 V against 0.476 V; the five nets that the estimate flags listed in the README with their excursions
   * - B12
     - Leakage is over release 1.0's at both levels (5.688 against 5.685 uW, 3.012 against 2.981 uW), with the area that the wire rule, the trees by column and the repair after routing added.
     - minor
     - The clock gates' tree roots take sg13g2_buf_8 where their load allows, and a power recovery on the extracted wires resizes cells down to the routed setup margin in the repair after routing (specification, Clock tree and Margins).
     - sign-off power, runs 23 to 25: 5.631 and 2.938 uW, against release 1.0's 5.685 and 2.981 uW
   * - B13
     - At the top, legalization took cells that global placement had left over the partitions to the nearer column, and the paths from the partitions' outputs into u_align's registers met hold at about +0.004 ns after the tree. Each change of the partition's views then moved the top between 2 and 22 nets across the channels and between about 50 and 300 hold cells at the tree stage.
     - minor
     - Such cells go to the column of the cells that they share nets with, before scan stitching, and each partition's clock pin takes buffers after the tree until hold from and into the partitions is balanced (specification, Floorplan and Clock tree).
     - run 23 record, run 25: 2 nets across the channels, 4 hold buffers at the tree stage, top hold cells 1.72% of cell area

Release 1.4 review
------------------

The plan of release 1.4 (spare cells and the stage-code-10 change as a metal-only ECO) was reviewed before its implementation, with findings S1 to S4. The implementation was then read by one reader who had no part in it, who rechecked S1 to S4 on the built layouts and found R1 to R6 (their ids belong to this table). R1 to R6 concern the ECO stage, which release 2.0, with the change in its RTL, does not have, and their covering runs are those of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The project's tree check failed every tie net that reaches a buffer, delay cell or added inverter, so each cluster's tied sg13g2_inv_2, sg13g2_buf_8 and delay cell failed the base. The reset test matched every flip-flop to an RTL register bit by name and stopped at a spare flip-flop; the test generator's model stopped on a spare flip-flop whose clock a tie cell drives; after the ECO, ERRORS bit 7 sits in a flip-flop with a spare's name.
     - serious
     - Spares are named spare_*. The own checks that count cells, trees, tie nets or flip-flops leave out a spare whose every input is on a spare tie (the tree check, the hold-cell count, the cell counts, the scan model of the reset test and the pattern checks, and the test generator's fault lists, which put unused spares' faults in a class of their own). A used spare is read as the register or function that the ECO stage's map gives it. Each changed check keeps its failing cases, and the tree check gets one with a buffer that is not a spare on a tie net.
     - ``make own-checks`` for the base and the ECO layout sets in runs 27 and 29, each changed check with its failing cases
   * - S2
     - Cells of the top's channel windows lie over 1,150 um from either column, so a 300 um reach cannot hold at the top without spares in a channel; the columns alone need 17 clusters at 300 um, 2.23% of the top's cell area against the 2% cap.
     - serious
     - The reach is 300 um over the partition's logic band and 450 um over the top's columns, in step with the wire rules of 1 mm and 1.5 mm. The channel windows hold repeaters only and get no spares. The cluster count is derived from the reach (specification, Spare cells).
     - floorplan check on both base layouts, which fails on the partition without cluster c03 and on the top without cluster c02
   * - S3
     - 17 clusters at about 3.55 nW each add 60 nW to the top's 2.938 uW, over release 1.0's 2.981 uW; the 2% area cap does not bound leakage.
     - serious
     - Spares take at most 1.5% of each level's leakage as well, and the top's clusters carry no delay cell. The README gives the comparisons with releases 1.0 and 1.3 without and with the spares.
     - floorplan check (leakage share): 1.05% and 1.36% of the cells' leakage in run 29; sign-off power in run 29: the top's 2.958 uW with its spares is under release 1.0's 2.981 uW (run 27 had read 2.985 uW, 3.5 nW over it, with 109 hold cells at the top against 39 in run 29)
   * - S4
     - With COUNT_LIMIT at 16, a pixel that reports code 10 in the first frame of a burst has a count of 1 and no variance update, yet a direct flag would set it, outside the requirements' rule that a cell is flagged when a count or the variance crosses its threshold.
     - minor
     - A code-10 sample in a dark frame sets the count to its saturation value 127, so the count rule flags it.
     - bench runs code10_pixels and code10_errors, which in release 1.4 failed on the base's final netlists and passed on the ECO's, and in release 2.0 are in each level's design list
   * - R1
     - ERRORS bit 7 was held in a spare flip-flop whose scan pins stayed on spare ties, so a register of the delivered design was on no chain, against the requirements' full scan.
     - serious
     - The ECO stage joins the new register to a clk chain in metal: between two ring-bridge registers, on the following register's scan enable, which a spare repeater splits at the fanout limit. The floorplan check exempts only unused spares from the chain cover.
     - floorplan check of the ECO top in runs 27 and 29: 1,647 of 1,647 top flops on chains, longest clk chain 927 against 944.1; scan shift simulation and pattern simulation of the ECO set
   * - R2
     - The top's frozen check failed on its exception spare_*, which matched no change because the kept items held no clock tree; the pattern would also have passed a move or resize of any of the top's 240 spares, and neither level kept its clock tree.
     - serious
     - Both ECO configurations keep clock_tree, and the top's excepts only spare_c02_sdfrbpq_1_0, the new sink of ERRORS bit 7.
     - sign-off frozen of both ECO configurations in runs 27 and 29 (0 cells added, moved, resized and removed)
   * - R3
     - At the top the detailed router rerouted 388 nets that the change does not touch, against a provisional goal of 250 nets rerouted; one of them, on the top's worst path into response_data[7], took its slack from +1.946 to +1.637 ns.
     - serious
     - The bound on nets rerouted is derived from the change: the touched nets and the nets that share a routing cell with them on the same layer, which the ECO stage counts (release 1.4's specification, Release 1.4 ECO). The bound is loose, since most nets share some routing cell with the long new nets of the top's west column, and the router's moves of neighbours are not held; both are listed in the README.
     - sign-off goals of both ECO configurations: 71 nets against 1,225 and 457 against 4,611 in run 27, 72 against 1,221 and 300 against 3,884 in run 29
   * - R4
     - The new flip-flop took a clock leaf whose other load was a clock gate, so its clock arrived 0.57 ns before those of ERRORS bits 0 to 6.
     - minor
     - The stage takes only clock leaves whose loads are all flip-flops, those of ERRORS bits 0 to 6 first.
     - sign-off slack and clocks of gsd_top_eco in runs 27 and 29; a trial sign-off had failed the clock slew at typical (169 ps against 150 ps) on a farther leaf
   * - R5
     - The read-back of bit 7 ran from one cluster to the next and back, leaving 1.92 ns of slew on a path into response_data[7].
     - minor
     - Each gate of the read-back takes the spare nearest the centre of its inputs.
     - run 26: worst slew of a used spare 0.997 ns at the top, on a path with 5.7 ns of setup slack. Run 29: 1.258 ns at the or2 of copy_write and waiting, which stands beside its inputs 800 um from the read-back's nor2, on a path into response_data[7] with +1.812 ns, outside the 20 worst (listed in the README)
   * - R6
     - The tree check failed the top base on the accept net _00642_, whose tree of 3 cells and 1 repeater is over its bound; the ECO adds a 13th load to it.
     - serious
     - The net is listed again among the accepted trees with its reason (the net's loads lie at both ends of the west column's ring-bridge and sequencer logic, and the ECO's and2 joins it beside the ERRORS register).
     - ``make buffer-trees`` on both layout sets in runs 27 and 29

Release 2.0 review
------------------

The design review of the plan of release 2.0 (the stage-code-10 change in the RTL, two speed grades on one layout set and the ring bridge's read-back) found V1 to V5 (their ids belong to this table). Each was fixed before the limits of the release were locked.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The drafted budgets of the top's ports at 125 MHz were shares of the period, 3.2 ns in and 4.0 ns out. The neighbours' delays, those of the deserializers alongside and of the output framer across a channel, do not shrink with the clock, so a top signed off at 8 ns could miss on the chip by 0.8 ns at its inputs and 1.0 ns at its outputs.
     - serious
     - The top keeps 4.0 ns in and 5.0 ns out at both grades, written in ns in the constraint source (specification, Speed grades).
     - sign-off sdc and slack of gsd_top_125mhz; the hand-off SDC check at both grades (run 32)
   * - V2
     - With release 1.4's base testbench kept, the random stages put stage code 10 into dark frames, and the RTL with the change would fail the bench at RTL and on every netlist.
     - serious
     - The testbench and the reference model are release 1.4's patched ones, which follow the change.
     - CI's function checks; sign-off bench and gatesim of all four configurations (run 32)
   * - V3
     - A cap of 2.2 ns on the top's clock insertion could not keep the balance with the partitions, whose registers sit 1.3 to 1.45 ns behind their clk pins, with u_part0's pins about 4.2 mm from the clock pin. Capped, hold into the partitions would fail on about 145 input pins of each, and every path out of them would lose about 0.6 ns.
     - serious
     - No cap on insertion and no rule against clock buffers with a single load. The top's tree keeps the balance, and the specification gives its levels, insertion and unshared depth with their reasons (specification, Clock tree).
     - top sign-off hold and setup at both grades; flat timing; the specification's Top tree figures (run 32)
   * - V4
     - Raising the memories' clock lead by delaying every other ungated branch cost about 0.4 mW a partition in run 11, and the plan gave no budget for it.
     - serious
     - The specification derives the lead that the grade needs. A trial finds its cost, and a later clock on the capture registers' own clock gates is tried (specification, Memory clock lead).
     - the clock tree stage's lead check with its failing case; sign-off power at both grades, with and without the capture clock's buffers (runs 30 and 32)
   * - V5
     - Ceilings 5% above release 1.4's figures would allow more cell area, leakage and power than release 1.0's.
     - serious
     - Cell area, leakage and total power at the 100 MHz workload stay below release 1.0's, spares included: 181,344 and 191,227 um2, 5.685 and 2.981 uW, 1.915 and 12.007 mW (partition and top). A miss stands in sign-off's pending list with its figure and cause.
     - sign-off power and area of the 100 MHz configurations; the README's targets (run 32: every figure under release 1.0's)
