module ifc (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   cycle_stamp,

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

  output logic         vreq_valid,
  input  logic         vreq_ready,
  output logic [31:0]  vreq_index,
  output logic [10:0]  vreq_tag,

  input  logic         frame_active,
  input  logic         frame_done,
  output logic         frame_start,
  output logic         frame_pending,
  output logic         set_axi_error,
  output logic         set_bad_descriptor,

  output logic         tri_valid,
  input  logic         tri_ready,
  output logic         tri_end_frame,
  output logic [17:0]  tri_x0,
  output logic [17:0]  tri_y0,
  output logic [17:0]  tri_x1,
  output logic [17:0]  tri_y1,
  output logic [17:0]  tri_x2,
  output logic [17:0]  tri_y2,
  output logic [2:0]   tri_unsnappable,
  output logic [2:0]   tri_w_not_positive,
  output logic         tri_fast,
  output logic [7:0]   tri_stamp,

  output logic         allocation_valid [4],
  output logic [7:0]   allocation_row [4],
  output logic [21:0]  allocation_tag [4],
  output logic         gather_request [4],
  output logic [7:0]   gather_row [4],
  input  logic         gather_grant [4],
  output logic         lookup_request [4],
  output logic [7:0]   lookup_row [4],
  input  logic         lookup_grant [4],
  input  logic [9:0]   return_slot,
  output logic [1:0]   return_state,
  output logic [21:0]  compare_tag [4],
  input  logic         tag_match [4],
  output logic [1:0]   select_bank [3],
  input  logic [37:0]  select_position [3],
  output logic [3:0]   overflow_waiting,
  input  logic         overflow_fill,
  input  logic [1:0]   overflow_fill_entry,
  input  logic [37:0]  overflow_fill_position,
  input  logic         return_lock,
  input  logic [9:0]   return_lock_slot,
  input  logic [1:0]   return_completions,
  input  logic         returns_busy
);

  localparam int QUEUE_DEPTH = 64;
  localparam int REQUEST_DEPTH = 8;
  localparam int RELEASE_DEPTH = 8;

  localparam logic [1:0] KIND_SLOT = 2'd0;
  localparam logic [1:0] KIND_OVERFLOW = 2'd1;
  localparam logic [1:0] KIND_REUSE = 2'd2;
  localparam logic [1:0] KIND_COPY = 2'd3;

  localparam logic [1:0] STATE_INVALID = 2'b00;
  localparam logic [1:0] STATE_PENDING = 2'b01;
  localparam logic [1:0] STATE_VALID = 2'b10;
  localparam logic [1:0] STATE_LOCKED = 2'b11;

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_WAITING = 2'd1;
  localparam logic [1:0] ENTRY_FILLED = 2'd2;

  // index stream
  logic        stream_valid;
  logic        stream_ready;
  logic [31:0] stream_vertex [3];
  logic [1:0]  stream_kind [3];
  logic [1:0]  stream_source [3];
  logic        stream_first;
  logic        stream_end_frame;

  index_fetch u_index_fetch (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .draw_valid         (draw_valid),
    .draw_ready         (draw_ready),
    .draw_data          (draw_data),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arid         (m_axi_arid),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .frame_active       (frame_active),
    .frame_done         (frame_done),
    .frame_start        (frame_start),
    .frame_pending      (frame_pending),
    .set_axi_error      (set_axi_error),
    .set_bad_descriptor (set_bad_descriptor),
    .stream_valid       (stream_valid),
    .stream_ready       (stream_ready),
    .stream_vertex      (stream_vertex),
    .stream_kind        (stream_kind),
    .stream_source      (stream_source),
    .stream_first       (stream_first),
    .stream_end_frame   (stream_end_frame)
  );

  // slot states
  // Packed on purpose. A reader can take an unpacked array that is written in a loop over all
  // its entries for a memory with a write port per entry, which grows with the square of the slots.
  logic [1023:0][1:0] slot_state;

  assign return_state = slot_state[return_slot];

  // state of the row each bank looks up, taken in the read cycle with that cycle's updates
  logic [1:0] probe_state [4];
  logic [1:0] probe_base [4];
  logic       probe_updated [4];
  logic [1:0] probe_update_state [4];
  logic       probe_returned [4];
  logic       probe_released [4];
  logic       probe_cleared;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      probe_state[b] = probe_base[b];
      if (probe_cleared) begin
        probe_state[b] = STATE_INVALID;
      end else if (probe_updated[b]) begin
        probe_state[b] = probe_update_state[b];
      end else if (probe_returned[b]) begin
        probe_state[b] = STATE_LOCKED;
      end else if (probe_released[b] && probe_base[b] == STATE_LOCKED) begin
        probe_state[b] = STATE_VALID;
      end
    end
  end

  // lookup stage: reads issued for this triangle
  logic        look_valid;
  logic        look_cleared;
  logic        look_first;
  logic        look_end;
  logic [31:0] look_vertex [3];
  logic [1:0]  look_kind [3];
  logic [1:0]  look_source [3];

  // compare stage: the triangle whose reads return this cycle
  logic        eval_valid;
  logic        eval_end;
  logic        eval_fast;
  logic [31:0] eval_vertex [3];
  logic [1:0]  eval_kind [3];
  logic [1:0]  eval_source [3];
  logic [1:0]  eval_entry [3];
  logic [2:0]  eval_resolved;
  logic [2:0]  eval_flight;

  // queue
  logic [1:0]  queue_kind [QUEUE_DEPTH][3];
  logic [9:0]  queue_number [QUEUE_DEPTH][3];
  logic        queue_end [QUEUE_DEPTH];
  // packed like the slot states
  logic [QUEUE_DEPTH-1:0] queue_live;
  logic [5:0]  queue_head;
  logic [5:0]  queue_tail;
  logic [6:0]  queue_count;
  logic [5:0]  gather_pointer;
  logic [6:0]  gather_left;

  // gather in flight and output
  logic        flight_valid;
  logic        flight_last;
  logic [2:0]  flight_mask;
  logic [1:0]  flight_kind [3];
  logic [9:0]  flight_number [3];
  logic        flight_end;
  logic [37:0] partial [3];
  logic [2:0]  gather_issued;
  logic        gather_held;
  logic [37:0] output_position [3];
  logic        output_previous_valid;

  // overflow entries
  logic [1:0]  overflow_state [4];
  logic [37:0] overflow_position [4];
  logic [31:0] overflow_vertex [4];

  // requests and releases
  logic [31:0] request_vertex [REQUEST_DEPTH];
  logic [10:0] request_tag [REQUEST_DEPTH];
  logic [2:0]  request_write;
  logic [2:0]  request_read;
  logic [3:0]  request_count;
  logic [10:0] outstanding;
  logic [9:0]  release_slot [RELEASE_DEPTH];
  logic [3:0]  release_count;

  // lookup reads, compare stage first
  logic [2:0] eval_want;
  logic [2:0] look_want;
  logic       look_issue;
  logic [2:0] eval_read;
  logic [2:0] look_read;
  logic [1:0] lookup_corner [4];
  logic       lookup_from_eval [4];

  // A resolved triangle that waits for room in the queue keeps the lookup from reading, so that
  // the banks stay free for returns. A gather in its last cycle will usually make room, and the
  // lookup reads then in case it does, but not again while the gathered triangle is held.
  logic eval_waits;

  assign eval_waits = eval_valid && eval_resolved == 3'b111 && queue_count == 7'(QUEUE_DEPTH)
                      && !(flight_valid && flight_last && !gather_held);

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      eval_want[c] = eval_valid && eval_kind[c] == KIND_SLOT && !eval_resolved[c] && !eval_flight[c];
    end
    look_issue = look_valid && !look_end && (!look_first || look_cleared) && eval_want == 3'd0 && !eval_waits;
    for (int c = 0; c < 3; c++) begin
      look_want[c] = look_issue && look_kind[c] == KIND_SLOT;
    end
    for (int b = 0; b < 4; b++) begin
      lookup_request[b] = 1'b0;
      lookup_corner[b] = 2'd0;
      lookup_from_eval[b] = 1'b0;
      lookup_row[b] = 8'd0;
      for (int c = 2; c >= 0; c--) begin
        if (look_want[c] && look_vertex[c][1:0] == 2'(b)) begin
          lookup_request[b] = 1'b1;
          lookup_corner[b] = 2'(c);
          lookup_from_eval[b] = 1'b0;
          lookup_row[b] = look_vertex[c][9:2];
        end
      end
      for (int c = 2; c >= 0; c--) begin
        if (eval_want[c] && eval_vertex[c][1:0] == 2'(b)) begin
          lookup_request[b] = 1'b1;
          lookup_corner[b] = 2'(c);
          lookup_from_eval[b] = 1'b1;
          lookup_row[b] = eval_vertex[c][9:2];
        end
      end
    end
    for (int c = 0; c < 3; c++) begin
      eval_read[c] = 1'b0;
      look_read[c] = 1'b0;
    end
    for (int b = 0; b < 4; b++) begin
      if (lookup_grant[b] && lookup_from_eval[b]) begin
        eval_read[lookup_corner[b]] = 1'b1;
      end
      if (lookup_grant[b] && !lookup_from_eval[b]) begin
        look_read[lookup_corner[b]] = 1'b1;
      end
    end
  end

  // compare results, per bank and then per corner
  logic [2:0] hit;
  logic [2:0] wait_return;
  logic [2:0] allocate;
  logic       request_room;
  logic       bank_flight [4];
  logic [7:0] bank_flight_row [4];
  logic [21:0] bank_flight_tag [4];
  logic       bank_hit [4];
  logic       bank_allocate [4];

  assign request_room = request_count <= 4'(REQUEST_DEPTH - 3);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_flight[b] = 1'b0;
      bank_flight_row[b] = 8'd0;
      bank_flight_tag[b] = 22'd0;
      for (int c = 0; c < 3; c++) begin
        if (eval_flight[c] && eval_vertex[c][1:0] == 2'(b)) begin
          bank_flight[b] = 1'b1;
          bank_flight_row[b] = eval_vertex[c][9:2];
          bank_flight_tag[b] = eval_vertex[c][31:10];
        end
      end
      compare_tag[b] = bank_flight_tag[b];
      bank_hit[b] = bank_flight[b] && request_room && probe_state[b][1] && tag_match[b];
      bank_allocate[b] = bank_flight[b] && request_room
                         && (probe_state[b] == STATE_INVALID || (probe_state[b] == STATE_VALID && !tag_match[b]));
    end
    for (int c = 0; c < 3; c++) begin
      hit[c] = eval_flight[c] && bank_hit[eval_vertex[c][1:0]];
      allocate[c] = eval_flight[c] && bank_allocate[eval_vertex[c][1:0]];
      wait_return[c] = eval_flight[c] && request_room && probe_state[eval_vertex[c][1:0]] == STATE_PENDING
                       && tag_match[eval_vertex[c][1:0]];
    end
  end

  // overflow entries for the compare stage, all at once
  logic [2:0] overflow_need;
  logic [2:0] overflow_take;
  logic [1:0] overflow_pick [3];
  logic [3:0] overflow_free;
  logic       overflow_enough;
  logic       overflow_clear;

  always_comb begin
    logic [3:0] remaining;
    logic [2:0] free_total;
    logic [1:0] need_total;
    need_total = 2'd0;
    free_total = 3'd0;
    for (int e = 0; e < 4; e++) begin
      overflow_free[e] = overflow_state[e] == ENTRY_FREE;
      free_total = free_total + 3'(overflow_free[e]);
    end
    overflow_clear = 1'b1;
    for (int c = 0; c < 3; c++) begin
      overflow_need[c] = eval_valid && eval_kind[c] == KIND_OVERFLOW && !eval_resolved[c];
      need_total = need_total + 2'(overflow_need[c]);
      if (overflow_need[c]) begin
        for (int j = 0; j < c; j++) begin
          if (eval_kind[j] == KIND_SLOT && eval_vertex[j][9:0] == eval_vertex[c][9:0] && !eval_resolved[j]) begin
            overflow_clear = 1'b0;
          end
        end
        for (int e = 0; e < 4; e++) begin
          if (overflow_state[e] == ENTRY_WAITING && overflow_vertex[e] == eval_vertex[c]) begin
            overflow_clear = 1'b0;
          end
        end
      end
    end
    overflow_enough = request_room && overflow_clear && 3'(need_total) <= free_total;
    remaining = overflow_free;
    for (int c = 0; c < 3; c++) begin
      overflow_take[c] = overflow_need[c] && overflow_enough;
      overflow_pick[c] = 2'd0;
      for (int e = 3; e >= 0; e--) begin
        if (remaining[e]) begin
          overflow_pick[c] = 2'(e);
        end
      end
      if (overflow_take[c]) begin
        remaining[overflow_pick[c]] = 1'b0;
      end
    end
  end

  // completion of the compare stage
  logic [2:0] resolved_next;
  logic       eval_done;
  logic       all_hit;
  logic       output_free;
  logic       fast;
  logic       enqueue;
  logic       eval_leave;
  logic       gather_load;

  assign output_free = !tri_valid || tri_ready;

  always_comb begin
    all_hit = 1'b1;
    for (int c = 0; c < 3; c++) begin
      resolved_next[c] = eval_resolved[c] || hit[c] || wait_return[c] || allocate[c] || overflow_take[c];
      if (eval_flight[c] && !hit[c]) begin
        all_hit = 1'b0;
      end
    end
    eval_done = eval_valid && resolved_next == 3'b111;
    fast = eval_done && eval_fast && all_hit && queue_count == 7'd0 && !flight_valid && output_free;
    enqueue = eval_done && !fast && (queue_count < 7'(QUEUE_DEPTH) || gather_load);
    eval_leave = fast || enqueue;
  end

  // allocation writes go to the banks in the next cycle, ahead of every other access
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        allocation_valid[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        allocation_valid[b] <= bank_allocate[b];
      end
    end
  end

  // the banks read these only beside allocation_valid, so they load only while a read is in flight
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_flight[b]) begin
        allocation_row[b] <= bank_flight_row[b];
        allocation_tag[b] <= bank_flight_tag[b];
      end
    end
  end

  // draw boundary
  logic boundary_clear;
  logic allocation_busy;

  always_comb begin
    allocation_busy = 1'b0;
    for (int b = 0; b < 4; b++) begin
      allocation_busy = allocation_busy || allocation_valid[b];
    end
  end

  assign boundary_clear = look_valid && look_first && !look_cleared && !eval_valid && queue_count == 7'd0
                          && !flight_valid && outstanding == 11'd0 && !returns_busy && !allocation_busy;

  // stage moves
  logic look_move;

  assign look_move = look_valid && (look_end || !look_first || look_cleared) && (!eval_valid || eval_leave);
  // a spare register in front of the lookup keeps the compare result off the unpacker's ready chain
  logic        spare_valid;
  logic        spare_first;
  logic        spare_end;
  logic [31:0] spare_vertex [3];
  logic [1:0]  spare_kind [3];
  logic [1:0]  spare_source [3];
  logic        look_take;

  assign stream_ready = !spare_valid;
  assign look_take = !look_valid || look_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
      look_cleared <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (look_take) begin
        look_valid <= spare_valid || stream_valid;
        look_cleared <= 1'b0;
      end else if (boundary_clear) begin
        look_cleared <= 1'b1;
      end
      spare_valid <= !look_take && (spare_valid || stream_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (look_take && spare_valid) begin
      look_first <= spare_first;
      look_end <= spare_end;
      look_vertex <= spare_vertex;
      look_kind <= spare_kind;
      look_source <= spare_source;
    end else if (look_take && stream_valid) begin
      look_first <= stream_first;
      look_end <= stream_end_frame;
      look_vertex <= stream_vertex;
      look_kind <= stream_kind;
      look_source <= stream_source;
    end
    if (stream_valid && stream_ready && !look_take) begin
      spare_first <= stream_first;
      spare_end <= stream_end_frame;
      spare_vertex <= stream_vertex;
      spare_kind <= stream_kind;
      spare_source <= stream_source;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eval_valid <= 1'b0;
      eval_resolved <= '0;
      eval_flight <= '0;
      eval_fast <= 1'b0;
    end else if (look_move) begin
      eval_valid <= 1'b1;
      eval_flight <= look_read;
      eval_fast <= !look_end;
      for (int c = 0; c < 3; c++) begin
        eval_resolved[c] <= look_end || look_kind[c] == KIND_REUSE || look_kind[c] == KIND_COPY;
        if (look_kind[c] == KIND_OVERFLOW || (look_kind[c] == KIND_SLOT && !look_read[c])) begin
          eval_fast <= 1'b0;
        end
      end
    end else if (eval_leave) begin
      eval_valid <= 1'b0;
      eval_flight <= '0;
      eval_fast <= 1'b0;
    end else if (eval_valid) begin
      eval_resolved <= resolved_next;
      eval_flight <= eval_read;
      eval_fast <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (look_move) begin
      eval_end <= look_end;
      eval_vertex <= look_vertex;
      eval_kind <= look_kind;
      eval_source <= look_source;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (overflow_take[c]) begin
          eval_entry[c] <= overflow_pick[c];
        end
      end
    end
  end

  // queue entry of the compare stage
  logic [9:0] enqueue_number [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      case (eval_kind[c])
        KIND_SLOT: enqueue_number[c] = eval_vertex[c][9:0];
        KIND_OVERFLOW: enqueue_number[c] = {8'd0, overflow_take[c] ? overflow_pick[c] : eval_entry[c]};
        default: enqueue_number[c] = {8'd0, eval_source[c]};
      endcase
    end
  end

  logic queue_clock [QUEUE_DEPTH];

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue && queue_tail == 6'(e)),
      .test_enable (scan_en),
      .gated_clk   (queue_clock[e])
    );

    logic [1:0] kind [3];
    logic [9:0] number [3];
    logic       end_frame;

    always_ff @(posedge queue_clock[e]) begin
      kind <= eval_kind;
      number <= enqueue_number;
      end_frame <= eval_end;
    end

    assign queue_kind[e] = kind;
    assign queue_number[e] = number;
    assign queue_end[e] = end_frame;
  end

  // gather prefetch: two queue entries, each with its readiness from the previous cycle
  logic       ahead_valid [2];
  logic       ahead_ready [2];
  logic [1:0] ahead_kind [2][3];
  logic [9:0] ahead_number [2][3];
  logic       ahead_end [2];
  logic       ready_now [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      ready_now[i] = ahead_valid[i];
      for (int c = 0; c < 3; c++) begin
        if (ahead_kind[i][c] == KIND_SLOT && !ahead_end[i] && !slot_state[ahead_number[i][c]][1]) begin
          ready_now[i] = 1'b0;
        end
        if (ahead_kind[i][c] == KIND_OVERFLOW && !ahead_end[i] && overflow_state[ahead_number[i][c][1:0]] != ENTRY_FILLED) begin
          ready_now[i] = 1'b0;
        end
      end
    end
  end

  // gather issue from the first prefetched entry
  logic [1:0] head_kind [3];
  logic [9:0] head_number [3];
  logic       head_end;
  logic       gather_ready;
  logic [2:0] gather_want;
  logic [2:0] gather_read;
  logic [1:0] gather_corner [4];
  logic       gather_last;

  always_comb begin
    head_kind = ahead_kind[0];
    head_number = ahead_number[0];
    head_end = ahead_end[0];
    gather_ready = ahead_valid[0] && ahead_ready[0];
    for (int c = 0; c < 3; c++) begin
      gather_want[c] = gather_ready && !head_end && head_kind[c] == KIND_SLOT && !gather_issued[c];
    end
    for (int b = 0; b < 4; b++) begin
      gather_request[b] = 1'b0;
      gather_corner[b] = 2'd0;
      gather_row[b] = 8'd0;
      for (int c = 2; c >= 0; c--) begin
        if (gather_want[c] && head_number[c][1:0] == 2'(b)) begin
          gather_request[b] = 1'b1;
          gather_corner[b] = 2'(c);
          gather_row[b] = head_number[c][9:2];
        end
      end
    end
    gather_read = '0;
    for (int b = 0; b < 4; b++) begin
      if (gather_grant[b]) begin
        gather_read[gather_corner[b]] = 1'b1;
      end
    end
    gather_last = gather_ready && (gather_want & ~gather_read) == 3'd0;
  end

  // arrival of gathered reads
  logic [2:0] release_push;
  logic [2:0] release_pushes;
  logic       release_room;
  logic       gather_hold;

  always_comb begin
    release_pushes = 3'd0;
    for (int c = 0; c < 3; c++) begin
      release_push[c] = flight_kind[c] == KIND_SLOT && !flight_end;
      release_pushes = release_pushes + 3'(release_push[c]);
    end
  end

  assign release_room = release_count + 4'(release_pushes) <= 4'(RELEASE_DEPTH);
  assign gather_load = flight_valid && flight_last && output_free && release_room;
  assign gather_hold = flight_valid && flight_last && !gather_load;

  // output assembly for the fast path and the gather
  logic [37:0] assembled [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      select_bank[c] = flight_valid ? flight_number[c][1:0] : eval_vertex[c][1:0];
    end
    for (int c = 0; c < 3; c++) begin
      logic [1:0] kind;
      logic [1:0] source;
      kind = flight_valid ? flight_kind[c] : eval_kind[c];
      source = flight_valid ? flight_number[c][1:0] : eval_source[c];
      assembled[c] = select_position[c];
      case (kind)
        KIND_SLOT: begin
          if (flight_valid && !flight_mask[c]) begin
            assembled[c] = partial[c];
          end
        end
        KIND_OVERFLOW: assembled[c] = overflow_position[flight_number[c][1:0]];
        KIND_REUSE: assembled[c] = (source == 2'd2) ? output_position[2] : (source == 2'd1) ? output_position[1] : output_position[0];
        default: begin
          assembled[c] = 38'd0;
          for (int j = 0; j < c; j++) begin
            if (source == 2'(j)) begin
              assembled[c] = assembled[j];
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tri_valid <= 1'b0;
      output_previous_valid <= 1'b0;
    end else begin
      if (fast || gather_load) begin
        tri_valid <= 1'b1;
        output_previous_valid <= 1'b1;
      end else begin
        if (tri_ready) begin
          tri_valid <= 1'b0;
        end
        if (boundary_clear) begin
          output_previous_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fast || gather_load) begin
      tri_end_frame <= gather_load && flight_end;
      tri_fast <= fast;
      tri_stamp <= cycle_stamp;
      if (!(gather_load && flight_end)) begin
        output_position <= assembled;
      end
    end
  end

  assign tri_x0 = output_position[0][17:0];
  assign tri_y0 = output_position[0][35:18];
  assign tri_x1 = output_position[1][17:0];
  assign tri_y1 = output_position[1][35:18];
  assign tri_x2 = output_position[2][17:0];
  assign tri_y2 = output_position[2][35:18];
  assign tri_unsnappable = {output_position[2][36], output_position[1][36], output_position[0][36]};
  assign tri_w_not_positive = {output_position[2][37], output_position[1][37], output_position[0][37]};

  // A gathered triangle that finds the output busy stays in flight, with every position in
  // partial, and the reads issued meanwhile for the next one are thrown away and issued again.
  logic       ahead_pop;
  logic       ahead_fetch;
  logic [1:0] ahead_kept;

  assign ahead_pop = gather_last && !gather_hold;
  assign ahead_kept = 2'(ahead_valid[0]) + 2'(ahead_valid[1]) - 2'(ahead_pop);
  assign ahead_fetch = gather_left != 7'd0 && ahead_kept != 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid[0] <= 1'b0;
      ahead_valid[1] <= 1'b0;
      ahead_ready[0] <= 1'b0;
      ahead_ready[1] <= 1'b0;
    end else if (ahead_pop) begin
      ahead_valid[0] <= ahead_valid[1] || ahead_fetch;
      ahead_ready[0] <= ahead_valid[1] && ready_now[1];
      ahead_valid[1] <= ahead_valid[1] && ahead_fetch;
      ahead_ready[1] <= 1'b0;
    end else begin
      ahead_valid[0] <= ahead_valid[0] || ahead_fetch;
      ahead_ready[0] <= ready_now[0];
      ahead_valid[1] <= ahead_valid[1] || (ahead_valid[0] && ahead_fetch);
      ahead_ready[1] <= ready_now[1];
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_pop) begin
      ahead_kind[0] <= ahead_valid[1] ? ahead_kind[1] : queue_kind[gather_pointer];
      ahead_number[0] <= ahead_valid[1] ? ahead_number[1] : queue_number[gather_pointer];
      ahead_end[0] <= ahead_valid[1] ? ahead_end[1] : queue_end[gather_pointer];
      ahead_kind[1] <= queue_kind[gather_pointer];
      ahead_number[1] <= queue_number[gather_pointer];
      ahead_end[1] <= queue_end[gather_pointer];
    end else if (!ahead_valid[0]) begin
      ahead_kind[0] <= queue_kind[gather_pointer];
      ahead_number[0] <= queue_number[gather_pointer];
      ahead_end[0] <= queue_end[gather_pointer];
    end else if (!ahead_valid[1]) begin
      ahead_kind[1] <= queue_kind[gather_pointer];
      ahead_number[1] <= queue_number[gather_pointer];
      ahead_end[1] <= queue_end[gather_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid <= 1'b0;
      flight_last <= 1'b0;
      gather_issued <= '0;
      gather_held <= 1'b0;
      gather_pointer <= '0;
    end else begin
      gather_held <= gather_hold;
      if (!gather_hold) begin
        flight_valid <= gather_ready;
        flight_last <= gather_last;
        if (gather_last) begin
          gather_issued <= '0;
        end else if (gather_ready) begin
          gather_issued <= gather_issued | gather_read;
        end
      end
      if (ahead_fetch) begin
        gather_pointer <= gather_pointer + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_hold) begin
      flight_mask <= '0;
    end else if (gather_ready) begin
      flight_mask <= gather_read;
      flight_kind <= head_kind;
      flight_number <= head_number;
      flight_end <= head_end;
    end
    if (flight_valid && (!flight_last || gather_hold)) begin
      for (int c = 0; c < 3; c++) begin
        if (flight_mask[c]) begin
          partial[c] <= select_position[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      gather_left <= '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queue_live[e] <= 1'b0;
      end
    end else begin
      // a full queue takes its next entry in the place of the head that leaves
      if (gather_load) begin
        queue_head <= queue_head + 6'd1;
        queue_live[queue_head] <= 1'b0;
      end
      if (enqueue) begin
        queue_tail <= queue_tail + 6'd1;
        queue_live[queue_tail] <= 1'b1;
      end
      queue_count <= queue_count + 7'(enqueue) - 7'(gather_load);
      gather_left <= gather_left + 7'(enqueue) - 7'(ahead_fetch);
    end
  end

  logic       lookup_update [4];
  logic [7:0] lookup_update_row [4];
  logic [1:0] lookup_update_state [4];

  // Lock releases, two a cycle, each checked against every holder. A gathered triangle brings
  // slightly more than one slot on average, so one check a cycle would fill the release queue
  // and hold the gather below one triangle a cycle.
  logic       release_used [2];
  logic       release_check [2];
  logic [9:0] release_head [2];
  logic       release_relocked [2];
  logic       release_do;
  logic [9:0] release_done_slot;
  logic       release_second_do;
  logic [9:0] release_second_slot;

  assign release_head[0] = release_slot[0];
  assign release_head[1] = release_slot[1];
  assign release_check[0] = release_count != 4'd0;
  assign release_check[1] = release_count > 4'd1;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      release_used[r] = 1'b0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        for (int c = 0; c < 3; c++) begin
          if (queue_live[e] && queue_kind[e][c] == KIND_SLOT && !queue_end[e] && queue_number[e][c] == release_head[r]) begin
            release_used[r] = 1'b1;
          end
        end
      end
      for (int c = 0; c < 3; c++) begin
        if (eval_valid && eval_kind[c] == KIND_SLOT && eval_resolved[c] && eval_vertex[c][9:0] == release_head[r]) begin
          release_used[r] = 1'b1;
        end
      end
      release_relocked[r] = lookup_update[release_head[r][1:0]] && lookup_update_row[release_head[r][1:0]] == release_head[r][9:2];
    end
  end

  // the check is applied a cycle later, and a lock taken in the check cycle cancels it
  always_ff @(posedge clk) begin
    if (rst) begin
      release_do <= 1'b0;
      release_second_do <= 1'b0;
    end else begin
      release_do <= release_check[0] && !release_used[0] && !release_relocked[0];
      release_second_do <= release_check[1] && !release_used[1] && !release_relocked[1];
    end
  end

  always_ff @(posedge clk) begin
    release_done_slot <= release_head[0];
    release_second_slot <= release_head[1];
  end

  logic [9:0] release_next [RELEASE_DEPTH + 3];
  logic [3:0] release_count_next;

  always_comb begin
    for (int r = 0; r < RELEASE_DEPTH + 3; r++) begin
      release_next[r] = 10'd0;
    end
    for (int r = 0; r < RELEASE_DEPTH; r++) begin
      release_next[r] = release_slot[r];
    end
    release_count_next = release_count;
    if (release_count > 4'd1) begin
      for (int r = 0; r < RELEASE_DEPTH + 1; r++) begin
        release_next[r] = release_next[r + 2];
      end
      release_count_next = release_count_next - 4'd2;
    end else if (release_count != 4'd0) begin
      for (int r = 0; r < RELEASE_DEPTH + 2; r++) begin
        release_next[r] = release_next[r + 1];
      end
      release_count_next = release_count_next - 4'd1;
    end
    if (gather_load) begin
      for (int c = 0; c < 3; c++) begin
        if (release_push[c]) begin
          release_next[release_count_next] = flight_number[c];
          release_count_next = release_count_next + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_count <= '0;
    end else begin
      release_count <= release_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RELEASE_DEPTH; r++) begin
      release_slot[r] <= release_next[r];
    end
  end

  // slot state updates
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup_update[b] = bank_allocate[b] || (bank_hit[b] && !fast);
      lookup_update_row[b] = bank_flight_row[b];
      lookup_update_state[b] = bank_allocate[b] ? STATE_PENDING : STATE_LOCKED;
    end
  end

  always_ff @(posedge clk) begin
    probe_cleared <= boundary_clear;
    for (int b = 0; b < 4; b++) begin
      probe_base[b] <= slot_state[{lookup_row[b], 2'(b)}];
      probe_updated[b] <= lookup_update[b] && lookup_update_row[b] == lookup_row[b];
      probe_update_state[b] <= lookup_update_state[b];
      probe_returned[b] <= return_lock && return_lock_slot == {lookup_row[b], 2'(b)};
      probe_released[b] <= release_do && release_done_slot == {lookup_row[b], 2'(b)}
                           || release_second_do && release_second_slot == {lookup_row[b], 2'(b)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || boundary_clear) begin
      for (int s = 0; s < 1024; s++) begin
        slot_state[s] <= STATE_INVALID;
      end
    end else begin
      for (int s = 0; s < 1024; s++) begin
        if (lookup_update[s % 4] && lookup_update_row[s % 4] == 8'(s / 4)) begin
          slot_state[s] <= lookup_update_state[s % 4];
        end else if (return_lock && return_lock_slot == 10'(s)) begin
          slot_state[s] <= STATE_LOCKED;
        end else if ((release_do && release_done_slot == 10'(s) || release_second_do && release_second_slot == 10'(s))
                     && slot_state[s] == STATE_LOCKED) begin
          slot_state[s] <= STATE_VALID;
        end
      end
    end
  end

  // overflow entries
  logic overflow_clock [4];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      overflow_waiting[e] = overflow_state[e] == ENTRY_WAITING;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_overflow
    clock_gate u_gate (
      .clk         (clk),
      .enable      (overflow_fill && overflow_fill_entry == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (overflow_clock[e])
    );

    logic [37:0] position;

    always_ff @(posedge overflow_clock[e]) begin
      position <= overflow_fill_position;
    end

    assign overflow_position[e] = position;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (overflow_take[c]) begin
        overflow_vertex[overflow_pick[c]] <= eval_vertex[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 4; e++) begin
        overflow_state[e] <= ENTRY_FREE;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (overflow_fill && overflow_fill_entry == 2'(e)) begin
          overflow_state[e] <= ENTRY_FILLED;
        end
      end
      for (int c = 0; c < 3; c++) begin
        if (overflow_take[c]) begin
          overflow_state[overflow_pick[c]] <= ENTRY_WAITING;
        end
        if (gather_load && !flight_end && flight_kind[c] == KIND_OVERFLOW) begin
          overflow_state[flight_number[c][1:0]] <= ENTRY_FREE;
        end
      end
    end
  end

  // vertex requests, in corner order
  logic [2:0]  request_place [3];
  logic        request_push [3];
  logic [10:0] request_new_tag [3];

  always_comb begin
    logic [2:0] place;
    place = request_write;
    for (int c = 0; c < 3; c++) begin
      request_push[c] = allocate[c] || overflow_take[c];
      request_place[c] = place;
      request_new_tag[c] = allocate[c] ? {1'b0, eval_vertex[c][9:0]} : {9'b100000000, overflow_pick[c]};
      place = place + 3'(request_push[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (request_push[c]) begin
        request_vertex[request_place[c]] <= eval_vertex[c];
        request_tag[request_place[c]] <= request_new_tag[c];
      end
    end
  end

  logic [1:0] request_pushes;
  logic       request_pop;

  always_comb begin
    request_pushes = 2'd0;
    for (int c = 0; c < 3; c++) begin
      request_pushes = request_pushes + 2'(allocate[c] || overflow_take[c]);
    end
  end

  // vreq_ready only enables the request register, like a ready at every registered port
  // An empty list passes its first new request straight to an empty port register. The data
  // select looks only at the list, to keep vreq_ready on the enable alone.
  logic        request_bypass;
  logic        request_take;
  logic [31:0] bypass_vertex;
  logic [10:0] bypass_tag;

  assign request_pop = request_count != 4'd0 && (!vreq_valid || vreq_ready);
  assign request_bypass = request_count == 4'd0 && request_pushes != 2'd0 && !vreq_valid;
  assign request_take = request_pop || request_bypass;

  always_comb begin
    bypass_vertex = eval_vertex[2];
    bypass_tag = request_new_tag[2];
    for (int c = 1; c >= 0; c--) begin
      if (request_push[c]) begin
        bypass_vertex = eval_vertex[c];
        bypass_tag = request_new_tag[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_write <= '0;
      request_read <= '0;
      request_count <= '0;
      outstanding <= '0;
      vreq_valid <= 1'b0;
    end else begin
      request_write <= request_write + 3'(request_pushes);
      if (request_take) begin
        request_read <= request_read + 3'd1;
      end
      request_count <= request_count + 4'(request_pushes) - 4'(request_take);
      outstanding <= outstanding + 11'(request_pushes) - 11'(return_completions);
      if (request_take) begin
        vreq_valid <= 1'b1;
      end else if (vreq_ready) begin
        vreq_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      vreq_index <= (request_count != 4'd0) ? request_vertex[request_read] : bypass_vertex;
      vreq_tag <= (request_count != 4'd0) ? request_tag[request_read] : bypass_tag;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (!rst && (fast || gather_load)) begin
      for (int c = 0; c < 3; c++) begin
        if ((flight_valid ? flight_kind[c] : eval_kind[c]) == KIND_REUSE) begin
          assert (output_previous_valid);
        end
      end
    end
  end

endmodule
