// Reset synchronizer with a minimum output pulse width.
module tfb_reset_sync #(
    parameter int STRETCH = 4              // cycles the output stays low at least
) (
    input  logic clk,
    input  logic rst_in_n,                 // asynchronous, active low
    output logic rst_out_n
);

    localparam int COUNT_WIDTH = $clog2(STRETCH + 1);

    logic                   stage1;
    logic                   stage2;
    logic [COUNT_WIDTH-1:0] count;

    // SYNCHRONIZER
    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // STRETCH
    always_ff @(posedge clk) begin
        if (!stage2) begin
            count     <= COUNT_WIDTH'(STRETCH);
            rst_out_n <= 1'b0;
        end else if (count != '0) begin
            count     <= count - 1'b1;
            rst_out_n <= 1'b0;
        end else begin
            rst_out_n <= 1'b1;
        end
    end

endmodule
