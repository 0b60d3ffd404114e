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

  fir_model    model;
  bit          running = 0;

  // Input cycle count
  longint      cycle = 0;
  bit [55:0]   expected[$];
  bit [55:0]   outputs[HISTORY];
  longint      boundaries[$];
  bit          previous_valid = 0;
  logic [5:0]  previous_profile = '0;

  // Reset timing
  longint      reset_fall = -1;
  longint      reset_rise = -1;
  bit          in_reset = 1;
  bit          scan_release = 0;
  int          first_valid_edges = -1;

  // Counters
  longint      compared = 0;
  longint      mismatches = 0;
  longint      valid_inputs = 0;
  longint      gap_errors = 0;

  // Latency probe
  bit          probe_armed = 0;
  longint      probe_input = -1;
  int          probe_latency = -1;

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
      $error("drive_checker: cycle %0d is out of the kept history", input_cycle);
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

  always @(posedge core_clk) begin
    bit [55:0] word;
    bit        boundary;
    bit        valid;
    longint    since_release;

    cycle++;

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

      // Outputs held quiet in reset
      if (!core_rst_n && reset_fall >= 0 && cycle - reset_fall >= 4 && (dac_valid !== 1'b0 || dac_data !== '0)) begin
        $error("drive_checker: dac output active during core reset at cycle %0d (valid %b data %h)",
               cycle, dac_valid, dac_data);
        mismatches++;
      end

      // Restart the model on reset
      if (!core_rst_n) begin
        model.reset();
        expected.delete();
        previous_valid = 0;
      end else begin

        // Compare the output word
        if (expected.size() == 10) begin
          word = expected.pop_front();
          if (dac_valid === 1'b1) begin
            compared++;
            if (dac_data !== word) begin
              $error("drive_checker: cycle %0d dac_data %h expected %h (input cycle %0d)",
                     cycle, dac_data, word, cycle - 10);
              mismatches++;
            end
          end else if (first_valid_edges >= 0) begin
            $error("drive_checker: dac_valid low at cycle %0d after the pipeline filled", cycle);
            gap_errors++;
          end
        end
        if (dac_valid !== 1'b1 && dac_data !== '0) begin
          $error("drive_checker: dac_data %h while dac_valid is %b at cycle %0d", dac_data, dac_valid, cycle);
          mismatches++;
        end

        // Time the first valid output
        // With scan_mode at 1 the release skips the synchronizer's asynchronous
        // pair, so the first capture is at edge 3 and the output rises at edge 12.
        if (dac_valid === 1'b1 && first_valid_edges < 0) begin
          first_valid_edges = int'(since_release - 1);
          if (scan_release ? first_valid_edges != 12 : (first_valid_edges < 14 || first_valid_edges > 15)) begin
            $error("drive_checker: dac_valid rose at edge %0d after core_rst_n", first_valid_edges);
            mismatches++;
          end
        end

        // Ignore inputs during release
        valid = seq_valid === 1'b1;
        if (since_release <= 4)
          valid = 0;
        if (since_release <= 6 && valid) begin
          $error("drive_checker: the bench drove a valid input at edge %0d after core_rst_n", since_release);
          mismatches++;
        end

        // Step the model
        boundary = valid && (!previous_valid || seq_profile != previous_profile);
        if (boundary)
          boundaries.push_back(cycle);
        if (boundaries.size() > 4096)
          void'(boundaries.pop_front());
        previous_valid = valid;
        if (valid)
          previous_profile = seq_profile;
        word = model.step(valid, seq_profile, seq_data);
        expected.push_back(word);
        outputs[cycle % HISTORY] = word;
        if (valid)
          valid_inputs++;

        // Time the probe impulse
        if (probe_armed && probe_input < 0 && valid)
          probe_input = cycle;
        else if (probe_armed && probe_input >= 0 && probe_latency < 0 && dac_valid === 1'b1 && dac_data !== '0)
          probe_latency = int'(cycle - 1 - probe_input);
      end
    end
  end

  // Arm the latency probe
  function automatic void arm_probe();
    probe_armed = 1;
    probe_input = -1;
    probe_latency = -1;
  endfunction

endmodule
