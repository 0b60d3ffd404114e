// Pulse sequencer model
`timescale 1ns / 1ps
module pulse_source (
  input  logic        core_clk,
  output logic        seq_valid,
  output logic [5:0]  seq_profile,
  output logic [47:0] seq_data
);

  typedef struct {
    bit          valid;
    logic [5:0]  profile;
    logic [47:0] data;
  } beat_t;

  beat_t beats[$];

  // Random traffic settings
  bit          traffic = 0;
  logic [63:0] traffic_profiles = 64'h1;
  int          pulse_min = 1;
  int          pulse_max = 16;
  int          gap_percent = 0;
  int          amplitude = 2047;
  logic [5:0]  last_profile = '0;
  int          pulse_left = 0;

  longint      beats_sent = 0;

  initial begin
    seq_valid = 1'b0;
    seq_profile = '0;
    seq_data = '0;
  end

  // Pick a random sample value
  function automatic logic [11:0] sample();
    int value;
    value = int'($urandom_range(2 * amplitude)) - amplitude;
    return value[11:0];
  endfunction

  // Pick an allowed profile
  function automatic logic [5:0] pick_profile();
    logic [5:0] profile;
    if (traffic_profiles == '0)
      return last_profile;
    do
      profile = 6'($urandom_range(63));
    while (!traffic_profiles[profile]);
    return profile;
  endfunction

  // Make the next traffic beat
  function automatic beat_t traffic_beat();
    beat_t beat;
    if (pulse_left == 0) begin
      pulse_left = $urandom_range(pulse_max, pulse_min);
      last_profile = pick_profile();
      if ($urandom_range(99) < gap_percent) begin
        beat.valid = 1'b0;
        beat.profile = 6'($urandom);
        beat.data = {$urandom, $urandom};
        pulse_left = 0;
        return beat;
      end
    end
    pulse_left--;
    beat.valid = 1'b1;
    beat.profile = last_profile;
    beat.data = {sample(), sample(), sample(), sample()};
    return beat;
  endfunction

  always @(posedge core_clk) begin
    beat_t beat;
    if (beats.size() > 0) begin
      beat = beats.pop_front();
    end else if (traffic) begin
      beat = traffic_beat();
    end else begin
      beat.valid = 1'b0;
      beat.profile = seq_profile;
      beat.data = '0;
    end
    seq_valid <= beat.valid;
    seq_profile <= beat.profile;
    seq_data <= beat.data;
    beats_sent <= beats_sent + 1;
  end

  // Queue one beat
  function automatic void push(bit valid, logic [5:0] profile, logic [47:0] data);
    beat_t beat;
    beat.valid = valid;
    beat.profile = profile;
    beat.data = data;
    beats.push_back(beat);
  endfunction

  // Queue a random pulse
  function automatic void push_pulse(logic [5:0] profile, int length);
    for (int i = 0; i < length; i++)
      push(1'b1, profile, {sample(), sample(), sample(), sample()});
  endfunction

  // Queue idle cycles
  function automatic void push_idle(int length);
    for (int i = 0; i < length; i++)
      push(1'b0, 6'($urandom), {$urandom, $urandom});
  endfunction

  // Start or stop made-up traffic
  function automatic void set_traffic(bit enable, logic [63:0] profiles, int shortest, int longest, int gaps);
    traffic = enable;
    traffic_profiles = profiles;
    pulse_min = shortest;
    pulse_max = longest;
    gap_percent = gaps;
    pulse_left = 0;
  endfunction

  // Stop all traffic
  function automatic void stop();
    beats.delete();
    traffic = 0;
  endfunction

  // Wait for an empty queue
  task automatic drain();
    while (beats.size() > 0)
      @(posedge core_clk);
  endtask

endmodule
