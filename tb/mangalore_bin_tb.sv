module mangalore_bin_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import bench_pkg::*;

  localparam real    CFG_PERIOD_NS = 5.0;
  localparam real    DRIVE_DELAY = 0.1;
  localparam longint CYCLE_LIMIT = 3_000_000;
  localparam longint STALL_LIMIT = 50_000;
  localparam int     CORE_RESET_CYCLES = 64;
  localparam int     CFG_RESET_EDGES = 4;
  localparam int     REGISTER_TIMEOUT_EDGES = 4000;
  localparam int     ERROR_LIMIT = 20;
  localparam real    PEAK_BAR = 0.93;

  localparam bit [31:0] ID_VALUE = 32'h4D42_0001;
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CONTROL = 12'h004;
  localparam bit [11:0] GRID = 12'h008;
  localparam bit [11:0] SCALE_X = 12'h010;
  localparam bit [11:0] SCALE_Y = 12'h014;
  localparam bit [11:0] BIAS_X = 12'h018;
  localparam bit [11:0] BIAS_Y = 12'h01C;
  localparam bit [11:0] MASK_BASE_LO = 12'h020;
  localparam bit [11:0] MASK_BASE_HI = 12'h024;
  localparam bit [11:0] BIN_BASE_LO = 12'h028;
  localparam bit [11:0] BIN_BASE_HI = 12'h02C;
  localparam bit [11:0] BIN_STRIDE = 12'h030;
  localparam bit [11:0] STATUS = 12'h040;
  localparam bit [11:0] FRAME_COUNT = 12'h044;
  localparam bit [11:0] TRIANGLE_COUNT = 12'h048;

  real   period_ns = 0.9375;
  string test_name = "";
  string case_root = "tests/cases";

  // ports, driven DRIVE_DELAY after the edge that samples them
  logic         clk = 0;
  logic         rst_n = 1;
  logic         cfg_clk = 0;
  logic         cfg_rst_n = 1;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;
  logic         draw_valid = 0;
  logic         draw_ready;
  logic [127:0] draw_data = 0;
  logic         vreq_valid;
  logic         vreq_ready;
  logic [31:0]  vreq_index;
  logic [10:0]  vreq_tag;
  logic         pret_valid;
  logic         pret_ready;
  logic [127:0] pret_data;
  logic [10:0]  pret_tag;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [3:0]   m_axi_arid;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [3:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [39:0]  m_axi_awaddr;
  logic [3:0]   m_axi_awid;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [11:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // model settings
  int unsigned memory_backpressure = 0;
  int unsigned shader_backpressure = 0;
  int unsigned latency_min = 24;
  int unsigned latency_max = 96;
  int unsigned response_delay = 2;
  int unsigned read_spacing = 0;
  int unsigned read_latency = 64;
  int unsigned draw_gap_percent = 0;

  mangalore_bin dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .draw_valid    (draw_valid),
    .draw_ready    (draw_ready),
    .draw_data     (draw_data),
    .vreq_valid    (vreq_valid),
    .vreq_ready    (vreq_ready),
    .vreq_index    (vreq_index),
    .vreq_tag      (vreq_tag),
    .pret_valid    (pret_valid),
    .pret_ready    (pret_ready),
    .pret_data     (pret_data),
    .pret_tag      (pret_tag),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awid    (m_axi_awid),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  axi_memory memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .backpressure   (memory_backpressure),
    .response_delay (response_delay),
    .read_spacing   (read_spacing),
    .read_latency   (read_latency),
    .arvalid        (m_axi_arvalid),
    .arready        (m_axi_arready),
    .araddr         (m_axi_araddr),
    .arid           (m_axi_arid),
    .rvalid         (m_axi_rvalid),
    .rready         (m_axi_rready),
    .rdata          (m_axi_rdata),
    .rid            (m_axi_rid),
    .rresp          (m_axi_rresp),
    .rlast          (m_axi_rlast),
    .awvalid        (m_axi_awvalid),
    .awready        (m_axi_awready),
    .awaddr         (m_axi_awaddr),
    .awid           (m_axi_awid),
    .wvalid         (m_axi_wvalid),
    .wready         (m_axi_wready),
    .wdata          (m_axi_wdata),
    .wstrb          (m_axi_wstrb),
    .wlast          (m_axi_wlast),
    .bvalid         (m_axi_bvalid),
    .bready         (m_axi_bready),
    .bid            (m_axi_bid),
    .bresp          (m_axi_bresp)
  );

  shader_cluster shader (
    .clk          (clk),
    .rst_n        (rst_n),
    .backpressure (shader_backpressure),
    .latency_min  (latency_min),
    .latency_max  (latency_max),
    .vreq_valid   (vreq_valid),
    .vreq_ready   (vreq_ready),
    .vreq_index   (vreq_index),
    .vreq_tag     (vreq_tag),
    .pret_valid   (pret_valid),
    .pret_ready   (pret_ready),
    .pret_data    (pret_data),
    .pret_tag     (pret_tag)
  );

  port_checker ports (
    .clk        (clk),
    .cfg_clk    (cfg_clk),
    .rst_n      (rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .draw_ready (draw_ready),
    .vreq_valid (vreq_valid),
    .vreq_ready (vreq_ready),
    .vreq_index (vreq_index),
    .vreq_tag   (vreq_tag),
    .pret_ready (pret_ready),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .araddr     (m_axi_araddr),
    .arid       (m_axi_arid),
    .rready     (m_axi_rready),
    .awvalid    (m_axi_awvalid),
    .awready    (m_axi_awready),
    .awaddr     (m_axi_awaddr),
    .awid       (m_axi_awid),
    .wvalid     (m_axi_wvalid),
    .wready     (m_axi_wready),
    .wdata      (m_axi_wdata),
    .wstrb      (m_axi_wstrb),
    .wlast      (m_axi_wlast),
    .bready     (m_axi_bready),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  rate_counters counters (
    .clk        (clk),
    .rst_n      (rst_n),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready),
    .wvalid     (m_axi_wvalid),
    .wready     (m_axi_wready),
    .wstrb      (m_axi_wstrb),
    .vreq_valid (vreq_valid),
    .vreq_ready (vreq_ready),
    .vreq_index (vreq_index),
    .vreq_tag   (vreq_tag),
    .pret_valid (pret_valid),
    .pret_ready (pret_ready),
    .pret_tag   (pret_tag)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // the offset keeps the configuration edges off the core edges at start
  initial begin
    #0.3;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // run state, with a random source for each thread
  random_source random;
  random_source register_random;
  bit          traffic_expected = 0;
  bit          abort_stimulus = 0;
  bit          stimulus_running = 0;
  bit          register_traffic_on = 0;
  bit          register_traffic_running = 0;
  bit          register_port_busy = 0;
  bit [31:0]   register_shadow [1024];
  int          descriptors_sent = 0;
  int          descriptor_total = 0;
  int          end_frames_sent = 0;
  bit          frame_open = 0;
  int          reads_before [$];
  bit [31:0]   frame_count_seen = 0;
  realtime     descriptor_done_time = -1.0;
  longint      run_start_cycle = 0;
  longint      info_index_beats = -1;
  longint      info_write_beats = -1;
  longint      info_burst_first = -1;
  longint      info_burst_triangles = -1;

  // a frame is in flight while it has positions outstanding or has made no request yet
  bit          flight_check = 0;
  bit          ack_in_flight = 0;
  longint      requests_taken = 0;
  longint      frame_first_request = 0;

  always @(posedge clk)
    if (vreq_valid === 1'b1 && vreq_ready === 1'b1)
      requests_taken <= requests_taken + 1;

  function automatic bit frame_in_flight();
    return positions_outstanding != 0 || requests_taken == frame_first_request;
  endfunction

  // $finish lets the calling process run on to its next wait, so it stops here
  task automatic finish_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
    wait (0);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed, first at: %s", error_count, first_error);
    $finish;
    wait (0);
  endtask

  // watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT)
      finish_fail($sformatf("watchdog: the run passed %0d cycles", CYCLE_LIMIT));
    if (traffic_expected && cycle - last_traffic_cycle > STALL_LIMIT)
      finish_fail($sformatf("watchdog: no handshake on the draw, memory or shader ports for %0d cycles", STALL_LIMIT));
    if (error_count > ERROR_LIMIT)
      finish_fail($sformatf("more than %0d checks failed, first at: %s", ERROR_LIMIT, first_error));
  end

  // resets
  task automatic assert_core_reset();
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    for (int i = 0; i < 1024; i++)
      register_shadow[i] = 0;
  endtask

  task automatic release_core_reset();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
  endtask

  task automatic core_reset();
    assert_core_reset();
    release_core_reset();
  endtask

  // register port master
  task automatic acquire_register_port();
    while (register_port_busy)
      @(posedge cfg_clk);
    register_port_busy = 1;
  endtask

  task automatic release_register_port();
    register_port_busy = 0;
  endtask

  // a transfer abandoned by a configuration reset returns with completed low
  task automatic register_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                                   output bit [31:0] rdata, output bit completed);
    int edges;
    completed = 0;
    rdata = 0;

    @(posedge cfg_clk);
    edges = 0;
    while (reg_ack !== 1'b0 || cfg_rst_n !== 1'b1) begin
      @(posedge cfg_clk);
      if (++edges > REGISTER_TIMEOUT_EDGES) begin
        error($sformatf("reg_ack did not fall before register access to %h", address));
        return;
      end
    end

    #(DRIVE_DELAY);
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      if (++edges > REGISTER_TIMEOUT_EDGES) begin
        error($sformatf("register access (write %0d) to %h not acknowledged", write, address));
        #(DRIVE_DELAY);
        reg_req = 0;
        return;
      end
    end while (reg_ack !== 1'b1 && cfg_rst_n === 1'b1);
    if (cfg_rst_n !== 1'b1) begin
      #(DRIVE_DELAY);
      reg_req = 0;
      return;
    end
    rdata = reg_rdata;
    completed = 1;
    ack_in_flight = frame_in_flight();

    #(DRIVE_DELAY);
    reg_req = 0;
    edges = 0;
    do begin
      @(posedge cfg_clk);
      if (++edges > REGISTER_TIMEOUT_EDGES) begin
        error($sformatf("reg_ack stayed high after access to %h", address));
        return;
      end
    end while (reg_ack !== 1'b0 && cfg_rst_n === 1'b1);
  endtask

  task automatic register_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                                 output bit [31:0] rdata, output bit completed);
    acquire_register_port();
    register_transfer(write, address, wdata, rdata, completed);
    if (completed && write && register_writable(address))
      register_shadow[address[11:2]] = wdata & field_mask(address);
    release_register_port();
  endtask

  task automatic register_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit        completed;
    do
      register_access(1, address, data, unused, completed);
    while (!completed && error_count == 0);
  endtask

  task automatic register_read(input bit [11:0] address, output bit [31:0] data);
    bit completed;
    do
      register_access(0, address, 0, data, completed);
    while (!completed && error_count == 0);
  endtask

  // value a read must return outside frames, or during traffic where noted
  function automatic void check_register(bit [11:0] address, bit [31:0] value, string when);
    bit [31:0] expected;
    case (address[11:2])
      10'h000:
        expected = ID_VALUE;
      10'h010: begin
        if ((value & ~field_mask(address)) != 0)
          error($sformatf("STATUS reads %h %s, with unlisted bits set", value, when));
        return;
      end
      10'h011: begin
        if (value > 32'(end_frames_sent) || value < frame_count_seen)
          error($sformatf("FRAME_COUNT reads %0d %s, after %0d END_FRAME descriptors and a count of %0d", value, when, end_frames_sent, frame_count_seen));
        frame_count_seen = value;
        return;
      end
      10'h012:
        return;
      default:
        expected = register_shadow[address[11:2]];
    endcase
    if (value !== expected)
      error($sformatf("register %h reads %h %s, expected %h", address, value, when, expected));
  endfunction

  // every register at its value after a core reset
  task automatic check_reset_values(string when);
    bit [31:0] value;
    for (int word = 0; word < 19; word++) begin
      register_read(12'(word * 4), value);
      if (value !== (word == 0 ? ID_VALUE : 32'h0))
        error($sformatf("register %h reads %h %s, expected %h", word * 4, value, when, word == 0 ? ID_VALUE : 32'h0));
    end
  endtask

  // draw port
  task automatic send_descriptor(bit [127:0] descriptor);
    int reads_earlier;

    if (draw_gap_percent != 0 || $realtime != descriptor_done_time) begin
      @(posedge clk);
      while (random.chance(draw_gap_percent))
        @(posedge clk);
      #(DRIVE_DELAY);
    end
    draw_valid = 1;
    draw_data = descriptor;
    do begin
      @(posedge clk);
      if (abort_stimulus) begin
        #(DRIVE_DELAY);
        draw_valid = 0;
        return;
      end
    end while (draw_ready !== 1'b1);
    #(DRIVE_DELAY);
    draw_valid = 0;
    descriptor_done_time = $realtime;
    descriptors_sent++;

    // a frame begins only after the last one has completed
    reads_earlier = descriptors_sent <= reads_before.size() ? reads_before[descriptors_sent - 1] : expected_reads.size();
    if (descriptor[1:0] <= 2'd1 && !frame_open
        && (reads_seen != reads_earlier || positions_outstanding != 0 || writes_outstanding != 0))
      error($sformatf("descriptor %0d began a frame before the last one completed: %0d of %0d index beats read, %0d positions and %0d writes outstanding",
                      descriptors_sent - 1, reads_seen, reads_earlier, positions_outstanding, writes_outstanding));
    if (descriptor[1:0] <= 2'd1 && !frame_open)
      frame_first_request = requests_taken;
    if (flight_check && descriptor[1:0] == 2'd1 && frame_open) begin
      $display("END_FRAME at cycle %0d: %0d positions outstanding, %0d requests made in its frame",
               cycle, positions_outstanding, requests_taken - frame_first_request);
      if (!frame_in_flight())
        error($sformatf("END_FRAME (descriptor %0d) accepted after every position of its frame had returned", descriptors_sent - 1));
    end
    if (descriptor[1:0] == 2'd0)
      frame_open = 1;
    if (descriptor[1:0] == 2'd1) begin
      frame_open = 0;
      end_frames_sent++;
    end
  endtask

  task automatic wait_idle();
    bit [31:0] status;
    forever begin
      if (abort_stimulus)
        return;
      register_read(STATUS, status);
      if ($isunknown(status))
        error($sformatf("STATUS reads %h", status));
      if (status[0] === 1'b0)
        return;
      repeat (4) @(posedge cfg_clk);
    end
  endtask

  task automatic run_stimulus();
    stimulus_running = 1;
    foreach (stimulus[i]) begin
      if (abort_stimulus)
        break;
      case (stimulus[i].kind)
        COMMAND_REGISTER: begin
          register_write(stimulus[i].address, stimulus[i].data[31:0]);
          if (flight_check && frame_open) begin
            $display("register %h written inside a frame: %0d positions outstanding, %0d requests made in the frame",
                     stimulus[i].address, positions_outstanding, requests_taken - frame_first_request);
            if (!ack_in_flight)
              error($sformatf("register write to %h inside a frame acknowledged after every position of the frame had returned", stimulus[i].address));
          end
        end
        COMMAND_DESCRIPTOR: send_descriptor(stimulus[i].data);
        COMMAND_IDLE: wait_idle();
      endcase
    end
    stimulus_running = 0;
  endtask

  // case files
  function automatic bit content_line(string line);
    byte character;
    for (int i = 0; i < line.len(); i++) begin
      character = line.getc(i);
      if (character == "#")
        return 0;
      if (character != " " && character != "\t" && character != "\n" && character != "\r")
        return 1;
    end
    return 0;
  endfunction

  function automatic int open_case_file(string name, string file, bit required = 1);
    string path;
    int    descriptor;
    path = {case_root, "/", name, "/", file};
    descriptor = $fopen(path, "r");
    if (descriptor == 0 && required)
      error($sformatf("cannot open %s", path));
    return descriptor;
  endfunction

  function automatic void bad_line(string name, string file, int number, string line);
    error($sformatf("%s/%s line %0d not understood: %s", name, file, number, line));
  endfunction

  function automatic void read_stimulus(string name);
    int         file;
    int         number;
    string      line;
    string      word;
    bit [11:0]  address;
    bit [31:0]  data;
    bit [127:0] descriptor;
    file = open_case_file(name, "stimulus.txt");
    if (file == 0)
      return;
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      if (!content_line(line))
        continue;
      void'($sscanf(line, "%s", word));
      if (word == "reg" && $sscanf(line, "%s %h %h", word, address, data) == 3)
        stimulus.push_back('{kind: COMMAND_REGISTER, address: address, data: 128'(data)});
      else if (word == "draw" && $sscanf(line, "%s %h", word, descriptor) == 2)
        stimulus.push_back('{kind: COMMAND_DESCRIPTOR, address: 0, data: descriptor});
      else if (word == "idle")
        stimulus.push_back('{kind: COMMAND_IDLE, address: 0, data: 0});
      else
        bad_line(name, "stimulus.txt", number, line);
    end
    $fclose(file);
  endfunction

  function automatic void read_memory(string name);
    int         file;
    int         number;
    string      line;
    bit [39:0]  address;
    bit [127:0] data;
    file = open_case_file(name, "memory.txt");
    if (file == 0)
      return;
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      if (!content_line(line))
        continue;
      if ($sscanf(line, "%h %h", address, data) != 2 || address[3:0] != 0)
        bad_line(name, "memory.txt", number, line);
      else
        memory_image[address[39:4]] = data;
    end
    $fclose(file);
  endfunction

  function automatic void read_vertices(string name);
    int         file;
    int         number;
    string      line;
    bit [31:0]  vertex;
    bit [127:0] data;
    file = open_case_file(name, "vertices.txt");
    if (file == 0)
      return;
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      if (!content_line(line))
        continue;
      if ($sscanf(line, "%h %h", vertex, data) != 2)
        bad_line(name, "vertices.txt", number, line);
      else
        positions[vertex] = data;
    end
    $fclose(file);
  endfunction

  function automatic void read_expected(string name);
    int          file;
    int          number;
    string       line;
    write_beat_t beat;
    file = open_case_file(name, "expected.txt");
    if (file == 0)
      return;
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      if (!content_line(line))
        continue;
      if ($sscanf(line, "%h %h %h", beat.address, beat.data, beat.strobe) != 3)
        bad_line(name, "expected.txt", number, line);
      else
        expected_writes.push_back(beat);
    end
    $fclose(file);
  endfunction

  function automatic void read_registers(string name);
    int        file;
    int        number;
    string     line;
    bit [11:0] address;
    bit [31:0] data;
    file = open_case_file(name, "registers.txt");
    if (file == 0)
      return;
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      if (!content_line(line))
        continue;
      if ($sscanf(line, "%h %h", address, data) != 2)
        bad_line(name, "registers.txt", number, line);
      else
        expected_registers.push_back('{address: address, data: data});
    end
    $fclose(file);
  endfunction

  function automatic void read_info(string name);
    int     file;
    int     number;
    string  line;
    string  key;
    longint value;
    info_index_beats = -1;
    info_write_beats = -1;
    info_burst_first = -1;
    info_burst_triangles = -1;
    file = open_case_file(name, "info.txt");
    if (file == 0)
      return;
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      if (!content_line(line))
        continue;
      if ($sscanf(line, "%s %d", key, value) != 2)
        continue;
      if (key == "triangles")
        case_triangles = value;
      if (key == "index_beats")
        info_index_beats = value;
      if (key == "mask_beats" || key == "bin_beats")
        info_write_beats = (info_write_beats < 0 ? 0 : info_write_beats) + value;
      if (key == "burst_first")
        info_burst_first = value;
      if (key == "burst_triangles")
        info_burst_triangles = value;
    end
    $fclose(file);
    if (case_triangles < 0)
      error($sformatf("%s/info.txt has no triangle count", name));
  endfunction

  // the bench's own reading of the case against the counts of its generator
  function automatic void check_counts(string name);
    if (info_index_beats >= 0 && info_index_beats != expected_reads.size())
      error($sformatf("%s: %0d index beats derived from the draws, info.txt gives %0d", name, expected_reads.size(), info_index_beats));
    if (info_write_beats >= 0 && info_write_beats != expected_writes.size())
      error($sformatf("%s: %0d write beats in expected.txt, info.txt gives %0d", name, expected_writes.size(), info_write_beats));
  endfunction

  // index reads in order and the vertex numbers of every draw
  function automatic void derive_draws(string name);
    bit [127:0] descriptor;
    bit         index32;
    bit [23:0]  triangles;
    bit [39:0]  start;
    bit [39:0]  address;
    bit [31:0]  base_vertex;
    bit [31:0]  index;
    bit [127:0] beat_data;
    longint     count;
    bit [35:0]  last_beat;
    bit         first;
    longint     triangle_base;
    longint     frame_base;

    triangle_base = 0;
    frame_base = 0;
    foreach (stimulus[i]) begin
      if (stimulus[i].kind != COMMAND_DESCRIPTOR)
        continue;
      reads_before.push_back(expected_reads.size());
      descriptor = stimulus[i].data;

      // batches of the frame that this END_FRAME closes
      if (descriptor[1:0] == 2'd1) begin
        for (longint t = frame_base; t < triangle_base; t += 64) begin
          batch_last_triangle.push_back(t + 64 < triangle_base ? t + 63 : triangle_base - 1);
          batch_closes_frame.push_back(t + 64 >= triangle_base);
        end
        frame_base = triangle_base;
      end
      if (descriptor[1:0] != 2'd0 || descriptor[31:8] == 0)
        continue;
      index32 = descriptor[2];
      triangles = descriptor[31:8];
      start = index32 ? {descriptor[71:34], 2'b00} : {descriptor[71:33], 1'b0};
      base_vertex = descriptor[103:72];
      count = 3 * longint'(triangles);
      first = 1;
      draw_first_beat.push_back(expected_reads.size());
      for (longint k = 0; k < count; k++) begin
        address = start + 40'(k * (index32 ? 4 : 2));
        if (first || address[39:4] != last_beat) begin
          expected_reads.push_back(address[39:4]);
          last_beat = address[39:4];
          first = 0;
          if (!memory_image.exists(address[39:4])) begin
            error($sformatf("%s: index beat %h0 of draw %0d is not in memory.txt", name, address[39:4], draw_total));
            return;
          end
          beat_data = memory_image[address[39:4]];
        end
        index = index32 ? beat_data[address[3:0] * 8 +: 32] : 32'(beat_data[address[3:0] * 8 +: 16]);
        vertex_in_draw[{32'(draw_total), index + base_vertex}] = 1;
        if (!vertex_first_triangle.exists(index + base_vertex))
          vertex_first_triangle[index + base_vertex] = triangle_base + k / 3;
      end
      draw_end_beat.push_back(expected_reads.size());
      triangle_base += longint'(triangles);
      draw_total++;
    end
  endfunction

  function automatic bit case_exists(string name);
    int file;
    file = open_case_file(name, "stimulus.txt", 0);
    if (file != 0)
      $fclose(file);
    return file != 0;
  endfunction

  function automatic void load_case(string name);
    clear_case();
    reads_before.delete();
    read_stimulus(name);
    read_memory(name);
    read_vertices(name);
    read_expected(name);
    read_registers(name);
    read_info(name);
    derive_draws(name);
    check_counts(name);
    descriptors_sent = 0;
    descriptor_total = 0;
    foreach (stimulus[i])
      if (stimulus[i].kind == COMMAND_DESCRIPTOR)
        descriptor_total++;
    end_frames_sent = 0;
    frame_open = 0;
    frame_count_seen = 0;
    $display("case %s: %0d commands, %0d draws, %0d index beats, %0d positions, %0d write beats expected",
             name, stimulus.size(), draw_total, expected_reads.size(), positions.size(), expected_writes.size());
  endfunction

  // a case starts from a core reset, with the models reset and loaded inside it
  task automatic begin_case(string name);
    assert_core_reset();
    load_case(name);
    release_core_reset();
    last_traffic_cycle = cycle;
    traffic_expected = 1;
  endtask

  task automatic compare_writes(string name);
    bit [7:0] expected_bytes [bit [39:0]];
    bit [7:0] actual_bytes [bit [39:0]];
    int       shown;

    if (actual_writes.size() != expected_writes.size())
      error($sformatf("%s: %0d write beats, expected %0d", name, actual_writes.size(), expected_writes.size()));
    foreach (expected_writes[i])
      store_bytes(expected_bytes, expected_writes[i]);
    foreach (actual_writes[i])
      store_bytes(actual_bytes, actual_writes[i]);
    shown = 0;
    foreach (expected_bytes[address])
      if (!actual_bytes.exists(address) || actual_bytes[address] != expected_bytes[address]) begin
        if (shown++ < 4)
          error($sformatf("%s: memory byte %h is %s, expected %h", name, address,
                          actual_bytes.exists(address) ? $sformatf("%h", actual_bytes[address]) : "not written", expected_bytes[address]));
      end
    foreach (actual_bytes[address])
      if (!expected_bytes.exists(address)) begin
        if (shown++ < 8)
          error($sformatf("%s: memory byte %h written outside the expected beats", name, address));
      end
  endtask

  // the case ends when the block is idle, or quiet with nothing outstanding
  task automatic finish_case(string name);
    bit [31:0] value;
    bit        quiet;

    forever begin
      register_read(STATUS, value);
      quiet = cycle - last_traffic_cycle > 4000 && reads_outstanding == 0 && writes_outstanding == 0 && positions_outstanding == 0;
      if (value[0] === 1'b0 || quiet || error_count > ERROR_LIMIT)
        break;
      repeat (4) @(posedge cfg_clk);
    end
    repeat (200) @(posedge clk);
    traffic_expected = 0;

    if (reads_outstanding != 0 || writes_outstanding != 0 || positions_outstanding != 0)
      error($sformatf("%s: at the end %0d reads, %0d writes and %0d positions outstanding", name, reads_outstanding, writes_outstanding, positions_outstanding));
    if (reads_seen != expected_reads.size())
      error($sformatf("%s: %0d index beats read, expected %0d", name, reads_seen, expected_reads.size()));
    if (descriptors_sent != descriptor_total)
      error($sformatf("%s: %0d of %0d descriptors accepted", name, descriptors_sent, descriptor_total));

    foreach (expected_registers[i]) begin
      register_read(expected_registers[i].address, value);
      if (value !== expected_registers[i].data)
        error($sformatf("%s: register %h reads %h, expected %h", name, expected_registers[i].address, value, expected_registers[i].data));
    end
    compare_writes(name);

    $display("case %s: %0d triangles, index reads from cycle %0d, last write at cycle %0d, %0d write beats",
             name, case_triangles, first_read_cycle, last_write_cycle, actual_writes.size());
  endtask

  function automatic real triangle_rate();
    if (first_read_cycle < 0 || last_write_cycle <= first_read_cycle)
      return 0.0;
    return real'(case_triangles) / real'(last_write_cycle - first_read_cycle);
  endfunction

  task automatic run_case(string name);
    begin_case(name);
    run_stimulus();
    finish_case(name);
  endtask

  // register reads and ignored writes from the command processor during traffic
  task automatic register_traffic();
    bit [11:0] addresses [$] = '{ID, CONTROL, GRID, SCALE_X, SCALE_Y, BIAS_X, BIAS_Y, MASK_BASE_LO, MASK_BASE_HI,
                                 BIN_BASE_LO, BIN_BASE_HI, BIN_STRIDE, STATUS, FRAME_COUNT, TRIANGLE_COUNT,
                                 12'h00C, 12'h034, 12'h03C, 12'h04C, 12'h104, 12'hFFC};
    bit [11:0] address;
    bit [31:0] value;
    bit        completed;
    bit        write;
    register_traffic_running = 1;
    while (register_traffic_on) begin
      repeat (register_random.range(1, 24))
        @(posedge cfg_clk);
      address = addresses[register_random.range(0, addresses.size() - 1)];
      write = register_random.chance(25);
      if (!register_writable(address) && address != FRAME_COUNT && write) begin
        register_access(1, address, 32'(register_random.next()), value, completed);
      end else begin
        register_access(0, address, 0, value, completed);
        if (completed)
          check_register(address, value, "during traffic");
      end
    end
    register_traffic_running = 0;
  endtask

  // runs
  task automatic run_workload(string name, string figure, bit required);
    real rate;
    run_case(name);
    counters.report();
    rate = triangle_rate();
    $display("FIGURE %s %0.3f", figure, rate);
    if (required && rate < 0.5)
      error($sformatf("%s: %0.3f triangles a cycle, below 0.5", name, rate));
  endtask

  task automatic run_backpressure();
    string names [$] = '{"small_draws", "dr2", "dr4", "grids"};
    memory_backpressure = 30;
    shader_backpressure = 30;
    draw_gap_percent = 50;
    foreach (names[i]) begin
      begin_case(names[i]);
      register_traffic_on = 1;
      fork
        register_traffic();
      join_none
      run_stimulus();
      register_traffic_on = 0;
      wait (!register_traffic_running);
      finish_case(names[i]);
    end
  endtask

  task automatic run_review();
    string names [$] = '{"dr1", "dr2", "dr3", "dr4", "tags", "evictions", "near_eye", "reallocation", "relock",
                         "relock_second"};
    for (int number = 1; case_exists($sformatf("cex_%0d", number)); number++)
      names.push_back($sformatf("cex_%0d", number));
    foreach (names[i])
      if (names[i] == "relock_second")
        run_relock_second();
      else
        run_case(names[i]);
  endtask

  // positions return 150 to 300 cycles after their request, so that each draw of the case
  // fills the triangle queue before its first triangle's positions return
  task automatic run_relock_second();
    int unsigned saved_min = latency_min;
    int unsigned saved_max = latency_max;
    latency_min = 150;
    latency_max = 300;
    run_case("relock_second");
    latency_min = saved_min;
    latency_max = saved_max;
  endtask

  // positions return 300 to 600 cycles after their request, so that END_FRAME descriptors
  // and register writes meet frames whose triangles still wait
  task automatic run_frame_end();
    latency_min = 300;
    latency_max = 600;
    flight_check = 1;
    run_case("frame_end");
    run_case("frame_settings");
    flight_check = 0;
    latency_min = 24;
    latency_max = 96;
  endtask

  // faulty responses leave the streams as they are and set STATUS.axi_error
  task automatic run_errors();
    string     faults [5] = '{"RRESP SLVERR", "RID 1", "RLAST low", "BRESP SLVERR", "BID 1"};
    bit [31:0] value;

    foreach (faults[i]) begin
      begin_case("dr1");
      foreach (expected_registers[r])
        if (expected_registers[r].address == STATUS)
          expected_registers[r].data |= 32'h4;
      if (i < 3) begin
        read_fault_beat = 5;
        read_fault_kind = i + 1;
      end else begin
        write_fault_beat = 7;
        write_fault_kind = i - 2;
      end
      $display("fault: %s", faults[i]);
      run_stimulus();
      finish_case("dr1");
      read_fault_beat = -1;
      write_fault_beat = -1;
    end

    // a return to a slot that is not pending is dropped and flagged
    stray_return_tag = 40;
    repeat (200) @(posedge clk);
    register_read(STATUS, value);
    if (value !== 32'h0000_0014)
      error($sformatf("STATUS reads %h after a return to a slot that was not pending, expected 00000014", value));

    // a reserved op and an empty draw change nothing but the flag
    traffic_expected = 1;
    last_traffic_cycle = cycle;
    send_descriptor(128'h2);
    repeat (100) @(posedge clk);
    register_read(STATUS, value);
    if (value !== 32'h0000_001C)
      error($sformatf("STATUS reads %h after a reserved descriptor, expected 0000001C", value));
    send_descriptor(128'h0);
    send_descriptor(128'h1);
    wait_idle();
    traffic_expected = 0;
    register_read(STATUS, value);
    if (value !== 32'h0)
      error($sformatf("STATUS reads %h after an empty frame, expected 0", value));
    register_read(FRAME_COUNT, value);
    if (value !== 32'd2)
      error($sformatf("FRAME_COUNT reads %0d after an empty frame, expected 2", value));
    register_read(TRIANGLE_COUNT, value);
    if (value !== 32'd0)
      error($sformatf("TRIANGLE_COUNT reads %0d after an empty frame, expected 0", value));
    if (actual_writes.size() != expected_writes.size())
      error($sformatf("%0d write beats after an empty frame, expected %0d", actual_writes.size(), expected_writes.size()));
  endtask

  // tags at the shader ports, for the dropped returns
  longint    tag_request [2048];
  bit [31:0] tag_vertex [2048];
  bit        tag_open [2048];

  always @(posedge clk)
    if (rst_n !== 1'b1) begin
      foreach (tag_open[tag]) begin
        tag_request[tag] <= -1;
        tag_open[tag] <= 0;
      end
    end else begin
      if (pret_valid === 1'b1 && pret_ready === 1'b1)
        tag_open[pret_tag] <= 0;
      if (vreq_valid === 1'b1 && vreq_ready === 1'b1) begin
        tag_request[vreq_tag] <= requests_taken;
        tag_vertex[vreq_tag] <= vreq_index;
        tag_open[vreq_tag] <= 1;
      end
    end

  function automatic int unused_slot();
    bit used [1024];
    foreach (vertex_in_draw[key])
      used[key[9:0]] = 1;
    for (int slot = 1023; slot >= 0; slot--)
      if (!used[slot])
        return slot;
    return -1;
  endfunction

  function automatic int slot_vertices(int draw, bit [9:0] slot);
    int count = 0;
    foreach (vertex_in_draw[key])
      if (key[63:32] == 32'(draw) && key[9:0] == slot)
        count++;
    return count;
  endfunction

  function automatic bit new_in_draw(int draw, bit [31:0] vertex);
    if (!vertex_in_draw.exists({32'(draw), vertex}))
      return 0;
    for (int earlier = 0; earlier < draw; earlier++)
      if (vertex_in_draw.exists({32'(earlier), vertex}))
        return 0;
    return 1;
  endfunction

  function automatic bit earlier_request_open(longint serial);
    foreach (tag_open[tag])
      if (tag_open[tag] && tag_request[tag] < serial)
        return 1;
    return 0;
  endfunction

  // The shader model presents the return once no real return is due. The task ends at
  // the falling edge before its handshake.
  task automatic present_return(int tag, string kind);
    longint start;
    @(posedge clk);
    #(DRIVE_DELAY);
    $display("dropped return (%s): tag %0d at cycle %0d, %0d positions outstanding", kind, tag, cycle, positions_outstanding);
    stray_return_tag = tag;
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > 20_000) begin
        error($sformatf("return with tag %0d (%s) not taken", tag, kind));
        stray_return_tag = -1;
        return;
      end
    end while (stray_return_tag >= 0 || pret_valid !== 1'b1 || pret_ready !== 1'b1 || pret_tag !== 11'(tag));
  endtask

  task automatic idle_return(int tag, string kind);
    bit [31:0] status_idle;
    bit [31:0] status_dropped;
    register_read(STATUS, status_idle);
    present_return(tag, kind);
    repeat (100) @(posedge clk);
    register_read(STATUS, status_dropped);
    if (status_idle[4] !== 1'b0 || status_dropped !== (status_idle | 32'h10))
      error($sformatf("STATUS reads %h after a dropped return (%s) while idle, %h before it", status_dropped, kind, status_idle));
  endtask

  // A dropped return in draw 5 of dr3, which draws 6 to 8 follow in the same frame, so the
  // final STATUS keeps protocol_error. The return must come while a request made before it
  // is outstanding, because the draw cannot have ended then.
  localparam int RETURN_DRAW = 5;

  task automatic draw_return(int kind_number, string kind);
    bit [31:0] value;
    int        tag;
    longint    serial;
    longint    start;

    begin_case("dr3");
    foreach (expected_registers[r])
      if (expected_registers[r].address == STATUS)
        expected_registers[r].data |= 32'h10;
    fork
      run_stimulus();
    join_none

    // first request of the draw
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > 200_000) begin
        error($sformatf("no request of draw %0d of dr3", RETURN_DRAW));
        break;
      end
    end while (vreq_valid !== 1'b1 || vreq_ready !== 1'b1 || !new_in_draw(RETURN_DRAW, vreq_index));
    register_read(STATUS, value);
    if (value[4] !== 1'b0)
      error($sformatf("STATUS reads %h in draw %0d of dr3 before the dropped return", value, RETURN_DRAW));

    case (kind_number)
      0: tag = 1028;
      2: tag = unused_slot();
      3: tag = 1027;
      default: begin
        // a return to a slot that no other vertex of the draw uses, taken again
        start = cycle;
        do begin
          @(negedge clk);
          if (cycle - start > 20_000) begin
            error($sformatf("no return to a slot of draw %0d of dr3", RETURN_DRAW));
            break;
          end
        end while (pret_valid !== 1'b1 || pret_ready !== 1'b1 || pret_tag >= 11'd1024 || !tag_open[pret_tag]
                   || !new_in_draw(RETURN_DRAW, tag_vertex[pret_tag]) || slot_vertices(RETURN_DRAW, pret_tag[9:0]) != 1);
        tag = int'(pret_tag);
      end
    endcase
    if (kind_number != 1)
      @(negedge clk);
    serial = requests_taken;
    present_return(tag, kind);
    if (!earlier_request_open(serial))
      error($sformatf("dropped return (%s) taken after every earlier request of draw %0d had returned", kind, RETURN_DRAW));

    start = cycle;
    do begin
      register_read(STATUS, value);
      if (cycle - start > 5_000) begin
        error($sformatf("STATUS reads %h after a dropped return (%s) in draw %0d of dr3", value, kind, RETURN_DRAW));
        break;
      end
    end while (value[4] !== 1'b1);

    wait (!stimulus_running);
    finish_case("dr3");
    if (tag >= 1024 && tag_request[tag] >= 0)
      error($sformatf("dr3 requested overflow entry %0d, so the return may have found it waiting", tag));
  endtask

  // every kind of dropped return while idle and inside a draw, each followed by draws
  // whose streams must be exact
  task automatic run_dropped_returns();
    string     kinds [4] = '{"tag of 1028 or more", "second return to one slot", "slot not pending",
                             "overflow entry not waiting"};
    command_t  later [$];
    int        split;
    int        tag;

    // idle after a core reset, before dr1's draw
    begin_case("dr1");
    idle_return(1500, kinds[0]);
    run_stimulus();
    finish_case("dr1");

    // idle between frames, to a slot that the first frame wrote
    begin_case("small_draws");
    split = 0;
    while (split < stimulus.size() - 1 && stimulus[split].kind != COMMAND_IDLE)
      split++;
    later = stimulus[split + 1 : $];
    stimulus = stimulus[0 : split];
    run_stimulus();
    tag = -1;
    for (int slot = 0; slot < 1024 && tag < 0; slot++)
      if (tag_request[slot] >= 0 && !tag_open[slot])
        tag = slot;
    if (tag < 0)
      error("no slot written by the first frame of small_draws");
    else
      idle_return(tag, kinds[1]);
    stimulus = later;
    run_stimulus();
    finish_case("small_draws");

    begin_case("dr1");
    idle_return(unused_slot(), kinds[2]);
    run_stimulus();
    finish_case("dr1");

    begin_case("dr1");
    idle_return(1024, kinds[3]);
    run_stimulus();
    finish_case("dr1");

    foreach (kinds[k])
      draw_return(k, kinds[k]);
  endtask

  // The index reads need 0.375 beats a cycle at one triangle a cycle, and the block keeps
  // 24 beats in flight, so a read latency of 64 cycles would hold it to about 0.35. The
  // burst is timed by the mask beats that close its batches, one batch before it and its
  // own last one.
  task automatic run_peak();
    int  opening;
    int  closing;
    real rate;
    read_latency = 32;
    run_case("peak");
    read_latency = 64;
    opening = int'(info_burst_first / 64) - 1;
    closing = int'((info_burst_first + info_burst_triangles) / 64) - 1;
    if (info_burst_first < 64 || info_burst_first % 64 != 0 || info_burst_triangles % 64 != 0
        || closing >= mask_cycles.size()) begin
      error($sformatf("peak: burst of %0d triangles from triangle %0d does not fit the %0d batches written",
                      info_burst_triangles, info_burst_first, mask_cycles.size()));
      return;
    end
    rate = real'(info_burst_triangles) / real'(mask_cycles[closing] - mask_cycles[opening]);
    $display("peak: mask beats of batches %0d and %0d at cycles %0d and %0d", opening, closing,
             mask_cycles[opening], mask_cycles[closing]);
    $display("FIGURE peak_port_triangles_per_cycle %0.3f", rate);
    if (rate < PEAK_BAR)
      error($sformatf("peak: %0.3f triangles a cycle at the ports, below %0.2f", rate, PEAK_BAR));
  endtask

  // index beats far apart, so that each beat's triangles find the pipeline empty and
  // their vertices returned
  task automatic run_latency();
    read_spacing = 320;
    run_case("latency");
    read_spacing = 0;
  endtask

  bit        pending_done = 0;
  bit        pending_completed = 0;
  bit [31:0] pending_data = 0;

  task automatic wait_mid_traffic(string when);
    longint start;
    start = cycle;
    while (reads_outstanding == 0 || writes_outstanding == 0 || positions_outstanding == 0) begin
      @(posedge clk);
      if (cycle - start > 200_000) begin
        error($sformatf("no cycle with reads, writes and positions outstanding %s", when));
        return;
      end
    end
  endtask

  // address and data may change once reg_ack is high, but an access that a core reset
  // repeats must use the ones held for its request
  task automatic repeat_after_core_reset();
    bit [31:0] value;
    int        edges;

    acquire_register_port();
    @(posedge cfg_clk);
    while (reg_ack !== 1'b0)
      @(posedge cfg_clk);
    #(DRIVE_DELAY);
    reg_we = 1;
    reg_addr = SCALE_X;
    reg_wdata = 32'h0001_3C3C;
    reg_req = 1;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < REGISTER_TIMEOUT_EDGES) begin
      @(posedge cfg_clk);
      edges++;
    end
    #(DRIVE_DELAY);
    reg_addr = BIAS_Y;
    reg_wdata = 32'h0002_C3C3;
    assert_core_reset();
    release_core_reset();

    edges = 0;
    while (reg_ack !== 1'b1 && edges < REGISTER_TIMEOUT_EDGES) begin
      @(posedge cfg_clk);
      edges++;
    end
    if (reg_ack !== 1'b1)
      error("write held through a core reset not performed after it");
    #(DRIVE_DELAY);
    reg_req = 0;
    while (reg_ack !== 1'b0)
      @(posedge cfg_clk);
    release_register_port();

    register_shadow[SCALE_X[11:2]] = 32'h0001_3C3C & field_mask(SCALE_X);
    register_read(SCALE_X, value);
    check_register(SCALE_X, value, "after a write repeated by a core reset");
    register_read(BIAS_Y, value);
    check_register(BIAS_Y, value, "after a write to SCALE_X repeated by a core reset");
  endtask

  // test mode passes rst_n straight to the logic, so this reset lasts one cycle, the one in
  // which a returned position would move on from the transform's first stage
  task automatic short_reset_in_transform();
    bit [31:0] value;
    longint    start;

    begin_case("reset_after");
    fork
      run_stimulus();
    join_none
    wait (descriptors_sent == descriptor_total);
    abort_stimulus = 1;
    wait (!stimulus_running);
    abort_stimulus = 0;
    traffic_expected = 0;

    // the configuration clock is switched while both clocks are low
    @(negedge cfg_clk);
    @(negedge clk);
    test_mode = 1;

    // pret_ready rises at the edge at which the position enters the first stage
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > 10_000) begin
        error("no position return for the one-cycle core reset");
        break;
      end
    end while (pret_valid !== 1'b1 || pret_ready !== 1'b1);
    do
      @(negedge clk);
    while (pret_ready !== 1'b1);
    $display("one-cycle core reset in test mode after cycle %0d, %0d positions outstanding",
             cycle, positions_outstanding);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;

    // the synchroniser is back at its idle level before test mode ends
    repeat (8) @(posedge clk);
    @(negedge cfg_clk);
    @(negedge clk);
    test_mode = 0;

    for (int i = 0; i < 1024; i++)
      register_shadow[i] = 0;
    load_case("reset_after");

    // a position let out of the transform would return to a slot that is not pending
    repeat (100) @(posedge clk);
    register_read(STATUS, value);
    if (value !== 32'h0)
      error($sformatf("STATUS reads %h after a one-cycle core reset, expected 00000000", value));

    last_traffic_cycle = cycle;
    traffic_expected = 1;
    run_stimulus();
    finish_case("reset_after");
  endtask

  task automatic run_core_reset();
    bit [31:0] value;
    bit        completed;

    // an access in the first cycle after a core reset, a write and then a read
    core_reset();
    register_access(1, SCALE_Y, 32'h0002_A5A5, value, completed);
    if (!completed)
      error("write to SCALE_Y in the first cycle after a core reset not completed");
    register_read(SCALE_Y, value);
    check_register(SCALE_Y, value, "after a write in the first cycle after a core reset");
    core_reset();
    register_access(0, ID, 0, value, completed);
    if (!completed || value !== ID_VALUE)
      error($sformatf("read of ID in the first cycle after a core reset gave %h", value));
    check_reset_values("after a core reset");
    repeat_after_core_reset();

    // traffic to interrupt
    response_delay = 40;
    begin_case("workload16");
    fork
      run_stimulus();
    join_none
    wait_mid_traffic("before stopping the command processor");
    abort_stimulus = 1;
    wait (!stimulus_running);
    abort_stimulus = 0;
    wait_mid_traffic("before the core reset");

    // a write pending through the reset is performed after it
    pending_done = 0;
    fork
      begin
        register_access(1, BIAS_X, 32'h0001_2345, pending_data, pending_completed);
        pending_done = 1;
      end
    join_none
    wait (reg_req === 1'b1);
    #(0.1);
    $display("core reset at cycle %0d with %0d reads, %0d writes and %0d positions outstanding",
             cycle, reads_outstanding, writes_outstanding, positions_outstanding);
    if (reads_outstanding == 0 || writes_outstanding == 0 || positions_outstanding == 0)
      error("core reset not in mid-traffic");
    rst_n = 0;
    traffic_expected = 0;
    for (int i = 0; i < 1024; i++)
      register_shadow[i] = 0;
    response_delay = 2;
    load_case("reset_after");
    release_core_reset();
    if (pending_done)
      error("register write acknowledged during the core reset");
    wait (pending_done);
    if (!pending_completed)
      error("register write pending through the core reset not completed");
    register_read(BIAS_X, value);
    if (value !== 32'h0001_2345)
      error($sformatf("BIAS_X reads %h after a write pending through the core reset, expected 00012345", value));
    register_write(BIAS_X, 0);
    check_reset_values("after the core reset in mid-traffic");

    last_traffic_cycle = cycle;
    traffic_expected = 1;
    run_stimulus();
    finish_case("reset_after");
    short_reset_in_transform();
  endtask

  // an access cut by a configuration reset, then one in the first cycle after it
  task automatic interrupted_access(bit write, bit [11:0] address, int edges, bit [11:0] next_address);
    bit [31:0] value;
    bit        completed;
    int        waited;

    acquire_register_port();
    @(posedge cfg_clk);
    while (reg_ack !== 1'b0)
      @(posedge cfg_clk);
    #(DRIVE_DELAY);
    reg_we = write;
    reg_addr = address;
    reg_wdata = register_shadow[address[11:2]];
    reg_req = 1;
    if (edges > 0) begin
      repeat (edges) @(posedge cfg_clk);
    end else begin
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT_EDGES);
      if (reg_ack !== 1'b1)
        error($sformatf("register access to %h not acknowledged before the configuration reset", address));
    end

    #(1.0);
    cfg_rst_n = 0;
    reg_req = 0;
    repeat (CFG_RESET_EDGES) @(posedge cfg_clk);
    if (reg_ack !== 1'b0)
      error("reg_ack high at the end of a configuration reset");
    #(1.3);
    cfg_rst_n = 1;

    register_transfer(0, next_address, 0, value, completed);
    if (!completed)
      error($sformatf("read of %h in the first cycle after a configuration reset not completed", next_address));
    else
      check_register(next_address, value, "in the first cycle after a configuration reset");
    release_register_port();
    $display("configuration reset at cycle %0d, %0d edges into an access (write %0d) to %h", cycle, edges, write, address);
  endtask

  task automatic run_cfg_reset();
    bit [31:0] value;

    // stalls stretch the short case over all five resets
    memory_backpressure = 50;
    shader_backpressure = 50;
    begin_case("reset_after");
    fork
      run_stimulus();
    join_none
    wait (positions_outstanding != 0 || reads_outstanding != 0);

    interrupted_access(0, BIN_STRIDE, 1, ID);
    interrupted_access(0, ID, 2, BIN_STRIDE);
    interrupted_access(1, GRID, 3, SCALE_X);
    interrupted_access(1, MASK_BASE_LO, 0, ID);
    interrupted_access(0, SCALE_Y, 0, BIAS_Y);
    if (reads_outstanding == 0 && positions_outstanding == 0 && writes_outstanding == 0)
      $display("note: traffic had ended by the last configuration reset");

    // a write in the first cycle after a configuration reset
    acquire_register_port();
    #(1.0);
    cfg_rst_n = 0;
    repeat (CFG_RESET_EDGES) @(posedge cfg_clk);
    #(1.3);
    cfg_rst_n = 1;
    begin
      bit completed;
      register_transfer(1, CONTROL, register_shadow[CONTROL[11:2]], value, completed);
      if (!completed)
        error("write in the first cycle after a configuration reset not completed");
    end
    release_register_port();

    wait (!stimulus_running);
    finish_case("reset_after");
    foreach (register_shadow[word])
      if (register_writable(12'(word * 4))) begin
        register_read(12'(word * 4), value);
        check_register(12'(word * 4), value, "after configuration resets");
      end
  endtask

  // register handshakes that meet a core reset
  localparam bit [31:0] FIRST_DATA = 32'h0000_3A3A;
  localparam bit [31:0] SECOND_DATA = 32'h0000_1B1B;
  localparam int        SWEEP_TIMEOUT_EDGES = 64;
  localparam int        ACK_FALL_EDGES = 6;
  localparam int        STRAY_WATCH_EDGES = 16;

  bit          reset_pulse_running = 0;
  bit          reset_pulse_started = 0;
  int unsigned sweep_points [4] = '{0, 0, 0, 0};
  int unsigned sweep_failed [4] = '{0, 0, 0, 0};
  int unsigned sweep_met [4] = '{0, 0, 0, 0};

  // rst_n falls at any time, and rises a quarter period after a core edge as the models expect
  task automatic pulse_core_reset(realtime delay, int cycles);
    reset_pulse_running = 1;
    reset_pulse_started = 0;
    #(delay);
    rst_n = 0;
    reset_pulse_started = 1;
    for (int i = 0; i < 1024; i++)
      register_shadow[i] = 0;
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    reset_pulse_running = 0;
  endtask

  // edges until reg_ack is seen at the level, or 0 when it is not seen within the limit
  task automatic wait_acknowledge(logic level, int limit, output int edges);
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (reg_ack !== level && edges < limit);
    if (reg_ack !== level)
      edges = 0;
  endtask

  task automatic raise_request(bit write, bit [11:0] address, bit [31:0] data);
    #(DRIVE_DELAY);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
  endtask

  task automatic lower_request();
    #(DRIVE_DELAY);
    reg_req = 0;
  endtask

  // a point ends with the request low, the core out of reset and reg_ack low
  task automatic end_point(output string fault);
    int edges;
    fault = "";
    if (reg_req !== 1'b0) begin
      @(posedge cfg_clk);
      lower_request();
    end
    wait (!reset_pulse_running);
    wait_acknowledge(0, SWEEP_TIMEOUT_EDGES, edges);
    if (edges == 0)
      fault = "reg_ack stayed high at the end";
  endtask

  // A may be performed again after the reset, with its own data
  task automatic check_first_write(inout string fault);
    bit [31:0] value;
    register_read(SCALE_Y, value);
    if (fault == "" && value !== 32'h0 && value !== FIRST_DATA)
      fault = $sformatf("SCALE_Y reads %h after write A", value);
  endtask

  // Write A to SCALE_Y meets a reset that starts the given time after A is raised. When A's
  // acknowledge is seen in the reset's first cycles, the reset has already taken the
  // acknowledge level down, so reg_ack is low at the next edge and B follows after one low
  // cycle of reg_req.
  task automatic acknowledge_in_reset(realtime start, int cycles, bit write_second, output string fault,
                                      output bit met);
    int        edges;
    bit        in_reset;
    bit [31:0] value;
    bit [31:0] data;
    fault = "";
    met = 0;

    acquire_register_port();
    @(posedge cfg_clk);
    raise_request(1, SCALE_Y, FIRST_DATA);
    fork
      pulse_core_reset(start, cycles);
    join_none
    wait_acknowledge(1, SWEEP_TIMEOUT_EDGES, edges);
    if (edges == 0) begin
      fault = "write A not acknowledged";
      release_register_port();
      return;
    end
    in_reset = reset_pulse_started;
    lower_request();
    wait_acknowledge(0, SWEEP_TIMEOUT_EDGES, edges);
    if (edges == 0) begin
      fault = "reg_ack stayed high after write A";
      release_register_port();
      return;
    end
    met = in_reset && edges == 1;
    if (!reset_pulse_started) begin
      fault = "B raised before the core reset began";
      release_register_port();
      return;
    end

    // B
    raise_request(write_second, write_second ? BIAS_Y : ID, SECOND_DATA);
    wait_acknowledge(1, SWEEP_TIMEOUT_EDGES, edges);
    if (edges == 0) begin
      fault = $sformatf("%s not acknowledged", write_second ? "write B" : "read B");
      release_register_port();
      return;
    end
    data = reg_rdata;
    lower_request();
    wait_acknowledge(0, SWEEP_TIMEOUT_EDGES, edges);
    release_register_port();
    if (edges == 0)
      fault = "reg_ack stayed high after B";
    if (!write_second && data !== ID_VALUE)
      fault = $sformatf("read B of ID gave %h", data);

    wait (!reset_pulse_running);
    if (write_second) begin
      register_read(BIAS_Y, value);
      if (fault == "" && value !== SECOND_DATA)
        fault = $sformatf("BIAS_Y reads %h after write B", value);
    end
    check_first_write(fault);
  endtask

  // The requester holds A's request after its acknowledge, a reset starts the given time after
  // that acknowledge was seen, and the request falls when the reset takes reg_ack down. With
  // nothing queued only the port checker can see an acknowledge that then rises.
  task automatic hold_into_reset(realtime start, int cycles, bit queue_second, output string fault,
                                 output bit met);
    int        edges;
    int        held;
    bit [31:0] data;
    fault = "";
    met = 0;

    acquire_register_port();
    @(posedge cfg_clk);
    raise_request(1, SCALE_Y, FIRST_DATA);
    wait_acknowledge(1, SWEEP_TIMEOUT_EDGES, edges);
    if (edges == 0) begin
      fault = "write A not acknowledged";
      release_register_port();
      return;
    end
    fork
      pulse_core_reset(start, cycles);
    join_none
    wait_acknowledge(0, int'($ceil(start / CFG_PERIOD_NS)) + ACK_FALL_EDGES, held);
    met = held != 0;
    lower_request();

    if (queue_second) begin
      wait_acknowledge(0, SWEEP_TIMEOUT_EDGES, edges);
      raise_request(0, ID, 0);
      wait_acknowledge(1, SWEEP_TIMEOUT_EDGES, edges);
      if (edges == 0) begin
        fault = "read B not acknowledged";
        release_register_port();
        return;
      end
      data = reg_rdata;
      lower_request();
      wait_acknowledge(0, SWEEP_TIMEOUT_EDGES, edges);
      if (edges == 0)
        fault = "reg_ack stayed high after B";
      if (data !== ID_VALUE)
        fault = $sformatf("read B of ID gave %h", data);
    end else begin
      repeat (STRAY_WATCH_EDGES) @(posedge cfg_clk);
    end
    release_register_port();

    wait (!reset_pulse_running);
    check_first_write(fault);
  endtask

  task automatic judge_point(int group, int errors_before, string fault, bit met, string point);
    string ending;
    sweep_points[group]++;
    sweep_met[group] += met;
    if (fault != "")
      error($sformatf("register_reset: %s: %s", point, fault));
    end_point(ending);
    if (ending != "")
      error($sformatf("register_reset: %s: %s", point, ending));
    if (error_count != errors_before)
      sweep_failed[group]++;
  endtask

  // In the first case the reset starts 13 to 17.5 ns after A is raised, which brings A's
  // acknowledge into the reset's first cycles at either grade. In the second it starts 0.2 to
  // 14.6 ns after A's acknowledge. Starts on this 0.1 ns grid meet no rising edge of either
  // clock.
  task automatic run_register_reset();
    int        lengths_after [6] = '{1, 2, 3, 5, 12, 60};
    int        lengths_held [6] = '{1, 2, 3, 5, 8, 12};
    string     groups [4] = '{"write A then write B", "write A then read B",
                              "A held, then read B", "A held, nothing queued"};
    string     fault;
    string     reached;
    bit        met;
    int        errors_before;
    realtime   start;

    for (int second = 0; second < 2; second++)
      foreach (lengths_after[l])
        for (int step = 0; step < 16; step++) begin
          start = 13.0 + 0.3 * step;
          errors_before = error_count;
          acknowledge_in_reset(start, lengths_after[l], second == 0, fault, met);
          judge_point(second, errors_before, fault, met,
                      $sformatf("%s, reset %0.1f ns after A for %0d cycles", groups[second], start, lengths_after[l]));
        end

    for (int queued = 1; queued >= 0; queued--)
      foreach (lengths_held[l])
        for (int step = 0; step < 17; step++) begin
          start = 0.2 + 0.9 * step;
          errors_before = error_count;
          hold_into_reset(start, lengths_held[l], queued == 1, fault, met);
          judge_point(3 - queued, errors_before, fault, met,
                      $sformatf("%s, reset %0.1f ns after A's acknowledge for %0d cycles", groups[3 - queued],
                                start, lengths_held[l]));
        end

    foreach (groups[group]) begin
      if (group < 2)
        reached = "with A's acknowledge in the reset and reg_ack low at the next edge";
      else
        reached = "with reg_ack taken down while the request was held";
      $display("register_reset: %s: %0d points, %0d failed, %0d %s", groups[group], sweep_points[group],
               sweep_failed[group], sweep_met[group], reached);
    end
    $display("register_reset: %0d points, %0d failed", sweep_points.sum(), sweep_failed.sum());
  endtask

  task automatic run_registers();
    bit [11:0] writable [$] = '{CONTROL, GRID, SCALE_X, SCALE_Y, BIAS_X, BIAS_Y, MASK_BASE_LO, MASK_BASE_HI,
                                BIN_BASE_LO, BIN_BASE_HI, BIN_STRIDE};
    bit [11:0] read_only [$] = '{ID, STATUS, FRAME_COUNT, TRIANGLE_COUNT};
    bit [11:0] unlisted [$] = '{12'h00C, 12'h034, 12'h038, 12'h03C, 12'h04C, 12'h050, 12'h0FC, 12'h100,
                                12'h404, 12'h808, 12'hC40, 12'hFFC};
    bit [31:0] patterns [$] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    bit [31:0] value;

    check_reset_values("after reset");

    foreach (patterns[p])
      foreach (writable[i]) begin
        register_write(writable[i], patterns[p]);
        register_read(writable[i], value);
        check_register(writable[i], value, "after a write");
      end

    // distinct values show any aliasing between registers
    foreach (writable[i])
      register_write(writable[i], 32'h1357_9BDF * (i + 1));
    foreach (unlisted[i]) begin
      register_write(unlisted[i], 32'hFFFF_FFFF);
      register_read(unlisted[i], value);
      if (value !== 0)
        error($sformatf("unlisted register %h reads %h", unlisted[i], value));
    end
    foreach (read_only[i])
      register_write(read_only[i], 32'hFFFF_FFFF);
    foreach (writable[i]) begin
      register_read(writable[i], value);
      check_register(writable[i], value, "after writes elsewhere");
    end
    foreach (read_only[i]) begin
      register_read(read_only[i], value);
      if (value !== (read_only[i] == ID ? ID_VALUE : 32'h0))
        error($sformatf("read-only register %h reads %h after a write", read_only[i], value));
    end

    // bits 1:0 of the address are ignored
    register_write(CONTROL | 12'h3, 32'h1);
    register_read(CONTROL | 12'h2, value);
    if (value !== 32'h1)
      error($sformatf("CONTROL reads %h through byte address 006 after a write to 007", value));
    register_read(ID | 12'h1, value);
    if (value !== ID_VALUE)
      error($sformatf("ID reads %h through byte address 001", value));

    run_case("registers");
  endtask

  // run selection
  initial begin
    bit [63:0] seed;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_root));
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("read_latency=%d", read_latency));
    seed = bench_seed();
    random = new(seed, 64'h636f_6d6d_616e_64);
    register_random = new(seed, 64'h7265_6769_7374_6572);
    error_count = 0;
    clear_case();
    for (int i = 0; i < 1024; i++)
      register_shadow[i] = 0;

    // both domains in reset at start, with a falling edge for the asynchronous assertion
    #(DRIVE_DELAY);
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    cfg_rst_n = 1;
    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    run_start_cycle = cycle;

    case (test_name)
      "workload":     run_workload("workload16", "triangles_per_cycle", 1);
      "workload32":   run_workload("workload32", "triangles_per_cycle_32", 0);
      "backpressure": run_backpressure();
      "cases": begin
        run_case("fp_special");
        run_case("grids");
        run_case("small_draws");
        run_case("overflow");
        run_case("grid_sizes");
      end
      "full_grid":    run_workload("full_grid", "full_grid_triangles_per_cycle", 0);
      "rates": begin
        run_workload("workload32", "triangles_per_cycle_32", 0);
        run_workload("full_grid", "full_grid_triangles_per_cycle", 0);
      end
      "review":       run_review();
      "relock_second": run_relock_second();
      "frame_end":    run_frame_end();
      "core_reset": begin
        run_core_reset();
        run_register_reset();
      end
      "cfg_reset":    run_cfg_reset();
      "register_reset": run_register_reset();
      "registers":    run_registers();
      "errors": begin
        run_errors();
        run_dropped_returns();
      end
      "dropped_returns": run_dropped_returns();
      "latency":      run_latency();
      "peak":         run_peak();
      default:        finish_fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
