# Sanicle-GSD

Sanicle-GSD is the dark-frame gain-switching detector of an adaptive-gain X-ray imager's back-end chip. It takes the sensor's 512-pixel frames (16 storage cells per pixel) on four ingress streams at one frame every 64 cycles of a 100 MHz clock, keeps a running pedestal and variance per pixel and storage cell in dark bursts, checks each pixel's reported gain stage against the forced stage, its left and upper neighbors and its last four pulses, and forwards every sample with the pedestal of its reported stage and two flags. A register ring on its own 20 MHz clock reaches the registers and, between bursts, the state memories. The block is built in IHP SG13G2 with the yield team's cell list as four hardened partitions (gsd_partition, five two-port 1024x32 SRAMs each) stacked in a top (gsd_top).

![partition layout](doc/partition_layout.png)

![top layout](doc/top_layout.png)

The pictures (made by `make picture` from the final layouts) show the routed partition, with the three south SRAMs (status, medium and low pedestal) and the two north SRAMs (medium and low variance) centred on the core and facing the logic band, and the top, with u_part0 to u_part3 stacked north to south between the west column of ingress, sequencer and ring logic and the east column of egress registers.

Release 1.2 is signed off at commit 076d2f0. A clean checkout of commit a5a11e9, whose build inputs are the same, was built with `make signoff` and gave SIGNOFF PASS at gsd_partition (30 checks) and at gsd_top (31 checks), with the lock check passed and the figure record compared, and every check of the project's own passed, the stuck-at coverage, the pattern simulation, the reset test and the memory test among them. `signoff run --release` then passed at both levels, with nothing open and nothing pending, and `make handoff` wrote the release views listed in the run record (run 16 in [runs](runs/README.rst)). Release 1.2 makes the block testable as delivered: balanced scan chains, stuck-at patterns of both levels with their coverage and a bit-by-bit simulation on the final netlists, the reset patterns of test mode, a March C- test of the 20 memories through the register ring, and the test views in the hand-off (the specification's Test section). Releases 1.1 (commit 302d989) and 1.0 (commit e0a4fe8) stay buildable from their commits. The RTL is frozen at commit 61ded51 and was not changed for release 1.2. The figures below are from run 16.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, func, slow corner (1.08 V, 125 C) | 10 ns, 0.3 ns uncertainty, 5% OCV | setup slack +1.923 ns (partition), +2.008 ns (top), +2.008 ns flat | sign-off; own flat timing |
| hold, fast corner | 50 ps uncertainty, slack >= 0 | +0.081 ns (partition), +0.066 ns (top), +0.063 ns flat | sign-off; own flat timing |
| ring clock | 50 ns, asynchronous | met in every mode and corner, crossings listed and bounded | sign-off slack, crossings |
| scan shift and capture | 40 ns (25 MHz), scan_en timed | setup slack +12.89 ns (partition), +15.12 ns (top), hold as in func | sign-off |
| scan_en to every SCE pin | 40% of 40 ns outside the top | setup +14.002 ns and hold +0.228 ns (partition, 1,700 pins); +18.334 ns and +0.210 ns flat (8,446 pins) | own scan-enable check |
| ingress, egress, ring port budgets | 4.0 ns in, 5.0 ns out, 20 ns ring | held by the constraints, port skew at most 0.068 ns and 0.164 ns | sign-off sdc, clocks |
| latency, ingress pin to egress pin | constant, at most 9 cycles | 8 cycles on every beat | testbench |
| throughput | one frame every 64 cycles | 64 cycles per frame | testbench |
| outline | at most 2,800,000 um2 (partition), 12,520,000 um2 (top) | 2,793,536 um2 (2361.12 by 1183.14 um), 12,508,103 um2 (2577.12 by 4853.52 um) | sign-off goals |
| partition shape | about 2:1, 52% starting utilization | 2.000, 52.0% (core 2351.52 by 1175.58 um) | own layout targets |
| top channels | at most 40 um, repeaters only | 37.80 um, repeaters only, in the window at mid-width | own layout targets, floorplan check |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 empty | as required, routed wires included; 0 TopMetal2 shapes in database and GDS | sign-off routing; own layout targets and floorplan check |
| static IR drop | 3% per rail: 2.0% partition, 1.0% top | 0.036% and 0.077%, fed at every TopMetal1 pin | sign-off ir |
| hold buffers | under 10% of cell area at each level | 4.35% (partition), 5.21% (top) | own hold-buffer check |
| SRAM-input delay cells | at most 3% of cell area | 1.96% | own hold-buffer check |
| cell list | no instance outside it, at either level | 36,711 instances in six netlists (synthesis, after the tree, final), none outside; both hand-off netlists | own cell check |
| DRC, LVS | no marker, no fault | 0 and 0 at both levels | sign-off drc, lvs |
| size | about 66,000 cells (estimate) | 22,167 logic cells after synthesis; 33,954 placed (4 x 6,481 + 8,030) | sign-off size, placement |
| buffer trees | nets over 8 loads: at most 1.25 times the fanout-8 minimum or a listed reason; resets, test controls and nets over 64 loads at most 6 cells in series; no cell on a constant net | 703 and 703 tree cells against minimums of 637 and 591, 32 nets listed with their reason; at most 6 in series at both levels; no cell on a constant net, at most 8 pins a tie cell | own tree check |
| slack against release 1.0 (same Liberty) | setup and hold at least +1.851 and +0.074 ns (partition), +1.203 and +0.037 ns (top) | +1.923 and +0.081 ns, +2.008 and +0.066 ns: met | sign-off |
| repair cells against release 1.0 (same Liberty) | below release 1.0 | rebuffer cells 106 (partition) and 417 (top), against 1,479 and 1,808: met | own tree check |
| cell area against release 1.0 | below 181,344 and 191,227 um2 | 169,374 um2 (partition) and 186,526 um2 (top): met | sign-off |
| leakage and total power against release 1.0 | below 5.685 uW and 1.915 mW (partition), 2.981 uW and 12.007 mW (top) | 5.590 uW and 1.852 mW, 2.882 uW and 11.716 mW: met | sign-off power |
| coverage | 90% of lines and branches | 99.75% and 98.21% (partition), 99.86% and 99.19% (top) | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 85.0% (partition), 93.3% and 95.0% (top) | sign-off mutants |
| scan | full scan, 8 chains a partition | 1,700 flops on 8 chains a partition (212 to 213 each); top chains 0 to 7 hold 926 flops, chain 8 921 and chain 9 117; all 10 shift through | own scan shift simulation, floorplan check |
| chain balance | longest clk chain at most 2% above an even share of the 8,329 clk flops (925.4 over 9 chains) | 926 against a bound of 944 | own floorplan check |
| stuck-at test coverage | at least 95% at each level | 96.86% (partition), 97.16% (top logic), 96.90% (whole block); 0 aborted, 0 not detected | own coverage report and check |
| stuck-at patterns on the final netlists | no mismatch | 0 mismatches in 488,040 bits (partition, 293 patterns) and 12,663,421 bits (top, 1,568 patterns) | own pattern simulation |
| fault sample | a sampled detected fault fails its pattern on the netlist | 40 of 40 detected and 10 of 10 chain-test faults at each level; 10 of 10 untestable ones without a mismatch | own fault sample |
| reset in test mode | each reset clears exactly its domain's registers; without test mode only through the synchronizers, at the specified edge | as specified at both levels, in both modes | own reset test |
| memory test | March C- on all 20 memories through the ring passes, and fails on a stuck bit and on two aliased words | passes in 79 s; both faults found in exactly the corrupted words | own memory test |
| hand-off constraints | read alone, nothing unmatched or unconstrained | 4 files at slow and fast, slack within 0.001 ns of sign-off's | own hand-off SDC check |

