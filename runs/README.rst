Runs
====

Each row is one build of both levels from the commit named. Setup slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.3 ns uncertainty, hold slack at the fast corner, both from the flow's own timing on estimated (placement) or extracted (routed) parasitics. Overflow is the global router's final count of tracks over capacity. DRC is the detailed router's violation count. Area is standard-cell area without fill.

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
