// Pulse sequencer reference model

package pulse_sequencer_model_pkg;

  localparam int QUBITS = 32;
  localparam int MAX_ENGINES = 4;

  // Stream crossing bounds, in core cycles
  // The model cannot know when a word crosses from lnk_clk into the core. It makes a word
  // visible at the latest plausible cycle and flags any head load whose outcome would change
  // if the load came earlier or a few cycles later, so a test never rests on that guess.
  localparam int CROSS_MIN = 3;
  localparam int CROSS_MAX = 24;
  localparam int ROOM_MIN = 2;
  localparam int ROOM_MAX = 12;
  localparam int ENTRY_SPACING = 2;
  localparam int LOAD_MARGIN = 4;
  localparam int SLOTS = 64;

  // Register addresses
  localparam bit [15:0] ADDR_CONTROL = 16'h0000;
  localparam bit [15:0] ADDR_LEAD = 16'h0001;
  localparam bit [15:0] ADDR_QUBIT_ENABLE = 16'h0002;
  localparam bit [15:0] ADDR_DRIVE_MAP = 16'h0003;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_REFUSED_WRITES = 16'h0005;
  localparam bit [15:0] ADDR_RESULT_WAIT = 16'h0006;
  localparam bit [15:0] ADDR_FLUSH = 16'h0007;
  localparam bit [15:0] ADDR_RELEASED = 16'h0008;
  localparam bit [15:0] ADDR_DROPPED = 16'h0009;
  localparam bit [15:0] ADDR_TIME = 16'h000A;
  localparam bit [15:0] ADDR_SLOT = 16'h0010;
  localparam bit [15:0] ADDR_FREQUENCY = 16'h0100;
  localparam bit [15:0] ADDR_OFFSET = 16'h0200;
  localparam bit [15:0] ADDR_RESULTS = 16'h0300;
  localparam bit [15:0] ADDR_LIBRARY = 16'h1000;

  localparam bit [1:0] STATUS_DONE = 2'd0;
  localparam bit [1:0] STATUS_CORE_RESET = 2'd1;
  localparam bit [1:0] STATUS_UNMAPPED = 2'd2;
  localparam bit [1:0] STATUS_REFUSED = 2'd3;

  typedef struct packed {
    int        id;
    bit [4:0]  qubit;
    bit [63:0] data;
    int        take;
    int        vis_min;
    int        vis;
  } word_t;

  typedef struct packed {
    bit        valid;
    int        id;
    bit        follow;
    bit [31:0] release_time;
    bit [7:0]  address;
    bit [8:0]  duration;
    bit [11:0] amplitude;
    bit [9:0]  frame_change;
    bit [1:0]  branch;
    bit [15:0] awaited;
    bit        from_end;
  } head_t;

  typedef struct packed {
    int        id;
    bit [4:0]  qubit;
    int        engine;
    int        start;
    bit [31:0] start_time;
    bit [31:0] release_time;
    bit [8:0]  duration;
    bit [7:0]  address;
    bit [11:0] amplitude;
    bit [9:0]  frame_change;
    bit        line;
  } event_t;

  typedef struct packed {
    int        id;
    bit [4:0]  qubit;
    int        cycle;
    bit [31:0] time_value;
  } drop_t;

  // Word fields
  function automatic bit [63:0] make_word(bit [31:0] start, bit [3:0] slot, bit [11:0] amplitude,
                                          bit [9:0] frame_change, bit [1:0] branch, bit follow,
                                          bit [2:0] results);
    return {start, slot, amplitude, frame_change, branch, follow, results};
  endfunction

  function automatic bit after_or_at(bit [31:0] a, bit [31:0] b);
    bit [31:0] difference = a - b;
    return !difference[31];
  endfunction

  function automatic bit earlier(bit [31:0] a, bit [31:0] b);
    return !after_or_at(a, b);
  endfunction

  function automatic bit [13:0] saturate_line(longint sum);
    longint value = (sum + 2) >>> 2;
    if (value > 8191) value = 8191;
    if (value < -8192) value = -8192;
    return value[13:0];
  endfunction

  class pulse_sequencer_model;

    static int sine[256];
    static bit sine_ready = 0;

    int engines;
    int cycle;
    string ambiguity;

    // time counter and its recent values
    bit [31:0] time_now;
    bit [31:0] time_previous[2];

    // configuration
    bit        run;
    bit [31:0] lead;
    bit [31:0] enable;
    bit [31:0] drive_map;
    bit [15:0] slot[16];
    bit [23:0] frequency[QUBITS];
    bit [23:0] offset[QUBITS];
    bit [23:0] accumulator[QUBITS];
    bit [15:0] refused_writes;
    bit [31:0] released_count;
    bit [31:0] dropped_count;
    bit [31:0] library_word[256];
    longint unsigned library_digest;

    // results
    bit [15:0] result_count[QUBITS];
    bit [31:0] latest;
    bit [15:0] awaited[QUBITS];
    bit [31:0] meas_valid_now;
    bit [31:0] meas_result_now;
    bit [31:0] meas_valid_pipe[2];
    bit [31:0] meas_result_pipe[2];

    // stream side
    word_t link_queue[$];
    int    last_entry;
    word_t buffer_word[QUBITS][SLOTS];
    int    buffer_first[QUBITS];
    int    buffer_count[QUBITS];
    int    read_cycle[QUBITS][SLOTS];
    int    read_first[QUBITS];
    int    read_count[QUBITS];
    int    entered[QUBITS];

    // fetch and heads
    head_t     head[QUBITS];
    int        selected_at[QUBITS];
    word_t     selected_word[QUBITS];
    bit        selected_uncertain[QUBITS];
    bit        contended[QUBITS];
    int        uncertain_load[QUBITS];
    bit [1:0]  round_robin[8];
    bit        pulse_live[QUBITS];
    int        pulse_until[QUBITS];
    int        flush_left[QUBITS];
    int        buffer_reset_until;
    int        buffer_reset_start;

    // arbiter history: index 0 is the previous cycle, index 1 the one before
    bit [31:0] eligible_mask[2];
    bit [31:0] eligible_time[2][QUBITS];
    int        eligible_id[2][QUBITS];
    int        released_qubit[2];

    // engines and samples
    int        engine_free_from[MAX_ENGINES];
    int        engine_idle_from[MAX_ENGINES];
    event_t    active[$];
    longint    line_sum[2][2][16];

    // pending register write of this cycle
    bit        write_pending;
    bit [15:0] write_address;
    bit [31:0] write_data;

    // pending ring access bookkeeping
    bit        access_done;
    bit [1:0]  access_status;
    bit [31:0] access_data;
    bit [33:0] read_seen[$];
    bit        event_done;

    // logs drained by the bench
    event_t    release_log[$];
    drop_t     drop_log[$];

    // engine occupancy window
    int        busy_from;
    int        busy_to;
    longint    busy_samples[MAX_ENGINES];

    function new(int engines, bit blank = 0);
      this.engines = engines;
      if (blank) return;
      if (!sine_ready) build_sine();
      foreach (library_word[a]) library_word[a] = 0;
      library_digest = 0;
      reset(0);
      busy_from = 0;
      busy_to = 0;
    endfunction

    static function void build_sine();
      real pi = 3.14159265358979323846;
      for (int j = 0; j < 256; j++) begin
        real x = 32767.0 * $sin(pi / 2.0 * (real'(j) + 0.5) / 256.0);
        sine[j] = $rtoi(x + 0.5);
      end
      sine_ready = 1;
    endfunction

    // Core reset released: the state of the first cycle with T = 0
    function void reset(int first_cycle);
      cycle = first_cycle;
      ambiguity = "";
      time_now = 0;
      time_previous[0] = 0;
      time_previous[1] = 0;
      run = 0;
      lead = 12;
      enable = 0;
      drive_map = 0;
      foreach (slot[n]) slot[n] = 0;
      for (int q = 0; q < QUBITS; q++) begin
        frequency[q] = 0;
        offset[q] = 0;
        accumulator[q] = 0;
        result_count[q] = 0;
        awaited[q] = 0;
        head[q] = '0;
        selected_at[q] = -1;
        selected_word[q] = '0;
        selected_uncertain[q] = 0;
        contended[q] = 0;
        uncertain_load[q] = -1;
        pulse_live[q] = 0;
        pulse_until[q] = 0;
        flush_left[q] = 0;
        buffer_first[q] = 0;
        buffer_count[q] = 0;
        read_first[q] = 0;
        read_count[q] = 0;
        entered[q] = 0;
        eligible_time[0][q] = 0;
        eligible_time[1][q] = 0;
        eligible_id[0][q] = 0;
        eligible_id[1][q] = 0;
      end
      refused_writes = 0;
      released_count = 0;
      dropped_count = 0;
      latest = 0;
      meas_valid_now = 0;
      meas_result_now = 0;
      meas_valid_pipe[0] = 0;
      meas_valid_pipe[1] = 0;
      meas_result_pipe[0] = 0;
      meas_result_pipe[1] = 0;
      link_queue.delete();
      last_entry = first_cycle;
      foreach (round_robin[b]) round_robin[b] = 0;
      // the buffer reset that follows a core reset lasts at least 16 cycles
      buffer_reset_until = first_cycle + 24;
      buffer_reset_start = -1;
      eligible_mask[0] = 0;
      eligible_mask[1] = 0;
      released_qubit[0] = -1;
      released_qubit[1] = -1;
      for (int e = 0; e < MAX_ENGINES; e++) begin
        engine_free_from[e] = first_cycle - 1000;
        engine_idle_from[e] = first_cycle - 1000;
        busy_samples[e] = 0;
      end
      active.delete();
      foreach (line_sum[l, p, s]) line_sum[l][p][s] = 0;
      write_pending = 0;
      access_done = 0;
      access_status = 0;
      access_data = 0;
      read_seen.delete();
      event_done = 0;
    endfunction

    // A shallow copy copies every array and queue; the model holds no handles
    function pulse_sequencer_model copy();
      pulse_sequencer_model other;
      other = new this;
      return other;
    endfunction

    // Digest of every state that decides future outputs; lineages with equal digests are
    // compared in full before they merge
    function longint unsigned digest();
      longint unsigned h = 64'hcbf29ce484222325;
      h = mix(h, {engines, cycle});
      h = mix(h, {time_now, time_previous[0]});
      h = mix(h, {time_previous[1], lead});
      h = mix(h, {enable, drive_map});
      h = mix(h, {run, refused_writes, released_count});
      h = mix(h, {dropped_count, latest});
      h = mix(h, {meas_valid_pipe[0], meas_valid_pipe[1]});
      h = mix(h, {meas_result_pipe[0], meas_result_pipe[1]});
      h = mix(h, library_digest);
      for (int n = 0; n < 16; n++) h = mix(h, slot[n]);
      for (int q = 0; q < QUBITS; q++) begin
        h = mix(h, {frequency[q], offset[q]});
        h = mix(h, {accumulator[q], result_count[q], awaited[q]});
        h = mix(h, {head[q].valid, head[q].id, head[q].release_time});
        h = mix(h, {head[q].follow, head[q].address, head[q].duration, head[q].amplitude,
                    head[q].frame_change, head[q].branch, head[q].awaited});
        h = mix(h, {selected_at[q], selected_word[q].id});
        h = mix(h, {selected_uncertain[q], contended[q], uncertain_load[q]});
        h = mix(h, pulse_live[q]);
        h = mix(h, {pulse_until[q], flush_left[q]});
        h = mix(h, {buffer_count[q], read_count[q]});
        h = mix(h, entered[q]);
        for (int i = 0; i < buffer_count[q]; i++) begin
          int k = (buffer_first[q] + i) & (SLOTS - 1);
          h = mix(h, {buffer_word[q][k].id, buffer_word[q][k].vis});
        end
        for (int i = 0; i < read_count[q]; i++) h = mix(h, read_cycle[q][(read_first[q] + i) & (SLOTS - 1)]);
        h = mix(h, {eligible_time[0][q], eligible_time[1][q]});
        h = mix(h, {eligible_id[0][q], eligible_id[1][q]});
      end
      for (int b = 0; b < 8; b++) h = mix(h, round_robin[b]);
      h = mix(h, {eligible_mask[0], eligible_mask[1]});
      h = mix(h, {released_qubit[0], released_qubit[1]});
      h = mix(h, {buffer_reset_until, last_entry});
      for (int e = 0; e < MAX_ENGINES; e++) begin
        h = mix(h, {engine_free_from[e], engine_idle_from[e]});
        h = mix(h, busy_samples[e]);
      end
      h = mix(h, {busy_from, busy_to});
      h = mix(h, active.size());
      foreach (active[i]) h = mix(h, {active[i].id, active[i].start});
      foreach (active[i]) h = mix(h, {active[i].engine, active[i].start_time});
      for (int l = 0; l < 2; l++)
        for (int s = 0; s < 16; s++) h = mix(h, line_sum[l][0][s] ^ (line_sum[l][1][s] << 20));
      h = mix(h, link_queue.size());
      foreach (link_queue[i]) h = mix(h, {link_queue[i].id, link_queue[i].take});
      h = mix(h, {event_done, access_done, access_status, access_data});
      h = mix(h, read_seen.size());
      foreach (read_seen[i]) h = mix(h, read_seen[i]);
      h = mix(h, {release_log.size(), drop_log.size()});
      return h;
    endfunction

    static function longint unsigned mix(longint unsigned h, longint unsigned v);
      longint unsigned x = (h ^ v) * 64'h9E3779B97F4A7C15;
      return x ^ (x >> 31);
    endfunction

    // Full comparison of every state that decides future outputs
    function bit same(pulse_sequencer_model other);
      if (engines != other.engines || cycle != other.cycle) return 0;
      if (time_now != other.time_now || time_previous != other.time_previous) return 0;
      if (run != other.run || lead != other.lead || enable != other.enable) return 0;
      if (drive_map != other.drive_map || slot != other.slot) return 0;
      if (frequency != other.frequency || offset != other.offset) return 0;
      if (accumulator != other.accumulator) return 0;
      if (refused_writes != other.refused_writes) return 0;
      if (released_count != other.released_count || dropped_count != other.dropped_count) return 0;
      if (library_word != other.library_word) return 0;
      if (result_count != other.result_count || latest != other.latest) return 0;
      if (awaited != other.awaited) return 0;
      if (meas_valid_pipe != other.meas_valid_pipe || meas_result_pipe != other.meas_result_pipe)
        return 0;
      if (!same_words(link_queue, other.link_queue) || last_entry != other.last_entry) return 0;
      for (int q = 0; q < QUBITS; q++) begin
        if (buffer_count[q] != other.buffer_count[q] || read_count[q] != other.read_count[q]) return 0;
        for (int i = 0; i < buffer_count[q]; i++) begin
          int k = (buffer_first[q] + i) & (SLOTS - 1);
          int j = (other.buffer_first[q] + i) & (SLOTS - 1);
          if (buffer_word[q][k].id != other.buffer_word[q][j].id || buffer_word[q][k].vis != other.buffer_word[q][j].vis)
            return 0;
        end
        for (int i = 0; i < read_count[q]; i++)
          if (logged_read(q, i) != other.logged_read(q, i)) return 0;
        if (head[q] != other.head[q] || selected_word[q] != other.selected_word[q]) return 0;
      end
      if (entered != other.entered) return 0;
      if (selected_at != other.selected_at) return 0;
      if (selected_uncertain != other.selected_uncertain || contended != other.contended) return 0;
      if (uncertain_load != other.uncertain_load || round_robin != other.round_robin) return 0;
      if (pulse_live != other.pulse_live) return 0;
      if (pulse_until != other.pulse_until) return 0;
      if (flush_left != other.flush_left) return 0;
      if (buffer_reset_until != other.buffer_reset_until) return 0;
      if (eligible_mask != other.eligible_mask || eligible_time != other.eligible_time) return 0;
      if (eligible_id != other.eligible_id || released_qubit != other.released_qubit) return 0;
      if (engine_free_from != other.engine_free_from) return 0;
      if (engine_idle_from != other.engine_idle_from) return 0;
      if (!same_events(active, other.active) || line_sum != other.line_sum) return 0;
      if (access_done != other.access_done || access_status != other.access_status) return 0;
      if (access_data != other.access_data || read_seen.size() != other.read_seen.size()) return 0;
      foreach (read_seen[i]) if (read_seen[i] != other.read_seen[i]) return 0;
      if (event_done != other.event_done) return 0;
      if (!same_events(release_log, other.release_log) || drop_log.size() != other.drop_log.size()) return 0;
      foreach (drop_log[i]) if (drop_log[i] != other.drop_log[i]) return 0;
      if (busy_from != other.busy_from || busy_to != other.busy_to) return 0;
      if (busy_samples != other.busy_samples) return 0;
      return 1;
    endfunction

    // Queues of wide structs are compared one element at a time
    static function bit same_words(const ref word_t a[$], const ref word_t b[$]);
      if (a.size() != b.size()) return 0;
      foreach (a[i]) if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    // Circular buffer of each qubit and the log of its reads
    function word_t buffered(int q, int i);
      return buffer_word[q][(buffer_first[q] + i) & (SLOTS - 1)];
    endfunction

    function word_t pop_word(int q);
      word_t w = buffer_word[q][buffer_first[q]];
      buffer_first[q] = (buffer_first[q] + 1) & (SLOTS - 1);
      buffer_count[q]--;
      return w;
    endfunction

    function void push_word(int q, word_t w);
      if (buffer_count[q] == SLOTS) begin
        note_ambiguity($sformatf("model buffer of qubit %0d overflows", q));
        return;
      end
      buffer_word[q][(buffer_first[q] + buffer_count[q]) & (SLOTS - 1)] = w;
      buffer_count[q]++;
    endfunction

    function void log_read(int q, int c);
      if (read_count[q] == SLOTS) begin
        read_first[q] = (read_first[q] + 1) & (SLOTS - 1);
        read_count[q]--;
        entered[q]--;
      end
      read_cycle[q][(read_first[q] + read_count[q]) & (SLOTS - 1)] = c;
      read_count[q]++;
    endfunction

    function int logged_read(int q, int i);
      return read_cycle[q][(read_first[q] + i) & (SLOTS - 1)];
    endfunction

    static function bit same_events(const ref event_t a[$], const ref event_t b[$]);
      if (a.size() != b.size()) return 0;
      foreach (a[i]) if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    // Stream word taken at the port in bench core cycle take
    function void take_word(bit [4:0] qubit, bit [63:0] data, int id, int take);
      word_t w;
      w.id = id;
      w.qubit = qubit;
      w.data = data;
      w.take = take;
      w.vis_min = take + CROSS_MIN;
      w.vis = 0;
      link_queue.push_back(w);
    endfunction

    // Buffer reset begins in this cycle
    function void start_buffer_reset(int end_cycle);
      for (int q = 0; q < QUBITS; q++) begin
        head[q] = '0;
        uncertain_load[q] = -1;
        selected_at[q] = -1;
        selected_word[q] = '0;
        selected_uncertain[q] = 0;
        buffer_count[q] = 0;
        read_count[q] = 0;
        entered[q] = 0;
        flush_left[q] = 0;
        contended[q] = 0;
        awaited[q] = result_count[q];
      end
      link_queue.delete();
      eligible_mask[0] = 0;
      eligible_mask[1] = 0;
      buffer_reset_until = end_cycle;
      buffer_reset_start = cycle;
      foreach (round_robin[b]) round_robin[b] = 0;
    endfunction

    function void set_meas(bit [31:0] valid, bit [31:0] result);
      meas_valid_now = valid;
      meas_result_now = result;
    endfunction

    function void set_busy_window(int from, int to);
      busy_from = from;
      busy_to = to;
      for (int e = 0; e < MAX_ENGINES; e++) busy_samples[e] = 0;
    endfunction

    // Drive lines in the current cycle
    function void drive(output bit [13:0] d0i, output bit [13:0] d0q, output bit [13:0] d1i,
                        output bit [13:0] d1q);
      int s = cycle & 15;
      d0i = saturate_line(line_sum[0][0][s]);
      d0q = saturate_line(line_sum[0][1][s]);
      d1i = saturate_line(line_sum[1][0][s]);
      d1q = saturate_line(line_sum[1][1][s]);
    endfunction

    function bit engines_idle();
      for (int e = 0; e < engines; e++) if (cycle < engine_idle_from[e]) return 0;
      return 1;
    endfunction

    function bit pipeline_empty();
      return eligible_mask[0] == 0 && eligible_mask[1] == 0 && released_qubit[0] < 0;
    endfunction

    function bit library_open();
      return !run && engines_idle() && pipeline_empty();
    endfunction

    // Register read in the current cycle
    function void read(bit [15:0] address, output bit [1:0] status, output bit [31:0] data);
      status = STATUS_DONE;
      data = 0;
      if (address == ADDR_CONTROL) data = {31'b0, run};
      else if (address == ADDR_LEAD) data = lead;
      else if (address == ADDR_QUBIT_ENABLE) data = enable;
      else if (address == ADDR_DRIVE_MAP) data = drive_map;
      else if (address == ADDR_STATUS) data = {30'b0, library_open(), engines_idle() && pipeline_empty()};
      else if (address == ADDR_REFUSED_WRITES) data = {16'b0, refused_writes};
      else if (address == ADDR_RESULT_WAIT) begin
        for (int q = 0; q < QUBITS; q++)
          data[q] = head[q].valid && head[q].branch != 0 && !count_reached(q, head[q].awaited);
      end
      else if (address == ADDR_FLUSH) begin
        for (int q = 0; q < QUBITS; q++) data[q] = flush_left[q] > 0;
      end
      else if (address == ADDR_RELEASED) data = released_count;
      else if (address == ADDR_DROPPED) data = dropped_count;
      else if (address == ADDR_TIME) data = time_now;
      else if (address[15:4] == 12'h001) data = {16'b0, slot[address[3:0]]};
      else if (address[15:5] == 11'h008) data = {8'b0, frequency[address[4:0]]};
      else if (address[15:5] == 11'h010) data = {8'b0, offset[address[4:0]]};
      else if (address[15:5] == 11'h018) data = {15'b0, latest[address[4:0]], result_count[address[4:0]]};
      else if (address[15:12] == 4'h1) begin
        if (address[11:8] >= engines) status = STATUS_UNMAPPED;
        else if (!library_open()) status = STATUS_REFUSED;
        else data = library_word[address[7:0]];
      end
      else status = STATUS_UNMAPPED;
    endfunction

    // Register write performed in the current cycle; it takes effect at the end of the cycle
    function bit [1:0] perform_write(bit [15:0] address, bit [31:0] data);
      bit [1:0] status = STATUS_DONE;
      if (address[15:12] == 4'h1) begin
        if (address[11:8] >= engines) status = STATUS_UNMAPPED;
        else if (!library_open()) begin
          status = STATUS_REFUSED;
          if (refused_writes != 16'hFFFF) refused_writes++;
        end
        else begin
          library_word[address[7:0]] = data;
          library_digest = mix(library_digest, {address, data});
        end
        return status;
      end
      if (address <= ADDR_TIME || address[15:4] == 12'h001 || address[15:5] == 11'h008 ||
          address[15:5] == 11'h010 || address[15:5] == 11'h018) begin
        write_pending = 1;
        write_address = address;
        write_data = data;
      end
      else status = STATUS_UNMAPPED;
      return status;
    endfunction

    function bit count_reached(int q, bit [15:0] target);
      bit [15:0] difference = result_count[q] - target;
      return !difference[15];
    endfunction

    // A result count 24,576 or more ahead raises the awaited count by 8,192
    function bit count_far(int q);
      bit [15:0] difference = result_count[q] - awaited[q];
      return difference[15:13] == 3'b011;
    endfunction

    // End of the qubit's pulse in progress, E, in the current count
    function bit [31:0] pulse_end(int q);
      return time_now + 32'(pulse_until[q] - cycle);
    endfunction

    // Quarter-wave sine and cosine of a 24-bit phase
    function void sine_cosine(bit [23:0] phase, output longint s, output longint c);
      int i = phase[21:14];
      case (phase[23:22])
        2'd0: begin s = sine[i]; c = sine[255 - i]; end
        2'd1: begin s = sine[255 - i]; c = -sine[i]; end
        2'd2: begin s = -sine[i]; c = -sine[255 - i]; end
        default: begin s = -sine[255 - i]; c = sine[i]; end
      endcase
    endfunction

    function void sample(event_t ev, int k, bit [23:0] phase, output longint ri, output longint rq);
      bit [31:0] w = library_word[8'(ev.address + k)];
      longint env_i = longint'($signed(w[15:0]));
      longint env_q = longint'($signed(w[31:16]));
      longint amplitude = longint'(ev.amplitude);
      longint ai = (env_i * amplitude + 2048) >>> 12;
      longint aq = (env_q * amplitude + 2048) >>> 12;
      longint s, c;
      sine_cosine(phase, s, c);
      ri = (ai * c - aq * s + 16384) >>> 15;
      rq = (ai * s + aq * c + 16384) >>> 15;
    endfunction

    function void note_ambiguity(string text);
      if (ambiguity == "") ambiguity = $sformatf("cycle %0d: %s", cycle, text);
    endfunction

    // Advance from the current cycle to the next
    function void step();
      int n = cycle;
      bit buffer_reset = n <= buffer_reset_until;
      bit [31:0] eligible_now = 0;
      bit [31:0] time_of_head[QUBITS];
      int id_of_head[QUBITS];
      int released_now = -1;
      bit [31:0] clear_head = 0;
      bit [31:0] loaded_now = 0;
      bit [31:0] far = 0;
      bit [31:0] enable_next = enable;
      bit [23:0] offset_next[QUBITS] = offset;

      // sum stage 5 samples
      foreach (active[i]) begin
        int k = n - active[i].start - 4;
        if (k >= 0 && k < int'(active[i].duration)) begin
          longint ri, rq;
          int q = active[i].qubit;
          sample(active[i], k, accumulator[q] + offset[q], ri, rq);
          line_sum[active[i].line][0][(n + 8) & 15] += ri;
          line_sum[active[i].line][1][(n + 8) & 15] += rq;
        end
      end

      // count engine occupancy
      foreach (active[i]) begin
        int k = n - active[i].start - 12;
        if (k >= 0 && k < int'(active[i].duration) && n >= busy_from && n < busy_to)
          busy_samples[active[i].engine]++;
      end

      // release in stage 3
      begin
        int best = -1;
        for (int q = 0; q < QUBITS; q++) begin
          if (!eligible_mask[1][q] || q == released_qubit[0] || q == released_qubit[1]) continue;
          if (best < 0 || earlier(eligible_time[1][q], eligible_time[1][best])) best = q;
        end
        // A head flushed since it was eligible is still released
        if (best >= 0) begin
          int engine = -1;
          for (int e = 0; e < engines; e++)
            if (engine < 0 && engine_free_from[e] <= n - 2) engine = e;
          if (engine >= 0) begin
            event_t ev;
            ev.id = head[best].id;
            ev.qubit = best;
            ev.engine = engine;
            ev.start = n - 2;
            ev.start_time = time_previous[1];
            ev.release_time = head[best].release_time;
            ev.duration = head[best].duration;
            ev.address = head[best].address;
            ev.amplitude = head[best].amplitude;
            ev.frame_change = head[best].frame_change;
            ev.line = drive_map[best];
            active.push_back(ev);
            release_log.push_back(ev);
            engine_free_from[engine] = ev.start + int'(ev.duration);
            engine_idle_from[engine] = ev.start + int'(ev.duration) + 9;
            pulse_live[best] = 1;
            pulse_until[best] = ev.start + int'(ev.duration);
            released_count++;
            released_now = best;
            clear_head[best] = 1;
          end
        end
      end

      // find eligible heads and drops
      for (int q = 0; q < QUBITS; q++) begin
        time_of_head[q] = 0;
        id_of_head[q] = 0;
        if (!head[q].valid || !enable[q] || !run || buffer_reset) continue;
        if (!after_or_at(time_now, head[q].release_time)) continue;
        if (head[q].branch != 0) begin
          if (!count_reached(q, head[q].awaited)) continue;
          check_first_use(q);
          if ((head[q].branch == 1 && !latest[q]) || (head[q].branch == 2 && latest[q])) begin
            // A head eligible in the cycle before is in the arbiter pipeline
            if (q != released_now && !eligible_mask[0][q]) begin
              drop_t d;
              d.id = head[q].id;
              d.qubit = q;
              d.cycle = n;
              d.time_value = time_now;
              drop_log.push_back(d);
              dropped_count++;
              clear_head[q] = 1;
            end
            continue;
          end
        end
        check_first_use(q);
        eligible_now[q] = 1;
        time_of_head[q] = head[q].release_time;
        id_of_head[q] = head[q].id;
      end

      // load heads selected earlier
      for (int q = 0; q < QUBITS; q++) begin
        far[q] = count_far(q);
        if (selected_at[q] >= 0 && selected_at[q] == n - 4) begin
          load_head(q);
          selected_at[q] = -1;
          loaded_now[q] = 1;
        end
      end

      // raise the awaited counts far behind
      for (int q = 0; q < QUBITS; q++) begin
        if (far[q] && !loaded_now[q] && n != buffer_reset_start) begin
          awaited[q] = awaited[q] + 16'h2000;
          if (head[q].valid) head[q].awaited = awaited[q];
        end
      end

      // select one word per buffer
      if (!buffer_reset) begin
        for (int b = 0; b < 8; b++) select_in_buffer(b);
      end

      // move stream words into buffers
      enter_words();

      // clear released and dropped heads
      for (int q = 0; q < QUBITS; q++) begin
        if (clear_head[q]) begin
          head[q] = '0;
          uncertain_load[q] = -1;
        end
        if (flush_left[q] > 0) flush_left[q]--;
      end

      // apply results from the port
      for (int q = 0; q < QUBITS; q++) begin
        if (meas_valid_pipe[1][q]) begin
          result_count[q]++;
          latest[q] = meas_result_pipe[1][q];
        end
      end
      meas_valid_pipe[1] = meas_valid_pipe[0];
      meas_result_pipe[1] = meas_result_pipe[0];
      meas_valid_pipe[0] = meas_valid_now;
      meas_result_pipe[0] = meas_result_now;
      meas_valid_now = 0;
      meas_result_now = 0;

      // apply the register write
      if (write_pending) begin
        bit [15:0] a = write_address;
        bit [31:0] d = write_data;
        if (a == ADDR_CONTROL) run = d[0];
        else if (a == ADDR_LEAD) lead = d;
        else if (a == ADDR_QUBIT_ENABLE) enable_next = d;
        else if (a == ADDR_DRIVE_MAP) drive_map = d;
        else if (a == ADDR_FLUSH) flush(d[4:0], released_now == int'(d[4:0]));
        else if (a[15:4] == 12'h001) slot[a[3:0]] = d[15:0];
        else if (a[15:5] == 11'h008) frequency[a[4:0]] = d[23:0];
        else if (a[15:5] == 11'h010) offset_next[a[4:0]] = d[23:0];
      end

      // advance the accumulators
      for (int q = 0; q < QUBITS; q++)
        accumulator[q] = (enable[q] && enable_next[q]) ? accumulator[q] + frequency[q] : 24'd0;
      enable = enable_next;

      // apply stage 4 frame changes
      foreach (active[i]) begin
        if (active[i].start + 3 == n)
          offset_next[active[i].qubit] += {active[i].frame_change, 14'b0};
      end
      offset = offset_next;

      // retire finished events
      for (int i = active.size() - 1; i >= 0; i--)
        if (n >= active[i].start + 12 + int'(active[i].duration)) active.delete(i);

      // shift the arbiter history
      eligible_mask[1] = eligible_mask[0];
      eligible_time[1] = eligible_time[0];
      eligible_id[1] = eligible_id[0];
      eligible_mask[0] = eligible_now;
      eligible_time[0] = time_of_head;
      eligible_id[0] = id_of_head;
      released_qubit[1] = released_qubit[0];
      released_qubit[0] = released_now;

      // free this cycle's output slot
      line_sum[0][0][n & 15] = 0;
      line_sum[0][1][n & 15] = 0;
      line_sum[1][0][n & 15] = 0;
      line_sum[1][1][n & 15] = 0;

      // advance the time counter
      time_previous[1] = time_previous[0];
      time_previous[0] = time_now;
      if (write_pending && write_address == ADDR_TIME) time_now = write_data;
      else time_now = time_now + 1;
      write_pending = 0;
      cycle = n + 1;

      // keep each release time taken from E at the end of the pulse in progress
      if (time_previous[0] + 1 != time_now) begin
        for (int q = 0; q < QUBITS; q++) begin
          if (head[q].valid && head[q].from_end)
            head[q].release_time = (pulse_live[q] && cycle < pulse_until[q]) ? pulse_end(q) : time_now;
        end
      end
    endfunction

    function void flush(int q, bit released_same_cycle);
      // Keep the fields, which a release of a head in the arbiter pipeline reads
      if (!released_same_cycle) begin
        head[q].valid = 0;
        uncertain_load[q] = -1;
      end
      if (selected_at[q] >= 0) note_ambiguity($sformatf("flush of qubit %0d meets a word in fetch", q));
      selected_at[q] = -1;
      selected_word[q] = '0;
      pulse_live[q] = 0;
      awaited[q] = result_count[q];
      flush_left[q] = 1;

      // discard the visible words
      while (buffer_count[q] > 0 && buffered(q, 0).vis <= cycle) begin
        void'(pop_word(q));
        log_read(q, cycle);
        flush_left[q]++;
      end
      if (buffer_count[q] > 0 && buffered(q, 0).vis_min <= cycle)
        note_ambiguity($sformatf("flush of qubit %0d meets word %0d crossing", q, buffered(q, 0).id));
      foreach (link_queue[i])
        if (link_queue[i].qubit == q && link_queue[i].vis_min <= cycle)
          note_ambiguity($sformatf("flush of qubit %0d meets word %0d crossing", q, link_queue[i].id));
    endfunction

    function void select_in_buffer(int b);
      int n = cycle;
      int candidates = 0;
      bit uncertain = 0;
      int chosen = -1;
      for (int j = 0; j < 4; j++) begin
        int q = 4 * b + j;
        if (head[q].valid || selected_at[q] >= 0 || flush_left[q] > 0) continue;
        if (buffer_count[q] == 0) continue;
        if (buffered(q, 0).vis <= n) candidates++;
        else if (buffered(q, 0).vis_min <= n) uncertain = 1;
      end
      if (candidates == 0) return;
      for (int j = 0; j < 4; j++) begin
        int q = 4 * b + ((int'(round_robin[b]) + j) & 3);
        if (chosen >= 0 || head[q].valid || selected_at[q] >= 0 || flush_left[q] > 0) continue;
        if (buffer_count[q] == 0 || buffered(q, 0).vis > n) continue;
        chosen = q;
      end
      selected_at[chosen] = n;
      selected_word[chosen] = pop_word(chosen);
      log_read(chosen, n);
      selected_uncertain[chosen] = uncertain || candidates > 1 || contended[chosen] ||
                                   selected_word[chosen].vis >= n;
      contended[chosen] = 0;

      // mark qubits passed over
      for (int j = 0; j < 4; j++) begin
        int q = 4 * b + j;
        if (q != chosen && !head[q].valid && selected_at[q] < 0 && buffer_count[q] > 0 &&
            buffered(q, 0).vis_min <= n)
          contended[q] = 1;
      end
      round_robin[b] = 2'((chosen & 3) + 1);
    endfunction

    function void load_head(int q);
      word_t w = selected_word[q];
      bit [63:0] d = w.data;
      bit [31:0] start = d[63:32];
      bit [15:0] entry = slot[d[31:28]];
      bit follow = d[3];
      bit [31:0] release_time;
      bit in_progress = pulse_live[q] && cycle < pulse_until[q];
      bit from_end = follow || (in_progress && !earlier(pulse_end(q), start - lead));
      if (from_end) release_time = in_progress ? pulse_end(q) : time_now;
      else release_time = start - lead;
      awaited[q] = awaited[q] + 16'(d[2:0]);
      head[q].valid = 1;
      head[q].id = w.id;
      head[q].follow = follow;
      head[q].release_time = release_time;
      head[q].address = entry[7:0];
      head[q].duration = 9'(entry[15:8]) + 9'd1;
      head[q].amplitude = d[27:16];
      head[q].frame_change = d[15:6];
      head[q].branch = d[5:4];
      head[q].awaited = awaited[q];
      head[q].from_end = from_end;

      // Check a load whose cycle is uncertain. The design may load the word up to
      // (vis - vis_min) + LOAD_MARGIN cycles earlier or LOAD_MARGIN cycles later.
      if (selected_uncertain[q]) begin
        int latest_load = cycle + LOAD_MARGIN;
        int earliest_load = cycle - (w.vis - w.vis_min) - LOAD_MARGIN;
        bit end_inside = pulse_live[q] && earliest_load < pulse_until[q] && pulse_until[q] <= latest_load;
        if (follow && !(pulse_live[q] && latest_load < pulse_until[q]))
          note_ambiguity($sformatf("follow word %0d of qubit %0d loads at an uncertain cycle", w.id, q));
        if (!follow && end_inside && earlier(start - lead, pulse_end(q)))
          note_ambiguity($sformatf("word %0d of qubit %0d loads near the end of the pulse it may follow", w.id, q));
        if (!follow) uncertain_load[q] = cycle;
      end
      selected_word[q] = '0;
      selected_uncertain[q] = 0;
    endfunction

    // A head loaded at an uncertain cycle must not be used right after its load
    function void check_first_use(int q);
      if (uncertain_load[q] < 0) return;
      if (cycle <= uncertain_load[q] + 1 + LOAD_MARGIN)
        note_ambiguity($sformatf("word %0d of qubit %0d is due %0d cycles after an uncertain load", head[q].id, q,
                                 cycle - uncertain_load[q]));
      uncertain_load[q] = -1;
    endfunction

    function void enter_words();
      int n = cycle;
      word_t w;
      int q;
      int in_buffer;
      int room_min;
      if (link_queue.size() == 0) return;
      w = link_queue[0];
      q = w.qubit;
      if (n < w.take + 1 || n < last_entry + ENTRY_SPACING) return;

      // count room as lnk sees it
      in_buffer = entered[q];
      room_min = -1000000;
      for (int i = 0; i < read_count[q]; i++)
        if (logged_read(q, i) + ROOM_MAX <= n) in_buffer--;
      if (in_buffer >= 32) return;
      if (entered[q] - read_count[q] >= 32 && read_count[q] > 0)
        room_min = logged_read(q, read_count[q] - 1) + ROOM_MIN;
      void'(link_queue.pop_front());
      w.vis = n + CROSS_MAX;
      if (room_min + CROSS_MIN > w.vis_min) w.vis_min = room_min + CROSS_MIN;
      push_word(q, w);
      entered[q]++;
      last_entry = n;

      // forget old reads
      while (read_count[q] > 0 && logged_read(q, 0) + ROOM_MAX <= n) begin
        read_first[q] = (read_first[q] + 1) & (SLOTS - 1);
        read_count[q]--;
        entered[q]--;
      end
    endfunction

  endclass

endpackage
