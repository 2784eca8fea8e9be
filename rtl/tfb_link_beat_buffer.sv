// Beat buffer between the packer and the page writer, one gated entry per beat.
module tfb_link_beat_buffer #(
    parameter int WIDTH = 287
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             push,
    input  logic [WIDTH-1:0] push_beat,
    input  logic             pop,
    output logic             full,
    output logic             empty,
    output logic [WIDTH-1:0] head
);

    localparam int ENTRIES = 8;

    logic [ENTRIES-1:0][WIDTH-1:0] entries;
    logic [3:0]                    write_index;      // top bit counts laps
    logic [3:0]                    read_index;

    assign full  = (write_index ^ read_index) == 4'b1000;
    assign empty = (write_index == read_index);
    assign head  = entries[read_index[2:0]];

    // INDICES
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
        end else begin
            if (push) begin
                write_index <= write_index + 4'd1;
            end
            if (pop) begin
                read_index <= read_index + 4'd1;
            end
        end
    end

    // ENTRIES
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] entry;

        tfb_clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (write_index[2:0] == 3'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= push_beat;
        end

        assign entries[i] = entry;
    end

endmodule
