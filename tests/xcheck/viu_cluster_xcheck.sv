`timescale 1ns / 1ps

// Four-state check of the cluster's control outputs after reset
module viu_cluster_xcheck;
  import viu_pkg::*;

  localparam real PERIOD_NS = 1.111;
  localparam int RESET_CYCLES = 6;
  localparam int RUN_CYCLES = 80;

  logic clk = 1'b0;
  logic aclk_en = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic [12*TILE_SCAN_CHAINS-1:0] scan_in_tile = '0;
  logic [12*TILE_SCAN_CHAINS-1:0] scan_out_tile;
  logic [TOP_SCAN_CHAINS-1:0] scan_in_top = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out_top;

  // Issue fields per pipe: valid, opcode, esize, wide, kreg, zero, imm, sel_a, sel_b, sel_c, tag, kdst
  logic [44:0] issue [PIPES];
  logic [255:0] opa [PIPES];
  logic [255:0] opb [PIPES];
  logic [255:0] opc [PIPES];
  logic [255:0] res [PIPES];
  logic [PIPES-1:0] res_valid;
  logic [7:0] res_tag [PIPES];
  logic iss_stall;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  viu_cluster dut (
    .clk(clk),
    .aclk_en(aclk_en),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .scan_en(scan_en),
    .scan_in_tile(scan_in_tile),
    .scan_out_tile(scan_out_tile),
    .scan_in_top(scan_in_top),
    .scan_out_top(scan_out_top),
    .iss_p0_valid(issue[0][44]), .iss_p0_opcode(issue[0][43:38]), .iss_p0_esize(issue[0][37:36]),
    .iss_p0_wide(issue[0][35]), .iss_p0_kreg(issue[0][34:32]), .iss_p0_zero(issue[0][31]),
    .iss_p0_imm(issue[0][30:23]), .iss_p0_sel_a(issue[0][22:19]), .iss_p0_sel_b(issue[0][18:15]),
    .iss_p0_sel_c(issue[0][14:11]), .iss_p0_tag(issue[0][10:3]), .iss_p0_kdst(issue[0][2:0]),
    .rf_p0_opa(opa[0]), .rf_p0_opb(opb[0]), .rf_p0_opc(opc[0]),
    .rf_p0_res(res[0]), .rf_p0_res_valid(res_valid[0]), .rf_p0_res_tag(res_tag[0]),
    .iss_p1_valid(issue[1][44]), .iss_p1_opcode(issue[1][43:38]), .iss_p1_esize(issue[1][37:36]),
    .iss_p1_wide(issue[1][35]), .iss_p1_kreg(issue[1][34:32]), .iss_p1_zero(issue[1][31]),
    .iss_p1_imm(issue[1][30:23]), .iss_p1_sel_a(issue[1][22:19]), .iss_p1_sel_b(issue[1][18:15]),
    .iss_p1_sel_c(issue[1][14:11]), .iss_p1_tag(issue[1][10:3]), .iss_p1_kdst(issue[1][2:0]),
    .rf_p1_opa(opa[1]), .rf_p1_opb(opb[1]), .rf_p1_opc(opc[1]),
    .rf_p1_res(res[1]), .rf_p1_res_valid(res_valid[1]), .rf_p1_res_tag(res_tag[1]),
    .iss_p2_valid(issue[2][44]), .iss_p2_opcode(issue[2][43:38]), .iss_p2_esize(issue[2][37:36]),
    .iss_p2_wide(issue[2][35]), .iss_p2_kreg(issue[2][34:32]), .iss_p2_zero(issue[2][31]),
    .iss_p2_imm(issue[2][30:23]), .iss_p2_sel_a(issue[2][22:19]), .iss_p2_sel_b(issue[2][18:15]),
    .iss_p2_sel_c(issue[2][14:11]), .iss_p2_tag(issue[2][10:3]), .iss_p2_kdst(issue[2][2:0]),
    .rf_p2_opa(opa[2]), .rf_p2_opb(opb[2]), .rf_p2_opc(opc[2]),
    .rf_p2_res(res[2]), .rf_p2_res_valid(res_valid[2]), .rf_p2_res_tag(res_tag[2]),
    .iss_p3_valid(issue[3][44]), .iss_p3_opcode(issue[3][43:38]), .iss_p3_esize(issue[3][37:36]),
    .iss_p3_wide(issue[3][35]), .iss_p3_kreg(issue[3][34:32]), .iss_p3_zero(issue[3][31]),
    .iss_p3_imm(issue[3][30:23]), .iss_p3_sel_a(issue[3][22:19]), .iss_p3_sel_b(issue[3][18:15]),
    .iss_p3_sel_c(issue[3][14:11]), .iss_p3_tag(issue[3][10:3]), .iss_p3_kdst(issue[3][2:0]),
    .rf_p3_opa(opa[3]), .rf_p3_opb(opb[3]), .rf_p3_opc(opc[3]),
    .rf_p3_res(res[3]), .rf_p3_res_valid(res_valid[3]), .rf_p3_res_tag(res_tag[3]),
    .iss_p4_valid(issue[4][44]), .iss_p4_opcode(issue[4][43:38]), .iss_p4_esize(issue[4][37:36]),
    .iss_p4_wide(issue[4][35]), .iss_p4_kreg(issue[4][34:32]), .iss_p4_zero(issue[4][31]),
    .iss_p4_imm(issue[4][30:23]), .iss_p4_sel_a(issue[4][22:19]), .iss_p4_sel_b(issue[4][18:15]),
    .iss_p4_sel_c(issue[4][14:11]), .iss_p4_tag(issue[4][10:3]), .iss_p4_kdst(issue[4][2:0]),
    .rf_p4_opa(opa[4]), .rf_p4_opb(opb[4]), .rf_p4_opc(opc[4]),
    .rf_p4_res(res[4]), .rf_p4_res_valid(res_valid[4]), .rf_p4_res_tag(res_tag[4]),
    .iss_p5_valid(issue[5][44]), .iss_p5_opcode(issue[5][43:38]), .iss_p5_esize(issue[5][37:36]),
    .iss_p5_wide(issue[5][35]), .iss_p5_kreg(issue[5][34:32]), .iss_p5_zero(issue[5][31]),
    .iss_p5_imm(issue[5][30:23]), .iss_p5_sel_a(issue[5][22:19]), .iss_p5_sel_b(issue[5][18:15]),
    .iss_p5_sel_c(issue[5][14:11]), .iss_p5_tag(issue[5][10:3]), .iss_p5_kdst(issue[5][2:0]),
    .rf_p5_opa(opa[5]), .rf_p5_opb(opb[5]), .rf_p5_opc(opc[5]),
    .rf_p5_res(res[5]), .rf_p5_res_valid(res_valid[5]), .rf_p5_res_tag(res_tag[5]),
    .iss_stall(iss_stall),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  int cycle = 0;
  int unknowns = 0;
  bit checking = 1'b0;
  bit traffic = 1'b0;
  int results = 0;
  int frozen = 0;
  int responses = 0;
  int errors = 0;
  bit stimulus_done = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // axi_clk pulses at the end of every other core cycle
  always @(negedge clk) begin
    cycle <= cycle + 1;
    aclk_en <= ~aclk_en;
  end

  // Control outputs, once a cycle between the edges
  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    if (checking) begin
      check("iss_stall", iss_stall);
      for (int p = 0; p < PIPES; p++) check($sformatf("rf_p%0d_res_valid", p), res_valid[p]);
      check("axi_awready", axi_awready);
      check("axi_wready", axi_wready);
      check("axi_bvalid", axi_bvalid);
      check("axi_bresp", axi_bresp, 2);
      check("axi_arready", axi_arready);
      check("axi_rvalid", axi_rvalid);
      check("axi_rresp", axi_rresp, 2);
      results += $countones(res_valid);
      if (iss_stall === 1'b1 && traffic) frozen++;
      if (cycle[0] && axi_bvalid === 1'b1) responses++;
      if (cycle[0] && axi_rvalid === 1'b1) responses++;
      if (cycle[0] && (axi_bvalid === 1'b1 && axi_bresp === 2'b10 || axi_rvalid === 1'b1 && axi_rresp === 2'b10)) errors++;
    end
  end

  task automatic check(string name, logic [1:0] value, int width = 1);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns > 20) return;
      if (width == 1) $display("cycle %0d: %s is %b", cycle, name, value[0]);
      else $display("cycle %0d: %s is %b", cycle, name, value);
    end
  endtask

  // Ops
  function automatic logic [44:0] op(logic [5:0] opcode, logic [1:0] esize, logic wide, logic [2:0] kreg,
                                     logic [7:0] imm, logic [3:0] sel_b, logic [7:0] tag, logic [2:0] kdst);
    return {1'b1, opcode, esize, wide, kreg, 1'b0, imm, SEL_RF, sel_b, SEL_RF, tag, kdst};
  endfunction

  task automatic idle();
    for (int p = 0; p < PIPES; p++) begin
      issue[p] = '0;
      opa[p] = '0;
      opb[p] = '0;
      opc[p] = '0;
    end
  endtask

  task automatic operands();
    for (int p = 0; p < PIPES; p++) begin
      opa[p] = {8{$urandom}};
      opb[p] = {8{$urandom}};
      opc[p] = {8{$urandom}};
    end
  endtask

  // Issue one step, held while iss_stall is high
  logic [44:0] step [PIPES];

  task automatic clear_step();
    for (int p = 0; p < PIPES; p++) step[p] = '0;
  endtask

  task automatic present();
    for (int p = 0; p < PIPES; p++) issue[p] = step[p];
    operands();
    #(PERIOD_NS / 4.0);
    while (iss_stall !== 1'b0) begin
      @(negedge clk);
      #(PERIOD_NS / 4.0);
    end
    @(negedge clk);
    idle();
  endtask

  // AXI transfers, presented in a cycle that ends at an AXI edge
  task automatic axi_start();
    do begin
      @(negedge clk);
      #(PERIOD_NS / 8.0);
    end while (aclk_en !== 1'b1);
  endtask

  task automatic axi_read(logic [11:0] address);
    axi_start();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    #(PERIOD_NS / 4.0);
    while (axi_arready !== 1'b1) begin
      repeat (2) @(negedge clk);
      #(PERIOD_NS * 3.0 / 8.0);
    end
    @(negedge clk);
    axi_arvalid = 1'b0;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    axi_start();
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    #(PERIOD_NS / 4.0);
    while (axi_awready !== 1'b1) begin
      repeat (2) @(negedge clk);
      #(PERIOD_NS * 3.0 / 8.0);
    end
    @(negedge clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  initial begin
    idle();

    // Both resets low across several AXI edges, then released
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    checking = 1'b1;

    // Idle, then an ALU op, a shift, a 512-bit compare and a masked op that reads its mask
    repeat (4) @(negedge clk);
    traffic = 1'b1;
    clear_step();
    step[0] = op(OP_ADD, ESIZE_32, 1'b0, 3'd0, 8'd0, SEL_RF, 8'h10, 3'd0);
    step[1] = op(OP_SLLI, ESIZE_16, 1'b0, 3'd0, 8'd3, SEL_RF, 8'h11, 3'd0);
    step[2] = op(OP_CMPK, ESIZE_8, 1'b1, 3'd0, 8'd1, SEL_RF, 8'h12, 3'd2);
    step[3] = op(OP_CMPK, ESIZE_8, 1'b1, 3'd0, 8'd1, SEL_RF, 8'h13, 3'd2);
    step[5] = op(OP_SRAV, ESIZE_64, 1'b0, 3'd0, 8'd0, SEL_RF, 8'h15, 3'd0);
    present();
    clear_step();
    step[4] = op(OP_XOR, ESIZE_64, 1'b0, 3'd0, 8'd0, SEL_BCAST, 8'h24, 3'd0);
    present();
    clear_step();
    step[0] = op(OP_ADDS, ESIZE_8, 1'b1, 3'd2, 8'd0, SEL_RF, 8'h30, 3'd0);
    step[1] = op(OP_ADDS, ESIZE_8, 1'b1, 3'd2, 8'd0, SEL_RF, 8'h31, 3'd0);
    present();

    // A shifter op then an ALU op on one pipe, which freezes every pipe for a cycle
    clear_step();
    step[3] = op(OP_SRLI, ESIZE_32, 1'b0, 3'd0, 8'd5, SEL_RF, 8'h43, 3'd0);
    present();
    clear_step();
    step[3] = op(OP_SUB, ESIZE_16, 1'b0, 3'd0, 8'd0, SEL_RF, 8'h53, 3'd0);
    present();

    // Register accesses, one of them unmapped
    axi_read(ADDR_MODE);
    axi_write(ADDR_COUNTER_CTRL, 32'h0000_00FF);
    axi_read(ADDR_COUNTER_BASE);
    axi_read(ADDR_COUNTER_BASE + 12'h004);
    axi_read(12'h800);
    axi_write(12'h800, 32'h0);
    stimulus_done = 1'b1;
  end

  // The run ends after a fixed number of cycles, so a port that never answers cannot hang it
  initial begin
    wait (cycle >= RUN_CYCLES);
    $display("%0d results, %0d frozen cycles, %0d AXI responses of which %0d SLVERR", results, frozen, responses, errors);
    if (unknowns != 0) begin
      $display("XCHECK FAIL: %0d unknown control output values", unknowns);
    end else if (!stimulus_done || results != 8 || frozen != 1 || responses != 6 || errors != 2) begin
      $display("XCHECK FAIL: the traffic did not run as planned (8 results, 1 frozen cycle, 6 responses, 2 SLVERR)");
    end else begin
      $display("XCHECK PASS: no unknown control output in %0d cycles after reset", RUN_CYCLES - RESET_CYCLES);
    end
    $finish;
  end

endmodule
