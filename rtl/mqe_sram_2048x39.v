// SRAM wrapper, 2048x39

module mqe_sram_2048x39 (
    input clk,
    input ce,
    input we,
    input [10:0] addr,
    input [38:0] wdata,
    output [38:0] rdata
);
    /* verilator lint_off UNUSEDPARAM */
    `include "mqe_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    fakeram7_2048x39 u_macro (
        .clk(clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
    );

endmodule
