// Ask output miter

module ask_output (
    clk,
    rst_n,
    m_valid,
    m_entry,
    m_status,
    other_status,
    m_series,
    m_slot,
    m_tag,
    m_pulled,
    m_old,
    m_new,
    rep_ready
);

`include "mqe_params.vh"

localparam integer OUTPUT_BITS = 4 + ENTRY_TAG_BITS + STATUS_BITS + REP_BITS + REP_TAG_BITS;

input clk;
input rst_n;
input m_valid;
input m_entry;
input [STATUS_BITS-1:0] m_status;
input [STATUS_BITS-1:0] other_status;
input [SERIES_INDEX_BITS-1:0] m_series;
input [SLOT_BITS-1:0] m_slot;
input [ENTRY_TAG_BITS-1:0] m_tag;
input m_pulled;
input [QUOTE_BITS-1:0] m_old;
input [QUOTE_BITS-1:0] m_new;
input rep_ready;

wire [OUTPUT_BITS-1:0] design_out;
wire [OUTPUT_BITS-1:0] mutant_out;

// Give the second copy a status of its own
// The ask forward miter shows the two statuses equal for an entry. For a ring
// access the second copy takes a free value.
wire [STATUS_BITS-1:0] mutant_status = m_entry ? m_status : other_status;

mqe_slice_output u_design (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .entry_dropped(design_out[0]),
    .rep_released(design_out[1]),
    .sts_valid(design_out[2]),
    .rep_valid(design_out[3]),
    .sts_tag(design_out[4 +: ENTRY_TAG_BITS]),
    .sts_code(design_out[4 + ENTRY_TAG_BITS +: STATUS_BITS]),
    .rep_data(design_out[4 + ENTRY_TAG_BITS + STATUS_BITS +: REP_BITS]),
    .rep_tag(design_out[OUTPUT_BITS - REP_TAG_BITS +: REP_TAG_BITS])
);

mqe_slice_output u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .m_valid(m_valid),
    .m_entry(m_entry),
    .m_status(mutant_status),
    .m_series(m_series),
    .m_slot(m_slot),
    .m_tag(m_tag),
    .m_pulled(m_pulled),
    .m_old(m_old),
    .m_new(m_new),
    .rep_ready(rep_ready),
    .entry_dropped(mutant_out[0]),
    .rep_released(mutant_out[1]),
    .sts_valid(mutant_out[2]),
    .rep_valid(mutant_out[3]),
    .sts_tag(mutant_out[4 +: ENTRY_TAG_BITS]),
    .sts_code(mutant_out[4 + ENTRY_TAG_BITS +: STATUS_BITS]),
    .rep_data(mutant_out[4 + ENTRY_TAG_BITS + STATUS_BITS +: REP_BITS]),
    .rep_tag(mutant_out[OUTPUT_BITS - REP_TAG_BITS +: REP_TAG_BITS])
);

// Compare every output
always @* begin
    assert (design_out == mutant_out);
end

endmodule
