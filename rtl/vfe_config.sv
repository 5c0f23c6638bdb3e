// Configuration, status and apodization weight registers.
module vfe_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // REGISTER ACCESS
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [15:0] reg_address,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  output logic        reg_error,

  // SETTINGS
  output logic        accept,
  output logic [3:0]  seq_len,
  output logic [3:0]  corr_shift,
  output logic [15:0] vel_scale,
  output logic [15:0] delay_step,
  input  logic [4:0]  weight_index,
  output logic [15:0] weight_value,

  // STATUS EVENTS
  input  logic        framing_error,
  input  logic [3:0]  range_clamps,
  input  logic [3:0]  window_clamps,
  input  logic        sequence_complete,
  input  logic        result_sent
);

  // ADDRESS MAP
  localparam logic [15:0] ADDRESS_CONTROL        = 16'h0000;
  localparam logic [15:0] ADDRESS_SEQ_LEN        = 16'h0001;
  localparam logic [15:0] ADDRESS_CORR_SHIFT     = 16'h0002;
  localparam logic [15:0] ADDRESS_VEL_SCALE      = 16'h0003;
  localparam logic [15:0] ADDRESS_DELAY_STEP     = 16'h0004;
  localparam logic [15:0] ADDRESS_FRAMING_ERRORS = 16'h0010;
  localparam logic [15:0] ADDRESS_RANGE_CLAMPS   = 16'h0011;
  localparam logic [15:0] ADDRESS_WINDOW_CLAMPS  = 16'h0012;
  localparam logic [15:0] ADDRESS_SEQUENCES      = 16'h0013;
  localparam logic [15:0] ADDRESS_RESULTS        = 16'h0014;
  localparam logic [15:0] ADDRESS_IDENT          = 16'h0020;
  localparam logic [10:0] WEIGHT_PAGE            = 11'h008;   // 0x0100 to 0x011F
  localparam logic [15:0] IDENT                  = 16'h5646;
  localparam logic [15:0] WEIGHT_ONE             = 16'h8000;

  logic weight_selected;

  assign weight_selected = reg_address[15:5] == WEIGHT_PAGE;

  // CONTROL REGISTERS
  logic clear;

  assign clear = reg_write && reg_address == ADDRESS_CONTROL && reg_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept     <= 1'b1;
      seq_len    <= 4'd1;
      corr_shift <= 4'd0;
      vel_scale  <= 16'h0100;
      delay_step <= 16'h4A00;
    end else if (reg_write) begin
      case (reg_address)
        ADDRESS_CONTROL: begin
          accept <= reg_wdata[0];
        end
        ADDRESS_SEQ_LEN: begin
          if (reg_wdata == 16'd0) begin
            seq_len <= 4'd1;
          end else if (reg_wdata > 16'd8) begin
            seq_len <= 4'd8;
          end else begin
            seq_len <= reg_wdata[3:0];
          end
        end
        ADDRESS_CORR_SHIFT: begin
          if (reg_wdata > 16'd8) begin
            corr_shift <= 4'd8;
          end else begin
            corr_shift <= reg_wdata[3:0];
          end
        end
        ADDRESS_VEL_SCALE: begin
          vel_scale <= reg_wdata;
        end
        ADDRESS_DELAY_STEP: begin
          delay_step <= reg_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // WEIGHTS
  logic [15:0] weight       [32];
  logic [15:0] weight_clamped;

  assign weight_clamped = (reg_wdata > WEIGHT_ONE) ? WEIGHT_ONE : reg_wdata;

  // The gates also open during reset, so that the weights see a clock edge while the reset
  // is low even in a simulation that starts with the reset already asserted.
  for (genvar c = 0; c < 32; c++) begin : g_weight
    logic weight_clk;

    vfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (reg_write && weight_selected && reg_address[4:0] == c[4:0])),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    logic [15:0] value;

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= WEIGHT_ONE;
      end else begin
        value <= weight_clamped;
      end
    end

    assign weight[c] = value;
  end

  assign weight_value = weight[weight_index];

  // STATUS COUNTERS
  logic [15:0] framing_errors;
  logic [15:0] range_count;
  logic [15:0] window_count;
  logic [15:0] sequences;
  logic [15:0] results;
  logic [16:0] framing_sum;
  logic [16:0] range_sum;
  logic [16:0] window_sum;

  assign framing_sum = {1'b0, framing_errors} + {16'd0, framing_error};
  assign range_sum   = {1'b0, range_count} + {13'd0, range_clamps};
  assign window_sum  = {1'b0, window_count} + {13'd0, window_clamps};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_errors <= 16'd0;
      range_count    <= 16'd0;
      window_count   <= 16'd0;
      sequences      <= 16'd0;
      results        <= 16'd0;
    end else if (clear) begin
      framing_errors <= 16'd0;
      range_count    <= 16'd0;
      window_count   <= 16'd0;
      sequences      <= 16'd0;
      results        <= 16'd0;
    end else begin
      framing_errors <= framing_sum[16] ? 16'hFFFF : framing_sum[15:0];
      range_count    <= range_sum[16] ? 16'hFFFF : range_sum[15:0];
      window_count   <= window_sum[16] ? 16'hFFFF : window_sum[15:0];
      sequences      <= sequences + {15'd0, sequence_complete};
      results        <= results + {15'd0, result_sent};
    end
  end

  // READ BACK
  logic mapped;
  logic read_only;

  always_comb begin
    mapped    = 1'b1;
    read_only = 1'b0;
    reg_rdata = 16'd0;
    if (weight_selected) begin
      reg_rdata = weight[reg_address[4:0]];
    end else begin
      case (reg_address)
        ADDRESS_CONTROL: begin
          reg_rdata = {15'd0, accept};
        end
        ADDRESS_SEQ_LEN: begin
          reg_rdata = {12'd0, seq_len};
        end
        ADDRESS_CORR_SHIFT: begin
          reg_rdata = {12'd0, corr_shift};
        end
        ADDRESS_VEL_SCALE: begin
          reg_rdata = vel_scale;
        end
        ADDRESS_DELAY_STEP: begin
          reg_rdata = delay_step;
        end
        ADDRESS_FRAMING_ERRORS: begin
          reg_rdata = framing_errors;
          read_only = 1'b1;
        end
        ADDRESS_RANGE_CLAMPS: begin
          reg_rdata = range_count;
          read_only = 1'b1;
        end
        ADDRESS_WINDOW_CLAMPS: begin
          reg_rdata = window_count;
          read_only = 1'b1;
        end
        ADDRESS_SEQUENCES: begin
          reg_rdata = sequences;
          read_only = 1'b1;
        end
        ADDRESS_RESULTS: begin
          reg_rdata = results;
          read_only = 1'b1;
        end
        ADDRESS_IDENT: begin
          reg_rdata = IDENT;
          read_only = 1'b1;
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end
  end

  assign reg_error = (reg_read && !mapped) || (reg_write && (!mapped || read_only));

endmodule
