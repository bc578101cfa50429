module skid_buffer #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;

  // in_ready comes from a flop, so out_ready ends in this buffer
  assign in_ready = !spare_valid;
  assign out_free = out_ready || !out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else if (out_free) begin
      if (spare_valid) begin
        out_valid <= 1'b1;
        out_data <= spare_data;
        spare_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
        if (in_valid) begin
          out_data <= in_data;
        end
      end
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
      spare_data <= in_data;
    end
  end

  // stream rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_push_when_ready : assert (!in_valid || in_ready);
      a_word_held : assert (!$past(out_valid && !out_ready) || (out_valid && $stable(out_data)));
    end
  end

endmodule
