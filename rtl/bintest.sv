module bintest #(
  parameter int WINDOW_W = 4,
  parameter int WINDOW_H = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [4:0]                    frame_grid_w,

  input  logic                          edges_valid,
  output logic                          edges_ready,
  input  logic                          edges_end_frame,
  input  logic                          edges_culled,
  input  logic                          edges_full,
  input  logic                          edges_fast,
  input  logic [7:0]                    edges_stamp,
  input  logic signed [37:0]            edges_value [3],
  input  logic signed [22:0]            edges_column_step [3],
  input  logic signed [22:0]            edges_row_step [3],
  input  logic [3:0]                    edges_first_column,
  input  logic [3:0]                    edges_last_column,
  input  logic [3:0]                    edges_first_row,
  input  logic [3:0]                    edges_last_row,

  output logic                          win_valid,
  input  logic                          win_ready,
  output logic                          win_end_frame,
  output logic [WINDOW_W*WINDOW_H-1:0]  win_hits,
  output logic [6:0]                    win_origin_bin,
  output logic                          win_full,
  output logic                          win_last,
  output logic [7:0]                    win_number,
  output logic                          win_fast,
  output logic [7:0]                    win_stamp
);

  localparam int BINS = WINDOW_W * WINDOW_H;

  // window control
  logic       window_valid;
  logic       window_last;
  logic       skid_valid;
  logic       advance;
  logic       step;
  logic       load;

  // the skid register takes a window that the output can't, so the stage
  // enables depend on flip-flops only and never on win_ready
  assign advance = !skid_valid;
  assign edges_ready = advance & (!window_valid | window_last);
  assign load = edges_ready;
  assign step = advance & window_valid & !window_last;

  logic       window_end_frame;
  logic       window_culled;
  logic       window_full;
  logic       window_fast;
  logic [7:0] window_stamp;
  logic [7:0] window_number;
  logic [3:0] window_column;
  logic [3:0] window_row;
  logic [3:0] first_column;
  logic [3:0] last_column;
  logic [3:0] last_row;

  // next window position
  logic [5:0] right_column;
  logic [5:0] above_row;
  logic       more_columns;
  logic       next_last;

  assign right_column = 6'(window_column) + 6'(WINDOW_W);
  assign above_row = 6'(window_row) + 6'(WINDOW_H);
  assign more_columns = right_column <= 6'(last_column);

  always_comb begin
    if (more_columns) begin
      next_last = right_column + 6'(WINDOW_W) > 6'(last_column) && above_row > 6'(last_row);
    end else begin
      next_last = 6'(first_column) + 6'(WINDOW_W) > 6'(last_column)
        && above_row + 6'(WINDOW_H) > 6'(last_row);
    end
  end

  logic first_last;

  assign first_last = edges_end_frame || edges_culled || edges_full
    || (6'(edges_first_column) + 6'(WINDOW_W) > 6'(edges_last_column)
        && 6'(edges_first_row) + 6'(WINDOW_H) > 6'(edges_last_row));

  // window clocks: one for what a triangle loads, one for what each step moves
  logic load_clk;
  logic window_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load & edges_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((load & edges_valid) | step),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else if (load) begin
      window_valid <= edges_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      window_fast <= edges_fast;
    end else if (window_valid && !advance) begin
      window_fast <= 1'b0;
    end
  end

  always_ff @(posedge load_clk) begin
    window_end_frame <= edges_end_frame;
    window_culled <= edges_culled;
    window_full <= edges_full;
    window_stamp <= edges_stamp;
    first_column <= edges_first_column;
    last_column <= edges_last_column;
    last_row <= edges_last_row;
  end

  always_ff @(posedge window_clk) begin
    if (load) begin
      window_last <= first_last;
      window_number <= 8'd0;
      window_column <= edges_first_column;
      window_row <= edges_first_row;
    end else begin
      window_last <= next_last;
      if (window_number != 8'hff) begin
        window_number <= window_number + 8'd1;
      end
      if (more_columns) begin
        window_column <= right_column[3:0];
      end else begin
        window_column <= first_column;
        window_row <= above_row[3:0];
      end
    end
  end

  // edge values and their steps; 38 bits hold E exactly at every corner that
  // a window can reach, also in the masked columns and rows past the grid
  logic signed [37:0] edge_value [3];
  logic signed [37:0] row_value [3];
  logic signed [22:0] column_step [3];
  logic signed [22:0] row_step [3];
  logic signed [24:0] column_triple [3];
  logic signed [24:0] row_triple [3];

  // steps come in units of 256; odd multiples are registered, even ones are shifts
  function automatic logic signed [37:0] multiple(
    input logic signed [22:0] single,
    input logic signed [24:0] triple,
    input int                 count
  );
    case (count)
      1: return 38'(single) <<< 8;
      2: return 38'(single) <<< 9;
      3: return 38'(triple) <<< 8;
      4: return 38'(single) <<< 10;
      default: return 38'sd0;
    endcase
  endfunction

  always_ff @(posedge load_clk) begin
    for (int e = 0; e < 3; e++) begin
      column_step[e] <= edges_column_step[e];
      row_step[e] <= edges_row_step[e];
    end
  end

  if (WINDOW_W > 2) begin : column_triple_register
    always_ff @(posedge load_clk) begin
      for (int e = 0; e < 3; e++) begin
        column_triple[e] <= 25'(edges_column_step[e]) * 25'sd3;
      end
    end
  end else begin : column_triple_unused
    always_comb begin
      for (int e = 0; e < 3; e++) begin
        column_triple[e] = 25'sd0;
      end
    end
  end

  if (WINDOW_H > 2) begin : row_triple_register
    always_ff @(posedge load_clk) begin
      for (int e = 0; e < 3; e++) begin
        row_triple[e] <= 25'(edges_row_step[e]) * 25'sd3;
      end
    end
  end else begin : row_triple_unused
    always_comb begin
      for (int e = 0; e < 3; e++) begin
        row_triple[e] = 25'sd0;
      end
    end
  end

  logic signed [37:0] next_row_value [3];

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      next_row_value[e] = row_value[e] + multiple(row_step[e], row_triple[e], WINDOW_H);
    end
  end

  always_ff @(posedge window_clk) begin
    for (int e = 0; e < 3; e++) begin
      if (load) begin
        edge_value[e] <= edges_value[e];
        row_value[e] <= edges_value[e];
      end else if (more_columns) begin
        edge_value[e] <= edge_value[e] + multiple(column_step[e], column_triple[e], WINDOW_W);
      end else begin
        edge_value[e] <= next_row_value[e];
        row_value[e] <= next_row_value[e];
      end
    end
  end

  // cycle 7: bin test of the window
  logic [WINDOW_W-1:0] column_inside;
  logic [WINDOW_H-1:0] row_inside;
  logic [BINS-1:0]     hits;
  logic                blank;

  assign blank = window_end_frame | window_culled | window_full;

  always_comb begin
    for (int i = 0; i < WINDOW_W; i++) begin
      column_inside[i] = 6'(window_column) + 6'(i) <= 6'(last_column);
    end
    for (int j = 0; j < WINDOW_H; j++) begin
      row_inside[j] = 6'(window_row) + 6'(j) <= 6'(last_row);
    end
  end

  always_comb begin
    for (int j = 0; j < WINDOW_H; j++) begin
      for (int i = 0; i < WINDOW_W; i++) begin
        hits[i + j * WINDOW_W] = column_inside[i] & row_inside[j] & !blank;
        for (int e = 0; e < 3; e++) begin
          if (edge_value[e] + multiple(column_step[e], column_triple[e], i)
              + multiple(row_step[e], row_triple[e], j) < 0) begin
            hits[i + j * WINDOW_W] = 1'b0;
          end
        end
      end
    end
  end

  logic [6:0] origin_bin;

  assign origin_bin = blank ? 7'd0 : 7'(window_row) * 7'(frame_grid_w) + 7'(window_column);

  // output register and skid
  logic            out_open;
  logic            skid_end_frame;
  logic [BINS-1:0] skid_hits;
  logic [6:0]      skid_origin_bin;
  logic            skid_full;
  logic            skid_last;
  logic [7:0]      skid_number;
  logic            skid_fast;
  logic [7:0]      skid_stamp;

  assign out_open = !win_valid | win_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (out_open) begin
        win_valid <= 1'b1;
        skid_valid <= 1'b0;
      end
    end else if (out_open) begin
      win_valid <= window_valid;
    end else begin
      skid_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (out_open) begin
        win_end_frame <= skid_end_frame;
        win_hits <= skid_hits;
        win_origin_bin <= skid_origin_bin;
        win_full <= skid_full;
        win_last <= skid_last;
        win_number <= skid_number;
        win_fast <= skid_fast;
        win_stamp <= skid_stamp;
      end
    end else if (out_open) begin
      win_end_frame <= window_end_frame;
      win_hits <= hits;
      win_origin_bin <= origin_bin;
      win_full <= window_full & !window_end_frame;
      win_last <= window_last & !window_end_frame;
      win_number <= window_number;
      win_fast <= window_fast;
      win_stamp <= window_stamp;
    end else begin
      skid_end_frame <= window_end_frame;
      skid_hits <= hits;
      skid_origin_bin <= origin_bin;
      skid_full <= window_full & !window_end_frame;
      skid_last <= window_last & !window_end_frame;
      skid_number <= window_number;
      // a window parked here has waited a cycle
      skid_fast <= 1'b0;
      skid_stamp <= window_stamp;
    end
  end

endmodule
