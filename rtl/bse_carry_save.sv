module bse_carry_save #(
  parameter int WIDTH = 32,
  parameter int COUNT = 3
) (
  input  logic [COUNT*WIDTH-1:0] operands,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  // rows left after one level of full adders
  function automatic int reduce(int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = COUNT;
    for (int l = 0; l < level; l++) begin
      count = reduce(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = COUNT;
    levels = 0;
    while (count > 2) begin
      count = reduce(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Carry-save reduction modulo 2^WIDTH: sum + carry equals the total of the
  // operands in WIDTH bits. The carry-propagate add is left to the reader.
  for (genvar l = 0; l <= LEVELS; l++) begin : gen_level
    localparam int ROWS = rows_at(l);

    logic [WIDTH-1:0] row [ROWS];

    if (l == 0) begin : gen_inputs
      for (genvar r = 0; r < ROWS; r++) begin : gen_row
        assign row[r] = operands[WIDTH*r+:WIDTH];
      end
    end else begin : gen_adders
      localparam int ABOVE = rows_at(l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = gen_level[l-1].row[3*g];
        assign b = gen_level[l-1].row[3*g+1];
        assign c = gen_level[l-1].row[3*g+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : gen_pass
        assign row[2*GROUPS+r] = gen_level[l-1].row[3*GROUPS+r];
      end
    end
  end

  assign sum = gen_level[LEVELS].row[0];

  if (rows_at(LEVELS) > 1) begin : gen_two
    assign carry = gen_level[LEVELS].row[1];
  end else begin : gen_one
    assign carry = '0;
  end

endmodule
