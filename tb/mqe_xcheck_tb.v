// Cloquet-MQE four-state reset check

`timescale 1ns/1ps

module mqe_xcheck_tb;

`include "mqe_params.vh"

// Idle cycles after each reset
localparam integer CORE_IDLE_CYCLES = 400;
localparam integer RING_IDLE_CYCLES = 100;

reg core_clk = 1'b0;
reg ring_clk = 1'b0;
reg core_rst_n;
reg ring_rst_n;
reg [BEAT_BITS-1:0] in_data;
reg in_first;
reg in_last;
reg in_valid;
reg ack_ready;
reg rep0_ready;
reg rep1_ready;
reg rep2_ready;
reg rep3_ready;
reg [RING_BITS-1:0] ring_rx_data;
reg ring_rx_valid;
reg scan_en;
reg [SCAN_CHAINS-1:0] scan_in;

wire in_ready;
wire [ACK_BITS-1:0] ack_data;
wire [ACK_TAG_BITS-1:0] ack_tag;
wire ack_valid;
wire [REP_BITS-1:0] rep0_data;
wire [REP_TAG_BITS-1:0] rep0_tag;
wire rep0_valid;
wire [REP_BITS-1:0] rep1_data;
wire [REP_TAG_BITS-1:0] rep1_tag;
wire rep1_valid;
wire [REP_BITS-1:0] rep2_data;
wire [REP_TAG_BITS-1:0] rep2_tag;
wire rep2_valid;
wire [REP_BITS-1:0] rep3_data;
wire [REP_TAG_BITS-1:0] rep3_tag;
wire rep3_valid;
wire [RING_BITS-1:0] ring_tx_data;
wire ring_tx_valid;
wire [SCAN_CHAINS-1:0] scan_out;

mqe_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_data(in_data),
    .in_first(in_first),
    .in_last(in_last),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .ack_data(ack_data),
    .ack_tag(ack_tag),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .rep0_data(rep0_data),
    .rep0_tag(rep0_tag),
    .rep0_valid(rep0_valid),
    .rep0_ready(rep0_ready),
    .rep1_data(rep1_data),
    .rep1_tag(rep1_tag),
    .rep1_valid(rep1_valid),
    .rep1_ready(rep1_ready),
    .rep2_data(rep2_data),
    .rep2_tag(rep2_tag),
    .rep2_valid(rep2_valid),
    .rep2_ready(rep2_ready),
    .rep3_data(rep3_data),
    .rep3_tag(rep3_tag),
    .rep3_valid(rep3_valid),
    .rep3_ready(rep3_ready),
    .ring_rx_data(ring_rx_data),
    .ring_rx_valid(ring_rx_valid),
    .ring_tx_data(ring_tx_data),
    .ring_tx_valid(ring_tx_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

// Run the clocks
// The ring clock starts 3.3 ns late, so that its edges fall at no fixed place in the
// core cycle.
always #0.457143 core_clk = ~core_clk;

initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
end

// Count the edges
integer core_edge = 0;
integer ring_edge = 0;

always @(posedge core_clk) core_edge <= core_edge + 1;
always @(posedge ring_clk) ring_edge <= ring_edge + 1;

// Drive the inputs
// Every register and memory starts unknown. Data inputs stay unknown throughout, because
// nothing may take them while their valid is low. Valids are low and readys high.
initial begin
    in_data = {BEAT_BITS{1'bx}};
    in_first = 1'bx;
    in_last = 1'bx;
    ring_rx_data = {RING_BITS{1'bx}};
    scan_in = {SCAN_CHAINS{1'bx}};
    in_valid = 1'b0;
    ring_rx_valid = 1'b0;
    ack_ready = 1'b1;
    rep0_ready = 1'b1;
    rep1_ready = 1'b1;
    rep2_ready = 1'b1;
    rep3_ready = 1'b1;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
end

// Release each reset after its minimum length
// Edge k is the first edge that sees the reset low and edge m = k + length the first that
// sees it high again.
always @(posedge core_clk) begin
    if (core_edge == CORE_RESET_MIN_CYCLES - 1) core_rst_n <= 1'b1;
end

always @(posedge ring_clk) begin
    if (ring_edge == RING_RESET_MIN_CYCLES - 1) ring_rst_n <= 1'b1;
end

// Check the outputs at every edge
// The interface lets no transfer complete on in_ and ack_ from edge k+1, on repN from k+2,
// and ring_tx_valid is low from ring edge k+2, so each control output must be known
// from there on. A data output may be unknown only while its valid is low.
integer failures = 0;
integer core_checks = 0;
integer ring_checks = 0;

task check_control;
    input [8*16-1:0] name;
    input value;
    begin
        if (value !== 1'b0 && value !== 1'b1) begin
            failures = failures + 1;
            if (failures <= 20) $display("xcheck: FAIL %0s is %b at %0t", name, value, $realtime);
        end
    end
endtask

task check_data;
    input [8*16-1:0] name;
    input valid;
    input unknown;
    begin
        if (valid === 1'b1 && unknown) begin
            failures = failures + 1;
            if (failures <= 20) $display("xcheck: FAIL %0s holds unknown bits with its valid high at %0t", name, $realtime);
        end
    end
endtask

always @(posedge core_clk) begin
    if (core_edge >= 1) begin
        core_checks = core_checks + 1;
        check_control("in_ready", in_ready);
        check_control("ack_valid", ack_valid);
        check_data("ack_data", ack_valid, ^{ack_data, ack_tag} === 1'bx);
        check_data("scan_out", 1'b1, ^scan_out === 1'bx);
    end
    if (core_edge >= 2) begin
        check_control("rep0_valid", rep0_valid);
        check_control("rep1_valid", rep1_valid);
        check_control("rep2_valid", rep2_valid);
        check_control("rep3_valid", rep3_valid);
        check_data("rep0_data", rep0_valid, ^{rep0_data, rep0_tag} === 1'bx);
        check_data("rep1_data", rep1_valid, ^{rep1_data, rep1_tag} === 1'bx);
        check_data("rep2_data", rep2_valid, ^{rep2_data, rep2_tag} === 1'bx);
        check_data("rep3_data", rep3_valid, ^{rep3_data, rep3_tag} === 1'bx);
    end
end

always @(posedge ring_clk) begin
    if (ring_edge >= 2) begin
        ring_checks = ring_checks + 1;
        check_control("ring_tx_valid", ring_tx_valid);
        check_data("ring_tx_data", ring_tx_valid, ^ring_tx_data === 1'bx);
    end
end

// Report progress and the verdict
initial begin
    $timeformat(-9, 1, " ns", 1);
    $display("xcheck: core reset %0d cycles, ring reset %0d cycles, from an unknown start", CORE_RESET_MIN_CYCLES, RING_RESET_MIN_CYCLES);
    wait (core_rst_n === 1'b1 && ring_rst_n === 1'b1);
    $display("xcheck: both resets released at %0t, core edge %0d, ring edge %0d", $realtime, core_edge, ring_edge);
    wait (core_edge >= CORE_RESET_MIN_CYCLES + CORE_IDLE_CYCLES && ring_edge >= RING_RESET_MIN_CYCLES + RING_IDLE_CYCLES);
    #1;
    $display("xcheck: %0d core edges and %0d ring edges checked, %0d unknown outputs", core_checks, ring_checks, failures);
    if (failures) begin
        $display("xcheck: FAIL");
        $fatal(1, "unknown outputs after reset");
    end
    $display("xcheck: PASS");
    $finish;
end

endmodule
