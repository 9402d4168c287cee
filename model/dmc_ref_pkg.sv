package dmc_ref_pkg;

  // timing-set parameters by register index
  localparam int PARAMS = 26;

  localparam int TRCD = 0;
  localparam int TRP = 1;
  localparam int TRAS = 2;
  localparam int TRRD = 3;
  localparam int TFAW = 4;
  localparam int TCCD_S = 5;
  localparam int TCCD_L = 6;
  localparam int TWTR_S = 7;
  localparam int TWTR_L = 8;
  localparam int TRTW = 9;
  localparam int TWR = 10;
  localparam int TRTP = 11;
  localparam int TRFCPB = 12;
  localparam int TPBR2PBR = 13;
  localparam int TREFIPB = 14;
  localparam int TRANK = 15;
  localparam int TWCKSYNC = 16;
  localparam int TWCKIDLE = 17;
  localparam int TPDIDLE = 18;
  localparam int TXP = 19;
  localparam int TCSPD = 20;
  localparam int TSRIDLE = 21;
  localparam int TSR = 22;
  localparam int TXSR = 23;
  localparam int RL = 24;
  localparam int WL = 25;

  localparam int DP_DELAY = 2;
  localparam int DP_CREDITS = 4;

  // periods that the reset values are counted in
  localparam real DELAY_PERIOD_NS = 1.111;
  localparam real INTERVAL_PERIOD_NS = 5.0;

  localparam longint NEVER = -64'sd1000000;

  function automatic int param_width(int index);
    case (index)
      TRCD, TRP, TWTR_S, TWTR_L, TRTW, RL, WL: return 6;
      TRAS, TFAW, TWR, TSR: return 7;
      TRRD, TCCD_L, TRTP, TWCKSYNC, TXP, TCSPD: return 5;
      TCCD_S, TRANK: return 4;
      TRFCPB, TXSR: return 9;
      TPBR2PBR, TWCKIDLE, TPDIDLE: return 8;
      TREFIPB, TSRIDLE: return 12;
      default: return 0;
    endcase
  endfunction

  function automatic int param_minimum(int index);
    case (index)
      TRCD, TRAS: return 3;
      TRP, TCCD_S, TCCD_L, TRANK: return 2;
      TREFIPB: return 16;
      default: return 1;
    endcase
  endfunction

  function automatic int param_reset(int index);
    case (index)
      TRCD: return 17;
      TRP: return 19;
      TRAS: return 38;
      TRRD: return 5;
      TFAW: return 18;
      TCCD_S: return 2;
      TCCD_L: return 4;
      TWTR_S: return 19;
      TWTR_L: return 24;
      TRTW: return 14;
      TWR: return 44;
      TRTP: return 9;
      TRFCPB: return 126;
      TPBR2PBR: return 81;
      TREFIPB: return 97;
      TRANK: return 3;
      TWCKSYNC: return 6;
      TWCKIDLE: return 40;
      TPDIDLE: return 40;
      TXP: return 7;
      TCSPD: return 7;
      TSRIDLE: return 400;
      TSR: return 14;
      TXSR: return 259;
      RL: return 20;
      WL: return 11;
      default: return 0;
    endcase
  endfunction

  function automatic bit param_is_interval(int index);
    return index == TREFIPB || index == TWCKIDLE || index == TPDIDLE || index == TSRIDLE;
  endfunction

  function automatic string param_name(int index);
    string names [PARAMS] = '{"trcd", "trp", "tras", "trrd", "tfaw", "tccd_s", "tccd_l", "twtr_s",
                              "twtr_l", "trtw", "twr", "trtp", "trfcpb", "tpbr2pbr", "trefipb",
                              "trank", "twcksync", "twckidle", "tpdidle", "txp", "tcspd",
                              "tsridle", "tsr", "txsr", "rl", "wl"};
    return names[index];
  endfunction

  // error reporting
  int error_count = 0;
  int error_limit = 1;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0.3f ns %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns %s", $realtime, message);
  endfunction

  // bench random numbers, the same in every simulator
  class dmc_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  class dmc_timing;
    int value [PARAMS];

    function new();
      foreach (value[i])
        value[i] = param_reset(i);
    endfunction

    function dmc_timing copy();
      dmc_timing other = new();
      other.value = value;
      return other;
    endfunction

    // counts for an mclk period, rounded to meet every minimum delay
    function void derive(real period_ns);
      foreach (value[i]) begin
        int count;
        if (param_is_interval(i))
          count = int'($floor(param_reset(i) * INTERVAL_PERIOD_NS / period_ns));
        else
          count = int'($ceil(param_reset(i) * DELAY_PERIOD_NS / period_ns - 0.001));
        if (count < param_minimum(i))
          count = param_minimum(i);
        if (count >= (1 << param_width(i)))
          count = (1 << param_width(i)) - 1;
        value[i] = count;
      end
      if (value[TRTW] < value[RL] + 2 - value[WL])
        value[TRTW] = value[RL] + 2 - value[WL];
    endfunction
  endclass

  typedef enum int {
    C_NOP, C_ACT1, C_ACT2, C_WR, C_RD, C_PREPB, C_PREAB, C_REFPB, C_CASWS,
    C_MRW1, C_MRW2, C_SRE, C_SRX, C_PDE, C_PDX, C_ILLEGAL
  } command_e;

  typedef struct {
    command_e kind;
    int rank;
    int bank;
    int row_part;
    int col;
    int pair;
    int mrw_value;
    int ca;
    longint slot;
  } command_t;

  function automatic string command_name(command_e kind);
    case (kind)
      C_NOP: return "NOP";
      C_ACT1: return "ACT-1";
      C_ACT2: return "ACT-2";
      C_WR: return "WR16";
      C_RD: return "RD16";
      C_PREPB: return "PREpb";
      C_PREAB: return "PREab";
      C_REFPB: return "REFpb";
      C_CASWS: return "CAS-WS";
      C_MRW1: return "MRW-1";
      C_MRW2: return "MRW-2";
      C_SRE: return "SRE";
      C_SRX: return "SRX";
      C_PDE: return "PDE";
      C_PDX: return "PDX";
      default: return "illegal";
    endcase
  endfunction

  function automatic command_t decode(bit [1:0] cs, bit [13:0] address);
    command_t command;
    bit [6:0] first;
    bit [6:0] second;
    first = address[6:0];
    second = address[13:7];
    command.kind = C_ILLEGAL;
    command.rank = cs[1] ? 1 : 0;
    command.bank = second[3:0];
    command.row_part = 0;
    command.col = {second[5:4], first[6:3]};
    command.pair = second[2:0];
    command.mrw_value = 0;
    command.slot = 0;
    command.ca = address;
    if (cs == 2'b00) begin
      command.kind = C_NOP;
      return command;
    end
    case (first[2:0])
      3'b111: begin
        command.kind = C_ACT1;
        command.row_part = {first[6:3], second[6:4]};
      end
      3'b011: begin
        command.kind = C_ACT2;
        command.row_part = {first[6:3], second[6:0]};
      end
      3'b010: command.kind = second[6] ? C_ILLEGAL : C_WR;
      3'b001: command.kind = second[6] ? C_ILLEGAL : C_RD;
      3'b100: begin
        if (first[6:3] == 4'd0 && second[6:4] == 3'd0)
          command.kind = C_PREPB;
        else if (first[6:3] == 4'd1 && second == 7'd0)
          command.kind = C_PREAB;
        else if (first[6:3] == 4'd2 && second[6:3] == 4'd0)
          command.kind = C_REFPB;
      end
      3'b000: begin
        if (second == 7'd0) begin
          case (first[6:3])
            4'd1: command.kind = C_CASWS;
            4'd2: command.kind = C_SRE;
            4'd3: command.kind = C_SRX;
            4'd4: command.kind = C_PDE;
            4'd5: command.kind = C_PDX;
            default: command.kind = C_ILLEGAL;
          endcase
        end
      end
      3'b101: begin
        if (second[6:3] == 4'd0) begin
          command.kind = C_MRW1;
          command.mrw_value = {second[2:0], first[6:3]};
        end
      end
      3'b110: begin
        if (second[6:4] == 3'd0) begin
          command.kind = C_MRW2;
          command.mrw_value = {first[6:3], second[3:0]};
        end
      end
      default: command.kind = C_ILLEGAL;
    endcase
    return command;
  endfunction

  function automatic longint address_key(int rank, int bank, int row, int col);
    return (longint'(rank) << 32) | (longint'(bank) << 28) | (longint'(row) << 6) | longint'(col);
  endfunction

  function automatic longint row_key(int rank, int bank, int row);
    return (longint'(rank) << 32) | (longint'(bank) << 28) | (longint'(row) << 6);
  endfunction

  localparam int UNKNOWN = -1;
  localparam int STALE_DATA = -2;

  class dmc_request;
    int id = 0;
    bit write = 0;
    int rank = 0;
    int bank = 0;
    int row = 0;
    int col = 0;
    int qos = 0;
    int token = 0;
    int expected = 0;
    longint serial = 0;
    realtime queued_time = 0.0;
    realtime accept_time = 0.0;
    longint accept_slot = 0;
    realtime cas_time = 0.0;
    realtime done_time = 0.0;
    bit stale = 0;
    bit issued = 0;
    bit done = 0;

    function string text();
      return $sformatf("%s id %0d rank %0d bank %0d row 0x%0h col %0d qos %0d accepted at %0.3f ns",
                       write ? "write" : "read", id, rank, bank, row, col, qos, accept_time);
    endfunction
  endclass

  // ordering and completion rules
  class dmc_scoreboard;
    int channel = 0;
    longint serial = 0;
    dmc_request outstanding [int];
    dmc_request stale_requests [int];
    dmc_request late_stale [int];
    realtime late_stale_until = 0.0;
    dmc_request completions [$];
    bit completion_optional [$];
    int arrival [longint];
    int memory [longint];
    longint same_row [longint][$];
    int accepted = 0;
    int completed = 0;
    int issued = 0;
    int stale_issued = 0;
    int reads_checked = 0;
    realtime stale_grace_until = 0.0;
    int waiting [2];

    function new(int channel_index);
      channel = channel_index;
      serial = 0;
      accepted = 0;
      completed = 0;
      issued = 0;
      stale_issued = 0;
      reads_checked = 0;
      waiting[0] = 0;
      waiting[1] = 0;
    endfunction

    function string where();
      return $sformatf("ch%0d", channel);
    endfunction

    function bit id_busy(int id);
      return outstanding.exists(id) || stale_requests.exists(id) || late_stale.exists(id);
    endfunction

    function void accept(dmc_request request);
      longint key;
      key = address_key(request.rank, request.bank, request.row, request.col);
      if (outstanding.exists(request.id))
        fail($sformatf("%s front end reused id %0d", where(), request.id));
      // The first new request shows that every old request read from the ingress FIFO has had its CAS.
      // The rest were lost in the FIFO, but a descriptor may still trail its CAS by a few slots.
      if ($realtime > late_stale_until)
        late_stale.delete();
      foreach (stale_requests[id]) begin
        forget_row_order(stale_requests[id]);
        waiting[stale_requests[id].rank]--;
        late_stale[id] = stale_requests[id];
        late_stale_until = $realtime + 20.0;
      end
      stale_requests.delete();
      request.serial = serial++;
      request.accept_time = $realtime;
      request.issued = 0;
      request.done = 0;
      request.stale = 0;
      if (request.write) begin
        arrival[key] = request.token;
      end else begin
        request.expected = arrival.exists(key) ? arrival[key] : UNKNOWN;
      end
      same_row[row_key(request.rank, request.bank, request.row)].push_back(request.serial);
      outstanding[request.id] = request;
      waiting[request.rank]++;
      accepted++;
    endfunction

    function void forget_row_order(dmc_request request);
      longint key;
      key = row_key(request.rank, request.bank, request.row);
      if (!same_row.exists(key))
        return;
      for (int i = 0; i < same_row[key].size(); i++) begin
        if (same_row[key][i] == request.serial) begin
          same_row[key].delete(i);
          break;
        end
      end
      if (same_row[key].size() == 0)
        same_row.delete(key);
    endfunction

    // a descriptor, with the CAS that it belongs to
    function void descriptor(int id, bit write, bit stale, int rank, int bank, int row, int col);
      dmc_request request;
      longint key;
      longint rkey;
      bit late;
      key = address_key(rank, bank, row, col);
      late = 0;
      if (stale && !stale_requests.exists(id) && late_stale.exists(id) && $realtime <= late_stale_until) begin
        request = late_stale[id];
        late_stale.delete(id);
        late = 1;
      end else if (stale) begin
        if (!stale_requests.exists(id)) begin
          fail($sformatf("%s stale descriptor id %0d matches no request accepted before arst_n", where(), id));
          return;
        end
        request = stale_requests[id];
        stale_requests.delete(id);
      end else if (stale_requests.exists(id) && $realtime < stale_grace_until) begin
        // the arst_n assertion has not yet crossed into mclk
        request = stale_requests[id];
        stale_requests.delete(id);
        stale = 1;
      end else begin
        if (!outstanding.exists(id)) begin
          if (stale_requests.exists(id))
            fail($sformatf("%s descriptor with stale = 0 for %s, before the last arst_n", where(),
                           stale_requests[id].text()));
          else
            fail($sformatf("%s descriptor id %0d matches no outstanding request", where(), id));
          return;
        end
        request = outstanding[id];
      end
      if (request.issued) begin
        fail($sformatf("%s second CAS for %s", where(), request.text()));
        return;
      end
      if (request.write != write || request.rank != rank || request.bank != bank ||
          request.row != row || request.col != col) begin
        fail($sformatf("%s CAS %s rank %0d bank %0d row 0x%0h col %0d carries id %0d of %s", where(),
                       write ? "WR16" : "RD16", rank, bank, row, col, id, request.text()));
        return;
      end

      // same rank, bank and row keep their arrival order
      rkey = row_key(rank, bank, row);
      if (!late && (!same_row.exists(rkey) || same_row[rkey][0] != request.serial))
        fail($sformatf("%s %s issued before an older request to the same row", where(), request.text()));
      forget_row_order(request);

      request.issued = 1;
      request.cas_time = $realtime;
      if (!late)
        waiting[request.rank]--;
      if (stale) begin
        stale_issued++;
        if (write)
          memory[key] = STALE_DATA;
        return;
      end
      issued++;
      if (write) begin
        memory[key] = request.token;
      end else if (request.expected != UNKNOWN) begin
        int actual;
        actual = memory.exists(key) ? memory[key] : UNKNOWN;
        if (actual != request.expected)
          fail($sformatf("%s %s returned data 0x%0h, expected 0x%0h", where(), request.text(),
                         actual, request.expected));
        reads_checked++;
      end
      completions.push_back(request);
      completion_optional.push_back(0);
      // 32 FIFO words, the aclk output register and the read pipeline
      if (completions.size() > 35)
        fail($sformatf("%s %0d completions outstanding, more than the completion FIFO holds", where(),
                       completions.size()));
    endfunction

    function void completion(int id, bit write);
      dmc_request request;
      while (completions.size() > 0 && completion_optional[0] && completions[0].id != id) begin
        void'(completions.pop_front());
        void'(completion_optional.pop_front());
      end
      if (completions.size() == 0) begin
        fail($sformatf("%s completion id %0d %s with no CAS awaiting one", where(), id,
                       write ? "write" : "read"));
        return;
      end
      request = completions.pop_front();
      void'(completion_optional.pop_front());
      if (request.id != id || request.write != write) begin
        fail($sformatf("%s completion id %0d %s, expected id %0d %s in CAS order", where(), id,
                       write ? "write" : "read", request.id, request.write ? "write" : "read"));
        return;
      end
      request.done = 1;
      request.done_time = $realtime;
      if (outstanding.exists(id) && outstanding[id] == request)
        outstanding.delete(id);
      completed++;
    endfunction

    // requests accepted before arst_n still issue, with stale set and no completion
    function void fabric_reset(realtime grace_ns);
      stale_grace_until = $realtime + grace_ns;
      foreach (outstanding[id]) begin
        dmc_request request;
        request = outstanding[id];
        request.stale = 1;
        if (request.write)
          arrival[address_key(request.rank, request.bank, request.row, request.col)] = UNKNOWN;
        if (!request.issued)
          stale_requests[id] = request;
      end
      outstanding.delete();
      completions.delete();
      completion_optional.delete();
    endfunction

    // mrst_n restarts the memory, so queued work and contents are lost
    function void memory_reset();
      foreach (outstanding[id]) begin
        if (!outstanding[id].issued)
          forget_row_order(outstanding[id]);
      end
      foreach (stale_requests[id])
        forget_row_order(stale_requests[id]);
      outstanding.delete();
      stale_requests.delete();
      late_stale.delete();
      same_row.delete();
      waiting[0] = 0;
      waiting[1] = 0;
      foreach (completion_optional[i])
        completion_optional[i] = 1;
      arrival.delete();
      memory.delete();
    endfunction

    // completions offered when mrst_n was asserted may still be taken for a few edges
    function void drop_optional();
      for (int i = completions.size() - 1; i >= 0; i--) begin
        if (completion_optional[i]) begin
          completions.delete(i);
          completion_optional.delete(i);
        end
      end
    endfunction

    function int pending();
      return outstanding.size();
    endfunction

    function int unissued();
      int count;
      count = 0;
      foreach (outstanding[id])
        if (!outstanding[id].issued)
          count++;
      return count;
    endfunction
  endclass

  typedef struct {
    longint slot = 0;
    bit write = 0;
    int rank = 0;
    int bank = 0;
    int row = 0;
    int col = 0;
  } cas_t;

  // LPDDR5X device state and protocol rules of one channel
  class dmc_channel_model;
    int channel = 0;
    dmc_timing timing;
    int tsr_before_swap = 0;
    dmc_scoreboard board;
    longint now = 0;
    int mask_slots = 0;
    bit in_reset = 0;

    bit refresh_enable = 0;
    bit powerdown_enable = 0;
    bit selfrefresh_enable = 0;
    bit clockstop_enable = 0;
    bit dfs_active = 0;
    bit started = 0;
    bit dram_reset_expected = 0;
    longint dram_reset_since = 0;
    bit init_allowed = 0;
    int init_grace = 0;
    int expected_frequency = 0;
    bit last_init_start = 0;
    bit refresh_started = 0;
    bit refresh_clock_on [2];
    longint refresh_base [2];
    int refresh_done [2];

    bit bank_open [2][16];
    int bank_row [2][16];
    longint act2_slot [2][16];
    longint pre_slot [2][16];
    longint read_slot [2][16];
    longint write_slot [2][16];
    longint refresh_slot [2][16];

    int power [2];
    longint power_slot [2];
    longint usable_slot [2];
    string exit_rule [2];
    bit wck_on [2];
    longint casws_slot [2];
    int next_pair [2];
    longint last_activate [2];
    longint activates [2][$];
    longint last_refresh [2];
    longint last_cas [2];
    int last_cas_group [2];
    longint last_read = NEVER;
    longint last_write_group [2][4];
    bit act1_pending [2];
    longint act1_slot [2];
    int act1_bank [2];
    int act1_row [2];
    bit mrw1_pending [2];
    longint mrw1_slot [2];
    int mrw1_value [2];
    bit mrw_armed [2];
    realtime mrw_written_at [2];
    bit mrw_blocking [2];
    longint mrw_deadline [2];
    longint mrw_written_slot [2];
    int refresh_limit [2];
    bit rank_was_idle [2];
    longint idle_since [2];
    longint channel_cas = 0;
    int channel_cas_rank = 0;

    bit read_enable [longint];
    bit write_enable [longint];
    longint bus_owner [longint];
    cas_t cas_queue [$];
    int credits = 0;
    int mrw_expected [$];

    // command history for directed cases, ACT-2 entries with the full row and bank
    bit record = 0;
    command_t history [$];

    int count_cas = 0;
    int count_act = 0;
    int count_refresh = 0;
    int count_pde = 0;
    int count_sre = 0;
    int count_clock_stop = 0;
    int count_wck_stop = 0;
    int rank_pde [2] = '{0, 0};
    int rank_sre [2] = '{0, 0};
    int rank_clock_stop [2] = '{0, 0};
    int rank_wck_stop [2] = '{0, 0};
    bit last_clk_disable [2];
    bit last_wck [2];
    longint rank_busy [2];
    longint policy_grace_until = 0;
    bit wck_now [2];

    // latency probe
    bit probe_armed = 0;
    bit probe_hit = 0;
    int probe_rank = 0;
    int probe_bank = 0;
    int probe_row = 0;
    longint probe_act_slot = 0;
    longint probe_prior = 0;
    longint probe_faw = 0;
    longint probe_refresh = 0;
    longint probe_precharge = 0;
    longint probe_sync = 0;
    longint probe_other_act = 0;
    longint probe_last_ref = 0;
    longint last_act1 [2];

    function new(int channel_index, dmc_scoreboard scoreboard);
      channel = channel_index;
      board = scoreboard;
      timing = new();
      now = 0;
      mask_slots = 0;
      refresh_enable = 1;
      powerdown_enable = 0;
      selfrefresh_enable = 0;
      clockstop_enable = 0;
      dfs_active = 0;
      count_cas = 0;
      count_act = 0;
      count_refresh = 0;
      count_pde = 0;
      count_sre = 0;
      count_clock_stop = 0;
      count_wck_stop = 0;
      probe_armed = 0;
      probe_hit = 0;
      refresh_started = 0;
      restart();
    endfunction

    function string where();
      return $sformatf("ch%0d slot %0d", channel, now);
    endfunction

    // DRAM after reset, with banks closed, ranks active and WCK stopped
    function void restart();
      for (int r = 0; r < 2; r++) begin
        for (int b = 0; b < 16; b++) begin
          bank_open[r][b] = 0;
          bank_row[r][b] = 0;
          act2_slot[r][b] = NEVER;
          pre_slot[r][b] = NEVER;
          read_slot[r][b] = NEVER;
          write_slot[r][b] = NEVER;
          refresh_slot[r][b] = NEVER;
        end
        power[r] = 0;
        power_slot[r] = NEVER;
        usable_slot[r] = NEVER;
        wck_on[r] = 0;
        casws_slot[r] = NEVER;
        next_pair[r] = -1;
        last_activate[r] = NEVER;
        activates[r].delete();
        last_refresh[r] = NEVER;
        last_cas[r] = NEVER;
        last_cas_group[r] = 0;
        for (int g = 0; g < 4; g++)
          last_write_group[r][g] = NEVER;
        act1_pending[r] = 0;
        last_act1[r] = NEVER;
        mrw1_pending[r] = 0;
        mrw_armed[r] = 0;
        mrw_blocking[r] = 0;
        rank_was_idle[r] = 0;
        refresh_clock_on[r] = 0;
        refresh_done[r] = 0;
        last_clk_disable[r] = 0;
        last_wck[r] = 0;
        rank_busy[r] = NEVER;
      end
      channel_cas = NEVER;
      channel_cas_rank = 0;
      last_read = NEVER;
      read_enable.delete();
      write_enable.delete();
      bus_owner.delete();
      cas_queue.delete();
      mrw_expected.delete();
      credits = DP_CREDITS;
    endfunction

    function void memory_reset();
      in_reset = 1;
      mask_slots = 2;
      timing = new();
      dfs_active = 0;
      refresh_enable = 1;
      powerdown_enable = 0;
      selfrefresh_enable = 0;
      clockstop_enable = 0;
      refresh_started = 0;
      started = 0;
      dram_reset_expected = 0;
      dram_reset_since = now;
      init_allowed = 0;
      init_grace = 0;
      expected_frequency = 0;
      restart();
    endfunction

    // CTRL.dram_reset_n and CTRL.phy_init_start as software last wrote them
    function void control_written(bit dram_reset_n, bit phy_init_start);
      policy_grace_until = now + 16;
      if (dram_reset_n != dram_reset_expected)
        dram_reset_since = now;
      dram_reset_expected = dram_reset_n;
      if (phy_init_start) begin
        init_allowed = 1;
        expected_frequency = 0;
      end else if (init_allowed && !dfs_active) begin
        init_allowed = 0;
        init_grace = 16;
      end
    endfunction

    function void frequency_change(bit active, int target);
      dfs_active = active;
      if (active) begin
        init_allowed = 1;
        expected_frequency = target;
      end else begin
        init_allowed = 0;
        init_grace = 16;
      end
    endfunction

    // the APB write to MRW ended at this time, so the rank's MRW is pending from there on
    function void mode_register_written(int rank, realtime at);
      mrw_armed[rank] = 1;
      mrw_written_at[rank] = at;
    endfunction

    function void start_refresh_clock();
      refresh_started = 1;
      started = 1;
      for (int r = 0; r < 2; r++) begin
        refresh_clock_on[r] = 1;
        refresh_base[r] = now;
        refresh_done[r] = 0;
      end
    endfunction

    function void swap(dmc_timing next);
      tsr_before_swap = timing.value[TSR];
      timing = next.copy();
      for (int r = 0; r < 2; r++) begin
        refresh_base[r] = now;
        refresh_done[r] = 0;
      end
    endfunction

    function bit rank_synced(int rank);
      return wck_on[rank] && now >= casws_slot[rank] + timing.value[TWCKSYNC];
    endfunction

    function bit bank_idle(int rank, int bank);
      return !bank_open[rank][bank] && now >= pre_slot[rank][bank] + timing.value[TRP];
    endfunction

    function void need(bit condition, string rule, command_t command);
      if (!condition)
        fail($sformatf("%s rank %0d %s bank %0d: %s", where(), command.rank,
                       command_name(command.kind), command.bank, rule));
    endfunction

    function void note_activate(int rank);
      activates[rank].push_back(now);
      while (activates[rank].size() > 4)
        void'(activates[rank].pop_front());
      last_activate[rank] = now;
    endfunction

    function void check_activate_window(command_t command);
      int r;
      r = command.rank;
      need(now >= last_activate[r] + timing.value[TRRD], "tRRD", command);
      if (activates[r].size() == 4)
        need(now >= activates[r][0] + timing.value[TFAW], "tFAW", command);
    endfunction

    function void precharge_rules(int rank, int bank, command_t command);
      need(now >= act2_slot[rank][bank] + timing.value[TRAS],
           $sformatf("tRAS of bank %0d", bank), command);
      need(now >= read_slot[rank][bank] + timing.value[TRTP],
           $sformatf("tRTP of bank %0d", bank), command);
      need(now >= write_slot[rank][bank] + timing.value[TWR],
           $sformatf("tWR of bank %0d", bank), command);
    endfunction

    function void command_rules(command_t command);
      int r;
      int b;
      r = command.rank;
      b = command.bank;

      // ranks in power-down or self-refresh take only their exit
      if (power[r] == 1 && command.kind != C_PDX)
        need(0, "command to a rank in power-down", command);
      if (power[r] == 2 && command.kind != C_SRX)
        need(0, "command to a rank in self-refresh", command);
      if (last_clk_disable[r])
        need(0, "command while CK is stopped", command);
      if (power[r] == 0 && command.kind != C_ACT2 && command.kind != C_MRW2)
        need(now >= usable_slot[r], $sformatf("%s, command allowed from slot %0d", exit_rule[r], usable_slot[r]),
             command);
      if (mrw_blocking[r] && now >= mrw_written_slot[r] && (command.kind == C_ACT1 || command.kind == C_RD || command.kind == C_WR))
        need(0, $sformatf("rank has an MRW pending since slot %0d", mrw_written_slot[r]), command);

      case (command.kind)
        C_ACT1: begin
          need(!bank_open[r][b], "ACT to an open bank", command);
          need(now >= pre_slot[r][b] + timing.value[TRP], "tRP", command);
          need(now >= refresh_slot[r][b] + timing.value[TRFCPB], "tRFCpb", command);
          check_activate_window(command);
          need(!act1_pending[r], "ACT-1 while another ACT-1 waits for ACT-2", command);
          if (probe_armed && r == probe_rank && b == probe_bank && command.row_part == (probe_row >> 11)) begin
            probe_prior = last_activate[r];
            probe_faw = activates[r].size() == 4 ? activates[r][0] : NEVER;
            probe_refresh = refresh_slot[r][b];
            probe_precharge = pre_slot[r][b];
            probe_sync = wck_on[r] ? casws_slot[r] + timing.value[TWCKSYNC] : 64'sd1 << 60;
            probe_other_act = last_act1[1 - r];
            probe_last_ref = last_refresh[r];
            probe_act_slot = now;
            probe_armed = 0;
            probe_hit = 1;
          end
          last_act1[r] = now;
          note_activate(r);
          act1_pending[r] = 1;
          act1_slot[r] = now;
          act1_bank[r] = b;
          act1_row[r] = command.row_part;
          count_act++;
        end
        C_ACT2: begin
          int row;
          if (!act1_pending[r]) begin
            need(0, "ACT-2 without ACT-1", command);
          end else begin
            row = (act1_row[r] << 11) | command.row_part;
            bank_open[r][act1_bank[r]] = 1;
            bank_row[r][act1_bank[r]] = row;
            act2_slot[r][act1_bank[r]] = now;
            act1_pending[r] = 0;
          end
        end
        C_RD, C_WR: begin
          int group;
          bit write;
          cas_t cas;
          group = b >> 2;
          write = command.kind == C_WR;
          need(bank_open[r][b], "CAS to a closed bank", command);
          need(now >= act2_slot[r][b] + timing.value[TRCD], "tRCD", command);
          need(rank_synced(r) && wck_now[r], "CAS to a rank without WCK sync", command);
          if (last_cas[r] != NEVER)
            need(now >= last_cas[r] + timing.value[group == last_cas_group[r] ? TCCD_L : TCCD_S],
                 group == last_cas_group[r] ? "tCCD_L" : "tCCD_S", command);
          if (channel_cas_rank != r)
            need(now >= channel_cas + timing.value[TRANK], "rank-switch gap", command);
          if (write) begin
            need(now >= last_read + timing.value[TRTW],
                 $sformatf("read to write turnaround after the RD16 in slot %0d", last_read), command);
          end else begin
            for (int g = 0; g < 4; g++)
              need(now >= last_write_group[r][g] + timing.value[g == group ? TWTR_L : TWTR_S],
                   g == group ? "tWTR_L" : "tWTR_S", command);
          end
          need(credits > 0, "CAS without a data-path credit", command);
          need(started, "CAS before CTRL.start", command);
          credits--;
          // ranks share the DQ bus, so data bursts of any two CAS must not overlap
          for (int k = 0; k < 2; k++) begin
            longint at;
            at = now + timing.value[write ? WL : RL] + k;
            if (write_enable.exists(at) || read_enable.exists(at))
              need(0, $sformatf("data burst overlaps that of the %s CAS on rank %0d in slot %0d",
                                write_enable.exists(at) ? "WR16" : "RD16", bus_owner[at] & 1,
                                bus_owner[at] >> 1), command);
            if (write)
              write_enable[at] = 1;
            else
              read_enable[at] = 1;
            bus_owner[at] = (now << 1) | r;
          end
          last_cas[r] = now;
          last_cas_group[r] = group;
          channel_cas = now;
          channel_cas_rank = r;
          if (write) begin
            last_write_group[r][group] = now;
            write_slot[r][b] = now;
          end else begin
            last_read = now;
            read_slot[r][b] = now;
          end
          cas.slot = now;
          cas.write = write;
          cas.rank = r;
          cas.bank = b;
          cas.row = bank_row[r][b];
          cas.col = command.col;
          cas_queue.push_back(cas);
          count_cas++;
        end
        C_PREPB: begin
          if (bank_open[r][b]) begin
            precharge_rules(r, b, command);
            pre_slot[r][b] = now;
          end
          bank_open[r][b] = 0;
        end
        C_PREAB: begin
          for (int k = 0; k < 16; k++) begin
            if (bank_open[r][k]) begin
              precharge_rules(r, k, command);
              pre_slot[r][k] = now;
            end
            bank_open[r][k] = 0;
          end
        end
        C_REFPB: begin
          int low;
          int high;
          low = command.pair;
          high = command.pair + 8;
          need(bank_idle(r, low) && bank_idle(r, high),
               $sformatf("REFpb of pair %0d with bank %0d or %0d not precharged", command.pair, low, high),
               command);
          need(now >= last_refresh[r] + timing.value[TPBR2PBR], "tpbr2pbr", command);
          need(now >= refresh_slot[r][low] + timing.value[TRFCPB] && now >= refresh_slot[r][high] + timing.value[TRFCPB],
               $sformatf("second REFpb of pair %0d within trfcpb", command.pair), command);
          if (next_pair[r] >= 0)
            need(command.pair == next_pair[r], $sformatf("REFpb to pair %0d, pair %0d is next", command.pair,
                 next_pair[r]), command);
          next_pair[r] = (command.pair + 1) % 8;
          check_activate_window(command);
          note_activate(r);
          last_refresh[r] = now;
          refresh_slot[r][low] = now;
          refresh_slot[r][high] = now;
          refresh_done[r]++;
          count_refresh++;
        end
        C_CASWS: begin
          wck_on[r] = 1;
          casws_slot[r] = now;
        end
        C_MRW1: begin
          for (int k = 0; k < 16; k++)
            need(!bank_open[r][k], $sformatf("MRW with bank %0d open", k), command);
          mrw1_pending[r] = 1;
          mrw1_slot[r] = now;
          mrw1_value[r] = command.mrw_value;
        end
        C_MRW2: begin
          if (!mrw1_pending[r]) begin
            need(0, "MRW-2 without MRW-1", command);
          end else begin
            int expected;
            int seen;
            seen = (channel << 16) | (r << 15) | (mrw1_value[r] << 8) | command.mrw_value;
            mrw1_pending[r] = 0;
            mrw_blocking[r] = 0;
            usable_slot[r] = now + 17;
            exit_rule[r] = $sformatf("16 quiet slots after MRW-2 in slot %0d", now);
            if (mrw_expected.size() == 0) begin
              need(0, $sformatf("MRW to MR%0d that software did not write", mrw1_value[r]), command);
            end else begin
              expected = mrw_expected.pop_front();
              need(seen == expected,
                   $sformatf("MRW 0x%0h, software wrote 0x%0h", seen, expected), command);
            end
          end
        end
        C_PDE: begin
          need(powerdown_enable || now < policy_grace_until, "PDE with power-down disabled", command);
          need(now >= last_cas[r] + timing.value[TPDIDLE], "PDE before tpdidle idle slots", command);
          need(read_enable.size() == 0 && write_enable.size() == 0, "PDE with a data burst still due", command);
          for (int k = 0; k < 16; k++)
            need(!bank_open[r][k], $sformatf("PDE with bank %0d open", k), command);
          power[r] = 1;
          power_slot[r] = now;
          count_pde++;
          rank_pde[r]++;
        end
        C_PDX: begin
          need(power[r] == 1, "PDX to a rank not in power-down", command);
          need(now >= power_slot[r] + timing.value[TCSPD], "tCSPD residency", command);
          power[r] = 0;
          usable_slot[r] = now + timing.value[TXP];
          exit_rule[r] = $sformatf("tXP after PDX in slot %0d", now);
        end
        C_SRE: begin
          need(selfrefresh_enable || dfs_active || now < policy_grace_until, "SRE with self-refresh disabled", command);
          if (!dfs_active)
            need(now >= last_cas[r] + timing.value[TSRIDLE], "SRE before tsridle idle slots", command);
          need(read_enable.size() == 0 && write_enable.size() == 0, "SRE with a data burst still due", command);
          for (int k = 0; k < 16; k++)
            need(bank_idle(r, k), $sformatf("SRE with bank %0d not precharged", k), command);
          power[r] = 2;
          power_slot[r] = now;
          tsr_before_swap = timing.value[TSR];
          refresh_clock_on[r] = 0;
          count_sre++;
          rank_sre[r]++;
        end
        C_SRX: begin
          int residency;
          residency = timing.value[TSR] < tsr_before_swap ? timing.value[TSR] : tsr_before_swap;
          need(power[r] == 2, "SRX to a rank not in self-refresh", command);
          need(now >= power_slot[r] + residency, "tSR residency", command);
          power[r] = 0;
          usable_slot[r] = now + timing.value[TXSR];
          exit_rule[r] = $sformatf("tXSR after SRX in slot %0d", now);
          wck_on[r] = 0;
          if (refresh_started) begin
            refresh_clock_on[r] = 1;
            refresh_base[r] = now;
            refresh_done[r] = 0;
          end
        end
        default: need(0, $sformatf("illegal encoding, CA 0x%04h", command.ca), command);
      endcase
    endfunction

    // one DFI slot of this channel, sampled on the falling mclk edge
    function void slot(bit [1:0] cs, bit [13:0] address, bit reset_n, bit wrdata_en, bit rddata_en,
                       bit [1:0] wck_en, bit [1:0] clk_disable, bit init_start, bit [1:0] frequency,
                       bit dp_valid, bit dp_write, bit dp_stale, bit [11:0] dp_id, bit dp_rank,
                       bit credit);
      command_t command;
      now++;
      if (credit)
        credits++;
      if (mask_slots > 0) begin
        mask_slots--;
        restart();
        return;
      end

      // memory reset holds every output at rest
      if (in_reset) begin
        if (cs != 0 || address != 0 || reset_n || wrdata_en || rddata_en || wck_en != 0 ||
            clk_disable != 0 || init_start || dp_valid)
          fail($sformatf("%s outputs not at rest in mclk reset: cs %b ca 0x%0h reset_n %b wr %b rd %b wck %b clk_disable %b init %b dp %b",
                         where(), cs, address, reset_n, wrdata_en, rddata_en, wck_en, clk_disable,
                         init_start, dp_valid));
        restart();
        return;
      end

      // idle cycles and reset
      if (cs == 2'b11)
        fail($sformatf("%s both chip selects high", where()));
      if (cs == 0 && address != 0)
        fail($sformatf("%s CA 0x%0h with no chip select", where(), address));
      if (!reset_n && cs != 0)
        fail($sformatf("%s command while dfi_reset_n is low", where()));
      if (!reset_n && (wck_en != 0 || wrdata_en || rddata_en || dp_valid))
        fail($sformatf("%s activity while dfi_reset_n is low", where()));

      // dfi_reset_n follows CTRL.dram_reset_n
      if (now > dram_reset_since + 16 && reset_n != dram_reset_expected)
        fail($sformatf("%s dfi_reset_n %b, CTRL.dram_reset_n %b", where(), reset_n, dram_reset_expected));

      // init_start only for a PHY initialization or a frequency change, with the requested set
      if (init_grace > 0)
        init_grace--;
      if (init_start && !init_allowed && init_grace == 0)
        fail($sformatf("%s dfi_init_start with no initialization or frequency change requested", where()));
      if (init_start && init_allowed && frequency != expected_frequency)
        fail($sformatf("%s dfi_frequency %0d with dfi_init_start, set %0d requested", where(), frequency,
                       expected_frequency));
      last_init_start = init_start;

      command = decode(cs == 2'b11 ? 2'b00 : cs, cs == 2'b11 ? 14'd0 : address);

      // ACT-2 goes in the slot after its ACT-1, or one slot later behind a CAS
      for (int r = 0; r < 2; r++) begin
        if (act1_pending[r] && now > act1_slot[r] && !(command.kind == C_ACT2 && command.rank == r)) begin
          if (now != act1_slot[r] + 1 || (command.kind != C_RD && command.kind != C_WR)) begin
            fail($sformatf("%s rank %0d %s where the ACT-2 of the ACT-1 in slot %0d is due", where(), r,
                           command_name(command.kind), act1_slot[r]));
            act1_pending[r] = 0;
          end
        end
        if (mrw1_pending[r] && now > mrw1_slot[r] + 1) begin
          fail($sformatf("%s rank %0d MRW-2 not in the slot after MRW-1", where(), r));
          mrw1_pending[r] = 0;
        end
      end

      // an MRW pending since the end of its APB write
      for (int r = 0; r < 2; r++) begin
        // The command of this slot was picked before the write ended, so the rule holds from the next slot.
        // The MRW-2 may already have gone out while the acknowledge crossed back.
        if (mrw_armed[r] && $realtime >= mrw_written_at[r]) begin
          mrw_armed[r] = 0;
          foreach (mrw_expected[k])
            if (((mrw_expected[k] >> 15) & 1) == r)
              mrw_blocking[r] = 1;
          mrw_written_slot[r] = now + 1;
          mrw_deadline[r] = now + timing.value[TRAS] + timing.value[TWR] + 32;
        end
        if (mrw_blocking[r] && now > mrw_deadline[r]) begin
          fail($sformatf("%s rank %0d no MRW-2 within tras + twr + 32 slots of the MRW write in slot %0d", where(),
                         r, mrw_written_slot[r]));
          mrw_blocking[r] = 0;
        end
      end

      wck_now[0] = wck_en[0];
      wck_now[1] = wck_en[1];
      if (command.kind != C_NOP) begin
        command_rules(command);
        if (record) begin
          command.slot = now;
          if (command.kind == C_ACT2) begin
            command.bank = act1_bank[command.rank];
            command.row_part = bank_row[command.rank][command.bank];
          end
          history.push_back(command);
        end
      end

      // WCK and clock stop
      for (int r = 0; r < 2; r++) begin
        longint wck_idle_from;
        longint rank_idle_from;
        if (board.waiting[r] > 0)
          rank_busy[r] = now;
        wck_idle_from = last_cas[r] > casws_slot[r] ? last_cas[r] : casws_slot[r];
        rank_idle_from = wck_idle_from > rank_busy[r] ? wck_idle_from : rank_busy[r];
        if (wck_en[r] && !last_wck[r] && !(wck_on[r] && now == casws_slot[r]))
          fail($sformatf("%s rank %0d dfi_wck_en rose outside the slot of a CAS-WS", where(), r));
        if (wck_on[r] && now == casws_slot[r] && !wck_en[r])
          fail($sformatf("%s rank %0d dfi_wck_en low in the slot of its CAS-WS", where(), r));
        if (!wck_en[r] && last_wck[r]) begin
          if (now < wck_idle_from + timing.value[TWCKIDLE] && !dfs_active)
            fail($sformatf("%s rank %0d WCK stopped %0d slots after its last CAS, twckidle %0d", where(), r,
                           now - wck_idle_from, timing.value[TWCKIDLE]));
          wck_on[r] = 0;
          count_wck_stop++;
          rank_wck_stop[r]++;
        end
        // allow the idle detection a few pipeline slots after the last CAS
        if (wck_en[r] && now > rank_idle_from + timing.value[TWCKIDLE] + 8)
          fail($sformatf("%s rank %0d WCK still running %0d slots after its last CAS with no request waiting, twckidle %0d",
                         where(), r, now - rank_idle_from, timing.value[TWCKIDLE]));
        last_wck[r] = wck_en[r];
        if (clk_disable[r]) begin
          if (!clockstop_enable && !last_clk_disable[r] && now >= policy_grace_until)
            fail($sformatf("%s rank %0d clock stop while disabled", where(), r));
          if (power[r] == 0 || power_slot[r] == now)
            fail($sformatf("%s rank %0d CK stopped outside power-down and self-refresh", where(), r));
          if (!last_clk_disable[r]) begin
            count_clock_stop++;
            rank_clock_stop[r]++;
          end
        end
        last_clk_disable[r] = clk_disable[r];
      end

      // refresh interval
      for (int r = 0; r < 2; r++) begin
        if (refresh_enable && refresh_clock_on[r] && power[r] != 2) begin
          longint owed;
          owed = (now - refresh_base[r]) / timing.value[TREFIPB] - refresh_done[r];
          if (owed > 9)
            fail($sformatf("%s rank %0d refresh %0d intervals behind", where(), r, owed));
          // A rank without work owes at most 2. Debt left from busy time, or from the tXSR after SRX,
          // is paid at one REFpb per tpbr2pbr, and one more interval may end before the first of them.
          // So an idle rank may owe one more than it did when it fell idle, and at most 2 once it has
          // owed less than 2.
          if (power[r] == 0 && board.waiting[r] == 0 && now >= usable_slot[r] && !dfs_active) begin
            if (!rank_was_idle[r]) begin
              idle_since[r] = now;
              refresh_limit[r] = owed < 2 ? 2 : int'(owed) + 1;
            end
            if (owed < 2)
              refresh_limit[r] = 2;
            if (owed > refresh_limit[r])
              fail($sformatf("%s rank %0d owes %0d REFpb with no work queued since slot %0d", where(), r, owed,
                             idle_since[r]));
            rank_was_idle[r] = 1;
          end else begin
            rank_was_idle[r] = 0;
          end
        end else begin
          rank_was_idle[r] = 0;
        end
      end

      // data enables
      if (rddata_en != read_enable.exists(now))
        fail($sformatf("%s dfi_rddata_en %b, expected %b from RL", where(), rddata_en, !rddata_en));
      if (wrdata_en != write_enable.exists(now))
        fail($sformatf("%s dfi_wrdata_en %b, expected %b from WL", where(), wrdata_en, !wrdata_en));
      read_enable.delete(now);
      write_enable.delete(now);
      bus_owner.delete(now);

      // descriptors
      if (cas_queue.size() > 0 && cas_queue[0].slot + DP_DELAY == now) begin
        cas_t cas;
        cas = cas_queue.pop_front();
        if (!dp_valid) begin
          fail($sformatf("%s no descriptor %0d slots after the CAS", where(), DP_DELAY));
        end else begin
          if (dp_rank != cas.rank)
            fail($sformatf("%s descriptor rank %0d, CAS on rank %0d", where(), dp_rank, cas.rank));
          if (dp_write != cas.write)
            fail($sformatf("%s descriptor write %b, CAS %s", where(), dp_write, cas.write ? "WR16" : "RD16"));
          board.descriptor(dp_id, dp_write, dp_stale, cas.rank, cas.bank, cas.row, cas.col);
        end
      end else if (dp_valid) begin
        fail($sformatf("%s descriptor id %0d with no CAS %0d slots before", where(), dp_id, DP_DELAY));
      end
    endfunction
  endclass

endpackage
