// Cloquet-MQE top level

module mqe_top (
    core_clk,
    core_rst_n,
    ring_clk,
    ring_rst_n,
    in_data,
    in_first,
    in_last,
    in_valid,
    in_ready,
    ack_data,
    ack_tag,
    ack_valid,
    ack_ready,
    rep0_data,
    rep0_tag,
    rep0_valid,
    rep0_ready,
    rep1_data,
    rep1_tag,
    rep1_valid,
    rep1_ready,
    rep2_data,
    rep2_tag,
    rep2_valid,
    rep2_ready,
    rep3_data,
    rep3_tag,
    rep3_valid,
    rep3_ready,
    ring_rx_data,
    ring_rx_valid,
    ring_tx_data,
    ring_tx_valid,
    scan_en,
    scan_in,
    scan_out
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

input core_clk;
input core_rst_n;
input ring_clk;
input ring_rst_n;

input [BEAT_BITS-1:0] in_data;
input in_first;
input in_last;
input in_valid;
output in_ready;

output [ACK_BITS-1:0] ack_data;
output [ACK_TAG_BITS-1:0] ack_tag;
output ack_valid;
input ack_ready;

output [REP_BITS-1:0] rep0_data;
output [REP_TAG_BITS-1:0] rep0_tag;
output rep0_valid;
input rep0_ready;

output [REP_BITS-1:0] rep1_data;
output [REP_TAG_BITS-1:0] rep1_tag;
output rep1_valid;
input rep1_ready;

output [REP_BITS-1:0] rep2_data;
output [REP_TAG_BITS-1:0] rep2_tag;
output rep2_valid;
input rep2_ready;

output [REP_BITS-1:0] rep3_data;
output [REP_TAG_BITS-1:0] rep3_tag;
output rep3_valid;
input rep3_ready;

input [RING_BITS-1:0] ring_rx_data;
input ring_rx_valid;
output [RING_BITS-1:0] ring_tx_data;
output ring_tx_valid;

input scan_en;
input [SCAN_CHAINS-1:0] scan_in;
output [SCAN_CHAINS-1:0] scan_out;

// Register both resets once
reg core_reset_n;
reg ring_reset_n;

always @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
end

always @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
end

// The top's own chains are stitched after synthesis.
/* verilator lint_off UNUSEDSIGNAL */
wire [CHAINS_PER_LEVEL-1:0] top_scan_in = scan_in[0 +: CHAINS_PER_LEVEL];
/* verilator lint_on UNUSEDSIGNAL */
assign scan_out[0 +: CHAINS_PER_LEVEL] = {CHAINS_PER_LEVEL{1'b0}};

// Pipeline and unit connections
wire ring_take;
wire reserve;
wire [SLICES-1:0] credit_take;
wire [SLICES-1:0] credit_available;
wire slot_free;
wire [TRACKER_INDEX_BITS-1:0] alloc_slot;
wire ring_pending;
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

wire req_valid;
wire req_write;
wire [1:0] req_table;
wire [RING_ADDR_BITS-1:0] req_addr;
wire [RING_DATA_BITS-1:0] req_data;
wire rsp_valid;
wire rsp_error;
wire [RING_DATA_BITS-1:0] rsp_data;

// Slice boundary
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
wire [SLICES-1:0] ent_credit;
wire [SLICES-1:0] sts_valid;
wire [SLICES*ENTRY_TAG_BITS-1:0] sts_tag;
wire [SLICES*STATUS_BITS-1:0] sts_code;

// Ring from the top's node through the slices
wire [(SLICES+1)*RING_BITS-1:0] ring_chain_data;
wire [SLICES:0] ring_chain_valid;

mqe_top_ingest u_ingest (
    .clk(core_clk),
    .rst_n(core_reset_n),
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
    .clk(core_clk),
    .rst_n(core_reset_n),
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
    .clk(core_clk),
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
    .clk(core_clk),
    .rst_n(core_reset_n),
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

mqe_top_tracker u_tracker (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .reserve(reserve),
    .c2_header(c2_header),
    .c2_slot(c2_slot),
    .c2_session(c2_session),
    .c2_sequence(c2_sequence),
    .header_status(header_status),
    .c2_position(c2_position),
    .c2_steer(c2_steer),
    .c2_nibble_write(c2_nibble_write),
    .c2_nibble_code(c2_nibble_code),
    .c2_absent(c2_absent),
    .c2_length_write(c2_length_write),
    .c2_length_status(c2_length_status),
    .c2_close(c2_close),
    .sts_valid(sts_valid),
    .sts_tag(sts_tag),
    .sts_code(sts_code),
    .slot_free(slot_free),
    .alloc_slot(alloc_slot),
    .ack_data(ack_data),
    .ack_tag(ack_tag),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready)
);

mqe_top_ring_access u_ring_access (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .req_valid(req_valid),
    .req_table(req_table),
    .req_address(req_addr),
    .ring_take(ring_take),
    .c2_ring(c2_ring),
    .limits_word(limits_word),
    .state_word(state_word),
    .class_word(class_word),
    .ring_pending(ring_pending),
    .rsp_valid(rsp_valid),
    .rsp_error(rsp_error),
    .rsp_data(rsp_data)
);

mqe_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .rx_data(ring_rx_data),
    .rx_valid(ring_rx_valid),
    .tx_data(ring_chain_data[0 +: RING_BITS]),
    .tx_valid(ring_chain_valid[0]),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_table(req_table),
    .req_addr(req_addr),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_error(rsp_error),
    .rsp_data(rsp_data)
);

// Slices

wire [SLICES*REP_BITS-1:0] slice_rep_data;
wire [SLICES*REP_TAG_BITS-1:0] slice_rep_tag;
wire [SLICES-1:0] slice_rep_valid;
wire [SLICES-1:0] slice_rep_ready;

mqe_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ent_valid(ent_valid[0]),
    .ent_series(ent_series[0*SERIES_INDEX_BITS +: SERIES_INDEX_BITS]),
    .ent_class(ent_class[0*CLASS_BITS +: CLASS_BITS]),
    .ent_quote(ent_quote[0*QUOTE_BITS +: QUOTE_BITS]),
    .ent_bid_product(ent_bid_product[0*PRODUCT_BITS +: PRODUCT_BITS]),
    .ent_ask_product(ent_ask_product[0*PRODUCT_BITS +: PRODUCT_BITS]),
    .ent_reference(ent_reference[0*PRICE_BITS +: PRICE_BITS]),
    .ent_band(ent_band[0*BAND_BITS +: BAND_BITS]),
    .ent_slot(ent_slot[0*SLOT_BITS +: SLOT_BITS]),
    .ent_max_quantity(ent_max_quantity[0*QUANTITY_BITS +: QUANTITY_BITS]),
    .ent_max_notional(ent_max_notional[0*NOTIONAL_BITS +: NOTIONAL_BITS]),
    .ent_tag(ent_tag[0*ENTRY_TAG_BITS +: ENTRY_TAG_BITS]),
    .ent_credit(ent_credit[0]),
    .sts_valid(sts_valid[0]),
    .sts_tag(sts_tag[0*ENTRY_TAG_BITS +: ENTRY_TAG_BITS]),
    .sts_code(sts_code[0*STATUS_BITS +: STATUS_BITS]),
    .rep_data(slice_rep_data[0*REP_BITS +: REP_BITS]),
    .rep_tag(slice_rep_tag[0*REP_TAG_BITS +: REP_TAG_BITS]),
    .rep_valid(slice_rep_valid[0]),
    .rep_ready(slice_rep_ready[0]),
    .ring_rx_data(ring_chain_data[0*RING_BITS +: RING_BITS]),
    .ring_rx_valid(ring_chain_valid[0]),
    .ring_tx_data(ring_chain_data[1*RING_BITS +: RING_BITS]),
    .ring_tx_valid(ring_chain_valid[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*CHAINS_PER_LEVEL +: CHAINS_PER_LEVEL]),
    .scan_out(scan_out[1*CHAINS_PER_LEVEL +: CHAINS_PER_LEVEL])
);

mqe_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ent_valid(ent_valid[1]),
    .ent_series(ent_series[1*SERIES_INDEX_BITS +: SERIES_INDEX_BITS]),
    .ent_class(ent_class[1*CLASS_BITS +: CLASS_BITS]),
    .ent_quote(ent_quote[1*QUOTE_BITS +: QUOTE_BITS]),
    .ent_bid_product(ent_bid_product[1*PRODUCT_BITS +: PRODUCT_BITS]),
    .ent_ask_product(ent_ask_product[1*PRODUCT_BITS +: PRODUCT_BITS]),
    .ent_reference(ent_reference[1*PRICE_BITS +: PRICE_BITS]),
    .ent_band(ent_band[1*BAND_BITS +: BAND_BITS]),
    .ent_slot(ent_slot[1*SLOT_BITS +: SLOT_BITS]),
    .ent_max_quantity(ent_max_quantity[1*QUANTITY_BITS +: QUANTITY_BITS]),
    .ent_max_notional(ent_max_notional[1*NOTIONAL_BITS +: NOTIONAL_BITS]),
    .ent_tag(ent_tag[1*ENTRY_TAG_BITS +: ENTRY_TAG_BITS]),
    .ent_credit(ent_credit[1]),
    .sts_valid(sts_valid[1]),
    .sts_tag(sts_tag[1*ENTRY_TAG_BITS +: ENTRY_TAG_BITS]),
    .sts_code(sts_code[1*STATUS_BITS +: STATUS_BITS]),
    .rep_data(slice_rep_data[1*REP_BITS +: REP_BITS]),
    .rep_tag(slice_rep_tag[1*REP_TAG_BITS +: REP_TAG_BITS]),
    .rep_valid(slice_rep_valid[1]),
    .rep_ready(slice_rep_ready[1]),
    .ring_rx_data(ring_chain_data[1*RING_BITS +: RING_BITS]),
    .ring_rx_valid(ring_chain_valid[1]),
    .ring_tx_data(ring_chain_data[2*RING_BITS +: RING_BITS]),
    .ring_tx_valid(ring_chain_valid[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*CHAINS_PER_LEVEL +: CHAINS_PER_LEVEL]),
    .scan_out(scan_out[2*CHAINS_PER_LEVEL +: CHAINS_PER_LEVEL])
);

