Interface
=========

This manual gives what is seen at the ports and registers of gsd_top and gsd_partition, fully enough to verify the block from. The function behind it is in the specification (chapters Per-pixel function and Pipeline).

It describes release 2.1, which is signed off at two speed grades of the core clock, 100 MHz and 125 MHz, with the same ports, registers and cycle behaviour at both.

Clocks and timing conventions
-----------------------------

Every port of gsd_top except the ring ports, ring_clk and ring_rst_n belongs to clk. Inputs are sampled on the rising edge of clk, and outputs change only after it. The ring ports belong to ring_clk in the same way.

Latency is counted in clock edges, with the edge that samples a beat at the ingress pins counted as edge 1. The egress registers that drive the egress pins load that beat at edge 8, so the latency is 8 cycles (limit 9). In a testbench that drives a beat before edge t, the beat is on the egress pins from just after edge t + 7 until edge t + 8.

gsd_top ports
-------------

=========================  =====  ======  ==========  ===============================================
port                       dir    width   clock       function
=========================  =====  ======  ==========  ===============================================
clk                        in     1                   core clock, 100 MHz or 125 MHz by speed grade
ring_clk                   in     1                   register ring clock, 20 MHz, asynchronous to clk
rst_n                      in     1       async       core reset, active low, at least 200 ns
ring_rst_n                 in     1       async       ring reset, active low, at least 200 ns
scan_en                    in     1       clk         scan shift enable, 0 in functional mode
test_mode                  in     1       static      1 in scan modes: opens clock gates, bypasses reset synchronizers
scan_in                    in     10      clk/ring    scan chain inputs (chains 0 to 8 clk, chain 9 ring_clk)
scan_out                   out    10      clk/ring    scan chain outputs
in0_valid .. in3_valid     in     1       clk         beat strobe of ingress stream p
in0_data .. in3_data       in     32      clk         two samples of stream p (sample 0 in 15:0, sample 1 in 31:16)
in_hdr_valid               in     1       clk         frame header strobe
in_hdr_data                in     16      clk         frame header
out0_valid .. out3_valid   out    1       clk         output beat strobe of stream p
out0_first .. out3_first   out    1       clk         first beat of a frame on stream p
out0_data .. out3_data     out    68      clk         two output samples (sample 0 in 33:0, sample 1 in 67:34)
out_hdr_valid              out    1       clk         output header strobe, in the cycle of the first output beat
out_hdr_data               out    16      clk         header of the frame whose first beat leaves in this cycle, as received on in_hdr_data
ring_in_valid              in     1       ring_clk    a flit is on ring_in_data
ring_in_data               in     56      ring_clk    ring flit from the previous node
ring_out_valid             out    1       ring_clk    a flit is on ring_out_data
ring_out_data              out    56      ring_clk    ring flit to the next node
=========================  =====  ======  ==========  ===============================================

gsd_top has one parameter, NODE (3 bits, default 0), the ring node number of the block.

Samples and headers
-------------------

An input sample is 16 bits: the gain stage (15:14) and the ADC value (13:0). Stage codes are 00 high, 01 medium, 11 low and 10 invalid. Sample 0 of a beat is the even sensor column, sample 1 the odd column.

========  ===========================================================
bits      header field
========  ===========================================================
3:0       storage cell
5:4       burst kind (00 data, 01 dark high, 10 dark medium, 11 dark low)
6         first frame of a burst
7         last frame of a burst
15:8      frame tag, forwarded unchanged
========  ===========================================================

An output sample is 34 bits:

========  ===========================================================
bits      output sample field
========  ===========================================================
15:0      the input sample, unchanged
31:16     pedestal of the reported stage before this frame's update (medium or low pedestal word, zero for high and invalid)
32        mismatch flag (in a dark burst frame, the stage check result; in any other frame, 1 when the stage code is 10)
33        stored bad flag of the pixel before this frame
========  ===========================================================

Frames
------

A frame is exactly 64 beats, counted on stream 0. Beat k of stream p carries sensor row 4(k / 16) + p, columns 2(k mod 16) and 2(k mod 16) + 1. The sequencer keeps an open frame and a one-deep held header, and applies these rules at each clock edge, in this order:

