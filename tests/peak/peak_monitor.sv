module peak_monitor (
  input logic clk,
  input logic rst,
  input logic triangle_done
);

  longint unsigned cycle = 0;
  longint unsigned placed = 0;
  longint          burst_first = -1;
  longint          burst_triangles = -1;
  longint          burst_start = -1;
  longint          burst_end = -1;

  // burst limits from the case's info.txt
  initial begin
    string root;
    string line;
    string key;
    longint value;
    int file;
    root = "tests/cases";
    void'($value$plusargs("case_dir=%s", root));
    if ($test$plusargs("test=peak")) begin
      file = $fopen({root, "/peak/info.txt"}, "r");
      if (file != 0) begin
        while ($fgets(line, file) != 0)
          if ($sscanf(line, "%s %d", key, value) == 2) begin
            if (key == "burst_first")
              burst_first = value;
            if (key == "burst_triangles")
              burst_triangles = value;
          end
        $fclose(file);
      end
    end
  end

  // a core reset starts the count again, as it starts the case
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      placed = 0;
      burst_start = -1;
      burst_end = -1;
    end else if (triangle_done) begin
      if (placed == burst_first)
        burst_start = cycle;
      if (placed == burst_first + burst_triangles - 1)
        burst_end = cycle;
      placed++;
    end
  end

  final begin
    if (burst_first < 0 || burst_triangles <= 0)
      $display("PEAK no burst in tests/cases/peak/info.txt");
    else if (burst_start < 0 || burst_end < 0)
      $display("PEAK burst of %0d triangles from triangle %0d not placed, %0d placed", burst_triangles, burst_first, placed);
    else begin
      $display("PEAK triangles %0d to %0d placed in cycles %0d to %0d", burst_first,
               burst_first + burst_triangles - 1, burst_start, burst_end);
      $display("FIGURE peak_triangles_per_cycle %0.3f", real'(burst_triangles) / real'(burst_end - burst_start + 1));
    end
  end

endmodule

bind cturn peak_monitor u_peak_monitor (.*);
