module gsd_ring_node #(
    parameter [2:0] NODE = 3'd0
) (
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        core_rst_n,
    input  wire        ring_in_valid,
    input  wire [55:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [55:0] ring_out_data,
    output reg         request,
    output reg         request_write,
    output reg  [15:0] request_address,
    output reg  [31:0] request_data,
    input  wire        acknowledge,
    input  wire [1:0]  response_status,
    input  wire [31:0] response_data
);

    localparam [1:0] KIND_REQUEST = 2'b00;
    localparam [1:0] KIND_RESPONSE = 2'b01;
    localparam [1:0] KIND_SLOT = 2'b10;

    localparam [1:0] STATUS_BUSY = 2'b01;
    localparam [1:0] STATUS_CORE_RESET = 2'b10;

    // crossings from the core side
    wire acknowledge_seen;
    wire core_in_reset;

    // starts high so that the node drains a response held across a ring reset
    gsd_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1)
    ) u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // this copy alone decides core in reset, so every ring register sees it at the same edge
    gsd_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1)
    ) u_core_reset_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (~core_rst_n),
        .q     (core_in_reset)
    );

    // flit decode
    wire [1:0] kind = ring_in_data[55:54];
    wire       for_node = ring_in_valid & (ring_in_data[50:48] == NODE);
    wire       is_request = for_node & (kind == KIND_REQUEST);
    wire       is_slot = for_node & (kind == KIND_SLOT);

    reg pending;
    reg ready;
    reg reset_answer;
    reg sent;
    // the request's status field (52:51), 00 by the flit format, held with
    // the request so that its slot is recognized whatever a requester sends
    reg [1:0] request_status;

    wire take = is_request & ~core_in_reset & ~pending & ~acknowledge_seen;
    wire answer_reset = is_request & core_in_reset;
    wire answer_busy = is_request & ~core_in_reset & (pending | acknowledge_seen);
    // A reserved slot is this request's only if it carries all of the
    // request's fields, its data included: the slot of a request lost in a
    // ring reset can come round while a newer request is pending, and is then
    // answered busy unless it equals the pending request in every field. The
    // node field matches, since the slot is for this node.
    wire own_slot = is_slot & pending & (ring_in_data[53:51] == {request_write, request_status}) &
                    (ring_in_data[47:32] == request_address) & (ring_in_data[31:0] == request_data);
    wire slot_busy = is_slot & ~own_slot;
    wire fill = own_slot & ready & ~sent;

    // request and response state
    always @(posedge ring_clk or negedge rst_n)
        if (!rst_n) begin
            pending <= 1'b0;
            request <= 1'b0;
            ready <= 1'b0;
            reset_answer <= 1'b0;
            sent <= 1'b0;
        end else begin
            if (take)
                pending <= 1'b1;
            else if (sent & ~acknowledge_seen)
                pending <= 1'b0;

            if (take)
                request <= 1'b1;
            else if (core_in_reset | fill)
                request <= 1'b0;

            // an acknowledge seen at the same edge as the core reset wins
            if (take)
                ready <= 1'b0;
            else if (pending & ~ready & (acknowledge_seen | core_in_reset)) begin
                ready <= 1'b1;
                reset_answer <= ~acknowledge_seen;
            end

            if (take)
                sent <= 1'b0;
            else if (fill)
                sent <= 1'b1;
        end

    // request holding register
    wire hold_clk;

    gsd_clock_gate u_hold_gate (
        .clk       (ring_clk),
        .enable    (take),
        .test_mode (test_mode),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk) begin
        request_write <= ring_in_data[53];
        request_status <= ring_in_data[52:51];
        request_address <= ring_in_data[47:32];
        request_data <= ring_in_data[31:0];
    end

    // outgoing flit
    wire [1:0]  fill_status = reset_answer ? STATUS_CORE_RESET : response_status;
    wire [31:0] fill_data = reset_answer ? 32'd0 : response_data;

    reg [55:0] flit;

    always @(*) begin
        flit = ring_in_data;
        if (take)
            flit[55:54] = KIND_SLOT;
        if (answer_reset) begin
            flit[55:54] = KIND_RESPONSE;
            flit[52:51] = STATUS_CORE_RESET;
            flit[31:0] = 32'd0;
        end
        if (answer_busy | slot_busy) begin
            flit[55:54] = KIND_RESPONSE;
            flit[52:51] = STATUS_BUSY;
            flit[31:0] = 32'd0;
        end
        if (fill) begin
            flit[55:54] = KIND_RESPONSE;
            flit[52:51] = fill_status;
            flit[31:0] = fill_data;
        end
    end

    always @(posedge ring_clk or negedge rst_n)
        if (!rst_n)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= ring_in_valid;

    always @(posedge ring_clk)
        ring_out_data <= flit;

endmodule
