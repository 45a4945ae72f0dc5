// Extended Hamming check bits for an 11-bit table offset
module secded_encode_11 (
  input  logic [10:0] data,
  output logic [4:0]  check
);

  // Data bit i sits at the i-th codeword position that is not a power of two,
  // counting from position 3.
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

  logic [3:0] hamming;

  always_comb begin
    hamming = '0;
    for (int i = 0; i < 11; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (data_position(i)[j]) begin
          hamming[j] = hamming[j] ^ data[i];
        end
      end
    end
  end

  assign check = {^{data, hamming}, hamming};

endmodule