mqe_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ent_valid(ent_valid[2]),
    .ent_series(ent_series[2*SERIES_INDEX_BITS +: SERIES_INDEX_BITS]),
    .ent_class(ent_class[2*CLASS_BITS +: CLASS_BITS]),
    .ent_quote(ent_quote[2*QUOTE_BITS +: QUOTE_BITS]),
    .ent_bid_product(ent_bid_product[2*PRODUCT_BITS +: PRODUCT_BITS]),
    .ent_ask_product(ent_ask_product[2*PRODUCT_BITS +: PRODUCT_BITS]),
    .ent_reference(ent_reference[2*PRICE_BITS +: PRICE_BITS]),
    .ent_band(ent_band[2*BAND_BITS +: BAND_BITS]),
    .ent_slot(ent_slot[2*SLOT_BITS +: SLOT_BITS]),
    .ent_max_quantity(ent_max_quantity[2*QUANTITY_BITS +: QUANTITY_BITS]),
    .ent_max_notional(ent_max_notional[2*NOTIONAL_BITS +: NOTIONAL_BITS]),
    .ent_tag(ent_tag[2*ENTRY_TAG_BITS +: ENTRY_TAG_BITS]),
    .ent_credit(ent_credit[2]),
    .sts_valid(sts_valid[2]),
    .sts_tag(sts_tag[2*ENTRY_TAG_BITS +: ENTRY_TAG_BITS]),
    .sts_code(sts_code[2*STATUS_BITS +: STATUS_BITS]),
    .rep_data(slice_rep_data[2*REP_BITS +: REP_BITS]),
    .rep_tag(slice_rep_tag[2*REP_TAG_BITS +: REP_TAG_BITS]),
    .rep_valid(slice_rep_valid[2]),
    .rep_ready(slice_rep_ready[2]),
    .ring_rx_data(ring_chain_data[2*RING_BITS +: RING_BITS]),
    .ring_rx_valid(ring_chain_valid[2]),
    .ring_tx_data(ring_chain_data[3*RING_BITS +: RING_BITS]),
    .ring_tx_valid(ring_chain_valid[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*CHAINS_PER_LEVEL +: CHAINS_PER_LEVEL]),
    .scan_out(scan_out[3*CHAINS_PER_LEVEL +: CHAINS_PER_LEVEL])
);

