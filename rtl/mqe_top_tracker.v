// Acknowledgement tracker

module mqe_top_tracker (
    clk,
    rst_n,
    scan_en,
    reserve,
    c2_header,
    c2_slot,
    c2_session,
    c2_sequence,
    header_status,
    c2_position,
    c2_steer,
    c2_nibble_write,
    c2_nibble_code,
    c2_absent,
    c2_length_write,
    c2_length_status,
    c2_close,
    sts_valid,
    sts_tag,
    sts_code,
    slot_free,
    alloc_slot,
    ack_data,
    ack_tag,
    ack_valid,
    ack_ready
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

localparam integer LAST_INDEX = BLOCKS_IN_FLIGHT - 1;
localparam [TRACKER_INDEX_BITS-1:0] LAST_SLOT = LAST_INDEX[TRACKER_INDEX_BITS-1:0];
localparam [TRACKER_INDEX_BITS-1:0] FIRST_SLOT = 0;

input clk;
input rst_n;
input scan_en;

input reserve;
input c2_header;
input [TRACKER_INDEX_BITS-1:0] c2_slot;
input [SESSION_BITS-1:0] c2_session;
input [SEQUENCE_BITS-1:0] c2_sequence;
input [STATUS_BITS-1:0] header_status;
input [ENTRY_INDEX_BITS-1:0] c2_position;
input c2_steer;
input c2_nibble_write;
input [STATUS_BITS-1:0] c2_nibble_code;
input [MAX_ENTRIES-1:0] c2_absent;
input c2_length_write;
input [STATUS_BITS-1:0] c2_length_status;
input c2_close;

input [SLICES-1:0] sts_valid;
input [SLICES*ENTRY_TAG_BITS-1:0] sts_tag;
input [SLICES*STATUS_BITS-1:0] sts_code;

output slot_free;
output [TRACKER_INDEX_BITS-1:0] alloc_slot;

output reg [ACK_BITS-1:0] ack_data;
output reg [ACK_TAG_BITS-1:0] ack_tag;
output ack_valid;
input ack_ready;

// Status register per slice
reg [SLICES-1:0] status_valid;
reg [SLICES*ENTRY_TAG_BITS-1:0] status_tag;
reg [SLICES*STATUS_BITS-1:0] status_code;

// Register the slices' statuses
always @(posedge clk) begin
    if (!rst_n)
        status_valid <= {SLICES{1'b0}};
    else
        status_valid <= sts_valid;
end

always @(posedge clk) begin
    status_tag <= sts_tag;
    status_code <= sts_code;
end

// Slot pointers in block order
reg [TRACKER_INDEX_BITS-1:0] alloc_pointer;
reg [TRACKER_INDEX_BITS-1:0] send_pointer;
reg [TRACKER_INDEX_BITS-1:0] free_pointer;
reg ack_valid_q;
reg ack_taken;

wire [BLOCKS_IN_FLIGHT-1:0] slot_used;
wire [BLOCKS_IN_FLIGHT-1:0] slot_complete;
wire [BLOCKS_IN_FLIGHT*ACK_BITS-1:0] slot_nibbles;
wire [BLOCKS_IN_FLIGHT*ACK_TAG_BITS-1:0] slot_info;

// Send the oldest slot once complete
// The ready pin only decides whether the ack register reloads in the same cycle. The slot is freed a cycle later from the registered handshake.
assign ack_valid = ack_valid_q & rst_n;
wire ack_fire = ack_valid & ack_ready;
wire ack_load = slot_complete[send_pointer] & (~ack_valid_q | ack_fire);

// A slot freed by the last handshake can be reserved again in the same cycle.
assign slot_free = ~slot_used[alloc_pointer] | ack_taken;
assign alloc_slot = alloc_pointer;

always @(posedge clk) begin
    if (!rst_n) begin
        alloc_pointer <= FIRST_SLOT;
        send_pointer <= FIRST_SLOT;
        free_pointer <= FIRST_SLOT;
        ack_valid_q <= 1'b0;
        ack_taken <= 1'b0;
    end else begin
        if (reserve)
            alloc_pointer <= (alloc_pointer == LAST_SLOT) ? FIRST_SLOT : alloc_pointer + 1'b1;
        if (ack_load)
            send_pointer <= (send_pointer == LAST_SLOT) ? FIRST_SLOT : send_pointer + 1'b1;
        if (ack_taken)
            free_pointer <= (free_pointer == LAST_SLOT) ? FIRST_SLOT : free_pointer + 1'b1;
        ack_valid_q <= ack_load | (ack_valid_q & ~ack_fire);
        ack_taken <= ack_fire;
    end
end

// Load the ack register next to the pins
wire ack_clock;
mqe_clock_gate u_ack_gate (
    .clk(clk),
    .enable(ack_load),
    .scan_en(scan_en),
    .gated_clk(ack_clock)
);

always @(posedge ack_clock) begin
    ack_data <= slot_nibbles[send_pointer*ACK_BITS +: ACK_BITS];
    ack_tag <= slot_info[send_pointer*ACK_TAG_BITS +: ACK_TAG_BITS];
end

// Decode entry positions once for every slot
wire [MAX_ENTRIES-1:0] c2_selected;
wire [SLICES*MAX_ENTRIES-1:0] status_selected;
genvar entry;
genvar source;
generate
    for (entry = 0; entry < MAX_ENTRIES; entry = entry + 1) begin : g_entry
        localparam [ENTRY_INDEX_BITS-1:0] POSITION = entry;
        assign c2_selected[entry] = c2_position == POSITION;
        for (source = 0; source < SLICES; source = source + 1) begin : g_source
            assign status_selected[source*MAX_ENTRIES + entry] = status_tag[source*ENTRY_TAG_BITS +: ENTRY_INDEX_BITS] == POSITION;
        end
    end
endgenerate

// A short block always has missing entries to mark
wire short_block = |c2_absent;

// Tracker slots
genvar slot;
genvar slice;
genvar bit_index;
generate
    for (slot = 0; slot < BLOCKS_IN_FLIGHT; slot = slot + 1) begin : g_slot
        localparam [TRACKER_INDEX_BITS-1:0] INDEX = slot;

        reg used;
        reg closed;
        reg sent;
        reg [MAX_ENTRIES-1:0] pending;
        reg [ACK_TAG_BITS-1:0] info;
        reg [ACK_BITS-1:0] nibbles;

        // Decode the writes aimed at this slot
        wire here = c2_slot == INDEX;
        wire reserve_here = reserve & (alloc_pointer == INDEX);
        wire free_here = ack_taken & (free_pointer == INDEX);
        wire send_here = ack_load & (send_pointer == INDEX);
        wire header_here = c2_header & here;
        wire length_here = c2_length_write & here;
        wire [MAX_ENTRIES-1:0] steered = {MAX_ENTRIES{c2_steer & here}} & c2_selected;
        wire [MAX_ENTRIES-1:0] drained = {MAX_ENTRIES{c2_nibble_write & here}} & c2_selected;
        wire [MAX_ENTRIES-1:0] absent = {MAX_ENTRIES{here}} & c2_absent;

        wire [SLICES-1:0] status_here;
        wire [SLICES*MAX_ENTRIES-1:0] returned_by;
        for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_status
            wire [TRACKER_INDEX_BITS-1:0] status_slot = status_tag[slice*ENTRY_TAG_BITS + ENTRY_INDEX_BITS +: TRACKER_INDEX_BITS];
            assign status_here[slice] = status_valid[slice] & (status_slot == INDEX);
            assign returned_by[slice*MAX_ENTRIES +: MAX_ENTRIES] = {MAX_ENTRIES{status_here[slice]}} & status_selected[slice*MAX_ENTRIES +: MAX_ENTRIES];
        end

        // Merge the statuses of all slices
        reg [MAX_ENTRIES-1:0] returned;
        reg [ACK_BITS-1:0] from_slices;
        integer source_index;
        integer code_index;
        always @(*) begin
            returned = {MAX_ENTRIES{1'b0}};
            from_slices = {ACK_BITS{1'b0}};
            for (source_index = 0; source_index < SLICES; source_index = source_index + 1) begin
                returned = returned | returned_by[source_index*MAX_ENTRIES +: MAX_ENTRIES];
                for (code_index = 0; code_index < ACK_BITS; code_index = code_index + 1)
                    from_slices[code_index] = from_slices[code_index]
                        | (returned_by[source_index*MAX_ENTRIES + code_index/STATUS_BITS] & status_code[source_index*STATUS_BITS + code_index%STATUS_BITS]);
            end
        end

        // Update the slot state
        always @(posedge clk) begin
            if (!rst_n) begin
                used <= 1'b0;
                closed <= 1'b0;
                sent <= 1'b0;
                pending <= {MAX_ENTRIES{1'b0}};
            end else begin
                if (reserve_here) begin
                    used <= 1'b1;
                    closed <= 1'b0;
                    sent <= 1'b0;
                end else begin
                    if (free_here)
                        used <= 1'b0;
                    if (c2_close & here)
                        closed <= 1'b1;
                    if (send_here)
                        sent <= 1'b1;
                end
                pending <= (pending | steered) & ~returned;
            end
        end

        assign slot_used[slot] = used;
        assign slot_complete[slot] = used & closed & ~sent & ~|pending;

        // Record session, sequence and block status
        wire info_clock;
        mqe_clock_gate u_info_gate (
            .clk(clk),
            .enable(header_here | length_here),
            .scan_en(scan_en),
            .gated_clk(info_clock)
        );

        always @(posedge info_clock) begin
            if (header_here)
                info <= {header_status, c2_sequence, c2_session};
            else
                info[SESSION_BITS + SEQUENCE_BITS +: STATUS_BITS] <= c2_length_status;
        end

        // Gather the entry status nibbles
        // A header clears its slot's nibbles and each nibble is then written once, by the top or by one slice, so writes are ORed in.
        wire [ACK_BITS-1:0] nibbles_next;
        for (bit_index = 0; bit_index < ACK_BITS; bit_index = bit_index + 1) begin : g_bit
            localparam integer ENTRY = bit_index / STATUS_BITS;
            localparam integer CODE_BIT = bit_index % STATUS_BITS;
            wire from_top = (drained[ENTRY] & c2_nibble_code[CODE_BIT]) | (absent[ENTRY] & ST_ABSENT[CODE_BIT]);
            assign nibbles_next[bit_index] = ~header_here & (nibbles[bit_index] | from_top | from_slices[bit_index]);
        end

        wire nibble_clock;
        mqe_clock_gate u_nibble_gate (
            .clk(clk),
            .enable(header_here | ((c2_nibble_write | short_block) & here) | (|status_here)),
            .scan_en(scan_en),
            .gated_clk(nibble_clock)
        );

        always @(posedge nibble_clock) begin
            nibbles <= nibbles_next;
        end

        assign slot_nibbles[slot*ACK_BITS +: ACK_BITS] = nibbles;
        assign slot_info[slot*ACK_TAG_BITS +: ACK_TAG_BITS] = info;
    end
endgenerate

endmodule
