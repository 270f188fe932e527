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
    logic        splintered;  // smaller than its guest leaf
  } translation_t;

  // ONE WORD OF A LOOKUP ARRAY
  typedef struct packed {
    logic [33:0] zero;
    logic        splintered;
    logic        user;
    logic        execute;
    logic        write;
    logic        read;
    logic [7:0]  attr;
    logic [39:0] rpn;
    logic [31:0] tag;      // upper bits zero for the 64 KB and 2 MB arrays
    logic [7:0]  ctx;
    logic        valid;
  } way_entry_t;

  // TRANSLATION OF A HIT
  typedef struct packed {
    logic [39:0] rpn;
    logic [7:0]  attr;
    logic        read;
    logic        write;
    logic        execute;
    logic        user;
    logic        splintered;
  } page_t;

  // OWNER OF A PIPELINE SLOT
  typedef struct packed {
    logic l1i;
    logic l1d;
    logic replay;
    logic done;
    logic probe;      // invalidation read of one set
    logic clear;      // invalidation write of the ways that a probe matched
    logic clear_all;  // every way of one set written invalid
  } slot_grant_t;

  // WORK OF A SLOT IN THE PIPELINE
  typedef struct packed {
    logic lookup;
    logic replay;     // lookup taken again after a refill of its page
    logic done;
    logic probe;
    logic clear;
    logic clear_all;
  } slot_kind_t;

  // PAYLOAD OF A SLOT AS IT MOVES DOWN THE PIPELINE
  typedef struct packed {
    request_t    request;
    logic        write;         // walk answer that refills the arrays
    logic        use_set;       // set below instead of the request's address
    logic [7:0]  set;
    logic        context_only;  // invalidation probe that ignores the tag
  } slot_t;

endpackage
