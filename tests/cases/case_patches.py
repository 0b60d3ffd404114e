#!/usr/bin/env python3
"""Design copies for the testbench's cases"""

import difflib
import os
import sys

# Each case is a list of edits to one RTL file, old text to new text. Every
# old text must occur exactly once, so that an edit never lands in the wrong
# place after the RTL has moved.
CASES = {}

CASES["latency_11"] = ("Drive path with one more output stage, 11 cycles", "drive_fir.sv", [
    ("localparam int LATENCY       = 10;", "localparam int LATENCY       = 11;"),
    ("    logic [OUTPUT_WIDTH-1:0]        result_q    [2];\n",
     "    logic [OUTPUT_WIDTH-1:0]        result_q    [2];\n"
     "    logic [OUTPUT_WIDTH-1:0]        held_i      [2];\n"
     "    logic [OUTPUT_WIDTH-1:0]        held_q      [2];\n"),
    ("    // Edge 10: drive the DAC port\n",
     "    // Edge 10: hold the rounded samples one more cycle\n"
     "    always_ff @(posedge clk) begin\n"
     "        for (int p = 0; p < 2; p++) begin\n"
     "            held_i[p] <= result_i[p];\n"
     "            held_q[p] <= result_q[p];\n"
     "        end\n"
     "    end\n"
     "\n"
     "    // Edge 11: drive the DAC port\n"),
    ("{result_q[1], result_i[1], result_q[0], result_i[0]} : '0;",
     "{held_q[1], held_i[1], held_q[0], held_i[0]} : '0;"),
])

CASES["latency_profile"] = ("Drive path whose odd profiles leave one cycle late, 11 cycles against 10", "drive_fir.sv", [
    ("    logic [LATENCY-1:0]             fill_pipe;\n",
     "    logic [LATENCY-1:0]             fill_pipe;\n"
     "    logic [LATENCY-2:0]             odd_pipe;\n"
     "    logic                           odd_last;\n"
     "    logic [55:0]                    word;\n"
     "    logic [55:0]                    word_last;\n"),
    ("            fill_pipe     <= '0;\n",
     "            fill_pipe     <= '0;\n"
     "            odd_pipe      <= '0;\n"),
    ("            fill_pipe     <= {fill_pipe[LATENCY-2:0], 1'b1};\n",
     "            fill_pipe     <= {fill_pipe[LATENCY-2:0], 1'b1};\n"
     "            odd_pipe      <= {odd_pipe[LATENCY-3:0], input_valid && input_profile[0]};\n"),
    ("    // Edge 10: drive the DAC port\n",
     "    // Hold back the samples of odd profiles\n"
     "    // A word of an odd profile leaves one cycle late, in place of the next\n"
     "    // word, so odd profiles take 11 cycles and even ones 10.\n"
     "    assign word = {result_q[1], result_i[1], result_q[0], result_i[0]};\n"
     "\n"
     "    always_ff @(posedge clk) begin\n"
     "        odd_last  <= odd_pipe[LATENCY-2];\n"
     "        word_last <= word;\n"
     "    end\n"
     "\n"
     "    // Edge 10: drive the DAC port\n"),
    ("fill_pipe[LATENCY-1] ? {result_q[1], result_i[1], result_q[0], result_i[0]} : '0;",
     "fill_pipe[LATENCY-1] ? (odd_last ? word_last : word) : '0;"),
])

CASES["hazard_short_valid"] = ("Drive path whose output-valid pipeline is one stage shorter than its data",
                               "drive_fir.sv", [
    ("    logic [LATENCY-1:0]             fill_pipe;\n", "    logic [LATENCY-2:0]             fill_pipe;\n"),
    ("fill_pipe     <= {fill_pipe[LATENCY-2:0], 1'b1};", "fill_pipe     <= {fill_pipe[LATENCY-3:0], 1'b1};"),
    ("dac_valid       <= fill_pipe[LATENCY-1];", "dac_valid       <= fill_pipe[LATENCY-2];"),
    ("dac_data        <= fill_pipe[LATENCY-1] ?", "dac_data        <= fill_pipe[LATENCY-2] ?"),
])

