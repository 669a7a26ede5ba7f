`timescale 1ns / 1ps

// Self-checking testbench of viu_cluster
module viu_cluster_tb;

  localparam int PIPES = 6;
  localparam int MAX_LINES = 12288;
  localparam int MAX_RESULTS = 4096;
  localparam int SLOTS = 8;
  localparam int EVENTS = 8;
  localparam int GAP = 4;
  localparam int REGISTERS = 32;

  // Opcodes and fields the scoreboard needs
  localparam logic [5:0] OP_CMPK = 6'h0D;
  localparam logic [5:0] OP_CMPUK = 6'h0E;
  localparam int FIELD_END = 815;
  localparam int FIELD_FILE = 814;
  localparam int FIELD_VALID = 812;
  localparam int FIELD_WIDE = 803;

  // Register map
  localparam logic [11:0] ADDR_MODE = 12'h000;
  localparam logic [11:0] ADDR_COUNTER_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COUNTER_BASE = 12'h100;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Event counters
  localparam int EVENT_ISSUE = 0;
  localparam int EVENT_RESULT = 1;
  localparam int EVENT_FREEZE = 2;
  localparam int EVENT_MASK_WRITE = 3;
  localparam int EVENT_MASK_ERROR = 4;
  localparam int EVENT_ALU = 5;
  localparam int EVENT_SHIFT = 6;
  localparam int EVENT_CYCLE = 7;
  localparam logic [47:0] COUNTER_MASK = 48'hFFFF_FFFF_FFFF;

  // Run settings
  string test_name = "workload";
  string trace_name = "";
  string cases_dir = "tests/cases";
  real period_ns = 1.111;
  int max_cycles = 30000;

  // Clock, resets and ports
  logic clk = 1'b0;
  logic aclk_en = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  int cycle = -1;

  logic [815:0] issue_word [PIPES];
  logic [255:0] result [PIPES];
  logic [PIPES-1:0] result_valid;
  logic [7:0] result_tag [PIPES];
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
    .scan_en(1'b0),
    .scan_in_tile('0),
    .scan_out_tile(),
    .scan_in_top('0),
    .scan_out_top(),
    .iss_p0_valid(issue_word[0][812]),
    .iss_p0_opcode(issue_word[0][811:806]),
    .iss_p0_esize(issue_word[0][805:804]),
    .iss_p0_wide(issue_word[0][803]),
    .iss_p0_kreg(issue_word[0][802:800]),
    .iss_p0_zero(issue_word[0][799]),
    .iss_p0_imm(issue_word[0][798:791]),
    .iss_p0_sel_a(issue_word[0][790:787]),
    .iss_p0_sel_b(issue_word[0][786:783]),
    .iss_p0_sel_c(issue_word[0][782:779]),
    .iss_p0_tag(issue_word[0][778:771]),
    .iss_p0_kdst(issue_word[0][770:768]),
    .rf_p0_opa(issue_word[0][767:512]),
    .rf_p0_opb(issue_word[0][511:256]),
    .rf_p0_opc(issue_word[0][255:0]),
    .rf_p0_res(result[0]),
    .rf_p0_res_valid(result_valid[0]),
    .rf_p0_res_tag(result_tag[0]),
    .iss_p1_valid(issue_word[1][812]),
    .iss_p1_opcode(issue_word[1][811:806]),
    .iss_p1_esize(issue_word[1][805:804]),
    .iss_p1_wide(issue_word[1][803]),
    .iss_p1_kreg(issue_word[1][802:800]),
    .iss_p1_zero(issue_word[1][799]),
    .iss_p1_imm(issue_word[1][798:791]),
    .iss_p1_sel_a(issue_word[1][790:787]),
    .iss_p1_sel_b(issue_word[1][786:783]),
    .iss_p1_sel_c(issue_word[1][782:779]),
    .iss_p1_tag(issue_word[1][778:771]),
    .iss_p1_kdst(issue_word[1][770:768]),
    .rf_p1_opa(issue_word[1][767:512]),
    .rf_p1_opb(issue_word[1][511:256]),
    .rf_p1_opc(issue_word[1][255:0]),
    .rf_p1_res(result[1]),
    .rf_p1_res_valid(result_valid[1]),
    .rf_p1_res_tag(result_tag[1]),
    .iss_p2_valid(issue_word[2][812]),
    .iss_p2_opcode(issue_word[2][811:806]),
    .iss_p2_esize(issue_word[2][805:804]),
    .iss_p2_wide(issue_word[2][803]),
    .iss_p2_kreg(issue_word[2][802:800]),
    .iss_p2_zero(issue_word[2][799]),
    .iss_p2_imm(issue_word[2][798:791]),
    .iss_p2_sel_a(issue_word[2][790:787]),
    .iss_p2_sel_b(issue_word[2][786:783]),
    .iss_p2_sel_c(issue_word[2][782:779]),
    .iss_p2_tag(issue_word[2][778:771]),
    .iss_p2_kdst(issue_word[2][770:768]),
    .rf_p2_opa(issue_word[2][767:512]),
    .rf_p2_opb(issue_word[2][511:256]),
    .rf_p2_opc(issue_word[2][255:0]),
    .rf_p2_res(result[2]),
    .rf_p2_res_valid(result_valid[2]),
    .rf_p2_res_tag(result_tag[2]),
    .iss_p3_valid(issue_word[3][812]),
    .iss_p3_opcode(issue_word[3][811:806]),
    .iss_p3_esize(issue_word[3][805:804]),
    .iss_p3_wide(issue_word[3][803]),
    .iss_p3_kreg(issue_word[3][802:800]),
    .iss_p3_zero(issue_word[3][799]),
    .iss_p3_imm(issue_word[3][798:791]),
    .iss_p3_sel_a(issue_word[3][790:787]),
    .iss_p3_sel_b(issue_word[3][786:783]),
    .iss_p3_sel_c(issue_word[3][782:779]),
    .iss_p3_tag(issue_word[3][778:771]),
    .iss_p3_kdst(issue_word[3][770:768]),
    .rf_p3_opa(issue_word[3][767:512]),
    .rf_p3_opb(issue_word[3][511:256]),
    .rf_p3_opc(issue_word[3][255:0]),
    .rf_p3_res(result[3]),
    .rf_p3_res_valid(result_valid[3]),
    .rf_p3_res_tag(result_tag[3]),
    .iss_p4_valid(issue_word[4][812]),
    .iss_p4_opcode(issue_word[4][811:806]),
    .iss_p4_esize(issue_word[4][805:804]),
    .iss_p4_wide(issue_word[4][803]),
    .iss_p4_kreg(issue_word[4][802:800]),
    .iss_p4_zero(issue_word[4][799]),
    .iss_p4_imm(issue_word[4][798:791]),
    .iss_p4_sel_a(issue_word[4][790:787]),
    .iss_p4_sel_b(issue_word[4][786:783]),
    .iss_p4_sel_c(issue_word[4][782:779]),
    .iss_p4_tag(issue_word[4][778:771]),
    .iss_p4_kdst(issue_word[4][770:768]),
    .rf_p4_opa(issue_word[4][767:512]),
    .rf_p4_opb(issue_word[4][511:256]),
    .rf_p4_opc(issue_word[4][255:0]),
    .rf_p4_res(result[4]),
    .rf_p4_res_valid(result_valid[4]),
    .rf_p4_res_tag(result_tag[4]),
    .iss_p5_valid(issue_word[5][812]),
    .iss_p5_opcode(issue_word[5][811:806]),
    .iss_p5_esize(issue_word[5][805:804]),
    .iss_p5_wide(issue_word[5][803]),
    .iss_p5_kreg(issue_word[5][802:800]),
    .iss_p5_zero(issue_word[5][799]),
    .iss_p5_imm(issue_word[5][798:791]),
    .iss_p5_sel_a(issue_word[5][790:787]),
    .iss_p5_sel_b(issue_word[5][786:783]),
    .iss_p5_sel_c(issue_word[5][782:779]),
    .iss_p5_tag(issue_word[5][778:771]),
    .iss_p5_kdst(issue_word[5][770:768]),
    .rf_p5_opa(issue_word[5][767:512]),
    .rf_p5_opb(issue_word[5][511:256]),
    .rf_p5_opc(issue_word[5][255:0]),
    .rf_p5_res(result[5]),
    .rf_p5_res_valid(result_valid[5]),
    .rf_p5_res_tag(result_tag[5]),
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

  // Trace memories
  logic [815:0] issue_mem [MAX_LINES];
  logic [271:0] expect_mem [MAX_LINES];
  string loaded_trace = "";
  int step_count = 0;
  int step = 0;
  bit playing = 1'b0;
  int expect_list [PIPES][MAX_RESULTS];
  int expect_total [PIPES];
  int expect_next [PIPES];
  int trace_start_cycle = 0;
  int trace_first_accept = -1;
  int trace_last_accept = -1;
  longint trace_ops = 0;
  int trace_freezes = 0;
  bit spaced = 1'b0;
  bit gap_before [MAX_LINES / PIPES];
  int gap_left = 0;
  int alu_on_time = 0;
  int shift_on_time = 0;

  // Scoreboard of results due, indexed by the unfrozen timeline
  typedef struct packed {
    logic alu;
    logic alu_result;
    logic alu_mask;
    logic alu_wide;
    logic [2:0] alu_kdst;
    logic [7:0] alu_tag;
    logic [11:0] alu_step;
    logic shift;
    logic shift_written;
    logic shift_wide;
    logic [7:0] shift_tag;
    logic [11:0] shift_step;
  } due_t;

  due_t due [PIPES][SLOTS];
  int timeline = 0;
  bit last_frozen = 1'b0;
  bit traffic_done = 1'b1;

  // Reset models
  bit core_rst_model = 1'b1;
  bit axi_rst_model = 1'b1;
  bit axi_known = 1'b0;
  int last_core_rst_cycle = 0;
  int last_axi_rst_cycle = 0;

  // AXI slave model
  bit bvalid_model = 1'b0;
  logic [1:0] bresp_model = '0;
  bit rvalid_model = 1'b0;
  logic [1:0] rresp_model = '0;
  logic [31:0] rdata_model = '0;
  bit rdata_seen = 1'b0;
  logic [31:0] rdata_last = '0;
  logic [1:0] mode_model = 2'b11;
  logic [1:0] mode_written = 2'b11;
  bit mode_write_pending = 1'b0;
  logic [7:0] enable_model = 8'hFF;
  bit control_pending = 1'b0;
  logic [15:0] control_data = '0;
  logic [1:0] control_strobe = '0;
  int control_cycle = -1;
  logic [47:0] counter_model [EVENTS];
  logic [15:0] shadow_model [EVENTS];
  int read_handshake_cycle = -1;
  int write_handshake_cycle = -1;
  bit read_handshake_in_reset = 1'b0;
  logic [11:0] read_address = '0;
  bit write_handshake_in_reset = 1'b0;

  // Register file model
  // A result is written at the end of the cycle in which it is on the pins, under tag bits 4:0, so an op
  // presented in that cycle still reads the old value. Only lines with the file bit name registers.
  logic [511:0] file_model [REGISTERS];
  bit file_written [REGISTERS];
  int file_pending [REGISTERS];
  bit [PIPES-1:0] stale_read;
  string stale_text [PIPES];
  int stale_reads = 0;

  int errors = 0;
  int quiet_cycles = 0;
  logic [63:0] junk_state = 64'h9E37_79B9_7F4A_7C15;

  // Error reporting
  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // Junk for idle issue slots
  function automatic logic [63:0] next_junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 7);
    junk_state = junk_state ^ (junk_state << 17);
    return junk_state;
  endfunction

  function automatic logic [815:0] idle_word();
    logic [815:0] word;
    for (int i = 0; i < 12; i++) begin
      word[i*64 +: 64] = next_junk();
    end
    word[815:768] = next_junk()[47:0];
    word[815:812] = 4'b0000;
    return word;
  endfunction

  // Register decode
  function automatic bit address_mapped(logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    return (word <= 10'h002) || (word >= 10'h040 && word <= 10'h04F);
  endfunction

  function automatic bit address_core(logic [11:0] address);
    logic [9:0] word;
    word = address[11:2];
    return (word == 10'h001) || (word >= 10'h040 && word <= 10'h04F && !word[0]);
  endfunction

  // Trace loading
  task automatic load_trace(string name);
    string issue_path;
    string expect_path;
    int file;
    int end_line;
    int pipe;

    issue_path = {cases_dir, "/", name, ".issue.hex"};
    expect_path = {cases_dir, "/", name, ".expect.hex"};
    foreach (issue_mem[i]) issue_mem[i] = '0;
    foreach (expect_mem[i]) expect_mem[i] = '0;

    file = $fopen(issue_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", issue_path));
      $finish;
    end
    $fclose(file);
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", expect_path));
      $finish;
    end
    $fclose(file);
    $readmemh(issue_path, issue_mem);
    $readmemh(expect_path, expect_mem);

    end_line = -1;
    for (int i = 0; i < MAX_LINES && end_line < 0; i++) begin
      if (issue_mem[i][FIELD_END]) end_line = i;
    end
    if (end_line < 0 || end_line % PIPES != 0) begin
      fail($sformatf("%s has no end mark on a step boundary", issue_path));
      $finish;
    end
    step_count = end_line / PIPES;

    for (int p = 0; p < PIPES; p++) begin
      expect_total[p] = 0;
      expect_next[p] = 0;
    end
    end_line = -1;
    for (int i = 0; i < MAX_LINES && end_line < 0; i++) begin
      pipe = int'(expect_mem[i][271:268]);
      if (pipe == 15) begin
        end_line = i;
      end else if (pipe >= PIPES || expect_total[pipe] >= MAX_RESULTS) begin
        fail($sformatf("%s line %0d: bad pipe %0d", expect_path, i + 1, pipe));
        $finish;
      end else begin
        expect_list[pipe][expect_total[pipe]] = i;
        expect_total[pipe]++;
      end
    end
    if (end_line < 0) begin
      fail($sformatf("%s has no end mark", expect_path));
      $finish;
    end
    loaded_trace = name;
    $display("trace %s: %0d steps, %0d results", name, step_count, end_line);
  endtask

  // Trace control, called at a falling edge
  task automatic start_trace(string name);
    if (name != loaded_trace) begin
      load_trace(name);
    end else begin
      for (int p = 0; p < PIPES; p++) expect_next[p] = 0;
    end
    plan_gaps();
    for (int r = 0; r < REGISTERS; r++) begin
      file_written[r] = 1'b0;
      file_pending[r] = 0;
    end
    stale_reads = 0;
    step = 0;
    gap_left = 0;
    playing = 1'b1;
    traffic_done = 1'b0;
    trace_start_cycle = cycle;
    trace_first_accept = -1;
    trace_last_accept = -1;
    trace_ops = 0;
    trace_freezes = 0;
  endtask

  // Idle cycles go only where no bypass select and no one-step mask read reaches across them
  function automatic bit step_uses_bypass(int index);
    logic [815:0] word;
    bit found;
    found = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      word = issue_mem[index * PIPES + p];
      if (word[FIELD_VALID]) begin
        for (int operand = 0; operand < 3; operand++) begin
          if (word[790 - 4 * operand -: 2] == 2'b01 || word[790 - 4 * operand -: 2] == 2'b10) found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  function automatic bit step_reads_fresh_mask(int index);
    logic [815:0] word;
    logic [815:0] producer;
    bit found;
    found = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      word = issue_mem[index * PIPES + p];
      for (int q = 0; q < PIPES; q++) begin
        producer = issue_mem[(index - 1) * PIPES + q];
        if (word[FIELD_VALID] && producer[FIELD_VALID] && (producer[811:806] == OP_CMPK || producer[811:806] == OP_CMPUK)
            && producer[770:768] != 3'd0 && producer[770:768] == word[802:800]) begin
          found = 1'b1;
        end
      end
    end
    return found;
  endfunction

  task automatic plan_gaps();
    bit allowed;
    for (int s = 0; s < step_count; s++) begin
      allowed = spaced && s > 0 && !step_reads_fresh_mask(s);
      for (int ahead = s; ahead < s + 3 && ahead < step_count; ahead++) begin
        if (step_uses_bypass(ahead)) allowed = 1'b0;
      end
      gap_before[s] = allowed;
    end
  endtask

  function automatic bit presenting_step();
    return playing && step < step_count && gap_left == 0;
  endfunction

  task automatic finish_trace();
    wait (traffic_done);
    playing = 1'b0;
    if (trace_first_accept != trace_start_cycle) begin
      fail($sformatf("trace %s: first step presented in cycle %0d was accepted in cycle %0d",
                     loaded_trace, trace_start_cycle, trace_first_accept));
    end
    for (int p = 0; p < PIPES; p++) begin
      if (expect_next[p] != expect_total[p]) begin
        fail($sformatf("trace %s pipe %0d: %0d of %0d expected results appeared",
                       loaded_trace, p, expect_next[p], expect_total[p]));
      end
    end
    $display("trace %s done: steps accepted in cycles %0d to %0d, %0d frozen cycles",
             loaded_trace, trace_first_accept, trace_last_accept, trace_freezes);
  endtask

  // Freeze prediction for the reset placed in a frozen cycle
  function automatic bit collision_at(int when);
    bit found;
    found = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      if (due[p][when % SLOTS].alu && due[p][when % SLOTS].shift) found = 1'b1;
    end
    return found;
  endfunction

  function automatic bit frozen_after_this_cycle();
    bit frozen_now;
    frozen_now = !core_rst_model && !last_frozen && collision_at(timeline);
    return !frozen_now && collision_at(timeline + 1);
  endfunction

  // Clock
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive and check, away from the rising edge
  always @(negedge clk) begin
    #(period_ns / 8.0);
    drive_inputs();
    #(period_ns / 8.0);
    check_outputs();
  end

  task automatic drive_inputs();
    aclk_en = cycle[0];
    for (int p = 0; p < PIPES; p++) begin
      stale_read[p] = 1'b0;
      if (presenting_step()) begin
        issue_word[p] = issue_mem[step * PIPES + p];
        if (issue_word[p][FIELD_FILE] && issue_word[p][FIELD_VALID]) read_file(p);
      end else begin
        issue_word[p] = idle_word();
      end
    end
  endtask

  // Operands whose select is the register file, read by the number in bits 4:0 and the half in bit 5
  task automatic read_file(int pipe);
    logic [255:0] named;
    logic [4:0] register;
    bit upper;

    stale_text[pipe] = "";
    for (int operand = 0; operand < 3; operand++) begin
      if (issue_word[pipe][790 - 4 * operand -: 4] == 4'b0000) begin
        named = issue_word[pipe][767 - 256 * operand -: 256];
        register = named[4:0];
        upper = named[5];
        if (named[255:6] != '0) fail($sformatf("step %0d pipe %0d: operand %0d names no register", step, pipe, operand));
        if (!file_written[register]) begin
          fail($sformatf("step %0d pipe %0d: operand %0d reads zmm%0d, which no result has written",
                         step, pipe, operand, register));
        end
        if (file_pending[register] > 0) begin
          stale_read[pipe] = 1'b1;
          stale_text[pipe] = {stale_text[pipe], $sformatf(" zmm%0d", register)};
        end
        issue_word[pipe][767 - 256 * operand -: 256] = file_model[register][256 * upper +: 256];
      end
    end
  endtask

  task automatic write_file(int pipe, bit wide);
    logic [4:0] register;

    register = result_tag[pipe][4:0];
    if (wide) begin
      file_model[register][256 * (pipe % 2) +: 256] = result[pipe];
    end else begin
      file_model[register] = {256'd0, result[pipe]};
    end
    file_written[register] = 1'b1;
    if (file_pending[register] > 0) file_pending[register]--;
  endtask

  // Result against the expected queue of its pipe
  task automatic check_result(int pipe);
    int line;
    logic [7:0] tag;
    logic [255:0] value;

    if (expect_next[pipe] >= expect_total[pipe]) begin
      fail($sformatf("pipe %0d: result tag %02h %h beyond the %0d expected", pipe,
                     result_tag[pipe], result[pipe], expect_total[pipe]));
      return;
    end
    line = expect_list[pipe][expect_next[pipe]];
    tag = expect_mem[line][263:256];
    value = expect_mem[line][255:0];
    expect_next[pipe]++;
    if (result_tag[pipe] !== tag || result[pipe] !== value) begin
      fail($sformatf("pipe %0d result %0d (expect line %0d): got tag %02h value %h, expected tag %02h value %h",
                     pipe, expect_next[pipe] - 1, line + 1, result_tag[pipe], result[pipe], tag, value));
    end
  endtask

  // Tag of the op that the scoreboard has due on this pipe
  task automatic check_tag(int pipe, due_t entry);
    bit from_shifter;
    logic [7:0] tag;
    from_shifter = entry.shift && !entry.shift_written;
    tag = from_shifter ? entry.shift_tag : entry.alu_tag;
    if (result_tag[pipe] !== tag) begin
      fail($sformatf("pipe %0d: result tag %02h, but the %s op of step %0d with tag %02h is due",
                     pipe, result_tag[pipe], from_shifter ? "shifter" : "ALU",
                     from_shifter ? entry.shift_step : entry.alu_step, tag));
    end else if (from_shifter) begin
      shift_on_time++;
    end else begin
      alu_on_time++;
    end
  endtask

  task automatic check_outputs();
    int slot;
    bit frozen;
    bit accepted;
    bit [PIPES-1:0] expect_valid;
    int events [EVENTS];
    int writers [8];
    due_t entry;
    logic [815:0] word;

    slot = timeline % SLOTS;
    frozen = !core_rst_model && !last_frozen && collision_at(timeline);
    for (int i = 0; i < EVENTS; i++) events[i] = 0;

    // Stall
    if (cycle >= 1 && iss_stall !== (core_rst_model || frozen)) begin
      fail($sformatf("iss_stall %b, expected %b (core reset %b, freeze %b)", iss_stall,
                     core_rst_model || frozen, core_rst_model, frozen));
    end

    // Results due
    for (int p = 0; p < PIPES; p++) begin
      entry = due[p][slot];
      expect_valid[p] = 1'b0;
      if (!core_rst_model) begin
        if (entry.shift && !entry.shift_written) begin
          expect_valid[p] = 1'b1;
          if (entry.alu && !frozen) fail($sformatf("pipe %0d: scoreboard has two results due unfrozen", p));
        end else if (entry.alu && entry.alu_result && !frozen) begin
          expect_valid[p] = 1'b1;
        end
      end
      if (cycle >= 1 && result_valid[p] !== expect_valid[p]) begin
        if (expect_valid[p] && entry.shift && !entry.shift_written) begin
          fail($sformatf("pipe %0d: res_valid %b, expected the shifter result of step %0d tag %02h",
                         p, result_valid[p], entry.shift_step, entry.shift_tag));
        end else if (expect_valid[p]) begin
          fail($sformatf("pipe %0d: res_valid %b, expected the ALU result of step %0d tag %02h",
                         p, result_valid[p], entry.alu_step, entry.alu_tag));
        end else begin
          fail($sformatf("pipe %0d: res_valid %b with no result due (frozen %b, core reset %b)",
                         p, result_valid[p], frozen, core_rst_model));
        end
      end
      if (cycle >= 1 && result_valid[p] === 1'b1) begin
        if (expect_valid[p]) check_tag(p, entry);
        check_result(p);
        if (expect_valid[p]) write_file(p, (entry.shift && !entry.shift_written) ? entry.shift_wide : entry.alu_wide);
      end
    end
    events[EVENT_RESULT] = $countones(expect_valid);
    events[EVENT_FREEZE] = int'(frozen);
    events[EVENT_CYCLE] = 1;

    // Mask writes that stand
    if (!core_rst_model && !frozen) begin
      for (int k = 0; k < 8; k++) writers[k] = 0;
      for (int p = 0; p < PIPES; p++) begin
        entry = due[p][slot];
        if (entry.alu && entry.alu_mask && entry.alu_kdst != 3'd0 && !(entry.alu_wide && p % 2 == 0)) begin
          writers[entry.alu_kdst]++;
        end
      end
      for (int k = 1; k < 8; k++) begin
        if (writers[k] > 0) begin
          events[EVENT_MASK_WRITE]++;
          events[EVENT_MASK_ERROR] += writers[k] - 1;
        end
      end
    end

    // Issue
    accepted = presenting_step() && iss_stall === 1'b0;
    if (accepted) begin
      for (int p = 0; p < PIPES; p++) begin
        word = issue_mem[step * PIPES + p];
        if (word[FIELD_VALID] && !core_rst_model) begin
          record_issue(p, word);
          if (word[811:806] != OP_CMPK && word[811:806] != OP_CMPUK) file_pending[word[775:771]]++;
          if (stale_read[p]) begin
            stale_reads++;
            $display("cycle %0d: illegal schedule, presented on purpose: step %0d pipe %0d reads%s %s",
                     cycle, step, p, stale_text[p], "from the register file before its result is written");
          end
          events[EVENT_ISSUE]++;
          if (word[811]) events[EVENT_SHIFT]++;
          else events[EVENT_ALU]++;
        end
      end
      if (step == 0) trace_first_accept = cycle;
      trace_last_accept = cycle;
      trace_ops += events[EVENT_ISSUE];
      step++;
      if (step < step_count && gap_before[step]) gap_left = GAP;
    end else if (gap_left > 0) begin
      gap_left--;
    end

    // Retire
    if (core_rst_model) begin
      for (int p = 0; p < PIPES; p++) begin
        for (int s = 0; s < SLOTS; s++) due[p][s] = '0;
      end
      for (int r = 0; r < REGISTERS; r++) file_pending[r] = 0;
      last_frozen = 1'b0;
    end else if (frozen) begin
      for (int p = 0; p < PIPES; p++) begin
        if (due[p][slot].shift) due[p][slot].shift_written = 1'b1;
      end
      last_frozen = 1'b1;
      if (playing) trace_freezes++;
    end else begin
      for (int p = 0; p < PIPES; p++) due[p][slot] = '0;
      last_frozen = 1'b0;
    end
    if (!frozen) timeline++;

    traffic_done = !(playing && step < step_count);
    for (int p = 0; p < PIPES; p++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (due[p][s].alu || due[p][s].shift) traffic_done = 1'b0;
      end
    end

    // AXI slave, then the counters
    check_axi();
    update_counters(events);

    // State for the next cycle
    if (axi_rst_model) last_axi_rst_cycle = cycle;
    if (core_rst_model) last_core_rst_cycle = cycle;
    if (cycle[0] && axi_known && !axi_rst_model) begin
      mode_update();
    end
    if (cycle[0]) begin
      if (axi_rst_model) begin
        mode_model = 2'b11;
        bvalid_model = 1'b0;
        rvalid_model = 1'b0;
        for (int i = 0; i < EVENTS; i++) shadow_model[i] = '0;
      end
      axi_rst_model = !axi_aresetn;
      axi_known = 1'b1;
    end
    core_rst_model = !rst_n;

    // Watchdogs
    if (accepted || result_valid != '0 || (cycle[0] && (axi_arready === 1'b1 || axi_awready === 1'b1))) begin
      quiet_cycles = 0;
    end else begin
      quiet_cycles++;
    end
    if (quiet_cycles > 400) begin
      fail("watchdog: no op accepted, no result and no AXI transfer in 400 cycles");
      $finish;
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      $finish;
    end
  endtask

  task automatic record_issue(int pipe, logic [815:0] word);
    int slot;
    logic [5:0] opcode;

    opcode = word[811:806];
    if (!opcode[5]) begin
      slot = (timeline + 3) % SLOTS;
      if (due[pipe][slot].alu) fail($sformatf("pipe %0d: scoreboard slot taken", pipe));
      due[pipe][slot].alu = 1'b1;
      due[pipe][slot].alu_result = !(opcode == OP_CMPK || opcode == OP_CMPUK);
      due[pipe][slot].alu_mask = (opcode == OP_CMPK || opcode == OP_CMPUK);
      due[pipe][slot].alu_wide = word[FIELD_WIDE];
      due[pipe][slot].alu_kdst = word[770:768];
      due[pipe][slot].alu_tag = word[778:771];
      due[pipe][slot].alu_step = 12'(step);
    end else begin
      slot = (timeline + 4) % SLOTS;
      if (due[pipe][slot].shift) fail($sformatf("pipe %0d: scoreboard slot taken", pipe));
      due[pipe][slot].shift = 1'b1;
      due[pipe][slot].shift_written = 1'b0;
      due[pipe][slot].shift_wide = word[FIELD_WIDE];
      due[pipe][slot].shift_tag = word[778:771];
      due[pipe][slot].shift_step = 12'(step);
    end
  endtask

  // Register read as the slave must answer it at this edge
  task automatic register_read(logic [11:0] address);
    logic [9:0] word;
    int index;

    word = address[11:2];
    index = int'(word[3:1]);
    rresp_model = address_mapped(address) ? RESP_OKAY : RESP_SLVERR;
    rdata_model = '0;
    if (word == 10'h000) begin
      rdata_model = {30'b0, mode_model};
    end else if (word == 10'h001) begin
      rdata_model = {24'b0, enable_model};
    end else if (word == 10'h002) begin
      rdata_model = {31'b0, core_rst_model};
    end else if (word >= 10'h040 && word <= 10'h04F && !word[0]) begin
      rdata_model = counter_model[index][31:0];
      shadow_model[index] = counter_model[index][47:32];
    end else if (word >= 10'h040 && word <= 10'h04F) begin
      rdata_model = {16'b0, shadow_model[index]};
    end
  endtask

  task automatic check_axi();
    bit write_accept;
    bit read_accept;

    // Response channels, every core cycle
    if (axi_known) begin
      if (axi_bvalid !== (bvalid_model && !axi_rst_model)) begin
        fail($sformatf("bvalid %b, expected %b", axi_bvalid, bvalid_model && !axi_rst_model));
      end
      if (axi_rvalid !== (rvalid_model && !axi_rst_model)) begin
        fail($sformatf("rvalid %b, expected %b", axi_rvalid, rvalid_model && !axi_rst_model));
      end
      if (axi_bvalid === 1'b1 && bvalid_model && axi_bresp !== bresp_model) begin
        fail($sformatf("bresp %b, expected %b", axi_bresp, bresp_model));
      end
      if (axi_rvalid === 1'b1 && rvalid_model && axi_rresp !== rresp_model) begin
        fail($sformatf("rresp %b, expected %b", axi_rresp, rresp_model));
      end
      if (axi_rvalid === 1'b1 && rdata_seen && axi_rdata !== rdata_last) begin
        fail($sformatf("rdata changed from %h to %h while rvalid was high", rdata_last, axi_rdata));
      end
      rdata_seen = (axi_rvalid === 1'b1);
      rdata_last = axi_rdata;
    end

    // Handshakes at the axi_clk edge that ends this cycle
    if (!axi_known) return;
    if (axi_rst_model) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
        fail($sformatf("ready high during AXI reset (aw %b w %b ar %b)", axi_awready, axi_wready, axi_arready));
      end
      return;
    end
    if (!cycle[0]) return;
    write_accept = axi_awvalid && axi_wvalid && !bvalid_model && !(address_core(axi_awaddr) && core_rst_model);
    read_accept = axi_arvalid && !rvalid_model && !(address_core(axi_araddr) && core_rst_model);
    if (axi_awready !== write_accept || axi_wready !== write_accept) begin
      fail($sformatf("awready %b wready %b, expected %b (address %03h, bvalid %b, core reset %b)",
                     axi_awready, axi_wready, write_accept, axi_awaddr, bvalid_model, core_rst_model));
    end
    if (axi_arready !== read_accept) begin
      fail($sformatf("arready %b, expected %b (address %03h, rvalid %b, core reset %b)",
                     axi_arready, read_accept, axi_araddr, rvalid_model, core_rst_model));
    end

    // Responses taken
    if (rvalid_model && axi_rready) begin
      if (axi_rdata !== rdata_model) begin
        fail($sformatf("rdata %h, expected %h (read of %03h accepted in cycle %0d)",
                       axi_rdata, rdata_model, read_address, read_handshake_cycle));
      end
      rvalid_model = 1'b0;
    end
    if (bvalid_model && axi_bready) begin
      bvalid_model = 1'b0;
    end

    // New transfers
    if (axi_arvalid && axi_arready === 1'b1) begin
      register_read(axi_araddr);
      read_address = axi_araddr;
      rvalid_model = 1'b1;
      read_handshake_cycle = cycle;
      read_handshake_in_reset = core_rst_model;
    end
    if (axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wready === 1'b1) begin
      bresp_model = address_mapped(axi_awaddr) ? RESP_OKAY : RESP_SLVERR;
      bvalid_model = 1'b1;
      write_handshake_cycle = cycle;
      write_handshake_in_reset = core_rst_model;
      if (axi_awaddr[11:2] == 10'h000 && axi_wstrb[0]) begin
        mode_write_pending = 1'b1;
        mode_written = axi_wdata[1:0];
      end
      if (axi_awaddr[11:2] == 10'h001) begin
        control_pending = 1'b1;
        control_data = axi_wdata[15:0];
        control_strobe = axi_wstrb[1:0];
        control_cycle = cycle + 1;
      end
    end
  endtask

  task automatic mode_update();
    if (mode_write_pending) begin
      mode_model = mode_written;
      mode_write_pending = 1'b0;
    end
  endtask

  // Counters add the events of this cycle at the edge that ends it
  task automatic update_counters(int events [EVENTS]);
    bit control_now;

    if (core_rst_model) begin
      for (int i = 0; i < EVENTS; i++) counter_model[i] = '0;
      enable_model = 8'hFF;
      control_pending = 1'b0;
      return;
    end
    control_now = control_pending && cycle == control_cycle;
    for (int i = 0; i < EVENTS; i++) begin
      if (control_now && control_strobe[1] && control_data[8 + i]) begin
        counter_model[i] = '0;
      end else if (mode_model[1] && enable_model[i]) begin
        counter_model[i] = (counter_model[i] + 48'(events[i])) & COUNTER_MASK;
      end
    end
    if (control_now) begin
      if (control_strobe[0]) enable_model = control_data[7:0];
      control_pending = 1'b0;
    end
  endtask

  // AXI master, on the axi_clk phase
  task automatic axi_drive_point();
    do @(negedge clk); while (cycle[0] != 1'b0);
  endtask

  task automatic axi_sample_point();
    do begin
      @(negedge clk);
      #(period_ns * 3.0 / 8.0);
    end while (cycle[0] != 1'b1);
  endtask

  task automatic axi_write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_drive_point();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    do axi_sample_point(); while (!(axi_awready && axi_wready));
    axi_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 12'hFFF;
    axi_wdata = next_junk()[31:0];
  endtask

  task automatic axi_write_response();
    do axi_sample_point(); while (!(axi_bvalid && axi_bready));
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_write_start(address, data, strobe);
    axi_write_response();
  endtask

  task automatic axi_read_start(logic [11:0] address);
    axi_drive_point();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do axi_sample_point(); while (!axi_arready);
    axi_drive_point();
    axi_arvalid = 1'b0;
    axi_araddr = 12'hFFF;
  endtask

  task automatic axi_read_response();
    do axi_sample_point(); while (!(axi_rvalid && axi_rready));
  endtask

  task automatic axi_read(logic [11:0] address);
    axi_read_start(address);
    axi_read_response();
  endtask

  task automatic read_counters();
    for (int i = 0; i < EVENTS; i++) begin
      axi_read(ADDR_COUNTER_BASE + 12'(8 * i));
      axi_read(ADDR_COUNTER_BASE + 12'(8 * i + 4));
    end
  endtask

  // High words alone return the shadow, which an AXI reset clears
  task automatic read_high_words();
    for (int i = 0; i < EVENTS; i++) begin
      axi_read(ADDR_COUNTER_BASE + 12'(8 * i + 4));
      if (axi_rdata !== 32'd0) fail($sformatf("COUNTER_HI %0d read %h before any low read, expected 0", i, axi_rdata));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Both resets from time zero, released together
  task automatic power_on_reset();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    do @(negedge clk); while (cycle < 8);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    @(negedge clk);
  endtask

  // Every trace starts from cleared mask registers
  task automatic clear_core();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic end_run();
    wait_cycles(4);
    $display("results on time with the expected tag: %0d ALU-class, %0d shifter-class", alu_on_time, shift_on_time);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Runs
  task automatic run_trace_only(string name);
    power_on_reset();
    start_trace(name);
    finish_trace();
    read_counters();
  endtask

  // Issue word built in the bench: RF operands, no mask
  function automatic logic [815:0] issue_fields(logic [5:0] opcode, logic [1:0] esize, logic [7:0] imm,
                                                logic [7:0] tag, logic [2:0] kdst, logic [255:0] a, logic [255:0] b);
    return {3'b000, 1'b1, opcode, esize, 1'b0, 3'd0, 1'b0, imm, 4'd0, 4'd0, 4'd0, tag, kdst, a, b, 256'd0};
  endfunction

  // A shift by zero then three compares into k1 on the shifted pipe and two others. The compares
  // stand in R1 during the frozen cycle, so their double write must count only once it is done.
  task automatic make_double_write_in_freeze();
    logic [255:0] pattern;

    foreach (issue_mem[i]) issue_mem[i] = '0;
    foreach (expect_mem[i]) expect_mem[i] = '0;
    for (int i = 0; i < 3 * PIPES; i++) issue_mem[i] = idle_word();
    pattern = {4{next_junk()}};
    issue_mem[0] = issue_fields(6'h20, 2'd3, 8'd0, 8'hE0, 3'd0, pattern, {4{next_junk()}});
    issue_mem[PIPES] = issue_fields(OP_CMPK, 2'd2, 8'd0, 8'hE1, 3'd1, {4{next_junk()}}, {4{next_junk()}});
    issue_mem[PIPES + 2] = issue_fields(OP_CMPK, 2'd0, 8'd4, 8'hE2, 3'd1, {4{next_junk()}}, {4{next_junk()}});
    issue_mem[PIPES + 4] = issue_fields(OP_CMPUK, 2'd1, 8'd6, 8'hE3, 3'd1, {4{next_junk()}}, {4{next_junk()}});
    issue_mem[2 * PIPES][FIELD_END] = 1'b1;
    step_count = 2;
    expect_mem[0] = {4'd0, 4'd0, 8'hE0, pattern};
    for (int p = 0; p < PIPES; p++) begin
      expect_total[p] = 0;
      expect_next[p] = 0;
    end
    expect_list[0][0] = 0;
    expect_total[0] = 1;
    loaded_trace = "double_write_in_freeze";
  endtask

  task automatic run_collide();
    run_trace_only(trace_name);
    make_double_write_in_freeze();
    @(negedge clk);
    start_trace(loaded_trace);
    finish_trace();
    if (trace_freezes != 1) fail($sformatf("double write in a frozen cycle: %0d frozen cycles, expected 1", trace_freezes));
    read_counters();
  endtask

  task automatic run_workload();
    real ops_per_cycle;
    int window;

    power_on_reset();
    start_trace(trace_name);
    finish_trace();
    read_counters();
    window = trace_last_accept - trace_first_accept + 1;
    ops_per_cycle = real'(trace_ops) / real'(window);
    $display("workload: %0d ops of 256 bits accepted in %0d cycles", trace_ops, window);
    $display("FIGURE ops_per_cycle %0.4f", ops_per_cycle);
    $display("FIGURE freeze_cycles %0d", trace_freezes);
    $display("FIGURE workload_start_ns %0.3f", (real'(trace_first_accept) + 0.5) * period_ns);
    $display("FIGURE workload_end_ns %0.3f", (real'(trace_last_accept) + 1.5) * period_ns);
  endtask

  // The distance trace names its operands, which the register file model then drives
  task automatic run_bypass();
    power_on_reset();
    start_trace("bypass");
    finish_trace();
    read_counters();

    clear_core();
    start_trace("distance");
    finish_trace();
    $display("distance: %0d ops read the register file before their source's result was written", stale_reads);
    if (stale_reads == 0) fail("distance: no register file read before the write, so the old value was never checked");
    read_counters();
  endtask

  task automatic run_latency();
    power_on_reset();

    // Idle cycles between steps wherever the trace allows them
    spaced = 1'b1;
    start_trace("alu_all");
    finish_trace();
    read_counters();

    clear_core();
    start_trace("shift_all");
    finish_trace();
    read_counters();
  endtask

  task automatic run_gating();
    power_on_reset();
    axi_write(ADDR_MODE, 32'h0000_0002);
    axi_read(ADDR_MODE);
    @(negedge clk);
    start_trace(trace_name);
    finish_trace();
    read_counters();
  endtask

  task automatic run_reset_core();
    int reset_cycle;

    // One-cycle reset in the first frozen cycle of the old traffic
    power_on_reset();
    start_trace("reset_core_a");
    while (!frozen_after_this_cycle()) begin
      if (traffic_done) begin
        fail("reset_core_a never freezes, so the reset cannot be placed in a frozen cycle");
        end_run();
      end
      @(negedge clk);
    end
    rst_n = 1'b0;
    @(negedge clk);
    reset_cycle = cycle;
    rst_n = 1'b1;
    @(negedge clk);
    $display("one-cycle core reset in frozen cycle %0d", reset_cycle);
    start_trace("reset_core_b");

    // Long reset in mid-traffic, with the AXI port busy
    wait (step >= 40);
    if (trace_first_accept != trace_start_cycle) begin
      fail($sformatf("first step after the one-cycle reset presented in cycle %0d, accepted in cycle %0d",
                     trace_start_cycle, trace_first_accept));
    end
    @(negedge clk);
    fork
      begin
        rst_n = 1'b0;
        wait_cycles(16);
        rst_n = 1'b1;
        @(negedge clk);
        start_trace("reset_core_b");
      end
      begin
        wait (core_rst_model);
        axi_read(ADDR_STATUS);
        axi_read(ADDR_MODE);
        fork
          begin
            axi_read(ADDR_COUNTER_CTRL);
            if (read_handshake_in_reset) fail("COUNTER_CTRL read accepted during the core reset");
          end
          begin
            axi_write(ADDR_MODE, 32'h0000_0003);
            if (!write_handshake_in_reset) fail("MODE write was not served during the core reset");
          end
        join
        axi_write(ADDR_COUNTER_CTRL, 32'h0000_00FF);
      end
    join
    finish_trace();
    read_counters();

    // One-cycle reset in a frozen cycle while the arbiter already holds the next collision
    clear_core();
    start_trace("collide");
    while (!(frozen_after_this_cycle() && collision_at(timeline + 2))) begin
      if (traffic_done) begin
        fail("collide has no collisions due in consecutive cycles");
        end_run();
      end
      @(negedge clk);
    end
    rst_n = 1'b0;
    @(negedge clk);
    reset_cycle = cycle;
    rst_n = 1'b1;
    @(negedge clk);
    $display("one-cycle core reset in frozen cycle %0d, before a second collision", reset_cycle);
    start_trace("reset_core_b");
    finish_trace();
    read_counters();
  endtask

  task automatic run_reset_axi();
    int release_edge;

    power_on_reset();
    start_trace(trace_name);
    wait (step >= 60);

    // Responses left pending across the reset
    axi_drive_point();
    axi_rready = 1'b0;
    axi_bready = 1'b0;
    fork
      axi_read_start(ADDR_MODE);
      axi_write_start(ADDR_MODE, 32'h0000_0003);
    join
    axi_sample_point();

    // AXI reset for three axi_clk cycles, with a write and a read waiting on it
    axi_drive_point();
    axi_aresetn = 1'b0;
    fork
      begin
        axi_drive_point();
        axi_drive_point();
        axi_drive_point();
        axi_aresetn = 1'b1;
      end
      begin
        axi_drive_point();
        axi_rready = 1'b1;
        axi_bready = 1'b1;
        fork
          axi_write(ADDR_MODE, 32'h0000_0002);
          axi_read(ADDR_MODE);
        join
      end
    join
    release_edge = last_axi_rst_cycle + 2;
    if (write_handshake_cycle != release_edge || read_handshake_cycle != release_edge) begin
      fail($sformatf("after the AXI reset: write accepted in cycle %0d, read in %0d, expected both in %0d",
                     write_handshake_cycle, read_handshake_cycle, release_edge));
    end
    axi_read(ADDR_MODE);
    read_high_words();
    finish_trace();
    read_counters();
  endtask

  task automatic run_axi();
    power_on_reset();
    start_trace(trace_name);

    // Reset values
    axi_read(ADDR_MODE);
    axi_read(ADDR_COUNTER_CTRL);
    axi_read(ADDR_STATUS);
    read_high_words();
    wait (step >= 20);

    // Counters during traffic, high word latched by the low read
    read_counters();
    axi_read(ADDR_COUNTER_BASE + 12'h01C);

    // Clear against increment
    axi_write(ADDR_COUNTER_CTRL, 32'h0000_81FF);
    axi_read(ADDR_COUNTER_BASE + 12'h038);
    axi_read(ADDR_COUNTER_BASE + 12'h000);
    axi_write(ADDR_COUNTER_CTRL, 32'h0000_3CFF);
    axi_read(ADDR_COUNTER_BASE + 12'h010);
    axi_read(ADDR_COUNTER_BASE + 12'h028);

    // Enables
    axi_write(ADDR_COUNTER_CTRL, 32'h0000_000F);
    axi_read(ADDR_COUNTER_CTRL);
    axi_read(ADDR_COUNTER_BASE + 12'h038);
    wait_cycles(12);
    axi_read(ADDR_COUNTER_BASE + 12'h038);
    axi_read(ADDR_COUNTER_BASE + 12'h000);
    axi_write(ADDR_COUNTER_CTRL, 32'h0000_00F0);
    axi_read(ADDR_COUNTER_BASE + 12'h000);
    axi_read(ADDR_COUNTER_BASE + 12'h038);
    axi_write(ADDR_COUNTER_CTRL, 32'h0000_00FF);

    // Counters off in MODE
    axi_write(ADDR_MODE, 32'h0000_0001);
    axi_read(ADDR_COUNTER_BASE + 12'h038);
    wait_cycles(10);
    axi_read(ADDR_COUNTER_BASE + 12'h038);
    axi_read(ADDR_COUNTER_BASE + 12'h008);
    axi_write(ADDR_MODE, 32'h0000_0003);
    axi_read(ADDR_COUNTER_BASE + 12'h038);

    // Byte strobes
    axi_write(ADDR_COUNTER_CTRL, 32'h0000_FF0F, 4'b0001);
    axi_read(ADDR_COUNTER_CTRL);
    axi_read(ADDR_COUNTER_BASE + 12'h038);
    axi_write(ADDR_COUNTER_CTRL, 32'h0000_0200, 4'b0010);
    axi_read(ADDR_COUNTER_CTRL);
    axi_read(ADDR_COUNTER_BASE + 12'h008);
    axi_write(ADDR_COUNTER_CTRL, 32'hFFFF_00FF, 4'b1101);
    axi_read(ADDR_COUNTER_CTRL);
    axi_write(ADDR_MODE, 32'h0000_0000, 4'b0000);
    axi_read(ADDR_MODE);
    axi_write(ADDR_MODE, 32'hFFFF_FF00, 4'b1110);
    axi_read(ADDR_MODE);
    axi_write(ADDR_MODE, 32'hFFFF_FFFE, 4'b0001);
    axi_read(ADDR_MODE);
    axi_write(ADDR_MODE, 32'h0000_0003);

    // Read and write of one register at one edge
    fork
      axi_read(ADDR_MODE);
      axi_write(ADDR_MODE, 32'h0000_0001);
    join
    if (read_handshake_cycle != write_handshake_cycle) fail("MODE read and write were not accepted at one edge");
    axi_read(ADDR_MODE);
    fork
      axi_read(ADDR_COUNTER_CTRL);
      axi_write(ADDR_COUNTER_CTRL, 32'h0000_007F);
    join
    if (read_handshake_cycle != write_handshake_cycle) fail("COUNTER_CTRL read and write were not accepted at one edge");
    axi_read(ADDR_COUNTER_CTRL);
    fork
      axi_read(ADDR_COUNTER_BASE + 12'h030);
      axi_write(ADDR_COUNTER_BASE + 12'h030, 32'h0000_0000);
    join
    axi_write(ADDR_MODE, 32'h0000_0003);
    axi_write(ADDR_COUNTER_CTRL, 32'h0000_00FF);

    // Unmapped addresses and ignored address bits
    axi_read(12'h00C);
    axi_read(12'h0FC);
    axi_read(12'h140);
    axi_read(12'h800);
    axi_read(12'hFFC);
    axi_write(12'h00C, 32'hFFFF_FFFF);
    axi_write(12'h200, 32'hFFFF_FFFF);
    axi_write(12'h104, 32'hFFFF_FFFF);
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    axi_read(ADDR_MODE);
    axi_read(12'h003);
    axi_read(12'h00A);
    axi_read(12'h13D);
    axi_read(12'h13E);
    axi_write(12'h006, 32'h0000_01FF);
    axi_read(ADDR_COUNTER_BASE + 12'h000);

    // Back-pressure on both response channels
    axi_drive_point();
    axi_rready = 1'b0;
    axi_read_start(ADDR_COUNTER_BASE + 12'h038);
    wait_cycles(6);
    axi_drive_point();
    axi_rready = 1'b1;
    axi_read_response();
    axi_drive_point();
    axi_bready = 1'b0;
    fork
      begin
        axi_write_start(ADDR_MODE, 32'h0000_0001);
        axi_write_start(ADDR_MODE, 32'h0000_0003);
        axi_write_response();
      end
      begin
        wait_cycles(8);
        axi_drive_point();
        axi_bready = 1'b1;
      end
    join
    axi_read(ADDR_MODE);

    if (traffic_done) fail("traffic ended before the AXI checks did");
    finish_trace();
    read_counters();
  endtask

  // Settings, clock and the run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (!$value$plusargs("trace=%s", trace_name)) begin
      case (test_name)
        "reset_axi", "axi", "gating": trace_name = "random";
        default: trace_name = test_name;
      endcase
    end
    for (int i = 0; i < EVENTS; i++) begin
      counter_model[i] = '0;
      shadow_model[i] = '0;
    end
    for (int p = 0; p < PIPES; p++) begin
      issue_word[p] = '0;
      expect_total[p] = 0;
      expect_next[p] = 0;
      for (int s = 0; s < SLOTS; s++) due[p][s] = '0;
    end
    $display("test %s, trace %s, clock %0.3f ns", test_name, trace_name, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    case (test_name)
      "workload": run_workload();
      "alu_all", "shift_all", "mask", "random", "distance": run_trace_only(trace_name);
      "bypass": run_bypass();
      "collide": run_collide();
      "latency": run_latency();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "axi": run_axi();
      "gating": run_gating();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
