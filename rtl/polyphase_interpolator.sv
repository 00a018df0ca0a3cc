module polyphase_interpolator #(
  parameter int TAPS = 8
) (
  input  logic clock,
  input  logic enable,
  input  logic [6*TAPS-1:0] samples,
  input  logic [4:0] phase_set,
  output logic [15:0] sum_row,
  output logic [15:0] carry_row
);

  localparam int DIGITS = 3;
  localparam int ROWS = DIGITS * TAPS;
  localparam int STAGED_ROWS_LIMIT = 8;

  function automatic int rows_after(int levels);
    int count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_until(int limit);
    int levels = 0;
    while (rows_after(levels) > limit) begin
      levels++;
    end
    return levels;
  endfunction

  // the first cycle runs levels until at most STAGED_ROWS_LIMIT rows remain, which keeps it within
  // budget at ten taps. Those rows are registered, and the second cycle finishes the tree.
  localparam int LEVELS = levels_until(2);
  localparam int FIRST_LEVELS = levels_until(STAGED_ROWS_LIMIT);
  localparam int STAGED_ROWS = rows_after(FIRST_LEVELS);

  // the table is a function rather than a module, so that its constant bits reach the partial
  // products even where the hierarchy is kept
  logic [9*TAPS-1:0] coefficients;
  logic [10*TAPS-1:0] negated_coefficients;

  assign coefficients = (9*TAPS)'(coefficient_table::coefficients(TAPS, phase_set));
  assign negated_coefficients = (10*TAPS)'(coefficient_table::negated_coefficients(TAPS, phase_set));

  // carry-save tree, level 0 holds the partial products
  logic [LEVELS:0][ROWS-1:0][15:0] tree;
  logic [STAGED_ROWS-1:0][15:0] staged;

  // radix-4 Booth digits of each sample select a multiple of its coefficient
  for (genvar tap = 0; tap < TAPS; tap++) begin : taps
    logic signed [10:0] single;
    logic signed [10:0] negated;

    assign single = 11'($signed(coefficients[9*tap +: 9]));
    assign negated = 11'($signed(negated_coefficients[10*tap +: 10]));

    for (genvar digit = 0; digit < DIGITS; digit++) begin : digits
      logic [2:0] booth_bits;
      logic one;
      logic two;
      logic negative;
      logic signed [10:0] product;

      if (digit == 0) begin : lowest
        assign booth_bits = {samples[6*tap +: 2], 1'b0};
      end else begin : upper
        assign booth_bits = samples[6*tap + 2*digit - 1 +: 3];
      end

      assign one = booth_bits[1] ^ booth_bits[0];
      assign two = (booth_bits[2] & ~booth_bits[1] & ~booth_bits[0]) | (~booth_bits[2] & booth_bits[1] & booth_bits[0]);
      assign negative = booth_bits[2];

      assign product = ({11{one & ~negative}} & single)
                     | ({11{two & ~negative}} & (single <<< 1))
                     | ({11{one & negative}} & negated)
                     | ({11{two & negative}} & (negated <<< 1));

      assign tree[0][DIGITS*tap + digit] = 16'(product) << (2 * digit);
    end
  end

  // 3:2 compression, one level per pass
  for (genvar level = 0; level < LEVELS; level++) begin : levels
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [COUNT-1:0][15:0] source;

    if (level == FIRST_LEVELS) begin : from_stage
      assign source = staged;
    end else begin : from_tree
      assign source = tree[level][COUNT-1:0];
    end

    for (genvar group = 0; group < GROUPS; group++) begin : adders
      logic [15:0] a;
      logic [15:0] b;
      logic [15:0] c;

      assign a = source[3*group];
      assign b = source[3*group + 1];
      assign c = source[3*group + 2];
      assign tree[level + 1][2*group] = a ^ b ^ c;
      assign tree[level + 1][2*group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : passes
      assign tree[level + 1][row - GROUPS] = source[row];
    end

    for (genvar row = rows_after(level + 1); row < ROWS; row++) begin : unused
      assign tree[level + 1][row] = '0;
    end
  end

  always_ff @(posedge clock) begin
    if (enable) begin
      staged <= tree[FIRST_LEVELS][STAGED_ROWS-1:0];
      sum_row <= tree[LEVELS][0];
      carry_row <= tree[LEVELS][1];
    end
  end

endmodule
