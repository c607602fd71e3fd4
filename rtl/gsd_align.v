module gsd_align (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   part_valid,
    input  wire [3:0]   part_first,
    input  wire [15:0]  part0_header,
    input  wire [271:0] part_data,
    output reg          out0_valid,
    output reg          out1_valid,
    output reg          out2_valid,
    output reg          out3_valid,
    output reg          out0_first,
    output reg          out1_first,
    output reg          out2_first,
    output reg          out3_first,
    output reg  [67:0]  out0_data,
    output reg  [67:0]  out1_data,
    output reg  [67:0]  out2_data,
    output reg  [67:0]  out3_data,
    output reg          out_hdr_valid,
    output reg  [15:0]  out_hdr_data,
    output reg          align_error
);

    // egress port registers
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            out0_valid <= 1'b0;
            out1_valid <= 1'b0;
            out2_valid <= 1'b0;
            out3_valid <= 1'b0;
            out0_first <= 1'b0;
            out1_first <= 1'b0;
            out2_first <= 1'b0;
            out3_first <= 1'b0;
            out_hdr_valid <= 1'b0;
        end else begin
            out0_valid <= part_valid[0];
            out1_valid <= part_valid[1];
            out2_valid <= part_valid[2];
            out3_valid <= part_valid[3];
            out0_first <= part_first[0];
            out1_first <= part_first[1];
            out2_first <= part_first[2];
            out3_first <= part_first[3];
            out_hdr_valid <= part_valid[0] & part_first[0];
        end

    always @(posedge clk) begin
        out0_data <= part_data[67:0];
        out1_data <= part_data[135:68];
        out2_data <= part_data[203:136];
        out3_data <= part_data[271:204];
        out_hdr_data <= part0_header;
    end

    // alignment check, one cycle after the egress registers because they span the column
    wire [3:0] marker = {out3_valid & out3_first, out2_valid & out2_first, out1_valid & out1_first, out0_valid & out0_first};
    wire [3:0] valid = {out3_valid, out2_valid, out1_valid, out0_valid};

    wire valid_differs = (valid != 4'b0000) & (valid != 4'b1111);
    wire marker_differs = (marker != 4'b0000) & (marker != 4'b1111);

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            align_error <= 1'b0;
        else
            align_error <= valid_differs | marker_differs;

endmodule
