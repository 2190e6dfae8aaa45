// Cloquet-MQE slice

module mqe_slice (
    core_clk,
    core_rst_n,
    ring_clk,
    ring_rst_n,
    ent_valid,
    ent_series,
    ent_class,
    ent_quote,
    ent_bid_product,
    ent_ask_product,
    ent_reference,
    ent_band,
    ent_slot,
    ent_max_quantity,
    ent_max_notional,
    ent_tag,
    ent_credit,
    sts_valid,
    sts_tag,
    sts_code,
    rep_data,
    rep_tag,
    rep_valid,
    rep_ready,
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

localparam integer ENTRY_BITS = SERIES_INDEX_BITS + CLASS_BITS + QUOTE_BITS + 2 * PRODUCT_BITS + PRICE_BITS
    + BAND_BITS + SLOT_BITS + QUANTITY_BITS + NOTIONAL_BITS + ENTRY_TAG_BITS;

input core_clk;
input core_rst_n;
input ring_clk;
input ring_rst_n;
input ent_valid;
input [SERIES_INDEX_BITS-1:0] ent_series;
input [CLASS_BITS-1:0] ent_class;
input [QUOTE_BITS-1:0] ent_quote;
input [PRODUCT_BITS-1:0] ent_bid_product;
input [PRODUCT_BITS-1:0] ent_ask_product;
input [PRICE_BITS-1:0] ent_reference;
input [BAND_BITS-1:0] ent_band;
input [SLOT_BITS-1:0] ent_slot;
input [QUANTITY_BITS-1:0] ent_max_quantity;
input [NOTIONAL_BITS-1:0] ent_max_notional;
input [ENTRY_TAG_BITS-1:0] ent_tag;
output ent_credit;
output sts_valid;
output [ENTRY_TAG_BITS-1:0] sts_tag;
output [STATUS_BITS-1:0] sts_code;
output [REP_BITS-1:0] rep_data;
output [REP_TAG_BITS-1:0] rep_tag;
output rep_valid;
input rep_ready;
input [RING_BITS-1:0] ring_rx_data;
input ring_rx_valid;
output [RING_BITS-1:0] ring_tx_data;
output ring_tx_valid;
input scan_en;
// scan_in has no reader here because the chains are stitched after synthesis.
/* verilator lint_off UNUSEDSIGNAL */
input [CHAINS_PER_LEVEL-1:0] scan_in;
/* verilator lint_on UNUSEDSIGNAL */
output [CHAINS_PER_LEVEL-1:0] scan_out;

// Register the resets
reg core_rst_n_q;
reg ring_rst_n_q;

always @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
end

always @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
end

// Entry queue
wire [ENTRY_BITS-1:0] entry_in = {ent_series, ent_class, ent_quote, ent_bid_product, ent_ask_product, ent_reference,
    ent_band, ent_slot, ent_max_quantity, ent_max_notional, ent_tag};
wire [ENTRY_BITS-1:0] head;
wire head_valid;
wire pop;
wire credit;

mqe_slice_queue #(
    .WIDTH(ENTRY_BITS)
) u_queue (
    .clk(core_clk),
    .rst_n(core_rst_n_q),
    .scan_en(scan_en),
    .entry_valid(ent_valid),
    .entry(entry_in),
    .pop(pop),
    .head_valid(head_valid),
    .head(head),
    .credit(credit)
);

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

assign {head_series, head_class, head_quote, head_bid_product, head_ask_product, head_reference,
    head_band, head_slot, head_max_quantity, head_max_notional, head_tag} = head;

// Ring node
wire node_tx_valid;
wire req_valid;
wire req_write;
wire [1:0] req_table;
wire [RING_ADDR_BITS-1:0] req_addr;
wire [RING_DATA_BITS-1:0] req_data;
wire rsp_valid;
wire rsp_error;
wire [RING_DATA_BITS-1:0] rsp_data;

mqe_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_q),
    .rx_data(ring_rx_data),
    .rx_valid(ring_rx_valid),
    .tx_data(ring_tx_data),
    .tx_valid(node_tx_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_q),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_table(req_table),
    .req_addr(req_addr),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_error(rsp_error),
    .rsp_data(rsp_data)
);

// Issue
wire ring_ready;
wire ring_taken;
wire rep_released;
wire entry_dropped;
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

