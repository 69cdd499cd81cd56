package bench_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  typedef struct {
    bit [39:0]  address;
    bit [127:0] data;
    bit [15:0]  strobe;
  } write_beat_t;

  typedef enum {COMMAND_REGISTER, COMMAND_DESCRIPTOR, COMMAND_IDLE} command_kind_t;

  typedef struct {
    command_kind_t kind;
    bit [11:0]     address;
    bit [127:0]    data;
  } command_t;

  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
  } register_value_t;

  // case contents
  command_t        stimulus [$];
  bit [127:0]      memory_image [bit [35:0]];
  bit [127:0]      positions [bit [31:0]];
  write_beat_t     expected_writes [$];
  register_value_t expected_registers [$];
  bit [35:0]       expected_reads [$];
  bit              vertex_in_draw [bit [63:0]];
  int              draw_total = 0;
  longint          case_triangles = -1;
  longint          vertex_first_triangle [bit [31:0]];
  longint          batch_last_triangle [$];
  bit              batch_closes_frame [$];
  int              draw_first_beat [$];
  int              draw_end_beat [$];

  // traffic seen since the case was loaded
  write_beat_t actual_writes [$];
  int          reads_seen = 0;
  int          writes_seen = 0;
  longint      first_read_cycle = -1;
  longint      last_write_cycle = -1;
  longint      mask_cycles [$];

  // faults to put into one response of the case
  int read_fault_beat = -1;
  int read_fault_kind = 0;
  int write_fault_beat = -1;
  int write_fault_kind = 0;
  int stray_return_tag = -1;
  int read_beats_sent = 0;
  int responses_sent = 0;

  // model state for the run programs
  int unsigned reads_outstanding = 0;
  int unsigned writes_outstanding = 0;
  int unsigned positions_outstanding = 0;

  longint cycle = 0;
  longint last_traffic_cycle = 0;
  int     error_count = 0;
  string  first_error = "";

  function automatic void error(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit [63:0] bench_seed();
    longint unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  // xorshift, so that both simulators draw the same sequence for one seed
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed, bit [63:0] salt);
      state = (seed * 64'h9E37_79B9_7F4A_7C15) ^ salt;
      if (state == 0)
        state = 64'h2545_F491_4F6C_DD1D;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int unsigned percent);
      return (next() % 100) < 64'(percent);
    endfunction
  endclass

  // readable bits of each register, zero for unlisted addresses
  function automatic bit [31:0] field_mask(bit [11:0] address);
    case (address[11:2])
      10'h000: return 32'hFFFF_FFFF;
      10'h001: return 32'h0000_0001;
      10'h002: return 32'h0000_77FF;
      10'h004: return 32'h0003_FFFF;
      10'h005: return 32'h0003_FFFF;
      10'h006: return 32'h0003_FFFF;
      10'h007: return 32'h0003_FFFF;
      10'h008: return 32'hFFFF_FFF0;
      10'h009: return 32'h0000_00FF;
      10'h00A: return 32'hFFFF_FFF8;
      10'h00B: return 32'h0000_00FF;
      10'h00C: return 32'h00FF_FFF8;
      10'h010: return 32'h0000_001F;
      10'h011: return 32'hFFFF_FFFF;
      10'h012: return 32'hFFFF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit register_writable(bit [11:0] address);
    return address[11:2] inside {10'h001, 10'h002, [10'h004 : 10'h00C]};
  endfunction

  function automatic void clear_traffic();
    actual_writes.delete();
    reads_seen = 0;
    writes_seen = 0;
    first_read_cycle = -1;
    last_write_cycle = -1;
    mask_cycles.delete();
    read_beats_sent = 0;
    responses_sent = 0;
  endfunction

  function automatic void clear_case();
    stimulus.delete();
    memory_image.delete();
    positions.delete();
    expected_writes.delete();
    expected_registers.delete();
    expected_reads.delete();
    vertex_in_draw.delete();
    vertex_first_triangle.delete();
    batch_last_triangle.delete();
    batch_closes_frame.delete();
    draw_first_beat.delete();
    draw_end_beat.delete();
    draw_total = 0;
    case_triangles = -1;
    clear_traffic();
  endfunction

  function automatic string beat_text(write_beat_t beat);
    return $sformatf("%010h %032h %04h", beat.address, beat.data, beat.strobe);
  endfunction

  // byte lanes of a beat land at its 16-byte-aligned address
  function automatic void store_bytes(ref bit [7:0] bytes [bit [39:0]], input write_beat_t beat);
    bit [39:0] base;
    base = {beat.address[39:4], 4'h0};
    for (int lane = 0; lane < 16; lane++)
      if (beat.strobe[lane])
        bytes[base + 40'(lane)] = beat.data[lane * 8 +: 8];
  endfunction

endpackage
