// SRAM wrapper, 256x128

module mqe_sram_256x128 (
    input clk,
    input ce,
    input we,
    input [7:0] addr,
    input [127:0] wdata,
    output [127:0] rdata
);
    /* verilator lint_off UNUSEDPARAM */
    `include "mqe_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    fakeram_256x128 u_macro (
        .clk(clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wdata),
        .rd_out(rdata)
    );

endmodule
