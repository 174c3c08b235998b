module squarer #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH - 1:0]     value,
  output logic [2 * WIDTH - 1:0] square
);

  // one row per bit, holding only the products with higher bits counted
  // twice, summed in one expression so that synthesis builds a single
  // carry-save tree of about half the rows of a multiplier
  always_comb begin
    logic [2 * WIDTH - 1:0] row;
    square = '0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      row = ((2 * WIDTH)'(value >> (bit_index + 1)) << (2 * bit_index + 2)) | ((2 * WIDTH)'(1) << (2 * bit_index));
      square = square + ({(2 * WIDTH){value[bit_index]}} & row);
    end
  end

endmodule
