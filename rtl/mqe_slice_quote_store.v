// Quote state store ports

module mqe_slice_quote_store (
    clk,
    scan_en,
    read,
    access_slot,
    access_word,
    write,
    write_slot,
    write_word,
    write_data,
    r1_valid,
    r1_slot,
    c1_valid,
    quote_ce,
    quote_we,
    quote_addr,
    quote_wdata,
    quote_rdata,
    c2_word
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

input clk;
input scan_en;
input read;
input [SLOT_BITS-1:0] access_slot;
input [QUOTE_ADDR_BITS-1:0] access_word;
input write;
input [SLOT_BITS-1:0] write_slot;
input [QUOTE_ADDR_BITS-1:0] write_word;
input [QUOTE_WORD_BITS-1:0] write_data;
input r1_valid;
input [SLOT_BITS-1:0] r1_slot;
input c1_valid;
output [MAKER_SLOTS-1:0] quote_ce;
output quote_we;
output [QUOTE_ADDR_BITS-1:0] quote_addr;
output [QUOTE_WORD_BITS-1:0] quote_wdata;
input [MAKER_SLOTS*QUOTE_WORD_BITS-1:0] quote_rdata;
output reg [QUOTE_WORD_BITS-1:0] c2_word;

reg [QUOTE_WORD_BITS-1:0] r2_word;
wire r2_clk;
wire c2_clk;

// Drive the macro ports
// One address bus serves reads and writes because reads come only in issue
// cycles and writes only in the cycles between them.
wire [MAKER_SLOTS-1:0] read_select = {{(MAKER_SLOTS-1){1'b0}}, read} << access_slot;
wire [MAKER_SLOTS-1:0] write_select = {{(MAKER_SLOTS-1){1'b0}}, write} << write_slot;

assign quote_ce = read_select | write_select;
assign quote_we = write;
assign quote_addr = write ? write_word : access_word;
assign quote_wdata = write_data;

// Register the read word
mqe_clock_gate u_gate_r2 (
    .clk(clk),
    .enable(r1_valid),
    .scan_en(scan_en),
    .gated_clk(r2_clk)
);

always @(posedge r2_clk) begin
    r2_word <= quote_rdata[r1_slot*QUOTE_WORD_BITS +: QUOTE_WORD_BITS];
end

// Copy the word for M
// It needs no C1 copy, because accesses issue two cycles apart and the R2
// register still holds it during C1.
mqe_clock_gate u_gate_c2 (
    .clk(clk),
    .enable(c1_valid),
    .scan_en(scan_en),
    .gated_clk(c2_clk)
);

always @(posedge c2_clk) begin
    c2_word <= r2_word;
end

endmodule
