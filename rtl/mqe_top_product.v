// Price x quantity in carry-save form

module mqe_top_product (
    price,
    quantity,
    sum,
    carry
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

input [PRICE_BITS-1:0] price;
input [QUANTITY_BITS-1:0] quantity;
output [PRODUCT_BITS-1:0] sum;
output [PRODUCT_BITS-1:0] carry;

// Rows left after each layer of 3:2 compressors
function integer rows_after;
    input integer start;
    input integer layer;
    integer step;
    begin
        rows_after = start;
        for (step = 0; step < layer; step = step + 1)
            rows_after = 2 * (rows_after / 3) + rows_after % 3;
    end
endfunction

function integer layers_for;
    input integer start;
    begin
        layers_for = 0;
        while (rows_after(start, layers_for) > 2)
            layers_for = layers_for + 1;
    end
endfunction

localparam integer LAYERS = layers_for(QUANTITY_BITS);

// One row per quantity bit, then the rows of each layer
wire [PRODUCT_BITS-1:0] rows [0:(LAYERS+1)*QUANTITY_BITS-1];

genvar row;
genvar layer;
genvar group;
genvar rest;
generate
    // Form the partial products
    for (row = 0; row < QUANTITY_BITS; row = row + 1) begin : g_partial
        wire [PRODUCT_BITS-1:0] shifted = {{(PRODUCT_BITS-PRICE_BITS){1'b0}}, price} << row;
        assign rows[row] = quantity[row] ? shifted : {PRODUCT_BITS{1'b0}};
    end

    // Compress three rows into two until two are left
    for (layer = 0; layer < LAYERS; layer = layer + 1) begin : g_layer
        localparam integer BASE = layer * QUANTITY_BITS;
        localparam integer NEXT = BASE + QUANTITY_BITS;
        localparam integer GROUPS = rows_after(QUANTITY_BITS, layer) / 3;
        localparam integer SPARE = rows_after(QUANTITY_BITS, layer) % 3;
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            wire [PRODUCT_BITS-1:0] a = rows[BASE + 3*group];
            wire [PRODUCT_BITS-1:0] b = rows[BASE + 3*group + 1];
            wire [PRODUCT_BITS-1:0] c = rows[BASE + 3*group + 2];
            // The carry out of the top bit is dropped, because the product fits in PRODUCT_BITS.
            wire [PRODUCT_BITS-2:0] majority = (a[PRODUCT_BITS-2:0] & b[PRODUCT_BITS-2:0]) | (a[PRODUCT_BITS-2:0] & c[PRODUCT_BITS-2:0]) | (b[PRODUCT_BITS-2:0] & c[PRODUCT_BITS-2:0]);
            assign rows[NEXT + 2*group] = a ^ b ^ c;
            assign rows[NEXT + 2*group + 1] = {majority, 1'b0};
        end
        for (rest = 0; rest < SPARE; rest = rest + 1) begin : g_spare
            assign rows[NEXT + 2*GROUPS + rest] = rows[BASE + 3*GROUPS + rest];
        end
    end
endgenerate

assign sum = rows[LAYERS*QUANTITY_BITS];
assign carry = rows[LAYERS*QUANTITY_BITS + 1];

endmodule
