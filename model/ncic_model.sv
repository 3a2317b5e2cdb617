// NCIC reference model

package ncic_model;

  // window, slot and frame geometry
  localparam int WINDOW_CHIPS = 512;
  localparam int WINDOW_SAMPLES = 1024;
  localparam int WINDOWS_PER_SLOT = 5;
  localparam int SLOT_SAMPLES = 5120;
  localparam int LATE_MARKER = 5104;
  localparam int HALF_SLOT = 2560;
  localparam int SLOTS_PER_FRAME = 15;
  localparam int FRAME_CHIPS = 38400;
  localparam int TAPS = 16;
  localparam int TAP_SET_WORDS = 80;
  localparam int SYMBOL_CHIPS = 16;
  localparam int SYMBOLS = 32;

  // reach of the passes, in chips
  localparam int EQUALIZER_RIGHT = 4;
  localparam int CHANNEL_TAIL = 7;
  localparam int RIGHT_SPAN_CHIPS = 45;

  // Gold order of TS 25.213, section 5.2.2
  localparam int GOLD_LENGTH = 262143;
  localparam int Q_SHIFT = 131072;

  // register reset values
  localparam int RESET_MASK = 'hFFFF;
  localparam int RESET_SCALE = 0;
  localparam int COUNT_LIMIT = 65535;

  // Stored values are at most 22 bits, so 32-bit parts keep the struct in one 64-bit word
  typedef struct packed {
    int re;
    int im;
  } cint_t;

  // ---------------------------------------------------------------------------
  // Arithmetic

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // Whether sat16 changes a value
  function automatic bit limited16(longint value);
    return value > 32767 || value < -32768;
  endfunction

  function automatic cint_t cmake(longint re, longint im);
    cint_t value;
    value.re = int'(re);
    value.im = int'(im);
    return value;
  endfunction

  // Round with a right shift and saturate I and Q separately
  function automatic cint_t round_sat(longint sum_re, longint sum_im, int shift);
    longint half;
    half = longint'(1) <<< (shift - 1);
    return cmake(sat16((sum_re + half) >>> shift), sat16((sum_im + half) >>> shift));
  endfunction

  // Accumulate the exact complex product a * b
  function automatic void mac(inout longint sum_re, inout longint sum_im, input cint_t a, input cint_t b);
    sum_re += longint'(a.re) * longint'(b.re) - longint'(a.im) * longint'(b.im);
    sum_im += longint'(a.re) * longint'(b.im) + longint'(a.im) * longint'(b.re);
  endfunction

  // Product with the conjugate of b
  function automatic cint_t mul_conj(cint_t a, cint_t b);
    return cmake(longint'(a.re) * b.re + longint'(a.im) * b.im, longint'(a.im) * b.re - longint'(a.re) * b.im);
  endfunction

  function automatic cint_t word_to_cint(logic [31:0] word);
    return cmake(longint'($signed(word[15:0])), longint'($signed(word[31:16])));
  endfunction

  function automatic logic [31:0] cint_to_word(cint_t value);
    logic [15:0] re;
    logic [15:0] im;
    re = value.re[15:0];
    im = value.im[15:0];
    return {im, re};
  endfunction

  // OVSF code C16,k as +1 or -1
  function automatic int ovsf16(int code, int chip);
    logic [3:0] reversed;
    logic [3:0] k;
    k = code[3:0];
    reversed = {k[0], k[1], k[2], k[3]};
    return ($countones(reversed & chip[3:0]) % 2) != 0 ? -1 : 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Scrambling code

  bit gold_x[GOLD_LENGTH];
  bit gold_y[GOLD_LENGTH];
  bit gold_built = 1'b0;

  // Build x and y by their recursions
  function automatic void build_gold();
    if (gold_built)
      return;
    for (int i = 0; i < 18; i++) begin
      gold_x[i] = (i == 0);
      gold_y[i] = 1'b1;
    end
    for (int i = 0; i < GOLD_LENGTH - 18; i++) begin
      gold_x[i + 18] = gold_x[i + 7] ^ gold_x[i];
      gold_y[i + 18] = gold_y[i + 10] ^ gold_y[i + 7] ^ gold_y[i + 5] ^ gold_y[i];
    end
    gold_built = 1'b1;
  endfunction

  // z_n(i) by the definition, with x shifted by n
  function automatic bit gold_z(int code, int i);
    build_gold();
    return gold_x[(i + code) % GOLD_LENGTH] ^ gold_y[i % GOLD_LENGTH];
  endfunction

  class code_table;
    int code;
    bit [1:0] chip[FRAME_CHIPS];

    // Tabulate one frame: bit 0 is I, bit 1 is Q, 1 stands for -1
    function new(int code_number);
      code = code_number;
      for (int i = 0; i < FRAME_CHIPS; i++) begin
        chip[i][0] = gold_z(code_number, i);
        chip[i][1] = gold_z(code_number, i + Q_SHIFT);
      end
    endfunction
  endclass

  code_table code_cache[int];

  function automatic code_table get_code(int code_number);
    if (!code_cache.exists(code_number))
      code_cache[code_number] = new(code_number);
    return code_cache[code_number];
  endfunction

  // Complex code chip s(i) = I(i) + jQ(i)
  function automatic cint_t code_chip(int code_number, int frame_chip);
    code_table table_entry;
    bit [1:0] bits;
    table_entry = get_code(code_number);
    bits = table_entry.chip[((frame_chip % FRAME_CHIPS) + FRAME_CHIPS) % FRAME_CHIPS];
    return cmake(bits[0] ? -1 : 1, bits[1] ? -1 : 1);
  endfunction

  // Shift-register form of the generator, used only to check the table
  class code_generator;
    bit [17:0] x;
    bit [17:0] y;

    function void seek(int code_number);
      x = 18'd1;
      y = '1;
      for (int i = 0; i < code_number; i++)
        x = {x[0] ^ x[7], x[17:1]};
    endfunction

    function bit [1:0] next();
      bit i_bit;
      bit q_bit;
      i_bit = x[0] ^ y[0];
      q_bit = (x[4] ^ x[6] ^ x[15]) ^ (y[5] ^ y[6] ^ (^y[15:8]));
      x = {x[0] ^ x[7], x[17:1]};
      y = {y[0] ^ y[5] ^ y[7] ^ y[10], y[17:1]};
      return {q_bit, i_bit};
    endfunction
  endclass

  // Compare the table with the shift-register form over a frame
  function automatic int check_code(int code_number);
    code_generator generator;
    code_table table_entry;
    bit [1:0] bits;
    int errors;
    generator = new();
    generator.seek(code_number);
    table_entry = get_code(code_number);
    errors = 0;
    for (int i = 0; i < FRAME_CHIPS; i++) begin
      bits = generator.next();
      if (bits != table_entry.chip[i])
        errors++;
    end
    return errors;
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration and taps

  class configuration;
    int neighbors;
    int code[2];
    int position[2];
    int mask[2];
    int scale[2];
    int lead_override[2];

    function new();
      neighbors = 0;
      lead_override = '{-1, -1};
      for (int c = 0; c < 2; c++) begin
        code[c] = 0;
        position[c] = 0;
        mask[c] = RESET_MASK;
        scale[c] = RESET_SCALE;
      end
    endfunction

    function configuration copy();
      configuration other;
      other = new();
      other.neighbors = neighbors;
      other.code = code;
      other.position = position;
      other.mask = mask;
      other.scale = scale;
      other.lead_override = lead_override;
      return other;
    endfunction

    // Neighbors enabled, with 3 acting as 2
    function int enabled();
      return (neighbors & 3) == 3 ? 2 : (neighbors & 3);
    endfunction

    function int frame_position(int neighbor);
      int value;
      value = position[neighbor] & 'hFFFF;
      return value >= FRAME_CHIPS ? value - FRAME_CHIPS : value;
    endfunction

    // Lead of neighbor 1 or 2 (index 0 or 1); the override models a faulty design for the model's own test
    function int lead(int neighbor);
      int base;
      if (lead_override[neighbor] >= 0)
        return lead_override[neighbor];
      base = neighbor == 0 ? 23 : 4;
      return base + ((((-frame_position(neighbor) - base) % 16) + 16) % 16);
    endfunction

    function string image();
      return $sformatf("neighbors %0d, cell 1 code %0d position %0d mask %04h scale %0d, cell 2 code %0d position %0d mask %04h scale %0d",
                       neighbors, code[0], position[0], mask[0], scale[0], code[1], position[1], mask[1], scale[1]);
    endfunction
  endclass

  class tap_set;
    logic [31:0] word[TAP_SET_WORDS];

    // Loop bound kept in a variable so that the simulator compiles the loops instead of unrolling them
    int count = TAPS;

    // Equalizer of the serving cell (0) or neighbor 1 or 2
    function cint_t equalizer(int filter, int tap);
      int base;
      base = filter == 0 ? 0 : (filter == 1 ? 16 : 48);
      return word_to_cint(word[base + tap]);
    endfunction

    // Channel of neighbor 1 or 2
    function cint_t channel(int filter, int tap);
      return word_to_cint(word[(filter == 1 ? 32 : 64) + tap]);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Serving windows and expected output

  class window_data;
    int order;
    int slot;
    int slot_number;
    int index;
    int samples = 0;
    bit complete = 1'b0;
    bit abandoned = 1'b0;
    bit processed = 1'b0;
    bit left_linked = 1'b0;
    cint_t sample[WINDOW_SAMPLES];
    cint_t original[WINDOW_SAMPLES];

    function new(int order_number, int slot_count, int number, int window_index);
      order = order_number;
      slot = slot_count;
      slot_number = number;
      index = window_index;
      samples = 0;
      for (int q = 0; q < WINDOW_SAMPLES; q++) begin
        sample[q] = '0;
        original[q] = '0;
      end
    endfunction

    // A chip counts once both its samples are written
    function bit chip_written(int chip);
      return 2 * chip + 1 < samples;
    endfunction
  endclass

  class expected_window;
    int order;
    int slot;
    int slot_number;
    int index;
    bit zeros = 1'b0;
    logic [31:0] chip[WINDOW_CHIPS];
    int cpich_residual_ppm[2] = '{-1, -1};
    int saturated_words = 0;
  endclass

  // ---------------------------------------------------------------------------
  // Block model

  class ncic_reference;

    // stream alignment
    bit aligned = 1'b0;
    int samples_in_slot = 0;
    int slot_count = -1;
    int slot_number = 0;
    bit numbering_restart = 1'b1;
    int next_order = 0;
    window_data windows[$];
    window_data writing = null;
    window_data last_completed = null;
    bit linked = 1'b0;

    // processing
    int next_window = 0;
    expected_window expected[$];
    configuration slot_config[int];
    tap_set slot_taps[int];
    int config_final_below = 1 << 30;
    int taps_final_below = 1 << 30;

    // observable events
    int marker_misplaced = 0;
    int marker_missing = 0;
    int right_span_missing = 0;
    int assertion_errors = 0;
    int windows_done = 0;

    // saturated write-backs since the last core reset, without the register's limit
    longint saturated_words = 0;

    // highest absolute chip already read by a pass that needs neighbor 1 or 2 removed
    longint read_after_neighbor[2];

    // state before the last processed window
    int undo_position = -1;
    cint_t undo_window[WINDOW_SAMPLES];
    cint_t undo_next[2 * RIGHT_SPAN_CHIPS];
    longint undo_reads[2];
    longint undo_saturated = 0;

    // CPICH residual measurement
    bit [1:0] measure_cells = 2'b00;
    longint residual_worst_ppm[2] = '{0, 0};

    function new();
      slot_count = -1;
      config_final_below = 1 << 30;
      taps_final_below = 1 << 30;
      undo_position = -1;
      core_reset();
    endfunction

    // Core reset: buffers, taps, registers and numbering start afresh
    function void core_reset();
      aligned = 1'b0;
      samples_in_slot = 0;
      numbering_restart = 1'b1;
      windows.delete();
      writing = null;
      next_window = 0;
      expected.delete();
      read_after_neighbor[0] = -(longint'(1) << 40);
      read_after_neighbor[1] = -(longint'(1) << 40);
      linked = 1'b0;
      saturated_words = 0;
      begin
        configuration initial_config;
        initial_config = new();
        slot_config[slot_count + 1] = initial_config;
        slot_taps[slot_count + 1] = null;
      end
    endfunction

    // Front-end reset: the window being written is abandoned, and the
    // neighbors stay off until the next commit becomes active
    function void front_end_reset();
      configuration disabled;
      abandon_at_reset();
      aligned = 1'b0;
      samples_in_slot = 0;
      numbering_restart = 1'b1;
      disabled = config_of(slot_count);
      if (disabled == null)
        disabled = new();
      else
        disabled = disabled.copy();
      disabled.neighbors = 0;
      slot_config[slot_count + 1] = disabled;
    endfunction

    // The window being written is abandoned, also while it holds a single
    // sample, so the window before reads its missing chips as zero
    function void abandon_writing();
      if (writing != null)
        writing.abandoned = 1'b1;
      writing = null;
      linked = 1'b0;
    endfunction

    // A front-end reset breaks the stream. With no sample of the next window
    // written yet, an empty abandoned window ends the wait of the last
    // complete window, whose right span then reads as zero.
    function void abandon_at_reset();
      window_data empty;
      if (writing == null && aligned && windows.size() > 0 && windows[windows.size() - 1].complete) begin
        empty = new(next_order, slot_count, slot_number, samples_in_slot / WINDOW_SAMPLES);
        next_order++;
        windows.push_back(empty);
        writing = empty;
      end
      abandon_writing();
    endfunction

    // Begin a slot; a marker early in a slot keeps its number
    function void start_slot(bit keep_number);
      slot_count++;
      if (numbering_restart)
        slot_number = 0;
      else if (!keep_number)
        slot_number = (slot_number + 1) % SLOTS_PER_FRAME;
      numbering_restart = 1'b0;
      samples_in_slot = 0;
    endfunction

    function void store_sample(cint_t value);
      int window_index;
      window_index = samples_in_slot / WINDOW_SAMPLES;
      if (samples_in_slot % WINDOW_SAMPLES == 0) begin
        writing = new(next_order, slot_count, slot_number, window_index);
        writing.left_linked = linked;
        next_order++;
        windows.push_back(writing);
      end
      writing.sample[writing.samples] = value;
      writing.original[writing.samples] = value;
      writing.samples++;
      samples_in_slot++;
      if (writing.samples == WINDOW_SAMPLES) begin
        writing.complete = 1'b1;
        last_completed = writing;
        linked = 1'b1;
        writing = null;
      end
    endfunction

    // Take one accepted sample from the port
    function void push_sample(logic [23:0] data, bit marker);
      int position;
      bit keep_number;

      last_completed = null;
      if (!aligned) begin
        if (!marker)
          return;
        aligned = 1'b1;
        linked = 1'b0;
        start_slot(1'b0);
      end else if (marker) begin
        position = samples_in_slot;
        keep_number = 1'b0;
        if (position != SLOT_SAMPLES) begin
          marker_misplaced++;
          keep_number = position < HALF_SLOT;
          if (position >= LATE_MARKER) begin
            while (samples_in_slot < SLOT_SAMPLES)
              store_sample('0);
          end else begin
            abandon_writing();
          end
          linked = 1'b0;
        end
        start_slot(keep_number);
      end else if (samples_in_slot == SLOT_SAMPLES) begin
        marker_missing++;
        start_slot(1'b0);
      end

      store_sample(cmake(longint'($signed(data[11:0])) * 8, longint'($signed(data[23:12])) * 8));
    endfunction

    // ---- schedule of configuration and taps ----

    function void schedule_config(int slot, configuration value);
      slot_config[slot] = value.copy();
    endfunction

    function void schedule_taps(int slot, tap_set value);
      slot_taps[slot] = value;
    endfunction

    function configuration config_of(int slot);
      int key;
      if (slot_config.last(key)) begin
        do begin
          if (key <= slot)
            return slot_config[key];
        end while (slot_config.prev(key));
      end
      return null;
    endfunction

    function tap_set taps_of(int slot);
      int key;
      if (slot_taps.last(key)) begin
        do begin
          if (key <= slot)
            return slot_taps[key];
        end while (slot_taps.prev(key));
      end
      return null;
    endfunction

    // ---- serving buffer access, with window-relative chip indices ----

    function window_data neighbor_window(int position, int offset);
      int target;
      target = position + offset;
      if (target < 0 || target >= windows.size())
        return null;
      return windows[target];
    endfunction

    // Read sample q of window position, q may reach into the windows beside it
    function cint_t read_sample(int position, int q);
      window_data target;
      int offset;
      int local_q;
      offset = q < 0 ? -1 : (q >= WINDOW_SAMPLES ? 1 : 0);
      local_q = q - offset * WINDOW_SAMPLES;
      target = neighbor_window(position, offset);
      if (target == null)
        return '0;
      if (offset < 0 && !windows[position].left_linked)
        return '0;
      if (offset != 0 && !target.chip_written(local_q / 2)) begin
        if (!target.abandoned && !target.complete) begin
          $display("MODEL ERROR: pass read chip %0d of window %0d before it was written", local_q / 2, target.order);
          assertion_errors++;
        end
        if (offset > 0)
          right_span_missing++;
        return '0;
      end
      return target.sample[local_q];
    endfunction

    // Subtract from one sample and tell whether sat16 limited I or Q. A chip
    // that the buffers discard is still written back, from a read of zero.
    function bit subtract_sample(int position, int q, cint_t value);
      window_data target;
      int offset;
      int local_q;
      longint difference_re;
      longint difference_im;
      offset = q >= WINDOW_SAMPLES ? 1 : 0;
      local_q = q - offset * WINDOW_SAMPLES;
      target = neighbor_window(position, offset);
      if (target == null)
        return limited16(-longint'(value.re)) || limited16(-longint'(value.im));
      if (offset != 0 && !target.chip_written(local_q / 2)) begin
        right_span_missing++;
        return limited16(-longint'(value.re)) || limited16(-longint'(value.im));
      end
      difference_re = longint'(target.sample[local_q].re) - value.re;
      difference_im = longint'(target.sample[local_q].im) - value.im;
      target.sample[local_q] = cmake(sat16(difference_re), sat16(difference_im));
      return limited16(difference_re) || limited16(difference_im);
    endfunction

    // ---- passes ----

    // Equalize chip n with the serving (0) or a neighbor's (1, 2) taps
    function cint_t equalize(int position, int n, tap_set taps, int filter);
      longint sum_re;
      longint sum_im;
      sum_re = 0;
      sum_im = 0;
      for (int t = 0; t < taps.count; t++)
        mac(sum_re, sum_im, taps.equalizer(filter, t), read_sample(position, 2 * n - 6 + t));
      return round_sat(sum_re, sum_im, 14);
    endfunction

    // R2: no later window may subtract a neighbor from samples that a later pass already read
    function void note_read(int position, int last_chip, int cells_removed);
      longint last_absolute;
      last_absolute = longint'(windows[position].order) * WINDOW_CHIPS + last_chip;
      for (int c = 0; c < cells_removed; c++)
        if (last_absolute > read_after_neighbor[c])
          read_after_neighbor[c] = last_absolute;
    endfunction

    function void check_write(int position, int first_chip, int neighbor);
      longint first_absolute;
      first_absolute = longint'(windows[position].order) * WINDOW_CHIPS + first_chip;
      if (first_absolute <= read_after_neighbor[neighbor]) begin
        $display("MODEL ERROR: RC(%0d) of window %0d subtracts from chip %0d, already read by a later pass up to chip %0d",
                 neighbor + 1, windows[position].order, first_absolute, read_after_neighbor[neighbor]);
        assertion_errors++;
      end
    endfunction

    // EQ(c) and RC(c) of one neighbor
    function void cancel_neighbor(int position, window_data window, configuration cfg, tap_set taps, int neighbor,
                                  expected_window result);
      int lead;
      int start;
      int j0;
      int code_number;
      cint_t despread[WINDOW_CHIPS];
      cint_t code[WINDOW_CHIPS];
      cint_t regenerated[WINDOW_CHIPS];
      cint_t symbol[SYMBOL_CHIPS];
      longint weighted_re[SYMBOL_CHIPS];
      longint weighted_im[SYMBOL_CHIPS];
      longint cpich_re;
      longint cpich_im;
      longint sum_re;
      longint sum_im;
      longint gain;
      bit word_limited;

      lead = cfg.lead(neighbor);
      code_number = cfg.code[neighbor] & 'h1FFF;
      start = (cfg.frame_position(neighbor) + 2560 * window.slot_number + WINDOW_CHIPS * window.index + lead) % FRAME_CHIPS;
      if (start % SYMBOL_CHIPS != 0) begin
        $display("MODEL ERROR: range start %0d of neighbor %0d is not on a symbol boundary", start, neighbor + 1);
        assertion_errors++;
      end

      // EQ(c): equalize and descramble the range
      for (int j = 0; j < WINDOW_CHIPS; j++) begin
        code[j] = code_chip(code_number, start + j);
        despread[j] = mul_conj(equalize(position, lead + j, taps, neighbor + 1), code[j]);
      end
      if (neighbor == 1)
        note_read(position, lead + WINDOW_CHIPS - 1 + EQUALIZER_RIGHT, 1);

      // CPICH estimate over the first aligned 256-chip symbol
      j0 = (256 - (start % 256)) % 256;
      sum_re = 0;
      sum_im = 0;
      for (int j = j0; j < j0 + 256; j++) begin
        sum_re += despread[j].re;
        sum_im += despread[j].im;
      end
      cpich_re = (sum_re + 128) >>> 8;
      cpich_im = (sum_im + 128) >>> 8;

      // FHT despread, regeneration, respread and rescrambling
      gain = longint'(cfg.scale[neighbor] & 'hFF);
      for (int m = 0; m < SYMBOLS; m++) begin
        for (int k = 0; k < taps.count; k++) begin
          sum_re = 0;
          sum_im = 0;
          for (int i = 0; i < taps.count; i++) begin
            sum_re += ovsf16(k, i) * despread[SYMBOL_CHIPS * m + i].re;
            sum_im += ovsf16(k, i) * despread[SYMBOL_CHIPS * m + i].im;
          end
          symbol[k] = cmake(sum_re, sum_im);
        end
        for (int k = 0; k < taps.count; k++) begin
          if (k == 0 && cfg.mask[neighbor][0]) begin
            weighted_re[0] = gain * (symbol[0].re - 16 * cpich_re) + 2048 * cpich_re;
            weighted_im[0] = gain * (symbol[0].im - 16 * cpich_im) + 2048 * cpich_im;
          end else if (k == 0) begin
            weighted_re[0] = 2048 * cpich_re;
            weighted_im[0] = 2048 * cpich_im;
          end else if (cfg.mask[neighbor][k]) begin
            weighted_re[k] = gain * symbol[k].re;
            weighted_im[k] = gain * symbol[k].im;
          end else begin
            weighted_re[k] = 0;
            weighted_im[k] = 0;
          end
        end
        for (int i = 0; i < taps.count; i++) begin
          cint_t chip_code;
          longint spread_re;
          longint spread_im;
          spread_re = 0;
          spread_im = 0;
          for (int k = 0; k < taps.count; k++) begin
            spread_re += ovsf16(k, i) * weighted_re[k];
            spread_im += ovsf16(k, i) * weighted_im[k];
          end
          chip_code = code[SYMBOL_CHIPS * m + i];
          regenerated[SYMBOL_CHIPS * m + i] = round_sat(spread_re * chip_code.re - spread_im * chip_code.im,
                                                        spread_re * chip_code.im + spread_im * chip_code.re, 12);
        end
      end

      // RC(c): reconvolve and subtract, including the seven-chip tail
      // A word holds both samples of a chip, so it is counted after its odd sample.
      check_write(position, lead, neighbor);
      word_limited = 1'b0;
      for (int q = 2 * lead; q < 2 * (lead + WINDOW_CHIPS + CHANNEL_TAIL); q++) begin
        sum_re = 0;
        sum_im = 0;
        for (int t = 0; t < taps.count; t++) begin
          int m;
          if ((q - t) % 2 != 0)
            continue;
          m = (q - t) / 2 - lead;
          if (m < 0 || m >= WINDOW_CHIPS)
            continue;
          mac(sum_re, sum_im, taps.channel(neighbor + 1, t), regenerated[m]);
        end
        if (subtract_sample(position, q, cmake((sum_re + 8192) >>> 14, (sum_im + 8192) >>> 14)))
          word_limited = 1'b1;
        if (q % 2 == 1) begin
          if (word_limited) begin
            saturated_words++;
            result.saturated_words++;
          end
          word_limited = 1'b0;
        end
      end
    endfunction

    // Chips of the next window that the passes of a window touch
    function int right_span_needed(window_data window);
      configuration cfg;
      int needed;
      cfg = config_of(window.slot);
      needed = EQUALIZER_RIGHT;
      if (cfg != null && taps_of(window.slot) != null)
        for (int neighbor = 0; neighbor < cfg.enabled(); neighbor++)
          if (cfg.lead(neighbor) + CHANNEL_TAIL > needed)
            needed = cfg.lead(neighbor) + CHANNEL_TAIL;
      return needed;
    endfunction

    // Whether window at position can be processed now
    function bit ready(int position);
      window_data window;
      window_data next;
      window = windows[position];
      if (window.abandoned)
        return 1'b1;
      if (!window.complete)
        return 1'b0;
      if (window.slot >= config_final_below || window.slot >= taps_final_below)
        return 1'b0;
      if (position + 1 >= windows.size())
        return 1'b0;
      next = windows[position + 1];
      return next.abandoned || next.complete || next.chip_written(right_span_needed(window) - 1);
    endfunction

    // Process windows in order until one more expected window is known
    function void process();
      while (expected.size() == 0 && next_window < windows.size()) begin
        if (!ready(next_window))
          break;
        process_window(next_window);
        next_window++;
      end
    endfunction

    // Take back the last processed window and treat it as dropped, for runs
    // where the block may drop a window that the model would have processed
    function bit undo_as_dropped();
      window_data window;
      window_data next;
      if (undo_position < 0 || undo_position != next_window - 1 || expected.size() != 1)
        return 1'b0;
      window = windows[undo_position];
      for (int q = 0; q < WINDOW_SAMPLES; q++)
        window.sample[q] = undo_window[q];
      if (undo_position + 1 < windows.size()) begin
        next = windows[undo_position + 1];
        for (int q = 0; q < 2 * RIGHT_SPAN_CHIPS; q++)
          next.sample[q] = undo_next[q];
      end
      read_after_neighbor = undo_reads;
      saturated_words = undo_saturated;
      void'(expected.pop_back());
      windows_done--;
      undo_position = -1;
      return 1'b1;
    endfunction

    function void save_undo(int position);
      undo_position = position;
      for (int q = 0; q < WINDOW_SAMPLES; q++)
        undo_window[q] = windows[position].sample[q];
      if (position + 1 < windows.size())
        for (int q = 0; q < 2 * RIGHT_SPAN_CHIPS; q++)
          undo_next[q] = windows[position + 1].sample[q];
      undo_reads = read_after_neighbor;
      undo_saturated = saturated_words;
    endfunction

    function void process_window(int position);
      window_data window;
      configuration cfg;
      tap_set taps;
      expected_window result;

      window = windows[position];
      window.processed = 1'b1;
      if (window.abandoned)
        return;

      cfg = config_of(window.slot);
      if (cfg == null)
        cfg = new();
      taps = taps_of(window.slot);

      result = new();
      result.order = window.order;
      result.slot = window.slot;
      result.slot_number = window.slot_number;
      result.index = window.index;
      result.zeros = (taps == null);

      if (taps == null) begin
        for (int n = 0; n < WINDOW_CHIPS; n++)
          result.chip[n] = '0;
      end else begin
        save_undo(position);
        for (int neighbor = 0; neighbor < cfg.enabled(); neighbor++)
          cancel_neighbor(position, window, cfg, taps, neighbor, result);
        for (int neighbor = 0; neighbor < cfg.enabled(); neighbor++)
          if (measure_cells[neighbor] && position > 0)
            if (windows[position - 1].processed)
              result.cpich_residual_ppm[neighbor] = cpich_residual(window, cfg, neighbor);
        for (int n = 0; n < WINDOW_CHIPS; n++)
          result.chip[n] = cint_to_word(equalize(position, n, taps, 0));
        note_read(position, WINDOW_CHIPS - 1 + EQUALIZER_RIGHT, cfg.enabled());
      end
      expected.push_back(result);
      windows_done++;
    endfunction

    // Residual of a neighbor's CPICH in a window, in parts per million of its level before cancellation
    function int cpich_residual(window_data window, configuration cfg, int neighbor);
      int frame_start;
      int aligned_start;
      cint_t code;
      cint_t product;
      longint in_re;
      longint in_im;
      longint out_re;
      longint out_im;
      real level_before;
      real level_after;
      int ppm;

      frame_start = (cfg.frame_position(neighbor) + 2560 * window.slot_number + WINDOW_CHIPS * window.index) % FRAME_CHIPS;
      aligned_start = (256 - (frame_start % 256)) % 256;
      in_re = 0;
      in_im = 0;
      out_re = 0;
      out_im = 0;
      for (int j = aligned_start; j < aligned_start + 256; j++) begin
        code = code_chip(cfg.code[neighbor] & 'h1FFF, frame_start + j);
        product = mul_conj(window.original[2 * j], code);
        in_re += product.re;
        in_im += product.im;
        product = mul_conj(window.sample[2 * j], code);
        out_re += product.re;
        out_im += product.im;
      end
      level_before = $sqrt(real'(in_re) * real'(in_re) + real'(in_im) * real'(in_im));
      level_after = $sqrt(real'(out_re) * real'(out_re) + real'(out_im) * real'(out_im));
      ppm = level_before > 0.0 ? int'(1.0e6 * level_after / level_before) : 0;
      if (ppm > residual_worst_ppm[neighbor])
        residual_worst_ppm[neighbor] = ppm;
      return ppm;
    endfunction

    // Expected window next in output order, or null while it cannot be computed yet
    function expected_window peek_expected();
      process();
      if (expected.size() == 0)
        return null;
      return expected[0];
    endfunction

    function void pop_expected();
      void'(expected.pop_front());
    endfunction

    // SATURATED.COUNT as the register holds it
    function int saturated_count();
      return saturated_words > COUNT_LIMIT ? COUNT_LIMIT : int'(saturated_words);
    endfunction

  endclass

endpackage
