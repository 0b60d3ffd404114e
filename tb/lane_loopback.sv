// Line and ADC lane model
`timescale 1ns / 1ps
module lane_loopback
  import dpd_model_pkg::*;
(
  input  logic        core_clk,
  input  logic        dac_valid,
  input  logic [55:0] dac_data,
  input  logic [3:0]  rx_clk,
  output logic [31:0] rx_data0,
  output logic [31:0] rx_data1,
  output logic [31:0] rx_data2,
  output logic [31:0] rx_data3
);

  localparam int HISTORY = 16384;

  lane_source lane0 (.rx_clk(rx_clk[0]), .rx_data(rx_data0));
  lane_source lane1 (.rx_clk(rx_clk[1]), .rx_data(rx_data1));
  lane_source lane2 (.rx_clk(rx_clk[2]), .rx_data(rx_data2));
  lane_source lane3 (.rx_clk(rx_clk[3]), .rx_data(rx_data3));

  // Source of the samples
  bit          line_mode = 0;
  bit          producing = 0;
  int          dither = 0;
  line_model   line;

  // Group stream
  longint      group = 0;
  longint      edge_count = 0;
  bit [23:0]   pending[4];
  bit [95:0]   groups[HISTORY];
  longint      group_cycle[HISTORY];
  longint      first_kept = 0;

  // ADC samples by time
  bit [23:0]   adc_samples[4 * HISTORY];

  // Make a pattern sample
  function automatic bit [23:0] pattern(longint index, int lane);
    logic [11:0] in_phase;
    logic [11:0] quadrature;
    in_phase = {2'(lane), 10'(index)};
    quadrature = 12'((index * 97 + lane * 1031 + (index >> 10) * 613 + 5) & 12'hfff);
    return {in_phase, quadrature};
  endfunction

  // Switch to the line
  function automatic void use_line(line_model model, int noise);
    line = model;
    line_mode = 1;
    dither = noise;
  endfunction

  // Start the test pattern
  function automatic void use_pattern();
    line_mode = 0;
  endfunction

  // Set lane latencies
  function automatic void set_hold(int hold0, int hold1, int hold2, int hold3);
    lane0.hold = hold0;
    lane1.hold = hold1;
    lane2.hold = hold2;
    lane3.hold = hold3;
  endfunction

  // Restart the lane queues
  function automatic void trim();
    lane0.trim();
    lane1.trim();
    lane2.trim();
    lane3.trim();
  endfunction

  // Add ADC noise
  function automatic longint noisy(longint value);
    longint result;
    if (dither == 0)
      return value;
    result = value + int'($urandom_range(2 * dither)) - dither;
    return saturate(result, 12);
  endfunction

  // Convert one DAC sample
  function automatic bit [23:0] convert(bit [55:0] word, int half);
    bit [23:0] sample;
    sample = line.step(dac_i(word, half), dac_q(word, half));
    return adc_sample(noisy(adc_i(sample)), noisy(adc_q(sample)));
  endfunction

  always @(posedge core_clk) begin
    bit [95:0] packed_group;
    bit [5:0]  sequence_number;
    bit [55:0] word;

    edge_count++;
    if (producing) begin

      // Form two samples
      word = dac_valid === 1'b1 ? dac_data : '0;
      for (int half = 0; half < 2; half++) begin
        if (line_mode)
          pending[2 * (edge_count % 2) + half] = convert(word, half);
        else
          pending[2 * (edge_count % 2) + half] = pattern(group, 2 * int'(edge_count % 2) + half);
        adc_samples[(2 * edge_count + half) % (4 * HISTORY)] = pending[2 * (edge_count % 2) + half];
      end

      // Send a group
      if (edge_count % 2 == 1) begin
        packed_group = {pending[3], pending[2], pending[1], pending[0]};
        groups[group % HISTORY] = packed_group;
        group_cycle[group % HISTORY] = edge_count;
        sequence_number = 6'(group % 64);
        lane0.push({sequence_number == 0, 1'b0, sequence_number, pending[0]});
        lane1.push({sequence_number == 0, 1'b0, sequence_number, pending[1]});
        lane2.push({sequence_number == 0, 1'b0, sequence_number, pending[2]});
        lane3.push({sequence_number == 0, 1'b0, sequence_number, pending[3]});
        group++;
        if (group - first_kept > HISTORY)
          first_kept = group - HISTORY;
      end
    end
  end

  // Start the group stream
  task automatic start();
    @(posedge core_clk);
    while (edge_count % 2 != 1)
      @(posedge core_clk);
    producing = 1;
  endtask

  // Look up an ADC sample
  // Sample 2e + h is half h of the output word that the core clock edge e
  // finds at the DAC port.
  function automatic bit [23:0] adc_at(longint sample_time);
    return adc_samples[sample_time % (4 * HISTORY)];
  endfunction

  // Look up a send cycle
  function automatic longint sent_cycle(longint group_index);
    return group_cycle[group_index % HISTORY];
  endfunction

  // Look up a group sample
  function automatic bit [31:0] group_sample(longint group_index, int lane);
    if (group_index < first_kept || group_index >= group) begin
      $error("lane_loopback: group %0d is not in the kept history", group_index);
      return '0;
    end
    return capture_sample(groups[group_index % HISTORY], lane);
  endfunction

  // Find the first captured group
  function automatic longint find_group(bit [31:0] samples[8], longint lowest, longint highest);
    longint found;
    bit agrees;
    found = -1;
    if (lowest < first_kept)
      lowest = first_kept;
    if (highest > group - 2)
      highest = group - 2;
    for (longint candidate = lowest; candidate <= highest; candidate++) begin
      agrees = 1;
      for (int s = 0; s < 8; s++)
        if (group_sample(candidate + s / 4, s % 4) != samples[s])
          agrees = 0;
      if (agrees) begin
        if (found >= 0)
          $error("lane_loopback: captured samples match groups %0d and %0d", found, candidate);
        found = candidate;
      end
    end
    return found;
  endfunction

endmodule
