module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [128];

  // rows start at zero so that a miss shows as a wrong value, not an unknown one
  initial begin
    foreach (mem[row]) begin
      mem[row] = '0;
    end
  end

  // a write ORs the data into the row, so a 1 once written never clears
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= mem[addr_in] | wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
