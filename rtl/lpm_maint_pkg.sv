package lpm_maint_pkg;

  // target registers
  typedef enum logic [3:0] {
    REGISTER_ID,
    REGISTER_SCRATCH,
    REGISTER_STATUS,
    REGISTER_ENDPOINT,
    REGISTER_RESULT,
    REGISTER_UPDATE,
    REGISTER_WINDOW,
    REGISTER_ERRLOG,
    REGISTER_ERRCOUNT,
    REGISTER_ERRCLEAR,
    REGISTER_STAGE,
    REGISTER_NONE
  } register_t;

  // core request, held until its completion
  typedef struct packed {
    logic        write;
    register_t   register_name;
    logic [2:0]  memory;
    logic [4:0]  chunk;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic [31:0] endpoint;
    logic [17:0] result;
  } areq_t;

  // core completion
  typedef struct packed {
    logic [2:0]  code;    // update status, SLVERR unless zero
    logic [31:0] rdata;
  } aack_t;

endpackage
