// Register group gate check
`timescale 1ns / 1ps

`ifndef GATE_CHECK_BENCH
`define GATE_CHECK_BENCH flycatcher_dpd_tb
`endif

module register_gate_check #(
  parameter string GROUP = "group",
  parameter int    PHASE = -1,
  parameter int    TAP = -1,
  parameter int    WIDTH = 32,
  parameter bit    RESET_CLEARS = 0,
  parameter int    REPORTS = 5
) (
  input logic             clk,
  input logic             scan_en,
  input logic             reset,
  input logic             load,
  input logic             loaded,
  input logic [WIDTH-1:0] data,
  input logic [WIDTH-1:0] value
);

  string            name;

  // Counts over functional edges
  longint           edges = 0;
  longint           loads = 0;
  longint           reset_edges = 0;
  longint           unknown = 0;
  longint           mismatches = 0;

  // State of the edge being judged
  bit               edge_pending = 0;
  bit               load_known = 0;
  bit               judged_before = 0;
  realtime          edge_time = 0.0;
  logic             load_at_edge;
  logic             reset_at_edge;
  logic             scan_at_edge;
  logic [WIDTH-1:0] data_at_edge;
  logic [WIDTH-1:0] value_at_edge;
  logic [WIDTH-1:0] value_judged;

  // Name the group after its unit below the bench's dut
  string            check_path = $sformatf("%m");

  initial begin
    string path;
    string unit;
    path = check_path;
    for (int i = 0; i + 5 < path.len(); i++)
      if (path.substr(i, i + 4) == ".dut.") begin
        path = path.substr(i + 5, path.len() - 1);
        break;
      end
    unit = path;
    for (int i = 0; i < path.len(); i++)
      if (path[i] == ".") begin
        unit = path.substr(0, i - 1);
        break;
      end
    if (PHASE < 0)
      name = {unit, ".", GROUP};
    else
      name = $sformatf("%s.%s[%0d].taps[%0d].value", unit, GROUP, PHASE, TAP);
  end

  // Report one mismatch
  function automatic void broken(string message);
    mismatches++;
    if (mismatches <= REPORTS)
      `GATE_CHECK_BENCH.fail($sformatf("group check: %s %s", name, message));
    else if (mismatches == REPORTS + 1)
      $display("group check: %s has more mismatches, counted but not reported", name);
  endfunction

  // Take the load, the data and the held value as the core clock edge finds them
  // A value that moved since the last judgement changed away from any core
  // clock edge, which no gate on the core clock can do.
  always @(posedge clk) begin
    edge_pending = 1;
    edge_time = $realtime;
    load_at_edge = load;
    reset_at_edge = reset;
    scan_at_edge = scan_en;
    data_at_edge = data;
    value_at_edge = value;
    if (judged_before && value !== value_judged)
      broken($sformatf("changed between core clock edges, before the edge at %0.3f ns", edge_time));
  end

  // Judge the edge half a cycle later
  always @(negedge clk) begin
    logic load_now;
    if (edge_pending && scan_at_edge === 1'b0) begin
      edges++;
      load_now = load_at_edge | loaded;

      // Expect a cleared group after a reset edge, or else leave it unjudged
      if (reset_at_edge === 1'b1) begin
        reset_edges++;
        if (RESET_CLEARS && value !== '0)
          broken($sformatf("was not cleared at the reset edge at %0.3f ns: holds %h", edge_time, value));

      // Let an unknown load pass only until the load is first known
      end else if (reset_at_edge !== 1'b0 || (load_now !== 1'b0 && load_now !== 1'b1)) begin
        unknown++;
        if (load_known)
          broken($sformatf("had its load unknown at the edge at %0.3f ns", edge_time));

      // Expect the word at a load and the old value otherwise
      end else begin
        load_known = 1;
        if (load_now) begin
          loads++;
          if (value !== data_at_edge)
            broken($sformatf("did not load at the edge at %0.3f ns: holds %h, expected %h", edge_time, value,
                             data_at_edge));
        end else if (value !== value_at_edge) begin
          broken($sformatf("changed without a load at the edge at %0.3f ns: %h to %h", edge_time, value_at_edge,
                           value));
        end
      end
    end
    edge_pending = 0;
    judged_before = 1;
    value_judged = value;
  end

  // Give the counts for the run
  final
    $display("group check: %s edges %0d loads %0d reset %0d unknown %0d mismatches %0d", name, edges, loads,
             reset_edges, unknown, mismatches);

endmodule

// Trainer groups
// The real part's error square is kept at phase 2 of the sample's update
// period, where its square has just landed.
module trainer_gate_check #(
  parameter int TAPS = 3
) (
  input logic               clk,
  input logic               rst,
  input logic               scan_en,
  input logic               stage_valid,
  input logic               stage_phase,
  input logic [1:0]         stage_tap,
  input logic [15:0]        stage_re,
  input logic [15:0]        stage_im,
  input logic [31:0]        coefficient [2][TAPS],
  input logic               update_sample,
  input logic [3:0]         phase,
  input logic signed [35:0] square,
  input logic [35:0]        first_square
);

  // Check each coefficient word against its own load
  for (genvar p = 0; p < 2; p++) begin : coefficient_words
    for (genvar k = 0; k < TAPS; k++) begin : taps
      register_gate_check #(
        .GROUP        ("coefficient_words"),
        .PHASE        (p),
        .TAP          (k),
        .WIDTH        (32),
        .RESET_CLEARS (1)
      ) word_check (
        .clk     (clk),
        .scan_en (scan_en),
        .reset   (rst),
        .load    (stage_valid && stage_phase == 1'(p) && stage_tap == 2'(k)),
        .loaded  (1'b0),
        .data    ({stage_im, stage_re}),
        .value   (coefficient[p][k])
      );
    end
  end

  // Check the first error square
  register_gate_check #(
    .GROUP ("first_square"),
    .WIDTH (36)
  ) square_check (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (1'b0),
    .load    (update_sample && phase == 4'd2),
    .loaded  (1'b0),
    .data    (square),
    .value   (first_square)
  );

endmodule

bind trainer trainer_gate_check #(.TAPS(TAPS)) group_check (
  .clk           (clk),
  .rst           (rst),
  .scan_en       (scan_en),
  .stage_valid   (stage_valid),
  .stage_phase   (stage_phase),
  .stage_tap     (stage_tap),
  .stage_re      (stage_re),
  .stage_im      (stage_im),
  .coefficient   (coefficient),
  .update_sample (update_sample),
  .phase         (phase),
  .square        (square),
  .first_square  (first_square)
);

// Check the group word at each delivered group
// A group is delivered at the edge that sets group_valid. Reset clears
// group_valid whatever the edge delivers, and the word has no reset, so
// edges in reset are not judged.
bind deskew register_gate_check #(
  .GROUP ("group_data"),
  .WIDTH (96)
) group_check (
  .clk     (clk),
  .scan_en (scan_en),
  .reset   (rst),
  .load    (1'b0),
  .loaded  (group_valid),
  .data    ({head_word[3][23:0], head_word[2][23:0], head_word[1][23:0], head_word[0][23:0]}),
  .value   (group_data)
);
