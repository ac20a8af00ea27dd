package lpm_pkg;

  // maintenance slot operations
  localparam logic [1:0] OP_WINDOW = 2'd1;
  localparam logic [1:0] OP_UPDATE_READ = 2'd2;
  localparam logic [1:0] OP_UPDATE_WRITE = 2'd3;

  // memory ids
  localparam logic [2:0] MEM_ROOT = 3'd0;
  localparam logic [2:0] MEM_TOP = 3'd1;
  localparam logic [2:0] MEM_MIDDLE = 3'd2;
  localparam logic [2:0] MEM_LEAF = 3'd3;
  localparam logic [2:0] MEM_RESULT = 3'd4;

  // result kinds
  localparam logic [1:0] KIND_NEXT_HOP = 2'd1;
  localparam logic [1:0] KIND_LEAK = 2'd2;

  typedef struct packed {
    logic [1:0]  op;
    logic [2:0]  mem;
    logic        write;
    logic        inject;
    logic [11:0] waddr;
    logic [1:0]  index;
    logic [31:0] endpoint;
  } mreq_t;

  // maintenance slot, whose endpoint travels as the pass address
  typedef struct packed {
    logic        valid;
    logic [1:0]  op;
    logic [2:0]  mem;
    logic        write;
    logic        inject;
    logic [11:0] waddr;
    logic [1:0]  index;
  } maint_t;

  // lookup pass
  typedef struct packed {
    logic        valid;
    logic        second;
    logic        error;
    logic [2:0]  error_mem;
    logic [11:0] error_addr;
    logic [31:0] addr;
    logic [7:0]  tag;
  } pass_t;

  // start level and node of the current level
  typedef struct packed {
    logic       route;
    logic [1:0] level;
    logic [8:0] node;
  } walk_t;

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [15:0][1:0] sum2;
    logic [7:0][2:0]  sum4;
    logic [3:0][3:0]  sum8;
    logic [1:0][4:0]  sum16;
    for (int i = 0; i < 16; i++)
      sum2[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 8; i++)
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    for (int i = 0; i < 4; i++)
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    for (int i = 0; i < 2; i++)
      sum16[i] = {1'b0, sum8[2*i]} + {1'b0, sum8[2*i+1]};
    return {1'b0, sum16[0]} + {1'b0, sum16[1]};
  endfunction

endpackage
