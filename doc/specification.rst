Sanicle-GSD specification
=========================

Sanicle-GSD is the dark-frame gain-switching detector of the imager back-end chip. It receives the 512-pixel frames of the adaptive-gain sensor (32 columns by 16 rows, 16 storage cells per pixel) on four ingress streams, keeps a running pedestal and variance per pixel and storage cell during dark bursts, checks the reported gain stage of every pixel in every dark burst, and forwards every sample with the pedestal of its reported stage and two flags. It takes one frame every 64 cycles of the core clock, which at the mission's 100 MHz is 1.56 MHz against the 750 kHz that the sensor needs, and the same layouts are also signed off at 125 MHz (see Speed grades). The process is IHP SG13G2 with the yield-approved cell list.

The ports, registers, ring flits, frame rules and reset outcomes are in the interface manual. This document gives the function, the structure and the derivation of sizes and margins.

This document describes release 2.1.

Release 1.4 introduced the treatment of stage code 10 (see Invalid stage code and Stage code 10 error) as a metal-only ECO on spare cells of unchanged base layouts. Release 2.0 has the change in the RTL, as a block takes such a change at its next base mask set, so its spare cells are all unused. Release 1.4 stays buildable from its own commit. Release 2.1 is release 2.0 with the ring node's rule for a reserved slot mended (interface manual, Register ring), laid out again at the top.

Structure
---------

The design has two levels. gsd_partition is hardened once and placed four times (u_part0 in the north to u_part3 in the south). gsd_top holds the four partitions and the top logic. Every unit is one Verilog module in one file.

=======================  =========  ============================================================================
unit                     level      function
=======================  =========  ============================================================================
gsd_lane                 partition  stage checks, pedestal, variance and status update of one pixel of the pair
gsd_square               partition  two-stage squarer of the pedestal difference
gsd_neighbor             partition  left neighbor stages, and the upper neighbor stages that the top supplies
gsd_memory               partition  one state memory: SRAM wrapper, read data register, port B multiplexer and registers
gsd_partition_control    partition  beat pipeline, shared port A address, write-back timing, clock-gate enables, ring operations
gsd_egress               partition  pedestal select, flags and the output register
gsd_ingress              top        ingress port registers, lane agreement check, upper neighbor stages
gsd_sequencer            top        header decode, frame and burst state, frame counts, w and h, idle
gsd_bad_count            top        16 bad counts, one per storage cell
gsd_ring_node            top        ring flit decode, forwarding and response insertion (ring_clk)
gsd_ring_bridge          top        request and acknowledge between ring_clk and clk, registers, memory access
gsd_align                top        egress registers of the four streams and the header, alignment check
gsd_sram_2p_1024x32      both       wrapper of RM_IHPSG13_2P_1024x32_c2_bm_bist
gsd_clock_gate           both       wrapper of the scan clock gate sg13g2_slgcp_1
gsd_sync                 both       two-flop synchronizer
gsd_reset_sync           both       reset synchronizer with test-mode bypass
=======================  =========  ============================================================================

The partition has two lanes (LANES = 2), lane 0 for sample 0 and lane 1 for sample 1. One lane would halve the rate to one frame every 128 cycles, which misses the throughput target of one frame every 64 cycles, so two lanes are built. The cell counts of the first synthesis are recorded in the run table.

Per-pixel function
------------------

Memory words
~~~~~~~~~~~~

Each partition has five two-port 1024x32 SRAMs, one word per pixel pair and storage cell at address {storage cell, beat}. Sample 0 (even column) uses bits 15:0 of each word and sample 1 bits 31:16.

* Pedestal P: ADC units times four, 16 bits unsigned, in the medium and low pedestal memories.
* Variance V: ADC units squared with two fraction bits, 16 bits unsigned, in the medium and low variance memories.
* Status: bad flag (15), saturating mismatch count (14:8), last four recorded stages (7:0, newest in 1:0).

Forced stage
~~~~~~~~~~~~

The forced stage of a frame follows its kind: 00 (high) in dark high bursts, 01 (medium) in dark medium bursts and 11 (low) in dark low bursts. Data frames have none and update nothing.

Pedestal and variance update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In dark medium and dark low frames, each pixel whose reported stage s equals the forced stage f updates the pedestal and variance words of f. A pixel whose stage differs keeps both words, also at n = 0, because its ADC value belongs to another gain stage and would corrupt the estimate. Its mismatch is still counted.

With x the ADC value and r_p, r_v the dither values below:

* n = 0: P' = 4x and V' = 0.
* Otherwise D = 4x - P as a 17-bit signed number, P' = P + ((D + r_p) >>> w), S = min(D * D / 4, 65535), and V' = V + ((S - V + r_v) >>> w).

>>> is an arithmetic right shift. P' lies between P and 4x, and V' between V and S, so neither can overflow. D * D / 4 exceeds 65535 exactly when |D| is 512 or more, so gsd_square squares only the nine low bits of |D| and saturates above.

Dithered rounding
~~~~~~~~~~~~~~~~~

Each lane adds a value below 2^w before each shift, because a plain shift of a 16-bit word loses every increment below 2^w and biases a pedestal by several ADC units at w = 7. Each lane has a 16-bit Galois LFSR, L' = (L >> 1) xor (L[0] ? 0xB400 : 0), a maximal-length sequence. The reset seed is 0xACE1 in lane 0 and 0x1D0F in lane 1, in every partition. The LFSR advances once for every beat that the partition accepts, in frames of every kind. A beat uses the value held before its own advance, so the first beat after a core reset uses the seed. With m = 2^w - 1, r_p = L[6:0] and m, and r_v = L[14:8] and m.

Stage checks
~~~~~~~~~~~~

In every dark frame (high, medium or low), a sample mismatches when its stage s differs from any of:

* the forced stage f;
* the left neighbor's stage, unless the sample is in column 0. The left neighbor of sample 1 is sample 0 of the same beat, and that of sample 0 is sample 1 of the previous accepted beat;
* the upper neighbor's stage, unless the sample is in sensor row 0. The top supplies it on up_stage with the beat: from stream p - 1 in the same beat for partition p > 0, and from stream 3 sixteen accepted beats earlier for partition 0;
* each of the h most recent recorded stages (bits 2j+1:2j of the status half-word for j < h).

A mismatch increments the count, saturating at 127, except that stage code 10 sets it to 127 (see Invalid stage code). The stage s is then shifted into the history (new history = old bits 5:0, then s). The invalid code 10 is compared like any other code and never equals a forced stage.

Bad flag
~~~~~~~~

In a dark frame, the bad flag of a pixel is set when the updated count reaches COUNT_LIMIT (count' >= limit), or, in a medium or low frame in which the pixel's variance was updated and w = K (st_settled), when V' exceeds the variance limit of that stage. Earlier frames are too few for a variance estimate, and would flag healthy pixels (design review R1). The flag stays set until the ring writes the status word. A flag that changes from 0 to 1 is reported to the top on bad_set, and the top adds the reports of all eight lanes to BAD_COUNT of the frame's storage cell in one cycle.

Invalid stage code
~~~~~~~~~~~~~~~~~~

In every dark frame (high, medium or low), a sample with stage code 10 sets its pixel's mismatch count to 127, its saturation value, in place of the increment. The count rule therefore flags the pixel in the status word written back for that beat, at any COUNT_LIMIT. The code still enters the history, and the pedestal and variance words are kept, because code 10 cannot equal the forced stage. The beat's output flags are the values read before the write-back, as for any beat. A flag that changes from 0 to 1 is reported on bad_set at the same edge as any other new flag, and BAD_COUNT counts each pixel once. Data frames are unchanged.

The count is saturated rather than the flag set directly, because the requirements flag a cell only when its count or its variance crosses a threshold (design review S4). Counted as one more mismatch, a code-10 sample would leave a pixel that reports it in the first frame of a burst at a count of 1, unflagged with COUNT_LIMIT at 16.

Output sample
~~~~~~~~~~~~~

Every accepted beat of every frame leaves on the egress stream. The pedestal field is read from the medium pedestal memory for stage 01, from the low pedestal memory for stage 11, and is zero for stages 00 and 10. Both the pedestal and the bad flag are the values read for this beat, before its write-back. The same address is read again no sooner than the next frame of the same storage cell, 64 beats later, and the write-back of a beat completes seven edges after its read, so a read never meets the write of its own address and no bypass is needed.

Pipeline and latency
--------------------

Edges are counted from the edge that samples the ingress pins (edge 1).

====  ========================  ===============================================================================
edge  where                     action
====  ========================  ===============================================================================
1     top, west column          ingress port registers (beats, valids, header)
2     top, west column          sequencer output: beat number and burst state per partition, beat and up_stage
3     partition, west edge      input registers; one shared address register drives A_ADDR of all five SRAMs
4     SRAMs                     read address sampled on port A of all five memories
5     partition, at the SRAMs   read data registered at the SRAM pins
6     partition, lanes          D, forced stage's P and V, count, history, egress pedestal select and flags
7     partition, east edge      output register; (D + r_p) >>> w; squarer partial products; LFSR advance
8     top, east column          egress port registers, so the latency is 8 cycles (limit 9); P' and S
9     partition, lanes          (S - V + r_v) >>> w, and the variance limit minus V
10    partition, at the SRAMs   V', bad flag and status word loaded into the port B registers
11    SRAMs                     write on port B; bad_set reported to the top
====  ========================  ===============================================================================

The bad flag's variance test V' > limit is made at edge 10 as step > limit - V, where step is the shifted variance difference, so that no compare follows the last add. At n = 0 the sequencer gives w = 0, so the pedestal formula itself yields P' = 4x, and the variance has its own load case (V' = 0).

