// One register stage of the median network: levels FIRST_LEVEL to LAST_LEVEL, then flops
module median25_stage #(
  parameter int WIDTH = 16,
  parameter int FIRST_LEVEL = 1,
  parameter int LAST_LEVEL = 1
) (
  input  logic                   clk,
  input  logic [24:0][WIDTH-1:0] in_values,
  output logic [24:0][WIDTH-1:0] out_values
);

  localparam int LANES = 25;
  localparam int CELLS = 103;

  // a cell writes the smaller value to its low lane
  typedef struct packed {
    int level;
    int low;
    int high;
  } cell_t;

  // cells as level, low lane, high lane
  localparam cell_t [CELLS-1:0] NETWORK = '{
    '{ 1,  1,  2}, '{ 1,  3,  4}, '{ 1,  5,  6}, '{ 1,  7,  8}, '{ 1,  9, 10}, '{ 1, 11, 12},
    '{ 1, 13, 14}, '{ 1, 15, 16}, '{ 1, 17, 18}, '{ 1, 19, 20}, '{ 1, 21, 22}, '{ 1, 23, 24},
    '{ 2,  0,  2}, '{ 2,  3,  5}, '{ 2,  4,  6}, '{ 2,  7,  9}, '{ 2,  8, 10}, '{ 2, 11, 13},
    '{ 2, 12, 14}, '{ 2, 15, 17}, '{ 2, 16, 18}, '{ 2, 19, 21}, '{ 2, 20, 22},
    '{ 3,  0,  4}, '{ 3,  1,  5}, '{ 3,  2,  6}, '{ 3,  7, 11}, '{ 3,  8, 12}, '{ 3,  9, 13},
    '{ 3, 10, 14}, '{ 3, 15, 19}, '{ 3, 16, 20}, '{ 3, 17, 21}, '{ 3, 18, 22},
    '{ 4,  0,  8}, '{ 4,  1,  9}, '{ 4,  2, 10}, '{ 4,  3, 11}, '{ 4,  4, 12}, '{ 4,  5, 13},
    '{ 4,  6, 14}, '{ 4, 15, 23}, '{ 4, 16, 24},
    '{ 5,  0, 16}, '{ 5,  1, 17}, '{ 5,  2, 18}, '{ 5,  3, 19}, '{ 5,  4, 20}, '{ 5,  5, 21},
    '{ 5,  6, 22}, '{ 5,  7, 23}, '{ 5,  8, 24},
    '{ 6,  7, 15}, '{ 6,  8, 16}, '{ 6,  9, 17}, '{ 6, 10, 18}, '{ 6, 11, 19}, '{ 6, 12, 20},
    '{ 6, 13, 21},
    '{ 7,  3, 15}, '{ 7,  4, 16}, '{ 7,  5, 17}, '{ 7,  6, 18}, '{ 7, 11, 23}, '{ 7, 12, 24},
    '{ 8,  4,  8}, '{ 8,  5,  9}, '{ 8,  6, 10}, '{ 8, 11, 15}, '{ 8, 12, 16}, '{ 8, 13, 17},
    '{ 8, 19, 23}, '{ 8, 20, 24},
    '{ 9,  1, 15}, '{ 9,  2, 16}, '{ 9,  5, 19}, '{ 9,  6, 20}, '{ 9,  9, 23}, '{ 9, 10, 24},
    '{10,  2,  8}, '{10,  6, 12}, '{10,  9, 15}, '{10, 10, 16}, '{10, 13, 19}, '{10, 17, 23},
    '{11,  2,  4}, '{11,  6,  8}, '{11, 10, 12}, '{11, 13, 15}, '{11, 17, 19}, '{11, 21, 23},
    '{12,  0, 15}, '{12,  2, 17}, '{12,  4, 19}, '{12,  6, 21}, '{12,  8, 23},
    '{13,  6, 13}, '{13,  8, 15}, '{13, 10, 17}, '{13, 12, 19},
    '{14, 10, 13}, '{14, 12, 15},
    '{15, 12, 13}
  };

  // lanes that the cells of one level write
  function automatic logic [LANES-1:0] written(input int level);
    logic [LANES-1:0] lanes;
    lanes = '0;
    for (int entry = 0; entry < CELLS; entry++) begin
      if (NETWORK[entry].level == level) begin
        lanes[NETWORK[entry].low] = 1'b1;
        lanes[NETWORK[entry].high] = 1'b1;
      end
    end
    return lanes;
  endfunction

  // levels
  for (genvar level = FIRST_LEVEL; level <= LAST_LEVEL; level++) begin : g_level
    localparam logic [LANES-1:0] WRITTEN = written(level);

    logic [LANES-1:0][WIDTH-1:0] source;
    logic [LANES-1:0][WIDTH-1:0] result;

    if (level == FIRST_LEVEL) begin : g_first
      assign source = in_values;
    end else begin : g_next
      assign source = g_level[level-1].result;
    end

    for (genvar entry = 0; entry < CELLS; entry++) begin : g_cell
      if (NETWORK[entry].level == level) begin : g_used
        compare_exchange #(
          .WIDTH (WIDTH)
        ) u_cell (
          .a    (source[NETWORK[entry].low]),
          .b    (source[NETWORK[entry].high]),
          .low  (result[NETWORK[entry].low]),
          .high (result[NETWORK[entry].high])
        );
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (!WRITTEN[lane]) begin : g_pass
        assign result[lane] = source[lane];
      end
    end
  end

  // stage register
  if (LAST_LEVEL >= FIRST_LEVEL) begin : g_register
    always_ff @(posedge clk) begin
      out_values <= g_level[LAST_LEVEL].result;
    end
  end else begin : g_delay
    always_ff @(posedge clk) begin
      out_values <= in_values;
    end
  end

endmodule
