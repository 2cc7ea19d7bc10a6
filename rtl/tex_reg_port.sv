module tex_reg_port #(
  parameter logic [7:0] INFO_LINES = 8'd64,
  parameter logic [7:0] INFO_CREDITS = 8'd16
) (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         cfg_port_open,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         tex_clk,
  input  logic         tex_rst,
  input  logic         tex_open,

  output logic         desc_write,
  output logic [5:0]   desc_addr,
  output logic [31:0]  desc_wdata,
  input  logic [31:0]  desc_rdata,

  output logic         accept_stop,
  input  logic         quad_accept,
  input  logic         beat_done,
  input  logic         miss_idle,
  output logic         inv_req,
  input  logic [3:0]   inv_done
);

  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        tex_ack;
  logic [31:0] tex_rdata;
  logic        tex_settled;

  regs_cfg_side u_cfg_side (
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .cfg_port_open (cfg_port_open),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .tex_ack       (tex_ack),
    .tex_rdata     (tex_rdata),
    .tex_settled   (tex_settled)
  );

  regs_sequencer #(
    .INFO_LINES   (INFO_LINES),
    .INFO_CREDITS (INFO_CREDITS)
  ) u_sequencer (
    .tex_clk       (tex_clk),
    .tex_rst       (tex_rst),
    .port_open     (tex_open),
    .settled       (tex_settled),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .ack           (tex_ack),
    .rdata         (tex_rdata),
    .desc_write    (desc_write),
    .desc_addr     (desc_addr),
    .desc_wdata    (desc_wdata),
    .desc_rdata    (desc_rdata),
    .accept_stop   (accept_stop),
    .quad_accept   (quad_accept),
    .beat_done     (beat_done),
    .miss_idle     (miss_idle),
    .inv_req       (inv_req),
    .inv_done      (inv_done)
  );

endmodule
