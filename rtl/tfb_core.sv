// Page buffer, descriptor queues, merger and output stage of the top.
module tfb_core (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // PAGE WRITE PORTS
    input  logic [3:0]            wr_req,
    input  logic [3:0][255:0]     wr_data,
    input  logic [3:0]            wr_last,
    input  logic [3:0][5:0]       wr_words,
    input  logic [3:0]            wr_frame_end,
    input  logic [3:0][15:0]      wr_orbit,
    input  logic [3:0][6:0]       wr_flags,
    output logic [3:0]            wr_gnt,

    // OUTPUT STREAM
    output logic [255:0]          out_data,
    output logic                  out_valid,
    output logic                  out_last,
    input  logic                  out_ready,

    // CONFIGURATION
    input  logic [3:0]            cfg_link_enable,
    input  logic [15:0]           cfg_timeout,      // units of 8 cycles

    // STATUS
    output logic [7:0]            stat_free_pages,
    output logic [3:0]            stat_links_taken,
    output logic [15:0]           stat_last_orbit,

    // EVENTS
    output logic                  evt_timeframe,
    output logic [3:0]            evt_late,
    output logic [3:0]            evt_missing,
    output logic [3:0]            evt_overflow,
    output logic [3:0]            evt_discarded
);

    // FREE LIST AND ALLOCATOR
    localparam int WALK_PORT = 0;
    localparam int ISSUE_PORT = 1;
    localparam int ROLLBACK_PORT = 2;

    logic [2:0]       free_valid;
    logic [2:0][7:0]  free_page;
    logic             take;
    logic             staged_valid;
    logic [7:0]       staged_page;
    logic [8:0]       staged_row;
    logic [1:0]       staged_group;
    logic             none_free;
    logic [3:0]       page_needed;
    logic [3:0]       page_load;

    tfb_free_list u_free_list (
        .clk          (clk),
        .rst_n        (rst_n),
        .free_valid   (free_valid),
        .free_page    (free_page),
        .take         (take),
        .staged_valid (staged_valid),
        .staged_page  (staged_page),
        .staged_row   (staged_row),
        .staged_group (staged_group),
        .none_free    (none_free),
        .free_count   (stat_free_pages)
    );

    tfb_allocator u_allocator (
        .clk          (clk),
        .rst_n        (rst_n),
        .page_needed  (page_needed),
        .staged_valid (staged_valid),
        .page_load    (page_load),
        .take         (take)
    );

    // LINK WRITE PORTS AND DESCRIPTOR QUEUES
    logic [3:0][2:0]  group_request;
    logic [3:0][8:0]  slot_row;
    logic [3:0]       group_grant;
    logic [2:0][3:0]  write_grant;
    logic [3:0]       rollback_request;
    logic [3:0]       rollback_grant;
    logic [3:0][7:0]  tail_page;
    logic [3:0]       overflow_event;
    logic [3:0]       lost_event;

    logic [15:0]      time_now;
    logic             time_wrap;

    logic [3:0]       frame_valid;
    logic [3:0][15:0] frame_orbit;
    logic [3:0][6:0]  frame_flags;
    logic [3:0][5:0]  frame_pages;
    logic [3:0][10:0] frame_words;
    logic [3:0][15:0] frame_stamp;
    logic [3:0][1:0]  frame_epoch;
    logic [3:0]       frame_pop;
    logic [3:0][7:0]  head_page;
    logic [3:0]       page_pop;

    for (genvar link = 0; link < 4; link++) begin : g_link
        logic        page_full;
        logic        frame_full;
        logic        page_push;
        logic [7:0]  push_page;
        logic        frame_push;
        logic [15:0] push_orbit;
        logic [6:0]  push_flags;
        logic [5:0]  push_pages;
        logic [10:0] push_frame_words;

        assign group_grant[link] = write_grant[0][link] || write_grant[1][link] ||
                                   write_grant[2][link];

        tfb_write_port u_write_port (
            .clk              (clk),
            .rst_n            (rst_n),
            .wr_req           (wr_req[link]),
            .wr_last          (wr_last[link]),
            .wr_words         (wr_words[link]),
            .wr_frame_end     (wr_frame_end[link]),
            .wr_orbit         (wr_orbit[link]),
            .wr_flags         (wr_flags[link]),
            .wr_gnt           (wr_gnt[link]),
            .page_needed      (page_needed[link]),
            .page_load        (page_load[link]),
            .load_page        (staged_page),
            .load_row         (staged_row),
            .load_group       (staged_group),
            .none_free        (none_free),
            .group_request    (group_request[link]),
            .slot_row         (slot_row[link]),
            .group_grant      (group_grant[link]),
            .page_queue_full  (page_full),
            .frame_queue_full (frame_full),
            .page_push        (page_push),
            .push_page        (push_page),
            .frame_push       (frame_push),
            .push_orbit       (push_orbit),
            .push_flags       (push_flags),
            .push_pages       (push_pages),
            .push_frame_words (push_frame_words),
            .rollback_request (rollback_request[link]),
            .rollback_grant   (rollback_grant[link]),
            .overflow_event   (overflow_event[link]),
            .lost_event       (lost_event[link])
        );

        tfb_descriptor_queue u_descriptor_queue (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .page_push        (page_push),
            .push_page        (push_page),
            .page_pop         (page_pop[link]),
            .page_drop        (rollback_grant[link]),
            .page_full        (page_full),
            .head_page        (head_page[link]),
            .tail_page        (tail_page[link]),
            .frame_push       (frame_push),
            .push_orbit       (push_orbit),
            .push_flags       (push_flags),
            .push_pages       (push_pages),
            .push_frame_words (push_frame_words),
            .push_stamp       (time_now),
            .frame_pop        (frame_pop[link]),
            .frame_full       (frame_full),
            .frame_valid      (frame_valid[link]),
            .frame_orbit      (frame_orbit[link]),
            .frame_flags      (frame_flags[link]),
            .frame_pages      (frame_pages[link]),
            .frame_words      (frame_words[link]),
            .frame_stamp      (frame_stamp[link]),
            .frame_epoch      (frame_epoch[link]),
            .time_wrap        (time_wrap)
        );
    end

    // ROLLBACK
    // One link at a time returns its open frame's pages, lowest link first.
    logic       rollback_free;
    logic [7:0] rollback_page;

    always_comb begin
        rollback_grant = '0;
        rollback_free = 1'b0;
        rollback_page = '0;
        for (int link = 3; link >= 0; link--) begin
            if (rollback_request[link]) begin
                rollback_grant = '0;
                rollback_grant[link] = 1'b1;
                rollback_free = 1'b1;
                rollback_page = tail_page[link];
            end
        end
    end

    // MERGER AND READ ISSUE
    logic         walk_valid;
    logic         walk_header;
    logic         walk_free;
    logic         walk_last;
    logic [7:0]   walk_page;
    logic [5:0]   walk_words;
    logic [2:0]   issue_count;
    logic         header_load;
    logic [191:0] header_data;
    logic         header_done;
    logic [3:0]   discard_event;
    logic         credit_return;
    logic         read_valid;
    logic         read_header;
    logic [1:0]   read_group;
    logic [8:0]   read_row;
    logic         read_last;

    tfb_merger u_merger (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_link_enable (cfg_link_enable),
        .cfg_timeout     (cfg_timeout),
        .frame_valid     (frame_valid),
        .frame_orbit     (frame_orbit),
        .frame_flags     (frame_flags),
        .frame_pages     (frame_pages),
        .frame_words     (frame_words),
        .frame_stamp     (frame_stamp),
        .frame_epoch     (frame_epoch),
        .frame_pop       (frame_pop),
        .head_page       (head_page),
        .page_pop        (page_pop),
        .time_now        (time_now),
        .time_wrap       (time_wrap),
        .walk_valid      (walk_valid),
        .walk_header     (walk_header),
        .walk_free       (walk_free),
        .walk_last       (walk_last),
        .walk_page       (walk_page),
        .walk_words      (walk_words),
        .issue_count     (issue_count),
        .header_load     (header_load),
        .header_data     (header_data),
        .header_done     (header_done),
        .links_taken     (stat_links_taken),
        .last_orbit      (stat_last_orbit),
        .timeframe_event (evt_timeframe),
        .late_event      (evt_late),
        .missing_event   (evt_missing),
        .discard_event   (discard_event)
    );

    logic       issue_free;
    logic [7:0] issue_page;

    assign free_valid[WALK_PORT] = walk_valid && walk_free;
    assign free_page[WALK_PORT] = walk_page;
    assign free_valid[ISSUE_PORT] = issue_free;
    assign free_page[ISSUE_PORT] = issue_page;
    assign free_valid[ROLLBACK_PORT] = rollback_free;
    assign free_page[ROLLBACK_PORT] = rollback_page;

    tfb_read_issue u_read_issue (
        .clk           (clk),
        .rst_n         (rst_n),
        .walk_valid    (walk_valid),
        .walk_header   (walk_header),
        .walk_free     (walk_free),
        .walk_last     (walk_last),
        .walk_page     (walk_page),
        .walk_words    (walk_words),
        .queue_count   (issue_count),
        .credit_return (credit_return),
        .read_valid    (read_valid),
        .read_header   (read_header),
        .read_group    (read_group),
        .read_row      (read_row),
        .read_last     (read_last),
        .free_valid    (issue_free),
        .free_page     (issue_page)
    );

    // PAGE BUFFER
    logic [2:0]            capture;
    logic [2:0][3:0][63:0] group_data;

    for (genvar group = 0; group < 3; group++) begin : g_group
        logic            read_request;
        logic [3:0]      write_request;
        logic            access_valid;
        logic            access_write;
        logic [3:0]      access_link;
        logic [8:0]      access_row;
        logic [3:0][63:0] lane_data;

        assign read_request = read_valid && !read_header && read_group == 2'(group);

        for (genvar link = 0; link < 4; link++) begin : g_request
            assign write_request[link] = group_request[link][group];
        end

        tfb_arbiter u_arbiter (
            .clk           (clk),
            .rst_n         (rst_n),
            .read_request  (read_request),
            .read_row      (read_row),
            .write_request (write_request),
            .write_row     (slot_row),
            .write_grant   (write_grant[group]),
            .access_valid  (access_valid),
            .access_write  (access_write),
            .access_link   (access_link),
            .access_row    (access_row)
        );

        tfb_write_steer u_write_steer (
            .link_select (access_link),
            .link_data   (wr_data),
            .lane_data   (lane_data)
        );

        tfb_page_group u_memory (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .access_valid (access_valid),
            .access_write (access_write),
            .access_row   (access_row),
            .write_data   (lane_data),
            .capture      (capture[group]),
            .read_data    (group_data[group])
        );
    end

    // READ PATH AND OUTPUT STAGE
    logic         transport_valid;
    logic         transport_last;
    logic [255:0] transport_data;

    tfb_read_path u_read_path (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .read_valid      (read_valid),
        .read_header     (read_header),
        .read_group      (read_group),
        .read_last       (read_last),
        .header_load     (header_load),
        .header_data     (header_data),
        .header_done     (header_done),
        .capture         (capture),
        .group_data      (group_data),
        .transport_valid (transport_valid),
        .transport_last  (transport_last),
        .transport_data  (transport_data)
    );

    tfb_output_stage u_output_stage (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .transport_valid (transport_valid),
        .transport_last  (transport_last),
        .transport_data  (transport_data),
        .out_data        (out_data),
        .out_valid       (out_valid),
        .out_last        (out_last),
        .out_ready       (out_ready),
        .credit_return   (credit_return)
    );

    // EVENTS
    assign evt_overflow = overflow_event;

    // A lost frame end and a merger discard of the same link can meet in one
    // cycle, so the discard pulses are counted out one per cycle.
    for (genvar link = 0; link < 4; link++) begin : g_discard
        logic [1:0] pending;
        logic [1:0] arriving;

        assign arriving = 2'(discard_event[link]) + 2'(lost_event[link]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                pending <= '0;
            end else begin
                pending <= pending + arriving - 2'(pending != '0);
            end
        end

        assign evt_discarded[link] = pending != '0;
    end

endmodule
