// Clock gate

module mqe_clock_gate (
    input clk,
    input enable,
    input scan_en,
    output gated_clk
);
    /* verilator lint_off UNUSEDPARAM */
    `include "mqe_params.vh"
    /* verilator lint_on UNUSEDPARAM */

    ICGx1_ASAP7_75t_R u_cell (
        .CLK(clk),
        .ENA(enable),
        .SE(scan_en),
        .GCLK(gated_clk)
    );

endmodule
