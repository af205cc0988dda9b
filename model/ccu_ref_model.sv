// ----------------------------------------------------------------------------
// ccu_ref_model.sv   Untimed reference model of dump and sequencer
// ----------------------------------------------------------------------------

package ccu_ref_model;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int DOMAINS            = 16;
  localparam int CHAINS             = 1024;
  localparam int CHAIN_BITS         = 512;
  localparam int CAPTURE_BYTES      = CHAINS / 8;
  localparam int RAW_BYTES          = CHAIN_BITS * CAPTURE_BYTES;
  localparam int IMAGE_CAPACITY     = 32768;
  localparam int IMAGE_WORDS        = IMAGE_CAPACITY / 8;
  localparam int MASK_WORDS         = RAW_BYTES / 64;

  // The compressor width is a sizing parameter of the RTL that the bench
  // cannot see, so it is repeated here and must follow the RTL.
  localparam int COMPRESS_BYTES     = 32;
  localparam int STROBE_INTERVAL    = 128 / COMPRESS_BYTES;
  localparam int SLICES_PER_CAPTURE = CHAINS / (8 * COMPRESS_BYTES);

  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB88320;

  // ==========================================================================
  // Identification
  // ==========================================================================

  localparam logic [15:0] ID_BLOCK_CODE    = 16'h4A43;
  localparam logic [7:0]  ID_BASE_RELEASE  = 8'h03;
  localparam logic [7:0]  ID_METAL_RELEASE = 8'h00;
  localparam logic [31:0] ID_VALUE         = {ID_BLOCK_CODE, ID_BASE_RELEASE, ID_METAL_RELEASE};

  // ==========================================================================
  // Domain and sequencer states
  // ==========================================================================

  typedef enum int {
    DOM_RUN     = 0,
    DOM_DRAIN   = 1,
    DOM_DRAINED = 2,
    DOM_STOP    = 3,
    DOM_STOPPED = 4
  } dom_state_e;

  typedef enum int {
    SEQ_IDLE       = 0,
    SEQ_FREEZE     = 1,
    SEQ_WAIT_IMAGE = 2,
    SEQ_UNLOAD     = 3,
    SEQ_FROZEN     = 4,
    SEQ_RELEASE    = 5
  } seq_state_e;

  // ==========================================================================
  // Hash and checksum
  // ==========================================================================

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ CRC_POLY_REFLECTED) : (next >> 1);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc32_string(string text);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < text.len(); index++) begin
      crc = crc32_byte(crc, text[index]);
    end
    return ~crc;
  endfunction

  // ==========================================================================
  // Chain contents
  // ==========================================================================

  // Byte r of the raw image is bit (r div 128) of chains 8(r mod 128) to
  // 8(r mod 128)+7, so a pattern is given directly as the raw bytes of every
  // capture and the chains are read out of it.
  class ccu_pattern;
    int unsigned seed;
    int unsigned zero_per_mille;
    logic [7:0]  raw [CHAIN_BITS][CAPTURE_BYTES];

    function new(int unsigned seed_value = 1, int unsigned zero_share = 500);
      seed           = seed_value;
      zero_per_mille = zero_share;
      for (int capture = 0; capture < CHAIN_BITS; capture++) begin
        for (int group = 0; group < CAPTURE_BYTES; group++) begin
          raw[capture][group] = make_byte(capture, group);
        end
      end
    endfunction

    function logic [7:0] make_byte(int capture, int group);
      logic [63:0] hash;
      logic [7:0]  value;
      hash  = mix64({seed, capture[15:0], group[15:0]});
      value = hash[7:0];
      if ((hash[63:32] % 1000) < zero_per_mille) begin
        return 8'h00;
      end
      if (value == 8'h00) begin
        value = hash[15:8] | 8'h01;
      end
      return value;
    endfunction

    function logic [CHAINS-1:0] capture_bits(int capture);
      logic [CHAINS-1:0] bits;
      for (int group = 0; group < CAPTURE_BYTES; group++) begin
        bits[8*group +: 8] = raw[capture][group];
      end
      return bits;
    endfunction

    function logic [7:0] raw_byte(int index);
      return raw[index / CAPTURE_BYTES][index % CAPTURE_BYTES];
    endfunction
  endclass

  // ==========================================================================
  // Image and mask memories
  // ==========================================================================

  // The memories outlive a dump. Words that a dump does not reach keep what
  // an earlier dump left, and are unknown until one has written them.
  class ccu_image;
    logic [63:0] image_word [IMAGE_WORDS];
    bit          image_known [IMAGE_WORDS];
    logic [63:0] mask_word [MASK_WORDS];
    bit          mask_known [MASK_WORDS];

    int unsigned image_bytes;
    bit          overflow;
    logic [31:0] crc;
    int unsigned captures;
    int unsigned words_written;
    int unsigned mask_words_written;

    function new();
      for (int word = 0; word < IMAGE_WORDS; word++) begin
        image_word[word]  = '0;
        image_known[word] = 1'b0;
      end
      for (int word = 0; word < MASK_WORDS; word++) begin
        mask_word[word]  = '0;
        mask_known[word] = 1'b0;
      end
      image_bytes        = 0;
      overflow           = 1'b0;
      crc                = 32'd0;
      captures           = 0;
      words_written      = 0;
      mask_words_written = 0;
    endfunction

    function void dump(ccu_pattern pattern, int unsigned unload_len);
      logic [31:0] running_crc;
      logic [63:0] word;
      logic [63:0] mask;
      int unsigned packed_bytes;
      int unsigned raw_count;
      logic [7:0]  value;

      running_crc  = 32'hFFFFFFFF;
      packed_bytes = 0;
      word         = '0;
      mask         = '0;
      raw_count    = unload_len * CAPTURE_BYTES;

      for (int unsigned index = 0; index < raw_count; index++) begin
        value       = pattern.raw_byte(index);
        running_crc = crc32_byte(running_crc, value);
        mask[index % 64] = (value != 8'h00);
        if (index % 64 == 63) begin
          mask_word[index / 64]  = mask;
          mask_known[index / 64] = 1'b1;
          mask = '0;
        end
        if (value != 8'h00) begin
          if (packed_bytes < IMAGE_CAPACITY) begin
            word[8*(packed_bytes % 8) +: 8] = value;
            if (packed_bytes % 8 == 7) begin
              image_word[packed_bytes / 8]  = word;
              image_known[packed_bytes / 8] = 1'b1;
              word = '0;
            end
          end
          packed_bytes++;
        end
      end

      // Last partial word, zero padded
      if (packed_bytes < IMAGE_CAPACITY && packed_bytes % 8 != 0) begin
        image_word[packed_bytes / 8]  = word;
        image_known[packed_bytes / 8] = 1'b1;
      end

      image_bytes        = packed_bytes;
      overflow           = packed_bytes > IMAGE_CAPACITY;
      crc                = ~running_crc;
      captures           = unload_len;
      words_written      = ((packed_bytes > IMAGE_CAPACITY ? IMAGE_CAPACITY : packed_bytes) + 7) / 8;
      mask_words_written = raw_count / 64;
    endfunction
  endclass

  // ==========================================================================
  // Sequencer order
  // ==========================================================================

  // Times are debug clock edges as counted by the bench. A domain is drained
  // or stopped at the edge whose pin register first holds its accepted
  // acknowledge. A forced step is known only to fall between TIMEOUT and
  // TIMEOUT + 3 edges after the request, so both ends are kept.
  class ccu_sequence;
    bit [DOMAINS-1:0] enable;
    bit [DOMAINS-1:0] dep [DOMAINS];
    int unsigned      drain_timeout;
    int unsigned      stop_timeout;

    dom_state_e       state [DOMAINS];
    longint           drain_request_edge [DOMAINS];
    longint           stop_request_edge [DOMAINS];
    longint           drained_first [DOMAINS];
    longint           drained_last [DOMAINS];
    longint           stopped_first [DOMAINS];
    longint           stopped_last [DOMAINS];
    bit               drained_by_ack [DOMAINS];
    bit               stopped_by_ack [DOMAINS];
    bit               drain_low_seen [DOMAINS];
    bit               stop_low_seen [DOMAINS];
    bit               drain_open [DOMAINS];
    bit               stop_open [DOMAINS];

    bit [DOMAINS-1:0] drain_released;
    bit [DOMAINS-1:0] stop_released;
    bit [DOMAINS-1:0] drain_candidates;
    bit [DOMAINS-1:0] stop_candidates;
    bit [DOMAINS-1:0] drain_forced;
    bit [DOMAINS-1:0] stop_forced;
    bit [DOMAINS-1:0] drain_forced_free;
    bit [DOMAINS-1:0] stop_forced_free;
    bit [DOMAINS-1:0] seq_cycle;

    int               ack_to_request_max;
    int               ack_to_request_count;
    bit               active;
    longint           start_edge;

    function new();
      active               = 1'b0;
      start_edge           = 0;
      ack_to_request_max   = 0;
      ack_to_request_count = 0;
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < DOMAINS; i++) begin
        dep[i]                = '0;
        state[i]              = DOM_RUN;
        drain_request_edge[i] = -1;
        stop_request_edge[i]  = -1;
        drained_first[i]      = -1;
        drained_last[i]       = -1;
        stopped_first[i]      = -1;
        stopped_last[i]       = -1;
        drained_by_ack[i]     = 1'b0;
        stopped_by_ack[i]     = 1'b0;
        drain_low_seen[i]     = 1'b0;
        stop_low_seen[i]      = 1'b0;
        drain_open[i]         = 1'b0;
        stop_open[i]          = 1'b0;
      end
      enable           = '0;
      drain_released   = '0;
      stop_released    = '0;
      drain_candidates = '0;
      stop_candidates  = '0;
      drain_forced      = '0;
      stop_forced       = '0;
      drain_forced_free = '0;
      stop_forced_free  = '0;
      seq_cycle         = '0;
    endfunction

    // Start of a freeze
    function void start(bit [DOMAINS-1:0] dom_enable, bit [DOMAINS-1:0] dep_matrix [DOMAINS],
                        int unsigned drain_limit, int unsigned stop_limit, longint at_edge);
      clear();
      start_edge    = at_edge;
      enable        = dom_enable;
      drain_timeout = drain_limit;
      stop_timeout  = stop_limit;
      for (int i = 0; i < DOMAINS; i++) begin
        dep[i] = dep_matrix[i] & dom_enable;
        if (!dom_enable[i]) begin
          state[i]         = DOM_STOPPED;
          drained_first[i] = 0;
          drained_last[i]  = 0;
          stopped_first[i] = 0;
          stopped_last[i]  = 0;
        end
      end
      active = 1'b1;
    endfunction

    function void finish();
      active = 1'b0;
    endfunction

    // Dependents of j: enabled domains i with DEP[i][j]
    function bit [DOMAINS-1:0] dependents(int j);
      bit [DOMAINS-1:0] result;
      result = '0;
      for (int i = 0; i < DOMAINS; i++) begin
        result[i] = enable[i] && dep[i][j];
      end
      return result;
    endfunction

    // Drain request of j is due once every dependent has drained. The edge
    // returned is the latest at which the condition can have become true.
    function bit drain_due(int j, longint at_edge, output longint since_first, output longint since_last);
      bit [DOMAINS-1:0] waiting_on;
      since_first = start_edge;
      since_last  = start_edge;
      if (!enable[j] || state[j] != DOM_RUN) begin
        return 1'b0;
      end
      if (drain_released[j]) begin
        return 1'b1;
      end
      waiting_on = dependents(j);
      for (int i = 0; i < DOMAINS; i++) begin
        if (waiting_on[i]) begin
          if (state[i] < DOM_DRAINED || drained_first[i] > at_edge) begin
            return 1'b0;
          end
          if (drained_first[i] > since_first) since_first = drained_first[i];
          if (drained_last[i] > since_last) since_last = drained_last[i];
        end
      end
      return 1'b1;
    endfunction

    // Stop request of j is due once j has drained and every dependent has
    // stopped. last_stop is the domain whose accepted stop acknowledge came
    // last, or -1 when the request was released by something else.
    // own_drain is set when the accepted drain acknowledge of j itself came
    // last.
    function bit stop_due(int j, longint at_edge, output longint since_first, output longint since_last,
                          output int last_stop, output bit own_drain);
      bit [DOMAINS-1:0] waiting_on;
      longint           ack_edge;
      longint           other_edge;
      since_first = drained_first[j];
      since_last  = drained_last[j];
      last_stop   = -1;
      own_drain   = 1'b0;
      ack_edge    = -1;
      other_edge  = drained_by_ack[j] ? -1 : drained_last[j];
      if (!enable[j] || state[j] != DOM_DRAINED || drained_first[j] > at_edge) begin
        return 1'b0;
      end
      waiting_on = stop_released[j] ? '0 : dependents(j);
      for (int i = 0; i < DOMAINS; i++) begin
        if (waiting_on[i]) begin
          if (state[i] != DOM_STOPPED || stopped_first[i] > at_edge) begin
            return 1'b0;
          end
          if (stopped_first[i] > since_first) since_first = stopped_first[i];
          if (stopped_last[i] > since_last) since_last = stopped_last[i];
          if (stopped_by_ack[i] && stopped_last[i] > ack_edge) begin
            ack_edge  = stopped_last[i];
            last_stop = i;
          end
          if (!stopped_by_ack[i] && stopped_last[i] > other_edge) begin
            other_edge = stopped_last[i];
          end
        end
      end

      // Only an acknowledge that came strictly after every other condition
      // is counted as the one that released the request.
      if (stop_released[j]) begin
        return 1'b1;
      end
      if (ack_edge <= other_edge || (drained_by_ack[j] && drained_last[j] > ack_edge)) begin
        last_stop = -1;
      end
      own_drain = drained_by_ack[j] && drained_last[j] > other_edge && drained_last[j] >= ack_edge;
      return 1'b1;
    endfunction

    // Transitive dependence among the waiting domains of one wave
    function void closure(bit [DOMAINS-1:0] waiting, output bit [DOMAINS-1:0] reach [DOMAINS]);
      for (int i = 0; i < DOMAINS; i++) begin
        reach[i] = waiting[i] ? (dep[i] & waiting) : '0;
      end
      for (int k = 0; k < DOMAINS; k++) begin
        for (int i = 0; i < DOMAINS; i++) begin
          if (reach[i][k]) begin
            reach[i] |= reach[k];
          end
        end
      end
    endfunction

    // Lowest waiting j whose every waiting dependent, direct or through
    // waiting domains, is also one that j depends on in the same way
    function int cycle_choice(bit [DOMAINS-1:0] waiting);
      bit [DOMAINS-1:0] reach [DOMAINS];
      bit               eligible;
      closure(waiting, reach);
      for (int j = 0; j < DOMAINS; j++) begin
        if (waiting[j]) begin
          eligible = 1'b1;
          for (int i = 0; i < DOMAINS; i++) begin
            if (waiting[i] && reach[i][j] && !reach[j][i] && i != j) begin
              eligible = 1'b0;
            end
          end
          if (eligible) begin
            return j;
          end
        end
      end
      return -1;
    endfunction

    function bit all_stopped();
      for (int i = 0; i < DOMAINS; i++) begin
        if (state[i] != DOM_STOPPED) return 1'b0;
      end
      return 1'b1;
    endfunction

    function longint last_stop_edge();
      longint latest;
      latest = 0;
      for (int i = 0; i < DOMAINS; i++) begin
        if (stopped_last[i] > latest) latest = stopped_last[i];
      end
      return latest;
    endfunction

    // No wave can move, no acknowledge is awaited and domains still wait
    function bit stuck(longint at_edge);
      longint first;
      longint last;
      int     releaser;
      bit     own_drain;
      if (all_stopped()) return 1'b0;
      for (int i = 0; i < DOMAINS; i++) begin
        if (state[i] == DOM_DRAIN || state[i] == DOM_STOP) return 1'b0;
        if (drain_due(i, at_edge, first, last)) return 1'b0;
        if (stop_due(i, at_edge, first, last, releaser, own_drain)) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Called once per edge, after the acknowledges sampled at that edge are
    // known: accepts acknowledges, applies timeouts and notes cycle choices.
    // An acknowledge accepted inside the window of a forced step may have
    // come first, and an acknowledge in the same cycle as the timeout counts
    // as accepted, so the log bit of that step is left free.
    function void sample(longint at_edge, bit [DOMAINS-1:0] drain_ack, bit [DOMAINS-1:0] stop_ack);
      if (!active) return;
      for (int i = 0; i < DOMAINS; i++) begin
        if (!enable[i]) continue;

        // Drain
        if (state[i] == DOM_DRAIN || drain_open[i]) begin
          if (!drain_ack[i] && at_edge > drain_request_edge[i]) begin
            drain_low_seen[i] = 1'b1;
          end else if (drain_ack[i] && drain_low_seen[i]) begin
            if (state[i] == DOM_DRAIN) begin
              state[i]          = DOM_DRAINED;
              drained_first[i]  = at_edge;
              drained_by_ack[i] = 1'b1;
            end else begin
              drain_forced_free[i] = 1'b1;
            end
            drained_last[i] = at_edge;
            drain_open[i]   = 1'b0;
          end
        end
        if (drain_open[i] && at_edge >= drained_last[i]) begin
          drain_open[i] = 1'b0;
        end
        if (state[i] == DOM_DRAIN && at_edge >= drain_request_edge[i] + drain_timeout) begin
          state[i]         = DOM_DRAINED;
          drained_first[i] = drain_request_edge[i] + drain_timeout;
          drained_last[i]  = drain_request_edge[i] + drain_timeout + 3;
          drain_forced[i]  = 1'b1;
          drain_open[i]    = at_edge < drained_last[i];
        end

        // Stop
        if (state[i] == DOM_STOP || stop_open[i]) begin
          if (!stop_ack[i] && at_edge > stop_request_edge[i]) begin
            stop_low_seen[i] = 1'b1;
          end else if (stop_ack[i] && stop_low_seen[i]) begin
            if (state[i] == DOM_STOP) begin
              state[i]          = DOM_STOPPED;
              stopped_first[i]  = at_edge;
              stopped_by_ack[i] = 1'b1;
            end else begin
              stop_forced_free[i] = 1'b1;
            end
            stopped_last[i] = at_edge;
            stop_open[i]    = 1'b0;
          end
        end
        if (stop_open[i] && at_edge >= stopped_last[i]) begin
          stop_open[i] = 1'b0;
        end
        if (state[i] == DOM_STOP && at_edge >= stop_request_edge[i] + stop_timeout) begin
          state[i]         = DOM_STOPPED;
          stopped_first[i] = stop_request_edge[i] + stop_timeout;
          stopped_last[i]  = stop_request_edge[i] + stop_timeout + 3;
          stop_forced[i]   = 1'b1;
          stop_open[i]     = at_edge < stopped_last[i];
        end
      end

      note_candidates(at_edge);
    endfunction

    // Requests fell at fall_edge. A forced step falls up to three edges after
    // its timeout and a release reaches the pins up to three edges after it
    // is taken, so a forced step less than six edges before the fall may have
    // lost to the release and its log bit is left free. The free bits are
    // also returned, because Verilator can move a read of a member that
    // follows the call ahead of it.
    localparam int RELEASE_MARGIN = 6;

    function void release_at(longint fall_edge, output bit [DOMAINS-1:0] drain_free,
                             output bit [DOMAINS-1:0] stop_free);
      for (int i = 0; i < DOMAINS; i++) begin
        if (drain_forced[i] && drained_first[i] + RELEASE_MARGIN >= fall_edge) begin
          drain_forced_free[i] = 1'b1;
        end
        if (stop_forced[i] && stopped_first[i] + RELEASE_MARGIN >= fall_edge) begin
          stop_forced_free[i] = 1'b1;
        end
      end
      drain_free = drain_forced_free;
      stop_free  = stop_forced_free;
    endfunction

    // While stuck, the cycle choice may be released. The drain wave is
    // served first, and the stop wave chooses only once every enabled domain
    // has drained.
    function void note_candidates(longint at_edge);
      bit [DOMAINS-1:0] waiting;
      int               choice;
      if (!stuck(at_edge)) return;
      waiting = '0;
      for (int i = 0; i < DOMAINS; i++) waiting[i] = enable[i] && state[i] == DOM_RUN;
      if (waiting != 0) begin
        choice = cycle_choice(waiting);
        if (choice >= 0) drain_candidates[choice] = 1'b1;
        return;
      end
      for (int i = 0; i < DOMAINS; i++) waiting[i] = enable[i] && state[i] == DOM_DRAINED;
      choice = cycle_choice(waiting);
      if (choice >= 0) stop_candidates[choice] = 1'b1;
    endfunction

    // A drain request seen rising at edge. Returns an empty string when legal.
    function string drain_request(int j, longint at_edge);
      longint first;
      longint last;
      string  message;
      message = "";
      if (!enable[j]) return $sformatf("drain request of disabled domain %0d", j);
      if (state[j] != DOM_RUN) return $sformatf("second drain request of domain %0d", j);
      if (!drain_due(j, at_edge - 1, first, last)) begin
        note_candidates(at_edge - 1);
        if (drain_candidates[j]) begin
          drain_released[j] = 1'b1;
          seq_cycle[j]      = 1'b1;
        end else begin
          message = $sformatf("drain request of domain %0d before its dependents drained", j);
        end
      end
      drain_candidates      = '0;
      stop_candidates       = '0;
      state[j]              = DOM_DRAIN;
      drain_request_edge[j] = at_edge;
      drain_low_seen[j]     = 1'b0;
      return message;
    endfunction

    // Acknowledge counts start at the edge that launched the acknowledge at
    // its pin, one edge before the pin register sampled it, and end at the
    // edge that launched the request.
    localparam int ACK_LAUNCH_TO_SAMPLE = 1;

    // A stop request seen rising at edge. The count from the releasing stop
    // acknowledge is returned through ack_cycles, and the count from the
    // domain's own drain acknowledge through drain_cycles, or -1.
    function string stop_request(int j, longint at_edge, output int ack_cycles, output int drain_cycles);
      longint first;
      longint last;
      int     releaser;
      bit     own_drain;
      string  message;
      ack_cycles   = -1;
      drain_cycles = -1;
      message      = "";
      if (!enable[j]) return $sformatf("stop request of disabled domain %0d", j);

      // The stop request ends the window of a forced drain
      if (state[j] == DOM_DRAINED) begin
        drain_open[j] = 1'b0;
      end
      if (state[j] != DOM_DRAINED) begin
        message = $sformatf("stop request of domain %0d in state %0d", j, state[j]);
      end else if (!stop_due(j, at_edge - 1, first, last, releaser, own_drain)) begin
        note_candidates(at_edge - 1);
        if (stop_candidates[j]) begin
          stop_released[j] = 1'b1;
          seq_cycle[j]     = 1'b1;
        end else begin
          message = $sformatf("stop request of domain %0d before its dependents stopped", j);
        end
      end else begin
        if (releaser >= 0) begin
          ack_cycles = int'(at_edge - stopped_last[releaser] + ACK_LAUNCH_TO_SAMPLE);
          ack_to_request_count++;
          if (ack_cycles > ack_to_request_max) ack_to_request_max = ack_cycles;
        end
        if (own_drain) begin
          drain_cycles = int'(at_edge - drained_last[j] + ACK_LAUNCH_TO_SAMPLE);
        end
      end
      drain_candidates     = '0;
      stop_candidates      = '0;
      state[j]             = DOM_STOP;
      stop_request_edge[j] = at_edge;
      stop_low_seen[j]     = 1'b0;
      return message;
    endfunction

    // A request whose condition has held for longer than slack edges and has
    // still not risen. Returns the domain, or -1.
    function int late_request(longint at_edge, int slack, output bit is_stop);
      longint first;
      longint last;
      int     releaser;
      bit     own_drain;
      is_stop = 1'b0;
      for (int j = 0; j < DOMAINS; j++) begin
        if (!drain_released[j] && drain_due(j, at_edge, first, last) && at_edge > last + slack) begin
          return j;
        end
        if (!stop_released[j] && stop_due(j, at_edge, first, last, releaser, own_drain) && at_edge > last + slack) begin
          is_stop = 1'b1;
          return j;
        end
      end
      return -1;
    endfunction
  endclass

endpackage
