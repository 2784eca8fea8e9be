// One half of the reset handshake between the two FIFO halves.
module tfb_link_reset_half #(
    parameter int CLEARED_CYCLES = 4       // cleared stays high at least this long
) (
    input  logic clk,
    input  logic reset,                    // own domain, at least four cycles of the slower clock
    input  logic ready,                    // this half may stop for the other half's request
    input  logic other_request,            // asynchronous
    input  logic other_cleared,            // asynchronous
    output logic request,
    output logic cleared,
    output logic held,
    output logic clear_pointer,
    output logic other_request_sync
);

    localparam int COUNT_WIDTH = $clog2(CLEARED_CYCLES);

    logic                   reset_delayed;
    logic                   other_cleared_sync;
    logic                   seen;
    logic [COUNT_WIDTH-1:0] cleared_count;

    logic enter;
    logic leave;

    // SYNCHRONIZERS
    tfb_sync #(
        .WIDTH (2)
    ) u_sync (
        .clk   (clk),
        .rst_n (!reset),
        .d     ({other_request, other_cleared}),
        .q     ({other_request_sync, other_cleared_sync})
    );

    // REQUEST
    // The request rises two cycles after the reset, which on the rx side is after
    // the last FIFO write. The core side then has the final write pointer when the
    // request arrives and can drain the FIFO first.
    always_ff @(posedge clk) begin
        reset_delayed <= reset;
        request       <= reset_delayed;
    end

    // HOLD
    assign enter = reset || request || (other_request_sync && ready);
    assign leave = !other_request_sync && seen && cleared && (cleared_count == '0);

    always_ff @(posedge clk) begin
        held <= enter || (held && !leave);
    end

    // OTHER HALF CLEARED
    // Cleared is only taken once no request is visible, so a cleared level left over
    // from an earlier handshake has gone by then.
    always_ff @(posedge clk) begin
        if (reset || request || other_request_sync) begin
            seen <= 1'b0;
        end else if (held && other_cleared_sync) begin
            seen <= 1'b1;
        end
    end

    // OWN POINTERS CLEARED
    assign clear_pointer = held && (seen || other_request_sync || cleared);

    always_ff @(posedge clk) begin
        if (reset) begin
            cleared <= 1'b0;
        end else begin
            cleared <= clear_pointer;
        end
    end

    always_ff @(posedge clk) begin
        if (!clear_pointer) begin
            cleared_count <= COUNT_WIDTH'(CLEARED_CYCLES - 1);
        end else if (cleared_count != '0) begin
            cleared_count <= cleared_count - 1'b1;
        end
    end

endmodule
