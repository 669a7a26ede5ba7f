// Cluster-wide sizes and encodings
package viu_pkg;

  // Result stages visible to the bypass (1 to 3)
  localparam int FWD_DEPTH = 3;

  localparam int PIPES = 6;
  localparam int LANES = 2;
  localparam int TILE_WIDTH = 128;

  // Scan chains, each at most 400 flops
  localparam int TILE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 6;

  // Element sizes
  localparam logic [1:0] ESIZE_8 = 2'd0;
  localparam logic [1:0] ESIZE_16 = 2'd1;
  localparam logic [1:0] ESIZE_32 = 2'd2;
  localparam logic [1:0] ESIZE_64 = 2'd3;

  // ALU opcodes (bit 5 clear): one EX cycle
  localparam logic [5:0] OP_ADD = 6'h00;
  localparam logic [5:0] OP_ADDS = 6'h01;
  localparam logic [5:0] OP_ADDUS = 6'h02;
  localparam logic [5:0] OP_SUB = 6'h03;
  localparam logic [5:0] OP_SUBS = 6'h04;
  localparam logic [5:0] OP_SUBUS = 6'h05;
  localparam logic [5:0] OP_AVG = 6'h06;
  localparam logic [5:0] OP_MINS = 6'h07;
  localparam logic [5:0] OP_MINU = 6'h08;
  localparam logic [5:0] OP_MAXS = 6'h09;
  localparam logic [5:0] OP_MAXU = 6'h0A;
  localparam logic [5:0] OP_CMPEQ = 6'h0B;
  localparam logic [5:0] OP_CMPGT = 6'h0C;
  localparam logic [5:0] OP_CMPK = 6'h0D;
  localparam logic [5:0] OP_CMPUK = 6'h0E;
  localparam logic [5:0] OP_AND = 6'h10;
  localparam logic [5:0] OP_ANDN = 6'h11;
  localparam logic [5:0] OP_OR = 6'h12;
  localparam logic [5:0] OP_XOR = 6'h13;
  localparam logic [5:0] OP_TERNLOG = 6'h14;

  // Shifter opcodes (bit 5 set): two EX cycles
  localparam logic [5:0] OP_SLLI = 6'h20;
  localparam logic [5:0] OP_SRLI = 6'h21;
  localparam logic [5:0] OP_SRAI = 6'h22;
  localparam logic [5:0] OP_SLL = 6'h24;
  localparam logic [5:0] OP_SRL = 6'h25;
  localparam logic [5:0] OP_SRA = 6'h26;
  localparam logic [5:0] OP_SLLV = 6'h28;
  localparam logic [5:0] OP_SRLV = 6'h29;
  localparam logic [5:0] OP_SRAV = 6'h2A;
  localparam logic [5:0] OP_SHUFB = 6'h2C;

  // Operand source selects: [3:2] class, [1:0] index
  localparam logic [3:0] SEL_RF = 4'b0000;
  localparam logic [3:0] SEL_ZERO = 4'b0001;
  localparam logic [3:0] SEL_BCAST = 4'b0010;
  localparam logic [1:0] SEL_CLASS_OWN = 2'b01;
  localparam logic [1:0] SEL_CLASS_PAIR = 2'b10;

  // Event counters
  localparam int EVENT_ISSUE = 0;
  localparam int EVENT_RESULT = 1;
  localparam int EVENT_FREEZE = 2;
  localparam int EVENT_MASK_WRITE = 3;
  localparam int EVENT_MASK_ERROR = 4;
  localparam int EVENT_ALU = 5;
  localparam int EVENT_SHIFT = 6;
  localparam int EVENT_CYCLE = 7;
  localparam int EVENTS = 8;
  localparam int COUNTER_WIDTH = 48;

  // AXI4-Lite register map (byte addresses)
  localparam logic [11:0] ADDR_MODE = 12'h000;
  localparam logic [11:0] ADDR_COUNTER_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COUNTER_BASE = 12'h100;

endpackage
