// Selects the granted link's beat for one group, lane by lane.
module tfb_write_steer (
    input  logic [3:0]             link_select,     // one-hot, from the grant register
    input  logic [3:0][255:0]      link_data,
    output logic [3:0][63:0]       lane_data
);

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_data[lane] = '0;
            for (int link = 0; link < 4; link++) begin
                lane_data[lane] = lane_data[lane] |
                                  (link_data[link][64*lane +: 64] & {64{link_select[link]}});
            end
        end
    end

endmodule
