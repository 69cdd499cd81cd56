module packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [35:0]  frame_mask_base,
  input  logic [36:0]  frame_bin_base,
  input  logic [20:0]  frame_bin_stride,
  input  logic         batch_valid,
  output logic         batch_ready,
  input  logic [127:0] batch_mask,
  input  logic [6:0]   batch_count,
  input  logic         batch_end_frame,
  output logic         half_read,
  output logic [5:0]   half_address,
  input  logic [127:0] half_data,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [3:0]   m_axi_awid,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         set_overflow,
  output logic         set_axi_error,
  output logic         frame_done
);

  typedef enum logic [1:0] {
    ITEM_MASK,
    ITEM_BINS,
    ITEM_END
  } item_t;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_FULL
  } slot_t;

  // batch being read
  logic         reader_busy;
  logic [127:0] reader_mask;
  logic [6:0]   reader_count;
  logic         reader_mask_due;
  logic         reader_end_due;
  logic [15:0]  reader_groups;
  logic         batch_take;

  assign batch_ready = !reader_busy;
  assign batch_take = batch_valid && batch_ready;

  // item slots between the reader and the emitter
  slot_t       slot_state [2];
  item_t       slot_kind [2];
  logic [3:0]  slot_group [2];
  logic [7:0]  slot_flags [2];
  logic [63:0] slot_words [2][8];

  // reader
  logic        reader_slot;
  logic        reading;
  logic [3:0]  read_group;
  logic [1:0]  read_step;
  logic        read_slot;
  logic        reader_open;
  logic        start_mask;
  logic        start_group;
  logic        start_end;
  logic        reader_finish;
  logic [3:0]  next_group;
  logic [15:0] occupied_groups;

  assign reader_open = reader_busy && slot_state[reader_slot] == SLOT_FREE && (!reading || read_step == 2'd3);
  assign start_mask = reader_open && reader_mask_due;
  assign start_group = reader_open && !reader_mask_due && reader_groups != '0;
  assign start_end = reader_open && !reader_mask_due && reader_groups == '0 && reader_end_due;
  assign reader_finish = reader_busy && !reader_mask_due && reader_groups == '0 && !reader_end_due
    && (!reading || read_step == 2'd3);

  always_comb begin
    next_group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (reader_groups[g]) begin
        next_group = 4'(g);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      occupied_groups[g] = batch_mask[8 * g +: 8] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_take) begin
      reader_mask <= batch_mask;
      reader_count <= batch_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_busy <= 1'b0;
      reader_mask_due <= 1'b0;
      reader_end_due <= 1'b0;
      reader_groups <= '0;
      reader_slot <= 1'b0;
    end else if (batch_take) begin
      reader_busy <= 1'b1;
      reader_mask_due <= batch_count != '0;
      reader_end_due <= batch_end_frame;
      reader_groups <= batch_count != '0 ? occupied_groups : '0;
    end else begin
      if (reader_finish) begin
        reader_busy <= 1'b0;
      end
      if (start_mask) begin
        reader_mask_due <= 1'b0;
      end
      if (start_group) begin
        reader_groups[next_group] <= 1'b0;
      end
      if (start_end) begin
        reader_end_due <= 1'b0;
      end
      if (start_mask || start_group || start_end) begin
        reader_slot <= !reader_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_step <= '0;
      read_group <= '0;
      read_slot <= 1'b0;
    end else if (start_group) begin
      reading <= 1'b1;
      read_step <= '0;
      read_group <= next_group;
      read_slot <= reader_slot;
    end else if (reading) begin
      reading <= read_step != 2'd3;
      read_step <= read_step + 2'd1;
    end
  end

  assign half_read = reading;
  assign half_address = {read_group, read_step};

  // capture, one word pair per read: k = 2 * step + (macro xor odd group)
  logic        capture;
  logic [1:0]  capture_step;
  logic        capture_slot;
  logic        capture_odd;
  logic [63:0] triangle_valid;
  logic [63:0] pair_even;
  logic [63:0] pair_odd;
  logic [63:0] pair_even_mask;
  logic [63:0] pair_odd_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
    end else begin
      capture <= reading;
    end
  end

  always_ff @(posedge clk) begin
    capture_step <= read_step;
    capture_slot <= read_slot;
    capture_odd <= read_group[0];
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      triangle_valid[j] = 7'(j) < reader_count;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      pair_even_mask[8 * s +: 8] = {8{triangle_valid[16 * capture_step + s]}};
      pair_odd_mask[8 * s +: 8] = {8{triangle_valid[16 * capture_step + 8 + s]}};
    end
  end

  assign pair_even = (capture_odd ? half_data[127:64] : half_data[63:0]) & pair_even_mask;
  assign pair_odd = (capture_odd ? half_data[63:0] : half_data[127:64]) & pair_odd_mask;

  // slot words, gated by pair
  // the mask item is written through the data input of pair 0, which is free because a capture
  // of pair 0 always falls in a cycle in which the reader cannot start an item
  mask_beside_capture: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(start_mask && capture && capture_step == 2'd0));

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      logic        pair_clk;
      logic        pair_capture;
      logic        pair_mask;
      logic [63:0] stored_even;
      logic [63:0] stored_odd;

      assign pair_capture = capture && capture_slot == 1'(slot) && capture_step == 2'(pair);
      assign pair_mask = pair == 0 && start_mask && reader_slot == 1'(slot);

      clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (pair_capture || pair_mask),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        stored_even <= start_mask ? reader_mask[63:0] : pair_even;
        stored_odd <= start_mask ? reader_mask[127:64] : pair_odd;
      end

      assign slot_words[slot][2 * pair] = stored_even;
      assign slot_words[slot][2 * pair + 1] = stored_odd;
    end
  end

  // emitter
  logic        emit_slot;
  logic        emit_ready;
  logic        pick;
  logic        pick_last;
  item_t       pick_kind;
  logic [7:0]  pick_flags;
  logic [2:0]  pick_lane;
  logic [63:0] bin_word;
  logic        s1_open;

  assign pick_kind = slot_kind[emit_slot];
  assign pick_flags = slot_flags[emit_slot];
  assign emit_ready = slot_state[emit_slot] == SLOT_FULL;
  assign pick = emit_ready && s1_open;
  assign pick_last = pick_kind != ITEM_BINS || (pick_flags & (pick_flags - 8'd1)) == '0;

  always_comb begin
    pick_lane = '0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (pick_flags[lane]) begin
        pick_lane = 3'(lane);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < 8; s++) begin
        bin_word[8 * k + s] = slot_words[emit_slot][k][{3'(s), pick_lane}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_slot <= 1'b0;
    end else if (pick && pick_last) begin
      emit_slot <= !emit_slot;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_state
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_state[slot] <= SLOT_FREE;
        slot_kind[slot] <= ITEM_END;
        slot_group[slot] <= '0;
        slot_flags[slot] <= '0;
      end else if (reader_slot == 1'(slot) && (start_mask || start_group || start_end)) begin
        slot_state[slot] <= start_group ? SLOT_FILLING : SLOT_FULL;
        slot_kind[slot] <= start_mask ? ITEM_MASK : start_group ? ITEM_BINS : ITEM_END;
        slot_group[slot] <= next_group;
        slot_flags[slot] <= reader_mask[8 * next_group +: 8];
      end else if (capture && capture_slot == 1'(slot) && capture_step == 2'd3) begin
        slot_state[slot] <= SLOT_FULL;
      end else if (pick && emit_slot == 1'(slot)) begin
        slot_flags[slot][pick_lane] <= 1'b0;
        if (pick_last) begin
          slot_state[slot] <= SLOT_FREE;
        end
      end
    end
  end

  // stage 1: picked beat
  logic         s1_valid;
  item_t        s1_kind;
  logic [6:0]   s1_bin;
  logic [127:0] s1_data;
  logic [35:0]  s1_number;
  logic [35:0]  mask_number;

  // stage 2: pointer and stream offset
  logic         s2_valid;
  item_t        s2_kind;
  logic [6:0]   s2_bin;
  logic [127:0] s2_data;
  logic [20:0]  s2_pointer;
  logic [36:0]  s2_offset;
  logic         s2_move;
  logic         s2_overflow;
  logic         s2_beat;
  logic [36:0]  s2_base;
  logic [36:0]  s2_address;

  logic         skid_valid;
  logic         push;
  logic [20:0]  pointers [128];

  assign s2_move = s2_valid && !skid_valid;
  assign s1_open = !s1_valid || !s2_valid || s2_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (s1_open) begin
      s1_valid <= pick;
    end
  end

  // mask count
  logic mask_clock;

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (rst || frame_start || pick && pick_kind == ITEM_MASK),
    .test_enable (scan_en),
    .gated_clk   (mask_clock)
  );

  always_ff @(posedge mask_clock) begin
    if (rst || frame_start) begin
      mask_number <= '0;
    end else begin
      mask_number <= mask_number + 36'd1;
    end
  end

  // the stage registers load only with a beat, since nothing reads them while their valid is low
  always_ff @(posedge clk) begin
    if (pick) begin
      s1_kind <= pick_kind;
      s1_bin <= {slot_group[emit_slot], pick_lane};
      s1_data <= pick_kind == ITEM_MASK ? {slot_words[emit_slot][1], slot_words[emit_slot][0]} : {bin_word, bin_word};
      s1_number <= mask_number;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (!s2_valid || s2_move) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if ((!s2_valid || s2_move) && s1_valid) begin
      s2_kind <= s1_kind;
      s2_bin <= s1_bin;
      s2_data <= s1_data;
      s2_pointer <= s1_kind == ITEM_BINS ? pointers[s1_bin] : '0;
      s2_offset <= s1_kind == ITEM_MASK ? {s1_number, 1'b0} : 37'(s1_bin * frame_bin_stride);
    end
  end

  assign s2_overflow = s2_kind == ITEM_BINS && s2_pointer >= frame_bin_stride;
  assign s2_beat = s2_kind == ITEM_MASK || (s2_kind == ITEM_BINS && !s2_overflow);
  assign s2_base = s2_kind == ITEM_MASK ? {frame_mask_base, 1'b0} : frame_bin_base;
  assign s2_address = s2_base + s2_offset + 37'(s2_pointer);
  assign push = s2_move && s2_beat;

  // write pointers in words, one gate each
  logic        pointer_clear;
  logic        pointer_step;
  logic [20:0] pointer_next;

  assign pointer_clear = rst || frame_start;
  assign pointer_step = s2_move && s2_kind == ITEM_BINS && !s2_overflow;
  assign pointer_next = pointer_clear ? '0 : s2_pointer + 21'd1;

  for (genvar bin = 0; bin < 128; bin++) begin : g_pointer
    logic        pointer_clk;
    logic [20:0] stored;

    clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (pointer_clear || (pointer_step && s2_bin == 7'(bin))),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      stored <= pointer_next;
    end

    assign pointers[bin] = stored;
  end

  // AW and W registers with a skid entry behind them
  logic         beat_free;
  logic [36:0]  skid_address;
  logic         skid_whole;
  logic [127:0] skid_data;
  logic [36:0]  out_address;
  logic         out_whole;
  logic [127:0] out_data;

  assign beat_free = (!m_axi_awvalid || m_axi_awready) && (!m_axi_wvalid || m_axi_wready);
  assign out_address = skid_valid ? skid_address : s2_address;
  assign out_whole = skid_valid ? skid_whole : s2_kind == ITEM_MASK;
  assign out_data = skid_valid ? skid_data : s2_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (beat_free) begin
      m_axi_awvalid <= skid_valid || push;
      m_axi_wvalid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else begin
      if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end
      if (m_axi_wready) begin
        m_axi_wvalid <= 1'b0;
      end
      if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free && (skid_valid || push)) begin
      m_axi_awaddr <= {out_address, 3'b000};
      m_axi_wdata <= out_data;
      m_axi_wstrb <= out_whole ? 16'hffff : out_address[0] ? 16'hff00 : 16'h00ff;
    end
    if (!beat_free && push) begin
      skid_address <= s2_address;
      skid_whole <= s2_kind == ITEM_MASK;
      skid_data <= s2_data;
    end
  end

  assign m_axi_awid = '0;
  assign m_axi_wlast = 1'b1;

  // responses and frame completion
  logic        response;
  logic        end_seen;
  logic [15:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_bready <= 1'b0;
      response <= 1'b0;
      set_axi_error <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      response <= m_axi_bvalid && m_axi_bready;
      set_axi_error <= m_axi_bvalid && m_axi_bready && (m_axi_bresp != 2'b00 || m_axi_bid != 4'd0);
    end
  end

  // a response beyond the writes issued is not counted, to avoid a wrapped count that never drains
  logic outstanding_clock;

  clock_gate u_outstanding_gate (
    .clk         (clk),
    .enable      (rst || push || response),
    .test_enable (scan_en),
    .gated_clk   (outstanding_clock)
  );

  always_ff @(posedge outstanding_clock) begin
    if (rst) begin
      outstanding <= '0;
    end else if (push && !(response && outstanding != '0)) begin
      outstanding <= outstanding + 16'd1;
    end else if (!push && response && outstanding != '0) begin
      outstanding <= outstanding - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_overflow <= 1'b0;
      end_seen <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      set_overflow <= s2_move && s2_kind == ITEM_BINS && s2_overflow;
      frame_done <= end_seen && outstanding == '0;
      if (end_seen && outstanding == '0) begin
        end_seen <= 1'b0;
      end else if (s2_move && s2_kind == ITEM_END) begin
        end_seen <= 1'b1;
      end
    end
  end

endmodule
