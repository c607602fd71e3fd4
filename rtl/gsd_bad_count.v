module gsd_bad_count (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [7:0]   bad_set,
    input  wire [3:0]   bad_cell,
    input  wire         write,
    input  wire [3:0]   write_index,
    input  wire [15:0]  write_data,
    output wire [255:0] counts
);

    // port registers of the partitions' reports
    reg [7:0] report;
    reg [3:0] report_cell;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            report <= 8'd0;
        else
            report <= bad_set;

    always @(posedge clk)
        report_cell <= bad_cell;

    // count of the reported cell, as it stands after this edge's update
    reg  [3:0]  flags;
    reg  [3:0]  update_cell;
    reg  [15:0] current;

    wire [3:0] report_flags = {3'd0, report[0]} + {3'd0, report[1]} + {3'd0, report[2]} + {3'd0, report[3]}
                            + {3'd0, report[4]} + {3'd0, report[5]} + {3'd0, report[6]} + {3'd0, report[7]};

    wire        reported = |report;
    wire        updated = |flags;
    wire [16:0] sum = {1'b0, current} + {13'd0, flags};
    wire [15:0] sum_limited = sum[16] ? 16'hffff : sum[15:0];

    reg [15:0] current_next;

    always @(*) begin
        if (write & (write_index == report_cell))
            current_next = write_data;
        else if (updated & (update_cell == report_cell))
            current_next = sum_limited;
        else
            current_next = counts[16 * report_cell +: 16];
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            flags <= 4'd0;
        else
            flags <= report_flags;

    wire current_clk;

    gsd_clock_gate u_current_gate (
        .clk       (clk),
        .enable    (reported),
        .test_mode (test_mode),
        .gated_clk (current_clk)
    );

    always @(posedge current_clk) begin
        update_cell <= report_cell;
        current <= current_next;
    end

    // a ring write wins over the increment of the same cycle; the gates stay open in reset as in the sequencer
    genvar c;

    generate
        for (c = 0; c < 16; c = c + 1) begin : count
            reg  [15:0] value;
            wire        written = write & (write_index == c);
            wire        count_clk;

            gsd_clock_gate u_count_gate (
                .clk       (clk),
                .enable    (~rst_n | written | (updated & (update_cell == c))),
                .test_mode (test_mode),
                .gated_clk (count_clk)
            );

            always @(posedge count_clk or negedge rst_n)
                if (!rst_n)
                    value <= 16'd0;
                else if (written)
                    value <= write_data;
                else
                    value <= sum_limited;

            assign counts[16 * c +: 16] = value;
        end
    endgenerate

endmodule
