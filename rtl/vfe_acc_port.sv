// Port 0 of the six accumulator macros, shared in fixed slots by the lanes and the correlator.
module vfe_acc_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         slot_even,

  // LANES
  input  logic         lane_read,
  input  logic         lane_write,
  input  logic [7:0]   lane_address,
  input  logic [191:0] lane_wdata,
  output logic         lane_rdata_valid,

  // CORRELATOR
  input  logic         corr_request,
  input  logic [7:0]   corr_address,
  output logic         corr_grant,
  output logic         corr_rdata_valid,

  // SEQUENCE CONTROL
  input  logic [1:0]   write_set,

  // MACROS
  output logic [5:0]   acc_csb,
  output logic [5:0]   acc_web,
  output logic [47:0]  acc_address,         // macro m in bits 8m+7:8m
  output logic [191:0] acc_wdata            // macro m in bits 32m+31:32m
);

  // SLOTS
  // A lane read in an even slot is written back three cycles later, in an odd slot.
  logic [2:0] lane_pipe;
  logic [2:0] corr_pipe;
  logic       lane_write_due;

  assign lane_write_due = lane_pipe[2];
  assign corr_grant     = corr_request && (slot_even ? !lane_read : !lane_write_due);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_even <= 1'b1;
      lane_pipe <= 3'd0;
      corr_pipe <= 3'd0;
    end else begin
      slot_even <= !slot_even;
      lane_pipe <= {lane_pipe[1:0], lane_read};
      corr_pipe <= {corr_pipe[1:0], corr_grant};
    end
  end

  assign lane_rdata_valid = lane_pipe[2];
  assign corr_rdata_valid = corr_pipe[2];

  // MACRO CONTROLS
  // Each macro gets its own copy of the select, write enable and address flops, placed at its pins.
  logic       access;
  logic [7:0] address;

  assign access  = lane_read || lane_write || corr_grant;
  assign address = (lane_read || lane_write) ? lane_address : corr_address;

  for (genvar m = 0; m < 6; m++) begin : g_macro
    logic        data_clk;
    logic [31:0] data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_csb[m] <= 1'b1;
        acc_web[m] <= 1'b1;
      end else begin
        acc_csb[m] <= !access;
        acc_web[m] <= !lane_write;
      end
    end

    always_ff @(posedge clk) begin
      acc_address[8*m +: 8] <= address;
    end

    // WRITE DATA
    vfe_clock_gate u_gate_data (
      .clk       (clk),
      .enable    (lane_write),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= lane_wdata[32*m +: 32];
    end

    assign acc_wdata[32*m +: 32] = data;
  end

  // ASSERTIONS
  lane_read_in_even_slot: assert property (@(posedge clk) disable iff (!rst_n)
    lane_read |-> slot_even);

  lane_write_three_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    lane_write == lane_write_due);

  one_access_per_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !(corr_grant && (lane_read || lane_write)) && !(lane_read && lane_write));

  no_read_of_written_set: assert property (@(posedge clk) disable iff (!rst_n)
    corr_grant |-> corr_address[7:6] != write_set);

endmodule
