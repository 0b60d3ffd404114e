// Drive output checker
`timescale 1ns / 1ps
module drive_checker
  import dpd_model_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        seq_valid,
  input  logic [5:0]  seq_profile,
  input  logic [47:0] seq_data,
  input  logic        dac_valid,
  input  logic [55:0] dac_data,
  input  logic        scan_mode
);

  localparam int HISTORY = 16384;

  typedef struct {
    longint     start;
    logic [5:0] profile;
    longint     first_word;
    longint     last_word;
    bit         closed;
    int         segment;
  } pulse_t;

  typedef struct {
    longint     output_cycle;
    bit [55:0]  word;
    bit         valid;
    bit         filled;
    bit         paired[LATENCY_TRIED];
  } quiet_t;

  fir_model    model;
  bit          running = 0;

  // Input cycle count
  longint      cycle = 0;
  bit [55:0]   outputs[HISTORY];
  longint      boundaries[$];
  bit          previous_valid = 0;
  logic [5:0]  previous_profile = '0;

  // Port history by cycle
  // The segment numbers the stretch between two core resets, and is 0 in a
  // cycle in which the model did not step.
  bit [55:0]   dac_words[HISTORY];
  bit          dac_valids[HISTORY];
  bit          filled[HISTORY];
  int          segments[HISTORY];
  logic [5:0]  input_profiles[HISTORY];
  int          segment = 1;
  bit          segment_ended = 0;

  // Reset timing
  longint      reset_fall = -1;
  longint      reset_rise = -1;
  bit          in_reset = 1;
  bit          scan_release = 0;
  int          first_valid_edges = -1;
  int          rise_edges = -1;
  bit          rise_scan = 0;

  // Counters
  longint      compared = 0;
  longint      mismatches = 0;
  longint      valid_inputs = 0;
  longint      gap_errors = 0;
  longint      latency_errors = 0;

  // Drive latency
  int          latency = -1;
  longint      latency_start = -1;
  logic [5:0]  latency_profile = '0;
  longint      pulses_measured = 0;
  bit [63:0]   profiles_measured = '0;
  pulse_t      pulses[$];
  longint      last_valid = -1;
  longint      judged = 0;
  bit          unmeasured_reported = 0;
  quiet_t      quiet_outputs[$];

  // First failure
  string       first_error = "";
  realtime     first_error_time = 0.0;

  // Latency probe
  bit          probe_armed = 0;
  longint      probe_input = -1;
  int          probe_latency = -1;

  // Report a failure and keep the first
  function automatic void report(string message);
    if (first_error == "") begin
      first_error = $sformatf("drive_checker: %s", message);
      first_error_time = $realtime;
    end
    $error("drive_checker: %s", message);
  endfunction

  // Set up the model
  function automatic void start(int taps);
    model = new(taps);
    running = 1;

    // Judge the output rise only after a release that the checker saw
    if (!in_reset)
      first_valid_edges = 0;
  endfunction

  // Note a stored profile
  function automatic void write_profile(int profile, bit [255:0] word);
    model.write_profile(profile, word);
  endfunction

  // Look up an output
  function automatic bit [55:0] output_of(longint input_cycle);
    if (input_cycle < 0 || input_cycle <= cycle - HISTORY || input_cycle > cycle) begin
      report($sformatf("cycle %0d is out of the kept history", input_cycle));
      return '0;
    end
    return outputs[input_cycle % HISTORY];
  endfunction

  // First boundary after a cycle
  function automatic longint boundary_after(longint after_cycle);
    foreach (boundaries[index])
      if (boundaries[index] > after_cycle)
        return boundaries[index];
    return -1;
  endfunction

  // Close the pulse in progress
  function automatic void close_pulse();
    if (pulses.size() > 0)
      pulses[$].closed = 1;
  endfunction

  // Follow the pulses
  // A word mixes two pulses while either of the two input cycles before it
  // holds another pulse's samples, so a pulse is measured from the first
  // word after that.
  function automatic void track_pulse(bit valid, bit boundary);
    pulse_t pulse;
    if (!valid || boundary)
      close_pulse();
    if (!valid)
      return;
    if (boundary) begin
      pulse.start = cycle;
      pulse.profile = seq_profile;
      pulse.first_word = (last_valid >= 0 && last_valid + 3 > cycle) ? last_valid + 3 : cycle;
      pulse.last_word = pulse.first_word - 1;
      pulse.closed = 0;
      pulse.segment = segment;
      pulses.push_back(pulse);
    end
    if (pulses.size() > 0 && !pulses[$].closed && cycle >= pulses[$].first_word
        && cycle - pulses[$].first_word < MEASURED_WORDS)
      pulses[$].last_word = cycle;
    last_valid = cycle;
  endfunction

  // Judge the rise of dac_valid
  // The first capture is at edge 5 or 6 after core_rst_n rises, or at edge
  // 3 with scan_mode at 1, and the output rises the drive latency later.
  function automatic void judge_rise();
    if (rise_scan ? rise_edges != 3 + latency : (rise_edges < 5 + latency || rise_edges > 6 + latency)) begin
      report($sformatf("dac_valid rose at edge %0d after core_rst_n, with a drive latency of %0d cycles",
                       rise_edges, latency));
      mismatches++;
    end
    rise_edges = -1;
  endfunction

  // Measure one pulse
  // Every latency tried that pairs each measured word with its output is a
  // fit. The first pulse with one fit sets the latency, and every later
  // pulse must fit it.
  function automatic void measure(pulse_t pulse);
    int fits[$];
    bit agrees;
    bit known;
    longint output_cycle;

    for (int tried = 1; tried <= LATENCY_TRIED; tried++) begin
      agrees = 1;
      for (longint word = pulse.first_word; word <= pulse.last_word; word++) begin
        output_cycle = word + tried + 1;
        if (segments[output_cycle % HISTORY] != pulse.segment || !dac_valids[output_cycle % HISTORY]
            || dac_words[output_cycle % HISTORY] != outputs[word % HISTORY])
          agrees = 0;
      end
      if (agrees)
        fits.push_back(tried);
    end
    if (fits.size() == 0)
      return;

    // Set the latency from the first clear pulse
    if (latency < 0) begin
      if (fits.size() > 1)
        return;
      latency = fits[0];
      latency_start = pulse.start;
      latency_profile = pulse.profile;
      $display("drive_checker: drive latency %0d cycles, from the pulse at input cycle %0d with profile %0d",
               latency, pulse.start, pulse.profile);
      if (latency > LATENCY_LIMIT) begin
        report($sformatf("drive latency of %0d cycles is over the limit of %0d", latency, LATENCY_LIMIT));
        latency_errors++;
      end
      if (rise_edges >= 0)
        judge_rise();
      judge_kept();
    end

    // Compare with the latency
    known = 0;
    foreach (fits[index])
      if (fits[index] == latency)
        known = 1;
    if (!known) begin
      report($sformatf("drive latency differs between pulses: %0d cycles from input cycle %0d with profile %0d, %0d from input cycle %0d with profile %0d",
                       fits[0], pulse.start, pulse.profile, latency, latency_start, latency_profile));
      latency_errors++;
    end else if (fits.size() == 1) begin
      pulses_measured++;
      profiles_measured[pulse.profile] = 1'b1;
    end
  endfunction

  // Measure the pulses whose measured words have all left the output
  function automatic void measure_pulses();
    pulse_t pulse;
    while (pulses.size() > 0) begin
      pulse = pulses[0];
      if (!pulse.closed && pulse.last_word - pulse.first_word + 1 < MEASURED_WORDS)
        break;
      if (cycle < pulse.last_word + LATENCY_TRIED + 1)
        break;
      void'(pulses.pop_front());
      if (pulse.last_word >= pulse.first_word)
        measure(pulse);
    end
  endfunction

  // Name a latency change behind a wrong output
  // An output that equals the word of exactly one other input cycle shows a
  // pulse that took another number of cycles.
  function automatic bit wrong_latency(longint output_cycle);
    int found;
    int count;
    longint input_cycle;
    int index;

    index = int'(output_cycle % HISTORY);
    if (dac_words[index] == '0)
      return 0;
    found = -1;
    count = 0;
    for (int tried = 1; tried <= LATENCY_TRIED; tried++) begin
      input_cycle = output_cycle - tried - 1;
      if (tried != latency && input_cycle >= 1 && segments[input_cycle % HISTORY] == segments[index]
          && outputs[input_cycle % HISTORY] == dac_words[index]) begin
        found = tried;
        count++;
      end
    end
    if (count != 1)
      return 0;
    input_cycle = output_cycle - found - 1;
    report($sformatf("drive latency differs between pulses: cycle %0d outputs input cycle %0d with profile %0d after %0d cycles, input cycle %0d with profile %0d took %0d",
                     output_cycle, input_cycle, input_profiles[input_cycle % HISTORY], found, latency_start,
                     latency_profile, latency));
    latency_errors++;
    return 1;
  endfunction

  // Judge one output at the measured latency
  function automatic void judge(longint output_cycle);
    longint input_cycle;
    int index;

    index = int'(output_cycle % HISTORY);
    input_cycle = output_cycle - latency - 1;
    if (segments[index] == 0 || input_cycle < 1 || segments[input_cycle % HISTORY] != segments[index])
      return;
    if (dac_valids[index]) begin
      compared++;
      if (dac_words[index] != outputs[input_cycle % HISTORY] && !wrong_latency(output_cycle)) begin
        report($sformatf("cycle %0d dac_data %h expected %h (input cycle %0d)", output_cycle, dac_words[index],
                         outputs[input_cycle % HISTORY], input_cycle));
        mismatches++;
      end
    end else if (filled[index]) begin
      report($sformatf("dac_valid low at cycle %0d after the pipeline filled", output_cycle));
      gap_errors++;
    end
  endfunction

  // Judge a zero word
  function automatic void judge_zero(longint output_cycle, bit [55:0] word, bit valid, bit filled_before);
    if (valid) begin
      compared++;
      if (word != '0) begin
        report($sformatf("cycle %0d dac_data %h expected 0 before any pulse", output_cycle, word));
        mismatches++;
      end
    end else if (filled_before) begin
      report($sformatf("dac_valid low at cycle %0d after the pipeline filled", output_cycle));
      gap_errors++;
    end
  endfunction

  // Judge one output before the latency is known
  // Every latency tried pairs the output with a zero word or with an input
  // cycle before the last reset, or the caller waits. An output that some
  // latencies pair with no input cycle is kept until the latency shows
  // whether it is compared at all.
  function automatic bit judge_quiet(longint output_cycle);
    longint input_cycle;
    int index;
    quiet_t quiet;
    bit all_paired;

    index = int'(output_cycle % HISTORY);
    if (segments[index] == 0)
      return 1;
    all_paired = 1;
    for (int tried = 1; tried <= LATENCY_TRIED; tried++) begin
      input_cycle = output_cycle - tried - 1;
      quiet.paired[tried - 1] = input_cycle >= 1 && segments[input_cycle % HISTORY] == segments[index];
      if (quiet.paired[tried - 1] && outputs[input_cycle % HISTORY] != '0)
        return 0;
      all_paired &= quiet.paired[tried - 1];
    end
    if (all_paired) begin
      judge_zero(output_cycle, dac_words[index], dac_valids[index], filled[index]);
    end else begin
      quiet.output_cycle = output_cycle;
      quiet.word = dac_words[index];
      quiet.valid = dac_valids[index];
      quiet.filled = filled[index];
      quiet_outputs.push_back(quiet);
    end
    return 1;
  endfunction

  // Judge the kept outputs at the latency
  function automatic void judge_kept();
    foreach (quiet_outputs[index])
      if (quiet_outputs[index].paired[latency - 1])
        judge_zero(quiet_outputs[index].output_cycle, quiet_outputs[index].word, quiet_outputs[index].valid,
                   quiet_outputs[index].filled);
    quiet_outputs.delete();
  endfunction

  // Judge the outputs whose pulses have had time to be measured
  function automatic void judge_outputs();
    while (judged < cycle - JUDGE_DELAY) begin
      if (latency >= 0)
        judge(judged + 1);
      else if (!judge_quiet(judged + 1) && !unmeasured_reported)
        break;
      judged++;
    end

    // Stop waiting for a latency that no pulse shows
    if (latency < 0 && cycle - judged > HISTORY / 2 && !unmeasured_reported) begin
      report($sformatf("no pulse has measured the drive latency in %0d cycles of drive output", cycle - judged));
      latency_errors++;
      unmeasured_reported = 1;
    end
  endfunction

  always @(posedge core_clk) begin
    bit        boundary;
    bit        valid;
    longint    since_release;
    int        index;

    cycle++;
    index = int'(cycle % HISTORY);

    // Track the reset port
    if (!core_rst_n) begin
      if (!in_reset)
        reset_fall = cycle;
      in_reset = 1;
    end else if (in_reset) begin
      in_reset = 0;
      reset_rise = cycle;
      scan_release = scan_mode === 1'b1;
      first_valid_edges = -1;
    end
    since_release = cycle - reset_rise + 1;

    if (running) begin

      // Keep the output port
      dac_words[index] = dac_data;
      dac_valids[index] = dac_valid === 1'b1;
      filled[index] = first_valid_edges >= 0;
      segments[index] = 0;

      // Outputs held quiet in reset
      if (!core_rst_n && reset_fall >= 0 && cycle - reset_fall >= 4 && (dac_valid !== 1'b0 || dac_data !== '0)) begin
        report($sformatf("dac output active during core reset at cycle %0d (valid %b data %h)",
                         cycle, dac_valid, dac_data));
        mismatches++;
      end

      // Restart the model on reset
      if (!core_rst_n) begin
        model.reset();
        previous_valid = 0;
        close_pulse();
        last_valid = -1;
        segment_ended = 1;
      end else begin
        if (segment_ended)
          segment++;
        segment_ended = 0;

        // Check the idle output
        if (dac_valid !== 1'b1 && dac_data !== '0) begin
          report($sformatf("dac_data %h while dac_valid is %b at cycle %0d", dac_data, dac_valid, cycle));
          mismatches++;
        end

        // Time the first valid output
        if (dac_valid === 1'b1 && first_valid_edges < 0) begin
          first_valid_edges = int'(since_release - 1);
          rise_edges = first_valid_edges;
          rise_scan = scan_release;
          if (latency >= 0)
            judge_rise();
        end

        // Ignore inputs during release
        valid = seq_valid === 1'b1;
        if (since_release <= 4)
          valid = 0;
        if (since_release <= 6 && valid) begin
          report($sformatf("the bench drove a valid input at edge %0d after core_rst_n", since_release));
          mismatches++;
        end

        // Step the model
        boundary = valid && (!previous_valid || seq_profile != previous_profile);
        if (boundary)
          boundaries.push_back(cycle);
        if (boundaries.size() > 4096)
          void'(boundaries.pop_front());
        track_pulse(valid, boundary);
        previous_valid = valid;
        if (valid)
          previous_profile = seq_profile;
        outputs[index] = model.step(valid, seq_profile, seq_data);
        input_profiles[index] = seq_profile;
        segments[index] = segment;
        if (valid)
          valid_inputs++;

        // Time the probe impulse
        if (probe_armed && probe_input < 0 && valid)
          probe_input = cycle;
        else if (probe_armed && probe_input >= 0 && probe_latency < 0 && dac_valid === 1'b1 && dac_data !== '0)
          probe_latency = int'(cycle - 1 - probe_input);
      end

      // Measure the pulses before their outputs are judged
      measure_pulses();
      judge_outputs();
    end
  end

  // Arm the latency probe
  function automatic void arm_probe();
    probe_armed = 1;
    probe_input = -1;
    probe_latency = -1;
  endfunction

endmodule
