// Ring node core side

module mqe_ring_access (
    input core_clk,
    input core_rst_n,
    input ring_rst_n,
    input request,
    output reg req_valid,
    input rsp_valid,
    input rsp_error,
    input [63:0] rsp_data,
    output reg done,
    output reg active,
    output reg response_error,
    output reg [63:0] response_data
);
    /* verilator lint_off UNUSEDPARAM */
    `include "mqe_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    wire ring_alive;
    wire request_seen;
    reg request_last;
    reg busy;

    mqe_sync #(
        .WIDTH(2)
    ) u_ring_status (
        .clk(core_clk),
        .d({ring_rst_n, request}),
        .q({ring_alive, request_seen})
    );

    // start on a rising request only
    wire start = core_rst_n & request_seen & ~request_last & ring_alive & ~busy & ~done;
    wire answer = busy & rsp_valid;

    // An answer in the first cycle of a core reset still sets done, and done then
    // stays up through the reset until the ring side drops its request. The
    // access behind it has already taken place, so the ring side must see done.
    wire busy_next = core_rst_n & (start | (busy & ~rsp_valid));
    wire done_next = answer | (done & request_seen);

    // The last request resets to 1, so a request still high after a core reset
    // is never started a second time.
    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            request_last <= 1'b1;
            req_valid <= 1'b0;
        end else begin
            request_last <= request_seen;
            req_valid <= start;
        end
    end

    // handshake state, active is one flop because it crosses to the ring side
    always @(posedge core_clk) begin
        busy <= busy_next;
        done <= done_next;
        active <= busy_next | done_next;
    end

    // hold the answer for the ring side
    always @(posedge core_clk) begin
        if (answer) begin
            response_error <= rsp_error;
            response_data <= rsp_data;
        end
    end

endmodule
