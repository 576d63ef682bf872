// Table macro wrapper
module spf_table_ram #(
  parameter int GROUPS = 32
) (
  input  logic                  clk,
  input  logic                  ce,
  input  logic                  we,
  input  logic [7:0]            addr,
  input  logic [8*GROUPS-1:0]   wd,
  output logic [8*GROUPS-1:0]   rd
);

  // Use the 128-bit macro for exactly 16 groups, otherwise the 256-bit one with the top bits unused
  if (GROUPS == 16) begin : g_macro
    fakeram_256x128 u_macro (
      .rd_out  (rd),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wd),
      .clk     (clk),
      .ce_in   (ce)
    );
  end else begin : g_macro
    logic [255:0] macro_wd;
    logic [255:0] macro_rd;

    assign macro_wd = 256'(wd);
    assign rd = macro_rd[8*GROUPS-1:0];

    fakeram7_256x256 u_macro (
      .rd_out  (macro_rd),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (macro_wd),
      .clk     (clk),
      .ce_in   (ce)
    );
  end

endmodule
