module crc16 #(
  parameter int DATA_WIDTH = 32
) (
  input  logic [15:0]           crc_in,
  input  logic [DATA_WIDTH-1:0] data,
  output logic [15:0]           crc_out
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  logic [15:0] remainder;

  // one data bit per step, most significant first
  always_comb begin
    remainder = crc_in;
    for (int bit_index = DATA_WIDTH - 1; bit_index >= 0; bit_index--) begin
      if (remainder[15] ^ data[bit_index]) begin
        remainder = {remainder[14:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        remainder = {remainder[14:0], 1'b0};
      end
    end
  end

  assign crc_out = remainder;

endmodule
