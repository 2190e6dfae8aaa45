// Clock gate cell model

module ICGx1_ASAP7_75t_R (
    input CLK,
    input ENA,
    input SE,
    output GCLK
);
    reg enable_held;

    // Hold the enable through the high phase
    // A latch here would put the gated flops' outputs, through their enables,
    // into one combinational loop with the gated clock under clk2fflogic. A flop
    // on the formal step clock that follows the enable while the clock is low
    // gives the same gated clock without the loop.
    always @($global_clock) begin
        if (!CLK) begin
            enable_held <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable_held;

endmodule
