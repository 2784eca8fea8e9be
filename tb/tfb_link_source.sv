`timescale 1ns/1ps
module tfb_link_source (
    input  logic        rx_clk,
    input  int          link,
    output logic [63:0] rx_data,
    output logic [1:0]  rx_header
);

  import tfb_tb_pkg::*;

  logic [65:0] block;

  initial begin
    rx_data = '0;
    rx_header = SYNC_CONTROL;
    block = '0;
  end

  always @(posedge rx_clk) begin
    if (board != null) begin
      block = board.links[link].next_block($realtime);
      rx_header <= block[65:64];
      rx_data <= block[63:0];
    end
  end

endmodule
