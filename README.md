# Sanicle-GSD

Sanicle-GSD is the dark-frame gain-switching detector of an adaptive-gain X-ray imager's back-end chip. It takes the sensor's 512-pixel frames (16 storage cells per pixel) on four ingress streams at one frame every 64 cycles of its core clock, keeps a running pedestal and variance per pixel and storage cell in dark bursts, checks each pixel's reported gain stage against the forced stage, its left and upper neighbors and its last four pulses, and forwards every sample with the pedestal of its reported stage and two flags. A register ring on its own 20 MHz clock reaches the registers and, between bursts, the state memories. The block is built in IHP SG13G2 with the yield team's cell list as four hardened partitions (gsd_partition, five two-port 1024x32 SRAMs each) stacked in a top (gsd_top). It is signed off at two speed grades on one set of layouts: 100 MHz, the mission's grade, and 125 MHz (specification, Speed grades).

![partition layout](doc/partition_layout.png)

![top layout](doc/top_layout.png)

The pictures (made by `make picture` from run 33's layouts) show the routed partition, with the three south SRAMs (status, medium and low pedestal) and the two north SRAMs (medium and low variance) centred on the core and facing the logic band, and the top, with u_part0 to u_part3 stacked north to south between the west column of ingress, sequencer and ring logic and the east column of egress registers. The spare clusters stand in the partition's band and in both columns, all unused.

Release 2.1 goes to the block's next base mask set in place of release 2.0. It is release 2.0 with the ring node's rule for a reserved slot mended: a slot is the pending request's own only when it carries all of the request's fields, so that after a ring reset the slot of a lost request is answered busy and no longer takes the response of a newer request with the same write bit and address (interface manual, Register ring and Resets). Since release 2.0:

- the ring node compares the slot's write bit, status field, address and data with the held request, and holds the request's status field too. The testbench's ring checker holds the node to that, and its reset_ring run sends, while a lost slot is on the ring, a request with the lost one's write bit and address and other data;
- at the top each partition's clock pin takes its own count of buffers, balanced on that partition's hold slacks, and the top's light leaf buffers take sg13g2_buf_8 (specification, Top tree and Clock tree). The partition's layout is the one that release 2.0's inputs build: its final DEF equals that of a build of commit 00f55ec;
- the interface manual, the specification and the integration notes state five port behaviours as the block has them: the answer to a pending request in a core reset, the edge from which the idle count runs, the header on out_hdr_data, which lane takes which sample, and the words after the memory test.

Release 2.0 had closed the layouts at 125 MHz at the slow corner and signed the same layouts off at 100 MHz, and taken release 1.4's treatment of stage code 10 into the RTL (specification, Invalid stage code and Speed grades). What it brought stands:

- one constraint source per level takes the clk period, and the 125 MHz configurations (`signoff/gsd_partition_125mhz.toml`, `signoff/gsd_top_125mhz.toml`) sign the layouts with their locked limits. The top's port delays stay 4.0 ns in and 5.0 ns out at both grades;
- the ring bridge registers its register hits and a one-hot index of the request address with the request copy;
- each memory's capture registers take a buffer ahead of their own clock gate, and the clock tree stage checks the memory clock lead that the grade needs;
- tie cells go back beside their loads after repair;
- the project's own checks read functional timing at both grades, and the synchronizers' MTBF is checked at both.

Release 2.1 is signed off at commit 373c3c6, built from commit 2e2ce4f in run 33, a clean checkout built with the targets of `make signoff`. Sign-off gave SIGNOFF PASS at all four configurations with the lock check passed and the figure record renewed: gsd_partition and gsd_partition_125mhz (29 checks each), gsd_top and gsd_top_125mhz (30 each). The project's own checks passed on run 33's build at commit b47a8a3, whose one change since 2e2ce4f lists a net of the top among the buffer tree check's explained nets; those of functional timing ran at both grades, and the synchronizers' MTBF check ran on run 33's sign-off. On run 33's build `signoff run --release` passed at all four configurations (30, 30, 31 and 31 checks), and `make handoff` wrote the release views (42 files), among them the SDC files of both grades, each of which read within 0.001 ns of its grade's sign-off. With the tree moved on to the release commit 373c3c6, whose changes since 2e2ce4f are the tree check's list, the renewed figure record and documents, `signoff run --release` passed again at all four configurations on run 33's build, and CI passed on a clean clone of it with an empty HOME (17 of 17 steps). The partition's layout is release 2.0's: its final DEF equals that of a build of release 2.0's inputs, and its sign-off figures are run 32's. Run 33 is recorded in [run 33](runs/r33_ring_slot.rst), and runs 30 to 32 of release 2.0 in [runs 30 to 32](runs/r30_grade_125mhz.rst).

Since release 2.1 the project has added a bench of bad counts over a core reset (commits dcbae4e to 1de9cec), which CI, the own checks and both top configurations' extra benches run; the RTL, the constraints and the layout's inputs did not change. Run 34 built those inputs again from an empty build folder: SIGNOFF PASS at all four configurations with the lock and record checks passed (30, 30, 31 and 31 checks), `signoff run --release` passed at both top configurations at commit 1de9cec, and the new bench passed on the RTL and on both levels' synthesized and final netlists ([run 34](runs/r34_bad_count_reset.rst)).

Releases 2.1 (commit 373c3c6), 2.0 (commit f467161), 1.4 (commit 8a9e619), 1.3 (commit 8b34b08), 1.2 (commit 076d2f0), 1.1 (commit 302d989) and 1.0 (commit e0a4fe8), and the superseded cuts of release 1.3 at commits 02ade21 and f961293, keep every build input in their commits. Beside run 33, commit 00f55ec, whose build inputs are release 2.0's, was built again to GDS: its partition's final DEF equals run 33's, and its top gave run 32's figures in the flow's report (8,182 cells, 189,703 um2); the top's files were not compared with run 32's, which were not kept. Release 1.4's build commit 15bacc7 was last built again beside run 32, to the same DEF files but for the order of two pins on one net, and release 1.3's beside release 1.4; older releases were not built again. The figures below are from run 33.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, func, slow corner (1.08 V, 125 C) | 10 ns (100 MHz) and 8 ns (125 MHz), 0.3 ns uncertainty, 5% OCV; at 8 ns at least +0.05 ns at each level and flat | 100 MHz: setup slack +1.967 ns (partition), +2.212 ns (top), +2.069 ns flat; 125 MHz: +0.236 ns, +0.739 ns and +0.236 ns flat | sign-off; own flat timing |
| hold, fast corner | 50 ps uncertainty, at least 0.095 ns in the partition and 0.05 ns at the top | +0.096 ns (partition), +0.052 ns (top), the same at both grades; flat +0.052 ns, and +0.097 ns across the partitions' edges | sign-off; own flat timing |
| ring clock | 50 ns, asynchronous | met in every mode and corner at both grades, crossings listed and bounded | sign-off slack, crossings |
| scan shift and capture | 40 ns (25 MHz), scan_en timed | setup slack +12.88 ns (partition), +15.89 ns (top), hold as in func | sign-off |
| scan_en to every SCE pin | 40% of 40 ns outside the top | setup +13.843 ns and hold +0.206 ns (partition, 1,700 pins); +19.147 ns and +0.473 ns flat (8,468 pins); the unused spare flip-flops' SCE pins are on spare ties | own scan-enable check |
| ingress, egress, ring port budgets | 4.0 ns in, 5.0 ns out at both grades, 20 ns ring | held by the constraints, port skew at most 0.137 ns and 0.231 ns | sign-off sdc, clocks |
| latency, ingress pin to egress pin | constant, at most 9 cycles | 8 cycles on every beat | testbench |
| throughput | one frame every 64 cycles | 64 cycles per frame | testbench |
| outline | at most 2,800,000 um2 (partition), 12,520,000 um2 (top) | 2,793,536 um2 (2361.12 by 1183.14 um), 12,508,103 um2 (2577.12 by 4853.52 um) | sign-off goals |
| partition shape | about 2:1, 52% starting utilization | 2.000, 52.0% (core 2351.52 by 1175.58 um) | own layout targets |
| top channels | at most 40 um, repeaters only | 37.80 um, repeaters only, in the window at mid-width | own layout targets, floorplan check |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 empty | as required, routed wires included; 0 TopMetal2 shapes in database and GDS | sign-off routing; own layout targets and floorplan check |
| static IR drop | 3% per rail: 2.0% partition, 1.0% top | 0.071% and 0.108% at the 100 MHz workload, 0.089% and 0.136% at 125 MHz, fed at every TopMetal1 pin | sign-off ir |
| memory clock lead | what the 125 MHz grade needs (specification, Memory clock lead): 0.524 ns at sign-off, 0.68 ns on the clock tree stage's estimates | 0.650 ns at sign-off, 0.818 ns at the stage; a tree without the lead stops the stage | sign-off; clock tree stage and its failing case |
| synchronizer MTBF | at least 10^6 years each, at both grades | every synchronizer over 10^16 years at 125 MHz: 3.6 x 10^16 years for the request level and 1.5 x 10^17 for the core reset into clk, the ring_clk ones over 10^190; at 100 MHz 8.1 x 10^24 years and more | own MTBF check (`make sync-mtbf`) |
| hold buffers | under 10% of cell area at each level | 3.80% (partition), 1.62% (top), unused spares left out | own hold-buffer check |
| SRAM-input delay cells | at most 3% of cell area | 1.90% | own hold-buffer check |
| cell list | no instance outside it, at either level | 38,127 instances in the synthesized, clock-tree and final netlists of both levels, none outside, spares included | own cell check |
| DRC, LVS | no marker, no fault | 0 and 0 at both levels | sign-off drc, lvs |
| size | about 66,000 cells (estimate) | 4,667 and 4,522 cells after synthesis; 36,214 placed (4 x 6,999 + 8,218), spares included | sign-off size, placement |
| buffer trees | nets over 8 loads: at most 1.25 times the fanout-8 minimum or a listed reason; resets, test controls and nets over 64 loads at most 6 cells in series; no cell on a constant net | 706 and 798 tree cells against minimums of 641 and 642, 33 nets listed with their reason; at most 6 in series at both levels; no cell on a constant net other than the unused spares' own, at most 8 pins a tie cell | own tree check |
| slack against release 1.0 (same Liberty) | at 10 ns, setup and hold at least +1.851 and +0.074 ns (partition), +1.203 and +0.037 ns (top) | +1.967 and +0.096 ns, +2.212 and +0.052 ns: met | sign-off |
| repair cells against release 1.0 (same Liberty) | below release 1.0 | rebuffer cells 330 (partition) and 405 (top), against 1,479 and 1,808: met | own tree check |
| cell area against release 1.0 | below 181,344 and 191,227 um2 | 174,070 um2 (partition) and 189,616 um2 (top) with the spares, 172,241 and 186,677 um2 without: met | sign-off; spares by the floorplan check |
| leakage and total power against release 1.0 | below 5.685 uW and 1.915 mW (partition), 2.981 uW and 12.007 mW (top), at the 100 MHz workload | 5.674 uW and 1.805 mW; 2.923 uW and 11.371 mW: met (without the spares 5.648 and 2.883 uW); at the 125 MHz workload 2.032 mW and 13.239 mW | sign-off power, its spares by instance |
| flow timing against sign-off, final stage | setup WNS within 0.10 ns, each of sign-off's 200 worst setup endpoints within 0.15 ns, hold WNS within 0.03 ns, at both grades | 100 MHz: partition +0.003, at most +0.003 and +0.000 ns; top -0.007, at most -0.008 and +0.000 ns; 125 MHz: partition -0.000, at most +0.003 and +0.000 ns; top -0.001, at most -0.008 and +0.000 ns: met | own correlation check (`make timing-correlation`) |
| margins derived from that agreement | setup at least 0.11 ns at 8 ns at each level, hold at least 0.09 and 0.05 ns | +0.236 and +0.096 ns, +0.739 and +0.052 ns: met | sign-off; specification, Margins |
| slew on the worst paths | no driver on a group's 20 worst setup paths at slow over 1.0 ns, at both grades | 100 MHz: 0.536 ns (partition, 10 paths in sign-off's report) and 0.711 ns (top, 20 paths); 125 MHz: 0.319 and 0.846 ns: met | own path-slew check (`make path-slews`) |
| routed wire rule | no load over 1.0 mm (partition) or 1.5 mm (top) from its driver, tie loads within 100 um, no net between the top's west and east columns | longest 958 um and 1,378 um, ties 87 and 61 um, no net between the columns: met | own floorplan check of the routed layouts |
| noise estimate | no net flagged, or each one listed with its figure and the reason why it cannot upset a register | none in the partition; 4 at the top, each listed below with its crosstalk excursion, which stays under the margin of every pin that it reaches: met | layout's noise estimate (`make noise-estimate`); own crosstalk check |
| crosstalk on the reset nets | excursion of every net ahead of a reset pin under the margin of each pin that it reaches, at slow and fast (specification, Crosstalk on the reset nets) | 1,420 nets; worst 0.467 V against 0.567 V at fast on tree_62_net and 0.385 V against 0.476 V at slow on tree_80_net: met | own crosstalk check (`make reset-crosstalk`) |
| egress delay cells | at most release 1.1's 42 on output ports, hold met at every egress pin | 0, egress hold met: met | own count; sign-off |
| top hold cells against release 1.1 | at most 2.88% of cell area | 1.62%: met | own hold-buffer check |
| cell area and total power against release 1.2 | at most 169,374 and 186,526 um2, 1.852 and 11.716 mW, or the reason given | 174,070 and 189,616 um2 with the spares (172,241 and 186,677 um2 without, both above: see below), 1.805 and 11.371 mW: power met | sign-off |
| coverage | 90% of lines and branches | 99.75% and 98.25% (partition), 99.85% and 99.13% (top) | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 85.0% (partition), 93.3% and 90.0% (top) | sign-off mutants |
| scan | full scan, 8 chains a partition | 1,700 flops on 8 chains a partition (212 to 213 each); top chains 0 to 7 hold 928 flops each, chain 8 925 and chain 9 119; all 10 shift through; the unused spare flip-flops are on no chain | own scan shift simulation, floorplan check |
| chain balance | longest clk chain at most 2% above an even share of the 8,349 clk flops (927.7 over 9 chains) | 928 against a bound of 946.2 | own floorplan check |
| spare cells | a cluster within 300 um of every standard cell of the partition's band and 450 um of every one of the top's columns; at most 2% of cell area and 1.5% of cell leakage at each level | 7 clusters, farthest cell 247.8 um, 1.05% and 1.04% (partition); 12 clusters, farthest cell 409.7 um, 1.55% and 1.38% (top): met | own floorplan check (fails without one cluster) |
| equivalence | the final netlist equal to the RTL at each level | equivalent at both levels | own equivalence |
| the stage-code-10 runs and the extra bench | every run of the design's list passes on RTL and netlists; the two seed repeats that sign-off takes as an extra bench pass too | code10_pixels and code10_errors pass in sign-off's bench and gate-level runs at all four configurations; reset_ring seed 5 and outside seed 6 pass on the RTL and on both levels' synthesized and final netlists | sign-off bench, gatesim; own extra bench (`make extra-bench`) |
| bad counts over a core reset | every bad count reads 0 after a core reset when no flag is set after it (interface manual, Resets and Register map), wherever the reset falls on a new flag's path from bad_set to its count | passes on the RTL at 10 and 8 ns and on both levels' synthesized and final netlists (run 34); fails on a copy of the RTL whose top report register has no reset, where BAD_COUNT(0) reads 1 after the reset whose edge 1 comes 10 clk edges after the flagged beat is sampled | own bench (`make bad-count-reset`, `make test-bad-count-reset`, and in `make extra-bench`); an extra bench of both top configurations in sign-off's coverage and mutants |
| stuck-at test coverage | at least 95% at each level | 96.87% (partition), 96.65% (top logic), 96.81% (whole block); 0 aborted, 0 not detected; the unused spares' faults in a class of their own (SP), left out of test coverage | own coverage report and check |
| stuck-at patterns on the final netlists | no mismatch | 0 mismatches in 486,375 bits (partition, 292 patterns) and 12,999,380 bits (top, 1,609 patterns) | own pattern simulation |
| fault sample | a sampled detected fault fails its pattern on the netlist | 40 of 40 detected and 10 of 10 chain-test faults at each level; 10 of 10 untestable ones and 10 spare faults without a mismatch | own fault sample |
| reset in test mode | each reset clears exactly its domain's registers; without test mode only through the synchronizers, at the specified edge | as specified at both levels, in both modes; the unused spare flip-flops held in reset throughout | own reset test |
| memory test | March C- on all 20 memories through the ring passes, and fails on a stuck bit and on two aliased words | passes; both faults found in exactly the corrupted words | own memory test |
| hand-off constraints | read alone, nothing unmatched or unconstrained, at both grades | 8 files at slow and fast, slack within 0.001 ns of each grade's sign-off | own hand-off SDC check (`GRADE=100mhz` and `GRADE=125mhz`) |

