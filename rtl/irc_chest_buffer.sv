// ============================================================================
// irc_chest_buffer.sv : channel estimate buffer on two 64x64 regfiles
// ============================================================================

module irc_chest_buffer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        write_second,
  input  logic [5:0]  write_address,
  input  logic [47:0] write_data,
  input  logic        read_valid,
  input  logic [5:0]  read_address,
  output logic [95:0] read_data
);

  logic [63:0] first_data;
  logic [63:0] second_data;
  logic        read_enable;
  logic        first_write;
  logic        second_write;

  assign read_enable  = read_valid & ~scan_en;
  assign first_write  = write_valid & ~write_second & ~scan_en;
  assign second_write = write_valid & write_second & ~scan_en;

  // antennas 0 and 1
  fakeregfile_64x64 u_first (
    .rdata_out (first_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  ({16'd0, write_data}),
    .wmask_in  ({16'd0, {48{1'b1}}}),
    .wen_in    (first_write),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

  // antennas 2 and 3
  fakeregfile_64x64 u_second (
    .rdata_out (second_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  ({16'd0, write_data}),
    .wmask_in  ({16'd0, {48{1'b1}}}),
    .wen_in    (second_write),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

  assign read_data = {second_data[47:0], first_data[47:0]};

endmodule
