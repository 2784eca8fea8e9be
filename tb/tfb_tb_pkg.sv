`timescale 1ns/1ps
package tfb_tb_pkg;

  // BLOCK FORMAT
  localparam logic [1:0] SYNC_DATA    = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_IDLE      = 8'h1E;
  localparam logic [7:0] TYPE_HEARTBEAT = 8'h78;
  localparam logic [7:0] TYPE_HEADER    = 8'h33;
  localparam logic [7:0] TYPE_TRAILER   = 8'h87;
  localparam logic [7:0] TYPE_BAD       = 8'h55;

  // FRAME FLAGS
  localparam int FLAG_CRC       = 0;
  localparam int FLAG_PROTOCOL  = 1;
  localparam int FLAG_GAP       = 2;
  localparam int FLAG_LOCK_LOSS = 3;
  localparam int FLAG_SYNC      = 4;
  localparam int FLAG_OVERFLOW  = 5;
  localparam int FLAG_ORBIT     = 6;

  localparam int LOCK_BLOCKS = 64;
  localparam int LOCK_GUARD  = 90;         // blocks allowed for the reset handshake before lock is certain

  // INJECTED BLOCK TAGS
  localparam int TAG_PLAIN       = 0;
  localparam int TAG_BURST_START = 1;
  localparam int TAG_BURST_BODY  = 2;

  typedef enum int {FATE_DELIVER, FATE_DROP, FATE_ANY, FATE_OVERFLOW, FATE_VOID} fate_t;
  typedef enum int {LINK_ABSENT, LINK_PRESENT, LINK_LATE, LINK_MISSING, LINK_OVERFLOWED} status_t;

  int error_count = 0;
  int drop_errors = 0;
  int drop_shown = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // Drop checks count with the other errors but print within a limit of their own, which the checks at the end of
  // a run pass.
  function automatic void drop_fail(string message, bit at_end = 0);
    error_count++;
    drop_errors++;
    if (drop_shown < 20 || at_end) begin
      drop_shown++;
      $display("ERROR at %0.1f ns: drop: %s", $realtime, message);
    end
  endfunction

  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [63:0] word);
    for (int n = 0; n < 64; n++) begin
      logic feedback;
      feedback = word[n] ^ crc[0];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ 32'hEDB88320;
    end
    return crc;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit orbit_newer(logic [15:0] newer, logic [15:0] older);
    logic [15:0] distance;
    distance = newer - older;
    return distance >= 16'd1 && distance <= 16'd32767;
  endfunction

  // FRAME RECORD
  class tfb_frame;
    int link;
    int serial;
    logic [31:0] orbit;
    logic [63:0] words[$];
    logic [6:0] flags;
    realtime open_time;
    realtime close_time;
    bit closed;
    bit delivered;
    bit reported_overflow;
    bit expect_overflow;
    fate_t fate;
    int data_words;              // payload words, each random and so found again on the output
    int words_seen;              // payload words found on the output
    bit misplaced;               // a word found outside the frame's own timeframe

    function new(int link_index, int serial_number, logic [31:0] frame_orbit, realtime now, fate_t default_fate);
      link = link_index;
      serial = serial_number;
      orbit = frame_orbit;
      flags = '0;
      open_time = now;
      close_time = 0;
      closed = 0;
      delivered = 0;
      reported_overflow = 0;
      expect_overflow = 0;
      fate = default_fate;
      data_words = 0;
      words_seen = 0;
      misplaced = 0;
    endfunction
  endclass

  // frame of every payload word sent
  tfb_frame word_owner[logic [63:0]];

  // LINK SOURCE AND PARSER MODEL
  class tfb_link_model;
    int index;

    // traffic settings
    bit running;                 // heartbeats and packets are produced
    bit silent;                  // heartbeat slots pass without a block
    int period;
    int period_plan[$];          // lengths of the next frames, then period again
    int countdown;
    int fill_pct;                // share of blocks inside packets
    int length_min;
    int length_max;
    int barrier;                 // block count from the last heartbeat slot before which packets must end
    logic [31:0] orbit;          // orbit of the next heartbeat slot
    logic [11:0] bunch;
    bit use_plan;
    int plan[$];                 // packet lengths, -1 ends a frame's plan
    int frame_plan[$];

    // one-shot events
    int skip_heartbeats;
    bit repeat_next;
    logic [31:0] flip_next;
    logic [31:0] flip_at[logic [31:0]];   // bits flipped in the heartbeat of an orbit
    int delay_next;
    int extra_at;                // block of the interval that carries an extra heartbeat, -1 for none
    int crc_errors;
    bit count_error_next;
    bit short_next;
    bit long_next;
    logic [67:0] inject[$];
    int garbage_at;              // block of the interval that starts a garbage run, -1 for none
    int garbage_length;
    int garbage_left;
    int idle_left;

    // generator state
    int block_in_interval;
    bit in_packet;
    int packet_left;
    logic [31:0] packet_crc;
    bit packet_crc_error;
    int packet_count_field;
    int heartbeats_sent;
    int slots;                   // heartbeat slots passed, sent or not
    logic [31:0] last_sent_orbit;
    logic [57:0] scrambler;

    // model state
    bit enabled;
    bit locked;
    bit lock_uncertain;
    int lock_run;
    int invalid_window[$];
    int invalid_recent_count;
    tfb_frame open_frame;
    tfb_frame frames[$];
    bit heartbeat_valid;
    logic [31:0] heartbeat_last;
    logic [31:0] frame_previous;
    bit frame_previous_valid;
    bit packet_open;
    int packet_expected;
    int packet_seen;
    logic [31:0] packet_check;
    fate_t default_fate;
    fate_t planned_fate[logic [31:0]];
    bit planned_overflow[logic [31:0]];
    int serial;

    // expected counters since the last clear
    int count_frames;
    int count_crc;
    int count_protocol;
    int count_gap;
    int count_lock_loss_min;
    int count_lock_loss_max;
    int count_sync_min;
    int count_sync_max;
    int count_orbit;

    function new(int link_index);
      index = link_index;
      running = 0;
      silent = 0;
      period = 400;
      countdown = 400;
      fill_pct = 100;
      length_min = 0;
      length_max = 60;
      barrier = -1;
      orbit = 32'h0;
      bunch = 12'h0;
      use_plan = 0;
      skip_heartbeats = 0;
      repeat_next = 0;
      flip_next = '0;
      delay_next = 0;
      extra_at = -1;
      crc_errors = 0;
      count_error_next = 0;
      short_next = 0;
      long_next = 0;
      garbage_at = -1;
      garbage_length = 0;
      garbage_left = 0;
      idle_left = 0;
      block_in_interval = 0;
      in_packet = 0;
      packet_left = 0;
      packet_crc = '1;
      packet_crc_error = 0;
      packet_count_field = 0;
      heartbeats_sent = 0;
      slots = 0;
      last_sent_orbit = '0;
      scrambler = '0;
      enabled = 0;
      locked = 0;
      lock_uncertain = 1;
      lock_run = 0;
      invalid_recent_count = 0;
      open_frame = null;
      heartbeat_valid = 0;
      heartbeat_last = '0;
      frame_previous = '0;
      frame_previous_valid = 0;
      packet_open = 0;
      packet_expected = 0;
      packet_seen = 0;
      packet_check = '1;
      default_fate = FATE_DELIVER;
      serial = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      count_frames = 0;
      count_crc = 0;
      count_protocol = 0;
      count_gap = 0;
      count_lock_loss_min = 0;
      count_lock_loss_max = 0;
      count_sync_min = 0;
      count_sync_max = 0;
      count_orbit = 0;
    endfunction

    // first slot after `offset` blocks
    function void start(int interval, int offset, logic [31:0] first_orbit);
      running = 1;
      period = interval;
      countdown = offset;
      orbit = first_orbit;
      block_in_interval = interval - offset;
    endfunction

    function logic [63:0] scramble(logic [63:0] plain);
      logic [63:0] line;
      for (int n = 0; n < 64; n++) begin
        logic bit_out;
        bit_out = plain[n] ^ scrambler[38] ^ scrambler[57];
        line[n] = bit_out;
        scrambler = {scrambler[56:0], bit_out};
      end
      return line;
    endfunction

    function logic [65:0] control_block(logic [7:0] block_type, logic [55:0] fields);
      return {SYNC_CONTROL, fields, block_type};
    endfunction

    function logic [65:0] heartbeat_block(logic [31:0] heartbeat_orbit);
      return {SYNC_CONTROL, heartbeat_orbit, 4'h0, bunch, 8'h00, TYPE_HEARTBEAT};
    endfunction

    // GENERATOR
    function logic [67:0] generate_block();
      logic [65:0] block;
      int room;
      int length;

      block = control_block(TYPE_IDLE, '0);

      // heartbeat slot
      if (running && countdown == 0) begin
        if (delay_next > 0) begin
          countdown = delay_next;
          delay_next = -delay_next;
        end else begin
          logic [31:0] carried;
          countdown = period_plan.size() > 0 ? period_plan.pop_front() : period;
          if (delay_next < 0) begin
            countdown = period + delay_next;
            delay_next = 0;
          end
          block_in_interval = 0;
          slots++;
          carried = repeat_next ? last_sent_orbit : orbit;
          repeat_next = 0;
          carried = carried ^ flip_next;
          flip_next = '0;
          if (flip_at.exists(orbit))
            carried = carried ^ flip_at[orbit];
          orbit = orbit + 1;
          bunch = bunch + 12'd7;
          barrier = -1;
          if (garbage_left > 0) begin
            garbage_left--;
            return {2'(TAG_BURST_BODY), 2'b11, random_word()};
          end
          if (skip_heartbeats > 0) begin
            skip_heartbeats--;
            return {2'(TAG_PLAIN), block};
          end
          if (silent)
            return {2'(TAG_PLAIN), block};
          heartbeats_sent++;
          last_sent_orbit = carried;
          if (use_plan) begin
            frame_plan.delete();
            while (plan.size() > 0 && plan[0] >= 0)
              frame_plan.push_back(plan.pop_front());
            if (plan.size() > 0)
              void'(plan.pop_front());
          end
          return {2'(TAG_PLAIN), heartbeat_block(carried)};
        end
      end

      if (garbage_left > 0) begin
        garbage_left--;
        return {2'(TAG_BURST_BODY), ($urandom_range(1) == 0) ? 2'b00 : 2'b11, random_word()};
      end

      if (in_packet)
        return {2'(TAG_PLAIN), packet_block()};

      if (running && !silent && extra_at >= 0 && block_in_interval == extra_at) begin
        extra_at = -1;
        heartbeats_sent++;
        return {2'(TAG_PLAIN), heartbeat_block(last_sent_orbit)};
      end

      if (garbage_at >= 0 && block_in_interval == garbage_at) begin
        garbage_at = -1;
        garbage_left = garbage_length - 1;
        return {2'(TAG_BURST_START), 2'b00, random_word()};
      end

      if (inject.size() > 0)
        return inject.pop_front();

      if (idle_left > 0) begin
        idle_left--;
        return {2'(TAG_PLAIN), block};
      end

      if (!running || silent)
        return {2'(TAG_PLAIN), block};

      // new packet when it fits before the next slot and any barrier
      room = countdown;
      if (barrier >= 0 && block_in_interval < barrier)
        room = barrier - block_in_interval;
      if (garbage_at >= 0 && block_in_interval < garbage_at && garbage_at - block_in_interval < room)
        room = garbage_at - block_in_interval;
      if (extra_at >= 0 && block_in_interval < extra_at && extra_at - block_in_interval < room)
        room = extra_at - block_in_interval;
      if (barrier >= 0 && block_in_interval >= barrier)
        room = 0;
      if (use_plan) begin
        if (frame_plan.size() == 0 || frame_plan[0] + 2 > room)
          return {2'(TAG_PLAIN), block};
        length = frame_plan.pop_front();
      end else begin
        if (room < 2 || fill_pct <= 0)
          return {2'(TAG_PLAIN), block};
        length = $urandom_range(length_max, length_min);
        if (length > room - 2)
          length = room - 2;
        idle_left = $urandom_range(2 * (length + 2) * (100 - fill_pct) / fill_pct);
      end
      if (short_next && length == 0)
        length = 1;
      if (long_next && length + 3 > room)
        length = room - 3;
      return {2'(TAG_PLAIN), start_packet(length)};
    endfunction

    function logic [65:0] start_packet(int length);
      int sent;
      in_packet = 1;
      packet_count_field = length;
      sent = length;
      if (short_next) begin
        sent = length - 1;
        short_next = 0;
      end else if (long_next) begin
        sent = length + 1;
        long_next = 0;
      end else if (count_error_next) begin
        packet_count_field = length + 1;
        count_error_next = 0;
      end
      packet_left = sent;
      packet_crc = '1;
      packet_crc_error = 0;
      if (crc_errors > 0) begin
        packet_crc_error = 1;
        crc_errors--;
      end
      return control_block(TYPE_HEADER, {orbit - 32'd1, 4'h0, bunch, 8'(length)});
    endfunction

    function logic [65:0] packet_block();
      logic [63:0] word;
      logic [31:0] final_crc;
      if (packet_left > 0) begin
        packet_left--;
        word = random_word();
        packet_crc = crc32_step(packet_crc, word);
        return {SYNC_DATA, word};
      end
      in_packet = 0;
      final_crc = ~packet_crc;
      if (packet_crc_error)
        final_crc = final_crc ^ (32'h1 << $urandom_range(31));
      return control_block(TYPE_TRAILER, {final_crc, 16'h0, 8'(packet_count_field)});
    endfunction

    // one block per rx_clk cycle
    function logic [65:0] next_block(realtime now);
      logic [67:0] marked;
      marked = generate_block();
      if (countdown > 0)
        countdown--;
      block_in_interval++;
      model_block(marked[67:66], marked[65:0], now);
      return {marked[65:64], scramble(marked[63:0])};
    endfunction

    // PARSER MODEL
    function void close_frame(realtime now, bit by_heartbeat, logic [31:0] closing_orbit, logic [6:0] extra_flags);
      bit accepted;
      if (open_frame == null)
        return;
      accepted = frame_previous_valid && frame_previous == open_frame.orbit - 32'd1;
      if (by_heartbeat) begin
        if (closing_orbit == open_frame.orbit + 32'd1)
          accepted = 1;
        else
          open_frame.flags[FLAG_GAP] = 1;
      end
      open_frame.flags = open_frame.flags | extra_flags;
      if (!accepted) begin
        open_frame.flags[FLAG_ORBIT] = 1;
        open_frame.fate = FATE_DROP;
        count_orbit++;
      end
      if (open_frame.flags[FLAG_GAP])
        count_gap++;
      count_frames++;
      open_frame.closed = 1;
      open_frame.close_time = now;
      open_frame = null;
    endfunction

    function void lose_lock(realtime now, bit burst);
      if (!locked)
        return;
      close_frame(now, 0, '0, burst ? 7'((1 << FLAG_LOCK_LOSS) | (1 << FLAG_SYNC)) : 7'(1 << FLAG_LOCK_LOSS));
      count_lock_loss_min++;
      count_lock_loss_max++;
      if (burst) begin
        count_sync_min += 15;
        count_sync_max += 30;
      end
      locked = 0;
      lock_run = 0;
      heartbeat_valid = 0;
      packet_open = 0;
    endfunction

    function void model_block(logic [1:0] tag, logic [65:0] block, realtime now);
      logic [1:0] sync_header;
      logic [63:0] payload;
      bit valid;
      sync_header = block[65:64];
      payload = block[63:0];
      valid = sync_header == SYNC_DATA || sync_header == SYNC_CONTROL;

      // spacing of invalid headers outside bursts
      invalid_window.push_back(!valid && tag == TAG_PLAIN);
      invalid_recent_count += invalid_window[$];
      if (invalid_window.size() > 64)
        invalid_recent_count -= invalid_window.pop_front();
      if (invalid_recent_count >= 16)
        fail($sformatf("bench: link %0d sends too many invalid headers in 64 blocks", index));

      if (tag == TAG_BURST_START) begin
        if (lock_uncertain)
          fail($sformatf("bench: link %0d garbage while lock is uncertain", index));
        lose_lock(now, 1);
        return;
      end
      if (tag == TAG_BURST_BODY)
        return;

      // block lock
      if (!locked) begin
        if (!valid) begin
          lock_run = 0;
          if (lock_uncertain)
            fail($sformatf("bench: link %0d invalid header while lock is uncertain", index));
          return;
        end
        lock_run++;
        if (lock_uncertain) begin
          if (sync_header == SYNC_CONTROL && payload[7:0] == TYPE_HEARTBEAT && lock_run > 1)
            fail($sformatf("bench: link %0d heartbeat while lock is uncertain", index));
          if (lock_run >= LOCK_BLOCKS + LOCK_GUARD) begin
            locked = 1;
            lock_uncertain = 0;
          end
          return;
        end
        if (lock_run > LOCK_BLOCKS)
          locked = 1;
        else
          return;
      end

      if (!valid) begin
        count_sync_min++;
        count_sync_max++;
        if (open_frame != null)
          open_frame.flags[FLAG_SYNC] = 1;
        return;
      end

      if (sync_header == SYNC_DATA) begin
        if (open_frame == null)
          return;
        if (packet_open) begin
          open_frame.words.push_back(payload);
          open_frame.data_words++;
          word_owner[payload] = open_frame;
          packet_check = crc32_step(packet_check, payload);
          packet_seen++;
        end else begin
          open_frame.flags[FLAG_PROTOCOL] = 1;
          count_protocol++;
        end
        return;
      end

      case (payload[7:0])
        TYPE_IDLE: ;
        TYPE_HEARTBEAT: begin
          if (packet_open && open_frame != null)
            fail($sformatf("bench: link %0d heartbeat inside a packet", index));
          close_frame(now, 1, payload[63:32], '0);
          if (enabled) begin
            open_frame = new(index, serial++, payload[63:32], now,
                             planned_fate.exists(payload[63:32]) ? planned_fate[payload[63:32]] : default_fate);
            open_frame.expect_overflow = planned_overflow.exists(payload[63:32]);
            frame_previous = heartbeat_last;
            frame_previous_valid = heartbeat_valid;
            frames.push_back(open_frame);
          end
          heartbeat_last = payload[63:32];
          heartbeat_valid = 1;
          packet_open = 0;
        end
        TYPE_HEADER: begin
          if (open_frame != null) begin
            open_frame.words.push_back(payload);
            if (packet_open)
              fail($sformatf("bench: link %0d header inside a packet", index));
          end
          packet_open = 1;
          packet_expected = payload[15:8];
          packet_seen = 0;
          packet_check = '1;
        end
        TYPE_TRAILER: begin
          if (open_frame != null) begin
            open_frame.words.push_back(payload);
            if (!packet_open) begin
              open_frame.flags[FLAG_PROTOCOL] = 1;
              count_protocol++;
            end else begin
              if (payload[15:8] != packet_expected[7:0] || packet_seen != packet_expected) begin
                open_frame.flags[FLAG_PROTOCOL] = 1;
                count_protocol++;
              end
              if (payload[63:32] != ~packet_check) begin
                open_frame.flags[FLAG_CRC] = 1;
                count_crc++;
              end
            end
          end
          packet_open = 0;
        end
        default: begin
          if (open_frame != null) begin
            open_frame.flags[FLAG_PROTOCOL] = 1;
            count_protocol++;
          end
        end
      endcase
    endfunction

    // rx reset closes the open frame
    function void rx_reset(realtime now);
      if (locked) begin
        close_frame(now, 0, '0, 7'(1 << FLAG_LOCK_LOSS));
        count_lock_loss_min++;
        count_lock_loss_max++;
      end
      locked = 0;
      lock_uncertain = 1;
      lock_run = 0;
      heartbeat_valid = 0;
      packet_open = 0;
    endfunction

    function void rx_release();
      lock_run = 0;
    endfunction

    // Core reset: every frame not yet sent is gone. The partition's FIFO write side is reset too, so lock may be
    // lost and one lock-loss event may be counted after the reset.
    function void core_reset();
      foreach (frames[k])
        if (!frames[k].delivered && !frames[k].reported_overflow)
          frames[k].fate = FATE_VOID;
      open_frame = null;
      enabled = 0;
      heartbeat_valid = 0;
      packet_open = 0;
      clear_counts();
      count_lock_loss_max = 1;
      if (locked) begin
        locked = 0;
        lock_uncertain = 1;
        lock_run = 0;
      end
    endfunction

    function void mark_open_any();
      if (open_frame != null && open_frame.fate == FATE_DELIVER)
        open_frame.fate = FATE_ANY;
    endfunction
  endclass

  // TIMEFRAME SCOREBOARD
  class tfb_board;
    tfb_link_model links[4];

    bit enabled[4];
    bit mask_uncertain[4];
    status_t expected_status[int];

    // stream state
    bit in_timeframe;
    logic [255:0] expected_beats[$];
    int beats_left;
    bit orbit_seen;
    logic [15:0] last_orbit;
    int sequence_expected;
    int timeframes;              // since the last clear or core reset
    int timeframes_total;
    longint header_cycle;
    longint burst_beats;
    longint burst_cycles;
    int words_corrupted;
    int words_checked;

    // tallies since the last clear
    int present[4];
    int late[4];
    int missing[4];
    int overflowed[4];
    int overflow_reports_total;
    bit verbose;

    // drop checks
    tfb_frame sent[4];           // frame of each present link in the timeframe on the pins
    status_t sent_status[4];
    int drop_timeframes;         // timeframes that mark an enabled link late, missing or overflowed
    int drops_overflowed;
    int drops_late;
    int drops_missing;
    int frames_beside_drop;      // present frames found whole in those timeframes

    function new();
      for (int i = 0; i < 4; i++) begin
        links[i] = new(i);
        enabled[i] = 0;
        mask_uncertain[i] = 0;
      end
      in_timeframe = 0;
      beats_left = 0;
      orbit_seen = 0;
      last_orbit = '0;
      sequence_expected = 0;
      timeframes = 0;
      timeframes_total = 0;
      header_cycle = 0;
      burst_beats = 0;
      burst_cycles = 0;
      words_corrupted = 0;
      words_checked = 0;
      overflow_reports_total = 0;
      verbose = 0;
      for (int i = 0; i < 4; i++) begin
        sent[i] = null;
        sent_status[i] = LINK_ABSENT;
      end
      drop_timeframes = 0;
      drops_overflowed = 0;
      drops_late = 0;
      drops_missing = 0;
      frames_beside_drop = 0;
      clear_tallies();
    endfunction

    function void clear_tallies();
      for (int i = 0; i < 4; i++) begin
        present[i] = 0;
        late[i] = 0;
        missing[i] = 0;
        overflowed[i] = 0;
      end
    endfunction

    // counter clear
    function void counter_clear();
      clear_tallies();
      timeframes = 0;
      for (int i = 0; i < 4; i++) begin
        links[i].clear_counts();
        foreach (links[i].frames[k])
          if (links[i].frames[k].closed)
            links[i].frames[k].fate = (links[i].frames[k].delivered || links[i].frames[k].reported_overflow ||
                                       links[i].frames[k].fate == FATE_DROP) ? FATE_VOID : links[i].frames[k].fate;
      end
    endfunction

    function void core_reset();
      in_timeframe = 0;
      expected_beats.delete();
      orbit_seen = 0;
      sequence_expected = 0;
      timeframes = 0;
      clear_tallies();
      for (int i = 0; i < 4; i++) begin
        links[i].core_reset();
        enabled[i] = 0;
        mask_uncertain[i] = 0;
      end
    endfunction

    function void expect_status(logic [15:0] orbit, int link, status_t status);
      expected_status[{orbit, 2'(link)}] = status;
    endfunction

    // oldest unsent frame of an orbit, discarded ones last
    function tfb_frame find_frame(int link, logic [15:0] orbit);
      tfb_frame dropped;
      dropped = null;
      foreach (links[link].frames[k]) begin
        tfb_frame frame;
        frame = links[link].frames[k];
        if (frame.closed && !frame.delivered && !frame.reported_overflow && frame.fate != FATE_VOID &&
            frame.orbit[15:0] == orbit) begin
          if (frame.fate != FATE_DROP)
            return frame;
          if (dropped == null)
            dropped = frame;
        end
      end
      return dropped;
    endfunction

    function bit newer_frame_closed(int link, logic [15:0] orbit);
      foreach (links[link].frames[k]) begin
        tfb_frame frame;
        frame = links[link].frames[k];
        if (frame.closed && frame.fate != FATE_VOID && orbit_newer(frame.orbit[15:0], orbit))
          return 1;
      end
      return 0;
    endfunction

    function void take_header(logic [255:0] beat, bit last, longint cycle);
      logic [15:0] orbit;
      logic [3:0] mask_present;
      logic [3:0] mask_late;
      logic [3:0] mask_missing;
      logic [3:0] mask_overflow;
      logic [63:0] words[$];

      orbit = beat[15:0];
      if (verbose)
        $display("%0.1f ns: header %h", $realtime, beat);
      mask_present = beat[19:16];
      mask_late = beat[23:20];
      mask_missing = beat[27:24];
      mask_overflow = beat[31:28];
      header_cycle = cycle;

      if (beat[63:56] != 8'hA5)
        fail($sformatf("header marker %h", beat[63:56]));
      if (beat[55:48] != 0 || beat[255:192] != 0)
        fail("header reserved bits set");
      if (beat[47:32] != 16'(sequence_expected))
        fail($sformatf("header sequence %0d, expected %0d", beat[47:32], sequence_expected));
      sequence_expected++;
      if (orbit_seen && !orbit_newer(orbit, last_orbit))
        fail($sformatf("timeframe orbit %h after %h", orbit, last_orbit));
      orbit_seen = 1;
      last_orbit = orbit;
      timeframes++;
      timeframes_total++;

      for (int i = 0; i < 4; i++) begin
        int marks;
        logic [15:0] link_words;
        logic [6:0] link_flags;
        status_t status;
        tfb_frame frame;
        marks = mask_present[i] + mask_late[i] + mask_missing[i] + mask_overflow[i];
        link_words = beat[64 + 32 * i +: 16];
        link_flags = beat[64 + 32 * i + 16 +: 7];
        if (beat[64 + 32 * i + 23 +: 9] != 0)
          fail($sformatf("header link %0d reserved bits set", i));
        sent[i] = null;
        status = LINK_ABSENT;
        if (mask_present[i])
          status = LINK_PRESENT;
        else if (mask_late[i])
          status = LINK_LATE;
        else if (mask_missing[i])
          status = LINK_MISSING;
        else if (mask_overflow[i])
          status = LINK_OVERFLOWED;

        if (marks > 1)
          fail($sformatf("orbit %h link %0d in %0d masks", orbit, i, marks));
        else if (!mask_uncertain[i] && enabled[i] && marks != 1)
          fail($sformatf("orbit %h enabled link %0d in no mask", orbit, i));
        else if (!mask_uncertain[i] && !enabled[i] && marks != 0)
          fail($sformatf("orbit %h disabled link %0d in a mask", orbit, i));
        if (mask_uncertain[i] && marks == 0)
          mask_uncertain[i] = 0;
        sent_status[i] = status;

        if (expected_status.exists({orbit, 2'(i)})) begin
          if (expected_status[{orbit, 2'(i)}] != status)
            fail($sformatf("orbit %h link %0d status %s, expected %s", orbit, i, status.name(),
                           expected_status[{orbit, 2'(i)}].name()));
          expected_status.delete({orbit, 2'(i)});
        end

        if (status != LINK_PRESENT && link_words != 0)
          fail($sformatf("orbit %h link %0d not present but %0d words", orbit, i, link_words));
        if (status != LINK_PRESENT && status != LINK_OVERFLOWED && link_flags != 0)
          fail($sformatf("orbit %h link %0d flags %b without a frame", orbit, i, link_flags));

        case (status)
          LINK_PRESENT: begin
            present[i]++;
            frame = find_frame(i, orbit);
            if (frame == null) begin
              fail($sformatf("orbit %h link %0d present, no such frame was sent", orbit, i));
            end else begin
              if (frame.fate == FATE_DROP)
                fail($sformatf("orbit %h link %0d present, frame must be discarded", orbit, i));
              if (frame.fate == FATE_OVERFLOW)
                fail($sformatf("orbit %h link %0d present, frame must overflow", orbit, i));
              if (link_flags != frame.flags)
                fail($sformatf("orbit %h link %0d flags %b, expected %b", orbit, i, link_flags, frame.flags));
              if (link_words != frame.words.size())
                fail($sformatf("orbit %h link %0d %0d words, expected %0d", orbit, i, link_words,
                               frame.words.size()));
              frame.delivered = 1;
              sent[i] = frame;
              for (int w = 0; w < frame.words.size(); w++)
                words.push_back(frame.words[w]);
              while (words.size() % 4 != 0)
                words.push_back('0);
            end
          end
          LINK_OVERFLOWED: begin
            overflowed[i]++;
            overflow_reports_total++;
            drops_overflowed++;
            frame = find_frame(i, orbit);
            if (frame == null) begin
              fail($sformatf("orbit %h link %0d overflowed, no such frame was sent", orbit, i));
            end else begin
              if (frame.fate != FATE_ANY && frame.fate != FATE_OVERFLOW)
                fail($sformatf("orbit %h link %0d overflowed, frame must be %s", orbit, i, frame.fate.name()));
              if (link_flags != (frame.flags | 7'(1 << FLAG_OVERFLOW)))
                fail($sformatf("orbit %h link %0d overflow flags %b, frame flags %b", orbit, i, link_flags,
                               frame.flags));
              frame.reported_overflow = 1;
            end
          end
          LINK_LATE: begin
            late[i]++;
            drops_late++;
          end
          LINK_MISSING: begin
            missing[i]++;
            drops_missing++;
            if (!newer_frame_closed(i, orbit))
              fail($sformatf("orbit %h link %0d missing, but no newer frame closed", orbit, i));
          end
          default: ;
        endcase
      end

      expected_beats.delete();
      for (int b = 0; b < words.size() / 4; b++)
        expected_beats.push_back({words[4 * b + 3], words[4 * b + 2], words[4 * b + 1], words[4 * b]});
      beats_left = expected_beats.size();
      if (last != (beats_left == 0))
        fail($sformatf("orbit %h header out_last %b with %0d beats to follow", orbit, last, beats_left));
      if (beats_left == 0) begin
        burst_beats += 1;
        burst_cycles += 1;
        timeframe_done();
      end else begin
        in_timeframe = 1;
      end
    endfunction

    // A payload word on the pins must belong to a frame that the timeframe carries.
    function void check_word(logic [63:0] word);
      tfb_frame frame;
      if (!word_owner.exists(word))
        return;
      frame = word_owner[word];
      frame.words_seen++;
      if (sent[frame.link] == frame)
        return;
      if (frame.misplaced) begin
        error_count++;
        drop_errors++;
        return;
      end
      frame.misplaced = 1;
      if (frame.orbit[15:0] == last_orbit && sent_status[frame.link] != LINK_PRESENT)
        drop_fail($sformatf("orbit %h marks link %0d %s, but a word of its frame %h is sent", last_orbit,
                            frame.link, sent_status[frame.link].name(), frame.orbit));
      else
        drop_fail($sformatf("orbit %h: a word of link %0d's frame %h (number %0d) is sent, which this timeframe %s",
                            last_orbit, frame.link, frame.orbit, frame.serial, "does not carry"));
    endfunction

    // Every present frame must be whole once its timeframe has ended.
    function void timeframe_done();
      bit dropped;
      int whole;
      dropped = 0;
      whole = 0;
      for (int i = 0; i < 4; i++) begin
        if (sent_status[i] == LINK_LATE || sent_status[i] == LINK_MISSING || sent_status[i] == LINK_OVERFLOWED)
          dropped = 1;
        if (sent[i] != null) begin
          if (sent[i].words_seen != sent[i].data_words)
            drop_fail($sformatf("orbit %h link %0d present, %0d of its %0d payload words sent", last_orbit, i,
                                sent[i].words_seen, sent[i].data_words));
          else
            whole++;
        end
        sent[i] = null;
        sent_status[i] = LINK_ABSENT;
      end
      if (dropped) begin
        drop_timeframes++;
        frames_beside_drop += whole;
      end
    endfunction

    function void take_beat(logic [255:0] beat, bit last, longint cycle);
      logic [255:0] expected;
      if (!in_timeframe) begin
        take_header(beat, last, cycle);
        return;
      end
      expected = expected_beats.pop_front();
      for (int k = 0; k < 4; k++) begin
        check_word(beat[64 * k +: 64]);
        words_checked++;
        if (beat[64 * k +: 64] != expected[64 * k +: 64])
          words_corrupted++;
      end
      if (beat != expected)
        fail($sformatf("orbit %h beat %0d: %h, expected %h", last_orbit, expected_beats.size(), beat, expected));
      if (last != (expected_beats.size() == 0))
        fail($sformatf("orbit %h out_last %b with %0d beats to follow", last_orbit, last, expected_beats.size()));
      if (expected_beats.size() == 0) begin
        in_timeframe = 0;
        burst_beats += beats_left + 1;
        burst_cycles += cycle - header_cycle + 1;
        timeframe_done();
      end
    endfunction

    // words of frames that must be sent and were not
    function int words_lost(realtime cutoff);
      int lost;
      lost = words_corrupted;
      for (int i = 0; i < 4; i++)
        foreach (links[i].frames[k]) begin
          tfb_frame frame;
          frame = links[i].frames[k];
          if (frame.closed && frame.close_time < cutoff && frame.fate == FATE_DELIVER && !frame.delivered)
            lost += frame.words.size();
        end
      return lost;
    endfunction

    function void final_check(realtime cutoff);
      if (in_timeframe)
        fail($sformatf("timeframe %h not finished, %0d beats missing", last_orbit, expected_beats.size()));
      for (int i = 0; i < 4; i++)
        foreach (links[i].frames[k]) begin
          tfb_frame frame;
          frame = links[i].frames[k];
          if (!frame.closed || frame.close_time >= cutoff)
            continue;
          if (frame.fate == FATE_DELIVER && !frame.delivered)
            fail($sformatf("link %0d frame %h (%0d words, closed at %0.1f ns) never sent", i, frame.orbit,
                           frame.words.size(), frame.close_time));
          if (frame.fate == FATE_OVERFLOW && !frame.reported_overflow)
            fail($sformatf("link %0d frame %h (%0d words) never reported overflowed", i, frame.orbit,
                           frame.words.size()));
          if (!frame.delivered && frame.words_seen != 0)
            drop_fail($sformatf("link %0d frame %h was never sent, but %0d of its payload words were", i,
                                frame.orbit, frame.words_seen), 1);
        end
      foreach (expected_status[key])
        fail($sformatf("orbit %h link %0d: expected %s, timeframe never seen", key[17:2], key[1:0],
                       expected_status[key].name()));
    endfunction

    // frames neither sent nor reported overflowed
    function int discarded(int link);
      int count;
      count = 0;
      foreach (links[link].frames[k]) begin
        tfb_frame frame;
        frame = links[link].frames[k];
        if (frame.closed && frame.fate != FATE_VOID && !frame.delivered && !frame.reported_overflow)
          count++;
      end
      return count;
    endfunction

    // closed frames never sent, their payload words, and those of them found on the output
    function void dropped_frames(output int frames, output int words, output int seen);
      frames = 0;
      words = 0;
      seen = 0;
      for (int i = 0; i < 4; i++)
        foreach (links[i].frames[k])
          if (links[i].frames[k].closed && !links[i].frames[k].delivered) begin
            frames++;
            words += links[i].frames[k].data_words;
            seen += links[i].frames[k].words_seen;
          end
    endfunction

    function int overflows(int link);
      int count;
      count = overflowed[link];
      foreach (links[link].frames[k]) begin
        tfb_frame frame;
        frame = links[link].frames[k];
        if (frame.closed && frame.fate != FATE_VOID && frame.expect_overflow && !frame.reported_overflow)
          count++;
      end
      return count;
    endfunction
  endclass

  tfb_board board;

endpackage
