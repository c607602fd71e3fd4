module gsd_lane #(
    parameter [15:0] SEED = 16'hace1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        valid_2,
    input  wire        valid_3,
    input  wire        valid_4,
    input  wire        valid_5,

    input  wire [15:0] sample_2,
    input  wire [1:0]  kind_2,
    input  wire [2:0]  depth_2,
    input  wire [1:0]  left_stage,
    input  wire        left_present,
    input  wire [1:0]  upper_stage,
    input  wire        upper_present,
    input  wire [15:0] pedestal_medium,
    input  wire [15:0] pedestal_low,
    input  wire [15:0] variance_medium,
    input  wire [15:0] variance_low,
    input  wire [15:0] status,

    input  wire [2:0]  weight_3,
    input  wire [6:0]  mask_3,
    input  wire [6:0]  count_limit_3,
    input  wire [2:0]  weight_5,
    input  wire [15:0] variance_limit_5,
    input  wire        load_6,
    input  wire        settled_6,

    output reg         flag_3,
    output wire [15:0] pedestal_word,
    output wire [15:0] variance_word,
    output wire [15:0] status_word,
    output reg         newly_bad
);

    wire clk_3;
    wire clk_4;
    wire clk_5;
    wire clk_6;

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

    // stage checks
    wire [1:0]  stage = sample_2[15:14];
    wire [13:0] adc = sample_2[13:0];
    wire        dark = |kind_2;
    wire [1:0]  forced = {&kind_2, kind_2[1]};

    wire [3:0] history_differs;

    assign history_differs[0] = (depth_2 > 3'd0) & (stage != status[1:0]);
    assign history_differs[1] = (depth_2 > 3'd1) & (stage != status[3:2]);
    assign history_differs[2] = (depth_2 > 3'd2) & (stage != status[5:4]);
    assign history_differs[3] = (depth_2 > 3'd3) & (stage != status[7:6]);

    wire left_differs = left_present & (stage != left_stage);
    wire upper_differs = upper_present & (stage != upper_stage);
    wire mismatch = (stage != forced) | left_differs | upper_differs | (|history_differs);

    // count and history
    // a pixel that reports stage code 10 in a dark frame has a broken comparator, so its
    // count goes to its saturation value and the count rule flags it in this write-back
    wire       broken = dark & (stage == 2'b10);
    wire [6:0] count = status[14:8];
    wire [6:0] count_step = (mismatch & ~&count) ? count + 7'd1 : count;
    wire [6:0] count_next = broken ? 7'd127 : count_step;
    wire [7:0] history_next = {status[5:0], stage};

    // difference to the forced stage's pedestal
    wire        update = kind_2[1] & (stage == forced);
    wire [15:0] pedestal = kind_2[0] ? pedestal_low : pedestal_medium;
    wire [15:0] variance = kind_2[0] ? variance_low : variance_medium;
    wire [16:0] difference = {1'b0, adc, 2'b00} - {1'b0, pedestal};

    reg  [16:0] difference_3;
    reg  [15:0] pedestal_3;
    reg  [15:0] variance_3;
    reg         update_3;
    reg  [6:0]  count_3;
    reg  [7:0]  history_3;
    reg         bad_3;

    // outside dark frames the flag marks the invalid stage code
    always @(posedge clk_3 or negedge rst_n) begin
        if (!rst_n) begin
            difference_3 <= 17'd0;
            pedestal_3 <= 16'd0;
            variance_3 <= 16'd0;
            update_3 <= 1'b0;
            count_3 <= 7'd0;
            history_3 <= 8'd0;
            bad_3 <= 1'b0;
            flag_3 <= 1'b0;
        end else begin
            difference_3 <= difference;
            pedestal_3 <= pedestal;
            variance_3 <= variance;
            update_3 <= update;
            count_3 <= count_next;
            history_3 <= history_next;
            bad_3 <= status[15];
            flag_3 <= dark ? mismatch : (stage == 2'b10);
        end
    end

    // dither
    reg  [15:0] dither;
    wire [6:0]  dither_pedestal = dither[6:0] & mask_3;
    wire [6:0]  dither_variance = dither[14:8] & mask_3;
    wire [15:0] dither_next = {1'b0, dither[15:1]} ^ (dither[0] ? 16'hb400 : 16'h0000);

    // pedestal step
    // at n = 0 the weight and the dither are 0, so P + step is 4x and no load case is needed
    wire [17:0] dithered = {difference_3[16], difference_3} + {11'd0, dither_pedestal};
    wire [17:0] pedestal_step = $signed(dithered) >>> weight_3;
    wire        count_full = count_3 >= count_limit_3;

    reg  [15:0] pedestal_step_4;
    reg  [15:0] pedestal_4;
    reg  [15:0] variance_4;
    reg         update_4;
    reg  [6:0]  count_4;
    reg  [7:0]  history_4;
    reg         bad_4;
    reg         count_full_4;
    reg  [6:0]  dither_variance_4;

    // the generator runs on the free clock because its seed is not zero, and a gated register misses
    // a reset that is already low when a two-state simulation starts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dither <= SEED;
        end else if (valid_3) begin
            dither <= dither_next;
        end
    end

    always @(posedge clk_4 or negedge rst_n) begin
        if (!rst_n) begin
            pedestal_step_4 <= 16'd0;
            pedestal_4 <= 16'd0;
            variance_4 <= 16'd0;
            update_4 <= 1'b0;
            count_4 <= 7'd0;
            history_4 <= 8'd0;
            bad_4 <= 1'b0;
            count_full_4 <= 1'b0;
            dither_variance_4 <= 7'd0;
        end else begin
            pedestal_step_4 <= pedestal_step[15:0];
            pedestal_4 <= pedestal_3;
            variance_4 <= variance_3;
            update_4 <= update_3;
            count_4 <= count_3;
            history_4 <= history_3;
            bad_4 <= bad_3;
            count_full_4 <= count_full;
            dither_variance_4 <= dither_variance;
        end
    end

    wire [15:0] square_5;

    gsd_square u_square (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .first_enable  (valid_3),
        .second_enable (valid_4),
        .difference    (difference_3),
        .square        (square_5)
    );

    // pedestal update
    wire [15:0] pedestal_next = pedestal_4 + pedestal_step_4;

    reg  [15:0] pedestal_5;
    reg  [15:0] variance_5;
    reg         update_5;
    reg  [6:0]  count_5;
    reg  [7:0]  history_5;
    reg         bad_5;
    reg         count_full_5;
    reg  [6:0]  dither_variance_5;

    always @(posedge clk_5 or negedge rst_n) begin
        if (!rst_n) begin
            pedestal_5 <= 16'd0;
            variance_5 <= 16'd0;
            update_5 <= 1'b0;
            count_5 <= 7'd0;
            history_5 <= 8'd0;
            bad_5 <= 1'b0;
            count_full_5 <= 1'b0;
            dither_variance_5 <= 7'd0;
        end else begin
            pedestal_5 <= update_4 ? pedestal_next : pedestal_4;
            variance_5 <= variance_4;
            update_5 <= update_4;
            count_5 <= count_4;
            history_5 <= history_4;
            bad_5 <= bad_4;
            count_full_5 <= count_full_4;
            dither_variance_5 <= dither_variance_4;
        end
    end

    // variance step, and the room left under the limit
    wire [17:0] deviation = {2'b00, square_5} - {2'b00, variance_5} + {11'd0, dither_variance_5};
    wire [17:0] variance_step = $signed(deviation) >>> weight_5;
    wire [16:0] headroom = {1'b0, variance_limit_5} - {1'b0, variance_5};

    reg  [15:0] pedestal_6;
    reg  [15:0] variance_6;
    reg  [17:0] variance_step_6;
    reg  [16:0] headroom_6;
    reg         update_6;
    reg  [6:0]  count_6;
    reg  [7:0]  history_6;
    reg         bad_6;
    reg         count_full_6;

    always @(posedge clk_6 or negedge rst_n) begin
        if (!rst_n) begin
            pedestal_6 <= 16'd0;
            variance_6 <= 16'd0;
            variance_step_6 <= 18'd0;
            headroom_6 <= 17'd0;
            update_6 <= 1'b0;
            count_6 <= 7'd0;
            history_6 <= 8'd0;
            bad_6 <= 1'b0;
            count_full_6 <= 1'b0;
        end else begin
            pedestal_6 <= pedestal_5;
            variance_6 <= variance_5;
            variance_step_6 <= variance_step;
            headroom_6 <= headroom;
            update_6 <= update_5;
            count_6 <= count_5;
            history_6 <= history_5;
            bad_6 <= bad_5;
            count_full_6 <= count_full_5;
        end
    end

    // variance update and bad flag
    // V' > limit is tested as step > limit - V, so the compare runs beside the adder
    wire [15:0] variance_next = variance_6 + variance_step_6[15:0];
    wire        over_limit = $signed(variance_step_6) > $signed({headroom_6[16], headroom_6});
    wire        exceeded = update_6 & settled_6 & ~load_6 & over_limit;
    wire        bad_next = bad_6 | count_full_6 | exceeded;

    assign pedestal_word = pedestal_6;
    assign variance_word = update_6 ? (load_6 ? 16'd0 : variance_next) : variance_6;
    assign status_word = {bad_next, count_6, history_6};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newly_bad <= 1'b0;
        end else begin
            newly_bad <= bad_next & ~bad_6;
        end
    end

endmodule
