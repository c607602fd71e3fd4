Runs 6 and 7: both levels signed off from a clean checkout
=========================================================

A clean checkout of commit 06f710a was built with ``make signoff`` (sign-off with ``--record``, 12 cores) and gave SIGNOFF PASS at both levels in 21 minutes:

::

  SIGNOFF PASS gsd_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS gsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Two faults had to be fixed on the way. Under the strict stage checks of CI the partition stopped at detailed placement, because test_mode, which layout holds by case analysis, kept an unbuffered net over its length limit. Repair now buffers ports under case analysis. The final stage then added two buffers on that net after routing and rerouted only nets that already had wires, which left two nets open and stopped extraction. Every net of a new or changed cell is now routed again.

The project's own checks then stopped on the top's scan shift, which read the partition's abstract from the layout folder, where only an older build had left one. With the path corrected, ``make own-checks`` passed on the same clean build in 3 minutes.

==========================================  ==============  ==============
figure                                      gsd_partition   gsd_top
==========================================  ==============  ==============
setup slack, func, slow                     +1.704 ns       +1.782 ns
hold slack, func, fast                      +0.080 ns       +0.105 ns
setup slack, shift, slow                    +11.02 ns       +12.94 ns
clock skew, port skew                       0.113, 0.071 ns 0.202, 0.109 ns
IR drop (limit)                             0.035% (2%)     0.089% (1%)
power, workload                             2.16 mW         13.21 mW
placed cells, cell area                     8,339, 182,697  8,940, 196,206
utilization                                 54.4%           91.4%
DRC markers, LVS faults, router violations  0, 0, 0         0, 0, 0
lines, branches covered                     99.75%, 98.21%  99.86%, 99.19%
mutants caught, all and control             86.7%, 85.0%    90.0%, 95.0%
flat timing, setup slow and hold fast       +1.648 ns and +0.069 ns (four partition copies with the top)
hold cells, share of cell area              4.44%           4.49%
SRAM-input delay cells, share               1.79%           none
==========================================  ==============  ==============

The partition's mutant figure is one mutant above its bar. The survivors are listed in the README.

Run 7 repeated ``make signoff`` without ``--record`` on a clean checkout of commit 38fcfce, which holds the record of run 6 and the corrected scan shift. It took 21 minutes and gave the same figures:

::

  SIGNOFF PASS gsd_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared every figure with runs/signoff.csv and passed, and every check of the project's own passed in the same make run.
