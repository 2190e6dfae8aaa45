// Slice issue stage

module mqe_slice_issue (
    clk,
    rst_n,
    scan_en,
    head_valid,
    head_series,
    head_class,
    head_quote,
    head_bid_product,
    head_ask_product,
    head_reference,
    head_band,
    head_slot,
    head_max_quantity,
    head_max_notional,
    head_tag,
    ring_ready,
    ring_table,
    ring_write,
    ring_addr,
    ring_data,
    rep_released,
    entry_dropped,
    pop,
    ring_taken,
    def_read,
    def_write,
    quote_read,
    access_local,
    access_slot,
    r1_valid,
    r1_def_read,
    r1_entry,
    r1_ring_write,
    r1_series,
    r1_class,
    r1_quote,
    r1_bid_product,
    r1_ask_product,
    r1_reference,
    r1_band,
    r1_slot,
    r1_max_quantity,
    r1_max_notional,
    r1_tag
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

localparam integer RESERVED_BITS = $clog2(REP_BUFFER_DEPTH + 1);
localparam [RESERVED_BITS-1:0] RESERVED_LIMIT = REP_BUFFER_DEPTH[RESERVED_BITS-1:0];

input clk;
input rst_n;
input scan_en;
input head_valid;
input [SERIES_INDEX_BITS-1:0] head_series;
input [CLASS_BITS-1:0] head_class;
input [QUOTE_BITS-1:0] head_quote;
input [PRODUCT_BITS-1:0] head_bid_product;
input [PRODUCT_BITS-1:0] head_ask_product;
input [PRICE_BITS-1:0] head_reference;
input [BAND_BITS-1:0] head_band;
input [SLOT_BITS-1:0] head_slot;
input [QUANTITY_BITS-1:0] head_max_quantity;
input [NOTIONAL_BITS-1:0] head_max_notional;
input [ENTRY_TAG_BITS-1:0] head_tag;
input ring_ready;
input [1:0] ring_table;
input ring_write;
input [LOCAL_SERIES_BITS+SLOT_BITS-1:0] ring_addr;
input [RING_DATA_BITS-1:0] ring_data;
input rep_released;
input entry_dropped;
output pop;
output ring_taken;
output def_read;
output def_write;
output quote_read;
output [LOCAL_SERIES_BITS-1:0] access_local;
output [SLOT_BITS-1:0] access_slot;
output reg r1_valid;
output reg r1_def_read;
output reg r1_entry;
output reg r1_ring_write;
output reg [SERIES_INDEX_BITS-1:0] r1_series;
output reg [CLASS_BITS-1:0] r1_class;
output reg [QUOTE_BITS-1:0] r1_quote;
output reg [PRODUCT_BITS-1:0] r1_bid_product;
output reg [PRODUCT_BITS-1:0] r1_ask_product;
output reg [PRICE_BITS-1:0] r1_reference;
output reg [BAND_BITS-1:0] r1_band;
output reg [SLOT_BITS-1:0] r1_slot;
output reg [QUANTITY_BITS-1:0] r1_max_quantity;
output reg [NOTIONAL_BITS-1:0] r1_max_notional;
output reg [ENTRY_TAG_BITS-1:0] r1_tag;

reg issue_cycle;
reg [RESERVED_BITS-1:0] reserved;
wire r1_clk;

// Alternate issue cycles
// Reads issue only while issue_cycle is high. The quote write five cycles
// later then falls in a cycle without a read.
always @(posedge clk) begin
    if (!rst_n) begin
        issue_cycle <= 1'b0;
    end else begin
        issue_cycle <= ~issue_cycle;
    end
end

// Choose the access
wire slot_open = issue_cycle & rst_n;
wire room = (reserved < RESERVED_LIMIT);
wire ring_quote = (ring_table == SLICE_TABLE_QUOTE);

assign ring_taken = slot_open & ring_ready;
assign pop = slot_open & ~ring_ready & head_valid & room;
assign def_write = ring_taken & ~ring_quote & ring_write;
assign def_read = pop | (ring_taken & ~ring_quote & ~ring_write);
assign quote_read = pop | (ring_taken & ring_quote);

// Address the macros
wire [LOCAL_SERIES_BITS-1:0] head_local = head_series[SERIES_INDEX_BITS-1:SLICE_SELECT_BITS];

assign access_local = ring_taken ? ring_addr[LOCAL_SERIES_BITS-1:0] : head_local;
assign access_slot = ring_taken ? ring_addr[LOCAL_SERIES_BITS +: SLOT_BITS] : head_slot;

// Reserve output room
// Every issued entry holds a word of the output buffer until its
// replacement leaves the buffer or its status rejects it. Nothing after
// issue can then stall.
always @(posedge clk) begin
    if (!rst_n) begin
        reserved <= {RESERVED_BITS{1'b0}};
    end else begin
        reserved <= reserved + {{(RESERVED_BITS-1){1'b0}}, pop} - {{(RESERVED_BITS-1){1'b0}}, rep_released} - {{(RESERVED_BITS-1){1'b0}}, entry_dropped};
    end
end

// Register the issued access
always @(posedge clk) begin
    if (!rst_n) begin
        r1_valid <= 1'b0;
        r1_def_read <= 1'b0;
    end else begin
        r1_valid <= quote_read;
        r1_def_read <= ring_taken & ~ring_quote & ~ring_write;
    end
end

mqe_clock_gate u_gate_r1 (
    .clk(clk),
    .enable(pop | ring_taken),
    .scan_en(scan_en),
    .gated_clk(r1_clk)
);

always @(posedge r1_clk) begin
    r1_entry <= pop;
    r1_ring_write <= ring_write;
    r1_series <= ring_taken ? {access_local, {SLICE_SELECT_BITS{1'b0}}} : head_series;
    r1_class <= head_class;
    r1_quote <= ring_taken ? ring_data : head_quote;
    r1_bid_product <= head_bid_product;
    r1_ask_product <= head_ask_product;
    r1_reference <= head_reference;
    r1_band <= head_band;
    r1_slot <= access_slot;
    r1_max_quantity <= head_max_quantity;
    r1_max_notional <= head_max_notional;
    r1_tag <= head_tag;
end

endmodule
