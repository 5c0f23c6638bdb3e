// PEAK UNIT
// Each gate's open cycles are compared with the load cycles of the peak unit's register table,
// worked out here from the unit's ports: the lag scan, the hand-off and the result pushed.
module vfe_peak_gate_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         lag_update,
  input logic [287:0] correlation,
  input logic [287:0] energy_newest,
  input logic [287:0] energy_previous,
  input logic         push,              // result word into the FIFO
  input logic [31:0]  push_data,
  input logic         previous_enable,
  input logic [7:0]   best_enable,
  input logic [7:0]   upper_enable,
  input logic [7:0]   bank_enable,
  input logic         work_enable,
  input logic         operand_enable
);

  localparam logic signed [4:0] FIRST_LAG = -5'sd8;
  localparam logic signed [4:0] LAST_LAG = 5'sd8;
  localparam int INTEGER_LAG_BIT = 21;

  function automatic logic [3:0] distance(input logic signed [4:0] lag);
    return lag < 0 ? 4'(-lag) : 4'(lag);
  endfunction

  // Normalization steps until bit 35 is set: 8 bits while the top byte is 0, else 1 bit.
  function automatic int normalize_steps(input logic [35:0] value);
    int steps = 0;
    while (!value[35]) begin
      value = (value[35:28] == 8'd0) ? value << 8 : value << 1;
      steps++;
    end
    return steps;
  endfunction

  function automatic int max3(input int a, input int b, input int c);
    int larger = a > b ? a : b;
    return larger > c ? larger : c;
  endfunction

  // GATES OPEN
  logic       previous_open;
  logic [7:0] best_open;
  logic [7:0] upper_open;
  logic [7:0] bank_open;
  logic       work_open;
  logic       operand_open;

  assign previous_open = previous_enable || scan_en;
  assign best_open = best_enable | {8{scan_en}};
  assign upper_open = upper_enable | {8{scan_en}};
  assign bank_open = bank_enable | {8{scan_en}};
  assign work_open = work_enable || scan_en;
  assign operand_open = operand_enable || scan_en;

  // LAG SCAN
  logic signed [4:0] lag;
  logic signed [4:0] best_lag [8];
  logic signed [35:0] best_value [8];
  logic [35:0] best_newest [8];
  logic [35:0] best_previous [8];
  logic [7:0] replaces;                  // this lag becomes the angle's best
  logic [7:0] after_best;                // the last lag of this scan became the best

  for (genvar angle = 0; angle < 8; angle++) begin : g_rule
    logic signed [35:0] value;

    assign value = correlation[36 * angle +: 36];
    assign replaces[angle] = lag == FIRST_LAG || value > best_value[angle]
      || (value == best_value[angle] && distance(lag) < distance(best_lag[angle]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= FIRST_LAG;
      after_best <= '0;
    end else if (lag_update) begin
      lag <= (lag == LAST_LAG) ? FIRST_LAG : lag + 5'sd1;
      after_best <= replaces;
    end
  end

  always_ff @(posedge clk) begin
    for (int angle = 0; angle < 8; angle++) begin
      if (lag_update && replaces[angle]) begin
        best_value[angle] <= correlation[36 * angle +: 36];
        best_newest[angle] <= energy_newest[36 * angle +: 36];
        best_previous[angle] <= energy_previous[36 * angle +: 36];
        best_lag[angle] <= lag;
      end
    end
  end

  // HAND-OFF
  logic scan_finished;
  logic bank_busy;
  logic handoff;

  assign handoff = scan_finished && !bank_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_finished <= 1'b0;
      bank_busy <= 1'b0;
    end else begin
      if (lag_update && lag == LAST_LAG) begin
        scan_finished <= 1'b1;
      end else if (handoff) begin
        scan_finished <= 1'b0;
      end
      if (handoff) begin
        bank_busy <= 1'b1;
      end else if (push) begin
        bank_busy <= 1'b0;
      end
    end
  end

  // SCORE AND REFINEMENT LOADS
  // Counted over each segment from the hand-off to the push of its result word.
  int work_expected;
  int operand_scored;
  int work_segment;
  int operand_segment;
  int operand_expected;

  assign operand_expected = operand_scored + 1 + (push_data[INTEGER_LAG_BIT] ? 0 : 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_expected <= 0;
      operand_scored <= 0;
      work_segment <= 0;
      operand_segment <= 0;
    end else if (handoff) begin
      automatic int work = 2;
      automatic int operand = 0;
      for (int angle = 0; angle < 8; angle++) begin
        if (best_value[angle] <= 0 || best_newest[angle] == 0 || best_previous[angle] == 0) begin
          work += 2;
        end else begin
          work += 3 + max3(normalize_steps(best_value[angle]), normalize_steps(best_newest[angle]),
                           normalize_steps(best_previous[angle]));
          operand += 2;
        end
      end
      work_expected <= work;
      operand_scored <= operand;
      work_segment <= 0;
      operand_segment <= 0;
    end else begin
      work_segment <= work_segment + int'(work_open);
      operand_segment <= operand_segment + int'(operand_open);
    end
  end

  // LOAD CYCLES
  previous_every_lag : assert property (@(posedge clk) disable iff (!rst_n)
    previous_open == lag_update)
    else $error("GATE FAIL previous: open %0b, lag update %0b", $sampled(previous_open),
                $sampled(lag_update));

  for (genvar angle = 0; angle < 8; angle++) begin : g_check
    best_on_replace : assert property (@(posedge clk) disable iff (!rst_n)
      best_open[angle] == (lag_update && replaces[angle]))
      else $error("GATE FAIL best[%0d]: open %0b at lag %0d, replaces %0b", angle,
                  $sampled(best_open[angle]), $sampled(lag), $sampled(lag_update && replaces[angle]));

    upper_after_best : assert property (@(posedge clk) disable iff (!rst_n)
      upper_open[angle] == (lag_update && !replaces[angle] && after_best[angle]))
      else $error("GATE FAIL upper[%0d]: open %0b at lag %0d, after a best %0b, replaces %0b", angle,
                  $sampled(upper_open[angle]), $sampled(lag), $sampled(after_best[angle]),
                  $sampled(replaces[angle]));

    bank_on_handoff : assert property (@(posedge clk) disable iff (!rst_n)
      bank_open[angle] == handoff)
      else $error("GATE FAIL bank[%0d]: open %0b, hand-off %0b", angle, $sampled(bank_open[angle]),
                  $sampled(handoff));
  end

  work_while_busy : assert property (@(posedge clk) disable iff (!rst_n)
    work_open |-> bank_busy)
    else $error("GATE FAIL work: open with no segment in the bank");

  operand_while_busy : assert property (@(posedge clk) disable iff (!rst_n)
    operand_open |-> bank_busy)
    else $error("GATE FAIL operand: open with no segment in the bank");

  work_per_segment : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> work_segment + int'(work_open) == work_expected)
    else $error("GATE FAIL work: %0d edges in the segment, %0d expected",
                $sampled(work_segment + int'(work_open)), $sampled(work_expected));

  operand_per_segment : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> operand_segment + int'(operand_open) == operand_expected)
    else $error("GATE FAIL operand: %0d edges in the segment, %0d expected",
                $sampled(operand_segment + int'(operand_open)), $sampled(operand_expected));

  // EDGE COUNTS
  longint previous_edges;
  longint best_edges;
  longint upper_edges;
  longint bank_edges;
  longint work_edges;
  longint operand_edges;

  initial begin
    previous_edges = 0;
    best_edges = 0;
    upper_edges = 0;
    bank_edges = 0;
    work_edges = 0;
    operand_edges = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      previous_edges += previous_open;
      best_edges += $countones(best_open);
      upper_edges += $countones(upper_open);
      bank_edges += $countones(bank_open);
      work_edges += work_open;
      operand_edges += operand_open;
    end
  end

  final begin
    $display("GATE EDGES previous %0d", previous_edges);
    $display("GATE EDGES best %0d", best_edges);
    $display("GATE EDGES upper %0d", upper_edges);
    $display("GATE EDGES bank %0d", bank_edges);
    $display("GATE EDGES work %0d", work_edges);
    $display("GATE EDGES operand %0d", operand_edges);
  end

endmodule

// DIVIDER
module vfe_divider_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       start,
  input logic [4:0] iterations,
  input logic       datapath_enable
);

  logic       datapath_open;
  logic [4:0] steps_left;
  longint     datapath_edges;

  assign datapath_open = datapath_enable || scan_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 5'd0;
    end else if (start) begin
      steps_left <= iterations;
    end else if (steps_left != 5'd0) begin
      steps_left <= steps_left - 5'd1;
    end
  end

  datapath_on_steps : assert property (@(posedge clk) disable iff (!rst_n)
    datapath_open == (start || steps_left != 5'd0))
    else $error("GATE FAIL divider: open %0b, start %0b, steps left %0d", $sampled(datapath_open),
                $sampled(start), $sampled(steps_left));

  initial datapath_edges = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      datapath_edges += datapath_open;
    end
  end

  final $display("GATE EDGES divider %0d", datapath_edges);

endmodule

// RESULT FIFO
module vfe_result_fifo_gate_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       push,
  input logic       res_valid,
  input logic       res_ready,
  input logic [6:0] entry_enable,
  input logic       head_enable
);

  logic [6:0] entry_open;
  logic       head_open;
  logic       head_free;
  logic       head_load;
  logic       store_write;
  logic [2:0] waiting;                   // words in the store behind the output register
  logic [2:0] next_entry;
  longint     entry_edges;
  longint     head_edges;

  assign entry_open = entry_enable | {7{scan_en}};
  assign head_open = head_enable || scan_en;
  assign head_free = !res_valid || res_ready;
  assign head_load = head_free && (waiting != 3'd0 || push);
  assign store_write = push && !(head_free && waiting == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 3'd0;
      next_entry <= 3'd0;
    end else begin
      waiting <= waiting + 3'(store_write) - 3'(head_free && waiting != 3'd0);
      if (store_write) begin
        next_entry <= (next_entry == 3'd6) ? 3'd0 : next_entry + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 7; entry++) begin : g_check
    entry_on_store : assert property (@(posedge clk) disable iff (!rst_n)
      entry_open[entry] == (store_write && next_entry == 3'(entry)))
      else $error("GATE FAIL fifo entry[%0d]: open %0b, word stored %0b in entry %0d", entry,
                  $sampled(entry_open[entry]), $sampled(store_write), $sampled(next_entry));
  end

  head_on_load : assert property (@(posedge clk) disable iff (!rst_n)
    head_open == head_load)
    else $error("GATE FAIL fifo head: open %0b, load %0b", $sampled(head_open), $sampled(head_load));

  initial begin
    entry_edges = 0;
    head_edges = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      entry_edges += $countones(entry_open);
      head_edges += head_open;
    end
  end

  final begin
    $display("GATE EDGES fifo_entry %0d", entry_edges);
    $display("GATE EDGES fifo_head %0d", head_edges);
  end

endmodule

// APODIZATION WEIGHTS
// The weight gates also open while the reset is low, which the reset value makes harmless. The
// edge on which the reset is released still sees them open, so rst_n is sampled there as well.
module vfe_config_gate_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        reg_write,
  input logic [15:0] reg_address,
  input logic [31:0] weight_enable
);

  localparam logic [15:0] WEIGHT_BASE = 16'h0100;

  logic [31:0] weight_open;
  longint      weight_edges;

  assign weight_open = weight_enable | {32{scan_en}};

  for (genvar channel = 0; channel < 32; channel++) begin : g_check
    weight_on_write : assert property (@(posedge clk) disable iff (!rst_n)
      rst_n |-> weight_open[channel] == (reg_write && reg_address == WEIGHT_BASE + 16'(channel)))
      else $error("GATE FAIL weight[%0d]: open %0b, write %0b to 0x%04h", channel,
                  $sampled(weight_open[channel]), $sampled(reg_write), $sampled(reg_address));
  end

  initial weight_edges = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      weight_edges += $countones(weight_open);
    end
  end

  final $display("GATE EDGES weight %0d", weight_edges);

endmodule

// BINDINGS
bind vfe_peak vfe_peak_gate_checks gate_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .scan_en         (scan_en),
  .lag_update      (lag_update),
  .correlation     (correlation),
  .energy_newest   (energy_newest),
  .energy_previous (energy_previous),
  .push            (u_fifo.push),
  .push_data       (u_fifo.push_data),
  .previous_enable (u_gate_previous.enable),
  .best_enable     ({g_scan[7].u_gate_best.enable, g_scan[6].u_gate_best.enable,
                     g_scan[5].u_gate_best.enable, g_scan[4].u_gate_best.enable,
                     g_scan[3].u_gate_best.enable, g_scan[2].u_gate_best.enable,
                     g_scan[1].u_gate_best.enable, g_scan[0].u_gate_best.enable}),
  .upper_enable    ({g_scan[7].u_gate_upper.enable, g_scan[6].u_gate_upper.enable,
                     g_scan[5].u_gate_upper.enable, g_scan[4].u_gate_upper.enable,
                     g_scan[3].u_gate_upper.enable, g_scan[2].u_gate_upper.enable,
                     g_scan[1].u_gate_upper.enable, g_scan[0].u_gate_upper.enable}),
  .bank_enable     ({g_bank[7].u_gate_bank.enable, g_bank[6].u_gate_bank.enable,
                     g_bank[5].u_gate_bank.enable, g_bank[4].u_gate_bank.enable,
                     g_bank[3].u_gate_bank.enable, g_bank[2].u_gate_bank.enable,
                     g_bank[1].u_gate_bank.enable, g_bank[0].u_gate_bank.enable}),
  .work_enable     (u_gate_work.enable),
  .operand_enable  (u_gate_operand.enable)
);

bind vfe_divider vfe_divider_gate_checks gate_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .scan_en         (scan_en),
  .start           (start),
  .iterations      (iterations),
  .datapath_enable (u_gate_datapath.enable)
);

bind vfe_result_fifo vfe_result_fifo_gate_checks gate_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .push         (push),
  .res_valid    (res_valid),
  .res_ready    (res_ready),
  .entry_enable ({g_entry[6].u_gate_entry.enable, g_entry[5].u_gate_entry.enable,
                  g_entry[4].u_gate_entry.enable, g_entry[3].u_gate_entry.enable,
                  g_entry[2].u_gate_entry.enable, g_entry[1].u_gate_entry.enable,
                  g_entry[0].u_gate_entry.enable}),
  .head_enable  (u_gate_head.enable)
);

bind vfe_config vfe_config_gate_checks gate_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .reg_write     (reg_write),
  .reg_address   (reg_address),
  .weight_enable ({g_weight[31].u_gate.enable, g_weight[30].u_gate.enable, g_weight[29].u_gate.enable,
                   g_weight[28].u_gate.enable, g_weight[27].u_gate.enable, g_weight[26].u_gate.enable,
                   g_weight[25].u_gate.enable, g_weight[24].u_gate.enable, g_weight[23].u_gate.enable,
                   g_weight[22].u_gate.enable, g_weight[21].u_gate.enable, g_weight[20].u_gate.enable,
                   g_weight[19].u_gate.enable, g_weight[18].u_gate.enable, g_weight[17].u_gate.enable,
                   g_weight[16].u_gate.enable, g_weight[15].u_gate.enable, g_weight[14].u_gate.enable,
                   g_weight[13].u_gate.enable, g_weight[12].u_gate.enable, g_weight[11].u_gate.enable,
                   g_weight[10].u_gate.enable, g_weight[9].u_gate.enable, g_weight[8].u_gate.enable,
                   g_weight[7].u_gate.enable, g_weight[6].u_gate.enable, g_weight[5].u_gate.enable,
                   g_weight[4].u_gate.enable, g_weight[3].u_gate.enable, g_weight[2].u_gate.enable,
                   g_weight[1].u_gate.enable, g_weight[0].u_gate.enable})
);
