module rr_output_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         port_open,

  input  logic         write,
  input  logic         write_base,
  input  logic         write_term,
  input  logic         write_last,
  input  logic [511:0] write_data,
  input  logic [3:0]   write_live_mask,
  input  logic [3:0]   write_tag,

  output logic         room_free,
  output logic         room_leaving,
  output logic         issue_room,

  output logic         texel_valid,
  input  logic         texel_ready,
  output logic [519:0] texel_data,
  output logic         beat_done
);

  logic [1:0]   valid;
  logic         write_entry;
  logic         read_entry;
  logic         building;

  // the write entry also serves as the beat accumulator, so a quad of several
  // bank-cycles is ORed in place until its last bank-cycle marks it valid
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic         entry_clk;
    logic         entry_write;
    logic [519:0] beat;

    // write & (write_entry == index), with texel_ready one cell from the gate
    tex_late_select u_write (
      .late (texel_ready),
      .term (write_term & (write_entry == 1'(index))),
      .base (write_base & (write_entry == 1'(index))),
      .y    (entry_write)
    );

    tex_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat[511:0] <= write_data | (beat[511:0] & {512{building}});
      beat[519:512] <= {write_tag, write_live_mask};
    end
  end

  // with both entries full the write entry is the one being read, so a beat
  // leaving in this cycle frees it: the room is room_free | (room_leaving &
  // texel_ready), which the users join by tex_late_select
  assign texel_valid = valid[read_entry] & port_open;
  assign beat_done = texel_valid & texel_ready;
  assign room_free = ~valid[write_entry];
  assign room_leaving = texel_valid;
  assign issue_room = ~valid[write_entry];
  assign texel_data = read_entry ? g_entry[1].beat : g_entry[0].beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      building <= 1'b0;
    end else begin
      if (beat_done) begin
        valid[read_entry] <= 1'b0;
        read_entry <= ~read_entry;
      end
      if (write) begin
        building <= ~write_last;
        if (write_last) begin
          valid[write_entry] <= 1'b1;
          write_entry <= ~write_entry;
        end
      end
    end
  end

endmodule
