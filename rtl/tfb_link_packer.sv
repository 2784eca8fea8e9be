// Packs stored words into beats and pages, and closes each frame.
module tfb_link_packer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         store_valid,
    input  logic [63:0]  store_word,
    input  logic         close_valid,
    input  logic [6:0]   close_flags,
    input  logic [15:0]  close_orbit,
    input  logic         buffer_full,
    output logic         push,
    output logic [255:0] push_data,
    output logic         push_last,
    output logic [5:0]   push_words,
    output logic         push_frame_end,
    output logic [15:0]  push_orbit,
    output logic [6:0]   push_flags
);

    localparam int OVERFLOW = 5;           // flag bit
    localparam int WAIT_DEPTH = 4;

    logic [3:0][63:0] slot;
    logic [2:0]       fill;                // words in the slots, 0 to 4
    logic [2:0]       beats;               // beats of the page already pushed
    logic             dropping;            // the open frame lost words

    // Frame ends wait here while the beat buffer is full. The first one owns
    // the slots; the frames behind it lost their words and close page-less.
    logic [2:0]                   wait_count;
    logic [1:0]                   wait_head;
    logic [1:0]                   wait_tail;
    logic [WAIT_DEPTH-1:0][22:0]  wait_entry;   // orbit and flags

    logic        waiting;
    logic        closing;
    logic [22:0] close_entry;
    logic        enqueue;
    logic        dequeue;
    logic        take;
    logic        flush_beat;
    logic        page_beat;

    // A complete beat stays in the slots until the next word shows that the frame
    // goes on, so the frame's last beat can still carry the frame end. The eighth
    // beat of a page leaves at once, and a frame that ends there closes with a
    // page-less descriptor.
    assign waiting    = wait_count != 3'd0;
    assign closing    = waiting || close_valid;
    assign take       = store_valid && !closing && !dropping;
    assign flush_beat = take && (fill == 3'd4);
    assign page_beat  = take && (fill == 3'd3) && (beats == 3'd7);
    assign push       = (closing || flush_beat || page_beat) && !buffer_full;

    // BEAT OUT
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            push_data[64*k +: 64] = slot[k] & {64{!closing || (fill > 3'(k))}};
        end
        push_data[255:192] = (page_beat ? store_word : slot[3]) & {64{!closing || (fill == 3'd4)}};
    end

    assign push_last      = closing || page_beat;
    assign push_words     = {beats, 2'b00} + (closing ? {3'b000, fill} : 6'd4);
    assign push_frame_end = closing;
    assign close_entry    = {close_orbit, close_flags | (7'(dropping) << OVERFLOW)};
    assign {push_orbit, push_flags} = waiting ? wait_entry[wait_head] : close_entry;

    // WAITING FRAME ENDS
    // A fifth frame end that arrives while four wait is lost.
    assign dequeue = waiting && !buffer_full;
    assign enqueue = close_valid && (waiting || buffer_full) &&
                     (wait_count != 3'(WAIT_DEPTH) || dequeue);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wait_count <= '0;
            wait_head  <= '0;
            wait_tail  <= '0;
        end else begin
            if (enqueue) begin
                wait_tail <= wait_tail + 2'd1;
            end
            if (dequeue) begin
                wait_head <= wait_head + 2'd1;
            end
            if (enqueue && !dequeue) begin
                wait_count <= wait_count + 3'd1;
            end else if (dequeue && !enqueue) begin
                wait_count <= wait_count - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (enqueue) begin
            wait_entry[wait_tail] <= close_entry;
        end
    end

    // SLOTS
    for (genvar k = 0; k < 4; k++) begin : g_slot
        logic        slot_enable;
        logic        slot_clk;
        logic [63:0] word;

        if (k == 0) begin : g_first
            assign slot_enable = take && ((fill == 3'd0) || (fill == 3'd4));
        end else begin : g_other
            assign slot_enable = take && (fill == 3'(k));
        end

        tfb_clock_gate u_gate (
            .clk         (clk),
            .enable      (slot_enable),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            word <= store_word;
        end

        assign slot[k] = word;
    end

    // PAGE POSITION
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill  <= '0;
            beats <= '0;
        end else if (closing) begin
            if (!buffer_full) begin
                fill  <= '0;
                beats <= '0;
            end
        end else if (take) begin
            if ((flush_beat || page_beat) && buffer_full) begin
                fill <= '0;
            end else if (flush_beat) begin
                fill  <= 3'd1;
                beats <= beats + 3'd1;
            end else if (page_beat) begin
                fill  <= '0;
                beats <= '0;
            end else begin
                fill <= fill + 3'd1;
            end
        end
    end

    // WORDS LOST
    // A new frame starts clean at its heartbeat. It loses its words while frame
    // ends wait before it, and the rest of them once a beat finds no room.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dropping <= 1'b0;
        end else if (close_valid) begin
            dropping <= 1'b0;
        end else if (store_valid && closing) begin
            dropping <= 1'b1;
        end else if (take && (flush_beat || page_beat) && buffer_full) begin
            dropping <= 1'b1;
        end
    end

endmodule
