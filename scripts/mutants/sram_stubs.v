// Free SRAM models

module fakeram_256x64 (
    input clk,
    input ce_in,
    input we_in,
    input [7:0] addr_in,
    input [63:0] wd_in,
    output [63:0] rd_out
);
    (* anyseq *) wire [63:0] word;

    assign rd_out = word;

endmodule

module fakeram7_2048x39 (
    input clk,
    input ce_in,
    input we_in,
    input [10:0] addr_in,
    input [38:0] wd_in,
    output [38:0] rd_out
);
    (* anyseq *) wire [38:0] word;

    assign rd_out = word;

endmodule
