module index_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         draw_valid,
  output logic         draw_ready,
  input  logic [127:0] draw_data,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [3:0]   m_axi_arid,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [3:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         frame_active,
  input  logic         frame_done,
  output logic         frame_start,
  output logic         frame_pending,
  output logic         set_axi_error,
  output logic         set_bad_descriptor,

  output logic         stream_valid,
  input  logic         stream_ready,
  output logic [31:0]  stream_vertex [3],
  output logic [1:0]   stream_kind [3],
  output logic [1:0]   stream_source [3],
  output logic         stream_first,
  output logic         stream_end_frame
);

  localparam int BUFFER_BEATS = 24;
  localparam int FIFO_DEPTH = BUFFER_BEATS - 2;
  localparam int COMMAND_DEPTH = 4;

  localparam logic [1:0] KIND_SLOT = 2'd0;
  localparam logic [1:0] KIND_OVERFLOW = 2'd1;
  localparam logic [1:0] KIND_REUSE = 2'd2;
  localparam logic [1:0] KIND_COPY = 2'd3;

  // descriptor port register
  // After an END_FRAME the port stays closed until that frame is done, because the next
  // descriptor begins a frame and must wait on the port itself.
  logic         held;
  logic [98:0]  held_word;
  logic         consume;
  logic         accept;
  logic         closing;
  logic         held_next;
  logic         closing_next;

  assign accept = draw_valid && draw_ready;
  assign held_next = (held && !consume) || accept;
  assign closing_next = (closing && !frame_done) || (accept && draw_data[1:0] == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      closing <= 1'b0;
      draw_ready <= 1'b0;
    end else begin
      held <= held_next;
      closing <= closing_next;
      draw_ready <= !held_next && !closing_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_word <= {draw_data[103:8], draw_data[2:0]};
    end
  end

  logic [1:0]  held_op;
  logic        held_index32;
  logic [23:0] held_triangles;
  logic [39:0] held_base;
  logic [31:0] held_base_vertex;

  assign held_op = held_word[1:0];
  assign held_index32 = held_word[2];
  assign held_triangles = held_word[26:3];
  assign held_base = held_word[66:27];
  assign held_base_vertex = held_word[98:67];

  // commands to the unpacker
  typedef struct packed {
    logic        end_frame;
    logic        index32;
    logic [25:0] count;
    logic [2:0]  start;
    logic [31:0] base_vertex;
  } command_t;

  command_t    command [COMMAND_DEPTH];
  logic [1:0]  command_write;
  logic [1:0]  command_read;
  logic [2:0]  command_count;
  logic        command_push;
  logic        command_pop;
  command_t    command_in;

  // frame and descriptor intake
  logic in_frame;
  logic frame_start_pending;
  logic fetch_busy;
  logic fetch_load;
  logic begins_frame;
  logic frame_blocked;
  logic is_draw;
  logic is_end;
  logic is_reserved;

  assign is_draw = held_op == 2'd0;
  assign is_end = held_op == 2'd1;
  assign is_reserved = held_op[1];
  assign begins_frame = (is_draw || is_end) && !in_frame;
  assign frame_blocked = begins_frame && (frame_active || frame_start_pending);
  assign frame_pending = held && begins_frame;

  always_comb begin
    consume = 1'b0;
    command_push = 1'b0;
    fetch_load = 1'b0;
    if (held && !frame_blocked) begin
      if (is_reserved) begin
        consume = 1'b1;
      end else if (is_end) begin
        consume = command_count < 3'(COMMAND_DEPTH);
        command_push = consume;
      end else if (held_triangles == 24'd0) begin
        consume = 1'b1;
      end else begin
        consume = !fetch_busy && command_count < 3'(COMMAND_DEPTH);
        command_push = consume;
        fetch_load = consume;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      frame_start <= 1'b0;
      frame_start_pending <= 1'b0;
      set_bad_descriptor <= 1'b0;
    end else begin
      frame_start <= consume && begins_frame;
      frame_start_pending <= consume && begins_frame;
      set_bad_descriptor <= consume && is_reserved;
      if (consume && is_draw) begin
        in_frame <= 1'b1;
      end else if (consume && is_end) begin
        in_frame <= 1'b0;
      end
    end
  end

  // index count and first index position of a draw
  logic [25:0] index_count;
  logic [2:0]  index_start;

  assign index_count = {2'b00, held_triangles} + {1'b0, held_triangles, 1'b0};
  assign index_start = held_index32 ? {1'b0, held_base[3:2]} : held_base[3:1];

  always_comb begin
    command_in.end_frame = is_end;
    command_in.index32 = held_index32;
    command_in.count = index_count;
    command_in.start = index_start;
    command_in.base_vertex = held_base_vertex;
  end

  always_ff @(posedge clk) begin
    if (command_push) begin
      command[command_write] <= command_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_write <= '0;
      command_read <= '0;
      command_count <= '0;
    end else begin
      if (command_push) begin
        command_write <= command_write + 2'd1;
      end
      if (command_pop) begin
        command_read <= command_read + 2'd1;
      end
      command_count <= command_count + 3'(command_push) - 3'(command_pop);
    end
  end

  // beat range of a draw, computed over three cycles
  logic        fetch_prepare;
  logic        fetch_running;
  logic [25:0] fetch_last_index;
  logic        fetch_index32;
  logic [39:0] fetch_base;
  logic [35:0] fetch_beat;
  logic [35:0] fetch_last_beat;
  logic [39:0] last_byte;

  assign fetch_busy = fetch_count_valid || fetch_prepare || fetch_running;
  assign last_byte = fetch_base + (fetch_index32 ? {12'd0, fetch_last_index, 2'b00} : {13'd0, fetch_last_index, 1'b0});

  // index buffer places
  // arready only enables the address register, because a registered copy would
  // let the same address be taken twice
  logic [4:0] reserved;
  logic       ar_load;
  logic       beat_retire;

  assign ar_load = fetch_running && (!m_axi_arvalid || m_axi_arready) && reserved < 5'(BUFFER_BEATS);

  logic        fetch_count_valid;
  logic [25:0] fetch_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_count_valid <= 1'b0;
      fetch_prepare <= 1'b0;
      fetch_running <= 1'b0;
    end else begin
      fetch_count_valid <= fetch_load;
      fetch_prepare <= fetch_count_valid;
      if (fetch_prepare) begin
        fetch_running <= 1'b1;
      end else if (ar_load && fetch_beat == fetch_last_beat) begin
        fetch_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_count <= index_count;
      fetch_index32 <= held_index32;
      fetch_base <= held_base;
    end
    if (fetch_count_valid) begin
      fetch_last_index <= fetch_count - 26'd1;
    end
    if (fetch_prepare) begin
      fetch_beat <= fetch_base[39:4];
      fetch_last_beat <= last_byte[39:4];
    end else if (ar_load) begin
      fetch_beat <= fetch_beat + 36'd1;
    end
  end

  // read address channel
  assign m_axi_arid = 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      m_axi_arvalid <= 1'b1;
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      m_axi_araddr <= {fetch_beat, 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 5'(ar_load) - 5'(beat_retire);
    end
  end

  // every beat has a reserved place, so rready stays high
  logic         beat_valid;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
      beat_valid <= 1'b0;
      set_axi_error <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      beat_valid <= m_axi_rvalid && m_axi_rready;
      set_axi_error <= m_axi_rvalid && m_axi_rready && (m_axi_rresp != 2'd0 || m_axi_rid != 4'd0 || !m_axi_rlast);
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_rvalid && m_axi_rready) begin
      beat_data <= m_axi_rdata;
    end
  end

  // index buffer
  logic [127:0] fifo_beat [FIFO_DEPTH];
  logic [4:0]   fifo_write;
  logic [4:0]   fifo_read;
  logic [4:0]   fifo_count;
  logic         fifo_pop;
  logic         beat_clock [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_buffer
    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && fifo_write == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (beat_clock[i])
    );

    logic [127:0] beat;

    always_ff @(posedge beat_clock[i]) begin
      beat <= beat_data;
    end

    assign fifo_beat[i] = beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (beat_valid) begin
        fifo_write <= (fifo_write == 5'(FIFO_DEPTH - 1)) ? 5'd0 : fifo_write + 5'd1;
      end
      if (fifo_pop) begin
        fifo_read <= (fifo_read == 5'(FIFO_DEPTH - 1)) ? 5'd0 : fifo_read + 5'd1;
      end
      fifo_count <= fifo_count + 5'(beat_valid) - 5'(fifo_pop);
    end
  end

  // unpacker window of two beats
  logic         window_valid [2];
  logic [127:0] window [2];
  logic [2:0]   position;
  logic         draw_open;
  logic         draw_first;
  logic         draw_index32;
  logic [25:0]  draw_left;
  logic [31:0]  draw_base_vertex;
  logic         drop_head;
  logic [3:0]   per_beat;
  logic [4:0]   available;
  logic         emit;
  logic         emit_end;
  logic         shift;
  logic [3:0]   position_next;
  logic         draw_closes;
  logic         stage1_ready;

  assign per_beat = draw_index32 ? 4'd4 : 4'd8;
  assign available = (window_valid[0] ? 5'(per_beat) - 5'(position) : 5'd0) + (window_valid[1] ? 5'(per_beat) : 5'd0);
  assign emit = draw_open && !drop_head && available >= 5'd3 && stage1_ready;
  assign emit_end = !draw_open && command_count != 3'd0 && command[command_read].end_frame && stage1_ready;
  assign command_pop = !draw_open && command_count != 3'd0 && (!command[command_read].end_frame || stage1_ready);
  assign position_next = 4'(position) + 4'd3;
  assign draw_closes = emit && draw_left == 26'd3;
  assign shift = (emit && position_next >= per_beat) || (drop_head && window_valid[0]);
  assign beat_retire = shift;
  assign fifo_pop = fifo_count != 5'd0 && (!window_valid[1] || shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid[0] <= 1'b0;
      window_valid[1] <= 1'b0;
    end else if (shift) begin
      window_valid[0] <= window_valid[1] || fifo_pop;
      window_valid[1] <= window_valid[1] && fifo_pop;
    end else begin
      window_valid[0] <= window_valid[0] || fifo_pop;
      window_valid[1] <= window_valid[1] || (window_valid[0] && fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      window[0] <= window_valid[1] ? window[1] : fifo_beat[fifo_read];
      window[1] <= fifo_beat[fifo_read];
    end else if (!window_valid[0]) begin
      window[0] <= fifo_beat[fifo_read];
    end else if (!window_valid[1]) begin
      window[1] <= fifo_beat[fifo_read];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draw_open <= 1'b0;
      draw_first <= 1'b0;
    end else if (command_pop && !command[command_read].end_frame) begin
      draw_open <= 1'b1;
      draw_first <= 1'b1;
    end else if (emit) begin
      draw_open <= !draw_closes;
      draw_first <= 1'b0;
    end
  end

  // the rest of the beat that holds a draw's last index belongs to no draw
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_head <= 1'b0;
    end else if (draw_closes) begin
      drop_head <= position_next != per_beat;
    end else if (window_valid[0]) begin
      drop_head <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_pop) begin
      draw_index32 <= command[command_read].index32;
      draw_left <= command[command_read].count;
      draw_base_vertex <= command[command_read].base_vertex;
      position <= command[command_read].start;
    end else if (emit) begin
      draw_left <= draw_left - 26'd3;
      position <= (position_next >= per_beat) ? 3'(position_next - per_beat) : position_next[2:0];
    end
  end

  // index extraction
  logic [255:0] pair;
  logic [31:0]  raw [3];

  assign pair = {window[1], window[0]};

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      if (draw_index32) begin
        raw[j] = pair[32 * (int'(position[1:0]) + j) +: 32];
      end else begin
        raw[j] = {16'd0, pair[16 * (int'(position) + j) +: 16]};
      end
    end
  end

  // stage 1: raw indices
  logic        stage1_valid;
  logic        stage1_end;
  logic        stage1_first;
  logic [31:0] stage1_index [3];
  logic [31:0] stage1_base_vertex;
  logic        stage2_ready;

  assign stage1_ready = !stage1_valid || stage2_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else if (stage1_ready) begin
      stage1_valid <= emit || emit_end;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_ready && (emit || emit_end)) begin
      stage1_end <= emit_end;
      stage1_first <= draw_first;
      stage1_index <= raw;
      stage1_base_vertex <= draw_base_vertex;
    end
  end

  // stage 2: vertex numbers
  logic        stage2_valid;
  logic        stage2_end;
  logic        stage2_first;
  logic [31:0] stage2_vertex [3];
  logic        stage3_ready;

  assign stage2_ready = !stage2_valid || stage3_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else if (stage2_ready) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_ready && stage1_valid) begin
      stage2_end <= stage1_end;
      stage2_first <= stage1_first;
      for (int j = 0; j < 3; j++) begin
        stage2_vertex[j] <= stage1_index[j] + stage1_base_vertex;
      end
    end
  end

  // stage 3: reuse, copy and overflow marks
  logic        previous_valid;
  logic [31:0] previous_vertex [3];
  logic [1:0]  kind [3];
  logic [1:0]  source [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      kind[i] = KIND_SLOT;
      source[i] = 2'd0;
      for (int j = 2; j >= 0; j--) begin
        if (previous_valid && !stage2_first && previous_vertex[j] == stage2_vertex[i]) begin
          kind[i] = KIND_REUSE;
          source[i] = 2'(j);
        end
      end
      if (kind[i] == KIND_SLOT) begin
        for (int j = i - 1; j >= 0; j--) begin
          if (stage2_vertex[j] == stage2_vertex[i]) begin
            kind[i] = KIND_COPY;
            source[i] = 2'(j);
          end
        end
      end
      if (kind[i] == KIND_SLOT) begin
        for (int j = 0; j < i; j++) begin
          if (kind[j] == KIND_SLOT && stage2_vertex[j][9:0] == stage2_vertex[i][9:0] && stage2_vertex[j] != stage2_vertex[i]) begin
            kind[i] = KIND_OVERFLOW;
          end
        end
      end
    end
  end

  assign stage3_ready = !stream_valid || stream_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      if (stage3_ready) begin
        stream_valid <= stage2_valid;
      end
      if (stage3_ready && stage2_valid && !stage2_end) begin
        previous_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_ready && stage2_valid) begin
      stream_end_frame <= stage2_end;
      stream_first <= stage2_first && !stage2_end;
      stream_vertex <= stage2_vertex;
      stream_kind <= kind;
      stream_source <= source;
      if (!stage2_end) begin
        previous_vertex <= stage2_vertex;
      end
    end
  end

endmodule
