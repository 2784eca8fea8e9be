// Clock select between the functional clock and scan_clk.
module tfb_clock_mux (
    input  logic func_clk,
    input  logic test_clk,
    input  logic test_mode,                // scan_mode: static in each mode
    output logic clk
);

    sg13g2_mux2_2 u_mux (
        .A0 (func_clk),
        .A1 (test_clk),
        .S  (test_mode),
        .X  (clk)
    );

endmodule
