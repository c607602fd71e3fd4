module gsd_sram_2p_1024x32 (
    input  wire        a_clk,
    input  wire        a_men,
    input  wire        a_ren,
    input  wire [9:0]  a_addr,
    output wire [31:0] a_dout,
    input  wire        b_clk,
    input  wire        b_men,
    input  wire        b_wen,
    input  wire [9:0]  b_addr,
    input  wire [31:0] b_din
);

    // port A reads and port B writes whole words, the BIST ports are held off
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_ram (
        .A_CLK       (a_clk),
        .A_MEN       (a_men),
        .A_WEN       (1'b0),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (b_clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (1'b0),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (32'hffffffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
