// Configuration ring node

module mqe_ring_node (
    input ring_clk,
    input ring_rst_n,
    input [7:0] rx_data,
    input rx_valid,
    output [7:0] tx_data,
    output tx_valid,
    input core_clk,
    input core_rst_n,
    output req_valid,
    output req_write,
    output [1:0] req_table,
    output [15:0] req_addr,
    output [63:0] req_data,
    input rsp_valid,
    input rsp_error,
    input [63:0] rsp_data
);
    /* verilator lint_off UNUSEDPARAM */
    `include "mqe_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    // frame layout
    localparam integer ADDRESS_BYTES = RING_ADDR_BITS / RING_BITS;
    localparam integer DATA_BYTES = RING_DATA_BITS / RING_BITS;
    localparam integer INDEX_BITS = $clog2(RING_FRAME_BYTES + 1);
    localparam integer ADDRESS_POSITION = 2;
    localparam integer DATA_POSITION = ADDRESS_POSITION + ADDRESS_BYTES;
    localparam integer RESULT_POSITION = DATA_POSITION + DATA_BYTES;
    localparam [INDEX_BITS-1:0] HOP_BYTE = 0;
    localparam [INDEX_BITS-1:0] COMMAND_BYTE = 1;
    localparam [INDEX_BITS-1:0] ADDRESS_BYTE = ADDRESS_POSITION[INDEX_BITS-1:0];
    localparam [INDEX_BITS-1:0] DATA_BYTE = DATA_POSITION[INDEX_BITS-1:0];
    localparam [INDEX_BITS-1:0] RESULT_BYTE = RESULT_POSITION[INDEX_BITS-1:0];
    localparam [INDEX_BITS-1:0] INDEX_FULL = {INDEX_BITS{1'b1}};
    localparam [RING_BITS-1:0] RESULT_DONE = 1;
    localparam [RING_BITS-1:0] RESULT_ERROR = 2;

    // delay line stages, stage 0 takes rx and the last stage drives tx
    localparam integer LAST_STAGE = RING_NODE_DELAY - 1;
    localparam integer OUT_STAGE = LAST_STAGE - 1;

    // Once the cycle after the result byte shows valid low, byte i of the
    // frame sits in stage RESULT_BYTE + 1 - i. The write is launched from there.
    localparam integer END_STAGE = RESULT_POSITION + 1;

    // access states
    localparam [1:0] ACCESS_IDLE = 2'd0;
    localparam [1:0] ACCESS_REQUEST = 2'd1;
    localparam [1:0] ACCESS_ABORT = 2'd2;

    // An abort waits for a done raised up to one core cycle after the reset,
    // which crosses in its own synchronizer. Entering the abort state covers
    // that, and the wait adds two ring cycles of margin.
    localparam [1:0] ABORT_WAIT = 2'd2;

    integer stage;
    integer position;

    // core side of the crossing
    wire core_done;
    wire core_active;
    wire core_response_error;
    wire [RING_DATA_BITS-1:0] core_response_data;
    wire core_alive;
    wire active_seen;
    wire done_seen;
    reg access_request;

    mqe_ring_access u_access (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .ring_rst_n(ring_rst_n),
        .request(access_request),
        .req_valid(req_valid),
        .rsp_valid(rsp_valid),
        .rsp_error(rsp_error),
        .rsp_data(rsp_data),
        .done(core_done),
        .active(core_active),
        .response_error(core_response_error),
        .response_data(core_response_data)
    );

    mqe_sync #(
        .WIDTH(3)
    ) u_core_status (
        .clk(ring_clk),
        .d({core_rst_n, core_active, core_done}),
        .q({core_alive, active_seen, done_seen})
    );

    // delay line
    reg rx_valid_last;
    reg [RING_NODE_DELAY-1:0] line_valid;
    reg [RING_NODE_DELAY-1:1] line_mark;
    reg [RING_BITS-1:0] line_data [0:LAST_STAGE];

    // incoming frame
    reg [INDEX_BITS-1:0] in_index;
    reg in_selected;
    reg in_write;
    reg [1:0] in_table;
    reg in_command_ok;
    reg [RING_BITS-1:0] in_address_low;
    reg in_access;
    reg in_result_seen;

    // access waiting for the crossing
    reg pending_valid;
    reg [1:0] pending_table;
    reg [RING_ADDR_BITS-1:0] pending_address;

    // access in the crossing
    reg [1:0] access_state;
    reg [1:0] abort_count;
    reg access_owned;
    reg hold_write;
    reg [1:0] hold_table;
    reg [RING_ADDR_BITS-1:0] hold_address;
    reg [RING_DATA_BITS-1:0] hold_data;

    // result for the oldest frame with an access
    reg result_valid;
    reg result_error;
    reg [RING_DATA_BITS-1:0] result_data;

    // outgoing frame
    reg [INDEX_BITS-1:0] out_index;
    reg out_selected;
    reg out_late;
    reg [RING_BITS-1:0] out_next;

    // take bytes only of a frame whose start was seen
    wire take = rx_valid & (~rx_valid_last | line_valid[0]);

    // decode the incoming frame
    wire in_byte = line_valid[0];
    wire [RING_BITS-1:0] in_data = line_data[0];
    wire in_exact_end = ~in_byte & in_result_seen;

    // Active and done fall on one core edge but cross in separate flops, so
    // both must read low before a launch can trust a later done.
    wire access_idle = (access_state == ACCESS_IDLE) & ~active_seen & ~done_seen;

    wire read_try = in_byte & (in_index == DATA_BYTE - 1'b1) & in_selected & in_command_ok & ~in_write & core_alive;
    wire read_start = read_try & access_idle & ~pending_valid;
    wire read_defer = read_try & ~access_idle & ~pending_valid;
    wire write_start = in_exact_end & in_selected & in_command_ok & in_write & core_alive & access_idle & ~pending_valid;

    // decode the outgoing frame
    wire out_byte = line_valid[OUT_STAGE];
    wire [RING_BITS-1:0] out_data = line_data[OUT_STAGE];
    wire out_marked = line_mark[OUT_STAGE];
    wire out_last = ~line_valid[OUT_STAGE-1];
    wire [INDEX_BITS-1:0] out_position = ~line_valid[LAST_STAGE] ? {INDEX_BITS{1'b0}} :
                                         (out_index == INDEX_FULL) ? INDEX_FULL : out_index + 1'b1;
    wire out_data_byte = (out_position >= DATA_BYTE) & (out_position < RESULT_BYTE);
    wire [INDEX_BITS-1:0] out_data_index = out_position - DATA_BYTE;

    // release the oldest access at the last byte of its frame
    wire access_claimed = (access_state != ACCESS_IDLE) & access_owned;
    wire out_release = out_byte & out_marked & out_last;
    wire release_result = out_release & result_valid;
    wire release_access = out_release & ~result_valid & access_claimed;
    wire release_pending = out_release & ~result_valid & ~access_claimed & pending_valid;

    wire pending_start = pending_valid & access_idle & ~release_pending;

    // finish the access, into the result register unless its frame has gone
    wire access_answered = (access_state != ACCESS_IDLE) & done_seen;
    wire abort_expired = (access_state == ACCESS_ABORT) & (abort_count == 2'd0) & ~done_seen;
    wire access_finish = (access_answered | abort_expired) & (~result_valid | ~access_owned);
    wire result_load = access_finish & access_owned & ~release_access;

    // advance the delay line
    always @(posedge ring_clk) begin
        line_data[0] <= rx_data;
        for (stage = 1; stage < LAST_STAGE; stage = stage + 1) begin
            line_data[stage] <= line_data[stage-1];
        end
        line_data[LAST_STAGE] <= out_next;
    end

    // The previous valid follows the input through a reset too, so a frame
    // under way when the reset ends is dropped to its end, and a frame that
    // starts in the first cycle after it is taken.
    always @(posedge ring_clk) begin
        rx_valid_last <= rx_valid;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            line_valid <= {RING_NODE_DELAY{1'b0}};
        end else begin
            line_valid <= {line_valid[LAST_STAGE-1:0], take};
        end
    end

    // mark the bytes of a frame that owns an access
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            line_mark <= {(RING_NODE_DELAY-1){1'b0}};
        end else begin
            line_mark[1] <= in_byte & (in_access | read_start | read_defer);
            line_mark[2] <= line_mark[1] | write_start;
            for (stage = 3; stage < RING_NODE_DELAY; stage = stage + 1) begin
                line_mark[stage] <= line_mark[stage-1];
            end
        end
    end

    // track the incoming frame
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            in_index <= {INDEX_BITS{1'b0}};
            in_access <= 1'b0;
            in_result_seen <= 1'b0;
        end else begin
            if (!in_byte) begin
                in_index <= {INDEX_BITS{1'b0}};
            end else if (in_index != INDEX_FULL) begin
                in_index <= in_index + 1'b1;
            end
            if (!in_byte) begin
                in_access <= 1'b0;
            end else if (read_start || read_defer) begin
                in_access <= 1'b1;
            end
            in_result_seen <= in_byte & (in_index == RESULT_BYTE);
        end
    end

    // capture the command fields
    always @(posedge ring_clk) begin
        if (in_byte && in_index == HOP_BYTE) begin
            in_selected <= (in_data == {RING_BITS{1'b0}});
        end
        if (in_byte && in_index == COMMAND_BYTE) begin
            in_write <= in_data[7];
            in_table <= in_data[1:0];
            in_command_ok <= (in_data[6:2] == 5'd0);
        end
        if (in_byte && in_index == ADDRESS_BYTE) begin
            in_address_low <= in_data;
        end
    end

    // park a read that finds the crossing in use
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            pending_valid <= 1'b0;
        end else if (read_defer) begin
            pending_valid <= 1'b1;
        end else if (pending_start || release_pending) begin
            pending_valid <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (read_defer) begin
            pending_table <= in_table;
            pending_address <= {in_data, in_address_low};
        end
    end

    // load the command hold registers
    always @(posedge ring_clk) begin
        if (write_start) begin
            hold_write <= 1'b1;
            hold_table <= in_table;
            for (position = 0; position < ADDRESS_BYTES; position = position + 1) begin
                hold_address[position*RING_BITS +: RING_BITS] <= line_data[END_STAGE-ADDRESS_POSITION-position];
            end
            for (position = 0; position < DATA_BYTES; position = position + 1) begin
                hold_data[position*RING_BITS +: RING_BITS] <= line_data[END_STAGE-DATA_POSITION-position];
            end
        end else if (read_start) begin
            hold_write <= 1'b0;
            hold_table <= in_table;
            hold_address <= {in_data, in_address_low};
        end else if (pending_start) begin
            hold_write <= 1'b0;
            hold_table <= pending_table;
            hold_address <= pending_address;
        end
    end

    // run the request and acknowledge handshake
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            access_state <= ACCESS_IDLE;
            access_request <= 1'b0;
            access_owned <= 1'b0;
            abort_count <= 2'd0;
        end else begin
            case (access_state)
                ACCESS_IDLE: begin
                    if (read_start || write_start) begin
                        access_state <= ACCESS_REQUEST;
                        access_request <= 1'b1;
                        access_owned <= 1'b1;
                    end else if (pending_start) begin
                        access_owned <= 1'b1;
                        if (core_alive) begin
                            access_state <= ACCESS_REQUEST;
                            access_request <= 1'b1;
                        end else begin
                            access_state <= ACCESS_ABORT;
                            abort_count <= ABORT_WAIT;
                        end
                    end
                end
                ACCESS_REQUEST: begin
                    if (access_finish) begin
                        access_state <= ACCESS_IDLE;
                        access_request <= 1'b0;
                    end else if (!done_seen && !core_alive) begin
                        access_state <= ACCESS_ABORT;
                        abort_count <= ABORT_WAIT;
                    end
                end
                default: begin
                    if (access_finish) begin
                        access_state <= ACCESS_IDLE;
                        access_request <= 1'b0;
                    end else if (abort_count != 2'd0) begin
                        abort_count <= abort_count - 2'd1;
                    end
                end
            endcase
            if (release_access) begin
                access_owned <= 1'b0;
            end
        end
    end

    // keep the result until its frame has passed
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            result_valid <= 1'b0;
        end else if (result_load) begin
            result_valid <= 1'b1;
        end else if (release_result) begin
            result_valid <= 1'b0;
        end
    end

    always @(posedge ring_clk) begin
        if (result_load) begin
            result_error <= abort_expired | core_response_error;
            result_data <= core_response_data;
        end
    end

    // track the outgoing frame
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            out_index <= {INDEX_BITS{1'b0}};
            out_selected <= 1'b0;
            out_late <= 1'b0;
        end else begin
            out_index <= out_position;
            if (out_byte && out_position == HOP_BYTE) begin
                out_selected <= (out_data == {RING_BITS{1'b0}});
                out_late <= 1'b0;
            end else if (out_byte && out_marked && out_position == DATA_BYTE && !result_valid) begin
                out_late <= 1'b1;
            end
        end
    end

    // rewrite the hop, read data and result bytes
    always @(*) begin
        out_next = out_data;
        if (out_position == HOP_BYTE) begin
            out_next = out_data - 1'b1;
        end else if (out_marked && out_data_byte && result_valid && !out_late) begin
            out_next = result_data[out_data_index*RING_BITS +: RING_BITS];
        end else if (out_selected && out_position == RESULT_BYTE) begin
            if (out_marked && out_last && result_valid && !result_error && !out_late) begin
                out_next = RESULT_DONE;
            end else begin
                out_next = RESULT_ERROR;
            end
        end
    end

    assign tx_data = line_data[LAST_STAGE];
    assign tx_valid = line_valid[LAST_STAGE] & ring_rst_n;

    assign req_write = hold_write;
    assign req_table = hold_table;
    assign req_addr = hold_address;
    assign req_data = hold_data;

endmodule
