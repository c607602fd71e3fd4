module gsd_partition #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                test_mode,
    input  wire [7:0]          scan_in,
    output wire [7:0]          scan_out,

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
    output wire [31:0]         mem_rdata,
    output wire                mem_done,

    output wire [LANES-1:0]    bad_set,
    output wire [3:0]          bad_cell,

    output wire                out_valid,
    output wire                out_first,
    output wire [15:0]         out_header,
    output wire [34*LANES-1:0] out_data
);

    // the chains are stitched in layout
    assign scan_out = 8'd0;

    // internal reset, which also enables the SRAMs
    wire reset_n;

    gsd_reset_sync #(
        .STAGES (1)
    ) u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (reset_n)
    );

    wire                read_enable;
    wire [9:0]          read_address;
    wire                read_load;
    wire [159:0]        read_words;
    wire [4:0]          beat_write;
    wire [9:0]          beat_address;
    wire [4:0]          ring_write;
    wire [31:0]         ring_word;

    wire                valid_2;
    wire                valid_3;
    wire                valid_4;
    wire                valid_5;
    wire [16*LANES-1:0] sample_2;
    wire [2*LANES-1:0]  up_stage_2;
    wire                column_zero_2;
    wire                first_row_2;
    wire [1:0]          kind_2;
    wire [2:0]          depth_2;
    wire                first_3;
    wire [2:0]          weight_3;
    wire [6:0]          mask_3;
    wire [6:0]          count_limit_3;
    wire [2:0]          weight_5;
    wire [15:0]         variance_limit_5;
    wire                load_6;
    wire                settled_6;
    wire [15:0]         header;

    wire [LANES-1:0]    newly_bad;
    wire [LANES-1:0]    flag_3;

    gsd_partition_control #(
        .LANES (LANES)
    ) u_control (
        .clk              (clk),
        .rst_n            (reset_n),
        .test_mode        (test_mode),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .up_stage         (up_stage),
        .st_beat          (st_beat),
        .st_cell          (st_cell),
        .st_first         (st_first),
        .st_row0          (st_row0),
        .st_kind          (st_kind),
        .st_w             (st_w),
        .st_h             (st_h),
        .st_load          (st_load),
        .st_settled       (st_settled),
        .st_count_limit   (st_count_limit),
        .st_var_limit     (st_var_limit),
        .st_header        (st_header),
        .mem_valid        (mem_valid),
        .mem_write        (mem_write),
        .mem_select       (mem_select),
        .mem_address      (mem_address),
        .mem_wdata        (mem_wdata),
        .mem_rdata        (mem_rdata),
        .mem_done         (mem_done),
        .bad_set          (bad_set),
        .bad_cell         (bad_cell),
        .newly_bad        (newly_bad),
        .read_enable      (read_enable),
        .read_address     (read_address),
        .read_load        (read_load),
        .read_words       (read_words),
        .beat_write       (beat_write),
        .beat_address     (beat_address),
        .ring_write       (ring_write),
        .ring_word        (ring_word),
        .valid_2          (valid_2),
        .valid_3          (valid_3),
        .valid_4          (valid_4),
        .valid_5          (valid_5),
        .sample_2         (sample_2),
        .up_stage_2       (up_stage_2),
        .column_zero_2    (column_zero_2),
        .first_row_2      (first_row_2),
        .kind_2           (kind_2),
        .depth_2          (depth_2),
        .first_3          (first_3),
        .weight_3         (weight_3),
        .mask_3           (mask_3),
        .count_limit_3    (count_limit_3),
        .weight_5         (weight_5),
        .variance_limit_5 (variance_limit_5),
        .load_6           (load_6),
        .settled_6        (settled_6),
        .header           (header)
    );

    // state memories, in memory code order
    wire [31:0] pedestal_medium_word;
    wire [31:0] pedestal_low_word;
    wire [31:0] variance_medium_word;
    wire [31:0] variance_low_word;
    wire [31:0] status_word;

    wire [16*LANES-1:0] pedestal_next;
    wire [16*LANES-1:0] variance_next;
    wire [16*LANES-1:0] status_next;

    assign read_words = {status_word, variance_low_word, variance_medium_word, pedestal_low_word, pedestal_medium_word};

    gsd_memory u_pedestal_medium (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_mode    (test_mode),
        .enable       (reset_n),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_load    (read_load),
        .read_word    (pedestal_medium_word),
        .beat_write   (beat_write[0]),
        .beat_address (beat_address),
        .beat_word    (pedestal_next),
        .ring_write   (ring_write[0]),
        .ring_address (read_address),
        .ring_word    (ring_word)
    );

    gsd_memory u_pedestal_low (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_mode    (test_mode),
        .enable       (reset_n),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_load    (read_load),
        .read_word    (pedestal_low_word),
        .beat_write   (beat_write[1]),
        .beat_address (beat_address),
        .beat_word    (pedestal_next),
        .ring_write   (ring_write[1]),
        .ring_address (read_address),
        .ring_word    (ring_word)
    );

    gsd_memory u_variance_medium (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_mode    (test_mode),
        .enable       (reset_n),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_load    (read_load),
        .read_word    (variance_medium_word),
        .beat_write   (beat_write[2]),
        .beat_address (beat_address),
        .beat_word    (variance_next),
        .ring_write   (ring_write[2]),
        .ring_address (read_address),
        .ring_word    (ring_word)
    );

    gsd_memory u_variance_low (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_mode    (test_mode),
        .enable       (reset_n),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_load    (read_load),
        .read_word    (variance_low_word),
        .beat_write   (beat_write[3]),
        .beat_address (beat_address),
        .beat_word    (variance_next),
        .ring_write   (ring_write[3]),
        .ring_address (read_address),
        .ring_word    (ring_word)
    );

    gsd_memory u_status (
        .clk          (clk),
        .rst_n        (reset_n),
        .test_mode    (test_mode),
        .enable       (reset_n),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_load    (read_load),
        .read_word    (status_word),
        .beat_write   (beat_write[4]),
        .beat_address (beat_address),
        .beat_word    (status_next),
        .ring_write   (ring_write[4]),
        .ring_address (read_address),
        .ring_word    (ring_word)
    );

    // neighbors
    wire [2*LANES-1:0] stages_2;
    wire [2*LANES-1:0] left_stages;
    wire [LANES-1:0]   left_present;
    wire [2*LANES-1:0] upper_stages;
    wire [LANES-1:0]   upper_present;

    gsd_neighbor #(
        .LANES (LANES)
    ) u_neighbor (
        .clk           (clk),
        .rst_n         (reset_n),
        .valid_2       (valid_2),
        .stages        (stages_2),
        .up_stage_2    (up_stage_2),
        .column_zero   (column_zero_2),
        .first_row     (first_row_2),
        .left_stages   (left_stages),
        .left_present  (left_present),
        .upper_stages  (upper_stages),
        .upper_present (upper_present)
    );

    // lanes, one for each sample of the beat
    wire [LANES-1:0] stored_bad;

    genvar i;

    generate
        for (i = 0; i < LANES; i = i + 1) begin : lane
            assign stages_2[2*i +: 2] = sample_2[16*i+14 +: 2];
            assign stored_bad[i] = status_word[16*i+15];

            gsd_lane #(
                .SEED ((i == 0) ? 16'hace1 : 16'h1d0f)
            ) u_lane (
                .clk              (clk),
                .rst_n            (reset_n),
                .test_mode        (test_mode),
                .valid_2          (valid_2),
                .valid_3          (valid_3),
                .valid_4          (valid_4),
                .valid_5          (valid_5),
                .sample_2         (sample_2[16*i +: 16]),
                .kind_2           (kind_2),
                .depth_2          (depth_2),
                .left_stage       (left_stages[2*i +: 2]),
                .left_present     (left_present[i]),
                .upper_stage      (upper_stages[2*i +: 2]),
                .upper_present    (upper_present[i]),
                .pedestal_medium  (pedestal_medium_word[16*i +: 16]),
                .pedestal_low     (pedestal_low_word[16*i +: 16]),
                .variance_medium  (variance_medium_word[16*i +: 16]),
                .variance_low     (variance_low_word[16*i +: 16]),
                .status           (status_word[16*i +: 16]),
                .weight_3         (weight_3),
                .mask_3           (mask_3),
                .count_limit_3    (count_limit_3),
                .weight_5         (weight_5),
                .variance_limit_5 (variance_limit_5),
                .load_6           (load_6),
                .settled_6        (settled_6),
                .flag_3           (flag_3[i]),
                .pedestal_word    (pedestal_next[16*i +: 16]),
                .variance_word    (variance_next[16*i +: 16]),
                .status_word      (status_next[16*i +: 16]),
                .newly_bad        (newly_bad[i])
            );
        end
    endgenerate

    gsd_egress #(
        .LANES (LANES)
    ) u_egress (
        .clk             (clk),
        .rst_n           (reset_n),
        .test_mode       (test_mode),
        .valid_2         (valid_2),
        .sample_2        (sample_2),
        .pedestal_medium (pedestal_medium_word),
        .pedestal_low    (pedestal_low_word),
        .stored_bad      (stored_bad),
        .valid_3         (valid_3),
        .first_3         (first_3),
        .flag_3          (flag_3),
        .header          (header),
        .out_valid       (out_valid),
        .out_first       (out_first),
        .out_header      (out_header),
        .out_data        (out_data)
    );

endmodule
