// Wrapper around the 256-word by 128-bit single-port SRAM macro.
module dmr_sram_256x128 (
  input  logic              clk,
  input  logic              chip_enable,
  input  logic              test_enable,
  input  logic              write_enable,
  input  logic [7:0]        address,
  input  logic [127:0]      write_data,
  output logic [127:0]      read_data
);

  // The macro's clock pin draws its energy at every edge, selected or not, so the clock
  // runs only in cycles that read or write.
  logic ram_clk;

  dmr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
