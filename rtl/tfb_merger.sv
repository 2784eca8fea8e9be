// Timeframe selection, header contents and the walk over the chosen frames' pages.
module tfb_merger (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       cfg_link_enable,
    input  logic [15:0]      cfg_timeout,

    // FRAME QUEUE HEADS
    input  logic [3:0]       frame_valid,
    input  logic [3:0][15:0] frame_orbit,
    input  logic [3:0][6:0]  frame_flags,
    input  logic [3:0][5:0]  frame_pages,
    input  logic [3:0][10:0] frame_words,
    input  logic [3:0][15:0] frame_stamp,
    input  logic [3:0][1:0]  frame_epoch,
    output logic [3:0]       frame_pop,

    // PAGE QUEUE HEADS
    input  logic [3:0][7:0]  head_page,
    output logic [3:0]       page_pop,

    // TIME
    output logic [15:0]      time_now,       // units of 8 cycles
    output logic             time_wrap,

    // WALK
    output logic             walk_valid,
    output logic             walk_header,
    output logic             walk_free,      // return the page, do not read it
    output logic             walk_last,      // last beat source of the timeframe
    output logic [7:0]       walk_page,
    output logic [5:0]       walk_words,
    input  logic [2:0]       issue_count,    // entries waiting in the read issue queue

    // HEADER
    output logic             header_load,
    output logic [191:0]     header_data,
    input  logic             header_done,    // the header beat has left the header register

    // STATUS AND EVENTS
    output logic [3:0]       links_taken,
    output logic [15:0]      last_orbit,
    output logic             timeframe_event,
    output logic [3:0]       late_event,
    output logic [3:0]       missing_event,
    output logic [3:0]       discard_event
);

    localparam int ORBIT_FLAG = 6;
    localparam int OVERFLOW_FLAG = 5;
    localparam int GAP_FLAG = 2;
    localparam int LOCK_LOSS_FLAG = 3;
    localparam int ISSUE_DEPTH = 4;
    localparam logic [15:0] LATE_WINDOW = 16'd64;
    localparam logic [16:0] HEARTBEAT_UNITS = 17'd58;   // 4.03 us, the longest heartbeat interval

    // One selection round takes five cycles, and its decision is registered
    // before anything is popped.
    typedef enum logic [2:0] {
        CAPTURE,
        COMPUTE,
        DECIDE,
        ACT,
        WALK
    } state_t;

    state_t state;

    // TIMER
    logic [2:0] prescale;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prescale <= '0;
            time_now <= '0;
        end else begin
            prescale <= prescale + 3'd1;
            if (prescale == 3'd7) begin
                time_now <= time_now + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            time_wrap <= 1'b0;
        end else begin
            time_wrap <= prescale == 3'd6 && time_now == 16'hFFFF;
        end
    end

    // CAPTURE
    logic [3:0]       head_valid;
    logic [3:0][15:0] head_orbit;
    logic [3:0][6:0]  head_flags;
    logic [3:0][5:0]  head_pages;
    logic [3:0][10:0] head_words;
    logic [3:0][15:0] head_stamp;
    logic [3:0][1:0]  head_epoch;
    logic [3:0]       enable;
    logic [15:0]      timeout;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= '0;
            enable <= '0;
        end else if (state == CAPTURE) begin
            head_valid <= frame_valid;
            enable <= cfg_link_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (state == CAPTURE) begin
            head_orbit <= frame_orbit;
            head_flags <= frame_flags;
            head_pages <= frame_pages;
            head_words <= frame_words;
            head_stamp <= frame_stamp;
            head_epoch <= frame_epoch;
            timeout <= cfg_timeout;
        end
    end

    assign links_taken = enable;

    // COMPUTE
    logic            built;
    logic [3:0]      discard;
    logic [3:0]      long_age;
    logic [3:0][15:0] age;
    logic [3:0][3:0] equal;
    logic [3:0][3:0] behind_sign;            // sign of orbit j - orbit i
    logic [3:0]      regular;                // closed by its own next heartbeat
    logic [16:0]     timeout_early;          // wait after an early close

    logic [3:0]       discard_next;
    logic [3:0][15:0] behind_last;
    logic [3:0][3:0][15:0] ahead;

    always_comb begin
        for (int link = 0; link < 4; link++) begin
            behind_last[link] = last_orbit - head_orbit[link];
            discard_next[link] = head_valid[link] &&
                                 (!enable[link] || head_flags[link][ORBIT_FLAG] ||
                                  (built && behind_last[link] <= LATE_WINDOW));
        end
    end

    always_comb begin
        for (int link = 0; link < 4; link++) begin
            for (int other = 0; other < 4; other++) begin
                ahead[link][other] = head_orbit[other] - head_orbit[link];
            end
        end
    end

    // The close time stamps wrap every 65,536 units, so an entry also counts
    // the wraps since its close.
    always_ff @(posedge clk) begin
        if (state == COMPUTE) begin
            discard <= discard_next;
            timeout_early <= {1'b0, timeout} + HEARTBEAT_UNITS;
            for (int link = 0; link < 4; link++) begin
                regular[link] <= !head_flags[link][GAP_FLAG] && !head_flags[link][LOCK_LOSS_FLAG];
                age[link] <= time_now - head_stamp[link];
                long_age[link] <= head_epoch[link] == 2'd2 ||
                                  (head_epoch[link] == 2'd1 && time_now >= head_stamp[link]);
                for (int other = 0; other < 4; other++) begin
                    equal[link][other] <= head_orbit[link] == head_orbit[other];
                    behind_sign[link][other] <= ahead[link][other][15];
                end
            end
        end
    end

    // DECIDE
    logic [3:0]  expired;
    logic [3:0]  expired_early;
    logic [3:0]  candidate;
    logic [3:0]  oldest;
    logic [1:0]  pick;
    logic        has_pick;
    logic [3:0]  match;
    logic        ready;
    logic        header_busy;

    always_comb begin
        for (int link = 0; link < 4; link++) begin
            expired[link] = long_age[link] || age[link] >= timeout;
            expired_early[link] = long_age[link] || {1'b0, age[link]} >= timeout_early;
        end
    end

    assign candidate = head_valid & enable;

    // Link i is older than link j when their orbits differ and j - i is positive.
    always_comb begin
        for (int link = 0; link < 4; link++) begin
            oldest[link] = candidate[link];
            for (int other = 0; other < 4; other++) begin
                if (candidate[other] && !equal[other][link] && !behind_sign[other][link]) begin
                    oldest[link] = 1'b0;
                end
            end
        end
    end

    // Orbits spread over more than half the orbit space have no oldest, and
    // the lowest link with a frame is taken then.
    always_comb begin
        pick = '0;
        has_pick = 1'b0;
        for (int link = 3; link >= 0; link--) begin
            if (candidate[link]) begin
                pick = 2'(link);
                has_pick = 1'b1;
            end
        end
        for (int link = 3; link >= 0; link--) begin
            if (oldest[link]) begin
                pick = 2'(link);
            end
        end
    end

    always_comb begin
        for (int link = 0; link < 4; link++) begin
            match[link] = candidate[link] && equal[link][pick];
        end
    end

    // A frame cut short by an extra heartbeat, a lock loss or an rx reset
    // can close up to one heartbeat interval before the other links' frames
    // of its orbit, so its wait is one heartbeat interval longer. A newer
    // frame shows that its link has finished the picked orbit.
    logic [3:0] timed;
    logic [3:0] timed_early;

    assign timed = candidate & (~match | regular);
    assign timed_early = match & ~regular;

    assign ready = has_pick && ((enable & ~head_valid) == '0 ||
                                (timed & expired) != '0 ||
                                (timed_early & expired_early) != '0);

    // DECISION REGISTERS
    logic        do_discard;
    logic        do_commit;
    logic [3:0]  chosen;
    logic [3:0]  present;
    logic [3:0]  overflowed;
    logic [3:0]  missing;
    logic [3:0]  late;
    logic [15:0] orbit;
    logic [3:0]  with_pages;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            do_discard <= 1'b0;
            do_commit <= 1'b0;
        end else begin
            do_discard <= state == DECIDE && discard != '0;
            do_commit <= state == DECIDE && discard == '0 && ready && !header_busy;
        end
    end

    always_ff @(posedge clk) begin
        if (state == DECIDE) begin
            orbit <= head_orbit[pick];
            late <= enable & ~head_valid;
            missing <= candidate & ~match;
            for (int link = 0; link < 4; link++) begin
                present[link] <= match[link] && !head_flags[link][OVERFLOW_FLAG];
                overflowed[link] <= match[link] && head_flags[link][OVERFLOW_FLAG];
                with_pages[link] <= head_pages[link] != '0;
            end
            if (discard != '0) begin
                chosen <= discard;
            end else begin
                chosen <= match;
            end
        end
    end

    // ACT
    logic [15:0] sequence_number;

    assign frame_pop = (do_discard || do_commit) ? chosen : 4'd0;
    assign header_load = do_commit;

    always_comb begin
        header_data = '0;
        header_data[15:0] = orbit;
        header_data[19:16] = present;
        header_data[23:20] = late;
        header_data[27:24] = missing;
        header_data[31:28] = overflowed;
        header_data[47:32] = sequence_number;
        header_data[63:56] = 8'hA5;
        for (int link = 0; link < 4; link++) begin
            if (present[link]) begin
                header_data[64 + 32*link +: 16] = 16'(head_words[link]);
            end
            if (chosen[link]) begin
                header_data[64 + 32*link + 16 +: 7] = head_flags[link];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_busy <= 1'b0;
            sequence_number <= '0;
            last_orbit <= '0;
            built <= 1'b0;
        end else begin
            if (do_commit) begin
                header_busy <= 1'b1;
            end else if (header_done) begin
                header_busy <= 1'b0;
            end
            if (do_commit) begin
                sequence_number <= sequence_number + 16'd1;
                last_orbit <= orbit;
                built <= 1'b1;
            end
        end
    end

    // EVENTS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            timeframe_event <= 1'b0;
            late_event <= '0;
            missing_event <= '0;
            discard_event <= '0;
        end else begin
            timeframe_event <= do_commit;
            late_event <= do_commit ? late : 4'd0;
            missing_event <= do_commit ? missing : 4'd0;
            discard_event <= do_discard ? chosen : 4'd0;
        end
    end

    // WALK
    // The walk sends the header first, then every chosen frame's pages in link
    // order. Pages of discarded and overflowed frames are returned unread.
    logic            header_pending;
    logic            header_last;
    logic [3:0]      walk_mask;
    logic [3:0]      walk_link;              // one-hot, lowest link left in the mask
    logic [3:0]      walk_read;
    logic [3:0][5:0] walk_remaining;
    logic [3:0]      last_link;              // one-hot
    logic            walk_space;
    logic            walk_step;
    logic            link_done;
    logic [3:0]      mask_next;
    logic [7:0]      current_page;
    logic [5:0]      current_remaining;
    logic [4:0]      current_words;             // low bits of the frame's word count
    logic            current_read;
    logic [5:0]      last_page_words;

    assign walk_space = 4'(issue_count) + 4'(walk_valid) < 4'(ISSUE_DEPTH);
    assign walk_step = state == WALK && walk_space && !header_pending && walk_mask != '0;

    always_comb begin
        current_page = '0;
        current_remaining = '0;
        current_words = '0;
        current_read = 1'b0;
        for (int link = 0; link < 4; link++) begin
            if (walk_link[link]) begin
                current_page = head_page[link];
                current_remaining = walk_remaining[link];
                current_words = head_words[link][4:0];
                current_read = walk_read[link];
            end
        end
    end

    assign page_pop = walk_step ? walk_link : 4'd0;
    assign link_done = walk_step && current_remaining == 6'd1;

    always_comb begin
        if (do_discard || do_commit) begin
            mask_next = chosen & with_pages;
        end else if (link_done) begin
            mask_next = walk_mask & ~walk_link;
        end else begin
            mask_next = walk_mask;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            header_pending <= 1'b0;
            walk_mask <= '0;
            walk_link <= '0;
        end else begin
            if (do_commit) begin
                header_pending <= 1'b1;
            end else if (state == WALK && walk_space) begin
                header_pending <= 1'b0;
            end
            walk_mask <= mask_next;
            walk_link <= mask_next & ~(mask_next - 4'd1);
        end
    end

    always_ff @(posedge clk) begin
        if (do_discard || do_commit) begin
            walk_remaining <= head_pages;
            walk_read <= do_commit ? present : 4'd0;
            header_last <= (present & with_pages) == '0;
            last_link <= '0;
            for (int link = 0; link < 4; link++) begin
                if (present[link] && with_pages[link]) begin
                    last_link <= 4'(1 << link);
                end
            end
        end else if (walk_step) begin
            for (int link = 0; link < 4; link++) begin
                if (walk_link[link]) begin
                    walk_remaining[link] <= walk_remaining[link] - 6'd1;
                end
            end
        end
    end

    // Only the last page of a frame can be partial, so its words follow from
    // the frame's word count and every other page holds 32.
    assign last_page_words = current_words == 5'd0 ? 6'd32 : {1'b0, current_words};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_valid <= 1'b0;
        end else begin
            walk_valid <= (state == WALK && walk_space && header_pending) || walk_step;
        end
    end

    always_ff @(posedge clk) begin
        walk_header <= header_pending;
        walk_free <= !header_pending && !current_read;
        walk_page <= current_page;
        walk_words <= current_remaining == 6'd1 ? last_page_words : 6'd32;
        if (header_pending) begin
            walk_last <= header_last;
        end else begin
            walk_last <= current_read && (walk_link & last_link) != '0 && current_remaining == 6'd1;
        end
    end

    // STATE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= CAPTURE;
        end else begin
            case (state)
                CAPTURE: state <= COMPUTE;
                COMPUTE: state <= DECIDE;
                DECIDE: state <= ACT;
                ACT: state <= (do_discard || do_commit) ? WALK : CAPTURE;
                default: state <= (!header_pending && walk_mask == '0) ? CAPTURE : WALK;
            endcase
        end
    end

endmodule
