// Shared encodings of the top level.
package mlse_top_pkg;

  // REGISTER-BLOCK COMMANDS TO THE CORE
  typedef enum logic [1:0] {
    CMD_TBL_WRITE     = 2'd0,
    CMD_TBL_SWAP      = 2'd1,
    CMD_CLEAR_OVERRUN = 2'd2,
    CMD_HIST_READ     = 2'd3
  } command_t;

endpackage
