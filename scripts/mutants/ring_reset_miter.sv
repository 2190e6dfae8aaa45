// Ring node reset state miter

module ring_reset_miter (
    input ring_clk,
    input ring_rst_n,
    input [7:0] rx_data,
    input rx_valid,
    input core_clk,
    input core_rst_n,
    input rsp_valid,
    input rsp_error,
    input [63:0] rsp_data
);
    wire [7:0] design_tx_data;
    wire design_tx_valid;
    wire design_req_valid;
    wire design_req_write;
    wire [1:0] design_req_table;
    wire [15:0] design_req_addr;
    wire [63:0] design_req_data;
    wire [7:0] mutant_tx_data;
    wire mutant_tx_valid;
    wire mutant_req_valid;
    wire mutant_req_write;
    wire [1:0] mutant_req_table;
    wire [15:0] mutant_req_addr;
    wire [63:0] mutant_req_data;

    mqe_ring_node u_design (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .rx_data(rx_data),
        .rx_valid(rx_valid),
        .tx_data(design_tx_data),
        .tx_valid(design_tx_valid),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .req_valid(design_req_valid),
        .req_write(design_req_write),
        .req_table(design_req_table),
        .req_addr(design_req_addr),
        .req_data(design_req_data),
        .rsp_valid(rsp_valid),
        .rsp_error(rsp_error),
        .rsp_data(rsp_data)
    );

    mqe_ring_node_mutant u_mutant (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .rx_data(rx_data),
        .rx_valid(rx_valid),
        .tx_data(mutant_tx_data),
        .tx_valid(mutant_tx_valid),
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .req_valid(mutant_req_valid),
        .req_write(mutant_req_write),
        .req_table(mutant_req_table),
        .req_addr(mutant_req_addr),
        .req_data(mutant_req_data),
        .rsp_valid(rsp_valid),
        .rsp_error(rsp_error),
        .rsp_data(rsp_data)
    );

    // Compare every output in every step
    always @* begin
        assert (design_tx_data == mutant_tx_data);
        assert (design_tx_valid == mutant_tx_valid);
        assert (design_req_valid == mutant_req_valid);
        assert (design_req_write == mutant_req_write);
        assert (design_req_table == mutant_req_table);
        assert (design_req_addr == mutant_req_addr);
        assert (design_req_data == mutant_req_data);
    end

endmodule
