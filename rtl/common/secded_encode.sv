// Extended Hamming check bits of a data word
module secded_encode #(
  parameter int DATA_BITS = 24,
  parameter int HAMMING_BITS = 5
) (
  input  logic [DATA_BITS-1:0]    data,
  output logic [HAMMING_BITS:0]   check
);

  // Data bit i sits at the i-th codeword position that is not a power of two,
  // counting from position 3.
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

  logic [HAMMING_BITS-1:0] hamming;

  always_comb begin
    hamming = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      for (int j = 0; j < HAMMING_BITS; j++) begin
        if (data_position(i)[j]) begin
          hamming[j] = hamming[j] ^ data[i];
        end
      end
    end
  end

  assign check = {^{data, hamming}, hamming};

endmodule
