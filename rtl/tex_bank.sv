module tex_bank #(
  parameter int WAYS = 4
) (
  input  logic         tex_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         lkp_valid,
  input  logic [15:0]  lkp_set,
  input  logic [6:0]   lkp_seq,
  input  logic [31:0]  lkp_tile,
  input  logic         lkp_live,
  input  logic [27:0]  lkp_lanes,
  input  logic [15:0]  lkp_taps,
  output logic         lkp_credit,

  output logic         res_valid,
  output logic [6:0]   res_seq,
  output logic [7:0]   res_row,
  output logic         res_miss,
  output logic [31:0]  res_tile,
  output logic         res_data,

  input  logic         rd_valid,
  input  logic [6:0]   rd_seq,
  input  logic [7:0]   rd_row,
  input  logic [27:0]  rd_lanes,
  input  logic [15:0]  rd_taps,

  output logic         tap_valid,
  output logic         tap_replay,
  output logic [6:0]   tap_seq,
  output logic [1:0]   tap_status,
  output logic [511:0] tap_data,

  input  logic         fill_valid,
  input  logic [7:0]   fill_row,
  input  logic [255:0] fill_data,

  input  logic         rel_valid,
  input  logic [7:0]   rel_row,

  input  logic         inv_req,
  output logic         inv_done
);

  // The reset is registered like the other inputs, so that it has a whole
  // cycle to fan out to the bank's flops.
  logic bank_rst_n;

  always_ff @(posedge tex_clk)
    bank_rst_n <= rst_n;

  localparam int SETS = 16;
  localparam int TAG_BITS = 26;
  localparam int ENTRY_BITS = 92;

  localparam logic [1:0] INVALID = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;
  localparam logic [1:0] STATUS_DATA = 2'd0;
  localparam logic [1:0] STATUS_PENDING = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // word position of each lane, {clamp_v, clamp_u, v[0], u[1:0]}
  // the bank bits u[2] and v[1] are dropped because the tap masks are already per bank
  logic [19:0] lkp_words;
  logic [19:0] rd_words;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lkp_words[5*lane +: 5] = {lkp_lanes[7*lane+6 -: 2], lkp_lanes[7*lane+3], lkp_lanes[7*lane +: 2]};
      rd_words[5*lane +: 5] = {rd_lanes[7*lane+6 -: 2], rd_lanes[7*lane+3], rd_lanes[7*lane +: 2]};
    end
  end

  // input registers
  logic         rd_valid_q;
  logic [6:0]   rd_seq_q;
  logic [7:0]   rd_row_q;
  logic [19:0]  rd_words_q;
  logic [15:0]  rd_taps_q;
  logic         fill_valid_q;
  logic [7:0]   fill_row_q;
  logic [255:0] fill_data_q;
  logic         rel_valid_q;
  logic [7:2]   rel_row_q;
  logic         inv_q;

  always_ff @(posedge tex_clk) begin
    if (!bank_rst_n) begin
      rd_valid_q <= 1'b0;
      fill_valid_q <= 1'b0;
      rel_valid_q <= 1'b0;
      inv_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
      fill_valid_q <= fill_valid;
      rel_valid_q <= rel_valid;
      inv_q <= inv_req;
    end
  end

  always_ff @(posedge tex_clk) begin
    rd_seq_q <= rd_seq;
    rd_row_q <= rd_row;
    rd_words_q <= rd_words;
    rd_taps_q <= rd_taps;
    fill_row_q <= fill_row;
    rel_row_q <= rel_row[7:2];
  end

  logic fill_clk;

  tex_clock_gate u_fill_gate (
    .clk         (tex_clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= fill_data;
  end

  // lookup queue
  logic                  hold;
  logic                  queue_busy;
  logic                  queue_push;
  logic                  queue_pop;
  logic [ENTRY_BITS-1:0] queue_head;
  logic                  bk1_valid;
  logic                  advance;

  assign bk1_valid = queue_busy || lkp_valid;
  assign advance = bk1_valid && !hold;
  assign queue_pop = advance && queue_busy;
  assign queue_push = lkp_valid && (queue_busy || hold);

  bank_lookup_queue #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (4)
  ) u_queue (
    .clk       (tex_clk),
    .rst_n     (bank_rst_n),
    .scan_en   (scan_en),
    .push      (queue_push),
    .pop       (queue_pop),
    .push_data ({lkp_set, lkp_seq, lkp_tile, lkp_live, lkp_words, lkp_taps}),
    .head      (queue_head),
    .busy      (queue_busy)
  );

  always_ff @(posedge tex_clk) begin
    if (!bank_rst_n) begin
      lkp_credit <= 1'b0;
    end else begin
      lkp_credit <= advance;
    end
  end

  // bk1 source
  logic [15:0] head_set;
  logic [6:0]  head_seq;
  logic [31:0] head_tile;
  logic        head_live;
  logic [19:0] head_words;
  logic [15:0] head_taps;
  logic [15:0] bk1_set_onehot;
  logic [3:0]  bk1_set;
  logic [6:0]  bk1_seq;
  logic [31:0] bk1_tile;
  logic        bk1_live;
  logic [19:0] bk1_words;
  logic [15:0] bk1_taps;

  assign {head_set, head_seq, head_tile, head_live, head_words, head_taps} = queue_head;
  assign bk1_set_onehot = queue_busy ? head_set : lkp_set;
  assign bk1_seq = queue_busy ? head_seq : lkp_seq;
  assign bk1_tile = queue_busy ? head_tile : lkp_tile;
  assign bk1_live = queue_busy ? head_live : lkp_live;
  assign bk1_words = queue_busy ? head_words : lkp_words;
  assign bk1_taps = queue_busy ? head_taps : lkp_taps;

  always_comb begin
    bk1_set = '0;
    for (int s = 0; s < SETS; s++) begin
      bk1_set |= {4{bk1_set_onehot[s]}} & 4'(s);
    end
  end

  // line array
  logic [TAG_BITS-1:0] line_tag [SETS][WAYS];
  logic [7:0]          line_state [SETS][WAYS];
  logic                line_present [SETS][WAYS];
  logic                line_zero [SETS][WAYS];
  logic [2:0]          plru [SETS];

  // bk1 tag and state read
  logic [WAYS-1:0][TAG_BITS-1:0] read_tag;
  logic [7:0]                    read_line_state [WAYS];
  logic [WAYS-1:0][1:0]          read_state;
  logic [WAYS-1:0]               read_present;
  logic [2:0]                    read_plru;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_tag[w] = '0;
      read_line_state[w] = '0;
      read_present[w] = 1'b0;
      for (int s = 0; s < SETS; s++) begin
        read_tag[w] |= {TAG_BITS{bk1_set_onehot[s]}} & line_tag[s][w];
        read_line_state[w] |= {8{bk1_set_onehot[s]}} & line_state[s][w];
        read_present[w] |= bk1_set_onehot[s] & line_present[s][w];
      end
      read_state[w] = '0;
      for (int k = 0; k < 4; k++) begin
        read_state[w] |= {2{bk1_tile[1:0] == 2'(k)}} & read_line_state[w][2*k +: 2];
      end
    end
    read_plru = '0;
    for (int s = 0; s < SETS; s++) begin
      read_plru |= {3{bk1_set_onehot[s]}} & plru[s];
    end
  end

  // bk2 registers, held in place while the lookup waits for a free way
  logic                          b2_valid;
  logic [15:0]                   b2_set_onehot;
  logic [3:0]                    b2_set;
  logic [6:0]                    b2_seq;
  logic [31:0]                   b2_tile;
  logic                          b2_live;
  logic [19:0]                   b2_words;
  logic [15:0]                   b2_taps;
  logic [WAYS-1:0][TAG_BITS-1:0] snap_tag;
  logic [WAYS-1:0][1:0]          snap_state;
  logic [WAYS-1:0]               snap_present;
  logic [2:0]                    snap_plru;
  logic                          bypass_valid;
  logic [WAYS-1:0]               bypass_line;
  logic [WAYS-1:0]               bypass_allocate;
  logic [WAYS-1:0]               bypass_pending;
  logic                          bypass_equal;
  logic [2:0]                    bypass_plru;

  logic            same_set;
  logic            same_sector;
  logic            same_tag;
  logic [WAYS-1:0] way_onehot;
  logic            any_hit;
  logic            miss;
  logic [2:0]      plru_next;

  assign same_set = |(bk1_set_onehot & b2_set_onehot);
  assign same_sector = bk1_tile[1:0] == b2_tile[1:0];
  assign same_tag = bk1_tile[31:6] == b2_tile[31:6];

  always_ff @(posedge tex_clk) begin
    if (!bank_rst_n) begin
      b2_valid <= 1'b0;
    end else if (!hold) begin
      b2_valid <= bk1_valid;
    end
  end

  // the previous lookup's update reaches this one by bypass, because bk1 read the set before it was written
  logic bk2_clk;

  tex_clock_gate u_bk2_gate (
    .clk         (tex_clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (bk2_clk)
  );

  always_ff @(posedge bk2_clk) begin
    b2_set_onehot <= bk1_set_onehot;
    b2_set <= bk1_set;
    b2_seq <= bk1_seq;
    b2_tile <= bk1_tile;
    b2_live <= bk1_live;
    b2_words <= bk1_words;
    b2_taps <= bk1_taps;
    snap_tag <= read_tag;
    snap_state <= read_state;
    snap_present <= read_present;
    snap_plru <= read_plru;
    bypass_valid <= b2_valid && same_set;
    bypass_line <= {WAYS{b2_valid && same_set}} & way_onehot;
    bypass_allocate <= {WAYS{b2_valid && same_set && !any_hit}} & way_onehot;
    bypass_pending <= {WAYS{b2_valid && same_set && miss && same_sector}} & way_onehot;
    bypass_equal <= same_tag;
    bypass_plru <= plru_next;
  end

  // bk2 line view
  logic [WAYS-1:0][1:0] view_state;
  logic [WAYS-1:0]      view_present;
  logic [WAYS-1:0]      view_equal;
  logic [2:0]           view_plru;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (bypass_pending[w]) begin
        view_state[w] = PENDING;
      end else if (bypass_allocate[w]) begin
        view_state[w] = INVALID;
      end else begin
        view_state[w] = snap_state[w];
      end
      view_present[w] = bypass_line[w] || snap_present[w];
      view_equal[w] = bypass_allocate[w] ? bypass_equal : ~|(snap_tag[w] ^ b2_tile[31:6]);
    end
    view_plru = bypass_valid ? bypass_plru : snap_plru;
  end

  // tag compare
  logic [WAYS-1:0] hit;
  logic [1:0]      hit_state;

  assign hit = view_equal & view_present;
  assign any_hit = |hit;

  always_comb begin
    hit_state = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_state |= {2{hit[w]}} & view_state[w];
    end
  end

  // victim, read live so that a release is seen at once
  logic [WAYS-1:0] free;
  logic            any_free;
  logic [1:0]      plru_way;
  logic [WAYS-1:0] plru_onehot;
  logic [WAYS-1:0] lowest_free;
  logic [WAYS-1:0] victim;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      free[w] = 1'b0;
      for (int s = 0; s < SETS; s++) begin
        free[w] |= b2_set_onehot[s] & line_zero[s][w];
      end
    end
  end

  assign any_free = |free;

  always_comb begin
    if (!view_plru[0]) begin
      plru_way = {1'b0, view_plru[1]};
    end else if (WAYS == 4) begin
      plru_way = {1'b1, view_plru[2]};
    end else begin
      plru_way = 2'd2;
    end
    for (int w = 0; w < WAYS; w++) begin
      plru_onehot[w] = plru_way == 2'(w);
      lowest_free[w] = free[w] && !(|(free & WAYS'((1 << w) - 1)));
    end
  end

  assign victim = |(plru_onehot & free) ? plru_onehot : lowest_free;

  // way select
  logic       fire;
  logic       allocate;
  logic       valid_hit;
  logic [1:0] way;

  assign way_onehot = hit | ({WAYS{!any_hit}} & victim);
  assign hold = b2_valid && !any_hit && !any_free;
  assign fire = b2_valid && !hold;
  assign allocate = fire && !any_hit;
  assign miss = fire && !(any_hit && |hit_state);
  assign valid_hit = b2_valid && any_hit && hit_state[1];

  always_comb begin
    way = '0;
    for (int w = 0; w < WAYS; w++) begin
      way |= {2{way_onehot[w]}} & 2'(w);
    end
  end

  assign plru_next[0] = !way[1];
  assign plru_next[1] = way[1] ? view_plru[1] : !way[0];
  // with three ways the right branch is way 2 alone and its bit stays zero
  assign plru_next[2] = WAYS == 4 && (way[1] ? !way[0] : view_plru[2]);

  // line updates
  logic [3:0] lookup_sector;
  logic [3:0] fill_sector;

  always_comb begin
    lookup_sector = '0;
    lookup_sector[b2_tile[1:0]] = 1'b1;
    fill_sector = '0;
    fill_sector[fill_row_q[1:0]] = 1'b1;
  end

  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic select;
      logic line_fill;
      logic line_release;

      assign select = fire && b2_set_onehot[s] && way_onehot[w];
      assign line_fill = fill_valid_q && fill_row_q[7:2] == 6'(4 * s + w);
      assign line_release = rel_valid_q && rel_row_q[7:2] == 6'(4 * s + w);

      bank_line u_line (
        .clk       (tex_clk),
        .rst_n     (bank_rst_n),
        .scan_en   (scan_en),
        .clear     (inv_q),
        .allocate  (allocate && b2_set_onehot[s] && way_onehot[w]),
        .tag_in    (b2_tile[31:6]),
        .pending   ({4{select && miss}} & lookup_sector),
        .fill      ({4{line_fill}} & fill_sector),
        .increment (select),
        .decrement (line_release),
        .tag       (line_tag[s][w]),
        .state     (line_state[s][w]),
        .present   (line_present[s][w]),
        .zero      (line_zero[s][w])
      );
    end

    always_ff @(posedge tex_clk) begin
      if (!bank_rst_n) begin
        plru[s] <= '0;
      end else if (fire && b2_set_onehot[s]) begin
        plru[s] <= plru_next;
      end
    end
  end

  // data macro port, fill first, then replay read, then live read
  logic         live_read;
  logic         replay_ready;
  logic [7:0]   live_row;
  logic         mem_enable;
  logic [7:0]   mem_addr;
  logic [255:0] mem_rdata;

  assign live_read = valid_hit && b2_live && !fill_valid_q && !rd_valid_q;
  assign live_row = {b2_set, way, b2_tile[1:0]};

  // a live read is always a hit, so the macro address takes the hit way and skips the victim logic
  logic [1:0] hit_way;

  always_comb begin
    hit_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_way |= {2{hit[w]}} & 2'(w);
    end
  end

  assign mem_enable = fill_valid_q || rd_valid_q || live_read;

  always_comb begin
    if (fill_valid_q) begin
      mem_addr = fill_row_q;
    end else if (rd_valid_q) begin
      mem_addr = rd_row_q;
    end else begin
      mem_addr = {b2_set, hit_way, b2_tile[1:0]};
    end
  end

  always_comb begin
    replay_ready = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int k = 0; k < 4; k++) begin
          replay_ready |= rd_row_q == 8'(16 * s + 4 * w + k) && line_state[s][w][2*k+1];
        end
      end
    end
  end

  tex_sram_256x128 u_mem_low (
    .clk    (tex_clk),
    .enable (mem_enable),
    .write  (fill_valid_q),
    .addr   (mem_addr),
    .wdata  (fill_data_q[127:0]),
    .rdata  (mem_rdata[127:0])
  );

  tex_sram_256x128 u_mem_high (
    .clk    (tex_clk),
    .enable (mem_enable),
    .write  (fill_valid_q),
    .addr   (mem_addr),
    .wdata  (fill_data_q[255:128]),
    .rdata  (mem_rdata[255:128])
  );

  // tap word select
  logic [19:0]  select_words;
  logic [15:0]  select_taps;
  logic         select_read;
  logic [127:0] word_select;

  assign select_words = rd_valid_q ? rd_words_q : b2_words;
  assign select_taps = rd_valid_q ? rd_taps_q : b2_taps;
  assign select_read = rd_valid_q ? (!fill_valid_q && replay_ready) : live_read;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < 4; j++) begin
        logic [4:0] position;
        logic [1:0] x;
        logic       y;

        position = select_words[5*lane +: 5];
        x = position[1:0] + 2'(j % 2 == 1 && !position[3]);
        y = position[2] ^ (j / 2 == 1 && !position[4]);
        word_select[8*(4*lane+j) +: 8] = {8{select_taps[4*lane+j] && select_read}} & (8'd1 << {y, x});
      end
    end
  end

  // bk3 registers
  logic         b3_res_valid;
  logic [6:0]   b3_res_seq;
  logic [7:0]   b3_res_row;
  logic         b3_res_miss;
  logic [31:0]  b3_res_tile;
  logic         b3_res_data;
  logic         b3_tap_valid;
  logic         b3_tap_replay;
  logic [6:0]   b3_tap_seq;
  logic [1:0]   b3_tap_status;
  logic [127:0] b3_word_select;

  always_ff @(posedge tex_clk) begin
    if (!bank_rst_n) begin
      b3_res_valid <= 1'b0;
      b3_tap_valid <= 1'b0;
    end else begin
      b3_res_valid <= fire;
      b3_tap_valid <= rd_valid_q || live_read;
    end
  end

  always_ff @(posedge tex_clk) begin
    b3_res_seq <= b2_seq;
    b3_res_row <= live_row;
    b3_res_miss <= miss;
    b3_res_tile <= b2_tile;
    b3_res_data <= live_read;
    b3_tap_replay <= rd_valid_q;
    b3_tap_seq <= rd_valid_q ? rd_seq_q : b2_seq;
    if (!rd_valid_q || (!fill_valid_q && replay_ready)) begin
      b3_tap_status <= STATUS_DATA;
    end else if (fill_valid_q) begin
      b3_tap_status <= STATUS_BUSY;
    end else begin
      b3_tap_status <= STATUS_PENDING;
    end
    b3_word_select <= word_select;
  end

  // tap select
  logic [511:0] tap_next;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      tap_next[32*t +: 32] = '0;
      for (int word = 0; word < 8; word++) begin
        tap_next[32*t +: 32] |= {32{b3_word_select[8*t+word]}} & mem_rdata[32*word +: 32];
      end
    end
  end

  // output registers
  always_ff @(posedge tex_clk) begin
    if (!bank_rst_n) begin
      res_valid <= 1'b0;
      tap_valid <= 1'b0;
      inv_done <= 1'b0;
    end else begin
      res_valid <= b3_res_valid;
      tap_valid <= b3_tap_valid;
      inv_done <= inv_q;
    end
  end

  always_ff @(posedge tex_clk) begin
    res_seq <= b3_res_seq;
    res_row <= b3_res_row;
    res_miss <= b3_res_miss;
    res_tile <= b3_res_tile;
    res_data <= b3_res_data;
    tap_replay <= b3_tap_replay;
    tap_seq <= b3_tap_seq;
    tap_status <= b3_tap_status;
  end

  logic tap_clk;

  // the taps go back to zero after each answer and in reset, because the top
  // merges the four banks with a plain OR
  tex_clock_gate u_tap_gate (
    .clk         (tex_clk),
    .enable      (b3_tap_valid | tap_valid | ~bank_rst_n),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (b3_tap_valid && bank_rst_n)
      tap_data <= tap_next;
    else
      tap_data <= '0;
  end

endmodule
