module gsd_neighbor #(
    parameter LANES = 2
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               valid_2,
    input  wire [2*LANES-1:0] stages,
    input  wire [2*LANES-1:0] up_stage_2,
    input  wire               column_zero,
    input  wire               first_row,
    output wire [2*LANES-1:0] left_stages,
    output wire [LANES-1:0]   left_present,
    output wire [2*LANES-1:0] upper_stages,
    output wire [LANES-1:0]   upper_present
);

    // stage of the last sample of the previous accepted beat
    reg [1:0] previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= 2'b00;
        end else if (valid_2) begin
            previous <= stages[2*LANES-1:2*LANES-2];
        end
    end

    assign left_stages = {stages[2*LANES-3:0], previous};
    assign left_present = {{(LANES-1){1'b1}}, ~column_zero};
    assign upper_stages = up_stage_2;
    assign upper_present = {LANES{~first_row}};

endmodule
