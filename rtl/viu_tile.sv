// One 128-bit lane of one pipe, the hardened tile of the cluster
module viu_tile
  import viu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic gate_en,
  input  logic scan_en,
  // The flow stitches the scan chains, so scan_in has no load in RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic [127:0] opa,
  input  logic [127:0] opb,
  input  logic [127:0] opc,
  output logic [127:0] res,
  input  logic ctl_valid,
  input  logic [5:0] ctl_opcode,
  input  logic [1:0] ctl_esize,
  input  logic ctl_upper,
  input  logic [7:0] ctl_imm,
  input  logic [3:0] ctl_sel_a,
  input  logic [3:0] ctl_sel_b,
  input  logic [3:0] ctl_sel_c,
  input  logic [15:0] mask_bits,
  input  logic mask_zero,
  output logic [63:0] bcast_out,
  input  logic [127:0] bcast_own,
  input  logic [127:0] bcast_pair,
  output logic [6:0] shift_count_out,
  input  logic [6:0] shift_count_own,
  input  logic [6:0] shift_count_pair,
  output logic [FWD_DEPTH*128-1:0] fwd_out,
  input  logic [FWD_DEPTH*128-1:0] fwd_in,
  output logic [FWD_DEPTH-1:0] fwd_high_out,
  input  logic [FWD_DEPTH-1:0] fwd_high_in,
  output logic [15:0] cmp_mask
);

  localparam int RESULT_STAGES = (FWD_DEPTH > 2) ? FWD_DEPTH : 2;
  localparam int SLICES = 4;

  assign scan_out = '0;

  // Control
  logic enable_issue;
  logic enable_decode;
  logic enable_shift;
  logic [RESULT_STAGES-1:0] enable_result;
  logic [SLICES-1:0] select_a_file;
  logic [SLICES-1:0][FWD_DEPTH-1:0] select_a_own;
  logic [SLICES-1:0][FWD_DEPTH-1:0] select_a_pair;
  logic [SLICES-1:0] select_b_file;
  logic [SLICES-1:0] select_b_bcast_low;
  logic [SLICES-1:0] select_b_bcast_high;
  logic [SLICES-1:0][FWD_DEPTH-1:0] select_b_own;
  logic [SLICES-1:0][FWD_DEPTH-1:0] select_b_pair;
  logic [SLICES-1:0] select_c_file;
  logic [SLICES-1:0][FWD_DEPTH-1:0] select_c_own;
  logic [SLICES-1:0][FWD_DEPTH-1:0] select_c_pair;
  logic [SLICES-1:0][3:0] esize_onehot;
  logic [SLICES-1:0] alu_subtract;
  logic [SLICES-1:0] alu_carry_in;
  logic alu_wrap;
  logic alu_saturate_signed;
  logic alu_add_saturate_unsigned;
  logic alu_subtract_saturate_unsigned;
  logic alu_average;
  logic alu_minimum;
  logic alu_maximum;
  logic alu_less_signed;
  logic alu_less_unsigned;
  logic alu_compare_vector;
  logic alu_predicate_less;
  logic alu_predicate_equal;
  logic alu_predicate_greater;
  logic alu_bitwise;
  logic [SLICES-1:0][7:0] alu_table;
  logic shift_right;
  logic shift_arithmetic;
  logic shift_per_element;
  logic shift_shuffle;
  logic count_from_imm;
  logic count_from_own;
  logic count_from_pair;
  logic [6:0] imm_count;
  logic ex2_from_shifter;
  logic [SLICES-1:0] result_from_r2;

  viu_tile_ctl u_ctl (
    .clk(clk),
    .rst(rst),
    .hold(hold),
    .gate_en(gate_en),
    .scan_en(scan_en),
    .ctl_valid(ctl_valid),
    .ctl_opcode(ctl_opcode),
    .ctl_esize(ctl_esize),
    .ctl_upper(ctl_upper),
    .ctl_imm(ctl_imm),
    .ctl_sel_a(ctl_sel_a),
    .ctl_sel_b(ctl_sel_b),
    .ctl_sel_c(ctl_sel_c),
    .enable_issue(enable_issue),
    .enable_decode(enable_decode),
    .enable_shift(enable_shift),
    .enable_result(enable_result),
    .select_a_file(select_a_file),
    .select_a_own(select_a_own),
    .select_a_pair(select_a_pair),
    .select_b_file(select_b_file),
    .select_b_bcast_low(select_b_bcast_low),
    .select_b_bcast_high(select_b_bcast_high),
    .select_b_own(select_b_own),
    .select_b_pair(select_b_pair),
    .select_c_file(select_c_file),
    .select_c_own(select_c_own),
    .select_c_pair(select_c_pair),
    .esize_onehot(esize_onehot),
    .alu_subtract(alu_subtract),
    .alu_carry_in(alu_carry_in),
    .alu_wrap(alu_wrap),
    .alu_saturate_signed(alu_saturate_signed),
    .alu_add_saturate_unsigned(alu_add_saturate_unsigned),
    .alu_subtract_saturate_unsigned(alu_subtract_saturate_unsigned),
    .alu_average(alu_average),
    .alu_minimum(alu_minimum),
    .alu_maximum(alu_maximum),
    .alu_less_signed(alu_less_signed),
    .alu_less_unsigned(alu_less_unsigned),
    .alu_compare_vector(alu_compare_vector),
    .alu_predicate_less(alu_predicate_less),
    .alu_predicate_equal(alu_predicate_equal),
    .alu_predicate_greater(alu_predicate_greater),
    .alu_bitwise(alu_bitwise),
    .alu_table(alu_table),
    .shift_right(shift_right),
    .shift_arithmetic(shift_arithmetic),
    .shift_per_element(shift_per_element),
    .shift_shuffle(shift_shuffle),
    .count_from_imm(count_from_imm),
    .count_from_own(count_from_own),
    .count_from_pair(count_from_pair),
    .imm_count(imm_count),
    .ex2_from_shifter(ex2_from_shifter),
    .result_from_r2(result_from_r2)
  );

  // Operands
  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic [127:0] operand_c;

  viu_operand u_operand (
    .clk(clk),
    .scan_en(scan_en),
    .enable_issue(enable_issue),
    .enable_decode(enable_decode),
    .opa(opa),
    .opb(opb),
    .opc(opc),
    .bcast_out(bcast_out),
    .bcast_own(bcast_own),
    .bcast_pair(bcast_pair),
    .bcast_from_pair(ctl_upper),
    .select_a_file(select_a_file),
    .select_a_own(select_a_own),
    .select_a_pair(select_a_pair),
    .select_b_file(select_b_file),
    .select_b_bcast_low(select_b_bcast_low),
    .select_b_bcast_high(select_b_bcast_high),
    .select_b_own(select_b_own),
    .select_b_pair(select_b_pair),
    .select_c_file(select_c_file),
    .select_c_own(select_c_own),
    .select_c_pair(select_c_pair),
    .own_results(fwd_out),
    .pair_results(fwd_in),
    .own_high(fwd_high_out),
    .pair_high(fwd_high_in),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .shift_count_out(shift_count_out)
  );

  // ALU
  logic [127:0] alu_result;
  logic [15:0] alu_predicate;

  viu_alu u_alu (
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .esize_onehot(esize_onehot),
    .subtract(alu_subtract),
    .carry_in(alu_carry_in),
    .wrap(alu_wrap),
    .saturate_signed(alu_saturate_signed),
    .add_saturate_unsigned(alu_add_saturate_unsigned),
    .subtract_saturate_unsigned(alu_subtract_saturate_unsigned),
    .average(alu_average),
    .minimum(alu_minimum),
    .maximum(alu_maximum),
    .less_signed(alu_less_signed),
    .less_unsigned(alu_less_unsigned),
    .compare_vector(alu_compare_vector),
    .predicate_less(alu_predicate_less),
    .predicate_equal(alu_predicate_equal),
    .predicate_greater(alu_predicate_greater),
    .bitwise(alu_bitwise),
    .logic_table(alu_table),
    .result(alu_result),
    .predicate(alu_predicate)
  );

  // Shifter
  logic [127:0] shift_result;
  logic [127:0] ex2_c;
  logic [15:0] ex2_mask_bits;
  logic ex2_mask_zero;
  logic [SLICES-1:0][3:0] ex2_mask_esize;

  viu_shifter u_shifter (
    .clk(clk),
    .scan_en(scan_en),
    .enable_shift(enable_shift),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .mask_bits(mask_bits),
    .mask_zero(mask_zero),
    .esize_onehot(esize_onehot),
    .shift_right(shift_right),
    .shift_arithmetic(shift_arithmetic),
    .shift_per_element(shift_per_element),
    .shift_shuffle(shift_shuffle),
    .count_from_imm(count_from_imm),
    .count_from_own(count_from_own),
    .count_from_pair(count_from_pair),
    .imm_count(imm_count),
    .shift_count_own(shift_count_own),
    .shift_count_pair(shift_count_pair),
    .shift_result(shift_result),
    .ex2_c(ex2_c),
    .ex2_mask_bits(ex2_mask_bits),
    .ex2_mask_zero(ex2_mask_zero),
    .ex2_mask_esize(ex2_mask_esize)
  );

  // Merge and result stages
  viu_merge u_merge (
    .clk(clk),
    .scan_en(scan_en),
    .enable_result(enable_result),
    .alu_result(alu_result),
    .alu_predicate(alu_predicate),
    .operand_c(operand_c),
    .mask_bits(mask_bits),
    .mask_zero(mask_zero),
    .esize_onehot(esize_onehot),
    .shift_result(shift_result),
    .ex2_c(ex2_c),
    .ex2_mask_bits(ex2_mask_bits),
    .ex2_mask_zero(ex2_mask_zero),
    .ex2_mask_esize(ex2_mask_esize),
    .ex2_from_shifter(ex2_from_shifter),
    .result_from_r2(result_from_r2),
    .fwd_out(fwd_out),
    .fwd_high_out(fwd_high_out),
    .res(res),
    .cmp_mask(cmp_mask)
  );

endmodule
