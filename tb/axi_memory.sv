module axi_memory
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int unsigned  backpressure,
  input  int unsigned  response_delay,
  input  int unsigned  read_spacing,
  input  int unsigned  read_latency,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [3:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast,
  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [3:0]   awid,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam int READ_BEATS_MAX = 24;

  typedef struct {
    bit [35:0] beat;
    longint    due;
  } read_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
  } write_data_t;

  random_source random;
  read_t        reads [$];
  logic [39:0]  write_addresses [$];
  write_data_t  write_data [$];
  longint       responses [$];
  bit           last_beat_read = 0;
  longint       next_read_cycle = 0;

  // the seed goes through a variable, because Verilator passes a wrong value when
  // a function result is given straight to a constructor
  initial begin
    bit [63:0] seed;
    seed = bench_seed();
    random = new(seed, 64'h6d65_6d6f_7279);
    arready = 0;
    rvalid = 0;
    rdata = 0;
    rid = 0;
    rresp = 0;
    rlast = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
  end

  // read address
  function automatic void take_read();
    if (arid !== 4'h0)
      error($sformatf("read beat %0d has ARID %h", reads_seen, arid));
    if (araddr[3:0] !== 4'h0)
      error($sformatf("read beat %0d address %h is not 16-byte aligned", reads_seen, araddr));
    if (reads_seen >= expected_reads.size())
      error($sformatf("read beat %0d at %h is beyond the %0d beats of the draws", reads_seen, araddr, expected_reads.size()));
    else if (araddr[39:4] !== expected_reads[reads_seen])
      error($sformatf("read beat %0d at %h, expected %h0", reads_seen, araddr, expected_reads[reads_seen]));
    if (first_read_cycle < 0)
      first_read_cycle = cycle;
    reads_seen++;
    reads.push_back('{beat: araddr[39:4], due: cycle + longint'(read_latency)});
    if (reads.size() > READ_BEATS_MAX)
      error($sformatf("%0d index beats in flight", reads.size()));
  endfunction

  // the expected beats carry the 16-byte beat address, so address bit 3 is checked
  // against the strobes only
  function automatic void perform_write();
    write_beat_t beat;
    write_beat_t expected;
    logic [39:0] address;
    write_data_t data;
    bit          legal;

    address = write_addresses.pop_front();
    data = write_data.pop_front();
    legal = (data.strobe === 16'hFFFF && address[3:0] === 4'h0)
         || (data.strobe === 16'h00FF && address[3:0] === 4'h0)
         || (data.strobe === 16'hFF00 && address[3:0] === 4'h8);
    if (!legal)
      error($sformatf("write beat %0d at %h has strobes %h", writes_seen, address, data.strobe));

    beat.address = address;
    beat.data = data.data;
    beat.strobe = data.strobe;
    actual_writes.push_back(beat);

    if (writes_seen >= expected_writes.size()) begin
      error($sformatf("write beat %0d (%s) is beyond the %0d expected beats", writes_seen, beat_text(beat), expected_writes.size()));
    end else begin
      expected = expected_writes[writes_seen];
      legal = address[39:4] === expected.address[39:4] && data.strobe === expected.strobe;
      for (int lane = 0; lane < 16; lane++)
        if (expected.strobe[lane] && data.data[lane * 8 +: 8] !== expected.data[lane * 8 +: 8])
          legal = 0;
      if (!legal)
        error($sformatf("write beat %0d is %010h %032h %04h, expected %s", writes_seen, address, data.data, data.strobe, beat_text(expected)));
    end
    writes_seen++;

    for (int lane = 0; lane < 16; lane++)
      if (beat.strobe[lane]) begin
        if (!memory_image.exists(beat.address[39:4]))
          memory_image[beat.address[39:4]] = 0;
        memory_image[beat.address[39:4]][lane * 8 +: 8] = beat.data[lane * 8 +: 8];
      end
    responses.push_back(cycle + longint'(response_delay));
  endfunction

  function automatic bit [127:0] read_data(bit [35:0] beat);
    if (memory_image.exists(beat))
      return memory_image[beat];
    return 0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    bit read_due;
    bit write_waiting;
    bit grant_read;
    bit [4:0] stall;

    if (!rst_n) begin
      // the NoC port shares the core reset and abandons its transfers
      arready <= 0;
      rvalid <= 0;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      reads.delete();
      write_addresses.delete();
      write_data.delete();
      responses.delete();
      last_beat_read = 0;
      next_read_cycle = 0;
      reads_outstanding = 0;
      writes_outstanding = 0;
    end else begin
      // handshakes of this edge
      if (arvalid && arready) begin
        take_read();
        last_traffic_cycle = cycle;
      end
      if (rvalid && rready) begin
        void'(reads.pop_front());
        read_beats_sent++;
        last_beat_read = 1;
        next_read_cycle = cycle + longint'(read_spacing);
        last_traffic_cycle = cycle;
      end
      if (awvalid && awready) begin
        if (awid !== 4'h0)
          error($sformatf("write address %h has AWID %h", awaddr, awid));
        write_addresses.push_back(awaddr);
        last_traffic_cycle = cycle;
      end
      if (wvalid && wready) begin
        if (wlast !== 1'b1)
          error($sformatf("write beat %0d has WLAST low", writes_seen + write_data.size()));
        write_data.push_back('{data: wdata, strobe: wstrb});
        if (wstrb === 16'hFFFF)
          mask_cycles.push_back(cycle);
        last_beat_read = 0;
        last_write_cycle = cycle;
        last_traffic_cycle = cycle;
      end
      if (bvalid && bready) begin
        void'(responses.pop_front());
        responses_sent++;
        last_traffic_cycle = cycle;
      end
      while (write_addresses.size() != 0 && write_data.size() != 0)
        perform_write();

      // every stall is drawn each cycle, so that the draws do not depend on the traffic
      foreach (stall[channel])
        stall[channel] = random.chance(backpressure);
      arready <= !stall[0];
      awready <= !stall[1];

      // one beat a cycle, reads and writes together, alternating when both wait
      read_due = reads.size() != 0 && reads[0].due <= cycle + 1 && next_read_cycle <= cycle + 1;
      write_waiting = wvalid && !wready;
      if (rvalid && !rready)
        grant_read = 1;
      else if (read_due && !stall[2])
        grant_read = !(write_waiting && last_beat_read);
      else
        grant_read = 0;
      if (grant_read) begin
        rvalid <= 1;
        rdata <= read_data(reads[0].beat);
        rresp <= read_beats_sent == read_fault_beat && read_fault_kind == 1 ? 2'b10 : 2'b00;
        rid <= read_beats_sent == read_fault_beat && read_fault_kind == 2 ? 4'h1 : 4'h0;
        rlast <= !(read_beats_sent == read_fault_beat && read_fault_kind == 3);
        wready <= 0;
      end else begin
        rvalid <= 0;
        wready <= !stall[3];
      end

      if (bvalid && !bready)
        bvalid <= 1;
      else
        bvalid <= responses.size() != 0 && responses[0] <= cycle + 1 && !stall[4];
      bresp <= responses_sent == write_fault_beat && write_fault_kind == 1 ? 2'b10 : 2'b00;
      bid <= responses_sent == write_fault_beat && write_fault_kind == 2 ? 4'h1 : 4'h0;

      reads_outstanding = reads.size();
      writes_outstanding = write_addresses.size() + write_data.size() + responses.size();
    end
  end

endmodule
