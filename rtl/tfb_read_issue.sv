// Issues one page buffer read or header slot per cycle against output credits.
module tfb_read_issue #(
    parameter int CREDITS = 10
) (
    input  logic       clk,
    input  logic       rst_n,

    // WALK
    input  logic       walk_valid,
    input  logic       walk_header,
    input  logic       walk_free,
    input  logic       walk_last,
    input  logic [7:0] walk_page,
    input  logic [5:0] walk_words,
    output logic [2:0] queue_count,

    // CREDITS
    input  logic       credit_return,

    // READ REQUEST, REGISTERED
    output logic       read_valid,
    output logic       read_header,
    output logic [1:0] read_group,
    output logic [8:0] read_row,
    output logic       read_last,

    // PAGE RETURN
    output logic       free_valid,
    output logic [7:0] free_page
);

    localparam int DEPTH = 4;

    // ISSUE QUEUE
    logic [DEPTH-1:0]       entry_header;
    logic [DEPTH-1:0]       entry_last;
    logic [DEPTH-1:0][7:0]  entry_page;
    logic [DEPTH-1:0][8:0]  entry_row;
    logic [DEPTH-1:0][1:0]  entry_group;
    logic [DEPTH-1:0][3:0]  entry_beats;
    logic [1:0]             queue_head;
    logic [1:0]             queue_tail;
    logic                   push;
    logic                   pop;
    logic [8:0]             base_row;
    logic [1:0]             base_group;
    logic [3:0]             beats;

    assign push = walk_valid && !walk_free;

    tfb_slot_base u_slot_base (
        .page  (walk_page),
        .row   (base_row),
        .group (base_group)
    );

    assign beats = 4'((7'(walk_words) + 7'd3) >> 2);

    always_ff @(posedge clk) begin
        if (push) begin
            entry_header[queue_tail] <= walk_header;
            entry_last[queue_tail] <= walk_last;
            entry_page[queue_tail] <= walk_page;
            entry_row[queue_tail] <= base_row;
            entry_group[queue_tail] <= base_group;
            entry_beats[queue_tail] <= beats;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            if (push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (pop) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + 3'(push) - 3'(pop);
        end
    end

    // CURRENT ENTRY
    logic       current_valid;
    logic       current_header;
    logic       current_last;
    logic [7:0] current_page;
    logic [8:0] current_row;
    logic [1:0] current_group;
    logic [3:0] current_beats;          // beats left
    logic [3:0] credit;
    logic       issue;
    logic       finish;

    assign issue = current_valid && credit != '0;
    assign finish = issue && (current_header || current_beats == 4'd1);
    assign pop = queue_count != '0 && (!current_valid || finish);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
        end else if (!current_valid || finish) begin
            current_valid <= queue_count != '0;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            current_header <= entry_header[queue_head];
            current_last <= entry_last[queue_head];
            current_page <= entry_page[queue_head];
            current_row <= entry_row[queue_head];
            current_group <= entry_group[queue_head];
            current_beats <= entry_beats[queue_head];
        end else if (issue) begin
            current_beats <= current_beats - 4'd1;
            if (current_group == 2'd2) begin
                current_group <= 2'd0;
                current_row <= current_row + 9'd1;
            end else begin
                current_group <= current_group + 2'd1;
            end
        end
    end

    // CREDITS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit <= 4'(CREDITS);
        end else begin
            credit <= credit - 4'(issue) + 4'(credit_return);
        end
    end

    // READ REQUEST
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        read_header <= current_header;
        read_group <= current_group;
        read_row <= current_row;
        read_last <= current_last && (current_header || current_beats == 4'd1);
    end

    assign free_valid = issue && !current_header && current_beats == 4'd1;
    assign free_page = current_page;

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
            assert (!(push && queue_count == 3'(DEPTH)))
                else $error("read issue: push into a full queue");
            assert (credit <= 4'(CREDITS))
                else $error("read issue: %0d credits, above the bound of %0d", credit, CREDITS);
        end
    end
`endif

endmodule