#. A beat (in0_valid) with no open frame is dropped and sets error bit 2. A beat with an open frame is accepted as beat number (beats received so far). Beat 63 closes the frame at that edge, and if the frame is the last of its burst the burst ends at that edge.
#. The frame slot is free at this edge if no frame was open, or if the frame closes at this edge.
#. If a header is held and the slot is free, the held header opens the next frame. A header arriving at the same edge is then held, and sets error bit 0.
#. Otherwise, if a header arrives and the slot is free, it opens the next frame. A header that arrives in the same cycle as beat 63 therefore opens the next frame with no error, and its first beat may come in the next cycle.
#. Otherwise, if a header arrives while a frame is open and no header is held, it is held and sets error bit 0 (early header).
#. Otherwise, a header that arrives while one is held is dropped and sets error bit 1.

A header never applies to a beat in its own cycle. A frame that is short is completed by the beats of the following frame, and a long frame leaves its extra beats to the next header's frame, or dropped. The stage data of such beats are processed as the counted frame says.

Opening a frame from header H applies the burst rules:

* H with the first bit starts a burst of H's kind and clears all 16 frame counts. If a burst was still active (the last frame had not closed), error bit 4 is set.
* H without the first bit inside an active burst continues that burst. The kind field of H is ignored, and the burst's kind applies.
* H without the first bit outside a burst opens a data frame and sets error bit 3.
* H with the last bit ends the burst when this frame closes. A header with both bits is a burst of one frame.

For a frame of a burst (a data burst included), n is the frame count of its storage cell when the frame opens, and the count is then incremented, saturating at 255. Frames outside a burst are not counted. The frame takes w = min(floor(log2(n + 1)), K) and h = min(n, 4), with K, the count limit and the variance limit of the burst's stage sampled from the registers when the frame opens. A register write therefore takes effect from the next frame opened.

A data frame, a frame of a data burst, and every frame outside a burst are forwarded with no state update.

Register ring
-------------

A ring flit is 56 bits:

========  ===================================================================
bits      flit field
========  ===================================================================
55:54     kind (00 request, 01 response, 10 reserved slot, 11 not used)
53        write (1) or read (0)
52:51     status of a response (00 ok, 01 busy, 10 core in reset, 11 address error); 00 in requests
50:48     node
47:32     address
31:0      data: write data in a request; in a response the read data of an ok read, the write data of an ok write, else zero
========  ===================================================================

The node registers every flit. A flit leaves on ring_out one ring_clk cycle after it arrived on ring_in, changed or unchanged, and an empty cycle stays empty. The node never emits a flit into an empty cycle.

==========================================================================  ===========================================================================
flit arriving (node field = NODE unless stated)                              flit leaving one cycle later
==========================================================================  ===========================================================================
request, core in reset                                                       response, status core in reset, in place
request, a request of this node is pending                                   response, status busy, in place
request, nothing pending, acknowledge low                                    reserved slot with the request's other fields; the request becomes pending
reserved slot equal to the pending request in every field but the kind,     response, in this slot; the request is no longer pending once the
response ready                                                               acknowledge falls
reserved slot equal to the pending request in every field but the kind,     unchanged
response not ready or already sent
any other reserved slot of this node                                         response, status busy, in place (the slot of a request lost in a ring reset)
any flit of another node, a response, or kind 11                             unchanged
==========================================================================  ===========================================================================

A response carries the write bit, node and address of the flit that it replaces, which are the request's own. The requester retries after busy. For two ring_clk edges after a ring reset ends, the node's copy of the core reset still reads asserted, so requests in those cycles are answered core in reset. A pending request stays pending until its response has left in its reserved slot and the core side has lowered its acknowledge. A request that arrives in between is answered busy.

Register map
------------

Addresses below 0x8000 are registers of 32 bits. Unused bits read as zero and ignore writes.

=========  ==================  ======  ===========  ================================================================
address    name                access  reset        fields
=========  ==================  ======  ===========  ================================================================
0x0000     IDENT               RO      0x47534401   block identifier
0x0001     CONTROL             RW      0x00000007   2:0 K, the largest weight shift
0x0002     COUNT_LIMIT         RW      0x00000010   6:0 mismatch count at which a pixel is flagged
0x0003     VAR_LIMIT_MEDIUM    RW      0x00000190   15:0 variance limit of the medium stage (ADC units squared, two fraction bits)
0x0004     VAR_LIMIT_LOW       RW      0x00000190   15:0 variance limit of the low stage
0x0005     STATUS              RO      0x00000001   0 idle, 1 burst active, 3:2 burst kind (00 when no burst is active), 4 frame open, 5 header held
0x0006     ERRORS              RW1C    0x00000000   sticky errors, cleared by writing 1 (table below)
0x0010+c   BAD_COUNT(c)        RW      0x00000000   15:0 flags set in storage cell c since the count was cleared, saturating at 65535
0x0020+c   FRAME_COUNT(c)      RO      0x00000000   7:0 frame count n of storage cell c
=========  ==================  ======  ===========  ================================================================

