// Magnitude comparator, a >= b
module sgu_slice_at_least #(
  parameter int WIDTH = 15
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             at_least
);

  logic [15:0] wide_a;
  logic [15:0] wide_b;
  logic [15:0] greater_bit;
  logic [15:0] equal_bit;
  logic [7:0]  greater_pair;
  logic [7:0]  equal_pair;
  logic [3:0]  greater_nibble;
  logic [3:0]  equal_nibble;
  logic [1:0]  greater_byte;
  logic [1:0]  equal_byte;

  // Pad both operands to 16 bits
  assign wide_a = 16'(a);
  assign wide_b = 16'(b);

  // Compare in a tree so that a wide operand does not become a carry chain
  assign greater_bit = wide_a & ~wide_b;
  assign equal_bit = ~(wide_a ^ wide_b);

  for (genvar i = 0; i < 8; i++) begin : g_pair
    assign greater_pair[i] = greater_bit[2*i+1] | (equal_bit[2*i+1] & greater_bit[2*i]);
    assign equal_pair[i] = equal_bit[2*i+1] & equal_bit[2*i];
  end

  for (genvar i = 0; i < 4; i++) begin : g_nibble
    assign greater_nibble[i] = greater_pair[2*i+1] | (equal_pair[2*i+1] & greater_pair[2*i]);
    assign equal_nibble[i] = equal_pair[2*i+1] & equal_pair[2*i];
  end

  for (genvar i = 0; i < 2; i++) begin : g_byte
    assign greater_byte[i] = greater_nibble[2*i+1] | (equal_nibble[2*i+1] & greater_nibble[2*i]);
    assign equal_byte[i] = equal_nibble[2*i+1] & equal_nibble[2*i];
  end

  assign at_least = greater_byte[1] | (equal_byte[1] & (greater_byte[0] | equal_byte[0]));

endmodule
