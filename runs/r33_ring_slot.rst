Run 33: release 2.1, the ring node's slot comparison
====================================================

Release 2.1 mends the ring node's rule for a reserved slot after a ring reset (interface manual, Register ring and Resets). The node had taken a reserved slot as the pending request's own when it carried the request's write bit and address. After a ring reset the slot of a lost request can come round while a newer request is pending, and a lost slot with the same write bit and address and other data then took the newer request's response: an ok write with another request's data, or another request's read. The newer request's own slot was answered busy later, although its access had been performed. Commit 855e6fb compares every field of the slot with the held request, the data and the status field included, and takes the locked testbench, whose ring checker holds the node to that and whose reset_ring run sends such a request while a lost slot is on the ring.

Run 33 built commit 2e2ce4f from a clean checkout with the targets of ``make signoff``: the layouts once, both grades' sign-off side by side for each level with the figure record renewed, the project's own checks, ``signoff run --release`` at all four configurations, ``make handoff`` and the pictures. Every figure below is run 33's unless it names another build. The flow is deterministic with its thread count pinned: the last development build of the same inputs gave the same layouts, and the partition's final DEF equals that of a development build of commit 00f55ec, whose build inputs are release 2.0's.

Testbench
---------

On the node of release 2.0, with the locked testbench, both reset_ring runs fail:

.. code-block:: text

   ERROR: ring edge 4439: in kind 2 write 1 status 0 node 0 address 001f data 528298be, out kind 1 write 1 status 0 node 0 address 001f data ad7d6741: slot of another request not answered busy in place while one is pending
   ERROR: write 001f (taken cycle 22175, decided cycle 22179, answered cycle 22240): register access answered busy
   5 errors
   BENCH FAIL                                                          (+test=reset_ring +seed=1; seed 5 the same, 5 errors)

On the mended node both pass:

.. code-block:: text

   ring accesses done 476, busy in place 782, busy in slot 0, core-in-reset answers 339, lost 110, lost slots answered busy 57 (24 while another was pending), answers in a lost slot of the same access 16
   BENCH PASS                                                          (+test=reset_ring +seed=1)
   ring accesses done 475, busy in place 774, busy in slot 0, core-in-reset answers 339, lost 111, lost slots answered busy 59 (25 while another was pending), answers in a lost slot of the same access 12
   BENCH PASS                                                          (+test=reset_ring +seed=5)

The mutant draw of gsd_top has a new survivor, number 105: the comparison of the write bit and status field held at 1. A probe on a copy of the RTL with that mutation passed reset_ring with seeds 1 to 24 and resets with seeds 1 to 12. A display in the copy showed why: in reset_ring seeds 1 and 5, four lost slots each met a pending request with their write bit and address and other data, which the mended node answers busy, and none met a pending request that differed from it only in the write bit. The testbench is the locked one, so no run was added.

Top clock tree
--------------

The first layout of the mended RTL, on the flow of release 2.0, gave a top tree unlike run 32's, from the same partition: 304 clk buffers against 337, a latency of 0.87 to 2.36 ns against 1.00 to 2.67 ns at slow on the stage's estimates, and 73 sg13g2_buf_16 leaves against 10. The rule that gives all four partitions' clock pins one count of buffers stopped at one, because a second would have cut the worst slack into the partitions from +0.101 to about +0.057 ns, while hold from u_part1 was +0.080 ns at the stage and fell to +0.014 ns after detailed routing, with 68 endpoints under the margin of 0.05 ns. The top took 117 hold cells against run 32's 22, and sign-off of that trial read 192,460 um2 of cells, over release 1.0's 191,227 um2; the Liberty's leakage of its cells was about 60 nW over run 32's top, twice the margin to release 1.0's figure.

Hold slack at fast at each partition's edge, worst path from its outputs and into its inputs, on that trial:

===========  =================  =================
partition    clock tree stage   detailed route
===========  =================  =================
u_part0      +0.147 / +0.098    +0.066 / +0.121
u_part1      +0.080 / +0.155    +0.014 / +0.172
u_part2      +0.078 / +0.192    +0.103 / +0.159
u_part3      +0.147 / +0.102    +0.185 / +0.042
===========  =================  =================

Each partition had room on one side that the single count could not use. Commit 2e2ce4f gives each partition's clock pin its own count: a buffer is added while hold from that partition is under the target of 0.10 ns, and stays only if it raises the smaller of the partition's two slacks and keeps the slack into it at the hold margin, or it is taken out again. With that rule alone the trial's counts were 0, 2, 2 and 0, every edge held +0.092 ns or more after detailed routing, and the top took 65 hold cells, 191,479 um2 in the flow's count, still about 37 nW over run 32's top by the Liberty. The rest lay in the tree's sg13g2_buf_16 leaves, most of them on 0.03 to 0.06 pF of register clock pins behind the clock gates. At the top such a leaf with a load under 0.2 pF now takes sg13g2_buf_8, as the gated roots already do; the partition's leaves are left as they are, since the memory clock lead is measured to the capture registers on them.

