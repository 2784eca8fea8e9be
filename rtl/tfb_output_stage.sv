// Output FIFO, two-entry next-beat queue and the output register at the pins.
module tfb_output_stage #(
    parameter int DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         transport_valid,
    input  logic         transport_last,
    input  logic [255:0] transport_data,

    output logic [255:0] out_data,
    output logic         out_valid,
    output logic         out_last,
    input  logic         out_ready,

    output logic         credit_return      // a beat moved to the output register
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    // OUTPUT FIFO
    logic [DEPTH-1:0][256:0]  fifo_entry;
    logic [POINTER_BITS-1:0]  fifo_read;
    logic [POINTER_BITS-1:0]  fifo_write;
    logic [POINTER_BITS:0]    fifo_count;
    logic                     fifo_push;
    logic                     fifo_pop;
    logic                     fifo_nonempty;
    logic [256:0]             fifo_head;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_fifo_entry
        logic         entry_clk;
        logic [256:0] stored;

        tfb_clock_gate u_gate (
            .clk         (clk),
            .enable      (fifo_push && fifo_write == POINTER_BITS'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {transport_last, transport_data};
        end

        assign fifo_entry[entry] = stored;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fifo_read <= '0;
            fifo_write <= '0;
            fifo_count <= '0;
        end else begin
            if (fifo_push) begin
                fifo_write <= fifo_write + 1'b1;
            end
            if (fifo_pop) begin
                fifo_read <= fifo_read + 1'b1;
            end
            fifo_count <= fifo_count + (POINTER_BITS+1)'(fifo_push) - (POINTER_BITS+1)'(fifo_pop);
        end
    end

    assign fifo_nonempty = fifo_count != '0;
    assign fifo_head = fifo_entry[fifo_read];

    // NEXT-BEAT QUEUE
    // Filled from registered state only. The head entry and the output
    // register follow out_ready directly, and the fill side learns of a taken
    // beat one cycle later through credit_return.
    logic [1:0][256:0] next_entry;
    logic [1:0]        next_valid;
    logic              next_head;
    logic              next_tail;
    logic [1:0]        occupancy;
    logic [1:0]        occupancy_now;
    logic              source_valid;
    logic              fill;
    logic [256:0]      fill_beat;

    assign occupancy_now = occupancy - 2'(credit_return);
    assign source_valid = fifo_nonempty || transport_valid;
    assign fill = source_valid && occupancy_now != 2'd2;
    assign fill_beat = fifo_nonempty ? fifo_head : {transport_last, transport_data};
    assign fifo_pop = fill && fifo_nonempty;
    assign fifo_push = transport_valid && (fifo_nonempty || occupancy_now == 2'd2);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_valid <= '0;
            next_tail <= 1'b0;
            occupancy <= '0;
        end else begin
            if (credit_return) begin
                next_valid[!next_head] <= 1'b0;
            end
            if (fill) begin
                next_valid[next_tail] <= 1'b1;
                next_tail <= !next_tail;
            end
            occupancy <= occupancy_now + 2'(fill);
        end
    end

    always_ff @(posedge clk) begin
        if (fill) begin
            next_entry[next_tail] <= fill_beat;
        end
    end

    // OUTPUT REGISTER
    // out_ready reaches only the lane clock gates, out_valid, out_last, the
    // head pointer and credit_return. With the queue empty the fill beat falls
    // through, since it is written to the head entry at the same edge.
    logic         take_enable;
    logic         pick_valid;
    logic [256:0] pick_beat;

    assign take_enable = !out_valid || out_ready;
    assign pick_valid = next_valid[next_head] || source_valid;
    assign pick_beat = next_valid[next_head] ? next_entry[next_head] : fill_beat;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            next_head <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            if (take_enable) begin
                out_valid <= pick_valid;
                out_last <= pick_valid && pick_beat[256];
                next_head <= next_head ^ pick_valid;
            end
            credit_return <= take_enable && pick_valid;
        end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_out_lane
        logic        lane_clk;
        logic [63:0] lane_data;

        tfb_clock_gate u_gate (
            .clk         (clk),
            .enable      (take_enable),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            lane_data <= pick_beat[64*lane +: 64];
        end

        assign out_data[64*lane +: 64] = lane_data;
    end

    // ASSERTIONS
    // Checked only once this module has been reset in the simulation: reset_seen is set while rst_n is low, and no
    // random start can set it, since its initial value is given here (gate-level simulation starts the registers at
    // random values or all ones, and the synchronized reset reaches this module some cycles later).
`ifndef SYNTHESIS
    bit reset_seen = 1'b0;
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (!(fifo_push && fifo_count == (POINTER_BITS+1)'(DEPTH)))
                else $error("output stage: push into a full FIFO");
            assert (!(fill && next_valid[next_tail] && !(credit_return && next_tail != next_head)))
                else $error("output stage: refill of a valid slot without a credit");
        end
    end
`endif

endmodule
