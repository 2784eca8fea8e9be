// First beat slot of a page in the interleaved page buffer.
module tfb_slot_base (
    input  logic [7:0] page,
    output logic [8:0] row,
    output logic [1:0] group
);

    logic [5:0] quotient;
    logic [1:0] remainder;

    // page = 3q + r, so slot 8 page = 3 (8q + 8r div 3) + 8r mod 3
    assign quotient = 6'(page / 8'd3);
    assign remainder = 2'(page % 8'd3);

    always_comb begin
        case (remainder)
            2'd1: begin
                row = {quotient, 3'd2};
                group = 2'd2;
            end
            2'd2: begin
                row = {quotient, 3'd5};
                group = 2'd1;
            end
            default: begin
                row = {quotient, 3'd0};
                group = 2'd0;
            end
        endcase
    end

endmodule
