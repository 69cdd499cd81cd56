module rate_counters
  import bench_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        arvalid,
  input logic        arready,
  input logic        rvalid,
  input logic        rready,
  input logic        wvalid,
  input logic        wready,
  input logic [15:0] wstrb,
  input logic        vreq_valid,
  input logic        vreq_ready,
  input logic [31:0] vreq_index,
  input logic [10:0] vreq_tag,
  input logic        pret_valid,
  input logic        pret_ready,
  input logic [10:0] pret_tag
);

  timeunit 1ns;
  timeprecision 1fs;

  typedef struct {
    longint cycles;
    longint read_beats;
    longint write_beats;
    longint reads_idle;
    longint outstanding_sum;
  } totals_t;

  // running sums, and a copy taken at every write so that the report ends at the last one
  totals_t running;
  totals_t at_write;
  longint  index_in_flight;
  longint  requests;
  longint  returns;
  longint  round_trip_sum;
  longint  round_trip_max;
  longint  outstanding_max;
  longint  request_cycle [2048];
  longint  newest_requested;
  int      masks_seen;
  longint  leads [$];
  longint  mask_at [$];
  longint  read_addresses;
  longint  draw_read_at [$];

  function automatic void clear();
    running = '{default: 0};
    at_write = '{default: 0};
    index_in_flight = 0;
    requests = 0;
    returns = 0;
    round_trip_sum = 0;
    round_trip_max = 0;
    outstanding_max = 0;
    newest_requested = -1;
    masks_seen = 0;
    leads.delete();
    mask_at.delete();
    read_addresses = 0;
    draw_read_at.delete();
  endfunction

  initial clear();

  // a draw has begun its reads and has beats left
  function automatic bit draw_reading();
    foreach (draw_first_beat[d])
      if (reads_seen > draw_first_beat[d] && reads_seen < draw_end_beat[d])
        return 1;
    return 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
    end else begin
      if (arvalid && arready) begin
        foreach (draw_first_beat[d])
          if (read_addresses == draw_first_beat[d] && draw_read_at.size() == d)
            draw_read_at.push_back(cycle);
        read_addresses++;
        index_in_flight++;
      end
      if (rvalid && rready) begin
        index_in_flight--;
        running.read_beats++;
      end

      if (vreq_valid === 1'b1 && vreq_ready === 1'b1) begin
        request_cycle[vreq_tag] = cycle;
        requests++;
        if (vertex_first_triangle.exists(vreq_index) && vertex_first_triangle[vreq_index] > newest_requested)
          newest_requested = vertex_first_triangle[vreq_index];
      end
      if (pret_valid && pret_ready && returns < requests) begin
        returns++;
        round_trip_sum += cycle - request_cycle[pret_tag];
        if (cycle - request_cycle[pret_tag] > round_trip_max)
          round_trip_max = cycle - request_cycle[pret_tag];
      end
      if (requests - returns > outstanding_max)
        outstanding_max = requests - returns;

      if (first_read_cycle >= 0) begin
        running.cycles++;
        running.outstanding_sum += requests - returns;
        if (index_in_flight == 0 && draw_reading())
          running.reads_idle++;
      end

      if (wvalid && wready) begin
        running.write_beats++;
        at_write = running;
        if (wstrb === 16'hFFFF) begin
          if (masks_seen < batch_last_triangle.size())
            leads.push_back(newest_requested - batch_last_triangle[masks_seen]);
          mask_at.push_back(cycle);
          masks_seen++;
        end
      end
    end
  end

  function automatic void report();
    string  text;
    int     first_mask;
    longint lead_sum;
    longint lead_max;
    int     lead_count;
    longint interval_sum;
    int     intervals;

    // batches inside a frame, leaving out each frame's first and last
    lead_sum = 0;
    lead_max = 0;
    lead_count = 0;
    interval_sum = 0;
    intervals = 0;
    foreach (leads[n]) begin
      if (n == 0 || batch_closes_frame[n] || batch_closes_frame[n - 1])
        continue;
      lead_sum += leads[n];
      lead_count++;
      if (leads[n] > lead_max)
        lead_max = leads[n];
      interval_sum += mask_at[n] - mask_at[n - 1];
      intervals++;
    end

    $display("COUNT memory: %0d read and %0d write beats in %0d cycles, %0.3f of the channel",
             at_write.read_beats, at_write.write_beats, at_write.cycles,
             real'(at_write.read_beats + at_write.write_beats) / real'(at_write.cycles));
    $display("COUNT index reads: none in flight while a draw had beats to read in %0d cycles",
             at_write.reads_idle);
    $display("COUNT positions: %0d requests, round trip %0.1f cycles on average and %0d at most, %0.1f outstanding on average and %0d at most",
             requests, returns != 0 ? real'(round_trip_sum) / real'(returns) : 0.0, round_trip_max,
             real'(at_write.outstanding_sum) / real'(at_write.cycles), outstanding_max);
    text = "";
    foreach (draw_read_at[d])
      text = {text, $sformatf(" %0d", draw_read_at[d])};
    $display("COUNT draws: first index reads at cycles%s", text);
    text = "";
    first_mask = 0;
    foreach (mask_at[n]) begin
      if (n >= batch_closes_frame.size())
        break;
      if (n == 0 || batch_closes_frame[n - 1])
        first_mask = n;
      if (batch_closes_frame[n])
        text = {text, text == "" ? "" : ",", $sformatf(" %0d to %0d", mask_at[first_mask], mask_at[n])};
    end
    $display("COUNT frames: mask beats at cycles%s", text);
    if (lead_count != 0)
      $display("COUNT inner batches: %0d, lookup ahead of the written batches by %0.1f triangles on average and %0d at most, %0.3f triangles a cycle between their mask beats",
               lead_count, real'(lead_sum) / real'(lead_count), lead_max,
               64.0 * real'(intervals) / real'(interval_sum));
  endfunction

endmodule