The design is about a third of the requirements' size estimate. The variance square needs only nine bits of the pedestal difference, since every larger difference saturates, and the five memories hold all per-pixel state. The partition core was sized from the netlist, so the starting utilization target still holds.

## Open points and known weaknesses

- Surviving mutants. The partition passes its bar by one mutant (26 of 30). Each survivor was run against every testbench run and against added sequences (a ring write followed at once by a read of the word that the last burst wrote last, a write and read of one word, accesses around the end of a burst), and no sequence at gsd_top's ports within the interface manual shows it:
  - partition 6, 94 and 97 and top 15, 28 and 103 hold an SRAM write enable high. The write port's address and data registers load only on a real write, so the held enable rewrites the last word with its own value. The one extra write, the word that a core reset drops, lands before any access can read it, and the interface manual allows the old or the new value there.
  - partition 14 (u_egress.out_valid without reset). The top holds its egress registers in reset from one edge before the partition's reset asserts, so the extra high cycle never reaches a pin.
  - partition 27 (u_control.ring_write_1 stuck at 0). It changes mem_rdata only after a write, and the bridge answers a write with the request's own data and reads mem_rdata only at a read's mem_done, which reloads it.
  - partition 30 (hold path of mem_rdata bit 5). The bit is cleared one edge after mem_rdata loads, at the same edge at which the bridge samples it.
  - partition 111 (u_control.valid_0 without reset). The top clears the partition's in_valid one edge before the partition's reset asserts, and no beat is taken until edge 3 after the release.
