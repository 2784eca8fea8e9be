// Free-page bitmap with a two-stage find-first-set and one staged page.
module tfb_free_list #(
    parameter int PAGES = 192,
    parameter int PORTS = 3
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic [PORTS-1:0]      free_valid,
    input  logic [PORTS-1:0][7:0] free_page,

    input  logic                  take,             // a link loads the staged page
    output logic                  staged_valid,
    output logic [7:0]            staged_page,
    output logic [8:0]            staged_row,
    output logic [1:0]            staged_group,

    output logic                  none_free,
    output logic [7:0]            free_count        // bitmap, candidate and staged page
);

    localparam int CHUNKS = PAGES / 16;

    logic [PAGES-1:0]          bitmap;
    logic [PORTS-1:0]          release_valid;
    logic [PORTS-1:0][7:0]     release_page;
    logic [PAGES-1:0]          set_mask;
    logic [PAGES-1:0]          clear_mask;

    logic [CHUNKS-1:0]         chunk_any;
    logic [CHUNKS-1:0][3:0]    chunk_index;
    logic [CHUNKS-1:0]         chunk_select;
    logic                      found;
    logic [7:0]                found_page;
    logic                      took;

    logic                      candidate_valid;
    logic [7:0]                candidate_page;
    logic                      candidate_move;
    logic                      candidate_load;
    logic [8:0]                candidate_row;
    logic [1:0]                candidate_group;

    logic [2:0]                release_count;
    logic                      taken;

    // FREE PORTS
    // Frees are registered first, so a page comes back one cycle later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= '0;
        end else begin
            release_valid <= free_valid;
        end
    end

    always_ff @(posedge clk) begin
        release_page <= free_page;
    end

    always_comb begin
        set_mask = '0;
        for (int port = 0; port < PORTS; port++) begin
            for (int n = 0; n < PAGES; n++) begin
                if (release_valid[port] && release_page[port] == 8'(n)) begin
                    set_mask[n] = 1'b1;
                end
            end
        end
    end

    always_comb begin
        release_count = '0;
        for (int port = 0; port < PORTS; port++) begin
            release_count = release_count + 3'(release_valid[port]);
        end
    end

    // STAGE 1: LOWEST FREE PAGE OF EACH CHUNK
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chunk_any <= '0;
        end else begin
            for (int chunk = 0; chunk < CHUNKS; chunk++) begin
                chunk_any[chunk] <= |bitmap[16*chunk +: 16];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int chunk = 0; chunk < CHUNKS; chunk++) begin
            chunk_index[chunk] <= '0;
            for (int bit_index = 15; bit_index >= 0; bit_index--) begin
                if (bitmap[16*chunk + bit_index]) begin
                    chunk_index[chunk] <= 4'(bit_index);
                end
            end
        end
    end

    // STAGE 2: LOWEST CHUNK
    // Stage 1 still shows the page taken in the previous cycle, so a take is
    // never followed by another in the next cycle.
    always_comb begin
        chunk_select = '0;
        found = 1'b0;
        found_page = '0;
        for (int chunk = 0; chunk < CHUNKS; chunk++) begin
            if (chunk_any[chunk] && !found) begin
                chunk_select[chunk] = 1'b1;
                found = 1'b1;
                found_page = {4'(chunk), chunk_index[chunk]};
            end
        end
    end

    assign candidate_move = candidate_valid && (!staged_valid || take);
    assign candidate_load = found && !took && (!candidate_valid || candidate_move);

    always_comb begin
        clear_mask = '0;
        for (int chunk = 0; chunk < CHUNKS; chunk++) begin
            for (int bit_index = 0; bit_index < 16; bit_index++) begin
                clear_mask[16*chunk + bit_index] = candidate_load && chunk_select[chunk] &&
                                                   chunk_index[chunk] == 4'(bit_index);
            end
        end
    end

    // BITMAP
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bitmap <= '1;
            took <= 1'b0;
        end else begin
            bitmap <= (bitmap & ~clear_mask) | set_mask;
            took <= candidate_load;
        end
    end

    // CANDIDATE AND STAGED PAGE
    tfb_slot_base u_slot_base (
        .page  (candidate_page),
        .row   (candidate_row),
        .group (candidate_group)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            staged_valid <= 1'b0;
        end else begin
            candidate_valid <= candidate_load || (candidate_valid && !candidate_move);
            staged_valid <= candidate_move || (staged_valid && !take);
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_load) begin
            candidate_page <= found_page;
        end
        if (candidate_move) begin
            staged_page <= candidate_page;
            staged_row <= candidate_row;
            staged_group <= candidate_group;
        end
    end

    // FREE COUNT
    // A take is counted one cycle late, which only delays an overflow.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taken <= 1'b0;
            free_count <= 8'(PAGES);
        end else begin
            taken <= take;
            free_count <= free_count + 8'(release_count) - 8'(taken);
        end
    end

    assign none_free = free_count == '0;

endmodule
