// Cloquet-MQE scan shift test

`timescale 1ns/1ps

module mqe_scan_tb;

`include "mqe_params.vh"

`ifdef MQE_SCAN_SLICE
localparam integer CHAINS = CHAINS_PER_LEVEL;
`else
localparam integer CHAINS = SCAN_CHAINS;
`endif

// Bits compared at each chain's output once the chain is full
localparam integer CHECK_BITS = 256;
localparam integer MAX_EDGES = 8192;
localparam integer SHIFT_WINDOW = 8;

reg core_clk = 1'b0;
reg ring_clk = 1'b0;
reg scan_en = 1'b1;
reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
wire [CHAINS-1:0] scan_out;

// Hold the level in shift mode
// Functional inputs float. With scan_en at 1 every flop takes SI, so they reach no chain.
`ifdef MQE_SCAN_SLICE
mqe_slice dut (
    .core_clk(core_clk),
    .core_rst_n(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
);
`else
mqe_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
);
`endif

// Run both clocks at 100 MHz
// The ring clock lags by 3 ns, so the two never share an edge.
always #5.0 core_clk = ~core_clk;

initial begin
    #3.0;
    forever #5.0 ring_clk = ~ring_clk;
end

// Read the chains
// Each word is twice the chain's length, plus one where scan_out inverts scan_in.
reg [31:0] chain_word [0:CHAINS-1];
integer length [0:CHAINS-1];
reg inverts [0:CHAINS-1];
reg ring_chain [0:CHAINS-1];
reg [8*512-1:0] chain_file;
reg [8*512-1:0] report_file;
integer report = 0;
integer chain;
integer core_last = 0;
integer ring_last = 0;

reg [8*160-1:0] line;

task say;
    input [8*160-1:0] text;
    begin
        $display("%0s", text);
        if (report) $fdisplay(report, "%0s", text);
    end
endtask

initial begin
    if ($value$plusargs("report=%s", report_file)) begin
        report = $fopen(report_file, "w");
    end
    if (!$value$plusargs("chains=%s", chain_file)) begin
        $fatal(1, "scan: no +chains=FILE");
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) chain_word[chain] = 32'bx;
    $readmemh(chain_file, chain_word);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (^chain_word[chain] === 1'bx || chain_word[chain][31:1] == 0) begin
            $fatal(1, "scan: %0s has no length for chain %0d", chain_file, chain);
        end
        length[chain] = chain_word[chain][31:1];
        inverts[chain] = chain_word[chain][0];
        ring_chain[chain] = (chain % CHAINS_PER_LEVEL) >= CORE_CHAINS_PER_LEVEL;
        if (ring_chain[chain]) begin
            if (length[chain] + CHECK_BITS > ring_last) ring_last = length[chain] + CHECK_BITS;
        end else begin
            if (length[chain] + CHECK_BITS > core_last) core_last = length[chain] + CHECK_BITS;
        end
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) scan_in[chain] = pattern_bit(chain, 1);
    if (core_last > MAX_EDGES || ring_last > MAX_EDGES) begin
        $fatal(1, "scan: chains longer than %0d flops", MAX_EDGES - CHECK_BITS);
    end
    $sformat(line, "scan: %0d chains from %0s, %0d core and %0d ring edges to shift", CHAINS, chain_file, core_last, ring_last);
    say(line);
end

// Make the pattern
// Bit n of chain c enters before shift edge n. A hash of both gives every chain a pattern
// of its own with no period shorter than the run.
function pattern_bit;
    input integer chain_index;
    input integer position;
    reg [31:0] value;
    begin
        value = chain_index * 32'h9e3779b9 + position * 32'h85ebca6b;
        value = value ^ (value >> 15);
        value = value * 32'h2c1b3c6d;
        value = value ^ (value >> 12);
        value = value * 32'h297a2d39;
        value = value ^ (value >> 15);
        pattern_bit = value[7];
    end
endfunction

// Keep what each chain gave
reg observed [0:CHAINS-1][0:MAX_EDGES];
integer mismatches [0:CHAINS-1];
integer unknowns [0:CHAINS-1];
integer compared [0:CHAINS-1];

initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        mismatches[chain] = 0;
        unknowns[chain] = 0;
        compared[chain] = 0;
    end
end

// Shift on each clock
// Between two edges the testbench first reads scan_out, then sets scan_in for the next
// edge. After edge n the chain's last flop holds bit n - length + 1.
integer core_edges = 0;
integer ring_edges = 0;
reg core_done = 1'b0;
reg ring_done = 1'b0;

