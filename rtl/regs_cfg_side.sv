module regs_cfg_side (
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         cfg_port_open,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic         request,
  output logic         request_write,
  output logic [7:0]   request_addr,
  output logic [31:0]  request_wdata,
  input  logic         tex_ack,
  input  logic [31:0]  tex_rdata,
  input  logic         tex_settled
);

  typedef enum logic [2:0] {
    READY,
    ISSUE,
    CONFIRM,
    HOLD,
    RELEASE
  } state_t;

  state_t state;

  // acknowledge and tex_clk port state
  logic ack_seen;
  logic settled_seen;

  tex_sync #(.WIDTH(1)) u_ack_sync (
    .clk      (cfg_clk),
    .rst      (cfg_rst),
    .async_in (tex_ack),
    .sync_out (ack_seen)
  );

  tex_sync #(.WIDTH(1)) u_settled_sync (
    .clk      (cfg_clk),
    .rst      (cfg_rst),
    .async_in (tex_settled),
    .sync_out (settled_seen)
  );

  // A request is issued only while the tex_clk side is seen settled and its
  // acknowledge low, and only after `request` has been low for a cycle, so
  // that the tex_clk side sees every issue as a fresh rise.
  logic start;
  logic lost;

  assign start = (state == READY) & cfg_req & cfg_port_open & settled_seen & ~ack_seen;

  // Once an acknowledge has been taken, it may fall only through a tex_clk
  // reset, which also drops settled, so either loses the issue.
  assign lost = ~settled_seen | ~ack_seen;

  // write, address and data load only as the request rises, so they stay
  // still for the whole time the tex_clk side may sample them
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // handshake
  logic [1:0] count;
  logic       ack_held;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      state <= READY;
      request <= 1'b0;
      count <= '0;
      ack_held <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        READY: begin
          if (start) begin
            request <= 1'b1;
            count <= '0;
            state <= ISSUE;
          end
        end

        // For two cycles ack_seen can still show the acknowledge of an
        // earlier issue. The tex_clk side drops it at most 3.7 ns after
        // request falls, and request is low for a cycle before each issue.
        ISSUE: begin
          if (!cfg_req || !settled_seen) begin
            request <= 1'b0;
            state <= READY;
          end else if (count != 2'd2) begin
            count <= count + 2'd1;
          end else if (ack_seen) begin
            cfg_rdata <= tex_rdata;
            count <= '0;
            state <= CONFIRM;
          end
        end

        // cfg_ack rises two cycles after the read word is taken, so that the
        // settled synchronizer has sampled the tex_clk side after that edge
        CONFIRM: begin
          if (!cfg_req || lost) begin
            request <= 1'b0;
            state <= READY;
          end else if (count == 2'd1) begin
            ack_held <= 1'b1;
            state <= HOLD;
          end else begin
            count <= count + 2'd1;
          end
        end

        // a tex_clk reset while cfg_req is still held repeats the access
        HOLD: begin
          if (!cfg_req) begin
            request <= 1'b0;
            ack_held <= ~lost;
            state <= RELEASE;
          end else if (lost) begin
            request <= 1'b0;
            ack_held <= 1'b0;
            state <= READY;
          end
        end

        RELEASE: begin
          if (lost) begin
            ack_held <= 1'b0;
          end
          if (!ack_seen) begin
            state <= READY;
          end
        end

        default: begin
          request <= 1'b0;
          ack_held <= 1'b0;
          state <= READY;
        end
      endcase
    end
  end

  assign cfg_ack = ack_held & settled_seen & cfg_port_open;

endmodule
