module latency_monitor (
  input logic       clk,
  input logic       rst,
  input logic       triangle_done,
  input logic       win_fast,
  input logic       triangle_held,
  input logic [7:0] cycle_stamp,
  input logic [7:0] win_stamp,
  input logic [7:0] win_number
);

  longint unsigned triangles = 0;
  longint unsigned checked = 0;
  longint unsigned late = 0;
  int              worst = -1;
  int              latency;

  // latency less the windows beyond the first, as the latency assertion bounds it
  always @(posedge clk) begin
    if (!rst && triangle_done) begin
      triangles++;
      if (win_fast && !triangle_held) begin
        checked++;
        latency = int'(8'(cycle_stamp - win_stamp + 8'd1)) - int'(win_number);
        if (latency > worst)
          worst = latency;
        if (latency > 8)
          late++;
      end
    end
  end

  final
    $display("LATENCY triangles %0d checked %0d late %0d worst %0d", triangles, checked, late, worst);

endmodule

bind cturn latency_monitor u_latency_monitor (.*);
