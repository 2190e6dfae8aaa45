// Slice entry queue

module mqe_slice_queue #(
    parameter integer WIDTH = 1
) (
    clk,
    rst_n,
    scan_en,
    entry_valid,
    entry,
    pop,
    head_valid,
    head,
    credit
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

input clk;
input rst_n;
input scan_en;
input entry_valid;
input [WIDTH-1:0] entry;
input pop;
output head_valid;
output [WIDTH-1:0] head;
output reg credit;

reg boundary_valid;
reg [WIDTH-1:0] boundary;
wire boundary_clk;
reg [SLICE_QUEUE_DEPTH-1:0] write_select;
reg [SLICE_QUEUE_DEPTH-1:0] read_select;
reg [CREDIT_BITS-1:0] count;
reg queue_empty;
wire [WIDTH-1:0] slot_word [0:SLICE_QUEUE_DEPTH-1];
reg [WIDTH-1:0] queue_head;
integer k;

// Register the boundary entry
mqe_clock_gate u_gate_boundary (
    .clk(clk),
    .enable(entry_valid),
    .scan_en(scan_en),
    .gated_clk(boundary_clk)
);

always @(posedge boundary_clk) begin
    boundary <= entry;
end

always @(posedge clk) begin
    if (!rst_n) begin
        boundary_valid <= 1'b0;
    end else begin
        boundary_valid <= entry_valid;
    end
end

// Decide push and pop
// An entry that finds the queue empty issues straight from the boundary
// register without taking a slot. The empty flag has a flop of its own
// because it selects the macro address in the issue cycle.
wire bypass = pop & queue_empty;
wire push = boundary_valid & ~bypass;
wire pop_queue = pop & ~queue_empty;

// Store queued entries
genvar i;
generate
    for (i = 0; i < SLICE_QUEUE_DEPTH; i = i + 1) begin : g_slot
        reg [WIDTH-1:0] word;
        wire slot_clk;

        mqe_clock_gate u_gate_slot (
            .clk(clk),
            .enable(push & write_select[i]),
            .scan_en(scan_en),
            .gated_clk(slot_clk)
        );

        always @(posedge slot_clk) begin
            word <= boundary;
        end

        assign slot_word[i] = word;
    end
endgenerate

// Select the head
always @* begin
    queue_head = {WIDTH{1'b0}};
    for (k = 0; k < SLICE_QUEUE_DEPTH; k = k + 1) begin
        queue_head = queue_head | (slot_word[k] & {WIDTH{read_select[k]}});
    end
end

assign head_valid = boundary_valid | ~queue_empty;
assign head = queue_empty ? boundary : queue_head;

// Move pointers and return credits
always @(posedge clk) begin
    if (!rst_n) begin
        write_select <= {{(SLICE_QUEUE_DEPTH-1){1'b0}}, 1'b1};
        read_select <= {{(SLICE_QUEUE_DEPTH-1){1'b0}}, 1'b1};
        count <= {CREDIT_BITS{1'b0}};
        queue_empty <= 1'b1;
        credit <= 1'b0;
    end else begin
        if (push) begin
            write_select <= {write_select[SLICE_QUEUE_DEPTH-2:0], write_select[SLICE_QUEUE_DEPTH-1]};
        end
        if (pop_queue) begin
            read_select <= {read_select[SLICE_QUEUE_DEPTH-2:0], read_select[SLICE_QUEUE_DEPTH-1]};
        end
        if (push & ~pop_queue) begin
            count <= count + 1'b1;
            queue_empty <= 1'b0;
        end else if (pop_queue & ~push) begin
            count <= count - 1'b1;
            queue_empty <= (count == {{(CREDIT_BITS-1){1'b0}}, 1'b1});
        end
        credit <= pop;
    end
end

endmodule
