// Stands in for sync_2ff in the FIFO proof. The library synchroniser, renamed
// sync_2ff_ideal by the proof script, sits behind an input that each bit may
// take one edge late, because a first stage that samples a changing input can
// settle to either value.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* anyseq *) logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] d_before;
  logic [WIDTH-1:0] d_settled;

  always_ff @(posedge clk) begin
    d_before <= d;
  end

  assign d_settled = (late & d_before) | (~late & d);

  sync_2ff_ideal #(
    .WIDTH (WIDTH)
  ) u_ideal (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d_settled),
    .q     (q)
  );

endmodule
