--- a/rtl/gsd_lane.v
+++ b/rtl/gsd_lane.v
@@ -89,8 +89,12 @@
     wire mismatch = (stage != forced) | left_differs | upper_differs | (|history_differs);
 
     // count and history
+    // a pixel that reports stage code 10 in a dark frame has a broken comparator, so its
+    // count goes to its saturation value and the count rule flags it in this write-back
+    wire       broken = dark & (stage == 2'b10);
     wire [6:0] count = status[14:8];
-    wire [6:0] count_next = (mismatch & ~&count) ? count + 7'd1 : count;
+    wire [6:0] count_step = (mismatch & ~&count) ? count + 7'd1 : count;
+    wire [6:0] count_next = broken ? 7'd127 : count_step;
     wire [7:0] history_next = {status[5:0], stage};
 
     // difference to the forced stage's pedestal
--- a/rtl/gsd_ring_bridge.v
+++ b/rtl/gsd_ring_bridge.v
@@ -15,7 +15,7 @@
     input  wire         frame_open,
     input  wire         held_valid,
     input  wire [127:0] frame_counts,
-    input  wire [6:0]   error,
+    input  wire [7:0]   error,
     output reg  [2:0]   k,
     output reg  [6:0]   count_limit,
     output reg  [15:0]  var_limit_medium,
@@ -98,7 +98,7 @@
     wire register_write = deciding & copy_write & ~memory & hit_register;
 
     // register read
-    reg [6:0] errors;
+    reg [7:0] errors;
 
     wire [3:0] index = copy_address[3:0];
     wire [5:0] status = {held_valid, frame_open, burst_kind, burst_active, idle};
@@ -120,7 +120,7 @@
         if (hit_status)
             read_value[5:0] = status;
         if (hit_errors)
-            read_value[6:0] = errors;
+            read_value[7:0] = errors;
         if (hit_bad)
             read_value[15:0] = bad_counts[16 * index +: 16];
         if (hit_frame)
@@ -240,11 +240,11 @@
             var_limit_low <= copy_data[15:0];
 
     // sticky errors; a bit set in the cycle of its clearing write stays set
-    wire [6:0] clear = (register_write & hit_errors) ? copy_data[6:0] : 7'd0;
+    wire [7:0] clear = (register_write & hit_errors) ? copy_data[7:0] : 8'd0;
 
     always @(posedge clk or negedge rst_n)
         if (!rst_n)
-            errors <= 7'd0;
+            errors <= 8'd0;
         else
             errors <= (errors & ~clear) | error;
 
--- a/rtl/gsd_top.v
+++ b/rtl/gsd_top.v
@@ -353,6 +353,18 @@
     wire [31:0] response_data;
     wire        align_error;
 
+    // a taken beat with stage code 10 in any of its eight samples
+    wire [7:0] code_ten;
+
+    genvar sample;
+    generate
+        for (sample = 0; sample < 8; sample = sample + 1) begin : g_code_ten
+            assign code_ten[sample] = beat_data[16 * sample + 15] & ~beat_data[16 * sample + 14];
+        end
+    endgenerate
+
+    wire broken_pixel = accept & (|code_ten);
+
     gsd_ring_node #(
         .NODE (NODE)
     ) u_ring_node (
@@ -390,7 +402,7 @@
         .frame_open       (frame_open),
         .held_valid       (held_valid),
         .frame_counts     (frame_counts),
-        .error            ({align_error, valid_error, sequence_error}),
+        .error            ({broken_pixel, align_error, valid_error, sequence_error}),
         .k                (k),
         .count_limit      (count_limit),
         .var_limit_medium (var_limit_medium),
diff --git a/tb/gsd_model.sv b/tb/gsd_model.sv
index 432886b..a793943 100644
--- a/tb/gsd_model.sv
+++ b/tb/gsd_model.sv
@@ -257,7 +257,7 @@ package gsd_model_pkg;
         REG_CONTROL: return 32'h7;
         REG_COUNT_LIMIT: return 32'h7f;
         REG_VAR_MEDIUM, REG_VAR_LOW: return 32'hffff;
-        REG_ERRORS: return 32'h7f;
+        REG_ERRORS: return 32'hff;
         default: return (address >= REG_BAD_COUNT && address < REG_FRAME_COUNT) ? 32'hffff : 32'hffffffff;
       endcase
     endfunction
@@ -483,6 +483,8 @@ package gsd_model_pkg;
           b.var_limit = frame_var_limit;
           b.header = frame_header;
           beats.push_back(b);
+          if (carries_invalid(data))
+            errors |= 1 << 7;
           expect_valid[cycle + 7] = '{frame_beats == 0, frame_header, 1'b0};
           previous_beat = data;
           above_line.push_back(data[127:96]);
