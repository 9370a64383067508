// Pages of one entry that lie inside an invalidation range.
// The entry covers 2^LOW_W pages of 64 KB from {tag, LOW_W zeros}. The range
// runs from page first up to page limit, excluded, and wraps past the top of
// the 41-bit page number when wrap is set. Only two tag comparisons are made,
// and the position inside the entry is decoded from the low bits of each end.
module atc_bank_range #(
  parameter int LOW_W = 4
) (
  input  logic [40-LOW_W:0]      tag,
  input  logic [40:0]            first,
  input  logic [40:0]            limit,
  input  logic                   wrap,
  output logic [2**LOW_W-1:0]    covered
);

  localparam int PAGES = 2 ** LOW_W;

  logic             tag_above_first;
  logic             tag_at_first;
  logic             tag_below_limit;
  logic             tag_at_limit;
  logic [PAGES-1:0] below_first_low;
  logic [PAGES-1:0] below_limit_low;
  logic [PAGES-1:0] from_first;
  logic [PAGES-1:0] before_limit;

  assign tag_above_first = tag > first[40:LOW_W];
  assign tag_at_first = tag == first[40:LOW_W];
  assign tag_below_limit = tag < limit[40:LOW_W];
  assign tag_at_limit = tag == limit[40:LOW_W];

  // Pages of the entry below each end
  assign below_first_low = (PAGES'(1) << first[LOW_W-1:0]) - 1'b1;
  assign below_limit_low = (PAGES'(1) << limit[LOW_W-1:0]) - 1'b1;

  assign from_first = {PAGES{tag_above_first}} | ({PAGES{tag_at_first}} & ~below_first_low);
  assign before_limit = {PAGES{tag_below_limit}} | ({PAGES{tag_at_limit}} & below_limit_low);
  assign covered = wrap ? (from_first | before_limit) : (from_first & before_limit);

endmodule
