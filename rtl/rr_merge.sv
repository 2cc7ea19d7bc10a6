module rr_merge (
  input  logic          clk,
  input  logic          rst,

  input  logic          disp_valid,
  input  logic [6:0]    disp_seq,
  input  logic [3:0]    disp_banks,
  input  logic          disp_live,
  input  logic [3:0]    disp_live_mask,
  input  logic [3:0]    disp_tag,
  input  logic          disp_last,

  input  logic [3:0]    res_valid,
  input  logic [27:0]   res_seq,
  input  logic [3:0]    res_data,
  input  logic [2047:0] tap_data,

  input  logic          episode,
  input  logic [6:0]    head_seq,

  output logic [511:0]  merged_data,
  output logic          take_base,
  output logic          live_due,
  output logic [3:0]    live_banks,
  output logic [3:0]    live_mask,
  output logic [3:0]    live_tag,
  output logic          live_last
);

  logic [2:0] stage_valid;
  logic [6:0] stage_seq       [3];
  logic [3:0] stage_banks     [3];
  logic [3:0] stage_live_mask [3];
  logic [3:0] stage_tag       [3];
  logic       stage_last      [3];
  logic [3:0] bank_ready;
  logic       banks_ready;

  // live path from dispatch to RT, only bank-cycles dispatched with live reads
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], disp_valid & disp_live};
    end
  end

  always_ff @(posedge clk) begin
    stage_seq[0] <= disp_seq;
    stage_banks[0] <= disp_banks;
    stage_live_mask[0] <= disp_live_mask;
    stage_tag[0] <= disp_tag;
    stage_last[0] <= disp_last;
    for (int stage = 1; stage < 3; stage++) begin
      stage_seq[stage] <= stage_seq[stage-1];
      stage_banks[stage] <= stage_banks[stage-1];
      stage_live_mask[stage] <= stage_live_mask[stage-1];
      stage_tag[stage] <= stage_tag[stage-1];
      stage_last[stage] <= stage_last[stage-1];
    end
  end

  assign live_banks = stage_banks[2];
  assign live_mask = stage_live_mask[2];
  assign live_tag = stage_tag[2];
  assign live_last = stage_last[2];

  // take or drop at RT; the output buffer's room, which texel_ready can
  // change late in the cycle, is joined in tex_replay_return
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ready[bank] = res_valid[bank] & res_data[bank] & (res_seq[7*bank +: 7] == stage_seq[2]);
    end
  end

  assign banks_ready = &(bank_ready | ~stage_banks[2]);
  assign live_due = stage_valid[2] & ~episode;
  assign take_base = live_due & (stage_seq[2] == head_seq) & banks_ready;

  // four-bank merge, each bank drives zero on the taps it does not serve
  assign merged_data = tap_data[511:0] | tap_data[1023:512] | tap_data[1535:1024] | tap_data[2047:1536];

endmodule
