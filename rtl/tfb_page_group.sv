// One group of the page buffer: four macros with their input and output registers.
module tfb_page_group (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    input  logic            access_valid,
    input  logic            access_write,
    input  logic [8:0]      access_row,
    input  logic [3:0][63:0] write_data,

    input  logic            capture,          // read data of this group arrive at this edge
    output logic [3:0][63:0] read_data
);

    logic       macro_enable;
    logic       macro_write;
    logic [8:0] macro_address;
    logic       data_load;

    // MACRO INPUT REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            macro_enable <= 1'b0;
            macro_write <= 1'b0;
        end else begin
            macro_enable <= access_valid;
            macro_write <= access_write;
        end
    end

    always_ff @(posedge clk) begin
        macro_address <= access_row;
    end

    assign data_load = access_valid && access_write;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic        data_clk;
        logic        output_clk;
        logic [63:0] macro_data_in;
        logic [63:0] macro_data_out;
        logic [63:0] captured;

        tfb_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (data_load),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            macro_data_in <= write_data[lane];
        end

        tfb_sram u_sram (
            .clk        (clk),
            .enable     (macro_enable),
            .write      (macro_write),
            .address    (macro_address),
            .write_data (macro_data_in),
            .read_data  (macro_data_out)
        );

        // OUTPUT REGISTER
        // Nothing may sit between the macro and this register, because the
        // macro's clock-to-output leaves under 1.5 ns of the cycle.
        tfb_clock_gate u_output_gate (
            .clk         (clk),
            .enable      (capture),
            .test_enable (scan_en),
            .gated_clk   (output_clk)
        );

        always_ff @(posedge output_clk) begin
            captured <= macro_data_out;
        end

        assign read_data[lane] = captured;
    end

endmodule
