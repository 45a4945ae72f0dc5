// Extended Hamming check and correction of an 11-bit table offset
module secded_decode_11 (
  input  logic [10:0] data,
  input  logic [4:0]  check,
  output logic [10:0] data_corrected,
  output logic        single_error,
  output logic        double_error
);

  function automatic logic [3:0] data_position(input int index);
    int found;
    found = 0;
    data_position = '0;
    for (int position = 3; position < 16; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == index) begin
          data_position = 4'(position);
        end
        found++;
      end
    end
  endfunction

  logic [3:0] syndrome;
  logic       parity;

  always_comb begin
    syndrome = check[3:0];
    for (int i = 0; i < 11; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (data_position(i)[j]) begin
          syndrome[j] = syndrome[j] ^ data[i];
        end
      end
    end
  end

  assign parity = ^{data, check};

  // A syndrome that points past the last position (three or more flipped
  // bits) still counts as a single error and leaves the data unchanged.
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      data_corrected[i] = data[i] ^ (parity && syndrome == data_position(i));
    end
  end

  assign single_error = parity;
  assign double_error = !parity && syndrome != '0;

endmodule
