// One reconstruction bank: bits 127:0 of a block in a 256x128 macro, bits 159:128 in a 256x32 macro.
module timd_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [159:0] wdata,
  output logic [159:0] rdata
);

  timd_sram_256x128 u_low (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[127:0]),
    .rdata (rdata[127:0])
  );

  timd_sram_256x32 u_high (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[159:128]),
    .rdata (rdata[159:128])
  );

endmodule
