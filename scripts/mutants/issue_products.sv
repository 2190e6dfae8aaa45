// Slice issue products check

module issue_products (
    clk,
    rst_n,
    scan_en,
    ent_valid,
    ent_series,
    ent_class,
    ent_quote,
    ent_bid_product,
    ent_ask_product,
    ent_rest,
    ring_ready,
    ring_table,
    ring_write,
    ring_addr,
    ring_data,
    rep_released,
    entry_dropped
);

`include "mqe_params.vh"

localparam integer REST_BITS = PRICE_BITS + BAND_BITS + SLOT_BITS + QUANTITY_BITS + NOTIONAL_BITS + ENTRY_TAG_BITS;
localparam integer ENTRY_BITS = SERIES_INDEX_BITS + CLASS_BITS + QUOTE_BITS + 2 * PRODUCT_BITS + REST_BITS;

input clk;
input rst_n;
input scan_en;
input ent_valid;
input [SERIES_INDEX_BITS-1:0] ent_series;
input [CLASS_BITS-1:0] ent_class;
input [QUOTE_BITS-1:0] ent_quote;
input [PRODUCT_BITS-1:0] ent_bid_product;
input [PRODUCT_BITS-1:0] ent_ask_product;
input [REST_BITS-1:0] ent_rest;
input ring_ready;
input [1:0] ring_table;
input ring_write;
input [LOCAL_SERIES_BITS+SLOT_BITS-1:0] ring_addr;
input [RING_DATA_BITS-1:0] ring_data;
input rep_released;
input entry_dropped;

wire [ENTRY_BITS-1:0] head;
wire head_valid;
wire pop;
wire credit;
wire [SERIES_INDEX_BITS-1:0] head_series;
wire [CLASS_BITS-1:0] head_class;
wire [QUOTE_BITS-1:0] head_quote;
wire [PRODUCT_BITS-1:0] head_bid_product;
wire [PRODUCT_BITS-1:0] head_ask_product;
wire [PRICE_BITS-1:0] head_reference;
wire [BAND_BITS-1:0] head_band;
wire [SLOT_BITS-1:0] head_slot;
wire [QUANTITY_BITS-1:0] head_max_quantity;
wire [NOTIONAL_BITS-1:0] head_max_notional;
wire [ENTRY_TAG_BITS-1:0] head_tag;
wire ring_taken;
wire def_read;
wire def_write;
wire quote_read;
wire [LOCAL_SERIES_BITS-1:0] access_local;
wire [SLOT_BITS-1:0] access_slot;
wire r1_valid;
wire r1_def_read;
wire r1_entry;
wire r1_ring_write;
wire [SERIES_INDEX_BITS-1:0] r1_series;
wire [CLASS_BITS-1:0] r1_class;
wire [QUOTE_BITS-1:0] r1_quote;
wire [PRODUCT_BITS-1:0] r1_bid_product;
wire [PRODUCT_BITS-1:0] r1_ask_product;
wire [PRICE_BITS-1:0] r1_reference;
wire [BAND_BITS-1:0] r1_band;
wire [SLOT_BITS-1:0] r1_slot;
wire [QUANTITY_BITS-1:0] r1_max_quantity;
wire [NOTIONAL_BITS-1:0] r1_max_notional;
wire [ENTRY_TAG_BITS-1:0] r1_tag;

mqe_slice_queue #(
    .WIDTH(ENTRY_BITS)
) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .entry_valid(ent_valid),
    .entry({ent_series, ent_class, ent_quote, ent_bid_product, ent_ask_product, ent_rest}),
    .pop(pop),
    .head_valid(head_valid),
    .head(head),
    .credit(credit)
);

assign {head_series, head_class, head_quote, head_bid_product, head_ask_product, head_reference,
    head_band, head_slot, head_max_quantity, head_max_notional, head_tag} = head;

mqe_slice_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_series(head_series),
    .head_class(head_class),
    .head_quote(head_quote),
    .head_bid_product(head_bid_product),
    .head_ask_product(head_ask_product),
    .head_reference(head_reference),
    .head_band(head_band),
    .head_slot(head_slot),
    .head_max_quantity(head_max_quantity),
    .head_max_notional(head_max_notional),
    .head_tag(head_tag),
    .ring_ready(ring_ready),
    .ring_table(ring_table),
    .ring_write(ring_write),
    .ring_addr(ring_addr),
    .ring_data(ring_data),
    .rep_released(rep_released),
    .entry_dropped(entry_dropped),
    .pop(pop),
    .ring_taken(ring_taken),
    .def_read(def_read),
    .def_write(def_write),
    .quote_read(quote_read),
    .access_local(access_local),
    .access_slot(access_slot),
    .r1_valid(r1_valid),
    .r1_def_read(r1_def_read),
    .r1_entry(r1_entry),
    .r1_ring_write(r1_ring_write),
    .r1_series(r1_series),
    .r1_class(r1_class),
    .r1_quote(r1_quote),
    .r1_bid_product(r1_bid_product),
    .r1_ask_product(r1_ask_product),
    .r1_reference(r1_reference),
    .r1_band(r1_band),
    .r1_slot(r1_slot),
    .r1_max_quantity(r1_max_quantity),
    .r1_max_notional(r1_max_notional),
    .r1_tag(r1_tag)
);

// Unpack the quantities
wire [QUANTITY_BITS-1:0] ent_bid_quantity = ent_quote[PRICE_BITS +: QUANTITY_BITS];
wire [QUANTITY_BITS-1:0] ent_ask_quantity = ent_quote[SIDE_BITS+PRICE_BITS +: QUANTITY_BITS];
wire [QUANTITY_BITS-1:0] r1_bid_quantity = r1_quote[PRICE_BITS +: QUANTITY_BITS];
wire [QUANTITY_BITS-1:0] r1_ask_quantity = r1_quote[SIDE_BITS+PRICE_BITS +: QUANTITY_BITS];

// Hold scan shift off
always @* begin
    assume (!scan_en);
end

// Take entries with zero products for zero quantities
always @* begin
    if (ent_valid) begin
        assume (ent_bid_quantity != {QUANTITY_BITS{1'b0}} || ent_bid_product == {PRODUCT_BITS{1'b0}});
        assume (ent_ask_quantity != {QUANTITY_BITS{1'b0}} || ent_ask_product == {PRODUCT_BITS{1'b0}});
    end
end

// Check what the ask notional proof assumes of R1
reg r1_valid_last;

always @(posedge clk) begin
    r1_valid_last <= r1_valid;
end

always @* begin
    assert (!(r1_valid && r1_valid_last));
    if (r1_entry) begin
        assert (r1_bid_quantity != {QUANTITY_BITS{1'b0}} || r1_bid_product == {PRODUCT_BITS{1'b0}});
        assert (r1_ask_quantity != {QUANTITY_BITS{1'b0}} || r1_ask_product == {PRODUCT_BITS{1'b0}});
    end
end

// Carry the rule through the queue
// These invariants let induction close in a few steps. They state the same
// rule for every word that the head can select, and that R1 is never valid in
// an issue cycle.
localparam integer QUOTE_LSB = ENTRY_BITS - SERIES_INDEX_BITS - CLASS_BITS - QUOTE_BITS;
localparam integer BID_LSB = QUOTE_LSB - PRODUCT_BITS;
localparam integer ASK_LSB = BID_LSB - PRODUCT_BITS;

function automatic bit products_follow(input [ENTRY_BITS-1:0] word);
    reg [QUOTE_BITS-1:0] quote;
    begin
        quote = word[QUOTE_LSB +: QUOTE_BITS];
        products_follow = (quote[PRICE_BITS +: QUANTITY_BITS] != {QUANTITY_BITS{1'b0}}
                || word[BID_LSB +: PRODUCT_BITS] == {PRODUCT_BITS{1'b0}})
            && (quote[SIDE_BITS+PRICE_BITS +: QUANTITY_BITS] != {QUANTITY_BITS{1'b0}}
                || word[ASK_LSB +: PRODUCT_BITS] == {PRODUCT_BITS{1'b0}});
    end
endfunction

wire [ENTRY_BITS-1:0] boundary_word = u_queue.boundary;
wire [ENTRY_BITS-1:0] slot_word [0:SLICE_QUEUE_DEPTH-1];
wire issue_cycle = u_issue.issue_cycle;

genvar slot;
generate
    for (slot = 0; slot < SLICE_QUEUE_DEPTH; slot = slot + 1) begin : g_slot_word
        assign slot_word[slot] = u_queue.g_slot[slot].word;
    end
endgenerate

always @* begin
    assert (products_follow(boundary_word));
    for (int index = 0; index < SLICE_QUEUE_DEPTH; index = index + 1) begin
        assert (products_follow(slot_word[index]));
    end
    assert (!(r1_valid && issue_cycle));
end

endmodule
