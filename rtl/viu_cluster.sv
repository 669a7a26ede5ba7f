// Cluster top level: reset and AXI clock at the west edge, shared control, and the twelve tiles.
// The top owns issue, the writeback freeze, the mask registers and the register map, while every data
// bus runs from the south-edge pins straight into its tile. The broadcast element and the shift count of
// a pipe come from its lane-0 tile, and the upper pipe of each pair takes them from the lower pipe's.
module viu_cluster
  import viu_pkg::*;
(
  input  logic clk,
  input  logic aclk_en,
  input  logic rst_n,
  input  logic axi_aresetn,

  input  logic scan_en,
  input  logic [12*TILE_SCAN_CHAINS-1:0] scan_in_tile,
  output logic [12*TILE_SCAN_CHAINS-1:0] scan_out_tile,
  // The top's chains are stitched by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in_top,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out_top,

  input  logic iss_p0_valid,
  input  logic [5:0] iss_p0_opcode,
  input  logic [1:0] iss_p0_esize,
  input  logic iss_p0_wide,
  input  logic [2:0] iss_p0_kreg,
  input  logic iss_p0_zero,
  input  logic [7:0] iss_p0_imm,
  input  logic [3:0] iss_p0_sel_a,
  input  logic [3:0] iss_p0_sel_b,
  input  logic [3:0] iss_p0_sel_c,
  input  logic [7:0] iss_p0_tag,
  input  logic [2:0] iss_p0_kdst,

  input  logic iss_p1_valid,
  input  logic [5:0] iss_p1_opcode,
  input  logic [1:0] iss_p1_esize,
  input  logic iss_p1_wide,
  input  logic [2:0] iss_p1_kreg,
  input  logic iss_p1_zero,
  input  logic [7:0] iss_p1_imm,
  input  logic [3:0] iss_p1_sel_a,
  input  logic [3:0] iss_p1_sel_b,
  input  logic [3:0] iss_p1_sel_c,
  input  logic [7:0] iss_p1_tag,
  input  logic [2:0] iss_p1_kdst,

  input  logic iss_p2_valid,
  input  logic [5:0] iss_p2_opcode,
  input  logic [1:0] iss_p2_esize,
  input  logic iss_p2_wide,
  input  logic [2:0] iss_p2_kreg,
  input  logic iss_p2_zero,
  input  logic [7:0] iss_p2_imm,
  input  logic [3:0] iss_p2_sel_a,
  input  logic [3:0] iss_p2_sel_b,
  input  logic [3:0] iss_p2_sel_c,
  input  logic [7:0] iss_p2_tag,
  input  logic [2:0] iss_p2_kdst,

  input  logic iss_p3_valid,
  input  logic [5:0] iss_p3_opcode,
  input  logic [1:0] iss_p3_esize,
  input  logic iss_p3_wide,
  input  logic [2:0] iss_p3_kreg,
  input  logic iss_p3_zero,
  input  logic [7:0] iss_p3_imm,
  input  logic [3:0] iss_p3_sel_a,
  input  logic [3:0] iss_p3_sel_b,
  input  logic [3:0] iss_p3_sel_c,
  input  logic [7:0] iss_p3_tag,
  input  logic [2:0] iss_p3_kdst,

  input  logic iss_p4_valid,
  input  logic [5:0] iss_p4_opcode,
  input  logic [1:0] iss_p4_esize,
  input  logic iss_p4_wide,
  input  logic [2:0] iss_p4_kreg,
  input  logic iss_p4_zero,
  input  logic [7:0] iss_p4_imm,
  input  logic [3:0] iss_p4_sel_a,
  input  logic [3:0] iss_p4_sel_b,
  input  logic [3:0] iss_p4_sel_c,
  input  logic [7:0] iss_p4_tag,
  input  logic [2:0] iss_p4_kdst,

  input  logic iss_p5_valid,
  input  logic [5:0] iss_p5_opcode,
  input  logic [1:0] iss_p5_esize,
  input  logic iss_p5_wide,
  input  logic [2:0] iss_p5_kreg,
  input  logic iss_p5_zero,
  input  logic [7:0] iss_p5_imm,
  input  logic [3:0] iss_p5_sel_a,
  input  logic [3:0] iss_p5_sel_b,
  input  logic [3:0] iss_p5_sel_c,
  input  logic [7:0] iss_p5_tag,
  input  logic [2:0] iss_p5_kdst,

  output logic iss_stall,

  input  logic [255:0] rf_p0_opa,
  input  logic [255:0] rf_p0_opb,
  input  logic [255:0] rf_p0_opc,
  output logic [255:0] rf_p0_res,
  output logic rf_p0_res_valid,
  output logic [7:0] rf_p0_res_tag,

  input  logic [255:0] rf_p1_opa,
  input  logic [255:0] rf_p1_opb,
  input  logic [255:0] rf_p1_opc,
  output logic [255:0] rf_p1_res,
  output logic rf_p1_res_valid,
  output logic [7:0] rf_p1_res_tag,

  input  logic [255:0] rf_p2_opa,
  input  logic [255:0] rf_p2_opb,
  input  logic [255:0] rf_p2_opc,
  output logic [255:0] rf_p2_res,
  output logic rf_p2_res_valid,
  output logic [7:0] rf_p2_res_tag,

  input  logic [255:0] rf_p3_opa,
  input  logic [255:0] rf_p3_opb,
  input  logic [255:0] rf_p3_opc,
  output logic [255:0] rf_p3_res,
  output logic rf_p3_res_valid,
  output logic [7:0] rf_p3_res_tag,

  input  logic [255:0] rf_p4_opa,
  input  logic [255:0] rf_p4_opb,
  input  logic [255:0] rf_p4_opc,
  output logic [255:0] rf_p4_res,
  output logic rf_p4_res_valid,
  output logic [7:0] rf_p4_res_tag,

  input  logic [255:0] rf_p5_opa,
  input  logic [255:0] rf_p5_opb,
  input  logic [255:0] rf_p5_opc,
  output logic [255:0] rf_p5_res,
  output logic rf_p5_res_valid,
  output logic [7:0] rf_p5_res_tag,

  // Address bits 1:0 are ignored, and no register uses wdata above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp
);

  // Internal resets
  logic core_rst;
  logic axi_rst;
  logic axi_clk;

  // Synthesis merges a kept register into an equal one without keep, so both copies of the core
  // reset carry it, this one and the AXI slave's.
  (* keep *)
  always_ff @(posedge clk) begin
    core_rst <= ~rst_n;
  end

  viu_clock_gate u_axi_clock_gate (
    .clk(clk),
    .en(aclk_en),
    .test_en(scan_en),
    .gclk(axi_clk)
  );

  always_ff @(posedge axi_clk) begin
    axi_rst <= ~axi_aresetn;
  end

  assign scan_out_top = '0;

  // Issue fields by pipe
  logic [PIPES-1:0] iss_valid;
  logic [PIPES-1:0][5:0] iss_opcode;
  logic [PIPES-1:0][1:0] iss_esize;
  logic [PIPES-1:0] iss_wide;
  logic [PIPES-1:0][2:0] iss_kreg;
  logic [PIPES-1:0] iss_zero;
  logic [PIPES-1:0][7:0] iss_imm;
  logic [PIPES-1:0][3:0] iss_sel_a;
  logic [PIPES-1:0][3:0] iss_sel_b;
  logic [PIPES-1:0][3:0] iss_sel_c;
  logic [PIPES-1:0][7:0] iss_tag;
  logic [PIPES-1:0][2:0] iss_kdst;
  logic [PIPES-1:0] res_valid;
  logic [PIPES-1:0][7:0] res_tag;

  assign iss_valid = {iss_p5_valid, iss_p4_valid, iss_p3_valid, iss_p2_valid, iss_p1_valid, iss_p0_valid};
  assign iss_opcode = {iss_p5_opcode, iss_p4_opcode, iss_p3_opcode, iss_p2_opcode, iss_p1_opcode, iss_p0_opcode};
  assign iss_esize = {iss_p5_esize, iss_p4_esize, iss_p3_esize, iss_p2_esize, iss_p1_esize, iss_p0_esize};
  assign iss_wide = {iss_p5_wide, iss_p4_wide, iss_p3_wide, iss_p2_wide, iss_p1_wide, iss_p0_wide};
  assign iss_kreg = {iss_p5_kreg, iss_p4_kreg, iss_p3_kreg, iss_p2_kreg, iss_p1_kreg, iss_p0_kreg};
  assign iss_zero = {iss_p5_zero, iss_p4_zero, iss_p3_zero, iss_p2_zero, iss_p1_zero, iss_p0_zero};
  assign iss_imm = {iss_p5_imm, iss_p4_imm, iss_p3_imm, iss_p2_imm, iss_p1_imm, iss_p0_imm};
  assign iss_sel_a = {iss_p5_sel_a, iss_p4_sel_a, iss_p3_sel_a, iss_p2_sel_a, iss_p1_sel_a, iss_p0_sel_a};
  assign iss_sel_b = {iss_p5_sel_b, iss_p4_sel_b, iss_p3_sel_b, iss_p2_sel_b, iss_p1_sel_b, iss_p0_sel_b};
  assign iss_sel_c = {iss_p5_sel_c, iss_p4_sel_c, iss_p3_sel_c, iss_p2_sel_c, iss_p1_sel_c, iss_p0_sel_c};
  assign iss_tag = {iss_p5_tag, iss_p4_tag, iss_p3_tag, iss_p2_tag, iss_p1_tag, iss_p0_tag};
  assign iss_kdst = {iss_p5_kdst, iss_p4_kdst, iss_p3_kdst, iss_p2_kdst, iss_p1_kdst, iss_p0_kdst};

  assign rf_p0_res_valid = res_valid[0];
  assign rf_p0_res_tag = res_tag[0];
  assign rf_p1_res_valid = res_valid[1];
  assign rf_p1_res_tag = res_tag[1];
  assign rf_p2_res_valid = res_valid[2];
  assign rf_p2_res_tag = res_tag[2];
  assign rf_p3_res_valid = res_valid[3];
  assign rf_p3_res_tag = res_tag[3];
  assign rf_p4_res_valid = res_valid[4];
  assign rf_p4_res_tag = res_tag[4];
  assign rf_p5_res_valid = res_valid[5];
  assign rf_p5_res_tag = res_tag[5];

  // Issue and writeback
  logic freeze;
  logic gate_en;
  logic [PIPES-1:0] ds_valid;
  logic [PIPES-1:0][5:0] ds_opcode;
  logic [PIPES-1:0][1:0] ds_esize;
  logic [PIPES-1:0] ds_wide;
  logic [PIPES-1:0] ds_upper;
  logic [PIPES-1:0][2:0] ds_kreg;
  logic [PIPES-1:0] ds_zero;
  logic [PIPES-1:0][7:0] ds_imm;
  logic [PIPES-1:0][3:0] ds_sel_a;
  logic [PIPES-1:0][3:0] ds_sel_b;
  logic [PIPES-1:0][3:0] ds_sel_c;
  logic [PIPES-1:0][2:0] ds_kdst;
  logic [PIPES-1:0] ds_alu;
  logic [PIPES-1:0] ex1_shift;
  logic [2:0] issue_count;
  logic [2:0] alu_count;
  logic [2:0] shift_count_event;
  logic [2:0] result_count;

  assign iss_stall = core_rst | freeze;

  viu_issue u_issue (
    .clk(clk),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .freeze(freeze),
    .gate_en(gate_en),
    .iss_valid(iss_valid),
    .iss_opcode(iss_opcode),
    .iss_esize(iss_esize),
    .iss_wide(iss_wide),
    .iss_kreg(iss_kreg),
    .iss_zero(iss_zero),
    .iss_imm(iss_imm),
    .iss_sel_a(iss_sel_a),
    .iss_sel_b(iss_sel_b),
    .iss_sel_c(iss_sel_c),
    .iss_tag(iss_tag),
    .iss_kdst(iss_kdst),
    .ds_valid(ds_valid),
    .ds_opcode(ds_opcode),
    .ds_esize(ds_esize),
    .ds_wide(ds_wide),
    .ds_upper(ds_upper),
    .ds_kreg(ds_kreg),
    .ds_zero(ds_zero),
    .ds_imm(ds_imm),
    .ds_sel_a(ds_sel_a),
    .ds_sel_b(ds_sel_b),
    .ds_sel_c(ds_sel_c),
    .ds_kdst(ds_kdst),
    .ds_alu(ds_alu),
    .ex1_shift(ex1_shift),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .issue_count(issue_count),
    .alu_count(alu_count),
    .shift_count(shift_count_event),
    .result_count(result_count)
  );

  viu_wb_arbiter u_wb_arbiter (
    .clk(clk),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .ds_alu(ds_alu),
    .ex1_shift(ex1_shift),
    .freeze(freeze)
  );

  // Mask registers
  logic [PIPES-1:0][LANES-1:0][15:0] cmp_mask;
  logic [PIPES-1:0][LANES-1:0][15:0] mask_bits;
  logic [PIPES-1:0] mask_zero;
  logic [2:0] mask_write_count;
  logic [2:0] mask_error_count;

  viu_mask_regs u_mask_regs (
    .clk(clk),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .freeze(freeze),
    .gate_en(gate_en),
    .ds_valid(ds_valid),
    .ds_opcode(ds_opcode),
    .ds_esize(ds_esize),
    .ds_wide(ds_wide),
    .ds_upper(ds_upper),
    .ds_kreg(ds_kreg),
    .ds_zero(ds_zero),
    .ds_kdst(ds_kdst),
    .cmp_mask(cmp_mask),
    .mask_bits(mask_bits),
    .mask_zero(mask_zero),
    .write_count(mask_write_count),
    .error_count(mask_error_count)
  );

  // AXI4-Lite and registers
  logic write_mapped;
  logic write_core;
  logic read_mapped;
  logic read_core;
  logic [31:0] read_data;
  logic write_accept;
  logic read_accept;

  viu_axi_slave u_axi_slave (
    .clk(clk),
    .axi_clk(axi_clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .axi_rst(axi_rst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .write_mapped(write_mapped),
    .write_core(write_core),
    .read_mapped(read_mapped),
    .read_core(read_core),
    .read_data(read_data),
    .write_accept(write_accept),
    .read_accept(read_accept)
  );

  viu_csr u_csr (
    .clk(clk),
    .axi_clk(axi_clk),
    .aclk_en(aclk_en),
    .scan_en(scan_en),
    .core_rst(core_rst),
    .axi_rst(axi_rst),
    .write_address(axi_awaddr[11:2]),
    .write_data(axi_wdata[15:0]),
    .write_strobe(axi_wstrb[1:0]),
    .write_accept(write_accept),
    .read_address(axi_araddr[11:2]),
    .read_accept(read_accept),
    .write_mapped(write_mapped),
    .write_core(write_core),
    .read_mapped(read_mapped),
    .read_core(read_core),
    .read_data(read_data),
    .gate_en(gate_en),
    .freeze(freeze),
    .issue_count(issue_count),
    .result_count(result_count),
    .mask_write_count(mask_write_count),
    .mask_error_count(mask_error_count),
    .alu_count(alu_count),
    .shift_count(shift_count_event)
  );

  // Tiles
  // Only lane-0 tiles drive the broadcast element and the shift count, so those outputs of the
  // lane-1 tiles are left open. Every tile takes the element twice, once over each half of its lane.
  logic [PIPES-1:0][63:0] bcast;
  logic [PIPES-1:0][6:0] shift_count;
  logic [PIPES-1:0][LANES-1:0][FWD_DEPTH*TILE_WIDTH-1:0] fwd;
  logic [PIPES-1:0][LANES-1:0][FWD_DEPTH-1:0] fwd_high;

  /* verilator lint_off PINCONNECTEMPTY */
  viu_tile u_tile_p0_l0 (
    .clk(clk),
    .rst(core_rst),
    .hold(freeze),
    .gate_en(gate_en),
    .scan_en(scan_en),
    .scan_in(scan_in_tile[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out_tile[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .opa(rf_p0_opa[127:0]),
    .opb(rf_p0_opb[127:0]),
    .opc(rf_p0_opc[127:0]),
    .res(rf_p0_res[127:0]),
    .ctl_valid(ds_valid[0]),
    .ctl_opcode(ds_opcode[0]),
    .ctl_esize(ds_esize[0]),
    .ctl_upper(ds_upper[0]),
    .ctl_imm(ds_imm[0]),
    .ctl_sel_a(ds_sel_a[0]),
    .ctl_sel_b(ds_sel_b[0]),
    .ctl_sel_c(ds_sel_c[0]),
    .mask_bits(mask_bits[0][0]),
    .mask_zero(mask_zero[0]),
    .bcast_out(bcast[0]),
    .bcast_own({2{bcast[0]}}),
    .bcast_pair({2{bcast[0]}}),
    .shift_count_out(shift_count[0]),
    .shift_count_own(shift_count[0]),
    .shift_count_pair(shift_count[0]),
    .fwd_out(fwd[0][0]),
    .fwd_in(fwd[1][0]),
    .fwd_high_out(fwd_high[0][0]),
    .fwd_high_in(fwd_high[1][0]),
    .cmp_mask(cmp_mask[0][0])
  );

  viu_tile u_tile_p0_l1 (
    .clk(clk),
    .rst(core_rst),
    .hold(freeze),
    .gate_en(gate_en),
    .scan_en(scan_en),
    .scan_in(scan_in_tile[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out_tile[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .opa(rf_p0_opa[255:128]),
    .opb(rf_p0_opb[255:128]),
    .opc(rf_p0_opc[255:128]),
    .res(rf_p0_res[255:128]),
    .ctl_valid(ds_valid[0]),
    .ctl_opcode(ds_opcode[0]),
    .ctl_esize(ds_esize[0]),
    .ctl_upper(ds_upper[0]),
    .ctl_imm(ds_imm[0]),
    .ctl_sel_a(ds_sel_a[0]),
    .ctl_sel_b(ds_sel_b[0]),
    .ctl_sel_c(ds_sel_c[0]),
    .mask_bits(mask_bits[0][1]),
    .mask_zero(mask_zero[0]),
    .bcast_out(),
    .bcast_own({2{bcast[0]}}),
    .bcast_pair({2{bcast[0]}}),
    .shift_count_out(),
    .shift_count_own(shift_count[0]),
    .shift_count_pair(shift_count[0]),
    .fwd_out(fwd[0][1]),
    .fwd_in(fwd[1][1]),
    .fwd_high_out(fwd_high[0][1]),
    .fwd_high_in(fwd_high[1][1]),
    .cmp_mask(cmp_mask[0][1])
  );

  viu_tile u_tile_p1_l0 (
    .clk(clk),
    .rst(core_rst),
    .hold(freeze),
    .gate_en(gate_en),
    .scan_en(scan_en),
    .scan_in(scan_in_tile[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out_tile[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .opa(rf_p1_opa[127:0]),
    .opb(rf_p1_opb[127:0]),
    .opc(rf_p1_opc[127:0]),
    .res(rf_p1_res[127:0]),
    .ctl_valid(ds_valid[1]),
    .ctl_opcode(ds_opcode[1]),
    .ctl_esize(ds_esize[1]),
    .ctl_upper(ds_upper[1]),
    .ctl_imm(ds_imm[1]),
    .ctl_sel_a(ds_sel_a[1]),
    .ctl_sel_b(ds_sel_b[1]),
    .ctl_sel_c(ds_sel_c[1]),
    .mask_bits(mask_bits[1][0]),
    .mask_zero(mask_zero[1]),
    .bcast_out(bcast[1]),
    .bcast_own({2{bcast[1]}}),
    .bcast_pair({2{bcast[0]}}),
    .shift_count_out(shift_count[1]),
    .shift_count_own(shift_count[1]),
    .shift_count_pair(shift_count[0]),
    .fwd_out(fwd[1][0]),
    .fwd_in(fwd[0][0]),
    .fwd_high_out(fwd_high[1][0]),
    .fwd_high_in(fwd_high[0][0]),
    .cmp_mask(cmp_mask[1][0])
  );

  viu_tile u_tile_p1_l1 (
    .clk(clk),
    .rst(core_rst),
    .hold(freeze),
    .gate_en(gate_en),
    .scan_en(scan_en),
    .scan_in(scan_in_tile[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out_tile[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .opa(rf_p1_opa[255:128]),
    .opb(rf_p1_opb[255:128]),
    .opc(rf_p1_opc[255:128]),
    .res(rf_p1_res[255:128]),
    .ctl_valid(ds_valid[1]),
    .ctl_opcode(ds_opcode[1]),
    .ctl_esize(ds_esize[1]),
    .ctl_upper(ds_upper[1]),
    .ctl_imm(ds_imm[1]),
    .ctl_sel_a(ds_sel_a[1]),
    .ctl_sel_b(ds_sel_b[1]),
    .ctl_sel_c(ds_sel_c[1]),
    .mask_bits(mask_bits[1][1]),
    .mask_zero(mask_zero[1]),
    .bcast_out(),
    .bcast_own({2{bcast[1]}}),
    .bcast_pair({2{bcast[0]}}),
    .shift_count_out(),
    .shift_count_own(shift_count[1]),
    .shift_count_pair(shift_count[0]),
    .fwd_out(fwd[1][1]),
    .fwd_in(fwd[0][1]),
    .fwd_high_out(fwd_high[1][1]),
    .fwd_high_in(fwd_high[0][1]),
    .cmp_mask(cmp_mask[1][1])
  );

  viu_tile u_tile_p2_l0 (
    .clk(clk),
    .rst(core_rst),
    .hold(freeze),
    .gate_en(gate_en),
    .scan_en(scan_en),
    .scan_in(scan_in_tile[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out_tile[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .opa(rf_p2_opa[127:0]),
    .opb(rf_p2_opb[127:0]),
    .opc(rf_p2_opc[127:0]),
    .res(rf_p2_res[127:0]),
    .ctl_valid(ds_valid[2]),
    .ctl_opcode(ds_opcode[2]),
    .ctl_esize(ds_esize[2]),
    .ctl_upper(ds_upper[2]),
    .ctl_imm(ds_imm[2]),
    .ctl_sel_a(ds_sel_a[2]),
    .ctl_sel_b(ds_sel_b[2]),
    .ctl_sel_c(ds_sel_c[2]),
    .mask_bits(mask_bits[2][0]),
    .mask_zero(mask_zero[2]),
    .bcast_out(bcast[2]),
    .bcast_own({2{bcast[2]}}),
    .bcast_pair({2{bcast[2]}}),
    .shift_count_out(shift_count[2]),
    .shift_count_own(shift_count[2]),
    .shift_count_pair(shift_count[2]),
    .fwd_out(fwd[2][0]),
    .fwd_in(fwd[3][0]),
    .fwd_high_out(fwd_high[2][0]),
    .fwd_high_in(fwd_high[3][0]),
    .cmp_mask(cmp_mask[2][0])
  );

  viu_tile u_tile_p2_l1 (
    .clk(clk),
    .rst(core_rst),
    .hold(freeze),
    .gate_en(gate_en),
    .scan_en(scan_en),
    .scan_in(scan_in_tile[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out_tile[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .opa(rf_p2_opa[255:128]),
    .opb(rf_p2_opb[255:128]),
    .opc(rf_p2_opc[255:128]),
    .res(rf_p2_res[255:128]),
    .ctl_valid(ds_valid[2]),
    .ctl_opcode(ds_opcode[2]),
    .ctl_esize(ds_esize[2]),
    .ctl_upper(ds_upper[2]),
    .ctl_imm(ds_imm[2]),
    .ctl_sel_a(ds_sel_a[2]),
    .ctl_sel_b(ds_sel_b[2]),
    .ctl_sel_c(ds_sel_c[2]),
    .mask_bits(mask_bits[2][1]),
    .mask_zero(mask_zero[2]),
    .bcast_out(),
    .bcast_own({2{bcast[2]}}),
    .bcast_pair({2{bcast[2]}}),
    .shift_count_out(),
    .shift_count_own(shift_count[2]),
    .shift_count_pair(shift_count[2]),
    .fwd_out(fwd[2][1]),
    .fwd_in(fwd[3][1]),
    .fwd_high_out(fwd_high[2][1]),
    .fwd_high_in(fwd_high[3][1]),
    .cmp_mask(cmp_mask[2][1])
  );

  viu_tile u_tile_p3_l0 (
    .clk(clk),
    .rst(core_rst),
    .hold(freeze),
    .gate_en(gate_en),
    .scan_en(scan_en),
    .scan_in(scan_in_tile[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out_tile[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .opa(rf_p3_opa[127:0]),
    .opb(rf_p3_opb[127:0]),
    .opc(rf_p3_opc[127:0]),
    .res(rf_p3_res[127:0]),
    .ctl_valid(ds_valid[3]),
    .ctl_opcode(ds_opcode[3]),
    .ctl_esize(ds_esize[3]),
    .ctl_upper(ds_upper[3]),
    .ctl_imm(ds_imm[3]),
    .ctl_sel_a(ds_sel_a[3]),
    .ctl_sel_b(ds_sel_b[3]),
    .ctl_sel_c(ds_sel_c[3]),
    .mask_bits(mask_bits[3][0]),
    .mask_zero(mask_zero[3]),
    .bcast_out(bcast[3]),
    .bcast_own({2{bcast[3]}}),
    .bcast_pair({2{bcast[2]}}),
    .shift_count_out(shift_count[3]),
    .shift_count_own(shift_count[3]),
    .shift_count_pair(shift_count[2]),
    .fwd_out(fwd[3][0]),
    .fwd_in(fwd[2][0]),
    .fwd_high_out(fwd_high[3][0]),
    .fwd_high_in(fwd_high[2][0]),
    .cmp_mask(cmp_mask[3][0])
  );

  viu_tile u_tile_p3_l1 (
    .clk(clk),
    .rst(core_rst),
    .hold(freeze),
    .gate_en(gate_en),
    .scan_en(scan_en),
    .scan_in(scan_in_tile[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out_tile[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .opa(rf_p3_opa[255:128]),
    .opb(rf_p3_opb[255:128]),
    .opc(rf_p3_opc[255:128]),
    .res(rf_p3_res[255:128]),
    .ctl_valid(ds_valid[3]),
    .ctl_opcode(ds_opcode[3]),
    .ctl_esize(ds_esize[3]),
    .ctl_upper(ds_upper[3]),
    .ctl_imm(ds_imm[3]),
    .ctl_sel_a(ds_sel_a[3]),
    .ctl_sel_b(ds_sel_b[3]),
    .ctl_sel_c(ds_sel_c[3]),
    .mask_bits(mask_bits[3][1]),
    .mask_zero(mask_zero[3]),
    .bcast_out(),
    .bcast_own({2{bcast[3]}}),
    .bcast_pair({2{bcast[2]}}),
    .shift_count_out(),
    .shift_count_own(shift_count[3]),
    .shift_count_pair(shift_count[2]),
    .fwd_out(fwd[3][1]),
    .fwd_in(fwd[2][1]),
    .fwd_high_out(fwd_high[3][1]),
    .fwd_high_in(fwd_high[2][1]),
    .cmp_mask(cmp_mask[3][1])
  );

  viu_tile u_tile_p4_l0 (
    .clk(clk),
    .rst(core_rst),
    .hold(freeze),
    .gate_en(gate_en),
    .scan_en(scan_en),
    .scan_in(scan_in_tile[8*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out_tile[8*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .opa(rf_p4_opa[127:0]),
    .opb(rf_p4_opb[127:0]),
    .opc(rf_p4_opc[127:0]),
    .res(rf_p4_res[127:0]),
    .ctl_valid(ds_valid[4]),
    .ctl_opcode(ds_opcode[4]),
    .ctl_esize(ds_esize[4]),
    .ctl_upper(ds_upper[4]),
    .ctl_imm(ds_imm[4]),
    .ctl_sel_a(ds_sel_a[4]),
    .ctl_sel_b(ds_sel_b[4]),
    .ctl_sel_c(ds_sel_c[4]),
    .mask_bits(mask_bits[4][0]),
    .mask_zero(mask_zero[4]),
    .bcast_out(bcast[4]),
    .bcast_own({2{bcast[4]}}),
    .bcast_pair({2{bcast[4]}}),
    .shift_count_out(shift_count[4]),
    .shift_count_own(shift_count[4]),
    .shift_count_pair(shift_count[4]),
    .fwd_out(fwd[4][0]),
    .fwd_in(fwd[5][0]),
    .fwd_high_out(fwd_high[4][0]),
    .fwd_high_in(fwd_high[5][0]),
    .cmp_mask(cmp_mask[4][0])
  );

  viu_tile u_tile_p4_l1 (
    .clk(clk),
    .rst(core_rst),
    .hold(freeze),
    .gate_en(gate_en),
    .scan_en(scan_en),
    .scan_in(scan_in_tile[9*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out_tile[9*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .opa(rf_p4_opa[255:128]),
    .opb(rf_p4_opb[255:128]),
    .opc(rf_p4_opc[255:128]),
    .res(rf_p4_res[255:128]),
    .ctl_valid(ds_valid[4]),
    .ctl_opcode(ds_opcode[4]),
    .ctl_esize(ds_esize[4]),
    .ctl_upper(ds_upper[4]),
    .ctl_imm(ds_imm[4]),
    .ctl_sel_a(ds_sel_a[4]),
    .ctl_sel_b(ds_sel_b[4]),
    .ctl_sel_c(ds_sel_c[4]),
    .mask_bits(mask_bits[4][1]),
    .mask_zero(mask_zero[4]),
    .bcast_out(),
    .bcast_own({2{bcast[4]}}),
    .bcast_pair({2{bcast[4]}}),
    .shift_count_out(),
    .shift_count_own(shift_count[4]),
    .shift_count_pair(shift_count[4]),
    .fwd_out(fwd[4][1]),
    .fwd_in(fwd[5][1]),
    .fwd_high_out(fwd_high[4][1]),
    .fwd_high_in(fwd_high[5][1]),
    .cmp_mask(cmp_mask[4][1])
  );

  viu_tile u_tile_p5_l0 (
    .clk(clk),
    .rst(core_rst),
    .hold(freeze),
    .gate_en(gate_en),
    .scan_en(scan_en),
    .scan_in(scan_in_tile[10*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out_tile[10*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .opa(rf_p5_opa[127:0]),
    .opb(rf_p5_opb[127:0]),
    .opc(rf_p5_opc[127:0]),
    .res(rf_p5_res[127:0]),
    .ctl_valid(ds_valid[5]),
    .ctl_opcode(ds_opcode[5]),
    .ctl_esize(ds_esize[5]),
    .ctl_upper(ds_upper[5]),
    .ctl_imm(ds_imm[5]),
    .ctl_sel_a(ds_sel_a[5]),
    .ctl_sel_b(ds_sel_b[5]),
    .ctl_sel_c(ds_sel_c[5]),
    .mask_bits(mask_bits[5][0]),
    .mask_zero(mask_zero[5]),
    .bcast_out(bcast[5]),
    .bcast_own({2{bcast[5]}}),
    .bcast_pair({2{bcast[4]}}),
    .shift_count_out(shift_count[5]),
    .shift_count_own(shift_count[5]),
    .shift_count_pair(shift_count[4]),
    .fwd_out(fwd[5][0]),
    .fwd_in(fwd[4][0]),
    .fwd_high_out(fwd_high[5][0]),
    .fwd_high_in(fwd_high[4][0]),
    .cmp_mask(cmp_mask[5][0])
  );

  viu_tile u_tile_p5_l1 (
    .clk(clk),
    .rst(core_rst),
    .hold(freeze),
    .gate_en(gate_en),
    .scan_en(scan_en),
    .scan_in(scan_in_tile[11*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out_tile[11*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .opa(rf_p5_opa[255:128]),
    .opb(rf_p5_opb[255:128]),
    .opc(rf_p5_opc[255:128]),
    .res(rf_p5_res[255:128]),
    .ctl_valid(ds_valid[5]),
    .ctl_opcode(ds_opcode[5]),
    .ctl_esize(ds_esize[5]),
    .ctl_upper(ds_upper[5]),
    .ctl_imm(ds_imm[5]),
    .ctl_sel_a(ds_sel_a[5]),
    .ctl_sel_b(ds_sel_b[5]),
    .ctl_sel_c(ds_sel_c[5]),
    .mask_bits(mask_bits[5][1]),
    .mask_zero(mask_zero[5]),
    .bcast_out(),
    .bcast_own({2{bcast[5]}}),
    .bcast_pair({2{bcast[4]}}),
    .shift_count_out(),
    .shift_count_own(shift_count[5]),
    .shift_count_pair(shift_count[4]),
    .fwd_out(fwd[5][1]),
    .fwd_in(fwd[4][1]),
    .fwd_high_out(fwd_high[5][1]),
    .fwd_high_in(fwd_high[4][1]),
    .cmp_mask(cmp_mask[5][1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
