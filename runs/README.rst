Runs
====

Each row is one build of both levels from the commit named. From run 4 on, slack is sign-off's on extracted parasitics. Setup slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns uncertainty, hold slack at the fast corner, both from the flow's own timing on estimated (placement) or extracted (routed) parasitics. Overflow is the global router's final count of tracks over capacity. DRC is the detailed router's violation count. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - 43185ea
     - partition
     - synthesis
     - +1.35
     - 0
     - n/a
     - n/a
     - n/a
     - 116,728
     - r01_trial_synthesis
   * - 1
     - 43185ea
     - top
     - synthesis
     - +2.02
     - 0
     - n/a
     - n/a
     - n/a
     - 111,932
     - r01_trial_synthesis
   * - 2
     - 23ddf6f
     - partition
     - detailed route
     - +0.99 (placed +0.56)
     - 0
     - +0.089
     - 0
     - 0
     - 182,458
     - r02_first_layout
   * - 2
     - 23ddf6f
     - top
     - detailed route
     - +0.31 (placed -0.68)
     - -19.6 (placed)
     - +0.068
     - 232
     - 0
     - 181,115
     - r02_first_layout
   * - 3
     - bfcdca0
     - partition
     - detailed route
     - +1.67 (placed +1.57)
     - 0
     - +0.081
     - 1
     - 0
     - 178,354
     - r03_core_from_netlist
   * - 3
     - bfcdca0
     - top
     - detailed route
     - +0.91 (placed +2.77)
     - 0
     - +0.091
     - 4,801
     - 0
     - 180,731
     - r03_core_from_netlist
   * - 4
     - 79dc81d
     - partition
     - sign-off (OPEN, mutants)
     - +1.38
     - 0
     - +0.097
     - 0
     - 0
     - 181,137
     - r04_first_signoff
   * - 4
     - 79dc81d
     - top
     - sign-off (OPEN, levels)
     - +2.03
     - 0
     - +0.064
     - 542
     - 0
     - 195,366
     - r04_first_signoff
   * - 5
     - e657ad0
     - partition
     - timing and layout groups
     - +1.38
     - 0
     - +0.097
     - 0
     - 0
     - 181,137
     - r05_overflow
   * - 5
     - e657ad0
     - top
     - timing and layout groups
     - +1.58
     - 0
     - +0.096
     - 0
     - 0
     - 196,558
     - r05_overflow
   * - 6
     - 06f710a
     - partition
     - sign-off (PASS), clean build
     - +1.70
     - 0
     - +0.080
     - 0
     - 0
     - 182,697
     - r06_signoff_pass
   * - 6
     - 06f710a
     - top
     - sign-off (PASS), clean build
     - +1.78
     - 0
     - +0.105
     - 0
     - 0
     - 196,206
     - r06_signoff_pass
   * - 7
     - 38fcfce
     - partition
     - sign-off (PASS), clean build, record compared
     - +1.70
     - 0
     - +0.080
     - 0
     - 0
     - 182,697
     - r06_signoff_pass
   * - 7
     - 38fcfce
     - top
     - sign-off (PASS), clean build, record compared
     - +1.78
     - 0
     - +0.105
     - 0
     - 0
     - 196,206
     - r06_signoff_pass
   * - 8
     - d82c6e1
     - partition
     - global route, south row at east edge
     - +1.684 (estimated)
     - 0
     - +0.100
     - 0
     - n/a
     - 182,674
     - r08_memory_rows
   * - 8
     - f025ffe
     - partition
     - global route, both rows centred
     - +1.762 (estimated)
     - 0
     - +0.098
     - 0
     - n/a
     - 181,340
     - r08_memory_rows
   * - 9
     - e0a4fe8
     - partition
     - sign-off (PASS, release), clean build, record compared
     - +1.90
     - 0
     - +0.095
     - 0
     - 0
     - 181,344
     - r09_release
   * - 9
     - e0a4fe8
     - top
     - sign-off (PASS, release), clean build, record compared
     - +1.25
     - 0
     - +0.069
     - 0
     - 0
     - 191,227
     - r09_release
   * - 10
     - 381885c
     - partition
     - sign-off (PASS), release 1.0's layouts under Liberty 0.1.4
     - +1.85
     - 0
     - +0.074
     - 0
     - 0
     - 181,344
     - r10_buffer_trees
   * - 10
     - 381885c
     - top
     - sign-off (PASS), release 1.0's layouts under Liberty 0.1.4
     - +1.20
     - 0
     - +0.037
     - 0
     - 0
     - 191,227
     - r10_buffer_trees
   * - 10
     - 8ca177d
     - partition
     - sign-off (PASS), planned buffer trees, record renewed
     - +1.96
     - 0
     - +0.090
     - 0
     - 0
     - 178,230
     - r10_buffer_trees
   * - 10
     - 8ca177d
     - top
     - sign-off (PASS), planned buffer trees, record renewed
     - +1.24
     - 0
     - +0.063
     - 0
     - 0
     - 192,941
     - r10_buffer_trees
   * - 11
     - 8ca177d
     - partition
     - sign-off (PASS, release), clean build, record compared
     - +1.96
     - 0
     - +0.090
     - 0
     - 0
     - 178,230
     - r11_release
   * - 11
     - 8ca177d
     - top
     - sign-off (PASS, release), clean build, record compared
     - +1.24
     - 0
     - +0.063
     - 0
     - 0
     - 192,941
     - r11_release
   * - 12
     - d654e12
     - partition
     - sign-off (PASS), clock tree bound, hold margin, record renewed
     - +1.92
     - 0
     - +0.081
     - 0
     - 0
     - 169,374
     - r12_clock_tree
   * - 12
     - d654e12
     - top
     - sign-off (PASS), repeater spacing, record renewed
     - +1.60
     - 0
     - +0.048
     - 0
     - 0
     - 186,413
     - r12_clock_tree
   * - 13
     - 7b29a01
     - partition
     - sign-off (PASS, release), clean build, record compared
     - +1.92
     - 0
     - +0.081
     - 0
     - 0
     - 169,374
     - r13_release
   * - 13
     - 7b29a01
     - top
     - sign-off (PASS, release), clean build, record compared
     - +1.60
     - 0
     - +0.048
     - 0
     - 0
     - 186,413
     - r13_release
   * - 14
     - 59dbc63
     - partition
     - sign-off (PASS), clean build
     - +1.92
     - 0
     - +0.081
     - 0
     - 0
     - 169,374
     - r14_chain_equivalence
   * - 14
     - 59dbc63
     - top
     - sign-off (FAIL: equiv, rtl), clean build
     - +1.64
     - 0
     - +0.052
     - 0
     - 0
     - 185,669
     - r14_chain_equivalence
   * - 15
     - 68b420d
     - partition
     - sign-off (PASS), clean build, record renewed
     - +1.92
     - 0
     - +0.081
     - 0
     - 0
     - 169,374
     - r15_test
   * - 15
     - 68b420d
     - top
     - sign-off (PASS), clean build, record renewed
     - +2.01
     - 0
     - +0.066
     - 0
     - 0
     - 186,526
     - r15_test
   * - 16
     - a5a11e9
     - partition
     - sign-off (PASS, release), clean build, record compared
     - +1.92
     - 0
     - +0.081
     - 0
     - 0
     - 169,374
     - r16_release
   * - 16
     - a5a11e9
     - top
     - sign-off (PASS, release), clean build, record compared
     - +2.01
     - 0
     - +0.066
     - 0
     - 0
     - 186,526
     - r16_release
   * - 17
     - 02b2da5
     - partition
     - sign-off (PASS), clean build, record renewed; own checks not finished
     - +2.07
     - 0
     - +0.090
     - 0
     - 0
     - 172,477
     - r17_flow_timing
   * - 17
     - 02b2da5
     - top
     - sign-off (PASS), clean build, record renewed; own checks not finished
     - +1.99
     - 0
     - +0.051
     - 0
     - 0
     - 188,402
     - r17_flow_timing
   * - 17
     - 89b6de3
     - partition
     - sign-off (PASS), clean build, record renewed; own tree check FAIL on the top
     - +2.07
     - 0
     - +0.090
     - 0
     - 0
     - 172,477
     - r17_flow_timing
   * - 17
     - 89b6de3
     - top
     - sign-off (PASS), clean build, record renewed; own tree check FAIL (10 cells in series)
     - +1.41
     - 0
     - +0.051
     - 0
     - 0
     - 191,597
     - r17_flow_timing
   * - 18
     - 6251b78
     - partition
     - sign-off (PASS), clean build, record renewed
     - +2.07
     - 0
     - +0.090
     - 0
     - 0
     - 172,477
     - r18_release
   * - 18
     - 6251b78
     - top
     - sign-off (PASS), clean build, record renewed
     - +1.99
     - 0
     - +0.051
     - 0
     - 0
     - 188,402
     - r18_release
   * - 19
     - 2514c7e
     - partition
     - sign-off (PASS, release), clean build, record compared
     - +2.07
     - 0
     - +0.090
     - 0
     - 0
     - 172,477
     - r18_release
   * - 19
     - 2514c7e
     - top
     - sign-off (PASS, release), clean build, record compared
     - +1.99
     - 0
     - +0.051
     - 0
     - 0
     - 188,402
     - r18_release
   * - 20
     - ea054bb
     - top
     - trial build of the top on run 19's partition; own crosstalk check PASS
     - +1.74
     - 0
     - +0.051
     - 6
     - 0
     - 188,689
     - r20_reset_crosstalk
   * - 21
     - 825a780
     - partition
     - sign-off (PASS), clean build, record renewed
     - +2.07
     - 0
     - +0.090
     - 0
     - 0
     - 172,477
     - r21_release
   * - 21
     - 825a780
     - top
     - sign-off (PASS), clean build, record renewed
     - +1.74
     - 0
     - +0.052
     - 6
     - 0
     - 188,689
     - r21_release
   * - 22
     - 25988f2
     - partition
     - sign-off (PASS, release), clean build, record compared
     - +2.07
     - 0
     - +0.090
     - 0
     - 0
     - 172,477
     - r21_release
   * - 22
     - 25988f2
     - top
     - sign-off (PASS, release), clean build, record compared
     - +1.74
     - 0
     - +0.052
     - 6
     - 0
     - 188,689
     - r21_release
   * - 23
     - 7617230
     - partition
     - trial build (development); sign-off slack, electrical and clocks PASS
     - +1.93
     - 0
     - +0.090
     - 0
     - 0
     - 170,940
     - r23_leakage
   * - 23
     - 7617230
     - top
     - trial build (development); sign-off slack, electrical and clocks PASS
     - +1.79
     - 0
     - +0.051
     - 20
     - 0
     - 186,823
     - r23_leakage
   * - 24
     - 7617230
     - partition
     - sign-off (PASS), clean build, record renewed; own checks on 66184f3
     - +1.93
     - 0
     - +0.090
     - 0
     - 0
     - 170,940
     - r23_leakage
   * - 24
     - 7617230
     - top
     - sign-off (PASS), clean build, record renewed; own checks on 66184f3
     - +1.79
     - 0
     - +0.051
     - 20
     - 0
     - 186,823
     - r23_leakage
   * - 25
     - dfa0a4d
     - partition
     - sign-off (PASS, release), clean build, record compared
     - +1.93
     - 0
     - +0.090
     - 0
     - 0
     - 170,940
     - r23_leakage
   * - 25
     - dfa0a4d
     - top
     - sign-off (PASS, release), clean build, record compared
     - +1.79
     - 0
     - +0.051
     - 20
     - 0
     - 186,823
     - r23_leakage
   * - 26
     - bbdff8e to 8e3b96e
     - partition
     - development build of the spare cells and the ECO stage; trial sign-off runs of the base and the ECO
     - +1.95
     - 0
     - +0.088
     - 1
     - 0
     - 172,753
     - r26_spares_eco
   * - 26
     - bbdff8e to 8e3b96e
     - top
     - development build of the spare cells and the ECO stage; trial sign-off runs of the base and the ECO
     - +1.94
     - 0
     - +0.050
     - 7
     - 0
     - 189,951
     - r26_spares_eco
   * - 27
     - 8e3b96e
     - partition
     - sign-off (PASS) of the base, clean build, record renewed
     - +1.95
     - 0
     - +0.088
     - 1
     - 0
     - 172,753
     - r26_spares_eco
   * - 27
     - 8e3b96e
     - partition ECO
     - sign-off (PASS) of the ECO, 71 nets rerouted, no cell changed
     - +1.95
     - 0
     - +0.087
     - n/a
     - 0
     - 172,753
     - r26_spares_eco
   * - 27
     - 8e3b96e
     - top
     - sign-off (PASS) of the base, clean build, record renewed
     - +1.94
     - 0
     - +0.050
     - 7
     - 0
     - 189,951
     - r26_spares_eco
   * - 27
     - 8e3b96e
     - top ECO
     - sign-off (PASS) of the ECO, 457 nets rerouted, no cell changed
     - +1.82
     - 0
     - +0.050
     - n/a
     - 0
     - 189,951
     - r26_spares_eco
   * - 28
     - 4dad42e
     - partition
     - sign-off (PASS) of the base, clean build, record renewed; own checks stopped
     - +1.97
     - 0
     - +0.095
     - 1
     - 0
     - 173,092
     - r28_release
   * - 28
     - 4dad42e
     - top
     - sign-off (PASS) of the base, clean build, record renewed
     - +1.70
     - 0
     - +0.050
     - 1
     - 0
     - 189,287
     - r28_release
   * - 28
     - 4dad42e
     - top ECO
     - sign-off (PASS) of the ECO, but ERRORS bit 7's D pin at +1.042 ns, under release 1.0's floor
     - +1.04
     - 0
     - +0.050
     - n/a
     - 0
     - 189,287
     - r28_release
   * - 29
     - 15bacc7
     - partition
     - sign-off (PASS, release) of the base, clean build, record renewed
     - +1.97
     - 0
     - +0.095
     - 1
     - 0
     - 173,092
     - r28_release
   * - 29
     - 15bacc7
     - partition ECO
     - sign-off (PASS, release) of the ECO, 72 nets rerouted, no cell changed
     - +1.96
     - 0
     - +0.094
     - n/a
     - 0
     - 173,092
     - r28_release
   * - 29
     - 15bacc7
     - top
     - sign-off (PASS, release) of the base, clean build, record renewed
     - +1.70
     - 0
     - +0.050
     - 1
     - 0
     - 189,287
     - r28_release
   * - 29
     - 15bacc7
     - top ECO
     - sign-off (PASS, release) of the ECO, 300 nets rerouted, no cell changed
     - +1.65
     - 0
     - +0.050
     - n/a
     - 0
     - 189,287
     - r28_release

