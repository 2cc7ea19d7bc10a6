// The register file macro as a black box for make late-select-equiv: both
// sides instantiate it alike, so its outputs are matched by name.
(* blackbox *)
module fakeregfile_128x64 (input wclk, input rclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in,
  input [63:0] wmask_in, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out);
endmodule
