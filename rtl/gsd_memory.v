module gsd_memory (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        enable,

    input  wire        read_enable,
    input  wire [9:0]  read_address,
    input  wire        read_load,
    output reg  [31:0] read_word,

    input  wire        beat_write,
    input  wire [9:0]  beat_address,
    input  wire [31:0] beat_word,
    input  wire        ring_write,
    input  wire [9:0]  ring_address,
    input  wire [31:0] ring_word
);

    wire        read_clk;
    wire        write_clk;
    wire [31:0] ram_word;

    gsd_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_load),
        .test_mode (test_mode),
        .gated_clk (read_clk)
    );

    gsd_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (beat_write | ring_write),
        .test_mode (test_mode),
        .gated_clk (write_clk)
    );

    // port B registers have no reset, because they drive the SRAM pins
    reg        write_enable;
    reg [9:0]  write_address;
    reg [31:0] write_word;

    always @(posedge clk) begin
        write_enable <= beat_write | ring_write;
    end

    always @(posedge write_clk) begin
        write_address <= ring_write ? ring_address : beat_address;
        write_word <= ring_write ? ring_word : beat_word;
    end

    // read data, registered at the SRAM pins
    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= 32'd0;
        end else begin
            read_word <= ram_word;
        end
    end

    gsd_sram_2p_1024x32 u_sram (
        .a_clk  (clk),
        .a_men  (enable),
        .a_ren  (read_enable),
        .a_addr (read_address),
        .a_dout (ram_word),
        .b_clk  (clk),
        .b_men  (enable),
        .b_wen  (write_enable),
        .b_addr (write_address),
        .b_din  (write_word)
    );

endmodule
