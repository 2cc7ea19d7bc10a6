module regs_sequencer #(
  parameter logic [7:0] INFO_LINES = 8'd64,
  parameter logic [7:0] INFO_CREDITS = 8'd16
) (
  input  logic         tex_clk,
  input  logic         tex_rst,
  input  logic         port_open,
  output logic         settled,

  input  logic         request,
  input  logic         request_write,
  input  logic [7:0]   request_addr,
  input  logic [31:0]  request_wdata,
  output logic         ack,
  output logic [31:0]  rdata,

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

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    READ,
    DRAIN,
    INVALIDATE,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  // settled rises four cycles after the port opens, so even the shortest
  // reset holds it low for eight cycles, longer than a cfg_clk cycle plus the
  // crossing delay, and cfg_clk always sees it low
  logic [1:0] open_count;

  always_ff @(posedge tex_clk) begin
    if (!port_open) begin
      open_count <= '0;
      settled <= 1'b0;
    end else begin
      if (open_count != 2'd3) begin
        open_count <= open_count + 2'd1;
      end
      settled <= open_count == 2'd3;
    end
  end

  // request from cfg_clk
  logic request_seen;

  tex_sync #(.WIDTH(1)) u_request_sync (
    .clk      (tex_clk),
    .rst      (tex_rst),
    .async_in (request),
    .sync_out (request_seen)
  );

  // A request still high after a tex_clk reset may be one whose acknowledge
  // the requester has already seen, so after a reset a request is taken only
  // once it has been seen low. The cfg_clk side drops and raises again any
  // request that meets a reset.
  logic armed;

  always_ff @(posedge tex_clk) begin
    if (tex_rst) begin
      armed <= 1'b0;
    end else if (settled && !request_seen) begin
      armed <= 1'b1;
    end
  end

  // operation capture, qualified by the synchronized request
  logic        capture;
  logic        op_write;
  logic [7:0]  op_addr;
  logic [31:0] op_wdata;

  assign capture = (state == IDLE) & request_seen & armed & port_open;

  always_ff @(posedge tex_clk) begin
    if (tex_rst) begin
      op_write <= 1'b0;
      op_addr <= '0;
    end else if (capture) begin
      op_write <= request_write;
      op_addr <= request_addr;
    end
  end

  always_ff @(posedge tex_clk) begin
    if (capture) begin
      op_wdata <= request_wdata;
    end
  end

  assign desc_addr = op_addr[5:0];
  assign desc_wdata = op_wdata;

  // register decode
  logic        is_desc;
  logic        is_info;
  logic        is_invalidate;
  logic [1:0]  field;
  logic [31:0] desc_value;

  assign field = op_addr[1:0];
  assign is_desc = op_addr[7:6] == 2'b00;
  assign is_info = op_addr == 8'h41;
  assign is_invalidate = op_write & (op_addr == 8'h40) & op_wdata[0];

  always_comb begin
    case (field)
      2'd1: desc_value = {18'b0, desc_rdata[13:0]};
      2'd3: desc_value = '0;
      default: desc_value = desc_rdata;
    endcase
  end

  // The read word has no reset, so it stays still through a tex_clk reset
  // while cfg_clk may take it. It is written only after a capture.
  // desc_rdata is taken two cycles after desc_addr changes, which allows a
  // registered read in the front end.
  always_ff @(posedge tex_clk) begin
    if (!tex_rst) begin
      if (state == EXECUTE) begin
        rdata <= (!op_write && is_info) ? {16'b0, INFO_CREDITS, INFO_LINES} : '0;
      end else if (state == READ) begin
        rdata <= desc_value;
      end
    end
  end

  // quads in flight
  logic [7:0] in_flight;

  always_ff @(posedge tex_clk) begin
    if (tex_rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 8'(quad_accept) - 8'(beat_done);
    end
  end

  // the drain must hold for two cycles in a row, so that releases and
  // miss table updates still in flight land before inv_req. quad_accept
  // counts too, because quad_ready falls a cycle after accept_stop rises.
  logic quiet;
  logic quiet_before;
  logic [3:0] done_seen;
  logic dropped;

  assign quiet = (in_flight == '0) & ~quad_accept & miss_idle;

  // sequence
  always_ff @(posedge tex_clk) begin
    if (tex_rst) begin
      state <= IDLE;
      ack <= 1'b0;
      desc_write <= 1'b0;
      accept_stop <= 1'b0;
      inv_req <= 1'b0;
      quiet_before <= 1'b0;
      done_seen <= '0;
      dropped <= 1'b0;
    end else begin
      desc_write <= 1'b0;
      inv_req <= 1'b0;

      // a request that falls before the operation ends is not acknowledged
      if (state == IDLE) begin
        dropped <= 1'b0;
      end else if (!request_seen) begin
        dropped <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (capture) begin
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (is_invalidate) begin
            accept_stop <= 1'b1;
            quiet_before <= 1'b0;
            state <= DRAIN;
          end else if (!op_write && is_desc) begin
            state <= READ;
          end else begin
            desc_write <= op_write & is_desc & (field != 2'd3);
            state <= FINISH;
          end
        end

        READ: begin
          state <= FINISH;
        end

        DRAIN: begin
          quiet_before <= quiet;
          if (quiet && quiet_before) begin
            inv_req <= 1'b1;
            done_seen <= '0;
            state <= INVALIDATE;
          end
        end

        INVALIDATE: begin
          done_seen <= done_seen | inv_done;
          if ((done_seen | inv_done) == 4'hf) begin
            accept_stop <= 1'b0;
            state <= FINISH;
          end
        end

        // no acknowledge rises while the port is closed
        FINISH: begin
          if (dropped || !request_seen) begin
            state <= IDLE;
          end else if (port_open) begin
            ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_seen) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
