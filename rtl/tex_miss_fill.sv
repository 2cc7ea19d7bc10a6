module tex_miss_fill #(
  parameter int L2_CREDITS = 16
) (
  input  logic          tex_clk,
  input  logic          rst,
  input  logic          port_open,
  input  logic          scan_en,

  input  logic          disp_valid,
  input  logic [3:0]    disp_banks,
  output logic          room_miss,

  input  logic [3:0]    res_valid,
  input  logic [31:0]   res_row,
  input  logic [3:0]    res_miss,
  input  logic [127:0]  res_tile,

  output logic          l2_req_valid,
  output logic [39:0]   l2_req_data,
  input  logic          l2_req_credit,
  input  logic          l2_fill_valid,
  input  logic [5:0]    l2_fill_slot,
  input  logic [255:0]  l2_fill_data,

  output logic [3:0]    fill_valid,
  output logic [7:0]    fill_row,
  output logic [255:0]  fill_data,
  output logic          fill_write,

  output logic          idle
);

  // Lookup results, registered at the input with the misses already packed
  // in bank order. The packing sits ahead of the register, where the paths
  // from the bank outputs had 198.9 ps or more to spare; behind it, the
  // misses reached the request queue's entries and the slot table's entries
  // through it and missed by up to 47.1 and 60.3 ps at the slow corner
  // (sign-off's timing on top-route-04). The register holds the same values
  // a cycle later as the packing behind it did, so nothing downstream changes.
  logic [3:0]   result_valid;
  logic [3:0]   result_miss;
  logic [3:0]   arriving_miss;

  logic [3:0]   alloc_valid;
  logic [39:0]  alloc_entry;
  logic [7:0]   alloc_bank;
  logic [127:0] alloc_tile;
  logic [23:0]  alloc_slot;
  logic [3:0]   pack_valid;
  logic [39:0]  pack_entry;
  logic [7:0]   pack_bank;
  logic [127:0] pack_tile;
  logic [2:0]   pack_count;

  assign arriving_miss = res_valid & res_miss;

  // each position is written at a fixed index, because a write at the running
  // index becomes a negative-base part select in the yosys netlist, and that
  // select is evaluated as if its base were zero by verilator
  always_comb begin
    logic [1:0] position;
    position = '0;
    pack_entry = '0;
    pack_bank = '0;
    pack_tile = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < 4; k++) begin
        if (arriving_miss[bank] && position == 2'(k)) begin
          pack_entry[10*k+:10] = {2'(bank), res_row[8*bank+:8]};
          pack_bank[2*k+:2] = 2'(bank);
          pack_tile[32*k+:32] = res_tile[32*bank+:32];
        end
      end
      position = position + 2'(arriving_miss[bank]);
    end
  end

  assign pack_count = 3'(arriving_miss[0]) + 3'(arriving_miss[1]) + 3'(arriving_miss[2]) + 3'(arriving_miss[3]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pack_valid[k] = pack_count > 3'(k);
    end
  end

  always_ff @(posedge tex_clk) begin
    if (rst) begin
      result_valid <= '0;
      result_miss <= '0;
      alloc_valid <= '0;
    end else begin
      result_valid <= res_valid;
      result_miss <= arriving_miss;
      alloc_valid <= pack_valid;
    end
  end

  always_ff @(posedge tex_clk) begin
    alloc_entry <= pack_entry;
    alloc_bank <= pack_bank;
    alloc_tile <= pack_tile;
  end

  // slot table
  logic        release_valid;
  logic [5:0]  release_slot;
  logic [63:0] lookup_select;
  logic [9:0]  lookup_entry;
  logic        table_empty;

  miss_slot_table u_table (
    .tex_clk       (tex_clk),
    .rst           (rst),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .alloc_slot    (alloc_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .lookup_select (lookup_select),
    .lookup_entry  (lookup_entry),
    .empty         (table_empty)
  );

  // request queue, entry = {slot, tile, bank}
  logic [135:0] push_address;
  logic [39:0]  queue_head;
  logic         queue_empty;
  logic         send;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      push_address[34*k+:34] = {alloc_tile[32*k+:32], alloc_bank[2*k+:2]};
    end
  end

  miss_request_queue u_queue (
    .tex_clk      (tex_clk),
    .rst          (rst),
    .push_valid   (alloc_valid),
    .push_address (push_address),
    .push_slot    (alloc_slot),
    .pop          (send),
    .head         (queue_head),
    .empty        (queue_empty)
  );

  // l2 credits and request register
  localparam int CREDIT_BITS = $clog2(L2_CREDITS + 1);

  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credits;
  logic                   request_valid;

  assign send = ~queue_empty & (credits != '0) & port_open;

  always_ff @(posedge tex_clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      credits <= CREDIT_BITS'(L2_CREDITS);
      request_valid <= 1'b0;
    end else begin
      credit_return <= l2_req_credit & port_open;
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(send);
      request_valid <= send;
    end
  end

  always_ff @(posedge tex_clk) begin
    if (send) begin
      l2_req_data <= queue_head;
    end
  end

  assign l2_req_valid = request_valid & port_open;

  // fill buffer and fill bus
  logic fill_busy;

  miss_fill_engine u_fill (
    .tex_clk       (tex_clk),
    .rst           (rst),
    .port_open     (port_open),
    .scan_en       (scan_en),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_slot  (l2_fill_slot),
    .l2_fill_data  (l2_fill_data),
    .lookup_select (lookup_select),
    .lookup_entry  (lookup_entry),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .fill_valid    (fill_valid),
    .fill_row      (fill_row),
    .fill_data     (fill_data),
    .fill_write    (fill_write),
    .busy          (fill_busy)
  );

  // miss reservations
  logic [2:0] reserve_count;
  logic [2:0] hit_count;
  logic [6:0] slot_room;
  logic [6:0] slot_room_next;
  logic [6:0] queue_room;
  logic [6:0] queue_room_next;

  // slot_room and queue_room hold free slots or entries minus reservations.
  // room_miss is taken from their next values, so it counts every dispatch
  // up to the cycle before the one that reads it.
  always_comb begin
    reserve_count = '0;
    hit_count = '0;
    for (int bank = 0; bank < 4; bank++) begin
      reserve_count = reserve_count + 3'(disp_valid & disp_banks[bank]);
      hit_count = hit_count + 3'(result_valid[bank] && !result_miss[bank]);
    end
  end

  assign slot_room_next = slot_room - 7'(reserve_count) + 7'(hit_count) + 7'(release_valid);
  assign queue_room_next = queue_room - 7'(reserve_count) + 7'(hit_count) + 7'(send);

  always_ff @(posedge tex_clk) begin
    if (rst) begin
      slot_room <= 7'd64;
      queue_room <= 7'd32;
      room_miss <= 1'b1;
    end else begin
      slot_room <= slot_room_next;
      queue_room <= queue_room_next;
      room_miss <= (slot_room_next >= 7'd8) & (queue_room_next >= 7'd8);
    end
  end

  // idle
  always_ff @(posedge tex_clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= table_empty & ~(|result_miss) & queue_empty & ~fill_busy;
    end
  end

endmodule
