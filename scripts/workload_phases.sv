// Workload phases and SRAM enables
`timescale 1ns / 1ps

module workload_phases;

  localparam int PHASES = 6;
  localparam int CORE_PORTS = 13;
  localparam string PHASE_NAMES[PHASES] = '{"reset", "host_setup", "full_rate_drive", "recording", "training",
                                           "playback"};

  // Core clock counts by phase
  longint cycles[PHASES];
  longint drive_cycles[PHASES];
  longint training_cycles[PHASES];
  longint core_enabled[CORE_PORTS][PHASES];
  longint write_enabled[4][PHASES];
  longint write_edges[4][PHASES];

  // Counts since the last training ended
  // Playback is known only once no training follows, so these are moved
  // from training to playback at the end.
  longint tail_cycles;
  longint tail_drive;
  longint tail_core[CORE_PORTS];
  longint tail_write[4];
  longint tail_write_edges[4];

  int phase = 0;
  bit busy_before = 0;
  bit training_seen = 0;
  realtime first_edge = -1.0;
  realtime last_edge = 0.0;

  logic [CORE_PORTS-1:0] core_enable;
  logic [3:0] write_enable;

  // Sample the port enables
  assign core_enable = {flycatcher_dpd_tb.dut.g_lane[3].u_buffer.re,
                        flycatcher_dpd_tb.dut.g_lane[2].u_buffer.re,
                        flycatcher_dpd_tb.dut.g_lane[1].u_buffer.re,
                        flycatcher_dpd_tb.dut.g_lane[0].u_buffer.re,
                        flycatcher_dpd_tb.dut.u_profile_store.memory.ce,
                        flycatcher_dpd_tb.dut.u_recorder.banks[3].capture_bank.ce,
                        flycatcher_dpd_tb.dut.u_recorder.banks[2].capture_bank.ce,
                        flycatcher_dpd_tb.dut.u_recorder.banks[1].capture_bank.ce,
                        flycatcher_dpd_tb.dut.u_recorder.banks[0].capture_bank.ce,
                        flycatcher_dpd_tb.dut.u_recorder.banks[3].reference_bank.ce,
                        flycatcher_dpd_tb.dut.u_recorder.banks[2].reference_bank.ce,
                        flycatcher_dpd_tb.dut.u_recorder.banks[1].reference_bank.ce,
                        flycatcher_dpd_tb.dut.u_recorder.banks[0].reference_bank.ce};

  assign write_enable = {flycatcher_dpd_tb.dut.g_lane[3].u_buffer.we,
                         flycatcher_dpd_tb.dut.g_lane[2].u_buffer.we,
                         flycatcher_dpd_tb.dut.g_lane[1].u_buffer.we,
                         flycatcher_dpd_tb.dut.g_lane[0].u_buffer.we};

  function automatic string core_port(int index);
    if (index < 4)
      return $sformatf("u_recorder.banks[%0d].reference_bank", index);
    if (index < 8)
      return $sformatf("u_recorder.banks[%0d].capture_bank", index - 4);
    if (index == 8)
      return "u_profile_store.memory";
    return $sformatf("g_lane[%0d].u_buffer.read", index - 9);
  endfunction

  // Step the phase at each core edge
  always @(posedge flycatcher_dpd_tb.dut.core_clk) begin
    bit busy;
    busy = flycatcher_dpd_tb.dut.u_trainer.busy;
    if (first_edge < 0.0)
      first_edge = $realtime;
    last_edge = $realtime;

    if (flycatcher_dpd_tb.dut.core_rst !== 1'b0)
      phase = 0;
    else if (phase == 0)
      phase = 1;
    if (phase == 1 && flycatcher_dpd_tb.dut.seq_valid === 1'b1)
      phase = 2;
    if (phase == 2 && flycatcher_dpd_tb.dut.u_recorder.armed === 1'b1)
      phase = 3;
    if (phase == 3 && busy)
      phase = 4;

    // Restart the tail at the end of each training
    if (phase == 4 && busy_before && !busy) begin
      training_seen = 1;
      tail_cycles = 0;
      tail_drive = 0;
      foreach (tail_core[port])
        tail_core[port] = 0;
      foreach (tail_write[lane]) begin
        tail_write[lane] = 0;
        tail_write_edges[lane] = 0;
      end
    end
    busy_before = busy;

    cycles[phase]++;
    drive_cycles[phase] += flycatcher_dpd_tb.dut.seq_valid === 1'b1;
    training_cycles[phase] += busy;
    for (int port = 0; port < CORE_PORTS; port++)
      core_enabled[port][phase] += core_enable[port] === 1'b1;
    if (phase == 4) begin
      tail_cycles++;
      tail_drive += flycatcher_dpd_tb.dut.seq_valid === 1'b1;
      for (int port = 0; port < CORE_PORTS; port++)
        tail_core[port] += core_enable[port] === 1'b1;
    end
  end

  // Count the lane write enables at each lane edge
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    always @(posedge flycatcher_dpd_tb.dut.rx_clk[lane]) begin
      write_edges[lane][phase]++;
      write_enabled[lane][phase] += write_enable[lane] === 1'b1;
      if (phase == 4) begin
        tail_write_edges[lane]++;
        tail_write[lane] += write_enable[lane] === 1'b1;
      end
    end
  end

  // Report the counts
  final begin
    if (training_seen) begin
      cycles[4] -= tail_cycles;
      cycles[5] += tail_cycles;
      drive_cycles[4] -= tail_drive;
      drive_cycles[5] += tail_drive;
      for (int port = 0; port < CORE_PORTS; port++) begin
        core_enabled[port][4] -= tail_core[port];
        core_enabled[port][5] += tail_core[port];
      end
      for (int lane = 0; lane < 4; lane++) begin
        write_enabled[lane][4] -= tail_write[lane];
        write_enabled[lane][5] += tail_write[lane];
        write_edges[lane][4] -= tail_write_edges[lane];
        write_edges[lane][5] += tail_write_edges[lane];
      end
    end
    $display("workload_phases: window %0.3f %0.3f", first_edge, last_edge);
    for (int p = 0; p < PHASES; p++)
      $display("workload_phases: phase %s %0d %0d %0d", PHASE_NAMES[p], cycles[p], drive_cycles[p],
               training_cycles[p]);
    for (int port = 0; port < CORE_PORTS; port++)
      for (int p = 0; p < PHASES; p++)
        $display("workload_phases: port %s core_clk %s %0d %0d", core_port(port), PHASE_NAMES[p],
                 core_enabled[port][p], cycles[p]);
    for (int lane = 0; lane < 4; lane++)
      for (int p = 0; p < PHASES; p++)
        $display("workload_phases: port g_lane[%0d].u_buffer.write rx_clk%0d %s %0d %0d", lane, lane, PHASE_NAMES[p],
                 write_enabled[lane][p], write_edges[lane][p]);
  end

endmodule

bind flycatcher_dpd_tb workload_phases workload_phases ();
