module gsd_sequencer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         beat_valid,
    input  wire [127:0] beat_data,
    input  wire [15:0]  up_stage,
    input  wire         hdr_valid,
    input  wire [15:0]  hdr_data,
    input  wire [2:0]   k,
    input  wire [6:0]   count_limit,
    input  wire [15:0]  var_limit_medium,
    input  wire [15:0]  var_limit_low,
    output wire         accept,
    output reg  [3:0]   part_valid,
    output wire [127:0] part_data,
    output wire [15:0]  part_up_stage,
    output wire [23:0]  part_beat,
    output wire [3:0]   part_first,
    output wire         part0_row0,
    output wire [7:0]   part_kind,
    output wire [11:0]  part_w,
    output wire [11:0]  part_h,
    output wire [3:0]   part_load,
    output wire [3:0]   part_settled,
    output wire [27:0]  part_count_limit,
    output wire [63:0]  part_var_limit,
    output wire [63:0]  part_header,
    output wire [4:0]   error,
    output wire         idle,
    output reg          burst_active,
    output wire [1:0]   burst_kind,
    output reg          frame_open,
    output reg          held_valid,
    output wire [127:0] frame_counts
);

    reg  [5:0]  beat_count;
    reg  [1:0]  burst_kind_reg;
    reg  [15:0] held_header;
    reg  [3:0]  quiet_count;

    reg  [15:0] frame_header;
    reg         frame_last;
    reg  [1:0]  frame_kind;
    reg  [7:0]  frame_n;
    reg  [2:0]  frame_k;
    reg  [6:0]  frame_count_limit;
    reg  [15:0] frame_var_limit;

    // beats
    assign accept = beat_valid & frame_open;

    wire closing = accept & (beat_count == 6'd63);
    wire burst_ends = closing & frame_last;
    wire burst_remains = burst_active & ~burst_ends;

    // headers, in the order of the frame rules
    wire slot_free = ~frame_open | closing;
    wire open_held = held_valid & slot_free;
    wire open_new = ~held_valid & hdr_valid & slot_free;
    wire opening = open_held | open_new;
    wire hold_new = hdr_valid & (held_valid ? slot_free : ~slot_free);
    wire drop_new = hdr_valid & held_valid & ~slot_free;

    wire [15:0] header = held_valid ? held_header : hdr_data;
    wire [3:0]  storage_cell = header[3:0];

    // burst rules
    wire start = opening & header[6];
    wire resume = opening & ~header[6] & burst_remains;
    wire stray = opening & ~header[6] & ~burst_remains;

    wire [1:0] kind_next = start ? header[5:4] : (resume ? burst_kind_reg : 2'b00);

    assign error[0] = hold_new;
    assign error[1] = drop_new;
    assign error[2] = beat_valid & ~frame_open;
    assign error[3] = stray;
    assign error[4] = start & burst_remains;

    // frame count n of the opening frame
    wire [7:0] n = start ? 8'd0 : frame_counts[8 * storage_cell +: 8];
    wire [7:0] n_next = (n == 8'd255) ? n : n + 8'd1;

    // frame and burst state
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            frame_open <= 1'b0;
            beat_count <= 6'd0;
            held_valid <= 1'b0;
            burst_active <= 1'b0;
            quiet_count <= 4'd12;
        end else begin
            frame_open <= opening | (frame_open & ~closing);
            if (accept)
                beat_count <= beat_count + 6'd1;
            if (hold_new)
                held_valid <= 1'b1;
            else if (open_held)
                held_valid <= 1'b0;
            if (start)
                burst_active <= 1'b1;
            else if (burst_ends)
                burst_active <= 1'b0;
            if (accept)
                quiet_count <= 4'd0;
            else if (quiet_count != 4'd12)
                quiet_count <= quiet_count + 4'd1;
        end

    wire held_clk;
    wire burst_clk;
    wire frame_clk;

    gsd_clock_gate u_held_gate (
        .clk       (clk),
        .enable    (hold_new),
        .test_mode (test_mode),
        .gated_clk (held_clk)
    );

    gsd_clock_gate u_burst_gate (
        .clk       (clk),
        .enable    (start),
        .test_mode (test_mode),
        .gated_clk (burst_clk)
    );

    gsd_clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (opening),
        .test_mode (test_mode),
        .gated_clk (frame_clk)
    );

    always @(posedge held_clk)
        held_header <= hdr_data;

    always @(posedge burst_clk)
        burst_kind_reg <= header[5:4];

    // settings are sampled when the frame opens
    always @(posedge frame_clk) begin
        frame_header <= header;
        frame_last <= header[7];
        frame_kind <= kind_next;
        frame_n <= n;
        frame_k <= k;
        frame_count_limit <= count_limit;
        frame_var_limit <= (kind_next == 2'b11) ? var_limit_low : var_limit_medium;
    end

    // frame counts; their gates stay open in reset, so that the clear also happens at a clock edge
    // for a simulation that starts with the reset already low
    genvar c;

    generate
        for (c = 0; c < 16; c = c + 1) begin : frame_count
            reg  [7:0] value;
            wire       count_clk;

            gsd_clock_gate u_count_gate (
                .clk       (clk),
                .enable    (~rst_n | start | (resume & (storage_cell == c))),
                .test_mode (test_mode),
                .gated_clk (count_clk)
            );

            always @(posedge count_clk or negedge rst_n)
                if (!rst_n)
                    value <= 8'd0;
                else
                    value <= (storage_cell == c) ? n_next : 8'd0;

            assign frame_counts[8 * c +: 8] = value;
        end
    endgenerate

    // idle and status
    assign idle = ~burst_active & ~frame_open & ~held_valid & ~hdr_valid & (quiet_count == 4'd12);
    assign burst_kind = burst_active ? burst_kind_reg : 2'b00;

    // weights of the open frame, from n and K as sampled at its opening
    reg [3:0] log_n;

    always @(*) begin
        if (frame_n == 8'd255)
            log_n = 4'd8;
        else if (frame_n >= 8'd127)
            log_n = 4'd7;
        else if (frame_n >= 8'd63)
            log_n = 4'd6;
        else if (frame_n >= 8'd31)
            log_n = 4'd5;
        else if (frame_n >= 8'd15)
            log_n = 4'd4;
        else if (frame_n >= 8'd7)
            log_n = 4'd3;
        else if (frame_n >= 8'd3)
            log_n = 4'd2;
        else if (frame_n != 8'd0)
            log_n = 4'd1;
        else
            log_n = 4'd0;
    end

    wire [2:0] frame_w = (log_n > {1'b0, frame_k}) ? frame_k : log_n[2:0];
    wire [2:0] frame_h = (frame_n > 8'd4) ? 3'd4 : frame_n[2:0];
    wire       frame_load = (frame_n == 8'd0);
    wire       frame_settled = (frame_w == frame_k);

    // one register set per partition, placed beside its west edge
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            part_valid <= 4'd0;
        else
            part_valid <= {4{accept}};

    wire [3:0] stage_clk;
    genvar p;

    generate
        for (p = 0; p < 4; p = p + 1) begin : stage
            reg [31:0] data;
            reg [3:0]  up;
            reg [5:0]  beat;
            reg        first;
            reg [1:0]  kind;
            reg [2:0]  w;
            reg [2:0]  h;
            reg        load;
            reg        settled;
            reg [6:0]  limit;
            reg [15:0] var_limit;
            reg [15:0] frame;

            gsd_clock_gate u_stage_gate (
                .clk       (clk),
                .enable    (accept),
                .test_mode (test_mode),
                .gated_clk (stage_clk[p])
            );

            always @(posedge stage_clk[p]) begin
                data <= beat_data[32 * p +: 32];
                up <= up_stage[4 * p +: 4];
                beat <= beat_count;
                first <= (beat_count == 6'd0);
                kind <= frame_kind;
                w <= frame_w;
                h <= frame_h;
                load <= frame_load;
                settled <= frame_settled;
                limit <= frame_count_limit;
                var_limit <= frame_var_limit;
                frame <= frame_header;
            end

            assign part_data[32 * p +: 32] = data;
            assign part_up_stage[4 * p +: 4] = up;
            assign part_beat[6 * p +: 6] = beat;
            assign part_first[p] = first;
            assign part_kind[2 * p +: 2] = kind;
            assign part_w[3 * p +: 3] = w;
            assign part_h[3 * p +: 3] = h;
            assign part_load[p] = load;
            assign part_settled[p] = settled;
            assign part_count_limit[7 * p +: 7] = limit;
            assign part_var_limit[16 * p +: 16] = var_limit;
            assign part_header[16 * p +: 16] = frame;
        end
    endgenerate

    // only partition 0 holds sensor row 0
    reg stage_row0;

    always @(posedge stage_clk[0])
        stage_row0 <= (beat_count[5:4] == 2'd0);

    assign part0_row0 = stage_row0;

endmodule
