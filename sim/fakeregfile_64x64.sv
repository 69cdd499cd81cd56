module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:63];

  // Read data stays valid for 1.2 ns after the edge that produced it and then turns unknown,
  // unless a later read edge came first. 1.2 ns lies between one core period of the standard
  // grade (937.5 ps) and two of the fast grade (1,666.7 ps), so at either grade a consumer that
  // takes read data in the cycle after its read sees it, and one that takes it later sees X.
  // The time is in the bench's unit of 1 ns; it is a plain number, since the tools that read
  // these models as boxes take no time literal.
  localparam real READ_VALID_NS = 1.2;
  int unsigned read_edges = 0;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      read_edges++;
      fork
        begin
          automatic int unsigned edge_number = read_edges;
          #(READ_VALID_NS);
          if (read_edges == edge_number) begin
            rdata_out <= 'x;
          end
        end
      join_none
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
