Run 34: the bench of bad counts over a core reset
=================================================

A copy of the RTL whose top report register (``report`` in gsd_bad_count, the register of the partitions' bad_set reports) has lost its reset passed every earlier test. The interface manual clears the bad counts in a core reset (Resets, core reset), and a count holds the flags set since it was last cleared (Register map). Without the register's reset, a report sampled at the last edge before the reset acts survives it and is added to a bad count after the release, although no flag was set after the reset. Commits dcbae4e to 1de9cec add a bench of gsd_top's ports that shows it, ``tests/bad_count_reset_tb.sv``, and run it in CI, in the project's own checks and as an extra bench of both top configurations. The RTL, the constraints and the layout's inputs are release 2.1's.

Run 34 built the layouts of commit 1de9cec's inputs, which are those of commit 2e2ce4f (run 33), in a development checkout with an empty build folder, with the targets of ``make signoff``: the layouts once and both grades' sign-off side by side for each level, then ``signoff run --release`` at both top configurations. The record was not renewed.

The bench
---------

One pixel (stream 0, beat 5, sample 0) reports stage code 10 in a one-frame dark high burst of storage cell 6, so it is newly flagged and reported on bad_set. A first frame without a reset must leave BAD_COUNT(6) at 1 and the other fifteen at 0. Then the core reset is swept: edge 1 of the reset comes d clk edges after the edge that samples the flagged beat, for d = 0 to 23, and after each release all sixteen bad counts must read 0. Between rounds the ring writes back to zero the two status words that the code-10 sample changes; before the first frame it writes all 256 status words that the frame reads, so the bench needs no start state. On the RTL of release 2.1 (the simulator, 10 ns and 8 ns clk):

.. code-block:: text

   bad_count_reset: one reference frame and 24 core resets, BAD_COUNT(6) 1 before the first reset, all sixteen 0 after each
   BENCH PASS

On the copy of rtl/gsd_bad_count.v with line 19 (``report <= 8'd0;``) dropped, written by ``tests/cases/drop_statement.py`` (``make test-bad-count-reset``):

.. code-block:: text

   bad_count_reset: ERROR BAD_COUNT(0) reads 0000xxxx before the first frame, expected 00000000
   bad_count_reset: ERROR BAD_COUNT(0) reads 0000xxxx after a frame that flags one pixel, expected 00000000
   bad_count_reset: ERROR BAD_COUNT(0) reads 00000001 after a core reset whose edge 1 came 10 clk edges after the flagged beat was sampled, expected 00000000
   bad_count_reset: 3 errors
   BENCH FAIL

The stale report lands in BAD_COUNT(0) and not in the flagged cell's count, because the register of the report's storage cell, which has no reset, copies the partitions' registers, which the reset clears. The first two lines come from the four-state simulator's unknown start of the register. Verilator, which starts every register at zero unless told otherwise, showed only the third line's fault on the same copy, at d = 10, at both clk periods.

The extra bench (``make extra-bench``) ran the bench beside the two seed repeats on the RTL and on both levels' synthesized and final netlists of run 34, and all 15 runs ended with BENCH PASS. Its failing case, the final top netlist with ring_out_valid tied low, failed all three runs.

Sign-off
--------

All four configurations gave SIGNOFF PASS with the lock check passed: gsd_partition and gsd_partition_125mhz with 30 checks each, gsd_top and gsd_top_125mhz with 31 each. The record check passed at all four, so the recorded figures are run 33's within the record's tolerance. ``signoff run --release`` then passed at gsd_top and gsd_top_125mhz with 31 checks each, at commit 1de9cec; a release run leaves extra benches out, and the partitions' configurations did not change. Among the figures:

=======================  ==================  ==================
figure                   gsd_partition       gsd_top
=======================  ==================  ==================
setup slack at 8 ns      +0.236 ns           +0.739 ns
setup slack at 10 ns     +1.967 ns           +2.212 ns
hold slack (fast)        +0.096 ns           +0.052 ns
cell area                174,068 um2         189,616 um2
power, 100 / 125 MHz     1.805 / 2.032 mW    11.371 / 13.239 mW
=======================  ==================  ==================

The top's coverage and mutants now count the new bench with the two seed repeats. The mutant draw of gsd_top is unchanged, since it comes from the RTL's text, and so are its figures by the design's own bench (93.3% of the 30 drawn over all modules, 90.0% of the 20 in control logic) and its survivors 16, 31, 105 and 106. The lost reset of the report register is not in the draw.