mqe_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ent_valid(ent_valid[3]),
    .ent_series(ent_series[3*SERIES_INDEX_BITS +: SERIES_INDEX_BITS]),
    .ent_class(ent_class[3*CLASS_BITS +: CLASS_BITS]),
    .ent_quote(ent_quote[3*QUOTE_BITS +: QUOTE_BITS]),
    .ent_bid_product(ent_bid_product[3*PRODUCT_BITS +: PRODUCT_BITS]),
    .ent_ask_product(ent_ask_product[3*PRODUCT_BITS +: PRODUCT_BITS]),
    .ent_reference(ent_reference[3*PRICE_BITS +: PRICE_BITS]),
    .ent_band(ent_band[3*BAND_BITS +: BAND_BITS]),
    .ent_slot(ent_slot[3*SLOT_BITS +: SLOT_BITS]),
    .ent_max_quantity(ent_max_quantity[3*QUANTITY_BITS +: QUANTITY_BITS]),
    .ent_max_notional(ent_max_notional[3*NOTIONAL_BITS +: NOTIONAL_BITS]),
    .ent_tag(ent_tag[3*ENTRY_TAG_BITS +: ENTRY_TAG_BITS]),
    .ent_credit(ent_credit[3]),
    .sts_valid(sts_valid[3]),
    .sts_tag(sts_tag[3*ENTRY_TAG_BITS +: ENTRY_TAG_BITS]),
    .sts_code(sts_code[3*STATUS_BITS +: STATUS_BITS]),
    .rep_data(slice_rep_data[3*REP_BITS +: REP_BITS]),
    .rep_tag(slice_rep_tag[3*REP_TAG_BITS +: REP_TAG_BITS]),
    .rep_valid(slice_rep_valid[3]),
    .rep_ready(slice_rep_ready[3]),
    .ring_rx_data(ring_chain_data[3*RING_BITS +: RING_BITS]),
    .ring_rx_valid(ring_chain_valid[3]),
    .ring_tx_data(ring_chain_data[4*RING_BITS +: RING_BITS]),
    .ring_tx_valid(ring_chain_valid[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[4*CHAINS_PER_LEVEL +: CHAINS_PER_LEVEL]),
    .scan_out(scan_out[4*CHAINS_PER_LEVEL +: CHAINS_PER_LEVEL])
);

