// Gated clock edge check
`timescale 1ns / 1ps

`ifndef GATE_CHECK_BENCH
`define GATE_CHECK_BENCH flycatcher_dpd_tb
`endif

module clock_gate_check #(
  parameter string PIN = "clk",
  parameter int    REPORTS = 5
) (
  input logic clk,
  input logic scan_en,
  input logic gated_clk,
  input logic enable
);

  string   name;

  // Counts over functional edges
  longint  core_edges = 0;
  longint  edges = 0;
  longint  enabled = 0;
  longint  unknown = 0;
  longint  mismatches = 0;

  // Core clock edge of the open window
  bit      edge_pending = 0;
  bit      enable_known = 0;
  realtime edge_time = 0.0;
  logic    enable_at_edge;
  logic    scan_at_edge;

  // Pin rises in the open window
  realtime rise_times[$];
  int      unknown_rises = 0;
  logic    pin_before = 1'b0;

  // Name the port after the instance that holds the check
  // The path is cut down to that instance below the bench's dut, with the
  // escapes of a flat netlist taken out.
  string   check_path = $sformatf("%m");

  initial begin
    string path;
    int    last;
    path = "";
    for (int i = 0; i < check_path.len(); i++)
      if (check_path[i] != "\\" && check_path[i] != " ")
        path = {path, string'(check_path[i])};
    last = path.len() - 1;
    while (last > 0 && path[last] != ".")
      last--;
    path = path.substr(0, last - 1);
    for (int i = 0; i + 5 < path.len(); i++)
      if (path.substr(i, i + 4) == ".dut.") begin
        path = path.substr(i + 5, path.len() - 1);
        break;
      end
    name = {path, "/", PIN};
  end

  // Report one mismatch
  function automatic void broken(string message);
    mismatches++;
    if (mismatches <= REPORTS)
      `GATE_CHECK_BENCH.fail($sformatf("gate check: %s %s", name, message));
    else if (mismatches == REPORTS + 1)
      $display("gate check: %s has more mismatches, counted but not reported", name);
  endfunction

  // Take the enable as the core clock edge finds it
  always @(posedge clk) begin
    edge_pending = 1;
    edge_time = $realtime;
    enable_at_edge = enable;
    scan_at_edge = scan_en;
  end

  // Note every rise of the pin
  always @(gated_clk) begin
    if (gated_clk === 1'b1 && pin_before !== 1'b1)
      rise_times.push_back($realtime);
    else if (gated_clk !== 1'b0 && gated_clk !== 1'b1 && pin_before === 1'b0)
      unknown_rises++;
    pin_before = gated_clk;
  end

  // Judge the window at the falling edge
  // Each window from one falling core edge to the next holds exactly one
  // rising edge, and a pin rise belongs to it only at that same time, so a
  // pin that rises at a falling edge is caught whichever window takes it.
  always @(negedge clk) begin
    int      on_edge;
    int      stray;
    realtime stray_time;
    on_edge = 0;
    stray = 0;
    foreach (rise_times[i]) begin
      if (edge_pending && rise_times[i] == edge_time) begin
        on_edge++;
      end else begin
        if (stray == 0)
          stray_time = rise_times[i];
        stray++;
      end
    end

    // Judge a functional edge
    // An unknown enable is let pass only until the enable is first known,
    // since the enables come from registers with a synchronous reset.
    if (edge_pending && scan_at_edge === 1'b0) begin
      core_edges++;
      edges += on_edge + stray;
      if (enable_at_edge === 1'b1)
        enabled++;
      if (enable_at_edge !== 1'b0 && enable_at_edge !== 1'b1) begin
        unknown++;
        if (enable_known)
          broken($sformatf("had its enable unknown at %0.3f ns", edge_time));
      end else if (unknown_rises > 0)
        broken($sformatf("went unknown after the edge at %0.3f ns with its enable %b", edge_time, enable_at_edge));
      else if (enable_at_edge === 1'b1 && on_edge == 0)
        broken($sformatf("got no edge at %0.3f ns with its enable high", edge_time));
      else if (enable_at_edge === 1'b0 && on_edge > 0)
        broken($sformatf("got an edge at %0.3f ns with its enable low", edge_time));
      else if (on_edge > 1)
        broken($sformatf("got %0d edges at %0.3f ns", on_edge, edge_time));
      if (enable_at_edge === 1'b0 || enable_at_edge === 1'b1)
        enable_known = 1;
      if (stray > 0)
        broken($sformatf("rose %0d times away from the core clock edge at %0.3f ns, first at %0.3f ns", stray,
                         edge_time, stray_time));
    end
    edge_pending = 0;
    rise_times.delete();
    unknown_rises = 0;
  end

  // Give the counts for the run
  final
    $display("gate check: %s edges %0d enabled %0d unknown %0d mismatches %0d core %0d", name, edges, enabled,
             unknown, mismatches, core_edges);

endmodule
