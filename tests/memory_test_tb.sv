`timescale 1ns/1ps

module memory_test_tb;

  parameter bit [2:0] NODE = 3'd0;

  localparam real CLK_PERIOD = 10.0;
  localparam real RING_PERIOD = 50.0;
  localparam int WORDS = 1024;
  localparam int TIMEOUT_CYCLES = 200;
  localparam int MAX_RETRIES = 100;
  localparam int MAX_REPORTED = 10;

  localparam bit [1:0] KIND_REQUEST = 2'b00;
  localparam bit [1:0] KIND_RESPONSE = 2'b01;
  localparam bit [1:0] KIND_SLOT = 2'b10;

  localparam bit [1:0] STATUS_OK = 2'b00;
  localparam bit [1:0] STATUS_BUSY = 2'b01;
  localparam bit [1:0] STATUS_CORE_RESET = 2'b10;
  localparam bit [1:0] STATUS_ADDRESS = 2'b11;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // ring_clk edges come ring_phase_ns after clk edges
  real ring_phase_ns = 2.5;

  initial begin
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    #(ring_phase_ns);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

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

  gsd_top #(
    .NODE (NODE)
  ) dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out),
    .in0_valid      (1'b0),
    .in1_valid      (1'b0),
    .in2_valid      (1'b0),
    .in3_valid      (1'b0),
    .in0_data       (32'd0),
    .in1_data       (32'd0),
    .in2_data       (32'd0),
    .in3_data       (32'd0),
    .in_hdr_valid   (1'b0),
    .in_hdr_data    (16'd0),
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

  // faults for the failing cases
`ifdef FAULT_MEMORY
  `define FAULT_ARRAY dut.`FAULT_MEMORY.u_sram.u_ram.i_SRAM_2P_behavioral_bm_bist.mem_arr

  // The fault is put back at every falling clk edge, after the SRAM model's
  // writes of the rising edge and before its next read.
`ifdef STUCK_WORD
  always @(negedge clk)
    `FAULT_ARRAY[`STUCK_WORD][`STUCK_BIT] = `STUCK_VALUE;
`endif

`ifdef ALIAS_WORDS
  int unsigned alias_words [2] = '{`ALIAS_WORDS};
  logic [31:0] alias_seen [2];

  always @(negedge clk) begin
    if (`FAULT_ARRAY[alias_words[0]] !== alias_seen[0])
      `FAULT_ARRAY[alias_words[1]] = `FAULT_ARRAY[alias_words[0]];
    else if (`FAULT_ARRAY[alias_words[1]] !== alias_seen[1])
      `FAULT_ARRAY[alias_words[0]] = `FAULT_ARRAY[alias_words[1]];
    alias_seen[0] = `FAULT_ARRAY[alias_words[0]];
    alias_seen[1] = `FAULT_ARRAY[alias_words[1]];
  end
