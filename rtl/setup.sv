module setup (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               frame_front_cw,
  input  logic [4:0]         frame_grid_w,
  input  logic [4:0]         frame_grid_h,
  input  logic [3:0]         frame_bin_w_log2,
  input  logic [3:0]         frame_bin_h_log2,

  input  logic               tri_valid,
  output logic               tri_ready,
  input  logic               tri_end_frame,
  input  logic signed [17:0] tri_x0,
  input  logic signed [17:0] tri_y0,
  input  logic signed [17:0] tri_x1,
  input  logic signed [17:0] tri_y1,
  input  logic signed [17:0] tri_x2,
  input  logic signed [17:0] tri_y2,
  input  logic [2:0]         tri_unsnappable,
  input  logic [2:0]         tri_w_not_positive,
  input  logic               tri_fast,
  input  logic [7:0]         tri_stamp,

  output logic               edges_valid,
  input  logic               edges_ready,
  output logic               edges_end_frame,
  output logic               edges_culled,
  output logic               edges_full,
  output logic               edges_fast,
  output logic [7:0]         edges_stamp,
  output logic signed [37:0] edges_value [3],
  output logic signed [22:0] edges_column_step [3],
  output logic signed [22:0] edges_row_step [3],
  output logic [3:0]         edges_first_column,
  output logic [3:0]         edges_last_column,
  output logic [3:0]         edges_first_row,
  output logic [3:0]         edges_last_row
);

  // stage enables
  logic cycle2_valid;
  logic cycle3_valid;
  logic cycle4_valid;
  logic advance2;
  logic advance3;
  logic advance4;
  logic advance5;
  logic tri_waiting;

  assign advance5 = edges_ready | !edges_valid;
  assign advance4 = advance5 | !cycle4_valid;
  assign advance3 = advance4 | !cycle3_valid;
  assign advance2 = advance3 | !cycle2_valid;
  assign tri_ready = advance2;

  // stage clocks, enabled only when a triangle moves in
  logic cycle2_clk;
  logic cycle3_clk;
  logic cycle4_clk;
  logic cycle5_clk;

  clock_gate u_cycle2_gate (
    .clk         (clk),
    .enable      (advance2 & tri_valid),
    .test_enable (scan_en),
    .gated_clk   (cycle2_clk)
  );

  clock_gate u_cycle3_gate (
    .clk         (clk),
    .enable      (advance3 & cycle2_valid),
    .test_enable (scan_en),
    .gated_clk   (cycle3_clk)
  );

  clock_gate u_cycle4_gate (
    .clk         (clk),
    .enable      (advance4 & cycle3_valid),
    .test_enable (scan_en),
    .gated_clk   (cycle4_clk)
  );

  clock_gate u_cycle5_gate (
    .clk         (clk),
    .enable      (advance5 & cycle4_valid),
    .test_enable (scan_en),
    .gated_clk   (cycle5_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tri_waiting <= 1'b0;
      cycle2_valid <= 1'b0;
      cycle3_valid <= 1'b0;
      cycle4_valid <= 1'b0;
      edges_valid <= 1'b0;
    end else begin
      tri_waiting <= tri_valid & !tri_ready;
      if (advance2) begin
        cycle2_valid <= tri_valid;
      end
      if (advance3) begin
        cycle3_valid <= cycle2_valid;
      end
      if (advance4) begin
        cycle4_valid <= cycle3_valid;
      end
      if (advance5) begin
        edges_valid <= cycle4_valid;
      end
    end
  end

  // a triangle that waits anywhere loses its fast mark, so that the latency
  // assertion downstream only sees triangles that met no contention
  logic cycle2_fast;
  logic cycle3_fast;
  logic cycle4_fast;

  always_ff @(posedge clk) begin
    if (advance2) begin
      cycle2_fast <= tri_fast & !tri_waiting;
    end else if (cycle2_valid) begin
      cycle2_fast <= 1'b0;
    end
    if (advance3) begin
      cycle3_fast <= cycle2_fast;
    end else if (cycle3_valid) begin
      cycle3_fast <= 1'b0;
    end
    if (advance4) begin
      cycle4_fast <= cycle3_fast;
    end else if (cycle4_valid) begin
      cycle4_fast <= 1'b0;
    end
    if (advance5) begin
      edges_fast <= cycle4_fast;
    end else if (edges_valid) begin
      edges_fast <= 1'b0;
    end
  end

  // cycle 2: vertex order, edge deltas, bounding box
  logic signed [17:0] vertex_x [3];
  logic signed [17:0] vertex_y [3];

  // clockwise front faces are turned counter-clockwise here, so every later
  // stage works as for FRONT_CW = 0
  assign vertex_x[0] = tri_x0;
  assign vertex_y[0] = tri_y0;
  assign vertex_x[1] = frame_front_cw ? tri_x2 : tri_x1;
  assign vertex_y[1] = frame_front_cw ? tri_y2 : tri_y1;
  assign vertex_x[2] = frame_front_cw ? tri_x1 : tri_x2;
  assign vertex_y[2] = frame_front_cw ? tri_y1 : tri_y2;

  logic signed [17:0] low_x;
  logic signed [17:0] high_x;
  logic signed [17:0] low_y;
  logic signed [17:0] high_y;
  logic signed [17:0] low_x01;
  logic signed [17:0] high_x01;
  logic signed [17:0] low_y01;
  logic signed [17:0] high_y01;

  assign low_x01 = tri_x0 < tri_x1 ? tri_x0 : tri_x1;
  assign high_x01 = tri_x0 < tri_x1 ? tri_x1 : tri_x0;
  assign low_y01 = tri_y0 < tri_y1 ? tri_y0 : tri_y1;
  assign high_y01 = tri_y0 < tri_y1 ? tri_y1 : tri_y0;
  assign low_x = low_x01 < tri_x2 ? low_x01 : tri_x2;
  assign high_x = high_x01 > tri_x2 ? high_x01 : tri_x2;
  assign low_y = low_y01 < tri_y2 ? low_y01 : tri_y2;
  assign high_y = high_y01 > tri_y2 ? high_y01 : tri_y2;

  logic               cycle2_end_frame;
  logic [7:0]         cycle2_stamp;
  logic               cycle2_w_not_positive;
  logic               cycle2_unsnappable;
  logic signed [17:0] cycle2_x [3];
  logic signed [17:0] cycle2_y [3];
  logic signed [18:0] cycle2_a [3];
  logic signed [18:0] cycle2_b [3];
  logic signed [17:0] cycle2_low_x;
  logic signed [17:0] cycle2_high_x;
  logic signed [17:0] cycle2_low_y;
  logic signed [17:0] cycle2_high_y;

  always_ff @(posedge cycle2_clk) begin
    cycle2_end_frame <= tri_end_frame;
    cycle2_stamp <= tri_stamp;
    cycle2_w_not_positive <= &tri_w_not_positive;
    cycle2_unsnappable <= |tri_unsnappable;
    for (int i = 0; i < 3; i++) begin
      cycle2_x[i] <= vertex_x[i];
      cycle2_y[i] <= vertex_y[i];
      cycle2_a[i] <= 19'(vertex_y[i]) - 19'(vertex_y[(i + 1) % 3]);
      cycle2_b[i] <= 19'(vertex_x[(i + 1) % 3]) - 19'(vertex_x[i]);
    end
    cycle2_low_x <= low_x;
    cycle2_high_x <= high_x;
    cycle2_low_y <= low_y;
    cycle2_high_y <= high_y;
  end

  // cycle 3: cross products, footprint in bins
  logic [4:0] column_shift;
  logic [4:0] row_shift;
  logic [2:0] column_scale;
  logic [2:0] row_scale;

  assign column_shift = 5'(frame_bin_w_log2) + 5'd4;
  assign row_shift = 5'(frame_bin_h_log2) + 5'd4;
  assign column_scale = 3'(frame_bin_w_log2 - 4'd4);
  assign row_scale = 3'(frame_bin_h_log2 - 4'd4);

  logic signed [17:0] column_low;
  logic signed [17:0] column_high;
  logic signed [17:0] row_low;
  logic signed [17:0] row_high;
  logic signed [17:0] grid_w;
  logic signed [17:0] grid_h;
  logic               outside;

  assign column_low = cycle2_low_x >>> column_shift;
  assign column_high = cycle2_high_x >>> column_shift;
  assign row_low = cycle2_low_y >>> row_shift;
  assign row_high = cycle2_high_y >>> row_shift;
  assign grid_w = 18'(frame_grid_w);
  assign grid_h = 18'(frame_grid_h);
  assign outside = column_high < 0 || row_high < 0 || column_low >= grid_w || row_low >= grid_h;

  logic [3:0] first_column;
  logic [3:0] last_column;
  logic [3:0] first_row;
  logic [3:0] last_row;

  assign first_column = column_low < 0 ? 4'd0 : column_low[3:0];
  assign last_column = column_high >= grid_w ? 4'(frame_grid_w - 5'd1) : column_high[3:0];
  assign first_row = row_low < 0 ? 4'd0 : row_low[3:0];
  assign last_row = row_high >= grid_h ? 4'(frame_grid_h - 5'd1) : row_high[3:0];

  logic               cycle3_end_frame;
  logic [7:0]         cycle3_stamp;
  logic               cycle3_w_not_positive;
  logic               cycle3_unsnappable;
  logic               cycle3_outside;
  logic signed [35:0] cycle3_product [3];
  logic signed [35:0] cycle3_opposite [3];
  logic signed [18:0] cycle3_a [3];
  logic signed [18:0] cycle3_b [3];
  logic [3:0]         cycle3_first_column;
  logic [3:0]         cycle3_last_column;
  logic [3:0]         cycle3_first_row;
  logic [3:0]         cycle3_last_row;

  always_ff @(posedge cycle3_clk) begin
    cycle3_end_frame <= cycle2_end_frame;
    cycle3_stamp <= cycle2_stamp;
    cycle3_w_not_positive <= cycle2_w_not_positive;
    cycle3_unsnappable <= cycle2_unsnappable;
    cycle3_outside <= outside;
    // the products are registered apart, because their difference on top of two
    // 18 x 18 multipliers missed the cycle by 73 ps after placement
    for (int i = 0; i < 3; i++) begin
      cycle3_product[i] <= cycle2_x[i] * cycle2_y[(i + 1) % 3];
      cycle3_opposite[i] <= cycle2_x[(i + 1) % 3] * cycle2_y[i];
      cycle3_a[i] <= cycle2_a[i];
      cycle3_b[i] <= cycle2_b[i];
    end
    cycle3_first_column <= first_column;
    cycle3_last_column <= last_column;
    cycle3_first_row <= first_row;
    cycle3_last_row <= last_row;
  end

  // cycle 4: area and cull, steps per bin, corner terms
  logic signed [36:0] edge_cross [3];
  logic signed [37:0] area;
  logic               front;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      edge_cross[i] = 37'(cycle3_product[i]) - 37'(cycle3_opposite[i]);
    end
  end

  assign area = 38'(edge_cross[0]) + 38'(edge_cross[1]) + 38'(edge_cross[2]);
  assign front = area > 0;

  // E at the tested corner of the first bin is
  //   cross + a*bw*(c0 + [a > 0]) + b*bh*(r0 + [b > 0]) - [a > 0]*a - [b > 0]*b
  // which keeps the corner choice out of the products; the steps a*bw and
  // b*bh are kept in units of 256, the narrowest bin, so that no register
  // holds bits that are always 0
  logic signed [37:0] base [3];
  logic [4:0]         corner_column [3];
  logic [4:0]         corner_row [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      base[i] = 38'(edge_cross[i]) - (cycle3_a[i] > 0 ? 38'(cycle3_a[i]) : 38'sd0)
        - (cycle3_b[i] > 0 ? 38'(cycle3_b[i]) : 38'sd0);
      corner_column[i] = 5'(cycle3_first_column) + 5'(cycle3_a[i] > 0);
      corner_row[i] = 5'(cycle3_first_row) + 5'(cycle3_b[i] > 0);
    end
  end

  logic               cycle4_end_frame;
  logic [7:0]         cycle4_stamp;
  logic               cycle4_culled;
  logic               cycle4_full;
  logic signed [37:0] cycle4_base [3];
  logic signed [22:0] cycle4_column_step [3];
  logic signed [22:0] cycle4_row_step [3];
  logic [4:0]         cycle4_corner_column [3];
  logic [4:0]         cycle4_corner_row [3];
  logic [3:0]         cycle4_first_column;
  logic [3:0]         cycle4_last_column;
  logic [3:0]         cycle4_first_row;
  logic [3:0]         cycle4_last_row;

  always_ff @(posedge cycle4_clk) begin
    cycle4_end_frame <= cycle3_end_frame;
    cycle4_stamp <= cycle3_stamp;
    cycle4_culled <= cycle3_w_not_positive | (!cycle3_unsnappable & (!front | cycle3_outside));
    cycle4_full <= !cycle3_w_not_positive & cycle3_unsnappable;
    for (int i = 0; i < 3; i++) begin
      cycle4_base[i] <= base[i];
      cycle4_column_step[i] <= 23'(cycle3_a[i]) <<< column_scale;
      cycle4_row_step[i] <= 23'(cycle3_b[i]) <<< row_scale;
      cycle4_corner_column[i] <= corner_column[i];
      cycle4_corner_row[i] <= corner_row[i];
    end
    cycle4_first_column <= cycle3_first_column;
    cycle4_last_column <= cycle3_last_column;
    cycle4_first_row <= cycle3_first_row;
    cycle4_last_row <= cycle3_last_row;
  end

  // cycle 5: edge values at the first bin's tested corners
  always_ff @(posedge cycle5_clk) begin
    edges_end_frame <= cycle4_end_frame;
    edges_stamp <= cycle4_stamp;
    edges_culled <= cycle4_culled;
    edges_full <= cycle4_full;
    for (int i = 0; i < 3; i++) begin
      edges_value[i] <= cycle4_base[i]
        + (38'(cycle4_column_step[i] * $signed({1'b0, cycle4_corner_column[i]})) <<< 8)
        + (38'(cycle4_row_step[i] * $signed({1'b0, cycle4_corner_row[i]})) <<< 8);
      edges_column_step[i] <= cycle4_column_step[i];
      edges_row_step[i] <= cycle4_row_step[i];
    end
    edges_first_column <= cycle4_first_column;
    edges_last_column <= cycle4_last_column;
    edges_first_row <= cycle4_first_row;
    edges_last_row <= cycle4_last_row;
  end

endmodule
