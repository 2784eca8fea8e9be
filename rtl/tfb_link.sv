// Link partition: one 64b/66b link in, heartbeat frames out as pages.
module tfb_link #(
    parameter int FIFO_DEPTH = 10          // even, 8 to 24
) (
    // LINK SIDE
    input  logic         rx_clk,
    input  logic         rx_rst_n,
    input  logic [63:0]  rx_data,
    input  logic [1:0]   rx_header,

    // CORE
    input  logic         core_clk,
    input  logic         core_rst_sync_n,

    // PAGE WRITE PORT
    output logic         wr_req,
    output logic [255:0] wr_data,
    output logic         wr_last,
    output logic [5:0]   wr_words,
    output logic         wr_frame_end,
    output logic [15:0]  wr_orbit,
    output logic [6:0]   wr_flags,
    input  logic         wr_gnt,

    // REGISTER SIDE
    input  logic         cfg_enable,
    output logic         stat_lock,
    output logic         evt_frame,
    output logic         evt_crc,
    output logic         evt_protocol,
    output logic         evt_gap,
    output logic         evt_lock_loss,
    output logic         evt_sync,
    output logic         evt_orbit,

    // TEST
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,          // chains are stitched in the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    localparam int POINTER_WIDTH = $clog2(2 * FIFO_DEPTH);
    localparam int BEAT_WIDTH    = 287;

    // CLOCKS
    logic rx_clock;
    logic core_clock;

    tfb_clock_mux u_rx_clock_mux (
        .func_clk  (rx_clk),
        .test_clk  (scan_clk),
        .test_mode (scan_mode),
        .clk       (rx_clock)
    );

    tfb_clock_mux u_core_clock_mux (
        .func_clk  (core_clk),
        .test_clk  (scan_clk),
        .test_mode (scan_mode),
        .clk       (core_clock)
    );

    // CROSSINGS
    logic [POINTER_WIDTH-1:0]       read_pointer;
    logic                           core_request;
    logic                           core_cleared;

    // RX SIDE
    logic                           rx_reset_n;
    logic [63:0]                    input_data;
    logic [1:0]                     input_header;
    logic                           block_write;
    logic [1:0]                     block_header;
    logic [63:0]                    block_data;
    logic                           lock_late;
    logic [FIFO_DEPTH-1:0]          write_select;
    logic [POINTER_WIDTH-1:0]       write_pointer;
    logic                           rx_request;
    logic                           rx_cleared;
    logic [FIFO_DEPTH-1:0][65:0]    entries;

    tfb_reset_sync #(
        .STRETCH (4)
    ) u_rx_reset_sync (
        .clk       (rx_clock),
        .rst_in_n  (rx_rst_n),
        .rst_out_n (rx_reset_n)
    );

    tfb_link_rx_input u_rx_input (
        .clk          (rx_clock),
        .rx_data      (rx_data),
        .rx_header    (rx_header),
        .block_data   (input_data),
        .block_header (input_header)
    );

    tfb_link_block_lock u_block_lock (
        .clk          (rx_clock),
        .rst_n        (rx_reset_n),
        .header       (input_header),
        .block_write  (block_write),
        .block_header (block_header),
        .lock_late    (lock_late)
    );

    tfb_link_descrambler u_descrambler (
        .clk        (rx_clock),
        .scrambled  (input_data),
        .block_data (block_data)
    );

    tfb_link_fifo_write #(
        .DEPTH (FIFO_DEPTH)
    ) u_fifo_write (
        .clk           (rx_clock),
        .rst_n         (rx_reset_n),
        .block_write   (block_write),
        .read_pointer  (read_pointer),
        .core_request  (core_request),
        .core_cleared  (core_cleared),
        .write_select  (write_select),
        .write_pointer (write_pointer),
        .rx_request    (rx_request),
        .rx_cleared    (rx_cleared)
    );

    tfb_link_fifo_store #(
        .DEPTH (FIFO_DEPTH)
    ) u_fifo_store (
        .clk          (rx_clock),
        .scan_en      (scan_en),
        .write_select (write_select),
        .write_entry  ({block_header, block_data}),
        .entries      (entries)
    );

    // CORE SIDE
    logic                     word_valid;
    logic [1:0]               word_header;
    logic [63:0]              word_data;
    logic                     link_loss;
    logic                     store_valid;
    logic [63:0]              store_word;
    logic                     close_valid;
    logic [6:0]               close_flags;
    logic [15:0]              close_orbit;
    logic                     push;
    logic [255:0]             push_data;
    logic                     push_last;
    logic [5:0]               push_words;
    logic                     push_frame_end;
    logic [15:0]              push_orbit;
    logic [6:0]               push_flags;
    logic                     buffer_full;
    logic                     buffer_empty;
    logic                     pop;
    logic [BEAT_WIDTH-1:0]    head;

    tfb_link_fifo_read #(
        .DEPTH (FIFO_DEPTH)
    ) u_fifo_read (
        .clk           (core_clock),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .entries       (entries),
        .write_pointer (write_pointer),
        .rx_request    (rx_request),
        .rx_cleared    (rx_cleared),
        .rx_lock       (lock_late),
        .read_pointer  (read_pointer),
        .core_request  (core_request),
        .core_cleared  (core_cleared),
        .word_valid    (word_valid),
        .word_header   (word_header),
        .word_data     (word_data),
        .link_loss     (link_loss),
        .stat_lock     (stat_lock)
    );

    tfb_link_parser u_parser (
        .clk           (core_clock),
        .rst_n         (core_rst_sync_n),
        .cfg_enable    (cfg_enable),
        .word_valid    (word_valid),
        .word_header   (word_header),
        .word_data     (word_data),
        .link_loss     (link_loss),
        .store_valid   (store_valid),
        .store_word    (store_word),
        .close_valid   (close_valid),
        .close_flags   (close_flags),
        .close_orbit   (close_orbit),
        .evt_frame     (evt_frame),
        .evt_crc       (evt_crc),
        .evt_protocol  (evt_protocol),
        .evt_gap       (evt_gap),
        .evt_lock_loss (evt_lock_loss),
        .evt_sync      (evt_sync),
        .evt_orbit     (evt_orbit)
    );

    tfb_link_packer u_packer (
        .clk            (core_clock),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .store_valid    (store_valid),
        .store_word     (store_word),
        .close_valid    (close_valid),
        .close_flags    (close_flags),
        .close_orbit    (close_orbit),
        .buffer_full    (buffer_full),
        .push           (push),
        .push_data      (push_data),
        .push_last      (push_last),
        .push_words     (push_words),
        .push_frame_end (push_frame_end),
        .push_orbit     (push_orbit),
        .push_flags     (push_flags)
    );

    tfb_link_beat_buffer #(
        .WIDTH (BEAT_WIDTH)
    ) u_beat_buffer (
        .clk       (core_clock),
        .rst_n     (core_rst_sync_n),
        .scan_en   (scan_en),
        .push      (push),
        .push_beat ({push_flags, push_orbit, push_frame_end, push_words, push_last, push_data}),
        .pop       (pop),
        .full      (buffer_full),
        .empty     (buffer_empty),
        .head      (head)
    );

    tfb_link_page_writer u_page_writer (
        .clk          (core_clock),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .buffer_empty (buffer_empty),
        .head         (head),
        .pop          (pop),
        .wr_gnt       (wr_gnt),
        .wr_req       (wr_req),
        .wr_data      (wr_data),
        .wr_last      (wr_last),
        .wr_words     (wr_words),
        .wr_frame_end (wr_frame_end),
        .wr_orbit     (wr_orbit),
        .wr_flags     (wr_flags)
    );

    // SCAN
    assign scan_out = '0;

endmodule