- Test.
  - The memories' read data and the logic that only feeds their inputs cannot be tested with the SRAMs as black boxes: 920 faults of each partition (2.6%). The clock gates' enable logic cannot be tested while test_mode holds every gate open (117 faults a partition, 312 in the top's logic). A test-mode path from write data to read data in the SRAM wrapper and the gates' test enable on scan_en would cure both, and neither is built, because the coverage target is met and both change the frozen RTL and the test architecture.
  - Both clocks pulse in a capture, so the 85 registers that receive the ring bridge's crossings are masked, and the logic in front of them (516 faults) is untested. Captures of one clock at a time would test it.
  - The chain test is credited by implication with the faults that stop a chain (scan inputs and outputs, scan-path cells, clock tree, scan enable stuck at its opposite value). The fault sample confirms a sample of them at gate level, but several show only as unknown values, because the simulation starts from unknown values.
  - The patterns are stuck-at only: no transition or path-delay patterns and no IDDQ. They were simulated at zero delay. The top's 1,568 patterns come from the test generator's greedy compaction.
  - The memory test ran at RTL with the kit's behavioural SRAM model, with the block alone on the ring. It does not cover retention, read-disturb or a write that reaches two memories.
  - The equivalence checks, and sign-off's equiv and rtl checks, hold scan_en and test_mode at 0.
  - The top's scan wire grew from 131.8 mm to 147.9 mm, because the top segments can stand only after u_part3 and chains 0 to 7 still run the length of the top from the south scan_in pins to u_part0. The top's output ports have 286 delay cells for hold against 42 in release 1.1, which raises its hold cells to 5.21% of cell area.
- Clock tree. The tree's skew bound is 0.8 ns, so that it leaves the memories' clock pins on its upper levels (0.69 ns ahead of the registers' median at slow in run 13). The flow checks that lead (at least 0.5 ns), but nothing in the flow bounds the registers' own spread besides the tree builder's balancing; run 13 read 0.123 ns between the earliest and the latest register at slow in the partition, and 0.153 ns among the top's clk registers.
- Routed wire rule. The floorplan check of the routed layouts (`make check-floorplan-routed-gsd_top`, with `CHECK_DEF=FILE` for another layout) fails on release 1.2. At the top 35 signal nets have a load more than 1.5 mm from their driver (tree_65_net 3.3 mm, tie_330_net 3.2 mm), 29 of the 150 tie cells have a load more than 100 um away (tie_330 and tie_407 over 2.4 mm), and 14 nets join the west and east columns, most of them reset and scan-enable tree nets. In the partition 24 nets are over 1 mm (tree_566_net 1.8 mm) and 20 of the 191 tie cells are over 100 um.
- Buffer trees. 32 nets exceed 1.25 times their fanout-8 minimum and are listed with their reason: the partition's ten read address bits into both memory rows, and at the top test_mode and the ring bridge's request word into the four partitions. The layout's own noise estimate during placement and global routing flags up to 27 reset-tree nets at the top and 23 in the partition that switching neighbours could pulse (run 13). Run again on run 13's routed layouts with extracted wires, it flags none in the partition, where the reset trees' double spacing applies, and 10 at the top, the worst a leaf net of the core reset tree that could move by 0.95 of the supply. `make noise-estimate` reads the same estimate on the final layouts with the hand-off parasitics at slow and fast, net by net: release 1.2 has none in the partition and 16 at the top, all reset-tree nets, the worst tree_33_net and tree_65_net at 1.00 of the supply. No other noise analysis was run, and sign-off has none.
- Top timing margin. The top's setup slack (+2.008 ns) moves with small changes elsewhere. Its worst path, the ring bridge's read-back logic, runs long nets between two gated branches of the top's clock tree, and the flow's estimates read the top 0.69 ns more optimistic than sign-off. Tries of the new chains read +0.79 ns until the top's power recovery kept 2.2 ns of setup margin instead of 1.5 ns (run 15 record). A later change may move it again.
- Parasitics. The router's own extraction gives the nets about a quarter of the resistance of sign-off's extraction with the same rules, so the flow's own slack is optimistic, most at the top. The hand-off parasitics are extracted as sign-off extracts them (see [tools/README.rst](tools/README.rst)).
- Hand-off constraints. A single SDC per level and mode holds one number per port delay, taken from the slow corner for -max and the fast corner for -min. The files are exact for setup at slow and hold at fast, and off by the difference in clock latency at other corners.
- The IR figures are fed at every TopMetal1 pin of a level. The chip's own drop to those pins is not modelled here.
- The block's GDS carries no fill, and the kit's density rules were not run. The stricter antenna deck of the sign-off notes (the kit's antenna deck with the diode credit taken out where a diode joins only through a higher metal) found no marker in run 13's GDS of either level. On a copy of the top's GDS with its 1,087 diodes taken out it marks 106 nets (428 markers), so the deck sees what the diodes cure. It is run by hand, not by `make signoff`.
- In a gate-level simulation from a random start, registers behind a closed clock gate see no falling edge of a reset that is low from the start and keep their start value. The testbench therefore judges the egress data pins at zero only in core resets after the power-up one.
- The four-state check looks at 400 ns of idle after both resets. The gate-level runs of sign-off start from random and all-ones states.
- The testbench runs the ring node with NODE = 0 only, which is the node number of the delivered layout.

## Use

The tools the project needs are the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`. The test generator, quaigh 0.0.5 from crates.io, is installed into the build folder by `make atpg-install` (cargo). `build/` can be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI): the function checks of sign-off on both levels (lock, design, bench, mutants), synthesis, the cell-list check and its failing case, the partition through detailed placement with its floorplan check and the failing case of the memory clock lead, equivalence of the placed partition with the RTL, the early sign-off of both levels, the memory test of one memory of each kind, and the failing cases of the abstract antenna check, the hand-off listing, the tree check, the memory test and the coverage check |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of both levels, and the project's own checks |
| `make handoff` | the release views: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and their test files in `build/handoff/`, with their listing |
| `make atpg`, `make check-atpg` | stuck-at patterns and coverage of both levels, and the coverage target; `make atpg-sim` simulates every pattern on the final netlists and `make atpg-fault-sample` injects a sample of faults |
| `make memory-test`, `make memory-test-all` | March C- of one memory of each kind, or all 20, through the register ring |
| `make reset-test` | the resets in test mode and through their synchronizers, on the final netlists |
| `make check-handoff-sdc` | each hand-off SDC file read alone with the hand-off views, beside sign-off's slack |
| `make synth`, `make route-partition`, `make route-top` | single steps |

## Documents

- [Specification](doc/specification.rst): function, structure, pipeline, clocks and resets, cell list, floorplan, buffering, clock tree, test and budgets.
- [Interface](doc/interface.rst): ports, registers, ring flits, frame rules and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Integration](doc/integration.rst): what the chip team needs to place and test the block, and the release views.
- [Testbench](tb/README.rst) and [runs](runs/README.rst).
