// Ring node answer check

module ring_answer (
    input ring_clk,
    input ring_rst_n,
    input [7:0] rx_data,
    input rx_valid,
    input core_clk,
    input core_rst_n,
    input quote_done,
    input [63:0] def_data,
    input [63:0] quote_data
);
    wire [7:0] tx_data;
    wire tx_valid;
    wire req_valid;
    wire req_write;
    wire [1:0] req_table;
    wire [15:0] req_addr;
    wire [63:0] req_data;
    wire rsp_valid;
    wire rsp_error;
    wire [63:0] rsp_data;

    ring_answer_clocks u_clocks (
        .core_clk(core_clk),
        .ring_clk(ring_clk),
        .core_rst_n(core_rst_n),
        .ring_rst_n(ring_rst_n),
        .rx_data(rx_data),
        .rx_valid(rx_valid)
    );

    mqe_ring_node_mutant u_node (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .rx_data(rx_data),
        .rx_valid(rx_valid),
        .tx_data(tx_data),
        .tx_valid(tx_valid),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .req_valid(req_valid),
        .req_write(req_write),
        .req_table(req_table),
        .req_addr(req_addr),
        .req_data(req_data),
        .rsp_valid(rsp_valid),
        .rsp_error(rsp_error),
        .rsp_data(rsp_data)
    );

    // Answer as the slice does
    // Only the slice's issue and ring access units are kept. Entries never
    // delay a ring access, so the queue is left empty. The quote pipeline's
    // answer is free in any cycle outside a core reset, as ring_done is gated
    // with the registered reset.
    wire ring_ready;
    wire ring_taken;
    wire def_write;
    wire r1_def_read;

    mqe_slice_issue u_issue (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(1'b0),
        .head_valid(1'b0),
        .head_series(11'd0),
        .head_class(11'd0),
        .head_quote(64'd0),
        .head_bid_product(32'd0),
        .head_ask_product(32'd0),
        .head_reference(20'd0),
        .head_band(19'd0),
        .head_slot(2'd0),
        .head_max_quantity(12'd0),
        .head_max_notional(48'd0),
        .head_tag(8'd0),
        .ring_ready(ring_ready),
        .ring_table(req_table),
        .ring_write(req_write),
        .ring_addr(req_addr[10:0]),
        .ring_data(req_data),
        .rep_released(1'b0),
        .entry_dropped(1'b0),
        .pop(),
        .ring_taken(ring_taken),
        .def_read(),
        .def_write(def_write),
        .quote_read(),
        .access_local(),
        .access_slot(),
        .r1_valid(),
        .r1_def_read(r1_def_read),
        .r1_entry(),
        .r1_ring_write(),
        .r1_series(),
        .r1_class(),
        .r1_quote(),
        .r1_bid_product(),
        .r1_ask_product(),
        .r1_reference(),
        .r1_band(),
        .r1_slot(),
        .r1_max_quantity(),
        .r1_max_notional(),
        .r1_tag()
    );

    mqe_slice_ring_access u_access (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .req_valid(req_valid),
        .req_table(req_table),
        .req_addr_high(req_addr[15:9]),
        .ring_taken(ring_taken),
        .def_write(def_write),
        .def_read_done(r1_def_read),
        .def_data(def_data),
        .quote_done(quote_done & core_rst_n),
        .quote_data(quote_data),
        .ready(ring_ready),
        .rsp_valid(rsp_valid),
        .rsp_error(rsp_error),
        .rsp_data(rsp_data)
    );

    // Match the node's own answer term in every step
    always @* begin
        assert (u_node.access_answered == ((u_node.access_state != 2'd0) && u_node.done_seen));
    end

endmodule
