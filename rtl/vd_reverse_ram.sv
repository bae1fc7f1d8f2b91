module vd_reverse_ram (
  input  logic        clock,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data
);

  fakeregfile_32x46 regfile (
    .rclk      (clock),
    .wclk      (clock),
    .ren_in    (read),
    .wen_in    (write),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
