Integration
===========

gsd_top is delivered as a hard block of 2577.12 um by 4853.52 um with its partitions already placed inside. The chip places it once. All figures on this page are from the layout of the commit named in the README's result table.

Views
-----

``make handoff`` writes the hand-off views of both levels into ``build/handoff/``:

=====================  ==================================================================
view                   contents
=====================  ==================================================================
GDS                    gsd_top with the four partition copies and the kit's cells and SRAMs
LEF                    abstracts of gsd_top and gsd_partition
Liberty                timing views of gsd_partition at slow, typical and fast, one session each
netlists               final Verilog of both levels
SPEF                   extracted parasitics of both levels at slow and fast
SDC                    the constraints of both levels, func and shift selected by SIGNOFF_MODE
set-up script          the cell-list script that builds the restricted views from the kit
=====================  ==================================================================

The set-up script only removes cells from the kit's views, so the kit's DRC and LVS decks apply unchanged. Every netlist contains only cells of the approved list and the SRAM macro.

Pins and edges
--------------

The ingress streams and the header enter on the west edge, each stream level with its partition. The egress streams leave on the east edge, level with their partitions. The ring, clocks, resets and test pins are on the south edge under the west column. Signal pins are on Metal3 and Metal5.

Timing at the boundary
----------------------

================  ==========================================================
port group        budget outside the block
================  ==========================================================
in0_ to in3_      input delay 4.0 ns of the 10 ns clk period (the deserializers)
in_hdr_           input delay 4.0 ns
out0_ to out3_    output delay 5.0 ns (the output framer across a channel), 25 fF
out_hdr_          output delay 5.0 ns
ring_in_          input delay 20 ns of the 50 ns ring_clk period
ring_out_         output delay 20 ns
scan, test_mode   40% of the clock period outside
================  ==========================================================

Delays count from the mean clock arrival at the block's port registers. rst_n and ring_rst_n are asynchronous and are synchronized inside on both edges, so each clock must run while its reset is low, for at least 200 ns.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS), 2.2 um wide at a pitch of 75.6 um, running north to south. TopMetal2 is left to the chip, and the chip's TopMetal2 grid joins the straps from above. The static IR-drop budget of 3% per rail is shared as 1.0% for the top level and 2.0% inside each partition, so the chip's own grid must keep its drop to the block's TopMetal1 pins within what its own budget allows on top of these.

Test
----

The block has ten scan chains: chains 0 to 7 (clk) pass through u_part0 to u_part3 in order, chain 8 holds the top's own clk registers and chain 9 its ring_clk registers. No chain mixes clocks. Shift runs at 25 MHz with scan_en and test_mode high. test_mode opens every clock gate and bypasses the reset synchronizers, so rst_n and ring_rst_n must be held high during shift.

Ring node
---------

The block is one node of the register ring, with node number NODE (a parameter of gsd_top, 0 by default). The ring master must place requests only into empty cycles and forward every flit that it receives and does not consume.
