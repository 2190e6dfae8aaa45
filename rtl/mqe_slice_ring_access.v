// Slice ring access

module mqe_slice_ring_access (
    clk,
    rst_n,
    req_valid,
    req_table,
    req_addr_high,
    ring_taken,
    def_write,
    def_read_done,
    def_data,
    quote_done,
    quote_data,
    ready,
    rsp_valid,
    rsp_error,
    rsp_data
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

input clk;
input rst_n;
input req_valid;
input [1:0] req_table;
input [RING_ADDR_BITS-LOCAL_SERIES_BITS-1:0] req_addr_high;
input ring_taken;
input def_write;
input def_read_done;
input [DEF_WORD_BITS-1:0] def_data;
input quote_done;
input [QUOTE_BITS-1:0] quote_data;
output ready;
output rsp_valid;
output rsp_error;
output [RING_DATA_BITS-1:0] rsp_data;

reg pending;
reg address_ok;

// Check table and address
wire series_table = (req_table == SLICE_TABLE_SERIES);
wire quote_table = (req_table == SLICE_TABLE_QUOTE);
wire series_in_range = (req_addr_high == {(RING_ADDR_BITS-LOCAL_SERIES_BITS){1'b0}});
wire quote_in_range = (req_addr_high[RING_ADDR_BITS-LOCAL_SERIES_BITS-1:SLOT_BITS] == {(RING_ADDR_BITS-LOCAL_SERIES_BITS-SLOT_BITS){1'b0}});
wire in_range = (series_table & series_in_range) | (quote_table & quote_in_range);
wire refuse = pending & ~address_ok;

assign ready = pending & address_ok;

// Hold the request until issue
// The node holds req_* from its request until the answer, and the check
// result taken with the request stays valid until then.
always @(posedge clk) begin
    if (!rst_n) begin
        pending <= 1'b0;
    end else if (req_valid) begin
        pending <= 1'b1;
    end else if (ring_taken | refuse) begin
        pending <= 1'b0;
    end
end

always @(posedge clk) begin
    if (req_valid) begin
        address_ok <= in_range;
    end
end

// Answer the node
// A write is answered in the cycle whose closing edge performs it. A core
// reset then stops both the write and its answer or neither.
assign rsp_valid = refuse | def_write | def_read_done | quote_done;
assign rsp_error = refuse;
assign rsp_data = def_read_done ? def_data : quote_data;

endmodule
