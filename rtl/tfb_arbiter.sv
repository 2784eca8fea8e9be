// Bank-group arbiter: the merger's read wins, writers are served round-robin.
module tfb_arbiter (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            read_request,
    input  logic [8:0]      read_row,
    input  logic [3:0]      write_request,
    input  logic [3:0][8:0] write_row,
    output logic [3:0]      write_grant,     // this cycle, to the write ports

    // REGISTERED GRANT
    output logic            access_valid,
    output logic            access_write,
    output logic [3:0]      access_link,     // one-hot, selects the write data
    output logic [8:0]      access_row
);

    logic [3:0] priority_mask;               // links after the last one served
    logic [3:0] upper;
    logic [3:0] upper_first;
    logic [3:0] request_first;
    logic [3:0] winner;
    logic [8:0] row;

    // Both priority encoders work in parallel, so the request from the
    // partition crosses as few levels as possible.
    assign upper = write_request & priority_mask;

    always_comb begin
        upper_first[0] = upper[0];
        upper_first[1] = upper[1] && !upper[0];
        upper_first[2] = upper[2] && upper[1:0] == '0;
        upper_first[3] = upper[3] && upper[2:0] == '0;
        request_first[0] = write_request[0];
        request_first[1] = write_request[1] && !write_request[0];
        request_first[2] = write_request[2] && write_request[1:0] == '0;
        request_first[3] = write_request[3] && write_request[2:0] == '0;
    end

    assign winner = upper != '0 ? upper_first : request_first;
    assign write_grant = read_request ? 4'd0 : winner;

    always_comb begin
        row = read_request ? read_row : 9'd0;
        for (int link = 0; link < 4; link++) begin
            row = row | (write_row[link] & {9{write_grant[link]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            priority_mask <= '1;
            access_valid <= 1'b0;
            access_write <= 1'b0;
            access_link <= '0;
        end else begin
            if (write_grant != '0) begin
                priority_mask <= {write_grant[2:0] != '0, write_grant[1:0] != '0, write_grant[0], 1'b0};
            end
            access_valid <= read_request || write_request != '0;
            access_write <= !read_request && write_request != '0;
            access_link <= write_grant;
        end
    end

    always_ff @(posedge clk) begin
        access_row <= row;
    end

endmodule
