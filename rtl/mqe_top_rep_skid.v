// Replacement port skid register

module mqe_top_rep_skid (
    clk,
    rst_n,
    scan_en,
    slice_data,
    slice_tag,
    slice_valid,
    slice_ready,
    rep_data,
    rep_tag,
    rep_valid,
    rep_ready
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

localparam integer WORD_BITS = REP_TAG_BITS + REP_BITS;

input clk;
input rst_n;
input scan_en;
input [REP_BITS-1:0] slice_data;
input [REP_TAG_BITS-1:0] slice_tag;
input slice_valid;
output slice_ready;
output [REP_BITS-1:0] rep_data;
output [REP_TAG_BITS-1:0] rep_tag;
output rep_valid;
input rep_ready;

reg held;
reg [WORD_BITS-1:0] held_word;
wire held_clk;

// Offer the held word first
assign rep_valid = held | slice_valid;
assign {rep_tag, rep_data} = held ? held_word : {slice_tag, slice_data};

// Give the slice a registered ready
// The book shard's ready reaches only this register, next to the pins. The
// slice sees it a cycle later through held, and a word that it sends into a
// stalled port is kept here.
assign slice_ready = ~held;

always @(posedge clk) begin
    if (!rst_n) begin
        held <= 1'b0;
    end else begin
        held <= rep_valid & ~rep_ready;
    end
end

// Capture the slice's word while empty
mqe_clock_gate u_gate_held (
    .clk(clk),
    .enable(~held & slice_valid),
    .scan_en(scan_en),
    .gated_clk(held_clk)
);

always @(posedge held_clk) begin
    held_word <= {slice_tag, slice_data};
end

endmodule
