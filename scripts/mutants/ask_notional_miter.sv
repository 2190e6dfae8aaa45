// Ask notional miter

module ask_notional_miter (
    clk,
    rst_n,
    scan_en,
    r1_valid,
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
    r1_tag,
    def_word
);

`include "mqe_params.vh"

localparam integer DEF_USED_BITS = DEF_MULTIPLIER_LSB + MULTIPLIER_BITS;
localparam integer OUTPUT_BITS = 3 + SERIES_INDEX_BITS + SLOT_BITS + QUOTE_BITS + ENTRY_TAG_BITS + 6 + 1;

input clk;
input rst_n;
input scan_en;
input r1_valid;
input r1_entry;
input r1_ring_write;
input [SERIES_INDEX_BITS-1:0] r1_series;
input [CLASS_BITS-1:0] r1_class;
input [QUOTE_BITS-1:0] r1_quote;
input [PRODUCT_BITS-1:0] r1_bid_product;
input [PRODUCT_BITS-1:0] r1_ask_product;
input [PRICE_BITS-1:0] r1_reference;
input [BAND_BITS-1:0] r1_band;
input [SLOT_BITS-1:0] r1_slot;
input [QUANTITY_BITS-1:0] r1_max_quantity;
input [NOTIONAL_BITS-1:0] r1_max_notional;
input [ENTRY_TAG_BITS-1:0] r1_tag;
input [DEF_USED_BITS-1:0] def_word;

wire [OUTPUT_BITS-1:0] design_out;
wire [OUTPUT_BITS-1:0] mutant_out;
wire design_notional_fail;
wire mutant_notional_fail;

mqe_slice_checks u_design (
    .clk(clk),
    .rst_n(rst_n),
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
    .def_word(def_word),
    .c1_valid(design_out[0]),
    .c1_entry(design_out[1]),
    .c1_ring_write(design_out[2]),
    .c1_series(design_out[3 +: SERIES_INDEX_BITS]),
    .c1_slot(design_out[3 + SERIES_INDEX_BITS +: SLOT_BITS]),
    .c1_quote(design_out[3 + SERIES_INDEX_BITS + SLOT_BITS +: QUOTE_BITS]),
    .c1_tag(design_out[3 + SERIES_INDEX_BITS + SLOT_BITS + QUOTE_BITS +: ENTRY_TAG_BITS]),
    .c1_series_fail(design_out[OUTPUT_BITS-7]),
    .c1_band_fail(design_out[OUTPUT_BITS-6]),
    .c1_tick_fail(design_out[OUTPUT_BITS-5]),
    .c1_crossed(design_out[OUTPUT_BITS-4]),
    .c1_quantity_fail(design_out[OUTPUT_BITS-3]),
    .c1_pulled(design_out[OUTPUT_BITS-2]),
    .c2_valid(design_out[OUTPUT_BITS-1]),
    .c2_notional_fail(design_notional_fail)
);

mqe_slice_checks_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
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
    .def_word(def_word),
    .c1_valid(mutant_out[0]),
    .c1_entry(mutant_out[1]),
    .c1_ring_write(mutant_out[2]),
    .c1_series(mutant_out[3 +: SERIES_INDEX_BITS]),
    .c1_slot(mutant_out[3 + SERIES_INDEX_BITS +: SLOT_BITS]),
    .c1_quote(mutant_out[3 + SERIES_INDEX_BITS + SLOT_BITS +: QUOTE_BITS]),
    .c1_tag(mutant_out[3 + SERIES_INDEX_BITS + SLOT_BITS + QUOTE_BITS +: ENTRY_TAG_BITS]),
    .c1_series_fail(mutant_out[OUTPUT_BITS-7]),
    .c1_band_fail(mutant_out[OUTPUT_BITS-6]),
    .c1_tick_fail(mutant_out[OUTPUT_BITS-5]),
    .c1_crossed(mutant_out[OUTPUT_BITS-4]),
    .c1_quantity_fail(mutant_out[OUTPUT_BITS-3]),
    .c1_pulled(mutant_out[OUTPUT_BITS-2]),
    .c2_valid(mutant_out[OUTPUT_BITS-1]),
    .c2_notional_fail(mutant_notional_fail)
);

// Unpack the quantities
wire [QUANTITY_BITS-1:0] bid_quantity = r1_quote[PRICE_BITS +: QUANTITY_BITS];
wire [QUANTITY_BITS-1:0] ask_quantity = r1_quote[SIDE_BITS+PRICE_BITS +: QUANTITY_BITS];

// Keep to the issue stage's spacing
// The issue stage fills R1 only in alternate cycles, so the C1 register still
// holds an access in the cycle in which its notional result is read. Scan
// shift opens every clock gate and is held off in functional mode.
reg r1_valid_last;

always @(posedge clk) begin
    r1_valid_last <= r1_valid;
end

always @* begin
    assume (!scan_en);
    assume (!(r1_valid && r1_valid_last));
end

// Constrain the products of an entry
// The R1 register takes an entry's quote and products from one queue word, so
// a side with quantity 0 brings a product of 0 (issue_products.sv checks this).
// A ring access brings a quote of its own beside whatever products the queue
// head holds, so the rule is kept to entries.
always @* begin
    if (r1_entry) begin
        assume (bid_quantity != {QUANTITY_BITS{1'b0}} || r1_bid_product == {PRODUCT_BITS{1'b0}});
        assume (ask_quantity != {QUANTITY_BITS{1'b0}} || r1_ask_product == {PRODUCT_BITS{1'b0}});
    end
end

// Compare the outputs
// The notional result may differ for a ring access, which the forward stage
// ignores (ask_forward.sv checks this), so it is compared only where an entry
// is in C2.
always @* begin
    assert (design_out == mutant_out);
    if (design_out[OUTPUT_BITS-1] && design_out[1]) begin
        assert (design_notional_fail == mutant_notional_fail);
    end
end

endmodule
