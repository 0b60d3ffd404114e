// Flycatcher-DPD reference model

package dpd_model_pkg;

  // Drive latency, measured on each pulse
  // The latency may take any count up to the limit, as long as every pulse
  // and profile gets the same, so the checker measures it instead of
  // assuming one. A pulse is matched at every latency up to twice the
  // limit, on its first words that no other pulse reaches.
  localparam int LATENCY_LIMIT = 10;
  localparam int LATENCY_TRIED = 2 * LATENCY_LIMIT;
  localparam int MEASURED_WORDS = 8;

  // Judge each output this many cycles late, once its pulse is measured
  localparam int JUDGE_DELAY = MEASURED_WORDS + LATENCY_TRIED + 4;
  localparam int PROFILES = 64;
  localparam int MAX_TAPS = 4;
  localparam int BLOCK_SAMPLES = 2048;

  typedef bit [31:0] block_t [BLOCK_SAMPLES];

  // Arithmetic helpers

  function automatic longint sign_extend(longint value, int bits);
    longint shifted;
    shifted = value <<< (64 - bits);
    return shifted >>> (64 - bits);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int main_tap_for(int taps);
    return (taps - 1) / 2;
  endfunction

  // Profile words

  function automatic longint profile_coefficient_i(bit [255:0] word, int phase, int tap);
    return sign_extend(longint'(word[32 * (4 * phase + tap) +: 16]), 16);
  endfunction

  function automatic longint profile_coefficient_q(bit [255:0] word, int phase, int tap);
    return sign_extend(longint'(word[32 * (4 * phase + tap) + 16 +: 16]), 16);
  endfunction

  function automatic bit [255:0] profile_with_slot(bit [255:0] word, int phase, int tap,
                                                    longint coefficient_i, longint coefficient_q);
    bit [255:0] result;
    result = word;
    result[32 * (4 * phase + tap) +: 16] = coefficient_i[15:0];
    result[32 * (4 * phase + tap) + 16 +: 16] = coefficient_q[15:0];
    return result;
  endfunction

  function automatic bit [255:0] nominal_profile(int taps);
    bit [255:0] word;
    word = '0;
    for (int phase = 0; phase < 2; phase++)
      word = profile_with_slot(word, phase, main_tap_for(taps), 16384, 0);
    return word;
  endfunction

  // Drive and lane sample fields

  function automatic longint seq_i(bit [47:0] data, int half);
    return sign_extend(longint'(data[24 * half +: 12]), 12);
  endfunction

  function automatic longint seq_q(bit [47:0] data, int half);
    return sign_extend(longint'(data[24 * half + 12 +: 12]), 12);
  endfunction

  function automatic bit [47:0] seq_word(longint i0, longint q0, longint i1, longint q1);
    return {q1[11:0], i1[11:0], q0[11:0], i0[11:0]};
  endfunction

  function automatic longint dac_i(bit [55:0] data, int half);
    return sign_extend(longint'(data[28 * half +: 14]), 14);
  endfunction

  function automatic longint dac_q(bit [55:0] data, int half);
    return sign_extend(longint'(data[28 * half + 14 +: 14]), 14);
  endfunction

  function automatic bit [23:0] adc_sample(longint i, longint q);
    return {i[11:0], q[11:0]};
  endfunction

  function automatic longint adc_i(bit [23:0] sample);
    return sign_extend(longint'(sample[23:12]), 12);
  endfunction

  function automatic longint adc_q(bit [23:0] sample);
    return sign_extend(longint'(sample[11:0]), 12);
  endfunction

  // Recorder mapping

  function automatic int recorder_bank(int sample);
    return (sample >> 1) % 4;
  endfunction

  function automatic int recorder_address(int sample);
    return (sample >> 1) >> 2;
  endfunction

  function automatic int recorder_half(int sample);
    return sample & 1;
  endfunction

  function automatic bit [31:0] sample_word(longint i, longint q);
    return {q[15:0], i[15:0]};
  endfunction

  function automatic longint sample_i(bit [31:0] word);
    return sign_extend(longint'(word[15:0]), 16);
  endfunction

  function automatic longint sample_q(bit [31:0] word);
    return sign_extend(longint'(word[31:16]), 16);
  endfunction

  function automatic bit [31:0] reference_sample(bit [55:0] dac, int half);
    return sample_word(dac_i(dac, half), dac_q(dac, half));
  endfunction

  function automatic bit [63:0] reference_word(bit [55:0] dac);
    return {reference_sample(dac, 1), reference_sample(dac, 0)};
  endfunction

  function automatic bit [31:0] capture_sample(bit [95:0] group, int lane);
    return sample_word(adc_i(group[24 * lane +: 24]), adc_q(group[24 * lane +: 24]));
  endfunction

  // Word 0 holds lanes 0 and 1, word 1 lanes 2 and 3
  function automatic bit [63:0] capture_word(bit [95:0] group, int half);
    return {capture_sample(group, 2 * half + 1), capture_sample(group, 2 * half)};
  endfunction

  // Training start rule

  function automatic bit train_start_legal(int taps, bit blocks_valid, bit busy, int delay,
                                           int first_sample, int last_sample, int passes);
    return blocks_valid && !busy && first_sample <= last_sample
        && first_sample + delay - (taps - 1) >= 0 && last_sample + delay <= BLOCK_SAMPLES - 1
        && passes >= 1;
  endfunction

  // Drive FIR

  // A boundary cycle reads the profile memory one edge after the input register loads it,
  // and a store never shares that edge. A store that the SRAM performs at the end of input
  // cycle c is therefore first seen by a boundary in cycle c + 1, so call write_profile
  // after step() of cycle c and before step() of cycle c + 1.
  class fir_model;
    int taps;
    int main_tap;
    bit [255:0] profile_memory [PROFILES];
    bit [255:0] coefficients;

    // Set by step() on a boundary cycle
    bit boundary;

    bit previous_valid;
    bit [5:0] previous_profile;
    longint history_i [MAX_TAPS];
    longint history_q [MAX_TAPS];
    bit [255:0] history_coefficients [MAX_TAPS];

    function new(int filter_taps);
      taps = filter_taps;
      main_tap = main_tap_for(taps);
      foreach (profile_memory[index])
        profile_memory[index] = '0;
      reset();
    endfunction

    // Core reset clears the pipeline but not the profile memory
    function void reset();
      coefficients = '0;
      boundary = 0;
      previous_valid = 0;
      previous_profile = '0;
      for (int k = 0; k < MAX_TAPS; k++) begin
        history_i[k] = 0;
        history_q[k] = 0;
        history_coefficients[k] = '0;
      end
    endfunction

    function void write_profile(int profile, bit [255:0] word);
      profile_memory[profile] = word;
    endfunction

    // Returns the dac_data word of this input cycle, whatever the latency
    function bit [55:0] step(bit valid, bit [5:0] profile, bit [47:0] data);
      bit [55:0] result;
      longint sum_i;
      longint sum_q;
      longint coefficient_i;
      longint coefficient_q;

      // Detect pulse boundary
      boundary = valid && (!previous_valid || profile != previous_profile);
      if (boundary)
        coefficients = profile_memory[profile];
      previous_valid = valid;
      previous_profile = profile;

      for (int phase = 0; phase < 2; phase++) begin

        // Shift in one sample with its own coefficient set
        for (int k = MAX_TAPS - 1; k > 0; k--) begin
          history_i[k] = history_i[k - 1];
          history_q[k] = history_q[k - 1];
          history_coefficients[k] = history_coefficients[k - 1];
        end
        history_i[0] = valid ? seq_i(data, phase) : 0;
        history_q[0] = valid ? seq_q(data, phase) : 0;
        history_coefficients[0] = coefficients;

        // Sum taps of this output phase
        sum_i = 0;
        sum_q = 0;
        for (int k = 0; k < taps; k++) begin
          coefficient_i = profile_coefficient_i(history_coefficients[k], phase, k);
          coefficient_q = profile_coefficient_q(history_coefficients[k], phase, k);
          sum_i += coefficient_i * history_i[k] - coefficient_q * history_q[k];
          sum_q += coefficient_i * history_q[k] + coefficient_q * history_i[k];
        end

        // Round and saturate
        sum_i = saturate((sum_i + (longint'(1) <<< 13)) >>> 14, 14);
        sum_q = saturate((sum_q + (longint'(1) <<< 13)) >>> 14, 14);
        result[28 * phase +: 14] = sum_i[13:0];
        result[28 * phase + 14 +: 14] = sum_q[13:0];
      end
      return result;
    endfunction
  endclass

  // NLMS trainer

  class trainer_model;
    int taps;
    int main_tap;
    longint weight_i [2][MAX_TAPS];
    longint weight_q [2][MAX_TAPS];
    longint coefficient_i [2][MAX_TAPS];
    longint coefficient_q [2][MAX_TAPS];
    bit saturated;
    int peak [2];
    bit [31:0] error_power;
    bit [31:0] pass_error [$];
    int passes_done;

    function new(int filter_taps);
      taps = filter_taps;
      main_tap = main_tap_for(taps);
      clear();
    endfunction

    // Start clears every weight
    function void clear();
      for (int phase = 0; phase < 2; phase++)
        for (int k = 0; k < MAX_TAPS; k++) begin
          weight_i[phase][k] = 0;
          weight_q[phase][k] = 0;
        end
      error_power = 0;
      pass_error.delete();
      passes_done = 0;
      round_weights();
    endfunction

    function void run(block_t reference_block, block_t capture_block, int delay, int first_sample,
                      int last_sample, int shift, int epsilon, int passes);
      clear();
      if (!train_start_legal(taps, 1, 0, delay, first_sample, last_sample, passes)) begin
        $error("trainer_model: start refused (delay %0d, range %0d..%0d, passes %0d)",
               delay, first_sample, last_sample, passes);
        return;
      end
      for (int pass = 0; pass < passes; pass++) begin
        error_power = 0;
        for (int n = first_sample; n <= last_sample; n++)
          train_sample(reference_block, capture_block, n, delay, shift, epsilon);
        pass_error.push_back(error_power);
        passes_done++;
        round_weights();
      end
    endfunction

    function void train_sample(block_t reference_block, block_t capture_block, int n, int delay,
                               int shift, int epsilon);
      int phase;
      longint regressor_i [MAX_TAPS];
      longint regressor_q [MAX_TAPS];
      longint filter_i;
      longint filter_q;
      longint error_i;
      longint error_q;
      longint power;
      int leading;
      longint mantissa;
      longint reciprocal;
      int step_shift;
      longint gain_i;
      longint gain_q;

      phase = n % 2;

      // Gather regressor
      for (int k = 0; k < taps; k++) begin
        regressor_i[k] = sample_i(capture_block[n + delay - k]);
        regressor_q[k] = sample_q(capture_block[n + delay - k]);
      end

      // Filter with truncated weights
      filter_i = 0;
      filter_q = 0;
      for (int k = 0; k < taps; k++) begin
        filter_i += (weight_i[phase][k] >>> 10) * regressor_i[k]
                  - (weight_q[phase][k] >>> 10) * regressor_q[k];
        filter_q += (weight_i[phase][k] >>> 10) * regressor_q[k]
                  + (weight_q[phase][k] >>> 10) * regressor_i[k];
      end
      filter_i = (filter_i + 1024) >>> 11;
      filter_q = (filter_q + 1024) >>> 11;

      // Form error
      error_i = saturate(8 * sample_i(reference_block[n]) - filter_i, 18);
      error_q = saturate(8 * sample_q(reference_block[n]) - filter_q, 18);

      // Accumulate error power
      if (longint'(error_power) + ((error_i * error_i + error_q * error_q) >> 16) > 64'hFFFF_FFFF)
        error_power = 32'hFFFF_FFFF;
      else
        error_power += 32'((error_i * error_i + error_q * error_q) >> 16);

      // Normalize by regressor power
      power = longint'(epsilon);
      for (int k = 0; k < taps; k++)
        power += regressor_i[k] * regressor_i[k] + regressor_q[k] * regressor_q[k];
      if (power == 0)
        return;
      leading = 0;
      for (int bit_index = 0; bit_index < 63; bit_index++)
        if (power[bit_index])
          leading = bit_index;
      mantissa = (leading >= 7) ? (power >> (leading - 7)) : (power << (7 - leading));
      reciprocal = (longint'(1) <<< 22) / mantissa;
      step_shift = leading + shift - 9;
      if (step_shift < 0)
        step_shift = 0;
      gain_i = saturate((error_i * reciprocal) >>> step_shift, 20);
      gain_q = saturate((error_q * reciprocal) >>> step_shift, 20);

      // Update weights
      for (int k = 0; k < taps; k++) begin
        weight_i[phase][k] = saturate(weight_i[phase][k]
            + ((gain_i * regressor_i[k] + gain_q * regressor_q[k]) >>> 3), 28);
        weight_q[phase][k] = saturate(weight_q[phase][k]
            + ((gain_q * regressor_i[k] - gain_i * regressor_q[k]) >>> 3), 28);
      end
    endfunction

    // Round to Q2.14 and find the peaks
    function void round_weights();
      longint rounded;
      longint magnitude;
      longint best;

      saturated = 0;
      for (int phase = 0; phase < 2; phase++) begin
        best = -1;
        peak[phase] = 0;
        for (int k = 0; k < MAX_TAPS; k++) begin
          coefficient_i[phase][k] = 0;
          coefficient_q[phase][k] = 0;
          if (k < taps) begin
            rounded = (weight_i[phase][k] + 512) >>> 10;
            coefficient_i[phase][k] = saturate(rounded, 16);
            saturated |= coefficient_i[phase][k] != rounded;
            rounded = (weight_q[phase][k] + 512) >>> 10;
            coefficient_q[phase][k] = saturate(rounded, 16);
            saturated |= coefficient_q[phase][k] != rounded;
            magnitude = (coefficient_i[phase][k] < 0 ? -coefficient_i[phase][k] : coefficient_i[phase][k])
                      + (coefficient_q[phase][k] < 0 ? -coefficient_q[phase][k] : coefficient_q[phase][k]);
            if (magnitude > best) begin
              best = magnitude;
              peak[phase] = k;
            end
          end
        end
      end
    endfunction

    // Commit word and TRAIN_COEF view
    function bit [255:0] coefficient_word();
      bit [255:0] word;
      word = '0;
      for (int phase = 0; phase < 2; phase++)
        for (int k = 0; k < taps; k++)
          word = profile_with_slot(word, phase, k, coefficient_i[phase][k], coefficient_q[phase][k]);
      return word;
    endfunction
  endclass

  // Line and loopback ADC

  class line_model;
    int delay;
    real gain;
    real tap_re [$];
    real tap_im [$];
    real history_re [$];
    real history_im [$];

    function new(int line_delay, real line_gain);
      delay = line_delay;
      gain = line_gain;
      reset();
    endfunction

    function void add_tap(real re, real im);
      tap_re.push_back(re);
      tap_im.push_back(im);
      reset();
    endfunction

    function void reset();
      history_re.delete();
      history_im.delete();
      for (int index = 0; index < delay + tap_re.size(); index++) begin
        history_re.push_back(0.0);
        history_im.push_back(0.0);
      end
    endfunction

    // Takes one DAC sample, returns the ADC sample {I, Q} of the same instant
    function bit [23:0] step(longint i, longint q);
      real sum_re;
      real sum_im;
      longint adc_value_i;
      longint adc_value_q;

      // Shift in the DAC sample
      history_re.push_front(real'(i));
      history_im.push_front(real'(q));
      void'(history_re.pop_back());
      void'(history_im.pop_back());

      // Convolve past the delay
      sum_re = 0.0;
      sum_im = 0.0;
      for (int j = 0; j < tap_re.size(); j++) begin
        sum_re += tap_re[j] * history_re[delay + j] - tap_im[j] * history_im[delay + j];
        sum_im += tap_re[j] * history_im[delay + j] + tap_im[j] * history_re[delay + j];
      end

      // Quantize as the 12-bit ADC
      adc_value_i = saturate(longint'($floor(gain * sum_re + 0.5)), 12);
      adc_value_q = saturate(longint'($floor(gain * sum_im + 0.5)), 12);
      return adc_sample(adc_value_i, adc_value_q);
    endfunction
  endclass

  // Lane words

  function automatic bit [31:0] lane_word(bit marker, bit fill, bit [5:0] sequence_number,
                                          bit [23:0] sample);
    return {marker, fill, sequence_number, sample};
  endfunction

  function automatic bit [31:0] fill_word();
    return lane_word(0, 1, 6'd0, 24'd0);
  endfunction

  class lane_packer;
    int group;
    int count;
    bit [23:0] pending [4];
    bit [31:0] lane_0 [$];
    bit [31:0] lane_1 [$];
    bit [31:0] lane_2 [$];
    bit [31:0] lane_3 [$];

    function new(int first_group = 0);
      group = first_group;
      count = 0;
    endfunction

    // Sample 4g + K goes to lane K once group g is complete
    function void push(bit [23:0] sample);
      bit [5:0] sequence_number;

      pending[count] = sample;
      count++;
      if (count < 4)
        return;

      sequence_number = 6'(group % 64);
      lane_0.push_back(lane_word(sequence_number == 0, 0, sequence_number, pending[0]));
      lane_1.push_back(lane_word(sequence_number == 0, 0, sequence_number, pending[1]));
      lane_2.push_back(lane_word(sequence_number == 0, 0, sequence_number, pending[2]));
      lane_3.push_back(lane_word(sequence_number == 0, 0, sequence_number, pending[3]));
      count = 0;
      group++;
    endfunction

    function int available(int lane);
      case (lane)
        0: return lane_0.size();
        1: return lane_1.size();
        2: return lane_2.size();
        default: return lane_3.size();
      endcase
    endfunction

    function bit [31:0] pop(int lane);
      case (lane)
        0: return lane_0.pop_front();
        1: return lane_1.pop_front();
        2: return lane_2.pop_front();
        default: return lane_3.pop_front();
      endcase
    endfunction
  endclass

endpackage
