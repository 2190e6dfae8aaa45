// Session check

module mqe_top_session (
    clk,
    rst_n,
    scan_en,
    c1_ring,
    c1_header_access,
    c1_session,
    c1_sequence,
    c2_header,
    c2_header_access,
    c2_last,
    c2_session,
    c2_sequence,
    ring_table,
    ring_write,
    ring_address,
    ring_data,
    header_status,
    fate_accepted,
    fate_slot,
    fate_max_quantity,
    fate_max_notional,
    limits_word,
    state_word
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

input clk;
input rst_n;
input scan_en;

input c1_ring;
input c1_header_access;
input [SESSION_BITS-1:0] c1_session;
input [SEQUENCE_BITS-1:0] c1_sequence;
input c2_header;
input c2_header_access;
input c2_last;
input [SESSION_BITS-1:0] c2_session;
input [SEQUENCE_BITS-1:0] c2_sequence;

input [1:0] ring_table;
input ring_write;
input [SESSION_BITS-1:0] ring_address;
input [RING_DATA_BITS-1:0] ring_data;

output [STATUS_BITS-1:0] header_status;
output reg fate_accepted;
output reg [SLOT_BITS-1:0] fate_slot;
output reg [QUANTITY_BITS-1:0] fate_max_quantity;
output reg [NOTIONAL_BITS-1:0] fate_max_notional;
output [SESSION_WORD_BITS-1:0] limits_word;
output [SESSION_WORD_BITS-1:0] state_word;

reg [SESSIONS-1:0] armed;
reg c2_armed;

// Decode ring accesses in cycle 1
wire ring_limits = c1_ring & (ring_table == TOP_TABLE_LIMITS);
wire ring_state = c1_ring & (ring_table == TOP_TABLE_STATE);

// Arm a session on a ring write of its state
always @(posedge clk) begin
    if (!rst_n)
        armed <= {SESSIONS{1'b0}};
    else if (ring_state & ring_write)
        armed[ring_address] <= 1'b1;
end

// Look up the armed bit in cycle 1
always @(posedge clk) begin
    c2_armed <= armed[c1_session];
end

// Read the limits macro in cycle 1
wire limits_enable = c1_header_access | ring_limits;
wire limits_write = ring_limits & ring_write;
wire [SESSION_BITS-1:0] limits_address = c1_ring ? ring_address : c1_session;

mqe_sram_256x64 u_session_limits (
    .clk(clk),
    .ce(limits_enable),
    .we(limits_write),
    .addr(limits_address),
    .wdata(ring_data),
    .rdata(limits_word)
);

// Compare the sequence in cycle 2
wire session_enabled = limits_word[LIM_ENABLE_LSB];
wire [SEQUENCE_BITS-1:0] expected = state_word[STATE_SEQUENCE_LSB +: SEQUENCE_BITS];
wire [BLOCK_COUNTER_BITS-1:0] accepted_blocks = state_word[STATE_ACCEPTED_LSB +: BLOCK_COUNTER_BITS];
wire [BLOCK_COUNTER_BITS-1:0] rejected_blocks = state_word[STATE_REJECTED_LSB +: BLOCK_COUNTER_BITS];
wire in_sequence = c2_sequence == expected;
wire ahead = c2_sequence > expected;

reg [STATUS_BITS-1:0] check_status;
always @(*) begin
    if (!session_enabled)
        check_status = BS_DISABLED;
    else if (!c2_armed)
        check_status = BS_UNARMED;
    else if (in_sequence)
        check_status = BS_ACCEPTED;
    else if (ahead)
        check_status = BS_GAP;
    else
        check_status = BS_REPLAY;
end

wire [STATUS_BITS-1:0] framing_status = c2_last ? BS_HEADER_ONLY : BS_BAD_COUNT;
assign header_status = c2_header_access ? check_status : framing_status;

// Increment the header's sequence in cycle 1
// An accepted header's expected sequence equals its own, so this increment stays off the path from the state macro back to itself.
reg [SEQUENCE_BITS-1:0] next_sequence;

wire sequence_clock;
mqe_clock_gate u_sequence_gate (
    .clk(clk),
    .enable(c1_header_access),
    .scan_en(scan_en),
    .gated_clk(sequence_clock)
);

always @(posedge sequence_clock) begin
    next_sequence <= c1_sequence + 1'b1;
end

// Build the state word to write back
// Both counter increments are kept as cones of their own, so that synthesis cannot fold the compare into their carry chains and put the two in series on the path from the state macro back to itself.
(* keep *) wire [BLOCK_COUNTER_BITS-1:0] accepted_next = accepted_blocks + 1'b1;
(* keep *) wire [BLOCK_COUNTER_BITS-1:0] rejected_next = rejected_blocks + 1'b1;
wire write_back = c2_header_access & session_enabled & c2_armed;
wire [SESSION_WORD_BITS-1:0] accepted_word = {rejected_blocks, accepted_next, next_sequence};
wire [SESSION_WORD_BITS-1:0] rejected_word = {rejected_next, accepted_blocks, expected};
wire [SESSION_WORD_BITS-1:0] updated_word = in_sequence ? accepted_word : rejected_word;

// Share the state macro between reads and the write-back
// A checking header owns the macro for its write-back in cycle 2, and nothing else is issued in that cycle.
wire state_enable = c2_header_access ? write_back : (c1_header_access | ring_state);
wire state_write = c2_header_access ? write_back : (ring_state & ring_write);
wire [SESSION_BITS-1:0] state_address = c2_header_access ? c2_session : limits_address;
wire [SESSION_WORD_BITS-1:0] state_data = c2_header_access ? updated_word : ring_data;

mqe_sram_256x64 u_session_state (
    .clk(clk),
    .ce(state_enable),
    .we(state_write),
    .addr(state_address),
    .wdata(state_data),
    .rdata(state_word)
);

// Register the block's fate
wire fate_clock;
mqe_clock_gate u_fate_gate (
    .clk(clk),
    .enable(c2_header),
    .scan_en(scan_en),
    .gated_clk(fate_clock)
);

always @(posedge fate_clock) begin
    fate_accepted <= header_status == BS_ACCEPTED;
    fate_slot <= limits_word[LIM_SLOT_LSB +: SLOT_BITS];
    fate_max_quantity <= limits_word[LIM_MAX_QUANTITY_LSB +: QUANTITY_BITS];
    fate_max_notional <= limits_word[LIM_MAX_NOTIONAL_LSB +: NOTIONAL_BITS];
end

endmodule
