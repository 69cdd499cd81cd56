module pcache (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        xf_valid,
  output logic        xf_ready,
  input  logic [10:0] xf_tag,
  input  logic [17:0] xf_x,
  input  logic [17:0] xf_y,
  input  logic        xf_unsnappable,
  input  logic        xf_w_not_positive,
  output logic        set_protocol_error,

  input  logic        allocation_valid [4],
  input  logic [7:0]  allocation_row [4],
  input  logic [21:0] allocation_tag [4],
  input  logic        gather_request [4],
  input  logic [7:0]  gather_row [4],
  output logic        gather_grant [4],
  input  logic        lookup_request [4],
  input  logic [7:0]  lookup_row [4],
  output logic        lookup_grant [4],

  output logic [9:0]  return_slot,
  input  logic [1:0]  return_state,
  input  logic [21:0] compare_tag [4],
  output logic        tag_match [4],
  input  logic [1:0]  select_bank [3],
  output logic [37:0] select_position [3],

  input  logic [3:0]  overflow_waiting,
  output logic        overflow_fill,
  output logic [1:0]  overflow_fill_entry,
  output logic [37:0] overflow_fill_position,
  output logic        return_lock,
  output logic [9:0]  return_lock_slot,
  output logic [1:0]  return_completions,
  output logic        returns_busy
);

  localparam logic [1:0] STATE_PENDING = 2'b01;
  localparam int AGE_LIMIT = 4;

  // return read stage
  logic        read_valid;
  logic [10:0] read_tag;
  logic [37:0] read_position;
  logic [2:0]  read_age;
  logic        read_overflow;
  logic        read_wants;
  logic        read_granted;
  logic        read_leave;

  // return tag stage
  logic        tag_valid;
  logic        tag_held;
  logic [9:0]  tag_slot;
  logic [37:0] tag_position;
  logic [21:0] tag_value;

  // return write stage
  logic        write_valid;
  logic [9:0]  write_slot;
  logic [37:0] write_position;
  logic [21:0] write_tag;
  logic [2:0]  write_age;
  logic        write_granted;

  assign read_overflow = read_tag[10];

  // A read may overlap a return in the tag stage only while the write stage is empty, because
  // that return then leaves the tag stage for certain. A second return to one slot reads only
  // after the first has written.
  assign read_wants = read_valid && !read_overflow && (!tag_valid || !write_valid)
                      && !(tag_valid && tag_slot == read_tag[9:0]) && !(write_valid && write_slot == read_tag[9:0]);
  assign read_leave = read_valid && (read_overflow || read_granted);
  assign xf_ready = !read_valid || read_leave;

  // bank arbitration
  logic        bank_enable [4];
  logic        bank_write [4];
  logic [7:0]  bank_address [4];
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_read_data [4];
  logic        read_grant [4];
  logic        write_grant [4];
  logic        read_aged;
  logic        write_aged;

  assign read_aged = read_age >= 3'(AGE_LIMIT);
  assign write_aged = write_age >= 3'(AGE_LIMIT);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      gather_grant[b] = 1'b0;
      lookup_grant[b] = 1'b0;
      read_grant[b] = 1'b0;
      write_grant[b] = 1'b0;
      bank_enable[b] = 1'b1;
      bank_write[b] = 1'b0;
      bank_address[b] = lookup_row[b];
      bank_write_data[b] = {4'd0, write_position[37:36], write_tag, write_position[35:0]};
      if (allocation_valid[b]) begin
        bank_write[b] = 1'b1;
        bank_address[b] = allocation_row[b];
        bank_write_data[b] = {6'd0, allocation_tag[b], 36'd0};
      end else if (write_valid && write_aged && write_slot[1:0] == 2'(b)) begin
        write_grant[b] = 1'b1;
      end else if (read_wants && read_aged && read_tag[1:0] == 2'(b)) begin
        read_grant[b] = 1'b1;
      end else if (gather_request[b]) begin
        gather_grant[b] = 1'b1;
        bank_address[b] = gather_row[b];
      end else if (lookup_request[b]) begin
        lookup_grant[b] = 1'b1;
      end else if (write_valid && write_slot[1:0] == 2'(b)) begin
        write_grant[b] = 1'b1;
      end else if (read_wants && read_tag[1:0] == 2'(b)) begin
        read_grant[b] = 1'b1;
      end else begin
        bank_enable[b] = 1'b0;
      end
      if (write_grant[b]) begin
        bank_write[b] = 1'b1;
        bank_address[b] = write_slot[9:2];
      end
      if (read_grant[b]) begin
        bank_address[b] = read_tag[9:2];
      end
    end
  end

  always_comb begin
    read_granted = 1'b0;
    write_granted = 1'b0;
    for (int b = 0; b < 4; b++) begin
      read_granted = read_granted || read_grant[b];
      write_granted = write_granted || write_grant[b];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic bank_clk;

    // the bank is clocked only in the cycles that it is enabled
    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    sram_sp_256x64 u_bank (
      .clk        (bank_clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // rows read in the previous cycle
  logic       probe_read [4];

  logic [7:0] probe_row [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      probe_row[b] <= bank_address[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        probe_read[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        probe_read[b] <= bank_enable[b] && !bank_write[b];
      end
    end
  end

  // tag compare, with the allocation written this cycle taken over the older read data
  logic [21:0] seen_tag [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      seen_tag[b] = bank_read_data[b][57:36];
      if (allocation_valid[b] && allocation_row[b] == probe_row[b]) begin
        seen_tag[b] = allocation_tag[b];
      end
      tag_match[b] = probe_read[b] && seen_tag[b] == compare_tag[b];
    end
  end

  // bank select
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      select_position[c] = {bank_read_data[select_bank[c]][59:58], bank_read_data[select_bank[c]][35:0]};
    end
  end

  // returns: read the entry, take its tag, write the position with it
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_age <= '0;
    end else begin
      if (xf_valid && xf_ready) begin
        read_valid <= 1'b1;
        read_age <= '0;
      end else if (read_leave) begin
        read_valid <= 1'b0;
      end else if (read_wants && !read_aged) begin
        read_age <= read_age + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (xf_valid && xf_ready) begin
      read_tag <= xf_tag;
      read_position <= {xf_w_not_positive, xf_unsnappable, xf_y, xf_x};
    end
  end

  logic        tag_pending;
  logic [21:0] tag_now;
  logic        tag_move;
  logic        tag_drop;

  assign return_slot = tag_slot;
  assign tag_pending = return_state == STATE_PENDING;
  assign tag_now = tag_held ? tag_value : bank_read_data[tag_slot[1:0]][57:36];
  assign tag_drop = tag_valid && !tag_held && !tag_pending;
  assign tag_move = tag_valid && !tag_drop && (!write_valid || write_granted);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
      tag_held <= 1'b0;
    end else begin
      if (read_granted) begin
        tag_valid <= 1'b1;
        tag_held <= 1'b0;
      end else if (tag_move || tag_drop) begin
        tag_valid <= 1'b0;
        tag_held <= 1'b0;
      end else if (tag_valid) begin
        tag_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted) begin
      tag_slot <= read_tag[9:0];
      tag_position <= read_position;
    end
    if (tag_valid && !tag_held) begin
      tag_value <= tag_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_age <= '0;
    end else begin
      if (tag_move) begin
        write_valid <= 1'b1;
        write_age <= '0;
      end else if (write_granted) begin
        write_valid <= 1'b0;
      end else if (write_valid && !write_aged) begin
        write_age <= write_age + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_move) begin
      write_slot <= tag_slot;
      write_position <= tag_position;
      write_tag <= tag_now;
    end
  end

  // overflow entries are written by ifc
  logic overflow_bad;

  assign overflow_bad = read_valid && read_overflow && (read_tag[9:2] != 8'd0 || !overflow_waiting[read_tag[1:0]]);
  assign overflow_fill = read_valid && read_overflow && !overflow_bad;
  assign overflow_fill_entry = read_tag[1:0];
  assign overflow_fill_position = read_position;

  assign return_lock = write_granted;
  assign return_lock_slot = write_slot;
  // Only a slot write or an overflow fill completes a request, so dropped returns are not
  // counted. Both can happen in one cycle.
  assign return_completions = 2'(write_granted) + 2'(overflow_fill);
  assign returns_busy = read_valid || tag_valid || write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_protocol_error <= 1'b0;
    end else begin
      set_protocol_error <= overflow_bad || tag_drop;
    end
  end

endmodule