mqe_slice_issue u_issue (
    .clk(core_clk),
    .rst_n(core_rst_n_q),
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
    .ring_table(req_table),
    .ring_write(req_write),
    .ring_addr(req_addr[LOCAL_SERIES_BITS+SLOT_BITS-1:0]),
    .ring_data(req_data),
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

// Series definitions
wire def0_ce;
wire def0_we;
wire [DEF_ADDR_BITS-1:0] def0_addr;
wire [DEF_WORD_BITS-1:0] def0_wdata;
wire [DEF_WORD_BITS-1:0] def0_rdata;
wire def1_ce;
wire def1_we;
wire [DEF_ADDR_BITS-1:0] def1_addr;
wire [DEF_WORD_BITS-1:0] def1_wdata;
wire [DEF_WORD_BITS-1:0] def1_rdata;
wire [DEF_WORD_BITS-1:0] def_rdata;

mqe_slice_series_table u_series_table (
    .read(def_read),
    .write(def_write),
    .access_local(access_local),
    .write_data(req_data),
    .r1_upper(r1_series[SERIES_INDEX_BITS-1]),
    .def0_ce(def0_ce),
    .def0_we(def0_we),
    .def0_addr(def0_addr),
    .def0_wdata(def0_wdata),
    .def0_rdata(def0_rdata),
    .def1_ce(def1_ce),
    .def1_we(def1_we),
    .def1_addr(def1_addr),
    .def1_wdata(def1_wdata),
    .def1_rdata(def1_rdata),
    .rdata(def_rdata)
);

mqe_sram_256x64 u_def0 (
    .clk(core_clk),
    .ce(def0_ce),
    .we(def0_we),
    .addr(def0_addr),
    .wdata(def0_wdata),
    .rdata(def0_rdata)
);

mqe_sram_256x64 u_def1 (
    .clk(core_clk),
    .ce(def1_ce),
    .we(def1_we),
    .addr(def1_addr),
    .wdata(def1_wdata),
    .rdata(def1_rdata)
);

// Entry checks
wire c1_valid;
wire c1_entry;
wire c1_ring_write;
wire [SERIES_INDEX_BITS-1:0] c1_series;
wire [SLOT_BITS-1:0] c1_slot;
wire [QUOTE_BITS-1:0] c1_quote;
wire [ENTRY_TAG_BITS-1:0] c1_tag;
wire c1_series_fail;
wire c1_band_fail;
wire c1_tick_fail;
wire c1_crossed;
wire c1_quantity_fail;
wire c1_pulled;
wire c2_valid;
wire c2_notional_fail;

mqe_slice_checks u_checks (
    .clk(core_clk),
    .rst_n(core_rst_n_q),
    .scan_en(scan_en),
    .r1_valid(r1_valid),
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
    .r1_tag(r1_tag),
    .def_word(def_rdata[DEF_MULTIPLIER_LSB+MULTIPLIER_BITS-1:0]),
    .c1_valid(c1_valid),
    .c1_entry(c1_entry),
    .c1_ring_write(c1_ring_write),
    .c1_series(c1_series),
    .c1_slot(c1_slot),
    .c1_quote(c1_quote),
    .c1_tag(c1_tag),
    .c1_series_fail(c1_series_fail),
    .c1_band_fail(c1_band_fail),
    .c1_tick_fail(c1_tick_fail),
    .c1_crossed(c1_crossed),
    .c1_quantity_fail(c1_quantity_fail),
    .c1_pulled(c1_pulled),
    .c2_valid(c2_valid),
    .c2_notional_fail(c2_notional_fail)
);

// Quote store
wire quote_write;
wire [SLOT_BITS-1:0] quote_write_slot;
wire [QUOTE_ADDR_BITS-1:0] quote_write_word;
wire [QUOTE_WORD_BITS-1:0] quote_write_data;
wire [MAKER_SLOTS-1:0] quote_ce;
wire quote_we;
wire [QUOTE_ADDR_BITS-1:0] quote_addr;
wire [QUOTE_WORD_BITS-1:0] quote_wdata;
wire [QUOTE_WORD_BITS-1:0] quote0_rdata;
wire [QUOTE_WORD_BITS-1:0] quote1_rdata;
wire [QUOTE_WORD_BITS-1:0] quote2_rdata;
wire [QUOTE_WORD_BITS-1:0] quote3_rdata;
wire [QUOTE_WORD_BITS-1:0] c2_word;

mqe_slice_quote_store u_quote_store (
    .clk(core_clk),
    .scan_en(scan_en),
    .read(quote_read),
    .access_slot(access_slot),
    .access_word(access_local[LOCAL_SERIES_BITS-1:1]),
    .write(quote_write),
    .write_slot(quote_write_slot),
    .write_word(quote_write_word),
    .write_data(quote_write_data),
    .r1_valid(r1_valid),
    .r1_slot(r1_slot),
    .c1_valid(c1_valid),
    .quote_ce(quote_ce),
    .quote_we(quote_we),
    .quote_addr(quote_addr),
    .quote_wdata(quote_wdata),
    .quote_rdata({quote3_rdata, quote2_rdata, quote1_rdata, quote0_rdata}),
    .c2_word(c2_word)
);

mqe_sram_256x128 u_quote0 (
    .clk(core_clk),
    .ce(quote_ce[0]),
    .we(quote_we),
    .addr(quote_addr),
    .wdata(quote_wdata),
    .rdata(quote0_rdata)
);

mqe_sram_256x128 u_quote1 (
    .clk(core_clk),
    .ce(quote_ce[1]),
    .we(quote_we),
    .addr(quote_addr),
    .wdata(quote_wdata),
    .rdata(quote1_rdata)
);

mqe_sram_256x128 u_quote2 (
    .clk(core_clk),
    .ce(quote_ce[2]),
    .we(quote_we),
    .addr(quote_addr),
    .wdata(quote_wdata),
    .rdata(quote2_rdata)
);

mqe_sram_256x128 u_quote3 (
    .clk(core_clk),
    .ce(quote_ce[3]),
    .we(quote_we),
    .addr(quote_addr),
    .wdata(quote_wdata),
    .rdata(quote3_rdata)
);

// Forwarding and merge
wire m_valid;
wire m_entry;
wire [STATUS_BITS-1:0] m_status;
wire [SERIES_INDEX_BITS-1:0] m_series;
wire [SLOT_BITS-1:0] m_slot;
wire [ENTRY_TAG_BITS-1:0] m_tag;
wire m_pulled;
wire [QUOTE_BITS-1:0] m_old;
wire [QUOTE_BITS-1:0] m_new;
wire ring_done;

mqe_slice_forward u_forward (
    .clk(core_clk),
    .rst_n(core_rst_n_q),
    .scan_en(scan_en),
    .c2_valid(c2_valid),
    .c1_entry(c1_entry),
    .c1_ring_write(c1_ring_write),
    .c1_series(c1_series),
    .c1_slot(c1_slot),
    .c1_quote(c1_quote),
    .c1_tag(c1_tag),
    .c1_series_fail(c1_series_fail),
    .c1_band_fail(c1_band_fail),
    .c1_tick_fail(c1_tick_fail),
    .c1_crossed(c1_crossed),
    .c1_quantity_fail(c1_quantity_fail),
    .c1_pulled(c1_pulled),
    .c2_notional_fail(c2_notional_fail),
    .c2_word(c2_word),
    .m_valid(m_valid),
    .m_entry(m_entry),
    .m_status(m_status),
    .m_series(m_series),
    .m_slot(m_slot),
    .m_tag(m_tag),
    .m_pulled(m_pulled),
    .m_old(m_old),
    .m_new(m_new),
    .ring_done(ring_done),
    .quote_write(quote_write),
    .quote_write_slot(quote_write_slot),
    .quote_write_word(quote_write_word),
    .quote_write_data(quote_write_data)
);

// Ring access
mqe_slice_ring_access u_ring_access (
    .clk(core_clk),
    .rst_n(core_rst_n_q),
    .req_valid(req_valid),
    .req_table(req_table),
    .req_addr_high(req_addr[RING_ADDR_BITS-1:LOCAL_SERIES_BITS]),
    .ring_taken(ring_taken),
    .def_write(def_write),
    .def_read_done(r1_def_read),
    .def_data(def_rdata),
    .quote_done(ring_done),
    .quote_data(m_old),
    .ready(ring_ready),
    .rsp_valid(rsp_valid),
    .rsp_error(rsp_error),
    .rsp_data(rsp_data)
);

// Output
wire sts_valid_q;
wire rep_valid_q;

mqe_slice_output u_output (
    .clk(core_clk),
    .rst_n(core_rst_n_q),
    .scan_en(scan_en),
    .m_valid(m_valid),
    .m_entry(m_entry),
    .m_status(m_status),
    .m_series(m_series),
    .m_slot(m_slot),
    .m_tag(m_tag),
    .m_pulled(m_pulled),
    .m_old(m_old),
    .m_new(m_new),
    .rep_ready(rep_ready),
    .entry_dropped(entry_dropped),
    .rep_released(rep_released),
    .sts_valid(sts_valid_q),
    .sts_tag(sts_tag),
    .sts_code(sts_code),
    .rep_valid(rep_valid_q),
    .rep_data(rep_data),
    .rep_tag(rep_tag)
);

// Gate valids with the registered resets
// The flops clear only at the edge after the registered reset falls, and
// the AND holds the ports low in the cycle between.
assign ent_credit = credit & core_rst_n_q;
assign sts_valid = sts_valid_q & core_rst_n_q;
assign rep_valid = rep_valid_q & core_rst_n_q;
assign ring_tx_valid = node_tx_valid & ring_rst_n_q;

// Tie off the scan outputs
assign scan_out = {CHAINS_PER_LEVEL{1'b0}};

endmodule
