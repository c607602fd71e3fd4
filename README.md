# Sanicle-GSD

Sanicle-GSD is the dark-frame gain-switching detector of an adaptive-gain X-ray imager's back-end chip. It takes the sensor's 512-pixel frames (16 storage cells per pixel) on four ingress streams at one frame every 64 cycles of a 100 MHz clock, keeps a running pedestal and variance per pixel and storage cell in dark bursts, checks each pixel's reported gain stage against the forced stage, its left and upper neighbors and its last four pulses, and forwards every sample with the pedestal of its reported stage and two flags. A register ring on its own 20 MHz clock reaches the registers and, between bursts, the state memories. The block is built in IHP SG13G2 with the yield team's cell list as four hardened partitions (gsd_partition, five two-port 1024x32 SRAMs each) stacked in a top (gsd_top).

![partition layout](doc/partition_layout.png)

The picture (made by `make picture` from the final layout) shows the routed partition: the three south SRAMs (status, medium and low pedestal) and the two north SRAMs (medium and low variance) face the logic band, the ingress pins are on the west edge and the egress pins on the east edge.

Both levels are signed off. A clean checkout of commit 38fcfce built with `make signoff` gave SIGNOFF PASS at gsd_partition (29 checks) and at gsd_top (31 checks), with the figure record compared, and every check of the project's own passed (run 7 in [runs](runs/README.rst)). The RTL is frozen at commit 61ded51. The figures below are from that run unless a row says otherwise.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, func, slow corner (1.08 V, 125 C) | 10 ns, 0.3 ns uncertainty, 5% OCV | setup slack +1.704 ns (partition), +1.782 ns (top), +1.648 ns flat | sign-off; own flat timing |
| hold, fast corner | 50 ps uncertainty, slack >= 0 | +0.080 ns (partition), +0.105 ns (top), +0.069 ns flat | sign-off; own flat timing |
| ring clock | 50 ns, asynchronous | met in every mode and corner, crossings listed and bounded | sign-off slack, crossings |
| scan shift | 40 ns (25 MHz) | setup slack +11.02 ns (partition), +12.94 ns (top) | sign-off |
| ingress, egress, ring port budgets | 4.0 ns in, 5.0 ns out, 20 ns ring | held by the constraints, port skew 0.071 ns and 0.109 ns | sign-off sdc, clocks |
| latency, ingress pin to egress pin | constant, at most 9 cycles | 8 cycles on every beat | testbench |
| throughput | one frame every 64 cycles | 64 cycles per frame | testbench |
| partition shape | about 2:1, 52% starting utilization | 2.000, 52.0% (core 2351.52 by 1175.58 um) | own layout targets |
| top channels | at most 40 um | 37.80 um, no cells in them | own layout targets, floorplan check |
| layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1; TopMetal2 empty | as required; 0 TopMetal2 shapes in database and GDS | sign-off routing; own layout targets |
| static IR drop | 3% per rail: 2.0% partition, 1.0% top | 0.035% and 0.089%, fed at every TopMetal1 pin | sign-off ir |
| hold buffers | under 10% of cell area at each level | 4.44% (partition), 4.49% (top) | own hold-buffer check |
| SRAM-input delay cells | at most 3% of cell area | 1.79% | own hold-buffer check |
| cell list | no instance outside it, at either level | 41,738 instances in six netlists (synthesis, after the tree, final), none outside | own cell check |
| DRC, LVS | no marker, no fault | 0 and 0 at both levels | sign-off drc, lvs |
| size | about 66,000 cells (estimate) | 22,167 logic cells after synthesis; 42,296 placed (4 x 8,339 + 8,940) | sign-off size, placement |
| coverage | 90% of lines and branches | 99.75% and 98.21% (partition), 99.86% and 99.19% (top) | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 85.0% (partition), 90.0% and 95.0% (top) | sign-off mutants |
| scan | full scan, 8 chains a partition | 1,700 flops on 8 chains a partition; 10 top chains shift through | own scan shift simulation |

The design is about a third of the requirements' size estimate. The variance square needs only nine bits of the pedestal difference, since every larger difference saturates, and the five memories hold all per-pixel state. The partition core was sized from the netlist, so the starting utilization target still holds.

## Open points and known weaknesses

- Five partition mutants and three top mutants survive. Six of them keep an SRAM write enable high, which rewrites the last word unchanged and is invisible in the kit's ideal SRAM model. The others leave out_data, out_valid or an input valid register without reset, or change mem_rdata after a write, which no port shows within what the interface manual fixes. The partition passes its bar by one mutant.
- The equivalence checks, and sign-off's equiv and rtl checks, hold scan_en and test_mode at 0. The test-mode paths are covered by the scan shift simulation alone, which shifts but does not capture.
- The IR figures are fed at every TopMetal1 pin of a level, since the chip's TopMetal2 grid feeds the block from above. The chip's own drop to those pins is not modelled here.
- The four-state check looks at 400 ns of idle after both resets. The gate-level runs of sign-off start from random and all-ones states.
- The kit's density rules were not run. The stricter antenna deck of the sign-off notes found no marker in the top's GDS of run 4, and was not run again.
- The testbench runs the ring node with NODE = 0 only.

## Use

The tools the project needs are the sign-off command `signoff`, the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout, with the IHP SG13G2 kit in `$PDK_ROOT`. `build/` can be a link to a folder elsewhere.

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI): the function checks of sign-off on both levels (lock, design, bench, mutants), synthesis, the cell-list check and its failing case, the partition through detailed placement with its floorplan check, equivalence of the placed partition with the RTL, and the early sign-off of both levels |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of both levels, and the project's own checks |
| `make handoff` | the hand-off views: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff/` |
| `make synth`, `make route-partition`, `make route-top` | single steps |

## Documents

- [Specification](doc/specification.rst): function, structure, pipeline, clocks and resets, cell list, floorplan and budgets.
- [Interface](doc/interface.rst): ports, registers, ring flits, frame rules and the outcome wherever requests meet.
- [Design review](doc/design_review.rst): the review findings and the test or run that covers each.
- [Integration](doc/integration.rst): what the chip team needs to place the block.
- [Testbench](tb/README.rst) and [runs](runs/README.rst).
