# Sanicle-GSD

Sanicle-GSD is the dark-frame gain-switching detector of an adaptive-gain X-ray imager's back-end chip. It takes the sensor's 512-pixel frames (16 storage cells per pixel) on four ingress streams at one frame every 64 cycles of a 100 MHz clock, keeps a running pedestal and variance per pixel and storage cell in dark bursts, checks each pixel's reported gain stage against the forced stage, its left and upper neighbors and its last four pulses, and forwards every sample with the pedestal of its reported stage and two flags. A register ring on its own 20 MHz clock reaches the registers and, between bursts, the state memories. The block is built in IHP SG13G2 with the yield team's cell list as four hardened partitions (gsd_partition, five two-port 1024x32 SRAMs each) stacked in a top (gsd_top).

![partition layout](doc/partition_layout.png)

![top layout](doc/top_layout.png)

The pictures (made by `make picture` from run 29's base layouts) show the routed partition, with the three south SRAMs (status, medium and low pedestal) and the two north SRAMs (medium and low variance) centred on the core and facing the logic band, and the top, with u_part0 to u_part3 stacked north to south between the west column of ingress, sequencer and ring logic and the east column of egress registers. The spare clusters stand in the partition's band and in both columns, and the ECO's layouts differ from these in metal alone.

Release 1.4 puts spare cells into the base layouts and makes one functional change, the treatment of stage code 10, as a metal-only ECO at both levels: a code-10 sample in a dark frame saturates its pixel's mismatch count, and ERRORS bit 7 reports a taken beat with code 10 (specification, Spare cells and Release 1.4 ECO; interface manual). The RTL of commit 61ded51 and the testbench are unchanged; the change is one patch in `eco/` that the build applies to a copy. The delivered layouts and views are the ECO's, `build/gsd_partition_eco/` and `build/gsd_top_eco/`; the base layouts in `build/gsd_partition/` and `build/gsd_top/` are their start, and the hand-off of release 1.4 is `make handoff LAYOUT_SET=eco`.

Release 1.4 is signed off at commit 8a9e619, built from commit 15bacc7 in run 29: a clean checkout built with the targets of `make signoff` gave SIGNOFF PASS at every configuration with the lock check passed and the figure record renewed, gsd_partition (29 checks), gsd_partition_eco (30), gsd_top (30) and gsd_top_eco (31). The ECOs added, moved, resized and removed no cell, their final netlists are equivalent to the patched RTL, and the change's directed runs fail on the base's netlists and pass on the ECO's. The project's own checks passed on the base layouts and on the ECO's, each set on its own copy of run 29's build. On run 29's build, `signoff run --release` passed at all four configurations with the figure record compared, and `make handoff check-handoff-sdc LAYOUT_SET=eco` wrote the ECO's views (38 files) and read each SDC file within 0.001 ns of sign-off. With the tree moved on to the release commit 8a9e619, whose changes since 15bacc7 are the reset test's corrected message, the renewed figure record and documents, `signoff run --release` passed again at all four configurations on run 29's build (30, 31, 31 and 32 checks), and CI passed on a clean clone of it with an empty HOME (20 of 20 steps). Runs 28 and 29 are recorded in [runs 28 and 29](runs/r28_release.rst); run 27, which missed the partition's hold margin and the top's leakage with its spares, in [runs 26 and 27](runs/r26_spares_eco.rst).

Releases 1.3 (commit 8b34b08), 1.2 (commit 076d2f0), 1.1 (commit 302d989) and 1.0 (commit e0a4fe8), and the superseded cuts of release 1.3 at commits 02ade21 and f961293, keep every build input in their commits. Beside run 29, clean checkouts of the build commits of releases 1.3 (dfa0a4d) and 1.2 (a5a11e9) were built to GDS again: release 1.3's final DEF files equal run 25's byte for byte, and release 1.2's layouts read the setup and hold slack of its figure record at sign-off's slack check (+1.923 and +0.081 ns, +2.008 and +0.066 ns). The older releases were not rebuilt. The figures below are from run 29, for the ECO's layouts unless a figure names the base.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, func, slow corner (1.08 V, 125 C) | 10 ns, 0.3 ns uncertainty, 5% OCV | setup slack +1.964 ns (partition), +1.647 ns (top), +1.647 ns flat; base +1.965, +1.697 and +1.697 ns | sign-off; own flat timing |
| hold, fast corner | 50 ps uncertainty, slack >= 0 | +0.094 ns (partition), +0.050 ns (top), +0.050 ns flat; base +0.095, +0.050 and +0.050 ns | sign-off; own flat timing |
| ring clock | 50 ns, asynchronous | met in every mode and corner, crossings listed and bounded | sign-off slack, crossings |
| scan shift and capture | 40 ns (25 MHz), scan_en timed | setup slack +12.88 ns (partition), +14.80 ns (top), hold as in func | sign-off |
| scan_en to every SCE pin | 40% of 40 ns outside the top | setup +13.832 ns and hold +0.197 ns (partition, 1,700 pins); +18.880 ns and +0.372 ns flat (8,447 pins, the ECO's register included); the unused spare flip-flops' SCE pins are on spare ties | own scan-enable check |
| ingress, egress, ring port budgets | 4.0 ns in, 5.0 ns out, 20 ns ring | held by the constraints, port skew at most 0.114 ns and 0.193 ns | sign-off sdc, clocks |
| latency, ingress pin to egress pin | constant, at most 9 cycles | 8 cycles on every beat | testbench |
| throughput | one frame every 64 cycles | 64 cycles per frame | testbench |
| outline | at most 2,800,000 um2 (partition), 12,520,000 um2 (top) | 2,793,536 um2 (2361.12 by 1183.14 um), 12,508,103 um2 (2577.12 by 4853.52 um) | sign-off goals |
| partition shape | about 2:1, 52% starting utilization | 2.000, 52.0% (core 2351.52 by 1175.58 um) | own layout targets |
| top channels | at most 40 um, repeaters only | 37.80 um, repeaters only, in the window at mid-width | own layout targets, floorplan check |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 empty | as required, routed wires included; 0 TopMetal2 shapes in database and GDS | sign-off routing; own layout targets and floorplan check |
| static IR drop | 3% per rail: 2.0% partition, 1.0% top | 0.043% and 0.114%, fed at every TopMetal1 pin | sign-off ir |
| hold buffers | under 10% of cell area at each level | 4.30% (partition), 1.62% (top), unused spares left out | own hold-buffer check |
| SRAM-input delay cells | at most 3% of cell area | 1.96% | own hold-buffer check |
| cell list | no instance outside it, at either level | 37,922 instances in six netlists of the ECO set (synthesis of the patched copy, after the tree, final), none outside, spares included | own cell check |
| DRC, LVS | no marker, no fault | 0 and 0 at both levels | sign-off drc, lvs |
| size | about 66,000 cells (estimate) | 22,354 logic cells after synthesis of the patched copy; 35,670 placed (4 x 6,863 + 8,218), spares included | sign-off size, placement |
| buffer trees | nets over 8 loads: at most 1.25 times the fanout-8 minimum or a listed reason; resets, test controls and nets over 64 loads at most 6 cells in series; no cell on a constant net | 722 and 742 tree cells against minimums of 639 and 591, 34 nets listed with their reason; at most 6 in series at both levels; no cell on a constant net other than the unused spares' own, at most 8 pins a tie cell | own tree check |
| slack against release 1.0 (same Liberty) | setup and hold at least +1.851 and +0.074 ns (partition), +1.203 and +0.037 ns (top) | +1.964 and +0.094 ns, +1.647 and +0.050 ns: met | sign-off |
| repair cells against release 1.0 (same Liberty) | below release 1.0 | rebuffer cells 250 (partition) and 417 (top), against 1,479 and 1,808: met | own tree check |
| cell area against release 1.0 | below 181,344 and 191,227 um2 | 173,092 um2 (partition) and 189,287 um2 (top) with the spares, 171,263 and 186,348 um2 without: met | sign-off; spares by the floorplan check |
| leakage and total power against release 1.0 | below 5.685 uW and 1.915 mW (partition), 2.981 uW and 12.007 mW (top) | 5.656 uW and 1.768 mW; 2.959 uW and 11.791 mW: met (without the spares 5.630 and 2.919 uW) | sign-off power, its spares by instance |
| flow timing against sign-off, final stage | setup WNS within 0.10 ns, each of sign-off's 200 worst setup endpoints within 0.15 ns, hold WNS within 0.03 ns | partition +0.001, at most +0.002 and +0.002 ns; top -0.002, at most -0.005 and -0.000 ns: met | own correlation check (`make timing-correlation`) |
| margins derived from that agreement | setup at least 1.91 ns (partition) and 1.26 ns (top), hold at least 0.09 and 0.05 ns | +1.964 and +0.094 ns, +1.647 and +0.050 ns: met (base +1.965 and +0.095 ns, +1.697 and +0.050 ns) | sign-off; specification, Margins |
| slew on the worst paths | no driver on a group's 20 worst setup paths at slow over 1.0 ns | 0.668 ns (partition, 10 paths in sign-off's report) and 0.898 ns (top, 20 paths): met | own path-slew check (`make path-slews`) |
| routed wire rule | no load over 1.0 mm (partition) or 1.5 mm (top) from its driver, tie loads within 100 um, no net between the top's west and east columns | longest 959 um and 1,377 um, ties 86 and 61 um, no net between the columns: met | own floorplan check of the routed layouts |
| noise estimate | no net flagged, or each one listed with its figure and the reason why it cannot upset a register | none in the partition; 5 at the top, each listed below with its figure and its crosstalk excursion, which stays under the margin of every pin that it reaches: met | layout's noise estimate (`make noise-estimate`); own crosstalk check |
| crosstalk on the reset nets | excursion of every net ahead of a reset pin under the margin of each pin that it reaches, at slow and fast (specification, Crosstalk on the reset nets) | 1,396 nets; worst 0.509 V against 0.594 V at fast on tree_48_net, the reset leaf that the ECO's register joined, and 0.411 V against 0.476 V at slow on tree_81_net (base: 0.483 V against 0.578 V and 0.407 V against 0.476 V, both on tree_81_net): met | own crosstalk check (`make reset-crosstalk`) |
| egress delay cells | at most release 1.1's 42 on output ports, hold met at every egress pin | 0, egress hold met: met | own count; sign-off |
| top hold cells against release 1.1 | at most 2.88% of cell area | 1.62%: met | own hold-buffer check |
| cell area and total power against release 1.2 | at most 169,374 and 186,526 um2, 1.852 and 11.716 mW, or the reason given | 173,092 and 189,287 um2 with the spares (171,263 and 186,348 um2 without; the partition above, reason in the run 17 record and that of runs 28 and 29), 1.768 and 11.791 mW (the top 0.075 mW above, for its clock tree: record of runs 28 and 29) | sign-off |
| coverage | 90% of lines and branches | 99.75% and 98.25% (partition), 99.86% and 99.19% (top), on the patched copy | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 85.0% (partition), 93.3% and 95.0% (top), on the patched copy | sign-off mutants |
| scan | full scan, 8 chains a partition | 1,700 flops on 8 chains a partition (212 to 213 each); top chains 0 to 6 hold 926 flops, chain 7 927 with the ECO's register, chain 8 921 and chain 9 117; all 10 shift through; the unused spare flip-flops are on no chain | own scan shift simulation, floorplan check |
| chain balance | longest clk chain at most 2% above an even share of the 8,330 clk flops (925.6 over 9 chains) | 927 against a bound of 944.1 | own floorplan check |
| spare cells | a cluster within 300 um of every standard cell of the partition's band and 450 um of every one of the top's columns; at most 2% of cell area and 1.5% of cell leakage at each level | 7 clusters, farthest cell 245.7 um, 1.06% and 1.05% (partition); 12 clusters, farthest cell 409.1 um, 1.55% and 1.36% (top): met | own floorplan check (fails without one cluster) |
| metal-only ECO | no cell added, moved, removed or resized, fill included; nets rerouted within the bound that the change gives | 0, 0, 0, 0 at both levels; 72 nets against 1,221 (partition), 300 against 3,884 (top): met | sign-off frozen and goals of the ECO configurations |
| ECO equivalence | the final netlist equal to the patched RTL at each level | equivalent at both levels, and the base's to the base RTL | own equivalence (eqcheck) |
| the change's directed runs | fail on the base's final netlists, pass on the ECO's | code10_pixels and code10_errors fail on the base's and pass on the ECO's | own gate-level runs (`make eco-bench-netlists`); sign-off bench and gatesim of the ECO configurations |
| stuck-at test coverage | at least 95% at each level | 96.82% (partition), 97.20% (top logic), 96.87% (whole block); 0 aborted, 0 not detected; the unused spares' faults in a class of their own (SP), left out of test coverage | own coverage report and check |
| stuck-at patterns on the final netlists | no mismatch | 0 mismatches in 493,035 bits (partition, 296 patterns) and 12,947,649 bits (top, 1,603 patterns) | own pattern simulation |
| fault sample | a sampled detected fault fails its pattern on the netlist | base: 40 of 40 detected and 10 of 10 chain-test faults at each level; 10 of 10 untestable ones and 10 spare faults without a mismatch | own fault sample |
| reset in test mode | each reset clears exactly its domain's registers; without test mode only through the synchronizers, at the specified edge | as specified at both levels, in both modes; the unused spare flip-flops held in reset throughout | own reset test |
| memory test | March C- on all 20 memories through the ring passes, and fails on a stuck bit and on two aliased words | passes on the patched copy; both faults found in exactly the corrupted words | own memory test |
| hand-off constraints | read alone, nothing unmatched or unconstrained | 4 files of the ECO's views at slow and fast, slack within 0.001 ns of sign-off's | own hand-off SDC check (`LAYOUT_SET=eco`) |

The design is about a third of the requirements' size estimate. The variance square needs only nine bits of the pedestal difference, since every larger difference saturates, and the five memories hold all per-pixel state. The partition core was sized from the netlist, so the starting utilization target still holds.

## Open points and known weaknesses

- Surviving mutants. The partition passes its bar by one mutant (26 of 30). Each survivor was run against every testbench run and against added sequences (a ring write followed at once by a read of the word that the last burst wrote last, a write and read of one word, accesses around the end of a burst), and no sequence at gsd_top's ports within the interface manual shows it:
  - partition 6, 94 and 97 and top 15, 28 and 103 hold an SRAM write enable high. The write port's address and data registers load only on a real write, so the held enable rewrites the last word with its own value. The one extra write, the word that a core reset drops, lands before any access can read it, and the interface manual allows the old or the new value there.
  - partition 14 (u_egress.out_valid without reset). The top holds its egress registers in reset from one edge before the partition's reset asserts, so the extra high cycle never reaches a pin.
  - partition 27 (u_control.ring_write_1 stuck at 0). It changes mem_rdata only after a write, and the bridge answers a write with the request's own data and reads mem_rdata only at a read's mem_done, which reloads it.
  - partition 30 (hold path of mem_rdata bit 5). The bit is cleared one edge after mem_rdata loads, at the same edge at which the bridge samples it.
  - partition 111 (u_control.valid_0 without reset). The top clears the partition's in_valid one edge before the partition's reset asserts, and no beat is taken until edge 3 after the release.
- Test.
  - The memories' read data and the logic that only feeds their inputs cannot be tested with the SRAMs as black boxes: 925 faults of each partition (2.6%). The clock gates' enable logic cannot be tested while test_mode holds every gate open (119 faults a partition, 309 in the top's logic). A test-mode path from write data to read data in the SRAM wrapper and the gates' test enable on scan_en would cure both, and neither is built, because the coverage target is met and both change the frozen RTL and the test architecture.
  - Both clocks pulse in a capture, so the 85 registers that receive the ring bridge's crossings are masked, and the logic in front of them (514 faults) is untested. Captures of one clock at a time would test it.
  - The chain test is credited by implication with the faults that stop a chain (scan inputs and outputs, scan-path cells, clock tree, scan enable stuck at its opposite value). The fault sample confirms a sample of them at gate level, but several show only as unknown values, because the simulation starts from unknown values.
  - The patterns are stuck-at only: no transition or path-delay patterns and no IDDQ. They were simulated at zero delay. The top's 1,547 patterns come from the test generator's greedy compaction.
  - The memory test ran at RTL with the kit's behavioural SRAM model, with the block alone on the ring. It does not cover retention, read-disturb or a write that reaches two memories.
  - The equivalence checks, and sign-off's equiv and rtl checks, hold scan_en and test_mode at 0.
  - The top's scan wire grew from 131.8 mm to 147.9 mm, because the top segments can stand only after u_part3 and chains 0 to 7 still run the length of the top from the south scan_in pins to u_part0.
- Clock tree. The tree's skew bound is 0.8 ns, so that it leaves the memories' clock pins on its upper levels (0.69 ns ahead of the registers' median at slow in run 13). The flow checks that lead (at least 0.5 ns), but nothing in the flow bounds the registers' own spread besides the tree builder's balancing; run 13 read 0.123 ns between the earliest and the latest register at slow in the partition, and 0.153 ns among the top's clk registers.
- Noise estimate and crosstalk. The layout's noise estimate (`make noise-estimate`, read on the final layouts with the hand-off parasitics) flags no net in the partition, four nets of the top's core reset tree on the base layout of run 29 and five on the ECO's, the fifth being the reset leaf that the ECO's register joined. Its figure adds up along a chain of nets and does not see wire spacing (tools page, Noise estimate), so each flagged net is listed with the excursion that the crosstalk check (`make reset-crosstalk`) reads on it, against the smallest margin of the pins that it reaches (ECO layouts of run 29):

  | net | where | estimate | excursion at fast | excursion at slow |
  |---|---|---|---|---|
  | tree_78_net | crossing from the mid channel's window to the east column, 1,275 um on Metal5 | 1.00 | 0.056 V of 0.653 V | 0.035 V of 0.534 V |
  | tree_64_net | leaf in the west column (u_bad_count and u_sequencer registers and two repair cells) | 0.73 | 0.264 V of 0.594 V | 0.108 V of 0.488 V |
  | tree_48_net | leaf in the west column, 888 um, which the ECO's register of ERRORS bit 7 joined (ECO only) | 0.70 | 0.509 V of 0.594 V | 0.396 V of 0.488 V |
  | tree_68_net | leaf to three u_align registers in the east column | at most 1.00 | 0.206 V of 0.594 V | 0.139 V of 0.488 V |
  | one net not named by the estimate | below tree_78_net | at most 1.00 | at most 0.509 V of 0.594 V | at most 0.411 V of 0.476 V |

  Every net below tree_78_net stays under its margin, so none of these can upset a register by the check's reading. The check reads high by design: every neighbour switches at once at its fastest transition, all of a net's capacitance sits behind its largest resistance, and half of the open length over cells and memories counts as switching. It uses the kit's nominal extraction values, not a field solution, and sign-off has no noise analysis. In release 1.3's first cut the check failed on the leaf net tree_66_net (0.617 V against 0.594 V at fast), which ran 1.7 mm beside the header bus (run 20 record).
- Leakage, area and power with the spare cells. In run 29 the partition's leakage is 5.655 uW with its spares and 5.630 uW without them, and the top's 2.958 uW and 2.919 uW, all under releases 1.0 and 1.3. The top's cell area without spares, 186,348 um2, is under release 1.3's; the partition's, 171,263 um2, is 323 um2 over it, because its hold repair to 0.095 ns took 62 more delay cells than run 27. The top's total power, 11.779 mW in the base and 11.791 mW after the ECO, is under release 1.0's and 0.063 and 0.075 mW over release 1.2's 11.716 mW: the top's clock tree, built anew on the new placement, draws 2.421 mW against 2.143 mW in run 27 and 2.150 mW in run 25, with 74.1 mm of clock wire against 65.4 mm in run 27 (record of runs 28 and 29). The spares' leakage (39 nW at the top, 1.36% of its cells') is set by the plan's cluster; ties to the inputs' state of least leakage would save about 3.6 nW at the top, and are not built. Trial layouts of release 1.3 had spread the top's leakage from 2.938 to 3.184 uW, and run 27's top took 109 hold cells where run 29's took 39 (2.985 against 2.958 uW), so a later change of the layout may move these figures by more than their margins.
- Routed wire rule. The floorplan check of the routed layouts (`make check-floorplan-routed-gsd_top`, with `CHECK_DEF=FILE` for another layout) passes at both levels and fails on release 1.2's top (35 nets over 1.5 mm, 29 tie cells with a load over 100 um away, 14 nets between the columns). The longest nets of release 1.3 are in the specification's Buffering section.
- Buffer trees. 34 nets exceed 1.25 times their fanout-8 minimum and are listed with their reason: the partition's ten read address bits and test_mode into its clock gates, and at the top test_mode, the ring bridge's request word into the four partitions, and the accept net along the west column. The unused spares' tie nets reach their clusters' buffers and inverters, which the tree check accepts only where every cell on such a net is an unused spare.
- Flow timing. After routing the flow times each stage on OpenROAD's extraction of its DEF, which is what sign-off extracts, and its final slack lies within 0.01 ns of sign-off's at both levels (runs 17 and 29). The estimates of placement and global routing are calibrated only in the via resistance: in run 29 global routing read the top's worst endpoint 0.33 ns slower than sign-off and single endpoints up to 2.81 ns faster (u_part0/mem_wdata[27]), and the repair after routing takes that up. The estimates of placement were not compared.
- Top timing margin. The top's setup slack is +1.697 ns in the base and +1.647 ns after the ECO, on the ring bridge's read-back into response_data[0] (run 29), above the derived margin of 1.26 ns; flat timing reads the same. In run 28 the first plan of the top ECO left the D pin of ERRORS bit 7 at +1.042 ns, because a spare inverter of the clear term stood 800 um from its load; the plan now puts that inverter between the write strobe's nearest copy and the nand2 (+2.531 ns). Flat timing reads the same worst slack as the top alone since the power recovery gives the cells between the top's input ports and the partitions their former size back (run 27 record).
- Spare cells and the ECO. The ECO used 29 of the partition's 147 spare cells and 36 of the top's 240, and all six sg13g2_buf_8 of the top's west column. Its clusters stand about 800 um apart in the column, so some new nets are long and driven by small gates: the worst output slew of a used spare is 1.258 ns at the top, at the or2 of copy_write and waiting, on a path into response_data[7] with +1.812 ns of setup slack that is not among the 20 worst (0.639 ns in the partition). The bound on nets rerouted counts every net that shares a routing cell with a net that the change touches, so it is loose at the top (3,884 against 300 rerouted), and the router's moves of nets that the change does not touch are not held (about 218 at the top in run 29). The goal is the bound that the stage prints on the release's base; another base needs its own goal. The new register of ERRORS bit 7 joins top chain 7 in metal and took a clock leaf of core flip-flops that had room under the fanout limit; its clock arrival is not balanced against ERRORS bits 0 to 6 beyond that. Spare flip-flops are neither clocked nor chained in the base, so an unused spare is not tested, and its faults are counted in a class of their own (SP).
- Hold repair at the top's clock tree stage. In release 1.3's first two cuts the paths from the partitions' outputs into the top's registers, most of them u_align's D pins, met hold at about +0.004 ns after the tree, and trial builds took between 50 and 305 hold buffers at that stage as the partition's views changed. Each partition's clock pin now takes buffers after the tree until hold from and into the partitions is balanced (specification, Clock tree). The count still moves with the partition's views: the top ended with 52 hold cells in run 25, 109 in run 27 and 39 in run 29. The rule adds the same number of buffers on every partition.
- Hand-off constraints. A single SDC per level and mode holds one number per port delay, taken from the slow corner for -max and the fast corner for -min. The files are exact for setup at slow and hold at fast, and off by the difference in clock latency at other corners.
- The IR figures are fed at every TopMetal1 pin of a level. The chip's own drop to those pins is not modelled here.
- The block's GDS carries no fill, and the kit's density rules were not run. The stricter antenna deck of the sign-off notes (the kit's antenna deck with the diode credit taken out where a diode joins only through a higher metal) found no marker in run 13's GDS of either level. On a copy of the top's GDS with its 1,087 diodes taken out it marks 106 nets (428 markers), so the deck sees what the diodes cure. It is run by hand, not by `make signoff`.
- In a gate-level simulation from a random start, registers behind a closed clock gate see no falling edge of a reset that is low from the start and keep their start value. The testbench therefore judges the egress data pins at zero only in core resets after the power-up one.
- The four-state check looks at 400 ns of idle after both resets. The gate-level runs of sign-off start from random and all-ones states.
- The testbench runs the ring node with NODE = 0 only, which is the node number of the delivered layout.

## Use

The tools the project needs are the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, KLayout and ngspice (for the crosstalk check), with the IHP SG13G2 kit in `$PDK_ROOT`. The test generator, quaigh 0.0.5 from crates.io, is installed into the build folder by `make atpg-install`, which needs cargo with a stable Rust toolchain (1.95.0 was used). With rustup the toolchain belongs to the user's HOME: with a fresh HOME, run `rustup default stable` first, or set `RUSTUP_HOME` and `RUSTUP_TOOLCHAIN` to an installed toolchain. `build/` can be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI): the function checks of sign-off on both levels (lock, design, bench, mutants), synthesis, the cell-list check and its failing case, the partition through detailed placement with its floorplan check and the failing case of the memory clock lead, equivalence of the placed partition with the RTL, the early sign-off of both levels, the memory test of one memory of each kind, and the failing cases of the abstract antenna check, the hand-off listing, the tree check, the memory test and the coverage check; then the release 1.4 change: the failing case of its patch, the patched copy's synthesis and the function checks of sign-off on the patched copy at both levels |
| `make signoff` | every level from a clean checkout to GDS, the metal-only ECO of both levels, the whole sign-off of the base and the ECO at both levels (four configurations), and the project's own checks on the base layouts and again on the ECO's |
| `make eco` | the metal-only ECO of both levels on their routed bases, with its GDS, views and map of the spares that it used (`build/gsd_partition_eco/`, `build/gsd_top_eco/`) |
| `make eco-bench-netlists` | the change's two directed runs on the base's and the ECO's final netlists, which must fail on the first and pass on the second |
| `make eco-source`, `make eco-synth` | the copy of `rtl/` and `tb/` in `build/eco/source` with the patch `eco/stage_code_10.patch` and design descriptions that name the copy's files, and both levels of the copy synthesized into `build/eco/syn`, the reference of the ECO's equivalence |
| `make function-eco`, `make signoff-partition-eco`, `make signoff-top-eco` | the function checks of sign-off on the patched copy, and the whole sign-off of the ECO layouts (`signoff/gsd_partition_eco.toml`, `signoff/gsd_top_eco.toml`) |
| `make own-checks LAYOUT_SET=eco` | the project's own checks on the ECO's layouts, the patched RTL and its netlists, with their results in `build/eco`; `LAYOUT_SET=eco` serves `make handoff` and the single checks too |
| `make handoff` | the release views: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and their test files in `build/handoff/`, with their listing |
| `make atpg`, `make check-atpg` | stuck-at patterns and coverage of both levels, and the coverage target; `make atpg-sim` simulates every pattern on the final netlists and `make atpg-fault-sample` injects a sample of faults |
| `make memory-test`, `make memory-test-all` | March C- of one memory of each kind, or all 20, through the register ring |
| `make reset-test` | the resets in test mode and through their synchronizers, on the final netlists |
| `make check-handoff-sdc` | each hand-off SDC file read alone with the hand-off views, beside sign-off's slack |
| `make timing-correlation`, `make path-slews` | the flow's endpoint slacks at global routing and at the final stage against sign-off's, with the targets at the final stage; the output slew of every driver on sign-off's worst setup paths |
| `make noise-estimate` | the layout's noise estimate on both final layouts with the hand-off parasitics, net by net |
| `make reset-crosstalk` | the crosstalk check of every net ahead of a reset pin, flat across both levels, at slow and fast, with its failing cases in `make test-reset-crosstalk` |
| `make check-floorplan-routed-gsd_top` (or `-gsd_partition`) | the floorplan check of a routed layout: wire rule, tie reach and the columns, among the rest |
| `make synth`, `make route-partition`, `make route-top` | single steps |

## Documents

- [Specification](doc/specification.rst): function, structure, pipeline, clocks and resets, cell list, floorplan, spare cells, buffering, clock tree, test, the ECO of release 1.4 and budgets.
- [Interface](doc/interface.rst): ports, registers, ring flits, frame rules and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Integration](doc/integration.rst): what the chip team needs to place and test the block, and the release views.
- [Testbench](tb/README.rst) and [runs](runs/README.rst).
