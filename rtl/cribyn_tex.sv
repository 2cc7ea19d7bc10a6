module cribyn_tex #(
  parameter int L2_CREDITS = 16
) (
  input  logic         tex_clk,
  input  logic         tex_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [143:0] quad_data,

  output logic         texel_valid,
  input  logic         texel_ready,
  output logic [519:0] texel_data,

  output logic         l2_req_valid,
  output logic [39:0]  l2_req_data,
  input  logic         l2_req_credit,
  input  logic         l2_fill_valid,
  input  logic [5:0]   l2_fill_slot,
  input  logic [255:0] l2_fill_data,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic [543:0] lsu_in,
  output logic [543:0] lsu_out
);

  localparam int BANKS = 4;
  localparam int BANK_LINES = 64;

  // resets
  logic tex_rst;
  logic tex_open;
  logic cfg_rst;
  logic cfg_open;

  tex_reset_sync u_tex_reset (
    .clk       (tex_clk),
    .rst_pin_n (tex_rst_n),
    .rst       (tex_rst),
    .port_open (tex_open)
  );

  tex_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_pin_n (cfg_rst_n),
    .rst       (cfg_rst),
    .port_open (cfg_open)
  );

  // pass-through bus, two stages
  logic [543:0] lsu_stage1;

  always_ff @(posedge tex_clk) begin
    lsu_stage1 <= lsu_in;
    lsu_out <= lsu_stage1;
  end

  // front end and dispatch
  logic         quad_accept;
  logic         accept_stop;
  logic         desc_write;
  logic [5:0]   desc_addr;
  logic [31:0]  desc_wdata;
  logic [31:0]  desc_rdata;
  logic [3:0]   lkp_credit;
  logic         room_rr;
  logic         room_miss;
  logic         live;
  logic         pause;
  logic         disp_valid;
  logic [6:0]   disp_seq;
  logic [3:0]   disp_banks;
  logic         disp_live;
  logic [27:0]  disp_lanes;
  logic [15:0]  disp_taps;
  logic [3:0]   disp_live_mask;
  logic [3:0]   disp_tag;
  logic         disp_last;
  logic [63:0]  disp_set;
  logic [127:0] disp_tile;
  logic [63:0]  disp_bank_taps;

  tex_front u_front (
    .tex_clk        (tex_clk),
    .rst            (tex_rst),
    .port_open      (tex_open),
    .scan_en        (scan_en),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data),
    .quad_accept    (quad_accept),
    .accept_stop    (accept_stop),
    .desc_write     (desc_write),
    .desc_addr      (desc_addr),
    .desc_wdata     (desc_wdata),
    .desc_rdata     (desc_rdata),
    .bank_credit    (lkp_credit),
    .room           (room_rr & room_miss),
    .live           (live),
    .pause          (pause),
    .disp_valid     (disp_valid),
    .disp_seq       (disp_seq),
    .disp_banks     (disp_banks),
    .disp_live      (disp_live),
    .disp_lanes     (disp_lanes),
    .disp_taps      (disp_taps),
    .disp_live_mask (disp_live_mask),
    .disp_tag       (disp_tag),
    .disp_last      (disp_last),
    .disp_set       (disp_set),
    .disp_tile      (disp_tile),
    .disp_bank_taps (disp_bank_taps)
  );

  // bank partitions
  logic [3:0]    bank_rst_n;
  logic [3:0]    res_valid;
  logic [27:0]   res_seq;
  logic [31:0]   res_row;
  logic [3:0]    res_miss;
  logic [127:0]  res_tile;
  logic [3:0]    res_data;
  logic [3:0]    rd_valid;
  logic [6:0]    rd_seq;
  logic [31:0]   rd_row;
  logic [27:0]   rd_lanes;
  logic [63:0]   rd_taps;
  logic [3:0]    tap_valid;
  logic [3:0]    tap_replay;
  logic [27:0]   tap_seq;
  logic [7:0]    tap_status;
  logic [2047:0] tap_data;
  logic [3:0]    fill_valid;
  logic [7:0]    fill_row;
  logic [255:0]  fill_data;
  logic [3:0]    rel_valid;
  logic [31:0]   rel_row;
  logic          inv_req;
  logic [3:0]    inv_done;

  // one reset flop per bank, placed at its west edge
  always_ff @(posedge tex_clk) begin
    bank_rst_n <= {BANKS{~tex_rst}};
  end

  tex_bank u_bank0 (
    .tex_clk    (tex_clk),
    .rst_n      (bank_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8]),
    .lkp_valid  (disp_banks[0]),
    .lkp_set    (disp_set[15:0]),
    .lkp_seq    (disp_seq),
    .lkp_tile   (disp_tile[31:0]),
    .lkp_live   (disp_live),
    .lkp_lanes  (disp_lanes),
    .lkp_taps   (disp_bank_taps[15:0]),
    .lkp_credit (lkp_credit[0]),
    .res_valid  (res_valid[0]),
    .res_seq    (res_seq[6:0]),
    .res_row    (res_row[7:0]),
    .res_miss   (res_miss[0]),
    .res_tile   (res_tile[31:0]),
    .res_data   (res_data[0]),
    .rd_valid   (rd_valid[0]),
    .rd_seq     (rd_seq),
    .rd_row     (rd_row[7:0]),
    .rd_lanes   (rd_lanes),
    .rd_taps    (rd_taps[15:0]),
    .tap_valid  (tap_valid[0]),
    .tap_replay (tap_replay[0]),
    .tap_seq    (tap_seq[6:0]),
    .tap_status (tap_status[1:0]),
    .tap_data   (tap_data[511:0]),
    .fill_valid (fill_valid[0]),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .rel_valid  (rel_valid[0]),
    .rel_row    (rel_row[7:0]),
    .inv_req    (inv_req),
    .inv_done   (inv_done[0])
  );

  tex_bank u_bank1 (
    .tex_clk    (tex_clk),
    .rst_n      (bank_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16]),
    .lkp_valid  (disp_banks[1]),
    .lkp_set    (disp_set[31:16]),
    .lkp_seq    (disp_seq),
    .lkp_tile   (disp_tile[63:32]),
    .lkp_live   (disp_live),
    .lkp_lanes  (disp_lanes),
    .lkp_taps   (disp_bank_taps[31:16]),
    .lkp_credit (lkp_credit[1]),
    .res_valid  (res_valid[1]),
    .res_seq    (res_seq[13:7]),
    .res_row    (res_row[15:8]),
    .res_miss   (res_miss[1]),
    .res_tile   (res_tile[63:32]),
    .res_data   (res_data[1]),
    .rd_valid   (rd_valid[1]),
    .rd_seq     (rd_seq),
    .rd_row     (rd_row[15:8]),
    .rd_lanes   (rd_lanes),
    .rd_taps    (rd_taps[31:16]),
    .tap_valid  (tap_valid[1]),
    .tap_replay (tap_replay[1]),
    .tap_seq    (tap_seq[13:7]),
    .tap_status (tap_status[3:2]),
    .tap_data   (tap_data[1023:512]),
    .fill_valid (fill_valid[1]),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .rel_valid  (rel_valid[1]),
    .rel_row    (rel_row[15:8]),
    .inv_req    (inv_req),
    .inv_done   (inv_done[1])
  );

  tex_bank u_bank2 (
    .tex_clk    (tex_clk),
    .rst_n      (bank_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24]),
    .lkp_valid  (disp_banks[2]),
    .lkp_set    (disp_set[47:32]),
    .lkp_seq    (disp_seq),
    .lkp_tile   (disp_tile[95:64]),
    .lkp_live   (disp_live),
    .lkp_lanes  (disp_lanes),
    .lkp_taps   (disp_bank_taps[47:32]),
    .lkp_credit (lkp_credit[2]),
    .res_valid  (res_valid[2]),
    .res_seq    (res_seq[20:14]),
    .res_row    (res_row[23:16]),
    .res_miss   (res_miss[2]),
    .res_tile   (res_tile[95:64]),
    .res_data   (res_data[2]),
    .rd_valid   (rd_valid[2]),
    .rd_seq     (rd_seq),
    .rd_row     (rd_row[23:16]),
    .rd_lanes   (rd_lanes),
    .rd_taps    (rd_taps[47:32]),
    .tap_valid  (tap_valid[2]),
    .tap_replay (tap_replay[2]),
    .tap_seq    (tap_seq[20:14]),
    .tap_status (tap_status[5:4]),
    .tap_data   (tap_data[1535:1024]),
    .fill_valid (fill_valid[2]),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .rel_valid  (rel_valid[2]),
    .rel_row    (rel_row[23:16]),
    .inv_req    (inv_req),
    .inv_done   (inv_done[2])
  );

  tex_bank u_bank3 (
    .tex_clk    (tex_clk),
    .rst_n      (bank_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32]),
    .lkp_valid  (disp_banks[3]),
    .lkp_set    (disp_set[63:48]),
    .lkp_seq    (disp_seq),
    .lkp_tile   (disp_tile[127:96]),
    .lkp_live   (disp_live),
    .lkp_lanes  (disp_lanes),
    .lkp_taps   (disp_bank_taps[63:48]),
    .lkp_credit (lkp_credit[3]),
    .res_valid  (res_valid[3]),
    .res_seq    (res_seq[27:21]),
    .res_row    (res_row[31:24]),
    .res_miss   (res_miss[3]),
    .res_tile   (res_tile[127:96]),
    .res_data   (res_data[3]),
    .rd_valid   (rd_valid[3]),
    .rd_seq     (rd_seq),
    .rd_row     (rd_row[31:24]),
    .rd_lanes   (rd_lanes),
    .rd_taps    (rd_taps[63:48]),
    .tap_valid  (tap_valid[3]),
    .tap_replay (tap_replay[3]),
    .tap_seq    (tap_seq[27:21]),
    .tap_status (tap_status[7:6]),
    .tap_data   (tap_data[2047:1536]),
    .fill_valid (fill_valid[3]),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .rel_valid  (rel_valid[3]),
    .rel_row    (rel_row[31:24]),
    .inv_req    (inv_req),
    .inv_done   (inv_done[3])
  );

  // top chains are stitched after synthesis
  assign scan_out[7:0] = '0;

  // record assembly, replay and texel return
  logic fill_write;
  logic beat_done;

  tex_replay_return u_return (
    .tex_clk        (tex_clk),
    .rst            (tex_rst),
    .port_open      (tex_open),
    .scan_en        (scan_en),
    .disp_valid     (disp_valid),
    .disp_seq       (disp_seq),
    .disp_banks     (disp_banks),
    .disp_live      (disp_live),
    .disp_lanes     (disp_lanes),
    .disp_taps      (disp_taps),
    .disp_live_mask (disp_live_mask),
    .disp_tag       (disp_tag),
    .disp_last      (disp_last),
    .room_rr        (room_rr),
    .live           (live),
    .pause          (pause),
    .res_valid      (res_valid),
    .res_seq        (res_seq),
    .res_row        (res_row),
    .res_data       (res_data),
    .tap_valid      (tap_valid),
    .tap_replay     (tap_replay),
    .tap_seq        (tap_seq),
    .tap_status     (tap_status),
    .tap_data       (tap_data),
    .rd_valid       (rd_valid),
    .rd_seq         (rd_seq),
    .rd_row         (rd_row),
    .rd_lanes       (rd_lanes),
    .rd_taps        (rd_taps),
    .rel_valid      (rel_valid),
    .rel_row        (rel_row),
    .fill_write     (fill_write),
    .texel_valid    (texel_valid),
    .texel_ready    (texel_ready),
    .texel_data     (texel_data),
    .beat_done      (beat_done)
  );

  // misses, L2 link and fills
  logic miss_idle;

  tex_miss_fill #(
    .L2_CREDITS (L2_CREDITS)
  ) u_miss (
    .tex_clk       (tex_clk),
    .rst           (tex_rst),
    .port_open     (tex_open),
    .scan_en       (scan_en),
    .disp_valid    (disp_valid),
    .disp_banks    (disp_banks),
    .room_miss     (room_miss),
    .res_valid     (res_valid),
    .res_row       (res_row),
    .res_miss      (res_miss),
    .res_tile      (res_tile),
    .l2_req_valid  (l2_req_valid),
    .l2_req_data   (l2_req_data),
    .l2_req_credit (l2_req_credit),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_slot  (l2_fill_slot),
    .l2_fill_data  (l2_fill_data),
    .fill_valid    (fill_valid),
    .fill_row      (fill_row),
    .fill_data     (fill_data),
    .fill_write    (fill_write),
    .idle          (miss_idle)
  );

  // register port
  tex_reg_port #(
    .INFO_LINES   (8'(BANK_LINES)),
    .INFO_CREDITS (8'(L2_CREDITS))
  ) u_regs (
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .cfg_port_open (cfg_open),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .tex_clk       (tex_clk),
    .tex_rst       (tex_rst),
    .tex_open      (tex_open),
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
