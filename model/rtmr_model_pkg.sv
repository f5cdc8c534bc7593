// Reference model of the guereza-rtmr line format and of one forwarding direction
package rtmr_model_pkg;

  // Line format
  localparam logic [7:0]  TYPE_BYTE_SLOS = 8'hA5;
  localparam logic [7:0]  TYPE_BYTE_TS1  = 8'h1E;
  localparam logic [7:0]  TYPE_BYTE_TS2  = 8'h2D;
  localparam logic [22:0] KEY_SEED       = 23'h1DBFBC;
  localparam int          FRAME_BITS     = 1584;
  localparam int          PARITY_AT      = 1552;
  localparam logic [3:0]  MARKER         = 4'b1011;
  localparam logic [1:0]  HEADER_DATA    = 2'b01;
  localparam logic [1:0]  HEADER_ORDERED = 2'b10;
  localparam int          MAX_TRIGGERS   = 6;

  // Record type codes
  localparam logic [1:0] KIND_SLOS  = 2'd0;
  localparam logic [1:0] KIND_TS1   = 2'd1;
  localparam logic [1:0] KIND_TS2   = 2'd2;
  localparam logic [1:0] KIND_OTHER = 2'd3;

  // Ordered-set fields
  localparam int FIELD_GEN3    = 8;
  localparam int FIELD_COUNT   = 16;
  localparam int FIELD_READY   = 20;

  function automatic logic [1:0] kind_of(logic [7:0] type_byte);
    case (type_byte)
      TYPE_BYTE_SLOS: return KIND_SLOS;
      TYPE_BYTE_TS1:  return KIND_TS1;
      TYPE_BYTE_TS2:  return KIND_TS2;
      default:        return KIND_OTHER;
    endcase
  endfunction

  function automatic bit is_training(logic [127:0] content);
    return content[7:0] == TYPE_BYTE_TS1 || content[7:0] == TYPE_BYTE_TS2;
  endfunction

  // Retimer fields of a TS1 or TS2 as this lane sends them
  function automatic logic [127:0] rewrite_os(logic [127:0] content, bit ready);
    logic [127:0] out;
    out = content;
    if (is_training(content)) begin
      out[19:16] = content[19:16] + 4'd1;
      out[20] = content[20] & ready;
    end
    return out;
  endfunction

  // GF(2^8), x^8 + x^4 + x^3 + x^2 + 1
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // Products by the generator's coefficients and by alpha^i, built on first use
  logic [7:0] generator_times [4][256];
  logic [7:0] alpha_times [4][256];
  bit tables_built = 1'b0;

  function automatic void build_tables();
    logic [7:0] coefficient [5];
    logic [7:0] next [5];
    logic [7:0] alpha;
    coefficient = '{8'h01, 8'h00, 8'h00, 8'h00, 8'h00};
    alpha = 8'h01;
    for (int i = 0; i < 4; i++) begin
      // multiply by (x + alpha^i), coefficient[k] for x^k
      for (int k = 0; k < 5; k++)
        next[k] = gf_mul(alpha, coefficient[k]) ^ (k > 0 ? coefficient[k - 1] : 8'h00);
      coefficient = next;
      alpha = gf_mul(alpha, 8'h02);
    end
    alpha = 8'h01;
    for (int i = 0; i < 4; i++) begin
      for (int x = 0; x < 256; x++) begin
        generator_times[i][x] = gf_mul(coefficient[i], 8'(x));
        alpha_times[i][x] = gf_mul(alpha, 8'(x));
      end
      alpha = gf_mul(alpha, 8'h02);
    end
    tables_built = 1'b1;
  endfunction

  // Parity bytes 194 to 197 of frame bytes 0 to 193, byte 194 in bits 7:0
  function automatic logic [31:0] rs_parity(logic [1551:0] message);
    logic [7:0] remainder [4];
    logic [7:0] feedback;
    if (!tables_built)
      build_tables();
    remainder = '{8'h00, 8'h00, 8'h00, 8'h00};
    for (int j = 0; j < 194; j++) begin
      feedback = message[8 * j +: 8] ^ remainder[3];
      remainder[3] = remainder[2] ^ generator_times[3][feedback];
      remainder[2] = remainder[1] ^ generator_times[2][feedback];
      remainder[1] = remainder[0] ^ generator_times[1][feedback];
      remainder[0] = generator_times[0][feedback];
    end
    return {remainder[0], remainder[1], remainder[2], remainder[3]};
  endfunction

  // S_i = C(alpha^i), S_0 in bits 7:0
  function automatic logic [31:0] rs_syndromes(logic [1583:0] frame);
    logic [7:0] syndrome [4];
    if (!tables_built)
      build_tables();
    syndrome = '{8'h00, 8'h00, 8'h00, 8'h00};
    for (int j = 0; j < 198; j++)
      for (int i = 0; i < 4; i++)
        syndrome[i] = alpha_times[i][syndrome[i]] ^ frame[8 * j +: 8];
    return {syndrome[3], syndrome[2], syndrome[1], syndrome[0]};
  endfunction

  // Scrambler keystream; state[j] holds k_(n+j)
  function automatic logic [127:0] key_bits(inout logic [22:0] state, input int count);
    logic [127:0] keys;
    keys = '0;
    for (int i = 0; i < count; i++) begin
      keys[i] = state[0];
      state = {state[21] ^ state[16] ^ state[8] ^ state[5] ^ state[2] ^ state[0], state[22:1]};
    end
    return keys;
  endfunction

  // Both Gen2 blocks of an SLOS, as a run of one content repeats them every 132 bits
  function automatic logic [131:0] slos_blocks(logic [127:0] content);
    return {content[127:64], HEADER_DATA, content[63:0], HEADER_ORDERED};
  endfunction

  // The SLOS marker (0,1 and 0xA5, with 1,0 66 bits on) nowhere but at bit 0 of a ring of two blocks
  function automatic bit ring_marker_only_at_start(logic [131:0] ring);
    bit found;
    for (int q = 1; q < 132; q++) begin
      found = !ring[q] && ring[(q + 1) % 132] && ring[(q + 66) % 132] && !ring[(q + 67) % 132];
      for (int i = 0; i < 8; i++)
        if (ring[(q + 2 + i) % 132] != TYPE_BYTE_SLOS[i])
          found = 1'b0;
      if (found)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit slos_marker_only_at_start(logic [127:0] content);
    return ring_marker_only_at_start(slos_blocks(content));
  endfunction

  // Sent bits of an ordered set: type byte in the clear, SLOS wholly in the clear and not counted
  function automatic logic [127:0] scramble_os(logic [127:0] content, inout logic [22:0] state);
    logic [127:0] keys;
    if (content[7:0] == TYPE_BYTE_SLOS)
      return content;
    keys = key_bits(state, 128);
    keys[7:0] = 8'h00;
    return content ^ keys;
  endfunction

  // Symbols offered to a stream
  typedef enum logic [1:0] {SYM_DATA, SYM_OS, SYM_HALF, SYM_SLIP} symbol_kind_t;
  typedef enum logic [1:0] {FILL_DATA, FILL_QUIET, FILL_OTHER, FILL_MIX} fill_t;

  typedef struct {
    symbol_kind_t kind;
    logic [127:0] content;
    logic [127:0] error;          // XOR on the sent payload
    logic [1:0]   header_error;   // Gen2: XOR on the header of the first block
    logic [3:0]   marker_error;   // Gen3: XOR on the marker of the frame that holds it
    logic [31:0]  parity_error;   // Gen3: XOR on the parity of the frame that holds it
    int           rewrite;        // -1 takes the stream's setting
    int           seen;           // -1 takes the stream's setting
    bit           quiet;          // Gen3 data whose sent bits hold no frame marker
    int           slip_bits;      // SYM_SLIP: random bits outside any block or frame, 1 to 127
    bit           slip_given;     // SYM_SLIP: the low slip_bits bits of content in place of random ones
  } symbol_t;

  // An ordered set as the lane's parser sees it
  typedef struct {
    logic [127:0] content;
    logic [1:0]   kind;
    bit           gen3;
    bit           seen;
    bit           offered;
    logic [7:0]   hits;
    longint       end_bit;
    longint       end_cycle;
    int           end_slice;
  } os_event_t;

  typedef struct {
    longint end_bit;
    bit     errored;
    bit     counted;
  } frame_event_t;

  function automatic symbol_t make_symbol(symbol_kind_t kind, logic [127:0] content);
    symbol_t s;
    s.kind = kind;
    s.content = content;
    s.error = '0;
    s.header_error = '0;
    s.marker_error = '0;
    s.parity_error = '0;
    s.rewrite = -1;
    s.seen = -1;
    s.quiet = 1'b0;
    s.slip_bits = 0;
    s.slip_given = 1'b0;
    return s;
  endfunction

  // xorshift64*
  function automatic longint unsigned rng_next(inout longint unsigned state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545F4914F6CDD1D;
  endfunction

  // One direction: the line stream a PHY sends and the image the lane must send on.
  // Settings apply to the blocks and frames built after they change, and a stream builds
  // at most one frame ahead of the words it has handed out.
  class rtmr_stream;
    bit gen3;
    fill_t fill;
    bit rewrite;
    bit ready;
    bit seen;
    bit loose;          // bits 16 to 20 of a training set not compared
    bit loose_to_slos;  // loose ends at the next SLOS
    bit blind;          // no bit compared: the lane may still be locked to a grid the stream has left
    bit synced;         // an SLOS has passed since the lane last locked
    bit capture;
    bit fec_on;
    bit mix_request;
    int mix_training;
    int mix_other;
    int slos_period;    // FILL_OTHER: every slos_period-th set an SLOS, never with 0
    int fill_sets;
    logic [127:0] slos_content;   // every SLOS of the stream, until a test draws another
    logic [127:0] trig_value [MAX_TRIGGERS];
    logic [127:0] trig_mask [MAX_TRIGGERS];
    bit trig_enable [MAX_TRIGGERS];

    logic [22:0] key;
    longint unsigned random_state;
    logic [2:0] quiet_history;

    logic [2047:0] rx_acc;
    logic [2047:0] exp_acc;
    logic [2047:0] care_acc;
    int acc_bits;
    longint built_bits;
    longint sent_bits;
    longint format_origin;
    bit built_gen3;

    symbol_t queue [$];
    os_event_t pending_os [$];
    os_event_t sent_os [$];
    frame_event_t pending_frames [$];

    int fec_frames;
    int fec_errors;
    int trig_count [MAX_TRIGGERS];
    int rewrites;
    int model_errors;

    function new(int index, longint unsigned seed);
      random_state = seed ^ (64'h9E3779B97F4A7C15 * longint'(index) + 64'h9E3779B97F4A7C15);
      if (random_state == 0)
        random_state = 1;
      void'(rng_next(random_state));
      restart();
    endfunction

    // Stream state as after a power-up of the far end
    function void restart();
      gen3 = 1'b0;
      fill = FILL_DATA;
      rewrite = 1'b0;
      ready = 1'b0;
      seen = 1'b0;
      loose = 1'b0;
      loose_to_slos = 1'b0;
      blind = 1'b0;
      synced = 1'b0;
      capture = 1'b0;
      fec_on = 1'b0;
      mix_request = 1'b0;
      mix_training = 10;
      mix_other = 20;
      slos_period = 0;
      fill_sets = 0;
      for (int t = 0; t < MAX_TRIGGERS; t++) begin
        trig_value[t] = '0;
        trig_mask[t] = '0;
        trig_enable[t] = 1'b0;
      end
      key = KEY_SEED;
      draw_slos();
      quiet_history = '0;
      rx_acc = '0;
      exp_acc = '0;
      care_acc = '0;
      acc_bits = 0;
      built_bits = 0;
      sent_bits = 0;
      format_origin = 0;
      built_gen3 = 1'b0;
      queue.delete();
      pending_os.delete();
      sent_os.delete();
      pending_frames.delete();
      clear_counts();
      rewrites = 0;
    endfunction

    function void clear_counts();
      fec_frames = 0;
      fec_errors = 0;
      for (int t = 0; t < MAX_TRIGGERS; t++)
        trig_count[t] = 0;
    endfunction

    function longint unsigned random64();
      return rng_next(random_state);
    endfunction

    function logic [127:0] random128();
      return {random64(), random64()};
    endfunction

    function int below(int limit);
      return int'(random64() % longint'(limit));
    endfunction

    function logic [7:0] other_type();
      logic [7:0] value;
      do
        value = 8'(random64());
      while (value == TYPE_BYTE_SLOS || value == TYPE_BYTE_TS1 || value == TYPE_BYTE_TS2);
      return value;
    endfunction

    function logic [127:0] other_os();
      logic [127:0] content;
      content = random128();
      content[7:0] = other_type();
      return content;
    endfunction

    // A TS1 or TS2 with the given count, ready and Gen3 request
    function logic [127:0] training_os(logic [7:0] type_byte, logic [3:0] count, bit ready_bit, bit request);
      logic [127:0] content;
      content = random128();
      content[7:0] = type_byte;
      content[FIELD_GEN3] = request;
      content[19:16] = count;
      content[FIELD_READY] = ready_bit;
      return content;
    endfunction

    function logic [127:0] slos_os();
      return slos_content;
    endfunction

    // An SLOS content with the bits under keep taken from content. The other bits past the type byte
    // are drawn again until the marker stands only at the start.
    function logic [127:0] slos_fit(logic [127:0] content, logic [127:0] keep);
      int tries;
      content[7:0] = TYPE_BYTE_SLOS;
      keep[7:0] = 8'hFF;
      tries = 0;
      while (!slos_marker_only_at_start(content)) begin
        if (tries == 1000) begin
          model_errors++;
          break;
        end
        content = (content & keep) | (random128() & ~keep);
        tries++;
      end
      return content;
    endfunction

    function void draw_slos();
      slos_content = slos_fit(random128(), '0);
    endfunction

    function void push(symbol_t s);
      queue.push_back(s);
    endfunction

    function void push_os(logic [127:0] content);
      queue.push_back(make_symbol(SYM_OS, content));
    endfunction

    function void push_data(int count);
      for (int i = 0; i < count; i++)
        queue.push_back(make_symbol(SYM_DATA, random128()));
    endfunction

    // Payload whose sent bits hold no frame marker, so a Gen3 search finds few false candidates
    function logic [127:0] quiet_bits();
      logic [127:0] bits;
      longint unsigned pool;
      for (int i = 0; i < 128; i++) begin
        if (i % 64 == 0)
          pool = random64();
        bits[i] = pool[i % 64];
        if (quiet_history == 3'b110)
          bits[i] = 1'b0;
        quiet_history = {quiet_history[1:0], bits[i]};
      end
      return bits;
    endfunction

    function symbol_t next_symbol();
      symbol_t s;
      int pick;
      if (queue.size() > 0)
        return queue.pop_front();
      case (fill)
        FILL_OTHER: begin
          fill_sets++;
          if (slos_period > 0 && fill_sets % slos_period == 0)
            s = make_symbol(SYM_OS, slos_os());
          else
            s = make_symbol(SYM_OS, other_os());
        end
        FILL_MIX: begin
          pick = below(100);
          if (pick < mix_training)
            s = make_symbol(SYM_OS, training_os(TYPE_BYTE_TS2, 4'(random64()), 1'(random64()), mix_request));
          else if (pick < mix_training + mix_other)
            s = make_symbol(SYM_OS, other_os());
          else
            s = make_symbol(SYM_DATA, random128());
        end
        FILL_QUIET: begin
          s = make_symbol(SYM_DATA, random128());
          s.quiet = 1'b1;
        end
        default: s = make_symbol(SYM_DATA, random128());
      endcase
      return s;
    endfunction

    function void append(logic [1583:0] rx, logic [1583:0] expected, logic [1583:0] care, int width);
      logic [2047:0] mask;
      mask = (2048'(1) << width) - 1;
      rx_acc |= (2048'(rx) & mask) << acc_bits;
      exp_acc |= (2048'(expected) & mask) << acc_bits;
      if (!blind)
        care_acc |= (2048'(care) & mask) << acc_bits;
      acc_bits += width;
      built_bits += longint'(width);
    endfunction

    // Bits that move the block or frame grid, forwarded unchanged and never scrambled
    function void append_slip(symbol_t s);
      logic [1583:0] bits;
      bits = '0;
      bits[127:0] = s.slip_given ? s.content : random128();
      append(bits, bits, '1, s.slip_bits);
    endfunction

    // The lane's view of one ordered set, logged until its last bit is sent
    function void log_os(logic [127:0] received, bit is_seen, longint end_bit);
      os_event_t e;
      e.content = received;
      e.kind = kind_of(received[7:0]);
      e.gen3 = gen3;
      e.seen = is_seen;
      e.hits = '0;
      for (int t = 0; t < MAX_TRIGGERS; t++)
        if (trig_enable[t] && ((received ^ trig_value[t]) & trig_mask[t]) == '0)
          e.hits[t] = 1'b1;
      e.offered = is_seen && capture && e.hits != '0;
      e.end_bit = end_bit;
      e.end_cycle = -1;
      e.end_slice = 0;
      pending_os.push_back(e);
    endfunction

    // An SLOS synchronises the lane unless it is marked as passing while the lane is unlocked
    function void after_slos(symbol_t s);
      if (s.seen == 0)
        return;
      synced = 1'b1;
      if (loose_to_slos) begin
        loose = 1'b0;
        loose_to_slos = 1'b0;
      end
    endfunction

    // Until the first SLOS after lock the lane neither rewrites nor reports any other ordered set
    function bit takes_rewrite(symbol_t s);
      if (!synced)
        return 1'b0;
      return s.rewrite >= 0 ? s.rewrite != 0 : rewrite;
    endfunction

    function bit takes_seen(symbol_t s);
      logic [127:0] received;
      received = s.content ^ s.error;
      if (!synced && received[7:0] != TYPE_BYTE_SLOS)
        return 1'b0;
      return s.seen >= 0 ? s.seen != 0 : seen;
    endfunction

    function void build_gen2();
      symbol_t s;
      logic [127:0] keys;
      logic [127:0] sent;
      logic [127:0] received;
      logic [127:0] difference;
      logic [1583:0] block_rx;
      logic [1583:0] block_exp;
      logic [1583:0] block_care;
      s = next_symbol();
      block_rx = '0;
      block_exp = '0;
      block_care = '1;
      case (s.kind)
        SYM_SLIP: append_slip(s);
        SYM_DATA: begin
          keys = key_bits(key, 64);
          block_rx[65:0] = {s.content[63:0] ^ keys[63:0] ^ s.error[63:0], HEADER_DATA ^ s.header_error};
          append(block_rx, block_rx, block_care, 66);
        end
        // Block one alone. The caller follows it with another block one or an invalid header, which
        // break the pair. Its fields are rewritten as usual, and a broken SLOS still restarts the
        // keystream after its one block.
        SYM_HALF: begin
          if (s.content[7:0] == TYPE_BYTE_SLOS)
            keys = '0;
          else
            keys = key_bits(key, 64);
          keys[7:0] = 8'h00;
          received = s.content ^ s.error;
          difference = takes_rewrite(s) ? rewrite_os(received, ready) ^ received : '0;
          block_rx[65:0] = {s.content[63:0] ^ keys[63:0] ^ s.error[63:0], HEADER_ORDERED ^ s.header_error};
          block_exp = block_rx;
          block_exp[65:0] ^= {difference[63:0], 2'b00};
          if (loose && is_training(received))
            block_care[2 + FIELD_COUNT +: 5] = '0;
          append(block_rx, block_exp, block_care, 66);
          if (s.content[7:0] == TYPE_BYTE_SLOS) begin
            key = KEY_SEED;
            after_slos(s);
          end
        end
        default: begin
          sent = scramble_os(s.content, key) ^ s.error;
          received = s.content ^ s.error;
          difference = takes_rewrite(s) ? rewrite_os(received, ready) ^ received : '0;
          rewrites += difference != '0;
          block_rx[131:0] = {sent[127:64], HEADER_DATA, sent[63:0], HEADER_ORDERED ^ s.header_error};
          block_exp = block_rx;
          block_exp[131:0] ^= {difference[127:64], 2'b00, difference[63:0], 2'b00};
          if (loose && is_training(received))
            block_care[2 + FIELD_COUNT +: 5] = '0;
          append(block_rx, block_exp, block_care, 132);
          log_os(received, takes_seen(s), built_bits - 1);
          if (s.content[7:0] == TYPE_BYTE_SLOS) begin
            key = KEY_SEED;
            after_slos(s);
          end
        end
      endcase
    endfunction

    // Symbols are taken first and worked on in a second loop: Verilator 5.046 lost values that
    // were accumulated in packed locals inside the loop that calls next_symbol().
    function void build_gen3();
      symbol_t symbols [12];
      logic [127:0] keys;
      logic [127:0] clean [12];
      logic [127:0] received [12];
      logic [127:0] difference [12];
      bit rewritable [12];
      bit seen_now [12];
      bit loose_now [12];
      logic [3:0] marker_error;
      logic [31:0] parity_error;
      logic [1583:0] frame_rx;
      logic [1583:0] frame_exp;
      logic [1583:0] frame_care;
      logic [1583:0] delta;
      bit any_difference;
      if (queue.size() > 0 && queue[0].kind == SYM_SLIP) begin
        append_slip(queue.pop_front());
        return;
      end
      for (int i = 0; i < 12; i++)
        symbols[i] = next_symbol();

      marker_error = '0;
      parity_error = '0;
      for (int i = 0; i < 12; i++) begin
        marker_error = marker_error ^ symbols[i].marker_error;
        parity_error = parity_error ^ symbols[i].parity_error;
      end

      any_difference = 1'b0;
      for (int i = 0; i < 12; i++) begin
        difference[i] = '0;
        rewritable[i] = 1'b0;
        seen_now[i] = takes_seen(symbols[i]);
        loose_now[i] = loose;
        if (symbols[i].kind == SYM_DATA) begin
          keys = key_bits(key, 128);
          clean[i] = symbols[i].quiet ? quiet_bits() : symbols[i].content ^ keys;
          received[i] = (clean[i] ^ keys) ^ symbols[i].error;
        end else begin
          clean[i] = scramble_os(symbols[i].content, key);
          received[i] = symbols[i].content ^ symbols[i].error;
          if (takes_rewrite(symbols[i])) begin
            difference[i] = rewrite_os(received[i], ready) ^ received[i];
            any_difference |= difference[i] != '0;
            rewrites += difference[i] != '0;
          end
          rewritable[i] = is_training(received[i]);
          if (symbols[i].content[7:0] == TYPE_BYTE_SLOS) begin
            key = KEY_SEED;
            after_slos(symbols[i]);
          end
        end
      end

      // Type bits go in one at a time: Verilator 5.046 folded a packed copy of them to zero here
      frame_rx = '0;
      frame_rx[15:12] = MARKER;
      for (int i = 0; i < 12; i++) begin
        frame_rx[i] = symbols[i].kind != SYM_DATA;
        frame_rx[16 + 128 * i +: 128] = clean[i];
      end
      frame_rx[PARITY_AT +: 32] = rs_parity(frame_rx[1551:0]);
      frame_care = '1;
      delta = '0;
      for (int i = 0; i < 12; i++) begin
        frame_rx[16 + 128 * i +: 128] ^= symbols[i].error;
        delta[16 + 128 * i +: 128] = difference[i];
        if (loose_now[i] && rewritable[i]) begin
          frame_care[16 + 128 * i + FIELD_COUNT +: 5] = '0;
          frame_care[PARITY_AT +: 32] = '0;
        end
      end
      frame_rx[15:12] = frame_rx[15:12] ^ marker_error;
      frame_rx[PARITY_AT +: 32] = frame_rx[PARITY_AT +: 32] ^ parity_error;
      frame_exp = frame_rx;
      if (any_difference) begin
        delta[PARITY_AT +: 32] = rs_parity(delta[1551:0]);
        frame_exp ^= delta;
        if (rs_syndromes(frame_exp) != rs_syndromes(frame_rx))
          model_errors++;
      end

      for (int i = 0; i < 12; i++)
        if (symbols[i].kind != SYM_DATA)
          log_os(received[i], seen_now[i], built_bits + 16 + 128 * i + 127);
      pending_frames.push_back('{end_bit: built_bits + longint'(FRAME_BITS) - 1,
                                 errored: rs_syndromes(frame_rx) != '0, counted: fec_on});
      append(frame_rx, frame_exp, frame_care, FRAME_BITS);
    endfunction

    // The next 128-bit word, with the word's capture cycle for the ordered sets that end in it
    function void next_word(longint cycle, output logic [127:0] rx, output logic [127:0] expected,
                            output logic [127:0] care);
      os_event_t e;
      while (acc_bits < 128) begin
        if (gen3 != built_gen3)
          format_origin = built_bits;
        built_gen3 = gen3;
        if (gen3)
          build_gen3();
        else
          build_gen2();
      end
      rx = rx_acc[127:0];
      expected = exp_acc[127:0];
      care = care_acc[127:0];
      rx_acc >>= 128;
      exp_acc >>= 128;
      care_acc >>= 128;
      acc_bits -= 128;

      while (pending_os.size() > 0 && pending_os[0].end_bit < sent_bits + 128) begin
        e = pending_os.pop_front();
        e.end_cycle = cycle;
        e.end_slice = int'((e.end_bit - sent_bits) / 32);
        if (e.seen) begin
          for (int t = 0; t < MAX_TRIGGERS; t++)
            if (e.hits[t])
              trig_count[t]++;
          sent_os.push_back(e);
        end
      end
      while (pending_frames.size() > 0 && pending_frames[0].end_bit < sent_bits + 128) begin
        if (pending_frames[0].counted) begin
          fec_frames++;
          if (pending_frames[0].errored)
            fec_errors++;
        end
        void'(pending_frames.pop_front());
      end
      sent_bits += 128;
    endfunction

    function int queued();
      return queue.size();
    endfunction

    // Where the next word starts within the block or frame grid, when every Gen2 item is one data block
    function int grid_offset();
      return int'((sent_bits - format_origin) % (built_gen3 ? longint'(FRAME_BITS) : 64'd66));
    endfunction
  endclass

  // Receive side of one sideband engine as software sees it: the framing rules of the specification
  // (Sideband) and of the interface (Sideband frames) applied to the bytes on SBRX, and SB_COUNT.
  // Both counts stop at 0xFFFF. A write to SB_COUNT clears framing_errors when strobe 0 or 1 is set and
  // frames_dropped when strobe 2 or 3 is set, whatever the data; an event in the clk_quarter cycle of
  // the clear is kept, so the count reads 1.
  localparam logic [7:0] SB_DLE = 8'hFE;
  localparam logic [7:0] SB_STX = 8'h40;
  localparam logic [7:0] SB_ETX = 8'h80;
  localparam int SB_MAX_PAYLOAD = 120;

  typedef enum int {SB_OUT, SB_OUT_DLE, SB_IN, SB_IN_DLE} sb_parse_t;

  function automatic logic [15:0] sb_count_step(logic [15:0] count, bit event_seen);
    if (event_seen && count != 16'hFFFF)
      return count + 16'd1;
    return count;
  endfunction

  // One count: a clear and an event in the same cycle leave 1
  function automatic logic [15:0] sb_count_next(logic [15:0] count, bit clear, bit event_seen);
    if (clear)
      return {15'd0, event_seen};
    return sb_count_step(count, event_seen);
  endfunction

  class rtmr_sb_receiver;
    logic [15:0] framing_errors;
    logic [15:0] frames_dropped;
    sb_parse_t   state;
    int          payload;
    bit          dropping;
    bit          full;       // a received frame is published and not yet freed

    function new();
      reset();
    endfunction

    // rst_quarter_n
    function void reset();
      framing_errors = '0;
      frames_dropped = '0;
      state = SB_OUT;
      payload = 0;
      dropping = 1'b0;
      full = 1'b0;
    endfunction

    function logic [31:0] value();
      return {frames_dropped, framing_errors};
    endfunction

    // One clk_quarter cycle of the counts: events of that cycle and a clear that reaches the engine in it
    function void cycle(bit framing_event, bit drop_event, logic [3:0] clear_strobe = 4'b0000);
      framing_errors = sb_count_next(framing_errors, clear_strobe[0] || clear_strobe[1], framing_event);
      frames_dropped = sb_count_next(frames_dropped, clear_strobe[2] || clear_strobe[3], drop_event);
    endfunction

    // A write to SB_COUNT that meets no event
    function void clear(logic [3:0] strobe);
      cycle(1'b0, 1'b0, strobe);
    endfunction

    // A write to SB_RX_LEN with any strobe set
    function void free_area();
      full = 1'b0;
    endfunction

    function void start_frame();
      state = SB_IN;
      payload = 0;
      dropping = full;
    endfunction

    function void store(output bit framing_event);
      framing_event = 1'b0;
      if (payload == SB_MAX_PAYLOAD) begin
        framing_event = 1'b1;
        state = SB_OUT;
      end else begin
        payload++;
        state = SB_IN;
      end
    endfunction

    // One character as sent on SBRX; stop_bit 0 makes a break. Returns the events it causes.
    function void take_byte(logic [7:0] data, bit stop_bit, output bit framing_event, output bit drop_event);
      framing_event = 1'b0;
      drop_event = 1'b0;
      if (!stop_bit) begin
        framing_event = (state == SB_IN || state == SB_IN_DLE);
        state = SB_OUT;
      end else begin
        case (state)
          SB_OUT: state = (data == SB_DLE) ? SB_OUT_DLE : SB_OUT;
          SB_OUT_DLE: begin
            if (data == SB_STX)
              start_frame();
            else
              state = (data == SB_DLE) ? SB_OUT_DLE : SB_OUT;
          end
          SB_IN: begin
            if (data == SB_DLE)
              state = SB_IN_DLE;
            else
              store(framing_event);
          end
          default: begin
            if (data == SB_DLE) begin
              store(framing_event);
            end else if (data == SB_ETX) begin
              state = SB_OUT;
              if (payload != 0 && dropping)
                drop_event = 1'b1;
              else if (payload != 0)
                full = 1'b1;
            end else if (data == SB_STX) begin
              framing_event = 1'b1;
              start_frame();
            end else begin
              framing_event = 1'b1;
              state = SB_OUT;
            end
          end
        endcase
      end
      cycle(framing_event, drop_event);
    endfunction
  endclass

endpackage