The latency is fixed by construction. The testbench measures it on every beat. The spare cycle under the limit is left for a register stage that layout may show is needed.

Top functions
-------------

Ingress and neighbors
~~~~~~~~~~~~~~~~~~~~~

All four streams take the beat strobe of stream 0. When the four valid bits disagree the beat is taken on all four streams and error bit 5 is set. The upper-neighbor stages of partition 0 pass through a 16-deep shift register of stream 3's stages that advances on every accepted beat.

Sequencer and idle
~~~~~~~~~~~~~~~~~~

The sequencer applies the frame and burst rules of the interface manual and registers its output once for each partition, beside the partition's west edge, so the fan-out to eight lanes is four short registered branches. The sequencer is idle when no burst is active, no frame is open, no header is held or in the ingress header register, and the last accepted beat is as far back as the interface manual's Register map states. Including the open frame closes a window in which a ring access and the first beat of a frame outside a burst met on port A (second plan review, case 3).

Register ring
~~~~~~~~~~~~~

The ring node runs on ring_clk. Requests are taken into a holding register that has no reset, and a request level is raised towards the core. The core side synchronizes the level, copies the request, performs the access, loads the response into a holding register without reset and raises an acknowledge level. The ring side synchronizes the acknowledge, places the response in the request's reserved slot when it comes round, lowers the request and waits for the acknowledge to fall. Only the two levels and their synchronizers are reset, so a reset of one side never changes a word that the other side is sampling.

The ring side's view of the core reset is the core reset pin passed through a two-flop synchronizer in the ring domain, and every ring register uses only that synchronized copy. A copy that asserted asynchronously could split one decision between registers, forwarding a reserved slot while recording no pending request, so that the slot circulated forever (second plan review, case 2).

Memory accesses go from the bridge to one partition's ``mem_`` ports and complete in a fixed number of cycles. The bridge decides an access from the idle state at the current edge, which includes the ingress header register, so an access decided after a header has been registered is busy.

The core side copies a request at the clk edge at which it first sees the synchronized request level (E) and decides it at edge E + 1 from the state at that edge. At edge E the bridge registers, beside copy_write, copy_address and copy_data, the register hits decoded from the ring side's request address:

=================  ==========================================================
register           set when the request address is
=================  ==========================================================
copy_hit_low       0x0000 to 0x000F (IDENT to ERRORS)
copy_hit_bad       0x0010 to 0x001F (BAD_COUNT)
copy_hit_frame     0x0020 to 0x002F (FRAME_COUNT)
copy_hit_index     one-hot of the low four address bits (16 registers)
=================  ==========================================================

A register of the map is hit by copy_hit_low and its bit of copy_hit_index, and BAD_COUNT and FRAME_COUNT take the storage cell from copy_hit_index. The read value is an AND-OR of these registers: each hit selects its register's bits, and at most one is set. The write strobes and the address error take the same hits. Because the hits sample the held request word of the ring side, they are receiving registers of the request word's crossing like the copy registers. Sign-off's crossing list names them with copy_write, copy_address and copy_data, and the constraints bound their paths from ring_clk by one clk period (see Speed grades).

In release 1.4 the bridge decoded the hits from copy_address behind the copy registers, and the read-back was the top's worst path: 17 logic levels in synthesis (3.68 ns at slow without wires) and -0.303 ns at 8 ns on release 1.4's layout. With the hits and the one-hot index registered, the deepest path takes 14 levels in synthesis (2.75 ns). It now runs from the hits through the address error to the select of the response word, which synthesis maps with the read value's AND-OR into chains of two- and three-input gates, and the read-back reads +0.74 ns at 8 ns in run 33.

Alignment
~~~~~~~~~

The egress registers of the four streams and the header are in the east column. out_hdr_valid and out_hdr_data are taken from partition 0's first-beat marker and header. The four markers are compared, and a disagreement sets error bit 6.

Stage code 10 error
~~~~~~~~~~~~~~~~~~~

ERRORS bit 7 is set when a beat that the block takes into an open frame carries stage code 10 in any of its eight samples. Frames of all kinds count, data frames and frames outside a burst included, while a beat dropped with no open frame sets bit 2 alone. The stage bits are tested at the ingress port registers and qualified by the sequencer's accept (beat_valid and frame_open), and the bit is registered beside bits 0 to 6 of the ERRORS register. Like them it is sticky and cleared by writing 1. A set and a clear in the same cycle leave it set, and a core reset clears it. Bit 7 is an ordinary register of the ring bridge and lies on a scan chain like bits 0 to 6.

Clocks, resets and modes
------------------------

========  =================================  ==========================  =====================
clock     domain                             func                        shift
========  =================================  ==========================  =====================
clk       partitions and the core side       10 ns or 8 ns, by grade     40 ns
ring_clk  ring node and ring side of bridge  50 ns                       40 ns
========  =================================  ==========================  =====================

====== ==================== ================================================
mode   scan_en, test_mode   use
====== ==================== ================================================
func   0, 0                 functional operation
shift  switching, 1         scan shift and capture at 25 MHz on both clocks
====== ==================== ================================================

Each reset is synchronized on both edges by two flip-flops of its own domain. A reset that asserted asynchronously would clear the pipeline registers at slightly different times just before an edge, and the SRAM pin registers could sample a mix of old and cleared bits and write a corrupt word (second plan review, case 1). With both edges synchronized, the reset net is launched by a register and timed for recovery and removal in both directions. At the edge where the reset takes effect the SRAM pin registers take a complete old value, and at the next edge they take the cleared pipeline's disabled write. The partition registers the top's synchronized reset once more at its west edge before distributing it. In test mode every reset synchronizer is bypassed, so that a shifting reset register cannot clear the chains.

