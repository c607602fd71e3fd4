`timescale 1ns/1ps

module tb;

`include "pattern_setup.vh"

    localparam REPORT_LIMIT = 2000;

    reg [LONGEST-1:0] load_bits [0:PATTERNS*CHAINS-1];
    reg [LONGEST-1:0] unload_bits [0:PATTERNS*CHAINS-1];
    reg [LONGEST-1:0] unload_care [0:PATTERNS*CHAINS-1];
    reg [INPUT_BITS-1:0] force_bits [0:PATTERNS-1];
    reg [OUTPUT_BITS-1:0] expect_bits [0:PATTERNS-1];
    reg [OUTPUT_BITS-1:0] expect_care [0:PATTERNS-1];
    reg [1:0] capture_clocks [0:PATTERNS-1];
    reg [31:0] numbers [0:PATTERNS-1];

    reg [CHAINS-1:0] shift_bits;
    reg [LONGEST-1:0] seen_bits [0:CHAINS-1];
    integer dump = 0;
    integer chain_mismatches [0:CHAINS-1];
    integer pattern;
    integer step;
    integer chain;
    integer position;
    integer word;
    integer compared = 0;
    integer mismatches = 0;
    integer output_mismatches = 0;
    integer reported = 0;
    event captured;

    // pulses are half a period wide, on shift and capture edges alike
    always @(posedge clk) #(PERIOD / 2) clk = 1'b0;
    always @(posedge ring_clk) #(PERIOD / 2) ring_clk = 1'b0;

    always @(captured) begin
        #(PERIOD / 8);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #(PERIOD / 8);
        scan_en = 1'b1;
    end

    task report(input [8*200-1:0] text);
        begin
            if (reported < REPORT_LIMIT)
                $display("%0s", text);
            reported = reported + 1;
        end
    endtask

    task compare_unload(input integer index, input integer step);
        reg [8*200-1:0] text;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                word = index * CHAINS + chain;
                seen_bits[chain][step] = chain_out[chain];
                if (unload_care[word][step]) begin
                    compared = compared + 1;
                    if (chain_out[chain] !== unload_bits[word][step]) begin
                        mismatches = mismatches + 1;
                        chain_mismatches[chain] = chain_mismatches[chain] + 1;
                        $sformat(text, "pattern sim: mismatch pattern %0d chain %0d bit %0d seen %b expected %b",
                            numbers[index], chain_number(chain), step, chain_out[chain], unload_bits[word][step]);
                        report(text);
                    end
                end
            end
        end
    endtask

    task close_unload(input integer index);
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (dump != 0) begin
                    $fwrite(dump, "pattern %0d chain %0d ", numbers[index], chain_number(chain));
                    for (position = 0; position < chain_length(chain); position = position + 1)
                        $fwrite(dump, "%b", seen_bits[chain][position]);
                    $fwrite(dump, "\n");
                end
                if (chain_mismatches[chain] > 0)
                    $display("pattern sim: pattern %0d chain %0d: %0d of %0d bits mismatch", numbers[index],
                        chain_number(chain), chain_mismatches[chain], chain_length(chain));
                chain_mismatches[chain] = 0;
            end
        end
    endtask

    task compare_outputs(input integer index);
        reg [8*200-1:0] text;
        begin
            for (position = 0; position < OUTPUT_BITS; position = position + 1) begin
                if (expect_care[index][position]) begin
                    compared = compared + 1;
                    if (observed[position] !== expect_bits[index][position]) begin
                        mismatches = mismatches + 1;
                        output_mismatches = output_mismatches + 1;
                        $sformat(text, "pattern sim: mismatch pattern %0d output %0s seen %b expected %b",
                            numbers[index], output_name(position), observed[position], expect_bits[index][position]);
                        report(text);
                    end
                end
            end
        end
    endtask

    initial begin
        $readmemb(`LOAD_FILE, load_bits);
        $readmemb(`UNLOAD_FILE, unload_bits);
        $readmemb(`CARE_FILE, unload_care);
        $readmemb(`FORCE_FILE, force_bits);
        $readmemb(`EXPECT_FILE, expect_bits);
        $readmemb(`EXPECT_CARE_FILE, expect_care);
        $readmemb(`CAPTURE_FILE, capture_clocks);
        $readmemh(`NUMBER_FILE, numbers);
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            chain_mismatches[chain] = 0;
`ifdef UNLOAD_DUMP
        dump = $fopen(`UNLOAD_DUMP, "w");
`endif

        // The unload of each pattern shifts out while the next one loads,
        // and a last unload follows the last pattern.
        for (pattern = 0; pattern <= PATTERNS; pattern = pattern + 1) begin
            for (step = 0; step < LONGEST; step = step + 1) begin
                #(PERIOD / 8);
                for (chain = 0; chain < CHAINS; chain = chain + 1)
                    shift_bits[chain] = pattern < PATTERNS ? load_bits[pattern * CHAINS + chain][step] : 1'b0;
                drive_chains(shift_bits);
                #(PERIOD * 5 / 8);
                if (pattern > 0)
                    compare_unload(pattern - 1, step);
                #(PERIOD / 4);
                clk = 1'b1;
                ring_clk = 1'b1;
            end
            if (pattern > 0)
                close_unload(pattern - 1);

            // capture cycle
            if (pattern < PATTERNS) begin
                #(PERIOD / 8);
                scan_en = 1'b0;
                apply_force(force_bits[pattern]);
                #(PERIOD * 5 / 8);
                compare_outputs(pattern);
                #(PERIOD / 4);
                if (capture_clocks[pattern][0])
                    clk = 1'b1;
                if (capture_clocks[pattern][1])
                    ring_clk = 1'b1;
                -> captured;
            end
        end

        if (dump != 0)
            $fclose(dump);
        if (reported > REPORT_LIMIT)
            $display("pattern sim: %0d further mismatches not listed", reported - REPORT_LIMIT);
        $display("pattern sim: %0d patterns, %0d bits compared, %0d mismatches (%0d at outputs)",
            PATTERNS, compared, mismatches, output_mismatches);
        if (mismatches > 0)
            $error("pattern sim: %0d mismatches", mismatches);
        $finish;
    end

endmodule
