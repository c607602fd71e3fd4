module gsd_square (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        first_enable,
    input  wire        second_enable,
    input  wire [16:0] difference,
    output reg  [15:0] square
);

    wire first_clk;
    wire second_clk;

    gsd_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (first_enable),
        .test_mode (test_mode),
        .gated_clk (first_clk)
    );

    gsd_clock_gate u_second_gate (
        .clk       (clk),
        .enable    (second_enable),
        .test_mode (test_mode),
        .gated_clk (second_clk)
    );

    // magnitude of the nine low bits
    wire       negative = difference[16];
    wire [8:0] magnitude = negative ? ~difference[8:0] + 9'd1 : difference[8:0];

    // a negative difference is -512 or less when bits 15:9 are not all ones or bits 8:0 are all zero
    wire oversize = negative ? ~&difference[15:9] | ~|difference[8:0] : |difference[15:9];

    // partial products of {high, low} squared
    wire [4:0] high = magnitude[8:4];
    wire [3:0] low = magnitude[3:0];

    reg  [9:0] high_square;
    reg  [8:0] mixed_product;
    reg  [7:0] low_square;
    reg        saturate;

    always @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            high_square <= 10'd0;
            mixed_product <= 9'd0;
            low_square <= 8'd0;
            saturate <= 1'b0;
        end else begin
            high_square <= high * high;
            mixed_product <= high * low;
            low_square <= low * low;
            saturate <= oversize;
        end
    end

    // sum, scaled by one quarter
    wire [17:0] total = {high_square, 8'd0} + {4'd0, mixed_product, 5'd0} + {10'd0, low_square};

    always @(posedge second_clk or negedge rst_n) begin
        if (!rst_n) begin
            square <= 16'd0;
        end else begin
            square <= saturate ? 16'hffff : total[17:2];
        end
    end

endmodule
