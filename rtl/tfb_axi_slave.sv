// AXI4-Lite slave in axi_clk, passing accesses to the core_clk register bank.
module tfb_axi_slave (
    input  logic        clk,
    input  logic        rst_n,               // axi reset, synchronized
    input  logic        rst_in_n,            // axi reset as it enters at its pin
    input  logic        rst_early_n,         // the same reset one axi cycle ahead
    input  logic        core_rst_n,          // the bank's reset, core_clk

    // The two low address bits are ignored, and only the data and strobe bits of fields are stored.
    /* verilator lint_off UNUSEDSIGNAL */
    // WRITE CHANNELS
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,

    // READ CHANNELS
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    /* verilator lint_on UNUSEDSIGNAL */

    // REGISTER BANK, CORE_CLK
    output logic        write_request,
    output logic [9:0]  write_address,       // word address
    output logic [15:0] write_data,          // the bits that the register map uses
    output logic [1:0]  write_strobe,
    input  logic        write_ack,
    input  logic        write_error,
    output logic        read_request,
    output logic [9:0]  read_address,
    input  logic        read_ack,
    input  logic [31:0] read_data,
    input  logic        read_error
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    logic       channel_rst_n;
    logic       accept;
    logic [1:0] address_history;
    logic [1:0] data_history;
    logic [1:0] read_history;
    logic       address_take;
    logic       data_take;
    logic       response_take;
    logic       write_done;
    logic       address_full;
    logic       address_full_next;
    logic       data_full;
    logic       data_full_next;
    logic       write_response_next;
    logic       read_take;
    logic       read_data_take;
    logic       read_done;
    logic       read_pending_next;
    logic       read_response_next;

    // The bank runs on core_clk, which has a rising edge at every axi_clk edge and one between. A request and its
    // fields are held until the bank's acknowledge is seen, and the acknowledge is held until the request falls,
    // so every signal that crosses is stable for at least one core_clk cycle and the paths are timed as single
    // core_clk cycles both ways.

    // The readies are low at every edge where the slave is in reset, and from the first axi edge after the bank
    // enters reset until it has left it. A transfer taken at the axi edge where the bank enters reset waits in the
    // slave and is served after the reset.
    assign accept = rst_early_n && core_rst_n;

    // The master is reset by the reset input itself, so an access in progress gets no response (Interface, Resets
    // of one domain). The channel state, the valids among it, is therefore also cleared at every edge where the
    // input is low, which is four edges before the synchronized reset acts: a pulse shorter than that has ended
    // before rst_n falls. The input enters here as a synchronous reset under its 8.68 ns bound; the synchronized
    // reset that follows holds the channels until the bank can take requests again.
    assign channel_rst_n = rst_n && rst_in_n;

    // A ready rises only after its valid has been seen at three edges in a row. A reset input that was released
    // just before the valid rose has by then reached rst_early_n or core_rst_n, because the reset synchronizer
    // takes three edges. A transfer is therefore never taken in the cycles before a reset acts on it.
    always_ff @(posedge clk) begin
        if (!channel_rst_n) begin
            address_history <= '0;
            data_history    <= '0;
            read_history    <= '0;
        end else begin
            address_history <= {address_history[0], s_axi_awvalid && !address_take};
            data_history    <= {data_history[0], s_axi_wvalid && !data_take};
            read_history    <= {read_history[0], s_axi_arvalid && !read_take};
        end
    end

    // WRITE CHANNELS
    assign address_take  = s_axi_awvalid && s_axi_awready;
    assign data_take     = s_axi_wvalid && s_axi_wready;
    assign response_take = s_axi_bvalid && s_axi_bready;
    assign write_request = address_full && data_full;

    // An acknowledge is not taken at an edge where the bank is reset. The request stays up and the bank serves it
    // again once it has left reset, so no response comes from a bank that is being reset.
    assign write_done    = write_request && write_ack && core_rst_n;

    always_comb begin
        address_full_next = address_full;
        if (address_take) begin
            address_full_next = 1'b1;
        end else if (write_done) begin
            address_full_next = 1'b0;
        end
    end

    always_comb begin
        data_full_next = data_full;
        if (data_take) begin
            data_full_next = 1'b1;
        end else if (write_done) begin
            data_full_next = 1'b0;
        end
    end

    always_comb begin
        write_response_next = s_axi_bvalid;
        if (write_done) begin
            write_response_next = 1'b1;
        end else if (response_take) begin
            write_response_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!channel_rst_n) begin
            address_full  <= 1'b0;
            data_full     <= 1'b0;
            s_axi_bvalid  <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
        end else begin
            address_full  <= address_full_next;
            data_full     <= data_full_next;
            s_axi_bvalid  <= write_response_next;
            s_axi_awready <= accept && s_axi_awvalid && address_history == 2'b11
                             && !address_full_next && !write_response_next;
            s_axi_wready  <= accept && s_axi_wvalid && data_history == 2'b11
                             && !data_full_next && !write_response_next;
        end
    end

    // Address, data and strobe are read only while their full flag is set, so they have no reset.
    always_ff @(posedge clk) begin
        if (address_take) begin
            write_address <= s_axi_awaddr[11:2];
        end
    end

    always_ff @(posedge clk) begin
        if (data_take) begin
            write_data   <= s_axi_wdata[15:0];
            write_strobe <= s_axi_wstrb[1:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!channel_rst_n) begin
            s_axi_bresp <= RESP_OKAY;
        end else if (write_done) begin
            s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
        end
    end

    // READ CHANNELS
    assign read_take      = s_axi_arvalid && s_axi_arready;
    assign read_data_take = s_axi_rvalid && s_axi_rready;
    assign read_done      = read_request && read_ack && core_rst_n;

    always_comb begin
        read_pending_next = read_request;
        if (read_take) begin
            read_pending_next = 1'b1;
        end else if (read_done) begin
            read_pending_next = 1'b0;
        end
    end

    always_comb begin
        read_response_next = s_axi_rvalid;
        if (read_done) begin
            read_response_next = 1'b1;
        end else if (read_data_take) begin
            read_response_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!channel_rst_n) begin
            read_request  <= 1'b0;
            s_axi_rvalid  <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            read_request  <= read_pending_next;
            s_axi_rvalid  <= read_response_next;
            s_axi_arready <= accept && s_axi_arvalid && read_history == 2'b11
                             && !read_pending_next && !read_response_next;
        end
    end

    always_ff @(posedge clk) begin
        if (read_take) begin
            read_address <= s_axi_araddr[11:2];
        end
    end

    always_ff @(posedge clk) begin
        if (!channel_rst_n) begin
            s_axi_rresp <= RESP_OKAY;
        end else if (read_done) begin
            s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
        end
    end

    // Read data matter only with rvalid.
    always_ff @(posedge clk) begin
        if (read_done) begin
            s_axi_rdata <= read_data;
        end
    end

endmodule
