// Quote word forwarding and merge

module mqe_slice_forward (
    clk,
    rst_n,
    scan_en,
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
    c2_word,
    m_valid,
    m_entry,
    m_status,
    m_series,
    m_slot,
    m_tag,
    m_pulled,
    m_old,
    m_new,
    ring_done,
    quote_write,
    quote_write_slot,
    quote_write_word,
    quote_write_data
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

input clk;
input rst_n;
input scan_en;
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
input [QUOTE_WORD_BITS-1:0] c2_word;
output reg m_valid;
output reg m_entry;
output reg [STATUS_BITS-1:0] m_status;
output reg [SERIES_INDEX_BITS-1:0] m_series;
output reg [SLOT_BITS-1:0] m_slot;
output reg [ENTRY_TAG_BITS-1:0] m_tag;
output reg m_pulled;
output reg [QUOTE_BITS-1:0] m_old;
output [QUOTE_BITS-1:0] m_new;
output ring_done;
output quote_write;
output [SLOT_BITS-1:0] quote_write_slot;
output [QUOTE_ADDR_BITS-1:0] quote_write_word;
output [QUOTE_WORD_BITS-1:0] quote_write_data;

reg m_write;
reg [QUOTE_WORD_BITS-1:0] m_word;
reg older_write;
reg [SLOT_BITS-1:0] older_slot;
reg [QUOTE_ADDR_BITS-1:0] older_address;
reg [QUOTE_WORD_BITS-1:0] older_word;
reg [STATUS_BITS-1:0] status;
wire m_clk;

// Split the quote word address
wire [LOCAL_SERIES_BITS-1:0] c1_local = c1_series[SERIES_INDEX_BITS-1:SLICE_SELECT_BITS];
wire [QUOTE_ADDR_BITS-1:0] c1_address = c1_local[LOCAL_SERIES_BITS-1:1];
wire c1_upper_half = c1_local[0];
wire [LOCAL_SERIES_BITS-1:0] m_local = m_series[SERIES_INDEX_BITS-1:SLICE_SELECT_BITS];
wire [QUOTE_ADDR_BITS-1:0] m_address = m_local[LOCAL_SERIES_BITS-1:1];
wire m_upper_half = m_local[0];

// Pick the status by priority
always @* begin
    if (c1_series_fail) begin
        status = ST_SERIES;
    end else if (c1_band_fail) begin
        status = ST_BAND;
    end else if (c1_tick_fail) begin
        status = ST_TICK;
    end else if (c1_crossed) begin
        status = ST_CROSSED;
    end else if (c1_quantity_fail) begin
        status = ST_QUANTITY;
    end else if (c2_notional_fail) begin
        status = ST_NOTIONAL;
    end else begin
        status = ST_ACCEPTED;
    end
end

wire accepted = ~(c1_series_fail | c1_band_fail | c1_tick_fail | c1_crossed | c1_quantity_fail | c2_notional_fail);
wire write_now = c1_entry ? accepted : c1_ring_write;

// Select the newest word
// The merge register holds the access issued two cycles earlier and the
// older register the one before it, and both may have written after this
// access read its word. Empty issue slots leave both registers as they were,
// which is safe because what they then hold has already reached the macro.
wire newest_match = m_write & (m_slot == c1_slot) & (m_address == c1_address);
wire older_match = older_write & (older_slot == c1_slot) & (older_address == c1_address);
wire [QUOTE_WORD_BITS-1:0] base = newest_match ? m_word : (older_match ? older_word : c2_word);

// Merge the new half
wire [QUOTE_BITS-1:0] base_low = base[QUOTE_BITS-1:0];
wire [QUOTE_BITS-1:0] base_high = base[QUOTE_WORD_BITS-1:QUOTE_BITS];
wire [QUOTE_WORD_BITS-1:0] merged = c1_upper_half ? {c1_quote, base_low} : {base_high, c1_quote};

// Keep the merged word and its history
always @(posedge clk) begin
    if (!rst_n) begin
        m_valid <= 1'b0;
        m_write <= 1'b0;
        older_write <= 1'b0;
    end else begin
        m_valid <= c2_valid;
        if (c2_valid) begin
            m_write <= write_now;
            older_write <= m_write;
        end
    end
end

mqe_clock_gate u_gate_m (
    .clk(clk),
    .enable(c2_valid),
    .scan_en(scan_en),
    .gated_clk(m_clk)
);

always @(posedge m_clk) begin
    m_entry <= c1_entry;
    m_status <= status;
    m_series <= c1_series;
    m_slot <= c1_slot;
    m_tag <= c1_tag;
    m_pulled <= c1_pulled;
    m_word <= merged;
    m_old <= c1_upper_half ? base_high : base_low;
    older_slot <= m_slot;
    older_address <= m_address;
    older_word <= m_word;
end

// Write the word in W
// Both the write and the ring answer are held back while the registered
// reset is low, and a reset stops a ring write together with its answer.
assign quote_write = m_valid & m_write & rst_n;
assign ring_done = m_valid & ~m_entry & rst_n;
assign quote_write_slot = m_slot;
assign quote_write_word = m_address;
assign quote_write_data = m_word;
assign m_new = m_upper_half ? m_word[QUOTE_WORD_BITS-1:QUOTE_BITS] : m_word[QUOTE_BITS-1:0];

endmodule