CASES["hazard_late_write"] = ("Trainer whose weight writes land five cycles late, at the next same-phase filter read",
                              "trainer.sv", [
    ("    logic signed [27:0] updated_im;\n",
     "    logic signed [27:0] updated_im;\n"
     "    logic [4:0]         late_valid;\n"
     "    logic [1:0]         late_tap [5];\n"
     "    logic               late_phase [5];\n"
     "    logic signed [32:0] late_product_re [5];\n"
     "    logic signed [32:0] late_product_im [5];\n"),
    ("    // Read the weight to update or round\n",
     "    // Hold each write back five cycles\n"
     "    // Tap k is then written at phase k of the next period, at the edge at\n"
     "    // which the filter of the same phase reads it.\n"
     "    always_ff @(posedge clk) begin\n"
     "        if (rst) begin\n"
     "            late_valid <= 5'd0;\n"
     "        end else begin\n"
     "            late_valid <= {late_valid[3:0], update_valid[3]};\n"
     "        end\n"
     "    end\n"
     "\n"
     "    always_ff @(posedge clk) begin\n"
     "        late_tap[0]        <= update_tap[3];\n"
     "        late_phase[0]      <= update_phase;\n"
     "        late_product_re[0] <= update_product_re;\n"
     "        late_product_im[0] <= update_product_im;\n"
     "        for (int j = 1; j < 5; j++) begin\n"
     "            late_tap[j]        <= late_tap[j-1];\n"
     "            late_phase[j]      <= late_phase[j-1];\n"
     "            late_product_re[j] <= late_product_re[j-1];\n"
     "            late_product_im[j] <= late_product_im[j-1];\n"
     "        end\n"
     "    end\n"
     "\n"
     "    // Read the weight to update or round\n"),
    ("running ? update_phase : finalize_phase;", "running ? late_phase[4] : finalize_phase;"),
    ("running ? update_tap[3] : finalize_tap);", "running ? late_tap[4] : finalize_tap);"),
    ("31'(update_product_re >>> 3)", "31'(late_product_re[4] >>> 3)"),
    ("31'(update_product_im >>> 3)", "31'(late_product_im[4] >>> 3)"),
    ("running && update_valid[3] && (update_phase == 1'(p))", "running && late_valid[4] && (late_phase[4] == 1'(p))"),
    ("&& (update_tap[3] == 2'(k));", "&& (late_tap[4] == 2'(k));"),
])

CASES["hazard_early_end"] = ("Trainer whose run and pass end three phases early, before the last two weight writes",
                             "trainer.sv", [
    ("    localparam logic [3:0]  LAST     = 4'(PERIOD - 1);\n",
     "    localparam logic [3:0]  LAST     = 4'(PERIOD - 1);\n"
     "    localparam logic [3:0]  PASS_END = 4'(TAPS + 3);\n"),
    ("                    if (period_end && update_last_in_run) begin\n",
     "                    if (running && (phase == PASS_END) && update_last_in_run) begin\n"),
    ("        end else if (period_end && update_last_in_run) begin\n",
     "        end else if (running && (phase == PASS_END) && update_last_in_run) begin\n"),
    ("        end else if (update_sample && (phase == LAST)) begin\n",
     "        end else if (update_sample && (phase == PASS_END)) begin\n"),
])


CASES["hazard_late_square"] = ("Trainer whose pass ends before its last error square is added, which starts the next pass's sum",
                               "trainer.sv", [
    ("                error_sum   <= 32'd0;\n"
     "                error_power <= error_next;\n",
     "                error_sum   <= 32'(error_increment);\n"
     "                error_power <= error_sum;\n"),
])


# Apply the edits of one case and write its patch
def write_case(name):
    title, file_name, edits = CASES[name]
    source = os.path.join("rtl", file_name)
    original = open(source).read()
    text = original
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            first_line = old.strip().splitlines()[0]
            sys.exit(f"case_patches: {name}: '{first_line}' occurs {count} times in {source}, expected once")
        text = text.replace(old, new)

    lines = list(difflib.unified_diff(original.splitlines(keepends=True), text.splitlines(keepends=True),
                                      fromfile=f"a/rtl/{file_name}", tofile=f"b/rtl/{file_name}"))
    folder = os.path.join("tests", "cases", name)
    os.makedirs(folder, exist_ok=True)
    target = os.path.join(folder, file_name.replace(".sv", ".patch"))
    with open(target, "w") as patch:
        patch.write(f"{title}\n\n")
        patch.write("Deliberate test bug, generated by tests/cases/case_patches.py from rtl/, which holds the edit.\n\n")
        patch.writelines(lines)
    changed = sum(1 for line in lines if line[0] in "+-" and not line.startswith(("+++", "---")))
    print(f"case_patches: wrote {target}, {changed} lines changed")


names = sys.argv[1:] or list(CASES)
for name in names:
    if name not in CASES:
        sys.exit(f"case_patches: no case {name}")
    write_case(name)
