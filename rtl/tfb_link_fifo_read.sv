// FIFO read side in core_clk, with the link-loss marker.
module tfb_link_fifo_read #(
    parameter  int DEPTH       = 16,
    localparam int WIDTH       = $clog2(2 * DEPTH),
    localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [DEPTH-1:0][65:0] entries,          // rx_clk flops, qualified by the write pointer
    input  logic [WIDTH-1:0]       write_pointer,    // Gray, from rx_clk
    input  logic                   rx_request,
    input  logic                   rx_cleared,
    input  logic                   rx_lock,
    output logic [WIDTH-1:0]       read_pointer,     // Gray, to rx_clk
    output logic                   core_request,
    output logic                   core_cleared,
    output logic                   word_valid,
    output logic [1:0]             word_header,
    output logic [63:0]            word_data,
    output logic                   link_loss,        // after the last word before a loss
    output logic                   stat_lock
);

    localparam int               FIRST      = 2 ** (WIDTH - 1) - DEPTH;
    localparam logic [WIDTH-1:0] FIRST_GRAY = WIDTH'(FIRST ^ (FIRST >> 1));

    logic [2:0]             stretch;
    logic                   reset;
    logic                   held;
    logic                   clear_pointer;
    logic                   rx_request_sync;
    logic [WIDTH-1:0]       write_sync;
    logic                   drained;
    logic                   read;
    logic [INDEX_WIDTH-1:0] read_index;
    logic                   read_clk;
    logic                   link_up;
    logic                   link_up_now;
    logic                   loss_pending;

    // RESET STRETCH
    // Our request must last four rx_clk cycles even after a one-cycle core reset.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stretch <= 3'd4;
        end else if (stretch != 3'd0) begin
            stretch <= stretch - 3'd1;
        end
    end

    assign reset = !rst_n || (stretch != 3'd0);

    // RESET HANDSHAKE
    // On an rx request the FIFO is drained, and the loss marker sent, before this half stops.
    tfb_link_reset_half #(
        .CLEARED_CYCLES (5)
    ) u_reset_half (
        .clk                (clk),
        .reset              (reset),
        .ready              (drained && !loss_pending),
        .other_request      (rx_request),
        .other_cleared      (rx_cleared),
        .request            (core_request),
        .cleared            (core_cleared),
        .held               (held),
        .clear_pointer      (clear_pointer),
        .other_request_sync (rx_request_sync)
    );

    // POINTERS
    tfb_sync #(
        .WIDTH       (WIDTH),
        .RESET_VALUE (FIRST_GRAY)
    ) u_write_sync (
        .clk   (clk),
        .rst_n (!held),
        .d     (write_pointer),
        .q     (write_sync)
    );

    assign drained = (write_sync == read_pointer);
    assign read    = !drained && !held;

    // The binary count serves only the write side's overrun guard.
    /* verilator lint_off PINCONNECTEMPTY */
    tfb_link_gray_pointer #(
        .DEPTH (DEPTH)
    ) u_pointer (
        .clk     (clk),
        .clear   (clear_pointer),
        .advance (read),
        .count   (),
        .gray    (read_pointer),
        .index   (read_index)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // READ REGISTER
    tfb_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        {word_header, word_data} <= entries[read_index];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= read;
        end
    end

    // LINK LOSS
    tfb_sync u_lock_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_lock),
        .q     (stat_lock)
    );

    assign link_up_now = stat_lock && !rx_request_sync;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_up      <= 1'b0;
            loss_pending <= 1'b0;
            link_loss    <= 1'b0;
        end else begin
            link_up   <= link_up_now;
            link_loss <= loss_pending && drained;
            if (link_up && !link_up_now) begin
                loss_pending <= 1'b1;
            end else if (drained) begin
                loss_pending <= 1'b0;
            end
        end
    end

endmodule
