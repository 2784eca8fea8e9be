// FIFO pointer over twice the depth, with a registered Gray copy for the crossing.
module tfb_link_gray_pointer #(
    parameter  int DEPTH       = 16,
    localparam int WIDTH       = $clog2(2 * DEPTH),
    localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
    input  logic                   clk,
    input  logic                   clear,
    input  logic                   advance,
    output logic [WIDTH-1:0]       count,
    output logic [WIDTH-1:0]       gray,
    output logic [INDEX_WIDTH-1:0] index
);

    // The count runs over 2 * DEPTH values centred in the 2**WIDTH codes, from
    // FIRST = 2**(WIDTH-1) - DEPTH to LAST = 2**(WIDTH-1) + DEPTH - 1. A binary
    // increment changes one bit of the reflected Gray code. The wrap from LAST to
    // FIRST joins the codes of j and 2**WIDTH - 1 - j, which mirror each other
    // and differ only in the top bit. Every step therefore changes one bit, also
    // when 2 * DEPTH is not a power of two.
    localparam int                     FIRST      = 2 ** (WIDTH - 1) - DEPTH;
    localparam int                     LAST       = 2 ** (WIDTH - 1) + DEPTH - 1;
    localparam logic [WIDTH-1:0]       FIRST_GRAY = WIDTH'(FIRST ^ (FIRST >> 1));
    localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);

    logic [WIDTH-1:0] count_next;
    logic [WIDTH-1:0] gray_next;
    logic [WIDTH-1:0] gray_step;

    assign count_next = (count == WIDTH'(LAST)) ? WIDTH'(FIRST) : count + 1'b1;
    assign gray_next  = count_next ^ (count_next >> 1);

    always_ff @(posedge clk) begin
        if (clear) begin
            count <= WIDTH'(FIRST);
            gray  <= FIRST_GRAY;
            index <= '0;
        end else if (advance) begin
            count <= count_next;
            gray  <= gray_next;
            index <= (index == LAST_INDEX) ? '0 : index + 1'b1;
        end
    end

    // ONE BIT PER STEP
    // Taken from the count alone, so that it holds from any power-up value.
    assign gray_step = (count ^ (count >> 1)) ^ gray_next;

    always_ff @(posedge clk) begin
        if (!clear && advance) begin
            assert ((gray_step != '0) && ((gray_step & (gray_step - 1'b1)) == '0));
        end
    end

endmodule
