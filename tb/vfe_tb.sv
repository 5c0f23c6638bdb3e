// Self-checking top-level testbench of the vfe block.
`timescale 1ns/1ps

module vfe_tb;

  // SCRIPT OPERATIONS
  // A script line holds an operation and its fields a (24 bits), b, c and d (32 bits each).
  // A read's c holds the error flag in bits 1:0, the check in bits 5:4 and the unspaced bit 8.
  localparam logic [7:0] OP_WRITE = 8'h01;              // address, data, error flag, ring edge after rst_n rises
  localparam logic [7:0] OP_READ = 8'h02;               // address, value, flags, other value
  localparam logic [7:0] OP_FOREIGN = 8'h03;            // packets for other nodes
  localparam logic [7:0] OP_RING_IDLE = 8'h04;          // idle ring cycles
  localparam logic [7:0] OP_CUT_WRITE = 8'h05;          // address, data
  localparam logic [7:0] OP_RING_SYNC = 8'h06;
  localparam logic [7:0] OP_TABLE_WRITE = 8'h07;        // table file
  localparam logic [7:0] OP_TABLE_READ = 8'h08;         // table file
  localparam logic [7:0] OP_RING_RESET = 8'h09;         // ring cycles held
  localparam logic [7:0] OP_PACKET_RING_RESET = 8'h0A;  // address and write bit 16, data, ns after address word, cycles held
  localparam logic [7:0] OP_WRITE_MAIN_RESET = 8'h0B;   // address, data, clk cycles after data word, cycles held
  localparam logic [7:0] OP_SEND = 8'h10;               // emission file, first beat, last beat, marks (first, last, abort)
  localparam logic [7:0] OP_WAIT_BEATS = 8'h11;         // accepted beats since the start
  localparam logic [7:0] OP_WAIT_SOURCE = 8'h12;
  localparam logic [7:0] OP_SET_IDLE = 8'h13;           // percent of idle cycles
  localparam logic [7:0] OP_HOLD = 8'h14;               // clk cycles in which no beat may be taken
  localparam logic [7:0] OP_WAIT_RESULTS = 8'h20;       // results received
  localparam logic [7:0] OP_SET_READY = 8'h21;          // percent of cycles with res_ready high
  localparam logic [7:0] OP_STALL = 8'h22;              // clk cycles of chan_ready low, cycles allowed
  localparam logic [7:0] OP_WAIT_CLK = 8'h30;           // clk cycles
  localparam logic [7:0] OP_WAIT_RING = 8'h31;          // ring cycles
  localparam logic [7:0] OP_MAIN_RESET = 8'h32;         // clk cycles held
  localparam logic [7:0] OP_WAIT_MAIN_RESET = 8'h33;
  localparam logic [7:0] OP_FIGURE = 8'h40;
  localparam logic [7:0] OP_VOID_CLEAR = 8'h50;         // clk cycles from the ring edge to the beat, emission file, phase
  localparam logic [7:0] OP_VOID_CLEAR_END = 8'h51;
  localparam logic [7:0] OP_SAME_TIMING = 8'h52;        // emission, emission to compare it with
  localparam logic [7:0] OP_WAIT_FIGURE = 8'h41;        // largest wait since the previous such line
  localparam logic [7:0] OP_RESULTS = 8'h70;            // results expected in the run
  localparam logic [7:0] OP_END = 8'h7F;

  // Error flag expected on an own packet
  localparam logic [1:0] ERROR_NEVER = 2'd0;
  localparam logic [1:0] ERROR_ALWAYS = 2'd1;
  localparam logic [1:0] ERROR_EITHER = 2'd2;

  // Read data check
  localparam logic [1:0] CHECK_EXACT = 2'd0;
  localparam logic [1:0] CHECK_EITHER_VALUE = 2'd1;
  localparam logic [1:0] CHECK_NONE = 2'd2;

  // Ring word classes
  localparam logic [2:0] WORD_IDLE = 3'd0;
  localparam logic [2:0] WORD_EXACT = 3'd1;
  localparam logic [2:0] WORD_HEADER = 3'd2;
  localparam logic [2:0] WORD_ADDRESS = 3'd3;
  localparam logic [2:0] WORD_DATA = 3'd4;
  localparam logic [2:0] WORD_STATUS = 3'd5;

  localparam logic [4:0] NODE = 5'd6;
  localparam int RING_LATENCY = 12;
  localparam int READ_SPACING = 16;
  localparam int MAIN_RELEASE_CYCLES = 16;      // ring edges after rst_n rises from which packets are carried out
  localparam int BEATS = 8192;
  localparam int EMISSION_LIMIT = 8700;         // clk cycles between emissions that the front end allows
  localparam int SCRIPT_DEPTH = 16384;
  localparam int RESULT_DEPTH = 1024;
  localparam int MESSAGES = 40;

  // CLOCKS AND PORTS
  real clk_period = 12.12;
  real ring_period = 40.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [63:0] chan_data = '0;
  logic chan_valid = 1'b0;
  logic chan_last = 1'b0;
  logic [1:0] chan_user = '0;
  wire chan_ready;
  logic [127:0] img_in_data = '0;
  logic img_in_valid = 1'b0;
  wire [127:0] img_out_data;
  wire img_out_valid;
  wire [31:0] res_data;
  wire res_valid;
  logic res_ready = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  vfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .chan_data(chan_data),
    .chan_valid(chan_valid),
    .chan_ready(chan_ready),
    .chan_last(chan_last),
    .chan_user(chan_user),
    .img_in_data(img_in_data),
    .img_in_valid(img_in_valid),
    .img_out_data(img_out_data),
    .img_out_valid(img_out_valid),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 12.12;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts off the main clock's grid so that the two never keep one phase.
  initial begin
    #7.3;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // RUN STATE
  string test_name = "";
  int seed = 1;
  int errors = 0;
  bit finished = 1'b0;
  bit report_figure = 1'b0;
  bit verbose = 1'b0;
  longint clk_edge = 0;
  longint ring_edge = 0;

  // One xorshift generator for each stream, so that a change in one leaves the others alone
  logic [63:0] source_random = 64'h1;
  logic [63:0] sink_random = 64'h2;
  logic [63:0] image_random = 64'h3;
  logic [63:0] ring_random = 64'h4;

  function automatic logic [63:0] next_random(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MESSAGES)
      $display("ERROR at %0.2f ns (%s): %s", $realtime, test_name, message);
    else if (errors == MESSAGES + 1)
      $display("ERROR further messages suppressed");
  endtask

  // MAIN RESET OBSERVATION
  int main_reset_epoch = 0;
  int main_releases = 0;
  bit main_low_before = 1'b0;
  int edges_since_release = 0;

  always @(negedge rst_n) main_reset_epoch++;
  longint main_rise_edge = 0;
  event main_rose;

  // The first ring_clk edge after rst_n rises is edge 1 of the release.
  always @(posedge rst_n) begin
    main_releases++;
    main_rise_edge = ring_edge;
    -> main_rose;
  end

  // E1 is the first clk edge that samples rst_n high. chan_ready and res_valid stay low through E3,
  // and chan_ready is high in the cycle that ends at E4.
  task automatic check_main_reset();
    if (!rst_n) begin
      if (main_low_before && (chan_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("chan_ready %b and res_valid %b while rst_n is low", chan_ready, res_valid));
      main_low_before = 1'b1;
      edges_since_release = 0;
    end else begin
      if (main_low_before)
        edges_since_release = 1;
      else if (edges_since_release != 0 && edges_since_release < 100)
        edges_since_release++;
      main_low_before = 1'b0;
      if (edges_since_release >= 1 && edges_since_release <= 3 && (chan_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("chan_ready %b and res_valid %b at clk edge %0d after rst_n rose", chan_ready, res_valid,
                       edges_since_release));
      if (edges_since_release == 4 && chan_ready !== 1'b1)
        fail("chan_ready is not high in the first cycle after the main reset ends");
    end
  endtask

  // IMAGE BUS
  logic [128:0] image_history [4];
  int image_filled = 0;

  always @(negedge clk) begin
    image_random = next_random(image_random);
    img_in_data[63:0] = image_random;
    image_random = next_random(image_random);
    img_in_data[127:64] = image_random;
    img_in_valid = image_random[40];
  end

  task automatic check_image_bus();
    if (image_filled >= 2 && {img_out_valid, img_out_data} !== image_history[(clk_edge - 2) % 4])
      fail($sformatf("img_out %b_%h, expected %b_%h from two cycles before", img_out_valid, img_out_data,
                     image_history[(clk_edge - 2) % 4][128], image_history[(clk_edge - 2) % 4][127:0]));
    image_history[clk_edge % 4] = {img_in_valid, img_in_data};
    if (image_filled < 2) image_filled++;
  endtask

  // CHANNEL SOURCE
  typedef struct packed {
    logic [15:0] file;
    logic [15:0] first;
    logic [15:0] last;
    logic mark_first;
    logic mark_last;
    logic abort;              // chan_user[1] on the last beat
  } send_t;

  send_t sends [$];
  send_t sending;
  bit source_active = 1'b0;
  int source_beat = 0;
  int loaded_file = -1;
  int idle_percent = 0;
  logic [63:0] beat_memory [BEATS];
  bit beat_taken = 1'b0;
  longint beats_accepted = 0;
  bit hold_beats = 1'b0;
  longint emission_starts = 0;
  longint last_emission_edge = 0;
  longint emission_cycles = 0;
  bit source_synced = 1'b0;     // ingress has kept a beat 0 since the last main reset
  int source_count = 0;         // count that ingress gives the next beat it keeps

  always @(negedge rst_n) source_synced = 1'b0;

  function automatic string file_name(input string folder, input int number);
    return $sformatf("tests/cases/%s/%02d.hex", folder, number);
  endfunction

  initial begin : source
    forever begin
      @(negedge clk);
      if (chan_valid) begin
        if (!beat_taken) continue;
        if (source_beat == int'(sending.last))
          source_active = 1'b0;
        else
          source_beat++;
      end

      source_random = next_random(source_random);
      chan_valid = 1'b0;
      chan_data = source_random;
      chan_user = source_random[1:0];
      chan_last = source_random[2];

      if (!source_active && sends.size() != 0) begin
        sending = sends.pop_front();
        if (int'(sending.file) != loaded_file) begin
          for (int i = 0; i < BEATS; i++) beat_memory[i] = '0;
          $readmemh(file_name("emissions", int'(sending.file)), beat_memory);
          loaded_file = int'(sending.file);
        end
        source_beat = int'(sending.first);
        source_active = 1'b1;
      end
      if (!source_active) continue;
      if (idle_percent != 0 && int'(source_random[31:24]) % 100 < idle_percent) continue;

      chan_valid = 1'b1;
      chan_data = beat_memory[source_beat];
      chan_user[0] = sending.mark_first && source_beat == int'(sending.first);
      chan_last = sending.mark_last && source_beat == int'(sending.last);

      // The abort flag is the script's on the last beat of a send. Elsewhere it is random, except on
      // the beat that ingress will keep at count 8,191, where it is low so that a base script sees
      // the base revision's behaviour on the ECO revision too.
      if (sending.abort && source_beat == int'(sending.last))
        chan_user[1] = 1'b1;
      else if (source_synced && !chan_user[0] && source_count == BEATS - 1)
        chan_user[1] = 1'b0;
      else
        chan_user[1] = source_random[3];
    end
  end

  task automatic check_beat();
    int count;
    beat_taken = chan_valid && chan_ready === 1'b1;
    if (beat_taken) begin
      beats_accepted++;

      // Beat count as ingress keeps it, dropping beats after a main reset until a beat 0
      if (chan_user[0] && rst_n) source_synced = 1'b1;
      if (source_synced) begin
        count = chan_user[0] ? 0 : source_count;
        source_count = chan_last || count == BEATS - 1 ? 0 : count + 1;
      end

      if (hold_beats) fail("a beat was accepted while CONTROL.accept is 0");
      if (chan_user[0]) begin
        if (emission_starts != 0 && clk_edge - last_emission_edge > emission_cycles)
          emission_cycles = clk_edge - last_emission_edge;
        last_emission_edge = clk_edge;
        emission_starts++;
      end
    end
  endtask

  function automatic bit source_idle();
    return sends.size() == 0 && !source_active && !chan_valid;
  endfunction

  // STREAM TIMING
  // Bounds at the worst legal configuration, from the specification's Throughput section. A wait
  // counts the cycles with chan_valid high and chan_ready low between two beats, and an emission
  // the cycles with chan_valid high from its first beat to the next emission's.
  localparam int WAIT_BOUND = 271;
  localparam int STREAM_EMISSION_BOUND = 16392;

  // A hold of CONTROL.accept or a result stream that is not always ready can hold ingress for
  // longer, so either ends the checks for the rest of the run.
  bit stream_checked = 1'b1;
  longint wait_cycles = 0;
  longint largest_wait = 0;
  longint section_wait = 0;
  longint stream_cycles = 0;
  bit stream_open = 1'b0;
  longint longest_emission = 0;

  task automatic stop_stream_checks();
    stream_checked = 1'b0;
    wait_cycles = 0;
    stream_open = 1'b0;
  endtask

  task automatic check_stream();
    if (!stream_checked || !rst_n) begin
      wait_cycles = 0;
      stream_open = 1'b0;
      return;
    end
    if (!chan_valid) return;

    stream_cycles++;
    if (!beat_taken) begin
      wait_cycles++;
      return;
    end

    if (wait_cycles > WAIT_BOUND)
      fail($sformatf("ingress waited %0d cycles for a beat, over the bound of %0d", wait_cycles, WAIT_BOUND));
    if (wait_cycles > largest_wait) largest_wait = wait_cycles;
    if (wait_cycles > section_wait) section_wait = wait_cycles;
    wait_cycles = 0;

    if (chan_user[0]) begin
      if (stream_open) begin
        if (stream_cycles > STREAM_EMISSION_BOUND)
          fail($sformatf("an emission took %0d cycles of the stream, over the bound of %0d", stream_cycles,
                         STREAM_EMISSION_BOUND));
        if (stream_cycles > longest_emission) longest_emission = stream_cycles;
      end
      stream_cycles = 0;
      stream_open = 1'b1;
    end
  endtask

  // RESULT SINK
  logic [31:0] expected [RESULT_DEPTH];
  int results_expected = 0;
  int results_seen = 0;
  int results_matched = 0;
  int ready_percent = 100;
  bit result_pending = 1'b0;
  logic [31:0] result_held = '0;
  int result_epoch = 0;

  always @(negedge clk) begin
    sink_random = next_random(sink_random);
    res_ready = ready_percent >= 100 || int'(sink_random[15:8]) % 100 < ready_percent;
  end

  task automatic check_result();
    if (res_valid === 1'b1 && $isunknown(res_data))
      fail($sformatf("res_data %h has unknown bits while res_valid is high", res_data));

    // A result offered and not taken stays offered and unchanged, unless a main reset intervenes.
    if (result_pending && result_epoch == main_reset_epoch && rst_n && (res_valid !== 1'b1 || res_data !== result_held))
      fail($sformatf("result %h withdrawn or changed to %b_%h before it was taken", result_held, res_valid, res_data));
    result_pending = res_valid === 1'b1 && !res_ready;
    result_held = res_data;
    result_epoch = main_reset_epoch;

    if (res_valid === 1'b1 && res_ready) begin
      if (results_seen >= results_expected)
        fail($sformatf("result %0d (%h) is more than the %0d expected", results_seen, res_data, results_expected));
      else if (res_data !== expected[results_seen])
        fail($sformatf("result %0d is %h, expected %h (%s)", results_seen, res_data, expected[results_seen],
                       result_fields(res_data, expected[results_seen])));
      else
        results_matched++;
      results_seen++;
    end
  endtask

  always @(posedge clk) begin
    clk_edge++;
    check_main_reset();
    check_image_bus();
    check_beat();
    check_stream();
    check_result();
  end

  function automatic string result_fields(input logic [31:0] seen, input logic [31:0] wanted);
    return {$sformatf("velocity %0d/%0d angle %0d/%0d segment %0d/%0d ", $signed(seen[15:0]), $signed(wanted[15:0]),
                      seen[18:16], wanted[18:16], seen[20:19], wanted[20:19]),
            $sformatf("integer_lag %b/%b no_match %b/%b parity %b/%b score %0d/%0d", seen[21], wanted[21], seen[22],
                      wanted[22], seen[23], wanted[23], seen[31:24], wanted[31:24])};
  endfunction

  // RING DRIVER
  localparam logic [3:0] ITEM_WRITE = 4'd1;
  localparam logic [3:0] ITEM_READ = 4'd2;
  localparam logic [3:0] ITEM_FOREIGN = 4'd3;
  localparam logic [3:0] ITEM_IDLE = 4'd4;
  localparam logic [3:0] ITEM_CUT = 4'd5;
  localparam logic [3:0] ITEM_RING_RESET = 4'd6;
  localparam logic [3:0] ITEM_PACKET_RING_RESET = 4'd7;
  localparam logic [3:0] ITEM_WRITE_MAIN_RESET = 4'd8;
  localparam logic [3:0] ITEM_WRITE_AFTER_RELEASE = 4'd9;

  typedef struct packed {
    logic [3:0] kind;
    logic [15:0] address;
    logic [15:0] data;        // write data or expected read value
    logic [15:0] other;       // second value a read may return
    logic [1:0] error;
    logic [1:0] check;
    logic unspaced;           // read sent without the minimum spacing
    logic write;
    logic [31:0] count;
    logic [31:0] offset;
  } ring_item_t;

  ring_item_t ring_items [$];
  bit ring_busy = 1'b0;
  logic [2:0] drive_class = WORD_IDLE;
  logic [7:0] drive_packet = '0;
  longint last_read_edge = -1000;
  longint last_word_edge = 0;
  int ring_reset_epoch = 0;
  int packet_count = 0;

  // Own packets by number, kept for the response check
  logic packet_write [256];
  logic [15:0] packet_address [256];
  logic [15:0] packet_data [256];
  logic [15:0] packet_other [256];
  logic [15:0] packet_status [256];
  logic [1:0] packet_error [256];
  logic [1:0] packet_check [256];
  logic [15:0] packet_returned [256];
  int packets_checked = 0;
  int packets_lost = 0;
  int reads_checked = 0;

  always @(negedge ring_rst_n) ring_reset_epoch++;

  function automatic logic [15:0] random_word();
    ring_random = next_random(ring_random);
    return ring_random[31:16];
  endfunction

  task automatic drive_word(input logic valid, input logic [15:0] data, input logic [2:0] kind, input logic [7:0] packet);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data = valid ? data : random_word();
    drive_class = valid ? kind : WORD_IDLE;
    drive_packet = packet;
  endtask

  task automatic drive_foreign();
    logic [15:0] header;
    header = random_word();
    if (header[15:11] == NODE) header[15:11] = NODE + 5'd1;
    drive_word(1'b1, header, WORD_EXACT, 8'd0);
    repeat (3) drive_word(1'b1, random_word(), WORD_EXACT, 8'd0);
  endtask

  // The driver runs at falling edges, so the next word it drives is sampled at edge ring_edge + 2.
  task automatic space_read();
    while (ring_edge + 2 - last_read_edge < READ_SPACING) begin
      if (ring_edge + 2 - last_read_edge <= READ_SPACING - 4)
        drive_foreign();
      else
        drive_word(1'b0, '0, WORD_IDLE, 8'd0);
    end
  endtask

  // A packet of three words is cut short, so it is forwarded unchanged and gets no number.
  // hook 1 starts a ring reset after the address word and hook 2 a main reset after the data word.
  task automatic drive_packet_words(input ring_item_t item, input int words, input int hook);
    logic [7:0] number;
    logic [15:0] header;
    logic [15:0] status;
    number = packet_count[7:0];
    header = random_word();
    header[15:10] = {NODE, item.write};
    status = random_word() & 16'h3FFF;
    if (words == 4) begin
      packet_count++;
      packet_write[number] = item.write;
      packet_address[number] = item.address;
      packet_data[number] = item.data;
      packet_other[number] = item.other;
      packet_status[number] = status;
      packet_error[number] = item.error;
      packet_check[number] = item.check;
    end
    if (!item.write) last_read_edge = ring_edge + 2;
    drive_word(1'b1, header, words == 4 ? WORD_HEADER : WORD_EXACT, number);
    drive_word(1'b1, item.address, words == 4 ? WORD_ADDRESS : WORD_EXACT, number);
    if (hook == 1) ring_reset_after(ring_period / 2.0 + real'(item.offset));
    drive_word(1'b1, item.write ? item.data : random_word(), words == 4 ? WORD_DATA : WORD_EXACT, number);
    if (hook == 2) main_reset_after(ring_period / 2.0 + 0.5 + real'(item.offset) * clk_period, int'(item.count));
    if (words == 4) drive_word(1'b1, status, WORD_STATUS, number);
  endtask

  // Other nodes' words keep arriving while the ring reset is held. With R1 the first ring edge
  // that samples ring_rst_n high, the node leaves reset after R2, and the next packet's header
  // is sampled at R4, the first cycle after that.
  task automatic hold_ring_reset(input int cycles);
    repeat (cycles) drive_word(1'b1, random_word(), WORD_EXACT, 8'd0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b0;
    drive_class = WORD_IDLE;
    repeat (2) drive_word(1'b0, '0, WORD_IDLE, 8'd0);
    last_read_edge = -1000;
  endtask

  // Called at a falling edge: idle words until the next word is the one sampled at the given edge
  task automatic idle_until(input longint target);
    if (ring_edge + 2 > target) fail($sformatf("ring edge %0d had passed before its packet was due", target));
    while (ring_edge + 2 < target) drive_word(1'b0, '0, WORD_IDLE, 8'd0);
  endtask

  task automatic ring_reset_after(input real delay);
    fork
      begin
        #(delay);
        ring_rst_n = 1'b0;
      end
    join_none
  endtask

  task automatic main_reset_after(input real delay, input int cycles);
    fork
      begin
        #(delay);
        rst_n = 1'b0;
        repeat (cycles) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
  endtask

  initial begin : ring_driver
    ring_item_t item;
    int releases;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) drive_word(1'b0, '0, WORD_IDLE, 8'd0);
    forever begin
      if (ring_items.size() == 0) begin
        ring_busy = 1'b0;
        drive_word(1'b0, '0, WORD_IDLE, 8'd0);
        continue;
      end
      ring_busy = 1'b1;
      item = ring_items.pop_front();
      case (item.kind)
        ITEM_WRITE: drive_packet_words(item, 4, 0);
        ITEM_READ: begin
          if (!item.unspaced) space_read();
          drive_packet_words(item, 4, 0);
        end
        ITEM_FOREIGN: drive_foreign();
        ITEM_IDLE: repeat (item.count) drive_word(1'b0, '0, WORD_IDLE, 8'd0);
        ITEM_CUT: begin
          drive_packet_words(item, 3, 0);
          drive_word(1'b0, '0, WORD_IDLE, 8'd0);
        end
        ITEM_RING_RESET: begin
          @(negedge ring_clk);
          ring_rst_n = 1'b0;
          ring_in_valid = 1'b1;
          ring_in_data = random_word();
          drive_class = WORD_EXACT;
          hold_ring_reset(int'(item.count) - 1);
        end
        ITEM_PACKET_RING_RESET: begin
          if (!item.write) space_read();
          drive_packet_words(item, 4, 1);
          while (ring_rst_n) drive_word(1'b0, '0, WORD_IDLE, 8'd0);
          hold_ring_reset(int'(item.count));
        end
        ITEM_WRITE_AFTER_RELEASE: begin
          drive_word(1'b0, '0, WORD_IDLE, 8'd0);
          if (!rst_n) begin
            @(main_rose);
            @(negedge ring_clk);
          end
          idle_until(main_rise_edge + longint'(item.count));
          drive_packet_words(item, 4, 0);
        end
        ITEM_WRITE_MAIN_RESET: begin
          // Earlier packets leave first, since a main reset flags every packet still in the node.
          repeat (RING_LATENCY + 4) drive_word(1'b0, '0, WORD_IDLE, 8'd0);
          releases = main_releases;
          drive_packet_words(item, 4, 2);
          while (main_releases == releases) drive_word(1'b0, '0, WORD_IDLE, 8'd0);
          idle_until(main_rise_edge + MAIN_RELEASE_CYCLES);
        end
        default: fail($sformatf("unknown ring item %0d", item.kind));
      endcase
      last_word_edge = ring_edge + 1;
    end
  end

  // RING MONITOR
  logic [15:0] history_data [16];
  logic history_valid [16];
  logic [2:0] history_class [16];
  logic [7:0] history_packet [16];
  logic history_in_reset [16];
  int history_epoch [16];

  always @(posedge ring_clk) begin
    int slot;
    int old;
    bit lost;
    logic [7:0] number;
    ring_edge++;
    slot = int'(ring_edge % 16);
    old = int'((ring_edge - RING_LATENCY - 1) % 16);

    // The word sampled 13 edges ago leaves after edge 12 and is seen here before this edge acts.
    if (ring_edge > RING_LATENCY + 1) begin
      lost = history_in_reset[old] || history_epoch[old] != ring_reset_epoch || !ring_rst_n;
      number = history_packet[old];
      if (lost || !history_valid[old]) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is %b where no word is due", ring_out_valid));
        if (lost && history_valid[old] && history_class[old] == WORD_STATUS) packets_lost++;
      end else if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring_out_valid is %b, expected the word %h sampled 12 cycles before", ring_out_valid,
                       history_data[old]));
      end else begin
        case (history_class[old])
          WORD_DATA: packet_returned[number] = ring_out_data;
          WORD_STATUS: check_packet(number, ring_out_data);
          default:
            if (ring_out_data !== history_data[old])
              fail($sformatf("ring_out_data %h, expected %h forwarded unchanged", ring_out_data, history_data[old]));
        endcase
      end
    end

    history_data[slot] = ring_in_data;
    history_valid[slot] = ring_in_valid;
    history_class[slot] = drive_class;
    history_packet[slot] = drive_packet;
    history_in_reset[slot] = !ring_rst_n;
    history_epoch[slot] = ring_reset_epoch;
  end

  task automatic check_packet(input logic [7:0] number, input logic [15:0] status);
    logic error;
    logic [15:0] data;
    string what;
    error = status[14];
    data = packet_returned[number];
    if (packet_write[number])
      what = $sformatf("write of %h", packet_address[number]);
    else
      what = $sformatf("read of %h", packet_address[number]);
    packets_checked++;
    if (verbose)
      $display("%0.2f ns: %s returned data %h status %h", $realtime, what, data, status);
    if (status[15] !== 1'b1 || status[13:0] !== packet_status[number][13:0])
      fail($sformatf("%s: status word %h, expected %b1_%h", what, status, error, packet_status[number][13:0]));
    if (packet_error[number] == ERROR_NEVER && error !== 1'b0)
      fail($sformatf("%s answered with the error flag", what));
    if (packet_error[number] == ERROR_ALWAYS && error !== 1'b1)
      fail($sformatf("%s answered without the error flag", what));
    if (packet_write[number]) begin
      if (data !== packet_data[number])
        fail($sformatf("%s: data word %h, expected %h unchanged", what, data, packet_data[number]));
    end else if (error) begin
      if (data !== 16'h0000)
        fail($sformatf("%s with the error flag returned %h, expected 0", what, data));
    end else begin
      reads_checked++;
      if (packet_check[number] == CHECK_EXACT && data !== packet_data[number])
        fail($sformatf("%s returned %h, expected %h", what, data, packet_data[number]));
      if (packet_check[number] == CHECK_EITHER_VALUE && data !== packet_data[number] && data !== packet_other[number])
        fail($sformatf("%s returned %h, expected %h or %h", what, data, packet_data[number], packet_other[number]));
    end
  endtask

  function automatic bit ring_quiet();
    return ring_items.size() == 0 && !ring_busy && ring_edge >= last_word_edge + RING_LATENCY + 2;
  endfunction

  // ECO REVISION CHECKS
  // The steps come from the committed eco cases, which tests/make_cases.py writes.

  // First and last beat of every emission, and its cycles with chan_ready low
  longint eco_edge = 0;
  realtime eco_clk_time = 0.0;
  longint emission_first [$];
  longint emission_last [$];
  int low_start [$];
  int low_offset [$];

  always @(posedge clk) begin
    eco_edge++;
    eco_clk_time = $realtime;
    if (chan_valid && chan_ready === 1'b1) begin
      if (chan_user[0]) begin
        emission_first.push_back(eco_edge);
        emission_last.push_back(eco_edge);
        low_start.push_back(low_offset.size());
      end else if (emission_first.size() != 0) begin
        emission_last[$] = eco_edge;
      end
    end
    if (chan_ready !== 1'b1 && emission_first.size() != 0)
      low_offset.push_back(int'(eco_edge - emission_first[$]));
  end

  // Emissions are numbered from 1 in the order of their first beats.
  task automatic same_timing(input int number, input int reference);
    int index [2];
    longint cycles [2];
    int low [2];
    int low_end [2];
    int low_cycles [2];
    index[0] = number - 1;
    index[1] = reference - 1;
    for (int i = 0; i < 2; i++) begin
      if (index[i] < 0 || index[i] >= emission_first.size()
          || (index[i] + 1 == emission_first.size() && !source_idle())) begin
        fail($sformatf("emission %0d has not been sent in full for the timing comparison", index[i] + 1));
        return;
      end
      cycles[i] = emission_last[index[i]] - emission_first[index[i]] + 1;
      low[i] = low_start[index[i]];
      low_end[i] = index[i] + 1 < emission_first.size() ? low_start[index[i] + 1] : low_offset.size();
      while (low_end[i] > low[i] && low_offset[low_end[i] - 1] >= cycles[i]) low_end[i]--;
      low_cycles[i] = low_end[i] - low[i];
    end

    if (cycles[0] != cycles[1])
      fail($sformatf("emission %0d took %0d cycles, emission %0d %0d", number, cycles[0], reference, cycles[1]));
    while (low[0] < low_end[0] || low[1] < low_end[1]) begin
      if (low[0] == low_end[0] || (low[1] < low_end[1] && low_offset[low[1]] < low_offset[low[0]])) begin
        fail($sformatf("chan_ready is low in cycle %0d of emission %0d, but not of emission %0d", low_offset[low[1]],
                       reference, number));
        break;
      end
      if (low[1] == low_end[1] || low_offset[low[0]] < low_offset[low[1]]) begin
        fail($sformatf("chan_ready is low in cycle %0d of emission %0d, but not of emission %0d", low_offset[low[0]],
                       number, reference));
        break;
      end
      low[0]++;
      low[1]++;
    end
    $display("emission %0d: %0d cycles with chan_ready low in %0d; emission %0d: %0d cycles with chan_ready low in %0d",
             number, cycles[0], low_cycles[0], reference, cycles[1], low_cycles[1]);
  endtask

  // CLEAR SWEEP
  // Every step starts at a ring edge of a fixed phase to clk, so the clear always crosses in the
  // same number of clk cycles, and moving the voiding beat by one cycle moves the clear by one
  // cycle against the void's count. The count comes only in every other clk cycle, as the
  // sequence end follows the lanes' alternating slots, so a second phase is taken from the
  // neighbours of the first (the clocks meet on a 40 ps grid and repeat every 12.12 us) whose
  // edges fall in cycles of the other parity.
  realtime sweep_phase [2] = '{-1.0, -1.0};
  bit sweep_parity [2];
  int sweep_steps = 0;
  int sweep_before [2] = '{0, 0};  // steps whose clear came before the count
  int sweep_after [2] = '{0, 0};   // steps whose clear came in the cycle of the count or later

  function automatic bit sweep_edge(input int phase_class, input realtime phase);
    bit parity;
    parity = eco_edge[0];
    if (sweep_phase[phase_class] >= 0.0)
      return phase > sweep_phase[phase_class] - 0.002 && phase < sweep_phase[phase_class] + 0.002;
    if (phase_class == 0 && phase > 0.2 * clk_period && phase < 0.4 * clk_period) begin
      sweep_phase[0] = phase;
      sweep_parity[0] = parity;
      return 1'b1;
    end
    if (phase_class == 1 && sweep_phase[0] >= 0.0 && parity != sweep_parity[0] && phase > sweep_phase[0] - 0.1
        && phase < sweep_phase[0] + 0.1) begin
      sweep_phase[1] = phase;
      sweep_parity[1] = parity;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic void_clear(input int beat_delay, input int file, input int phase_class);
    send_t beat;
    longint start;
    longint reference;
    longint target;
    logic [7:0] control_number;
    logic [15:0] control;
    logic [15:0] sequences;
    string step;

    sweep_steps++;
    step = $sformatf("clear sweep step %0d (phase %0d, beat %0d cycles after the ring edge)", sweep_steps,
                     phase_class, beat_delay);
    start = eco_edge;
    while (!ring_quiet() || !source_idle()) @(posedge ring_clk);
    do begin
      @(posedge ring_clk);
      if (eco_edge - start > 20000) begin
        fail($sformatf("%s: no ring edge came at the sweep's phase", step));
        finish_run();
      end
    end while (!sweep_edge(phase_class, $realtime - eco_clk_time));
    if (eco_edge[0] != sweep_parity[phase_class])
      fail($sformatf("%s: the ring edge is in a clk cycle of the other parity", step));

    // Clear
    reference = eco_edge;
    target = reference + longint'(beat_delay);
    push_item(ITEM_WRITE, 16'h0000, 16'h0003, '0, ERROR_NEVER, CHECK_NONE, 1'b0, 1'b1, 0, 0);

    // One beat with both marks at count 0, an empty sequence that the held flag voids
    while (eco_edge < target - 1) begin
      @(posedge clk);
      #(clk_period / 4.0);
    end
    beat.file = 16'(file);
    beat.first = '0;
    beat.last = '0;
    beat.mark_first = 1'b1;
    beat.mark_last = 1'b1;
    beat.abort = 1'b0;
    sends.push_back(beat);
    do @(posedge ring_clk); while (!ring_quiet() || eco_edge < target + 100);
    if (emission_first.size() == 0 || emission_first[$] != target)
      fail($sformatf("%s: the beat was not taken at clk edge %0d", step, target));

    // Read back
    control_number = packet_count[7:0];
    push_item(ITEM_READ, 16'h0000, '0, '0, ERROR_NEVER, CHECK_NONE, 1'b0, 1'b0, 0, 0);
    push_item(ITEM_READ, 16'h0013, '0, '0, ERROR_NEVER, CHECK_NONE, 1'b0, 1'b0, 0, 0);
    do @(posedge ring_clk); while (!ring_quiet());
    control = packet_returned[control_number];
    sequences = packet_returned[control_number + 8'd1];
    if (verbose) $display("%s: CONTROL %h, SEQUENCES %0d", step, control, sequences);

    if (control === 16'h0005 && sequences === 16'd1) begin
      if (sweep_after[phase_class] != 0)
        fail($sformatf("%s: the clear came before the count, though it came after it in an earlier step", step));
      sweep_before[phase_class]++;
    end else if (control === 16'h0001 && sequences === 16'd0) begin
      sweep_after[phase_class]++;
    end else begin
      fail($sformatf("%s: CONTROL %h and SEQUENCES %0d, expected the void in both (0005, 1) or in neither (0001, 0)",
                     step, control, sequences));
    end
  endtask

  task automatic void_clear_end();
    for (int i = 0; i < 2; i++) begin
      $display("clear sweep, phase %0d: the void counted after %0d clears and cleared by %0d", i, sweep_before[i],
               sweep_after[i]);
      if (sweep_before[i] == 0 || sweep_after[i] == 0)
        fail($sformatf("the clear sweep at phase %0d did not reach both sides of the void's count", i));
    end
  endtask

  // SEQUENCER
  logic [127:0] script [SCRIPT_DEPTH];
  logic [31:0] table_seeds [1024];

  task automatic push_item(input logic [3:0] kind, input logic [15:0] address, input logic [15:0] data,
                           input logic [15:0] other, input logic [1:0] error, input logic [1:0] check,
                           input logic unspaced, input logic write, input logic [31:0] count, input logic [31:0] offset);
    ring_item_t item;
    item.kind = kind;
    item.address = address;
    item.data = data;
    item.other = other;
    item.error = error;
    item.check = check;
    item.unspaced = unspaced;
    item.write = write;
    item.count = count;
    item.offset = offset;
    ring_items.push_back(item);
  endtask

  task automatic load_table(input int number);
    for (int i = 0; i < 1024; i++) table_seeds[i] = 'x;
    $readmemh(file_name("tables", number), table_seeds);
    for (int i = 0; i < 1024; i++)
      if ($isunknown(table_seeds[i])) begin
        fail($sformatf("delay table %s has no seed %0d", file_name("tables", number), i));
        finish_run();
      end
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("results compared: %0d of %0d expected, %0d matched", results_seen, results_expected, results_matched);
    $display("ring packets checked: %0d (reads %0d), lost to ring resets: %0d, sent: %0d", packets_checked,
             reads_checked, packets_lost, packet_count);
    $display("beats accepted: %0d, emissions started: %0d", beats_accepted, emission_starts);
    if (results_seen != results_expected)
      fail($sformatf("%0d results received, %0d expected", results_seen, results_expected));
    if (packets_checked + packets_lost != packet_count)
      fail($sformatf("%0d own packets sent, %0d answered and %0d lost", packet_count, packets_checked, packets_lost));
    if (report_figure) begin
      if (emission_cycles > EMISSION_LIMIT)
        fail($sformatf("an emission took %0d cycles, over the front end's %0d", emission_cycles, EMISSION_LIMIT));
      $display("FIGURE emission_cycles %0d", emission_cycles);
    end
    $display("FIGURE max_wait_cycles %0d", largest_wait);
    $display("FIGURE max_stream_emission_cycles %0d", longest_emission);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;

    // The simulator ends the time step after $finish, so the caller must not go on.
    wait (1'b0);
  endtask

  initial begin : sequencer
    logic [127:0] entry;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    longint target;
    longint low_cycles;
    longint start;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      source_random = 64'h9E3779B97F4A7C15 ^ 64'(seed);
      sink_random = 64'hC2B2AE3D27D4EB4F ^ 64'(seed);
      image_random = 64'h165667B19E3779F9 ^ 64'(seed);
      ring_random = 64'hD6E8FEB86659FD93 ^ 64'(seed);
    end
    for (int i = 0; i < SCRIPT_DEPTH; i++) script[i] = '0;
    for (int i = 0; i < RESULT_DEPTH; i++) expected[i] = '0;
    $readmemh($sformatf("tests/cases/%s/script.hex", test_name), script);
    $readmemh($sformatf("tests/cases/%s/results.hex", test_name), expected);
    if (script[0][127:120] != OP_RESULTS) begin
      fail($sformatf("tests/cases/%s/script.hex is missing or does not start with the result count", test_name));
      finish_run();
    end

    // Power-up reset of the main domain; the ring driver releases its own.
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait (ring_rst_n);
    repeat (8) @(posedge ring_clk);

    for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
      entry = script[pc];
      op = entry[127:120];
      a = entry[119:96];
      b = entry[95:64];
      c = entry[63:32];
      d = entry[31:0];
      case (op)
        OP_RESULTS: begin
          results_expected = int'(a);
          if (results_expected > RESULT_DEPTH) fail("more results than the bench holds");
        end
        OP_WRITE: begin
          if (a[15:0] == 16'h0000 && !b[0]) stop_stream_checks();
          push_item(d != 0 ? ITEM_WRITE_AFTER_RELEASE : ITEM_WRITE, a[15:0], b[15:0], '0, c[1:0], CHECK_NONE,
                    1'b0, 1'b1, d, 0);
        end
        OP_READ: push_item(ITEM_READ, a[15:0], b[15:0], d[15:0], c[1:0], c[5:4], c[8], 1'b0, 0, 0);
        OP_FOREIGN: repeat (a) push_item(ITEM_FOREIGN, '0, '0, '0, '0, '0, 1'b0, 1'b0, 0, 0);
        OP_RING_IDLE: push_item(ITEM_IDLE, '0, '0, '0, '0, '0, 1'b0, 1'b0, 32'(a), 0);
        OP_CUT_WRITE: push_item(ITEM_CUT, a[15:0], b[15:0], '0, ERROR_EITHER, CHECK_NONE, 1'b0, 1'b1, 0, 0);
        OP_RING_SYNC: begin
          start = clk_edge;
          while (!ring_quiet()) begin
            @(posedge ring_clk);
            if (clk_edge - start > 2_000_000) begin
              fail("timed out waiting for the ring to drain");
              finish_run();
            end
          end
        end
        OP_TABLE_WRITE, OP_TABLE_READ: begin
          load_table(int'(a));
          for (int i = 0; i < 1024; i++)
            for (int half = 0; half < 2; half++)
              if (op == OP_TABLE_WRITE)
                push_item(ITEM_WRITE, 16'h1000 + 16'(2 * i + half), table_seeds[i][16 * half +: 16], '0,
                          ERROR_NEVER, CHECK_NONE, 1'b0, 1'b1, 0, 0);
              else
                push_item(ITEM_READ, 16'h1000 + 16'(2 * i + half), table_seeds[i][16 * half +: 16], '0,
                          ERROR_NEVER, CHECK_EXACT, 1'b0, 1'b0, 0, 0);
        end
        OP_RING_RESET: push_item(ITEM_RING_RESET, '0, '0, '0, '0, '0, 1'b0, 1'b0, 32'(a), 0);
        OP_PACKET_RING_RESET:
          push_item(ITEM_PACKET_RING_RESET, a[15:0], b[15:0], '0, ERROR_EITHER, CHECK_NONE, 1'b0, a[16], d, c);
        OP_WRITE_MAIN_RESET:
          push_item(ITEM_WRITE_MAIN_RESET, a[15:0], b[15:0], '0, ERROR_EITHER, CHECK_NONE, 1'b0, 1'b1, d, c);
        OP_SEND: begin
          send_t item;
          item.file = a[15:0];
          item.first = b[15:0];
          item.last = c[15:0];
          item.mark_first = d[0];
          item.mark_last = d[1];
          item.abort = d[2];
          sends.push_back(item);
        end
        OP_WAIT_BEATS: begin
          target = longint'(a);
          start = clk_edge;
          while (beats_accepted < target) begin
            @(negedge clk);
            if (clk_edge - start > 400_000) begin
              fail($sformatf("timed out with %0d beats accepted, waiting for %0d", beats_accepted, target));
              finish_run();
            end
          end
        end
        OP_WAIT_SOURCE: begin
          start = clk_edge;
          while (!source_idle()) begin
            @(negedge clk);
            if (clk_edge - start > 2_000_000) begin
              fail($sformatf("timed out with %0d beats accepted, waiting for the source to finish", beats_accepted));
              finish_run();
            end
          end
        end
        OP_SET_IDLE: idle_percent = int'(a);
        OP_HOLD: begin
          stop_stream_checks();
          hold_beats = 1'b1;
          repeat (a) @(negedge clk);
          hold_beats = 1'b0;
        end
        OP_WAIT_RESULTS: begin
          start = clk_edge;
          while (results_seen < int'(a)) begin
            @(negedge clk);
            if (clk_edge - start > 400_000) begin
              fail($sformatf("timed out with %0d results received, waiting for %0d", results_seen, a));
              finish_run();
            end
          end
        end
        OP_SET_READY: begin
          ready_percent = int'(a);
          if (ready_percent < 100) stop_stream_checks();
        end
        OP_STALL: begin
          stop_stream_checks();
          ready_percent = 0;
          low_cycles = 0;
          start = clk_edge;
          while (low_cycles < longint'(a)) begin
            @(negedge clk);
            low_cycles = chan_valid && chan_ready === 1'b0 ? low_cycles + 1 : 0;
            if (clk_edge - start > longint'(b)) begin
              fail($sformatf("chan_ready never stayed low for %0d cycles in a result stall of %0d cycles", a, b));
              break;
            end
          end
        end
        OP_WAIT_CLK: repeat (a) @(negedge clk);
        OP_WAIT_RING: repeat (a) @(posedge ring_clk);
        OP_MAIN_RESET: begin
          @(negedge clk);
          main_reset_after(0.0, int'(a));
        end
        OP_WAIT_MAIN_RESET: begin
          @(negedge clk);
          while (!rst_n || edges_since_release < 6) @(negedge clk);
        end
        OP_FIGURE: report_figure = 1'b1;
        OP_VOID_CLEAR: void_clear(int'(a), int'(b), int'(c));
        OP_VOID_CLEAR_END: void_clear_end();
        OP_SAME_TIMING: same_timing(int'(a), int'(b));
        OP_WAIT_FIGURE: begin
          if (!stream_checked)
            fail("the script gives a wait figure after the stream checks were stopped");
          else if (section_wait != longint'(a))
            fail($sformatf("the largest wait since the last figure was %0d cycles, derived %0d", section_wait, a));
          section_wait = 0;
        end
        OP_END: begin
          if (int'(a) != results_expected) fail("the script's result counts disagree");
          while (!ring_quiet()) @(posedge ring_clk);
          finish_run();
        end
        default: begin
          fail($sformatf("script line %0d holds unknown operation %h", pc, op));
          finish_run();
        end
      endcase
    end
    fail("the script has no end");
    finish_run();
  end

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 6000.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", limit_us));
    finish_run();
  end

endmodule
