package sge_tb_pkg;

  import sge_pkg::*;

  typedef logic [SRAMS-1:0][SRAM_W-1:0] tile_words_t;
  typedef logic [TILE_LANE_BITS-1:0] tile_lanes_t;

  localparam int POS_BITS = COLS * ENTRIES * POS_W;
  localparam int CSW_BITS = CSW_SRAMS * SRAM_W;
  localparam int MACS_PER_SLICE = TILES * COLS * ENTRIES;

  function automatic int fill_address(input int set, input int tile, input int sram);
    return ((set * TILES + tile) << SRAM_IDX_W) | sram;
  endfunction

  function automatic logic [POS_BITS-1:0] positions_of(input tile_words_t words);
    logic [POS_SRAMS*SRAM_W-1:0] joined;
    for (int m = 0; m < POS_SRAMS; m++) joined[m*SRAM_W +: SRAM_W] = words[VAL_SRAMS + m];
    return joined[POS_BITS-1:0];
  endfunction

  function automatic logic [CSW_BITS-1:0] checksums_of(input tile_words_t words);
    logic [CSW_BITS-1:0] joined;
    for (int m = 0; m < CSW_SRAMS; m++) joined[m*SRAM_W +: SRAM_W] = words[VAL_SRAMS + POS_SRAMS + m];
    return joined;
  endfunction

  function automatic int activation(input logic [SLICE_W-1:0] slice, input int i);
    logic signed [ACT_W-1:0] value;
    value = slice[ACT_W*i +: ACT_W];
    return int'(value);
  endfunction

  // tile arithmetic
  function automatic void tile_eval(input tile_words_t words, input logic [SLICE_W-1:0] slice,
                                    output tile_lanes_t lanes, output logic flag);
    logic [POS_BITS-1:0] positions;
    logic [CSW_BITS-1:0] checksums;
    logic signed [VAL_W-1:0] value;
    logic signed [CSW_W-1:0] weight;
    int position;
    int colsum;
    int total;
    int check;

    positions = positions_of(words);
    checksums = checksums_of(words);
    total = 0;
    for (int c = 0; c < COLS; c++) begin
      colsum = 0;
      for (int j = 0; j < ENTRIES; j++) begin
        value = words[c][VAL_W*j +: VAL_W];
        position = 4 * (j / 2) + int'(positions[c*ENTRIES*POS_W + j*POS_W +: POS_W]);
        colsum += int'(value) * activation(slice, position);
      end
      lanes[PSUM_W*c +: PSUM_W] = colsum[PSUM_W-1:0];
      total += colsum;
    end

    check = 0;
    for (int i = 0; i < ACT_N; i++) begin
      weight = checksums[CSW_W*i +: CSW_W];
      check += int'(weight) * activation(slice, i);
    end
    flag = (check != total);
  endfunction

  // weight sets
  // duplicated positions are drawn with small values only, so that the checksum weights stay within CSW_W bits
  // the generators are kept out of line, since Verilator would otherwise copy their unrolled loops into every caller
  function automatic tile_words_t random_tile(input bit duplicates, input int faults);
    /* verilator no_inline_task */
    tile_words_t words;
    logic [POS_BITS-1:0] positions;
    logic [CSW_BITS-1:0] checksums;
    int dense [ACT_N];
    int value;
    int first;
    int second;
    int i;
    int bit_index;

    words = '0;
    positions = '0;
    checksums = '0;
    for (i = 0; i < ACT_N; i++) dense[i] = 0;

    for (int c = 0; c < COLS; c++) begin
      for (int g = 0; g < GROUPS; g++) begin
        first = $urandom_range(3, 0);
        second = (first + $urandom_range(3, 1)) % 4;
        if (duplicates && $urandom_range(7, 0) == 0) second = first;
        for (int e = 0; e < 2; e++) begin
          if (duplicates)
            value = int'($urandom_range(120, 0)) - 60;
          else
            value = int'($urandom_range(255, 0)) - 128;
          words[c][VAL_W*(2*g+e) +: VAL_W] = value[VAL_W-1:0];
          positions[c*ENTRIES*POS_W + (2*g+e)*POS_W +: POS_W] = (e == 0) ? first[POS_W-1:0] : second[POS_W-1:0];
          dense[4*g + ((e == 0) ? first : second)] += value;
        end
      end
    end

    for (i = 0; i < ACT_N; i++) checksums[CSW_W*i +: CSW_W] = dense[i][CSW_W-1:0];
    for (int f = 0; f < faults; f++) begin
      bit_index = $urandom_range(ACT_N * CSW_W - 1, 0);
      checksums[bit_index] = ~checksums[bit_index];
    end

    for (int m = 0; m < POS_SRAMS; m++) words[VAL_SRAMS + m] = SRAM_W'(positions >> (m * SRAM_W));
    for (int m = 0; m < CSW_SRAMS; m++) words[VAL_SRAMS + POS_SRAMS + m] = checksums[m*SRAM_W +: SRAM_W];
    return words;
  endfunction

  function automatic logic [SLICE_W-1:0] random_slice();
    /* verilator no_inline_task */
    logic [SLICE_W-1:0] slice;
    for (int i = 0; i < SLICE_W / 32; i++) slice[32*i +: 32] = $urandom();
    return slice;
  endfunction

  // every activation is nonzero, so that a changed checksum weight always raises the flag
  function automatic logic [SLICE_W-1:0] dense_slice();
    /* verilator no_inline_task */
    logic [SLICE_W-1:0] slice;
    int value;
    for (int i = 0; i < ACT_N; i++) begin
      value = int'($urandom_range(254, 0)) - 127;
      if (value == 0) value = 1;
      slice[ACT_W*i +: ACT_W] = value[ACT_W-1:0];
    end
    return slice;
  endfunction

endpackage
