module reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_clk,
  input  logic        cfg_rst,

  input  logic        reg_req,
  input  logic        reg_we,
  // bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access,
  output logic        access_we,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // configuration side

  logic        request_seen;
  logic        request_level;
  logic        acknowledge_seen;
  logic        held_we;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] read_data;
  logic        request_synced;
  logic        acknowledge_level;

  // The request level stays up until reg_req falls. A core reset meanwhile drops reg_ack,
  // and the access is performed again once the core leaves reset. reg_ack rises only while
  // reg_req is high, so an acknowledge that returns after the request fell is not seen.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_seen <= 1'b0;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request_seen <= reg_req;
      request_level <= request_seen && (request_level || !acknowledge_seen);
      reg_ack <= request_level && request_seen && acknowledge_seen && (reg_ack || reg_req);
    end
  end

  // A reset can drop reg_ack while request_seen is still high, and the next request may then
  // follow after one low cycle, so the held access loads whenever the request level is low.
  always_ff @(posedge cfg_clk) begin
    if (!request_level) begin
      held_we <= reg_we;
      held_addr <= reg_addr[11:2];
      held_wdata <= reg_wdata;
    end
  end

  // read_data is stable while the acknowledge is up
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      reg_rdata <= 32'd0;
    end else if (request_level && request_seen && acknowledge_seen && reg_req && !reg_ack) begin
      reg_rdata <= read_data;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (acknowledge_level),
    .q   (acknowledge_seen)
  );

  // core side

  sync_2ff u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_level),
    .q   (request_synced)
  );

  assign access = request_synced && !acknowledge_level;
  assign access_we = held_we;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_level <= 1'b0;
    end else begin
      acknowledge_level <= request_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= access_rdata;
    end
  end

endmodule
