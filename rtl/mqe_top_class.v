// Class lookup and products

module mqe_top_class (
    clk,
    scan_en,
    c1_ring,
    c1_entry_read,
    c1_class,
    c1_bid_price,
    c1_bid_quantity,
    c1_ask_price,
    c1_ask_quantity,
    ring_table,
    ring_write,
    ring_address,
    ring_data,
    class_word,
    bid_product,
    ask_product
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

input clk;
input scan_en;

input c1_ring;
input c1_entry_read;
input [CLASS_BITS-1:0] c1_class;
input [PRICE_BITS-1:0] c1_bid_price;
input [QUANTITY_BITS-1:0] c1_bid_quantity;
input [PRICE_BITS-1:0] c1_ask_price;
input [QUANTITY_BITS-1:0] c1_ask_quantity;

input [1:0] ring_table;
input ring_write;
input [CLASS_BITS-1:0] ring_address;
input [CLASS_WORD_BITS-1:0] ring_data;

output [CLASS_WORD_BITS-1:0] class_word;
output [PRODUCT_BITS-1:0] bid_product;
output [PRODUCT_BITS-1:0] ask_product;

// Read the class table in cycle 1
wire ring_class = c1_ring & (ring_table == TOP_TABLE_CLASS);
wire class_enable = c1_entry_read | ring_class;
wire class_write = ring_class & ring_write;
wire [CLASS_BITS-1:0] class_address = c1_ring ? ring_address : c1_class;

mqe_sram_2048x39 u_class (
    .clk(clk),
    .ce(class_enable),
    .we(class_write),
    .addr(class_address),
    .wdata(ring_data),
    .rdata(class_word)
);

// Reduce both products to two rows in cycle 1
wire [PRODUCT_BITS-1:0] bid_sum;
wire [PRODUCT_BITS-1:0] bid_carry;
wire [PRODUCT_BITS-1:0] ask_sum;
wire [PRODUCT_BITS-1:0] ask_carry;

mqe_top_product u_bid_product (
    .price(c1_bid_price),
    .quantity(c1_bid_quantity),
    .sum(bid_sum),
    .carry(bid_carry)
);

mqe_top_product u_ask_product (
    .price(c1_ask_price),
    .quantity(c1_ask_quantity),
    .sum(ask_sum),
    .carry(ask_carry)
);

reg [PRODUCT_BITS-1:0] bid_sum_q;
reg [PRODUCT_BITS-1:0] bid_carry_q;
reg [PRODUCT_BITS-1:0] ask_sum_q;
reg [PRODUCT_BITS-1:0] ask_carry_q;

wire product_clock;
mqe_clock_gate u_product_gate (
    .clk(clk),
    .enable(c1_entry_read),
    .scan_en(scan_en),
    .gated_clk(product_clock)
);

always @(posedge product_clock) begin
    bid_sum_q <= bid_sum;
    bid_carry_q <= bid_carry;
    ask_sum_q <= ask_sum;
    ask_carry_q <= ask_carry;
end

// Add the two rows in cycle 2
assign bid_product = bid_sum_q + bid_carry_q;
assign ask_product = ask_sum_q + ask_carry_q;

endmodule
