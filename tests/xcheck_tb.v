`timescale 1ns/1ps

module tb;

    localparam RESET_NS = 200;
    localparam IDLE_NS = 400;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    reg checking = 1'b0;
    integer samples = 0;
    integer unknown = 0;

    always #5 clk = ~clk;
    always #25 ring_clk = ~ring_clk;

    task expect_known(input [8*16-1:0] name, input value);
        begin
            samples = samples + 1;
            if (value !== 1'b0 && value !== 1'b1) begin
                unknown = unknown + 1;
                if (unknown <= 20)
                    $display("xcheck: %0s is %b at %t", name, value, $realtime);
            end
        end
    endtask

    // Data outputs (out_data, out_header, mem_rdata, bad_cell, out_hdr_data,
    // ring_out_data) may stay X after reset and are not checked, because they
    // only count while their valid is high.
`ifdef PARTITION
    wire [7:0]  scan_out;
    wire [31:0] mem_rdata;
    wire        mem_done;
    wire [1:0]  bad_set;
    wire [3:0]  bad_cell;
    wire        out_valid;
    wire        out_first;
    wire [15:0] out_header;
    wire [67:0] out_data;

    gsd_partition dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out),
        .in_valid       (1'b0),
        .in_data        (32'd0),
        .up_stage       (4'd0),
        .st_beat        (6'd0),
        .st_cell        (4'd0),
        .st_first       (1'b0),
        .st_row0        (1'b0),
        .st_kind        (2'd0),
        .st_w           (3'd0),
        .st_h           (3'd0),
        .st_load        (1'b0),
        .st_settled     (1'b0),
        .st_count_limit (7'd0),
        .st_var_limit   (16'd0),
        .st_header      (16'd0),
        .mem_valid      (1'b0),
        .mem_write      (1'b0),
        .mem_select     (3'd0),
        .mem_address    (10'd0),
        .mem_wdata      (32'd0),
        .mem_rdata      (mem_rdata),
        .mem_done       (mem_done),
        .bad_set        (bad_set),
        .bad_cell       (bad_cell),
        .out_valid      (out_valid),
        .out_first      (out_first),
        .out_header     (out_header),
        .out_data       (out_data)
    );

    always @(negedge clk) begin
        if (checking) begin
            expect_known("out_valid", out_valid);
            expect_known("out_first", out_first);
            expect_known("mem_done", mem_done);
            expect_known("bad_set[0]", bad_set[0]);
            expect_known("bad_set[1]", bad_set[1]);
        end
    end
`else
    wire [9:0]  scan_out;
    wire        out0_valid, out1_valid, out2_valid, out3_valid;
    wire        out0_first, out1_first, out2_first, out3_first;
    wire [67:0] out0_data, out1_data, out2_data, out3_data;
    wire        out_hdr_valid;
    wire [15:0] out_hdr_data;
    wire        ring_out_valid;
    wire [55:0] ring_out_data;

    gsd_top dut (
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
        .out0_valid     (out0_valid),
        .out1_valid     (out1_valid),
        .out2_valid     (out2_valid),
        .out3_valid     (out3_valid),
        .out0_first     (out0_first),
        .out1_first     (out1_first),
        .out2_first     (out2_first),
        .out3_first     (out3_first),
        .out0_data      (out0_data),
        .out1_data      (out1_data),
        .out2_data      (out2_data),
        .out3_data      (out3_data),
        .out_hdr_valid  (out_hdr_valid),
        .out_hdr_data   (out_hdr_data),
        .ring_in_valid  (1'b0),
        .ring_in_data   (56'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    always @(negedge clk) begin
        if (checking) begin
            expect_known("out0_valid", out0_valid);
            expect_known("out1_valid", out1_valid);
            expect_known("out2_valid", out2_valid);
            expect_known("out3_valid", out3_valid);
            expect_known("out0_first", out0_first);
            expect_known("out1_first", out1_first);
            expect_known("out2_first", out2_first);
            expect_known("out3_first", out3_first);
            expect_known("out_hdr_valid", out_hdr_valid);
            expect_known("scan_out[0]", scan_out[0]);
            expect_known("scan_out[1]", scan_out[1]);
            expect_known("scan_out[2]", scan_out[2]);
            expect_known("scan_out[3]", scan_out[3]);
            expect_known("scan_out[4]", scan_out[4]);
            expect_known("scan_out[5]", scan_out[5]);
            expect_known("scan_out[6]", scan_out[6]);
            expect_known("scan_out[7]", scan_out[7]);
            expect_known("scan_out[8]", scan_out[8]);
        end
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            expect_known("ring_out_valid", ring_out_valid);
            expect_known("scan_out[9]", scan_out[9]);
        end
    end
`endif

    initial begin
        $timeformat(-9, 0, " ns", 0);
        #(RESET_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #1 checking = 1'b1;
        #(IDLE_NS);
        checking = 1'b0;
        if (samples == 0)
            $error("xcheck: no output was sampled");
        else if (unknown > 0)
            $error("xcheck: %0d of %0d samples unknown", unknown, samples);
        else
            $display("xcheck: %0d samples, all known", samples);
        $finish;
    end

endmodule
