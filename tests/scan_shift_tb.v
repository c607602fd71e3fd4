`timescale 1ns/1ps

module tb;

`include "chains.vh"

    localparam PERIOD = 40;

    reg clk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    reg [PATTERN_BITS-1:0] pattern [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_edge [0:CHAINS-1];
    reg [CHAINS-1:0] first_seen;
    reg [CHAINS-1:0] first_expected;
    reg expected;
    integer seed = 1;
    integer chain;
    integer step;
    integer length;
    integer failed;

    // the functional inputs stay low and both resets stay released
`ifdef PARTITION
    gsd_partition dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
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
        .mem_rdata      (),
        .mem_done       (),
        .bad_set        (),
        .bad_cell       (),
        .out_valid      (),
        .out_first      (),
        .out_header     (),
        .out_data       ()
    );
`else
    // chain 9 belongs to ring_clk, which shifts with clk
    gsd_top dut (
        .clk            (clk),
        .ring_clk       (clk),
        .rst_n          (1'b1),
        .ring_rst_n     (1'b1),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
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
        .out0_valid     (),
        .out1_valid     (),
        .out2_valid     (),
        .out3_valid     (),
        .out0_first     (),
        .out1_first     (),
        .out2_first     (),
        .out3_first     (),
        .out0_data      (),
        .out1_data      (),
        .out2_data      (),
        .out3_data      (),
        .out_hdr_valid  (),
        .out_hdr_data   (),
        .ring_in_valid  (1'b0),
        .ring_in_data   (56'd0),
        .ring_out_valid (),
        .ring_out_data  ()
    );
`endif

    // Every flop starts at X, so a scan output must stay X until exactly the
    // chain length of edges has passed, and then repeat the pattern.
    task check(input integer chain, input integer step);
        begin
            length = chain_length(chain);
            if (step < length)
                expected = 1'bx;
            else
                expected = pattern[chain][step - length] ^ chain_inverted(chain);
            if (step < 2 * length + 64 && scan_out[chain] !== expected) begin
                if (mismatches[chain] == 0) begin
                    first_edge[chain] = step;
                    first_seen[chain] = scan_out[chain];
                    first_expected[chain] = expected;
                end
                mismatches[chain] = mismatches[chain] + 1;
            end
        end
    endtask

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            mismatches[chain] = 0;
            first_edge[chain] = 0;
            for (step = 0; step < PATTERN_BITS; step = step + 1)
                pattern[chain][step] = $random(seed);
        end

        // compare after each edge, then present the next bit
        #(PERIOD);
        for (step = 0; step < PATTERN_BITS; step = step + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                check(chain, step);
                scan_in[chain] = pattern[chain][step];
            end
            #(PERIOD / 2) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] == 0) begin
                $display("scan shift: chain %0d, %0d flops, passed", chain, chain_length(chain));
            end else begin
                failed = failed + 1;
                $display("scan shift: chain %0d, %0d flops, %0d mismatches from edge %0d (%b where %b was due)",
                    chain, chain_length(chain), mismatches[chain], first_edge[chain], first_seen[chain],
                    first_expected[chain]);
            end
        end
        $display("scan shift: %0d chains, %0d passed, %0d failed", CHAINS, CHAINS - failed, failed);
        if (failed > 0)
            $error("scan shift: %0d chains failed", failed);
        $finish;
    end

endmodule
