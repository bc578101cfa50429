module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        reg_req,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  input  logic        done,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACKNOWLEDGE
  } port_state_t;

  port_state_t state;
  logic        port_reset_n;
  logic        done_sync;

  // a core reset clears the handshake too, so a request still raised is served
  // again after both resets, once the core registers have been cleared
  assign port_reset_n = rst_n & core_reset_n;

  sync_2ff u_done_sync (
    .clk   (clk),
    .rst_n (port_reset_n),
    .d     (done),
    .q     (done_sync)
  );

  // four-phase handshake
  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      state <= PORT_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (reg_req && !done_sync) begin
            request <= 1'b1;
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (done_sync) begin
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            state <= PORT_ACKNOWLEDGE;
          end
        end
        PORT_ACKNOWLEDGE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            request <= 1'b0;
            state <= PORT_IDLE;
          end
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset_n) begin
      a_rdata_zero_when_idle : assert (reg_ack || reg_rdata == '0);
    end
  end

endmodule
