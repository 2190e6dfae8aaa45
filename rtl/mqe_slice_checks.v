// Slice entry checks

module mqe_slice_checks (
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
    def_word,
    c1_valid,
    c1_entry,
    c1_ring_write,
    c1_series,
    c1_slot,
    c1_quote,
    c1_tag,
    c1_series_fail,
    c1_band_fail,
    c1_tick_fail,
    c1_crossed,
    c1_quantity_fail,
    c1_pulled,
    c2_valid,
    c2_notional_fail
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

localparam integer DEF_USED_BITS = DEF_MULTIPLIER_LSB + MULTIPLIER_BITS;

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
output reg c1_valid;
output reg c1_entry;
output reg c1_ring_write;
output reg [SERIES_INDEX_BITS-1:0] c1_series;
output reg [SLOT_BITS-1:0] c1_slot;
output reg [QUOTE_BITS-1:0] c1_quote;
output reg [ENTRY_TAG_BITS-1:0] c1_tag;
output reg c1_series_fail;
output reg c1_band_fail;
output reg c1_tick_fail;
output reg c1_crossed;
output reg c1_quantity_fail;
output reg c1_pulled;
output reg c2_valid;
output reg c2_notional_fail;

reg r2_valid;
reg r2_def_valid;
reg [CLASS_BITS-1:0] r2_def_class;
reg [TICK_CODE_BITS-1:0] r2_def_tick;
reg [QUANTITY_BITS-1:0] r2_def_max_quantity;
reg [MULTIPLIER_BITS-1:0] r2_def_multiplier;
reg [PRICE_BITS:0] r2_band_top;
reg [PRICE_BITS-1:0] r2_band_bottom;
reg c1_bid_active;
reg c1_ask_active;
reg [NOTIONAL_BITS-1:0] c1_max_notional;
wire r2_clk;
wire c1_clk;
wire bid_over;
wire ask_over;

// Track stage valids
always @(posedge clk) begin
    if (!rst_n) begin
        r2_valid <= 1'b0;
        c1_valid <= 1'b0;
        c2_valid <= 1'b0;
    end else begin
        r2_valid <= r1_valid;
        c1_valid <= r2_valid;
        c2_valid <= c1_valid;
    end
end

// Form band limits in R2
// They need only the entry, which leaves C1 with two comparisons. A bottom
// below zero cannot be undercut and is held at zero.
wire [PRICE_BITS:0] wide_band = {{(PRICE_BITS-BAND_BITS+1){1'b0}}, r1_band};
wire [PRICE_BITS:0] band_top = {1'b0, r1_reference} + wide_band;
wire [PRICE_BITS:0] band_bottom = {1'b0, r1_reference} - wide_band;
wire [PRICE_BITS-1:0] band_floor = band_bottom[PRICE_BITS] ? {PRICE_BITS{1'b0}} : band_bottom[PRICE_BITS-1:0];

// Register the definition fields
mqe_clock_gate u_gate_r2 (
    .clk(clk),
    .enable(r1_valid & r1_entry),
    .scan_en(scan_en),
    .gated_clk(r2_clk)
);

always @(posedge r2_clk) begin
    r2_band_top <= band_top;
    r2_band_bottom <= band_floor;
    r2_def_valid <= def_word[DEF_VALID_LSB];
    r2_def_class <= def_word[DEF_CLASS_LSB +: CLASS_BITS];
    r2_def_tick <= def_word[DEF_TICK_LSB +: TICK_CODE_BITS];
    r2_def_max_quantity <= def_word[DEF_MAX_QUANTITY_LSB +: QUANTITY_BITS];
    r2_def_multiplier <= def_word[DEF_MULTIPLIER_LSB +: MULTIPLIER_BITS];
end

// Unpack both sides
// The R1 register still holds the entry during C1, and the C1 register
// during M, because accesses issue two cycles apart.
wire [PRICE_BITS-1:0] bid_price = r1_quote[0 +: PRICE_BITS];
wire [QUANTITY_BITS-1:0] bid_quantity = r1_quote[PRICE_BITS +: QUANTITY_BITS];
wire [PRICE_BITS-1:0] ask_price = r1_quote[SIDE_BITS +: PRICE_BITS];
wire [QUANTITY_BITS-1:0] ask_quantity = r1_quote[SIDE_BITS+PRICE_BITS +: QUANTITY_BITS];
wire bid_active = (bid_quantity != {QUANTITY_BITS{1'b0}});
wire ask_active = (ask_quantity != {QUANTITY_BITS{1'b0}});

// Check the series
wire series_fail = ~r2_def_valid | (r2_def_class != r1_class);

// Check the band
wire bid_band_fail = ({1'b0, bid_price} > r2_band_top) | (bid_price < r2_band_bottom);
wire ask_band_fail = ({1'b0, ask_price} > r2_band_top) | (ask_price < r2_band_bottom);
wire band_fail = (bid_active & bid_band_fail) | (ask_active & ask_band_fail);

// Check the tick
wire [PRICE_BITS-1:0] tick_mask = ~({PRICE_BITS{1'b1}} << r2_def_tick);
wire bid_tick_fail = ((bid_price & tick_mask) != {PRICE_BITS{1'b0}});
wire ask_tick_fail = ((ask_price & tick_mask) != {PRICE_BITS{1'b0}});
wire tick_fail = (bid_active & bid_tick_fail) | (ask_active & ask_tick_fail);

// Check bid below ask
wire crossed = bid_active & ask_active & (bid_price >= ask_price);

// Check quantities
// A side with quantity 0 cannot exceed a limit and needs no mask here.
wire bid_quantity_fail = (bid_quantity > r2_def_max_quantity) | (bid_quantity > r1_max_quantity);
wire ask_quantity_fail = (ask_quantity > r2_def_max_quantity) | (ask_quantity > r1_max_quantity);

// Register the C1 results
mqe_clock_gate u_gate_c1 (
    .clk(clk),
    .enable(r2_valid),
    .scan_en(scan_en),
    .gated_clk(c1_clk)
);

always @(posedge c1_clk) begin
    c1_entry <= r1_entry;
    c1_ring_write <= r1_ring_write;
    c1_series <= r1_series;
    c1_slot <= r1_slot;
    c1_quote <= r1_quote;
    c1_tag <= r1_tag;
    c1_series_fail <= series_fail;
    c1_band_fail <= band_fail;
    c1_tick_fail <= tick_fail;
    c1_crossed <= crossed;
    c1_quantity_fail <= bid_quantity_fail | ask_quantity_fail;
    c1_pulled <= ~bid_active & ~ask_active;
    c1_bid_active <= bid_active;
    c1_ask_active <= ask_active;
    c1_max_notional <= r1_max_notional;
end

// Check notional on both sides
mqe_slice_notional u_bid_notional (
    .clk(clk),
    .scan_en(scan_en),
    .load(r2_valid),
    .product(r1_bid_product),
    .multiplier(r2_def_multiplier),
    .max_notional(c1_max_notional),
    .over(bid_over)
);

mqe_slice_notional u_ask_notional (
    .clk(clk),
    .scan_en(scan_en),
    .load(r2_valid),
    .product(r1_ask_product),
    .multiplier(r2_def_multiplier),
    .max_notional(c1_max_notional),
    .over(ask_over)
);

// Register the notional result
always @(posedge clk) begin
    if (c1_valid) begin
        c2_notional_fail <= (c1_bid_active & bid_over) | (c1_ask_active & ask_over);
    end
end

endmodule