The minimum reset length is 200 ns for both resets. That covers four ring_clk periods (the ring side's synchronizer and one sampled edge to spare) and the core side's longest access of 15 clk cycles, so an access that a ring reset interrupts has finished before the ring node can take a new request.

The block has five two-flop synchronizers, all of sg13g2_sdfrbpq_1 in functional mode. Their mean time between failures is MTBF = exp(t_r / tau) / (T0 x f_clock x f_data), where t_r is the setup slack of the path from the first stage to the second at the slow corner as sign-off reads it, which already takes off the uncertainty, the setup time and the reconvergence credit. The cell's resolution time constant tau and window T0 come from transistor-level simulations of the kit's netlist at the slow corner (1.08 V, 125 C) with a load of the next stage's D pin and 5 fF of wire: tau = 104.3 ps and T0 = 49.9 ps for rising data, tau = 105.1 ps and T0 = 71.1 ps for falling data, of which the falling ones are used. The request and acknowledge levels change at most once in four ring_clk cycles (5 MHz), and the reset pins are taken at 1 MHz. From run 32's sign-off (``make sync-mtbf``):

========================================  ======================  ============  ============  ===============  ===============
synchronizer                              clocks                  t_r, 100 MHz  t_r, 125 MHz  MTBF, 100 MHz    MTBF, 125 MHz
========================================  ======================  ============  ============  ===============  ===============
request (u_ring_bridge.u_request_sync)    ring_clk to clk         8.956 ns      6.956 ns      8.8e24 years     3.9e16 years
core reset (u_core_reset)                 rst_n pin to clk        8.985 ns      6.985 ns      5.8e25 years     2.5e17 years
acknowledge (u_ring_node)                 clk to ring_clk         48.977 ns     48.977 ns     9.3e190 years    9.3e190 years
ring side's core reset (u_ring_node)      rst_n pin to ring_clk   48.981 ns     48.981 ns     4.8e191 years    4.8e191 years
ring reset (u_ring_reset)                 ring_rst_n to ring_clk  49.009 ns     49.009 ns     6.3e191 years    6.3e191 years
========================================  ======================  ============  ============  ===============  ===============

The partition's reset register takes the top's synchronized core reset and is timed as an ordinary path, so it is no synchronizer.

Speed grades
------------

The block is signed off at two speed grades on the same layouts. The 100 MHz grade is the mission's. The 125 MHz grade is the fastest that the memories allow without a second read cycle (see Budgets).

=======  ==========  =====================================  ======================================
grade    clk period  partition sign-off configuration       top sign-off configuration
=======  ==========  =====================================  ======================================
100 MHz  10 ns       gsd_partition                          gsd_top
125 MHz  8 ns        gsd_partition_125mhz                   gsd_top_125mhz
=======  ==========  =====================================  ======================================

Each level has one constraint file for both grades. It takes the clk period as its one parameter, PERIOD, given as a Tcl or environment variable and 10 ns when unset. The 100 MHz configurations set it to 10 and the 125 MHz configurations to 8, in both modes. Shift mode keeps the tester's 40 ns on both clocks at either grade, so the grades differ only in the functional clk period and in what derives from it. The grades share ring_clk, the shift clock, the clock uncertainty of 0.3 ns for setup and 0.05 ns for hold, the 5% on-chip variation, the outlines, the IR-drop shares, the routing layers and the cell-count ceilings.

=================================================  ==========  ==========  =======================================================
port group                                         100 MHz     125 MHz     rule
=================================================  ==========  ==========  =======================================================
top ingress (``in0_`` to ``in3_``, ``in_hdr_``)    4.0 ns in   4.0 ns in   the deserializers' own delay, fixed in ns
top egress (``out0_`` to ``out3_``, ``out_hdr_``)  5.0 ns out  5.0 ns out  the output framer's delay across a channel, fixed in ns
top ring ports                                     20 ns       20 ns       ring_clk is the same at both grades
top clk scan ports in func mode                    4.0 ns      3.2 ns      40% of the clk period
partition ports                                    6.0 ns      4.8 ns      60% of the clk period, both sides registered
reset ports, ring bridge crossings                 10 ns       8 ns        delay bound of one clk period
=================================================  ==========  ==========  =======================================================

The top's ingress and egress budgets are the neighbours' own delays, those of the deserializers alongside the block and of the output framer across a channel, and these do not shrink with the block's clock. They are therefore absolute in the constraint source. Budgets scaled with the period (3.2 ns in and 4.0 ns out at 8 ns) would let a top signed off at 125 MHz miss on the chip by 0.8 ns at its inputs and 1.0 ns at its outputs (design review, Release 2.0 review, V1). The partition's ports face the top's own registers on the other side, so they keep their share of the period at both grades.

Layout closes both grades at once at 8 ns. The constraints' own mode for layout (flow) takes the 125 MHz period, and each routed stage reports the functional endpoints of both grades for the comparison with sign-off. A register-to-register path closed at 8 ns has 2 ns more at 10 ns, and so does a path to or from a top port, whose budget is in ns. A partition port path gains only 0.8 ns, because 60% of the longer period goes to the outside. In the flow mode the partition's ports therefore give the outside 1.0 ns more than 60% of 8 ns (5.8 ns), so that a port path that layout closes at its setup margin at 8 ns also keeps release 1.0's worst setup slack of the partition at 10 ns (see Margins). Sign-off times the partition's ports with the budgets of the table.

SRAM use
--------

The SRAM is RM_IHPSG13_2P_1024x32_c2_bm_bist. Port A reads and port B writes whole words. The BIST inputs are tied inactive, A_DLY and B_DLY are tied to 1, and A_DIN, A_BM, A_WEN and B_BM are tied constant. The registers that drive the SRAM pins have no reset. In every accepted beat all five memories are read at the beat's address. In dark frames the status memory is written, and in medium and low frames also the forced stage's pedestal and variance memories.

Cell list
---------

The yield team's cell list removes these cells of the kit's standard-cell library. The set-up script builds the restricted Liberty, LEF and Verilog views from the installed kit at build time by removing cells only, and every step of the flow reads only those views.

=========================================================  ==========================================================
rule                                                       cells removed
=========================================================  ==========================================================
four-input NAND, NOR, AND and OR                           sg13g2_nand4_1, nor4_1, nor4_2, and4_1, and4_2, or4_1, or4_2
AOI and OAI with two-input stages on both sides            sg13g2_a22oi_1, a221oi_1
four-input mux                                             sg13g2_mux4_1
tristate drivers                                           sg13g2_ebufn_2, ebufn_4, ebufn_8, einvn_2, einvn_4, einvn_8
latches outside the clock gate                             sg13g2_dlhq_1, dlhr_1, dlhrq_1, dllr_1, dllrq_1
buffers below the two largest drives                       sg13g2_buf_1, buf_2, buf_4 (buf_8 and buf_16 remain)
every delay cell but the longest                           sg13g2_dlygate4sd1_1, dlygate4sd2_1 (dlygate4sd3_1 remains)
=========================================================  ==========================================================

Floorplan
---------

Partition
~~~~~~~~~

The partition core is sized from the synthesized netlist at 52% starting utilization, counting standard cells and macros over the core, at an aspect of two to one. Five SRAMs of 685.49 um by 385.37 um cover 1.321 mm2, and the netlist adds 0.117 mm2 of cells, half the plan's estimate of 0.25 mm2. The core is then 2.765 mm2, which is 4,899 sites by 311 rows (2351.52 um by 1175.58 um). Three SRAMs sit in a south row against the core edge, mirrored so that their pins face north, and two in a north row with their pins facing south, 5.23 um apart at a pitch of 1,439 sites (690.72 um). Both rows are centred on the core, so the south row (2,067.36 um) leaves 142.08 um at each end and the north row (1,376.64 um) leaves 487.2 um at its west end and 487.68 um at its east end. Each has a 20 um halo toward the band and 10 um at its sides, which leaves a logic band of 1175.58 - 2 x 385.37 - 2 x 20 = 364.84 um. The medium and low pedestal memories and the status memory, which the egress reads, are in the south row, and the two variance memories in the north row. The lanes sit in the middle of the band, the input registers at the west end and the egress registers at the east end. The partition's 204 west pins and 86 east pins lie within the band's height.

No data-flow reason places the south row against the east edge. The shared read address and the write-back registers sit with the lanes in the middle of the band, and only the egress reads of the pedestal and status words, at the east end, lean east. Both rows are therefore placed by one rule, centred on the core. Run 8 compared this with the first layouts' placement (south row against the east edge, north row centred over it) at global route, on the same netlist and settings:

==============================  ======================  =================
figure at global route (run 8)  south row at east edge  both rows centred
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

The grid uses only Metal5 and TopMetal1 above the Metal1 rails. TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um from an offset of 18.9 um, run north to south and reach the rails through via stacks. Metal5 straps, 3 um wide at a pitch of 30 um, run east to west over the SRAMs, cross their Metal4 supply pins and join the TopMetal1 straps. The partition's supply pins are its TopMetal1 straps. Signals route on Metal1 to Metal5.

Top
~~~

The top stacks u_part0 to u_part3 north to south, unmirrored, with channels of ten rows (37.8 um) that are blocked for cells, since no net runs along them. Each channel has a window of 60 um at its mid-width (x 1301.76 um to 1361.76 um) that holds only the layout's repeaters for the nets between the west and the east column. The window stays blocked through global placement, so that the logic of those nets is not drawn into it, and detailed placement opens it and fixes the repeaters on its sites. Every other part of a channel stays blocked, so legalization brings no cell into it. A west column of 146.4 um, which puts the partitions two TopMetal1 pitches from the core origin, holds the ingress registers level with each partition, the sequencer at mid height and the bad counts, with the ring node and bridge at its south end near the south pins. An east column of 60 um holds the egress registers level with each partition. No signal net other than a clock joins a cell of the west column to a cell of the east column. Global placement leaves some cells over the partitions. Before scan stitching, each of them goes to the edge of the column that holds most of the cells and ports that it shares a net with, counting nets of up to 16 pins, or to the nearer column where none of these lies in a column yet, and legalization then places it in that column. Left to legalization alone, such a cell went to the nearer column, and which nets then crossed between the columns changed with every change of the partition's views: 2 in one build and 22, with 75 more repeaters, in the next (run 23 record). The die is 2577.12 um by 4853.52 um. The top's TopMetal1 straps have the partitions' pitch and offset, so they lie on the partitions' TopMetal1 pins. TopMetal2 is left to the chip.

Spare cells
-----------

Both levels carry clusters of unused cells, so that a later functional change can be made in metal alone. In release 2.1 every spare of both levels is unused. A cluster holds the gates below, one scan flip-flop of the kind that the design's registers use, and the tie cells for their inputs.

=========================  =========  ===
cell                       partition  top
=========================  =========  ===
sg13g2_inv_2               2          2
sg13g2_nand2_1             2          2
sg13g2_nor2_1              2          2
sg13g2_or2_1               2          2
sg13g2_and2_1              1          1
sg13g2_xor2_1              1          1
sg13g2_mux2_1              1          1
sg13g2_a21oi_1             1          1
sg13g2_o21ai_1             1          1
sg13g2_buf_8               1          1
sg13g2_dlygate4sd3_1       1          0
sg13g2_sdfrbpq_1           1          1
sg13g2_tielo               5          5
cells in a cluster         21         20
clusters                   7          12
=========================  =========  ===

Every input of a cluster is tied low through tie cells of the cluster, the flip-flop's clock, reset and scan pins included, with at most eight pins on one tie cell (the fanout limit). The top's clusters carry no delay cell. The delay cell leaks 0.40 nW in the typical Liberty, about a tenth of a cluster's leakage, and twelve of them would raise the top's leakage share to 1.51%, over its cap (see Shares).

A spare is named spare_cNN_CELL_K, where NN is the cluster, CELL the cell's name without the library prefix (nand2_1 for sg13g2_nand2_1) and K the index among cells of that kind. The tie cells are spare_cNN_tielo_K and drive the nets spare_cNN_tie_K. The partition's clusters are c00 to c06 from west to east. The top's are c00 to c05 in the west column and c06 to c11 in the east column, each from south to north.

Count and positions
~~~~~~~~~~~~~~~~~~~

Every standard cell must lie within a reach of the nearest cluster, 300 um in the partition and 450 um at the top. The reach is measured in a straight line from the cell's centre to the centre of the cluster's box. The clusters of an area stand in one line along the middle of its longer side, evenly spaced, with half a spacing at each end. With half the shorter side h and an effective reach r, one cluster covers 2 * sqrt(r^2 - h^2) of that line. The effective reach is the reach less 30 um, which allows for the cluster's extent and for the free sites that its cells find around the cluster's point.

====================  =======================  ========  ======  ======  ========
area                  size                     h         r       cover   clusters
====================  =======================  ========  ======  ======  ========
partition logic band  2351.5 um by 404.8 um    202.4 um  270 um  357 um  7
top west column       146.4 um by 4846.0 um    73.2 um   420 um  827 um  6
top east column       60.0 um by 4846.0 um     30.0 um   420 um  838 um  6
====================  =======================  ========  ======  ======  ========

The partition's band is taken between the outlines of the two memory rows, halos included. Its clusters stand 335.9 um apart on the band's centre line, and the top's stand 807.7 um apart on the centre line of each column, 19 clusters in all. At these points a cell centre in the band lies at most 248.0 um from a cluster, since the cells keep to the 364.84 um between the halos, and one in the west column at most 410.4 um. Both leave the 30 um allowance in hand. The channel windows hold repeaters only and get no spares.

The floorplan check measures the reach over every standard cell of the partition's band and of each top column, at the top only to clusters in the cell's column. The few cells beside the ends of the memory rows, outside the band, are counted apart and are not held to the reach (6 on run 33's routed partition, the clock root among them). The check fails on a placed partition from which the middle cluster c03 has been removed, whose farthest cell then lies 378.8 um from a cluster (run 33).

Shares
~~~~~~

The spares may take at most 2% of a level's cell area and 1.5% of its cells' leakage, where leakage is the average leakage of the typical Liberty. The leakage share is taken of the standard cells' leakage, not of the memories', which is the stricter reading. The level's totals include the spares. The reach fixes the number of clusters, and the caps then bound what a cluster can hold.

==================================  ====================  ====================
figure (run 33, final layouts)      gsd_partition         gsd_top
==================================  ====================  ====================
spare cells                         147                   240
spare area                          1,829 um2             2,939 um2
share of cell area (cap 2%)         1.05% of 174,068 um2  1.55% of 189,616 um2
spare leakage                       26.06 nW              39.87 nW
share of cell leakage (cap 1.5%)    1.04% of 2.501 uW     1.38% of 2.893 uW
farthest cell from a cluster        247.8 um (limit 300)  409.7 um (limit 450)
==================================  ====================  ====================

Placement
~~~~~~~~~

The spares are placed at the detailed placement stage, after legalization. Each cell takes the free site nearest its cluster's point, found by a query of the rows, the placed cells and the blockages, and is fixed there. A tie cell stands at the centre of the pins that it drives. The gates and tie cells are held against repair and removal. The flip-flop is left free, because a held flip-flop stops the clock tree builder.

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop is neither clocked nor on a scan chain. Its CLK, D, SCD, SCE and RESET_B pins are tied low, so the reset holds Q at 0 and no simulation sees an unknown. A clocked spare would add a clock sink and clock power in every cluster for a flip-flop that most releases do not use, and a chained one would change the chain lengths and the test patterns.

A change that uses a spare flip-flop joins its clock pin to a leaf of the core clock that has room under the fanout limit of eight, and its reset pin to a leaf of the core reset. It then joins a chain of its clock in metal: its SCD takes the scan output of a register of the core, the next register's SCD takes its output, and its SCE takes that register's scan enable, which a spare repeater splits where it would pass the fanout limit. The chain grows by one flop and stays within the chain balance rule (see Scan chains).

Buffering
---------

Layout builds the buffer trees itself, at detailed placement, once every port has its buffer. Timing-driven global placement places the cells without changing the netlist, and later repair keeps the netlist's logic and inverters, so the trees are planned for the nets as synthesis wrote them.

Every signal net with more than eight loads, other than a clock, gets a planned tree. The tree is planned on legalized positions. Its loads are split into groups of at most eight by halving their placed box along its longer side, with as few groups as the count allows, and each group gets one driver at its centre. These drivers are grouped again in the same way until the net's own driver has eight or fewer loads. At the top the loads west of the partitions and those east of them are grouped apart at every level, so that each column has its own branch and the two branches meet only at the root cell or at the net's own driver. This can add a level to a tree whose loads lie in both columns. The levels are inverters, each sized for its group's pin and wire load. A tree of four cells or more also gets a root cell beside the net's driver, an inverter where the levels are odd and a buffer where they are even, so that the driver sees only a short wire. A smaller tree with an odd number of levels has buffers (sg13g2_buf_8) beside the driver in its level nearest the root. A tree therefore has the fanout-8 minimum of cells, plus one where it has a root cell. The tree nets and cells are held against later repair, with one exception. Tree nets into the memories and the partitions are left to repair, because the memories' address pins have a slew limit of 0.595 ns at the slow corner and need hold delay cells, and the top's nets into the partitions run up to 4.8 mm along its west column and need repeaters. The reset trees keep twice the usual spacing from neighbouring wires.

No load of a signal net may lie farther from its driver than 1,000 um in the partition or 1,500 um at the top, measured between the pins on the final layout. A net beyond that needs its reason in the list of accepted long nets, which is empty. The tree builder plans for 85% of that distance (850 um and 1,275 um), which leaves the rest to legalization. Once a tree is built, its cells are pulled along the wire's path toward their driver, the top level first, until each lies within that distance, and the loads of a held net that are still farther away get repeaters (sg13g2_buf_8 or buf_16, sized for the wire) at that distance along the path. The repeaters are held like the tree. While detailed placement improves the wire length, the planned cells stay where legalization put them, because the improvement takes no account of the distance to their drivers. The clock tree stage then moves clock gates toward their registers by up to 0.75 mm, so global routing opens to repair every held net with a load beyond repair's wire length and holds it again afterwards. A net that cannot be planned within the distance stops the detailed placement stage with its name and the reason.

At the top a path from one column to the other runs through the channel whose window makes it shortest, and only the window can take a cell on the way. A tree's branch reaches the other column in that way, and so does every other net with loads in both columns. Such a net gets a repeater where its path leaves the driver's column, one in the window and more in the far column as needed, and these repeaters and their nets are held. The driver's own net then stays within its column and open to repair. Without the windows, repair buffered these nets over a partition and legalization took the buffer back to a column, which left wires of up to 2.4 mm between the columns.

Each tie cell drives at most eight pins, within 100 um of its output pin, so no buffer or inverter stands on a constant net. The pins of a tie net are grouped by placement and a group is halved until each pin lies within 60 um of its centre, where the tie cell stands. Detailed placement centres each tie cell on its pins again after its improvement step.

The trees are planned rather than left to repair because repair had built them as chains. In release 1.0 one tie cell of the partition drove 227 reset pins through 118 buffers and inverters, and the worst recovery paths passed 16 buffers in series in the partition and 17 at the top. The clock tree builder was not used for these nets, because it balances skew that they do not need. Replicated release registers were not used either, because they would change the frozen RTL, and after the trees the recovery paths have more than 6 ns of slack.

=========  ==========  ===  =====  =====  ================  ===============
level      net         run  loads  cells  fanout-8 minimum  cells in series
=========  ==========  ===  =====  =====  ================  ===============
partition  scan_en     25   1,700  245    244               4
partition  core reset  25   1,483  226    213               6
partition  test_mode   32   52     12     7                 3
top        scan_en     25   1,650  272    237               6
top        core reset  25   509    87     72                6
top        test_mode   32   59     16     8                 5
=========  ==========  ===  =====  =====  ================  ===============

The counts are read by the project's own tree check, repeaters included, and the cells in series are counted from the net's driver, the port's own buffer excluded. The test_mode rows are from run 33's final netlists. The scan_en and core reset rows are from release 1.3's final netlists (run 25), because the check's report in run 33 names only the trees that need an explanation or stand furthest above their minimum, and these two nets are not among them. In run 33 the partition has 56 signal trees over eight loads, with 706 cells against a minimum of 641, and the top has 126, with 798 cells against a minimum of 642. Where a tree has more cells than its minimum and root cell, they are repeaters for the wire rule, the extra level of a tree grouped by column, or cells that repair added on the nets into the memories, the partitions and the moved clock gates. Spare cells and their tie cells are counted apart (see Spare cells) and are in none of these figures. The longest nets of run 33's final layouts lie well within the wire rule:

=========  =============================  ==============================
kind       partition (rule 1,000 um)      top (rule 1,500 um)
=========  =============================  ==============================
tree       898 um (tree_627_net)          1,286 um (tree_811_net)
tie        87 um (tie_570_net)            61 um (tie_333_net)
repair     955 um (net8508)               1,377 um (net9269)
other      958 um (a memory's read data)  1,378 um (a logic net, _00073_)
=========  =============================  ==============================

The distances are Manhattan distances between a net's driver pin and its farthest load pin.

Every port has a buffer of its own. Hold repair turns some of them into the delay cell sg13g2_dlygate4sd3_1 for hold at the partition boundary. The port budgets allow the outside a minimum delay of 0 from the registers' mean clock arrival, so an input that reaches a register clocked after the mean, and an output that a register clocked before the mean launches, can need delay at the port.

The top's reset trees take no inverter smaller than sg13g2_inv_8, and the last cells of a reset tree stay at the centre of their registers while the net above them gets repeaters, because a long reset net held by a small inverter beside the columns' buses is one that switching neighbours can pulse. In the east column, whose reset registers stand level with each partition beside the egress and header buses, a reset leaf takes only registers within 300 um of its inverter, so no leaf net runs along the column.

Crosstalk on the reset nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pulse on a reset net can clear registers in operation, so every net ahead of a reset pin is checked for crosstalk at the slow and fast corners. The nets are traced back from each RESET_B pin through buffers, inverters, delay cells and the test-mode reset mux (on its A0 input, which test_mode low selects) to the register, tie cell or port that drives them, flat across both levels. Each net holds one level while the resets are released. Its excursion from that level must stay below the margin of every pin that it reaches.

===============================  ==============================================================================
quantity                         rule
===============================  ==============================================================================
switching share                  the routed wires' sidewall, overlap and fringe capacitance to other signal nets, against that to the supply wires and the substrate, with the kit's nominal extraction values; the part of a wire's open length over the cells' own Metal1 or a memory's Metal4 counts half as switching
net capacitance                  the hand-off parasitics of the corner, split by that share
aggressors                       every neighbour switches toward the other rail at the same moment, with the fastest transition of its driver at the corner; a net with no transition of its own takes the design's fastest
victim                           the driver's transistor netlist holding the level, the largest driver-to-load resistance, and all capacitance at the far end
excursion                        the simulated peak, plus what the driver passes on from the excursion of its own input
margin                           the receiving pin's unity-gain point from a DC sweep of its cell (a register's RESET_B: the unity-gain point of the internal node that it drives); a memory pin takes the smallest margin of the cells
===============================  ==============================================================================

A scan flip-flop's SCD pin is not a receiver, because scan_en is low in operation. The rule leaves out timing windows and the cells' own Metal1 shapes, so it reads high. The layout's noise estimate, which flags nets by a figure of its own, names nets that pass this rule. The README lists them with their excursions.

Margins
~~~~~~~

The margins follow from how closely the flow's own timing agrees with sign-off. After routing, the flow times each stage on the parasitics of sign-off's own extraction of the stage's layout, one file for each corner, and reads the constraints again on them, because the port budgets count from the mean clock arrival, which the wires move. Its slack then lies within 0.005 ns of sign-off's at each level at the worst endpoint, for setup at slow and for hold at fast, and within 0.015 ns at each of the 200 worst setup endpoints. Before routing, the estimates of global routing read hold within 0.02 ns of the routed layout at the worst endpoint. They read the partition's setup within 0.02 ns at the worst endpoint and within 0.10 ns at each of its 200 worst setup endpoints, but they read the top's worst endpoint 0.70 ns, single paths up to 1.16 ns and its 200 worst setup endpoints 0.46 ns on average too fast, because the top's long nets in the crowded west column load their drivers by about a third more once routed. Run 17's record gives the figures of release 1.3's build.

============================  =========  =========  ==============================================================
margin                        partition  top        reason
============================  =========  =========  ==============================================================
setup, recovery of area       0.10 ns    0.10 ns    0.05 ns above the grade's floor of +0.05 ns at 8 ns
setup, repair after routing   0.11 ns    0.11 ns    the same, with 0.01 ns for the flow's agreement with sign-off;
                                                    the power recovery after routing stops there too
hold, derived                 0.09 ns    0.05 ns    about 0.015 ns above release 1.0's worst hold slack
hold, every repair            0.095 ns   0.05 ns    the derived margin; in the partition 0.005 ns more, since
                                                    sign-off read the output port out_data[33] 0.003 ns under
                                                    the flow's final timing in run 27
============================  =========  =========  ==============================================================

Layout closes at 8 ns, where sign-off asks for +0.05 ns of setup slack at each level. The margins follow from the flow's agreement with sign-off in the same way as at 10 ns in release 1.4, where they stood 0.05 ns above release 1.0's worst slacks (1.90 ns and 1.25 ns). At 10 ns a register-to-register path and a path to or from a top port then have 2 ns more, over release 1.0's worst slacks of 1.851 ns in the partition and 1.203 ns at the top, and the partition's ports keep that floor through their budget in layout (see Speed grades). Hold does not depend on the period, and release 1.0's worst hold slacks (0.074 ns and 0.037 ns) stay under the hold margins.

The repair after routing works in rounds. Each round repairs slew and load with a fifth in hand, repairs setup and hold to the margins, routes again the nets of every cell that it added, resized or moved, and extracts again. In each round, a cell on one of a path group's 20 worst setup paths at slow that drives its net with a slew over 0.9 ns takes the next larger cell of its kind, or a buffer beside it where the cell list has none. The ring bridge's read-back logic, which reads the four partitions along the west column, had lost over a nanosecond to small gates on long nets there, and sign-off allows at most 1.0 ns of slew at the drivers of those paths.

Long-wire repair is given 900 um in the partition and 1,350 um at the top, a tenth below the wire rule, because it measures its own wire from each driver and detailed placement moves the cells after it. At the top the rule of 1.5 mm keeps sign-off's worst slew within its limit (2.10 ns against 2.507 ns in run 12). In the partition, hold repair keeps 0.15 ns of setup slack at 8 ns where it can (1.95 ns at 10 ns in release 1.4, on the same port paths), so that a delay cell goes on the branch that needs it and not on an input port that a setup path shares. After the recovery of area the wire and slew repair runs once more. The top's repair uses no sg13g2_inv_1 or inv_2, because on its long nets these read far slower in sign-off than in the estimates. The power recovery after routing may take them, since it works on the extracted wires.

In the second round of the repair after routing, once the first round has repaired the routed layout, a power recovery gives every cell that is not held the smallest size that keeps its paths at the routed setup margin, on the extracted parasitics. It takes out no buffer and leaves the trees and the clock tree as they are. The rest of the round repairs slew, load, setup and hold on the new sizes, and the next round times them routed. Repair before routing leaves the top with sg13g2_inv_4 where the extracted wires allow inv_1 or inv_2, and in run 25 the recovery resized 409 cells of the top and 9 of the partition.

Clock tree
----------

The clock tree is built at the clock tree stage with sg13g2_buf_8 and sg13g2_buf_16 cells and leaf clusters of at most eight sinks, the Liberty fanout limit. Its skew is bounded at 0.8 ns rather than held to the tightest bound the builder can reach. Within that bound the builder leaves the memories' clock pins on the tree's upper levels, about 0.7 ns before the registers, and balances the registers among themselves.

Memory clock lead
~~~~~~~~~~~~~~~~~

The memories set the 125 MHz grade. The kit's Liberty gives 7.48 ns from A_CLK to A_DOUT at the slow corner for the load of a capture register, 7.85 ns with the 5% derate, so a register that takes the read data needs its clock well after the memory's. Each memory's read data go straight into its 32 read_word registers, with no logic and about 1 ps of wire between, and the lead is counted between the memory's clock, taken late, and those capture registers' clock, taken early, as sign-off times the path:

=====================================  ============
term (slow corner, 8 ns)               ns
=====================================  ============
read, A_CLK to A_DOUT, with derate     7.851
wire to the capture register           0.000
capture register's setup               0.324
setup uncertainty                      0.300
setup margin of the grade (Margins)    0.110
period                                 -8.000
reconvergence credit                   -0.061
lead needed                            0.524
=====================================  ============

The clock tree stage checks the lead on its own estimates, which take both arrivals late. The capture registers sit about 1.5 ns down the tree, where the two derates differ by 0.15 ns, so the stage asks for 0.68 ns between each memory's latest clock pin and the earliest of its capture registers and stops the build below that. In run 32 the stage read 0.818 ns where sign-off's timing gives 0.650 ns, 0.17 ns apart, because the placement estimates also read the capture registers' clock 0.02 ns late. A tree at exactly 0.68 ns would therefore leave the read path about 0.02 ns under the margin, still above the grade's floor. The figures of the table are from the partition's 125 MHz sign-off in run 32, where the capture registers' clock leads the memory's by 0.650 ns so timed and the read path reads +0.236 ns.

The tree builder, under its skew bound of 0.8 ns, leaves the memories' clock pins on its upper levels, and gave 0.708 ns of lead at the capture registers in the trial without any other measure (run 30), where sign-off read the read path at +0.132 ns at 8 ns. Each memory's capture registers have a clock gate of their own (u_read_gate), and the stage puts one sg13g2_buf_8 ahead of that gate's clock pin, which delays only the 32 capture registers behind it. That raised the lead to 0.818 ns and the read path to +0.231 ns (run 30), and the paths from read_word into the lanes keep at least +1.51 ns at 8 ns (run 32). Its cost, from the partition's 100 MHz sign-off of the two trials, is 0.038 mW of clock power (1.764 against 1.803 mW) and 17 nW of cell leakage (5.657 against 5.674 uW). Delaying every other ungated branch instead, as until run 12, cost about 0.4 mW a partition. A tree built without the lead, with the memories balanced against the registers under a skew bound of 0.15 ns and no buffer at the read gates, gives 0.012 ns and stops the stage, which is the check's failing case (``make test-memory-clock-lead``).

The lead costs the memories' input paths the same time. Their drivers are registers in the logic band beside the memories. At 8 ns in run 32 the worst setup slack at slow is +4.81 ns at MEN, +5.24 ns at REN, +5.91 ns at WEN and +5.81 ns at the address and data pins, and the worst hold slack at fast is +0.096 ns at B_DIN, +0.109 ns at A_ADDR, +0.137 ns at B_WEN, +0.250 ns at A_REN and +0.516 ns at B_MEN.

Until run 12 the early clock was asked for as a latency of -0.5 ns on the memories' clock pins, which the builder met under a skew bound of 0.15 ns by delaying every other branch of the ungated clock. Those branches drive the 51 clock gates, the 36 registers without a gate and the ten memory clock pins, and they switch at the full clock rate, while the branches behind the clock gates switch only when their registers load. In run 11 the ungated clock had 74 buffers, which drew 1.11 mW of the partition's 2.256 mW. With the wider bound and no latency on the pins it has 35 (0.72 mW in run 12, where the partition's clock power is 0.860 mW against 1.260 mW in run 11), the memory clock pins lead the registers' median by 0.69 ns at slow and 0.30 ns at fast, and the registers' clock arrivals at slow lie within 0.123 ns of each other. The top, which has no memories, takes the same bound: in a try with the bound of 0.15 ns it needed 348 hold cells against 140 and read +1.136 ns of setup slack against +1.598 ns (the run 12 record gives the tries).

Clock gates' roots
~~~~~~~~~~~~~~~~~~

The builder gives the branch behind each clock gate the root buffer of the clock itself, sg13g2_buf_16. That root drives only a few buffers of the gate's own registers: 0.04 to 0.16 pF at an output slew under 0.1 ns in the partition's tree, where the tree's own sg13g2_buf_8 drive up to 0.23 pF at up to 0.19 ns. A gate's root with a load under 0.2 pF therefore takes sg13g2_buf_8, which leaks half as much, and the repair and hold repair of the stage time the tree as it stands. In run 25 that applied to all 46 gated roots of the partition and all 51 of the top. At the top the builder also gives leaf buffers sg13g2_buf_16, 73 of 227 in run 33, most of them on 0.03 to 0.06 pF of register clock pins behind the clock gates, so a leaf of the top's tree with a load under 0.2 pF takes sg13g2_buf_8 as well, ahead of the partitions' clock buffers and hold repair. The partition's leaves stay as the builder gives them, since the read data's capture registers hang on them and the memory clock lead is measured to those registers.

Top tree
~~~~~~~~

The top's registers must stay in balance with the partitions' registers that they exchange data with. A partition's registers sit 1.46 ns behind its clk pin at slow (the partition's mean clock latency at sign-off in run 32), and u_part0's pins lie about 4.2 mm from the clock pin, so the top's own registers wait for the partitions: in run 33 they take 2.58 ns of insertion at slow on average at sign-off (a median of 2.71 ns and at most 2.97 ns on the flow's routed timing), and the partitions' clk pins 1.23 to 1.52 ns, their own clock buffers included, which puts the partitions' registers at about 2.7 to 3.0 ns. The tree builder reaches that balance with deeper branches on the short paths: the east column's u_align registers, which take the partitions' out_data, hang 10 buffers below the clock pin, against three tree buffers and its own clock buffers ahead of u_part1's clk pin. Run 32's tree had reached it with chains of single-fanout sg13g2_buf_8, up to 11 in a row; run 33's longest such run is the partition clock buffers below a leaf. A cap on insertion, or a rule against single-fanout buffers, would take the top's registers about 0.6 ns early against the partitions', fail hold into the partitions on about 145 input pins each and cost every path out of them about 0.6 ns (design review, Release 2.0 review, V3), so the tree has neither.

Each buffer that a launch and a capture register do not share costs the path 5% of its delay on each side at slow. The read-back into response_data, the top's worst path class at 8 ns, launches at u_ring_bridge's copy registers and captures at response_data, both behind clock gates of u_ring_bridge, and the two share the tree down to a leaf buffer, so that clock reconvergence credits 0.23 ns, and the unshared 0.88 ns and 0.80 ns behind the two gates cost 0.08 ns of derate at 8 ns (run 32 record). A path from a partition's output to the east column shares only the tree's first two buffers, about 0.7 ns, and its unshared depth of about 1.1 ns to the partition pin, the partition's 1.46 ns and 2.1 ns to the u_align register costs about 0.23 ns, against setup slack of about 6 ns at 8 ns. The skew bound of 0.8 ns, which the memories need in the partition (Memory clock lead), is the top's too: in run 12 a bound of 0.15 ns at the top took 348 hold cells against 140 and read worse setup slack, so no uniform tighter bound serves, and no skew is scheduled at the top beyond the partitions' clock buffers below.

After the tree the paths from the partitions' outputs into the top's registers meet hold only just (311 endpoints at a median of +0.004 ns at fast in a trial of release 1.3), so a shift of about 0.013 ns in the partition's views moved the top's hold repair between about 50 and 300 delay cells (run 23 record). After the tree, each partition's clock pin therefore takes sg13g2_buf_8 in series, one at a time, while the worst hold slack from that partition's outputs is under the hold margin with 0.05 ns to spare. The partitions sit on different branches of the top's tree, so each is balanced on its own paths and takes its own count. A buffer stays only if it raises the smaller of the partition's two worst hold slacks, from its outputs and into its inputs, which move in opposite directions, and keeps the slack into its inputs at the hold margin; otherwise it is taken out again and that partition's count ends. In run 33 the four pins took 0, 2, 3 and 1 buffers, which moved the worst hold slack from u_part2, the lowest, from +0.010 to +0.127 ns and that into it from 0.242 to 0.110 ns at fast. In a trial of the same netlist without the leaf rule above, one count for all four partitions, as until run 32, stopped at one buffer, because the slack into the partitions limited it, and hold from u_part1 fell to +0.014 ns after routing: the top took 117 hold cells, 65 with a count for each partition, and 39 in run 33 with the leaf rule as well (run 33 record).

Test
----

Scan chains
~~~~~~~~~~~

Every register is a scan flip-flop on a chain, ERRORS bit 7 and the ring bridge's register hits included. The spare flip-flops are on no chain and are counted apart from the flops below (see Spare cells). Clock gates are the scan clock gate cell behind gsd_clock_gate, opened by test_mode. Each partition has eight chains of 212 (even chains) or 213 flops (odd chains). The top has nine clk chains and one ring_clk chain. Chain i (0 to 7) runs from scan_in[i] through u_part0 to u_part3, as the netlist connects them, and then through a segment of the top's own clk registers to scan_out[i]. Chain 8 holds the rest of the top's clk registers and chain 9 its ring_clk registers.

The longest clk chain sets the shift time, so the layout spreads the top's clk registers over the nine clk chains. Chains 0 to 7 take top registers up to the even share, and a register goes to the chain where it adds the least wire, which is its distance to the chain's last partition pin and its scan_out pin less the distance between them. Each segment is ordered from the partition pin towards the port. A segment stands only after u_part3, because one before a partition would drive that partition's scan_in, which the netlist connects to the port or the partition before, and the equivalence checks compare every partition input with the netlist. The scan_in pins are on the south edge and u_part0 in the north, so each of chains 0 to 7 runs the length of the top once, up to u_part0, and comes back down through the partitions.

=====  ========  =====  ==============================================
chain  clock     flops  path from scan_in to scan_out
=====  ========  =====  ==============================================
0      clk       928    u_part0, u_part1, u_part2, u_part3, 80 top
1      clk       928    u_part0, u_part1, u_part2, u_part3, 76 top
2      clk       928    u_part0, u_part1, u_part2, u_part3, 80 top
3      clk       928    u_part0, u_part1, u_part2, u_part3, 76 top
4      clk       928    u_part0, u_part1, u_part2, u_part3, 80 top
5      clk       928    u_part0, u_part1, u_part2, u_part3, 76 top
6      clk       928    u_part0, u_part1, u_part2, u_part3, 80 top
7      clk       928    u_part0, u_part1, u_part2, u_part3, 76 top
8      clk       925    925 top
9      ring_clk  119    119 top
=====  ========  =====  ==============================================

The table gives the chains of run 33's final layout. No chain mixes clocks, since the cell list has no lockup latch. No chain ends on a synchronizer's first stage, and a chain that ends on a top register ends on one that has a reset and drives no port. The top has 1,668 scan flops of its own, 1,549 on clk and 119 on ring_clk, and the flat block has 8,468. The clk chains hold 8,349 flops (6,800 in the partitions and 1,549 at the top), so an even share of the nine clk chains is 927.7 flops, and the longest chain may hold at most 2% more (946.2). The layout's scan chain report gives each chain, and the floorplan check holds the chains to the bound.

Test procedures
~~~~~~~~~~~~~~~

test_mode is high through every test. It opens every clock gate and bypasses every reset synchronizer, so rst_n and ring_rst_n reach the reset pins directly and a shifting reset register cannot clear the chains. Shift and capture run at 25 MHz on both clocks, which pulse together.

==============  ============================================================================================================
procedure       sequence
==============  ============================================================================================================
chain test      load 0011 repeated with scan_en high, no capture edge, unload; checks every chain, its scan inputs and clocks
capture         load with scan_en high; scan_en falls and the inputs are forced after the last load edge; outputs are strobed; one capture edge on clk and ring_clk with scan_en low; scan_en rises; unload, overlapped with the next load
reset           load all ones; scan_en falls; one reset is driven low for one shift period with no clock edge; unload. Every register of that reset's domain reads its reset value and every other register keeps its one
==============  ============================================================================================================

In shift and in a capture both resets are held high. scan_en is high while a pattern shifts, falls after the last shift edge, stays low for one capture edge and rises again before the first unload edge. scan_en is timed in shift mode as a test input of clk with 40% of the 40 ns period outside the top (16 ns after the clk edge at the mean arrival of the registers, and no earlier than that edge), and with the partition's port budget inside it. It reaches the SCE pin of every scan flip-flop through a buffer tree and must settle within one shift period, so the capture edge times the functional D paths at 40 ns. The window at the top's pins, counted from the clk edge at the clk pin, is given in the integration notes. A reset pattern has no clock edge, so its reset is timed only for recovery before the first unload edge, which the shift mode's bound of one period on each reset input covers.

Stuck-at patterns
~~~~~~~~~~~~~~~~~

The patterns are generated for each level's final netlist from a full-scan capture model. Each scan flip-flop's output is a pseudo input and the value that it captures is a pseudo output, through its scan multiplexer and, behind a clock gate, the gate's enable (GATE or SCE), so that a closed gate holds its registers. In a reset pattern, a reset pin held low holds its register at zero. In a capture test_mode is 1, scan_en is 0 and both resets are 1. The top is taken flat with the four partition netlists. This is exact, and it also covers the logic between a partition's port registers and the top's, which a model with the partitions as black boxes would leave out: the ports' delay cells, the reset and test-mode paths and the chains between the partitions.

The SRAMs are black boxes. Their read data are unknown in test, so every capture that their read data can reach is masked (the 160 read data registers of each partition), and their inputs are not observed. Captures across clk and ring_clk are masked too, because both clocks pulse in a capture and the crossings between them have no hold check. These are 104 registers at the top, the receiving registers of the ring bridge's request word (the register hits among them), of its response word and of its two synchronizers. In run 33 the top's model masks 744 captures, the 4 x 160 read data registers of the partitions and the 104 crossing receivers.

The fault list is stuck-at 0 and 1 on every pin of every standard cell, less tie and antenna cells (the netlists hold no fill or tap cells), collapsed by equivalence within each cell and along each net with a single load. The capture patterns come from an open test generator, quaigh (crates.io, version 0.0.5), on a bench file of the capture model from which constant logic and logic that reaches no observed capture are left out. Its responses are compared with the project's own fault simulator, which then grades the capture patterns, the reset patterns and the chain test. The chain test is credited with the faults that stop a chain from shifting: the flops' scan inputs and outputs, every cell on a chain's path between two flops, the clock tree, and the scan enable tree stuck at the opposite of its value in shift, so that the flops behind it take their functional inputs instead. These are detected by implication, not fault by fault. Every fault left over is proved on its cone with the test generator's equivalence check: it either gives a pattern, which is added to the set, or the fault is untestable under the test constants. An untestable fault is then proved again without the test constants, so that a fault that no input can detect is counted as redundant and a fault that only test mode hides as ATPG untestable. Tied and blocked faults are found by constant propagation from the tie cells.

Every pattern is simulated on the final netlists with the kit's cell models and compared bit by bit (make atpg-sim). A seeded sample of faults is also injected into copies of the final netlists and run against its first detecting pattern (make atpg-fault-sample): 40 of each level's detected faults, 10 of those credited to the chain test and 10 untestable ones, which must pass every pattern. Several clock and scan-enable faults of the sample show only as unknown values at the scan outputs, because the simulation starts from unknown values and the flops that they stop are never loaded.

=========================================  =============  ==========  ==========  ==========
figure (run 33)                            gsd_partition  gsd_top     gsd_top     gsd_top
                                                          top logic   partitions  block
=========================================  =============  ==========  ==========  ==========
collapsed faults                           36,130         34,011      143,436     177,447
uncollapsed faults                         48,600         48,882      194,400     243,282
detected by the patterns (DT)              23,507         20,526      92,807      113,333
detected by the chain test (DI)            10,721         10,309      42,898      53,207
untestable, tied (UT)                      229            1,173       919         2,092
untestable, blocked (UB)                   0              4           120         124
untestable, redundant (UR)                 50             66          200         266
unused spare cell (SP)                     518            864         2,072       2,936
ATPG untestable in test mode (AU)          1,105          1,069       4,420       5,489
aborted (AB)                               0              0           0           0
not detected (ND)                          0              0           0           0
fault coverage                             94.74%         90.66%      94.61%      93.85%
test coverage (target 95%)                 96.87%         96.65%      96.85%      96.81%
patterns: chain test, capture, reset       1, 290, 1                              1, 1,606, 2
longest chain                              213                                    928
test time at 25 MHz                        2.520 ms                               59.892 ms
=========================================  =============  ==========  ==========  ==========

Test coverage counts detected faults against all faults less the tied, blocked and redundant ones and those of the unused spare cells, so the ATPG untestable faults count against it. Fault coverage counts them against all faults.

The unused spare cells are left out of the capture model. Every pin of such a cell is stuck-at 0 and 1 in a class of its own (SP, unused spare cell), collapsed within the cell, and the report lists the cells. A cell counts as an unused spare only by its name and state: its name is that of a spare and gives its master, every input is on a spare tie net, and no output drives a load. A spare tie net is driven by a spare tie cell and reaches spares alone. Any other cell with a spare's name is graded as an ordinary cell. The fault sample injects input faults of unused spares in one run of their own, which must pass every pattern.

The ATPG untestable faults fall into four causes. A fault that reaches a clock crossing is counted under the crossing, and one that reaches both a clock gate's enable and a memory under the clock gate.

======================================  =============  ==========  ==========
cause (run 33)                          gsd_partition  gsd_top     gsd_top
                                                       top logic   partitions
======================================  =============  ==========  ==========
memory read data, inputs and clock      924            0           3,696
clock-gate enable                       115            307         458
held by test_mode or scan_en            66             72          264
clock crossing                          0              690         2
======================================  =============  ==========  ==========

The coverage report gives each fault the set of causes that it reaches, and the table counts each set under one cause by the rule above. The faults held by test_mode or scan_en are the clock gates' test enables and the test_mode buffer tree stuck at their test value, which no test-mode pattern can tell from the good circuit. The clock crossings are the logic in front of the 104 masked registers of the ring bridge. The memories cost 2.6% of each partition's faults (924 of 36,130): the logic that only their read data feed and the logic that only feeds their inputs. A test-mode path from each memory's write data to its read data inside the SRAM wrapper would make both testable, and the clock gates' test enable on scan_en instead of test_mode would make their enable logic testable. Neither is built, because the coverage target is met without them and both would change the frozen RTL and the test architecture. The memories are tested through the register ring instead (see Memory test).

Memory test
~~~~~~~~~~~

The 20 memories are tested through the register ring between bursts, by a ring master that runs March C- on one memory at a time: {any(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); any(r0)}, 10 operations a word. It runs twice on each memory, first on a checkerboard background (0x55555555 in even words and 0xAAAAAAAA in odd words, with the complement as the inverse value) and then on a solid one (0x00000000, inverse 0xFFFFFFFF). The checkerboard sets neighbouring bits of a word and the same bit of neighbouring words to opposite values, which a solid background cannot do, and the solid pass last leaves every word at zero. Every operation is one ring transaction on a whole word.

With the block alone on the ring, a memory access takes 5 ring_clk cycles from the request flit to the response, and the node takes the next request 4 cycles after the response, so an operation takes 9 ring_clk cycles (450 ns at 20 MHz).

=================================  ==========  ===============
item                               one memory  all 20 memories
=================================  ==========  ===============
operations (ring transactions)     20,480      409,600
ring_clk cycles                    184,320     3,686,400
time at 20 MHz                     9.216 ms    184.32 ms
=================================  ==========  ===============

The test misses faults that need other address orders or data backgrounds, retention and read-disturb faults, and a write that reaches two memories, which the testbench's ring tests cover. The memories' bit and column arrangement is not given in the kit's views, so the logical checkerboard may not be a physical one.

Budgets
-------

=====================  ====================================================================================================
item                   figure
=====================  ====================================================================================================
SRAM read              7.48 ns clock to output at slow, 7.85 ns with 5% derate. At 8 ns the capture registers need 0.53 ns of lead over the memory clock as sign-off times it (see Memory clock lead); the tree gives 0.650 ns there in run 32.
SRAM hold              about 1.03 ns on data and 0.85 ns on address at slow (0.40 and 0.34 ns at fast). The memory clock leads the registers in the logic band by about 0.7 ns at slow, so each registered SRAM input is budgeted one delay cell, at most 3% of cell area.
partition ports        registered on both sides: 60% of the period outside (6.0 ns at 10 ns, 4.8 ns at 8 ns), 40% inside
hold buffers           under 10% of cell area at each level
IR drop                3% per rail, shared as 2.0% in the partition and 1.0% at the top, because the drops add
latency                8 cycles, limit 9
throughput             one frame every 64 cycles, 1.56 MHz against 750 kHz
=====================  ====================================================================================================
