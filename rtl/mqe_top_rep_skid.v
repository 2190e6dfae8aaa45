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
reg [WORD_BITS-1:0] port_word;
reg port_valid;
wire held_clk;
wire port_clk;

// Drive the pins from registers
assign rep_valid = port_valid;
assign {rep_tag, rep_data} = port_word;

// Give the slice a registered ready
// The book shard's ready reaches only the port register and this one, next
// to the pins. The slice sees a stall a cycle late, and the word that it
// sends in that cycle is held here and moved to the port first.
assign slice_ready = ~held;

wire port_free = ~port_valid | rep_ready;
wire offered = held | slice_valid;

always @(posedge clk) begin
    if (!rst_n) begin
        held <= 1'b0;
        port_valid <= 1'b0;
    end else begin
        held <= ~port_free & offered;
        port_valid <= ~port_free | offered;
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

// Load the port register, the held word first
mqe_clock_gate u_gate_port (
    .clk(clk),
    .enable(port_free & offered),
    .scan_en(scan_en),
    .gated_clk(port_clk)
);

always @(posedge port_clk) begin
    port_word <= held ? held_word : {slice_tag, slice_data};
end

endmodule