The design is about a third of the requirements' size estimate. The variance square needs only nine bits of the pedestal difference, since every larger difference saturates, and the five memories hold all per-pixel state. The partition core was sized from the netlist, so the starting utilization target still holds.

## Open points and known weaknesses

- Bench list. Sign-off's bench takes at most twelve runs, so the design descriptions list the change's two directed runs (code10_pixels, code10_errors) beside ten of release 1.4's seed runs, and the other two seed repeats (reset_ring seed 5, outside seed 6) stand in each configuration as an extra bench, beside the bench of bad counts over a core reset (`tests/bad_count_reset_tb.sv`) in the two top configurations. Sign-off counts an extra bench for coverage and mutants, but not in a release run and not in its bench and gate-level checks, so those runs are covered by the project's own extra bench on the RTL and on both levels' synthesized and final netlists, at the 100 MHz clock only; `make bad-count-reset` also runs its bench on the RTL at 8 ns.
- Surviving mutants. The partition passes its bar by one mutant (26 of 30). All but one of the survivors are release 1.4's, in modules that releases 2.0 and 2.1 did not change, drawn under new numbers. In release 1.4 each was run against every testbench run and against added sequences (a ring write followed at once by a read of the word that the last burst wrote last, a write and read of one word, accesses around the end of a burst), and no sequence at gsd_top's ports within the interface manual showed it. The testbench is the locked one, so no run was added:
  - partition 6, 94 and 97 and top 16, 31 and 106 hold an SRAM write enable high. The write port's address and data registers load only on a real write, so the held enable rewrites the last word with its own value. The one extra write, the word that a core reset drops, lands before any access can read it, and the interface manual allows the old or the new value there.
  - partition 16 (u_egress.out_valid without reset). The top holds its egress registers in reset from one edge before the partition's reset asserts, so the extra high cycle never reaches a pin.
  - partition 28 (u_control.ring_write_1 stuck at 0). It changes mem_rdata only after a write, and the bridge answers a write with the request's own data and reads mem_rdata only at a read's mem_done, which reloads it.
  - partition 31 (hold path of mem_rdata bit 5). The bit is cleared one edge after mem_rdata loads, at the same edge at which the bridge samples it.
  - partition 111 (u_control.valid_0 without reset). The top clears the partition's in_valid one edge before the partition's reset asserts, and no beat is taken until edge 3 after the release.
  - top 105 (the ring node's comparison of the slot's write bit and status field held true). Unlike the others it is visible at the ports: a lost slot that differs from the pending request only in its write bit would take that request's response. No run of the locked testbench brings such a slot while the request is pending (reset_ring seeds 1 to 24 and resets seeds 1 to 12 on a mutated copy, run 33 record), so the testbench misses it.
