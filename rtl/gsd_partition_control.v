module gsd_partition_control #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,

    input  wire                in_valid,
    input  wire [16*LANES-1:0] in_data,
    input  wire [2*LANES-1:0]  up_stage,
    input  wire [5:0]          st_beat,
    input  wire [3:0]          st_cell,
    input  wire                st_first,
    input  wire                st_row0,
    input  wire [1:0]          st_kind,
    input  wire [2:0]          st_w,
    input  wire [2:0]          st_h,
    input  wire                st_load,
    input  wire                st_settled,
    input  wire [6:0]          st_count_limit,
    input  wire [15:0]         st_var_limit,
    input  wire [15:0]         st_header,

    input  wire                mem_valid,
    input  wire                mem_write,
    input  wire [2:0]          mem_select,
    input  wire [9:0]          mem_address,
    input  wire [31:0]         mem_wdata,
    output reg  [31:0]         mem_rdata,
    output reg                 mem_done,

    output reg  [LANES-1:0]    bad_set,
    output reg  [3:0]          bad_cell,
    input  wire [LANES-1:0]    newly_bad,

    output reg                 read_enable,
    output reg  [9:0]          read_address,
    output reg                 read_load,
    input  wire [159:0]        read_words,

    output wire [4:0]          beat_write,
    output wire [9:0]          beat_address,
    output wire [4:0]          ring_write,
    output reg  [31:0]         ring_word,

    output reg                 valid_2,
    output reg                 valid_3,
    output reg                 valid_4,
    output reg                 valid_5,
    output reg  [16*LANES-1:0] sample_2,
    output reg  [2*LANES-1:0]  up_stage_2,
    output wire                column_zero_2,
    output reg                 first_row_2,
    output reg  [1:0]          kind_2,
    output reg  [2:0]          depth_2,
    output reg                 first_3,
    output reg  [2:0]          weight_3,
    output reg  [6:0]          mask_3,
    output reg  [6:0]          count_limit_3,
    output reg  [2:0]          weight_5,
    output reg  [15:0]         variance_limit_5,
    output reg                 load_6,
    output reg                 settled_6,
    output reg  [15:0]         header
);

    // register names end in the edge, counted from the input registers, at which they load

    wire clk_address;
    wire clk_0;
    wire clk_1;
    wire clk_2;
    wire clk_3;
    wire clk_4;
    wire clk_5;
    wire clk_6;
    wire clk_header;
    wire clk_ring;

    gsd_clock_gate u_gate_address (
        .clk       (clk),
        .enable    (in_valid | mem_valid),
        .test_mode (test_mode),
        .gated_clk (clk_address)
    );

    gsd_clock_gate u_gate_0 (
        .clk       (clk),
        .enable    (in_valid),
        .test_mode (test_mode),
        .gated_clk (clk_0)
    );

    gsd_clock_gate u_gate_header (
        .clk       (clk),
        .enable    (in_valid & st_first),
        .test_mode (test_mode),
        .gated_clk (clk_header)
    );

    gsd_clock_gate u_gate_ring (
        .clk       (clk),
        .enable    (mem_valid),
        .test_mode (test_mode),
        .gated_clk (clk_ring)
    );

    // beat valids
    reg valid_0;
    reg valid_1;
    reg valid_6;
    reg valid_7;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_0 <= 1'b0;
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
        end else begin
            valid_0 <= in_valid;
            valid_1 <= valid_0;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6;
        end
    end

    gsd_clock_gate u_gate_1 (
        .clk       (clk),
        .enable    (valid_0),
        .test_mode (test_mode),
        .gated_clk (clk_1)
    );

    gsd_clock_gate u_gate_2 (
        .clk       (clk),
        .enable    (valid_1),
        .test_mode (test_mode),
        .gated_clk (clk_2)
    );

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

    gsd_clock_gate u_gate_5 (
        .clk       (clk),
        .enable    (valid_4),
        .test_mode (test_mode),
        .gated_clk (clk_5)
    );

    gsd_clock_gate u_gate_6 (
        .clk       (clk),
        .enable    (valid_5),
        .test_mode (test_mode),
        .gated_clk (clk_6)
    );

    // port A address and read enable
    // these registers drive the SRAM pins with no logic between, so they have no reset
    always @(posedge clk) begin
        read_enable <= in_valid | (mem_valid & ~mem_write);
    end

    always @(posedge clk_address) begin
        read_address <= mem_valid ? mem_address : {st_cell, st_beat};
    end

    // input registers
    reg [16*LANES-1:0] sample_0;
    reg [2*LANES-1:0]  up_stage_0;
    reg                first_0;
    reg                first_row_0;
    reg [1:0]          kind_0;
    reg [2:0]          weight_0;
    reg [2:0]          depth_0;
    reg                load_0;
    reg                settled_0;
    reg [6:0]          count_limit_0;
    reg [15:0]         variance_limit_0;

    always @(posedge clk_0 or negedge rst_n) begin
        if (!rst_n) begin
            sample_0 <= {16*LANES{1'b0}};
            up_stage_0 <= {2*LANES{1'b0}};
            first_0 <= 1'b0;
            first_row_0 <= 1'b0;
            kind_0 <= 2'b00;
            weight_0 <= 3'd0;
            depth_0 <= 3'd0;
            load_0 <= 1'b0;
            settled_0 <= 1'b0;
            count_limit_0 <= 7'd0;
            variance_limit_0 <= 16'd0;
        end else begin
            sample_0 <= in_data;
            up_stage_0 <= up_stage;
            first_0 <= st_first;
            first_row_0 <= st_row0;
            kind_0 <= st_kind;
            weight_0 <= st_w;
            depth_0 <= st_h;
            load_0 <= st_load;
            settled_0 <= st_settled;
            count_limit_0 <= st_count_limit;
            variance_limit_0 <= st_var_limit;
        end
    end

    // frame header, taken with the first beat
    always @(posedge clk_header or negedge rst_n) begin
        if (!rst_n) begin
            header <= 16'd0;
        end else begin
            header <= st_header;
        end
    end

    // beat pipeline
    reg [16*LANES-1:0] sample_1;
    reg [2*LANES-1:0]  up_stage_1;
    reg                first_1;
    reg                first_row_1;
    reg [1:0]          kind_1;
    reg [2:0]          weight_1;
    reg [2:0]          depth_1;
    reg                load_1;
    reg                settled_1;
    reg [6:0]          count_limit_1;
    reg [15:0]         variance_limit_1;
    reg [9:0]          address_1;

    always @(posedge clk_1 or negedge rst_n) begin
        if (!rst_n) begin
            sample_1 <= {16*LANES{1'b0}};
            up_stage_1 <= {2*LANES{1'b0}};
            first_1 <= 1'b0;
            first_row_1 <= 1'b0;
            kind_1 <= 2'b00;
            weight_1 <= 3'd0;
            depth_1 <= 3'd0;
            load_1 <= 1'b0;
            settled_1 <= 1'b0;
            count_limit_1 <= 7'd0;
            variance_limit_1 <= 16'd0;
            address_1 <= 10'd0;
        end else begin
            sample_1 <= sample_0;
            up_stage_1 <= up_stage_0;
            first_1 <= first_0;
            first_row_1 <= first_row_0;
            kind_1 <= kind_0;
            weight_1 <= weight_0;
            depth_1 <= depth_0;
            load_1 <= load_0;
            settled_1 <= settled_0;
            count_limit_1 <= count_limit_0;
            variance_limit_1 <= variance_limit_0;
            address_1 <= read_address;
        end
    end

    reg                first_2;
    reg [2:0]          weight_2;
    reg                load_2;
    reg                settled_2;
    reg [6:0]          count_limit_2;
    reg [15:0]         variance_limit_2;
    reg [9:0]          address_2;

    always @(posedge clk_2 or negedge rst_n) begin
        if (!rst_n) begin
            sample_2 <= {16*LANES{1'b0}};
            up_stage_2 <= {2*LANES{1'b0}};
            first_2 <= 1'b0;
            first_row_2 <= 1'b0;
            kind_2 <= 2'b00;
            weight_2 <= 3'd0;
            depth_2 <= 3'd0;
            load_2 <= 1'b0;
            settled_2 <= 1'b0;
            count_limit_2 <= 7'd0;
            variance_limit_2 <= 16'd0;
            address_2 <= 10'd0;
        end else begin
            sample_2 <= sample_1;
            up_stage_2 <= up_stage_1;
            first_2 <= first_1;
            first_row_2 <= first_row_1;
            kind_2 <= kind_1;
            weight_2 <= weight_1;
            depth_2 <= depth_1;
            load_2 <= load_1;
            settled_2 <= settled_1;
            count_limit_2 <= count_limit_1;
            variance_limit_2 <= variance_limit_1;
            address_2 <= address_1;
        end
    end

    assign column_zero_2 = address_2[3:0] == 4'd0;

    reg [1:0]  kind_3;
    reg        load_3;
    reg        settled_3;
    reg [15:0] variance_limit_3;
    reg [9:0]  address_3;

    always @(posedge clk_3 or negedge rst_n) begin
        if (!rst_n) begin
            first_3 <= 1'b0;
            kind_3 <= 2'b00;
            weight_3 <= 3'd0;
            mask_3 <= 7'd0;
            load_3 <= 1'b0;
            settled_3 <= 1'b0;
            count_limit_3 <= 7'd0;
            variance_limit_3 <= 16'd0;
            address_3 <= 10'd0;
        end else begin
            first_3 <= first_2;
            kind_3 <= kind_2;
            weight_3 <= weight_2;
            mask_3 <= ~(7'h7f << weight_2);
            load_3 <= load_2;
            settled_3 <= settled_2;
            count_limit_3 <= count_limit_2;
            variance_limit_3 <= variance_limit_2;
            address_3 <= address_2;
        end
    end

    reg [1:0]  kind_4;
    reg [2:0]  weight_4;
    reg        load_4;
    reg        settled_4;
    reg [15:0] variance_limit_4;
    reg [9:0]  address_4;

    always @(posedge clk_4 or negedge rst_n) begin
        if (!rst_n) begin
            kind_4 <= 2'b00;
            weight_4 <= 3'd0;
            load_4 <= 1'b0;
            settled_4 <= 1'b0;
            variance_limit_4 <= 16'd0;
            address_4 <= 10'd0;
        end else begin
            kind_4 <= kind_3;
            weight_4 <= weight_3;
            load_4 <= load_3;
            settled_4 <= settled_3;
            variance_limit_4 <= variance_limit_3;
            address_4 <= address_3;
        end
    end

    reg [1:0] kind_5;
    reg       load_5;
    reg       settled_5;
    reg [9:0] address_5;

    always @(posedge clk_5 or negedge rst_n) begin
        if (!rst_n) begin
            kind_5 <= 2'b00;
            weight_5 <= 3'd0;
            load_5 <= 1'b0;
            settled_5 <= 1'b0;
            variance_limit_5 <= 16'd0;
            address_5 <= 10'd0;
        end else begin
            kind_5 <= kind_4;
            weight_5 <= weight_4;
            load_5 <= load_4;
            settled_5 <= settled_4;
            variance_limit_5 <= variance_limit_4;
            address_5 <= address_4;
        end
    end

    reg [1:0] kind_6;
    reg [9:0] address_6;

    always @(posedge clk_6 or negedge rst_n) begin
        if (!rst_n) begin
            kind_6 <= 2'b00;
            load_6 <= 1'b0;
            settled_6 <= 1'b0;
            address_6 <= 10'd0;
        end else begin
            kind_6 <= kind_5;
            load_6 <= load_5;
            settled_6 <= settled_5;
            address_6 <= address_5;
        end
    end

    // write-back, in memory code order
    // pedestal and variance of the forced stage in medium and low frames, status in every dark frame
    assign beat_write[0] = valid_6 & (kind_6 == 2'b10);
    assign beat_write[1] = valid_6 & (kind_6 == 2'b11);
    assign beat_write[2] = valid_6 & (kind_6 == 2'b10);
    assign beat_write[3] = valid_6 & (kind_6 == 2'b11);
    assign beat_write[4] = valid_6 & (kind_6 != 2'b00);
    assign beat_address = address_6;

    // bad flag reports
    reg       dark_7;
    reg [3:0] cell_7;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dark_7 <= 1'b0;
            cell_7 <= 4'd0;
        end else if (valid_6) begin
            dark_7 <= kind_6 != 2'b00;
            cell_7 <= address_6[9:6];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_set <= {LANES{1'b0}};
        end else begin
            bad_set <= (valid_7 & dark_7) ? newly_bad : {LANES{1'b0}};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bad_cell <= 4'd0;
        end else if (valid_7) begin
            bad_cell <= cell_7;
        end
    end

    // memory operations
    reg       ring_valid_0;
    reg       ring_write_0;
    reg [2:0] ring_select_0;
    reg       ring_valid_1;
    reg       ring_write_1;
    reg [2:0] ring_select_1;
    reg       ring_valid_2;
    reg       ring_write_2;
    reg [2:0] ring_select_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_valid_0 <= 1'b0;
            ring_valid_1 <= 1'b0;
            ring_valid_2 <= 1'b0;
            mem_done <= 1'b0;
        end else begin
            ring_valid_0 <= mem_valid;
            ring_valid_1 <= ring_valid_0;
            ring_valid_2 <= ring_valid_1;
            mem_done <= ring_valid_2;
        end
    end

    always @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            ring_write_0 <= 1'b0;
            ring_select_0 <= 3'd0;
            ring_word <= 32'd0;
        end else begin
            ring_write_0 <= mem_write;
            ring_select_0 <= mem_select;
            ring_word <= mem_wdata;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_write_1 <= 1'b0;
            ring_select_1 <= 3'd0;
            ring_write_2 <= 1'b0;
            ring_select_2 <= 3'd0;
        end else begin
            ring_write_1 <= ring_write_0;
            ring_select_1 <= ring_select_0;
            ring_write_2 <= ring_write_1;
            ring_select_2 <= ring_select_1;
        end
    end

    // a ring write reaches its SRAM one edge after the input registers, through the port B registers
    assign ring_write[0] = ring_valid_0 & ring_write_0 & (ring_select_0 == 3'd0);
    assign ring_write[1] = ring_valid_0 & ring_write_0 & (ring_select_0 == 3'd1);
    assign ring_write[2] = ring_valid_0 & ring_write_0 & (ring_select_0 == 3'd2);
    assign ring_write[3] = ring_valid_0 & ring_write_0 & (ring_select_0 == 3'd3);
    assign ring_write[4] = ring_valid_0 & ring_write_0 & (ring_select_0 == 3'd4);

    // read data registers load one edge after the SRAM read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_load <= 1'b0;
        end else begin
            read_load <= valid_0 | (ring_valid_0 & ~ring_write_0);
        end
    end

    // ring result, zero for a write
    reg [31:0] selected_word;

    always @(*) begin
        case (ring_select_2)
            3'd0: selected_word = read_words[31:0];
            3'd1: selected_word = read_words[63:32];
            3'd2: selected_word = read_words[95:64];
            3'd3: selected_word = read_words[127:96];
            3'd4: selected_word = read_words[159:128];
            default: selected_word = 32'd0;
        endcase
    end

    // not gated, so that the port shows its reset value from any start state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_rdata <= 32'd0;
        end else if (ring_valid_2) begin
            mem_rdata <= ring_write_2 ? 32'd0 : selected_word;
        end
    end

endmodule
