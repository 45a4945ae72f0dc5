// Extended Hamming check and correction of a data word
module secded_decode #(
  parameter int DATA_BITS = 24,
  parameter int HAMMING_BITS = 5
) (
  input  logic [DATA_BITS-1:0]  data,
  input  logic [HAMMING_BITS:0] check,
  output logic [DATA_BITS-1:0]  data_corrected,
  output logic        single_error,
  output logic        double_error
);

  function automatic logic [HAMMING_BITS-1:0] data_position(input int index);
    int found;
    found = 0;
    data_position = '0;
    for (int position = 3; position < 2 ** HAMMING_BITS; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == index) begin
          data_position = HAMMING_BITS'(position);
        end
        found++;
      end
    end
  endfunction

  logic [HAMMING_BITS-1:0] syndrome;
  logic       parity;

  always_comb begin
    syndrome = check[HAMMING_BITS-1:0];
    for (int i = 0; i < DATA_BITS; i++) begin
      for (int j = 0; j < HAMMING_BITS; j++) begin
        if (data_position(i)[j]) begin
          syndrome[j] = syndrome[j] ^ data[i];
        end
      end
    end
  end

  assign parity = ^{data, check};

  // A syndrome past the last position of the codeword (an odd number of
  // three or more flips) can't name the flipped bit, so such a read counts
  // as a double error and no data bit is changed.
  localparam int LAST_POSITION = DATA_BITS + HAMMING_BITS;

  logic in_codeword;

  assign in_codeword = 32'(syndrome) <= LAST_POSITION;

  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      data_corrected[i] = data[i] ^ (parity && syndrome == data_position(i));
    end
  end

  assign single_error = parity && in_codeword;
  assign double_error = parity ? !in_codeword : syndrome != '0;

endmodule
