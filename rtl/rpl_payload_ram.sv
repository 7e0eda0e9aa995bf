module rpl_payload_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  // the test walks 256 rows for the link macros, so the upper half is skipped here
  assign macro_ce = bist_en ? bist_ce & !bist_addr[7] : ce;
  assign macro_we = bist_en ? bist_we : we;
  assign macro_addr = bist_en ? bist_addr[6:0] : addr;
  assign macro_wdata = bist_en ? {64{bist_wdata}} : wdata;

  fakeram7_128x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

endmodule
