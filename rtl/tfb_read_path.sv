// Read tags through the page buffer, the header register and the transport register.
module tfb_read_path (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // READ REQUEST
    input  logic                  read_valid,
    input  logic                  read_header,
    input  logic [1:0]            read_group,
    input  logic                  read_last,

    // HEADER
    input  logic                  header_load,
    input  logic [191:0]          header_data,
    output logic                  header_done,

    // GROUP OUTPUT REGISTERS
    output logic [2:0]            capture,
    input  logic [2:0][3:0][63:0] group_data,

    // TRANSPORT REGISTER
    output logic                  transport_valid,
    output logic                  transport_last,
    output logic [255:0]          transport_data
);

    // TAG PIPELINE
    // Stage 0 moves with the grant register, stage 1 with the macro input
    // register, stage 2 with the macro clock edge, stage 3 with the output register.
    logic [3:0]       tag_valid;
    logic [3:0]       tag_header;
    logic [3:0][1:0]  tag_group;
    logic [3:0]       tag_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid <= '0;
        end else begin
            tag_valid <= {tag_valid[2:0], read_valid};
        end
    end

    always_ff @(posedge clk) begin
        tag_header <= {tag_header[2:0], read_header};
        tag_group <= {tag_group[2:0], read_group};
        tag_last <= {tag_last[2:0], read_last};
    end

    always_comb begin
        for (int group = 0; group < 3; group++) begin
            capture[group] = tag_valid[2] && !tag_header[2] && tag_group[2] == 2'(group);
        end
    end

    assign header_done = tag_valid[3] && tag_header[3];

    // HEADER REGISTER
    logic [2:0][63:0] header;

    for (genvar lane = 0; lane < 3; lane++) begin : g_header_lane
        logic        header_clk;
        logic [63:0] stored;

        tfb_clock_gate u_gate (
            .clk         (clk),
            .enable      (header_load),
            .test_enable (scan_en),
            .gated_clk   (header_clk)
        );

        always_ff @(posedge header_clk) begin
            stored <= header_data[64*lane +: 64];
        end

        assign header[lane] = stored;
    end

    // LANE SELECTS
    // The transport register's multiplexer select, decoded and registered once for each 64-bit lane from the stage-2
    // tag, so that each lane's 64 multiplexers hang on registers of their own. Decoded from the stage-3 tag, one
    // select fanned out over all four columns, and its buffer tree took 5.4 ns of the worst path at the slow corner
    // (run top_signoff_4).
    // The copies hold the same values, so synthesis would merge them into one register: the keep attribute on their
    // process holds them apart (four copies of a select without it gave one register, a test synthesis of this
    // module).
    logic [3:0]       lane_header;
    logic [3:0][2:0]  lane_group;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_select
        (* keep *) always_ff @(posedge clk) begin
            lane_header[lane] <= tag_header[2];
            for (int group = 0; group < 3; group++) begin
                lane_group[lane][group] <= tag_group[2] == 2'(group) || (group == 0 && tag_group[2] == 2'd3);
            end
        end
    end

    // TRANSPORT REGISTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            transport_valid <= 1'b0;
            transport_last <= 1'b0;
        end else begin
            transport_valid <= tag_valid[3];
            transport_last <= tag_valid[3] && tag_last[3];
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_header[lane]) begin
                transport_data[64*lane +: 64] <= lane < 3 ? header[lane % 3] : 64'd0;
            end else begin
                transport_data[64*lane +: 64] <= ({64{lane_group[lane][0]}} & group_data[0][lane])
                                               | ({64{lane_group[lane][1]}} & group_data[1][lane])
                                               | ({64{lane_group[lane][2]}} & group_data[2][lane]);
            end
        end
    end

endmodule
