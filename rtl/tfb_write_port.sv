// Top side of one link's page write port: page state, grants, overflow and rollback.
module tfb_write_port (
    input  logic        clk,
    input  logic        rst_n,

    // PARTITION
    input  logic        wr_req,
    input  logic        wr_last,
    input  logic [5:0]  wr_words,
    input  logic        wr_frame_end,
    input  logic [15:0] wr_orbit,
    input  logic [6:0]  wr_flags,
    output logic        wr_gnt,

    // ALLOCATOR
    output logic        page_needed,
    input  logic        page_load,
    input  logic [7:0]  load_page,
    input  logic [8:0]  load_row,
    input  logic [1:0]  load_group,
    input  logic        none_free,

    // ARBITERS
    output logic [2:0]  group_request,    // one-hot by group
    output logic [8:0]  slot_row,
    input  logic        group_grant,      // this cycle, from any arbiter

    // DESCRIPTOR QUEUE
    input  logic        page_queue_full,
    input  logic        frame_queue_full,
    output logic        page_push,
    output logic [7:0]  push_page,
    output logic        frame_push,
    output logic [15:0] push_orbit,
    output logic [6:0]  push_flags,
    output logic [5:0]  push_pages,
    output logic [10:0] push_frame_words,
    output logic        rollback_request,
    input  logic        rollback_grant,   // the queue drops its tail entry this cycle

    // EVENTS
    output logic        overflow_event,   // frame end queued with overflow, or lost
    output logic        lost_event        // frame end lost
);

    localparam int OVERFLOW_FLAG = 5;

    logic        page_valid;
    logic [7:0]  page;
    logic [8:0]  base_row;
    logic [1:0]  base_group;
    logic [1:0]  slot_group;

    logic        dropping;
    logic [5:0]  frame_pages;
    logic [10:0] frame_words;
    logic [5:0]  rollback_count;
    logic        rolling_back;

    logic        class_write;
    logic        class_drop_start;

    logic        active;
    logic        pageless;
    logic        needs_page;
    logic        write_request;
    logic        drop_start;
    logic        direct_grant;

    logic        write_done;
    logic        page_end;
    logic        frame_end;
    logic        overflow_start;
    logic        overflowed;
    logic        frame_lost;
    logic        rollback_start;

    // REQUEST CLASS
    // A request is ignored in the cycle of its grant, and while the open
    // frame's pages are rolled back.
    assign active = wr_req && !wr_gnt && !rolling_back;
    assign pageless = wr_last && wr_frame_end && wr_words == '0;
    assign needs_page = active && !dropping && !pageless;
    assign write_request = needs_page && page_valid;
    assign drop_start = needs_page && !page_valid && none_free;
    assign direct_grant = (active && (dropping || pageless)) || drop_start;

    always_comb begin
        group_request = '0;
        group_request[slot_group] = write_request;
    end


    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_gnt <= 1'b0;
            class_write <= 1'b0;
            class_drop_start <= 1'b0;
        end else begin
            wr_gnt <= group_grant || direct_grant;
            class_write <= group_grant;
            class_drop_start <= drop_start;
        end
    end

    // TRANSFER
    // The partition still holds the transfer in the cycle of wr_gnt.
    assign write_done = wr_gnt && class_write;
    assign page_end = write_done && wr_last;
    assign frame_end = wr_gnt && wr_last && wr_frame_end;
    assign overflow_start = (wr_gnt && class_drop_start) || (page_end && page_queue_full);
    assign overflowed = dropping || overflow_start;
    assign frame_lost = frame_end && frame_queue_full;
    assign rollback_start = overflow_start || frame_lost;

    assign page_push = page_end && !page_queue_full && !frame_lost;
    assign push_page = page;

    assign frame_push = frame_end && !frame_queue_full;
    assign push_orbit = wr_orbit;

    always_comb begin
        push_flags = wr_flags;
        push_flags[OVERFLOW_FLAG] = wr_flags[OVERFLOW_FLAG] || overflowed;
        if (overflowed) begin
            push_pages = '0;
            push_frame_words = '0;
        end else begin
            push_pages = frame_pages + 6'(page_push);
            push_frame_words = frame_words + (page_push ? 11'(wr_words) : 11'd0);
        end
    end

    // OPEN FRAME
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dropping <= 1'b0;
            frame_pages <= '0;
            frame_words <= '0;
            rollback_count <= '0;
            rolling_back <= 1'b0;
        end else begin
            if (frame_end) begin
                dropping <= 1'b0;
            end else if (overflow_start) begin
                dropping <= 1'b1;
            end

            if (frame_end || rollback_start) begin
                frame_pages <= '0;
                frame_words <= '0;
            end else if (page_push) begin
                frame_pages <= frame_pages + 6'd1;
                frame_words <= frame_words + 11'(wr_words);
            end

            if (rollback_start) begin
                rollback_count <= frame_pages;
                rolling_back <= frame_pages != '0;
            end else if (rollback_grant) begin
                rollback_count <= rollback_count - 6'd1;
                rolling_back <= rollback_count != 6'd1;
            end
        end
    end

    assign rollback_request = rolling_back;

    // PAGE STATE
    // A page whose descriptor is refused stays with the link and is written
    // again from its first slot. So does a page left part-written by a frame
    // end without a descriptor for it, after an overflow in the partition.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            page_valid <= 1'b0;
        end else if (page_load) begin
            page_valid <= 1'b1;
        end else if (page_push) begin
            page_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (page_load) begin
            page <= load_page;
            base_row <= load_row;
            base_group <= load_group;
            slot_row <= load_row;
            slot_group <= load_group;
        end else if ((write_done && wr_last) || frame_end) begin
            slot_row <= base_row;
            slot_group <= base_group;
        end else if (write_done) begin
            if (slot_group == 2'd2) begin
                slot_group <= 2'd0;
                slot_row <= slot_row + 9'd1;
            end else begin
                slot_group <= slot_group + 2'd1;
            end
        end
    end

    assign page_needed = !page_valid;

    // EVENTS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            overflow_event <= 1'b0;
            lost_event <= 1'b0;
        end else begin
            overflow_event <= frame_end && (overflowed || wr_flags[OVERFLOW_FLAG] || frame_queue_full);
            lost_event <= frame_lost;
        end
    end

endmodule
