// Clock gate with test enable, the kit's latch-based gate.
module tfb_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,              // scan_en: open during shift
    output logic gated_clk
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
