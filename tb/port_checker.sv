module port_checker
  import bench_pkg::*;
(
  input logic         clk,
  input logic         cfg_clk,
  input logic         rst_n,
  input logic         cfg_rst_n,
  input logic         draw_ready,
  input logic         vreq_valid,
  input logic         vreq_ready,
  input logic [31:0]  vreq_index,
  input logic [10:0]  vreq_tag,
  input logic         pret_ready,
  input logic         arvalid,
  input logic         arready,
  input logic [39:0]  araddr,
  input logic [3:0]   arid,
  input logic         rready,
  input logic         awvalid,
  input logic         awready,
  input logic [39:0]  awaddr,
  input logic [3:0]   awid,
  input logic         wvalid,
  input logic         wready,
  input logic [127:0] wdata,
  input logic [15:0]  wstrb,
  input logic         wlast,
  input logic         bready,
  input logic         reg_req,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata
);

  timeunit 1ns;
  timeprecision 1fs;

  // reg_ack comes through the configuration clock, so it is given this many edges to fall
  localparam int ACK_RESET_EDGES = 4;
  localparam int QUIET_EDGES = 4;

  // the core reset acts at the third edge after rst_n falls
  localparam int CORE_RESET_EDGES = 3;

  bit          reset_acted = 0;
  int unsigned reset_edges = 0;
  bit          ar_waiting = 0;
  bit          aw_waiting = 0;
  bit          w_waiting = 0;
  bit          vreq_waiting = 0;
  logic [43:0]  ar_held = 0;
  logic [43:0]  aw_held = 0;
  logic [144:0] w_held = 0;
  logic [42:0]  vreq_held = 0;

  // bytes outside the strobes may change while a beat waits
  function automatic logic [127:0] strobe_mask(logic [15:0] strobe);
    for (int lane = 0; lane < 16; lane++)
      strobe_mask[lane * 8 +: 8] = {8{strobe[lane]}};
  endfunction

  logic [7:0] control;
  assign control = {draw_ready, vreq_valid, pret_ready, arvalid, rready, awvalid, wvalid, bready};

  always @(posedge clk) begin
    // outputs in reset, from the edge after the one at which the reset acts
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges > CORE_RESET_EDGES) begin
      reset_acted = 1;
      if (control !== 8'h00)
        error($sformatf("outputs %b (draw_ready vreq_valid pret_ready arvalid rready awvalid wvalid bready) not low in core reset", control));
    end else if (reset_acted && $isunknown(control)) begin
      error($sformatf("control outputs unknown: %b (draw_ready vreq_valid pret_ready arvalid rready awvalid wvalid bready)", control));
    end

    // unknown payloads
    if (reset_acted) begin
      if (arvalid === 1'b1 && $isunknown({araddr, arid}))
        error($sformatf("read address unknown: %h", araddr));
      if (awvalid === 1'b1 && $isunknown({awaddr, awid}))
        error($sformatf("write address unknown: %h", awaddr));
      if (wvalid === 1'b1 && $isunknown({wstrb, wlast}))
        error($sformatf("write strobes unknown: %h", wstrb));
      if (vreq_valid === 1'b1 && $isunknown({vreq_index, vreq_tag}))
        error($sformatf("vertex request unknown: %h tag %h", vreq_index, vreq_tag));
    end

    // valid and payload held until the handshake
    if (rst_n) begin
      if (ar_waiting && (arvalid !== 1'b1 || {araddr, arid} !== ar_held))
        error($sformatf("read address %h dropped or changed before its handshake", ar_held[43:4]));
      if (aw_waiting && (awvalid !== 1'b1 || {awaddr, awid} !== aw_held))
        error($sformatf("write address %h dropped or changed before its handshake", aw_held[43:4]));
      if (w_waiting && (wvalid !== 1'b1 || {wdata & strobe_mask(wstrb), wstrb, wlast} !== w_held))
        error($sformatf("write data %h dropped or changed before its handshake", w_held[144:17]));
      if (vreq_waiting && (vreq_valid !== 1'b1 || {vreq_index, vreq_tag} !== vreq_held))
        error($sformatf("vertex request %h dropped or changed before its handshake", vreq_held[42:11]));
    end
    ar_waiting = rst_n && arvalid === 1'b1 && arready !== 1'b1;
    aw_waiting = rst_n && awvalid === 1'b1 && awready !== 1'b1;
    w_waiting = rst_n && wvalid === 1'b1 && wready !== 1'b1;
    vreq_waiting = rst_n && vreq_valid === 1'b1 && vreq_ready !== 1'b1;
    ar_held = {araddr, arid};
    aw_held = {awaddr, awid};
    w_held = {wdata & strobe_mask(wstrb), wstrb, wlast};
    vreq_held = {vreq_index, vreq_tag};
  end

  // register port handshake
  int unsigned core_reset_edges = 0;
  int unsigned quiet_edges = 0;
  bit          cfg_reset_before = 0;
  bit          cfg_reset_acted = 0;
  bit          ack_reset_acted = 0;
  bit          reset_fell = 0;
  logic        request_before = 0;
  logic        ack_before = 0;

  // a core reset of one or two core cycles can start and end between two cfg_clk edges
  always @(negedge rst_n or negedge cfg_rst_n)
    reset_fell = 1;

  always @(posedge cfg_clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges > ACK_RESET_EDGES) begin
      ack_reset_acted = 1;
      if (reg_ack !== 1'b0)
        error("reg_ack not low in core reset");
    end
    if (!cfg_rst_n && cfg_reset_before)
      cfg_reset_acted = 1;
    cfg_reset_before = !cfg_rst_n;
    if (cfg_reset_acted && ack_reset_acted && $isunknown(reg_ack))
      error("reg_ack unknown");
    if (reg_ack === 1'b1 && $isunknown(reg_rdata))
      error($sformatf("reg_rdata unknown while reg_ack is high: %h", reg_rdata));

    // The values read here are those before this edge, so reg_ack was set at the last edge
    // and request_before is the reg_req that it sampled there. A reset may take reg_ack down
    // while the request is high, or leave an earlier acknowledge high for up to four edges,
    // but reg_ack never rises for a request that is low.
    if (cfg_reset_acted && reg_ack === 1'b1 && ack_before === 1'b0 && request_before !== 1'b1)
      error("reg_ack rose without a request");
    quiet_edges = (rst_n && cfg_rst_n && !reset_fell) ? quiet_edges + 1 : 0;
    reset_fell = 0;
    if (quiet_edges > QUIET_EDGES && reg_ack === 1'b0 && ack_before === 1'b1 && request_before === 1'b1)
      error("reg_ack fell while the request was still high");
    request_before = reg_req;
    ack_before = reg_ack;
  end

endmodule
