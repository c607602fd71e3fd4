module gsd_egress #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,

    input  wire                valid_2,
    input  wire [16*LANES-1:0] sample_2,
    input  wire [16*LANES-1:0] pedestal_medium,
    input  wire [16*LANES-1:0] pedestal_low,
    input  wire [LANES-1:0]    stored_bad,

    input  wire                valid_3,
    input  wire                first_3,
    input  wire [LANES-1:0]    flag_3,
    input  wire [15:0]         header,

    output reg                 out_valid,
    output reg                 out_first,
    output reg  [15:0]         out_header,
    output reg  [34*LANES-1:0] out_data
);

    wire clk_3;
    wire clk_4;

    gsd_clock_gate u_gate_3 (
        .clk       (clk),
        .enable    (valid_2),
        .test_mode (test_mode),
        .gated_clk (clk_3)
    );

    gsd_clock_gate u_gate_4 (
        .clk       (clk),
        .enable    (valid_3),
        .test_mode (test_mode),
        .gated_clk (clk_4)
    );

    // pedestal of the reported stage
    reg  [16*LANES-1:0] sample_3;
    reg  [16*LANES-1:0] pedestal_3;
    reg  [LANES-1:0]    bad_3;
    wire [16*LANES-1:0] pedestal;
    wire [34*LANES-1:0] sample_out;

    genvar i;

    generate
        for (i = 0; i < LANES; i = i + 1) begin : lane
            wire [1:0] stage = sample_2[16*i+14 +: 2];

            assign pedestal[16*i +: 16] = (stage == 2'b01) ? pedestal_medium[16*i +: 16] :
                                          (stage == 2'b11) ? pedestal_low[16*i +: 16] : 16'd0;
            assign sample_out[34*i +: 34] = {bad_3[i], flag_3[i], pedestal_3[16*i +: 16], sample_3[16*i +: 16]};
        end
    endgenerate

    always @(posedge clk_3 or negedge rst_n) begin
        if (!rst_n) begin
            sample_3 <= {16*LANES{1'b0}};
            pedestal_3 <= {16*LANES{1'b0}};
            bad_3 <= {LANES{1'b0}};
        end else begin
            sample_3 <= sample_2;
            pedestal_3 <= pedestal;
            bad_3 <= stored_bad;
        end
    end

    // output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
        end else begin
            out_valid <= valid_3;
            out_first <= valid_3 & first_3;
        end
    end

    always @(posedge clk_4 or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= {34*LANES{1'b0}};
        end else begin
            out_data <= sample_out;
        end
    end

    // the header stays on the port for the whole frame
    // output ports that hold a value are not gated, so that they show their reset value from any start state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_header <= 16'd0;
        end else if (valid_3 & first_3) begin
            out_header <= header;
        end
    end

endmodule
