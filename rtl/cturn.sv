module cturn #(
  parameter int WINDOW_W = 4,
  parameter int WINDOW_H = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [4:0]                   frame_grid_w,
  input  logic [7:0]                   frame_grid_bins,
  input  logic [7:0]                   cycle_stamp,
  input  logic                         win_valid,
  output logic                         win_ready,
  input  logic                         win_end_frame,
  input  logic [WINDOW_W*WINDOW_H-1:0] win_hits,
  input  logic [6:0]                   win_origin_bin,
  input  logic                         win_full,
  input  logic                         win_last,
  input  logic [7:0]                   win_number,
  input  logic                         win_fast,
  input  logic [7:0]                   win_stamp,
  output logic                         triangle_placed,
  output logic                         batch_valid,
  input  logic                         batch_ready,
  output logic [127:0]                 batch_mask,
  output logic [6:0]                   batch_count,
  output logic                         batch_end_frame,
  input  logic                         half_read,
  input  logic [5:0]                   half_address,
  output logic [127:0]                 half_data
);

  logic [5:0] triangle_index;
  logic       current_buffer;
  logic       end_request;
  logic [6:0] end_count;
  logic [1:0] pending;
  logic       window_take;
  logic       marker_take;
  logic       triangle_done;

  assign current_buffer = triangle_index[3];
  assign win_ready = !end_request && !pending[current_buffer];
  assign window_take = win_valid && win_ready && !win_end_frame;
  assign marker_take = win_valid && win_ready && win_end_frame;
  assign triangle_done = window_take && win_last;

  // placement of the window into the column
  logic [7:0]   row_start [WINDOW_H];
  logic [127:0] row_select [WINDOW_H];
  logic [127:0] window_bins;
  logic [127:0] grid_bins;
  logic [127:0] placed;

  always_comb begin
    for (int j = 0; j < WINDOW_H; j++) begin
      row_start[j] = {1'b0, win_origin_bin} + 8'(j) * {3'b000, frame_grid_w};
    end
  end

  always_comb begin
    for (int j = 0; j < WINDOW_H; j++) begin
      for (int b = 0; b < 128; b++) begin
        row_select[j][b] = row_start[j] == 8'(b);
      end
    end
  end

  always_comb begin
    window_bins = '0;
    for (int j = 0; j < WINDOW_H; j++) begin
      for (int i = 0; i < WINDOW_W; i++) begin
        for (int b = i; b < 128; b++) begin
          window_bins[b] = window_bins[b] | (win_hits[i + j * WINDOW_W] & row_select[j][b - i]);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 128; b++) begin
      grid_bins[b] = 8'(b) < frame_grid_bins;
    end
  end

  assign placed = win_full ? grid_bins : window_bins;

  // column of the current triangle
  logic         triangle_open;
  logic [127:0] column;
  logic [127:0] column_next;
  logic         column_clk;

  assign column_next = triangle_open ? column | placed : placed;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (window_take && !win_last),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column <= column_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      triangle_open <= 1'b0;
    end else if (window_take) begin
      triangle_open <= !win_last;
    end
  end

  // column buffers, slot = buffer * 8 + triangle
  logic [127:0] slot_columns [16];

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] stored;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (triangle_done && triangle_index[3:0] == 4'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= column_next;
    end

    assign slot_columns[slot] = stored;
  end

  // buffers waiting for or under flush
  logic [2:0] pending_group [2];
  logic [7:0] pending_slots [2];
  logic [1:0] pending_closes;
  logic       buffer_full;
  logic       buffer_partial;
  logic       flush_next;
  logic [2:0] flush_step;
  logic       flush_active;
  logic       flush_done;
  logic       fill_half;
  logic       full_offer;
  logic       end_offer;
  logic       batch_take;
  logic       write_half;

  // A buffer flushes on in the cycle that the packer takes a batch. Its words then go to the half
  // that the take frees, which the packer has finished reading, and its bins start the next mask.
  assign buffer_full = triangle_done && triangle_index[2:0] == 3'd7;
  assign buffer_partial = marker_take && triangle_index[2:0] != 3'd0;
  assign flush_active = pending[flush_next] && (!batch_valid || batch_ready);
  assign flush_done = flush_active && flush_step == 3'd7;
  assign full_offer = flush_done && pending_closes[flush_next];
  assign end_offer = end_request && pending == 2'b00 && !batch_valid;
  assign batch_take = batch_valid && batch_ready;
  assign write_half = fill_half ^ batch_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      triangle_index <= '0;
      end_request <= 1'b0;
      end_count <= '0;
    end else if (marker_take) begin
      triangle_index <= '0;
      end_request <= 1'b1;
      end_count <= {1'b0, triangle_index};
    end else begin
      if (triangle_done) begin
        triangle_index <= triangle_index + 6'd1;
      end
      if (end_offer) begin
        end_request <= 1'b0;
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (rst) begin
        pending[buffer] <= 1'b0;
        pending_closes[buffer] <= 1'b0;
        pending_group[buffer] <= '0;
        pending_slots[buffer] <= '0;
      end else if ((buffer_full || buffer_partial) && current_buffer == 1'(buffer)) begin
        pending[buffer] <= 1'b1;
        pending_closes[buffer] <= buffer_full && triangle_index == 6'd63;
        pending_group[buffer] <= triangle_index[5:3];
        pending_slots[buffer] <= buffer_full ? 8'hff : 8'hff >> (4'd8 - {1'b0, triangle_index[2:0]});
      end else if (flush_done && flush_next == 1'(buffer)) begin
        pending[buffer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_next <= 1'b0;
      flush_step <= '0;
    end else if (end_offer) begin
      flush_next <= 1'b0;
    end else if (flush_active) begin
      flush_step <= flush_step + 3'd1;
      if (flush_done) begin
        flush_next <= !flush_next;
      end
    end
  end

  // flush words: bit 8 * triangle + lane holds bin 8 * group + lane
  logic [3:0]   flush_bin_group [2];
  logic [5:0]   flush_address [2];
  logic [63:0]  flush_word [2];
  logic [127:0] flush_bins;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      flush_bin_group[m] = {flush_step, 1'(m) ^ flush_next};
      flush_address[m] = {flush_bin_group[m], pending_group[flush_next][2:1]};
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int s = 0; s < 8; s++) begin
        for (int lane = 0; lane < 8; lane++) begin
          flush_word[m][8 * s + lane] = slot_columns[{flush_next, 3'(s)}][{flush_bin_group[m], 3'(lane)}];
        end
      end
    end
  end

  always_comb begin
    flush_bins = '0;
    for (int s = 0; s < 8; s++) begin
      if (pending_slots[flush_next][s]) begin
        flush_bins = flush_bins | slot_columns[{flush_next, 3'(s)}];
      end
    end
  end

  // batch handed to the packer
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_valid <= 1'b0;
      batch_mask <= '0;
      batch_count <= '0;
      batch_end_frame <= 1'b0;
      fill_half <= 1'b0;
    end else if (batch_take) begin
      batch_valid <= 1'b0;
      batch_mask <= flush_active && flush_step == 3'd0 ? flush_bins : '0;
      fill_half <= !fill_half;
    end else begin
      if (flush_active && flush_step == 3'd0) begin
        batch_mask <= batch_mask | flush_bins;
      end
      if (full_offer || end_offer) begin
        batch_valid <= 1'b1;
        batch_count <= full_offer ? 7'd64 : end_count;
        batch_end_frame <= end_offer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      triangle_placed <= 1'b0;
    end else begin
      triangle_placed <= triangle_done;
    end
  end

  // corner-turn macros, half h holds macros 2h and 2h + 1
  logic [63:0] macro_data [4];
  logic        read_half;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic write_enable;
    logic read_enable;
    logic write_clk;
    logic read_clk;

    assign write_enable = flush_active && write_half == 1'(macro / 2);
    assign read_enable = half_read && fill_half != 1'(macro / 2);

    // each clock runs only in the cycles that access its side of the file
    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    sram_2p_64x64 u_turn (
      .write_clk     (write_clk),
      .write_enable  (write_enable),
      .write_address (flush_address[macro % 2]),
      .write_data    (flush_word[macro % 2]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (read_clk),
      .read_enable   (read_enable),
      .read_address  (half_address),
      .read_data     (macro_data[macro])
    );
  end

  always_ff @(posedge clk) begin
    read_half <= !fill_half;
  end

  assign half_data = read_half ? {macro_data[3], macro_data[2]} : {macro_data[1], macro_data[0]};

  // latency check, skipping a triangle that this port held, because it met contention
  logic triangle_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      triangle_held <= 1'b0;
    end else if (triangle_done) begin
      triangle_held <= 1'b0;
    end else if (win_valid && !win_ready && !win_end_frame) begin
      triangle_held <= 1'b1;
    end
  end

  latency_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    triangle_done && win_fast && !triangle_held
    |-> {1'b0, 8'(cycle_stamp - win_stamp + 8'd1)} <= {1'b0, win_number} + 9'd8);

endmodule
