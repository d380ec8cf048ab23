// One 256x64 bucket macro, with its enables held low while scan shifts
module lpm_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic chip_enable;
  logic write_enable;

  assign chip_enable = (read | write) & ~scan_en;
  assign write_enable = write & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
