// Top table ring access

module mqe_top_ring_access (
    clk,
    rst_n,
    req_valid,
    req_table,
    req_address,
    ring_take,
    c2_ring,
    limits_word,
    state_word,
    class_word,
    ring_pending,
    rsp_valid,
    rsp_error,
    rsp_data
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

localparam [RING_ADDR_BITS-1:0] SESSION_WORDS = SESSIONS[RING_ADDR_BITS-1:0];
localparam [RING_ADDR_BITS-1:0] CLASS_WORDS = CLASSES[RING_ADDR_BITS-1:0];

input clk;
input rst_n;

input req_valid;
input [1:0] req_table;
input [RING_ADDR_BITS-1:0] req_address;
input ring_take;
input c2_ring;
input [SESSION_WORD_BITS-1:0] limits_word;
input [SESSION_WORD_BITS-1:0] state_word;
input [CLASS_WORD_BITS-1:0] class_word;

output reg ring_pending;
output rsp_valid;
output rsp_error;
output reg [RING_DATA_BITS-1:0] rsp_data;

reg refused;

// Check the table and address range
reg in_range;
always @(*) begin
    case (req_table)
        TOP_TABLE_LIMITS,
        TOP_TABLE_STATE:
            in_range = req_address < SESSION_WORDS;
        TOP_TABLE_CLASS:
            in_range = req_address < CLASS_WORDS;
        default:
            in_range = 1'b0;
    endcase
end

// Hold a good request until cycle 1 takes it
always @(posedge clk) begin
    if (!rst_n) begin
        ring_pending <= 1'b0;
        refused <= 1'b0;
    end else begin
        ring_pending <= (ring_pending & ~ring_take) | (req_valid & in_range);
        refused <= req_valid & ~in_range;
    end
end

// Answer from the macro output in cycle 2
assign rsp_valid = c2_ring | refused;
assign rsp_error = refused;

always @(*) begin
    case (req_table)
        TOP_TABLE_LIMITS:
            rsp_data = limits_word;
        TOP_TABLE_STATE:
            rsp_data = state_word;
        default:
            rsp_data = {{(RING_DATA_BITS-CLASS_WORD_BITS){1'b0}}, class_word};
    endcase
end

endmodule
