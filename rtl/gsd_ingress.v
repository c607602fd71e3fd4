module gsd_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         in0_valid,
    input  wire         in1_valid,
    input  wire         in2_valid,
    input  wire         in3_valid,
    input  wire [31:0]  in0_data,
    input  wire [31:0]  in1_data,
    input  wire [31:0]  in2_data,
    input  wire [31:0]  in3_data,
    input  wire         in_hdr_valid,
    input  wire [15:0]  in_hdr_data,
    input  wire         accept,
    output reg          beat_valid,
    output wire [127:0] beat_data,
    output reg          valid_error,
    output reg          hdr_valid,
    output reg  [15:0]  hdr_data,
    output wire [15:0]  up_stage
);

    // port registers
    reg [31:0] stream0;
    reg [31:0] stream1;
    reg [31:0] stream2;
    reg [31:0] stream3;

    wire stream0_clk;
    wire stream1_clk;
    wire stream2_clk;
    wire stream3_clk;
    wire header_clk;

    // one gate per stream, so that each sits level with its partition
    gsd_clock_gate u_stream0_gate (
        .clk       (clk),
        .enable    (in0_valid),
        .test_mode (test_mode),
        .gated_clk (stream0_clk)
    );

    gsd_clock_gate u_stream1_gate (
        .clk       (clk),
        .enable    (in0_valid),
        .test_mode (test_mode),
        .gated_clk (stream1_clk)
    );

    gsd_clock_gate u_stream2_gate (
        .clk       (clk),
        .enable    (in0_valid),
        .test_mode (test_mode),
        .gated_clk (stream2_clk)
    );

    gsd_clock_gate u_stream3_gate (
        .clk       (clk),
        .enable    (in0_valid),
        .test_mode (test_mode),
        .gated_clk (stream3_clk)
    );

    gsd_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (in_hdr_valid),
        .test_mode (test_mode),
        .gated_clk (header_clk)
    );

    always @(posedge stream0_clk)
        stream0 <= in0_data;

    always @(posedge stream1_clk)
        stream1 <= in1_data;

    always @(posedge stream2_clk)
        stream2 <= in2_data;

    always @(posedge stream3_clk)
        stream3 <= in3_data;

    always @(posedge header_clk)
        hdr_data <= in_hdr_data;

    // strobes and lane agreement
    wire valid_disagree = (in0_valid ^ in1_valid) | (in0_valid ^ in2_valid) | (in0_valid ^ in3_valid);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            beat_valid <= 1'b0;
            valid_error <= 1'b0;
            hdr_valid <= 1'b0;
        end else begin
            beat_valid <= in0_valid;
            valid_error <= valid_disagree;
            hdr_valid <= in_hdr_valid;
        end

    assign beat_data = {stream3, stream2, stream1, stream0};

    // upper neighbors of partition 0: stream 3, sixteen accepted beats back
    reg  [63:0] row_delay;
    wire        row_delay_clk;

    gsd_clock_gate u_row_delay_gate (
        .clk       (clk),
        .enable    (accept),
        .test_mode (test_mode),
        .gated_clk (row_delay_clk)
    );

    always @(posedge row_delay_clk)
        row_delay <= {row_delay[59:0], stream3[31:30], stream3[15:14]};

    assign up_stage[3:0] = row_delay[63:60];
    assign up_stage[7:4] = {stream0[31:30], stream0[15:14]};
    assign up_stage[11:8] = {stream1[31:30], stream1[15:14]};
    assign up_stage[15:12] = {stream2[31:30], stream2[15:14]};

endmodule