- Leakage margins. The partition's leakage is 5.674 uW against release 1.0's 5.685 uW, 0.2% under it, and the top's 2.923 uW against 2.981 uW. The capture clock's buffers take 17 nW of the partition's (runs 30 to 32 record). The top's tree moves its leakage more than small changes of its RTL do: the first layout of release 2.1, on release 2.0's tree rules, came out with its cell leakage about 60 nW over run 32's by the Liberty's figures, twice the margin, before the rules of run 33 (run 33 record). A later change of either level may cross release 1.0's figures.
- Memory clock lead. The clock tree stage asks for 0.68 ns on its estimates, 0.15 ns over the 0.524 ns that sign-off's timing needs, for the derates on the capture registers' 1.5 ns of insertion. In run 32 its estimates read the capture registers' clock 0.02 ns later than sign-off's extraction as well, so a tree at exactly the stage's figure would leave the read path about 0.02 ns under the grade's margin of 0.11 ns, above its floor. Run 32's tree gives 0.818 ns at the stage and +0.236 ns at sign-off.
- Ring bridge read-back. With the hits and a one-hot index registered with the request copy, the deepest read-back path still takes 14 logic levels in synthesis, now through the address error's select of the response word, and reads +0.739 ns at 8 ns in run 33. Registering the address error as well cut it to 6 levels, but that trial's top took about 0.5% more leakage and 940 um2 more area, and was not kept.
- Flat hold. Flat timing reads hold at +0.052 ns at fast, at the ring input ports into the ring node as sign-off of the top alone does, and +0.097 ns across the partitions' edges (run 33). The egress ports' budget counts from a register at the flat block's mean clock arrival, not from the top's own reference register, so flat timing and sign-off read the egress ports' hold differently: in run 32 flat timing read out1_data[50] at +0.015 ns against sign-off's +0.127 ns. The chip times its egress against the hand-off SDC, which carries the top's own arrival.
- Top global routing. The top's global routing ended with 197 tracks of overflow on 186 edges in run 33 (116 in run 32, 1 in release 1.4), on Metal2 and Metal4 in the west column, tightest about (100, 2074) um between u_part1 and u_part2, where 0.7% of the die is above capacity. Detailed routing left no violation and sign-off's DRC found none. The cause was not traced.
- Test.
  - The memories' read data and the logic that only feeds their inputs cannot be tested with the SRAMs as black boxes: about 940 faults of each partition. The clock gates' enable logic cannot be tested while test_mode holds every gate open (96 faults a partition, 307 in the top's logic). A test-mode path from write data to read data in the SRAM wrapper and the gates' test enable on scan_en would cure both, and neither is built, because the coverage target is met and both change the test architecture.
  - Both clocks pulse in a capture, so the 104 registers that receive the ring bridge's crossings, the request copy's 19 registered hits among them, are masked, and the logic in front of them (683 faults) is untested. Captures of one clock at a time would test it.
  - The chain test is credited by implication with the faults that stop a chain (scan inputs and outputs, scan-path cells, clock tree, scan enable stuck at its opposite value). The fault sample confirms a sample of them at gate level, but several show only as unknown values, because the simulation starts from unknown values.
  - The patterns are stuck-at only: no transition or path-delay patterns and no IDDQ. They were simulated at zero delay, so they say nothing of either grade. The top's 1,606 capture patterns come from the test generator's greedy compaction.
  - The memory test ran at RTL with the kit's behavioural SRAM model, with the block alone on the ring. It does not cover retention, read-disturb or a write that reaches two memories.
  - The equivalence checks, and sign-off's equiv and rtl checks, hold scan_en and test_mode at 0.
- Clock tree. The tree's skew bound is 0.8 ns, so that it leaves the memories' clock pins on its upper levels, and nothing in the flow bounds the registers' own spread besides the tree builder's balancing; sign-off reads a skew of 0.259 ns in the partition and 0.355 ns at the top (0.226 ns in run 32), and a port skew of 0.231 ns at the top. Run 33's top tree balances its registers with the partitions' through deeper branches rather than run 32's chains of up to 11 single-fanout buffers (specification, Top tree).
- Hold repair at the top. Each partition's clock pin takes its own count of buffers after the tree, balanced on its own hold slacks (specification, Top tree). The counts and the hold cells that follow still move with the partition's views and the top's placement: the top ended with 52 hold cells in run 25, 39 in run 29, 22 in run 32 and 39 in run 33 (partitions' buffers 0, 2, 3 and 1), and the first trial of release 2.1, with one count for all four partitions, took 117.
- Noise estimate and crosstalk. The layout's noise estimate (`make noise-estimate`, read on the final layouts with the hand-off parasitics) flags no net in the partition and two nets of the top's core reset tree. Its figure adds up along a chain of nets and does not see wire spacing (tools page, Noise estimate), so each flagged net is listed with the excursion that the crosstalk check (`make reset-crosstalk`) reads on it, against the smallest margin of the pins that it reaches (run 33):

  | net | where | estimate | excursion at fast | excursion at slow |
  |---|---|---|---|---|
  | tree_76_net | crossing from the mid channel's window to the east column, 1,274 um | 0.72 | 0.137 V of 0.653 V | 0.096 V of 0.534 V |
  | one net not named by the estimate | below tree_76_net | at most 0.72 | at most 0.493 V of 0.594 V | at most 0.451 V of 0.488 V |

  The check's worst reading in run 33 is not a flagged net but tie_401_net, a tie cell that holds the reset pins of two of u_sequencer's stage registers high over 97 um of wire, 87% of its capacitance coupled to neighbours: 0.451 V against 0.488 V at slow, 0.92 of the margin, where run 32's worst net read 0.81.
  Every net stays under its margin, so none of these can upset a register by the check's reading. The check reads high by design: every neighbour switches at once at its fastest transition, all of a net's capacitance sits behind its largest resistance, and half of the open length over cells and memories counts as switching. It uses the kit's nominal extraction values, not a field solution, and sign-off has no noise analysis.
