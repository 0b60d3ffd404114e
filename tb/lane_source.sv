// Lane transmitter model
`timescale 1ns / 1ps
module lane_source (
  input  logic        rx_clk,
  output logic [31:0] rx_data
);

  logic [31:0] words[$];

  // Latency held back in words
  int hold = 0;

  // Forced fill words
  int burst = 0;
  int before_marker = 0;
  int after_marker = 0;
  int marker_budget = 0;
  int before_count = 0;
  int after_count = 0;

  // Sequence error to inject
  bit          corrupt_armed = 0;
  logic [5:0]  corrupt_sequence = '0;

  // Transmit counters
  longint sent_data = 0;
  longint sent_fill = 0;

  initial rx_data = 32'h4000_0000;

  // Make a junk fill word
  function automatic logic [31:0] fill_word();
    logic [31:0] word;
    word = $urandom;
    word[31] = 1'b0;
    word[30] = 1'b1;
    return word;
  endfunction

  always @(posedge rx_clk) begin
    if (burst > 0) begin
      rx_data <= fill_word();
      burst <= burst - 1;
      sent_fill <= sent_fill + 1;
    end else if (after_count > 0) begin
      rx_data <= fill_word();
      after_count <= after_count - 1;
      sent_fill <= sent_fill + 1;
    end else if (words.size() > hold) begin
      if (words[0][31] && marker_budget > 0 && before_count < before_marker) begin
        rx_data <= fill_word();
        before_count <= before_count + 1;
        sent_fill <= sent_fill + 1;
      end else begin
        rx_data <= words[0];
        if (corrupt_armed && words[0][29:24] == corrupt_sequence) begin
          rx_data <= {words[0][31:30], words[0][29:24] ^ 6'h20, words[0][23:0]};
          corrupt_armed <= 0;
        end
        if (words[0][31] && marker_budget > 0) begin
          marker_budget <= marker_budget - 1;
          before_count <= 0;
          after_count <= after_marker;
        end
        void'(words.pop_front());
        sent_data <= sent_data + 1;
      end
    end else begin
      rx_data <= fill_word();
      sent_fill <= sent_fill + 1;
    end
  end

  // Queue one data word
  function automatic void push(logic [31:0] word);
    words.push_back(word);
  endfunction

  // Trim the backlog
  function automatic void trim();
    while (words.size() > hold)
      void'(words.pop_front());
  endfunction

  // Spoil one sequence number
  function automatic void corrupt(logic [5:0] sequence_number);
    corrupt_sequence = sequence_number;
    corrupt_armed = 1;
  endfunction

  // Fill around the next markers
  function automatic void fill_markers(int leading, int trailing, int markers);
    before_marker = leading;
    after_marker = trailing;
    marker_budget = markers;
    before_count = 0;
  endfunction

endmodule
