// Extended Hamming check bits for a 24-bit record
module secded_encode_24 (
  input  logic [23:0] data,
  output logic [5:0]  check
);

  // Data bit i sits at the i-th codeword position that is not a power of two,
  // counting from position 3.
  function automatic logic [4:0] data_position(input int index);
    int found;
    found = 0;
    data_position = '0;
    for (int position = 3; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == index) begin
          data_position = 5'(position);
        end
        found++;
      end
    end
  endfunction

  logic [4:0] hamming;

  always_comb begin
    hamming = '0;
    for (int i = 0; i < 24; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (data_position(i)[j]) begin
          hamming[j] = hamming[j] ^ data[i];
        end
      end
    end
  end

  assign check = {^{data, hamming}, hamming};

endmodule
