// Top ingest and pipeline

module mqe_top_ingest (
    clk,
    rst_n,
    scan_en,
    in_data,
    in_first,
    in_last,
    in_valid,
    in_ready,
    credit_available,
    slot_free,
    alloc_slot,
    ring_pending,
    fate_accepted,
    ring_take,
    reserve,
    credit_take,
    c1_ring,
    c1_header_access,
    c1_entry_read,
    c1_session,
    c1_sequence,
    c1_class,
    c1_bid_price,
    c1_bid_quantity,
    c1_ask_price,
    c1_ask_quantity,
    c2_ring,
    c2_header,
    c2_header_access,
    c2_last,
    c2_session,
    c2_sequence,
    c2_slot,
    c2_position,
    c2_series,
    c2_class,
    c2_quote,
    c2_steer,
    c2_refund,
    c2_nibble_write,
    c2_nibble_code,
    c2_absent,
    c2_length_write,
    c2_length_status,
    c2_close
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

// Beat bits kept, the header fields and the entry quote
localparam integer LOW_BITS = HDR_COUNT_LSB + COUNT_BITS;
localparam integer STAGE_LOW_BITS = HDR_COUNT_LSB;
localparam [COUNT_BITS-1:0] ENTRY_LIMIT = MAX_ENTRIES[COUNT_BITS-1:0];
localparam integer PARK_BITS = 4 + 2 * COUNT_BITS + TRACKER_INDEX_BITS + STAGE_LOW_BITS + QUOTE_BITS;

input clk;
input rst_n;
input scan_en;

// Header bits above the count and series number bits above the class are ignored.
/* verilator lint_off UNUSEDSIGNAL */
input [BEAT_BITS-1:0] in_data;
/* verilator lint_on UNUSEDSIGNAL */
input in_first;
input in_last;
input in_valid;
output in_ready;

input [SLICES-1:0] credit_available;
input slot_free;
input [TRACKER_INDEX_BITS-1:0] alloc_slot;
input ring_pending;
input fate_accepted;

output ring_take;
output reserve;
output [SLICES-1:0] credit_take;

output c1_ring;
output c1_header_access;
output c1_entry_read;
output [SESSION_BITS-1:0] c1_session;
output [SEQUENCE_BITS-1:0] c1_sequence;
output [CLASS_BITS-1:0] c1_class;
output [PRICE_BITS-1:0] c1_bid_price;
output [QUANTITY_BITS-1:0] c1_bid_quantity;
output [PRICE_BITS-1:0] c1_ask_price;
output [QUANTITY_BITS-1:0] c1_ask_quantity;

output reg c2_ring;
output c2_header;
output c2_header_access;
output reg c2_last;
output [SESSION_BITS-1:0] c2_session;
output [SEQUENCE_BITS-1:0] c2_sequence;
output reg [TRACKER_INDEX_BITS-1:0] c2_slot;
output reg [ENTRY_INDEX_BITS-1:0] c2_position;
output [SERIES_INDEX_BITS-1:0] c2_series;
output [CLASS_BITS-1:0] c2_class;
output reg [QUOTE_BITS-1:0] c2_quote;
output c2_steer;
output c2_refund;
output c2_nibble_write;
output [STATUS_BITS-1:0] c2_nibble_code;
output [MAX_ENTRIES-1:0] c2_absent;
output c2_length_write;
output [STATUS_BITS-1:0] c2_length_status;
output c2_close;

// Skid register pair at the pins
reg ingest_valid;
reg ingest_first;
reg ingest_last;
reg [LOW_BITS-1:0] ingest_low;
reg [QUOTE_BITS-1:0] ingest_quote;
reg skid_valid;
reg skid_first;
reg skid_last;
reg [LOW_BITS-1:0] skid_low;
reg [QUOTE_BITS-1:0] skid_quote;
reg ready_q;

// Block framing
reg in_block;
reg [COUNT_BITS-1:0] block_count;
reg block_bad;
reg [COUNT_BITS-1:0] position;
reg [TRACKER_INDEX_BITS-1:0] block_slot;

// Cycle 1 stage
reg c1_header;
reg c1_entry;
reg c1_replay;
reg c1_access;
reg c1_credit;
reg c1_read;
reg c1_last;
reg [TRACKER_INDEX_BITS-1:0] c1_slot;
reg [COUNT_BITS-1:0] c1_position;
reg [COUNT_BITS-1:0] c1_count;
reg [STAGE_LOW_BITS-1:0] c1_low;
reg [QUOTE_BITS-1:0] c1_quote;

// Cycle 2 stage
reg c2_header_q;
reg c2_entry;
reg c2_replay;
reg [COUNT_BITS-1:0] c2_full_position;
reg [COUNT_BITS-1:0] c2_count;
reg c2_access;
reg c2_credit;
reg c2_read;
reg c2_numbered;
reg c2_within_count;
reg c2_missing;
reg [MAX_ENTRIES-1:0] c2_missing_range;
reg [STAGE_LOW_BITS-1:0] c2_low;

// Parked beats, the head first
reg park_valid;
reg park_second;
reg [PARK_BITS-1:0] park_head;
reg [PARK_BITS-1:0] park_next;
wire park_in;
wire head_header;
wire head_last;
wire head_access;
wire head_need;
wire [COUNT_BITS-1:0] head_position;
wire [COUNT_BITS-1:0] head_count;
wire [TRACKER_INDEX_BITS-1:0] head_slot;
wire [STAGE_LOW_BITS-1:0] head_low;
wire [QUOTE_BITS-1:0] head_quote;
assign {head_header, head_last, head_access, head_need, head_position, head_count, head_slot, head_low, head_quote} = park_head;
wire [SLICE_SELECT_BITS-1:0] head_slice = head_low[SLICE_SELECT_BITS-1:0];

// Classify the beat in the ingest register
wire [COUNT_BITS-1:0] beat_count = ingest_low[HDR_COUNT_LSB +: COUNT_BITS];
wire bad_count = (beat_count == 0) | (beat_count > ENTRY_LIMIT);
wire header_access = ~ingest_last & ~bad_count;
wire is_header = ingest_valid & ~in_block & ingest_first;
wire is_stray = ingest_valid & ~in_block & ~ingest_first;
wire is_entry = ingest_valid & in_block;

// Find entries that are drained whatever their fate
wire past_count = position >= block_count;
wire fate_known = ~c1_header & ~c2_header_q;
wire entry_drained = block_bad | past_count | (fate_known & ~fate_accepted);
wire [SLICE_SELECT_BITS-1:0] entry_slice = ingest_low[SLICE_SELECT_BITS-1:0];

// Give each credit to the oldest entry that waits for one
// An entry whose block's fate is not yet known enters without a credit when its slice has none, so that a drained entry never waits on a slice. It then takes a credit in cycle 1 or 2, ahead of the beats behind it, as soon as its slice has one, so that it reaches the slice no later than it would have by waiting.
wire [SLICE_SELECT_BITS-1:0] c1_slice = c1_low[SLICE_SELECT_BITS-1:0];
wire [SLICE_SELECT_BITS-1:0] c2_slice = c2_low[SLICE_SELECT_BITS-1:0];
wire steer_due = c2_entry & fate_accepted & c2_within_count;
wire c2_wants = steer_due & c2_read & ~c2_credit & ~park_valid;
wire c1_wants = c1_entry & c1_read & ~c1_credit & (c2_header_q | fate_accepted) & ~park_valid;
wire c2_take = c2_wants & credit_available[c2_slice];
wire c1_take = c1_wants & ~park_in & credit_available[c1_slice] & ~(c2_wants & (c2_slice == c1_slice));
wire older_wants = (c2_wants & (c2_slice == entry_slice)) | (c1_wants & (c1_slice == entry_slice));
wire entry_credited = ~entry_drained & credit_available[entry_slice] & ~older_wants;

// Choose what enters cycle 1
// A ring access never enters behind a header that checks its session, because that header writes the state back in the next cycle.
// An accepted entry that still has no credit in cycle 2 is parked there with the beat behind it, and they enter cycle 1 again, in order and ahead of the ingest register, once the slice has room.
assign ring_take = ring_pending & ~c1_header_access;
wire park_hold = park_valid | park_in;
wire header_go = is_header & ~ring_take & ~park_hold & slot_free;
wire entry_go = is_entry & ~ring_take & ~park_hold & (entry_drained | ~fate_known | entry_credited);
wire replay_go = park_valid & ~ring_take & (~head_need | credit_available[head_slice]);
wire ingest_done = header_go | entry_go | is_stray;
wire c1_load = header_go | entry_go | replay_go;
assign reserve = header_go;

// Take at most one credit of each slice a cycle
genvar slice;
generate
    for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_credit
        localparam [SLICE_SELECT_BITS-1:0] INDEX = slice;
        assign credit_take[slice] = (c2_take & (c2_slice == INDEX)) | (c1_take & (c1_slice == INDEX)) |
                                    (entry_go & entry_credited & (entry_slice == INDEX)) |
                                    (replay_go & head_need & (head_slice == INDEX));
    end
endgenerate

// Move beats through the skid pair
assign in_ready = ready_q & rst_n;
wire in_take = in_valid & in_ready;
wire ingest_free = ~ingest_valid | ingest_done;
wire ingest_load = ingest_free & (skid_valid | in_take);
wire skid_load = ~ingest_free & in_take;
wire skid_next = skid_valid ? ~ingest_free : skid_load;

always @(posedge clk) begin
    if (!rst_n) begin
        ingest_valid <= 1'b0;
        skid_valid <= 1'b0;
        ready_q <= 1'b1;
    end else begin
        ingest_valid <= ~ingest_free | skid_valid | in_take;
        skid_valid <= skid_next;
        ready_q <= ~skid_next;
    end
end

// Load the ingest register from the skid register or the pins
wire ingest_clock;
mqe_clock_gate u_ingest_gate (
    .clk(clk),
    .enable(ingest_load),
    .scan_en(scan_en),
    .gated_clk(ingest_clock)
);

always @(posedge ingest_clock) begin
    if (skid_valid) begin
        ingest_first <= skid_first;
        ingest_last <= skid_last;
        ingest_low <= skid_low;
        ingest_quote <= skid_quote;
    end else begin
        ingest_first <= in_first;
        ingest_last <= in_last;
        ingest_low <= in_data[LOW_BITS-1:0];
        ingest_quote <= in_data[ENT_BID_PRICE_LSB +: QUOTE_BITS];
    end
end

// Catch the beat that arrives while the ingest register waits
wire skid_clock;
mqe_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clock)
);