always @(posedge core_clk) core_edges = core_edges + 1;
always @(posedge ring_clk) ring_edges = ring_edges + 1;

task shift_domain;
    input ring;
    input integer edges;
    integer index;
    integer source;
    reg expected;
    begin
        for (index = 0; index < CHAINS; index = index + 1) begin
            if (ring_chain[index] == ring) begin
                if (edges >= 1) observed[index][edges] = scan_out[index];
                source = edges - length[index] + 1;
                if (source >= 1 && compared[index] < CHECK_BITS) begin
                    expected = pattern_bit(index, source) ^ inverts[index];
                    compared[index] = compared[index] + 1;
                    if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1) begin
                        unknowns[index] = unknowns[index] + 1;
                    end else if (scan_out[index] !== expected) begin
                        mismatches[index] = mismatches[index] + 1;
                    end
                end
                scan_in[index] = pattern_bit(index, edges + 1);
            end
        end
    end
endtask

always @(negedge core_clk) begin
    if (!core_done && core_last > 0) begin
        shift_domain(1'b0, core_edges);
        if (core_edges % 512 == 0 && core_edges > 0) begin
            $sformat(line, "scan: %0d core edges shifted", core_edges);
            say(line);
        end
        if (core_edges >= core_last) core_done = 1'b1;
    end
end

always @(negedge ring_clk) begin
    if (!ring_done && ring_last > 0) begin
        shift_domain(1'b1, ring_edges);
        if (ring_edges % 512 == 0 && ring_edges > 0) begin
            $sformat(line, "scan: %0d ring edges shifted", ring_edges);
            say(line);
        end
        if (ring_edges >= ring_last) ring_done = 1'b1;
    end
end

// Tell a chain of another length or polarity
// A failing chain is compared again at nearby lengths, so that the report names a lost
// or an extra bit, or an inversion, where one of those fits every bit.
function [8*40-1:0] diagnosis;
    input integer index;
    integer shift;
    integer flip;
    integer bit_index;
    integer source;
    integer wrong;
    reg [8*40-1:0] text;
    begin
        text = "no nearby length fits";
        for (shift = -SHIFT_WINDOW; shift <= SHIFT_WINDOW; shift = shift + 1) begin
            for (flip = 0; flip < 2; flip = flip + 1) begin
                wrong = 0;
                for (bit_index = length[index] + SHIFT_WINDOW; bit_index < length[index] + CHECK_BITS; bit_index = bit_index + 1) begin
                    source = bit_index - (length[index] + shift) + 1;
                    if (observed[index][bit_index] !== (pattern_bit(index, source) ^ inverts[index] ^ flip[0])) wrong = wrong + 1;
                end
                if (wrong == 0) begin
                    if (flip) $sformat(text, "fits length %0d, inverted", length[index] + shift);
                    else $sformat(text, "fits length %0d", length[index] + shift);
                end
            end
        end
        diagnosis = text;
    end
endfunction

integer failures;

initial begin
    wait (core_done && ring_done);
    #1;
    failures = 0;
    say("  chain  clock     flops  inverts  compared  flipped  unknown  result");
    say("  ---------------------------------------------------------------------");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (mismatches[chain] || unknowns[chain] || compared[chain] != CHECK_BITS) failures = failures + 1;
        $sformat(line, "  %5d  %0s  %5d  %7s  %8d  %7d  %7d  %0s", chain, ring_chain[chain] ? "ring_clk" : "core_clk", length[chain],
            inverts[chain] ? "yes" : " no", compared[chain], mismatches[chain], unknowns[chain],
            (mismatches[chain] || unknowns[chain] || compared[chain] != CHECK_BITS) ? diagnosis(chain) : "pass");
        say(line);
    end
    if (failures) begin
        $sformat(line, "scan: FAIL, %0d of %0d chains", failures, CHAINS);
        say(line);
        if (report) $fclose(report);
        $fatal(1, "scan chains failed");
    end
    $sformat(line, "scan: PASS, %0d chains flushed", CHAINS);
    say(line);
    if (report) $fclose(report);
    $finish;
end

endmodule

// SRAM black boxes
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output [63:0] rd_out;
    input [7:0] addr_in;
    input we_in;
    input [63:0] wd_in;
    input clk;
    input ce_in;
endmodule

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output [127:0] rd_out;
    input [7:0] addr_in;
    input we_in;
    input [127:0] wd_in;
    input clk;
    input ce_in;
endmodule

module fakeram7_2048x39 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
    output [38:0] rd_out;
    input [10:0] addr_in;
    input we_in;
    input [38:0] wd_in;
    input clk;
    input ce_in;
endmodule
