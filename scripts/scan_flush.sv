`timescale 1ns/10ps

module scan_flush_tb;

`ifdef TOP_LEVEL
    localparam int CHAINS = 48;
`else
    localparam int CHAINS = 8;
`endif
    localparam int PATTERN = 128;          // bits checked at every scan_out
    localparam real HALF_PERIOD = 20.0;    // scan_clk at 25 MHz

    logic              scan_clk = 1'b0;
    logic              scan_en = 1'b1;
    logic              scan_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    int                length [CHAINS];
    logic              pattern [CHAINS][PATTERN];
    int                matched [CHAINS];
    int                first_error [CHAINS];
    string             error_text [CHAINS];

    // DESIGN
    // Functional clocks and data stay low, so that only the scan path moves.
`ifdef TOP_LEVEL
    tfb_top dut (
        .rx_clk0       (1'b0),
        .rx_clk1       (1'b0),
        .rx_clk2       (1'b0),
        .rx_clk3       (1'b0),
        .rx_rst_n0     (1'b0),
        .rx_rst_n1     (1'b0),
        .rx_rst_n2     (1'b0),
        .rx_rst_n3     (1'b0),
        .rx_data0      (64'd0),
        .rx_data1      (64'd0),
        .rx_data2      (64'd0),
        .rx_data3      (64'd0),
        .rx_header0    (2'd0),
        .rx_header1    (2'd0),
        .rx_header2    (2'd0),
        .rx_header3    (2'd0),
        .out_data      (),
        .out_valid     (),
        .out_last      (),
        .out_ready     (1'b0),
        .core_clk      (1'b0),
        .axi_clk       (1'b0),
        .core_rst_n    (1'b0),
        .axi_rst_n     (1'b0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_awaddr  (12'd0),
        .s_axi_awprot  (3'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_araddr  (12'd0),
        .s_axi_arprot  (3'd0),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .scan_clk      (scan_clk),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );
`else
    tfb_link dut (
        .rx_clk          (1'b0),
        .rx_rst_n        (1'b0),
        .rx_data         (64'd0),
        .rx_header       (2'd0),
        .core_clk        (1'b0),
        .core_rst_sync_n (1'b0),
        .wr_req          (),
        .wr_data         (),
        .wr_last         (),
        .wr_words        (),
        .wr_frame_end    (),
        .wr_orbit        (),
        .wr_flags        (),
        .wr_gnt          (1'b0),
        .cfg_enable      (1'b0),
        .stat_lock       (),
        .evt_frame       (),
        .evt_crc         (),
        .evt_protocol    (),
        .evt_gap         (),
        .evt_lock_loss   (),
        .evt_sync        (),
        .evt_orbit       (),
        .scan_clk        (scan_clk),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );
`endif

    // CHAIN LENGTHS
    // Each line of a chain list holds the chain number, its clock, its length and its first and last flop. At the
    // top, chains 8i to 8i+7 run through partition u_link<i> and take the lengths of the partition's chains 0 to 7.
    task automatic read_chains(input string file_name, input int copies);
        int    file;
        int    chain;
        int    flops;
        string clock_name;
        string first_flop;
        string last_flop;

        file = $fopen(file_name, "r");
        if (file == 0) begin
            $display("FAIL cannot read %s", file_name);
            $finish;
        end
        while ($fscanf(file, "%d %s %d %s %s", chain, clock_name, flops, first_flop, last_flop) == 5) begin
            for (int copy = 0; copy < copies; copy++) begin
                if (chain + 8 * copy >= CHAINS || length[chain + 8 * copy] != 0) begin
                    $display("FAIL %s: chain %0d is out of range or listed twice", file_name, chain);
                    $finish;
                end
                length[chain + 8 * copy] = flops;
            end
        end
        if (!$feof(file)) begin
            $display("FAIL %s: unreadable line after chain %0d", file_name, chain);
            $finish;
        end
        $fclose(file);
    endtask

    // PATTERNS
    // A walking one, a walking zero and random bits, different for every chain.
    function automatic void make_pattern(input int chain);
        int seed;

        seed = 1000 + chain;
        for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
            if (bit_index < 16)
                pattern[chain][bit_index] = (bit_index == 8);
            else if (bit_index < 32)
                pattern[chain][bit_index] = (bit_index != 24);
            else
                pattern[chain][bit_index] = $random(seed);
        end
    endfunction

    // SHIFT AND COMPARE
    // After the rising edge k, the last flop of a chain of L flops holds the bit applied before edge k - L + 1.
    initial begin
        string chain_file;
        string link_chain_file;
        int    longest;
        int    failed;
        int    position;

        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("FAIL no +chains= file given");
            $finish;
        end
        foreach (length[chain])
            length[chain] = 0;
        read_chains(chain_file, 1);
`ifdef TOP_LEVEL
        if (!$value$plusargs("link_chains=%s", link_chain_file)) begin
            $display("FAIL no +link_chains= file given");
            $finish;
        end
        read_chains(link_chain_file, 4);
`endif

        longest = 0;
        foreach (length[chain]) begin
            if (length[chain] == 0) begin
                $display("FAIL chain %0d is in no chain list", chain);
                $finish;
            end
            if (length[chain] > longest)
                longest = length[chain];
            make_pattern(chain);
            matched[chain] = 0;
            first_error[chain] = -1;
            scan_in[chain] = pattern[chain][0];
        end

        for (int edge_index = 0; edge_index < longest + PATTERN; edge_index++) begin
            #(HALF_PERIOD) scan_clk = 1'b1;
            #(HALF_PERIOD) scan_clk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                position = edge_index - length[chain] + 1;
                if (position >= 0 && position < PATTERN) begin
                    if (scan_out[chain] === pattern[chain][position]) begin
                        matched[chain]++;
                    end else if (first_error[chain] < 0) begin
                        first_error[chain] = position;
                        error_text[chain] = $sformatf("bit %0d after %0d shifts: expected %b, got %b", position,
                                                      edge_index + 1, pattern[chain][position], scan_out[chain]);
                    end
                end
                scan_in[chain] = (edge_index + 1 < PATTERN) ? pattern[chain][edge_index + 1] : 1'b0;
            end
        end

        // REPORT
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (first_error[chain] < 0 && matched[chain] == PATTERN) begin
                $display("PASS chain %0d: %0d flops, %0d of %0d bits out after exactly %0d shifts", chain,
                         length[chain], matched[chain], PATTERN, length[chain]);
            end else begin
                $display("FAIL chain %0d: %0d flops, %0d of %0d bits matched, first miss at %s", chain,
                         length[chain], matched[chain], PATTERN, error_text[chain]);
                failed++;
            end
        end
        $display("scan flush: %0d chains, %0d shifts, %0d failed", CHAINS, longest + PATTERN, failed);
        if (failed == 0)
            $display("SCAN FLUSH PASS");
        else
            $display("SCAN FLUSH FAIL");
        $finish;
    end

endmodule
