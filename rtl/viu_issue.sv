// Issue registers, the tiles' control word, and the valid and tag pipeline of each pipe.
// An accepted op stands in the IS register during DS, where its fields drive the control word of the
// pipe's two tiles. Its class and tag then follow it through EX1 and EX2 and, for shifter ops, one more
// cycle in R2, and the result valid and tag at the south edge are taken from there.
module viu_issue
  import viu_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic core_rst,
  input  logic freeze,
  input  logic gate_en,

  input  logic [PIPES-1:0] iss_valid,
  input  logic [PIPES-1:0][5:0] iss_opcode,
  input  logic [PIPES-1:0][1:0] iss_esize,
  input  logic [PIPES-1:0] iss_wide,
  input  logic [PIPES-1:0][2:0] iss_kreg,
  input  logic [PIPES-1:0] iss_zero,
  input  logic [PIPES-1:0][7:0] iss_imm,
  input  logic [PIPES-1:0][3:0] iss_sel_a,
  input  logic [PIPES-1:0][3:0] iss_sel_b,
  input  logic [PIPES-1:0][3:0] iss_sel_c,
  input  logic [PIPES-1:0][7:0] iss_tag,
  input  logic [PIPES-1:0][2:0] iss_kdst,

  output logic [PIPES-1:0] ds_valid,
  output logic [PIPES-1:0][5:0] ds_opcode,
  output logic [PIPES-1:0][1:0] ds_esize,
  output logic [PIPES-1:0] ds_wide,
  output logic [PIPES-1:0] ds_upper,
  output logic [PIPES-1:0][2:0] ds_kreg,
  output logic [PIPES-1:0] ds_zero,
  output logic [PIPES-1:0][7:0] ds_imm,
  output logic [PIPES-1:0][3:0] ds_sel_a,
  output logic [PIPES-1:0][3:0] ds_sel_b,
  output logic [PIPES-1:0][3:0] ds_sel_c,
  output logic [PIPES-1:0][2:0] ds_kdst,

  output logic [PIPES-1:0] ds_alu,
  output logic [PIPES-1:0] ex1_shift,

  output logic [PIPES-1:0] res_valid,
  output logic [PIPES-1:0][7:0] res_tag,

  output logic [2:0] issue_count,
  output logic [2:0] alu_count,
  output logic [2:0] shift_count,
  output logic [2:0] result_count
);

  function automatic logic [2:0] count_ones(input logic [PIPES-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int p = 0; p < PIPES; p++) begin
      total = total + {2'b0, bits[p]};
    end
    return total;
  endfunction

  logic stall;
  logic [PIPES-1:0] accept;
  logic [PIPES-1:0] accept_shift;

  assign stall = core_rst | freeze;
  assign accept = iss_valid & ~{PIPES{stall}};

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe

    // IS register
    logic ds_enable;
    logic ds_clk;
    logic [5:0] opcode_q;
    logic [1:0] esize_q;
    logic wide_q;
    logic [2:0] kreg_q;
    logic zero_q;
    logic [7:0] imm_q;
    logic [3:0] sel_a_q;
    logic [3:0] sel_b_q;
    logic [3:0] sel_c_q;
    logic [7:0] tag_q;
    logic [2:0] kdst_q;

    assign ds_enable = core_rst | (~freeze & (~gate_en | iss_valid[p] | ds_valid[p]));

    viu_clock_gate u_ds_gate (
      .clk(clk),
      .en(ds_enable),
      .test_en(scan_en),
      .gclk(ds_clk)
    );

    viu_dff_r u_ds_valid (
      .clk(ds_clk),
      .rst(core_rst),
      .en(1'b1),
      .d(iss_valid[p]),
      .q(ds_valid[p])
    );

    always_ff @(posedge ds_clk) begin
      opcode_q <= iss_opcode[p];
      esize_q <= iss_esize[p];
      wide_q <= iss_wide[p];
      kreg_q <= iss_kreg[p];
      zero_q <= iss_zero[p];
      imm_q <= iss_imm[p];
      sel_a_q <= iss_sel_a[p];
      sel_b_q <= iss_sel_b[p];
      sel_c_q <= iss_sel_c[p];
      tag_q <= iss_tag[p];
      kdst_q <= iss_kdst[p];
    end

    assign ds_opcode[p] = opcode_q;
    assign ds_esize[p] = esize_q;
    assign ds_wide[p] = wide_q;
    assign ds_kreg[p] = kreg_q;
    assign ds_zero[p] = zero_q;
    assign ds_imm[p] = imm_q;
    assign ds_sel_a[p] = sel_a_q;
    assign ds_sel_b[p] = sel_b_q;
    assign ds_sel_c[p] = sel_c_q;
    assign ds_kdst[p] = kdst_q;

    // Only an odd pipe can hold the upper half of a 512-bit op
    if (p % 2 == 1) begin : g_upper
      assign ds_upper[p] = wide_q;
    end else begin : g_lower
      assign ds_upper[p] = 1'b0;
    end

    // DS decode
    logic ds_shift;
    logic ds_mask_compare;
    logic ds_result;

    assign ds_shift = opcode_q[5];
    assign ds_mask_compare = (opcode_q == OP_CMPK) | (opcode_q == OP_CMPUK);
    assign ds_alu[p] = ds_valid[p] & ~ds_shift;
    assign ds_result = ds_alu[p] & ~ds_mask_compare;

    // EX1 stage
    logic ex1_enable;
    logic ex1_clk;
    logic ex1_result;
    logic [7:0] ex1_tag;

    assign ex1_enable = core_rst | (~freeze & (~gate_en | ds_valid[p] | ex1_result | ex1_shift[p]));

    viu_clock_gate u_ex1_gate (
      .clk(clk),
      .en(ex1_enable),
      .test_en(scan_en),
      .gclk(ex1_clk)
    );

    viu_dff_r #(.WIDTH(2)) u_ex1_valid (
      .clk(ex1_clk),
      .rst(core_rst),
      .en(1'b1),
      .d({ds_result, ds_valid[p] & ds_shift}),
      .q({ex1_result, ex1_shift[p]})
    );

    always_ff @(posedge ex1_clk) begin
      ex1_tag <= tag_q;
    end

    // EX2 stage, ALU result in R1
    logic ex2_enable;
    logic ex2_clk;
    logic ex2_result;
    logic ex2_shift;
    logic [7:0] ex2_tag;

    assign ex2_enable = core_rst | (~freeze & (~gate_en | ex1_result | ex1_shift[p] | ex2_result | ex2_shift));

    viu_clock_gate u_ex2_gate (
      .clk(clk),
      .en(ex2_enable),
      .test_en(scan_en),
      .gclk(ex2_clk)
    );

    viu_dff_r #(.WIDTH(2)) u_ex2_valid (
      .clk(ex2_clk),
      .rst(core_rst),
      .en(1'b1),
      .d({ex1_result, ex1_shift[p]}),
      .q({ex2_result, ex2_shift})
    );

    always_ff @(posedge ex2_clk) begin
      ex2_tag <= ex1_tag;
    end

    // Shifter result in R2
    logic r2_enable;
    logic r2_clk;
    logic r2_shift;
    logic [7:0] r2_tag;

    assign r2_enable = core_rst | (~freeze & (~gate_en | ex2_shift | r2_shift));

    viu_clock_gate u_r2_gate (
      .clk(clk),
      .en(r2_enable),
      .test_en(scan_en),
      .gclk(r2_clk)
    );

    viu_dff_r u_r2_valid (
      .clk(r2_clk),
      .rst(core_rst),
      .en(1'b1),
      .d(ex2_shift),
      .q(r2_shift)
    );

    always_ff @(posedge r2_clk) begin
      r2_tag <= ex2_tag;
    end

    // Written mark and result select
    // A shifter result in R2 goes out even in a frozen cycle and is marked written, so the next cycle
    // sends the ALU result held in R1 instead. The mark is on the free-running clock for that reason.
    logic written;
    logic r2_due;

    assign r2_due = r2_shift & ~written;

    viu_dff_r u_written (
      .clk(clk),
      .rst(core_rst),
      .en(1'b1),
      .d(freeze & r2_shift),
      .q(written)
    );

    assign res_valid[p] = ~core_rst & (r2_due | (~freeze & ex2_result));
    assign res_tag[p] = r2_due ? r2_tag : ex2_tag;

    assign accept_shift[p] = accept[p] & iss_opcode[p][5];
  end

  // Event counts
  assign issue_count = count_ones(accept);
  assign alu_count = count_ones(accept & ~accept_shift);
  assign shift_count = count_ones(accept_shift);
  assign result_count = count_ones(res_valid);

endmodule
