// Peak unit that picks the angle and the refined lag of each segment and queues the result words.
module vfe_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // CORRELATOR
  input  logic         lag_update,
  input  logic [287:0] correlation,
  input  logic [287:0] energy_newest,
  input  logic [287:0] energy_previous,
  input  logic [15:0]  correlation_vel_scale,
  input  logic         segment_start,
  output logic         segment_ready,

  // RESULTS
  output logic [31:0]  res_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic         result_sent
);

  // LAG SCAN
  // Lags arrive in order from -8 to +8 for every segment. A later lag replaces the best one when
  // its correlation is larger, or equal and nearer to 0, which also keeps the negative one of two
  // equally near lags.
  logic signed [4:0] scan_lag;
  logic [3:0]        scan_distance;
  logic              first_lag;
  logic              last_lag;
  logic [15:0]       scan_vel_scale;
  logic              handoff_pending;
  logic              handoff;

  assign scan_distance = scan_lag[4] ? 4'(-scan_lag) : 4'(scan_lag);
  assign first_lag = scan_lag == -5'sd8;
  assign last_lag = scan_lag == 5'sd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_lag <= -5'sd8;
      handoff_pending <= 1'b0;
    end else begin
      if (lag_update) begin
        scan_lag <= last_lag ? -5'sd8 : scan_lag + 5'sd1;
      end
      if (lag_update && last_lag) begin
        handoff_pending <= 1'b1;
      end else if (handoff) begin
        handoff_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lag_update && first_lag) begin
      scan_vel_scale <= correlation_vel_scale;
    end
  end

  logic signed [35:0] best_correlation [8];
  logic signed [35:0] lower_correlation [8];
  logic signed [35:0] upper_correlation [8];
  logic        [35:0] best_energy_newest [8];
  logic        [35:0] best_energy_previous [8];
  logic signed [4:0]  best_lag [8];
  logic        [7:0]  better;
  logic        [7:0]  upper_pending;
  logic               previous_clk;

  vfe_clock_gate u_gate_previous (
    .clk       (clk),
    .enable    (lag_update),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  for (genvar angle = 0; angle < 8; angle++) begin : g_scan
    logic signed [35:0] lag_correlation;
    logic [3:0]         best_distance;
    logic               higher;
    logic               level;
    logic               best_clk;
    logic               upper_clk;
    logic signed [35:0] best;
    logic signed [35:0] lower;
    logic signed [35:0] upper;
    logic signed [35:0] previous;
    logic        [35:0] newest_energy;
    logic        [35:0] previous_energy;
    logic signed [4:0]  lag;

    assign lag_correlation = correlation[36 * angle +: 36];
    assign best_distance = lag[4] ? 4'(-lag) : 4'(lag);
    assign higher = lag_correlation > best;
    assign level = lag_correlation == best;

    // The correlation of a lag is complete one cycle before lag_update, so the comparison is
    // registered every cycle and used only then.
    always_ff @(posedge clk) begin
      better[angle] <= first_lag || higher || (level && scan_distance < best_distance);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_pending[angle] <= 1'b0;
      end else if (lag_update) begin
        upper_pending[angle] <= better[angle];
      end
    end

    vfe_clock_gate u_gate_best (
      .clk       (clk),
      .enable    (lag_update && better[angle]),
      .scan_en   (scan_en),
      .gated_clk (best_clk)
    );

    vfe_clock_gate u_gate_upper (
      .clk       (clk),
      .enable    (lag_update && !better[angle] && upper_pending[angle]),
      .scan_en   (scan_en),
      .gated_clk (upper_clk)
    );

    always_ff @(posedge best_clk) begin
      best <= lag_correlation;
      newest_energy <= energy_newest[36 * angle +: 36];
      previous_energy <= energy_previous[36 * angle +: 36];
      lag <= scan_lag;
      lower <= previous;
    end

    always_ff @(posedge upper_clk) begin
      upper <= lag_correlation;
    end

    always_ff @(posedge previous_clk) begin
      previous <= lag_correlation;
    end

    assign best_correlation[angle] = best;
    assign lower_correlation[angle] = lower;
    assign upper_correlation[angle] = upper;
    assign best_energy_newest[angle] = newest_energy;
    assign best_energy_previous[angle] = previous_energy;
    assign best_lag[angle] = lag;
  end

  // HAND-OFF
  // A finished segment moves to the bank, where it is processed while the next one is scanned.
  logic               bank_full;
  logic [2:0]         segment_count;
  logic [2:0]         bank_tag;        // sequence parity and segment
  logic [15:0]        bank_vel_scale;
  logic signed [35:0] bank_correlation [8];
  logic signed [35:0] bank_lower [8];
  logic signed [35:0] bank_upper [8];
  logic        [35:0] bank_energy_newest [8];
  logic        [35:0] bank_energy_previous [8];
  logic signed [4:0]  bank_lag [8];
  logic               push;

  assign handoff = handoff_pending && !bank_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= 1'b0;
      segment_count <= 3'd0;
    end else begin
      if (handoff) begin
        bank_full <= 1'b1;
        segment_count <= segment_count + 3'd1;
      end else if (push) begin
        bank_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      bank_tag <= segment_count;
      bank_vel_scale <= scan_vel_scale;
    end
  end

  for (genvar angle = 0; angle < 8; angle++) begin : g_bank
    logic               bank_clk;
    logic signed [35:0] best;
    logic signed [35:0] lower;
    logic signed [35:0] upper;
    logic        [35:0] newest_energy;
    logic        [35:0] previous_energy;
    logic signed [4:0]  lag;

    vfe_clock_gate u_gate_bank (
      .clk       (clk),
      .enable    (handoff),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      best <= best_correlation[angle];
      lower <= lower_correlation[angle];
      upper <= upper_correlation[angle];
      newest_energy <= best_energy_newest[angle];
      previous_energy <= best_energy_previous[angle];
      lag <= best_lag[angle];
    end

    assign bank_correlation[angle] = best;
    assign bank_lower[angle] = lower;
    assign bank_upper[angle] = upper;
    assign bank_energy_newest[angle] = newest_energy;
    assign bank_energy_previous[angle] = previous_energy;
    assign bank_lag[angle] = lag;
  end

  // SEGMENT FLOW
  // A segment may start when a result entry is free for it and at most one earlier segment is
  // open, so a finished scan can wait for the bank without being overrun by the next segment.
  logic [1:0] segments_open;
  logic       fifo_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segments_open <= 2'd0;
    end else if (segment_start && !push) begin
      segments_open <= segments_open + 2'd1;
    end else if (push && !segment_start) begin
      segments_open <= segments_open - 2'd1;
    end
  end

  assign segment_ready = fifo_space && segments_open != 2'd2;

  // PROCESSING STATES
  typedef enum logic [4:0] {
    IDLE,
    LOAD,
    NORMALIZE,
    SQUARE,
    PRODUCT,
    PRODUCT_WAIT,
    SQUARE_READY,
    DIVIDE_START,
    DIVIDE,
    COMPARE,
    REFINE_LOAD,
    REFINE_DIFFERENCE,
    REFINE_START,
    REFINE_DIVIDE,
    VELOCITY_WAIT,
    VELOCITY_READY,
    PUSH
  } state_t;

  typedef enum logic [1:0] {
    SCORE_ZERO,
    SCORE_FULL,
    SCORE_QUOTIENT
  } score_case_t;

  state_t      state;
  score_case_t score_case;
  logic        divider_done;
  logic [18:0] quotient;
  logic [2:0]  angle;
  logic [15:0] best_score;
  logic [2:0]  best_angle;
  logic        score_zero;
  logic        offset_negative;
  logic        integer_lag;

  // BANK READ
  logic signed [35:0] selected_correlation;
  logic signed [35:0] selected_lower;
  logic signed [35:0] selected_upper;
  logic        [35:0] selected_energy_newest;
  logic        [35:0] selected_energy_previous;
  logic signed [4:0]  selected_lag;

  assign selected_correlation = bank_correlation[angle];
  assign selected_lower = bank_lower[angle];
  assign selected_upper = bank_upper[angle];
  assign selected_energy_newest = bank_energy_newest[angle];
  assign selected_energy_previous = bank_energy_previous[angle];
  assign selected_lag = bank_lag[angle];

  // WORK REGISTERS
  // For the score they hold C, En and Em, shifted left until their top bits are set, so that bits
  // 35:20 are the mantissas c', e' and m' aligned to 16 bits. The score is then
  // floor(c'^2 / (2 e' m') x 2^(w+1)) with w = 16 + 2 bc - be - bm over the bit lengths b, which
  // equals the specification's formula for either sign of z and takes w + 2 divider steps.
  // For refinement they hold C(L*), C(L*-1) and C(L*+1), and then |u| and h.
  logic [35:0]       work_correlation;
  logic [35:0]       work_newest;
  logic [35:0]       work_previous;
  logic signed [7:0] scale;            // w, counted from 16 by the shifts
  logic              work_clk;

  logic [3:0]  shift_correlation;
  logic [3:0]  shift_newest;
  logic [3:0]  shift_previous;
  logic        normalized;

  function automatic logic [3:0] shift_amount(input logic [7:0] top);
    if (top == 8'd0) begin
      return 4'd8;
    end else if (!top[7]) begin
      return 4'd1;
    end else begin
      return 4'd0;
    end
  endfunction

  assign shift_correlation = shift_amount(work_correlation[35:28]);
  assign shift_newest = shift_amount(work_newest[35:28]);
  assign shift_previous = shift_amount(work_previous[35:28]);
  assign normalized = work_correlation[35] && work_newest[35] && work_previous[35];

  logic [36:0] difference_up;
  logic [35:0] difference_down;
  logic [35:0] curvature;
  logic [33:0] product;

  assign difference_up = 37'(signed'(work_previous)) - 37'(signed'(work_newest));
  assign difference_down = work_newest - work_previous;
  assign curvature = (work_correlation << 1) - work_newest - work_previous;

  vfe_clock_gate u_gate_work (
    .clk       (clk),
    .enable    (state == LOAD || state == NORMALIZE || state == SQUARE_READY || state == REFINE_LOAD || state == REFINE_DIFFERENCE),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk) begin
    case (state)
      LOAD: begin
        work_correlation <= selected_correlation;
        work_newest <= selected_energy_newest;
        work_previous <= selected_energy_previous;
        scale <= 8'sd16;
        score_zero <= selected_correlation <= 36'sd0 || selected_energy_newest == 36'd0 || selected_energy_previous == 36'd0;
      end
      NORMALIZE: begin
        work_correlation <= work_correlation << shift_correlation;
        work_newest <= work_newest << shift_newest;
        work_previous <= work_previous << shift_previous;
        scale <= scale + 8'(shift_newest) + 8'(shift_previous) - 8'({shift_correlation, 1'b0});
      end
      SQUARE_READY: begin
        work_correlation <= 36'(product);
      end
      REFINE_LOAD: begin
        work_correlation <= selected_correlation;
        work_newest <= selected_lower;
        work_previous <= selected_upper;
      end
      // The clock gate opens only in the states above and REFINE_DIFFERENCE.
      default: begin
        work_newest <= difference_up[36] ? difference_down : difference_up[35:0];
        work_previous <= curvature;
        offset_negative <= difference_up[36];
      end
    endcase
  end

  // MULTIPLIER
  // Shared by the mantissa square, the energy product and the velocity scaling, in two stages
  // behind its operand registers like the correlator's.
  logic signed [16:0] multiplier_a;
  logic signed [16:0] multiplier_b;
  logic signed [25:0] partial_low;
  logic signed [25:0] partial_high;
  logic               operand_clk;
  logic signed [12:0] refined_lag;

  vfe_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (state == SQUARE || state == PRODUCT || state == REFINE_START || (state == REFINE_DIVIDE && divider_done)),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    case (state)
      SQUARE: begin
        multiplier_a <= {1'b0, work_correlation[35:20]};
        multiplier_b <= {1'b0, work_correlation[35:20]};
      end
      PRODUCT: begin
        multiplier_a <= {1'b0, work_newest[35:20]};
        multiplier_b <= {1'b0, work_previous[35:20]};
      end
      default: begin
        multiplier_a <= 17'(refined_lag);
        multiplier_b <= 17'(signed'(bank_vel_scale));
      end
    endcase
  end

  always_ff @(posedge clk) begin
    partial_low <= multiplier_a * $signed({1'b0, multiplier_b[7:0]});
    partial_high <= multiplier_a * $signed(multiplier_b[16:8]);
  end

  always_ff @(posedge clk) begin
    product <= 34'(partial_low) + (34'(partial_high) <<< 8);
  end

  // DIVIDER
  logic              divide_start;
  logic [4:0]        divide_iterations;
  logic [35:0]       divide_dividend;
  logic [35:0]       divide_divisor;
  logic              score_in_range;
  logic              refine;

  assign score_in_range = scale >= -8'sd1 && scale <= 8'sd17;

  // h is never negative because C(L*) is the largest correlation, so a nonzero h is a negative
  // second difference.
  assign refine = selected_lag != -5'sd8 && selected_lag != 5'sd8 && best_score != 16'd0 && work_previous != 36'd0;

  always_comb begin
    if (state == DIVIDE_START) begin
      divide_start = score_in_range;
      divide_iterations = 5'(scale + 8'sd2);
      divide_dividend = work_correlation;
      divide_divisor = 36'({product, 1'b0});
    end else begin
      divide_start = state == REFINE_START && refine;
      divide_iterations = 5'd8;
      divide_dividend = work_newest;
      divide_divisor = work_previous;
    end
  end

  vfe_divider #(
    .WIDTH    (36),
    .QUOTIENT (19)
  ) u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (divide_start),
    .iterations (divide_iterations),
    .dividend   (divide_dividend),
    .divisor    (divide_divisor),
    .done       (divider_done),
    .quotient   (quotient)
  );

  // The offset lies within -128 to 128, since C(L*) is not below either neighbour.
  logic signed [8:0] offset;

  assign offset = offset_negative ? -9'(quotient[7:0]) : 9'(quotient[7:0]);

  always_comb begin
    refined_lag = 13'(selected_lag) <<< 8;
    if (state == REFINE_DIVIDE) begin
      refined_lag = refined_lag + 13'(offset);
    end
  end

  // SCORE
  logic [15:0] score;
  logic        winner;

  always_comb begin
    case (score_case)
      SCORE_ZERO: score = 16'd0;
      SCORE_FULL: score = 16'hffff;
      default: score = (quotient[18:16] != 3'd0) ? 16'hffff : quotient[15:0];
    endcase
  end

  assign winner = angle == 3'd0 || score > best_score;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      angle <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          angle <= 3'd0;
          if (bank_full) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= NORMALIZE;
        end
        NORMALIZE: begin
          if (score_zero) begin
            state <= COMPARE;
          end else if (normalized) begin
            state <= SQUARE;
          end
        end
        SQUARE: begin
          state <= PRODUCT;
        end
        PRODUCT: begin
          state <= PRODUCT_WAIT;
        end
        PRODUCT_WAIT: begin
          state <= SQUARE_READY;
        end
        SQUARE_READY: begin
          state <= DIVIDE_START;
        end
        DIVIDE_START: begin
          state <= score_in_range ? DIVIDE : COMPARE;
        end
        DIVIDE: begin
          if (divider_done) begin
            state <= COMPARE;
          end
        end
        COMPARE: begin
          if (angle == 3'd7) begin
            angle <= winner ? angle : best_angle;
            state <= REFINE_LOAD;
          end else begin
            angle <= angle + 3'd1;
            state <= LOAD;
          end
        end
        REFINE_LOAD: begin
          state <= REFINE_DIFFERENCE;
        end
        REFINE_DIFFERENCE: begin
          state <= REFINE_START;
        end
        REFINE_START: begin
          state <= refine ? REFINE_DIVIDE : VELOCITY_WAIT;
        end
        REFINE_DIVIDE: begin
          if (divider_done) begin
            state <= VELOCITY_WAIT;
          end
        end
        VELOCITY_WAIT: begin
          state <= VELOCITY_READY;
        end
        VELOCITY_READY: begin
          state <= PUSH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == NORMALIZE && score_zero) begin
      score_case <= SCORE_ZERO;
    end else if (state == DIVIDE_START) begin
      score_case <= (scale > 8'sd17) ? SCORE_FULL : (scale < -8'sd1) ? SCORE_ZERO : SCORE_QUOTIENT;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COMPARE && winner) begin
      best_score <= score;
      best_angle <= angle;
    end
    if (state == REFINE_START) begin
      integer_lag <= !refine;
    end
  end

  // RESULT WORD
  logic signed [25:0] velocity_wide;
  logic signed [15:0] velocity;
  logic [31:0]        result_word;

  assign velocity_wide = product[33:8];

  always_comb begin
    if (velocity_wide > 26'sd32767) begin
      velocity = 16'sh7fff;
    end else if (velocity_wide < -26'sd32768) begin
      velocity = 16'sh8000;
    end else begin
      velocity = velocity_wide[15:0];
    end
  end

  assign result_word = {best_score[15:8], bank_tag[2], best_score == 16'd0, integer_lag, bank_tag[1:0], angle, velocity};
  assign push = state == PUSH;

  vfe_result_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .reserve     (segment_start),
    .space       (fifo_space),
    .push        (push),
    .push_data   (result_word),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .result_sent (result_sent)
  );

  // ASSERTIONS
  scan_not_overrun : assert property (
    @(posedge clk) disable iff (!rst_n)
    lag_update |-> !handoff_pending
  );

  segment_start_allowed : assert property (
    @(posedge clk) disable iff (!rst_n)
    segment_start |-> segments_open != 2'd2
  );

endmodule
