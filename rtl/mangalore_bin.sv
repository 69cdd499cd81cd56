module mangalore_bin #(
  parameter int WINDOW_W = 4,
  parameter int WINDOW_H = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         draw_valid,
  output logic         draw_ready,
  input  logic [127:0] draw_data,

  output logic         vreq_valid,
  input  logic         vreq_ready,
  output logic [31:0]  vreq_index,
  output logic [10:0]  vreq_tag,
  input  logic         pret_valid,
  output logic         pret_ready,
  input  logic [127:0] pret_data,
  input  logic [10:0]  pret_tag,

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

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // clocks and resets

  logic rst;
  logic core_rst_n;
  logic cfg_clock;
  logic cfg_rst;
  logic cfg_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign rst = !core_rst_n;

  clock_mux u_cfg_clock_mux (
    .clk_functional (cfg_clk),
    .clk_test       (clk),
    .select_test    (test_mode),
    .clk_out        (cfg_clock)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_core_rst_n)
  );

  assign cfg_rst = !cfg_core_rst_n;

  assign scan_out = 16'd0;

  logic [7:0] cycle_stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_stamp <= 8'd0;
    end else begin
      cycle_stamp <= cycle_stamp + 8'd1;
    end
  end

  // frame configuration and status

  logic        frame_start;
  logic        frame_pending;
  logic        frame_done;
  logic        frame_active;
  logic        triangle_placed;
  logic        set_overflow;
  logic        ifc_set_axi_error;
  logic        packer_set_axi_error;
  logic        set_bad_descriptor;
  logic        set_protocol_error;
  logic        frame_front_cw;
  logic [4:0]  frame_grid_w;
  logic [4:0]  frame_grid_h;
  logic [7:0]  frame_grid_bins;
  logic [3:0]  frame_bin_w_log2;
  logic [3:0]  frame_bin_h_log2;
  logic [17:0] frame_scale_x;
  logic [17:0] frame_scale_y;
  logic [17:0] frame_bias_x;
  logic [17:0] frame_bias_y;
  logic [35:0] frame_mask_base;
  logic [36:0] frame_bin_base;
  logic [20:0] frame_bin_stride;

  logic        access;
  logic        access_we;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  reg_port u_reg_port (
    .clk          (clk),
    .rst          (rst),
    .cfg_clk      (cfg_clock),
    .cfg_rst      (cfg_rst),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access       (access),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  regs u_regs (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .access             (access),
    .access_we          (access_we),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .frame_start        (frame_start),
    .frame_pending      (frame_pending),
    .frame_done         (frame_done),
    .triangle_placed    (triangle_placed),
    .set_overflow       (set_overflow),
    .set_axi_error      (ifc_set_axi_error || packer_set_axi_error),
    .set_bad_descriptor (set_bad_descriptor),
    .set_protocol_error (set_protocol_error),
    .frame_active       (frame_active),
    .frame_front_cw     (frame_front_cw),
    .frame_grid_w       (frame_grid_w),
    .frame_grid_h       (frame_grid_h),
    .frame_grid_bins    (frame_grid_bins),
    .frame_bin_w_log2   (frame_bin_w_log2),
    .frame_bin_h_log2   (frame_bin_h_log2),
    .frame_scale_x      (frame_scale_x),
    .frame_scale_y      (frame_scale_y),
    .frame_bias_x       (frame_bias_x),
    .frame_bias_y       (frame_bias_y),
    .frame_mask_base    (frame_mask_base),
    .frame_bin_base     (frame_bin_base),
    .frame_bin_stride   (frame_bin_stride)
  );

  // position returns

  logic        xf_valid;
  logic        xf_ready;
  logic [10:0] xf_tag;
  logic [17:0] xf_x;
  logic [17:0] xf_y;
  logic        xf_unsnappable;
  logic        xf_w_not_positive;

  xform u_xform (
    .clk               (clk),
    .rst               (rst),
    .pret_valid        (pret_valid),
    .pret_ready        (pret_ready),
    .pret_data         (pret_data),
    .pret_tag          (pret_tag),
    .frame_scale_x     (frame_scale_x),
    .frame_scale_y     (frame_scale_y),
    .frame_bias_x      (frame_bias_x),
    .frame_bias_y      (frame_bias_y),
    .xf_valid          (xf_valid),
    .xf_ready          (xf_ready),
    .xf_tag            (xf_tag),
    .xf_x              (xf_x),
    .xf_y              (xf_y),
    .xf_unsnappable    (xf_unsnappable),
    .xf_w_not_positive (xf_w_not_positive)
  );

  // index fetch, lookup and cache

  logic        tri_valid;
  logic        tri_ready;
  logic        tri_end_frame;
  logic [17:0] tri_x0;
  logic [17:0] tri_y0;
  logic [17:0] tri_x1;
  logic [17:0] tri_y1;
  logic [17:0] tri_x2;
  logic [17:0] tri_y2;
  logic [2:0]  tri_unsnappable;
  logic [2:0]  tri_w_not_positive;
  logic        tri_fast;
  logic [7:0]  tri_stamp;

  logic        allocation_valid [4];
  logic [7:0]  allocation_row [4];
  logic [21:0] allocation_tag [4];
  logic        gather_request [4];
  logic [7:0]  gather_row [4];
  logic        gather_grant [4];
  logic        lookup_request [4];
  logic [7:0]  lookup_row [4];
  logic        lookup_grant [4];
  logic [9:0]  return_slot;
  logic [1:0]  return_state;
  logic [21:0] compare_tag [4];
  logic        tag_match [4];
  logic [1:0]  select_bank [3];
  logic [37:0] select_position [3];
  logic [3:0]  overflow_waiting;
  logic        overflow_fill;
  logic [1:0]  overflow_fill_entry;
  logic [37:0] overflow_fill_position;
  logic        return_lock;
  logic [9:0]  return_lock_slot;
  logic [1:0]  return_completions;
  logic        returns_busy;

  ifc u_ifc (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .cycle_stamp            (cycle_stamp),
    .draw_valid             (draw_valid),
    .draw_ready             (draw_ready),
    .draw_data              (draw_data),
    .m_axi_arvalid          (m_axi_arvalid),
    .m_axi_arready          (m_axi_arready),
    .m_axi_araddr           (m_axi_araddr),
    .m_axi_arid             (m_axi_arid),
    .m_axi_rvalid           (m_axi_rvalid),
    .m_axi_rready           (m_axi_rready),
    .m_axi_rdata            (m_axi_rdata),
    .m_axi_rid              (m_axi_rid),
    .m_axi_rresp            (m_axi_rresp),
    .m_axi_rlast            (m_axi_rlast),
    .vreq_valid             (vreq_valid),
    .vreq_ready             (vreq_ready),
    .vreq_index             (vreq_index),
    .vreq_tag               (vreq_tag),
    .frame_active           (frame_active),
    .frame_done             (frame_done),
    .frame_start            (frame_start),
    .frame_pending          (frame_pending),
    .set_axi_error          (ifc_set_axi_error),
    .set_bad_descriptor     (set_bad_descriptor),
    .tri_valid              (tri_valid),
    .tri_ready              (tri_ready),
    .tri_end_frame          (tri_end_frame),
    .tri_x0                 (tri_x0),
    .tri_y0                 (tri_y0),
    .tri_x1                 (tri_x1),
    .tri_y1                 (tri_y1),
    .tri_x2                 (tri_x2),
    .tri_y2                 (tri_y2),
    .tri_unsnappable        (tri_unsnappable),
    .tri_w_not_positive     (tri_w_not_positive),
    .tri_fast               (tri_fast),
    .tri_stamp              (tri_stamp),
    .allocation_valid       (allocation_valid),
    .allocation_row         (allocation_row),
    .allocation_tag         (allocation_tag),
    .gather_request         (gather_request),
    .gather_row             (gather_row),
    .gather_grant           (gather_grant),
    .lookup_request         (lookup_request),
    .lookup_row             (lookup_row),
    .lookup_grant           (lookup_grant),
    .return_slot            (return_slot),
    .return_state           (return_state),
    .compare_tag            (compare_tag),
    .tag_match              (tag_match),
    .select_bank            (select_bank),
    .select_position        (select_position),
    .overflow_waiting       (overflow_waiting),
    .overflow_fill          (overflow_fill),
    .overflow_fill_entry    (overflow_fill_entry),
    .overflow_fill_position (overflow_fill_position),
    .return_lock            (return_lock),
    .return_lock_slot       (return_lock_slot),
    .return_completions     (return_completions),
    .returns_busy           (returns_busy)
  );

  pcache u_pcache (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .xf_valid               (xf_valid),
    .xf_ready               (xf_ready),
    .xf_tag                 (xf_tag),
    .xf_x                   (xf_x),
    .xf_y                   (xf_y),
    .xf_unsnappable         (xf_unsnappable),
    .xf_w_not_positive      (xf_w_not_positive),
    .set_protocol_error     (set_protocol_error),
    .allocation_valid       (allocation_valid),
    .allocation_row         (allocation_row),
    .allocation_tag         (allocation_tag),
    .gather_request         (gather_request),
    .gather_row             (gather_row),
    .gather_grant           (gather_grant),
    .lookup_request         (lookup_request),
    .lookup_row             (lookup_row),
    .lookup_grant           (lookup_grant),
    .return_slot            (return_slot),
    .return_state           (return_state),
    .compare_tag            (compare_tag),
    .tag_match              (tag_match),
    .select_bank            (select_bank),
    .select_position        (select_position),
    .overflow_waiting       (overflow_waiting),
    .overflow_fill          (overflow_fill),
    .overflow_fill_entry    (overflow_fill_entry),
    .overflow_fill_position (overflow_fill_position),
    .return_lock            (return_lock),
    .return_lock_slot       (return_lock_slot),
    .return_completions     (return_completions),
    .returns_busy           (returns_busy)
  );

  // setup and bin test

  logic        edges_valid;
  logic        edges_ready;
  logic        edges_end_frame;
  logic        edges_culled;
  logic        edges_full;
  logic        edges_fast;
  logic [7:0]  edges_stamp;
  logic signed [37:0] edges_value [3];
  logic signed [22:0] edges_column_step [3];
  logic signed [22:0] edges_row_step [3];
  logic [3:0]  edges_first_column;
  logic [3:0]  edges_last_column;
  logic [3:0]  edges_first_row;
  logic [3:0]  edges_last_row;

  setup u_setup (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .frame_front_cw     (frame_front_cw),
    .frame_grid_w       (frame_grid_w),
    .frame_grid_h       (frame_grid_h),
    .frame_bin_w_log2   (frame_bin_w_log2),
    .frame_bin_h_log2   (frame_bin_h_log2),
    .tri_valid          (tri_valid),
    .tri_ready          (tri_ready),
    .tri_end_frame      (tri_end_frame),
    .tri_x0             (tri_x0),
    .tri_y0             (tri_y0),
    .tri_x1             (tri_x1),
    .tri_y1             (tri_y1),
    .tri_x2             (tri_x2),
    .tri_y2             (tri_y2),
    .tri_unsnappable    (tri_unsnappable),
    .tri_w_not_positive (tri_w_not_positive),
    .tri_fast           (tri_fast),
    .tri_stamp          (tri_stamp),
    .edges_valid        (edges_valid),
    .edges_ready        (edges_ready),
    .edges_end_frame    (edges_end_frame),
    .edges_culled       (edges_culled),
    .edges_full         (edges_full),
    .edges_fast         (edges_fast),
    .edges_stamp        (edges_stamp),
    .edges_value        (edges_value),
    .edges_column_step  (edges_column_step),
    .edges_row_step     (edges_row_step),
    .edges_first_column (edges_first_column),
    .edges_last_column  (edges_last_column),
    .edges_first_row    (edges_first_row),
    .edges_last_row     (edges_last_row)
  );

  logic                         win_valid;
  logic                         win_ready;
  logic                         win_end_frame;
  logic [WINDOW_W*WINDOW_H-1:0] win_hits;
  logic [6:0]                   win_origin_bin;
  logic                         win_full;
  logic                         win_last;
  logic [7:0]                   win_number;
  logic                         win_fast;
  logic [7:0]                   win_stamp;

  bintest #(
    .WINDOW_W (WINDOW_W),
    .WINDOW_H (WINDOW_H)
  ) u_bintest (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .frame_grid_w       (frame_grid_w),
    .edges_valid        (edges_valid),
    .edges_ready        (edges_ready),
    .edges_end_frame    (edges_end_frame),
    .edges_culled       (edges_culled),
    .edges_full         (edges_full),
    .edges_fast         (edges_fast),
    .edges_stamp        (edges_stamp),
    .edges_value        (edges_value),
    .edges_column_step  (edges_column_step),
    .edges_row_step     (edges_row_step),
    .edges_first_column (edges_first_column),
    .edges_last_column  (edges_last_column),
    .edges_first_row    (edges_first_row),
    .edges_last_row     (edges_last_row),
    .win_valid          (win_valid),
    .win_ready          (win_ready),
    .win_end_frame      (win_end_frame),
    .win_hits           (win_hits),
    .win_origin_bin     (win_origin_bin),
    .win_full           (win_full),
    .win_last           (win_last),
    .win_number         (win_number),
    .win_fast           (win_fast),
    .win_stamp          (win_stamp)
  );

  // corner turn and streams

  logic         batch_valid;
  logic         batch_ready;
  logic [127:0] batch_mask;
  logic [6:0]   batch_count;
  logic         batch_end_frame;
  logic         half_read;
  logic [5:0]   half_address;
  logic [127:0] half_data;

  cturn #(
    .WINDOW_W (WINDOW_W),
    .WINDOW_H (WINDOW_H)
  ) u_cturn (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .frame_grid_w    (frame_grid_w),
    .frame_grid_bins (frame_grid_bins),
    .cycle_stamp     (cycle_stamp),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_end_frame   (win_end_frame),
    .win_hits        (win_hits),
    .win_origin_bin  (win_origin_bin),
    .win_full        (win_full),
    .win_last        (win_last),
    .win_number      (win_number),
    .win_fast        (win_fast),
    .win_stamp       (win_stamp),
    .triangle_placed (triangle_placed),
    .batch_valid     (batch_valid),
    .batch_ready     (batch_ready),
    .batch_mask      (batch_mask),
    .batch_count     (batch_count),
    .batch_end_frame (batch_end_frame),
    .half_read       (half_read),
    .half_address    (half_address),
    .half_data       (half_data)
  );

  packer u_packer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_mask_base  (frame_mask_base),
    .frame_bin_base   (frame_bin_base),
    .frame_bin_stride (frame_bin_stride),
    .batch_valid      (batch_valid),
    .batch_ready      (batch_ready),
    .batch_mask       (batch_mask),
    .batch_count      (batch_count),
    .batch_end_frame  (batch_end_frame),
    .half_read        (half_read),
    .half_address     (half_address),
    .half_data        (half_data),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awid       (m_axi_awid),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .set_overflow     (set_overflow),
    .set_axi_error    (packer_set_axi_error),
    .frame_done       (frame_done)
  );

endmodule
