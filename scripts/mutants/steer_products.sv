// Top steer products check

module steer_products (
    clk,
    rst_n,
    scan_en,
    in_data,
    in_first,
    in_last,
    in_valid,
    slot_free,
    alloc_slot,
    ring_pending,
    ent_credit,
    req_table,
    req_write,
    req_addr,
    req_data
);

`include "mqe_params.vh"

input clk;
input rst_n;
input scan_en;
input [BEAT_BITS-1:0] in_data;
input in_first;
input in_last;
input in_valid;
input slot_free;
input [TRACKER_INDEX_BITS-1:0] alloc_slot;
input ring_pending;
input [SLICES-1:0] ent_credit;
input [1:0] req_table;
input req_write;
input [RING_ADDR_BITS-1:0] req_addr;
input [RING_DATA_BITS-1:0] req_data;

wire in_ready;
wire ring_take;
wire reserve;
wire [SLICES-1:0] credit_take;
wire [SLICES-1:0] credit_available;
wire [STATUS_BITS-1:0] header_status;
wire fate_accepted;
wire [SLOT_BITS-1:0] fate_slot;
wire [QUANTITY_BITS-1:0] fate_max_quantity;
wire [NOTIONAL_BITS-1:0] fate_max_notional;
wire c1_ring;
wire c1_header_access;
wire c1_entry_read;
wire [SESSION_BITS-1:0] c1_session;
wire [SEQUENCE_BITS-1:0] c1_sequence;
wire [CLASS_BITS-1:0] c1_class;
wire [PRICE_BITS-1:0] c1_bid_price;
wire [QUANTITY_BITS-1:0] c1_bid_quantity;
wire [PRICE_BITS-1:0] c1_ask_price;
wire [QUANTITY_BITS-1:0] c1_ask_quantity;
wire c2_ring;
wire c2_header;
wire c2_header_access;
wire c2_last;
wire [SESSION_BITS-1:0] c2_session;
wire [SEQUENCE_BITS-1:0] c2_sequence;
wire [TRACKER_INDEX_BITS-1:0] c2_slot;
wire [ENTRY_INDEX_BITS-1:0] c2_position;
wire [SERIES_INDEX_BITS-1:0] c2_series;
wire [CLASS_BITS-1:0] c2_class;
wire [QUOTE_BITS-1:0] c2_quote;
wire c2_steer;
wire c2_refund;
wire c2_nibble_write;
wire [STATUS_BITS-1:0] c2_nibble_code;
wire [MAX_ENTRIES-1:0] c2_absent;
wire c2_length_write;
wire [STATUS_BITS-1:0] c2_length_status;
wire c2_close;
wire [SESSION_WORD_BITS-1:0] limits_word;
wire [SESSION_WORD_BITS-1:0] state_word;
wire [CLASS_WORD_BITS-1:0] class_word;
wire [PRODUCT_BITS-1:0] bid_product;
wire [PRODUCT_BITS-1:0] ask_product;
wire [SLICES-1:0] ent_valid;
wire [SLICES*SERIES_INDEX_BITS-1:0] ent_series;
wire [SLICES*CLASS_BITS-1:0] ent_class;
wire [SLICES*QUOTE_BITS-1:0] ent_quote;
wire [SLICES*PRODUCT_BITS-1:0] ent_bid_product;
wire [SLICES*PRODUCT_BITS-1:0] ent_ask_product;
wire [SLICES*PRICE_BITS-1:0] ent_reference;
wire [SLICES*BAND_BITS-1:0] ent_band;
wire [SLICES*SLOT_BITS-1:0] ent_slot;
wire [SLICES*QUANTITY_BITS-1:0] ent_max_quantity;
wire [SLICES*NOTIONAL_BITS-1:0] ent_max_notional;
wire [SLICES*ENTRY_TAG_BITS-1:0] ent_tag;

mqe_top_ingest u_ingest (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .credit_available(credit_available),
    .slot_free(slot_free),
    .alloc_slot(alloc_slot),
    .ring_pending(ring_pending),
    .fate_accepted(fate_accepted),
    .ring_take(ring_take),
    .reserve(reserve),
    .credit_take(credit_take),
    .c1_ring(c1_ring),
    .c1_header_access(c1_header_access),
    .c1_entry_read(c1_entry_read),
    .c1_session(c1_session),
    .c1_sequence(c1_sequence),
    .c1_class(c1_class),
    .c1_bid_price(c1_bid_price),
    .c1_bid_quantity(c1_bid_quantity),
    .c1_ask_price(c1_ask_price),
    .c1_ask_quantity(c1_ask_quantity),
    .c2_ring(c2_ring),
    .c2_header(c2_header),
    .c2_header_access(c2_header_access),
    .c2_last(c2_last),
    .c2_session(c2_session),
    .c2_sequence(c2_sequence),
    .c2_slot(c2_slot),
    .c2_position(c2_position),
    .c2_series(c2_series),
    .c2_class(c2_class),
    .c2_quote(c2_quote),
    .c2_steer(c2_steer),
    .c2_refund(c2_refund),
    .c2_nibble_write(c2_nibble_write),
    .c2_nibble_code(c2_nibble_code),
    .c2_absent(c2_absent),
    .c2_length_write(c2_length_write),
    .c2_length_status(c2_length_status),
    .c2_close(c2_close)
);

mqe_top_session u_session_check (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .c1_ring(c1_ring),
    .c1_header_access(c1_header_access),
    .c1_session(c1_session),
    .c1_sequence(c1_sequence),
    .c2_header(c2_header),
    .c2_header_access(c2_header_access),
    .c2_last(c2_last),
    .c2_session(c2_session),
    .c2_sequence(c2_sequence),
    .ring_table(req_table),
    .ring_write(req_write),
    .ring_address(req_addr[SESSION_BITS-1:0]),
    .ring_data(req_data),
    .header_status(header_status),
    .fate_accepted(fate_accepted),
    .fate_slot(fate_slot),
    .fate_max_quantity(fate_max_quantity),
    .fate_max_notional(fate_max_notional),
    .limits_word(limits_word),
    .state_word(state_word)
);

mqe_top_class u_class_lookup (
    .clk(clk),
    .scan_en(scan_en),
    .c1_ring(c1_ring),
    .c1_entry_read(c1_entry_read),
    .c1_class(c1_class),
    .c1_bid_price(c1_bid_price),
    .c1_bid_quantity(c1_bid_quantity),
    .c1_ask_price(c1_ask_price),
    .c1_ask_quantity(c1_ask_quantity),
    .ring_table(req_table),
    .ring_write(req_write),
    .ring_address(req_addr[CLASS_BITS-1:0]),
    .ring_data(req_data[CLASS_WORD_BITS-1:0]),
    .class_word(class_word),
    .bid_product(bid_product),
    .ask_product(ask_product)
);

mqe_top_steer u_steer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .credit_take(credit_take),
    .c2_steer(c2_steer),
    .c2_refund(c2_refund),
    .c2_series(c2_series),
    .c2_class(c2_class),
    .c2_quote(c2_quote),
    .c2_slot(c2_slot),
    .c2_position(c2_position),
    .bid_product(bid_product),
    .ask_product(ask_product),
    .class_word(class_word),
    .fate_slot(fate_slot),
    .fate_max_quantity(fate_max_quantity),
    .fate_max_notional(fate_max_notional),
    .credit_available(credit_available),
    .ent_valid(ent_valid),
    .ent_series(ent_series),
    .ent_class(ent_class),
    .ent_quote(ent_quote),
    .ent_bid_product(ent_bid_product),
    .ent_ask_product(ent_ask_product),
    .ent_reference(ent_reference),
    .ent_band(ent_band),
    .ent_slot(ent_slot),
    .ent_max_quantity(ent_max_quantity),
    .ent_max_notional(ent_max_notional),
    .ent_tag(ent_tag),
    .ent_credit(ent_credit)
);

// Hold scan shift off
always @* begin
    assume (!scan_en);
end

// Check every slice's boundary register
genvar slice;
generate
    for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_check
        wire [QUOTE_BITS-1:0] quote = ent_quote[slice*QUOTE_BITS +: QUOTE_BITS];
        wire [QUANTITY_BITS-1:0] bid_quantity = quote[PRICE_BITS +: QUANTITY_BITS];
        wire [QUANTITY_BITS-1:0] ask_quantity = quote[SIDE_BITS+PRICE_BITS +: QUANTITY_BITS];
        wire [PRODUCT_BITS-1:0] bid = ent_bid_product[slice*PRODUCT_BITS +: PRODUCT_BITS];
        wire [PRODUCT_BITS-1:0] ask = ent_ask_product[slice*PRODUCT_BITS +: PRODUCT_BITS];

        always @* begin
            if (ent_valid[slice]) begin
                assert (bid_quantity != {QUANTITY_BITS{1'b0}} || bid == {PRODUCT_BITS{1'b0}});
                assert (ask_quantity != {QUANTITY_BITS{1'b0}} || ask == {PRODUCT_BITS{1'b0}});
            end
        end
    end
endgenerate

endmodule
