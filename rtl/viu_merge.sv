// Mask merge, result stages and result pins of one tile.
// ALU results are merged with C under the mask in EX1 and enter R1, shifter results are merged in
// EX2 and enter R2, and otherwise each stage takes the one before it. Each stage carries a flag, set
// when any of its bits 63:6 is, so a shift count read from it is the flag and bits 5:0. The result
// pins show R2 while it holds a shifter result not yet written, else R1, with one copy of that select
// per 32-bit slice.
module viu_merge
  import viu_pkg::*;
#(
  localparam int RESULT_STAGES = (FWD_DEPTH > 2) ? FWD_DEPTH : 2,
  localparam int SLICES = 4
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [RESULT_STAGES-1:0] enable_result,

  // EX1 merge
  input  logic [127:0] alu_result,
  input  logic [15:0] alu_predicate,
  input  logic [127:0] operand_c,
  input  logic [15:0] mask_bits,
  input  logic mask_zero,
  input  logic [SLICES-1:0][3:0] esize_onehot,

  // EX2 merge
  input  logic [127:0] shift_result,
  input  logic [127:0] ex2_c,
  input  logic [15:0] ex2_mask_bits,
  input  logic ex2_mask_zero,
  input  logic [SLICES-1:0][3:0] ex2_mask_esize,

  input  logic ex2_from_shifter,
  input  logic [SLICES-1:0] result_from_r2,

  output logic [FWD_DEPTH*128-1:0] fwd_out,
  output logic [FWD_DEPTH-1:0] fwd_high_out,
  output logic [127:0] res,
  output logic [15:0] cmp_mask
);

  // Mask bit of the element holding each byte, with the element size of the byte's slice
  // The sizes come in flat, four one-hot bits per slice, because Icarus cannot index a packed
  // two-dimensional argument with a loop variable.
  function automatic logic [15:0] byte_mask(input logic [15:0] bits, input logic [4*SLICES-1:0] esize);
    logic [15:0] expanded;

    for (int j = 0; j < 16; j++) begin
      expanded[j] = esize[4*(j/4)] & bits[j] | esize[4*(j/4)+1] & bits[j/2] | esize[4*(j/4)+2] & bits[j/4] | esize[4*(j/4)+3] & bits[j/8];
    end
    return expanded;
  endfunction

  function automatic logic [127:0] merge(
    input logic [127:0] value,
    input logic [127:0] old,
    input logic [15:0] enable,
    input logic zero
  );
    logic [127:0] merged;

    for (int i = 0; i < 128; i++) begin
      merged[i] = enable[i/8] ? value[i] : ~zero & old[i];
    end
    return merged;
  endfunction

  logic [127:0] alu_merged;
  logic [127:0] shift_merged;

  assign alu_merged = merge(alu_result, operand_c, byte_mask(mask_bits, esize_onehot), mask_zero);
  assign shift_merged = merge(shift_result, ex2_c, byte_mask(ex2_mask_bits, ex2_mask_esize), ex2_mask_zero);

  // Result stages
  logic [RESULT_STAGES*128-1:0] stage;
  logic [127:0] stage_next [RESULT_STAGES];
  logic [RESULT_STAGES-1:0] stage_high;
  logic [RESULT_STAGES-1:1] stage_high_next;

  assign stage_next[0] = alu_merged;
  assign stage_next[1] = ex2_from_shifter ? shift_merged : stage[127:0];

  for (genvar k = 2; k < RESULT_STAGES; k++) begin : g_later
    assign stage_next[k] = stage[(k-1)*128 +: 128];
  end

  // Count flags
  // R1 is loaded straight from the ALU merge, the tightest path of the tile, so its flag is taken
  // from the R1 flops instead of being registered. Every later flag is loaded with its stage.
  assign stage_high[0] = |stage[63:6];

  assign stage_high_next[1] = ex2_from_shifter ? |shift_merged[63:6] : stage_high[0];

  for (genvar k = 2; k < RESULT_STAGES; k++) begin : g_later_high
    assign stage_high_next[k] = stage_high[k-1];
  end

  for (genvar k = 0; k < RESULT_STAGES; k++) begin : g_stage
    logic stage_clk;
    logic [127:0] value;

    viu_clock_gate u_gate (
      .clk(clk),
      .en(enable_result[k]),
      .test_en(scan_en),
      .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      value <= stage_next[k];
    end

    assign stage[k*128 +: 128] = value;

    if (k > 0) begin : g_high
      logic high;

      always_ff @(posedge stage_clk) begin
        high <= stage_high_next[k];
      end

      assign stage_high[k] = high;
    end

    // Compare mask, in step with R1
    if (k == 0) begin : g_compare
      always_ff @(posedge stage_clk) begin
        cmp_mask <= alu_predicate & mask_bits;
      end
    end
  end

  assign fwd_out = stage[FWD_DEPTH*128-1:0];
  assign fwd_high_out = stage_high[FWD_DEPTH-1:0];

  // Result pins
  for (genvar s = 0; s < SLICES; s++) begin : g_result_pins
    assign res[32*s +: 32] = result_from_r2[s] ? stage[128+32*s +: 32] : stage[32*s +: 32];
  end

endmodule
