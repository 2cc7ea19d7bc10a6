module rr_replay (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         episode,
  input  logic [7:0]   head,
  input  logic [7:0]   write_pointer,
  input  logic         rows_write,
  input  logic         issue_room,
  input  logic         fill_write,

  output logic         fifo_read,
  output logic [6:0]   fifo_read_addr,
  output logic         fifo_bypass,
  input  logic [56:0]  record_dispatch,
  input  logic [31:0]  record_rows,

  output logic [3:0]   rd_valid,
  output logic [6:0]   rd_seq,
  output logic [31:0]  rd_row,
  output logic [27:0]  rd_lanes,
  output logic [63:0]  rd_taps,

  input  logic [3:0]   tap_valid,
  input  logic [3:0]   tap_replay,
  input  logic [27:0]  tap_seq,
  input  logic [7:0]   tap_status,

  // the head's answer, and its completion as joined with the output
  // buffer's room in tex_replay_return
  output logic         answer_ok,
  input  logic         complete,

  output logic         fail,
  output logic [3:0]   answer_banks,
  output logic [31:0]  answer_rows,
  output logic [3:0]   answer_live_mask,
  output logic [3:0]   answer_tag,
  output logic         answer_last
);

  localparam logic [1:0] DATA = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;

  logic [7:0]  issue_pointer;
  logic        staged;
  logic        waiting;
  logic        wake;

  logic [27:0] record_lanes;
  logic [15:0] record_taps;
  logic [3:0]  record_banks;
  logic [3:0]  record_live_mask;
  logic [3:0]  record_tag;
  logic        record_last;
  logic [63:0] bank_taps;

  logic        can_issue;
  logic        retry;
  logic        issue;
  logic [7:0]  read_pointer;
  logic [7:0]  written_ahead;
  logic        available;
  logic        bypass_hit;

  logic        issue_valid;
  logic        issue_clk;
  logic [3:0]  issue_banks;
  logic [3:0]  issue_live_mask;
  logic [3:0]  issue_tag;
  logic        issue_last;

  logic [2:0]  stage_valid;
  logic [6:0]  stage_seq       [3];
  logic [3:0]  stage_banks     [3];
  logic [31:0] stage_rows      [3];
  logic [3:0]  stage_live_mask [3];
  logic [3:0]  stage_tag       [3];
  logic        stage_last      [3];

  logic [3:0]  bank_data;
  logic [3:0]  bank_pending;
  logic [3:0]  bank_busy;
  logic        polluted;
  logic        answer_valid;
  logic        answer_data;
  logic        pending;

  // record fields
  assign record_lanes = record_dispatch[27:0];
  assign record_taps = record_dispatch[43:28];
  assign record_banks = record_dispatch[47:44];
  assign record_live_mask = record_dispatch[51:48];
  assign record_tag = record_dispatch[55:52];
  assign record_last = record_dispatch[56];

  // per-bank tap masks from the lane positions
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      logic       step_x;
      logic       step_y;
      logic [1:0] tap_bank;

      assign step_x = (tap % 2 == 1) & ~record_lanes[7*lane + 5];
      assign step_y = (tap / 2 == 1) & ~record_lanes[7*lane + 6];
      assign tap_bank[1] = record_lanes[7*lane + 4] ^ (record_lanes[7*lane + 3] & step_y);
      assign tap_bank[0] = record_lanes[7*lane + 2] ^ (record_lanes[7*lane + 1] & record_lanes[7*lane] & step_x);

      for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign bank_taps[16*bank + 4*lane + tap] = record_taps[4*lane + tap] & (tap_bank == 2'(bank));
      end
    end
  end

  // answer at the head
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_data[bank] = tap_valid[bank] & tap_replay[bank] & (tap_status[2*bank +: 2] == DATA)
                        & (tap_seq[7*bank +: 7] == stage_seq[2]);
      bank_pending[bank] = tap_valid[bank] & tap_replay[bank] & (tap_status[2*bank +: 2] == PENDING);
      bank_busy[bank] = tap_valid[bank] & tap_replay[bank] & (tap_status[2*bank +: 2] == BUSY);
    end
  end

  // live data still arriving from a lookup queued before the episode shares the merge,
  // so an answer that meets it is retried rather than completed
  assign polluted = |(tap_valid & ~tap_replay);
  assign answer_valid = stage_valid[2];
  assign answer_data = &(bank_data | ~stage_banks[2]) & ~polluted;
  assign pending = |(bank_pending & stage_banks[2]);
  // the head's answer completes when answer_ok and the output buffer has
  // room; tex_replay_return joins the two, since texel_ready is in the room
  assign answer_ok = answer_valid & answer_data;
  assign fail = answer_valid & ~complete;

  assign answer_banks = stage_banks[2];
  assign answer_rows = stage_rows[2];
  assign answer_live_mask = stage_live_mask[2];
  assign answer_tag = stage_tag[2];
  assign answer_last = stage_last[2];

  // issue decision
  assign can_issue = episode & staged & issue_room & (~waiting | wake);
  assign retry = can_issue & waiting;
  assign issue = can_issue & ~fail;

  // read ahead, with the row word taken from the write port when it is written now
  always_comb begin
    if (!episode) begin
      read_pointer = head;
    end else if (can_issue) begin
      read_pointer = issue_pointer + 8'd1;
    end else begin
      read_pointer = issue_pointer;
    end
  end

  assign written_ahead = write_pointer - read_pointer;
  assign available = (written_ahead != 8'd0) & (~written_ahead[7] | (written_ahead == 8'd128));
  assign bypass_hit = rows_write & (read_pointer == write_pointer);
  assign fifo_read = available | bypass_hit;
  assign fifo_read_addr = read_pointer[6:0];
  assign fifo_bypass = bypass_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pointer <= '0;
      staged <= 1'b0;
    end else begin
      if (fail) begin
        issue_pointer <= head;
      end else begin
        issue_pointer <= read_pointer;
      end
      staged <= (available | bypass_hit) & ~fail;
    end
  end

  // wait and wake-up flag, a set in the cycle of a retry wins
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      wake <= 1'b0;
    end else begin
      if (!episode) begin
        waiting <= 1'b0;
      end else if (fail) begin
        waiting <= 1'b1;
      end else if (retry) begin
        waiting <= 1'b0;
      end
      wake <= fill_write | (|bank_busy) | (fail & ~pending) | (wake & ~retry);
    end
  end

  // read register to the banks
  tex_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (can_issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    rd_seq <= issue_pointer[6:0];
    rd_row <= record_rows;
    rd_lanes <= record_lanes;
    rd_taps <= bank_taps;
    issue_banks <= record_banks;
    issue_live_mask <= record_live_mask;
    issue_tag <= record_tag;
    issue_last <= record_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      rd_valid <= '0;
    end else begin
      issue_valid <= issue;
      rd_valid <= issue ? record_banks : 4'b0000;
    end
  end

  // records in flight, a failed head discards every younger one
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue_valid} & {3{~fail}};
    end
  end

  always_ff @(posedge clk) begin
    stage_seq[0] <= rd_seq;
    stage_banks[0] <= issue_banks;
    stage_rows[0] <= rd_row;
    stage_live_mask[0] <= issue_live_mask;
    stage_tag[0] <= issue_tag;
    stage_last[0] <= issue_last;
    for (int stage = 1; stage < 3; stage++) begin
      stage_seq[stage] <= stage_seq[stage-1];
      stage_banks[stage] <= stage_banks[stage-1];
      stage_rows[stage] <= stage_rows[stage-1];
      stage_live_mask[stage] <= stage_live_mask[stage-1];
      stage_tag[stage] <= stage_tag[stage-1];
      stage_last[stage] <= stage_last[stage-1];
    end
  end

endmodule
