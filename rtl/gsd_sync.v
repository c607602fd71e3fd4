module gsd_sync #(
    parameter WIDTH = 1,
    parameter RESET_VALUE = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    localparam [WIDTH-1:0] CLEARED = RESET_VALUE;

    reg [WIDTH-1:0] first;
    reg [WIDTH-1:0] second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first <= CLEARED;
            second <= CLEARED;
        end else begin
            first <= d;
            second <= first;
        end
    end

    assign q = second;

endmodule
