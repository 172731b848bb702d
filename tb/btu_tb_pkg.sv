package btu_tb_pkg;

  localparam int CHANNELS = 6;
  localparam int PORTS = 3;
  localparam int LANES = 12;

  // lanes of a port
  localparam int LANE_AR = 0;
  localparam int LANE_R = 1;
  localparam int LANE_AW = 2;
  localparam int LANE_B = 3;

  // record kinds
  localparam int KIND_HIT = 0;
  localparam int KIND_MISS = 1;
  localparam int KIND_RESPONSE = 2;
  localparam int KIND_TIME = 3;

  // close reasons
  localparam int CLOSE_FULL = 1;
  localparam int CLOSE_FLUSH = 2;

  // register numbers
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_PAYLOAD_LIMIT = 8'h02;
  localparam logic [7:0] REG_TIME_INTERVAL = 8'h03;
  localparam logic [7:0] REG_MAC_DST_HIGH = 8'h04;
  localparam logic [7:0] REG_MAC_DST_LOW = 8'h05;
  localparam logic [7:0] REG_MAC_SRC_HIGH = 8'h06;
  localparam logic [7:0] REG_MAC_SRC_LOW = 8'h07;
  localparam logic [7:0] REG_ETHERTYPE = 8'h08;
  localparam logic [7:0] REG_FILTER_BASE = 8'h10;
  localparam logic [7:0] REG_FILTER_LIMIT = 8'h11;
  localparam logic [7:0] REG_FILTER_ENABLE = 8'h12;
  localparam logic [7:0] REG_DROP_COUNT = 8'h30;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h38;

  // control fields
  localparam logic [31:0] CONTROL_ENABLE = 32'h0000_0001;
  localparam logic [31:0] CONTROL_FLUSH = 32'h0000_0002;
  localparam logic [31:0] CONTROL_STORED = 32'h0007_3F01;
  localparam logic [31:0] CONTROL_RESET = 32'h0007_3F00;
  localparam logic [31:0] CONTROL_TRACE_ALL = 32'h0007_3F01;

  localparam int DROP_COUNT_MAX = 65535;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  typedef struct packed {
    logic loaded;
    logic [31:0] control;
    logic [8:0] payload_limit;
    logic [15:0] time_interval;
    logic [47:0] mac_dst;
    logic [47:0] mac_src;
    logic [15:0] ethertype;
    logic [5:0][31:0] filter_base;
    logic [5:0][31:0] filter_limit;
    logic [5:0] filter_enable;
  } settings_t;

  typedef struct packed {
    longint cycle;
    bit is_address;
    logic [31:0] address;
    logic [7:0] length;
    logic [5:0] id;
    logic [1:0] resp;
    bit last;
    int quiet;
    bit predict;
  } trace_event_t;

  typedef struct {
    int channel;
    int kind;
    int words;
    bit lost;
    logic [5:0] id;
    bit flag;
    logic [1:0] resp;
    int index;
    bit address_known;
    logic [31:0] address;
    logic [7:0] length;
    longint ts;
    bit time_before;
  } record_t;

  typedef struct packed {
    int gap;
    int stall;
    logic [31:0] address;
    logic [7:0] length;
    logic [5:0] id;
    logic [1:0] resp;
    bit last;
  } beat_t;

  typedef struct {
    int address_gap;
    int response_gap;
    int stall_percent;
    int near_percent;
    int length_max;
    int error_percent;
    logic [31:0] window_base;
    logic [31:0] window_span;
  } profile_t;

  int errors;
  int error_limit = 40;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit) $display("error at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic settings_t reset_settings();
    settings_t s;
    s = '0;
    s.loaded = 1'b1;
    s.control = CONTROL_RESET;
    s.payload_limit = 9'h173;
    s.time_interval = 16'h0100;
    s.mac_dst = 48'hFFFF_FFFF_FFFF;
    s.mac_src = 48'h0200_0000_0001;
    s.ethertype = 16'h88B5;
    return s;
  endfunction

  function automatic int clamp_limit(logic [8:0] value);
    if (value < 3) return 3;
    if (value > 371) return 371;
    return int'(value);
  endfunction

  function automatic int interval_of(settings_t s);
    return (s.time_interval == 0) ? 1 : int'(s.time_interval);
  endfunction

  function automatic bit filter_on(settings_t s, int port);
    return s.filter_enable[2 * port] || s.filter_enable[2 * port + 1];
  endfunction

  function automatic bit filter_pass(settings_t s, int port, logic [31:0] address);
    bit pass;
    if (!filter_on(s, port)) return 1'b1;
    pass = 1'b0;
    for (int k = 2 * port; k < 2 * port + 2; k++)
      if (s.filter_enable[k] && address >= s.filter_base[k] && address <= s.filter_limit[k]) pass = 1'b1;
    return pass;
  endfunction

  function automatic bit channel_open(settings_t s, int channel);
    return s.loaded && s.control[0] && s.control[8 + channel];
  endfunction

  function automatic bit traced(settings_t s, int channel, trace_event_t e);
    int port;
    port = channel / 2;
    if (!channel_open(s, channel)) return 1'b0;
    if (e.is_address) return filter_pass(s, port, e.address);
    return s.control[16 + port] && !filter_on(s, port);
  endfunction

  // frame header words 0 to 3, byte 0 of each word in bits 7:0
  function automatic logic [31:0] header_word(settings_t s, int index);
    case (index)
      0: return {s.mac_dst[23:16], s.mac_dst[31:24], s.mac_dst[39:32], s.mac_dst[47:40]};
      1: return {s.mac_src[39:32], s.mac_src[47:40], s.mac_dst[7:0], s.mac_dst[15:8]};
      2: return {s.mac_src[7:0], s.mac_src[15:8], s.mac_src[23:16], s.mac_src[31:24]};
      default: return {8'h00, 8'h01, s.ethertype[7:0], s.ethertype[15:8]};
    endcase
  endfunction

  function automatic bit is_filter_register(logic [7:0] address);
    return address >= 8'h10 && address < 8'h28 && address[1:0] != 2'b11;
  endfunction

  // returns 1 when the register is a setting that the core copies
  function automatic bit store_register(inout settings_t s, input logic [7:0] address, input logic [31:0] data);
    int k;
    case (address)
      REG_CONTROL: s.control = data & CONTROL_STORED;
      REG_PAYLOAD_LIMIT: s.payload_limit = data[8:0];
      REG_TIME_INTERVAL: s.time_interval = data[15:0];
      REG_MAC_DST_HIGH: s.mac_dst[47:32] = data[15:0];
      REG_MAC_DST_LOW: s.mac_dst[31:0] = data;
      REG_MAC_SRC_HIGH: s.mac_src[47:32] = data[15:0];
      REG_MAC_SRC_LOW: s.mac_src[31:0] = data;
      REG_ETHERTYPE: s.ethertype = data[15:0];
      default: begin
        if (!is_filter_register(address)) return 1'b0;
        k = (int'(address) - 16) / 4;
        case (address[1:0])
          2'd0: s.filter_base[k] = data;
          2'd1: s.filter_limit[k] = data;
          default: s.filter_enable[k] = data[0];
        endcase
      end
    endcase
    return 1'b1;
  endfunction

  // expected read value, with a mask of the bits that the image fixes
  function automatic void expected_read(settings_t s, logic [7:0] address, int depth,
                                        output logic [31:0] value, output logic [31:0] mask);
    int k;
    value = '0;
    mask = '1;
    case (address)
      REG_CONTROL: begin
        value = s.control;
        mask = ~CONTROL_FLUSH;
      end
      REG_STATUS: begin
        value = {8'h01, 12'h000, 4'(depth), 8'h00};
        mask = (depth == 0) ? 32'hFFFF_F0FC : 32'hFFFF_FFFC;
      end
      REG_PAYLOAD_LIMIT: value = {23'b0, s.payload_limit};
      REG_TIME_INTERVAL: value = {16'b0, s.time_interval};
      REG_MAC_DST_HIGH: value = {16'b0, s.mac_dst[47:32]};
      REG_MAC_DST_LOW: value = s.mac_dst[31:0];
      REG_MAC_SRC_HIGH: value = {16'b0, s.mac_src[47:32]};
      REG_MAC_SRC_LOW: value = s.mac_src[31:0];
      REG_ETHERTYPE: value = {16'b0, s.ethertype};
      REG_FRAME_COUNT: mask = '0;
      default: begin
        if (is_filter_register(address)) begin
          k = (int'(address) - 16) / 4;
          case (address[1:0])
            2'd0: value = s.filter_base[k];
            2'd1: value = s.filter_limit[k];
            default: value = {31'b0, s.filter_enable[k]};
          endcase
        end else if (address >= REG_DROP_COUNT && address < REG_DROP_COUNT + 6) begin
          mask = 32'hFFFF_0000;
        end
      end
    endcase
  endfunction

  function automatic string event_text(trace_event_t e);
    if (e.is_address)
      return $sformatf("address 0x%08h len %0d id %0d at cycle %0d", e.address, e.length, e.id, e.cycle);
    return $sformatf("response id %0d resp %0d last %0d at cycle %0d", e.id, e.resp, e.last, e.cycle);
  endfunction

  function automatic string record_text(record_t r);
    string kind;
    case (r.kind)
      KIND_HIT: kind = $sformatf("hit index %0d", r.index);
      KIND_MISS: kind = "miss";
      KIND_RESPONSE: kind = $sformatf("response resp %0d last %0d", r.resp, r.flag);
      default: kind = "time";
    endcase
    return $sformatf("channel %0d %s id %0d lost %0d words %0d timestamp %0d", r.channel, kind, r.id, r.lost,
                     r.words, r.ts);
  endfunction

  function automatic profile_t make_profile(int address_gap, int response_gap, int stall_percent, int near_percent,
                                            int length_max, int error_percent);
    profile_t p;
    p.address_gap = address_gap;
    p.response_gap = response_gap;
    p.stall_percent = stall_percent;
    p.near_percent = near_percent;
    p.length_max = length_max;
    p.error_percent = error_percent;
    p.window_base = 32'h0;
    p.window_span = 32'h0;
    return p;
  endfunction

  // beats waiting for each snoop lane, and the random traffic that feeds them
  class traffic_plan;
    // pushes and pops on an element of an array of queues are lost in this simulator version when
    // the index needs a bounds check, so these arrays are sized to a power of two and indexed by
    // exact widths
    beat_t queue[16][$];
    profile_t profile;
    logic [31:0] stream_address[PORTS][2][4];
    logic [7:0] stream_length[PORTS][2][4];
    logic [13:0] issued[4][2][$];

    function new();
      profile = make_profile(10, 5, 10, 50, 3, 5);
      for (int port = 0; port < PORTS; port++)
        for (int write = 0; write < 2; write++)
          for (int k = 0; k < 4; k++) begin
            stream_address[port][write][k] = 32'h0;
            stream_length[port][write][k] = 8'h0;
          end
    endfunction

    function void push_beat(int lane, int gap, int stall, logic [31:0] address, logic [7:0] length, logic [5:0] id,
                            logic [1:0] resp, bit last);
      beat_t beat;
      beat.gap = gap;
      beat.stall = stall;
      beat.address = address;
      beat.length = length;
      beat.id = id;
      beat.resp = resp;
      beat.last = last;
      queue[lane[3:0]].push_back(beat);
    endfunction

    function void push_address(int port, bit write, int gap, logic [31:0] address, logic [7:0] length,
                               logic [5:0] id);
      push_beat(port * 4 + (write ? LANE_AW : LANE_AR), gap, 0, address, length, id, 2'd0, 1'b0);
    endfunction

    function void push_response(int port, bit write, int gap, logic [5:0] id, logic [1:0] resp, bit last);
      push_beat(port * 4 + (write ? LANE_B : LANE_R), gap, 0, 32'h0, 8'h0, id, resp, write ? 1'b1 : last);
    endfunction

    // addresses near one of four recent ones, so that the history hits
    function void random_address(int port, bit write);
      int k;
      int step;
      int stall;
      k = $urandom_range(3, 0);
      stall = ($urandom_range(99, 0) < profile.stall_percent) ? $urandom_range(3, 1) : 0;
      if ($urandom_range(99, 0) < profile.near_percent) begin
        step = $urandom_range(190, 0) - 95;
        stream_address[port][write][k] = stream_address[port][write][k] + 32'(step);
      end else begin
        if (profile.window_span == 0) stream_address[port][write][k] = $urandom;
        else stream_address[port][write][k] = profile.window_base + ($urandom % profile.window_span);
        stream_length[port][write][k] = 8'($urandom_range(profile.length_max, 0));
      end
      push_beat(port * 4 + (write ? LANE_AW : LANE_AR), $urandom_range(profile.address_gap, 0), stall,
                stream_address[port][write][k], stream_length[port][write][k], 6'($urandom_range(63, 0)), 2'd0,
                1'b0);
    endfunction

    // the beats that answer the oldest address handshake
    function void random_responses(int port, bit write);
      logic [13:0] item;
      int beats;
      int gap;
      int stall;
      logic [1:0] resp;
      item = issued[port[1:0]][write].pop_front();
      beats = write ? 1 : int'(item[7:0]) + 1;
      for (int i = 0; i < beats; i++) begin
        gap = (i == 0) ? $urandom_range(profile.response_gap, 0) : $urandom_range(1, 0);
        stall = ($urandom_range(99, 0) < profile.stall_percent) ? $urandom_range(2, 1) : 0;
        resp = ($urandom_range(99, 0) < profile.error_percent) ? 2'($urandom_range(3, 1)) : 2'd0;
        push_beat(port * 4 + (write ? LANE_B : LANE_R), gap, stall, 32'h0, 8'h0, item[13:8], resp, i == beats - 1);
      end
    endfunction

    function beat_t next(int lane);
      return queue[lane[3:0]].pop_front();
    endfunction

    function int waiting(int lane);
      return queue[lane[3:0]].size();
    endfunction

    function void forget_issued();
      for (int port = 0; port < PORTS; port++) begin
        issued[port[1:0]][0].delete();
        issued[port[1:0]][1].delete();
      end
    endfunction

    function void answer_issued();
      for (int port = 0; port < PORTS; port++)
        for (int write = 0; write < 2; write++)
          while (issued[port[1:0]][write].size() > 0) random_responses(port, write);
    endfunction
  endclass

  // settings in the order the core may take them, where state i is not used before cycle
  // first_edge[i] and is in use or superseded from cycle sure_edge[i] on
  class settings_log;
    settings_t state[$];
    longint first_edge[$];
    longint sure_edge[$];
    longint bound_cycle[$];
    int bound_base[$];
    longint unsigned bound_mask[$];
    int bound_port[$];

    function int add(settings_t s, longint first, longint sure);
      state.push_back(s);
      first_edge.push_back(first);
      sure_edge.push_back(sure);
      return state.size() - 1;
    endfunction

    function void set_sure(int index, longint at_cycle);
      sure_edge[index] = at_cycle;
    endfunction

    // state index and every state before it are in use by the given cycle
    function void confirm(int index, longint at_cycle);
      for (int i = 0; i <= index; i++)
        if (sure_edge[i] > at_cycle) sure_edge[i] = at_cycle;
    endfunction

    function void window(longint cycle, output int low, output int high);
      low = 0;
      high = 0;
      for (int i = 0; i < state.size(); i++) begin
        if (sure_edge[i] <= cycle) low = i;
        if (first_edge[i] <= cycle) high = i;
      end
      if (high < low) high = low;
      if (high > low + 63) high = low + 63;
    endfunction

    // 0 never traced, 1 traced, 2 depends on which settings the core held
    function int verdict(trace_event_t e, int channel, output int low, output longint unsigned mask,
                         output longint unsigned span);
      int high;
      bit yes;
      bit no;
      window(e.cycle, low, high);
      mask = 0;
      span = 0;
      yes = 0;
      no = 0;
      for (int i = low; i <= high; i++) begin
        span |= 64'd1 << (i - low);
        if (traced(state[i], channel, e)) begin
          mask |= 64'd1 << (i - low);
          yes = 1;
        end else begin
          no = 1;
        end
      end
      if (yes && no) return 2;
      return yes ? 1 : 0;
    endfunction

    // the handshake at this cycle on this port was judged by one of the states in the mask
    function void narrow(longint cycle, int port, int base, longint unsigned mask);
      int position;
      position = bound_cycle.size();
      while (position > 0 && bound_cycle[position - 1] > cycle) position--;
      bound_cycle.insert(position, cycle);
      bound_base.insert(position, base);
      bound_mask.insert(position, mask);
      bound_port.insert(position, port);
    endfunction

    // settings must take effect in the order written, and every handshake of a port in one cycle
    // is judged by the same settings
    function void check_order();
      for (int port = 0; port < PORTS; port++) check_port_order(port);
    endfunction

    function void check_port_order(int port);
      int current;
      longint current_cycle;
      int i;
      int j;
      int top;
      bit found;
      bit allowed;
      string allowed_text;
      current = 0;
      current_cycle = 0;
      i = 0;
      while (i < bound_cycle.size()) begin
        if (bound_port[i] != port) begin
          i++;
          continue;
        end
        j = i;
        top = 0;
        while (j < bound_cycle.size() && bound_cycle[j] == bound_cycle[i]) begin
          if (bound_port[j] == port && bound_base[j] + 63 > top) top = bound_base[j] + 63;
          j++;
        end
        found = 0;
        for (int s = current; s <= top && !found; s++) begin
          allowed = 1;
          for (int k = i; k < j; k++)
            if (bound_port[k] == port && (s < bound_base[k] || s > bound_base[k] + 63 ||
                                          !bound_mask[k][s - bound_base[k]])) allowed = 0;
          if (allowed) begin
            if (s != current) current_cycle = bound_cycle[i];
            current = s;
            found = 1;
          end
        end
        if (!found) begin
          allowed_text = "";
          for (int k = i; k < j; k++)
            if (bound_port[k] == port)
              for (int b = 0; b < 64; b++)
                if (bound_mask[k][b]) allowed_text = {allowed_text, $sformatf(" %0d", bound_base[k] + b)};
          fail($sformatf("port %0d handshakes at cycle %0d fit settings%s only, but settings %0d were in use at cycle %0d",
                         port, bound_cycle[i], allowed_text, current, current_cycle));
          return;
        end
        i = j;
      end
    endfunction

    // time-record interval in force when the channel coded an event
    function void interval_between(longint from_cycle, longint to_cycle, output int value, output bit sure);
      int low;
      int high;
      int unused;
      window(from_cycle, low, unused);
      window(to_cycle, unused, high);
      value = interval_of(state[low]);
      sure = 1;
      for (int i = low; i <= high; i++)
        if (interval_of(state[i]) != value) sure = 0;
    endfunction

    // 0 the channel stayed open, 1 it may have closed, 2 it was closed for a while in between
    function int closed_between(int channel, longint from_cycle, longint to_cycle);
      int low;
      int high;
      int unused;
      int result;
      longint start;
      longint stop;
      window(from_cycle, low, unused);
      window(to_cycle, unused, high);
      result = 0;
      for (int i = low; i <= high; i++) begin
        if (!channel_open(state[i], channel)) begin
          if (result == 0) result = 1;
          start = (sure_edge[i] > from_cycle + 1) ? sure_edge[i] : from_cycle + 1;
          stop = (i + 1 < state.size()) ? first_edge[i + 1] - 1 : NEVER;
          if (stop > to_cycle) stop = to_cycle;
          if (start <= stop) result = 2;
        end
      end
      return result;
    endfunction

    function void limits_between(longint from_cycle, longint to_cycle, output int smallest, output int largest);
      int low;
      int high;
      int unused;
      int value;
      window(from_cycle, low, unused);
      window(to_cycle, unused, high);
      smallest = 1000;
      largest = 0;
      for (int i = low; i <= high; i++) begin
        if (!state[i].loaded) continue;
        value = clamp_limit(state[i].payload_limit);
        if (value < smallest) smallest = value;
        if (value > largest) largest = value;
      end
    endfunction

    function bit header_allowed(longint cycle, logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w3);
      int low;
      int high;
      window(cycle, low, high);
      for (int i = low; i <= high; i++)
        if (state[i].loaded && header_word(state[i], 0) == w0 && header_word(state[i], 1) == w1 &&
            header_word(state[i], 2) == w2 && header_word(state[i], 3) == w3) return 1;
      return 0;
    endfunction
  endclass

  class channel_check;
    int channel;
    trace_event_t expected[$];

    // analyzer view, rebuilt from the records alone
    bit seen_time;
    bit time_pending;
    longint time_value;
    longint last_ts;
    longint last_event_cycle;
    longint time_coded_by;
    int records_since_time;
    logic [31:0] analyzer_address[8];
    logic [7:0] analyzer_length[8];
    bit analyzer_valid[8];
    int analyzer_pointer;

    // bench model of the history, from the handshakes
    logic [31:0] model_address[8];
    logic [7:0] model_length[8];
    bit model_valid[8];
    int model_pointer;

    // bench model of the event queue
    bit queue_synced;
    longint queue_free;
    longint queue_last;
    longint queue_pops[$];

    int matched;
    int drops;
    int unsure_drops;
    bit lost_pending;

    function new(int number);
      channel = number;
      seen_time = 0;
      time_pending = 0;
      last_event_cycle = -1;
      time_coded_by = -1;
      records_since_time = 0;
      analyzer_pointer = 0;
      model_pointer = 0;
      queue_synced = 0;
      queue_free = 0;
      queue_last = -1000;
      matched = 0;
      drops = 0;
      unsure_drops = 0;
      lost_pending = 0;
      for (int i = 0; i < 8; i++) begin
        analyzer_valid[i] = 0;
        model_valid[i] = 0;
      end
    endfunction
  endclass

  class epoch_check;
    channel_check channel[CHANNELS];
    longint release_cycle;
    bit released;
    realtime frames_from;
    bit offset_known;
    longint offset;
    int next_seq;
    int saved_seq[2];
    logic [31:0] saved_words[2][$];
    bit fit_pending;
    int fit_room;
    int fit_seq;
    bit have_open;
    longint last_open_ts;

    function new();
      for (int c = 0; c < CHANNELS; c++) channel[c] = new(c);
      release_cycle = 0;
      released = 0;
      frames_from = 0;
      offset_known = 0;
      offset = 0;
      next_seq = 0;
      saved_seq[0] = -1;
      saved_seq[1] = -1;
      fit_pending = 0;
      have_open = 0;
    endfunction
  endclass

  // CONTROL.FLUSH as the register port shows it. A window runs from the acknowledge of a flush
  // write made while none was pending to the first read that finds the bit at 0, and can close
  // one frame for flush per flush write made in it.
  class flush_log;
    longint begin_cycle[$];
    longint end_cycle[$];
    int writes[$];
    int closed[$];
    bit cut;
    longint slack;

    function new();
      cut = 0;
      slack = 0;
    endfunction

    function bit pending();
      return end_cycle.size() > 0 && end_cycle[end_cycle.size() - 1] == NEVER;
    endfunction

    function void written(longint cycle);
      if (pending()) begin
        writes[writes.size() - 1]++;
      end else begin
        begin_cycle.push_back(cycle);
        end_cycle.push_back(NEVER);
        writes.push_back(1);
        closed.push_back(0);
      end
      cut = 0;
    endfunction

    // After a register reset the bit reads 0 while a flush that the core had already taken runs
    // on, so the window stays open until a later flush write has been seen to complete.
    function void cleared(longint cycle);
      if (pending() && !cut) end_cycle[end_cycle.size() - 1] = cycle;
    endfunction

    function void register_reset();
      if (pending()) cut = 1;
    endfunction

    // the request is still raised when the core leaves its reset, so the flush may start again
    function void core_reset();
      if (pending()) writes[writes.size() - 1]++;
    endfunction

    // Frames arrive in the order they closed, so each goes to the earliest window that its close
    // can fall in and that has a flush write left.
    function bit take(longint close_low, longint close_high);
      for (int i = 0; i < begin_cycle.size(); i++) begin
        if (begin_cycle[i] - slack > close_high) break;
        if (closed[i] >= writes[i]) continue;
        if (end_cycle[i] != NEVER && end_cycle[i] + slack < close_low) continue;
        closed[i]++;
        return 1;
      end
      return 0;
    endfunction

    function int writes_around(longint close_low, longint close_high);
      int count;
      count = 0;
      for (int i = 0; i < begin_cycle.size(); i++)
        if (begin_cycle[i] - slack <= close_high && (end_cycle[i] == NEVER || end_cycle[i] + slack >= close_low))
          count += writes[i];
      return count;
    endfunction
  endclass

  class scoreboard;
    settings_log settings;
    flush_log flushes;
    epoch_check epochs[$];
    int decode_epoch;
    int history_depth;
    realtime last_mac_reset;

    // round-robin check window in bench cycles
    longint order_from;
    longint order_to;
    int order_last;
    int ordered_records;

    // bench cycle at which the frame being taken began on the stream
    longint stream_cycle;

    int trace_channel;
    int frames;
    int repeats;
    int records[4];
    int flush_frames;
    int full_frames;
    int exact_frames;
    int largest_full;

    function new();
      settings = new();
      decode_epoch = 0;
      flushes = new();
      stream_cycle = 0;
      trace_channel = -1;
      history_depth = 4;
      last_mac_reset = -1.0;
      order_from = NEVER;
      order_to = NEVER;
      order_last = -1;
      ordered_records = 0;
      frames = 0;
      repeats = 0;
      for (int k = 0; k < 4; k++) records[k] = 0;
      flush_frames = 0;
      full_frames = 0;
      exact_frames = 0;
      largest_full = 0;
    endfunction

    function void start_epoch();
      epoch_check ep;
      ep = new();
      epochs.push_back(ep);
    endfunction

    function void release_epoch(longint cycle, realtime now);
      epoch_check ep;
      ep = epochs[epochs.size() - 1];
      ep.release_cycle = cycle;
      ep.released = 1;
      ep.frames_from = now + 1500.0;
    endfunction

    function epoch_check newest();
      return epochs[epochs.size() - 1];
    endfunction

    function void expect_event(int channel, trace_event_t e);
      epochs[epochs.size() - 1].channel[channel].expected.push_back(e);
    endfunction

    function void clear_phase_counts();
      flush_frames = 0;
      full_frames = 0;
      exact_frames = 0;
      largest_full = 0;
    endfunction

    // a frame that begins before the epoch's threshold still belongs to the epoch before it
    function int epoch_of(realtime start);
      int e;
      e = 0;
      for (int k = 1; k < epochs.size(); k++)
        if (epochs[k].released && start >= epochs[k].frames_from) e = k;
      return e;
    endfunction

    function bit fields_agree(trace_event_t e, record_t r);
      if (e.id != r.id) return 0;
      if (r.kind == KIND_MISS) return e.address == r.address && e.length == r.length;
      if (r.kind == KIND_RESPONSE) return e.resp == r.resp && e.last == r.flag;
      return 1;
    endfunction

    // queue model: an event that arrives while four entries wait is dropped, and an entry that
    // the compressor takes in the same cycle counts as free
    function void queue_step(channel_check cs, trace_event_t e, bit accepted, int words, bit time_before);
      longint arrival;
      longint start;
      int waiting;
      bit predicted;
      arrival = e.cycle + 1;
      if (!e.predict) begin
        cs.queue_synced = 0;
        cs.queue_last = arrival;
        return;
      end
      if (!cs.queue_synced) begin
        if (arrival - cs.queue_last < 64) begin
          cs.queue_last = arrival;
          return;
        end
        cs.queue_synced = 1;
        cs.queue_pops.delete();
        cs.queue_free = 0;
      end
      while (cs.queue_pops.size() > 0 && cs.queue_pops[0] <= arrival) void'(cs.queue_pops.pop_front());
      waiting = cs.queue_pops.size();
      predicted = waiting < 4;
      if (predicted != accepted)
        fail($sformatf("channel %0d: %s was %s, but the queue model has %0d events waiting", cs.channel,
                       event_text(e), accepted ? "traced" : "dropped", waiting));
      if (accepted) begin
        start = (arrival + 1 > cs.queue_free) ? arrival + 1 : cs.queue_free;
        if (time_before) begin
          cs.queue_pops.push_back(start + 2);
          cs.queue_free = start + 2 + words;
        end else begin
          cs.queue_pops.push_back(start);
          cs.queue_free = start + words;
        end
      end
      cs.queue_last = arrival;
    endfunction

    function void unsync(channel_check cs, trace_event_t e);
      cs.queue_synced = 0;
      cs.queue_last = e.cycle + 1;
    endfunction

    // history model: lowest valid entry of equal length within -128 to +127 bytes
    function void history_step(channel_check cs, trace_event_t e, output int kind, output int index);
      logic [31:0] difference;
      int signed_difference;
      kind = KIND_MISS;
      index = cs.model_pointer;
      for (int i = 0; i < history_depth && kind == KIND_MISS; i++) begin
        difference = e.address - cs.model_address[i];
        signed_difference = $signed(difference);
        if (cs.model_valid[i] && cs.model_length[i] == e.length && signed_difference >= -128 &&
            signed_difference <= 127) begin
          kind = KIND_HIT;
          index = i;
        end
      end
      if (kind == KIND_HIT) begin
        cs.model_address[index] = e.address;
      end else begin
        cs.model_address[index] = e.address;
        cs.model_length[index] = e.length;
        cs.model_valid[index] = 1;
        cs.model_pointer = (cs.model_pointer + 1) % history_depth;
      end
    endfunction

    // walk the channel's handshakes up to the one that this record codes
    function bit find_event(epoch_check ep, channel_check cs, record_t r, output trace_event_t found,
                            output int skipped);
      trace_event_t e;
      int verdict;
      int base;
      longint unsigned mask;
      longint unsigned span;
      longint distance;
      bit same;
      skipped = 0;
      while (cs.expected.size() > 0) begin
        e = cs.expected[0];
        verdict = settings.verdict(e, cs.channel, base, mask, span);
        if (verdict == 0) begin
          void'(cs.expected.pop_front());
          continue;
        end
        if (ep.offset_known) begin
          same = (e.cycle - ep.offset == r.ts) && (e.is_address == (r.kind != KIND_RESPONSE));
          if (!same && e.cycle - ep.offset > r.ts) return 0;
        end else begin
          distance = e.cycle - r.ts;
          same = (e.is_address == (r.kind != KIND_RESPONSE)) && distance >= ep.release_cycle - 4 &&
                 distance <= ep.release_cycle + 8 && fields_agree(e, r);
          if (same) begin
            ep.offset_known = 1;
            ep.offset = distance;
          end else if (distance > ep.release_cycle + 8) begin
            return 0;
          end
        end
        void'(cs.expected.pop_front());
        if (same) begin
          if (verdict == 2) begin
            settings.narrow(e.cycle, cs.channel / 2, base, mask);
          end
          found = e;
          return 1;
        end
        if (verdict == 2) begin
          if (r.lost) begin
            cs.unsure_drops++;
            skipped++;
          end else begin
            settings.narrow(e.cycle, cs.channel / 2, base, ~mask & span);
          end
          unsync(cs, e);
          continue;
        end
        if (r.lost) begin
          cs.drops++;
          skipped++;
          queue_step(cs, e, 0, 0, 0);
          continue;
        end
        fail($sformatf("channel %0d: no record for %s (next record: %s)", cs.channel, event_text(e),
                       record_text(r)));
      end
      return 0;
    endfunction

    function void take_record(epoch_check ep, logic [31:0] w0, logic [31:0] w1, logic [31:0] w2,
                              longint arrival_cycle, output longint record_ts);
      record_t r;
      channel_check cs;
      trace_event_t e;
      int field;
      int expected_words;
      int skipped;
      int model_kind;
      int model_index;
      int interval;
      bit interval_sure;
      bit must;
      bit may;
      longint window_start;
      longint delta;
      longint base;

      record_ts = -1;
      r.channel = w0[31:29];
      r.kind = w0[28:27];
      r.words = w0[26:25];
      r.lost = w0[24];
      r.id = w0[23:18];
      r.flag = w0[17];
      r.resp = w0[16:15];
      r.index = w0[16:14];
      r.address_known = 0;
      r.address = '0;
      r.length = '0;
      r.time_before = 0;
      if (r.channel >= CHANNELS) begin
        fail($sformatf("record word 0x%08h names channel %0d", w0, r.channel));
        return;
      end
      records[r.kind]++;
      cs = ep.channel[r.channel];

      if (order_last >= 0 && r.channel != (order_last + 1) % CHANNELS)
        fail($sformatf("packer granted channel %0d after channel %0d while every channel had records",
                       r.channel, order_last));
      if (order_last != -1) begin
        order_last = r.channel;
        ordered_records++;
      end

      if (r.kind == KIND_TIME) begin
        if (r.words != 2) fail($sformatf("time record of %0d words on channel %0d", r.words, r.channel));
        if (w0[23:16] != 0) fail($sformatf("time record word 0 0x%08h has bits 23:16 set", w0));
        if (r.lost) fail($sformatf("time record on channel %0d carries the lost flag", r.channel));
        if (cs.time_pending) fail($sformatf("channel %0d: two time records in a row", r.channel));
        cs.time_pending = 1;
        cs.time_value = {w0[15:0], w1};
        cs.time_coded_by = stream_cycle;
        if (r.channel == trace_channel || trace_channel >= CHANNELS) $display("trace channel %0d time %0d", r.channel, cs.time_value);
        record_ts = cs.time_value;
        for (int i = 0; i < 8; i++) cs.analyzer_valid[i] = 0;
        cs.analyzer_pointer = 0;
        return;
      end

      if (!cs.seen_time && !cs.time_pending) begin
        fail($sformatf("channel %0d: first record after the core reset is not a time record (word 0x%08h)",
                       r.channel, w0));
        return;
      end

      case (r.kind)
        KIND_HIT: begin
          field = w0[5:0];
          expected_words = (field == 63) ? 2 : 1;
          delta = (field == 63) ? longint'(w1) : longint'(field);
          if (field == 63 && delta < 63)
            fail($sformatf("channel %0d: hit record carries delta %0d in a delta word", r.channel, delta));
        end
        KIND_MISS: begin
          field = w0[8:0];
          expected_words = (field == 511) ? 3 : 2;
          delta = (field == 511) ? longint'(w2) : longint'(field);
          if (field == 511 && delta < 511)
            fail($sformatf("channel %0d: miss record carries delta %0d in a delta word", r.channel, delta));
          r.address = w1;
          r.length = w0[16:9];
          r.address_known = 1;
        end
        default: begin
          field = w0[14:0];
          expected_words = (field == 32767) ? 2 : 1;
          delta = (field == 32767) ? longint'(w1) : longint'(field);
          if (field == 32767 && delta < 32767)
            fail($sformatf("channel %0d: response record carries delta %0d in a delta word", r.channel, delta));
        end
      endcase
      if (r.words != expected_words)
        fail($sformatf("channel %0d: kind %0d record with delta %0d has %0d words, expected %0d", r.channel,
                       r.kind, delta, r.words, expected_words));
      if (delta >= 64'h8000_0000) fail($sformatf("channel %0d: delta %0d is not below 2^31", r.channel, delta));
      if (cs.time_pending && delta != 0)
        fail($sformatf("channel %0d: record after a time record has delta %0d", r.channel, delta));
      base = cs.time_pending ? cs.time_value : cs.last_ts;
      r.ts = base + delta;
      record_ts = r.ts;
      r.time_before = cs.time_pending;

      // rebuild the address as the analyzer does
      if (r.kind == KIND_HIT) begin
        if (r.index >= history_depth || !cs.analyzer_valid[r.index]) begin
          fail($sformatf("channel %0d: hit names entry %0d, which the analyzer holds empty", r.channel, r.index));
        end else begin
          r.address = cs.analyzer_address[r.index] + 32'($signed(w0[13:6]));
          r.length = cs.analyzer_length[r.index];
          r.address_known = 1;
          cs.analyzer_address[r.index] = r.address;
        end
      end else if (r.kind == KIND_MISS) begin
        cs.analyzer_address[cs.analyzer_pointer] = r.address;
        cs.analyzer_length[cs.analyzer_pointer] = r.length;
        cs.analyzer_valid[cs.analyzer_pointer] = 1;
        cs.analyzer_pointer = (cs.analyzer_pointer + 1) % history_depth;
      end

      if (r.channel == trace_channel || trace_channel >= CHANNELS)
        $display("trace %s time_before %0d words %08h %08h %08h", record_text(r), r.time_before, w0, w1, w2);
      // a time record clears the history whatever kind of record follows it
      if (r.time_before) begin
        for (int i = 0; i < 8; i++) cs.model_valid[i] = 0;
        cs.model_pointer = 0;
      end
      if (find_event(ep, cs, r, e, skipped)) begin
        if (r.channel == trace_channel || trace_channel >= CHANNELS) $display("trace   matches %s quiet %0d", event_text(e), e.quiet);
        cs.matched++;
        if (e.id != r.id)
          fail($sformatf("channel %0d: record id %0d for %s", r.channel, r.id, event_text(e)));
        if (e.is_address) begin
          if (r.address_known && (r.address != e.address || r.length != e.length))
            fail($sformatf("channel %0d: record decodes to address 0x%08h len %0d for %s", r.channel, r.address,
                           r.length, event_text(e)));
          if (e.quiet >= 0 && r.flag != e.quiet)
            fail($sformatf("channel %0d: quiet flag %0d for %s, expected %0d", r.channel, r.flag, event_text(e),
                           e.quiet));
          history_step(cs, e, model_kind, model_index);
          if (model_kind != r.kind || (r.kind == KIND_HIT && model_index != r.index))
            fail($sformatf("channel %0d: %s coded as %s, the history model expects %s entry %0d", r.channel,
                           event_text(e), r.kind == KIND_HIT ? $sformatf("hit on entry %0d", r.index) : "miss",
                           model_kind == KIND_HIT ? "hit on" : "miss into", model_index));
        end else begin
          if (r.flag != e.last || r.resp != e.resp)
            fail($sformatf("channel %0d: response record resp %0d last %0d for %s", r.channel, r.resp, r.flag,
                           event_text(e)));
        end

        // time-record placement
        must = !cs.seen_time;
        may = 0;
        settings.interval_between(e.cycle, arrival_cycle, interval, interval_sure);
        if (cs.records_since_time >= interval) begin
          if (interval_sure) must = 1;
          else may = 1;
        end else if (!interval_sure) begin
          may = 1;
        end
        // The rule applies when the event is coded, which can be long after its handshake. A
        // reopening's time record goes to the first record coded after it, which can be an older
        // queued event, so the window opens no earlier than the last time record. That record was
        // coded before its frame began on the stream.
        if (cs.last_event_cycle >= 0) begin
          window_start = (cs.time_coded_by > cs.last_event_cycle) ? cs.time_coded_by : cs.last_event_cycle;
          if (settings.closed_between(r.channel, window_start, e.cycle) == 2) must = 1;
          if (settings.closed_between(r.channel, cs.last_event_cycle, arrival_cycle) > 0) may = 1;
        end
        if (r.time_before && !must && !may)
          fail($sformatf("channel %0d: time record before %s after %0d event records (interval %0d)", r.channel,
                         event_text(e), cs.records_since_time, interval));
        if (!r.time_before && must)
          fail($sformatf("channel %0d: no time record before %s after %0d event records (interval %0d)",
                         r.channel, event_text(e), cs.records_since_time, interval));

        if (skipped > 0 || cs.lost_pending) begin
          if (!r.lost) fail($sformatf("channel %0d: events were dropped before %s but the lost flag is 0",
                                      r.channel, event_text(e)));
        end else if (r.lost) begin
          fail($sformatf("channel %0d: lost flag on the record of %s with no event dropped", r.channel,
                         event_text(e)));
        end
        queue_step(cs, e, 1, r.words, r.time_before);
        cs.last_event_cycle = e.cycle;
      end else begin
        fail($sformatf("record matches no handshake: %s", record_text(r)));
      end
      cs.lost_pending = 0;
      if (r.time_before) cs.records_since_time = 0;
      cs.records_since_time++;
      cs.seen_time = 1;
      cs.time_pending = 0;
      cs.last_ts = r.ts;
    endfunction

    function bit is_repeat(epoch_check ep, int seq, logic [31:0] words[$]);
      for (int k = 0; k < 2; k++) begin
        if (ep.saved_seq[k] == seq) begin
          if (last_mac_reset < 0) return 0;
          if (ep.saved_words[k].size() != words.size()) return 0;
          for (int i = 0; i < words.size(); i++)
            if (ep.saved_words[k][i] != words[i]) return 0;
          return 1;
        end
      end
      return 0;
    endfunction

    function void take_frame(logic [31:0] words[$], realtime start, longint arrival_cycle);
      epoch_check ep;
      int e;
      int seq;
      int count;
      int reason;
      int position;
      int size;
      int first_words;
      int smallest;
      int largest;
      bit lost_flag;
      bit lost_seen;
      bit ordered;
      longint open_ts;
      longint open_cycle;
      longint first_ts;
      int pending_writes;
      longint ts;

      e = epoch_of(start);
      if (e < decode_epoch) begin
        fail($sformatf("frame that began at %0.1f ns belongs to a reset epoch before the last frame", start));
        return;
      end
      while (decode_epoch < e) begin
        for (int c = 0; c < CHANNELS; c++) epochs[decode_epoch].channel[c].expected.delete();
        decode_epoch++;
      end
      ep = epochs[e];
      size = words.size();
      if (size < 8) begin
        fail($sformatf("frame of %0d words has no payload", size));
        return;
      end
      seq = words[4];
      reason = words[5][15:14];
      lost_flag = words[5][13];
      count = words[5][8:0];
      open_ts = {words[5][31:16], words[6]};

      if (seq != ep.next_seq) begin
        if (is_repeat(ep, seq, words)) begin
          repeats++;
          return;
        end
        fail($sformatf("frame sequence number %0d, expected %0d", seq, ep.next_seq));
      end
      ep.saved_seq[seq[0]] = seq;
      ep.saved_words[seq[0]] = words;
      ep.next_seq = seq + 1;
      frames++;

      if (words[5][12:9] != 0) fail($sformatf("frame %0d header word 5 0x%08h has bits 12:9 set", seq, words[5]));
      if (count != size - 7) fail($sformatf("frame %0d states %0d payload words but carries %0d", seq, count, size - 7));
      if (reason == CLOSE_FLUSH) flush_frames++;
      else if (reason == CLOSE_FULL) full_frames++;
      else fail($sformatf("frame %0d has close reason %0d", seq, reason));

      ordered = ep.offset_known && open_ts + ep.offset >= order_from && open_ts + ep.offset <= order_to;
      if (!ordered) order_last = -1;
      else if (order_last == -1) order_last = -2;

      lost_seen = 0;
      first_words = 0;
      first_ts = -1;
      position = 7;
      while (position < size) begin
        int n;
        n = words[position][26:25];
        if (n == 0) begin
          fail($sformatf("frame %0d: record word 0x%08h has a word count of 0", seq, words[position]));
          break;
        end
        if (position + n > size) begin
          fail($sformatf("frame %0d: record of %0d words at word %0d passes the end of the frame", seq, n, position));
          break;
        end
        if (position == 7) first_words = n;
        lost_seen |= words[position][24];
        if (order_last == -2) order_last = (words[position][31:29] + CHANNELS - 1) % CHANNELS;
        take_record(ep, words[position], (n > 1) ? words[position + 1] : 32'h0,
                    (n > 2) ? words[position + 2] : 32'h0, arrival_cycle, ts);
        if (first_ts < 0) first_ts = ts;
        position += n;
      end
      if (lost_flag != lost_seen) fail($sformatf("frame %0d lost flag %0d, records say %0d", seq, lost_flag, lost_seen));

      if (ep.fit_pending && ep.fit_seq + 1 == seq && first_words <= ep.fit_room)
        fail($sformatf("frame %0d closed full with room for %0d words, but the next record has %0d", ep.fit_seq,
                       ep.fit_room, first_words));
      ep.fit_pending = 0;

      if (!ep.offset_known) return;
      if (ep.have_open && open_ts <= ep.last_open_ts)
        fail($sformatf("frame %0d open timestamp %0d is not after the previous frame's %0d", seq, open_ts,
                       ep.last_open_ts));
      if (first_ts >= 0 && open_ts <= first_ts)
        fail($sformatf("frame %0d opened at timestamp %0d, before its first record's event at %0d", seq, open_ts,
                       first_ts));
      ep.have_open = 1;
      ep.last_open_ts = open_ts;
      open_cycle = open_ts + ep.offset;

      // the close rewrites header word 5 after the seven header words and the payload
      if (reason == CLOSE_FLUSH && !flushes.take(open_cycle + 6 + count, stream_cycle)) begin
        pending_writes = flushes.writes_around(open_cycle + 6 + count, stream_cycle);
        if (pending_writes == 0)
          fail($sformatf("frame %0d closed for flush between cycles %0d and %0d, while no flush was pending", seq,
                         open_cycle + 6 + count, stream_cycle));
        else
          fail($sformatf("frame %0d closed for flush between cycles %0d and %0d, beyond one frame for each of the %0d flush writes pending then",
                         seq, open_cycle + 6 + count, stream_cycle, pending_writes));
      end

      if (!settings.header_allowed(open_cycle, words[0], words[1], words[2], words[3]))
        fail($sformatf("frame %0d header %08h %08h %08h %08h matches no programmed addresses and EtherType", seq,
                       words[0], words[1], words[2], words[3]));
      settings.limits_between(open_cycle, arrival_cycle, smallest, largest);
      if (count > largest) fail($sformatf("frame %0d holds %0d payload words, above the limit %0d", seq, count, largest));
      if (reason == CLOSE_FULL && smallest == largest) begin
        if (count > largest_full) largest_full = count;
        if (count == largest) begin
          exact_frames++;
        end else if (count > largest - 3) begin
          ep.fit_pending = 1;
          ep.fit_room = largest - count;
          ep.fit_seq = seq;
        end else begin
          fail($sformatf("frame %0d closed full at %0d payload words with the limit at %0d", seq, count, largest));
        end
      end
    endfunction

    // handshakes of the newest epoch that should have left before the given cycle
    function int overdue(int channel, longint before_cycle);
      epoch_check ep;
      int base;
      int count;
      longint unsigned mask;
      longint unsigned span;
      ep = newest();
      count = 0;
      foreach (ep.channel[channel].expected[i]) begin
        if (ep.channel[channel].expected[i].cycle >= before_cycle) break;
        if (settings.verdict(ep.channel[channel].expected[i], channel, base, mask, span) == 1) count++;
      end
      return count;
    endfunction

    // handshakes that DROP_COUNT may already count, the unsure ones before the cut and every one
    // after it that may be traced, because the counter goes on counting past the cut
    function int unsettled(int channel, longint cut_cycle);
      epoch_check ep;
      int base;
      int verdict;
      int count;
      longint unsigned mask;
      longint unsigned span;
      ep = newest();
      count = 0;
      foreach (ep.channel[channel].expected[i]) begin
        verdict = settings.verdict(ep.channel[channel].expected[i], channel, base, mask, span);
        if (verdict == 2 || (verdict == 1 && ep.channel[channel].expected[i].cycle >= cut_cycle)) count++;
      end
      return count;
    endfunction

    function bit overdue_any(longint before_cycle);
      for (int c = 0; c < CHANNELS; c++)
        if (overdue(c, before_cycle) > 0) return 1;
      return 0;
    endfunction

    // overdue handshakes leave the expectations, as drops when the drop counter accounts for them
    function void settle_overdue(int channel, longint before_cycle, bit as_drops);
      channel_check cs;
      trace_event_t e;
      int verdict;
      int base;
      longint unsigned mask;
      longint unsigned span;
      cs = newest().channel[channel];
      while (cs.expected.size() > 0 && cs.expected[0].cycle < before_cycle) begin
        e = cs.expected.pop_front();
        verdict = settings.verdict(e, channel, base, mask, span);
        if (verdict == 2 && as_drops) cs.unsure_drops++;
        if (verdict != 1) continue;
        if (as_drops) begin
          cs.drops++;
          cs.lost_pending = 1;
          queue_step(cs, e, 0, 0, 0);
        end else begin
          unsync(cs, e);
        end
      end
    endfunction

    function void report_overdue(int channel, longint before_cycle);
      channel_check cs;
      int base;
      longint unsigned mask;
      longint unsigned span;
      int shown;
      cs = newest().channel[channel];
      shown = 0;
      foreach (cs.expected[i]) begin
        if (cs.expected[i].cycle >= before_cycle || shown >= 3) break;
        if (settings.verdict(cs.expected[i], channel, base, mask, span) == 1) begin
          fail($sformatf("channel %0d: %s has not left in a frame", channel, event_text(cs.expected[i])));
          shown++;
        end
      end
    endfunction
  endclass

endpackage
