module fe_dispatch (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 valid,
  input  logic [3:0][3:0][15:0] sector,
  input  logic [3:0][3:0]      used,
  input  logic [3:0]           last_cycle,
  input  logic [15:0][1:0]     tap_rank,
  input  logic [3:0]           serve,
  input  logic [3:0][6:0]      position,
  input  logic [3:0]           live_mask,
  input  logic [3:0]           tag,
  input  logic                 last_pass,
  input  logic [31:0]          row_base,
  output logic                 hold,

  input  logic [3:0]           bank_credit,
  input  logic                 room,
  input  logic                 live,
  input  logic                 pause,

  output logic                 disp_valid,
  output logic [6:0]           disp_seq,
  output logic [3:0]           disp_banks,
  output logic                 disp_live,
  output logic [27:0]          disp_lanes,
  output logic [15:0]          disp_taps,
  output logic [3:0]           disp_live_mask,
  output logic [3:0]           disp_tag,
  output logic                 disp_last,
  output logic [63:0]          disp_set,
  output logic [127:0]         disp_tile,
  output logic [63:0]          disp_bank_taps
);

  logic [3:0]      bank_cycle;
  logic            final_cycle;
  logic [3:0]      bank_used;
  logic [3:0][2:0] credit;
  logic [3:0]      credit_ok;
  logic            fire;
  logic [6:0]      sequence_number;

  // bank-cycle within the pass, one-hot
  assign final_cycle = |(bank_cycle & last_cycle);

  for (genvar bank = 0; bank < 4; bank++) begin : g_used
    assign bank_used[bank] = |(bank_cycle & used[bank]);
    assign credit_ok[bank] = ~bank_used[bank] | (credit[bank] != 3'd0);
  end

  assign fire = valid & room & ~pause & (&credit_ok);
  assign hold = valid & ~(fire & final_cycle);

  // bank credits
  for (genvar bank = 0; bank < 4; bank++) begin : g_credit
    logic spend;

    assign spend = fire & bank_used[bank];

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[bank] <= 3'd4;
      end else if (bank_credit[bank] & ~spend) begin
        credit[bank] <= credit[bank] + 3'd1;
      end else if (~bank_credit[bank] & spend) begin
        credit[bank] <= credit[bank] - 3'd1;
      end
    end
  end

  // tile addresses and one-hot sets
  // The offset is below 2^16, so only its carry reaches the upper half, which is
  // prepared both ways together with its share of the set fold.
  logic [15:0] high;
  logic [15:0] high_next;
  logic [3:0]  high_fold;
  logic [3:0]  high_next_fold;
  logic [15:0] high_sum_unused;
  logic        high_carry_unused;
  logic        high_carry_plus_unused;

  assign high = row_base[31:16];

  fe_prefix_add #(.WIDTH(16)) u_high (
    .a              (high),
    .b              (16'd0),
    .sum            (high_sum_unused),
    .sum_plus_one   (high_next),
    .carry          (high_carry_unused),
    .carry_plus_one (high_carry_plus_unused)
  );

  assign high_fold = {high[1:0], 2'b00} ^ high[5:2] ^ high[9:6] ^ high[13:10] ^ {2'b00, high[15:14]};
  assign high_next_fold = {high_next[1:0], 2'b00} ^ high_next[5:2] ^ high_next[9:6] ^ high_next[13:10] ^ {2'b00, high_next[15:14]};

  logic [3:0][31:0] tile;
  logic [3:0][15:0] set_onehot;

  for (genvar bank = 0; bank < 4; bank++) begin : g_tile
    logic [15:0] offset;
    logic [15:0] low;
    logic [15:0] low_plus_unused;
    logic        low_carry;
    logic        low_carry_plus_unused;
    logic [3:0]  set;

    assign offset = ({16{bank_cycle[0]}} & sector[bank][0]) | ({16{bank_cycle[1]}} & sector[bank][1]) | ({16{bank_cycle[2]}} & sector[bank][2]) | ({16{bank_cycle[3]}} & sector[bank][3]);

    fe_prefix_add #(.WIDTH(16)) u_low (
      .a              (row_base[15:0]),
      .b              (offset),
      .sum            (low),
      .sum_plus_one   (low_plus_unused),
      .carry          (low_carry),
      .carry_plus_one (low_carry_plus_unused)
    );

    assign tile[bank] = {low_carry ? high_next : high, low};
    assign set = low[5:2] ^ low[9:6] ^ low[13:10] ^ {2'b00, low[15:14]} ^ (low_carry ? high_next_fold : high_fold);

    for (genvar index = 0; index < 16; index++) begin : g_set
      assign set_onehot[bank][index] = (set == 4'(index));
    end
  end

  // tap bits of this bank-cycle and their banks
  logic [15:0]      taps;
  logic [3:0][15:0] bank_taps;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0][1:0] tap_bank;

    fe_tap_bank u_tap_bank (
      .position (position[lane]),
      .bank     (tap_bank)
    );

    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      localparam int T = 4 * lane + tap;

      assign taps[T] = serve[lane] & bank_cycle[tap_rank[T]];

      for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        assign bank_taps[bank][T] = taps[T] & (tap_bank[tap] == 2'(bank));
      end
    end
  end

  // bank-cycle counter and sequence number, which advance only when a
  // bank-cycle is dispatched; their gate also opens in reset, which clears
  // them.
  logic count_clk;

  tex_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (fire | rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // The dispatch register loads whenever stage 4 holds a quad, dispatched or
  // not: every user takes its fields only with disp_valid or disp_banks,
  // which follow fire. Its gate's enable is then a register output. Gated by
  // fire, the enable reached the gate's 41 copies beside the 326 dispatch
  // registers 184 ps late with equal clocks (run top-cts-08).
  logic dispatch_clk;

  tex_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
      disp_banks <= 4'd0;
    end else begin
      disp_valid <= fire;
      disp_banks <= fire ? bank_used : 4'd0;
    end
  end

  always_ff @(posedge count_clk) begin
    if (rst) begin
      bank_cycle <= 4'b0001;
      sequence_number <= 7'd0;
    end else begin
      bank_cycle <= final_cycle ? 4'b0001 : {bank_cycle[2:0], 1'b0};
      sequence_number <= sequence_number + 7'd1;
    end
  end

  always_ff @(posedge dispatch_clk) begin
    disp_seq <= sequence_number;
    disp_live <= live;
    disp_lanes <= position;
    disp_taps <= taps;
    disp_live_mask <= live_mask;
    disp_tag <= tag;
    disp_last <= last_pass & final_cycle;
    disp_set <= set_onehot;
    disp_tile <= tile;
    disp_bank_taps <= bank_taps;
  end

endmodule
