// =============================================================================
// duplicate_compare.sv    Compare of a point with one stored way
// =============================================================================

module duplicate_compare (
  input  logic        flag,
  input  logic [31:0] stored,
  input  logic [4:0]  tag,
  input  logic        module_bit,
  input  logic [2:0]  across_low,
  input  logic [2:0]  across_high,
  input  logic [5:0]  along_low,
  input  logic [5:0]  along_high,
  output logic        current,
  output logic        match
);

  import senna_pkg::REC_VALID;
  import senna_pkg::REC_TAG_LSB;
  import senna_pkg::REC_MODULE;
  import senna_pkg::REC_ACROSS_LSB;
  import senna_pkg::REC_ALONG_LSB;

  logic [4:0] stored_tag;
  logic       stored_module;
  logic [2:0] stored_across;
  logic [5:0] stored_along;

  assign stored_tag    = stored[REC_TAG_LSB +: 5];
  assign stored_module = stored[REC_MODULE];
  assign stored_across = stored[REC_ACROSS_LSB +: 3];
  assign stored_along  = stored[REC_ALONG_LSB +: 6];

  assign current = flag && stored[REC_VALID];

  // Offsets within the windows, as bounds around the point
  assign match = current
              && (stored_tag == tag)
              && (stored_module != module_bit)
              && (stored_across >= across_low)
              && (stored_across <= across_high)
              && (stored_along >= along_low)
              && (stored_along <= along_high);

endmodule
