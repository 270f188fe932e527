// Size-priority merge, permission check and fault code of c+4.
module mmu_merge
  import mmu_pkg::*;
(
  // ARRAY RESULTS
  input  logic         hit_4k,
  input  page_t        page_4k,
  input  logic         hit_64k,
  input  page_t        page_64k,
  input  logic         hit_2m,
  input  page_t        page_2m,
  input  logic         hit_1g,
  input  page_t        page_1g,

  // SLOT
  input  logic         lookup,
  input  logic         done,
  input  translation_t done_result,
  input  logic [2:0]   access,

  // OUTCOME
  output logic         lookup_hit,     // lookup with a legal access that hit
  output logic         lookup_miss,    // lookup with a legal access that missed
  output logic [1:0]   hit_size,
  output logic         respond,
  output translation_t answer
);

  logic         any_hit;
  page_t        hit_page;
  logic         illegal;
  translation_t source;
  logic         needed;
  logic         allowed;

  // SIZE PRIORITY
  // The larger page wins when two sizes hit.
  always_comb begin
    hit_size = SIZE_4K;
    hit_page = page_4k;
    if (hit_1g) begin
      hit_size = SIZE_1G;
      hit_page = page_1g;
    end
    else if (hit_2m) begin
      hit_size = SIZE_2M;
      hit_page = page_2m;
    end
    else if (hit_64k) begin
      hit_size = SIZE_64K;
      hit_page = page_64k;
    end
  end

  assign any_hit = hit_4k || hit_64k || hit_2m || hit_1g;

  // LOOKUP OUTCOME
  assign illegal     = access[1:0] == 2'd3;
  assign lookup_hit  = lookup && !illegal && any_hit;
  assign lookup_miss = lookup && !illegal && !any_hit;
  assign respond     = done || (lookup && (illegal || any_hit));

  // SOURCE OF THE ANSWER
  always_comb begin
    if (done) begin
      source = done_result;
    end
    else begin
      source.fault      = 1'b0;
      source.fault_code = FAULT_NONE;
      source.size       = hit_size;
      source.rpn        = hit_page.rpn;
      source.attr       = hit_page.attr;
      source.read       = hit_page.read;
      source.write      = hit_page.write;
      source.execute    = hit_page.execute;
      source.user       = hit_page.user;
      source.splintered = hit_page.splintered;
    end
  end

  // PERMISSION CHECK
  always_comb begin
    case (access[1:0])
      ACCESS_LOAD:  needed = source.read;
      ACCESS_STORE: needed = source.write;
      ACCESS_FETCH: needed = source.execute;
      default:      needed = 1'b0;
    endcase
  end

  assign allowed = needed && (access[2] || source.user);

  // FAULT CODE
  always_comb begin
    answer = source;
    if (illegal) begin
      answer.fault      = 1'b1;
      answer.fault_code = FAULT_ACCESS;
    end
    else if (!source.fault && !allowed) begin
      answer.fault      = 1'b1;
      answer.fault_code = FAULT_PERMISSION;
    end
    if (answer.fault) begin
      answer.size    = SIZE_4K;
      answer.rpn     = '0;
      answer.attr    = '0;
      answer.read    = 1'b0;
      answer.write   = 1'b0;
      answer.execute = 1'b0;
      answer.user    = 1'b0;
      answer.splintered = 1'b0;
    end
  end

endmodule
