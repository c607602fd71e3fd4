`timescale 1ns/1ps

// Bad counts over a core reset, seen at the ports of gsd_top.
//
// By the interface manual (Resets, core reset), the bad counts return to
// their reset value in a core reset, and a count holds the flags set since it
// was last cleared (Register map, BAD_COUNT). No flag is set after the reset
// here, so every read of BAD_COUNT after it must return zero, wherever the
// reset falls in the path from a newly set flag to its count (bad_set, the
// top's report register, the increment; Collisions and their outcomes).
//
// Every round sends a dark high burst of one frame of storage cell c in
// which one sample (stream 0, beat TARGET_BEAT, sample 0) carries stage code
// 10, so that this pixel is newly flagged and reported on bad_set. A first
// round without a reset reads BAD_COUNT(c) = 1 and the other counts 0, which
// shows that the flag reaches its count. In the rounds of the sweep rst_n
// falls so that edge 1 of the reset comes d clk edges after the edge that
// samples that beat, for d = 0 to SWEEP - 1, and all sixteen bad counts are
// read after the release. Between rounds the ring writes the status words
// that the code-10 sample changes (its own, with its right neighbor, and
// that of the pixel below) back to zero. Before the first round it writes
// every status word of the frame, so that the run needs no start state of
// the memories.
//
// The run ends with BENCH PASS or BENCH FAIL. It takes +cell=c (default 6)
// and +period_ns (clk period, default 10 ns); ring_clk runs at 50 ns.

module bad_count_reset_tb;

  localparam real RING_PERIOD = 50.0;
  int storage_cell = 6;
  localparam int  TARGET_BEAT = 5;
  localparam int  SWEEP = 24;
  localparam int  TIMEOUT_RING_CYCLES = 200;
  localparam int  MAX_RETRIES = 200;

  localparam bit [2:0] NODE = 3'd0;
  localparam bit [1:0] KIND_REQUEST = 2'b00;
  localparam bit [1:0] KIND_RESPONSE = 2'b01;
  localparam bit [1:0] KIND_SLOT = 2'b10;
  localparam bit [1:0] STATUS_OK = 2'b00;
  localparam bit [1:0] STATUS_BUSY = 2'b01;
  localparam bit [1:0] STATUS_CORE_RESET = 2'b10;
  localparam bit [1:0] STATUS_ADDRESS = 2'b11;

  localparam bit [15:0] ADDRESS_IDENT = 16'h0000;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0005;

  // clocks and resets
  real period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("cell=%d", storage_cell));
    if (storage_cell < 0 || storage_cell > 15)
      $fatal(1, "bad_count_reset: +cell=%0d is outside 0 to 15", storage_cell);
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk edges fall between clk edges at both grades (x.5 ns against whole ns)
  initial begin
    #2.5;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ingress
  logic [3:0]  in_valid = 4'd0;
  logic [31:0] in_data [4] = '{32'd0, 32'd0, 32'd0, 32'd0};
  logic        in_hdr_valid = 1'b0;
  logic [15:0] in_hdr_data = 16'd0;

  // ring and egress
  logic        ring_in_valid = 1'b0;
  logic [55:0] ring_in_data = 56'd0;
  logic        ring_out_valid;
  logic [55:0] ring_out_data;
  logic [9:0]  scan_out;
  logic [3:0]  out_valid;
  logic [3:0]  out_first;
  logic [67:0] out_data [4];
  logic        out_hdr_valid;
  logic [15:0] out_hdr_data;

  gsd_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out),
    .in0_valid      (in_valid[0]),
    .in1_valid      (in_valid[1]),
    .in2_valid      (in_valid[2]),
    .in3_valid      (in_valid[3]),
    .in0_data       (in_data[0]),
    .in1_data       (in_data[1]),
    .in2_data       (in_data[2]),
    .in3_data       (in_data[3]),
    .in_hdr_valid   (in_hdr_valid),
    .in_hdr_data    (in_hdr_data),
    .out0_valid     (out_valid[0]),
    .out1_valid     (out_valid[1]),
    .out2_valid     (out_valid[2]),
    .out3_valid     (out_valid[3]),
    .out0_first     (out_first[0]),
    .out1_first     (out_first[1]),
    .out2_first     (out_first[2]),
    .out3_first     (out_first[3]),
    .out0_data      (out_data[0]),
    .out1_data      (out_data[1]),
    .out2_data      (out_data[2]),
    .out3_data      (out_data[3]),
    .out_hdr_valid  (out_hdr_valid),
    .out_hdr_data   (out_hdr_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("bad_count_reset: ERROR %0s", text);
  endfunction

  // ring master: one access at a time, retried after busy and core in reset;
  // every flit that is not a response of this node goes round again at once
  bit          active = 1'b0;
  bit          unsent = 1'b0;
  bit          request_write;
  bit [15:0]   request_address;
  bit [31:0]   request_data;
  logic [31:0] response_data;
  int          ring_edge = 0;
  int          taken_edge = 0;
  int          retries = 0;
  bit          halted = 1'b0;

  always @(posedge ring_clk)
    ring_edge++;

  function automatic void ring_error(string text);
    fail(text);
    halted = 1'b1;
    active = 1'b0;
  endfunction

  function automatic void retry();
    unsent = 1'b1;
    retries++;
    if (retries > MAX_RETRIES)
      ring_error($sformatf("request %04h refused %0d times", request_address, MAX_RETRIES));
  endfunction

  always @(negedge ring_clk) begin
    bit          send;
    logic [55:0] flit;
    send = 1'b0;
    flit = 56'd0;
    if (ring_rst_n === 1'b1 && !halted) begin
      if ($isunknown(ring_out_valid))
        ring_error($sformatf("ring edge %0d: ring_out_valid unknown", ring_edge));
      else if (ring_out_valid && $isunknown(ring_out_data[55:32]))
        ring_error($sformatf("ring edge %0d: ring_out_data %014h has unknown bits", ring_edge, ring_out_data));
      else if (ring_out_valid && ring_out_data[50:48] == NODE && ring_out_data[55:54] == KIND_RESPONSE) begin
        if (!active || unsent || ring_out_data[53] != request_write || ring_out_data[47:32] != request_address)
          ring_error($sformatf("ring edge %0d: response %014h matches no request in flight", ring_edge, ring_out_data));
        else
          case (ring_out_data[52:51])
            STATUS_OK: begin
              response_data = ring_out_data[31:0];
              active = 1'b0;
            end
            STATUS_BUSY, STATUS_CORE_RESET:
              retry();
            STATUS_ADDRESS:
              ring_error($sformatf("address error for %04h", request_address));
          endcase
      end else if (ring_out_valid && ring_out_data[50:48] == NODE && ring_out_data[55:54] != KIND_SLOT)
        ring_error($sformatf("ring edge %0d: flit %014h of this node left the node", ring_edge, ring_out_data));
      else if (ring_out_valid) begin
        send = 1'b1;
        flit = ring_out_data;
      end

      if (active && unsent && !send) begin
        send = 1'b1;
        flit = {KIND_REQUEST, request_write, STATUS_OK, NODE, request_address, request_write ? request_data : 32'd0};
        unsent = 1'b0;
        taken_edge = ring_edge + 1;
      end

      if (active && !unsent && ring_edge - taken_edge > TIMEOUT_RING_CYCLES)
        ring_error($sformatf("request %04h without a response %0d ring cycles after it was taken", request_address,
                             TIMEOUT_RING_CYCLES));
    end
    ring_in_valid <= send;
    ring_in_data <= flit;
  end

  task automatic ring_access(bit write, bit [15:0] address, bit [31:0] data, output logic [31:0] value);
    value = 32'bx;
    if (halted)
      return;
    request_write = write;
    request_address = address;
    request_data = data;
    retries = 0;
    unsent = 1'b1;
    active = 1'b1;
    while (active)
      @(posedge ring_clk);
    value = response_data;
  endtask

  task automatic ring_write(bit [15:0] address, bit [31:0] data);
    logic [31:0] value;
    ring_access(1'b1, address, data, value);
  endtask

  task automatic ring_read(bit [15:0] address, output logic [31:0] value);
    ring_access(1'b0, address, 32'd0, value);
  endtask

  function automatic bit [15:0] status_address(int partition, int beat);
    return {1'b1, 2'(partition), 3'd4, storage_cell[3:0], 6'(beat)};
  endfunction

  // frames: a one-frame dark high burst of the storage cell, header two cycles before
  // beat 0; every sample reports high (ADC 100) but the target, which
  // reports stage code 10. Inputs change on the falling clk edge. With
  // reset_delay >= 0, rst_n falls at the falling edge before the clk edge
  // that would sample beat TARGET_BEAT + reset_delay, so that this edge is
  // edge 1 of the reset, and the ingress pins go quiet.
  function automatic bit [31:0] beat_data(int stream, int beat);
    bit [15:0] sample0;
    bit [15:0] sample1;
    sample0 = 16'h0064;
    sample1 = 16'h0064;
    if (stream == 0 && beat == TARGET_BEAT)
      sample0 = 16'h8000;
    return {sample1, sample0};
  endfunction

  task automatic frame(int reset_delay);
    @(negedge clk);
    in_hdr_valid = 1'b1;
    in_hdr_data = {8'h5a, 1'b1, 1'b1, 2'b01, storage_cell[3:0]};
    @(negedge clk);
    in_hdr_valid = 1'b0;
    in_hdr_data = 16'd0;
    for (int cycle = -1; ; cycle++) begin
      @(negedge clk);
      if (reset_delay >= 0 && cycle == TARGET_BEAT + reset_delay) begin
        rst_n = 1'b0;
        in_valid = 4'd0;
        break;
      end
      if (cycle >= 0 && cycle < 64) begin
        in_valid = 4'hf;
        for (int stream = 0; stream < 4; stream++)
          in_data[stream] = beat_data(stream, cycle);
      end else begin
        in_valid = 4'd0;
        for (int stream = 0; stream < 4; stream++)
          in_data[stream] = 32'd0;
      end
      if (reset_delay < 0 && cycle >= 64 + 40)
        break;
    end
    for (int stream = 0; stream < 4; stream++)
      in_data[stream] = 32'd0;
  endtask

  // a core reset from the current time: 300 ns low, then 20 clk cycles
  task automatic core_reset_release();
    #300;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20)
      @(negedge clk);
  endtask

  task automatic clear_target_words();
    ring_write(status_address(0, TARGET_BEAT), 32'd0);
    ring_write(status_address(1, TARGET_BEAT), 32'd0);
  endtask

  // BAD_COUNT(c) must read expected, and the other fifteen zero
  task automatic expect_bad_counts(logic [31:0] expected, string when);
    logic [31:0] value;
    for (int index = 0; index < 16; index++) begin
      ring_read(16'h0010 + 16'(index), value);
      if (value !== (index == storage_cell ? expected : 32'd0))
        fail($sformatf("BAD_COUNT(%0d) reads %08h %0s, expected %08h", index, value, when,
                       index == storage_cell ? expected : 32'd0));
    end
  endtask

  // watchdog
  initial begin
    #20ms;
    $display("bad_count_reset: ERROR watchdog at 20 ms");
    $display("BENCH FAIL");
    $finish;
  end

  logic [31:0] value;

  initial begin
    #300;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10)
      @(posedge ring_clk);

    ring_read(ADDRESS_IDENT, value);
    if (value !== 32'h47534401)
      fail($sformatf("IDENT reads %08h", value));
    for (int partition = 0; partition < 4; partition++)
      for (int beat = 0; beat < 64; beat++)
        ring_write(status_address(partition, beat), 32'd0);
    expect_bad_counts(32'd0, "before the first frame");

    // reference: the flag reaches the count without a reset, and the reset clears it
    frame(-1);
    expect_bad_counts(32'd1, "after a frame that flags one pixel");
    rst_n = 1'b0;
    core_reset_release();
    expect_bad_counts(32'd0, "after a core reset");

    // the sweep
    for (int delay = 0; delay < SWEEP && !halted; delay++) begin
      clear_target_words();
      frame(delay);
      core_reset_release();
      expect_bad_counts(32'd0, $sformatf("after a core reset whose edge 1 came %0d clk edges after the flagged beat was sampled", delay));
    end

    ring_read(ADDRESS_STATUS, value);
    if (value !== 32'h00000001)
      fail($sformatf("STATUS reads %08h at the end, not idle", value));

    if (errors == 0 && !halted) begin
      $display("bad_count_reset: one reference frame and %0d core resets, BAD_COUNT(%0d) 1 before the first reset, all sixteen 0 after each", SWEEP, storage_cell);
      $display("BENCH PASS");
    end else begin
      $display("bad_count_reset: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
