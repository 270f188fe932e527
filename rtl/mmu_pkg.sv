// Types shared by the units of the translation block.
package mmu_pkg;

  // PAGE SIZES
  localparam logic [1:0] SIZE_4K  = 2'd0;
  localparam logic [1:0] SIZE_64K = 2'd1;
  localparam logic [1:0] SIZE_2M  = 2'd2;
  localparam logic [1:0] SIZE_1G  = 2'd3;

  // FAULT CODES
  localparam logic [2:0] FAULT_NONE        = 3'd0;
  localparam logic [2:0] FAULT_NOT_PRESENT = 3'd1;
  localparam logic [2:0] FAULT_PERMISSION  = 3'd2;
  localparam logic [2:0] FAULT_HASH_MISS   = 3'd3;
  localparam logic [2:0] FAULT_READ_ERROR  = 3'd4;
  localparam logic [2:0] FAULT_HOST        = 3'd5;
  localparam logic [2:0] FAULT_CONTEXT     = 3'd6;
  localparam logic [2:0] FAULT_ACCESS      = 3'd7;

  // ACCESS TYPES
  localparam logic [1:0] ACCESS_LOAD  = 2'd0;
  localparam logic [1:0] ACCESS_STORE = 2'd1;
  localparam logic [1:0] ACCESS_FETCH = 2'd2;

  // ONE LOOKUP OR MISS
  typedef struct packed {
    logic        port;     // 0 instruction, 1 data
    logic [3:0]  id;
    logic [39:0] vpn;      // ea[51:12]
    logic [7:0]  ctx;
    logic [2:0]  access;
  } request_t;

  // ONE TRANSLATION OR WALK FAULT
  typedef struct packed {
    logic        fault;
    logic [2:0]  fault_code;
    logic [1:0]  size;
    logic [39:0] rpn;      // page base, bits below the size zero
    logic [7:0]  attr;
    logic        read;
    logic        write;
    logic        execute;
    logic        user;
  } translation_t;

endpackage
