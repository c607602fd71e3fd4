module gsd_ring_bridge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         request,
    input  wire         request_write,
    input  wire [15:0]  request_address,
    input  wire [31:0]  request_data,
    output reg          acknowledge,
    output reg  [1:0]   response_status,
    output reg  [31:0]  response_data,
    input  wire         idle,
    input  wire         burst_active,
    input  wire [1:0]   burst_kind,
    input  wire         frame_open,
    input  wire         held_valid,
    input  wire [127:0] frame_counts,
    input  wire [7:0]   error,
    output reg  [2:0]   k,
    output reg  [6:0]   count_limit,
    output reg  [15:0]  var_limit_medium,
    output reg  [15:0]  var_limit_low,
    output wire         bad_write,
    output wire [3:0]   bad_index,
    output wire [15:0]  bad_data,
    input  wire [255:0] bad_counts,
    output reg  [3:0]   mem_valid,
    output wire         mem_write,
    output wire [2:0]   mem_select,
    output wire [9:0]   mem_address,
    output wire [31:0]  mem_wdata,
    input  wire [127:0] mem_rdata,
    input  wire [3:0]   mem_done
);

    localparam [1:0] STATUS_OK = 2'b00;
    localparam [1:0] STATUS_BUSY = 2'b01;
    localparam [1:0] STATUS_ADDRESS = 2'b11;

    // request level from the ring side
    wire request_seen;

    gsd_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    reg deciding;
    reg waiting;

    wire take = request_seen & ~deciding & ~waiting & ~acknowledge;

    // copy of the request, taken once at the edge the level is seen
    reg        copy_write;
    reg [15:0] copy_address;
    reg [31:0] copy_data;
    wire       copy_clk;

    gsd_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (take),
        .test_mode (test_mode),
        .gated_clk (copy_clk)
    );

    // register hits, decoded from the request address and copied with it, so
    // that the read-back from the copy to the response takes a few levels;
    // like the copy, they sample the held request word of the ring side
    reg        copy_hit_low;
    reg        copy_hit_bad;
    reg        copy_hit_frame;
    reg [15:0] copy_hit_index;

    always @(posedge copy_clk) begin
        copy_write <= request_write;
        copy_address <= request_address;
        copy_data <= request_data;
        copy_hit_low <= (request_address[15:4] == 12'h000);
        copy_hit_bad <= (request_address[15:4] == 12'h001);
        copy_hit_frame <= (request_address[15:4] == 12'h002);
        copy_hit_index <= 16'd1 << request_address[3:0];
    end

    wire hit_ident = copy_hit_low & copy_hit_index[0];
    wire hit_control = copy_hit_low & copy_hit_index[1];
    wire hit_count_limit = copy_hit_low & copy_hit_index[2];
    wire hit_var_medium = copy_hit_low & copy_hit_index[3];
    wire hit_var_low = copy_hit_low & copy_hit_index[4];
    wire hit_status = copy_hit_low & copy_hit_index[5];
    wire hit_errors = copy_hit_low & copy_hit_index[6];
    wire hit_bad = copy_hit_bad;
    wire hit_frame = copy_hit_frame;

    // address decode
    wire memory = copy_address[15];
    wire memory_unused = copy_address[12] & (copy_address[11] | copy_address[10]);
    wire [1:0] partition = copy_address[14:13];

    wire hit_register = hit_ident | hit_control | hit_count_limit | hit_var_medium | hit_var_low
                      | hit_status | hit_errors | hit_bad | hit_frame;

    wire address_error = memory ? memory_unused : ~hit_register;
    wire memory_busy = memory & ~memory_unused & ~idle;
    wire memory_start = deciding & memory & ~memory_unused & idle;
    wire register_write = deciding & copy_write & ~memory & hit_register;

    // register read
    reg [7:0] errors;

    wire [3:0] index = copy_address[3:0];
    wire [5:0] status = {held_valid, frame_open, burst_kind, burst_active, idle};

    // counts at the copied index, an AND-OR of its one-hot register
    reg [15:0] bad_value;
    reg [7:0]  frame_value;
    integer    slot;

    always @(*) begin
        bad_value = 16'd0;
        frame_value = 8'd0;
        for (slot = 0; slot < 16; slot = slot + 1) begin
            bad_value = bad_value | ({16{copy_hit_index[slot]}} & bad_counts[16 * slot +: 16]);
            frame_value = frame_value | ({8{copy_hit_index[slot]}} & frame_counts[8 * slot +: 8]);
        end
    end

    // read value: an AND-OR of the registered hits, each hit selecting its
    // register's bits; at most one hit is set

    wire [31:0] read_value = ({32{hit_ident}} & 32'h47534401)
                           | ({32{hit_control}} & {29'd0, k})
                           | ({32{hit_count_limit}} & {25'd0, count_limit})
                           | ({32{hit_var_medium}} & {16'd0, var_limit_medium})
                           | ({32{hit_var_low}} & {16'd0, var_limit_low})
                           | ({32{hit_status}} & {26'd0, status})
                           | ({32{hit_errors}} & {24'd0, errors})
                           | ({32{hit_bad}} & {16'd0, bad_value})
                           | ({32{hit_frame}} & {24'd0, frame_value});

    // memory access to the selected partition
    wire memory_done = mem_done[partition];
    wire [31:0] memory_data = mem_rdata[32 * partition +: 32];

    assign mem_write = copy_write;
    assign mem_select = copy_address[12:10];
    assign mem_address = copy_address[9:0];
    assign mem_wdata = copy_data;

    // handshake
    wire respond = (deciding & ~memory_start) | (waiting & memory_done);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            deciding <= 1'b0;
            waiting <= 1'b0;
            acknowledge <= 1'b0;
            mem_valid <= 4'd0;
        end else begin
            deciding <= take;
            waiting <= memory_start | (waiting & ~memory_done);
            acknowledge <= respond | (acknowledge & request_seen);
            mem_valid[0] <= memory_start & (partition == 2'd0);
            mem_valid[1] <= memory_start & (partition == 2'd1);
            mem_valid[2] <= memory_start & (partition == 2'd2);
            mem_valid[3] <= memory_start & (partition == 2'd3);
        end

    // response holding register
    wire response_clk;

    gsd_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (respond),
        .test_mode (test_mode),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk)
        if (waiting) begin
            response_status <= STATUS_OK;
            response_data <= copy_write ? copy_data : memory_data;
        end else if (address_error) begin
            response_status <= STATUS_ADDRESS;
            response_data <= 32'd0;
        end else if (memory_busy) begin
            response_status <= STATUS_BUSY;
            response_data <= 32'd0;
        end else begin
            response_status <= STATUS_OK;
            response_data <= copy_write ? copy_data : read_value;
        end

    // writable registers; their gates stay open in reset, so that the reset values also load at a clock edge
    // for a simulation that starts with the reset already low
    wire control_clk;
    wire count_limit_clk;
    wire var_medium_clk;
    wire var_low_clk;

    gsd_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (~rst_n | (register_write & hit_control)),
        .test_mode (test_mode),
        .gated_clk (control_clk)
    );

    gsd_clock_gate u_count_limit_gate (
        .clk       (clk),
        .enable    (~rst_n | (register_write & hit_count_limit)),
        .test_mode (test_mode),
        .gated_clk (count_limit_clk)
    );

    gsd_clock_gate u_var_medium_gate (
        .clk       (clk),
        .enable    (~rst_n | (register_write & hit_var_medium)),
        .test_mode (test_mode),
        .gated_clk (var_medium_clk)
    );

    gsd_clock_gate u_var_low_gate (
        .clk       (clk),
        .enable    (~rst_n | (register_write & hit_var_low)),
        .test_mode (test_mode),
        .gated_clk (var_low_clk)
    );

    always @(posedge control_clk or negedge rst_n)
        if (!rst_n)
            k <= 3'd7;
        else
            k <= copy_data[2:0];

    always @(posedge count_limit_clk or negedge rst_n)
        if (!rst_n)
            count_limit <= 7'd16;
        else
            count_limit <= copy_data[6:0];

    always @(posedge var_medium_clk or negedge rst_n)
        if (!rst_n)
            var_limit_medium <= 16'h0190;
        else
            var_limit_medium <= copy_data[15:0];

    always @(posedge var_low_clk or negedge rst_n)
        if (!rst_n)
            var_limit_low <= 16'h0190;
        else
            var_limit_low <= copy_data[15:0];

    // sticky errors; a bit set in the cycle of its clearing write stays set
    wire [7:0] clear = (register_write & hit_errors) ? copy_data[7:0] : 8'd0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            errors <= 8'd0;
        else
            errors <= (errors & ~clear) | error;

    // bad count writes
    assign bad_write = register_write & hit_bad;
    assign bad_index = index;
    assign bad_data = copy_data[15:0];

endmodule
