// Way hashes of one key
module mau_hash
  import mau_pkg::*;
(
  input  logic [KEY_BITS-1:0]       key,
  output logic [WAYS-1:0][7:0]      row
);

  localparam int KEY_BYTES = KEY_BITS / 8;

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return 8'(({value, value} << amount) >> 8);
  endfunction

  // Fold the key bytes, rotating byte j by j * (2w + 1) for way w
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      row[w] = '0;
      for (int j = 0; j < KEY_BYTES; j++) begin
        row[w] = row[w] ^ rotate_left(key[8*j +: 8], (j * (2 * w + 1)) % 8);
      end
    end
  end

endmodule