RTL freeze
----------

The RTL is frozen at commit 61ded51. The last change before the freeze came from a testbench failure (the ring node's reserved slot, finding V1 of the review table). No RTL file has changed since. A later RTL change needs a reason from a report, a review finding or a failing test.
   * - 30
     - 900f96a
     - partition
     - sign-off of both grades: PASS but for the figure record and, at 125 MHz, the power workload's clock; capture clock buffers, and a trial without them
     - +0.231 (8 ns), +1.945 (10 ns)
     - 0
     - +0.097
     - 3
     - 0
     - 174,061
     - r30_grade_125mhz
   * - 30
     - 900f96a
     - top
     - sign-off of both grades, as the partition
     - +0.321 (8 ns), +2.317 (10 ns)
     - 0
     - +0.050
     - n/a
     - 0
     - 189,828
     - r30_grade_125mhz
   * - 31
     - 51d82ef
     - both
     - layouts, then stopped: the own checks on the same layouts failed the tie reach and two tree explanations
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r30_grade_125mhz
   * - 32
     - d4c41bc
     - partition
     - sign-off (PASS) of both grades, clean build, record renewed
     - +0.236 (8 ns), +1.967 (10 ns)
     - 0
     - +0.096
     - 3
     - 0
     - 174,070
     - r30_grade_125mhz
   * - 32
     - d4c41bc
     - top
     - sign-off (PASS) of both grades, clean build, record renewed
     - +0.792 (8 ns), +2.162 (10 ns)
     - 0
     - +0.050
     - 116
     - 0
     - 189,700
     - r30_grade_125mhz
   * - 33
     - 2e2ce4f
     - partition
     - sign-off (PASS) of both grades, clean build, record renewed; layout equal to run 32's
     - +0.236 (8 ns), +1.967 (10 ns)
     - 0
     - +0.096
     - 3
     - 0
     - 174,070
     - r33_ring_slot
   * - 33
     - 2e2ce4f
     - top
     - sign-off (PASS) of both grades, clean build, record renewed
     - +0.739 (8 ns), +2.212 (10 ns)
     - 0
     - +0.052
     - 197
     - 0
     - 189,616
     - r33_ring_slot

Releases
--------

=======  ==============  ===========  =======================================================
release  signed off at   built from   runs
=======  ==============  ===========  =======================================================
1.0      e0a4fe8         38cecb2      run 9 (clean build, ``--release``, hand-off)
1.1      302d989         7b29a01      run 10 (baseline), run 12 (build, record renewed), run 13 (clean build, ``--release``, hand-off)
1.2      076d2f0         a5a11e9      run 14 (failed), run 15 (build, record renewed), run 16 (clean build, ``--release``, hand-off)
1.3      8b34b08         dfa0a4d      run 23 (development), run 24 (build, record renewed), run 25 (clean build, ``--release``, hand-off)
1.4      8a9e619         15bacc7      run 26 (development), run 27 (missed two targets), run 28 (ECO short of its floor), run 29 (clean build of base and ECO, record renewed, ``--release``, hand-off)
2.0      f467161         d4c41bc      run 30 (first closure at 8 ns, trials), run 31 (stopped after its layouts), run 32 (clean build, record renewed, ``--release``, hand-off)
2.1      373c3c6         2e2ce4f      run 33 (trials, clean build, record renewed, ``--release``, hand-off)
=======  ==============  ===========  =======================================================

A first build of release 1.4 from commit 8e3b96e (runs 26 and 27) passed sign-off at all four configurations, but missed the partition's hold margin by 2 and 3 ps and the top's leakage with its spare cells by 3.5 nW over release 1.0's, and was not cut. Run 28 (commit 4dad42e) met both, but its top ECO left the new register's D pin under release 1.0's setup floor; run 29 built the corrected plan.

A second cut of release 1.3 at commit f961293, built from 25988f2 (runs 20 to 22), passed sign-off but missed leakage at both levels. It is superseded by the cut above and stays buildable from its commit.

A first cut of release 1.3 at commit 02ade21, built from 2514c7e (runs 17 to 19), passed sign-off but missed the noise target of its job, and its top's east-column reset leaves failed the crosstalk check added after it. It is superseded by the cut above and stays buildable from its commit.

A first cut of release 1.1 at commit b5bdda3, built from 8ca177d (runs 10 and 11), passed sign-off but missed the power targets and the top's area target of its job. It is superseded by the cut above and stays buildable from its commit.

Each release rebuilds from its own commit, since every build input is committed.
   * - 34
     - 1de9cec
     - partition
     - sign-off (PASS) of both grades, development checkout with an empty build folder, run 33's inputs; record not renewed
     - +0.236 (8 ns), +1.967 (10 ns)
     - 0
     - +0.096
     - 3
     - 0
     - 174,068
     - r34_bad_count_reset
   * - 34
     - 1de9cec
     - top
     - sign-off (PASS) of both grades and --release, development checkout with an empty build folder, run 33's inputs; record not renewed
     - +0.739 (8 ns), +2.212 (10 ns)
     - 0
     - +0.052
     - 197
     - 0
     - 189,616
     - r34_bad_count_reset
