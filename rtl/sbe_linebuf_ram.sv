module sbe_linebuf_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_index,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_index),
    .raddr_in  (read_index),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
