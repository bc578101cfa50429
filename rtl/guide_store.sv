module guide_store
  import spu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  pixel_token_t token,
  output logic         guide_csb0,
  output logic         guide_web0,
  output logic [3:0]   guide_wmask0,
  output logic [7:0]   guide_addr0,
  output logic [31:0]  guide_din0,
  input  logic [1:0]   readout_busy [CAMERAS],
  output logic [3:0]   overrun_set
);

  logic        write;
  logic [15:0] pixel;
  logic [15:0] write_pixel;

  assign write = token.valid & token.guide_hit;
  assign pixel = token.parity_error ? 16'd0 : token.data;

  // even pixels in the upper half-word
  always_ff @(posedge clk) begin
    guide_csb0 <= !write;
    if (write) begin
      guide_addr0 <= token.guide_address[8:1];
      guide_wmask0 <= token.guide_address[0] ? 4'b0011 : 4'b1100;
      write_pixel <= pixel;
    end
  end

  assign guide_din0 = {write_pixel, write_pixel};
  assign guide_web0 = 1'b0;

  // a write into a half that is still being read out
  for (genvar camera = 0; camera < CAMERAS; camera++) begin : g_overrun
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overrun_set[camera] <= 1'b0;
      end else begin
        overrun_set[camera] <= write & (token.camera == 2'(camera)) & readout_busy[camera][token.guide_address[8]];
      end
    end
  end

endmodule
