module sgf_sram_1r1w_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        test_mode,
  input  logic        scan_en
);

  logic        macro_ren;
  logic        macro_wen;
  logic [63:0] macro_rdata;

  // shifting flops would write random words, so both enables are held low in shift
  assign macro_ren = ren & ~scan_en;
  assign macro_wen = wen & ~scan_en;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // in test mode the write data stands in for the macro, so capture never sees its x
  assign rdata = test_mode ? wdata : macro_rdata;

endmodule
