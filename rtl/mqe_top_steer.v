// Steering and slice credits

module mqe_top_steer (
    clk,
    rst_n,
    scan_en,
    credit_take,
    c2_steer,
    c2_refund,
    c2_series,
    c2_class,
    c2_quote,
    c2_slot,
    c2_position,
    bid_product,
    ask_product,
    class_word,
    fate_slot,
    fate_max_quantity,
    fate_max_notional,
    credit_available,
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
    ent_credit
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

localparam [CREDIT_BITS-1:0] FULL_CREDITS = SLICE_QUEUE_DEPTH[CREDIT_BITS-1:0];

input clk;
input rst_n;
input scan_en;

input [SLICES-1:0] credit_take;
input c2_steer;
input c2_refund;
input [SERIES_INDEX_BITS-1:0] c2_series;
input [CLASS_BITS-1:0] c2_class;
input [QUOTE_BITS-1:0] c2_quote;
input [TRACKER_INDEX_BITS-1:0] c2_slot;
input [ENTRY_INDEX_BITS-1:0] c2_position;
input [PRODUCT_BITS-1:0] bid_product;
input [PRODUCT_BITS-1:0] ask_product;
input [CLASS_WORD_BITS-1:0] class_word;
input [SLOT_BITS-1:0] fate_slot;
input [QUANTITY_BITS-1:0] fate_max_quantity;
input [NOTIONAL_BITS-1:0] fate_max_notional;

output [SLICES-1:0] credit_available;
output [SLICES-1:0] ent_valid;
output [SLICES*SERIES_INDEX_BITS-1:0] ent_series;
output [SLICES*CLASS_BITS-1:0] ent_class;
output [SLICES*QUOTE_BITS-1:0] ent_quote;
output [SLICES*PRODUCT_BITS-1:0] ent_bid_product;
output [SLICES*PRODUCT_BITS-1:0] ent_ask_product;
output [SLICES*PRICE_BITS-1:0] ent_reference;
output [SLICES*BAND_BITS-1:0] ent_band;
output [SLICES*SLOT_BITS-1:0] ent_slot;
output [SLICES*QUANTITY_BITS-1:0] ent_max_quantity;
output [SLICES*NOTIONAL_BITS-1:0] ent_max_notional;
output [SLICES*ENTRY_TAG_BITS-1:0] ent_tag;
input [SLICES-1:0] ent_credit;

reg [SLICES-1:0] credit_return;

// Register the slices' credit pulses
always @(posedge clk) begin
    if (!rst_n)
        credit_return <= {SLICES{1'b0}};
    else
        credit_return <= ent_credit;
end

wire [SLICE_SELECT_BITS-1:0] c2_slice = c2_series[SLICE_SELECT_BITS-1:0];
wire [ENTRY_TAG_BITS-1:0] c2_tag = {c2_slot, c2_position};

genvar slice;
generate
    for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_slice
        localparam [SLICE_SELECT_BITS-1:0] INDEX = slice;

        reg [CREDIT_BITS-1:0] credits;
        reg valid_q;
        reg [SERIES_INDEX_BITS-1:0] series_q;
        reg [CLASS_BITS-1:0] class_q;
        reg [QUOTE_BITS-1:0] quote_q;
        reg [PRODUCT_BITS-1:0] bid_product_q;
        reg [PRODUCT_BITS-1:0] ask_product_q;
        reg [PRICE_BITS-1:0] reference_q;
        reg [BAND_BITS-1:0] band_q;
        reg [SLOT_BITS-1:0] slot_q;
        reg [QUANTITY_BITS-1:0] max_quantity_q;
        reg [NOTIONAL_BITS-1:0] max_notional_q;
        reg [ENTRY_TAG_BITS-1:0] tag_q;

        // Count credits
        wire used = credit_take[slice];
        wire refunded = c2_refund & (c2_slice == INDEX);
        wire [CREDIT_BITS-1:0] gained = {{(CREDIT_BITS-1){1'b0}}, refunded} + {{(CREDIT_BITS-1){1'b0}}, credit_return[slice]};
        wire [CREDIT_BITS-1:0] spent = {{(CREDIT_BITS-1){1'b0}}, used};

        always @(posedge clk) begin
            if (!rst_n)
                credits <= FULL_CREDITS;
            else
                credits <= credits + gained - spent;
        end

        assign credit_available[slice] = credits != {CREDIT_BITS{1'b0}};

        // Load the boundary register
        wire load = c2_steer & (c2_slice == INDEX);

        always @(posedge clk) begin
            if (!rst_n)
                valid_q <= 1'b0;
            else
                valid_q <= load;
        end

        wire boundary_clock;
        mqe_clock_gate u_boundary_gate (
            .clk(clk),
            .enable(load),
            .scan_en(scan_en),
            .gated_clk(boundary_clock)
        );

        always @(posedge boundary_clock) begin
            series_q <= c2_series;
            class_q <= c2_class;
            quote_q <= c2_quote;
            bid_product_q <= bid_product;
            ask_product_q <= ask_product;
            reference_q <= class_word[CLASS_REFERENCE_LSB +: PRICE_BITS];
            band_q <= class_word[CLASS_BAND_LSB +: BAND_BITS];
            slot_q <= fate_slot;
            max_quantity_q <= fate_max_quantity;
            max_notional_q <= fate_max_notional;
            tag_q <= c2_tag;
        end

        assign ent_valid[slice] = valid_q;
        assign ent_series[slice*SERIES_INDEX_BITS +: SERIES_INDEX_BITS] = series_q;
        assign ent_class[slice*CLASS_BITS +: CLASS_BITS] = class_q;
        assign ent_quote[slice*QUOTE_BITS +: QUOTE_BITS] = quote_q;
        assign ent_bid_product[slice*PRODUCT_BITS +: PRODUCT_BITS] = bid_product_q;
        assign ent_ask_product[slice*PRODUCT_BITS +: PRODUCT_BITS] = ask_product_q;
        assign ent_reference[slice*PRICE_BITS +: PRICE_BITS] = reference_q;
        assign ent_band[slice*BAND_BITS +: BAND_BITS] = band_q;
        assign ent_slot[slice*SLOT_BITS +: SLOT_BITS] = slot_q;
        assign ent_max_quantity[slice*QUANTITY_BITS +: QUANTITY_BITS] = max_quantity_q;
        assign ent_max_notional[slice*NOTIONAL_BITS +: NOTIONAL_BITS] = max_notional_q;
        assign ent_tag[slice*ENTRY_TAG_BITS +: ENTRY_TAG_BITS] = tag_q;
    end
endgenerate

endmodule
