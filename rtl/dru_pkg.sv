// Shared sizes of the dispatch and reorder unit.
package dru_pkg;

  // BUFFER SIZES
  localparam int STAGE_BEATS  = 7;   // bank write staging, 4 to 7
  localparam int CAND_DEPTH   = 4;   // top candidate queue per bank
  localparam int EGRESS_BEATS = 12;  // egress buffer at the east edge
  localparam int HDR_SLOTS    = 4;   // ingress header store, in headers

  // SCAN
  localparam int SCAN_CHAINS      = 45;
  localparam int BANK_SCAN_CHAINS = 6;

endpackage
