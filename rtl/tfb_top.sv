// Annatto-TFB top level: four link partitions, the page buffer core and the register slave.
module tfb_top (
    // LINKS, SOUTH
    input  logic         rx_clk0,
    input  logic         rx_clk1,
    input  logic         rx_clk2,
    input  logic         rx_clk3,
    input  logic         rx_rst_n0,
    input  logic         rx_rst_n1,
    input  logic         rx_rst_n2,
    input  logic         rx_rst_n3,
    input  logic [63:0]  rx_data0,
    input  logic [63:0]  rx_data1,
    input  logic [63:0]  rx_data2,
    input  logic [63:0]  rx_data3,
    input  logic [1:0]   rx_header0,
    input  logic [1:0]   rx_header1,
    input  logic [1:0]   rx_header2,
    input  logic [1:0]   rx_header3,

    // TIMEFRAME STREAM, NORTH
    output logic [255:0] out_data,
    output logic         out_valid,
    output logic         out_last,
    input  logic         out_ready,

    // CLOCKS AND RESETS, EAST
    input  logic         core_clk,
    input  logic         axi_clk,
    input  logic         core_rst_n,
    input  logic         axi_rst_n,

    // AXI4-LITE, EAST
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [11:0]  s_axi_awaddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   s_axi_awprot,       // not used
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    output logic [1:0]   s_axi_bresp,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    input  logic [11:0]  s_axi_araddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   s_axi_arprot,       // not used
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,

    // TEST, WEST
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [47:0]  scan_in,            // 32 to 47 are stitched in the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [47:0]  scan_out
);

    logic                core_clk_muxed;
    logic                axi_clk_muxed;
    logic                core_rst_sync_n;
    logic                axi_rst_early_n;
    logic                axi_rst_sync_n;

    logic [3:0]          link_wr_req;
    logic [3:0][255:0]   link_wr_data;
    logic [3:0]          link_wr_last;
    logic [3:0][5:0]     link_wr_words;
    logic [3:0]          link_wr_frame_end;
    logic [3:0][15:0]    link_wr_orbit;
    logic [3:0][6:0]     link_wr_flags;
    logic [3:0]          link_wr_gnt;

    logic [3:0]          cfg_link_enable;
    logic [15:0]         cfg_timeout;
    logic [3:0]          stat_lock;
    logic [7:0]          stat_free_pages;
    logic [3:0]          stat_links_taken;
    logic [15:0]         stat_last_orbit;

    logic                evt_timeframe;
    logic [3:0]          evt_frame;
    logic [3:0]          evt_crc;
    logic [3:0]          evt_protocol;
    logic [3:0]          evt_gap;
    logic [3:0]          evt_lock_loss;
    logic [3:0]          evt_sync;
    logic [3:0]          evt_orbit;
    logic [3:0]          evt_late;
    logic [3:0]          evt_missing;
    logic [3:0]          evt_overflow;
    logic [3:0]          evt_discarded;

    logic                write_request;
    logic [9:0]          write_address;
    logic [15:0]         write_data;
    logic [1:0]          write_strobe;
    logic                write_ack;
    logic                write_error;
    logic                read_request;
    logic [9:0]          read_address;
    logic                read_ack;
    logic [31:0]         read_data;
    logic                read_error;

    // CLOCK MUXES
    tfb_clock_mux u_core_clock_mux (
        .func_clk  (core_clk),
        .test_clk  (scan_clk),
        .test_mode (scan_mode),
        .clk       (core_clk_muxed)
    );

    tfb_clock_mux u_axi_clock_mux (
        .func_clk  (axi_clk),
        .test_clk  (scan_clk),
        .test_mode (scan_mode),
        .clk       (axi_clk_muxed)
    );

    // CORE RESET
    // Five core cycles (43.4 ns) cover four cycles of the slowest rx_clk (40.0 ns), which the partitions need to
    // reset both halves of their FIFOs.
    tfb_reset_sync #(
        .STRETCH (5)
    ) u_core_reset_sync (
        .clk       (core_clk_muxed),
        .rst_in_n  (core_rst_n),
        .rst_out_n (core_rst_sync_n)
    );

    // AXI RESET
    tfb_reset_sync u_axi_reset_sync (
        .clk       (axi_clk_muxed),
        .rst_in_n  (axi_rst_n),
        .rst_out_n (axi_rst_early_n)
    );

    // The slave takes the reset one cycle after its readies see it, so no ready is high at an edge where the slave
    // is in reset.
    always_ff @(posedge axi_clk_muxed) begin
        axi_rst_sync_n <= axi_rst_early_n;
    end

    // LINK PARTITIONS
    // Each partition muxes its own clocks, so it takes core_clk straight from the pin.
    tfb_link u_link0 (
        .rx_clk          (rx_clk0),
        .rx_rst_n        (rx_rst_n0),
        .rx_data         (rx_data0),
        .rx_header       (rx_header0),
        .core_clk        (core_clk),
        .core_rst_sync_n (core_rst_sync_n),
        .wr_req          (link_wr_req[0]),
        .wr_data         (link_wr_data[0]),
        .wr_last         (link_wr_last[0]),
        .wr_words        (link_wr_words[0]),
        .wr_frame_end    (link_wr_frame_end[0]),
        .wr_orbit        (link_wr_orbit[0]),
        .wr_flags        (link_wr_flags[0]),
        .wr_gnt          (link_wr_gnt[0]),
        .cfg_enable      (cfg_link_enable[0]),
        .stat_lock       (stat_lock[0]),
        .evt_frame       (evt_frame[0]),
        .evt_crc         (evt_crc[0]),
        .evt_protocol    (evt_protocol[0]),
        .evt_gap         (evt_gap[0]),
        .evt_lock_loss   (evt_lock_loss[0]),
        .evt_sync        (evt_sync[0]),
        .evt_orbit       (evt_orbit[0]),
        .scan_clk        (scan_clk),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[7:0]),
        .scan_out        (scan_out[7:0])
    );

    tfb_link u_link1 (
        .rx_clk          (rx_clk1),
        .rx_rst_n        (rx_rst_n1),
        .rx_data         (rx_data1),
        .rx_header       (rx_header1),
        .core_clk        (core_clk),
        .core_rst_sync_n (core_rst_sync_n),
        .wr_req          (link_wr_req[1]),
        .wr_data         (link_wr_data[1]),
        .wr_last         (link_wr_last[1]),
        .wr_words        (link_wr_words[1]),
        .wr_frame_end    (link_wr_frame_end[1]),
        .wr_orbit        (link_wr_orbit[1]),
        .wr_flags        (link_wr_flags[1]),
        .wr_gnt          (link_wr_gnt[1]),
        .cfg_enable      (cfg_link_enable[1]),
        .stat_lock       (stat_lock[1]),
        .evt_frame       (evt_frame[1]),
        .evt_crc         (evt_crc[1]),
        .evt_protocol    (evt_protocol[1]),
        .evt_gap         (evt_gap[1]),
        .evt_lock_loss   (evt_lock_loss[1]),
        .evt_sync        (evt_sync[1]),
        .evt_orbit       (evt_orbit[1]),
        .scan_clk        (scan_clk),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[15:8]),
        .scan_out        (scan_out[15:8])
    );

    tfb_link u_link2 (
        .rx_clk          (rx_clk2),
        .rx_rst_n        (rx_rst_n2),
        .rx_data         (rx_data2),
        .rx_header       (rx_header2),
        .core_clk        (core_clk),
        .core_rst_sync_n (core_rst_sync_n),
        .wr_req          (link_wr_req[2]),
        .wr_data         (link_wr_data[2]),
        .wr_last         (link_wr_last[2]),
        .wr_words        (link_wr_words[2]),
        .wr_frame_end    (link_wr_frame_end[2]),
        .wr_orbit        (link_wr_orbit[2]),
        .wr_flags        (link_wr_flags[2]),
        .wr_gnt          (link_wr_gnt[2]),
        .cfg_enable      (cfg_link_enable[2]),
        .stat_lock       (stat_lock[2]),
        .evt_frame       (evt_frame[2]),
        .evt_crc         (evt_crc[2]),
        .evt_protocol    (evt_protocol[2]),
        .evt_gap         (evt_gap[2]),
        .evt_lock_loss   (evt_lock_loss[2]),
        .evt_sync        (evt_sync[2]),
        .evt_orbit       (evt_orbit[2]),
        .scan_clk        (scan_clk),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[23:16]),
        .scan_out        (scan_out[23:16])
    );

    tfb_link u_link3 (
        .rx_clk          (rx_clk3),
        .rx_rst_n        (rx_rst_n3),
        .rx_data         (rx_data3),
        .rx_header       (rx_header3),
        .core_clk        (core_clk),
        .core_rst_sync_n (core_rst_sync_n),
        .wr_req          (link_wr_req[3]),
        .wr_data         (link_wr_data[3]),
        .wr_last         (link_wr_last[3]),
        .wr_words        (link_wr_words[3]),
        .wr_frame_end    (link_wr_frame_end[3]),
        .wr_orbit        (link_wr_orbit[3]),
        .wr_flags        (link_wr_flags[3]),
        .wr_gnt          (link_wr_gnt[3]),
        .cfg_enable      (cfg_link_enable[3]),
        .stat_lock       (stat_lock[3]),
        .evt_frame       (evt_frame[3]),
        .evt_crc         (evt_crc[3]),
        .evt_protocol    (evt_protocol[3]),
        .evt_gap         (evt_gap[3]),
        .evt_lock_loss   (evt_lock_loss[3]),
        .evt_sync        (evt_sync[3]),
        .evt_orbit       (evt_orbit[3]),
        .scan_clk        (scan_clk),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in[31:24]),
        .scan_out        (scan_out[31:24])
    );

    // The top's own chains 32 to 47 are stitched in the flow.
    assign scan_out[47:32] = '0;

    // PAGE BUFFER AND MERGER
    tfb_core u_core (
        .clk              (core_clk_muxed),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .wr_req           (link_wr_req),
        .wr_data          (link_wr_data),
        .wr_last          (link_wr_last),
        .wr_words         (link_wr_words),
        .wr_frame_end     (link_wr_frame_end),
        .wr_orbit         (link_wr_orbit),
        .wr_flags         (link_wr_flags),
        .wr_gnt           (link_wr_gnt),
        .out_data         (out_data),
        .out_valid        (out_valid),
        .out_last         (out_last),
        .out_ready        (out_ready),
        .cfg_link_enable  (cfg_link_enable),
        .cfg_timeout      (cfg_timeout),
        .stat_free_pages  (stat_free_pages),
        .stat_links_taken (stat_links_taken),
        .stat_last_orbit  (stat_last_orbit),
        .evt_timeframe    (evt_timeframe),
        .evt_late         (evt_late),
        .evt_missing      (evt_missing),
        .evt_overflow     (evt_overflow),
        .evt_discarded    (evt_discarded)
    );

    // REGISTER ACCESS
    tfb_axi_slave u_axi_slave (
        .clk              (axi_clk_muxed),
        .rst_n            (axi_rst_sync_n),
        .rst_in_n         (axi_rst_n),
        .rst_early_n      (axi_rst_early_n),
        .core_rst_n       (core_rst_sync_n),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .write_request    (write_request),
        .write_address    (write_address),
        .write_data       (write_data),
        .write_strobe     (write_strobe),
        .write_ack        (write_ack),
        .write_error      (write_error),
        .read_request     (read_request),
        .read_address     (read_address),
        .read_ack         (read_ack),
        .read_data        (read_data),
        .read_error       (read_error)
    );

    tfb_registers u_registers (
        .clk              (core_clk_muxed),
        .rst_n            (core_rst_sync_n),
        .scan_en          (scan_en),
        .write_request    (write_request),
        .write_address    (write_address),
        .write_data       (write_data),
        .write_strobe     (write_strobe),
        .write_ack        (write_ack),
        .write_error      (write_error),
        .read_request     (read_request),
        .read_address     (read_address),
        .read_ack         (read_ack),
        .read_data        (read_data),
        .read_error       (read_error),
        .cfg_link_enable  (cfg_link_enable),
        .cfg_timeout      (cfg_timeout),
        .stat_lock        (stat_lock),
        .stat_links_taken (stat_links_taken),
        .stat_free_pages  (stat_free_pages),
        .stat_last_orbit  (stat_last_orbit),
        .evt_timeframe    (evt_timeframe),
        .evt_frame        (evt_frame),
        .evt_crc          (evt_crc),
        .evt_protocol     (evt_protocol),
        .evt_gap          (evt_gap),
        .evt_lock_loss    (evt_lock_loss),
        .evt_sync         (evt_sync),
        .evt_overflow     (evt_overflow),
        .evt_orbit        (evt_orbit),
        .evt_late         (evt_late),
        .evt_missing      (evt_missing),
        .evt_discarded    (evt_discarded)
    );

endmodule
