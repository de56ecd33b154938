// Wallace reduction of ROWS carry-save rows to one sum and one carry row.
// Each level adds the rows in groups of three with full adders and passes the
// one or two rows left over. The result equals the sum of the rows modulo
// 2^WIDTH.

module lc_carry_save_tree #(
  parameter integer ROWS = 13,
  parameter integer WIDTH = 25
) (
  input  [ROWS*WIDTH-1:0] rows,
  output [WIDTH-1:0]      sum,
  output [WIDTH-1:0]      carry
);

  function integer rows_at;
    input integer level;
    integer step;
    begin
      rows_at = ROWS;
      for (step = 0; step < level; step = step + 1)
        rows_at = (rows_at / 3) * 2 + rows_at % 3;
    end
  endfunction

  function integer level_count;
    input integer count;
    integer remaining;
    begin
      level_count = 0;
      remaining = count;
      while (remaining > 2) begin
        remaining = (remaining / 3) * 2 + remaining % 3;
        level_count = level_count + 1;
      end
    end
  endfunction

  function integer first_row;
    input integer level;
    integer step;
    begin
      first_row = 0;
      for (step = 0; step < level; step = step + 1)
        first_row = first_row + rows_at(step);
    end
  endfunction

  localparam integer LEVELS = level_count(ROWS);
  localparam integer LAST = first_row(LEVELS);

  // rows of every level, one after the other
  wire [(LAST+2)*WIDTH-1:0] tree;

  assign tree[ROWS*WIDTH-1:0] = rows;

  genvar level, group, spare;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam integer COUNT = rows_at(level);
      localparam integer GROUPS = COUNT / 3;
      localparam integer BASE = first_row(level);
      localparam integer NEXT = first_row(level + 1);

      for (group = 0; group < GROUPS; group = group + 1) begin : adder
        wire [WIDTH-1:0] a = tree[WIDTH*(BASE+3*group) +: WIDTH];
        wire [WIDTH-1:0] b = tree[WIDTH*(BASE+3*group+1) +: WIDTH];
        wire [WIDTH-1:0] c = tree[WIDTH*(BASE+3*group+2) +: WIDTH];
        wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

        assign tree[WIDTH*(NEXT+2*group) +: WIDTH] = a ^ b ^ c;
        assign tree[WIDTH*(NEXT+2*group+1) +: WIDTH] = {majority, 1'b0};
      end

      for (spare = 3*GROUPS; spare < COUNT; spare = spare + 1) begin : pass
        assign tree[WIDTH*(NEXT+spare-GROUPS) +: WIDTH] = tree[WIDTH*(BASE+spare) +: WIDTH];
      end
    end
  endgenerate

  assign sum = tree[WIDTH*LAST +: WIDTH];
  assign carry = tree[WIDTH*(LAST+1) +: WIDTH];

endmodule
