module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // Read data stays valid for 1.2 ns after the edge that produced it and then turns unknown,
  // unless a later read edge came first. 1.2 ns lies between one core period of the standard
  // grade (937.5 ps) and two of the fast grade (1,666.7 ps), so at either grade a consumer that
  // takes read data in the cycle after its read sees it, and one that takes it later sees X.
  // The time is in the bench's unit of 1 ns; it is a plain number, since the tools that read
  // these models as boxes take no time literal.
  localparam real READ_VALID_NS = 1.2;
  int unsigned read_edges = 0;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      read_edges++;
      fork
        begin
          automatic int unsigned edge_number = read_edges;
          #(READ_VALID_NS);
          if (read_edges == edge_number) begin
            rd_out <= 'x;
          end
        end
      join_none
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
