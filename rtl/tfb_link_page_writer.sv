// Page write port, each transfer held in flops until its grant.
module tfb_link_page_writer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         buffer_empty,
    input  logic [286:0] head,             // {flags, orbit, frame end, words, last, data}
    output logic         pop,
    input  logic         wr_gnt,
    output logic         wr_req,
    output logic [255:0] wr_data,
    output logic         wr_last,
    output logic [5:0]   wr_words,
    output logic         wr_frame_end,
    output logic [15:0]  wr_orbit,
    output logic [6:0]   wr_flags
);

    logic free;
    logic load;
    logic port_clk;

    // The top ignores wr_req in the grant cycle, so the next beat is offered after it.
    assign free = !wr_req || wr_gnt;
    assign load = free && !buffer_empty;
    assign pop  = load;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_req <= 1'b0;
        end else if (free) begin
            wr_req <= !buffer_empty;
        end
    end

    // PORT REGISTER
    tfb_clock_gate u_gate (
        .clk         (clk),
        .enable      (load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
        wr_data <= head[255:0];
        if (!rst_n) begin
            wr_last      <= 1'b0;
            wr_words     <= '0;
            wr_frame_end <= 1'b0;
            wr_orbit     <= '0;
            wr_flags     <= '0;
        end else begin
            wr_last      <= head[256];
            wr_words     <= head[262:257];
            wr_frame_end <= head[263];
            wr_orbit     <= head[279:264];
            wr_flags     <= head[286:280];
        end
    end

endmodule