In run 33 all 73 of those leaves took sg13g2_buf_8, and the partitions' clock pins took 0, 2, 3 and 1 buffers:

.. code-block:: text

   light leaves: 73 take sg13g2_buf_8
   partition u_part2 clock: 0 buffers, hold from it 0.010 ns, into it 0.242 ns (fast)
   partition u_part2 clock: 3 buffers, hold from it 0.127 ns, into it 0.110 ns (fast)
   partitions' clock buffers: 0, 2, 3, 1

After the final stage the partitions' edges read +0.098 ns or more from the partitions and +0.111 ns or more into them at fast, in the flow's timing on the extracted wires, and the top carries 39 hold cells (38 delay cells and one buffer). The branch that takes a buffer out again did not act in run 33; a trial of the clock tree stage on the same placement with a target of 0.35 ns took out the next buffer of every partition and ended with the same counts, 0, 2, 3 and 1, and a placement that passed its check.

Figures
-------

Sign-off of run 33, with the figure record renewed:

.. code-block:: text

   SIGNOFF PASS gsd_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gsd_partition_125mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS gsd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS gsd_top_125mhz: 30 passed; not applicable: frozen, rebuilt, faults, record

A first pass of these runs was made in a checkout where sign-off found no lock to compare with, so that its lock check was not applicable. It was stopped after the partitions, and the four runs above were made again on the same build in a checkout that has it.

================================  ==============  ==============  ==============
figure (sign-off)                 top, release    top, run 32     top, run 33
                                  1.0
================================  ==============  ==============  ==============
setup at 8 ns (slow)                              +0.792 ns       +0.739 ns
setup at 10 ns (slow)             +1.203 ns       +2.162 ns       +2.212 ns
hold (fast)                       +0.037 ns       +0.050 ns       +0.052 ns
cell area, spares included        191,227 um2     189,700 um2     189,616 um2
leakage, spares included          2.981 uW        2.949 uW        2.923 uW
total power, 100 MHz workload     12.007 mW       11.465 mW       11.371 mW
total power, 125 MHz workload                     13.358 mW       13.239 mW
clock power, 100 MHz workload                     2.139 mW        2.042 mW
cells after synthesis                             4,469           4,522
placed cells                                      8,182           8,218
hold cells                                        22              39
================================  ==============  ==============  ==============

The partition's sign-off figures are run 32's to the last digit, and its recorded figures did not change. The top's worst setup path at 8 ns is still the ring bridge's read-back (copy_hit_index[5] to response_data[17]), and at 10 ns scan_in[1] into u_part0. Its skew at slow reads 0.355 ns against 0.226 ns and its port skew 0.231 ns against 0.144 ns, both passed by sign-off.

The top's global routing ended with 197 tracks of overflow on 186 edges (116 in run 32), in the west column about (100, 2074) um, where 0.7% of the die is over capacity; detailed routing left no violation and sign-off's DRC found none.

Own checks
----------

The own checks ran on run 33's build at commit b47a8a3 (``make own-checks``), whose one change since 2e2ce4f is the buffer tree check's list of explained nets. At 2e2ce4f the check had stopped the own checks on the top's net _00633_, the sequencer's accepted-beat strobe (frame open and beat valid): 12 sinks, 3 cells and a repeater against a fanout-8 minimum of 2. Its sinks, the four part_valid registers and the stage registers' clock gates, stand level with their partitions along 2.9 mm of the west column, as the request word's listed nets do, so the net is listed with that reason. Lines from the own checks' output:

.. code-block:: text

   hold_buffers gsd_top: 1.62% hold cells: PASS
   summary  gsd_top  126 trees over 8 sinks with 798 cells against a minimum of 642, largest depth 6 on 4 depth-rule trees, 0 tree cells on constant nets, at most 8 sinks on one of 172 tie cells besides 60 spare tie cells
   buffer_trees: PASS
   pass  spare leakage: 39.87 nW of spares, 1.38% of 2.893 uW of the cells' typical Liberty leakage, limit 1.5%
   reset_crosstalk: slow 1413 nets, worst tie_401_net 0.451 V against 0.488 V (sg13g2_sdfrbpq_1/RESET_B/1), ratio 0.92
   reset_crosstalk: PASS, 0 of 2826 readings at or over the margin, report build/checks/crosstalk/reset_crosstalk.rpt
   scan_enable_timing gsd_top fast_1p32V_m40C: setup 21.037 ns, hold 0.473 ns, 8468 of 8468 SCE pins timed from scan_en, 40 spare flops' SCE pins on spare tie nets left out: PASS
   extra bench: top_final +test=reset_ring +seed=5: BENCH PASS
   atpg check: block: test coverage 96.81% meets 95%, 177447 faults, 2936 faults of 628 unused spare cells left out, 0 aborted, 0 not detected, passed
   pattern sim: gsd_top, build/atpg/gsd_top/patterns.txt: 1609 patterns, 12999380 bits compared, 0 mismatches in 8 runs; 752 s, 0.5 s a pattern, 1500576 shift cycles
   125mhz request: clk 125 MHz, data 5 MHz, t_r 6.947 ns (sta.tsv), tau 105.1 ps, T0 71.13 ps (fall), MTBF 3.56e+16 years ok
   flat_timing func slow_1p08V_125C: setup 0.236 ns, hold 0.202 ns (across partition edges 0.869 and 0.328), 26890 endpoints, 0 unconstrained, 0 unannotated drivers: PASS   (125 MHz)
   flat_timing func fast_1p32V_m40C: setup 2.251 ns, hold 0.052 ns (across partition edges 2.951 and 0.097), 26890 endpoints, 0 unconstrained, 0 unannotated drivers: PASS   (125 MHz)
   pass  gsd_top_125mhz 10_final: within 0.1 ns (setup WNS), 0.15 ns (worst endpoints) and 0.03 ns (hold WNS) of sign-off
   pass  gsd_top_125mhz: 20 setup paths, worst output slew 0.846 ns at _05225_/Y (sg13g2_nand3_1), limit 1.0 ns
   handoff_sdc gsd_top_125mhz_func slow_1p08V_125C: setup 0.739 ns, sign-off 0.739 ns (+0.000), read messages 0, unconstrained 0: PASS

The noise estimate flags two nets of the top's core reset tree, tree_76_net (0.72 of the supply) and one net left with it, against four in run 32. The crosstalk check's worst reading is now tie_401_net, a tie cell that holds the reset pins of two of u_sequencer's stage[0] registers high over 97 um of wire with 87% of its capacitance coupled: 0.451 V against its margin of 0.488 V at slow, 0.92 of it, where run 32's worst was 0.81. Flat timing reads hold at +0.052 ns, at the ring input ports as sign-off of the top does; run 32's flat reading of +0.015 ns at the egress port out1_data[50] does not recur, and the egress ports read above the +0.059 ns of the report's worst clk paths.

Sign-off's IR drop at the top is 0.108% at the 100 MHz workload and 0.136% at 125 MHz, against 0.067% and 0.084% in run 32, under the top's 1.0% share. The worst point lies beside the tree's upper buffers in the west column, about (138, 2366) um, where run 33's tree puts its sg13g2_buf_16 buffers of the first levels.

Release runs and hand-off
-------------------------

.. code-block:: text

   SIGNOFF PASS gsd_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults               (--release)
   SIGNOFF PASS gsd_partition_125mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)
   SIGNOFF PASS gsd_top: 31 passed; not applicable: frozen, rebuilt, faults                             (--release)
   SIGNOFF PASS gsd_top_125mhz: 31 passed; not applicable: frozen, rebuilt, faults                      (--release)
   handoff_manifest: 42 files, 189553754 bytes, listed in build/handoff/MANIFEST.rst

These release runs were made with the checkout at commit 2e2ce4f and the figure record that the sign-off runs had just renewed. With the checkout at the release commit 373c3c6, which holds that record, the tree check's list and the documents, ``signoff run --release`` passed again at all four configurations on run 33's build (30, 30, 31 and 31 checks), and CI passed on a clean clone of it with an empty HOME (17 of 17 steps). The stricter antenna deck of the sign-off notes, run by hand, marked nothing in run 33's GDS of either level (4.7 minutes for the partition and 8.7 for the top).

Not checked or not met
----------------------

- Mutant 105 of gsd_top survives (Testbench above); the testbench is the locked one.
- The top's global routing ended with 197 tracks of overflow; detailed routing and sign-off's DRC found no violation, and the cause was not traced.
- The crosstalk check's worst net reads 0.92 of its margin, a thinner margin than run 32's; the check uses the kit's nominal extraction values and was not compared with a field solver.
- The top's tree came out differently for a small change of the RTL, and the rules of commit 2e2ce4f were judged on this netlist alone. The take-out branch of the partitions' clock rule was exercised only in the trial with a raised target.
- The leakage figures of the trials are sums of the typical Liberty's cell leakage over the final DEF, not sign-off power runs, except where sign-off is named.
