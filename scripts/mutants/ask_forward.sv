// Ask forward miter

module ask_forward (
    clk,
    rst_n,
    c2_valid,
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
    c2_notional_fail,
    other_notional_fail,
    c2_word
);

`include "mqe_params.vh"

localparam integer OUTPUT_BITS = 5 + SERIES_INDEX_BITS + SLOT_BITS + ENTRY_TAG_BITS + 2 * QUOTE_BITS + SLOT_BITS
    + QUOTE_ADDR_BITS + QUOTE_WORD_BITS;

input clk;
input rst_n;
input c2_valid;
input c1_entry;
input c1_ring_write;
input [SERIES_INDEX_BITS-1:0] c1_series;
input [SLOT_BITS-1:0] c1_slot;
input [QUOTE_BITS-1:0] c1_quote;
input [ENTRY_TAG_BITS-1:0] c1_tag;
input c1_series_fail;
input c1_band_fail;
input c1_tick_fail;
input c1_crossed;
input c1_quantity_fail;
input c1_pulled;
input c2_notional_fail;
input other_notional_fail;
input [QUOTE_WORD_BITS-1:0] c2_word;

wire [OUTPUT_BITS-1:0] design_out;
wire [OUTPUT_BITS-1:0] mutant_out;
wire [STATUS_BITS-1:0] design_status;
wire [STATUS_BITS-1:0] mutant_status;

// Give the second copy a notional result of its own
// The ask notional miter shows the two results equal wherever an entry is in
// C2. Anywhere else the second copy takes a free value.
wire mutant_notional_fail = (c2_valid && c1_entry) ? c2_notional_fail : other_notional_fail;

mqe_slice_forward u_design (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .m_valid(design_out[0]),
    .m_entry(design_out[1]),
    .m_status(design_status),
    .m_series(design_out[2 +: SERIES_INDEX_BITS]),
    .m_slot(design_out[2 + SERIES_INDEX_BITS +: SLOT_BITS]),
    .m_tag(design_out[2 + SERIES_INDEX_BITS + SLOT_BITS +: ENTRY_TAG_BITS]),
    .m_pulled(design_out[2 + SERIES_INDEX_BITS + SLOT_BITS + ENTRY_TAG_BITS]),
    .m_old(design_out[3 + SERIES_INDEX_BITS + SLOT_BITS + ENTRY_TAG_BITS +: QUOTE_BITS]),
    .m_new(design_out[3 + SERIES_INDEX_BITS + SLOT_BITS + ENTRY_TAG_BITS + QUOTE_BITS +: QUOTE_BITS]),
    .ring_done(design_out[OUTPUT_BITS - QUOTE_WORD_BITS - QUOTE_ADDR_BITS - SLOT_BITS - 2]),
    .quote_write(design_out[OUTPUT_BITS - QUOTE_WORD_BITS - QUOTE_ADDR_BITS - SLOT_BITS - 1]),
    .quote_write_slot(design_out[OUTPUT_BITS - QUOTE_WORD_BITS - QUOTE_ADDR_BITS - SLOT_BITS +: SLOT_BITS]),
    .quote_write_word(design_out[OUTPUT_BITS - QUOTE_WORD_BITS - QUOTE_ADDR_BITS +: QUOTE_ADDR_BITS]),
    .quote_write_data(design_out[OUTPUT_BITS - QUOTE_WORD_BITS +: QUOTE_WORD_BITS])
);

mqe_slice_forward u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .c2_notional_fail(mutant_notional_fail),
    .c2_word(c2_word),
    .m_valid(mutant_out[0]),
    .m_entry(mutant_out[1]),
    .m_status(mutant_status),
    .m_series(mutant_out[2 +: SERIES_INDEX_BITS]),
    .m_slot(mutant_out[2 + SERIES_INDEX_BITS +: SLOT_BITS]),
    .m_tag(mutant_out[2 + SERIES_INDEX_BITS + SLOT_BITS +: ENTRY_TAG_BITS]),
    .m_pulled(mutant_out[2 + SERIES_INDEX_BITS + SLOT_BITS + ENTRY_TAG_BITS]),
    .m_old(mutant_out[3 + SERIES_INDEX_BITS + SLOT_BITS + ENTRY_TAG_BITS +: QUOTE_BITS]),
    .m_new(mutant_out[3 + SERIES_INDEX_BITS + SLOT_BITS + ENTRY_TAG_BITS + QUOTE_BITS +: QUOTE_BITS]),
    .ring_done(mutant_out[OUTPUT_BITS - QUOTE_WORD_BITS - QUOTE_ADDR_BITS - SLOT_BITS - 2]),
    .quote_write(mutant_out[OUTPUT_BITS - QUOTE_WORD_BITS - QUOTE_ADDR_BITS - SLOT_BITS - 1]),
    .quote_write_slot(mutant_out[OUTPUT_BITS - QUOTE_WORD_BITS - QUOTE_ADDR_BITS - SLOT_BITS +: SLOT_BITS]),
    .quote_write_word(mutant_out[OUTPUT_BITS - QUOTE_WORD_BITS - QUOTE_ADDR_BITS +: QUOTE_ADDR_BITS]),
    .quote_write_data(mutant_out[OUTPUT_BITS - QUOTE_WORD_BITS +: QUOTE_WORD_BITS])
);

// Compare the outputs
// The status may differ for a ring access, which the output stage ignores
// (ask_output.sv checks this), so it is compared only for an entry.
always @* begin
    assert (design_out == mutant_out);
    if (design_out[1]) begin
        assert (design_status == mutant_status);
    end
end

endmodule