- Area against release 1.2. Without spares the partition's cell area is 172,241 um2, 2,867 um2 over release 1.2's 169,374 um2: the hold repair to 0.095 ns (run 28 record), the closure at 8 ns and the capture clock's buffers. The top's is 186,677 um2, 151 um2 over 186,526 um2: the ring bridge's ten more registers and ERRORS bit 7, and the ring node's full slot comparison.
- Routed wire rule. The floorplan check of the routed layouts (`make check-floorplan-routed-gsd_top`, with `CHECK_DEF=FILE` for another layout) passes at both levels and fails on release 1.2's top (35 nets over 1.5 mm, 29 tie cells with a load over 100 um away, 14 nets between the columns). Repair at the clock tree stage moved one of the partition's tie loads 350 um in run 31, so tie cells are placed again beside their loads after repair.
- Buffer trees. 33 nets exceed 1.25 times their fanout-8 minimum and are listed with their reason: the partition's ten read address bits, test_mode into its clock gates and the hold buffer ahead of mem_valid's port buffer, and at the top test_mode, the ring bridge's request word and the sequencer's accepted-beat strobe along the west column. The strobe's net has a name that synthesis gives (_00633_ in run 33), so the list needs its new name after another synthesis of the top. The unused spares' tie nets reach their clusters' buffers and inverters, which the tree check accepts only where every cell on such a net is an unused spare.
- Flow timing. After routing the flow times each stage on OpenROAD's extraction of its DEF, which is what sign-off extracts, and its final slack lies within 0.01 ns of sign-off's at both levels and both grades (run 33). The estimates of global routing read the top's worst endpoint at 8 ns 0.49 ns slower than sign-off and single endpoints up to 2.50 ns faster (u_part0/mem_wdata[23]), and the repair after routing takes that up. The estimates of placement were not compared.
- Synchronizer MTBF. The check characterizes the register cell at the slow corner with a load of the next stage's D pin and 5 fF, and takes the input rates as bounds (the request and acknowledge levels at most every fourth ring_clk cycle, the reset pins at 1 MHz). The scan neighbour on the first stage's output is not in the load; a 20% larger time constant would still leave the request synchronizer at about 10^10 years at 125 MHz.
- Hand-off constraints. A single SDC per level, grade and mode holds one number per port delay, taken from the slow corner for -max and the fast corner for -min. The files are exact for setup at slow and hold at fast, and off by the difference in clock latency at other corners. The timing views hold no period and serve both grades.
- The IR figures are fed at every TopMetal1 pin of a level. The chip's own drop to those pins is not modelled here.
- The block's GDS carries no fill, and the kit's density rules were not run. The stricter antenna deck of the sign-off notes (the kit's antenna deck with the diode credit taken out where a diode joins only through a higher metal) found no marker in run 33's GDS of either level, run by hand and not by `make signoff`. That it sees what the diodes cure was shown on a copy of release 1.1's top without its diodes (106 nets marked, run 13).
- In a gate-level simulation from a random start, registers behind a closed clock gate see no falling edge of a reset that is low from the start and keep their start value. The testbench therefore judges the egress data pins at zero only in core resets after the power-up one.
- The four-state check looks at 400 ns of idle after both resets. The gate-level runs of sign-off start from random and all-ones states.
- The testbench runs the ring node with NODE = 0 only, which is the node number of the delivered layout, and at the 10 ns clock in sign-off's bench and gate-level runs; the 125 MHz configurations run the workload at 8 ns for power.

## Use

The tools the project needs are the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD, OpenSTA, KLayout and ngspice (for the crosstalk and MTBF checks), with the IHP SG13G2 kit in `$PDK_ROOT`. The test generator, quaigh 0.0.5 from crates.io, is installed into the build folder by `make atpg-install`, which needs cargo with a stable Rust toolchain (1.95.0 was used). With rustup the toolchain belongs to the user's HOME: with a fresh HOME, run `rustup default stable` first, or set `RUSTUP_HOME` and `RUSTUP_TOOLCHAIN` to an installed toolchain. `build/` can be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI): the function checks of sign-off on both levels (lock, design, bench, coverage, mutants), synthesis, the cell-list check and its failing case, the partition through detailed placement with its floorplan check and the failing case of the memory clock lead, equivalence of the placed partition with the RTL, the early sign-off of both levels at both grades, the memory test of one memory of each kind, the bench of bad counts over a core reset, and the failing cases of the abstract antenna check, the hand-off listing, the tree check, the memory test, the coverage check, the path-slew check and the bench of bad counts |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of both levels at both grades (four configurations), and the project's own checks |
| `make signoff-partition`, `make signoff-top`, `make signoff-partition-125mhz`, `make signoff-top-125mhz` | one configuration's whole sign-off, each top after its partition; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | the project's own checks: those that read functional timing (flat timing, correlation, path slews, hand-off SDC) at both grades, the rest once |
| `make handoff` | the release views: GDS, LEF, Liberty, netlists, SPEF, SDC of both grades and modes of both levels and their test files in `build/handoff/`, with their listing |
| `make atpg`, `make check-atpg` | stuck-at patterns and coverage of both levels, and the coverage target; `make atpg-sim` simulates every pattern on the final netlists and `make atpg-fault-sample` injects a sample of faults |
| `make memory-test`, `make memory-test-all` | March C- of one memory of each kind, or all 20, through the register ring |
| `make extra-bench` | the configurations' two extra seed runs and the bench of bad counts over a core reset on the RTL and on both levels' synthesized and final netlists |
| `make bad-count-reset` | the bench of bad counts over a core reset on the RTL at 10 and 8 ns; `make test-bad-count-reset` runs it on a copy of the RTL whose report register has lost its reset, which must fail |
| `make reset-test` | the resets in test mode and through their synchronizers, on the final netlists |
| `make sync-mtbf` | the register cell's metastability at slow with ngspice, and each synchronizer's MTBF at both grades from the top's sign-off runs |
| `make check-handoff-sdc`, `make timing-correlation`, `make path-slews`, `make flat-timing` | checks of functional timing at one grade, `GRADE=100mhz` (the default) or `GRADE=125mhz`, each in folders of its grade: the hand-off SDC files read alone beside sign-off's slack, the flow's endpoint slacks at global routing and at the final stage against sign-off's, the output slew of every driver on sign-off's worst setup paths, and flat timing across both levels |
| `make noise-estimate` | the layout's noise estimate on both final layouts with the hand-off parasitics, net by net |
| `make reset-crosstalk` | the crosstalk check of every net ahead of a reset pin, flat across both levels, at slow and fast, with its failing cases in `make test-reset-crosstalk` |
| `make check-floorplan-routed-gsd_top` (or `-gsd_partition`) | the floorplan check of a routed layout: wire rule, tie reach and the columns, among the rest |
| `make synth`, `make route-partition`, `make route-top` | single steps |

## Documents

- [Specification](doc/specification.rst): function, structure, pipeline, clocks and resets, speed grades, cell list, floorplan, spare cells, buffering, clock tree and memory clock lead, test and budgets.
- [Interface](doc/interface.rst): ports, registers, ring flits, frame rules and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Integration](doc/integration.rst): what the chip team needs to place and test the block, and the release views.
- [Testbench](tb/README.rst) and [runs](runs/README.rst).
