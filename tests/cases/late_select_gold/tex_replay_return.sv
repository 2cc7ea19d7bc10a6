// Generated: the RTL of commit 22576ce (git show 22576ce:rtl/tex_replay_return.sv), before the
// texel_ready decisions were split by tex_late_select; the gold side of make late-select-equiv.
// One later change is carried into it by hand, since the check is about the split alone: rel_row
// loads every cycle (design review L3), as in the RTL since then.
module tex_replay_return (
  input  logic          tex_clk,
  input  logic          rst,
  input  logic          port_open,
  input  logic          scan_en,

  input  logic          disp_valid,
  input  logic [6:0]    disp_seq,
  input  logic [3:0]    disp_banks,
  input  logic          disp_live,
  input  logic [27:0]   disp_lanes,
  input  logic [15:0]   disp_taps,
  input  logic [3:0]    disp_live_mask,
  input  logic [3:0]    disp_tag,
  input  logic          disp_last,

  output logic          room_rr,
  output logic          live,
  output logic          pause,

  input  logic [3:0]    res_valid,
  input  logic [27:0]   res_seq,
  input  logic [31:0]   res_row,
  input  logic [3:0]    res_data,

  input  logic [3:0]    tap_valid,
  input  logic [3:0]    tap_replay,
  input  logic [27:0]   tap_seq,
  input  logic [7:0]    tap_status,
  input  logic [2047:0] tap_data,

  output logic [3:0]    rd_valid,
  output logic [6:0]    rd_seq,
  output logic [31:0]   rd_row,
  output logic [27:0]   rd_lanes,
  output logic [63:0]   rd_taps,

  output logic [3:0]    rel_valid,
  output logic [31:0]   rel_row,

  input  logic          fill_write,

  output logic          texel_valid,
  input  logic          texel_ready,
  output logic [519:0]  texel_data,
  output logic          beat_done
);

  logic [7:0]   write_pointer;
  logic         rows_write;
  logic [31:0]  write_rows;

  logic         fifo_read;
  logic [6:0]   fifo_read_addr;
  logic         fifo_bypass;
  logic [56:0]  record_dispatch;
  logic [31:0]  record_rows;

  logic [7:0]   head;
  logic         episode;

  logic [511:0] merged_data;
  logic         take;
  logic         drop;
  logic [3:0]   live_banks;
  logic [3:0]   live_mask;
  logic [3:0]   live_tag;
  logic         live_last;

  logic         replay_complete;
  logic         replay_fail;
  logic [3:0]   answer_banks;
  logic [31:0]  answer_rows;
  logic [3:0]   answer_live_mask;
  logic [3:0]   answer_tag;
  logic         answer_last;

  logic         room;
  logic         issue_room;
  logic         complete;
  logic [3:0]   complete_banks;
  logic [31:0]  complete_rows;
  logic [3:0]   complete_live_mask;
  logic [3:0]   complete_tag;
  logic         complete_last;

  // record assembly
  rr_assembler u_assembler (
    .clk           (tex_clk),
    .rst           (rst),
    .disp_valid    (disp_valid),
    .disp_entry    (disp_seq[2:0]),
    .disp_banks    (disp_banks),
    .res_valid     (res_valid),
    .res_entry     ({res_seq[23:21], res_seq[16:14], res_seq[9:7], res_seq[2:0]}),
    .res_row       (res_row),
    .write_pointer (write_pointer),
    .write         (rows_write),
    .write_rows    (write_rows)
  );

  rr_lane_fifo u_fifo (
    .clk            (tex_clk),
    .dispatch_write (disp_valid),
    .dispatch_addr  (disp_seq),
    .dispatch_word  ({disp_last, disp_tag, disp_live_mask, disp_banks, disp_taps, disp_lanes}),
    .rows_write     (rows_write),
    .rows_addr      (write_pointer[6:0]),
    .rows_word      (write_rows),
    .read           (fifo_read),
    .read_addr      (fifo_read_addr),
    .bypass         (fifo_bypass),
    .read_dispatch  (record_dispatch),
    .read_rows      (record_rows)
  );

  // live path and merge
  rr_merge u_merge (
    .clk            (tex_clk),
    .rst            (rst),
    .disp_valid     (disp_valid),
    .disp_seq       (disp_seq),
    .disp_banks     (disp_banks),
    .disp_live      (disp_live),
    .disp_live_mask (disp_live_mask),
    .disp_tag       (disp_tag),
    .disp_last      (disp_last),
    .res_valid      (res_valid),
    .res_seq        (res_seq),
    .res_data       (res_data),
    .tap_data       (tap_data),
    .episode        (episode),
    .head_seq       (head[6:0]),
    .room           (room),
    .merged_data    (merged_data),
    .take           (take),
    .drop           (drop),
    .live_banks     (live_banks),
    .live_mask      (live_mask),
    .live_tag       (live_tag),
    .live_last      (live_last)
  );

  // replay engine
  rr_replay u_replay (
    .clk              (tex_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .episode          (episode),
    .head             (head),
    .write_pointer    (write_pointer),
    .rows_write       (rows_write),
    .room             (room),
    .issue_room       (issue_room),
    .fill_write       (fill_write),
    .fifo_read        (fifo_read),
    .fifo_read_addr   (fifo_read_addr),
    .fifo_bypass      (fifo_bypass),
    .record_dispatch  (record_dispatch),
    .record_rows      (record_rows),
    .rd_valid         (rd_valid),
    .rd_seq           (rd_seq),
    .rd_row           (rd_row),
    .rd_lanes         (rd_lanes),
    .rd_taps          (rd_taps),
    .tap_valid        (tap_valid),
    .tap_replay       (tap_replay),
    .tap_seq          (tap_seq),
    .tap_status       (tap_status),
    .complete         (replay_complete),
    .fail             (replay_fail),
    .answer_banks     (answer_banks),
    .answer_rows      (answer_rows),
    .answer_live_mask (answer_live_mask),
    .answer_tag       (answer_tag),
    .answer_last      (answer_last)
  );

  // completion, live outside an episode and by replay inside one
  assign complete = take | replay_complete;
  assign complete_banks = episode ? answer_banks : live_banks;
  assign complete_rows = episode ? answer_rows : res_row;
  assign complete_live_mask = episode ? answer_live_mask : live_mask;
  assign complete_tag = episode ? answer_tag : live_tag;
  assign complete_last = episode ? answer_last : live_last;

  // releases
  always_ff @(posedge tex_clk) begin
    if (rst) begin
      rel_valid <= '0;
    end else begin
      rel_valid <= complete ? complete_banks : 4'b0000;
    end
  end

  always_ff @(posedge tex_clk) begin
    rel_row <= complete_rows;
  end

  // output buffer and texel port
  rr_output_buffer u_output (
    .clk             (tex_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .port_open       (port_open),
    .write           (complete),
    .write_last      (complete_last),
    .write_data      (merged_data),
    .write_live_mask (complete_live_mask),
    .write_tag       (complete_tag),
    .room            (room),
    .issue_room      (issue_room),
    .texel_valid     (texel_valid),
    .texel_ready     (texel_ready),
    .texel_data      (texel_data),
    .beat_done       (beat_done)
  );

  // head, episode and dispatch control
  rr_dispatch_control u_control (
    .clk             (tex_clk),
    .rst             (rst),
    .disp_valid      (disp_valid),
    .write_pointer   (write_pointer),
    .drop            (drop),
    .complete        (complete),
    .replay_complete (replay_complete),
    .replay_fail     (replay_fail),
    .head            (head),
    .episode         (episode),
    .room_rr         (room_rr),
    .live            (live),
    .pause           (pause)
  );

endmodule
