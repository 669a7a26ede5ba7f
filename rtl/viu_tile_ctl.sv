// Tile control: control word decode, valid pipeline, clock-gate enables and result select.
// The control word from the top is decoded in DS and registered as one-hot selects, so EX1 and EX2
// start from flops. Valid bits follow each op through EX1, EX2 and the result stages, and set the
// enable of every register group. The operand and result selects, the element size, the adder's
// inversion and carry-in and the logic table are registered once per 32-bit slice, so none of them
// crosses the whole tile.
module viu_tile_ctl
  import viu_pkg::*;
#(
  localparam int RESULT_STAGES = (FWD_DEPTH > 2) ? FWD_DEPTH : 2,
  localparam int SLICES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic gate_en,
  input  logic scan_en,

  // Control word in DS
  input  logic ctl_valid,
  input  logic [5:0] ctl_opcode,
  input  logic [1:0] ctl_esize,
  input  logic ctl_upper,
  input  logic [7:0] ctl_imm,
  input  logic [3:0] ctl_sel_a,
  input  logic [3:0] ctl_sel_b,
  input  logic [3:0] ctl_sel_c,

  // Clock-gate enables
  output logic enable_issue,
  output logic enable_decode,
  output logic enable_shift,
  output logic [RESULT_STAGES-1:0] enable_result,

  // Operand selects in EX1, one copy per slice
  output logic [SLICES-1:0] select_a_file,
  output logic [SLICES-1:0][FWD_DEPTH-1:0] select_a_own,
  output logic [SLICES-1:0][FWD_DEPTH-1:0] select_a_pair,
  output logic [SLICES-1:0] select_b_file,
  output logic [SLICES-1:0] select_b_bcast_low,
  output logic [SLICES-1:0] select_b_bcast_high,
  output logic [SLICES-1:0][FWD_DEPTH-1:0] select_b_own,
  output logic [SLICES-1:0][FWD_DEPTH-1:0] select_b_pair,
  output logic [SLICES-1:0] select_c_file,
  output logic [SLICES-1:0][FWD_DEPTH-1:0] select_c_own,
  output logic [SLICES-1:0][FWD_DEPTH-1:0] select_c_pair,

  // ALU controls in EX1, the first three and the logic table one copy per slice
  output logic [SLICES-1:0][3:0] esize_onehot,
  output logic [SLICES-1:0] alu_subtract,
  output logic [SLICES-1:0] alu_carry_in,
  output logic alu_wrap,
  output logic alu_saturate_signed,
  output logic alu_add_saturate_unsigned,
  output logic alu_subtract_saturate_unsigned,
  output logic alu_average,
  output logic alu_minimum,
  output logic alu_maximum,
  output logic alu_less_signed,
  output logic alu_less_unsigned,
  output logic alu_compare_vector,
  output logic alu_predicate_less,
  output logic alu_predicate_equal,
  output logic alu_predicate_greater,
  output logic alu_bitwise,
  output logic [SLICES-1:0][7:0] alu_table,

  // Shifter controls in EX1
  output logic shift_right,
  output logic shift_arithmetic,
  output logic shift_per_element,
  output logic shift_shuffle,
  output logic count_from_imm,
  output logic count_from_own,
  output logic count_from_pair,
  output logic [6:0] imm_count,

  // Result stage controls
  output logic ex2_from_shifter,
  output logic [SLICES-1:0] result_from_r2
);

  // Opcode decode
  logic alu_class;
  logic is_add;
  logic is_adds;
  logic is_addus;
  logic is_sub;
  logic is_subs;
  logic is_subus;
  logic is_avg;
  logic is_mins;
  logic is_minu;
  logic is_maxs;
  logic is_maxu;
  logic is_cmpeq;
  logic is_cmpgt;
  logic is_cmpk;
  logic is_cmpuk;
  logic is_and;
  logic is_andn;
  logic is_or;
  logic is_xor;
  logic is_ternlog;

  assign alu_class = ~ctl_opcode[5];
  assign is_add = ctl_opcode == OP_ADD;
  assign is_adds = ctl_opcode == OP_ADDS;
  assign is_addus = ctl_opcode == OP_ADDUS;
  assign is_sub = ctl_opcode == OP_SUB;
  assign is_subs = ctl_opcode == OP_SUBS;
  assign is_subus = ctl_opcode == OP_SUBUS;
  assign is_avg = ctl_opcode == OP_AVG;
  assign is_mins = ctl_opcode == OP_MINS;
  assign is_minu = ctl_opcode == OP_MINU;
  assign is_maxs = ctl_opcode == OP_MAXS;
  assign is_maxu = ctl_opcode == OP_MAXU;
  assign is_cmpeq = ctl_opcode == OP_CMPEQ;
  assign is_cmpgt = ctl_opcode == OP_CMPGT;
  assign is_cmpk = ctl_opcode == OP_CMPK;
  assign is_cmpuk = ctl_opcode == OP_CMPUK;
  assign is_and = ctl_opcode == OP_AND;
  assign is_andn = ctl_opcode == OP_ANDN;
  assign is_or = ctl_opcode == OP_OR;
  assign is_xor = ctl_opcode == OP_XOR;
  assign is_ternlog = ctl_opcode == OP_TERNLOG;

  // ALU selects
  logic compare_mask_form;
  logic [7:0] table_next;

  assign compare_mask_form = is_cmpk | is_cmpuk;

  // The two-input logic ops run through the ternary table, indexed by {C, A, B}.
  always_comb begin
    table_next = ctl_imm;
    if (is_and) begin
      table_next = 8'h88;
    end
    if (is_andn) begin
      table_next = 8'h22;
    end
    if (is_or) begin
      table_next = 8'hEE;
    end
    if (is_xor) begin
      table_next = 8'h66;
    end
  end

  // Compare predicates: 0 EQ, 1 LT, 2 LE, 3 FALSE, 4 NE, 5 NLT, 6 NLE, 7 TRUE
  logic [2:0] predicate;
  logic predicate_less_next;
  logic predicate_equal_next;
  logic predicate_greater_next;

  assign predicate = ctl_imm[2:0];
  assign predicate_less_next = compare_mask_form & (predicate == 3'd1 | predicate == 3'd2 | predicate == 3'd4 | predicate == 3'd7);
  assign predicate_equal_next = is_cmpeq | compare_mask_form & (predicate == 3'd0 | predicate == 3'd2 | predicate == 3'd5 | predicate == 3'd7);
  assign predicate_greater_next = is_cmpgt | compare_mask_form & predicate[2];

  // Shifter selects
  logic [1:0] shift_kind;
  logic register_count;

  assign shift_kind = ctl_opcode[3:2];
  assign register_count = shift_kind == 2'b01;

  // Operand selects
  logic [FWD_DEPTH-1:0] a_own_next;
  logic [FWD_DEPTH-1:0] a_pair_next;
  logic [FWD_DEPTH-1:0] b_own_next;
  logic [FWD_DEPTH-1:0] b_pair_next;
  logic [FWD_DEPTH-1:0] c_own_next;
  logic [FWD_DEPTH-1:0] c_pair_next;

  for (genvar k = 0; k < FWD_DEPTH; k++) begin : g_select
    localparam logic [1:0] STAGE = 2'(k);

    assign a_own_next[k] = ctl_sel_a == {SEL_CLASS_OWN, STAGE};
    assign a_pair_next[k] = ctl_sel_a == {SEL_CLASS_PAIR, STAGE};
    assign b_own_next[k] = ctl_sel_b == {SEL_CLASS_OWN, STAGE};
    assign b_pair_next[k] = ctl_sel_b == {SEL_CLASS_PAIR, STAGE};
    assign c_own_next[k] = ctl_sel_c == {SEL_CLASS_OWN, STAGE};
    assign c_pair_next[k] = ctl_sel_c == {SEL_CLASS_PAIR, STAGE};
  end

  // Broadcast word per slice
  // The element width is folded into the one-hot selects, so ctl_esize does not steer the element's flops.
  // An even slice always takes bits 31:0 of the element, an odd slice bits 63:32 of a 64-bit element.
  logic b_broadcast;
  logic b_broadcast_wide;

  assign b_broadcast = ctl_sel_b == SEL_BCAST;
  assign b_broadcast_wide = ctl_esize == ESIZE_64;

  // Valid pipeline
  logic ex1_alu_valid;
  logic ex1_shift_valid;
  logic ex2_shift_valid;
  logic [RESULT_STAGES-2:0] result_valid;
  logic [RESULT_STAGES-1:0] stage_work;
  logic valid_clk;

  viu_clock_gate u_gate_valid (
    .clk(clk),
    .en(enable_issue),
    .test_en(scan_en),
    .gclk(valid_clk)
  );

  viu_dff_r #(.WIDTH(1)) u_ex1_alu_valid (
    .clk(valid_clk),
    .rst(rst),
    .en(1'b1),
    .d(ctl_valid & alu_class),
    .q(ex1_alu_valid)
  );

  viu_dff_r #(.WIDTH(1)) u_ex1_shift_valid (
    .clk(valid_clk),
    .rst(rst),
    .en(1'b1),
    .d(ctl_valid & ~alu_class),
    .q(ex1_shift_valid)
  );

  viu_dff_r #(.WIDTH(1)) u_ex2_shift_valid (
    .clk(valid_clk),
    .rst(rst),
    .en(1'b1),
    .d(ex1_shift_valid),
    .q(ex2_shift_valid)
  );

  viu_dff_r #(.WIDTH(1)) u_r1_valid (
    .clk(valid_clk),
    .rst(rst),
    .en(1'b1),
    .d(ex1_alu_valid),
    .q(result_valid[0])
  );

  // R2 onward, kept only where R3 exists
  for (genvar k = 1; k < RESULT_STAGES - 1; k++) begin : g_result_valid
    logic stage_valid_next;

    if (k == 1) begin : g_r2
      assign stage_valid_next = result_valid[0] | ex2_shift_valid;
    end else begin : g_later
      assign stage_valid_next = result_valid[k-1];
    end

    viu_dff_r #(.WIDTH(1)) u_valid (
      .clk(valid_clk),
      .rst(rst),
      .en(1'b1),
      .d(stage_valid_next),
      .q(result_valid[k])
    );
  end

  assign ex2_from_shifter = ex2_shift_valid;

  // Result select per slice, set while R2 holds a shifter result not yet written
  // It runs on the free clock and clears in a frozen cycle, because that cycle writes R2 and the next
  // one must show R1. This is R2's shifter valid bit with the written mark folded in. The reset sits
  // in D because the keep attribute does not reach into viu_dff_r, and synthesis would merge the copies.
  for (genvar s = 0; s < SLICES; s++) begin : g_result_select
    (* keep *)
    always_ff @(posedge clk) begin
      result_from_r2[s] <= ~rst & ~hold & ex2_shift_valid;
    end
  end

  // Clock-gate enables
  logic advance;

  assign advance = ~hold;
  assign stage_work[0] = ex1_alu_valid;
  assign stage_work[1] = ex2_shift_valid | result_valid[0];

  for (genvar k = 2; k < RESULT_STAGES; k++) begin : g_stage_work
    assign stage_work[k] = result_valid[k-1];
  end

  assign enable_issue = rst | advance;
  assign enable_decode = rst | advance & (~gate_en | ctl_valid);
  assign enable_shift = rst | advance & (~gate_en | ex1_shift_valid);
  assign enable_result = {RESULT_STAGES{rst}} | {RESULT_STAGES{advance}} & ({RESULT_STAGES{~gate_en}} | stage_work);

  // Control word register
  logic decode_clk;

  viu_clock_gate u_gate_decode (
    .clk(clk),
    .en(enable_decode),
    .test_en(scan_en),
    .gclk(decode_clk)
  );

  // Selects, adder controls and logic table, one copy per slice
  // Each copy drives only the 32 bits of its own slice, and the keep attribute stops synthesis from
  // merging the copies back into one flop.
  logic subtract_next;

  assign subtract_next = is_sub | is_subs | is_subus | is_mins | is_minu | is_maxs | is_maxu | is_cmpeq | is_cmpgt | compare_mask_form;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_select
    (* keep *)
    always_ff @(posedge decode_clk) begin
      esize_onehot[s] <= 4'b0001 << ctl_esize;
      alu_subtract[s] <= subtract_next;
      alu_carry_in[s] <= subtract_next | is_avg;
      alu_table[s] <= table_next;
      select_a_file[s] <= ctl_sel_a == SEL_RF;
      select_a_own[s] <= a_own_next;
      select_a_pair[s] <= a_pair_next;
      select_b_file[s] <= ctl_sel_b == SEL_RF;
      select_b_own[s] <= b_own_next;
      select_b_pair[s] <= b_pair_next;
      select_c_file[s] <= ctl_sel_c == SEL_RF;
      select_c_own[s] <= c_own_next;
      select_c_pair[s] <= c_pair_next;
    end

    if (s % 2 == 0) begin : g_low_word
      (* keep *)
      always_ff @(posedge decode_clk) begin
        select_b_bcast_low[s] <= b_broadcast;
      end

      assign select_b_bcast_high[s] = 1'b0;
    end else begin : g_high_word
      (* keep *)
      always_ff @(posedge decode_clk) begin
        select_b_bcast_low[s] <= b_broadcast & ~b_broadcast_wide;
        select_b_bcast_high[s] <= b_broadcast & b_broadcast_wide;
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    alu_wrap <= is_add | is_sub;
    alu_saturate_signed <= is_adds | is_subs;
    alu_add_saturate_unsigned <= is_addus;
    alu_subtract_saturate_unsigned <= is_subus;
    alu_average <= is_avg;
    alu_minimum <= is_mins | is_minu;
    alu_maximum <= is_maxs | is_maxu;
    alu_less_signed <= is_mins | is_maxs | is_cmpgt | is_cmpk;
    alu_less_unsigned <= is_minu | is_maxu | is_cmpuk;
    alu_compare_vector <= is_cmpeq | is_cmpgt;
    alu_predicate_less <= predicate_less_next;
    alu_predicate_equal <= predicate_equal_next;
    alu_predicate_greater <= predicate_greater_next;
    alu_bitwise <= is_and | is_andn | is_or | is_xor | is_ternlog;

    shift_right <= ctl_opcode[1] | ctl_opcode[0];
    shift_arithmetic <= ctl_opcode[1];
    shift_per_element <= shift_kind == 2'b10;
    shift_shuffle <= shift_kind == 2'b11;
    count_from_imm <= shift_kind == 2'b00;
    count_from_own <= register_count & ~ctl_upper;
    count_from_pair <= register_count & ctl_upper;
    imm_count <= (|ctl_imm[7:6]) ? 7'd64 : {1'b0, ctl_imm[5:0]};
  end

endmodule
