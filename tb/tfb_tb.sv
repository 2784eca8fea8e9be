`timescale 1ns/1ps
module tfb_tb;

  import tfb_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_TIMEOUT    = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_TIMEFRAMES = 12'h010;
  localparam logic [11:0] REG_LAST_ORBIT = 12'h014;
  localparam logic [31:0] ID_VALUE       = 32'h54464201;
  localparam int TIMEOUT_RESET = 32'h20;
  localparam int PAGES = 192;
  localparam int FREE_IDLE = PAGES - 4;   // every link holds one prefetched page
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // CLOCKS
  real core_period = 8.68;
  real rx_period[4];
  real rx_phase[4];
  logic core_clk = 0;
  logic axi_clk = 0;
  logic [3:0] rx_clk = '0;
  logic scan_clk = 0;
  logic scan_mode = 0;
  bit scan_phase = 0;                      // functional clocks held low at the pins

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    $display("CLOCK core_clk: period %0.3f ns, axi_clk: period %0.3f ns", core_period, 2.0 * core_period);
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      axi_clk = ~axi_clk;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  // rx clocks at -100, -30, +40 and +100 ppm
  initial begin
    rx_period[0] = 10.0 / (1.0 - 100.0e-6);
    rx_period[1] = 10.0 / (1.0 - 30.0e-6);
    rx_period[2] = 10.0 / (1.0 + 40.0e-6);
    rx_period[3] = 10.0 / (1.0 + 100.0e-6);
    rx_phase[0] = 1.3;
    rx_phase[1] = 3.9;
    rx_phase[2] = 6.2;
    rx_phase[3] = 8.6;
    for (int i = 0; i < 4; i++)
      $display("CLOCK rx_clk%0d: period %0.6f ns (%0.1f ppm from 100 MHz), first rising edge at %0.1f ns", i,
               rx_period[i], (10.0 / rx_period[i] - 1.0) * 1.0e6, rx_phase[i]);
  end

  for (genvar i = 0; i < 4; i++) begin : gen_rx_clock
    initial begin
      longint edge_count;
      real next;
      edge_count = 0;
      #0.001;
      forever begin
        next = rx_phase[i] + edge_count * rx_period[i] / 2.0;
        #(next - $realtime);
        rx_clk[i] = ~rx_clk[i];
        edge_count++;
      end
    end
  end

  // scan_clk only in the scan phase
  always begin
    wait (scan_phase);
    #20.0 scan_clk = 1;
    #20.0 scan_clk = 0;
  end

  logic core_clk_pin;
  logic axi_clk_pin;
  logic [3:0] rx_clk_pin;
  logic [3:0] source_clk;

  assign core_clk_pin = core_clk && !scan_phase;
  assign axi_clk_pin = axi_clk && !scan_phase;
  assign rx_clk_pin = rx_clk & {4{!scan_phase}};
  assign source_clk = scan_phase ? {4{scan_clk}} : rx_clk;

  // DUT
  logic [3:0] rx_rst_n = '0;
  logic [63:0] rx_data[4];
  logic [1:0] rx_header[4];
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic [255:0] out_data;
  logic out_valid;
  logic out_last;
  logic out_ready = 1;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [47:0] scan_out;

  tfb_top dut (
      .rx_clk0(rx_clk_pin[0]),
      .rx_clk1(rx_clk_pin[1]),
      .rx_clk2(rx_clk_pin[2]),
      .rx_clk3(rx_clk_pin[3]),
      .rx_rst_n0(rx_rst_n[0]),
      .rx_rst_n1(rx_rst_n[1]),
      .rx_rst_n2(rx_rst_n[2]),
      .rx_rst_n3(rx_rst_n[3]),
      .rx_data0(rx_data[0]),
      .rx_data1(rx_data[1]),
      .rx_data2(rx_data[2]),
      .rx_data3(rx_data[3]),
      .rx_header0(rx_header[0]),
      .rx_header1(rx_header[1]),
      .rx_header2(rx_header[2]),
      .rx_header3(rx_header[3]),
      .out_data(out_data),
      .out_valid(out_valid),
      .out_last(out_last),
      .out_ready(out_ready),
      .core_clk(core_clk_pin),
      .axi_clk(axi_clk_pin),
      .core_rst_n(core_rst_n),
      .axi_rst_n(axi_rst_n),
      .s_axi_awvalid(s_axi_awvalid),
      .s_axi_awready(s_axi_awready),
      .s_axi_awaddr(s_axi_awaddr),
      .s_axi_awprot(3'b000),
      .s_axi_wvalid(s_axi_wvalid),
      .s_axi_wready(s_axi_wready),
      .s_axi_wdata(s_axi_wdata),
      .s_axi_wstrb(s_axi_wstrb),
      .s_axi_bvalid(s_axi_bvalid),
      .s_axi_bready(s_axi_bready),
      .s_axi_bresp(s_axi_bresp),
      .s_axi_arvalid(s_axi_arvalid),
      .s_axi_arready(s_axi_arready),
      .s_axi_araddr(s_axi_araddr),
      .s_axi_arprot(3'b000),
      .s_axi_rvalid(s_axi_rvalid),
      .s_axi_rready(s_axi_rready),
      .s_axi_rdata(s_axi_rdata),
      .s_axi_rresp(s_axi_rresp),
      .scan_clk(scan_clk),
      .scan_en(1'b0),
      .scan_mode(scan_mode),
      .scan_in(48'h0),
      .scan_out(scan_out)
  );

  // LINK SOURCES
  for (genvar i = 0; i < 4; i++) begin : gen_link
    tfb_link_source source (
        .rx_clk(source_clk[i]),
        .link(i),
        .rx_data(rx_data[i]),
        .rx_header(rx_header[i])
    );
  end

  // SAMPLING
  clocking core_sample @(posedge core_clk);
    input out_valid, s_axi_awready, s_axi_wready, s_axi_arready;
  endclocking

  clocking axi_sample @(posedge axi_clk);
    input s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp;
    input s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp;
  endclocking

  realtime axi_edge_time = -1;
  always @(posedge axi_clk)
    axi_edge_time = $realtime;

  // OUTPUT READY
  int ready_mode = 0;                      // 0 high, 1 low, 2 toggle, 3 random
  int ready_pct = 50;

  always @(posedge core_clk) begin
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= 1'b0;
      2: out_ready <= ~out_ready;
      default: out_ready <= $urandom_range(99) < ready_pct;
    endcase
  end

  // OUTPUT MONITOR
  longint cycle = 0;
  longint last_beat_cycle = 0;
  bit monitor_on = 0;
  bit ignore_beats = 0;
  bit held_pending = 0;
  logic [255:0] held_data = '0;
  logic held_last = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (monitor_on) begin
      if ($isunknown(out_valid) || (out_valid && ($isunknown(out_last) || $isunknown(out_data))))
        fail("out_valid, out_last or out_data unknown");
      if (held_pending && !ignore_beats && (out_valid !== 1'b1 || out_data !== held_data || out_last !== held_last))
        fail("output beat changed before it was taken");
      held_pending = out_valid && !out_ready;
      held_data = out_data;
      held_last = out_last;
      if (!ignore_beats && board.in_timeframe && out_ready && !out_valid)
        fail($sformatf("orbit %h: no beat while out_ready is high inside a timeframe", board.last_orbit));
      if (out_valid && out_ready) begin
        last_beat_cycle = cycle;
        if (!ignore_beats)
          board.take_beat(out_data, out_last, cycle);
      end
    end
  end

  // AXI MONITOR
  bit axi_monitor_on = 0;
  bit b_pending = 0;
  bit r_pending = 0;
  logic [1:0] b_held = '0;
  logic [33:0] r_held = '0;

  always @(posedge axi_clk) begin
    if (axi_monitor_on) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("AXI ready or valid unknown");
      if (b_pending && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held))
        fail("bvalid or bresp changed before bready");
      if (r_pending && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held))
        fail("rvalid, rresp or rdata changed before rready");
      b_pending = s_axi_bvalid && !s_axi_bready;
      b_held = s_axi_bresp;
      r_pending = s_axi_rvalid && !s_axi_rready;
      r_held = {s_axi_rresp, s_axi_rdata};
    end
  end

  // AXI MASTER
  task automatic axi_align();
    if ($realtime != axi_edge_time)
      @(axi_sample);
  endtask

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int aw_delay, input int w_delay, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    bit aw_on;
    bit w_on;
    int count;
    axi_align();
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    aw_done = 0;
    w_done = 0;
    count = 0;
    while (!(aw_done && w_done)) begin
      aw_on = !aw_done && count >= aw_delay;
      w_on = !w_done && count >= w_delay;
      s_axi_awvalid <= aw_on;
      s_axi_wvalid <= w_on;
      @(axi_sample);
      count++;
      if (aw_on && axi_sample.s_axi_awready === 1'b1)
        aw_done = 1;
      if (w_on && axi_sample.s_axi_wready === 1'b1)
        w_done = 1;
      if (count > 3000) begin
        fail($sformatf("AXI write %h: address or data never taken", address));
        break;
      end
    end
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    count = 0;
    do begin
      @(axi_sample);
      count++;
    end while (!(axi_sample.s_axi_bvalid === 1'b1 && axi_sample.s_axi_bready === 1'b1) && count < 3000);
    if (count >= 3000)
      fail($sformatf("AXI write %h: no response", address));
    response = axi_sample.s_axi_bresp;
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int count;
    axi_align();
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    count = 0;
    do begin
      @(axi_sample);
      count++;
    end while (axi_sample.s_axi_arready !== 1'b1 && count < 3000);
    s_axi_arvalid <= 0;
    count = 0;
    do begin
      @(axi_sample);
      count++;
    end while (!(axi_sample.s_axi_rvalid === 1'b1 && axi_sample.s_axi_rready === 1'b1) && count < 3000);
    if (count >= 3000)
      fail($sformatf("AXI read %h: no response", address));
    data = axi_sample.s_axi_rdata;
    response = axi_sample.s_axi_rresp;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write_raw(address, data, 4'hF, 0, 0, response);
    if (response != OKAY)
      fail($sformatf("write %h: response %b", address, response));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read_raw(address, data, response);
    if (response != OKAY)
      fail($sformatf("read %h: response %b", address, response));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== value)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, value));
  endtask

  task automatic expect_reg_range(input logic [11:0] address, input int low, input int high, input string name);
    logic [31:0] data;
    read_reg(address, data);
    if ($isunknown(data) || data < low || data > high)
      fail($sformatf("%s (%h) reads %h, expected %0d to %0d", name, address, data, low, high));
  endtask

  // RESETS
  task automatic core_edges(input int count);
    repeat (count) @(core_sample);
  endtask

  task automatic rx_edge(input int link);
    logic previous;
    do begin
      previous = rx_clk[link];
      @(rx_clk);
    end while (!(rx_clk[link] && !previous));
  endtask

  task automatic release_all_resets();
    repeat (4) @(posedge core_clk);
    core_rst_n <= 0;
    axi_rst_n <= 0;
    rx_rst_n <= '0;
    repeat (12) @(posedge core_clk);
    while (axi_clk !== 1'b1)
      @(posedge core_clk);
    rx_rst_n <= '1;
    core_rst_n <= 1;
    axi_rst_n <= 1;
    for (int i = 0; i < 4; i++)
      board.links[i].rx_release();
    repeat (8) @(posedge core_clk);
    monitor_on = 1;
    axi_monitor_on = 1;
  endtask

  // TRAFFIC CONTROL
  int heartbeat_offset[4];

  task automatic set_enable(input logic [3:0] mask);
    write_reg(REG_CONTROL, {28'h0, mask});
    for (int i = 0; i < 4; i++) begin
      board.links[i].enabled = mask[i];
      board.enabled[i] = mask[i];
    end
  endtask

  task automatic setup_links(input int interval, input int fill, input int length_min, input int length_max,
                             input int offset0, input int offset1, input int offset2, input int offset3,
                             input logic [31:0] first_orbit);
    heartbeat_offset[0] = offset0;
    heartbeat_offset[1] = offset1;
    heartbeat_offset[2] = offset2;
    heartbeat_offset[3] = offset3;
    for (int i = 0; i < 4; i++) begin
      $display("LINK %0d: heartbeat every %0d blocks, the first %0d blocks after the start, %0d%% fill", i,
               interval, heartbeat_offset[i] + 200, fill);
      board.links[i].fill_pct = fill;
      board.links[i].length_min = length_min;
      board.links[i].length_max = length_max;
      board.links[i].start(interval, heartbeat_offset[i] + 200, first_orbit);
    end
  endtask

  task automatic set_fill(input int fill);
    for (int i = 0; i < 4; i++)
      board.links[i].fill_pct = fill;
  endtask

  task automatic wait_slots(input int link, input int count);
    int target;
    target = board.links[link].slots + count;
    while (board.links[link].slots < target)
      @(posedge core_clk);
  endtask

  // delay in ns after link 0's next slot
  task automatic wait_quiet(input real delay);
    wait_slots(0, 1);
    #(delay);
  endtask

  task automatic wait_idle_output(input int idle_cycles, input int limit_cycles);
    longint start;
    start = cycle;
    while ((cycle - last_beat_cycle < idle_cycles || board.in_timeframe) && cycle - start < limit_cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_timeframe_sent(input logic [15:0] orbit);
    while (!(board.orbit_seen && board.last_orbit == orbit && !board.in_timeframe))
      @(posedge core_clk);
  endtask

  // Close every data frame with empty ones, then stop all heartbeats at the same orbit.
  task automatic stop_links();
    for (int i = 0; i < 4; i++) begin
      board.links[i].fill_pct = 0;
      board.links[i].use_plan = 0;
    end
    wait_slots(3, 2);
    for (int i = 0; i < 4; i++)
      board.links[i].running = 0;
  endtask

  // REGISTER CHECKS
  task automatic check_registers();
    logic [3:0] locks;
    logic [3:0] taken;
    for (int i = 0; i < 4; i++) begin
      tfb_link_model model;
      logic [11:0] base;
      model = board.links[i];
      base = 12'h100 + 12'(i * 12'h40);
      expect_reg(base + 12'h00, model.count_frames, $sformatf("FRAMES%0d", i));
      expect_reg(base + 12'h04, model.count_crc, $sformatf("CRC%0d", i));
      expect_reg(base + 12'h08, model.count_protocol, $sformatf("PROTOCOL%0d", i));
      expect_reg(base + 12'h0C, model.count_gap, $sformatf("GAP%0d", i));
      expect_reg_range(base + 12'h10, model.count_lock_loss_min, model.count_lock_loss_max,
                       $sformatf("LOCK_LOSS%0d", i));
      expect_reg_range(base + 12'h14, model.count_sync_min, model.count_sync_max, $sformatf("SYNC%0d", i));
      expect_reg(base + 12'h18, board.overflows(i), $sformatf("OVERFLOW%0d", i));
      expect_reg(base + 12'h1C, model.count_orbit, $sformatf("ORBIT%0d", i));
      expect_reg(base + 12'h20, board.late[i], $sformatf("LATE%0d", i));
      expect_reg(base + 12'h24, board.missing[i], $sformatf("MISSING%0d", i));
      expect_reg(base + 12'h28, board.discarded(i), $sformatf("DISCARDED%0d", i));
      locks[i] = model.locked && !model.lock_uncertain;
      taken[i] = board.enabled[i];
    end
    expect_reg(REG_TIMEFRAMES, board.timeframes % 65536, "TIMEFRAMES");
    expect_reg(REG_LAST_ORBIT, board.orbit_seen ? board.last_orbit : 16'h0, "LAST_ORBIT");
    expect_reg(REG_STATUS, {8'h0, 8'(FREE_IDLE), 8'h0, taken, locks}, "STATUS");
  endtask

  // drain and final checks
  task automatic finish_run();
    realtime stop_time;
    stop_links();
    stop_time = $realtime;
    wait_idle_output(1200, 40000);
    board.final_check(stop_time);
    check_registers();
  endtask

  // WORKLOAD RUN
  // The part with out_ready high gives the throughput figures and, up to full_rate_end_ns, the activity for power.
  task automatic run_workload();
    realtime stop_time;
    int lost;
    real rate;
    setup_links(400, 100, 0, 64, 0, 53, 107, 161, 32'h1234FFD0);
    set_enable(4'hF);
    while (cycle < 40000)
      @(posedge core_clk);
    stop_links();
    stop_time = $realtime;
    wait_idle_output(1200, 40000);
    lost = board.words_lost(stop_time);
    rate = board.burst_cycles == 0 ? 0.0 : 100.0 * real'(board.burst_beats) / real'(board.burst_cycles);
    $display("FIGURE words_lost %0d", lost);
    if (board.burst_beats == board.burst_cycles && board.burst_cycles > 0)
      $display("FIGURE out_burst_rate_pct 100");
    else
      $display("FIGURE out_burst_rate_pct %0.3f", $floor(rate * 1000.0) / 1000.0);
    if (board.timeframes_total < 80)
      fail($sformatf("workload: only %0d timeframes", board.timeframes_total));
    if (board.drop_timeframes != 0)
      drop_fail($sformatf("%0d timeframes with a link dropped while out_ready was high", board.drop_timeframes), 1);
    board.final_check(stop_time);
    check_registers();
    $display("FIGURE full_rate_end_ns %0.0f", $realtime);
    $display("WORKLOAD full rate: %0d cycles, %0d timeframes, %0d words checked, %0d words lost", cycle,
             board.timeframes_total, board.words_checked, lost);
    stall_drops();
  endtask

  // STALLS AFTER THE WORKLOAD
  // At full rate a link fills its 32 page entries in about 10 us. Each stall lasts 20 us, so a link at full rate
  // overflows, while one at 20% fill (about 3 pages a frame) does not, and no link closes more than its 8 frame-end
  // entries hold. Frames of a link that may overflow can be sent or dropped, and those of the others must be sent.
  task automatic drop_stall(input logic [3:0] overflowing, input real length_ns, output int free_pages);
    logic [31:0] data;
    realtime start;
    for (int i = 0; i < 4; i++)
      if (overflowing[i]) begin
        board.links[i].mark_open_any();
        board.links[i].default_fate = FATE_ANY;
      end
    start = $realtime;
    ready_mode = 1;
    #(length_ns - 1500.0);
    read_reg(REG_STATUS, data);
    free_pages = data[23:16];
    #(start + length_ns - $realtime);
    ready_mode = 0;
    set_fill(50);
    #(30000.0);
    for (int i = 0; i < 4; i++)
      board.links[i].default_fate = FATE_DELIVER;
  endtask

  task automatic stall_drops();
    realtime stop_time;
    logic [31:0] data;
    int free_pages[2];
    int overflowed_before[4];
    int overflowed_first[4];
    int late_before;
    int missing_before;
    int timeframes_before;
    int frames;
    int words;
    int seen;

    // links 2 and 3 at 20% fill
    for (int i = 0; i < 4; i++) begin
      board.links[i].running = 1;
      board.links[i].countdown = heartbeat_offset[i] + 100;
      board.links[i].fill_pct = i < 2 ? 100 : 20;
      overflowed_before[i] = board.overflowed[i];
    end
    late_before = board.drops_late;
    missing_before = board.drops_missing;
    timeframes_before = board.timeframes_total;
    wait_slots(3, 2);

    // first stall, links 0 and 1 overflow
    wait_quiet(1000.0);
    drop_stall(4'b0011, 20000.0, free_pages[0]);
    for (int i = 0; i < 4; i++) begin
      overflowed_first[i] = board.overflowed[i] - overflowed_before[i];
      if (i < 2 && overflowed_first[i] == 0)
        drop_fail($sformatf("link %0d never overflowed in a stall of 20 us at full rate", i), 1);
    end

    // second stall, every link at full rate
    set_fill(100);
    wait_slots(0, 2);
    wait_quiet(1000.0);
    drop_stall(4'b1111, 20000.0, free_pages[1]);
    for (int i = 0; i < 4; i++)
      if (board.overflowed[i] - overflowed_before[i] - overflowed_first[i] == 0)
        drop_fail($sformatf("link %0d never overflowed in a stall of 20 us at full rate", i), 1);
    wait_slots(0, 2);

    stop_links();
    stop_time = $realtime;
    wait_idle_output(1200, 40000);
    board.final_check(stop_time);
    if (board.drops_late != late_before || board.drops_missing != missing_before)
      drop_fail($sformatf("%0d late and %0d missing links, but no frame end was lost",
                          board.drops_late - late_before, board.drops_missing - missing_before), 1);
    if (board.frames_beside_drop == 0)
      drop_fail("no frame was sent whole in a timeframe with a link dropped", 1);
    read_reg(REG_STATUS, data);
    if (data[23:16] != FREE_IDLE)
      drop_fail($sformatf("%0d pages free after the stalls, expected %0d", data[23:16], FREE_IDLE), 1);
    check_registers();
    board.dropped_frames(frames, words, seen);
    $display("STALLS: %0d and %0d pages free near the end of each stall, %0d timeframes after them", free_pages[0],
             free_pages[1], board.timeframes_total - timeframes_before);
    for (int i = 0; i < 4; i++)
      $display("STALLS: link %0d overflowed in %0d timeframes of the first stall and %0d of the second", i,
               overflowed_first[i], board.overflowed[i] - overflowed_before[i] - overflowed_first[i]);
    $display("STALLS: %0d frames dropped with %0d payload words, %0d of those words sent, %0d pages free at the end",
             frames, words, seen, data[23:16]);
  endtask

  // STALL LONG RUN
  task automatic stall(input real length_ns, input real recovery_ns, input int fill_after);
    for (int i = 0; i < 4; i++) begin
      board.links[i].mark_open_any();
      board.links[i].default_fate = FATE_ANY;
    end
    ready_mode = 1;
    #(length_ns);
    ready_mode = 0;
    set_fill(fill_after);
    #(recovery_ns);
    for (int i = 0; i < 4; i++)
      board.links[i].default_fate = FATE_DELIVER;
  endtask

  // Every link overflows in the top at once, so the higher links wait for the rollbacks of the lower ones with full
  // beat buffers, and the length of each long frame moves its closing heartbeat across that wait. Some long frames
  // of links 2 and 3 carry a flipped orbit bit, and the top must still discard them after their frame end waited.
  task automatic rollback_pileup(input int first, input int last, input int step);
    logic [31:0] orbit;
    logic [31:0] long_orbit;
    int frames;
    wait_slots(3, 1);
    frames = 0;
    for (int i = 0; i < 4; i++) begin
      tfb_link_model link;
      link = board.links[i];
      orbit = link.orbit;
      link.period_plan.push_back(400 - heartbeat_offset[i]);
      frames = 1;
      for (int length = first; length <= last; length += step) begin
        long_orbit = orbit + 32'(frames);
        link.period_plan.push_back(length);
        link.period_plan.push_back(400);
        link.planned_fate[long_orbit + 32'd1] = FATE_ANY;
        if (i >= 2 && frames % 8 == 3) begin
          link.flip_at[long_orbit] = 32'h0010_0000;
          link.planned_overflow[long_orbit ^ 32'h0010_0000] = 1;
          board.expect_status(16'(long_orbit), i, LINK_LATE);
        end else begin
          link.planned_fate[long_orbit] = FATE_OVERFLOW;
          board.expect_status(16'(long_orbit), i, LINK_OVERFLOWED);
        end
        frames += 2;
      end
      link.period_plan[$] = 400 + heartbeat_offset[i];
    end
    wait_slots(3, frames + 1);
  endtask

  // Link 0 keeps one frame open over ten heartbeat slots with a long TIMEOUT, so eight empty frames of links 1 to 3
  // wait at the top and the frame ends of their next frames (30 pages each) are lost. The top then holds each link's
  // grants while it returns those pages, lowest link first, for about 30, 60 and 90 cycles. Meanwhile link 3's next
  // frame (42 words) overflows its beat buffer, its frame end waits, and one more frame closes behind it. Link 2's
  // frame of 31 words closes into a full buffer with seven beats of its page pushed.
  task automatic lost_frame_ends();
    int tail_periods[4][4] = '{'{420, 10, 48, 366}, '{400, 44, 34, 391}, '{400, 10, 34, 450}, '{400, 44, 34, 441}};
    logic [31:0] first;
    int start[4];
    write_reg(REG_TIMEOUT, 32'h400);
    wait_slots(3, 1);
    first = board.links[3].orbit + 32'd1;
    for (int i = 0; i < 4; i++) begin
      tfb_link_model link;
      link = board.links[i];
      start[i] = link.slots;
      if (link.period_plan.size() != 0)
        fail($sformatf("bench: link %0d still has planned heartbeat slots", i));
      link.use_plan = 1;
      link.plan.delete();

      // heartbeat slots, aligned from orbit first to first + 10
      link.period_plan.push_back(400 - heartbeat_offset[i]);
      repeat (8)
        link.period_plan.push_back(40);
      repeat (2)
        link.period_plan.push_back(400);
      for (int k = 0; k < 4; k++)
        link.period_plan.push_back(tail_periods[i][k]);

      // frame contents, one entry per heartbeat sent
      repeat (i == 0 ? 2 : 9)
        link.plan.push_back(-1);
      if (i > 0) begin
        repeat (15)
          link.plan.push_back(64);
        link.plan.push_back(-1);
        link.plan.push_back(i == 2 ? 6 : 40);
        link.plan.push_back(-1);
      end
      if (i == 2)
        link.plan.push_back(29);
      repeat (i == 0 ? 3 : 2)
        link.plan.push_back(-1);

      // outcomes
      for (int k = 0; k < 8; k++)
        board.expect_status(16'(first + k), i, (i == 0 && k > 0) ? LINK_MISSING : LINK_PRESENT);
      board.expect_status(16'(first + 11), i, i == 3 ? LINK_OVERFLOWED : LINK_PRESENT);
      if (i != 2)
        board.expect_status(16'(first + 12), i, LINK_PRESENT);
      if (i > 0) begin
        link.planned_fate[first + 32'd8] = FATE_DROP;
        link.planned_overflow[first + 32'd8] = 1;
      end
    end
    board.links[3].planned_fate[first + 32'd11] = FATE_OVERFLOW;

    // Link 3's next frame starts while two frame ends still wait, so it loses its words
    board.links[3].planned_fate[first + 32'd13] = FATE_OVERFLOW;

    // Whether a frame end that waits in a full buffer keeps its last words is not fixed by the specification
    board.links[2].planned_fate[first + 32'd12] = FATE_ANY;

    // lost heartbeats
    while (board.links[0].slots < start[0] + 2)
      @(posedge core_clk);
    board.links[0].skip_heartbeats = 10;
    for (int i = 1; i < 4; i++) begin
      while (board.links[i].slots < start[i] + 10)
        @(posedge core_clk);
      board.links[i].skip_heartbeats = 2;
    end

    for (int i = 0; i < 4; i++) begin
      while (board.links[i].slots < start[i] + 15)
        @(posedge core_clk);
      board.links[i].use_plan = 0;
    end
    write_reg(REG_TIMEOUT, TIMEOUT_RESET);
  endtask

  task automatic run_stall_long();
    setup_links(400, 100, 0, 64, 0, 25, 50, 75, 32'h0007FFF0);
    set_enable(4'hF);
    wait_slots(0, 2);

    // 1,100-block frames overflow with out_ready high
    wait_quiet(1000.0);
    for (int i = 0; i < 4; i++)
      board.links[i].period = 1100;
    wait_slots(3, 1);
    for (int i = 0; i < 4; i++) begin
      board.links[i].period = 400;
      board.links[i].open_frame.fate = FATE_OVERFLOW;
      board.expect_status(board.links[i].open_frame.orbit[15:0], i, LINK_OVERFLOWED);
    end
    wait_slots(0, 3);

    // rollbacks of all links at once
    rollback_pileup(1076, 1124, 4);
    wait_slots(0, 2);

    // frame ends lost behind a silent link
    lost_frame_ends();
    wait_slots(0, 2);

    // long stalls with traffic running
    wait_quiet(1000.0);
    stall(12000.0, 20000.0, 50);
    wait_slots(0, 2);
    set_fill(100);
    wait_quiet(1000.0);
    stall(5000.0, 12000.0, 50);
    wait_slots(0, 3);
    if (board.overflow_reports_total == 0)
      fail("stall_long: no link was dropped as overflowed");
    finish_run();
  endtask

  // STALL TOGGLE RUN
  task automatic run_stall_toggle();
    setup_links(400, 30, 0, 64, 0, 25, 50, 75, 32'h0001FFFA);
    set_enable(4'hF);
    wait_slots(0, 2);
    ready_mode = 2;
    wait_slots(0, 4);
    ready_mode = 3;
    ready_pct = 60;
    wait_slots(0, 4);
    ready_mode = 0;
    wait_slots(0, 1);
    finish_run();
  endtask

  // LATE RUN
  task automatic run_late();
    tfb_link_model link;
    logic [31:0] orbit;
    write_reg(REG_TIMEOUT, 32'h10);
    setup_links(200, 60, 0, 30, 0, 25, 50, 75, 32'h00AAFFF8);
    set_enable(4'hF);
    wait_slots(0, 3);

    // link 3 closes its frame after the timeframe was built
    wait_quiet(1000.0);
    link = board.links[3];
    link.delay_next = 80;
    link.open_frame.fate = FATE_DROP;
    board.expect_status(link.open_frame.orbit[15:0], 3, LINK_LATE);
    wait_slots(0, 3);

    // link 2 silent for five slots
    wait_quiet(1000.0);
    link = board.links[2];
    link.silent = 1;
    orbit = link.open_frame.orbit;
    link.open_frame.fate = FATE_DROP;
    for (int k = 0; k < 6; k++)
      board.expect_status(16'(orbit + k), 2, LINK_LATE);
    wait_slots(2, 5);
    link.silent = 0;
    link.delay_next = 100;
    wait_slots(0, 4);

    // zero timeout
    wait_quiet(1000.0);
    write_reg(REG_TIMEOUT, 32'h0);
    for (int k = 0; k < 2; k++) begin
      for (int i = 1; i < 4; i++) begin
        board.links[i].open_frame.fate = FATE_DROP;
        board.expect_status(board.links[i].open_frame.orbit[15:0], i, LINK_LATE);
      end
      wait_quiet(1000.0);
    end
    write_reg(REG_TIMEOUT, 32'h10);
    wait_slots(0, 2);

    // link 0 repeats an orbit
    wait_quiet(1000.0);
    link = board.links[0];
    link.repeat_next = 1;
    board.expect_status(16'(link.open_frame.orbit + 1), 0, LINK_LATE);
    wait_slots(0, 4);
    finish_run();
  endtask

  // HEARTBEAT RUN
  task automatic run_heartbeat();
    tfb_link_model link;
    logic [31:0] orbit;
    link = board.links[0];
    setup_links(400, 100, 0, 64, 0, 25, 50, 75, 32'h0100FFF0);
    set_enable(4'hF);
    wait_slots(0, 2);

    // one lost heartbeat
    wait_quiet(1000.0);
    orbit = link.open_frame.orbit;
    link.open_frame.fate = FATE_DROP;
    link.skip_heartbeats = 1;
    board.expect_status(16'(orbit), 0, LINK_LATE);
    board.expect_status(16'(orbit + 1), 0, LINK_LATE);
    wait_slots(0, 4);

    // Link 1 repeats its orbit 0.5 us into a frame, long before the other links close that orbit. Its short frame
    // and all three other links must be present, and the second frame of the orbit is discarded.
    wait_quiet(1000.0);
    board.links[1].extra_at = 50;
    while (board.links[1].extra_at != -1)
      @(posedge core_clk);
    orbit = board.links[1].open_frame.orbit;
    board.links[1].open_frame.fate = FATE_DROP;
    for (int i = 0; i < 4; i++)
      board.expect_status(16'(orbit), i, LINK_PRESENT);
    wait_slots(0, 3);

    // Link 2 loses lock 1.2 us into a frame and stays unlocked over its next heartbeat
    wait_slots(2, 1);
    orbit = board.links[2].open_frame.orbit;
    board.links[2].garbage_at = 120;
    board.links[2].garbage_length = 300;
    for (int i = 0; i < 4; i++)
      board.expect_status(16'(orbit), i, LINK_PRESENT);
    board.expect_status(16'(orbit + 1), 2, LINK_LATE);
    board.expect_status(16'(orbit + 2), 2, LINK_PRESENT);
    wait_slots(0, 4);

    // two lost heartbeats
    wait_quiet(1000.0);
    orbit = link.open_frame.orbit;
    link.open_frame.fate = FATE_DROP;
    link.open_frame.expect_overflow = 1;
    link.skip_heartbeats = 2;
    for (int k = 0; k < 3; k++)
      board.expect_status(16'(orbit + k), 0, LINK_LATE);
    wait_slots(0, 5);

    // one flipped orbit bit
    wait_quiet(1000.0);
    orbit = link.orbit;
    link.flip_next = 32'h8;
    board.expect_status(16'(orbit), 0, LINK_LATE);
    wait_slots(0, 4);

    // flipped bit with a timeout above one slot
    set_fill(50);
    wait_quiet(1000.0);
    write_reg(REG_TIMEOUT, 32'h48);
    orbit = link.orbit;
    link.flip_next = 32'h0010_0000;
    board.expect_status(16'(orbit), 0, LINK_MISSING);
    wait_slots(0, 4);
    wait_quiet(1000.0);
    write_reg(REG_TIMEOUT, TIMEOUT_RESET);
    wait_slots(0, 1);
    finish_run();
  endtask

  // LOCK RUN
  task automatic run_lock();
    tfb_link_model link;
    logic [31:0] data;
    logic [31:0] orbit;
    link = board.links[0];
    setup_links(200, 60, 0, 30, 0, 25, 50, 75, 32'h0333FFF4);
    set_enable(4'h7);
    wait_slots(0, 3);

    // short lock loss
    wait_slots(0, 1);
    link.garbage_at = 80;
    link.garbage_length = 40;
    wait_slots(0, 2);

    // long lock loss across a heartbeat
    wait_slots(0, 1);
    link.garbage_at = 80;
    link.garbage_length = 220;
    board.expect_status(16'(link.orbit), 0, LINK_MISSING);
    #(1300.0);
    read_reg(REG_STATUS, data);
    if (data[3:0] !== 4'b1110)
      fail($sformatf("STATUS lock %b during lock loss of link 0", data[3:0]));
    wait_slots(0, 2);
    #(1000.0);
    read_reg(REG_STATUS, data);
    if (data[3:0] !== 4'b1111)
      fail($sformatf("STATUS lock %b after relock of link 0", data[3:0]));
    wait_slots(0, 1);

    // link 3 enabled mid-run
    wait_quiet(1000.0);
    orbit = board.links[3].orbit;
    set_enable(4'hF);
    board.expect_status(16'(orbit - 1), 3, LINK_LATE);
    wait_slots(0, 3);

    // link 2 disabled while it holds closed frames and an open one
    wait_quiet(1000.0);
    wait_timeframe_sent(16'(board.links[0].open_frame.orbit - 1));
    ready_mode = 1;
    orbit = board.last_orbit + 16'd1;
    while (board.links[2].open_frame == null || board.links[2].open_frame.orbit[15:0] != 16'(orbit + 2))
      @(posedge core_clk);
    #(300.0);
    foreach (board.links[2].frames[k])
      if (!board.links[2].frames[k].delivered)
        board.links[2].frames[k].fate = board.links[2].frames[k].orbit[15:0] == 16'(orbit) ? FATE_DELIVER : FATE_DROP;
    board.expect_status(16'(orbit), 2, LINK_PRESENT);
    board.expect_status(16'(orbit + 1), 2, LINK_ABSENT);
    board.mask_uncertain[2] = 1;
    set_enable(4'hB);
    #(300.0);
    ready_mode = 0;
    wait_slots(0, 5);

    // and enabled again much later
    wait_quiet(1000.0);
    orbit = board.links[2].orbit;
    set_enable(4'hF);
    board.expect_status(16'(orbit - 1), 2, LINK_LATE);
    wait_slots(0, 3);
    finish_run();
  endtask

  // FRAMES RUN
  task automatic run_frames();
    int choice;
    for (int i = 0; i < 4; i++)
      board.links[i].use_plan = 1;
    for (int f = 0; f < 64; f++)
      for (int i = 0; i < 4; i++) begin
        choice = (f % 7 == 3) ? 0 : $urandom_range(9);
        case (choice)
          0, 1: ;
          2: board.links[i].plan.push_back(30);
          3: begin
            board.links[i].plan.push_back(30);
            board.links[i].plan.push_back(30);
          end
          4: begin
            board.links[i].plan.push_back(14);
            board.links[i].plan.push_back(46);
          end
          5, 6: begin
            board.links[i].plan.push_back(30);
            board.links[i].plan.push_back(30);
            board.links[i].plan.push_back(30);
          end
          7: board.links[i].plan.push_back(2);
          8: board.links[i].plan.push_back(0);
          default: board.links[i].plan.push_back($urandom_range(40));
        endcase
        board.links[i].plan.push_back(-1);
      end
    setup_links(120, 0, 0, 0, 0, 10, 20, 30, 32'h0044FFE8);
    set_enable(4'hF);
    wait_slots(3, 64);
    finish_run();
  endtask

  // ERRORS RUN
  task automatic inject_block(input int link, input logic [1:0] sync_header, input logic [63:0] payload);
    board.links[link].inject.push_back({2'(TAG_PLAIN), sync_header, payload});
  endtask

  task automatic run_errors();
    tfb_link_model link;
    setup_links(200, 60, 0, 30, 0, 25, 50, 75, 32'h0505FFF6);
    set_enable(4'hF);
    wait_slots(0, 2);

    // one error of each kind
    wait_quiet(1000.0);
    board.links[0].crc_errors = 1;
    board.links[1].crc_errors = 2;
    inject_block(2, SYNC_CONTROL, {56'h0, TYPE_BAD});
    inject_block(3, SYNC_DATA, random_word());
    wait_quiet(1000.0);
    board.links[0].count_error_next = 1;
    board.links[1].short_next = 1;
    board.links[2].long_next = 1;
    inject_block(3, 2'b00, random_word());
    inject_block(3, 2'b11, random_word());
    inject_block(3, 2'b00, random_word());

    // several errors in one frame
    wait_quiet(1000.0);
    board.links[0].crc_errors = 1;
    inject_block(0, 2'b11, random_word());
    inject_block(1, SYNC_CONTROL, {56'h0, 8'hE1});
    board.links[1].count_error_next = 1;
    inject_block(2, SYNC_DATA, random_word());
    board.links[2].crc_errors = 1;
    wait_quiet(1000.0);
    board.links[3].crc_errors = 1;
    board.links[3].count_error_next = 1;
    inject_block(3, SYNC_CONTROL, {56'h0, 8'h00});
    inject_block(3, 2'b00, random_word());
    wait_slots(0, 1);

    // three runs of 15 invalid headers, lock holds
    wait_quiet(1000.0);
    for (int i = 0; i < 4; i++)
      for (int burst = 0; burst < 3; burst++) begin
        for (int k = 0; k < 15; k++)
          inject_block(i, k % 2 == 0 ? 2'b00 : 2'b11, random_word());
        if (burst < 2)
          for (int k = 0; k < 70; k++)
            inject_block(i, SYNC_CONTROL, {56'h0, TYPE_IDLE});
      end
    wait_slots(0, 2);

    // lost heartbeat, then missing once
    wait_quiet(1000.0);
    link = board.links[0];
    board.expect_status(16'(link.orbit), 0, LINK_MISSING);
    link.skip_heartbeats = 1;
    wait_slots(0, 3);

    // an extra heartbeat on link 1
    wait_quiet(1000.0);
    link = board.links[1];
    link.extra_at = 150;
    while (link.extra_at != -1)
      @(posedge core_clk);
    link.open_frame.fate = FATE_DROP;
    wait_slots(0, 2);
    finish_run();
  endtask

  // RESET RX RUN
  task automatic run_reset_rx();
    logic [31:0] data;
    write_reg(REG_TIMEOUT, 32'h30);
    setup_links(200, 50, 0, 30, 0, 25, 50, 75, 32'h0606FFF8);
    set_enable(4'hF);
    wait_slots(0, 2);
    for (int k = 0; k < 12; k++) begin
      int i;
      int length;
      tfb_link_model link;
      i = k % 4;
      length = 1 + k / 4;
      link = board.links[i];

      // Lengths 1 and 3 start the reset while the heartbeat is still in the FIFO, which must not come back
      // after the reset. Length 2 cuts a frame that holds words.
      if (length != 2)
        link.fill_pct = 0;
      wait_slots(i, 1);
      link.barrier = 10;
      while (link.block_in_interval < (length == 2 ? 30 : 12))
        @(posedge core_clk);
      rx_edge(i);
      rx_rst_n[i] <= 1'b0;
      link.rx_reset($realtime);
      for (int c = 1; c < length; c++)
        rx_edge(i);
      inject_block(i, SYNC_CONTROL, {link.orbit, 24'h0, TYPE_HEARTBEAT});
      inject_block(i, SYNC_CONTROL, {32'h0, 16'h0, 8'd4, TYPE_HEADER});
      link.rx_release();
      rx_edge(i);
      rx_rst_n[i] <= 1'b1;
      link.fill_pct = 50;
      #(150.0);
      read_reg(REG_STATUS, data);
      if (data[3:0] !== ~(4'b1 << i))
        fail($sformatf("STATUS lock %b while link %0d relocks after its reset", data[3:0], i));
      wait_slots(i, 1);
      #(300.0);
      read_reg(REG_STATUS, data);
      if (data[3:0] !== 4'hF)
        fail($sformatf("STATUS lock %b after link %0d relocked", data[3:0], i));
    end
    wait_slots(0, 2);
    finish_run();
  endtask

  // RESET CORE RUN
  always @(posedge core_clk)
    if (board != null && board.verbose && ignore_beats)
      $display("%0.1f ns: cycle %0d core_rst_n %b out_valid %b out_ready %b", $realtime, cycle, core_rst_n, out_valid,
               out_ready);

  task automatic check_reset_window(input longint start);
    while (cycle < start + 4)
      @(core_sample);
    repeat (4) begin
      @(core_sample);
      if (core_sample.out_valid !== 1'b0)
        fail("out_valid high during or right after a core reset");
    end
  endtask

  task automatic core_reset_pulse(input int length, input bit read_across);
    longint start;
    int count;
    wait_quiet(700.0);
    if (read_across) begin
      // read taken at the edge where the reset starts
      #(400.0);
      axi_align();
      s_axi_araddr <= REG_ID;
      s_axi_arvalid <= 1;
      do
        @(axi_sample);
      while (axi_sample.s_axi_arready !== 1'b1);
      s_axi_arvalid <= 0;
    end else begin
      // heartbeats in flight when the reset starts
      for (int i = 0; i < 4; i++)
        board.links[i].barrier = board.links[i].block_in_interval;
      #(400.0);
      for (int i = 0; i < 4; i++)
        inject_block(i, SYNC_CONTROL, {board.links[i].orbit - 32'd1, 24'h0, TYPE_HEARTBEAT});
      while (board.links[0].inject.size() + board.links[1].inject.size() + board.links[2].inject.size() +
             board.links[3].inject.size() != 0)
        @(posedge core_clk);
      #(30.0);
      @(core_sample);
      while ((axi_clk === 1'b1) != (length % 2 == 0))
        @(core_sample);
    end
    core_rst_n <= 0;
    ignore_beats = 1;
    start = cycle;
    board.core_reset();
    fork
      check_reset_window(start);
      begin
        core_edges(length);
        core_rst_n <= 1;
        write_reg(REG_CONTROL, 32'hF);
      end
      if (read_across) begin
        count = 0;
        do begin
          @(axi_sample);
          count++;
        end while (!(axi_sample.s_axi_rvalid === 1'b1 && axi_sample.s_axi_rready === 1'b1) && count < 3000);
        if (count >= 3000 || axi_sample.s_axi_rdata !== ID_VALUE || axi_sample.s_axi_rresp !== OKAY)
          fail($sformatf("read taken before a core reset: %h %b", axi_sample.s_axi_rdata, axi_sample.s_axi_rresp));
      end
    join
    ignore_beats = 0;
    for (int i = 0; i < 4; i++) begin
      board.links[i].enabled = 1;
      board.enabled[i] = 1;
    end
    expect_reg(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after core reset");
    expect_reg(REG_TIMEFRAMES, 0, "TIMEFRAMES after core reset");
    expect_reg(REG_LAST_ORBIT, 0, "LAST_ORBIT after core reset");
    expect_reg(12'h100, 0, "FRAMES0 after core reset");
    expect_reg(12'h1D8, 0, "OVERFLOW3 after core reset");
    expect_reg(REG_CONTROL, 32'hF, "CONTROL after core reset");
  endtask

  task automatic run_reset_core();
    setup_links(300, 50, 0, 30, 0, 25, 50, 75, 32'h0707FFF0);
    write_reg(REG_TIMEOUT, 32'h24);
    set_enable(4'hF);
    wait_slots(0, 3);
    core_reset_pulse(1, 0);
    wait_slots(0, 3);
    core_reset_pulse(2, 1);
    wait_slots(0, 3);
    core_reset_pulse(3, 0);
    wait_slots(0, 3);
    finish_run();
  endtask

  // RESET AXI RUN
  task automatic run_reset_axi();
    setup_links(200, 50, 0, 30, 0, 25, 50, 75, 32'h0808FFF2);
    write_reg(REG_TIMEOUT, 32'h1C);
    set_enable(4'hF);
    wait_slots(0, 2);
    for (int length = 1; length <= 3; length++) begin
      wait_quiet(700.0 * length);
      axi_align();
      axi_rst_n <= 0;
      axi_monitor_on = 0;
      fork
        begin
          bit seen_low;
          seen_low = 0;
          repeat (3) @(axi_sample);
          repeat (2) begin
            if (axi_sample.s_axi_awready === 1'b0 && axi_sample.s_axi_wready === 1'b0 && axi_sample.s_axi_arready === 1'b0)
              seen_low = 1;
            @(axi_sample);
          end
          if (!seen_low)
            fail("AXI ready never low during an AXI reset");
        end
        begin
          repeat (length) @(axi_sample);
          axi_rst_n <= 1;
          expect_reg(REG_CONTROL, 32'hF, "CONTROL after AXI reset");
        end
      join
      b_pending = 0;
      r_pending = 0;
      axi_monitor_on = 1;
      expect_reg(REG_TIMEOUT, 32'h1C + length - 1, "TIMEOUT after AXI reset");
      write_reg(REG_TIMEOUT, 32'h1C + length);
      expect_reg(REG_TIMEOUT, 32'h1C + length, "TIMEOUT written after AXI reset");
      wait_slots(0, 2);
    end
    reset_axi_cuts();
    finish_run();
  endtask

  // AXI RESET CUTTING AN ACCESS
  // An axi_rst_n pulse of 1 to 4 axi_clk cycles, starting 0 to 3 cycles after a read's or a write's acceptance, or
  // while its response waits with the ready low. The master is reset by the same pulse, so the access gets no
  // response: RVALID and BVALID are low at every edge after the first one at which axi_rst_n is low, and stay low
  // until a new request has been accepted (Interface, Resets of one domain). The new request, presented as the
  // pulse ends, is answered.
  task automatic check_no_response(input string where);
    if (axi_sample.s_axi_rvalid !== 1'b0 || axi_sample.s_axi_bvalid !== 1'b0)
      fail($sformatf("AXI reset cut: rvalid %b bvalid %b %s", axi_sample.s_axi_rvalid, axi_sample.s_axi_bvalid,
                     where));
  endtask

  task automatic axi_cut(input bit is_write, input int start, input int length, input bit waiting);
    string name;
    bit aw_done;
    bit w_done;
    int count;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] response;
    name = $sformatf("start %0d, length %0d", start, length);
    name = {is_write ? "write, " : "read, ", name};
    if (waiting)
      name = {name, ", response waiting"};
    value = 32'h1C + 32'((4 * start + length) % 8);
    axi_align();
    s_axi_rready <= !waiting;
    s_axi_bready <= !waiting;
    // the access
    aw_done = !is_write;
    w_done = !is_write;
    count = 0;
    if (is_write) begin
      s_axi_awaddr <= REG_TIMEOUT;
      s_axi_wdata <= value;
      s_axi_wstrb <= 4'hF;
    end else begin
      s_axi_araddr <= REG_ID;
    end
    s_axi_awvalid <= is_write;
    s_axi_wvalid <= is_write;
    s_axi_arvalid <= !is_write;
    do begin
      @(axi_sample);
      count++;
      if (is_write) begin
        if (!aw_done && axi_sample.s_axi_awready === 1'b1) begin
          aw_done = 1;
          s_axi_awvalid <= 0;
        end
        if (!w_done && axi_sample.s_axi_wready === 1'b1) begin
          w_done = 1;
          s_axi_wvalid <= 0;
        end
      end else if (axi_sample.s_axi_arready === 1'b1) begin
        aw_done = 1;
        s_axi_arvalid <= 0;
      end
    end while (!(aw_done && w_done) && count < 3000);
    if (count >= 3000) begin
      fail($sformatf("AXI reset cut: %s never accepted", name));
      return;
    end
    // now just after the acceptance edge A, or, with the ready low, after the edge where the response is seen
    if (waiting) begin
      count = 0;
      do begin
        @(axi_sample);
        count++;
      end while (axi_sample.s_axi_rvalid !== 1'b1 && axi_sample.s_axi_bvalid !== 1'b1 && count < 3000);
      if (count >= 3000) begin
        fail($sformatf("AXI reset cut: %s, no response before the reset", name));
        return;
      end
    end
    repeat (start) @(axi_sample);
    axi_monitor_on = 0;
    #8ns;
    axi_rst_n <= 0;
    s_axi_rready <= 0;
    s_axi_bready <= 0;
    @(axi_sample);                         // the first edge with axi_rst_n low
    for (int edge_index = 1; edge_index < length; edge_index++) begin
      @(axi_sample);
      check_no_response($sformatf("at edge %0d of the reset (%s)", edge_index + 1, name));
    end
    #1ns;
    axi_rst_n <= 1;
    // the master leaves reset with its readies high and presents a new request at once
    s_axi_rready <= 1;
    s_axi_bready <= 1;
    value = value + 32'h8;
    aw_done = !is_write;
    w_done = !is_write;
    if (is_write) begin
      s_axi_awaddr <= REG_TIMEOUT;
      s_axi_wdata <= value;
      s_axi_wstrb <= 4'hF;
    end else begin
      s_axi_araddr <= REG_ID;
    end
    s_axi_awvalid <= is_write;
    s_axi_wvalid <= is_write;
    s_axi_arvalid <= !is_write;
    count = 0;
    do begin
      @(axi_sample);
      count++;
      check_no_response($sformatf("%0d edges after the reset, before a new request was accepted (%s)", count, name));
      if (is_write) begin
        if (!aw_done && axi_sample.s_axi_awready === 1'b1) begin
          aw_done = 1;
          s_axi_awvalid <= 0;
        end
        if (!w_done && axi_sample.s_axi_wready === 1'b1) begin
          w_done = 1;
          s_axi_wvalid <= 0;
        end
      end else if (axi_sample.s_axi_arready === 1'b1) begin
        aw_done = 1;
        s_axi_arvalid <= 0;
      end
    end while (!(aw_done && w_done) && count < 3000);
    b_pending = 0;
    r_pending = 0;
    axi_monitor_on = 1;
    if (count >= 3000) begin
      fail($sformatf("AXI reset cut: new request after the reset never accepted (%s)", name));
      return;
    end
    // its response
    count = 0;
    do begin
      @(axi_sample);
      count++;
    end while (!(is_write ? axi_sample.s_axi_bvalid === 1'b1 : axi_sample.s_axi_rvalid === 1'b1) && count < 3000);
    if (count >= 3000) begin
      fail($sformatf("AXI reset cut: new request after the reset not answered (%s)", name));
      return;
    end
    if (is_write) begin
      if (axi_sample.s_axi_bresp !== OKAY)
        fail($sformatf("AXI reset cut: write after the reset answered %b (%s)", axi_sample.s_axi_bresp, name));
      expect_reg(REG_TIMEOUT, value, $sformatf("TIMEOUT written after the reset (%s)", name));
    end else if (axi_sample.s_axi_rdata !== ID_VALUE || axi_sample.s_axi_rresp !== OKAY) begin
      fail($sformatf("AXI reset cut: read after the reset answered %h %b (%s)", axi_sample.s_axi_rdata,
                     axi_sample.s_axi_rresp, name));
    end
    repeat (4) @(axi_sample);
  endtask

  task automatic reset_axi_cuts();
    for (int is_write = 0; is_write < 2; is_write++)
      for (int start = 0; start < 4; start++)
        for (int length = 1; length <= 4; length++)
          axi_cut(is_write[0], start, length, 0);
    for (int is_write = 0; is_write < 2; is_write++)
      for (int length = 1; length <= 4; length++)
        axi_cut(is_write[0], 0, length, 1);
    $display("AXI reset cut: 40 accesses cut by a reset pulse, each followed by a new request");
  endtask

  // SCAN CAPTURE
  clocking scan_sample @(posedge scan_clk);
    input s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp;
  endclocking

  task automatic scan_read(input logic [11:0] address, output logic [31:0] data);
    int count;
    s_axi_araddr <= address;
    s_axi_arvalid <= 1;
    count = 0;
    do begin
      @(scan_sample);
      count++;
    end while (scan_sample.s_axi_arready !== 1'b1 && count < 200);
    s_axi_arvalid <= 0;
    count = 0;
    do begin
      @(scan_sample);
      count++;
    end while (scan_sample.s_axi_rvalid !== 1'b1 && count < 200);
    if (count >= 200 || scan_sample.s_axi_rresp !== OKAY)
      fail($sformatf("scan_mode read %h: no response or %b", address, scan_sample.s_axi_rresp));
    data = scan_sample.s_axi_rdata;
  endtask

  // With scan_mode high and scan_en low every flop runs on scan_clk, so the links must lock with their own clocks
  // held still. Lock is read twice because a domain left on a still clock would keep its power-up value.
  task automatic scan_capture();
    logic [31:0] data;
    scan_mode = 1;
    scan_phase = 1;
    repeat (8) @(posedge scan_clk);
    rx_rst_n <= '1;
    core_rst_n <= 1;
    axi_rst_n <= 1;
    repeat (24) @(posedge scan_clk);
    scan_read(REG_STATUS, data);
    if (data[3:0] !== 4'h0)
      fail($sformatf("scan_mode: STATUS lock %b before 64 blocks", data[3:0]));
    repeat (150) @(posedge scan_clk);
    scan_read(REG_STATUS, data);
    if (data !== {8'h0, 8'(FREE_IDLE), 8'h0, 4'h0, 4'hF})
      fail($sformatf("scan_mode: STATUS %h after 150 blocks", data));
    rx_rst_n <= '0;
    core_rst_n <= 0;
    axi_rst_n <= 0;
    repeat (2) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_mode = 0;
    scan_phase = 0;
  endtask

  // REGISTERS RUN
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] read_value;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [11:0] unmapped[12] = '{12'h018, 12'h01C, 12'h0FC, 12'h12C, 12'h13C, 12'h16C, 12'h1AC, 12'h1FC,
                                  12'h200, 12'h204, 12'h804, 12'hFFC};
    #(2500.0);

    // reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CONTROL, 0, "CONTROL");
    expect_reg(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT");
    expect_reg(REG_STATUS, {8'h0, 8'(FREE_IDLE), 8'h0, 4'h0, 4'hF}, "STATUS");
    check_registers();

    // read-write fields
    write_reg(REG_CONTROL, 32'hFFFF_FEFF);
    expect_reg(REG_CONTROL, 32'hF, "CONTROL all ones");
    write_reg(REG_CONTROL, 32'h0);
    expect_reg(REG_CONTROL, 32'h0, "CONTROL zero");
    write_reg(REG_TIMEOUT, 32'hFFFF_FFFF);
    expect_reg(REG_TIMEOUT, 32'hFFFF, "TIMEOUT all ones");
    write_reg(REG_TIMEOUT, 32'h1234);
    expect_reg(REG_TIMEOUT, 32'h1234, "TIMEOUT");

    // byte strobes
    axi_write_raw(REG_TIMEOUT, 32'hABCD_EF56, 4'b0001, 0, 0, response);
    expect_reg(REG_TIMEOUT, 32'h1256, "TIMEOUT byte 0");
    axi_write_raw(REG_TIMEOUT, 32'h0000_7800, 4'b0010, 0, 0, response);
    expect_reg(REG_TIMEOUT, 32'h7856, "TIMEOUT byte 1");
    axi_write_raw(REG_TIMEOUT, 32'h0, 4'b0000, 0, 0, response);
    expect_reg(REG_TIMEOUT, 32'h7856, "TIMEOUT no strobe");
    axi_write_raw(REG_TIMEOUT, 32'hFFFF_FFFF, 4'b1100, 0, 0, response);
    expect_reg(REG_TIMEOUT, 32'h7856, "TIMEOUT upper strobes");
    axi_write_raw(REG_CONTROL, 32'h5, 4'b0010, 0, 0, response);
    expect_reg(REG_CONTROL, 32'h0, "CONTROL byte 1 only");
    axi_write_raw(REG_CONTROL, 32'h5, 4'b0001, 0, 0, response);
    expect_reg(REG_CONTROL, 32'h5, "CONTROL byte 0");
    axi_write_raw(REG_CONTROL, 32'h10A, 4'b0010, 0, 0, response);
    expect_reg(REG_CONTROL, 32'h5, "CONTROL after clear through byte 1");
    write_reg(REG_CONTROL, 32'h0);

    // read-only registers
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, "ID after write");
    write_reg(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, {8'h0, 8'(FREE_IDLE), 8'h0, 4'h0, 4'hF}, "STATUS after write");
    write_reg(REG_TIMEFRAMES, 32'hFFFF);
    write_reg(REG_LAST_ORBIT, 32'h55);
    write_reg(12'h100, 32'h5);
    write_reg(12'h1E8, 32'h7);
    check_registers();

    // unmapped addresses
    foreach (unmapped[k]) begin
      axi_read_raw(unmapped[k], data, response);
      if (response != SLVERR || data != 0)
        fail($sformatf("read of unmapped %h: %b %h", unmapped[k], response, data));
      axi_write_raw(unmapped[k], 32'hFFFF_FFFF, 4'hF, 0, 0, response);
      if (response != SLVERR)
        fail($sformatf("write to unmapped %h: %b", unmapped[k], response));
    end
    expect_reg(REG_CONTROL, 32'h0, "CONTROL after unmapped writes");
    expect_reg(REG_TIMEOUT, 32'h7856, "TIMEOUT after unmapped writes");

    // address and data in either order
    axi_write_raw(REG_TIMEOUT, 32'h0101, 4'hF, 0, 3, response);
    expect_reg(REG_TIMEOUT, 32'h0101, "TIMEOUT, address first");
    axi_write_raw(REG_TIMEOUT, 32'h0202, 4'hF, 3, 0, response);
    expect_reg(REG_TIMEOUT, 32'h0202, "TIMEOUT, data first");
    axi_write_raw(REG_TIMEOUT, 32'h0303, 4'hF, 1, 5, response);
    expect_reg(REG_TIMEOUT, 32'h0303, "TIMEOUT, data late");

    // back to back
    write_reg(REG_TIMEOUT, 32'h0011);
    write_reg(REG_CONTROL, 32'h3);
    write_reg(REG_TIMEOUT, 32'h0022);
    write_reg(REG_CONTROL, 32'h0);
    expect_reg(REG_TIMEOUT, 32'h0022, "TIMEOUT back to back");
    expect_reg(REG_CONTROL, 32'h0, "CONTROL back to back");
    expect_reg(REG_ID, ID_VALUE, "ID back to back");
    fork
      write_reg(REG_TIMEOUT, 32'h0033);
      expect_reg(REG_ID, ID_VALUE, "ID during a write");
    join

    // read and write of one register in one cycle
    fork
      axi_write_raw(REG_TIMEOUT, 32'h0044, 4'hF, 0, 0, response);
      axi_read_raw(REG_TIMEOUT, read_value, read_response);
    join
    if (read_value !== 32'h0033 || read_response != OKAY)
      fail($sformatf("TIMEOUT read with a write in the same cycle: %h, expected the old value 33", read_value));
    expect_reg(REG_TIMEOUT, 32'h0044, "TIMEOUT after read and write");

    // responses held while the master is not ready
    axi_align();
    s_axi_bready <= 0;
    s_axi_rready <= 0;
    fork
      axi_write_raw(REG_TIMEOUT, TIMEOUT_RESET, 4'hF, 0, 0, response);
      axi_read_raw(REG_ID, read_value, read_response);
      begin
        repeat (12) @(axi_sample);
        s_axi_bready <= 1;
        s_axi_rready <= 1;
      end
    join
    if (response != OKAY || read_value !== ID_VALUE || read_response != OKAY)
      fail("responses held by bready and rready");
    expect_reg(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT restored");

    // counters under traffic, then cleared
    setup_links(200, 50, 0, 30, 0, 25, 50, 75, 32'h0909FFFC);
    set_enable(4'hF);
    wait_slots(0, 4);
    stop_links();
    wait_idle_output(1200, 20000);
    check_registers();
    write_reg(REG_CONTROL, 32'h10F);
    board.counter_clear();
    check_registers();
    for (int i = 0; i < 4; i++) begin
      board.links[i].running = 1;
      board.links[i].countdown = heartbeat_offset[i] + 100;
    end
    wait_slots(0, 3);
    finish_run();
  endtask

  // RUN SELECTION
  string test_name;
  real limit_ns;

  task automatic report();
    $display("FIGURE cycles %0d", cycle);
    $display("DROPS %s: %0d timeframes with a link dropped (%0d overflowed, %0d late, %0d missing), %s", test_name,
             board.drop_timeframes, board.drops_overflowed, board.drops_late, board.drops_missing,
             $sformatf("%0d frames sent whole beside them, %0d drop errors", board.frames_beside_drop, drop_errors));
    $display("RUN %s: %0d timeframes, %0d words checked, %0d overflowed links, %0d errors", test_name,
             board.timeframes_total, board.words_checked, board.overflow_reports_total, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    board = new();
    case (test_name)
      "workload": limit_ns = 640000.0;
      "heartbeat": limit_ns = 200000.0;
      "stall_long": limit_ns = 440000.0;
      default: limit_ns = 120000.0;
    endcase
    if (test_name == "registers") begin
      scan_capture();
      board = new();
    end
    board.verbose = $test$plusargs("verbose");
    release_all_resets();
    case (test_name)
      "workload": run_workload();
      "stall_long": run_stall_long();
      "stall_toggle": run_stall_toggle();
      "late": run_late();
      "heartbeat": run_heartbeat();
      "lock": run_lock();
      "frames": run_frames();
      "errors": run_errors();
      "reset_rx": run_reset_rx();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report();
  end

  // WATCHDOG
  initial begin
    #1;
    #(limit_ns);
    fail($sformatf("watchdog: %s still running at %0t ns", test_name, $realtime));
    report();
  end

endmodule
