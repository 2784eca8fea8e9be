// Block, packet and heartbeat frame parser with the orbit check.
module tfb_link_parser (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_enable,
    input  logic        word_valid,
    input  logic [1:0]  word_header,
    input  logic [63:0] word_data,
    input  logic        link_loss,
    output logic        store_valid,
    output logic [63:0] store_word,
    output logic        close_valid,
    output logic [6:0]  close_flags,
    output logic [15:0] close_orbit,
    output logic        evt_frame,
    output logic        evt_crc,
    output logic        evt_protocol,
    output logic        evt_gap,
    output logic        evt_lock_loss,
    output logic        evt_sync,
    output logic        evt_orbit
);

    localparam logic [1:0] SYNC_DATA      = 2'b01;
    localparam logic [1:0] SYNC_CONTROL   = 2'b10;
    localparam logic [7:0] TYPE_IDLE      = 8'h1E;
    localparam logic [7:0] TYPE_HEARTBEAT = 8'h78;
    localparam logic [7:0] TYPE_HEADER    = 8'h33;
    localparam logic [7:0] TYPE_TRAILER   = 8'h87;

    // DECODE
    logic        control;
    logic [7:0]  block_type;
    logic [63:0] word;
    logic        data_word;
    logic        heartbeat;
    logic        packet_header;
    logic        trailer;
    logic        bad_type;
    logic        sync_error;
    logic        loss;

    assign control    = word_valid && (word_header == SYNC_CONTROL);
    assign block_type = word_data[7:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_word     <= 1'b0;
            heartbeat     <= 1'b0;
            packet_header <= 1'b0;
            trailer       <= 1'b0;
            bad_type      <= 1'b0;
            sync_error    <= 1'b0;
            loss          <= 1'b0;
        end else begin
            data_word     <= word_valid && (word_header == SYNC_DATA);
            heartbeat     <= control && (block_type == TYPE_HEARTBEAT);
            packet_header <= control && (block_type == TYPE_HEADER);
            trailer       <= control && (block_type == TYPE_TRAILER);
            bad_type      <= control && (block_type != TYPE_IDLE) && (block_type != TYPE_HEARTBEAT)
                          && (block_type != TYPE_HEADER) && (block_type != TYPE_TRAILER);
            sync_error    <= word_valid && (word_header[1] == word_header[0]);
            loss          <= link_loss;
        end
    end

    always_ff @(posedge clk) begin
        word <= word_data;
    end

    // CRC
    logic [31:0] crc;
    logic        frame_open;
    logic        in_packet;

    tfb_link_crc u_crc (
        .clk    (clk),
        .word   (word_data),
        .start  (frame_open && packet_header),
        .update (frame_open && data_word && in_packet),
        .crc    (crc)
    );

    // CHECKS
    logic [7:0]  packet_length;
    logic [8:0]  packet_count;             // saturates at 256
    logic [31:0] next_orbit;               // last heartbeat's orbit plus one
    logic        next_orbit_valid;         // a heartbeat seen since the last loss
    logic        opened_in_order;          // opening orbit followed the one before
    logic [15:0] open_orbit;
    logic        crc_flag;
    logic        protocol_flag;
    logic        sync_flag;

    logic orbit_match;
    logic count_match;
    logic crc_error;
    logic protocol_error;
    logic close;
    logic keep;
    logic gap;
    logic orbit_error;

    assign orbit_match = next_orbit_valid && (word[63:32] == next_orbit);
    assign count_match = (word[15:8] == packet_length) && (packet_count == {1'b0, packet_length});

    assign crc_error      = frame_open && trailer && in_packet && (word[63:32] != crc);
    assign protocol_error = frame_open && (bad_type
                                       || (data_word && !in_packet)
                                       || (packet_header && in_packet)
                                       || (trailer && !(in_packet && count_match))
                                       || (heartbeat && in_packet));

    assign close       = frame_open && (heartbeat || loss);
    assign keep        = frame_open && (packet_header || trailer || (data_word && in_packet));
    assign gap         = heartbeat && !orbit_match;
    assign orbit_error = !(opened_in_order || (heartbeat && orbit_match));

    // FRAME STATE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_open       <= 1'b0;
            in_packet        <= 1'b0;
            next_orbit_valid <= 1'b0;
            crc_flag         <= 1'b0;
            protocol_flag    <= 1'b0;
            sync_flag        <= 1'b0;
        end else if (loss) begin
            frame_open       <= 1'b0;
            in_packet        <= 1'b0;
            next_orbit_valid <= 1'b0;
        end else if (heartbeat) begin
            frame_open       <= cfg_enable;
            in_packet        <= 1'b0;
            next_orbit_valid <= 1'b1;
            crc_flag         <= 1'b0;
            protocol_flag    <= 1'b0;
            sync_flag        <= 1'b0;
        end else if (frame_open) begin
            if (packet_header) begin
                in_packet <= 1'b1;
            end else if (trailer) begin
                in_packet <= 1'b0;
            end
            crc_flag      <= crc_flag || crc_error;
            protocol_flag <= protocol_flag || protocol_error;
            sync_flag     <= sync_flag || sync_error;
        end
    end

    always_ff @(posedge clk) begin
        if (heartbeat) begin
            next_orbit      <= word[63:32] + 32'd1;
            open_orbit      <= word[47:32];
            opened_in_order <= orbit_match;
        end
    end

    always_ff @(posedge clk) begin
        if (packet_header) begin
            packet_length <= word[15:8];
            packet_count  <= '0;
        end else if (data_word && !packet_count[8]) begin
            packet_count <= packet_count + 9'd1;
        end
    end

    // OUTPUTS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            store_valid   <= 1'b0;
            close_valid   <= 1'b0;
            evt_frame     <= 1'b0;
            evt_crc       <= 1'b0;
            evt_protocol  <= 1'b0;
            evt_gap       <= 1'b0;
            evt_lock_loss <= 1'b0;
            evt_sync      <= 1'b0;
            evt_orbit     <= 1'b0;
        end else begin
            store_valid   <= keep;
            close_valid   <= close;
            evt_frame     <= close;
            evt_crc       <= crc_error;
            evt_protocol  <= protocol_error;
            evt_gap       <= close && gap;
            evt_lock_loss <= loss;
            evt_sync      <= sync_error;
            evt_orbit     <= close && orbit_error;
        end
    end

    always_ff @(posedge clk) begin
        store_word  <= word;
        close_orbit <= open_orbit;
        close_flags <= {orbit_error, 1'b0, sync_flag, loss, gap, protocol_flag || protocol_error, crc_flag};
    end

endmodule
