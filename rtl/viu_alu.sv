// Partitioned ALU of one tile, 8- to 64-bit elements in one cycle.
// One adder per 64-bit half serves every arithmetic op and compare: a prefix tree inside each byte,
// a Kogge-Stone tree over the byte tops, and per-byte carry select of the sums. Its propagate is
// cleared at each element's first bit, where the carry-in is injected instead, so no carry crosses
// an element. Saturation, average, min and max and the compares all select from that one adder's
// carries and sums, and the result is an AND-OR over the op classes with one-hot selects from DS.
module viu_alu #(
  localparam int SLICES = 4
) (
  input  logic [127:0] operand_a,
  input  logic [127:0] operand_b,
  input  logic [127:0] operand_c,

  input  logic [SLICES-1:0][3:0] esize_onehot,
  input  logic [SLICES-1:0] subtract,
  input  logic [SLICES-1:0] carry_in,
  input  logic wrap,
  input  logic saturate_signed,
  input  logic add_saturate_unsigned,
  input  logic subtract_saturate_unsigned,
  input  logic average,
  input  logic minimum,
  input  logic maximum,
  input  logic less_signed,
  input  logic less_unsigned,
  input  logic compare_vector,
  input  logic predicate_less,
  input  logic predicate_equal,
  input  logic predicate_greater,
  input  logic bitwise,
  input  logic [SLICES-1:0][7:0] logic_table,

  output logic [127:0] result,
  output logic [15:0] predicate
);

  // Element boundaries per byte, from the slice's own copy of the element size
  logic [SLICES-1:0] e8;
  logic [SLICES-1:0] e16;
  logic [SLICES-1:0] e32;
  logic [SLICES-1:0] e64;
  logic [SLICES-1:0] upto16;
  logic [SLICES-1:0] upto32;
  logic [15:0] byte_first;
  logic [15:0] byte_last;

  for (genvar s = 0; s < SLICES; s++) begin : g_size
    assign e8[s] = esize_onehot[s][0];
    assign e16[s] = esize_onehot[s][1];
    assign e32[s] = esize_onehot[s][2];
    assign e64[s] = esize_onehot[s][3];
    assign upto16[s] = e8[s] | e16[s];
    assign upto32[s] = upto16[s] | e32[s];
  end

  for (genvar j = 0; j < 16; j++) begin : g_boundary
    localparam int S = j / 4;

    if (j % 8 == 0) begin : g_first64
      assign byte_first[j] = 1'b1;
    end else if (j % 4 == 0) begin : g_first32
      assign byte_first[j] = upto32[S];
    end else if (j % 2 == 0) begin : g_first16
      assign byte_first[j] = upto16[S];
    end else begin : g_first8
      assign byte_first[j] = e8[S];
    end

    if (j % 8 == 7) begin : g_last64
      assign byte_last[j] = 1'b1;
    end else if (j % 4 == 3) begin : g_last32
      assign byte_last[j] = upto32[S];
    end else if (j % 2 == 1) begin : g_last16
      assign byte_last[j] = upto16[S];
    end else begin : g_last8
      assign byte_last[j] = e8[S];
    end
  end

  // Generate and propagate
  logic [127:0] b_effective;
  logic [127:0] g;
  logic [127:0] p;

  for (genvar s = 0; s < SLICES; s++) begin : g_invert
    assign b_effective[32*s +: 32] = operand_b[32*s +: 32] ^ {32{subtract[s]}};
  end

  assign g = operand_a & b_effective;
  assign p = operand_a ^ b_effective;

  // Carry-in and kill at element starts
  logic [127:0] g_local [4];
  logic [127:0] p_local [4];

  for (genvar i = 0; i < 128; i++) begin : g_prefix_in
    if (i % 8 == 0) begin : g_byte_start
      assign g_local[0][i] = g[i] | byte_first[i/8] & p[i] & carry_in[i/32];
      assign p_local[0][i] = p[i] & ~byte_first[i/8];
    end else begin : g_inside
      assign g_local[0][i] = g[i];
      assign p_local[0][i] = p[i];
    end
  end

  // Prefix inside each byte
  for (genvar level = 0; level < 3; level++) begin : g_local_prefix
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < 128; i++) begin : g_bit
      if (i % 8 >= SPAN) begin : g_combine
        assign g_local[level+1][i] = g_local[level][i] | p_local[level][i] & g_local[level][i-SPAN];
        assign p_local[level+1][i] = p_local[level][i] & p_local[level][i-SPAN];
      end else begin : g_pass
        assign g_local[level+1][i] = g_local[level][i];
        assign p_local[level+1][i] = p_local[level][i];
      end
    end
  end

  // Prefix over the bytes, each 64-bit half on its own
  // Only the byte tops enter this tree, which keeps its long wires to one per byte.
  logic [15:0] g_byte [4];
  logic [15:0] p_byte [3];

  for (genvar j = 0; j < 16; j++) begin : g_byte_in
    assign g_byte[0][j] = g_local[3][8*j+7];
    assign p_byte[0][j] = p_local[3][8*j+7];
  end

  for (genvar level = 0; level < 3; level++) begin : g_byte_prefix
    localparam int SPAN = 1 << level;

    for (genvar j = 0; j < 16; j++) begin : g_node
      if (j % 8 >= SPAN) begin : g_combine
        assign g_byte[level+1][j] = g_byte[level][j] | p_byte[level][j] & g_byte[level][j-SPAN];
        if (level < 2) begin : g_propagate
          assign p_byte[level+1][j] = p_byte[level][j] & p_byte[level][j-SPAN];
        end
      end else begin : g_pass
        assign g_byte[level+1][j] = g_byte[level][j];
        if (level < 2) begin : g_propagate
          assign p_byte[level+1][j] = p_byte[level][j];
        end
      end
    end
  end

  // Carry into each byte
  // A byte that starts an element has its carry-in folded into bit 0 above, so its local prefix
  // ignores this value and the half's first byte can take zero.
  logic [15:0] byte_carry;

  for (genvar j = 0; j < 16; j++) begin : g_byte_carry
    if (j % 8 == 0) begin : g_half_start
      assign byte_carry[j] = 1'b0;
    end else begin : g_inside
      assign byte_carry[j] = g_byte[3][j-1];
    end
  end

  // Sum, selected per byte
  // Every bit forms its sum for both values of the byte's carry-in, so the byte carry only steers muxes.
  logic [127:0] sum;

  for (genvar i = 0; i < 128; i++) begin : g_sum
    localparam int J = i / 8;

    if (i % 8 == 0) begin : g_byte_start
      assign sum[i] = p[i] ^ (byte_first[J] ? carry_in[i/32] : byte_carry[J]);
    end else begin : g_inside
      logic sum_if_carry;
      logic sum_if_no_carry;

      assign sum_if_carry = p[i] ^ (g_local[3][i-1] | p_local[3][i-1]);
      assign sum_if_no_carry = p[i] ^ g_local[3][i-1];
      assign sum[i] = byte_carry[J] ? sum_if_carry : sum_if_no_carry;
    end
  end

  // Byte flags, as if the byte ended its element
  // Less is a mux on the byte's carry-out between two values that are ready before the carries. The
  // saturation override needs the carry into the top bit as well, so it is formed for both values of the
  // byte's carry-in and selected by it. Signed less is p ^ carry-out at the top bit.
  logic [15:0] carry_out_byte;
  logic [15:0] less_byte;
  logic [15:0] override_byte;
  logic [15:0] equal_byte;

  for (genvar j = 0; j < 16; j++) begin : g_byte_flag
    localparam int TOP = 8*j + 7;
    logic less_if_carry;
    logic less_if_no_carry;
    logic top_carry_if_carry;
    logic out_carry_if_carry;
    logic override_if_carry;
    logic override_if_no_carry;

    assign less_if_carry = less_signed & ~p[TOP];
    assign less_if_no_carry = less_signed & p[TOP] | less_unsigned;

    assign top_carry_if_carry = g_local[3][TOP-1] | p_local[3][TOP-1];
    assign out_carry_if_carry = g_local[3][TOP] | p_local[3][TOP];
    assign override_if_carry = out_carry_if_carry ? saturate_signed & ~top_carry_if_carry | add_saturate_unsigned : saturate_signed & top_carry_if_carry | subtract_saturate_unsigned;
    assign override_if_no_carry = g_local[3][TOP] ? saturate_signed & ~g_local[3][TOP-1] | add_saturate_unsigned : saturate_signed & g_local[3][TOP-1] | subtract_saturate_unsigned;

    assign carry_out_byte[j] = g_byte[3][j];
    assign less_byte[j] = carry_out_byte[j] ? less_if_carry : less_if_no_carry;
    assign override_byte[j] = byte_carry[j] ? override_if_carry : override_if_no_carry;
    assign equal_byte[j] = &p[8*j +: 8];
  end

  // Element flags, from the element's top byte
  logic [15:0] less;
  logic [15:0] override;
  logic [15:0] equal;
  logic [15:0] a_sign;
  logic [15:0] element_predicate;

  for (genvar j = 0; j < 16; j++) begin : g_element_flag
    localparam int TOP16 = j | 1;
    localparam int TOP32 = j | 3;
    localparam int TOP64 = j | 7;
    localparam int S = j / 4;

    assign less[j] = e8[S] & less_byte[j] | e16[S] & less_byte[TOP16] | e32[S] & less_byte[TOP32] | e64[S] & less_byte[TOP64];
    assign override[j] = e8[S] & override_byte[j] | e16[S] & override_byte[TOP16] | e32[S] & override_byte[TOP32] | e64[S] & override_byte[TOP64];
    assign equal[j] = e8[S] & equal_byte[j] | e16[S] & (&equal_byte[TOP16-1 +: 2]) | e32[S] & (&equal_byte[TOP32-3 +: 4]) | e64[S] & (&equal_byte[TOP64-7 +: 8]);
    assign a_sign[j] = e8[S] & operand_a[8*j+7] | e16[S] & operand_a[8*TOP16+7] | e32[S] & operand_a[8*TOP32+7] | e64[S] & operand_a[8*TOP64+7];
    assign element_predicate[j] = less[j] ? predicate_less : (predicate_equal & equal[j] | predicate_greater & ~equal[j]);
  end

  // Result bits
  logic arithmetic;
  logic min_max;

  assign arithmetic = wrap | saturate_signed | add_saturate_unsigned | subtract_saturate_unsigned;
  assign min_max = minimum | maximum;

  for (genvar i = 0; i < 128; i++) begin : g_result
    localparam int J = i / 8;
    logic saturated_bit;
    logic override_bit;
    logic arithmetic_bit;
    logic average_bit;
    logic min_max_bit;
    logic bitwise_bit;

    if (i % 64 == 63) begin : g_half_top
      assign saturated_bit = a_sign[J];
      assign average_bit = carry_out_byte[J];
    end else if (i % 8 == 7) begin : g_byte_top
      assign saturated_bit = byte_last[J] ~^ a_sign[J];
      assign average_bit = byte_last[J] ? carry_out_byte[J] : sum[i+1];
    end else begin : g_inside
      assign saturated_bit = ~a_sign[J];
      assign average_bit = sum[i+1];
    end

    assign override_bit = saturate_signed ? saturated_bit : add_saturate_unsigned;
    assign arithmetic_bit = override[J] ? override_bit : sum[i];
    assign min_max_bit = less[J] ? (minimum ? operand_a[i] : operand_b[i]) : (maximum ? operand_a[i] : operand_b[i]);
    assign bitwise_bit = logic_table[i/32][{operand_c[i], operand_a[i], operand_b[i]}];

    assign result[i] = arithmetic & arithmetic_bit | average & average_bit | min_max & min_max_bit | compare_vector & element_predicate[J] | bitwise & bitwise_bit;
  end

  // Compare mask, element i in bit i
  for (genvar i = 0; i < 16; i++) begin : g_predicate
    localparam int S = i / 4;

    if (i < 2) begin : g_all
      assign predicate[i] = e8[S] & element_predicate[i] | e16[S] & element_predicate[2*i] | e32[S] & element_predicate[4*i] | e64[S] & element_predicate[8*i];
    end else if (i < 4) begin : g_upto32
      assign predicate[i] = e8[S] & element_predicate[i] | e16[S] & element_predicate[2*i] | e32[S] & element_predicate[4*i];
    end else if (i < 8) begin : g_upto16
      assign predicate[i] = e8[S] & element_predicate[i] | e16[S] & element_predicate[2*i];
    end else begin : g_byte
      assign predicate[i] = e8[S] & element_predicate[i];
    end
  end

endmodule
