module gsd_reset_sync #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    // the chain has no reset, so the assertion is synchronized as well as the release
    reg [STAGES-1:0] stage;
    integer i;

    always @(posedge clk) begin
        stage[0] <= rst_n_in;
        for (i = 1; i < STAGES; i = i + 1) begin
            stage[i] <= stage[i-1];
        end
    end

    assign rst_n_out = test_mode ? rst_n_in : stage[STAGES-1];

endmodule
