// Eight-entry result FIFO whose head is the output register, with entries reserved ahead of use.
module vfe_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reserve,       // an entry is claimed for a result still being computed
  output logic        space,         // an entry can still be claimed
  input  logic        push,
  input  logic [31:0] push_data,
  output logic [31:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        result_sent
);

  // RESERVATIONS
  // Credits start at eight, fall when an entry is claimed and rise when a word leaves, so a
  // claimed entry is always free by the time its word is pushed.
  logic       pop;
  logic [3:0] credits;

  assign pop = res_valid && res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'd8;
    end else if (reserve && !pop) begin
      credits <= credits - 4'd1;
    end else if (pop && !reserve) begin
      credits <= credits + 4'd1;
    end
  end

  assign space = credits != 4'd0;

  // STORE
  // Seven entries stand behind the output register.
  logic [31:0] store [7];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  stored;
  logic        head_load;
  logic        bypass;
  logic        store_write;
  logic        store_read;

  assign head_load = !res_valid || pop;
  assign bypass = head_load && stored == 3'd0;
  assign store_write = push && !bypass;
  assign store_read = head_load && stored != 3'd0;

  for (genvar entry = 0; entry < 7; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] word;

    vfe_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (store_write && write_index == 3'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign store[entry] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      stored <= 3'd0;
    end else begin
      if (store_write) begin
        write_index <= (write_index == 3'd6) ? 3'd0 : write_index + 3'd1;
      end
      if (store_read) begin
        read_index <= (read_index == 3'd6) ? 3'd0 : read_index + 3'd1;
      end
      if (store_write && !store_read) begin
        stored <= stored + 3'd1;
      end else if (store_read && !store_write) begin
        stored <= stored - 3'd1;
      end
    end
  end

  // OUTPUT REGISTER
  logic head_clk;

  vfe_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (store_read || (bypass && push)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    res_data <= store_read ? store[read_index] : push_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      result_sent <= 1'b0;
    end else begin
      if (head_load) begin
        res_valid <= store_read || push;
      end
      result_sent <= pop;
    end
  end

  // ASSERTIONS
  never_overflows : assert property (
    @(posedge clk) disable iff (!rst_n)
    push |-> res_valid == 1'b0 || stored != 3'd7 || pop
  );

  push_was_reserved : assert property (
    @(posedge clk) disable iff (!rst_n)
    push |-> 4'(stored) + 4'(res_valid) + credits < 4'd8
  );

  res_data_known : assert property (
    @(posedge clk) disable iff (!rst_n)
    res_valid |-> !$isunknown(res_data)
  );

endmodule
