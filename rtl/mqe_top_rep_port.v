// Replacement port register

module mqe_top_rep_port (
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

reg [WORD_BITS-1:0] port_word;
reg port_valid;
wire port_clk;

// Drive the pins from the register
assign rep_valid = port_valid;
assign {rep_tag, rep_data} = port_word;

// Give the slice a registered ready
// The book shard's ready reaches only the valid register, next to the pins.
// The slice may send only into an empty register, so a word takes two
// cycles at least, which is the rate at which a slice issues entries.
assign slice_ready = ~port_valid;

always @(posedge clk) begin
    if (!rst_n) begin
        port_valid <= 1'b0;
    end else begin
        port_valid <= port_valid ? ~rep_ready : slice_valid;
    end
end

// Load the slice's word into the empty register
mqe_clock_gate u_gate_port (
    .clk(clk),
    .enable(~port_valid & slice_valid),
    .scan_en(scan_en),
    .gated_clk(port_clk)
);

always @(posedge port_clk) begin
    port_word <= {slice_tag, slice_data};
end

endmodule
