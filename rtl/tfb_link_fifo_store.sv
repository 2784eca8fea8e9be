// Elastic FIFO storage, one gated entry per block.
module tfb_link_fifo_store #(
    parameter int DEPTH = 16
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic [DEPTH-1:0]      write_select,
    input  logic [65:0]           write_entry,      // {header, data}
    output logic [DEPTH-1:0][65:0] entries
);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [65:0] entry;

        tfb_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_select[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= write_entry;
        end

        assign entries[i] = entry;
    end

endmodule