// Replacement ports

mqe_top_rep_port u_rep0_port (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .slice_data(slice_rep_data[0*REP_BITS +: REP_BITS]),
    .slice_tag(slice_rep_tag[0*REP_TAG_BITS +: REP_TAG_BITS]),
    .slice_valid(slice_rep_valid[0]),
    .slice_ready(slice_rep_ready[0]),
    .rep_data(rep0_data),
    .rep_tag(rep0_tag),
    .rep_valid(rep0_valid),
    .rep_ready(rep0_ready)
);

mqe_top_rep_port u_rep1_port (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .slice_data(slice_rep_data[1*REP_BITS +: REP_BITS]),
    .slice_tag(slice_rep_tag[1*REP_TAG_BITS +: REP_TAG_BITS]),
    .slice_valid(slice_rep_valid[1]),
    .slice_ready(slice_rep_ready[1]),
    .rep_data(rep1_data),
    .rep_tag(rep1_tag),
    .rep_valid(rep1_valid),
    .rep_ready(rep1_ready)
);

mqe_top_rep_port u_rep2_port (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .slice_data(slice_rep_data[2*REP_BITS +: REP_BITS]),
    .slice_tag(slice_rep_tag[2*REP_TAG_BITS +: REP_TAG_BITS]),
    .slice_valid(slice_rep_valid[2]),
    .slice_ready(slice_rep_ready[2]),
    .rep_data(rep2_data),
    .rep_tag(rep2_tag),
    .rep_valid(rep2_valid),
    .rep_ready(rep2_ready)
);

mqe_top_rep_port u_rep3_port (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .slice_data(slice_rep_data[3*REP_BITS +: REP_BITS]),
    .slice_tag(slice_rep_tag[3*REP_TAG_BITS +: REP_TAG_BITS]),
    .slice_valid(slice_rep_valid[3]),
    .slice_ready(slice_rep_ready[3]),
    .rep_data(rep3_data),
    .rep_tag(rep3_tag),
    .rep_valid(rep3_valid),
    .rep_ready(rep3_ready)
);

assign ring_tx_data = ring_chain_data[SLICES*RING_BITS +: RING_BITS];
assign ring_tx_valid = ring_chain_valid[SLICES];

endmodule