@@ -596,6 +598,13 @@ package gsd_model_pkg;
       return sample[15:14];
     endfunction
 
+    function bit carries_invalid(bit [127:0] data);
+      for (int i = 0; i < 8; i++)
+        if (stage_of(data[16 * i +: 16]) == 2'b10)
+          return 1;
+      return 0;
+    endfunction
+
     function void run_datapath(int cycle);
       beat_t b;
       while (beats.size() > 0) begin
@@ -732,6 +741,10 @@ package gsd_model_pkg;
               count = count < 127 ? count + 1 : 127;
               mismatches++;
             end
+
+            // the invalid code saturates the count, so the count rule flags it at any limit
+            if (s == 2'b10)
+              count = 127;
             flag = status[15] || count >= b.count_limit;
             if ((b.kind == 2'b10 || b.kind == 2'b11) && s == forced) begin
               int p_old;
diff --git a/tb/gsd_tb.sv b/tb/gsd_tb.sv
index 1868c3f..abba71b 100644
--- a/tb/gsd_tb.sv
+++ b/tb/gsd_tb.sv
@@ -222,6 +222,7 @@ module gsd_tb;
   request_t  pending;
   bit        pending_valid = 0;
   int        pending_low;
+  int        answered_low;
   int        core_mode;
   int        ring_mode;
   int        core_low_edges = 0;
@@ -365,6 +366,7 @@ module gsd_tb;
           if (arrived_request.id != pending.id)
             answers_in_copy++;
           if (pending_valid) begin
+            answered_low = pending_low;
             model.access_end(pending.flit[53], pending.flit[47:32], pending.flit[31:0], pending_low, edge_cycle,
                              out_flit[52:51], out_flit[31:0], data_unknown, cycle);
             if (out_flit[52:51] == ST_BUSY)
@@ -659,7 +661,7 @@ module gsd_tb;
   endtask
 
   task automatic clear_errors();
-    reg_write(REG_ERRORS, 32'h7f);
+    reg_write(REG_ERRORS, 32'hff);
   endtask
 
   task automatic expect_reg(int address, bit [31:0] wanted, string what);
@@ -1595,6 +1597,333 @@ module gsd_tb;
     check_cell(12, 100, 5'b10011);
   endtask
 
+  // code 10: the count saturates in dark frames, and every beat taken into a frame sets error bit 7
+
+  function automatic bit [9:0] pixel_word(int storage, int row, int column);
+    return {4'(storage), 6'(16 * (row / 4) + column / 2)};
+  endfunction
+
+  task automatic read_pixel(int storage, int memory, int row, int column, output bit [15:0] value);
+    bit [31:0] data;
+    mem_read(row % 4, memory, pixel_word(storage, row, column), data);
+    value = data[16 * (column % 2) +: 16];
+  endtask
+
+  task automatic write_status(int storage, int row, int column, bit [15:0] status);
+    bit [31:0] data;
+    bit [9:0] word;
+    word = pixel_word(storage, row, column);
+    data = model.mem[row % 4][4][word];
+    data[16 * (column % 2) +: 16] = status;
+    mem_write(row % 4, 4, word, data);
+  endtask
+
+  // Pixel words are reported as one line for each group, because the checker prints only its first 40 errors.
+  int    pixel_words;
+  int    pixel_misses;
+  string pixel_first_miss;
+
+  task automatic expect_pixel(int storage, int memory, int row, int column, bit [15:0] wanted);
+    bit [15:0] value;
+    read_pixel(storage, memory, row, column, value);
+    pixel_words++;
+    if (value !== wanted) begin
+      if (pixel_misses == 0)
+        pixel_first_miss = $sformatf("memory %0d row %0d column %0d reads %04h, expected %04h", memory, row, column,
+                                     value, wanted);
+      pixel_misses++;
+    end
+  endtask
+
+  function automatic void judge_pixels(string what);
+    if (pixel_misses > 0)
+      check.fail($sformatf("%s: %0d of %0d words differ, first %s", what, pixel_misses, pixel_words, pixel_first_miss));
+    pixel_words = 0;
+    pixel_misses = 0;
+  endfunction
+
+  task automatic post_at(real start, bit write, bit [15:0] address, bit [31:0] data, output int id);
+    while ($realtime < start)
+      @(posedge ring_clk);
+    id = ring_post(write, address, data, 0, 0);
+  endtask
+
+  function automatic string kind_name(int kind);
+    case (kind)
+      0: return "data";
+      1: return "dark high";
+      2: return "dark medium";
+      default: return "dark low";
+    endcase
+  endfunction
+
+  task automatic test_code10_pixels();
+    int tag;
+    int rows [9];
+    int columns [9];
+    int limits [4];
+    bit [15:0] kept [9][2];
+    bit [15:0] wanted;
+    bit [1:0] forced;
+    bit [7:0] history;
+    string what;
+    int storage;
+    int pedestal;
+    int frames;
+    tag = 0;
+    pixel_words = 0;
+    pixel_misses = 0;
+    set_ring_delay(2);
+
+    // pixels in every stream and lane, in row 0 and in column 0, and one more that is flagged before the frames
+    rows = '{0, 0, 5, 6, 7, 9, 14, 15, 10};
+    columns = '{0, 7, 0, 13, 20, 31, 2, 25, 16};
+    limits = '{16, 127, 16, 100};
+
+    for (int kind = 0; kind < 4; kind++) begin
+      storage = kind + 1;
+      forced = kind < 2 ? 2'b00 : kind == 2 ? 2'b01 : 2'b11;
+      pedestal = kind == 3 ? 1 : 0;
+      init_cell(storage, 1, kind < 2 ? 5'b10000 : kind == 2 ? 5'b10101 : 5'b11010);
+      write_status(storage, rows[8], columns[8], 16'h8500);
+      reg_write(REG_COUNT_LIMIT, limits[kind]);
+      reg_write(REG_BAD_COUNT + storage, 0);
+      reg_write(REG_ERRORS, 32'hff);
+      foreach (rows[i])
+        for (int m = 0; m < 2; m++)
+          kept[i][m] = half(rows[i] % 4, pedestal + 2 * m, pixel_word(storage, rows[i], columns[i]), columns[i] % 2);
+      set_scene(forced, 500, 9000, 2.0);
+      foreach (rows[i])
+        pixel_stage[rows[i]][columns[i]] = 2'b10;
+
+      // a burst of one frame (n = 0), then a burst of two in which the pixels are already flagged
+      frames = 0;
+      for (int burst = 0; burst < 2; burst++) begin
+        for (int f = 0; f <= burst; f++)
+          queue_frame(make_header(storage, kind, f == 0, f == burst, tag++), 1, f > 0);
+        wait_stimulus(14);
+        frames += burst + 1;
+        what = $sformatf("code10_pixels: %s burst, count limit %0d, after frame %0d", kind_name(kind), limits[kind],
+                         frames);
+
+        foreach (rows[i]) begin
+          if (kind == 0)
+            wanted = i == 8 ? 16'h8500 : 16'h0000;
+          else
+            wanted = burst == 0 ? 16'hff02 : 16'hff2a;
+          expect_pixel(storage, 4, rows[i], columns[i], wanted);
+        end
+
+        // the pixel right of column 0 counts its left neighbor as usual
+        history = burst == 0 ? {6'b0, forced} : {2'b0, forced, forced, forced};
+        expect_pixel(storage, 4, 0, 1, kind == 0 ? 16'h0000 : {1'b0, 7'(frames), history});
+        judge_pixels({what, ", status"});
+
+        if (kind >= 2) begin
+          foreach (rows[i])
+            for (int m = 0; m < 2; m++)
+              expect_pixel(storage, pedestal + 2 * m, rows[i], columns[i], kept[i][m]);
+          judge_pixels({what, ", pedestal and variance"});
+        end
+
+        expect_reg(REG_BAD_COUNT + storage, kind == 0 ? 0 : 8, what);
+        expect_reg(REG_ERRORS, 32'h80, what);
+        reg_write(REG_ERRORS, 32'h80);
+      end
+    end
+
+    // bad_set of a code 10 flag against a count write, and of a count-rule flag for reference
+    init_cell(6, 1, 5'b10001);
+    count_sweep(0, tag);
+    count_sweep(1, tag);
+    reg_write(REG_COUNT_LIMIT, 16);
+  endtask
+
+  // A write of BAD_COUNT(6) is swept over the edge at which a flag of pixel row 0 column 0 reaches the count. The
+  // increment of the write's decision edge is lost, and only later ones add to the written value.
+  task automatic count_sweep(bit invalid, inout int tag);
+    bit [31:0] data;
+    bit [31:0] wanted;
+    int status;
+    int id;
+    int since;
+    int count_cycle;
+    int increment;
+    int decide;
+    int runs [3];
+    real start;
+    runs = '{0, 0, 0};
+    reg_write(REG_COUNT_LIMIT, invalid ? 16 : 1);
+    set_scene(2'b00, 500, 9000, 2.0);
+    pixel_stage[0][0] = invalid ? 2'b10 : 2'b01;
+
+    for (int offset = -13; offset <= 1; offset++) begin
+      mem_write(0, 4, {4'd6, 6'd0}, 0);
+      mem_write(1, 4, {4'd6, 6'd0}, 0);
+      @(posedge ring_clk);
+      since = cycle;
+      start = $realtime + 2.0 * RING_PERIOD;
+      fork
+        post_at(start, 1, REG_BAD_COUNT + 6, 100, id);
+        begin
+          while ($realtime + period_ns < start + offset * period_ns)
+            @(posedge clk);
+          queue_frame(make_header(6, 1, 1, 1, tag++), 1, 0);
+        end
+      join
+      ring_wait(id, status, data);
+      decide = answered_low + DECIDE_DELAY;
+      wait_stimulus(14);
+
+      count_cycle = -1;
+      increment = 0;
+      foreach (model.hw_events[i])
+        if (model.hw_events[i].index == REG_BAD_COUNT + 6 && model.hw_events[i].cycle >= since) begin
+          count_cycle = model.hw_events[i].cycle;
+          increment = model.hw_events[i].bits;
+        end
+      if (count_cycle < 0)
+        check.fail($sformatf("testbench: no flag counted at offset %0d", offset));
+      wanted = count_cycle > decide ? 100 + increment : 100;
+      reg_read(REG_BAD_COUNT + 6, data);
+      if (data !== wanted)
+        check.fail($sformatf("code10_pixels: %s flag counted in cycle %0d, count write decided in cycle %0d: reads %0d, expected %0d",
+                             invalid ? "code 10" : "count-rule", count_cycle, decide, data, wanted));
+      runs[count_cycle < decide ? 0 : count_cycle == decide ? 1 : 2]++;
+    end
+    $display("%s flag against a count write: %0d runs counted before, %0d in the decision cycle, %0d after",
+             invalid ? "code 10" : "count-rule", runs[0], runs[1], runs[2]);
+    if (runs[0] == 0 || runs[1] == 0 || runs[2] == 0)
+      check.fail("code10_pixels: the count sweep missed a side of the decision edge");
+  endtask
+
+  // A clearing write is swept over the edge at which an error is set. The beat taken at the edge before the write's
+  // decision edge sets its error at the decision edge, so that error must survive the write.
+  task automatic clear_sweep(bit [31:0] error_bit, inout int tag);
+    bit [31:0] data;
+    bit [31:0] wanted;
+    int status;
+    int id;
+    int since;
+    int set_cycle;
+    int decide;
+    int runs [3];
+    real start;
+    real target;
+    runs = '{0, 0, 0};
+    set_scene(2'b00, 500, 9000, 2.0);
+    if (error_bit == 32'h80)
+      pixel_stage[0][0] = 2'b10;
+
+    for (int offset = -4; offset <= 10; offset++) begin
+      reg_write(REG_ERRORS, 32'hff);
+      @(posedge ring_clk);
+      since = cycle;
+      start = $realtime + 2.0 * RING_PERIOD;
+      target = start + RING_PERIOD + offset * period_ns;
+      fork
+        post_at(start, 1, REG_ERRORS, 32'hff, id);
+        begin
+          while ($realtime + period_ns < target)
+            @(posedge clk);
+          if (error_bit == 32'h80)
+            queue_frame(make_header(5, 0, 1, 1, tag++), 1, 0);
+          else
+            queue_beats(0, 1);
+        end
+      join
+      ring_wait(id, status, data);
+      decide = answered_low + DECIDE_DELAY;
+      wait_stimulus(14);
+
+      set_cycle = -1;
+      foreach (model.hw_events[i])
+        if (model.hw_events[i].index == REG_ERRORS && (model.hw_events[i].bits & error_bit) != 0 &&
+            model.hw_events[i].cycle >= since)
+          set_cycle = model.hw_events[i].cycle;
+      if (set_cycle < 0)
+        check.fail($sformatf("testbench: no beat set error %08h at offset %0d", error_bit, offset));
+      wanted = set_cycle >= decide - 1 ? error_bit : 32'h0;
+      reg_read(REG_ERRORS, data);
+      if (data !== wanted)
+        check.fail($sformatf("code10_errors: error %08h set by the beat of cycle %0d, cleared by a write decided in cycle %0d: reads %08h, expected %08h",
+                             error_bit, set_cycle, decide, data, wanted));
+      runs[set_cycle < decide - 1 ? 0 : set_cycle == decide - 1 ? 1 : 2]++;
+    end
+    $display("error %08h against a clearing write: %0d runs set before, %0d in the decision cycle, %0d after",
+             error_bit, runs[0], runs[1], runs[2]);
+    if (runs[0] == 0 || runs[1] == 0 || runs[2] == 0)
+      check.fail($sformatf("code10_errors: the sweep of error %08h missed a side of the decision edge", error_bit));
+  endtask
+
+  task automatic test_code10_errors();
+    int tag;
+    int kind;
+    int row;
+    int column;
+    bit [1:0] forced;
+    tag = 0;
+    set_ring_delay(2);
+    init_cell(5, 1);
+    clear_errors();
+
+    set_scene(2'b00, 500, 9000, 2.0);
+    queue_frame(make_header(5, 1, 1, 1, tag++), 1, 0);
+    wait_stimulus(14);
+    expect_reg(REG_ERRORS, 32'h00, "code10_errors: frame without code 10");
+
+    // one sample of code 10 in each stream and lane, in frames of each kind
+    for (int position = 0; position < 8; position++) begin
+      kind = position % 4;
+      forced = kind < 2 ? 2'b00 : kind == 2 ? 2'b01 : 2'b11;
+      set_scene(forced, 500, 9000, 2.0);
+      row = 4 * random.range(0, 3) + position / 2;
+      column = 2 * random.range(0, 15) + position % 2;
+      pixel_stage[row][column] = 2'b10;
+      queue_frame(make_header(5, kind, 1, 1, tag++), 1, 0);
+      wait_stimulus(14);
+      expect_reg(REG_ERRORS, 32'h80, $sformatf("code10_errors: stream %0d sample %0d, %s burst, row %0d column %0d",
+                                               position / 2, position % 2, kind_name(kind), row, column));
+      reg_write(REG_ERRORS, 32'h80);
+      expect_reg(REG_ERRORS, 32'h00, "code10_errors: bit 7 cleared by writing 1");
+    end
+
+    // dropped beats set bit 2 alone, and writes of bits 0 to 6 keep bit 7
+    set_stage(2'b10);
+    queue_beats(0, 3);
+    wait_stimulus(14);
+    expect_reg(REG_ERRORS, 32'h04, "code10_errors: beats of code 10 with no open frame");
+    queue_frame(make_header(5, 0, 1, 1, tag++), 1, 0);
+    wait_stimulus(14);
+    expect_reg(REG_ERRORS, 32'h84, "code10_errors: dropped beats, then a frame of code 10");
+    reg_write(REG_ERRORS, 32'h7f);
+    expect_reg(REG_ERRORS, 32'h80, "code10_errors: bits 0 to 6 cleared");
+    reg_write(REG_ERRORS, 32'h80);
+    expect_reg(REG_ERRORS, 32'h00, "code10_errors: bit 7 cleared");
+
+    // a data frame outside a burst
+    set_scene(2'b00, 500, 9000, 2.0);
+    pixel_stage[13][30] = 2'b10;
+    queue_frame(make_header(5, 0, 0, 0, tag++), 1, 0);
+    wait_stimulus(14);
+    expect_reg(REG_ERRORS, 32'h88, "code10_errors: data frame outside a burst");
+    clear_errors();
+
+    // set and clear in one cycle, for bit 2 and bit 7
+    clear_sweep(32'h04, tag);
+    clear_sweep(32'h80, tag);
+
+    // a core reset clears bit 7
+    set_scene(2'b00, 500, 9000, 2.0);
+    pixel_stage[0][0] = 2'b10;
+    queue_frame(make_header(5, 0, 1, 1, tag++), 1, 0);
+    wait_stimulus(14);
+    expect_reg(REG_ERRORS, 32'h80, "code10_errors: before a core reset");
+    core_reset_pulse(RESET_LENGTH);
+    settle_after_reset();
+    expect_reg(REG_ERRORS, 32'h00, "code10_errors: after a core reset");
+  endtask
+
   // watchdog
 
   always @(negedge ring_clk)
@@ -1698,6 +2027,8 @@ module gsd_tb;
       "resets": test_resets();
       "reset_ring": test_reset_ring();
       "outside": test_outside();
+      "code10_pixels": test_code10_pixels();
+      "code10_errors": test_code10_errors();
       default: check.fail($sformatf("unknown test %s", test_name));
     endcase
 
