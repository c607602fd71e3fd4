Run 1: trial synthesis and the lane count
=========================================

Both levels were synthesized at 10 ns on the slow corner with the restricted cell list, kept registers and inferred scan clock gates (commit 43185ea, synthesis script of commit e07d730).

========== ========= ============ ========== ============== ================
level      all cells logic cells  registers  cell area um2  worst slack ns
========== ========= ============ ========== ============== ================
partition  4,636     4,479        1,700      116,728        +1.352
top        4,467     4,249        1,646      111,932        +2.022
========== ========= ============ ========== ============== ================

The partition count includes its five SRAMs and the top count its four partition instances. Four partitions and the top come to about 23,000 cells, against the 66,000 of the requirements' estimate. The design is smaller than estimated because the variance square needs only nine bits of the pedestal difference (every larger difference saturates), and because the memories hold all per-pixel state.

LANES is set to 2. One lane would be fewer cells, further from the estimate, and would halve the rate to one frame every 128 cycles, which misses the throughput goal of 64 cycles per frame.

The first partition netlist missed 10 ns by 0.5 ns on the path from the forced-stage select through the pedestal mux to the 17-bit subtract and the weight shift. Moving both weight shifts one stage earlier, after the dither add, and precomputing the dither mask gave the figures above. In the top the bad-count select, add and saturate took 8.8 ns, and a register stage with a bypass for back-to-back increments of one count took it to 7.4 ns.

The delay cell sg13g2_dlygate4sd3_1, the only one left by the cell list, was used by synthesis as a small buffer because buf_1 to buf_4 are removed, and 164 of them cost 0.46 ns on the top's paths. Synthesis and the setup repair of layout now bar it, and only hold repair may use it.
