// Notional limit check

module mqe_slice_notional (
    clk,
    scan_en,
    load,
    product,
    multiplier,
    max_notional,
    over
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

// Rows left after a number of carry-save levels
function integer rows_after(input integer rows, input integer levels);
    integer level;
    begin
        rows_after = rows;
        for (level = 0; level < levels; level = level + 1) begin
            rows_after = 2 * (rows_after / 3) + rows_after % 3;
        end
    end
endfunction

// Carry-save levels needed to reach a row count
function integer levels_to(input integer rows, input integer target);
    integer left;
    begin
        levels_to = 0;
        left = rows;
        while (left > target) begin
            left = 2 * (left / 3) + left % 3;
            levels_to = levels_to + 1;
        end
    end
endfunction

// C1 stops at four rows, which leaves C2 three levels and one carry chain.
localparam integer ROWS = MULTIPLIER_BITS;
localparam integer C1_LEVELS = levels_to(ROWS, 4);
localparam integer KEPT_ROWS = rows_after(ROWS, C1_LEVELS);
localparam integer WIDTH = NOTIONAL_BITS;
localparam integer C2_ROWS = KEPT_ROWS + 1;
localparam integer C2_LEVELS = levels_to(C2_ROWS, 2);
localparam integer C2_WIDTH = NOTIONAL_BITS + 1;

input clk;
input scan_en;
input load;
input [PRODUCT_BITS-1:0] product;
input [MULTIPLIER_BITS-1:0] multiplier;
input [NOTIONAL_BITS-1:0] max_notional;
output over;

wire [ROWS*WIDTH-1:0] partial;
reg [KEPT_ROWS*WIDTH-1:0] c1_rows;
wire [C2_ROWS*C2_WIDTH-1:0] c2_start;
wire rows_clk;

// Form partial products
// Every row, partial or carry-save, is at most the whole product, which is
// below 2 to the NOTIONAL_BITS. Bits above that are dropped.
genvar row;
genvar level;
genvar group;
generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_row
        wire [WIDTH-1:0] shifted = {{(WIDTH-PRODUCT_BITS){1'b0}}, product} << row;

        assign partial[row*WIDTH +: WIDTH] = shifted & {WIDTH{multiplier[row]}};
    end
endgenerate

// Reduce to four rows in C1
generate
    for (level = 0; level < C1_LEVELS; level = level + 1) begin : g_c1_level
        localparam integer IN_ROWS = rows_after(ROWS, level);
        localparam integer OUT_ROWS = rows_after(ROWS, level + 1);
        localparam integer GROUPS = IN_ROWS / 3;
        wire [IN_ROWS*WIDTH-1:0] in_rows;
        wire [OUT_ROWS*WIDTH-1:0] out_rows;

        if (level == 0) begin : g_source
            assign in_rows = partial;
        end else begin : g_source
            assign in_rows = g_c1_level[level-1].out_rows;
        end

        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            wire [WIDTH-1:0] first = in_rows[(3*group)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] second = in_rows[(3*group+1)*WIDTH +: WIDTH];
            wire [WIDTH-1:0] third = in_rows[(3*group+2)*WIDTH +: WIDTH];
            wire [WIDTH-2:0] carry = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                | (second[WIDTH-2:0] & third[WIDTH-2:0]);

            assign out_rows[(2*group)*WIDTH +: WIDTH] = first ^ second ^ third;
            assign out_rows[(2*group+1)*WIDTH +: WIDTH] = {carry, 1'b0};
        end

        for (group = 3 * GROUPS; group < IN_ROWS; group = group + 1) begin : g_pass
            assign out_rows[(group-GROUPS)*WIDTH +: WIDTH] = in_rows[group*WIDTH +: WIDTH];
        end
    end
endgenerate

// Register the C1 rows
mqe_clock_gate u_gate_rows (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(rows_clk)
);

always @(posedge rows_clk) begin
    c1_rows <= g_c1_level[C1_LEVELS-1].out_rows;
end

// Add the inverted limit as one more row in C2
// The rows then sum to the notional plus 2 to the NOTIONAL_BITS minus 1 minus
// the limit. Bit NOTIONAL_BITS of the sum is set when the notional exceeds
// the limit.
generate
    for (row = 0; row < KEPT_ROWS; row = row + 1) begin : g_kept
        assign c2_start[row*C2_WIDTH +: C2_WIDTH] = {1'b0, c1_rows[row*WIDTH +: WIDTH]};
    end
endgenerate

assign c2_start[KEPT_ROWS*C2_WIDTH +: C2_WIDTH] = {1'b0, ~max_notional};

// Reduce to two rows in C2
generate
    for (level = 0; level < C2_LEVELS; level = level + 1) begin : g_c2_level
        localparam integer IN_ROWS = rows_after(C2_ROWS, level);
        localparam integer OUT_ROWS = rows_after(C2_ROWS, level + 1);
        localparam integer GROUPS = IN_ROWS / 3;
        wire [IN_ROWS*C2_WIDTH-1:0] in_rows;
        wire [OUT_ROWS*C2_WIDTH-1:0] out_rows;

        if (level == 0) begin : g_source
            assign in_rows = c2_start;
        end else begin : g_source
            assign in_rows = g_c2_level[level-1].out_rows;
        end

        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            wire [C2_WIDTH-1:0] first = in_rows[(3*group)*C2_WIDTH +: C2_WIDTH];
            wire [C2_WIDTH-1:0] second = in_rows[(3*group+1)*C2_WIDTH +: C2_WIDTH];
            wire [C2_WIDTH-1:0] third = in_rows[(3*group+2)*C2_WIDTH +: C2_WIDTH];
            wire [C2_WIDTH-2:0] carry = (first[C2_WIDTH-2:0] & second[C2_WIDTH-2:0])
                | (first[C2_WIDTH-2:0] & third[C2_WIDTH-2:0]) | (second[C2_WIDTH-2:0] & third[C2_WIDTH-2:0]);

            assign out_rows[(2*group)*C2_WIDTH +: C2_WIDTH] = first ^ second ^ third;
            assign out_rows[(2*group+1)*C2_WIDTH +: C2_WIDTH] = {carry, 1'b0};
        end

        for (group = 3 * GROUPS; group < IN_ROWS; group = group + 1) begin : g_pass
            assign out_rows[(group-GROUPS)*C2_WIDTH +: C2_WIDTH] = in_rows[group*C2_WIDTH +: C2_WIDTH];
        end
    end
endgenerate

// Add the last two rows
wire [2*C2_WIDTH-1:0] last_rows = g_c2_level[C2_LEVELS-1].out_rows;
wire [C2_WIDTH-1:0] margin = last_rows[C2_WIDTH-1:0] + last_rows[2*C2_WIDTH-1:C2_WIDTH];

assign over = margin[NOTIONAL_BITS];

endmodule
