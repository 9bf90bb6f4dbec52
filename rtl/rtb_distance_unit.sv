// Distance from a focal point to one target, one new pair of positions per
// cycle. The three coordinate differences are registered as magnitudes, their
// squares are formed from AND partial products and all three are compressed
// together in one Dadda tree down to a carry-save pair. One adder then gives the
// 34-bit sum of squares, and rtb_sqrt takes its floor square root.
module rtb_distance_unit (
  input  logic               clk,
  input  logic signed [15:0] point_x,
  input  logic signed [15:0] point_y,
  input  logic signed [15:0] point_z,
  input  logic signed [15:0] centre_x,
  input  logic signed [15:0] centre_y,
  input  logic signed [15:0] centre_z,
  output logic [16:0]        distance
);

  localparam int BITS = 16;
  localparam int COLUMNS = 34;

  // Difference magnitudes

  logic signed [2:0][15:0] point;
  logic signed [2:0][15:0] centre;
  logic [2:0][16:0]        difference;
  logic [2:0][15:0]        magnitude;

  assign point = {point_z, point_y, point_x};
  assign centre = {centre_z, centre_y, centre_x};

  // Both operands are 16-bit signed, so every magnitude is below 2^16
  for (genvar a = 0; a < 3; a++) begin : axis
    assign difference[a] = {point[a][15], point[a]} - {centre[a][15], centre[a]};
    assign magnitude[a] = difference[a][16] ? 16'(-difference[a]) : difference[a][15:0];
  end

  // Copies of every magnitude bit, so that no register drives more than a few
  // partial products. A term m[i] & m[j] takes m[i] from copy j % COPIES and
  // m[j] from copy i % COPIES. The keep attribute must also sit on the
  // always_ff blocks, because Yosys only spares registers whose cells carry it.
  localparam int COPIES = 3;

  (* keep *) logic [COPIES-1:0][2:0][15:0] magnitude_copy;

  for (genvar k = 0; k < COPIES; k++) begin : copy
    (* keep *) always_ff @(posedge clk)
      magnitude_copy[k] <= magnitude;
  end

  // Partial product layout. Column c of one square holds m[c/2] for even c
  // and m[i] & m[j] for every i < j with i + j + 1 = c.

  function automatic int square_terms(int column);
    int count = 0;
    if (column % 2 == 0 && column / 2 < BITS)
      count++;
    for (int i = 0; i < BITS; i++)
      if (column - 1 - i > i && column - 1 - i < BITS)
        count++;
    return count;
  endfunction

  function automatic int term_low(int column, int index);
    int diagonal;
    int first;
    diagonal = (column % 2 == 0 && column / 2 < BITS) ? 1 : 0;
    if (index < diagonal)
      return column / 2;
    first = column - BITS > 0 ? column - BITS : 0;
    return first + index - diagonal;
  endfunction

  function automatic int term_high(int column, int index);
    int diagonal;
    diagonal = (column % 2 == 0 && column / 2 < BITS) ? 1 : 0;
    if (index < diagonal)
      return column / 2;
    return column - 1 - term_low(column, index);
  endfunction

  // Dadda schedule. Level l reduces every column to the l-th height of the
  // sequence 2, 3, 4, 6, 9, 13, 19, 28 counted down from the top.

  function automatic int tree_levels();
    int tallest = 0;
    int target = 2;
    int levels = 0;
    for (int c = 0; c < COLUMNS; c++)
      if (3 * square_terms(c) > tallest)
        tallest = 3 * square_terms(c);
    while (target < tallest) begin
      target = target * 3 / 2;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  function automatic int level_target(int level);
    int target = 2;
    for (int l = LEVELS - 1; l > level; l--)
      target = target * 3 / 2;
    return target;
  endfunction

  typedef logic [LEVELS:0][COLUMNS-1:0][7:0] height_table_t;
  typedef logic [LEVELS-1:0][COLUMNS-1:0][7:0] adder_table_t;

  function automatic height_table_t tree_heights();
    height_table_t heights;
    int carries;
    int excess;
    int full_adders;
    int half_adders;
    heights = '0;
    for (int c = 0; c < COLUMNS; c++)
      heights[0][c] = 8'(3 * square_terms(c));
    for (int l = 0; l < LEVELS; l++) begin
      carries = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        excess = int'(heights[l][c]) + carries - level_target(l);
        full_adders = excess > 0 ? excess / 2 : 0;
        half_adders = excess > 0 ? excess % 2 : 0;
        heights[l+1][c] = 8'(int'(heights[l][c]) - 2 * full_adders - half_adders + carries);
        carries = full_adders + half_adders;
      end
    end
    return heights;
  endfunction

  function automatic adder_table_t tree_adders(bit half);
    height_table_t heights;
    adder_table_t adders;
    int carries;
    int excess;
    heights = tree_heights();
    adders = '0;
    for (int l = 0; l < LEVELS; l++) begin
      carries = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        excess = int'(heights[l][c]) + carries - level_target(l);
        if (excess > 0) begin
          adders[l][c] = 8'(half ? excess % 2 : excess / 2);
          carries = excess / 2 + excess % 2;
        end else begin
          carries = 0;
        end
      end
    end
    return adders;
  endfunction

  localparam height_table_t HEIGHT = tree_heights();
  localparam adder_table_t FULL = tree_adders(1'b0);
  localparam adder_table_t HALF = tree_adders(1'b1);

  function automatic int level_offset(int level, int column);
    int offset = 0;
    for (int c = 0; c < column; c++)
      offset += int'(HEIGHT[level][c]);
    return offset;
  endfunction

  function automatic int level_bits(int level);
    return level_offset(level, COLUMNS);
  endfunction

  // Partial products of the three squares

  logic [level_bits(0)-1:0] terms;

  for (genvar a = 0; a < 3; a++) begin : square
    for (genvar c = 0; c < COLUMNS; c++) begin : column
      for (genvar t = 0; t < square_terms(c); t++) begin : term
        localparam int LOW = term_low(c, t);
        localparam int HIGH = term_high(c, t);
        localparam int POSITION = level_offset(0, c) + a * square_terms(c) + t;

        if (LOW == HIGH) begin : diagonal
          assign terms[POSITION] = magnitude_copy[LOW % COPIES][a][LOW];
        end else begin : product
          assign terms[POSITION] = magnitude_copy[HIGH % COPIES][a][LOW] & magnitude_copy[LOW % COPIES][a][HIGH];
        end
      end
    end
  end

  // Dadda tree. In each column of the next level the carries from the column
  // below come first, then the bits passed through, then the new sums, so the
  // latest sums are the ones most likely to skip an adder.

  for (genvar l = 0; l < LEVELS; l++) begin : level
    logic [level_bits(l)-1:0]   bits;
    logic [level_bits(l+1)-1:0] next;

    if (l == 0) begin : first
      assign bits = terms;
    end else begin : later
      assign bits = level[l-1].next;
    end

    for (genvar c = 0; c < COLUMNS; c++) begin : column
      localparam int IN = level_offset(l, c);
      localparam int OUT = level_offset(l + 1, c);
      localparam int F = int'(FULL[l][c]);
      localparam int H = int'(HALF[l][c]);
      localparam int CARRIES = c > 0 ? int'(FULL[l][c-1]) + int'(HALF[l][c-1]) : 0;
      localparam int PASSED = int'(HEIGHT[l][c]) - 3 * F - 2 * H;
      localparam int ABOVE = c + 1 < COLUMNS ? level_offset(l + 1, c + 1) : 0;

      for (genvar p = 0; p < PASSED; p++) begin : pass
        assign next[OUT + CARRIES + p] = bits[IN + 3 * F + 2 * H + p];
      end

      for (genvar f = 0; f < F; f++) begin : full
        logic x;
        logic y;
        logic z;
        assign x = bits[IN + 3 * f];
        assign y = bits[IN + 3 * f + 1];
        assign z = bits[IN + 3 * f + 2];
        assign next[OUT + CARRIES + PASSED + f] = x ^ y ^ z;
        if (c + 1 < COLUMNS) begin : carry
          assign next[ABOVE + f] = (x & y) | (z & (x ^ y));
        end
      end

      for (genvar h = 0; h < H; h++) begin : half
        logic x;
        logic y;
        assign x = bits[IN + 3 * F];
        assign y = bits[IN + 3 * F + 1];
        assign next[OUT + CARRIES + PASSED + F] = x ^ y;
        if (c + 1 < COLUMNS) begin : carry
          assign next[ABOVE + F] = x & y;
        end
      end
    end
  end

  // Carry-save pair

  logic [COLUMNS-1:0] sum_row;
  logic [COLUMNS-1:0] carry_row;

  for (genvar c = 0; c < COLUMNS; c++) begin : row
    localparam int AT = level_offset(LEVELS, c);
    if (HEIGHT[LEVELS][c] > 0) begin : sum
      assign sum_row[c] = level[LEVELS-1].next[AT];
    end else begin : sum_zero
      assign sum_row[c] = 1'b0;
    end
    if (HEIGHT[LEVELS][c] > 1) begin : carry
      assign carry_row[c] = level[LEVELS-1].next[AT + 1];
    end else begin : carry_zero
      assign carry_row[c] = 1'b0;
    end
  end

  logic [COLUMNS-1:0] sum_row_q;
  logic [COLUMNS-1:0] carry_row_q;
  logic [COLUMNS-1:0] sum_of_squares;

  always_ff @(posedge clk) begin
    sum_row_q <= sum_row;
    carry_row_q <= carry_row;
  end

  // Carries out of column 33 are dropped because the sum of three squares of
  // 16-bit magnitudes is below 2^34.
  always_ff @(posedge clk)
    sum_of_squares <= sum_row_q + carry_row_q;

  rtb_sqrt square_root (
    .clk      (clk),
    .radicand (sum_of_squares),
    .root     (distance)
  );

endmodule
