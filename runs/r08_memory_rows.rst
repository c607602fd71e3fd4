Run 8: SRAM rows of the partition at global route
=================================================

The partition's south SRAM row stood against the east core edge and the north row was centred over it, which left 284 um of the core at the west end of the south row and 629 um at the west end of the north row, and no data-flow reason for either. Both rows were placed by one rule, centred on the core, and the two placements were compared at global route before any routing. Both runs took the same netlist, constraints and settings, with four threads: commit d82c6e1 for the first placement and commit f025ffe for the centred one.

==============================  ======================  =================
figure at global route          south row at east edge  both rows centred
==============================  ======================  =================
placed wire (HPWL)              726,820 um              695,902 um
routed wire                     987,477 um              977,729 um
nets to SRAM pins, mean         45.8 um                 44.9 um
longest net to an SRAM pin      1,335.8 um              1,095.1 um
setup slack at slow             +1.684 ns               +1.762 ns
hold slack at fast              +0.100 ns               +0.098 ns
overflow after the first pass   443 tracks              258 tracks
final overflow                  0                       0
standard cells                  8,338                   8,247
==============================  ======================  =================

::

  south row at east edge:  [INFO GPL-1018] Final HPWL (um): 726820.08
                           [INFO GRT-9038] Overflow of the first routes: 443 tracks on 257 gcell edges, 1 edges short of tracks.
  both rows centred:       [INFO GPL-1018] Final HPWL (um): 695901.60
                           [INFO GRT-9038] Overflow of the first routes: 258 tracks on 180 gcell edges, 1 edges short of tracks.

The net lengths to SRAM pins are the half perimeters of the 1,705 and 1,707 signal nets with an SRAM pin, read from the global-route databases. The centred rows went on to routing and sign-off in run 9.
