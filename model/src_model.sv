package src_model;

  localparam int CHANNELS = 8;
  localparam int HISTORY = 65536;
  localparam int PIECES = 1024;
  localparam int SESSIONS = 512;
  localparam int CHANGES = 64;
  localparam int SNAPSHOTS = 4096;
  localparam int DECIMATED_CACHE = 1024;
  localparam int MIXED_CACHE = 256;
  localparam int RESAMPLED_CACHE = 8;
  localparam int TRIM_RECORDS = 64;
  localparam int TRIM_WINDOWS = 1024;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  bit trace = 0;

  // memories as software loaded them
  logic [31:0] down_table [0:255];
  logic [31:0] up_table [0:255];
  logic [31:0] dec_memory [0:511];
  logic [31:0] int_memory [0:511];
  logic [31:0] snapshot_words [0:SNAPSHOTS*32-1];
  int snapshot_count;

  // words written since the last core reset, which leaves every macro undefined
  bit down_loaded [0:255];
  bit up_loaded [0:255];
  bit dec_loaded [0:511];
  bit int_loaded [0:511];
  int unloaded_reads = 0;
  string unloaded_first = "";

  // driven adc samples and the map from input slot index to driven index
  logic [13:0] adc_history [0:HISTORY-1];
  longint adc_driven;
  longint map_slot [0:PIECES-1];
  longint map_driven [0:PIECES-1];
  int map_count;
  longint available_slots;

  // one session per enable of a channel
  int session_count;
  int session_channel [0:SESSIONS-1];
  longint session_n0 [0:SESSIONS-1];
  int session_dcode [0:SESSIONS-1];
  int session_ucode [0:SESSIONS-1];
  longint session_step [0:SESSIONS-1];
  logic [31:0] session_down_fcw [0:SESSIONS-1];
  logic [31:0] session_up_fcw [0:SESSIONS-1];
  longint dec_change_index [0:SESSIONS*CHANGES-1];
  int dec_change_snapshot [0:SESSIONS*CHANGES-1];
  int dec_change_count [0:SESSIONS-1];
  longint int_change_slot [0:SESSIONS*CHANGES-1];
  int int_change_snapshot [0:SESSIONS*CHANGES-1];
  int int_change_count [0:SESSIONS-1];

  // caches, one ring per channel, tagged by session and index
  int mixed_session [0:CHANNELS*MIXED_CACHE-1];
  longint mixed_tag [0:CHANNELS*MIXED_CACHE-1];
  longint mixed_i [0:CHANNELS*MIXED_CACHE-1];
  longint mixed_q [0:CHANNELS*MIXED_CACHE-1];
  int decimated_session [0:CHANNELS*DECIMATED_CACHE-1];
  longint decimated_tag [0:CHANNELS*DECIMATED_CACHE-1];
  longint decimated_i [0:CHANNELS*DECIMATED_CACHE-1];
  longint decimated_q [0:CHANNELS*DECIMATED_CACHE-1];

  // resampler walk of the segment last asked for, per channel
  int walk_session [0:CHANNELS-1];
  longint walk_start_slot [0:CHANNELS-1];
  longint walk_start_index [0:CHANNELS-1];
  longint walk_k [0:CHANNELS-1];
  longint walk_index [0:CHANNELS-1];
  longint walk_mu [0:CHANNELS-1];
  longint walk_previous_index [0:CHANNELS-1];
  longint walk_previous_mu [0:CHANNELS-1];
  longint resampled_tag [0:CHANNELS*RESAMPLED_CACHE-1];
  longint resampled_i [0:CHANNELS*RESAMPLED_CACHE-1];
  longint resampled_q [0:CHANNELS*RESAMPLED_CACHE-1];

  // trims read back, T(0) to T(known - 1) for each segment of a tracking channel
  int trim_record_count;
  int trim_record_channel [0:TRIM_RECORDS-1];
  longint trim_record_start [0:TRIM_RECORDS-1];
  int trim_record_known [0:TRIM_RECORDS-1];
  longint trim_record_value [0:TRIM_RECORDS*TRIM_WINDOWS-1];
  longint trim_record_change [0:TRIM_RECORDS-1];
  longint trim_record_step [0:TRIM_RECORDS-1];
  int trim_record_next [0:TRIM_RECORDS-1];
  int walk_trims [0:CHANNELS-1];
  bit trim_missing;

  // fraction after update k, walked apart from the outputs for the lag check
  int point_record [0:CHANNELS-1];
  longint point_k [0:CHANNELS-1];
  longint point_mu [0:CHANNELS-1];

  function automatic longint sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint low_half(input logic [31:0] word);
    logic signed [15:0] half;
    longint value;
    half = word[15:0];
    value = half;
    return value;
  endfunction

  function automatic longint high_half(input logic [31:0] word);
    logic signed [15:0] half;
    longint value;
    half = word[31:16];
    value = half;
    return value;
  endfunction

  function automatic longint wrap32(input longint value);
    logic [31:0] bits;
    longint result;
    bits = value[31:0];
    result = 0;
    result[31:0] = bits;
    return result;
  endfunction

  function automatic void forget_memories();
    for (int a = 0; a < 256; a++) begin
      down_loaded[a] = 0;
      up_loaded[a] = 0;
    end
    for (int a = 0; a < 512; a++) begin
      dec_loaded[a] = 0;
      int_loaded[a] = 0;
    end
  endfunction

  function automatic bit word_loaded(input int region, input int address);
    case (region)
      0: return dec_loaded[address];
      1: return dec_loaded[256+address];
      2: return int_loaded[address];
      3: return int_loaded[256+address];
      4: return down_loaded[address];
      default: return up_loaded[address];
    endcase
  endfunction

  function automatic void expect_loaded(input int region, input int address, input string what);
    if (word_loaded(region, address))
      return;
    if (unloaded_reads == 0)
      unloaded_first = $sformatf("%s reads word %0d of region %0d, never written since the core reset", what, address,
                                 region);
    unloaded_reads++;
  endfunction

  function automatic void reset_model();
    forget_memories();
    unloaded_reads = 0;
    snapshot_count = 0;
    adc_driven = 0;
    map_count = 0;
    available_slots = 0;
    session_count = 0;
    trim_record_count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      walk_session[c] = -1;
      point_record[c] = -1;
      for (int e = 0; e < MIXED_CACHE; e++)
        mixed_session[c*MIXED_CACHE+e] = -1;
      for (int e = 0; e < DECIMATED_CACHE; e++)
        decimated_session[c*DECIMATED_CACHE+e] = -1;
      for (int e = 0; e < RESAMPLED_CACHE; e++)
        resampled_tag[c*RESAMPLED_CACHE+e] = -1;
    end
  endfunction

  // slot numbering restarts with a core reset
  function automatic void restart_slots();
    forget_memories();
    map_count = 0;
    available_slots = 0;
    trim_record_count = 0;
    for (int c = 0; c < CHANNELS; c++)
      walk_session[c] = -1;
  endfunction

  // loaded memories
  function automatic void load_down_table(input int address, input logic [31:0] word);
    down_table[address] = word;
    down_loaded[address] = 1;
  endfunction

  function automatic void load_up_table(input int address, input logic [31:0] word);
    up_table[address] = word;
    up_loaded[address] = 1;
  endfunction

  function automatic void load_dec(input int bank, input int address, input logic [31:0] word);
    dec_memory[bank*256+address] = word;
    dec_loaded[bank*256+address] = 1;
  endfunction

  function automatic void load_int(input int bank, input int address, input logic [31:0] word);
    int_memory[bank*256+address] = word;
    int_loaded[bank*256+address] = 1;
  endfunction

  function automatic logic [31:0] loaded_word(input int region, input int address);
    case (region)
      0: return dec_memory[address];
      1: return dec_memory[256+address];
      2: return int_memory[address];
      3: return int_memory[256+address];
      4: return down_table[address];
      default: return up_table[address];
    endcase
  endfunction

  function automatic int take_snapshot(input bit interpolator, input int bank, input int channel);
    int id;
    id = snapshot_count;
    snapshot_count = (snapshot_count + 1) % SNAPSHOTS;
    for (int w = 0; w < 32; w++) begin
      expect_loaded((interpolator ? 2 : 0) + bank, 32 * channel + w, "a coefficient set");
      if (interpolator)
        snapshot_words[id*32+w] = int_memory[bank*256+32*channel+w];
      else
        snapshot_words[id*32+w] = dec_memory[bank*256+32*channel+w];
    end
    return id;
  endfunction

  // input history
  function automatic void record_adc(input longint driven, input logic [13:0] sample);
    adc_history[driven % HISTORY] = sample;
    if (driven + 1 > adc_driven)
      adc_driven = driven + 1;
  endfunction

  function automatic void add_piece(input longint slot, input longint driven);
    if (map_count > 0 && map_slot[map_count-1] == slot) begin
      map_driven[map_count-1] = driven;
      return;
    end
    map_slot[map_count] = slot;
    map_driven[map_count] = driven;
    map_count = map_count + 1;
  endfunction

  function automatic void set_available(input longint slots);
    available_slots = slots;
  endfunction

  function automatic longint driven_index(input longint slot);
    for (int p = map_count - 1; p >= 0; p--) begin
      if (map_slot[p] <= slot)
        return map_driven[p] + (slot - map_slot[p]);
    end
    return -1;
  endfunction

  function automatic longint input_sample(input longint slot);
    longint driven;
    logic signed [13:0] sample;
    longint value;
    driven = driven_index(slot);
    if (driven < 0 || driven >= adc_driven)
      return 0;
    sample = adc_history[driven % HISTORY];
    value = sample;
    return value;
  endfunction

  function automatic bit slot_known(input longint slot);
    longint driven;
    if (slot >= available_slots)
      return 0;
    driven = driven_index(slot);
    return driven >= 0 && driven < adc_driven && driven + HISTORY > adc_driven;
  endfunction

  // sessions and coefficient set changes
  function automatic int open_session(input int channel, input longint n0, input int dcode, input int ucode,
                                      input longint step, input logic [31:0] down_fcw, input logic [31:0] up_fcw,
                                      input int dec_snapshot, input int int_snapshot);
    int s;
    s = session_count % SESSIONS;
    session_count = session_count + 1;
    session_channel[s] = channel;
    session_n0[s] = n0;
    session_dcode[s] = dcode;
    session_ucode[s] = ucode;
    session_step[s] = step;
    session_down_fcw[s] = down_fcw;
    session_up_fcw[s] = up_fcw;
    dec_change_index[s*CHANGES] = 0;
    dec_change_snapshot[s*CHANGES] = dec_snapshot;
    dec_change_count[s] = 1;
    int_change_slot[s*CHANGES] = -NEVER;
    int_change_snapshot[s*CHANGES] = int_snapshot;
    int_change_count[s] = 1;
    return s;
  endfunction

  function automatic void dec_set_change(input int s, input longint index, input int snapshot);
    int k;
    k = dec_change_count[s];
    if (k >= CHANGES)
      k = CHANGES - 1;
    dec_change_index[s*CHANGES+k] = index;
    dec_change_snapshot[s*CHANGES+k] = snapshot;
    dec_change_count[s] = k + 1;
  endfunction

  function automatic void int_set_change(input int s, input longint slot, input int snapshot);
    int k;
    k = int_change_count[s];
    if (k >= CHANGES)
      k = CHANGES - 1;
    int_change_slot[s*CHANGES+k] = slot;
    int_change_snapshot[s*CHANGES+k] = snapshot;
    int_change_count[s] = k + 1;
  endfunction

  function automatic int dec_snapshot_for(input int s, input longint index);
    for (int k = dec_change_count[s] - 1; k > 0; k--) begin
      if (dec_change_index[s*CHANGES+k] <= index)
        return dec_change_snapshot[s*CHANGES+k];
    end
    return dec_change_snapshot[s*CHANGES];
  endfunction

  function automatic int int_snapshot_for(input int s, input longint slot);
    for (int k = int_change_count[s] - 1; k > 0; k--) begin
      if (int_change_slot[s*CHANGES+k] <= slot)
        return int_change_snapshot[s*CHANGES+k];
    end
    return int_change_snapshot[s*CHANGES];
  endfunction

  // down nco and mixer
  task automatic mix(input logic [31:0] phase, input longint x, output longint ui, output longint uq);
    logic [31:0] word;
    longint c;
    longint s;
    longint ci;
    longint si;
    expect_loaded(4, int'(phase[29:22]), "the down mixer");
    word = down_table[phase[29:22]];
    c = low_half(word);
    s = high_half(word);
    case (phase[31:30])
      2'd0: begin
        ci = c;
        si = -s;
      end
      2'd1: begin
        ci = -s;
        si = -c;
      end
      2'd2: begin
        ci = -c;
        si = s;
      end
      default: begin
        ci = s;
        si = c;
      end
    endcase
    ui = sat16((x * ci + 4096) >>> 13);
    uq = sat16((x * si + 4096) >>> 13);
  endtask

  task automatic mixed_sample(input int s, input longint slot, output longint ui, output longint uq);
    int c;
    int e;
    longint phase;
    c = session_channel[s];
    e = c * MIXED_CACHE + int'(slot % MIXED_CACHE);
    if (mixed_session[e] == s && mixed_tag[e] == slot) begin
      ui = mixed_i[e];
      uq = mixed_q[e];
      return;
    end
    phase = wrap32((slot - session_n0[s]) * longint'(session_down_fcw[s]));
    mix(phase[31:0], input_sample(slot), ui, uq);
    mixed_session[e] = s;
    mixed_tag[e] = slot;
    mixed_i[e] = ui;
    mixed_q[e] = uq;
  endtask

  // decimator
  function automatic longint trigger_slot(input int s, input longint index);
    longint first;
    longint offset;
    int c;
    c = session_channel[s];
    offset = (4 * c + 3) - (session_n0[s] % 32);
    if (offset < 0)
      offset = offset + 32;
    first = session_n0[s] + offset;
    return first + index * 32 * (session_dcode[s] + 1);
  endfunction

  function automatic bit decimated_known(input int s, input longint index);
    longint n;
    n = trigger_slot(s, index);
    return index >= 0 && slot_known(n);
  endfunction

  task automatic decimated(input int s, input longint index, output longint vi, output longint vq);
    int c;
    int e;
    int snapshot;
    longint n;
    longint fill;
    longint acc_i;
    longint acc_q;
    longint ui;
    longint uq;
    longint tap;
    logic [31:0] word;
    c = session_channel[s];
    e = c * DECIMATED_CACHE + int'(index % DECIMATED_CACHE);
    if (decimated_session[e] == s && decimated_tag[e] == index) begin
      vi = decimated_i[e];
      vq = decimated_q[e];
      return;
    end
    n = trigger_slot(s, index);
    fill = n - session_n0[s] + 1;
    if (fill > 64)
      fill = 64;
    snapshot = dec_snapshot_for(s, index);
    acc_i = 0;
    acc_q = 0;
    for (int j = 0; j < fill; j++) begin
      word = snapshot_words[snapshot*32+j/2];
      tap = (j % 2 == 0) ? low_half(word) : high_half(word);
      mixed_sample(s, n - j, ui, uq);
      acc_i = acc_i + tap * ui;
      acc_q = acc_q + tap * uq;
    end
    vi = sat16((acc_i + 16384) >>> 15);
    vq = sat16((acc_q + 16384) >>> 15);
    decimated_session[e] = s;
    decimated_tag[e] = index;
    decimated_i[e] = vi;
    decimated_q[e] = vq;
  endtask

  // cubic farrow, catmull-rom in horner form
  function automatic longint farrow(input longint vm1, input longint v0, input longint v1, input longint v2,
                                    input longint mu);
    longint m;
    longint k1;
    longint k2;
    longint k3;
    longint t1;
    longint t2;
    m = (mu >> 6) & 64'hffff;
    k1 = v1 - vm1;
    k2 = 2 * vm1 - 5 * v0 + 4 * v1 - v2;
    k3 = v2 - vm1 + 3 * (v0 - v1);
    t2 = k2 + ((k3 * m) >>> 16);
    t1 = k1 + ((t2 * m) >>> 16);
    return sat16(v0 + ((t1 * m) >>> 17));
  endfunction

  // trims of a segment, T(n) from the end of window n
  function automatic int open_trims(input int channel, input longint start_slot);
    int r;
    r = trim_record_count % TRIM_RECORDS;
    trim_record_count = trim_record_count + 1;
    trim_record_channel[r] = channel;
    trim_record_start[r] = start_slot;
    trim_record_known[r] = 0;
    trim_record_change[r] = NEVER;
    trim_record_next[r] = -1;
    if (walk_session[channel] >= 0 && walk_start_slot[channel] == start_slot)
      walk_session[channel] = -1;
    return r;
  endfunction

  function automatic void set_trim(input int record, input int window, input longint value);
    if (window != trim_record_known[record] || window >= TRIM_WINDOWS)
      return;
    trim_record_value[record*TRIM_WINDOWS+window] = value;
    trim_record_known[record] = window + 1;
  endfunction

  // A STEP write between updates k and k + 1 of a segment clears the trim and restarts the windows, so
  // update j > k adds the new step and T'((j - k - 1) / 16), from a record of its own. A later write
  // changes that record in turn.
  function automatic int change_step(input int channel, input int record, input longint k, input longint step);
    int next;
    next = open_trims(channel, trim_record_start[record]);
    trim_record_channel[next] = -1;
    trim_record_change[record] = k;
    trim_record_step[record] = step;
    trim_record_next[record] = next;
    walk_session[channel] = -1;
    point_record[channel] = -1;
    return next;
  endfunction

  function automatic int trims_known(input int record);
    return trim_record_known[record];
  endfunction

  // a shifted start slot, as the diagnosis tries, finds the same record
  function automatic int find_trims(input int channel, input longint start_slot);
    int first;
    int r;
    first = trim_record_count > TRIM_RECORDS ? trim_record_count - TRIM_RECORDS : 0;
    for (int n = trim_record_count - 1; n >= first; n--) begin
      r = n % TRIM_RECORDS;
      if (trim_record_channel[r] == channel && trim_record_start[r] - start_slot <= 1
          && start_slot - trim_record_start[r] <= 1)
        return r;
    end
    return -1;
  endfunction

  // read position of resampled sample k of a segment
  task automatic select_walk(input int s, input longint start_slot, input longint start_index);
    int c;
    c = session_channel[s];
    if (walk_session[c] == s && walk_start_slot[c] == start_slot && walk_start_index[c] == start_index)
      return;
    walk_session[c] = s;
    walk_start_slot[c] = start_slot;
    walk_start_index[c] = start_index;
    walk_k[c] = 0;
    walk_index[c] = start_index;
    walk_mu[c] = 0;
    walk_previous_index[c] = start_index;
    walk_previous_mu[c] = 0;
    walk_trims[c] = find_trims(c, start_slot);
    for (int e = 0; e < RESAMPLED_CACHE; e++)
      resampled_tag[c*RESAMPLED_CACHE+e] = -1;
  endtask

  // update k (from 1) adds STEP + T((k - 1) / 16), and stops where that trim is not known yet
  task automatic walk_to(input int c, input longint k, output bit known, output longint index, output longint mu);
    longint sum;
    longint trim;
    longint step;
    longint window;
    int record;
    int r;
    known = 1;
    if (k == walk_k[c] - 1) begin
      index = walk_previous_index[c];
      mu = walk_previous_mu[c];
      return;
    end
    if (k < walk_k[c]) begin
      walk_k[c] = 0;
      walk_index[c] = walk_start_index[c];
      walk_mu[c] = 0;
    end
    r = walk_trims[c];
    while (walk_k[c] < k) begin
      trim = 0;
      step = session_step[walk_session[c]];
      window = walk_k[c] / 16;
      record = r;
      while (record >= 0 && walk_k[c] >= trim_record_change[record]) begin
        step = trim_record_step[record];
        window = (walk_k[c] - trim_record_change[record]) / 16;
        record = trim_record_next[record];
      end
      if (record >= 0) begin
        if (window >= trim_record_known[record]) begin
          known = 0;
          trim_missing = 1;
          return;
        end
        trim = trim_record_value[record*TRIM_WINDOWS+int'(window)];
      end
      walk_previous_index[c] = walk_index[c];
      walk_previous_mu[c] = walk_mu[c];
      sum = walk_mu[c] + step + trim;
      walk_index[c] = walk_index[c] + (sum >> 22);
      walk_mu[c] = sum & 64'h3f_ffff;
      walk_k[c] = walk_k[c] + 1;
    end
    index = walk_index[c];
    mu = walk_mu[c];
  endtask

  // Fraction after update k of the segment whose trims are in record, from the step the segment started on.
  // Unlike walk_to it leaves the output walk alone, and it returns -1 while a trim it needs is not read yet.
  function automatic longint read_fraction(input int c, input int record, input longint start_step, input longint k);
    longint step;
    longint window;
    longint trim;
    int r;
    if (point_record[c] != record || k < point_k[c]) begin
      point_record[c] = record;
      point_k[c] = 0;
      point_mu[c] = 0;
    end
    while (point_k[c] < k) begin
      step = start_step;
      window = point_k[c] / 16;
      r = record;
      while (r >= 0 && point_k[c] >= trim_record_change[r]) begin
        step = trim_record_step[r];
        window = (point_k[c] - trim_record_change[r]) / 16;
        r = trim_record_next[r];
      end
      trim = 0;
      if (r >= 0) begin
        if (window >= trim_record_known[r])
          return -1;
        trim = trim_record_value[r*TRIM_WINDOWS+int'(window)];
      end
      point_mu[c] = (point_mu[c] + step + trim) & 64'h3f_ffff;
      point_k[c] = point_k[c] + 1;
    end
    return point_mu[c];
  endfunction

  task automatic resampled(input int s, input longint start_slot, input longint start_index, input longint k,
                           output bit known, output longint ri, output longint rq);
    int c;
    int e;
    longint index;
    longint mu;
    longint vm1_i;
    longint vm1_q;
    longint v0_i;
    longint v0_q;
    longint v1_i;
    longint v1_q;
    longint v2_i;
    longint v2_q;
    c = session_channel[s];
    select_walk(s, start_slot, start_index);
    e = c * RESAMPLED_CACHE + int'(k % RESAMPLED_CACHE);
    if (resampled_tag[e] == k) begin
      known = 1;
      ri = resampled_i[e];
      rq = resampled_q[e];
      return;
    end
    walk_to(c, k, known, index, mu);
    if (!known) begin
      ri = 0;
      rq = 0;
      return;
    end
    known = decimated_known(s, index + 2) && index >= 1;
    ri = 0;
    rq = 0;
    if (!known)
      return;
    decimated(s, index - 1, vm1_i, vm1_q);
    decimated(s, index, v0_i, v0_q);
    decimated(s, index + 1, v1_i, v1_q);
    decimated(s, index + 2, v2_i, v2_q);
    if (trace)
      $display("    model r_%0d at index %0d mu %0d from v (%0d %0d %0d %0d) triggers %0d..%0d, n0 %0d",
               k, index, mu, vm1_i, v0_i, v1_i, v2_i, trigger_slot(s, index - 1), trigger_slot(s, index + 2),
               session_n0[s]);
    ri = farrow(vm1_i, v0_i, v1_i, v2_i, mu);
    rq = farrow(vm1_q, v0_q, v1_q, v2_q, mu);
    resampled_tag[e] = k;
    resampled_i[e] = ri;
    resampled_q[e] = rq;
  endtask

  // interpolator and up mixer: contribution of a running channel to output slot t
  task automatic run_product(input int s, input longint start_slot, input longint start_index, input longint slot,
                             output bit known, output longint product);
    longint ratio;
    longint distance;
    longint k;
    longint branch;
    longint phase_index;
    bit known_now;
    bit known_before;
    longint r1i;
    longint r1q;
    longint r2i;
    longint r2q;
    logic [31:0] word;
    longint zi;
    longint zq;
    longint phase;
    longint c;
    longint sn;
    longint co;
    longint so;
    int snapshot;
    ratio = 32 * (session_ucode[s] + 1);
    distance = slot - start_slot;
    product = 0;
    known = 0;
    if (distance < 0)
      return;
    k = distance / ratio;
    branch = distance % ratio;
    r2i = 0;
    r2q = 0;
    known_before = 1;
    if (k > 0)
      resampled(s, start_slot, start_index, k - 1, known_before, r2i, r2q);
    resampled(s, start_slot, start_index, k, known_now, r1i, r1q);
    if (!known_now || !known_before)
      return;
    phase_index = branch / (session_ucode[s] + 1);
    snapshot = int_snapshot_for(s, slot);
    word = snapshot_words[snapshot*32+int'(phase_index)];
    zi = sat16((low_half(word) * r1i + high_half(word) * r2i + 16384) >>> 15);
    zq = sat16((low_half(word) * r1q + high_half(word) * r2q + 16384) >>> 15);
    phase = wrap32(distance * longint'(session_up_fcw[s]));
    expect_loaded(5, int'(phase[29:22]), "the up mixer");
    word = up_table[phase[29:22]];
    c = low_half(word);
    sn = high_half(word);
    case (phase[31:30])
      2'd0: begin
        co = c;
        so = sn;
      end
      2'd1: begin
        co = -sn;
        so = c;
      end
      2'd2: begin
        co = -c;
        so = -sn;
      end
      default: begin
        co = sn;
        so = -c;
      end
    endcase
    product = zi * co - zq * so;
    known = 1;
    if (trace)
      $display("    model slot %0d channel %0d k %0d branch %0d r1 (%0d, %0d) r2 (%0d, %0d) tap word %h z (%0d, %0d) nco (%0d, %0d) product %0d",
               slot, session_channel[s], k, branch, r1i, r1q, r2i, r2q, snapshot_words[snapshot*32+int'(phase_index)],
               zi, zq, co, so, product);
  endtask

  // summer
  function automatic void flush_caches();
    for (int c = 0; c < CHANNELS; c++) begin
      walk_session[c] = -1;
      for (int e = 0; e < MIXED_CACHE; e++)
        mixed_session[c*MIXED_CACHE+e] = -1;
      for (int e = 0; e < DECIMATED_CACHE; e++)
        decimated_session[c*DECIMATED_CACHE+e] = -1;
    end
  endfunction

  function automatic void shift_last_piece(input longint amount);
    if (map_count > 0)
      map_driven[map_count-1] = map_driven[map_count-1] + amount;
  endfunction

  function automatic void shift_piece(input int back, input longint amount);
    if (map_count > back)
      map_driven[map_count-1-back] = map_driven[map_count-1-back] + amount;
  endfunction

  function automatic void move_piece(input int back, input longint amount);
    if (map_count > back)
      map_slot[map_count-1-back] = map_slot[map_count-1-back] + amount;
  endfunction

  function automatic void shift_pieces_from(input int first, input longint amount);
    for (int p = first; p < map_count; p++)
      map_driven[p] = map_driven[p] + amount;
  endfunction

  function automatic void describe_pieces();
    for (int p = (map_count > 6 ? map_count - 6 : 0); p < map_count; p++)
      $display("    input map piece %0d: slot %0d takes driven sample %0d", p, map_slot[p], map_driven[p]);
  endfunction

  function automatic void move_last_piece(input longint amount);
    if (map_count > 0)
      map_slot[map_count-1] = map_slot[map_count-1] + amount;
  endfunction

  function automatic void set_trace(input bit on);
    trace = on;
  endfunction

  function automatic longint output_sample(input longint total);
    return sat16((total + 16384) >>> 15);
  endfunction

  function automatic longint session_start(input int s);
    return session_n0[s];
  endfunction

  function automatic int session_ratio_down(input int s);
    return 32 * (session_dcode[s] + 1);
  endfunction

  function automatic int session_ratio_up(input int s);
    return 32 * (session_ucode[s] + 1);
  endfunction

endpackage