always @(posedge skid_clock) begin
    skid_first <= in_first;
    skid_last <= in_last;
    skid_low <= in_data[LOW_BITS-1:0];
    skid_quote <= in_data[ENT_BID_PRICE_LSB +: QUOTE_BITS];
end

// Track the open block
always @(posedge clk) begin
    if (!rst_n) begin
        in_block <= 1'b0;
        block_count <= {COUNT_BITS{1'b0}};
        block_bad <= 1'b0;
        position <= {COUNT_BITS{1'b0}};
        block_slot <= {TRACKER_INDEX_BITS{1'b0}};
    end else if (header_go) begin
        in_block <= ~ingest_last;
        block_count <= beat_count;
        block_bad <= bad_count;
        position <= {COUNT_BITS{1'b0}};
        block_slot <= alloc_slot;
    end else if (entry_go) begin
        in_block <= ~ingest_last;
        if (position < ENTRY_LIMIT)
            position <= position + 1'b1;
    end
end

// Hold back a ring access in a reset cycle
// The answer to a ring access is registered at the edge that ends cycle 1, and
// a reset at that edge drops it. The table write is held back with it, so that
// an access that answers error never took place.
reg c1_ring_taken;
assign c1_ring = c1_ring_taken & rst_n;

// Load cycle 1
always @(posedge clk) begin
    if (!rst_n) begin
        c1_ring_taken <= 1'b0;
        c1_header <= 1'b0;
        c1_entry <= 1'b0;
        c1_replay <= 1'b0;
    end else begin
        c1_ring_taken <= ring_take;
        c1_header <= header_go | (replay_go & head_header);
        c1_entry <= entry_go | (replay_go & ~head_header);
        c1_replay <= replay_go;
    end
end

wire c1_clock;
mqe_clock_gate u_c1_gate (
    .clk(clk),
    .enable(c1_load),
    .scan_en(scan_en),
    .gated_clk(c1_clock)
);

always @(posedge c1_clock) begin
    if (park_valid) begin
        c1_access <= head_access;
        c1_credit <= head_need;
        c1_read <= head_need;
        c1_last <= head_last;
        c1_slot <= head_slot;
        c1_position <= head_position;
        c1_count <= head_count;
        c1_low <= head_low;
        c1_quote <= head_quote;
    end else begin
        c1_access <= header_access;
        c1_credit <= entry_credited;
        c1_read <= ~entry_drained;
        c1_last <= ingest_last;
        c1_slot <= is_header ? alloc_slot : block_slot;
        c1_position <= position;
        c1_count <= block_count;
        c1_low <= ingest_low[STAGE_LOW_BITS-1:0];
        c1_quote <= ingest_quote;
    end
end

assign c1_header_access = c1_header & c1_access;
assign c1_entry_read = c1_entry & c1_read;
assign c1_session = c1_low[HDR_SESSION_LSB +: SESSION_BITS];
assign c1_sequence = c1_low[HDR_SEQUENCE_LSB +: SEQUENCE_BITS];
assign c1_class = c1_low[CLASS_LSB +: CLASS_BITS];
assign c1_bid_price = c1_quote[0 +: PRICE_BITS];
assign c1_bid_quantity = c1_quote[PRICE_BITS +: QUANTITY_BITS];
assign c1_ask_price = c1_quote[SIDE_BITS +: PRICE_BITS];
assign c1_ask_quantity = c1_quote[SIDE_BITS + PRICE_BITS +: QUANTITY_BITS];

// Compare the position with the count in cycle 1
wire [COUNT_BITS-1:0] c1_received = c1_position + 1'b1;
reg [MAX_ENTRIES-1:0] c1_missing_range;
integer index;
always @(*) begin
    for (index = 0; index < MAX_ENTRIES; index = index + 1)
        c1_missing_range[index] = (index >= c1_received) & (index < c1_count);
end

// Load cycle 2
always @(posedge clk) begin
    if (!rst_n) begin
        c2_ring <= 1'b0;
        c2_header_q <= 1'b0;
        c2_entry <= 1'b0;
        c2_replay <= 1'b0;
    end else begin
        c2_ring <= c1_ring;
        c2_header_q <= c1_header;
        c2_entry <= c1_entry;
        c2_replay <= c1_replay;
    end
end

wire c2_clock;
mqe_clock_gate u_c2_gate (
    .clk(clk),
    .enable(c1_header | c1_entry),
    .scan_en(scan_en),
    .gated_clk(c2_clock)
);

always @(posedge c2_clock) begin
    c2_access <= c1_access;
    c2_credit <= c1_credit | c1_take;
    c2_read <= c1_read;
    c2_last <= c1_last;
    c2_slot <= c1_slot;
    c2_position <= c1_position[ENTRY_INDEX_BITS-1:0];
    c2_full_position <= c1_position;
    c2_count <= c1_count;
    c2_numbered <= c1_position < ENTRY_LIMIT;
    c2_within_count <= c1_position < c1_count;
    c2_missing <= c1_received < c1_count;
    c2_missing_range <= c1_missing_range;
    c2_low <= c1_low;
    c2_quote <= c1_quote;
end

// Park an accepted entry that has no credit, and every beat behind it
assign park_in = (c2_header_q | c2_entry) & ~c2_replay & (park_valid | (steer_due & ~c2_credit & ~c2_take));
wire [PARK_BITS-1:0] park_beat = {c2_header_q, c2_last, c2_access, steer_due, c2_full_position, c2_count, c2_slot, c2_low, c2_quote};

always @(posedge clk) begin
    if (!rst_n) begin
        park_valid <= 1'b0;
        park_second <= 1'b0;
    end else begin
        park_valid <= park_in | park_second | (park_valid & ~replay_go);
        park_second <= park_valid & ~replay_go & (park_second | park_in);
    end
end

wire head_load = (park_in & (~park_valid | replay_go)) | (replay_go & park_second);
wire head_clock;
mqe_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clock)
);

always @(posedge head_clock) begin
    park_head <= park_second ? park_next : park_beat;
end

wire next_load = park_in & park_valid & ~replay_go;
wire next_clock;
mqe_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load),
    .scan_en(scan_en),
    .gated_clk(next_clock)
);

always @(posedge next_clock) begin
    park_next <= park_beat;
end

assign c2_header = c2_header_q & ~park_in;
assign c2_header_access = c2_header & c2_access;
assign c2_session = c2_low[HDR_SESSION_LSB +: SESSION_BITS];
assign c2_sequence = c2_low[HDR_SEQUENCE_LSB +: SEQUENCE_BITS];
assign c2_series = c2_low[SERIES_INDEX_BITS-1:0];
assign c2_class = c2_low[CLASS_LSB +: CLASS_BITS];

// Steer or drain the entry in cycle 2
wire short_block = c2_entry & c2_last & fate_accepted & c2_missing & ~park_in;
wire long_block = c2_entry & fate_accepted & ~c2_within_count & ~park_in;

// An entry steers only if cycle 1 loaded its products.
assign c2_steer = steer_due & c2_read & (c2_credit | c2_take) & ~park_in;
assign c2_refund = c2_entry & c2_credit & ~c2_steer;
assign c2_nibble_write = c2_entry & ~steer_due & c2_numbered & ~park_in;
assign c2_nibble_code = fate_accepted ? ST_LENGTH : ST_BLOCK;
assign c2_absent = {MAX_ENTRIES{short_block}} & c2_missing_range;
assign c2_length_write = short_block | long_block;
assign c2_length_status = short_block ? BS_SHORT : BS_LONG;
assign c2_close = (c2_header_q | c2_entry) & c2_last & ~park_in;

endmodule
