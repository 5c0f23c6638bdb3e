// Selection of each lane's two adjacent samples out of the 32-sample window.
module vfe_tap_crossbar (
  input  logic [511:0] window,             // sample s at bits 16(s mod 32)+15:16(s mod 32)
  input  logic [39:0]  select,             // lane j: delay mod 32 in bits 5j+4:5j
  output logic [127:0] tap_early,          // lane j: s[D] in bits 16j+15:16j
  output logic [127:0] tap_late            // lane j: s[D+1]
);

  // WINDOW WORDS
  logic [63:0] word [8];
  logic [15:0] word_start [8];

  for (genvar i = 0; i < 8; i++) begin : g_word
    assign word[i]       = window[64*i +: 64];
    assign word_start[i] = window[64*((i + 1) % 8) +: 16];
  end

  // LANE TAPS
  // Each lane first takes the word that holds s[D], and the first sample of the word after it,
  // which s[D+1] needs only when D is the last sample of its word.
  for (genvar j = 0; j < 8; j++) begin : g_lane
    logic [2:0]  word_select;
    logic [1:0]  sample_select;
    logic [63:0] lane_word;
    logic [15:0] next_start;
    logic [15:0] sample [5];

    assign word_select   = select[5*j + 2 +: 3];
    assign sample_select = select[5*j +: 2];
    assign lane_word     = word[word_select];
    assign next_start    = word_start[word_select];

    for (genvar k = 0; k < 4; k++) begin : g_sample
      assign sample[k] = lane_word[16*k +: 16];
    end
    assign sample[4] = next_start;

    assign tap_early[16*j +: 16] = sample[3'(sample_select)];
    assign tap_late[16*j +: 16]  = sample[3'(sample_select) + 3'd1];
  end

endmodule
