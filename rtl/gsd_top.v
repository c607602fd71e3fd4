module gsd_top #(
    parameter [2:0] NODE = 3'd0
) (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [9:0]  scan_in,
    output wire [9:0]  scan_out,
    input  wire        in0_valid,
    input  wire        in1_valid,
    input  wire        in2_valid,
    input  wire        in3_valid,
    input  wire [31:0] in0_data,
    input  wire [31:0] in1_data,
    input  wire [31:0] in2_data,
    input  wire [31:0] in3_data,
    input  wire        in_hdr_valid,
    input  wire [15:0] in_hdr_data,
    output wire        out0_valid,
    output wire        out1_valid,
    output wire        out2_valid,
    output wire        out3_valid,
    output wire        out0_first,
    output wire        out1_first,
    output wire        out2_first,
    output wire        out3_first,
    output wire [67:0] out0_data,
    output wire [67:0] out1_data,
    output wire [67:0] out2_data,
    output wire [67:0] out3_data,
    output wire        out_hdr_valid,
    output wire [15:0] out_hdr_data,
    input  wire        ring_in_valid,
    input  wire [55:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [55:0] ring_out_data
);

    // resets
    wire core_rst_n;
    wire ring_side_rst_n;

    gsd_reset_sync #(
        .STAGES (2)
    ) u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    gsd_reset_sync #(
        .STAGES (2)
    ) u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_side_rst_n)
    );

    // ingress
    wire         beat_valid;
    wire [127:0] beat_data;
    wire         valid_error;
    wire         hdr_valid;
    wire [15:0]  hdr_data;
    wire [15:0]  up_stage;
    wire         accept;

    gsd_ingress u_ingress (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .in0_valid    (in0_valid),
        .in1_valid    (in1_valid),
        .in2_valid    (in2_valid),
        .in3_valid    (in3_valid),
        .in0_data     (in0_data),
        .in1_data     (in1_data),
        .in2_data     (in2_data),
        .in3_data     (in3_data),
        .in_hdr_valid (in_hdr_valid),
        .in_hdr_data  (in_hdr_data),
        .accept       (accept),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .valid_error  (valid_error),
        .hdr_valid    (hdr_valid),
        .hdr_data     (hdr_data),
        .up_stage     (up_stage)
    );

    // sequencer and per-partition burst state
    wire [2:0]   k;
    wire [6:0]   count_limit;
    wire [15:0]  var_limit_medium;
    wire [15:0]  var_limit_low;
    wire [3:0]   part_valid;
    wire [127:0] part_data;
    wire [15:0]  part_up_stage;
    wire [23:0]  part_beat;
    wire [3:0]   part_first;
    wire         part0_row0;
    wire [7:0]   part_kind;
    wire [11:0]  part_w;
    wire [11:0]  part_h;
    wire [3:0]   part_load;
    wire [3:0]   part_settled;
    wire [27:0]  part_count_limit;
    wire [63:0]  part_var_limit;
    wire [63:0]  part_header;
    wire [4:0]   sequence_error;
    wire         idle;
    wire         burst_active;
    wire [1:0]   burst_kind;
    wire         frame_open;
    wire         held_valid;
    wire [127:0] frame_counts;

    gsd_sequencer u_sequencer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .up_stage         (up_stage),
        .hdr_valid        (hdr_valid),
        .hdr_data         (hdr_data),
        .k                (k),
        .count_limit      (count_limit),
        .var_limit_medium (var_limit_medium),
        .var_limit_low    (var_limit_low),
        .accept           (accept),
        .part_valid       (part_valid),
        .part_data        (part_data),
        .part_up_stage    (part_up_stage),
        .part_beat        (part_beat),
        .part_first       (part_first),
        .part0_row0       (part0_row0),
        .part_kind        (part_kind),
        .part_w           (part_w),
        .part_h           (part_h),
        .part_load        (part_load),
        .part_settled     (part_settled),
        .part_count_limit (part_count_limit),
        .part_var_limit   (part_var_limit),
        .part_header      (part_header),
        .error            (sequence_error),
        .idle             (idle),
        .burst_active     (burst_active),
        .burst_kind       (burst_kind),
        .frame_open       (frame_open),
        .held_valid       (held_valid),
        .frame_counts     (frame_counts)
    );

    // partitions
    wire [7:0]   scan_chain1;
    wire [7:0]   scan_chain2;
    wire [7:0]   scan_chain3;
    wire [3:0]   mem_valid;
    wire         mem_write;
    wire [2:0]   mem_select;
    wire [9:0]   mem_address;
    wire [31:0]  mem_wdata;
    wire [127:0] mem_rdata;
    wire [3:0]   mem_done;
    wire [7:0]   bad_set;
    wire [15:0]  bad_cell;
    wire [3:0]   egress_valid;
    wire [3:0]   egress_first;
    wire [63:0]  egress_header;
    wire [271:0] egress_data;

    gsd_partition u_part0 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:0]),
        .scan_out       (scan_chain1),
        .in_valid       (part_valid[0]),
        .in_data        (part_data[31:0]),
        .up_stage       (part_up_stage[3:0]),
        .st_beat        (part_beat[5:0]),
        .st_cell        (part_header[3:0]),
        .st_first       (part_first[0]),
        .st_row0        (part0_row0),
        .st_kind        (part_kind[1:0]),
        .st_w           (part_w[2:0]),
        .st_h           (part_h[2:0]),
        .st_load        (part_load[0]),
        .st_settled     (part_settled[0]),
        .st_count_limit (part_count_limit[6:0]),
        .st_var_limit   (part_var_limit[15:0]),
        .st_header      (part_header[15:0]),
        .mem_valid      (mem_valid[0]),
        .mem_write      (mem_write),
        .mem_select     (mem_select),
        .mem_address    (mem_address),
        .mem_wdata      (mem_wdata),
        .mem_rdata      (mem_rdata[31:0]),
        .mem_done       (mem_done[0]),
        .bad_set        (bad_set[1:0]),
        .bad_cell       (bad_cell[3:0]),
        .out_valid      (egress_valid[0]),
        .out_first      (egress_first[0]),
        .out_header     (egress_header[15:0]),
        .out_data       (egress_data[67:0])
    );

    gsd_partition u_part1 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain1),
        .scan_out       (scan_chain2),
        .in_valid       (part_valid[1]),
        .in_data        (part_data[63:32]),
        .up_stage       (part_up_stage[7:4]),
        .st_beat        (part_beat[11:6]),
        .st_cell        (part_header[19:16]),
        .st_first       (part_first[1]),
        .st_row0        (1'b0),
        .st_kind        (part_kind[3:2]),
        .st_w           (part_w[5:3]),
        .st_h           (part_h[5:3]),
        .st_load        (part_load[1]),
        .st_settled     (part_settled[1]),
        .st_count_limit (part_count_limit[13:7]),
        .st_var_limit   (part_var_limit[31:16]),
        .st_header      (part_header[31:16]),
        .mem_valid      (mem_valid[1]),
        .mem_write      (mem_write),
        .mem_select     (mem_select),
        .mem_address    (mem_address),
        .mem_wdata      (mem_wdata),
        .mem_rdata      (mem_rdata[63:32]),
        .mem_done       (mem_done[1]),
        .bad_set        (bad_set[3:2]),
        .bad_cell       (bad_cell[7:4]),
        .out_valid      (egress_valid[1]),
        .out_first      (egress_first[1]),
        .out_header     (egress_header[31:16]),
        .out_data       (egress_data[135:68])
    );

    gsd_partition u_part2 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain2),
        .scan_out       (scan_chain3),
        .in_valid       (part_valid[2]),
        .in_data        (part_data[95:64]),
        .up_stage       (part_up_stage[11:8]),
        .st_beat        (part_beat[17:12]),
        .st_cell        (part_header[35:32]),
        .st_first       (part_first[2]),
        .st_row0        (1'b0),
        .st_kind        (part_kind[5:4]),
        .st_w           (part_w[8:6]),
        .st_h           (part_h[8:6]),
        .st_load        (part_load[2]),
        .st_settled     (part_settled[2]),
        .st_count_limit (part_count_limit[20:14]),
        .st_var_limit   (part_var_limit[47:32]),
        .st_header      (part_header[47:32]),
        .mem_valid      (mem_valid[2]),
        .mem_write      (mem_write),
        .mem_select     (mem_select),
        .mem_address    (mem_address),
        .mem_wdata      (mem_wdata),
        .mem_rdata      (mem_rdata[95:64]),
        .mem_done       (mem_done[2]),
        .bad_set        (bad_set[5:4]),
        .bad_cell       (bad_cell[11:8]),
        .out_valid      (egress_valid[2]),
        .out_first      (egress_first[2]),
        .out_header     (egress_header[47:32]),
        .out_data       (egress_data[203:136])
    );

    gsd_partition u_part3 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain3),
        .scan_out       (scan_out[7:0]),
        .in_valid       (part_valid[3]),
        .in_data        (part_data[127:96]),
        .up_stage       (part_up_stage[15:12]),
        .st_beat        (part_beat[23:18]),
        .st_cell        (part_header[51:48]),
        .st_first       (part_first[3]),
        .st_row0        (1'b0),
        .st_kind        (part_kind[7:6]),
        .st_w           (part_w[11:9]),
        .st_h           (part_h[11:9]),
        .st_load        (part_load[3]),
        .st_settled     (part_settled[3]),
        .st_count_limit (part_count_limit[27:21]),
        .st_var_limit   (part_var_limit[63:48]),
        .st_header      (part_header[63:48]),
        .mem_valid      (mem_valid[3]),
        .mem_write      (mem_write),
        .mem_select     (mem_select),
        .mem_address    (mem_address),
        .mem_wdata      (mem_wdata),
        .mem_rdata      (mem_rdata[127:96]),
        .mem_done       (mem_done[3]),
        .bad_set        (bad_set[7:6]),
        .bad_cell       (bad_cell[15:12]),
        .out_valid      (egress_valid[3]),
        .out_first      (egress_first[3]),
        .out_header     (egress_header[63:48]),
        .out_data       (egress_data[271:204])
    );

    assign scan_out[9:8] = 2'b00;

    // bad counts; every partition reports the same storage cell in a cycle
    wire         bad_write;
    wire [3:0]   bad_index;
    wire [15:0]  bad_data;
    wire [255:0] bad_counts;

    gsd_bad_count u_bad_count (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .bad_set     (bad_set),
        .bad_cell    (bad_cell[3:0]),
        .write       (bad_write),
        .write_index (bad_index),
        .write_data  (bad_data),
        .counts      (bad_counts)
    );

    // register ring
    wire        request;
    wire        request_write;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire        acknowledge;
    wire [1:0]  response_status;
    wire [31:0] response_data;
    wire        align_error;

    // a taken beat with stage code 10 in any of its eight samples
    wire [7:0] code_ten;

    genvar sample;
    generate
        for (sample = 0; sample < 8; sample = sample + 1) begin : g_code_ten
            assign code_ten[sample] = beat_data[16 * sample + 15] & ~beat_data[16 * sample + 14];
        end
    endgenerate

    wire broken_pixel = accept & (|code_ten);

    gsd_ring_node #(
        .NODE (NODE)
    ) u_ring_node (
        .ring_clk        (ring_clk),
        .rst_n           (ring_side_rst_n),
        .test_mode       (test_mode),
        .core_rst_n      (rst_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .response_status (response_status),
        .response_data   (response_data)
    );

    gsd_ring_bridge u_ring_bridge (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .request          (request),
        .request_write    (request_write),
        .request_address  (request_address),
        .request_data     (request_data),
        .acknowledge      (acknowledge),
        .response_status  (response_status),
        .response_data    (response_data),
        .idle             (idle),
        .burst_active     (burst_active),
        .burst_kind       (burst_kind),
        .frame_open       (frame_open),
        .held_valid       (held_valid),
        .frame_counts     (frame_counts),
        .error            ({broken_pixel, align_error, valid_error, sequence_error}),
        .k                (k),
        .count_limit      (count_limit),
        .var_limit_medium (var_limit_medium),
        .var_limit_low    (var_limit_low),
        .bad_write        (bad_write),
        .bad_index        (bad_index),
        .bad_data         (bad_data),
        .bad_counts       (bad_counts),
        .mem_valid        (mem_valid),
        .mem_write        (mem_write),
        .mem_select       (mem_select),
        .mem_address      (mem_address),
        .mem_wdata        (mem_wdata),
        .mem_rdata        (mem_rdata),
        .mem_done         (mem_done)
    );

    // egress
    gsd_align u_align (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .part_valid    (egress_valid),
        .part_first    (egress_first),
        .part0_header  (egress_header[15:0]),
        .part_data     (egress_data),
        .out0_valid    (out0_valid),
        .out1_valid    (out1_valid),
        .out2_valid    (out2_valid),
        .out3_valid    (out3_valid),
        .out0_first    (out0_first),
        .out1_first    (out1_first),
        .out2_first    (out2_first),
        .out3_first    (out3_first),
        .out0_data     (out0_data),
        .out1_data     (out1_data),
        .out2_data     (out2_data),
        .out3_data     (out3_data),
        .out_hdr_valid (out_hdr_valid),
        .out_hdr_data  (out_hdr_data),
        .align_error   (align_error)
    );

endmodule
