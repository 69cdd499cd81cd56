module macro_clock_monitor (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic macro_clk,
  input logic enable
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam longint unsigned MESSAGE_LIMIT = 5;

  longint unsigned accesses = 0;
  longint unsigned edges = 0;
  longint unsigned faults = 0;
  longint unsigned cycle_edges = 0;
  bit              reset_seen = 0;
  bit              judged = 0;
  logic            access;
  string           problem;

  // gated edges are counted from one falling edge of clk to the next, so the order in which
  // the simulator runs clk and the gated clock in the same time step does not matter
  always @(posedge macro_clk)
    cycle_edges++;

  // enable as the macro samples it at this edge
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_seen = 1;
    judged = reset_seen && rst_n === 1'b1 && scan_en === 1'b0;
    access = enable;
  end

  always @(negedge clk) begin
    problem = "";
    if (judged) begin
      edges += cycle_edges;
      if (access === 1'b1)
        accesses++;
      if (access !== 1'b0 && access !== 1'b1)
        problem = $sformatf("enable is %b", access);
      else if (access && cycle_edges == 0)
        problem = "access with its clock edge gated off";
      else if (!access && cycle_edges != 0)
        problem = "clock edge let through without an access";
      else if (cycle_edges > 1)
        problem = $sformatf("%0d clock edges in one cycle", cycle_edges);
    end
    if (problem != "") begin
      faults++;
      if (faults <= MESSAGE_LIMIT)
        $error("MACRO CLOCK %m at %0.3f ns: %s", $realtime, problem);
    end
    cycle_edges = 0;
  end

  final
    $display("MACRO CLOCK %m accesses %0d edges %0d faults %0d", accesses, edges, faults);

endmodule

// bound into the kit's macro models, which the RTL and the netlists share
bind fakeregfile_64x64 macro_clock_monitor u_write_clock (
  .clk       (mangalore_bin_tb.clk),
  .rst_n     (mangalore_bin_tb.rst_n),
  .scan_en   (mangalore_bin_tb.scan_en),
  .macro_clk (wclk),
  .enable    (wen_in)
);

bind fakeregfile_64x64 macro_clock_monitor u_read_clock (
  .clk       (mangalore_bin_tb.clk),
  .rst_n     (mangalore_bin_tb.rst_n),
  .scan_en   (mangalore_bin_tb.scan_en),
  .macro_clk (rclk),
  .enable    (ren_in)
);

bind fakeram_256x64 macro_clock_monitor u_clock (
  .clk       (mangalore_bin_tb.clk),
  .rst_n     (mangalore_bin_tb.rst_n),
  .scan_en   (mangalore_bin_tb.scan_en),
  .macro_clk (clk),
  .enable    (ce_in)
);
