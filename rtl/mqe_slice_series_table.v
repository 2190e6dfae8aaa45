// Series definition table ports

module mqe_slice_series_table (
    read,
    write,
    access_local,
    write_data,
    r1_upper,
    def0_ce,
    def0_we,
    def0_addr,
    def0_wdata,
    def0_rdata,
    def1_ce,
    def1_we,
    def1_addr,
    def1_wdata,
    def1_rdata,
    rdata
);

/* verilator lint_off UNUSEDPARAM */
`include "mqe_params.vh"
/* verilator lint_on UNUSEDPARAM */

input read;
input write;
input [LOCAL_SERIES_BITS-1:0] access_local;
input [DEF_WORD_BITS-1:0] write_data;
input r1_upper;
output def0_ce;
output def0_we;
output [DEF_ADDR_BITS-1:0] def0_addr;
output [DEF_WORD_BITS-1:0] def0_wdata;
input [DEF_WORD_BITS-1:0] def0_rdata;
output def1_ce;
output def1_we;
output [DEF_ADDR_BITS-1:0] def1_addr;
output [DEF_WORD_BITS-1:0] def1_wdata;
input [DEF_WORD_BITS-1:0] def1_rdata;
output [DEF_WORD_BITS-1:0] rdata;

// Split on local series bit 8
wire upper = access_local[LOCAL_SERIES_BITS-1];

assign def0_ce = (read | write) & ~upper;
assign def0_we = write;
assign def0_addr = access_local[DEF_ADDR_BITS-1:0];
assign def0_wdata = write_data;

assign def1_ce = (read | write) & upper;
assign def1_we = write;
assign def1_addr = access_local[DEF_ADDR_BITS-1:0];
assign def1_wdata = write_data;

// Pick the read word in R2
assign rdata = r1_upper ? def1_rdata : def0_rdata;

endmodule
