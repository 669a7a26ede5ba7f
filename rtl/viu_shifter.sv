// Shifter of one tile: element shifts and the in-lane byte shuffle, done in EX2 on the operands, mask and count
// registered at the end of EX1. Each of six stages takes bit i from bit i - 2^k (left) or i + 2^k (right), or
// the fill (zero, or the element's sign) where that bit lies outside the element. No element spans bits 63 and
// 64, so no shift wire crosses the middle of the lane. The shuffle picks a byte within each 64-bit half and then
// one of the halves, so only the other half's 64-bit candidates cross the middle.
module viu_shifter #(
  localparam int SLICES = 4
) (
  input  logic clk,
  input  logic scan_en,
  input  logic enable_shift,

  // EX1 operands and mask
  input  logic [127:0] operand_a,
  input  logic [127:0] operand_b,
  input  logic [127:0] operand_c,
  input  logic [15:0] mask_bits,
  input  logic mask_zero,

  // EX1 controls
  input  logic [SLICES-1:0][3:0] esize_onehot,
  input  logic shift_right,
  input  logic shift_arithmetic,
  input  logic shift_per_element,
  input  logic shift_shuffle,
  input  logic count_from_imm,
  input  logic count_from_own,
  input  logic count_from_pair,
  input  logic [6:0] imm_count,
  input  logic [6:0] shift_count_own,
  input  logic [6:0] shift_count_pair,

  // EX2 outputs to the merge
  output logic [127:0] shift_result,
  output logic [127:0] ex2_c,
  output logic [15:0] ex2_mask_bits,
  output logic ex2_mask_zero,
  output logic [SLICES-1:0][3:0] ex2_mask_esize
);

  // EX1 to EX2 registers
  logic shift_clk;
  logic [127:0] ex2_a;
  logic [127:0] ex2_b;
  logic [6:0] count;
  logic [SLICES-1:0][3:0] esize;
  logic [SLICES-1:0] right;
  logic arithmetic;
  logic [SLICES-1:0] per_element;
  logic shuffle;

  viu_clock_gate u_gate_shift (
    .clk(clk),
    .en(enable_shift),
    .test_en(scan_en),
    .gclk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    ex2_a <= operand_a;
    ex2_b <= operand_b;
    ex2_c <= operand_c;
    ex2_mask_bits <= mask_bits;
    ex2_mask_zero <= mask_zero;
    count <= {7{count_from_imm}} & imm_count | {7{count_from_own}} & shift_count_own | {7{count_from_pair}} & shift_count_pair;
    arithmetic <= shift_arithmetic;
    shuffle <= shift_shuffle;
  end

  // Controls with one copy per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_control
    (* keep *)
    always_ff @(posedge shift_clk) begin
      esize[s] <= esize_onehot[s];
      right[s] <= shift_right;
      per_element[s] <= shift_per_element;
    end

    // SHUFB masks per byte
    assign ex2_mask_esize[s] = shuffle ? 4'b0001 : esize[s];
  end

  // Count per byte
  logic [15:0] high_two;
  logic [15:0] any_bit;
  logic [5:0] amount [16];
  logic [15:0] beyond;
  logic [15:0] sign_fill;

  for (genvar j = 0; j < 16; j++) begin : g_byte_count
    assign high_two[j] = |ex2_b[8*j+6 +: 2];
    assign any_bit[j] = |ex2_b[8*j +: 8];
  end

  for (genvar j = 0; j < 16; j++) begin : g_element_count
    localparam int FIRST16 = j & ~1;
    localparam int FIRST32 = j & ~3;
    localparam int FIRST64 = j & ~7;
    localparam int S = j / 4;
    logic [5:0] element_amount;
    logic element_beyond;

    assign element_amount = {6{esize[S][0]}} & ex2_b[8*j +: 6] | {6{esize[S][1]}} & ex2_b[8*FIRST16 +: 6] | {6{esize[S][2]}} & ex2_b[8*FIRST32 +: 6] | {6{esize[S][3]}} & ex2_b[8*FIRST64 +: 6];
    assign element_beyond = esize[S][0] & high_two[j] | esize[S][1] & (high_two[FIRST16] | any_bit[FIRST16+1]) | esize[S][2] & (high_two[FIRST32] | (|any_bit[FIRST32+1 +: 3])) | esize[S][3] & (high_two[FIRST64] | (|any_bit[FIRST64+1 +: 7]));

    assign amount[j] = per_element[S] ? element_amount : count[5:0];
    assign beyond[j] = per_element[S] ? element_beyond : count[6];

    // Arithmetic is decoded only for right shifts, so this fill is zero for every left shift
    assign sign_fill[j] = arithmetic & (esize[S][0] & ex2_a[8*j+7] | esize[S][1] & ex2_a[8*(j|1)+7] | esize[S][2] & ex2_a[8*(j|3)+7] | esize[S][3] & ex2_a[8*(j|7)+7]);
  end

  // Shift by 1, 2, 4, 8, 16 and 32
  logic [127:0] stage_data [7];

  assign stage_data[0] = ex2_a;

  for (genvar level = 0; level < 6; level++) begin : g_stage
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < 128; i++) begin : g_bit
      localparam int J = i / 8;
      localparam int S = i / 32;
      logic from_lower;
      logic from_upper;

      // Source bit, or the fill where it lies outside the element
      if (i >= SPAN) begin : g_lower
        logic lower_inside;

        assign lower_inside = esize[S][0] & (i % 8 >= SPAN) | esize[S][1] & (i % 16 >= SPAN) | esize[S][2] & (i % 32 >= SPAN) | esize[S][3] & (i % 64 >= SPAN);
        assign from_lower = lower_inside & stage_data[level][i-SPAN];
      end else begin : g_lower_fill
        assign from_lower = 1'b0;
      end

      if (i + SPAN < 128) begin : g_upper
        logic upper_inside;

        assign upper_inside = esize[S][0] & (i % 8 + SPAN < 8) | esize[S][1] & (i % 16 + SPAN < 16) | esize[S][2] & (i % 32 + SPAN < 32) | esize[S][3] & (i % 64 + SPAN < 64);
        assign from_upper = upper_inside ? stage_data[level][i+SPAN] : sign_fill[J];
      end else begin : g_upper_fill
        assign from_upper = sign_fill[J];
      end

      assign stage_data[level+1][i] = ~amount[J][level] ? stage_data[level][i] : right[S] ? from_upper : from_lower;
    end
  end

  // Counts of 64 or more
  logic [127:0] shifted;

  for (genvar i = 0; i < 128; i++) begin : g_beyond
    assign shifted[i] = beyond[i/8] ? sign_fill[i/8] : stage_data[6][i];
  end

  // Byte shuffle within each half
  logic [7:0] candidate [2][16];

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar j = 0; j < 16; j++) begin : g_candidate
      logic [2:0] index;

      assign index = ex2_b[8*j +: 3];
      assign candidate[half][j] = ex2_a[64*half + 8*index +: 8];
    end
  end

  // Byte shuffle between the halves
  logic [127:0] shuffled;

  for (genvar j = 0; j < 16; j++) begin : g_shuffle
    assign shuffled[8*j +: 8] = ex2_b[8*j+7] ? 8'h00 : ex2_b[8*j+3] ? candidate[1][j] : candidate[0][j];
  end

  assign shift_result = shuffle ? shuffled : shifted;

endmodule
