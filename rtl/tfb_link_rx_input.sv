// Link input register at the pins.
module tfb_link_rx_input (
    input  logic        clk,
    input  logic [63:0] rx_data,
    input  logic [1:0]  rx_header,
    output logic [63:0] block_data,
    output logic [1:0]  block_header
);

    always_ff @(posedge clk) begin
        block_data   <= rx_data;
        block_header <= rx_header;
    end

endmodule
