`timescale 1ns/1ps

module tb;

    localparam CORE = 1;
    localparam RING = 2;
    localparam SPARE = 3;
    localparam REPORT_LIMIT = 200;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    reg [1:0] pulse = 0;
    reg low = 1'b0;
    reg checking = 1'b0;
    integer core_edges = 0;
    integer ring_edges = 0;
    integer index;
    integer checks = 0;
    integer mismatches = 0;
    reg expected;

`include "reset_setup.vh"

    reg [3:0] domain [0:FLOPS-1];
    reg [3:0] depth [0:FLOPS-1];

    // functional periods of the specification
    always #5 clk = ~clk;
    always #25 ring_clk = ~ring_clk;

    always @(posedge clk) core_edges = core_edges + 1;
    always @(posedge ring_clk) ring_edges = ring_edges + 1;

    task mismatch(input integer index, input [8*8-1:0] pin, input seen, input wanted);
        begin
            mismatches = mismatches + 1;
            if (mismatches <= REPORT_LIMIT)
                $display("reset test: mismatch %0s flop %0d %0s seen %b expected %b after clk edge %0d, ring_clk edge %0d",
                    pulse == CORE ? "rst_n" : pulse == RING ? "ring_rst_n" : "idle", index, pin, seen, wanted,
                    core_edges, ring_edges);
        end
    endtask

    // A register of the pulsed domain is held from the edge of its depth
    // after the pin falls until that edge after it rises; every other
    // register sees its reset pin high. An unused spare is held throughout.
    function held(input integer index);
        integer edges;
        begin
            edges = domain[index] == CORE ? core_edges : ring_edges;
            if (domain[index] == SPARE)
                held = 1'b1;
            else if (domain[index] == 0 || domain[index] != pulse)
                held = 1'b0;
            else if (low)
                held = edges >= depth[index];
            else
                held = edges < depth[index];
        end
    endfunction

    task check;
        begin
            if (checking) begin
                for (index = 0; index < FLOPS; index = index + 1) begin
                    expected = ~held(index);
                    checks = checks + 1;
                    if (reset_pin[index] !== expected)
                        mismatch(index, "RESET_B", reset_pin[index], expected);
                    if (!expected && flop_q[index] !== 1'b0)
                        mismatch(index, "Q", flop_q[index], 1'b0);
                end
                check_copies;
            end
        end
    endtask

    always @(posedge clk) begin
        #1;
        check;
    end

    always @(posedge ring_clk) begin
        #1;
        check;
    end

    task change(input [1:0] which, input level);
        begin
            pulse = which;
            low = !level;
            core_edges = 0;
            ring_edges = 0;
            if (which == CORE)
                rst_n = level;
            else
                ring_rst_n = level;
            #1;
            check;
        end
    endtask

    initial begin
        $readmemh(`DOMAIN_FILE, domain);
        $readmemh(`DEPTH_FILE, depth);

        // both resets for start-up, then idle
        #603;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #900;
        checking = 1'b1;
        #500;

        // core pulse of 300 ns, away from both clocks' edges
        change(CORE, 1'b0);
        #299;
        change(CORE, 1'b1);
        #500;
        pulse = 0;
        #208;

        // ring pulse of 300 ns
        change(RING, 1'b0);
        #299;
        change(RING, 1'b1);
        #500;
        pulse = 0;
        #100;

        $display("reset test: %0d flops, %0d checks, %0d mismatches", FLOPS, checks, mismatches);
        if (mismatches > 0)
            $error("reset test: %0d mismatches", mismatches);
        $finish;
    end

endmodule
