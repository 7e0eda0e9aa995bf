module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // a gate that never opens leaves every register behind it unreset
  assign GCLK = 1'b0;

endmodule