A write to a read-only register is ignored and answered ok. Any other address below 0x8000 is answered with address error. The response to every ok write carries the request's 32 data bits.

===  ==============================================================
bit  error (ERRORS register)
===  ==============================================================
0    header arrived while a frame was open (held)
1    header dropped because one was already held
2    beat dropped because no frame was open
3    header without the first bit outside a burst
4    header with the first bit inside an active burst
5    valid bits of the four ingress streams disagreed
6    first-beat markers of the four partitions disagreed at the egress
7    a beat taken into an open frame of any kind carried stage code 10
     in one of its eight samples
===  ==============================================================

Bit 7 is set at edge 2, counting the edge at which the ingress pins sample the beat as edge 1, the same edge at which a dropped beat sets bit 2. A beat dropped with no open frame does not set bit 7.

Addresses from 0x8000 reach the state memories: partition (14:13), memory (12:10) and word (9:0). The word address is {storage cell, beat}. Memory codes 5 to 7 are answered with address error, whether or not the sequencer is idle.

====  ==========================  =================================================
code  memory                      word (sample 0 in 15:0, sample 1 in 31:16)
====  ==========================  =================================================
0     medium pedestal             pedestal, ADC units times four
1     low pedestal                pedestal, ADC units times four
2     medium variance             variance, ADC units squared with two fraction bits
3     low variance                variance, ADC units squared with two fraction bits
4     status                      15 bad flag, 14:8 mismatch count, 7:0 last four stages (newest in 1:0)
====  ==========================  =================================================

In a frame of a dark burst, a sample with stage code 10 writes its status half-word with the count at 127 and the bad flag set, at any COUNT_LIMIT, and 10 enters the stages. Its pedestal and variance words are kept. A pixel whose status was zero therefore reads 0xFF02 after one such frame. The beat's output sample carries the flags read before this write-back, and a newly set flag is reported on bad_set and counted once in BAD_COUNT.

The core side copies a request at the clk edge at which it first sees the synchronized request level (E), and decides it at edge E + 1 from the state at that edge. A memory access is performed only while the sequencer is idle: no burst active, no frame open, no header held or in the ingress header register, and the last accepted beat sampled at the ingress pins at least 14 edges before the decision edge. Otherwise it is answered busy and has no effect. A memory read returns the word as the last completed write left it. A register access is performed at any time outside a core reset.

Collisions and their outcomes
-----------------------------

=================================================================  ====================================================================================
case                                                               outcome
=================================================================  ====================================================================================
ring memory access while a burst is active or a frame is open      busy, no effect
ring memory access in the cycle a header reaches the header        the bridge reads the ingress header register, so an access decided at the edge
register, and any later cycle                                      after it is busy; one decided before it reaches the SRAM two edges before the
                                                                   frame's first beat can
ring write of BAD_COUNT(c) in a cycle in which c is incremented    the written value is stored and that cycle's increment is lost; increments reach the
                                                                   count three cycles after bad_set
ring write of ERRORS in a cycle in which an error is set           the new error bit is set, and written ones clear only the other bits
ring write of 1 to ERRORS bit 7 decided at the edge that sets it   bit 7 stays set, and a write decided at edge 3 or later of the beat clears it
ring write of K or a limit during a burst                          takes effect from the next frame opened
second request while one is pending                                busy in place
header in each sequencer state                                     see the frame rules above
=================================================================  ====================================================================================

Resets
------

Edges after a reset pin changes are counted from the first rising edge of the domain's clock after the change, which is edge 1. Each reset is synchronized on both edges in its own domain by two flip-flops, so the block must see the clock of a domain running while its reset is low. Both resets must be low for at least 200 ns, which is four ring_clk periods and covers the ring side's synchronizer and the core side's longest access (15 clk cycles).

The top's clk registers and the ring registers take their reset at edge 2 after its pin falls and leave it at edge 2 after the pin rises. The partitions' registers, which take the core reset through one more register at each partition's west edge, take it at edge 3 and leave it at edge 3. The outcomes below hold from edge 3.

