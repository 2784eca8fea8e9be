// FIFO write side in rx_clk.
module tfb_link_fifo_write #(
    parameter  int DEPTH       = 16,
    localparam int WIDTH       = $clog2(2 * DEPTH),
    localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             block_write,
    input  logic [WIDTH-1:0] read_pointer,     // Gray, from core_clk
    input  logic             core_request,
    input  logic             core_cleared,
    output logic [DEPTH-1:0] write_select,
    output logic [WIDTH-1:0] write_pointer,    // Gray, to core_clk
    output logic             rx_request,
    output logic             rx_cleared
);

    localparam int               FIRST      = 2 ** (WIDTH - 1) - DEPTH;
    localparam logic [WIDTH-1:0] FIRST_GRAY = WIDTH'(FIRST ^ (FIRST >> 1));

    logic                   held;
    logic                   clear_pointer;
    logic                   write;
    logic [WIDTH-1:0]       write_count;
    logic [INDEX_WIDTH-1:0] write_index;
    logic [WIDTH-1:0]       read_sync;
    logic [WIDTH-1:0]       read_count;
    logic [WIDTH-1:0]       distance;
    logic                   wrapped;           // read count above write count
    logic                   nearly_full;

    // RESET HANDSHAKE
    // The write side needs no drain, so the synchronized core request has no load here.
    /* verilator lint_off PINCONNECTEMPTY */
    tfb_link_reset_half #(
        .CLEARED_CYCLES (4)
    ) u_reset_half (
        .clk                (clk),
        .reset              (!rst_n),
        .ready              (1'b1),
        .other_request      (core_request),
        .other_cleared      (core_cleared),
        .request            (rx_request),
        .cleared            (rx_cleared),
        .held               (held),
        .clear_pointer      (clear_pointer),
        .other_request_sync ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // WRITE POINTER
    assign write = block_write && rst_n && !held && !nearly_full;

    tfb_link_gray_pointer #(
        .DEPTH (DEPTH)
    ) u_pointer (
        .clk     (clk),
        .clear   (clear_pointer),
        .advance (write),
        .count   (write_count),
        .gray    (write_pointer),
        .index   (write_index)
    );

    for (genvar i = 0; i < DEPTH; i++) begin : g_select
        assign write_select[i] = write && (write_index == INDEX_WIDTH'(i));
    end

    // OVERRUN GUARD
    // The core side reads faster than the link writes, so this never stops a write
    // in operation. It keeps a stopped or resetting core side from being overrun.
    // The flag is a cycle late, so it is raised at DEPTH - 1 words.
    tfb_sync #(
        .WIDTH       (WIDTH),
        .RESET_VALUE (FIRST_GRAY)
    ) u_read_sync (
        .clk   (clk),
        .rst_n (!held),
        .d     (read_pointer),
        .q     (read_sync)
    );

    always_comb begin
        read_count[WIDTH-1] = read_sync[WIDTH-1];
        for (int i = WIDTH - 2; i >= 0; i--) begin
            read_count[i] = read_count[i+1] ^ read_sync[i];
        end
    end

    // Counts span 2 * DEPTH values, so a wrapped difference carries 2**WIDTH - 2 * DEPTH extra.
    assign {wrapped, distance} = {1'b0, write_count} - {1'b0, read_count};

    always_ff @(posedge clk) begin
        if (held) begin
            nearly_full <= 1'b0;
        end else begin
            nearly_full <= wrapped ? (distance == WIDTH'(2 ** WIDTH - DEPTH - 1)) || (distance == WIDTH'(2 ** WIDTH - DEPTH))
                                   : (distance == WIDTH'(DEPTH - 1)) || (distance == WIDTH'(DEPTH));
        end
    end

endmodule
