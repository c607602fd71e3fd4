Run 4: first whole sign-off of both levels
==========================================

Both levels went to GDS and through a whole sign-off run (layout scripts of commit 79dc81d, RTL of commit 61ded51). Four partition runs and one top run were made. The first partition run was not valid, because the partition was rebuilt two seconds before the run read it and its GDS no longer matched its DEF.

Faults found and fixed before the last runs:

- The GDS had 95,474 cells off their places and 116,950 shapes missing. KLayout reads relative LEF paths from the DEF's folder, skipped the cell LEF and put every flipped cell one row off. The merge now gives absolute paths, and writes no time stamps, so one DEF always gives the same GDS.
- The database could not be read (ODB-0421, no VIA GENERATE rule viaTop1Array). The sign-off platform's default technology LEF lacks via rules of the kit's own LEF that the grid uses, so the configuration names the kit-derived LEFs of the build.
- 35 partition ports and 123 top ports met logic with no buffer. Ports are buffered in the detailed placement stage.
- At the top, drivers reached 703 fF against 600 fF and partition input pins a slew of 2.75 ns against 2.50 ns. The global-route estimate priced a 2.4 mm wire at 0.10 pF, against 0.62 pF extracted. Repair now limits wires to 1 mm, repairs slew and load with 20% in hand at global route, and again on the extracted wires in the final stage (48 nets rerouted at the top).
- The equivalence checks differed on 89 registers behind the clock gates that synthesis inferred, which the scan swap opens with test_mode. test_mode is held at 0 for the comparison, like scan_en, and the scan shift simulation covers the test paths.

Verdicts and figures of the last runs:

::

  gsd_partition  SIGNOFF OPEN   mutants 83.3% (at least 85), 25 of 30 caught
  gsd_top        SIGNOFF OPEN   levels: the partition's report says OPEN

=========================  ==============  ==============
figure                     gsd_partition   gsd_top
=========================  ==============  ==============
setup slack, slow          +1.384 ns       +2.035 ns
hold slack, fast           +0.097 ns       +0.064 ns
clock skew                 0.144 ns        0.143 ns
port skew                  0.092 ns        0.052 ns
IR drop (limit)            0.034% (2%)     0.106% (1%)
power, workload            1.92 mW         12.18 mW
placed cells               8,220           8,861
cell area                  181,137 um2     195,366 um2
utilization                54.3%           91.4%
DRC markers, LVS faults    0, 0            0, 0
line, branch coverage      99.8%, 98.2%    99.9%, 99.2%
mutants, control mutants   83.3%, 85.0%    90.0%, 90.0%
=========================  ==============  ==============

The IR figures are fed over every TopMetal1 pin of the level, as the block is fed by the chip's grid from above. They are not a chip-level figure.

The surviving partition mutants were a status write enable stuck at 1, a read address bit stuck at 1, the egress valid without reset, the ring write enable stuck at 0 and a ring read-back bit stuck at 0. The bench did not check these paths closely enough, and better tests followed.
