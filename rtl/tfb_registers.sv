// Register bank and event counters in core_clk.
module tfb_registers (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // ACCESSES FROM THE AXI SLAVE
    input  logic                  write_request,
    input  logic [9:0]            write_address,     // word address
    input  logic [15:0]           write_data,        // no register has a field above bit 15
    input  logic [1:0]            write_strobe,
    output logic                  write_ack,
    output logic                  write_error,
    input  logic                  read_request,
    input  logic [9:0]            read_address,
    output logic                  read_ack,
    output logic [31:0]           read_data,
    output logic                  read_error,

    // CONFIGURATION
    output logic [3:0]            cfg_link_enable,
    output logic [15:0]           cfg_timeout,

    // STATUS
    input  logic [3:0]            stat_lock,
    input  logic [3:0]            stat_links_taken,
    input  logic [7:0]            stat_free_pages,
    input  logic [15:0]           stat_last_orbit,

    // EVENTS
    input  logic                  evt_timeframe,
    input  logic [3:0]            evt_frame,
    input  logic [3:0]            evt_crc,
    input  logic [3:0]            evt_protocol,
    input  logic [3:0]            evt_gap,
    input  logic [3:0]            evt_lock_loss,
    input  logic [3:0]            evt_sync,
    input  logic [3:0]            evt_overflow,
    input  logic [3:0]            evt_orbit,
    input  logic [3:0]            evt_late,
    input  logic [3:0]            evt_missing,
    input  logic [3:0]            evt_discarded
);

    localparam logic [31:0] ID_VALUE        = 32'h5446_4201;
    localparam logic [15:0] TIMEOUT_RESET   = 16'h0020;
    localparam int          LINK_COUNTERS   = 11;

    localparam logic [9:0]  WORD_ID         = 10'h000;
    localparam logic [9:0]  WORD_CONTROL    = 10'h001;
    localparam logic [9:0]  WORD_TIMEOUT    = 10'h002;
    localparam logic [9:0]  WORD_STATUS     = 10'h003;
    localparam logic [9:0]  WORD_TIMEFRAMES = 10'h004;
    localparam logic [9:0]  WORD_LAST_ORBIT = 10'h005;

    logic                                   write_fire;
    logic                                   read_fire;
    logic                                   write_mapped;
    logic                                   read_mapped;
    logic [31:0]                            read_value;
    logic                                   read_counters;
    logic [15:0]                            read_count;
    logic                                   clear;
    logic [15:0]                            timeframes;
    logic [3:0][LINK_COUNTERS-1:0]          link_events;
    logic [3:0]                             counter_enable;
    logic [3:0]                             counter_clk;
    logic [1023:0]                          count_table;   // 4 links x 16 offsets x 16 bits, offsets 11 to 15 zero

    // ACCESS HANDSHAKE
    assign write_fire = write_request && !write_ack;
    assign read_fire  = read_request && !read_ack;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ack   <= 1'b0;
            write_error <= 1'b0;
        end else if (write_fire) begin
            write_ack   <= 1'b1;
            write_error <= !write_mapped;
        end else if (!write_request) begin
            write_ack   <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_ack   <= 1'b0;
            read_error <= 1'b0;
            read_data  <= '0;
        end else if (read_fire) begin
            read_ack   <= 1'b1;
            read_error <= !read_mapped;
            read_data  <= read_value;
        end else if (!read_request) begin
            read_ack   <= 1'b0;
        end
    end

    // ADDRESS DECODE
    function automatic logic is_mapped(input logic [9:0] word);
        if (word[9:6] == 4'h1) begin
            return word[3:0] < 4'(LINK_COUNTERS);
        end
        return word <= WORD_LAST_ORBIT;
    endfunction

    assign write_mapped = is_mapped(write_address);
    assign read_mapped  = is_mapped(read_address);

    // READ MUX
    assign read_counters = read_address[9:6] == 4'h1;
    assign read_count    = count_table[{read_address[5:0], 4'h0} +: 16];

    always_comb begin
        read_value = '0;
        if (read_counters) begin
            read_value = {16'h0000, read_count};
        end else begin
            case (read_address)
                WORD_ID:         read_value = ID_VALUE;
                WORD_CONTROL:    read_value = {28'h0000000, cfg_link_enable};
                WORD_TIMEOUT:    read_value = {16'h0000, cfg_timeout};
                WORD_STATUS:     read_value = {8'h00, stat_free_pages, 8'h00, stat_links_taken, stat_lock};
                WORD_TIMEFRAMES: read_value = {16'h0000, timeframes};
                WORD_LAST_ORBIT: read_value = {16'h0000, stat_last_orbit};
                default:         read_value = '0;
            endcase
        end
    end

    // CONTROL AND TIMEOUT
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_link_enable <= '0;
        end else if (write_fire && write_address == WORD_CONTROL && write_strobe[0]) begin
            cfg_link_enable <= write_data[3:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cfg_timeout <= TIMEOUT_RESET;
        end else if (write_fire && write_address == WORD_TIMEOUT) begin
            if (write_strobe[0]) begin
                cfg_timeout[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
                cfg_timeout[15:8] <= write_data[15:8];
            end
        end
    end

    // The clear acts at the edge of the write itself, so a read served in the same cycle still sees the old counts.
    assign clear = write_fire && write_address == WORD_CONTROL && write_strobe[1] && write_data[8];

    // TIMEFRAME COUNTER
    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            timeframes <= '0;
        end else if (evt_timeframe) begin
            timeframes <= timeframes + 1'b1;
        end
    end

    // LINK COUNTERS
    for (genvar link = 0; link < 4; link++) begin : g_link
        assign link_events[link] = {
            evt_discarded[link],
            evt_missing[link],
            evt_late[link],
            evt_orbit[link],
            evt_overflow[link],
            evt_sync[link],
            evt_lock_loss[link],
            evt_gap[link],
            evt_protocol[link],
            evt_crc[link],
            evt_frame[link]
        };

        // The gate opens in reset as well, because every counter flop has a synchronous reset.
        assign counter_enable[link] = !rst_n || clear || (|link_events[link]);

        tfb_clock_gate u_counter_gate (
            .clk         (clk),
            .enable      (counter_enable[link]),
            .test_enable (scan_en),
            .gated_clk   (counter_clk[link])
        );

        for (genvar index = 0; index < 16; index++) begin : g_counter
            if (index < LINK_COUNTERS) begin : g_count
                logic [15:0] count;

                always_ff @(posedge counter_clk[link]) begin
                    if (!rst_n || clear) begin
                        count <= '0;
                    end else if (link_events[link][index]) begin
                        count <= count + 1'b1;
                    end
                end

                assign count_table[(link * 16 + index) * 16 +: 16] = count;
            end else begin : g_empty
                assign count_table[(link * 16 + index) * 16 +: 16] = '0;
            end
        end
    end

endmodule
