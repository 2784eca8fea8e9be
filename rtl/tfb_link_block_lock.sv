// Block lock on the sync headers, with the write decision for each block.
module tfb_link_block_lock (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] header,
    output logic       block_write,        // aligned with the descrambled block
    output logic [1:0] block_header,
    output logic       lock_late           // to core_clk
);

    logic       locked;
    logic [5:0] count;                     // valid run while hunting, window position while locked
    logic [3:0] invalid_count;
    logic       locked_delayed;

    logic header_valid;
    logic lose;

    assign header_valid = header[1] ^ header[0];
    assign lose         = locked && !header_valid && (invalid_count == 4'd15);

    // LOCK STATE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            locked        <= 1'b0;
            count         <= '0;
            invalid_count <= '0;
        end else if (!locked) begin
            if (!header_valid) begin
                count <= '0;
            end else if (count == 6'd63) begin
                locked        <= 1'b1;
                count         <= '0;
                invalid_count <= '0;
            end else begin
                count <= count + 6'd1;
            end
        end else if (lose) begin
            locked        <= 1'b0;
            count         <= '0;
            invalid_count <= '0;
        end else begin
            count <= count + 6'd1;
            if (count == 6'd63) begin
                invalid_count <= '0;
            end else if (!header_valid) begin
                invalid_count <= invalid_count + 4'd1;
            end
        end
    end

    // WRITE DECISION
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            block_write <= 1'b0;
        end else begin
            block_write <= locked && !lose;
        end
    end

    always_ff @(posedge clk) begin
        block_header <= header;
    end

    // LOCK STATUS
    // The status leaves two cycles after the last write that lock allowed, so the
    // core side has the final write pointer when it sees the loss. These two flops
    // take no reset, to keep that order through an rx reset as well.
    always_ff @(posedge clk) begin
        locked_delayed <= locked;
        lock_late      <= locked_delayed;
    end

endmodule
