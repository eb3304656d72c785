// =============================================================================
// senna_pkg.sv    Word formats and register map
// =============================================================================

package senna_pkg;

  // Window depth, chosen from the cell count at the first synthesis
  localparam int WINDOW_DEPTH = 32;

  // Point word fields (bit positions)
  localparam int PT_EVENT_LSB   = 56;   // 8 bits
  localparam int PT_LAYER_LSB   = 52;   // 4 bits
  localparam int PT_ETA_LSB     = 47;   // 5 bits
  localparam int PT_PHI_LSB     = 42;   // 5 bits
  localparam int PT_CLUSTER_LSB = 30;   // 12 bits
  localparam int PT_LPHI_LSB    = 20;   // 10 bits
  localparam int PT_LZ_LSB      = 12;   // 8 bits
  localparam int PT_AUX_LSB     = 0;    // 12 bits

  // Candidate word fields
  localparam int CD_QUALITY_LSB = 120;  // 8 bits
  localparam int CD_MASK_LSB    = 112;  // 8 bits, layer 7 at the top
  localparam int CD_CLUSTER_LSB = 16;   // 8 x 12 bits, layer 7 at the top
  localparam int CD_PARAM_LSB   = 0;    // 16 bits

  // Bucket record fields
  localparam int REC_VALID      = 31;
  localparam int REC_TAG_LSB    = 26;   // 5 bits
  localparam int REC_MODULE     = 25;
  localparam int REC_CLUSTER_LSB = 13;  // 12 bits
  localparam int REC_ACROSS_LSB = 10;   // 3 bits
  localparam int REC_ALONG_LSB  = 4;    // 6 bits, bits 3:0 reserved

  // Edge kinds in the zone key
  localparam logic [1:0] KIND_PHI    = 2'd0;
  localparam logic [1:0] KIND_Z      = 2'd1;
  localparam logic [1:0] KIND_CORNER = 2'd2;

  // Ring word
  localparam logic [1:0] OP_IDLE  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_REPLY = 2'd3;

  // Register map
  localparam logic [7:0] REG_STATUS      = 8'h00;
  localparam logic [7:0] REG_BAND        = 8'h01;
  localparam logic [7:0] REG_WINDOW      = 8'h02;
  localparam logic [7:0] REG_THRESHOLD   = 8'h03;
  localparam logic [7:0] REG_LANE_ENABLE = 8'h04;
  localparam logic [7:0] REG_APPLY       = 8'h08;
  localparam logic [7:0] REG_SNAPSHOT    = 8'h09;
  localparam logic [7:0] REG_COUNTER     = 8'h10;   // 15 counters, two halves each
  localparam int         COUNTERS        = 15;

  // Defaults after reset
  localparam logic [2:0] DEFAULT_PHI_BAND    = 3'd4;
  localparam logic [2:0] DEFAULT_Z_BAND      = 3'd4;
  localparam logic [2:0] DEFAULT_PHI_WINDOW  = 3'd2;
  localparam logic [2:0] DEFAULT_Z_WINDOW    = 3'd2;
  localparam logic [3:0] DEFAULT_THRESHOLD   = 4'd3;
  localparam logic [3:0] DEFAULT_LANE_ENABLE = 4'hf;

endpackage
