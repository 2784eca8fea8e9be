`timescale 1ns/1ps

module xprop_reset_tb;

    localparam real CORE_HALF = 4.34;      // core_clk at 115.2 MHz
    localparam int  RESET_CYCLES = 24;     // core cycles with every reset asserted
    localparam int  RUN_CYCLES = 600;      // core cycles after the release

    logic core_clk = 1'b0;
    logic released = 1'b0;
    int   samples = 0;
    real  last_unknown = 0.0;

    // CONTROL OUTPUTS
    // CONTROL(index, signal) samples one output. The first unknown value after the release is kept for the report,
    // and the samples with a bit high show that the output moved.
`ifdef TOP_LEVEL
    localparam int CONTROLS = 9;
`else
    localparam int CONTROLS = 11;
`endif
    string control_name [CONTROLS];
    int    unknown_count [CONTROLS];
    int    high_count [CONTROLS];
    real   first_unknown [CONTROLS];
    string first_value [CONTROLS];

`define CONTROL(index, signal) \
    control_name[index] = `"signal`"; \
    if ($isunknown(signal)) begin \
        last_unknown = $realtime; \
        if (released) begin \
            if (unknown_count[index] == 0) begin \
                first_unknown[index] = $realtime; \
                first_value[index] = $sformatf("%b", signal); \
            end \
            unknown_count[index]++; \
        end \
    end else if (released && signal != 0) begin \
        high_count[index]++; \
    end

    // CLOCKS
    always #(CORE_HALF) core_clk = ~core_clk;

`ifdef TOP_LEVEL
    localparam int LINKS = 4;

    logic       axi_clk = 1'b0;
    logic [3:0] rx_clk = '0;
    logic [3:0] rx_rst_n = '0;
    logic       core_rst_n = 1'b0;
    logic       axi_rst_n = 1'b0;

    // axi_clk rises with every other rising edge of core_clk.
    initial begin
        #(CORE_HALF);
        forever begin
            axi_clk = 1'b1;
            #(2 * CORE_HALF) axi_clk = 1'b0;
            #(2 * CORE_HALF);
        end
    end
`else
    localparam int LINKS = 1;

    logic [0:0] rx_clk = '0;
    logic [0:0] rx_rst_n = '0;
    logic       core_rst_sync_n = 1'b0;
