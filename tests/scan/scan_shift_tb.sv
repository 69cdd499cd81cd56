module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int  PATTERN_BITS = 64;
  localparam int  ERROR_LIMIT = 20;

  logic         clk = 0;
  logic         rst_n = 1;
  logic         cfg_clk = 0;
  logic         cfg_rst_n = 1;
  logic         test_mode = 1;
  logic         scan_en = 1;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;
  logic         draw_valid = 0;
  logic         draw_ready;
  logic [127:0] draw_data = 0;
  logic         vreq_valid;
  logic         vreq_ready = 0;
  logic [31:0]  vreq_index;
  logic [10:0]  vreq_tag;
  logic         pret_valid = 0;
  logic         pret_ready;
  logic [127:0] pret_data = 0;
  logic [10:0]  pret_tag = 0;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 0;
  logic [39:0]  m_axi_araddr;
  logic [3:0]   m_axi_arid;
  logic         m_axi_rvalid = 0;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata = 0;
  logic [3:0]   m_axi_rid = 0;
  logic [1:0]   m_axi_rresp = 0;
  logic         m_axi_rlast = 0;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 0;
  logic [39:0]  m_axi_awaddr;
  logic [3:0]   m_axi_awid;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 0;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 0;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid = 0;
  logic [1:0]   m_axi_bresp = 0;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [11:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  mangalore_bin dut (.*);

  int length [CHAINS];
  int inversions [CHAINS];
  int compared [CHAINS];
  int errors = 0;

  // alternating bits with a marker of three ones at a place of its own for each chain,
  // so that neither a shift by one place nor an inversion reproduces it
  function automatic logic pattern_bit(int chain, int index);
    if (index >= 20 + chain && index < 23 + chain)
      return 1'b1;
    return 1'(index % 2);
  endfunction

  task automatic read_chains();
    string path;
    string line;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_inversions;
    int    found = 0;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN FAIL no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL cannot open %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_inversions) != 3
          || chain < 0 || chain >= CHAINS || chain_length < 1)
        $fatal(1, "SCAN FAIL unreadable line in %s: %s", path, line);
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
      found++;
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "SCAN FAIL %s lists %0d chains, not %0d", path, found, CHAINS);
  endtask

  initial begin
    int   longest;
    int   index;
    logic expected;

    read_chains();
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
    end

    // the bit driven before edge k reaches scan_out after edge k + length - 1
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
      #(PERIOD_NS / 2) clk = 1;
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - length[chain] + 1;
        if (index < 0 || index >= PATTERN_BITS)
          continue;
        expected = pattern_bit(chain, index) ^ 1'(inversions[chain] % 2);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= ERROR_LIMIT)
            $display("chain %0d: bit %0d of the pattern is %b at scan_out in cycle %0d, expected %b",
                     chain, index, scan_out[chain], cycle, expected);
        end
      end
      #(PERIOD_NS / 4) clk = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d inversions, %0d bits compared", chain, length[chain],
               inversions[chain], compared[chain]);
    if (errors == 0)
      $display("SCAN PASS %0d chains, %0d cycles at %0.1f ns", CHAINS, longest + PATTERN_BITS, PERIOD_NS);
    else
      $error("SCAN FAIL %0d bits differ or are unknown", errors);
    $finish;
  end

endmodule
