// Register file wrapper

module viu_sram (
  input  logic        clock,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clock;
  logic write_clock;

  // Gate each port's clock with its enable
  // The macro charges power for every edge of each clock pin, used or not, so each port sees only the edges that
  // end a cycle in which it reads or writes. test_enable holds both gates open.
  viu_clock_gate u_read_clock_gate (
    .clock       (clock),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  viu_clock_gate u_write_clock_gate (
    .clock       (clock),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  // Write whole words
  fakeregfile_64x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
