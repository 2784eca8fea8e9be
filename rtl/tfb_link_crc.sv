// CRC-32 over the data words of a packet, 64 bits per cycle.
module tfb_link_crc (
    input  logic        clk,
    input  logic [63:0] word,              // word entering decode
    input  logic        start,             // packet header in the state stage
    input  logic        update,            // packet data word in the state stage
    output logic [31:0] crc                // final value over the words so far
);

    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;    // 32'h04C11DB7 reflected

    // BIT-SERIAL REFERENCE
    function automatic logic [31:0] shift64(input logic [31:0] start_state, input logic [63:0] data);
        logic [31:0] next;
        next = start_state;
        for (int i = 0; i < 64; i++) begin
            next = (next >> 1) ^ (POLYNOMIAL & {32{next[0] ^ data[i]}});
        end
        return next;
    endfunction

    // XOR MASKS
    // Each next-state bit is the parity of a fixed set of state bits and word bits.
    // The sets are taken from the serial form at elaboration, so every bit becomes one
    // balanced XOR tree rather than a chain of 64 steps.
    function automatic logic [32*32-1:0] state_masks();
        logic [32*32-1:0] masks;
        logic [31:0]      column;
        for (int i = 0; i < 32; i++) begin
            column = shift64(32'(1) << i, 64'h0);
            for (int j = 0; j < 32; j++) begin
                masks[32*j+i] = column[j];
            end
        end
        return masks;
    endfunction

    function automatic logic [32*64-1:0] word_masks();
        logic [32*64-1:0] masks;
        logic [31:0]      column;
        for (int i = 0; i < 64; i++) begin
            column = shift64(32'h0, 64'(1) << i);
            for (int j = 0; j < 32; j++) begin
                masks[64*j+i] = column[j];
            end
        end
        return masks;
    endfunction

    localparam logic [32*32-1:0] STATE_MASKS = state_masks();      // 32 bits for each next-state bit
    localparam logic [32*64-1:0] WORD_MASKS  = word_masks();       // 64 bits for each next-state bit

    logic [31:0] word_share;
    logic [31:0] state_share;
    logic [31:0] word_part;
    logic [31:0] state;

    // The CRC is linear, so the word's share is formed a stage early and the state
    // stage only adds the shifted state.
    always_comb begin
        for (int j = 0; j < 32; j++) begin
            word_share[j]  = ^(word & WORD_MASKS[64*j +: 64]);
            state_share[j] = ^(state & STATE_MASKS[32*j +: 32]);
        end
    end

    always_ff @(posedge clk) begin
        word_part <= word_share;
    end

    always_ff @(posedge clk) begin
        if (start) begin
            state <= 32'hFFFFFFFF;
        end else if (update) begin
            state <= state_share ^ word_part;
        end
    end

    assign crc = ~state;

endmodule