`endif

    // Each recovered clock has its own phase, and two of them run 200 ppm off the nominal 10 ns.
    real rx_half [4] = '{5.000, 4.999, 5.001, 5.000};
    real rx_phase [4] = '{0.7, 2.9, 5.3, 7.1};

    for (genvar link = 0; link < LINKS; link++) begin : g_rx_clock
        initial begin
            #(rx_phase[link]);
            forever #(rx_half[link]) rx_clk[link] = ~rx_clk[link];
        end
    end

    // LINK DATA
    // Every link sends a frame of 32 blocks: a heartbeat, one packet of one random data word whose trailer carries a
    // wrong CRC, and idle blocks. Blocks change on the falling edge of the recovered clock and are scrambled with
    // x^58 + x^39 + 1 as the link does.
    localparam logic [7:0] IDLE = 8'h1e;
    localparam logic [7:0] HEARTBEAT = 8'h78;
    localparam logic [7:0] PACKET_HEADER = 8'h33;
    localparam logic [7:0] PACKET_TRAILER = 8'h87;

    logic [63:0] rx_data [LINKS];
    logic [1:0]  rx_header [LINKS];

    for (genvar link = 0; link < LINKS; link++) begin : g_rx_data
        initial begin
            int          seed;
            int          block;
            logic [63:0] payload;
            logic [57:0] history;              // scrambled bits, the latest in bit 0

            seed = 7 + link;
            history = '0;
            block = 0;
            forever begin
                case (block % 32)
                    0: begin
                        rx_header[link] = 2'b10;
                        payload = {32'(block / 32), 16'd0, 8'd0, HEARTBEAT};
                    end
                    5: begin
                        rx_header[link] = 2'b10;
                        payload = {32'(block / 32), 16'd0, 8'd1, PACKET_HEADER};
                    end
                    6: begin
                        rx_header[link] = 2'b01;
                        payload = {$random(seed), $random(seed)};
                    end
                    7: begin
                        rx_header[link] = 2'b10;
                        payload = {32'd0, 16'd0, 8'd1, PACKET_TRAILER};
                    end
                    default: begin
                        rx_header[link] = 2'b10;
                        payload = {56'd0, IDLE};
                    end
                endcase
                for (int bit_index = 0; bit_index < 64; bit_index++) begin
                    rx_data[link][bit_index] = payload[bit_index] ^ history[38] ^ history[57];
                    history = {history[56:0], rx_data[link][bit_index]};
                end
                block++;
                @(negedge rx_clk[link]);
            end
        end
    end

    // DESIGN
`ifdef TOP_LEVEL
    logic         out_valid;
    logic         out_last;
    logic [255:0] out_data;
    logic         s_axi_awvalid = 1'b0;
    logic         s_axi_awready;
    logic [11:0]  s_axi_awaddr = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_wready;
    logic [31:0]  s_axi_wdata = '0;
    logic         s_axi_bvalid;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_arready;
    logic [11:0]  s_axi_araddr = '0;
    logic         s_axi_rvalid;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         write_done = 1'b0;
    logic         read_done = 1'b0;

    tfb_top dut (
        .rx_clk0       (rx_clk[0]),
        .rx_clk1       (rx_clk[1]),
        .rx_clk2       (rx_clk[2]),
        .rx_clk3       (rx_clk[3]),
        .rx_rst_n0     (rx_rst_n[0]),
        .rx_rst_n1     (rx_rst_n[1]),
        .rx_rst_n2     (rx_rst_n[2]),
        .rx_rst_n3     (rx_rst_n[3]),
        .rx_data0      (rx_data[0]),
        .rx_data1      (rx_data[1]),
        .rx_data2      (rx_data[2]),
        .rx_data3      (rx_data[3]),
        .rx_header0    (rx_header[0]),
        .rx_header1    (rx_header[1]),
        .rx_header2    (rx_header[2]),
        .rx_header3    (rx_header[3]),
        .out_data      (out_data),
        .out_valid     (out_valid),
        .out_last      (out_last),
        .out_ready     (1'b1),
        .core_clk      (core_clk),
        .axi_clk       (axi_clk),
        .core_rst_n    (core_rst_n),
        .axi_rst_n     (axi_rst_n),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (3'd0),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (4'hf),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (3'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_clk      (1'b0),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (48'd0),
        .scan_out      ()
    );

    always @(negedge core_clk) begin
        `CONTROL(0, out_valid)
        `CONTROL(1, out_last)
        `CONTROL(2, s_axi_awready)
        `CONTROL(3, s_axi_wready)
        `CONTROL(4, s_axi_arready)
        `CONTROL(5, s_axi_bvalid)
        `CONTROL(6, s_axi_rvalid)
        `CONTROL(7, s_axi_bresp)
        `CONTROL(8, s_axi_rresp)
        if (released)
            samples++;
    end
`else
    logic        wr_req;
    logic [255:0] wr_data;
    logic        wr_last;
    logic [5:0]  wr_words;
    logic        wr_frame_end;
    logic [15:0] wr_orbit;
    logic [6:0]  wr_flags;
    logic        wr_gnt = 1'b0;
    logic        stat_lock;
    logic        evt_frame;
    logic        evt_crc;
    logic        evt_protocol;
    logic        evt_gap;
    logic        evt_lock_loss;
    logic        evt_sync;
    logic        evt_orbit;

    tfb_link dut (
        .rx_clk          (rx_clk[0]),
        .rx_rst_n        (rx_rst_n[0]),
        .rx_data         (rx_data[0]),
        .rx_header       (rx_header[0]),
        .core_clk        (core_clk),
        .core_rst_sync_n (core_rst_sync_n),
        .wr_req          (wr_req),
        .wr_data         (wr_data),
        .wr_last         (wr_last),
        .wr_words        (wr_words),
        .wr_frame_end    (wr_frame_end),
        .wr_orbit        (wr_orbit),
        .wr_flags        (wr_flags),
        .wr_gnt          (wr_gnt),
        .cfg_enable      (1'b1),
        .stat_lock       (stat_lock),
        .evt_frame       (evt_frame),
        .evt_crc         (evt_crc),
        .evt_protocol    (evt_protocol),
        .evt_gap         (evt_gap),
        .evt_lock_loss   (evt_lock_loss),
        .evt_sync        (evt_sync),
        .evt_orbit       (evt_orbit),
        .scan_clk        (1'b0),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (8'd0),
        .scan_out        ()
    );

    // The top grants a request one cycle after it sees it, for one cycle.
    always @(posedge core_clk)
        wr_gnt <= #0.1 (wr_req === 1'b1) && !wr_gnt;

    always @(negedge core_clk) begin
        `CONTROL(0, wr_req)
        `CONTROL(1, wr_last)
        `CONTROL(2, wr_frame_end)
        `CONTROL(3, stat_lock)
        `CONTROL(4, evt_frame)
        `CONTROL(5, evt_crc)
        `CONTROL(6, evt_protocol)
        `CONTROL(7, evt_gap)
        `CONTROL(8, evt_lock_loss)
        `CONTROL(9, evt_sync)
        `CONTROL(10, evt_orbit)
        if (released)
            samples++;
    end
`endif

    // RESET AND RUN
    initial begin
        int failed;

        for (int index = 0; index < CONTROLS; index++) begin
            unknown_count[index] = 0;
            high_count[index] = 0;
        end

        repeat (RESET_CYCLES) @(negedge core_clk);
        rx_rst_n = '1;
`ifdef TOP_LEVEL
        core_rst_n = 1'b1;
        axi_rst_n = 1'b1;
`else
        core_rst_sync_n = 1'b1;
`endif
        released = 1'b1;
        $display("resets released at %0.2f ns, last unknown control output seen at %0.2f ns", $realtime, last_unknown);

`ifdef TOP_LEVEL
        // One write that enables every link and one read of STATUS, so that the slave's responses are seen. A
        // slave that never answers leaves the accesses open, which fails below.
        fork
            begin
                repeat (40) @(negedge axi_clk);
                s_axi_awvalid = 1'b1;
                s_axi_awaddr = 12'h004;
                s_axi_wvalid = 1'b1;
                s_axi_wdata = 32'h0000000f;
                while (s_axi_awvalid || s_axi_wvalid) begin
                    @(posedge axi_clk);
                    if (s_axi_awready === 1'b1)
                        s_axi_awvalid <= #0.1 1'b0;
                    if (s_axi_wready === 1'b1)
                        s_axi_wvalid <= #0.1 1'b0;
                    #0.2;
                end
                while (s_axi_bvalid !== 1'b1) @(negedge axi_clk);
                write_done = 1'b1;

                s_axi_arvalid = 1'b1;
                s_axi_araddr = 12'h00c;
                while (s_axi_arvalid) begin
                    @(posedge axi_clk);
                    if (s_axi_arready === 1'b1)
                        s_axi_arvalid <= #0.1 1'b0;
                    #0.2;
                end
                while (s_axi_rvalid !== 1'b1) @(negedge axi_clk);
                $display("STATUS read as %h", s_axi_rdata);
                read_done = 1'b1;
            end
        join_none
`endif

        repeat (RUN_CYCLES) @(negedge core_clk);
        #1;

        // REPORT
        failed = 0;
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown_count[index] == 0) begin
                $display("PASS %s: known in all %0d samples, not zero in %0d", control_name[index], samples,
                         high_count[index]);
            end else begin
                $display("FAIL %s: unknown in %0d of %0d samples, first at %0.2f ns (%s)", control_name[index],
                         unknown_count[index], samples, first_unknown[index], first_value[index]);
                failed++;
            end
        end
`ifdef TOP_LEVEL
        if (!write_done || !read_done) begin
            $display("FAIL register access: write %s, read %s", write_done ? "done" : "open", read_done ? "done" : "open");
            failed++;
        end
`endif
        $display("xprop: %0d control outputs sampled on %0d core cycles after the release, %0d failed", CONTROLS,
                 samples, failed);
        if (failed == 0)
            $display("XPROP PASS");
        else
            $display("XPROP FAIL");
        $finish;
    end

endmodule
