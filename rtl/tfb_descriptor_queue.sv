// Descriptor queues of one link: page entries and frame-end entries.
module tfb_descriptor_queue #(
    parameter int PAGE_ENTRIES = 32,
    parameter int FRAME_ENTRIES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // PAGE ENTRIES
    input  logic        page_push,
    input  logic [7:0]  push_page,
    input  logic        page_pop,         // head, by the merger
    input  logic        page_drop,        // tail, by the rollback
    output logic        page_full,
    output logic [7:0]  head_page,
    output logic [7:0]  tail_page,

    // FRAME-END ENTRIES
    input  logic        frame_push,
    input  logic [15:0] push_orbit,
    input  logic [6:0]  push_flags,
    input  logic [5:0]  push_pages,
    input  logic [10:0] push_frame_words,
    input  logic [15:0] push_stamp,
    input  logic        frame_pop,
    output logic        frame_full,
    output logic        frame_valid,
    output logic [15:0] frame_orbit,
    output logic [6:0]  frame_flags,
    output logic [5:0]  frame_pages,
    output logic [10:0] frame_words,
    output logic [15:0] frame_stamp,
    output logic [1:0]  frame_epoch,      // time wraps since the close, saturating at 2

    input  logic        time_wrap
);

    localparam int PAGE_BITS = $clog2(PAGE_ENTRIES);
    localparam int FRAME_BITS = $clog2(FRAME_ENTRIES);

    // PAGE ENTRIES
    logic [PAGE_ENTRIES-1:0][7:0]  page_entry;
    logic [PAGE_BITS:0]            page_head;        // with a wrap bit
    logic [PAGE_BITS:0]            page_tail;
    logic [PAGE_BITS-1:0]          page_last;

    for (genvar entry = 0; entry < PAGE_ENTRIES; entry++) begin : g_page_entry
        logic       entry_clk;
        logic [7:0] stored;

        tfb_clock_gate u_gate (
            .clk         (clk),
            .enable      (page_push && page_tail[PAGE_BITS-1:0] == PAGE_BITS'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= push_page;
        end

        assign page_entry[entry] = stored;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            page_head <= '0;
            page_tail <= '0;
        end else begin
            if (page_pop) begin
                page_head <= page_head + 1'b1;
            end
            if (page_push) begin
                page_tail <= page_tail + 1'b1;
            end else if (page_drop) begin
                page_tail <= page_tail - 1'b1;
            end
        end
    end

    assign page_last = page_tail[PAGE_BITS-1:0] - 1'b1;
    assign page_full = page_head[PAGE_BITS-1:0] == page_tail[PAGE_BITS-1:0] &&
                       page_head[PAGE_BITS] != page_tail[PAGE_BITS];
    assign head_page = page_entry[page_head[PAGE_BITS-1:0]];

    // The tail entry is kept in a register of its own, so that the rollback reads a flop and not the entries' read
    // mux: that mux and the route from the queue to the free list had made the longest path of the top. The register
    // follows the entry that page_last points at: a push writes push_page there, and a drop moves it one entry back.
    logic [PAGE_BITS-1:0] drop_last;
    logic [7:0]           tail_stored;

    assign drop_last = page_tail[PAGE_BITS-1:0] - 2'd2;

    always_ff @(posedge clk) begin
        if (page_push) begin
            tail_stored <= push_page;
        end else if (page_drop) begin
            tail_stored <= page_entry[drop_last];
        end
    end

    assign tail_page = tail_stored;

    // FRAME-END ENTRIES
    logic [FRAME_ENTRIES-1:0][55:0] frame_entry;
    logic [FRAME_ENTRIES-1:0][1:0]  epoch;
    logic [FRAME_BITS:0]            frame_head;       // with a wrap bit
    logic [FRAME_BITS:0]            frame_tail;

    for (genvar entry = 0; entry < FRAME_ENTRIES; entry++) begin : g_frame_entry
        logic        entry_clk;
        logic        entry_push;
        logic [55:0] stored;
        logic [1:0]  wraps;

        assign entry_push = frame_push && frame_tail[FRAME_BITS-1:0] == FRAME_BITS'(entry);

        tfb_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_push),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {push_orbit, push_flags, push_pages, push_frame_words, push_stamp};
        end

        always_ff @(posedge clk) begin
            if (entry_push) begin
                wraps <= '0;
            end else if (time_wrap && wraps != 2'd2) begin
                wraps <= wraps + 2'd1;
            end
        end

        assign frame_entry[entry] = stored;
        assign epoch[entry] = wraps;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_head <= '0;
            frame_tail <= '0;
        end else begin
            if (frame_pop) begin
                frame_head <= frame_head + 1'b1;
            end
            if (frame_push) begin
                frame_tail <= frame_tail + 1'b1;
            end
        end
    end

    assign frame_full = frame_head[FRAME_BITS-1:0] == frame_tail[FRAME_BITS-1:0] &&
                        frame_head[FRAME_BITS] != frame_tail[FRAME_BITS];
    assign frame_valid = frame_head != frame_tail;
    assign {frame_orbit, frame_flags, frame_pages, frame_words, frame_stamp} =
        frame_entry[frame_head[FRAME_BITS-1:0]];
    assign frame_epoch = epoch[frame_head[FRAME_BITS-1:0]];

    // ASSERTIONS
    // Checked only once this module has been reset in the simulation: reset_seen is set while rst_n is low, and no
    // random start can set it, since its initial value is given here (gate-level simulation starts the registers at
    // random values or all ones, and the synchronized reset reaches this module some cycles later).
`ifndef SYNTHESIS
    bit reset_seen = 1'b0;
    logic page_empty;
    assign page_empty = page_head == page_tail;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (!(page_push && page_drop))
                else $error("descriptor queue: page push with drop");
            assert (!(page_push && page_full))
                else $error("descriptor queue: page push when full");
            assert (!(page_pop && page_empty))
                else $error("descriptor queue: page pop when empty");
            assert (!(frame_push && frame_full))
                else $error("descriptor queue: frame push when full");
            assert (!(frame_pop && !frame_valid))
                else $error("descriptor queue: frame pop when no frame is valid");
        end
    end
`endif

endmodule
