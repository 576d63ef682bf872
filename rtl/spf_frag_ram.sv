// Fragment bank memory

module spf_frag_ram (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wd,
  output [127:0] rd
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
