// Hands the staged free page to one link that has none, round-robin.
module tfb_allocator (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] page_needed,
    input  logic       staged_valid,
    output logic [3:0] page_load,
    output logic       take
);

    logic [3:0] priority_mask;               // links after the last one served
    logic [3:0] upper;
    logic [3:0] candidates;

    assign upper = page_needed & priority_mask;
    assign candidates = upper != '0 ? upper : page_needed;
    always_comb begin
        page_load[0] = staged_valid && candidates[0];
        page_load[1] = staged_valid && candidates[1] && !candidates[0];
        page_load[2] = staged_valid && candidates[2] && candidates[1:0] == '0;
        page_load[3] = staged_valid && candidates[3] && candidates[2:0] == '0;
    end

    assign take = page_load != '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            priority_mask <= '1;
        end else if (take) begin
            priority_mask <= {page_load[2:0] != '0, page_load[1:0] != '0, page_load[0], 1'b0};
        end
    end

endmodule
