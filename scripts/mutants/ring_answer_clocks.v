// Ring answer proof clocks and resets

module ring_answer_clocks (
    input core_clk,
    input ring_clk,
    input core_rst_n,
    input ring_rst_n,
    input [7:0] rx_data,
    input rx_valid
);
    // One formal step is half a core cycle. A ring phase of 10 to 12 steps
    // gives a ring period of 9.1 to 11.0 ns against the 10 ns of the design.
    // The shortest core reset (64 cycles, 58.5 ns) then spans at least 5 ring
    // edges. The proof counts those instead of 64 core edges, which takes it
    // from minutes to seconds.
    localparam integer RING_PHASE_MIN = 10;
    localparam integer RING_PHASE_MAX = 12;
    localparam integer CORE_RESET_RING_EDGES = 5;
    localparam integer RING_RESET_EDGES = 4;

    reg core_clk_last;
    reg ring_clk_last;
    reg core_rst_n_last;
    reg ring_rst_n_last;
    reg [7:0] rx_data_last;
    reg rx_valid_last;
    reg [3:0] ring_phase;
    reg [2:0] core_reset_edges;
    reg [2:0] ring_reset_edges;

    wire core_rise = core_clk & ~core_clk_last;
    wire ring_rise = ring_clk & ~ring_clk_last;

    // Keep the previous step
    always @($global_clock) begin
        core_clk_last <= core_clk;
        ring_clk_last <= ring_clk;
        core_rst_n_last <= core_rst_n;
        ring_rst_n_last <= ring_rst_n;
        rx_data_last <= rx_data;
        rx_valid_last <= rx_valid;
        if (ring_clk != ring_clk_last)
            ring_phase <= 4'd1;
        else if (ring_phase != 4'd15)
            ring_phase <= ring_phase + 4'd1;
        if (core_rst_n)
            core_reset_edges <= 3'd0;
        else if (ring_rise && core_reset_edges != 3'd7)
            core_reset_edges <= core_reset_edges + 3'd1;
        if (ring_rise)
            ring_reset_edges <= ring_rst_n_last ? 3'd0 : (ring_reset_edges == 3'd7 ? 3'd7 : ring_reset_edges + 3'd1);
    end

    always @* begin
        // Toggle core_clk in every step and ring_clk within its phase limits
        assume (core_clk != core_clk_last);
        if (ring_clk != ring_clk_last)
            assume (ring_phase >= RING_PHASE_MIN);
        if (ring_phase >= RING_PHASE_MAX)
            assume (ring_clk != ring_clk_last);

        // Change the registered inputs only at their clock's rising edge
        if (!core_rise)
            assume (core_rst_n == core_rst_n_last);
        if (!ring_rise) begin
            assume (ring_rst_n == ring_rst_n_last);
            assume (rx_valid == rx_valid_last);
            assume (rx_data == rx_data_last);
        end

        // Hold each reset for its minimum number of edges
        if (core_rise && !core_rst_n_last && core_reset_edges < CORE_RESET_RING_EDGES)
            assume (!core_rst_n);
        if (ring_rise && !ring_rst_n_last && ring_reset_edges < RING_RESET_EDGES - 1)
            assume (!ring_rst_n);
    end

endmodule
