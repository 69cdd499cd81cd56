module regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        access,
  input  logic        access_we,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  input  logic        frame_start,
  input  logic        frame_pending,
  input  logic        frame_done,
  input  logic        triangle_placed,
  input  logic        set_overflow,
  input  logic        set_axi_error,
  input  logic        set_bad_descriptor,
  input  logic        set_protocol_error,
  output logic        frame_active,

  output logic        frame_front_cw,
  output logic [4:0]  frame_grid_w,
  output logic [4:0]  frame_grid_h,
  output logic [7:0]  frame_grid_bins,
  output logic [3:0]  frame_bin_w_log2,
  output logic [3:0]  frame_bin_h_log2,
  output logic [17:0] frame_scale_x,
  output logic [17:0] frame_scale_y,
  output logic [17:0] frame_bias_x,
  output logic [17:0] frame_bias_y,
  output logic [35:0] frame_mask_base,
  output logic [36:0] frame_bin_base,
  output logic [20:0] frame_bin_stride
);

  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CONTROL        = 10'h001;
  localparam logic [9:0] ADDR_GRID           = 10'h002;
  localparam logic [9:0] ADDR_SCALE_X        = 10'h004;
  localparam logic [9:0] ADDR_SCALE_Y        = 10'h005;
  localparam logic [9:0] ADDR_BIAS_X         = 10'h006;
  localparam logic [9:0] ADDR_BIAS_Y         = 10'h007;
  localparam logic [9:0] ADDR_MASK_BASE_LO   = 10'h008;
  localparam logic [9:0] ADDR_MASK_BASE_HI   = 10'h009;
  localparam logic [9:0] ADDR_BIN_BASE_LO    = 10'h00a;
  localparam logic [9:0] ADDR_BIN_BASE_HI    = 10'h00b;
  localparam logic [9:0] ADDR_BIN_STRIDE     = 10'h00c;
  localparam logic [9:0] ADDR_STATUS         = 10'h010;
  localparam logic [9:0] ADDR_FRAME_COUNT    = 10'h011;
  localparam logic [9:0] ADDR_TRIANGLE_COUNT = 10'h012;

  localparam logic [31:0] ID_VALUE = 32'h4d42_0001;

  logic        front_cw;
  logic [3:0]  grid_w_code;
  logic [3:0]  grid_h_code;
  logic [2:0]  bin_w_code;
  logic [2:0]  bin_h_code;
  logic [17:0] scale_x;
  logic [17:0] scale_y;
  logic [17:0] bias_x;
  logic [17:0] bias_y;
  logic [27:0] mask_base_low;
  logic [7:0]  mask_base_high;
  logic [28:0] bin_base_low;
  logic [7:0]  bin_base_high;
  logic [20:0] bin_stride;
  logic        overflow;
  logic        axi_error;
  logic        bad_descriptor;
  logic        protocol_error;
  logic [31:0] frame_count;
  logic [31:0] triangle_count;
  logic        write;

  assign write = access && access_we;

  // clock gates
  // synthesis infers no gate on an enable that the reset reaches, so these are placed by hand
  logic config_clock;
  logic frame_clock;
  logic count_clock;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (rst || write),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (rst || frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (rst || frame_start || frame_done || triangle_placed),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  // configuration registers

  always_ff @(posedge config_clock) begin
    if (rst) begin
      front_cw <= 1'b0;
      grid_w_code <= 4'd0;
      grid_h_code <= 4'd0;
      bin_w_code <= 3'd0;
      bin_h_code <= 3'd0;
      scale_x <= 18'd0;
      scale_y <= 18'd0;
      bias_x <= 18'd0;
      bias_y <= 18'd0;
      mask_base_low <= 28'd0;
      mask_base_high <= 8'd0;
      bin_base_low <= 29'd0;
      bin_base_high <= 8'd0;
      bin_stride <= 21'd0;
    end else if (write) begin
      case (access_addr)
        ADDR_CONTROL: begin
          front_cw <= access_wdata[0];
        end
        ADDR_GRID: begin
          grid_w_code <= access_wdata[3:0];
          grid_h_code <= access_wdata[7:4];
          bin_w_code <= access_wdata[10:8];
          bin_h_code <= access_wdata[14:12];
        end
        ADDR_SCALE_X: begin
          scale_x <= access_wdata[17:0];
        end
        ADDR_SCALE_Y: begin
          scale_y <= access_wdata[17:0];
        end
        ADDR_BIAS_X: begin
          bias_x <= access_wdata[17:0];
        end
        ADDR_BIAS_Y: begin
          bias_y <= access_wdata[17:0];
        end
        ADDR_MASK_BASE_LO: begin
          mask_base_low <= access_wdata[31:4];
        end
        ADDR_MASK_BASE_HI: begin
          mask_base_high <= access_wdata[7:0];
        end
        ADDR_BIN_BASE_LO: begin
          bin_base_low <= access_wdata[31:3];
        end
        ADDR_BIN_BASE_HI: begin
          bin_base_high <= access_wdata[7:0];
        end
        ADDR_BIN_STRIDE: begin
          bin_stride <= access_wdata[23:3];
        end
        default: begin
        end
      endcase
    end
  end

  // read
  logic busy;

  assign busy = frame_pending || frame_start || frame_active;


  always_comb begin
    case (access_addr)
      ADDR_ID:             access_rdata = ID_VALUE;
      ADDR_CONTROL:        access_rdata = {31'd0, front_cw};
      ADDR_GRID:           access_rdata = {17'd0, bin_h_code, 1'b0, bin_w_code, grid_h_code, grid_w_code};
      ADDR_SCALE_X:        access_rdata = {14'd0, scale_x};
      ADDR_SCALE_Y:        access_rdata = {14'd0, scale_y};
      ADDR_BIAS_X:         access_rdata = {14'd0, bias_x};
      ADDR_BIAS_Y:         access_rdata = {14'd0, bias_y};
      ADDR_MASK_BASE_LO:   access_rdata = {mask_base_low, 4'd0};
      ADDR_MASK_BASE_HI:   access_rdata = {24'd0, mask_base_high};
      ADDR_BIN_BASE_LO:    access_rdata = {bin_base_low, 3'd0};
      ADDR_BIN_BASE_HI:    access_rdata = {24'd0, bin_base_high};
      ADDR_BIN_STRIDE:     access_rdata = {8'd0, bin_stride, 3'd0};
      ADDR_STATUS:         access_rdata = {27'd0, protocol_error, bad_descriptor, axi_error, overflow, busy};
      ADDR_FRAME_COUNT:    access_rdata = frame_count;
      ADDR_TRIANGLE_COUNT: access_rdata = triangle_count;
      default:             access_rdata = 32'd0;
    endcase
  end

  // status and counters

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      overflow <= 1'b0;
      axi_error <= 1'b0;
      bad_descriptor <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_active <= 1'b1;
      end else if (frame_done) begin
        frame_active <= 1'b0;
      end

      // an event in the cycle of a frame start is kept
      overflow <= (overflow && !frame_start) || set_overflow;
      axi_error <= (axi_error && !frame_start) || set_axi_error;
      bad_descriptor <= (bad_descriptor && !frame_start) || set_bad_descriptor;
      protocol_error <= (protocol_error && !frame_start) || set_protocol_error;
    end
  end

  always_ff @(posedge count_clock) begin
    if (rst) begin
      frame_count <= 32'd0;
      triangle_count <= 32'd0;
    end else begin
      if (frame_done) begin
        frame_count <= frame_count + 32'd1;
      end

      if (frame_start) begin
        triangle_count <= 32'd0;
      end else if (triangle_placed) begin
        triangle_count <= triangle_count + 32'd1;
      end
    end
  end

  // frame configuration

  logic [4:0] grid_w;
  logic [4:0] grid_h;
  logic [4:0] height_limit;
  logic [4:0] grid_h_effective;

  assign grid_w = {1'b0, grid_w_code} + 5'd1;
  assign grid_h = {1'b0, grid_h_code} + 5'd1;

  // floor(128 / columns), never above 16
  always_comb begin
    case (grid_w_code)
      4'd8:    height_limit = 5'd14;
      4'd9:    height_limit = 5'd12;
      4'd10:   height_limit = 5'd11;
      4'd11:   height_limit = 5'd10;
      4'd12:   height_limit = 5'd9;
      4'd13:   height_limit = 5'd9;
      4'd14:   height_limit = 5'd8;
      4'd15:   height_limit = 5'd8;
      default: height_limit = 5'd16;
    endcase
  end

  assign grid_h_effective = (grid_h > height_limit) ? height_limit : grid_h;

  always_ff @(posedge frame_clock) begin
    if (rst) begin
      frame_front_cw <= 1'b0;
      frame_grid_w <= 5'd1;
      frame_grid_h <= 5'd1;
      frame_grid_bins <= 8'd1;
      frame_bin_w_log2 <= 4'd4;
      frame_bin_h_log2 <= 4'd4;
      frame_scale_x <= 18'd0;
      frame_scale_y <= 18'd0;
      frame_bias_x <= 18'd0;
      frame_bias_y <= 18'd0;
      frame_mask_base <= 36'd0;
      frame_bin_base <= 37'd0;
      frame_bin_stride <= 21'd0;
    end else if (frame_start) begin
      frame_front_cw <= front_cw;
      frame_grid_w <= grid_w;
      frame_grid_h <= grid_h_effective;
      frame_grid_bins <= {3'd0, grid_w} * {3'd0, grid_h_effective};
      frame_bin_w_log2 <= (bin_w_code > 3'd4) ? 4'd8 : {1'b0, bin_w_code} + 4'd4;
      frame_bin_h_log2 <= (bin_h_code > 3'd4) ? 4'd8 : {1'b0, bin_h_code} + 4'd4;
      frame_scale_x <= scale_x;
      frame_scale_y <= scale_y;
      frame_bias_x <= bias_x;
      frame_bias_y <= bias_y;
      frame_mask_base <= {mask_base_high, mask_base_low};
      frame_bin_base <= {bin_base_high, bin_base_low};
      frame_bin_stride <= bin_stride;
    end
  end

endmodule