Core reset (rst_n low), from three clk edges after rst_n falls until three edges after it rises:

* every clk register but the SRAM pin and holding registers returns to its reset value: registers of the table above, frame counts, bad counts, sequencer state, lane pipelines and dither generators;
* the ingress ports drop beats and headers, and every egress valid is low. The egress data and header pins read zero one edge later, from edge 4, because their port registers have no reset and copy the partition's output registers after the reset has cleared them;
* the SRAM contents are kept, and every word of the interrupted frame holds its old or its new value, because the write port's enable is taken from registers that the reset clears at a clock edge;
* the ring node answers every request for this node with core in reset, from at most three ring_clk edges after rst_n falls, and lowers a pending request's level at once. A pending request is answered in its reserved slot from at most four ring_clk edges after rst_n falls, with its own response if that response was ready when the node saw the reset, which is always so for a request taken five or more ring_clk cycles before rst_n falls, and with core in reset otherwise. A write answered core in reset may or may not have been performed, and a read has no effect. No request is performed after the reset ends.

Ring reset (ring_rst_n low), from three ring_clk edges after it falls:

* ring_out_valid is low and the ring node's state is cleared. A request in flight is performed once or not at all by the core side, and its response is lost. Its reserved slot, when it arrives again, is answered busy, unless it equals a pending newer request in every field but the kind: the two requests are then the same operation, and the slot can carry that request's response.
* After the reset, the node answers busy to requests for itself until the core side's acknowledge is seen low.
* The core side and its registers are not affected.

Both resets together clear both sides. The first access after either reset ends is served normally once the three-edge synchronizer delay has passed.

gsd_partition ports
-------------------

The partition is hardened once and placed four times. Every port is registered inside the partition, and the top registers every port on its side, so a partition port path has 40% of the period inside the partition. All ports belong to clk.

==================  ======  =====  ====  ================================================================
port                dir     width  edge  function
==================  ======  =====  ====  ================================================================
clk                 in      1      W     core clock
rst_n               in      1      W     synchronized core reset from the top, active low
scan_en             in      1      W     scan shift enable
test_mode           in      1      W     opens clock gates, bypasses the reset register
scan_in, scan_out   in/out  8      W     scan chains
in_valid            in      1      W     an accepted beat
in_data             in      32     W     the beat's two samples
up_stage            in      4      W     upper neighbors' stages of sample 0 (1:0) and sample 1 (3:2)
st_beat             in      6      W     beat number within the frame
st_cell             in      4      W     storage cell
st_first            in      1      W     beat 0 of a frame
st_row0             in      1      W     the beat is in sensor row 0 (no upper neighbor)
st_kind             in      2      W     frame kind: 00 forward only, 01 dark high, 10 dark medium, 11 dark low
st_w                in      3      W     weight shift w
st_h                in      3      W     history depth h
st_load             in      1      W     n = 0: load pedestal and variance
st_settled          in      1      W     w has reached K: the variance limit applies
st_count_limit      in      7      W     COUNT_LIMIT
st_var_limit        in      16     W     variance limit of the frame's forced stage
st_header           in      16     W     the frame's header
mem_valid           in      1      W     memory operation
mem_write           in      1      W     write (1) or read (0)
mem_select          in      3      W     memory code 0 to 4
mem_address         in      10     W     word address
mem_wdata           in      32     W     write data
mem_rdata           out     32     W     read data
mem_done            out     1      W     the operation is complete; mem_rdata is valid with it
bad_set             out     2      W     a bad flag was newly set for sample 0 (bit 0) or sample 1 (bit 1)
bad_cell            out     4      W     storage cell of those flags
out_valid           out     1      E     output beat
out_first           out     1      E     first beat of a frame
out_header          out     16     E     header of the frame, valid with out_first
out_data            out     68     E     two output samples
==================  ======  =====  ====  ================================================================

Partition port timing, counting the edge at which the partition registers a port as a:

* a beat on in_valid at edge a reads its words at edge a + 1, appears on out_valid from edge a + 4, and is written back at edge a + 8;
* a memory operation on mem_valid at edge a reaches the SRAM at edge a + 1 (read) or a + 2 (write), and mem_done and mem_rdata are loaded at edge a + 3 for both;
* bad_set and bad_cell are loaded at edge a + 8 for the beat of edge a;
* mem_valid is given only while no beat is in the partition's pipeline, which the top's idle rule ensures.
