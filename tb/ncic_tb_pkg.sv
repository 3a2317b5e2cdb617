// NCIC testbench stimulus

package ncic_tb_pkg;
  import ncic_model::*;

  // Deterministic hash, so that a symbol depends only on its key and the seed
  function automatic longint unsigned mix(longint unsigned key);
    longint unsigned value;
    value = key + 64'h9E3779B97F4A7C15;
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic real uniform(longint unsigned key);
    return real'(mix(key) >> 11) / 9007199254740992.0;
  endfunction

  // Roughly normal, from a sum of four uniforms
  function automatic real gaussian(longint unsigned key);
    real sum;
    sum = 0.0;
    for (int i = 0; i < 4; i++)
      sum += uniform(key * 4 + i);
    return (sum - 2.0) * 1.7320508;
  endfunction

  // One WCDMA cell as received: common channels, SF16 data codes and a half-chip channel
  class cell_signal;
    int code;
    int position;
    real cpich;
    real pccpch;
    real data;
    int data_codes[$];
    real channel_re[TAPS];
    real channel_im[TAPS];
    longint unsigned seed;

    function new(int code_number, int frame_position, longint unsigned seed_value);
      code = code_number;
      position = frame_position;
      seed = seed_value;
      cpich = 0.0;
      pccpch = 0.0;
      data = 0.0;
      for (int t = 0; t < TAPS; t++) begin
        channel_re[t] = 0.0;
        channel_im[t] = 0.0;
      end
      channel_re[0] = 1.0;
      channel_re[1] = 1.0;
    endfunction

    // Two chip-spaced paths of a rectangular chip pulse
    function void two_paths(real first_re, real first_im, real second_re, real second_im, int delay);
      for (int t = 0; t < TAPS; t++) begin
        channel_re[t] = 0.0;
        channel_im[t] = 0.0;
      end
      channel_re[0] = first_re;
      channel_im[0] = first_im;
      channel_re[1] = first_re;
      channel_im[1] = first_im;
      channel_re[delay] += second_re;
      channel_im[delay] += second_im;
      channel_re[delay + 1] += second_re;
      channel_im[delay + 1] += second_im;
    endfunction

    function real symbol_sign(longint unsigned key);
      return (mix(key ^ seed) & 1) != 0 ? -1.0 : 1.0;
    endfunction

    // Transmitted chip n, counted from the first chip of slot 0
    function void chip(longint n, output real re, output real im);
      int frame_chip;
      cint_t scrambling;
      real sum_re;
      real sum_im;
      longint symbol;

      frame_chip = int'((longint'(position) + n) % FRAME_CHIPS);
      sum_re = cpich;
      sum_im = cpich;

      // P-CCPCH, off in the first symbol of each slot
      if (pccpch != 0.0 && (frame_chip % 2560) >= 256) begin
        symbol = (longint'(position) + n) / 256;
        sum_re += pccpch * symbol_sign(symbol * 8 + 1) * ((frame_chip % 256) < 128 ? 1.0 : -1.0);
        sum_im += pccpch * symbol_sign(symbol * 8 + 2) * ((frame_chip % 256) < 128 ? 1.0 : -1.0);
      end

      // data on SF16 codes
      symbol = (longint'(position) + n) / 16;
      foreach (data_codes[i]) begin
        real spread;
        spread = real'(ovsf16(data_codes[i], frame_chip % 16));
        sum_re += data * spread * symbol_sign(symbol * 64 + data_codes[i] * 2 + 3);
        sum_im += data * spread * symbol_sign(symbol * 64 + data_codes[i] * 2 + 4);
      end

      scrambling = code_chip(code, frame_chip);
      re = sum_re * real'(scrambling.re) - sum_im * real'(scrambling.im);
      im = sum_re * real'(scrambling.im) + sum_im * real'(scrambling.re);
    endfunction

    // Contribution to sample q, counted from the first sample of slot 0
    function void sample(longint q, output real re, output real im);
      real chip_re;
      real chip_im;
      re = 0.0;
      im = 0.0;
      for (int t = 0; t < TAPS; t++) begin
        if (channel_re[t] == 0.0 && channel_im[t] == 0.0)
          continue;
        if ((q - t) % 2 != 0 || q - t < 0)
          continue;
        chip((q - t) / 2, chip_re, chip_im);
        re += channel_re[t] * chip_re - channel_im[t] * chip_im;
        im += channel_re[t] * chip_im + channel_im[t] * chip_re;
      end
    endfunction

    // Channel taps in the link format, 16384 for 1.0
    function logic [31:0] channel_word(int t);
      return cint_to_word(cmake(longint'($rtoi(channel_re[t] * 16384.0)), longint'($rtoi(channel_im[t] * 16384.0))));
    endfunction

    // Matched filter that gives the chip back at the output chip
    function logic [31:0] equalizer_word(int t);
      real energy;
      int source;
      energy = 0.0;
      for (int i = 0; i < TAPS; i++)
        energy += channel_re[i] * channel_re[i] + channel_im[i] * channel_im[i];
      source = t - 6;
      if (source < 0 || source >= TAPS || energy == 0.0)
        return '0;
      return cint_to_word(cmake(longint'($rtoi(channel_re[source] * 16384.0 / energy)),
                                longint'($rtoi(-channel_im[source] * 16384.0 / energy))));
    endfunction
  endclass

  // Received serving-cell stream: the serving cell, up to two neighbors and noise
  class stream_generator;
    cell_signal cells[$];
    real noise;
    longint unsigned seed;

    function new(longint unsigned seed_value);
      seed = seed_value;
      noise = 0.0;
    endfunction

    function logic [23:0] sample(longint q);
      real re;
      real im;
      real cell_re;
      real cell_im;
      int value_re;
      int value_im;
      re = noise * gaussian(seed ^ (q * 2));
      im = noise * gaussian(seed ^ (q * 2 + 1));
      foreach (cells[i]) begin
        cells[i].sample(q, cell_re, cell_im);
        re += cell_re;
        im += cell_im;
      end
      value_re = $rtoi(re >= 0.0 ? re + 0.5 : re - 0.5);
      value_im = $rtoi(im >= 0.0 ? im + 0.5 : im - 0.5);
      value_re = value_re > 2047 ? 2047 : (value_re < -2048 ? -2048 : value_re);
      value_im = value_im > 2047 ? 2047 : (value_im < -2048 ? -2048 : value_im);
      return {value_im[11:0], value_re[11:0]};
    endfunction
  endclass

  // Tap set from the channels of the serving cell and the neighbors
  function automatic tap_set make_taps(cell_signal serving, cell_signal first, cell_signal second);
    tap_set taps;
    taps = new();
    for (int t = 0; t < TAPS; t++) begin
      taps.word[t] = serving == null ? '0 : serving.equalizer_word(t);
      taps.word[16 + t] = first == null ? '0 : first.equalizer_word(t);
      taps.word[32 + t] = first == null ? '0 : first.channel_word(t);
      taps.word[48 + t] = second == null ? '0 : second.equalizer_word(t);
      taps.word[64 + t] = second == null ? '0 : second.channel_word(t);
    end
    return taps;
  endfunction

  // Tap set of random words, for runs that need only bit-exact comparison
  function automatic tap_set random_taps(longint unsigned key, int magnitude);
    tap_set taps;
    taps = new();
    for (int w = 0; w < TAP_SET_WORDS; w++) begin
      int re;
      int im;
      re = int'(mix(key * 256 + w * 2) % (2 * magnitude + 1)) - magnitude;
      im = int'(mix(key * 256 + w * 2 + 1) % (2 * magnitude + 1)) - magnitude;
      taps.word[w] = cint_to_word(cmake(re, im));
    end
    return taps;
  endfunction

endpackage
