// ============================================================================
// bank_boundary_compare.sv  Slot of a key among seven boundaries
// ============================================================================

module bank_boundary_compare (
  input  logic [31:0]      key,
  input  logic [6:0][31:0] boundaries,
  output logic [2:0]       slot
);

  logic [6:0] boundary_passed;
  logic       low_sum;
  logic       low_carry;
  logic       high_sum;
  logic       high_carry;
  logic       middle_carry;

  // Seven unsigned compares
  // Each is written as a five-level tree of greater and equal flags, because
  // synthesis otherwise tends to build a ripple chain, which is too slow on
  // the second-level path. The lowest group of each level needs no equal flag.
  for (genvar k = 0; k < 7; k++) begin : g_compare
    logic [31:0] greater0;
    logic [31:1] equal0;
    logic [15:0] greater1;
    logic [15:1] equal1;
    logic [7:0]  greater2;
    logic [7:1]  equal2;
    logic [3:0]  greater3;
    logic [3:1]  equal3;
    logic        upper_greater;
    logic        upper_equal;
    logic        lower_greater;

    assign greater0 = boundaries[k] & ~key;
    assign equal0   = ~(boundaries[k][31:1] ^ key[31:1]);

    for (genvar b = 0; b < 16; b++) begin : g_level1
      assign greater1[b] = greater0[2 * b + 1] | (equal0[2 * b + 1] & greater0[2 * b]);
      if (b > 0) begin : g_equal
        assign equal1[b] = equal0[2 * b + 1] & equal0[2 * b];
      end
    end

    for (genvar b = 0; b < 8; b++) begin : g_level2
      assign greater2[b] = greater1[2 * b + 1] | (equal1[2 * b + 1] & greater1[2 * b]);
      if (b > 0) begin : g_equal
        assign equal2[b] = equal1[2 * b + 1] & equal1[2 * b];
      end
    end

    for (genvar b = 0; b < 4; b++) begin : g_level3
      assign greater3[b] = greater2[2 * b + 1] | (equal2[2 * b + 1] & greater2[2 * b]);
      if (b > 0) begin : g_equal
        assign equal3[b] = equal2[2 * b + 1] & equal2[2 * b];
      end
    end

    assign upper_greater      = greater3[3] | (equal3[3] & greater3[2]);
    assign upper_equal        = equal3[3] & equal3[2];
    assign lower_greater      = greater3[1] | (equal3[1] & greater3[0]);
    assign boundary_passed[k] = ~(upper_greater | (upper_equal & lower_greater));
  end

  // Count of passed boundaries as a 7:3 compressor
  assign low_sum      = boundary_passed[0] ^ boundary_passed[1] ^ boundary_passed[2];
  assign low_carry    = (boundary_passed[0] & boundary_passed[1]) | (boundary_passed[2] & (boundary_passed[0] ^ boundary_passed[1]));
  assign high_sum     = boundary_passed[3] ^ boundary_passed[4] ^ boundary_passed[5];
  assign high_carry   = (boundary_passed[3] & boundary_passed[4]) | (boundary_passed[5] & (boundary_passed[3] ^ boundary_passed[4]));
  assign slot[0]      = low_sum ^ high_sum ^ boundary_passed[6];
  assign middle_carry = (low_sum & high_sum) | (boundary_passed[6] & (low_sum ^ high_sum));
  assign slot[1]      = low_carry ^ high_carry ^ middle_carry;
  assign slot[2]      = (low_carry & high_carry) | (middle_carry & (low_carry ^ high_carry));

endmodule
