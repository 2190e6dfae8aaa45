// Replacement and status output

module mqe_slice_output (
    clk,
    rst_n,
    scan_en,
    m_valid,
    m_entry,
    m_status,
    m_series,
    m_slot,
    m_tag,
    m_pulled,
    m_old,
    m_new,
    rep_ready,
    entry_dropped,
    rep_released,
    sts_valid,
    sts_tag,
    sts_code,
    rep_valid,
    rep_data,
    rep_tag
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

localparam integer WORD_BITS = REP_TAG_BITS + REP_BITS;

input clk;
input rst_n;
input scan_en;
input m_valid;
input m_entry;
input [STATUS_BITS-1:0] m_status;
input [SERIES_INDEX_BITS-1:0] m_series;
input [SLOT_BITS-1:0] m_slot;
input [ENTRY_TAG_BITS-1:0] m_tag;
input m_pulled;
input [QUOTE_BITS-1:0] m_old;
input [QUOTE_BITS-1:0] m_new;
input rep_ready;
output entry_dropped;
output reg rep_released;
output reg sts_valid;
output reg [ENTRY_TAG_BITS-1:0] sts_tag;
output reg [STATUS_BITS-1:0] sts_code;
output reg rep_valid;
output reg [REP_BITS-1:0] rep_data;
output reg [REP_TAG_BITS-1:0] rep_tag;

reg [REP_BUFFER_DEPTH-1:0] write_select;
reg [REP_BUFFER_DEPTH-1:0] read_select;
reg [REP_BUFFER_DEPTH-1:0] word_valid;
wire [WORD_BITS-1:0] buffer_word [0:REP_BUFFER_DEPTH-1];
reg [WORD_BITS-1:0] buffer_head;
wire status_clk;
wire rep_clk;
integer k;

// Build the replacement in W
wire entry_done = m_valid & m_entry;
wire accepted = entry_done & (m_status == ST_ACCEPTED);
wire bid_changed = (m_old[SIDE_BITS-1:0] != m_new[SIDE_BITS-1:0]);
wire ask_changed = (m_old[QUOTE_BITS-1:SIDE_BITS] != m_new[QUOTE_BITS-1:SIDE_BITS]);
wire [WORD_BITS-1:0] replacement = {m_pulled, ask_changed, bid_changed, m_slot, m_series, m_new, m_old};

assign entry_dropped = entry_done & ~accepted;

// Register the status
always @(posedge clk) begin
    if (!rst_n) begin
        sts_valid <= 1'b0;
    end else begin
        sts_valid <= entry_done;
    end
end

mqe_clock_gate u_gate_status (
    .clk(clk),
    .enable(entry_done),
    .scan_en(scan_en),
    .gated_clk(status_clk)
);

always @(posedge status_clk) begin
    sts_tag <= m_tag;
    sts_code <= m_status;
end

// Buffer the replacements
genvar i;
generate
    for (i = 0; i < REP_BUFFER_DEPTH; i = i + 1) begin : g_word
        reg [WORD_BITS-1:0] word;
        wire word_clk;

        mqe_clock_gate u_gate_word (
            .clk(clk),
            .enable(accepted & write_select[i]),
            .scan_en(scan_en),
            .gated_clk(word_clk)
        );

        always @(posedge word_clk) begin
            word <= replacement;
        end

        assign buffer_word[i] = word;
    end
endgenerate

always @* begin
    buffer_head = {WORD_BITS{1'b0}};
    for (k = 0; k < REP_BUFFER_DEPTH; k = k + 1) begin
        buffer_head = buffer_head | (buffer_word[k] & {WORD_BITS{read_select[k]}});
    end
end

// Refill the skid register
// rep_ready comes from a book shard across the top, so it arrives late. It
// only selects between next states made in advance. The reservation comes
// back a cycle later, still in time for the next issue cycle.
wire buffer_empty = ~|(word_valid & read_select);
wire load_if_ready = ~buffer_empty;
wire load_if_waiting = ~buffer_empty & ~rep_valid;
wire load = rep_ready ? load_if_ready : load_if_waiting;
wire [REP_BUFFER_DEPTH-1:0] read_rotated = {read_select[REP_BUFFER_DEPTH-2:0], read_select[REP_BUFFER_DEPTH-1]};
wire [REP_BUFFER_DEPTH-1:0] word_written = write_select & {REP_BUFFER_DEPTH{accepted}};
wire [REP_BUFFER_DEPTH-1:0] word_kept_if_load = word_valid & ~read_select;

always @(posedge clk) begin
    if (!rst_n) begin
        write_select <= {{(REP_BUFFER_DEPTH-1){1'b0}}, 1'b1};
        read_select <= {{(REP_BUFFER_DEPTH-1){1'b0}}, 1'b1};
        word_valid <= {REP_BUFFER_DEPTH{1'b0}};
        rep_valid <= 1'b0;
        rep_released <= 1'b0;
    end else begin
        rep_released <= load;
        if (accepted) begin
            write_select <= {write_select[REP_BUFFER_DEPTH-2:0], write_select[REP_BUFFER_DEPTH-1]};
        end
        read_select <= load ? read_rotated : read_select;
        word_valid <= (load ? word_kept_if_load : word_valid) | word_written;
        rep_valid <= load | (rep_valid & ~rep_ready);
    end
end

// Load the skid register through its clock gate, so that rep_ready reaches
// one gate enable rather than a select on every bit.
mqe_clock_gate u_gate_rep (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(rep_clk)
);

always @(posedge rep_clk) begin
    {rep_tag, rep_data} <= buffer_head;
end

endmodule
