// Self-synchronizing descrambler for x^58 + x^39 + 1, one block per cycle.
module tfb_link_descrambler (
    input  logic        clk,
    input  logic [63:0] scrambled,
    output logic [63:0] block_data
);

    logic [63:6]  previous;                // last 58 received bits
    logic [121:0] stream;                  // oldest bit at 0

    assign stream = {scrambled, previous};

    always_ff @(posedge clk) begin
        previous   <= scrambled[63:6];
        block_data <= stream[121:58] ^ stream[82:19] ^ stream[63:0];
    end

endmodule