`endif
`endif

  // ring master
  typedef struct {
    bit        write;
    bit [15:0] address;
    bit [31:0] data;
    int        element;
    int        background;
  } operation_t;

  operation_t operations[$];
  operation_t current;
  bit         active = 1'b0;
  bit         unsent = 1'b0;
  bit         halted = 1'b0;
  int         ring_edge = 0;
  int         taken_edge;
  int         retries;
  int         transactions = 0;
  int         busy_answers = 0;
  int         reset_answers = 0;
  int         length_min = 1 << 30;
  int         length_max = 0;
  longint     length_sum = 0;
  int         ring_errors = 0;
  logic [31:0] last_read;

  // miscompares by memory and word
  int         miscompares = 0;
  int         failed_reads [int];
  bit [31:0]  failed_bits [int];

  always @(posedge ring_clk)
    ring_edge++;

  function automatic string memory_name(int code);
    case (code)
      0: return "medium pedestal";
      1: return "low pedestal";
      2: return "medium variance";
      3: return "low variance";
      4: return "status";
      default: return "unused";
    endcase
  endfunction

  function automatic string element_name(int element);
    case (element)
      0: return "M0 any (w0)";
      1: return "M1 up (r0,w1)";
      2: return "M2 up (r1,w0)";
      3: return "M3 down (r0,w1)";
      4: return "M4 down (r1,w0)";
      5: return "M5 any (r0)";
      default: return "register access";
    endcase
  endfunction

  function automatic string background_name(int background);
    return background == 0 ? "checkerboard" : "solid";
  endfunction

  function automatic void ring_error(string text);
    ring_errors++;
    $error("memory_test: %s", text);
    halted = 1'b1;
  endfunction

  function automatic void check_read(operation_t operation, logic [31:0] value);
    int key;
    last_read = value;
    if (operation.element < 0 || value === operation.data)
      return;
    miscompares++;
    key = operation.address[14:0];
    if (!failed_reads.exists(key)) begin
      failed_reads[key] = 0;
      failed_bits[key] = 32'd0;
    end
    failed_reads[key]++;
    failed_bits[key] |= value ^ operation.data;
    if (miscompares <= MAX_REPORTED)
      $display("memory_test: miscompare partition %0d memory %0d (%0s) word 0x%03h, %0s, %0s background: read %08h, expected %08h",
               operation.address[14:13], operation.address[12:10], memory_name(operation.address[12:10]),
               operation.address[9:0], element_name(operation.element), background_name(operation.background),
               value, operation.data);
  endfunction

  function automatic void retry();
    unsent = 1'b1;
    retries++;
    if (retries > MAX_RETRIES)
      ring_error($sformatf("request %04h still refused after %0d retries", current.address, MAX_RETRIES));
  endfunction

  function automatic void answer(logic [55:0] flit);
    int length;
    if (!active || unsent || flit[53] != current.write || flit[47:32] != current.address) begin
      ring_error($sformatf("ring edge %0d: response %014h matches no request in flight", ring_edge, flit));
      return;
    end
    length = ring_edge - taken_edge;
    case (flit[52:51])
      STATUS_OK: begin
        if (current.element >= 0) begin
          transactions++;
          length_sum += length;
          if (length < length_min)
            length_min = length;
          if (length > length_max)
            length_max = length;
        end
        if (current.write) begin
          if (flit[31:0] !== current.data)
            ring_error($sformatf("write to %04h answered with data %08h, not %08h", current.address, flit[31:0], current.data));
        end else
          check_read(current, flit[31:0]);
        active = 1'b0;
      end
      STATUS_BUSY: begin
        if (current.element >= 0)
          busy_answers++;
        retry();
      end
      STATUS_CORE_RESET: begin
        reset_answers++;
        retry();
      end
      STATUS_ADDRESS:
        ring_error($sformatf("address error for %04h", current.address));
    endcase
  endfunction

  // The master consumes the responses of this node and sends every other
  // flit round again through ring_delay cycles that stand for the other
  // nodes. A request goes only into an empty cycle.
  int          ring_delay = 0;
  bit          line_valid [$];
  logic [55:0] line_flit [$];

  initial begin
    void'($value$plusargs("ring_delay=%d", ring_delay));
    repeat (ring_delay) begin
      line_valid.push_back(1'b0);
      line_flit.push_back(56'd0);
    end
  end

  always @(negedge ring_clk) begin
    bit          send;
    logic [55:0] flit;
    bit          forward;
    forward = 1'b0;

    if (rst_n === 1'b1 && ring_rst_n === 1'b1 && !halted) begin
      if ($isunknown(ring_out_valid))
        ring_error($sformatf("ring edge %0d: ring_out_valid unknown", ring_edge));
      else if (ring_out_valid && $isunknown(ring_out_data[55:32]))
        ring_error($sformatf("ring edge %0d: ring_out_data %014h has unknown bits", ring_edge, ring_out_data));
      else if (ring_out_valid && ring_out_data[50:48] == NODE && ring_out_data[55:54] == KIND_RESPONSE)
        answer(ring_out_data);
      else if (ring_out_valid && ring_out_data[50:48] == NODE && ring_out_data[55:54] != KIND_SLOT)
        ring_error($sformatf("ring edge %0d: flit %014h of this node left the node", ring_edge, ring_out_data));
      else
        forward = ring_out_valid;
    end

    line_valid.push_back(forward);
    line_flit.push_back(ring_out_data);
    send = line_valid.pop_front();
    flit = line_flit.pop_front();

    if (rst_n === 1'b1 && ring_rst_n === 1'b1 && !halted) begin
      if (!active && operations.size() > 0) begin
        current = operations.pop_front();
        active = 1'b1;
        unsent = 1'b1;
        retries = 0;
      end

      if (active && unsent && !send) begin
        send = 1'b1;
        flit = {KIND_REQUEST, current.write, STATUS_OK, NODE, current.address, current.write ? current.data : 32'd0};
        unsent = 1'b0;
        taken_edge = ring_edge + 1;
      end

      if (active && !unsent && ring_edge - taken_edge > TIMEOUT_CYCLES)
        ring_error($sformatf("request %04h has no response %0d ring cycles after it was taken", current.address, TIMEOUT_CYCLES));
    end

    ring_in_valid <= send;
    ring_in_data <= send ? flit : 56'd0;
  end

  task automatic drain();
    while ((active || operations.size() > 0) && !halted)
      @(posedge ring_clk);
  endtask

  task automatic register_read(bit [15:0] address, output logic [31:0] value);
    operations.push_back('{write: 1'b0, address: address, data: 32'd0, element: -1, background: 0});
    drain();
    value = last_read;
  endtask

  // March C-: {any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}
  function automatic bit [31:0] pattern(int background, int word, bit inverse);
    bit [31:0] value;
    if (background == 0)
      value = word[0] ? 32'haaaaaaaa : 32'h55555555;
    else
      value = 32'h00000000;
    return inverse ? ~value : value;
  endfunction

  function automatic bit [15:0] memory_address(int partition, int code, int word);
    return {1'b1, 2'(partition), 3'(code), 10'(word)};
  endfunction

  function automatic void queue_access(bit write, int partition, int code, int word, bit [31:0] data,
                                       int element, int background);
    operations.push_back('{write: write, address: memory_address(partition, code, word), data: data,
                           element: element, background: background});
  endfunction

  task automatic march(int partition, int code, int words, int background);
    int word;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < words; step++) begin
        word = (element == 3 || element == 4) ? words - 1 - step : step;
        case (element)
          0: queue_access(1, partition, code, word, pattern(background, word, 0), element, background);
          5: queue_access(0, partition, code, word, pattern(background, word, 0), element, background);
          default: begin
            queue_access(0, partition, code, word, pattern(background, word, element == 2 || element == 4), element, background);
            queue_access(1, partition, code, word, pattern(background, word, element == 1 || element == 3), element, background);
          end
        endcase
      end
      drain();
      if (halted)
        return;
    end
  endtask

  // run
  string   selection;
  int      words = WORDS;
  int      selected [$];
  int      started_edge;
  int      memory_edges;
  int      memory_transactions;
  int      memory_miscompares;
  int      total_edges = 0;
  int      failed_memories = 0;
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("memories=%s", selection))
      selection = "kinds";
    void'($value$plusargs("words=%d", words));
    if (words < 2 || words > WORDS)
      $fatal(1, "memory_test: +words=%0d is outside 2 to %0d", words, WORDS);

    // memory list, as partition * 8 + code
    if (selection == "kinds") begin
      for (int code = 0; code < 5; code++)
        selected.push_back((code % 4) * 8 + code);
    end else if (selection == "all") begin
      for (int partition = 0; partition < 4; partition++)
        for (int code = 0; code < 5; code++)
          selected.push_back(partition * 8 + code);
    end else begin
      int partition;
      int code;
      if ($sscanf(selection, "%d.%d", partition, code) != 2 || partition < 0 || partition > 3 || code < 0 || code > 4)
        $fatal(1, "memory_test: +memories=%0s is not kinds, all or PARTITION.CODE", selection);
      selected.push_back(partition * 8 + code);
    end

    // both resets for 300 ns
    #300;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10)
      @(posedge ring_clk);

    register_read(16'h0000, value);
    if (value !== 32'h47534401)
      ring_error($sformatf("IDENT reads %08h", value));
    register_read(16'h0005, value);
    if (value !== 32'h00000001)
      ring_error($sformatf("STATUS reads %08h, the sequencer is not idle", value));

    foreach (selected[index]) begin
      int partition;
      int code;
      if (halted)
        break;
      partition = selected[index] / 8;
      code = selected[index] % 8;
      started_edge = ring_edge;
      memory_transactions = transactions;
      memory_miscompares = miscompares;
      for (int background = 0; background < 2; background++)
        march(partition, code, words, background);
      memory_edges = ring_edge - started_edge;
      total_edges += memory_edges;
      if (miscompares > memory_miscompares)
        failed_memories++;
      $display("memory_test: partition %0d memory %0d (%0s): %0d words, %0d transactions, %0d ring cycles (%0.3f ms at 20 MHz), %0d miscompares",
               partition, code, memory_name(code), words, transactions - memory_transactions, memory_edges,
               memory_edges * RING_PERIOD * 1.0e-6, miscompares - memory_miscompares);
    end

    $display("memory_test: memory transaction length %0d to %0d ring cycles, mean %0.2f, from the edge that takes the request to the edge that sends its response",
             length_min, length_max, transactions > 0 ? real'(length_sum) / transactions : 0.0);
    $display("memory_test: %0d memory transactions, %0d busy answers, %0d core-in-reset answers, %0d ring cycles in all (%0.3f ms at 20 MHz), %0.2f ring cycles a transaction",
             transactions, busy_answers, reset_answers, total_edges, total_edges * RING_PERIOD * 1.0e-6,
             transactions > 0 ? real'(total_edges) / transactions : 0.0);
    foreach (failed_reads[key])
      $display("memory_test: failed word partition %0d memory %0d (%0s) word 0x%03h, %0d reads, bits %08h",
               key >> 13, (key >> 10) % 8, memory_name((key >> 10) % 8), key % 1024, failed_reads[key], failed_bits[key]);

    if (halted || miscompares > 0) begin
      $error("memory_test: FAIL, %0d miscompares in %0d of %0d memories, %0d ring errors",
             miscompares, failed_memories, selected.size(), ring_errors);
    end else
      $display("memory_test: PASS, %0d memories of %0d words, March C- on two backgrounds", selected.size(), words);
    $finish;
  end

endmodule
