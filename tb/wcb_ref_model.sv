// ============================================================================
// wcb_ref_model.sv
// Reference model and scoreboard of the store-merge buffer
// ============================================================================

`timescale 1ns/1ps

package wcb_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [511:0] line_data_t;
  typedef logic [127:0] nibble_mask_t;
  typedef bit   [33:0]  line_addr_t;

  // idle_before: idle cycles the L2 model leaves after the previous transfer
  typedef struct {
    logic [7:0]  request_type;
    logic [39:0] addr;
    logic [63:0] mask;
    line_data_t  data;
    int unsigned idle_before;
  } l2_request_t;

  localparam logic [1:0] OP_STORE  = 2'd0;
  localparam logic [1:0] OP_LOAD   = 2'd1;
  localparam logic [1:0] OP_ATOMIC = 2'd2;
  localparam logic [1:0] OP_FLUSH  = 2'd3;

  localparam logic [2:0] FORMAT_RAW     = 3'd0;
  localparam logic [2:0] FORMAT_TEXEL4  = 3'd1;
  localparam logic [2:0] FORMAT_TEXEL8  = 3'd2;
  localparam logic [2:0] FORMAT_TEXEL16 = 3'd3;
  localparam logic [2:0] FORMAT_NIBBLE  = 3'd4;

  localparam int unsigned TOKEN_LIMIT   = 16;

  localparam logic [31:0] ID_VALUE      = 32'h5746_0001;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int unsigned error_count       = 0;
  int unsigned error_print_limit = 40;
  bit          trace             = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("BENCH ERROR at %t: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%t: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Stimulus random source
  // ==========================================================================

  // xorshift64* seeded from +seed, so a run repeats exactly and does not
  // depend on how the simulator seeds $urandom
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) state = 64'd1;
    endfunction

    function bit [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return next32() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below($unsigned(high - low + 1)));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function logic [63:0] bits64();
      return next64();
    endfunction

    function line_data_t bits512();
      line_data_t value;
      for (int w = 0; w < 8; w++) value[64*w +: 64] = next64();
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Request generation
  // ==========================================================================

  class stimulus;
    random_source random;

    function new(bit [63:0] seed);
      random = new(seed);
    endfunction

    function l2_request_t request(logic [7:0] request_type, logic [39:0] addr, logic [63:0] mask,
                                  line_data_t data);
      l2_request_t value;
      value.request_type = request_type;
      value.addr         = addr;
      value.mask         = mask;
      value.data         = data;
      value.idle_before  = 0;
      return value;
    endfunction

    function l2_request_t store(logic [2:0] format, logic [39:0] addr, logic [63:0] mask,
                                line_data_t data, bit select);
      return request({2'b00, select, format, OP_STORE}, addr, mask, data);
    endfunction

    function logic [63:0] random_mask(int density_percent);
      logic [63:0] mask;
      for (int i = 0; i < 64; i++) mask[i] = random.chance(density_percent);
      return mask;
    endfunction

    function logic [63:0] byte_range(int first, int last);
      logic [63:0] mask;
      mask = '0;
      for (int i = first; i < last; i++) mask[i] = 1'b1;
      return mask;
    endfunction

    // Any defined format, random offset and mask, to the line of addr
    function l2_request_t random_store(logic [39:0] addr);
      return store(3'(random.below(5)), {addr[39:6], 6'(random.below(64))},
                   random_mask(random.range(10, 100)), random.bits512(), random.chance(50));
    endfunction

    // A store in one of the formats that fill a whole line
    function l2_request_t full_line(logic [39:0] base);
      case (random.below(4))
        0:       return store(FORMAT_RAW, base, '1, random.bits512(), 1'b0);
        1:       return store(FORMAT_TEXEL4, base, '1, random.bits512(), 1'b0);
        2:       return store(FORMAT_TEXEL8, base, random.bits64() | 64'hFFFF_FFFF,
                              random.bits512(), 1'b0);
        default: return store(FORMAT_TEXEL16, base, random.bits64() | 64'hFFFF,
                              random.bits512(), 1'b0);
      endcase
    endfunction

    // A store that writes line bytes [first, last) exactly
    function l2_request_t range_store(logic [39:0] base, int first, int last);
      int          length;
      int          choice;
      logic [63:0] mask;
      length = last - first;
      choice = random.below(5);
      mask   = '0;
      if (choice == 1 && first % 4 == 0 && length % 4 == 0) begin
        for (int i = 0; i < length; i++) mask[i] = 1'b1;
        return store(FORMAT_TEXEL4, base + 40'(first), mask, random.bits512(), 1'b0);
      end
      if (choice == 2 && first % 8 == 0 && length % 8 == 0) begin
        for (int i = 0; i < length / 2; i++) mask[i] = 1'b1;
        return store(FORMAT_TEXEL8, base + 40'(first), mask, random.bits512(), 1'b0);
      end
      if (choice == 3 && first % 16 == 0 && length % 16 == 0) begin
        for (int i = 0; i < length / 4; i++) mask[i] = 1'b1;
        return store(FORMAT_TEXEL16, base + 40'(first), mask, random.bits512(), 1'b0);
      end
      if (choice == 4 && length <= 32) begin
        for (int i = 0; i < 2 * length; i++) mask[i] = 1'b1;
        return store(FORMAT_NIBBLE, base + 40'(first), mask, random.bits512(), 1'b0);
      end
      return store(FORMAT_RAW, base, byte_range(first, last), random.bits512(), 1'b0);
    endfunction
  endclass

  // ==========================================================================
  // Line operations
  // ==========================================================================

  // Class methods are compiled once rather than expanded at every call
  class line_ops;

    static function bit [63:0] mix64(bit [63:0] value);
      bit [63:0] z;
      z = value + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    // Memory contents before the first write, different for every line
    static function line_data_t initial_line(line_addr_t line, bit [63:0] seed);
      line_data_t value;
      for (int w = 0; w < 8; w++) begin
        value[64*w +: 64] = mix64({27'd0, line, 3'(w)} ^ seed);
      end
      return value;
    endfunction

    static function line_data_t nibble_bits(nibble_mask_t nibbles);
      line_data_t bits;
      for (int n = 0; n < 128; n++) bits[4*n +: 4] = {4{nibbles[n]}};
      return bits;
    endfunction

    static function line_data_t byte_bits(logic [63:0] bytes);
      line_data_t bits;
      for (int b = 0; b < 64; b++) bits[8*b +: 8] = {8{bytes[b]}};
      return bits;
    endfunction

    static function line_data_t merge_line(line_data_t old_line, line_data_t image,
                                              nibble_mask_t nibbles);
      line_data_t bits;
      bits = nibble_bits(nibbles);
      return (old_line & ~bits) | (image & bits);
    endfunction

    // Lowest word in which a store writes a nibble, the word that takes an
    // injected error
    static function int lowest_word(nibble_mask_t nibbles);
      for (int w = 0; w < 8; w++) if (nibbles[16*w +: 16] != '0) return w;
      return 0;
    endfunction

    // Equal lines apart from the open bits
    static function bit same_line(line_data_t seen, line_data_t expected, line_data_t open_bits);
      return ((seen ^ expected) & ~open_bits) === '0;
    endfunction

    static function line_addr_t line_of(logic [39:0] addr);
      return addr[39:6];
    endfunction

    static function int bank_of(logic [39:0] addr);
      return int'(addr[7:6]);
    endfunction

    // Words of two lines that differ, for failure messages
    static function string line_difference(line_data_t seen, line_data_t expected);
      string text;
      text = "";
      for (int w = 0; w < 8; w++) begin
        if (seen[64*w +: 64] !== expected[64*w +: 64]) begin
          text = {text, $sformatf(" word%0d seen %016h expected %016h;", w,
                                  seen[64*w +: 64], expected[64*w +: 64])};
        end
      end
      return text;
    endfunction

    // ==========================================================================
    // Format unit
    // ==========================================================================

    // Returns 1 for a reserved format (the store is dropped)
    static function bit format_store(input  logic [7:0]   request_type,
                                        input  logic [39:0]  addr,
                                        input  logic [63:0]  mask,
                                        input  line_data_t   data,
                                        output line_data_t   image,
                                        output nibble_mask_t nibbles);
      int texel_size;
      int channel_width;
      int offset;
      int texels;
      int first_nibble;
      int line_byte;
      int data_byte;

      image   = '0;
      nibbles = '0;

      case (request_type[4:2])

        FORMAT_RAW: begin
          for (int b = 0; b < 64; b++) begin
            if (mask[b]) begin
              image[8*b +: 8]   = data[8*b +: 8];
              nibbles[2*b +: 2] = 2'b11;
            end
          end
        end

        FORMAT_TEXEL4, FORMAT_TEXEL8, FORMAT_TEXEL16: begin
          texel_size    = 4 << (int'(request_type[4:2]) - 1);
          channel_width = texel_size / 4;
          offset        = int'(addr[5:0]) & ~(texel_size - 1);
          texels        = (64 - offset) / texel_size;
          for (int t = 0; t < texels; t++) begin
            for (int c = 0; c < 4; c++) begin
              if (mask[4*t + c]) begin
                for (int b = 0; b < channel_width; b++) begin
                  data_byte = t*texel_size + c*channel_width + b;
                  line_byte = offset + data_byte;
                  image[8*line_byte +: 8]   = data[8*data_byte +: 8];
                  nibbles[2*line_byte +: 2] = 2'b11;
                end
              end
            end
          end
        end

        FORMAT_NIBBLE: begin
          first_nibble = 2*int'(addr[5:0]) + int'(request_type[5]);
          for (int j = 0; j < 64; j++) begin
            if (first_nibble + j < 128 && mask[j]) begin
              image[4*(first_nibble + j) +: 4] = data[4*j +: 4];
              nibbles[first_nibble + j]        = 1'b1;
            end
          end
        end

        default: return 1'b1;

      endcase
      return 1'b0;
    endfunction

    // ==========================================================================
    // Bench controller atomic
    // ==========================================================================

    // The bench controller returns the old line and then changes memory under
    // the byte mask: an even operation code writes the atomic's data, an odd
    // one XORs it in. The code itself is passed through by the design, so the
    // two kinds make a wrong code visible in memory.
    static function line_data_t controller_atomic(line_data_t old_line, logic [2:0] operation,
                                                     logic [63:0] byte_mask, line_data_t data);
      line_data_t bits;
      bits = byte_bits(byte_mask);
      if (operation[0]) return old_line ^ (data & bits);
      return (old_line & ~bits) | (data & bits);
    endfunction

    static function logic [1:0] l2_status_of(logic [1:0] controller_status);
      case (controller_status)
        2'd0:    return 2'd0;
        2'd1:    return 2'd1;
        default: return 2'd2;
      endcase
    endfunction

  endclass

  // ==========================================================================
  // Controller memory
  // ==========================================================================

  class controller_memory;
    line_data_t contents [line_addr_t];
    bit         poisoned [line_addr_t];
    bit [63:0]  seed;

    function new(bit [63:0] memory_seed);
      seed = memory_seed;
    endfunction

    function line_data_t read(line_addr_t line);
      if (contents.exists(line)) return contents[line];
      return line_ops::initial_line(line, seed);
    endfunction

    function bit is_poisoned(line_addr_t line);
      return poisoned.exists(line);
    endfunction

    function void write(line_addr_t line, line_data_t value, bit poison);
      contents[line] = value;
      if (poison) poisoned[line] = 1'b1;
      else if (poisoned.exists(line)) poisoned.delete(line);
    endfunction
  endclass

  // ==========================================================================
  // Per-line expectation
  // ==========================================================================

  // latest holds every accepted store and atomic in order. The queue holds,
  // for each store not yet seen in a line write, the line image right after
  // it. A line write must equal one of these, and a later write a later one.
  // Fill responses wait in fill_status for the line write that they complete.
  // pending_poison marks a double flip and pending_single a single flip.
  class line_record;
    line_addr_t   line;
    line_data_t   latest;
    line_data_t   pending_image  [$];
    int unsigned  pending_seq    [$];
    bit           pending_poison [$];
    bit           pending_single [$];
    nibble_mask_t pending_nibbles[$];
    bit           boundary       [int unsigned];
    int unsigned  last_store_seq;
    logic [1:0]   fill_status    [$];
    int unsigned  fills_out;

    function new(line_addr_t line_addr, line_data_t memory_image);
      line           = line_addr;
      latest         = memory_image;
      last_store_seq = 0;
      fills_out      = 0;
    endfunction
  endclass

  // ==========================================================================
  // Outstanding L2 request
  // ==========================================================================

  class request_record;
    int unsigned seq;
    logic [1:0]  op;
    logic [7:0]  request_type;
    logic [7:0]  id;
    logic [39:0] addr;
    logic [63:0] mask;
    line_data_t  data;
    line_addr_t  line;
    line_data_t  expected;
    int unsigned last_store_seq;
    longint      accept_cycle;
    bit          sent;
    longint      sent_cycle;
    int unsigned token;
    bit          answered;
    longint      answer_cycle;
    logic [1:0]  answer_status;
    line_data_t  answer_data;
    longint      response_cycle = -1;
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  class scoreboard;
    controller_memory memory;
    line_record       lines     [line_addr_t];
    request_record    by_id     [int unsigned];
    request_record    to_send   [$];
    request_record    by_token  [int unsigned];
    int unsigned      seq;
    int unsigned      tokens_held;
    longint           cycle;
    longint           last_activity;

    // Register expectations
    logic [31:0]      control;
    bit               poison_seen;
    bit               bad_request_seen;
    logic [1:0]       err_inject;
    int unsigned      poison_count;
    int unsigned      bad_request_count;
    int unsigned      store_count;
    int unsigned      line_write_count;

    // Statistics
    int unsigned      stores_accepted;
    int unsigned      requests_accepted;
    int unsigned      line_writes;
    int unsigned      fills_seen;
    int unsigned      loads_checked;
    int unsigned      atomics_checked;
    int unsigned      flushes_checked;
    longint           last_latency;
    int               last_latency_bank;

    // Answered requests kept for directed checks
    bit               keep_finished;
    request_record    finished  [$];

    function new(bit [63:0] memory_seed);
      memory            = new(memory_seed);
      seq               = 0;
      tokens_held       = 0;
      cycle             = 0;
      last_activity     = 0;
      stores_accepted   = 0;
      requests_accepted = 0;
      line_writes       = 0;
      fills_seen        = 0;
      loads_checked     = 0;
      atomics_checked   = 0;
      flushes_checked   = 0;
      last_latency      = -1;
      last_latency_bank = -1;
      keep_finished     = 1'b0;
      reset_registers();
    endfunction

    function void reset_registers();
      control           = CONTROL_RESET;
      poison_seen       = 1'b0;
      bad_request_seen  = 1'b0;
      err_inject        = 2'b00;
      poison_count      = 0;
      bad_request_count = 0;
      store_count       = 0;
      line_write_count  = 0;
    endfunction

    // Walks the lines through a key list. A foreach over the associative
    // array itself skipped every entry in one simulator when the body called
    // a method with the key.
    function void line_keys(ref line_addr_t keys[$]);
      line_addr_t key;
      keys.delete();
      if (lines.first(key)) begin
        do keys.push_back(key); while (lines.next(key));
      end
    endfunction

    function line_record record_of(line_addr_t line);
      line_record record;
      if (!lines.exists(line)) begin
        record = new(line, memory.read(line));
        lines[line] = record;
      end
      return lines[line];
    endfunction

    // ------------------------------------------------------------------------
    // L2 port acceptance
    // ------------------------------------------------------------------------

    function request_record accept(logic [7:0] request_type, logic [7:0] id, logic [39:0] addr,
                                   logic [63:0] mask, line_data_t data);
      request_record request;
      line_record    record;
      line_data_t    image;
      nibble_mask_t  nibbles;
      int            word;

      seq++;
      requests_accepted++;
      last_activity = cycle;
      request = new();
      request.seq          = seq;
      request.op           = request_type[1:0];
      request.request_type = request_type;
      request.id           = id;
      request.addr         = addr;
      request.mask         = mask;
      request.data         = data;
      request.line         = line_ops::line_of(addr);
      request.accept_cycle = cycle;
      request.sent         = 1'b0;
      request.answered     = 1'b0;
      if (trace) begin
        note($sformatf("accept %0d: type %02h id %0d addr %010h mask %016h", seq, request_type, id,
                       addr, mask));
      end

      if (request.op == OP_STORE) begin
        stores_accepted++;
        if (line_ops::format_store(request_type, addr, mask, data, image, nibbles)) begin
          bad_request_count++;
          bad_request_seen = 1'b1;
          return null;
        end
        store_count++;

        // A store that writes nothing still takes the arm
        if (nibbles == '0) begin
          err_inject = 2'b00;
          return null;
        end
        record = record_of(request.line);
        record.latest = line_ops::merge_line(record.latest, image, nibbles);
        if (err_inject[1]) begin
          word = 0;
          while (nibbles[16*word +: 16] == '0) word++;
          record.latest[64*word +: 2] = ~record.latest[64*word +: 2];
        end
        record.pending_image.push_back(record.latest);
        record.pending_seq.push_back(seq);
        record.pending_poison.push_back(err_inject[1]);
        record.pending_single.push_back(err_inject == 2'b01);
        record.pending_nibbles.push_back(nibbles);
        record.last_store_seq = seq;
        err_inject = 2'b00;
        return null;
      end

      if (by_id.exists(id)) fail($sformatf("L2 id %0d reused while outstanding", id));
      if (tokens_held >= TOKEN_LIMIT) begin
        fail($sformatf("L2 port took a request with all %0d tokens held", TOKEN_LIMIT));
      end
      tokens_held++;
      record = record_of(request.line);
      request.last_store_seq = record.last_store_seq;
      request.expected       = record.latest;
      if (request.op == OP_ATOMIC) begin
        record.latest = line_ops::controller_atomic(record.latest, request_type[7:5], mask, data);
      end
      by_id[id] = request;
      if (request.op != OP_FLUSH) to_send.push_back(request);
      return request;
    endfunction

    function bit store_seen_in_write(line_addr_t line, int unsigned store_seq);
      if (store_seq == 0) return 1'b1;
      if (!lines.exists(line)) return 1'b0;
      return lines[line].boundary.exists(store_seq);
    endfunction

    // ------------------------------------------------------------------------
    // Controller requests
    // ------------------------------------------------------------------------

    // A line write is judged when it is first presented, because a flush
    // may be answered from then on. Memory changes when it is taken.
    function void line_write_presented(logic [39:0] addr, line_data_t data, bit poison);
      line_record   record;
      line_addr_t   line;
      int           match;
      int           last;
      int           chosen;
      bit           filled;
      logic [1:0]   fill;
      nibble_mask_t written;
      bit           injected;
      bit           expect_poison;
      bit           needs_fill;
      line_data_t   open_bits;
      line_data_t   loose [$];
      bit [7:0]     poisoned_words;
      int           word;
      line_data_t   shift [$];

      last_activity = cycle;
      line = line_ops::line_of(addr);
      if (trace) note($sformatf("line write presented %010h poison %0d", addr, poison));
      if (!lines.exists(line) || lines[line].pending_image.size() == 0) begin
        fail($sformatf("line write to %010h with no store waiting for it", addr));
        return;
      end
      record = lines[line];
      if (record.fills_out != 0) begin
        fail($sformatf("line write to %010h while its fill read is outstanding", addr));
      end

      // A single flip into a word that a double flip poisoned earlier in the
      // line may or may not show in the word's data as read, so that bit is
      // left open until a later store writes it
      open_bits      = '0;
      poisoned_words = '0;
      foreach (record.pending_image[i]) begin
        open_bits &= ~line_ops::nibble_bits(record.pending_nibbles[i]);
        word       = line_ops::lowest_word(record.pending_nibbles[i]);
        if (record.pending_poison[i]) poisoned_words[word] = 1'b1;
        else if (record.pending_single[i] && poisoned_words[word]) open_bits[64*word] = 1'b1;
        loose.push_back(open_bits);
      end

      match = -1;
      for (int i = 0; i < record.pending_image.size(); i++) begin
        if (line_ops::same_line(data, record.pending_image[i], loose[i])) begin
          match = i;
          break;
        end
      end
      if (match < 0) begin
        fail($sformatf("line write to %010h matches no order of its stores (%0d waiting);%s",
                       addr, record.pending_image.size(),
                       line_ops::line_difference(data, record.pending_image[$])));
        return;
      end
      last = match;
      while (last + 1 < record.pending_image.size() &&
             line_ops::same_line(data, record.pending_image[last + 1], loose[last + 1])) begin
        last++;
      end

      // The fill that completed the line, if one returned
      filled = record.fill_status.size() != 0;
      fill   = filled ? record.fill_status[$] : 2'd0;
      record.fill_status.delete();

      // A fill with an error status poisons the line only where it supplied
      // nibbles. Stores that left the image unchanged make the boundary
      // ambiguous, and the first boundary that explains the type is taken.
      chosen     = -1;
      needs_fill = 1'b0;
      written    = '0;
      injected   = 1'b0;
      for (int i = 0; i <= last; i++) begin
        written  |= record.pending_nibbles[i];
        injected |= record.pending_poison[i];
        if (i < match) continue;
        expect_poison = injected || (!(&written) && fill != 2'd0);
        if (expect_poison != poison) continue;
        if (!(&written) && !filled) begin
          needs_fill = 1'b1;
          continue;
        end
        chosen = i;
        break;
      end
      if (chosen < 0) begin
        if (needs_fill) fail($sformatf("partial line %010h written without a fill response", addr));
        else fail($sformatf("line write to %010h has type %0d, expected %0d", addr, poison,
                            !poison));
        chosen = match;
      end

      // Open bits take the value that the line write carries, in the images
      // that it matches, the later ones and the requests that expect them
      shift.delete();
      for (int i = 0; i < record.pending_image.size(); i++) begin
        if (i < match) shift.push_back('0);
        else if (i <= last) shift.push_back((data ^ record.pending_image[i]) & loose[i]);
        else shift.push_back(shift[i - 1] & ~line_ops::nibble_bits(record.pending_nibbles[i]));
        record.pending_image[i] ^= shift[i];
      end
      record.latest ^= shift[$];
      foreach (to_send[r]) begin
        if (to_send[r].line != line || to_send[r].last_store_seq < record.pending_seq[match]) continue;
        for (int i = record.pending_image.size() - 1; i >= match; i--) begin
          if (record.pending_seq[i] <= to_send[r].last_store_seq) begin
            to_send[r].expected ^= shift[i];
            break;
          end
        end
      end

      for (int i = match; i <= last; i++) record.boundary[record.pending_seq[i]] = 1'b1;
      for (int i = 0; i <= chosen; i++) begin
        void'(record.pending_image.pop_front());
        void'(record.pending_seq.pop_front());
        void'(record.pending_poison.pop_front());
        void'(record.pending_single.pop_front());
        void'(record.pending_nibbles.pop_front());
      end
    endfunction

    // Fill reads and responses of a line, seen by the bench controller
    function void fill_sent(line_addr_t line);
      line_record record;
      record = record_of(line);
      record.fills_out++;
    endfunction

    function void fill_returned(line_addr_t line, logic [1:0] status);
      line_record record;
      record = record_of(line);
      if (record.fills_out > 0) record.fills_out--;
      record.fill_status.push_back(status);
    endfunction

    function void line_write_taken(logic [39:0] addr, line_data_t data, bit poison);
      line_writes++;
      line_write_count++;
      last_activity = cycle;
      if (poison) begin
        poison_count++;
        poison_seen = 1'b1;
      end
      memory.write(line_ops::line_of(addr), data, poison);
    endfunction

    // Finds the oldest unsent load or atomic with these fields
    function request_record match_request(logic [3:0] mc_type, logic [39:0] addr,
                                          logic [63:0] mask, line_data_t data);
      request_record request;
      for (int i = 0; i < to_send.size(); i++) begin
        request = to_send[i];
        if (request.addr !== addr || request.mask !== mask) continue;
        if (mc_type == 4'd3 && request.op == OP_LOAD && data === '0) begin
          to_send.delete(i);
          return request;
        end
        if (mc_type[3] && request.op == OP_ATOMIC && request.data === data &&
            mc_type[2:0] === request.request_type[7:5]) begin
          to_send.delete(i);
          return request;
        end
      end
      return null;
    endfunction

    // A load or atomic reaches the controller, which reads the line seen
    function void load_sent(request_record request, int unsigned token, line_data_t seen);
      if (trace) note($sformatf("request %0d sent with token %0d", request.seq, token));
      request.sent       = 1'b1;
      request.sent_cycle = cycle;
      request.token      = token;
      last_activity      = cycle;
      last_latency       = cycle - request.accept_cycle;
      last_latency_bank  = line_ops::bank_of(request.addr);
      if (by_token.exists(token)) begin
        fail($sformatf("token %0d sent to the controller twice while outstanding", token));
      end
      by_token[token] = request;
      foreach (to_send[i]) begin
        if (to_send[i].line == request.line && to_send[i].seq < request.seq) begin
          fail($sformatf("%s to %010h reached the controller ahead of an older one to its line",
                         request.op == OP_LOAD ? "load" : "atomic", request.addr));
        end
      end
      if (!store_seen_in_write(request.line, request.last_store_seq)) begin
        fail($sformatf("%s to %010h reached the controller before its older stores were written",
                       request.op == OP_LOAD ? "load" : "atomic", request.addr));
      end
      if (seen !== request.expected) begin
        fail($sformatf("%s to %010h sees a line other than all older stores and no younger:%s",
                       request.op == OP_LOAD ? "load" : "atomic", request.addr,
                       line_ops::line_difference(seen, request.expected)));
      end
    endfunction

    function void controller_answered(int unsigned token, logic [1:0] status, line_data_t data);
      request_record request;
      last_activity = cycle;
      if (!by_token.exists(token)) return;
      request = by_token[token];
      by_token.delete(token);
      request.answered      = 1'b1;
      request.answer_cycle  = cycle;
      request.answer_status = status;
      request.answer_data   = data;
      if (tokens_held > 0) tokens_held--;
    endfunction

    // ------------------------------------------------------------------------
    // L2 responses
    // ------------------------------------------------------------------------

    function void l2_response(logic [7:0] id, logic [1:0] status, line_data_t data);
      request_record request;
      last_activity = cycle;
      if (!by_id.exists(id)) begin
        fail($sformatf("L2 response with id %0d that no outstanding request has", id));
        return;
      end
      request = by_id[id];
      by_id.delete(id);
      request.response_cycle = cycle;
      if (trace) note($sformatf("response for request %0d id %0d", request.seq, id));

      if (request.op == OP_FLUSH) begin
        flushes_checked++;
        if (tokens_held > 0) tokens_held--;
        if (status !== 2'd0 || data !== '0) begin
          fail($sformatf("flush %0d answered with status %0d and nonzero data", id, status));
        end
        if (!store_seen_in_write(request.line, request.last_store_seq)) begin
          fail($sformatf("flush of %010h answered before the line write of its older stores",
                         request.addr));
        end
        if (keep_finished) finished.push_back(request);
        return;
      end

      if (request.op == OP_LOAD) loads_checked++;
      else atomics_checked++;
      if (keep_finished) finished.push_back(request);
      if (!request.answered || request.answer_cycle >= cycle) begin
        fail($sformatf("L2 response for id %0d before the controller answered it", id));
        return;
      end
      if (status !== line_ops::l2_status_of(request.answer_status)) begin
        fail($sformatf("L2 response %0d status %0d for controller status %0d", id, status,
                       request.answer_status));
      end
      if (data !== request.answer_data) begin
        fail($sformatf("L2 response %0d data differs from the controller's:%s", id,
                       line_ops::line_difference(data, request.answer_data)));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Reset and final state
    // ------------------------------------------------------------------------

    // Lines held in the design are lost and memory keeps what was written
    function void core_reset();
      line_addr_t keys [$];
      line_record record;
      line_keys(keys);
      foreach (keys[i]) begin
        record = lines[keys[i]];
        record.latest = memory.read(keys[i]);
        record.pending_image.delete();
        record.pending_seq.delete();
        record.pending_poison.delete();
        record.pending_single.delete();
        record.pending_nibbles.delete();
        record.boundary.delete();
        record.fill_status.delete();
        record.fills_out      = 0;
        record.last_store_seq = 0;
      end
      by_id.delete();
      to_send.delete();
      by_token.delete();
      tokens_held = 0;
      reset_registers();
    endfunction

    function int unsigned outstanding();
      return by_id.num();
    endfunction

    function void lines_waiting(ref line_addr_t waiting[$]);
      line_addr_t keys [$];
      line_keys(keys);
      waiting.delete();
      foreach (keys[i]) begin
        if (lines[keys[i]].pending_image.size() != 0) waiting.push_back(keys[i]);
      end
    endfunction

    function void check_memory();
      line_addr_t keys [$];
      line_record record;
      line_data_t in_memory;
      line_keys(keys);
      foreach (keys[i]) begin
        record = lines[keys[i]];

        // A store that left the image as memory holds it may stay unwritten
        in_memory = memory.read(keys[i]);
        foreach (record.pending_image[k]) begin
          if (record.pending_image[k] !== in_memory) begin
            fail($sformatf("line %010h holds a store (request %0d) never written", {keys[i], 6'd0},
                           record.pending_seq[k]));
            break;
          end
        end
        if (in_memory !== record.latest) begin
          fail($sformatf("memory line %010h differs from the model:%s", {keys[i], 6'd0},
                         line_ops::line_difference(in_memory, record.latest)));
        end
      end
      note($sformatf("memory compared on %0d lines", keys.size()));
    endfunction
  endclass

  scoreboard board;

endpackage
